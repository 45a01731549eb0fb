.. ============================================================================
.. interface.rst : Astragal-JRX ports and registers
.. ============================================================================

=======================================
Astragal-JRX Lane Engine: Interface
=======================================

1 Ports
=======

The ports are listed below by edge and interface. West and east pins are on
M4, and north and south pins on M5. Their timing budgets are given in the
Astragal-JRX Lane Engine: Integration Notes, section 4, and the supply pins in
section 6 of that document.

.. list-table:: Ports
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Clock
     - Function
   * - West
     - rx_clk0 to rx_clk3
     - in
     - own
     - recovered lane clock, lane rate / 80 or / 66
   * - West
     - rx_rst0_n to rx_rst3_n
     - in
     - async
     - lane reset, low for at least 4 rx_clk cycles
   * - West
     - rx_data0 to rx_data3 [79:0]
     - in
     - rx_clkN
     - raw word (Specification, sections 3.2 and 3.3)
   * - East
     - smp_tdata [255:0]
     - out
     - core_clk
     - sixteen 16-bit sample slots, slot s in [16s+15:16s]
   * - East
     - smp_tvalid
     - out
     - core_clk
     - sample set valid
   * - East
     - smp_tlast
     - out
     - core_clk
     - last sample set of a multiframe or extended multiblock
   * - East
     - smp_tuser [5:0]
     - out
     - core_clk
     - [5] ILAS, [4] first set after release, [3:0] lane error
   * - East
     - evt_tdata [63:0]
     - out
     - core_clk
     - drain data, or event record
   * - East
     - evt_tvalid
     - out
     - core_clk
     - beat valid
   * - East
     - evt_tlast
     - out
     - core_clk
     - last drain beat, or an event beat
   * - East
     - evt_tuser [3:0]
     - out
     - core_clk
     - [1:0] beat kind, [3:2] macro of a drain beat
   * - North
     - hclk
     - in
     - own
     - fabric clock
   * - North
     - hresetn
     - in
     - hclk
     - AHB reset, deasserted synchronously, low for at least 2 hclk cycles
   * - North
     - hsel, haddr [11:0], htrans [1:0], hwrite, hsize [2:0], hburst [2:0], hprot [3:0]
     - in
     - hclk
     - AHB-Lite address phase
   * - North
     - hwdata [31:0]
     - in
     - hclk
     - write data
   * - North
     - hready
     - in
     - hclk
     - transfer done on the bus
   * - North
     - hreadyout, hresp, hrdata [31:0]
     - out
     - hclk
     - slave response
   * - North
     - irq
     - out
     - hclk
     - interrupt, high while an enabled status bit is set
   * - South
     - core_clk
     - in
     - own
     - instrument PLL clock
   * - South
     - core_rst_n
     - in
     - async
     - core reset, low for at least 4 core_clk cycles
   * - South
     - scan_en, test_mode
     - in
     - static
     - 0 in func, 1 in shift
   * - South
     - scan_in [15:0], scan_out [15:0]
     - in, out
     - chain
     - scan chains (Integration Notes, section 8)
   * - M7
     - VDD, VSS
     - inout
     -
     - supply, on the M7 straps

The streams have no TREADY. The trigger fabric accepts every beat, so a drain
takes exactly 1,024 cycles.

2 Sample Stream
===============

A sample set is presented for every lockstep read after release, and for F = 3
and 6 four sets for every three reads. The first set of a release follows the
release by 7 core cycles (Specification, section 4.4), which is 6 cycles after
the release event beat. Each lane contributes 16 nibbles, and for F = 3 and 6 the
upper 16 bits of each lane's beat are zero before the crossbar.

The sideband is given below. It reads zero while ``smp_tvalid`` is low.
``smp_tdata`` carries the crossbar output in every cycle and has a meaning only
with ``smp_tvalid``.

.. list-table:: Sample sideband
   :header-rows: 1

   * - Signal
     - Meaning
   * - smp_tuser[4]
     - first set of a release
   * - smp_tuser[5]
     - the set holds octets of lane 0's ILAS (8b/10b only); release 1.0 also marks the set after the ILAS at F = 3 with an odd K
   * - smp_tuser[n], n = 0 to 3
     - a lane n word that supplied the set had a code error, an unexpected control character (8b/10b), an invalid header or a gap, or was the block-14 word that carried a failed CRC-12 check
   * - smp_tlast
     - the set holds the last octet of a multiframe (8b/10b, F x K octets) or of an extended multiblock (64b/66b, 256 x E octets) of lane 0, counted from the anchor

In 8b/10b the first sets of a release carry the ILAS, with its control
characters as decoded octets (/R/ 0x1C, /Q/ 0x9C, /A/ 0x7C). Sets read before a
withdrawal are still presented, up to 7 cycles after it. No set is presented
during a core reset or after it until the next release.

3 Event Stream
==============

The event port carries drain beats and single-beat events. The beat kinds are
given below.

.. list-table:: Event beat kinds
   :header-rows: 1

   * - evt_tuser[1:0]
     - Kind
     - evt_tlast
     - evt_tdata
   * - 0
     - drain
     - beat 1,023
     - 64 bits of a sample set, from macro ``evt_tuser[3:2]``
   * - 1
     - release
     - 1
     - [31:0] core cycle count
   * - 2
     - lane error
     - 1
     - [31:0] core cycle count, [35:32] lanes in error
   * - 3
     - trigger
     - 1
     - [31:0] core cycle count, [43:36] ring index of the trigger set

Unused bits of an event beat, ``evt_tuser[3:2]`` of an event beat, and
``evt_tdata`` without a beat read zero. The core cycle count is that of the
cause cycle, from a 32-bit counter that starts at zero when the core reset ends
and wraps. An event beat is presented in the cycle after its cause, so the
release event beat comes one cycle after the release, and the trigger event beat
two cycles after the trigger set is presented on the sample stream. A drain beat
has the port first. An event that meets a drain beat, or a higher-priority event
in the same cycle (release, then lane error, then trigger), is dropped and
counted in ``EVTLOST``.

A drain presents the frozen ring from the oldest set to the newest. Set k of the
drain occupies beats 4k to 4k+3, and beat 4k+m carries bits ``64m+63`` to ``64m``
of the set. The first beat comes 5 core cycles after the drain command reaches
the core. The trigger set is the ring entry that ``STATUS.trigger_index`` names,
and it is drain set ``(trigger_index - oldest) mod 256``, where the oldest set
is the ring entry after the newest. Entries not written since the last arm hold
older sets, and entries never written since power-up hold unknown data.

4 AHB-Lite Slave
================

The slave answers 32-bit accesses (``hsize`` = 2) to word-aligned addresses. A
transfer is taken when ``hsel`` and ``hready`` are high and ``htrans`` is
NONSEQ or SEQ. IDLE and BUSY transfers get an OKAY response with no effect, and
``hburst`` and ``hprot`` are ignored. ``hrdata`` reads zero outside the data
phase of a read. The wait states are given below.

.. list-table:: Wait states
   :header-rows: 1

   * - Access
     - Wait states
   * - Register read or write
     - 0
   * - Status read (0x400 and above)
     - 6 to 8, through a handshake into core_clk
   * - APPLY write while any apply is pending
     - 1, then OKAY or ERROR (section 7)
   * - Refused access
     - the two-cycle ERROR response, whose first cycle is a wait state

The accesses below get the two-cycle ERROR response and have no effect:

* a size other than 32 bits, or an address that is not word-aligned,
* an unmapped address, including trigger stages k of TRIGGER_STAGES or more and
  the unmapped words of 0x400 to 0x7FC,
* a write to ID or to any status address,
* a write that section 8 refuses,
* a CMD write, or an APPLY write with bit 1 set, while the register file sees
  the core in reset, and an APPLY write with bit 0 set while it sees any lane in
  reset,
* a status read while the register file sees the core in reset, which returns
  data 0.

While ``hresetn`` is low the slave holds ``hreadyout`` high and ``hresp``
OKAY. The first access after ``hresetn`` rises is served normally. For about 10
to 15 hclk cycles after that, the core has not yet seen the reset end. A status
read then waits longer, and APPLY and CMD writes complete but are held until the
core and lanes have seen it. After ``core_rst_n`` rises, status reads get ERROR
until the register file sees the core reset end, about six hclk cycles later.
A status read whose address phase falls in the next three hclk cycles waits
until they have passed, which adds up to three wait states, and then returns
the current word.

The register file sees a core reset some hclk cycles after ``core_rst_n``
falls, and it decides whether to refuse a write in the address phase, or in
the wait state of an APPLY write. A CMD or core APPLY write can therefore be
answered OKAY as the reset level arrives. Section 8 gives the outcome.

5 Registers
===========

The registers are listed below. Addresses are byte addresses, and reset values
are those after ``hresetn``, or after ``core_rst_n`` for the status registers.
Registers marked shadowed are copied into the lane or core domain only by an
apply (section 7). Bits not listed read zero.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4A52_5811
     - [31:8] 0x4A5258, [7:4] revision 1, [3:0] TRIGGER_STAGES (1)
   * - 0x004
     - LINK
     - RW
     - 0x0000_1F10
     - [0] mode (0 8b/10b, 1 64b/66b), [1] scramble, [6:4] F - 1, [12:8] K - 1, [19:16] E - 1. Lane and core shadowed
   * - 0x008
     - ALIGN
     - RW
     - 0x8038_0100
     - [9:0] deglitch in lane words, [21:16] window in words (above 56 acts as 56), [31:24] watchdog in core cycles. Core shadowed
   * - 0x00C
     - TRIGCTL
     - RW
     - 0x0000_8000
     - [3:0] lane-error trigger enables, [15:8] post-trigger sample sets. Core shadowed
   * - 0x010
     - APPLY
     - W, R
     - 0
     - W: [0] apply lanes, [1] apply core. R: [3:0] lane apply pending by lane, the automatic one after a lane reset included, [4] core apply pending
   * - 0x014
     - CMD
     - W
     - 0
     - [0] arm, [1] force, [2] drain, [3] clear counters. Reads 0
   * - 0x018
     - IRQSTAT
     - R, W1C
     - 0
     - [0] release, [1] lane error, [2] trigger, [3] frozen, [4] drain done
   * - 0x01C
     - IRQEN
     - RW
     - 0
     - enables of the IRQSTAT bits
   * - 0x100 + 4s
     - XBAR[s]
     - RW
     - identity
     - s = 0 to 15: [5:0] select of output nibble 4s, [13:8] of 4s+1, [21:16] of 4s+2, [29:24] of 4s+3. Core shadowed
   * - 0x200 + 0x40k + 4i
     - TVAL[k][i]
     - RW
     - 0
     - i = 0 to 7: bits 32i+31 to 32i of stage k's value. Core shadowed
   * - 0x220 + 0x40k + 4i
     - TMASK[k][i]
     - RW
     - 0
     - i = 0 to 7: bits 32i+31 to 32i of stage k's mask. Core shadowed
   * - 0x400
     - STATUS
     - RO
     - 0x00FF_0000
     - [3:0] lane lock, [7:4] lanes holding an anchor, [8] released, [11:9] capture state, [13:12] trigger stage waited for, [23:16] trigger index
   * - 0x404
     - RELCNT
     - RO
     - 0
     - [7:0] releases, saturating
   * - 0x408
     - EVTLOST
     - RO
     - 0
     - [15:0] events dropped, saturating
   * - 0x410 + 0x10n
     - LANE[n].OCC
     - RO
     - 0
     - [6:0] occupancy now, [14:8] occupancy at the last release, [23:16] lane errors, saturating
   * - 0x414 + 0x10n
     - LANE[n].ERR
     - RO
     - 0
     - [15:0] code errors, [31:16] CRC-12 errors, both saturating
   * - 0x418 + 0x10n
     - LANE[n].ILS
     - RO
     - 0
     - [0] ILAS captured
   * - 0x480 + 0x10n + 4i
     - ILAS[n][i]
     - RO
     - 0
     - i = 0 to 3: configuration octets 4i to 4i+3 of lane n, octet 4i in [7:0]. Octets 14 and 15 read 0

The LINK reset value gives 8b/10b, no scrambling, F = 2, K = 32 and E = 1. The
XBAR reset value is the identity map (``sel[j] = j``). With one trigger stage,
TVAL and TMASK exist at 0x200 to 0x23C only. The status registers read the core
domain. After a core reset every field reads zero except the trigger index,
which reads 0xFF, the ring entry before the first write, and the occupancy,
which counts the words that the read side has still to read. The counters clear on
the clear command. The ILAS captured bit clears at each release and sets once the 14
configuration octets of that release have been taken, so it stays 0 in 64b/66b.
The capture states are given below.

.. list-table:: Capture states
   :header-rows: 1

   * - Code
     - State
     - Commands taken
   * - 0
     - idle
     - arm
   * - 1
     - armed
     - arm (restart), force
   * - 2
     - triggered
     - arm (restart)
   * - 3
     - frozen
     - arm (restart), drain
   * - 4
     - draining
     - none

``irq`` is registered from ``IRQSTAT & IRQEN``, so it follows them one hclk
cycle late.

6 Configuration
===============

LINK must change only while the link is not released (``STATUS.released`` reads
0), for example while the converter's link is down. A lane apply is refused
while any lane is in reset, so the lanes are applied out of reset. A change of
mode sends the lanes back to search, and a core apply that changes the mode, F, K or E withdraws the
release without a lane error, so alignment starts again under the new
settings. ALIGN, TRIGCTL, XBAR, TVAL and
TMASK can be applied at any time. A new crossbar map takes effect between two
sample sets, and a running capture keeps the post-trigger count latched at its
trigger.

A zero mask matches every set, so with the reset values of TVAL and TMASK an
arm triggers on the first set after it. The window, deskew range, watchdog and
deglitch are specified in the Specification, section 6.

7 Applies and Commands
======================

A write of 1 to ``APPLY[0]`` sends LINK to every lane by a request and
acknowledge handshake for each lane, and ``APPLY[3:0]`` reads that lane's
pending bit as 1 until its acknowledge returns. A write of 1 to ``APPLY[1]``
sends LINK, ALIGN, TRIGCTL, XBAR, TVAL and TMASK to the core in the same way,
and ``APPLY[4]`` reads 1 meanwhile. An apply counts as pending from the data
phase of its APPLY write. The values sent are those in the registers while the
apply is pending, which cannot change because such writes are refused.

A lane shadow keeps its value through a lane reset, so the lane decodes an
initialization that begins as its reset ends with the link's settings. It
loads the LINK reset value only in a lane reset that meets the register file's
own reset, as at power-up. That is while ``hresetn`` is low, or before the lane
has seen it end, about eight hclk cycles after it rises.

When the register file sees a lane reset end, it sends that lane the LINK of
the last lane apply again through the lane's own handshake, and ``APPLY[N]``
reads 1 until the lane acknowledges. This restores a lane apply that the reset
cut off, and the applied value after a lane reset that met ``hresetn``,
although LINK then reads its reset value. LINK writes and lane applies are
refused meanwhile, as for any pending lane apply. The register file records
that LINK at every lane apply. ``hresetn`` leaves the record and a core reset
clears it, so after a core reset nothing is sent at the end of a lane reset
until the next lane apply.

The core shadows return to the reset values of their registers when the core is
reset. The register file keeps the values that software wrote, so a core apply
brings them back. After a core reset the link is not released until a core
apply has reached the core, so software must write ``APPLY[1]`` after every
core reset, even to keep the reset values.

A write of 1 to a bit of CMD sends that command to the core as a one-cycle
pulse. Commands that the capture's state does not take (section 5) are ignored.
The command leaves the register file in the second hclk cycle after the data
phase, unless a reset exchange with the core is under way then.

8 Requests That Meet
====================

The outcome of every pair of requests that can meet on one register or
resource is given below.

.. list-table:: Requests that meet
   :header-rows: 1

   * - Requests
     - Outcome
   * - Write to LINK, ALIGN, TRIGCTL, XBAR, TVAL or TMASK while its apply is pending
     - ERROR response, and the register keeps its value. LINK is refused while either apply is pending. A write whose address phase meets the data phase of an APPLY write that sends it is refused too.
   * - APPLY write while any apply is pending
     - One wait state. Then ERROR and nothing sent if an apply that it writes is pending, otherwise OKAY and sent.
   * - APPLY lanes and APPLY core in one write
     - Both are sent, each with its own handshake.
   * - APPLY with bit 0 set while the register file sees any lane's reset level
     - One wait state, then ERROR. Nothing is sent to any lane or to the core.
   * - Lane apply in flight when a lane is reset
     - The lane's pending bit clears when that lane's reset level reaches the register file, and the request to that lane is lost. The lane keeps its previous LINK until the reset ends, and the LINK of that apply is then sent to it again.
   * - APPLY with bit 0 set as the automatic apply after a lane reset starts
     - Either ERROR, and the reset lane ends with the LINK of the last lane apply, or OKAY, and every lane ends with the LINK written.
   * - Lane apply to a lane whose clock has stopped
     - The lane's pending bit stays set until the clock returns, and LINK writes and lane applies are refused meanwhile. Core registers and core applies are not affected.
   * - APPLY with bit 1 set while the register file sees the core's reset level
     - One wait state, then ERROR. Nothing is sent to the core or to any lane.
   * - CMD written while the register file sees the core's reset level
     - ERROR, and no command is sent.
   * - APPLY, or CMD, written while only domains that it does not address are in reset
     - Served as usual. A lane apply is taken during a core reset, and a core apply or CMD during a lane reset.
   * - APPLY or CMD written before the other side has seen the end of an ``hresetn``
     - OKAY, held and sent once it has. CMD bits written meanwhile merge into one command set.
   * - CMD or core APPLY answered OKAY as the core's reset level reaches the register file
     - Held and sent once the reset exchange has ended, and ``APPLY[4]`` reads 1 meanwhile. CMD bits written meanwhile merge into one command set.
   * - Core apply in flight when the core is reset
     - ``APPLY[4]`` stays 1, and the apply is sent again once the reset exchange has ended. The core may take the same values before its reset as well.
   * - Command in flight when either side is reset, or any apply in flight at an ``hresetn``
     - Taken whole or lost, never mixed and never twice.
   * - Arm while draining
     - Ignored.
   * - Arm while armed, triggered or frozen
     - The capture restarts from the current ring pointer, and the trigger sequence starts again.
   * - Arm in the cycle of a trigger pulse
     - The capture restarts, and the trigger event beat is still sent.
   * - Force while not armed (idle, triggered, frozen or draining)
     - Ignored.
   * - Force in the cycle in which a set advances the trigger sequence
     - The force triggers, and neither the set compared nor the set decided in the cycle that the force reaches the core advances the stage.
   * - Drain while not frozen
     - Ignored.
   * - Trigger condition while not armed
     - Ignored, with no trigger event.
   * - Several CMD bits in one write
     - All reach the core in the same cycle. Arm with force arms and triggers at once, and the trigger index then names the entry before the first new set. Arm with drain arms, and the drain is ignored. Force with drain while frozen runs the drain and ignores the force. Clear acts on its own.
   * - CMD writes on consecutive hclk cycles
     - Reach the core in different cycles, in order, while core_clk runs at least three times as fast as hclk.
   * - Clear while a counter counts
     - The clear wins. The counter reads 0 and that cycle's count is lost.
   * - Two or three events in one cycle
     - The first of release, lane error and trigger is presented. The others are dropped and counted.
   * - Event during a drain beat
     - Dropped and counted in EVTLOST.
   * - Write to IRQSTAT in the cycle an event sets the same bit
     - The event wins, and the bit reads 1.
   * - Status read during a core reset, or in flight when the core reset level reaches the register file
     - ERROR response with data 0.
   * - Events during an ``hresetn``
     - Lost. IRQSTAT reads 0 after the reset.
