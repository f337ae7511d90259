=======
Mutants
=======

``signoff run signoff/yangtze_psr.toml --only mutants`` on RTL b83eed0 with
the bench of commit 103904f caught 27 of 30 mutants over all modules (90%,
85% needed) and 14 of 20 in control logic (70%, 70% needed). The first run,
before the bench drove ``test_mode`` and checked the relock time and the
context addresses, caught 24 of 30.

.. list-table:: Survivors over all modules
   :header-rows: 1

   * - Mutant
     - Place
     - Finding
   * - 3
     - ``psr_clock_gate.sv`` line 8, one slot's gate clock inverted
     - The slot's flops load on the falling edge with inputs already settled,
       so a zero-delay simulation shows nothing at the ports. Only timing
       analysis sees it.
   * - 6
     - ``psr_free_tags.sv`` line 127, ``last_valid`` stuck at 1
     - Not analysed. Its effect at the ports is not known.
   * - 10
     - ``psr_drr_arbiter.sv`` line 197, ``arm_count`` bit 1 stuck at 1
     - Equivalent. For a 4-bit count, ``(arm_count | 2) <= 3`` holds exactly
       when ``arm_count <= 3``.

The six control-logic survivors (90, 94, 95, 99, 104 and 106, in the
completion unit's slot pipeline, the dropped-beat counter's saturation, the
allocator's entry order and load release, and the free-tag offer) were not
analysed.

Run on the init_busy copies
===========================

The same check on RTL 104f1cc, which gives each unit and SRAM bank a copy
of ``init_busy``, caught 27 of 30 over all modules (25 caught, 2 hung, one
more replaced as equivalent) and 18 of 20 in control logic (15 caught, 3
hung). Both draws pass.

.. list-table:: Survivors over all modules
   :header-rows: 1

   * - Mutant
     - Place
     - Finding
   * - 3
     - ``psr_clock_gate.sv`` line 8, one slot's gate clock inverted
     - As mutant 3 above.
   * - 9
     - ``psr_drr_arbiter.sv`` line 198, ``arm_count`` bit 1 stuck at 1
     - As mutant 10 above (equivalent by the same argument).
   * - 12
     - ``psr_clock_reset.sv`` line 149, ``~init_end`` inverted in one copy
     - The mutated copy, traced in the mutated netlist, selects the port of
       one tag table bank (8-bit address, 64-bit data). It falls one cycle
       after the reset, so that bank keeps its old words. A tag table word is
       read only for an outstanding tag, which the free map and the epoch
       decide, and every outstanding tag's word is written at its grant, so
       the old words reach no port. No test at the ports can catch it. The
       argument was made by reading the RTL, not by a proof.

The control-logic survivors 96 (the dropped-beat counter's saturation) and
101 (the allocator's return order) were not analysed.

Survivors 96 and 101
====================

Survivor 96 (``psr_staging.sv`` line 92, ``cnt_dropped_beat != 16'hffff``
stuck at 1) lets ``DROPPED_BEAT_COUNT`` wrap, where the interface
specification (section Registers) gives a saturating count. The errors run
now ends by driving packet buffer beats with no read outstanding until the
counter should read 0xFFFF, reading it, driving five beats more and reading
it again, 65,540 beats in all. On the RTL the run prints::

   errors: DROPPED_BEAT_COUNT reads 0xffff after 65540 beats with no read outstanding
   BENCH PASS

A bench built from a copy of the RTL with the mutant applied by hand fails
the same run at the second read::

   BENCH FAIL register 0x0018 (queue 1031, stream 7) reads 0x00000004, expected 0x0000ffff under mask 0xffffffff (cycle 92556, 116330000)
   errors: DROPPED_BEAT_COUNT reads 0x0004 after 65540 beats with no read outstanding
   BENCH FAIL errors: 1 checks failed

The check lengthens the errors run from 34 us to 116 us of simulated time.
``signoff run signoff/yangtze_psr.toml --only bench`` passed all eleven runs
with the check in place (15 of 15 items), with ``rtl_simulation_s`` at
19.9 s, and at 25.1 s in an earlier pass on a busier machine. The
bench before the change, built with the same Verilator command and run by
hand, also passed all eleven runs, in 17.2 s of wall time on a shared machine.

Survivor 101 (``psr_pool_allocator.sv`` line 172, ``other_waited`` inverted
in ``other_pending && other_waited``) turns the entry order of the stream
pipeline around. A load, write-back, release or register operation then
always enters ahead of a credit return, where the specification (section
Turns and grants) gives the return priority. The counts come out the same in
either order, because the update stage forwards in both directions. The
allocator pipeline model (specification, section Allocator pipeline) lets a
return enter before or after a load or write-back and keeps the counts, but
it does not cover releases and register operations. Only the cycle in which
the credits are back changes, and a return is held only while other
operations are offered in consecutive cycles. The interface specification
(section Pools) promises the credits to a grant by cycle 6, and since grants
are not seen at the ports, it is checked through a doorbell, as the latency
run does. There the first turn still takes the returned credits with its
doorbell 18 cycles before the completion (newly loaded stream) and 22 cycles
before it (held stream), so that check has more than 20 cycles of slack::

   latency: newly loaded stream, doorbell offset:writes in the first turn 6:1 2:1 -2:1 -6:1 -10:1 -14:1 -18:1 -22:0
   latency:         held stream, doorbell offset:writes in the first turn 6:2 2:2 -2:2 -6:2 -10:2 -14:2 -18:2 -22:2 -26:1

The mutant can also lower ``cxl_cpl_ready`` a cycle earlier while returns
queue, but the interface lets the block's readies fall in any cycle. No test
was added for it. The argument was made by reading the RTL and the
specification, not by a proof, and the longest run of other operations that
can hold a return was not bounded. A test that meets a grant request of a
running turn in cycle 6 with a return held by a release and a register
operation in consecutive cycles might see the mutant. It was written later
and is recorded under Survivor 101 in a running turn.

``signoff run signoff/yangtze_psr.toml --only mutants -j 2`` with the new
check caught 27 of 30 over all modules (90%, one more replaced as
equivalent) and 19 of 20 in control logic (95%). Mutant 96 is caught by the
errors run, and 101 is the one control-logic survivor left. The survivors
over all modules are 3, 9 and 12, as before. This run was started before the
check's last line was changed to print the count read back instead of a
fixed 0xFFFF, which changes no verdict::

   96,control,caught,test=errors,"rtl/psr_staging.sv:92: 'cnt_dropped_beat != 16'hffff' stuck at 1, in the logic of u_staging.cnt_dropped_beat"
   101,control,survived,,"rtl/psr_pool_allocator.sv:172: u_pool_allocator.other_waited inverted in 'other_pending && other_waited', in the logic of u_pool_allocator.take_return"

Coverage, gate-level simulation and the rest of sign-off were not run on the
changed bench.

Survivor 101 in a running turn
==============================

The mutant holds a credit return for as long as other operations are offered
at the stream pipeline's entry. A return offered in C3 (specification, section
Completions and closes) that meets one other operation in C3 and another in
C4 enters in C5 and is merged in C6, so a grant in cycle 6 is answered without
its credits. While a turn runs, only releases and stream register operations
reach that entry. Closes enter the context store at most every other cycle
and the register port carries one access at a time, so a return is held for
two cycles only when a register access falls next to the release of a close.

The latency run now ends with trials that build this case. Queue 66 sends six
256-byte writes on stream 18, whose limit of 24 credits leaves the sixth
waiting for a held write of queue 65. The testbench holds ``pb_req_ready``
low, so the first five requests fill the request stage and the sixth write
waits for a request slot. The held completion is then injected and
``pb_req_ready`` raised so that the sixth write's header leaves ten edges
after the completion's edge. Because the header, like the packet buffer
request, transfers on the fifth edge after the edge that sets the grant
request (specification, section Packet buffer latency), this places the grant
in cycle 6. The lag from ``pb_req_ready`` to the header is measured in a first
trial with the completion 39 cycles ahead, and every granted trial checks
that the header left exactly ten edges after the completion. Around the
return, an ``S_CREDITS_USED`` read of stream 18 and the close of the disabled
queue 67, which sends a release, reach the stream pipeline. The read crosses
from ``refclk``, so the completion is moved over one ``refclk`` period (17 to
24 core cycles after the edge that raises the read), and the close over two
leads (10 and 11 cycles ahead of the completion). The window was placed from a
trace of the allocator's entry in a separate build of the RTL, in which the
read was offered in the 25th core cycle after the edge that raised it and the
release 14 cycles after the disabled queue's completion. A trial fails when
the sixth write is refused, since its grant came in cycle 6 after the
completion that freed its credits. The check looks at the ports alone.

``signoff run signoff/yangtze_psr.toml --only bench --out build/so_bench -j 2``
passed all eleven runs (15 of 15 items). The latency run prints::

   latency: running turn, header 7 edges after pb_req_ready rises
   latency: running turn, grant in cycle 6, close 10 cycles ahead, completion after the read:writes in the first turn 17:6 18:6 19:6 20:6 21:6 22:6 23:6 24:6
   latency: running turn, grant in cycle 6, close 11 cycles ahead, completion after the read:writes in the first turn 17:6 18:6 19:6 20:6 21:6 22:6 23:6 24:6
   BENCH PASS

``make bench_512`` and ``make bench_1536`` also passed all eleven runs, with
the same lines for the running turn at both tag counts.

A bench built with the sign-off command's Verilator command line from a copy
of the RTL with the mutant applied by hand, and run with the same arguments,
refuses the sixth write in three trials::

   BENCH FAIL running turn: sixth write refused in cycle 6 after the completion, 21 cycles after the read, close 10 ahead (cycle 16756, 21580000)
   latency: running turn, grant in cycle 6, close 10 cycles ahead, completion after the read:writes in the first turn 17:6 18:6 19:6 20:6 21:5 22:6 23:6 24:6
   BENCH FAIL running turn: sixth write refused in cycle 6 after the completion, 20 cycles after the read, close 11 ahead (cycle 19660, 25210000)
   BENCH FAIL running turn: sixth write refused in cycle 6 after the completion, 21 cycles after the read, close 11 ahead (cycle 20140, 25810000)
   BENCH FAIL latency: 3 checks failed

In a trace of the first failing case in the separate build, the return is
offered with the read in C3, waits behind it and behind the release in C4,
enters in C5, and the grant request in C6 is refused for credits. The same
command line on the unmodified RTL passes. The check that a granted sixth
write left ten edges after the completion was seen to fail in a separate
build whose trials raise ``pb_req_ready`` one cycle early. There every trial
is granted in cycle 5, which is the slack that the specification gives::

   BENCH FAIL running turn: header 9 cycles after the completion, planned 10 (in cycle 6 after the completion, 17 cycles after the read, close 10 ahead) (cycle 15068, 19470000)

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL
     - RTL with mutant 101
   * - Before, the bench of the last mutant run
     - Passes
     - Passes, so the mutant survived that run
   * - After
     - Passes, 17 of 17 running-turn trials send six writes in the first turn
     - Latency run fails, 3 of 16 timed trials refuse the sixth write

The trials lengthen the latency run from 17 us to 28 us of simulated time,
and from 1.2 s to 2.0 s of wall time. The eleven runs, run one after another
on a shared machine, took 36.9 s before the change and 34.9 s after it, the
difference being noise in the longer runs. The sign-off command's
``rtl_simulation_s`` read 48.3 s before and 47.6 s after, both on a machine
busy with other simulations, which is above the 40 s that the requirements
allow and should be measured again on a quiet machine.

``signoff run signoff/yangtze_psr.toml --only lock,design,bench,coverage,mutants
-j 2`` at 1240143, in a fresh clone with its own output folder and beside a
flow run at 12 threads, passed all five checks. Its mutant table scores 101 as
caught by the latency run, and control logic at 20 of 20 (17 caught, 3 hung)::

   PASS  bench        15 of 15 items passed, 2871 s
   PASS  coverage     12 of 12 items passed, 2962 s
   PASS  mutants      2 of 2 items passed, 3929 s
   figures: bench_workload_start_ns=43939 bench_workload_end_ns=49939 bench_north_gbps=51.2
   101,control,caught,test=latency,"rtl/psr_pool_allocator.sv:172: u_pool_allocator.other_waited inverted in 'other_pending && other_waited', in the logic of u_pool_allocator.take_return"

Over all modules it caught 27 of 30 (90%, 25 caught and 2 hung, one more
replaced as equivalent), with 3, 9 and 12 surviving as before. Its report
gives ``rtl_simulation_s`` 32.3 s, lines 99.75% and branches 99.55%.
Gate-level simulation and the rest of sign-off were not run on the changed
bench. The earlier fall of ``cxl_cpl_ready`` that the mutant
can also cause is still not tested, and the trials place the read and the
release by a measured window rather than a figure of the specification.
