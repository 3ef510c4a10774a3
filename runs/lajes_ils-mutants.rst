lajes_ils: mutants
==================

The top's full sign-off run at 6487bc5 passed its mutants check with 28 of
30 mutants over all modules and 18 of 20 in control logic, and left four
survivors::

   PASS  mutants      2 of 2 items passed, 2606 s
           note: survivor 5 (all): rtl/ils_crossbar_grant.v:43: bit 1 of 'other[1:0] - start' stuck at 1, in the logic of u_crossbar.g_slice[3].u_upper_grant.ahead (Yosys's $sub, pin Y, bit 1 of 2)
           note: survivor 31 (all): rtl/ils_reorder_ram.v:13: g_result[0].u_return.g_buffer[0].u_buffer.g_entry[0].u_gate.clk inverted at pin wclk of g_result[0].u_reorder.u_ram.u_macro
           note: survivor 91 (control): rtl/ils_slice.v:266: u_slice1.issue_read stuck at 1 in 'fill_slot | issue_read', in the logic of u_slice1.u_tags.read_enable
           note: survivor 109 (control): rtl/ils_register_block.v:194: u_registers.u_request_sync.q stuck at 1 as the condition of 'abandoned <= 1'b1;', in the logic of u_registers.abandoned

Cause
-----

Mutant 109 keeps the register block's abandon flag low when the
synchronized request falls during a drain. The request falls there only when
``reg_rst_n`` cuts the ``CONTROL`` write that started the drain. If the next
access reaches the unit before the drain ends, the mutant acknowledges it as
the cut write, so a read returns 0 and a write is lost. ``reset_reg`` cut
such a write but then repeated the same write, whose effect the mutant's
acknowledge gives as well.

Mutants 5, 31 and 91 change no output under any input. Mutant 5 sets a bit
in a difference that is compared only with itself, mutant 31 writes port 0's
reorder RAM half a cycle early with words that no read meets, and mutant 91
reads slice 1's tags in cycles whose tags are never compared. The reasoning
for each is in section "Top survivors of the default draw" of "Lajes-ILS
top-level testbench". The check's proofs of 5 and 91 found nothing within
their time limit (empty logs), and the proof of 31 cuts the macro out and
reports its clock pin as changed.

Fix
---

``reset_reg`` gained a case between the cut write and the reset with the
acknowledge high. The L1 holds the next fill for 400 cycles, a ``CONTROL``
write of 0 is cut by ``reg_rst_n`` 2.5 ``reg_clk`` cycles after its request,
and the first access after the reset is a ``STATUS`` read. The read must
start while the held fill is outstanding, because the drain cannot end while
its miss entry is open, and it must read ``READY``. ``CONTROL`` must then
read 0, which shows that the cut write was performed once. No RTL was
changed.

The case was run (at 61d9ef6) on a copy of the RTL with mutant 109 written
in by hand, with the drain state's ``if (!request_sync)`` before
``abandoned <= 1'b1`` written as ``if (!1'b1)``, outside the repository::

   DRAIN read started at cycle 678 with the fill of record dce62be0c outstanding, acknowledged at cycle 1128
   ERROR cycle 1128: first access after a reset during a drain: STATUS reads 00000000
   BENCH FAIL first access after a reset during a drain: STATUS reads 00000000

The check that the held fill is still outstanding was run on a copy of the
bench whose L1 holds the fill for 20 cycles instead of 400::

   DRAIN read started at cycle 678 with the fill of record dce62be0c returned, acknowledged at cycle 858
   BENCH FAIL the held fill returned before the first access after the register reset, so the drain had ended

On the real RTL and bench the run prints the first ``DRAIN`` line above and
passes, and ``tb/run_bench.sh`` passes all twelve runs.

For mutant 5, a Yosys SAT miter of ``ils_crossbar_grant`` against a copy
with the one bit set found no differing input (``SAT proof finished - no
model found: SUCCESS!``), and with the bit set in the difference of port 0
instead it found a model. For 31 and 91, assertions in a copy of the RTL
held in all twelve runs: no reorder RAM write meets a valid slot or a read of
its slot, and no tag compare follows a cycle without a tag read.

Result
------

``signoff run signoff/lajes_ils.toml --only mutants --out
build/so-mutants2 -j 3`` at 61d9ef6::

   PASS  mutants      2 of 2 items passed, 507 s
           note: survivor 5 (all): ...
           note: survivor 31 (all): ...
           note: survivor 91 (control): ...

Mutant 109 is caught by ``reset_reg``, and every other mutant has the verdict
of the 6487bc5 run. The draw is the same, because no RTL changed.

.. list-table::
   :header-rows: 1

   * - Commit
     - All modules (bar 85%)
     - Control logic (bar 70%)
   * - 6487bc5 (sign-off run)
     - 28 of 30 (93%)
     - 18 of 20 (90%)
   * - 9bf3b49, and again at 61d9ef6
     - 28 of 30 (93%)
     - 19 of 20 (95%)

At 61d9ef6 ``signoff run signoff/lajes_ils.toml --only lock,design,bench``
passed its twelve runs (16 of 16 items, ``bench_lookups_per_cycle`` 3.241,
peak 4, hit latency 13), and its lock comparison was not applicable in this
checkout. ``signoff run signoff/lajes_ils.toml --only coverage`` passed with
100% of lines and of branches, with the one exclusion as before. Both passed
at 9bf3b49 as well. The partition, which plays the top bench, passed
``--only design,bench`` (15 of 15 items) and ``--only mutants`` with 30 of
30 and 20 of 20, and 96.7% and 90.0% with the top bench alone, as at
dff1ec9. It was run with the bench of 9bf3b49, before the check on the held
fill was added.

Still open
----------

Only the default draw was run. The three remaining survivors cannot be
caught by a test, and the bars allow for them. Gate-level simulation and
the full ``make test`` were not run with the new case.
