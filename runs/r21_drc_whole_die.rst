.. ============================================================================
.. r21_drc_whole_die.rst : DRC windows of the release 1.2 die
.. ============================================================================

=========================================
R21 DRC of the Whole Die, Release 1.2
=========================================

Sign-off DRC on ASAP7 runs the kit's deck on a draw of 58 of the die's 288
windows, and another seed draws others. The die of 234.90 x 118.53 um is cut
into 24 columns and 12 rows of 9.79 x 9.88 um, and windows are named below by
column and row from the lower-left corner. The draw depends on the layout as
well as the seed, so the seeds chosen on release 1.0's layout were not reused.
On the release 1.2 layout the draws of the default seed and of seeds 1 to 79
were read, seeds were chosen by the windows that each adds, and the best
thirteen of them were run whole.

Thirteen of the chosen seeds ran whole besides the release sign-off run, and
every run passed. Together they checked 235 of the 288 windows. Of the 53
windows left, 20 are drawn by chosen seeds that were not run, because each
takes about 40 minutes at two cores and the release was landed first, and 33
were drawn by no seed scanned.

1 Layout
========

The layout is the release 1.2 build of ``make layout`` at commit f22f305. The
release sign-off run judged a DEF that is byte-equal to it and a GDS that
differs from it only in the date fields of the library and cell headers
(169 header records, with every other record equal).

2 Draws
=======

The drc check was started alone with each seed at one core, four seeds at a
time, and stopped once it had written its window cuts and before the deck ran.
The windows were then read from the cuts with scripts/drc_windows.py. Each of
the 80 scans cut 58 windows in 136 to 215 s with a peak of 2.2 to 2.6 GB. A
stopped scan judges nothing. The default draw read this way equals the windows
that the release sign-off run checked.

The windows reached by seeds taken in numerical order are given below. Seeds
1 to 10 reach 207 windows, and seeds 51 to 79 add only eight more, so scanning
stopped at the time set for the whole runs rather than at a clear end.

.. list-table:: Windows reached by the default seed and seeds 1 to N
   :header-rows: 1

   * - N
     - Windows reached
   * - 0 (default only)
     - 58
   * - 1
     - 99
   * - 5
     - 177
   * - 10
     - 207
   * - 20
     - 226
   * - 40
     - 243
   * - 60
     - 248
   * - 79
     - 255

The draw is uneven across the die. Twelve windows lie wholly over a capture
memory macro, and ten of them were never drawn in the 80 scans (the other two
once each). Of the 33 windows that no scan drew, 21 overlap a macro (ten
wholly), and eight of the other twelve lie on the north row or the east
column.

.. code-block:: text

   0, 11    1, 5     5, 5     5, 10    5, 11    6, 11    7, 11    8, 1
   9, 11    17, 1    17, 2    17, 3    17, 8    17, 9    18, 1    19, 2
   21, 0    21, 1    21, 2    21, 3    21, 5    21, 8    21, 9    21, 11
   22, 1    22, 2    22, 3    22, 6    22, 9    23, 1    23, 2    23, 5
   23, 9

3 Seed Choice
=============

The default seed comes first, because the whole run of ``make signoff`` uses
it. Each further seed is the one that adds most windows to those already
drawn, the lower seed on a tie. The 29 seeds below reach all 255 windows that
any scan drew, and they are the list DRC_SEEDS in the Makefile.

.. list-table:: Seeds in the order chosen
   :header-rows: 1

   * - Seed
     - Windows added
     - Windows reached
   * - default
     - 58
     - 58
   * - 74
     - 48
     - 106
   * - 43
     - 34
     - 140
   * - 33
     - 26
     - 166
   * - 35
     - 19
     - 185
   * - 10
     - 12
     - 197
   * - 29
     - 9
     - 206
   * - 4
     - 7
     - 213
   * - 63
     - 6
     - 219
   * - 6
     - 5
     - 224
   * - 25
     - 4
     - 228
   * - 11
     - 3
     - 231
   * - 2
     - 2
     - 233
   * - 12
     - 2
     - 235
   * - 13
     - 2
     - 237
   * - 34
     - 2
     - 239
   * - 51
     - 2
     - 241
   * - 66
     - 2
     - 243
   * - 1
     - 1
     - 244
   * - 17
     - 1
     - 245
   * - 19
     - 1
     - 246
   * - 21
     - 1
     - 247
   * - 30
     - 1
     - 248
   * - 39
     - 1
     - 249
   * - 42
     - 1
     - 250
   * - 47
     - 1
     - 251
   * - 65
     - 1
     - 252
   * - 69
     - 1
     - 253
   * - 77
     - 1
     - 254
   * - 79
     - 1
     - 255

4 Whole Runs
============

The chosen seeds were run whole in the order chosen, two cores and one output
folder each, while the release sign-off ran on the same machine. At most three
ran at once, and a seed was started only while its run could still end in the
time given, so six of the 29 seeds ran. The release sign-off run stands for
the default seed. Each run's windows, read from its cuts, equal those of its
scan. The result lines of the sign-off run and the seed runs are given below.

.. code-block:: text

   sign-off: PASS drc 3 of 3 items passed, 2423 s, 21838 stock markers in 13 rules
   seed 74:  PASS drc 3 of 3 items passed, 2614 s, 23751 stock markers in 11 rules
   seed 43:  PASS drc 3 of 3 items passed, 2544 s, 22071 stock markers in 12 rules
   seed 33:  PASS drc 3 of 3 items passed, 2609 s, 23065 stock markers in 11 rules
   seed 35:  PASS drc 3 of 3 items passed, 2415 s, 23414 stock markers in 11 rules
   seed 10:  PASS drc 3 of 3 items passed, 2406 s, 22767 stock markers in 12 rules
   seed 29:  PASS drc 3 of 3 items passed, 2271 s, 22031 stock markers in 13 rules
   seed 4:  PASS drc 3 of 3 items passed, 2251 s, 22089 stock markers in 12 rules
   seed 63: PASS drc 3 of 3 items passed, 2291 s, 20913 stock markers in 12 rules
   seed 6:  PASS drc 3 of 3 items passed, 2360 s, 23544 stock markers in 12 rules
   seed 25: PASS drc 3 of 3 items passed, 2286 s, 24588 stock markers in 13 rules
   seed 11: PASS drc 3 of 3 items passed, 2337 s, 22397 stock markers in 12 rules
   seed 2:  PASS drc 3 of 3 items passed, 2282 s, 21655 stock markers in 11 rules
   seed 12: PASS drc 3 of 3 items passed, 2328 s, 23404 stock markers in 11 rules

Seeds 4, 63, 6, 25, 11, 2 and 12 ran afterwards, seven at once on an
otherwise quiet machine, and are listed last. The seed runs took 38 to 43
minutes each in the first group and 37 to 40 in the second. No run found a violation. The
stock markers lie in rules that stock blocks break too, which the deck does not
judge, as in every sign-off run.

5 Windows Checked
=================

scripts/drc_windows.py was run in --die mode over the release sign-off run and
the 13 seed runs. The release sign-off run comes from another clone of the
project, so the layout was identified by the DEF alone, which is byte-equal
(section 1). A second pass with the GDS as well, over the first six seed runs,
accepted every one of them. The summary lines are these:

.. code-block:: text

   INFO  sign-off: 58 windows checked, drc pass
   INFO  seed-74: 58 windows checked, drc pass
   INFO  seed-43: 58 windows checked, drc pass
   INFO  seed-33: 58 windows checked, drc pass
   INFO  seed-35: 58 windows checked, drc pass
   INFO  seed-10: 58 windows checked, drc pass
   INFO  seed-29: 58 windows checked, drc pass
   INFO  seed-4: 58 windows checked, drc pass
   INFO  seed-63: 58 windows checked, drc pass
   INFO  seed-6: 58 windows checked, drc pass
   INFO  seed-25: 58 windows checked, drc pass
   INFO  seed-11: 58 windows checked, drc pass
   INFO  seed-2: 58 windows checked, drc pass
   INFO  seed-12: 58 windows checked, drc pass
   DRC WINDOWS: FAIL (235 of 288 windows checked, 14 of 14 runs usable)

The script exits with 1 because windows are unchecked. The map below gives, by
row from the top, how many runs checked each window (. for none).

.. code-block:: text

        012345678901234567890123
    11  .1145...2.33541611.43.25
    10  47944.11224644451.322..1
     9  .34641.3812556966.133...
     8  11213521144228575.1.1..1
     7  23644731122235254262211.
     6  34143453.365418366824..1
     5  ..231.242743228566952...
     4  275751335254355834543153
     3  45272113626224534.411..1
     2  12385331222764344.1.....
     1  12674252.24754212...1...
     0  14322441.4522344.11.1...

6 Windows Not Checked
=====================

The 53 windows that no run checked fall into two groups. The 16 chosen seeds
that were not run would check 20 of them, as the table below gives in the order
of the list. ``make drc-seeds`` with those seeds, followed by ``make
drc-windows``, checks them.

.. list-table:: Unchecked windows drawn by a chosen seed that was not run
   :header-rows: 1

   * - Seed
     - Windows (column, row)
   * - 13
     - 0, 9   19, 8
   * - 34
     - 21, 10   23, 7
   * - 51
     - 18, 11   19, 1
   * - 66
     - 6, 9   22, 0
   * - 1
     - 22, 5
   * - 17
     - 8, 6
   * - 19
     - 17, 10
   * - 21
     - 22, 10
   * - 30
     - 19, 0
   * - 39
     - 20, 2
   * - 42
     - 21, 6
   * - 47
     - 0, 5
   * - 65
     - 22, 8
   * - 69
     - 8, 0
   * - 77
     - 23, 0
   * - 79
     - 16, 0

The other 33, listed in section 2, were drawn by none of the 80 scans, so no
known seed checks them. They stay unchecked until a scan past seed 79 draws
them. The stopped scans judged nothing, and no window was checked outside the
runs above.
