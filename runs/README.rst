Runs
====

Every run that decided something is listed here, failed ones too, with the commit whose files it was made from. Slack is in ps at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast corner (FF) for hold, with 5% OCV, 28 ps setup and 8 ps hold uncertainty, and the typical-only SRAM view derated by 10%. Before the clock tree, clocks are ideal. Area counts standard cells and macros.

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 9 9 9 9 8 16

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um²)
   * - ``synth-l4``
     - 58922ef
     - Synthesis, LANES = 4
     -
     -
     -
     -
     -
     - 18,075 (53,157 cells)
   * - ``synth-l3``
     - 58922ef
     - Synthesis, LANES = 3
     -
     -
     -
     -
     -
     - 17,180 (45,455 cells)
   * - ``synth-units``
     - ed5f694
     - Synthesis with every module kept, for the cells per unit (`record <synth-units.rst>`__)
     -
     -
     -
     -
     -
     - 18,568 (57,794 cells)
   * - ``place-l4``
     - de2c42c
     - Detailed placement with repair
     - +31.7
     - 0
     - +0.1
     - not run
     - not run
     - 18,961 (55%)
   * - ``place-l3``
     - de2c42c
     - Detailed placement with repair, LANES = 3
     - +7.5
     - 0
     - +0.3
     - not run
     - not run
     - 18,057 (55%)
   * - ``cts-l4``
     - 802c202
     - Stock clock tree with repair
     - +0.3
     -
     - -506
     - not run
     - not run
     - 19,246 (56%)
   * - ``scan-l4``
     - 114a08d
     - Detailed placement with repair, chains stitched
     - +2.1
     - 0
     - +0.6
     - not run
     - not run
     - 18,775 (54%)
   * - ``cts-own``
     - 3ba24bf
     - Own clock tree with repair (no scan chains)
     - -2.2
     - -4.2
     - +7.7
     - not run
     - not run
     - not measured
   * - ``cts-gates``
     - 1af4edd
     - Own clock tree with a gate tree, chains stitched
     - -3.9
     - -31.7
     - +9.7
     - not run
     - not run
     - 18,958 (55%)
   * - ``full-1``
     - 1af4edd
     - Detailed routing, stopped at 30 markers
     - +0.5 (global route, estimated)
     - 0
     - not judged
     - 0
     - 30 (router, RECTONLY on M5)
     - 18,980 (56%)
   * - ``full-2``
     - ae2881e
     - GDS and the whole sign-off run: FAIL on structure, clocks and electrical
     - +12.7
     - 0
     - +0.5
     - 0
     - 0 (router and deck)
     - 18,980 (56%)
   * - ``full-2-eco``
     - ed5f694
     - Electrical ECO on ``full-2``, GDS and the whole sign-off run: SIGNOFF PASS
     - +12.7
     - 0
     - +5.2
     - 0
     - 0 (router and deck)
     - 18,981 (56%)

   * - ``cts-move``
     - uncommitted, on 007c83f
     - Clock tree with the gates moved to their registers before the tree; stopped after the balancing
     - not judged
     -
     - not judged
     - not run
     - not run
     - not measured
   * - ``cts-step18``
     - uncommitted, on 007c83f
     - Clock tree balanced to the midpoint with an assumed 18 ps step, with repair
     - +1.5 (estimated)
     - 0
     - +15.0 (estimated)
     - not run
     - not run
     - not measured
   * - ``cts-balanced``
     - 73975de
     - Clock tree balanced to the midpoint with a measured step, repair, global route
     - +0.6 (global route, estimated)
     - 0
     - +15.0 (estimated)
     - 0
     - not run
     - 19,209 (56%)
   * - ``clean-1``
     - 3cb8a34, ECO at 74515fe
     - From an empty build folder to GDS, ECO, views and the whole sign-off run: FAIL on setup (`record <closure.rst>`__)
     - -12.9
     - -0.014
     - +2.6
     - 0
     - 0 (router and deck); 2 under ``--seed 7``
     - 19,032 (56%)
   * - ``clean-1-eco2``
     - 28b4d49 (ECO only, on ``clean-1``)
     - ECO with setup repair and a partial sign-off run (no function checks, DRC unfinished)
     - +8.5
     - 0
     - +2.6
     - 0
     - 0 (router); deck not finished
     - not measured
   * - ``clean-1-eco3``
     - bd18b29 (ECO only, on ``clean-1``)
     - ECO with the leaf split ahead of the repairs, partial sign-off run (layout, timing and clock checks)
     - +9.9
     - 0
     - +2.6
     - 0
     - not run
     - not measured
   * - ``clean-2``
     - bd18b29
     - From an empty build folder, stopped in the ECO (hold repair stalled by the setup margin); ``--seed 7`` DRC on its routed database before the ECO
     - +0.6 (flow)
     -
     - -70.7 (flow, several corners)
     - 0
     - 0 under ``--seed 7``
     - not measured
   * - ``clean-1-eco4``
     - e447f74 (ECO only, on ``clean-1``)
     - ECO in three rounds with in-session extraction, partial sign-off run; LVS failed on the rewritten wires
     - +10.2
     - 0
     - +7.3
     - 0
     - LVS failed (8 shapes)
     - not measured
   * - ``clean-3``
     - e447f74, ECO at f962435
     - From an empty build folder to GDS, ECO, views and the whole sign-off run: FAIL on the wires that the ECO's extraction rewrote (`record <closure.rst>`__)
     - +8.2
     - 0
     - +11.2
     - 0
     - 25,141 (deck), 21,631 (routing rules)
     - 19,059 (56%)
   * - ``clean-4``
     - 904e031
     - From an empty build folder to GDS, ECO, views and the whole sign-off run: FAIL on one net's slew at SS, 1.5 ps over (`record <closure.rst>`__)
     - +4.0
     - 0
     - +11.2
     - 0
     - 0 (default draw and ``--seed 7``)
     - 19,056 (56%)
   * - ``clean-4-eco2``
     - 04b48b1 (ECO only, on ``clean-4``)
     - ECO with the f buffer sizes, partial sign-off run (electrical, slack, LVS, routing, clocks): all passed
     - +3.9
     - 0
     - +10.9
     - 0
     - not run
     - not measured
   * - ``clean-5``
     - 04b48b1
     - From an empty build folder to GDS, ECO, views and the whole sign-off run without a stop: SIGNOFF PASS, every own check passed (`record <closure.rst>`__)
     - +7.6
     - 0
     - +12.3
     - 0
     - 0 (default draw and ``--seed 7``)
     - 19,058 (56%)
   * - ``repeat``
     - 04b48b1 and a169e9c
     - Stage reruns to find why routing did not repeat: global placement from one input at 8 and 4 threads, resizing from one placement, the ECO of ``clean-5`` at 4 threads, and the stages of ``clean-6`` after the canonical placement again at 4 threads, through detailed routing: byte-identical databases once the free lists were put in order (`record <closure.rst>`__)
     -
     -
     -
     -
     -
     -
   * - ``clean-6``
     - a169e9c, sign-off at 1b9191e
     - From an empty build folder to GDS, ECO and views with the free lists put in order; stopped as its sign-off began (``rebuilt`` failed against ``clean-5``'s views), its views committed, then its whole sign-off run: SIGNOFF PASS (`record <closure.rst>`__)
     - +7.5
     - 0
     - +12.4
     - 0
     - 0 (default draw)
     - 19,057 (56%)
   * - ``release-1``
     - 1b9191e
     - The release run: ``make signoff``, ``make views`` and ``signoff run --release`` from an empty build folder in a fresh clone: SIGNOFF PASS with ``--release``, the views rebuilt byte for byte, every own check passed (`record <closure.rst>`__)
     - +7.5
     - 0
     - +12.4
     - 0
     - 0 (default draw and ``--seed 7``)
     - 19,057 (56%)
   * - ``eco1-rel-1``
     - 494da1c
     - Change 1.1 from a fresh clone with an empty build folder: 1.0 rebuilt and signed off, the ECO on its final database, ``signoff run signoff/bevp_eco1.toml --record``: SIGNOFF PASS without ``--release``, 808 cells added, 700 removed, none moved; the views check fails the AXI4-Lite input hold aim, 0.62 ps at FF against 10 (`record <eco1.rst>`__)
     - +7.5
     - 0
     - +12.9
     - 0
     - 0 (default draw)
     - 

   * - ``eco1-dev-6``
     - 9e4bb59
     - Change 1.1 with the AXI4-Lite delay cells after the cone copy, 1.0 rebuilt in an empty build folder: ``signoff run signoff/bevp_eco1.toml --record``: SIGNOFF PASS without ``--release``, 790 cells added, 700 removed, none moved; every own check passed, AXI4-Lite input hold 14.28 ps in the FF Liberty view (`record <eco1.rst>`__)
     - +7.5
     - 0
     - +12.9
     - 0
     - 0 (default draw)
     - 

   * - ``release-1.1``
     - 6d8c16c
     - Release run of change 1.1 from a fresh clone with an empty build folder: 1.0 rebuilt with SIGNOFF PASS, the ECO, ``signoff run signoff/bevp_eco1.toml --release``: SIGNOFF PASS (31 passed), every own check passed, ``--seed 11`` DRC draw passed; databases equal to ``eco1-dev-6``'s (`record <eco1.rst>`__)
     - +7.5
     - 0
     - +12.9
     - 0
     - 0 (default draw and ``--seed 11``)
     - 

   * - ``release-1.1.1``
     - b40a813
     - Release run of release 1.1.1 (new shift-mode hand-off SDC, port-by-port views check, bench) from a fresh clone with an empty build folder: 1.0 rebuilt with SIGNOFF PASS and every own check passed, ``signoff run signoff/bevp_eco1.toml --release``: SIGNOFF PASS (31 passed), every own check passed, the views check's ``-bad`` twin failed on the 1.1 shift SDC; both final databases equal to ``release-1.1``'s, so no new DRC draw (`record <eco1.rst>`__)
     - +7.5
     - 0
     - +12.9
     - 0
     - 0 (as ``release-1.1``)
     - 

   * - ``sg-a1``
     - 45af13c
     - Release 1.2 at 833 ps with the 1.0 settings, to global route (`record <sg1200.rst>`__): hold repair refused the scan enable tree and the issue gate joined a bank branch
     - -9.2 (flow), -0.4 (stage report)
     -
     - -69.9 (flow)
     - 0
     -
     -
   * - ``sg-a2``
     - e9ac9d6
     - Release 1.2, scan setup left to shift, bank gates alone on the north branches, the AXI4-Lite hold aim; routed and closed by a three-pass ECO; ``signoff run signoff/bevp_sg1200.toml``: SIGNOFF PASS in the development build, not a release run (`record <sg1200.rst>`__)
     - +0.03
     - 0
     - +14.2
     - 0
     - 0 (default draw)
     - 19,336 (58,886 cells)

   * - ``sg-a2-views``
     - f3e38f8
     - Views of ``sg-a2``'s final database again, with an early timing model a corner; ``make sg1200-check-views``: PASS (it had failed ``fill_ready`` output hold at SS by 17.34 ps, optimistic, with the single model); the timing models byte for byte those of ``sg-a2``; ``sg1200-check-views-early-bad`` failed as it should (`record <sg1200.rst>`__)
     - 
     - 
     - 
     - 
     - 
     - 

   * - ``release-1.2``
     - 969fb81
     - Release run of release 1.2 from a fresh clone with an empty build folder (stages at 038bfef, views at 969fb81): final database byte for byte that of ``sg-a2``; ``signoff run signoff/bevp_sg1200.toml --release``: SIGNOFF PASS (30 passed), every own check passed, ``--seed 13`` DRC draw passed; beside it 1.0 (``make signoff``: SIGNOFF PASS, views byte for byte) and 1.1.1 (``--release``: SIGNOFF PASS, 31 passed), both final databases equal to ``release-1.1.1``'s (`record <sg1200.rst>`__)
     - +0.03
     - 0
     - +14.2
     - 0
     - 0 (default draw and ``--seed 13``)
     - 19,336 (58,886 cells)

   * - ``sg-a2-rebuild``
     - caff20f
     - The 1.2 flow again from synthesis on this machine, as the reference for 1.3; the ECO passes printed the figures of ``sg-a2`` and the 1.2 views came out byte for byte those of ``views/sg1200`` (`record <r13.rst>`__)
     - 0.0
     -
     - +14.8
     - 0
     - 0
     -

   * - ``r13-a``
     - 47adbeb (first hook)
     - Release 1.3 with 46 spare clusters, to global route; the spare and floorplan checks found 1,012 open supply pins on the dont_touch spares and a register 65.7 um from a cluster (`record <r13.rst>`__)
     - +11.9 (global route)
     -
     - +15.0
     - 0
     -
     -

   * - ``r13-b``
     - 47adbeb
     - Release 1.3 with 52 spare clusters (624 cells), a 12 ps setup margin in every repair, routed; two ECO passes, the third stopped in setup repair (RSZ-0074); spare, floorplan and scan checks passed on the placed database; not signed off (`record <r13.rst>`__)
     - +5.9 (after pass 2, extracted)
     -
     - +15.0
     - 0
     - 0 (router)
     - 19,010 placed
   * - ``r13-c``
     - 2f45248, dcdd12d
     - Release 1.3 in a fresh clone with an empty build folder at 8 threads: the ``r13-b`` flow, which it repeated to global route; two ECO passes (the third stopped in detailed routing with DRT-1231 and is left out); ``signoff run signoff/bevp_r13.toml --record``: SIGNOFF PASS, 28 passed, in its build, then the release run ``release-1.3`` on the same build (`record <r13.rst>`__)
     - +6.5
     - 0
     - +14.3
     - 0
     - 0 (router)
     - 59,124 cells
   * - ``r13-c-trunk50``
     - 956f62e
     - The placed database of ``r13-c`` with repeaters on the bank trunk and the bank aim 50 ps after the target, to global route at 4 threads: no gain on gather (`record <r13.rst>`__)
     - +11.5 (flow)
     -
     -
     - 0
     -
     -
   * - ``r13-c-trunk15``
     - 956f62e
     - As ``r13-c-trunk50`` with the bank aim 15 ps after the target: gather +2.7 ps at global route, worse than without the repeaters (`record <r13.rst>`__)
     - +5.9 (flow)
     -
     -
     - 0
     -
     -
   * - ``r13-c`` 1.3.1
     - 956f62e, a8529af
     - Revision 3 in metal on the 1.3 final database of ``r13-c``: 19 spare gates and one spare flop, 49 nets routed in a scratch session with every other net held; spare check and scan shift pass; 11 masks changed (M1 to M6, V1 to V5); ``signoff run signoff/bevp_eco2.toml --record``: SIGNOFF FAIL on five corner spacings to held nets, two ports without a buffer and two freed ties counted as removed; the second build (commit 1eb0c9c) uses 20 gates and routes 56 nets, and its sign-off still fails four M3 corner spacings to held wires (`record <eco2.rst>`__)
     - +6.5
     - 0
     - +14.3
     - 0
     - 0 (router)
     - 59,124 cells, none added
   * - ``r13-c`` 1.3.1, third build
     - 3356d5c
     - Revision 3 in metal routed in rounds: the router's rule check on the spliced change (``eco/eco2_corners.tcl``) found 5, 3 and 0 faults, and the held nets at them were kept as regular wiring without a route guide; three other ways of acting on a fault (obstructions, routing the held nets again, holding every nearby net as regular wiring) were tried and stopped first; ``signoff run signoff/bevp_eco2.toml --record``: SIGNOFF PASS, 30 passed, 49 nets rerouted (`record <eco2.rst>`__)
     - +6.5
     - 0
     - +14.3
     - 0
     - 0 (router and deck)
     - 59,124 cells, none added
   * - ``release-1.3.1``
     - 3356d5c
     - Release run of 1.3.1 in the clone of ``r13-c`` with the 1.3.1 results removed: ``signoff run signoff/bevp_r13.toml --release`` passed again (30 passed); the ECO repeated the third build byte for byte, ``make eco2-final-checks`` passed, ``signoff run signoff/bevp_eco2.toml --release``: SIGNOFF PASS (31 passed), ``--seed 17`` DRC draw passed (`record <eco2.rst>`__)
     - +6.5
     - 0
     - +14.3
     - 0
     - 0 (default draw and ``--seed 17``)
     - 59,124 cells, none added
   * - ``r14-a``
     - 0568b09, 112c0a0, a42292d
     - Release 1.4 (revision 3 with the register port repaired) in the 1.3 flow at 8 threads: global route repair ended at -50.1 ps, routed -38.9 ps; three ECO passes with the skid buffer's clocks brought to the port reference and detailed routing run again after DRT-1231 (an input buffer moved to its pin gained nothing); ``signoff run signoff/bevp_r14.toml --record``: SIGNOFF FAIL on the second pass (slew of one net), SIGNOFF OPEN on the third, 28 passed, the rate goals open (`record <r14.rst>`__)
     - +1.3
     - 0
     - +12.3
     - 0
     - 0
     - 59,258 cells
   * - ``release-1.4``
     - e9a791c
     - ``signoff run signoff/bevp_r14.toml --release`` on the final database of ``r14-a``: SIGNOFF FAIL, 29 passed, failed: goals (the rate on random and near-field lists); record 19 of 19 against run ``r14-a`` (`record <r14.rst>`__)
     - +1.3
     - 0
     - +12.3
     - 0
     - 0
     - 59,258 cells

``runs/signoff.csv`` holds the main figures of the last whole sign-off run of each configuration: ``release-1`` for ``bevp``, ``eco1-dev-6`` for ``bevp_eco1``, ``sg-a2`` for ``bevp_sg1200``, ``r13-c`` for ``bevp_r13``, the third 1.3.1 build of ``r13-c`` for ``bevp_eco2`` and the third ECO pass of ``r14-a`` for ``bevp_r14``, which the release runs ``release-1.1``, ``release-1.1.1``, ``release-1.2``, ``release-1.3`` and ``release-1.3.1`` matched in their check ``record``. ``make signoff`` writes it through ``signoff run --record``, and the next run's check ``record`` compares against it.

The records below give the reasons and the figures behind each decision.

- `Trial netlist and placement <trial-placement.rst>`_: first synthesis at LANES = 3 and 4, the choice of LANES, and the first placed timing.
- `Trial clock tree with the stock tree builder <trial-cts.rst>`_: why the clock tree needs the project's own script.
- `Scan chains after global placement <scan-stitch.rst>`_: the stitch, its effect on placed timing, and the shift and reset simulations.
- `Clock tree of the project's own <own-cts.rst>`_: gates on the register tree, bank gates at their macros, insertion and skew at both corners.
- `Clock gates on a tree of their own <gate-tree.rst>`_: the gate tree and gate trimming that took insertion to 303 ps and closed hold on the stitched block.
- `First full pass <full-pass.rst>`_: routing, the GDS and the whole sign-off run from a clean checkout, the RECTONLY fix and the electrical ECO.
- `Bench, coverage and mutants <bench-mutants.rst>`_: the function checks, the survivors and what was tried on them.
- `Cells per unit <synth-units.rst>`_: a synthesis that keeps every module, for the specification's budgets.
- `Hand-off views <views.rst>`_: the abstract, timing models and hand-off constraints of ``full-2-eco``, and how they compare with flat timing.
- `Release 1.2, the 1,200 MHz grade <sg1200.rst>`_: the stages of 1.0 at 833 ps, runs ``sg-a1`` and ``sg-a2``, the ECO in passes, the sign-off, the early timing models and the release run ``release-1.2``.
- `Release 1.3, spare cells <r13.rst>`_: the 1.2 build again, the spare plan (runs ``r13-a`` and ``r13-b``), the stage report at placement, clock tree and global route, the ECO passes, the 1.3 views generator on the 1.2 database, the repeated bank trunk (the third attempt at the 10 ps aim) and the 1.3 build ``r13-c``.
- `Release 1.3.1, revision 3 in metal <eco2.rst>`_: the spares used, the scratch routing and splice, the changed paths before and after, the masks changed and the checks.
- `Faults fixed ahead of release 1.2 <faults-1.2.rst>`_: the ECO's leaf split and hold repair, and the clock report.
- `Releases 1.0, 1.1, 1.1.1 and 1.2 <releases.rst>`_: their release runs and targets against measured figures.
- `Closure from a clean build <closure.rst>`_: the fixes at their stages, the balanced clock tree, run ``clean-1`` with its setup miss and the M6 width rule under another draw of windows, the ECO in rounds, and run ``clean-3`` with its closed timing and the layout that the ECO's extraction broke, run ``clean-4`` with one slow net, run ``clean-5``, signed off, why routing did not repeat and how it does now, run ``clean-6``, and the release run ``release-1``.
