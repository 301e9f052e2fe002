Ninth route: the link-layer mends
=================================

A full build of 9bf4753 from a clean clone with an empty build folder, at 8
threads: one make final (2 h 45 min), then the hand-off set, its checks and
the project's checks, each by its make target, and sign-off. The RTL
carries the link-layer mends of 95cb4b7 and 9bf4753, and the SDC the bound
of the new link-up synchronizer (7a52322). The testbench that sign-off ran
(bench, mutants, coverage and gatesim) is that of 0e0de18, whose changes
touch no flow input, so the clone took them without rebuilding a stage.

What changed against the eighth route
-------------------------------------

- Receive framer: IRTRY and INIT burst groups, with the mark of the group
  before, replace the single-flit scan in error abort. A ClearErrorAbort
  burst ends error abort and restarts the framing. StartRetry flits at a
  packet start act only while framing is trusted.
- Receive checker: error abort ends after the burst's second group, and
  INIT flits count in error abort only as two INIT groups.
- Stamper: every burst fills two groups. A burst that serves a request while
  the own StartRetry is due carries both flags, and a request during the own
  burst turns its second group into such a burst. A link reset leaves the
  port dropping the rest of an open packet.
- Link control withdraws a repeat burst that has not started when error
  abort ends.
- Register file: LINK_DOWN on a link reset follows a synchronized link-up
  level (u_ahb_regs.u_link_up_sync), bounded in the func SDC like the link
  reset's synchronizer and listed as a synchroniser crossing.

Synthesis gives 50,089 cells against 50,032 at the first trial of these
mends, and the placed design holds 64,231 standard cells (64,094 on the
eighth route).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis, floorplan, scan swap, global placement, stitch
     - 497
   * - detailed placement and repair
     - 109
   * - clock tree and its repair
     - 655
   * - shift-mode hold repair
     - 91
   * - global route and repair
     - 633
   * - detailed route
     - 3,340
   * - threshold-swap ECO
     - 160
   * - shift session and repair ECO, routed again
     - 3,819
   * - offset flavours and threshold swaps with shift hold (four sessions)
     - 405
   * - fill, extraction, GDS
     - 156

The global route ended with no overflow, and the detailed route with no
violation. The flow's own timing along the way, at SS unless marked::

   CTS repaired ss setup WNS -6.7 ps TNS -12.7 ps
   GRT repaired ss setup WNS -5.7 ps TNS -30.4 ps
   ECO before ss setup WNS -15.4 ps TNS -148.1 ps
   ECO after ss setup WNS 5.1 ps TNS 0.0 ps
   ECO offset input_buffer: flavours L SL SL for the macro buffers, trunk and feed (were L L L), worst error -2.8 ps (was +11.4)
   ECO offset retry_buffer: flavours L SL L for the macro buffers, trunk and feed (were L L L), worst error +3.5 ps (was +8.5)
   FINAL routed ss setup WNS 5.0 ps TNS 0.0 ps
   FINAL routed ff hold WNS 7.5 ps TNS 0.0 ps

Sign-off
--------

Sign-off ran on the build with --record (runs/signoff.csv now holds this
build's figures). Its summary line::

   SIGNOFF PASS phobos_ll: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first sign-off run failed the design, mutants, gatesim, power and IR
groups, because the bench then instantiated the block with a parameter
override, which the netlists lack. 0e0de18 removed it, and the run above is
the second.

.. list-table::
   :header-rows: 1

   * - figure
     - eighth route
     - ninth route
   * - setup at SS, func
     - +5.7 ps
     - +5.0 ps (u_retry_buffer.write_bank[6] to the retry macro's wd_in[95])
   * - hold at FF, func
     - +5.2 ps
     - +7.5 ps (framed_data[4] to framed_data[13]/SI)
   * - hold at FF, shift
     - +5.2 ps
     - +5.6 ps (tl_tx_sop[0] to u_tx_stamper.port_sop_q[0]/D)
   * - worst slew, SS / FF
     - 302.0 / 305.6 ps
     - 272.0 / 265.7 ps (limit 320)
   * - static IR drop, VDD
     - 1.85%
     - 1.85% (13.0 mV)
   * - workload power at TT
     - 161.4 mW
     - 161.8 mW
   * - bench figures
     - 4 / 4 flits per cycle, latency 8, replay 11
     - 4 / 4 flits per cycle, latency 8, replay 11
   * - mutants, all / control
     - 30 of 30 / 18 of 20
     - 29 of 30 / 18 of 20 (survivors 20, 92 and 109)
   * - coverage, lines / branches
     - 100% / 99.2%
     - 100% / 99.7%

Worst paths of sign-off's slack group:

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - start
     - end
   * - setup at SS
     - +5.0 ps
     - u_retry_buffer.write_bank[6]
     - u_retry_buffer.gen_bank[0].u_bank.u_macro/wd_in[95]
   * - setup at FF
     - +133.3 ps
     - tl_rx_ready
     - tl_rx_data[125]_reg/D
   * - hold at SS
     - +19.0 ps
     - scan_in[10]
     - stamped_data[382]/SI
   * - hold at FF
     - +7.5 ps
     - framed_data[4]
     - framed_data[13]/SI
   * - shift hold at FF
     - +5.6 ps
     - tl_tx_sop[0]
     - u_tx_stamper.port_sop_q[0]/D

The worst setup path is the same kind as on the eighth route, into the
retry buffer's write data, and the worst func hold path at FF now runs
along a scan chain in the receive framer.

Project checks
--------------

Each ran by its make target on the final database and its extraction.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clocks: insertion at SS
     - 320.2 ps (limit 350)
   * - clocks: skew apart from offsets, SS / FF
     - 47.9 / 28.3 ps (limit 80)
   * - clocks: port registers from the mean arrival, SS / FF
     - +18.8 / +14.7 ps at u_input_buffer.taken_ptr[7] (limit 35)
   * - clocks: offsets, input buffer, SS / FF
     - +2.5 / -2.8 ps worst (limit 10)
   * - clocks: offsets, retry buffer, SS / FF
     - +2.0 / +3.5 ps worst (limit 10)
   * - hold buffers
     - 7,491 cells, 5.83% of standard-cell area (limit 10%)
   * - SLVT share
     - 7.40% of cells (limit 35%)
   * - idle to full-load standard-cell power
     - 6.94% (limit 15%)
   * - scan shift
     - all 16 chains shift through
   * - four-state reset
     - pass, every output known from edge 4
   * - hand-off: LEF, SDC read-back, views against the flat netlist
     - pass, each self-test failing on its altered inputs

Testbench
---------

The twelve sign-off runs hold new phases for the mends. Each phase also runs
alone after link-up with +phase=NAME. With the bench of 514d001 on the RTL
of d5f3ea3 (sign-off's bench group with these plusargs):

.. list-table::
   :header-rows: 1

   * - phase (run that holds it)
     - on d5f3ea3
     - on 9bf4753
   * - open_packet (resets)
     - fails: phy_tx: bad header, the cut packet's rest sent as a packet
     - passes
   * - payload, payload_clear_abort, payload_init, payload_start_retry (replay)
     - fails at the block's first burst, which has one group
     - passes
   * - late_clear_abort (retry_corner)
     - fails at the block's first burst, which has one group
     - passes
   * - starved (retry_corner)
     - fails at the block's first burst, which has one group
     - passes
   * - withdrawn_repeat (retry_corner)
     - fails at the block's first burst, which has one group
     - passes
   * - short_epochs (irq)
     - fails: IRQ_STATUS 00000000 without LINK_DOWN after a link reset in the first hclk cycle after hresetn
     - passes

The phases of the payload, the late ClearErrorAbort, the starved StartRetry
and the withdrawn repeat stop on d5f3ea3 at the monitor's burst-shape check,
before their own checks. While the bench was written, a copy whose monitor
took one-group bursts (not kept) ran three of them on d5f3ea3 to their own
checks: a ClearErrorAbort burst 1 cycle after a bad PRET left error abort
on, the own StartRetry burst never went out while the far end kept
requesting, and a StartRetry burst went out after a ClearErrorAbort burst
had ended error abort. The payload defect itself is shown by the message
model and the reference model, with the single-flit rule kept as a variant
that must fail (make -C model single-flit, and the reference model's
broken-model list).

The far end of the bench recognizes a StartRetry request in error abort
only as a whole burst from the first bad flit on, which is stricter than
the block's rule in the two groups after a CRC error. A burst hit in its
first flits is then served by the block and not by the far end, and the
damaged-burst phases check each side against its own rule.

Mutants
-------

The draw of the new RTL has three survivors (sign-off's mutants group, 29 of
30 and 18 of 20, two others proved equivalent). Survivor 20 sticks a term of
u_rx_framer.recognized at 0. It is believed to hit one lane, whose part the
burst's other flits take. The replay run (seed 4) with +debug gives the same
71,358 lines with and without it, so no phase yet meets a case where that
lane alone can act, and it stays open for one that does. Survivor 109 loads the CTRL shadow in
every hclk cycle, which the ports do not show within the 20-cycle bound of
the CTRL reload. Survivor 92 is the one believed equivalent on the eighth
route.
