.. ============================================================================
.. r10_register_policy.rst : synthesis trial for the placed-cell target
.. ============================================================================

=========================================
R10 Register Policy Trial
=========================================

The placed-cell count (70,830) stays over the planned size of about 50,000
after the trigger stage count was set to the nearest value (R1). About 11,500
of the 62,804 synthesized cells are inverters. The scan flops of the kit have
only a QN output, so synthesis maps every register to DFFHQNx1 and restores
the true value with an inverter, and most of these inverters stay.

This trial synthesized commit 4b0d6eb twice more, once without the rule that
keeps every register's polarity, and once with the register policy that lets
a register hold the complement of its RTL value. Neither moved the count.

.. list-table:: Synthesized cells by register rule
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

Even with complements allowed, synthesis kept 11,365 inverters, and no
setting was found that folds them into the logic. The free policy would also
let synthesis merge equal registers, which the synchronizers must not allow.
The trial was stopped at synthesis, and the released settings stay. The placed-cell target
is therefore still listed in signoff/pending with its best figure.
