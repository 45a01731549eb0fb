.. ============================================================================
.. r9_clean_signoff.rst : first make signoff from a clean checkout
.. ============================================================================

=========================================
R9 Release Run from a Clean Checkout
=========================================

The locked limits changed before this run. The lane inputs are now judged
from the rx_clk edge at the pin, and two goals were added: a die of at most
27,843 um2 and at least 499 sample sets per microsecond in the workload run.
The func constraints were changed to time rx_data from the pin edge in every
tool (commit 3841787), and ``make signoff`` became the release run.

``make signoff`` ran in a fresh clone of commit 4b0d6eb with build/ linked to
an empty folder, at eight threads. It built synthesis, every layout stage, the
GDS and the hand-off views in 4 minutes, ran the whole sign-off with
``--record`` in 29 minutes and then ``make checks``, 35 minutes in all. The
whole sign-off ended in SIGNOFF PASS and every own check passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 761 s
   PASS  clocks       40 of 40 items passed, 1738 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF PASS astragal_jrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   checks: PASS

The clocks check did not flag the lane input registers. Their clocks arrive
within 2.9 ps of the lane's mean at SS (rx_clk3, 81 registers), so no register
is clocked apart on purpose and no [[timing.offset]] entry is needed. The lanes'
hold in the pin form is within the worst hold of the run, which is a scan
input.

.. list-table:: Main figures, R8 against R9
   :header-rows: 1

   * - Figure
     - R8 (by hand, c8e52d7)
     - R9 (make signoff, 4b0d6eb)
   * - Setup, func SS
     - +49.9 ps
     - +49.9 ps
   * - Hold, FF
     - +11.4 ps (scan_in[5])
     - +11.4 ps (scan_in[5])
   * - Placed cells
     - 70,830
     - 70,830
   * - IR drop, worst rail
     - 1.07%
     - 1.07%
   * - Sample sets per microsecond
     - 500
     - 500
   * - Die area
     - 27,843 um2
     - 27,843 um2

A second build of the same commit in another folder gave the same netlist,
DEF and SPEF, byte for byte, so the layout repeats exactly at eight threads.
Not covered by this run: planted faults (none listed yet), the committed
hand-off views (none listed yet) and the release bars.
