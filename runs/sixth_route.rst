Sixth route: release 1.0 build
==============================

A full build from a clean clone of c3bdd41 with an empty build folder, at 8
threads, in one run of ``make signoff SIGNOFF_FLAGS="--record --release"``,
started at 03:52 UTC and not restarted. The RTL is the frozen d5f3ea3.

What changed against the fifth route
------------------------------------

Every change is in the ECO stages, their settings and the bench. Up to the
threshold-swap ECO the logs equal the fifth route's line for line, apart from
run times and paths.

- The shift session gives find_timing_paths its margin in ps. It had given
  it in seconds, which the command reads in the SDC's unit, so only
  endpoints below 0 ps were padded (runs/fifth_route.rst, After this build).
- The repair ECO repairs slew and capacitance at 80% of the limits (was 90%).
- The repair ECO finds a shift pad that it takes out as the driver of the
  padded pin.
- The last threshold-swap stage has a shift session before its swaps, which
  lists the cells on shift hold paths below 5 ps. The func session slows
  them towards the R flavour where setup at SS keeps its 5 ps margin, and a
  shift session after the swaps reports what is left.
- The bench restarts its link reset window when test mode is entered.
- The offset row is the only row in signoff/pending.

The sign-off step of that make stopped at once on "CI and releases compare
figures with the record; write it in a run of your own", since sign-off takes
--record and --release only in separate runs. The project's own checks ran
on. Sign-off then ran twice on the same build folder with the command that
make signoff calls, first with --record (runs/signoff.csv) and then with
--release. The Makefile's comment now says so.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis, floorplan, scan swap, global placement, stitch
     - 554
   * - detailed placement and repair
     - 126
   * - clock tree and its repair
     - 528
   * - scan shift balance and hold
     - 103
   * - global route and repair
     - 666
   * - detailed route
     - 3,281
   * - threshold-swap ECO
     - 158
   * - shift session and repair ECO, routed again
     - 3,526
   * - threshold swaps with shift hold (four sessions)
     - 311
   * - fill, extraction, GDS
     - 118

make final ended 2 h 36 min after the start, and make signoff 2 h 58 min
after it. The sign-off run with --record took 14 minutes.

ECO figures
-----------

The flow's logs up to the threshold-swap ECO equal the fifth route's. The
repair ECO then differs as the changes above intend::

   ECO_SHIFT hold endpoints below 8 ps: 38
   [INFO RSZ-0034] Found 32 slew violations.
   [INFO RSZ-0038] Inserted 42 buffers in 27 nets.
   ECO_REPAIR shift hold cells: 41, endpoints left short: 0
   ECO_REPAIR DRT violations: 0
   ECO_REPAIR hold buffers 7182, 523.8 um2, 5.60% of 9356.9 um2 of cells
   ECO_SWAP_SHIFT shift ff hold WNS 5.2 ps TNS 0.0 ps
   ECO_SWAP_SHIFT cells on hold paths below 5 ps: 0
   ECO threshold swaps with hold: 5
   FINAL routed ss setup WNS 5.0 ps TNS 0.0 ps
   FINAL routed ff hold WNS 7.1 ps TNS 0.0 ps

After the new route no shift endpoint lay below 5 ps, so the shift swaps had
nothing to do, and the flow's extraction showed no slew or capacitance
violator.

Sign-off
--------

Summary lines of the run with --record and of the run with --release,
which compares the figures with that record (14 and 15 minutes)::

   SIGNOFF PASS phobos_ll: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS phobos_ll: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The bench tests ran on RTL (bench group) and on the synthesised and final
netlists (gatesim group), the sustained workload (4 flits per cycle each
way), the receive and replay latency tests and both replay tests included.

.. list-table::
   :header-rows: 1

   * - figure
     - fifth route
     - sixth route
   * - setup at SS, func
     - +4.9 ps
     - +5.0 ps (u_rx_framer.input_data[295] to decoded_breaker[2])
   * - hold at FF, func
     - met
     - +7.1 ps (phy_tx_data[130]_reg to u_tx_crc.term_data_q[157]/SI)
   * - hold at FF, shift
     - -0.35 ps
     - +5.2 ps (u_ahb_regs.cfg_shadow_q[18] to cfg_retry_limit[2])
   * - worst slew, SS / FF
     - 330.1 ps, 27 pins over
     - 303.3 / 317.5 ps, none over 320
   * - gate-level tests, synthesised and final netlists
     - 23 of 24
     - 24 of 24, every initial state
   * - static IR drop, VDD / VSS
     - 1.85% / 1.74%
     - 1.85% / 1.74%
   * - mutants, all / control
     - passes
     - 30 of 30 / 18 of 20 (survivors 92 and 107)
   * - coverage, lines / branches
     - passes
     - 100% / 99.2%

Worst paths of sign-off's slack group, func mode:

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - start
     - end
   * - setup at SS
     - +5.0 ps
     - u_rx_framer.input_data[295]
     - u_rx_framer.decoded_breaker[2]/D
   * - setup at FF
     - +162.6 ps
     - tl_rx_ready
     - tl_rx_data[20]_reg/D
   * - hold at SS
     - +25.5 ps
     - scan_in[10]
     - stamped_data[361]/SI
   * - hold at FF
     - +7.1 ps
     - phy_tx_data[130]_reg
     - u_tx_crc.term_data_q[157]/SI
   * - shift hold at FF
     - +5.2 ps
     - u_ahb_regs.cfg_shadow_q[18]
     - cfg_retry_limit[2]/D

The worst func setup path at SS, from sign-off's report::

   Startpoint: u_rx_framer.input_data[295]
   Endpoint: u_rx_framer.decoded_breaker[2]
     0.3192 ^ u_rx_framer.input_data[295]/CLK (SDFHx1_ASAP7_75t_L)
     1.1031   data arrival time
     1.1483 ^ u_rx_framer.decoded_breaker[2]/CLK (SDFHx1_ASAP7_75t_L)
     1.1081   data required time
     0.0050   slack (MET)

The worst func hold path at FF::

   Startpoint: phy_tx_data[130]_reg
   Endpoint: u_tx_crc.term_data_q[157]
     0.2068   data arrival time
     0.1998   data required time
     0.0071   slack (MET)

Against the README
------------------

The README's figures before this build were the fifth route's. Every one
that this build measures again is within 0.7 ps or 0.1 point of it, apart
from the items that the changes above closed (shift hold, slew, the
gate-level test). The README now carries this build's figures.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - link_clk insertion at SS
     - 308.8 ps (limit 350)
   * - skew apart from offsets, SS / FF
     - 46.2 / 28.1 ps (limit 80)
   * - port registers from the mean arrival, SS / FF
     - -20.9 / -14.8 ps (limit 35)
   * - offsets, input buffer SS / FF
     - +14.3 / +7.2 ps worst (limit 10), fails at SS
   * - offsets, retry buffer SS / FF
     - +8.0 / +6.2 ps worst
   * - hold buffers
     - 7,182 cells, 5.60% of standard-cell area (limit 10%)
   * - SLVT share
     - 7.13% of cells (limit 35%)
   * - idle to full-load power
     - 6.80% (limit 15%)
   * - scan shift
     - all 16 chains (15 of 609 flops, one of 151)
   * - four-state reset
     - passes, outputs known from edge 4
   * - hand-off LEF, SDC read-back, views
     - pass

The offset aim
--------------

The input buffer's macros still arrive up to 14.3 ps later than the table
at SS, against the 10 ps that we hold the routed offsets to (the
specification allows 15 ps). This build carried no change for it. A third
attempt was judged at global route on the fifth route's ECO database, which
equals this build's: with every wire removed and the block routed globally,
the feed buffer was moved from beside the macro root to beside the group's
trunk, 51 um away. On global-route parasitics the group came 1 to 2 ps
earlier, far short of the 4.3 ps needed at SS, and those parasitics put the
group 1 to 5 ps early where the routed extraction has it 12 ps late. The
difference lies in the routed wires of the input buffer's branch. It stays
open in signoff/pending.

Not done: the repair ECO's trial on the fifth route's ECO database was
stopped in its detailed route, to leave memory for this build's route, and
this build took its place.
