=====================================================================
eco-4: the ECO's scratch route with the wiring over new cells freed
=====================================================================

Run eco-4 takes pass-8's routed database (8abf40d with flow 05d645c,
``drt.odb`` of ``runs/pass-8.rst``) through the ECO stage with
``FLOW_ECO=2`` at 12 threads in a build folder of its own, then through the
final and GDS stages, with the machine to itself. The ECO stage is the one of this record's
commit without its last two additions, named below: the invalidation of
delays after the skew trim and the second reference for the tester
inputs.

Cause of eco-3's six shorts
===========================

Each of the six M2 shorts that eco-3's scratch route could not clear lies
inside the outline of one of the ECO's new cells, for example::

   Short  net15821 and net21298  (194.395, 40.986) - (194.531, 41.004) on M2
   wire21299  BUFx3_ASAP7_75t_L  placed at (194.130, 40.770)

The new buffers are placed in gaps of the rows, and the held wiring of
nets routed before them runs over those gaps on M1 and M2. The router may
not move held wiring, so it cannot reach a pin under it. The scratch
route also carried every scan-enable net (560 of 716 nets), which was only
needed by the route on the database itself (run patch-1).

Fix
===

``flow/eco.tcl`` writes the outline of every new, resized or moved cell,
and ``flow/eco_def.py hold`` no longer holds a net with M1 or M2 wiring, or
a V1 or V2 via, over such a cell or within 0.3 um of it in x. Such nets
are routed again with the changed nets and spliced in with them. The
scan-enable nets are held like any other net.

The ECO stage also trims the clock skew: the drivers of the register clock
pins that come more than 76 ps before the latest one take the next slower
threshold voltage. Three clock gates qualified::

   eco skew round 0: 3 clock cells to a slower flavour, skew 75.8 ps

Route
=====

The stage's repair on the routed database's own extraction::

   eco routed: setup wns 27.1 ps, hold wns -6.5 ps, 331 slew and 0 capacitance violations
   [INFO RSZ-0038] Inserted 33 buffers in 32 nets.
   [INFO RSZ-0032] Inserted 27 hold buffers.
   eco repaired: setup wns 27.1 ps, hold wns 5.0 ps, 0 slew and 0 capacitance violations
   eco: 118 nets to route again
   eco: 60 new, resized or moved cells
   eco_def hold: 115328 nets held as special wiring, 501 left to route, 345 of them freed over changed cells

The scratch route (``flow/eco_route.tcl``), pin access 3 min 55 s:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Time
   * - 0
     - 4,661
     - 7 min 30 s
   * - 1
     - 1,093
     - 7 min 55 s
   * - 2, 3
     - 704, 98
     - 3 min 27 s
   * - 4 to 6
     - 35, 34, 34
     - 1 min 7 s
   * - 7
     - 6
     - 3 min 54 s
   * - 8
     - 0
     - 1 s

It took 24 min in all and peaked at 27.6 GB (eco-3: stopped after 2 h 40
min at 6 violations and 43.6 GB). 463 nets took the new wiring, and the
database read back from the spliced DEF has no antenna violation.

Between the skew trim and the repair, the stage's own log read a setup
WNS of -3,116.7 ps, and the next repair read +27.1 ps again. A separate
session that made the same three swaps read +27.1 ps throughout. The stage
now invalidates every delay after the trim.

Result
======

The final stage reads setup +27.2 ps and hold +5.0 ps with no slew
violation. ``signoff run --only slack,electrical,clocks`` (own folder) on
the final database::

   PASS  electrical   19 of 19 items passed, 506 s
   FAIL  slack        70 of 72 items passed, 510 s
         fail hold/shift/FF: -0.000112 ns (at least 0), scan_in[0] to pb_req_offset[7]$_DFF_P_/SI;
              1 of 67224 endpoints miss, by 0.000112 ns in all
         fail hold/capture/FF: -0.000112 ns, the same path

``make targets`` on it::

   PASS utilisation: 51.12% (46729 of 91403 um2 core), 51% to 53%
   PASS slvt_share: 10.78% (12142 of 112642 standard cells but taps, fill and decap), at most 25%
   latest 390.2 ps at u_staging.rsp_data_q[395]$_DFF_P_/CLK
   earliest 314.5 ps at u_request_builder.u_wr.g_group[0].group_q[6]$_DFF_P_/CLK
   FAIL clock_insertion: 390.2 ps from u_pll/clk_out (450.2 ps with the source latency), at most 350 ps
   PASS clock_skew: 75.7 ps over 30321 register and sram clock pins, at most 80 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - pass-8 (no new cells)
     - eco-4
   * - Hold at sign-off, FF
     - -6.5 ps, 4 endpoints a mode
     - -0.1 ps, 1 endpoint in shift and capture
   * - Slew pins over 320 ps at sign-off (SS / FF)
     - 208 / 331
     - 0 / 0
   * - Setup, flow at SS
     - +27.1 ps
     - +27.2 ps
   * - Clock skew (``make targets``)
     - 80.6 ps
     - 75.7 ps
   * - Clock insertion
     - 390.2 ps
     - 390.2 ps

The last hold miss
==================

The flow read scan_in[0] to pb_req_offset[7] at +24.5 ps at FF, and
sign-off at -0.1 ps. The tester inputs of the test modes are constrained
against the register nearest the mean test_clk arrival. Sign-off picks it
with one corner loaded (u_completion.g_group[15].turn[5], 234.6 ps at FF),
and the flow, with both corners loaded, picked u_staging.rsp_data_q[434],
which sees test_clk at 259.3 ps at FF. The ECO stage now adds a second
minimum input delay on the tester inputs against the register nearest the
mean of the fast arrivals. On eco-4's final database that session read
the register u_completion.g_slot[190].turn[8] at 234.6 ps and the path at
-0.11 ps, as sign-off does. Run eco-5 repeats the ECO with it.

The sign-off clocks check of the same run passed, 18 of 18 items, in
1,842 s. Not run on eco-4: the routing, DRC and LVS checks.
