Releases 1.0 to 1.3.1
=====================

**Released as 1.0 at commit 1b9191e, run ``release-1``.** A fresh clone holds no tags, so if you tag this release, put ``v1.0`` on that commit. In a fresh clone with an empty build folder at that commit, ``make signoff`` built the block to GDS and the views in one run without a stop (2 hours 12 minutes at 8 threads) and its sign-off gave SIGNOFF PASS with the outline goal; every own check of ``make final-checks`` passed; ``make views`` found the views up to date; and ``signoff run signoff/bevp.toml --release`` gave SIGNOFF PASS with nothing open. The sign-off check ``rebuilt`` found the LEF, the three Liberty files and the two hand-off SDC files equal to those committed in ``views/``, which run ``clean-6`` had built from the same files. ``runs/closure.rst`` records the run, with the tool's own lines.

Routing repeats exactly since commit a169e9c. Up to commit 04b48b1 it did not: timing-driven global placement left the database's free lists in an order that changed from run to run, so the next stages' new cells took other slots and the detailed router drew other wires (runs ``clean-4`` and ``clean-5``, both from the same files). ``flow/canon_db.tcl`` now puts the free lists in order after global placement. Six global placements then gave one database, each later stage gave byte-identical databases at 8 and at 4 threads, and ``release-1`` rebuilt ``clean-6``'s routed database and views exactly.

What is open: the rate target on random and near-field lists, which every release misses (review row R1 and ``signoff/pending``). The sign-off of releases 1.0 to 1.3.1 judged the rate on the far-field list alone. The limits the block carries by design and the weaknesses found are listed in ``doc/integration.rst`` and ``runs/closure.rst``: the SRAM figures that rest on a typical-only model, and the AXI4-Lite input hold that the Liberty views show with only 1.0 ps of margin at FF.

**Change 1.1 is an ECO on release 1.0.** It adds the RELU clamp of interface revision 2 (register CONTROL at 0x018, ID revision 2) and hold margin at the AXI4-Lite inputs, on the final database of release 1.0, so the abstract ``views/bevp.lef`` stays that of 1.0. The 1.0 RTL and flow scripts are unchanged and ``make signoff`` still rebuilds and signs off 1.0. The RTL, model, cases and bench changes are the patch ``eco/bevp-1.1.patch``, which make applies to a copy in ``build/eco1/src``, and ``make eco1-views`` runs the ECO and writes its views. Its sign-off configuration is ``signoff/bevp_eco1.toml``, with the same locked limits. **Released as 1.1 at commit 6d8c16c, run ``release-1.1``** (its tag, if you make one, is ``v1.1`` on that commit). In a fresh clone with an empty build folder at that commit, at 8 threads, ``make signoff`` rebuilt and signed off 1.0 (SIGNOFF PASS, 29 passed, every own check passed), ``make eco1-views`` ran the ECO and wrote its views, and ``signoff run signoff/bevp_eco1.toml --release`` gave SIGNOFF PASS with nothing open (31 passed): the 1.0 LEF rebuilt byte for byte from the ECO, the ECO's timing models and hand-off SDC equal to those in ``views/eco1/``, and its figures equal to those recorded from run ``eco1-dev-6``. ``make eco1-final-checks`` passed, and a ``--seed 11`` DRC draw on the ECO's GDS passed. The figures are in the table of change 1.1 below. The run before it, ``eco1-rel-1`` (commit 494da1c), missed the AXI4-Lite hold aim with 0.62 ps in the FF view, because the new register ``u_regs.read_select_q[6]`` took its address bits ahead of the delay cells; commit 9e4bb59 adds the delay cells after the cone copy. ``runs/eco1.rst`` records these runs, with the ECO's change log in ``runs/eco1-changes.txt`` and the layout with the added cells highlighted in ``runs/eco1-routed.png``.

The block is one flat level with no hardened partition, so its own sign-off run is its flat timing. No separate flat run across levels exists or is needed.

Release 1.0: targets and measured results
-----------------------------------------

Figures from the sign-off run are at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner (FF) for hold, with extracted parasitics, 5% OCV, and the uncertainties of the specification. Figures that involve the SRAMs rest on their typical-only timing view (derated by 10%) and on the 2.0 mW per SRAM of the specification, so they are estimates. Every figure is from run ``release-1`` (commit 1b9191e) unless the row names another.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Source
   * - Sign-off
     - SIGNOFF PASS
     - **SIGNOFF PASS** with ``--release``: 30 checks passed, 4 not applicable (frozen, antenna, levels, faults); ``rebuilt`` found all six committed views equal
     - ``signoff run --release``
   * - Clock
     - 938 ps (1,066 MHz)
     - timed at 938 ps in ``func``, 10 ns in ``shift``
     - sign-off
   * - Setup slack at SS
     - >= 0
     - +7.5 ps (``u_issue.prefetch_read_pointer[0]`` to ``u_issue.address_q[0][2]``)
     - sign-off
   * - Hold slack at FF
     - >= 0
     - +12.4 ps (a scan path from ``u_gather.gen_lane[0].feature_q[96]`` to ``u_gather.gen_lane[1].feature_q[109]``), above the 10 ps aim
     - sign-off
   * - ``stall_enable`` group slack
     - reported at SS and FF
     - setup +445.6 ps (SS), +649.1 ps (FF); hold +135.3 ps (SS), +68.7 ps (FF)
     - ``make clock-handoff``
   * - Insertion delay
     - clk <= 350 ps, aclk <= 420 ps
     - clk to flops 287.6 ps at SS (mean 233.8), 203.8 ps at FF; to SRAM clock pins 238.7 ps at SS (estimate); aclk 241.8 ps at SS, 157.7 ps at FF
     - ``make clock-handoff``
   * - Skew at port registers
     - within the sign-off bar (46.9 ps)
     - 31.8 ps at SS, 28.8 ps at TT, 28.3 ps at FF (largest distance from the mean)
     - sign-off
   * - Clock pin slew
     - 60 ps at TT (sign-off)
     - 47.5 ps at TT
     - sign-off
   * - Sustained rate on lists of 64-pair cells from the offline sort
     - >= 0.8 pairs per lane per cycle
     - far field 0.932; random 0.745 and near field 0.478, both missed
     - bench ``workload``, ``random``, ``nearfield``
   * - Issue to accumulator
     - <= 9 cycles
     - 5 cycles over 192 pairs, with an add on every cycle
     - ``make issue-latency``
   * - Placed cells
     - about 50,000
     - 56,061 placed (taps and fill left out), 53,157 after synthesis
     - sign-off
   * - Scan
     - full scan, eight chains
     - 8 chains of 535 and 536 flops, one lockup latch; every chain shifts through the final netlist
     - ``make scan-shift``
   * - Control outputs after reset
     - none unknown (four-state)
     - none unknown
     - ``make reset-x``
   * - SLVT share
     - <= 35% of cells
     - 7.7% (4,320 of 56,061)
     - ``make final-checks``
   * - Utilization
     - 54% at start
     - 54.6% at floorplan (taps included), 55.8% at sign-off
     - floorplan check, sign-off
   * - Outline
     - 1.3:1, long side east-west; die 36,115 to 36,121 um²
     - core 211.788 x 162.810 um (1.301), die 216.108 x 167.130 um (36,118 um²), fixed in the flow settings
     - sign-off goal, floorplan check
   * - Routing layers
     - signals M1 to M7, power M8 and M9
     - signal wire on M2 to M7 only (367 mm), supply straps up to M9
     - sign-off
   * - Static IR drop
     - <= 3% per rail, SRAMs at 2.0 mW
     - 0.77% (VDD), 0.71% (VSS), estimate
     - sign-off
   * - Power on the workload
     - reported
     - 38.8 mW at SS, 26.0 mW of it the SRAMs at 2.0 mW each (estimate)
     - sign-off
   * - DRC and LVS
     - clean
     - default draw (75 of 374 windows) and ``--seed 7`` (75 others): no marker outside the 16 rules that stock blocks break; LVS clean
     - sign-off, ``signoff run --only drc --seed 7``
   * - Bench coverage
     - 90% of lines and branches
     - 100% of lines, 97.7% of branches
     - sign-off
   * - Mutants caught
     - 26 of 30, and 14 of 20 in control logic
     - 30 of 30, 20 of 20
     - sign-off


The bench has since grown without any change to the RTL (commit d0b9318, ``runs/bench-mutants.rst``): it reaches 100% of branches on 1.0, and at every draw tried (the default, ``--seed 2`` and ``--seed 3``) it catches all 30 mutants drawn over all modules and at least 17 of the 20 in control logic. The four that survive change nothing visible at the ports, and the record gives the reason for each.

The runs, their ECO logs, the release run's own lines and the before-and-after figures against ``full-2-eco`` are in ``runs/closure.rst``.

Change 1.1
----------

Every figure is from run ``release-1.1`` (commit 6d8c16c), on the ECO's final database with extracted parasitics, at the corners and margins of the table above; the 1.0 column repeats run ``release-1`` for comparison.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification or plan
     - 1.0
     - 1.1
     - Source
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     - **SIGNOFF PASS** with ``--release``: 31 checks passed, 3 not applicable (antenna, levels, faults)
     - ``signoff run signoff/bevp_eco1.toml --release``
   * - Abstract
     - unchanged
     - ``views/bevp.lef``
     - equal byte for byte
     - sign-off ``rebuilt``, ``make eco1-check-views``
   * - Setup slack at SS
     - >= 0
     - +7.5 ps
     - +7.5 ps
     - sign-off
   * - Hold slack at FF
     - >= 0
     - +12.4 ps
     - +12.9 ps
     - sign-off
   * - AXI4-Lite input hold in the FF Liberty view
     - >= 10 ps
     - 1.0 ps
     - 14.28 ps (29.92 ps in flat timing)
     - ``make eco1-check-views``
   * - AXI4-Lite input setup in the SS Liberty view
     - within the 750 ps budget
     - 
     - 636.27 ps of slack with 750 ps taken outside
     - ``make eco1-check-views``
   * - Cells added, removed
     - at most 1,000 each
     - 
     - 790, 700
     - sign-off ``frozen``, goals
   * - 1.0 cells moved
     - 0
     - 
     - 0
     - sign-off ``frozen``, goals
   * - Nets rerouted
     - at most 3,000
     - 
     - 1,990
     - sign-off ``frozen``, goals
   * - Insertion delay at SS
     - clk <= 350 ps, aclk <= 420 ps
     - clk 287.6 ps, aclk 241.8 ps
     - clk 287.7 ps, aclk 241.9 ps
     - ``make eco1-clock-handoff``
   * - Skew at port registers
     - within the sign-off bar (46.9 ps)
     - 31.8 ps
     - 25.1 ps
     - sign-off ``port_skew_ns``
   * - Clock pin slew
     - 60 ps at TT
     - 47.5 ps
     - 47.5 ps
     - sign-off
   * - Scan
     - eight chains within one flop of each other
     - 535 and 536 flops
     - 537, 537 and six of 536 flops, three more lockup latches; every chain shifts
     - ``make eco1-final-checks``
   * - Power on the workload
     - reported
     - 38.8 mW at SS
     - 38.9 mW at SS (estimate)
     - sign-off
   * - Static IR drop
     - <= 3% per rail
     - 0.77%
     - 0.77% (estimate)
     - sign-off
   * - Shift-mode hand-off SDC, ``scan_out`` hold at SS in OpenSTA alone
     - not a target; a listed weakness
     - +193.16 ps
     - -8.04 ps on ``scan_out[5]`` to ``[7]``, now launched by ``aclk`` registers whose gate OpenSTA passes no clock through in shift; sign-off met shift hold. Fixed in release 1.1.1
     - ``make eco1-check-views`` note
   * - DRC and LVS
     - clean
     - default draw and ``--seed 7``
     - default draw and ``--seed 11``: no marker outside the rules that stock blocks break; LVS clean
     - sign-off, ``signoff run --only drc --seed 11``


Release 1.1.1
-------------

**Released as 1.1.1 at commit b40a813, run ``release-1.1.1``** (its tag, if you make one, is ``v1.1.1`` on that commit). **A chip team must take ``views/eco1/bevp_shift.sdc`` again. The final database, the LEF, the Liberty views and ``bevp_func.sdc`` are byte for byte those of release 1.1, and the GDS is written from that same database.** Release 1.1.1 fixes the shift-mode hand-off SDC of change 1.1, which read three scan outputs short of hold in OpenSTA alone although the block has no such miss. It also adds a views check that times both hand-off SDC files port by port against flat timing, and strengthens the bench. In a fresh clone with an empty build folder at that commit, at 8 threads, ``make signoff`` rebuilt 1.0 and its six views byte for byte (SIGNOFF PASS, 29 passed, every own check passed), ``make eco1-views`` rebuilt the ECO, and ``signoff run signoff/bevp_eco1.toml --release`` gave SIGNOFF PASS with nothing open (31 passed). ``make eco1-final-checks`` passed, and the views check's ``-bad`` twin failed on the shift SDC of 1.1 as it should. Both final databases equal those of run ``release-1.1``, so the figures of the table of change 1.1 stand and no new DRC draw was made. ``runs/eco1.rst`` records the run, and the integration notes explain the shift SDC.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification or issue
     - 1.1
     - 1.1.1
     - Source
   * - Sign-off
     - SIGNOFF PASS with ``--release``
     - SIGNOFF PASS, 31 passed
     - **SIGNOFF PASS**, 31 passed, 3 not applicable (antenna, levels, faults)
     - ``signoff run signoff/bevp_eco1.toml --release``
   * - Release 1.0 rebuilt
     - SIGNOFF PASS, views byte for byte
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 passed; six views equal
     - ``make signoff``
   * - Shift-mode hand-off SDC alone, ``scan_out[5]`` to ``[7]`` hold at SS
     - no violation that sign-off does not show
     - -8.04, -7.91, -7.11 ps
     - +149.68, +149.82, +150.61 ps
     - ``make eco1-check-views``
   * - Hand-off SDC files alone against flat timing, port by port, both modes, SS, TT and FF
     - no negative slack, none more than 15 ps below flat timing, no port untimed that flat timing times
     - not checked port by port; the shift file left 310 port checks untimed at SS
     - 0 failures; least margin -0.01 ps; worst port slack +16.81 / +17.22 / +13.96 ps in both modes
     - ``make eco1-check-views``
   * - Views check on the shift SDC of 1.1
     - fails
     - 
     - fails, 317 failures at SS
     - ``make eco1-check-views-shift-bad``
   * - Bench coverage, patched copy
     - 90% of lines and branches
     - 100% of lines, 97.8% of branches
     - 100% of lines (476), 100% of branches (135)
     - sign-off
   * - Mutants caught, default seed
     - 26 of 30, and 14 of 20 in control logic
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - sign-off
   * - Control mutants caught at ``--seed 2`` and ``--seed 3``, both copies
     - every survivor caught or listed as equivalent
     - 16 and 17 of 20
     - 17 and 19 of 20; the four left are listed as equivalent, with reasons but no proof
     - ``runs/bench-mutants.rst``
   * - CONTROL.RELU written against a closing cell
     - old or new value within four ``clk`` cycles, new value outside
     - untested
     - old value at 0 cycles or earlier, new value from 1 cycle, both directions, -6 to +6 cycles
     - bench run ``registers``
   * - SHIFT range of the ``relu`` case
     - 0 to 31
     - 0 to 17
     - 0 to 31
     - bench run ``cases``


Listed and not fixed: the shift SDC of release 1.0 is frozen and still holds ``scan_en`` at the port, so OpenSTA alone leaves 315 of its port checks without a path at each corner (no negative slack), and ``make check-views`` compares only its ``func`` file port by port. The four mutants left at ``--seed 2`` and ``--seed 3`` are argued equivalent from the RTL and from identical logs of all twelve runs, without a proof. A chip-level shift analysis that holds the SoC's scan enable at 1 on the net into ``scan_en`` stops the clock at the block's gates again, as the integration notes explain.

Release 1.2: targets and measured results
-----------------------------------------

Release 1.2 is the function of release 1.1.1 (interface revision 2) built afresh from synthesis at ``clk`` 833 ps (1,200 MHz) and ``aclk`` 1,666 ps. It was released at commit 969fb81 from run ``release-1.2``, in a fresh clone with an empty build folder, where every own check passed, and its final database is byte for byte that of development run ``sg-a2``. The figures are at the specification's corners and margins, and those through the SRAMs rest on their typical-only views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Source
   * - Sign-off
     - SIGNOFF PASS with ``--release``
     - SIGNOFF PASS with ``--release``, 30 passed, nothing open (run ``release-1.2``, commit 969fb81)
     - ``signoff run signoff/bevp_sg1200.toml --release``
   * - Clock
     - ``clk`` 833 ps, ``aclk`` 1,666 ps in ``func``, 10 ns in ``shift``
     - timed at those periods
     - sign-off
   * - Setup slack at SS
     - >= 0
     - +0.03 ps (``u_depth1`` read data to the gather weight registers)
     - sign-off
   * - Hold slack at FF
     - >= 0, 10 ps aimed
     - +14.2 ps (+17.2 at SS, +21.1 at TT)
     - sign-off
   * - ``stall_enable`` group slack
     - reported at SS and FF
     - setup +318.3 ps (SS), +528.2 ps (FF); hold +119.7 ps (SS), +55.6 ps (FF)
     - ``make sg1200-clock-handoff``
   * - Insertion delay at SS
     - ``clk`` <= 350 ps, ``aclk`` <= 420 ps
     - ``clk`` 264.5 ps to flops, 243.8 ps to SRAM clock pins (estimate); ``aclk`` 232.6 ps
     - ``make sg1200-clock-handoff``
   * - Skew at port registers
     - within 5% of the period (41.7 ps)
     - 36.9 ps at SS
     - sign-off ``port_skew_ns``
   * - Clock pin slew
     - <= 60 ps at TT
     - 53.7 ps
     - sign-off
   * - Issue loop
     - one decision every cycle, slack reported on its own
     - +29.7 ps on the 1.0 database at 833 ps, +76.1 ps placed, +68.3 ps routed before the ECO
     - ``make sg1200-stage-report``
   * - Sustained rate on lists of 64-pair cells from the offline sort
     - >= 0.8 pairs per lane per cycle
     - far field 0.932 on the RTL, and the bench also passes on the synthesized and routed netlists; random 0.745 and near field 0.478, both missed
     - bench ``workload``, ``random``, ``nearfield``, sign-off ``gatesim``
   * - Issue to accumulator
     - <= 9 cycles
     - 5 cycles
     - ``make sg1200-issue-latency``
   * - SLVT share
     - <= 35%
     - 9.5% (5,621 of 58,886)
     - own cells check
   * - Placed cells
     - at most 100,000
     - 58,886 (53,268 after synthesis)
     - sign-off
   * - Outline and pins
     - die 36,115 to 36,121 um², ``views/bevp.lef`` unchanged
     - 36,118 um²; the 1.2 LEF equals ``views/bevp.lef`` byte for byte
     - sign-off goal and ``rebuilt``
   * - Signal layers
     - M1 to M7
     - M2 to M7 (385 mm)
     - sign-off
   * - Static IR drop
     - <= 3%, SRAMs at 2.25 mW
     - 0.91% (estimate)
     - sign-off
   * - Power on the workload at SS
     - reported
     - 44.3 mW, 29.0 mW of it the SRAMs (estimate)
     - sign-off
   * - AXI4-Lite input hold in the FF Liberty view
     - >= 10 ps
     - 22.12 ps (39.49 ps in flat timing)
     - ``make sg1200-check-views``
   * - Scan
     - eight chains, every chain shifts
     - eight chains of 536 and 537 flops shift through the final netlist
     - ``make sg1200-scan-shift``
   * - Control outputs after reset
     - none unknown (four-state)
     - none unknown, at 833 ps
     - ``make sg1200-reset-x``
   * - DRC and LVS
     - clean
     - default draw and ``--seed 13``: no marker outside the rules that stock blocks break; LVS clean
     - sign-off
   * - Bench coverage and mutants
     - 90% of lines and branches; 26 of 30 and 14 of 20 mutants
     - 100% of lines and branches; 30 of 30 and 20 of 20
     - sign-off

The block has no setup margin beyond the specification's uncertainty and OCV, and its timing models read output setup up to 13.8 ps optimistic at SS. The integration notes (section "Release 1.2 hand-off note") give the margins to leave at the top, and ``runs/sg1200.rst`` records every run of release 1.2.

Releases 1.3 and 1.3.1: targets and measured results
----------------------------------------------------

Release 1.3 is release 1.2 (interface revision 2, ``clk`` 833 ps, ``aclk`` 1,666 ps) built again with 52 spare clusters (624 cells, 84.2 um², 0.24% of the core) designed into its placement. Release 1.3.1 is interface revision 3 (ID 0x4256_0n03, SLVERR on unmapped AXI4-Lite addresses) made on the 1.3 final database with 20 spare gates and one spare flop, in the metal and via masks alone. Both were built in run ``r13-c``, a fresh clone with an empty build folder at 8 threads, and both are signed off with ``--release``: 1.3 at commit 87fa9ab (``release-1.3``) and again at 3356d5c, and 1.3.1 at 3356d5c (``release-1.3.1``), after its third routing method, the router's rule check in rounds, cleared the corner spacings to held wires that had failed its first two sign-off runs (``runs/eco2.rst``). The figures are at the specification's corners and margins, and those through the SRAMs rest on their typical-only views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - 1.3 (run ``release-1.3``)
     - 1.3.1 (run ``release-1.3.1``, commit 3356d5c)
     - Source
   * - Sign-off
     - SIGNOFF PASS with ``--release``
     - SIGNOFF PASS, 30 passed, nothing open (commit 87fa9ab)
     - SIGNOFF PASS, 31 passed, nothing open
     - ``signoff run signoff/bevp_r13.toml`` or ``bevp_eco2.toml --release``
   * - Setup slack at SS
     - >= 0, 10 ps aimed
     - +6.5 ps (partial sums); the aim is missed after three attempts
     - +6.5 ps (as 1.3)
     - sign-off
   * - Hold slack at FF
     - >= 0, 10 ps aimed
     - +14.3 ps
     - +14.3 ps
     - sign-off
   * - Metal-only change
     - no cell added, removed, moved or resized; base layers kept
     -
     - frozen passes (base layers, pins, pin order, outline, ports); 0 cells added, removed, moved or resized
     - sign-off ``frozen``, ``goals``
   * - Nets rerouted
     - only the changed nets
     -
     - 49 of the 51 changed nets (the two tie nets have no wire); every other net's wiring identical to 1.3
     - sign-off goal (bound 51)
   * - Masks changed
     - metal and via only
     -
     - M1 to M6 and V1 to V5 (11 masks, 5,239 shapes); every layer below M1 unchanged
     - ``make eco2-masks``
   * - Insertion delay at SS
     - ``clk`` <= 350 ps, ``aclk`` <= 420 ps
     - ``clk`` 256.8 ps, ``aclk`` 231.7 ps
     - as 1.3
     - ``make r13-clock-handoff``
   * - Skew at port registers
     - within 5% of the period (41.7 ps)
     - 26.8 ps
     - 26.8 ps
     - sign-off ``port_skew_ns``
   * - Clock pin slew
     - <= 60 ps at TT
     - 55.0 ps
     - 55.0 ps
     - sign-off
   * - Timing model optimism on outputs
     - <= 2 ps against flat timing
     - at most -0.09 ps (safe side) at SS, TT and FF
     - at most -0.10 ps (safe side) at SS, TT and FF; ``s_axi_bresp[1]`` and ``s_axi_rresp[1]`` now timed
     - ``make r13-check-views``, ``make eco2-check-views``
   * - AXI4-Lite input hold in the FF Liberty view
     - >= 10 ps
     - 22.95 ps (39.96 ps flat)
     - 22.79 ps (39.80 ps flat)
     - the views checks
   * - Changed paths of revision 3
     - closed by spare choice and routing
     -
     - >= +298.4 ps setup, >= +26.6 ps hold
     - ``make eco2-paths``
   * - Scan
     - chains within one flop, every chain shifts
     - 536 x 6 and 537 x 2
     - chain 0 537 with the used spare flop, 536 x 5, 537 x 2
     - ``make r13-scan-shift``, ``make eco2-scan-shift``
   * - Spares
     - about 590 cells, 75 to 100 um², 0.2 to 0.3% of the core; registers within 26 um
     - 624 cells, 84.2 um², 0.24%; 24.4 um
     - 21 used, 603 left
     - ``make r13-check-spares``, ``make eco2-check-spares``
   * - Sustained rate on lists of 64-pair cells from the offline sort
     - >= 0.8 pairs per lane per cycle
     - far field 0.932; random 0.745 and near field 0.478, both missed
     - as 1.3
     - bench ``workload``, ``random``, ``nearfield``
   * - Issue to accumulator
     - <= 9 cycles
     - 5 cycles
     - as 1.3
     - ``make r13-issue-latency``
   * - SLVT share
     - <= 35%
     - 10.0% (5,929 of 59,124)
     - as 1.3
     - own cells check
   * - Outline and pins
     - die 36,115 to 36,121 um², ``views/bevp.lef`` unchanged
     - 36,118 um², LEF byte for byte
     - LEF byte for byte
     - sign-off goal and ``rebuilt``
   * - Static IR drop
     - <= 3%
     - 1.30% (estimate)
     - 1.30% (estimate)
     - sign-off
   * - Power on the workload at SS
     - reported
     - 44.2 mW, 29.0 mW of it the SRAMs (estimate)
     - 44.2 mW (estimate)
     - sign-off
   * - DRC and LVS
     - clean
     - default draw clean, LVS clean
     - default draw and ``--seed 17`` clean, LVS clean
     - sign-off
   * - Bench coverage and mutants
     - 90% of lines and branches; 26 of 30 and 14 of 20
     - 100%; 30 of 30 and 20 of 20
     - 100%; 30 of 30 and 20 of 20
     - sign-off

The 10 ps setup aim at SS is missed: three attempts (a 12 ps margin on every repair, an earlier bank clock aim, a repeated bank clock trunk) left +6.5 ps, limited by the partial sums stage, which sees no SRAM clock pin (``runs/r13.rst``). It stands as a project row in ``signoff/pending``, which sign-off does not judge, since the limit of 0 ps is met. ``runs/eco2.rst`` records the metal change, and the integration notes (sections "Release 1.3 hand-off note" and "Release 1.3.1 hand-off note") say what a chip team takes.
