.. ============================================================================
.. release_notes.rst : Astragal-JRX releases 1.0 to 1.3
.. ============================================================================

=================================
Astragal-JRX Release Notes
=================================

1 Release 1.3
=============

Release 1.3 is commit 7309655, and it is signed off. It is a faster speed
grade of release 1.2, with core_clk at 1.1 GHz (0.909 ns) and each rx_clk at
550 MHz (1.818 ns), so that lanes may run 10% faster while the core still
takes twice the fastest lane's payload. hclk and scan shift are unchanged.
The function, the ports, the outline, the pins and the abstract are those of
release 1.2. Sign-off holds each period as the longest allowed, and no path
is multicycle or launched on a falling edge, so the layout also meets the
1.0 GHz grade and replaces release 1.2 as a drop-in at either grade.

The RTL, testbench, reference model and TRIGGER_STAGES are release 1.2's.
The func constraints take the grade's periods from one setting each, with
the uncertainties and port budgets kept, and design.json states them. The
power workload runs the lanes at an offset of -90,909 ppm (1,818.2 ps) and
the core at 0.909 ns. The flow gained a post-route repair stage (9_repair)
and sets its threshold voltage recovery at 10% and 6% of the core period.
The hand-off SDC and Liberty views were rebuilt at the grade, with new
reference registers for the port budgets.

The release 1.2 flow at the grade's clocks met timing at global route with
no endpoint below +20 ps (R22), so the closure steps after cell speed were
not needed. The release's figures against release 1.2 are given below, and
runs/r25_release_1_3_bars.rst gives them by clock, mode, corner, cell class
and power group.

.. list-table:: Release 1.3 against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2 (R19)
     - Release 1.3 (R26)
   * - core_clk, rx_clk periods (goals at most 0.909 and 1.818 ns)
     - 1.0 ns, 2.0 ns
     - 0.909 ns, 1.818 ns, met
   * - Placed standard cells (goal at most 71,500)
     - 69,364
     - 69,868, met
   * - Standard-cell area (goal at most 10,150 um2)
     - 9,857.7 um2
     - 9,962.1 um2, met
   * - Power at the workload, both clocks at each release's grade (goal at most 67.5 mW, estimate)
     - 61.78 mW
     - 66.58 mW, met
   * - Setup func SS (at least +20 ps), hold FF (at least +10 ps)
     - +89.0 ps, +10.2 ps
     - +65.0 ps, +14.7 ps
   * - Hold cells, lane inputs and elsewhere
     - 794 and 1,171
     - 993 and 1,619
   * - rx_clk skew, worst lane, SS
     - 59.7 ps
     - 54.7 ps
   * - Static IR drop (estimate)
     - 1.25%
     - 1.22%

The runs behind it are listed below. Each is recorded in runs/.

.. list-table:: Runs behind release 1.3
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - R22
     - the release 1.2 flow at the grade's clocks to global route
     - core_clk +39.3 ps, no endpoint of any clock below +20 ps
   * - R23
     - the post-route repair stage with two hold margins, and the recovery
       thresholds at the grade
     - 11 ps margin (460 cells against 1,154 at 14 ps) and 91/55 ps kept
   * - R24
     - ``make signoff`` from a fresh clone of d8d86ec
     - SIGNOFF PASS with 30 checks, own checks pass; the worst-path excerpt
       failed its 2 ps agreement by 0.1 ps, mended at its cause
   * - R25
     - ``signoff run --release`` on the layout of R24
     - SIGNOFF PASS: 31 checks pass, 11 of 11 planted faults caught, record 20 of 20
   * - R26
     - ``make signoff`` from a fresh clone of 7309655
     - SIGNOFF PASS with 30 checks, own checks and the worst-path excerpt pass, 3,902 s
   * - R27
     - the drc check alone with further seeds on the 1.3 layout
     - seeds 50, 4, 6, 43, 87, 33 and 110 ran whole, each passing; with the
       release bars' run 220 of 288 windows checked, the rest open
   * - R28
     - ``make release-build RELEASE=1.2``
     - every view of 650f3a2 equal; netlists, DEF and SPEF byte-equal to
       the release build

For integration, the clocks are those of the grade (Integration Notes,
section 3), the committed constraint and timing views are at the grade's
periods, and their port budgets count from new reference registers (section
4). The abstract is unchanged.

The points below are open or weaker in release 1.3.

* DRC of the whole die: 220 of the 288 windows were checked on the release
  1.3 layout, each run passing; 47 wait on chosen seeds that did not run and
  21 were drawn by none of seeds 1 to 139 (tb/pending, R27).
* The hold repair pads endpoints that meet its margin narrowly, so the block
  holds 2,612 hold cells against 1,965 in release 1.2, and lane 3, whose
  tree is 35 to 47 ps later at SS than the other lanes', takes 336 of the
  993 on the lane inputs.
* The macros' power is their typical view plus the specification's fixed
  figures (14.8 mW), which do not scale with the clock, so power and IR drop
  are estimates.

2 Release 1.2
=============

Release 1.2 is commit 650f3a2. It has the function of release 1.1 in a new
implementation at the same outline, pins, pin order and macro places, with
area and power recovered. It was released as open: its ``make signoff`` from a
fresh clone (R19) passed every check but the goals, which failed only on two
goals of its own, and every own check passed. Release 1.3 does not carry
those goals, because its job is speed, so their rows left tb/pending when its
configuration's goals changed. They stay recorded as missed in this section.
``make release-build RELEASE=1.2`` builds release 1.2 again from its commit
(R28).

The sources are release 1.1's, with the patches of the ECO folded into rtl/,
tb/ and model/. The testbench and reference model are those of the sign-off
lock, and the ECO's make targets, configuration and CI steps are retired. The
planted fault of the ECO now patches rtl/jrx_gearbox.sv in the block's
configuration. The implementation changes are four. A register with a reset
whose true value is read only through the inverter behind its QN holds the
complement where the released cell set allows it (128 registers, instance
names with ``cpl_``). The registers that take each lane word and their two
copies run on an early branch of their lane clock, which cut the lane input
hold cells from 1,517 to 794. Tie cells are shared by instance, and scan
inputs get a delay cell where their hold margin is thin. Cells with setup
slack to spare return to RVT at global route.

The release's figures against release 1.1 are given below.

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1 (R14)
     - Release 1.2 (R19)
   * - Placed standard cells (goal at most 65,000)
     - 70,869
     - 69,364, open
   * - Standard-cell area (goal at most 9,800 um2)
     - 9,980.1 um2
     - 9,857.7 um2, open
   * - Power at the workload (goal below 61.98 mW, estimate)
     - 61.98 mW
     - 61.78 mW, met
   * - Setup func SS, hold FF
     - +45.3 ps, +11.4 ps
     - +89.0 ps, +10.2 ps
   * - rx_clk skew, worst lane, SS
     - 14.9 ps
     - 59.7 ps
   * - Static IR drop (estimate)
     - 1.07%
     - 1.25%

The runs behind it are listed below. Each is recorded in runs/.

.. list-table:: Runs behind release 1.2
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - R16
     - the register polarity step judged alone before layout, with three
       naming trials
     - equiv passes with registers that have a reset only; 128 registers
       complemented
   * - R17
     - ``make release-build`` of releases 1.0 and 1.1 from their commits
     - every view equal; netlists, DEF and SPEF byte-equal to earlier builds
   * - R18
     - layout trials: lane input branch, ties, macro clock lift, intended
       tree skew, power recovery, threshold voltage recovery
     - branch, ties and the voltage recovery taken; the others changed
       nothing or cost more than they saved
   * - R19
     - ``make signoff`` from a fresh clone of 650f3a2
     - SIGNOFF OPEN (goals only, 29 checks passed); own checks pass
   * - R20
     - ``signoff run --release`` on the same layout
     - SIGNOFF FAIL on the two open goals only; 30 checks pass, 11 of 11 planted faults caught
   * - R21
     - the drc check alone with further seeds on the 1.2 layout
     - 13 seeds run whole, each passing; with the sign-off run 235 of 288 windows checked, the rest open

For integration, the function, the ports and the abstract are those of
release 1.1. The constraint and timing views are rebuilt (views/), and their
port budgets count from new reference registers (Integration Notes, section
4). Releases 1.0 and 1.1 are built again from their commits by ``make
release-build`` (R17), and their sign-off rests on R11, R12 and R14, because
the sign-off lock now holds the 1.1 testbench.

The points below are open or weaker in release 1.2.

* The goals of at most 65,000 placed cells and 9,800 um2 of cells are missed
  after three attempts each (tb/pending, R16, R18, R19).
* Only registers with a reset are complemented, because the proof paired no
  complemented register without one (R16).
* The worst hold slack at FF is +10.2 ps, 1.2 ps less than release 1.1's.
* CI proves the placed netlist against the RTL in two steps, because the one
  free match of the placed netlist gave no answer.
* DRC of the whole die: 235 of the 288 windows were checked on the release
  1.2 layout, each run passing; 20 wait on chosen seeds that did not run and
  33 were drawn by no seed scanned (tb/pending, R21).

3 Release 1.1
=============

The files and make targets named in this section are those of commit 8cdae2d.
Release 1.2 retired the ECO's targets, and ``make release-build RELEASE=1.1``
builds release 1.1 from its commit.

Release 1.1 is commit 8cdae2d, and it is signed off. It changes one behaviour
of release 1.0 at the sample stream. At
F = 3 with an odd K in 8b/10b the ILAS of 12 x K octets ends after octet 3 of
a lane word, and release 1.0 marks the sample set built from the data half of
that word as ILAS (``smp_tuser[5]``, review finding A8). Release 1.1 marks a
set only when it holds an ILAS octet. Every other configuration behaves as in
release 1.0.

The change was made as an ECO on the routed layout of release 1.0. The lane
datapath gives the ILAS flag per half word, and the gearbox keeps it with the
pairs of its store. The RTL, testbench and model changes are the patches in
eco/, which make applies to a copy under build/eco, and the layout change is
the scripted stages flow/10_eco_edit.tcl to 13_eco_finish.tcl on the 1.0
database. They add one flop and 58 gates in lane 0, remove 20 gates, and move
no cell of release 1.0. The ports, pins, outline, abstract and mode
constraints are those of release 1.0, and only the timing views change
(views/1.1).

The runs behind it are listed below. Each is recorded in runs/.

.. list-table:: Runs behind release 1.1
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - R13
     - the ILAS end case on both RTLs, the ECO stages, and the ECO's sign-off
       checks with ``--only``
     - the case fails on the 1.0 RTL and passes on the patched copy; every
       check run passes
   * - R14
     - ``make signoff`` from a fresh clone: release 1.0 and its sign-off and
       checks, then the ECO, its sign-off and checks
     - SIGNOFF PASS for both (30 checks for 1.0, 31 for the ECO, the frozen
       check among them); own checks pass on both layouts; the case fails
       on the 1.0 RTL and passes on the patched copy
   * - R15
     - the drc check alone with seeds 12, 17 and 19 on the ECO layout
     - each passes; with them every DRC window that holds an added cell has
       been checked, while the draw of R14 held none of the six

The area that the ECO changed is shown below, with the added cells
highlighted (generated at commit 8cdae2d by its ``make eco-picture``).

.. image:: eco_area.png
   :width: 420
   :alt: area of the release 1.1 ECO, added cells highlighted

For integration, the sample stream's ILAS mark is the only change of
function. The committed views in views/ still hold for the abstract and the
mode constraints, and views/1.1 holds the SS and FF timing views of the ECO
layout. The netlist, SPEF and GDS of release 1.1 are built into
build/eco/handoff by ``make eco-handoff``.

The points below are open or weaker in release 1.1, beside those of release
1.0 in section 7.

* The release bars (``--release``) were not run on the ECO configuration.
* No endpoint failed after the ECO's incremental route, so its repair step,
  which adds new cells only, has not acted on a real miss.
* The gearbox store meets the last ILAS word with four pairs held only in the
  gearbox unit testbench, because at the specification's lane rates the
  top-level bench cannot reach that phase.
* The frozen check takes no exception for the fill, which it does not count
  as a change, so the fill is not listed there as the ECO review planned
  (Design Review, section 7).

4 Release 1.0
=============

Release 1.0 of astragal_jrx is commit d58e10e, the flat ASAP7 block with
eight SRAM macros, one trigger stage (TRIGGER_STAGES = 1) and the outline
frozen at 234.90 x 118.53 um. Its RTL is unchanged since the freeze at commit
b350b99. Later commits leave its RTL, constraints, layout scripts and sign-off
configuration as they are, so ``make`` still builds the layout that R11 built
from that commit, and release 1.1 starts from it.

The runs behind it are listed below. Each is recorded in runs/.

.. list-table:: Runs behind release 1.0
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - R11
     - ``make signoff`` from a fresh clone of d58e10e with an empty build/:
       synthesis, every layout stage, GDS, hand-off views, the whole sign-off
       with ``--record``, ``make checks`` and ``make worst-paths``
     - SIGNOFF PASS, 30 checks; own checks and worst paths pass
   * - R12
     - ``signoff run signoff/astragal_jrx.toml --release`` on the same layout
     - SIGNOFF PASS, 31 checks, 10 of 10 planted faults caught, figures equal to R11
   * - sweep
     - ``make sweep SESSIONS=1000`` on the frozen RTL and the testbench of
       commit ede9de9
     - 1,000 of 1,000 sessions pass, every release at 7 core cycles

5 What Is Delivered in Release 1.0
==================================

The deliverables of the requirements and where they stand are given below.

.. list-table:: Deliverables
   :header-rows: 1

   * - Deliverable
     - Where
   * - GDS, SIGNOFF PASS in R11
     - build/handoff/astragal_jrx.gds, built by ``make signoff``
   * - Gray pointer table at SS and FF
     - runs/gray_table.rst, README section 3
   * - Constant latency over random skews and offsets
     - runs/latency_sweep.csv, README section 4
   * - Hand-off views
     - views/ (LEF, func and shift SDC, SS and FF Liberty); netlist, SPEF and
       GDS in build/handoff/
   * - Specification, interface, integration notes, design review
     - doc/

6 What Is Closed in Release 1.0
===============================

Release 1.0 is signed off. A clean ``make signoff`` of d58e10e ended in SIGNOFF
PASS (R11) with every own check passing, the release bars passed on the same
layout (R12), and signoff/pending is empty. The whole sign-off passes every
check that applies, in both modes at SS, TT and FF: timing, clocks,
electrical, constraints and exceptions, crossings, structure, placement, grid,
routing, DRC, LVS, power and IR drop, bench, gatesim, coverage, mutants,
equivalence, the RTL match, the committed views, the goals and the planted
faults. The project's own checks pass on the same layout: the Gray pointer
table, clock skew and insertion, the SLVT share, scan shift through all 16
chains and the four-state reset simulation. The main figures are given below.

.. list-table:: Main figures of release 1.0
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Setup slack, func SS
     - +49.9 ps (core_clk)
     - R11 sign-off
   * - Hold slack, FF
     - +11.4 ps
     - R11 sign-off
   * - Gray bit, worst, and spread, worst
     - 176.2 ps and 19.4 ps at SS
     - R11 checks
   * - Release latency
     - 7 core cycles, spread 0, in all 12 runs and 1,000 sweep sessions
     - R11 bench, sweep
   * - Throughput
     - 499.88 sample sets per us
     - R11 goals
   * - IR drop, worst rail
     - 1.07% (estimate)
     - R11 sign-off
   * - Power, workload at SS
     - 61.97 mW (estimate)
     - R11 sign-off
   * - Placed cells (planned about 71,000, first estimate about 50,000), synthesized cells
     - 70,830, 62,804
     - R11 sign-off
   * - Mutants caught
     - 26 of 30, 20 of 20 in control logic
     - R11 sign-off
   * - Planted faults caught
     - 8 of 8 in every run, 2 of 2 more at the release
     - R11, R12

The requirements estimate the block at about 50,000 placed cells. That figure
is not one of their targets, and the specification corrects the planned size to
about 71,000 placed cells from the measured figures (Specification, section
12), with no function cut and nothing added. The difference lies in the lane
front ends, at about 4,800 cells a lane against 3,500 planned (R1), the 11,495
inverters behind the kit's QN-only scan flops (R10) and the 1,517 hold cells
that pad the lane inputs against the rx_clk pin edge (R6). One trigger stage is
the setting nearest the estimate (R1), and three further synthesis settings
gave 62,672 to 64,075 cells (R10). None was carried to layout, because none
lowered the count by more than 140 cells and the lowest lets equal registers
merge, which the synchronizers must not allow.

7 What Stays Open in Release 1.0
================================

The points below stay open as limits of the release.

* The 40-word deskew of the requirements is met from the ILAS in 8b/10b and at
  E of 3 or more in 64b/66b, not at E = 1 or 2, whose stated ranges are 11
  and 26 words (Specification, section 6.6; review finding A7).
* At F = 3 with an odd K the sample set after the ILAS carries the ILAS mark
  (review finding A8). Release 1.1 removes it.
* Four mutants are caught only by unit testbenches, which the sign-off mutants
  check does not count (Design Review, section 5).
* Power, IR drop and the paths through the macros rest on typical-only macro
  views and are estimates.
