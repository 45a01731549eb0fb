.. ============================================================================
.. integration.rst : notes for chip integration of astragal_jrx
.. ============================================================================

=============================================
Astragal-JRX Lane Engine: Integration Notes
=============================================

1 Design
========

Astragal-JRX is handed to chip integration as one flat hard block,
``astragal_jrx``, in ASAP7. The die is 234.90 x 118.53 um (27,843 um2), signals
are routed on M1 to M7, and eight SRAM macros are placed inside. The block is
the receive path of one probe port, so a chip with two probe ports places two
copies. Its function, ports and registers are specified in the Astragal-JRX
Lane Engine: Specification and Interface documents. These notes give what the
chip needs around it.

The released layout (release 1.3) was built by ``make signoff`` from a fresh
clone of the release commit (run record R26), and its whole sign-off ended in
SIGNOFF PASS. The release bars were run on the same layout and passed (R25),
and the project checks passed. Release 1.3 is the speed grade of core_clk at
1.1 GHz and each rx_clk at 550 MHz (section 3). The outline, the pins, the
pin order and the macro places are those of every earlier release, so release
1.3 drops into the same place in the chip. Each figure below names the run
that it comes from, and a figure that rests on the macros' typical-only views
is an estimate (section 7).

2 Views Handed Off
==================

The views that chip integration reads are listed below. Those that the
requirements allow in the repository are committed in views/. The netlist, the
parasitics and the GDS are built by ``make handoff`` into build/handoff/ and are
not committed, because the requirements keep netlists, SPEF and GDS out of the
repository. All views come from the routed layout of R26, at the grade's
periods. The whole sign-off rebuilds the committed views and compares them
with their copies, and in R26 all five were equal. The abstract is the same
file as in releases 1.0 to 1.2.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Abstract
     - views/astragal_jrx.lef
     - 234.90 x 118.53 um, signal pins on their edges, supply pins on the M7 straps, every routed layer blocked over the block
   * - Constraints, func
     - views/astragal_jrx_func.sdc
     - as read at SS with propagated clocks, lane inputs timed from the rx_clk pin edge
   * - Constraints, shift
     - views/astragal_jrx_shift.sdc
     - as read at SS with propagated clocks
   * - Timing, SS
     - views/astragal_jrx_SS.lib
     - 0.63 V, 100 C, from the func constraints without driving cells
   * - Timing, FF
     - views/astragal_jrx_FF.lib
     - 0.77 V, 0 C, from the func constraints without driving cells
   * - Netlist
     - build/handoff/astragal_jrx.v
     - routed Verilog, scan stitched, without tap and fill cells
   * - Parasitics
     - build/handoff/astragal_jrx.spef
     - one extraction, because the kit has one set of RC rules for both corners
   * - GDS
     - build/handoff/astragal_jrx.gds
     - merged layout, with fakeram_256x64 and fakeregfile_64x64 as empty cells
   * - Source constraints
     - constraints/
     - one file for each mode, both sourcing the common file
   * - RTL and models
     - rtl/, rtl/models/
     - behavioural models of both macros for simulation

The committed constraints and timing views stand alone. The source constraints
in constraints/ call the sign-off command's procedure for the mean clock arrival
(section 4), so they need that command's SDC library to be read.

The views of the earlier releases stay with their commits. Release 1.1 (commit
8cdae2d), an ECO on the 1.0 layout, shares the abstract and the mode
constraints of release 1.0 and has its own timing views in views/1.1. Release
1.0's views are those of commit d58e10e. ``make release-build RELEASE=1.0`` or
``RELEASE=1.1`` builds either again from its commit and compares the views
(R17). Release 1.2's views are those of commit 650f3a2, and ``make
release-build RELEASE=1.2`` builds them again (R28). Releases 1.2 and 1.3
have the function of release 1.1, and their netlists carry registers that
hold the complement of their RTL value (125 in release 1.3, instance names
with ``cpl_`` before the register's own, the QN net named after the
register), which equivalence checks pair through their output nets.

3 Clocks
========

The block has six clocks, each asynchronous to every other. They are given
below with their pins, taken from the abstract. West and east pins are on M4,
north and south pins on M5, and positions are pin centres from the lower-left
corner of the die.

.. list-table:: Clock pins
   :header-rows: 1

   * - Port
     - Source
     - func period
     - shift period
     - Pin
     - Sinks
   * - rx_clk0 to rx_clk3
     - PHY recovered clock of lane N
     - 1.818 ns
     - 10 ns
     - west edge, y = 102.92, 73.79, 44.70 and 15.61 um
     - 988 each
   * - core_clk
     - instrument PLL
     - 0.909 ns
     - 10 ns
     - south edge, x = 117.47 um
     - 5,723
   * - hclk
     - fabric clock
     - 4.0 ns
     - 10 ns
     - north edge, x = 117.47 um
     - 1,215

The lane clocks run at the lane rate divided by 80 (8b/10b) or 66 (64b/66b) and
are constrained at 550 MHz, and core_clk at 1.1 GHz. These are the periods of
release 1.3's speed grade. The same block serves the 1.0 GHz grade (core_clk
at 1.0 ns, lane clocks at 2.0 ns) without any change: sign-off holds each
period as the longest allowed, every setup check only gains from a longer
period, and hold does not depend on the period because no path is
multicycle or launched on a falling edge. This follows from the
constraints, and no separate sign-off ran at the 1.0 GHz periods. The
committed views are written
at the grade's periods, so a chip at the 1.0 GHz grade may read them as
they are, or read the netlist and parasitics with its own clocks. The four
lane clocks of one link must come from one transmitter and be locked in
frequency, with a common offset of up to 200 ppm from nominal. core_clk must
be at least 1.999 times as fast as every lane clock (twice, less a 200 ppm
lane offset) and at least three times as fast as hclk. A lane clock slower
than about 8 MHz needs a larger watchdog setting (Specification, section
6.7).

The clock trees of the released layout are given below (R26). Skew and
insertion come from the project's clock check on the routed layout without
derates, with insertion measured from the pin to the latest sink. The mean
arrival is that of the registers on the clock's ports, as the sign-off clock
check reports it, and it is the reference of the port budgets in section 4.
core_clk and each rx_clk must stay within 80 ps of skew and 350 ps of
insertion. hclk has no such limit and is reported only.

.. list-table:: Clock trees, R26 (ps)
   :header-rows: 1

   * - Clock
     - Skew SS
     - Skew FF
     - Insertion SS
     - Insertion FF
     - Mean arrival SS
     - Mean arrival FF
   * - rx_clk0
     - 48.1
     - 31.2
     - 125.7
     - 75.7
     - 110.3
     - 65.7
   * - rx_clk1
     - 49.0
     - 33.2
     - 131.9
     - 79.3
     - 117.4
     - 69.8
   * - rx_clk2
     - 54.0
     - 35.0
     - 138.4
     - 82.6
     - 121.3
     - 71.4
   * - rx_clk3
     - 54.7
     - 42.5
     - 173.2
     - 109.4
     - 156.4
     - 96.9
   * - core_clk
     - 31.5
     - 24.0
     - 205.5
     - 128.3
     - 188.0
     - 115.8
   * - hclk
     - 26.9
     - 20.1
     - 148.2
     - 93.5
     - 134.6
     - 81.7

Each lane's skew is set by its input registers, which take the lane word and
its two register copies (240 registers a lane) and run on a branch of their
own from the clock port, about 50 ps earlier at SS than the lane's latest
register (Specification, section 11.3). The sign-off configuration lists them
as registers clocked apart for pin timing, so the clocks check does not hold
these 960 registers to the mean arrival. rx_clk3's tree reaches its latest
register 35 to 47 ps later at SS than the other lanes' (173.2 ps of
insertion), which is why its lane inputs take the most hold cells (section
4). The core_clk figures include the macro clock
pins and are therefore estimates.

4 Port Budgets
==============

The budgets of the func constraints are given below. The lane inputs count from
the rx_clkN edge at the pin. All other ports count from the mean arrival of
their clock at the port registers (section 3), so the chip must add that arrival
when it times the partner logic from the same constraints. The early budget of
every port is the clock edge (0 ns), so each port gets a real hold check.

.. list-table:: Port budgets, func
   :header-rows: 1

   * - Ports
     - Clock
     - Reference
     - Input delay
     - Output delay
     - Load
   * - rx_data0 to rx_data3
     - rx_clkN
     - pin edge
     - 0 to 800 ps
     -
     -
   * - smp_*, evt_*
     - core_clk
     - mean arrival
     -
     - 0 to 450 ps
     - 10 fF
   * - hresetn, hsel, haddr, htrans, hwrite, hsize, hburst, hprot, hwdata, hready
     - hclk
     - mean arrival
     - 0 to 2,000 ps
     -
     -
   * - hreadyout, hresp, hrdata, irq
     - hclk
     - mean arrival
     -
     - 0 to 2,000 ps
     - 4 fF
   * - scan_in[n], scan_out[n]
     - clock of chain n
     - mean arrival
     - 0 to 40% of the period
     - 0 to 40% of the period
     - 4 fF
   * - core_rst_n, rx_rst0_n to rx_rst3_n
     - none
     - none
     - at most 800 ps to the reset synchronizer
     -
     -

All inputs are driven by a BUFx4_ASAP7_75t_R. ``scan_en`` and ``test_mode`` are
held at 0 by case analysis in func and at 1 in shift. In shift all ports are
budgeted at 4 ns (40% of the 10 ns period) from the mean arrival of its clock,
the lane inputs included.

The committed constraint views (views/astragal_jrx_func.sdc and
astragal_jrx_shift.sdc) give each mean-arrival budget as a delay from the clock
pin of one reference register, which the clock trees of the release place at
the clock's mean arrival. The trees of release 1.4 differ from those of
release 1.3, so the reference registers do too. They are listed below. The
rx_clk references serve the scan ports of the lane chains only, since the
lane data inputs count from the pin edge.

.. list-table:: Reference registers of the port budgets, release 1.4
   :header-rows: 1

   * - Clock
     - Reference register (clock pin)
     - Release 1.3
   * - core_clk
     - ``u_xbar.xb_data[100]$_SDFF_PP0_``
     - ``g_dp[3].u_gearbox.cpl_held[15]$_SDFFE_PP0P_``
   * - hclk
     - ``u_ahb_regs.g_stage[0].g_kind[1].g_word[3].value[11]$_SDFF_PP0_``
     - ``u_ahb_regs.g_xbar[15].g_part[0].select[0]$_SDFF_PP0_``
   * - rx_clk0
     - ``g_lane[0].u_lane_rx.aligned[12]$_DFF_P_``
     - ``g_lane[0].u_lane_rx.aligned[74]$_DFF_P_``
   * - rx_clk1
     - ``g_lane[1].u_lane_rx.aligned[5]$_DFF_P_``
     - ``g_lane[1].u_lane_rx.aligned[11]$_DFF_P_``
   * - rx_clk2
     - ``g_lane[2].u_ebuf.u_rd_gray_sync.stage1[0]$_DFF_P_``
     - ``g_lane[2].u_lane_rx.aligned[78]$_DFF_P_``
   * - rx_clk3
     - ``g_lane[3].u_ebuf.u_rd_gray_sync.stage1[0]$_DFF_P_``
     - ``g_lane[3].u_lane_rx.u_8b10b.decoded_control[5]$_DFFE_PP_``

The adjacent PHY launches ``rx_dataN`` with the rx_clkN edge that it drives at
the block's pin, one tree insertion before the lane's port registers see it.
The constraints therefore take the launch from the ideal port clock and put the
tree on the capture side only, in synthesis, layout and sign-off alike. Hold
repair pads the lane inputs for this with 993 hold cells, after the lane
input registers were moved to an early clock branch (Specification, sections
11.3 and 12). In R26 the worst hold of the whole block is +14.7 ps at FF, on a
scan link from ``g_lane[3].u_ebuf.rd_data[4]``, and no lane input has less
slack. At the grade the stream outputs keep 429 ps of a core cycle after
their 450 ps of output delay and 30 ps of uncertainty.

The committed timing views give the block's requirements at its pins,
counted from the clock edge at the pin, so they already contain the block's
own tree. Chip timing should read them, or the netlist and parasitics, rather
than the budgets above.

5 Resets and Sequencing
=======================

The reset pins are given below. Every register resets synchronously, so each
reset needs its clock running.

.. list-table:: Reset pins
   :header-rows: 1

   * - Pin
     - Kind
     - Minimum low time
   * - rx_rst0_n to rx_rst3_n
     - asynchronous, reset synchronizer in the lane's domain
     - 4 cycles of the running rx_clkN
   * - core_rst_n
     - asynchronous, reset synchronizer in the core domain
     - 4 cycles of the running core_clk
   * - hresetn
     - deasserted synchronously to hclk by the fabric, no synchronizer
     - 2 hclk cycles

At power-up each reset must be low while its clock runs for at least the time
above. The resets may then be released in any order. Each domain tells the
others of its reset through a level held until they have seen it, so a request
between two domains waits until both are out of reset and have seen it
(Specification, section 8.2, gives the hclk cycles after ``hresetn`` rises). A
lane whose clock has stopped cannot reset, so ``rx_rstN_n`` must be held low
until rx_clkN runs and then for at least 4 of its cycles. The effect of each
reset alone is given in the Specification, section 2.3, and the software that
must follow it in section 9.

6 Supplies and Power
====================

The block has one supply pair, VDD and VSS, at 0.63 V for sign-off at SS. The
supply pins are the M7 straps, where the chip grid lands. They run north to
south over the whole core height (y = 1.07 to 117.46 um) and are given below.

.. list-table:: Supply pins
   :header-rows: 1

   * - Net
     - Straps
     - Width
     - Pitch
     - First strap centre
   * - VDD
     - 21
     - 0.544 um
     - 10.8 um
     - x = 11.88 um
   * - VSS
     - 22
     - 0.544 um
     - 10.8 um
     - x = 6.48 um

The grid inside the block is given below.

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - Width
     - Pitch
     - Use
   * - M1, M2
     - 0.018 um
     - each row
     - cell rails
   * - M5
     - 0.120 um
     - 10.8 um
     - straps, and 2.16 um over each macro to its M4 supply pins
   * - M6
     - 0.288 um
     - 5.4 um
     - straps
   * - M7
     - 0.544 um
     - 10.8 um
     - straps and supply pins

Static IR drop within the block must stay under 3% of 0.63 V (18.9 mV) per rail
at SS, with 2.5 mW for each fakeram_256x64 and 1.2 mW for each
fakeregfile_64x64 added to the workload's power. The drop was computed with
ideal supplies on the M7 pins and is given below (R25, on the layout of
R26).

.. list-table:: Static IR drop at SS, R25
   :header-rows: 1

   * - Rail
     - Drop
     - Share of 0.63 V
     - Worst instance
   * - VDD
     - 7.36 mV
     - 1.17%
     - clock leaf buffer of core_clk at (219.29, 113.67) um
   * - VSS
     - 7.69 mV
     - 1.22%
     - clock leaf buffer of core_clk at (45.36, 56.70) um

The block's sign-off takes the whole 3%. A chip whose own grid adds drop at the
M7 pins must share the 3% between the levels, because their drops add. The
power behind these figures is given below. It comes from the workload run
(``test=workload``, seed 1, 20.2 us, with core_clk at 0.909 ns and the lanes
at 1,818.2 ps) in func at SS, with activity from a simulation without cell
delays, so glitch power is left out. At the 1.0 GHz grade the block draws
less, because all but the leakage and the fixed macro figures scale with the
clocks.

.. list-table:: Power at SS, R25
   :header-rows: 1

   * - Group
     - Power
   * - Clock network
     - 3.65 mW
   * - Registers
     - 9.21 mW
   * - Logic
     - 8.12 mW
   * - Macros (estimate)
     - 45.60 mW
   * - Total
     - 66.58 mW

The internal, switching and leakage power that the Liberty views give add up
to 51.78 mW, of which 1.19 mW is leakage. Sign-off adds the specification's
fixed macro power of 2.5 mW for each 256x64 macro and 1.2 mW for each
two-clock macro (14.80 mW), so the macro figure is an estimate.

7 Macros and Estimates
======================

The eight macros (four fakeregfile_64x64 and four fakeram_256x64) ship a
typical Liberty view only, and no GDS. Their paths carry a 10% derate at SS and
FF, and the block's GDS holds them as empty cells. The figures below rest on
those views and are estimates until the chip's memories and their corner views
replace them:

* setup and hold of every path to and from a macro pin, including the buffer
  read data at cycle 2 of the release pipeline and the capture read data,
* the hold buffers on the macro inputs,
* the clock skew and insertion figures that include macro clock pins,
* the macros' share of the power and therefore of the IR drop,
* DRC and LVS inside the macro outlines, which are not checked.

8 Scan
======

The block has 16 scan chains. Each lies within one clock domain, so no lockup
latches are needed. Their lengths and the polarity from ``scan_in`` to
``scan_out`` are given below, from the project's scan check on the routed
netlist (R26).

.. list-table:: Scan chains, R26
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - scan_in to scan_out
   * - 0 to 3
     - rx_clk0 to rx_clk3
     - 988 each
     - non-inverting
   * - 4
     - core_clk
     - 600
     - non-inverting
   * - 5
     - core_clk
     - 577
     - inverting
   * - 6, 7
     - core_clk
     - 566 each
     - non-inverting
   * - 8, 9
     - core_clk
     - 567 each
     - inverting
   * - 10
     - core_clk
     - 573
     - inverting
   * - 11
     - core_clk
     - 566
     - non-inverting
   * - 12
     - core_clk
     - 567
     - inverting
   * - 13
     - core_clk
     - 566
     - non-inverting
   * - 14
     - hclk
     - 617
     - inverting
   * - 15
     - hclk
     - 598
     - non-inverting

The chains hold all 10,882 registers, and in each lane chain the 240 lane input registers follow one another, so one link enters their early clock branch and one leaves it. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``, and the scan pins lie on the south edge (``scan_in`` at x =
144.2 to 147.3 um, ``scan_out`` at x = 87.6 to 89.0 um). Shift mode has
``scan_en`` and ``test_mode`` at 1 and a 100 MHz clock on all clock ports. The
scan flops are SDFH cells, which have only an inverted output, so every flop
inverts the shifted data and a chain of odd length inverts as a whole. The
clock gates take ``scan_en`` on their SE pin, so every register shifts. Each
``scan_out`` passes an AND gate with ``test_mode`` and is held at 0 in func.

9 Software After Each Reset
===========================

After power-up, software reads ID, writes LINK, ALIGN, TRIGCTL, XBAR, TVAL and
TMASK, writes APPLY with both bits set and waits until APPLY reads 0, and then
sets IRQEN. In 8b/10b the converter must then initialize the link (code group
synchronization and ILAS), because the block aligns only on the ILAS. What
software must do after each reset alone is given below.

.. list-table:: Software after a reset
   :header-rows: 1

   * - Reset
     - State afterwards
     - Software
   * - hresetn
     - The registers read their reset values, IRQEN is 0, and events of the reset are lost. The lanes and core keep running on their shadows.
     - Write every configuration register back to the values in use before any apply, since an apply would send the reset values. Set IRQEN, and read STATUS for the release and capture state.
   * - core_rst_n
     - The core holds the register reset values (8b/10b, F = 2, K = 32, identity crossbar, zero masks) and does not release the link until a core apply arrives. The capture is idle, the counters are 0, and the trigger index is 0xFF.
     - Wait until status reads no longer return ERROR (CMD and APPLY core get ERROR until then too). Write APPLY with both bits set and wait until APPLY reads 0, then arm the capture. The core apply is needed even when the reset values are wanted. The lane apply restores the automatic apply after later lane resets, which a core reset clears. In 8b/10b the converter must then re-initialize the link.
   * - rx_rstN_n
     - If the link was released, the release is withdrawn with a lane error on lane N. Lane N keeps its LINK through the reset. When the reset ends, the register file sends lane N the LINK of the last lane apply again, and ``APPLY[N]`` reads 1 until the lane has taken it. A core reset after that apply cancels the resend, and lane N keeps the LINK it had.
     - None in the register file. In 8b/10b the converter must re-initialize the link.

10 Known Limits
===============

The block is larger than the first estimate of about 50,000 placed cells in
the requirements, which is an estimate of its size and not a target. R26
synthesized 62,705 cells and placed 69,868 standard cells, with one trigger
stage, the setting nearest that estimate. 8,361 of the placed cells are
inverters behind the QN-only scan flops, and 2,612 are hold cells. The
planned size is corrected with these figures in the Specification, section
12, and no function was cut.

The deskew range depends on the configuration. The ranges stated in the
Specification, section 6.6, are repeated below for the link's designers.

.. list-table:: Deskew range by configuration
   :header-rows: 1

   * - Configuration
     - Largest lane skew
   * - 8b/10b, aligned from the ILAS
     - 51 words
   * - 8b/10b, joined in data phase
     - not aligned
   * - 64b/66b, E = 1
     - 11 words
   * - 64b/66b, E = 2
     - 26 words
   * - 64b/66b, E = 3
     - 42 words
   * - 64b/66b, E of 4 or more
     - 43 words

The block has further limits, which the chip and its software must respect or
accept:

* In 8b/10b the block aligns only from an ILAS. A link joined in data phase
  is not released, and after any reset or lane error the converter must
  re-initialize the link. At least 24 /K/ must precede the ILAS, F x K must be
  at least 17, and the transmitter must not send /F/ in the frame after a
  replaced character.
* In 64b/66b, F = 3 and 6 need E to be a multiple of 3.
* Lanes with independent frequency offsets drift until a lane error, and then
  realign.
* A lane apply to a lane whose clock has stopped stays pending until the clock
  returns or ``hresetn``, and refuses LINK writes and lane applies meanwhile.
  The automatic apply at the end of a lane reset behaves the same way.
* Capture entries never written since power-up drain as unknown data.
* The macros' figures are estimates (section 7), and the GDS holds them as
  empty cells.

11 Building the Block
=====================

Every view and figure in these notes is rebuilt from the repository by make
with the installed tools (tools/README.rst names them and the step that
each runs). ``make help`` lists the targets, and what each does is given
below. Every target writes into build/, which is never committed.

.. list-table:: Make targets
   :header-rows: 1

   * - Target
     - What it does
   * - ``make ci``
     - the test command of CI (``.ci/run`` calls it): sign-off lock, design,
       bench, coverage and mutants, unit testbenches, synthesis with the
       register polarity step, the flow through placement, the placed-design
       and floorplan checks, equivalence of the placed netlist with the RTL in
       two steps, and ``signoff run --early``
   * - ``make signoff``
     - the release run: synthesis, every layout stage (the post-route repair
       among them), GDS and hand-off views, the whole ``signoff run
       --record``, ``make checks`` and ``make worst-paths``, each logged in
       build/release
   * - ``make unit``, ``make bench``, ``make sweep``
     - unit testbenches, the twelve runs of the top-level testbench, and the
       constant-latency sweep (``SESSIONS=N``)
   * - ``make model``
     - the Murphi models of lane alignment and release (outside CI)
   * - ``make synth``, ``make polarity``, ``make layout``, ``make gds``, ``make handoff``, ``make views``
     - synthesis, the register polarity step, the layout stages to the routed
       database, the GDS, the hand-off views in build/handoff, and their copy
       into views/
   * - ``make polarity-check``
     - the polarity step judged alone before layout: sign-off's equiv, rtl,
       structure and crossings on the linked netlist, and the equivalence
       proof against the RTL
   * - ``make checks``, ``make check-cases``
     - the project's own checks (Gray table, clocks, SLVT, scan shift,
       four-state reset) and the bad inputs each is seen to fail on, the
       bench's throughput and sweep cases and the cell-class cases included
   * - ``make worst-paths``, ``make picture``, ``make cell-classes``
     - the worst-path excerpt in runs/worst_paths.rst, the routed and
       placement pictures in doc/, and the placed cells, area and power by
       class of a routed DEF and its sign-off run
   * - ``make release-build RELEASE=1.0``, ``1.1`` or ``1.2``
     - an earlier release built from its own commit into build/releases/,
       with its views compared with those of that commit
   * - ``make drc-seeds``, ``make drc-windows``
     - the drc check alone with further seeds (``DRC_SEEDS``), and the list
       of the die's windows with the runs that checked each (outside ``make
       signoff``)
   * - ``make fault-netlist``
     - a fresh synthesis linked and written over the layout's final DEF, for a
       planted crossing fault in the copy that the sign-off faults check makes
