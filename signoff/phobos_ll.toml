include = "signoff/phobos_ll.limits.toml"
design = "design.json"
patience = 4

# the flow's build folder; make signoff passes its own (-D flow=...)
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/phobos_ll.v"
odb = "$flow/final/phobos_ll.odb"
gds = "$flow/final/phobos_ll.gds"

[[mode]]
name = "func"
sdc = ["constraints/phobos_ll.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/phobos_ll.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
modes = ["func"]
reason = "link_rst_n is asynchronous at the pin and passes the two-stage reset_sync"

[power]
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.cfg_req_q", "u_ahb_regs.status_req_q", "u_ahb_regs.cfg_ack_q", "u_ahb_regs.status_ack_q", "link_rst", "link_up"]
reason = "four-phase request and acknowledge of the CTRL pull and the status push, and the link-domain reset and link-up states, each through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.cfg_shadow_q", "u_ahb_regs.snapshot_q", "u_ahb_regs.snapshot_events"]
reason = "held CTRL copy and status snapshot, captured only on the synchronized request or acknowledge of their own handshake"

# scan ports carry no functional timing; in func mode they get the tester budget's share of the link_clk period
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_clk"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "no register has a field in these bits, which are also 0 in ID (0x504C_0001), so they always read as zero"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "an AHB-Lite slave with no wait states treats NONSEQ and SEQ alike, so only HTRANS[1] matters, and no writable field lies above bit 19"
