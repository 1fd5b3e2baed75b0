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

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (sign-off unless named)
     - ``full-2-eco``
     - ``clean-1``
     - Aim or limit
   * - Setup slack, SS
     - +12.7 ps
     - -12.9 ps (2 endpoints in ``u_requant``)
     - >= 0
   * - Hold slack, FF
     - +5.2 ps
     - +2.6 ps (a scan path between gather lanes 2 and 1)
     - >= 0, aim 10 ps
   * - Skew at ``clk`` port registers, SS / TT / FF
     - 46.4 / 39.9 / 37.2 ps
     - 31.9 / 28.7 / 28.2 ps
     - 46.9 ps, aim 42.2 ps
   * - Worst register clock pin slew, TT
     - 47.5 ps (70.9 ps before its ECO)
     - 45.2 ps
     - 60 ps
   * - ``clk`` insertion to flops, SS, min / max / mean (``make clock-handoff``)
     - 160.7 / 282.3 / 222.7 ps
     - 185.8 / 290.5 / 233.3 ps
     - 350 ps
   * - ``aclk`` insertion, SS, max (``make clock-handoff``)
     - 216.9 ps
     - 241.3 ps
     - 420 ps
   * - ``stall_enable`` setup / hold, SS (``make clock-handoff``)
     - +454.3 / +127.1 ps
     - +445.0 / +135.8 ps
     - reported
   * - ``stall_enable`` setup / hold, FF (``make clock-handoff``)
     - +637.0 / +73.3 ps
     - +648.4 / +68.6 ps
     - reported
   * - ECO changes
     - 1 driver resized, 1 leaf split, 3 port buffers
     - 1 leaf split, 6 hold buffers
     - none left by the flow
   * - IR drop, VDD / VSS
     - 0.77 / 0.85%
     - 0.77 / 0.70%
     - 3%
   * - Placed cells
     - 55,207
     - 55,819
     - about 50,000
   * - Power on the workload
     - 38.6 mW
     - 38.8 mW
     - reported
   * - Die area (goal)
     - 36,118 um²
     - 36,118 um²
     - 36,115 to 36,121 um²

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
