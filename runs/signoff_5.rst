Sign-off of releases 1.0 and 1.1 at commit a7a9cf9 (signoff_5)
==============================================================

A clean clone of commit a7a9cf9, placed beside the lock folder so that the
lock check runs, with an empty build folder, ran

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6

It built release 1.0 from the RTL to GDS, ran the own checks on its final
layout, signed it off and built its views, then built the ECO of release 1.1
on that database, ran the ECO's own checks and equivalence, signed it off with
``signoff/osem_engine_eco1.toml`` and built its views. The run recorded both
configurations' figures in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS osem_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS osem_engine-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  lock         2 of 2 items passed      (osem_engine)
   PASS  frozen       4 of 4 items passed      (osem_engine-eco1)
   PASS  goals        7 of 7 items passed      (osem_engine-eco1)

Every figure of release 1.0 equals signoff_4 and release_1_0 (setup +40.7 ps,
hold +4.3 ps, 105,114 cells, IR 1.37%, 93.4 mW), and the lock check ran and
passed, which it could not in either of those runs. The own checks passed on
both layouts: floorplan and SLVT share (1.12% each), clock insertion and skew
on each layout's extraction, scan shift on all eight chains (0 wrong bits),
four-state and latency checks on both RTL versions, the crossing bench and its
two faults, and both equivalence proofs with their one-gate faults. Every view
read back on release 1.0.

The ECO of this run passed every check, but its hold slack was +2.8 ps at the
fast corner, on ``cfg_wdata[10]`` to ``u_regs.irq_abort_enable``, a path of
1.0 that had +4.7 ps there. The 16 new flops on ``cfg_clk`` hung on the leaf
of their nearest register file flops and made it 4 ps later (cfg_clk
insertion 137.1 to 141.3 ps at the slow corner). Since the ECO must not take
hold below the +4.3 ps of 1.0, commits c7ae0cd and 14c02d4 give the new flops
of each leaf a copy of its driver and repair hold to +4.8 ps
(``runs/eco1_1.rst``). This run's ECO figures in ``runs/signoff.csv`` are a
record of the earlier layout; the record check of signoff_6 held the final
ECO's figures to them and passed (20 of 20). The ECO views of this run
stopped at the netlist read-back on a make fault, fixed in cd056b5.
