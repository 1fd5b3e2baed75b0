Release 1.4 runs
================

Release 1.4 is interface revision 3 with the register port repaired, laid out afresh with the flow and settings of release 1.3 (``make r14-*``). The repair makes every effect of an AXI4-Lite write (SHIFT, CONTROL, the STATUS clear, ``s_axi_bvalid``) and the read response follow the handshake itself, where revision 3 of release 1.3.1 acted on its readies alone and so answered, and performed, a write whose master withdrew its valids when ``s_axi_aresetn`` fell.

Function
--------

The patch ``eco/bevp-1.4.patch`` changes ``bevp_regs`` and the bench. The STATUS clear is applied on the ``clk`` edge after the write's handshake, together with the error events of the handshake edge, so that the AXI4-Lite valids reach only ``aclk`` registers and keep the ``aclk`` budget. A read samples STATUS on ``aclk`` edges only, so what software sees is unchanged.

The bench's ``reset_register`` run now also cuts four accesses (a write of SHIFT, a write of CONTROL, a read of SHIFT, a write beside a read) by ``s_axi_aresetn`` after the block raised their readies, at both ``aclk`` phases and twice each, with one-pair cells closing every two cycles around the reset. Sign-off takes at most 12 bench runs, so this test joined an existing run instead of adding a thirteenth. The bench's check that the write readies rise only with both valids high is skipped while ``s_axi_aresetn`` is low, because a master in reset drops its valids against readies that rose before the pin fell. On revision 3 as release 1.3.1 built it the run fails, and ``make r14-register-cut-bad`` keeps that failure in CI::

  [131] write of 2 to SHIFT: awready wready up from edge 0, s_axi_aresetn first sampled low on edge 2, an aclk edge
  ERROR [138] result 9: cell 9009 group 0 data 000a000a0009000b0008000a000b000c, expected cell 9009 group 0 data e228c928c923e22dd81efb28d82dec32
  ERROR [171] write of 2 to SHIFT cut by s_axi_aresetn, first sampled low on an aclk edge: bvalid in 2 cycles and rvalid in 0, first up on edge 2, expected no answer

On 1.4 it passes at LANES = 4 and 2 (``make r14-sim-lanes``), and ``make r14-function`` passed: bench 15 of 15 runs, coverage, and mutants.

Run ``r14-a``
-------------

Run ``r14-a`` is the 1.4 flow at 8 threads in the development checkout, from commit 0568b09 (synthesis to routing) and 112c0a0 (the ECO). Synthesis to global route took 38 minutes and detailed routing 18 (no violation, no antenna fault). The small change of the register port moved the placement enough that the run started far behind run ``r13-c`` of release 1.3, whose global route repair ended at +12.0 ps:

.. list-table:: Setup slack by stage at SS (ps), ``make r14-stage-report`` and the same script on the routed and ECO databases of run ``r14-a``
   :header-rows: 1

   * - Stage
     - Global route
     - Routed, extracted
     - First ECO pass, extracted (buffer at the pin)
     - Final, extracted
   * - Gather
     - -25.9
     - -38.8
     - +0.8
     - +1.7
   * - Partial sums
     - -2.8
     - -25.3
     - +0.3
     - +2.4
   * - Tree
     - -6.4
     - +1.2
     - +12.2
     - +11.9
   * - Requantizer
     - +14.4
     - +6.3
     - -14.6
     - +11.5
   * - Ports (``result_ready`` into the skid buffer)
     - -52.9
     - -16.9
     - -35.7
     - +1.9
   * - AXI4-Lite
     - +13.7
     - +21.8
     - +21.8
     - +21.8

The global route repair ended at -50.05 ps (TNS -12.06 ns, 580 endpoints), and the routed block read -38.85 ps (TNS -3.44 ns).

The result port is the cause that the ECO could not reach. ``result_ready`` drives the skid buffer's control logic, which also feeds the global stall, and the placer put that logic and the port's input buffer in the middle of the block (x = 119 um), 132 um from the pin on the east edge. The input therefore runs to the middle and back to the skid buffer's 440 registers, and those registers were clocked up to 50 ps before the port reference. The first ECO pass stopped in detailed routing on a cell that it had not touched::

  [ERROR DRT-1231] Pin u_list.prefetch_word\[1\]\[33\]$_DFFE_PP_/SE does not have access point

``r14/eco.tcl`` now catches that stop, drops the wires of the named cell's nets and routes again, which finished the pass on the second attempt in each pass since. Three ways at the result port were tried in turn:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setup after repair, extracted (ps)
     - Result
   * - ECO repair alone (first pass)
     - -15.9, not routed
     - Stopped by DRT-1231. The worst path left was ``result_ready`` to ``u_result.u_tail_gate.u_icg/ENA``
   * - Input buffer moved 132 um to its pin, then repair
     - -15.9, -34.9
     - No gain. The wire moved with the buffer and slowed the input edge at the control logic (97.6 ps on ``_60830_``)
   * - Skid buffer clocks brought to the port reference (one ``BUFx2`` in front of each of its three gates, 17 to 21 ps early), then repair
     - +0.2, +1.9
     - Taken. The second pass ended at +1.3 ps

The clock step is the one that stays. The skid buffer's registers launch only the result port's outputs, whose budget has room, and the port registers lie closer together.

.. list-table:: ECO passes of run ``r14-a``
   :header-rows: 1

   * - Pass (flow variant)
     - Setup before, after repair, extracted (ps)
     - Hold before, after repair, extracted (ps)
     - Nets routed again
   * - 1 (``eco_pass1``)
     - -38.8, +0.2, +1.9
     - -13.2, +15.0, -0.6
     - 1,531
   * - 2 (``eco_pass2``)
     - +0.6, -5.1 (repair stopped by RSZ-0074), +1.3
     - -0.6, +15.0, +10.5
     - 278

Sign-off of the second pass (``signoff run signoff/bevp_r14.toml --record``) gave 27 checks passed, setup +1.70 ps at SS and hold +12.95 ps at FF, the rate goals open, and one failure::

  FAIL  electrical   7 of 13 items passed, 123 s
  slew/func/SS: 30 pins over; worst _71379_/B 0.3484 ns (at most 0.32), _71341_/A2 0.3483 ns (at most 0.32)

All 30 pins are loads of one net of 100 loads (``net14344``, driven by ``place14347``, a ``BUFx10``) that the second pass's repair left over the limit after its own slew check had run. The flow therefore runs a third pass, whose slew check starts from the second pass's extracted wires.

The third pass (``eco_pass3``) found that net alone over its limit, sized its driver from ``BUFx10`` to ``BUFx24``, repaired setup from +1.7 to +2.3 ps (hold stayed at +10.5 ps), routed 71 nets again and read +1.5 ps of setup and +10.5 ps of hold after extraction. Its database is the final one of release 1.4.

The 10 ps setup aim at SS is missed by this run, and no further attempt was made in this release.

Release run ``release-1.4``
---------------------------

``signoff run signoff/bevp_r14.toml --release`` at commit e9a791c on the final database of run ``r14-a`` gave::

  FAIL  goals        3 of 5 items passed, 0 s
        fail bench_random_pairs_per_lane: 0.745 (at least 0.8) [open: ...]
        fail bench_nearfield_pairs_per_lane: 0.478 (at least 0.8) [open: ...]
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL bevp_r14 (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults

Every check but the rate goals passed, among them slack (+1.33 ps setup at SS, +12.26 ps hold at FF), electrical, clocks, DRC on the default draw and LVS, and the record against the run ``r14-a`` sign-off. ``make r14-final-checks`` passed on the same database: floorplan and cells, spares, the hand-off clock figures at SS, TT and FF, scan shift through eight chains of 537 flops, four-state reset, issue latency (5 cycles) and the views check. The release run judged the database built in the development checkout. It was not rebuilt from an empty build folder in a fresh clone, so the flow's repeatability at this commit was not shown in this release; CI rebuilt the 1.4 flow through global placement only. The ``--seed`` DRC draws of earlier releases were not run.
