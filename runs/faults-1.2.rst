Faults fixed ahead of release 1.2
=================================

Three faults in the scripts that releases 1.0 and 1.1 share were fixed before the 1.2 build. Two are in the electrical ECO (``flow/eco.tcl``), which the 1.1 ECO stage had worked round, and one is in the clock report (``scripts/clock_report.tcl``), whose figures go into the hand-off note. No flow stage was rebuilt. The ECO was run in a standalone openroad session with the flow's settings, on copies of the ECO inputs of the 1.0 build (``eco/5_9_eco_in.odb``, the routed block) and of the 1.1 build (``eco1/5_9_eco_in.odb``, after the functional stage), and the script was cut short after the first round's hold repair. The clock report was run on the final databases of both builds with their SPEF. Each fix was run with the old and the new script on the same input.

Clock leaf split
----------------

The split of slow clock leaves stopped with the error that ended run ``eco1-dev-1``. It was repeated with the limit lowered to 47 ps in a copy of the old script, on the 1.1 input (the message keeps the fixed 60 ps)::

  eco: 2 clock nets with a register clock pin over 60 ps
  Error: eco.tcl, 147 invalid command name "NULL"

The step has two causes of a NULL handle. The 1.1 ECO runs on the final database of 1.0, which already holds ``eco_clock_split_0`` and its net from the 1.0 split, and ``odb::dbInst_create`` returns NULL for a name that is taken. The next call on the copy then fails. This is what stopped ``eco1-dev-1``, whose slow latch sat on ``clknet_leaf_30_bevp_clk_regs_net``, a leaf driven by a ``BUFx12``. The second cause is in the 1.0 block itself. The nine SRAM clock pins are driven directly by their own ``ICGx5`` clock gates (on ``u_depth0.bank_clk``, ``u_list_ram.ram_clk`` and the like), at 44.9 to 46.4 ps at SS. The step took pin ``A`` of the driver, which a clock gate does not have, so any SRAM pin over the limit stopped it. With the limit at 45 ps on the 1.0 input, the first leaf in the list is ``u_depth0.bank_clk`` and the old script stops at the same line. A leaf driven by a port, with no driving cell, would have failed on ``getFirstOutput`` in the same way.

Each copy now takes the first free name of the form ``eco_clock_split_N``. Only a leaf driven by a buffer or an inverter is split. A leaf driven by a port or by any other cell, or with one sink, is reported and left as it is, because a copy of a clock gate would take its sinks off a clock generated at that gate. ``BEVP_ECO_CLOCK_SLEW`` lowers the 60 ps limit for such trials. The new script on the 1.1 input at 47 ps::

  eco: 2 clock nets with a register clock pin over 47 ps
  eco: clknet_4_4_0_u_gather.gen_lane\[2\].u_feature_gate.gated_clk split, 4 of 8 sinks to eco_clock_split_1
  eco: clknet_4_13_0_u_gather.gen_lane\[3\].u_feature_gate.gated_clk split, 4 of 8 sinks to eco_clock_split_2

At 45 ps on the 1.0 input it splits the same two leaves and the 1.0 leaf (to ``eco_clock_split_0`` to ``_2``) and reports the eight SRAM leaves over that limit, for example ``eco: u_depth0.bank_clk not split, its driver u_depth0.u_gate.u_icg (ICGx5_ASAP7_75t_SL) is not a buffer or an inverter``.

Hold repair in front of dont_touch cells
----------------------------------------

The installed OpenROAD leaves every dont_touch load out of a hold buffer's loads, and stops when none is left. Run ``eco1-dev-2`` stopped so, and the 1.1 ECO worked round it by handing the database on without the marks of the released cells. To repeat it, the 56 cells that end a hold path under 15 ps were marked dont_touch on a copy of the 1.1 input, just before the first hold repair. The old script::

  [INFO RSZ-0046] Found 57 endpoints with hold violations.
  [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
  [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_requant.g_saturate\[10\].value\[8\]$_DFF_P_/QN'.
  Error: eco.tcl, 245 RSZ-3009

This is the driver that stopped ``eco1-dev-3`` and ``eco1-dev-4``. The line number is that of the round loop in the shortened script. Before the hold repair, the ECO now lists the inputs of dont_touch cells. The kept inputs of a net whose hold slack is under the repair margin (15 ps) move behind a new buffer (``eco_kept_buffer_N``, ``BUFx2_ASAP7_75t_R``), which the repair can pad on its input. Odb refuses to move a pin of a dont_touch cell (``ODB-0370``), so the mark is lifted for the move and set again. Every net that then feeds only dont_touch cells is marked dont_touch for the repair, which never buffers such a net and pads the path further upstream instead. Those marks are taken off after the repair, and every kept input still under 10 ps is printed. The new script on the same marked input::

  eco: round 1, eco_kept_buffer_0 on _05931_ for 1 dont_touch pins
  ...
  eco: round 1, eco_kept_buffer_50 on eco1_net_607 for 1 dont_touch pins
  [INFO RSZ-0046] Found 37 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 74 hold buffers.
  eco: round 1, worst hold slack -34.8 ps before, 13.4 ps after

It put 51 buffers in front of 57 kept inputs, and no kept input was left under 10 ps. Worst setup stayed at 7.5 ps, on estimated wires before routing.

Same decisions for 1.0 and 1.1
------------------------------

Both fixes leave the runs of 1.0 and 1.1 as they were. The 1.0 input holds no dont_touch mark, so the new hold code finds no kept input and runs the same ``repair_timing -hold -hold_margin 15 -verbose``. Its one slow leaf (73.6 ps at SS) is driven by a ``BUFx24`` with eight sinks, and no ``eco_clock_split`` name is taken, so it is split to ``eco_clock_split_0`` by the same calls as before. The 1.1 input has no clock pin over 60 ps. Its only dont_touch cells are the 37 AXI4-Lite delay cells, whose inputs had at least 27.5 ps of hold slack before the repair (``eco1_hold_s_axi_araddr_4__0/A``), so no buffer is added. Their 37 input nets feed nothing else and are held out of the repair. On such a net the old repair either found no failing load or stopped with RSZ-3009, and the 1.1 run did not stop, so the marks change nothing. ``setDoNotTouch`` only sets a flag, and it is cleared again before legalization.

On both inputs, the old and the new script wrote byte-identical databases after the first round's hold repair, and the new script printed the same ``eco:`` and repair lines as the logs of the 1.0 and 1.1 builds (``eco: round 1, worst hold slack 4.3 ps before, 12.5 ps after`` and ``-34.8 ps before, 15.0 ps after``).

Clock report timing
-------------------

On the final database of 1.0, the clock report printed ``setup  worst slack     -8.4 ps`` at SS, where sign-off gives +7.475 ps. The SDC takes the register nearest the mean clock arrival as the reference pin of every port delay (``at_mean_arrival``), and the report read the SPEF only after the SDC, so that choice was made on unannotated clock wires. At SS it fell on ``u_gather.gen_lane[0].feature_q[64]``, a gated register whose clock arrives at 266.3 ps (late) against a mean of 217.6 ps, and the ``result_ready`` paths to ``u_result.middle_q`` lost about 33 ps of setup. Sign-off reads the SPEF first and chose ``u_list.input_word[1][59]``, which arrives at 217.6 ps. The scan case analysis, the libraries, the derates and the parasitics were not the cause. The report already held ``scan_mode`` and ``scan_en`` at 0 in mode ``func``, and the SPEF of the final database equals the one that sign-off extracts, apart from its date line.

The report now reads the SPEF before the SDC and again after it, as sign-off does. It now picks the same reference pins as sign-off (``u_list.input_word[1][59]`` for ``clk``, ``u_regs.s_axi_rdata[21]`` for ``aclk`` at SS), and its slacks equal those of sign-off to the femtosecond. The sign-off figures are from the timing reports of run ``release-1.1.1``.

.. list-table::
   :header-rows: 1

   * - Release, corner
     - Setup, before
     - Setup, after
     - Setup, sign-off
     - Hold, before
     - Hold, after
     - Hold, sign-off
   * - 1.0, SS
     - -8.416 ps
     - 7.475 ps
     - 7.475 ps
     - 33.984 ps
     - 17.504 ps
     - 17.504 ps
   * - 1.0, TT
     - 91.007 ps
     - 113.209 ps
     - 113.209 ps
     - 22.543 ps
     - 17.065 ps
     - 17.065 ps
   * - 1.0, FF
     - 158.505 ps
     - 154.529 ps
     - 154.529 ps
     - 11.321 ps
     - 12.380 ps
     - 12.380 ps
   * - 1.1, SS
     - -8.692 ps
     - 7.461 ps
     - 7.461 ps
     - 33.909 ps
     - 16.813 ps
     - 16.813 ps
   * - 1.1, TT
     - 90.829 ps
     - 111.846 ps
     - 111.846 ps
     - 22.491 ps
     - 17.213 ps
     - 17.213 ps
   * - 1.1, FF
     - 158.854 ps
     - 154.861 ps
     - 154.861 ps
     - 11.488 ps
     - 12.934 ps
     - 12.934 ps

The ``stall_enable`` group has no port in its paths, so its slacks did not move and already matched sign-off: setup 445.6 ps at SS and 649.1 ps at FF, hold 135.3 ps at SS and 68.7 ps at FF for 1.0 (1.1: 445.4, 649.0, 135.3 and 68.7 ps). The insertion delays and every skew row are unchanged at every corner for both releases, so the figures that the README and the integration notes quote stand. ``make clock-handoff`` passed at SS, TT and FF on the 1.0 final database with the lines above, and ``make clock-handoff-bad`` printed ``clock_report: FAIL at the typical corner`` and ``clock-handoff-bad: failed as expected``. Both ran with a scratch work folder, so that nothing was written into the build. At the clock-tree stage (``4_cts.odb``, estimated parasitics) the report prints the same lines as before.

Not checked
-----------

No full ECO was run, so routing, extraction and the second round were not run with the new script. The kept-cell trial is a stand-in on the 1.1 input and not a real run with marked cells. A kept input that starts above the 15 ps margin on a net that also feeds free cells, and falls under it while the repair buffers those cells, would still stop the repair. None did in the trial. A slow leaf driven by a clock gate is reported but not repaired. ``make clock-report`` at the clock-tree stage, which estimates parasitics from placement, still sources the SDC first, because the estimate needs the clocks. Sign-off does not time that stage.
