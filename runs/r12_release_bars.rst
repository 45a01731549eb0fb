.. ============================================================================
.. r12_release_bars.rst : release bars on the release layout
.. ============================================================================

=========================================
R12 Release Bars on Commit d58e10e
=========================================

``signoff run signoff/astragal_jrx.toml --release`` ran in the same clone and
on the same build as R11, right after it, and took 45 minutes. At a release
nothing may be open, the two release-only planted faults are planted too, and
the figures are compared with runs/signoff.csv as R11 recorded it. The run
ended in SIGNOFF PASS with 31 checks.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 4 s
   PASS  slack        36 of 36 items passed, 748 s
   PASS  mutants      2 of 2 items passed, 1382 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       10 of 10 items passed, 510 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS astragal_jrx: 31 passed; not applicable: frozen, antenna, levels

The two release-only faults were caught by the crossings check, as planned.

.. code-block:: text

   request_path_short_crossings  caught by crossings:synchroniser/u_cfg_cdc.g_lane[*].u_apply.request
   gray_bit_unsynced             caught by crossings:unlisted/func: 8 crossings with no [[crossing]] entry:
                                 g_lane[3].u_ebuf.wr_gray[0] (rx_clk3) to g_lane[3].u_ebuf.wr_move...

Every figure equals R11's. The sign-off notes name what the checks left out:
the DRC deck ran on 58 of the die's 288 windows and does not judge 13 rules
that stock blocks also break, the macros are black boxes taken as their LEF
pins, and mutants 0, 1, 23 and 27 survive in the top-level runs (each is
caught by a unit testbench, Design Review, section 5). The placed-cell target
stays open in signoff/pending under the project's own key, which the release
bars do not judge.
