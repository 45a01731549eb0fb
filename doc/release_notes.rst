.. ============================================================================
.. release_notes.rst : Astragal-JRX release 1.0
.. ============================================================================

=================================
Astragal-JRX Release Notes
=================================

1 Release 1.0
=============

Release 1.0 of astragal_jrx is commit d58e10e, the flat ASAP7 block with
eight SRAM macros, one trigger stage (TRIGGER_STAGES = 1) and the outline
frozen at 234.90 x 118.53 um. Its RTL is unchanged since the freeze at commit
b350b99. Commits after d58e10e change only documents and run records, so the
release is the layout that R11 built from that commit.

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

2 What Is Delivered
===================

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

3 What Is Closed
================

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

4 What Stays Open
=================

The points below stay open as limits of the release.

* The 40-word deskew of the requirements is met from the ILAS in 8b/10b and at
  E of 3 or more in 64b/66b, not at E = 1 or 2, whose stated ranges are 11
  and 26 words (Specification, section 6.6; review finding A7).
* At F = 3 with an odd K the sample set after the ILAS carries the ILAS mark
  (review finding A8).
* Four mutants are caught only by unit testbenches, which the sign-off mutants
  check does not count (Design Review, section 5).
* Power, IR drop and the paths through the macros rest on typical-only macro
  views and are estimates.
