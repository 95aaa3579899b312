Core reset against a format error in flight (first run)
=======================================================

The interface lets a core reset lose a format error whose status copy is still
on its way to the register file, but STATUS.core_abort must be set in every
case. Design review row E4 found that release 1.0 can instead end with
STATUS.format_error set and STATUS.core_abort clear. The reset_core run of the
testbench now ends with a case for this. In release 1.0 it runs only with
``+reset_format``, so the twelve sign-off runs of ``design.json`` are
unchanged, and in release 1.1 ``eco/tb.patch`` runs it always.
``make check-reset-format`` runs reset_core with the case and the probes, at
seed 6. All runs below were made at commit 1c697a3.

Case
----

Each of the 38 trials starts from a core reset, has a first error beat
(``error_beat``, two errors) copied to the register file, and clears the
flags. It then sends the same beat again, which is taken in the cycle after it
is offered, and takes ``rst_n`` low for 24 cycles. The copy of the new count
leaves 2 ``clk`` cycles after the take, and the core's reset reaches the
status link 2 cycles after ``rst_n`` is first sampled low. The offset from
the take to that sample is 1 to 12 cycles in 36 trials and 38 cycles in the
last two, which lie beyond the age bound of 34 cycles. Each trial starts 0
to 8 ``clk`` cycles after a ``cfg_clk`` edge, which moves the copy against
``cfg_clk`` in steps of about 0.44 ns. A finer step of ``rst_n`` itself would
change nothing, because ``clk`` samples it.

After the reset the case waits for STATUS.core_ready and reads STATUS. The
flags must be core_abort alone (the copy was lost) or core_abort with
format_error (the copy was taken first), and in the two late trials only the
latter. ``stat_irq`` must follow the flags with irq_abort enabled, and
ERROR_COUNT and SUBSET_COUNT (and SATURATION_COUNT in release 1.1) must read
0. The probe counts the trials in which a copy with a count that the register
file does not hold yet is in flight at the first ``clk`` edge of the core's
reset, and fails if there is none.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - reset_format_trials
     - 38
     - 38
   * - reset_format_kept (core_abort and format_error)
     - 9
     - 10
   * - reset_format_lost (core_abort alone)
     - 6
     - 28
   * - reset_format_other (not allowed)
     - 23
     - 0
   * - reset_format_in_flight (probe)
     - 32
     - 31
   * - cycles
     - 24,447
     - 29,179

Release 1.0 fails in 23 trials, each with the outcome of row E4:

.. code-block:: text

   BENCH FAIL 14613.883 ns clk cycle 16420 (core reset with a format error in flight): STATUS flags 0010 after a core reset 2 cycles after a format error, core_abort alone or with format_error allowed
   BENCH FAIL 23 checks failed

The flags by offset, three trials an offset (two at 38):

.. list-table::
   :header-rows: 1

   * - Offset (cycles)
     - 1.0
     - 1.1
   * - 1
     - lost 3
     - lost 3
   * - 2 to 4
     - E4 2, lost 1 each
     - lost 3 each
   * - 5 to 8
     - E4 3 each
     - lost 3 each
   * - 9 and 10
     - E4 2, kept 1 each
     - lost 2, kept 1 each
   * - 11
     - E4 1, kept 2
     - kept 3
   * - 12 and 38
     - kept
     - kept

The E4 outcome needs no late synchronizer in the RTL. A core reset clears the
status link's ``held`` one ``clk`` cycle after ``core_hold`` rises, whether or
not a request is on its way, and the register side is blocked only from
``core_hold_synced`` on. Where the request reaches the register side a
``cfg_clk`` cycle ahead of ``core_hold``, the take reads the cleared copy
(core not ready, count 0). Release 1.0 then sets format_error, because 0
differs from the count held, and clears core_ready before
``cfg_core_in_reset`` arrives, so core_abort is never set. Release 1.1 takes
such a copy as the reset and sets core_abort alone, which is why it shows
lost where 1.0 shows E4. Seeds 1 to 5, which move the start phase of
``cfg_clk``, gave 21 to 23 E4 trials on 1.0 and none on 1.1, with 31 to 33
copies in flight.

``make eco-check-rtl`` passes all twelve runs on the 1.1 copy, reset_core
with the case included (ratio latency at most 17 cycles, update latency at
most 20). ``make check-reset-format`` on the copy passes with the figures
above.

The sign-off bench of 1.1 (``signoff run signoff/osem_engine_eco1.toml
--only lock,design,bench``, run h_eco) passes 16 of 16 items. Verilator ran
reset_core in 1.78 s (28,797 cycles, the same outcomes), against 40 s. The
report then recorded the four outcome counts as figures, which the record
check of a full sign-off run fails, because runs/signoff.csv does not hold
them. The bench now prints them as FIGURE lines only with the probes and as
a plain line otherwise, and ``--only lock,design,bench,record`` on the 1.1
bench then passes (run rf_eco, 16 of 16 bench items and 6 of 6 record
items). The 1.0 bench (run h_base) passes 16 of 16 with reset_core
unchanged at 15,718 cycles, the case being off.

Bad input
---------

A scratch copy of the 1.1 RTL outside the repository had the term that sets
core_abort on a take of a not-ready copy removed from ``osem_regs.sv``.
``make check-reset-format`` on it fails in 22 trials, all in the new case,
with kept 10, lost 6 and in flight 31:

.. code-block:: text

   BENCH FAIL 18229.883 ns clk cycle 20483 (core reset with a format error in flight): STATUS flags 0000 after a core reset 2 cycles after a format error, core_abort alone or with format_error allowed
   check-reset-format: failed (exit 1), see /tmp/reset_format_fault/work/sim.log

Not run
-------

Coverage, mutants and the netlist runs of the sign-off command were not run
with the case, nor the crossing bench. The bench uses the plain
synchronizers, so a copy that leaves in the first cycle of the core's reset
(offset 0) is not reached, because the stream source offers no beat while
``rst_n`` is low, and the case of a request that crosses a cycle ahead of a
reset launched at the same edge is left to the crossing bench. A reset at
exactly the age bound is not tried, only 38 cycles. The register file
always holds an error count above 0 before a trial, so the outcome with both
flags clear, which the same mechanism would give in 1.0 from a count of 0, is
seen only in the bad-input run. The statement that ``mat_ready`` stays
low after the reset until the core has a fresh CONTROL is covered only by the
bench's existing check of the ports in reset and by each trial's first beat,
which must start a subset.
