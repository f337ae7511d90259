==========================================================
pass-8: global route repaired on the coupled capacitance
==========================================================

Pass-8 is ``make grt_setup``, ``make grt`` (8 threads), ``make drt
THREADS=12`` and ``make eco final gds THREADS=12`` from an empty build folder, on pass-7's RTL
(8abf40d) with the global-route stages of 05d645c. Synthesis, placement and
the clock tree are pass-7's and gave the same figures. Slack before the
route is at SS for setup and FF for hold on global-route parasitics and the
typical-only fakeram views, so it is an estimate.

Change from pass-7
==================

Pass-7 repaired at global route on the platform's layer RC and read, at
global route and then on its routed and extracted database:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - pass-7 global route
     - pass-7 routed
   * - Setup WNS at SS
     - +5.7 ps
     - -51.4 ps
   * - Hold WNS at FF
     - +6.7 ps
     - -14.6 ps
   * - Pins over the slew limit
     - 16
     - 1,015

The platform's layer capacitance is about two thirds of what the extraction
rules give a wire between two neighbours at minimum spacing (0.176 against
0.267 fF/um on M6), so the repair saw short wires. The global route is now
three stages, each saved as a database:

``grt_setup``
   global route; slew and capacitance repair and setup repair (5 ps margin)
   with the platform's capacitance times 1.5 (``flow/coupled_rc.tcl``, the
   coupled figures below).

``grt_hold``
   hold repair at FF in three passes: 15 ps margin on the platform's
   figures; 20 ps with the scan-in pins set aside for that pass only, by a
   hold false path that the script removes before it writes the database;
   15 ps on the coupled figures; then setup repair on the coupled figures.

``grt``
   slew, setup and hold once more on the coupled figures, antennas, guides.

The margins come from the hold slack at FF on post_cts's global route
(``scripts/hold_rc.tcl``, run by hand on post_cts.odb), counted below
each figure:

.. code-block:: text

   platform: hold slack below 10 ps:   1140 scan-in pins,    822 other endpoints
   platform: hold slack below 15 ps:   2435 scan-in pins,   1188 other endpoints
   platform: hold slack below 20 ps:  21273 scan-in pins,   1790 other endpoints
   platform: hold slack below 30 ps:  28802 scan-in pins,   3793 other endpoints
   coupled:  hold slack below 10 ps:    806 scan-in pins,    842 other endpoints
   endpoints at or over 10 ps on the platform's RC and below 10 ps with coupled capacitance: 129

Direct scan links sit at 15 to 20 ps, so a uniform margin over 15 ps
buffers nearly every link: a first form of the stage with a uniform 30 ps
margin found 32,959 endpoints with hold violations and was stopped. The
coupled capacitance makes most hold paths slower and so safer, but at 129
endpoints it takes more from the capture clock than from the data; the
third pass is for those (its worst, ``reg_rdata[4]``, stood at +1.7 ps on
the coupled figures after the first two passes).

The ``grt_hold`` database of this run was written by a first form of the
stage that was not committed: the same script as ``grt_hold.tcl`` followed
by the antenna repair (0 net and 0 pin violations, no cell added) and a
placement check. ``make grt`` then ran 05d645c's ``grt.tcl`` on it.

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Stage
     - Setup WNS
     - Hold WNS
     - Note
   * - synth
     - n/a
     - n/a
     - 95,756 cells, as pass-7
   * - place
     - +10.1 ps
     - not timed
     - 48.6% utilisation, 7.2% SLVT, as pass-7
   * - post_cts
     - +2.8 ps
     - not reported
     - 1,693 hold cells; 49.9% utilisation, 11.2% SLVT, as pass-7
   * - grt_setup
     - -273.0 ps coupled before repair, +5.0 ps coupled after
     - not repaired
     - 1,236 slew and 55 capacitance violations on the coupled figures,
       2,508 buffers in 1,217 nets and 402 cells resized; setup repair at
       1,152 endpoints, 164 buffers, 507 cells resized
   * - grt_hold
     - +44.7 ps platform, -1.8 ps coupled
     - +13.3 ps platform, +11.8 ps coupled
     - 2,565, 844 and 144 hold cells in the three passes; 22 slew pins on
       the platform's figures and 237 on the coupled ones, the worst the
       staging write data into its SRAMs (``u_staging.bank_wdata``, BUFx2
       drivers of fan-out 2, 610 ps); 51.0% utilisation
   * - grt
     - +43.7 ps platform, +2.7 ps coupled
     - +12.7 ps platform, +15.4 ps coupled
     - 165 slew violations repaired with 344 buffers in 162 nets and 93
       resized cells, 20 setup endpoints, 55 hold cells; 0 slew pins on the
       platform's figures and 8 on the coupled ones (worst 383 ps); no
       overflow, 22.26% of M2 to M7 used, 1.65 m of wire; 0 antenna
       violations; 51.1% utilisation, 10.8% SLVT, every port buffered

Against pass-7's global route, the platform-figure setup margin grew from
5.7 to 43.7 ps, which covers the 57 ps that pass-7 lost to its route less
about 13 ps; the coupled figures, which assume a neighbour at minimum
spacing on both sides of every wire, are the pessimistic bound. Pass-8 has
3,608 hold cells at global route besides the tree stage's 1,693 (pass-7:
1,681), and utilisation rose from 50.3% to 51.1%.

Detailed route
==============

``make drt THREADS=12`` ran from 07:42 to 09:01 with nothing else on the
machine: pin access, track assignment and eight iterations (64,874, 13,209,
11,467, 554, 43, 12, 11, 0 violations), 1 h 14 min for the iterations,
peak 40.2 GB. No antenna violation was left, and no pin had to move onto a
track. 1.40 m of wire, 1,645,056 vias. Pass-7's iterations had taken about
an hour each at 10 threads; these took 17 to 21 minutes.

Routed database
===============

``make eco final gds THREADS=12`` (``FLOW_ECO=1``: threshold-voltage swaps
only) then extracted the routed database in a session of its own and timed
it on its SPEF::

   eco routed: setup wns 27.1 ps, hold wns -6.5 ps, 331 slew and 0 capacitance violations
   eco: 0 cells to SLVT for setup, 6 cells to a slower flavour for hold
   eco swapped: setup wns 27.1 ps, hold wns -6.5 ps, 331 slew and 0 capacitance violations

The final stage's report (``final_report.txt``)::

   cells 112582 and 12944 taps, cell area 21062 um2, macro area 25652 um2, core 91403 um2, utilisation 51.1%
   setup wns 27.1 ps, tns 0 ps
   0 ports without a buffer
   worst slack min -6.5
   tns min -9.2

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (flow, extracted)
     - pass-7 routed
     - pass-8 global route (coupled)
     - pass-8 routed
   * - Setup WNS at SS
     - -51.4 ps
     - +2.7 ps
     - +27.1 ps
   * - Hold WNS at FF
     - -14.6 ps
     - +15.4 ps
     - -6.5 ps, TNS -9.2 ps
   * - Pins over the slew limit
     - 1,015
     - 8
     - 331
   * - Utilisation
     - 50.29%
     - 51.1%
     - 51.11%

Setup is met on the routed database without any swap, and the coupled
figures were the pessimistic bound that the section above expected. Hold
and slew are closer but still open. Of the 331 slew pins, 322 are
scan-enable inputs: 165 on the completion unit's ``turn`` flops and 107 on
its ``state`` flops (worst ``u_completion.g_slot[56].turn[2]`` SE, 372.7 ps
against 320 ps), 30 on ``u_staging.rsp_data_q`` and the rest on the staging
skid data, the request builder's deficits and two clock-gate clones. The
coupled figures at global route had left 8 pins over the limit, none of
them on a scan-enable net, so the routed scan-enable nets of the completion
slots carry more than a neighbour at minimum spacing on each side accounts
for; the cause (detours in the slot array, or the fast corner's pin
capacitance) was not examined in this run.

``make targets`` on the final database and its SPEF::

   PASS utilisation: 51.11% (46714 of 91403 um2 core), 51% to 53%
   PASS aspect_ratio: 1.500 (374.220 um wide, 249.480 um tall), 1.5 with the wide edges north and south
   PASS pin_sides: 0 of 1418 signal pins off their side
   PASS slvt_share: 10.79% (12143 of 112582 standard cells but taps, fill and decap), at most 25%
   FAIL clock_insertion: 390.2 ps from u_pll/clk_out (450.2 ps with the source latency), at most 350 ps
   FAIL clock_skew: 80.6 ps over 30321 register and sram clock pins, at most 80 ps

Utilisation now meets its target with the hold and slew cells. Clock skew,
77.1 ps in pass-7 with the same tree, misses by 0.6 ps on this route;
insertion is 390.2 ps (393.1 ps in pass-7).

Sign-off of slack and electrical
================================

``signoff run signoff/yangtze_psr.toml -j 10 --only slack,electrical`` on
the final database (its own ``--out``), 09:12 to 09:24::

   OPEN  electrical   10 of 19 items passed, 662 s
         fail slew/func/SS: 208 pins over; worst u_completion.g_slot[56].turn[2]$_DFF_P_/SE 0.3587 ns (at most 0.32)
         fail slew/func/TT: 185 pins over; worst u_completion.g_slot[56].turn[2]$_DFF_P_/SE 0.3563 ns
         fail slew/func/FF: 331 pins over; worst u_completion.g_slot[56].turn[2]$_DFF_P_/SE 0.3727 ns
         (shift and capture the same)
   OPEN  slack        69 of 72 items passed, 666 s
         fail hold/func/FF: -0.006517 ns (at least 0), u_completion.g_slot[40].state[3]$_DFF_P_/QN to
         u_completion.g_slot[38].state[7]$_DFF_P_/SI; 4 of 67150 endpoints miss, by 0.009151 ns in all
         (hold/shift/FF and hold/capture/FF the same)
   figures: setup_slack_ns=0.054487 hold_slack_ns=-0.006517

The four hold misses at FF in func::

   u_completion.g_slot[40].state[3] -> u_completion.g_slot[38].state[7]/SI    -6.5 ps
   u_completion.g_slot[46].state[30] -> u_completion.g_group[2].turn[1]       -1.2 ps
   u_pool_allocator.u_free_tags.free_map[904] -> free_map[833]                -0.8 ps
   u_tag_table.forward_entry[25] -> u_completion.retired[3][26]               -0.6 ps

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - signoff-2 (pass-7, ECO swaps)
     - pass-8 (ECO swaps)
   * - Setup WNS at SS, every mode
     - +3.0 ps
     - +54.5 ps
   * - Hold at FF
     - -13.3 ps, 21 to 30 endpoints a mode
     - -6.5 ps, 4 endpoints a mode, TNS -9.2 ps
   * - Hold at TT
     - -0.26 ps in shift and capture
     - met
   * - Slew pins at SS, TT, FF
     - 647, 563, 984
     - 208, 185, 331

Sign-off agrees with the flow's extracted timing on hold (-6.5 ps, the same
TNS) and on the FF slew count (331); its setup figure is +54.5 ps where the
flow reads +27.1 ps, the flow being the stricter of the two. Slack and
electrical stay open: both need new cells, which need a route of the
changed nets (``FLOW_ECO=2``).

Picture
=======

``make picture`` on the final database drew ``runs/pass_8_units.png``,
which the README now shows.
