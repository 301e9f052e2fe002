Integration notes
=================

Phobos-LL is delivered as one flat hard macro. The base die places four
copies, one per link, and a host controller places one per link. Both ends
of a link must be Phobos-LL blocks built with the same TAIL_SLOTS, because
the initial credits (256) and the tails per group are not exchanged.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - parameter
     - value
     - note
   * - TAIL_SLOTS
     - 4
     - tails resolved and sent per group. 2 and 3 build and work, but they
       cut the throughput of short packets below 4 flits per cycle, and they
       do not reduce the cell count (runs/trial_placement.rst)
   * - INIT_GUARD
     - 256 link_clk cycles
     - must exceed the link's round trip, both PHYs included

Clocks and resets
-----------------

link_clk comes from the PHY transmit PLL and enters at the middle of the
south edge. hclk comes from the configuration fabric and is asynchronous to
link_clk. With hclk stopped the link runs on the reset value of CTRL.
scan_clk is used only with test_mode high, when both clock muxes select it.

link_rst_n is asynchronous at the pin and must last at least 4 link_clk
cycles with link_clk running. hresetn must be deasserted synchronously to
hclk and last at least 2 hclk cycles. Either may be asserted alone.

The clock latency that the parent sees, the scheduled offsets and their
table (constraints/clock_offsets.csv) are given with the clock tree. Port
registers carry no offset.

Pins and power
--------------

PHY pins are on the south edge and transaction-layer pins on the north
edge, on M5 and M7. AHB pins are on the west edge and the test pins on the
east edge, on M4 and M6. Signals use M2 to M7. The supply pins are the M9
straps (VDD and VSS), and the parent's grid connects to them from above.

Hand-off views
--------------

GDS, LEF, Liberty timing views per corner, the netlist, SPEF per corner, the
SDC for both modes and the offset table are built by the flow. They are not
built yet at this stage of the project.
