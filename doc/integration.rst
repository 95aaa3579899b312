Integration of the OSEM engine
==============================

The OSEM engine (``osem_engine``) is delivered as a flat ASAP7 hard macro with
eight SRAM macros inside. It runs on two asynchronous clocks, ``clk`` at
1.125 GHz and ``cfg_clk`` at 250 MHz, and connects to the geometry unit on its
west edge, to the slice DMA on its south edge and to the register bus on its
north edge. Port and register behaviour is specified in *Interface of the OSEM
engine* and is not repeated here.

Figures come from run signoff_4, the sign-off of commit 5cb0238 (SIGNOFF
PASS), unless another run is named.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 262.926 um x 177.120 um (46,569.5 um2)
   * - core
     - 258.606 um x 172.800 um (44,687.1 um2), 2.16 um inside every die edge
   * - ratio copies (``fakeram7_64x256``)
     - four, in a row flush with the north core edge, ending at the east core
       edge
   * - image banks (``fakeram_256x64``)
     - four, in a row flush with the south core edge, each below its copy
   * - standard cells
     - 105,114, utilization 56.1% of the core

The origin is the south-west corner of the die. All macros are placed in R0.
The logic lies in the band of about 80 um between the two macro rows and in
the 11 um channels west of each macro.

Pins
----

Every signal pin is a 0.024 um x 0.084 um shape on the die edge, its long side
across the edge: M4 on the west and east edges, M5 on the south and north
edges. The positions below are pin centres in the final DEF of signoff_4.

.. list-table:: Pins by edge (signoff_4)
   :header-rows: 1

   * - Edge
     - Ports, in order along the edge
     - Pins
     - Layer
     - Centres (um)
   * - west
     - from south to north: ``mat_vox_last[3:0]``, ``mat_vox_index[47:0]``,
       ``mat_valid``, ``mat_subset_first``, ``mat_ready``, ``mat_ray_last``,
       ``mat_ray_count[15:0]``, ``mat_ray_bin[9:0]``, ``mat_phase``,
       ``mat_data[127:0]``, with ``rst_n`` and ``clk`` between ``mat_data[105]``
       and ``mat_data[104]``
     - 213
     - M4
     - y 3.564 to 173.580, pitch 0.768 or 0.816
   * - west, middle
     - ``rst_n`` at y 88.572, ``clk`` at y 89.340
     - (2 of the 213)
     - M4
     -
   * - south
     - from west to east: ``sl_in_data[0:63]``, ``sl_in_ready``,
       ``sl_in_valid``, ``sl_out_data[0:63]``, ``sl_out_ready``,
       ``sl_out_valid``, in five groups around the image banks
     - 132
     - M5
     - x 3.804 to 259.116, pitch 1.296 or 1.344 within a group
   * - north
     - from west to east: ``cfg_ack``, ``cfg_addr[0:5]``, ``cfg_clk``,
       ``cfg_rdata[0:31]``, ``cfg_req``, ``cfg_rst_n``, ``cfg_wdata[0:31]``,
       ``cfg_we``, ``stat_busy``, ``stat_irq``
     - 77
     - M5
     - x 3.756 to 92.172, pitch 1.152 or 1.200, west of ratio copy 0
   * - east
     - from south to north: ``scan_en``, ``test_mode``, ``scan_in[0:7]``,
       ``scan_out[0:7]``
     - 18
     - M4
     - y 48.396 to 123.948, pitch 4.416 or 4.464, between the macro rows

``cfg_clk`` lies at x 11.868 on the north edge, next to the register file.
The south pins leave the image banks (x 94.770, 138.996, 183.276 and 227.516,
each 16.720 um wide) free:

.. list-table:: Groups of the south edge (signoff_4)
   :header-rows: 1

   * - Group
     - Ports
     - Centres (um)
   * - west of image bank 0
     - ``sl_in_data[0:63]``, ``sl_in_ready``, ``sl_in_valid``,
       ``sl_out_data[0:1]``
     - x 3.804 to 91.980
   * - between banks 0 and 1
     - ``sl_out_data[2:19]``
     - x 114.012 to 136.428
   * - between banks 1 and 2
     - ``sl_out_data[20:37]``
     - x 158.460 to 180.828
   * - between banks 2 and 3
     - ``sl_out_data[38:55]``
     - x 202.860 to 225.228
   * - east of image bank 3
     - ``sl_out_data[56:63]``, ``sl_out_ready``, ``sl_out_valid``
     - x 247.260 to 259.116

Keep-outs and layers
--------------------

The block uses M1 to M7 for its own signals (M2 to M7 routed, the clock on M4
to M7) and M8 and M9 for its power grid, so no chip signal can be routed over
it. The 2.16 um margin between die and core holds no cells, only the wires
from the pins. The flow sets no halo around the block for the chip's placement.

The keep-outs inside the block are listed for reference. They need no action
from the chip team.

.. list-table::
   :header-rows: 1

   * - Keep-out
     - Size
   * - halo round each SRAM macro
     - 2 um on every side, for cells and for the grid of the macro
   * - pin channel west of each macro
     - 11 um wide
   * - soft blockage at the mouth of each pin channel
     - 4 um either side of the macro's inner edge, from the channel's west side
       to the macro's halo

Supply
------

The block has one supply, ``VDD``, and one ground, ``VSS``. Each pin is a set of
twelve vertical M9 straps, 1.6 um wide, that run from y 2.151 um to
174.969 um. The ``VSS`` straps are centred at x = 6.16 + 21.6 k um and the
``VDD`` straps at x = 9.36 + 21.6 k um, for k = 0 to 11. These positions follow
from the core origin and the grid pitch, and are read from the final DEF of
signoff_4.

.. list-table:: Grid inside the block
   :header-rows: 1

   * - Layer
     - Straps
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails along the cell rows
     - 0.018
     - 0.54
   * - M5
     - core and over each macro
     - 0.12
     - 5.4
   * - M6
     - core
     - 0.288
     - 5.4
   * - M7
     - under each M9 strap, for the via stack
     - 0.544
     - 21.6
   * - M8
     - horizontal
     - 1.6
     - 21.6
   * - M9
     - vertical, the supply pins
     - 1.6
     - 21.6

The macros' M4 supply pins join the M5 straps over the macros, which meet the
core's M6 straps. The chip's grid connects to the block only on the M9 straps,
which have no ring round them. They stop 2.151 um short of the south and north
die edges, so a chip strap that meets one from outside the block must run
over that margin on the same centre.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Edge and layer
     - Period, func mode
     - Period, shift mode
     - Sinks
   * - ``clk``
     - west, M4, y 89.340
     - 889 ps
     - 10 ns
     - 18,140 flops, 4 image banks, 4 ratio copies
   * - ``cfg_clk``
     - north, M5, x 11.868
     - 4 ns
     - 10 ns
     - 103 flops

Each clock has its own tree from the stock tree builder. The trunk of the plan
is not built. The SRAM clock pins join the nearest register leaf of their
clock, so the tree of ``clk`` drives them together with the registers. A leaf
that spans more than 30 um is split in two after the tree, and its second half
is driven by a copy of the leaf's own driver on the same input net, so a split
leaf adds no stage (10 leaves in signoff_4). The buffers on the port nets (114
in signoff_4) are held before the timing repair that follows the tree, so every
such port keeps its own buffer.

The chip's tree must balance the engine's insertion delay against the
geometry unit and the slice DMA. The port budgets below are counted from the
mean arrival at the block's port registers, which therefore sets the balance
point of ``clk``.

.. list-table:: Insertion delay from the clock port to the flop and SRAM clock pins, in ps (signoff_4)
   :header-rows: 1

   * - Clock
     - Mode
     - Corner
     - Min
     - Mean
     - Max
     - Skew
   * - ``clk``
     - func
     - slow
     - 264.5
     - 273.4
     - 310.7
     - 46.2
   * - ``clk``
     - func
     - fast
     - 155.2
     - 164.8
     - 183.1
     - 27.8
   * - ``clk``
     - shift
     - slow
     - 264.5
     - 273.4
     - 310.7
     - 46.2
   * - ``clk``
     - shift
     - fast
     - 155.2
     - 164.8
     - 183.1
     - 27.8
   * - ``cfg_clk``
     - func
     - slow
     - 135.1
     - 136.0
     - 137.1
     - 2.0
   * - ``cfg_clk``
     - func
     - fast
     - 78.3
     - 81.1
     - 83.3
     - 5.0
   * - ``cfg_clk``
     - shift
     - slow
     - 135.1
     - 136.0
     - 137.1
     - 2.0
   * - ``cfg_clk``
     - shift
     - fast
     - 78.3
     - 81.1
     - 83.3
     - 5.0

The figures come from ``make check-clocks`` on the final database of
signoff_4, timed on the SPEF files of ``make spef``, which equal the
parasitics that sign-off times. Both modes give the same figures. The check
times the slow and fast corners only,
so the typical corner has no insertion figure. The limits are 350 ps of
insertion and 80 ps of skew at every flop and SRAM clock pin, for both clocks,
both modes and every corner. The eight clock gates of ``clk`` sit higher in the
tree, at 116.6 to 221.4 ps at the slow corner and 71.0 to 136.6 ps at the fast
one.

Sign-off measures the arrival at the port registers alone, which is the
balance point of each clock, at all three corners:

.. list-table:: Clock arrival at the port registers in ps, func mode (signoff_4)
   :header-rows: 1

   * - Clock
     - Port registers
     - Mean, slow
     - Mean, typical
     - Mean, fast
     - Worst distance from the mean (limit)
   * - ``clk``
     - 568
     - 253.6
     - 189.5
     - 153.7
     - 11.4 at slow (44.45)
   * - ``cfg_clk``
     - 48
     - 126.3
     - 93.8
     - 75.6
     - 2.6 at fast (200)

The shift mode counts 1,811 port registers on ``clk`` and 55 on ``cfg_clk``,
with the same means. The clock slew at the registers is at most 57.7 ps at the
typical corner (limit 60 ps).

Port budgets
------------

The constraints split each cycle between the chip and the block. Outside
delays are counted from the mean clock arrival at the block's port registers,
with a minimum of 0 for hold. Every input is driven by ``BUFx2_ASAP7_75t_R``
in the constraints, and every output drives 4 fF (10 fF on the slice port's
outputs). The register port gives ``cfg_clk`` 100 ps of setup uncertainty,
and ``clk`` 25 ps. Both clocks carry 8 ps of hold uncertainty and a derate of
5% on cells and wires, 10% on the SRAM macros.

.. list-table:: Port budgets and measured margin (signoff_4, func mode unless named)
   :header-rows: 1

   * - Port group
     - Clock
     - Outside delay, max (ps)
     - Left inside (ps)
     - Setup margin (ps)
     - Hold margin (ps)
   * - matrix stream inputs, ``mat_*`` (210)
     - ``clk``
     - 355
     - 534
     - +95.2 (``mat_valid``, slow)
     - +12.3 (``mat_vox_index[3]``, fast)
   * - matrix stream output, ``mat_ready``
     - ``clk``
     - 355
     - 534
     - +246.3 (slow)
     - +111.0 (fast)
   * - slice port inputs, ``sl_in_valid``, ``sl_in_data``, ``sl_out_ready`` (66)
     - ``clk``
     - 445
     - 444
     - +69.7 (``sl_out_ready``, slow)
     - +4.7 (``sl_in_data[20]``, fast)
   * - slice port outputs, ``sl_in_ready``, ``sl_out_valid``, ``sl_out_data`` (66)
     - ``clk``
     - 445
     - 444
     - +146.5 (``sl_in_ready``, slow)
     - +53.9 (``sl_out_data[28]``, fast)
   * - register port inputs, ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata`` (40)
     - ``cfg_clk``
     - 2,000
     - 2,000
     - +1,487.4 (``cfg_addr[4]``, slow)
     - +4.7 (``cfg_wdata[9]``, fast)
   * - register port and status outputs, ``cfg_ack``, ``cfg_rdata``, ``stat_*`` (35)
     - ``cfg_clk``
     - 2,000
     - 2,000
     - +1,679.4 (``stat_busy``, slow)
     - +49.0 (``cfg_rdata[23]``, fast)
   * - ``rst_n``
     - none
     - wire to the first synchronizer stage within 889 ps
     -
     - +449.4 (slow)
     - no hold relation
   * - ``cfg_rst_n``
     - none
     - wire to the first synchronizer stage within 4 ns
     -
     - +3,751.8 (slow)
     - no hold relation
   * - ``scan_in`` in func mode (8)
     - none
     - wire within 889 ps
     -
     - +690.5 (``scan_in[7]``, slow)
     - no hold relation
   * - ``scan_out`` in func mode (8)
     - none
     - wire within 889 ps
     -
     - +627.5 (``scan_out[7]``, slow)
     - no hold relation
   * - ``scan_in`` in shift mode (8)
     - ``clk``, ``cfg_clk``
     - 2,000
     - 8,000
     - +7,681.7 (``scan_in[7]``, slow)
     - +15.9 (``scan_in[1]``, fast)
   * - ``scan_out`` in shift mode (8)
     - ``clk``, ``cfg_clk``
     - 2,000
     - 8,000
     - +7,638.9 (``scan_out[7]``, slow)
     - +50.0 (``scan_out[1]``, fast)

The margin of a group is the worst slack of a path from or to any of its
ports, over the slow and fast corners, with the port and corner where it
occurs. It was measured on the views of signoff_4: the netlist with the SPEF
of each corner under the SDC view of each mode, which gives the project SDC's
slack. The figures agree with the worst port paths of the sign-off report
within 1 ps (hold +4.3 ps from ``sl_in_data[20]`` and output hold +49.0 ps at
``cfg_rdata[23]``, both at the fast corner, and output setup +147.5 ps at
``sl_in_ready`` at the slow corner). The typical corner was not timed per
port. Sign-off's worst slack over every endpoint is +40.7 ps for setup (slow
corner) and +4.3 ps for hold (fast corner).

``scan_en`` and ``test_mode`` are held constant by case analysis in both modes
and are not timed (*Interface of the OSEM engine*, section Test pins).

Resets
------

What a reset of either domain alone does is specified in *Interface of the
OSEM engine*, section Resets, with its subsections Core reset (``rst_n``)
alone and Configuration reset (``cfg_rst_n``) alone. The two domains leave
reset through a handshake that crosses both ways (*Plan of the OSEM engine*,
section Resets), so both clocks must run while either reset is asserted and
until the handshake ends. Outside resets either clock may stop. A crossing waits
until both run.

The resets can be released in either order. At power-up the following order
lets software program CONTROL before the core takes its first copy of it:

#. Start ``clk`` and ``cfg_clk``, with ``rst_n`` and ``cfg_rst_n`` low.
#. Release ``cfg_rst_n`` and write CONTROL.
#. Release ``rst_n``.
#. Wait for STATUS.core_ready before writing COMMAND, because a command
   written before it is refused (*Interface of the OSEM engine*, section
   Commands).

``test_mode`` must be low in functional use (*Interface of the OSEM engine*,
section Test pins).

Scan
----

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - In, out
     - Flops
     - Data at the output
   * - 0, 1, 3, 5
     - ``clk``
     - ``scan_in[k]``, ``scan_out[k]``
     - 2,591 each
     - inverted
   * - 2, 4, 6
     - ``clk``
     - ``scan_in[k]``, ``scan_out[k]``
     - 2,592 each
     - as shifted in
   * - 7
     - ``cfg_clk``
     - ``scan_in[7]``, ``scan_out[7]``
     - 103
     - inverted

The ASAP7 scan flop has only an inverting output, so a chain of odd length
delivers its data inverted. No chain crosses a clock domain. In the shift mode
``scan_en`` and ``test_mode`` are high and both clocks run at 10 ns (100 MHz).
A full load takes 2,592 shift cycles. The tester's inputs and outputs are
budgeted at 2,000 ps of the 10 ns cycle, from the mean clock arrival. The
shift mode was signed off at every corner, with a worst setup slack of
7,435 ps and a worst hold slack of +4.3 ps. The project's shift simulation of the final netlist, without delays, read 0 wrong
bits on all eight chains (7,797 to 7,800 bits on each chain of ``clk``, 333
on chain 7).

What ``scan_en`` and ``test_mode`` select is specified in *Interface of the
OSEM engine*, section Test pins. In functional use the chip holds both low.

Power and IR drop
-----------------

.. list-table:: Power and IR drop (signoff_4)
   :header-rows: 1

   * - Figure
     - Value
   * - power, sustained workload, func mode, typical corner
     - 93.4 mW (estimate)
   * - power split: eight macros, registers, combinational cells, clock tree
     - 50.3, 23.0, 10.0 and 10.2 mW (estimate)
   * - static IR drop, VDD
     - 1.28% (limit 2%, estimate), 8.97 mV at image bank 3
   * - static IR drop, VSS
     - 1.37% (limit 2%, estimate), 9.61 mV at image bank 1

Power and IR drop are estimates, because the SRAM macros have typical views
only. The workload is the testbench's sustained workload of four entries a
cycle.

Building the views
------------------

``make views`` writes the hand-off views of the block under ``build/views/``
from the final database of the flow and the SPEF files of ``make spef``.
``make signoff`` runs it after the sign-off run, so every sign-off leaves a
set of views beside its report. Each view is read back once, and the target
fails on a view that does not read back. Each read-back ends its record in
``build/views/readback/`` with a line that starts with ``readback``, and
``make views`` prints these lines.

.. list-table:: Views and their read-back
   :header-rows: 1

   * - View
     - File under ``build/views/``
     - Read back by
   * - layout
     - ``gds/osem_engine.gds``
     - KLayout: one top cell, ``osem_engine``, whose extent is the die of the
       DEF
   * - abstract
     - ``lef/osem_engine.lef``
     - OpenROAD with the technology LEF: the size of the die, pins equal to
       the DEF's by name, layer and side, M1 to M7 blocked over the whole
       block, ``VDD`` and ``VSS`` on M9
   * - netlist
     - ``verilog/osem_engine.v``
     - linked against the cell libraries, its instances counted against the
       logic cells of the netlist with supplies
   * - netlist with supplies, for LVS
     - ``verilog/osem_engine_pg.v``
     - linked against the cell libraries, its instances counted against the
       DEF's components, every supply pin tied except those of the SRAMs,
       which the linker does not see
   * - parasitics, one file a corner
     - ``spef/osem_engine_slow.spef``, ``spef/osem_engine_fast.spef``
     - read by the timer with the netlist view
   * - timing model, one file a mode and corner
     - ``lib/osem_engine_func_slow.lib``, ``lib/osem_engine_func_fast.lib``,
       ``lib/osem_engine_shift_slow.lib``, ``lib/osem_engine_shift_fast.lib``
     - timed in a wrapper against the routed block with its SPEF, under the
       mode's constraints: every port present, every timed port with arcs,
       slack at every port within 2 ps of the block's either way (section
       Timing models)
   * - constraints, one file a mode
     - ``sdc/osem_engine_func.sdc``, ``sdc/osem_engine_shift.sdc``
     - read with the netlist and SPEF views: worst setup and hold slack at
       both corners within 0.5 ps of the project SDC's
   * - reference model
     - ``model/``
     - the model's self-test, run on the copy
   * - sign-off report
     - ``signoff/report.json``
     - its run name, verdict and release flag. A release set
       (``VIEWS_RELEASE=1``) fails without the report of a passing release
       run.

The abstract blocks M1 to M8 over the whole block and leaves M9 to the supply
pins. Each SDC view is plain SDC in which the scan controls are held by case
analysis (``scan_en`` and ``test_mode`` low in the func mode, high in the shift
mode). Its port delays name the reference register that the project SDC picks
at the mean clock arrival of this netlist. The timing models are written from
each mode's constraints as they stand before the clock tree, so their port
delays count from the clock edge at the clock port, and they carry no driver
and no load, which belong to the top.

In signoff_4 the read-back of the GDS, the abstract and both netlists passed.
The GDS has one top cell with the die's extent, 262.926 um x 177.120 um. The
abstract has the 442 pins of the DEF (213 on M4 west, 18 on M4 east, 132 on M5
south, 77 on M5 north and the two supplies on M9). The netlist has 105,122
instances and 440 ports, and the netlist with supplies has the DEF's 249,653
components, 144,531 of them physical cells.

The first ``make views`` of signoff_4 stopped at the read-back of the func SDC,
which then also held the func mode to the flow's final report within 10 ps.
That report times the router's own extraction, with about 9% more capacitance
than the SPEF views, and the scan controls free, and it read +27.46 ps of setup
against the view's +40.71 ps. The comparison is now only printed, and ``make
views`` on the same build then passed every read-back. The SDC views give the
project SDC's slack (setup +40.71 ps at the slow corner and +223.80 ps at the
fast one, hold +17.41 ps and +4.67 ps in the func mode).

.. list-table:: Read-back of the views of signoff_4
   :header-rows: 1

   * - View
     - Result
   * - timing model, slow (replaced in release 1.2)
     - 440 ports, all with arcs. Largest difference from the block: inputs
       -14.35 ps (hold, ``mat_ray_bin[6]``) and -9.48 ps (setup, ``cfg_req``),
       outputs -0.53 ps
   * - timing model, fast (replaced in release 1.2)
     - 440 ports, all with arcs. Largest difference from the block: inputs
       -7.11 ps (hold, ``cfg_wdata[3]``) and -5.48 ps (setup, ``cfg_req``),
       outputs -0.31 ps
   * - constraints, shift mode
     - setup +7,435.35 ps at the slow corner and +7,665.64 ps at the fast one,
       hold +17.41 ps and +6.94 ps, equal to the project SDC's
   * - parasitics
     - both corners read, no error
   * - reference model
     - self-test passes on the copy
   * - sign-off report
     - ``osem_engine`` PASS, not a release run, so signoff_4 gives no release
       set

Timing models
-------------

Since release 1.2 the views hold one Liberty model for each mode and corner.
The func models time the block as it runs; the shift models time it on the
tester's 10 ns cycle with ``scan_en`` and ``test_mode`` high, and carry the
functional ports as that mode leaves them. A top reads the pair of its mode
at each corner. Each model is written by the layout tool from the routed
database and the corner's SPEF, under the mode's constraints before the clock
tree, so that every arc counts from the block's clock pin, and then finished
by ``flow/model_finish.py`` and ``flow/model_pins.py``. ``runs/models_1.rst``
records how the models were brought to the block.

On-chip variation
~~~~~~~~~~~~~~~~~

Every arc carries the block's on-chip variation as sign-off applies it inside
the block: late cells and wires at 1.05 and early ones at 0.95, the SRAMs'
own delays at 1.10 and 0.90, and the block's clock tree early against late
data for a setup check and late against early data for a hold check. The
clock-to-output arcs come in a late group and an early group (the one with
an ``sdf_cond``), each derated. The top therefore must not derate a model
again. It sets the derate of the model's cell to 1.0, as the read-back does:

.. code-block:: tcl

   set_timing_derate -cell_delay -early 1.0 [get_lib_cells */osem_engine]
   set_timing_derate -cell_delay -late 1.0 [get_lib_cells */osem_engine]

It derates its own cells and wires as usual, the wires to and from the
block's pins included, and applies its own clock uncertainty, which is in no
arc. The ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs give the
block's insertion delay for the top's clock tree and are not timing arcs.
The checks need no clock reconvergence pessimism removal inside the block,
because no input shares a clock path with its capture register.

Pin capacitance
~~~~~~~~~~~~~~~

An input's capacitance range is fitted to the block driven by the SDC's
driving cell, ``BUFx2_ASAP7_75t_R``: its maximum makes the late arrival at
the pin equal to the block's, and its minimum the early one. A long input
such as ``sl_in_data[18]`` carries 20.4 fF of wire and gates, but the wire's
resistance shields part of it from the driver, so its range is 15.5 to 16.9
fF at the slow corner. With another driver the shielding differs, and a top
that drives the slice port with a much stronger or weaker cell should time
those inputs with the netlist and SPEF views.

Held inputs
~~~~~~~~~~~

Each mode holds ``scan_en`` and ``test_mode`` by case analysis, and a few
gates join a held net to live logic (two to four outputs in each mode and
level, for example a NAND2 on the ``rst_n`` path of the low-power build in
the shift mode). Sign-off's timer sets the slew at such a gate's output by
every arc of the gate, the held input's included, with the held net's slew
as its cells drive it. The model's writer takes the live inputs alone. So
``flow/held_slews.tcl`` takes sign-off's slews at these outputs from the
netlist and SPEF views under the model's constraints, and
``flow/views_timing.tcl`` gives them to the writer where its own differ by
more than 0.05 ps. An output that drives a port would be left out, because
its slew depends on the top's load; none does (``runs/models_2.rst``).

Accuracy
~~~~~~~~

``make views`` holds each model to the routed block at every port, from an
ideal source and from the SDC's driving cell, under the mode's constraints
and loads, and fails on a difference of more than 2 ps either way. The table gives the
largest difference by port group, from the driving cell, for the layout of
release 1.0 (run models_1, and the same in the release run of 1.2; a
negative figure is pessimistic). From an ideal source every port is within
0.8 ps. The models of release 1.1 in the release run of 1.2 are within
0.65 ps at every port from the driving cell (``sl_out_data[6]``, setup, slow)
and within 0.53 ps from an ideal source, and their resets and scan inputs
within 0.02 ps in the shift mode. With the held inputs' slews (run models_2)
the models of the four current levels are within 0.61 ps from an ideal
source and 0.77 ps from the driving cell at every port, and the resets
within 0.19 ps in the shift mode.

.. list-table:: Largest difference of a model from the block, setup / hold (ps)
   :header-rows: 1

   * - Port group
     - func, slow
     - func, fast
     - shift, slow
     - shift, fast
   * - matrix stream inputs
     - +0.02 / -0.17
     - +0.01 / +0.04
     - +0.03 / -0.17
     - -0.01 / +0.04
   * - slice port inputs
     - +0.01 / -0.01
     - +0.01 / -0.01
     - +0.01 / -0.01
     - +0.01 / -0.01
   * - register port inputs
     - +0.00 / +0.01
     - -0.01 / +0.01
     - +0.00 / +0.01
     - +0.00 / +0.01
   * - resets and scan inputs
     - no arc
     - no arc
     - +0.00 / -0.09
     - +0.01 / +0.01
   * - outputs, scan outputs included
     - -0.65 / -0.33
     - -0.45 / +0.16
     - -0.65 / -0.33
     - -0.45 / +0.16

Ports and what covers them
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every signal pin of the abstract is covered in each mode by an arc of that
mode's model or by a constraint of that mode's SDC view that the top must
keep.

.. list-table::
   :header-rows: 1

   * - Ports
     - func mode
     - shift mode
   * - ``clk``, ``cfg_clk``
     - clock pins: period, pulse width and insertion
     - the same, at 100 MHz
   * - matrix stream inputs (``mat_valid``, ``mat_data[127:0]``,
       ``mat_subset_first``, ``mat_phase``, ``mat_ray_last``,
       ``mat_ray_bin[9:0]``, ``mat_ray_count[15:0]``, ``mat_vox_last[3:0]``,
       ``mat_vox_index[47:0]``), ``mat_ready``
     - setup and hold arcs to ``clk``; clock-to-output arcs
     - arcs, on the tester's cycle
   * - slice port (``sl_in_valid``, ``sl_in_data[63:0]``, ``sl_out_ready``;
       ``sl_in_ready``, ``sl_out_valid``, ``sl_out_data[63:0]``)
     - setup and hold arcs to ``clk``; clock-to-output arcs
     - arcs
   * - register port (``cfg_req``, ``cfg_we``, ``cfg_addr[5:0]``,
       ``cfg_wdata[31:0]``; ``cfg_ack``, ``cfg_rdata[31:0]``, ``stat_busy``,
       ``stat_irq``)
     - setup and hold arcs to ``cfg_clk``; clock-to-output arcs
     - arcs
   * - ``rst_n``, ``cfg_rst_n``
     - no arc: each reaches only the first stage of a two-flop synchronizer,
       with no setup or hold relation. The SDC view bounds the wire to that
       stage (889 ps and 4 ns, without clock latency) and has no hold check;
       the top keeps the bound in flat timing and drives the resets free of
       glitches
     - arcs to ``clk`` and ``cfg_clk``: the tester drives the resets
       straight from their pins
   * - ``scan_in[7:0]``
     - no arc: the scan inputs are held off by ``scan_en``. The SDC view
       bounds them by 889 ps without clock latency, with no hold check
     - arcs to ``clk`` (``scan_in[7]`` to ``cfg_clk``)
   * - ``scan_out[7:0]``
     - clock-to-output arcs, and the SDC view's bound of 889 ps without clock
       latency, with no hold check
     - arcs
   * - ``scan_en``, ``test_mode``
     - held low by ``set_case_analysis 0`` in the SDC view: the top must tie
       or drive them low
     - held high by ``set_case_analysis 1``: the tester keeps them high while
       shifting

The bounds of the func mode stand in ``sdc/osem_engine_func.sdc``, each with
``set_false_path -hold``, and the block's own sign-off meets them with the
margins of section Port budgets. A Liberty arc cannot hold a bound that
ignores clock latency, so a top that times the block by its models alone
keeps these bounds on its own wires to the pins.

Release 1.1
-----------

Release 1.1 adds the read-only register SATURATION_COUNT at address 0x05
(*Interface of the OSEM engine*, section Register port). It is made as a
functional ECO on the routed layout of release 1.0, so the outline, the pins
and their order, the macros, the power grid and the clock tree are those of
1.0, and the abstract's pins and keep-outs are unchanged. No port is added and
no port's function changes. Figures of this section come from the release run
of 1.1 (``runs/release_1_1.rst``, a clean clone of commit 3679d4a, SIGNOFF
PASS for both configurations): clock insertion from ``make check-clocks`` on
each final database and its extraction, and port margins from ``make
port-margins`` (commit 0f56051) on the views of that run.

The register file handles a core reset differently from 1.0. A status copy
that says the core is not ready stands for the core's reset: it sets
STATUS.core_abort, never STATUS.format_error, and the counts read 0 from the
moment the reset is seen. In 1.0 a copy on its way when the core's reset
started could set STATUS.format_error and leave STATUS.core_abort clear.

.. list-table:: What changed for the chip in 1.1
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - cells in the final layout
     - 105,114
     - 105,399 (384 cells added by the ECO and its repair, 99 removed)
   * - scan chain 0
     - 2,591 flops, data inverted at ``scan_out[0]``
     - 2,624 flops, data as shifted in
   * - scan chain 7 (``cfg_clk``)
     - 103 flops, inverted
     - 119 flops, inverted
   * - shift cycles for a full load
     - 2,592
     - 2,624
   * - clk insertion at the slow corner, min/mean/max, skew
     - 264.5/273.4/310.7 ps, 46.2 ps
     - 255.6/273.6/310.7 ps, 55.1 ps
   * - clk insertion at the fast corner
     - 155.2/164.8/183.1 ps, 27.8 ps
     - 150.8/164.9/183.1 ps, 32.2 ps
   * - cfg_clk insertion at the slow corner
     - 135.1/136.0/137.1 ps, 2.0 ps
     - 135.3/138.9/142.3 ps, 7.0 ps
   * - cfg_clk insertion at the fast corner
     - 78.3/81.1/83.3 ps, 5.0 ps
     - 78.4/82.9/86.4 ps, 8.0 ps

The chains 1 to 6 keep their length and polarity. The new flops of ``clk`` sit
by the register file, whose nearest flops are in chain 0, so only that chain
grows. Clock insertion and skew come from ``make check-clocks`` on the ECO's
final database and its extraction (both modes give the same figures).

The hand-off views of 1.1 are built by ``make views VIEWS_OF=eco1`` into
``build/views_eco1`` and read back there as those of 1.0 are. The SDC views
name reference registers of this netlist, so the views of 1.0 do not serve
1.1.
In the release run of 1.1 all ten read-backs of each view set passed, and in
the release run of 1.2 all twelve of each.

Port margins were measured again on the views of both releases. ``make
port-margins`` times every port under each mode's SDC view, with the netlist
view and one corner's SPEF a session, and gives each group's worst margin over
both corners; on the 1.0 views it reproduces the table of section Port budgets
within 0.1 ps.

.. list-table:: Worst port margins, release 1.0 against 1.1 (release run of 1.1)
   :header-rows: 1

   * - Port group
     - 1.0 setup, hold (ps)
     - 1.1 setup, hold (ps)
   * - matrix stream inputs (210)
     - +95.2, +12.2
     - +94.7, +12.2
   * - ``mat_ready``
     - +246.2, +111.0
     - +248.1, +110.5
   * - slice port inputs (66)
     - +69.7, +4.7
     - +69.2, +4.6
   * - slice port outputs (66)
     - +146.5, +53.9
     - +147.1, +54.0
   * - register port inputs (40)
     - +1,487.4, +4.7
     - +1,415.1 (``cfg_addr[2]``), +11.2 (``cfg_wdata[8]``)
   * - register port and status outputs (35)
     - +1,679.4, +49.0
     - +1,677.2, +47.7
   * - ``rst_n``; ``cfg_rst_n`` (``set_max_delay``)
     - +449.4; +3,751.8
     - +448.8; +3,748.4
   * - ``scan_in``; ``scan_out`` in func mode (``set_max_delay``)
     - +690.5; +627.5
     - +690.5; +626.5
   * - ``scan_in``; ``scan_out`` in shift mode (views of 1.2)
     - +7,681.9, +16.0; +7,638.7, +49.9
     - +7,679.0, +15.9; +7,640.5, +50.0

The shift-mode rows come from the views of release 1.2 (``make port-margins``
on the build of run models_1, commit 1908077), whose shift SDC view counts
the registers behind clock gates. With the views of 1.1 they were +7,681.7,
+15.9; +7,638.9, +50.0 for 1.0 and +7,681.7, +16.4; +7,637.8, +49.5 for
1.1. Every other row is unchanged in the views of 1.2.

The register port inputs lose 72 ps of setup, through the read multiplexer
that the ECO widened for address 0x05, and keep 1.4 ns to spare. Every other
group moves by less than 3 ps. The budgets of the chip apply unchanged.

1.25 GHz grade
--------------

The grade ``osem_engine_1250mhz`` is the engine of release 1.1 laid out again
for a ``clk`` period of 800 ps. It has the outline, the pins, their layers,
shapes and order, and the power pins of release 1.0, so the chip's floorplan
takes either grade in the same place, and the abstract's 442 pins equal those
of 1.0 (``make grade-lef-pins``). The register map, the interface and the
latencies in cycles are those of 1.1. The macros sit where they sit in 1.0,
while the cells, the repair buffers and the clock tree differ, so the grade
has its own views, built by ``make views VIEWS_OF=1250mhz`` into
``build/views_1250mhz``. Its SDC views name reference registers of its own
netlist and do not serve 1.1, nor the reverse. Figures of this section come
from the release run of 1.3 (``runs/release_1_3.rst``, commit 045f1bf), whose
grade is the layout of run grade_1 byte for byte.

The chip's constraints for the grade differ from those of 1.1 only in the
period of ``clk`` (800 ps). The outside delays stay in absolute time (355 ps
on the matrix stream, 445 ps on the slice port, 2.0 ns on the register port),
so each port group keeps 89 ps less inside the block. ``cfg_clk`` stays at
250 MHz, and the shift mode at 10 ns on both clocks.

.. list-table:: Worst port margins of the grade at 800 ps (``make port-margins VIEWS_OF=1250mhz``)
   :header-rows: 1

   * - Port group
     - Setup (ps)
     - Hold (ps)
   * - matrix stream inputs (210)
     - +46.6 (``mat_valid``, slow)
     - +10.6 (``mat_data[117]``, fast)
   * - ``mat_ready``
     - +187.3
     - +91.6
   * - slice port inputs (66)
     - +28.0 (``sl_out_ready``, slow)
     - +8.0 (``sl_in_data[9]``, fast)
   * - slice port outputs (66)
     - +97.1
     - +61.6
   * - register port inputs (40)
     - +1,494.9
     - +10.1 (``cfg_wdata[8]``, fast)
   * - register port and status outputs (35)
     - +1,660.5
     - +45.1
   * - ``rst_n``; ``cfg_rst_n`` (``set_max_delay``)
     - +421.8; +3,789.2
     - none
   * - ``scan_in``; ``scan_out`` in func mode (``set_max_delay``)
     - +578.4; +515.5
     - none
   * - ``scan_in``; ``scan_out`` in shift mode
     - +7,660.3; +7,615.6
     - +23.7; +48.4

.. list-table:: What differs for the chip between release 1.1 and the grade
   :header-rows: 1

   * - Item
     - Release 1.1
     - 1.25 GHz grade
   * - ``clk`` period
     - 889 ps
     - 800 ps
   * - clk insertion at the slow corner, min/mean/max, skew
     - 255.6/273.6/310.7 ps, 55.1 ps
     - 251.3/260.7/278.5 ps, 27.2 ps
   * - clk insertion at the fast corner
     - 150.8/164.9/183.1 ps, 32.2 ps
     - 147.4/158.7/173.7 ps, 26.3 ps
   * - cfg_clk insertion at the slow corner
     - 135.3/138.9/142.3 ps, 7.0 ps
     - 117.0/118.3/119.5 ps, 2.5 ps
   * - cfg_clk insertion at the fast corner
     - 78.4/82.9/86.4 ps, 8.0 ps
     - 61.5/65.7/68.8 ps, 7.3 ps
   * - cells in the final layout, SLVT share
     - 105,399, 1.10%
     - 106,156, 3.09%
   * - scan chains on ``clk``, chain 7 on ``cfg_clk``
     - chain 0 of 2,624 flops, chains 1 to 6 as in 1.0; 119 flops
     - 2,596 flops each, chain 6 of 2,597; 119 flops
   * - power, sustained workload, typical corner
     - 93.5 mW (estimate)
     - 104.1 mW at 798 ps (estimate): macros 56.0, registers 25.6, combinational cells 11.1, clock tree 11.4 mW
   * - static IR drop, worst rail
     - 1.37% (estimate)
     - 1.56%, 10.9 mV (estimate)
   * - the unload beat count of the slice port
     - ``sl_out_ready`` is the carry-in of the increment
     - ``sl_out_ready`` selects the incremented count, the same value in every cycle

A top that takes either grade balances its ``clk`` tree to the grade's mean
insertion delay at the port registers (the budgets count from it), which is
13 ps earlier than in 1.1 at the slow corner and 6 ps earlier at the fast one.
The scan chains are stitched anew by location, so their lengths differ from
1.1, and the longest has 2,597 flops. The power of the grade is taken
at its own rate, with the macros at 3.34 mW each at full rate, and like every
power figure of the block it rests on the SRAMs' typical views.

Low-power build
---------------

The low-power build ``osem_engine_lp`` is the engine of release 1.1 with
clock gates on the register groups that load at most once a voxel, laid out
again at 889 ps in the outline and with the pins of release 1.0, and with
spare cells in its base. Its register map, interface, latencies, clocks and
constraints are those of 1.1, and a chip takes it in place of 1.1 with no
change to its floorplan, pin assignment or SDC. The cells, the clock tree and
the scan chains differ, so it has its own views (``make views VIEWS_OF=lp``,
``build/views_lp``). Figures of this section come from run lp_3
(``runs/lp_1.rst``), the build's sign-off run, whose layout the release run
of 1.4 (run release_1_4) rebuilt byte for byte.

Power
~~~~~

On the sign-off workload at 889 ps (typical corner, the macros' views and
their 3.0 mW each at full rate), the build draws 77.4 mW against 93.5 mW for
release 1.1. The macros are unchanged, so the whole gain is in the logic.

.. list-table:: Power by group at 889 ps, mW (lp_start_1 and lp_3)
   :header-rows: 1

   * - Group
     - Release 1.1
     - Low-power build
   * - registers
     - 23.00
     - 11.38
   * - of them, the four gated groups (9,264 registers)
     - 12.62
     - 0.84
   * - combinational cells
     - 9.97
     - 9.38
   * - clock tree and clock gates
     - 10.24
     - 5.87
   * - logic (total less macros)
     - 43.21
     - 26.63
   * - macros
     - 50.32
     - 50.77
   * - one engine
     - 93.54
     - 77.40
   * - sixteen engines
     - 1,497
     - 1,238

A gated group draws power only in the cycles in which it loads. In the
workload the update queue's entry gates are open in 3.3% of the cycles, the
bank lines' in 2.7%, the ratio stores' in 9.3 to 9.4% and the ratio queue's in
0.4% (``make check-gate-activity``), so a workload that updates more voxels a
cycle draws more. Like every power figure of the block, these rest on the
SRAMs' typical views.

What differs for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Low-power build
   * - clk insertion at the slow corner, min/mean/max, skew
     - 255.6/273.6/310.7 ps, 55.1 ps
     - 281.2/293.5/341.2 ps, 60.0 ps
   * - clk insertion at the fast corner
     - 150.8/164.9/183.1 ps, 32.2 ps
     - 168.0/176.0/196.1 ps, 28.2 ps
   * - cfg_clk insertion at the slow corner
     - 135.3/138.9/142.3 ps, 7.0 ps
     - 124.7/126.7/127.7 ps, 2.9 ps
   * - mean clk arrival at the port registers, func mode, SS and FF
     - as in section Clocks
     - 272.2 ps and 163.9 ps
   * - clock slew at the registers, typical corner
     - 57.7 ps
     - 24.3 ps
   * - clock gates
     - 9
     - 137, each SRAM clock pin on a driver of its own
   * - cells in the final layout, SLVT share
     - 105,399, 1.10%
     - 101,106, 1.12%
   * - scan chains on ``clk``, chain 7 on ``cfg_clk``
     - chain 0 of 2,624 flops, chains 1 to 6 as in 1.0; 119 flops
     - 2,613 or 2,614 flops each, spare flops included; 119 flops
   * - setup and hold slack, sign-off
     - +40.7 ps, +4.8 ps
     - +44.1 ps, +4.9 ps
   * - static IR drop, worst rail
     - 1.37% (estimate)
     - 1.39%, 9.7 mV (estimate)

.. list-table:: Worst port margins of the build at 889 ps (``make port-margins VIEWS_OF=lp``)
   :header-rows: 1

   * - Port group
     - Setup (ps)
     - Hold (ps)
   * - matrix stream inputs (210)
     - +127.7 (``mat_valid``, slow)
     - +12.3 (``mat_vox_index[26]``, fast)
   * - ``mat_ready``
     - +248.8
     - +106.2
   * - slice port inputs (66)
     - +46.6 (``sl_out_ready``, slow)
     - +9.6 (``sl_in_data[28]``, fast)
   * - slice port outputs (66)
     - +176.4
     - +53.5
   * - register port inputs (40)
     - +1,491.3
     - +8.5 (``cfg_wdata[9]``, fast)
   * - register port and status outputs (35)
     - +1,657.3
     - +48.1
   * - ``rst_n``; ``cfg_rst_n`` (``set_max_delay``)
     - +444.6; +3,776.2
     - none
   * - ``scan_in``; ``scan_out`` in shift mode
     - +7,676.1; +7,637.3
     - +14.4; +46.2

A top that takes either balances its ``clk`` tree to the build's mean
insertion at the port registers, as for 1.1. The shift mode opens every gate
through ``scan_en``, so scan patterns load and unload every register as in
1.1, and the chains are stitched anew by location, so their order and lengths
differ.

Spare cells
~~~~~~~~~~~

The base holds 900 spare cells in 60 groups of 15 on an even grid over the
logic band, no point of which is more than 22 um from a group. A group has two
NAND2, two NOR2, two inverters, an AOI21, an OAI21, an AO22, two BUFx2, two
scan flops (SDFHx1) and a TIEHI and a TIELO cell, all LVT. The gate inputs and
the flops' data inputs are tied to the group's tie cells and the gate outputs
are open. The spare flops are clocked from the nearest ``clk`` leaf and sit on
the scan chains with ``scan_en``. ``make spare-list`` writes
``build/views_lp/spares/osem_engine_spares.tsv`` with each spare's group,
type, instance, origin and orientation.

A metal-only change uses them as follows. The new logic is mapped onto the
groups nearest its nets, each used input is taken off its tie net and joined
to the signal, and each used output is routed to its loads. A spare flop
keeps its clock and scan connections, its data input is taken off the tie
cell, and a reset is built from its group's gates, because the scan flop has
none. The base layers then stay as released, and sign-off's frozen check can
hold them against this layout. Timing, the clock tree and the scan chains must
be checked again after such a change, since the spare flops join chains in
the order of their place.

Port mends
----------

The ECO level, the 1.25 GHz grade and the low-power build carry the port mends
(*Plan of the OSEM engine*, section Port mends), and release 1.0 does not. For
a top, the pins, outline, abstracts, clocks and SDC are unchanged, and the
following differs:

- ``mat_ready``, ``sl_in_ready``, ``sl_out_valid`` and ``cfg_ack`` are each
  driven by their register through an AND gate with the output of the domain's
  reset synchronizer, ahead of the port's buffer. They fall in the cycle before
  a reset acts, from the second edge after the reset pin falls (*Interface of
  the OSEM engine*, section Resets). No combinational path runs from
  ``rst_n`` or ``cfg_rst_n`` to an output.
- The interface gives three new bounds after a reset, for CONTROL's reset value
  at the core and for STATUS.core_ready after each reset.
- A format error counted as a configuration reset starts sets
  STATUS.format_error after the reset, at any ratio of the two clocks. The
  change lies inside the register file's crossings and changes no constraint.
- Each level has new views, because its netlist and layout changed. Each
  model is within 0.8 ps of its block at every port (section Timing models,
  Held inputs).

Open items
----------

The following are open for the chip team or rest on an estimate:

- The models' input capacitances are fitted for the SDC's driving cell
  (section Timing models). The SDC views name one reference register for
  both corners, chosen nearest the mean arrival over both, while sign-off
  picks one for each corner.
- The SDC views name reference registers of this netlist, those whose clock
  arrives nearest the mean, and hold for this netlist only. A new layout
  needs new SDC views.
- Power and IR drop are estimates, because the SRAM views are typical only.
  The SRAM timing also comes from a typical view, with a derate of 10% in
  place of a slow and a fast corner.
- The insertion delay at every sink is measured at the slow and fast corners
  only. At the typical corner only the mean arrival at the port registers is
  known.
- The DRC deck ran on 98 of the die's 486 windows. LVS traced the GDS's metal
  to the cells' pins, because ASAP7 has no device extraction.
- Sign-off ran no antenna check, because the kit has no antenna rules, and no
  fault coverage of the scan patterns (both not applicable in signoff_4).
