Status crossing of the ECO copy (first run)
===========================================

The register file of release 1.1 was checked on its own: ``osem_regs`` of the
patched copy (``build/eco/src``) with its two handshakes, the reset join and
the register clock gate, under the bench ``tb/crossing_tb.sv`` that
``eco/crossing.patch`` adds. Every ``osem_sync`` is replaced by the bench
model ``tb/models/osem_sync_jitter.sv``. All runs were made at commit
1b5078b, after ``make eco-src``. A seed takes under a second.

Bench
-----

``clk`` runs at 0.889 ns. ``cfg_clk`` runs at 4 ns plus 0 to 6 ps drawn
each cycle, so its phase drifts through the ``clk`` period. The bench drives
``ratio_clipped`` in bursts of 50 to 4,050 cycles at 1, 2, 5, 10, 20, 35, 50,
75 or 100% of cycles. It drives ``error_count`` and ``subset_count`` as the
sequencer's registers, and all three stay quiet from the core reset until
``config_valid`` has been high for 8 cycles. A model of the counter, as the
interface defines it, keeps every value it took with the time it took it.

A synchronizer's first flop takes the old value at an edge, with a chance of
50%, where the change left its source less than 889 ps before that edge.
The constraints bound every path between the two clocks to one ``clk``
period, so such a change can still be on its way at the edge. A change is
taken at most one cycle late.

A run has four parts. Mixed bursts run for 25 us, with reads of
SATURATION_COUNT and ERROR_COUNT back to back. Then 40 configuration resets
of 2 to 8 cycles follow, then bursts of 50 to 100% until the count has held
0xFFFF for 10 us, and last 200 core resets of 2 to 40 cycles. Up to the core
resets ERROR_COUNT mirrors the clipped count. Before each core reset it is
set apart to a stable value that is not 0, read back, and STATUS is cleared.
A third of the core resets start after a random wait, a third in the cycle
in which the status link turns idle, where a copy would leave without the
hold-off of the patch, and a third in such a cycle whose next ``clk`` edge
comes less than 889 ps before a ``cfg_clk`` edge. Every reset is followed
by a read sampled in the first ``cfg_clk`` cycle after it ends.

.. list-table::
   :header-rows: 1

   * - Check
     - Failure kind
   * - Every count read was held by the counter at some time in the age
       window, which runs back from the edge that samples the request over
       4 ``cfg_clk`` cycles and then 16 ``clk`` periods (30.24 ns).
     - age, or saturation where the window held 0xFFFF alone
   * - Reads walk the counter's history in order. While ERROR_COUNT mirrors
       the count, both registers share one history, so a copy with fields of
       two launches reads out of order.
     - order
   * - Once STATUS has shown core_ready 0 after a core reset, no count from
       before that reset is read.
     - pre-reset
   * - A core reset with ERROR_COUNT stable and not 0 sets
       STATUS.core_abort and leaves STATUS.format_error clear, and
       core_ready falls and returns.
     - format_error, core_abort, ready, each with the class of the reset
   * - After a configuration reset a count reads 0 until its copy has
       arrived, and a STATUS read after a count that is not 0 shows
       core_ready 1.
     - ready, age
   * - At least 50 core resets, 20 with a copy due in their first cycle and
       10 of these near a ``cfg_clk`` edge, 100 reads of 0xFFFF, a read in
       the first cycle after every reset, a late resolution in every
       synchronizer and a burst at every rate.
     - coverage

Each core reset is classed by its first cycle. In a reset with a copy due,
the link was idle and the status had changed, in one with a copy in flight
the link was busy, and otherwise the link was idle.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Command
     - Seeds
     - Result
   * - eco1
     - ECO copy
     - ``make eco-check-crossing``
     - 1 to 3
     - fail
   * - faults
     - ECO copy with one fault
     - ``make eco-check-crossing-faults``
     - 1 to 3
     - pass, both faults seen in every seed
   * - eco1_no_late
     - ECO copy
     - ``make eco-check-crossing CROSSING_ARGS=+late_percent=0
       CROSSING_WORK=build/eco/crossing/eco1_no_late``
     - 1 to 3
     - fail
   * - held_copy
     - scratch copy, three changes
     - ``make eco-check-crossing CROSSING_RTL=build/eco/crossing/held_copy/rtl
       CROSSING_WORK=build/eco/crossing/held_copy CROSSING_SEEDS="$(seq -s ' ' 1 40)"``
     - 1 to 40
     - pass, 40 of 40
   * - held_copy_no_hold
     - scratch copy without the hold-off
     - as held_copy, in ``build/eco/crossing/held_copy_no_hold``
     - 1 to 3
     - pass
   * - held_copy, full window
     - scratch copy, three changes
     - as held_copy with ``CROSSING_ARGS=+late_window_ps=4000``, in
       ``held_copy/full_window``
     - 1 to 3
     - fail, age

.. list-table:: Run eco1
   :header-rows: 1

   * - Figure
     - Seed 1
     - Seed 2
     - Seed 3
   * - reads of SATURATION_COUNT, ERROR_COUNT, STATUS
     - 10,358, 7,224, 1,991
     - 10,175, 7,373, 2,013
     - 10,087, 7,259, 2,025
   * - clipped pulses, reads of 0xFFFF
     - 77,931, 663
     - 77,963, 574
     - 78,581, 616
   * - core resets with a copy due, in flight, link idle
     - 110, 23, 67
     - 97, 28, 75
     - 87, 36, 77
   * - core resets with a copy due near a ``cfg_clk`` edge
     - 50
     - 41
     - 39
   * - core resets that set format_error, that left core_abort clear
     - 14, 14, all in flight
     - 16, 16, all in flight
     - 24, 24, all in flight
   * - reads older than the bound
     - 1, 32.604 ns
     - 1, 31.020 ns
     - 1, 32.629 ns
   * - oldest read within the bound
     - 30.174 ns
     - 29.216 ns
     - 29.017 ns
   * - configuration resets, reads of 0 before core_ready
     - 40, 80
     - 40, 80
     - 40, 80
   * - reads in the first cycle after a reset
     - 240 of 240
     - 240 of 240
     - 240 of 240

No read was out of order, no pre-reset count was read once core_ready had
fallen, and the configuration resets passed in every seed.

Copy in flight at a core reset
------------------------------

A core reset clears the source half of the status handshake, ``held``
included, in its second cycle, because ``link_reset`` is a register. A copy
launched shortly before the reset is still crossing then. Its request
reaches the configuration side ahead of the reset's hold, which started a
cycle or more later, and the register file takes ``held`` after it was
cleared. The copy says core_ready 0 and counts 0 while the register file
still has core_ready 1, so STATUS.format_error is set. core_ready is then
already 0 when the hold arrives, so STATUS.core_abort is not set either.
The hold-off of the patch only covers a copy that would leave in the reset's
first cycle.

.. code-block:: text

   crossing: STATUS.format_error set by core reset 7 with ERROR_COUNT 00e5 at 115591.035 ns
   crossing: STATUS.core_abort not set by core reset 7 at 115639.075 ns

The case needs no late resolution. In run eco1_no_late it hit 29, 39 and 37
of the 69, 83 and 66 core resets with a copy in flight. The handshake and
the register file are those of release 1.0 here, so 1.0 has the same case
wherever a copy is in flight at a core reset with ERROR_COUNT not 0.

Stale copy across a core reset
------------------------------

A core reset in the cycle in which the link turns idle holds off the copy
that would have left, so the register file keeps the copy before it until
``cfg_link_reset`` clears it, a cycle after the reset's hold is
synchronized. Where the last request and the hold both resolve late, a read
shows a count that the counter last held up to 32.6 ns before.

.. code-block:: text

   crossing: SATURATION_COUNT read 000c, sampled at 132449.598 ns, 32.604 ns after the count last held it; it held 000d 000e 000f 0010 0011 0012 0013 0014 0015 0016 0000 from 132419.359 ns on

The interface gives the age bound without an exception for a core reset.

Scratch copy
------------

The scratch copy ``build/eco/crossing/held_copy`` changes three lines of
``osem_regs``. STATUS.format_error is set only by a copy that says the core
is ready, STATUS.core_abort is also set by a copy that says it is not while
core_ready is 1, and the copies and core_ready are cleared from
``cfg_core_in_reset`` on, a cycle ahead of ``cfg_link_reset``.

.. code-block:: text

   status_format_error <= ... || (status_take && core_ready && arrived_ready && arrived_error_count != error_copy);
   status_core_abort <= ... || (cfg_core_in_reset && core_ready) || (status_take && core_ready && !arrived_ready);
   if (cfg_link_reset || cfg_core_in_reset) begin   // core_ready and the count copies

The copy passed all 40 seeds, with 403,210 reads of SATURATION_COUNT, 8,000
core resets (4,044 with a copy due, 1,944 of them near a ``cfg_clk`` edge,
1,105 with a copy in flight) and 1,600 configuration resets. The oldest read was 28.88 to 28.90 ns old, 1.33 ns
inside the bound.

With these changes the checks no longer need the hold-off, and the scratch
copy without it (run held_copy_no_hold) passed seeds 1 to 3 as well. The
changes are not part of the ECO. They show that the bench passes on RTL that
keeps the rules, and the choice between changing the RTL and changing the
interface is open.

With a window of a whole ``cfg_clk`` cycle, a change resolves late wherever
it came in the cycle before the edge. On the scratch copy reads then reached
32.0 ns (20, 10 and 6 reads over the bound in seeds 1 to 3), which is the
phase of the launch, up to 4 ns, plus the 28 ns that the review counted in
E2. Such a model also delays a change that settled long before the edge,
which the constraints exclude, so the bench keeps the window at 889 ps.

Faults
------

``make eco-check-crossing-faults`` copies the ECO RTL twice with one edit to
``osem_regs`` each and passes where every seed fails with the fault's own
kind. Both faults also fail with the kinds of the ECO copy itself.

.. list-table::
   :header-rows: 1

   * - Fault
     - Edit
     - Failures of its kind, seeds 1 to 3
   * - no_reset_hold
     - ``&& !rst`` removed from ``status_launch``
     - format_error with a copy due: 17, 14, 16
   * - wrapping
     - the counter counts past 0xFFFF
     - saturation: 557, 572, 546, and no read of 0xFFFF

Not checked
-----------

- Commands and their done events are not run (``command_done_load`` and
  ``command_done_unload`` are tied low), and ``scan_en`` is 0.
- The counts come from the bench, so the ratio unit's clipped flag is not
  in this check.
- The bench runs in the simulator alone, not in Verilator, and neither
  ``make test`` nor the sign-off runs it.
- ``make eco-check-crossing`` fails on the ECO copy until the two cases
  above are settled in the RTL or the interface.
