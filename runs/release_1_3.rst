Release run of commit 045f1bf
=============================

A clean clone of commit 045f1bf, beside the lock folder and with an empty
build folder, ran

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release VIEWS_RELEASE=1 SIGNOFF_JOBS=8

on 2026-12-24 from 04:22 to 07:32, 189 minutes (flow on eight threads, sign-off on
eight, each view set with three jobs of four threads). It built release 1.0
from the RTL to GDS, ran the own checks on its final layout, the sign-off
command with the release bars and the hand-off views; then the ECO of
release 1.1 on that routed database with its own checks, crossing bench and
faults, four-state and latency checks, equivalence and its fault run, the
sign-off command and the ECO's views; then the 1.25 GHz grade from the RTL
to GDS with ``make grade-signoff``: its own layout checks, the four-state and
latency checks at 0.798 ns, the crossing bench at 0.7995 ns and its faults,
equivalence and its fault run, the sign-off command, its views and the check
of its abstract's pins against those of 1.0.

.. code-block:: text

   SIGNOFF PASS osem_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS osem_engine-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS osem_engine_1250mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every sign-off ran with the release bars, the lock and record checks
included. The final DEF of each level is byte for byte that of the working
tree before the release (releases 1.0 and 1.1 as in release_1_2, the grade
as in grade_1), so every figure of the three layouts equals those runs'.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
     - grade
   * - setup slack (func SS)
     - +40.7 ps at 889 ps
     - +40.7 ps at 889 ps
     - +24.5 ps at 800 ps
   * - hold slack (FF)
     - +4.3 ps
     - +4.8 ps
     - +4.5 ps
   * - synthesized cells
     - 91,845
     - 92,341
     - 93,153
   * - cell area
     - 15,860.6 um2
     - 15,900.5 um2
     - 15,917.4 um2
   * - SLVT share
     - 1.12%
     - 1.10%
     - 3.09%
   * - clk insertion max, skew (slow, extracted)
     - 310.7 ps, 46.2 ps
     - 310.7 ps, 55.1 ps
     - 278.5 ps, 27.2 ps
   * - power, workload
     - 93.4 mW
     - 93.5 mW
     - 104.1 mW
   * - static IR drop, worst rail
     - 1.37%
     - 1.37%
     - 1.56%
   * - mutants, in control logic
     - 30 of 30, 19 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - crossing bench, worst status age
     - not run (the bench is part of 1.1)
     - 28.899 ns (bound 30.22 ns)
     - 24.804 ns at 0.7995 ns (bound 29.6 ns)

Views
-----

Each of the three view sets was built as a release set and read back 12 of
12, every Liberty model within 2 ps of its routed block from an ideal source
and from the SDC's driving cell, and ``views-readback-fault`` failed the
read-back on a model with one setup arc moved by 3 ps in each set, as it
must. ``make grade-lef-pins`` found the grade's 442 pins equal to those of
1.0 in name, order, direction and shape. The working tree of the clone stayed
clean: the four layout pictures came out byte for byte as committed.

.. code-block:: text

   readback signoff: pass, report copied
   readback liberty_func_slow: pass, slack at every port within 2 ps of the routed block's, from an ideal source and from the SDC's driving cell
   lef pins: pass, 442 pins equal in name, order, direction, use and shapes

Not done
--------

Sign-off refuses ``--record`` in a release run, so ``runs/signoff.csv``
keeps the rows it had at the commit: those of ``osem_engine`` and
``osem_engine-eco1`` from run signoff_5, those of the grade from run
grade_record, and every figure of this run lay within 2% of them. ``make -j 2
signoff`` was not run. Power, IR drop and the SRAM paths rest on the SRAMs'
typical views and are estimates.
