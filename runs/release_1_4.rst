Release run of commit 8e11759
=============================

A clean clone of commit 8e11759, beside the lock folder and with an empty
build folder, ran

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release VIEWS_RELEASE=1 SIGNOFF_JOBS=8

on 2026-12-24 from 14:46 to 19:06, 260 minutes (flow on eight threads,
sign-off on eight, each view set with three jobs of four threads). It built
release 1.0 from the RTL to GDS, ran the own checks on its final layout, the
sign-off command with the release bars and the hand-off views; then the ECO
of release 1.1 on that routed database with its own checks, crossing bench
and faults, four-state and latency checks, equivalence and its fault run,
the sign-off command and the ECO's views; then the 1.25 GHz grade with
``make grade-signoff``; and last the low-power build with ``make
lp-signoff``: the build from its patched RTL to GDS, its own layout checks
(floorplan, SLVT, clocks, scan, spare cells and the spare check's fault run,
the spare list), the four-state and latency checks, the crossing bench and
its faults, the clock gate activity check and its fault run, equivalence of
its RTL with 1.1's and of its final netlist with its RTL with both fault
runs, the sign-off command, its views and the check of its abstract's pins
against those of 1.0. From 15:10 to 16:40 four DRC draws on the build's
layout of the working tree (``runs/drc_lp_1.rst``) ran beside it, on three
threads each, two at a time.

.. code-block:: text

   SIGNOFF PASS osem_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS osem_engine-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS osem_engine_1250mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS osem_engine_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every sign-off ran with the release bars, the lock and record checks
included, and the build's with its goal of at most 30.0 mW of logic power.
The final DEF of each level is byte for byte that of the working tree before
the release (sha256 of the final DEF):

.. list-table::
   :header-rows: 1

   * - level
     - final DEF
     - same as
   * - 1.0
     - 0bcfc00cd13690a4...
     - release runs of 1.2 and 1.3
   * - 1.1
     - f2c9dce3751b5fa7...
     - release runs of 1.2 and 1.3
   * - grade
     - 3fba4d6527384f3c...
     - run grade_1, release run of 1.3
   * - low-power build
     - aec1e88f0067e275...
     - run lp_3 (``runs/lp_1.rst``)

So every figure of the four layouts equals those runs'.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
     - grade
     - low-power build
   * - setup slack (func SS)
     - +40.7 ps at 889 ps
     - +40.7 ps at 889 ps
     - +24.5 ps at 800 ps
     - +44.1 ps at 889 ps
   * - hold slack (FF)
     - +4.3 ps
     - +4.8 ps
     - +4.5 ps
     - +4.9 ps
   * - synthesized cells
     - 91,845
     - 92,341
     - 93,153
     - 85,144
   * - cell area (sign-off)
     - 15,861 um2
     - 15,901 um2
     - 15,917 um2
     - 15,469 um2
   * - clk insertion max, skew (slow, extracted)
     - 310.7 ps, 46.2 ps
     - 310.7 ps, 55.1 ps
     - 278.5 ps, 27.2 ps
     - 341.2 ps, 60.0 ps
   * - power, workload
     - 93.4 mW
     - 93.5 mW
     - 104.1 mW
     - 77.4 mW, logic 26.6 mW (goal 30.0)
   * - mutants, in control logic
     - 30 of 30, 19 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20 (survivors 101 and 104, as in 1.1)
   * - scan chains on clk, chain 7
     - 2,591 to 2,592; 103
     - 2,591 to 2,624; 119
     - 2,596 to 2,597; 119
     - 2,613 to 2,614 with 120 spare flops; 119
   * - crossing bench, worst status age
     - not run (the bench is part of 1.1)
     - 28.899 ns (bound 30.22 ns)
     - 24.804 ns at 0.7995 ns (bound 29.6 ns)
     - 28.899 ns (bound 30.22 ns)

The build's own checks
----------------------

.. code-block:: text

   floorplan check: 84 checks, 0 missed
   clocks clk     func  slow spef     flops 18293 srams 8 gates 136 insertion 281.2 293.5 341.2 ps skew  60.0 ps gates 131.0..267.6 ps limits 350 80 pass
   clocks clk     func  fast spef     flops 18293 srams 8 gates 136 insertion 168.0 176.0 196.1 ps skew  28.2 ps gates 82.1..161.3 ps limits 350 80 pass
   pass: spares 900 of 101106 cells, 0.89% (from 0.75 to 1.25%) in 60 groups
   pass: every point of the logic band (30898 um2) within 22 um of a group (farthest 18.4 um at (31.7, 2.7))
   spare check: 12 checks, 0 missed
   check-spares-fault: the check fails on the moved input, as it must
   check-gate-activity: PASS, 128 gates, report build/gate_activity/report.tsv

The gate activity check gave the same open shares as in lp_3 (update queue
entries 3.3%, bank lines 2.7%, ratio store lines 9.3%, visited maps 9.4%,
ratio queue entries 0.4% of the workload window), and its fault run, with a
bank line gate's enable tied high in every instance of the bank port, failed
on each of the 64 bank line gates. The equivalence of the build's RTL with
1.1's register by register was proven with each gate taken as an enable; its
fault run (the visited map gate without its reset term) ended undecided and
passed on the report's differing point ``g_store[3].u_ratio_store.visited[0]``
with only clock gates unpaired. The final netlist was proven equal to the
build's RTL, and the run with one changed gate found the difference.

Views
-----

Each of the four view sets was built as a release set and read back 12 of
12, every Liberty model within 2 ps of its routed block from an ideal source
and from the SDC's driving cell, and ``views-readback-fault`` failed the
read-back on a model with one setup arc moved by 3 ps in each set, as it
must. The largest difference of a model's slack from the block's at any port,
from the read-back reports:

.. list-table::
   :header-rows: 1

   * - view set
     - ideal source
     - SDC's driving cell
   * - 1.0 (``build/views``)
     - 0.80 ps
     - 0.65 ps
   * - 1.1 (``build/views_eco1``)
     - 0.53 ps
     - 0.65 ps
   * - grade (``build/views_1250mhz``)
     - 0.56 ps
     - 0.70 ps
   * - low-power build (``build/views_lp``)
     - 1.10 ps
     - 0.60 ps

``make grade-lef-pins`` and ``make lp-lef-pins`` found the 442 pins of each
abstract equal to those of 1.0 in name, order, direction and shape. The
working tree of the clone stayed clean: the seven layout pictures in ``doc/``, each written again
by the run, came out byte for byte as committed.

.. code-block:: text

   readback liberty_func_slow: pass, slack at every port within 2 ps of the routed block's, from an ideal source and from the SDC's driving cell
   views-readback-fault: pass, the read-back fails on the moved arc
   lef pins: pass, 442 pins equal in name, order, direction, use and shapes

Not done
--------

Sign-off refuses ``--record`` in a release run, so ``runs/signoff.csv``
keeps the rows it had at the commit: those of ``osem_engine`` and
``osem_engine-eco1`` from run record_2, those of the grade from run
grade_record and those of the build from run lp_3, all on the same layouts
as this run; the record check passed for each level. ``make -j 2 signoff``
was not run. Power, IR drop and the SRAM paths rest on the SRAMs' typical
views and are estimates.
