First routed layout of the 1.25 GHz grade (grade_1)
===================================================

The flow went on from grade_place_2 (``runs/grade_place_1.rst``) to the tree,
routing and GDS with the settings of release 1.0 and nothing added. On 8
threads the tree took 25 s, global routing 40 s, detailed routing 10 s with
no violation, and the whole flow from the RTL about five minutes (commit
54dd31c, with the design description at 0.798 ns from commit 897780f for the
bench runs). The post-tree repair, which reads the constraints again so
that the port budgets follow the mean clock arrival, closed the 26 ps left at
placement, and the flow's own final report gave a worst slack of +17.3 ps.

Sign-off
--------

``signoff run signoff/osem_engine_1250mhz.toml -j 8`` (30 minutes) passed
every check except ``record``, which fails because ``runs/signoff.csv`` has
no row for the grade yet.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 355 s
   PASS  bench        16 of 16 items passed, 484 s
   PASS  slack        36 of 36 items passed, 550 s
   PASS  clocks       16 of 16 items passed, 1489 s
   PASS  drc          3 of 3 items passed, 1644 s
   PASS  mutants      2 of 2 items passed, 1766 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for osem_engine_1250mhz: run once with --record, and commit it
   SIGNOFF FAIL osem_engine_1250mhz (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 at 800 ps (grade_start_1)
     - grade_1
   * - setup WNS, func SS
     - -48.3 ps, 361 endpoints
     - +24.5 ps
   * - setup WNS, func FF
     - +134.7 ps
     - +162.6 ps
   * - hold WNS, FF and SS
     - +4.8 ps, +17.4 ps
     - +4.5 ps, +16.9 ps
   * - slice input margin (``sl_out_ready``)
     - -20.3 ps
     - +28.0 ps
   * - matrix input margin (``mat_valid``)
     - pass
     - +46.6 ps
   * - synthesized cells
     - 92,341
     - 93,153
   * - placed cells, SLVT share
     - 105,399, 1.10%
     - 106,156, 3.09%
   * - utilization
     - not measured (1.0: 56.1%)
     - 56.2%
   * - insertion delay, skew (clk, slow, extracted)
     - 310.7 ps, 55.1 ps
     - 278.5 ps, 27.2 ps
   * - power, workload, typical corner
     - 93.5 mW at 889 ps
     - 104.1 mW at 798 ps (macros 56.0 mW)
   * - static IR drop, worst rail
     - 1.37%
     - 1.56%

The port margins come from ``make port-margins VIEWS_OF=1250mhz`` on the
grade's views, the clock figures from ``make grade-checks``. The SRAM paths
and the power rest on the macros' typical views, so they are estimates. The
grade's own layout puts the port registers closer to their pins than the ECO
of 1.1 could, and its tree comes out 32 ps earlier with half the skew, which
is where most of the 89 ps went back.

Own checks
----------

- ``make grade-checks``: floorplan and scan targets (84 checks, none missed),
  SLVT 3,278 of 106,156 cells (3.09%, limit 28%), every clock within 350 ps
  and 80 ps in both modes at both corners, scan shift through all eight
  chains with no wrong bit.
- ``make grade-check-rtl``: the four-state check and the 12 bench runs with
  the latency probes at 0.798 ns (ratio latency 17, update latency 20).
- ``make equivalence-grade``: the final netlist equals the grade's RTL
  (exit 0), and ``equivalence-grade-fault`` finds the changed gate (exit 1).
  The same job against the RTL of release 1.1 (``build/eco/src``) also gives
  exit 0, so the unload count patch changes no function.
- ``make grade-check-crossing`` and its faults pass at 0.7995 ns.
- Every view of ``make views VIEWS_OF=1250mhz`` reads back, each model
  within 2 ps of the block, and ``flow/lef_pins.py`` finds the abstract's 442
  pins equal to those of release 1.0 in name, order, direction and shape.

Not done in this run: the record row (a ``--record`` run follows), and the
release bars, which the release run applies.
