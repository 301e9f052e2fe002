Second post-route ECO
=====================

Three tries of the timing ECO on the second route's routed database
(runs/second_route.rst, flow 9d28870), each in a session of its own at 4 or 6
threads, before flow/eco.tcl took its present form. Figures are the ECO
script's own timing at SS and FF on the routed block's extraction.

Repair with the extraction read over placement estimates
--------------------------------------------------------

The resizer's parasitics came from ``estimate_parasitics -placement``, with the
routed extraction read over them by ``read_spef``, so that unchanged nets kept
their extracted values and only new or changed nets were estimated. No
incremental global route was started before the repair, and OpenROAD did not
stop (RSZ-0074 came from the resizer rebuilding nets from global routes that
the router had made from the detailed wires, runs/eco_first_try.rst).

.. list-table::
   :header-rows: 1

   * - step
     - SS setup WNS / TNS (ps)
     - FF hold WNS (ps)
   * - before
     - -57.2 / -3,238
     - +1.6
   * - repair_design (21 buffers in 16 nets)
     - -36.6 / -3,087
     - +1.6
   * - setup and hold repair (76 buffers, 150 resized, 15 hold buffers), estimated
     - +5.0 / 0
     - +5.0

Rerouting the changed nets failed: after legalizing the 137 new or resized
cells (the rest locked) and destroying the wires of the 268 nets they touch,
``global_route -end_incremental`` and ``detailed_route`` routed every net
again from its guides, over the old wires: 870,304 markers at 40% of the
first iteration, 27 GB, and it was stopped. The detailed route of the third
run, which ran beside it, was killed by the kernel for lack of memory at the
same time. One detailed route at a time from now on.

Threshold swaps only
--------------------

``repair_timing -setup -sequence vt_swap``: a swap between the L, R and SL
flavours of a cell keeps its footprint and pins (the three LEFs draw them
alike), so no wire changes. Without an incremental global route started
first, the first swap crashed in grt::GlobalRouter::addDirtyNet, called from
dbInst::swapMaster. With it started before the repair, and ended after:

.. list-table::
   :header-rows: 1

   * - step
     - SS setup WNS / TNS (ps)
     - FF setup / hold WNS (ps)
   * - before
     - -57.2 / -3,238
     - +128.4 / +1.6
   * - 562 threshold swaps
     - +5.1 / 0
     - +145.6 / +1.6

The swap move also changed two cells' size (BUFx10_ASAP7_75t_SL to
BUFx12f_ASAP7_75t_L, whose width and pins differ). The script's own check,
that every change is a swap within one footprint, stopped that try with
"ECO resized place9359 from BUFx10_ASAP7_75t_SL to BUFx12f_ASAP7_75t_L, which
changes its pins"; the script now puts such cells back to their old cell
(2 here) and checks again. flow/eco.tcl is this swap-only ECO; slew and hold
misses that need new cells are left to the repair at global route.
