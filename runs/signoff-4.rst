=====================================================================
signoff-4 to signoff-6: whole make signoff, release run, release commit
=====================================================================

``make signoff THREADS=12`` (``FLOW_ECO=2``, the default) in a fresh clone
of the repository at 096a77f, the commit of the ECO stage's corner mend
(``runs/eco-6.rst``). As in signoff-3, its build folder held pass-8's
stages up to the detailed route (8abf40d with flow 05d645c,
``runs/pass-8.rst``), marked up to date with ``make -t
build/flow/drt.odb``; the scripts of those stages are the same at 096a77f.
Make ran the ECO stage, the final and GDS stages, ``signoff run
signoff/yangtze_psr.toml --record`` and the project's own checks.

ECO, final and GDS stages
=========================

The ECO stage repeated eco-5 and signoff-3 line by line up to the splice
(setup +27.1 ps, hold +5.0 ps after repair, 501 nets routed to 0
violations in the scratch session, the same count after each iteration).
The new mend step then printed::

   eco_def splice: 463 nets take the new wiring
   eco_def mend: M2 46 pairs, 46 mended, 0 without room; M3 185 pairs, 185 mended, 0 without room;
   M4 4 pairs, 4 mended, 0 without room

The final stage read setup +27.2 ps, and the GDS stage's own line-end
check found nothing left to mend (146 patches on eco-5's database)::

   gds_metal_fix: M2: 0 end caps lengthened, 0 without room; 0 corner pairs mended, 0 without room; 0 patches; ...
   gds_metal_fix: M3: 0 end caps lengthened, 0 without room; 0 corner pairs mended, 0 without room; 0 patches; ...

Sign-off
========

The command's own lines (signoff 1.6d), in the order they ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  placement    4 of 4 items passed, 66 s
   PASS  design       14 of 14 items passed, 124 s
   PASS  crossings    13 of 13 items passed, 171 s
   PASS  equiv        6 of 6 items passed, 279 s
   PASS  grid         9 of 9 items passed, 442 s
   PASS  lvs          7 of 7 items passed, 772 s
   PASS  parasitics   3 of 3 items passed, 880 s
   PASS  electrical   19 of 19 items passed, 880 s
   PASS  corners      14 of 14 items passed, 883 s
   PASS  slack        72 of 72 items passed, 886 s
   PASS  bench        15 of 15 items passed, 920 s
   PASS  coverage     12 of 12 items passed, 1121 s
   PASS  gatesim      22 of 22 items passed, 1437 s
   PASS  power        4 of 4 items passed, 1454 s
   PASS  macros       31 of 31 items passed, 1755 s
   PASS  drc          3 of 3 items passed, 1778 s
   PASS  mutants      2 of 2 items passed, 1888 s
   PASS  rtl          7 of 7 items passed, 2038 s
   PASS  exceptions   3 of 3 items passed, 2360 s
   PASS  constrained  26 of 26 items passed, 2362 s
   PASS  clocks       18 of 18 items passed, 2362 s
   PASS  sdc          30 of 30 items passed, 2364 s
   PASS  ir           3 of 3 items passed, 2519 s
   FAIL  routing      6 of 7 items passed, 3074 s
           fail pending/*: nothing fails under the pending row yangtze_psr:routing: remove the row
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL yangtze_psr (not signed off): 27 passed; failed: routing; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

Every check of the design passes. The routing check's rule, short, open and
layer items all pass (0 violations, 0 shorts, 0 of 115,827 signal nets
open), and DRC passes with 0 markers in the rules that it judges. The one
failing item is the pending row ``yangtze_psr:routing`` of the commit,
which this run made stale: a row under which nothing fails must be removed.
The row was removed in fa3df6d, and run signoff-5 below judges the same
layout at that commit.

Figures of the run (``runs/signoff.csv`` holds them):

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4
     - signoff-3
   * - Setup, worst, SS (func)
     - +55.3 ps
     - +55.3 ps
   * - Hold, worst, FF / TT / SS (func)
     - +5.0 / +16.4 / +25.2 ps
     - the same
   * - Routing rule violations in the database
     - 0
     - 232
   * - DRC markers judged
     - 0
     - 37
   * - Static drop, ``VDD`` / ``VSS`` / ``VDD_PLL``
     - 1.36% / 1.66% / 0.21%
     - 1.36% / 1.66% / 0.21%
   * - Port skew, ``clk_core`` at SS
     - 40.1 ps
     - 40.1 ps
   * - Power
     - 118.6 mW
     - 118.6 mW
   * - Utilisation
     - 51.12%
     - 51.12%

The project's checks
====================

Make went on to the project's checks after the sign-off run. The whole run
took 2 h 1 min (18:41 to 20:42), and make's exit status was 2, from the
sign-off verdict and the target below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``views``, ``views_check``
     - 40 of 40 checks of the read-back pass: abstract, KLayout, GDS,
       supplies, PLL views, SPEF and models of SS, TT and FF; every model
       figure within 0.1 ps of the flat netlist's but the early
       clock-to-output (the late table, +37.3 ps at SS)
   * - ``final_timing``
     - func at SS: setup +55.3 ps, hold +25.2 ps; at FF: setup +197.0 ps,
       hold +5.0 ps; shift and capture: setup +4,490.4 ps at SS, hold +5.0 ps
       at FF, as sign-off reads them
   * - ``scan_sim``
     - all eight chains (3,810 and 3,811 flops, 30,485 in all) shift through,
       SCAN SHIFT PASS
   * - ``reset_x``
     - RESET X PASS
   * - ``targets``
     - utilisation 51.12%, aspect 1.500, pin sides, SLVT 10.78% and clock
       skew 75.7 ps pass; clock insertion 390.2 ps fails (listed)
   * - ``picture``
     - ``runs/signoff_4_units.png``, the README's picture

signoff-5: the release run
==========================

``signoff run signoff/yangtze_psr.toml --release -j 6`` in a fresh clone at
fa3df6d, whose pending list no longer has the routing row, with its own
output folder. Its build folder held signoff-4's synthesised netlist, final
database and GDS (hard links, the same files); the flow's scripts are the
same at 096a77f and fa3df6d, which differ only in documents, run records
and the pending list. It ran beside the end of signoff-4 and took 1 h 20
min (20:00 to 21:20)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  design       14 of 14 items passed, 124 s
   PASS  placement    4 of 4 items passed, 138 s
   PASS  crossings    13 of 13 items passed, 218 s
   PASS  equiv        6 of 6 items passed, 302 s
   PASS  grid         9 of 9 items passed, 1130 s
   PASS  lvs          7 of 7 items passed, 1570 s
   PASS  bench        15 of 15 items passed, 2180 s
   PASS  power        4 of 4 items passed, 2296 s
   PASS  parasitics   3 of 3 items passed, 2347 s
   PASS  electrical   19 of 19 items passed, 2347 s
   PASS  slack        72 of 72 items passed, 2352 s
   PASS  corners      14 of 14 items passed, 2352 s
   PASS  coverage     12 of 12 items passed, 2526 s
   PASS  gatesim      22 of 22 items passed, 2988 s
   PASS  macros       31 of 31 items passed, 3152 s
   PASS  ir           3 of 3 items passed, 3760 s
   PASS  routing      6 of 6 items passed, 3970 s
   PASS  rtl          7 of 7 items passed, 4348 s
   PASS  exceptions   3 of 3 items passed, 4645 s
   PASS  clocks       18 of 18 items passed, 4646 s
   PASS  constrained  26 of 26 items passed, 4647 s
   PASS  sdc          30 of 30 items passed, 4648 s
   PASS  drc          3 of 3 items passed, 4716 s
   PASS  mutants      2 of 2 items passed, 4823 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS yangtze_psr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars pass, and the figures agree with ``runs/signoff.csv``
(record, 19 of 19). The command's verdict covers only its own checks:
the project's ``targets`` check still misses clock insertion, which the
pending list keeps as a row of the project's own (``clock_insertion``).
The mutants check's notes name the same five survivors as before
(``runs/mutants.rst``), two of them in control logic (96 and 101) not yet
analysed.

signoff-6: make signoff at the release commit
============================================

``make signoff THREADS=12`` in a fresh clone at the release commit 2dc5593
(tag ``v1.0``). Its build folder held signoff-4's stages up to the GDS (hard
links, marked up to date with ``make -t build/flow/final.gds``), since the
design, flow and constraint files of 2dc5593 are those of 096a77f; only the
pending list differs among the files that make and sign-off read. Make ran
``signoff run signoff/yangtze_psr.toml --record`` and the project's checks::

   PASS  lvs          7 of 7 items passed, 775 s
   PASS  slack        72 of 72 items passed, 810 s
   PASS  drc          3 of 3 items passed, 1998 s
   PASS  ir           3 of 3 items passed, 2531 s
   PASS  routing      6 of 6 items passed, 2750 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS yangtze_psr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every one of the 28 checks passes, as listed for signoff-4 above, and the
record it wrote equals signoff-4's. The project's checks gave the same lines as
in signoff-4: views_check 40 of 40, final_timing (setup +55.3 ps at SS,
hold +5.0 ps at FF), SCAN SHIFT PASS through all eight chains, RESET X
PASS, and targets with utilisation 51.12%, SLVT 10.78% and skew 75.7 ps
passing and clock insertion 390.2 ps failing. The run took 1 h 11 min
(21:21 to 22:32), and make's exit status was 2, from the target.

Result
======

At the release commit, one ``make signoff`` gives SIGNOFF PASS (signoff-6),
and ``signoff run --release`` gives SIGNOFF PASS on the same layout
(signoff-5). The project's checks pass but ``targets``, which misses clock
insertion (390.2 ps against 350 ps) after the four tree forms of runs
clock-2 and clock-3, so the design is not signed off. signoff-6 and its
release run were not rebuilt from the synthesis: their stages up to the
detailed route are pass-8's, and the ECO, final and GDS stages signoff-4's,
all made by the committed scripts.
