====
Runs
====

Every flow run that decided something, failed ones too. Timing is at the SS
corner with 5% derates, 10% on the typical-only fakeram views, 38 ps setup
uncertainty, scan flops and clock gates in. Placement runs have ideal clocks;
the pass-1 rows have the built tree.
SRAM timing rests on the kit's typical-only fakeram views, so every slack
below is an estimate. Hold, overflow and DRC are not measured before the
clock tree and routing exist. Hold is at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 10 10 8 8 8 14

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - `synth-first`_
     - 9cd923a
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 21,653
   * - `place-a`_
     - working tree before 9a05e27
     - placement
     - -165.9
     - -12.4
     - not run
     - not run
     - not run
     - 23,318
   * - `place-b`_
     - as place-a
     - placement
     - -170.2
     - -117.3
     - not run
     - not run
     - not run
     - 23,296
   * - `place-c`_
     - b83eed0
     - placement
     - +10.7
     - 0
     - not run
     - not run
     - not run
     - 18,686
   * - `place-d`_
     - b83eed0, flow bf34b3a
     - placement
     - +9.9
     - 0
     - not run
     - not run
     - not run
     - 18,700
   * - `pass-1`_ post_cts
     - b4006fb, flow d682ab3
     - clock tree and repair
     - -18.2
     - -0.07
     - -243.6 ps
     - not run
     - not run
     - 21,902
   * - `pass-1`_ grt
     - b4006fb, flow c973e74
     - global route, no repair after it
     - -244.3
     - -14.0
     - -237.8 ps
     - 0
     - not run
     - 21,902
   * - `pass-1`_ final
     - b4006fb, flow 0ab6dfe
     - routed, filled, GDS
     - +58.7
     - 0
     - -88.4 ps
     - 0
     - 0 (router)
     - 21,902
   * - `pass-2`_ post_cts
     - b4006fb, flow 86dba76
     - clock tree and repair (TritonCTS)
     - -129.5
     - -1.19
     - -232.3 ps
     - not run
     - not run
     - 22,053
   * - `pass-2`_ grt
     - b4006fb, flow 86dba76
     - global route, no repair after it
     - -356.1
     - -27.9
     - -273.9 ps
     - 0
     - not run
     - 22,053
   * - `pass-2`_ final
     - b4006fb, flow 86dba76
     - routed, filled, GDS, sign-off run (``make signoff``)
     - +68.4 (sign-off -370.9)
     - 0
     - -84.8 ps (sign-off -260.7 ps)
     - 0
     - 0 (router), 10 (deck)
     - 22,053
   * - `clock-2`_
     - b4006fb, flow 6494fe5
     - clock tree, five forms
     - n/a
     - n/a
     - not run
     - not run
     - not run
     - n/a
   * - `pass-3`_ post_cts
     - b4006fb, flow 7f8c332
     - own clock tree and repair
     - +9.6
     - 0
     - -2.5 ps
     - not run
     - not run
     - 21,447
   * - `pass-3`_ grt
     - b4006fb, flow 7f8c332
     - global route, no repair after it
     - -352.5
     - -19.5
     - -56.4 ps
     - 0
     - not run
     - 21,447

   * - `corr-1`_
     - b4006fb, flow 18bdf24
     - pass-2's routed database timed again by the flow with its SPEF
     - -370.9 (sign-off -370.9)
     - -67.4
     - -193.1 ps SS, -182.9 ps FF in func (sign-off the same)
     - 0
     - n/a
     - 22,053
   * - `views-1`_
     - b4006fb, flow eff6873
     - hand-off views of pass-2 and their read-back
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 22,053
   * - `pass-4`_ place
     - 744fd89, flow eff6873
     - placement
     - +9.8
     - 0
     - not run
     - not run
     - not run
     - 18,675
   * - `pass-4`_ post_cts
     - 744fd89, flow eff6873
     - own clock tree (clock-2) and repair
     - +10.7
     - 0
     - -0.9 ps
     - not run
     - not run
     - 19,913
   * - `pass-4`_ grt
     - 744fd89, flow eff6873
     - global route, no repair after it
     - -40.7
     - -0.73
     - -15.0 ps
     - 0
     - not run
     - 19,913
   * - `grid-2`_
     - b4006fb, flow ecd2c1f
     - power grid on pass-2's placement and power (drop estimate)
     - n/a
     - n/a
     - n/a
     - 0 (global route on pass-3's tree)
     - 0 V8.AUX.1 in 27 windows
     - n/a
   * - `bench-range`_
     - 744fd89, bench d4ff94e
     - testbench at 512, 1,024 and 1,536 tags
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

   * - `pass-5`_ post_cts
     - 744fd89, flow ef21fab
     - clock tree (clock-2) and repair, new grid, port buffers
     - +9.4
     - 0
     - -0.9 ps
     - not run
     - not run
     - 19,915
   * - `pass-5`_ grt
     - 744fd89, flow ef21fab
     - global route, no repair after it (``FLOW_GRT_REPAIR=0``)
     - -95.3
     - -2.07
     - -18.7 ps
     - 0
     - not run
     - 19,915
   * - `pass-5`_ final
     - 744fd89, flow ef21fab
     - routed (no ECO), filled, GDS; ``final_timing`` and ``targets``, no sign-off run
     - -157.4
     - -10.7
     - -17.2 ps func FF, -40.5 ps shift FF
     - 0
     - 0 (router)
     - 19,915
   * - `clock-3`_
     - b4006fb, flow b4577d4
     - clock tree of eight cells, to global route on pass-3's placement
     - n/a
     - n/a
     - not run
     - 0
     - not run
     - n/a
   * - `pass-6`_ post_cts
     - 104f1cc, flow 888e343
     - clock tree (clock-3) and repair, init_busy copies, tester ports on test_clk
     - +12.0
     - 0
     - -1.3 ps
     - not run
     - not run
     - 19,971
   * - `pass-6`_ grt
     - 104f1cc, flow 99961ca
     - global route with repair after it (the default)
     - +4.0
     - 0
     - +3.7 ps
     - 0
     - not run
     - 20,361
   * - `pass-6`_ final
     - 104f1cc, flow a565e0f
     - routed (no ECO), filled, GDS, ``signoff run --record``
     - -59.6
     - -0.95
     - -8.7 ps func FF, -27.0 ps shift FF
     - 0
     - 0 (router); deck: 35,224 V1.M2.EN.2 and others
     - 20,361
   * - `pass-7`_ post_cts
     - 8abf40d
     - clock tree (clock-3) and repair, one-hot slot pick for the flag gates
     - +2.8
     - 0
     - not reported
     - not run
     - not run
     - 19,976
   * - `pass-7`_ grt
     - 8abf40d
     - global route with repair after it
     - +5.7
     - 0
     - +6.7 ps
     - 0
     - not run
     - 20,311
   * - `pass-7`_ final
     - 8abf40d
     - routed (no ECO), filled, GDS; ``targets``
     - -51.4
     - -1.12
     - -14.6 ps
     - 0
     - 0 (router)
     - 20,311
   * - `gds-1`_
     - 8abf40d, GDS stage 1707b8e
     - pass-7's final database streamed again; ``signoff run --only drc,lvs``
     - -51.4
     - -1.12
     - -14.6 ps
     - 0
     - deck: 4 M4.S.2 (190 of 950 windows); lvs passes
     - 20,311
   * - `eco-1`_
     - 8abf40d, ECO stage 5893d97
     - pass-7's routed database: threshold-voltage swaps, final stage, GDS; ``signoff run --only slack,electrical,clocks``
     - +3.0
     - 0
     - -13.3 ps func and shift FF (sign-off)
     - 0
     - not run
     - 20,311
   * - `patch-1`_
     - 8abf40d, ECO stage 49d90ea, GDS stage 6bbf41f
     - pass-7's routed database with its patches kept: swaps, final stage, GDS; ``signoff run --only lvs,drc,routing,slack,electrical``; ``FLOW_ECO=2`` stopped with DRT-1231 in four tries
     - +3.0
     - 0
     - -13.3 ps func and shift FF (sign-off)
     - 0
     - deck passes (190 of 950 windows); lvs and routing pass
     - 20,311

   * - `eco-2`_
     - 8abf40d, ECO stage 6e93267
     - pass-7's routed database: swaps, repair with 226 buffers and 84 hold buffers, changed nets routed in a scratch session with every other net held; three routes killed for memory beside the sign-off run, the furthest at 40% of the first iteration (3,981 violations, 23 GB)
     - +3.0 (flow, before the route)
     - n/a
     - +5.0 ps (flow estimate before the route)
     - 0 (993 nets)
     - not reached
     - n/a

   * - `signoff-2`_
     - 8abf40d, flow 434a39f
     - whole ``make signoff`` (``FLOW_ECO=1``) from a clone whose build held pass-7's stages to the detailed route: SIGNOFF OPEN, 26 checks pass, slack and electrical open on their pending rows; targets miss utilisation and clock insertion
     - +3.0
     - 0
     - -13.3 ps func and shift FF (sign-off)
     - 0
     - deck passes (190 of 950 windows); lvs and routing pass
     - 19,934

   * - `pass-8`_ grt
     - 8abf40d, flow 05d645c
     - global route; slew and setup repaired on the coupled capacitance, hold in three passes (15 ps, 20 ps off the scan-in pins, 15 ps coupled)
     - +43.7 (+2.7 coupled)
     - 0
     - +12.7 ps (+15.4 ps coupled)
     - 0
     - not run
     - 21,062
   * - `pass-8`_ final
     - 8abf40d, flow 05d645c
     - routed (0 violations, 1 h 14 min at 12 threads), ECO swaps (``FLOW_ECO=1``), filled, GDS; ``targets``: utilisation 51.11% met, skew 80.6 ps and insertion 390.2 ps missed; sign-off slack and electrical: setup +54.5 ps, hold -6.5 ps at FF (4 endpoints a mode), 208 slew pins at SS
     - +27.1
     - 0
     - -6.5 ps (TNS -9.2 ps)
     - 0
     - 0 (router)
     - 21,062
   * - `eco-3`_
     - 8abf40d, flow 05d645c
     - pass-8's routed database: swaps, 33 slew and 27 hold buffers, 716 nets routed in a scratch session (``FLOW_ECO=2``); 17,067 violations after the first iteration, 6 from the 8th (M2 shorts with held wire ends), stopped in the 16th at 43.6 GB
     - +27.1 (flow, before the route)
     - 0
     - -6.5 ps before the route
     - 0 (678 nets)
     - 6 (router), not finished
     - n/a
   * - `eco-4`_
     - 8abf40d, flow of this record
     - pass-8's routed database: skew trim (3 clock gates), 33 slew and 27 hold buffers; 501 nets routed in a scratch session, 345 of them freed over the new cells; 0 violations after 8 iterations in 24 min (27.6 GB), final and GDS
     - +27.2 (flow)
     - 0
     - -0.1 ps at sign-off (scan_in[0], shift and capture at FF)
     - 0 (501 nets)
     - 0 (router)
     - 21,077
   * - `eco-5`_
     - 8abf40d, flow 26ff116
     - pass-8's routed database: as eco-4 with the tester inputs also held against the FF mean register (scan_in[0] path mended by swaps); 501 nets routed to 0 violations, final and GDS; sign-off slack 72 of 72 and electrical 19 of 19 pass
     - +27.2 (flow), +55.3 at sign-off
     - 0
     - +5.0 ps at sign-off (FF)
     - 0 (501 nets)
     - 0 (router)
     - 21,077
   * - `signoff-3`_
     - 8abf40d, flow a8994c8
     - whole ``make signoff THREADS=12`` in a fresh clone, pass-8's stages to the detailed route kept; ECO as eco-5; SIGNOFF FAIL: 25 checks pass, slack and electrical among them; grid (filler supply pins), DRC (37 M3.S.6) and routing (232 corner-spacing pairs) fail; fix-1 (eco-5's ECO database through the fixed final and GDS stages) passes grid, LVS and DRC, routing still fails
     - +55.3 (sign-off)
     - 0
     - +5.0 ps at sign-off (FF)
     - 0
     - 37 M3.S.6 in the GDS, 0 in fix-1; 232 corner-spacing pairs in the database
     - 20,699.9 (sign-off)

   * - `eco-6`_
     - 8abf40d, flow 096a77f
     - signoff-3's ECO files: held nets as fixed regular wiring in the scratch route (stopped, DRT-1231 on held nets' pins, 38.6 GB at 20% of the first iteration); then the mend of the spliced DEF: 235 corner pairs (46 M2, 185 M3, 4 M4) lengthened, none left; the router's check_drc flags none of signoff-3's 232 pairs in 148 boxes around them
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 of signoff-3's 232 pairs (check_drc, boxes)
     - n/a

   * - `signoff-4`_
     - 8abf40d, flow 096a77f
     - whole ``make signoff THREADS=12`` in a fresh clone, pass-8's stages to the detailed route kept; ECO as eco-5 with the corner mend (235 pairs); every design check passes (27); SIGNOFF FAIL on one item, the routing pending row that the run made stale; targets miss only clock insertion (390.2 ps)
     - +55.3 (sign-off)
     - 0
     - +5.0 ps at sign-off (FF)
     - 0
     - 0 (DRC and routing checks)
     - 20,699.9 (sign-off)

   * - `signoff-5`_
     - 8abf40d, flow fa3df6d (as 096a77f)
     - ``signoff run --release`` on signoff-4's final database and GDS, in a fresh clone without the routing pending row: SIGNOFF PASS, 29 checks pass, the release bars and the record agree; clock insertion stays a project row
     - +55.3 (sign-off)
     - 0
     - +5.0 ps at sign-off (FF)
     - 0
     - 0 (DRC and routing checks)
     - 20,699.9 (sign-off)

   * - `signoff-6`_
     - 8abf40d, release commit 2dc5593 (v1.0)
     - whole ``make signoff THREADS=12`` in a fresh clone at the release commit, signoff-4's stages to the GDS kept: SIGNOFF PASS (28 checks); targets miss only clock insertion
     - +55.3 (sign-off)
     - 0
     - +5.0 ps at sign-off (FF)
     - 0
     - 0 (DRC and routing checks)
     - 20,699.9 (sign-off)

   * - `signoff-7`_
     - 8abf40d, flow 096a77f, at c1c0153
     - whole ``make signoff THREADS=12`` from an empty build folder; every stage to the global route gives pass-8's figures; not followed past the start of the detailed route
     - +43.7 platform, +2.7 coupled (global route)
     - 0
     - +12.7 ps platform, +15.4 ps coupled (global route)
     - 0
     - not reached
     - 21,062 (flow report)

.. _synth-first: synth-first.rst
.. _place-a: place-a.rst
.. _place-b: place-b.rst
.. _place-c: place-c.rst
.. _place-d: place-d.rst
.. _pass-1: pass-1.rst
.. _pass-2: pass-2.rst
.. _clock-2: clock-2.rst
.. _pass-3: pass-3.rst
.. _corr-1: corr-1.rst
.. _views-1: views-1.rst
.. _pass-4: pass-4.rst
.. _grid-2: grid-2.rst
.. _bench-range: bench-range.rst
.. _pass-5: pass-5.rst
.. _clock-3: clock-3.rst
.. _pass-6: pass-6.rst
.. _pass-7: pass-7.rst
.. _gds-1: gds-1.rst
.. _eco-1: eco-1.rst
.. _patch-1: patch-1.rst
.. _eco-2: eco-2.rst
.. _signoff-2: signoff-2.rst
.. _pass-8: pass-8.rst
.. _eco-3: eco-3.rst
.. _eco-4: eco-4.rst
.. _eco-5: eco-5.rst
.. _signoff-3: signoff-3.rst
.. _eco-6: eco-6.rst
.. _signoff-4: signoff-4.rst
.. _signoff-5: signoff-4.rst
.. _signoff-6: signoff-4.rst
.. _signoff-7: signoff-7.rst
