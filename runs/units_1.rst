Cells by unit and power by group
================================

Synthesis flattens the design and names only registers, clock gates and
macros, so the placed DEF gives counts by unit for registers alone (73,396 of
the 104,067 placed instances of signoff_1 have no unit in their name). The
count below therefore starts from the flow's synthesized netlist of the frozen
RTL (commit 83a6316, the RTL of f09e603). It holds 92,405 cells, the eight
macros among them, the same 92,397 cells that sign-off counted in signoff_3.

Every register and macro belongs to the unit named by the first part of its
instance name (``g_bank[k]``, ``u_update_queue`` and so on). The other cells
are taken in reverse order of the logic, from the registers and macro pins
back towards the inputs, and each is counted in the unit that most of its
loads belong to. Shared logic thus goes to its largest consumer, and a
multiplier goes to the unit whose registers it feeds.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - four bank ports
     - 24,239
     - 4,992
   * - two updaters
     - 19,784
     - 3,018
   * - update queue
     - 17,626
     - 3,524
   * - ratio store, four
     - 7,375
     - 1,528
   * - four lanes
     - 6,744
     - 1,388
   * - slice port
     - 4,718
     - 1,139
   * - ratio unit's reciprocal
     - 3,768
     - 540
   * - ratio unit, other stages
     - 2,265
     - 425
   * - ratio queue
     - 2,029
     - 639
   * - stream input
     - 1,463
     - 467
   * - ray sum
     - 999
     - 130
   * - register file
     - 624
     - 161
   * - sequencer
     - 457
     - 90
   * - ray pipeline
     - 288
     - 145
   * - reset synchronizers, port tie cells
     - 18
     - 4
   * - total
     - 92,397
     - 18,190

The register counts agree with the second synthesis of place_real_1 for every
unit but the slice port, which held 1,150 registers before its load count was
rewritten (commit 849e466). The cell counts differ from that synthesis,
because that synthesis counted multipliers, adders and compression trees
apart, and this count gives them to the unit they feed.

The sign-off report of signoff_1 (layout of commit e85bbdc) splits the
workload's 92.2 mW by group. No such split is recorded for signoff_3
(93.0 mW).

.. code-block:: text

   power_mw 92.239  macro_power_mw 50.188  sequential_power_mw 23.006
   combinational_power_mw 9.686  clock_power_mw 9.359  leakage_power_mw 1.164
