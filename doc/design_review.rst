.. ============================================================================
.. design_review.rst : findings of the plan reviews and their cover
.. ============================================================================

=========================================
Astragal-JRX Lane Engine: Design Review
=========================================

1 Findings of the First Review
==============================

The plan was reviewed from the requirements and the plan alone, before any
design work, by working concrete cases through it. The findings, their fixes and
the runs that cover them are listed below. Testbench runs are named by their
plusarg (``+test=NAME``), and unit testbenches by their unit.

.. list-table:: First review
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - F = 2, K = 16 (4 words) and lane 3 ten words late. Releasing each lane at its own multiframe start pairs different multiframes.
     - The anchor is the ILAS start in 8b/10b and the start of an extended multiblock in 64b/66b. The deskew range of every configuration is stated (Specification, section 6.6).
     - test=skew (0 to 40 words from the ILAS and at E = 3), test=limits (E = 1 at 11 words, E = 3 at 43, 8b/10b at 53)
   * - R2
     - high
     - A 256-cycle deglitch is 128 words against a 64-entry buffer, so the anchor is overwritten before release and the ILAS is never captured.
     - Read sides follow and hold at the anchor. The 8b/10b release does not wait for the deglitch (S2).
     - test=limits (code group synchronization 10 words past the deglitch, and 100 words, past the window)
   * - R3
     - high
     - The ILAS /R/ lands on any octet of a word, so slots are shifted by whole octets.
     - The front end steps its shifter in code groups to put the anchor at octet 0.
     - every run (a random PHY word boundary on every lane), jrx_lane_rx unit testbench, planted fault octet_step_off
   * - R4
     - high
     - The descramblers start cold at release, so the first sample set is wrong.
     - The read side passes every word before the anchor to the descrambler history.
     - the first set of every release is compared with the reference model, scrambled in test=workload, test=skew, test=f8b10b and test=limits, planted fault descrambler_cold
   * - R5
     - high
     - A reset on one side of a toggle fires a phantom apply or arm.
     - The receiver sees the sender's reset and issues nothing during it and its guard.
     - test=toggles, jrx_regs unit testbench, planted fault toggle_guard_off
   * - R6
     - high
     - A synchronizer on hresetn loses the first AHB access.
     - hresetn is used without a synchronizer.
     - test=resets (write in the first cycle after hresetn rises, read back)
   * - R7
     - medium
     - A stopped lane clock leaves the link frozen as locked.
     - Watchdog, lane error, and a restart request held until the lane acknowledges.
     - test=lane_stop, jrx_ebuf unit testbench
   * - R8
     - medium
     - Independent 200 ppm lane offsets overflow a buffer silently.
     - Lanes are frequency-locked, and the occupancy limit raises a lane error.
     - test=skew and test=workload (one common offset), test=lane_drift (independent offsets, lane error)
   * - R9
     - high
     - The cell estimate was mis-added and the outline too small.
     - Estimate corrected, TRIGGER_STAGES set from the first synthesis (one stage, 59,507 cells), planned size corrected (Specification, section 12), outline from the area after the scan swap.
     - synthesis cell report by unit (run R1), the placed-cell count of the one-stage layout (runs R6 and R11)
   * - R10
     - high
     - Capture macros side by side have no pin access, and there is no room for the east pins.
     - Each pair faces a shared channel of 18.144 um and stands 16.2 um back from the east edge.
     - floorplan check (``check-floorplan``, in CI), global routing without overflow
   * - R11
     - medium
     - IR drop judged at TT passes where SS fails.
     - Power corner SS in the locked limits.
     - sign-off ir

The minor notes adopted with the first review are these: a reset that reaches
another domain travels as a level held until seen, read pointers only ever
increment, the deglitch counts lane words, F = 3 or 6 in 64b/66b needs E = 3,
the CRC-12 taps the scrambled side, the release reaches the macro pins within
cycle 0, and the crossbar shares the north centre with the register file.

2 Findings of the Second Review
===============================

A second reading of the plan against the requirements gave the cases below.

.. list-table:: Second review
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - 64b/66b at E = 1, lane 0 ten words early, alignment starting five words after lane 0's anchor. Lane 0 holds the next anchor and every release condition holds, one multiblock off.
     - Release only when occupancies differ by less than 16 x E - 3 words. Lanes holding the older anchor move to their next one.
     - test=limits (lane 0 early by 10 at E = 1, three deglitch settings), jrx_ebuf unit testbench, protocol model run read_e1, planted fault anchor_pairing_off
   * - S2
     - high
     - Code group synchronization of 100 words. The ILAS anchor is held, the buffers pass 56 words before the 256-word deglitch ends, and no second ILAS comes.
     - In 8b/10b release as soon as all four hold the ILAS anchor. A lock loss after release is a lane error.
     - test=limits (code group synchronization of 100 words), planted fault release_waits_deglitch
   * - S3
     - high
     - F = 6, E = 3, 20 words held at release. Forty back-to-back reads give the gearbox 320 octets for 240 octets of beats.
     - For F = 3 and 6 the read control skips one cycle after three reads, on all lanes.
     - test=gearbox (F = 3 and 6 at E = 3, lanes 1 to 3 20 words late), the gearbox store assertion in every run, planted fault gearbox_unthrottled
   * - S4
     - high
     - The toggle arrives a core cycle before the sender's reset level, so the core applies the defaults after an hclk reset.
     - The request path is two flops longer than the reset-level path in every receiver.
     - jrx_regs unit testbench, sign-off crossing check (request and acknowledge toggles held to four stages), planted faults request_path_short and request_path_short_crossings. test=toggles exercises the path but passes without the two extra flops.
   * - S5
     - high
     - Lane input hold is judged against a clock delay that the PHY does not have, since the PHY launches rx_data at the rx_clk pin.
     - The constraints time rx_data from the rx_clk pin edge with the tree on the capture side only, in the layout flow and in sign-off, so hold repair pads the lane inputs.
     - sign-off slack and clocks checks at SS and FF (the locked limits judge rx_data against the pin edge)
   * - S6
     - medium
     - Lane configuration torn or lost at slow lane clocks because an apply has no acknowledge.
     - Lane configuration by request and acknowledge with a pending bit, and writes refused while pending.
     - test=toggles (25 MHz lane), test=ahb (apply pending on a stopped lane), planted fault lane_link_unrefused

3 Findings of the Protocol Model
================================

The lane alignment and release protocol was model-checked before the buffer and
release RTL was final. Each counterexample became a case for the top-level
testbench (Astragal-JRX Lane Alignment and Release: Model Checks, sections 5
and 7). The cases are listed below.

.. list-table:: Protocol model
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high
     - E = 2, one lane 25 words late, alignment starting just after the early lanes' anchor. A window restart that frees every held lane repeats for ever as the late lane's old anchor passes the window when the early lanes reach their next one.
     - Only a lane over the window lets its periodic anchor go, with no lane error.
     - No testbench run at E = 2. Only the protocol model run read_e2 covers it, at quarter scale.
   * - P2
     - high
     - 8b/10b, one lane 48 to 60 words late. The occupancy pipeline is three cycles old at the decision, so lanes were released 1 to 2 words above the window.
     - The release also tests the window on the occupancy registered in the buffers. An ILAS over the window counts a lane error and every lane lets go.
     - jrx_ebuf unit testbench (window edge, 48 to 60 words), test=limits (lane 0 48 to 60 words ahead of the latest lane, and at windows of 56 and 24 words lane 0 at exactly the window, which must release, and one word over it, which must end in a lane error), planted fault window_edge_exclusive
   * - P3
     - high
     - E = 1, lane 0 ten words early, alignment starting five words after lane 0's anchor. The window test saw a lane whose skip was already on its way and restarted it from stale occupancy.
     - A lane with a skip pending is left out of the window test.
     - test=limits (lane 0 early by 10 at E = 1), jrx_ebuf unit testbench
   * - P4
     - medium
     - E = 1, one lane 11 to 13 words late. Synchronizer and phase uncertainty spread the occupancy of lanes on one anchor by up to 2 words, so a skew near the pairing bound is skipped for ever.
     - The deskew range is stated as measured (A4).
     - test=limits (E = 1 at 11 words, lane 3 late, twice with new lane phases), jrx_ebuf unit testbench (each lane late in turn)
   * - P5
     - high
     - core_rst_n low for 4 cycles after release, with a slow lane. A late acknowledge of the core's old reset request closed a new one, and the lane cleared its write pointer after the core had resumed reading.
     - A core reset never reaches the write sides (A1). A core reset clears neither pointer, and the read pointer steps toward the write pointer only during the reset, so the write pointer sample is always real.
     - test=resets (core_rst_n low for 40 cycles in traffic), test=toggles (8 cycles), jrx_ebuf unit testbench, protocol model run messages_core_reset
   * - P6
     - high
     - rx_rstN_n low twice, the second before the first was acknowledged. The core's read pointer stayed at 0 while the lane's write pointer did not.
     - The lane reset clears the write pointer itself, and the lane holds its reset level until the core has acknowledged it. The core's answer to a lane reset, and the lane's view of that answer, reset to clear.
     - No testbench run resets one lane twice. Only the protocol model's message model covers it.
   * - P7
     - medium
     - rx_clk2 stopped for 1.5 us after release. The restart request must outlast the stopped clock, and a request made just after a core reset must not take a stale acknowledge as its answer.
     - The request is held until the lane acknowledges, and a new request first waits for the last acknowledge to fall. The core's view of the acknowledge reads as set during a core reset.
     - test=lane_stop (rx_clk2 stopped in traffic and restarted), jrx_ebuf unit testbench, protocol model run messages_clock_stop
   * - P8
     - low
     - core_rst_n low while a restart request waits on a stopped lane. The late acknowledge of that request can close the next one.
     - None. A restart can be repeated without harm, and the watchdog asks again while the lane does not move.
     - No testbench run covers it.

4 Architecture Changes Since the Plan
=====================================

The changes below were made to the plan's architecture during design, each for
the failing case given, and were reviewed in the same way.

.. list-table:: Architecture changes
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - A1
     - high
     - The plan resets the buffers' write sides with the core. A slow or stopped lane clock sees the core reset level late and clears its write pointer after the read side has moved on, so the core reads entries that were never written.
     - A core reset never reaches a write side, and it clears neither pointer. During the reset the read pointer steps one entry a cycle, without reading, until it is within one entry of the write pointer, and afterwards the read side follows and reads every word (Specification, section 6.2).
     - test=resets, test=toggles, jrx_ebuf unit testbench (core reset in mid traffic), protocol model run messages_core_reset
   * - A2
     - medium
     - The plan's sticky overflow flag. A word dropped while the read side follows or catches up would be read with no sign, or would end a later release.
     - No sticky overflow. The next word written carries a gap mark and is read as an error word, and as a lane error once released.
     - jrx_ebuf unit testbench (a lane faster than the core, every dropped run marked). jrx_ebuf unit testbench (full buffers behind a stopped lane, a lane paused just short of the watchdog, independent offsets, and a sweep of stopped and drifting lanes at core-to-lane ratios of 1.9 and 2 over lane phases) requires that the run limit of 57 acts before any word is dropped, and test=lane_drift checks every set after the lane error.
   * - A3
     - high
     - A window within about 4 words of the buffer depth lets a held lane fill its buffer before the window acts. A word dropped behind the held anchor makes that lane's occupancy short by an anchor period, and pairing releases it a multiblock off.
     - The window is at most 56 words, and larger settings act as 56.
     - No testbench run sets the window above 56. Only the protocol model runs cover it, at quarter scale.
   * - A4
     - medium
     - The plan's deskew range of about 14 words at E = 1 (16 x E - 3). Lanes at the pairing bound are skipped for ever (P4).
     - Stated range 16 x E - 5 up to E = 3, and 51 words from the ILAS, one word inside the measured range.
     - test=limits (E = 1 at 11 words, E = 3 at 43), jrx_ebuf unit testbench
   * - A5
     - medium
     - The plan's watchdog acts only after release. A lane clock that stops before release, with the lane's lock flop at 1, leaves the link waiting for an anchor that never comes.
     - The watchdog also acts before release, with a lane error and a restart request.
     - No testbench run stops a lane clock before release.
   * - A6
     - medium
     - A lane or core reset returns that domain's shadows to the register reset values, which the plan does not state. After a lane reset at F = 1, the lane replaces /F/ as for F = 2 and the sets after the ILAS are wrong.
     - A lane shadow keeps its value through a lane reset, and when the reset ends the register file sends that lane the LINK of the last lane apply again (Interface, section 7). After a core reset software applies the core again (Integration Notes, section 9).
     - test=resets (each lane reset alone in traffic at F = 4, K = 16, scrambled, with no lane apply written afterwards), jrx_regs unit testbench
   * - A7
     - medium
     - E = 2 at 27 words and E = 3 at 43 words, the ranges stated from A4, with every lane on its own random clock phase and word boundary. 19 of 714 sessions at E = 2 and 55 of 731 at E = 3 did not release within 20 us, with no lane error. The ranges had been measured with the extreme lanes on one phase and boundary.
     - None in the RTL. The stated range is one word lower at E = 2 and E = 3, 26 and 42 words (Specification, section 6.6).
     - test=skew with +sessions=1000 (make sweep, every lane random, skews up to the stated range of each configuration), test=skew with +skew_inside=0, 1 and 2 for the counts at and below the range (make sweep with EXTRA_PLUSARGS, 1,500 sessions at SEED=1 and, for 0 and 1, 3,000 more at SEED=2)
   * - A8
     - low
     - 8b/10b at F = 3 with an odd K (F = 3, K = 11). The ILAS of 12 x K octets ends in the middle of a lane word, so sample set 2K holds only data but is built from a word that holds ILAS octets. The RTL marks it ILAS (``smp_tuser[5]``), as the datapath section of the specification states, while the interface table and the reference model marked only sets holding ILAS octets. No run drew an odd F x K.
     - None in the RTL of release 1.0, whose interface table and reference model follow the specification's rule. Release 1.1 carries the ILAS flag per half word into the gearbox and marks only sets that hold ILAS octets, as an ECO on the 1.0 layout (section 7).
     - 1.0: make sweep (odd F x K drawn in 8b/10b, 51 sessions at F = 3 with an odd K in the committed table), test=skew with +sweep_f=3 +sweep_k=11. 1.1: test=ilas_end and test=gearbox, make eco-case of commit 8cdae2d (fails on the 1.0 RTL at set 14), planted fault ilas_mark_word; 1.2: the same runs on the folded sources

5 Mutant Survivors
==================

The sign-off mutants check counts only the top-level runs, so a mutant that a
unit testbench kills still survives there. On the mended RTL of release 1.4
(commit 2ac15fc) the check first caught 24 of its 30 mutants over all modules
and 18 of its 20 in control logic. The status read change then moved the draw
at mutant 14, which on commit cf736ed is a stage of an echo synchronizer and is
caught by test=lane_stop. The runs extended in commits 89d5967, 5ac1ea5 and
20be0b4 catch mutants 19, 1, 27 and 0. On the release commit (R31) the check
catches 29 of 30 and 18 of 20, and mutants 23, 108 and 110 survive. The
survivors of the earlier releases' draws that are still drawn (mutants 90, 97
and 101) are caught by test=ahb, test=events and test=resets.

Each survivor of the release 1.4 draw is listed below with its effect and what
covers it. A unit testbench result was shown by running that testbench on a
scratch copy of the RTL with the mutant put in by hand.

.. list-table:: Mutant survivors
   :header-rows: 1

   * - Mutant
     - Effect
     - Test added
     - Result
   * - 0, ``jrx_lane_8b10b.sv`` line 472, ``cgs != CS_INIT`` stuck at 1 in ``locked`` of lane 1
     - Lock is high for one lane cycle when the shifter steps back before code group synchronization.
     - test=events: all four lanes are reset onto runs of 22 and 18 /K/ that start on PHY word boundaries, while every word breaks the running disparity, so the shifter steps back in the initial state. STATUS lock must read 0000 at each of about 30 reads.
     - caught by test=events (lock read as 0010)
   * - 1, ``jrx_lane_rx.sv`` line 75, the positive-disparity comma at bit 35 of lane 1 compared with ``7'b0000001``
     - Lane 1 misses a positive-disparity comma at that bit, so a lane that joins in data phase on one such comma does not lock.
     - test=events: the lanes leave reset in data phase on an 8b/10b link (F = 8, K = 32, no scrambling), and each sees exactly one comma, a K28.1 at positive running disparity in code group 3, with the PHY word boundary moved 4 to 7 bits (lanes 0 to 3) and no /F/ or /A/ near it. STATUS lock must read 1111 within 36 words of the comma.
     - caught by test=events (lock read as 1101)
   * - 14 of commit 2ac15fc, ``jrx_handshake.sv`` line 77, the settle count of lane 1's apply handshake loaded with 1 instead of 3
     - Lane 1's apply waits one hclk cycle for a disturbed acknowledge to settle after a lane reset, instead of three (Specification, section 8.2).
     - None. The status read change moved the draw at this number before a test was added.
     - not in the draw of the release commit. The jrx_regs unit testbench passes with it at seeds 1 to 3, so no test is known to catch it.
   * - 19, ``jrx_reset_peer.sv`` line 102, ``rst || own_count != '0 || peer_rst`` stuck at 0 in the read-side ``guard`` of lane 3's buffer
     - Lane 3's read side is held one cycle late after a lane reset and reads entry 0 after its pointer has been cleared, so a set carries a stale lane 3 word, unmarked.
     - test=resets: a 64b/66b session (F = 6, E = 3) resets lane 3 six times while released, for 4 to 12 lane cycles, each at another fraction of a core cycle. Every set after each reset must carry each lane's next word or that lane's error mark (Specification, section 6.7).
     - caught by test=resets
   * - 23, ``jrx_ram_2clk_64x64.sv`` line 17, write enable of lane 1 stuck at 1
     - Every lane cycle writes the entry at the write pointer, whether a word is written or not. That entry is read only after a real write has replaced it, except in a full buffer, where it is the oldest unread entry.
     - None. The window, the run limit and the step during a core reset keep every buffer from filling (Specification, sections 6.2, 6.5, 6.7 and 12), so no test at the ports reaches it.
     - survives. The jrx_ebuf unit testbench passes with it too, and fails with the same fault in lane 0 only, in its case of a lane faster than the core clock, which the clock rules exclude.
   * - 27, ``jrx_lane_8b10b.sv`` line 188, the K28.1 term of ``is_comma`` stuck at 0 in lane 2
     - A lane that joins in data phase with K28.1 as its only comma never locks.
     - test=events, in the same session as mutant 1. An /F/ or a K28.1 of negative disparity had hidden it in the earlier join case.
     - caught by test=events (lock read as 1011)
   * - 108, ``jrx_cfg_cdc.sv`` line 324, ``!lane_hclk_peer_rst`` stuck at 0 in ``reset_ended`` of lane 0
     - The register file never sees a lane 0 reset end, so it does not send lane 0 the LINK of the last lane apply again. A lane apply that a lane 0 reset cuts off is lost, and after a lane reset that met ``hresetn`` lane 0 keeps the LINK reset value (Interface, section 7).
     - None at the top level.
     - caught by the jrx_regs unit testbench (APPLY lanes written as a short lane 0 reset starts, after which lane 0 holds the previous LINK), survives in sign-off because in every top-level run the lane already holds the LINK that would be sent
   * - 110, ``jrx_ebuf.sv`` line 393, the reset value of ``stage_hist`` inverted in lane 2
     - In the first cycles after a core reset, lane 2 passes one stale word to the descrambler history. The read side passes on a word before it can hold an anchor (Specification, section 6.2), which replaces it, so nothing changes at the ports.
     - None. No test at the ports can see it.
     - survives. The jrx_ebuf unit testbench passes with it in every lane.

6 Planted Faults
================

Each fault is a patch in tests/faults/ that undoes one fix. The sign-off
faults check applies it to a copy of the project and expects the named item,
which passes without the patch, to fail. The faults are listed below by the
finding whose fix they undo.

.. list-table:: Planted faults
   :header-rows: 1

   * - Finding
     - Fault
     - Failing item
   * - R3
     - octet_step_off
     - bench run test=f8b10b, and six other runs
   * - R4
     - descrambler_cold
     - bench run test=workload, and seven other runs
   * - R5
     - toggle_guard_off
     - bench run test=toggles
   * - S1
     - anchor_pairing_off
     - bench runs test=limits and test=skew
   * - S2
     - release_waits_deglitch
     - bench run test=limits, and six other runs
   * - S3
     - gearbox_unthrottled
     - bench run test=gearbox, at the gearbox store assertion
   * - S4
     - request_path_short
     - jrx_regs unit testbench (phantom request on a handshake)
   * - S4
     - request_path_short_crossings
     - sign-off crossings (four stages on the apply requests), in the release run only
   * - S6
     - lane_link_unrefused
     - bench runs test=ahb and test=toggles
   * - none
     - gray_bit_unsynced
     - sign-off crossings, in the release run only
   * - A8
     - ilas_mark_word
     - bench run test=gearbox, planted in rtl/jrx_gearbox.sv since release 1.2 (in the ECO's patched copy for release 1.1)

No top-level bench run catches request_path_short. With the request path no
longer than the reset-level path, test=toggles still passes, so the same patch
is judged twice, by the unit testbench and by the crossings check. The latter
holds every request and acknowledge toggle to four synchronizer stages, two
more than a reset level. gray_bit_unsynced takes bit 0 of a buffer Gray write
pointer into core_clk without its synchronizer. The two crossing faults need a
fresh synthesis and the crossing search, several minutes each, so they are
planted only at a release.

7 Review of the Release 1.1 ECO
===============================

The ECO of release 1.1 (the ILAS flag per half word, made on the routed 1.0
database) was reviewed from the requirements and its plan alone, with cases
worked through it. The change itself was found sound. At F = 3 the ILAS ends
at octet 12 x K, a multiple of four and of six, so flags per half word fill
whole pairs and exactly 2 x K beats are marked at both gearbox phases. The
findings, their fixes and what covers each are listed below.

.. list-table:: ECO review
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - medium
     - Every row of the routed 1.0 database is filled, so with every start cell locked the detailed placer finds no site for the first new cell.
     - The ECO stage takes the fill out, locks every other start cell, places the new cells and fills again. The frozen check does not count fill as a change and fails an exception that matches nothing, so the fill is not listed there, unlike the review's fix, and it is left out of the size goals.
     - flow/10_eco_edit.tcl and 13_eco_finish.tcl (98,815 fill cells out, 98,788 back), sign-off frozen and placement (R13, R14)
   * - E2
     - medium
     - Goals on cells added and nets rerouted set from the patch fail, because hold buffers cannot be counted beforehand and the router also moves neighbouring wires.
     - Goals bound what the patch decides: no start cell moved, at most its 20 removed cells, and at most its 59 added cells plus two repair cells for each of the 8 registers whose inputs change. Nets rerouted is recorded without a bound.
     - sign-off goals (59 added, 20 removed, 0 moved, 129 nets rerouted, R13 and R14)
   * - E3
     - medium
     - A new sink on a leaf buffer and rerouted wires move old hold paths, and 1.0 has FF hold paths at +11.4 ps, so an old path can fail while no new one does.
     - After the incremental route every endpoint is extracted and timed again at SS and FF in both modes, and repaired wherever it fails, with new cells only.
     - flow/12_eco_repair.tcl (no endpoint failed, nothing added), sign-off slack (+45.3 ps setup, +11.4 ps hold, R13 and R14)
   * - E4
     - high
     - Sign-off DRC checks 58 of the 288 windows in a run, so one run covers the windows of the new cells with a probability near zero.
     - The run record lists which of those windows the sign-off run checked, and the drc check runs alone with further seeds until each has been checked once, outside make signoff.
     - make eco-drc-seeds and eco-drc-windows of commit 8cdae2d (R15)
   * - E5
     - low
     - The lock check was expected to fail on an ECO configuration of another name that includes the block's locked limits.
     - None needed. Such a configuration passes the lock check, and its reports go to a folder of its own name.
     - sign-off lock of signoff/astragal_jrx_eco.toml in CI of 8cdae2d and in R14

8 Review of the Release 1.2 Recovery
====================================

The plan of release 1.2 (register polarity against the QN-only scan flops
and the lane input hold padding, at the same outline and pins) was reviewed
from the requirements, the plan and the released files, with cases worked
through it. Three suspicions found no fault: an early clock on the lane
capture registers stays inside sign-off's limit for registers on port paths,
complementing a register removes a gate beside a crossing rather than adding
one, and the locked pending row ``*`` waives nothing. The floorplan check's
utilization floor would have failed a smaller netlist in the frozen outline,
so the check now holds the frozen die and keeps only the ceiling. The
findings, their fixes and what covers each are listed below.

.. list-table:: Release 1.2 review
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high
     - A complemented register that keeps its instance name is paired with the RTL register as not inverted, and if files.synth already held the complements, equiv would never judge the step.
     - A complemented register takes a new instance name (cpl\_ before its own) and its QN net the RTL register's name, files.synth stays the netlist before the step, and the step was judged on the whole netlist before layout. The proof paired complemented registers with a reset only, so the step is limited to those.
     - R16 (three naming trials, equiv and crossings on the linked netlist), sign-off equiv and rtl in R18 and R19
   * - P2
     - high
     - Goals of 63,000 cells and 9,500 um2 needed more inverters gone than the released cell set's twins can absorb, and shorter paths bring hold cells back.
     - Goals of at most 65,000 placed cells and 9,800 um2 and power below release 1.1's, xp cells still barred, and hold cells counted over the whole design before and after.
     - sign-off goals and the table by cell class in R19
   * - P3
     - medium
     - The lock now holds the release 1.1 testbench, so make signoff at d58e10e or 8cdae2d fails its lock check.
     - Releases 1.0 and 1.1 are rebuilt from their commits for their GDS and views and compared with the recorded ones. Their sign-off rests on R11, R12 and R14.
     - make release-build (R17)
   * - P4
     - medium
     - The SDC views take each mean-arrival port budget from a reference register that 1.0's trees placed at the mean, so new trees change the built SDC and the rebuilt check fails on the committed one.
     - The SDC and Liberty views are rebuilt from the 1.2 layout and committed, and the integration notes name the new reference registers.
     - sign-off rebuilt in R19
   * - P5
     - medium
     - Folding eco/ leaves make targets without patches, a case that needs the 1.0 RTL, and a planted fault that patches build/eco/src.
     - The fold retires the ECO's targets, configuration and CI steps, and the fault ilas_mark_word patches rtl/jrx_gearbox.sv in the block's configuration.
     - CI, sign-off faults in R19 and at the release bars (R20)


9 Review of the Release 1.3 Speed Grade
=======================================

The plan of release 1.3 (core_clk at 1.1 GHz and each rx_clk at 550 MHz at
the same outline and pins) was reviewed from the requirements, the plan and
the released files, with cases worked through it. Its findings are numbered
S1 to S3 within this review only. Stream outputs, lane inputs at 1,818 ps,
the rx_clk and hclk paths, the crossing bounds and Gray limits (absolute
figures, not shares of a period), the port-register window, hold and the
1.0 GHz grade, IR drop, the testbench at a 0.909 ns core period and the
arithmetic of the cell and area goals were worked through and found no
fault. The findings, their fixes and what covers each are listed below.

.. list-table:: Release 1.3 review
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - medium
     - The last repair relied on release 1.1's ECO stage, which release 1.2 retired, and an ECO under its own configuration would need its start database, violations and all, to sign off first.
     - Post-route repair (extraction, setup and hold repair, routing of the changed nets, extraction again) is a stage of the main flow, 9_repair, judged by the block's own configuration.
     - R23 (the stage's trials), sign-off slack in R24 to R26
   * - S2
     - medium
     - The power goal scaled all of release 1.2's power by 1.1 while the workload kept 500 MHz lanes, so a layout drawing about 70.8 mW at the grade would read 68.3 mW and pass.
     - The workload runs both clocks at the grade (the core period option, and the lane offset option at -90,909 ppm for 1,818.2 ps), and the goal is 67.5 mW: the scaling part of 1.2's power times 1.1 with leakage and the fixed macro figures added, plus 1.1 mW for faster cells.
     - sign-off bench (every period applied) and goals in R24 to R26, power table in R25
   * - S3
     - low
     - The first fix aimed at the wire of the release enable path, which is 732 ps of cells in 15 stages and 8 ps of wire.
     - Cell speed on the critical cones leads, placement serves the crossbar buses only, and each step is judged at global route by path group.
     - R22 (no endpoint below +20 ps at global route after the flow's own repair at the grade, so no later step was needed), R23


10 Review of the Release 1.4 Repairs
====================================

Release 1.4 repairs functional faults of release 1.3, and the repairs change
the reset handling of the architecture. A core reset no longer clears the
buffers' read pointers, a core apply is kept through a core reset, a lane keeps
its configuration shadow through a lane reset, and the run limit is 57. The
changed design was reviewed from the requirements, the specification, the
interface and the mended RTL (commit 95c3bea), with cases worked through it and
shown by simulation. Findings V1 to V6 come from that review, and V7 to V9 were
found during the work that followed. The findings, their fixes and what covers
each are listed below.

.. list-table:: Release 1.4 review
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V1
     - medium
     - 64b/66b at E = 3 with the lane clocks locked at nominal and a watchdog of 128. Lane 1's clock stops for 112 core cycles just after its front end has taken the anchor word 192. The run limit withdraws the release with a lane error on lane 1, but the lane is not restarted, because only a starved or reset lane is. The words sent during the stop never reach the buffer, so lane 1's first word after it is that anchor, while the other lanes have let that anchor go over the window and hold the next one. Occupancies of 17 and 16 lie within the pairing bound of 45, and the link is released on anchors of different extended multiblocks (lane 0 on word 288, lane 1 on word 192), unmarked. Release 1.3 does the same.
     - None in the RTL. The block does not detect a lane clock stop no longer than the watchdog count, and that lane's words stay out of step with the other lanes until its lock drops or the link re-initializes (Specification, section 6.7).
     - No committed test shows it. The case was run on a scratch testbench only.
   * - V2
     - low
     - The rx_rstN_n row of the specification's reset table said that the lane shadow holds the LINK reset value during the reset.
     - The row states that the shadow keeps its value through the reset (Specification, section 2.3).
     - jrx_regs unit testbench (a lane keeps its shadow through its reset), test=toggles (a lane reset met by the next initialization)
   * - V3
     - low
     - The rx_rstN_n row of the integration notes said that a lane reset after a core reset that followed the last lane apply leaves the lane at the LINK reset value.
     - The row states that the lane keeps the LINK it had (Integration Notes, section 9).
     - jrx_regs unit testbench (a lane reset after a core reset)
   * - V4
     - low
     - The core_rst_n row of the specification's reset table and its section on requests and resets said that a core apply in flight at a core reset is lost, and that no request is taken twice, against the interface.
     - Both state that a core apply in flight is sent again once the reset exchange has ended, and that the core may take it before its reset as well (Specification, sections 2.3 and 8.2, and Interface, section 8).
     - jrx_regs unit testbench (APPLY at the edge of a short core reset), test=toggles (writes as a short core reset ends)
   * - V5
     - low
     - The interface said that the occupancy reads zero while a read side catches up after a core reset, which no longer happens.
     - The occupancy after a core reset counts the words that the read side has still to read (Interface, section 5).
     - No test reads the occupancy just after a core reset.
   * - V6
     - low
     - The run limit derivation counted 3 words in the 6 core cycles before a withdrawal, although 3.16 lane periods at a clock ratio of 1.9 can hold 4 lane edges. It also counted lockstep reads behind a stopped lane, where there are none, and left out the delay of the reads that follow a withdrawal, after which a write was seen to find 63 of the 64 entries filled. No word was shown dropped.
     - The derivation counts the lane edges in the whole withdrawal loop, and the limit stays 57 (Specification, section 12). Section 6.7 states when a word can still be dropped after a withdrawal and how it is marked.
     - jrx_ebuf unit testbench (run limit sweep at clock ratios of 1.9 and 2, largest fill 61 released and 63 after a withdrawal with no word dropped, while limits of 58 and 59 drop a word after a withdrawal and 60 and 61 while released)
   * - V7
     - medium
     - Found from the mend of the core apply. core_rst_n is low for 4 core cycles, and a status read sent as the register file first sees the core's reset level gets ERROR, but the core takes it after its guard. The guard has copied the request of the read before into the acknowledge, and that copy reaches hclk one cycle after the reset level has gone. The next read takes it as its own and returns OKAY with the word of the read before the reset (0x8e8caf43, where the core holds 0). Release 1.3 does the same.
     - A status read waits for the acknowledge to settle for three hclk cycles after a core reset, which adds up to three wait states to a read in those cycles (Interface, section 4).
     - jrx_regs unit testbench (status reads at a short core reset, failing on release 1.3 in 11 of 12 seeds)
   * - V8
     - medium
     - Found from the mend of the core apply. APPLY with lane bits is written 1 hclk cycle after rx_rstN_n falls, for a lane reset of 4 or 5 lane cycles. The lane takes the cut-off apply after its guard, and the automatic apply meets that disturbed acknowledge and ends as done before the lane has taken the LINK. In one traced case APPLY reads 0x07 while lane 3 holds 0x03f, not the LINK 0x302. Release 1.3 does the same.
     - Lane applies also wait for the acknowledge to settle for three hclk cycles after a lane reset (Specification, section 8.2).
     - jrx_regs unit testbench (lane applies at a short lane reset, failing on release 1.3 in 15 of 16 seeds)
   * - V9
     - medium
     - Found by the protocol model. A lane reset left the guard on the descrambler history set. In 64b/66b the first word written after the lane locks again can start an extended multiblock, and with a deglitch of 0 the read side held it as an anchor at once, with the history of the stream before the reset.
     - The guard clears while the read side is held, so an anchor is held only after a word has been read since a lane reset too (Specification, section 6.2).
     - jrx_ebuf unit testbench (a lane reset of 4, 8 or 12 lane cycles with an anchor as the first word written, on each lane, 24 trials that all fail without the fix)

Several suspicions were worked through and found no fault: a lane reset during
a lockstep read, a core reset that overlaps a lane reset (one that starts in
the cycle after the read pointer is cleared included), the first cycle after
each reset ends, the end of the step during a core reset, the history guard
after a core reset, a release near the window (E = 4, offsets of up to 200 ppm,
skews of 50 to 55 words, 21 releases at up to 56 words and no run-limit error),
the four-state start, the crossing entries of the sign-off configuration, and a
CMD in flight as a core reset starts, which is lost as the specification
states. The protocol models find no counterexample against the mended RTL. No
testbench run resets a lane while core_rst_n is low, and only the protocol
model run messages_two_resets covers that case.
