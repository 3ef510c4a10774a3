ils_slice: mutants
==================

The partition's sign-off run at 537b4b1 caught 16 of 30 mutants over all
modules (53%, bar 85%). The mutants check was run alone on the partition
again at 795af6c with ``signoff run signoff/ils_slice.toml --only mutants``,
before any change::

   OPEN  mutants      1 of 2 items passed, 558 s
           fail all: 50 % (at least 85), 15 of 30 caught (0 others proved equivalent, 1 set aside)

The draw is the same as at 537b4b1. Mutant 5 (tag address bit 2 stuck at 0)
was caught there and survived here, and mutant 90 the other way round.
Between the two commits only the top's RTL, its bench and the merge vectors
changed, so the slice saw other traffic.

Cause
-----

The partition's bench was the top bench with a single run, ``workload``. Its
cone widths are aimed at the LOD regions, and no set holds more than four
records, so the edge cases of the arithmetic, the pinned sets and the
replacement order were never played on the partition's mutants. The top's
own mutants check plays all twelve runs.

Three arithmetic survivors need operands that no run had. Mutant 6 drops the
sticky bit of threshold 2's difference when w lies 20 binades below the
threshold, and the difference ties stopped at 12 binades. Mutant 14 adds
eight units of the lowest bit to some significand products, which shows only
next to a rounding tie of the product. Mutant 23 forces a carry in the
near-path subtractor when the width and the product agree on eight bits
above a borrow. Two control survivors cannot be reached through the top: the
top never changes the replay bus while its valid is low (91), and it never
gives the slice a reset of one cycle (98). Mutant 11 counts a miss credit
that the top returns one cycle late, which changes only the cycle of an
issue, and no run checked that cycle.

Fix
---

The partition now plays all twelve runs of the top bench. The generator adds
three groups of vectors to ``fp_edges``, each made from the specification
and checked against the reference model: difference ties from 2 to 21
binades with a sticky variant, near-path borrows, and product ties within 15
units of a rounding tie. A partition bench (``tb/ils_slice_tb.sv``, an extra
bench of the partition's configuration) holds two replays in the replay
buffer while the bus changes, resets the slice for one cycle at every offset
from a fill, and times a lookup that waits for a returned miss credit
against a lookup on an idle slice. The plan now says that the replay bus is
read only with its valid, that a one-cycle ``slice_reset`` is a full reset,
and in which cycle a waiting lookup and a lookup on an idle slice issue. No
RTL was changed.

Before the new vectors were committed, each group was run on a copy of the
cone/LOD unit with the mutant written in by hand (outside the repository),
and the mutated bench that the sign-off check builds was run with the new
``fp_edges`` vectors::

   6   SUMMARY fp_edges: 27735 cycles, 9981 lookups accepted, 9981 results checked, 0 dropped by reset, 4 mismatches
   14  SUMMARY fp_edges: 27735 cycles, 9981 lookups accepted, 9981 results checked, 0 dropped by reset, 7 mismatches
   23  SUMMARY fp_edges: 27735 cycles, 9981 lookups accepted, 9981 results checked, 0 dropped by reset, 180 mismatches

The same bench without a mutant passes ``fp_edges`` (0 mismatches). The
partition bench passes its three runs on the plain RTL. Built on the
mutated netlist, its ``miss_credit`` run gives for mutant 11::

   PROGRESS credit in cycle 58, waiting lookup's miss in cycle 63, idle miss latency 3
   ERROR cycle 64: miss 5 cycles after the credit, expected 4

Result
------

``signoff run signoff/ils_slice.toml --only mutants --out build/mutants-final -j 2``
at dff1ec9::

   PASS  mutants      2 of 2 items passed, 345 s
           note: all: set aside by rule, without proof, and redrawn: 15. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release

The same check at d4b4def, before the ``miss_credit`` run, passed with
mutant 11 as its only survivor.

.. list-table::
   :header-rows: 1

   * - Commit
     - Runs
     - All modules (bar 85%)
     - Control logic (bar 70%)
   * - 537b4b1 (sign-off run)
     - ``workload``
     - 16 of 30 (53%)
     - 14 of 20 (70%)
   * - 795af6c
     - ``workload``
     - 15 of 30 (50%)
     - 15 of 20 (75%)
   * - 1b28b40
     - the twelve runs of the top bench
     - 26 of 30 (87%)
     - 18 of 20 (90%)
   * - d4b4def
     - the twelve runs with the new ``fp_edges`` vectors, and the partition
       bench's ``replay_wait`` and ``short_reset``
     - 29 of 30 (97%)
     - 20 of 20 (100%)
   * - dff1ec9
     - as at d4b4def, and ``miss_credit``
     - 30 of 30 (100%)
     - 20 of 20 (100%)

The function checks were run beside it. ``signoff run
signoff/ils_slice.toml --only design,bench`` passed its twelve runs with the
new vectors (``bench_lookups_per_cycle`` 3.241, peak 4, hit latency 13), and
so did ``signoff run signoff/lajes_ils.toml --only lock,design,bench``,
whose lock comparison was not applicable in this checkout. The top's
mutants check at b75c7ac, with the new vectors, still catches 28 of 30 and
18 of 20.

Still open
----------

Only the default draw was run, and ``--seed`` draws were not tried. The
partition bench counts for mutants and coverage but not at a release, where
the top bench alone gives 29 of 30 and 18 of 20. The partition's coverage
and gate-level simulation were not rerun with the new runs, and its full
sign-off run was not repeated, so its other open checks stand as listed in
``signoff/pending``. The top's survivor 91 (the tag RAM read enable of
slice 1 held high) lies in the partition's RTL but is not in the
partition's draw, and was not looked at.
