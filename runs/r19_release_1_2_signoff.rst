.. ============================================================================
.. r19_release_1_2_signoff.rst : release run of release 1.2
.. ============================================================================

=========================================
R19 Release Run of Release 1.2
=========================================

``make signoff`` ran on a fresh clone of commit 650f3a2 with build/ linked to
an empty folder, from 00:25 to 01:47 UTC on a machine shared with the DRC
seed runs (R21) and a CI run. It built synthesis, the register polarity step,
every layout stage, the GDS and the hand-off views, ran the whole sign-off
with ``--record``, ``make checks`` and ``make worst-paths``. Its synthesized
netlist, polarity netlist, routed DEF, netlist and SPEF are byte for byte
those of the earlier builds of the same layout inputs at four, six and eight
threads (R18).

1 Verdict
=========

The sign-off ended as below. The goals check failed only on the two goals
that tb/pending lists, so the verdict is open and release 1.2 is not signed
off.

.. code-block:: text

   OPEN  goals        6 of 8 items passed, 0 s
   figures: ... cell_area_um2=9857.7 ... power_mw=61.776 period_ns=1
            setup_slack_ns=0.089009 hold_slack_ns=0.01019 ...
   SIGNOFF OPEN astragal_jrx (not signed off): 29 passed; open: goals;
            not applicable: frozen, antenna, levels, record

Every other check passed: lock, design, bench (20 runs), coverage (98.5% of
lines, 96.5% of branches), mutants (26 of 30, 20 of 20 in control logic),
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, rebuilt (5 of 5 views, the abstract
unchanged since release 1.0) and faults. The clocks check passed with the
lane input registers on their early branches. The project's own checks
passed on the same layout: the Gray table, the clock check, the SLVT share
(132 cells, 0.2%), the scan shift through all 16 chains and the four-state
run after reset. Each was seen to fail on a bad input before (``make
check-cases``), and the floorplan check's new outline test failed on a
placement whose die was made 0.54 um wider (``FAIL outline ... die 235.44 x
118.53 (frozen 234.90 x 118.53)``).

2 Before and After
==================

The figures of release 1.1 (R14) and release 1.2 (this run) are given below.
Cells, area and power by class come from ``make cell-classes`` on each
routed DEF with its sign-off run's power per instance, held to sign-off's own
totals. Power is at the workload run and is an estimate, because the macros'
power is the specification's figure.

.. list-table:: Cells by class
   :header-rows: 1

   * - Class
     - Cells 1.1
     - Cells 1.2
     - Area 1.1 (um2)
     - Area 1.2 (um2)
     - Power 1.1 (mW)
     - Power 1.2 (mW)
   * - registers, complemented
     - 0
     - 128
     - 0.00
     - 46.66
     - 0.000
     - 0.129
   * - registers, other
     - 10,882
     - 10,754
     - 3,971.04
     - 3,920.78
     - 8.382
     - 8.229
   * - inverters fed by a register's QN
     - 8,501
     - 8,287
     - 400.61
     - 380.19
     - 1.606
     - 1.548
   * - hold cells on the lane inputs
     - 1,517
     - 794
     - 123.06
     - 74.15
     - 0.124
     - 0.066
   * - hold cells elsewhere
     - 1,148
     - 1,171
     - 75.70
     - 77.55
     - 0.118
     - 0.117
   * - port buffers
     - 779
     - 779
     - 55.80
     - 53.52
     - 0.317
     - 0.319
   * - clock tree cells
     - 533
     - 564
     - 112.02
     - 116.60
     - 3.209
     - 3.274
   * - clock gates
     - 42
     - 42
     - 29.39
     - 29.39
     - 0.047
     - 0.046
   * - tie cells
     - 261
     - 9
     - 11.42
     - 0.39
     - 0.000
     - 0.000
   * - other logic
     - 47,206
     - 46,836
     - 5,201.02
     - 5,158.46
     - 5.240
     - 5.110
   * - total of standard cells
     - 70,869
     - 69,364
     - 9,980.05
     - 9,857.70
     - 19.041
     - 18.839

The hold cells of the four rx_clk domains fell from 1,822 to 1,137, and those
of the whole design from 2,665 to 1,965. Sign-off's power groups and the
other figures are given below.

.. list-table:: Figures of the targets and the recovery
   :header-rows: 1

   * - Figure
     - Release 1.1 (R14)
     - Release 1.2 (R19)
   * - Power at the workload, total (estimate)
     - 61.98 mW
     - 61.78 mW
   * - internal, switching, leakage
     - 37.97, 8.00, 1.20 mW
     - 37.90, 7.89, 1.19 mW
   * - clock, sequential, combinational, macros
     - 3.26, 8.38, 7.40, 42.93 mW
     - 3.32, 8.36, 7.16, 42.94 mW
   * - Setup, func SS (shift SS)
     - +45.3 ps (+309.5 ps)
     - +89.0 ps (+321.0 ps)
   * - Hold, FF (SS), both modes
     - +11.4 ps (+43.9 ps)
     - +10.2 ps (+44.4 ps)
   * - core_clk skew, insertion, SS (FF)
     - 23.8, 208.5 ps (17.1, 128.7 ps)
     - 23.2, 207.7 ps (16.6, 128.1 ps)
   * - rx_clk skew, worst lane, SS (FF)
     - 14.9 ps (10.6 ps)
     - 59.7 ps (39.5 ps), rx_clk0
   * - rx_clk insertion, worst lane, SS (FF)
     - 146.1 ps (88.6 ps)
     - 143.3 ps (86.1 ps)
   * - Gray bit, worst, SS (FF)
     - 176.2 ps (81.2 ps)
     - 170.8 ps (79.0 ps)
   * - Gray spread within a bus, worst, SS (FF)
     - 19.4 ps (8.4 ps)
     - 27.8 ps (12.6 ps), lane 1 write pointer
   * - Flag read, worst, SS (FF)
     - 477.7 ps (230.1 ps)
     - 468.1 ps (225.0 ps)
   * - Static IR drop, worst rail (estimate)
     - 1.07% (6.74 mV)
     - 1.25% (7.88 mV)
   * - SLVT share
     - 0.4%
     - 0.2% (132 cells)
   * - DRC
     - no violation beyond stock markers, 58 windows
     - no violation beyond stock markers (21,838 markers), 58 windows of the default draw
   * - Utilization, wire length
     - 51.1%, 476,893 um
     - 50.7%, 481,427 um

The rx_clk skew rose because the registers that take each lane word run on
an early branch by design (Specification, section 11.3). It stays within the
80 ps target at both corners, and the branch is what removed 723 hold cells
from the lane inputs. The worst hold at FF, +10.2 ps from
``u_xbar.xb_data[37]``, is 1.2 ps under release 1.1's, and still above the
10 ps kept as release 1.1's margin. Setup gained 43.7 ps, because the
polarity step's netlist led timing-driven placement to faster cells; the
threshold voltage recovery gave back what it could without going under 60 ps
at global route.

3 Goals
=======

The goals of release 1.2 are given below. Two are missed and stay in
tb/pending with their causes.

.. list-table:: Goals of release 1.2
   :header-rows: 1

   * - Goal
     - Bound
     - Figure
     - Result
   * - placed cells
     - at most 65,000
     - 69,364
     - open (tb/pending)
   * - standard-cell area
     - at most 9,800 um2
     - 9,857.7 um2
     - open (tb/pending)
   * - power at the workload
     - below 61.98 mW (at most 61.97)
     - 61.78 mW
     - met

The cells and area goals assumed that about half of the 11,495 inverters of
synthesis could go. In the released cell set only 612 registers have a D
gate with an inverting twin or an inverter at D and only inverters behind
QN, and the proof paired 128 of them (R16). The registers themselves are 40%
of the cell area. Each goal had three attempts (register polarity, the lane
input branch, and the tie, macro clock and skew trials of R18), which
together took out 1,505 cells and 122 um2.

4 CI
====

CI (.ci/run with an empty HOME) on a clean clone of 650f3a2 failed one step,
the equivalence of the placed netlist with the RTL, which the tool proved
with registers matched freely. It ended without an answer after 702 s:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers
            was found; name the reset, which may be core_rst_n=0, hresetn=0

The same job again gave the same verdict, and with all six resets named the
search ran out of its 30-minute budget. The polarity step's netlist alone had
proved equal to the RTL before layout (R16), and the placed netlist keeps
every register's instance, so the step now proves the placed netlist against
the polarity step's netlist register by register, after proving that netlist
against the RTL. Both proofs passed in under a minute each on the release
layout. CI then passed on clean clones of 2e3d227 in 28 minutes 49 seconds,
while this run's release bars and the DRC seed runs shared the machine, and
of b10849a in 11 minutes 47 seconds, every step passing.

5 What Was Not Run
===================

The release bars ran separately on the same layout (R20). DRC checked the 58
windows of the default draw, and the further seeds are in R21. The worst-path
excerpt in runs/worst_paths.rst comes from this run.
