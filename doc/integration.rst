===============================
yangtze-psr integration notes
===============================

yangtze-psr is hardened flat as ``yangtze_psr``, with its PLL (``pll_800m``)
inside, and is delivered as a hard block. The chip holds two instances, one
for each x16 host port. Each instance sits between the CXL transaction layer
of its port (north), the packet buffer (south) and the queue manager (west),
with the register master and the 100 MHz reference clock on the east edge.
The behaviour at the ports and registers is given in *yangtze-psr interface*,
and the design behind it in *yangtze-psr specification*.

Outline
=======

The outline is a rectangle of 374.220 um by 249.480 um (93,360 um2), 3:2
with its wide edges north and south. The specification derives it (section
Floorplan, Size). Coordinates in this document are in micrometres from the
south-west corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Item
     - x, y (um)
     - Note
   * - Die
     - 0 to 374.220, 0 to 249.480
     -
   * - Core
     - 1.512 to 372.708, 1.620 to 247.860
     - 371.196 um by 246.240 um, 912 rows of 0.270 um and 6,874 sites of
       0.054 um
   * - ``u_pll`` (``pll_800m``, R0)
     - 342.708 to 372.708, 1.632 to 41.632
     - 30 um by 40 um in the south-east corner of the core, pins to the west
   * - PLL keep-out
     - 332.708 to 372.708, 1.620 to 51.632
     - Placement blockage 10 um wide on the west and north sides of the PLL.
       The rows stop at its edge, so no cell, tap or filler lies in it
   * - PLL routing blockage
     - 342.708 to 372.708, 1.632 to 41.632
     - M1 to M7 over the PLL. Its supply straps use M8 and M9

Signals inside the block are routed on M1 to M7 and the supply grid uses M8
and M9. The abstract blocks every layer from M1 to M9 over the whole outline,
so the chip routes nothing across the block and reaches it only at its signal
pins and its M9 supply pins. The final database of the whole sign-off run
signoff-4 has these figures, with a utilisation of 51.12%.

Pins
====

Every signal pin is a rectangle at the die edge, 0.3 um deep: 0.024 um by
0.3 um on M5 on the north and south edges, and 0.3 um by 0.024 um on M4 on
the east and west edges. Pins of a row are 0.144 um apart, three tracks of
the 48 nm track pitch of both layers, and each lies on a track of its layer.
Buses run in increasing bit order, west to east on the north and south edges
and south to north on the east and west edges. The tables give the rows in
that order, with the centre of the first and last pin of each group.

The floorplan script places the rows by querying the ports. The final
database and the abstract of run signoff-4 hold exactly these positions for
all 1,418 pins.

.. list-table:: North edge, M5, 633 pins, centred on x = 187.1 um, above the data spine
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports, west to east
     - Pins
     - First x (um)
     - Last x (um)
   * - ``cxl_hdr[0]`` to ``cxl_hdr[47]``
     - 48
     - 141.516
     - 148.284
   * - ``cxl_hdr_valid``, ``cxl_hdr_ready``
     - 2
     - 148.428
     - 148.572
   * - ``cxl_hdr[48]`` to ``cxl_hdr[94]``
     - 47
     - 148.716
     - 155.340
   * - ``cxl_data[0]`` to ``cxl_data[255]``
     - 256
     - 155.484
     - 192.204
   * - ``cxl_data_valid``, ``cxl_data_ready``, ``cxl_data_last``
     - 3
     - 192.348
     - 192.636
   * - ``cxl_data[256]`` to ``cxl_data[511]``
     - 256
     - 192.780
     - 229.500
   * - ``cxl_cpl_valid``, ``cxl_cpl_ready``
     - 2
     - 229.644
     - 229.788
   * - ``cxl_cpl_tag[0]`` to ``cxl_cpl_tag[13]``
     - 14
     - 229.932
     - 231.804
   * - ``cxl_cpl_status[0]`` to ``cxl_cpl_status[2]``
     - 3
     - 231.948
     - 232.236
   * - ``clk_core_out``, ``core_reset``
     - 2
     - 232.380
     - 232.524

.. list-table:: South edge, M5, 548 pins, centred on x = 187.1 um, below the data spine
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports, west to east
     - Pins
     - First x (um)
     - Last x (um)
   * - ``pb_req_valid``, ``pb_req_ready``
     - 2
     - 147.660
     - 147.804
   * - ``pb_req_queue[0]`` to ``pb_req_queue[10]``
     - 11
     - 147.948
     - 149.388
   * - ``pb_req_offset[0]`` to ``pb_req_offset[18]``
     - 19
     - 149.532
     - 152.124
   * - ``pb_req_beats[0]`` to ``pb_req_beats[2]``
     - 3
     - 152.268
     - 152.556
   * - ``pb_rsp_valid``
     - 1
     - 152.700
     - 152.700
   * - ``pb_rsp_data[0]`` to ``pb_rsp_data[511]``
     - 512
     - 152.844
     - 226.428

.. list-table:: West edge, M4, 152 pins in two rows
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports, south to north
     - Pins
     - First y (um)
     - Last y (um)
   * - ``rst_n``, ``ref_rst_n``, ``test_mode``, ``scan_en``
     - 4
     - 31.644
     - 32.076
   * - ``scan_in[0]`` to ``scan_in[7]``
     - 8
     - 32.220
     - 33.228
   * - ``scan_out[0]`` to ``scan_out[7]``
     - 8
     - 33.372
     - 34.380
   * - ``qm_db_valid``, ``qm_db_ready``
     - 2
     - 115.260
     - 115.404
   * - ``qm_db_data[0]`` to ``qm_db_data[63]``
     - 64
     - 115.548
     - 124.620
   * - ``qm_head_valid``, ``qm_head_ready``
     - 2
     - 124.764
     - 124.908
   * - ``qm_head_data[0]`` to ``qm_head_data[63]``
     - 64
     - 125.052
     - 134.124

The reset and test row starts 30 um above the core's south edge, and the
queue manager row is centred on the core's horizontal centre line
(y = 124.7 um), beside the doorbell stage.

.. list-table:: East edge, M4, 85 pins, starting 4 um above the PLL keep-out
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports, south to north
     - Pins
     - First y (um)
     - Last y (um)
   * - ``refclk``, ``test_clk``
     - 2
     - 55.644
     - 55.788
   * - ``reg_req``, ``reg_ack``, ``reg_write``
     - 3
     - 55.932
     - 56.220
   * - ``reg_addr[0]`` to ``reg_addr[15]``
     - 16
     - 56.364
     - 58.524
   * - ``reg_wdata[0]`` to ``reg_wdata[31]``
     - 32
     - 58.668
     - 63.132
   * - ``reg_rdata[0]`` to ``reg_rdata[31]``
     - 32
     - 63.276
     - 67.740

Power
=====

The block has three supply nets, all at the core voltage (0.63 V at SS,
0.70 V at TT and 0.77 V at FF). ``VDD`` feeds the core, ``VDD_PLL`` the PLL
alone, and ``VSS`` is shared by both. The grid's straps of ``VDD`` and
``VSS`` run vertically on M9 across the whole core, alternating, and M8 ties
them horizontally. Over the PLL, ``VDD_PLL`` straps alternate with ``VSS``.
The M9 straps are the supply pins of the abstract. The PLL draws 3 mW and
must be fed from its own bump, never from ``VDD``.

The chip feeds the block from above M9, by bumps that land on these straps.
Sign-off models each bump as ideal feed points on the M9 straps under it, so
the static drop limit of 2% on each rail (the specification's) is counted
from those points and taken by the block alone. Any drop of the chip above
them adds to it. The feed points follow one rule, so that they can be
regenerated for any grid. ``make bumps`` writes them from the power grid into
``signoff/yangtze_psr.bumps.toml``, which sign-off reads.

* ``VDD`` bumps lie on a square grid of pitch ``P``, at ``x = P/2 + i P`` and
  ``y = P/2 + j P``, and ``VSS`` bumps on the same grid moved by ``P/2`` in
  both directions. A site that no M9 strap of its net crosses has no bump, so
  neither net has a bump over the PLL.
* Each bump is a square pad of width ``w``. It feeds every M9 strap of its
  net whose centre line lies within ``w/2`` of the bump's centre, at three
  points of that line: at the bump's centre height and 1 um inside the pad's
  north and south edges.
* ``VDD_PLL`` has one bump, at the centre of the PLL (357.708, 21.632),
  which feeds its straps by the same rule.

.. list-table:: Feed points in the current file
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Bump pitch ``P``, pad width ``w``
     - 20 um, 8 um
   * - Strap pitch of each net
     - 3.2 um, so two or three straps of the net run under each pad
   * - ``VDD``
     - 224 bumps, 1,632 feed points, the first bump at (10, 10)
   * - ``VSS``
     - 216 bumps, 1,656 feed points, the first bump at (20, 20)
   * - ``VDD_PLL``
     - 1 bump, 9 feed points on three straps

Sign-off's static drop with these feed points, on the final database of
run signoff-4 with its power figure of 118.6 mW and the SRAM and PLL powers
of the requirements, is 1.36% (8.57 mV) on ``VDD`` and 1.66% (10.4 mV) on
``VSS``, both at the 64x64 regfile of the arbiter's bitmap, and 0.21%
(1.32 mV) on ``VDD_PLL``. The chip's own drop down to the bumps must
therefore stay within 0.64% on ``VDD``, 0.34% on ``VSS`` and 1.79% on
``VDD_PLL``, since the two drops add.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 20 14 50

   * - Clock
     - Source
     - Period
     - Constraint
   * - ``refclk``
     - port
     - 10 ns
     - Clock on the port in every mode. The tester keeps it running in test
       mode, so that the PLL holds lock
   * - ``clk_core``
     - ``u_pll/clk_out``
     - 1.25 ns
     - Clock on the PLL's output pin with a source latency of 60 ps, the
       PLL's output latency
   * - ``clk_core_out``
     - port
     - 1.25 ns
     - Generated clock on the port, divided by 1, from ``u_pll/clk_out`` in
       ``func`` and from ``test_clk`` in ``shift`` and ``capture``
   * - ``test_clk``
     - port
     - 10 ns
     - Clock on the port in ``shift`` and ``capture``

Every clock has 38 ps of setup and 8 ps of hold uncertainty. ``refclk`` and
``clk_core`` are asynchronous, and every path between them is bounded to one
core period with no hold check. ``clk_core_out`` is held low while the PLL is
unlocked, at power-up and for 64 ``refclk`` cycles after each change of the
PLL's configuration. In test mode it carries ``test_clk``.

The forwarded clock
-------------------

``clk_core_out`` is the interface clock of the transaction layer, the packet
buffer and the queue manager, which must clock their interface registers
from it. Another 800 MHz source of uncontrolled phase would break the north
budget in silicon while the block's own timing still passes. The budgets
outside the block (812 ps north, 560 ps south, 500 ps west) count from the
edge at which the block's port registers on that edge see the clock, at their
mean clock arrival. A neighbour's registers must therefore see each edge of
``clk_core_out`` at the block's mean port-register arrival. A late arrival
at a neighbour comes out of the block's internal budget for every input from
that neighbour and out of the neighbour's hold margin on the block's
outputs, and an early one does the reverse.

The block promises the arrival of ``clk_core_out`` at its pin relative to the
mean clock arrival of its north port registers: each edge leaves the pin
when those registers see it. The chip's distribution from the pin to each
neighbour's registers, including the neighbour's own tree, then arrives late
by its whole delay, and the difference between the north registers and those
of the south and west edges adds to it for the packet buffer and the queue
manager. The chip covers both by timing the three interfaces from the
block's netlist and SPEF (see Timing model).

The block keeps this promise on its final database. The read-back of the
views in run signoff-4 gives, from the clock edge at ``u_pll/clk_out``:

.. list-table:: Run signoff-4, final database (ps)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk_core_out`` at the pin, earliest and latest
     - 299.8, 318.7
     - 245.7, 260.4
     - 217.4, 230.2
   * - North port registers, mean
     - 320.1
     - 260.5
     - 230.2
   * - South port registers, mean
     - 343.3
     - 280.6
     - 248.4
   * - West port registers, mean
     - 335.0
     - 275.4
     - 244.8

At SS the latest edge at ``clk_core_out`` therefore leaves 1.4 ps ahead of
the north port registers' mean (0.2 ps ahead at TT and 0.1 ps after it at
FF), and 24.6 ps and 16.3 ps ahead of the south and west ones. Sign-off also
holds the clock arrival at every port register within 62.5 ps (5% of the
period) of their mean at every corner, and the port registers lie within
40.1 ps of it at SS. The pin is driven from a leaf buffer of the tree beside
it.

Port timing
===========

The budgets are external delays against the mean clock arrival at the port
registers, on ``clk_core`` for the core interfaces and on ``refclk`` for the
register port. Every data input and output is registered at its pin. The
readies of the output channels (``cxl_hdr_ready``, ``cxl_data_ready``,
``qm_head_ready`` and ``pb_req_ready``) also drive the clock-gate enables of
their pin registers, because valid/ready needs the next value of those
registers in the same cycle. The minimum of every input and output delay
is 0.

.. list-table::
   :header-rows: 1
   :widths: 14 26 18 42

   * - Edge
     - Ports
     - Budget outside
     - Left inside the block
   * - North
     - ``cxl_*``, ``core_reset``
     - 812 ps in and out
     - 438 ps of the 1,250 ps cycle. The ready to gate-enable path needs
       about 245 ps of it
   * - South
     - ``pb_*``
     - 560 ps in and out
     - 690 ps
   * - West
     - ``qm_*``
     - 500 ps in and out
     - 750 ps
   * - East
     - ``reg_*``
     - 5 ns in and out against ``refclk``
     - 5 ns of the 10 ns cycle

``core_reset`` rises asynchronously when ``rst_n`` falls or the PLL loses
lock, with no relation to a clock. Its fall is released on the core clock by
a reset synchroniser of its own placed at the pin, so it is timed like a
north output, with 812 ps outside, and the transaction layer can sample it
directly. The packet buffer and the queue manager lie at the far edges, so
the chip's timing must cover the route to them, or they synchronise it.

``rst_n`` and ``ref_rst_n`` are asynchronous. Inside the block each reaches
only its reset synchronisers, within one core period, and has no hold check.

In ``func`` the scan ports are idle and carry the west budget. In ``shift``
and ``capture`` every port is driven and sampled by the tester against the
mean arrival of ``test_clk``, with 2.5 ns in and out, and ``test_mode`` is
static.

Register port
=============

The register master and the block's register port share ``refclk``. An
access is a four-phase handshake of ``reg_req`` and ``reg_ack``
(*yangtze-psr interface*, section Handshakes). Every input is registered on
the rising edge of ``refclk`` at the pin, and ``reg_ack`` and ``reg_rdata``
change only on that edge. With 5 ns outside on each side, the master has
half the cycle for its own launch and capture. The figures at the pins are
held in the timing model (see Timing model).

An access to ``ID``, ``STATUS``, ``PLL_CONFIG``, ``QUEUE_SELECT``,
``STREAM_SELECT`` or an unlisted address is acknowledged in the ``refclk``
cycle after ``reg_req`` is registered. An access to a counter, the queue
window or the stream window crosses to the core and back through
synchronisers, and waits while the core is in reset or memory initialisation.
The port has no time-out.

Resets
======

``rst_n`` resets the core domain and ``ref_rst_n`` the register domain. Loss
of the PLL's lock also resets the core, and a register domain reset causes
one when it changes the PLL's configuration.

.. list-table::
   :header-rows: 1
   :widths: 18 26 28 28

   * - Reset
     - Resets
     - The other domain meanwhile
     - Transfers in flight
   * - ``rst_n`` low
     - The core. ``core_reset`` is high, and the memories are cleared for
       2,048 cycles after it
     - The register domain runs on. ``STATUS`` shows the reset, ``STATUS[4]``
       is set, local registers are served and core accesses wait
     - Every core transfer stops (see below). An access already crossing to
       the core is acknowledged after initialisation without being performed,
       and one that the core had performed is acknowledged with its result
   * - PLL unlocked, after a change of its configuration
     - The core, as for ``rst_n``, with its clock and ``clk_core_out``
       stopped low until the PLL locks again
     - As for ``rst_n``. ``STATUS[0]`` reads 0
     - As for ``rst_n``. The pin registers keep their last values while the
       clock is stopped
   * - ``ref_rst_n`` low
     - The register port, ``PLL_CONFIG`` (to 0x08), ``QUEUE_SELECT`` and
       ``STREAM_SELECT``. ``STATUS[4]`` is set
     - The core runs on and its ports keep transferring, unless
       ``PLL_CONFIG`` held another value than 0x08, which relocks the PLL and
       resets the core
     - The access in progress is abandoned with ``reg_ack`` low. An operation
       already handed to the core completes there, and its result is dropped

The cycle counts, the state of each register and the first access after each
reset are given in *yangtze-psr interface*, section Resets and modes. While
``core_reset`` is high the block accepts no transfer. A core reset forgets
every queue, stream, turn and outstanding write, and the neighbours must then
drop their own part of the transfers in flight:

* The transaction layer discards, when ``core_reset`` rises, every write of
  which it has not received the header and all beats, and every header or
  beat without its partner. It still returns a completion for every whole
  write that it accepted. The block drops these completions by their epoch,
  which the write header carries in ``cxl_hdr[94:92]`` and the completion
  returns in ``cxl_cpl_tag[13:11]``, and counts them in
  ``STALE_CPL_COUNT``. The epoch advances at the end of each memory
  initialisation, so a completion aliases only after eight completed
  initialisations, at least 20.48 us.
* The packet buffer read port takes ``core_reset`` as its reset and drops
  the reads in progress. It returns no beat for a request made before
  ``core_reset`` rose. A beat that arrives with no read outstanding is
  dropped and counted in ``DROPPED_BEAT_COUNT``.
* The queue manager loses the doorbells and head updates in flight.
  ``qm_db_ready`` stays low until initialisation has ended. Software then
  waits for ``STATUS[2]``, clears ``STATUS[4]`` and restores each queue's
  ring, ``head`` and ``tail`` and each stream's limits before it enables the
  queues.

Rules for the neighbours
========================

The block relies on the following rules, and the testbench models the
neighbours by them.

* The transaction layer, the packet buffer and the queue manager are clocked
  by ``clk_core_out`` as described under The forwarded clock, and they treat
  every valid and ready of the block as low while ``core_reset`` is high.
* The transaction layer returns exactly one completion for every write that
  it accepts, with the write's epoch and tag (``cxl_hdr[94:81]``) unchanged
  in ``cxl_cpl_tag``. It returns the completion only after the write's header
  and all its beats have transferred, and it returns an error status on its
  own time-out, so that no write goes without a completion.
* At a core reset the transaction layer and the packet buffer drop their
  part of the transfers in flight, as described under Resets.
* The packet buffer returns all beats of each request, in request order. Full
  rate needs a read latency of at most 112 cycles (*yangtze-psr specification*,
  section Packet buffer latency), and at most 78 cycles when the transaction
  layer's own latency takes 5 us (section Rate bounds). A longer latency lowers
  the rate and nothing else.
* The queue manager never reports more than a ring's size in bytes owed.

Test
====

With ``test_mode`` high, every flop of the block runs on ``test_clk``, the
reset synchronisers are bypassed so that ``rst_n`` and ``ref_rst_n`` act
directly, and the PLL sees its reset configuration. The eight scan chains
run from ``scan_in[7:0]`` to ``scan_out[7:0]`` and shift with ``scan_en``
high at 100 MHz. ``test_mode`` and ``scan_en`` must be low in functional
operation. Every scan flop inverts, because the kit's scan flop has only an
inverted output. Chain 7 ends on the ``refclk``-domain flops, so the only
crossing in a chain runs from the core tree into the shorter ``refclk`` tree.
On the final database of run signoff-4 the chains hold 3,810 or 3,811 flops
each (30,485 in all), and the scan shift simulation passes through every
chain.

Hand-off views
==============

``make views`` writes the views from the routed database, each mode's
constraints and each corner's model in a session of its own, and
``make views_check`` reads them back as the top reads them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``yangtze_psr.gds``
     - Layout with fill cells. The SRAMs and the PLL are empty cells, since
       their views are abstracts. The metal is the routed database's, with
       the router's patches (run patch-1) and the ECO stage's line-end
       patches (run eco-6); the GDS stage's check for via-only M2 pads under
       the minimum size and for line ends too close at their corners adds
       metal only where it finds one, and found none on signoff-4's
       database
   * - ``yangtze_psr.lef``
     - Abstract of the outline, with the 1,418 signal pins on M4 and M5, the
       supply pins on M9, and every layer from M1 to M9 blocked over the
       outline
   * - ``yangtze_psr_ss.lib``, ``_tt``, ``_ff``
     - Timing model of each corner
   * - ``yangtze_psr.v``
     - Netlist without taps, filler and decap
   * - ``yangtze_psr_ss.spef``, ``_tt``, ``_ff``
     - Parasitics of each corner
   * - ``yangtze_psr_func.sdc``, ``_shift``, ``_capture``
     - Each mode's constraints as written by the timer, with the port delays
       resolved to their reference registers
   * - ``pll_800m`` views
     - LEF, Liberty at each corner and Verilog model of the PLL

Timing model
------------

Each of the Liberty models ``yangtze_psr_ss.lib``, ``yangtze_psr_tt.lib`` and
``yangtze_psr_ff.lib`` is written in a session of its own from the routed
database and that corner's SPEF. The models carry no derates, clock
uncertainty, source latency, driving cell or output load, so the top applies
its own. Each model holds the register port, which is timed to ``refclk``:
the setup and hold of ``reg_req``, ``reg_write``, ``reg_addr[15:2]`` and
``reg_wdata``, the recovery of ``ref_rst_n``, and the clock-to-output of
``reg_ack``, ``reg_rdata`` and ``scan_out[7]`` as tables against the load.
It also holds the latency of the ``refclk`` tree as minimum and maximum
clock tree paths. The minimum is the PLL's ``refclk`` pin, and OpenSTA does
not add these paths at the top. The input pin capacitances, the supplies
``VDD``, ``VSS`` and ``VDD_PLL`` as pg pins at the corner's voltage, and the
area of the outline complete the model.

The model leaves out every path on the core clock, because that clock starts
at the PLL's output inside the block. The north, south and west interfaces,
``core_reset``, the scan ports and the latency of ``clk_core_out`` must
therefore be timed at the top from the netlist and SPEF. The model also
leaves out the test modes. It gives the late clock-to-output for the early
one as well, so hold at the register master reads up to 37.3 ps optimistic
at SS (23.8 ps at TT and 16.4 ps at FF).

Run signoff-4 wrote the models from the final database and read each back
against the flat netlist and its SPEF at the same corner, at zero port
delays and no external load. Every figure that a model holds agrees with
the flat netlist's within 0.1 ps, except the early clock-to-output above.
The worst port of each kind:

.. list-table:: Run signoff-4, flat netlist (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - Setup at the pin (``ref_rst_n`` recovery)
     - -52.0
     - -18.3
     - 1.5
   * - Hold at the pin (``reg_addr[6]``)
     - 192.5
     - 146.5
     - 119.2
   * - Clock to output, late
     - 738.4
     - 504.2
     - 392.0
   * - Clock to output, early
     - 567.5
     - 399.6
     - 303.6
   * - Clock to output, early, as the model gives it
     - 595.3
     - 417.4
     - 316.0
   * - ``refclk`` latency, minimum and maximum
     - 28.5, 304.8
     - 21.4, 223.2
     - 17.6, 175.8

At SS the register port's data inputs need -137.6 to -93.9 ps of setup and
151.8 to 192.5 ps of hold at the pins. The late clock-to-output at SS is
that of ``reg_rdata[23]``, and at FF that of ``scan_out[7]``. The SRAM views
are typical only, so these figures are estimates.
