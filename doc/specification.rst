Okra-BEVP specification
=======================

Okra-BEVP is the depth-weighted bird's-eye-view pooling engine of the surround-view SoC. It pools the image features of all eight cameras into the BEV grid every frame. A tile of 256 pixels is filled into eight SRAM banks, and a list of (pixel, depth bin) pairs sorted by BEV cell is then streamed through LANES gather lanes (four in this implementation). Each lane reads one feature word of 16 INT8 channels and one 8-bit depth weight. The products of all lanes are summed per channel, and every channel accumulates exactly in 32 bits until the cell closes. The sum is then requantized to INT8 and returned with its cell index and channel group. The DMA sends the list once for each of the four channel groups.

The block is one flat level on ASAP7, clocked by ``clk`` at 1,066 MHz (938 ps). Its ports, registers, data formats and the outcome of every collision are given in the Okra-BEVP interface. This document gives the structure behind them: units, pipeline, flow control, clocking, test, floorplan and the budgets from which its sizes follow. It describes revision 3, which answers an access to an unmapped register address with SLVERR. Revision 2 added an optional clamp of negative results to the requantizer.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Unit
     - Module
     - Function
   * - List reader
     - ``bevp_list``
     - List port, input buffer, control of the list FIFO macro, read buffer, prefetch of two words
   * - Issue
     - ``bevp_issue``
     - Word decode, bank-conflict arbitration, lane assignment, bank addresses and enables, cell tokens
   * - Fill
     - ``bevp_fill``
     - Fill port, bank ownership, bank write data
   * - Gather crossbar
     - ``bevp_gather``
     - Feature byte select per lane and channel, depth weight select per lane
   * - Multiplier array
     - ``bevp_mac`` with 16 ``bevp_channel``
     - LANES products of u8 weight and s8 feature per channel, and their sum
   * - Accumulator
     - ``bevp_accumulate``
     - 32-bit add every cycle, close and restart at a cell boundary
   * - Requantizer
     - ``bevp_requant``
     - Arithmetic shift, round half to even, saturate to INT8, clamp negative results to 0 when RELU is set (revision 2)
   * - Result buffer
     - ``bevp_result``
     - Skid buffer of three entries at the result port, and the result-full stall term
   * - Stall
     - ``bevp_stall``
     - Global stall, registered once into one copy per group of clock gates
   * - Registers
     - ``bevp_regs``
     - AXI4-Lite slave on ``aclk``, with STATUS and the counters kept on ``clk``, and SLVERR at unmapped addresses (revision 3)
   * - Clocking
     - ``bevp_clocks``, ``bevp_clock_gate``, ``bevp_reset_sync``
     - ``aclk`` gate and divider, ``aclk_phase``, reset synchronizers
   * - Memories
     - ``bevp_sram_256x128`` (8), ``bevp_sram_256x64`` (1)
     - Wrappers around ``fakeram_256x128`` and ``fakeram_256x64``, each with its own clock gate

The feature banks hold 64 channels of a tile, 16 per word, with pixel mod 4 choosing the bank. The depth banks hold 16 bins of a pixel per word, with bin mod 4 choosing the bank. The list FIFO holds 256 list words.

Pipeline
--------

Stages are numbered by the clock edge after the issue register loads (edge 0).

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Edge
     - Register
     - Work ahead of the edge
   * - -2, -1
     - List prefetch
     - FIFO read or bypass into the prefetch
   * - 0
     - Issue
     - Word decode, conflict check, lane assignment, bank addresses and enables
   * - 1
     - Inside the SRAMs, lane selects
     - Address setup at the macro pins
   * - 2
     - Gather
     - SRAM clock-to-output, feature 4:1 per lane byte, depth 4:1 then 16:1 per lane, one weight copy per four channels
   * - 3
     - Partial sums
     - Weight broadcast, the 32 partial-product rows of each channel reduced to four
   * - 4
     - Tree
     - Four rows to two, carry-propagate add, 18-bit signed four-lane sum per channel
   * - 5
     - Accumulator
     - 32-bit exact sum
   * - 6, 7
     - Requantizer
     - Shift and round, then saturate and clamp (revision 2)
   * - 8 on
     - Result buffer
     - Result port

Issue to accumulator takes 5 cycles, against the limit of 9. A stage added for timing is entered in this table.

Each cycle the issue stage takes up to LANES pairs of the open cell, in slot order, from the word at the head of the prefetch and the next word. It skips a pair whose feature bank or depth bank is already taken in that cycle at another address, and the k-th pair taken uses lane k. Pairs of one pixel share the feature read, because the feature address depends only on pixel and group, and share the depth read when their bins fall in one bank. A header takes an issue cycle of its own and travels down the pipeline as a token that starts the cell at the accumulator. The cycle in which the cell's last word leaves the head carries the close flag.

The requantizer samples SHIFT and RELU from the registers on every ``clk`` edge that the stall does not hold, the closing edge of a cell included. A stall then holds the sampled values with the closed sum, and a write during a long stall cannot reach a result that closed before it. RELU (revision 2) is carried beside the rounded values, and the saturate stage writes a channel as 0 when RELU is set and the rounded value's sign bit is set. A rounded value is negative exactly when its sign bit is set, and a -0.5 that rounds to 0 is held as 0, so this is the same function as a clamp after saturation.

Flow control
------------

The pipeline moves forward only. Its one backward signal is the global stall, which holds every pipeline register and every bank read through the clock gates. The stall is formed from registered terms and registered once more, into one copy per group of clock gates, so it reaches only clock-gate enables and never a register's data input.

The stall has two terms.

- Result full: the result buffer raises it at an occupancy of two. The term is registered once in the buffer and once more in the stall unit, so one more result can enter after the term rises. Three entries therefore hold every result in flight when ``result_ready`` falls.
- List empty with the pipeline empty: the clocks stop while there is nothing to do. With pairs in flight, an empty list makes the issue stage send bubbles, so the last cell of a pass always closes.

Fill active acts through the second term and holds only the issue stage. The fill unit takes the banks only when the list path is empty and ``list_ready`` is low, so the issue stage has no word and sends bubbles, and once the pipeline is empty the clocks stop as for an empty list. The results of the old tile that are still in flight drain to the port during the fill. A stall on fill would hold them inside the block, and a DMA that waits for the last results of a tile before it ends the next fill would then deadlock.

The list reader sits outside the stall. The list macro has one port, so in each cycle it is read, written or idle. Words enter an input buffer of four entries behind the port, and ``list_ready`` comes from a register that follows that buffer's free space, with a margin for the word that a registered ready still lets in. While the macro is empty and no read is in flight, the head of the input buffer goes straight to the prefetch or to the back of the read buffer. The macro is read whenever it holds words and the prefetch, the read buffer and the reads in flight have room, and the read data is captured on the next edge into the read buffer, which the stall never holds, because the macro output changes on every enabled edge. The macro is written only when the input buffer holds three or more words and everything downstream of the macro is full. Writing any earlier would make the macro alternate between writes and reads and halve the list rate. Words keep their order in every case, because no word passes the macro while it holds older ones.

Fill takes the banks only after a cycle with no list transfer, when the list path, the issue register and the gather registers are empty. So every list word accepted before the fill reads the old tile, and every word accepted after the fill reads the new one.

Clocks and resets
-----------------

``aclk`` is ``clk`` through an integrated clock gate whose enable register toggles every cycle, so it rises on every second ``clk`` edge with a 25% duty cycle. The constraints create it on the gate output with ``-edges {1 2 5}``. Register reads of ``clk``-domain values cross between two clocks of fixed phase and need no synchronizer. STATUS and the counters are kept on ``clk`` because events happen at the ``clk`` rate.

Each reset pin is sampled by a two-register synchronizer on ``clk``, so reset is asserted and released synchronously. The synchronized request clears every ready and valid of its domain at once. The compute logic takes its reset one ``clk`` cycle after the request, and the register logic two ``clk`` cycles (one ``aclk`` cycle) after it, so no port accepts a transfer on the edge where its logic is reset. While the register domain is in reset the ``aclk`` enable is forced on, so that its registers receive edges. The force is released from the stage before the last, so the first functional ``aclk`` edge comes 1,876 ps after the last reset edge.

Every other register has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous reset. Data registers have no reset.

Test
----

Scan is full, in eight chains stitched by location after global placement. The scan flops are ordered along a serpentine over the core and cut into eight chains whose lengths differ by one flop at most, so with 4,285 scan flops the first five chains hold 536 and the other three 535. The ``aclk`` registers of revision 1 stay together on one chain, and a lockup latch sits where that chain passes from ``aclk`` to ``clk`` registers. Each chain ends on a buffer that drives its ``scan_out`` pin. The ASAP7 scan flop has only an inverted output, so a chain inverts at each stage that its stitch takes from that output. Every clock gate has ``scan_en`` on its test enable. In ``scan_mode`` the synchronized resets are bypassed by the reset pins. The synchronizer registers are not on a chain, and no chain ends on a synchronizer's first stage.

Revision 2 adds five flops: the CONTROL write select and read select and RELU on ``aclk``, and the RELU sample and its copy beside the rounded values on ``clk``. Each is a scan flop, joins a chain near it and takes its clock from a neighbouring register under the same clock gate. The chain lengths still differ by one flop at most, and a lockup latch sits wherever a chain passes between ``aclk`` and ``clk`` registers. The shift check of revision 2 takes each chain's expected length from the stitched netlist, not from the flop count.

Floorplan
---------

The block is a rectangle of 1.3:1 with the long side east-west, sized for 54% utilization at the start. The first outline follows from an estimate of 4,800 um² of cells and 11,938 um² of macros (eight banks of 16.72 x 84 um and the list FIFO of 16.72 x 42 um), which gives a core near 200 x 154 um. The first synthesis at LANES = 4 replaced the estimate. It gave 6,137 um² of cells, or about 6,680 um² with every flop at the size of its scan twin, so the core is 211.788 x 162.810 um (34,481 um²) and the die, with a 2.16 um margin for the pins and the ring, is 216.108 x 167.130 um. The outline is fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Size
     - Derivation
   * - Core area
     - (6,680 um² of cells + 11,938 um² of macros) / 0.54 = 34,480 um²
   * - Core width and height
     - sqrt(34,480 x 1.3) = 211.8 um, and 211.8 / 1.3 = 162.8 um
   * - Bank row
     - 8 x 16.72 um of banks + 2 x 12 um + 2 x 8 um of channels = 173.8 um, which leaves three gaps of 12.7 um between the pairs, where the backs of the banks meet
   * - Logic band
     - 162.8 - 84 um of bank height = 78.8 um, less the FIFO macro at its west end

The eight banks stand upright in one row along the north edge, in facing pairs with a routing channel between the two banks of each pair. From west to east the pairs are D0 D1, F0 F1, F2 F3 and D2 D3. The west bank of each pair is mirrored about its vertical axis so that both pin edges face the channel, and no bank is flipped in y, so the read data pins of every bank are at its south end, nearest the logic. The channels start at 12 um for feature pairs and 8 um for depth pairs and are sized at global route. The macros block M1 to M4 only, so M5 to M7 over them carry the fill bus and part of the read data.

The logic band below the bank row holds, from west to east, the list FIFO macro with the list reader and issue, the gather crossbar and the 16 channel slices under the two feature pairs, the accumulators, and the requantizer and result buffer at the east edge. The registers, the clock root, the reset synchronizers and the scan ports are at the middle of the south edge.

Pins are on M4 on the west and east edges and on M5 on the south edge. Fill pins are on the upper part of the west edge next to the bank row, and list pins on the lower part next to the FIFO.

The power grid uses M1 and M2 rails, M5 and M6 straps, M7 to join them and M8 and M9 for the block's power pins, which leaves M1 to M7 for signals. Each macro joins the grid through M5 straps over its M4 power pins. The static IR drop must stay under 3% of the supply with each SRAM counted at 2.0 mW.

The clock root is at the middle of the south edge, with the ``aclk`` gate beside it. Each bank's clock gate is placed within about 20 um of its macro's clock pin, because an 84 um leaf from the channel mouth would break the 60 ps clock slew limit and make the SRAM clock late against its 50 ps input hold. The ungated clock runs up the channel as a tree net. Clock nets use M5 and above, with a non-default rule on the trunk.

Two buffers beside the ``clk`` pin split the tree. One drives the tree of the ungated registers. The other drives the 44 clock gates through one buffer for each sixth of the core, so that a gate's clock pin is reached one to two levels earlier than an ungated register. This takes the gate and its own subtree out of the gated registers' insertion, which otherwise put them 60 to 140 ps after the ungated ones. The gated groups still differ by their subtrees, and the gather feature registers, whose 128 flops sit behind one gate each, arrive about 65 ps after the ungated mean. A gate cannot be made earlier, so the tree is balanced to the midpoint between the ungated registers and that latest group. The register tree and every gate whose registers arrive more than half a buffer before that target get delay buffers in front of them. This keeps the port registers within about 40 ps of their mean, against the 46.9 ps that the sign-off allows, for about 30 ps more insertion. Leaf clusters hold up to 24 registers within 40 um, which keeps the clock pin slew under 60 ps at TT.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Budget
     - Figure
     - Basis
   * - Usable time per stage
     - about 850 ps
     - 938 ps less 28 ps setup uncertainty, about 50 ps clock-to-output and setup, and 5% OCV
   * - Bank read stage
     - about 590 ps
     - 240 ps clock-to-output with the 10% derate on the typical-only SRAM view, up to 170 um of wire on the depth side, three mux levels, setup
   * - Partial sums stage
     - about 630 ps
     - Weight copy driving 32 gate inputs, six full-adder levels
   * - Result buffer depth
     - 3 entries
     - Stall at occupancy two, registered twice before it holds the pipeline, so one more result enters
   * - Latency
     - 5 of 9 cycles
     - Issue to accumulator, per the pipeline table
   * - Clock insertion
     - 350 ps (``clk``), 420 ps (``aclk``)
     - From the clock pin to flops and SRAM clock pins, to balance with the DMA and NoC neighbours
   * - Throughput
     - 0.94 pairs per lane per cycle
     - Far-field cells of 64 pairs in 17 issue cycles. Near-field and random cells are bounded lower, as the interface states

Cells
~~~~~

The requirements estimate the block at 50,000 placed cells. LANES = 4 is the lane count nearest that estimate at first synthesis, with 53,157 cells against 45,455 at LANES = 3 (runs ``synth-l4`` and ``synth-l3``), and it is the size built.

The first synthesis is flat, and its record counts only the whole netlist and the multiplier array. Every unit was therefore counted again on a synthesis of the same RTL with the same settings in which every module is kept as its own level (run ``synth-units``, commit ed5f694, whose RTL is that of the first synthesis, with SYNTH_HIERARCHICAL=1 and SYNTH_MINIMUM_KEEP_SIZE=0). Logic is not optimized across the modules' ports there, so that synthesis gives 57,794 cells, 8.7% more than the flat netlist. The planned cells are the budget that was set before the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 24 28 12 18 18

   * - Unit
     - Modules
     - Planned
     - First synthesis, flat (``synth-l4``)
     - Modules kept (``synth-units``)
   * - Multiplier array
     - ``bevp_mac``, 16 ``bevp_channel``
     - 16,000
     - about 24,600 in the 16 slices
     - 26,009
   * - Gather crossbar
     - ``bevp_gather``
     - 4,000
     - not counted
     - 8,775
   * - Requantizer
     - ``bevp_requant``
     - 6,000
     - not counted
     - 8,171
   * - Accumulator
     - ``bevp_accumulate``
     - 3,500
     - not counted
     - 6,219
   * - Control, ports and registers
     - ``bevp_list``, ``bevp_issue``, ``bevp_fill``, ``bevp_result``, ``bevp_regs``, ``bevp_stall``, ``bevp_clocks``, the SRAM clock gates
     - 6,500
     - not counted
     - 8,620
   * - Buffers, hold repair and clock tree
     - added after synthesis
     - 12,000
     - none
     - none
   * - Total
     -
     - about 48,000
     - 53,157
     - 57,794
   * - Flip-flops
     -
     - about 4,400
     - 4,289
     - 4,297

The multiplier array, the gather crossbar and the accumulator are each 1.5 to 2.2 times their planned size, and the whole netlist at synthesis is already above the placed estimate. The floorplan follows the synthesized area, as the Floorplan section derives. The routed block of run ``full-2-eco`` places 55,207 cells, including the buffers, hold repair and clock tree.

Spare cells
-----------

Release 1.3 carries spare gates and flops in its base layers, so that a later fix can be made in the metal and via masks alone. They are placed in clusters on a regular grid over the standard-cell area after global placement, before detailed placement, and the placer legalizes the logic around them. Release 1.2 has no spares, and its flow is unchanged.

Each cluster holds the gates that small fixes use, two scan flops and its own tie cell, all in LVT:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Cell
     - Count
     - Use
   * - ``INVx2``, ``BUFx2``
     - 2
     - Inversion, a buffer for a longer wire
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``
     - 3
     - Two-input decode
   * - ``AO21x1``, ``OA21x2``
     - 2
     - AND-OR and OR-AND of three inputs, an enable or a set term
   * - ``AO22x1``
     - 1
     - A two-way multiplexer in AND-OR form (ASAP7 has no MUX2)
   * - ``XOR2xp5``
     - 1
     - Compare, parity, inverting a bit under control
   * - ``SDFHx1``
     - 2
     - A register, including a hold multiplexer through SE and SI
   * - ``TIELOx1``
     - 1
     - Ties every input of the cluster

A cluster therefore holds 12 cells and 1.62 um² and is about 6 um wide on two rows. Every input, the flops' clock, D, SI and SE pins included, is on the cluster's tie, and every output is left open. The gates and the tie are dont_touch, so that timing repair neither sizes nor removes them. The flops stay free, because a dont_touch flop stops the clock tree builder, and they are never a clock sink while their clock pin is tied. Unused spare flops are not stitched into a chain, draw no clock power and are left out of the scan checks. The flow writes every spare, its master and its cluster's grid point to ``spares.tsv`` in the results folder, and the floorplan and scan check, the spare check and the scan shift simulation read that list.

Pitch
~~~~~

A spare serves a fix only if its delay, with the wire that reaches it, fits the path. At SS a ``NAND2x1`` in LVT takes about 17 ps into its own pin load and about 34 ps into 20 um of wire (0.173 fF/um), and that wire adds about 21 ps to the x1 gate that drives the spare, so a spare 20 um away costs about 55 ps. Within a 20 um grid no register is more than 10 um from a cluster in each direction, so a fix reaches a spare within that cost.

No pitch brings that cost near the datapath stages of the 833 ps clock, which close with 5 to 10 ps to spare (partial sums, requantizer and accumulator). Spares therefore serve the control logic, the ``aclk`` registers and the AXI4-Lite interface, the skid buffer of the result path (+547 ps in release 1.2) and the stall group (+318 ps). A fix inside a datapath stage needs new base layers.

The grid is centred on the core with ten columns and eight rows at 20 um. A grid point takes a cluster when its 20 um square holds at least 100 placed cells and two rows of cells there clear every macro and its halo. A grid point that falls on a bank takes its cluster along the row into the nearest channel, on four or six rows where two do not fit, so that the bank gates and the fill registers in the channels are served too. Most squares between the banks hold only a few channel buffers and get no cluster.

This gives 52 clusters, of which 15 stand off their grid point in a channel or beside the list FIFO. Because the grid is centred, a register at the core's west or east edge can be 15.9 um from the nearest column and 10 um from the nearest row, so the spare check holds every register within 26 um (Manhattan) of a cluster's centre. In the placement of run ``r13-b`` the largest distance is 24.4 um (a result register at the east edge) and the median is 10.1 um.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Clusters
     - 52 on a 20 um grid, 15 of them moved along their row off a blocked grid point
   * - Spare cells
     - 624 (52 x 12), about 1% of the placed cells
   * - Spare area
     - 84.2 um², 0.24% of the 34,481 um² core
   * - Spare flops
     - 104

A share of the core (1%, about 2,700 cells) would have been far more than a fix can use and would have cost placement density in a block that closes with little setup margin, so the count follows from the grid instead.

Scan
~~~~

The stitch of release 1.3 gives the chain that holds the ``aclk`` registers the shorter length. With 4,290 scan flops the first six chains hold 536 and the last two 537, and the ``aclk`` registers lead chain 0, ahead of its lockup latch. A spare flop that a fix puts on ``aclk`` joins that stretch ahead of the latch, which brings chain 0 to 537, and the chains still differ by one flop at most. A spare flop that a fix puts on ``clk`` joins the nearest ``clk`` chain of 536.

Changes in revision 2
---------------------

Revision 2 adds the RELU clamp of the requantizer and the CONTROL register that switches it, as the Okra-BEVP interface specifies. The places above that name revision 2 are the ones that differ from revision 1. With RELU at 0 the block computes exactly as revision 1.

Revision 2 is built as an ECO on the final database of revision 1, so the outline, pins, macro placement, power grid and abstract are unchanged. The patched RTL is synthesized with the settings of revision 1, and only the changed cones are taken into the database: the CONTROL write and read decode, the register read multiplexer and the 128 output data registers of the requantizer. The gates of the old cones are removed. Every cell of revision 1 stays locked in place, the new cells go into free sites beside their loads, and their nets are sized and buffered before incremental routing, because cells taken from synthesis have not been through repair.

RELU is applied in the saturate stage and not in the round stage. In the round stage it would change all 160 rounded registers, whose cones hold the barrel shifters on the block's tightest requantizer paths from the sampled SHIFT, and those cones would be rebuilt from unrepaired gates. In the saturate stage only the output data cones change, and the result is the same.

The AXI4-Lite inputs of revision 1 meet hold at FF by only 1.0 ps in the Liberty views, because a timing model cannot carry the 15.4 ps of common-path credit that flat timing gives them. Revision 2 adds delay at these inputs until the FF Liberty view shows at least 10 ps of hold. Their setup slack easily allows it.

Changes in revision 3
---------------------

Revision 3 answers a read or write of an unmapped address (0x01C and up) with SLVERR, and ID reads revision 3 (0x4256_0403 at four lanes), as Changes in revision 3 of the Okra-BEVP interface gives in full. Mapped addresses, read-only ones included, are still answered OKAY, and everything else is that of revision 2. Only ``bevp_regs`` changes, and bit 1 of ``s_axi_bresp`` and ``s_axi_rresp`` is no longer constant.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Output
     - Source
   * - ``s_axi_rresp[1]``
     - ``s_axi_rvalid`` and no bit of ``read_select_q`` set. The read decode already holds the selected register from the address handshake until the response is taken, so no register is added. The select has no reset, so ``s_axi_rvalid`` keeps the output known after reset.
   * - ``s_axi_bresp[1]``
     - ``write_unmapped_q``, a new ``aclk`` register set at ``write_start`` when ``s_axi_awaddr[11:2]`` is above the CONTROL word. The address may change once the readies have been raised, so the flag is held in a register until the next write is decoded. It is reset with the write handshake registers, so ``s_axi_bresp`` is known from reset on.

An address is mapped when the decoders of revision 2 know it, which is word 0 to 6 of ``s_axi_awaddr[11:2]`` and ``s_axi_araddr[11:2]``. Revision 3 reads no address bit that revision 2 leaves unread.

Revision 3 is built as a metal-only change on the final database of release 1.3, so the change is kept to the one flag register and a few gates that spare cells can supply. The flag is a scan flop on ``aclk`` like the write decode registers beside it.

Revision 3 in metal
~~~~~~~~~~~~~~~~~~~

The change uses 20 spare gates and one spare flop of four clusters at the south edge, next to ``u_regs``, and disconnects them from their ties. No input of a used spare stays on its tie, so an AO22 or OA21 that serves as a two-input gate takes its inputs twice. No cell is added, removed, moved or resized, fill included. The gates are:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Output
     - Spare logic
   * - ID bit 0
     - The D input of ``s_axi_rdata[0]`` is ORed with ``s_axi_arready`` and ``read_select_q[0]`` (a NOR2 of the two registers' inverted outputs and an AO21 used as OR2). When ``s_axi_arready`` is low the register holds, and the extra term is 0.
   * - ``s_axi_rresp[1]``
     - An AND tree of ``s_axi_rvalid`` and the seven inverted select outputs (AND2, OA21 and AO22 used as AND2, two NAND2, a NOR2 and a final AND2) and a spare ``BUFx2``, which drives the port in place of its tie cell. The freed tie cell keeps a net of its own, so that it stays in the netlist.
   * - ``s_axi_bresp[1]``
     - ``write_unmapped_q`` on a spare ``SDFHx1``. Its D input is ``clear_n & (write_start ? unmapped : q)``, where ``unmapped`` is ``s_axi_awaddr[11:5] != 0`` or ``s_axi_awaddr[4:2] == 7`` (the existing OR4 of bits 11, 9, 8 and 6 and five spare gates), and ``clear_n`` repeats the reset term of the write ready register. Its QN output feeds the hold term and, through an inverter, the port. The masks that the change cuts again are M1 to M6 and V1 to V5, where M1 changes only by the enclosures of the new vias on cell pins.

``write_start``, the OR4 of the high address bits and the reset term are taken from the 1.3 netlist. The edit checks the master and inputs of each such gate before it connects to it. The spare flop takes the ``aclk`` leaf and the scan enable net of the nearest ``aclk`` register, and it joins chain 0 between two ``u_regs`` registers of its ``aclk`` stretch, which makes chain 0 537 flops long.

Only the changed nets are routed. Every other net keeps the wiring of release 1.3 exactly, held as special wiring in a scratch routing session, and the new wiring is copied back into the database. Since the router keeps corner spacing to regular wiring only, the router's rule check is run on the copied-back change, and a held net found too close to it is held as regular wiring without a route guide when the change is routed again, until the check finds nothing.

Register port of release 1.4
----------------------------

Release 1.4 builds revision 3 afresh with the flow of release 1.3 and repairs the register port, which in every earlier release acted on the edge after its readies rose whether or not the valids were still high. A write takes effect on ``write_ready_q & s_axi_awvalid & s_axi_wvalid``, so SHIFT, CONTROL and ``s_axi_bvalid`` follow the handshake itself, and a read on ``s_axi_arready & s_axi_arvalid``, which loads ``s_axi_rdata`` and raises ``s_axi_rvalid``. A master withdraws its valids only while it is reset, and the register reset then clears the readies one ``aclk`` edge later.

The STATUS clear lives on ``clk``. Gating it with the valids on the handshake edge would put the AXI4-Lite inputs on a ``clk`` path of one ``clk`` period, of which their 666 ps budget leaves 167 ps. Instead ``status_write_q``, an ``aclk`` register, notes a STATUS write on its handshake edge, and the clear is applied on the next ``clk`` edge, once, with the error events of the handshake edge (``error_event_q``) put back. A read samples STATUS on ``aclk`` edges only, so what a read returns is that of a clear on the handshake edge.
