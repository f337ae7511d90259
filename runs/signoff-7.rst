============================================================
signoff-7: whole make signoff from an empty build folder
============================================================

signoff-7 is ``make signoff THREADS=12`` in a fresh clone at c1c0153, with
an empty build folder on a machine that held none of the earlier runs'
files. It is the first run since pass-7 that builds every stage from
synthesis with the committed scripts. signoff-4 and signoff-6 had kept
pass-8's stages up to the detailed route, and pass-8's ``grt_hold``
database had been written by a first form of that stage that was not
committed. The RTL and the flow at c1c0153 are those of signoff-4 and the
release (8abf40d, flow 096a77f); the commits between them change documents,
run records, a model comment and the pending list.

The run started at 08:30 and reached the detailed route at 13:16, beside a
``make ci`` at 6 threads for its first 43 minutes and later a sign-off
bench and mutant run at 2 threads. It was still in the detailed route when
the records below were written, and it was not followed further, so the
routed, extracted and signed-off figures of this run do not exist.

Stages
======

Every stage that ended gave pass-8's figures exactly, so the committed
``grt_hold`` script writes the database that pass-8's first form wrote, as
far as these figures show. Cell counts and slacks are from the stages'
own reports (``*_report.txt``, ``grt.log``).

.. list-table::
   :header-rows: 1
   :widths: 16 18 42 24

   * - Stage
     - Ended
     - signoff-7
     - pass-8
   * - place
     - 09:09
     - 99,303 cells, 48.6% utilisation, 7.2% SLVT
     - 48.6%, 7.2% SLVT
   * - post_cts
     - 09:39
     - 105,277 cells, 49.9%, 11.2% SLVT, setup +2.8 ps, 1,693 hold cells
     - +2.8 ps, 1,693 hold cells, 49.9%, 11.2%
   * - grt_setup
     - 11:02
     - 1,236 slew and 55 capacitance violations, 2,508 buffers in 1,217
       nets, 402 resized; setup repair at 1,152 endpoints from -273.0 to
       +5.0 ps coupled, 164 buffers, 507 resized
     - the same figures
   * - grt_hold
     - 12:39
     - 2,565, 844 and 144 hold cells in the three passes
     - the same counts
   * - grt
     - 13:15
     - 112,582 cells, 51.1%, 10.8% SLVT; 344 buffers in 162 nets, 93
       resized, 20 setup endpoints, 55 hold cells; setup +43.7 ps
       platform and +2.7 ps coupled, hold +12.7 ps platform and +15.4 ps
       coupled; 0 overflow, 22.26% of M2 to M7 used; 8 slew pins on the
       coupled figures (worst 383.0 ps)
     - the same figures

The lines of ``grt.log``::

   worst slack min 12.7
   tns min 0.0
   grt coupled: setup wns 2.7 ps, hold wns 15.4 ps

and of ``grt_report.txt``::

   cells 112582 and 12944 taps, cell area 21062 um2, macro area 25652 um2, core 91403 um2, utilisation 51.1%
   slvt 12146 cells, 10.8% of cells
   setup wns 43.7 ps, tns 0 ps

The global-route stages took 3 h 36 min (09:39 to 13:15), at 12 threads on
a shared machine. Not run in signoff-7: the detailed route to its end, the
ECO, final and GDS stages, the sign-off command, the hand-off views and the
project's checks.
