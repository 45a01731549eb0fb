.. ============================================================================
.. integration.rst : notes for chip integration of astragal_jrx
.. ============================================================================

=============================================
Astragal-JRX Lane Engine: Integration Notes
=============================================

1 Design
========

Astragal-JRX is handed to chip integration as one flat hard block,
``astragal_jrx``, in ASAP7, with signals routed on M1 to M7 and eight SRAM
macros inside. It is the receive path of one probe port, so a chip with two
probe ports places two copies. Its function, ports and registers are specified
in the Astragal-JRX Lane Engine: Specification and Interface documents. These
notes give what the chip needs around it.

2 Views Handed Off
==================

The views are built by make from a clean checkout and are listed below. The
layout views come from the last layout stage.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - File
     - Notes
   * - GDS
     - build/flow/final.gds
     - the macros are empty black-box cells, to be filled with the chip's memories
   * - DEF
     - build/flow/final.def
     - placed and routed, with pins and supply straps
   * - Netlist
     - build/flow/final.v
     - Verilog, scan stitched, without tap and fill cells
   * - Parasitics
     - build/flow/final.spef
     - extracted with the kit's RC rules
   * - Constraints
     - constraints/astragal_jrx_func.sdc, constraints/astragal_jrx_shift.sdc
     - one file for each mode, both sourcing constraints/astragal_jrx_common.sdc
   * - RTL and models
     - rtl/, rtl/models/
     - behavioural models of both macros for simulation

The Makefile does not yet write an abstract LEF or Liberty timing views of the
block (section 10).

3 Clocks
========

The block has six clocks, each asynchronous to every other. They are given
below with their sources and the pins at which they enter.

.. list-table:: Clocks
   :header-rows: 1

   * - Port
     - Source
     - func
     - Pin
   * - rx_clk0 to rx_clk3
     - PHY recovered clock of lane N, lane rate / 80 (8b/10b) or / 66 (64b/66b)
     - up to 500 MHz
     - west edge, M4, centre of lane N's slice
   * - core_clk
     - instrument PLL
     - 1.0 GHz
     - south edge centre, M5
   * - hclk
     - fabric clock
     - 250 MHz
     - north edge centre, M5

In shift mode every clock port carries a 100 MHz clock. The four lane clocks of
one link must come from one transmitter and be locked in frequency, with a
common offset of up to 200 ppm from nominal. core_clk must be faster than every
lane clock and at least three times as fast as hclk. A lane clock slower than
about 8 MHz needs a larger watchdog setting (Specification, section 6.7). Inside
the block every clock tree is built to at most 80 ps of skew and 350 ps of
insertion delay from its pin.

4 Port Budgets
==============

The port budgets are given below. Each counts from the mean arrival of its
clock at the block's registers on that port's paths (``at_mean_arrival``), so
the chip must add the block's insertion delay when it times the partner logic.
The early budget of every port is the clock edge (0 ns), so each port gets a
real hold check.

.. list-table:: Port budgets, func
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load
   * - rx_data0 to rx_data3
     - rx_clkN
     - 0 to 0.8 ns
     -
     -
   * - smp_*, evt_*
     - core_clk
     -
     - 0 to 0.45 ns
     - 10 fF
   * - hresetn, hsel, haddr, htrans, hwrite, hsize, hburst, hprot, hwdata, hready
     - hclk
     - 0 to 2.0 ns
     -
     -
   * - hreadyout, hresp, hrdata, irq
     - hclk
     -
     - 0 to 2.0 ns
     - 4 fF
   * - scan_in[n], scan_out[n]
     - clock of chain n
     - 0 to 40% of the period
     - 0 to 40% of the period
     - 4 fF
   * - core_rst_n, rx_rst0_n to rx_rst3_n
     - none
     - at most 0.8 ns to the reset synchronizer
     -
     -

Every input is driven by a BUFx4_ASAP7_75t_R. In shift mode every port is
budgeted at 40% of its clock. ``scan_en`` and ``test_mode`` are held at 0 by
case analysis in func.

The PHY launches ``rx_dataN`` on the rx_clkN edge at the block's pin, one tree
insertion delay before the mean arrival from which the locked sign-off budget
counts. Timed in that mean-arrival form, the lanes' hold looks one insertion
delay better than it is. The layout flow therefore times ``rx_dataN`` from the
pin edge, with the tree on the capture side only, so that hold repair after the
clock tree pads the lane inputs for the real PHY. Sign-off still reads the
mean-arrival budgets, and both forms must pass. The project's own check
(``check-rx-hold``) times every rx_data bit from the pin edge on the routed
design at SS and FF. The trial routed design with two trigger stages gave the
worst lane-input slack below.

.. list-table:: Lane input slack, trial routed design
   :header-rows: 1

   * - Flow timing
     - Pin-edge hold, SS
     - Pin-edge hold, FF
     - Pin-edge setup, SS
     - Hold cells
   * - mean-arrival form
     - -112.3 ps
     - -88.5 ps
     - 1,126.5 ps
     - 3,091
   * - pin-edge form
     - +85.7 ps
     - +22.3 ps
     - 747.8 ps
     - 5,983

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

The resets may be released in any order. Each domain tells the others of its
reset through a level held until they have seen it, so a request between two
domains waits until both are out of reset and have seen it (Specification,
section 8.2, gives the hclk cycles after ``hresetn`` rises). A lane whose clock has stopped cannot reset, so
``rx_rstN_n`` must be held low until rx_clkN runs and then for at least 4 of its
cycles. The effect of each reset alone is given in the Specification, section
2.3.

6 Supplies and Power Grid
=========================

The block has one supply pair, VDD and VSS, at 0.63 V for sign-off at SS. The
supply pins are the block's M7 straps, where the chip grid lands. The grid is
given below.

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
at SS, with 2.5 mW for each fakeram_256x64 and 1.2 mW for each fakeregfile_64x64
added to the workload's power. The block's sign-off takes the whole 3%. A chip
whose own grid adds drop at the M7 pins must share the 3% between the levels,
since their drops add.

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
latches are needed, and the chains are given below.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
   * - 0 to 3
     - rx_clk0 to rx_clk3
     - scan_in[0:3], scan_out[0:3]
   * - 4 to 13
     - core_clk
     - scan_in[4:13], scan_out[4:13]
   * - 14, 15
     - hclk
     - scan_in[14:15], scan_out[14:15]

Shift mode has ``scan_en`` and ``test_mode`` at 1 and a 100 MHz clock on every
clock port. The scan flops are SDFH cells, which have only an inverted output,
so every flop inverts the shifted data. The chains of one domain are ordered
by location and balanced in length, and the scan check (``check-scan``) lists
their lengths. The clock gates take ``scan_en`` on their SE pin, so every
register shifts. Each ``scan_out`` passes an AND gate with ``test_mode`` and
is held at 0 in func.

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
     - Wait until status reads no longer return ERROR (CMD and APPLY core get ERROR until then too), write APPLY core and wait for ``APPLY[4]`` to clear, then arm the capture. The apply is needed even when the reset values are wanted. In 8b/10b the converter must then re-initialize the link.
   * - rx_rstN_n
     - Lane N runs the LINK reset value. If the link was released, the release is withdrawn with a lane error on lane N.
     - Write APPLY lanes once the reset has ended, since a lane apply gets ERROR while any lane is in reset, and wait for ``APPLY[3:0]`` to clear, before the converter re-initializes the link in 8b/10b.

10 Known Limits
===============

The block has the limits below, which the chip and its software must respect or
accept:

* The design is not yet signed off. Synthesis gives about 60,000 cells against
  the 50,000 placed cells of the plan (Specification, section 12).
* The Makefile writes GDS, DEF, netlist and parasitics, but no abstract LEF and
  no Liberty timing views of the block. The constraints source the sign-off
  command's SDC procedures for their mean-arrival budgets.
* The macros' figures are estimates (section 7), and the GDS holds them as
  empty cells.
* The project's lane-input check runs in func only, so the pin-edge hold of
  rx_data in shift mode is not checked.
* In 8b/10b the block aligns only from an ILAS. A link joined in data phase
  is not released, and after any reset or lane error the converter must
  re-initialize the link. At least 24 /K/ must precede the ILAS, F x K must be
  at least 17, and the transmitter must not send /F/ in the frame after a
  replaced character.
* The deskew range depends on the configuration (Specification, section 6.6).
  Forty words of skew are covered only from the ILAS and at E of 3 or more.
* Lanes with independent frequency offsets drift until a lane error, and then
  realign.
* A lane apply to a lane whose clock has stopped stays pending until the clock
  returns or ``hresetn``, and refuses LINK writes and lane applies meanwhile.
* A reset of one side that starts again while the other side's answer to the
  previous one is still high can end on that stale answer. No run covers two
  resets of one lane in quick succession.
* Capture entries never written since power-up drain as unknown data.
