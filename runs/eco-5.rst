=====================================================================
eco-5: the ECO stage with the tester inputs held at the FF mean
=====================================================================

Run eco-5 repeats run eco-4 with the ECO stage of 26ff116: ``make eco final
gds OUT=<folder> FLOW_ECO=2 THREADS=12`` on pass-8's routed database (8abf40d
with flow 05d645c), in a build folder of its own, with the machine to
itself. Against eco-4, the stage invalidates every delay after the clock
skew trim and holds the tester inputs of the test modes against the
register nearest the mean test_clk arrival at FF as well (``runs/eco-4.rst``,
The last hold miss).

ECO stage
=========

.. code-block:: text

   eco: tester inputs also against u_completion.g_slot[18].turn[27]$_DFF_P_/CLK, 234.6 ps at FF (mean 234.6 ps)
   eco routed: setup wns 27.1 ps, hold wns -6.5 ps, 331 slew and 0 capacitance violations
   eco skew round 0: 3 clock cells to a slower flavour, skew 75.8 ps
   eco hold round 0: 23 endpoints, 6 cells to a slower flavour, hold wns -6.5 ps, setup wns 27.1 ps
   eco hold round 1: 12 endpoints, 2 cells to a slower flavour, hold wns -6.5 ps, setup wns 27.1 ps
   eco repaired: setup wns 27.1 ps, hold wns 5.0 ps, 0 slew and 0 capacitance violations
   eco: 118 nets to route again
   eco: 60 new, resized or moved cells
   eco_def hold: 115328 nets held as special wiring, 501 left to route, 345 of them freed over changed cells

The setup WNS now reads +27.1 ps after the trim. The path from scan_in[0]
was one of the 23 hold endpoints and was mended by threshold-voltage swaps,
so the new cells and the nets to route are those of eco-4. The scratch route
repeated eco-4's figures iteration by iteration (4,661 violations after the
first, 0 after the 8th), and the final stage read setup +27.2 ps and hold
+5.0 ps.

Sign-off
========

``signoff run --only slack,electrical,clocks`` (own folder) on the final
database::

   PASS  electrical   19 of 19 items passed, 576 s
   PASS  slack        72 of 72 items passed, 582 s

The worst slack in the reports of the slack check, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +55.3
     - +25.2
     - +16.4
     - +5.0
   * - shift and capture
     - +4,490.4
     - +25.2
     - +16.4
     - +5.0

The clocks check was stopped unfinished to make room for the whole
sign-off run; on eco-4's database, whose clock network is the same, it
passed 18 of 18 items in 1,842 s. ``make targets`` on the final database:

.. code-block:: text

   PASS utilisation: 51.12% (46729 of 91403 um2 core), 51% to 53%
   PASS slvt_share: 10.78% (12142 of 112642 standard cells but taps, fill and decap), at most 25%
   FAIL clock_insertion: 390.2 ps from u_pll/clk_out (450.2 ps with the source latency), at most 350 ps
   PASS clock_skew: 75.7 ps over 30321 register and sram clock pins, at most 80 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - pass-8 (swaps only)
     - eco-4
     - eco-5
   * - Setup at sign-off, SS
     - +54.5 ps
     - met
     - +55.3 ps
   * - Hold at sign-off, FF
     - -6.5 ps, 4 endpoints a mode
     - -0.1 ps, 1 endpoint
     - +5.0 ps
   * - Slew pins over 320 ps (SS / FF)
     - 208 / 331
     - 0 / 0
     - 0 / 0
   * - Clock skew
     - 80.6 ps
     - 75.7 ps
     - 75.7 ps

The GDS stage mended 43 corner pairs on M2 and 103 on M3 where a line end
lacked metal (``flow/gds_metal_fix.py``); on pass-8's own final database it
found none. The database of the ECO is read from the spliced DEF, so these
may come from the scratch session's wiring; where they lie was not looked
at. The GDS therefore holds 146 patches that the database lacks.

Slack, electrical and clock skew are closed on this database, and their
pending rows are removed. Clock insertion stays listed. Routing, DRC and
LVS were not run on eco-5 alone: the whole sign-off run that follows checks
them.
