ECO bench for SATURATION_COUNT
==============================

Release 1.1 adds the read-only register SATURATION_COUNT at address 0x05. Its
RTL change is ``eco/rtl.patch``, and its tests are three further patches of
``eco/series``: ``model.patch`` (the reference model and the case generator),
``cases.patch`` (the regenerated cases) and ``tb.patch`` (the testbench and
``tb/runs.txt``). The base testbench, model and cases are unchanged. The
figures below come from ``make eco-src`` and the sign-off command on commit
6fbe473 unless another run is named.

Model and cases
---------------

The model counts a ray when the saturation of its ratio changes the value:
the shift p - 4 - k is 0 or less, or the rounded product shifted down by it
exceeds 0xFFFF. A ratio of 0 and an unclipped ratio of exactly 0xFFFF are not
counted. The count holds at 0xFFFF and is cleared with the other counts at a
core reset. The self-test compares the clip flag with the ideal ratio on the
inputs of its ratio check, and none differs outside one LSB of 0xFFFF.

No case of release 1.0 has an unclipped ratio of exactly 0xFFFF. The eight
rays of ``extremes`` at bins 50 to 57, which sit around the saturation's
rounding edge, all clip at k = 7. The patched generator therefore adds two
single-entry rays on voxel 0, whose value is 0xFFFF, at bins 58 and 59. No
voxel reads those bins, so the image after the stream is unchanged.

.. list-table::
   :header-rows: 1

   * - bin
     - weight
     - count
     - product shifted down
     - rounded
     - counted
   * - 58
     - 0xFFFA
     - 8191
     - 0xFFFE
     - 0xFFFF
     - no
   * - 59
     - 0xFFF9
     - 8191
     - 0xFFFF
     - 0x10000
     - yes

Each case now gives its SATURATION_COUNT in word 5 of ``meta.hex``, the
number of unclipped ratios at exactly 0xFFFF in word 6, and the beats that
end either kind of ray in ``clipped.hex``. ``extremes`` has 11 clipped ratios
and 1 unclipped ratio at 0xFFFF. Every other case has neither. The bench reads
the cases beside its own source folder, so the ECO copy under
``build/eco/src`` reads the patched ones.

Bench runs
----------

SATURATION_COUNT is compared with the model wherever ERROR_COUNT is, and
after the same wait for the age bound of the status copy. The runs that clip
ratios are extremes, errors, registers and both reset runs. The errors run
appends 65,538 single-beat rays of weight 1 and count 0xffff on a voxel above
0, which clip at any count scale, and two rays of ratio 0. It reads the count
at 0xfffc, at exactly 0xffff and after three more clipped rays. The reset runs
each end with the ``extremes`` case and one reset alone amid the clipped
ratios of its first forward projection.

.. code-block:: text

   saturation count: 65538 clipped rays and 2 of ratio 0 on voxel 233
   core reset among clipped ratios: at most 7 counted before it, 0 read in the first cycle after it
   configuration reset among clipped ratios: 0 read in the first cycle after it, 0 or 6 to 10 allowed

In the registers run, a read in the first cycle after each of the ten 4-cycle
core resets showed the count from before the reset (1), which the age bound
allows for a reset shorter than 34 clk cycles. The read after the 200-cycle
reset showed 0. After the configuration reset with the core idle, the first
read already showed the resent count.

``signoff run signoff/osem_engine_eco1.toml --only design,bench`` (run
eco_bench) passes 12 of 12 runs. Its simulation took 12.3 s in all, measured
while other jobs shared the machine, against the bench's limit of 40 s. The
base configuration (run base_bench, ``signoff/osem_engine.toml``) passes 12 of
12 unchanged. Times are the simulator's wall time of each run.

.. list-table::
   :header-rows: 1

   * - run
     - ECO cycles
     - ECO s
     - base cycles
     - base s
   * - workload
     - 4,901
     - 0.38
     - 4,892
     - 0.15
   * - basic
     - 3,661
     - 0.27
     - 3,652
     - 0.11
   * - extremes
     - 3,809
     - 0.27
     - 3,796
     - 0.14
   * - errors
     - 90,230
     - 6.25
     - 20,738
     - 0.56
   * - revisit
     - 3,194
     - 0.20
     - 3,185
     - 0.11
   * - short
     - 3,208
     - 0.13
     - 3,199
     - 0.11
   * - reset_core
     - 19,597
     - 1.42
     - 15,718
     - 0.45
   * - reset_cfg
     - 10,092
     - 0.78
     - 6,200
     - 0.19
   * - registers
     - 9,885
     - 0.50
     - 9,566
     - 0.32
   * - load_forward
     - 19,288
     - 1.24
     - 20,160
     - 0.58
   * - stalls
     - 9,488
     - 0.65
     - 9,479
     - 0.28
   * - pressure
     - 3,346
     - 0.18
     - 3,337
     - 0.10

The extra register reads add 9 to 13 cycles to the plain runs, and
``bench_cycles`` moves from 4,892 to 4,901. Entries per cycle (4.000) and
drain cycles (39) are unchanged. ``make eco-check-rtl`` runs the same 12 runs in
the simulator with the probes and the latency bounds, and all pass (ratio
latency at most 17 cycles, update latency at most 20).

Bad inputs
----------

Five copies of the patched RTL, each with one fault in the new logic, were
run through ``signoff run --only design,bench`` with the ECO bench. Every copy
fails the bench. A failing run stops at its first failure, so the table gives
the runs that failed and one line of each first report. Each bench check took
114 to 135 s, build included, with two copies at a time on 4 threads each.

.. list-table::
   :header-rows: 1

   * - fault
     - failing runs
     - first report
   * - count not held at 0xFFFF
     - errors
     - ``SATURATION_COUNT after clipped ratios beyond 0xffff: expected 0000ffff got 00000002``
   * - unclipped ratio of exactly 0xFFFF counted
     - extremes, reset_core, reset_cfg
     - ``SATURATION_COUNT after the stream: expected 0000000b got 0000000c``
   * - no reset, so no restart at a core reset
     - reset_core, registers
     - ``SATURATION_COUNT after a core reset among clipped ratios: expected 00000000 got 00000006``
   * - cleared by the crossing reset, so also by a configuration reset
     - reset_cfg, registers
     - ``SATURATION_COUNT resent after a configuration reset: expected 00000001 got 00000000``
   * - left out of the status change compare
     - errors, reset_core, reset_cfg, registers
     - ``SATURATION_COUNT after the error beat: expected 00000001 got 00000000``

Coverage and mutants
--------------------

``signoff run signoff/osem_engine_eco1.toml --only coverage,mutants`` (run
eco_cov) passes both checks. No line or branch of the RTL is left uncovered
outside the updater's exclusion of release 1.0. The default draw catches 30
of 30 mutants and 19 of 20 in control logic. The survivor is the constant bit
in the update queue's lane pick that the README describes, which the probes
of ``make check-latency`` catch. Two mutants fall in the new logic
(``ratio_valid`` stuck at 0 in the count's enable, and ``out_clipped`` stuck
at 1), and extremes and short catch them.

A second draw with ``--seed 2`` (run eco_mut2) catches 27 of 30 and 19 of 20.
Its two mutants in the new logic (a bit of ``saturation_copy`` stuck at 1,
and ``ratio_valid`` stuck at 0) are caught. Its four survivors lie in the
updater's carry-save tree and in the bank port, which the patch does not
change. The base configuration with the same seed (run base_mut2) catches 26
of 30 and 19 of 20, with the same four survivors and one more
(``config_take`` stuck at 1 for ``unload_requested``), where the ECO draw took
another mutant.

Unchecked
---------

A ray whose ratio has not left the ratio unit when a core reset starts is not
counted, but the ports cannot show it, because the count restarts from 0 at
the same reset. The cycle in which the core counts a ray shows only within
the age bound. The first read after the configuration reset amid traffic
showed 0, the cleared copy, so a count from within the window was allowed
there but not seen. The netlist runs (``gatesim``) were not run on the
ECO sources.
