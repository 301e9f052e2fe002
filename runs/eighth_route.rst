Eighth route: release 1.2 build
===============================

A full build from a clean clone of 812e520 with an empty build folder, at 8
threads, in one run of ``make signoff SIGNOFF_FLAGS=--release``, started at
13:26 UTC and not restarted. The RTL is the frozen d5f3ea3. make signoff
exited 0: sign-off and every project check passed.

What changed against the seventh route
--------------------------------------

- The threshold-swap ECO gives each offset group's macro buffers, trunk and
  feed the R, L or SL flavour that brings the group nearest the offset table
  at SS and FF, with setup at SS kept at its 5 ps margin (flow/eco_swap.tcl,
  with the offset procedures in flow/offsets.tcl).
- Nothing else. Every stage up to the threshold-swap ECO logged the same
  lines as the seventh route's, apart from run times and paths, the repair
  ECO's dropped input buffer feed included. The flavour step's lines::

     ECO offset input_buffer: flavours SL R for the macro buffers, trunk and feed (were L L), worst error +6.5 ps (was -7.8)
     ECO offset retry_buffer: flavours L SL L for the macro buffers, trunk and feed (were L L L), worst error +8.4 ps (was +14.1)
     ECO after offset flavours ss setup WNS 5.7 ps TNS 0.0 ps
     ECO after offset flavours ff hold WNS 4.3 ps TNS 0.0 ps

  The hold swaps that follow took 18 threshold swaps, against 8 on the
  seventh route, and the final database reads setup +5.7 ps at SS and hold
  +5.2 ps at FF. These are the figures of the run by hand on the seventh
  route's repair database (runs/seventh_route.rst, After this build).

Stage times
-----------

The machine carried less other load than on the seventh route, so every
stage ran faster.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis, floorplan, scan swap, global placement, stitch
     - 471
   * - detailed placement and repair
     - 130
   * - clock tree and its repair
     - 511
   * - scan shift balance and hold
     - 99
   * - global route and repair
     - 599
   * - detailed route
     - 2,881
   * - threshold-swap ECO
     - 149
   * - shift session and repair ECO, routed again
     - 3,586
   * - offset flavours and threshold swaps with shift hold (four sessions)
     - 381
   * - fill, extraction, GDS
     - 127

make final ended 2 h 29 min after the start and make signoff 3 h 10 min
after it (the hand-off set 10 minutes, sign-off 13 minutes, the project's
checks the rest).

Sign-off
--------

The summary line of the run, which compares its figures with the record of
the seventh route (runs/signoff.csv)::

   SIGNOFF PASS phobos_ll: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off then ran once more on the same build with --record, and
runs/signoff.csv now holds this build's figures. The bench tests ran on RTL
(bench group) and on the synthesised and final netlists (gatesim group, 24
of 24), the sustained workload (4 flits per cycle each way), the receive and
replay latency tests and both replay tests included.

.. list-table::
   :header-rows: 1

   * - figure
     - seventh route
     - eighth route
   * - setup at SS, func
     - +6.0 ps
     - +5.7 ps (u_retry_buffer.write_bank[6] to the retry macro's wd_in[112])
   * - hold at FF, func
     - +5.2 ps
     - +5.2 ps (u_tx_stamper.port_data_q[210] to check_data_q[210])
   * - hold at FF, shift
     - +5.2 ps
     - +5.2 ps (the same path)
   * - worst slew, SS / FF
     - 302.0 / 305.6 ps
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
   * - workload power at TT
     - 161.4 mW
     - 161.4 mW

Worst paths of sign-off's slack group:

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - start
     - end
   * - setup at SS
     - +5.7 ps
     - u_retry_buffer.write_bank[6]
     - u_retry_buffer.gen_bank[0].u_bank.u_macro/wd_in[112]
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

The worst setup path at SS now ends at a retry buffer macro, whose clock
the flavour step brought 6 ps earlier. Its capture side, from sign-off's
setup report (func, SS), shows the swapped trunk::

     2   15.1125    0.0149    0.0255    0.9416 ^ clkbuf_trunk/Y (BUFx24_ASAP7_75t_L)
     2    9.3381    0.0166    0.0466    0.9881 ^ clkbuf_macro_root/Y (BUFx24_ASAP7_75t_L)
     1   14.7863    0.0190    0.0217    1.0098 ^ clkbuf_feed_retry_buffer/Y (BUFx16f_ASAP7_75t_L)
     4   15.8508    0.0205    0.0419    1.0517 ^ clkbuf_trunk_retry_buffer/Y (BUFx24_ASAP7_75t_SL)
     1   25.4226    0.0299    0.0341    1.0858 ^ clkbuf_retry_buffer_0/Y (BUFx16f_ASAP7_75t_L)
                    0.0239    0.0039    1.0897 ^ u_retry_buffer.gen_bank[0].u_bank.u_macro/clk (fakeram_256x128)
                             -0.0250    1.0647   clock uncertainty
                              0.0106    1.0753   clock reconvergence pessimism
                             -0.0500    1.0253   library setup time
                                        1.0253   data required time
                                       -1.0196   data arrival time
                                        0.0057   slack (MET)

The launch clock of that path arrives at 310.6 ps through the link_clk tree,
and its data passes two placement buffers with 27 and 44 loads before the
macro's write data pin.

The worst hold path at FF (func and shift alike), from sign-off's hold
report (func, FF): launch and capture share the tree down to
clkbuf_quarter_3 and part at two different clock gates::

     8   14.9722    0.0218    0.0187    0.1548 ^ _82247__clone2/GCLK (ICGx5_ASAP7_75t_L)
    20   13.5436    0.0130    0.0200    0.1748 ^ clkbuf_leaf_291/Y (BUFx12_ASAP7_75t_L)
                    0.0133    0.0010    0.1758 ^ u_tx_stamper.port_data_q[210]/CLK (SDFHx1_ASAP7_75t_L)
     2    1.2725    0.0142    0.0309    0.2067 ^ u_tx_stamper.port_data_q[210]/QN (SDFHx1_ASAP7_75t_L)
     1    0.7567    0.0075    0.0064    0.2131 v _74584_/Y (INVx1_ASAP7_75t_R)
                    0.0075    0.0001    0.2132 v u_tx_stamper.check_data_q[210]/D (SDFHx1_ASAP7_75t_L)
     ...
     4    8.8465    0.0147    0.0195    0.1778 ^ _82251__clone3/GCLK (ICGx5_ASAP7_75t_L)
    30   22.7568    0.0176    0.0198    0.1975 ^ clkbuf_leaf_333/Y (BUFx12_ASAP7_75t_L)
                    0.0370    0.0111    0.2086 ^ u_tx_stamper.check_data_q[210]/CLK (SDFHx1_ASAP7_75t_L)
                              0.0100    0.2186   clock uncertainty
                             -0.0179    0.2007   clock reconvergence pessimism
                              0.0073    0.2080   library hold time
                                        0.0052   slack (MET)

Setup at FF (tl_rx_ready, input delay 445 ps, to tl_rx_data[278]_reg/D):
arrival 862.6 ps against 1,023.0 ps required, +160.4 ps. Hold at SS
(scan_in[10] to stamped_data[361]/SI): arrival 347.4 ps against 322.6 ps
required, +24.8 ps.

Against the README
------------------

The README's figures before this build were the seventh route's. Every one
that this build measures again is the same to 0.1 ps or 0.04 points
(SLVT share 7.13 to 7.15%, power ratio 6.83 to 6.87%), apart from setup at
SS (+6.0 to +5.7 ps) and the offsets below. The hand-off checks logged the
same lines as the seventh route's, the view-against-flat table included;
the func SDC's setup at SS reads 5.7 ps instead of 6.0.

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
     - +6.5 / -6.0 ps worst (limit 10)
   * - offsets, retry buffer SS / FF
     - +8.1 / +8.4 ps worst (limit 10)
   * - hold buffers
     - 7,182 cells, 5.60% of standard-cell area (limit 10%)
   * - SLVT share
     - 7.15% of cells (limit 35%)
   * - idle to full-load power
     - 6.87% (limit 15%)
   * - scan shift
     - all 16 chains (15 of 609 flops, one of 151)
   * - four-state reset
     - passes, outputs known from edge 4
   * - hand-off LEF, SDC read-back, views
     - pass

The offsets
-----------

scripts/check_clocks.py on the final database::

   offset input_buffer: 16 sinks, mean error +3.2 ps, worst +6.5 ps at u_input_buffer.gen_bank[0].u_high.u_macro/wclk (limit 10) ok
   offset retry_buffer: 4 sinks, mean error +6.7 ps, worst +8.1 ps at u_retry_buffer.gen_bank[0].u_bank.u_macro/clk (limit 10) ok
   ...
   offset input_buffer: 16 sinks, mean error -3.1 ps, worst -6.0 ps at u_input_buffer.gen_bank[3].u_low.u_macro/rclk (limit 10) ok
   offset retry_buffer: 4 sinks, mean error +7.0 ps, worst +8.4 ps at u_retry_buffer.gen_bank[0].u_bank.u_macro/clk (limit 10) ok
   CLOCKS PASS: insertion, skew, ports, offsets

Both groups lie within 10 ps of the table at SS and FF, so the offset row
leaves signoff/pending, which now holds no row. The offsets went through
five attempts: feed sizing at the tree, feed and macro buffer sizing on the
routed extraction, feed placement, the dropped feed (which closed the input
buffer and opened the retry buffer) and the flavour step (which closed
both). The retry buffer still lies 8.1 to 8.4 ps late, 1.6 ps inside the
limit at FF, and its setup margin into the macros (+5.7 ps) is what kept the
flavour step from bringing it earlier.

The offset document (doc/clock_offsets.rst) was generated from this build
with make offset-doc, and the layout picture (runs/images/routed_eighth.png)
with make images on the final database.
