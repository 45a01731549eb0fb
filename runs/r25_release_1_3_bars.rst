.. ============================================================================
.. r25_release_1_3_bars.rst : release bars of release 1.3, and 1.2 against 1.3
.. ============================================================================

==============================================
R25 Release Bars of Release 1.3
==============================================

``signoff run signoff/astragal_jrx.toml --release`` ran in the fresh clone
of R24 (commit d8d86ec) on the layout that its ``make signoff`` had built,
after that run had recorded its figures in runs/signoff.csv. It took 3,239 s
on a machine shared with two DRC seed runs and ended in SIGNOFF PASS. The
layout is byte-equal in its DEF, and equal in its GDS layers, to the one
that R26 built from the release commit, whose sign-off configuration is the
same file.

1 Result
========

Every check passed, every planted fault was caught, the two release-only
faults among them, and the figures lay within 2% of the record.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  power        8 of 8 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       40 of 40 items passed
   PASS  goals        13 of 13 items passed
   PASS  faults       11 of 11 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS astragal_jrx: 31 passed; not applicable: frozen, antenna, levels

Its timing, power and cell figures are equal to those of R24 and R26 on
the same layout.

2 Release 1.2 Against Release 1.3
=================================

Release 1.2's figures come from R19 (1.0 ns and 2.0 ns) and release 1.3's
from this run, each at its own grade. Setup and hold by clock come from each
run's timing tables (scripts/slack_by_clock.py), with each endpoint under
the clock of its own clock pin, so a crossing path counts under the clock
that captures it and the core_clk shift setup is the crossing bound. The
enables of the 42 clock gates are left out of the table. Their worst setup
slack at func SS is +152.6 ps in release 1.3 (+310.5 ps in 1.2), and their
worst hold slack +69.9 ps at FF.

.. list-table:: Slack by clock, mode and corner (ps; TNS 0 and no failing endpoint in every row of both releases)
   :header-rows: 1

   * - Mode
     - Corner
     - Clock
     - Setup WNS 1.2
     - Setup WNS 1.3
     - Hold WNS 1.2
     - Hold WNS 1.3
   * - func
     - SS
     - core_clk
     - +89.0
     - +65.0
     - +44.4
     - +42.3
   * - func
     - SS
     - rx_clk0
     - +586.8
     - +528.2
     - +48.8
     - +52.0
   * - func
     - SS
     - rx_clk1
     - +567.4
     - +522.6
     - +50.1
     - +52.9
   * - func
     - SS
     - rx_clk2
     - +597.8
     - +523.7
     - +51.5
     - +52.7
   * - func
     - SS
     - rx_clk3
     - +597.1
     - +505.1
     - +50.8
     - +52.0
   * - func
     - SS
     - hclk
     - +595.9
     - +597.4
     - +47.3
     - +50.0
   * - func
     - TT
     - core_clk
     - +323.4
     - +240.9
     - +25.4
     - +26.4
   * - func
     - TT
     - rx_clk0
     - +661.3
     - +642.3
     - +27.1
     - +30.6
   * - func
     - TT
     - rx_clk1
     - +647.5
     - +666.7
     - +29.1
     - +30.7
   * - func
     - TT
     - rx_clk2
     - +666.7
     - +671.1
     - +29.8
     - +30.8
   * - func
     - TT
     - rx_clk3
     - +667.9
     - +653.2
     - +29.8
     - +30.6
   * - func
     - TT
     - hclk
     - +667.4
     - +668.1
     - +25.6
     - +28.0
   * - func
     - FF
     - core_clk
     - +383.0
     - +296.1
     - +10.2
     - +14.7
   * - func
     - FF
     - rx_clk0
     - +702.1
     - +688.8
     - +13.6
     - +15.6
   * - func
     - FF
     - rx_clk1
     - +692.4
     - +703.7
     - +15.0
     - +15.9
   * - func
     - FF
     - rx_clk2
     - +705.3
     - +706.9
     - +15.1
     - +16.0
   * - func
     - FF
     - rx_clk3
     - +705.3
     - +696.4
     - +15.0
     - +16.1
   * - func
     - FF
     - hclk
     - +704.3
     - +704.9
     - +13.3
     - +14.8
   * - shift
     - SS
     - core_clk
     - +321.0
     - +317.6
     - +44.4
     - +42.3
   * - shift
     - SS
     - rx_clk0
     - +586.8
     - +559.6
     - +48.8
     - +52.0
   * - shift
     - SS
     - rx_clk1
     - +567.4
     - +596.6
     - +50.1
     - +52.9
   * - shift
     - SS
     - rx_clk2
     - +597.8
     - +604.5
     - +51.5
     - +52.7
   * - shift
     - SS
     - rx_clk3
     - +597.1
     - +575.9
     - +50.8
     - +52.0
   * - shift
     - SS
     - hclk
     - +595.9
     - +597.4
     - +47.3
     - +50.0
   * - shift
     - TT
     - core_clk
     - +482.4
     - +482.8
     - +25.4
     - +26.4
   * - shift
     - TT
     - rx_clk0
     - +661.3
     - +642.3
     - +27.1
     - +30.6
   * - shift
     - TT
     - rx_clk1
     - +647.5
     - +666.7
     - +29.1
     - +30.7
   * - shift
     - TT
     - rx_clk2
     - +666.7
     - +671.1
     - +29.8
     - +30.8
   * - shift
     - TT
     - rx_clk3
     - +667.9
     - +653.2
     - +29.8
     - +30.6
   * - shift
     - TT
     - hclk
     - +667.4
     - +668.1
     - +25.6
     - +28.0
   * - shift
     - FF
     - core_clk
     - +569.0
     - +570.5
     - +10.2
     - +14.7
   * - shift
     - FF
     - rx_clk0
     - +702.1
     - +688.8
     - +13.6
     - +15.6
   * - shift
     - FF
     - rx_clk1
     - +692.4
     - +703.7
     - +15.0
     - +15.9
   * - shift
     - FF
     - rx_clk2
     - +705.3
     - +706.9
     - +15.1
     - +16.0
   * - shift
     - FF
     - rx_clk3
     - +705.3
     - +696.4
     - +15.0
     - +16.1
   * - shift
     - FF
     - hclk
     - +704.3
     - +704.9
     - +13.3
     - +14.8

Cells, area and power by class come from ``make cell-classes`` on each
routed DEF with its sign-off run's power per instance, held to sign-off's
totals.

.. list-table:: Cells by class
   :header-rows: 1

   * - Class
     - Cells 1.2
     - Cells 1.3
     - Area 1.2 (um2)
     - Area 1.3 (um2)
     - Power 1.2 (mW)
     - Power 1.3 (mW)
   * - registers, complemented
     - 128
     - 125
     - 46.66
     - 45.59
     - 0.129
     - 0.130
   * - registers, other
     - 10,754
     - 10,757
     - 3,920.78
     - 3,926.79
     - 8.229
     - 9.079
   * - inverters fed by a register's QN
     - 8,287
     - 8,361
     - 380.19
     - 397.49
     - 1.548
     - 1.834
   * - hold cells on the lane inputs
     - 794
     - 993
     - 74.15
     - 86.27
     - 0.066
     - 0.089
   * - hold cells elsewhere
     - 1,171
     - 1,619
     - 77.55
     - 103.10
     - 0.117
     - 0.145
   * - port buffers
     - 779
     - 779
     - 53.52
     - 54.28
     - 0.319
     - 0.352
   * - clock tree cells
     - 564
     - 489
     - 116.60
     - 114.72
     - 3.274
     - 3.602
   * - clock gates
     - 42
     - 42
     - 29.39
     - 28.59
     - 0.046
     - 0.045
   * - tie cells
     - 9
     - 9
     - 0.39
     - 0.39
     - 0.000
     - 0.000
   * - other logic
     - 46,836
     - 46,694
     - 5,158.46
     - 5,204.86
     - 5.110
     - 5.703
   * - total
     - 69,364
     - 69,868
     - 9,857.70
     - 9,962.08
     - 18.839
     - 20.978

The hold cells by the domain that launches into them are given below. The
post-route repair added 453 of release 1.3's cells, padding endpoints that
met its margin by less than its allowance for coupling and variation, and
lane 3's later tree (section 4) takes the most lane input cells.

.. list-table:: Hold cells by domain
   :header-rows: 1

   * - Domain
     - Lane inputs 1.2
     - Lane inputs 1.3
     - Elsewhere 1.2
     - Elsewhere 1.3
   * - core_clk
     - 0
     - 0
     - 774
     - 1,056
   * - hclk
     - 0
     - 0
     - 28
     - 87
   * - rx_clk0
     - 199
     - 217
     - 110
     - 94
   * - rx_clk1
     - 204
     - 220
     - 79
     - 108
   * - rx_clk2
     - 198
     - 220
     - 77
     - 99
   * - rx_clk3
     - 193
     - 336
     - 77
     - 120
   * - mixed or none
     - 0
     - 0
     - 26
     - 55

The threshold voltage mix of the placed cells and the power by group at the
workload are given below. Power is at SS over each release's workload run,
with both clocks at its grade, and the macros' figure is an estimate (their
typical view and the specification's fixed 14.8 mW).

.. list-table:: Threshold voltages and power
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - RVT, LVT, SLVT cells
     - 68,482, 750, 132
     - 68,901, 865, 102
   * - SLVT share (limit 35%)
     - 0.2%
     - 0.1%
   * - Standard-cell area
     - 9,857.7 um2
     - 9,962.1 um2
   * - Clock network power
     - 3.32 mW
     - 3.65 mW
   * - Register power
     - 8.36 mW
     - 9.21 mW
   * - Logic power
     - 7.16 mW
     - 8.12 mW
   * - Macro power (estimate)
     - 42.94 mW
     - 45.60 mW
   * - Leakage, of the total
     - 1.19 mW
     - 1.19 mW
   * - Total at the workload (goal of 1.3 at most 67.5 mW)
     - 61.78 mW
     - 66.58 mW
   * - Workload run, energy
     - 21.10 us, 1,303.7 nJ
     - 20.16 us, 1,342.5 nJ
   * - Static IR drop, worst rail
     - 7.88 mV (1.25%, VDD)
     - 7.69 mV (1.22%, VSS)

3 Clocks, Gray Buses and DRC
============================

Skew and insertion come from the project's clock check on each routed
layout without derates (R19 and R26), and the mean arrival at the port
registers from sign-off's clocks check (ps).

.. list-table:: Clock trees
   :header-rows: 1

   * - Clock
     - Skew SS 1.2
     - Skew SS 1.3
     - Skew FF 1.2
     - Skew FF 1.3
     - Insertion SS 1.2
     - Insertion SS 1.3
     - Insertion FF 1.2
     - Insertion FF 1.3
     - Mean arrival SS 1.2
     - Mean arrival SS 1.3
   * - core_clk
     - 23.2
     - 31.5
     - 16.6
     - 24.0
     - 207.7
     - 205.5
     - 128.1
     - 128.3
     - 196.0
     - 188.0
   * - rx_clk0
     - 59.7
     - 48.1
     - 39.5
     - 31.2
     - 143.3
     - 125.7
     - 86.1
     - 75.7
     - 126.3
     - 110.3
   * - rx_clk1
     - 53.4
     - 49.0
     - 37.0
     - 33.2
     - 137.7
     - 131.9
     - 84.5
     - 79.3
     - 119.9
     - 117.4
   * - rx_clk2
     - 53.1
     - 54.0
     - 34.7
     - 35.0
     - 135.5
     - 138.4
     - 80.8
     - 82.6
     - 118.5
     - 121.3
   * - rx_clk3
     - 52.6
     - 54.7
     - 34.2
     - 42.5
     - 137.7
     - 173.2
     - 82.1
     - 109.4
     - 121.4
     - 156.4
   * - hclk
     - 22.3
     - 26.9
     - 15.0
     - 20.1
     - 166.9
     - 148.2
     - 101.1
     - 93.5
     - 156.0
     - 134.6

rx_clk3's tree reaches its latest register 35 to 47 ps later at SS than the
other lanes' trees, and its mean arrival is 35 to 46 ps later. Its skew stays
within the 80 ps target at 54.7 ps, and the price is hold cells on its lane
inputs (section 2) and the least setup slack of the lanes (+505.1 ps).

The Gray buses and flag reads are given below (worst bit and spread of the
eight buses, worst flag read, ps).

.. list-table:: Gray buses and flag reads
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Worst Gray bit, SS
     - 170.8 (lane 0 write)
     - 185.6 (lane 0 write)
   * - Worst Gray bit, FF
     - 79.0 (lane 3 write)
     - 85.6 (lane 0 write)
   * - Worst spread, SS
     - 27.8 (lane 1 write)
     - 23.9 (lane 0 read)
   * - Worst spread, FF
     - 12.6 (lane 1 write)
     - 10.7 (lane 0 read)
   * - Worst flag read, SS
     - 468.1 (lane 3)
     - 464.5 (lane 2)
   * - Worst flag read, FF
     - 225.0 (lane 3)
     - 220.8 (lane 2)

Sign-off's drc passed on its default draw of 58 windows in both releases
(21,838 and 21,625 markers of the rules that stock blocks break too). DRC of
the whole die is in R21 for release 1.2 and R27 for release 1.3.
