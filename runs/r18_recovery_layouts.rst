.. ============================================================================
.. r18_recovery_layouts.rst : layout trials of the release 1.2 recovery
.. ============================================================================

==============================================
R18 Layout Trials of the Release 1.2 Recovery
==============================================

Release 1.2 recovers area and power from release 1.1 at the same outline and
pins. This record covers the layouts built on the way, each judged by cell
counts from its DEF, the flow's own timing reports and, where named, sign-off
checks run with ``--only`` in an output folder of their own. Every layout
stage takes about a minute at eight threads, so each idea was judged on a
whole layout or at the stage that it changes.

1 Lane Input Hold
=================

The lane inputs are timed from the rx_clkN edge at the pin, while the
registers that take the lane word are clocked one tree insertion later. The
padding that each input needs at FF, measured after the tree and before
hold repair on release 1.0's placement, is given below (ps, before the
repair's 15 ps margin).

.. list-table:: Hold padding needed at the lane inputs, FF
   :header-rows: 1

   * - Lane
     - Least
     - Median
     - Most
   * - 0
     - 86.3
     - 87.6
     - 88.4
   * - 1
     - 83.5
     - 85.4
     - 86.4
   * - 2
     - 80.3
     - 82.2
     - 83.6
   * - 3
     - 103.0
     - 104.9
     - 106.3

The spread within a lane is about 3 ps, so the padding is set by the tree's
insertion, not by the wires. Three ways to give it were weighed by the hold
cells of the whole rx_clk domain after global route, on release 1.0's
placement.

.. list-table:: Hold cells of the four rx_clk domains
   :header-rows: 1

   * - Clocking of the lane input registers
     - Tree stage
     - Global route
   * - release 1.0 (one tree)
     - 1,010
     - 1,547
   * - capture registers alone on an early branch
     - 1,051
     - not run
   * - capture registers and their two copies on an early branch (taken)
     - 734
     - 901

With the capture registers alone on the early branch, the padding moves to
the next register copy, whose path has about 24 ps of hold slack at FF. Every
path out of the three register ranks passes the comma search or the shifter,
with at least +78 ps before repair, so the branch takes all three ranks
(240 registers a lane) behind one root buffer on the clock port and five leaf
buffers. A branch that lands over 60 ps before the lane's latest register at
SS gets a weaker root, which keeps 20 ps of the 80 ps skew target for the
routed wires. Handing the tree builder a pin latency for these registers
instead delayed every other register by up to 184 ps and was dropped. A lower
insertion of the whole rx_clk tree was not tried, because its latest sinks
(the configuration shadows and the buffer write sides) set it. The scan
chains take the branch's registers in one block, so one link enters and one
leaves the branch in each lane.

2 Other Hold Cells, Ties and Clocks
===================================

The trials below started from the placement of the 1.2 netlist and ran to the
tree stage, where the flow's first hold repair has acted.

.. list-table:: Trials on the 1.2 placement
   :header-rows: 1

   * - Trial
     - Result
     - Taken
   * - constant pins of one instance share one tie cell
     - 261 tie cells to 9 (256 were on the write masks of the buffer macros)
     - yes
   * - macro clock pins moved one tree level up
     - hold cells at the capture memory inputs 248 to 77, at the elastic buffer inputs 254 to 202, but 100 more at the registers that take the macros' outputs, and core_clk latency up to 282.8 ps (from 217.9) at the registers on the loaded trunk
     - no
   * - the tree builder's skew on purpose, 40 ps
     - 1,856 hold cells against 1,875, nothing else changed
     - no
   * - power recovery in the router's repair, with 60 ps and then 25 ps of setup kept
     - no cell changed, every step taken back
     - no

3 Threshold Voltage
===================

With the register polarity step (R16), timing-driven placement took 1,943
SLVT cells, while the same flow on the netlist without the step took 136. A
whole layout without the step gave 69,632 cells and 9,902.7 um2 and only
+34.9 ps of flow setup slack on core_clk, so the step stays and the extra
cells are taken back instead. At global route, every LVT or SLVT cell off the
clock network with at least 100 ps of setup slack is tried at RVT, and kept
there if it still has 60 ps. That returned 2,707 cells.

4 Layouts
=========

The whole layouts of the recovery are given below. Power is that of
sign-off's power check on the workload (estimate: macro power from the
specification), and slacks are sign-off's at func SS (setup) and FF (hold).

.. list-table:: Whole layouts
   :header-rows: 1

   * - Layout
     - Placed cells
     - Cell area (um2)
     - SLVT cells
     - Setup
     - Hold
     - Power (mW)
   * - release 1.1 (R14)
     - 70,869
     - 9,980.1
     - 270
     - +45.3
     - +11.4
     - 61.98
   * - polarity step alone, flow of 1.1
     - 70,395
     - not taken
     - not taken
     - not taken
     - not taken
     - not taken
   * - with lane branches and shared ties
     - 69,511
     - 9,868.5
     - 2,006
     - +70.6
     - +7.6
     - 62.28
   * - with pins from the frozen abstract and scan input padding
     - 69,371
     - 9,858.1
     - 1,880
     - +92.7
     - +10.4
     - 62.08
   * - with threshold voltage recovery
     - 69,364
     - 9,857.7
     - 132
     - +89.0
     - +10.2
     - 61.78

The second whole layout passed 20 sign-off checks run with ``--only``
(equiv, rtl, structure, crossings, the timing group, the layout group, lvs
and gatesim), and the project's own checks (Gray table, clocks, SLVT, scan
shift through all 16 chains, four-state reset). Its worst hold was
``scan_in[11]`` at +7.6 ps at FF, below release 1.1's +11.4 ps. A scan input
is timed from the mean clock arrival at the port registers and lands on the
first flop of its chain, so the flow now gives a scan input a delay cell at
global route wherever its estimate shows less than 25 ps (9 of 16 inputs).
That layout's built abstract also differed from release 1.0's in 769 pin
shapes, because the pin placer followed the new netlist. The floorplan now
puts every signal pin back where the frozen abstract has it, and the built
LEF equals the committed one byte for byte.

5 What Was Not Run
==================

DRC and the bench-based checks were not run on these trial layouts, and
power was measured only on the last three. The routed skew of the lane
branches was checked by the project's clock check on the second layout
(rx_clk skew at most 62.8 ps at SS) and by sign-off's clocks check on the
same layout. The release run (R19) repeats every check on the final layout.
