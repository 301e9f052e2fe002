Eleventh route: no request is served as the retry attempts run out
==================================================================

A full build from a clean clone with an empty build folder, at 8 threads.
make final of c49822c stopped at scan stitching (below). The stitch script
was mended in 2117239, and make final went on from that stage to GDS (2 h 41
min from the stitch on; the stages before it, about 12 minutes in the first
make, kept their hash stamps). The project's own offset check then failed on the
retry buffer (+10.6 ps at SS against 10 ps), so the threshold-swap ECO
gained a setup-room step in 61268f8, and make final in the same clone
redid the eco_swap and final stages only (500 s). The hand-off set, its
checks and the project's checks ran on that database by their make targets,
and sign-off with --record.

The layout picture is runs/images/routed_eleventh.png (make images with
IMAGE_DB set to the final database).

What changed against the tenth route
------------------------------------

- Link control (c49822c): link_failing comes from retry_failed as well as
  fail_pending_q, so the stamper is held from the cycle in which the retry
  attempts run out. On 518dff6 a far-end request that reached the stamper
  in that cycle started a ClearErrorAbort burst that the clear wiped, while
  REPLAYS and the REPLAY cause counted it. The timer's last-cycle compare is
  kept in a flop (timer_one_q), so the hold comes from flops through the
  attempt compare, one AND and one OR.
- Scan stitching (2117239): the second stage of a synchronizer is found
  through up to three inverters or buffers. In this build global placement's
  repair put a buffer (place11069) behind the inverter between
  u_link_reset_sync's two stages, and the search, which looked through one
  cell, stopped the build.
- Threshold-swap ECO (61268f8): before a group's clock flavours are chosen,
  the data-path cells on the paths into its macros within
  OFFSET_SETUP_ROOM_PS (10 ps) of the ECO's setup floor take the next faster
  flavour, each kept only where setup into the macros gains, setup at SS
  keeps the floor and hold at FF keeps its margin.

Synthesis gives 50,180 cells (50,173 on the tenth route), and the final
database holds 64,107 standard cells of 9,373.6 um2 (64,104 and 9,362.8).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - stitch (after the mend)
     - 14
   * - detailed placement and repair
     - 101
   * - clock tree and its repair
     - 561
   * - shift-mode hold repair
     - 91
   * - global route and repair
     - 630
   * - detailed route
     - 3,544
   * - threshold-swap ECO
     - 151
   * - shift session and repair ECO, routed again
     - 4,011
   * - offset flavours and threshold swaps with shift hold (four sessions), first make
     - 404
   * - fill, extraction, GDS, first make
     - 123
   * - four sessions and final again, after 61268f8
     - 500 (sessions 364, fill, extraction and GDS 131)

The global route ended with no overflow and the detailed route with no
violation. The flow's own timing along the way, at SS unless marked::

   PLACE placed ss setup WNS -3.0 ps TNS -3.9 ps
   CTS repaired ss setup WNS -10.0 ps TNS -136.7 ps
   GRT repaired ss setup WNS -2.6 ps TNS -6.2 ps
   ECO before ss setup WNS -9.4 ps TNS -24.0 ps
   ECO after ss setup WNS -2.5 ps TNS -2.5 ps
   ECO_REPAIR repaired, unrouted ss setup WNS 5.1 ps TNS 0.0 ps
   ECO_REPAIR hold buffers 7369, 537.2 um2, 5.73% of 9373.6 um2 of cells

First make, four sessions of the threshold-swap ECO::

   ECO offset input_buffer: flavours SL SL R for the macro buffers, trunk and feed (were L L L), worst error +8.2 ps (was +13.7)
   ECO offset retry_buffer: flavours R SL SL for the macro buffers, trunk and feed (were L L L), worst error +10.6 ps (was +12.3)
   FINAL routed ss setup WNS 5.1 ps TNS 0.0 ps
   FINAL routed ff hold WNS 7.3 ps TNS 0.0 ps

Global route's setup misses were smaller than on the tenth route (-2.6 ps
against -25.4 ps), and the repair ECO needed no useful-skew cell. The
repair ECO's sizing left both groups late on placement estimates (+14.6 and
+12.7 ps), every trial without a feed came out early by more than 10 ps with
setup into the macros below zero, and the flavours then brought the input
buffer to +8.2 ps but the retry buffer only to +10.6 ps. Its worst path, from
u_retry_buffer.write_bank[7] to the bank 0 macro's wd_in[50] at +5.1 ps,
held the retry buffer's clock at the slower flavours: the next faster
choice took setup below the ECO's 5 ps floor. The project's clock check
failed there (runs/own_checks.rst lists the check).

After 61268f8, in the same clone::

   ECO offset input_buffer: 1 setup-room swaps, setup into the macros +18.4 ps (was +10.9)
   ECO offset input_buffer: flavours L SL SL for the macro buffers, trunk and feed (were L L L), worst error -5.6 ps (was +13.7)
   ECO offset retry_buffer: 3 setup-room swaps, setup into the macros +21.0 ps (was +6.7)
   ECO offset retry_buffer: flavours SL SL L for the macro buffers, trunk and feed (were L L L), worst error +1.4 ps (was +12.4)
   FINAL routed ss setup WNS 5.4 ps TNS 0.0 ps
   FINAL routed ff hold WNS 7.3 ps TNS 0.0 ps

Sign-off
--------

Sign-off ran on the build with --record (runs/signoff.csv now holds this
build's figures). Its summary line::

   SIGNOFF PASS phobos_ll: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - tenth route
     - eleventh route
   * - setup at SS, func
     - +4.4 ps
     - +5.4 ps (u_retry_buffer.group_lanes_q[3] to u_tx_crc.term_q[3][4])
   * - hold at FF, func
     - +6.4 ps
     - +7.3 ps (stamped_data[87] to stamped_data[162]/SI)
   * - hold at FF, shift
     - +4.5 ps
     - +7.3 ps (scan_in[9] to stamped_data[436]/SI)
   * - worst slew, SS / FF
     - 261.4 / 265.1 ps
     - 276.6 / 235.2 ps (limit 320)
   * - static IR drop, VDD / VSS
     - 1.85% / 1.74%
     - 1.85% (13.0 mV) / 1.74% (12.2 mV)
   * - workload power at TT
     - 161.6 mW
     - 161.8 mW
   * - bench figures
     - 4 / 4 flits per cycle, latency 8, replay 11
     - 4 / 4 flits per cycle, latency 8, replay 11
   * - gate-level simulation
     - 24 of 24
     - 24 of 24
   * - mutants, all / control
     - 30 of 30 / 18 of 20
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
     - +5.4 ps
     - u_retry_buffer.group_lanes_q[3]
     - u_tx_crc.term_q[3][4]/D
   * - setup at FF
     - +165.8 ps
     - tl_rx_ready
     - tl_rx_data[164]_reg/D
   * - hold at SS
     - +23.3 ps
     - u_rx_framer.input_data[433]
     - u_rx_framer.decoded_data[336]/SI
   * - hold at FF
     - +7.3 ps
     - stamped_data[87]
     - stamped_data[162]/SI
   * - shift hold at FF
     - +7.3 ps
     - scan_in[9]
     - stamped_data[436]/SI

The worst setup path no longer runs into the retry buffer's write data: the
setup-room step took that path from +5.1 to +21.0 ps before the retry
buffer's clock took faster flavours, and the worst path is now the CRC
stage's term register.

Project checks
--------------

Each ran by its make target on the final database and its extraction.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clocks: insertion at SS
     - 300.1 ps (limit 350)
   * - clocks: skew apart from offsets, SS / FF
     - 45.1 / 34.3 ps (limit 80)
   * - clocks: port registers from the mean arrival, SS / FF
     - -18.3 ps at phy_tx_data[264]_reg / +16.6 ps at phy_tx_data[29]_reg (limit 35)
   * - clocks: offsets, input buffer, SS / FF
     - +5.1 / -5.6 ps worst (limit 10)
   * - clocks: offsets, retry buffer, SS / FF
     - +1.4 / -1.3 ps worst (limit 10)
   * - hold buffers
     - 7,369 cells, 5.73% of standard-cell area (limit 10%)
   * - SLVT share
     - 6.22% of cells (limit 35%)
   * - idle to full-load standard-cell power
     - 6.92% (limit 15%)
   * - scan shift
     - all 16 chains shift through
   * - four-state reset
     - pass, every output known from edge 4
   * - hand-off: LEF, SDC read-back, views against the flat netlist
     - pass, each self-test failing on its altered inputs

On the first make's database the clock check failed on the retry buffer's
offset (+10.6 ps at SS) and passed everything else with the same insertion,
skew and port figures, since the ECO's flavour swaps keep every wire and
the clock figures moved only at the two groups. The port registers, which
sat 1.0 ps inside their limit on the tenth route, sit at -18.3 / +16.6 ps
on this one.

Testbench
---------

The retry_corner run holds a new phase, failure_requests, which also runs
alone after link-up with +phase=failure_requests: 27 link failures at
RETRY_LIMIT 1 (RETRY_TIMEOUT 64 to 90, packets of 1 to 9 flits at tl_tx),
the far end blind to the block's StartRetry burst and then entering error
abort itself, its burst's second group placed from 24 cycles before the
block's first INIT group to 2 cycles after it. IRQ_STATUS is cleared before
each failure. REPLAYS and IRQ_STATUS.REPLAY must match the ClearErrorAbort
bursts seen at phy_tx_data, with no packet cut, one far-end receive error
and the first INIT group within the interface's bound.

.. list-table::
   :header-rows: 1

   * - RTL, bench copy
     - result
   * - 518dff6, TAIL_SLOTS 4
     - fails: REPLAYS rose by 1 with no burst sent, far-end burst 9 cycles before the first INIT group
   * - 518dff6, TAIL_SLOTS 2
     - fails the same way
   * - c49822c, TAIL_SLOTS 4 and 2, wire delay 2
     - passes, 15 served and 12 not; served when the second group is at phy_rx_data 6 or more cycles before the run-out (RETRY_TIMEOUT after the block's burst), not served at 5 or fewer
   * - c49822c, TAIL_SLOTS 4, wire delays 1 and 3, whole retry_corner run
     - passes

The TAIL_SLOTS 2 and wire-delay runs were made in copies of the tree with
the parameter or the channel delay changed in the RTL and the bench. A
direct connection (delay 0) does not build in the bench, whose channel
needs a delay of at least one cycle. The whole bench also passes at
TAIL_SLOTS 2 in its copy. With the new RTL the failure_packets phase saw the
first INIT group at most RETRY_TIMEOUT + 9 cycles after the last burst, 5
cycles after the figure with nothing on its way.

The reference model now counts a request when its ClearErrorAbort burst
starts (five new or extended tests, and a broken-model variant that counts
at the request, which they catch; 94 tests).

Mutants
-------

The draw of this RTL and bench leaves the same two survivors in control
logic as on the tenth route (30 of 30 and 18 of 20, one other proved
equivalent): 108 loads the CTRL shadow in every hclk cycle, which the ports
do not show within the 20-cycle bound of the CTRL reload, and 92 loads the
stamper's check data register in cycles with no valid flit, which is
believed equivalent, since the register is read only under its valid bits.
