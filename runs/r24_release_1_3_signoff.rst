.. ============================================================================
.. r24_release_1_3_signoff.rst : make signoff of release 1.3, first run
.. ============================================================================

==============================================
R24 Sign-off of the Speed Grade, First Run
==============================================

``make signoff`` ran from a fresh clone of commit d8d86ec, with build/ linked
to an empty folder, at eight layout threads on a machine shared with DRC
scans. It built synthesis, every layout stage (the post-route repair among
them), the GDS and the hand-off views, ran the whole sign-off with its
figures recorded, the own checks and the worst-path excerpt. It took 3,812 s
and ended with exit 2, because the worst-path excerpt failed.

1 Result
========

The whole sign-off passed every check, and every own check passed on the same
layout. The lines of the sign-off and check logs are given below.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   PASS  bench        20 of 20 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        8 of 8 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       40 of 40 items passed
   PASS  goals        13 of 13 items passed
   PASS  faults       9 of 9 items passed
   SIGNOFF PASS astragal_jrx: 30 passed; not applicable: frozen, antenna, levels, record
   GRAY TABLE: PASS (8 buses and 4 flag reads at SS and FF ...)
   SLVT SHARE: PASS
   SCAN SHIFT: PASS (16 chains)
   XCHECK: PASS (17 control outputs)
   checks: PASS
   FAIL  func FF hold hclk: 12.7 ps against sign-off's 14.8 ps at u_ahb_regs.data_word[9]$_SDFFE_PP0P_/D
   WORST PATHS: FAIL (22 paths, sessions within 2.1 ps of sign-off ...)

The recorded figures (runs/signoff.csv) are core_clk at 0.909 ns, setup
+65.0 ps at func SS, hold +14.7 ps at FF, 69,868 placed cells, 9,962.1 um2
of standard cells, 66.58 mW at the workload with both clocks at the grade,
550 sample sets per us and a release latency of 7 cycles in every run.
The four mutant survivors are those of release 1.2 (0, 1, 23 and 27), so no
catch was lost at the grade's clock ratio.

2 The Worst-Path Miss
=====================

The worst-path excerpt times each worst path again in a session of its own,
for the stages and wires that sign-off's report does not give, and fails
where a session's slack lies more than 2 ps from sign-off's on the same
group. The hclk input ``haddr[11]`` to ``u_ahb_regs.data_word[9]`` read
+12.7 ps at FF in the session and +14.8 ps in sign-off. The AHB input delays
count from the register nearest the mean hclk arrival, and the session had
picked another register than sign-off (sign-off's constraints at FF name
``u_ahb_regs.g_stage[0].g_kind[1].g_word[3].value[26]``), 2.1 ps away. The
slack itself is sign-off's, +14.8 ps, and it stands.

The fix is at the cause: the session now reads the constraints as sign-off
applied them in each mode and at each corner (its effective SDC, in ns),
which name sign-off's own reference registers, instead of choosing them
again. The 2 ps agreement is kept. Run R26 repeats ``make signoff`` with the
fix.

3 Figures Against Release 1.2
=============================

The figures of release 1.2 (R19) and of this layout are compared in R25,
which ran the release bars on the same layout and adds the figures that this
run's report held and the release run replaced.
