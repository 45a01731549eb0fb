.. ============================================================================
.. runs.rst : table of implementation runs
.. ============================================================================

================================
Astragal-JRX Implementation Runs
================================

1 Run Table
===========

Every run that decided something is listed below, failed ones too, with a
record of its own in this folder. Slacks are at SS in func unless marked, in ps.
TNS is 0 wherever it is not given. Hold is the worst of SS and FF. Area is the
standard-cell area, and the cell count is of placed standard cells without taps
and fill.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (core_clk)
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells, area
     - Decided
   * - R1 first synthesis
     - synthesis, TRIGGER_STAGES = 2
     - -45 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 61,686 synthesized
     - the planned size cannot be reached; one trigger stage is nearest
   * - R2 grid at placement
     - placement, first grid
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - M6 straps at 5.4 um, M7 at 10.8 um (drop 42 mV to 15 mV)
   * - R3 scan order at placement
     - placement, TRIGGER_STAGES = 2
     - +23.4
     - 0
     - -8.6 (before hold repair)
     - n/a
     - n/a
     - 63,661, 49.5% utilization
     - chains in nearest-neighbour order (Gray bus spread 124 ps to 37 ps)
   * - R4 lane inputs at the pin edge
     - routed twice, TRIGGER_STAGES = 2
     - see record
     - 0
     - -112 (pin edge, before) to +86 (after)
     - none
     - 0
     - 69,537 to 72,428
     - lane inputs padded against the rx_clk pin edge in the flow
   * - R5 first routed layout
     - GDS, TRIGGER_STAGES = 2
     - +39.8 (sign-off)
     - 0
     - +10.6 (sign-off, FF)
     - 1 gcell edge over the reserve, none over tracks
     - 0 router markers, drc and lvs pass
     - 72,428, 14,418 um2, 53%
     - 71 input ports lack a buffer; layout otherwise clean
   * - R6 frozen layout
     - GDS, TRIGGER_STAGES = 1, commit c8e52d7
     - +39.0 (flow), +49.9 (sign-off subset)
     - 0
     - +12.5 (flow), +11.4 (sign-off subset)
     - 15 gcell edges over the reserve, none over tracks
     - 0 router markers
     - 70,830, 13,847 um2, 51%
     - port buffers at every switching port; HB delay cells for hold
   * - R7 whole sign-off
     - sign-off of commit c8e52d7
     - +49.9
     - 0
     - +11.4 (FF)
     - n/a
     - 0 (drc and routing pass)
     - 70,830, 9,977 um2, 51.1%
     - gatesim fails on every run; structure and crossings entries mended
   * - R8 second whole sign-off
     - sign-off of commit c8e52d7, bench of 3b2d330
     - +49.9
     - 0
     - +11.4 (FF)
     - n/a
     - 0
     - 70,830, 9,977 um2, 51.1%
     - SIGNOFF PASS, 28 checks
   * - R9 release run, clean checkout
     - make signoff of commit 4b0d6eb, lanes timed from the pin edge
     - +49.9
     - 0
     - +11.4 (FF)
     - 15 gcell edges over the reserve, none over tracks
     - 0
     - 70,830, 9,977 um2, 51.1%
     - SIGNOFF PASS with the new limits, own checks pass; the layout repeats exactly
   * - R10 synthesis trials
     - synthesis of commit 4b0d6eb
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 62,672 to 64,075 synthesized
     - neither register rule nor the xp cells lower the count; released settings kept
   * - R11 release run
     - make signoff of commit d58e10e, clean clone
     - +49.9
     - 0
     - +11.4 (FF)
     - 15 gcell edges over the reserve, none over tracks
     - 0
     - 70,830, 9,977 um2, 51.1%
     - SIGNOFF PASS with 30 checks, views, faults and goals; own checks and worst paths pass
   * - R12 release bars
     - signoff --release on the layout of R11
     - +49.9
     - 0
     - +11.4 (FF)
     - n/a
     - 0
     - 70,830, 9,977 um2, 51.1%
     - SIGNOFF PASS with 31 checks, 10 of 10 planted faults, figures equal to R11's
   * - R13 ILAS mark ECO
     - ECO stages on the routed 1.0 database, sign-off checks with --only
     - +45.3
     - 0
     - +11.4 (FF)
     - n/a (incremental route)
     - 0
     - 70,869, 9,980 um2, 51.1%
     - the case fails on 1.0 and passes on the copy; 59 cells added, 20 removed, none moved; every check run passes
   * - R14 release 1.1 run
     - make signoff of commit 8cdae2d, clean clone: 1.0, then the ECO
     - +49.9 (1.0), +45.3 (1.1)
     - 0
     - +11.4 (FF)
     - n/a
     - 0
     - 70,830 and 70,869
     - SIGNOFF PASS for both (30 and 31 checks); own checks and worst paths pass on both
   * - R15 DRC windows of the ECO
     - drc check alone with seeds 12, 17 and 19 on the ECO layout
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - all six windows holding added cells checked, each run passes
   * - R16 register polarity
     - the polarity step on the folded RTL's synthesis, linked without placement, sign-off checks with --only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 62,714 to 62,555 instances
     - the proof pairs complemented registers with a reset only; 128 registers complemented
   * - R17 earlier releases
     - make release-build of d58e10e and 8cdae2d
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 70,830 and 70,869
     - every view equal to its commit's; netlists, DEF and SPEF byte-equal to earlier builds
   * - R18 recovery layouts
     - whole layouts and stage trials of release 1.2, sign-off checks with --only
     - +70.6 to +92.7
     - 0
     - +7.6 to +10.4 (FF)
     - none over tracks
     - n/a
     - 69,511 to 69,364
     - lane input branch, shared ties, frozen pins, scan input padding and threshold voltage recovery taken; macro clock lift, intended skew and power recovery not
   * - R19 release 1.2 run
     - make signoff of commit 650f3a2, clean clone
     - +89.0
     - 0
     - +10.2 (FF)
     - 8 gcell edges over the reserve, none over tracks
     - 0
     - 69,364, 9,858 um2, 50.7%
     - SIGNOFF OPEN: 29 checks pass, goals open on placed cells and cell area; own checks and worst paths pass
   * - R20 release 1.2 bars
     - signoff --release on the layout of R19
     - +89.0
     - 0
     - +10.2 (FF)
     - n/a
     - 0
     - 69,364, 9,858 um2, 50.7%
     - SIGNOFF FAIL on the two open goals only: 30 checks pass, 11 of 11 planted faults, figures within 2% of R19
   * - R21 DRC of the whole die
     - drc check alone with further seeds on the 1.2 layout
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 13 seeds pass; with the sign-off run 235 of 288 windows checked, 53 open
   * - R22 grade baseline
     - release 1.2 flow at core_clk 909 ps and rx_clk 1,818 ps, to global route
     - +39.3 (grt)
     - 0
     - +15.0 (grt)
     - 30 gcell edges over the reserve, none over tracks
     - n/a
     - n/a
     - no endpoint below +20 ps at global route; placement, clock latency and RTL steps not needed
   * - R23 post-route repair
     - whole layouts with the 9_repair stage, hold margins 14 and 11 ps, recovery thresholds 100/60 and 91/55 ps; sign-off checks with --only
     - +50.5 to +50.7 (route), +67.1 (sign-off)
     - 0
     - +14.3 (route), +14.4 (FF, sign-off)
     - none over tracks
     - 0
     - 70,569 to 69,868
     - hold margin 11 ps and thresholds 91/55 ps kept
   * - R24 release 1.3 run, first
     - make signoff of commit d8d86ec, clean clone
     - +65.0
     - 0
     - +14.7 (FF)
     - 25 gcell edges over the reserve, none over tracks
     - 0
     - 69,868, 9,962 um2, 51.1%
     - SIGNOFF PASS, 30 checks; own checks pass; worst-path excerpt failed its 2 ps agreement by 0.1 ps and was mended at its cause
   * - R25 release 1.3 bars
     - signoff --release on the layout of R24
     - +65.0
     - 0
     - +14.7 (FF)
     - n/a
     - 0
     - 69,868, 9,962 um2, 51.1%
     - SIGNOFF PASS, 31 checks, 11 of 11 planted faults, record 20 of 20
   * - R26 release 1.3 run
     - make signoff of commit 7309655, clean clone
     - +65.0
     - 0
     - +14.7 (FF)
     - 25 gcell edges over the reserve, none over tracks
     - 0
     - 69,868, 9,962 um2, 51.1%
     - SIGNOFF PASS, 30 checks; own checks and worst-path excerpt pass; make signoff exit 0 in 3,902 s
   * - R27 DRC of the whole die
     - drc check alone with further seeds on the 1.3 layout
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 7 seeds pass; with the release bars' run 220 of 288 windows checked, 68 open (47 on chosen seeds not run, 21 drawn by none of 140 scans)
   * - R28 release 1.2 rebuilt
     - make release-build RELEASE=1.2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 69,364 (the R19 layout)
     - every view of 650f3a2 equal; netlists, DEF and SPEF byte-equal, GDS layout-equal
   * - R29 DRC of the whole die
     - drc check alone on the 1.3 layout: the default seed and 45 of the 46 chosen seeds run whole, seeds 140 to 261 scanned
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 46 runs pass; 278 of 288 windows checked, 10 open (1 on chosen seed 243 not run, 9 drawn by none of 261 seeds)
   * - R30 layouts of release 1.4
     - three layouts of the mended RTL, the first judged by every check but drc and lvs
     - +22.8 to +52.1 (flow), +35.4 (sign-off, first)
     - 0
     - +14.5 (FF, first)
     - n/a
     - n/a
     - 69,733, 10,038 um2 (first)
     - mutants 24 of 30 and power 67.501 mW on the first; tests added for the survivors; power goal kept
   * - R31 release 1.4 run
     - make signoff of commit 8964960, clean clone
     - +65.0
     - 0
     - +14.9 (FF)
     - 33 gcell edges over the reserve, none over tracks
     - 0
     - 70,034, 10,045 um2, 51.4%
     - SIGNOFF PASS, 30 checks; own checks and worst-path excerpt pass; make signoff exit 0 in 2,577 s
   * - R32 release 1.6 run
     - make signoff of commit 5ee00f4, clean clone
     - +65.0
     - 0
     - +14.9 (FF)
     - as R31 (final DEF byte-equal)
     - 0
     - 70,034, 10,045 um2, 51.4%
     - SIGNOFF PASS, 30 checks, faults 10 of 10 with the window edge; own checks and worst-path excerpt pass; make signoff exit 0 in 1,321 s

2 RTL Freeze
============

The RTL was frozen at commit b350b99, after the whole bench passed in both
simulators and the first routed layout had met timing. The frozen outline is a
core of 232.74 x 116.37 um (431 rows) in a die of 234.90 x 118.53 um, sized for
47.9% starting utilization of the one-stage netlist after the scan swap plus the
macros. Every later RTL change names its reason: a report, a review finding or a
failing test. Coverage joined CI at the freeze.
