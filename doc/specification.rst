=========================
yangtze-psr specification
=========================

yangtze-psr is the PASID-tagged peer stream requester of a 400G CXL SmartNIC,
one instance for each x16 host port. It turns per-queue byte rings in the
packet buffer into unordered-I/O (UIO) memory writes to rings in peer memory,
each write prefixed with the PASID of its queue. It holds 2,048 queues mapped
onto 256 streams and sustains one 64-byte beat a cycle at 800 MHz
(51.2 GB/s). It is implemented flat in ASAP7 with 20 SRAM macros and a
black-box PLL (``pll_800m``). The top module and sign-off level is
``yangtze_psr``, with one parameter, ``NUM_TAGS`` (default 1,024, legal 512 to
1,536 in steps of four), which sets the number of outstanding writes.

The ports, formats and registers, and the outcome wherever requests meet, are
given in the interface specification (*yangtze-psr interface*). This document
gives the design behind them, its sizes and its physical plan. The testbench's
reference model (``tb/psr_ref_model.sv``) is written from both documents.

Operation
=========

Each queue owns a ring of 4 KB to 16 MB in peer memory, in the address space
of its PASID, and a ring of the same bytes in the packet buffer. ``head`` and
``tail`` are byte offsets modulo twice the ring size, so a full ring and an
empty one differ. The queue manager reports new bytes by doorbell, which
moves ``tail``. The block reads the owed bytes from the packet buffer and
writes them to the peer, and ``head`` advances only over bytes whose writes
have all completed. ``head`` therefore always marks a completed prefix of the
ring, and every close reports it on the west head channel.

Service is given in turns. A turn serves one queue and is charged against its
deficit, in the manner of deficit round-robin with a quantum of at least
1 KB. A turn takes a turn slot, starts at ``head``, and cuts the bytes up to
the tail it sees at its opening into writes of at most 256 bytes that never
cross a 256-byte boundary. Each write takes a tag from the shared pool and
one credit of its stream for each 64-byte block it spans, both in one grant.
A turn ends when its budget is spent, when no bytes are owed, or at the first
refused grant. It closes once it has ended and its last write has completed.
The close moves ``head``, frees the slot and the queue's in-flight flag, and
re-arms the queue if it still has bytes to send.

A queue has at most one turn in flight. The arbiter picks only while a slot is
free, and a pick that finds the queue disabled, errored, empty or already in
flight is dropped without taking a slot. Error completions stop a queue at its
first failed write until software clears the error flag.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Module
     - Job
     - Memories
   * - ``psr_doorbell``
     - West pin stages, doorbell queue, head update channel
     -
   * - ``psr_context_store``
     - Queue context. Serialises every read-modify-write of a context word
       per bank (doorbell, open, close, register operation) with forwarding
       between back-to-back operations on one word
     - 8 x ``fakeram_256x128``, bank ``queue[2:0]``, word ``queue[10:3]``
   * - ``psr_drr_arbiter``
     - Two-level search for the next armed queue after the last one served,
       deficits and quanta
     - ``fakeregfile_64x64`` (active bitmap, rows 0 to 31),
       ``fakeram7_2048x39`` (quantum and deficit)
   * - ``psr_request_builder``
     - Cuts turns into writes, asks for grants, writes tag entries, builds
       headers, writes back deficits
     -
   * - ``psr_pool_allocator``
     - Current stream's counts in registers, one-cycle grant, free-tag map
       with two candidates, waiting batches, ordered stream pipeline
     - 2 x ``fakeregfile_128x64`` (streams 0 to 127 and 128 to 255)
   * - ``psr_tag_table``
     - Outstanding-tag entries, written through a short queue that yields to
       completion reads and forwards to them
     - 4 x ``fakeram_256x64``, two 32-bit entries a word
   * - ``psr_completion``
     - North completion pin stage, epoch and outstanding checks, turn slots
       with one shared update pipeline, closes, counters
     -
   * - ``psr_staging``
     - South request and response pin stages, staging buffer, aligner
     - 4 x ``fakeram7_64x256``, even and odd banks of 64 entries, each two
       macros wide
   * - ``psr_cxl_tx``
     - North header and data output stages, enabled by the north readies
     -
   * - ``psr_reg_port``
     - Register port on ``refclk``, ``PLL_CONFIG``, selects, crossing to the
       core
     -
   * - ``psr_reg_core``
     - Core side of register accesses, counters, status
     -
   * - ``psr_clock_reset``
     - Test clock muxes, reset synchronisers, reset flop of each unit,
       epoch, memory initialisation
     -
   * - ``pll_800m``
     - 100 MHz to 800 MHz PLL, black box
     -

Some units keep parts in modules of their own: ``psr_free_tags`` (free-tag
map and candidates), ``psr_aligner``, ``psr_tx_stage`` (an output stage with
its ready-enabled pin register), ``psr_tx_bank`` (a gated register bank),
``psr_ctx_fifo`` (the small queues of the west units), ``psr_clock_mux`` and
``psr_reset_pipe`` (the reset flop of one unit).
SRAMs, clock gates and synchronisers are used only through wrappers
(``psr_sram_*``, ``psr_regfile_*``, ``psr_clock_gate``, ``psr_sync``,
``psr_reset_sync``). Each register bank with an enable is clocked through a
``psr_clock_gate``, and the only flops with an asynchronous reset are those of
``psr_reset_sync`` and ``psr_reset_pipe``.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - Macro
     - Count
     - Size (um)
     - Contents
   * - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - Queue context: ``ring_base[47:12]``, ``size_code``, ``tail``,
       ``head``, PASID, stream, enable, error, in flight
   * - ``fakeram7_2048x39``
     - 1
     - 20.33 x 166.6
     - Quantum (12 bits, 64-byte units) and deficit (21 bits, signed bytes)
       of each queue
   * - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28.0
     - Active bitmap, one row of 64 queues for each of 32 groups
   * - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.6
     - Stream words: credit limit, tag cap, credits and tags in use
   * - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - Tag entries, bank ``tag[1:0]``, word ``tag[9:2]``, half ``tag[10]``
   * - ``fakeram7_64x256``
     - 4
     - 33.25 x 46.8
     - Staging buffer, 128 entries of 64 bytes

A tag entry holds the stream (8 bits), the credits (3 bits), the turn slot
(9 bits) and the 256-byte block index of the write within its turn (12 bits).
Two entries share a 64-bit word, so the four macros hold 2,048 entries and
serve any ``NUM_TAGS`` up to 1,536. Rows 32 to 63 of the bitmap macro are
not used.

The two-port macros return the old word when a read and a write of one
address fall in the same cycle, so each user forwards. The kit's fakeram
models OR a write into the word, so the project simulates all six macro kinds
with its own models (``models/``), which write normally and hold the read
data between reads.

After a core reset all SRAMs are cleared in 2,048 cycles, one word of each
macro a cycle at the address ``init_addr`` modulo its depth. The 2048x39 sets
this time.

Pipeline
========

Data path
---------

The data path runs south to north. Entry ``e`` of the staging buffer lies in
bank ``e[0]`` at row ``e[6:1]``, and each bank is two ``fakeram7_64x256``
wide. The builder reserves a write's staging entries, an aligner descriptor,
a packet buffer request slot and a header slot when it raises the grant
request, and gives them back if the grant is refused. A beat therefore never
arrives without space, and the response needs no ready. Beats are registered
at the south pins and written in order at the write position. A beat that
arrives while no beat is expected is dropped and counted.

The read side reads entries in write order. A bank does at most one read or
one write in a cycle. When an arriving beat falls in the bank being read, it
waits in a one-entry write skid, and the read and write positions settle at
opposite parity after the first such collision. The aligner rotates each beat
down by ``o[5:2]`` DW lanes, where ``o`` is the first offset of the write, and
merges it with the next beat of the same write, so output beat ``j`` takes the
low lanes from packet buffer beat ``j`` and the rest from beat ``j + 1``. A
write has one output beat fewer than packet buffer beats when its bytes fit,
and its last packet buffer beat then emits nothing. An entry is released when
the aligner commits its beat. An arriving beat is committed only when the
north data stage has room for the beat it completes. Otherwise it is read
again, so no beat is lost or sent twice.

Each north channel ends in a stage of skid slots (two for data, four for
headers) and a pin register. The pin register's clock gates are enabled by
``ready || !valid || !rst_n``, so a transfer loads the next slot at the same
edge, and a ready that falls in cycle ``t`` stops the load at the end of
``t``. The data stage has 17 gates of 32 flops (512 data bits, last and
valid). The ready pin also feeds one flop, from which the control logic
rebuilds whether the pin register took its slot, and nothing else sees it.
The output flops form a compact band under the north pins with the ready pins
at its middle. This path is the block's most critical input, with about
245 ps from pin to gate enable at the slow corner. The packet buffer request
stage is built the same way, so ``pb_req_ready`` also reaches gate enables,
within its 560 ps budget.

Packet buffer latency
---------------------

The packet buffer latency ``L`` is counted from the edge at which a request
transfers to the edge at which its first beat is sampled (``L = 1`` for a beat
driven in the next cycle). Counted from the edge that sets the grant request,
the request transfers at edge 5, and beat ``k`` is sampled at ``5 + L + k``,
written at ``7 + L + k``, read at ``8 + L + k`` and released at ``9 + L + k``.
At one beat a cycle with four-beat writes, the mean occupancy is
``L + 10.5`` entries, and up to three more stand reserved because a new
write needs four free entries. Full rate therefore needs
``L + 13.5 <= 128``, or ``L <= 114``. The unit testbench holds full rate up
to ``L = 113`` with 4 KB turns and ``L = 112`` with 1 KB turns, a third of
them misaligned. The specification's figure is 112 cycles. A longer latency
only lowers the rate. The tag pool sets a lower limit when the transaction
layer's own latency takes most of the tag hold (Rate bounds).

Context store and arbiter
-------------------------

Control runs west to east and back. The doorbell pin stage registers
``qm_db_valid``, ``qm_db_ready`` and the used bits of ``qm_db_data``, and
pushes each transfer into a four-entry queue one cycle later. ``qm_db_ready``
is held high while that queue has room for the doorbell in the pin stage and
one more, so it falls only when the context store stalls.

The context store is one in-order pipeline that takes one operation a cycle
from four sources, in the priority close, open, register operation,
doorbell. Closes and register operations come at most every other cycle and
picks at most every five, so doorbells are not starved.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Cycle
     - Stage
     - Work
   * - 0
     - select
     - Choose the source
   * - 1
     - a
     - Read bank ``queue[2:0]`` at word ``queue[10:3]``, unless the queue
       matches an operation in b or c
   * - 2
     - b
     - Read data registered, forwarding selected
   * - 3
     - c
     - Forward from d or e, check and modify
   * - 4
     - d
     - Write the word. Arm, head update, release, register response or
       failed pick
   * - 5
     - e
     - Copy of d, kept for forwarding

Every operation on one queue therefore takes effect in the order it enters
stage a and sees the full effect of every earlier one. A read of a bank that
stage d is writing waits one cycle. The side effects that must not be lost
(arms, head updates and releases) are checked for queue space before an
operation enters. The context word holds ``ring_base[47:12]``,
``size_code``, ``tail``, ``head``, the PASID, the stream, and the enable,
error and in-flight flags, in 121 of its 128 bits.

The open checks that the queue is enabled, free of error, owes bytes and has
no turn in flight, and sets the in-flight flag. A doorbell arms only a queue
that is not in flight, and the close re-arms the queue when it clears the
flag. A doorbell that enters between a pick and its open can arm the queue
again. The open still succeeds, and the later second pick finds the queue in
flight and is dropped without a slot.

The arbiter keeps a 32-bit summary of non-empty bitmap rows in flops, the
bitmap rows in the 64x64 macro (row ``queue[10:6]``, bit ``queue[5:0]``), a
search position after the last pick, one candidate and one pick in flight.
Bitmap sets, searches and revokes pass through an in-order read-modify-write
pipeline on the two-port macro, which forwards from the three rows written
less than four cycles earlier. A search finds the first non-empty group at or
after the search position, takes the lowest armed queue at or after the
position in that row, and clears its bit. The candidate's quantum and deficit
are then read from the 2048x39, and the budget ``D + 64*max(Q, 16)`` is held
with it. A set that lands between the search position and a waiting
candidate revokes the candidate, so picks follow exact queue order from the
last pick for each queue whose arm has been written.

The deficit memory serves one operation at a time, in the priority
initialisation, deficit write-back, candidate fetch, register operation. A
write-back takes four cycles and is seen by all later picks. It also
corrects the budget of a pick already in flight, which matters when a close
reaches the context store before its turn's write-back.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Interval
     - Cycles
   * - Pick accepted to ``open_valid``
     - 4, up to 7 behind a close or a bank stall
   * - Open accepted to the next pick, candidate ready
     - 1
   * - Search issue to candidate, with fetch
     - 7
   * - Successive opens, or a failed open
     - 5
   * - Doorbell at the pins to ``open_valid``, idle block
     - about 18, counted from the stages

Turns and grants
----------------

The builder holds the current turn and one waiting turn, which it accepts
from the context store while the current one runs. An open is accepted when
no turn waits and ``slot_available`` is high, and ``slot_open`` follows one
cycle later. ``slot_available`` is low in the cycle after each ``slot_open``,
so at most one turn opens every two cycles. When the waiting turn becomes
current, the builder raises ``load_valid`` and waits for ``loaded``.

The builder cuts the next write while the current one is requested, so a
granted write is followed by the next request two cycles later. It reserves
the write's staging entries, an aligner descriptor, a request slot and a
header slot in the cycle before the request, and asks for a grant only while
``loaded`` and ``tt_wr_ready`` are high. The grant is answered in the same
cycle from registered allocator state, and a granted write's tag entry goes to
the tag table in that cycle. In the next cycle the builder counts the write in
its slot, advances the issue position and the deficit, and registers the
header and the packet buffer request. The turn ends in that cycle when the
grant was refused, no bytes remain or the deficit is spent, and
``slot_end``, ``turn_done`` and the deficit write-back are issued together.
The next turn's ``load_valid`` rises one cycle later at the earliest.

Both stream macros are served by one ordered read-modify-write pipeline, with
a read, an update and a write stage and forwarding on the stream number. Bit 7
of the stream selects the macro. The allocator's loads and write-backs, the
credit returns, the releases and the stream register operations enter it one
a cycle, so all of them keep one order whichever macro they use. A credit
return has priority at the entry, so it enters in the cycle it is offered.
Every return belongs to an outstanding write, so the other operations can
wait behind returns only while returns arrive in consecutive cycles.

Whether an operation's stream is held in the allocator's registers is decided
at the update stage, and the held state changes there in pipeline order. It
starts when the load passes the update stage and ends when the write-back
passes it. A return for the held stream is merged into the registers. A
register operation on the held stream reads and writes the registers, so a
new credit limit or tag cap applies to the next grant of the running turn,
and a read of the use counts includes every grant of that turn. The
write-back's value is taken from the registers at the update stage, so it
carries the limit, the cap and all returns merged before it, and later
returns update the macro word by forwarding. A new turn of a stream takes the
sum still pending in the pipeline by forwarding.

Each grant of a turn updates the allocator's registers, so back-to-back
grants to one stream see each other. Two free-tag candidates are kept from
the registered map, the first free tag and the next free tag after it, and a
grant takes the second when the first is the tag granted in the previous
cycle.

Completions and closes
----------------------

The tag table is single-ported. Each bank queues up to two entry writes,
each a read of the word and a write of the merged word in the next cycle. A
completion read always takes the bank, abandoning a merge in progress, which
is repeated later. A completion read is compared with all queued entries, and
a hit returns the queued entry, so a completion that arrives before its entry
is written still finds it. ``tt_wr_ready`` is low unless each bank queue can
take an entry, so a grant does not wait for a particular bank.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Cycle
     - Stage
     - Work
   * - C0
     - pins
     - ``cxl_cpl_valid``, ``cxl_cpl_tag`` and ``cxl_cpl_status`` registered,
       with ``cxl_cpl_ready`` from a flop
   * - C1
     - check
     - Epoch compared, tag table read, free-map bit looked up
   * - C2
     - retire
     - Entry available. An outstanding tag is freed in the map, and its entry
       is queued for the credit return and the slot update. Otherwise the
       completion is dropped and counted
   * - C3
     - return
     - Credit return enters the stream pipeline. The slot update is counted
       in the open turn's register or enters the slot pipeline
   * - C4
     - update
     - Return merged into the allocator's registers or the macro word
   * - C5
     - grant
     - Tag offered to a grant
   * - C6
     - grant
     - Credits grantable, for the held stream and for a stream loaded next

A grant in C5 already sees the returned credits, which leaves one cycle of
slack against the six-cycle figure. The figure says when the tag and credits
are back in the pool. Whether a given turn may take the tag also depends on
the waiting batches: a stream outside the current batch is refused while ``W``
or fewer tags are free (see Pools and progress).

A tag is outstanding when its epoch matches, its map bit is clear, it is below
``NUM_TAGS``, and it is not the tag retired in the previous cycle. The last
test catches a repeated completion one cycle behind the first, which would
read the map before the first one's free lands. Retired entries wait in one
four-entry queue that is read twice, by the credit return and by the slot
update, each with its own read pointer. ``cxl_cpl_ready`` for the next cycle
is high only while neither reader will have more than one entry left, because
three completions can still arrive after ready falls. With both readers free
the queue holds at most one entry for each, so the pins take one completion a
cycle.

There are ``NUM_TAGS/4`` turn slots. Each keeps its fields in flops but has
no arithmetic of its own. A slot has a bank written at the open (queue,
``head[24:8]``, ``size_code``), a state bank (outstanding count, error flag,
written flag and position) and a busy and a parked flag, 72 flops in all,
with a clock gate for each bank and one for the flags. The free-slot search
inverts the busy bits at the slot count before it pads them to its 512-leaf
tree, so slots beyond ``NUM_TAGS/4`` never read as free.

The turn being issued is counted in one register and not in its slot,
because the builder issues one turn at a time. Each granted write increments
its count, a completion of that turn decrements it as it leaves the queue,
and an error completion records its block index when it is the turn's first
error or lower than the one recorded. At ``slot_end`` the count, the lowest
failed block or the end offset, and whether the turn wrote at all are written
into the slot as a turn-end operation.

Every other slot update passes through one pipeline shared by all slots, one
operation a cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - Work
   * - enter
     - A turn end enters at once, because the builder cannot wait. Otherwise
       a parked close enters while the close stages are empty, and otherwise
       the oldest queued completion of an ended turn
   * - read
     - The slots form groups of 16, ``NUM_TAGS/64`` rounded up (16 groups at
       1,024 tags). Each group selects one member by its own copy of
       ``slot[3:0]``, loaded only for an operation in that group, and the
       addressed group registers its result. The slot number is compared
       with the operations in the compute and write stages for forwarding
   * - gather
     - The addressed group's result is selected. The state is taken from the
       write stage, else from the state written in the previous cycle, else
       from the group result, because the read missed both writes
   * - compute
     - The state is taken from the write stage when the operation just ahead
       used the same slot, else from the gather stage. The operation is
       applied, and a close is decided when the count reaches zero or the
       operation is a parked close
   * - write
     - The state is written back to the slot. A close that finds the close
       stages full sets the slot's parked flag and enters again later
   * - form
     - Close fields formed, one cycle after the compute stage
   * - output
     - ``close_valid`` and the close fields in registers

A turn-end operation with a count of zero closes the turn at once, which
covers a turn without writes and a turn whose last write completed before it
ended. Otherwise the completion that brings the count to zero closes it. A
close is offered five cycles after ``slot_end`` and, for a completion at the
pins in C0, in C8 at the earliest. One close a cycle leaves while
``close_ready`` stays high, and the slot is freed when the context store
takes the close.

.. list-table::
   :header-rows: 1
   :widths: 42 18 40

   * - Turn
     - Head moves
     - Close head
   * - No error, at least one write
     - yes
     - ``slot_end_offset``
   * - No error, no write
     - no
     -
   * - Error, lowest failed block 0
     - no
     -
   * - Error, lowest failed block ``i > 0``
     - yes
     - ``((h0[24:8] + i) << 8) & (2*size - 1)``

Head updates enter a four-entry queue in the doorbell unit and then the
output register. ``qm_head_ready`` drives that register's clock-gate enable
and the queue's pop directly, like the north readies.

Pools and progress
==================

Stalls
------

No mix of streams that hold one pool while they wait on the other can stall
the block, for the following reasons.

#. A grant takes a tag and all the write's credits in one cycle, or takes
   nothing. No write therefore exists that holds one pool while it waits for
   the other.
#. A refused grant ends its turn at once. A turn never waits for either pool,
   so the arbiter, the builder and the other streams are not held up by a
   stream that lacks credits or tags.
#. Every granted write gets exactly one completion (an integration rule of
   the interface specification), and each completion returns both the tag
   and the credits without a condition on any pool, slot or turn. Any
   resource held at a given moment is therefore free again within ``T``
   (defined under Progress bound).
#. Waiting batches hold no resource. They only decide which stream may take a
   free tag. A stream stays in a batch only on behalf of one queue that is
   enabled and free of error, because the release takes it out as soon as
   that queue stops. That queue owes bytes, since its turn was refused, and
   the close of the refused turn re-arms it, so it keeps taking turns until
   the stream is granted.
#. A turn that issued no write closes as soon as it ends. A turn that issued
   writes holds its slot for at most ``T`` after it ends. The arbiter, which
   waits only for a free slot, therefore always resumes within ``T``.

The only external hold on progress is ``qm_head_ready``. While the queue
manager keeps it low, closes wait and slots are not freed.

Waiting batches
---------------

Let ``F`` be the number of free tags and ``W`` the number of streams in the
current batch. A stream outside the current batch is granted a tag only when
``F > W``, a member when ``F >= 1``. The batches change as follows:

* A refusal for want of a tag, while the stream is below its cap and has the
  credits, puts the stream into the next batch unless it is already in one.
  A refusal for credits or for the cap never does.
* Any grant takes the stream out of whichever batch holds it.
* A release takes the stream out if it waits on behalf of the released
  queue. The ``Q_CONTROL`` write that changes the enable from 1 to 0 sends a
  release, and so does every close that does not re-arm its queue because
  the queue is disabled or errored. The close is needed because a turn that
  is open when the enable falls can still be refused and join afterwards.
* When the current batch is empty and the next one is not, the next batch
  becomes current in the following cycle. This holds also when a stream joins
  while ``W`` is zero, so such a stream is current one cycle after its
  refusal.

A grant, a refusal and a promotion change the batches at the end of their
cycle, and an ``S_WAITING`` read that reaches the stream pipeline in any later
cycle sees the change.

Progress bound
--------------

``T`` is the longest time from a grant until its tag and credits are
grantable again and the close of its turn has re-armed the queue. ``R`` is
the longest round of the arbiter, from any cycle until every queue armed in
that cycle has opened a turn. In cycles of ``clk_core``, for four-beat writes,

.. code-block:: text

   T = X + L + 19 + N + A
   R = sum over q of (2 n_q + 8) + 5 p + S

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Term
     - Meaning
   * - ``X``
     - Completion latency of the transaction layer, from the cycle in which
       the later of the write's header and last beat transfers to the cycle
       in which its completion transfers
   * - ``L``
     - Packet buffer latency, as defined under Pipeline
   * - ``N``
     - Cycles by which low north readies delay that transfer beyond its
       earliest cycle
   * - ``A``
     - Close-to-arm latency, from the cycle in which the credits are
       grantable (C6) to the cycle in which the arm is written into the
       bitmap. It is 12 cycles, plus two for each close queued ahead of it in
       the context store, every cycle in which the head update queue is full,
       and every cycle in which the bitmap set waits behind a search or a
       revoke
   * - ``q``
     - Each queue armed at the start of the round (2,048 at most), and the
       turn in progress
   * - ``n_q``
     - Grant requests of the turn, granted or refused. Every turn makes at
       least one, because a budget is always positive
   * - ``p``
     - Picks dropped by the open check during the round
   * - ``S``
     - Cycles in which the builder waits for an open, for a free turn slot,
       for room (staging entries, aligner descriptors, request or header
       slots, the tag table queue), or for a load held more than three cycles
       at the stream pipeline's entry

``L + 19`` is derived under Rate bounds. A turn with ``n`` requests makes
them two cycles apart. The last one ends the turn in the next cycle,
``load_valid`` follows one cycle later, ``loaded`` rises four to seven cycles
after the load handshake, and the next request comes one cycle after
``loaded``, so a turn costs at most ``2n + 8`` cycles from its first request
to the next turn's first. Opens come at most every five cycles, and a dropped
pick costs five. ``S`` is zero while fewer than ``NUM_TAGS/4`` turns are in
flight, the north readies are high, ``L`` is at most 112 and no credit
returns arrive in consecutive cycles, except for at most 14 cycles at the
start of a busy period (seven to find and fetch a candidate and seven from
the pick to ``open_valid``). ``A`` and the turn cost are counted from the
units' stage tables and are not measured at the ports.

New members join only the next batch, so ``W`` never rises while a batch is
current. Once ``F >= W`` holds, it keeps holding for as long as that batch is
current. A member's grant lowers both by one, a grant outside the batch needs
``F > W`` and leaves ``F >= W``, a completion raises ``F``, and a release
lowers ``W``. Note that ``F - W`` itself can fall, through a grant outside the
batch while ``F > W``, but never below zero. While ``F < W``, no stream
outside the batch is granted and each member is granted at most once.

Suppose a batch becomes current at ``t1``. At ``t1 + T`` every grant made
before ``t1`` has completed, and every turn that ended before ``t1`` has
closed and re-armed its queue. If ``F < W`` still held then, it would have
held since ``t1``, so at most 256 tags (one for each member) would be
outstanding and ``F`` would be at least ``NUM_TAGS - 256 >= 256 >= W``. From
``t1 + T`` at the latest, ``F >= W`` therefore holds, so ``F >= 1`` while the
batch has members. A member has had no grant since it joined, before ``t1``,
so by ``t1 + T`` it holds no credits and, with a credit limit of at least four
and a tag cap of at least one, can take any write. The queue on whose behalf
it waits was re-armed by the close of its refused turn, also by ``t1 + T``, so
the stream takes a turn by ``t1 + T + R`` and is granted. The batch is
therefore empty by ``t1 + T + R``.

A stream that joins the next batch at ``t0`` waits for the current batch,
which became current before ``t0`` and is empty by ``t0 + T + R``. Its own
batch then becomes current and is empty within a further ``T + R``. A stream
is therefore granted within ``2 (T + R)`` of the refusal at which it joins a
batch. Two cases count from a later point. A stream refused first for
credits or for its cap does not join, so it waits up to ``T + R`` longer, the
time for its writes to complete and its queue to take another turn. A stream
released because the queue it joined for stopped, while another of its
queues is still refused, joins again at that queue's next refusal, and the
bound counts from there.

The plain waiting bit of a single set, without batches, gives no bound. A
stream with many queues takes each returned tag, is refused at once, and sets
its bit again, so a stream with one queue can wait without limit. The pool
messages model shows this case as a counterexample.

Credits alone cannot stall a stream either. A stream refused for credits
holds only credits of its own outstanding writes, which return within ``T``,
and a credit limit of at least four covers the largest write.

Deficits
--------

The deficit written back at the end of a turn is capped at one quantum when a
refused grant ends the turn, and is zero or negative otherwise. The deficit
therefore stays between -255 and ``64*Q`` bytes, at most 262,080 bytes for
the largest quantum (4,095), and a budget is at most twice that. A 21-bit
signed field holds it, and a turn spans at most 2,050 blocks of 256 bytes,
which the 12-bit block index holds. Without the cap, a credit-limited queue
carries 768 bytes more each turn and overflows any field.

Rate bounds
===========

The block moves at most one 64-byte beat a cycle, 51.2 GB/s at 800 MHz. The
other bounds depend on the tag hold ``H``, the time from a grant to the cycle
in which its tag can be granted again.

Counted from the edge that sets the grant request, the grant is made in the
cycle that ends at edge 1, and the last beat of a four-beat write is pushed
into the north data stage at edge ``12 + L`` at the earliest (Packet buffer
latency, under Pipeline). It is loaded into the pin register at edge
``13 + L`` and transfers at edge ``14 + L`` when the ready is high, that is
``L + 13`` cycles after the grant. Its completion transfers ``X`` cycles
later in C0, the tag is offered to a grant in C5 and the credits in C6. The
hold is therefore

.. code-block:: text

   H = X + L + 18 + N

and the block's own share of it is ``L + 18`` cycles, one less than in ``T``
because the credits follow the tag by a cycle.

Full rate needs ``NUM_TAGS`` x mean write >= 64 bytes x ``H``. At 1,024 tags
of 256 bytes, ``H`` may be 4,096 cycles (5.12 us). The 5 us round trip of the
requirements is this hold, counted from the grant until the tag is grantable
again, and 1,024 tags cover it with 96 cycles to spare. If instead the
transaction layer alone takes 5 us (``X`` = 4,000 cycles), the block's share
must stay within 96 cycles, which limits the packet buffer latency to
``L <= 78``. The staging buffer alone would allow 112.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Limit
     - Bound
     - At 1,024 tags, ``H`` = 5 us
   * - Turn slots
     - ``NUM_TAGS/4`` x mean turn / ``H``
     - 256 x 1 KB / 5 us = 52.4 GB/s
   * - Tags
     - ``NUM_TAGS`` x mean write / ``H``
     - 1,024 x 256 B / 5 us = 52.4 GB/s
   * - One queue
     - one quantum / ``T``
     - 1 KB / 5 us = 0.2 GB/s
   * - One stream
     - credit limit x 64 B / ``H``
     - 4 credits: 51 MB/s

Full rate therefore needs turns and writes that are close to their largest
size on average, and at least 250 queues busy with 1 KB quanta. The slots also
bound the tags in flight to ``NUM_TAGS/4`` times the mean number of writes a
turn, so with turns of fewer than four writes (for example under credit limits
of 4 to 8) the slots bind before the tag pool can empty. Both pool bounds
exceed full rate by 2.4% at these figures. They scale with ``NUM_TAGS``, so
512 tags cover a hold of 2.56 us and 1,536 tags one of 7.68 us.

A slot is held a little longer than a tag. A slot whose turn has four writes is
free again 24 cycles after the hold of the turn's first tag ends, because its
last write is granted six cycles after the first, and the turn must close and
the next turn open before the slot's next grant. At 1,024 tags the slot bound
is therefore 1.1% over full rate, not 2.4%.

At 512 tags the pool does not cover the round trip. For ``X`` = 4,000 and
``L`` = 8 (``H`` = 4,026 cycles) the tags bound the block to 26.0 GB/s and the
128 turn slots, at a slot cycle of 4,050 cycles, to 25.9 GB/s, so the slots
bind at 50.6% of full rate. The workload run measures 25.89 GB/s at 512 tags
(run bench-range). Full rate at 512 tags needs a slot cycle of at most 2,048
cycles, that is ``X`` <= 1,998 cycles (2.50 us) at ``L`` = 8.

The builder asks for at most one grant every two cycles, so full rate also
needs a mean write of at least 128 bytes. For the same reason back-to-back
grants never need the second free-tag candidate today. It is kept because the
plan requires it, and because a builder made to grant in consecutive cycles
would otherwise have to wait a cycle after each grant. A turn costs two cycles
a write and a short gap for the next stream's load, which 1 KB turns cover.

Clocks, resets and modes
========================

``pll_800m`` takes ``refclk`` and the 8-bit configuration from ``PLL_CONFIG``
and gives ``clk_core`` at 800 MHz and ``lock``. Its output latency of 60 ps is
modelled as the clock's source latency. The model locks on the 64th ``refclk``
edge after the last change of its configuration, drops ``lock`` at once on a
change, and holds the output low while unlocked. Its output runs at 100 MHz
times the configuration, with each half period rounded to the nearest
picosecond (3,334 ps at 3). ``clk_core`` and ``refclk`` are asynchronous.
``PLL_CONFIG`` lives in the ``refclk`` domain, because the core clock does not
run until the PLL locks.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 18 22 16 44

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk_core``
     - ``u_pll/clk_out``
     - 1.25 ns
     - Core, and the neighbours through ``clk_core_out``
   * - ``refclk``
     - port
     - 10 ns
     - Register port and ``PLL_CONFIG``
   * - ``test_clk``
     - port
     - 10 ns
     - All flops in the ``shift`` and ``capture`` modes

A clock mux in front of each domain (``u_clock_reset/u_core_clock_mux`` and
``u_clock_reset/u_ref_clock_mux``) selects ``test_clk`` while ``test_mode`` is
high. Each mux is an inverter and an AO22 cell, named so that the constraints
can find its output, and needs no glitch protection because ``test_mode`` is
static. The PLL's own reference input is not muxed. ``clk_core_out`` is a
leaf of the core tree, driven by a buffer beside its pin and balanced with
the north port registers (within 10 ps of their mean arrival after global
route, run clock-3). The block does not compensate for the chip's routing of
that clock to the south and west neighbours, which the integration notes
leave to the top.

The core reset is asserted asynchronously by ``rst_n`` low or ``lock`` low,
and released on ``clk_core`` by a two-flop synchroniser
(``u_clock_reset/u_core_reset_sync``). Its output reaches the core through one
pipeline flop for each unit and one for the memory initialisation counter
(``u_clock_reset/g_unit_reset_sync[k]``), which give each unit a reset net of
its own. These flops assert asynchronously with the synchroniser and all
release one cycle after it, so every unit leaves reset in the cycle in which
memory initialisation starts.

``core_reset`` is driven by a second synchroniser on the same asynchronous
reset (``u_clock_reset/u_core_reset_out_sync``), placed at the pin, so that its
release is timed from flops at the pin and not from the synchroniser beside
the PLL. The two synchronisers can release one cycle apart, because the
asynchronous reset reaches them more than 200 um apart and a clock edge can
fall between the two arrivals. Synthesis marks every
flop with an asynchronous reset ``keep``, because the copies have equal inputs
and would otherwise be merged into one.

The ``refclk`` reset is released by a synchroniser of its own from
``ref_rst_n``. ``lock`` is synchronised into the ``refclk`` domain for
``STATUS``. The 3-bit epoch increments when initialisation completes
(``init_busy`` falls). A reset that falls during initialisation
restarts it and does not advance the epoch. The epoch has no
reset, and its value at power-up is arbitrary. The PLL sees configuration 0x08
while the ``refclk`` domain is in reset and while ``test_mode`` is high, so a
``refclk`` reset that restores the configuration, and any write of a new one,
relocks the PLL and resets the core.

While the PLL is unlocked the core clock is stopped, so the synchronous
resets of the core cannot act. The core flops, the pin registers among them,
keep their last values until the clock restarts, and they are cleared in the
two core cycles before the synchroniser releases. ``core_reset`` is then the
only defined signal at the core's ports, which is why the neighbours must
ignore the block's valids and readies while it is high.

Memory initialisation takes 2,048 cycles, one address a cycle, and
``init_busy`` is high from the start of the reset until it ends. Counted from
the release of ``u_core_reset_sync``, the readies at the pins therefore wait one
cycle for the unit resets, 2,048 cycles for initialisation and one cycle for
their own registers. The resulting figure at the ports is given in the
interface specification, section Core reset.

``init_busy`` selects the address, write enable and data of every SRAM, so one
flop for the whole die missed setup by 157.4 ps at SS after routing (run
pass-5). Each unit, and each SRAM bank of the context store, the tag table and
the staging buffer, therefore takes a copy of its own (``init_busy_copy``, 25
flops). A copy runs on the free-running core clock, is set while the init
counter is in reset and is cleared by the last initialisation write, so it
equals ``init_busy`` in every cycle. Synthesis keeps the copies, which it
would otherwise merge. The register port's synchroniser takes the original
flop.

Register accesses to the core cross by a four-phase level handshake with a
``psr_sync`` in each direction. The ``refclk`` side loads the write flag,
address, data and both selects into registers that stay unchanged while its
request is high. The core side takes the request only when it is idle, out of
reset and past initialisation, issues one operation to a unit, loads the
result and then raises its acknowledge. The ``refclk`` side copies the
result and drops its request, and starts the next access only after the
acknowledge has fallen. ``ID``, ``STATUS``, ``PLL_CONFIG``, ``QUEUE_SELECT``,
``STREAM_SELECT`` and unmapped addresses never cross and are served at once,
also while the core is in reset or initialisation.

Every core reset, the one at power-up included, sets the sticky ``STATUS[4]``,
which only a write of 1 to that bit clears. While it is set, every write to
the queue or stream window is refused without being performed. The core would
otherwise replay a write that was in flight when it reset onto the cleared
context, and could enable a queue whose ring reads zero. An access that was
in flight to the core when the core reset is answered after initialisation
without being performed, a write as refused and a read with 0. An access that
the core had performed before the reset is acknowledged with its result, also
while the core is in reset. Software
clears ``STATUS[4]`` once ``STATUS[2]`` shows initialisation done, and only
then programs the block.

Across a ``refclk`` reset the request falls, the core side finishes the
operation in hand without acknowledging it, and the ``refclk`` side waits
four cycles after its synchroniser releases before it serves a new access.
``STATUS`` bits are synchronised one by one and trail the core by two to
three ``refclk`` cycles.

.. list-table:: Modes
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Operation
   * - ``func``
     - 0
     - 0
     - ``clk_core`` from the PLL, ``refclk`` for the register port
   * - ``shift``
     - 1
     - 1
     - All flops on ``test_clk`` at 100 MHz, chains shifting, all clock
       gate open
   * - ``capture``
     - 1
     - 0
     - All flops on ``test_clk``, reset synchronisers bypassed

Every flop is a scan flop, on eight chains balanced to within one flop, and
no chain crosses a clock domain in test mode.

Floorplan
=========

Size
----

Utilisation is the area of all instances except fill and decap (standard
cells, taps, clock and repair buffers, SRAM macros and the PLL) over the core
area, measured on the routed database. The requirements set it at 52%, with
a 3:2 outline whose wide edges face north and south. The macro areas come
from the kit's LEFs:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Count
     - Each (um2)
     - Total (um2)
   * - ``fakeram_256x128``
     - 8
     - 1,404.5
     - 11,235.8
   * - ``fakeram7_64x256``
     - 4
     - 1,556.1
     - 6,224.4
   * - ``fakeram7_2048x39``
     - 1
     - 3,387.0
     - 3,387.0
   * - ``fakeram_256x64``
     - 4
     - 702.2
     - 2,809.0
   * - ``fakeregfile_128x64``
     - 2
     - 280.9
     - 561.8
   * - ``fakeregfile_64x64``
     - 1
     - 234.1
     - 234.1
   * - ``pll_800m``
     - 1
     - 1,200.0
     - 1,200.0
   * - Total
     -
     -
     - 25,652.1

The plan estimated about 48,000 cells and about 8,000 um2 of standard cells.
The first synthesis of the full design at ``NUM_TAGS`` = 1,024 measured
146,469 cells and 21,653 um2, three times the estimate, because each of the
256 turn slots had an adder, a comparator and enables of its own. With the
slots' arithmetic moved into the shared pipeline (Completions and closes),
synthesis gives 89,178 cells and 16,768 um2 at ``NUM_TAGS`` = 1,024, 186% of
the estimate and within the locked ceiling of 96,000 cells.

Hold buffers on the 2,938 SRAM inputs, the clock tree, taps and repair were
estimated to add 15 to 25% to the synthesised area, and the floorplans before
RTL freeze were sized by that estimate (a die of 368.6 um by 245.7 um). The
outline was then fixed at RTL freeze from the first full pass (run pass-1),
whose routed database holds 47,554 um2 of instances other than fill and
decap: 21,902 um2 of standard cells, taps, clock gates and buffers, and
25,652 um2 of macros and the PLL. This is 55% more standard-cell area than synthesis
gave (14,171 um2), most of it from scan flops, taps, 5,306 clock-gate clones
and hold buffers.

The core for 52% is 47,554 / 0.52 = 91,450 um2. The core sits 1.512 um
inside the die on the east and west sides and 1.620 um on the north and
south, so a 3:2 die gives a core width ``w = 1.5 h + 1.836`` um for a core
height ``h``. Solving ``1.5 h^2 + 1.836 h = 91,450`` gives ``h`` = 246.3 um,
rounded to 912 rows of 0.270 um:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Size
     - Note
   * - Core
     - 371.196 um x 246.240 um, 91,403 um2
     - 6,874 sites by 912 rows
   * - Die
     - 374.220 um x 249.480 um, 93,360 um2
     - 3:2, wide edges north and south
   * - Utilisation at the pass-1 area
     - 52.0%
     - the requirement is 52%

The floorplan script builds this outline. The run that fixed it was routed
in the earlier, smaller outline, at 53.7%.

Regions
-------

Macros keep their M4 pins horizontal, so they are placed only in R0, MX, MY
or R180, each with its pins towards the logic that uses it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Contents
   * - West third
     - Doorbell input stage at the west edge. The eight context macros in two
       rows of four, facing in pairs across two logic channels. The 2048x39
       upright east of them with the bitmap beside it, facing the arbiter
   * - Centre
     - The data spine. South input registers at the south edge, the four
       staging macros on both sides of a vertical channel that carries the
       write and read buses, the aligner above them, and the CXL output
       stages at the north edge
   * - East third
     - The tag table near the completion pins in the north-east, the
       allocator, free-tag map and stream macros in the middle, and the
       register port on the east edge above the PLL
   * - South-east corner
     - ``pll_800m`` (30 um wide, 40 um tall), with a 10 um cell keep-out on
       its west and north sides and routing blockages on M1 to M7 over it

Pins follow the data flow.

.. list-table::
   :header-rows: 1
   :widths: 15 35 15 35

   * - Edge
     - Ports
     - Pins
     - Placement
   * - North
     - ``cxl_*``, ``clk_core_out``, ``core_reset``
     - 633
     - Above the spine, in bit order of the registers below
   * - South
     - ``pb_*``
     - 548
     - Below the spine, in bit order
   * - West
     - ``qm_*``, resets, test ports
     - 152
     - Doorbell and head channel beside the doorbell stage
   * - East
     - ``reg_*``, ``refclk``, ``test_clk``
     - 85
     - Near the PLL and the register port

Pins are placed on M5 (north and south) and M4 (east and west) at a pitch
of 0.144 um, three M5 tracks. The 633 north pins then take 91 um and the 548
south pins 79 um, both centred on the spine, so even the first floorplan's
321 um edges keep more than two thirds of their length free.

Clock tree
==========

The clock leaves ``pll_800m`` in the south-east corner, passes the test mux
beside it, and runs on a buffered trunk to the centre of the core. From there
a balanced tree reaches every register and every SRAM clock pin. The SRAM
clock pins are balanced with the registers, not placed on an early tree of
their own, because an early macro tree costs hold buffers on all SRAM inputs.
The requirements limit the insertion delay to 350 ps from the PLL pin and the
skew to 80 ps over all register and SRAM clock pins, at the slow corner.

The trunk, the root nets and the level-3 nets carry a non-default rule of
double spacing at the minimum width. The tree's nets above the clock gates
belong on M6 and M7, and the global route's clock layer range must hold
them there: within M4 to M7 the router takes the lowest layers, and the
routed tree then reaches its latest register 98 ps later (run clock-3).
The plan's double width is not used. The
kit's extraction rules hold one width for each layer, so a wider M6 or M7
wire extracts with the resistance and capacitance of a minimum-width one,
and a width of an even multiple of the minimum breaks M6.W.3 and M7.W.3.
Double spacing takes the extracted capacitance of an M6 wire between two
neighbours from 0.267 to 0.170 fF/um.

The tree is built by script in six parts, all in SLVT cells.

#. The test mux sits 11.5 um west of the PLL, outside its keep-out. A BUFx16f
   beside it and another halfway repeat the 249 um path north and then west
   to the core centre, where four BUFx24 roots share the trunk's end.
#. Every clock gate drives its registers itself. A gate with more than 16
   registers, or with registers spread over more than 30 um, is cloned by
   location, one clone for each compact group, and sized for its load. A
   gate that drives other gates is cloned for every four of them and takes
   the place of a level-1 buffer.
#. The leaf drivers are the gates, one buffer for each compact group of
   ungated registers, one buffer at the clock pins of each SRAM and the
   ``clk_core_out`` buffer beside its pin.
#. Each level-1 buffer drives at most 24 leaf drivers within 60 um, each
   level-2 buffer at most 10 level-1 buffers within 120 um, and each level-3
   buffer 4 level-2 buffers. The level-3 buffers are placed a third of the
   way from their loads towards the centre, and each root drives a quarter
   of them. A register is eight cells from the PLL pin: the mux, two trunk
   buffers, a root, three levels and its gate.
#. Every level-1 driver whose registers see the clock early by more than
   18 ps against the 98th percentile gets one BUFx2 for each 18 ps at its
   input, over three rounds of timing.
#. The ``refclk`` tree is grown by TritonCTS. In test mode both domains run
   on ``test_clk``, and the ``refclk`` tree is about 140 ps shorter than the
   core tree, so capture paths between the domains would miss hold.
   Buffers at its root bring its mean arrival within 30 ps of the core
   tree's, less the PLL's source latency, which ``test_clk`` does not pass.

SLVT is used because LVT repeats the wire 12% slower (0.364 against 0.325
ps/um) and the LVT form of the earlier tree reached the registers 85 ps
later. The clock cells add about 7,100 SLVT cells, and the runs report the
share against the 25% limit.

Floor
-----

These figures were measured at the slow corner on cells placed in a scratch
design, without the timing derate. Wires are estimated from placement with
the figures given, and the repeated wire is a chain of equal cells at equal
spacing.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Part
     - Delay
     - Setup
   * - Test mux, AO22x2_SL
     - 20.5 ps
     - PLL pin to the trunk's first buffer, in the built tree
   * - Repeated M6 wire
     - 0.325 ps/um
     - INVx11_SL or INVx13_SL every 100 um (BUFx12f_SL every 150 um,
       0.328), 11.9 ohm/um and 0.170 fF/um as extracted with double spacing
   * - Repeated M5 wire
     - 0.416 ps/um
     - BUFx12f_SL every 100 um, 19.3 ohm/um and 0.172 fF/um
   * - Tree level
     - 44 to 55 ps
     - BUFx24_SL to 16 to 24 clock-gate pins within 20 to 30 um
   * - Clock gate, ICGx4_SL
     - 41 to 47 ps
     - 16 flops within a square of 10 to 20 um

The far corner of the core lies about 580 um from the PLL along the trunk
and the tree. Were all of it repeated M6 wire at its best, the mux, the wire
and a gate would take 20.5 + 189 + 41 = 251 ps, or 263 ps with the 5% late
derate, so the distance alone leaves room under 350 ps. The stages do not.
The 6,200 clock gates load the tree with 13 pF, and a level drives at most
about 24 gates, or 10 buffers spread over 120 um, in 40 to 55 ps. Below the
trunk's end the tree needs a root, three levels and a gate, and each of them
carries its share of the distance as well as its fanout.

.. list-table:: Stage budget of the latest register, slow corner with the 5% derate, placement parasitics with M6 and M7 wires
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - Delay (ps)
     - Arrival (ps)
   * - Test mux
     - 21.9
     - 21.9
   * - Two trunk buffers and 249 um of wire
     - 96.6
     - 118.5
   * - Root
     - 56.1
     - 174.6
   * - Levels 3, 2 and 1
     - 143.0
     - 317.6
   * - Clock gate and its flops
     - 37.8
     - 355.4

The placed tree thus ends 5 ps over the limit. The global route adds about
75 ps more, spread over every level, because the routed nets detour around
the macros and through congested channels and climb to M6 and M7 at each
pin. The limit is missed by the four levels that the fanout needs below the
trunk and by the routed wire's detours, not by the distance, and none of the
forms tried meets it with the PLL in the south-east corner and the tree
centred on the core.

.. list-table:: Register and SRAM clock arrival at the slow corner, from the PLL pin
   :header-rows: 1
   :widths: 40 20 20 20

   * - Tree and parasitics
     - Earliest (ps)
     - Latest (ps)
     - Spread (ps)
   * - TritonCTS below the trunk, placement (run pass-2)
     - 278
     - 792
     - 514
   * - Ten cells, placement, M6 and M7 wires (run clock-2 in pass-3)
     - 372
     - 428
     - 56
   * - Eight cells, placement, M6 and M7 wires (run clock-3)
     - 306
     - 355
     - 49
   * - Eight cells, global route, nets above the gates on M6 and M7 (run
       clock-3)
     - 325
     - 431
     - 106
   * - Eight cells, routed and extracted, after the ECO stage's trim of
       three clock gates (runs eco-5 and signoff-4)
     - 314.5
     - 390.2
     - 75.7

Arrivals are counted from the PLL pin, after its 60 ps source latency. The
last row is the final database's, so the insertion limit is missed by
40.2 ps and the skew limit met with 4.3 ps to spare.

Power grid
==========

Signal routing uses M1 to M7, and the grid's straps use M8 and M9 only. Below
them there are only the cells' M1 and M2 rails and via stacks. M9 runs
vertically and crosses every row and every SRAM power stripe, so stacks rise
from each rail and each SRAM M4 stripe to the M9 straps. M8 ties the straps
together horizontally. ``VSS`` is one net for the core and the PLL.

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 42

   * - Element
     - Layer
     - Width
     - Pitch for each net
   * - Rails
     - M1, M2
     - 0.018 um
     - 0.54 um, on alternate row boundaries
   * - Straps
     - M9
     - 0.5 um
     - 3.2 um, ``VDD`` and ``VSS`` alternating every 1.6 um
   * - Ties
     - M8
     - 0.08 um
     - 1.08 um, one every four rows
   * - Rail stacks
     - V2 to V8
     - two cuts
     - every rail under every strap of its net
   * - SRAM stacks
     - V4 to V8
     - four cuts, one on V5
     - every stripe under every strap of its net
   * - Bumps
     - M9
     - 8 um pads
     - 20 um square, ``VSS`` offset by 10 um in both directions

The strap pitch is set by the narrowest macros, the 8.36 um wide
``fakeregfile_*``. At 3.2 um two or three straps of each net cross every
stripe of them. Straps up to 0.6 um wide keep the 1 um that the kit's deck
asks between long M9 wires, so they are 0.5 um wide. Each tie runs midway
between two rails, clear of the rail stacks of both nets. A wider tie, or one
over a rail, would cut whole rails off their straps.

Each SRAM has a grid of its own that holds its stacks, with a 1 um halo in
which the core grid's ties are cut. Every cut tie is carried across the SRAM
on a lane at most 0.2 um above or below its row and joined to it by a jog in
the halo. A lane either lies on a stripe of its own net, over that stripe's
stacks, or clears all other M8 by 0.1 um, and it has a V8 array at every
strap of its net. A jog is never shorter than the deck's 40 nm edge, and a
tie that finds no such lane stays cut. Without the lanes an SRAM's current
could only leave along the straps over it to the macro's ends, up to 83 um
away on the 2048x39. In run pass-2 one strap over the tag table carried
2.9 mA that way.

A tie cut at a halo can end a few nanometres inside a strap of its net, and
the V8 array that the grid generator puts on that overlap then reaches out of
the metal (rule V8.AUX.1, a V8 cut must lie inside M8 and M9). Every V8 array
whose cuts do not lie inside both of its metals is removed after the grid is
built.

``VDD`` and ``VSS`` are fed by bumps modelled as feed points on M9. Each 8 um
pad feeds every strap of its net that runs under it at three points 3 um
apart. ``VDD_PLL`` has its own M9 straps over the PLL, alternating with
``VSS`` at the core's strap pitch, and one pad at the middle of the 30 um by
40 um footprint.

Static drop
-----------

The requirements limit the static drop to 2% of 0.63 V, 12.6 mV, on the core
rail and on the PLL rail. Sign-off takes it at the slow corner on the
simulated workload's power, with 2 mW added to each SRAM, 4 mW to the 2048x39
and 3 mW to the PLL. The fakeram Liberty views already give each SRAM
2.26 mW (4.39 mW for a regfile), and the PLL's own view its 3 mW, so the
currents below are about twice the requirement's figures. The grid is sized
to them. They are estimates, because the SRAM views are typical only. Run
pass-2 drew 125.6 mW:

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Load
     - Count
     - Power each
     - Current each
   * - ``fakeram_256x128``, ``fakeram_256x64``, ``fakeram7_64x256``
     - 16
     - 4.26 to 4.29 mW
     - 6.8 mA
   * - ``fakeram7_2048x39``
     - 1
     - 6.26 mW
     - 9.9 mA
   * - ``fakeregfile_128x64``, ``fakeregfile_64x64``
     - 3
     - 6.39 mW
     - 10.1 mA
   * - Standard cells
     - 
     - 25.9 mW in all
     - 41 mA in all
   * - ``pll_800m`` (``VDD_PLL``)
     - 1
     - 6.0 mW
     - 9.5 mA

The 12.6 mV is shared out in two halves. 6.3 mV is left for the path inside
an SRAM's footprint, its stripes and stacks, and 6.3 mV for the straps, ties
and bumps between the SRAM and its bumps.

A stack from a stripe to M9 has four cuts on V4, V6, V7 and V8 and one on V5,
because the kit's M5 to M6 via rule allows a single cut on a 24 nm M5 wire.
With the kit's cut resistances (11.8, 11.8, 8.2, 8.2 and 6.3 ohm) it has
2.95 + 11.8 + 2.05 + 2.05 + 1.58 = 20.4 ohm. An SRAM drawing I therefore
needs at least I x 20.4 ohm / 6.3 mV stacks of each net. At the requirement's
figures alone that is 11 stacks for a 2 mW SRAM (3.2 mA) and 21 for the
2048x39 at 4 mW (6.3 mA). At the sign-off's currents:

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 14 14 24

   * - Macro
     - Current
     - Stacks needed
     - Stripes of each net
     - Straps over each stripe
     - Stacks built, ``VDD`` / ``VSS``
   * - ``fakeregfile_64x64``
     - 10.1 mA
     - 33
     - 18
     - 3 / 2
     - 54 / 38
   * - ``fakeregfile_128x64``
     - 10.1 mA
     - 33
     - 44
     - 2 / 3
     - 88 / 132
   * - ``fakeram7_2048x39``
     - 9.9 mA
     - 33
     - 217
     - 6
     - 1,302 / 1,302
   * - ``fakeram_256x128``
     - 6.8 mA
     - 22
     - 109
     - 5 or 6 / 5
     - 545 to 654 / 550
   * - ``fakeram_256x64``
     - 6.8 mA
     - 22
     - 55
     - 5 or 6 / 5
     - 275 to 330 / 275
   * - ``fakeram7_64x256``
     - 6.8 mA
     - 22
     - 61
     - 10 or 11 / 10
     - 610 to 671 / 610

The 64x64 regfile is the tightest. Its 38 ``VSS`` stacks drop
10.1 mA x 20.4 ohm / 38 = 5.4 mV. At the former strap pitch of 6.4 um it had
one strap of each net with stacks, 19 of them, and 10.9 mV.

The other half sets the bump pitch. In run grid-2 the whole drop was measured
for three pitches with OpenROAD's static analysis, on the built grid with run
pass-2's placement and power and the bumps as the only sources:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Bump pitch, pad
     - Worst ``VDD`` drop
     - Worst ``VSS`` drop
   * - 40 um, 16 um
     - 15.3 mV, 2.43%
     - 13.2 mV, 2.10%
   * - 30 um, 12 um
     - 13.5 mV, 2.15%
     - 9.9 mV, 1.57%
   * - 20 um, 8 um
     - 10.0 mV, 1.59%
     - 10.2 mV, 1.63%

At every pitch the worst node is the 64x64 regfile
(``u_drr_arbiter.u_bitmap``), whose stacks take half of its drop. The other
SRAMs stay under 8 mV at 20 um, the logic under 5 mV. The bumps are placed at
20 um, the only one of these pitches that meets the limit on both nets, with
2.4 mV to spare. These figures are estimates, because the SRAM power rests on
typical-only views and the placement is pass-2's. ``VDD_PLL`` drops 0.9 mV
(0.14%) at its single pad. On the final database, sign-off's drop with the
20 um bumps and its power figure of 118.6 mW is 8.57 mV (1.36%) on ``VDD``,
10.4 mV (1.66%) on ``VSS`` and 1.32 mV (0.21%) on ``VDD_PLL``, the core's
worst again at the 64x64 regfile (run signoff-4).

Model checking
==============

The allocator's read-modify-write pipeline and the pool protocol were
model-checked with rumur before their RTL was written. ``make model``
generates each verifier, compiles it with ``gcc -O2 -mcx16``, runs it with a
limit of 300 s, and fails on any error or time-out. It also builds each
rejected design, kept in the model as a constant, and fails unless that
variant gives its counterexample. Rumur's deadlock detection is left at its
default. All runs use two threads, so the state count at which a failing
variant stops varies a little from run to run, while its trace stays the
same. The whole of ``make model`` took 6 min 50 s on the build machine.

Allocator pipeline
------------------

``model/alloc_pipeline.m`` advances the stream pipeline, the allocator
registers, the free-tag map and its candidates, the tag table, the
completion stage and the turn slots by one cycle a rule. The builder's
action in each cycle (idle, a grant request of one or two credits, or the
end of the turn) and the order of a credit return against a load or
write-back are chosen freely. The context store, the bitmap and the arbiter
are modelled one serialised operation at a time, and doorbells, picks,
opens, closes and completions at the pins fire in any order between clocks.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Streams
     - 2, in one stream macro, sharing one pipeline
   * - Tags, turn slots
     - 2 each
   * - Queues
     - 2, queue ``q`` on stream ``q``, in separate context banks
   * - Credit limit, tag cap
     - 2 for each stream, writes of one or two credits
   * - Bytes owed by a queue
     - 0 to 2 writes

The model checks that credits and tags are conserved for each stream, that
the free-tag map and each slot's count agree with the tag table, that a
queue has at most one turn, that a queue which owes data and is not in
flight is armed or picked, that no tag is granted while outstanding, that no
close moves ``head`` past the bytes owed, and that no unit receives a message
its state does not expect. From any reachable state the queues can drain
and the block can go quiet.

The model settles these rules of the RTL:

#. The stream pipeline has a read stage, an update stage and a write stage,
   and one operation enters a cycle. The update stage forwards from the
   operation being written and from the one written in the cycle before,
   because the macro returns old data for a read that meets a write.
#. The held state changes at the update stage, in pipeline order, as stated
   under Pipeline. ``loaded`` rises the cycle after the load passes the
   update stage and falls with ``turn_done``. Returns that arrive between
   ``turn_done`` and the write-back's update stage are merged into the
   registers and carried by the write-back.
#. A write-back enters the pipeline before the next turn's load, which takes
   its value by forwarding. The model lets a return enter before or after a
   load or a write-back, so either order keeps the counts. The RTL gives
   returns priority, because the six-cycle figure needs it.
#. A grant offers the first free-tag candidate unless it equals the tag
   granted in the previous cycle, and then the second.
#. A completion frees its tag before its credit return reaches the stream
   pipeline. The return carries its own stream and credits, so a new grant of
   the tag cannot disturb it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Run
     - Result
     - States
     - Time
   * - ``alloc_pipeline``
     - pass
     - 5,203,280
     - 140 to 159 s
   * - Hold ending when the write-back is written
     - fails, credits not conserved
     - 2,238
     - below 1 s
   * - One free-tag candidate
     - fails, tag granted while outstanding
     - 195
     - below 1 s

With the hold ending at the write stage, a completion whose return reaches
the update stage one cycle behind the write-back is merged into registers
that are no longer read. The stream then shows one write's credits and tag in
use with nothing outstanding, and with a credit limit taken by one write it
is never granted again. This trace is a case of the ``latency`` run. With
one candidate, two grants in consecutive cycles take the same tag. The model's
builder may grant in consecutive cycles, but the RTL's never does (Rate
bounds), so this trace cannot be built at the ports. The ``latency`` run only
checks that two grants of one turn, two cycles apart, take different tags.

The model leaves out the waiting batches, error completions, the enable and
error flags and the head update, which the message model covers. It also
leaves out the stream register operations, which use the same pipeline and
follow the held rule like a return, the tag table's write queue, reset
epochs, the deficit, running out of slots, a binding tag cap, and the second
stream macro. One pipeline serves both macros in one order, and bit 7 of the
stream only selects the macro, so the second macro adds no order that the
model lacks. The turn slots are modelled with a count of their
own that each completion updates in its cycle, as they were built before the
shared slot pipeline. That pipeline, its forwarding, the open turn's register
and parked closes are checked by the testbench alone (``pool_stress``,
``races``, ``errors``).
The six-cycle latency is checked by the testbench, because the pin and tag
table stages ahead of the pipeline are not modelled. Earlier versions with
the flags, error completions and a doorbell queue ran past 300 s at more
than 15 million states and were cut down to this form.

Pool messages
-------------

``model/pool_messages.m`` lets the units exchange their messages through
one-entry channels and act in any order: the pick and open check, the turn
open, the load, the grant request and its answer, the turn end and
write-back, the completion, the credit return, the close with its head
update, and the release. A unit that receives a message its state does not
expect fails an assertion. The allocator takes one step for a load, a grant
with its waiting-state update, a write-back or a credit return, while the
credit return stays a message of its own, so a freed tag can be granted
before its stream's counts come back.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Streams
     - 2, stream 0 with queues 0 and 1, stream 1 with queue 2
   * - Tags
     - 2
   * - Queues, turn slots
     - 3 each
   * - Credit limit, tag cap
     - 2 credits, writes of one or two, caps of 2 (twice the pool)
   * - Bytes owed by a queue
     - 0 or 1 write
   * - Enable control
     - Queue 2 only

Three queues is the smallest count at which the plain waiting bits starve a
stream, because both tags must be held while a queue of each stream is free
to be refused. The batches follow the rules under Pools and progress, except
that the model promotes the next batch in the same step in which the current
one empties, where the RTL does it at the end of that cycle. No grant falls
between the two, so the difference is not visible.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Property
     - Checked as
   * - Credits and tags conserved
     - Each stream's counts equal the credits and tags of its outstanding
       writes and of its returns in flight
   * - Free map
     - A tag is free exactly when it is not outstanding
   * - One turn per queue, no lost wake-up
     - As in the pipeline model
   * - No reservation for a stopped queue
     - A stream waits only for a queue that is enabled, still in flight, or
       has a release on its way
   * - Waiting stream granted
     - A waiting stream is refused for want of a tag, after a tag has come
       back, fewer than two times in a row
   * - Unexpected messages
     - Assertions in every receiving unit, for example an open without a
       free slot, a grant request for a stream not loaded, a second close of
       one queue or a head update past the tail
   * - Drain
     - From every reachable state, a state with every enabled queue drained,
       every tag free and no message in flight can be reached

The model also passes with the grant bound at one. The drain property,
together with rumur's deadlock detection, is the model's form of the proof
under Pools and progress.

The writer had to decide four points, which the RTL follows:

#. A grant clears the stream's waiting state in whichever batch it is. A
   stream in the next batch can be granted while more than ``W`` tags are
   free, and it then leaves that batch.
#. Only a refusal for want of a tag joins a batch, never one for credits or
   for the tag cap.
#. A release is sent both by the register write that clears the enable and
   by every close that leaves the queue disabled or errored. A turn already
   open when the enable is cleared can still be refused and join a batch
   after the first release, and only the close's release clears it. The
   allocator clears the waiting state only for the queue on whose behalf the
   stream waits.
#. The head update is part of the close.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Run
     - Result
     - States
     - Time
   * - ``pool_messages``
     - pass
     - 4,725,804
     - 119 to 131 s
   * - Plain waiting bits
     - fails, waiting stream passed over twice
     - 5,388,793
     - 88 s
   * - No release when a queue stops
     - fails, reservation for a stopped queue
     - 85,898
     - 1 s

With plain waiting bits, a stream with one queue is refused while its bit is
set, a tag returns, the other stream's refused queue sets its bit, and that
stream's next turn takes the tag. This repeats for as long as the other
stream has turns. Without the release on stop, a turn that is open when its
queue is disabled joins a batch and keeps a tag reserved for a queue that
cannot take another turn. The first trace is covered by the ``pool_stress``
run, the second by ``pool_stress`` and ``reconfigure``.

The model leaves out error completions, which stop a queue as a disable
does, enable control on queues 0 and 1, the deficit, turns of more than one
write and with them the lowest failed write, head channel back-pressure,
three or more streams, reset epochs and register reads. The first version
with error completions and free enable control ran past 300 s.

Testbench
=========

The top-level testbench checks every port against the reference model, which
is written from this document and the interface specification. A run is
selected by ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - ``workload``
     - Sustained traffic on ``NUM_TAGS/4 + 8`` queues (264 at 1,024 tags)
       with the north always ready, one packet buffer beat a cycle and
       completions 4,000 cycles after their writes. Prints
       ``FIGURE north_gbps`` over the steady state
   * - ``pool_stress``
     - Both pools near empty across all 256 streams, with caps that add up
       to more than ``NUM_TAGS``. Caps, completion latency and drain time
       scale with ``NUM_TAGS``, and near empty means within 32 tags (within
       ``NUM_TAGS/32`` below 1,024 tags). Every stream must be granted within
       ``2 (T + R)``, with ``R`` taken from the turn rate seen, and a waiting
       stream must leave its batch when its queue is disabled
   * - ``backpressure``
     - Random, alternating, burst and stopped readies on the north channels,
       the head channel and the packet buffer requests
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic, stale completions after
       initialisation, and accesses in the first cycle after the reset
   * - ``refclk_reset``
     - ``ref_rst_n`` alone in mid-traffic, PLL reconfiguration, and accesses
       in the first ``refclk`` cycle after each reset
   * - ``splits``
     - Ring wraps, 4 KB crossings, short and misaligned writes, quantum
       clamping and exact deficit turns
   * - ``errors``
     - Error completions in mid-turn, stale and repeated completions,
       unmapped addresses and stray packet buffer beats
   * - ``reconfigure``
     - Disable in mid-turn and a close that does not re-arm, refused ring
       writes, and enable with bytes owed and no doorbell
   * - ``latency``
     - The six-cycle completion-to-grant figure for a held and a newly
       loaded stream, for a running turn whose grant in cycle 6 meets a
       return together with a stream register read and a release, and the
       pipeline model's cases
   * - ``races``
     - Doorbells every cycle around picks, back-to-back completions of
       alternating streams, credit-limited turns and long request stalls
   * - ``batches``
     - Two hog streams hold the whole tag pool while two light streams wait,
       one in the current batch and one in the next. Twelve releases by
       disable hand the current batch over and back, and the first two free
       tags go to the member of the current batch and then to the stream
       promoted after it

Sizes and margins
=================

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Size
     - Margin
   * - Tags
     - 1,024 x 256 B = 256 KB in flight
     - Full rate for a tag hold up to 4,096 cycles (5.12 us), 96 cycles
       over 5 us
   * - Turn slots
     - 256, each holding a turn of 1 KB or more
     - 1.1% over 51.2 GB/s x 5 us, with the slot held 24 cycles longer
       than a tag
   * - Block share of the tag hold
     - ``L + 18`` cycles
     - Within the 96 cycles for ``L <= 78`` when the transaction layer itself
       takes 5 us
   * - Tag entries
     - 2,048
     - 512 over the largest ``NUM_TAGS``
   * - Staging buffer
     - 128 beats, 8 KB
     - Full rate up to a packet buffer latency of 112 cycles, 2 under the
       derived 114
   * - Deficit
     - 21 bits signed, range +-1,048,575
     - 2 x the largest budget (524,160)
   * - Block index
     - 12 bits
     - 2 x the longest turn (2,050 blocks)
   * - Offsets
     - 25 bits
     - Exactly twice the largest ring (16 MB)
   * - Epoch
     - 3 bits
     - A completion would alias only after eight completed initialisations,
       so this needs a completion latency above 8 x 2.56 us = 20.48 us
   * - Memory initialisation
     - 2,048 cycles, 2.56 us
     - Set by the 2048x39
   * - North budget
     - 1,250 - 812 = 438 ps inside the block
     - 400 ps after the 38 ps of uncertainty
   * - Clock insertion
     - 355.4 ps at the tree stage and 431.4 ps after global route at the
       latest register (run clock-3), 390.2 ps routed and extracted on the
       final database (runs eco-5 and signoff-4)
     - 40.2 ps over the 350 ps limit; the stage budget is under Clock tree
   * - Static drop
     - 1.63% on ``VSS`` and 1.59% on ``VDD`` at a 20 um bump pitch, estimated
       on pass-2's power (run grid-2); 1.66% and 1.36% on the final database
       (run signoff-4)
     - 0.34% of 0.63 V (2.2 mV) at the 64x64 regfile, the worst node, on
       the final database
