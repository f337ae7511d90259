=====================================================================
signoff-2: whole make signoff at 434a39f, SIGNOFF OPEN
=====================================================================

``make signoff THREADS=8 FLOW_ECO=1`` in a clone of the repository at
434a39f. Its build folder held pass-7's stages up to the detailed route
(8abf40d, ``runs/pass-7.rst``); the RTL, constraints and flow scripts of those
stages are unchanged between the two commits, so make ran again only the
stages whose scripts changed: the ECO stage (extraction in a session of its
own, then threshold-voltage swaps), the final stage and the GDS stage. It
then ran ``signoff run signoff/yangtze_psr.toml --record`` and the project's
own checks. ``runs/signoff.csv`` is this run's record.

Sign-off
========

The command's own lines (signoff 1.6d)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 83 s
   PASS  design       14 of 14 items passed, 89 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 134 s
   PASS  placement    4 of 4 items passed, 180 s
   PASS  grid         9 of 9 items passed, 1533 s
   PASS  equiv        6 of 6 items passed, 1704 s
   PASS  crossings    13 of 13 items passed, 1938 s
   PASS  bench        15 of 15 items passed, 2240 s
   PASS  lvs          7 of 7 items passed, 2400 s
   PASS  coverage     12 of 12 items passed, 3222 s
   PASS  parasitics   3 of 3 items passed, 3645 s
   OPEN  electrical   10 of 19 items passed, 3645 s
   PASS  corners      14 of 14 items passed, 3661 s
   OPEN  slack        67 of 72 items passed, 3671 s
   PASS  gatesim      22 of 22 items passed, 3774 s
   PASS  drc          3 of 3 items passed, 4359 s
   PASS  mutants      2 of 2 items passed, 4476 s
   PASS  rtl          7 of 7 items passed, 5076 s
   PASS  macros       31 of 31 items passed, 6516 s
   PASS  exceptions   3 of 3 items passed, 6596 s
   PASS  clocks       18 of 18 items passed, 6604 s
   PASS  constrained  26 of 26 items passed, 6604 s
   PASS  sdc          30 of 30 items passed, 6608 s
   PASS  power        4 of 4 items passed, 6709 s
   PASS  ir           3 of 3 items passed, 8628 s
   PASS  routing      6 of 6 items passed, 9852 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN yangtze_psr (not signed off): 26 passed; open: slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The two open checks fail only on their pending rows:

.. code-block:: text

   fail hold/func/FF: -0.01334 ns, u_completion.g_slot[32].state[3]$_DFF_P_/QN to
        u_completion.g_group[2].state[3]$_DFF_P_/D; 21 of 67150 endpoints miss
   fail hold/shift/TT and capture/TT: -0.000257 ns, scan_in[0] to pb_req_offset[7]$_DFF_P_/SI
   fail hold/shift/FF and capture/FF: -0.01334 ns, 30 endpoints
   fail slew/*/SS: 647 pins over; worst _100861_/C 0.5321 ns (at most 0.32)
   fail slew/*/TT: 563 pins over; worst u_completion.g_slot[160].pending$_SDFF_PN0_/SE 0.4367 ns
   fail slew/*/FF: 984 pins over; worst u_completion.g_slot[160].pending$_SDFF_PN0_/SE 0.462 ns
   figures: setup_slack_ns=0.003039 hold_slack_ns=-0.01334 power_mw=118.1

Routing, DRC (190 of 950 windows) and LVS pass in a whole run for the first
time, with the router's patches kept (run patch-1). Against pass-7's run
(SIGNOFF FAIL), routing, ir, clocks and record no longer fail; the ir and
clocks failures there were stale pending rows.

The project's checks
====================

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``views``, ``views_check``
     - every check of the read-back passes (abstract, KLayout, GDS, supplies, PLL views, SPEF and models of SS, TT and FF)
   * - ``final_timing``
     - setup met in every mode at SS; hold -13.3 ps at FF in func, shift and capture, +12.4 ps at SS
   * - ``scan_sim``
     - SCAN SHIFT PASS: eight chains of 3,810 and 3,811 flops, 30,485 flops on chains
   * - ``reset_x``
     - RESET X PASS
   * - ``targets``
     - 2 failed: utilisation 50.29% (51% to 53%) and clock insertion 393.1 ps (350 ps); aspect ratio, pin sides, SLVT share (11.04%) and skew (77.1 ps) pass
   * - ``picture``
     - drawn (the same layout as runs/pass_7_units.png)

``make signoff`` therefore ends with an error, from the two target misses.
All four misses (hold, slew, utilisation, clock insertion) stand in
signoff/pending with their causes.
