=========================
yangtze-psr design review
=========================

The plan was reviewed before design work by reviewers who saw only the
requirements and the plan, and a second review of the plan followed. The
specification then changed the plan, and the changed plan was reviewed in the
same way by reviewers who had no part in the changes and saw only the
requirements, the specification, the interface specification and the
integration notes. Every finding below was shown with a failing case, and the
specification carries the fixes. Testbench runs are selected by
``+test=NAME``. The two rumur models are ``model/alloc_pipeline.m`` and
``model/pool_messages.m``, run by ``make model``. All eleven testbench runs
pass on the current RTL at 512, 1,024 and 1,536 tags (run bench-range). Flow
checks are the project's floorplan check (``make check``), its checks of the
routed database, and the placement and sign-off reports. Run records are in
runs/. Placement figures come from run place-c, with ideal clocks. Routed
figures come from the final database of the whole sign-off run signoff-4
(pass-8's route with the ECO stage), earlier ones from run pass-2 and from
runs corr-1 and views-1 on its database. Figures that rest on the
typical-only SRAM views are estimates.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 30 25

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - With the north output stage enabled only by a registered ready, a ready
       that falls in cycle ``t`` cannot stop the next beat loading at the end
       of ``t``. A beat is lost or reordered, or the stage waits for the
       registered ready and runs at half rate
     - Serious
     - ``cxl_data_ready`` and ``cxl_hdr_ready`` drive the clock-gate enables
       of their output stages through a short buffer tree, about 245 ps at
       the slow corner, with the output flops in a band under the pins
     - ``backpressure`` (ready falling every other cycle), ``workload``
       (51.2 GB/s), the pin-to-enable path in place-c (232 ps, slack
       +110.6 ps), on pass-2's routed database in run corr-1 (slack
       -72.8 ps with the TritonCTS tree) and on the final database of
       signoff-4 (201.6 ps from the pin, slack +30.8 ps in the final
       stage's report; sign-off setup met in every mode)
   * - 2
     - A doorbell served between a pick and its open re-arms the queue. The
       open checks only enable and data, so a second pick opens a second turn
       at the same ``head`` and the bytes are sent twice
     - Serious
     - The open also needs the in-flight flag clear and drops the pick
       otherwise. Arming and opening are decided in the context store's
       serialised read-modify-write
     - ``model/alloc_pipeline.m``, ``races`` (doorbells around picks and a
       doorbell every cycle to one queue, each byte written once)
   * - 3
     - Two completions of one stream in consecutive cycles, or a completion
       beside the allocator's load or write-back of that stream, read the
       stream macro before the earlier write lands. Credits are lost or
       returned twice, and a new turn loads its counts too late for the
       six-cycle figure
     - Serious
     - An ordered read-modify-write pipeline for loads, write-backs and
       completions, forwarding on the stream number, with the held state
       decided at its update stage and the pending sum forwarded to a new
       turn. One pipeline serves both macros (row 3 of the review of the
       changed plan)
     - ``model/alloc_pipeline.m``, ``latency`` (held and newly loaded
       stream), ``races`` (alternating streams), ``pool_stress`` (every
       credit and tag back once at the end)
   * - 4
     - With ``NUM_TAGS/16`` slots, each held for a round trip, full rate at
       5 us needs 4 KB turns, and 1,500-byte turns give 18.75 GB/s
     - Serious
     - ``NUM_TAGS/4`` slots and a quantum of at least 1 KB. The specification
       states the slot and single-queue rate bounds
     - ``workload`` (completions 5 us after their writes), ``splits``
       (turns of about 1 KB)
   * - 5
     - A single next-free candidate gives one tag to back-to-back grants. The
       second entry overwrites the first and the turn never closes
     - Serious
     - Two candidates from registered state, the first free tag and the
       first free tag other than that
     - ``model/alloc_pipeline.m`` (one candidate kept as a switch and shown
       to fail), ``latency`` (two back-to-back grants), ``pool_stress``
   * - 6
     - A turn whose first grant fails has no completion to close it, so its
       slot and in-flight flag leak and the block stops after the slots run
       out. A turn whose last write completes before it ends also never
       closes
     - Serious
     - A turn closes when it has ended and nothing is outstanding, tested at
       its end and at each completion. A zero-write close frees the slot and
       re-arms without moving ``head``. The arbiter picks only while a slot is
       free
     - ``pool_stress``, ``races`` (``pb_req_ready`` low for longer than the
       round trip in mid-turn)
   * - 7
     - With every tag out, over-subscribed caps and many backlogged queues, a
       stream's one attempt a round can miss every freed tag, so progress
       has no bound
     - Serious
     - Waiting streams in closed batches reserve tags (row 3 of the second
       review). Credit limit of at least four credits
     - ``model/pool_messages.m``, ``pool_stress`` (every stream within the
       specification's bound)
   * - 8
     - After a core reset alone, initialisation (2.56 us) ends before the
       round trip, so old completions free tags and credits of new writes,
       and old packet buffer beats land in the staging buffer
     - Serious
     - 3-bit reset epoch in the link tag, kept through the core reset. Old
       completions and beats with no read outstanding are dropped and
       counted. The packet buffer read port is reset with the core and
       returns nothing for old requests
     - ``core_reset`` (completions due after initialisation), ``errors``
       (wrong epoch, free tag, tag beyond the pool)
   * - 9
     - An error completion in mid-turn is passed over when the turn's last
       completion moves ``head`` to its end, and the queue is re-armed
     - Serious
     - The tag entry keeps the write's block index, the slot keeps the
       lowest failed write, the close moves ``head`` to its start and does
       not re-arm, and the open refuses an errored queue
     - ``errors`` (two failures in one turn, the later completing first,
       and a failure on a turn's first write)
   * - 10
     - Rewriting a ring while its turn is out blocks the queue or opens a
       second turn, and the old close writes a ``head`` outside the new ring
     - Serious
     - The in-flight flag is read-only. Ring fields are written only while
       the queue is disabled and not in flight, and other writes are refused
       and counted. A close of a disabled queue writes ``head`` and does not
       re-arm
     - ``reconfigure``
   * - 11
     - Four 256x64 macros hold 1,024 one-word entries, so ``NUM_TAGS`` above
       1,024 aliases entries and returns credits to the wrong stream
     - Serious
     - Two 32-bit entries a word, written by read-modify-write, so 2,048
       entries serve 512 to 1,536 tags
     - ``make bench_1536``, which builds and runs the testbench at
       ``NUM_TAGS`` = 1,536 (all eleven runs pass in run bench-range)
   * - 12
     - M8 is horizontal like the cell rails and the SRAM M4 stripes, so with
       nothing vertical below M8 most rails float
     - Serious
     - Via stacks from each rail and SRAM stripe to vertical M9 straps, at
       most 8.36 um apart for each net, tied by M8
     - Sign-off grid check (passed in runs signoff-1, pass-2 and
       signoff-4), the floorplan check (no strap on M2 to M7), and the static
       drop check, which missed at 17.4% on ``VDD`` and 8.2% on ``VSS`` at the
       SRAMs in pass-2 and passes in signoff-4 (1.36% on ``VDD``,
       1.66% on ``VSS``, 0.21% on ``VDD_PLL``)
   * - 13
     - A configuration write, or a ``refclk`` reset that restores it, relocks
       the PLL under a running core. After scan the register holds shift
       data
     - Moderate
     - Lock low resets the core, the model holds the clock low while
       unlocked, and the PLL sees its reset configuration in test mode
     - ``refclk_reset`` (PLL reconfiguration, then a ``refclk`` reset that
       restores the configuration, with traffic after each)
   * - 14
     - 52% held only before hold buffers, the tree, taps and repair, which
       add 15 to 25%
     - Moderate
     - 52% is measured on the routed database, and the outline (about 319 um
       by 213 um) is fixed at RTL freeze from the first full pass
     - The project's utilisation check on the routed database (52.19% in
       pass-2, within 51% to 53%), and in CI on the placed design
   * - 15
     - The locked size of 96,000 cells with the size check's factor of 1.5
       lets 144,000 through
     - Moderate
     - None. The figure is a ceiling at twice the estimate, because synthesis
       settings alone move the count by half. Each synthesis reports its
       count against the estimate of 48,000
     - The synthesis records in runs/ (synth-first at 146,469 cells,
       place-c at 89,178, pass-2 at 90,066)
   * - 16
     - No port carried ``head`` out, so the queue manager could learn it only
       by polling registers
     - Moderate
     - West head channel (``qm_head_valid``, ``qm_head_ready``,
       ``qm_head_data``) sending each close's queue and ``head``
     - All runs check each head update against the reference model,
       ``backpressure`` holds ``qm_head_ready`` low

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 30 25

   * - #
     - Failing case
     - Severity
     - Decision
     - Covered by
   * - 1
     - A completion one cycle behind its stream's write-back is merged into
       registers that have already been copied, so the credits never reach
       the macro and the stream stops for good
     - Serious
     - The held state changes in pipeline order at the update stage. It
       starts when the load passes and ends when the write-back passes, and
       later completions update the macro word by forwarding
     - ``model/alloc_pipeline.m`` (the old rule kept as a switch and shown
       to fail), ``latency``, ``pool_stress``
   * - 2
     - The block has no clock output, so the neighbours' 800 MHz clock has an
       uncontrolled phase. A controller clock 300 ps late leaves 138 ps for
       the 245 ps ready path while sign-off still passes
     - Serious
     - Output ``clk_core_out``, taken after the test mux from a branch
       balanced with the port registers, constrained against them and
       named as the neighbours' clock in the integration notes
     - Run views-1 on pass-2, where ``clk_core_out`` left 414 ps ahead of
       the north port registers' mean at SS with the TritonCTS tree, and the
       read-back of signoff-4's views, where it leaves 1.4 ps ahead of that
       mean at SS (0.2 ps ahead at TT, 0.1 ps after it at FF). Sign-off port
       skew 40.1 ps at SS against 62.5 ps (116.5 ps in pass-2). All bench runs
       clock the neighbours from it
   * - 3
     - The waiting bits reserve no tags. A stream with many queues takes each
       returned tag and sets its bit again, so a stream with one queue can
       starve and the stated bound is false
     - Serious
     - Waiting streams in closed batches. Only the current batch counts in
       ``W`` and may use reserved tags, new waiters join the next batch, and
       a stream leaves when its waiting queue is disabled or errored
     - ``model/pool_messages.m`` (the plain bits kept as a switch and shown
       to fail), ``pool_stress``, ``batches`` (one stream waiting in the
       current batch and one in the next)
   * - 4
     - A queue enabled with bytes already owed and no turn in flight is
       never armed, because only doorbells and closes arm
     - Serious
     - The register operation that sets the enable or clears the error flag
       also arms the queue when it is enabled, error-free, owes bytes and
       has no turn in flight
     - ``reconfigure`` (enable with bytes owed and no doorbell, doorbell
       before the first enable)
   * - 5
     - A core reset in the middle of a write leaves the transaction layer
       expecting beats, so the next write's beats complete the old one
     - Serious
     - Output ``core_reset``. The transaction layer discards incomplete
       writes and unmatched headers or beats when it rises, and still
       completes whole writes. The packet buffer read port also takes it as
       its reset
     - ``core_reset`` (reset while a write's beats cross the north pins)
   * - 6
     - A credit-limited queue carries unspent deficit every turn until the
       field overflows after about 0.1 s, and the queue then stops for
       thousands of turns
     - Serious
     - A refused grant caps the deficit carried forward at one quantum.
       The deficit and block-index fields are sized from that cap
     - ``races`` (credit-limited streams taking turns, then given credits so
       that the carried deficit shows)

Review of the changed plan
==========================

The review found no fault in arming on enable or error clear, in the deficit
cap, or in the pin counts.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 30 25

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Software clears the enable of a queue while its turn is open and the
       stream is in no batch. The turn is then refused for want of a tag and
       joins a batch for the disabled queue, which never takes another turn.
       The batch never empties and a tag stays reserved for good
     - Serious
     - Every close that does not re-arm its queue because the queue is
       disabled or errored sends a release, besides the ``Q_CONTROL`` write
       that clears the enable
     - ``model/pool_messages.m`` (no release on stop kept as a switch and
       shown to fail), ``pool_stress``, ``reconfigure``, ``batches`` (the
       current stream's queues disabled and enabled again)
   * - 2
     - ``rst_n`` pulses while a ``Q_CONTROL`` write of 1 is in flight. The
       core replays the write after initialisation and enables the cleared
       queue, whose ring base, PASID and stream are zero, so the next
       doorbell writes to peer address 0 in PASID 0
     - Serious
     - Sticky ``STATUS[4]``, set by every core reset and cleared by writing
       1. While it is set, every queue and stream window write is refused and
       counted. An access in flight across the reset is acknowledged after
       initialisation without being performed. Software clears the bit after
       initialisation and before it programs the block
     - ``core_reset`` (a ``Q_CONTROL`` write in flight across the reset,
       and window writes before ``STATUS[4]`` is cleared)
   * - 3
     - With one stream pipeline for each macro, the load of a stream in one
       macro passes the update stage before the write-back of the stream
       held in the other, so the write-back writes the new stream's counts
       into the old stream's word and its returns then underflow
     - Serious
     - One ordered pipeline serves both macros, with bit 7 of the stream
       selecting the macro, so loads, write-backs, returns, releases and
       register operations keep one order
     - ``model/alloc_pipeline.m``, ``latency`` (another stream's load behind
       the write-back), ``races``, use counts zero at the end of every run
   * - 4
     - A write-back and the next load of the same stream enter ahead of a
       credit return, which then passes the update stage in C6, and the new
       turn's first grant is refused although the credits came back six
       cycles earlier
     - Moderate
     - Credit returns have priority at the pipeline entry, so a return enters
       in C3 and a grant sees it in C5
     - ``latency`` (held and newly loaded stream, doorbell offsets around
       the completion)
   * - 5
     - The returned tag is the only free one and another stream waits in the
       current batch (``W`` = 1). A turn of the completing stream opened six
       cycles later is refused, against the six-cycle statement
     - Moderate
     - The statement holds when the stream is in the current batch or more
       than ``W`` tags are free, and says so
     - ``latency`` (no stream waiting, ``W`` = 0)
   * - 6
     - ``S_CREDIT_LIMIT`` of the held stream is raised from 4 to 8. The write
       reaches only the macro word, so the running turn is still refused,
       and the write-back then restores the old limit
     - Moderate
     - Register operations follow the held rule. A write to a held stream's
       limit or cap reaches the allocator's registers and is carried by the
       write-back, and a read sees the registers
     - ``reconfigure`` (the held stream's limit lowered and then raised
       during a turn, with ``S_CREDITS_USED`` read)
   * - 7
     - A stream is refused while ``W`` = 0 and joins the next batch. The
       current batch is already empty, so read literally it never empties
       again and the stream never becomes current. The documents also
       differed on whether a grant removes a stream from the next batch
     - Moderate
     - When the current batch is empty and the next is not, the next becomes
       current in the following cycle, also when ``W`` = 0. Any grant removes
       the stream from whichever batch holds it
     - ``model/pool_messages.m``, ``pool_stress``, ``batches`` (the next
       batch made current when the current one is released)
   * - 8
     - ``clk_core_out`` leaves at the north edge, and the packet buffer and
       queue manager take it through several hundred micrometres of chip
       routing, which comes out of the south and west budgets while the
       block's own timing still passes
     - Moderate
     - No change in the block. The integration notes require the chip's
       distribution to each neighbour's interface registers to arrive within
       the port skew window around the block's mean port-register arrival,
       with the window given by the block's timing model
     - Run views-1 on pass-2 (``clk_core_out`` 414, 361 and 433 ps ahead of
       the north, south and west port registers at SS, and no core-clock
       path in the timing model), and the read-back of signoff-4's views
       (1.4, 24.6 and 16.3 ps ahead of those means at SS), with the
       rule in the integration notes. The chip's distribution stays with chip
       integration
   * - 9
     - The block's share of the round trip was given as about 10 cycles,
       while the last beat of a write leaves ``L + 13`` cycles after its
       grant. If the transaction layer itself takes 5 us, 1,024 tags hold
       full rate only up to ``L`` = 78, not 112
     - Moderate
     - The tag hold is stated exactly as ``X + L + 18 + N``. The 5 us of the
       requirements counts from the grant until the tag is grantable again,
       and the packet buffer latency limit of 78 cycles for a 5 us
       transaction layer is stated
     - ``workload`` (completions 4,000 cycles after their writes, 51.2 GB/s)
   * - 10
     - The proof claimed that ``F - W`` never falls while a batch is current
       (a grant outside the batch at ``F`` = 3, ``W`` = 1 lowers it), counted
       the bound from the first refusal (a stream refused for credits does
       not join), and left out the time from the last completion to the
       queue's re-arm
     - Minor
     - The proof uses only that ``F >= W`` is kept once reached, counts from
       the refusal at which the stream joins, states the later start for
       credit refusals and releases, and puts the close-to-arm latency in
       ``T``
     - ``pool_stress`` (every stream granted within ``2 (T + R)``)
   * - 11
     - The message model that covers the batches and the release was not
       described, so its coverage could not be judged
     - Minor
     - The specification describes it like the pipeline model, with sizes,
       properties, runs, rejected variants and what it leaves out
     - ``make model``
   * - 12
     - Eight ``rst_n`` pulses during initialisation wrap the epoch in about
       40 cycles, so a completion of a write from before them, returned
       within the normal round trip, retires a new write with the same tag
     - Minor
     - The epoch advances when memory initialisation completes, so aliasing
       needs eight completed initialisations, at least 20.48 us
     - ``core_reset`` (a second reset during initialisation, and the epoch
       of the headers after it)
   * - 13
     - The builder never grants in consecutive cycles, so the second
       free-tag candidate is never taken and the one-candidate trace cannot
       be built at the ports
     - Minor
     - The candidate is kept, because the plan requires it and a faster
       builder would otherwise wait a cycle after each grant. The
       specification says that the trace is not a testbench case
     - ``model/alloc_pipeline.m`` (one candidate kept as a switch and shown
       to fail), ``latency`` (two grants of one turn take different tags)
   * - 14
     - The delay of an access after a ``refclk`` reset and the cost of a
       turn were given only as "about", so the progress bound could not be
       computed
     - Minor
     - An access after a ``refclk`` reset is served as if raised six
       ``refclk`` cycles later. ``T`` and ``R`` are given as formulas, with
       a turn of ``n`` requests costing at most ``2n + 8`` cycles
     - ``refclk_reset`` (read in the first ``refclk`` cycle after the
       reset), ``pool_stress``
   * - 15
     - All 256 turn slots are busy, but the free-slot search pads the busy
       bits to 512 before it inverts them, so slot 256 reads as free. A turn
       opens into a slot that no register decodes, never closes, and leaves
       its queue in flight for good
     - Serious
     - The busy bits are inverted at the slot count and then padded with
       zeros. This case was found by the ``pool_stress`` run, not by the
       review
     - ``pool_stress``, which fills every slot, and ``workload`` (exactly
       ``NUM_TAGS/4`` turns open with completions held)

Turn-slot read pipeline review
==============================

The change that splits the completion unit's turn-slot read into a read
stage over groups of 16 slots and a gather stage, so that a close is offered
one cycle later, was reviewed with the release fix in the pool allocator that
came with it. It was reviewed against the requirements, the plan, the
specification and the interface specification by reviewers who had no part
in the change. The review found no fault in the forwarding for any pair of
operations up to three cycles apart on one slot, on two slots of one group or
on two groups, in the groups at ``NUM_TAGS`` of 512, 1,020, 1,028 and 1,536
(the middle two with a partial last group), in the close latency of five
cycles after ``slot_end`` and C8 after a completion at the pins, in the
six-cycle latency of tags and credits, which does not pass through the slot
pipeline, in a core reset in mid-operation, in the clock gates of the group
registers in scan (synthesis gates the copies of ``slot[3:0]`` as well), or in
the release fix, which covers two releases of one stream in consecutive
cycles, a release next to a load of that stream and a release of the held
stream. All eleven testbench runs pass on the changed RTL at 512, 1,024 and
1,536 tags (``workload`` at 51.2 GB/s at 1,024 tags), and so do the
four-state reset simulation and a random testbench of the completion unit
alone, kept outside the repository, which fails when any one of the three
forwarding paths is removed. The testbench itself, with the gather stage's
forwarding from the write stage or from the post stage removed, fails in
``races``, ``splits``, ``backpressure`` and ``pool_stress``. Routed timing of
the changed RTL has not been run.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 30 25

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The Progress bound still gives the close-to-arm latency ``A`` as 11
       cycles. The last completion of a turn at the pins in C0 now has its
       close offered in C8, its arm in stage d of the context store in C13
       and its bitmap set written in C18, 12 cycles after C6. In the
       ``latency`` run a completion in core cycle 7,306 closes queue 61, whose
       close is offered in cycle 7,314 and whose arm reaches the bitmap in
       cycle 7,324, where the RTL before the change wrote it in C17. ``T``
       is therefore one cycle short and the bound ``2 (T + R)`` two
     - Minor
     - The Progress bound gives ``A`` as 12 cycles plus the queued terms, so
       ``T = X + L + 31 + N`` when no close waits ahead. The bound of
       ``pool_stress`` allows 64 cycles for ``L + 19 + A`` and still covers it
     - The specification's stage tables, ``pool_stress`` (every stream
       within ``2 (T + R)``)
