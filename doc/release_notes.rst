.. ============================================================================
.. release_notes.rst : Astragal-JRX releases 1.0 to 1.6
.. ============================================================================

=================================
Astragal-JRX Release Notes
=================================

1 Release 1.6
=============

Release 1.6 is commit 5ee00f4, and it is signed off. It adds a test to the
top-level bench and a planted fault to the sign-off configuration. It
changes no RTL, constraint, script or view, so its layout is that of release
1.4 (section 3): ``make signoff`` from a fresh clone of 5ee00f4 rebuilt it
with a byte-equal DEF and ended in SIGNOFF PASS with 30 checks passed,
faults 10 of 10, every layout figure equal to R31's, and the own checks and
worst-path excerpt passed (R32, 1,321 s). The release bars were not run.

* The limits run releases with one lane at exactly the window. Lanes 0 and
  3 share one clock phase and word boundary, so at a release lane 0 holds
  its lead over lane 3 on top of what lane 3 holds. A probe session inside
  the deskew range reads lane 3's share, and a session with lane 0 ahead by
  the window less that share then brings lane 0 to exactly the window as
  the release comes due. A lane at the window is not over it (Specification,
  section 6.4), so the run requires a release there with lane 0 holding the
  window, and a lane error of lane 0 alone one word further. This is done at
  the largest window, 56 words, and at a window of 24 words.
* The planted fault window_edge_exclusive makes the release refuse a lane
  that holds exactly the window. The limits run fails on it, with a lane
  error in place of the release at both windows, and the sign-off faults
  check plants it.

The open and weaker points of release 1.4 (section 3.3) stand.

2 Release 1.5
=============

Release 1.5 is commit c1e4d7f, release 1.4 with corrected documents. It
changes no RTL, constraint, script or view, so its layout, sign-off (R31)
and CI figures are those of release 1.4 (section 3). The corrections are
given below.

* Clock rule (Specification, section 2.1, and Integration Notes, section 3).
  core_clk must be at least 1.999 times as fast as every lane clock (twice,
  less a 200 ppm lane offset) and at least three times as fast as hclk. The
  earlier rule allowed any core_clk faster than the lanes, while the stated
  deskew ranges were found at twice the lanes. The derivations of the run
  limit and the watchdog at 1.9 times (Specification, sections 6.7 and 12)
  still hold.
* Core reset row (Specification, section 2.3). No sample set is presented
  until the next release, and lane errors can be raised before the core
  apply, while the core runs the register reset values.
* Running disparity after a code group not in the table (Specification,
  section 4.1): the next group of non-zero disparity can count as bad too.
* Skew (Specification, section 6.6): a skew of S words means that the
  lanes' bit offsets differ by at most S words.
* Writes that meet an APPLY (Interface, section 8): only the registers that
  the APPLY write sends are refused.
* irq (Interface, section 5): registered from IRQSTAT & IRQEN, one hclk
  cycle late.
* A force that meets an advance of the trigger sequence (Interface,
  section 8): neither the set compared nor the set decided in that cycle
  advances the stage.

The README's weaker point on the E = 2 deskew range at 1.9 times the lanes
is gone, because the clock rule no longer allows that clock. The other open
and weaker points of release 1.4 (section 3.3) stand.

3 Release 1.4
=============

Release 1.4 is commit 8964960, and it is signed off. It repairs functional
faults of release 1.3 at the same speed grade (core_clk at 1.1 GHz, each
rx_clk at 550 MHz), outline, pins and abstract, in a new layout of the
mended RTL. ``make signoff`` from a fresh clone of 8964960 with an empty
build/ ended in SIGNOFF PASS with 30 checks passed, and the own checks and
the worst-path excerpt passed (R31). The release bars were not run. CI
passed on 8964960 in 904 s.

3.1 Changes
-----------

Release 1.4 repairs the functional faults of release 1.3 given below, at the
speed grade, outline, pins and abstract of release 1.3. Each repair has a
test that fails on the release 1.3 RTL and passes on release 1.4, in the
top-level runs where the ports reach the case and in a unit testbench where
they do not. The testbench and the reference model follow the corrected
CRC-12 and sync header layout.

.. list-table:: Faults repaired in release 1.4
   :header-rows: 1

   * - Fault of release 1.3
     - Repair
     - Test
   * - CRC-12 polynomial x^12 + x^11 + x^3 + x^2 + x + 1, so a JESD204C link marked block 14 of every multiblock in error
     - x^12 + x^9 + x^8 + x^3 + x^2 + x + 1 (Specification, section 3.4)
     - test=crc, clean links at E = 1, 2 and 6 and one injected error a session; jrx_lane_dp unit testbench
   * - EoEMB taken at sync header bit 25, which carries a command bit, so a link with zero commands never released
     - EoEMB at bit 22 and the command bits at their JESD204C places (Specification, section 3.3)
     - test=crc, commands zero, random and the opposite of EoEMB; jrx_lane_rx unit testbench
   * - A lane reset while released left a stale or partial word of that lane, unmarked, in the set read as the hold began
     - The read side stops one cycle after its hold begins, so the lockstep read of that cycle takes the lane's true next word (Specification, section 6.7)
     - test=resets, lane resets of 4 to 12 lane cycles on a released 64b/66b link, every set checked lane by lane
   * - Runs of /F/ in data phase at F = 1 with scrambling stepped the shifter
     - Only /K/ counts toward the ILAS start, in every state (Specification, section 4.1)
     - test=f8b10b, runs of 20 to 31 /F/; jrx_lane_rx unit testbench
   * - 24 /K/ after random line bits did not always align
     - A word of eight /K/ at another phase realigns in every state, so 23 /K/ or more align whatever came before (Specification, section 4.1)
     - test=f8b10b, exactly 24 /K/ after random bits; jrx_lane_rx unit testbench with false commas planted
   * - The run limit of 62 let a buffer drop a word while released
     - Run limit of 57, derived from the synchronizer lags (Specification, section 12)
     - test=lane_drift; jrx_ebuf unit testbench, stopped and drifting lanes at core-to-lane ratios of 1.9 and 2
   * - After a core reset the catch-up stepped over the entry before an anchor, so the first set was descrambled with the wrong history
     - No catch-up after a core reset, and no anchor is held before a word has been read since (Specification, sections 5.1 and 6.2)
     - test=resets, core resets at deglitch 0 to 64; jrx_ebuf unit testbench
   * - A core reset cleared the read pointers, so write sides dropped words and the next 8b/10b initialization could be missed
     - A core reset clears neither pointer, and the read pointer steps toward the write pointer during the reset (Specification, section 6.2)
     - test=resets, core resets with the next initialization 0 to 90 cycles after APPLY reads 0; jrx_ebuf unit testbench
   * - A core APPLY answered OKAY as a core reset ended was lost, and so was a CMD
     - The core apply and the command toggles are kept through the reset exchange and sent when it ends (Interface, sections 4 and 8)
     - test=toggles, writes around the end of a short core reset; jrx_regs unit testbench
   * - A lane reset loaded the LINK reset value into that lane's shadow, so an initialization right after it decoded with F = 2 and K = 32
     - The lane shadow keeps its value through a lane reset (Interface, section 7)
     - test=toggles, F = 2 and K = 30 with the initialization 0 to 2 core cycles after the reset; jrx_regs unit testbench

The work found three more faults of the same causes, which release 1.4
repairs too. They are given below.

.. list-table:: Further faults repaired in release 1.4
   :header-rows: 1

   * - Fault of release 1.3
     - Repair
     - Test
   * - A lane apply written just as a short lane reset began could end as done before the lane took it, because the disturbed acknowledge arrives after the reset level
     - The sender waits three cycles for the acknowledge to settle after a reset exchange
     - jrx_regs unit testbench, lane applies 0 to 7 hclk cycles into lane resets of 4 to 8 lane cycles
   * - A status read just after a short core reset could be answered OKAY with the word of the read before the reset
     - The status read handshake waits the same three cycles (Interface, section 4)
     - jrx_regs unit testbench, status reads 0 to 15 hclk cycles after the fall of core resets of 4 to 8 cycles
   * - In 64b/66b an extended-multiblock start written first after a lane reset could be held as an anchor with the history of the old stream
     - No anchor is held before a word has been read since a lane reset either (Specification, section 6.2)
     - jrx_ebuf unit testbench, 24 lane resets with the first word written an anchor

The documents changed with the repairs: the specification's sync header
table, CRC-12 polynomial, ILAS start rule, buffer and release sections, run
limit derivation and reset table, the interface's sections on refused
writes, applies and requests that meet, and the integration notes' reset
table. The two Murphi models follow the mended buffer and release logic
(Lane Alignment and Release: Model Checks). The crossing entry of the Gray
pointers in the sign-off configuration states what the buffers now do.

3.2 Figures and Runs
--------------------

The layouts of the mended RTL and a first judgment of them are recorded in
R30, and the release run in R31, whose figures the README's tables give.
Against release 1.3 the worst setup slack at func SS stays at +65.0 ps, the
worst hold at FF is +14.9 ps, the placed cells rise from 69,868 to 70,034,
the standard-cell area from 9,962.1 to 10,044.6 um2 and the power at the
workload from 66.58 to 67.32 mW, within the grade's goal of 67.5 mW by
0.18 mW. The rise in power lies in the logic (8.12 to 8.77 mW). The mutants
check caught 29 of 30 and 18 of 20 after three top-level tests were added
for survivors of the new text. ``make sweep SESSIONS=1000`` on the release
1.4 RTL gave a release latency of 7 cycles in all 1,000 sessions.

3.3 Open and Weaker Points
--------------------------

DRC of the whole die ran on release 1.4's layout only in the default draw of
R31 (58 of 288 windows), and stays open in tb/pending. A lane clock stop
shorter than the watchdog count goes undetected and can lead to a release on
anchors of different extended multiblocks, as the Specification, section
6.7, states. A CMD sent just as a core reset begins can be lost. The run
limit's last free entry after a withdrawal behind a stopped lane holds only
while a lane's two Gray buses take less than half a core cycle together
(271.0 ps here). No testbench run resets a lane during a core reset. The
stated E = 2 deskew range was found at the rated clock ratio. Mutant 23
survives. The README lists these with the weaker points kept from release
1.3.

4 Release 1.3
=============

Release 1.3 is commit 7309655, and it is signed off. It is a faster speed
grade of release 1.2, with core_clk at 1.1 GHz (0.909 ns) and each rx_clk at
550 MHz (1.818 ns), so that lanes may run 10% faster while the core still
takes twice the fastest lane's payload. hclk and scan shift are unchanged.
The function, the ports, the outline, the pins and the abstract are those of
release 1.2. Sign-off holds each period as the longest allowed, and no path
is multicycle or launched on a falling edge, so the layout also meets the
1.0 GHz grade and replaces release 1.2 as a drop-in at either grade. No
separate sign-off ran at the 1.0 GHz periods.

``make signoff`` from a fresh clone of 7309655 with an empty build/ ended in
SIGNOFF PASS with 30 checks passed (R26), and the release bars on the same
layout ended in SIGNOFF PASS with 31 checks passed, all eleven planted faults
caught and the record 20 of 20 (R25). The commits after 7309655 change run
records, documents, tool notes, the seed list of ``make drc-seeds`` and the
clock check's bad input of ``make check-cases``, and none of them changes
what ``make signoff`` builds or judges.

4.1 Changes
-----------

Release 1.3 keeps the RTL, testbench, reference model and TRIGGER_STAGES of
release 1.2, and the locked testbench and model still hold. The changes are
listed below.

* Constraints (R22). The func SDC takes each period from one setting
  (core_clk 909 ps, each rx_clk 1,818 ps, hclk 4,000 ps), and the
  uncertainties stay at 30, 60 and 120 ps setup and 10 ps hold, above 3% of
  the grade's periods. The port budgets are unchanged, so the stream outputs
  keep 429 ps of a core cycle after their 450 ps of output delay. design.json
  states the grade's periods, and the power workload runs the lanes at
  -90,909 ppm (1,818.2 ps) with the core at 0.909 ns, so both clocks of the
  workload are at the grade and sign-off's bench check sees every stated
  period applied.
* Post-route repair (R23). A stage of the main flow, 9_repair, reads the
  routed layout with each corner's extracted parasitics, repairs setup (20 ps
  margin) and hold (11 ps), routes again only the nets whose pins, cells or
  places changed (921 in release 1.3) and extracts again. It added 453 hold
  cells. The finish is now 10_finish.
* Threshold voltage recovery at global route at 10% and 6% of the core
  period (91 and 55 ps, from 100 and 60 ps), which returns 1,111 cells to
  RVT.
* The hand-off SDC and Liberty views are rebuilt from the 1.3 layout at the
  grade's periods, with new reference registers for the port budgets
  (Integration Notes, section 4). The abstract is the same file.
* The goals of the sign-off configuration are the grade's periods, at most
  71,500 placed cells, at most 10,150 um2 of standard cells and at most
  67.5 mW at the workload. The cell and area bounds are release 1.2's
  figures plus 3%. The power bound is the part of release 1.2's power that
  scales with the clocks, times 1.1, with leakage and the fixed macro
  figures added, plus 1.1 mW for faster cells.

The release 1.2 flow at the grade's clocks already met timing at global
route (+39.3 ps, no endpoint of any clock below +20 ps, R22), because its own
timing repair kept the critical cones fast. The later closure steps of the
plan (placement for the crossbar buses, clock latency on purpose, an RTL
change) therefore had no path to answer and were not taken.

4.2 Figures
-----------

The release's figures against release 1.2 are given below.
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
   * - LVT, SLVT cells (SLVT share)
     - 750, 132 (0.2%)
     - 865, 102 (0.1%)
   * - core_clk skew and insertion, SS
     - 23.2 ps, 207.7 ps
     - 31.5 ps, 205.5 ps
   * - rx_clk skew, worst lane, SS
     - 59.7 ps
     - 54.7 ps
   * - Gray bit and spread, worst at SS
     - 170.8 ps, 27.8 ps
     - 185.6 ps, 23.9 ps
   * - Flag read, worst at SS
     - 468.1 ps
     - 464.5 ps
   * - Static IR drop (estimate)
     - 1.25%
     - 1.22%

The whole sign-off of R26 passed 30 checks: setup, hold, electrical, clocks,
crossings, structure, DRC (the sampled windows), LVS, IR, gatesim, bench,
coverage, mutants, equivalence to the synthesized netlist and to the RTL,
the goals and the committed views among them. The project's own checks
(``make checks``: Gray table, clocks, SLVT share, scan shift through all 16
chains, four-state reset simulation) and the worst-path excerpt pass on the
same layout, and each was seen to fail on a bad input (``make check-cases``).
On this layout the clock case's extra load of 150 fF left the skew at
79.9 ps, under the 80 ps limit, so the load was doubled to 300 fF, and then
every bad input was caught (R26). The mutants check caught 26 of 30, the same
four survivors as in release 1.2.

4.3 Runs
--------

The runs behind the release are listed below. Each is recorded in runs/.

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
     - the drc check alone with further seeds on the 1.3 layout: 140 draws
       read, 34 seeds chosen, the first seven run whole
     - each run passing; with the release bars' run 220 of 288 windows checked
   * - R28
     - ``make release-build RELEASE=1.2``
     - every view of 650f3a2 equal; netlists, DEF and SPEF byte-equal to
       the release build
   * - R29
     - the drc check alone on the 1.3 layout: 122 further draws read, the
       default seed and 45 of the 46 chosen seeds run whole
     - each run passing; 278 of 288 windows checked, 1 on chosen seed 243
       not run, 9 drawn by no seed

4.4 Worst Paths
---------------

The worst paths of the released layout are excerpted in runs/worst_paths.rst
(generated by ``make worst-paths`` inside ``make signoff``). The worst setup
path of core_clk runs from lane 3's buffer read data (``rd_data[4]``) into
the CRC of its lane datapath (``crc_running[11]``), +65.0 ps at func SS, set
by its 11 stages of logic over 38 um (6 ps of wire). Release 1.2's worst
path, the release enable from one lane's ``has_data`` to another lane's
``head_flags``, keeps its faster cells at the grade and is no longer the
worst. Every other clock has 500 ps or more. The tightest three are hold
paths at FF, given below with the next change for each.

.. list-table:: Tightest paths
   :header-rows: 1

   * - Path
     - Slack
     - What limits it
     - Next change
   * - ``g_lane[3].u_ebuf.rd_data[4]`` to ``rd_data[6]`` SI, scan link, hold at FF, both modes
     - +14.7 ps
     - a direct wire of 2 um with no skew
     - a hold margin for scan links above the repair's 11 ps
   * - ``haddr[11]`` to ``u_ahb_regs.data_word[9]``, AHB input at the clock edge, hold at FF
     - +14.8 ps
     - 3 stages over 7 um against the mean hclk arrival
     - none needed; the budget's early edge is the clock edge
   * - ``g_lane[0].u_lane_rx.wr_data[46]`` to ``wr_data[37]`` SI, scan link, hold at FF
     - +15.6 ps
     - a direct 1 um wire with 1 ps of skew
     - the same scan-link hold margin

The lane input registers of each lane sit on their early branch at about
51 ps of clock latency at FF against 71 ps or more for the rest of the lane
(paths 11 and 12 of the excerpt), and no lane input path is among the worst
hold paths.

4.5 DRC of the Whole Die
------------------------

Sign-off DRC checks a draw of 58 of the die's 288 windows, a fifth of them,
and the draw depends on the layout as well as the seed. On the release 1.3
layout the draws of the default seed and seeds 1 to 139 reach 267 windows
(R27), and the scans of seeds 140 to 261 drew 12 more (R29). The default
seed and 45 of the 46 seeds chosen from them (``DRC_SEEDS``) were each run
whole, and every run passed. Together they checked 278 of the 288 windows
(``make drc-windows``, which fails while a window is unchecked, 46 of 46
runs usable, R29). Seed 243, chosen last for the one window that it alone
draws, was not run, because its run could not have ended before this
hand-off was landed.

The other nine windows were drawn by none of the 261 seeds. The draw takes
a window the more often the more logic cells it holds: in the scans of R29
a window of 400 to 499 logic cells was drawn by about one seed in three, and
a window with none by about one in a hundred. None of the nine holds more
than eight logic cells: five lie over the capture memories, one over lane
0's buffer memory, one partly over a capture memory, and two are mostly
fill on the die's east side. Further seeds would draw them at about that
rate; each window checked costs one more whole run of about 45 minutes at
two cores.

4.6 Integration
---------------

For integration, the clocks are those of the grade (Integration Notes,
section 3), the committed constraint and timing views are at the grade's
periods, and their port budgets count from new reference registers (section
4). The abstract is unchanged.

4.7 Open and Weaker Points
--------------------------

The points below are open or weaker in release 1.3.

* DRC of the whole die: 278 of the 288 windows were checked on the release
  1.3 layout, each run passing; one more is drawn by chosen seed 243, which
  was not run, and the other nine, seven of them over a macro, were drawn
  by none of the 261 seeds scanned (tb/pending, R29).
* The hold repair pads endpoints that meet its margin narrowly, so the block
  holds 2,612 hold cells against 1,965 in release 1.2. Lane 3 takes 336 of
  the 993 on the lane inputs against 217 to 220 for the others, because its
  tree reaches its latest register 35 to 47 ps later at SS (173.2 ps of
  insertion). rx_clk3's skew is 54.7 ps at SS, within the 80 ps target, and
  its setup slack of +505.1 ps is the least of the lanes.
* The register polarity step complements 125 registers. The proof of
  sign-off paired no complemented register without a reset, so the other
  candidates keep their polarity (R16).
* CI's equivalence step proves the placed netlist in two steps (the polarity
  step's netlist against the RTL, then the placed netlist against that one
  register by register), because one free match of the placed netlist
  against the RTL gave no answer (R19).
* Sign-off's rtl check proves all but 47 of 33,891 compare points, the CRC
  registers of the lane datapaths, which rest on 20,000 random cycles, as in
  release 1.2.
* The deskew range with every lane on its own random phase and word boundary
  is one word below the range that the limits run measures at E = 2 and 3, so
  the stated ranges are 26 and 42 words (review finding A7). The requirement
  of 40 words is met from the ILAS in 8b/10b and at E of 3 or more in
  64b/66b, and not at E = 1 or 2.
* The macros have typical-only views, so their paths, power and IR drop are
  estimates. Their fixed figures of the limits (14.8 mW) do not scale with
  the clock.
* Four mutant survivors (0, 1, 23 and 27) are caught by unit testbenches
  only, which the mutants check does not count (Design Review, section 5).
  They are the same at the grade's clock ratio.

5 Release 1.2
=============

Release 1.2 is commit 650f3a2. It has the function of release 1.1 in a new
implementation at the same outline, pins, pin order and macro places, with
area and power recovered. It was released as open: its ``make signoff`` from a
fresh clone (R19) passed every check but the goals, which failed only on two
goals of its own, and every own check passed. Release 1.3 does not carry
those goals, because its job is speed, so their rows left tb/pending when its
configuration's goals changed. They stay recorded as missed in this section.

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
4).

The two goals that release 1.2 missed are recorded below with their best
figures, the three attempts at each and what limits them.

.. list-table:: Goals that release 1.2 missed
   :header-rows: 1

   * - Goal
     - Best figure (R19)
     - Attempts
     - What limits it
   * - placed cells, at most 65,000
     - 69,364 (release 1.1: 70,869)
     - register polarity (R16), the lane input registers on an early clock branch (R18), tie sharing with the macro clock and tree skew trials (R18)
     - 10,882 registers with 8,287 inverters behind QN, of which the released cell set's twins can absorb few and the proof pairs only those of registers with a reset; about 1,170 hold cells at the macro inputs and scan links
   * - standard-cell area, at most 9,800 um2
     - 9,857.7 um2 (release 1.1: 9,980.1)
     - the same three, and the router's own power recovery, which changed no cell (R18)
     - the scan flops are 40% of the cell area, and synthesis maps the logic at the smallest sizes already

DRC of the whole die on the release 1.2 layout reached 235 of the 288
windows, each run passing: the release sign-off run and 13 chosen seeds,
with 20 windows left on chosen seeds that were not run and 33 drawn by none
of seeds 1 to 79 (R21). ``make release-build RELEASE=1.2`` rebuilt release
1.2 from its commit with its five views byte-equal to those it committed,
and with netlists, DEF and SPEF byte-equal and the GDS layout-equal to the
release sign-off build (R28).

``make release-build RELEASE=1.0`` (commit d58e10e), ``RELEASE=1.1`` (commit
8cdae2d) or ``RELEASE=1.2`` (commit 650f3a2) checks the commit out into
build/releases/, runs that commit's own targets for the GDS and hand-off
views (for 1.1 also its ECO targets on the routed 1.0 database), and
compares the built views with those the commit holds. All three rebuilt with
every view equal, and with netlists, DEF and SPEF byte-equal and GDS
layout-equal to the earlier builds of the same commits (R17, R28). Their
sign-off is not repeated, because the sign-off lock now holds the 1.1
testbench, which the 1.0 sources do not match, and the grade's constraints
and goals are not theirs. The sign-off of release 1.0 rests on R11 and R12,
that of release 1.1 on R14, and release 1.2's open verdict on R19 and R20.

The points below are open or weaker in release 1.2.

* The goals of at most 65,000 placed cells and 9,800 um2 of cells are missed
  after three attempts each (tb/pending, R16, R18, R19).
* Only registers with a reset are complemented, because the proof paired no
  complemented register without one (R16).
* The worst hold slack at FF is +10.2 ps, 1.2 ps less than release 1.1's.
* CI proves the placed netlist against the RTL in two steps, because the one
  free match of the placed netlist gave no answer.
* DRC of the whole die: 235 of the 288 windows were checked on the release
  1.2 layout, each run passing; 20 wait on chosen seeds that were not run
  and 33 were drawn by no seed scanned (R21).

6 Release 1.1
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
1.0 in section 10.

* The release bars (``--release``) were not run on the ECO configuration.
* No endpoint failed after the ECO's incremental route, so its repair step,
  which adds new cells only, has not acted on a real miss.
* The gearbox store meets the last ILAS word with four pairs held only in the
  gearbox unit testbench, because at the specification's lane rates the
  top-level bench cannot reach that phase.
* The frozen check takes no exception for the fill, which it does not count
  as a change, so the fill is not listed there as the ECO review planned
  (Design Review, section 7).

7 Release 1.0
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

8 What Is Delivered in Release 1.0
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

9 What Is Closed in Release 1.0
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

10 What Stays Open in Release 1.0
=================================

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
