.. ============================================================================
.. r11_release_signoff.rst : make signoff of the release commit
.. ============================================================================

=========================================
R11 Release Run of Commit d58e10e
=========================================

``make signoff`` ran in a fresh clone of commit d58e10e with build/ linked to
an empty folder, at eight threads. Against R9 the commit adds the committed
hand-off views and their [[rebuilt]] entries, ten planted faults, four stages
on the handshake toggles in the crossing entries, the throughput figure, the
random-phase sweep and the tests for six mutant survivors. The RTL, the
constraints and the layout scripts are those of R9.

The build took 5 minutes to the hand-off views, the whole sign-off with
``--record`` 24 minutes, then ``make checks`` 7 minutes and ``make
worst-paths`` 15 minutes, 48 minutes in all. The sign-off ended in SIGNOFF
PASS with 30 checks, and every own check passed.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 4 s
   PASS  slack        36 of 36 items passed, 590 s
   PASS  mutants      2 of 2 items passed, 1093 s
   PASS  clocks       40 of 40 items passed, 1271 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       8 of 8 items passed, 182 s
           note: 2 faults are planted only at a release
   SIGNOFF PASS astragal_jrx: 30 passed; not applicable: frozen, antenna, levels, record
   checks: PASS
   WORST PATHS: PASS (22 paths, sessions within 1.2 ps of sign-off, ...)

The checks that passed are lock, rebuilt, placement, size, grid, structure,
design, bench, macros, coverage, equiv, crossings, lvs, electrical,
parasitics, slack, corners, power, routing, gatesim, drc, ir, mutants, rtl,
constrained, clocks, exceptions, sdc, goals and faults. Frozen, antenna,
levels and record did not apply (nothing frozen, no antenna rules in the kit,
no hardened block, and the figures were written, not compared).

The netlist, the routed DEF and the SPEF are byte for byte those of R9, so the
layout figures are the same. The figures that moved come from the bench.

.. list-table:: Main figures, R9 against R11
   :header-rows: 1

   * - Figure
     - R9 (4b0d6eb)
     - R11 (d58e10e)
   * - Setup, func SS
     - +49.9 ps
     - +49.9 ps
   * - Hold, FF
     - +11.4 ps
     - +11.4 ps
   * - Placed cells, synthesized cells
     - 70,830, 62,804
     - 70,830, 62,804
   * - IR drop, worst rail
     - 1.07%
     - 1.07%
   * - Power, workload at SS
     - 61.98 mW
     - 61.97 mW
   * - Sample sets per microsecond
     - 500 (lanes at 2.0 ns)
     - 499.88 (lanes 200 ppm slow)
   * - Mutants caught, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 20 of 20
   * - Planted faults caught
     - none listed
     - 8 of 8 (2 more at a release)

Nothing failed, so no timing violation was left for an ECO stage. Not covered
by this run: the two release-only faults and the release bars (run R12), and
the placed-cell target, which stays open in signoff/pending.
