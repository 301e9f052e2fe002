Runs
====

One row per run that reached a stage worth recording. Timing is at SS
(0.63 V, 100 C) with setup uncertainty and the 5% derates in. Until the clock
tree exists, clocks are ideal. Area is the placed design area that OpenROAD
reports, with macros and taps. Every figure that rests on the typical-only
SRAM views is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS at FF (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - `trial placement <trial_placement.rst>`_
     - 1d3380a
     - detailed placement
     - -14.1
     - -194
     - -2.0 (no hold repair yet)
     - not routed
     - not routed
     - 55,966
     - 16,240 with the macros and taps (57% of the core)
   * - `first route <first_route.rst>`_
     - 36b385a (placement from 4cc3ca7)
     - routed, filled, GDS
     - -57.2
     - -5,270
     - -9.2
     - 0
     - 0 router markers (KLayout deck not run)
     - not counted
     - not measured
   * - `first post-route ECO <eco_first_try.rst>`_
     - d4afc2f (on the first route)
     - stopped at RSZ-0074 before any change
     - -57.2
     - -5,270
     - -9.2
     - 0
     - not rerouted
     - unchanged
     - unchanged
   * - `second route <second_route.rst>`_
     - 9d28870
     - routed, filled, GDS
     - -57.2
     - -3,238
     - +1.6
     - 0
     - 0 router markers
     - 63,172
     - 9,273 of standard cells
   * - `first sign-off groups <first_signoff.rst>`_
     - 9d28870 (second route)
     - sign-off timing, layout, decks, logic
     - -57.2
     - -4,447 over 404 endpoints
     - -67.6 (shift, SS)
     - 0
     - about 5,700 checker markers; 21,235 deck markers
     - 63,172
     - 9,273 of standard cells
   * - `second ECO tries <eco_second_try.rst>`_
     - 728288f (on the second route)
     - repair on extraction, reroute (stopped), threshold swaps
     - +5.1 after 562 swaps
     - 0
     - +1.6
     - 0
     - not rerouted
     - unchanged
     - unchanged
   * - `third route and first full sign-off run <third_route.rst>`_
     - 8b77c31 to route, c9168ad from the ECO, pending at bb08044
     - make signoff from a clean clone, routed, ECO, GDS, hand-off views, whole sign-off run
     - -4.5 (sign-off; the flow's own extraction +3.0)
     - -8.1 over 2 endpoints (sign-off)
     - -3.4 (func), -47.4 (shift)
     - 0
     - 0 router markers; checker and deck markers open
     - 64,819
     - 9,400 of standard cells

   * - `correlation <correlation.rst>`_
     - a9c54c5 (third route rebuilt)
     - flow timing against sign-off's on one database
     - -4.4 (flow), -4.5 (sign-off)
     - -8.1
     - -3.4
     - 0
     - as the third route
     - 64,819
     - 9,400 of standard cells
   * - `fourth route <fourth_route.rst>`_
     - 289ded7 to route, 8498be1 and 281ce63 for the ECOs
     - routed, repair ECO routed again, swaps, GDS, hand-off, whole sign-off run
     - +5.0 (sign-off)
     - 0
     - met (func), -40.8 (shift)
     - 0
     - 0 router markers; deck M7.W.2 108, M8.L.1 1
     - 66,603 routed nets
     - 9,390 of standard cells
   * - `fifth route <fifth_route.rst>`_
     - e15221c, restarted at 2bd6e77 and 5b7bc31
     - clean clone to GDS, hand-off, whole sign-off run (SIGNOFF FAIL on slew, one shift hold endpoint, gatesim powerup)
     - +4.9 (sign-off)
     - 0
     - met (func), -0.35 (shift)
     - 0
     - 0 router markers; deck clean
     - 64,043 cells in the netlist
     - 9,350 of standard cells
   * - `sixth route, release 1.0 <sixth_route.rst>`_
     - c3bdd41
     - one make signoff from a clean clone, then sign-off with --record (SIGNOFF PASS) and with --release
     - +5.0 (sign-off)
     - 0
     - +7.1 (func), +5.2 (shift)
     - 0
     - 0 router markers; deck clean
     - 64,095 standard cells in the netlist
     - 9,357 of standard cells
   * - `seventh route, release 1.1 <seventh_route.rst>`_
     - fcf9ed4
     - one make signoff from a clean clone with --release (SIGNOFF PASS, 29 groups); the offset check fails on the retry buffer
     - +6.0 (sign-off)
     - 0
     - +5.2 (func), +5.2 (shift)
     - 0
     - 0 router markers; deck clean
     - 64,094 standard cells placed
     - 9,357 of standard cells
   * - `eighth route, release 1.2 <eighth_route.rst>`_
     - 812e520
     - one make signoff from a clean clone with --release (SIGNOFF PASS, 29 groups, every project check passing, exit 0), then sign-off with --record
     - +5.7 (sign-off)
     - 0
     - +5.2 (func), +5.2 (shift)
     - 0
     - 0 router markers; deck clean
     - 64,094 standard cells placed
     - 9,357 of standard cells
   * - `ninth route, link-layer mends <ninth_route.rst>`_
     - 9bf4753 (bench 0e0de18)
     - one make final from a clean clone, the hand-off set and project checks by their targets, then sign-off with --record (SIGNOFF PASS, 28 groups)
     - +5.0 (sign-off)
     - 0
     - +7.5 (func), +5.6 (shift)
     - 0
     - 0 router markers; deck clean
     - 64,231 standard cells placed
     - 9,365 of standard cells
   * - `tenth route, link-failure mend <tenth_route.rst>`_
     - 518dff6 (bench ab0bcf1)
     - one make final from a clean clone, the hand-off set and project checks by their targets, then sign-off with --record (SIGNOFF PASS, 28 groups)
     - +4.4 (sign-off)
     - 0
     - +6.4 (func), +4.5 (shift)
     - 0
     - 0 router markers; deck clean
     - 64,104 standard cells placed
     - 9,363 of standard cells
   * - `eleventh route, expiry-cycle hold <eleventh_route.rst>`_
     - c49822c (stitch 2117239, ECO 61268f8, bench 5e664fc)
     - make final from a clean clone, stopped at the stitch and went on after its mend; the eco_swap and final stages again after the setup-room step; the hand-off set and project checks by their targets, then sign-off with --record (SIGNOFF PASS, 28 groups)
     - +5.4 (sign-off)
     - 0
     - +7.3 (func), +7.3 (shift)
     - 0
     - 0 router markers; deck clean
     - 64,107 standard cells placed
     - 9,374 of standard cells

RTL freeze
----------

The RTL was frozen at commit d5f3ea3 from the third route to the eighth.
The link-layer mends of 95cb4b7 and 9bf4753 changed it, each with a bench
phase that fails on d5f3ea3, and the ninth route is their layout. The
link-failure mend of bc1a956 and 518dff6, with a bench phase that fails on
9bf4753, is the tenth route's, and the expiry-cycle hold of c49822c, with a
bench phase that fails on 518dff6, is the eleventh route's. An RTL
change needs a reason from a report, a review finding or a failing test,
written in its commit.

Releases
--------

Release 1.0 is c3bdd41, the commit of the sixth route (runs/sixth_route.rst).
Its build signs off with SIGNOFF PASS, with --record (runs/signoff.csv) and
with --release, and the offset row of signoff/pending stays open.

Release 1.1 is fcf9ed4, the commit of the seventh route
(runs/seventh_route.rst). One make signoff with --release from a clean clone
signs it off with SIGNOFF PASS, the record of the sixth route included. The
offset row of signoff/pending stays open, now on the retry buffer.

Release 1.2 is 812e520, the commit of the eighth route
(runs/eighth_route.rst). One make signoff with --release from a clean clone
signs it off with SIGNOFF PASS, the record of the seventh route included,
and every project check passes on that build: signoff/pending holds no row.
Sign-off then ran with --record on the same build (runs/signoff.csv).

The ninth route, of 9bf4753, and the tenth route, of 518dff6, signed off
with SIGNOFF PASS and --record, and the eleventh route, on the RTL of
c49822c, signs off the same way (runs/signoff.csv now holds its figures).
None is a release: each build ran make final and then each later step by
its target, not one make signoff with --release.
