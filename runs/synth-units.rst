Cells per unit
==============

The first synthesis (``synth-l4``) is flat, so its netlist gives the whole block's cell count and no count per unit. This run synthesized the RTL of commit ed5f694, which is that of the first synthesis, with the project's flow settings and ``SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0`` on the make command line, at 4 threads, so that every module stays a level of its own. The counts come from Yosys's statistics of that netlist (``synth_stat.txt``).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Cells
     - Area (um²)
   * - Multiplier array (16 ``bevp_channel`` slices and ``bevp_mac``)
     - 26,009
     -
   * - Gather crossbar (``bevp_gather``)
     - 8,775
     -
   * - Requantizer (``bevp_requant``)
     - 8,171
     -
   * - Accumulator (``bevp_accumulate``)
     - 6,219
     - 730.7
   * - Control, ports and registers
     - 8,620
     -
   * - Total, standard cells
     - 57,794
     - 18,568.5 with the nine SRAMs

Logic is not optimized across the modules' ports, so the total is 8.7% above the flat netlist's 53,157. Each channel slice has 1,619 cells.

The run stopped after the statistics: the next step reads the flat SDC into the hierarchical netlist, and ``u_clocks.u_aclk_gate.u_icg/GCLK`` does not exist there (``STA-0374``). Nothing after synthesis was run, and the netlist is used for nothing else.
