.. ============================================================================
.. r13_eco_layout.rst : ILAS mark ECO on the routed 1.0 layout
.. ============================================================================

=========================================
R13 ILAS Mark ECO on the 1.0 Layout
=========================================

Release 1.1 marks a sample set ILAS only when it holds an ILAS octet (review
finding A8). The change was made as an ECO on the routed database of release
1.0 (d58e10e), with the RTL, testbench and model changes as patches in eco/
and the layout change as the stages flow/10_eco_edit.tcl to 13_eco_finish.tcl.
This record covers the test that came first, the ECO stages and the sign-off
checks run on the ECO layout with ``--only`` before the release run (R14).

1 Test First
============

The testbench case ``ilas_end`` (eco/3_ilas_end_case.patch) runs F = 3 with
K = 7 and K = 11, each once with the word after the ILAS end read in a run
and once with the upper half word held in the gearbox store over a cycle
without a read. ``make eco-case`` runs it with the patched bench and model on
both RTLs. It failed on the 1.0 RTL and passed on the patched copy.

.. code-block:: text

   eco-case 1.0 RTL: FAIL, as expected
   BENCH ERROR at 1179.000 ns, core cycle 1179 (ILAS end, K=7): smp_tuser[5:4] 10 on set 14, expected 00
   eco-case patched RTL: PASS
     ILAS end K=7: sets 13 and 14 2 cycles apart, upper half held; occupancy at release 6 4 3 3 words
     ILAS end K=7: sets 13 and 14 1 cycles apart, read in a run; occupancy at release 34 35 33 33 words
     ILAS end K=11: sets 21 and 22 2 cycles apart, upper half held; occupancy at release 3 7 7 6 words
     ILAS end K=11: sets 21 and 22 1 cycles apart, read in a run; occupancy at release 36 36 31 35 words
   eco-case: PASS

The gearbox store meets the last ILAS word holding either one pair or four.
Only the first occurs at the top level, because at lane rates of 500 MHz or
less a run of reads cut short is followed by single reads. The gearbox unit
testbench (eco/4_unit_half_word.patch) reads the store and requires both for
each K, and prints ``K = 7: ILAS end met with 1 and 4 pairs held, 14 beats
marked each time``. The case runs inside the gearbox run of the patched bench,
because sign-off allows twelve runs and runs no extra bench in its bench
check, and alone with ``+test=ilas_end``. Each new check was seen to fail on a
bad input: the model check on the 1.0 model (``MODEL FAIL: ILAS mark of beat
14 at K = 7``), the gearbox unit testbench on the 1.0 gearbox, and the lane
datapath unit testbench with both half-word flags equal.

2 Scope of the Patch
====================

Synthesis keeps the ILAS registers of lane 0 only, in release 1.0 and in the
patched netlist alike, because only lane 0's gearbox flag reaches
``smp_tuser[5]``. The patch therefore adds one register,
``g_dp[0].u_lane_dp.dp_ilas_high``, and changes the next state of six,
``g_dp[0].u_gearbox.held_ilas[0]`` to ``[4]`` and ``gb_ilas``. The patched RTL
synthesizes to 62,706 cells (62,804 for 1.0), but only the cones of these
seven registers enter the layout.

3 ECO Stages
============

The stages read the routed 1.0 database and the synthesis of the patched RTL
(scripts/eco_cones.py writes the fan-in cones of the named registers as Tcl
data). Each stage saves its database. The counts are given below
(build/eco/flow/10_eco_edit_cells.txt).

.. list-table:: ECO counts
   :header-rows: 1

   * - Item
     - Count
   * - Cells added by the patch
     - 59 (58 cone gates, one SDFHx1 flop)
   * - Cells removed (dead gates of the old cones)
     - 20
   * - Repair cells added
     - 0
   * - Start cells moved or resized
     - 0
   * - Fill cells taken out and put back
     - 98,815 and 98,788
   * - Nets rerouted, by the flow and by sign-off's count
     - 44 old nets and 59 new, 129

The new flop is clocked from ``clknet_leaf_29_core_clk_root5728``, the leaf
net of ``dp_ilas`` beside it, and shares its scan enable. It was stitched
into chain 6 (core_clk) at position 385 of 568, between ``dp_ilas`` and
``dp_error``. Detailed routing went from 12 to 1 to 0 violations in three
iterations, and the check after fill found none. A rebuild from an empty ECO
folder gave the same final DEF and netlist. The four stages took 26, 54, 49
and 57 seconds at eight threads.

A first repair at the flow's usual hold margin padded 14 old endpoints that
did not fail. Repair now acts only on missed endpoints, with 5 ps of hold
margin and 10 ps of setup margin, and found none.

4 Timing
========

Every endpoint was timed again in both modes at SS and FF, because a new sink
on a leaf buffer and rerouted wires move old paths too (review finding E3).
The worst slacks are given below in ps. The flow's figures use its own
extraction, and the sign-off figures are from the ``--only`` run of section 5.

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - Scene
     - 1.0 sign-off
     - ECO, flow before repair
     - ECO, flow after fill
     - ECO sign-off
   * - func SS setup
     - +49.9
     - +33.8
     - +33.4
     - +45.3
   * - func FF hold
     - +11.4
     - +11.6
     - +11.6
     - +11.4
   * - shift SS setup
     - +309.5
     - +302.2
     - +301.7
     - +309.5
   * - shift FF hold
     - +11.4
     - +11.6
     - +11.6
     - +11.4

The worst setup path lost 4.6 ps: ``g_dp[0].u_gearbox.geared`` to
``period_left[11]``, because ``geared`` now also drives new cone gates. The
changed endpoints have at least 490 ps of setup and 23.7 ps of hold
(``dp_error`` SI, the new flop's scan successor, against 27.8 ps in 1.0).

5 Sign-off Checks with --only
=============================

Two ``--only`` runs of signoff/astragal_jrx_eco.toml on the same ECO layout
covered every check but drc and record before the release run. Two trials
before them failed the frozen check. The first failed on the removed gates
and the new clock sink, which had no exception yet. The second failed on
exceptions for the added cells and the fill, which match no change under the
kept properties and so fail as unmatched. The exceptions now list the 20
removed gates and the new flop only.

.. code-block:: text

   bench pass, equiv pass, structure pass, crossings pass, frozen pass,
   placement pass, routing pass, slack pass, clocks pass, electrical pass,
   goals pass                                     (--only, 11 checks)
   PASS  rebuilt      5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        8 of 8 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       1 of 1 items passed          (--only, 19 checks)

Mutants caught 26 of 30 and 20 of 20 in control logic, coverage reached
98.5% of lines and 96.5% of branches, and the planted fault
``ilas_mark_word`` was caught by the gearbox run. Power is 61.98 mW and the
worst static drop 1.07% on VSS (estimates, since the macros' power is the
specification's figure).

6 Departures from the Plan
==========================

* The review's fix for E1 lists the fill by pattern among the frozen
  exceptions. The frozen check does not count fill that returns to the same
  kind of gap as a change, and fails an exception that matches nothing, so
  the fill is not listed. Fill is left out of the size goals.
* The plan expected a flop in each lane. Synthesis removes the ILAS registers
  of lanes 1 to 3 in both releases, so the patch has one flop.
* The repair path was not exercised on a real miss, since no endpoint failed.
