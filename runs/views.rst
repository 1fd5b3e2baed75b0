Hand-off views
==============

The hand-off views of run ``full-2-eco`` (commit ed5f694, the ECO database that gave SIGNOFF PASS) were built by ``make views`` from a copy of that run's ECO results, with ``BEVP_VIEWS_IN`` and ``BEVP_VIEWS_OUT`` pointing at the copy, and checked by ``make check-views``. Three openroad sessions ran at a time, with one thread each. ``make views`` took 4.0 minutes, ``make check-views`` 3.7 minutes and ``make check-views-bad`` 1.5 minutes.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - How it is made
   * - ``bevp.gds``, ``bevp.v``
     - Copies of the ECO stage's ``6_final.gds`` and ``6_final.v``
   * - ``bevp_ss.spef``, ``bevp_tt.spef``, ``bevp_ff.spef``
     - One extraction with the platform's rules and the flow's via resistances. The rules hold one process corner, so the three files are the same extraction. It equals the flow's ``6_final.spef`` except for the date line.
   * - ``bevp.lef``
     - Pins as placed, from ``write_abstract_lef``, with obstructions on M1 to M7 over the whole die
   * - ``bevp_ss.lib``, ``bevp_tt.lib``, ``bevp_ff.lib``
     - ``write_timing_model``, one corner a session, with the check arcs of the inputs taken again with OCV
   * - ``bevp_func.sdc``, ``bevp_shift.sdc``
     - Clocks, budgets, drivers, loads and exceptions of each mode, with the clock arrivals of sign-off as numbers

The LEF, the three Liberty files and the two SDC files are committed in ``views/``. A rebuild gave the same six files byte for byte. The sign-off check ``rebuilt``, run alone on a copy of the configuration with ``[[rebuilt]]`` entries for the six files, passed all six. The LEF and the SDC files were equal, and no entry of the Liberty files differed.

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` puts one obstruction on every layer that holds a shape, up to the outermost shape. On this block that stops 0.37 um short of the north edge (y = 166.757 um against 167.130 um), so the SoC could route a signal along the north edge inside the outline, and it also covers M8 and M9, where the SoC's grid must pass over the block. ``flow/views_lef.tcl`` replaces those obstructions with one rectangle over the whole die on each of M1 to M7 and leaves M8 and M9 to the supply pins.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``check_abstract.py`` item
     - Writer's abstract
     - ``views/bevp.lef``
   * - Size, signal pins, supply pins
     - pass
     - pass
   * - M1 to M7 obstructed over the die
     - fail, 7 layers
     - pass
   * - M8 and M9 free of obstructions
     - fail, 2 layers
     - pass

The check's lines on ``views/bevp.lef``::

  PASS size equals the frozen die: 216.108 x 167.130 um
  NOTE 148 pins on the east edge on M4
  NOTE 128 pins on the south edge on M5
  NOTE 207 pins on the west edge on M4
  PASS every RTL port has one pin on its side and layer: 483 of 483
  PASS no pin outside the RTL
  PASS VDD only on M8 and M9: M8 M9
  PASS VSS only on M8 and M9: M8 M9
  PASS M1 obstructed over the whole die: 1 rectangles
  PASS M9 free for the SoC's grid: 0 rectangles
  check_abstract: PASS, 0 failures

With ``fill_valid`` moved to the east edge (``make check-views-bad``)::

  FAIL pin fill_valid: at (215.916, 164.64, 216.108, 164.664), not on the west edge (planned west M4)
  FAIL every RTL port has one pin on its side and layer: 482 of 483
  check_abstract: FAIL, 2 failures

Timing models
-------------

A first model, written from the project's SDC with the driving cell taken off ``clk`` only, disagreed with flat timing on every interface at SS and had no arcs at all on the AXI4-Lite ports:

- ``write_timing_model`` relates arcs only to clocks defined on ports. ``aclk`` is a generated clock on its gate's output, so its 65 inputs and 41 outputs got none. The model is now written with ``aclk`` left out, so ``clk`` reaches those registers through the gate with the same latency, and their arcs count from ``clk`` rising edges.
- The data inputs' driving cells went into the setup and hold arcs, and the wrapper's drivers counted again. Every driver is now left out, and the same holds for the loads, since a load set after the parasitics is timed wrongly until they are read again. The output tables of that model counted the 10 fF load twice (27 ps at SS).
- ``write_timing_model`` sets the derates aside, so the setup and hold arcs of the inputs were nominal. They are now taken again from the slack at each input with the derates in place, which adds 9.9 to 26.3 ps at SS, 7.9 to 20.3 ps at TT and 6.8 to 18.2 ps at FF to the 984 check arcs.

The wrapper times the block from its Liberty with the specification's budgets, counted from the same reference register as flat timing, a ``BUFx4_ASAP7_75t_L`` on every input including ``clk``, 10 fF on every output and 5% OCV. The AXI4-Lite ports are timed on ``clk`` with a two-cycle window, as ``aclk_phase`` marks it. Slack in ps at SS:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Interface and check
     - Flat timing
     - First model
     - ``views/bevp_ss.lib``
   * - Fill inputs, setup
     - 39.9
     - 53.0
     - 41.8
   * - Fill inputs, hold
     - 41.4
     - 63.4
     - 42.3
   * - Fill outputs, setup
     - 268.5
     - 246.2
     - 277.0
   * - Fill outputs, hold
     - 176.9
     - 211.1
     - 188.5
   * - Result inputs, setup
     - 13.3
     - 27.6
     - 13.2
   * - Result inputs, hold
     - 124.5
     - 153.7
     - 127.5
   * - AXI4-Lite inputs, setup
     - 770.8
     - no arc
     - 745.2
   * - AXI4-Lite inputs, hold
     - 32.8
     - no arc
     - 13.4

Flat timing here is the final netlist with its SPEF and the project's SDC in mode ``func``, one corner a session. It gives the same slack as sign-off's own timing of run ``full-2-eco`` on 63 of the 66 interface checks. The other three are the hold of ``result_ready``, where sign-off's report lists each endpoint's worst path only and flat timing finds a path from the port 15.2 ps (SS), 5.8 ps (TT) and 2.3 ps (FF) worse.

Agreement at every corner, slack in ps:

.. list-table::
   :header-rows: 1
   :widths: 28 8 16 16 16 16

   * - Interface
     - Corner
     - Setup, flat
     - Setup, Liberty
     - Hold, flat
     - Hold, Liberty
   * - Fill inputs
     - SS
     - 39.9
     - 41.8
     - 41.4
     - 42.3
   * - Fill inputs
     - TT
     - 153.7
     - 156.2
     - 20.9
     - 19.7
   * - Fill inputs
     - FF
     - 207.6
     - 209.8
     - 8.7
     - 6.6
   * - Fill outputs
     - SS
     - 268.5
     - 277.0
     - 176.9
     - 188.4
   * - Fill outputs
     - TT
     - 334.6
     - 338.9
     - 126.8
     - 136.7
   * - Fill outputs
     - FF
     - 369.9
     - 372.6
     - 95.1
     - 102.9
   * - List inputs
     - SS
     - 64.5
     - 67.4
     - 32.3
     - 33.3
   * - List inputs
     - TT
     - 190.8
     - 193.8
     - 15.7
     - 14.5
   * - List inputs
     - FF
     - 257.8
     - 260.2
     - 6.0
     - 4.6
   * - List outputs
     - SS
     - 358.9
     - 369.2
     - 131.6
     - 143.3
   * - List outputs
     - TT
     - 412.4
     - 418.3
     - 92.7
     - 101.9
   * - List outputs
     - FF
     - 442.8
     - 447.7
     - 69.6
     - 76.4
   * - Result inputs
     - SS
     - 13.3
     - 13.2
     - 124.5
     - 127.5
   * - Result inputs
     - TT
     - 96.0
     - 97.2
     - 87.6
     - 88.2
   * - Result inputs
     - FF
     - 133.8
     - 135.6
     - 59.9
     - 59.2
   * - Result outputs
     - SS
     - 249.6
     - 257.5
     - 86.8
     - 94.7
   * - Result outputs
     - TT
     - 309.6
     - 314.2
     - 57.7
     - 65.4
   * - Result outputs
     - FF
     - 342.9
     - 346.0
     - 40.1
     - 47.7
   * - AXI4-Lite inputs
     - SS
     - 770.8
     - 745.2
     - 32.8
     - 13.4
   * - AXI4-Lite inputs
     - TT
     - 874.8
     - 857.3
     - 19.5
     - 2.4
   * - AXI4-Lite inputs
     - FF
     - 931.2
     - 917.2
     - 9.7
     - -6.8
   * - AXI4-Lite outputs
     - SS
     - 815.1
     - 823.0
     - 103.5
     - 114.2
   * - AXI4-Lite outputs
     - TT
     - 902.2
     - 905.9
     - 70.0
     - 79.5
   * - AXI4-Lite outputs
     - FF
     - 953.9
     - 955.2
     - 50.2
     - 59.1
   * - ``aclk_phase`` outputs
     - SS
     - 405.7
     - 411.9
     - 101.9
     - 109.8
   * - ``aclk_phase`` outputs
     - TT
     - 446.7
     - 449.1
     - 69.2
     - 76.5
   * - ``aclk_phase`` outputs
     - FF
     - 470.5
     - 471.5
     - 49.7
     - 56.0
   * - Scan inputs
     - SS
     - 184.7
     - 184.2
     - 39.4
     - 40.9
   * - Scan inputs
     - TT
     - 300.5
     - 301.7
     - 26.9
     - 26.6
   * - Scan inputs
     - FF
     - 363.4
     - 365.6
     - 12.8
     - 11.4
   * - Scan outputs
     - SS
     - 230.1
     - 236.1
     - 129.1
     - 135.9
   * - Scan outputs
     - TT
     - 307.2
     - 309.4
     - 84.7
     - 91.7
   * - Scan outputs
     - FF
     - 352.5
     - 353.3
     - 58.9
     - 65.8

``check_timing_model.py`` passes a row when the Liberty is within 15 ps of flat timing, and marks it when the two differ by more than 3 ps. All 66 rows passed. Three kinds of difference remain:

- Inputs agree within 3.1 ps, except the AXI4-Lite inputs. Flat timing launches an input at the reference register's clock arrival and captures it at another register, and removes the pessimism of their common clock path. For ``aclk`` that path runs through the gate and its first buffer, and the credit is 23.9 ps at SS, 18.1 ps at TT and 15.4 ps at FF. The Liberty launches the port at its pin and can carry no such credit. Less the credit, the AXI4-Lite inputs agree within 4.5 ps.
- Output setup reads 0.8 to 10.3 ps better from the Liberty. Flat timing drives ``clk`` through the extracted clk net, and the driving cell's late delay there is 29.1 ps at SS. In the wrapper the same cell drives the model's 13.4 fF pin in 21.1 ps. With the driving cell taken off ``clk`` in both, the output setup rows of the ``clk`` ports at SS agreed within 4.9 ps.
- Output hold reads 6.3 to 11.7 ps better from the Liberty. The model has one clock-to-output table an output, taken from the late analysis, and the SoC's early derate scales that. Flat timing's early analysis of the extracted nets counts less load (12.3 fF against 13.4 fF at the ``clk`` pin, 1.9 fF against 2.5 fF at the ``fill_ready`` flop output), so the early path is shorter than 95% of the late one. The Liberty is therefore optimistic for hold at the outputs by up to 11.7 ps at SS and 8.9 ps at FF. The smallest output hold is 40.1 ps at FF (``result_data``).

The AXI4-Lite inputs at FF hold by 9.7 ps in flat timing and by -6.8 ps from the Liberty::

  FF     axi in     hold      9.68   15.44    -6.78   -1.02  PASS
  NOTE FF axi in hold: -6.78 ps from the Liberty

The sign-off figure rests on the 15.4 ps credit of the shared ``aclk`` path, which comes only from counting the budget from a register inside the block. A chip-level run with the Liberty views will show this path 6.8 ps short at FF unless the SoC's AXI4-Lite master holds its outputs that much past the block's mean ``aclk`` arrival.

With the SS Liberty's ``result_ready`` arcs 30 ps later and the fill budget of the hand-off SDC at 400 ps (``make check-views-bad``)::

  FAIL hand-off SDC SS fill in setup: 59.91 against 39.92
  SS     result in  setup    13.31    0.00   -16.77  -30.08  FAIL
  SS     result in  hold    124.46    0.00    97.52  -26.94  FAIL
  check_timing_model: FAIL, 3 failures

Hand-off constraints
--------------------

The SDC files read in OpenSTA alone, with the final netlist and the SPEF of the corner, and ``bevp_corner`` set before reading. Each gives the port delays as the budget plus or minus the arrival at the register nearest the mean, late for ``-max`` and early for ``-min``, which is what the reference pin of sign-off's SDC gives. ``aclk``'s arrivals count from its gate output, because OpenSTA adds a generated clock's latency up to its pin to every delay on it. The clock of the ``clk`` reference register arrives at 222.85 ps late and 190.30 ps early at SS (mean over the flops 206.58 ps), 174.15 and 149.15 ps at TT (161.65 ps) and 148.95 and 127.91 ps at FF (138.43 ps).

In ``func``, the hand-off SDC gave the same slack as the project's SDC on all 66 interface checks at the three corners, within 0.01 ps. Its first attempt left out ``set_propagated_clock``, which the project's SDC gets from the sourced sign-off file ``sdc.tcl``, and read about 180 ps worse on the inputs. ``bevp_shift.sdc`` read without an error or a warning at SS.

Not checked
-----------

- The slacks of ``bevp_shift.sdc`` were not compared with the project's SDC. OpenSTA passes no clock through an ASAP7 clock gate whose SE is held at 1, so with the platform's libraries the registers behind the gates are untimed in shift, and the project's SDC then picks another reference register. Its arrivals are those of ``func``, which sign-off also found in shift.
- The Liberty views model mode ``func`` only. Their setup and hold arcs are single values, so they do not follow the slew at the pin, and they carry no power.
- The SPEF views share one extraction, since the platform has no rules for the other corners.
- The GDS and the netlist are copies of the signed-off files and were not checked again here. The LEF was not compared with the GDS, and it carries no antenna data.
- The views were not read by a chip-level flow. The wrapper stands in for one.

Views of run clean-5
--------------------

``make signoff`` of run ``clean-5`` (commit 04b48b1) built the views from its own ECO database and ran ``make check-views`` on them within ``make final-checks``. Both checks passed (``check_abstract: PASS, 0 failures`` and ``check_timing_model: PASS, 0 failures``), and the four hand-off SDC sessions read alone in OpenSTA. The LEF, the three Liberty files and the two SDC files of that run were committed in ``views/`` at commit fc68364, until those of ``clean-6`` replaced them at commit 1b9191e. From fc68364 every sign-off run rebuilt the LEF and the Liberty files and compared them under ``[[rebuilt]]``. The SDC files were not compared then, because their measured clock arrivals moved with each routing (by up to 0.63 ps between ``clean-4`` and ``clean-5``). Nor did the Liberty files repeat from one whole run to the next, until the flow put the placed database's free lists in order (see the record of the closure runs).

The Liberty views read every input within 4.8 ps of flat timing, and outputs from +2.1 to +13.1 ps against it, better on the whole for the reason given above. The AXI4-Lite inputs at FF hold by 16.6 ps flat, of which 15.4 ps is common-path credit, and by 0.9 ps in the Liberty view; in run ``full-2-eco`` the view read them 6.8 ps short. Slack in ps, flat timing with the credit taken out:

.. list-table::
   :header-rows: 1
   :widths: 28 8 16 16 16 16

   * - Interface
     - Corner
     - Setup, flat
     - Setup, Liberty
     - Hold, flat
     - Hold, Liberty
   * - Fill inputs
     - SS
     - 49.1
     - 48.4
     - 42.6
     - 47.1
   * - Fill inputs
     - TT
     - 152.1
     - 152.3
     - 24.9
     - 25.8
   * - Fill inputs
     - FF
     - 196.5
     - 197.1
     - 14.3
     - 13.6
   * - Fill outputs
     - SS
     - 266.6
     - 277.8
     - 178.4
     - 186.1
   * - Fill outputs
     - TT
     - 337.4
     - 343.7
     - 123.4
     - 130.2
   * - Fill outputs
     - FF
     - 377.8
     - 381.6
     - 89.6
     - 95.0
   * - List inputs
     - SS
     - 29.8
     - 29.1
     - 59.7
     - 63.2
   * - List inputs
     - TT
     - 164.6
     - 165.5
     - 31.1
     - 32.0
   * - List inputs
     - FF
     - 237.1
     - 238.8
     - 16.5
     - 15.8
   * - List outputs
     - SS
     - 361.0
     - 374.1
     - 132.2
     - 139.5
   * - List outputs
     - TT
     - 417.4
     - 425.5
     - 89.1
     - 94.9
   * - List outputs
     - FF
     - 451.0
     - 457.2
     - 63.6
     - 67.8
   * - Result inputs
     - SS
     - 22.9
     - 21.8
     - 115.0
     - 118.5
   * - Result inputs
     - TT
     - 111.3
     - 111.7
     - 75.8
     - 76.9
   * - Result inputs
     - FF
     - 156.0
     - 156.9
     - 49.3
     - 49.2
   * - Result outputs
     - SS
     - 236.3
     - 244.4
     - 102.7
     - 110.9
   * - Result outputs
     - TT
     - 302.0
     - 306.1
     - 68.7
     - 76.0
   * - Result outputs
     - FF
     - 340.6
     - 342.9
     - 48.8
     - 55.4
   * - AXI4-Lite inputs
     - SS
     - 690.8
     - 688.4
     - 19.4
     - 24.2
   * - AXI4-Lite inputs
     - TT
     - 825.5
     - 825.4
     - 9.3
     - 10.8
   * - AXI4-Lite inputs
     - FF
     - 897.1
     - 897.7
     - 1.1
     - 0.9
   * - AXI4-Lite outputs
     - SS
     - 810.6
     - 818.9
     - 100.8
     - 110.2
   * - AXI4-Lite outputs
     - TT
     - 897.9
     - 902.1
     - 67.9
     - 75.9
   * - AXI4-Lite outputs
     - FF
     - 949.3
     - 951.4
     - 48.5
     - 55.5
   * - ``aclk_phase``
     - SS
     - 396.6
     - 405.8
     - 107.3
     - 114.6
   * - ``aclk_phase``
     - TT
     - 440.8
     - 445.5
     - 72.0
     - 78.7
   * - ``aclk_phase``
     - FF
     - 467.6
     - 469.9
     - 51.0
     - 57.0
   * - Scan inputs
     - SS
     - 151.4
     - 150.0
     - 15.3
     - 19.8
   * - Scan inputs
     - TT
     - 278.8
     - 279.1
     - 16.2
     - 17.7
   * - Scan inputs
     - FF
     - 347.2
     - 348.4
     - 13.7
     - 13.8
   * - Scan outputs
     - SS
     - 162.2
     - 171.1
     - 138.3
     - 144.2
   * - Scan outputs
     - TT
     - 260.0
     - 264.5
     - 91.5
     - 97.5
   * - Scan outputs
     - FF
     - 318.7
     - 320.8
     - 65.0
     - 70.8

Views of run release-1
----------------------

``make signoff`` of run ``release-1`` (commit 1b9191e) built the views from its own ECO database and ran ``make check-views`` on them within ``make final-checks``, which took 8 minutes. Both checks passed (``check_abstract: PASS, 0 failures`` and ``check_timing_model: PASS, 0 failures``), and the four hand-off SDC sessions read alone in OpenSTA. The views committed in ``views/`` were built by run ``clean-6`` (commit a169e9c) from the same files; this run rebuilt all six (the LEF, the three Liberty files and the two SDC files) byte for byte, and its sign-off check ``rebuilt`` compared all six and passed.

The Liberty views read every input within 4.8 ps of flat timing, and outputs from +2.1 to +13.0 ps against it, better on the whole for the reason given above. The AXI4-Lite inputs at FF hold by 16.6 ps flat, of which 15.4 ps is common-path credit, and by 1.0 ps in the Liberty view; in run ``full-2-eco`` the view read them 6.8 ps short. Slack in ps, flat timing with the credit taken out:

.. list-table::
   :header-rows: 1
   :widths: 28 8 16 16 16 16

   * - Interface
     - Corner
     - Setup, flat
     - Setup, Liberty
     - Hold, flat
     - Hold, Liberty
   * - Fill inputs
     - SS
     - 41.6
     - 40.8
     - 42.9
     - 47.5
   * - Fill inputs
     - TT
     - 152.1
     - 152.4
     - 25.5
     - 26.3
   * - Fill inputs
     - FF
     - 199.4
     - 199.9
     - 14.0
     - 13.3
   * - Fill outputs
     - SS
     - 265.2
     - 276.5
     - 178.7
     - 186.2
   * - Fill outputs
     - TT
     - 336.4
     - 342.8
     - 123.0
     - 129.8
   * - Fill outputs
     - FF
     - 377.5
     - 381.3
     - 89.3
     - 94.7
   * - List inputs
     - SS
     - 31.1
     - 30.5
     - 58.2
     - 61.7
   * - List inputs
     - TT
     - 166.3
     - 167.2
     - 30.3
     - 31.1
   * - List inputs
     - FF
     - 238.5
     - 240.2
     - 16.3
     - 15.7
   * - List outputs
     - SS
     - 361.9
     - 374.9
     - 130.6
     - 138.0
   * - List outputs
     - TT
     - 418.0
     - 426.0
     - 87.5
     - 93.2
   * - List outputs
     - FF
     - 451.6
     - 457.8
     - 62.5
     - 66.5
   * - Result inputs
     - SS
     - 24.4
     - 23.3
     - 114.7
     - 118.2
   * - Result inputs
     - TT
     - 113.2
     - 113.6
     - 76.0
     - 77.1
   * - Result inputs
     - FF
     - 154.5
     - 155.5
     - 49.3
     - 49.2
   * - Result outputs
     - SS
     - 236.0
     - 244.2
     - 102.4
     - 110.6
   * - Result outputs
     - TT
     - 301.4
     - 305.6
     - 68.2
     - 75.5
   * - Result outputs
     - FF
     - 340.3
     - 342.6
     - 48.6
     - 55.3
   * - AXI4-Lite inputs
     - SS
     - 690.3
     - 687.9
     - 19.3
     - 24.0
   * - AXI4-Lite inputs
     - TT
     - 825.0
     - 824.9
     - 9.1
     - 10.6
   * - AXI4-Lite inputs
     - FF
     - 896.6
     - 897.2
     - 1.3
     - 1.0
   * - AXI4-Lite outputs
     - SS
     - 811.2
     - 819.5
     - 100.8
     - 110.2
   * - AXI4-Lite outputs
     - TT
     - 898.5
     - 902.7
     - 67.9
     - 75.9
   * - AXI4-Lite outputs
     - FF
     - 949.6
     - 951.8
     - 48.4
     - 55.4
   * - ``aclk_phase``
     - SS
     - 395.7
     - 404.8
     - 107.2
     - 114.5
   * - ``aclk_phase``
     - TT
     - 439.7
     - 444.4
     - 71.7
     - 78.3
   * - ``aclk_phase``
     - FF
     - 466.9
     - 469.2
     - 51.0
     - 57.0
   * - Scan inputs
     - SS
     - 151.8
     - 150.4
     - 17.5
     - 22.0
   * - Scan inputs
     - TT
     - 279.4
     - 279.7
     - 17.1
     - 18.9
   * - Scan inputs
     - FF
     - 347.4
     - 348.6
     - 13.8
     - 13.9
   * - Scan outputs
     - SS
     - 163.4
     - 172.3
     - 137.2
     - 143.2
   * - Scan outputs
     - TT
     - 261.0
     - 265.5
     - 90.5
     - 96.4
   * - Scan outputs
     - FF
     - 320.1
     - 322.2
     - 64.4
     - 70.2

Port-by-port check of the hand-off constraints
----------------------------------------------

``check_timing_model.py`` now times each hand-off SDC alone, in both modes and at SS, TT and FF, port bit by port bit, and compares every setup and hold slack with flat timing of the final database under the project's SDC in the same mode. A port check fails when the view shows negative slack, less slack than flat timing by more than the 15 ps allowed to the Liberty views, or no path where flat timing has one. A check with no path in either is listed in ``ports_MODE_CORNER.txt`` of the check folder and printed as a count. In shift mode the flat reference holds ``scan_en`` at the SE pins of the scan flops rather than at the port, so that OpenSTA passes ``clk`` through the open clock gates as the gates do. With ``scan_en`` held at the port, the rise arc of the ASAP7 clock gate, which is the Liberty's only rise arc and has no condition, is dropped as a default arc once the conditional fall arc is known to be on. A session of OpenSTA with ENA or SE of one gate held at 1 showed no rising arrival at its GCLK, and with SE free the rise passed. This reference gave +12.93 ps as the worst shift hold at FF on the 1.1 database, where sign-off reported +12.934 ps.

On the 1.1 database, with the views of ``build/flow/views-eco1`` and the 1.1.1 shift SDC (``make eco1-check-views`` within ``make eco1-final-checks`` of run ``release-1.1.1``, commit b40a813)::

  mode  corner ports checks    worst least margin untimed view only  result
  func  SS       482    964    16.81        -0.01      82         0  PASS
  func  TT       482    964    17.22        -0.01      82         0  PASS
  func  FF       482    964    13.96        -0.01      82         0  PASS
  shift SS       482    964    16.81        -0.01      80         0  PASS
  shift TT       482    964    17.22        -0.01      80         0  PASS
  shift FF       482    964    13.96        -0.01      80         0  PASS
  check_timing_model: PASS, 0 failures

The checks untimed in both are the unread AXI4-Lite address, data and strobe bits, the constant response outputs, the hold of both reset pins and the scan pins held by case analysis. With the shift SDC of release 1.1 at commit 6d8c16c (``make eco1-check-views-shift-bad`` in the same run), the same check failed 317 times at SS::

  FAIL hand-off SDC shift SS port scan_out[0] hold: no path, flat 150.88
  FAIL hand-off SDC shift SS port scan_out[5] hold: -8.04 ps
  FAIL hand-off SDC shift SS port scan_out[5] hold: -8.04 against flat 149.68
  check_timing_model: FAIL, 317 failures
  eco1-check-views-shift-bad: failed as expected

The shift SDC of release 1.0 fails the same comparison on the 1.0 database of run ``release-1.1`` (945 failures over the three corners, 315 at each, in a session outside make with the check script of commit 0b99185). Each is a check with no path in the view, among them ``result_data``, ``result_cell``, ``scan_en`` and ten of the 16 scan ports, or ``scan_in[0]`` setup, which reads 100 to 158 ps short of flat timing because ``aclk`` captures it with no latency. None shows negative slack. The 1.0 views are frozen, so ``make check-views`` compares ``func`` alone port by port and prints that the 1.0 shift constraints were not compared.

Period and budgets of a speed grade
-----------------------------------

``flow/views_sdc.tcl`` wrote ``clk`` at 938 ps and the 1.0 budgets as constants, ``flow/views_liberty.tcl`` created ``clk`` at 938 ps, and ``check_timing_model.py`` read the limits of release 1.0 only. Views of the 1,200 MHz speed grade would have stated 938 ps, and the port-by-port comparison would have passed them, because a longer period only adds slack at the ports (row R19 of the design review).

Both scripts now take the ``func`` period from ``BEVP_VIEWS_PERIOD`` and the budgets of ``fill``, ``list``, ``result`` and ``axi`` from ``BEVP_VIEWS_BUDGETS``, a Tcl dict in ps. Left empty, they give the 938 ps and budgets of release 1.0. ``aclk_phase`` and the scan ports get 40% of the period, and ``shift`` stays at 10 ns. ``flow/views.mk`` passes both, and ``BEVP_VIEWS_GRADE`` as ``BEVP_GRADE`` to the sessions that read ``constraints/bevp.sdc``. ``make sg1200-views`` sets 833 ps, budgets of 373, 333, 417 and 666 ps and the grade ``sg1200``, and holds ``scan_en`` at the scan flops in ``shift`` as change 1.1 does.

``check_timing_model.py`` takes the limits file with ``--limits`` (``signoff/bevp.limits.toml`` unless given) and the grade of its flat timing with ``--grade`` (``BEVP_GRADE``, else ``base``). Before it starts a session, it reads every hand-off SDC that it checks and compares the periods of ``clk`` and ``aclk``, both uncertainties, the bound on the reset pins and the ``-max`` and ``-min`` delay of every interface side with the limits of that mode. It also holds the clock periods of its flat timing to the same limits, which catches a wrong grade. A miss is a ``FAIL hand-off SDC MODE limits`` or ``FAIL flat timing`` line, and a constraint line that it can't read fails too.

Two settings leaked into the sessions through the flow's ``vars.tcl``, which ORFS writes with every exported variable and each session sources after make has set its environment. Written under ``make eco1-views``, the 1.0 file set ``BEVP_VIEWS_IN`` and ``BEVP_VIEWS_OUT`` to the ECO's database and views folder, so a later 1.0 views session would have read and written those. The rule that writes it now deletes the views' own settings, and ``make sg1200-views`` does the same for the 1.2 file. The flow of the speed grade also exports ``BEVP_AXI_HOLD_AIM=20`` for its hold repair, which lowered the flat AXI4-Lite input hold by 20.00 ps at every corner against the hand-off SDC. The flat sessions of the check now keep the flow settings for the libraries only.

The 1.0 and 1.1 views were rebuilt with ``make views-files`` from the final databases of release 1.0 and change 1.1 (``BEVP_VIEWS_IN`` and ``BEVP_VIEWS_OUT`` set, ``BEVP_VIEWS_SCAN_ENABLE=flops`` for 1.1), three sessions at a time. Every file equals the committed one byte for byte: the LEF, the three Liberty files and both SDC files in ``views/``, and the Liberty and SDC files in ``views/eco1/``, with the 1.1 LEF equal to ``views/bevp.lef``. An SS Liberty written with ``BEVP_VIEWS_PERIOD=938`` given is also equal.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Check, views
     - Limits, grade
     - Result
   * - ``make check-views``, 1.0
     - 1.0, ``base``
     - PASS, 0 failures, both SDC limits comparisons pass
   * - ``eco1-check-views`` commands, 1.1
     - 1.0, ``base``
     - PASS, 0 failures, hold floor 14.28 ps (Liberty) and 29.92 ps (flat) at FF
   * - ``make check-views-bad``, ``eco1-check-views-bad``, ``eco1-check-views-shift-bad`` commands
     - 1.0, ``base``
     - failed as expected (319, 1 and 317 failures)
   * - 1.0, ``func`` at SS
     - 1.2, ``sg1200``
     - FAIL, 25 failures, 14 of them limits lines. The port-by-port comparison alone passed (worst +17.51 ps)
   * - 1.0, ``func`` at SS
     - 1.0, ``sg1200``
     - FAIL, 24 failures, among them ``FAIL flat timing func SS: clk period 833 ps, limits give 938 ps (grade sg1200)``
   * - ``make sg1200-check-views`` on the 1.0 database
     - 1.2, ``sg1200``
     - both SDC files pass the limits comparison; FAIL, 4 failures
   * - ``make sg1200-check-views-bad`` on the 1.0 database
     - 1.2, ``sg1200``
     - failed as expected (25 failures)

The 1.0 views against the limits of the speed grade::

  FAIL hand-off SDC func limits: clk period 938 ps, limits give 833 ps
  FAIL hand-off SDC func limits: aclk period 1876 ps, limits give 1666 ps
  FAIL hand-off SDC func limits: reset bound 938 ps, limits give 833 ps
  FAIL hand-off SDC func limits: fill in -max budget 420 ps, limits give 373 ps
  FAIL hand-off SDC func limits: axi in -max budget 750 ps, limits give 666 ps
  func  SS       482    964    17.51        -0.01      82         0  PASS

The 1.2 final database does not exist yet, so the ``sg1200-*`` targets were run with ``BEVP_SG_FINAL_DIR`` at the 1.0 database and their own work folder. The views came out at 833 ps with the 1.0 arrivals and the 1.0 LEF, and the Liberty files differ from the 1.0 ones only in check arcs, by at most 0.0003 ps of rounding. On that database at 833 ps the check fails where the block itself does: ``fill_valid``, ``list_valid`` and ``result_ready`` setup at SS (-16.41, -31.87 and -27.64 ps) and the AXI4-Lite hold floor at FF (1.00 ps in the Liberty). Views of the 1.2 database were not built or checked.
