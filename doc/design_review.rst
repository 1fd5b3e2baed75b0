Design review
=============

The plan was reviewed before design work against the requirements and the plan alone. Each row below is a fault shown by a failing case, with the fix now in the specification and the test or run that covers it. Rows R10 to R14 come from a second review of the plan. Rows R15 to R17 come from the review of the plan for change 1.1, which adds the RELU clamp of revision 2 as an ECO on the signed-off database of release 1.0. Revision 2 is signed off in run ``release-1.1``, and each of these rows names the test of that run that covers it. Rows R18 to R22 come from the review of the plan for release 1.2, which builds revision 2 afresh with ``clk`` at 833 ps. Each of these rows names the run that covers it; the release run ``release-1.2`` rebuilt the final database of development run ``sg-a2`` byte for byte, so its figures are those of both. Rows R23 to R29 come from the review of the plan for releases 1.3 and 1.3.1, which add spare cells to the 1,200 MHz part and then make interface revision 3 as a metal-only change. Each of these rows names the run of releases 1.3 and 1.3.1 that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 26 20 14

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - A depth word holds one pixel's bins, so a depth bank serves one pixel a cycle. A 64-pair cell in one bin needs 65 issue cycles (0.25 pairs per lane), 32 pixels in two bins need 33 (0.48) and 64 random pairs about 22 (0.73). The first plan's 0.94 held only for evenly spread cells.
     - High
     - No fix within the required banking (bin mod 4). The offline sort packs one pixel's consecutive bins into a word, and the model prints each list's bound. The target applies to far-field, random and near-field lists alike, and the bounds of the last two at four lanes (0.780 and 0.485) are below it.
     - Bench runs ``workload``, ``nearfield`` and ``random``, each with its rate figure and its sign-off goal, and the model's bound printout
     - Missed: far field 0.932, random 0.745 and near field 0.478 pairs per lane (run ``release-1.4``)
   * - R2
     - With lane = slot mod LANES, LANES = 2 loses a product when slots 0 and 2 both issue, and LANES = 3 runs a 64-pair cell in 33 cycles.
     - High
     - The k-th pair taken in a cycle uses lane k, up to LANES pairs, drawn in slot order from the head word and the next word of the open cell.
     - The bench's cases at LANES = 2 and 3 through the project's own simulation script, and the bench at LANES = 4
     - Passes at LANES 2, 3 and 4
   * - R3
     - List FIFO words lost: a word needing three issue cycles fills the prefetch with no stall, and a write during a stall reloads the macro output and destroys a word that was read.
     - High
     - The list reader is outside the global stall. Every macro read is captured on the next edge into a read buffer with credits. Words the prefetch can't take go to the macro, reads win while the prefetch has room, and ``list_ready`` is registered from free space with a margin.
     - Bench run ``backpressure`` with ``result_ready`` toggling in bursts while the list macro drains
     - Passes
   * - R4
     - Tile ordering: the last list word of tile T can enter with the first fill beat of T+1 and later read T+1, and a paused list of T can read T+1 after a fill has started.
     - Medium
     - ``list_ready`` falls when ``fill_valid`` is seen. Fill takes the banks only after a cycle with no list transfer and with the list path and the stages up to gather empty. The ordering rule is stated in both directions.
     - Bench run ``fill``, with the last list word and the first fill beat in one cycle and gaps in the burst
     - Passes
   * - R5
     - Counters and STATUS on ``aclk`` see ``clk``-rate events only every second cycle, so odd-length cells are counted every other time and an error in an odd cycle is lost.
     - Medium
     - STATUS and the counters are kept on ``clk`` under the register-domain reset. A write of one clears a bit once, on the ``clk`` edge that is also the ``aclk`` edge, and an event on that edge wins.
     - Bench run ``registers``, counters after odd-length cells and errors in odd and even cycles
     - Passes
   * - R6
     - At release of the register-domain reset the forced-on clock enable gives two ``aclk`` edges 938 ps apart while timing assumes 1,876 ps.
     - High
     - The enable is forced from the synchronizer stage before the last, so the first functional ``aclk`` edge comes two ``clk`` cycles after the last reset edge. ``aclk_phase`` is never high in two cycles in a row.
     - Bench run ``reset_register``: an AXI4-Lite write in the first ``aclk`` cycle after release, and ``aclk_phase`` checked every cycle
     - Passes
   * - R7
     - An asynchronous reset assertion into synchronous-reset registers lets a registered ready accept a word on the edge where the logic resets, and lets SHIFT take part old and part reset bits.
     - High
     - Both resets are asserted and released synchronously. Every registered ready and valid is cleared from the synchronized request before the logic takes its reset, and state in flight is discarded.
     - Bench runs ``reset_compute`` and ``reset_register`` at random phases, with no handshake allowed in reset
     - Passes
   * - R8
     - One stage held the weight broadcast, 64 products and the whole carry-save reduction of 32 rows, 785 to 875 ps before derates and uncertainty.
     - High
     - Stage 3 reduces the 32 rows to four, and stage 4 reduces four to two and adds. One weight copy per four channels is registered at gather. Latency is unchanged.
     - First placed timing at the slow corner, recorded in the run records
     - Met at placement: +31.7 ps, +2.1 ps with scan chains
   * - R9
     - A bank clock gate at the channel mouth drives 84 um up to the macro clock pin at the far end, about 140 ps of slew against the 60 ps limit, and makes the SRAM clock late against its 50 ps input hold.
     - Medium
     - Each bank's gate stands within about 20 um of its macro's clock pin, and the ungated clock runs up the channel as a tree net.
     - Clock tree stage report and the sign-off clocks check
     - Closed: the gates stand 2.7 to 2.8 um from the clock pins, and the SRAM clock pins see 45.9 ps of slew at SS on the routed block (run ``full-2``)
   * - R10
     - While the list macro drains, the DMA keeps sending a word every cycle, but the single port is busy reading, so words are lost. At the end of the drain a new word can bypass the last word read.
     - High
     - An input buffer sits behind the list port and ``list_ready`` follows its space. Its head is written to the macro only when the prefetch has no room, and it bypasses the macro only when the macro, the reads in flight and the read buffer are empty.
     - Bench run ``backpressure``
     - Passes
   * - R11
     - The ordering rules limited accepted transfers, but the DMA controls only valid, so a gap in a fill burst or a last list word refused in the cycle ``fill_valid`` rises breaks them.
     - Medium
     - Both rules are stated on valid. The fill unit keeps the banks through gaps in the burst and gives them back only when ``list_valid`` is high while ``fill_valid`` is low.
     - Bench run ``fill``
     - Passes, with a sweep of the tile boundary against a result-full stall
   * - R12
     - An 8-bit word count cannot describe a cell of more than 255 pair words, which a tile allows.
     - Medium
     - The count is 15 bits, enough for 16,384 words of one pair each.
     - Bench run ``cases`` (the case ``bigcell``)
     - Passes
   * - R13
     - The plan called the reset assertion both synchronous and asynchronous. With asynchronous assertion, SHIFT can take only part of its reset value near a clock edge, and the path is checked by neither timing nor RTL simulation.
     - High
     - Both reset pins are sampled on ``clk`` for assertion and release, and the synchronizer registers have no asynchronous clear.
     - Bench run ``reset_register``
     - Passes
   * - R14
     - With a two-stage synchronizer, an AXI4-Lite transfer can complete on the ``aclk`` edge on which the register logic takes its reset, depending on the ``aclk`` phase.
     - High
     - The register-domain reset reaches the logic two ``clk`` cycles (one ``aclk`` cycle) after the synchronized request that clears the AXI4-Lite readies and valids.
     - Bench run ``reset_register`` at random phases
     - Passes
   * - R15
     - The new ``aclk`` flops, stitched into the ``aclk`` chain as first planned, make it 538 flops long against 536 and 535 on the other chains. The scan shift check, which derives each chain's length from the flop count, then fails that chain whatever the count.
     - High
     - Each new flop joins a chain near it, so that the lengths still differ by one flop at most, with a lockup latch wherever a chain passes between ``aclk`` and ``clk`` registers. The shift check of the ECO takes each chain's expected length from the stitched netlist.
     - Scan shift part of ``make eco1-final-checks`` through every chain of the final netlist of run ``release-1.1``, with lengths from the stitched netlist
     - Passes on run ``release-1.1``: eight chains of 537 and 536 flops shift
   * - R16
     - RELU applied in the round stage, as first planned, changes all 160 rounded registers. Their cones are the requantizer's barrel shifters on the block's tightest path from ``shift_q`` (-12.9 ps on run ``clean-1`` before its ECO and +4.0 ps at the sign-off of run ``clean-4``, both at SS), and the ECO would rebuild them from unrepaired synthesis gates without the buffering that release 1.0 added.
     - High
     - RELU is applied in the saturate stage from a copy carried beside the rounded registers. The function is the same, and only the cones of the 128 output data registers change. The new nets are sized and buffered before routing.
     - ECO sign-off (``signoff/bevp_eco1.toml``) of run ``release-1.1``, setup at SS and the electrical checks, and bench run ``cases`` with its ``relu`` case
     - Passes on run ``release-1.1``: setup +7.5 ps at SS, electrical checks passed
   * - R17
     - Every bench run of release 1.0 checks for revision 1 in ID at its start, and the register run expects SHIFT to read back 0x1F after an all-ones write. With RELU in SHIFT bit 5, as first planned, software for release 1.0 that writes stray upper bits would turn RELU on.
     - Medium
     - RELU has a register of its own, CONTROL at 0x018. The patched bench expects revision 2, reads CONTROL back and moves its unmapped-address probe from 0x018 to 0x01C.
     - The patched bench, all twelve runs, in run ``release-1.1``
     - Passes on run ``release-1.1``
   * - R18
     - The worst path of release 1.0 (``prefetch_read_pointer`` to ``address_q``) shares its head and next word mux and the slot chain with a loop that closes in one cycle: ``taken`` sets ``read_pointer_q``, ``head_done_q``, ``next_done_q`` and ``open_q``, which select the words that ``taken`` is computed from. A register inside the loop makes a 64-pair far-field cell take 33 cycles instead of 17 (0.48 pairs per lane against 0.8), so spare latency cycles cannot close it.
     - High
     - The loop is timed on its own at every placement. The issue stage was closed by synthesis at 833 ps, threshold voltage, sizing and placement, so no RTL change was needed and one issue decision is still made every cycle. An RTL change, had one been needed, would have moved selection work into the prefetch, with the workload rate as its acceptance test.
     - ``make sg1200-stage-report`` at placement and after routing (``runs/sg1200.rst``), and bench run ``workload`` on the 1.2 RTL
     - Loop from and to its registers +29.7 ps on the 1.0 database at 833 ps, +76.1 ps at placement and +68.7 ps on the final database of runs ``sg-a2`` and ``release-1.2``; rate 0.932
   * - R19
     - ``flow/views_sdc.tcl`` stated 938 ps and the 1.0 budgets, and the views check read the 1.0 limits, so a 1.2 hand-off SDC would have stated 938 ps and passed the port-by-port check with more slack than the block has (58 ps more at the fill inputs).
     - High
     - The generators take the period and budgets from the flow's variables, with 1.0's as defaults, and the 1.0 and 1.1 views rebuild byte for byte. The views check fails a hand-off SDC whose periods, uncertainties or budgets differ from the limits of its release.
     - ``make sg1200-check-views`` and its twin ``make sg1200-check-views-bad`` on an SDC written at 938 ps
     - Passes on runs ``sg-a2`` and ``release-1.2``: both 1.2 SDC files state the 1.2 limits, and the twin fails as expected (``runs/sg1200.rst``)
   * - R20
     - The AXI4-Lite input hold of 1.1 in the FF Liberty view (14.28 ps) comes from delay cells that only the 1.1 ECO adds. A 1.2 input repaired to the flow's 10 ps aim would read about -5 ps in the view, which carries no common-path credit.
     - Medium
     - The grade's flow repairs hold at the AXI4-Lite inputs 20 ps beyond its margin (``BEVP_AXI_HOLD_AIM``, flow only), and the views check holds the FF view to 10 ps.
     - ``make sg1200-check-views`` at FF with ``--hold-floor FF:axi:10``
     - Passes on runs ``sg-a2`` and ``release-1.2``: 22.12 ps in the FF view, 39.49 ps flat
   * - R21
     - The locked design description states ``clk`` at 938 ps, so a 1.2 configuration that used it would run the bench and the power workload at 938 ps, and the power check requires the SDC's period within 1%.
     - Medium
     - ``sg1200/design.py`` derives the 1.2 description from the patched copy's with ``clk`` at 833 ps. The bench runs and time limits are those of 1.1.
     - Sign-off ``bench`` and ``power`` of ``signoff/bevp_sg1200.toml``
     - Passes on runs ``sg-a2`` and ``release-1.2``: bench 15 of 15 at 833 ps (rate 0.932), power 44.3 mW at SS with the SDC at 833 ps
   * - R22
     - The plan compared stage budgets on two bases and called the bank read and partial-sum stages fit from estimates made before layout. On one basis the worst path must lose about 93 ps of nominal delay, and the partial-sum stage was among the worst built paths.
     - Low
     - Every stage was timed on the final database of release 1.0 at 833 ps before the means were chosen.
     - Stage report of the 1.0 database at 833 ps (``runs/sg1200.rst``)
     - Done: issue -97.5, partial sums -95.3, requantizer -91.0 ps; bank read +51.5 ps
   * - R23
     - The 1.2 stitch splits 4,290 flops as two chains of 537 and six of 536 and puts every ``aclk`` flop at the head of chain 0 (537). The spare flop that revision 3 uses can only join that stretch, since another chain would need a lockup latch that no cluster holds, so chain 0 would reach 538 against 536 and the scan shift check would fail on the chain balance.
     - High
     - The 1.3 stitch (``r13/scan_stitch.tcl``) gives the extra flops to the last two chains and stops the flow if a chain that holds ``aclk`` flops is not of the shorter length. The used spare flop then brings chain 0 to 537.
     - Scan shift of the 1.3.1 final netlist through every chain, with its balance check
     - Done: runs ``r13-b`` and ``r13-c`` stitched 536 x 6 and 537 x 2 with the ``aclk`` flops on chain 0. On the 1.3.1 final database of run ``r13-c``, ``make eco2-scan-shift`` passed every chain, chain 0 with 537 flops and the used spare flop (``runs/eco2.rst``)
   * - R24
     - The ``u_depth1`` clock pin launches the gather path and captures the bank address path, so moving it earlier gains on one and loses on the other, and scheduling alone reaches about 9.9 ps on both at best.
     - Medium
     - Every repair of 1.3 aims at 12 ps. The bank gates were given a 25 ps earlier aim in the tree balance, which changed nothing, because no bank gate receives a delay buffer in 1.2 or 1.3. The bank read stage kept more than 150 ps at the tree and at global route, so it did not bind.
     - Stage report of 1.3 at placement, clock tree and global route, gather and bank read side by side (``runs/r13.rst``)
     - Done for runs ``r13-b`` and ``r13-c``: gather +10.8 ps and bank read +153.4 ps at the tree and at global route, +12.3 ps and +80.1 ps on the final database of ``r13-c``, where the partial sums (+6.5 ps) limit the block. The repeated bank trunk (runs ``r13-c-trunk50`` and ``r13-c-trunk15``) did not gain, and the 10 ps aim is missed after three attempts (``runs/r13.rst``)
   * - R25
     - Incremental detailed routing moves neighbouring wires and clock trunks, and revision 3 lands beside the clock root on the south edge, where a moved trunk shifts every arrival on that clock, and 1.3.1 may not resize or add a cell to win it back.
     - Medium
     - Route only the changed nets, with every other net held as special wiring in a scratch session from the DEF and the new wiring spliced back. The configuration bounds the nets rerouted by the changed nets.
     - ECO sign-off of 1.3.1: the ``[frozen]`` goal on nets rerouted, and setup and hold against 1.3
     - Done. In run ``r13-c`` the scratch session held every other net as special wiring and routed only the changed nets, and every other net's wiring came back identical, so no clock trunk moved. The router does not keep corner spacing to special wiring, which failed the first two builds' sign-off on M2 and M3 corners; the third build runs the router's rule check on the spliced change and holds each held net at a fault as regular wiring without a route guide in the next round (5, 3 and 0 faults in three rounds, eight nets so held, none changed). Its sign-off passed with 49 nets rerouted against the bound of 51, and the release run ``release-1.3.1`` repeated it with ``--release`` (``runs/eco2.rst``)
   * - R26
     - The plan's 20 ps wire budget for a spare 20 um away: a ``NAND2x1`` in LVT at SS takes about 17 ps at its own pin load and about 34 ps into 20 um of wire, and the wire adds about 21 ps to its x1 driver, about 55 ps in all, against datapath stages at +5 to +9 ps.
     - Medium
     - The specification (section "Spare cells", Pitch) states the budget as gate plus wire, about 55 ps at 20 um. Spares serve the control logic, ``aclk``, the skid buffer and the stall group, and a datapath fix needs new base layers. Clusters hold x1 and x2 strengths.
     - The specification's derivation, and the timing of the changed paths in the ECO record
     - Done: the ID term costs the ``s_axi_rdata[0]`` register 41.8 ps through a spare about 20 um away, and every changed path keeps more than 290 ps of setup (``runs/eco2.rst``)
   * - R27
     - Sized by 1% of the core, the spares would have been about 2,700 cells in a block that closed at +0.03 ps. 1% of the cells is about 75 um², 0.2% of the core.
     - Low
     - One figure: about 590 cells, 75 to 100 um², 0.2 to 0.3% of the core. The grid gives 52 clusters of 12 cells.
     - ``make r13-check-spares`` (count, area and share, the grid, ties, open outputs and register distance), with a ``-bad`` twin for each
     - Done for runs ``r13-b`` and ``r13-c``: 624 cells, 84.2 um², 0.24% of the core, largest register distance 24.4 um against 26 um
   * - R28
     - ``scripts/scan_shift.py`` takes every SDFH in the netlist and fails each one on no chain, and the floorplan and scan check fails a scan flop whose SE is not driven from ``scan_en`` or that no chain covers, so the unstitched spare flops would fail both checks in 1.3, and every unused one again in 1.3.1.
     - Medium
     - The flow writes the spare list (``spares.tsv``). Both checks take it (``--spares``, and ``--used-spares`` for a fix), leave unused spare flops out and still count every functional flop and every used spare.
     - Floorplan and scan check and scan shift of 1.3 and 1.3.1, each with a failing case on a functional flop left off its chain
     - Done: both pass on runs ``r13-b`` and ``r13-c`` with 104 unused spare flops left out, and ``r13-check-floorplan-spares-bad`` and ``r13-scan-shift-spares-bad`` fail as expected. On 1.3.1, the spare check and the scan shift pass with the used spares named (``make eco2-check-spares``, ``make eco2-scan-shift``)
   * - R29
     - The plan had the models describe ``clk`` and ``aclk`` pins, but the block has one clock pin, ``clk``. ``aclk`` is divided inside and every AXI4-Lite arc is related to ``clk``, so an ``aclk`` pin would not match the unchanged abstract.
     - Low
     - The 1.3 generator (``r13/views_liberty.tcl``) models the ``clk`` pin only: its capacitance from the extracted net, clock-to-output tables indexed by the ``clk`` transition, and each table moved by its measured difference from flat timing to the safe side. The views check holds every output within 2 ps (``--output-bar``).
     - ``make r13-check-views`` and its three ``-bad`` twins, and ``rebuilt`` of ``views/bevp.lef``
     - Done on the 1.2 database of run ``sg-a2-rebuild`` and the 1.3 and 1.3.1 final databases of run ``r13-c`` (``make r13-check-views``, ``make eco2-check-views``), each twin failing

