Second route
============

The current RTL (commit 36b385a for the RTL, 9d28870 for the flow, which
buffers scan_en at placement) taken through the whole flow with
`make final NUM_THREADS=8`: synthesis, floorplan, scan, placement, the
rebuilt clock tree, CTS repair, global and detailed route, fill, extraction
and the GDS stream.

.. image:: images/routed_second.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - stage
     - run time (s)
   * - synthesis
     - 51
   * - floorplan, scan swap
     - 22
   * - global placement
     - 380
   * - stitch
     - 13
   * - repair and detailed placement
     - 170
   * - clock tree
     - 95
   * - CTS repair
     - 356
   * - global route
     - 268
   * - detailed route
     - 2,354
   * - fill, extraction, reports, GDS
     - 110

The detailed router ended with no violation::

    [INFO DRT-0199]   Number of violations = 0.
    FINAL ss setup WNS -57.2 ps TNS -3238.3 ps
    FINAL ss hold WNS 14.5 ps TNS 0.0 ps
    FINAL ff setup WNS 128.4 ps TNS 0.0 ps
    FINAL ff hold WNS 1.6 ps TNS 0.0 ps

Hold is met at both corners. The worst setup path runs from the stamper's
keep register (stamped_keep) through the write rotator into the retry
buffer's macro, whose clock is scheduled early. The offset that helps the
replay read path costs the write path the same amount. The next worst run
from the input buffer's read rotator into the tl_rx output registers
(-36.6 ps). No repair after routing was done, since the ECO stage stops at
RSZ-0074 (runs/eco_first_try.rst).

.. list-table:: scripts/check_clocks.py on the routed design, extracted
   :header-rows: 1

   * - figure
     - limit
     - SS
     - FF
   * - insertion (ps)
     - 350
     - 338.5
     -
   * - skew apart from offsets (ps)
     - 80
     - 53.2
     - 38.8
   * - worst port register from the mean (ps)
     - 35
     - -23.0
     - -13.5
   * - input buffer offset error, worst (ps)
     - 15
     - +18.2 (fails)
     - +6.6
   * - retry buffer offset error, worst (ps)
     - 15
     - +22.4 (fails)
     - +14.9

Both macro groups arrive later at SS than their planned -80 ps, so the
offsets need a faster feed at SS or a table that follows the routed
arrival.

.. list-table:: scripts/cell_mix.py on the routed design
   :header-rows: 1

   * - figure
     - value
     - limit
   * - standard cells (taps, fill and decap left out)
     - 63,172
     - about 50,000 planned
   * - SLVT share
     - 4.7% of cells
     - 35%
   * - hold buffers
     - 6,706 cells, 488.9 um2, 5.3% of standard-cell area
     - 10%

The flow's electrical report shows slew above the 320 ps limit on the
scan_en branches to the coarse gates' SE pins and on the stamper's data
outputs (worst 421 ps), which post-route repair has to take. The sign-off
groups run on this database are recorded in runs/first_signoff.rst.
