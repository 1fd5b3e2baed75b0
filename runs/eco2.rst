Release 1.3.1 runs: interface revision 3 in metal
=================================================

Release 1.3.1 is revision 3 of the interface (ID 0x4256_0n03, SLVERR on unmapped AXI4-Lite addresses) made on the final database of release 1.3 by connecting spare cells in the metal and via layers. The stages are ``make eco2-synth`` (the revision 3 copy synthesized with the 1.3 settings, the reference of the equivalence check) and ``make eco2-metal``, which runs the edit once, then routes, splices and checks the change in rounds, and then runs the flow's final report and GDS in flow variant ``eco2``:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Script
     - Step
   * - ``eco/eco2_edit.py``
     - Checks the 1.3 gates that revision 3 taps (``write_start``, the OR4 of address bits 11, 9, 8 and 6, the reset term of the write ready register), maps each gate of the change onto the nearest free spare that can give its function, connects the spare flop to the ``aclk`` leaf, scan enable and chain 0, and drops the wires of every net whose pins changed. It writes the database, its DEF, the changed nets (``eco2_nets.txt``), the used spares (``eco2_used.txt``) and the connection table (``eco2_spares.tsv``).
   * - ``eco/eco2_route.tcl``
     - A scratch session from that DEF. Every other routed net is made special and its wires are copied shape by shape into special wiring, so the router cannot move them, except the held nets that ``eco2_regular.txt`` lists, which keep their regular wiring and get no route guide. The changed nets are then routed globally and in detail with the flow's layers. The round fails on a router marker that names a changed net, and any held net whose wiring the router changed is written to ``eco2_patched.txt``.
   * - ``eco/eco2_splice.py``
     - Copies the routing of the changed nets (and of any held net in ``eco2_patched.txt``) from the scratch DEF into the edited database, which the flow's final report and GDS step then take as ``6_1_fill.odb``.
   * - ``eco/eco2_corners.tcl``
     - Reads the spliced database, where every net is regular wiring again, and runs the router's rule check (``drt::check_drc``) over the changed nets' wiring grown by 1 um. Each marker that names a changed net is a fault of the change: the held net that it names goes into ``eco2_regular.txt`` for the next round, and a fault beside no held net becomes an obstruction of the next round (``eco2_blocks.txt``). A round with no fault ends the stage; six rounds with faults fail it.

Run ``r13-c``
-------------

The change was built on the final database of run ``r13-c`` in its build folder, at 4 threads first at commit 87fa9ab, then, after its first sign-off run, at commit 1eb0c9c, and at 8 threads a third time, with the rule check in rounds of commit 3356d5c (below). The figures of this section are those of the first build unless they say otherwise. ``runs/eco2/`` holds the files that ``make eco2-metal`` and ``make eco2-paths`` wrote there for the third build (``eco2_spares.tsv``, ``eco2_nets.txt``, ``eco2_paths_before.tsv`` and ``eco2_paths_after.tsv``).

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

``make eco2-paths`` times the changed points on the 1.3 and 1.3.1 final databases with their extracted parasitics, setup at SS and hold at FF. The response bits were ties in 1.3 and are untimed there. The 1.3.1 figures are those of the third build (``runs/eco2/eco2_paths_after.tsv``).

.. list-table::
   :header-rows: 1

   * - Point
     - 1.3 setup / hold (ps)
     - 1.3.1 setup / hold (ps)
   * - ``s_axi_rresp[1]`` (port)
     - untimed
     - +626.3 / +92.4
   * - ``s_axi_bresp[1]`` (port)
     - untimed
     - +802.6 / +63.9
   * - ``s_axi_rdata[0]`` register, from the ``clk`` counters
     - +340.1 / +17.4
     - +298.4 / +33.2
   * - ``write_unmapped_q`` (``spare_1_sdfhx1/D``)
     - (spare)
     - +591.2 / +26.6
   * - Worst through any used spare gate
     - (spares)
     - +298.4 / +26.6

The ID term costs the ``s_axi_rdata[0]`` register 41.7 ps of its 340 ps, which is about the 55 ps of a spare 20 um away that the specification's pitch derivation gives. Every path of the change keeps more than 290 ps of setup and 26 ps of hold, because revision 3 lands on the ``aclk`` registers and the AXI4-Lite ports, whose budgets are those of a 1,666 ps clock.

Masks
~~~~~

``make eco2-masks`` compares the 1.3 and 1.3.1 GDS layer by layer after flattening. The first comparison, with ``base`` standing for every layer but M2 to M9 and V1 to V9, failed on M1::

  compare_masks: 11 of 33 masks changed, 5,823 shapes changed, 234.6 s
  FAIL M1 changed, expected unchanged

In that first build the 283 changed M1 shapes equal the 283 changed V1 shapes: each is the M1 enclosure of a via that lands on a cell pin, and every ASAP7 cell pin is on M1, so no connection to a spare can leave M1 as it was. ``base`` now stands for every layer below M1 (the front end, the local interconnect and V0), and M1 counts among the metal masks that the change cuts again.

The second build, compared with ``base`` so defined, passed (``compare_masks: 11 of 33 masks changed, 5,902 shapes changed``, ``PASS unchanged as expected``). The third build, the one signed off (below), passed too (``compare_masks: 11 of 33 masks changed, 5,239 shapes changed, 206.3 s``, ``PASS unchanged as expected``):

.. list-table::
   :header-rows: 1

   * - Mask
     - Shapes in 1.3
     - Shapes in 1.3.1
     - Changed
   * - M1
     - 971,525
     - 971,544
     - 243
   * - V1
     - 2,279,220
     - 2,279,239
     - 243
   * - M2
     - 818,060
     - 818,369
     - 1,656
   * - V2
     - 354,937
     - 355,131
     - 788
   * - M3
     - 616,642
     - 617,120
     - 1,654
   * - V3
     - 79,088
     - 79,213
     - 217
   * - M4
     - 134,619
     - 134,835
     - 366
   * - V4
     - 58,072
     - 58,084
     - 16
   * - M5
     - 50,644
     - 50,674
     - 38
   * - V5
     - 11,835
     - 11,842
     - 7
   * - M6
     - 13,746
     - 13,757
     - 11

The other 22 layers are unchanged, the front end, V0, V6 to V8 and M7 to M9 among them. The fix therefore needs 11 new masks, M1 to M6 and V1 to V5.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make eco2-check-spares`` (spare list with the used spares)
     - PASS, 0 failed on the second and third builds: 603 unused spares on their ties with open outputs, 21 used spares with every input on a functional net and every output loaded, 103 unused and 1 used spare flops
   * - ``make eco2-scan-shift``
     - PASS every chain on the second and third builds: chain 0 537 flops with the used spare flop, 536 x 5 and 537 x 2 for the others, so the chains still differ by one flop at most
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

Third build: the router's rule check in rounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third attempt checks the spliced change with the router's own rule check and routes it again until that check finds nothing (commit 3356d5c). ``eco/eco2_corners.tcl`` reads the spliced database, where every net is regular wiring again, and runs ``drt::check_drc`` over the changed nets' wiring grown by 1 um. Run on the spliced database of the second build, it found exactly the four M3 corners that sign-off had failed, and exited with status 3 (a fault), which is its failing case::

  eco2_corners: round 0 fault Corner Spacing on M3 at 113.814 6.269 um: net:_01504_ net:net16546
  eco2_corners: round 0 fault Corner Spacing on M3 at 116.622 4.939 um: net:_01277_ net:_01502_
  eco2_corners: round 0 fault Corner Spacing on M3 at 89.298 38.237 um: net:net13743 net:net13108
  eco2_corners: round 0 fault Corner Spacing on M3 at 89.946 39.623 um: net:net13743 net:net13859
  eco2_corners: round 0 1 boxes, 4 faults of the change

One fault, ``_01502_`` against ``_01277_``, shows why the scratch router misses them: the via enclosure of the changed net ends 18 nm across and 20 nm below the corner of the held net's via, and the router's check marks it when the held net is regular wiring and not when it is special wiring, with the same shapes in both.

Three ways of acting on a fault were tried in build ``r13-c`` before the one kept, each judged on its rounds and stopped:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Action on a fault
     - Result
   * - An obstruction over the marker, grown by 10 nm, in the next scratch session
     - The second round's router stayed at 2 to 4 violations (a short and two end-of-line keep-outs on M2) for 60 iterations: the M2 fault lies at the via by which ``_29146_`` reaches its cell pin, and the obstruction took that pin's access. Stopped.
   * - The held net of the fault routed again with the change (the method of the second build, repeated automatically)
     - 5, 3, 5, 9, 2 and 7 faults in six rounds, 25 held nets routed again, the new routes meeting new held neighbours each round along the south edge. No convergence; stopped at the round limit.
   * - Every held net whose pins come within 2 um of a changed net's pins kept as regular wiring without a route guide (4,097 nets)
     - The router met 50 to 54 markers among those held nets that it cannot mend without a guide, and took about a minute for each of its iterations. Stopped in the first round.

The one kept: the held nets named by a fault stay regular wiring, without a route guide, in the next round's scratch session, and the change is routed again. The router then keeps corner spacing to them and does not route them again. With the same edit as the second build, less the five nets routed again, the change has 51 nets (49 with wires, and the two tie nets). ``make eco2-metal`` at 8 threads printed::

  eco2_route: 59610 nets held as special wiring (996824 shapes), 0 held nets kept as regular wiring, 51 nets to route
  eco2_corners: round 1 fault Corner Spacing on M2 at 103.240 3.060 um: net:_05794_ net:_29146_; kept as regular wiring: _05794_
  eco2_corners: round 1 fault Corner Spacing on M3 at 115.722 5.230 um: net:_01503_ net:net18088; kept as regular wiring: net18088
  eco2_corners: round 1 fault Corner Spacing on M3 at 116.622 4.939 um: net:_01277_ net:_01502_; kept as regular wiring: _01277_
  eco2_corners: round 1 fault Corner Spacing on M3 at 126.414 6.382 um: net:_01321_ net:_01502_; kept as regular wiring: _01321_
  eco2_corners: round 1 fault Corner Spacing on M3 at 90.306 33.163 um: net:net13743 net:eco2_unmapped_hold; kept as regular wiring: net13743
  eco2_route: 59605 nets held as special wiring (996578 shapes), 5 held nets kept as regular wiring, 51 nets to route
  eco2_corners: round 2 fault Corner Spacing on M2 at 118.175 13.050 um: net:_02227_ net:eco2_select23; kept as regular wiring: _02227_
  eco2_corners: round 2 fault Corner Spacing on M3 at 106.398 3.677 um: net:_28800_ net:u_clocks.u_register_sync.sync_q\[1\]; kept as regular wiring: u_clocks.u_register_sync.sync_q\[1\]
  eco2_corners: round 2 fault Corner Spacing on M3 at 114.642 12.317 um: net:_05840_ net:eco2_select03; kept as regular wiring: _05840_
  eco2_route: 59602 nets held as special wiring (996498 shapes), 8 held nets kept as regular wiring, 51 nets to route
  eco2_route: 0 router markers on the change, 0 among held nets
  eco2_route: 0 held nets changed by the router
  eco2_splice: 49 nets spliced, 0 of them held nets that the router changed
  eco2_corners: round 3 1 boxes, 0 faults of the change, 0 held nets added to the regular wiring
  eco2-metal: the change is clean of rule markers after round 3

Each round's router reached 0 violations in four iterations, about 3 minutes a round. The DEF of the final database was compared net by net with that of 1.3: of 59,699 nets, 30 differ and 21 are new, all 51 of them changed nets, and every other net, the eight kept as regular wiring among them, is identical.

Third sign-off run
~~~~~~~~~~~~~~~~~~

``signoff run signoff/bevp_eco2.toml --record -j 8`` on the third build (with the files of commit 3356d5c, before they were committed) ended::

  PASS  frozen       5 of 5 items passed, 298 s
  PASS  equiv        6 of 6 items passed, 584 s
  PASS  routing      5 of 5 items passed, 666 s
  PASS  drc          3 of 3 items passed, 1334 s
  PASS  goals        8 of 8 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS bevp_eco2: 30 passed; not applicable: antenna, levels, faults, record

with 0 cells added, removed, moved or resized, 49 nets rerouted against the bound of 51, setup +6.487 ps at SS and hold +14.274 ps at FF. The same build passed ``make eco2-check-views`` (outputs at most -0.10 ps, on the safe side, AXI4-Lite input hold 22.79 ps in the FF Liberty view and 39.80 ps flat), ``make eco2-check-spares``, ``make eco2-scan-shift`` and ``make eco2-masks``. The third attempt therefore closes revision 3 in metal, and its views were written again and committed with it.

Release run ``release-1.3.1``
-----------------------------

Release 1.3.1 was built and signed off at commit 3356d5c in the fresh clone of run ``r13-c``, whose build folder started empty and holds the build of release 1.3. The clone was brought to that commit, and every 1.3.1 result of the development builds was removed first: flow variant ``eco2`` (results, logs, objects and reports), its views, the revision 3 copy, the mask comparison folder and the 1.3.1 sign-off folder. Then, at fixed thread counts:

1. ``signoff run signoff/bevp_r13.toml --release -j 4`` beside the stages below: ``SIGNOFF PASS bevp_r13: 30 passed`` (``runs/r13.rst``).
2. ``make eco2-synth``, then ``make eco2-views`` at 8 threads, whose ``eco2-metal`` repeated the third build's rounds (5, 3 and 0 faults, the same nets kept as regular wiring). Its final database is byte for byte that of the third build, and the views it wrote are byte for byte ``views/eco2`` and ``views/bevp.lef``.
3. ``make eco2-final-checks``: every check passed. The views check holds every output within -0.10 ps of flat timing (the safe side) at SS, TT and FF, and AXI4-Lite input hold reads 22.79 ps in the FF Liberty view (39.80 ps flat); the spare check passed with 21 used spares and 603 left on their ties; the scan shift passed every chain (537, 536 x 5, 537 x 2); the changed paths equal ``runs/eco2/eco2_paths_after.tsv``; the mask comparison passed (``compare_masks: 11 of 33 masks changed, 5,239 shapes changed``, ``PASS unchanged as expected``); and ``eco2-edit-bad`` failed as expected (``eco2_edit: FAIL spare spare_0_nor2x1/A is not on its tie``).
4. ``signoff run signoff/bevp_eco2.toml --release -j 8``::

     PASS  rebuilt      9 of 9 items passed, 3 s
     PASS  lock         2 of 2 items passed, 3 s
     PASS  frozen       5 of 5 items passed, 362 s
     PASS  equiv        6 of 6 items passed, 412 s
     PASS  routing      5 of 5 items passed, 808 s
     PASS  drc          3 of 3 items passed, 1420 s
     PASS  goals        8 of 8 items passed, 0 s
     PASS  record       19 of 19 items passed, 0 s
     SIGNOFF PASS bevp_eco2: 31 passed; not applicable: antenna, levels, faults

   Its figures: 0 cells added, removed, moved or resized, 49 nets rerouted (bound 51), 59,124 placed cells, setup +6.487 ps at SS, hold +14.274 ps at FF (+21.7 at SS), port skew 26.8 ps, clock slew 55.0 ps, IR drop 1.30%, power 44.2 mW on the workload (29.0 mW of it the SRAMs), 0 router violations and 0 DRC markers outside the 17 rules that stock blocks break too.
5. ``signoff run signoff/bevp_eco2.toml --only drc --seed 17 -j 8 --out build/signoff-eco2-seed17`` on the same GDS: ``PASS  drc  3 of 3 items passed, 795 s``, on another draw of 75 of the die's 374 windows (``35603 markers lie in 17 rules that stock blocks break too, and are not judged``; the default draw: 37024 in 17).

The inputs of releases 1.0, 1.1.1 and 1.2 are unchanged since their release (``git diff 969fb81 3356d5c`` of the list in ``runs/r13.rst`` is empty), so they were not rebuilt in this run.

One step did not go as planned. The first call of ``make eco2-views`` ran the 1.3 copy step again (``rm -rf build/r13/src``) and restarted the 1.3 synthesis: a source file was newer than the copy's ``design.json``, and which one was not found. The call was stopped in global placement, before it wrote ``3_3_place_gp.odb``. The databases that it had written again (``1_synth.odb`` to ``3_2_place_iop.odb``) are byte for byte those of the CI build of the same inputs at commit bde2086, so synthesis repeated exactly. The later stage files, untouched, were given dates after them in their old order, and ``make r13-eco`` then copied the second ECO pass's files into flow variant ``eco`` again, byte for byte the same. The 1.3 release run of step 1 had read the synthesized netlist before it was written again. The stages of step 2 onwards were then run as listed.
