=====================================================================
eco-2: the ECO's changed nets routed in a scratch session
=====================================================================

Run eco-2 takes pass-7's routed database (8abf40d, drt.odb of
``runs/pass-7.rst``, with its router patches) through the ECO stage with
``FLOW_ECO=2``: threshold-voltage swaps, repair with new cells, and a route
of the changed nets. The aim is the hold and slew misses of run patch-1,
which need new cells and so a route. Every try ran beside the whole sign-off
run of this session (``make signoff`` in a clean checkout at 434a39f), which
had the machine first. Each route was started with an out-of-memory score
that makes the kernel pick it before any sign-off process.

Repair
======

The ECO stage (``flow/eco.tcl``, ``FLOW_ECO=2``, 4 threads) gave, in the
flow's own timing on the routed database's SPEF::

   eco routed: setup wns -51.4 ps, hold wns -14.6 ps, 1015 slew and 0 capacitance violations
   eco swapped: setup wns 3.0 ps, hold wns -13.3 ps, 1015 slew and 0 capacitance violations
   [INFO RSZ-0038] Inserted 226 buffers in 186 nets.
   repair_timing -setup: 1 endpoint, 1 cell to another threshold voltage, wns 6.8 ps
   [INFO RSZ-0032] Inserted 84 hold buffers.      (94 endpoints, hold wns +5.0 ps)
   eco: 593 nets to route again
   eco: 400 scan-enable nets to route again

The figures after the repair are estimates: the new nets have no wire yet
(``EST-0027``, wire load models), and nothing is routed.

Route on the database in a session of its own
=============================================

The detailed route first ran on the ECO's database in a session without
timing data (the first form of ``flow/eco_route.tcl``, 8 threads). Pin
access took 19 minutes and 2.3 GB, where the same step in the ECO session
with both corners' parasitics loaded had taken 7.6 GB. The first iteration
then grew as in run patch-1::

   Completing 10% with 0 violations.
   elapsed time = 00:02:33, memory = 15554.11 (MB).

and the kernel killed it at 32.3 GB, while the sign-off run held about
15 GB.

Scratch route
=============

The sign-off command's notes on closing (ECOs) describe a route in a scratch
session from the DEF, in which every net that stands is special wiring, so
that the router routes only the changed nets and cannot move the others.
``flow/eco_def.py hold`` writes that DEF from the ECO's DEF: each routed
net becomes a special net whose wiring is its own segments (with their end
extensions), patches and vias, drawn as flush boxes::

   eco_def hold: 110116 nets held as special wiring, 1031 left to route

The 1,031 are the 993 changed and scan-enable nets and nets without wiring
(the supplies' regular entries, one-pin nets). ``flow/eco_route.tcl``
reads it with the kit's LEFs, routes globally and then in detail::

   [INFO GRT-0018] Total wirelength: 66868 um
   [INFO GRT-0014] Routed nets: 993
   (no overflow on any layer)

With 4 threads, pin access took 17.6 minutes (2.3 GB); the first iteration
reached::

   Completing 10% with 0 violations.      memory = 6608 MB
   Completing 20% with 2515 violations.   memory = 22823 MB
   Completing 30% with 3981 violations.
   Completing 40% with 3981 violations.   elapsed time = 00:21:52, memory = 22804 MB

No DRT-1231 came up. The kernel killed it at 27.2 GB while the sign-off run
checked DRC and mutants. A try with 2 threads reached the same 23.2 GB at
10% of the first iteration, so the memory follows the area that the
iteration has covered, not the thread count, and it was killed at 20% (2,515
violations) while the sign-off run held about 24 GB.

The held nets are not taken from the scratch DEF: ``flow/eco_def.py
splice`` puts the new wiring of the changed nets into the ECO's own DEF,
and ``flow/eco_db.tcl`` reads that DEF into the ECO's database. Read back
from the ECO's DEF alone, that step gave a database whose every cell
(master, place, orientation, status, dont-touch flag), net (type, wiring,
pins, rule) and port box equals the ECO stage's database, once the locked
cells and dont-touch flags, which DEF does not carry, are taken over from a
list that the ECO stage writes. The held nets' converted boxes were not
compared with the database's own shapes: the database's wire boxes cannot
be read from Tcl.

Result
======

Not finished. The scratch route holds about 23 GB where the route on the
database needed about 40 GB (run patch-1), and it passed 40% of its first
iteration without DRT-1231, but no try ended, so hold and slew stay open and
``FLOW_ECO`` stays at 1. The next try runs ``make eco FLOW_ECO=2`` with the
machine to itself, then the final and GDS stages and ``signoff run --only
slack,electrical,routing,drc,lvs``.
