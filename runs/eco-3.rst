=====================================================================
eco-3: the ECO's scratch route on pass-8's routed database
=====================================================================

Run eco-3 takes pass-8's routed database (8abf40d with flow 05d645c,
``drt.odb`` of ``runs/pass-8.rst``) through the ECO stage with
``FLOW_ECO=2`` in a build folder of its own (``make eco OUT=<folder>
FLOW_ECO=2 THREADS=6``, the routed database copied in). It is the first try
of the scratch route (run eco-2) with the machine nearly to itself: the
sign-off run of pass-8's slack and electrical checks ran beside its first
twelve minutes. The aim is pass-8's four hold misses at FF (-6.5 ps) and
its 331 slew pins at FF, which need new cells.

Repair
======

The ECO stage (``flow/eco.tcl``) on the routed database's own extraction::

   eco routed: setup wns 27.1 ps, hold wns -6.5 ps, 331 slew and 0 capacitance violations
   eco: 0 cells to SLVT for setup, 6 cells to a slower flavour for hold
   [INFO RSZ-0034] Found 32 slew violations.
   [INFO RSZ-0038] Inserted 33 buffers in 32 nets.
   [INFO RSZ-0046] Found 32 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 27 hold buffers.
   eco: 118 nets to route again
   eco: 560 scan-enable nets to route again

The 32 slew nets are the drivers of the 331 pins. ``flow/eco_def.py hold``
held 115,113 nets as special wiring and left 716 to route; the global route
of the scratch session routed 678 nets (57.4 mm).

Scratch route
=============

Pin access took 2 min 25 s at 6 threads (2.5 GB; 17.6 min at 4 threads in
run eco-2). The first iteration peaked at 29.1 GB and took 21 min 47 s::

   [INFO DRT-0199]   Number of violations = 17067.
   [INFO DRT-0199]   Number of violations = 4176.

The later iterations::

   iteration 2: 2,959   3: 357   4: 58   5: 21   6: 21   7: not printed   8: 6
   iterations 9 to 16: 6 violations each, memory rising to 43.2 GB (peak 43.6 GB)

The six that stayed, from the report written at iteration 10, are M2 shorts
of 0.018 um between a net of the ECO and a held net, for example::

   Short  net15821 and net21298               (194.395, 40.986) - (194.531, 41.004) on M2
   Short  _037415_ and net21297               (193.747, 72.576) - (193.811, 72.594) on M2
   Short  data_push_data[384] and net21292    (201.487, 225.756) - (201.524, 225.774) on M2

Five of the six touch a new net (``net212xx``, the ECO's buffers), and each
overlaps a held net's wire end, which the router may not move, so further
iterations cannot clear them. The route was stopped at 10:51, in its 16th
iteration, for the session's time and the machine's memory (43 GB of
47 GB); no database was written and nothing of it reached the final stage.

Result
======

Not finished, but the scratch route now converges to within six
violations in about 1 h 10 min where run eco-2's tries were killed in their
first iteration. What is left is the meeting of new wires with held wire
ends on M2. The next try keeps the held nets' M2 line ends out of reach of
the new nets (for example by leaving the few held nets that neighbour a new
cell's pins to the router as well), or ends the route once only such
shorts remain and repairs them on the database; it needs the machine to
itself, since the route reached 43.6 GB. Hold and slew stay open on pass-8's
figures.

