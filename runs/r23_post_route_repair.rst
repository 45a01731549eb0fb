.. ============================================================================
.. r23_post_route_repair.rst : post-route repair and recovery at the grade
.. ============================================================================

=====================================================
R23 Post-Route Repair and Recovery Thresholds
=====================================================

After the baseline of R22 the flow gained one stage, 9_repair, between
detailed routing and the finish. It reads the routed layout with the
extracted parasitics given to each corner, repairs setup with a 20 ps margin
and hold with its own margin, routes again only the nets whose pins, cells
or places changed, and extracts again. The retired ECO stage of release 1.1
was not used. Each layout below was built whole at eight threads in its own
build folder, and two of them were judged by sign-off checks run with
``--only`` in an output folder of their own.

1 Hold Margin of the Repair
===========================

The routed layout of R22's flow had a worst setup slack of +50.7 ps and a
worst hold slack of +12.3 ps in the stage's own timing (parasitics read for
each corner, ps). No setup endpoint needed repair. The router's hold repair
also pads endpoints that meet the margin by less than its allowance for
coupling and variation, which the log reports as below.

.. code-block:: text

   [INFO RSZ-9495] 614 endpoints meet hold too narrowly for coupling and
   variation. They are padded for up to 0.6 % of the area ...

.. list-table:: Hold margin of the post-route repair
   :header-rows: 1

   * - Hold margin
     - Hold cells added
     - Cells resized
     - Nets routed again
     - Worst hold after (hclk)
     - core_clk hold after
     - Setup after
   * - 14 ps
     - 1,154
     - 11
     - 2,362
     - +14.3
     - +17.4
     - +50.7
   * - 11 ps (kept)
     - 460
     - 7
     - 969
     - +14.3
     - +15.3
     - +50.7

The 14 ps margin bought no more worst hold than the padding alone and cost
694 cells more, so the margin was set at 11 ps, 1 ps above the 10 ps target,
because the stage's hold has been within 1 ps of sign-off's (R19: 10.8 ps
against 10.2 ps). Sign-off's slack, placement, power and electrical checks
on the kept layout (output folder so_b13) all passed. Their figures are
below.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  power        8 of 8 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   setup func SS +67.1 ps, hold func FF +14.4 ps, hold func SS +42.6 ps
   69,875 placed cells (930 LVT, 111 SLVT, 3,129 HB delay cells)

2 Recovery Thresholds for the Grade
===================================

Release 1.2 returned an LVT or SLVT cell to RVT at global route where its
worst setup slack was at least 100 ps and kept at least 60 ps after the
swap. Those are 10% and 6% of the 1.0 ns period. At the grade the same
shares of 909 ps are 91 and 55 ps, and the layout was built again with
them. The whole figures of the kept setting come from the release run
(R24).

.. list-table:: Recovery thresholds at the grade
   :header-rows: 1

   * - Thresholds
     - Cells returned to RVT
     - LVT
     - SLVT
     - Placed cells
     - Global route WNS
     - Route WNS after repair
     - Hold cells added by the repair
   * - 100 / 60 ps
     - 1,037
     - 930
     - 111
     - 69,875
     - +39.3
     - +50.7
     - 460
   * - 91 / 55 ps (kept)
     - 1,111
     - 865
     - 102
     - 69,868
     - +39.3
     - +50.5
     - 453

The two settings differ by 74 cells at RVT and 0.2 ps of setup. The worst
global-route path (the CRC of lane 3 after its buffer's read data) is on a
cone that keeps its fast cells under either setting.

3 What Was Not Run
==================

The clocks check of so_b13 was still running when the layout was replaced,
and the later checks of that folder were not read. Its layout differs from
the release layout only by the recovery thresholds above.
