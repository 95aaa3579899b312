Timing models at gates with a held input (models_2)
===================================================

Since the low-power build was laid out again with the link mend, its shift
model at the slow corner gave ``rst_n`` more setup slack than the routed
block from an ideal source, and its read-back failed (runs link_mend_1 and
clean_signoff_1):

.. code-block:: text

   liberty shift_slow reset in setup: largest difference +2.86 ps at rst_n (block 7645.36, model 7648.22)
   readback liberty_shift_slow: FAIL, slack at every port within +2/-2 ps of the routed block's, 1 problems

This run found the cause, mended it in the view scripts (commit 0cbb8da)
and built the views of all four levels again. The layouts, the RTL, the
constraints, the sign-off configurations and the read-back's 2 ps bar are
unchanged. All figures come from this machine on 2026-12-26, from the four
layouts rebuilt from commit 17929f2, whose final DEFs are byte for byte
those of run clean_signoff_1 (SHA-256 0bcfc00c..., 09b7c9ab..., fecec1d6...
and b558b3a1...). ``make -k -j 3 views VIEWS_OF=lp`` with the scripts of
17929f2 gave the miss above again, with the same figures.

Cause
-----

The worst path from ``rst_n`` in the shift mode ends at the enable of the
clock gate ``g_updater[1].u_updater.u_clock_gate.u_cell``. It was timed in
sign-off's timer (the netlist view and the slow SPEF) and in the model's
writer (the routed database and the same SPEF), under the model's
constraints, side by side. The two agree to 0.05 ps on every cell up to the
NAND2 ``_131436_``, and then part:

.. list-table::
   :header-rows: 1

   * - Pin
     - Sign-off's timer
     - Model writer
   * - ``_131436_/A`` (held at 1), slew rise / fall
     - 93.83 / 77.17 ps
     - 35.73 / 35.70 ps
   * - ``_131436_/Y``, slew fall (B rises)
     - 25.38 ps
     - 18.84 ps
   * - ``_135472_/Y`` (OA21), delay
     - 26.04 ps
     - 24.57 ps
   * - data arrival at the gate's enable
     - 2370.63 ps
     - 2367.76 ps
   * - setup slack
     - 7645.36 ps
     - 7648.22 ps (the model: 7648.22 ps)

Input A of ``_131436_`` is on the ``test_mode`` tree, which the shift mode
holds at 1 by case analysis. Sign-off's timer times the held net as its cells
drive it (128 ps of slew behind the tree's ``HB1xp67`` into 6.8 fF), and sets
the slew at the gate's output by every arc of the gate, the held input's
included: the A arc gives 25.4 ps, the live B arc 18.8 ps. The writer gives
the held net's driver no slew and passes none through the held input's arc,
so the output takes the B arc's 18.8 ps. Both compute the B arc's delay alike
(7.50 ps). The slower edge made each later cell on the path slower in
sign-off's timer, by 2.86 ps in all, and the model, which is the writer's
timing, was optimistic by that much. From the SDC's driving cell the fitted
pin capacitance of ``rst_n`` took the difference up (block and model 7647.58
ps), so only the read-back from an ideal source showed it. Giving the writer
sign-off's slew at ``_131436_/A`` alone (``set_assigned_transition``) did not
move its output slew, which confirms that the writer passes no slew through
a held input's arc.

Why the build's earlier layouts read back within 2 ps at ``rst_n`` was not
traced.

Mend
----

``flow/held_slews.tcl`` times the netlist view with the corner's SPEF under
the model's constraints in sign-off's timer, finds every output that a
combinational arc from a held input reaches and that is not held itself,
and writes its slews (late and early, rise and fall). An output on a port
would be left out, because its slew depends on the top's load; none was.
``flow/views_timing.tcl`` reads the writer's own slews at those outputs, and
then gives sign-off's with ``set_assigned_transition`` where the two differ
by more than 0.05 ps. It reads all of them before it sets the first: a first
try that read and set in turn at 18,566 outputs of gates with any held input,
the flops' and clock gates' among them, took 20 minutes, because the writer
times the design again after each setting. Given a table with one pin renamed, and one with an unparsed line, the
writer's session stopped with exit status 1 and wrote no model, as it must.
Only combinational arcs are taken,
since a flop's or clock gate's held scan enable has no arc to its output; on
those outputs the two timers differ by at most 0.8 ps at a flop and 1.6 ps at
a clock gate's early slew, which the models already carry within the bar.

The outputs and the slews given, by level and model (each output has four
slews):

.. list-table::
   :header-rows: 1

   * - Level
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - release 1.0
     - 4 outputs, 8 slews, largest +22.23 ps at ``_102289_/Y``
     - 4, 8, +14.12 ps at ``_102289_/Y``
     - 2, 8, +2.99 ps at ``_142193_/Y``
     - 2, 8, +1.44 ps at ``_142193_/Y``
   * - ECO level
     - 4, 8, +17.34 ps at ``_102289_/Y``
     - 4, 8, +12.31 ps at ``_102289_/Y``
     - 2, 8, +3.03 ps at ``_142193_/Y``
     - 2, 8, +1.61 ps at ``_120470_/Y``
   * - 1.25 GHz grade
     - 4, 9, +7.19 ps at ``_136834_/Y``
     - 4, 8, +4.71 ps at ``_136834_/Y``
     - 3, 9, -3.63 ps at ``_136835_/Y`` (early)
     - 3, 9, -1.68 ps at ``_136835_/Y`` (early)
   * - low-power build
     - 3, 7, +5.44 ps at ``_132743_/Y``
     - 3, 6, +5.49 ps at ``_132743_/Y``
     - 3, 9, +13.31 ps at ``_131436_/Y``
     - 3, 8, +8.44 ps at ``_131436_/Y``

Results
-------

``make views`` at each level, with ``VIEWS_OF`` unset, ``eco1``, ``1250mhz``
and ``lp``: every set read back 12 of 12, and the read-back's fault run failed
on the moved arc as it must. Largest difference of a model from the block at
any port, over the four models of a level (a negative figure is pessimistic):

.. list-table::
   :header-rows: 1

   * - Level
     - ideal source, before
     - ideal source, after
     - SDC's driving cell, before
     - SDC's driving cell, after
   * - release 1.0
     - 0.80
     - -0.53 (``sl_out_data[6]``, func slow)
     - 0.65
     - -0.65 (``sl_out_data[6]``, func slow)
   * - ECO level
     - 0.84
     - -0.52 (``sl_out_data[6]``, func slow)
     - 0.65
     - -0.65 (``sl_out_data[6]``, shift slow)
   * - 1.25 GHz grade
     - 0.61
     - -0.61 (``sl_out_data[46]``, func slow)
     - 0.77
     - -0.77 (``sl_out_data[26]``, func slow)
   * - low-power build
     - +2.86 (``rst_n``, shift slow)
     - -0.61 (``sl_out_data[18]``, func slow)
     - 0.64
     - -0.71 (``scan_out[7]``, shift slow)

The "before" figures are those that the runs recorded, by size alone: for
release 1.0 its release run of 1.4 (``runs/release_1_4.rst``; run models_1
put that 0.80 ps at ``rst_n``, setup, shift slow), for the other three levels
run link_mend_1. ``rst_n`` in the shift mode at the slow corner now reads -0.11 ps from
an ideal source (block 7645.36, model 7645.25) and +0.00 ps from the driving
cell. The abstract pins of the grade and of the build equal 1.0's (``make
grade-lef-pins``, ``make lp-lef-pins``), and ``make model-paths
VIEWS_OF=lp`` ran with the shared loading script.

Not done
--------

The models' arcs at other table points than the ideal source and the SDC's
driving cell were not compared with the block. A slew given at an output is
fixed for every input slew of the model's table, so an arc through such a
gate does not follow the input's slew there; the gates seen lie behind at
least one buffer from every port.
