Seventh route: release 1.1 build
================================

A full build from a clean clone of fcf9ed4 with an empty build folder, at 8
threads, in one run of ``make signoff SIGNOFF_FLAGS=--release``, started at
08:54 UTC and not restarted. The RTL is the frozen d5f3ea3.

What changed against the sixth route
------------------------------------

- The clock muxes and the coarse gates are found in the netlist (clock_mux
  in flow/common.tcl), not by instance name. Every stage up to the repair
  ECO logged the same lines as the sixth route's, apart from run times and
  paths.
- The repair ECO finds each offset group's macro buffers, trunk and feed
  from the macro clock pins up, and it may drop a group's feed so that the
  group's trunk hangs from the macro root (doc/specification.rst, Scheduled
  offsets). It dropped the input buffer's feed::

     ECO_REPAIR offset input_buffer: feed BUFx16f_ASAP7_75t_L, macro buffers BUFx16f_ASAP7_75t_L (were BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L), worst error +14.2 ps
     ECO_REPAIR offset input_buffer: feed clkbuf_feed_input_buffer to be dropped, trunk BUFx12_ASAP7_75t_L, macro buffers BUFx24_ASAP7_75t_L, worst error -5.9 ps estimated
     ECO_REPAIR offset retry_buffer without feed: trunk BUFx12_ASAP7_75t_L, macro buffers BUFx12_ASAP7_75t_L, worst error -5.2 ps, setup into the macros -18.3 ps

- The hand-off and offset-table sessions read the SPEF, the SDC and the SPEF
  again.
- The bench restarts its hclk reset window after test mode, as it does the
  link window.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis, floorplan, scan swap, global placement, stitch
     - 538
   * - detailed placement and repair
     - 150
   * - clock tree and its repair
     - 572
   * - scan shift balance and hold
     - 103
   * - global route and repair
     - 696
   * - detailed route
     - 3,457
   * - threshold-swap ECO
     - 176
   * - shift session and repair ECO, routed again
     - 4,240
   * - threshold swaps with shift hold (four sessions)
     - 471
   * - fill, extraction, GDS
     - 157

make final ended 2 h 56 min after the start and make signoff 3 h 45 min
after it (the hand-off set 11 minutes, sign-off 18 minutes, the project's
checks the rest).

Sign-off
--------

The summary line of the run, which compares its figures with the record of
the sixth route (runs/signoff.csv)::

   SIGNOFF PASS phobos_ll: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

make signoff itself exits with an error, because the project's offset check
fails (below). Sign-off then ran once more on the same build with --record
(SIGNOFF PASS, 28 groups, 18 minutes), and runs/signoff.csv now holds this
build's figures. The bench tests ran on RTL (bench group) and on the
synthesised and final netlists (gatesim group, 24 of 24), the sustained
workload (4 flits per cycle each way), the receive and replay latency tests
and both replay tests included.

.. list-table::
   :header-rows: 1

   * - figure
     - sixth route
     - seventh route
   * - setup at SS, func
     - +5.0 ps
     - +6.0 ps (u_rx_framer.input_data[83] to decoded_init[0])
   * - hold at FF, func
     - +7.1 ps
     - +5.2 ps (u_tx_stamper.port_data_q[210] to check_data_q[210])
   * - hold at FF, shift
     - +5.2 ps
     - +5.2 ps (the same path)
   * - worst slew, SS / FF
     - 303.3 / 317.5 ps
     - 302.0 / 305.6 ps (limit 320)
   * - static IR drop, VDD / VSS
     - 1.85% / 1.74%
     - 1.85% / 1.74%
   * - mutants, all / control
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20 (survivors 92 and 107)
   * - coverage, lines / branches
     - 100% / 99.2%
     - 100% / 99.2%

Worst paths of sign-off's slack group:

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - start
     - end
   * - setup at SS
     - +6.0 ps
     - u_rx_framer.input_data[83]
     - u_rx_framer.decoded_init[0]/D
   * - setup at FF
     - +160.4 ps
     - tl_rx_ready
     - tl_rx_data[278]_reg/D
   * - hold at SS
     - +24.8 ps
     - scan_in[10]
     - stamped_data[361]/SI
   * - hold at FF
     - +5.2 ps
     - u_tx_stamper.port_data_q[210]
     - u_tx_stamper.check_data_q[210]/D
   * - shift hold at FF
     - +5.2 ps
     - u_tx_stamper.port_data_q[210]
     - u_tx_stamper.check_data_q[210]/D

Against the README
------------------

The README's figures before this build were the sixth route's. Every one
that this build measures again is within 1.9 ps or 0.03 points of it (hold
at FF +7.1 to +5.2 ps, setup at SS +5.0 to +6.0 ps), apart from the offsets
above and the worst slew at FF (317.5 to 305.6 ps). The README now carries
this build's figures. The integration notes keep the sixth route's hand-off
figures. This build's hand-off checks repeat their port slacks within
2.3 ps and their view-against-flat differences within 0.2 ps.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - link_clk insertion at SS
     - 307.8 ps (limit 350)
   * - skew apart from offsets, SS / FF
     - 45.2 / 27.1 ps (limit 80)
   * - port registers from the mean arrival, SS / FF
     - -20.2 / -14.3 ps (limit 35)
   * - offsets, input buffer SS / FF
     - -4.3 / -7.8 ps worst (limit 10)
   * - offsets, retry buffer SS / FF
     - +14.1 / +10.4 ps worst (limit 10), fails
   * - hold buffers
     - 7,182 cells, 5.60% of standard-cell area (limit 10%)
   * - SLVT share
     - 7.1% of cells (limit 35%)
   * - idle to full-load power
     - 6.83% (limit 15%)
   * - scan shift
     - all 16 chains (15 of 609 flops, one of 151)
   * - four-state reset
     - passes, outputs known from edge 4
   * - hand-off LEF, SDC read-back, views
     - pass

The offsets
-----------

The dropped feed brought the input buffer from +14.3 to -4.3 ps at SS, as
the repair ECO's trial estimated. Its trunk now hangs from the macro root
with a 51 um wire, and that load slowed the root for the retry buffer too,
which the trial did not count. The retry buffer's macros moved from +8.0 to
+14.1 ps at SS and to +10.4 ps at FF, so the offset check still fails, now
on the other group. The retry buffer cannot drop its feed, since its write
paths would then miss setup by 18 ps.

After this build
----------------

The threshold-swap ECO now gives each offset group's macro buffers, trunk
and feed the R, L or SL flavour that brings the group nearest the table with
setup at SS kept at its 5 ps margin. A flavour swap keeps every wire, so the
routed extraction times each trial as built. A feed that the other group
shares (the macro root, where a feed was dropped) is left alone.

The four eco_swap sessions and flow/final.tcl ran by hand at 4 threads on
this build's repair database, into a scratch folder, with the new scripts::

   ECO offset input_buffer: flavours SL R for the macro buffers, trunk and feed (were L L), worst error +6.5 ps (was -7.8)
   ECO offset retry_buffer: flavours L SL L for the macro buffers, trunk and feed (were L L L), worst error +8.4 ps (was +14.1)
   FINAL routed ss setup WNS 5.7 ps TNS 0.0 ps
   FINAL routed ff hold WNS 5.2 ps TNS 0.0 ps

scripts/check_clocks.py on that final database: input buffer +6.5 / -6.0 ps
and retry buffer +8.1 / +8.4 ps worst at SS / FF, CLOCKS PASS, with
insertion, skew and port registers as above. Sign-off did not run on that
database, and no full build has run the new step yet.

The eighth route (runs/eighth_route.rst) is the first full build with the
step, and its final database repeats these figures.
