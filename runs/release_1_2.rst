Release run of commit b1462f4
=============================

A clean clone of commit b1462f4, beside the lock folder and with an empty
build folder, ran

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release VIEWS_RELEASE=1

in 143 minutes (flow on eight threads, sign-off on four, each view set
with three jobs of four threads) on 2026-12-23 and 24, while a CI rehearsal
of the same commit ran beside it for its first 15 minutes. It built release
1.0 from the RTL to GDS, ran the own checks on its final layout, the sign-off
command with the release bars and the hand-off views; then the ECO of release
1.1 on that routed database, its own checks, the crossing bench and its
faults, the four-state and latency checks on the patched RTL, equivalence and
its fault run, the sign-off command with the release bars and the ECO's
views. Both view sets were built as release sets and all twelve read-backs of
each passed, with ``views-readback-fault`` failing the read-back on a model
with one setup arc moved by 3 ps, as it must. The working tree stayed clean: both layout pictures came out byte for byte
as committed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 1102 s
   PASS  slack        36 of 36 items passed, 1538 s
   PASS  drc          3 of 3 items passed, 2890 s
   PASS  mutants      2 of 2 items passed, 3021 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS osem_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 343 s
   PASS  bench        16 of 16 items passed, 1449 s
   PASS  mutants      2 of 2 items passed, 2990 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS osem_engine-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. code-block:: text

   readback signoff: pass, report copied        (each set, PASS release)
   readback liberty_func_slow: pass, slack at every port within 2 ps of the routed block's, from an ideal source and from the SDC's driving cell
   readback liberty_shift_fast: pass, slack at every port within 2 ps of the routed block's, from an ideal source and from the SDC's driving cell
   readback sdc_shift: pass, slack equal to the project SDC's within 0.5 ps
   views-readback-fault: pass, the read-back fails on the moved arc

Both layouts came out as in release_1_1 and release_1_1b: setup +40.7 ps,
hold +4.3 ps (1.0) and +4.8 ps (1.1), 105,114 and 105,399 cells, mutants 30
of 30 with 19 and 18 of 20 in control logic. The 1.1 bench now includes the
core resets against a format error in flight in its reset_core run
(``runs/reset_format_1.rst``), and its sign-off bench passes 16 of 16. The
models read back as in ``runs/models_1.rst``:

.. list-table:: Largest difference of a model from the block at any port (ps)
   :header-rows: 1

   * - View set
     - From an ideal source
     - From the driving cell
   * - release 1.0
     - 0.80 (``rst_n``, setup, shift, slow)
     - 0.65 (``sl_out_data[6]``, setup, slow)
   * - release 1.1
     - 0.53 (``sl_out_data[6]``, setup, slow)
     - 0.65 (``sl_out_data[6]``, setup, slow)

The figures of release 1.0 equal those of run models_1, which was made on the
same layout from the working tree that became commit 1908077. The run took
28 minutes longer than release_1_1 (115 minutes), for the four models of each release with
their fits and two read-backs each.
