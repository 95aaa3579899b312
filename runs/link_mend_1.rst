Acknowledge across a link reset (link_mend_1)
=============================================

With the port mends, STATUS.format_error follows an error event that the core
keeps until a status copy carrying it is acknowledged. The status crossing's
receiving half returned its acknowledge toggle to 0 at the ``cfg_clk`` edge at
which a configuration reset acted, and the core's link reset arrived three
``clk`` cycles later (hold, two-stage synchronizer, register). Two cycles after
that edge the core saw its synchronized acknowledge equal to a request toggle
at 0, took it for the acknowledge of the copy in flight and dropped the event.
An error counted just after ``cfg_rst_n`` fell was therefore lost whenever its
copy left the request at 0, that is, by the parity of the copies since the last
reset. By the RTL, the configuration crossing has the same order after a core
reset. There a false idle can only let the register file launch a CONTROL copy
that its own link reset then drops and sends again, so nothing is lost.

Mend
----

``eco/link_mend.patch``, in the series of the ECO level, the grade and the
low-power build after the port mends, splits the receiving half's reset in two
(*Plan of the OSEM engine*, section Acknowledges across a link reset). While
held (``destination_block``) the half takes no copy and keeps its
acknowledge. It returns the acknowledge to 0 on ``destination_clear``, the
other side's hold or seen through its synchronizer, which the reset join raises
only after that side's link reset has begun and keeps until it has been seen.
No order of clock edges lets a receiving half's reset reach its sender as an
acknowledge, so the rule holds at any ratio of the two clocks. Keeping the
acknowledge only while ``cfg_rst`` is high would not be enough, because with
``cfg_clk`` at 700 ps the register file's link block, which would then clear
it one ``cfg_clk`` cycle after ``cfg_rst``, still comes before the core's link
reset.

Tests before and after
----------------------

``eco/link_tests.patch`` adds ten first beats of a subset with four format
errors at the end of the reset_cfg run, taken from 2 ns before the fall of
``cfg_rst_n`` to 12 ns after it in resets of 2 to 5 cycles, every other one
after one more status copy so that the copy of the errors leaves with its
request at either level. The crossing bench takes a ``cfg_clk`` period from
the run (``+cfg_period_ns``) and ends with 24 configuration resets, each with
one error counted from 3 ``cfg_clk`` plus 3 ``clk`` periods before the reset's
first edge to 4 ``clk`` periods after it. ``make eco-check-link-unmended``
runs both on a copy without the mend, where each fails:

.. code-block:: text

   reset_cfg: fails as it must, 4 trials: BENCH FAIL 23146.174 ns clk cycle 26006 (format errors around a configuration reset): format error counted around a configuration reset was lost: four errors taken -1.849 ns after cfg_rst_n f...
   crossing seed 1: fails as it must: crossing: failures of kind format_error, configuration reset: 11
   crossing seed 2: fails as it must: crossing: failures of kind format_error, configuration reset: 7
   crossing seed 3: fails as it must: crossing: failures of kind format_error, configuration reset: 8
   crossing_fast_cfg seed 1: fails as it must: crossing: failures of kind format_error, configuration reset: 7
   crossing_fast_cfg seed 2: fails as it must: crossing: failures of kind format_error, configuration reset: 8
   crossing_fast_cfg seed 3: fails as it must: crossing: failures of kind format_error, configuration reset: 5

With the mend the 12 bench runs pass on the RTL and both netlists of each level
(sign-off ``bench`` and ``gatesim``), and on each level's RTL also with the
probes and latency bounds (``make eco-check-rtl``, ``grade-check-rtl``,
``lp-check-rtl``). The crossing bench
passes on three seeds at both ``cfg_clk`` periods at every level, and on 30
seeds at each period on the ECO level's copy. ``make eco-check-ports-unmended``
now leaves out the link patches too, which apply only on top of the port mends,
and its six checks still fail.

Three faults of the crossing bench itself showed at the new period and were
fixed in the bench. At 0.7 ns a core reset round could copy ERROR_COUNT before
the bench's own update at a shared edge and wait for a stale count (9 of 30
seeds). The round now takes the core's final count. The read in the first
``cfg_clk`` cycle after a core reset was timed from real numbers with rounding
noise, and is now timed in whole picoseconds from the release edge. Last, the
grade's run at 4 ns failed its coverage on every seed, because the
configuration crossing's acknowledge now changes only a bounded number of
``clk`` periods after a ``cfg_clk`` edge and never reaches the late window at
0.7995 ns:

.. code-block:: text

   crossing: synchronizer config acknowledge not required to resolve late, 4 clk periods and the late window are 3.998 ns, no more than the cfg_clk period of 4.000 ns

Each synchronizer is now required to resolve late wherever the run's periods
and late window let a change reach its window. A run with a late window of 0
fails with 7 synchronizers that never resolved late.

Bounds after a reset
--------------------

The mend moves the receiving half's clear to the other side's seen, which
still comes before the sender's link reset ends, so the recovery times stay
under the interface's bounds. Worst of three seeds on the ECO level's copy,
measured from the release of the synchronized reset, with the pin
synchronizer's three cycles added:

.. list-table::
   :header-rows: 1

   * - Transfer
     - Bound, ``cfg_clk`` 4 ns
     - Measured
     - Bound, ``cfg_clk`` 0.7 ns
     - Measured
   * - CONTROL's reset value to the core after a configuration reset
     - 50.22 ns
     - 32.84 + 12.00 = 44.84 ns
     - 20.52 ns
     - 16.33 + 2.10 = 18.43 ns
   * - core_ready after a configuration reset
     - 48.44 ns
     - 30.03 + 12.00 = 42.03 ns
     - 18.75 ns
     - 14.42 + 2.10 = 16.52 ns
   * - core_ready after a core reset
     - 64.44 ns
     - 57.89 + 2.67 = 60.55 ns
     - 21.55 ns
     - 15.99 + 2.67 = 18.66 ns
   * - status age
     - 30.22 ns
     - 28.89 ns
     - 10.42 ns
     - 9.04 ns

Layouts and sign-off
--------------------

The ECO level was made again from the routed database of release 1.0, and the
grade and the build were laid out again from their copies. Each level then ran
``signoff run ... --record``, which wrote its rows of ``runs/signoff.csv``.
The ECO's stage was redone once more when ``flow/eco.mk`` gained the new
targets, and its final DEF came out byte for byte the same (SHA-256
09b7c9ab...).

Two layouts failed sign-off at their first run. In the grade, the clock pins
of ratio copy 3 and bank 0, which the tree builder leaves out and the flow
hangs on the nearest leaf after the tree, shared BUFx4 drivers with six and
five registers:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 4393 s
           fail slew/func/TT: 68.6 ps (at most 60), g_store[3].u_ratio_store.line_data[237]$_DFFE_PP_/CLK; 11 of 18304 pins over

The grade now gives each SRAM clock pin a driver of its own at the depth of its
leaf (``CLOCK_SRAM_CELL``), as the low-power build does. In the build, the
router's timing repair rebuilt the first logic of ``sl_out_ready`` with the
port's buffer in it, as it had done to ``mat_valid`` in the grade:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 2183 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: sl_out_ready

The build now holds every port buffer before global routing
(``flow/port_buffers.tcl``, 413 held, 28 of them new), and its run was stopped
there. The grade's second sign-off run was stopped by the kernel for memory,
beside the build's run, a view build and the build's own checks, and ran again
beside the build's run alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO level, port mends
     - ECO level, link mend
     - Grade, port mends
     - Grade, link mend
     - Build, port mends
     - Build, link mend
   * - verdict
     - PASS
     - **SIGNOFF PASS**, 29 passed
     - PASS
     - **SIGNOFF PASS**, 29 passed
     - PASS
     - **SIGNOFF PASS**, 29 passed
   * - synthesized cells
     - 92,555
     - 91,431
     - 93,761
     - 93,126
     - 84,708
     - 86,252
   * - ECO: cells added, removed, moved, nets rerouted
     - 529, 135, 0, 1,175
     - 565, 158, 0, 1,251
     -
     -
     -
     -
   * - setup slack, hold slack
     - +40.7 ps, +4.8 ps
     - +40.7 ps, +4.4 ps
     - +22.5 ps, +6.8 ps
     - +40.8 ps, +5.6 ps
     - +43.2 ps, +5.1 ps
     - +42.1 ps, +5.0 ps
   * - ``clk`` insertion and skew, slow corner
     - 310.8 ps, 55.1 ps
     - 311.2 ps, 56.1 ps
     - 292.0 ps, 35.4 ps
     - 276.4 ps, 21.6 ps
     - 323.1 ps, 45.4 ps
     - 317.2 ps, 46.1 ps
   * - clock slew at registers, TT
     - 57.7 ps
     - 57.7 ps
     - 41.3 ps
     - 24.1 ps
     - 25.4 ps
     - 25.2 ps
   * - power (typical SRAM views)
     - 93.6 mW
     - 93.6 mW
     - 103.9 mW
     - 104.5 mW
     - 77.2 mW, logic 26.46 mW
     - 77.5 mW, logic 26.90 mW
   * - static IR drop, worst rail
     - 1.37%
     - 1.37%
     - 1.52%
     - 1.51%
     - 1.38%
     - 1.37%
   * - mutants caught, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 19 of 20

The mutant draw follows the RTL, so the link mend gave each level a new draw.
Its one survivor at every level is the constant bit in the update queue's lane
pick, which has survived at every level since release 1.0.
The grade's setup slack rose from +22.5 to +40.8 ps at 800 ps; its layout with
the SRAM clock drivers has 14 ps less clock skew.

CI and what was not run
-----------------------

A rehearsal of CI on a clean clone of commit 3c49bf4, with an empty
environment and home folder, passed in 16.6 minutes (``.ci/run``, beside the
grade's sign-off run). It includes ``make eco-check-link-unmended``, the
crossing bench of every level at both ``cfg_clk`` periods, and
``make eco-check-ports-unmended``.

Hand-off views
--------------

``make views`` with ``VIEWS_OF`` set to ``eco1``, ``1250mhz`` and ``lp`` built
the views of the three layouts. Those of the ECO level and of the grade read
back 12 of 12, with the models within 0.84 and 0.61 ps of the block from an
ideal source and within 0.65 and 0.77 ps from the SDC's driving cell. The
build's read back 11 of 12. Its shift model at the slow corner misses one
arc:

.. code-block:: text

   liberty shift_slow reset in setup: largest difference +2.86 ps at rst_n (block 7645.36, model 7648.22)
   readback liberty_shift_slow: FAIL, slack at every port within +2/-2 ps of the routed block's, 1 problems

The model is 2.86 ps optimistic for ``rst_n`` in the shift mode, where the
path has about 7.6 ns of slack. Its fit was not changed, and the miss stands
as an open item. The abstract pins of the grade and of the build equal those
of release 1.0 (``make grade-lef-pins``, ``make lp-lef-pins``), and the
read-back's fault run fails on the moved arc as it must.

Release 1.0
-----------

Release 1.0 is unchanged. Its final DEF, rebuilt on this machine, is byte for
byte that of the release run of 1.4 (SHA-256 0bcfc00c...), and ``signoff run
signoff/osem_engine.toml`` gave **SIGNOFF PASS** on it (29 passed, record 20 of
20 figures within bounds, run link_mend_base_1).

Not run
-------

A release run of the three levels, DRC draws beyond the default one on the
new layouts, and ``make port-margins`` on their views.
