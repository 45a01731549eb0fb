.. ============================================================================
.. specification.rst : Astragal-JRX block specification
.. ============================================================================

=========================================
Astragal-JRX Lane Engine: Specification
=========================================

1 Design
========

Astragal-JRX is the receive path of one probe port in a converter test
instrument. It taps a four-lane JESD204B (8b/10b) or JESD204C (64b/66b) link
passively, at whatever lane rate the converter runs. Each lane is aligned on its
own recovered clock, the lanes are deskewed through two-clock elastic buffers
into one core clock of up to 1.1 GHz, and the lane data is demapped into sixteen 16-bit
sample slots that leave the block on the east edge as a 256-bit AXI4-Stream. A
masked sequence trigger freezes a 256-deep capture memory, which then drains
over a 64-bit AXI4-Stream event port. Software reaches the block over AHB-Lite
on the fabric clock.

The block is one flat level named ``astragal_jrx`` in ASAP7, with signals
routed on M1 to M7 and eight SRAM macros. The ports and registers are specified
in the Astragal-JRX Lane Engine: Interface document, and the notes for chip
integration in the Astragal-JRX Lane Engine: Integration Notes. The link layer
follows the JESD204 link layer change history (the frame gearbox for three- and
six-octet frames, CRC-12, scrambling and the lane-lock deglitch).

The units are listed below in data-flow order, with their cells from synthesis
at one trigger stage (section 12).

.. list-table:: Units
   :header-rows: 1

   * - Module
     - Clock
     - Copies
     - Function
     - Cells (all copies)
   * - jrx_lane_rx
     - rx_clkN
     - 4
     - bit and octet alignment, 8b/10b decode, 64b/66b lock
     - 19,136
   * - jrx_ebuf
     - rx_clkN, core_clk
     - 4
     - two-clock 64-entry buffer, flags, Gray pointers
     - 7,550
   * - jrx_release
     - core_clk
     - 1
     - deglitch, anchor pairing, watchdogs, release
     - 1,226
   * - jrx_lane_dp
     - core_clk
     - 4
     - descrambler, CRC-12 check, ILAS capture
     - 5,988
   * - jrx_gearbox
     - core_clk
     - 4
     - 8-octet words to 6-octet beats for F = 3 and 6
     - 3,047
   * - jrx_xbar
     - core_clk
     - 1
     - 64 x 64 nibble demapping crossbar
     - 10,825
   * - jrx_trigger
     - core_clk
     - 1
     - masked sequence trigger, lane-error trigger
     - 490
   * - jrx_capture
     - core_clk
     - 1
     - 256-set capture ring in four macros, drain
     - 1,610
   * - jrx_stream_out
     - core_clk
     - 1
     - east output registers and event beats
     - 773
   * - jrx_ahb_regs
     - hclk
     - 1
     - AHB-Lite slave, register file, interrupt
     - 1,232
   * - jrx_cfg_cdc
     - mixed
     - 1
     - configuration applies and commands
     - 2,764
   * - jrx_status_cdc
     - mixed
     - 1
     - status reads and interrupt events
     - 439
   * - jrx_status_map
     - core_clk
     - 1
     - status registers seen through the handshake
     - 433

Every cell that is not inferred stands behind a wrapper: jrx_ram_2clk_64x64
(fakeregfile_64x64), jrx_ram_sp_256x64 (fakeram_256x64), jrx_clock_gate
(ICGx1_ASAP7_75t_R), jrx_sync (two-flop synchronizer) and jrx_rst_sync (reset
synchronizer). The crossings are built from jrx_reset_peer, jrx_handshake and
jrx_toggle_sync (section 8).

2 Clocks, Modes and Resets
==========================

2.1 Clocks
----------

Every clock is asynchronous to every other, and the constraints name each clock
after its port. The clocks are given below.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - func
     - shift
     - Setup uncertainty
     - Hold uncertainty
   * - rx_clk0 to rx_clk3
     - PHY recovered clock
     - 1.818 ns
     - 10.0 ns
     - 60 ps (3.3%)
     - 10 ps
   * - core_clk
     - instrument PLL
     - 0.909 ns
     - 10.0 ns
     - 30 ps (3.3%)
     - 10 ps
   * - hclk
     - fabric clock
     - 4.000 ns
     - 10.0 ns
     - 120 ps (3%)
     - 10 ps

The func periods are those of the speed grade of release 1.3, core_clk at
1.1 GHz and each lane clock at 550 MHz. Sign-off holds each period as the
longest allowed, and no path is multicycle or starts on a falling edge, so
the same layout also serves the 1.0 GHz grade of the requirements (core_clk
at 1.0 ns, lanes at 2.0 ns). The setup uncertainties stay at 3% of the
1.0 GHz grade's periods, which is more than 3% of the grade's. The shift
uncertainty is 300 ps on every clock. The lane clocks run at the lane rate
divided by 80 (8b/10b) or 66 (64b/66b) and are constrained at 550 MHz, the
fastest lane that the block supports. A slower lane needs no setting except the
watchdog (section 6.7). The design assumes that core_clk is at least 1.999
times as fast as every lane clock and at least three times hclk (section
8.2).

2.2 Modes
---------

There are two modes. In func, ``scan_en`` and ``test_mode`` are 0. In shift,
both are 1 and every clock port carries a 100 MHz clock. Setup is signed off at
SS (0.63 V, 100 C) and hold at SS and FF, with 5% on-chip variation early and
late on cells and nets. The macros have a typical view only, so they carry a
10% derate, and every figure that rests on them is an estimate.

2.3 Resets
----------

Each domain has its own active-low reset pin, and every register resets
synchronously because no ASAP7 scan flop has an asynchronous reset.
``core_rst_n`` and ``rx_rst0_n`` to ``rx_rst3_n`` are asynchronous pins. Each
passes through a two-flop reset synchronizer and must be held low for at least
four cycles of its own running clock. ``hresetn`` is deasserted synchronously
by the fabric, so it is timed as an AHB input and used without a synchronizer.
The shadowed registers of the register file reset in the second cycle of
``hresetn``, so it must be held low for at least two hclk cycles.

A reset that must reach another domain travels as a level. The level is held
for six cycles of its own clock after the reset ends, and then until the other
side has returned it. A receiver that sees the other side's level guards for
four more of its own cycles after the level falls, and takes no request or
command meanwhile. A short pulse on a fast clock is therefore never lost on a
slow one. What each reset does on its own is given below.

.. list-table:: Effect of each reset alone
   :header-rows: 1

   * - Reset
     - Effect
   * - rx_rstN_n
     - Lane N's front end returns to search and its write pointer is cleared. The lane's reset level holds its writes until the core has seen it, and the core holds and clears lane N's read side meanwhile. If the link is released, the release is withdrawn, a lane error is counted for lane N and a restart request is raised to it. Lane N's configuration shadow keeps its value through the reset, and when the reset ends the register file sends the lane the LINK of the last lane apply again (Interface, section 7). A lane apply pending for lane N is dropped.
   * - core_rst_n
     - The core domain is reset, except the read pointers of the buffers, which step toward their write pointers during the reset (section 6.2). The write sides of the buffers keep running, and no lane word is dropped because of the reset. The core shadows return to the register reset values, the capture returns to idle, and the counters return to zero. A core apply in flight, or one answered OKAY as the reset reaches the register file, is sent once the reset exchange has ended (Interface, section 8). A command sent before the reset, a status read or an interrupt event in flight is lost. No sample set is presented until the next release. Until the core apply the core runs the register reset values, so lane errors can be raised meanwhile. The link is not released again until a core apply has reached the core, so software must apply the core configuration after every core reset.
   * - hresetn
     - The registers return to their reset values, and IRQSTAT and IRQEN clear. The lane and core shadows keep their values until the next apply. An apply, command or status read in flight is either completed or lost, and interrupt events that arrive during the reset are lost.

No port accepts or presents a transfer while the logic behind it is in reset.
The streams present nothing during a core reset, and no lane word is written
into a buffer while that lane's reset level is held. While the AHB slave sees
the core in reset it answers status reads, CMD writes and core applies with
ERROR, and while it sees a lane in reset it answers lane applies with ERROR, so
none of them is taken and lost (Interface, section 4). A request already in
flight when a reset starts is lost, except a core apply, as the table above states.

3 Line Formats
==============

3.1 Octet and bit order
-----------------------

In every lane word, octet 0 (``word[7:0]``) is the first octet in time. Within an
octet, bit 7 is the most significant and comes first in scrambler and CRC order.
The bit stream that the scramblers and the CRC see is therefore octet 0 bit 7,
octet 0 bit 6 and so on to octet 7 bit 0, then the next word.

3.2 8b/10b on the lane port
---------------------------

``rx_dataN[79:0]`` carries eight 10-bit code groups a clock. Code group j lies
in bits ``10j+9`` to ``10j``, with the code bits a, b, c, d, e, i, f, g, h, j at
bits ``10j+0`` to ``10j+9`` (a is first on the wire). The decoded octet is
HGFEDCBA with A as bit 0. The serial stream is word n bits 0 to 79, then word
n+1. The word boundary of the PHY is arbitrary, so a code group can straddle
two words.

3.3 64b/66b on the lane port
----------------------------

``rx_dataN[65:0]`` carries 66 new bits a clock, and bits 79 to 66 are ignored.
A block can start at any bit offset. Within a block, the header is at block
bits 0 and 1 (bit 0 first), and payload octet j bit b is at block bit
``2 + 8j + (7 - b)``. A header is valid when its two bits differ. The block's
sync header stream bit is block bit 0, so header ``01`` (bit 0 set) carries a 1.

The sync header stream carries 32 bits a multiblock, bit i in block i, in the
CRC-12 layout of JESD204C (Serial Interface for Data Converters) given below.

.. list-table:: Sync header stream bits
   :header-rows: 1

   * - Bits
     - Content
     - Bits
     - Content
     - Bits
     - Content
   * - 0 to 2
     - CRC[11:9]
     - 12 to 14
     - CRC[2:0]
     - 22
     - EoEMB
   * - 3
     - 1
     - 15
     - 1
     - 23
     - 1
   * - 4 to 6
     - CRC[8:6]
     - 16 to 18
     - CMD[6:4]
     - 24 to 26
     - CMD[2:0]
   * - 7
     - 1
     - 19
     - 1
     - 27 to 30
     - 0000
   * - 8 to 10
     - CRC[5:3]
     - 20
     - CMD[3]
     - 31
     - 1
   * - 11
     - 1
     - 21
     - 1
     -
     -

Outside bits 24 to 30 no more than three zeros occur in a row, so the pilot
``0000`` followed by ``1`` is found only at bits 27 to 31, whatever CMD holds,
and marks the end of a multiblock. CMD is ignored. EoEMB is 1 in the last
multiblock of an extended multiblock of E multiblocks.

3.4 Scrambling and CRC-12
-------------------------

Scrambling is self-synchronous. A descrambled bit is
``d[n] = s[n] ^ s[n-14] ^ s[n-15]`` in 8b/10b and
``d[n] = s[n] ^ s[n-39] ^ s[n-58]`` in 64b/66b, where s is the received bit
stream in the order of section 3.1. In 8b/10b scrambling is optional
(``LINK.scramble``) and applies to data phase only. In 64b/66b it is always on,
whatever ``LINK.scramble`` holds.

The CRC-12 polynomial of JESD204C is x^12 + x^9 + x^8 + x^3 + x^2 + x + 1
(0x30F with the x^12 term implied), with a zero start and no final inversion.
It is computed over the 2,048 scrambled payload bits of one multiblock in the
order of section 3.1 and sent in the sync header stream of the next multiblock.
The JESD204 link layer change history describes one CRC-12 unit for the
transmitter and the receiver (entry "jesd204: CRC12 component") but gives
neither the polynomial nor the sync header layout.

3.5 Link settings
-----------------

In 8b/10b, F is 1, 2, 3, 4, 6 or 8, K is 1 to 32, and F x K must be at least 17.
In 64b/66b, E is 1 to 16, and with F = 3 or 6 a multiblock does not hold a whole
number of frames, so E must be a multiple of 3. The ILAS is four multiframes of
F x K octets. Each multiframe starts with /R/ (K28.0) and ends with /A/ (K28.3),
the second holds /Q/ (K28.4) at octet 1 and the 14 configuration octets at
octets 2 to 15, and data phase follows at once. The lane front end needs at
least 24 /K/ in a row before the ILAS. With F = 3 and an odd K the ILAS ends
after octet 3 of a lane word, and the sample set built from the rest of that
word holds only data, so it is not marked ILAS (section 5.2). Release 1.0
marked that set too.

4 Data Path and Pipeline
========================

4.1 Lane front end, 8b/10b
--------------------------

The front end looks for commas (K28.1, K28.5 and K28.7) and for /K/ (K28.5)
one word ahead of its barrel shifter. While code group synchronization is in
its initial state and the present alignment has given no clean word, a word
with a comma at another phase and none at the present phase moves the shifter
to the lowest such phase. A clean word holds the alignment, so the late comma
that /F/ forms beside D.12, D.20 or D.28 cannot move a good one. A word with
/K/ in all eight code groups of another phase moves the shifter to that phase
in every state, even past a clean word or a comma at the present phase. No
/F/ beside data forms such a word, so it is taken as a real run of /K/.

Code group synchronization is counted in words. Four /K/ in a row reach data
phase, and so does a comma followed by four clean words (a link joined in data
phase). In data phase a word with any bad code group is a strike and a clean
word takes one back, and the fourth strike returns to the initial state. Lock
is high from data phase until that fourth strike. Eight decoders with running
disparity turn each word into octets. A code group is bad when it is not in the
table or breaks the running disparity. A group not in the table can put the
running disparity out of step, so the next group of non-zero disparity can
count as bad too. After the shifter moves, and until a code group fixes the
disparity again, only code groups that are illegal at both disparities count
as bad.

The anchor is the ILAS start. Only /K/ counts toward it, in every state,
because /K/ reaches data phase only when the transmitter starts a new
initialization, while a run of /F/ is legal data at F = 1 with scrambling.
After two words of eight /K/ at one phase, the first code group that is not /K/
is taken as the ILAS start, and the shifter steps in whole code groups so that
it lands in octet 0 of the next word. The word that moves the shifter onto a
phase of eight /K/ counts as the first of the two, and a run of fewer than 16
/K/ never steps the shifter. A step backwards drops one word. The word is
flagged as the anchor only if octet 0 is /R/ and the lane is locked. Otherwise
the lane stays unaligned, with lock high and no anchor, until a new code group
synchronization and ILAS.

The /K/ needed follow from the word arithmetic. Counted at their own phase, a
run of /K/ fills two whole PHY words after 16 /K/ when it starts at code group 0
of a word, and after 24 - s when it starts at group s of 1 to 7. The first of
those words moves the shifter at the latest and counts, so every run of 23 /K/
or more aligns, whatever came before it, and the 24 of section 3.5 leave one
/K/ of margin.

In data phase, and while a lane joins in data phase, /A/ and /F/ are replaced
wherever they appear. With scrambling they decode to 0x7C and 0xFC, which are
kept. Without scrambling each takes the octet F positions earlier, looking back
through at most two frames, which covers /A/ in the frame after a replaced /F/.
The transmitter must not send /F/ in the frame after a replaced character. Any
other control character in data phase, /K/ included, is marked by the shbit
flag. A word of eight /K/ in data phase starts a new link initialization.

4.2 Lane front end, 64b/66b
---------------------------

The front end tries one bit offset at a time. Until it has header lock it slips
by one bit on each invalid header, and 64 valid headers in a row lock. Sixteen
invalid headers within one window of 64 headers lose lock. The sync header stream then gives
multiblock lock when two pilots arrive 32 blocks apart, and four missed pilots
in a row or a loss of header lock lose it. EoEMB is read at block 22. Lock is
header lock and multiblock lock together, and the first word written after lock
is block 0 of a multiblock. The anchor is block 0 of the multiblock after one
whose EoEMB is 1, which is the start of an extended multiblock.

A restart request from the core, and any change of ``LINK.mode``, return the
front end to search as a reset does, and lock falls within two lane cycles. F
and K are static while the lane runs. A lane word leaves the front end five
lane clock edges (8b/10b) or four (64b/66b) after the edge that samples the
input word holding its first bit, in every run.

4.3 Lane word flags
-------------------

Each lane word is written into its elastic buffer with the flags given below.
Bit 4 is added by the buffer itself.

.. list-table:: Lane word flags
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - anchor
     - octet 0 is the ILAS /R/, or block 0 of an extended multiblock
   * - 1
     - error
     - a code group not in the table, a disparity error, or an invalid header
   * - 2
     - shbit
     - 64b/66b: the block's sync header stream bit. 8b/10b: an unexpected control character
   * - 3
     - mbstart
     - block 0 of a multiblock, or octet 0 starts a multiframe counted from the anchor
   * - 4
     - gap
     - one or more words were dropped before this one (section 6.1)

In 8b/10b the shbit flag of a word read after release counts as a code error of
that word, in the same way as the error flag (section 5.1).

4.4 Release pipeline
--------------------

The fixed pipeline from release to the east edge is given below. The read
enable is an AND of registers in the release logic, and it and the read address
reach the macro pins within cycle 0, so the macro's own input register is
stage 1.

.. list-table:: Release pipeline
   :header-rows: 1

   * - Cycle
     - Register stage
   * - 0
     - release asserted, first lockstep read enable
   * - 1
     - read address and enable captured by the macros, release event beat on the event port
   * - 2
     - read data registered beside each macro
   * - 3
     - descrambled word
   * - 4
     - gearbox beat
   * - 5
     - crossbar input register
   * - 6
     - crossbar output register
   * - 7
     - ``smp_tdata`` and ``smp_tvalid`` in the east output register

The release latency is 7 core cycles, one below the limit of 8, and it is the
same in every run because all four buffers hold their anchor entry at release.
The testbench measures it as the cycle of the first ``smp_tvalid`` minus the
cycle of the release event beat, plus one.

4.5 Throughput
--------------

The core reads all four lanes in lockstep, one word a lane in each cycle in
which all four buffers hold an unread word. That is 64 bits a core cycle a
lane, 70.4 Gb/s at 1.1 GHz, twice the payload of the fastest lane at 550 MHz. The lanes of one link come from one
transmitter and are locked in frequency, so the lockstep read keeps each
buffer's occupancy constant. Their common rate may differ from nominal by
200 ppm, which the twofold read rate absorbs. One sample set leaves for every
lane word, or four for every three words with F = 3 and 6. For those two values
the read control skips one cycle after every three reads in a row, on all lanes
together. The first read of a release is never skipped, so the latency is
unchanged.

5 Core Datapath
===============

5.1 Lane datapath
-----------------

The descrambler history is updated by every word that the read side passes on,
before and after release, so the first word after release is descrambled
correctly. The history is the received stream, /K/ and the ILAS included. A
core reset clears it, and section 6.2 gives how the first release after a core
or lane reset still starts with the right history. The word leaves the datapath one cycle
after the read data (cycle 3).

In 8b/10b the octets that lie less than 4 x F x K octets from the anchor (the
ILAS) pass undescrambled. Each word carries an ILAS flag for its lower half
(octets 0 to 3) and one for its upper half (octets 4 to 7), set when that half
holds ILAS octets. The ILAS length is a multiple of four octets, so a half word
is never split between the ILAS and data. The
ILAS octets keep their decoded values, so /R/ reads 0x1C, /Q/ 0x9C and /A/ 0x7C.
The 14 configuration octets, at F x K + 2 to F x K + 15 octets from the anchor,
are captured for the ILAS registers. The captured flag clears on the anchor
word of each release, in both modes, and sets when the 14th octet is taken. The
octets keep the last capture.

In 64b/66b the CRC-12 of each multiblock is computed on the scrambled words and
compared with the CRC field in the next multiblock's sync header stream, at
block 14 of that multiblock, where the field is complete. A mismatch marks that
block-14 word as in error and counts. Only multiblocks read whole after the
anchor are checked, so the first check is made in the second multiblock after
release and covers the anchor's multiblock.

Words read after release with the error flag (a code error, an invalid header or
a gap), or in 8b/10b with the shbit flag (an unexpected control character), are
marked and counted as code errors. The code and CRC error counters
are 16 bits wide, saturate, and clear on the clear command, which wins over a
count in the same cycle. Values derived from the link settings follow a core
apply two cycles later.

5.2 Gearbox
-----------

For F = 3 and 6 each lane's gearbox turns 8-octet words into 6-octet beats
(``gb_data[47:0]``, with the upper 16 bits zero) and emits a beat whenever six
octets are held. The read pattern allows at most three words in four cycles, but
a lane without data can break a run of reads (two reads, a cycle without data,
three reads), so the store holds up to 8 octets when a word arrives, 16 with the
new word. Other values of F pass the word through. All four gearboxes see the
same valid pattern and stay aligned. Words read before a withdrawal still pass,
and then fewer than six octets left in the store are discarded.

The first beat of each release is marked first. The beat that holds the last
octet of a multiframe (8b/10b, F x K octets) or of an extended multiblock
(64b/66b, 256 x E octets), counted from the anchor, is marked last. A beat is
marked in error when any word that supplies it is. It is marked ILAS when one
of its octets is an ILAS octet, because the store keeps the ILAS flag of each
half word with its two pairs. At F = 3 with K = 7 the beats 0 to 13 are marked
and beat 14, which comes from the data half of the last ILAS word, is not.

5.3 Crossbar
------------

The crossbar takes 64 input nibbles, nibble i being bits ``4(i mod 16) + 3`` to
``4(i mod 16)`` of lane ``i / 16``, and gives 64 output nibbles. Output nibble j
is input nibble ``sel[j]``, and slot s is output nibbles 4s to 4s+3, that is
``smp_tdata[16s+15:16s]``. It is registered at its input and its output, and
the selects in force at the output register apply to the word in the input
register. A core apply therefore changes the map between two sample sets.

5.4 Sample set sideband
-----------------------

The error bit of a sample set is kept for each lane. The first, last and ILAS
marks are taken from lane 0, since all four lanes are read in lockstep from
anchors of one multiframe or extended multiblock.

6 Elastic Buffers, Alignment and Release
========================================

6.1 Buffer
----------

Each lane's buffer holds 64 words in a two-clock fakeregfile_64x64 and five flag
bits a word in flops. The write side keeps a 7-bit write pointer and its Gray
code. The read side synchronizes the Gray write pointer in two stages, keeps a
binary read pointer that only ever increments, and returns its Gray code to the
write side. A read pointer never jumps, so at most one Gray bit changes a cycle.
The flags of the head entry are read into a core register only once the
synchronized write pointer shows the entry written.

A full buffer drops the incoming word, and the next word written carries the
gap flag. The read side delivers that word with its error flag set, and reading
it after release is a lane error (section 6.7). There is no sticky overflow
flag.

6.2 Read modes
--------------

Before release each read side follows its write pointer and reads every word as
it arrives, so the buffer stays nearly empty and the descrambler keeps the last
word's history. When it is told to stop at anchors and the head entry carries
the anchor flag, it stops and holds that entry. A skip makes a holding lane
consume its anchor and follow to the next one. After release all four read
sides read in lockstep on the common read enable, and when the release is
withdrawn every read side returns to following.

While either side of a buffer is in reset, or the core guards after seeing a
lane reset, the read side is held, and its reads stop one cycle after the hold
begins. A lane reset clears both pointers. A core reset clears neither of them,
because a slow or stopped lane clock could see such a reset after the read side
had moved on. During a core reset the read pointer instead steps one entry a
cycle, without reading, until it is within one entry of the synchronized write
pointer. The lane therefore never finds its buffer full because of a core
reset, and the Gray code changes by one bit at a time. After the guard that
follows the reset, the read side follows from that entry and reads every word,
and its occupancy reads the words still unread.

The descrambler history starts again at a core reset, and after a lane reset it
holds a word of the stream before the reset. The first entry read after either
is therefore never held as an anchor, and an anchor is held only once the read
side has passed on a word since the reset and its guard. In 64b/66b the deglitch also waits until
every lane has been seen locked with an occupancy of zero since the core reset,
so that the periodic anchors are first held by lanes that have all caught up,
as after a start from reset.

6.3 Deglitch and anchors
------------------------

The lane-lock deglitch counts lane 0's write-pointer moves while all four lanes
are locked, up to ``ALIGN.deglitch`` (256 lane words by default), and any lock
drop starts it again. In 64b/66b the anchors are periodic, one every 32 x E
words, and the read sides stop at anchors only once the deglitch has passed. In
8b/10b the anchor is the ILAS, which is unique, and the read sides stop at it
from the start. A passive tap cannot hold off the ILAS as a receiver does with
SYNC, and a 256-word deglitch outlasts a 64-word buffer, so the 8b/10b release
does not wait for the deglitch. The deglitch setting has no effect in 8b/10b, and
a lock loss at any time after release is a lane error.

6.4 Release
-----------

The link is released in the cycle in which all of the conditions below hold:

* all four lanes hold an anchor, and have held them for 4 cycles with no skip
  and no withdrawal,
* all four lanes are locked, no lane reset is seen and no restart request is
  open,
* in 64b/66b, the deglitch has passed,
* no lane is over the window, judged both on the release logic's occupancy
  pipeline and on the occupancy registered in the buffers,
* in 64b/66b, the lanes are paired (section 6.5),
* the core has taken a core apply since its last reset.

All four read sides then read their anchor entries in the same cycle. The
occupancy of each lane at that cycle is kept for the status registers.

A core apply that changes ``LINK.mode``, F, K or E withdraws the release in the
cycle after the new settings reach the core, and no lane error is counted for
it. Alignment then starts again under the new settings, and the release waits at
least 4 cycles after the change, so no release is ever made on anchors paired
under the old settings. A change of ``ALIGN``, ``TRIGCTL``, the crossbar or the
trigger leaves the release in place. Note that a lane apply of a new mode that
reaches a lane before the core apply reaches the core makes that lane lose lock
while released, which counts as a lane error.

6.5 Pairing and window
----------------------

Periodic anchors pair unambiguously only when the lanes' offsets are below half
the anchor period, less the synchronizer uncertainty. In 64b/66b the link is
therefore released only when the largest occupancy minus the smallest is below
16 x E - 3 words. Otherwise the lanes whose occupancy exceeds the smallest by
that bound hold an older anchor. They skip it and stop at their next one, while
the others keep theirs.

The window is ``ALIGN.window`` (56 words by default), and a larger setting acts
as 56, because a window nearer the buffer depth lets a held lane fill its buffer
before the window acts. A lane whose skip is already on its way is left out of
the window test. In 64b/66b a held lane above the window holds an anchor too old
to pair, so that lane alone skips it, with no lane error. In 8b/10b a held lane
above the window has lost its ILAS for good, so a lane error is counted for it
and every lane lets its anchor go until the link re-initializes. Anchors then
pass unheld for the deglitch count of lane 0 words (``ALIGN.deglitch``), so that
a later lane's ILAS of the same initialization raises no second lane error. An
initialization whose ILAS comes within that count after the loss is therefore
not aligned, and the next one is.

6.6 Deskew range
----------------

The deskew range of each configuration is given below. A skew of S words means
that the lanes' bit offsets differ by at most S words. The measured range was
found at full size in the unit testbench (Astragal-JRX Lane Alignment and
Release: Model Checks, section 6), with the earliest and latest lanes on one
clock phase and word boundary. The stated range is the largest skew at which no
session of the latency sweep failed, with every lane on its own random phase and
word boundary. Beyond its range a configuration keeps skipping and never
releases on anchors of different multiframes or extended multiblocks.

.. list-table:: Deskew range
   :header-rows: 1

   * - Configuration
     - Bound
     - Measured (words)
     - Stated (words)
   * - 8b/10b, aligned from the ILAS
     - window less synchronizer uncertainty
     - 52
     - 51
   * - 8b/10b, joined in data phase
     - no anchor
     - none
     - none
   * - 64b/66b, E = 1
     - 16 x E - 5
     - 11
     - 11
   * - 64b/66b, E = 2
     - 16 x E - 5
     - 28
     - 26
   * - 64b/66b, E = 3
     - 16 x E - 5
     - 44
     - 42
   * - 64b/66b, E of 4 or more
     - window less synchronizer uncertainty
     - 46 or more
     - 43

At E = 2 and E = 3 the phase and word-boundary spread between the extreme lanes
costs up to one word more than the margin of the measured range. Sessions at 27
and 43 words then do not release within 20 us, and most never release, with no
lane error counted. In 8b/10b and at E = 1 no session failed at its range. The
counts below come from sweeps whose every session places its earliest lane at 0
words and its latest at the skew given, with the other lanes between them.

.. list-table:: Sweep sessions near the deskew range
   :header-rows: 1

   * - Configuration
     - Skew (words)
     - Sessions
     - Failed
   * - 8b/10b
     - 51, 50, 49
     - 2330, 2330, 782
     - 0, 0, 0
   * - 64b/66b, E = 1
     - 11, 10, 9
     - 725, 725, 235
     - 0, 0, 0
   * - 64b/66b, E = 2
     - 27, 26, 25
     - 714, 714, 259
     - 19, 0, 0
   * - 64b/66b, E = 3
     - 43, 42, 41
     - 731, 731, 224
     - 55, 0, 0

The sweep draws E up to 3, so the range at E of 4 or more is not checked with
random phases. It keeps three words of margin below its measured range.

The pairing bound of 16 x E - 3 loses two more words to the spread of
synchronizer and phase uncertainty between lanes on one anchor. A link joined in
data phase in 8b/10b has no unique anchor and is not aligned. Its lanes report
lock, no anchor is held, and the block waits for the link to re-initialize. The
requirement of 40 words of skew is met from the ILAS in 8b/10b and at E of 3 or
more in 64b/66b. It is not met at E = 1 or E = 2.

6.7 Lane errors and watchdog
----------------------------

A watchdog counts the core cycles in which a locked lane's synchronized write
pointer has not moved. A lane is starved once the count passes
``ALIGN.watchdog`` (128 by default, 255 at most). The setting must exceed the
lane's word period in core cycles, so the default serves lane clocks down to
about 8 MHz and the largest setting down to about 4 MHz. A stop no longer than
the watchdog count is not detected, and that lane's words stay out of step with
the other lanes until its lock drops or the link re-initializes. The lane errors
are given below.

.. list-table:: Lane errors
   :header-rows: 1

   * - Condition
     - Before release
     - After release
   * - Lane starved (watchdog)
     - lane error and restart request
     - lane error, withdrawal and restart request
   * - Lane reset seen by the core
     - no release until it ends
     - lane error, withdrawal and restart request
   * - Lock lost
     - a holding lane skips its anchor
     - lane error and withdrawal
   * - Occupancy above the run limit of 57
     - not checked
     - lane error and withdrawal
   * - Gap word read
     - read as an error word only
     - lane error and withdrawal
   * - Held ILAS above the window (8b/10b)
     - lane error, every lane lets go
     - not checked

A lane error is counted for its lane and raises a lane-error event and
interrupt. A withdrawal returns every read side to following, and alignment
starts again. Sample sets read before the withdrawal still leave the east edge,
up to 7 cycles after it. Each carries every lane's next word, or that lane's
error mark. A lane whose reset the core first sees in a cycle with a lockstep
read still takes its next word in that cycle, because its reads stop one cycle
after the hold begins (section 6.2), and that word was written before the
reset. A restart request is held until the lane acknowledges it, so a lane
whose clock has stopped is restarted when its clock returns, and a new request
first waits for the last acknowledge to fall.

No buffer drops a word while the link is released, at any phase of the lane
clocks, as long as core_clk runs at least 1.9 times every lane clock (section
12). A lane clock that stops while released ends the release through its
watchdog or, when the other buffers reach the run limit first, through the run
limit. After a withdrawal by the run limit a write finds at most 63 of the 64
entries filled when its read side must first hold and skip an anchor, and at
most 62 otherwise. A word can be dropped there only when the two Gray buses of
the lane together take more than half a core cycle at a ratio of 1.9, or more
than one core cycle at a ratio of 2, which the bus limit of section 8.1 allows.
Such a word is dropped after the withdrawal, and the next word written carries
the gap mark and is read as an error word. A release made before that word is
read ends with a lane error when it is read.

The lanes of one link are locked in frequency, and lanes given independent
offsets break that rule. They drift apart until one buffer passes the run limit,
which is reported as a lane error, and no word is dropped while released as long
as the clock ratio of section 12 holds for every lane. After the withdrawal the
buffer fills no further than behind a stopped lane. The block then aligns again,
and it cannot tell that the lanes are unrelated. In 64b/66b a later release can
therefore be made on anchors of different extended multiblocks once the drift
has moved the lanes apart by more than the pairing bound of section 6.5. Its
sets then mix words of different times, unmarked, until the next lane error. In
8b/10b the link is released again only on the next ILAS.

7 Trigger, Capture and Streams
==============================

7.1 Trigger
-----------

The trigger has TRIGGER_STAGES masked compare stages in sequence (one in this
design, section 12). Stage k matches a sample set when
``((sample ^ VALUE_k) & MASK_k) == 0``, so a zero mask matches any sample set.
Stage 0 must match first, then stage 1 on a later sample set, and so on, and
the last stage's match triggers. A sample set whose lane error bits meet
``TRIGCTL.lane_error_trigger`` triggers at once. The force command triggers at
once, while armed or together with an arm. The trigger acts only while the
capture is armed, and a force in the same cycle as a set that would advance the
sequence stops that advance.

A sample set counts only if it is valid while the capture is armed and no arm
is taken in that cycle, so sets in an arm's cycle or still in the pipeline at an
arm are dropped. A set on the crossbar output in cycle n is compared in cycle n,
decided in cycle n + 1, and gives the trigger pulse in cycle n + 2 and the
trigger event beat in cycle n + 3. The stage reached, for STATUS, is the stage
waited for. An arm sets it to 0, and it holds at and after the trigger.

7.2 Capture
-----------

When armed, the capture writes every counted sample set into a ring of 256
entries held in four fakeram_256x64 macros (macro m holds bits ``64m+63`` to
``64m``). The write pointer resets only with the core. The trigger set is always
written. After the trigger the capture writes ``TRIGCTL.post_trigger`` further
sets, a count latched at the trigger, and freezes. With 0 no set after the
trigger set is written, and with 255 the trigger set is the oldest entry of the
ring.

The trigger index follows the last set written while armed and stops at the
trigger pulse, so it names the trigger set from the triggered state on. It
resets to 255, and an arm sets it to the entry before the first new set. A
forced trigger therefore names the last set written before the force, or, with
an arm in the same command, the entry before the first new set, which that
capture never writes. An arm while armed, triggered or frozen restarts the
capture from the current pointer, and an arm in the cycle of a trigger pulse
restarts it while the trigger event beat is still sent. Entries not written since
the last arm hold older sets, and entries never written since power-up hold
unknown data.

7.3 Drain
---------

A drain reads the frozen ring from the oldest entry (the next write position) to
the newest, one macro a cycle, so 256 sets take 1,024 beats on consecutive
cycles. A drain command that reaches the core in cycle n gives the state
draining from cycle n + 1 and beats in cycles n + 5 to n + 1028. The last beat
carries ``evt_tlast`` and the drain-done event, and the capture is idle from
cycle n + 1028. The states and the commands that each accepts are given in the
Interface document, section 7.

7.4 Event beats
---------------

The event port also carries single-beat events for the release, a lane error
and the trigger, each in the cycle after its cause. The time stamp is the value
of a 32-bit core cycle counter in the cause cycle. The counter starts at zero
when the core reset ends and wraps. A drain beat has the port first. An event
that meets a drain beat, or a higher-priority event in the same cycle, is
dropped and counted, with the release first, then the lane error, then the
trigger.

8 Clock-Domain Crossings
========================

8.1 Crossings
-------------

Every crossing has a structure that the sign-off crossing check can verify, and
every crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of at
most 0.8 ns with ``set_false_path -hold``. The crossings are listed below.

.. list-table:: Crossings
   :header-rows: 1

   * - Crossing
     - From, to
     - Scheme
   * - Gray write pointer, 7 bits, x4
     - rx_clkN, core_clk
     - synchronizer, 2 stages
   * - Gray read pointer, 7 bits, x4
     - core_clk, rx_clkN
     - synchronizer, 2 stages
   * - Flag read (head flags)
     - rx_clkN, core_clk
     - qualified by the synchronized write pointer
   * - Lane lock level
     - rx_clkN, core_clk
     - synchronizer
   * - Lane restart request and acknowledge
     - core_clk, rx_clkN
     - synchronizers, four-phase
   * - Lane configuration
     - hclk, rx_clkN
     - request and acknowledge, shadow loads from a held copy
   * - Core configuration (1,458 bits)
     - hclk, core_clk
     - request and acknowledge, shadows load from the registers
   * - Commands (arm, force, drain, clear)
     - hclk, core_clk
     - toggle synchronizer
   * - Status reads
     - hclk, core_clk and back
     - request and acknowledge, address and data qualified
   * - Interrupt events
     - core_clk, hclk
     - request and acknowledge, event set qualified
   * - Resets from pins
     - pin, own domain
     - reset synchronizer
   * - Another domain's reset, as a level
     - each domain, its peers
     - synchronizer with a returned level

The eight Gray buses must reach their first synchronizer flop in at most 800 ps
with a spread of at most 150 ps within a bus, at SS and FF. Their source flops
and first-stage flops are placed as a tight group at the macro's pin edge, so
that all seven bits route alike. Flag reads are bounded to 800 ps the same way.

8.2 Requests and resets
-----------------------

A toggle or handshake receiver also sees the sender's reset through a
synchronizer of its own. Its request path is two flops longer than the
reset-level path, so a request that a reset disturbs never arrives ahead of
that reset. While either side is in reset, and for the guard after, the receiver
copies the incoming request into its reference flop and issues nothing, so a
reset on one side never fires a command on the other. The sender holds new
requests until the other side has seen the end of every reset. A request caught
by a reset on either side is taken whole or lost, never mixed and never twice,
except a core apply. The core apply waits through a core reset and is sent
again once the exchange has ended, so the core can take the same values
before its reset as well (Interface, section 8). The acknowledge path is two
flops longer than the reset-level path too, so the sender of an apply waits
for a disturbed acknowledge to settle before it sends again.

An ``hresetn`` that begins while the core still returns the level of the
previous one cannot trust the return that follows. The hclk side then raises
its level once more after that return has ended, and the exchange runs twice.
At the nominal clocks this happens when ``hresetn`` stays high for exactly
seven hclk cycles between two resets. Core events are dropped until the core
sees the level fall, and again while the repeated level is up.

The earliest transfers after ``hresetn`` rises are given below. Edges are
rising hclk edges, the first that samples ``hresetn`` high being edge 1. The
counts hold at every phase of core_clk against hclk for hclk at 250 MHz and
core_clk at 1.0 or 1.1 GHz. A slower core_clk can only lengthen them, and a
slower hclk can shorten them.

.. list-table:: Transfers after hresetn
   :header-rows: 1

   * - Transfer
     - One exchange
     - Repeated exchange
   * - Edge that ends a status read placed in the first cycle
     - 18
     - 25
   * - Edge that sets the first core event in IRQSTAT
     - 13 or 14
     - 13 or 14
   * - hclk cycles after the rise from which every core event is kept
     - 15
     - 15

The lane configuration is sent by a request and acknowledge handshake for each
lane. The lane takes a copy made in hclk when its request is sent, so a slow
lane that answers after ``hresetn`` has cleared LINK still loads the values
sent. The core shadows load straight from the registers, which are held because
writes to them are refused while the apply is pending.

Commands cross as toggles. All bits of one CMD write reach the core in the same
core cycle, as one-cycle pulses. Two CMD writes on consecutive hclk cycles reach
the core in different cycles only while core_clk runs at least three times as
fast as hclk. A command that reaches the core in the first cycle of a core reset
is lost. Interrupt events gather in the core and cross as sets, so events of one
kind may merge, which the sticky IRQSTAT bits allow.

9 Memories
==========

There are eight macros. Four fakeregfile_64x64 (8.36 x 28.0 um, write port on
rx_clkN, read port on core_clk, read data 218 ps after the read clock) hold 64
lane words each and are written with every mask bit set. Four fakeram_256x64
(16.72 x 42.0 um, single port on core_clk) hold 64 bits each of the last 256
sample sets, and every macro input comes from a register of its own. Both ship a
typical Liberty view and no GDS, with their pins on M4 along the left edge. The
kit's regfile model has other ports and its RAM model ORs writes, so the project
has behavioural models of its own for both (rtl/models).

10 Scan and Clock Gating
========================

Every domain is scanned and clock-gated. Synthesis maps plain flops, and the
layout swaps them for SDFH scan flops after the floorplan and stitches 16 chains
by location after global placement: one for each lane, ten for core_clk and two
for hclk, each within one domain, so no lockup latches are needed. A
synchronizer's second stage follows its first stage in the chain, so no chain
ends on a first stage. The registers that take a lane word and their two
copies run on an early branch of the lane clock (section 11.3) and follow one
another in their chain, so one link enters the branch and one leaves it.
ASAP7's SDFH has only QN, so chains invert. A register whose true value is
read only through an inverter behind QN, and that has a reset value, may hold
the complement of its RTL value where the last gate of its D cone has an
inverting twin outside the xp sizes or is an inverter. Its instance then
carries the prefix ``cpl_`` and its QN net the register's RTL name, and its
reset value is complemented with it. Crossing registers and synchronizer
stages keep their polarity. Clock gates
are ICG cells behind jrx_clock_gate with SE on ``scan_en``, in front of every
wide register bank that loads on an enable. The RTL declares the scan ports with
outputs tied low, and ``scan_out`` is gated by ``test_mode`` in the layout so
that it is static in func.

11 Floorplan and Power
======================

11.1 Outline
------------

The outline is a 2:1 rectangle, long east to west, sized for 48% starting
utilization and fixed at RTL freeze. It was derived from the netlist with two
trigger stages as given below.

.. list-table:: Outline
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells after the scan-flop swap
     - 9,295 um2
   * - Macros, 4 x 8.36 x 28.0 + 4 x 16.72 x 42.0
     - 3,745 um2
   * - Core at 48% starting utilization
     - 27,166 um2
   * - Core, 2:1, 432 rows of 0.27 um
     - 233.28 x 116.64 um
   * - Die, with a margin of 1.08 um
     - 235.44 x 118.80 um

Data flows west to east, as sketched below.

.. code-block:: text

    north           AHB pins, hclk, irq (centre)
   +------------------------------------------------------------------------+
   | lane 0 FE |EB0|  lane dp 0  |  jrx_ahb_regs, cdc  | trigger |CAP|ch|CAP| o |
   |-----------|   |EB1|---------|---------------------|         +---+--+---+ u |
   | lane 1 FE     |   | dp 1    |                     |                    | t |
   |-----------|EB2|-------------|      jrx_xbar       |  trigger, capture  | p |
   | lane 2 FE |   |  lane dp 2  |                     |  control           | u |
   |-----------|   |EB3|---------|                     |         +---+--+---+ t |
   | lane 3 FE     |   | dp 3    |                     |         |CAP|ch|CAP|   |
   +------------------------------------------------------------------------+
    west: rx pins by lane     south: core_clk (centre), resets, scan    east: smp_*, evt_*

Each lane has a horizontal slice of the west band, with its pins and rx_clk on
the west edge inside that slice. The buffer macros stand between the lane front
ends and the core, one in each slice, staggered in two columns (EB0 and EB2 at
46.0 um, EB1 and EB3 at 70.56 um from the core's west edge) in R0 with their
pins facing the front end. The crossbar takes the centre, below the register
file, which is fenced at the north centre. The capture macros sit in two pairs
at the north-east and south-east corners, flush with the north or south core
edge. Each pair faces a shared channel of 18.144 um (west macro MY, east macro
R0) that holds its capture logic, because a pin edge against a neighbour's
blockage has no access and rows under 14 um get no taps. The pairs stand 16.2 um
back from the east edge for a column of output registers, so the whole east
edge carries the stream ports. Every macro has a keep-out of 1.08 um.

11.2 Power
----------

The grid uses M1 and M2 rails and straps on M5, M6 and M7, with the block's
supply pins on its M7 straps. Static IR drop must stay within 3% per rail at SS
(18.9 mV of 0.63 V), with 2.5 mW for each fakeram_256x64 and 1.2 mW for each
fakeregfile_64x64 added to the workload's power. The binding load is a buffer
macro (8.5 mA in 8.4 x 28 um) whose current climbs to the M6 straps that cross
it and runs along them to the nearest M7 strap. M6 straps every 10.8 um dropped
42 mV there, every 5.4 um dropped 15 mV, and M7 straps every 10.8 um instead of
21.6 um brought that to 13 mV, which is kept for its margin. The macros get M5
straps every 2.16 um that reach their M4 supply pins. In a hierarchy the 3% would
be shared between the levels, since their drops add. This block is the only
level in its sign-off, so the whole 3% is its own.

11.3 Lane Input Clocking
------------------------

The lane inputs are timed from the rx_clkN edge at the pin (section 2), while
the registers that take the lane word see the clock one tree insertion later,
so every picosecond of that insertion is padded with hold cells on all 80
inputs of a lane. These registers and the two register ranks that copy them
(240 a lane) are therefore clocked from a branch of their own, a root buffer
on the clock port beside them and five leaf buffers, about one tree level
earlier than the rest of the lane. Every path out of the three ranks passes
the comma search or the shifter, which holds that much at FF. A branch that
would land more than 60 ps before the lane's latest register at SS takes a
weaker root, which keeps 20 ps of the 80 ps skew target for the routed wires.

11.4 Placement
--------------

The placement of release 1.3 is shown below with each unit's cells in a
colour of their own, the macros outlined and named and the pin groups
marked. scripts/placement_units.tcl gives every cell the unit of the named
registers that it feeds, so the units of the logic cells are estimates.

.. image:: placement.png
   :width: 560
   :alt: placement of astragal_jrx coloured by unit

The placement follows the data flow of section 11.1 in its main order. The
four lane front ends fill their west slices in lane order, the buffer logic
sits around the two buffer macro columns, the release logic lies between
the four read sides, the lane datapaths and gearboxes fill the lower
middle, the register file holds its fenced place at the north centre with
the crossing shadows around it, the crossbar takes the east middle, trigger
and capture fill the channels between the capture macros, and the output
registers form a column at the east edge. The lane datapaths lie on a
diagonal in the lower middle rather than in four slices, because the
register file and the crossing shadows take the north centre.

12 Sizes and Margins
====================

The main sizes are derived below.

.. list-table:: Derived sizes
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Core read rate
     - one 64-bit word a lane a core cycle of 0.909 ns
     - 70.4 Gb/s a lane
   * - Fastest lane payload
     - 64 bits every 1.818 ns
     - 35.2 Gb/s
   * - Buffer depth
     - one fakeregfile_64x64
     - 64 words
   * - Window
     - depth less 8 entries of headroom
     - 56 words
   * - Run limit
     - depth less the word above the limit and the words written before the write side sees the first read after a withdrawal, derived below
     - 57 words
   * - Deglitch
     - 256 lane words, 465 ns at 550 MHz
     - 256 words
   * - Watchdog
     - 128 core cycles, 116 ns, 64 lane words at 550 MHz
     - 128 cycles
   * - Drain
     - 256 sets x 4 macros, one macro a cycle
     - 1,024 cycles
   * - Release latency
     - pipeline of section 4.4
     - 7 cycles
   * - IR drop budget
     - 3% of 0.63 V at SS
     - 18.9 mV
   * - Lane input budget
     - 1,818 ps less 800 ps of input delay after the rx_clkN pin edge and 60 ps of uncertainty
     - 958 ps in the block
   * - Stream output budget
     - 909 ps less 450 ps of output delay and 30 ps of uncertainty
     - 429 ps in the block
   * - AHB budgets
     - 4,000 ps less 2,000 ps of input or output delay and 120 ps of uncertainty
     - 1,880 ps in the block

The run limit must withdraw the release before a write side can find its buffer
full, with core_clk at least 1.9 times every lane clock (2 at the rated clocks).
The derivation counts core cycles from the lane edge that writes the word that
brings a lane's occupancy to 58, one above the limit. The core's first
synchronizer stage takes the write pointer at the first core edge after that
lane edge, or at the next one when the change meets that edge and resolves late,
so in cycle 1 at the latest. The second stage, the binary copy and the occupancy
register follow in cycles 2 to 4, the limit flag in cycle 5, and run falls in
cycle 6. The read sides then follow their write pointers and read in cycle 7. A
read side whose head entry holds an anchor holds it in cycle 7 instead, is told
to skip it in cycle 8 and reads it in cycle 9. The write side's first stage
takes a read at the first lane edge after it, and the write two lane edges later
is the first to see it.

Lane edges come at least 1.9 core cycles apart, so at most 3 of them follow the
word at 58 within 6 or 7 cycles (5.7 < 6 and 7.6 > 7) and at most 4 within 9
cycles (9.5 > 9). The counts are the same at a ratio of 2. Behind a stopped lane
there are no lockstep reads, and the writes after the word at 58 see no read
until the third lane edge after the first following read. A write therefore
finds at most 60 words before run falls and 62 after it, or 63 when an anchor is
held. That write takes the last free entry, and the next write sees the read, so
no word is dropped. With a limit of 58 the anchor case drops a word, so 57 is
the largest limit at which none is dropped.

While lockstep reads continue, as when lanes drift apart, the registered
occupancy reads 57 at most. A write finds more words than that by the words that
the core has not yet counted and the reads that the write side has not yet seen.
The write side uses a read pointer taken two lane edges before the write, so the
reads of the last 3.8 core cycles are unseen. These reads follow the words of
the slowest lane, which come at least 1.9 cycles apart, so at most 3 fall on
four core edges and at most 2 on three. The core has not yet counted the words
written since its first stage sampled, three cycles before its last edge. A
write that comes 0.8 of a cycle or more after the last core edge leaves 2 such
words and three core edges for unseen reads, and an earlier write leaves one
word and four core edges. A write therefore finds at most 57 + 4 = 61 words, and
60 at a ratio of 2, where words and reads come at least 2 cycles apart. The same
holds in the two cycles in which the withdrawal acts, because the occupancy
first reads 58 in a cycle that counts a new word and makes no read. Lockstep
reads made before the withdrawal only lower the count after it, so a write then
finds at most 63 words, as behind a stopped lane.

The largest write-side fill (the write pointer less the synchronized read
pointer, at a write) that the elastic buffer unit testbench finds over the
phases of the lane clocks is given below. Its drifting lanes run 2% and 5%
apart.

.. list-table:: Largest write-side fill at the run limit of 57 (words of 64)
   :header-rows: 1

   * - Case
     - core_clk to lane clock
     - Released
     - After the withdrawal
   * - Stopped lane
     - 1.9
     - 60
     - 63
   * - Stopped lane
     - 2
     - 59
     - 63
   * - Drifting lanes
     - 1.9
     - 61
     - 62
   * - Drifting lanes
     - 2
     - 60
     - 62

These counts take the Gray buses as having no delay. The two buses of a lane add
their delays to the loop from the word at 58 to the first write that sees a
read. The anchor case keeps its last free entry while the two together take less
than half a core cycle at a ratio of 1.9 and less than one cycle at 2. The bus
limit of section 8.1 allows 1.6 ns for the two. At that limit the anchor case
can drop one word after the withdrawal (section 6.7), and every other case still
finds at most 63 words. The layout of release 1.3 takes at most 0.33 ns for the
two (run R26). A link is released at an occupancy of at most the window of 56
words, which then varies by one word at most, so the limit costs no skew that
the window admits.

The plan's estimate added up to about 51,600 synthesized and 58,000 placed cells
with two trigger stages. The first synthesis of the whole RTL gave 61,686
standard cells with two stages and 59,507 with one. The lane front ends
(19,136) and the crossbar (10,825) account for half, and the front ends are
about 4,800 cells a lane against 3,500 planned. TRIGGER_STAGES is set to 1, the
count nearest the planned size, and no function is cut. At the speed grade
of release 1.3 the same RTL synthesizes to 62,705 standard cells (10,882
registers), and the register polarity step leaves 62,548 for the layout. The
routed layout of release 1.3 holds 69,868 placed standard cells: 779 port
buffers, 2,612 hold cells (993 of them padding the lane inputs against the
rx_clk pin edge, after the early branch of section 11.3), 489 clock tree
cells and 8,361 inverters that restore the true value behind the kit's
QN-only scan flops (run R26). Release 1.2 held 69,364 at 1.0 GHz (run R19).
The planned size of the block is therefore about 69,900 placed cells. The
first estimate of about 50,000 placed cells in the requirements is a size
estimate and not a target.

13 Targets and How They Are Measured
====================================

Release 1.3 meets every target below at the speed grade of core_clk at
0.909 ns and each rx_clk at 1.818 ns: its ``make signoff`` from a fresh clone
(run R26) and its release bars (run R25) ended in SIGNOFF PASS. Release 1.2
(commit 650f3a2, run R19) met them at 1.0 GHz and was released open on two
goals of its own. Releases 1.0 (commit d58e10e, runs R11 and R12) and 1.1
(commit 8cdae2d, run R14) were signed off against the same targets. The
targets are listed below with the check that measures each.

.. list-table:: Targets
   :header-rows: 1

   * - Target
     - Measured by
   * - Setup and hold, func and shift, SS and FF
     - sign-off slack
   * - Gray bus delay at most 800 ps and spread at most 150 ps, flag reads at most 800 ps, SS and FF
     - own script on the routed design (per-bus table, ``check-gray``)
   * - core_clk and rx_clk skew at most 80 ps, insertion at most 350 ps
     - own script on the routed design (``check-clocks``)
   * - SLVT at most 35% of cells
     - own script on the final netlist (``check-slvt``)
   * - Release to first sample at most 8 cycles, identical on every run
     - testbench figure release_latency, sign-off goals
   * - Drain in 1,024 cycles
     - testbench figure drain_cycles, sign-off goal
   * - IR drop at most 3% per rail, at SS
     - sign-off ir (power corner SS)
   * - Size, planned at about 69,900 placed cells (first estimate about 50,000), not a target
     - placed-cell count of the routed layout, 69,868 in run R26 (section 12)
   * - Constant latency over lane skews up to 40 words and lane offsets up to 200 ppm
     - test=skew, and its sweep of random sessions outside CI (``make sweep``, table in runs/latency_sweep.csv), each with one common offset
   * - One sample set per lane word at 500 MHz less 200 ppm
     - testbench figure sample_sets_per_us of test=workload, at least 499, sign-off goal; the workload runs its lanes at 550 MHz (an offset of -90,909 ppm) and reads 550
   * - Lane inputs 0.8 ns after rx_clkN at the pin
     - sign-off slack, with rx_data timed from the rx_clk pin edge
   * - Die area of the frozen outline, at most 27,843 um2
     - sign-off goal die_area_um2
