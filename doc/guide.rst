Okra-BEVP command guide
=======================

Okra-BEVP is built and checked with make from the top of this checkout. Each release has its own flow with its own make targets and build folder, and all of them share the RTL, the constraints, the hook scripts in ``flow/`` and the project's own checks in ``scripts/``. ``build/`` holds every result and can be a link to a folder elsewhere. The sign-off itself is the installed ``signoff`` command, and only its SIGNOFF PASS signs the block off.

Repository layout
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Folder
     - Content
   * - ``rtl/``
     - SystemVerilog, one module per file
   * - ``tests/bench/``
     - Self-checking top-level testbench, twelve runs (the run ``cases`` plays three cases back to back)
   * - ``tests/cases/``
     - Lists, tiles and expected results written by the model, with their generator
   * - ``tests/latency/``
     - Probe that times each pair from the issue register to the accumulator
   * - ``tests/models/``
     - Simulation model of the clock gate cell
   * - ``model/``
     - Bit-exact reference model and offline list sort
   * - ``constraints/``
     - SDC for the modes ``func`` and ``shift``
   * - ``flow/``
     - OpenROAD-flow-scripts settings, the project's hook scripts (floorplan, scan, clock tree, repair) and the electrical ECO
   * - ``scripts/``
     - Floorplan, cells and scan check, clock report, pipeline stage report, scan shift, four-state reset and issue latency simulations, simulation at other lane counts, mask comparison
   * - ``signoff/``
     - Sign-off configurations of release 1.0, change 1.1 and release 1.2, the locked limits of both clocks, and the frozen check of change 1.1 (written by ``make eco1-frozen-update``)
   * - ``sg1200/``
     - Release 1.2: flow settings of the 1,200 MHz grade, its make targets and views targets, and the script that derives its design description with ``clk`` at 833 ps
   * - ``eco/``
     - Change 1.1: the patch of RTL, model, cases and bench, the list of registers whose logic it changes, the cone extraction, the ECO stage on the 1.0 final database, and the list and picture of the cells it adds
   * - ``doc/``
     - Specification, interface, design review, integration notes and this guide
   * - ``views/``
     - Hand-off views: LEF abstract, Liberty timing models at SS, TT and FF, hand-off SDC of each mode, each with its generator named in its first line. ``views/eco1/`` holds the timing models and hand-off SDC of change 1.1 and ``views/sg1200/`` those of release 1.2, whose abstract is the 1.0 LEF in both
   * - ``runs/``
     - Runs table and run records

Release 1.0
-----------

The 1.0 flow runs in ``build/flow``. ``make signoff`` builds release 1.0 and its views from the RTL and signs them off.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - What it does
   * - ``make synth``, ``make floorplan``, ``make place``
     - Run the flow to that stage in ``build/flow``
   * - ``make check-floorplan``
     - Hold the placed block to its floorplan and scan targets
   * - ``make check-floorplan-bad``
     - Show that check failing on a floorplan whose die is 2 um wider
   * - ``make canon-db-bad``
     - Show the placed database's free-list step (``flow/canon_db.tcl``, run by ``make place``) failing when told to use too few dummies
   * - ``make early``
     - ``signoff run --early`` on the placed database
   * - ``make function``
     - The sign-off function checks on the RTL
   * - ``make sim-lanes``
     - The bench at LANES = 2 and 3
   * - ``make cases``, ``make bound``
     - Regenerate the bench's cases, print each list's rate bound
   * - ``make picture``
     - Draw the placed layout into ``runs/``
   * - ``make cts``, ``make route``, ``make finish``
     - Build the clock tree, route, and write the GDS and final reports
   * - ``make clock-report``
     - Insertion, skew at port registers, SRAM clock slew and ``stall_enable`` slack, one corner a session
   * - ``make clock-handoff``
     - The same at SS, TT and FF on the final database with its extracted parasitics, with insertion to flops and to SRAM clock pins apart and skew by interface
   * - ``make eco``
     - The electrical ECO on the routed block (flow variant ``eco``), then its final report and GDS
   * - ``make signoff``
     - Rebuild the block to GDS and the views, run ``signoff run signoff/bevp.toml --record`` and then ``make final-checks``
   * - ``make final-checks``
     - The project's own checks on the final database: floorplan, cells and scan, hand-off clock figures, scan shift, four-state reset, issue latency, the views
   * - ``make views``
     - Write the hand-off views from the ECO database into ``build/flow/views``. ``make views-update`` copies the committed ones into ``views/``
   * - ``make check-views``, ``make check-views-bad``
     - Hold the abstract to the outline and pin plan, compare the timing models with flat timing at each corner, and time the ``func`` hand-off SDC alone port by port against flat timing. The ``-bad`` twin shows them failing. The frozen 1.0 shift SDC is not compared port by port (see the integration notes)
   * - ``make scan-shift``, ``make reset-x``, ``make issue-latency``
     - Each own check alone. Each has a ``-bad`` twin that shows it failing on a bad input
   * - ``make picture-routed``
     - Draw the routed layout and the global router's congestion into ``runs/``, then the overview
   * - ``make picture-overview``
     - Draw the README's overview of the final database (macros, cell density, pins by interface) into ``runs/overview-small.png``

Change 1.1
----------

Change 1.1 is an ECO on the 1.0 final database, which make builds first when it is missing. ``make eco1-signoff`` builds release 1.1.1.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - What it does
   * - ``make eco1-copy``
     - Apply ``eco/bevp-1.1.patch`` to a copy of the RTL, model, tests and design description in ``build/eco1``
   * - ``make eco1-function``, ``make eco1-test-model``
     - The sign-off function checks (bench, coverage, mutants) and the model's tests on the patched copy
   * - ``make eco1-synth``, ``make eco1-patch``
     - Synthesize the patched RTL with the 1.0 settings, and write the fan-in cones of the registers in ``eco/eco1_registers.txt``
   * - ``make eco1``
     - The ECO on the 1.0 final database (flow variant ``eco1``): copy the cones in, remove the dead gates, add AXI4-Lite hold delay, stitch the new scan flops, route incrementally, then the 1.0 electrical ECO's repair rounds, the final report and the GDS
   * - ``make eco1-views``, ``make eco1-views-update``
     - Write the ECO's views into ``build/flow/views-eco1``, and copy its timing models and hand-off SDC into ``views/eco1/``
   * - ``make eco1-final-checks``
     - The own checks on the ECO: floorplan, cells and scan, hand-off clock figures, scan shift with chain lengths from the netlist, four-state reset and issue latency on the patched RTL, the views with the AXI4-Lite input hold held to 10 ps at FF and both hand-off SDC files timed alone port by port in both modes at SS, TT and FF
   * - ``make eco1-check-views-bad``
     - Show the views check failing on a 100 ps AXI4-Lite hold floor
   * - ``make eco1-check-views-shift-bad``
     - Show the port-by-port views check failing on the shift-mode hand-off SDC of release 1.1 (commit 6d8c16c), which holds ``scan_en`` at the port
   * - ``make eco1-signoff``
     - ``make eco1-views``, then ``signoff run signoff/bevp_eco1.toml --record`` and ``make eco1-final-checks``
   * - ``make eco1-frozen-update``
     - Write the frozen check's exceptions (removed cells, new clock sinks) from the ECO stage's lists
   * - ``make eco1-change-log``
     - Copy the lines that the ECO's two stages print into ``runs/eco1-changes.txt``
   * - ``make eco1-picture``
     - Draw the ECO's final layout with the cells it added highlighted, as ``runs/eco1-routed.png`` (needs Xvfb)

Release 1.2
-----------

The 1.2 flow is in ``sg1200/``. It runs in ``build/sg1200`` on a copy of the sources with ``eco/bevp-1.1.patch`` applied, and its sign-off configuration is ``signoff/bevp_sg1200.toml`` with the locked limits of the grade. The 1.2 RTL equals that of change 1.1, so there is no 1.2 RTL patch.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - What it does
   * - ``make sg1200-copy``
     - Apply ``eco/bevp-1.1.patch`` to a copy of the sources in ``build/sg1200/src`` and write its design description with ``clk`` at 833 ps
   * - ``make sg1200-synth``, ``sg1200-floorplan``, ``sg1200-place``, ``sg1200-cts``, ``sg1200-grt``, ``sg1200-route``, ``sg1200-finish``
     - Run the 1.2 flow to that stage in ``build/sg1200/flow``
   * - ``make sg1200-eco``
     - The closing ECO in three passes of one round each (flow variants ``eco_pass1``, ``eco_pass2`` and ``eco``)
   * - ``make sg1200-stage-report``
     - Time every pipeline stage and the issue loop at SS on the 1.0 final database at 833 ps, on the placed 1.2 block and on its final database
   * - ``make sg1200-views``, ``make sg1200-views-update``
     - Write the 1.2 views into ``build/sg1200/flow/views``, and copy its timing models, early models and hand-off SDC into ``views/sg1200/``
   * - ``make sg1200-final-checks``
     - The own checks on the 1.2 final database and RTL: floorplan, cells and scan, hand-off clock figures, scan shift, four-state reset, issue latency, the views against the 1.2 limits
   * - ``make sg1200-check-views-bad`` and the other ``sg1200-*-bad`` targets
     - Show each 1.2 check failing on a bad input, the views check on a func SDC at 938 ps and (``sg1200-check-views-early-bad``) on an early model 30 ps late
   * - ``make sg1200-signoff``
     - ``make sg1200-views``, then ``signoff run signoff/bevp_sg1200.toml --record`` and ``make sg1200-final-checks``
   * - ``make sg1200-picture``
     - Draw the 1.2 layout, its congestion and its overview into ``runs/`` (needs Xvfb)

Release 1.3 and change 1.3.1
----------------------------

The 1.3 flow is ``r13/`` (``make r13-*``, build folder ``build/r13``). It runs the 1.2 flow on the same copy of the sources and adds the spare clusters after global placement, so its stage targets are those of 1.2 with the prefix ``r13-`` (``r13-synth`` to ``r13-finish``, ``r13-eco``, ``r13-stage-report``, ``r13-clock-handoff``, ``r13-scan-shift``, ``r13-final-checks``, ``r13-signoff`` and their ``-bad`` twins). The scripts that it changes are copies in ``r13/``, so the flows of the earlier releases read none of them. Change 1.3.1 (interface revision 3) applies ``eco/bevp-1.3.1.patch`` after the 1.1 patch.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - What it does
   * - ``make r13-ci-flow``
     - Run the 1.3 flow through global placement with the floorplan, spare and scan checks, their ``-bad`` twins and ``signoff run --early``. CI runs the same on the 1.4 flow (``make r14-ci-flow``)
   * - ``make r13-check-spares``
     - Hold the spares to the plan: count, area and share of the core, clusters on the 20 um grid, every input on its cluster's tie and every output open, and every register within 26 um of a cluster. ``BEVP_R13_USED_SPARES`` names the spares that a fix has put to use
   * - ``make r13-spares-bad``
     - Show the spare check failing on a missing spare, a wrong pitch, a spare flop clock off its tie and a 5 um distance limit, and the floorplan and scan check and the scan shift failing on a functional flop taken off its chain
   * - ``make r13-stage-report``
     - Time every stage at SS after placement, the clock tree and global route, and on the final database
   * - ``make r13-views``, ``make r13-views-update``
     - Write the 1.3 views, whose timing models model the ``clk`` pin, into ``build/r13/flow/views``, and copy the timing models, early models and hand-off SDC into ``views/r13/``
   * - ``make r13-check-views``
     - The 1.2 views check with every output held within 2 ps of flat timing (``--output-bar``); ``r13-check-views-bad``, ``r13-check-views-early-bad`` and ``r13-check-views-clock-bad`` show it failing

Change 1.3.1 was made in the metal and via layers of the 1.3 final database. Release 1.4 builds revision 3 afresh, so the change's targets (``eco/eco2.mk``: ``eco2-copy`` to ``eco2-final-checks``) and the scripts that they run (``eco/eco2_*``) are no longer part of the build or CI. They stay in the tree as the record of 1.3.1 and run at commit 3356d5c, where ``signoff run signoff/bevp_eco2.toml`` signs 1.3.1 off.

Release 1.4
-----------

The 1.4 flow is ``r14/`` (``make r14-*``, build folder ``build/r14``). It runs the 1.3 flow settings and scripts (``r13/config.mk`` and the hooks in ``r13/``) unchanged on a copy of the sources with ``eco/bevp-1.1.patch``, ``eco/bevp-1.3.1.patch`` and ``eco/bevp-1.4.patch`` applied in that order, so its targets are those of 1.3 with the prefix ``r14-`` (``r14-synth`` to ``r14-finish``, ``r14-eco``, ``r14-ci-flow``, ``r14-check-spares``, ``r14-spares-bad``, ``r14-stage-report``, ``r14-clock-handoff``, ``r14-scan-shift``, ``r14-reset-x``, ``r14-issue-latency``, ``r14-views``, ``r14-views-update``, ``r14-check-views``, ``r14-final-checks``, ``r14-signoff``, ``r14-picture`` and their ``-bad`` twins). The copy is synced by content, so a change of the patch that leaves the RTL as it was does not start the flow again.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - What it does
   * - ``make r14-copy``, ``make r14-function``, ``make r14-test-model``
     - Apply the three patches to a copy in ``build/r14/src`` with ``clk`` at 833 ps, and run the function checks (bench, coverage, mutants) and the model's tests on it
   * - ``make r14-patch BEVP_R14_TREE=...``
     - Write ``eco/bevp-1.4.patch`` from an edited copy of the revision 3 sources
   * - ``make r14-eco``
     - Run the flow to the final database: synthesis to routing, then the two passes of the electrical ECO
   * - ``make r14-signoff``
     - Build the views, run ``signoff run signoff/bevp_r14.toml --record`` and then ``make r14-final-checks``

Comparing masks
---------------

``scripts/compare_masks.py`` compares two GDS files layer by layer, after flattening the top cell ``bevp`` (or the only top cell of a file without one), and lists the masks that changed. It names each layer from the KLayout layer map of the ASAP7 platform. Its option ``--expect-unchanged`` takes the masks that must hold, and the word ``base`` there stands for every layer but M1 to M9 and V1 to V9, which are the only masks that a metal-only change may cut again. M1 is among them because the cell pins are on M1, so a via that lands on a pin changes M1 with its enclosure. The targets run it with ``$PYTHON_EXE`` when that is set and with ``python3`` otherwise, and that Python must have the ``klayout`` module.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - What it does
   * - ``make compare-masks BEVP_MASKS_A=... BEVP_MASKS_B=...``
     - Print, for every layer, the shapes in each file and the shapes found in only one of them, and list the changed and unchanged masks. With ``BEVP_MASKS_EXPECT=base`` (or mask names such as ``M1``, or pairs such as ``19/0``) it fails when one of those masks changed
   * - ``make masks-test``
     - Write two small blocks in ``build/masks`` that differ by one M3 wire, run ``make compare-masks-bad`` on them, then show that only M3 changed, that the base layers held and that a file compared with itself shows no change
   * - ``make compare-masks-bad``
     - Show the comparison failing on M3 expected unchanged, on a file that is not a layout and on a file without the top cell

Texts are counted but not compared, because they are not cut into any mask. Two polygons count as the same shape only when their points are equal, so a layer whose shapes were cut up differently reads as changed even where its drawn area is equal.

Rebuilding the earlier releases
-------------------------------

Releases 1.0 and 1.1.1 still rebuild from this checkout. The scripts that they share with release 1.2 (the constraints, the clock tree setup, the ECO, the views generators and checks) were changed only where their builds take the old path. The release run of 1.2 (``release-1.2``) rebuilt both from an empty build folder in a fresh clone. Their final databases equal those of release 1.1.1 byte for byte, ``make signoff`` gave SIGNOFF PASS with its six views byte for byte, ``signoff run signoff/bevp_eco1.toml --release`` gave SIGNOFF PASS (31 passed), their own checks passed, and the views generator of commit 969fb81 wrote the 1.0 and 1.1 timing models again byte for byte.
