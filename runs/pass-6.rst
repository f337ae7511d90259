==================================================
pass-6: init_busy copies and repair at global route
==================================================

Pass-6 is ``make signoff THREADS=10 FLOW_ECO=0`` in a clean checkout, from
synthesis, with the RTL of 104f1cc and the clock-3 tree. It is the first
pass with repair after global route (the default) and the first on the
clock-3 tree to reach the detailed route. The ECO stage was left out
(``FLOW_ECO=0``), because its detailed route takes up every net again and
the pass had no time for a second route. Slack before the route is at SS
for setup and FF for hold, on placement or global-route parasitics and the
typical-only fakeram views, so it is an estimate.

Changes from pass-5
===================

* ``init_busy`` (104f1cc). Pass-5's routed worst path was the one
  ``init_busy`` flop selecting the ports of every SRAM::

     init_busy$_SDFFE_PN1P_ ... wire10636/Y (BUFx16f_ASAP7_75t_SL) 151.7
     u_context_store.g_bank[7].u_sram.u_ram/addr_in[5]   -157.4   slack (VIOLATED)

  Each unit, and each bank of the context store, the tag table and the
  staging buffer, now takes one of 25 equal copies, kept in synthesis.
  Synthesis gave 95,003 cells (93,906 before), because each bank now clears
  its own write data. Bench, coverage and mutants pass (runs/mutants.rst).
* Tester ports (99bd9f7). The flow timed ``reg_rdata`` and ``reg_ack``
  against ``refclk`` only, so it never repaired their hold in the test
  modes, where their registers see ``test_clk`` about 80 ps before the core
  registers (pass-5: -40.5 ps in shift at FF). The flow's constraints now
  add the tester ports against the mean ``test_clk`` arrival, as the test
  modes set them. On pass-5's global-route database the flow then reported
  the same path at -40.8 ps.
* Output buffers (888e343). After placement ``pb_req_beats[0..2]`` and
  ``core_reset`` met logic inside with no buffer between (their nets also
  load ``u_staging.sent_beats`` and the reset logic). Each such output now
  gets a buffer beside its pin.

One start failed. Balancing the tree again on global-route parasitics
(``balance_clock_tree global_routing 2``, as run clock-3's harness did) added
281 and 32 delay buffers, and the next ``repair_design`` stopped::

   [ERROR EST-0104] inconsistent parasitics state

Two trials on pass-6's post_cts database stopped the same way, one with a
single round inside an incremental route and one with a single round and a
full second route. The second balancing was taken out of ``flow/grt.tcl``
again (99961ca), and the pass restarted from the global route.

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Stage
     - Setup WNS
     - Hold WNS
     - Note
   * - synth
     - n/a
     - n/a
     - 95,003 cells
   * - place
     - +9.7 ps
     - not timed
     - 48.6% utilisation; only ``clk_core_out`` without a buffer, which
       the tree stage buffers
   * - cts
     - n/a
     - n/a
     - 172, 49 and 15 delay buffers in three balancing rounds; the
       ``refclk`` tree 24.7 ps ahead of the core tree in test mode
   * - post_cts
     - +12.0 ps
     - -1.3 ps
     - 1,475 hold endpoints before repair, 1,766 hold cells; 49.9%
       utilisation, 11.2% SLVT
   * - grt, before repair
     - -29.8 ps
     - -37.2 ps (2,121 endpoints)
     - no overflow, 22.2% of M2 to M7 used, 1.64 m of wire
   * - grt, after repair
     - +4.0 ps
     - +3.7 ps
     - 369 slew nets repaired (743 buffers), 8 setup buffers, 2,087 hold
       cells; 41 pins over the slew limit remain; 50.3% utilisation

The ``init_busy`` paths are gone from the worst paths. Before repair the
worst setup path at global route was a completion slot's flag gate enable
(-29.8 ps). After repair the worst are that gate (+4.0 ps), the stale
counter from ``free_tag[1]`` (+4.9 ps) and the arbiter's forwarding into
``w_first`` (+5.6 ps). The worst hold path is the south pin register into
the staging skid buffer (+3.7 ps). The clock-3 tree without the second
balancing gives a setup skew of 150.4 ps in ``report_clock_skew`` at global
route, which counts the clock gates and the uncertainty.

Routed
======

The detailed route ended with 0 violations after seven iterations (17:43,
1 h 42 min with pin access, peak about 37 GB), close to pass-5's course
(11,642, then 9,808 violations after the first two optimisation iterations).
The final stage's own report on the extracted SPEF, which equals sign-off's
timing (run corr-1):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - pass-5 (routed)
     - pass-6 at global route
     - pass-6 routed
   * - Setup WNS at SS (func)
     - -157.4 ps
     - +4.0 ps
     - -59.6 ps, TNS -0.95 ns
   * - Hold WNS at FF
     - -17.2 ps (func)
     - +3.7 ps
     - -27.0 ps, TNS -0.83 ns
   * - Pins over the slew limit
     - 4,873
     - 41
     - 1,120, of which 1,072 scan enables
   * - Utilisation
     - 49.85%
     - 50.3%
     - 50.3%

The worst setup path is a completion slot's flag-gate enable from
``u_completion.g_slot[89].pending`` (a 17-gate cone into an
``ICGx2``), whose last two gates drive 20 fF with slews of 225 and 158 ps
once routed; at global route the same path had +4.0 ps. The slew misses are
the scan-enable inputs of the completion slots' flops (worst 484.8 ps
against 320 ps), whose buffer trees were sized on global-route wires. Both
are what the ECO stage repairs on extracted parasitics, and it was left out
of this pass for time.

The first sign-off run on this database found loops in the final netlist
through ``core_reset`` and ``pb_req_beats[0..2]``: the output buffers of
888e343 had left each port's name on the driver's side of its buffer, and
the netlist joined that net to the port. The final stage now gives each
port's net its port's name (a565e0f), and the run was stopped and started
again from the final stage.

Sign-off
========

``signoff run signoff/yangtze_psr.toml --record`` on the final database of
a565e0f, as ``make signoff`` runs it::

   PASS  lock, size, structure, design, equiv, bench, coverage, gatesim,
         mutants, rtl, grid, power, placement, parasitics, corners
   FAIL  lvs          6 of 7 items passed
         fail gds/wires: 177 wires, vias or pins of the database are missing
         from the GDS: on M2 at 200.634 3.357 um ...
   OPEN  drc          2 of 8 items passed
         fail rule/V1.M2.EN.2: 35224 ... fail rule/M3.S.6: 4359 ...
         fail rule/M2.S.6: 772 ... (190 of the die's 950 windows)
   FAIL  crossings    13 of 14 items passed
         fail pending/*: nothing fails under the pending row
         yangtze_psr:crossings: remove the row
   OPEN  electrical   1 of 19 items passed
         fail slew/func/SS: 795 pins over; worst
         u_completion.g_slot[126].state[36]$_DFF_P_/SE 0.466 ns (at most 0.32)
   OPEN  slack        66 of 72 items passed
         fail setup/func/SS: -0.059646 ns ... 52 of 67352 endpoints miss
         fail hold/func/FF: -0.008657 ns ... 24 of 67289 endpoints miss
         fail hold/shift/FF: -0.027008 ns ... 67 of 67363 endpoints miss
         fail output_hold/shift/FF: -0.017433 ns, reg_rdata[31] ...

The sign-off setup figure equals the flow's own (-59.6 ps, same path).
The crossings check has nothing left to fail: the end of chain 7 on
``cross_blocked`` and its entry hold on the routed pass, so the pending row
is removed. The first sign-off run of this pass, before a565e0f, had failed
equivalence on the output buffers' net names; this one passes it.

The DRC markers are new against pass-2, whose deck run found only
V8.AUX.1. The router reported no violations, so the deck and the router's
rules differ on these shapes; which cells or vias they sit on was not
examined for lack of time, nor the 177 M2 wires that the GDS lacks.

When this record was written the run was still in its timing audits, and
the ir, clocks, sdc and record checks had not printed their verdicts. The ir
analysis logs of the run read a worst drop of 1.36% on ``VDD`` (8.57 mV) and
1.66% on ``VSS`` (10.4 mV). The project's own scripts that ``make signoff``
runs after sign-off (views, ``final_timing``, ``scan_sim``, ``reset_x``,
``targets``, ``picture``) had not run, so clock insertion, skew and the
picture are not yet measured on this pass.
