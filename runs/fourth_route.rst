Fourth route: closure flow
==========================

A full build of the closure flow from an empty build folder at 8 threads:
synthesis to global route at 289ded7, detailed route and the threshold-swap
ECO at a84eeeb (the same scripts for those stages), and the repair ECO and
the final stages at 8498be1. The machine was shared with other runs, so the
times below are longer than an idle machine's. The RTL is the frozen d5f3ea3.

.. image:: images/routed_fourth.png
   :width: 480

What changed against the third route
------------------------------------

- The register files get M5 straps of their own at 1.08 um (six a rail over
  each macro against two), joined to the core's M6, for the static drop on
  VSS at the input buffer (3.12% on the third route). Sign-off's current
  map there showed about 1 mA through each M5-to-M6 via beside the macros.
- Scan clock balance ahead of the shift-mode hold repair (flow/shift_hold.tcl).
- Post-route sessions read the SPEF before the SDC (runs/correlation.rst).
- The repair ECO (flow/eco_repair.tcl) after the threshold swaps: offset
  groups re-centred by the size of their feed and macro buffers, port input
  buffers sized up, slew, setup and hold repair, useful skew where setup is
  still missed, legalization of the new and resized cells only, and a new
  detailed route of the block from its guides.
- The final database and DEF are written before extraction.

Scan clock balance
------------------

From the stage log, insertion of scan_clk at the registers below each clock
mux, before and after one BUFx2_ASAP7_75t_R on the hclk mux's test input::

   SHIFT insertion ss: hclk tree 353.9 ps, link_clk tree 405.6 ps, difference 51.7 ps
   SHIFT insertion ff: hclk tree 231.1 ps, link_clk tree 272.2 ps, difference 41.0 ps
   SHIFT insertion ss: hclk tree 403.9 ps, link_clk tree 405.6 ps, difference 1.6 ps
   SHIFT insertion ff: hclk tree 257.5 ps, link_clk tree 272.2 ps, difference 14.7 ps

A second cell gave -22.9 ps at SS and 2.3 ps at FF, so the stage kept one.
The hold repair in shift mode then inserted 773 buffers; the same stage with
no balance cell on the same tree inserted 775, because nearly all of them
serve scan-in hops inside the link_clk tree (673 endpoints within the 15 ps
margin), which the balance does not touch. On the third route's tree the
balance (three cells there) took the count from 277 to 254.

Repair ECO
----------

The session's own lines, on the routed extraction::

   ECO_REPAIR before ss setup WNS -4.8 ps TNS -4.8 ps
   ECO_REPAIR before ff hold WNS -7.4 ps TNS -16.9 ps
   ECO_REPAIR offset input_buffer: feed BUFx16f_ASAP7_75t_L, macro buffers BUFx24_ASAP7_75t_L (were BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L), worst error -5.3 ps
   ECO_REPAIR offset retry_buffer: feed BUFx16f_ASAP7_75t_L, macro buffers BUFx16f_ASAP7_75t_L (were BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L), worst error +5.1 ps
   ECO_REPAIR input buffers upsized: 8
   [INFO RSZ-0038] Inserted 25 buffers in 16 nets.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 101 hold buffers.
   ECO_REPAIR skew cell on u_input_buffer.taken_ptr[8]/CLK: setup -4.5 ps, hold at FF 40.8 ps, setup from its output 550.9 ps
   ECO_REPAIR repaired, unrouted ss setup WNS 3.4 ps TNS 0.0 ps
   ECO_REPAIR repaired, unrouted ff hold WNS 8.0 ps TNS 0.0 ps

The setup miss that repair_timing left is tl_rx_ready into
u_input_buffer.taken_ptr[8], whose clock arrives about 70 ps before the mean
that the port budget counts from. Its register had 40.8 ps of hold and its
output 550.9 ps of setup to spare, so a buffer on its clock pin took the miss.

The first try routed only the 285 nets whose pins had changed or moved, with
the guides of every other net taken off. The detailed router met 932,195
markers at 30% of its first pass and was stopped; it routes every net that
has guides over the wires it finds, and the nets without guides did not stay
as they were either. The ECO now takes every signal wire off and routes the
block again from its guides, as the whole route did.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
   * - clock tree repaired (placement estimates)
     - -5.0 / -6.3
     - +9.5
   * - global route, before its repair
     - -118.2 / -42,352
     - -11.1
   * - global route repaired
     - -33.7 / -111.4
     - +10.0
   * - routed (0 router violations), extracted
     - -18.6 / -465.0
     - -7.4
   * - after 252 threshold swaps
     - -4.8 / -4.8
     - -7.4
   * - repair ECO, before its route
     - +3.4 / 0
     - +8.0
   * - repair ECO routed, final extraction
     - FINAL_SETUP
     - FINAL_HOLD

The global route before its repair is worse than the third route's (-72.6 ps)
because the shift-mode repair put hold buffers on functional input paths:
tl_rx_ready passed three of them (100 ps) on its way to the input buffer's
pointers. The global-route repair resized two of them and took out the third.

SIGNOFF_SECTION
