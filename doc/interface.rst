========================
yangtze-psr interface
========================

yangtze-psr moves bytes from per-queue rings in the packet buffer to rings in
peer memory. It reads the bytes from the packet buffer (south), and sends them
as PASID-prefixed unordered-I/O (UIO) memory writes on the CXL transaction
layer (north). The queue manager (west) reports new bytes by doorbell and
receives the ring heads back. Software programs the block through a
request/acknowledge register port (east). The block holds 2,048 queues
mapped onto 256 streams, and a pool of ``NUM_TAGS`` write tags (1,024 by
default, 512 to 1,536 in steps of four).

The block has two clock domains. The core domain runs at 800 MHz on the
output of the internal PLL (``clk_core``), and the same clock leaves the block
on ``clk_core_out`` for the three neighbours. The register port and the PLL
configuration run on ``refclk`` (100 MHz), which is asynchronous to the core.

Ports
=====

Every data-interface input and output is registered at its pin. The readies
of the output channels (``cxl_hdr_ready``, ``cxl_data_ready``,
``qm_head_ready`` and ``pb_req_ready``) are the only inputs that reach logic
other than a pin register, because each enables the clock gates of its
channel's pin register directly. A signal on ``clk_core_out`` in the table is
launched and sampled on the rising edge of ``clk_core_out``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 14 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``refclk``
     - in
     - 1
     -
     - 100 MHz reference for the PLL, and the register port clock
   * - ``rst_n``
     - in
     - 1
     - async
     - Core domain reset, active low
   * - ``ref_rst_n``
     - in
     - 1
     - async
     - Register (``refclk``) domain reset, active low
   * - ``clk_core_out``
     - out
     - 1
     -
     - 800 MHz interface clock of the transaction layer, the packet buffer
       and the queue manager
   * - ``core_reset``
     - out
     - 1
     - async assert
     - High while the core domain is in reset. It rises asynchronously and
       falls on ``clk_core_out``
   * - ``qm_db_valid``, ``qm_db_ready``
     - in, out
     - 1
     - ``clk_core_out``
     - Doorbell handshake
   * - ``qm_db_data``
     - in
     - 64
     - ``clk_core_out``
     - Doorbell
   * - ``qm_head_valid``, ``qm_head_ready``
     - out, in
     - 1
     - ``clk_core_out``
     - Head update handshake
   * - ``qm_head_data``
     - out
     - 64
     - ``clk_core_out``
     - Head update
   * - ``pb_req_valid``, ``pb_req_ready``
     - out, in
     - 1
     - ``clk_core_out``
     - Packet buffer read request handshake
   * - ``pb_req_queue``
     - out
     - 11
     - ``clk_core_out``
     - Queue to read
   * - ``pb_req_offset``
     - out
     - 19
     - ``clk_core_out``
     - Ring offset bits [24:6] of the first beat
   * - ``pb_req_beats``
     - out
     - 3
     - ``clk_core_out``
     - Number of 64-byte beats, 1 to 4
   * - ``pb_rsp_valid``
     - in
     - 1
     - ``clk_core_out``
     - One response beat, without a ready
   * - ``pb_rsp_data``
     - in
     - 512
     - ``clk_core_out``
     - Response beat
   * - ``cxl_hdr_valid``, ``cxl_hdr_ready``
     - out, in
     - 1
     - ``clk_core_out``
     - Write header handshake
   * - ``cxl_hdr``
     - out
     - 95
     - ``clk_core_out``
     - PASID prefix and UIO write header
   * - ``cxl_data_valid``, ``cxl_data_ready``
     - out, in
     - 1
     - ``clk_core_out``
     - Write data handshake
   * - ``cxl_data``
     - out
     - 512
     - ``clk_core_out``
     - Write payload beat
   * - ``cxl_data_last``
     - out
     - 1
     - ``clk_core_out``
     - Last beat of a write
   * - ``cxl_cpl_valid``, ``cxl_cpl_ready``
     - in, out
     - 1
     - ``clk_core_out``
     - Completion handshake
   * - ``cxl_cpl_tag``
     - in
     - 14
     - ``clk_core_out``
     - Epoch in [13:11], tag in [10:0]
   * - ``cxl_cpl_status``
     - in
     - 3
     - ``clk_core_out``
     - Zero for success, any other value for an error
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1
     - ``refclk``
     - Register access handshake
   * - ``reg_write``
     - in
     - 1
     - ``refclk``
     - High for a write, low for a read
   * - ``reg_addr``
     - in
     - 16
     - ``refclk``
     - Byte address. Bits [1:0] are ignored
   * - ``reg_wdata``
     - in
     - 32
     - ``refclk``
     - Write data
   * - ``reg_rdata``
     - out
     - 32
     - ``refclk``
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``test_clk``
     - in
     - 1
     -
     - 100 MHz scan clock
   * - ``test_mode``
     - in
     - 1
     - static
     - Selects ``test_clk`` for all flops. Low in functional operation
   * - ``scan_en``
     - in
     - 1
     - ``test_clk``
     - Scan shift enable. Low in functional operation
   * - ``scan_in``
     - in
     - 8
     - ``test_clk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``test_clk``
     - Scan chain outputs, without meaning in functional operation

Handshakes
==========

Every interface on ``clk_core_out`` except the packet buffer response uses
valid and ready. A transfer takes place on a rising edge at which both are
high. Once a valid is raised, it stays high and its data stay unchanged until
the transfer. The block keeps this rule on its outputs, and the neighbours
must keep it on the block's inputs. A ready can rise and fall in any cycle,
and the block's readies can drop while a valid is waiting.

The packet buffer response has no ready. The block reserves staging space for
each beat before it sends the request, so it accepts a beat in any cycle.

The register port uses a four-phase handshake on ``refclk``. The master
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable,
and holds them until it sees ``reg_ack``. The block raises ``reg_ack`` when the
access is done, with ``reg_rdata`` valid for a read. The master then drops
``reg_req``, and the block drops ``reg_ack``. The master raises ``reg_req``
again only after ``reg_ack`` is low. There is no time-out. An access to a core
register waits while the core is in reset or memory initialisation.

Rings and offsets
=================

Each queue owns a ring of ``4096 << size_code`` bytes (``size_code`` 0 to 12,
so 4 KB to 16 MB) at ``ring_base`` in peer memory, in the address space of its
PASID. ``ring_base`` is 4 KB aligned. Values 13 to 15 of ``size_code`` must
not be programmed.

``head`` and ``tail`` are byte offsets that count modulo twice the ring size,
so both lie in 0 to ``2*size - 1``. The bytes owed to the peer are
``(tail - head) mod 2*size``. The byte at offset ``o`` is written to peer
address ``ring_base + (o mod size)``. The block does not check the bytes owed
against the ring size.

Doorbells
=========

A doorbell reports a new ``tail`` for one queue. The block masks the new tail
with ``2*size - 1`` of the queue's current ring size and writes it into the
queue's context. A doorbell is accepted whatever the state of the queue,
including a disabled, errored or busy queue. It arms the queue for service if
the queue is then enabled, free of error, owes bytes and has no turn in
flight. A doorbell can arrive in each cycle.

.. list-table:: Doorbell (``qm_db_data``)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [24:0]
     - New ``tail``. Bits at and above log2(2*size) are ignored
   * - [31:25]
     - Reserved, ignored
   * - [42:32]
     - Queue
   * - [63:43]
     - Reserved, ignored

Turns
=====

The block serves armed queues in turns, one queue a turn, by deficit
round-robin. Each queue has a quantum ``Q`` in 64-byte units (register
``Q_QUANTUM``, taken as 16 when below 16) and a signed deficit ``D`` in bytes
(register ``Q_DEFICIT``, 0 after memory initialisation). A queue has at most
one turn in flight. The arbiter picks armed queues in increasing queue order,
wrapping from 2,047 to 0, starting after the queue it picked last (at queue 0
after memory initialisation), so every armed queue gets one turn in each
round. A queue armed while the round has passed it waits for the next round.

A turn starts at ``head`` and takes a snapshot of ``tail`` when it opens.
Its budget is ``B = D + 64*Q``. The turn cuts its bytes into writes in offset
order and asks for a grant for each. A granted write subtracts its length from
``B``. The turn ends at the first of these events:

* no bytes are owed up to the tail snapshot,
* ``B`` is zero or negative,
* a grant is refused.

A refused grant issues nothing, and the turn asks for no further grant. The
deficit written back at the end of the turn is:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Turn ended because
     - New deficit
   * - No bytes owed
     - 0 if ``B`` is positive, else ``B``
   * - ``B`` zero or negative
     - ``B``
   * - A grant was refused
     - The lesser of ``B`` and ``64*Q``

The new deficit therefore lies between -255 and ``64*Q`` bytes. A doorbell
that arrives during a turn does not extend it, and its bytes wait for the
queue's next turn.

A turn closes when it has ended and all its writes have completed. The close
moves ``head`` to the end of the last write of the turn, or leaves it for a
turn that issued no write. It then sends a head update, and re-arms the queue
if it is enabled, free of error and still owes bytes. The error case is
described under Completions.

Writes
======

Cutting
-------

A write covers ring offsets ``[o, e)``, where ``o`` is the first offset not yet
issued in the turn and ``e`` is the lesser of the next multiple of 256 above
``o`` and the tail snapshot. A write therefore carries 1 to 256 bytes and
stays within one 256-byte block, and so within a 4 KB page and within the
ring. The writes of one queue leave in offset order, and the turns of one
queue do not overlap.

A write takes one tag and as many credits of its stream as it spans 64-byte
ring blocks, ``((e - 1) >> 6) - (o >> 6) + 1``, which is 1 to 4.

Packet buffer request
---------------------

Each write issues exactly one packet buffer request for the queue, with
``pb_req_offset = o[24:6]`` and ``pb_req_beats`` equal to the write's credits.
Requests leave in the order of the writes, which is also the order of their
headers and of their data.
The packet buffer returns the beats of each request in request order. Beat
``k`` of a request carries ring offsets ``64*(pb_req_offset + k)`` to
``64*(pb_req_offset + k) + 63``, with offset ``64*(pb_req_offset + k) + i`` in
``pb_rsp_data[8i+7:8i]``. Offsets above ``2*size - 1`` do not occur in a
request, because a request stays within one 256-byte block. Bytes of a beat
outside the write are ignored.

Header
------

Let ``a`` be the destination address of the write's first byte and ``L`` its
length in bytes. The length in DW is ``((a + L + 3) >> 2) - (a >> 2)``, 1 to
64. The header carries:

.. list-table:: Write header (``cxl_hdr``)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [45:0]
     - ``a[47:2]``, the DW address of the first DW
   * - [65:46]
     - PASID of the queue
   * - [72:66]
     - Length in DW, 1 to 64 (64 is coded as 64)
   * - [76:73]
     - First DW byte enables. Bit ``i`` enables byte ``i`` of the first DW
   * - [80:77]
     - Last DW byte enables, zero when the length is one DW
   * - [91:81]
     - Tag, 0 to ``NUM_TAGS - 1``
   * - [94:92]
     - Reset epoch

Bit ``i`` of the first DW byte enables is set when ``i >= a[1:0]`` and, for a
one-DW write, also ``i <= (a + L - 1)[1:0]``. Bit ``i`` of the last DW byte
enables is set when ``i <= (a + L - 1)[1:0]``.

Data
----

The payload is packed from lane 0. DW ``k`` of the write (DW 0 holds the first
byte) is carried in ``cxl_data[32*(k mod 16)+31 : 32*(k mod 16)]`` of beat
``k / 16``, with byte ``j`` of the DW in bits ``[8j+7:8j]`` of that field. A
write has ``ceil(length / 16)`` beats, and ``cxl_data_last`` is high on its
last beat. Bytes outside the byte enables, and DW lanes past the length in the
last beat, are undefined and must not be checked.

The header channel and the data channel are independent. Each carries the
writes in the same order, but a header can leave before, with or after its
data beats, and back-pressure on one channel does not stop the other until
the block's internal buffers fill.

Completions
===========

The transaction layer returns one completion for each write, carrying the
write's epoch and tag. The block processes a completion as follows:

#. If the epoch differs from the current epoch, or the tag is not outstanding
   (including a tag of ``NUM_TAGS`` or more), the completion is dropped and
   ``STALE_CPL_COUNT`` increments. Nothing else changes.
#. Otherwise the tag and the write's credits return to the pools. A non-zero
   status also increments ``ERROR_CPL_COUNT`` and marks the write as failed in
   its turn.

When a turn with a failed write closes, ``head`` moves to the first offset of
the lowest failed write of the turn (in offset order, not completion order),
the queue's error flag is set, and the queue is not re-armed. Writes of the
turn after the failed one may have reached the peer, and they are sent again
when the queue resumes. The queue resumes when software clears the error flag
through ``Q_CONTROL``.

Pools
=====

A write needs one tag from the shared pool and its credits from its
stream, and it takes both in one grant or neither. Each stream has a credit
limit (``S_CREDIT_LIMIT``, taken as 4 when below 4) and a tag cap
(``S_TAG_CAP``, taken as 1 when 0). The caps may add up to more than
``NUM_TAGS``. A grant for stream ``S`` with ``c`` credits needs all of:

* a free tag,
* ``credits_used + c <= credit_limit``,
* ``tags_used < tag_cap``,
* and either ``S`` is in the current waiting batch and at least one tag is
  free, or more than ``W`` tags are free, where ``W`` is the number of streams
  in the current batch.

A grant increments ``tags_used`` by one and ``credits_used`` by ``c``, and
takes the stream out of whichever batch it is in. A refusal for want of a
tag, while the stream is below its cap and has the credits, puts the stream
into the next batch unless it is already in a batch. A refusal for credits or
for the cap never does. When the current batch is empty and the next is not,
the next batch becomes current in the following cycle, also when a stream
joins while ``W`` is zero. A stream also leaves its batch when the queue on
whose behalf it joined is disabled or stopped by an error, whether that
happens before or during the queue's turn. ``S_WAITING`` shows each of these
changes to every read that reaches the core after the cycle in which it was
made.

A completion that transfers at the north pins on the edge that ends cycle 0
makes its tag and credits available to a grant in cycle 6 or earlier, for a
turn of the same stream that is running or that opens next. Grants are not visible at the ports, so
the testbench checks the consequence. A turn of that stream opened by a
doorbell taken in cycle 6 or later is never refused for want of that tag or
those credits, provided the stream is in the current batch or more than
``W`` tags are free. The batch rule can refuse it otherwise, for example when
the returned tag is the only free one and another stream waits in the
current batch. Back-to-back grants to one stream see each other, and a tag is
never granted while it is outstanding.

A stream refused for want of a tag, while it is below its cap and has the
credits, is granted within ``2 (T + R)`` of that refusal. ``T`` and ``R`` are
given as formulas in the specification's section Progress bound, with the
cases that count from a later refusal.

Head updates
============

Every close sends one head update, including the close of a turn that issued
no write, so the queue manager also sees updates with an unchanged ``head``.
No update is dropped. Holding ``qm_head_ready`` low delays closes, and
with them the release of turn slots, so it can slow the whole block.

.. list-table:: Head update (``qm_head_data``)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [24:0]
     - ``head`` after the close, as ``Q_HEAD`` then reads it
   * - [31:25]
     - Zero
   * - [42:32]
     - Queue
   * - [62:43]
     - Zero
   * - [63]
     - Error flag of the queue after the close

Registers
=========

Registers are 32 bits wide at byte addresses. ``ID``, ``STATUS``,
``PLL_CONFIG``, ``QUEUE_SELECT``, ``STREAM_SELECT`` and every address not
listed are served in the ``refclk`` domain at once, with ``reg_ack`` rising one
``refclk`` cycle after ``reg_req`` is registered, also while the core is in
reset or memory initialisation. The counters and the queue and stream windows
are carried to the core and back, and an access to them waits while the core
is in reset or memory initialisation. Any address not listed reads 0, and
writes to it are ignored. Bits outside the listed fields read 0, and writes to
them are ignored. While ``STATUS[4]`` is clear, writes to read-only registers
and fields are ignored, and they neither set nor clear ``STATUS[3]`` nor count
as refused.

.. list-table:: Global registers
   :header-rows: 1
   :widths: 10 22 8 60

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5053_5201
   * - 0x0004
     - ``STATUS``
     - RO, [4] W1C
     - [0] PLL locked. [1] core in reset. [2] memory initialisation done.
       [3] the last queue or stream write was refused. [4] core reset seen,
       write 1 to clear
   * - 0x0008
     - ``PLL_CONFIG``
     - RW
     - [7:0] PLL multiplier, reset 0x08 (800 MHz from 100 MHz). Values above
       0x08 must not be programmed, because the core is timed at 800 MHz
   * - 0x0010
     - ``STALE_CPL_COUNT``
     - RO
     - [15:0] completions dropped, saturating
   * - 0x0014
     - ``ERROR_CPL_COUNT``
     - RO
     - [15:0] completions with an error status, saturating
   * - 0x0018
     - ``DROPPED_BEAT_COUNT``
     - RO
     - [15:0] packet buffer beats with no read outstanding, saturating
   * - 0x001C
     - ``REFUSED_WRITE_COUNT``
     - RO
     - [15:0] refused queue and stream writes, saturating
   * - 0x0020
     - ``QUEUE_SELECT``
     - RW
     - [10:0] queue of the queue window, reset 0
   * - 0x0024
     - ``STREAM_SELECT``
     - RW
     - [7:0] stream of the stream window, reset 0

The queue window at 0x0040 to 0x0060 accesses the queue in ``QUEUE_SELECT``.
Each access is one operation on the queue's context in the core, serialised
with the doorbells, turns and closes of that queue.

.. list-table:: Queue window
   :header-rows: 1
   :widths: 10 18 8 64

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0040
     - ``Q_BASE_LO``
     - RW*
     - [31:12] ``ring_base[31:12]``
   * - 0x0044
     - ``Q_BASE_HI``
     - RW*
     - [15:0] ``ring_base[47:32]``
   * - 0x0048
     - ``Q_CONFIG``
     - RW*
     - [3:0] ``size_code``, [15:8] stream
   * - 0x004C
     - ``Q_PASID``
     - RW*
     - [19:0] PASID
   * - 0x0050
     - ``Q_HEAD``
     - RW*
     - [24:0] ``head``
   * - 0x0054
     - ``Q_TAIL``
     - RW*
     - [24:0] ``tail``
   * - 0x0058
     - ``Q_CONTROL``
     - RW
     - [0] enable. [1] error, write 1 to clear. [2] turn in flight, read only
   * - 0x005C
     - ``Q_QUANTUM``
     - RW
     - [11:0] quantum in 64-byte units, read back as written
   * - 0x0060
     - ``Q_DEFICIT``
     - RO
     - [20:0] deficit in bytes, signed, sign-extended to 32 bits

``STATUS[4]`` is set by every core reset, including the one at power-up,
and by every register domain reset. It stays set until a write with bit 4
high clears it, and such a write takes effect only while ``STATUS[2]`` reads
1. While it is set, every write to the queue window or the stream window is
refused, a write to a read-only field included. Reads are served as usual.
Software waits for ``STATUS[2]``, then clears ``STATUS[4]``, and only then
programs the queues and streams.

The fields marked RW* describe the ring. A write to one of them is performed
only while the queue is disabled and has no turn in flight. Otherwise it is
refused. A refused write, whether refused for this reason or because
``STATUS[4]`` is set, changes nothing in the queue or stream, sets
``STATUS[3]`` and increments ``REFUSED_WRITE_COUNT``. The access is
acknowledged in both cases.
``STATUS[3]`` clears at the next accepted write to the queue or stream window
and at a core reset.
``Q_HEAD`` and ``Q_TAIL`` store all 25 written bits and read back as written,
and the block applies the ring mask when it uses them. A doorbell stores its
tail already masked, and a close that moves ``head`` stores it masked.

A write to ``Q_CONTROL`` sets the enable to bit 0 and clears the error flag
when bit 1 is one. If the queue is then enabled, free of error, owes bytes and
has no turn in flight, the same operation arms it, so a queue enabled with
bytes already owed needs no further doorbell. Clearing the enable lets a turn
in flight finish and close, and releases the stream's waiting state if this
queue put the stream into a batch. Of the register writes, only one that
changes the enable from 1 to 0 releases, and the close of a queue left
disabled or errored releases as well. A write to ``Q_QUANTUM`` takes effect at
the next pick of the queue that fetches it.

The stream window at 0x0080 to 0x0090 accesses the stream in
``STREAM_SELECT``.

.. list-table:: Stream window
   :header-rows: 1
   :widths: 10 22 8 60

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0080
     - ``S_CREDIT_LIMIT``
     - RW
     - [11:0] credit limit, taken as 4 when below 4
   * - 0x0084
     - ``S_TAG_CAP``
     - RW
     - [10:0] tag cap, taken as 1 when 0
   * - 0x0088
     - ``S_CREDITS_USED``
     - RO
     - [11:0] credits held by outstanding writes
   * - 0x008C
     - ``S_TAGS_USED``
     - RO
     - [10:0] tags held by outstanding writes
   * - 0x0090
     - ``S_WAITING``
     - RO
     - [0] in a waiting batch, [1] in the current batch

Memory initialisation clears all queues and streams. Queues are disabled with
all fields zero, quanta read 0 and are taken as 16, credit limits read 0 and
are taken as 4, and tag caps read 0 and are taken as 1. Software must program
the queues and streams again after each core reset.

Resets and modes
================

Core reset
----------

The core domain is reset while ``rst_n`` is low or the PLL is unlocked. The
reset is asserted asynchronously and released on the core clock, and
``core_reset`` follows it. While the core is in reset, and until its 2,048
cycles of memory initialisation have ended, the block accepts no transfer.
``qm_db_ready`` and ``cxl_cpl_ready`` are low, all output valids are low, and
register accesses to the core wait. ``qm_db_ready`` and ``cxl_cpl_ready``
rise together after 2,049 to 2,051 cycles with ``core_reset`` low (2,050 in
RTL simulation), because ``core_reset`` and the internal core reset come from
two synchronisers that can release one cycle apart. The first cycle in which
the readies are high can carry a transfer.

A reset by ``rst_n`` clears the pin registers at the first ``clk_core_out``
edge after ``core_reset`` rises, so a valid or ready can stay high for that
one cycle. A reset by loss of lock stops the clock, and the pin registers
hold their last values until the clock restarts and clears them. No
transfer therefore takes place while ``core_reset`` is high, and the
neighbours take every valid and ready of the block as low then.

A core reset forgets all queues, streams, turns and outstanding writes. The
epoch, which is not reset, increments when memory initialisation completes,
so the epoch after a reset differs from the one before. A reset that falls
during initialisation restarts it without advancing the epoch. The power-up
value of the epoch is arbitrary, and the testbench must learn it from the
first header. The
completions of writes sent before the reset are dropped and counted in
``STALE_CPL_COUNT`` when they arrive. The counters are cleared by the reset,
so they count only what arrives after it.

The register domain runs on through a core reset and keeps ``PLL_CONFIG``,
``QUEUE_SELECT`` and ``STREAM_SELECT``. ``STATUS`` shows the reset and the end
of memory initialisation, two to three ``refclk`` cycles after the core, and
``STATUS[4]`` is set. An access to a counter or a window that was in flight
to the core when the reset started is acknowledged after initialisation
without being performed. A window write is refused as described under
Registers, a counter write is ignored, and a read returns 0. An access that
the core had performed before the reset is acknowledged with its result, also
while the core is in reset.

Register domain reset
---------------------

``ref_rst_n`` low resets the register port alone. An access in progress is
abandoned and ``reg_ack`` stays low. ``PLL_CONFIG`` returns to 0x08, and
``QUEUE_SELECT`` and ``STREAM_SELECT`` to 0. A queue or stream operation that
had already been handed to the core completes there, and its result is
dropped, so an abandoned write may or may not have taken effect. If
``PLL_CONFIG`` held a value other than 0x08, the PLL relocks and the core is
reset. Otherwise the core runs on undisturbed, and its ports continue all
transfers. After ``ref_rst_n`` rises the master can raise ``reg_req`` in the
first ``refclk`` cycle. The access is served as if ``reg_req`` had been
raised four ``refclk`` cycles later (five when ``ref_rst_n`` rises close to a
``refclk`` edge), or later still while an abandoned operation drains in the
core, and it returns its own result. A register domain reset sets
``STATUS[4]``, so software clears it again before it writes a window.

PLL reconfiguration
-------------------

A write of a new value to ``PLL_CONFIG`` unlocks the PLL at once, which resets
the core and stops ``clk_core_out`` (held low) until the PLL locks again on
the 64th ``refclk`` edge after the change. The core clock then runs at 100 MHz
times the new value (0 is taken as 1). The PLL model rounds each half period
to the nearest picosecond (3,334 ps at 3). The core leaves reset and
initialises its memories. The write is acknowledged without waiting for the
lock. Writing the value the register already holds changes nothing.

Test mode
---------

With ``test_mode`` high all flops run on ``test_clk``, the reset
synchronisers are bypassed so that ``rst_n`` and ``ref_rst_n`` act directly,
and the PLL sees configuration 0x08 whatever the register holds.
``clk_core_out`` carries ``test_clk``, and ``core_reset`` follows ``rst_n``
directly. ``scan_en`` selects shift. Both are low in functional operation.

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one queue,
stream, tag or register, or says that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Doorbell and close of one queue
     - Both are serialised operations on the queue's context, and either
       order gives the same result. ``tail`` is the doorbell's, ``head`` the
       close's, and the queue is armed if it is enabled, free of error and
       owes bytes after both. The head update carries the head after the close
   * - Doorbell and the opening of a turn of one queue
     - The order is free. The turn uses the tail it sees when it opens, and
       bytes of a later doorbell go in the next turn. A doorbell never opens a
       second turn while one is in flight
   * - Completion and a new turn's load of one stream
     - Credits and tags are neither lost nor returned twice. The completion is
       counted in the stream's counts whether it arrives before, during or
       after the load, and is available within the six cycles stated under
       Pools
   * - Grant and completion on one tag table word
     - Tags ``t`` and ``t + 1024`` share a word. A grant of one and a
       completion of the other do not disturb each other, and a completion
       that arrives as soon as its header has left still finds its write
   * - Two completions of one stream in consecutive cycles
     - Both are counted
   * - Ring field write while the queue is enabled or in flight
     - Refused, as described under Registers
   * - ``Q_CONTROL`` write while a turn is in flight
     - The turn finishes and closes. A disabled queue is not re-armed by the
       close. If the enable is set again before the close, the close re-arms it
   * - ``Q_CONTROL`` write that clears the enable, and the close of the
       queue's turn, while the stream waits in a batch for that queue
     - The stream leaves its batch once, and ``W`` falls by one. This holds
       whichever comes first, and also when a close that follows the write
       releases the stream again in the next cycle
   * - ``Q_QUANTUM`` write and a pick of one queue
     - The order is free. A turn uses either the old or the new quantum, and
       all later turns use the new one
   * - ``S_CREDIT_LIMIT`` or ``S_TAG_CAP`` write while the stream has writes
       outstanding
     - Takes effect for all grants after the access is acknowledged, also
       within a turn of the stream that is running, and is kept when that
       turn ends. A limit below the credits in use refuses grants until
       completions bring the use below it
   * - Register access during a core reset or initialisation
     - ``ID``, ``STATUS``, ``PLL_CONFIG``, ``QUEUE_SELECT``, ``STREAM_SELECT``
       and unlisted addresses are served at once. The counters and windows
       wait, and an access to them already in flight when the reset started
       is acknowledged after initialisation without being performed. One
       that the core had performed before the reset is acknowledged with its
       result, also while the core is in reset
   * - Queue or stream window write while ``STATUS[4]`` is set
     - Refused and acknowledged, also for ``Q_CONTROL``, ``Q_QUANTUM``,
       ``S_CREDIT_LIMIT`` and ``S_TAG_CAP``
   * - ``S_CREDITS_USED`` or ``S_TAGS_USED`` read while a turn of the stream
       runs
     - Includes every grant of the turn made before the read reaches the
       core
   * - Register access during a register domain reset
     - Not acknowledged. The master must start it again after the reset
   * - Completion or response beat during a core reset or initialisation
     - Completions are held by ``cxl_cpl_ready`` low. A packet buffer beat is
       dropped. Whether a beat during initialisation is counted in
       ``DROPPED_BEAT_COUNT`` is free, because the integration rules leave no
       such beat
   * - Packet buffer beat with no read outstanding, after initialisation
     - Dropped and counted in ``DROPPED_BEAT_COUNT``

Neighbours
==========

The behaviour in this document holds while the transaction layer, the packet
buffer and the queue manager keep the rules of the integration notes
(*yangtze-psr integration notes*, section Rules for the neighbours). The
testbench models the neighbours by those rules.
