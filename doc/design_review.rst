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
     - Bench run test=powerup, the X checks in every run, and the four-state reset simulation (scripts/reset_x_sim.py).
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
     - Bench run test=irq (each cause raised with the bus idle, timed against its event).
   * - R5
     - medium
     - Two config writes, then link_rst_n alone. With toggles, the link copy returns to defaults and nothing reloads. After one link error, hresetn alone raises a stale interrupt.
     - The crossings are four-phase handshakes. The link side pulls CTRL continuously, and events travel once in status snapshots.
     - Bench runs test=reset_cfg and test=resets (each reset alone after an even and an odd number of writes and events).
   * - R6
     - medium
     - hresetn rises and a write is driven at once. A reset synchronizer on hresetn still resets the interface for two cycles, so the write is lost.
     - hresetn is deasserted synchronously to hclk, used directly and timed as an AHB input.
     - Bench run test=reset_cfg (write and read in the first cycle after hresetn).
   * - R7
     - high
     - The 80 ps skew rule allows port registers 50 ps from the mean arrival, but sign-off holds them to 44 ps. An input reaching a macro pin unregistered makes an early-clocked macro a port register.
     - Port registers stay within 35 ps of the mean arrival at every corner, and every input is registered before a macro pin or a gate enable.
     - scripts/check_clocks.py after CTS and on the routed design, and sign-off's clocks check. The first tree put a port register 49 ps from the mean at SS; the rebuilt tree of the second route held them to 23.0 ps (SS) and 13.5 ps (FF) routed, and the clocks check passed on the third route.
   * - R8
     - medium
     - An RVT tree through the mux and two gate levels reaches a flop at 376 ps at SS against 350 ps.
     - The link_clk tree is LVT with a stage budget of about 330 ps.
     - scripts/check_clocks.py after CTS and on the routed design. The first tree reached 450 ps at SS; the rebuilt LVT tree of the second route reached 338.5 ps routed, and with spaced upper nets the sixth route reaches 308.8 ps.
   * - R9
     - low
     - The pins of fakeregfile_64x64 are all on one edge, so only two of four input-buffer columns can face any one channel.
     - Two mirrored pairs, each facing its own channel of about 14 um.
     - scripts/check_floorplan.py in CI (macro orientation and channels), and the first global route, which had no overflow.
   * - C1
     - high
     - The transaction layer stalls with 256 flits unread. A burst error turns a TRET header into a 9-flit transaction header, whose flits are written before its tail is checked and overwrite unread flits, which are later delivered as good.
     - Every flit write is checked against the free space. A write that would pass it is suppressed and the receiver enters error abort.
     - Bench run test=overflow (case C1), and the reference-model tests, which fail on a model without the check.
   * - C2
     - high
     - A repeated StartRetry after a completed replay makes the far end replay eight packets that were already accepted. Their CRC and SEQ are good, so they are delivered twice.
     - The receiver also checks each packet's FRP against the last good FRP plus the packet's length, and treats a mismatch as a sequence error.
     - Bench run test=retry_corner (timer sweep), the message model, and the reference-model tests, which fail on a model without the FRP check.
   * - C3
     - high
     - One end is reset in mid-traffic. Credits, sequence numbers and retry pointers on the two ends no longer agree, and no command tells the other end to re-initialize.
     - A link initialization handshake with INIT flits. An INIT with FLAG_A = 0 received while the link is up clears the link at that end too.
     - Bench runs test=overflow (each end reset with nearly full buffers) and test=resets, and the message model's reset configuration.
   * - C4
     - medium
     - A config write toggles the request while the link domain is in reset. The link side realigns its last-seen bit to the new value and never acknowledges, so AHB hangs waiting for the reload.
     - Four-phase handshakes replace the toggles, and AHB never waits for the link domain.
     - Bench runs test=irq (case C4) and test=resets.
   * - C5
     - medium
     - A StartRetry group inserted with the transmit side idle, or a lone response on the read side, stops inside the block because every listed gate condition is false.
     - Every stage behind a coarse gate has a valid bit on the ungated clock, and the gate stays open while any is set.
     - Bench runs test=irq and test=retry_corner (case C5).
   * - M1
     - high
     - One end is reset while INIT flits with FLAG_A = 1 from the far end's own initialization are still on the wire. It takes them as an answer and comes up, while the far end, already up, never clears. Found by the message model.
     - The block ignores received INIT flits for INIT_GUARD (256) cycles after a reset or a clear of its own.
     - The message model's reset configuration, and the reference-model guard tests, which fail with the guard off.
   * - M2
     - low
     - With all 1,024 retry places in use, an RRP equal to the oldest kept address reads as nothing acknowledged although every packet was. Found by the message model at a small size.
     - The retry buffer holds at most 1,023 flits.
     - The message model, and the CREDITS checks of bench runs test=idle and test=ahb.
   * - M3
     - high
     - On an idle link the far end repeats its StartRetry burst after its timeout with only NULL flits between, so the run never ends, no repeat is served and the link fails. Found by the message model.
     - A run also ends after 8 cycles without a StartRetry flit.
     - Bench run test=retry_corner, the message model, and the reference-model test that fails with the gap rule off.
   * - M4
     - high
     - The single INIT with FLAG_A = 1 that brings one end up is corrupted. The far end stays down and drops everything, and the end that is up ignores its INIT flits, so neither moves. Found by the message model.
     - An INIT with FLAG_A = 1 received while up, after INIT_GUARD cycles from link-up, clears the link and restarts at step 3.
     - The message model's return-to-idle configuration, and a reference-model test.
   * - M5
     - medium
     - While down, a block holds an INIT with FLAG_A = 1 from before a far-end reset and comes up on it, pairing with a session that no longer exists. Found by the message model.
     - An INIT with FLAG_A = 0 received while down cancels an earlier one with FLAG_A = 1.
     - Bench run test=powerup (a FLAG_A = 1 INIT followed at once by the far end's reset and its FLAG_A = 0 INIT), the message model's reset configuration, which delivers a packet from another session without the rule, and a reference-model test.
   * - M6
     - medium
     - With a single transaction input register and a registered tl_tx_ready, a 9-flit packet taken just before a StartRetry delays the first replayed flit to cycle 13. Found by the pipeline model.
     - The transmit input has a skid register, so an open packet is finished without a bubble.
     - The pipeline model (worst 11 cycles), and the replay-latency figure of bench run test=replay.
   * - B1
     - high
     - The far end sends a packet in the group right after its last INIT. It reached the checker two cycles before link_up, lost its header and left a headless fragment at tl_rx. Found by the testbench.
     - The receiver takes packets from the cycle in which the link comes up, and the read side waits two cycles after link-up.
     - Bench run test=overflow with seeds 2, 3 and 5.
   * - B2
     - high
     - The link clears with a packet open at tl_tx. The block sent the rest of the packet with no header and replayed the fragment forever. Found by the testbench.
     - The rest of a packet open at a clear is taken and dropped up to the next start mark.
     - Bench run test=overflow.
   * - B3
     - medium
     - Test mode shifts the reset synchronizers with every other register, so after test mode the link outputs carry shifted data until the link reset has had its four edges again. The bench counted the edges from before test mode and failed the gate-level powerup test at the first edge after it, and the interface did not state the rule. Found by the fifth route's gate-level run.
     - The interface and the integration notes state that both resets are applied again after test mode and that the link outputs may carry shifted data until edge 4. The bench restarts its reset window when test mode is entered.
     - Gate-level test=powerup on the final netlist, from every initial state.
   * - P1
     - high
     - Scan shift: test_mode sends scan_clk into the hclk and link_clk trees through their own muxes, so the hclk side of each crossing is clocked about 70 ps before the link side. A value from cfg_ack_q, cfg_shadow_q or an ahb_hrdata register races through to the link-domain register in the same shift edge (-67.6 ps on the second route). Found by the first full sign-off run.
     - A hold repair with the shift SDC alone after the tree (flow/shift_hold.tcl).
     - Sign-off's slack check in mode shift: met with +5.2 ps at FF on the sixth route. Rows P4 and P6 carry the later fixes.
   * - P2
     - high
     - A register that drives an output port carried the port bit's own name, so the extracted parasitics' nodes of the port net read as pins of the register: 1,063 nets lost their parasitics and power and IR could not run. Found by the first full sign-off run.
     - Synthesis names such registers <port bit>_reg; the flow stops on any warning while it reads a SPEF.
     - Sign-off's parasitics check, and read_spef_checked in flow/final.tcl and the hand-off views, seen to stop on the second route's SPEF.
   * - P3
     - medium
     - The retry macros' clock is scheduled 80 ps early, so their write data has 80 ps less. A single OAI21x1 drove the wire to a macro pin with a 408 ps slew and missed setup at SS by 57.2 ps, with no repair after the tree. Found by the second route.
     - Repair on the global routes' parasitics, and a threshold-swap ECO on the routed database.
     - Sign-off's slack and electrical checks. Setup at SS passed at +5.0 ps on the fourth and sixth routes.
   * - P4
     - high
     - In scan shift, scan_clk reaches the hclk tree through its clock mux about 50 to 70 ps before the link_clk tree, so the CTRL shadow (u_ahb_regs.cfg_shadow_q) launches early into cfg_retry_timeout in a capture cycle. These are live D-pin paths and take no exception. Sign-off found -47.4 ps of shift-mode hold at FF on the third route.
     - Delay cells on the hclk mux's test input (flow/shift_hold.tcl), as many as bring the two trees' insertion closest at SS and FF, ahead of the shift-mode hold repair.
     - Sign-off's slack check in shift mode at SS, TT and FF on the final database; the stage log gives the two trees' insertion before and after.
   * - P5
     - high
     - The flow's post-route timing read the SDC before the extraction, so ``at_mean_arrival`` chose its reference register on a tree without wire load. Setup on input-port paths read +3.0 ps in the flow and -4.5 ps at sign-off.
     - Every post-route session, the hand-off and offset-table sessions included, reads the SPEF before the SDC and again after it.
     - flow/correlate.tcl against sign-off's slack check: both -4.4 ps and -4.5 ps on the same database and paths (runs/correlation.rst). The hand-off sessions, changed after the sixth route, wrote the same views, SDC lines and reference registers on that route's final database as before.
   * - P6
     - high
     - The kit's clock gate cells carry a when condition on ENA and SE on their clock-to-output arcs. With scan_en held at 1, OpenSTA in the flow passed no clock edge through a gate, so every register behind one went untimed in shift mode. The flow read shift hold at FF as -19.6 ps on the fourth route's final database where sign-off, which times the arcs without the condition, read -40.8 ps (cfg_shadow_q to cfg_retry_timeout). Found by comparing the two on that database.
     - Every flow session reads the sequential libraries without that condition. A session after routing (flow/eco_shift.tcl) lists the shift hold endpoints below 8 ps on the routed extraction, the repair ECO pads them before the block is routed again, and the last threshold-swap stage slows cells on shift hold paths below 5 ps and times shift hold after its swaps.
     - The flow's shift timing on the fourth route's final database with the condition removed: -40.8 ps, equal to sign-off's. Sign-off's slack check in shift mode at SS, TT and FF: -0.35 ps at FF on the fifth route, where the shift session's margin was read in the wrong unit, and +5.2 ps on the sixth.
