Okra-BEVP integration notes
===========================

Okra-BEVP is delivered as one flat hard block on ASAP7. It is placed once in the SoC, beside the tile DMA and the NoC port, and it shares ``clk`` with them. The DMA fills a tile of 256 pixels into the block's banks and streams lists of (pixel, depth bin) pairs, and the block returns one INT8 result of 16 channels for each BEV cell and channel group. The register port is AXI4-Lite on a clock that the block divides from ``clk`` itself. Everything seen at the ports and registers is specified in the Okra-BEVP interface, and the structure behind it in the Okra-BEVP specification.

Every figure below names the run that it comes from. Run ``release-1`` (commit 1b9191e) is the routed database that gave SIGNOFF PASS.

Hand-off views
--------------

``make views`` writes the abstract, the timing models and the hand-off constraints into ``views/``. The layout, netlist and parasitics are those of the ECO stage, in ``build/flow/results/asap7/bevp/eco/``.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - View
     - File
     - Content
   * - Abstract
     - ``views/bevp.lef``
     - Outline, signal pins, supply pins on M8 and M9
   * - Timing models
     - ``views/bevp_ss.lib``, ``views/bevp_tt.lib``, ``views/bevp_ff.lib``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - Constraints
     - ``views/bevp_func.sdc``, ``views/bevp_shift.sdc``
     - Clocks and port budgets of the modes ``func`` and ``shift``
   * - Layout
     - ``6_final.gds``
     - GDS of the routed block. The platform has no layout for the fakeram SRAMs, so they appear without one
   * - Netlist
     - ``6_final.v``
     - Final netlist with scan chains, for gate-level simulation and equivalence
   * - Parasitics
     - ``6_final.spef``
     - Extracted parasitics of the routed block

The fakeram Liberty views of the nine SRAMs are typical only. Timing through the SRAMs is derated by 10% at every corner, and every figure that rests on those views is marked as an estimate here.

Abstract
--------

The outline is fixed. Place the block unrotated, with its long side east-west, so that the DMA side faces west.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Outline
     - Width (um)
     - Height (um)
   * - Die
     - 216.108
     - 167.130
   * - Core, at 2.16 um inside the die
     - 211.788
     - 162.810

The pins are on three sides, as the data flow sets them. The DMA side is west and the result side east.

.. list-table::
   :header-rows: 1
   :widths: 14 10 46 30

   * - Edge
     - Layer
     - Ports
     - Span along the edge (um)
   * - West
     - M4
     - ``fill_*``
     - y 81.28 to 164.65
   * - West
     - M4
     - ``list_*``
     - y 20.89 to 62.27
   * - East
     - M4
     - ``result_*``
     - y 6.40 to 76.72
   * - South
     - M5
     - ``s_axi_*``, ``scan_*``, ``clk``, ``rst_n``, ``aclk_phase``
     - x 77.58 to 138.54, with ``clk`` at x 108.78
   * - North
     -
     - none
     -

On the south edge the AXI4-Lite write channels lie west of the clock and resets, and the read channel east of them.

The block has one supply pair, ``VDD`` and ``VSS``. Its pins are the top two layers of its grid, which you join with the SoC's grid:

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 56

   * - Layer
     - Direction
     - Stripes per net
     - Position (um, lower edge of each 1.6 um stripe)
   * - M9
     - vertical
     - 10, over the core height
     - ``VSS`` at x = 3.36 + 21.6 k, ``VDD`` at x = 6.56 + 21.6 k (k = 0 to 9)
   * - M8
     - horizontal
     - 8, over the core width
     - ``VSS`` at y = 3.36 + 21.6 k, ``VDD`` at y = 6.56 + 21.6 k (k = 0 to 7)

Continue the SoC's M8 and M9 straps over the block at the same 21.6 um pitch and offsets, so that they coincide with these stripes. Route no SoC signal over the block. Its own signals use M1 to M7 everywhere inside the outline, and M8 and M9 carry only its grid.

Clocks
------

You supply one clock, ``clk``, at 1,066 MHz (938 ps), on the south pin. The block makes ``aclk`` at half that rate from ``clk`` through a clock gate beside the pin, and ``aclk`` never leaves the block. Instead the block drives ``aclk_phase``, which marks the ``clk`` edges that are also ``aclk`` edges. Run the AXI4-Lite master or its bridge on ``clk``, and let it change and sample the AXI4-Lite signals only on the marked edges, as the interface states under Clocks.

In shift mode ``clk`` runs at 100 MHz and the gate passes it straight through, so ``aclk`` follows ``clk``.

The block's clock tree starts at the ``clk`` pin. Its insertion delay and the arrival that the SoC's tree must match are given under Hand-off note.

Resets
------

The two reset pins are separate domains, ``rst_n`` for the compute logic and ``s_axi_aresetn`` for the registers. Both are sampled on ``clk`` by synchronizers, so you may drive them from any clock or from none, but ``clk`` must run while a reset is low. Hold each pin low for at least the time that the interface gives under Resets.

At power-up:

1. Start ``clk`` and hold both resets low.
2. Release the resets, in either order. ``aclk_phase`` shows when the register port takes its first transfer.
3. Write SHIFT over AXI4-Lite, and on revision 2 CONTROL if you want negative results clamped to 0.
4. Start the first fill.

A reset of one domain alone leaves the other running.

- ``rst_n`` alone clears the list FIFO, the open cell, every pair and result in flight, the result buffer and the fill ownership. SHIFT, CONTROL (revision 2), STATUS, the counters and the bank contents are kept. Start the list again from a header, and send again a tile whose fill the reset cut.
- ``s_axi_aresetn`` alone returns SHIFT, CONTROL (revision 2), the STATUS error bits and the counters to zero and ends any AXI4-Lite transaction in progress without a response. Compute goes on, and every result that closes after the reset uses SHIFT = 0 and RELU = 0.

No port accepts a transfer while the logic behind it is in reset, and every port serves an access in the first cycle after its reset ends.

DMA ordering
------------

The DMA controls only valid, so the ordering rules are stated on valid. For each tile T:

1. Raise ``fill_valid`` no earlier than the cycle in which the last list word of tile T-1 is accepted. ``list_ready`` falls, and ``fill_ready`` rises once the list words already accepted have been issued.
2. Send the 2,048 fill beats of tile T in any order. While ``fill_valid`` is low between beats, keep ``list_valid`` low too, or the fill ends.
3. After the last fill beat has been accepted, raise ``list_valid`` with ``fill_valid`` low. This ends the fill, and ``list_ready`` rises again.
4. Send the list of tile T once for each of the four channel groups.

Keep ``result_ready`` high whenever you can. A fill never stalls the pipeline, so the results of tile T-1 leave the block while tile T is being filled, and the DMA may wait for them before it ends the fill. While ``result_ready`` is low the block fills its result buffer of three entries and then stalls, and no result is ever dropped.

Port budgets and timing models
------------------------------

Each port has a budget, which is the part of the clock period that the block leaves to the SoC outside it. The block was timed with each budget as an input or output delay of maximum size, and with zero as the minimum, counted from the mean clock arrival over the flops of the port's clock. Every input was driven by a ``BUFx4_ASAP7_75t_L`` and every output loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 36 12 26 26

   * - Ports
     - Clock
     - ``func`` (ps)
     - ``shift`` (ps)
   * - ``fill_*``
     - ``clk``
     - 420 of 938
     - 4,000 of 10,000
   * - ``list_*``
     - ``clk``
     - 375 of 938
     - 4,000 of 10,000
   * - ``result_*``
     - ``clk``
     - 470 of 938
     - 4,000 of 10,000
   * - ``s_axi_*``
     - ``aclk``
     - 750 of 1,876
     - 4,000 of 10,000
   * - ``aclk_phase``, ``scan_*``
     - ``clk``
     - 375.2 of 938
     - 4,000 of 10,000
   * - ``rst_n``, ``s_axi_aresetn``
     - none
     - at most 938 to the synchronizers, no hold check
     - at most 10,000

The hand-off constraints ``views/bevp_func.sdc`` and ``views/bevp_shift.sdc`` state these clocks and budgets, so that you can budget the SoC's side of each path against them. The views check fails a hand-off SDC file whose clock periods, uncertainties or budgets differ from the limits of its release. The Liberty views are timing models built from the same database. They carry the block's side of the same paths as arcs from the ``clk`` pin: setup and hold at each input, and clock to output at each output, each with the block's own clock insertion inside it. In a chip-level timing run with the Liberty views, a port path closes when the SoC's logic fits the budget and the neighbor's register receives ``clk`` as late after the block's ``clk`` pin as the block's own flops do on average.

On run ``release-1``, the Liberty views agree with the block's flat timing within 4.8 ps on every input and read output setup and hold up to 13.0 and 9.4 ps better, because each output has one clock-to-output table from the late analysis. One input path needs your attention. The AXI4-Lite inputs meet hold at FF by 16.6 ps in flat timing, 15.4 ps of it common-path credit: their budget counts from a register inside the block that shares the ``aclk`` gate with the capture registers. A timing model cannot carry that credit, so a chip-level run with the Liberty views shows these inputs 1.0 ps above their hold budget at FF. Keep your AXI4-Lite master's outputs inside the budget with that little margin in mind, or time this interface flat. The record of the views gives the comparison for every interface and corner.

Supply, IR drop and current
---------------------------

The static IR drop inside the block was measured by the sign-off on run ``release-1`` at SS (0.63 V) with the workload's power, with each SRAM counted at its Liberty power plus 2.0 mW, and with ideal supplies at the ten M9 pins of each net.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Net
     - Worst drop
     - Limit
     - Where
   * - ``VDD``
     - 0.77% (4.84 mV)
     - 3%
     - ``u_depth3.u_gate.u_icg`` at (194.508, 164.43) um
   * - ``VSS``
     - 0.71% (4.48 mV)
     - 3%
     - ``clkbuf_leaf_31_bevp_clk_regs_net`` at (47.142, 140.94) um

The mean supply current on the workload is 61.7 mA. It is the power of the same run, 38.8 mW at 0.63 V, divided by the voltage, and the sign-off's IR analysis drew the same power. Because about two thirds of it is the modeled SRAM power, the current is an estimate. Peak and dynamic current were not analyzed.

The drops of the block and of the SoC's grid add. If the chip holds the same 3% at the cells, the SoC's grid may drop at most 2.23% of the supply on ``VDD`` and 2.29% on ``VSS`` at the block's M9 pins with 61.7 mA drawn.

Power
-----

Power was measured by the sign-off on run ``release-1`` at SS, with the activity of the bench's ``workload`` run (far-field lists, 3,056 ns, 118.7 nJ). The activity comes from a simulation without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Group
     - Power (mW)
     - Note
   * - SRAMs (Liberty power 8.0 mW, plus 2.0 mW for each of nine)
     - 26.0
     - estimate
   * - Combinational logic
     - 6.2
     -
   * - Clock tree and clock gates
     - 3.6
     -
   * - Flops
     - 3.0
     -
   * - Total, of which leakage 2.0 mW
     - 38.8
     - estimate

Scan
----

Scan is full, in eight chains. ``scan_mode`` is static and high for the whole test, and it hands both resets straight from the pins to the logic, bypassing the synchronizers. ``scan_en`` selects shift and opens every clock gate.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Chain
     - Length (flops)
     - Pattern at ``scan_out``
   * - 0 to 4
     - 536
     - as shifted in
   * - 5 to 7
     - 535
     - inverted

The ASAP7 scan flop has only an inverted output, and a chain inverts at each stitch taken from it, so three chains come out inverted. The ``aclk`` registers share one chain, with a lockup latch where it passes to ``clk`` registers. The shift simulation of the final netlist of run ``release-1`` (``make scan-shift``) shifted a pattern through every chain and saw it after exactly the chain's length.

Two modes were timed: ``func``, with ``scan_mode`` and ``scan_en`` low, and ``shift``, with both high and ``clk`` at 10 ns. A capture cycle (``scan_mode`` high, ``scan_en`` low) was not timed as a mode of its own. Because both modes hold ``scan_en`` constant, no analysis times the scan enable tree from the ``scan_en`` pin to the scan flops and the test enables of the clock gates. The flow repairs its slew, capacitance, fanout and hold, but its delay is not bounded, so give ``scan_en`` ample settling time between capture and shift on the tester.

Known limits
------------

The target is a sustained rate of at least 0.8 pairs per lane per cycle on lists of 64-pair cells from the model's offline sort, and the block misses it on random and near-field lists. A depth word holds the bins of one pixel, so a depth bank serves one pixel per cycle, and lists that ask one bank for many pixels run slower. No issue stage can close the gap, because the offline sort's bound of those lists at four lanes is itself below 0.8. This is row R1 of the design review. The bench's rates at four lanes on run ``release-1.4``:

.. list-table::
   :header-rows: 1
   :widths: 20 36 16 14 14

   * - Bench run
     - Cells of the list
     - Bound of the list (``make bound``)
     - Measured
     - Against 0.8
   * - ``workload``
     - Far field: 16 pixels, four consecutive bins each
     - 0.941
     - 0.932
     - met
   * - ``random``
     - 64 random pairs
     - 0.780
     - 0.745
     - missed by 0.055
   * - ``nearfield``
     - Near field: 32 pixels, the same two bins
     - 0.485
     - 0.478
     - missed by 0.322

Plan the frame time on the list mix of your cameras, not on the far-field rate. The reference model gives the rate bound of a list, and ``make bound`` prints it for the bench's lists.

Release 1.1
-----------

Release 1.1 adds the RELU clamp of interface revision 2 and more hold margin at the AXI4-Lite inputs. It is built as an ECO on the final database of release 1.0, so its abstract is ``views/bevp.lef`` of release 1.0, byte for byte, and the outline, pins, pin order, supply grid and clock tree stay where your floorplan has them. Only its timing models and hand-off constraints are new. They have the file names of release 1.0 in ``views/eco1/``, and ``make eco1-views`` writes them, with the layout, netlist and parasitics of the ECO from ``build/flow/results/asap7/bevp/eco1/``.

Software for revision 1 runs unchanged on release 1.1. CONTROL resets to 0, and with RELU at 0 the block computes exactly as revision 1. To tell the revisions apart, read ID, whose bits [7:0] read 2 on release 1.1. To clamp negative results to 0, write 1 to CONTROL while the block is idle, or at least four ``clk`` cycles before the first cell that must use it closes. A reset of the register domain clears RELU, and ``rst_n`` alone keeps it.

Release 1.1 is commit 6d8c16c, signed off in run ``release-1.1``. If you tag it in your clone, name the tag ``v1.1``. Every timed AXI4-Lite input shows at least 14.28 ps of hold in the FF Liberty view of ``views/eco1/`` (29.92 ps in flat timing), against 1.00 ps in release 1.0, so at the top the AXI4-Lite inputs of 1.1 need no hold margin beyond what the view states, and the advice on AXI4-Lite input hold under Port budgets applies to release 1.0 only. With the 750 ps budget taken outside the block, AXI4-Lite input setup keeps 636.27 ps of slack in the SS view. Insertion at SS is 287.7 ps on ``clk`` (mean 234.2) and 241.9 ps on ``aclk``, 0.1 ps over release 1.0 on each, since the ECO adds eight sinks to the 1.0 tree and no clock buffer. The hand-off note below gives the figures of release 1.0; ``make eco1-clock-handoff`` prints the same set for 1.1, and the record of change 1.1 in ``runs/`` compares the main ones.

Release 1.1.1 is commit b40a813, signed off in run ``release-1.1.1``. If you tag it in your clone, name the tag ``v1.1.1``. It replaces the shift-mode hand-off SDC of ``views/eco1/`` and nothing else: the database, the GDS, the LEF, the Liberty views and ``bevp_func.sdc`` are those of release 1.1, so take ``views/eco1/bevp_shift.sdc`` again. The ECO ends scan chains 5, 6 and 7 on new ``aclk`` registers, so ``scan_out[5]`` to ``scan_out[7]`` are launched by ``aclk`` in shift mode. The 1.1 file held ``scan_en`` at 1 on the port. OpenSTA then passes no rising edge through an ASAP7 clock gate. The gate's only rise arc has no condition, and the timer treats it as the default arc and drops it once one of the conditional fall arcs between the same pins is known to be on, which happens with ENA or SE held at 1. Read alone with the platform's libraries, that file left the registers behind the 44 clock gates untimed and started ``aclk`` at its gate with no latency, so ``scan_out[5]`` to ``scan_out[7]`` read 8.04, 7.91 and 7.11 ps short of hold at SS although the block has no such miss (sign-off met shift hold with +12.9 ps at worst, FF). The 1.1.1 file holds ``scan_en`` at 1 on the SE pins of the 4,290 scan flops and leaves the gates' SE pins free, since ``scan_en`` drives nothing else. Every gate then passes ``clk`` through its own clock arc, as it does in shift, and every scan port is timed. Read alone in OpenSTA it gives ``scan_out[5]`` to ``scan_out[7]`` +149.7 to +150.6 ps of hold at SS (+68.9 to +70.1 ps at FF), and its worst port slack in shift is +16.81, +17.22 and +13.96 ps at SS, TT and FF, each equal to flat timing within 0.01 ps. This was chosen over a new stitch because the miss lay in how the timer reads the gate, not in the layout, and a new stitch would have left the gated registers untimed. If your chip-level shift analysis holds the SoC's scan enable at 1 on a net that reaches the block's ``scan_en``, the timer stops the clock at the gates again: hold it at the block's scan flops as the view does, or make the gates' clock arcs unconditional. The shift SDC of release 1.0 (``views/bevp_shift.sdc``) holds ``scan_en`` at the port in the same way. Read alone, it leaves 315 port checks at each corner without a path (among them ``result_data``, ``result_cell`` and ten of the 16 scan ports) and reads ``scan_in[0]`` setup 100 to 158 ps short of flat timing, with no negative slack. It is frozen with release 1.0.

Hand-off note
-------------

All figures in this section come from run ``release-1`` (commit 1b9191e): its final database and extracted parasitics (``6_final.odb`` and ``6_final.spef`` of the ECO stage), one corner per session, with 5% OCV and the specification's uncertainties. ``make clock-handoff`` measures them at SS, TT and FF. The TT corner uses the platform's TC NLDM libraries.

Slack of the ``stall_enable`` group, the paths from the registered stall to every clock-gate enable:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Check
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - Setup
     - +445.6
     - +580.6
     - +649.1
   * - Hold
     - +135.3
     - +93.3
     - +68.7

Insertion delay from the ``clk`` pin, as the late arrival with the 5% derate, which is the measure held to the specification's limits of 350 ps (``clk``) and 420 ps (``aclk``). No SRAM is clocked by ``aclk``. The SRAM figures are estimates, because the SRAM clock pins load the tree as their typical-only view states.

.. list-table::
   :header-rows: 1
   :widths: 28 8 21 21 22

   * - Sinks
     - Count
     - SS min / max / mean (ps)
     - TT min / max / mean (ps)
     - FF min / max / mean (ps)
   * - ``clk`` to flops
     - 4,235
     - 187.0 / 287.6 / 233.8
     - 144.7 / 231.7 / 182.3
     - 121.1 / 203.8 / 155.1
   * - ``clk`` to SRAM clock pins (estimate)
     - 9
     - 208.0 / 238.7 / 229.5
     - 157.1 / 188.6 / 179.9
     - 130.0 / 162.3 / 153.8
   * - ``aclk`` to flops
     - 54
     - 236.3 / 241.8 / 238.7
     - 181.3 / 186.7 / 183.7
     - 152.2 / 157.7 / 154.6

The port budgets count from the mean arrival over a clock's flops. Every arrival in the next two tables is taken midway between the early and the late arrival, as the sign-off takes it. The skew at the port registers is the largest distance of a port register from that mean. The sign-off holds it to 5% of the period (46.9 ps for ``clk``) over the registers of every port, the scan ports included.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - ``clk``, mean over 4,235 flops
     - 217.6
     - 169.8
     - 144.6
   * - ``clk``, skew at the 703 functional port registers
     - 15.2
     - 14.3
     - 15.0
   * - ``clk``, skew with the scan ports (714 registers)
     - 31.8
     - 28.8
     - 28.3
   * - ``aclk``, mean over 54 flops
     - 222.3
     - 171.3
     - 144.3
   * - ``aclk``, skew at the 49 AXI4-Lite port registers
     - 2.7
     - 2.7
     - 2.8

The latest port register is a scan chain end in the gather stage (``u_gather.gen_lane[1].feature_q[15]``), 31.8 ps after the mean at SS and 15.1 ps inside the bar. The sign-off run of ``release-1`` reads 31.8, 28.8 and 28.3 ps for ``clk``. For ``aclk`` it reads 2.4 ps at SS, because its mean also counts the scan lockup latch (55 clock pins).

The SoC's clock tree must balance the registers of the DMA and the NoC port that face the block against the block's mean flop arrival, not against its ``clk`` pin. Give the ``clk`` pin an insertion delay of 217.6 ps at SS (169.8 ps at TT, 144.6 ps at FF) in your clock tree tool, so that the tree reaches the pin that much earlier than the neighbors' flops. The mean arrival at the port registers of each interface shows how far each side sits from that reference:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 16 16 16

   * - Ports
     - Clock
     - Registers
     - SS mean (ps)
     - TT mean (ps)
     - FF mean (ps)
   * - ``fill_*``
     - ``clk``
     - 143
     - 214.2
     - 167.3
     - 141.5
   * - ``list_*``
     - ``clk``
     - 265
     - 215.4
     - 169.3
     - 144.5
   * - ``result_*``
     - ``clk``
     - 297
     - 222.6
     - 172.9
     - 146.4
   * - ``aclk_phase``
     - ``clk``
     - 1
     - 219.9
     - 170.8
     - 144.1
   * - ``s_axi_*``
     - ``aclk``
     - 49
     - 222.0
     - 171.0
     - 144.0

At SS the port registers of ``fill`` arrive 3.4 ps before the mean, those of ``list`` 2.2 ps before and those of ``result`` 5.0 ps after it. The sign-off timed every port path with these arrivals against budgets counted from the mean, so the difference is already inside its slack figures.

These figures were taken on the routed database, not on the views in ``views/``.

Release 1.2 hand-off note
-------------------------

Release 1.2 is the 1,200 MHz speed grade of interface revision 2. You supply ``clk`` at 833 ps, and ``aclk`` runs at 1,666 ps. The outline, the pins and their layers are those of release 1.0, so ``views/bevp.lef`` stands unchanged in your floorplan, and the 1.2 build rebuilds it byte for byte. Take the new Liberty views ``views/sg1200/bevp_{ss,tt,ff}.lib`` with their early models ``views/sg1200/bevp_{ss,tt,ff}_early.lib``, the hand-off constraints ``views/sg1200/bevp_func.sdc`` and ``bevp_shift.sdc``, and the GDS, netlist and SPEF that ``make sg1200-views`` writes into ``build/sg1200/flow/views``. The port budgets keep their share of the period: fill 373 ps, list 333 ps, result 417 ps, AXI4-Lite 666 ps of 1,666, and 40% of the period for ``aclk_phase`` and the scan ports.

Read each corner's timing model for the late (setup) analysis and its early model for the early (hold) analysis, in OpenSTA ``read_liberty -max views/sg1200/bevp_ss.lib`` and ``read_liberty -min views/sg1200/bevp_ss_early.lib`` after the cell libraries. A Liberty gives an output one clock-to-output table, from the block's late analysis; the early model moves each table by the early arrival less the late one, measured on the extracted block at the output's own load (8 to 48 ps earlier, the most at SS). Timed with the timing model alone, output hold reads up to 17 ps optimistic at SS (``fill_ready``, whose path has a hold buffer). With both models the views check found every output's hold within 1.5 to 8.8 ps of flat timing, on the safe side; output setup reads up to 13.8 ps optimistic at SS in both, because the models assume an ideal clock edge at the ``clk`` pin, so leave that much margin on the outputs' setup at the top. The input setup and hold arcs are the same in both models.

The figures below come from the final database of release 1.2 with its extracted parasitics, one corner per session: ``make sg1200-clock-handoff`` measured them in the development run ``sg-a2`` (commit e9ac9d6) and again in the release run ``release-1.2`` (commit 969fb81), whose final database is byte for byte the same.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - ``stall_enable`` setup slack
     - +318.3
     - +461.1
     - +528.2
   * - ``stall_enable`` hold slack
     - +119.7
     - +79.0
     - +55.6
   * - ``clk`` insertion to flops, max (limit 350)
     - 264.5
     - 210.9
     - 182.6
   * - ``clk`` insertion to SRAM clock pins, max (estimate)
     - 243.8
     - 193.4
     - 166.9
   * - ``aclk`` insertion to flops, max (limit 420)
     - 232.6
     - 179.8
     - 151.9
   * - ``clk`` mean over 4,237 flops (give this to your clock tree tool as the pin's insertion delay)
     - 209.4
     - 164.7
     - 141.5
   * - Skew at the 716 ``clk`` port registers, scan ports included (bar 41.7)
     - 36.9
     - 31.3
     - 27.2
   * - ``aclk`` mean over 57 flops
     - 214.2
     - 165.6
     - 139.7

The setup slack of the block at SS is +0.03 ps, so the block leaves no margin beyond the specification's 28 ps of uncertainty and 5% OCV. The worst paths are the SRAM reads into the gather weight registers. Hold at FF is +14.2 ps.

Release 1.3 hand-off note
-------------------------

Release 1.3 is release 1.2 built again with spare cells, the same function (interface revision 2) at the same clocks, in the same outline and with the same pins. ``views/bevp.lef`` stays unchanged in your floorplan, and the 1.3 build rebuilds it byte for byte. Take ``views/r13/bevp_{ss,tt,ff}.lib`` with their early models ``views/r13/bevp_{ss,tt,ff}_early.lib``, the hand-off constraints ``views/r13/bevp_func.sdc`` and ``bevp_shift.sdc``, and the GDS, netlist and SPEF that ``make r13-views`` writes into ``build/r13/flow/views``. The port budgets are those of release 1.2.

The 1.3 models model the ``clk`` pin. Its capacitance is that of the extracted clock net, and each clock-to-output table is indexed by the transition at ``clk``, so you no longer leave the 13.8 ps of output setup margin that release 1.2 asked for. Against flat timing with the limits' ``clk`` driver and output load, every output's setup and hold reads at most 2 ps optimistic at SS, TT and FF in the views check (``make r13-check-views``). Read each corner's timing model for the late analysis and its early model for the early analysis, as for release 1.2.

Each of the 52 spare clusters holds 12 cells (``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``AO21x1``, ``OA21x2``, ``AO22x1``, ``XOR2xp5``, two ``SDFHx1`` and a ``TIELOx1``). Every input is on the cluster's tie, every output is open, and the spare flops are not on a chain and draw no clock power. ``spares.tsv`` in the 1.3 results folder lists them. A fix in the metal can use them for the control logic, the ``aclk`` registers, the AXI4-Lite port, the skid buffer and the stall group, and a spare 20 um away costs about 55 ps at SS, as the specification derives.

The figures below are those of run ``r13-c`` (``make r13-clock-handoff``, one corner per session, extracted parasitics).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - ``stall_enable`` setup slack
     - +303.1
     - +444.1
     - +524.3
   * - ``stall_enable`` hold slack
     - +138.0
     - +98.9
     - +75.6
   * - ``clk`` insertion to flops, max (limit 350)
     - 256.8
     - 205.9
     - 180.8
   * - ``clk`` insertion to SRAM clock pins, max (estimate)
     - 249.2
     - 198.7
     - 172.2
   * - ``aclk`` insertion to flops, max (limit 420)
     - 231.7
     - 178.5
     - 150.2
   * - ``clk`` mean over 4,246 sinks (give this to your clock tree tool as the pin's insertion delay)
     - 223.2
     - 174.2
     - 148.8
   * - ``aclk`` mean over 57 flops
     - 230.8
     - 177.4
     - 149.0

The setup slack of the block at SS is +6.5 ps and hold at FF is +14.3 ps in sign-off. The worst setup paths are the partial sums, from the gather feature registers into the channel multipliers.

Release 1.3.1 hand-off note
---------------------------

Release 1.3.1 is interface revision 3 (ID 0x4256_0n03, SLVERR on unmapped AXI4-Lite addresses) made in the metal and via masks of release 1.3. It is signed off: ``signoff run signoff/bevp_eco2.toml --release`` gave SIGNOFF PASS at commit 3356d5c in the release run ``release-1.3.1`` (``runs/eco2.rst``), with the base layers, pins and outline of 1.3 frozen and no cell added, removed, moved or resized. Every cell, the fill included, is that of 1.3 in its place, and the outline, pins and ``views/bevp.lef`` are unchanged. Take ``views/eco2/bevp_{ss,tt,ff}.lib`` with their early models, ``views/eco2/bevp_func.sdc`` and ``bevp_shift.sdc``, and the GDS, netlist and SPEF that ``make eco2-views`` writes into ``build/r13/flow/views-eco2``.

If you already hold the 1.3 masks, 1.3.1 needs 11 new ones: M1 to M6 and V1 to V5. M1 changes only by the enclosures of the new vias on cell pins (243 shapes), and every layer below M1, V0 included, is unchanged, as are V6 to V8 and M7 to M9. ``make eco2-masks`` gives the count of changed shapes on each mask.

Only ``s_axi_rresp[1]``, ``s_axi_bresp[1]`` and the ID read change at the ports. ``s_axi_rresp[1]`` is driven by a spare ``BUFx2`` and ``s_axi_bresp[1]`` by a spare ``INVx2``, where 1.3 had a tie cell. ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` stay tied low. In scan, chain 0 now holds 537 flops with the new ``write_unmapped_q`` flop (``spare_1_sdfhx1``) in its ``aclk`` stretch, and the chains still differ by one flop at most, so your pattern set needs the new chain length.

Revision 3 used 20 spare gates and one spare flop of clusters 0, 1, 2 and 9 at the south edge (``runs/eco2-spares.png``). 603 spares are left for the next fix: 500 gates and 103 flops in 52 clusters, of which clusters 3 to 8 and 10 to 51 are untouched and clusters 0, 1, 2 and 9 keep their XOR2 at least.

Release 1.4 hand-off note
-------------------------

Release 1.4 is interface revision 3 built afresh with the flow, settings and spare clusters of release 1.3, at the same clocks, in the same outline and with the same pins, so ``views/bevp.lef`` is unchanged. Take ``views/r14/bevp_{ss,tt,ff}.lib`` with their early models, ``views/r14/bevp_func.sdc`` and ``bevp_shift.sdc``, and the GDS, netlist and SPEF that ``make r14-views`` writes into ``build/r14/flow/views``. It is a new layout, so every mask is new against 1.3.1.

Release 1.4 repairs the register port. Release 1.3.1 (and every release before it) treated the edge after its readies rose as a handshake without looking at the valids. A master that is reset by ``s_axi_aresetn`` withdraws its valids, and if that happened after the readies rose, the block still answered with ``s_axi_bvalid`` or ``s_axi_rvalid`` and performed the write, so that a cell closing before the register logic took its reset could use a SHIFT or CONTROL value that was never transferred. Release 1.4 acts only on the handshake. If your system can reset the AXI4-Lite master apart from the block on 1.3.1, write SHIFT and CONTROL again after such a reset.

Release 1.4 is commit e9a791c, judged in the release run ``release-1.4`` on the final database of run ``r14-a`` (``runs/r14.rst``). Setup at SS is +1.3 ps and hold at FF +12.3 ps. Insertion at SS is 262.5 ps on ``clk`` (mean 229.7 ps) and 220.0 ps on ``aclk``, and skew at the port registers is 19.7 ps. The skid buffer's three clock gates each have a delay buffer in front of them, which brings its registers to the port reference. Every AXI4-Lite input shows 23.04 ps of hold in the FF Liberty view (37.52 ps flat), and every output reads within 0.10 ps of flat timing on the safe side. One input reads pessimistic: the SS view gives ``result_ready`` -8.7 ps of setup against its 417 ps budget where flat timing gives +1.3 ps, so take 9 ps more of that budget outside the block or time the result port flat. The spare clusters hold 600 cells (80.9 um²) in 50 clusters, and every scan chain holds 537 flops.

The block is not signed off, because the rate target is missed on random and near-field lists (Known limits).

