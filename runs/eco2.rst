Release 1.3.1 runs: interface revision 3 in metal
=================================================

Release 1.3.1 is revision 3 of the interface (ID 0x4256_0n03, SLVERR on unmapped AXI4-Lite addresses) made on the final database of release 1.3 by connecting spare cells in the metal and via layers. The stages are ``make eco2-synth`` (the revision 3 copy synthesized with the 1.3 settings, the reference of the equivalence check) and ``make eco2-metal``, which runs three scripts and then the flow's final report and GDS in flow variant ``eco2``:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Script
     - Step
   * - ``eco/eco2_edit.py``
     - Checks the 1.3 gates that revision 3 taps (``write_start``, the OR4 of address bits 11, 9, 8 and 6, the reset term of the write ready register), maps each gate of the change onto the nearest free spare that can give its function, connects the spare flop to the ``aclk`` leaf, scan enable and chain 0, and drops the wires of every net whose pins changed. It writes the database, its DEF, the changed nets (``eco2_nets.txt``), the used spares (``eco2_used.txt``) and the connection table (``eco2_spares.tsv``).
   * - ``eco/eco2_route.tcl``
     - A scratch session from that DEF. Every other routed net is made special and its wires are copied shape by shape into special wiring, so the router cannot move them. The changed nets are then routed globally and in detail with the flow's layers.
   * - ``eco/eco2_splice.py``
     - Copies the routing of the changed nets from the scratch DEF into the edited database, which the flow's final report and GDS step then take as ``6_1_fill.odb``.

Run ``r13-c``
-------------

The change was built on the final database of run ``r13-c`` in its build folder at 4 threads, first at commit 87fa9ab and then, after its first sign-off run, at commit 1eb0c9c (below). The figures of this section are those of the first build unless they say otherwise. ``runs/eco2/`` holds the files that ``make eco2-metal`` and ``make eco2-paths`` wrote there (``eco2_spares.tsv``, ``eco2_nets.txt``, ``eco2_paths_before.tsv`` and ``eco2_paths_after.tsv``).

The edit used 19 spare gates and one spare flop in five clusters along the south edge, next to ``u_regs`` (``runs/eco2-spares.png``, ``make eco2-picture``). No input of a used spare was left on its tie: an AO22 or OA21 that serves as an AND2 or OR2 takes its inputs twice.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Spares used
     - Logic
   * - 0
     - AND2x2, AO21x1, AO22x1, NOR2x1
     - unmapped address decode, hold term of ``write_unmapped_q``
   * - 1
     - SDFHx1, NAND2x1, NOR2x1, AO21x1, AO22x1, OA21x2, AND2x2, INVx2
     - ``write_unmapped_q``, its reset term and next state, ``s_axi_bresp[1]``, part of the select tree
   * - 2
     - NOR2x1, AO21x1, AND2x2, OA21x2, NAND2x1, AO22x1
     - ID bit 0 into ``s_axi_rdata[0]``, the select tree of ``s_axi_rresp[1]``
   * - 9, 10
     - AO21x1, AND2x2
     - hold multiplexer of ``write_unmapped_q``, last AND of ``s_axi_rresp[1]``

The edit printed::

  eco2_edit: s_axi_rresp[1] taken from _99673__16
  eco2_edit: s_axi_bresp[1] taken from _99671__14
  eco2_edit: spare_1_sdfhx1 clocked beside u_regs.write_data_q\[3\]$_DFFE_PP_
  eco2_edit: chain u_regs.write_data_q\[3\]$_DFFE_PP_ -> spare_1_sdfhx1 -> u_regs.write_shift_q$_DFFE_PP_ (link load u_regs.write_shift_q$_DFFE_PP_/SI)
  eco2_edit: 20 spares used, 49 nets to route

The two response bits had a tie cell each, which now drives nothing. The 49 changed nets are the 18 new nets, the five clusters' ties, the register and input nets that gained a load, the ``aclk`` leaf and scan enable net of the spare flop, the chain link, and the two response ports. The scratch session held 59,609 nets (996,728 shapes) and routed the 49 in about six minutes at 4 threads::

  eco2_route: 59609 nets held as special wiring (996728 shapes), 49 nets to route
  [INFO DRT-0199]   Number of violations = 52.
  [INFO DRT-0199]   Number of violations = 7.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.
  eco2_splice: 49 nets spliced

On the routed database before the ECO passes of the same run, where the edit made the same choices, the DEF of the spliced database was compared net by net with that of the 1.3 database: of 59,057 nets, 31 differ and all of them are changed nets, and the other 18 changed nets are new. Every other net's wiring is the same.

Timing of the changed paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco2-paths`` times the changed points on the 1.3 and 1.3.1 final databases with their extracted parasitics, setup at SS and hold at FF. The response bits were ties in 1.3 and are untimed there. The 1.3.1 figures are those of the second build (``runs/eco2/eco2_paths_after.tsv``).

.. list-table::
   :header-rows: 1

   * - Point
     - 1.3 setup / hold (ps)
     - 1.3.1 setup / hold (ps)
   * - ``s_axi_rresp[1]`` (port)
     - untimed
     - +622.3 / +95.2
   * - ``s_axi_bresp[1]`` (port)
     - untimed
     - +802.3 / +64.1
   * - ``s_axi_rdata[0]`` register, from the ``clk`` counters
     - +340.1 / +17.4
     - +298.3 / +33.3
   * - ``write_unmapped_q`` (``spare_1_sdfhx1/D``)
     - (spare)
     - +589.0 / +26.8
   * - Worst through any used spare gate
     - (spares)
     - +298.3 / +26.8

The ID term costs the ``s_axi_rdata[0]`` register 41.8 ps of its 340 ps, which is about the 55 ps of a spare 20 um away that the specification's pitch derivation gives. Every path of the change keeps more than 290 ps of setup and 26 ps of hold, because revision 3 lands on the ``aclk`` registers and the AXI4-Lite ports, whose budgets are those of a 1,666 ps clock.

Masks
~~~~~

``make eco2-masks`` compares the 1.3 and 1.3.1 GDS layer by layer after flattening. The first comparison, with ``base`` standing for every layer but M2 to M9 and V1 to V9, failed on M1::

  compare_masks: 11 of 33 masks changed, 5,823 shapes changed, 234.6 s
  FAIL M1 changed, expected unchanged

In that first build the 283 changed M1 shapes equal the 283 changed V1 shapes: each is the M1 enclosure of a via that lands on a cell pin, and every ASAP7 cell pin is on M1, so no connection to a spare can leave M1 as it was. ``base`` now stands for every layer below M1 (the front end, the local interconnect and V0), and M1 counts among the metal masks that the change cuts again.

The second build, compared with ``base`` so defined, passed (``compare_masks: 11 of 33 masks changed, 5,902 shapes changed``, ``PASS unchanged as expected``):

.. list-table::
   :header-rows: 1

   * - Mask
     - Shapes in 1.3
     - Shapes in 1.3.1
     - Changed
   * - M1
     - 971,525
     - 971,543
     - 272
   * - V1
     - 2,279,220
     - 2,279,238
     - 272
   * - M2
     - 818,060
     - 818,370
     - 1,848
   * - V2
     - 354,937
     - 355,137
     - 884
   * - M3
     - 616,642
     - 617,131
     - 1,877
   * - V3
     - 79,088
     - 79,212
     - 244
   * - M4
     - 134,619
     - 134,840
     - 415
   * - V4
     - 58,072
     - 58,088
     - 20
   * - M5
     - 50,644
     - 50,683
     - 47
   * - V5
     - 11,835
     - 11,844
     - 9
   * - M6
     - 13,746
     - 13,760
     - 14

The other 22 layers are unchanged, the front end, V0, V6 to V8 and M7 to M9 among them. The fix therefore needs 11 new masks, M1 to M6 and V1 to V5.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make eco2-check-spares`` (spare list with the used spares)
     - PASS, 0 failed on the second build: 603 unused spares on their ties with open outputs, 21 used spares with every input on a functional net and every output loaded, 103 unused and 1 used spare flops
   * - ``make eco2-scan-shift``
     - PASS every chain on the second build: chain 0 537 flops with the used spare flop, 536 x 5 and 537 x 2 for the others, so the chains still differ by one flop at most
   * - Sign-off equivalence against the revision 3 synthesis (``signoff run --only equiv`` on the spliced database before the ECO passes, a trial)
     - PASS, 6 of 6 items, in 62 s

First sign-off run and the fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/bevp_eco2.toml --record -j 4`` on the first build ended::

  PASS  frozen       5 of 5 items passed, 460 s
  FAIL  electrical   12 of 13 items passed, 588 s
          fail port_buffers: 2 ports meet logic with no buffer or pad between: s_axi_awaddr[3], s_axi_rresp[1]
  PASS  slack        36 of 36 items passed, 590 s
  PASS  equiv        6 of 6 items passed, 766 s
  FAIL  routing      4 of 6 items passed, 1685 s
          fail rules/Corner_Spacing/M2: 1 in build/signoff/bevp_eco2/routing/violations.txt: _05794_ and _29146_ at 103.242 3.069 um
          fail rules/Corner_Spacing/M3: 4 in build/signoff/bevp_eco2/routing/violations.txt: _01321_ and _01502_ at 126.423 6.383 um, _01503_ and net18088 at 115.731 5.232 um, _04102_ and eco2_select47 at 100.287 33.343 um and 1 more
  PASS  drc          3 of 3 items passed, 3440 s
  FAIL  goals        7 of 8 items passed, 0 s
          fail cells_removed: 2 (at most 0)
  SIGNOFF FAIL bevp_eco2 (not signed off): 27 passed; failed: routing, electrical, goals

Setup was +6.481 ps at SS and hold +14.274 ps at FF, and the base layers, pins and outline held. The three failures had three causes, each fixed in commit 1eb0c9c:

- ``s_axi_awaddr[3]`` reaches the logic through a hold buffer (``HB4xp67``), not a ``BUF``, so the edit took the port's own net. It now takes the net behind a hold buffer too. ``s_axi_rresp[1]`` was driven by a spare AND2 in place of its tie. A spare ``BUFx2`` of cluster 2 now drives the port.
- The two response tie cells were left with no connection, and a cell with no connection leaves the netlist, so sign-off counted them as removed. Each now drives a net of its own (``eco2_rresp1_tie``, ``eco2_bresp1_tie``), and both cells stay in place.
- The scratch router keeps corner spacing to regular wires but not to the special wiring that holds the other nets, so five corners came closer than the M2 and M3 rules allow, while the router reported 0 violations. The five held nets of those corners (``eco/eco2_reroute.txt``) are now routed again with the change, as regular nets.

The second build used 20 spare gates and the spare flop (21 spares) in clusters 0, 1, 2 and 9 (4, 8, 7 and 2 spares), and changed 56 nets: the 49 of the first build, the new net of the buffer's input and the two tie nets, and the five nets routed again. The scratch session routed 54 of them (the tie nets have one pin each)::

  eco2_route: 59605 nets held as special wiring (996586 shapes), 56 nets to route
  [INFO DRT-0199]   Number of violations = 33.
  [INFO DRT-0199]   Number of violations = 6.
  [INFO DRT-0199]   Number of violations = 0.
  eco2_splice: 54 nets spliced

Its views were written again and committed (commit 6bb7766).

Second sign-off run
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/bevp_eco2.toml --record -j 8`` on the second build ended::

  PASS  electrical   13 of 13 items passed, 195 s
  PASS  slack        36 of 36 items passed, 197 s
  PASS  frozen       5 of 5 items passed, 284 s
  FAIL  routing      4 of 5 items passed, 1174 s
          fail rules/Corner_Spacing/M3: 4 in build/signoff/bevp_eco2/routing/violations.txt: _01277_ and _01502_ at 116.631 4.939 um, _01504_ and net16546 at 113.823 6.271 um, net13108 and net13743 at 89.307 38.239 um and 1 more
  FAIL  drc          3 of 4 items passed, 1534 s
          fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (89.95, 39.62) in bevp; stock blocks have none
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF FAIL bevp_eco2 (not signed off): 28 passed; failed: routing, drc

The port buffers and the removed cells are fixed: 0 cells added, removed, moved or resized, 53 nets rerouted against the bound of 56, setup +6.481 ps at SS and hold +14.274 ps at FF. The corner spacings are not. Routing the five held nets again cleared their five corners, but the new routes made four other corners on M3 with held nets (two of them, ``net13743`` against ``net13108`` and ``net13859``, on a net of the list), and one of them is also a marker of the DRC deck. So listing neighbours does not converge, and release 1.3.1 is not signed off.

The cause is in the scratch session: the router keeps corner spacing to regular wires but not to special wiring, and reports 0 violations. The next attempt must make the router see the held wires' corners, for example by checking the routed change against the held wiring before the splice (the router's own check in a normal session of the spliced database) and adding an obstruction at each corner it finds, or by holding the neighbours of the changed nets as regular wires in a second scratch pass. This is the second of the three attempts that the issue allows before revision 3 goes to the pending list. The runs' ``runs/signoff.csv`` figures of 1.3.1 were not committed, because no run of 1.3.1 has passed, and no release run or ``--seed`` DRC draw of 1.3.1 was made.
