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

Draws at seeds 2 and 3
----------------------

The draw at the default seed meets both bars, but the draws of ``--seed 2`` and ``--seed 3`` left survivors in the control logic, in release 1.0 and in the patched copy of change 1.1 alike. Both draws were run on both copies before and after the changes of this section, and the function checks of both copies were repeated at the default seed. The state "before" is efe813b. The state "after" is the bench, the ``relu`` case, the model test and ``eco/bevp-1.1.patch`` of commit d0b9318, as described below. The runs ``v1-*`` had them without the watchdog change described under Not checked, and the runs ``v3-11-*`` had them as committed. Each run worked on a copy of the tree with a build folder of its own, in which ``make eco1-copy`` had applied the patch, and wrote to its own folder under ``/var/cache/bevp-tests/``:

.. list-table::
   :header-rows: 1
   :widths: 16 22 44 18

   * - Folder
     - Configuration
     - Options
     - State
   * - ``base10-s2``, ``base10-s3``
     - ``signoff/bevp.toml``
     - ``--only mutants --seed 2`` (``--seed 3``) ``-j 4``
     - before
   * - ``base11-s2``, ``base11-s3``
     - ``signoff/bevp_eco1.toml``
     - ``--only mutants --seed 2`` (``--seed 3``) ``-j 4``
     - before
   * - ``base10-fn``, ``base11-fn``
     - both
     - ``--only lock,design,bench,coverage,mutants -j 4``
     - before
   * - ``v1-10-s2``, ``v1-10-s3``, ``v1-11-s2``, ``v1-11-s3``
     - both
     - as before, with ``-j 3``
     - after
   * - ``v1-10-fn``, ``v1-11-fn``
     - both
     - ``--only lock,design,bench,coverage,mutants -j 3``
     - after
   * - ``v1-10-fn4``, ``v1-11-fn4``
     - both
     - ``--only lock,design,bench,coverage,mutants -j 4``
     - after
   * - ``v3-11-fn``, ``v3-11-s2``, ``v3-11-s3``
     - ``signoff/bevp_eco1.toml``
     - as ``v1-11-fn4`` and the two draws, with ``-j 4``
     - after, with the watchdog change under Not checked

The mutant numbers are those of each draw, and both copies draw the same numbers. Before the change the tool printed, for release 1.0::

  PASS  mutants      2 of 2 items passed, 129 s
          note: survivor 95 (control): rtl/bevp_fill.sv:49: bit 0 of a constant inverted in 'if (reset) begin', in the logic of u_fill.beat_valid_q
          note: survivor 97 (control): rtl/bevp_accumulate.sv:20: u_accumulate.in_token[20] stuck at 1 in 'valid & in_token[19]', in the logic of u_accumulate.start
          note: survivor 99 (control): rtl/bevp_stall.sv:33: u_fill.list_empty stuck at 0 in 'list_empty & pipeline_empty', in the logic of u_stall.stall
          note: survivor 108 (control): rtl/bevp_reset_sync.sv:42: u_clocks.u_register_sync.reset_n_pin stuck at 0 in '~reset_n_pin', in the logic of u_clocks.u_register_sync.early

and at ``--seed 3``::

  PASS  mutants      2 of 2 items passed, 161 s
          note: survivor 1 (all): rtl/bevp_regs.sv:189: u_regs.pairs_q[15] inverted (Yosys's $dff, pin Q, bit 15 of 32)
          note: survivor 19 (all): rtl/bevp_list.sv:91: bit 1 of a constant inverted in 'read_count_q != 2'd2', in the logic of u_list.do_enter (Yosys's $ne, pin B, bit 1 of 2)
          note: survivor 92 (control): rtl/bevp_list.sv:95: '(input_count_q >= 3'd3) & (outstanding >= 3'd4)' stuck at 0, in the logic of u_list.do_write
          note: survivor 104 (control): rtl/bevp_list.sv:84: 'ram_count_q == 9'd0' stuck at 1, in the logic of u_list.merge_clear
          note: survivor 109 (control): rtl/bevp_list.sv:91: 'read_count_q != 2'd2' inverted, in the logic of u_list.do_enter

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Draw
     - Before (survivors, caught)
     - After (survivors, caught)
   * - 1.0, ``--seed 2``
     - 95, 97, 99, 108. All 30 of 30, control 16 of 20
     - 95, 97, 99. All 30 of 30, control 17 of 20
   * - 1.0, ``--seed 3``
     - 1, 19, 92, 104, 109. All 28 of 30, control 17 of 20
     - 104. All 30 of 30, control 19 of 20
   * - 1.1, ``--seed 2``
     - 95, 97, 99, 108. All 30 of 30, control 16 of 20
     - 95, 97, 99. All 30 of 30, control 17 of 20
   * - 1.1, ``--seed 3``
     - 1, 19, 92, 104, 109. All 28 of 30, control 17 of 20
     - 104. All 30 of 30, control 19 of 20
   * - 1.0 and 1.1, default seed
     - none. All 30 of 30, control 20 of 20
     - none. All 30 of 30, control 20 of 20

The bars are 26 of 30 and 14 of 20. The four draws were repeated on commit b40a813 with ``-j 4`` (folders ``b40-10-s2``, ``b40-10-s3``, ``b40-11-s2`` and ``b40-11-s3``) and left the same survivors: 95, 97 and 99 at ``--seed 2`` and 104 at ``--seed 3``, on both copies.

Survivors and the tests that catch them
---------------------------------------

Five survivors now fail a run. The other four change nothing that the ports can show, as explained after the table.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Mutant
     - Test that catches it
     - Run that showed the catch
   * - 108, seed 2
     - ``reset_register`` ends with two register-domain resets in scan mode (``scan_mode`` high, ``scan_en`` low), 8 and 11 cycles long. After each, ``aclk_phase`` must run and ID, SHIFT, CONTROL (1.1), STATUS and the counters must read their reset values, then a cell is counted again.
     - ``test=reset_register,seed=1`` in ``v1-10-s2`` and ``v1-11-s2``
   * - 1, seed 3
     - The same scan-mode resets. PAIRS reads 0x00008000 after the first of them.
     - ``test=reset_register,seed=1`` in ``v1-10-s3`` and ``v1-11-s3``
   * - 19, 92 and 109, seed 3
     - ``backpressure`` (both seeds) ends by holding ``result_ready`` low and offering about 1,000 list words of short cells. The block must take at least 256 words (``LIST_FIFO_WORDS``) before it stops, and every result is checked once ``result_ready`` rises.
     - ``test=backpressure,seed=1`` in ``v1-10-s3`` and ``v1-11-s3``

Mutant 108 holds the early reset output of the register synchronizer high whenever ``scan_mode`` is set. The ``aclk`` enable then stays forced on and ``aclk_phase`` never rises, so the bench stops with ``aclk_phase stopped alternating outside register-domain reset``. No run had set ``scan_mode`` before.

Mutant 1 inverts bit 15 of PAIRS where it is read. PAIRS is rewritten on every ``clk`` edge, so the inverted bit flips on every edge, and in functional mode every read samples it on an ``aclk`` edge of the parity at which the flips cancel. In scan mode the reset pins bypass the synchronizers, and the first ``aclk`` edge comes three ``clk`` cycles after the last reset edge rather than two, so the reads fall on the other parity.

Mutants 19, 92 and 109 keep every word out of the list macro, so the list path holds only its input buffer, read buffer and prefetch. Results, order and the rate targets are unchanged, which is why no run saw them. With ``result_ready`` low they take 14 to 21 words, against 274 and 275 for the intact RTL. The run ``backpressure`` already printed the most words taken in one pause (304) but did not check it.

Each of the five was also written into a copy of the 1.0 RTL outside the repository, and the twelve runs were built with Verilator as sign-off builds them. Only the runs named above failed.

Mutants that no test can catch
------------------------------

The four below remain. The prover left each undecided, so they count as survivors, and the bars allow for them. Each was written into a copy of the 1.0 RTL in the same way, and the logs of all twelve runs came out identical to those of the intact RTL, line for line. Those logs give the cycle of every step, the rates, the latency and the issue cycles of every ``samepixel`` cell. This supports the reasons below but does not prove them.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Mutant
     - Why no output changes
   * - 95, seed 2 (``u_fill.beat_valid_q`` set during reset)
     - During a compute-domain reset the fill unit writes its beat register again, which holds the last beat it took, to the bank word where that beat is already stored. Only a fill writes the banks, so that beat is also the latest write to its word, and the contents stay the same. Before the first beat the register is undefined and lands on a word that no fill has written, whose contents are undefined anyway, and the interface requires a tile to be filled before its list is sent.
   * - 97, seed 2 (``start`` of the accumulator without the valid bit)
     - The issue stage writes every bubble as an all-zero token, and the gather and multiplier stages copy all 21 bits, so bit 19 (start) is never set without bit 20 (valid). A compute-domain reset clears bit 20 only, but the token bits behind it take the cleared tokens of the stages ahead within two edges, before a header can arrive. A stray start after a one-cycle reset in scan mode would only reload an accumulator that no close follows and that the next header reloads again.
   * - 99, seed 2 (stall on an empty list and pipeline)
     - The term only stops the clocks while every pipeline register holds a bubble. The list reader sits outside the stall, and the held clocks restart on the edge that moves an arriving word into the prefetch, before the issue register can take it, so a word never waits for the term. The issue register's held events are counted once through ``loaded`` either way, and the requantizer samples SHIFT and RELU on every edge between the word's arrival and the closing of its cell.
   * - 104, seed 3 (``merge_clear`` without ``ram_count_q == 0``)
     - The macro holds words only while a read of it is in flight or the read buffer is full. A macro write needs four words between the prefetch, the read buffer and a read in flight, a macro read starts on every edge at which fewer than four are held, and a move out of a full read buffer frees one entry on the edge where the read that it allows starts. A bypass needs an empty read buffer and an entry needs a read buffer that is not full, while ``merge_clear`` already needs no read in flight, so the dropped term never decides.

CONTROL.RELU against a closing cell
-----------------------------------

The run ``registers`` of the patched bench ends with a sweep of a CONTROL write across the closing of a cell, in both directions. Each trial sends a cell of one pair whose products have both signs at SHIFT 5, so that its result differs with RELU set and clear. The header goes first, and the last word is placed from 12 cycles before to 12 cycles after the start of a write of the other RELU value. With ``result_ready`` high and nothing else in flight, a cell closes at the accumulator four cycles before its result is taken (edge 5 to the result buffer at edge 8 of the pipeline table, and one more edge to the transfer). The distance of a trial is that closing edge less the edge of the write handshake. A result must be the model's result for the new value when the distance is above 4, for the old value below -4, and for one of the two values in between. The bench also fails when a distance from -6 to 6 is not reached in either direction, and when the time from the last word to the result differs between trials, because the closing edge is derived from it.

In run ``v1-11-fn4`` (and the other runs of the state "after") both sweeps pass and print::

  RELU 0 to 1, closing minus write in cycles, o old, n new: -6:o -5:o -4:o -3:o -2:o -1:o 0:o 1:n 2:n 3:n 4:n 5:n 6:n
  RELU 1 to 0, closing minus write in cycles, o old, n new: -6:o -5:o -4:o -3:o -2:o -1:o 0:o 1:n 2:n 3:n 4:n 5:n 6:n

A cell that closes on the handshake edge takes the old value, and one that closes on the next edge takes the new value, well inside the four cycles that the interface allows.

The check was shown to fail twice, in copies outside the repository. A bench with ``RELU_WINDOW_CYCLES`` set to -1, which expects the new value from distance 0, failed with ``RELU 0 to 1: cell closed 0 cycles after the write and took the old value``. Patched RTL with RELU delayed by six ``clk`` cycles ahead of the requantizer's sample failed with ``RELU 0 to 1: cell closed 5 cycles after the write and took the old value`` and the same at distance 6 in both directions.

RELU case over every SHIFT
--------------------------

The ``relu`` case of the patch now has a list for every SHIFT from 0 to 31, each sent twice as before. Wherever a 32-bit sum can reach them, each list holds sums that round to -128 and to -1, a -0.5 that rounds to 0 (from SHIFT 1), and sums that saturate below -128 and above 127. A sum reaches -128 only up to SHIFT 24, saturates below only up to SHIFT 23 and above only up to SHIFT 24. Above SHIFT 24 the -1 comes from a sum just below -0.5. A sum of -2^SHIFT would have doubled the two longest lists. The case has 64 parts, 101,788 list words, 202 results and 405,030 pairs, against 12 parts and 748 words before, and the patch grows from 92 kB to 2.0 MB, almost all of it case files. A model test now checks every corner at every SHIFT where a 32-bit sum reaches it.

The run ``cases`` of the patched copy passes with 683 result bytes clamped to 0. Built with Verilator as sign-off builds it, it takes 5.9 s of simulation against about 0.9 s before. Two bad inputs were shown to fail, in copies outside the repository. Patched RTL whose clamp acts only below SHIFT 18 failed ``cases`` at ``relu/tile36``, the first part above the old range (SHIFT 18, RELU set). A generator without the corner that saturates below -128 failed the model test with ``AssertionError: (17, ['saturated low to 0'])``.

Function checks before and after
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 1.0 before (``base10-fn``)
     - 1.0 after (``v1-10-fn4``)
     - 1.1 before (``base11-fn``)
     - 1.1 after (``v1-11-fn4``)
   * - Lines covered
     - 100% (467 of 467)
     - 100% (467 of 467)
     - 100% (476 of 476)
     - 100% (476 of 476)
   * - Branches covered
     - 97.7% (127 of 130)
     - 100% (130 of 130)
     - 97.8% (132 of 135)
     - 100% (135 of 135)
   * - Mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - bench, coverage and mutants (s)
     - 42, 44, 119
     - 37, 39, 100
     - 65, 67, 134
     - 41, 55, 119
   * - Whole run, wall clock (s)
     - 120
     - 102
     - 135
     - 120

The three branches missed before were the scan-mode arms of the reset synchronizer, which the new scan-mode resets reach. Other jobs shared the machine during these runs, so the times vary by more than the bench adds. The bench's own share is small: the twelve runs of the patched copy take 6.8 s of simulation in ``v1-11-fn4`` against 4.4 s in ``base11-fn`` (figure ``rtl_simulation_s``), and most of the increase is the run ``cases``.

Not checked in the seed draws
-----------------------------

The reasons given for mutants 95, 97, 99 and 104 rest on the RTL and on identical logs. No proof was run.

The runs above did not include ``gatesim``. On the netlists, the new scan-mode resets put the scan flops in scan mode with ``scan_en`` low, which is their capture setting. ``signoff run signoff/bevp.toml --only gatesim -j 4`` and the same on ``signoff/bevp_eco1.toml``, at commit b40a813 on the final databases of run ``eco1-dev-6`` (folders ``gatesim-10`` and ``gatesim-11``), then passed with the new bench on both copies: ``PASS  gatesim      24 of 24 items passed``.

The RELU sweep takes the closing edge from the pipeline table's three edges between the accumulator and the result buffer. A stage added there must change ``CLOSE_TO_RESULT_EDGES``, because the check of equal latency across trials would not see a shift that is the same in every trial.

``scripts/sim_lanes.sh`` at LANES = 2 and 3 passed all 14 of its runs on release 1.0 and, with the script copied into the patched copy, on change 1.1. The first attempt on the patched copy failed its run ``requant`` at both lane counts with ``watchdog: test still running after 150000 cycles``, because the ``relu`` parts take twice as many cycles at two lanes. ``run_parts`` now gives every part the 150,000 cycles of a whole run (``PART_CYCLE_LIMIT``), and the hang watchdog of 6,000 cycles without a transfer is unchanged. The runs of the patched copy after that fix are ``v3-11-fn``, ``v3-11-s2`` and ``v3-11-s3``, with the same options as ``v1-11-fn4`` and the two draws. They left the same survivors (95, 97 and 99 at seed 2, 104 at seed 3) and reached 100% of lines and branches and 30 of 30 and 20 of 20 at the default seed, in 133 s of wall clock.

Proofs of the four survivors
----------------------------

Mutants 95, 97 and 99 of ``--seed 2`` and 104 of ``--seed 3`` are now proved equivalent to the original RTL, each within a scope of the modules around it. ``tests/formal/mutants.txt`` writes each mutant as a one-line edit of a copy of ``rtl/``, taken from the change that ``mutants/mutants.csv`` of the draw gives. ``tests/formal/prove_mutant.py`` reads the original scope and the mutated copy into one miter with Yosys (``read_slang``), turns the clock gates into enables, and starts both copies from one arbitrary state through a reset edge. From the next cycle on, every output of the scope must be equal, and a set of helper invariants must hold as well. A proof is a bounded check of 5 cycles from that start (SymbiYosys, ``abc bmc3``) followed by ABC's k-induction step (``ind``, up to 3 frames) over every assertion. A time-out, an undecided step or a tool error is a failure, and a mutant has 900 s for all of it, lemmas included.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Mutant
     - Scope
     - Free inputs and shared parts
   * - 95
     - fill unit, issue, the eight bank macros, gather
     - Each macro holds one tracked word, the same in every bank and copy and free in address. Every other word reads as a shared free value. The reset synchronizer, stall and list reader are shared.
   * - 97
     - accumulator and requantizer
     - The products are one shared free input. Issue, gather, multiplier tokens and stall are shared.
   * - 99
     - stall, issue, gather, multiplier control, accumulator, requantizer, result buffer
     - The bank data and products are free. The list reader is shared. A datapath lemma, proved on the original RTL, gives a zero sum behind every empty multiplier slot once a reset has settled.
   * - 104
     - list reader
     - The list macro's read data is free. One issue stage is shared, and an issue lemma, proved on the original RTL, shows that it reads no prefetch entry that it does not hold.

The scopes assume only the following:

- ``scan_en`` is low, because shift strings the flops into chains that only the netlist has (integration notes, Scan).
- The first cycle is a reset, as at power-up (integration notes, Resets).
- For 99, each compute reset lasts three edges at least, because ``rst_n`` stays low for four ``clk`` cycles (interface, Resets). Clear and reset are otherwise free in the scopes of 97, 99 and 104.
- For 95, ``scan_mode`` is low in the first proof and static at either level in the second (interface, Ports). A list reads only words that a fill wrote (integration notes, DMA ordering). In the second proof a word whose beat a reset edge drops is not read again until it is written, because a fill cut by a reset is sent again (interface, Resets).

Run ``make -f tests/formal/formal.mk mutant-proofs`` and ``make -f tests/formal/formal.mk mutant-proofs-bad`` from the top of the tree. As ``build`` is a link on this machine, the proofs wrote to ``/var/cache/formal-build``. The first target also proves 97 and 99 on a copy with ``eco/bevp-1.1.patch`` applied, and checks that the patch leaves the RTL of the other two scopes unchanged. It printed ``mutant-proofs: PASS, all four proved in release 1.0 and change 1.1, and 95 in test mode`` after 19 min 13 s, in two lanes of one proof each:

.. list-table::
   :header-rows: 1
   :widths: 22 10 17 17 17 17

   * - Mutant
     - Release
     - Bounded, 5 cycles (s)
     - Inductive step (s)
     - Lemma, bounded and step (s)
     - Whole proof (s)
   * - 95, ``scan_mode`` low
     - 1.0
     - 67.4
     - 556.6
     -
     - 626
   * - 95, ``scan_mode`` static
     - 1.0
     - 69.7
     - 513.5
     -
     - 585
   * - 97
     - 1.0
     - 12.6
     - 20.2
     -
     - 35
   * - 97
     - 1.1
     - 17.5
     - 24.2
     -
     - 44
   * - 99
     - 1.0
     - 86.7
     - 113.5
     - 23.1 and 1.2
     - 233
   * - 99
     - 1.1
     - 90.9
     - 126.7
     - 25.2 and 1.1
     - 254
   * - 104
     - 1.0 and 1.1
     - 6.0
     - 10.0
     - 80.2 and 28.1
     - 126

Every step closed at two frames, one assumed and one checked, so each property set is inductive in one step. The proofs of 95 are the long ones, with about 5 minutes to spare within the 900 s while other jobs shared the machine.

The bad twin takes mutants of the same draws that the bench catches, one in each scope, as listed in ``mutants/mutants.csv`` of ``signoff run signoff/bevp.toml --only mutants --seed 2 -j 1`` (and ``--seed 3``). It took 6 min 39 s and every mutant failed on an output:

.. list-table::
   :header-rows: 1
   :widths: 16 32 20 32

   * - Mutant
     - Change
     - Caught by
     - Proof
   * - 102, seed 2
     - ``requant_busy`` stuck at 1 in ``pipeline_empty``
     - ``samepixel``
     - Bounded check fails, outputs differ in cycle 4
   * - 103, seed 2
     - ``in_token[18]`` stuck at 1 in ``close``
     - ``samepixel``
     - Bounded check passes, step undecided, outputs differ in cycle 7
   * - 107, seed 2
     - ``ram_count_q != 0`` stuck at 0 in ``do_read``
     - ``reset_register``
     - Bounded check passes, step undecided, outputs differ in cycle 10
   * - 100, seed 3
     - ``~release_banks`` inverted in ``owned_d``
     - ``workload``
     - Bounded check fails, outputs differ in cycle 3

Mutant 97 of ``--seed 3`` (``write_bank`` without the bank compare) was tried first for the fill scope. A wrong bank word reaches an output only once a list reads it, and the search of 18 cycles used up its 900 s before it got there, so mutant 100 took its place.

Mutant 95 in test mode
~~~~~~~~~~~~~~~~~~~~~~

With ``scan_mode`` high a pin reset reaches the fill unit on the same edge as the clear, so a beat can be taken on a reset edge. The original drops that beat, and the mutant writes it during the reset. Without the rule on dropped beats, the test-mode proof of 95 passed its bounded check, left the step undecided after 283.6 s, and a search found the tracked word different in cycle 6. A port shows that word only if a list reads it before the tile is sent again, which the interface does not allow. A tile is 2,048 beats that write every word of the eight banks, so the word is written again before any list reads it. For that reason no bench test was added: a run that caught 95 would have to read a tile whose fill a reset cut.

Limits of the proofs
~~~~~~~~~~~~~~~~~~~~

Each proof covers its scope, not the whole block. The parts outside a scope are free inputs, or shared copies fed by the original, whose inputs from the scope are among the outputs compared. The lemmas of 99 and 104 carry the two abstractions that are not free inputs, and each is proved on its own. The edits in ``mutants.txt`` restate the change that ``mutants.csv`` gives, because the sign-off tool does not hand out its mutated RTL, so an edit that differed from the tool's mutant would prove another mutant. No proof covers scan shift.
