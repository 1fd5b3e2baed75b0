Closure from a clean build
==========================

Run ``clean-1`` is one ``make signoff`` at commit 3cb8a34 in a fresh clone whose build folder started empty, uninterrupted, at 8 threads. It followed the fixes below, each made at the stage that caused what the ECO of ``full-2-eco`` had patched.

Outline
-------

The die and core are now ``DIE_AREA`` and ``CORE_AREA`` in ``flow/config.mk`` (die 216.108 x 167.130 um, core 211.788 x 162.810 um at a 2.16 um margin), in place of a core sized from the synthesized area. The floorplan check holds the settings and the floorplan to those figures and still reports utilization at floorplan against 54%. Its bad case, a floorplan whose die is 2 um wider, fails with ``FAIL die outline: 218.108 x 167.130 um``.

Port buffers
------------

The flow buffers its ports before global placement, when the scan inputs have no load yet, and the chains are stitched after it. ``scan_in[4]`` and ``scan_in[5]`` therefore reached their first flop directly. ``flow/scan_stitch.tcl`` now drives each chain from its ``scan_in`` port through a buffer beside the pin, as it already did for ``scan_out``. The ECO counts a buffer by its Liberty function (``is_buffer``), so a hold buffer at a port counts, and it checks outputs as well as inputs.

Slew and hold margins
---------------------

An ``INVx1`` driving 60 um from a depth bank had passed repair on the wires of global routing and read 365 ps against 320 ps once extracted. ``SLEW_MARGIN = 20`` makes every repair aim at 80% of the limits. Hold at FF came out at +5.2 ps after extraction where the flow had repaired to 10 ps on estimated wires, so the flow now repairs to 15 ps, and the ECO repairs on the extracted wires whatever is still under 10 ps.

Clock tree
----------

The leaf of 21 registers across 60 um that reached 70.9 ps of clock pin slew at TT came from leaf clusters of up to 30 sinks within 60 um. They now hold up to 24 sinks within 40 um.

The skew at the ``clk`` port registers (46.4 ps against the 46.9 ps bar) was set by the gather feature registers. Their gates are placed next to the registers by the placer, but the tree builder then moves each gate to the middle of its registers, so the four feature gates ended 55 um from the branch buffer of the gate tree that cts_setup.tcl had chosen for them. Their 128 registers arrived 60 to 70 ps after the ungated mean at the tree stage, and no delay buffer can make a gate earlier. Three attempts followed, each judged on the database after the tree builder (parasitics estimated from placement, SS)::

  cts-move     gates moved to their registers before the tree, branches by bank and logic:
               every gate pin 170 to 200 ps, u_issue's registers at 318 ps (ungated 229 ps). Dropped.
  cts-step18   target the midpoint between the ungated mean and the latest group, 18 ps a buffer:
               143 delay buffers, gated groups at 285 to 360 ps against a target of 261.5 ps,
               setup -64 ps before repair, 2,084 hold buffers. Dropped.
  cts-balanced the same target, with every gate measured before any insertion and the step
               read from the chains built (about 30 to 40 ps a BUFx4 at SS), three rounds:
               29 delay buffers; ungated port registers 239 to 271 ps, result registers
               262 to 268 ps, gather feature registers 279 to 300 ps, port-register mean 263 ps.

``cts-step18`` had two faults. A ``BUFx4`` in a chain takes 30 to 40 ps at SS, not 18, and the gates were measured after the register tree's chain had been inserted, when the net from the clock pin had no estimated wire, which made every gate read 55 ps early. ``flow/cts_repair.tcl`` now measures every branch before any insertion of a round and reads the step from the chains that it has built. The target, midway between the ungated registers and the latest register group, keeps the port registers' mean between them. The cost is a later tree: the register tree gets one delay buffer, so the ``clk`` insertion rises by about 30 ps at SS, well inside its 350 ps limit.

The run
-------

``make signoff`` ran from the empty build folder through synthesis, floorplan, placement, the clock tree, global and detailed routing and the final report without a stop. Detailed routing ended with no violation after 38.7 minutes. The ECO stage then stopped on a script error: the timer names a net of a gather lane without the escapes that the database keeps on bracketed names, so the database lookup of the first clock leaf with a bracket in its name failed (``Error: eco.tcl, 144 invalid command name "NULL"``). Commit 74515fe maps the names through ``sta_to_db_net`` and ``sta_to_db_inst``. ``git pull`` and ``make signoff`` in the same clone then redid only the ECO stage and what follows it, because no other input had changed. The run is therefore not one uninterrupted ``make signoff`` from an empty folder, and it stays to be repeated as one at the release commit.

The ECO found far less than in ``full-2-eco``::

  eco: 0 drivers of nets over their slew limit
  eco: 1 clock nets with a register clock pin over 60 ps
  eco: worst hold slack 5.5 ps before, 10.1 ps after
  eco: clknet_4_15__leaf_u_gather.gen_lane\[1\].u_feature_gate.gated_clk split, 4 of 8 sinks to eco_clock_split_0
  eco: 17 nets to route again

No port needed a buffer and no data net was over its slew limit, so those two classes are fixed at their stages. One clock leaf was still over 60 ps at SS (the sign-off holds 60 ps at TT). Hold at FF was 5.5 ps after extraction, where the flow had repaired to 15 ps on estimated wires, so the flow's margin does not yet cover the gap between estimated and extracted wires on every path, and the ECO added six hold buffers.

The sign-off run of the ECO database (22 minutes) ended::

  FAIL  slack        35 of 36 items passed, 212 s
          fail setup/func/SS: -0.012867 ns (at least 0), u_requant.shift_q[0]$_DFF_P_/QN to u_requant.g_saturate[1].value[8]$_DFF_P_/D; 2 of 9799 endpoints miss, by 0.01419 ns in all
  PASS  clocks       16 of 16 items passed, 578 s
  PASS  drc          3 of 3 items passed, 1330 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF FAIL bevp (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/bevp.toml --only drc --seed 7`` on the same GDS drew other windows and failed::

  FAIL  drc          3 of 4 items passed, 1340 s
          fail rule/M6.W.3: 2 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (26.43, 37.65) in bevp, (26.68, 37.65) in bevp; stock blocks have none

Every own check of ``make final-checks`` ran on the ECO database: the floorplan, cells and scan check (SLVT 7.8%, the die and core at the frozen figures), the hand-off clock report at SS, TT and FF, the scan shift of all eight chains, the four-state reset, the issue latency (5 cycles) and the views checks (``check_abstract: PASS, 0 failures``, ``check_timing_model: PASS, 0 failures``). Every one passed; ``make signoff`` exited with an error because the sign-off run failed.

Results of clean-1
------------------

Port-register skew, clock pin slew, the outline goal and the port and data-slew classes are fixed at their stages. Setup is not: the balanced tree moved the gated groups against each other, and the path from the requantizer's control registers to its rounded registers lost about 25 ps against ``full-2-eco`` once extracted, where the flow's last repair on global-route wires still read +0.6 ps. The hold aim is missed as well. Both stand in ``signoff/pending`` with their figures. The causes to work on are a setup margin for the repair after global routing, as hold has one, and an ECO stage that repairs setup as well as hold on the extracted wires. The commit after this run adds both (``SETUP_SLACK_MARGIN = 15`` and a setup repair in ``flow/eco.tcl``); they have not been run through a whole build yet.

The M6.W.3 markers lie on the ``clk`` trunk. ``flow/cts_repair.tcl`` gives M6 and M7 twice their width on the trunk, an even multiple that the rule forbids. The default draw of windows in every earlier sign-off run missed it, so ``full-2-eco`` had the same fault. The trunk rule now keeps every layer's own width with double spacing, as M5 already had. That change needs a new clock tree and routing, so it has not been run either, and the fault stands in ``signoff/pending`` as ``drc-seed7``.

Not run: a whole ``make signoff`` without a stop (the ECO stage was redone after the fix above), ``make views`` followed by ``signoff run --release``, and a DRC draw other than the default and seed 7. The views were built from this database by ``make signoff`` but are not committed, since the block is not signed off; ``views/`` still holds those of ``full-2-eco``.

ECO with setup repair
---------------------

Run ``clean-1-eco2`` ran the ECO of commit 28b4d49, which repairs setup on the extracted wires before hold, on the routed database of ``clean-1`` (flow variant ``eco2`` in the same clone), then its final report and GDS. Its log::

  eco: worst setup slack -12.9 ps before, 11.9 ps after
  eco: worst hold slack 5.5 ps before, 10.1 ps after
  eco: clknet_4_15__leaf_u_gather.gen_lane\[1\].u_feature_gate.gated_clk split, 4 of 8 sinks to eco_clock_split_0
  eco: 52 nets to route again

Detailed routing of the touched nets ended with no violation. ``signoff run`` on that database with ``--only`` the layout, timing and clock checks passed slack (36 of 36), clocks, electrical, corners, parasitics, LVS, routing and power, with the worst setup at SS +8.5 ps and the worst hold at FF +2.6 ps, the same scan path as in ``clean-1``. Its DRC had not finished when this record was written, and the function checks (bench, coverage, mutants, gate-level simulation, equivalence) were not run on it. So the setup miss closes by ECO on the extracted wires, while the hold aim needs the leaf split ahead of the hold repair. This run is not a sign-off of the block.

Hold after the ECO, and the flow's setup margin
-----------------------------------------------

The ECO of commit bd18b29 split the slow clock leaf and sized and buffered ahead of its setup and hold repair. Run on the routed database of ``clean-1`` (flow variant ``eco3``, 4 threads), it read hold at 10.1 ps before routing the touched nets, and the sign-off, with ``--only`` the layout, timing and clock checks, read +2.6 ps on the same gather scan path. Timing the ECO's own output with the old and the new parasitics showed where the 7 ps went: the capture clock of ``u_gather.gen_lane[1].feature_q[125]`` arrived 7.3 ps later once the touched nets were routed, because the router also moves wires nearby, clock wires among them. The repair had judged the path before that. The order of the edits was not the cause.

The ECO now works in rounds. Each ends with an extraction by the flow's own rules, and a second round follows while hold is under 10 ps or setup under 0. Run ``clean-1-eco4`` (the ECO of commit e447f74, flow variant ``eco4`` on ``clean-1``'s routed database, 4 threads, hold repaired to 12 ps, up to three rounds) gave::

  eco: round 1, worst setup slack -12.9 ps before, 11.9 ps after
  eco: round 1, worst hold slack 5.5 ps before, 12.0 ps after
  eco: round 1 extracted, worst setup slack 10.2 ps, worst hold slack 7.7 ps
  eco: round 2 extracted, worst setup slack 10.2 ps, worst hold slack 8.3 ps
  eco: round 3 extracted, worst setup slack 10.2 ps, worst hold slack 8.3 ps

and the sign-off read setup +10.2 ps at SS and hold +7.3 ps at FF, within 1 ps of the ECO's own extraction. The later rounds gained little: in round 2 the repair reported the 7.7 ps endpoint at 12 ps without inserting a cell, so it does not see the extracted wires of nets that an earlier round touched. Each round costs a whole detailed-routing pass (12 to 27 minutes at 4 threads) whatever the number of nets. The ECO therefore repairs hold to 15 ps in its first round and keeps one more round as a guard.

Run ``clean-2`` (commit bd18b29, from an empty build folder) was stopped in its ECO. With ``SETUP_SLACK_MARGIN = 15``, the flow's hold repair after the clock tree stalled on ``scan_en`` to the SE pins of the register file: with several corners loaded, the flow's timer gives ``aclk`` the slow corner's latency up to its clock gate at the fast corner too, so those paths read 80 ps short of hold, while the fast corner alone reads +1.0 ps. Padding them breaks no real path, but the setup margin forbade it, and the repair stopped with 1,512 ps of hold TNS and 66 buffers, against 2,706 buffers and none left in ``clean-1``. The ECO then met the same paths at -70.7 ps and could not move. The setup margin is back at 0, and setup is repaired by the ECO on extracted wires.

``signoff run --only drc --seed 7`` on the routed database of ``clean-2`` before its ECO, whose clock trunk rule (each layer's own width, double spacing) is the one every later run uses, passed (1,533 s, 75 windows). The M6.W.3 markers of ``clean-1`` are gone.

Run clean-3
-----------

Run ``clean-3`` is ``make signoff`` in a fresh clone with an empty build folder, started at commit e447f74 at 8 threads. While the clock tree was being built, the clone was moved to commit f962435, which changes only ``flow/eco.tcl`` (hold repaired to 15 ps, at most two rounds), so the ECO stage ran with that script. No stage was repeated. Detailed routing ended with no violation, and the flow's own timing after routing read setup +8.0 ps at SS and hold +4.0 ps at FF, so the setup margin of 0 cost nothing here. The ECO took one round::

  eco: 0 drivers of nets over their slew limit
  eco: 1 clock nets with a register clock pin over 60 ps
  eco: round 1, worst setup slack 8.0 ps before, 8.0 ps after
  eco: round 1, worst hold slack 4.0 ps before, 12.1 ps after
  eco: round 1, 592 nets to route again
  eco: round 1 extracted, worst setup slack 8.2 ps, worst hold slack 10.7 ps

The sign-off run ended::

  FAIL  slack        36 of 37 items passed, 226 s
          fail pending/setup/func/SS: nothing fails under the pending row bevp:slack:setup/func/SS: remove the row
  FAIL  lvs          6 of 7 items passed, 356 s
          fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS: on M2 at 200.634 21.015 um, ...
  FAIL  routing      4 of 14 items passed, 789 s
          fail rules/Min_Area/M2: 15549 in .../routing/violations.txt ...
  FAIL  drc          2 of 8 items passed, 1215 s
          fail rule/V1.M2.EN.2: 23390 of 'enclosure of V1 by M2 on one side : 5nm' ...
  SIGNOFF FAIL bevp (not signed off): 24 passed; failed: routing, drc, lvs, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing closed: setup +8.2 ps at SS (``u_gather.gen_lane[0].feature_q[108]`` to ``u_mac.g_channel[13].u_channel.partial_q[11]``), hold +11.2 ps at FF, above the 10 ps aim, port-register skew 32.3 / 29.2 / 28.8 ps at SS / TT / FF and the worst register clock pin slew 48.8 ps at TT. The slack check failed only on the stale pending row of ``clean-1``'s setup miss.

The layout failed: 15,549 M2 minimum-area shapes, 23,390 V1 enclosures, corner spacings on M2 to M6, and five M2 shapes of the database missing from the GDS. The routed database before the ECO had none of these (detailed routing ended with no violation), and the ECO touched 592 nets. The cause is the ECO's extraction in its own session: it rewrites every routed wire of the database into an ordered form (the DEF written after it holds 216,000 ROUTED and NEW lines against 1,126,000 in the routed DEF), and the database was written after it. The flow's final report extracts only after it has written the DEF, which is why no earlier run showed it. ``signoff run --only lvs`` on ``clean-1-eco4``, which extracted in the same way, failed ``gds/wires`` too, with four of the same places. Commit c1ab764 writes each round's routed database and extracts it in an openroad session of its own, so the written database keeps the router's wires.

A run of the ECO of c1ab764 on the routed database of ``clean-3`` was stopped with its machine during detailed routing, before it reported anything, and its folders were lost. Run ``clean-4`` below is the test of that commit.

The seed-7 draw on the final GDS of ``clean-3`` failed on the same rewritten wires (V1.M2.EN.2, M2.S.6, M3.S.6, V1.S.3, M2.S.2 and ``gds/wires``) and had no M6.W.3 marker. Of the own checks of ``make final-checks`` on the ECO database, the floorplan check and the hand-off clock report passed. The machine was stopped while the scan shift, the four-state reset, the issue latency and the views checks were still running, so their results on this database are not known.

Run clean-4
-----------

Run ``clean-4`` is ``make signoff`` in a fresh clone with an empty build folder at commit 904e031 (the ECO of c1ab764, with the pending list emptied), 8 threads, on a new machine. It took 2 hours 32 minutes: 1 hour 19 minutes to the routed database, 36 minutes from there through the ECO to its GDS, 4 for the views, 24 for the sign-off run and 9 for the own checks. Detailed routing ended with no violation, but the flow's timing after routing read setup -9.9 ps at SS, where ``clean-3`` had read +8.0 ps from the same commits, so this machine does not repeat the other's placement. The ECO took one round::

  eco: 1 drivers of nets over their slew limit
  eco: 1 clock nets with a register clock pin over 60 ps
  eco: no larger size for place10574 (BUFx5_ASAP7_75t_L)
  eco: round 1, worst setup slack -9.9 ps before, 8.5 ps after
  eco: round 1, worst hold slack 3.9 ps before, 12.0 ps after
  eco: round 1, 578 nets to route again
  eco: round 1 extracted, worst setup slack 4.0 ps, worst hold slack 10.8 ps

The database written by the ECO kept the router's wires (1,129,570 ROUTED and NEW lines in its DEF, against 1,127,537 before the ECO), and routing, LVS and DRC passed. The sign-off run ended::

  FAIL  electrical   11 of 13 items passed, 264 s
          fail slew/func/SS: 6 pins over; worst _61295_/C 0.3215 ns (at most 0.32), _61280_/C 0.3215 ns (at most 0.32)
          fail slew/shift/SS: 6 pins over; worst _61295_/C 0.3215 ns (at most 0.32), _61280_/C 0.3215 ns (at most 0.32)
  PASS  slack        36 of 36 items passed, 269 s
  PASS  lvs          7 of 7 items passed, 351 s
  PASS  routing      5 of 5 items passed, 779 s
  PASS  drc          3 of 3 items passed, 1413 s
  SIGNOFF FAIL bevp (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The six pins lie on one net, driven by the repair buffer ``place10574`` (BUFx5) to 86 loads. The ECO found that driver on the extracted wires, but its list of sizes ended at x12 and left out the f sizes, so no size of three times the drive was found and the cell stayed. Commit 04b48b1 adds the x6f, x12f and x16f buffers and falls back to the strongest size of the family. The lock check was not applicable because the clone had no copy of the locked limits beside it, and ``rebuilt`` because no view was listed yet.

Setup closed at +4.0 ps at SS (``u_requant.shift_q[0]`` to ``u_requant.g_saturate[4].value[6]``), hold at +11.2 ps at FF, port-register skew at 32.1 / 29.0 / 28.5 ps at SS / TT / FF, the worst register clock pin slew at 50.0 ps at TT. ``signoff run --only drc --seed 7`` on its GDS passed (75 other windows, 1,474 s). Every own check of ``make final-checks`` passed on its ECO database: the floorplan check, the hand-off clock report at three corners, the scan shift of all eight chains, the four-state reset, the issue latency and both views checks.

Run ``clean-4-eco2`` ran the ECO of commit 04b48b1 on the routed database of ``clean-4`` (4 threads, in the same clone), then its final report and GDS, and ``signoff run --only electrical,slack,lvs,routing,clocks``. The ECO now gave ``place10574 from BUFx5_ASAP7_75t_L to BUFx16f_ASAP7_75t_L`` and otherwise the same edits, and its extraction read setup +3.9 ps and hold +10.4 ps after one round. All five checks passed: the worst slew at SS fell to 264.5 ps (``_71879_/A2``, limit 320 ps), setup stayed at +3.9 ps at SS and hold at +10.9 ps at FF, and the port-register skew at 32.1 ps. The drc, power, IR and function checks were not run on this database, which only tested the fix ahead of the next whole run.

Run clean-5
-----------

Run ``clean-5`` is ``make signoff`` in a fresh clone with an empty build folder at commit 04b48b1, 8 threads, without a stop. It took 2 hours 30 minutes: 1 hour 21 minutes to the routed database, 35 minutes through the ECO to its GDS, 4 for the views, 21 for the sign-off run and 9 for the own checks. Placement and the clock tree came out exactly as in ``clean-4`` (every cell's master and place equal), and so did the global router's guides, but stored in another order, and the detailed router then drew other wires. The flow's timing after routing read setup -5.1 ps at SS, against -9.9 ps in ``clean-4``. The ECO took one round::

  eco: 0 drivers of nets over their slew limit
  eco: 1 clock nets with a register clock pin over 60 ps
  eco: clknet_4_15__leaf_u_gather.gen_lane\[1\].u_feature_gate.gated_clk split, 4 of 8 sinks to eco_clock_split_0
  eco: round 1, worst setup slack -5.1 ps before, 7.1 ps after
  eco: round 1, worst hold slack 4.9 ps before, 10.7 ps after
  eco: round 1, 575 nets to route again
  eco: round 1 extracted, worst setup slack 7.6 ps, worst hold slack 11.7 ps

No driver was over its slew limit on these wires, so the sizing fix of 04b48b1 had nothing to do here. It was tested by ``clean-4-eco2`` only. The sign-off run ended::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  electrical   13 of 13 items passed, 194 s
  PASS  slack        36 of 36 items passed, 196 s
  PASS  lvs          7 of 7 items passed, 338 s
  PASS  clocks       16 of 16 items passed, 467 s
  PASS  routing      5 of 5 items passed, 545 s
  PASS  ir           2 of 2 items passed, 944 s
  PASS  mutants      2 of 2 items passed, 1190 s
  PASS  drc          3 of 3 items passed, 1250 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS bevp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +7.6 ps at SS (``u_gather.gen_lane[0].feature_q[108]`` to ``u_mac.g_channel[13].u_channel.partial_q[11]``) and hold +12.3 ps at FF (the scan path from ``u_gather.gen_lane[2].feature_q[126]`` to ``u_gather.gen_lane[1].feature_q[122]``), above the 10 ps aim. The worst data slew at SS is 312.2 ps on the net of ``place10574``, under the 320 ps limit. ``rebuilt`` had nothing to judge, because no view was listed at this commit, and ``record`` wrote ``runs/signoff.csv`` without a comparison. Every own check of ``make final-checks`` passed on the ECO database: the floorplan check (SLVT 7.7%, utilization 54.6% at floorplan), the hand-off clock report at SS, TT and FF, the scan shift of all eight chains, the four-state reset, the issue latency (5 cycles) and both views checks, so ``make signoff`` exited with 0.

``signoff run --only drc --seed 7`` on the GDS of ``clean-5`` passed (75 other windows of 374, 1,435 s at 4 jobs). That draw found the M6.W.3 markers of ``clean-1``, and none is left.

The views of this run are committed in ``views/``, and the LEF and the three Liberty files are now listed under ``[[rebuilt]]``. ``signoff run --only rebuilt`` on this run's build folder with that configuration passed (4 of 4 items). The same check on the build folder of ``clean-4``, whose views came from the same flow but other wires, passed the LEF and failed all three Liberty files, with 241 entries at SS, 183 at TT and 133 at FF outside 1%, the first of them on the check arcs of ``fill_valid``. The LEF of ``clean-4`` equals that of ``clean-5`` byte for byte, but the Liberty files do not: with other wires, the ECO repaired other paths, and the setup arc of ``fill_data[37]`` at SS reads -66.8 ps in ``clean-4`` and +43.4 ps in ``clean-5``. The hand-off SDC files differ in the measured clock arrivals by up to 0.6 ps. A rebuild from an empty build folder therefore does not give the committed Liberty views, and the next whole run is expected to fail ``rebuilt`` until routing repeats. The guides' order was only a symptom: the cause lay in global placement, as the next section shows.

Routing that repeats
--------------------

The layouts of ``clean-4`` and ``clean-5`` differed although every cell had the same master and place. The cause lies in global placement. Its timing-driven mode adds virtual buffers and removes them again, and the order of removal changes from run to run. The placement and the DEF stay the same, but the database's free lists do not: six global placements of the same input (``clean-4``, ``clean-5``, two reruns at 8 and 4 threads, ``clean-6`` and ``release-1``) gave six databases that differ in about 1,000 bytes and write one identical DEF. The next stage's new cells, nets and pins take the free slots in free-list order, so the database's order differs from there on, and the detailed router, which reads cells and nets in that order, draws other wires. Resizing after placement is repeatable from one input: it gave one database in three runs from the ``clean-5`` placement (at 1, 1 and 8 threads), and the ``clean-4`` placement, fed to it again, gave the ``clean-4`` database.

``flow/canon_db.tcl`` now runs after global placement, in an OpenROAD session of its own on a database not attached to the timer. It takes every free slot of the instance, pin and net tables with a dummy and frees them all in ascending order, so that the free lists depend only on which slots are free. It changes no placed object, checks that the counts of instances, pins and nets are unchanged, and stops if a table was not used up (``make canon-db-bad``, run on the placed database of ``release-1``, shows that failure with too few dummies: ``canon_db: the instance table was not used up`` and ``canon-db-bad: failed as expected``). The tables keep about 770,000 free instance slots and the placed database grows from 31 to 52 MB.

What was compared, byte for byte:

- the six placements above, after ``canon_db.tcl``: one identical database;
- from that database, the stages of ``clean-6`` at 8 threads against a chain of the same stages at 4 threads (resizing, detailed placement, the clock tree and its repair, global routing and its guides): identical at each stage;
- detailed routing of that global routing at 4 threads (52.5 minutes) against ``clean-6``'s at 8 threads (33.6 minutes): identical;
- the ECO of ``clean-5``'s routed database, run again at 4 threads against its run at 8 threads: the same edits, and an identical database (the extracted SPEF differs only in its date line).

The finishing stages (fill, the final report, the GDS) and the views were not run twice on one input outside whole runs; the release run below rebuilt them in a whole run of its own.

Run clean-6
-----------

Run ``clean-6`` is ``make signoff`` in a fresh clone with an empty build folder at commit a169e9c, 8 threads. It reached the routed database in 1 hour 17 minutes (detailed routing 34 minutes, with no violation), the ECO's GDS 30 minutes later and its views 2 minutes after that. The flow's timing after routing read setup -11.2 ps at SS. The ECO took one round::

  eco: 0 drivers of nets over their slew limit
  eco: 1 clock nets with a register clock pin over 60 ps
  eco: clknet_4_15__leaf_u_gather.gen_lane\[1\].u_feature_gate.gated_clk split, 4 of 8 sinks to eco_clock_split_0
  eco: round 1, worst setup slack -11.2 ps before, 7.4 ps after
  eco: round 1, worst hold slack 4.3 ps before, 12.5 ps after
  eco: round 1, 593 nets to route again
  eco: round 1 extracted, worst setup slack 7.5 ps, worst hold slack 12.1 ps

The run was stopped as its sign-off run began, so that the release run could start from its views. Its first check lines were::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  FAIL  rebuilt      1 of 4 items passed, 1 s
          fail views/bevp_ff.lib: 144 entries differ from build/flow/views/bevp_ff.lib: ...
          fail views/bevp_ss.lib: 270 entries differ from build/flow/views/bevp_ss.lib: ...
          fail views/bevp_tt.lib: 201 entries differ from build/flow/views/bevp_tt.lib: ...

as expected, since the committed views were still those of ``clean-5``: the LEF was equal, and the Liberty files came from other wires. Commit 1b9191e commits this run's LEF, Liberty and SDC files and adds the two SDC files under ``[[rebuilt]]``.

The sign-off of this run's database was run afterwards in the same clone, moved to commit 1b9191e so that the committed views were its own (``signoff run signoff/bevp.toml -j 4 --out build/signoff-clean6``): SIGNOFF PASS, 30 passed, ``rebuilt`` 6 of 6, ``record`` 19 of 19 against the figures of ``clean-5``.

Release run release-1
---------------------

Run ``release-1`` is the release run of release 1.0 at commit 1b9191e, the commit that a ``v1.0`` tag names: a fresh clone with an empty build folder, 8 threads, one script of three commands without a stop::

  make signoff BEVP_CORES=8 SIGNOFF_CORES=8     22:59 to 01:11, exit 0
  make views BEVP_CORES=8                       01:11 to 01:12, exit 0 (nothing to rebuild)
  signoff run signoff/bevp.toml --release -j 8  01:12 to 01:32, exit 0

``make signoff`` reached the routed database in 1 hour 9 minutes, the ECO's GDS 34 minutes later and its views 2 minutes after that; its sign-off run took about 20 minutes and ``make final-checks`` about 8. Each stage's database had the same checksum in the flow's log as in ``clean-6`` from the canonical placement on (global routing ``4283e6b6``, detailed routing ``04460386``, fill ``79b93532``), the ECO printed the same lines, the routed and final databases of both the base and the ECO stage compared equal byte for byte with ``clean-6``'s, and the six views were equal byte for byte to the committed ones. The sign-off run of ``make signoff`` ended ``SIGNOFF PASS bevp: 29 passed; not applicable: frozen, antenna, levels, faults, record``, with ``rebuilt`` 6 of 6; ``record`` had nothing to compare because ``--record`` rewrote ``runs/signoff.csv``. Every own check of ``make final-checks`` passed, both views checks among them (``check_abstract: PASS, 0 failures``, ``check_timing_model: PASS, 0 failures``).

The release run's lines::

  signoff 1.6d: bevp (block, asap7)
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      6 of 6 items passed, 1 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 58 s
  PASS  size         2 of 2 items passed, 64 s
  PASS  structure    7 of 7 items passed, 71 s
  PASS  grid         7 of 7 items passed, 77 s
  PASS  design       14 of 14 items passed, 82 s
  PASS  parasitics   3 of 3 items passed, 220 s
  PASS  electrical   13 of 13 items passed, 220 s
  PASS  slack        36 of 36 items passed, 222 s
  PASS  corners      11 of 11 items passed, 223 s
  PASS  equiv        6 of 6 items passed, 245 s
  PASS  crossings    4 of 4 items passed, 292 s
  PASS  macros       11 of 11 items passed, 311 s
  PASS  bench        15 of 15 items passed, 355 s
  PASS  lvs          7 of 7 items passed, 367 s
  PASS  coverage     3 of 3 items passed, 462 s
  PASS  power        3 of 3 items passed, 589 s
  PASS  routing      5 of 5 items passed, 642 s
  PASS  exceptions   3 of 3 items passed, 678 s
  PASS  constrained  19 of 19 items passed, 678 s
  PASS  clocks       16 of 16 items passed, 678 s
  PASS  sdc          20 of 20 items passed, 679 s
  PASS  ir           2 of 2 items passed, 809 s
  PASS  gatesim      24 of 24 items passed, 857 s
  PASS  rtl          6 of 6 items passed, 978 s
  PASS  mutants      2 of 2 items passed, 1174 s
  PASS  drc          3 of 3 items passed, 1226 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS bevp: 30 passed; not applicable: frozen, antenna, levels, faults

Its notes (left out above) are those of every run: the SRAM paths, power and IR drop are estimates on the typical-only SRAM model, LVS traces metal and vias with no device extraction, the DRC deck ran on 75 of 374 windows with 36,253 markers in the 16 rules that stock blocks break, equivalence and the RTL comparison hold scan off, and ``rst_n`` is a crossing listed with a reason and not verified. The release run judged the same checks as a plain run of this configuration, with nothing open: ``signoff/pending`` is empty. No fault is listed, so ``faults`` had nothing to judge.

Setup is +7.5 ps at SS (``u_issue.prefetch_read_pointer[0]`` to ``u_issue.address_q[0][2]``), hold +12.4 ps at FF (the scan path from ``u_gather.gen_lane[0].feature_q[96]`` to ``u_gather.gen_lane[1].feature_q[109]``), the worst data slew at SS 310.9 ps (limit 320 ps), the port-register skew 31.8 / 28.8 / 28.3 ps at SS / TT / FF, and the worst register clock pin slew 47.5 ps at TT.

After the release run, ``signoff run signoff/bevp.toml --only drc --seed 7 -j 4 --out build/signoff-seed7`` on the same GDS drew 75 other windows of 374 and passed (``PASS  drc  3 of 3 items passed, 1058 s``; 37,381 markers in the 16 stock rules). ``make canon-db-bad`` ran on the same build folder then.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 16 14 14 14 12

   * - Figure (sign-off unless named)
     - ``full-2-eco``
     - ``clean-3``
     - ``clean-5``
     - ``release-1``
     - Aim or limit
   * - Setup slack, SS
     - +12.7 ps
     - +8.2 ps
     - +7.6 ps
     - +7.5 ps
     - >= 0
   * - Hold slack, FF
     - +5.2 ps
     - +11.2 ps
     - +12.3 ps (a scan path between gather lanes 2 and 1)
     - +12.4 ps (a scan path between gather lanes 0 and 1)
     - >= 0, aim 10 ps
   * - Skew at ``clk`` port registers, SS / TT / FF
     - 46.4 / 39.9 / 37.2 ps
     - 32.3 / 29.2 / 28.8 ps
     - 32.0 / 28.9 / 28.4 ps
     - 31.8 / 28.8 / 28.3 ps
     - 46.9 ps, aim 42.2 ps
   * - Worst register clock pin slew, TT
     - 47.5 ps (70.9 ps before its ECO)
     - 48.8 ps
     - 48.4 ps
     - 47.5 ps
     - 60 ps
   * - Worst data slew, SS
     - within the limit after its ECO (365 ps before)
     - not recorded
     - 312.2 ps
     - 310.9 ps
     - 320 ps
   * - ``clk`` insertion to flops, SS, min / max / mean (``make clock-handoff``)
     - 160.7 / 282.3 / 222.7 ps
     - 186.8 / 287.9 / 234.0 ps
     - 186.3 / 288.2 / 234.0 ps
     - 187.0 / 287.6 / 233.8 ps
     - 350 ps
   * - ``aclk`` insertion, SS, max (``make clock-handoff``)
     - 216.9 ps
     - 242.0 ps
     - 242.0 ps
     - 241.8 ps
     - 420 ps
   * - ``stall_enable`` setup / hold, SS (``make clock-handoff``)
     - +454.3 / +127.1 ps
     - +444.2 / +134.6 ps
     - +446.2 / +135.1 ps
     - +445.6 / +135.3 ps
     - reported
   * - ``stall_enable`` setup / hold, FF (``make clock-handoff``)
     - +637.0 / +73.3 ps
     - +648.0 / +68.1 ps
     - +649.3 / +68.4 ps
     - +649.1 / +68.7 ps
     - reported
   * - ECO changes
     - 1 driver resized, 1 leaf split, 3 port buffers
     - 1 leaf split, 3 hold buffers, one round
     - 1 leaf split and the hold repair, one round
     - 1 leaf split and the hold repair, one round
     - none left by the flow
   * - IR drop, VDD / VSS
     - 0.77 / 0.85%
     - 0.77 / 0.71%
     - 0.77 / 0.71%
     - 0.77 / 0.71%
     - 3%
   * - Placed cells
     - 55,207
     - 56,077
     - 56,068
     - 56,061
     - about 50,000
   * - Power on the workload
     - 38.6 mW
     - 38.8 mW
     - 38.8 mW
     - 38.8 mW
     - reported
   * - Die area (goal)
     - 36,118 um²
     - 36,118 um²
     - 36,118 um²
     - 36,118 um²
     - 36,115 to 36,121 um²
   * - Routing, DRC and LVS
     - clean
     - failed on the ECO's rewritten wires
     - clean
     - clean
     - clean
