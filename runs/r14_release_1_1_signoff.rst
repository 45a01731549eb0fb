.. ============================================================================
.. r14_release_1_1_signoff.rst : make signoff of release 1.1
.. ============================================================================

=========================================
R14 Release Run of Commit 8cdae2d
=========================================

``make signoff`` ran in a fresh clone of commit 8cdae2d with build/ linked to
an empty folder, at eight threads. It built release 1.0 from its RTL, signed
it off and ran the own checks and the worst-path excerpt, then applied the
patches of eco/ to a copy, synthesized it, ran the ECO stages on the routed
1.0 database, built the ECO's hand-off views, and ran the ECO's whole sign-off
with ``--record``, the ILAS end case, the own checks and the worst-path
excerpt on the ECO layout. Both sign-offs ended in SIGNOFF PASS, and every own
check passed on both layouts. The run took 2 hours 6 minutes, while the drc check of
R15 ran beside it on six cores.

.. code-block:: text

   SIGNOFF PASS astragal_jrx: 30 passed; not applicable: frozen, antenna, levels, record
   checks: PASS
   WORST PATHS: PASS (22 paths, sessions within 1.2 ps of sign-off, ...)
   PASS  frozen       7 of 7 items passed, 551 s
   PASS  equiv        6 of 6 items passed, 559 s
   PASS  goals        8 of 8 items passed, 0 s
           note: nets_rerouted = 129, with no bound
   PASS  faults       1 of 1 items passed, 139 s
   SIGNOFF PASS astragal_jrx_eco: 31 passed; not applicable: antenna, levels, record
   eco-case 1.0 RTL: FAIL, as expected
   eco-case patched RTL: PASS
   checks: PASS
   WORST PATHS: PASS (22 paths, sessions within 1.2 ps of sign-off, ...)

1 Release 1.0 Rebuilt
=====================

The synthesized netlist, the routed DEF, the final netlist and the SPEF of
release 1.0 are byte for byte those of an earlier clean build of the same
inputs (commit 8fb9104), so the 1.0 figures are R11's. The two GDS files have
the same size and differ in 1,278 bytes, and a layout comparison
(``strmcmp``) finds them equal, so the bytes that differ are not geometry.
The only file that the run changed in runs/ for 1.0 is the commit line of the
Gray table and of the worst-path excerpt.

2 Release 1.1
=============

The ECO stages rebuilt from the fresh 1.0 database gave the same final DEF,
netlist and SPEF as the ECO build of R13, and the same cell table. The ECO's
sign-off passed the 31 checks that apply, the frozen check among them, with
release 1.0's routed DEF as its start. Its main figures are given below
against release 1.0.

.. list-table:: Release 1.0 against release 1.1 (R14)
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Setup slack, func SS
     - +49.9 ps
     - +45.3 ps
   * - Setup slack, shift SS
     - +309.5 ps
     - +309.5 ps
   * - Hold slack, func and shift FF
     - +11.4 ps
     - +11.4 ps
   * - Hold slack, func SS
     - +43.6 ps
     - +43.9 ps
   * - Placed cells, cell area
     - 70,830, 9,976.7 um2
     - 70,869, 9,980.1 um2
   * - Synthesized cells (files.synth)
     - 62,804
     - 62,706
   * - Cells added, removed, moved, resized
     - n/a
     - 59, 20, 0, 0
   * - Nets rerouted
     - n/a
     - 129 (no bound)
   * - Wire length, vias
     - 476,679 um, 767,813
     - 476,893 um, 768,186
   * - Power, worst static drop (estimates)
     - 61.97 mW, 1.07%
     - 61.98 mW, 1.07%
   * - Clock skew, latency, port skew, clock slew
     - 12.8 ps, 197.6 ps, 6.6 ps, 34.9 ps
     - 12.8 ps, 197.6 ps, 6.6 ps, 34.9 ps
   * - Mutants caught
     - 26 of 30, 20 of 20 control
     - 26 of 30, 20 of 20 control
   * - Release latency, drain, sample sets per us
     - 7, 1,024, 499.88
     - 7, 1,024, 499.88

The setup slack moved because ``g_dp[0].u_gearbox.geared`` now also drives
the new cone gates (R13). The own checks gave the same Gray table and clock
figures on both layouts (runs/gray_table.rst and runs/eco_gray_table.rst):
worst Gray bit 176.2 ps at SS, worst spread 19.4 ps, worst flag read 477.7
ps, core_clk skew 23.8 ps and insertion 208.5 ps at SS. The core_clk tree has
one sink more (5,723), the SLVT share is 0.4% of 70,869 cells, and chain 6
holds 568 flops, so its output no longer inverts. The scan shift check traced
and shifted all 16 chains with the new flop in chain 6, and the four-state run
found no control output unknown after reset.

3 What Was Not Run
==================

The release bars (``--release``) were not run on the ECO configuration, so
its figures were recorded and not compared with an earlier record. Sign-off
DRC drew none of the six windows that hold the ECO's added cells (R15 covers
them with three more seeds).
