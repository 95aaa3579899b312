Crossings at the grade's period (grade_crossing_1)
==================================================

The crossing bench of release 1.1 ran at 889 ps only, and checked the status
age against 16 ``clk`` plus 4 ``cfg_clk`` cycles. At a clock ratio of 5 the
sum of the stages of a status copy (a copy just missed, its acknowledge and
the next copy, each synchronizer a cycle late) is 6 ``cfg_clk`` plus 6
``clk`` cycles, 28.8 ns at 800 ps, equal to that bound (finding G2). The bound
is now 6 ``cfg_clk`` plus 7 ``clk`` cycles, one ``clk`` cycle over the sum at
any ratio, and the bench takes its ``clk`` period from ``+period_ns`` and the
late window of its synchronizers from ``+late_window_ps`` (commits fdce336,
8404bad, cc17af8).

.. list-table:: Bounds of the register port at both clocks
   :header-rows: 1

   * - bound
     - sum of the stages
     - stated bound at 889 ps / 800 ps
   * - CONTROL or a command reaches the core (4 ``cfg_clk`` plus 16 ``clk``)
     - 3 ``cfg_clk`` plus 9 ``clk``: 20.00 / 19.20 ns
     - 30.22 / 28.80 ns, kept
   * - status age (6 ``cfg_clk`` plus 7 ``clk``)
     - 6 ``cfg_clk`` plus 6 ``clk``: 29.33 / 28.80 ns
     - 30.22 / 29.60 ns

Copies arrive only on ``cfg_clk`` edges, so the ages that the bench reaches
lie below the sum: just under 7 ``cfg_clk`` plus one ``clk`` cycle at a
ratio of 4.5, and just under 6 plus one at 0.7995 ns, where ``cfg_clk`` is a
little slower than five ``clk`` cycles. With ``cfg_clk`` a little faster than
five cycles the reachable age nears 28.8 ns, and no target runs that ratio.

Runs
----

Each seed simulates in under a second. The grade runs at 0.7995 ns with an
800 ps late window (``make grade-check-crossing``), release 1.1 at its 889 ps
defaults (``make eco-check-crossing``).

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``eco-check-crossing``, seeds 1 to 3
     - pass, worst age 28.899 / 28.895 / 28.890 ns, 1.34 ns under the bound
   * - ``eco-check-crossing-faults``
     - every seed fails with the fault's own kind (format_error, copy in flight: 20 / 20 / 12; saturation: 557 / 572 / 546)
   * - ``grade-check-crossing``, seeds 1 to 3
     - pass, worst age 24.804 / 24.629 / 24.537 ns, at least 4.82 ns under the bound
   * - ``grade-check-crossing-faults``
     - every seed fails with the fault's own kind (format_error, copy in flight: 63 / 47 / 51; saturation: 678 / 531 / 658)
   * - grade copy with the bound cut to 6 ``cfg_clk`` plus 0 ``clk``
     - fails on every seed, 22 / 25 / 12 failures of kind age
   * - grade copy with the bound cut to 6 ``cfg_clk`` plus 6 ``clk``
     - passes (worst 24.5 ns against 28.8 ns)
   * - ``+period_ns=0.81``, three seeds
     - pass, worst 26.6 ns
   * - ``+period_ns=0.8015``, three seeds
     - fail on coverage only (too few core resets near a ``cfg_clk`` edge)

.. code-block:: text

   crossing: ERROR_COUNT read 4945, sampled at 39507.390 ns, 24.483 ns after the count last held it; ...
   crossing: failures of kind age: 22

At the 889 ps defaults the release 1.1 runs print the same ``crossing:``
lines as before the change except for the margin to the bound. At the grade
the bench cannot make core resets near a ``cfg_clk`` edge (four ``clk``
periods and the late window stay under one ``cfg_clk`` period), so it does
not require them there and says so in its log. A bound cut by one ``clk``
cycle still passes, because the reachable worst lies below the sum of the
stages; the check fails only once the bound comes near the reachable age.

The locked top-level testbench resolves time to 1 ps and toggles ``clk``
every half period, so its runs at 0.7995 ns would run at 800.0 ps with
``cfg_clk`` locked in phase. The grade's design description gives it
0.798 ns, where the phase drifts by 10 ps a ``cfg_clk`` cycle. Its own bounds
of 34 ``clk`` cycles for the status age and for a command to reach the core
were written for 889 ps and are tighter than the interface at 800 ps (37 and
36 cycles). The ``reset_core +reset_format`` and ``midphase`` runs pass on the
grade's copy at 0.7995 ns, and all twelve bench runs pass at 0.798 ns
(``make grade-check-rtl``, ``runs/grade_1.rst``).
