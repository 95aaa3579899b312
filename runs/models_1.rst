Timing models against the routed block (models_1)
=================================================

The Liberty models of releases 1.0 and 1.1 timed the inputs up to 14.4 ps
(slow) and 7.1 ps (fast) more pessimistically than the routed block, and the
read-back let a model be 20 ps late. This run found three causes, fixed each
in the view scripts, added a model of the shift mode, and tightened the
read-back to 2 ps each way. The layout, the RTL and the sign-off
configurations are unchanged. All figures below come from the release 1.0
layout rebuilt on this machine from commit e1055d6 (the same layout as the
release run of 1.1), unless a line names release 1.1.

Method
------

The block is timed from the netlist and SPEF views under each mode's
constraints as they stand before the clock tree (port delays from the clock
edge), with the SDC's loads. The model is timed in a wrapper that connects
each port straight to the model's pin, under the same constraints. For each
port the worst setup and hold slack of the two are compared. The comparison
is made twice: from an ideal source at every input, which checks the arcs
alone, and from the SDC's driving cell (``BUFx2_ASAP7_75t_R``), as sign-off
times the block.

Cause 1: the writer's timer
---------------------------

The worst differences of the old models sat at two ports. The paths of the
block (sign-off's timer) and of the model's writer (the layout tool) were
timed side by side with the same database, SPEF and constraints at the slow
corner. They differ in one cell each:

.. list-table::
   :header-rows: 1

   * - Port, check
     - Cell and arc
     - Sign-off's timer
     - Model writer
     - Old model against the block
   * - ``cfg_req``, setup
     - ``_120484_`` (AO33x2), B1 to Y
     - 74.73 ps
     - 84.03 ps
     - -9.48 ps
   * - ``mat_ray_bin[6]``, hold
     - ``_162272_`` (AO32x1), A2 to Y
     - 38.50 ps
     - 24.12 ps
     - -14.35 ps

Both cells have one net on two inputs (A1 and B1 of ``_120484_``, A2 and A3
of ``_162272_``). The writer's timer treats inputs that carry one signal as
switching together and then uses a conditional arc of the cell (a ``when``
with both inputs changing), which gives a longer late delay and a shorter
early one. Sign-off's timer uses the cell's default arc for each input. The
difference enters every arc whose path passes such a gate, so the old models
were pessimistic at both setup and hold, by about the same amount at both
corners in proportion to the gate delays. With the writer's own setting that
times each input on its own (``tools/README.rst``), the two timers agree to
0.03 ps on both cells, and the read-back from an ideal source came within
0.23 ps at every input at both corners.

The terms that the issue listed as candidates were checked and are not the
cause. The capture register's clock arrival, its derate (0.95 early for
setup, 1.05 late for hold), the clock reconvergence pessimism removal (0 at
an input, which shares no clock path with the launch), the uncertainty (not
in the arcs, which the wrapper applies again) and the register's setup and
hold times were equal in both timers. The model's table point is the slew
at the pin and at the clock pin, 0 ps in the read-back. The agreement with
5% of the clock insertion was a coincidence of the gate delays. Writing the
model's constraints before the tree is right, because the writer counts the
arcs from the clock pin. The SDC views are written by OpenROAD, which picks
the reference registers as sign-off does, and they read back equal to the
project SDC.

OpenROAD's own ``write_timing_model`` was run on the same database as an
alternative writer. Its arcs are scalar, its checks leave out the derates
(``cfg_req`` setup 157.8 ps against 176.2 ps in the block) and it writes only
the late clock-to-output delay (110 output arcs against 220), so it was not
taken.

Cause 2: the clock gates in the shift mode
------------------------------------------

The first shift-mode models had arcs at inputs that the block did not time
at all (for example ``sl_in_data[0]``, a 225 ps hold check), and were 8.2 ps
pessimistic at ``cfg_addr[4]``. The registers behind clock gates have no
clock in the shift mode in OpenSTA: ``scan_en`` holds each gate open by case
analysis, and the gate's clock arc has a ``when`` condition, so no edge
passes. Sign-off times these registers, with copies of the cell libraries in
which that condition is dropped. The views now use such copies
(``flow/liberty_icg.py``, equal line for line to sign-off's copies of this
run), for the block, the model writer, the SDC views and the port margins.
The shift-mode models then read back within 0.8 ps.

The same fault made the shift SDC view of releases 1.0 and 1.1 wrong: its
port delays named reference registers chosen from the registers outside the
clock gates only (``u_regs.u_reset_join.cfg_link_reset`` and
``u_update_queue.storage[3]...``). Written with the copies, the shift view
names the same registers as the func view. The func SDC view is unchanged,
line for line, and both SDC views read back equal to the project SDC (setup
+7,435.35 ps and hold +17.41 ps at the slow corner in the shift mode, as
before).

Cause 3: the wire behind a pin
------------------------------

Timed from the SDC's driving cell, the models were up to 13.1 ps late at
long inputs (``sl_in_data[18]``, whose pin carries 20.4 fF) and 4.0 ps at
the matrix stream, pessimistic for setup and optimistic for hold. A driver at
the top sees the model's pin as one capacitance, the writer's total of the
wire and the first cells. In the block the resistance of the wire shields
part of it, so the driver is faster than into the lumped capacitance. A
Liberty pin carries one capacitance range and no wire, so
``flow/model_pins.py`` fits the range of each input to the block driven by
the SDC's driving cell: the late bound from the setup slack and the early
bound from the hold slack, each on a line through the writer's value and a
model with every input at 60%, in two rounds. At ``sl_in_data[18]`` the
range became 15.5 to 16.9 fF. The fitted capacitances stand for that
driving cell. With a stronger or weaker driver the shielding differs, and
the read-back from an ideal source shows the arcs without the fit.

Derates
-------

The writer puts the block's derates into the setup and hold checks, but not
into the clock-to-output arcs, so the old read-back derated those arcs again
in the wrapper. ``flow/model_finish.py`` now scales each clock-to-output arc
by the block's derate (1.05 for the late group, 0.95 for the early group with
an ``sdf_cond``), so every arc carries the block's on-chip variation, and the
wrapper sets a derate of 1.0 on the model as the top must. Every output
reads back within 0.65 ps that way. The scaling is exact because each output
is launched by a register through cells and wires that all carry the 5%; no
SRAM output reaches a port.

Ports bounded by ``set_max_delay``
----------------------------------

In the func mode ``rst_n`` and ``cfg_rst_n`` reach only the first stage of
two-flop synchronizers, and ``scan_in`` reaches only scan inputs that
``scan_en`` holds off. The writer gave them setup arcs against the clock,
which would make the top time an asynchronous input as a synchronous one.
``model_finish.py`` drops the checks of these ten inputs from the func
models, and the bounds stay in the func SDC view. ``scan_out`` keeps its
clock-to-output arcs, which are true in the func mode, and its bound stays in
the SDC view too. In the shift mode every port has arcs.

Results
-------

Largest difference of the model's slack from the block's at any port of a
group, in ps (negative: the model is pessimistic). The old models are those
of release 1.0, timed from an ideal source with the wrapper derating their
clock-to-output arcs, as the old read-back did. The new ones are shown from
an ideal source and from the SDC's driving cell.

.. list-table:: func mode, before and after
   :header-rows: 1

   * - Group, check
     - Old, slow
     - Old, fast
     - New, slow (ideal / driven)
     - New, fast (ideal / driven)
   * - matrix stream inputs, setup
     - -0.54
     - -0.53
     - -0.13 / +0.02
     - +0.05 / +0.01
   * - matrix stream inputs, hold
     - -14.35
     - -6.45
     - +0.23 / -0.17
     - -0.06 / +0.04
   * - slice port inputs, setup
     - -0.15
     - -0.24
     - -0.15 / +0.01
     - +0.07 / +0.01
   * - slice port inputs, hold
     - +0.23
     - -0.07
     - +0.23 / -0.01
     - -0.07 / -0.01
   * - register port inputs, setup
     - -9.48
     - -5.48
     - -0.16 / +0.00
     - -0.14 / -0.01
   * - register port inputs, hold
     - -13.11
     - -7.11
     - -0.08 / +0.01
     - +0.05 / +0.01
   * - outputs, setup
     - -0.53
     - -0.31
     - -0.53 / -0.65
     - -0.31 / -0.45
   * - outputs, hold
     - -0.43
     - -0.25
     - -0.43 / -0.33
     - -0.25 / +0.16

In the shift mode every port of every group, the scan and reset ports
included, is within 0.80 ps from an ideal source (``rst_n`` setup, slow) and
within 0.65 ps from the driving cell. Before the pin fit, the func model at
the slow corner was within 0.23 ps from an ideal source but 13.24 ps
optimistic for hold and 13.06 ps pessimistic for setup at ``sl_in_data[18]``
from the driving cell, and 3.99 ps at the matrix stream.

``make views-readback-fault`` moves the setup arcs of ``mat_data[0]`` in the
func model at the slow corner by 3 ps and passes only when the read-back
fails on that copy. It failed there as it should:

.. code-block:: text

   model_finish: 1 setup arcs of mat_data[0] moved by +3 ps
   liberty func_slow problem: mat_data[0] setup: block 549.68 ps, model 546.68 ps
   readback liberty_func_slow: FAIL, slack at every port within +2/-2 ps of the routed block's, 1 problems
   views-readback-fault: pass, the read-back fails on the moved arc

Paths under the func SDC view
-----------------------------

``make model-paths`` times the worst setup and hold path from one input of
each group under the func SDC view, as sign-off does (driving cells and
reference registers included), and sets each beside the func model's arc,
read at the path's own clock and data slew. The block's margin is counted
as the arc is, from the pin: data delay from the port, less the capture
clock's arrival from the clock pin, plus the register's setup time (for
hold, the reverse, plus the hold time). The uncertainty (25 ps setup and
8 ps hold on ``clk``, 100 ps and 8 ps on ``cfg_clk``) stands outside the
arcs, and the clock reconvergence pessimism is 0 at every input.

.. list-table:: Block against model under the func SDC view (ps)
   :header-rows: 1

   * - Corner, port, check
     - Data from port, clock from pin, setup or hold time
     - Block margin, model arc, difference
     - Data slew, clock slew at the pins
   * - slow, ``mat_ray_bin[6]``, setup (fall)
     - 177.74, 226.89, 16.91
     - -32.24, -32.08, +0.16
     - 14.27, 21.01
   * - slow, ``mat_ray_bin[6]``, hold (fall)
     - 128.65, 263.48, 6.44
     - 141.27, 141.33, +0.06
     - 13.83, 24.76
   * - slow, ``sl_in_valid``, setup (fall)
     - 138.59, 224.78, 22.95
     - -63.24, -57.16, +6.08
     - 49.78, 21.01
   * - slow, ``sl_in_valid``, hold (fall)
     - 90.86, 261.44, 6.70
     - 177.28, 172.32, -4.96
     - 48.81, 24.76
   * - slow, ``cfg_req``, setup (fall)
     - 268.55, 112.99, 19.89
     - 175.45, 175.26, -0.19
     - 11.23, 15.61
   * - slow, ``cfg_req``, hold (fall)
     - 67.34, 129.25, 3.64
     - 65.55, 65.84, +0.29
     - 10.87, 17.05
   * - fast, ``mat_ray_bin[6]``, setup (fall)
     - 91.18, 132.51, 9.22
     - -32.11, -32.04, +0.07
     - 6.83, 10.99
   * - fast, ``mat_ray_bin[6]``, hold (fall)
     - 72.57, 164.52, 5.88
     - 97.83, 97.96, +0.13
     - 6.63, 12.39
   * - fast, ``sl_in_valid``, setup (fall)
     - 79.36, 136.24, 12.36
     - -44.52, -39.29, +5.23
     - 25.38, 10.99
   * - fast, ``sl_in_valid``, hold (fall)
     - 52.94, 156.52, 5.97
     - 109.55, 105.35, -4.20
     - 24.86, 12.39
   * - fast, ``cfg_req``, setup (rise)
     - 140.06, 68.83, 13.64
     - 84.87, 84.74, -0.13
     - 5.51, 7.61
   * - fast, ``cfg_req``, hold (fall)
     - 35.63, 75.49, 4.17
     - 44.03, 44.26, +0.23
     - 5.05, 8.22

The capture clock's arrival carries the early derate of 0.95 for setup and
the late derate of 1.05 for hold, as does every data path the other way.
At ``mat_ray_bin[6]`` and ``cfg_req`` the arc read at the path's slews is
within 0.3 ps of the block. At ``sl_in_valid`` (7.7 fF) it is 6.1 ps late
for setup and 5.0 ps early for hold: that is cause 3, because the slew that
the driving cell gives at the block's port, behind which the wire shields
part of the load, is not the slew that it gives at the model's lumped pin.
The fitted capacitance range makes up the difference through the driver's
own delay and slew, and the read-back from the driving cell is within
0.01 ps at this port at both corners. The old models' arcs at the ideal
source were 14.4 ps early for hold at ``mat_ray_bin[6]`` and 9.5 ps late for
setup at ``cfg_req`` at the slow corner (cause 1).

What was not run
----------------

The models were compared with the block at the read-back's single load per
output and at the SDC's driving cell; other loads and drivers fall between
table points of the arcs and were not swept. The chip's own tools were not
run on the models. The read-back times each port alone, so it does not show
the top's clock reconvergence across the block's pins.
