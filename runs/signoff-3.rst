=====================================================================
signoff-3: whole make signoff at a8994c8, SIGNOFF FAIL
=====================================================================

``make signoff THREADS=12`` (``FLOW_ECO=2``, the default) in a fresh clone
of the repository at a8994c8. Its build folder held pass-8's stages up to
the detailed route (8abf40d with flow 05d645c, ``runs/pass-8.rst``), marked
up to date with ``make -t build/flow/drt.odb``; the scripts of those stages
are the same at a8994c8. Make ran the ECO stage, the final and GDS stages,
``signoff run signoff/yangtze_psr.toml --record`` and the project's own
checks. The ECO stage repeated run eco-5 line by line (501 nets routed to
0 violations, setup +27.2 ps and hold +5.0 ps in the final stage).
``runs/signoff.csv`` is this run's record.

Sign-off
========

The command's own lines (signoff 1.6d), in the order they ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  placement    4 of 4 items passed, 72 s
   PASS  design       14 of 14 items passed, 120 s
   PASS  crossings    13 of 13 items passed, 196 s
   FAIL  grid         8 of 9 items passed, 591 s
   PASS  equiv        6 of 6 items passed, 742 s
   PASS  parasitics   3 of 3 items passed, 930 s
   PASS  electrical   19 of 19 items passed, 931 s
   PASS  corners      14 of 14 items passed, 940 s
   PASS  slack        72 of 72 items passed, 942 s
   PASS  bench        15 of 15 items passed, 958 s
   PASS  lvs          7 of 7 items passed, 1051 s
   PASS  coverage     12 of 12 items passed, 1339 s
   PASS  gatesim      22 of 22 items passed, 1843 s
   PASS  macros       31 of 31 items passed, 1843 s
   PASS  power        4 of 4 items passed, 1852 s
   FAIL  drc          3 of 4 items passed, 2064 s
   PASS  mutants      2 of 2 items passed, 2210 s
   PASS  rtl          7 of 7 items passed, 2627 s
   PASS  exceptions   3 of 3 items passed, 2663 s
   PASS  constrained  26 of 26 items passed, 2664 s
   PASS  clocks       18 of 18 items passed, 2666 s
   PASS  sdc          30 of 30 items passed, 2670 s
   PASS  ir           3 of 3 items passed, 2854 s
   FAIL  routing      5 of 8 items passed, 4393 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL yangtze_psr (not signed off): 25 passed; failed: grid, routing, drc;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack and electrical pass in a whole run for the first time (signoff-2: both
open), with setup +55.3 ps and hold +5.0 ps (``setup_slack_ns`` 0.05534,
``hold_slack_ns`` 0.004984) and power 118.6 mW. The three failures are new,
and each comes from the ECO's database being read from a DEF.

Grid
====

.. code-block:: text

   fail pins: 443348 supply pins are on no net of their kind (global_connect ties cells that
        were added late): FILLER_0_2/VDD, FILLER_0_2/VSS, FILLER_0_24/VDD, ...

A DEF carries no global connection rules, so the final stage's
``global_connect`` left the supply pins of its filler and decap cells
unconnected. ``flow/final.tcl`` now gives the rules of ``flow/pdn.tcl``
again before it connects them. On eco-5's ECO database with that final
stage, ``signoff run --only grid,drc,lvs,routing`` (own folder, run fix-1
below) passes grid, 9 of 9 items, and LVS, 7 of 7.

DRC
===

.. code-block:: text

   fail rule/M3.S.6: 37 of 'Min. corner-to-corner spacing between two M3 : 20nm' at
        (303.15, 143.90), (219.70, 164.09), (219.63, 165.69) and 34 more; stock blocks have none

Read in the GDS at three of the places, each is a wire or via pad end that
meets the end of a shape on the neighbouring track exactly, with no overlap
along the track, so that their corners stand 18 nm apart, for example on
M3::

   (303.156, 143.748) - (303.174, 143.899)   one track, ending at 143.899
   (303.120, 143.899) - (303.138, 143.933)   the neighbour's VIA34 pad, starting at 143.899

``flow/gds_metal_fix.py`` mends diagonal ends that stop short of each other
or pass each other by under 9 nm, but took two ends that exactly meet for
shapes side by side. It now takes them as diagonal ends too, and
lengthens one of them to run 2 nm beside the other. On eco-5's database it
mended 184 pairs on M3 where it had mended 103, and DRC passes::

   PASS  grid         9 of 9 items passed, 273 s
   PASS  lvs          7 of 7 items passed, 410 s
   PASS  drc          3 of 3 items passed, 2856 s
   FAIL  routing      5 of 8 items passed, 2967 s

(fix-1: eco-5's ECO database through ``flow/final.tcl`` and
``flow/gds_metal_fix.py`` as they stand after this run, ``make final gds
THREADS=4``, then ``signoff run --only grid,drc,lvs,routing``.)

Routing
=======

.. code-block:: text

   fail rules/Corner_Spacing/M2: 43 ... _000759_ and _039374_ at 282.192 208.575 um and 40 more
   fail rules/Corner_Spacing/M3: 185 ... _000758_ and _039374_ at 282.231 208.572 um and 182 more
   fail rules/Corner_Spacing/M4: 4 ... _023841_ and net21295 at 293.279 92.916 um and 1 more

The routing check finds the same corner pairs in the database itself. Of
the 232, 216 are between a net that the ECO's scratch session routed and
a net that it held, and 16 are between two held nets. (Run eco-6 found
that count wrong, since it read escaped names as other nets: every one of
the 232 pairs has one routed net.) The scratch session
holds the nets as special wiring, against which the router keeps the
LEF's spacing but not its corner spacing. pass-8's final database, routed
in one piece and taken through the ECO stage with swaps only, passes every
rule item of the routing check (``signoff run --only routing``, own
folder, 1,707 s; its one failing item was this record's new pending row,
with nothing under it). So the 16 pairs between held nets also come from
the ECO: the round trip through the DEF changes some held wiring, which
was not traced further. The GDS stage's patches mend these corners in the GDS only,
so the routing check stays open (pending row ``yangtze_psr:routing``).

The project's checks
====================

The run went on to the project's checks, which took it to 2 h 35 min in
all (make's exit status 2, from the sign-off failures and the target
below).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``views``, ``views_check``
     - every check of the read-back passes (abstract, KLayout, GDS, supplies, PLL views, SPEF and models of SS, TT and FF, every model figure within 2.0 ps of the flat netlist's)
   * - ``final_timing``
     - func at SS: setup +55.3 ps, hold +25.2 ps; at FF: hold +5.0 ps; shift and capture: setup +4,490.4 ps at SS, hold +5.0 ps at FF, as sign-off reads them
   * - ``scan_sim``
     - all eight chains (3,810 and 3,811 flops) shift through, PASS
   * - ``reset_x``
     - RESET X PASS
   * - ``targets``
     - utilisation 51.12%, aspect 1.500, pin sides, SLVT 10.78% and clock skew 75.7 ps pass; clock insertion 390.2 ps fails (listed)
   * - ``picture``
     - ``runs/signoff_3_units.png``

Result
======

SIGNOFF FAIL at a8994c8, with slack and electrical met in a whole run for
the first time. The grid and DRC failures have fixes in the final and GDS
stages, checked in fix-1 but not yet in a whole run. The routing failure
stays open (pending row ``yangtze_psr:routing``), and clock insertion
stays listed.
