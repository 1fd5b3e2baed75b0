First full pass
===============

These runs took the block from a clean checkout through routing, the GDS and the whole sign-off run with ``make signoff`` (``BEVP_CORES=8``), in a fresh clone whose ``build/`` was an empty folder. The first (``full-1``, commit 1af4edd) stopped in detailed routing. The second (``full-2``, commit ae2881e) started again from the clock tree with the fix, in the same build folder, so synthesis, floorplan and placement were not repeated.

Pass one: detailed routing stopped on RECTONLY markers
-----------------------------------------------------

Synthesis to the clock tree reproduced the trial runs exactly (the same gate trimming, 1,525 hold buffers in the tree stage). Global routing had no overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              655250        172413           26.31%             0 /  0 /  0
  M3              832086        185858           22.34%             0 /  0 /  0
  M6              587909        143620           24.43%             0 /  0 /  0
  Total          4042071        624849           15.46%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 446360 um

After repair at global route the flow read +0.49 ps of setup slack with both corners loaded, and 256 more hold buffers went in. Detailed routing then fell from 13,574 markers to 36 in seven iterations and stayed at 30::

  [INFO DRT-0199]   Number of violations = 13574.
  [INFO DRT-0199]   Number of violations = 147.
  [INFO DRT-0199]   Number of violations = 36.
  [INFO DRT-0199]   Number of violations = 30.

Every marker was ``Rect Only`` on M5. In the report of the tenth iteration (36 markers), 30 were on nets of the ``clk`` trunk (``clk``, ``bevp_clk_regs_net``, ``bevp_clk_gates_net`` and two tree nets below the register root) and 6 on one signal net. The trunk had a rule of double width and double spacing on M5 to M7. M5 is a RECTONLY layer, and a double-width M5 wire joined to a single-width via landing is not one rectangle, so the router could not clear them. The run was stopped after 20 iterations at 30 markers.

The fix (commit ae2881e) keeps M5 at its own width in the trunk rule and doubles only its spacing. M6 and M7 keep double width and spacing.

Pass two: routed clean, three checks failed
------------------------------------------

With the M5 rule changed, the clock tree and global routing gave the same figures as before (no overflow, +0.87 ps at global route with both corners loaded), and detailed routing reached zero markers in seven iterations::

  [INFO DRT-0199]   Number of violations = 13632.
  [INFO DRT-0199]   Number of violations = 1400.
  [INFO DRT-0199]   Number of violations = 26.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.

The sign-off run of this database (``signoff run signoff/bevp.toml -j 8 --record``, 27 minutes) ended::

  SIGNOFF FAIL bevp (not signed off): 25 passed; failed: structure, clocks, electrical;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

Its own lines for the three failures::

  fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], ...
  fail unread_input: 34 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], ...
  fail slew/func/TT: 70.889 ps (at most 60), u_fill.beat_valid_q$_SDFF_PP0_/CLK; 8 of 4290 pins over
  fail slew/func/SS: 5 pins over; worst _70616_/A1 0.3651 ns (at most 0.32), _68988_/A2 0.3651 ns (at most 0.32)
  fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[4], scan_in[5]

Diagnosis:

- The constant outputs are the AXI4-Lite response codes, which are always OKAY, and the unread inputs are address bits 1 and 0, write data above bit 4 and the strobes of bytes 1 to 3, which no register field uses. Both are by design and are now listed under ``[[allow]]`` with that reason.
- The eight clock pins share one leaf net (``clknet_leaf_24_bevp_clk_regs_net``, a ``BUFx12`` driving 21 registers of the fill unit). The leaf clustering allows 60 um across a cluster, and this one is long enough that the slew is 74 ps even at the slow corner, so it is the wire, not the buffer.
- The five slow data pins are the loads of one ``INVx1`` that drives 60 um from a depth bank's read data to four ``OA211`` gates. The flow's repair judged the net with estimated wires and passed it.
- ``scan_in[4]`` and ``scan_in[5]`` reach the SI pin of their first flop directly. The other scan inputs had a hold buffer there. The same path is also the worst hold path of the block (+0.5 ps at FF).

Everything else passed: setup +12.7 ps (SS), hold +0.5 ps (FF), skew at the ``clk`` port registers 46.2 ps against the bar of 46.9 ps (SS), IR drop 0.77% on VDD, power 38.6 mW on the workload at SS (26.0 mW of it the SRAMs at 2.0 mW each, an estimate), DRC with no marker outside the 16 rules that stock blocks break, LVS, equivalence with the synthesized netlist and the RTL, crossings, and the bench on both netlists.

The project's own checks on the same database (``make final-checks``): the floorplan, cells, power and scan checks passed once the check read routed wires correctly, all eight chains shifted through the final netlist once the scan simulation had models of the SLVT and ``ICGx5`` gates, the four-state reset simulation and the issue latency (5 cycles) passed, and the clock report read:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (extracted parasitics)
     - SS
     - FF
   * - ``clk`` insertion, min / max / mean
     - 160.9 / 282.3 / 222.9 ps
     - 108.3 / 198.1 / 149.2 ps
   * - ``aclk`` insertion, min / max
     - 213.2 / 216.9 ps
     - 140.0 / 143.7 ps
   * - Skew at ``clk`` port registers
     - 37.9 ps
     - 39.2 ps
   * - SRAM clock pin slew
     - 45.9 ps
     - 24.6 ps
   * - ``stall_enable`` setup / hold slack
     - 454.3 / 127.1 ps
     - 636.9 / 73.4 ps
   * - Worst setup / hold slack
     - 11.0 / 4.2 ps
     - 131.3 / 2.2 ps

The two skew figures differ because the sign-off takes the largest distance from the mean over its own set of 714 port registers (the latest is ``u_gather.gen_lane[1].feature_q[15]``, 46.2 ps after the mean), while the clock report takes the spread, latest minus earliest, over the 755 registers that it finds on paths from and to the functional ports.

The ECO on the routed block
---------------------------

``flow/eco.tcl`` (commit ed5f694) then ran on the final database of ``full-2`` with its extracted parasitics, as the flow variant ``eco`` (run ``full-2-eco``, ``make signoff`` again in the same build folder, so only the ECO, its final report and GDS and the checks ran)::

  eco: 1 drivers of nets over their slew limit
  eco: 1 clock nets with a register clock pin over 60 ps
  eco: _67014_ from INVx1_ASAP7_75t_R to INVx3_ASAP7_75t_R
  eco: clknet_leaf_24_bevp_clk_regs_net split, 11 of 21 sinks to eco_clock_split_0
  eco: buffer on scan_in[2] for 1 pins
  eco: buffer on scan_in[4] for 1 pins
  eco: buffer on scan_in[5] for 1 pins
  eco: 13 nets to route again

Only the new and resized cells were legalized, and only the 13 touched nets lost their wires. Detailed routing went from 39 markers to none in two iterations (11 minutes). ``scan_in[2]`` was buffered too although the sign-off had not named it: its only load is a hold delay cell (``HB4xp67``), which the ECO does not count as a buffer because its name does not start with BUF. The extra buffer is harmless, and the rule can be widened later.

The sign-off run of the ECO database (27 minutes) ended::

  PASS  structure    7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  PASS  clocks       16 of 16 items passed
  PASS  slack        36 of 36 items passed
  SIGNOFF PASS bevp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - ``full-2``
     - ``full-2-eco``
   * - Setup slack, SS
     - +12.7 ps
     - +12.7 ps
   * - Hold slack, FF
     - +0.5 ps (``scan_in[4]``)
     - +5.2 ps (a scan path in ``u_fill``)
   * - Worst register clock pin slew, TT
     - 70.9 ps
     - 47.5 ps
   * - Worst data pin slew, SS
     - 365 ps (limit 320)
     - under the limit
   * - Skew at ``clk`` port registers, SS (bar 46.9 ps)
     - 46.2 ps
     - 46.4 ps
   * - IR drop, VDD / VSS
     - 0.77 / 0.54%
     - 0.77 / 0.85%
   * - Placed cells
     - 55,203
     - 55,207

Two margins are thin and are the first things to watch when anything upstream changes. Hold at FF is +5.2 ps against the 10 ps margin that the flow repairs to, because the repair judges hold with estimated wires. The skew at the ``clk`` port registers is 0.5 ps inside the bar, set by the gather lane feature registers behind their gates (``u_gather.gen_lane[1].feature_q[15]`` at 253 ps against a mean of 207 ps at SS). A leaf clustering diameter below 60 um and trimming the gates to the port registers' mean rather than the ungated mean would both widen it.

Not run: a sign-off run with another ``--seed`` (the DRC deck ran on 75 of the 374 windows of the die), and the hand-off views (LEF, Liberty and the abstract).
