Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who got only the requirements and the plan. They worked concrete cases
through it and reported only faults they could show. A second reading of the
plan added the cases C1 to C5. The table keeps each finding, the fix and the
test or run that covers it. Bench runs are named by their plusargs
(design.json), and the testbench is tb/phobos_ll_tb.sv.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Power-up with both resets low, the PHY untrained and no AHB traffic. The coarse gates never open, so the synchronous reset reaches no gated flop, SEQ and FRP start at random values and tl_tx_ready and tl_rx_valid come out of reset unknown.
     - Every gate is forced open while its domain's reset is asserted, and the minimum reset length covers the synchronizer, the gate latches and one cycle of reset.
     - Bench run test=review (power-up case), the X checks in every run, and the four-state reset simulation.
   * - R2
     - high
     - tl_rx_ready held low until 256 committed flits fill the input buffer. The gates close, the frozen output group is taken again every cycle when tl_rx_ready rises, and no token is returned, so the link deadlocks.
     - Gates are enabled by state held in ungated registers. The read side stays open while the pointers differ or the output is valid, and the transmit side while tokens or an RRP are owed.
     - Bench run test=backpressure (buffer filled and released, one-way traffic past 256 flits).
   * - R3
     - high
     - Credits 10, a 9-flit packet accepted at its header, and its tail shares a later group with the header of a 2-flit packet. A per-group check refuses the whole group and cuts the 9-flit packet on the wire.
     - Credits and retry space are charged per packet at its header, continuation flits are always taken, and a group is split at the first refused header with the rest held in a skid register.
     - Bench run test=backpressure (slow drain, credits near zero, mixed lengths, whole packets asserted at the far end).
   * - R4
     - high
     - The host waits for ahb_irq with the bus idle, but the interrupt logic sits behind the access-only gate, so ahb_irq never rises.
     - The hclk side of every crossing, the interrupt logic, ahb_irq and the gate enables are on the ungated hclk branch.
     - Bench run test=ahb (each cause raised with the bus idle).
   * - R5
     - medium
     - Two config writes, then link_rst_n alone. With toggles, the link copy returns to defaults and nothing reloads. After one link error, hresetn alone raises a stale interrupt.
     - The crossings are four-phase handshakes. The link side pulls CTRL continuously, and events travel once in status snapshots.
     - Bench runs test=ahb and test=resets (each reset alone after an even and an odd number of writes and events).
   * - R6
     - medium
     - hresetn rises and a write is driven at once. A reset synchronizer on hresetn still resets the interface for two cycles, so the write is lost.
     - hresetn is deasserted synchronously to hclk, used directly and timed as an AHB input.
     - Bench run test=resets (write and read in the first cycle after hresetn).
   * - R7
     - high
     - The 80 ps skew rule allows port registers 50 ps from the mean arrival, but sign-off holds them to 44 ps. An input reaching a macro pin unregistered makes an early-clocked macro a port register.
     - Port registers stay within 35 ps of the mean arrival at every corner, and every input is registered before a macro pin or a gate enable.
     - Project skew script after CTS and on the routed design, and sign-off's clocks check (first full pass).
   * - R8
     - medium
     - An RVT tree through the mux and two gate levels reaches a flop at 376 ps at SS against 350 ps.
     - The link_clk tree is LVT with a stage budget of about 330 ps.
     - Project insertion-delay script after CTS and on the routed design (first full pass).
   * - R9
     - low
     - The pins of fakeregfile_64x64 are all on one edge, so only two of four input-buffer columns can face any one channel.
     - Two mirrored pairs, each facing its own channel of about 14 um.
     - Floorplan run with the congestion map at global route, and the floorplan check of macro orientation in CI.
   * - C1
     - high
     - The transaction layer stalls with 256 flits unread. A burst error turns a TRET header into a 9-flit transaction header, whose flits are written before its tail is checked and overwrite unread flits, which are later delivered as good.
     - Every flit write is checked against the free space. A write that would pass it is suppressed and the receiver enters error abort.
     - Bench run test=review (case C1), and the reference model tests.
   * - C2
     - high
     - A repeated StartRetry after a completed replay makes the far end replay eight packets that were already accepted. Their CRC and SEQ are good, so they are delivered twice.
     - The receiver also checks each packet's FRP against the last good FRP plus the packet's length, and treats a mismatch as a sequence error.
     - Bench run test=review (case C2), the message model, and the reference model tests.
   * - C3
     - high
     - One end is reset in mid-traffic. Credits, sequence numbers and retry pointers on the two ends no longer agree, and no command tells the other end to re-initialize.
     - A link initialization handshake with INIT flits. An INIT with FLAG_A = 0 received while the link is up clears the link at that end too.
     - Bench runs test=resets and test=review (case C3), and the message model.
   * - C4
     - medium
     - A config write toggles the request while the link domain is in reset. The link side realigns its last-seen bit to the new value and never acknowledges, so AHB hangs waiting for the reload.
     - Four-phase handshakes replace the toggles, and AHB never waits for the link domain.
     - Bench runs test=resets and test=review (case C4).
   * - C5
     - medium
     - A StartRetry group inserted with the transmit side idle, or a lone response on the read side, stops inside the block because every listed gate condition is false.
     - Every stage behind a coarse gate has a valid bit on the ungated clock, and the gate stays open while any is set.
     - Bench run test=review (case C5).
