Integration notes
=================

Phobos-LL is delivered as one flat hard macro of 205.2 by 146.88 um. The base
die places four copies, one per link, and a host controller places one per
link.

Figures come from the sixth route (runs/sixth_route.rst, built at c3bdd41),
the signed-off release 1.0 build, and its hand-off set, except where a
figure names the eighth route (runs/eighth_route.rst, built at 812e520),
the release 1.2 build. The eighth route's hand-off checks repeat the
seventh route's lines, and those repeat the sixth route's port slacks within
2.3 ps and its view-against-flat differences within 0.2 ps. The sign-off
figures of the three builds lie within 2% of each other.

Link parameters
---------------

Both ends of a link must be Phobos-LL blocks built with the same TAIL_SLOTS,
because the initial credits and the tails per group are not exchanged at
initialization.

.. list-table::
   :header-rows: 1

   * - parameter
     - value
     - note
   * - TAIL_SLOTS
     - 4
     - tails resolved and sent per group. 2 and 3 build and work, but a
       header is refused once TAIL_SLOTS tails are in its group, even when
       its own tail falls in a later group. Single-flit packets then run at
       2 flits per cycle with either, and a mix of 2 to 9 flits at 3.9 with
       2 (4 with 3). They do not reduce the cell count
       (runs/trial_placement.rst)
   * - initial transmit credits
     - 256 flits
     - the far end's input buffer, taken as the same block's

INIT_GUARD is fixed at 256 link_clk cycles in the RTL, so the link's round
trip, both PHYs included, must stay below it.

Pins
----

Signal pins sit on the die edge, 0.2 um deep, on two layers per edge. The
map below is read from the hand-off LEF of the sixth route, and
scripts/check_lef.py holds it to the GDS and the database.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers (pins)
     - span along the edge (um)
   * - south
     - phy_rx_data, phy_rx_valid
     - M5 257, M7 256
     - x 4.176 to 81.984
   * - south
     - link_clk, link_rst_n
     - M5 (link_clk), M7 (link_rst_n)
     - x 90.288 and 94.4
   * - south
     - phy_tx_data, phy_tx_ready
     - M5 257, M7 256
     - x 102.672 to 200.976
   * - north
     - tl_rx_data, tl_rx_sop, tl_rx_eop, tl_rx_valid, tl_rx_ready
     - M5 263, M7 262
     - x 4.176 to 81.984
   * - north
     - tl_tx_data, tl_tx_sop, tl_tx_eop, tl_tx_valid, tl_tx_ready
     - M5 263, M7 262
     - x 102.672 to 200.976
   * - west
     - ahb_*, hclk, hresetn
     - M4 45, M6 44
     - y 105.936 to 140.784
   * - east
     - scan_clk, scan_en, test_mode, scan_in, scan_out
     - M4 18, M6 17
     - y 6.192 to 29.04

Pin shapes are 0.024 by 0.2 um on M4 and M5 and 0.032 by 0.2 um on M6 and
M7. The LEF blocks every layer from M1 to M9 over the whole block, less an
opening of one minimum spacing around each pin on the pin's layer, so that a
router at the top can reach the pin in line from outside the edge. A pitch
would have uncovered the block's own wires beside some pins, which the check
found on the a9c54c5 build (five on M5 and three on M7). Access at the
spacing opening has not been tried in a route at the top yet.

Clocks
------

link_clk comes from the PHY transmit PLL and enters at the middle of the
south edge. hclk comes from the configuration fabric and is asynchronous to
link_clk. With hclk stopped the link keeps the CTRL value that it last
pulled, and it takes the reset value of CTRL only after a link reset. A link
reset while hclk is stopped raises no LINK_DOWN (interface, Resets).
scan_clk is used only with test_mode high, when both clock muxes select it.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - run
   * - link_clk insertion, latest unscheduled sink (limit 350 ps at SS)
     - 308.8 ps
     - not measured
     - not measured
     - sixth route
   * - link_clk mean arrival over its registers
     - 289.7 ps
     - not measured
     - 188.7 ps
     - sixth route
   * - link_clk arrival at the reference register, early / late
     - 261.1 / 307.8 ps
     - 204.2 / 239.8 ps
     - 171.8 / 201.4 ps
     - sixth route hand-off
   * - hclk arrival at the reference register, early / late
     - 111.8 / 133.6 ps
     - 83.2 / 98.9 ps
     - 67.1 / 79.3 ps
     - sixth route hand-off
   * - link_clk skew apart from offsets (limit 80 ps)
     - 46.2 ps
     - not measured
     - 28.1 ps
     - sixth route

Arrivals are measured from the block's clock pin, without the top's driver.
The clock figures come from scripts/check_clocks.py at SS and FF, which bound
TT.

The base die distributes link_clk on a spine with 350 ps of insertion at SS,
and the block's tree was built to the same figure. What matters at the
ports is the block's mean arrival, since the port budgets count from it. If
the base die feeds the block's link_clk pin from the root of its spine, the
block's registers see an edge about 60 ps (350 less 289.7) before the base
die's registers at SS. An input path from a base-die register then loses
that much of its budget, an output path gains it, and hold goes the other
way. We suggest feeding the block's pin about that far down the spine, or
keeping the difference in the top's budget. How the difference moves at FF
depends on how the spine scales, which only the top knows.

Port timing
-----------

Every port budget counts from the clock arrival at a reference register of
the block near the mean arrival, so that the budget does not move with the
block's insertion. The hand-off SDC names the reference register for each
port (set_input_delay and set_output_delay with -reference_pin). Every input
is registered before any logic of consequence and every output comes from a
register.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside, in and out
     - worst setup slack at SS
     - worst hold slack at FF
   * - phy_rx_*, phy_tx_*
     - link_clk
     - 315 ps
     - in 184.1 ps, out 293.2 ps
     - in 20.1 ps, out 26.8 ps
   * - tl_rx_*, tl_tx_*
     - link_clk
     - 445 ps
     - in 5.5 ps, out 116.3 ps
     - in 17.8 ps, out 48.5 ps
   * - ahb_*, hresetn
     - hclk
     - 1,000 ps
     - in 344.2 ps, out 792.6 ps
     - in 26.9 ps, out 38.8 ps
   * - scan_in[14:0], scan_out[14:0], scan_clk
     - link_clk
     - 355 ps (40% of the period), idle in this mode
     - not compared
     - not compared
   * - scan_in[15], scan_out[15]
     - hclk
     - 800 ps, idle in this mode
     - not compared
     - not compared

The slacks come from the sixth route in a plain OpenSTA session with the
final netlist, its SPEF and the hand-off SDC, as make check-handoff runs it.
The tightest inputs are the transaction-layer inputs, at 5.5 ps of setup at
SS.

At the top, a port's budget starts at the block's link_clk or hclk pin plus
the reference register's arrival behind it, the late arrival for setup and
the early one for hold. The hand-off gives those arrivals for each corner in
phobos_ll_<corner>_clocks.csv:

.. list-table::
   :header-rows: 1

   * - clock
     - reference register
     - SS early / late
     - TT early / late
     - FF early / late
   * - link_clk
     - tl_rx_data[314]_reg/CLK
     - 261.1 / 307.8 ps
     - 204.2 / 239.8 ps
     - 171.8 / 201.4 ps
   * - hclk
     - u_ahb_regs.copy_rx_errors_q[12]/CLK
     - 111.8 / 133.6 ps
     - 83.2 / 98.9 ps
     - 67.1 / 79.3 ps

With the Liberty view at the top, an input's delay is its budget plus that
arrival, and an output's delay is its budget less it, each taken against the
block's clock pin (for example set_input_delay with -reference_pin
u_block/link_clk). scripts/check_views.py builds such a top and compares its
port slack with the flat netlist.

The views are not as exact as the flat netlist at the outputs. On the
sixth route the views' port slack differs from the flat netlist's by more
than the 5 ps we wanted at the outputs, in the same direction on every port
of a group, and by at most 4.2 ps at the inputs:

.. list-table::
   :header-rows: 1

   * - check
     - inputs, view less flat
     - outputs, view less flat
   * - setup at SS
     - +2.9 to +4.2 ps
     - -28.6 to -9.1 ps
   * - hold at SS
     - -2.9 to +2.4 ps
     - +25.9 to +54.8 ps
   * - setup at FF
     - +1.0 to +1.2 ps
     - -13.2 to -4.2 ps
   * - hold at FF
     - -0.7 to +1.7 ps
     - +13.3 to +31.8 ps

OpenROAD's write_timing_model sets the SDC's derates aside while it builds a
view, and it times each input from an ideal transition. Its setup and hold
arcs therefore left out 5% of the data path and of the capture clock, and the
port driver's transition into the first cell, which put the inputs' setup 15
to 24 ps on the optimistic side at FF. The view script now annotates the
block with the delays of a session that has the ports' drivers, derated as
the SDC says, and takes the inputs' setup and hold arcs from a view written
on them. The views still carry no driving cell. On the fourth route's
database hold at tl_rx_ready read 5.4 ps better at SS than the flat netlist,
without a traced cause. On the fifth and sixth routes every input lies
within 5 ps.

An output arc holds only the late clock-to-output delay, which a hold check
then uses, so the views read hold at the outputs 13 to 55 ps better than it
is. The output pins carry their internal net's capacitance, and the arcs'
load tables count it again, which we take to be why setup at the outputs
reads worse, most on the transaction-layer outputs with their 10 fF loads.
This last cause is read from the tool's source and not yet shown by a test.
The output arcs keep the tool's values without the derates until both are
mended. Until then, the top's paths through the block's outputs should be
signed off against the flat netlist with its SPEF and the hand-off SDC, or
given these differences as margin, hold above all.

Scheduled offsets
-----------------

The clock tree clocks the 12 macros early by a planned 80 ps at SS and 50 ps
at FF (constraints/clock_offsets.csv), which helps their read paths and
their input hold. Port registers carry no offset. On the eighth route they
sat within 20.2 ps (SS) and 14.3 ps (FF) of the mean arrival, against 35 ps.
The input buffer's macros agreed with the plan within 6.5 ps (SS) and 6.0 ps
(FF), and the retry buffer's within 8.1 ps and 8.4 ps, inside the 10 ps that
we hold them to and the specification's 15 ps. The input buffer's trunk
hangs from the macro root, since the repair ECO dropped its feed, and the
threshold-swap ECO chose the flavours of both groups' clock buffers.

The early macro clock reaches the ports in one place: the input buffer's
read data goes straight to the tl_rx_data port registers, as well as to the
skid registers, so those registers' setup gains from the offset. Their clock,
and so the outputs' launch, stays at the mean. The offset table document
(doc/clock_offsets.rst) is generated by make offset-doc (scripts/offset_paths.tcl
and scripts/offset_table.py), now from the eighth route.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - at the pin
     - shortest
   * - link_rst_n
     - link_clk
     - asynchronous, active low, synchronized inside the block
     - 4 link_clk cycles with link_clk running
   * - hresetn
     - hclk
     - active low, deasserted synchronously to hclk
     - 2 hclk cycles

Either may be asserted alone while the other domain runs, provided each
clock runs during its reset. At power-up, hresetn must rise no earlier than
2 hclk cycles after the fourth link_clk edge that samples link_rst_n low.
Otherwise the register file may take the link domain's power-up state for
events and set IRQ_STATUS causes, which software then clears after the link
reset.
Counting the first rising edge of link_clk that samples link_rst_n low as
edge 1, the link domain's outputs take their reset values at edge 4 and keep
them until the fourth rising edge that samples link_rst_n high. After a link
reset the block initializes the link with the far end, and a transfer
offered at tl_tx before the link is up is not taken. The path from the
link_rst_n pin to the first synchronizer stage is bounded to one link_clk
period.

Scan shifts the reset synchronizers with every other register, so both
resets are applied again after test_mode falls, and the link outputs carry
shifted data until the fourth link_clk edge that samples link_rst_n low.

Test
----

.. list-table::
   :header-rows: 1

   * - ports
     - function
   * - scan_clk
     - shift clock, through both clock muxes with test_mode high
   * - test_mode
     - selects scan_clk and holds each scan_out low when it is low
   * - scan_en
     - selects SI at every scan flop and opens every clock gate
   * - scan_in[14:0], scan_out[14:0]
     - chains 0 to 14, link_clk registers, 609 flops each
   * - scan_in[15], scan_out[15]
     - chain 15, hclk registers, 151 flops

The chain lengths are those of the sixth route. Each
scan flop drives the chain from QN, so each flop inverts, and with odd
lengths a vector comes out of every chain inverted. In shift mode every port
is timed against scan_clk, 10 ns, with 4.0 ns outside in and out. On the
sixth route shift-mode hold is met with 5.2 ps at FF.

Supplies
--------

The supply pins are the M9 straps, 1.6 um wide from y = 2.151 to 144.729 um:
VDD has 9 straps from x = 8.56 um and VSS 10 straps from x = 5.36 um, each
every 21.6 um. The top's grid connects to them from above.

The block's static drop is at most 3% of the supply on each rail, from the
M9 pins to its cells. On the sixth route VDD reached 1.85% (13.0 mV) and
VSS 1.74% (12.2 mV). The drops of block and top add, so the top must hold
its own drop up to the block's M9 pins to its total budget less the block's
3%.

Hand-off files
--------------

make handoff builds the set in build/flow/handoff from the final database,
and make check-handoff runs the checks on it. Run both at the thread count of
the build (NUM_THREADS=8), since the count is part of every stage's settings
from global placement on, and another count rebuilds the block. The block has
had no antenna check, because the kit's technology LEF carries no antenna
rules.

.. list-table::
   :header-rows: 1

   * - file
     - made by
   * - phobos_ll.lef
     - flow/handoff_abstract.tcl, with the pin openings
   * - phobos_ll.gds
     - the final stage (copied)
   * - phobos_ll_ss.lib, phobos_ll_tt.lib, phobos_ll_ff.lib
     - flow/handoff_view.tcl, one session a corner, without the ports' drivers,
       the inputs' arcs on the delays of flow/handoff_view_delays.tcl
   * - phobos_ll_ss_clocks.csv, phobos_ll_tt_clocks.csv, phobos_ll_ff_clocks.csv
     - flow/handoff_view.tcl, the reference arrivals above
   * - phobos_ll.func.sdc, phobos_ll.shift.sdc
     - flow/handoff_sdc.tcl, read on the routed parasitics with the reference
       registers named, readable without the sign-off installation
   * - phobos_ll.v, phobos_ll.spef
     - the final stage (copied)
   * - clock_offsets.csv
     - the offset table (copied)

The checks are scripts/check_lef.py (pins, layers and obstructions against
the GDS and the database), scripts/check_handoff_sdc.tcl (each SDC read back
in a plain OpenSTA session, no message, check_setup clean) and
scripts/check_views.py (the views at SS and FF against the flat netlist).

The SDC check reads the kit's clock gates without the condition on their
CLK to GCLK fall arc, as sign-off does. The kit gives that arc the condition
ENA + !ENA*SE, which holds whenever scan_en is held high. OpenSTA then
disables the gate's other CLK to GCLK arcs, the rising one included, so in
shift mode every register behind a clock gate had no clock. check_setup
counted 11,573 unconstrained endpoints on the shift SDC for that reason,
with the hand-off SDC and the project's alike.

On the sixth route the LEF check passed, both SDCs read back with no
message and a clean check_setup, and the views check passed within the
differences above. Each SDC names one reference register per clock, chosen
over SS and FF together (tl_rx_data[314]_reg/CLK for link_clk in func mode),
while sign-off chooses one per corner (u_rx_framer.decoded_data[118]/CLK at
SS, tl_rx_data[66]_reg/CLK at FF). Each lies near the mean arrival.
