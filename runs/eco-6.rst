=====================================================================
eco-6: corner spacing of the ECO's scratch route
=====================================================================

Run eco-6 works on the routing failure of signoff-3: 232 Corner_Spacing
pairs in the routed database (43 on M2, 185 on M3, 4 on M4). It uses
signoff-3's own ECO files (pass-8's route through the ECO stage of a8994c8,
``runs/signoff-3.rst``) and the router's DRC check, ``drt::check_drc``, in
sessions of its own. Nothing of it is a sign-off figure: the whole run that
judges the fix is signoff-4.

Cause
=====

Read against the list of nets that the scratch session routed (the NETS
section of ``eco_hold.def``), every one of the 232 pairs has one routed
net and one held net. signoff-3's record counted 16 pairs between two held
nets; that count read escaped names (``\[``) as other nets and was wrong.

``check_drc`` on the scratch session's own result (``eco_routed_nets.def``,
held nets as special wiring) finds no violation in 4 um boxes around four
of the pairs, where the same check on the spliced database (every net
regular wiring) finds them. The router's corner check needs the other
shape's corner to be a corner of a regular net's polygon, so it does not
see corners against special wiring, while it does keep the plain spacing
to it.

First try: held nets as fixed regular wiring
============================================

``eco_def.py hold`` was changed to keep each held net as a regular net with
the status FIXED, so that the router would check the new wiring against it
with every rule. The global route then routed only the 463 nets without
wiring (12 s), and pin access took 3 min 47 s at 12 threads. The detailed
route stopped in its first iteration both times::

   [ERROR DRT-1231] Pin u_staging.rsp_data_q\[305\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_completion.g_slot\[200\].state\[32\]$_DFF_P_/SE does not have access point

   Completing 20% with 730 violations.
   elapsed time = 00:02:58, memory = 38609.19 (MB).
   [ERROR DRT-1231] Pin u_completion.g_slot\[156\].turn\[3\]$_DFF_P_/D does not have access point

The pins belong to held nets, and ``pin_access`` in the same session gives
each of them one access point, so the router's workers take up fixed nets
that they cannot route. With the scan-enable nets held as special wiring
(the second try), a D pin failed instead, and the first iteration had
reached 38.6 GB at 20%, against 16.5 GB for the whole first iteration of
eco-4. The try was dropped.

Fix: mend in the spliced DEF
============================

``eco_def.py mend`` (096a77f) runs on the spliced DEF before the database
is read from it. It takes the M2, M3 and M4 shapes of every net (wire
segments with their extensions, vias from the LEF and from the DEF's own
via rules, patches, and the supplies' special wiring), finds each convex
corner of a spliced net that faces another net's convex corner diagonally
within the LEF's corner spacing (20 nm on M2 and M3, 40 nm on M4, taken
as the larger of the two gaps, as the router does), and lengthens one of
the two ends along its track until it runs 2 nm past the other. The
spliced net's end is tried first. A lengthening is kept only where it
stays at least the track spacing from other nets alongside, the end-to-end
spacing from shapes on its own track, the corner spacing from other
corners, 100 nm from every macro, and leaves no gap under the end-to-end
spacing to its own net's metal (it closes such a gap instead). Each is a
``RECT`` patch on its net.

On signoff-3's spliced DEF::

   eco_def mend: M2 46 pairs, 46 mended, 0 without room; M3 185 pairs, 185 mended, 0 without room;
   M4 4 pairs, 4 mended, 0 without room

The first form judged its room against each shape alone, and refused 46 of
47 M2 pairs and every M3 pair, since a via pad and its wire are separate
shapes of one net. It now judges the other net's corner on the union of
that net's shapes, as the router does.

Check
=====

``check_drc`` on 148 boxes (3 um around each of signoff-3's 232 places,
overlapping boxes merged), on databases read from the DEF before and
after the mend:

.. list-table::
   :header-rows: 1

   * - Database
     - Boxes checked
     - Boxes with markers
     - signoff-3's pairs flagged
     - Other markers
   * - spliced DEF, before the mend
     - 34 (boxes 0 to 31, 60 and 103)
     - 34
     - all 75 of signoff-3's pairs that lie in them
     - the 47 below, in boxes 19, 31, 60 and 103
   * - after the mend
     - 148
     - 4 (boxes 19, 31, 60 and 103)
     - 0
     - 47, each one also in the unmended database's report of the same box

The 47 other markers (28 EOL keep-out, 7 metal spacing, 7 end-of-line
spacing, 5 corner spacing) are in the unmended database too, marker for
marker, and none is in signoff-3's routing report. A box cuts the wiring
at its edges, so these were not traced further; the routing check of
signoff-4 judges the whole database. Only 34 of the 148 boxes were checked
before the mend, because that session was stopped.

Result
======

The ECO stage now mends the scratch route's corner pairs in the DEF, and
the router's own check no longer finds signoff-3's 232 pairs. The whole
sign-off run signoff-4 takes it through the routing, DRC and LVS checks.
