===================================================
pass-3: the current scripts up to the tree's repair
===================================================

Pass-3 ran ``make grt OUT=build/flow4 THREADS=4`` at commit 7f8c332, beside
pass-2, with every change of this round in it: the M8 ties and via pitch of
the grid, pin rows on the routing tracks, port buffers beside the scan pins,
and the core clock tree of run clock-2. It was stopped as global routing
began, to leave the cores to pass-2's detailed route, and global routing ran
once that had ended. It has no detailed route. Slack is at the slow corner for setup and the fast corner for hold,
with placement parasitics and the typical-only fakeram views, so it is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - After post_cts
     - pass-2 (TritonCTS, 86dba76)
     - pass-3 (own tree, 7f8c332)
   * - Setup WNS, TNS
     - -129.5 ps, -1.19 ns
     - +9.6 ps, 0
   * - Hold WNS, TNS after repair
     - -232.3 ps, -18.0 ns
     - -2.5 ps, -17.9 ps
   * - Hold buffers
     - 14,343
     - 10,852
   * - Utilisation
     - 52.2%
     - 51.5%
   * - SLVT share of cells
     - 8.0%
     - 14.7%
   * - Slew misses left by repair
     - none
     - 16 pins, worst 356.9 ps against 320 ps on a clock-gate clone's SE

The stitching gave chains of 3,648 and 3,647 flops as before, and the tree
was built as in clock-2: 6,155 clock gates, 204 leaf buffers, 398, 55, 10 and
3 buffers on the four levels, 539 delay buffers over three rounds, and the
``refclk`` tree's test-mode lead cut from 244.2 ps to 7.3 ps.

The worst setup path left is the completion unit's turn-slot read
(``read_slot`` to ``compute_turn``, +10.6 ps), and the worst hold paths are
between turn-slot registers (-2.5 ps). The scan_out ports no longer appear.
The 16 slew misses are scan-enable nets of clock-gate clones, which
repair_design after the tree left 37 ps over; the next pass has to bring
them under the limit, since sign-off counts them.

Global route
============

Global routing left no overflow on M2 to M7 (25.4% of the capacity used,
1.92 m of wire, 11 min 25 s), as in pass-2 (25.7%, 1.94 m). Repair after it
is off by default, so the figures are those of the tree's repair under
global-route parasitics:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - After grt
     - pass-2
     - pass-3
   * - Setup WNS, TNS
     - -356.1 ps, -27.9 ns
     - -352.5 ps, -19.5 ns
   * - Hold WNS, TNS
     - -273.9 ps, -74.6 ns
     - -56.4 ps, -20.4 ns

The worst setup paths at global route are the turn-slot read of the
completion unit, ``read_slot`` to ``compute_read`` and ``compute_turn``
(-352.5 ps), the same paths on which sign-off found pass-2 short by
370.9 ps. That read is a 256-way selection in one cycle, and placement
alone will not close it.
