.. ============================================================================
.. r15_eco_drc_windows.rst : DRC windows of the ECO's added cells
.. ============================================================================

=========================================
R15 DRC Windows of the ECO
=========================================

Sign-off DRC on ASAP7 runs the deck on a draw of the die's windows, 58 of
288 in a run, and draws others with another seed. The die of 234.90 x
118.53 um is cut into 24 columns and 12 rows, so a window is 9.79 x 9.88 um
(the window cuts that the drc check writes show this grid). The 59 added cells
of the ECO lie in six windows, given below by column and row from the die's
lower-left corner (scripts/drc_windows.py, from the ECO stage's cell table).

.. list-table:: Windows holding added cells
   :header-rows: 1

   * - Window
     - Added cells
     - Checked by the sign-off run (R14)
     - Checked by seed
   * - 10, 5
     - 1
     - no
     - 17
   * - 10, 6
     - 12
     - no
     - 12
   * - 11, 4
     - 2
     - no
     - 12, 19
   * - 11, 5
     - 3
     - no
     - 12
   * - 11, 6
     - 40
     - no
     - 12, 17
   * - 12, 6
     - 1
     - no
     - 19

To choose the seeds, the drc check was started alone on the ECO layout with
the default seed and with seeds 2 to 24, one core each, and each run was
stopped once it had cut its windows and before the deck ran, since the cuts
alone show the draw. The default draw, which the sign-off run uses, holds none
of the six windows. Seeds 12, 17 and 19 together hold all six. Those three
then ran whole with ``make eco-drc-seeds`` (``DRC_SEEDS="12 17 19"``, two
cores each, each in its own output folder), on the ECO layout of the working
build, whose GDS equals the one that R14 built from a fresh clone. Each took
42 to 44 minutes and passed.

.. code-block:: text

   seed 12:  PASS  drc  3 of 3 items passed, 2525 s   22431 stock markers in 13 rules
   seed 17:  PASS  drc  3 of 3 items passed, 2616 s   21541 stock markers in 12 rules
   seed 19:  PASS  drc  3 of 3 items passed, 2571 s   22148 stock markers in 12 rules
   DRC WINDOWS: PASS (6 of 6 windows checked)

Every window that holds an added cell has therefore been checked once or more
and passed. The deck judges no rule that stock blocks also break, as in every
sign-off run. The windows of removed cells and of rerouted neighbour wires
were not sought out, and the seed runs that were stopped early judged nothing.
``make eco-drc-windows`` lists the windows again from the runs' folders, and
fails while one is unchecked. It was seen to fail on the runs of seed 19
alone (2 of 6 windows) and on a run folder without a finished report.
