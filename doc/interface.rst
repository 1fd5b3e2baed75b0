Okra-BEVP interface
===================

Okra-BEVP pools camera features into the bird's-eye-view (BEV) grid. You fill a tile of 256 pixels into its eight banks, then stream a list of (pixel, depth bin) pairs sorted by BEV cell. For each cell and channel group the block sums depth weight times feature exactly, requantizes the sums to INT8 and returns one result of 16 channels. This page gives everything that is seen at the ports and registers of revision 3, which answers an access to an unmapped register address with SLVERR. Release 1.0 implements revision 1, releases 1.1 to 1.3 implement revision 2, and releases 1.3.1 and 1.4 implement revision 3. The last sections list what each revision changed. The plan of the block, its floorplan and its clocking are in the Okra-BEVP specification.

Ports
-----

Every port except the two reset pins is synchronous. The AXI4-Lite ports are sampled and driven on ``aclk`` rising edges, every other port on ``clk`` rising edges.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 8 57

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Block clock, 1,066 MHz (938 ps)
   * - ``rst_n``
     - in
     - 1
     - async pin
     - Compute-domain reset, active low
   * - ``s_axi_aresetn``
     - in
     - 1
     - async pin
     - Register-domain reset, active low
   * - ``aclk_phase``
     - out
     - 1
     - clk
     - High in the ``clk`` cycle that ends on a functional ``aclk`` rising edge
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1, 1
     - clk
     - Fill handshake
   * - ``fill_bank``
     - in
     - 3
     - clk
     - 0 to 3 feature banks 0 to 3, 4 to 7 depth banks 0 to 3
   * - ``fill_addr``, ``fill_data``
     - in
     - 8, 128
     - clk
     - Word address and data of one fill beat
   * - ``list_valid``, ``list_ready``
     - in, out
     - 1, 1
     - clk
     - List handshake
   * - ``list_data``
     - in
     - 64
     - clk
     - One list word
   * - ``result_valid``, ``result_ready``
     - out, in
     - 1, 1
     - clk
     - Result handshake
   * - ``result_data``
     - out
     - 128
     - clk
     - Byte k is the INT8 result of channel 16 x group + k
   * - ``result_cell``, ``result_group``
     - out
     - 16, 2
     - clk
     - Cell index and channel group of the result
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - aclk
     - Write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - aclk
     - Write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - aclk
     - Write response channel, OKAY or SLVERR (revision 3)
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 12
     - aclk
     - Read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - aclk
     - Read data channel, OKAY or SLVERR (revision 3)
   * - ``scan_mode``
     - in
     - 1
     - static
     - Test mode: resets come straight from the pins, clock gates are open in shift. With ``scan_mode`` high and ``scan_en`` low the block works as in function, but each reset pin reaches the logic without synchronizers from the next ``clk`` edge, so it must meet ``clk`` timing.
   * - ``scan_en``
     - in
     - 1
     - clk
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - clk
     - Eight scan chains

Every handshake follows the usual valid/ready rules. A transfer happens on a rising edge where both are high. A sender must not withdraw valid or change its data before the transfer, and the block keeps its own outputs stable in the same way. The block never makes its ready depend on your valid in the same cycle, because every ready and valid that it drives comes straight from a register.

The AXI4-Lite channels carry no ``AxPROT`` signals. Write them off at the interconnect.

Clocks
------

``aclk`` is ``clk`` divided by two inside the block, so it rises on every second ``clk`` edge and is synchronous to ``clk``. You see its phase on ``aclk_phase``: the signal is high in the ``clk`` cycle that ends on an ``aclk`` rising edge and low in the other cycle, so it is never high in two cycles in a row. An AXI4-Lite master on ``clk`` must change its outputs only on the edge that ends a cycle with ``aclk_phase`` high, and must sample the block's AXI4-Lite outputs on that edge only.

``aclk_phase`` stays low while the register domain is in reset, during which ``aclk`` runs at the ``clk`` rate to clock the reset into its registers. The first functional ``aclk`` edge is the sixth ``clk`` edge, counting the first edge that samples ``s_axi_aresetn`` high.

Resets
------

The two resets are separate domains. Both pins are sampled on ``clk`` through synchronizers, so both are asserted and released synchronously inside the block. The pins may change at any time. Hold a pin low for at least four ``clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - ``rst_n`` alone (compute domain)
     - ``s_axi_aresetn`` alone (register domain)
   * - Cleared
     - List FIFO and its buffers, the open cell, every pair and result in flight, the result buffer, fill ownership
     - SHIFT, CONTROL (revision 2), STATUS error bits, the counters WORDS, PAIRS and CELLS, and every AXI4-Lite transaction in progress
   * - Kept
     - SHIFT, CONTROL, STATUS, the counters and the bank contents
     - Everything in the compute domain: traffic goes on, and the next result that closes uses SHIFT = 0 and RELU = 0
   * - Ports during reset
     - ``list_ready``, ``fill_ready`` and ``result_valid`` low
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``, ``s_axi_rvalid`` and ``aclk_phase`` low
   * - Counters and STATUS error bits during reset
     - Count what still happens at the ports (nothing, since every port is closed)
     - Held at zero, counting again from the first cycle after release. An error raised while the register domain is in reset is lost.

No port accepts a transfer while the logic behind it is in reset. The compute-domain readies and valids are low from the third ``clk`` edge after ``rst_n`` falls, counting the edge that first samples it low, and the register-domain readies and valids from the second ``aclk`` edge, counting the edge that first samples ``s_axi_aresetn`` low when that is an ``aclk`` edge. Each domain's readies and valids are low after that edge, and a transfer can still complete on it. Both stay low until after release. Each ready and valid of a domain falls one ``clk`` cycle (compute domain) or one ``aclk`` cycle (register domain) before that domain's logic takes its reset, so a transfer that completes on the edge before is accepted and then discarded with the rest of the state in flight. A write response or read data lost this way is not replayed. After release, ``list_ready`` rises again on the fourth ``clk`` edge, counting the first edge that samples ``rst_n`` high, and the first functional ``aclk`` edge is the sixth ``clk`` edge, counting the first edge that samples ``s_axi_aresetn`` high. Every port works normally from the first cycle it is ready: an access in the first cycle after a reset ends is served, not lost.

You may hold ``list_valid`` and ``fill_valid`` through ``rst_n`` or drop them. A word held through the reset is taken after release like any other, so a pair word is then an orphan, and a ``fill_valid`` that is still high starts a new fill.

A reset of the compute domain makes the block forget the open cell. Start the list again from a header. The bank contents survive, but a tile whose fill was cut by the reset must be sent again.

Fill interface
--------------

A fill beat writes one 128-bit word into one bank. ``fill_bank`` selects the bank and ``fill_addr`` the word.

.. list-table::
   :header-rows: 1
   :widths: 18 18 24 40

   * - Bank
     - ``fill_bank``
     - Address
     - Word
   * - Feature bank b (pixel mod 4 = b)
     - b (0 to 3)
     - {group[1:0], pixel[7:2]}
     - Byte k is the INT8 feature of channel 16 x group + k
   * - Depth bank b (bin mod 4 = b)
     - 4 + b
     - pixel
     - Byte k is the unsigned weight of bin 4k + b

A whole tile is 1,024 feature beats and 1,024 depth beats, in any order. A later beat to the same bank and address overwrites the earlier one.

The fill unit must own the banks before it accepts a beat. When ``fill_valid`` rises, ``list_ready`` falls. The fill unit takes the banks after a cycle with no list transfer, once every list word accepted so far has been issued and the pipeline up to the gather stage is empty. ``fill_ready`` then rises. It stays high while the fill unit owns the banks, also in cycles where ``fill_valid`` is low between beats. The fill unit gives the banks back when ``list_valid`` is high while ``fill_valid`` is low, and ``list_ready`` then rises again. Every list word accepted after that reads the new contents.

A fill may therefore have gaps, and each start of a fill costs the time to drain the list words already accepted.

A fill never stalls the pipeline. The fill unit takes the banks only when the list path is empty, so the issue stage has no word and sends bubbles, and the results of the old tile that are still in the pipeline keep draining to the result port while the fill runs. Your DMA may therefore wait for the last results of tile T before it ends the fill of tile T+1, as long as it keeps taking results. If a fill held the pipeline, those results would stay inside the block, and such a DMA would deadlock.

List interface
--------------

A list is a sequence of 64-bit words. A header opens a cell, and the pair words that follow carry up to four (pixel, depth bin) pairs each. The list is sent once for each channel group. Bits 63 and 62 give the kind of word.

.. list-table:: List word
   :header-rows: 1
   :widths: 20 20 60

   * - Kind [63:62]
     - Bits
     - Field
   * - 01, header
     - [15:0]
     - Cell index
   * -
     - [17:16]
     - Channel group
   * -
     - [32:18]
     - Count of pair words that follow, 0 to 32,767
   * -
     - [61:33]
     - Reserved, write zero
   * - 10, pair word
     - [15k+14]
     - Valid bit of slot k (k = 0 to 3)
   * -
     - [15k+13:15k+6]
     - Pixel of slot k
   * -
     - [15k+5:15k]
     - Depth bin of slot k (0 to 63)
   * -
     - [61:60]
     - Reserved, write zero
   * - 00, 11
     -
     - Reserved kinds

A pair word may hold any set of valid slots, including none. Each pair word counts once against the header's count whatever its slots hold. The pair word that uses up the count closes the cell, and the next word must be a header. A header with count 0 gives a result of zero at once.

Malformed sequences never hang the block and never write an open cell twice. Each sets one STATUS error bit.

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - Sequence
     - Outcome
     - STATUS bit
   * - A word of kind 00 or 11
     - Dropped. It does not count against the open cell's count, and the cell stays open.
     - KIND_ERROR
   * - A pair word with no cell open
     - Dropped
     - ORPHAN_ERROR
   * - A header while a cell is open (the count is larger than the pair words sent)
     - The open cell closes with the pairs received so far and its result is written as usual. The header then opens its own cell.
     - SHORT_ERROR
   * - The list stops while a cell is open
     - The cell waits for its remaining words. No result is written until the cell closes.
     - none

The offline sort must keep two pairs that need the same bank at different addresses out of one word where it can, because such pairs cannot be read in one cycle. A word that breaks this rule is still handled correctly, only more slowly.

Result interface
----------------

Each closed cell gives one result: 16 INT8 channels on ``result_data``, with ``result_cell`` and ``result_group`` copied from its header. Results leave in the order in which their cells close, which is the order of their headers in the list. On an idle pipeline, the result of a cell of one pair word whose pairs issue in one cycle appears on ``result_valid`` 10 ``clk`` cycles after that word is transferred, and each further issue cycle of that word adds one cycle. Which pairs share an issue cycle is given under "Throughput". The block holds a result on the port until you take it. While ``result_ready`` is low the block fills its result buffer of three entries and then stalls the pipeline, so no result is ever dropped.

Arithmetic
----------

For result channel c of group g, the block forms

.. math::

   S_c = \sum_{(p,d)\ \in\ \text{cell}} w(p,d) \cdot f(p, 16g + c)

over the valid pairs of the cell, where the weight w is unsigned 8-bit and the feature f is signed 8-bit. The sum is exact in 32-bit two's complement and wraps only if the list repeats pairs, because the 16,384 distinct pairs of a tile cannot reach 2^31.

The result is then

.. math::

   y_c = \operatorname{sat}_{8}\left(\operatorname{round}\left(S_c / 2^{\mathrm{SHIFT}}\right)\right)

where the division is an arithmetic shift right by SHIFT (0 to 31), the rounding is half to even on the bits shifted out (none when SHIFT is 0), and the saturation clamps to -128 to 127. With SHIFT = 2, for example, a sum of 6 (1.5) gives 2, a sum of 10 (2.5) gives 2, and a sum of -6 (-1.5) gives -2.

With RELU set in CONTROL (revision 2), a channel whose y_c is negative is written as 0. The clamp acts on the rounded and saturated value, so with SHIFT = 2 a sum of -6 gives 0, and a sum of -2 (-0.5), which rounds to 0, also gives 0. With RELU at 0 every result is exactly that of revision 1.

Registers
---------

The registers sit on the AXI4-Lite port at word-aligned byte addresses from 0x000 to 0x018. Address bits [1:0] are ignored. Addresses from 0x01C up are unmapped. Unmapped addresses read as zero, and writes to read-only and unmapped addresses are ignored. Every access to a mapped address is answered OKAY, and an access to an unmapped address SLVERR (revision 3), as Changes in revision 3 gives in full. A write takes effect only in the bytes that ``s_axi_wstrb`` enables.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID (revision 3)
     - RO
     - 0x4256_0n03 (0x4256_0403 at four lanes)
     - [31:16] 0x4256, [11:8] LANES (n), [7:0] revision (3)
   * - 0x004
     - SHIFT
     - RW
     - 0
     - [4:0] requantizer shift
   * - 0x008
     - STATUS
     - RW1C, RO
     - 0
     - [0] KIND_ERROR, [1] ORPHAN_ERROR, [2] SHORT_ERROR (write one to clear); [8] BUSY, [9] FILL_OWNED (read only)
   * - 0x00C
     - WORDS
     - RO
     - 0
     - List words accepted at the list port, every kind
   * - 0x010
     - PAIRS
     - RO
     - 0
     - Valid pairs issued to the multipliers
   * - 0x014
     - CELLS
     - RO
     - 0
     - Results transferred at the result port
   * - 0x018
     - CONTROL (revision 2)
     - RW
     - 0
     - [0] RELU, write negative result channels as 0. Bits [31:1] read 0.

Bits that the table does not list read 0.

BUSY is high while any list word, pair or result is held anywhere in the block. An open cell that waits for its next list word does not count. FILL_OWNED is high while the fill unit owns the banks. The counters are 32 bits wide and wrap, and only the register-domain reset returns them to zero. They count events at the ``clk`` rate, so an event in any ``clk`` cycle is counted. A pair word with three valid slots inside an open cell adds 1 to WORDS and 3 to PAIRS.

The block takes one write and one read at a time. A write needs both its address and its data. They may come in either order or together, and the block raises ``s_axi_awready`` and ``s_axi_wready`` together once it has both. The next write is taken after its response has been accepted. Reads and writes are independent. A write or read takes effect only on its handshake, the edge on which valid and ready are both high. A master that is reset withdraws its valids, and if it does so after the block has raised its readies, nothing is written or read and no response is given.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Two pairs of one cycle in one bank at different addresses
     - The later pair in slot order waits for a later cycle. The sum does not depend on the order in which pairs are issued.
   * - Two pairs of one cycle with the same pixel
     - They share the feature read. If their bins are in the same depth bank they also share the depth read.
   * - A list word and ``fill_valid`` rising in the same cycle
     - The list word is accepted and reads the old tile. Fill waits until it has been issued.
   * - A list word of the next tile before the fill of that tile has ended
     - Not allowed. Keep ``list_valid`` low for tile T+1 until its last fill beat has been accepted.
   * - A fill beat of tile T+1 before the last list word of tile T
     - Not allowed. Keep ``fill_valid`` low until the cycle in which the last list word of tile T is accepted. It may rise in that cycle.
   * - ``rst_n`` against traffic
     - As in Resets. A word, beat or result taken on the edge before the reset reaches the logic is discarded.
   * - ``s_axi_aresetn`` against traffic
     - As in Resets. Compute goes on, and results that close from then on use SHIFT = 0 and RELU = 0.
   * - A SHIFT or CONTROL write against results in flight (CONTROL in revision 2)
     - SHIFT and RELU are both sampled on every ``clk`` edge that the stall does not hold, so a result uses the values held when its cell closes at the accumulator. Results already past that point keep the old values, and a cell that closes within four ``clk`` cycles of a write may take the old or the new value. When nothing stalls, a cell closes at the accumulator three ``clk`` cycles before its ``result_valid`` rises. Write SHIFT and CONTROL between passes.
   * - A STATUS clear against an error in the same cycle
     - The clear takes effect once, on the ``clk`` edge that is also the ``aclk`` edge of the write. An error on that same edge wins, and the bit stays set.
   * - A read and a write of one register on one ``aclk`` edge
     - The read returns the value from before the write. A read on any later ``aclk`` edge returns the new value.
   * - A counter read against an event
     - The read returns the count as it stood at most four ``clk`` cycles before its address handshake.

Throughput
----------

The issue stage takes up to LANES pairs of the open cell each cycle, in slot order, from the word at its head and the next word. A word has no next word beside it in its first cycle at the head, and at most one word leaves the head each cycle, so a word whose pairs were all taken while it was the next word still takes a cycle at the head. A header takes one issue cycle of its own. Peak rate is one pair per lane per cycle.

A depth word holds the bins of one pixel, so a depth bank serves one pixel in a cycle, and a feature bank likewise serves one address. A cell with P pairs therefore needs at least

.. math::

   T_{cell} = 1 + \max\left(\left\lceil P / \mathrm{LANES} \right\rceil,\ \max_b D_b,\ \max_b F_b\right)

issue cycles, where D_b is the number of distinct pixels that the cell asks of depth bank b and F_b the number of distinct feature addresses that it asks of feature bank b. The rate bound of a list is the sum of its pairs over LANES times the sum of T_cell.

.. list-table::
   :header-rows: 1
   :widths: 50 15 15 20

   * - Cell at LANES = 4
     - Pairs
     - T_cell
     - Pairs per lane per cycle
   * - Far field: 16 pixels, four consecutive bins each
     - 64
     - 17
     - 0.94
   * - Near field: 32 pixels, the same two bins
     - 64
     - 33
     - 0.48
   * - 64 pairs in one bin
     - 64
     - 65
     - 0.25

The target is a sustained rate of at least 0.8 pairs per lane per cycle (3.2 at four lanes) on lists of 64-pair cells from the model's offline sort. It is missed on two of the bench's three such lists at four lanes: random cells run at 0.745 (0.055 short) and near-field cells at 0.478 (0.322 short), while far-field cells run at 0.932 (run ``release-1.4``). Neither can be met with depth banks that serve one pixel a cycle, because the offline sort's bound of those lists is 0.780 and 0.485 (``make bound``).

Changes in revision 2
---------------------

Revision 2 adds a clamp of negative results to the requantizer, switched on by the RELU bit of a new CONTROL register. The places marked (revision 2) above are the ones that differ from revision 1:

- CONTROL is mapped at 0x018, which revision 1 left unmapped. Unmapped addresses now start at 0x01C.
- ID reads revision 2.
- With RELU set, a negative result channel is written as 0 (Arithmetic).
- The register-domain reset clears CONTROL, and a CONTROL write meets results in flight in the same way as a SHIFT write.

Ports, pins and the block's outline are unchanged. With RELU at 0 the block computes exactly as revision 1, so software written for revision 1 runs unchanged once it accepts revision 2 in ID. RELU has a register of its own rather than a spare bit of SHIFT, because software that writes stray bits above SHIFT[4:0] must not turn the clamp on.

Changes in revision 3
---------------------

Revision 3 answers a read or write of an unmapped address with SLVERR instead of OKAY, so that the bus fabric reports a wrong register address to software instead of returning zero. ID reads revision 3, which is 0x4256_0n03 (0x4256_0403 at four lanes). The places marked (revision 3) above are the ones that differ from revision 2. Releases 1.0 to 1.3.1 also answered, and performed, a write or read whose master withdrew its valids after the block raised its readies, which a master does only while it is reset. Release 1.4 acts only on the handshake, as Registers states, and is otherwise the same revision 3.

The response depends only on the address that the access carries at its handshake, and address bits [1:0] are ignored as in every revision.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Address
     - Registers
     - Read
     - Write
   * - Mapped, read-write
     - SHIFT (0x004), STATUS (0x008), CONTROL (0x018)
     - OKAY, register value
     - OKAY, written
   * - Mapped, read-only
     - ID (0x000), WORDS (0x00C), PAIRS (0x010), CELLS (0x014)
     - OKAY, register value
     - OKAY, ignored
   * - Unmapped, 0x01C to 0xFFC
     - none
     - SLVERR, data 0
     - SLVERR, ignored

OKAY is 2'b00 and SLVERR is 2'b10 on ``s_axi_bresp`` and ``s_axi_rresp``, so bit 0 of both is always 0. A write with no byte strobe set is answered by its address in the same way. The response codes also have a fixed value outside a response:

- ``s_axi_rresp`` is 2'b00 whenever ``s_axi_rvalid`` is low.
- ``s_axi_bresp`` takes the code of a write on the ``aclk`` edge on which ``s_axi_awready`` and ``s_axi_wready`` rise, one edge before ``s_axi_bvalid`` rises. It keeps that code after the response until the next write is taken. The register-domain reset returns it to 2'b00 on the edge on which that domain's readies and valids fall (Resets), and it stays 2'b00 until the first write after the reset is taken.

Everything else is that of revision 2, the reset of each domain alone and the first access after each reset included. Ports, pins and the block's outline are unchanged. Software written for revision 2 runs unchanged once it accepts revision 3 in ID, as long as it touches only mapped addresses.
