.. ============================================================================
.. r10_register_policy.rst : synthesis trial for the placed-cell target
.. ============================================================================

===============================================
R10 Synthesis Trials for the Placed-Cell Target
===============================================

The placed-cell count (70,830) stays over the planned size of about 50,000
after the trigger stage count was set to the nearest value (R1). About 11,500
of the 62,804 synthesized cells are inverters. The scan flops of the kit have
only a QN output, so synthesis maps every register to DFFHQNx1 and restores
the true value with an inverter, and most of these inverters stay.

This trial synthesized commit 4b0d6eb three more times: without the rule that
keeps every register's polarity, with the register policy that lets a register
hold the complement of its RTL value, and with the kit's small xp cells
allowed, which the released settings bar as the platform does. None lowered
the count.

.. list-table:: Synthesized cells by setting
   :header-rows: 1

   * - Synthesis
     - Cells
     - Inverters
   * - registers kept by name and polarity (released)
     - 62,812
     - 11,495
   * - without the polarity rule
     - 62,812
     - 11,495
   * - registers free to hold the complement
     - 62,672
     - 11,365
   * - kit's small xp cells allowed (inverting AOI, OAI, NAND, NOR)
     - 64,075
     - 8,143

Even with complements allowed, synthesis kept 11,365 inverters, and no
setting was found that folds them into the logic. The free policy would also
let synthesis merge equal registers, which the synchronizers must not allow.
The xp cells replace inverters and AO gates by inverting gates and cut the
cell area by 8%, but the count rises by 1,300 and the synthesis estimate
misses core_clk by 194 ps and rx_clk1 by 272 ps, so that setting was not
carried to layout either. The trial was stopped at synthesis, and the
released settings stay. The placed-cell target is therefore still listed in
signoff/pending with its best figure.
