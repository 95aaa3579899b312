Second mutant draw and its survivors
====================================

The sign-off command's mutation check draws 30 mutants over all modules and
20 more in control logic. Its default draw passes in both releases with the
survivors that the README lists. A second draw, ``signoff run
signoff/osem_engine.toml --only mutants --seed 2`` at commit 4d3e6bf (run
base_mut2), caught 26 of 30 and 19 of 20 and left five survivors in release
1.0.

.. code-block:: text

   survivor 13 (all): rtl/osem_regs.sv:291: u_regs.config_take stuck at 1 as the condition of
     'end else if (config_take) begin', in the logic of u_regs.unload_requested
   survivor 17 (all): rtl/osem_carry_save_tree.sv:55: g_updater[0].u_updater.u_reciprocal.
     u_second_tree.g_level[4].g_reduce.g_adder[0].third[13] stuck at 1 in 'first ^ second ^ third'
   survivor 25 (all): rtl/osem_bank_port.sv:108: bit 2 of a constant inverted in '4'(line) >= tail',
     in the logic of g_bank[1].u_bank_port.older
   survivor 26 (all): g_updater[0].u_updater.out_x[14] stuck at 0 in 'memwr_v2', in the logic of
     g_bank[3].u_bank_port.line_data
   survivor 102 (control): rtl/osem_bank_port.sv:182: 'pending[tail] == 3'd0' stuck at 1 in
     'busy[tail] && !dirty[tail] && pending[tail] == 3'd0', in the logic of g_bank[3].u_bank_port.release_tail

Tests
-----

Three of them can be seen at the ports, and the ``short`` case now shows them
(commit cc975c1, *Reference model*, section Test cases).

- 17 moves the reciprocal of N by one unit where the low 16 bits of s x e lie
  near a multiple of 2^16. The case updates voxels whose N lies within 2^8 of
  such an edge and whose x' moves with one unit of y. With the mutant the
  unload differs (``sl_out_data beat 164 row 10 col 17 expected c1cc got
  c1cd``).
- 26 needs a voxel value with bit 14 set that updater 0 writes into bank 3's
  line register. The case updates the four voxels of 24 words in a row in
  every lane, the first of each word to 0xFFFF or 0, and ends the voxels in
  three orders so that the first voxels go to both updaters (``beat 187 row 11
  col 46 expected ccd8 got 8cd8``).
- 102 releases a line whose updates are still pending. The case's last subset
  has four phase drains with an update of only one bank in flight, whose voxel
  the next forward phase reads on its first beat. The case generator asserts
  that a read of the voxel's old value changes the final image (``beat 364 row
  22 col 51 expected a830 got ffff``).

Two cannot be seen at the ports within what the interface specifies, and the
probes of ``make check-latency`` check the design rule that each breaks.

- 13 lets the core's copy of a command request follow the crossing's held
  data before the take. The held data does not change between the request
  toggle and the take, so the core receives the same value, and an unload
  starts 1 to 3 cycles earlier. The interface bounds only how late CONTROL
  reaches the core. The probe check fails when the core's copy of CONTROL or
  of the command requests changes without a take in the cycle before or a
  reset (``core copy of the configuration changed from 011010 to 111010
  without a take or a reset``, all 12 runs).
- 25 changes which of two dirty lines is written back first. A bank's lines
  hold distinct words and no read reaches a word while its line is dirty, so
  the bank contents are the same; in ``pressure`` only the stall pattern
  changes (3,337 against 3,332 cycles). The probe check fails when a delayed
  line write goes to another line than the oldest dirty one from the tail
  (``bank 1 wrote lines 0000000100000000 of dirty lines 0000000110000000, the
  oldest from tail 6 is line 7``, in ``pressure``). At first only banks 0 and 1
  made such a write with two dirty lines to choose from (22 each in
  ``pressure``; ``revisit`` made one in banks 0, 1 and 3), so the same mutant
  in bank 2 would have gone unseen. A fourth subset of ``pressure`` repeats the first with lanes 2 and 3, every bank now makes 22
  such writes there, the probes print them as ``FIGURE
  bank_write_choices_0`` to ``_3``, and ``pressure`` fails if a bank makes
  none. With the fault written into bank 2 alone or bank 3 alone, ``pressure``
  fails (``bank 2 wrote lines 0000001000000000 of dirty lines
  0001111010000000, the oldest from tail 7 is line 7``).

The same probes also check that neither crossing takes a copy while its
destination side is held in a link reset. That rule is what the surviving
mutant 99 of release 1.1 breaks (the status link's take without its reset
gate). On copies of the RTL with the gate taken off one link's take, this
check fails in 3 of the 12 runs for each link, in both releases (the
configuration reset in mid-subset, the short configuration reset in
mid-backprojection, and the core reset with the subset waiting).

The probe checks of 13 and 25 were seen to fail on copies of the RTL with the
mutation written in by hand, because the sign-off command's mutated design is
flat and has none of the names that the probes read. The sign-off draw
compiles the testbench without the probes, so 13 and 25 remain survivors
there.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Before (4d3e6bf)
     - After (9109b31)
   * - release 1.0, default draw
     - 30 of 30, 19 of 20 (101)
     - 30 of 30, 19 of 20 (101)
   * - release 1.0, ``--seed 2``
     - 26 of 30, 19 of 20 (13, 17, 25, 26, 102)
     - 28 of 30, 20 of 20 (13, 25)
   * - release 1.1, default draw
     - 30 of 30, 18 of 20 (99, 101)
     - 30 of 30, 18 of 20 (99, 101)
   * - release 1.1, ``--seed 2``
     - 27 of 30, 19 of 20, four survivors in the updater's carry-save tree
       and the bank port (run eco_mut2 of ``runs/eco_bench_1.rst``)
     - 28 of 30, 20 of 20 (13, 25)

The bench's 12 runs took 5.2 s of simulation before and 4.4 s after, within
the spread between runs (``short`` went from 0.12 s to 0.18 s). ``make
check-latency`` passes on both releases, and ``short`` now meets line fills
and writes in full-rate phases in every bank. In release 1.0's seed-2 draw one
mutant that the bench caught before now hangs it, which also counts as caught.

The sign-off command's netlist runs (``--only gatesim``) with the new
``short`` and ``pressure`` cases pass in both releases, 24 of 24 each, on the
netlists of the release run release_1_1b, and so do the default mutant draws
(30 of 30 with 19 of 20 in 1.0, and 18 of 20 in 1.1) and a CI run of commit
354378d from a clean clone (14 minutes 26 seconds). The whole sign-off run was
not repeated with the new cases.
