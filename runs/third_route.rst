Third route and the first full sign-off run
===========================================

``make signoff NUM_THREADS=8`` from a clean clone of the repository, with
build/ empty. The flow is that of commit 8b77c31 through detailed routing
and of c9168ad from the ECO on: while the route ran, the ECO scripts changed
(below), so the first make was stopped when routing had ended and make was
started again on c9168ad, whose hash stamps left synthesis to routing as
they were. Sign-off's pending rows were renewed at bb08044 and the run was
repeated with ``--record`` (runs/signoff.csv). A judgment run of the same flow
in a folder of its own (build/flow_r3) gave identical figures up to routing
at 8 threads.

.. image:: images/routed_third.png
   :width: 480

Time
----

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
   * - synthesis
     - 47
   * - floorplan, scan swap, stitch
     - 37
   * - global placement
     - 387
   * - detailed placement and repair
     - 107
   * - clock tree, then its repair
     - 235 + 93
   * - hold repair in shift mode
     - 46
   * - global route and its repair
     - 506
   * - detailed route
     - 2,134
   * - ECO (choose swaps, make them)
     - 95 + 7
   * - fill, extraction, views, then GDS
     - 92 + 8
   * - hand-off views (LEF, Liberty at SS, TT and FF, copies)
     - about 160
   * - sign-off run
     - 978
   * - project's checks (clocks, cells, scan, four-state reset, power ratio)
     - about 800

The first make took 60 min 2 s (to the end of routing), the second
36 min 53 s: about 97 minutes in all at 8 threads on this machine.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
   * - clock tree, before its repair
     - -462.4 / -26,195
     - -49.3
   * - clock tree repaired (placement estimates)
     - -14.5 / -382
     - +8.2
   * - global route, before its repair
     - -72.6 / -19,781
     - -0.3
   * - global route repaired (21 slew buffers, 170 buffers, 645 resized, 233 hold buffers)
     - -10.8 / -20.1
     - +9.8
   * - routed (0 router violations), extracted
     - -29.4 / -47.3
     - -3.4
   * - after the ECO's 18 threshold swaps
     - +3.0 / 0
     - -3.4

Global route: no overflow, 744,413 um. Hold repair in shift mode after the
tree: 269 endpoints, 277 buffers, -67.3 ps to +15.0 ps at FF by placement
estimate. Design area 17,019 um2 (59% of the core by OpenROAD's count).

The ECO's first form (runs/eco_second_try.rst) made its swaps with the
incremental global route started; that took the wires off the 53 nets of
the swapped cells (sign-off's parasitics check found them) and one pin swap
moved a net. The swaps are now chosen in one session and made by
flow/eco_apply.tcl in another, which checks that every net keeps its wires
and every pin its net.

Sign-off
--------

The run's own summary line, from make signoff::

    SIGNOFF FAIL phobos_ll (not signed off): 19 passed; failed: power, parasitics,
    slack, record; open: mutants, routing, ir, drc, lvs, electrical; not applicable:
    frozen, antenna, rebuilt, levels, faults

The repeat with the renewed pending list and ``--record`` ended::

    SIGNOFF OPEN phobos_ll (not signed off): 21 passed; open: mutants, routing, ir,
    drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

In the first, power, parasitics and slack failed only on rows of the old pending list that
no longer had anything under them, and record on the missing
runs/signoff.csv; the pending list was then renewed and the run repeated
with ``--record``. Passed: lock, placement, size, structure, grid, design,
equiv, crossings, corners, bench, macros, coverage, gatesim, rtl, clocks,
constrained, exceptions, sdc and goals; power (with parasitics on every
net) passed too. Open, each in signoff/pending:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup/func/SS
     - -4.5 ps, 2 endpoints (tl_tx_valid[3] to u_tx_stamper.dropping_q)
   * - hold/func/FF
     - -3.4 ps, 7 endpoints (scan-in paths between port registers)
   * - hold/shift/*
     - -47.4 ps at FF, -42.3 at TT, -30.6 at SS (cfg_shadow_q to cfg_retry_timeout)
   * - slew (func and shift, SS)
     - 5 pins, worst 398 ps against 320
   * - ir drop/VSS
     - 3.12% (21.8 mV) against 3%; VDD passes
   * - routing rules
     - minimum area M2 to M5 (14,317 on M2), corner spacing M2 to M6 (3,941 on M3)
   * - drc
     - V1.M2.EN.2 20,299, M3.S.6 1,296, M2.S.6 143, M7.W.2 109, V1.S.3 7, M2.S.2 1, M8.L.1 1; 7 wires missing from the GDS
   * - lvs gds/wires
     - the same 7 M2 wires
   * - mutants
     - 25 of 30

The flow's extraction read +3.0 ps of setup at SS where sign-off read
-4.5 ps. Setting the cut layers' resistance from the kit's setRC.tcl, as
sign-off's extraction does, changed no flow figure by 0.1 ps, so that is not
the cause; both misses lie on input-port paths, and the difference is not
explained yet. Shift-mode hold is missed by far more than either estimate
said (+15 ps after the tree, +2.2 ps in a trial at global route): the next
try is to repair it on the routed extraction, which needs an ECO that can
add cells.

The project's checks
--------------------

From the same make signoff:

- scripts/check_clocks.py on the routed arrivals: ``CLOCKS PASS: insertion,
  skew, ports, offsets``. Insertion 319.3 ps at SS; skew 44.4 / 30.3 ps
  (SS / FF); port registers +17.8 / +11.4 ps from the mean; offsets against
  the table: input buffer +14.6 / +5.9 ps, retry buffer +7.9 / +3.0 ps
  (limit 15).
- scripts/cell_mix.py: 64,819 standard cells; SLVT 7.1% of cells (limit
  35); hold buffers 8,236, 600.5 um2, 6.39% of standard-cell area (limit 10).
- scripts/scan_shift_sim.py on the final netlist: all 16 chains shift
  through (15 of 609 flops on link_clk, one of 151 on hclk), 737 cycles.
- scripts/reset_x_sim.py (Icarus, four-state): no control output unknown
  after reset (link_clk outputs known from edge 4, hclk from edge 1).
- scripts/power_ratio.py on the final netlist with the flow's SPEF: idle
  3.86 mW against 58.56 mW of standard-cell power under the workload, 6.60%
  (limit 15).
