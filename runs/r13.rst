Release 1.3 runs: spare cells in the 1,200 MHz part
===================================================

Release 1.3 is release 1.2 built again with spare clusters. Its flow is ``r13/`` (``make r13-*``, build folder ``build/r13``), which takes the 1.2 settings and changes the post-placement hook (stitch and spares), the clock tree repair (bank clocks) and the ECO (setup margin). The 1.2 flow's inputs are unchanged, so release 1.2 still rebuilds as released.

The 1.2 development build again (run ``sg-a2-rebuild``)
--------------------------------------------------------

The build folders of earlier sessions were gone, so the 1.2 flow was run again from synthesis at commit caff20f, at 8 threads, as a reference for 1.3 and for the 1.3 views generator. Its three ECO passes printed the figures of run ``sg-a2`` to the tenth of a picosecond (pass 1: -87.1 ps before repair, +5.1 after, -40.9 extracted, 1,298 nets; pass 3: 0.0 ps setup and 14.8 ps hold extracted), and its views written with the 1.2 generator equal ``views/sg1200`` byte for byte.

Spare plan (runs ``r13-a`` and ``r13-b``)
-----------------------------------------

Run ``r13-a`` (commit 47adbeb's files as first written, 4 threads) first stopped in global placement, because the flow's tie cell variable is not set in that stage::

  Error: global_place.tcl, 78 can't read "::env(TIELO_CELL_AND_PORT)": no such variable

The hook now names its tie cell itself (``BEVP_SPARE_TIE``). The second start placed 46 clusters of 13 cells (598 cells, 76.5 um²) on the grid points that cleared the macros, and ran to global route. Two faults showed in its placed database, both found by the spare and floorplan checks written for it:

- 1,012 supply pins of the 506 dont_touch gates and ties were on no net, because ``global_connect`` skips a dont_touch instance (``[WARNING ODB-0383] spare_39_bufx2 is marked do not touch and will be skipped in global connections``). The hook now connects the supplies before it sets dont_touch.
- The farthest register was 65.7 um from a cluster (``u_fill.write_data[87]`` in the channel of the west depth pair), and 395 of 4,295 registers were beyond 20 um, about 310 of them in the bank channels, where no two-row cluster fits.

A grid point on a bank now takes its cluster along the row into the nearest channel, on four or six rows, and a square with fewer than 100 placed cells gets none. ``INVx1`` was dropped to keep the count near the plan. Run ``r13-b`` (8 threads) placed::

  Scan: 4290 flops in 8 chains, lengths 536 536 536 536 536 536 537 537
  Scan: 4298 tie cells removed, 1 lockup latches
  Spares: 52 clusters on a 20.0 um grid, 624 cells, 84.16 um2 (0.24% of the core)

``make r13-check-spares`` on its placed database::

  PASS clusters on the grid: 52 clusters in 10 columns and 8 rows, smallest step 20.000 um in x and 20.000 um in y (pitch 20 um), 15 moved along their row off a blocked grid point
  PASS register distance to a cluster: largest 24.39 um (Manhattan, limit 26 um), u_result.head_q\[107\]$_DFF_P_ to cluster 23, 0 of 4295 registers beyond the limit
  PASS spare check, 0 failed

Every ``-bad`` twin of ``make r13-spares-bad`` failed as expected (a listed spare missing, a 15 um pitch, a spare flop clock moved onto ``clk``, a 5 um distance limit, a functional flop taken off its chain in the floorplan and scan check and in the scan shift).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r13-a``
     - ``r13-b``
   * - Clusters, cells, area
     - 46, 598, 76.5 um²
     - 52, 624, 84.2 um² (0.24% of the core)
   * - Largest register distance
     - 65.7 um
     - 24.4 um
   * - Spare supply pins on no net
     - 1,012
     - 0
   * - Placed design area
     -
     - 19,010 um² (1.2 rebuild: 18,926 um²)

Closure toward the 10 ps aim
----------------------------

Both 1.3 runs carry two changes from 1.2: every repair aims at a 12 ps setup margin (``SETUP_SLACK_MARGIN``, and the same margin in ``r13/eco.tcl``), and the bank gates aim 25 ps before the register target of the clock tree balance (``BEVP_BANK_CLOCK_ADVANCE``). The second changed nothing: the balance adds delay buffers only in front of a gate that is early, and no bank gate was early in either 1.2 or 1.3, so no bank gate had a buffer to lose. Scheduling the bank clocks earlier needs a shorter path to the bank gates than the gate tree gives, which was not tried. The bank read stage (the address, write enable and data into the banks) kept more than 150 ps at the clock tree and global route, so the plan's trade between bank read and gather did not bind in these runs.

``make r13-stage-report`` on run ``r13-b`` (SS, estimated wires; placement with ideal clocks, the tree and global route with propagated clocks):

.. list-table::
   :header-rows: 1

   * - Stage
     - Placement
     - Clock tree
     - Global route
   * - List prefetch
     - +70.2
     - +16.6
     - +29.9
   * - Issue
     - +0.2
     - +15.5
     - +31.5
   * - Issue loop
     - +72.2
     - +69.4
     - +64.1
   * - Bank read
     - +209.7
     - +153.4
     - +153.4
   * - Gather
     - +1.1
     - +10.8
     - +10.8
   * - Partial sums
     - +2.4
     - +6.8
     - +23.5
   * - Tree
     - +7.1
     - +11.8
     - +27.0
   * - Accumulator
     - +31.2
     - +27.4
     - +38.2
   * - Requantizer
     - +0.0
     - +17.7
     - +39.9
   * - Skid buffer
     - +586.7
     - +534.8
     - +542.0
   * - Stall to enable
     - +302.6
     - +269.0
     - +291.0
   * - Ports
     - +1.2
     - +18.2
     - +17.9
   * - AXI4-Lite
     - +25.2
     - +18.7
     - +31.6

The 1.2 record gives, at global route of run ``sg-a2``, gather -36.9 ps, partial sums +13.1 ps, accumulator +25.7 ps and requantizer +15.4 ps.

Routing and the ECO of run ``r13-b``
------------------------------------

Global route had no overflow (462 mm), and its repair ended at +12.0 ps of setup and +15.0 ps of hold on estimated wires. Detailed routing ended with no violation and no antenna fault. The ECO ran in the three passes of release 1.2, with the 12 ps margin in its setup repair:

.. list-table::
   :header-rows: 1

   * - Pass (flow variant)
     - Setup before, after repair, extracted (ps)
     - Hold before, after repair, extracted (ps)
     - Nets routed again
   * - 1 (``eco_pass1``)
     - -21.8, +3.4, +4.8
     - -24.3, +15.0, +7.7
     - 1,216
   * - 2 (``eco_pass2``)
     - +4.8, +12.1, +5.9
     - +5.9, +15.0, +15.0
     - 132

Against 1.2 (pass 1 from -87.1 ps, pass 2 ending at -2.2 ps), the routed block of 1.3 starts 65 ps better and stands at +5.9 ps after the second pass. The extraction after each pass takes back about 6 ps of the repair, so the 10 ps aim is not met by this run.

The third pass (flow variant ``eco``) stopped in its setup repair on a net that the second pass had rerouted, the fault that made release 1.2 run each round as a pass of its own::

  [INFO RSZ-0094] Found 3 endpoints with setup violations.
  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_gather.gen_lane\[2\].feature_q\[116\]$_DFF_P_/QN' and net '_03469_' at grid (140505, 112575)
  Error: eco.tcl, 524 RSZ-0074

In release 1.2 the third pass repaired from -2.2 ps and did not meet it. Here all three endpoints are below the 12 ps margin, not below 0, and the repair stopped before its first move, so the best database of run ``r13-b`` is that of the second pass. The third pass needs a fix of its own (for example global routes read again for the nets that the previous pass routed, or no setup repair above a lower margin), which was not made in this session.

The database of the second pass was checked by sign-off alone in part, with a copy of ``signoff/bevp_r13.toml`` pointed at ``eco_pass2`` (``--only slack,clocks,electrical``)::

  PASS  electrical   13 of 13 items passed, 164 s
  PASS  slack        36 of 36 items passed, 164 s
  PASS  clocks       16 of 16 items passed, 423 s
  figures: period_ns=0.833 setup_slack_ns=0.005915 hold_slack_ns=0.014704

So on that database setup at SS is +5.9 ps (1.2: +0.03 ps) and hold at FF +14.7 ps, with clock slew, insertion, port skew and the electrical limits met. Every other item of sign-off was not run on it.

What was not done in this session: the final database of run ``r13-b`` has not had ``signoff run signoff/bevp_r13.toml``, its views, ``make r13-final-checks`` or a stage report after routing. No ``views/r13`` files are committed yet, so the configuration's ``rebuilt`` items for them cannot pass. The 1.3 views generator was developed and checked on the final database of run ``sg-a2-rebuild`` (below). Change 1.3.1 (the metal-only ECO of revision 3) is not built.

``scripts/stage_report.tcl`` on the database of the second pass with its extracted parasitics (``6_1_fill.odb`` and ``5_9_eco_round1.spef`` of ``eco_pass2``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Slack (ps)
     - Worst path
   * - List prefetch
     - +38.9
     - ``u_issue.prefetch_read_pointer[1] -> u_list.prefetch_conflict[1][16]``
   * - Issue
     - +20.7
     - ``u_issue.prefetch_read_pointer[0] -> u_issue.read_q[0]``
   * - Issue loop
     - +62.2
     - ``u_issue.prefetch_read_pointer[0] -> u_issue.open_q``
   * - Bank read
     - +81.8
     - ``u_fill.beat_bank_q[0] -> u_depth2.u_macro/addr_in[7]``
   * - Gather
     - +5.9
     - ``u_depth1.u_macro/clk -> u_gather.gen_lane[2].weight_q[10]``
   * - Partial sums
     - +11.2
     - ``u_gather.gen_lane[2].feature_q[116] -> u_mac.g_channel[14].u_channel.partial_q[8]``
   * - Tree
     - +26.1
     - ``u_mac.g_channel[6].u_channel.partial_q[21] -> u_mac.g_channel[6].u_channel.sum[17]``
   * - Accumulator
     - +32.1
     - ``u_mac.g_channel[4].u_channel.sum[10] -> u_accumulate.closed_sum[157]``
   * - Requantizer
     - +21.9
     - ``u_requant.shift_q[1] -> u_requant.g_saturate[2].value[8]``
   * - Skid buffer
     - +544.1
     - ``u_requant.out_data[3] -> u_result.tail_q[3]``
   * - Stall to enable
     - +302.7
     - ``u_stall.hold_q[0] -> u_depth2.u_gate.u_icg/ENA``
   * - Ports
     - +31.1
     - ``result_ready -> u_result.result_valid``
   * - AXI4-Lite
     - +42.0
     - ``u_regs.pairs_q[0] -> u_regs.pairs_q[31]``

Only the gather stage is under 10 ps, on the read of ``u_depth1``, whose clock pin launches it. The bank read stage, which that clock pin captures, has +81.8 ps, so here a bank clock scheduled earlier would trade well, which the plan's review (R24) did not expect. The next attempt at the aim is a shorter clock path to the bank gates (a branch of their own from the gate root), which the tree balance cannot give by leaving out delay buffers.

Views generator on the 1.2 database
-----------------------------------

The 1.3 generator (``r13/views_liberty.tcl`` with ``r13/views_flat.tcl`` and ``r13/views_calibrate.tcl``) was run on the final database of run ``sg-a2-rebuild``, since the 1.3 final database did not exist yet. Its first step is the 1.2 generator unchanged, whose models came out byte for byte those of ``views/sg1200``. Optimism below is Liberty slack less flat slack over the 195 timed outputs, positive where the model is optimistic, with the limits' ``BUFx4`` on ``clk`` and their output load.

.. list-table::
   :header-rows: 1

   * - Corner
     - 1.2 model, setup
     - 1.2 model, hold
     - Indexed by ``clk`` transition, setup and hold
     - 1.3 model, setup and hold
   * - SS
     - +8.09 to +13.75 (``result_valid``)
     - -6.07 at most
     - up to +2.53 and +3.15
     - -0.10 and -0.10
   * - TT
     - +4.07 to +9.03
     - -2.96 at most
     - up to +2.72 and +2.35
     - -0.09 and -0.10
   * - FF
     - +2.04 to +7.25
     - -1.42 at most
     - up to +3.40 and +2.01
     - -0.09 and -0.10

The clock pin capacitance was not the cause: ``write_timing_model`` already gives ``clk`` the whole extracted net (11.57 fF at SS, 2.87 fF of it pins). Its clock-to-output tables are computed with a 0 ps transition at ``clk``, while the limits' driver gives 41.5 ps at SS, which adds about 10 ps to every output. The 1.3 generator therefore indexes each table by the ``clk`` transition (a sweep from 5 to 320 ps), and then moves each table by its measured difference from flat timing, divided by the derate, with 0.1 ps toward the safe side (at SS the late tables moved by -1.99 to +2.50 ps and the early ones by -3.44 to +1.03 ps). The residual before that step varies by output and probably comes from the tables' load axis, which does not carry the output's own extracted wire. The match is exact only at the limits' driver and load, and at other drivers and loads the error is that of the two axes, up to about 3.4 ps in this measurement. The input arcs are as in 1.2 (worst +5.62 ps, SS result input hold, within the 15 ps tolerance).

``make r13-check-views`` passed on that database (``check_timing_model: PASS, 0 failures``, the abstract equal to ``views/bevp.lef``, FF AXI4-Lite input hold 22.12 ps in the view). Its twins failed as expected: SS late tables 5 ps early (``FAIL output bar SS setup ... +5.15 ps optimistic``), SS early tables 5 ps late (``+4.65 ps``), and the 1.2 SS models (worst +13.75 ps on ``result_valid``). In a session of OpenROAD 26Q2, a ``set_load`` on the outputs after the first timing update dropped their extracted wire from the delays (``result_valid`` 445.95 ps against 463.11 ps), so flat timing runs in a session of its own with every setting made first.


Repeated bank trunk (runs ``r13-c-trunk50`` and ``r13-c-trunk15``)
-------------------------------------------------------------------

This is the third attempt at the 10 ps aim, after the 12 ps repair margin and the bank advance of run ``r13-b``. Timed from the placed database of run ``r13-c`` (below), the bank gates were not merely late but far from their branch. In the tree the gate root at the ``clk`` port drives the three north branch buffers beside the SRAMs over 160 to 250 um of unbuffered wire, which took about 200 ps at SS::

  bevp_clk_gates A 20.3 Y 51.3
  bevp_clk_gates_1_0 A 280.2 Y 308.7
  bevp_clk_gates_1_1 A 251.4 Y 273.5
  u_depth0 icg CLK 309.2 GCLK 351.3 macro 354.8
  u_depth2 icg CLK 283.7 GCLK 326.8 macro 330.3

The register target of the tree balance was 247.1 ps, so the SRAM clock pins arrived 83 to 108 ps after it, and ``u_depth0`` and ``u_depth1`` on the west branch 25 ps after the other banks. ``r13/attempts/cts_bank_trunk.tcl`` puts a ``BUFx16f`` repeater every 60 um along that wire (10 in all) ahead of ``r13/cts_repair.tcl``, so that the banks come early and the balance delays them to an aim of its own (``BEVP_BANK_CLOCK_ADVANCE``, negative for an aim after the target). Both runs started from the placed database of run ``r13-c`` and went through the tree and global route at 4 threads (flow variants ``bank`` and ``bank2``).

.. list-table::
   :header-rows: 1

   * - Run
     - Bank aim
     - ``u_depth0`` clock pin (ps)
     - Gather weight register clock pin (ps)
     - Gather at global route (ps)
     - Bank read at global route (ps)
     - Worst setup after global route repair (ps)
   * - ``r13-c``
     - none (no bank gate early)
     - 354.8
     - 265.1
     - +10.8
     - +153.4
     - +12.0
   * - ``r13-c-trunk50``
     - 50 ps after the target
     - 355.8
     - 284.6
     - +10.3
     - +179.1
     - +11.5
   * - ``r13-c-trunk15``
     - 15 ps after the target
     - 328.4
     - 285.1
     - +2.7
     - +164.6
     - +5.9

The repeaters did make every bank early, and the balance placed them where it was told (``cts_repair: round 0, u_feature0.u_gate.u_icg 35.7 ps early, 1 buffers of 30.0 ps``). The gain did not reach the gather stage. The registers that capture it sit behind the gather weight gates, whose aim follows the same target, and the target rose with the new tree (251.7 ps against 247.1 ps, the latest group at 277.0 ps against 267.8 ps), so the weight registers' clock pins moved 20 ps later while ``u_depth0`` moved 26 ps earlier at best. Global route repair then left gather at +2.7 ps in the second run, worse than without the repeaters. Neither run was routed.

So three well-founded attempts have missed the 10 ps aim at SS: the 12 ps margin on every repair (``r13-b``, +5.9 ps after two ECO passes, and ``r13-c``, +6.5 ps), the bank advance in the balance (no effect, because no bank gate was early) and the repeated bank trunk (no gain at global route). The best figure is that of run ``r13-c`` below, +6.5 ps. There the gather stage ended at +12.3 ps, and what limits the block is the partial sums stage (+6.5 ps, ``u_gather.gen_lane[2].feature_q[125]`` to ``u_mac.g_channel[15].u_channel.partial_q[10]``), which sees no SRAM clock pin, so no bank schedule reaches it. The gather stage's launch and capture clocks are both set by the balance target of the gated tree, so moving the SRAM clock alone moves the target with it. Both stages need a new placement (the weight registers' gates scheduled apart from the target, and the multiplier inputs nearer the gather registers), which this release does not take.

Run ``r13-c``: the 1.3 build
----------------------------

Run ``r13-c`` is the 1.3 flow in a fresh clone with an empty build folder at 8 threads, from commit 2f45248 (synthesis to the ECO) and dcdd12d (the final stage, which takes the second ECO pass). It repeated run ``r13-b`` to the tenth of a picosecond up to global route (+12.0 ps after its repair, ``u_gather.gen_lane[2].weight_q[9]``), and stage timings of about 25 minutes from synthesis to global route and 25 minutes of detailed routing (0 violations). The ECO passes differed from ``r13-b`` from the first repair on:

.. list-table::
   :header-rows: 1

   * - Pass
     - Setup before, after repair, extracted (ps)
     - Hold before, after repair, extracted (ps)
     - Nets routed again
   * - 1 (``eco_pass1``)
     - -24.4, +3.4, +2.2
     - -25.0, +15.0, +5.4
     - 1,195
   * - 2 (``eco_pass2``)
     - +2.2, +12.4, +6.5
     - +4.2, +15.0, +14.6
     - 184
   * - 3 (``eco``)
     - +6.5, +12.3, not reached
     - +12.8, +12.8, not reached
     - 7

The fix of the third pass's setup repair (``r13/eco.tcl`` now catches a stop and goes on) was not needed, because the repair ran. The pass then stopped in detailed routing on a net that it had not touched::

  [ERROR DRT-1231] Pin u_issue.lane_valid\[3\]$_SDFF_PP0_/SI does not have access point
  Error: eco.tcl, 531 DRT-1231

The final database of release 1.3 is therefore that of the second pass (``make r13-eco`` copies it into flow variant ``eco``), as in run ``r13-b``. A third pass needs the routing fault handled first (the wires of the nets on such a pin destroyed and the routing run again), which was not done.

``scripts/stage_report.tcl`` on the final database with its extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Stage
     - Placement (ps)
     - Tree (ps)
     - Global route (ps)
     - Final (ps)
   * - List prefetch
     - +70.2
     - +16.6
     - +29.9
     - +37.5
   * - Issue
     - +0.2
     - +15.5
     - +31.5
     - +25.4
   * - Bank read
     - +209.7
     - +153.4
     - +153.4
     - +80.1
   * - Gather
     - +1.1
     - +10.8
     - +10.8
     - +12.3
   * - Partial sums
     - +2.4
     - +6.8
     - +23.5
     - +6.5
   * - Tree
     - +7.1
     - +11.8
     - +27.0
     - +27.5
   * - Accumulator
     - +31.2
     - +27.4
     - +38.2
     - +32.9
   * - Requantizer
     - +0.0
     - +17.7
     - +39.9
     - +15.2
   * - Ports
     - +1.2
     - +18.2
     - +17.9
     - +31.7
   * - AXI4-Lite
     - +25.2
     - +18.7
     - +31.6
     - +42.9
   * - Issue loop
     - +72.2
     - +69.4
     - +64.1
     - +62.0

At placement the figures are before the repair after the tree, and from the tree on they are after it. Setup at SS is +6.5 ps on the final database, and the partial sums stage is the one under the 10 ps aim.

Release run ``release-1.3``
---------------------------

Release 1.3 is the final database of run ``r13-c``. In that fresh clone, with its build folder that started empty, ``signoff run signoff/bevp_r13.toml --record`` (commit 0c131e3) ended ``SIGNOFF PASS bevp_r13: 28 passed`` and wrote ``runs/signoff.csv``. ``make r13-final-checks`` then failed only the views check, because the shift constraints held SE at 1 on the unused spare flops, whose SE is on their tie::

  FAIL hand-off SDC shift at SS: Warning 1521: propagated logic value 0 differs from constraint value of 1 on pin spare_0_sdfhx1/SE.

Commit 700b002 leaves the unused spares out of that case (``r13/views_spares.tcl``). With the views written again and committed, at commit 87fa9ab, ``signoff run signoff/bevp_r13.toml --release`` ended::

  PASS  lock         2 of 2 items passed, 2 s
  PASS  rebuilt      9 of 9 items passed, 4 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS bevp_r13: 30 passed; not applicable: frozen, antenna, levels, faults

and ``make r13-final-checks`` passed every check: the floorplan and scan check, the spare check, the clock hand-off at SS, TT and FF, the scan shift through all eight chains, the four-state reset, the issue latency and the views check, where every output's model is within -0.10 ps of flat timing (the safe side) at SS, TT and FF and AXI4-Lite input hold reads 22.95 ps in the FF Liberty view. Sign-off's figures: setup +6.487 ps at SS, hold +14.274 ps at FF (+21.7 at SS), port skew 26.8 ps, clock slew 55.0 ps, IR drop 1.30%, power 44.2 mW on the workload (29.0 mW of it the SRAMs), 0 DRC markers outside the stock rules, 59,124 placed cells.

The inputs of releases 1.0, 1.1.1 and 1.2 are unchanged since their release: ``git diff 969fb81 -- flow sg1200 constraints rtl tests/bench tests/models tests/cases model design.json eco/bevp-1.1.patch`` is empty at commit 87fa9ab, so those releases were not rebuilt in this run.

At commit 3356d5c, in the same clone and build folder and before the 1.3.1 release run (``runs/eco2.rst``), ``signoff run signoff/bevp_r13.toml --release -j 4`` passed again with the same figures (``PASS  record  19 of 19 items passed``, ``SIGNOFF PASS bevp_r13: 30 passed; not applicable: frozen, antenna, levels, faults``). Between 87fa9ab and 3356d5c the only change to the 1.3 flow's files is the picture script ``r13/spares_picture.py``, and ``git diff 969fb81 3356d5c`` of the inputs of releases 1.0, 1.1.1 and 1.2 (the list above) is empty.
