First route
===========

This run decided the clock tree's structure and showed that the design
routes clean. Its placement is an earlier build of the same flow (RTL as of
commit 4cc3ca7, before the bench fixes of d586761), because synthesis of the
working tree was broken while the run started. The current RTL was taken
through synthesis, placement and the new tree with the same figures at CTS,
but not routed in this run. The flow scripts are those of commit 36b385a.

.. image:: images/routed_first.png
   :width: 600

Clock tree
----------

The first tree, built by the tree builder from the root, reached 450 ps of
insertion at SS against 350, left a port register 49 ps from the mean
against 35, and clocked each coarse gate about 280 ps before its registers,
which made the gate enables the worst setup paths (-295 ps before repair).
Its stage costs were port 30, mux 50, two root levels 65, gate 45, one more
buffer that the builder adds after each gate 35 and four levels 130 ps, and
the ungated branch carried six delay buffers to match. Settings moved the
mean by under 35 ps, so the tree was rebuilt by structure:

* a BUFx24 trunk beside the clock mux, a centre buffer and four quarter
  buffers, each at the middle of what it drives;
* a 4 by 4 grid of tiles with one branch cell per domain in each tile, a
  BUFx12 for ungated registers or a clone of the coarse gate (32 coarse gate
  instances: receive 12, transmit 17, read 3);
* taps of at most 220 registers under each branch (a BUFx12 or a clone of
  the fine gate), and our own leaf buffers of at most 30 registers, so gated
  and ungated registers pass the same number of cells;
* the macros on their own root beside the centre, with a feed buffer per
  macro group sized until the group meets its scheduled offset.

.. list-table:: scripts/check_clocks.py
   :header-rows: 1

   * - figure
     - limit
     - first tree
     - rebuilt, at CTS
     - rebuilt, routed
   * - insertion at SS (ps)
     - 350
     - 450
     - 338.3
     - 345.1
   * - skew apart from offsets, SS / FF (ps)
     - 80
     - 78.5 / 57.6
     - 47.6 / 29.8
     - 47.3 / 33.8
   * - worst port register from the mean, SS / FF (ps)
     - 35
     - +49.0 / +34.7
     - -18.8 / +13.9
     - -18.9 / +15.0
   * - worst offset error, SS / FF (ps)
     - 15
     - 14.7 / 2.2
     - +6.0 / -6.0
     - +17.8 (retry buffer) / +11.3
   * - hold buffers, share of cell area
     - 10%
     - 8.9%
     - 5.5%
     - not measured

Timing and routing
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS, WNS / TNS (ps)
     - hold at FF, WNS / TNS (ps)
   * - after CTS repair
     - -8.9 / -18
     - +9.8 / 0
   * - global route
     - -59.6 / -9,740
     - -2.1 / -3.7
   * - routed and extracted
     - -57.2 / -5,270
     - -9.2 / -56.4

Global route had no overflow on any layer (M2 46%, M3 46%, M7 4%), and
detailed route went from 17,304 violations to 0 in 3,394 s. The worst routed
setup path runs from the replay register (u_retry_buffer.group_lanes_q) into
the transmit CRC terms. No repair was done after routing, so setup and hold
miss, and the retry-buffer offset misses its routed arrival by 2.8 ps beyond
the limit.

The run also showed that scan_en, with a fanout of 9,341, had no buffer tree,
because the func SDC holds it by case analysis and that hides it from
buffer_ports and repair_design. The placement stage now lifts the case
analysis around its repair.

Not done in this run: repair after routing, the KLayout DRC deck, LVS, and
the sign-off run.
