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
