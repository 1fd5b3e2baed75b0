Change 1.1 as an ECO
====================

Change 1.1 adds CONTROL.RELU (interface revision 2) and hold margin at the AXI4-Lite inputs to the final database of release 1.0. The ECO stage (``make eco1``) starts from ``eco/6_final.odb`` of the 1.0 flow, its SDC and its SPEF, and runs in flow variant ``eco1``:

1. ``eco/cones.py`` reads the 1.0 synthesis netlist and that of the patched RTL (same settings, flow variant ``eco1``) and writes the fan-in cones of the registers named in ``eco/eco1_registers.txt``, by register name. Synthesis maps unchanged logic differently between the two runs (the three registers that Yosys leaves unnamed have other input gates, for one), so the registers to copy are listed and the sign-off's equivalence check proves the rest. The list holds the 128 output data registers, the 32 read data registers and the five new registers: 165 registers, 634 gates.
2. ``eco/eco1_patch.tcl`` creates the new registers as scan flops on the leaf clock net of a register of the same clock gate, copies the gates, rewires the 165 register inputs, removes the 700 gates that then drive nothing, adds delay cells after the port buffer of each timed AXI4-Lite input, in front of all its loads, until its hold slack at FF has risen by 12 ps, stitches the new flops and routes the touched nets incrementally with every released cell locked.
3. The released electrical ECO (``flow/eco.tcl``) repairs setup and hold on the extracted wires in rounds, fills and writes the database, and the final report and the GDS follow.

Runs that failed
----------------

Four runs of the stage were made in a scratch build folder from the 1.0 final database of ``release-1``, which is byte-identical to the one ``make signoff`` builds. None reached a final database.

``eco1-dev-1`` (functional stage and electrical ECO at 4 threads) placed each lockup latch halfway between the chain's last ``clk`` flop and the new ``aclk`` flop. The electrical ECO found the latch's clock pin over the 60 ps limit and stopped in the released leaf split::

  SLOW scan_lockup_eco1_2/CLK 91.943634 net clknet_leaf_30_bevp_clk_regs_net
  eco: 1 clock nets with a register clock pin over 60 ps
  Error: eco.tcl, 147 invalid command name "NULL"

The latch now goes at the launching flop, whose leaf clock net it takes.

``eco1-dev-2`` (4 threads) stopped in the first hold repair round::

  [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
  [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_requant.relu_q$_DFF_P_/QN'.

The functional stage marked every released cell and net dont_touch for its own repair, and the marks stayed in the database. The new flop ``u_requant.relu_q`` fed a released flop's scan input, and the repair could not put a hold buffer in front of a marked cell. Each new chain link now ends on a new buffer in front of the released element.

``eco1-dev-3`` (electrical ECO at 8 threads) stopped the same way on ``u_requant.g_saturate[10].value[8]$_DFF_P_/QN``, and ``eco1-dev-4`` (both stages at 8 threads), with a narrower rule for marked nets and the 165 rewired registers left unmarked, stopped there again. That released flop's output now feeds a copied gate besides the scan input of the released flop ``u_result.tail_q[77]``, so its net was rerouted, and the scan path needed a hold buffer in front of the marked flop. Any rerouted released net can need that, so the functional stage now hands the database on with the dont_touch marks it found, plus the AXI4-Lite delay cells, so that no repair takes those out.

``eco1-dev-5`` (functional stage at 8 threads, electrical ECO at 4) ran the scripts of commit 494da1c to a final database and GDS, and its functional-stage list of changes (``eco1_patch.txt``) was equal to that of the release chain's run of the same stage. On its functional-stage database, before the electrical ECO, the sign-off checks ``equiv`` and ``structure`` passed, and ``frozen`` found only the removed cells and the eight new clock sinks, with no 1.0 cell moved. Its scratch folder was lost when that session's machine was shut down, so none of its figures are quoted here; the release chain's run below gives them.


Run eco1-rel-1
--------------

A fresh clone of commit 494da1c with an empty build folder, at 8 threads: ``make eco`` (the 1.0 flow, 51 minutes), then ``make signoff`` at 4 threads beside ``make eco1-views`` at 8 (25 minutes), then ``signoff run signoff/bevp_eco1.toml -j 8 --record`` with the goals and the views of ``views/eco1/`` added as they are committed now, and ``make eco1-final-checks``.

- 1.0: ``SIGNOFF PASS bevp: 29 passed; not applicable: frozen, antenna, levels, faults, record``, ``runs/signoff.csv`` unchanged.
- Functional stage: ``eco1: 708 cells added, 700 removed, 58 hold delay cells, 3 lockup latches, 1109 nets routed``. Electrical ECO: ``eco: round 1, worst hold slack -35.8 ps before, 13.2 ps after`` and ``eco: round 1 extracted, worst setup slack 7.5 ps, worst hold slack 13.5 ps``.
- Change 1.1: ``SIGNOFF PASS bevp_eco1: 30 passed; not applicable: antenna, levels, faults, record``. Frozen: ports, pins, pin order, outline, placement and clock tree unchanged but for the 700 removed cells and 8 new sinks; ``cells_added=808 cells_removed=700 cells_resized=0 cells_moved=0 nets_rerouted=2012``. ``rebuilt`` found the 1.0 LEF equal to the ECO's.
- Own checks: floorplan, cells and scan passed; scan shift passed on all eight chains (537, 537 and six of 536 flops); four-state reset and issue latency passed; clock hand-off at SS: ``clk`` 287.7 ps insertion, ``aclk`` 242.0 ps. The views check failed::

    FF     axi in     hold     16.24   15.40     0.62   -0.22  PASS
    FAIL hold floor FF axi in: Liberty 0.62 ps, flat 16.24 ps, floor 10 ps

  The worst endpoint in flat timing is ``u_regs.read_select_q[6]$_DFFE_PP_/D``, a new register. The functional stage adds the delay cells first and measures hold on the 1.0 loads; the cones copied afterwards take the address bits from the net ahead of the delay cells, so the new register's path has none. Commit 9e4bb59 moves the delay cells after the cone copy, so that they sit in front of every load.

Before and after, run ``release-1`` (1.0) against ``eco1-rel-1`` (1.1):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Setup slack at SS
     - +7.5 ps
     - +7.5 ps
   * - Hold slack at FF
     - +12.4 ps
     - +12.9 ps
   * - AXI4-Lite input hold, FF Liberty view
     - 1.0 ps
     - 0.62 ps (aim 10 ps, missed)
   * - Cells added, removed
     - 
     - 808, 700
   * - Nets rerouted
     - 
     - 2,012
   * - Power on the workload at SS
     - 38.8 mW
     - 38.9 mW
   * - Static IR drop
     - 0.77%
     - 0.77%
   * - Insertion, clk at SS
     - 287.6 ps
     - 287.7 ps
   * - Skew at port registers, sign-off figure ``port_skew_ns``
     - 31.8 ps (the figure of run ``release-1``, read again from the 1.0 sign-off of run ``release-1.1``)
     - 25.1 ps

Run eco1-dev-6
--------------

Commit 9e4bb59, which moves the AXI4-Lite delay cells after the cone copy, in a build folder that started empty, at 8 threads: ``make eco`` (the 1.0 flow, 48 minutes), ``make eco1-views`` (25 minutes), ``make eco1-views-update`` and ``make eco1-frozen-update`` (the frozen exceptions came out unchanged: 700 removed cells and 8 new sinks), then ``signoff run signoff/bevp_eco1.toml -j 8 --record`` beside ``make eco1-final-checks`` at 4 threads. ``make signoff`` (1.0) was not run in this folder; the release run does that.

- Functional stage: every timed AXI4-Lite input now gets its delay in front of all its loads, for example ``eco1: s_axi_araddr[2] hold 14.1 ps at FF, 28.1 ps after 1 delay cells`` and ``eco1: s_axi_awaddr[2] hold 11.8 ps at FF, 26.1 ps after 1 delay cells``; then ``eco1: 687 cells added, 700 removed, 37 hold delay cells, 3 lockup latches, 1088 nets routed``. Electrical ECO: ``eco: round 1, worst hold slack -34.8 ps before, 15.0 ps after`` and ``eco: round 1 extracted, worst setup slack 7.5 ps, worst hold slack 13.6 ps``.
- Change 1.1: ``SIGNOFF PASS bevp_eco1: 30 passed; not applicable: antenna, levels, faults, record``; ``cells_added=790 cells_removed=700 cells_resized=0 cells_moved=0 nets_rerouted=1990``; setup +7.461 ps at SS, hold +12.934 ps at FF, power 38.86 mW, IR drop 0.768%, ``port_skew_ns`` 25.1 ps, clock pin slew 47.5 ps, 56,151 placed cells. ``rebuilt`` found the 1.0 LEF equal to the ECO's and the five views of ``views/eco1/`` as committed with this record.
- Own checks, all passed: floorplan, cells and scan (4,290 scan flops in eight chains); scan shift on all eight chains (537, 537 and six of 536 flops); four-state reset; issue latency 5 cycles; clock hand-off at SS ``clk`` 287.7 ps insertion (mean 234.2, port skew 26.4), ``aclk`` 241.9 ps; the views check::

    FF     axi in     hold     29.92   15.39    14.28   -0.25  PASS
    PASS hold floor FF axi in: Liberty 14.28 ps, flat 29.92 ps, floor 10 ps
    check_timing_model: PASS, 0 failures

Release run release-1.1
-----------------------

Run ``release-1.1`` is the release run of change 1.1 at commit 6d8c16c, the commit that a ``v1.1`` tag names: a fresh clone with an empty build folder, 8 threads, one script without a stop, from 19:41 to 21:05:

1. ``make eco BEVP_CORES=8``: the 1.0 flow to its final database (44 minutes).
2. ``make signoff BEVP_CORES=4 SIGNOFF_CORES=4`` (1.0) beside ``make eco1-views BEVP_CORES=8`` (25 minutes).
3. ``signoff run signoff/bevp_eco1.toml --release -j 8`` (10 minutes).
4. ``make eco1-final-checks BEVP_CORES=4 SIGNOFF_CORES=4`` beside ``signoff run signoff/bevp_eco1.toml --only drc --seed 11 -j 8 --out build/signoff-eco1-seed11``.

The tool's own lines:

- 1.0: ``SIGNOFF PASS bevp: 29 passed; not applicable: frozen, antenna, levels, faults, record``, and every own check of ``make final-checks`` passed; the FF view of 1.0 gives ``FF     axi in     hold     16.65   15.39     1.00   -0.26  PASS``.
- Change 1.1: ``SIGNOFF PASS bevp_eco1: 31 passed; not applicable: antenna, levels, faults``, with ``rebuilt 6 of 6 items passed`` (the 1.0 LEF and the five views of ``views/eco1/``), ``frozen 7 of 7 items passed`` (``placement: frozen.except allows 700 changes``, ``clock_tree: frozen.except allows 8 changes``), ``goals 7 of 7 items passed`` and ``record 19 of 19 items passed`` against the figures that run ``eco1-dev-6`` wrote to ``runs/signoff.csv``.
- ``--seed 11``: ``PASS  drc  3 of 3 items passed``; ``36539 markers lie in 17 rules that stock blocks break too, and are not judged`` (the default draw: 36341 in 16).
- ``make eco1-final-checks``: ``PASS floorplan check, 0 failed``, ``scan-shift: PASS every chain`` (537, 537 and six of 536 flops), ``reset-x: PASS every control output known``, ``issue_latency: 5 cycles (min 5, max 5) over 192 pairs, limit 9: PASS``, ``PASS hold floor FF axi in: Liberty 14.28 ps, flat 29.92 ps, floor 10 ps`` and ``check_timing_model: PASS, 0 failures``.

The ECO's final database is byte for byte that of run ``eco1-dev-6``; its GDS differs only in the header's date. The change log of both ECO stages, written by ``make eco1-change-log`` from this run's logs, is ``eco1-changes.txt``: the five new registers and their clock nets, the 634 copied gates and 700 removed ones, the delay cells of each AXI4-Lite input with its hold at FF before and after, the three lockup latches and the place of each new scan flop, and the repair rounds. ``eco1_new_cells.py`` found the same 790 added cells as the sign-off's ``frozen`` check, and ``make eco1-picture`` highlights them on the final layout:

.. image:: eco1-routed.png
   :width: 1000

A weakness that the run's views check prints as a note and does not judge: the shift-mode hand-off SDC read in OpenSTA gives ``NOTE shift SS scan out hold: -8.04 ps`` (1.0: ``193.16 ps``). A report of that SDC alone (``report_checks -to [get_ports scan_out*] -path_delay min``) gives ``scan_out[5]`` -8.04, ``scan_out[6]`` -7.91 and ``scan_out[7]`` -7.11 ps, each launched by a new ``aclk`` register at the end of its chain, with ``aclk`` starting at ``u_clocks.u_aclk_gate.u_icg/GCLK`` with a source latency of 0.0, since OpenSTA passes no clock through the gate while SE is held at 1. The integration notes give the figures and what a chip-level shift analysis should do; it is not fixed in 1.1.

Before and after, run ``release-1`` (1.0) against ``release-1.1`` (1.1):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Setup slack at SS
     - +7.5 ps
     - +7.5 ps
   * - Hold slack at FF
     - +12.4 ps
     - +12.9 ps
   * - AXI4-Lite input hold, FF Liberty view (flat timing)
     - 1.00 ps (16.65 ps)
     - 14.28 ps (29.92 ps)
   * - Cells added, removed, 1.0 cells moved
     - 
     - 790, 700, 0
   * - Nets rerouted
     - 
     - 1,990
   * - Placed cells
     - 56,061
     - 56,151
   * - Power on the workload at SS (estimate)
     - 38.85 mW
     - 38.86 mW
   * - Static IR drop (estimate)
     - 0.77%
     - 0.77%
   * - Insertion at SS, clk (mean), aclk
     - 287.6 ps (233.8), 241.8 ps
     - 287.7 ps (234.2), 241.9 ps
   * - Skew at port registers, sign-off ``port_skew_ns``
     - 31.8 ps
     - 25.1 ps
   * - Port skew at SS, ``make clock-handoff``
     - 26.3 ps
     - 26.4 ps
   * - Shift-mode hand-off SDC alone, worst ``scan_out`` hold at SS (a timer artifact, see above)
     - +193.16 ps
     - -8.04 ps

Skew at the port registers
--------------------------

The sign-off figure ``port_skew_ns`` fell from 31.8 ps in run ``release-1`` to 25.1 ps in run ``release-1.1``, although the ECO adds no clock buffer and the port skew of the hand-off report (``make clock-handoff`` and ``make eco1-clock-handoff``) stayed at 26.3 and 26.4 ps. The two figures measure different sets of registers in different ways. The sign-off takes each port register's clock arrival midway between early and late and reports the largest distance from the mean over the clock's flops, with the registers behind ``scan_in`` and ``scan_out`` counted. The hand-off report's port skew is the spread of the late arrival (latest minus earliest) over the functional port registers alone.

In 1.0 the sign-off figure came from ``u_gather.gen_lane[1].feature_q[15]``, the last flop of chain 5, which launches ``scan_out[5]`` 31.8 ps after the ``clk`` mean at SS. The ECO ends chains 5, 6 and 7 on the new ``aclk`` registers ``u_regs.read_select_q[6]``, ``u_regs.relu`` and ``u_regs.write_control_q``. That flop and ``u_gather.gen_lane[2].weight_q[26]``, the old end of chain 6, then drive no port, while ``u_fill.write_data[125]``, the old end of chain 7, stays a port register because it captures ``fill_data[125]``. The ``clk`` port registers go from 714 to 712 and the ``aclk`` ones from 49 to 52. In 1.1 the figure comes from the next register in line, ``u_mac.g_channel[0].u_channel.partial_q[15]``, the first flop of chain 3 behind ``scan_in[3]``, which arrives 24.8 ps before the mean in 1.0 and 25.1 ps before it in 1.1. The figure fell because the register that set it left the set of port registers, not because the tree changed. The sign-off report names the same register at TT and FF in each run. The hand-off figure comes from the same two functional registers in both runs, whose late arrivals moved by 0.2 and 0.3 ps.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Release
     - Value
     - Set by
   * - ``port_skew_ns``
     - 1.0
     - 31.8 ps
     - ``u_gather.gen_lane[1].feature_q[15]`` (``scan_out[5]``), 249.4 ps against a mean of 217.6 ps
   * - ``port_skew_ns``
     - 1.1
     - 25.1 ps
     - ``u_mac.g_channel[0].u_channel.partial_q[15]`` (``scan_in[3]``), 192.9 ps against a mean of 217.9 ps
   * - Port skew, ``make clock-handoff``
     - 1.0
     - 26.3 ps
     - ``u_list.input_count_q[0]`` (``list_valid``) at 216.1 ps to ``u_result.head_q[1]`` (``result_data[1]``) at 242.4 ps, late arrivals
   * - Port skew, ``make eco1-clock-handoff``
     - 1.1
     - 26.4 ps
     - The same registers, at 216.3 and 242.7 ps

Every figure in this section comes from the build folder of run ``release-1.1``, which rebuilt and signed off 1.0 before the ECO. Its 1.0 figures are those recorded for run ``release-1`` in the table above. The registers behind the sign-off figures are those named in the two sign-off reports of that run (check ``clocks``, item ``port_skew/func/SS/clk``), and the scan chain ends come from the ``scan_out`` paths in their timing tables. The hand-off report names no port register, and its output from run ``release-1.1`` was not kept. Both final databases of that run (``eco/6_final.odb`` for 1.0 and ``eco1/6_final.odb`` for 1.1, each with its SPEF) were therefore timed again at SS in OpenROAD with ``scripts/clock_report.tcl`` plus a print of the earliest and latest port registers. That gave 26.3 and 26.4 ps again, and the report's ``all`` row, which counts the scan ports, gave 31.8 and 25.0 ps, within 0.1 ps of the sign-off. TT and FF were not timed again.

Release run release-1.1.1
-------------------------

Release 1.1.1 changes the shift-mode hand-off SDC of ``views/eco1/``, the views check and the tests, and leaves the layout as it was. The shift SDC of 1.1 held ``scan_en`` at the port, and OpenSTA then drops the rise arc of every ASAP7 clock gate, so that file read ``scan_out[5]`` to ``scan_out[7]`` 8 ps short of hold and left the registers behind the gates untimed. The new file holds ``scan_en`` at the SE pins of the scan flops and leaves the gates' SE pins free. The cause was in how the timer reads the gate, so the constraints were changed rather than the stitch (the integration notes give the reasoning).

Run ``release-1.1.1`` is the release run at commit b40a813, the commit that a ``v1.1.1`` tag names: a fresh clone with an empty build folder, 8 threads, one script without a stop, from 23:08 to 00:43:

1. ``make eco BEVP_CORES=8``: the 1.0 flow to its final database (50 minutes).
2. ``make signoff BEVP_CORES=4 SIGNOFF_CORES=4`` (1.0) beside ``make eco1-views BEVP_CORES=8`` (27 minutes).
3. ``signoff run signoff/bevp_eco1.toml --release -j 8`` (10 minutes).
4. ``make eco1-final-checks BEVP_CORES=4 SIGNOFF_CORES=4`` beside ``make eco1-check-views-shift-bad`` and ``make check-views-bad``, then ``cmp`` of every committed view and of both final databases.

The tool's own lines:

- 1.0: ``SIGNOFF PASS bevp: 29 passed; not applicable: frozen, antenna, levels, faults, record``, and every own check of ``make final-checks`` passed, with ``check-views: shift constraints of release 1.0 not compared port by port, because they hold scan_en at the port`` and ``check_timing_model: PASS, 0 failures``. The six committed 1.0 views were rebuilt byte for byte.
- Change 1.1: ``SIGNOFF PASS bevp_eco1: 31 passed; not applicable: antenna, levels, faults``, with ``rebuilt 6 of 6 items passed`` (the 1.0 LEF and the five views of ``views/eco1/``, among them the new shift SDC), ``gatesim 24 of 24 items passed``, ``coverage 3 of 3 items passed`` (476 of 476 lines, 135 of 135 branches), ``mutants 2 of 2 items passed`` (30 of 30, 20 of 20) and ``record 19 of 19 items passed``.
- ``make eco1-final-checks``: ``PASS floorplan check, 0 failed``, ``scan-shift: PASS every chain``, ``reset-x: PASS every control output known``, ``issue_latency: 5 cycles (min 5, max 5) over 192 pairs, limit 9: PASS``, ``PASS hold floor FF axi in: Liberty 14.28 ps, flat 29.92 ps, floor 10 ps`` and, port by port::

    mode  corner ports checks    worst least margin untimed view only  result
    func  SS       482    964    16.81        -0.01      82         0  PASS
    func  TT       482    964    17.22        -0.01      82         0  PASS
    func  FF       482    964    13.96        -0.01      82         0  PASS
    shift SS       482    964    16.81        -0.01      80         0  PASS
    shift TT       482    964    17.22        -0.01      80         0  PASS
    shift FF       482    964    13.96        -0.01      80         0  PASS
    check_timing_model: PASS, 0 failures

- ``make eco1-check-views-shift-bad``, on the shift SDC of commit 6d8c16c: ``check_timing_model: FAIL, 317 failures`` and ``eco1-check-views-shift-bad: failed as expected``.
- The bench of the patched copy printed the RELU sweep in both directions: ``RELU 0 to 1, closing minus write in cycles, o old, n new: -6:o -5:o -4:o -3:o -2:o -1:o 0:o 1:n 2:n 3:n 4:n 5:n 6:n``, and the same for ``RELU 1 to 0``.

Both final databases (``eco/6_final.odb`` of 1.0 and ``eco1/6_final.odb`` of the ECO) are byte for byte those of run ``release-1.1``, so the layout did not change and no new ``--seed`` DRC draw was made. The GDS was not compared byte for byte, since its header carries the date of writing. The LEF and the Liberty views rebuilt equal to those committed. The sign-off's shift-mode figures agree with the new file read alone: worst shift hold 16.81 ps at SS in both, and worst shift setup 4,568.51 ps in OpenSTA against 4.568506 ns in sign-off.

Before and after, run ``release-1.1`` against ``release-1.1.1``. Every other figure of the table above is unchanged:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.1.1
   * - Shift-mode hand-off SDC alone, ``scan_out[5]`` to ``[7]`` hold at SS
     - -8.04, -7.91, -7.11 ps
     - +149.68, +149.82, +150.61 ps
   * - Shift-mode hand-off SDC alone, port checks with no path where flat timing has one, at SS
     - 310 (among them 8 of the 16 scan ports)
     - 0
   * - Hand-off SDC files compared port by port with flat timing
     - ``func`` by interface only
     - both modes, every port bit, at SS, TT and FF
   * - Branches covered, 1.0 and patched copy
     - 97.7% and 97.8%
     - 100% and 100%
   * - Control mutants caught at ``--seed 2`` and ``--seed 3`` (both copies)
     - 16 and 17 of 20
     - 17 and 19 of 20, the rest listed as equivalent
   * - CONTROL.RELU write against a closing cell
     - untested
     - swept from -6 to +6 cycles, both directions
   * - SHIFT range of the ``relu`` case
     - 0 to 17
     - 0 to 31

A chip team must take ``views/eco1/bevp_shift.sdc`` again. Nothing else changed.
