Bench, coverage and mutants
===========================

``signoff run signoff/bevp.toml --only lock,design,bench,coverage,mutants -j 4 --out /var/cache/bevp-tests/function`` on 007c83f, with the two directed runs below added to the bench, passed every item and caught both mutants that had survived::

  PASS  bench        15 of 15 items passed, 122 s
  PASS  coverage     3 of 3 items passed, 127 s
  PASS  mutants      2 of 2 items passed, 319 s
          note: all: set aside by rule, without proof, and redrawn: 11, 13. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

The mutant table lists both as caught::

  20,all,caught,test=samepixel,"rtl/bevp_issue.sv:180: u_issue.taken[0] inverted in 'taken & conflict[c]', in the logic of u_issue.blocked (Yosys's $and, pin A, bit 0 of 7)"
  23,all,caught,test=samepixel,"rtl/bevp_list.sv:191: 'first_pixel == second_pixel' stuck at 0 in '~same_pixel', in the logic of u_list.incoming_conflict"

The same command on 007c83f before the change still listed 20 and 23 as survivors.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - First bench (de2c42c)
     - Sharpened bench (f486535)
     - Directed runs
     - Bar
   * - Mutants caught, all modules
     - 28 of 30
     - 28 of 30
     - 30 of 30
     - 26 of 30
   * - Mutants caught, control logic
     - 19 of 20
     - 20 of 20
     - 20 of 20
     - 14 of 20
   * - Lines covered
     - 100%
     - not measured again
     - 100% (467 of 467)
     - 90%
   * - Branches covered
     - 97.7%
     - not measured again
     - 97.7% (127 of 130)
     - 90%

The first bench missed three mutants. Mutant 96 let the fill take the banks while the issue register still held pairs that had not read them. The fill run sweeps the tile boundary against a result-full stall, with the first beats of the next tile overwriting exactly the words that the last cell reads, and catches it.

Runs and mutants
----------------

Each mutant was also put into a copy of the RTL outside the repository and the twelve runs were repeated on it. Only the new runs fail.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Run
     - Mutant 20
     - Mutant 23
   * - ``clash``
     - Fails, result 543 (cell f8a1) has wrong data
     - Passes
   * - ``samepixel``
     - Fails, cells 4, 8, 12, 16, 20 and 24 take 5 issue cycles, the model 4
     - Fails, cells 3 and 15 take 5 issue cycles, the model 4
   * - The ten other runs
     - Pass
     - Pass

Mutant 20 lets slot 3 of the next word issue together with head slot 0 when the two need one bank at different addresses. Both words are seen together only when a stall starts in the head word's first cycle, because the prefetch refills a cycle after a pop. The ``clash`` case holds 8 cells of four word pairs, each behind 16 empty cells whose results keep the result buffer filling. In every pair each slot of the next word meets head slot 0 in the feature bank, the depth bank or both, and a lane is left for it. The run replays the case once and then sweeps the fall of ``result_ready`` over 40 cycles of each cell, which gives 320 stalled passes with every result compared with the model. In a copy of the RTL with a probe, the sweep caught all 32 head words of the case with slot 0 pending and the next word present. With the mutant, slot 3 and head slot 0 read their bank at the OR of their two addresses, and the cell's result differs from the model. The ``samepixel`` run catches it as well, because the inverted bit also holds slot 3 back when head slot 0 issued in an earlier cycle.

Mutant 23 drops the same-pixel exception from the comparison of next slot 2 with head slot 1. A pair held back issues in a later cycle, so the mutant changes only the issue-cycle count, never a result. Each ``samepixel`` cell is a header and two words. Head slot 0 and one pair of the next word use other pixels of the shared pixel's feature bank, so the head word takes two cycles and the shared pixel can issue from both words in the second. The 24 cells cover head slots 1 to 3 against next slots 0 to 3, with the two bins in one depth bank or in two. The issue rule leaves open whether a head word sees the next word in its first cycle and whether a next word issued in full retires with the head. The model counts every cell under all four readings, all give 4 cycles at LANES = 2, 3 and 4, and the count goes into ``cycles.hex``. With ``result_ready`` high the run checks the gap between each result and the one before it against that count. A model test shows that the same list without the exception needs 5 cycles in every cell.

The runs take 0.60 s (``clash``) and 0.10 s (``samepixel``) of simulation, and the twelve runs together 5.1 s against 4.4 s before. The tool accepts at most twelve runs, so ``malformed``, ``bigcell`` and ``requant`` now run one after another, without a reset, in the run ``cases``. Each of them still runs alone under its own name.

Not checked
-----------

``scripts/sim_lanes.sh`` keeps its own list of twelve runs, without ``cases``, ``clash`` and ``samepixel``. The three passed at LANES = 2 and 3 with the bench built as that script builds it, and the ``samepixel`` counts matched the model at both.

The comparisons of a next-word pair with head slot 0 are reached only in the stalled window described above. There the issue-cycle count is not fixed by the issue rule, so no run counts cycles there. The ``clash`` sweep reaches them and compares results only.
