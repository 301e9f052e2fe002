Phobos-LL specification
=======================

Phobos-LL is the packet link layer of one stacked-memory cube link, built as a
flat hard macro in ASAP7. It sits between the link PHY and the transaction
layer and moves four 128-bit flits per link_clk cycle each way, which is
576 Gb/s at 1.125 GHz. Packets are 1 to 9 flits long. The block checks or
generates each packet's CRC-32K and sequence number, returns freed buffer
space to the far end as tokens, and replays lost packets from a retry buffer.
The cube's base die carries four copies and a host controller carries one per
link, so the outline, pins, clock latency and offset table are what the
integrators see.

Everything seen at the ports and registers, including the packet formats and
the protocol rules, is in the interface document (doc/interface.rst). This
document explains how the block is built and derives its budgets.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - receive framer
     - rx_framer
     - PHY input register, per-lane decode, IRTRY and INIT burst groups, packet boundaries, StartRetry requests
   * - receive check
     - rx_check
     - per-lane CRC terms, running remainder, CRC, length, SEQ and FRP checks, error abort and its end, INIT reports, tail fields out
   * - input buffer
     - input_buffer
     - write compaction and rotator, 8 fakeregfile_64x64, write, commit and read pointers, read rotator, output group
   * - transmit stamper
     - tx_stamper
     - transaction input register and skid, credit and retry-space check, SEQ, FRP, RRP and RTC, link-layer packets and two-group IRTRY bursts, replay control
   * - transmit CRC
     - tx_crc
     - new and replayed stream mux, per-lane CRC terms, running remainder, CRC insertion, PHY output register
   * - retry buffer
     - retry_buffer
     - 4 fakeram_256x128, write rotator, write and acknowledge pointers, replay reads, replay rotator and RRP re-stamp
   * - link control
     - link_control
     - initialization handshake, StartRetry requests, retry timer and attempts, link failure, link clear
   * - counters
     - token_counters
     - transmit credits and tokens owed
   * - register file
     - ahb_regs
     - AHB-Lite slave, configuration, status, counters, interrupts, the two handshakes and the reset and link-up synchronizers
   * - wrappers
     - sram_2p_64x64, sram_1p_256x128, clock_gate, clock_mux, sync_cell, reset_sync
     - macros, ICG, clock mux and synchronizer cells

The packet boundary resolver (packet_boundary) is shared by the framer, the
read side of the input buffer and the replay path, since all three have to
find packet starts and ends in a group of four flits.

Data flow
---------

On the receive side the PHY group is registered as it enters. The framer
decodes every lane and resolves the packet boundaries against the number of
flits still owed to the packet that was open at the end of the previous
group. The check stage computes each lane's CRC term a cycle ahead, folds the
terms into the running remainder, and compares the CRC, SEQ and FRP at every
tail. Transaction flits are written to the input buffer as soon as they are
framed, before their tail is checked, but they only become readable when the
commit pointer passes their tail. A failed packet is dropped by returning the
write pointer to the commit pointer. The read side reads four flits per cycle
from the commit window, rotates them back to lane order and presents them at
tl_rx.

On the transmit side the transaction group is registered and charged against
the credits and the retry space. Accepted packets are stamped with SEQ, FRP,
RRP and RTC, written to the retry buffer, and passed to the CRC unit, which
inserts the CRC and drives the PHY output register. Link-layer packets (INIT,
IRTRY, TRET and PRET) are inserted by the stamper at group boundaries where no
packet is open, and an IRTRY burst takes two whole groups. A replay reads the
retry buffer four flits per cycle, rotates the stream to lane order, re-stamps
RRP and joins the new stream ahead of the CRC unit.

Error abort and IRTRY bursts
----------------------------

The framer classes each decoded group as a StartRetry, ClearErrorAbort or INIT
group (start_retry_group, clear_abort_group and init_group). Each class is
kept in a register for one cycle, and a class seen in two consecutive groups
is a complete burst (start_retry_burst, clear_abort_burst and init_burst).
The framing runs on through error abort, and a ClearErrorAbort burst sets
flits_left to zero, so the next group starts a packet. The framed group
carries the burst's end (framed_resume) and the INIT pair (framed_init_burst)
to the checker.

The checker ends error abort at stage_resume and drops any error found in the
same group, so an error in the ClearErrorAbort burst's second group, such as
too many tails, starts no new abort. INIT flits are reported in any lane while
the receive side is down, at packet starts while the framing is good, and
otherwise only with an INIT pair.

A StartRetry flit at a packet start is a request while the framing is trusted.
The framer stops trusting it at the first packet start with a length error or
a NULL flit that is not zero (lost_q), and while the checker reports error
abort. The checker's state reaches the framer two groups late, so after a
ClearErrorAbort burst it still shows the abort that the burst ended, and the
framer ignores it for those two cycles (resumed_q). While the framing is not
trusted, only the second group of a complete StartRetry burst is a request. A
run of StartRetry flits is served once (served_q).

The stamper sends each burst as two groups with TAIL_SLOTS IRTRY flits from
lane 0. The first group is issued at a packet boundary, and burst_second_q
forces the second in the next cycle, with the flags kept in burst_flag_a_q
and burst_flag_b_q. A replay request starts a ClearErrorAbort burst
(start_clear_abort), and it sets FLAG_A as well when link_control's request
for our own StartRetry burst is up. A request that arrives after the first
group of our own StartRetry burst replaces its second group, so the two
groups of both kinds that follow complete both bursts. Otherwise our own
burst starts (start_start_retry) only at a packet boundary outside a replay.
link_control withdraws its request (retry_request_q) when error abort ends,
so a repeat that the stamper has not started is not sent.

When the attempts run out, link_control does not clear the link at once,
since the far end would take a packet cut by the clear as a CRC error. From
the expiry cycle on it raises link_failing (retry_failed in that cycle,
fail_pending_q after it), which holds the stamper as a waiting request does:
no new header, idle packet, burst or replay starts, no request is served,
and from the next cycle the retry buffer stops a running replay at a packet
end (a replay whose last read has been issued ends as it would). The
timer's last-cycle compare is kept in a flop (timer_one_q, equal to
timer_q == 1), so link_failing comes from flops through the attempt compare,
one AND and one OR. The clear comes in the first cycle in which tx_quiet
shows nothing left on its way, that is, no packet open at the issue stage,
no burst or replay start pending, no valid flit in the issue, stamped or CRC
term registers, and the replay path empty. replay_request_q, which records
the REPLAY event, is set only by start_clear_abort and counts in tx_quiet,
so a burst that the event has counted always goes out before a failure's clear.
The bench's failure_packets phase saw the first INIT group at most 5 cycles
after RETRY_TIMEOUT + 4, within the 8 that the interface allows.

Pipeline and latency
--------------------

A cycle number below counts from the cycle in which a flit is at the input
port, and a step "at cycle n" ends with a register loaded at the end of
cycle n.

.. list-table::
   :header-rows: 1

   * - path
     - bound
     - stages
     - measured
   * - tail at phy_rx_data to that packet's first flit at tl_rx_data, empty buffer
     - 10 cycles
     - input register at 0, lane decode and single-flit CRC scan at 1, boundaries at 2, packet CRC, SEQ and FRP at 3, error abort and commit at 4, macro write and commit pointer at 5, read issue at 6, rotator and output group at 7, at tl_rx_data in cycle 8
     - 8, and 10 right after link-up
   * - StartRetry at phy_rx_data to the first replayed flit at phy_tx_data
     - 12 cycles
     - rx_start_retry and the first ClearErrorAbort group at 3, request at the retry buffer and the second group at 4, bank read at 5, replay rotator at 6, CRC at 7 and 8, at phy_tx_data in cycle 9; a request that acts at a burst's second group counts from its first group, one cycle more
     - 9, 11 with an open packet, and 12 when the request also acts at a burst's second group
   * - transaction input to phy_tx_data
     - none
     - input register, check register with the length prefix, credit check and split, SEQ and FRP, retry write and CRC terms, at phy_tx_data 6 cycles after the group is taken
     - 6

The read side starts issuing reads two cycles after link-up, so that no flit
is at tl_rx while the block's last INIT group is still on its way to the PHY.
A packet whose tail arrives in the group right after the INIT that brings the
link up therefore takes 10 cycles, the bound, and one a group later takes 9.
A replay request that arrives while a 9-flit transaction packet is open at
tl_tx waits for the packet to finish, which adds up to two cycles. A request
that acts at a burst's second group is counted from the first group, one
cycle more, so the worst replay latency is 12, the bound itself. The
testbench asserts both bounds in every run and prints the worst of each
(runs/bench_first_pass.rst).

One-cycle loops
---------------

Four pieces of state feed back through their own logic in one cycle. Per-lane
work is precomputed a cycle earlier, so only the loop arithmetic stays in the
cycle.

.. list-table::
   :header-rows: 1

   * - loop
     - state
     - arithmetic
   * - transmit credit check and token update
     - credits, 9 bits
     - running sum of the accepted LNG in lane order, compared with credits and retry space; credits minus the sum plus returned RTC
   * - retry-buffer space
     - write and acknowledge pointers, 11 bits
     - the same accept, space freed by RRP
   * - receive packet boundary
     - flits left of the open packet, 4 bits
     - per-lane ends precomputed, resolved by a four-step prefix
   * - running CRC remainder, each way
     - 32 bits
     - remainder carried through four flits by a fixed 32 by 32 XOR matrix, XOR the lane terms computed a cycle earlier

The credit loop adds up to four lengths of 4 bits and the returned RTC sum
of 7 bits to a 9-bit count. We reduce the operands with carry-save adders and
resolve the carries with a carry-lookahead adder, as in "Anexa 4. Operaţii
aritmetice, implementări", sections on carry-save adders and on adders with
anticipated carry, and "I circuiti sommatori", section 2 (Sommatore Carry
Look-Ahead). The compares of the running sum against credits and space need
only the carry out of the same adder structure. Where a result is selected
late by the lane that was refused, both candidates are computed and a mux
picks one, which is the carry-select arrangement of "I circuiti sommatori",
section 3.

CRC
~~~

The CRC is linear, so a packet's CRC is the XOR of each flit's own CRC term
carried through the flits that follow it. Each lane's term is a 128 by 32
XOR matrix applied to the flit, and carrying a remainder through k more flits
is a 32 by 32 matrix for k from 1 to 4. Both matrices are computed at
elaboration from the polynomial by constant functions in phobos_pkg, so the
RTL holds no hand-typed table. A packet that continues through a whole group
updates the running remainder as R times the four-flit matrix XOR the group's
terms, and a packet that ends in lane e closes as R times the matrix for e+1
flits XOR its terms. IRTRY and INIT flits are checked on their own in every
lane with the single-flit term. The framer marks a group in which every flit
is zero or a good IRTRY of one kind (or a good INIT), and keeps the mark of
the group before, so a burst is found in error abort, when packet boundaries
are unknown, without trusting any packet's payload.

Memories
--------

The input buffer holds 256 flits in four lane banks of 64 rows. Each bank is
two fakeregfile_64x64 macros holding bits 63:0 and 127:64, so flit address a
lives in bank a mod 4, row a div 4. Up to four consecutive flits are written
and four read per cycle, one per bank, with the write and read rotators
aligning lanes to the pointers. The write mask is tied to all ones. Every
write checks the free space against the read pointer, so a corrupted header
can never overwrite an unread flit. The receiver enters error abort instead.

The retry buffer holds 1,024 flits in four banks of one fakeram_256x128
each, with the same address map. New flits are written four per cycle. Replay
reads four per cycle, so new packets stop while a replay runs, because a bank
cannot read and write in one cycle. Flits are stored without their CRC, which
is generated again on every send.

Both macros have one typical Liberty view (clock to output 218 ps, setup and
hold 50 ps), which sign-off derates by 10%. Every figure that rests on them is
an estimate. The kit's fakeregfile model has the wrong ports and its fakeram
model ORs writes into the old word, so we simulate both with our own
behavioural models that have the LEF's pins (tb/macros).

Clocks and gates
----------------

link_clk enters at the middle of the south edge, passes a clock mux and feeds
a root that branches into four groups. Macro clock pins hang on the ungated
root. The receive front (the PHY input register, lane decode state, link
control, counters, synchronizers and the transaction input register) is
ungated. The receive datapath, the buffer's read side and the transmit
datapath each sit behind one coarse ICG near the root, and synthesis adds
fine ICGs on register enables. Each gate is enabled by state held in ungated
registers, never by a port or by traffic seen in the same cycle.

.. list-table::
   :header-rows: 1

   * - gate
     - open while
   * - receive datapath
     - a non-NULL flit is in the input register or any receive stage, or error abort is active
   * - read side
     - the commit pointer differs from the read pointer, or any read stage or the output group is valid
   * - transmit datapath
     - a transaction flit is valid or held, tokens or an RRP are owed, an INIT, IRTRY or replay is pending, any transmit stage is valid, or the output register is not zero
   * - register file storage (hclk)
     - an AHB access is in its address or data phase
   * - every gate
     - its domain's reset is asserted

Every pipeline stage behind a gate has a valid bit on the ungated clock, and
the gate stays open while any of them is set, so a group can never stop
inside the block when traffic ends. hclk enters on the west edge and passes
its own clock mux. scan_clk enters on the east edge and reaches both muxes.
Every ICG's test enable is scan_en.

The link_clk tree is built from LVT buffers, gates and mux cells, since RVT
cells cannot meet 350 ps through the mux and two gate levels. The stage
budget at SS is about 40 ps from the port to the mux, 35 in the mux, 40 at the
root, 55 in a coarse gate, 100 in distribution and 60 at a fine gate or leaf
buffer, 330 ps in all.

As built, a trunk buffer beside the mux drives a centre buffer, which drives
one buffer for each quarter of a 4 x 4 tile grid. Each quarter drives its
tiles' branches directly: a buffer for ungated registers or a clone of the
coarse gate. Below a branch come taps (a buffer, or a clone of the fine gate)
and leaf buffers with up to 30 registers each. The upper nets cross much of
the die, so every clock net that drives only tree cells is routed at double
spacing on M4 to M7. Wider wires are not an option, because the kit's width
tables on M4 and M5 allow 0.024 um and then 0.12 um and up in steps of
0.096 um, so twice the minimum width has no legal shape. Without the spacing
those nets held 1.8 to 6.7 kohm and the latest sink arrived at 355 ps on the
fourth route. With it the latest sink arrives at 307.8 ps on the seventh
and the eighth.

Scheduled offsets
~~~~~~~~~~~~~~~~~

A scheduled offset is the planned clock arrival of a sink group minus the mean
arrival of the unscheduled link_clk registers. The table clocks all 12 macros
80 ps early at SS and 50 ps at FF, which helps the read paths and meets the
macros' 50 ps input hold at FF with few buffers. Loop registers get offsets
only where a placed report shows a neighbour stage with slack to lend. Every
offset is at most 120 ps either way, and port registers get none. Port
registers must stay within 35 ps of the mean arrival over all link_clk sinks
at every corner, because sign-off holds them to 44 ps.

The offsets are kept in one committed table, constraints/clock_offsets.csv,
with one row per sink group:

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - group
     - short name of the sink group
   * - sinks
     - instance pattern of the clock pins, in flat netlist names
   * - offset_ss_ps, offset_ff_ps
     - planned arrival minus the mean arrival of the unscheduled sinks
   * - path
     - the path that needs the offset, as start point and end point

Each group of macro clock pins hangs from a macro root beside the clock trunk,
through a feed buffer, a trunk buffer at the centre of the group's pins and one
buffer per macro. The clock-tree script sizes each feed on placement estimates.
The repair ECO sizes the feeds and macro buffers again on the routed
extraction. It also drops a group's feed, so that the group's trunk buffer
hangs from the macro root, where that brings the group nearer the table and
the paths into its macros keep their setup margin. Last, the threshold-swap
ECO gives each group's macro buffers, trunk and feed the R, L or SL flavour
that brings the group nearest the table at SS and FF, timed on the routed
extraction, with the same setup margin kept. Before it chooses, the
data-path cells on the paths into the group's macros that lie within
OFFSET_SETUP_ROOM_PS (10 ps) of that margin take the next faster flavour
where setup into the macros gains and hold at FF keeps its margin, so that
one tight write-data path does not hold the group's clock late. A flavour
swap keeps every wire.

The clock-tree script reads the table and builds the offsets after CTS, and a
project script checks that routed arrivals agree within 15 ps at each corner.
We hold them to 10 ps in scripts/check_clocks.py, to leave room for the
post-route repair. The clock figures are measured at SS and FF, which bound TT.
Insertion delay is the latest arrival at an unscheduled link_clk sink at SS,
at most 350 ps. Skew is the spread of arrival minus scheduled offset over all
link_clk sinks, at most 80 ps at every corner.

Crossings
---------

The configuration and the status cross between hclk and link_clk with
four-phase handshakes whose request and acknowledge pass through two-flop
sync_cell synchronizers, and two levels cross through synchronizers alone.

* The link side pulls the configuration. It raises a request, the hclk side
  loads a held copy of CTRL and acknowledges, and the link side captures the
  held bus and drops its request. The pull repeats continuously, so a write to
  CTRL reaches the link within about 20 hclk cycles and AHB never waits.
* The link side pushes status snapshots with the events recorded since the
  last snapshot, and the hclk side sets the interrupt causes from them.
* The link domain's reset state is synchronized into hclk as LINK_RESET.
* The link-up state is synchronized into hclk and kept in link_was_up_q
  until the next reset of either domain. A link reset raises LINK_DOWN when
  either shows the link up, so LINK_DOWN never waits for a snapshot that
  reports the link-up.

A four-phase handshake returns to rest from a reset of either side. A side
that leaves reset waits for the other's signal to match its own idle level
before it starts a new transfer, so no transfer is lost or repeated. This is
why the plan's toggle scheme was replaced. A toggle crossing needs the
last-seen register realigned at both ends after a reset of one of them, and
a request that was raised while the other side was in reset could be lost,
which hung AHB in the review case of a write during link reset.

Resets
------

Resets act synchronously, because no ASAP7 scan flop has an asynchronous
reset. link_rst_n is asynchronous at the pin and reaches the link domain
through reset_sync, two synchronizer stages and a registered reset. Every
coarse gate is open while its domain's reset is asserted, so one cycle of
internal reset clears every gated register. With a pulse of 4 link_clk
cycles the internal reset lasts 4 cycles, which covers the gate latches and
leaves margin, so 4 cycles is the minimum.
hresetn is deasserted synchronously to hclk, as AHB-Lite requires, so it is
used directly and an AHB transfer in the first cycle after it is taken. The
register-file storage gate is enabled from the registered reset state, so
hresetn must last 2 hclk cycles.

Each reset alone leaves the other domain running. A link reset clears the link
state and re-initializes the link with the far end. The stamper leaves reset
dropping flits at tl_tx up to the next start mark (dropping_q), since the
transaction layer may still offer the rest of a packet that the reset cut. An
hresetn alone returns the registers to their reset values and the link picks
up the reset CTRL through the next pull.

Test
----

Sixteen scan chains are stitched by placement after global placement. The
hclk registers form their own chain, and the link_clk registers fill the other
15, which are balanced within 10%. The hclk chain is shorter because the
register file has fewer registers than any link chain would hold. Our own
scripts swap DFFHQN for SDFH after the floorplan and stitch after global
placement. SDFH has only QN, so the chains invert, and the shift simulation
allows for it. A chain never ends on a synchronizer's first stage. In
functional mode each scan_out is held low by test_mode through a gate in the
RTL, so it carries no functional timing. In shift mode every port is timed
against scan_clk with 4.0 ns in and out.

Power
-----

Idle (link trained, NULL flits both ways, empty buffers, nothing owed, hclk
running) must draw at most 15% of the full-load standard-cell power. At idle
only the receive front, the control logic and the ungated hclk branch are
clocked, the coarse gates close, the PHY output register holds zeros, the
macros are disabled and the register file's storage gate closes. SLVT is at
most 35% of cells, used on the loops and macro paths only.

The grid has M1 and M2 rails, M5 and M6 straps over the core and the macros
(whose supply pins are M4 stripes), and M7, M8 and M9 straps. The register
files get M5 straps of their own at a fifth of the core pitch, because each is
only 8.4 um wide. The M7 straps are 0.544 um wide every 10.8 um, since a via
stack from M6 to M9 would leave an M7 pad wider than the layer allows. The M9
straps are the block's supply pins. Static
IR drop is at most 3% per rail, with 6 mW per fakeram_256x128 and 2 mW per
fakeregfile_64x64 as macro estimates. The block's share of the drop is the
whole 3% at this level, and the integrator budgets the drop above the M9
pins.

Changes from the first plan
---------------------------

Work on the plan and its review changed a few of its rules. Each change is
in the interface document and in the review table.

* The crossings are four-phase handshakes instead of toggles, and the link
  side pulls CTRL continuously, so AHB never waits (review cases R5 and C4).
* A link initialization handshake with INIT flits brings both ends to a
  common state after either end is reset (C3), with a guard of 256 cycles
  and the rules that the protocol model found (M1, M4, M5).
* The receiver checks FRP as well as SEQ (C2), and every input-buffer write
  is checked against the free space (C1).
* A StartRetry run also ends after 8 quiet cycles (M3), and the retry buffer
  keeps one place free (M2).
* The PHY's valid and ready are training qualifiers. Losing either clears
  the link instead of stalling the transmit pipeline, which would have needed
  a pipeline-deep buffer at the output.

Floorplan
---------

The outline is a rectangle of about 1.4:1, long edges north and south, sized
so that the synthesized standard cells (with scan flops) plus the 7,491 um2 of
macros are 54% of the core. Data flows north to south for transmit and south
to north for receive, so the die is split into a receive region in the west
(about 42% of the width) and a transmit region in the east (about 58%, since
the retry macros are three times the input buffer's area).

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - south edge, west part
     - phy_rx pins on M5 and M7, input registers and lane decode beside them, rx_check above
   * - west region, middle band
     - input buffer: four lane columns of two stacked fakeregfile_64x64 (56 um tall) as two mirrored pairs (MY, R0), each pair facing its own channel of about 14 um that carries the bank buses
   * - between rx_check and the input buffer
     - write compaction and rotator
   * - north edge, west part
     - tl_rx pins, read rotator and output registers below them
   * - north edge, east part
     - tl_tx pins, input registers, stamper and counters below them
   * - east region, middle band
     - retry buffer: four fakeram_256x128 (84 um tall) as two mirrored pairs, each facing its own channel
   * - below the retry buffer
     - retry write registers, replay rotator and re-stamp, feeding tx_crc
   * - south edge, east part
     - phy_tx pins, tx_crc and the output registers beside them
   * - centre
     - link_control, token_counters, clock mux and root
   * - west edge
     - hclk, hresetn and ahb pins (M4 and M6), ahb_regs and the crossings
   * - east edge
     - scan_clk, scan_en, test_mode and scan pins
   * - south edge, middle
     - link_clk and link_rst_n

Macros sit on the placement grid with halos for taps and pin access. Channel
widths are set from the congestion map at global route, and soft blockages
keep the placer out of macro channel mouths. Signals route M2 to M7 and cross
the macros on M5 to M7.

Budgets
-------

Timing per cycle
~~~~~~~~~~~~~~~~

The link_clk period is 888.8 ps. Setup uncertainty takes 25 ps, the 5% late
derate about 40 ps of a full path, and a scan flop's clock to output and setup
about 80 ps at SS, which leaves about 740 ps of logic and wire per stage, or
about 25 gate levels. A macro read path has 240 ps of derated clock to output
before any logic, so its rotator and wire to the next register must fit in
about 560 ps. The hclk period of 2.0 ns leaves the register file ample room.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - budget outside
     - left inside per cycle
   * - PHY (phy_rx, phy_tx)
     - 315 ps in and out
     - about 550 ps from the pin to the first register, and from the last register to the pin
   * - transaction layer (tl_rx, tl_tx)
     - 445 ps in and out
     - about 420 ps
   * - AHB-Lite
     - 1.0 ns in and out
     - about 950 ps of the 2.0 ns hclk period

Every input is registered before any logic of consequence, and every output
comes from a register, so the port paths are wire and buffers only.

Area and outline
~~~~~~~~~~~~~~~~

The plan estimated 7,400 um2 of standard cells, which with the 7,491 um2 of
macros at 54% gives a core of about 27,600 um2, or about 196 by 140 um. The
outline is set from the first synthesis (runs/ has the figures).

Pins per edge
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
     - tracks available
   * - south
     - 1,028 (phy_rx, phy_tx, link_clk, link_rst_n)
     - M5 and M7
     - about 4,000 on M5 alone over 196 um at 48 nm
   * - north
     - 1,050 (tl_rx, tl_tx)
     - M5 and M7
     - the same
   * - west
     - 89 (hclk, hresetn, ahb)
     - M4 and M6
     - about 2,900 on M4 over 140 um
   * - east
     - 35 (scan_clk, scan_en, test_mode, scan_in, scan_out)
     - M4 and M6
     - the same

Power
~~~~~

At full load both datapaths toggle every cycle, and the CRC matrices, the
rotators and the macros dominate. Idle keeps only the ungated registers
clocked, about a fifth of all registers, with their data constant, so the
review estimated idle at about 10% of full load. The measured ratio comes
from the routed netlist with the idle and workload runs' activity.

IR drop
~~~~~~~

The macro estimates add 32 mW (four fakeram_256x128 at 6 mW and eight
fakeregfile_64x64 at 2 mW) to the standard-cell power. The limit is 3% of
the supply on each rail, fed from the M9 straps that are the block's supply
pins.
