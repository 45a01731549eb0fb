.. ============================================================================
.. r27_drc_whole_die.rst : DRC windows of the release 1.3 die
.. ============================================================================

=========================================
R27 DRC of the Whole Die, Release 1.3
=========================================

Sign-off DRC on ASAP7 runs the kit's deck on a draw of 58 of the die's 288
windows, and another seed draws others. The die of 234.90 x 118.53 um is cut
into 24 columns and 12 rows of 9.79 x 9.88 um, and windows are named below by
column and row from the lower-left corner. The draw depends on the layout as
well as the seed, so the seeds chosen on release 1.2's layout (R21) were not
reused. On the release 1.3 layout the draws of the default seed and of seeds
1 to 139 were read, seeds were chosen by the windows that each adds, and the
seven best of them were run whole.

Seven of the chosen seeds ran whole besides the release bars' run, and every
run passed. Together they checked 220 of the 288 windows. Of the 68 windows
left, 47 are drawn by the other 27 chosen seeds, which were not run here
because a seed takes about 40 minutes at two cores and the release was
landed first, and 21 were drawn by no seed scanned. The 27 seeds were run in
R29.

1 Layout
========

The layout is the release 1.3 build of R24, whose final DEF is byte-equal
and whose GDS is layout-equal to those of R26 and of the checkout in which
the scans ran. The release bars of R25 judged the same DEF and GDS with the
default seed.

2 Draws
=======

The drc check was started alone with each seed at one core, two to six seeds
at a time, and stopped once it had written its window cuts and before the
deck ran. The windows were then read from the cuts with scripts/drc_windows.py.
Each of the 140 scans cut 58 windows in 131 to 291 s with a peak of 2.3 to
2.5 GB. A stopped scan judges nothing.

The windows reached by seeds taken in numerical order are given below. Seeds
80 to 139 added eleven windows that seeds 1 to 79 had not drawn, and the last
of them came with seed 132.

.. list-table:: Windows reached by the default seed and seeds 1 to N
   :header-rows: 1

   * - N
     - Windows reached
   * - 0 (default only)
     - 58
   * - 1
     - 97
   * - 5
     - 173
   * - 10
     - 204
   * - 20
     - 228
   * - 40
     - 246
   * - 79
     - 256
   * - 100
     - 262
   * - 139
     - 267

The 21 windows that no scan drew are given below. 14 of them overlap a
macro (six wholly, all over the capture memories), and five of the other
seven lie on the die's edge rows or columns.

.. code-block:: text

   0, 11    5, 10    8, 0     9, 0     17, 2    17, 3    17, 8    18, 1
   21, 0    21, 1    21, 2    21, 3    21, 5    21, 11   22, 1    22, 2
   22, 6    22, 9    23, 1    23, 2    23, 5

3 Seed Choice
=============

The default seed comes first, because the whole run of ``make signoff`` uses
it. Each further seed is the one that adds most windows to those already
drawn, the lower seed on a tie, chosen while the scans went on. The 34 seeds
below reach all 267 windows that any scan drew, and they are the list
DRC_SEEDS in the Makefile.

.. list-table:: Seeds in the order chosen
   :header-rows: 1

   * - Seed
     - Windows added
     - Windows reached
   * - default
     - 58
     - 58
   * - 50
     - 46
     - 104
   * - 4
     - 35
     - 139
   * - 6
     - 24
     - 163
   * - 43
     - 19
     - 182
   * - 87
     - 18
     - 200
   * - 33
     - 11
     - 211
   * - 110
     - 9
     - 220
   * - 10
     - 6
     - 226
   * - 42
     - 5
     - 231
   * - 19
     - 4
     - 235
   * - 25, 97, 115
     - 3 each
     - 244
   * - 44, 84
     - 2 each
     - 248
   * - 1, 21, 23, 27, 29, 30, 34, 35, 47, 51, 63, 66, 77, 81, 82, 92, 102, 103, 132
     - 1 each
     - 267

4 Whole Runs
============

The chosen seeds were first run whole two and three at a time while the
release runs shared the machine, each given the layout by its path in the
cache folder. Seeds 50, 4, 6, 43, 87 and 33 passed, and 110, 10 and 42 were
stopped. Their reports record no hash of a layout outside the checkout, so
``make drc-windows`` would not tie them to this layout, and they are not
counted. The seeds were then run again, seven at once at two cores each,
with the layout given through a link inside the checkout (``-D
flow=build/flow13``), and each report holds the DEF's and the GDS's hash.
Seven of the 34 were run, at once, and no further seed was started, because
the release was landed before another 40-minute run could end. The release
bars' run (R25) stands for the default seed. The result
lines are given below.

.. code-block:: text

   release bars: PASS drc 3 of 3 items passed, 21625 stock markers in 13 rules
   seed 50:  PASS drc 3 of 3 items passed, 2536 s, 24048 stock markers in 12 rules
   seed 4:   PASS drc 3 of 3 items passed, 2423 s, 22062 stock markers in 13 rules
   seed 6:   PASS drc 3 of 3 items passed, 2583 s, 23568 stock markers in 13 rules
   seed 43:  PASS drc 3 of 3 items passed, 2462 s, 22059 stock markers in 12 rules
   seed 87:  PASS drc 3 of 3 items passed, 2354 s, 22354 stock markers in 12 rules
   seed 33:  PASS drc 3 of 3 items passed, 2480 s, 22345 stock markers in 11 rules
   seed 110: PASS drc 3 of 3 items passed, 2504 s, 22590 stock markers in 13 rules

``make drc-windows`` then read every run's cuts and its report, as below.

.. code-block:: text

   make drc-windows DRC=build/drc13r DRC_SIGNOFF=build/wp13 FLOW=build/flow13 \
     DRC_SEEDS="50 4 6 43 87 33 110"
   DRC WINDOWS: FAIL (220 of 288 windows checked, 8 of 8 runs usable)

5 What Stays Open
=================

DRC of the whole die stays in tb/pending. The 27 chosen seeds that did not
run (10, 42, 19, 25, 97, 115, 44, 84 and the 19 that add one window each)
would bring the checked windows to 267, at about 40 minutes and two cores a
seed. The 21 windows that no scan drew need more seeds scanned, and 14 of
them overlap a macro, which the draw seldom takes.
