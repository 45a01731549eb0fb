.. ============================================================================
.. r17_earlier_releases.rst : rebuild of releases 1.0 and 1.1
.. ============================================================================

=========================================
R17 Rebuild of Releases 1.0 and 1.1
=========================================

Releases 1.0 (commit d58e10e) and 1.1 (commit 8cdae2d) were rebuilt from
their own commits with ``make release-build``, at four threads each and side
by side. Every committed view of both releases equals the one built, and the
netlists, routed DEF, SPEF and GDS equal those of the earlier builds of the
same commits on this machine. Both runs passed.

Sign-off itself was not run at either commit. The sign-off lock now holds the
testbench and reference model of release 1.1, which the 1.0 sources do not
match, so ``make signoff`` at d58e10e or 8cdae2d ends in a failed lock check.
The sign-off of release 1.0 therefore rests on R11 and R12, and that of
release 1.1 on R14.

1 Procedure
===========

``make release-build RELEASE=1.0`` or ``RELEASE=1.1`` runs
scripts/build_release.sh. It extracts the release's commit with ``git
archive`` into build/releases/RELEASE/src, so that only that commit's files
are built, and links the checkout's build/ to build/releases/RELEASE/build.
It then runs the commit's own make targets there: ``synth layout handoff``
for both releases, and for 1.1 also ``eco-synth eco-layout eco-handoff``,
whose ECO stages read the routed 1.0 database of the same checkout. The
checkout has no .git, so the layout commit is given to its make, and the
variables of the calling make (RELEASE among them) are kept from it.

The built files are then compared as the following table states. EARLIER
names the build folders of earlier builds of the same commit. Without it only
the views are compared, and the last line says so. The procedure exits with 1
when a make step fails, a file is missing or empty, or any comparison fails.

.. list-table:: What each comparison counts as content
   :header-rows: 1

   * - Files
     - Compared with
     - Equal when
   * - LEF, func and shift SDC
     - the commit's views/
     - every byte matches
   * - SS and FF Liberty
     - views/ for 1.0, views/1.1 for the ECO
     - every byte matches, or every line but the writer's first line and any
       date or revision line
   * - Synthesized netlist, final netlist, DEF, SPEF
     - each EARLIER folder
     - every byte matches
   * - GDS
     - each EARLIER folder
     - strmcmp finds the layouts equal, and every byte that differs lies in
       the date fields of the library and cell headers

The GDS writer stamps the time into the library and cell headers, so those
fields are the only bytes allowed to differ. The Liberty rule is a plain line
comparison, not sign-off's 1% tolerance.

2 Runs
======

Both releases were built with these commands:

.. code-block:: text

   make release-build RELEASE=1.0 THREADS=4 \
     EARLIER="/var/cache/astragal_jrx/rel_build /var/cache/astragal_jrx/fresh_build"
   make release-build RELEASE=1.1 THREADS=4 EARLIER=/var/cache/astragal_jrx/fresh_build

The earlier builds were made at eight threads. rel_build is the clean build
of commit 8fb9104, whose layout inputs equal those of d58e10e (R14). fresh_build
is the fresh clone of 8cdae2d that R14 signed off, which built release 1.0
and then the ECO.

The two runs took the times below, on a machine whose load average stood
between 15 and 28 on 15 cores while they ran.

.. list-table:: Run times
   :header-rows: 1

   * - Step
     - 1.0
     - 1.1
   * - ``make synth layout handoff``
     - 605 s
     - 596 s
   * - ``make eco-synth eco-layout eco-handoff``
     - n/a
     - 395 s
   * - Checkout and comparisons
     - 74 s
     - 59 s
   * - Whole run
     - 679 s
     - 1,050 s

A first pair of runs, before the header check was added to the GDS
comparison, took 512 s and 893 s and gave the same results. After the message
for a differing view was reworded, the comparisons were repeated on both
builds with ``--compare-only`` and the same EARLIER folders, and passed
again.

3 Results
=========

Every comparison passed, as the table below sums up.

.. list-table:: Comparisons
   :header-rows: 1

   * - Compared
     - 1.0 build of d58e10e
     - 1.0 build of 8cdae2d
     - ECO build of 8cdae2d
   * - LEF, func and shift SDC against views/
     - byte-equal
     - byte-equal
     - byte-equal
   * - SS and FF Liberty against the committed views
     - byte-equal (views/)
     - byte-equal (views/)
     - byte-equal (views/1.1)
   * - Synthesized netlist, final netlist, DEF, SPEF
     - byte-equal to rel_build and fresh_build
     - byte-equal to fresh_build
     - byte-equal to fresh_build
   * - GDS
     - layout equal, 1,278 bytes differ, all in header dates
     - layout equal, 1,278 bytes differ, all in header dates
     - layout equal, 1,278 bytes differ, all in header dates

Each GDS holds 213 headers (the library and 212 cells), and the 1,278 bytes
that differ all lie in their dates. R14 found the same count for the 1.0 GDS.
Some lines of the 1.1 table follow, with paths and spaces shortened:

.. code-block:: text

   PASS  eco/handoff/astragal_jrx_SS.lib      views/1.1/astragal_jrx_SS.lib          byte-equal
   PASS  eco/flow/final.def                   .../fresh_build/eco/flow/final.def     byte-equal
   PASS  eco/flow/final.gds                   .../fresh_build/eco/flow/final.gds     layout equal, 1278 bytes differ, all in the dates of 213 library and cell headers
   release-build 1.1: PASS (20 comparisons), table build/releases/1.1/compare.txt

The layout repeats exactly at four threads as at eight. The DEF of every 1.0
stage, from the floorplan to the finish, was also found equal to that of
rel_build with ``cmp`` in both checkouts, and the DEF of every ECO stage to
that of fresh_build.

4 Bad Inputs
============

The comparison was run on an altered committed view, with ``--compare-only``
on the finished 1.0 build. A pin capacitance of the SS view was changed and
the first line of the FF view was replaced, and an earlier build folder that
does not exist was named:

.. code-block:: text

   sed -i "8856s/capacitance : 2.5153;/capacitance : 2.6153;/" build/releases/1.0/src/views/astragal_jrx_SS.lib
   sed -i "1s|.*|/* written elsewhere */|" build/releases/1.0/src/views/astragal_jrx_FF.lib
   scripts/build_release.sh --compare-only --earlier /var/cache/astragal_jrx/no_build 1.0

It failed with exit 1 on the SS view and on the five files of the missing
folder, and passed the FF view, whose change lies in the header (one
missing-file line shown, spaces shortened):

.. code-block:: text

   FAIL  handoff/astragal_jrx_SS.lib   views/astragal_jrx_SS.lib   1 committed and 1 built lines differ, first hunk 8856c8856, see build/releases/1.0/diff_handoff_astragal_jrx_SS.lib.txt
   PASS  handoff/astragal_jrx_FF.lib   views/astragal_jrx_FF.lib   equal apart from header lines
   FAIL  flow/final.gds                /var/cache/astragal_jrx/no_build/flow/final.gds   file missing or empty
   release-build 1.0: FAIL (6 of 10 comparisons), table build/releases/1.0/compare.txt

The views were restored with ``git archive d58e10e views | tar -xf - -C
build/releases/1.0/src``, after which the comparison with the EARLIER folders
of section 2 passed.

The GDS comparison was also run against two altered earlier builds, each
holding links to fresh_build's netlists, DEF and SPEF. In the first the GDS
was the ECO's, and strmcmp found the layouts different. In the second it was
a copy of the 1.0 GDS with one letter of the library name changed in case,
which strmcmp finds equal, and the header check caught it (paths
shortened):

.. code-block:: text

   FAIL  flow/final.gds   .../other_layout/flow/final.gds   layout differs, see build/releases/1.0/strmcmp_1_flow.log
   FAIL  flow/final.gds   .../library_name/flow/final.gds   layout equal, but 1279 bytes differ, 1 outside the header dates, first at byte 38

5 What Was Not Run or Compared
==============================

Sign-off was not run at either commit, nor were the own checks, the
worst-path excerpt, the equivalence proof, the ILAS end case, the pictures or
the further DRC seeds of the ECO. Their results stand in R11, R12, R14 and
R15. The copies of the netlist, SPEF and GDS in build/handoff were not
compared apart from the final files they are copied from. Because every
Liberty view was byte-equal, neither the header rule nor sign-off's 1%
tolerance came into play. The earlier builds lie in folders of this machine,
so on another machine only the views can be compared.
