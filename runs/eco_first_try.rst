First post-route ECO
====================

flow/eco.tcl is the scripted repair of the routed database: the SDC with the
tree built, both corners with their own extracted parasitics, fillers
removed, incremental global route, setup then hold repair, placement of the
changed cells only, their nets rerouted, fill, extraction and the report. It
was tried on a copy of the first route (runs/first_route.rst), whose routed
figures it reproduces from its own extraction:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
   * - SS
     - -57.2 / -5,270
     - +6.8 / 0
   * - FF
     - +137.8 / 0
     - -9.2 / -56.4

Every attempt stopped in the first setup repair pass, before any cell
changed, so there is no result after the ECO. With the order of the ECO
recipe (incremental global route started, then repair_timing) OpenROAD
stops with::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'place10047/Y' and net 'net10047' ... found route to 1 pins, expected 2

It does so with buffering off, with placement estimates for the changed
nets, and after a fresh pin_access. Repair ahead of the incremental start
crashes in grt::GlobalRouter::addDirtyNet, called from dbInst::swapMaster.
The likely cause is that the global router rebuilds this net's route from
its detailed wires and misses a pin. This was not tested further. The next
tries are reading back the global-route guides, destroying that net's wires
before repair, or a sizing-only pass without the incremental router.

The `eco` target exists but `final` still reads the routed database, so a
failing ECO cannot break the flow.
