.. ============================================================================
.. r16_register_polarity.rst : register polarity step, judged before layout
.. ============================================================================

==============================================
R16 Register Polarity Step Before Layout
==============================================

The kit's scan flops have a QN output only, so synthesis restores the true
value of a register with an inverter behind QN. Release 1.2 lets a register
hold the complement of its RTL value where that removes the inverter
(``make polarity``, scripts/complement_registers.py). The step runs on the
synthesized netlist of the folded RTL, and the netlist before the step stays
files.synth. Before any layout, the step's netlist was linked without a
placement and judged by sign-off's equiv, rtl, structure and crossings checks
and by the project's equivalence proof (``make polarity-check``).

1 Candidates
============

Of the 10,882 registers, 612 can be complemented in the released cell set,
which bars the xp sizes. The table below gives why the others keep their
polarity, counted before the reset rule of section 2 was added.

.. list-table:: Registers of the folded RTL by outcome
   :header-rows: 1

   * - Outcome
     - Registers
   * - complemented by an inverting twin of the last D gate
     - 349
   * - complemented by taking the input of an inverter at D
     - 263
   * - crossing registers and synchronizer stages (by rule)
     - 3,658
   * - QN and the inverter's output both read, so nothing is saved
     - 3,398
   * - no inverter behind QN
     - 1,264
   * - last D gate has no twin outside the xp sizes (AO32, AO332, AO331, AO33, AO222, OA331, OA211, OR4)
     - 1,302
   * - inverter drives a port, D from a port or constant, D gate with other loads
     - 644
   * - crosses a clock domain by structure
     - 4

2 Pairing in the Proof
======================

Sign-off's equiv check pairs registers by instance name first. A
complemented register therefore needs a name of its own and was tried three
ways, each on the whole netlist with ``signoff run --only equiv`` on the
linked netlist.

.. list-table:: Naming trials
   :header-rows: 1

   * - Trial
     - Registers complemented
     - equiv
   * - new instance name (cpl\_ before the register's own name), QN net named after the RTL register
     - 612
     - FAIL, 469 registers without a partner, 379 next states and 239 macro inputs differ
   * - instance name kept, QN net named after the RTL register
     - 484 (those without a reset)
     - FAIL, 1,275 next states and 240 macro inputs differ
   * - synthesis's own name for a stored complement (``q[3]$not``)
     - 612
     - FAIL, the same 469 registers without a partner
   * - new instance name, registers with a synchronous reset only
     - 128
     - PASS, 6 of 6 items

Every register left without a partner has no reset (raw2 and wr_data of the
lane front ends, ram_wdata of the capture path), and every complemented
register with a reset was paired. The proof starts both netlists from
matching states, and a register without a reset has no state from which its
complement can be matched. The rtl check, which pairs against the RTL's own
register names, passed the 612-register netlist (7 of 7 items). The step
therefore complements registers with a reset value only. That leaves 128
registers and removes 159 cells (62,714 to 62,555 instances), where the
unrestricted step would have removed 643.

3 Judged Netlist
================

``make polarity-check`` on the step as committed gave the lines below. The
structure check fails only on the scan ports, which the linked netlist does
not yet connect, because the chains are stitched after global placement.

.. code-block:: text

   FAIL  structure    5 of 7 items passed, 65 s
           fail constant_output: 16 constant outputs not listed ... scan_out[0], ...
           fail unread_input: 17 unread inputs not listed ... scan_in[0], ...
   PASS  equiv        6 of 6 items passed, 90 s
   PASS  crossings    18 of 18 items passed, 343 s
   PASS  rtl          7 of 7 items passed, 1267 s
           note: not a full proof: 48 of 33891 compare points rest on 20000 random cycles
                 (g_dp[0].u_lane_dp.crc_running[0], ... and 45 more)
   equivalence: PASS (dont_care x in the RTL)

The 48 points of the rtl check that rest on random cycles are the CRC
registers, as in release 1.1's sign-off (R14), and none of them is a
complemented register. The project's equivalence proof (``make
polarity-check``, the same proof as CI's on the placed netlist) proved the
step's netlist equal to the RTL, with registers free and scan_en held at 0.
Its first run, on the 612-register trial, was refused before it started,
because the step had dropped the wire lines of renamed nets whose escaped
names end in a space. That was mended before the runs above.

Layout later showed a side effect that this check could not. With the step,
timing-driven placement took 1,943 SLVT cells, against 136 from the same flow
on the netlist without the step, so release 1.2 adds a threshold voltage
recovery at global route (R18).
