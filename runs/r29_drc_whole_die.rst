.. ============================================================================
.. r29_drc_whole_die.rst : DRC windows of the release 1.3 die, the chosen seeds run whole
.. ============================================================================

================================================
R29 DRC of the Whole Die, Release 1.3, Continued
================================================

R27 chose 34 seeds on the release 1.3 layout, which with the default seed
draw 267 of the die's 288 windows, and ran seven of them whole. Here the
default seed and all 34 were run whole on the same layout, a further batch
of seeds was scanned for the 21 windows that none of the default seed and
seeds 1 to 139 draws, and all but the last of the seeds chosen for them
were run whole too. Windows are named by column and row from the lower-left corner of the
24 x 12 grid, as in R27.

The default seed and 45 of the 46 chosen seeds ran whole, and every run
passed. Together they checked 278 of the 288 windows: the 267 that R27's
seeds draw and 11 of the 21 that no seed of R27 drew. Seed 243, chosen last,
alone draws one more window and was not run, because its run could not have
ended before this hand-off was landed. The other nine windows were drawn by
none of the default seed and seeds 1 to 261. Seven of them lie over a macro,
and none holds more than eight logic cells. DRC of the whole die stays open
in tb/pending with this figure.

1 How Sign-off Draws Its Windows
================================

Sign-off's help on its decks (``signoff help decks``, ASAP7) states that a die of over 36
windows of 10 um is checked on 36 of them or a fifth, whichever is more:
58 of this die's 288. It does not say how the windows are picked. Each run
notes "the deck ran on 58 of the die's 288 windows; --seed draws others".
The draw of a seed on this layout repeats: in the order of R27's choice,
the runs of section 3 add the same number of windows as R27's scans gave for
each seed (R27, section 3), and the default seed's run, like the release
bars' run of R25, counts 21,625 stock markers in 13 rules. Section 6 shows
which windows the draw takes.

2 Layout
========

A first attempt ran six of the chosen seeds whole, each passing, and
scanned seeds 140 to about 205 on a machine that was then replaced, and
its cache folder, with the reports and the draw lists, went with it.
Nothing of that attempt is counted here, and every figure below comes from
the runs on this machine.

The layout was built again from the checkout (``make synth layout``, eight
threads). Its final DEF is byte-equal to that of R24, R25 and R26 (SHA-256
57a301a1...). The GDS, streamed from it by the same scripts, carries the
date of its streaming in its headers, so its bytes differ from R26's file;
every report below holds the hashes of this DEF and this GDS, and
``make drc-windows`` holds each run to them.

3 Whole Runs
============

Each seed ran the drc check alone through the checkout, as ``make
drc-seeds`` runs it (``signoff run signoff/astragal_jrx.toml --only drc
--seed N -j 2 --out build/drc/seedN``), the default seed without
``--seed``. They ran at two cores each on 15 cores, with two scans at the
lowest priority beside them: the default seed to seed 29 seven at once, in
40 to 45 minutes each; seeds 30 to 77 eight at once, in 54 to 56 minutes;
seeds 81 to 143 seven at once, in 48 to 53 minutes; and seeds 145 to 242
ten at once, to start the last seeds sooner, in 56 to 62 minutes. More runs
at once ended no more runs an hour. Seed 243 was never started.

Check is the drc check's own time, Wall and CPU come from
``/usr/bin/time``, Max RSS is the largest process's resident set and Run
peak the sum over the run's processes, sampled every 10 s. Added and
Reached count windows in the order below, the default seed first.

.. code-block:: text

   Seed     Result  Check s     Wall    CPU  Max RSS  Run peak  Stock markers  Added  Reached
   default  PASS     2616 s  0:43:39  175%  2.51 GB  2.60 GB   21625 in 13      58       58
   50       PASS     2629 s  0:43:51  176%  2.53 GB  2.62 GB   24048 in 12      46      104
   4        PASS     2520 s  0:42:02  175%  2.63 GB  2.74 GB   22062 in 13      35      139
   6        PASS     2642 s  0:44:05  175%  2.65 GB  2.76 GB   23568 in 13      24      163
   43       PASS     2599 s  0:43:22  174%  2.53 GB  2.62 GB   22059 in 12      19      182
   87       PASS     2464 s  0:41:06  173%  2.53 GB  2.66 GB   22354 in 12      18      200
   33       PASS     2593 s  0:43:15  175%  2.53 GB  2.61 GB   22345 in 11      11      211
   110      PASS     2451 s  0:40:53  176%  2.53 GB  2.61 GB   22590 in 13       9      220
   10       PASS     2422 s  0:40:25  176%  2.53 GB  2.61 GB   23203 in 13       6      226
   42       PASS     2421 s  0:40:24  176%  2.53 GB  2.61 GB   22998 in 13       5      231
   19       PASS     2420 s  0:40:22  176%  2.53 GB  2.61 GB   22184 in 12       4      235
   25       PASS     2432 s  0:40:35  175%  2.53 GB  2.61 GB   24393 in 11       3      238
   97       PASS     2441 s  0:40:44  175%  2.53 GB  2.61 GB   23372 in 12       3      241
   115      PASS     2480 s  0:41:23  174%  2.63 GB  2.74 GB   23336 in 13       3      244
   44       PASS     2515 s  0:41:57  173%  2.53 GB  2.61 GB   22397 in 13       2      246
   84       PASS     2554 s  0:42:37  172%  2.51 GB  2.61 GB   22534 in 13       2      248
   1        PASS     2653 s  0:44:15  172%  2.63 GB  2.74 GB   23040 in 13       1      249
   21       PASS     2696 s  0:44:59  173%  2.53 GB  2.62 GB   22554 in 13       1      250
   23       PASS     2672 s  0:44:35  173%  2.53 GB  2.61 GB   23757 in 11       1      251
   27       PASS     2578 s  0:43:01  172%  2.53 GB  2.61 GB   22912 in 13       1      252
   29       PASS     2556 s  0:42:38  173%  2.53 GB  2.61 GB   21866 in 13       1      253
   30       PASS     3310 s  0:55:13  151%  2.53 GB  2.62 GB   21847 in 13       1      254
   34       PASS     3326 s  0:55:28  152%  2.53 GB  2.62 GB   22596 in 12       1      255
   35       PASS     3292 s  0:54:54  151%  2.53 GB  2.62 GB   23536 in 12       1      256
   47       PASS     3269 s  0:54:32  151%  2.53 GB  2.61 GB   23000 in 12       1      257
   51       PASS     3340 s  0:55:43  152%  2.58 GB  2.72 GB   22859 in 12       1      258
   63       PASS     3323 s  0:55:26  151%  2.53 GB  2.61 GB   21517 in 13       1      259
   66       PASS     3322 s  0:55:25  152%  2.53 GB  2.61 GB   24232 in 11       1      260
   77       PASS     3366 s  0:56:09  153%  2.53 GB  2.61 GB   22439 in 13       1      261
   81       PASS     2871 s  0:47:54  169%  2.53 GB  2.60 GB   23137 in 13       1      262
   82       PASS     2928 s  0:48:51  170%  2.53 GB  2.62 GB   22012 in 13       1      263
   92       PASS     2914 s  0:48:37  169%  2.53 GB  2.60 GB   22156 in 12       1      264
   102      PASS     3176 s  0:52:59  165%  2.53 GB  2.60 GB   23845 in 12       1      265
   103      PASS     2985 s  0:49:48  167%  2.53 GB  2.60 GB   23570 in 13       1      266
   132      PASS     2941 s  0:49:04  166%  2.53 GB  2.61 GB   23022 in 12       1      267
   143      PASS     2982 s  0:49:44  163%  2.53 GB  2.61 GB   23188 in 12       1      268
   145      PASS     3618 s  1:00:22  132%  2.53 GB  2.61 GB   23871 in 12       1      269
   152      PASS     3722 s  1:02:05  132%  2.53 GB  2.60 GB   23375 in 13       1      270
   156      PASS     3612 s  1:00:15  131%  2.53 GB  2.61 GB   22890 in 13       1      271
   166      PASS     3630 s  1:00:32  133%  2.53 GB  2.60 GB   23120 in 13       1      272
   168      PASS     3654 s  1:00:56  134%  2.53 GB  2.61 GB   24432 in 13       1      273
   180      PASS     3645 s  1:00:48  134%  2.53 GB  2.61 GB   23562 in 12       1      274
   199      PASS     3491 s  0:58:15  134%  2.53 GB  2.60 GB   23584 in 12       1      275
   229      PASS     3474 s  0:57:58  134%  2.53 GB  2.61 GB   22165 in 13       1      276
   237      PASS     3353 s  0:55:57  135%  2.53 GB  2.61 GB   23334 in 13       1      277
   242      PASS     3392 s  0:56:35  141%  2.53 GB  2.61 GB   21520 in 12       1      278


4 Scans
=======

A scan starts the drc check alone with a seed at one core, at the lowest
priority, and stops it once it has written its 58 window cuts and before
the deck runs; the windows are then read from the cuts with
scripts/drc_windows.py. A stopped scan judges nothing. Seeds 140 to 261
were scanned, two at a time beside the whole runs, and each of the 122
scans cut 58 windows in 184 to 324 s with a peak of 2.31 to 2.70 GB.

The scans drew 12 of the 21 windows that R27 had found undrawn. Each seed
below was chosen while the scans went on, as the first scanned seed that
draws a window that no seed before it in the list draws, and the twelve were
appended to ``DRC_SEEDS`` in that order. Seed 168 was chosen for window
21, 0 before seed 229 was scanned; 229 draws 21, 0 too, and was chosen for
22, 1.

.. list-table:: Windows that seeds 140 to 261 drew beyond R27's 267
   :header-rows: 1

   * - Window
     - Seeds that drew it
     - Seed chosen
     - Run whole
   * - 0, 11
     - 143, 233
     - 143
     - yes
   * - 18, 1
     - 145
     - 145
     - yes
   * - 8, 0
     - 152, 155
     - 152
     - yes
   * - 9, 0
     - 156, 175
     - 156
     - yes
   * - 22, 6
     - 166
     - 166
     - yes
   * - 21, 0
     - 168, 203, 229
     - 168
     - yes
   * - 23, 1
     - 180
     - 180
     - yes
   * - 22, 2
     - 199
     - 199
     - yes
   * - 22, 1
     - 229
     - 229
     - yes
   * - 21, 1
     - 237
     - 237
     - yes
   * - 23, 2
     - 242
     - 242
     - yes
   * - 17, 8
     - 243
     - 243
     - no: chosen last, and its run could not have ended before the
       hand-off was landed

The nine windows below were drawn by none of the 122 scans, nor by any
seed of R27.

.. code-block:: text

   5, 10    17, 2    17, 3    21, 2    21, 3    21, 5    21, 11   22, 9
   23, 5

5 Windows Checked
=================

``make drc-windows`` read every run's cuts and its report, as below. The
default seed's run stands for the sign-off run's draw.

.. code-block:: text

   make drc-windows DRC_SIGNOFF=build/drc/seeddefault \
     DRC_SEEDS="<the 45 seeds of DRC_SEEDS before 243>"
   INFO  sign-off: 58 windows checked, drc pass
   INFO  seed-50: 58 windows checked, drc pass
   ...   (each of the 46 runs: 58 windows checked, drc pass)
   FAIL  window 5, 10: checked by none
   FAIL  window 17, 2: checked by none
   FAIL  window 17, 3: checked by none
   FAIL  window 17, 8: checked by none
   FAIL  window 21, 2: checked by none
   FAIL  window 21, 3: checked by none
   FAIL  window 21, 5: checked by none
   FAIL  window 21, 11: checked by none
   FAIL  window 22, 9: checked by none
   FAIL  window 23, 5: checked by none
   DRC WINDOWS: FAIL (278 of 288 windows checked, 46 of 46 runs usable)

It read the 46 runs in 34 minutes beside CI. The map that it wrote
(build/drc/windows.rst) gives the number of runs that checked each window,
9 for nine or more, by row from the top, and is excerpted below.

.. code-block:: text

        012345678901234567890123
    11  136991292199296991697.59
    10  99999.893499999991563113
     9  9999839927899999913681.1
     8  11499952189899999.775111
     7  599999941998599999995213
     6  699999971998999999999115
     5  114582997999999999999.1.
     4  999992999599979999999698
     3  99999319999969895.546.12
     2  28999994999999998.112.11
     1  369998983399999991111111
     0  449669911164944891113211

6 What the Undrawn Windows Have in Common
=========================================

The draw takes a window the more often the more logic cells it holds. The
table below counts, for each window, the cells of the final DEF whose origin
lies in it, other than fill, decap and tap cells and the macros, and gives
how often the 122 scans of section 4 drew the windows of each band.

.. list-table:: Draws by logic cells in the window, 122 scans
   :header-rows: 1

   * - Logic cells
     - Windows
     - Mean share of scans drawing one
     - Never drawn
   * - 0
     - 34
     - 0.8%
     - 14
   * - 1 to 19
     - 17
     - 1.0%
     - 5
   * - 20 to 99
     - 31
     - 5.5%
     - 0
   * - 100 to 199
     - 30
     - 12.5%
     - 0
   * - 200 to 299
     - 45
     - 20.8%
     - 0
   * - 300 to 399
     - 68
     - 28.3%
     - 0
   * - 400 or more
     - 63
     - 37.3%
     - 0

All 21 windows that R27 found undrawn hold 19 logic cells or fewer, and so
do the nine left here. Of those nine, five lie wholly or mostly over the
capture memories (17, 2, 17, 3, 21, 2 and 21, 3 wholly, 21, 11 for 88%),
5, 10 for 67% over lane 0's buffer memory and 22, 9 for 23% over a capture
memory, with fill in the rest; 21, 5 in the channel between the east
capture memories holds fill alone, and 23, 5 on the die's east edge holds
fill and eight logic cells. At about one draw in a hundred seeds, each
would need on the order of a hundred more scans to be drawn, and then one
whole run of about 45 minutes at two cores.

7 What Stays Open
=================

DRC of the whole die stays in tb/pending at 278 of 288 windows. Seed 243
is in ``DRC_SEEDS`` and its run would check window 17, 8. The nine windows
that no seed drew need further seeds scanned, and ``make drc-windows``
fails while any window is unchecked.
