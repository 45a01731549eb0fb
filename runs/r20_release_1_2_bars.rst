.. ============================================================================
.. r20_release_1_2_bars.rst : release bars on the release 1.2 layout
.. ============================================================================

=========================================
R20 Release Bars of Release 1.2
=========================================

``signoff run signoff/astragal_jrx.toml --release --out
build/signoff_release`` ran on the layout that R19 built in the fresh clone of
commit 650f3a2, from 01:30 to 02:29 UTC, beside the DRC seed runs of R21 and
a CI run. At the release bars nothing may be open, so the two goals that
tb/pending lists fail the run.

.. code-block:: text

   FAIL  goals        6 of 8 items passed, 0 s
           fail placed_cells: 69364 (at most 65000) [open: ...]
           fail cell_area_um2: 9857.7 (at most 9800) [open: ...]
   PASS  faults       11 of 11 items passed, 613 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL astragal_jrx (not signed off): 30 passed; failed: goals;
            not applicable: frozen, antenna, levels

Every other check passed, as in R19. The faults check planted all eleven
faults, the two that need a fresh synthesis and the crossing search among
them, and each failed the check or test that it names: octet_step_off,
descrambler_cold, toggle_guard_off, anchor_pairing_off,
release_waits_deglitch, gearbox_unthrottled, request_path_short (unit
testbench), request_path_short_crossings, lane_link_unrefused,
gray_bit_unsynced and ilas_mark_word, the last now planted in
rtl/jrx_gearbox.sv. The record check found the run's main figures within 2%
of those that R19 recorded in runs/signoff.csv.

Release 1.2 therefore does not pass the release bars. The only cause is the
two goals of its own on placed cells and cell area (R19, section 3), which
stay open in tb/pending. No target of the requirements failed.
