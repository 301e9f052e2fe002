Tenth route: a link failure finishes what is on its way
=======================================================

A full build of 518dff6 from a clean clone with an empty build folder, at 8
threads: one make final (2 h 20 min), then the hand-off set, its checks and
the project's checks, each by its make target, and sign-off with --record.
The RTL carries the link-failure mend of bc1a956 and 518dff6. Before the
hand-off the clone took the bench commits up to ab0bcf1, which touch no
flow input, so sign-off's bench, mutants, coverage and gatesim groups ran
the bench of ab0bcf1 and no stage was rebuilt.

What changed against the ninth route
------------------------------------

- Link control: when the retry attempts run out, the link is no longer
  cleared in the expiry cycle. link_failing holds the stamper (no new
  header, idle packet, burst or replay), a waiting-request stop ends a
  running replay after its open packet, and the clear comes in the first
  cycle in which tx_quiet shows nothing on its way to phy_tx_data. LINK_FAILED
  is raised with the clear.
- Stamper, retry buffer and CRC stage: each gives its part of tx_quiet
  (quiet, replay_idle, quiet), and the stamper passes link_failing to the
  retry buffer's stop request.

Synthesis gives 50,173 cells (50,089 on the ninth route), and the final
database holds 64,104 standard cells of 9,362.8 um2 (64,231 and 9,365.0).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis, floorplan, scan swap, global placement, stitch
     - 355
   * - detailed placement and repair
     - 98
   * - clock tree and its repair
     - 392
   * - shift-mode hold repair
     - 79
   * - global route and repair
     - 438
   * - detailed route
     - 2,973
   * - threshold-swap ECO
     - 132
   * - shift session and repair ECO, routed again
     - 3,463
   * - offset flavours and threshold swaps with shift hold (four sessions)
     - 343
   * - fill, extraction, GDS
     - 120

The global route ended with no overflow and the detailed route with no
violation. The flow's own timing along the way, at SS unless marked::

   PLACE placed ss setup WNS -2.1 ps TNS -2.1 ps
   CTS repaired ss setup WNS -3.7 ps TNS -23.0 ps
   GRT repaired ss setup WNS -26.1 ps TNS -47.1 ps
   ECO before ss setup WNS -29.2 ps TNS -93.7 ps
   ECO after ss setup WNS -7.9 ps TNS -7.9 ps
   ECO_REPAIR skew cell on u_input_buffer.taken_ptr[8]/CLK: setup -7.6 ps, hold at FF 40.9 ps, setup from its output 572.5 ps
   ECO_REPAIR skew cell on u_input_buffer.taken_ptr[7]/CLK: setup -0.6 ps, hold at FF 39.3 ps, setup from its output 467.2 ps
   ECO_REPAIR repaired, unrouted ss setup WNS 3.0 ps TNS 0.0 ps
   ECO offset input_buffer: flavours L L L for the macro buffers, trunk and feed (were L L L), worst error +8.2 ps (was +8.2)
   ECO offset retry_buffer: flavours L L L for the macro buffers, trunk and feed (were L L L), worst error +4.6 ps (was +4.6)
   FINAL routed ss setup WNS 4.4 ps TNS 0.0 ps
   FINAL routed ff hold WNS 6.4 ps TNS 0.0 ps

Global route left three endpoints below zero, all on the input buffer's
taken pointer (u_input_buffer.taken_ptr[8] at -25.4 ps), against -5.7 ps
on the ninth route. Detailed routing was started on it, since repair had
narrowed the misses to one register, and the threshold swaps brought it to
-7.9 ps. The repair ECO's useful-skew step then put a clock buffer on
taken_ptr[8] and taken_ptr[7], whose D pins had 40 ps of hold at FF to
spare, which closed setup before the new route.

Sign-off
--------

Sign-off ran on the build with --record (runs/signoff.csv now holds this
build's figures). Its summary line::

   SIGNOFF PASS phobos_ll: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ninth route
     - tenth route
   * - setup at SS, func
     - +5.0 ps
     - +4.4 ps (u_retry_buffer.write_bank[6] to the retry macro's wd_in[118])
   * - hold at FF, func
     - +7.5 ps
     - +6.4 ps (u_tx_stamper.issued_data_q[312] to skid_data_q[317]/SI)
   * - hold at FF, shift
     - +5.6 ps
     - +4.5 ps (tl_tx_data[79] to u_tx_stamper.port_data_q[79]/D)
   * - worst slew, SS / FF
     - 272.0 / 265.7 ps
     - 261.4 / 265.1 ps (limit 320)
   * - static IR drop, VDD / VSS
     - 1.85% / 1.74%
     - 1.85% (13.0 mV) / 1.74% (12.2 mV)
   * - workload power at TT
     - 161.8 mW
     - 161.6 mW
   * - bench figures
     - 4 / 4 flits per cycle, latency 8, replay 11
     - 4 / 4 flits per cycle, latency 8, replay 11
   * - mutants, all / control
     - 29 of 30 / 18 of 20
     - 30 of 30 / 18 of 20 (survivors 92 and 108)
   * - coverage, lines / branches
     - 100% / 99.7%
     - 100% / 99.7%

Worst paths of sign-off's slack group:

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - start
     - end
   * - setup at SS
     - +4.4 ps
     - u_retry_buffer.write_bank[6]
     - u_retry_buffer.gen_bank[0].u_bank.u_macro/wd_in[118]
   * - setup at FF
     - +124.1 ps
     - tl_rx_ready
     - tl_rx_data[246]_reg/D
   * - hold at SS
     - +26.9 ps
     - u_tx_stamper.issued_data_q[312]
     - u_tx_stamper.skid_data_q[317]/SI
   * - hold at FF
     - +6.4 ps
     - u_tx_stamper.issued_data_q[312]
     - u_tx_stamper.skid_data_q[317]/SI
   * - shift hold at FF
     - +4.5 ps
     - tl_tx_data[79]
     - u_tx_stamper.port_data_q[79]/D

The worst setup path is again the retry buffer's write data, and the worst
hold paths at FF run along a scan chain in the stamper (func) and from a
transaction-layer input (shift).

Project checks
--------------

Each ran by its make target on the final database and its extraction.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clocks: insertion at SS
     - 332.3 ps (limit 350)
   * - clocks: skew apart from offsets, SS / FF
     - 60.2 / 46.4 ps (limit 80)
   * - clocks: port registers from the mean arrival, SS / FF
     - +34.0 / +25.9 ps at u_tx_stamper.port_data_q[388] (limit 35)
   * - clocks: offsets, input buffer, SS / FF
     - +8.2 / -3.7 ps worst (limit 10)
   * - clocks: offsets, retry buffer, SS / FF
     - +4.6 / +2.5 ps worst (limit 10)
   * - hold buffers
     - 7,273 cells, 5.66% of standard-cell area (limit 10%)
   * - SLVT share
     - 6.83% of cells (limit 35%)
   * - idle to full-load standard-cell power
     - 6.76%
   * - scan shift
     - all 16 chains shift through
   * - four-state reset
     - pass, every output known from edge 4
   * - hand-off: LEF, SDC read-back, views against the flat netlist
     - pass, each self-test failing on its altered inputs

The port registers come within 1.0 ps of their 35 ps limit at SS, on the
transaction-layer input register, and skew rose from 47.9 to 60.2 ps on
the same sink. Both pass. No run so far traced why this build's tree
reaches that register later.

Testbench
---------

The retry_corner run holds three new phases, each of which also runs alone
after link-up with +phase=NAME:

.. list-table::
   :header-rows: 1

   * - phase
     - what it checks
     - on the earlier RTL or bench
   * - failure_packets
     - 16 link failures of the block (RETRY_TIMEOUT 64 to 90, RETRY_LIMIT 1 and 2) with 9-flit packets at tl_tx, and in every second one a long replay to the far end when the attempts run out. No packet cut on phy_tx_data before the first INIT group, no receive error at the far end beyond the one injected, first INIT group RETRY_TIMEOUT + 2 to 12 cycles after the last burst
     - fails on c6deeea (RTL of 9bf4753) with packets cut in 10 of 16 episodes at TAIL_SLOTS 4 (and a burst cut after its first group in another) and in 13 of 16 at TAIL_SLOTS 2
   * - far_end_failure
     - six link failures of the far end while it sends 9-flit packets, with no RX_ERROR cause at the block
     - fails with the far end of d7ea721, which cleared at once
   * - lone_start_retry
     - a single StartRetry flit at a packet start in each lane outside error abort gives a ClearErrorAbort burst
     - catches mutant 20, which survived every earlier draw

On 518dff6 the failure_packets phase passes at TAIL_SLOTS 4 (seeds 5 and
12) and at TAIL_SLOTS 2 (seed 3, in a copy of the tree with the parameter
changed in the RTL and the bench). 16 of 16 failures there came with a
packet or a replay on its way, 8 of them with a replay, and the first INIT
group came at most RETRY_TIMEOUT + 10 cycles after the last burst, that is
6 cycles later than with nothing on its way. The whole bench also passes
at TAIL_SLOTS 2 in that copy. With the channel delay changed from 2 to 1
and to 3 cycles each way (two more copies), the whole retry_corner run
(seed 12) passes, with packets or replays on their way in 16 of 16
failures. A direct connection (delay 0) was not run.

The monitor allows a request that the block takes in its own error abort to
meet the link failure's INIT groups in place of a replay, within 12 cycles
beyond the replay bound, since from the end of the attempts the block
serves no request.

Mutants
-------

The draw of this RTL has two survivors in control logic (30 of 30 and 18 of
20, two others proved equivalent). Survivor 108 loads the CTRL shadow in
every hclk cycle, which the ports do not show within the 20-cycle bound of
the CTRL reload. Survivor 92 loads the stamper's check data register in
cycles with no valid flit, which is believed equivalent: the register is
read only under its valid bits.
