RTL patches after the freeze: update latency and mid-phase commands
===================================================================

Two tests written after the RTL freeze failed on the frozen RTL (commit
83a6316). Each was fixed in the RTL at its cause, and the test stayed as it
was. Both patches are in the plan's RTL freeze table. The figures below come
from ``make check-latency`` and the bench runs of the sign-off command on the
merged RTL (commit af761f3), unless another commit is named.

Update latency
--------------

The latency probes of the testbench (``OSEM_PROBES``, run by ``make
check-latency``) time every ratio from the cycle in which its ray's last beat
is taken to the cycle in which the last of the four copies' SRAM writes
carrying it is presented, and every voxel update to the cycle in which the
bank write carrying x' is presented. On the frozen RTL, updates in phases
within the full-rate rules took up to 22 cycles against the bound of 20. In
the workload run 1,743 updates took 20 cycles, 825 took 21 and 171 took 22.

.. code-block:: text

   BENCH FAIL 1407.535 ns clk cycle 1581 (stream): update of bank 1 word 18 slot 0 written 22 cycles after its voxel ended

Three single cycles added up. The bank port merged x' into its line in one
cycle and wrote the line in the next. A line fill read won over a line write
in the same cycle. A second dirty line queued behind the first. The plan's
cycle table also left out the round-robin wait of the update queue.

The bank port now writes a line in the cycle its result arrives, with x'
merged into the write data, and a line write goes ahead of a line fill, which
waits one cycle in a fill register and then goes first. An entry pushed into
the empty ratio queue is offered to the stores in the same cycle.

.. list-table::
   :header-rows: 1

   * - figure, workload run
     - frozen RTL
     - patched RTL
   * - ratio latency, worst
     - 18 cycles
     - 17 cycles
   * - update latency, worst in full-rate phases
     - 22 cycles
     - 20 cycles
   * - drain cycles per subset
     - 41
     - 39
   * - entries per cycle
     - 4.000
     - 4.000

The bound of 20 cycles for an update is met with no cycle to spare. One cycle
is lost when more than two lanes push in the same cycle and a voxel waits for
an updater. Issuing a voxel straight from a push into an empty queue would
save it, but the issue registers had only about 50 ps of setup slack at
placement, and x comes from the far bank port, so that change was not made.

Each kind of bank access that the bank port arbitrates is counted against an
update in flight in every run (``FIGURE bank_meet_*``). Line fills meet line
writes in every bank, in full-rate phases of seven runs (workload: 256, 261,
170 and 217 cycles in banks 0 to 3). Forward reads and slice accesses never
meet an update in flight, because the engine completes every update before a
phase change or a command's transfer. The closest such access came 5 cycles
after an update write (7 cycles for the slice port, in the mid-phase commands
of the load_forward run).

Mid-phase commands
------------------

The mid-phase test loads and unloads in the middle of a forward projection ray
and of a backprojection, with updates in flight. Three of its four commands
failed on the frozen RTL. ``mat_ready`` is a flop, so a beat could still be
taken in the first cycle of the sequencer's drain, and the busy term of the
hold equation froze the beat in the input register. The drain then ended
with the input register and its spare both full, and those two beats were
processed after the transfer. A load overwrote the image before they read
it, and their updates were missing from an unload.

.. list-table::
   :header-rows: 1

   * - command
     - frozen RTL
     - patched RTL
   * - unload in forward projection
     - pass (the delay cannot be seen there)
     - pass
   * - load in forward projection
     - 16 voxels differ
     - pass
   * - unload in backprojection
     - 2 voxels differ
     - pass
   * - load in backprojection
     - 2 voxels differ
     - pass

A command now passes through a STOP state, in which the beats already taken
run as in RUN, and the drain starts only with both input registers empty and
``mat_ready`` low. An assertion keeps both input registers empty while the
engine drains or transfers, and it was seen to fire when STOP went straight
to the drain. The transfer starts 2 cycles later than before, plus any
waiting beats.

Unchecked
---------

The case in which a command arrives while a phase drain holds a beat never
occurs in the bench runs. By design the command waits in STOP for that drain
and then drains again.
