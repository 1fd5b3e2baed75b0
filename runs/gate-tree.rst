Clock gates on a tree of their own
==================================

This run rebuilt the clock tree on the stitched placement of ``scan-l4`` with the setup of commit 1af4edd (``make orfs-do-cts BEVP_CORES=4`` in a copy of the build folder). It follows the own tree of ``cts-own``, where every clock gate was a sink of the register tree.

Cause
-----

With the gates on the register tree, each gate's clock pin arrived with the ungated registers (about 200 ps at SS), and the registers behind it came another 60 to 140 ps later (the gate, then two or three levels of its own subtree). The sinks, grouped by the gate in front of them, read at SS::

  group                          sinks    min    max   mean   gate pin
  ungated                          906  157.4  247.2  212.2
  u_accumulate.u_gate              531  312.0  326.9  319.0   195.6
  u_issue.u_gate                   161  338.4  350.0  342.8   229.8
  u_result.u_head_gate             146  312.1  317.0  314.3   210.5

The chains, stitched by location, pass between gated and ungated registers about 1,700 times, and flow hold repair stopped on them (RSZ-0064, -55 ps at FF). The output registers of the result port are behind ``u_head_gate``, so the skew at the port registers followed the same 100 ps step.

Fix
---

``flow/cts_setup.tcl`` now splits the ``clk`` port's loads between two root buffers beside the pin. One drives the ungated registers, and the tree builder makes their tree (``-clk_nets`` names that net and each gated net, so the trees are not balanced against each other). The other drives a tree of two levels built by the script: one buffer for each sixth of the core, placed at the middle of its gates, drives the gates of that sixth. ``flow/cts_repair.tcl`` then compares each gate's sinks with the mean of the ungated registers and puts ``BUFx4`` delay buffers in front of any gate whose sinks are more than half a buffer early (12 buffers, on the list FIFO gate and eight channel gates).

Figures from ``make clock-report`` (one corner per session, parasitics estimated from placement, insertion as the late arrival with the 5% derate):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Gates on the register tree (``cts-own`` on ``scan-l4``)
     - Gate tree (``cts-gates``)
     - Target
   * - ``clk`` insertion at SS, min / max / mean
     - 195 / 350.0 / 287 ps
     - 180.7 / 302.8 / 249.9 ps
     - at most 350 ps
   * - ``clk`` insertion at FF, min / max / mean
     - 126 / 239 / 190 ps
     - 119.8 / 210.8 / 166.5 ps
     - at most 350 ps
   * - ``aclk`` insertion at SS / FF, mean
     - 283 / 186 ps
     - 242.4 / 158.2 ps
     - at most 420 ps
   * - Skew at ``clk`` port registers, SS / FF
     - 123 / 86 ps (input side only, see below)
     - 56.9 / 50.3 ps
     - within the sign-off bar
   * - SRAM clock pin slew, SS
     - 47 ps
     - 46.1 ps
     - 60 ps
   * - Setup WNS at SS
     - -3.5 ps
     - -3.9 ps (TNS -31.7 ps)
     - 0
   * - Hold WNS at SS / FF
     - -32.7 / -55.3 ps
     - +26.1 / +9.7 ps
     - 0
   * - ``stall_enable`` setup at SS / FF
     - 436 / 636 ps
     - 410.8 / 613.4 ps
     - reported
   * - ``stall_enable`` hold at SS / FF
     - 92 / 28 ps
     - 140.3 / 72.8 ps
     - reported
   * - Hold buffers in the tree stage
     - 16 left unrepaired (RSZ-0064)
     - 1,525, none left
     -

Hold now closes, and insertion has 47 ps of margin at SS. The hold buffers rose from about 230 to 1,525 (0.8% of the area). The flow's repair names SRAM write-data inputs as the worst hold endpoints, because the bank gates' registers sit 30 to 60 ps after the mean and the fakeram inputs need about 50 ps of hold.

The clock report of ``cts-own`` took the last pin of each output path as its launching register, but that pin is the clock source, so the output registers were missing from its port-skew figure. The report now takes the last register clock pin on the path. The 123 ps above is therefore the input side only. The 56.9 ps counts both sides (755 registers).

Not run here: routing, extraction and the sign-off clocks check. Setup is judged again after global routing.
