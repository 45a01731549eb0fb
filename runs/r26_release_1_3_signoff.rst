.. ============================================================================
.. r26_release_1_3_signoff.rst : make signoff of release 1.3
.. ============================================================================

==============================================
R26 Sign-off of Release 1.3
==============================================

``make signoff`` ran from a fresh clone of commit 7309655, with build/
linked to an empty folder, at eight layout threads on a machine shared with
two DRC seed runs and two DRC scans. The commit differs from R24's
(d8d86ec) in the worst-path excerpt, which now reads the constraints as
sign-off applied them, and in documents and run records. It built
synthesis, every layout stage, the GDS and the hand-off views, ran the whole
sign-off with its figures recorded in runs/signoff.csv, the own checks and
the worst-path excerpt. It took 3,902 s and ended with exit 0.

The layout is the one that R24 built and R25 judged at the release bars:
the final DEF is byte-equal and the GDS layout-equal (strmcmp) to R24's.

1 Result
========

The whole sign-off passed every check, every own check passed on the same
layout, and the worst-path sessions agreed with sign-off within 0.0 ps. The
result lines are given below.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  bench        20 of 20 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    16 of 16 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        8 of 8 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       40 of 40 items passed
   PASS  goals        13 of 13 items passed
   PASS  faults       9 of 9 items passed
   SIGNOFF PASS astragal_jrx: 30 passed; not applicable: frozen, antenna, levels, record
   GRAY TABLE: PASS (8 buses and 4 flag reads at SS and FF ...)
   CLOCK REPORT SS: PASS (10 items ...)
   SLVT SHARE: PASS
   SCAN SHIFT: PASS (16 chains)
   XCHECK: PASS (17 control outputs)
   checks: PASS
   WORST PATHS: PASS (22 paths, sessions within 0.0 ps of sign-off ...)

The two release-only faults are planted at the release bars, which R25 ran
on this layout. The record check is judged there too.

2 Figures
=========

The figures equal those of R24 and R25 on the same layout. The whole
comparison with release 1.2 is in R25, and the README's targets table holds
the figures that the requirements name. The main ones are given below.

.. list-table:: Release 1.3 figures, R26
   :header-rows: 1

   * - Figure
     - Value
   * - core_clk, rx_clk periods
     - 0.909 ns, 1.818 ns
   * - Setup, func SS (core_clk), shift SS
     - +65.0 ps, +317.6 ps
   * - Hold, FF and SS
     - +14.7 ps, +42.3 ps
   * - Placed standard cells, area, utilization
     - 69,868, 9,962.1 um2, 51.1%
   * - Power at the workload, both clocks at the grade (estimate)
     - 66.58 mW
   * - Static IR drop, worst rail (estimate)
     - 1.22%
   * - Workload throughput, release latency
     - 550 sample sets per us, 7 cycles in every release

3 Bad Inputs of the Own Checks
==============================

``make check-cases`` ran on the same layout and sign-off outputs (those of
R25). The clock check's bad input, 150 fF more on one core_clk leaf, gave
79.9 ps of skew on this layout, under the 80 ps limit, so the case was not
caught. Its load was doubled to 300 fF (146.6 ps of skew), and the run then
caught every bad input: Gray table (two cases), clocks, SLVT share (two),
scan chains (two, each caught in the chain order and by the shift),
four-state reset, worst paths, throughput, sweep (two) and cell classes
(two).

.. code-block:: text

   case clock_heavy_leaf: caught
   case worst_paths_stale: caught
   check-cases: every bad input caught
