Phobos-LL interface
===================

Phobos-LL is the packet link layer of one stacked-memory cube link. It takes
packets from the transaction layer, stamps and protects them, and sends them
to the PHY four flits per link_clk cycle. In the other direction it frames the
flits that the PHY delivers, checks them, stores good transaction packets and
hands them to the transaction layer. Lost or corrupted packets are replayed
from a retry buffer. Both ends of a link are Phobos-LL blocks, so everything
below that describes the far end describes the same block.

This document gives everything that is seen at the ports and registers. It is
the reference for the testbench and the reference model.

Ports
-----

All link_clk ports are sampled and driven on the rising edge of link_clk.
All hclk ports are sampled and driven on the rising edge of hclk.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - clock
     - use
   * - link_clk
     - in
     - 1
     -
     - link clock, 1.125 GHz (period 888.8 ps)
   * - link_rst_n
     - in
     - 1
     - async
     - link-domain reset, active low
   * - phy_rx_data
     - in
     - 512
     - link_clk
     - received flit group, flit k in bits 128k+127:128k, flit 0 first on the wire
   * - phy_rx_valid
     - in
     - 1
     - link_clk
     - the PHY lanes are aligned and phy_rx_data is valid
   * - phy_tx_data
     - out
     - 512
     - link_clk
     - transmitted flit group, same lane order
   * - phy_tx_ready
     - in
     - 1
     - link_clk
     - the PHY takes phy_tx_data in this cycle
   * - tl_rx_data
     - out
     - 512
     - link_clk
     - received transaction flits, same lane order
   * - tl_rx_valid
     - out
     - 4
     - link_clk
     - per-flit valid, valid flits packed from flit 0
   * - tl_rx_sop, tl_rx_eop
     - out
     - 4 each
     - link_clk
     - per-flit start and end of packet
   * - tl_rx_ready
     - in
     - 1
     - link_clk
     - the transaction layer takes the group when tl_rx_valid is not zero
   * - tl_tx_data
     - in
     - 512
     - link_clk
     - transaction flits to send, tail fields zero
   * - tl_tx_valid, tl_tx_sop, tl_tx_eop
     - in
     - 4 each
     - link_clk
     - per-flit valid, start and end of packet, valid flits packed from flit 0
   * - tl_tx_ready
     - out
     - 1
     - link_clk
     - the block takes the group when tl_tx_valid is not zero
   * - hclk
     - in
     - 1
     -
     - AHB clock, 500 MHz, asynchronous to link_clk
   * - hresetn
     - in
     - 1
     - hclk
     - AHB reset, active low, deasserted synchronously to hclk
   * - ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hwdata[31:0], ahb_hready
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ahb_hrdata[31:0], ahb_hreadyout, ahb_hresp
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ahb_irq
     - out
     - 1
     - hclk
     - level interrupt
   * - scan_clk
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - scan_en
     - in
     - 1
     -
     - scan shift enable
   * - test_mode
     - in
     - 1
     -
     - selects scan_clk for both clock domains
   * - scan_in, scan_out
     - in, out
     - 16 each
     - scan_clk
     - scan chains

In functional use test_mode and scan_en are low, and scan_out is low.

Flits and packets
-----------------

A flit is 128 bits. A packet is 1 to 9 flits. The header is in bits 63:0 of
its first flit and the tail in bits 127:64 of its last flit, so a single-flit
packet holds both. Bits are numbered within the flit.

.. list-table:: Header fields
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 6:0
     - CMD
     - command
   * - 10:7
     - LNG
     - packet length in flits
   * - 14:11
     - DLN
     - copy of LNG
   * - 15
     -
     - reserved, zero
   * - 16
     - FLAG_A
     - IRTRY: StartRetry. INIT: the sender has seen an INIT flit
   * - 17
     - FLAG_B
     - IRTRY: ClearErrorAbort
   * - 63:18
     -
     - transaction-layer fields, carried unchanged; zero in link-layer packets

.. list-table:: Tail fields
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 73:64
     - RRP
     - return retry pointer: the FRP of the last good packet that the sender received
   * - 83:74
     - FRP
     - forward retry pointer: retry-buffer address after this packet
   * - 86:84
     - SEQ
     - sequence number
   * - 91:87
     - RTC
     - return token count
   * - 95:92
     -
     - reserved, zero
   * - 127:96
     - CRC
     - CRC-32K of the packet

The transaction layer passes tl_tx_data with bits 127:64 of every tail flit
at zero. Transaction flits at tl_rx_data carry the tail fields as received.

.. list-table:: Commands
   :header-rows: 1

   * - CMD
     - name
     - length
     - sequenced and kept for replay
     - fields used
   * - 0x00
     - NULL
     - 1 (LNG = DLN = 0)
     - no
     - none; a NULL flit is all zeros
   * - 0x01
     - PRET
     - 1
     - no
     - RRP
   * - 0x02
     - TRET
     - 1
     - yes
     - RTC, SEQ, FRP, RRP
   * - 0x03
     - IRTRY
     - 1
     - no
     - FLAG_A, FLAG_B, RRP
   * - 0x04
     - INIT
     - 1
     - no
     - FLAG_A
   * - 0x05 to 0x07
     -
     -
     -
     - reserved, received as a length error
   * - 0x08 to 0x7F
     - transaction
     - LNG, 1 to 9
     - yes
     - all

Transaction packets are the only ones stored in the far end's input buffer,
so only they cost credits. Transaction packets and TRET carry SEQ and FRP and
are kept in the retry buffer. The fields that a command does not use are zero.

CRC
~~~

The CRC is CRC-32K with the polynomial 0x741B8CD7, an initial remainder of
zero and no final inversion. It covers the whole packet with the CRC field
taken as zero. The message is the packet's flits in order, and each flit
enters with bit 0 first and bit 127 last. A bit b enters the 32-bit
remainder r as follows::

    feedback = r[31] ^ b
    r = (r << 1) & 0xFFFFFFFF
    if feedback: r ^= 0x741B8CD7

The all-zero NULL flit therefore has a CRC of zero and is a valid flit. As an
example, a TRET with RTC 5, SEQ 1, FRP 1 and RRP 0 has bits 63:0 equal to
0x0000_0000_0000_0882 and bits 95:64 equal to 0x0290_0400 before its CRC is
inserted.

Framing
~~~~~~~

The flits of a group are taken in lane order, flit 0 first. Every flit that
is not part of an open packet starts a packet. A flit whose CMD is zero is a
NULL and is not a packet. Packets may span groups and may start in any lane.

Sequence and pointers
~~~~~~~~~~~~~~~~~~~~~

Each end numbers its sequenced packets (transaction and TRET). SEQ counts
modulo 8 and FRP modulo 1024. After link initialization the first sequenced
packet has SEQ 1 and FRP equal to its length, since the retry buffer starts at
address 0. Each later sequenced packet has SEQ one more than the one before
it and FRP equal to the previous FRP plus its own length. RRP carries the
FRP of the last good sequenced packet that the sender has received, or 0 if
there is none.

A receiver accepts a sequenced packet only if its CRC is good, its length
fields are valid, its SEQ is the last good SEQ plus one and its FRP is the
last good FRP plus its length. The FRP check rejects a replay that the
receiver has already accepted, so a repeated StartRetry can never deliver a
packet twice.

Link initialization
-------------------

After link_rst_n, and after every event below that clears the link, the
block is down. While it is down it sends groups with an INIT flit in flit 0
and NULL flits in flits 1 to 3, receives only INIT flits, holds tl_tx_ready
low and presents no flits at tl_rx. Its input buffer, retry buffer, credits,
token counts, sequence numbers and pointers are cleared.

1. The block sends INIT with FLAG_A = 0 until it receives any INIT flit.
2. From then on it sends INIT with FLAG_A = 1.
3. The link is up when the block has received an INIT with FLAG_A = 1, with
   no INIT with FLAG_A = 0 after it, and has sent at least one INIT with
   FLAG_A = 1. An INIT with FLAG_A = 0 received while down cancels an
   earlier INIT with FLAG_A = 1, since the far end has been reset in between.

An INIT flit is recognized in any lane while the block is down and at a
packet start while the link is up. In error abort only two INIT groups in
consecutive cycles count, at the second group, with its INIT flits' FLAG_A.
An INIT group holds nothing but good INIT flits and NULL flits, with at least
one INIT flit.

INIT flits from before a reset may still be on the wire, so after
link_rst_n, and after a clear that the block starts itself (link failure or
the PHY losing training), the block ignores every received INIT flit for
INIT_GUARD cycles. INIT_GUARD is 256 link_clk cycles and must exceed the
link's round trip, including both PHYs.

The guard is counted inside the block. At the pins, the first INIT flit that
counts after link_rst_n is the one sampled by the 251st edge after the
fourth edge that samples link_rst_n high. After the PHY loses training while
the link is up, it is the one sampled by the 254th edge after the first edge
that samples phy_rx_valid or phy_tx_ready low. After a link failure, it is
the one sampled by the 247th edge after the edge at which the first INIT
group appears on phy_tx_data. A fall of phy_rx_valid or phy_tx_ready while
the block is down does not start the guard again, unless the fall stops a
link-up that a received INIT with FLAG_A = 1 has just completed.

When the link is up, an INIT with FLAG_A = 0 means that the far end has been
reset, so the block clears the link and starts again at step 2. An INIT with
FLAG_A = 1 is ignored for INIT_GUARD cycles after link-up, since the far end
may still be finishing its own initialization. At the pins, the first one
that counts is sampled by the 248th edge after the edge at which the first
group after the INIT groups appears on phy_tx_data. A later one means that the
far end never received an INIT with FLAG_A = 1 from this block and is still
down, so nothing sent since link-up has been accepted. The block then clears
the link and starts again at step 3, with that INIT counted as received, so
the link comes up again as soon as the block has sent one INIT with
FLAG_A = 1.

At link-up the transmit credits are 256, since the far end is the same block
with a 256-flit input buffer. The retry buffer is empty and every sequence
number and pointer is zero. No tokens are owed.

The PHY raises phy_rx_valid and phy_tx_ready once its lanes are trained and
then keeps them high in every cycle. While either is low, phy_rx_data is
ignored, the block stays down and it restarts initialization at step 1. If
either falls while the link is up, the link is cleared.

The block registers phy_rx_valid and phy_tx_ready twice before it uses them,
so it sees them two cycles after the pins. In the two cycles after a fall it
can therefore still come up, counting as sent an INIT that the PHY did not
take, raise tl_tx_ready for a cycle and take a group, which the clear then
drops. After phy_rx_valid falls it can also put a cut packet on phy_tx_data
ahead of its INIT groups, so the far end counts an error first. Flits sent
in the cycles around a fall may be lost or cut, which is harmless because
both ends then initialize again.

The link is also cleared when retry attempts run out (see below). Clearing
the link ends error abort and any replay. Flits that were in the input
buffer but not yet taken by the transaction layer are discarded, and so is
the rest of a packet that was open at tl_tx: its remaining flits are taken
and dropped when tl_tx_ready rises again, up to the next flit with its start
mark. A link reset drops the rest of an open packet in the same way, since
the transaction layer is not reset with the link domain. At power-up this
drops nothing, because the first packet carries its start mark. The
transaction layer is told through the LINK_DOWN interrupt cause.

Transmit rules
--------------

The transaction layer offers a group of up to four flits with per-flit valid,
start and end marks. Valid flits are packed from flit 0. Once the first flit
of a packet has been taken, the packet's other flits follow in the next
flits, in consecutive cycles. tl_tx_ready may be low while a packet is open.
The packet's remaining flits are then taken when tl_tx_ready rises again. The
length in the header must agree with the marks.

Each transaction packet is charged at its header: it is accepted when its LNG
is at most the credits left and the retry buffer has room for it, counting
the packets ahead of it in the same group. The retry buffer holds at most
1,023 flits, one less than its size, so that an RRP equal to the oldest kept
address always means that nothing is acknowledged. Continuation flits of an accepted
packet are always taken. A group is split at the first refused header. The
flits ahead of it are sent, and the rest are sent later, so a packet is never
cut on the wire. A refused header never causes a later packet to pass it.

The block sends at most TAIL_SLOTS packet tails per group (NULL flits are not
counted), TAIL_SLOTS being the synthesis parameter of 2 to 4 given in the
integration notes. Gaps in a group are filled with NULL flits. The stamper
fills SEQ, FRP, RRP and RTC of every sequenced packet's tail and the CRC of
every packet. RTC returns up to 31 of the tokens owed, that is, the input
buffer places that the transaction layer has freed and that have not yet been
returned.

When no transaction packet is sent in a cycle, the block sends a TRET if
tokens are owed, else a PRET if the current RRP differs from the one that was
current when it issued its last flit with an RRP. The RRP itself is written
into the tail at the output three cycles after the issue, so a PRET can
repeat the RRP just sent by a PRET, a TRET or a transaction packet. Idle
groups are all NULL, so an idle link sends zeros.

Receive rules
-------------

Good transaction packets are written to the 256-flit input buffer and become
visible at tl_rx when their tail has been checked. tl_rx_valid is packed from
flit 0, and each packet's flits are delivered in order, with tl_rx_sop and
tl_rx_eop marking its first and last flit. A group is taken when tl_rx_valid
is not zero and tl_rx_ready is high. The block holds the group unchanged until
it is taken. Each flit taken frees one place in the input buffer, which is
returned to the far end as a token.

The good packets of a group are processed in lane order. RTC of each good
sequenced packet is added to the transmit credits, and RRP of each good
packet frees the retry buffer up to that pointer.

Errors and retry
----------------

The receiver enters error abort on any of these, in the first packet that
shows it:

* CRC mismatch, or a NULL flit that is not all zeros;
* a length error: LNG differs from DLN, a transaction LNG of 0 or above 9, a
  link-layer command other than NULL whose LNG is not 1, or a reserved
  command;
* a SEQ or FRP that is not the expected one;
* a transaction flit for which the input buffer has no free place;
* more than TAIL_SLOTS packet tails in one group.

In error abort the receiver drops every packet, commits nothing and applies
no RTC or RRP other than a StartRetry's. Its own transmitter sends a
StartRetry burst. Every IRTRY burst, StartRetry (FLAG_A = 1) or
ClearErrorAbort (FLAG_B = 1), takes two whole groups in consecutive cycles
and starts at a group boundary. Each group holds TAIL_SLOTS IRTRY flits in
flits 0 to TAIL_SLOTS - 1, NULL flits in the rest and nothing else, so a
burst has 8 IRTRY flits at TAIL_SLOTS 4, 6 at TAIL_SLOTS 3 and 4 at
TAIL_SLOTS 2. Both kinds carry the last good FRP as RRP.

On receive, a burst group of a kind is a group in which every flit is a NULL
flit or a good single-flit IRTRY of that kind, with at least one such IRTRY.
A burst is two burst groups of the same kind in consecutive cycles. An IRTRY
with both flags belongs to both kinds. Error abort ends only at a
ClearErrorAbort burst, however soon it follows the error. It ends after the
burst's second group, and the next group starts a packet. Errors in the
flits of those two groups, such as more than TAIL_SLOTS tails in one of
them, belong to the error abort that the burst ends. The packet after the
burst must carry the expected SEQ and FRP. A ClearErrorAbort burst outside
error abort also restarts the framing after its second group, where the
framing is aligned anyway.

A transaction packet's payload can never pass for a burst or for a pair of
INIT groups. A packet has at most seven flits between its first and its
last, so any eight consecutive flits include a first or last flit of a
packet, or a link-layer flit. The first flit of a transaction packet has a
transaction command. The last carries the CRC of the whole packet, which
passes as its own single-flit CRC only by chance, with the odds (2^-32) of
any corrupted flit passing CRC-32K.

If no ClearErrorAbort burst arrives within RETRY_TIMEOUT cycles of the last
StartRetry burst, the receiver sends another burst with the current last
good FRP. At the pins, a repeat burst starts RETRY_TIMEOUT + 3 cycles after
the first flit of the burst before it, or up to two cycles later when it
waits for the end of a packet open at tl_tx. A ClearErrorAbort burst stops
the repeat only if its second group is at phy_rx_data at least 10 cycles
before the repeat would start, and a repeat that has not started when error
abort ends is not sent. After RETRY_LIMIT bursts without a ClearErrorAbort
burst, the attempts run out one RETRY_TIMEOUT after the first flit of the
last burst at phy_tx_data. The far end is still up and framing what it
receives, so from that cycle on the block starts no new packet, burst or
replay, and serves no StartRetry request, but finishes what is on its way to
phy_tx_data: the rest of a packet, the second group of a burst, and a running
replay up to a packet end. It then reports LINK_FAILED and clears the link,
so the far end receives whole packets up to the INIT groups. The first INIT
group is at phy_tx_data RETRY_TIMEOUT + 4 cycles after the first flit of the
last burst when nothing is on its way, and at most 8 cycles later otherwise.
Link initialization then starts again.

A far-end request is served only if its ClearErrorAbort burst starts before
the attempts run out: the second group of its StartRetry burst must be at
phy_rx_data at least 6 cycles before they run out, and a packet open at tl_tx
must not hold the burst past that cycle. A request that is not served is not
counted in REPLAYS and raises no REPLAY event.

The far end must answer before the repeat, so RETRY_TIMEOUT must be at least
the link's round trip plus 18 cycles. The round trip counts the cycles from
a group at phy_tx_data to the far end's phy_rx_data and back, 0 for a direct
connection. The second group of the far end's ClearErrorAbort burst leaves
it at most 11 cycles after the first group of the StartRetry burst reaches
it, and it must reach this block 10 cycles before the repeat, which starts 3
cycles after the timeout. With a shorter timeout the repeat goes out before
the first ClearErrorAbort burst arrives, the far end replays twice and the
second replay fails the FRP check. Every error then starts another error
abort, and the link never settles. The reset value of 1024 is safe for every
round trip that INIT_GUARD allows.

An entry into error abort whose StartRetry burst has not gone out when error
abort ends sends none. Two entries made before a burst goes out therefore
share that burst, which carries the last good FRP at the time it is sent.

A good StartRetry flit from the far end asks this block to replay. Outside
error abort, a good StartRetry flit at a packet start acts at once. In error
abort, and from a packet start with a length error or a NULL flit that is
not zero until the next ClearErrorAbort burst, only a StartRetry burst acts,
at its second group and with the RRP of that group's StartRetry flits. A
CRC, sequence, room or tail-slot error is found two stages behind the
framing and stops StartRetry flits at packet starts from the third group
after it. Framing holds in the two groups between, since these errors leave
the length fields whole. A run of StartRetry flits is one request, and it
acts once. A run ends at a good flit that is neither a StartRetry nor a
NULL, and after 8 cycles without a good StartRetry flit, so a burst that the
far end repeats after its timeout is always a new request. Flits that fail
their CRC neither extend nor end a run.

On a request with pointer P the transmitter:

1. frees the retry buffer up to P;
2. finishes the transaction packet that is open at tl_tx, if any, and takes
   no new packet;
3. sends a ClearErrorAbort burst with RRP at its current value (the REPLAY
   event is recorded as its first group starts on its way to phy_tx_data, a
   few cycles before it is there, so a clear for lost training or a far-end
   INIT in those cycles drops a burst that REPLAYS has counted);
4. sends every packet kept in the retry buffer from P on, in order, with SEQ,
   FRP and RTC as first sent, RRP set to its current value and a new CRC;
5. resumes new traffic.

A StartRetry request that arrives during a replay restarts the replay from
its own pointer after the ClearErrorAbort burst. Both ends may be in error
abort at once, and each then serves the other's request while waiting for
its own. When the block serves a request while its own StartRetry burst is
due, its burst carries both flags, since both kinds carry the last good FRP
as RRP. A request that arrives during the block's own StartRetry burst turns
that burst's second group into the first of a burst with both flags. Apart
from these, the own burst goes out at the next packet boundary outside a
replay.

Latency
-------

With an empty input buffer and tl_rx_ready high, the first flit of a packet
appears at tl_rx_data at most 10 cycles after the cycle in which its tail is
at phy_rx_data. The first replayed flit appears at phy_tx_data at most 12
cycles after the cycle in which the first good StartRetry flit of a request
is at phy_rx_data.

Resets
------

link_rst_n resets the link domain. It is synchronized inside the block, so
it must be held low for at least 4 link_clk cycles with link_clk running.
Counting the first rising edge of link_clk that samples link_rst_n low as
edge 1, the link domain's outputs take their reset values at edge 4 and keep
them until the fourth rising edge that samples link_rst_n high, at which
they may change again. While they
do, tl_tx_ready is low, tl_rx_valid is zero, phy_tx_data is zero and the link
is down. A transfer offered at tl_tx in the first cycle after reset is
not taken, because the link is down until initialization completes.

Test mode shifts every register, the reset synchronizers included. After
test_mode falls, both resets must be applied again as at power-up. The
link domain's edges are counted from the first link_clk edge after test mode
that samples link_rst_n low, and until edge 4 the outputs may carry shifted
data.

hresetn resets the hclk domain. It is deasserted synchronously to hclk and
must be held low for at least 2 hclk cycles. An AHB transfer whose address
phase is in the first cycle after hresetn rises is taken and completed
normally.

At power-up, hresetn must rise no earlier than 2 hclk cycles after the fourth
edge that samples link_rst_n low. The register file cannot tell a link
domain that has never been reset from one that runs on through an hresetn
alone, whose events it must report. If hresetn rises earlier, it may take
the link domain's power-up state for a status snapshot and set any of the
IRQ_STATUS causes with no event behind them, so software must then clear
IRQ_STATUS after the link reset.

Either domain may be reset while the other runs. A link reset alone clears the
link state, so the far end sees INIT flits and clears its own link. The
registers on the hclk side keep their values, and the link domain reloads its
copy of CTRL within 20 hclk cycles of leaving reset, at the rated clocks.
Until then it uses the reset values of CTRL. While the link domain is in
reset, STATUS.LINK_RESET reads 1 and the link-domain status fields read as
after reset. An hresetn alone returns every register to its reset value and
the link domain picks up the reset value of CTRL within 20 hclk cycles, but it
does not disturb the link. Events that the link domain records while hresetn
is low are reported after it ends. A transfer between the clock domains is
never repeated by a reset of either end. Each is a four-phase handshake, which
returns to rest from any reset. An hresetn never loses one. A link reset loses
the link-domain events that have not yet reached the hclk side, since it
clears the link domain. It raises LINK_DOWN itself if the link was up, which
the hclk side follows through its own synchronizer, so the LINK_DOWN comes
also for a link reset right after hresetn or right after link-up. The
LINK_UP cause of a link-up that a link reset ends within 20 hclk cycles may
be lost. If the link comes up at the second or third edge that samples
link_rst_n low, just before the outputs take their reset values, tl_tx_ready
is high for at most one cycle and LINK_DOWN may be missed as well.

The link runs on when hclk is stopped. It keeps the CTRL value that it last
pulled, and it takes the reset values of CTRL only after a link reset. The
written value returns within 20 hclk cycles after hclk restarts. Events
recorded while hclk is stopped are reported after it restarts, except those
that a link reset clears. A link reset while hclk is stopped is never seen
on the hclk side, so no LINK_DOWN follows the restart.

Registers
---------

The register file is an AHB-Lite slave with no wait states for good
transfers. Only word transfers (HSIZE = 2) to mapped addresses are supported.
Any other transfer gets the two-cycle ERROR response and has no effect. A
write to a read-only field has no effect. Writes take effect at the end of
the data phase, and a read in the next transfer returns the new value.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x504C_0001
     - block identifier
   * - 0x04
     - CTRL
     - RW
     - 0x0007_0400
     - 15:0 RETRY_TIMEOUT in link_clk cycles, at least the link's round trip plus 18 (Errors and retry), values below 64 act as 64, 19:16 RETRY_LIMIT (0 acts as 1)
   * - 0x08
     - STATUS
     - RO
     - 0x0000_0000
     - 0 LINK_UP, 1 ERROR_ABORT, 2 REPLAY_ACTIVE (set while a replay request waits, while the transmitter issues a StartRetry or ClearErrorAbort burst and while it replays, but not while the far end replays to this block), 3 LINK_RESET
   * - 0x0C
     - IRQ_STATUS
     - RW1C
     - 0x0000_0000
     - 0 LINK_UP, 1 LINK_DOWN, 2 RX_ERROR, 3 LINK_FAILED, 4 REPLAY
   * - 0x10
     - IRQ_ENABLE
     - RW
     - 0x0000_0000
     - same bits as IRQ_STATUS
   * - 0x14
     - CREDITS
     - RO
     - 0x0000_0000
     - 8:0 transmit credits, 26:16 free retry-buffer places (0 to 1023), both 0 while the link is down
   * - 0x18
     - RX_ERRORS
     - RO
     - 0x0000_0000
     - 15:0 entries into error abort, saturating
   * - 0x1C
     - REPLAYS
     - RO
     - 0x0000_0000
     - 15:0 replay requests served, saturating

Unused bits read as zero. STATUS, CREDITS, RX_ERRORS and REPLAYS are
snapshots of the link domain, refreshed at least every 20 hclk cycles, so
they lag the link by that much. This bound, and the 20 hclk cycles given for
the interrupt causes and the CTRL reload, hold at the rated clocks, link_clk
at 1.125 GHz and hclk at 500 MHz. LINK_RESET is the link domain's reset
state seen through a synchronizer.

The interrupt causes are events in the link domain: the link came up, the
link went down, the receiver entered error abort, retry attempts ran out, and
a replay request was served. Each event sets its IRQ_STATUS bit exactly
once, within 20 hclk cycles. ahb_irq is high while any IRQ_STATUS bit is set
whose IRQ_ENABLE bit is set, and it rises with the AHB bus idle. ahb_irq comes from a register that is loaded at the same
edge as IRQ_STATUS, so the two change in the same cycle. Writing 1 to an
IRQ_STATUS bit clears it. hresetn clears IRQ_STATUS, including causes that
were set before it. When a write clears a bit in the same cycle as
its event sets it, the bit stays set.
