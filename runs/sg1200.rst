Release 1.2 runs: the 1,200 MHz speed grade
===========================================

Release 1.2 builds interface revision 2 afresh from synthesis with ``clk`` at 833 ps, in the outline and with the pins of release 1.0. Every figure here is setup slack in ps at SS in mode ``func``, with scan held by case analysis as sign-off holds it, 5% OCV and 28 ps of uncertainty, unless a line says otherwise. The stage figures come from ``scripts/stage_report.tcl`` (``make sg1200-stage-report``), which takes the worst path to every endpoint and names its stage by the register that ends it. Before the clock tree, clocks are ideal. On a database without extracted parasitics the wires are estimated from placement.

Stages of release 1.0 at 833 ps
-------------------------------

The final database of release 1.0 (run ``release-1``, with its extracted parasitics) was timed with the 1.2 constraints before any means were chosen. The same script at 938 ps gives the +7.5 ps of the 1.0 sign-off on the same path, so it times as sign-off does.

.. list-table::
   :header-rows: 1

   * - Stage
     - At 938 ps
     - At 833 ps
     - Worst path at 833 ps
   * - List prefetch
     - +56.5
     - -48.5
     - ``u_issue.prefetch_read_pointer[0]`` to ``u_list.prefetch_conflict[0][8]``
   * - Issue
     - +7.5
     - -97.5
     - ``u_issue.prefetch_read_pointer[0]`` to ``u_issue.address_q[0][2]``
   * - Issue loop (endpoints in the loop)
     - +117.9
     - +12.9
     - ``u_list.prefetch_word[0][14]`` to ``u_issue.head_done_q[3]``
   * - Issue loop (from and to its registers)
     - +134.7
     - +29.7
     - ``u_issue.prefetch_read_pointer[0]`` to ``u_issue.head_done_q[3]``
   * - Bank read
     - +156.5
     - +51.5
     - ``u_fill.beat_bank_q[0]`` to the address of ``u_depth3``
   * - Gather
     - +39.6
     - -65.4
     - ``u_depth3`` read data to ``u_gather.gen_lane[3].weight_q[22]``
   * - Partial sums
     - +9.7
     - -95.3
     - ``u_gather.gen_lane[0].feature_q[108]`` to ``u_mac.g_channel[13].u_channel.partial_q[11]``
   * - Tree
     - +68.0
     - -37.0
     - ``partial_q[19]`` to ``sum[17]`` of channel 15
   * - Accumulator
     - +88.2
     - -16.8
     - ``u_accumulate.closed_sum[65]`` to ``closed_sum[90]``
   * - Requantizer
     - +14.0
     - -91.0
     - ``u_requant.shift_q[1]`` to ``u_requant.g_saturate[8].value[7]``
   * - Skid buffer
     - +624.0
     - +519.0
     - ``u_requant.out_data[113]`` to ``u_result.tail_q[113]``
   * - Stall to enable
     - +445.6
     - +340.6
     - ``u_stall.hold_q[0]`` to the enable of the ``u_feature2`` gate
   * - Ports (fill, list, result)
     - +24.4
     - -31.9
     - ``list_valid`` to ``u_list.input_word[3][6]``
   * - AXI4-Lite registers
     - +107.2
     - +2.2
     - ``u_regs.pairs_q[0]`` to ``u_regs.pairs_q[31]``
   * - AXI4-Lite ports
     - +715.2
     - +589.2
     - ``s_axi_arvalid`` to ``u_regs.read_select_q[3]``

Every stage that misses at 833 ps misses by less than the 105 ps that the period lost, and none misses by more than 98 ps. The issue loop itself keeps +29.7 ps. The worst issue path leaves the loop at the slot chain and ends on the bank address registers, so it is not a loop path, and a register after the slot chain would add latency, not halve the rate. The worst issue path at 833 ps carries an AO21x1 in SLVT that drives 16 fF of wire into ``address_q`` with a slew of 179 ps, and most of its other cells are LVT or RVT. The partial-sum and requantizer paths are the same kind. Sizing, threshold voltage and placement were therefore chosen first, in the order of the plan, and no RTL change was made before a placed report showed a path that these could not close.

Run sg-a1: the 1.0 settings at 833 ps
-------------------------------------

Commit 45af13c. Synthesis at 833 ps (``ABC_CLOCK_PERIOD_IN_PS``), with every other flow setting of release 1.0, repair with threshold-voltage swaps on, 8 threads. Placement met every stage within 2 ps on ideal clocks, with 7.3% SLVT (3,926 of 53,779 cells). Two faults showed after the clock tree.

The flow times one unnamed mode with ``scan_en`` and ``scan_mode`` free, so that shift paths get hold repair. At 833 ps the 333 ps scan port budget and the ``scan_en`` tree to 4,290 SE pins read up to 44 ps short of setup against the func clock, a check that neither mode has. Hold repair then refused to pad the same tree, where the multi-corner timer reads the slow ``aclk`` latency at the fast corner too::

  [INFO RSZ-0046] Found 2417 endpoints with hold violations.
      final |       1 |       3 |            0 |    +1.2% | -66.214 | -1093.891 | u_regs.s_axi_bvalid$_SDFF_PP0_/D
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Release 1.0 had repaired the same check to +15.0 ps with 2,706 buffers. The setup of both scan pins is now left to the shift mode in the grade's flow (``BEVP_SCAN_SETUP_SHIFT_ONLY``). Sign-off times both named modes unchanged.

The clock gates were grouped by sixth of the core, and the issue gate, placed at y = 86.7 um just north of the middle, joined the north branch with the banks ``D0`` and ``D1``, whose buffer stands 60 um away at the macro row. Its clock pin arrived 57 ps after the other gates', and the issue registers became the latest group (338 ps at SS, 105 ps after the ungated mean), which moved the balancing target and put a scan chain end 45.8 ps from the mean against the 41.7 ps bar. The bank gates now form the north band and every other gate the south band, whatever its place. In release 1.0 the same eight bank gates made up the north band, so its tree is unchanged.

.. list-table::
   :header-rows: 1

   * - Run sg-a1
     - WNS
     - Hold WNS (flow)
     - clk insertion at SS
     - Port registers from mean
   * - After the clock tree (estimated wires)
     - +0.1
     - -66.2
     - 337.7
     - 45.8 (scan chain end)
   * - Global route (flow's own timing)
     - -9.2
     - -69.9
     -
     -
   * - Global route, stage report
     - -0.4 (gather)
     -
     -
     -

Run sg-a2: scan setup in shift only, north band of bank gates
--------------------------------------------------------------

Commit f9d6437, with a flow-only hold aim 20 ps above the repair margin at the AXI4-Lite inputs (``BEVP_AXI_HOLD_AIM``), so that the FF Liberty view, which carries no common-path credit, keeps 10 ps. Placement met within 0.5 ps on ideal clocks. After the clock tree the latest gated group was the gather feature registers, 43 ps after the ungated mean (release 1.0: 65 ps), and hold repair reached +15.0 ps with 2,718 buffers::

  cts_repair: ungated mean 225.8 ps, latest group 268.8 ps behind u_gather.gen_lane\[3\].u_feature_gate.u_icg, target 247.3 ps
      final |       1 |    2718 |            0 |    +1.0% |  15.006 |   0.000 | u_requant.g_saturate[13].value[2]$_DFF_P_/SI

Global route had no overflow, and the flow's repair on global-route parasitics left -0.34 ps on one endpoint with hold at +15.0 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Placement (ideal clocks)
     - Global route (propagated clocks, estimated wires)
   * - List prefetch
     - +69.3
     - +24.6
   * - Issue
     - +3.1
     - +32.1
   * - Issue loop (endpoints in the loop)
     - +76.1
     - +74.4
   * - Issue loop (from and to its registers)
     - +76.1
     - +74.4
   * - Bank read
     - +209.2
     - +160.1
   * - Gather
     - +1.8
     - -36.9
   * - Partial sums
     - +5.7
     - +13.1
   * - Tree
     - +6.6
     - +15.0
   * - Accumulator
     - +30.6
     - +25.7
   * - Requantizer
     - -0.5
     - +15.4
   * - Stall to enable
     - +303.3
     - +276.3
   * - Ports
     - +0.9
     - +17.7
   * - AXI4-Lite registers
     - +24.5
     - +24.9

At global route the clock report put ``clk`` at 283.0 ps at SS (limit 350), every port register within 34.8 ps of the mean (bar 41.7), and the SRAM clock pins at 239.9 to 280.2 ps. The gather miss is the read of ``u_depth0``, whose clock pin arrives 67 ps after the weight register that captures it, and it reads -36.9 ps only with wires estimated from placement.

Routing and the closing ECO of run sg-a2
----------------------------------------

Detailed routing ended with no violation and no antenna fault. On the routed database with its extracted parasitics, the stage report read -93.1 ps in the requantizer, where ``u_requant.shift_q[2]`` fans out through ``place13296`` to 89 loads on one net (``net13293``). That net's loads lie within 27 x 15 um, but it is routed mostly on M2, and its slew was 19 ps at the driver and 363 ps at the far loads. The partial sums read -14.6 ps, the gather -5.3 ps and every other stage was positive, with the issue loop at +68.3 ps.

The ECO of release 1.0 (``flow/eco.tcl``) runs in rounds of repair on extracted wires, incremental routing and extraction. Its second round stopped in ``repair_timing``::

  eco: round 1 extracted, worst setup slack -45.1 ps, worst hold slack -0.5 ps
  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place13296/Y' and net 'net13293' at grid (145065, 31065): found route to 87 pins, expected 89

The grade's ECO therefore runs each round as a pass of its own, in a new session, on the previous pass's final database and parasitics. Two faults showed between the passes and sign-off, and each was fixed in the script:

- The flow's SDC keeps the reference pins of the port delays that were chosen on estimated clock wires, and sign-off chooses them on extracted ones. After the second pass the ECO read 14.5 ps of hold on ``scan_in[2]``, and sign-off read 4.3 ps at FF. Each pass now sources the constraints again once the extracted parasitics are read, and then read -2.0 ps of setup where the previous pass's own session had read -40.9 ps.
- Sign-off failed the slew of 40 pins on ``net13293`` and its neighbour, up to 363 ps against 320 ps, with the driver already a BUFx24. A slow net whose driver has no larger size is now cut into groups of up to 24 loads along its longer side, and each group past the first gets a copy of the driver at the middle of its loads.

.. list-table::
   :header-rows: 1

   * - Pass (flow variant)
     - Setup before, after repair, extracted (ps)
     - Hold before, after repair, extracted (ps)
     - Nets routed again
   * - 1 (``eco_pass1``)
     - -87.1, +5.1, -40.9
     - -18.7, +15.0, -0.4
     - 1,298
   * - 2 (``eco_pass2``)
     - -2.0, +5.1, -2.2
     - -0.4, +15.0, +14.8
     - 321

Sign-off of the second pass (commit edea70b) passed every check but two: setup at SS missed by 2.2 ps on one endpoint (the read data of ``u_depth1`` to ``u_gather.gen_lane[1].weight_q[14]``), and two gather flops read 64.8 ps of clock slew at TT against 60 ps. The second pass had split the leaf ``clknet_4_12__leaf_u_gather.gen_lane[3].u_feature_gate.gated_clk`` and left its BUFx24 at (110.6, 119.6) um with two flops at (134.4, 59.7) to (134.9, 65.1) um. The third pass also moves a slow leaf's driver that stands more than 20 um from its sinks to the middle of them.

.. list-table::
   :header-rows: 1

   * - Pass (flow variant)
     - Setup before, after repair, extracted (ps)
     - Hold before, after repair, extracted (ps)
     - Nets routed again
   * - 3 (``eco``)
     - -2.2, +5.1, 0.0
     - +14.8, +14.8, +14.8
     - 8

The third pass moved the leaf driver 81.2 um to its two flops and rerouted eight nets::

  eco: clknet_4_12__leaf_u_gather.gen_lane\[3\].u_feature_gate.gated_clk driver clkbuf_4_12__f_u_gather.gen_lane\[3\].u_feature_gate.gated_clk moved 81.2 um to the middle of its sinks
  eco: round 1 extracted, worst setup slack 0.0 ps, worst hold slack 14.8 ps

Sign-off of run sg-a2 (commit e9ac9d6)
--------------------------------------

``signoff run signoff/bevp_sg1200.toml --record`` on the final database of the third pass, in the development build::

  PASS  slack        36 of 36 items passed, 86 s
  PASS  clocks       16 of 16 items passed, 270 s
  PASS  electrical   13 of 13 items passed, 85 s
  figures: ... power_mw=44.326 period_ns=0.833 setup_slack_ns=2.9e-05 hold_slack_ns=0.014184 ...
  SIGNOFF PASS bevp_sg1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass
     - Third pass
   * - Setup at SS
     - -2.2 ps
     - +0.03 ps
   * - Hold at FF
     - +14.2 ps
     - +14.2 ps
   * - Clock pin slew at TT
     - 64.8 ps (2 pins)
     - 53.7 ps
   * - Skew at port registers, SS
     - 36.9 ps
     - 36.9 ps
   * - Placed cells, SLVT share
     -
     - 58,886, 9.5%
   * - Power on the workload at SS (estimate)
     - 44.3 mW
     - 44.3 mW

Setup is met by 0.03 ps, so the block has no setup margin at SS, and the worst paths are the SRAM reads into the gather weight registers, whose SRAM clock pins arrive after the capturing registers. The hold of 14.2 ps at FF is on ``scan_in[2]`` to the first flop of chain 2. This run is not the release run: it was made in the development build, where the second pass was run by hand from copies, and `--release` and a `--seed` DRC draw were not run. The release run, from an empty build folder, is the last section (`release-1.2`).

What was not done here: no RTL change was needed, so the second patch of the plan does not exist. The own views check of this database and its record are in the next section.

.. image:: sg1200-routed.png
   :width: 600

Stages of the final database
----------------------------

``scripts/stage_report.tcl`` on the final database of run sg-a2 with its extracted parasitics (the flow's SPEF, which sign-off's own extraction matched to the slack figure):

.. list-table::
   :header-rows: 1

   * - Stage
     - Slack (ps)
     - Worst path
   * - List prefetch
     - +30.9
     - ``u_issue.prefetch_read_pointer[1]`` to ``u_list.prefetch_conflict[0][0]``
   * - Issue
     - +19.7
     - ``u_issue.prefetch_read_pointer[0]`` to ``u_issue.read_q[0]``
   * - Issue loop (from and to its registers)
     - +68.7
     - ``u_issue.prefetch_read_pointer[0]`` to ``u_issue.head_done_q[2]``
   * - Bank read
     - +19.8
     - ``u_fill.beat_valid_q`` to the address of ``u_depth1``
   * - Gather
     - 0.0
     - ``u_depth1`` read data to ``u_gather.gen_lane[1].weight_q[14]``
   * - Partial sums
     - +5.1
     - ``u_gather.gen_lane[1].feature_q[41]`` to ``u_mac.g_channel[5].u_channel.partial_q[5]``
   * - Tree
     - +15.7
     - ``partial_q[19]`` to ``sum[17]`` of channel 6
   * - Accumulator
     - +8.6
     - ``u_mac.g_channel[7].u_channel.sum[0]`` to ``u_accumulate.closed_sum[249]``
   * - Requantizer
     - +5.5
     - ``u_requant.shift_q[1]`` to ``u_requant.g_saturate[9].value[4]``
   * - Skid buffer
     - +547.4
     - ``u_requant.out_data[9]`` to ``u_result.tail_q[9]``
   * - Stall to enable
     - +318.3
     - ``u_stall.hold_q[0]`` to the enable of the ``u_depth2`` gate
   * - Ports
     - +22.9
     - ``result_ready`` to ``u_result.middle_q[7]``
   * - AXI4-Lite registers
     - +21.9
     - ``u_regs.pair_event_q[0]`` to ``u_regs.pairs_q[31]``

Own checks of run sg-a2
-----------------------

``make sg1200-final-checks`` on the final database: the floorplan, cells and scan check passed (SLVT 9.5%, 5,621 of 58,886 cells), the hand-off clock figures passed at SS, TT and FF, all eight chains shifted through the final netlist (537, 537 and six of 536 flops), the four-state reset left no control output unknown at 833 ps, and issue to accumulator took 5 cycles. The views check passed the limits comparison of both hand-off SDC files, every port bit in both modes at SS, TT and FF (least margin -0.01 ps), the FF hold floor of the AXI4-Lite inputs (22.12 ps in the view, 39.49 ps flat) and the abstract, which equals ``views/bevp.lef``. It failed one comparison of the timing models::

  SS     fill out   hold    298.87    0.00   316.21  +17.34  FAIL
  check_timing_model: FAIL, 1 failures

The columns are flat slack, credit, Liberty slack and their difference: the SS view gives ``fill_ready`` 17.34 ps *more* hold margin than flat timing, against the check's 15 ps tolerance, so the view was optimistic there. (The record of this run first said the view erred on the safe side; that read the columns the wrong way round.) The next section finds the cause and the fix.

In the first run of these checks the scan check failed ``SE from scan_en``, because hold repair had padded the scan enable tree up to 24 buffers deep and the check followed at most 20. The check now follows up to 64, and by its code still rejects a scan enable pin that any cell other than a buffer drives. The views and stage report commands of that first run also started to rebuild the ECO passes, because a sub-make does not inherit ``-o``; that rebuild was stopped before it reached the final database.

Early timing models (run sg-a2-views)
-------------------------------------

*Cause.* ``write_timing_model`` gives each output one clock-to-output table an edge, and it is taken from the late analysis. The extracted nets carry less load in the early analysis, so a top that times hold on that one table reads the output later than flat timing does. Flat timing of ``fill_ready`` at SS without derates, read for this record, shows the size of it: the output falls 525.85 ps after the clock edge at the port in the early analysis and 554.59 ps in the late one, 28.7 ps apart, because the path runs through a hold buffer (``hold19533``, HB4xp67) on the flop's QN net whose delay moves with its load (85 ps early, 124 ps late with derates). The model's fall table gave 526.4 ps at that load, the late figure less the clock driver. With the wrapper's 0.95 early derate the view then stood 17.34 ps after flat timing. Every other output of every corner was optimistic the same way, by 6.3 to 13.0 ps, within the tolerance; the setup comparisons of the outputs are optimistic by 2.2 to 13.8 ps, which comes from the clock pin (the limits' driver on ``clk`` reads 18.6 ps into the model's pin capacitance and 25.1 ps into the extracted net in flat timing at SS, and the model's tables assume an ideal clock edge at the pin); that part is not changed here.

*Fix.* The views generator writes, with ``BEVP_VIEWS_EARLY=1`` (set by ``sg1200/views.mk`` only), an early model ``bevp_<corner>_early.lib`` beside each timing model. Its clock-to-output tables are the late ones moved by the early arrival less the late arrival, measured at each output and edge without derates at the output's own load; everything else equals the late model. A top reads it for the early analysis (``read_liberty -min``) and the timing model for the late one (``read_liberty -max``). The views check with ``--early`` reads both so. The 1.0 and 1.1 views are written as before, and their single models keep the optimism of up to 12 ps on output hold that the check's comment states: the SS timing model of change 1.1, written again by the new generator from the development build's ECO database, equals ``views/eco1/bevp_ss.lib`` byte for byte.

*Run.* ``make sg1200-views`` and ``make sg1200-views-update`` on the final database of run sg-a2 (with the generator of the commit that adds this section), then ``make sg1200-check-views``, ``sg1200-check-views-bad`` and the new ``sg1200-check-views-early-bad``. The timing models came out byte for byte those committed from sg-a2; the early models moved the tables by::

  views: wrote bevp_ss_early.lib, 390 clock-to-output tables moved by -47.8 to -13.8 ps
  views: wrote bevp_tt_early.lib, 390 clock-to-output tables moved by -33.8 to -10.1 ps
  views: wrote bevp_ff_early.lib, 390 clock-to-output tables moved by -25.5 to -8.1 ps

The views check passed, every output now within 1.5 to 8.8 ps of flat timing on hold and on the safe side of it::

  SS     fill out   hold    298.87    0.00   290.06   -8.81  PASS, differs
  SS     result out hold     78.73    0.00    72.40   -6.33  PASS, differs
  FF     result out hold     32.74    0.00    31.21   -1.53  PASS
  PASS hold floor FF axi in: Liberty 22.12 ps, flat 39.49 ps, floor 10 ps
  check_timing_model: PASS, 0 failures

Its ``-bad`` twin for the early model, an SS early model whose ``result_*`` tables are 30 ps later, failed as it should, on hold alone::

  SS     result out setup   151.28    0.00   165.03  +13.75  PASS, differs
  SS     result out hold     78.73    0.00   100.90  +22.17  FAIL
  sg1200-check-views-early-bad: failed as expected

``sg1200-check-views-bad`` (a func SDC at 938 ps) failed as expected too. Still listed: the output setup comparisons remain optimistic by up to 13.8 ps at SS, within the tolerance, for the clock pin reason above.

Release run release-1.2
-----------------------

A fresh clone beside the lock, with an empty build folder, at 8 threads for the 1.2 chain and 4 threads for the 1.0 chain side by side (``make eco1-views`` at 4, the change 1.1 sign-off at 8 once the 1.2 chain had ended). The run started at commit 038bfef and ran every stage from synthesis. Commit f3e38f8 then added the early timing models; the clone was brought to commit 969fb81 (which changes no flow input: only the views generator, its make rules, the views check and documents), ``make`` rebuilt only the timing models in the same build folder, and the release sign-off of 1.2 ran there. Release 1.2 is that commit.

At commit 038bfef, from the empty folder:

- ``make sg1200-signoff``: the 1.2 block to GDS and its views. The databases of synthesis and floorplan, and from ``3_4_place_resized`` on, have the hashes of the development build's, except the global-route database, whose hash differs while its instances, connections and route guides, dumped in order, are the same; the routed database and the final databases of the second and third ECO passes are byte for byte those of run sg-a2 (the development build kept no first pass to compare). Global placement before the free lists are put in order (``3_3_place_gp``) differs, as it did in every run since release 1.0. Its sign-off gave ``SIGNOFF PASS bevp_sg1200: 29 passed; not applicable: frozen, antenna, levels, faults, record`` with the figures of sg-a2 (setup +0.029 ps at SS, hold +14.18 ps at FF, 58,886 cells), and ``runs/signoff.csv`` came out unchanged. Its own checks failed the views check on the ``fill_ready`` output hold at SS (+17.34 ps, the single model of that commit), as in sg-a2; every other own check passed.
- ``signoff run signoff/bevp_sg1200.toml --release``: ``SIGNOFF PASS bevp_sg1200: 30 passed; not applicable: frozen, antenna, levels, faults``.
- ``signoff run signoff/bevp_sg1200.toml --only drc --seed 13`` on the same GDS::

    PASS  drc          3 of 3 items passed, 312 s
            note: the deck ran on 75 of the die's 374 windows; --seed draws others
            note: 39358 markers lie in 18 rules that stock blocks break too, and are not judged

- ``make signoff`` (release 1.0, beside the above): ``SIGNOFF PASS bevp: 29 passed``, setup +7.475 ps, hold +12.38 ps, ``rebuilt`` 6 of 6 (the LEF, three timing models and two hand-off SDC files byte for byte), and every own check of ``make final-checks`` passed.
- ``make eco1-views`` and ``signoff run signoff/bevp_eco1.toml --release`` (release 1.1.1): ``SIGNOFF PASS bevp_eco1: 31 passed; not applicable: antenna, levels, faults``, and ``make eco1-final-checks`` passed. The final databases of 1.0 and of change 1.1 are byte for byte those of the release run of 1.1.1, and the views in ``views/`` and ``views/eco1/`` were rebuilt byte for byte.

At commit 969fb81, in the same build folder:

- ``make sg1200-views``, ``make views`` and ``make eco1-views`` wrote every timing model again with the new generator. The 1.2 timing models, the three new early models and both hand-off SDC files equal ``views/sg1200/`` byte for byte; the 1.0 and 1.1 models equal ``views/`` and ``views/eco1/`` byte for byte.
- ``signoff run signoff/bevp_sg1200.toml --release``::

    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=7397.8 wire_length_um=3.8458e+05 power_mw=44.326 period_ns=0.833 setup_slack_ns=2.9e-05 hold_slack_ns=0.014184 ...
    SIGNOFF PASS bevp_sg1200: 30 passed; not applicable: frozen, antenna, levels, faults

- ``make sg1200-final-checks``: every own check passed. The floorplan, cells and scan check (SLVT 5,621 of 58,886 cells, 9.5%; eight chains cover all 4,290 scan flops); the hand-off clock figures at SS, TT and FF (``clk`` 264.5 ps at SS against 350, ``aclk`` 232.6 against 420, ``stall_enable`` setup +318.3 and hold +119.7 ps at SS, +528.2 and +55.6 ps at FF); all eight chains shifted through the final netlist (``scan-shift: PASS every chain``); the four-state reset (``0 unknown control outputs in 17 checked cycles``); issue to accumulator 5 cycles; and the views check with the early models (``check_timing_model: PASS, 0 failures``), the abstract equal to ``views/bevp.lef``.
- ``make sg1200-check-views-early-bad`` and ``make sg1200-check-views-bad`` failed as expected (``SS result out hold ... +22.17 FAIL``; a func SDC at 938 ps).
- ``signoff run signoff/bevp.toml --only rebuilt`` and ``signoff run signoff/bevp_eco1.toml --only rebuilt``: 6 of 6 each (``SIGNOFF PARTIAL``, since only that check ran), so the committed 1.0 and 1.1 views stand byte for byte against the views that the generator of commit 969fb81 wrote.

The figures of release 1.2 are therefore those of run sg-a2 in the sections above, now from the release build. The setup margin at SS stays +0.03 ps: the release run repeated the development build exactly, which is the only reason it held.
