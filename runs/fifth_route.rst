Fifth route: shift-mode timing in the flow, the new grid and the spaced clock trunks
=====================================================================================

A full build from a clean clone with an empty build folder, at 8 threads, by
make final, then the hand-off, sign-off and checks by hand with make
signoff's commands. It was started at e15221c (20:44 UTC), stopped twice and
restarted each time on the same build folder, so that only the stages after
the change ran again:

- at 2bd6e77 from the scan shift stage, after that stage had added 4,961 hold
  buffers (below);
- at 5b7bc31 from the clock tree, after the first detailed route stalled on
  the wide clock wires (below).

The RTL is the frozen d5f3ea3.

What changed against the fourth route
-------------------------------------

- The flow reads the sequential libraries without the clock gates' when
  condition (review row P6). This was the cause of the shift-mode hold that
  sign-off reported and the flow did not see.
- A shift session after routing (flow/eco_shift.tcl) lists the shift hold
  misses on the routed extraction, and the repair ECO pads them with delay
  cells before the block is routed again.
- Grid: M7 straps 0.544 um wide every 10.8 um, the M8 straps in the core grid,
  and each layer joined to the next, for the deck's M7.W.2 and M8.L.1 markers.
- Double spacing on M4 to M7 for every clock net that drives only tree cells.
- The offset table's path column names the registers that the macros feed.
- The clock arrival proc and the detailed-route call are shared in
  flow/common.tcl.

The clock gates' conditional arcs
---------------------------------

The kit gives each ICG's clock-to-output fall arc the condition
``(ENA) + (!ENA * SE)``. With scan_en held at 1 the condition is true, and
OpenSTA then disables the gate's other clock-to-output arcs, the rising one
included. Every register behind a clock gate therefore had no clock in the
flow's shift sessions. Sign-off reads copies of the sequential libraries with
that line removed (ten per library, nothing else differs), and times them.
On the fourth route's final database, the flow's shift session read::

   kit libraries:            worst slack min -19.6   (u_ahb_regs.u_status_ack_sync.stage1_q)
   condition removed:        worst slack min -40.8   (u_ahb_regs.cfg_shadow_q[1] to cfg_retry_timeout[1])

Sign-off read -40.8 ps on the same path. The flow now reads the libraries
as sign-off does in every session, and the hand-off SDC check does the same.

With the gated registers now visible, the scan shift stage at its old 15 ps
margin added 4,961 hold buffers, nearly all on scan-in hops that the func
repair had already taken to 10 ps. With the margin at 10 ps, as the func
repairs use, it added 222::

   SHIFT insertion ss: hclk tree 373.9 ps, link_clk tree 454.3 ps, difference 80.5 ps
   SHIFT insertion ff: hclk tree 241.8 ps, link_clk tree 284.3 ps, difference 42.5 ps
   SHIFT balance cells: 2 of BUFx2_ASAP7_75t_R
   SHIFT insertion ss: hclk tree 455.9 ps, link_clk tree 454.3 ps, difference -1.5 ps
   SHIFT insertion ff: hclk tree 284.5 ps, link_clk tree 284.3 ps, difference -0.2 ps
   SHIFT hold buffers added: 222
   SHIFT repaired ff hold WNS 9.6 ps TNS 0.0 ps

The shift pad in the repair ECO
-------------------------------

A trial on the fourth route's eco database, with the kit libraries still in
use, before the change above: flow/eco_shift.tcl listed 12 endpoints below
15 ps, and the pad step of flow/eco_repair.tcl (run up to its unrouted
report) took each above its need, at about 11.5 ps per BUFx2_ASAP7_75t_R at
FF::

   ECO_REPAIR shift hold u_ahb_regs.u_status_ack_sync.stage1_q/D: slack 48.6/-19.8 ps at SS/FF, 4 cells add 43.8 ps at FF for 34.8
   ECO_REPAIR shift hold ahb_hreadyout: slack 46.6/-5.6 ps at SS/FF, 2 cells add 23.0 ps at FF for 20.6
   ECO_REPAIR shift hold cells: 28, endpoints left short: 0
   ECO_REPAIR repaired, unrouted ff hold WNS 8.0 ps TNS 0.0 ps

With the condition removed, the same session lists 92 endpoints below 15 ps
on that database, worst -42.5 ps at FF. The build pads with an 8 ps margin.

Wide clock wires, stopped
-------------------------

The first try gave the upper clock nets double width and spacing on M4 to
M7. Global route had no overflow, but detailed route left this after six
iterations (the fourth route was clean after five)::

   [INFO DRT-0199]   Number of violations = 322.
   Viol/Layer          M1     M2     M3     M4     M5
   Metal Spacing        0      0      0      7      2
   Recheck              1      4      2      0      0
   Rect Only            0      0      0    219     87

The technology LEF's width tables allow 0.024, 0.12, 0.216 um and so on for
M4 and M5 (0.032, 0.16 and up for M6 and M7), so a wire of twice the minimum
width has no legal shape there. The run was stopped and the rule reduced to
double spacing, which the tree builder's own rule already used on the hclk
root without markers.

Results
-------

The restarted build routed clean: 0 markers in the first detailed route
(3,355 s) and 0 in the repair ECO's new route (4,347 s). The final stage,
the hand-off set and the checks then ran by hand, side by side, with the
same make targets and sign-off command that make signoff calls, to save
time (sign-off with --record, runs/signoff.csv).

The flow's shift session on the routed extraction, and the pads::

   ECO_SHIFT routed ff hold WNS -6.1 ps TNS -16.1 ps
   ECO_SHIFT hold endpoints below 8 ps: 6
   ECO_REPAIR shift hold cfg_retry_timeout[4]/D: slack 24.5/-6.1 ps at SS/FF, 2 cells add 21.7 ps at FF for 14.1
   ECO_REPAIR shift hold cells: 9, endpoints left short: 0
   FINAL routed ss setup WNS 5.0 ps TNS 0.0 ps
   FINAL routed ff hold WNS 6.8 ps TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - figure
     - fourth route
     - fifth route
   * - sign-off setup at SS, func
     - +5.0 ps
     - +4.9 ps (func setup and hold met at SS, TT and FF)
   * - sign-off hold at FF, shift
     - -40.8 ps over 22 endpoints
     - -0.35 ps on one endpoint (cfg_retry_timeout[12])
   * - sign-off output hold at FF, shift
     - -11.2 ps
     - met
   * - sign-off slew
     - met
     - 27 pins over at SS, worst 330.1 ps, one net (open)
   * - DRC deck (M7.W.2, M8.L.1)
     - 108 and 1
     - none
   * - static IR drop, VDD / VSS
     - 2.61% worst rail
     - 1.85% (13.0 mV) / 1.74% (12.2 mV)
   * - gate-level simulation
     - pass (before the bench's test-mode branch)
     - powerup test fails after the test-mode branch (open)
   * - link_clk insertion at SS
     - 355.3 ps
     - 309.0 ps
   * - mean link_clk arrival at SS / FF
     - 322.8 / 214.1 ps
     - 289.5 / 188.5 ps
   * - skew apart from offsets, SS / FF
     - 55.8 / 42.6 ps
     - 46.1 / 27.8 ps
   * - port registers from the mean, SS / FF
     - +32.5 / +23.2 ps
     - -20.2 / -14.2 ps
   * - offsets against the table, input buffer SS / FF
     - -6.5 / -9.2 ps
     - +14.6 / +7.5 ps (SS over the 10 ps aim)
   * - offsets against the table, retry buffer SS / FF
     - +7.1 / +4.6 ps
     - +8.0 / +6.2 ps
   * - idle to full-load standard-cell power
     - 6.70%
     - 6.80%
   * - hold buffers
     - 5.88%
     - 5.58% (7,150)
   * - SLVT share of cells
     - 6.05%
     - 7.16%
   * - scan shift, 16 chains
     - pass
     - pass
   * - four-state reset
     - pass
     - pass
   * - hand-off views against flat
     - FF tl_* inputs 15 to 25 ps off
     - pass
   * - hand-off shift SDC read back
     - check_setup unconstrained endpoints
     - pass

The spaced trunks took the mean link_clk arrival down by 33 ps at SS, far
more than the coupling on a few nets would explain. The grid changed at the
same time (M7 straps, which take M7 tracks from the clock's upper nets), so
we cannot yet say how much of the drop each change gave. The registers' lower
arrival left the macro branches relatively late, and the repair ECO's sizes
brought the input buffer within 14.6 ps at SS but not within the 10 ps that
we aim at.

One shift endpoint (cfg_retry_timeout[12]) missed by 0.35 ps at FF. The
shift session had it at +1.0 ps, below the 8 ps margin, but listed only
endpoints below 0 ps (see After this build), so it was never padded, and
the new route took the rest.

The slew misses are the 101 loads of one buffer (place12127,
BUFx10_ASAP7_75t_L). The repair ECO repaired 14 slew violations on its own
extraction with a 10% margin before the new route, and nothing checks slew
after that route before sign-off.

The gate-level powerup test fails with every initial state right after the
bench's test-mode branch, which shifts all 16 chains and runs only on
netlists. This is the first gate-level run of that branch. The cause was
found after the build (see After this build).

Sign-off's summary line::

   SIGNOFF FAIL phobos_ll (not signed off): 24 passed; failed: gatesim, drc, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drc group failed only on the pending row of the old deck markers, which
nothing matched any more, and the slack group also on the pending row of the
shift output hold. Both rows are gone.

Not done on this build: sign-off was not repeated with --release. The
offset document was generated after the sign-off run, and its first try
stopped on the table's path column, whose tl_rx_data_reg* matched no cell
(the flat names put the index before _reg). The column now reads
tl_rx_data*_reg. The table is a clock-tree input, so a make on this build
folder would run the flow again from the clock tree.

After this build
----------------

These ran on this build's databases after sign-off, each in a scratch
folder.

* The shift session gave find_timing_paths its margin in seconds, where the
  command takes the SDC's unit (ps), so it listed only endpoints below 0 ps.
  The six endpoints "below 8 ps" above were the six below 0 ps. Corrected,
  it lists 38 endpoints below 8 ps on the ECO database, among them
  cfg_retry_timeout[12] at +1.0 ps. The same holds for the counts in The
  shift pad in the repair ECO.
* flow/eco_swap.tcl now has a shift session before the swaps, which lists
  the cells on shift hold paths below 5 ps, and slows those cells towards
  the R flavour where func setup at SS keeps its margin. A shift session
  after the swaps reports what is left. On the repaired database it made
  56 swaps (30 of them on 62 shift path cells). Shift hold at FF went from
  -0.4 ps to +5.1 ps, and func setup at SS stayed at +5.0 ps.
* At a 20% slew margin the repair ECO's repair takes 32 nets on the ECO
  database before its new route (14 at 10%), net12126 among them at 283 ps.
  In the flow's extraction the new route had taken that net to 346 ps
  (sign-off read 330.1 ps). Slew after a new route at 20% is measured only
  by the next full build.
* The pad removal in the repair ECO looked up its cell by the name it gave
  insert_buffer, which appends a number, and stopped the session when it
  was first reached. It now takes the new cell as the driver of the padded
  pin. At a 760 ps setup margin it took out all 38 pads again.
* The gate-level powerup failure is the bench's. Test mode shifts the reset
  synchronizer's flops too, so after test mode the link reset needs its
  four edges again, and phy_tx_data held shifted data at the first edge.
  The bench counted the edges from before test mode. Its window now
  restarts when test mode is entered, and the test passes on this build's
  netlist from every initial state. The interface now states the rule.
