Change 1.1 as an ECO
====================

Change 1.1 adds CONTROL.RELU (interface revision 2) and hold margin at the AXI4-Lite inputs to the final database of release 1.0. The ECO stage (``make eco1``) starts from ``eco/6_final.odb`` of the 1.0 flow, its SDC and its SPEF, and runs in flow variant ``eco1``:

1. ``eco/cones.py`` reads the 1.0 synthesis netlist and that of the patched RTL (same settings, flow variant ``eco1``) and writes the fan-in cones of the registers named in ``eco/eco1_registers.txt``, by register name. Synthesis maps unchanged logic differently between the two runs (the three registers that Yosys leaves unnamed have other input gates, for one), so the registers to copy are listed and the sign-off's equivalence check proves the rest. The list holds the 128 output data registers, the 32 read data registers and the five new registers: 165 registers, 634 gates.
2. ``eco/eco1_patch.tcl`` adds delay cells after the port buffer of each timed AXI4-Lite input until its hold slack at FF has risen by 12 ps, creates the new registers as scan flops on the leaf clock net of a register of the same clock gate, copies the gates, rewires the 165 register inputs, removes the 700 gates that then drive nothing, stitches the new flops and routes the touched nets incrementally with every released cell locked.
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

@@DEV5@@
