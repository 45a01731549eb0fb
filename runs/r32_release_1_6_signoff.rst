.. ============================================================================
.. r32_release_1_6_signoff.rst : make signoff of release 1.6
.. ============================================================================

==============================================
R32 Sign-off of Release 1.6
==============================================

``make signoff`` ran from a fresh clone of commit 5ee00f4, with build/ linked
to an empty folder, at eight layout threads, with no other run on the
machine. It built synthesis, every layout stage, the GDS and the hand-off
views, ran the whole sign-off with its figures recorded in runs/signoff.csv,
the own checks and the worst-path excerpt. It took 1,321 s and ended with
exit 0. Release 1.6 changes no RTL, constraint or script, and the final DEF
is byte-equal to that of R31 (release 1.4); the five built views equal the
committed ones, and runs/signoff.csv was written with the same figures.

1 Result
========

The whole sign-off passed every check, and every own check passed on the same
layout. The result lines are given below.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  bench        20 of 20 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        8 of 8 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        13 of 13 items passed
   PASS  faults       10 of 10 items passed
   SIGNOFF PASS astragal_jrx: 30 passed; not applicable: frozen, antenna, levels, record
   GRAY TABLE: PASS (8 buses and 4 flag reads at SS and FF ...)
   SLVT SHARE: PASS
   SCAN SHIFT: PASS (16 chains)
   XCHECK: PASS (17 control outputs)
   checks: PASS
   WORST PATHS: PASS (22 paths, sessions within 0.0 ps of sign-off ...)

The faults check planted ten faults, one more than in R31:
window_edge_exclusive, a release that refuses a lane holding exactly the
window, was caught by test=limits. The mutants check caught 29 of 30 over
all modules and 18 of 20 in control logic, with the survivors of R31: 23 (a
buffer write enable stuck at 1, which needs a full buffer), 108 and 110
(Design Review, section 5). drc ran on 58 of the die's 288 windows, the
default draw.

2 Figures
=========

Every layout figure equals R31's: worst setup +65.0 ps at func SS and
+257.5 ps in shift, worst hold +14.9 ps at FF and +38.7 ps at SS, 70,034
placed standard cells, 10,044.6 um2 of standard-cell area, 67.32 mW at the
workload, and the Gray table of the README. Line and branch coverage are
98.4% and 96.5%. The twelve runs took 13.6 s of Verilator time together
(the figure rtl_simulation_s, against the 40 s that sign-off allows), and
the limits run reaches 57,244 core cycles, from 41,798 in release 1.5.

3 Not Run
=========

The release bars (``--release``), with the faults planted only at a release
and the record check, were not run. DRC of the whole die on this layout was
not run beyond the default draw (tb/pending). No run was made at the
1.0 GHz grade.
