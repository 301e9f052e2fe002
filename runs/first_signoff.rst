First sign-off groups
=====================

The sign-off tool was run group by group on the second route
(runs/second_route.rst, flow commit 9d28870): timing in both modes at SS, TT
and FF, layout, decks, and the logic checks size, structure and crossings.
Equivalence, the RTL comparison, gate simulation, the record and the faults
were not run, so this is not yet the full sign-off run. Every miss below
stands in signoff/pending.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - corners, placement, grid, macros, size, crossings
     - pass
     -
   * - structure
     - pass after listing the four constant read-data bits and the thirteen unread AHB inputs under [[allow]]
     -
   * - slack, func SS setup
     - fail
     - -57.2 ps, 404 endpoints
   * - slack, shift hold at SS, TT and FF
     - fail
     - -67.6 ps, 23 endpoints (cfg_ack_q to its synchronizer)
   * - slack, shift output hold at TT and FF
     - fail
     - -21.4 ps on ahb_hrdata
   * - electrical (slew)
     - fail
     - 42 pins at SS, worst 421 ps against 320
   * - parasitics
     - fail
     - 1,063 of 65,297 nets without full parasitics
   * - routing
     - fail
     - about 5,700 checker markers, 3,799 of them corner spacing on M3
   * - drc
     - fail
     - V1.M2.EN.2 19,761, M3.S.6 1,226, M2.S.6 128, M7.W.2 114 and three more rules
   * - lvs
     - fail
     - 11 database wires on M2 missing from the GDS
   * - antenna
     - N/A
     - the kit has no antenna rules

Sign-off's own lines::

    FAIL  slack        30 of 36 items passed, 232 s
            fail setup/func/SS: -0.057154 ns (at least 0), stamped_keep[0]/QN to u_retry_buffer.gen_bank[0].u_bank.u_macro/wd_in[53]; 404 of 19806 endpoints miss, by 4.447 ns in all
            fail hold/shift/SS: -0.067629 ns (at least 0), u_ahb_regs.cfg_ack_q/QN to u_ahb_regs.u_cfg_ack_sync.stage1_q/D; 23 of 19806 endpoints miss, by 1.194 ns in all
    FAIL  parasitics   0 of 3 items passed, 232 s
            fail SS: 1063 of 65297 loaded nets have no or partial parasitics (unrouted or open?): ahb_hrdata[0], ahb_hrdata[10], ...
    FAIL  drc          2 of 10 items passed, 675 s
            fail rule/V1.M2.EN.2: 19761 of 'enclosure of V1 by M2 on one side : 5nm' ...; stock blocks have none
    FAIL  lvs          6 of 7 items passed, 121 s
            fail gds/wires: 11 wires, vias or pins of the database are missing from the GDS: on M2 at 122.556 22.797 um, ...
    PASS  crossings    5 of 5 items passed, 55 s

Diagnosis, as far as it went
----------------------------

The setup miss is the write path into the retry macros, which the early
macro clock shortens. The shift-mode hold misses are the hclk-to-link
crossing flops, whose clocks in shift mode come from scan_clk through two
different trees. The slew misses sit on scan_en branches and on heavily
loaded stamper outputs. All of these are what the post-route repair has to
take, and the ECO stage does not run yet (runs/eco_first_try.rst).

The router's own count was zero, but sign-off's checker, which reads every
rule of the technology LEF, finds corner-spacing markers on M2 to M5, and the
KLayout deck finds the V1 enclosure rule broken almost everywhere. Both point
at the router's settings for ASAP7 rather than at congestion, since global
route had no overflow. The 11 missing wires were not traced yet. The power and IR checks first
stopped because the configuration named the workload run without its seed.
With that fixed they stop again::

    error run: the parasitics do not fit the layout (pin phy_tx_data[412]:8 not found)

Synthesis renames every flop after the net it drives, so the output register
of phy_tx_data[412] is an instance called phy_tx_data[412], and the port net
behind its output buffer has the same name. A SPEF node of that net, such as
phy_tx_data[412]:8, then reads as a pin of the instance. The 1,063 nets
without full parasitics are about the number of port nets with registers
(512 of phy_tx_data, 512 of tl_rx_data, the tl_rx marks and the AHB outputs),
so the same clash very likely explains the parasitics miss. This was read
from the files and not yet tested: the port registers need names of their
own in synthesis, which changes names that the constraints and the crossing
list use.
