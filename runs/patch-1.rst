=====================================================================
patch-1: the routed database keeps the router's patches
=====================================================================

Run patch-1 takes pass-7's routed database (8abf40d, drt.odb of
``runs/pass-7.rst``) through the ECO stage of 49d90ea (threshold-voltage
swaps, ``FLOW_ECO=1``), the final stage and the GDS stage of 6bbf41f, each
with ``make OUT=<folder of its own> THREADS=8`` and pass-7's drt.odb kept as
it was (``make -o``). The flow stages before the ECO stage are pass-7's,
unchanged. It is then checked with ``signoff run --only`` on a configuration
that names that folder's final.odb and final.gds.

Diagnosis
=========

Pass-7's recorded sign-off run failed the routing check on 19 of 24 items
(Corner_Spacing on M3 11,141, M4 5,534 and M5 1,253, and end-of-line rules on
M3 to M5), with the note that no wire had a patch. The router writes its
patches as ``RECT`` shapes in the routed nets. Counted in the DEF's ``NETS``
section:

.. list-table::
   :header-rows: 1

   * - Database
     - Patches (``RECT`` in routed nets)
   * - pass-7 drt.odb (the detailed route's output)
     - 223,263
   * - pass-7 final.def (ECO stage with ``FLOW_ECO=0``, then final stage)
     - 0
   * - eco-1 final.def (swaps)
     - 0

The ECO stage read drt.odb, ran ``extract_parasitics`` in the same session,
and wrote eco.odb after it; the extraction had removed the patches from the
wires in memory. The final stage writes its database and DEF before it
extracts, so it was not the cause.

Fix (49d90ea)
=============

``flow/extract.tcl`` extracts a routed database in a session of its own,
which reads the database, writes the SPEF and throws the database away. The
ECO stage reads that SPEF for both corners. With ``FLOW_ECO=0`` the stage
copies drt.odb to eco.odb as a file.

The GDS stage's ``def_wire_ends.py`` stopped on the first ``RECT`` token, as
it stops on any token that it does not know; it now passes patches through.

GDS stage with the patches kept
===============================

``gds_metal_fix.py``, which added M2 and M3 metal at via-only pads and
diagonal line ends, finds nothing left to add::

   gds_metal_fix: M2: 0 end caps lengthened, 0 without room; 0 corner pairs mended, ...; 0 patches
   gds_metal_fix: M3: 0 end caps lengthened, 0 without room; 0 corner pairs mended, ...; 0 patches

On pass-7's extracted database it had added 81,617 M2 end caps, 1,329 M2
corner pairs and 9,270 M3 corner pairs (run gds-1). The router's patches
cover all of them, so the GDS and the database now hold the same metal.

The first LVS check (``signoff run --only lvs``) failed::

   fail gds/wires: 2 wires, vias or pins of the database are missing from
   the GDS: on M2 at 136.804 38.763 um, on M2 at 232.565 131.643 um

The unextracted database keeps each of the router's path pieces as written,
so a short step can be a whole path of its own::

   NEW M2 ( 136557 38763 ) ( 136800 * 0 )
   NEW M2 ( 136800 38763 ) ( 136809 * 0 )

The second path's metal runs from 136.791 (half a width before its start,
by the default extension) to 136.809 um. ``def_wire_ends.py`` dropped its
end point as for a step at the end of a longer wire, which left a lone
point that KLayout's DEF reader draws as nothing. Since 6bbf41f such a path
is written from half a width before its start with no extensions,
``( 136791 38763 0 ) ( 136809 * 0 )``, the database's metal. All 297 ends
that the script rewrote on this database are of that kind; the stream has
no ``Joining path`` warning.

Repair with new cells on the patched database (``FLOW_ECO=2``)
==============================================================

With the patches kept, the ECO stage's repair with new cells and a second
detailed route (``FLOW_ECO=2``) was tried again on pass-7's drt.odb (eco.tcl
of 49d90ea with ``FLOW_ECO=2``, 8 threads). A sign-off check that ran beside
each try was stopped by a memory guard once the route passed 27 GB. The
repair gave::

   repair_design: 226 buffers in 186 nets, 9 cells resized
   repair_timing -hold: 94 endpoints, 84 hold buffers
   eco: 593 nets to route again

The route then read 16 minutes of pin access and stopped early in its first
iteration::

   Completing 10% with 0 violations.
   elapsed time = 00:02:22, memory = 21017.34 (MB).
   [ERROR DRT-1231] Pin u_completion.g_slot\[182\].turn\[13\]$_DFF_P_/SE does not have access point

The pin is on ``net13974``, a scan-enable net of 80 pins driven by
``wire13975`` (BUFx24), which ``repair_design`` buffered; the flop itself did
not move. A second try, with a change to the stage that was then taken
out again, also removed the wires of every net of the cells within 1 um of
a new or moved cell (8,003 more nets), and stopped at the same pin at the
same point. In the detailed router's source
(``FlexDRWorker::initNet_term_helper``) the error is raised when none of the
pin's access points lies inside the box of the routing worker that takes up
the net, so the new guides of the changed net and the pin's access points
disagree. Three more tries ran a copy of the stage outside the repository with
``repair_design`` and the setup repair left out, so that only hold buffers
were added (36 hold buffers, 166 nets to route again). The first of them
was stopped by a memory guard at 10% of the first iteration (0 violations),
while a sign-off routing check ran beside it; the other two ran alone:

* The first stopped at the same pin at 10% of the first iteration. There no
  repair had touched the scan-enable nets, so the pin's net was one whose
  wire was kept, and the error comes from the router's incremental handling
  of a kept wire, not from the edit.
* The second also removed the wire of that pin's net, ``net13974`` (the
  removal found a wire, which confirms the net was unchanged), and went on::

     Completing 20% with 28 violations.
     elapsed time = 00:10:37, memory = 40797.07 (MB).
     [ERROR DRT-1231] Pin u_completion.g_slot\[33\].state\[18\]$_DFF_P_/SE does not have access point

  The route with the patches kept held 28 violations at 20% of its first
  iteration, where the route on the extracted database of run eco-1 held
  1,391,904. It then stopped on the scan-enable pin of another flop that did
  not move. The memory, 40.8 GB of the machine's 47, leaves little room.

Both errors name SE pins of the completion unit's flops on kept scan-enable
wires. A fifth try (the same copy of the stage) therefore removed the wires
of every net that reaches an SE pin, 480 nets, besides the 166 changed ones.
It passed the point where the others stopped::

   Completing 20% with 2151 violations.
   elapsed time = 00:11:51, memory = 40608.22 (MB).
   Completing 30% with 4012 violations.
   elapsed time = 00:16:42, memory = 40289.64 (MB).

and was then killed by the kernel's out-of-memory handler at 41.8 GB, while
a CI run of the project (``.ci/run`` in a clone of its own) ran beside it.
No DRT-1231 came up to 30% of the first iteration.

This is not resolved: ``FLOW_ECO=2`` stays off, and hold and slew stay open.
The next step is the fifth try's removal of the scan-enable wires in the
stage itself, run alone on the machine; the route needs about 41 GB of its
47. The other way is to route the changed nets in a scratch session that
holds every other net as special wiring.

Results
=======

``signoff run --only`` on patch-1's final.odb and final.gds (GDS of
6bbf41f), from a checkout at 3326493 with pass-7's synthesised netlist:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 502 s
   PASS  drc          3 of 3 items passed, 2767 s
         note: the deck ran on 190 of the die's 950 windows; --seed draws others
         note: 229095 markers lie in 21 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed, 3752 s
         note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   FAIL  electrical   10 of 19 items passed, 1688 s
         fail slew/func/SS: 647 pins over; worst _100861_/C 0.5321 ns (at most 0.32), ...
   FAIL  slack        67 of 72 items passed, 1697 s
         fail hold/func/FF: -0.01334 ns (at least 0), u_completion.g_slot[32].state[3]$_DFF_P_/QN
         to u_completion.g_group[2].state[3]$_DFF_P_/D; 21 of 67150 endpoints miss, by 0.09566 ns in all
         fail hold/shift/TT: -0.000257 ns (at least 0), scan_in[0] to pb_req_offset[7]$_DFF_P_/SI
         fail hold/shift/FF and capture/FF: -0.01334 ns, 30 endpoints
   figures: setup_slack_ns=0.003039 hold_slack_ns=-0.01334

The routing check, which failed 19 of 24 items on pass-7's final database,
passes; the deck's 4 M4.S.2 markers of run gds-1, in the same 190 windows,
are gone with the patches' own metal in place of the GDS-only patches. LVS
passes. Setup, hold and slew are the figures of run eco-1 to the last
digit. The flow's final report on this database gives the same: setup
+3.0 ps, hold -13.3 ps (TNS -140.3 ps), 107,650 cells, utilisation 50.3%.

The pending rows of drc and routing are removed; slack and electrical name
this run.
