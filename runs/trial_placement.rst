Trial placement
===============

This run took the first complete RTL (commit 1d3380a, TAIL_SLOTS = 4)
through synthesis, floorplan, scan swap, global placement, scan stitch,
repair and detailed placement with `make place NUM_THREADS=8`. It decided
the outline and TAIL_SLOTS, and showed that the RTL needs no pipeline change
before the clock tree.

.. image:: images/placed_trial.png
   :width: 600

Sizing
------

Synthesis gave 50,145 cells (7,384 um2 of standard cells, 9,276 flops, 12
clock gates, 3,785 buffers). A second synthesis with TAIL_SLOTS = 2 gave
50,210 cells, so the tail slots hardly move the count in this design. The
framer and the checker compute per-lane terms in every lane anyway, and the
slot limit only counts tails. Detailed placement ends at 55,966 cells after
repair. Since no setting comes nearer 50,000 cells, TAIL_SLOTS stays at 4,
which is also the only value that keeps 4 flits per cycle for a mix with
single-flit packets.

.. list-table::
   :header-rows: 1

   * - TAIL_SLOTS
     - synthesized cells
     - standard-cell area (um2)
   * - 2
     - 50,210
     - 7,393
   * - 4
     - 50,145
     - 7,384

Floorplan
---------

The outline follows from the synthesized area with the scan flops' extra
area and the 7,491 um2 of macros at 54%: a die of 205.20 by 146.88 um and a
core of 200.88 by 142.56 um, 54.3% at the floorplan. The flow's log reads::

    FLOORPLAN die 205.20 x 146.88 um, core 200.88 x 142.56 um, utilization 54.3%
    SCAN link chains 608 to 609 flops, hclk chain 151 flops
    Design area 16240 um^2 57% utilization.

Timing
------

Global placement left WNS at -174 ps (TNS -10.0 ns) before repair. After
repair_design, repair_timing and detailed placement the worst setup slack is
-14.1 ps (TNS -194 ps), within the 45 ps allowed at this stage. The two
path families at the top of the report are:

* tl_rx_ready (445 ps outside budget) to the hold multiplexers of the 512-bit
  output group, through a buffer tree of fanout 56 and a three-level mux,
  arriving at 853.8 ps against 839.6 ps required;
* the transmit CRC terms through 12 XOR levels and the insertion mux into the
  PHY output register, -13.6 ps.

Both are within what the clock tree's skew and the post-CTS repair usually
recover, so the RTL is left as it is. They are the first paths to read after
CTS. Hold at FF reads -2.0 ps with no hold repair, which comes after CTS.

Stage times at 8 threads: synthesis 53 s, floorplan 16 s, scan swap 1 s,
global placement 319 s, stitch 13 s, repair and detailed placement 209 s.

Not checked in this run: clock tree, routing, sign-off timing with
parasitics, and power.
