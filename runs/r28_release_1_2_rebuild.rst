.. ============================================================================
.. r28_release_1_2_rebuild.rst : release 1.2 built again from its commit
.. ============================================================================

=======================================
R28 Rebuild of Release 1.2
=======================================

Release 1.2 stays a record of its own beside release 1.3, so ``make
release-build`` learned its commit. ``make release-build RELEASE=1.2
THREADS=4``, with EARLIER naming the build folder of R19, checked commit
650f3a2 out into build/releases/1.2,
ran that commit's own ``make synth layout handoff`` in 429 s, and compared
the built views with those the commit holds, and the netlists, DEF, SPEF and
GDS with the release sign-off build of R19. Release 1.2's layout was built at
eight threads in R19 and at four here.

The comparison table is given below.

.. code-block:: text

   PASS  handoff/astragal_jrx.lef        views/astragal_jrx.lef         byte-equal
   PASS  handoff/astragal_jrx_func.sdc   views/astragal_jrx_func.sdc    byte-equal
   PASS  handoff/astragal_jrx_shift.sdc  views/astragal_jrx_shift.sdc   byte-equal
   PASS  handoff/astragal_jrx_SS.lib     views/astragal_jrx_SS.lib      byte-equal
   PASS  handoff/astragal_jrx_FF.lib     views/astragal_jrx_FF.lib      byte-equal
   PASS  synth/astragal_jrx.v            (R19 build)                    byte-equal
   PASS  synth/polarity/astragal_jrx.v   (R19 build)                    byte-equal
   PASS  flow/final.v                    (R19 build)                    byte-equal
   PASS  flow/final.def                  (R19 build)                    byte-equal
   PASS  flow/final.spef                 (R19 build)                    byte-equal
   PASS  flow/final.gds                  (R19 build)                    layout equal, 1014 bytes differ,
                                                                        all in the dates of 169 headers
   release-build 1.2: PASS (11 comparisons)

Release 1.2's sign-off is not repeated here. Its own configuration judges
its own goals, which it missed, and its verdict rests on R19 and R20.
