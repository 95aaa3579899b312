First placements of the 1.25 GHz grade (grade_place_1, grade_place_2)
======================================================================

The grade's sources are those of release 1.1 (the patches of ``eco/series``)
with the grade's design description, synthesized at 800 ps and placed with
the settings of release 1.0 (``flow/config_1250mhz.mk`` adds only the core
period) in the outline, pin plan and macro rows of 1.0. Both runs used 8
threads, and each took under five minutes from the RTL to the placed DEF.
Timing is that of the flow's own placed report at the slow corner, with ideal
clocks, estimated wires, scan flops, clock gates, OCV and uncertainty in.

grade_place_1: the 1.1 RTL as it is
-----------------------------------

Synthesis gave 93,367 cells, 18,292 of them registers, and 22,290 um2 with
the macros (release 1.1: 22,270 um2). Its own estimate missed 800 ps by 4 ps,
on the path from ``sl_out_ready`` to the unload beat count. The placed design
has 105,531 cells at 54.9% utilization, 3,631 of them SLVT (3.4%).

.. code-block:: text

   slow max wns -26.2 tns -71.2 failing_endpoints 8
   slow min wns 0.0 tns 0.0 failing_endpoints 0
   fast max wns 0.0 tns 0.0 failing_endpoints 0

.. code-block:: text

   g_lane[2].u_lane.u_lane_mult.row_sum[18]$_DFF_P_/D   -26.19
   g_lane[2].u_lane.u_lane_mult.row_carry[19]$_DFF_P_/D -13.45
   u_slice_port.send_count[10]$_DFF_P_/D                -11.24
   u_slice_port.send_count[8]$_DFF_P_/D                  -9.94
   u_slice_port.send_count[9]$_DFF_P_/D                  -5.70
   g_updater[0].u_updater.scaled_back_7[45]$_DFF_P_/D   -2.62
   u_slice_port.send_count[7]$_DFF_P_/D                  -1.39
   g_bank[2].u_bank_port.u_image.u_macro/wd_in[57]      -0.70

The three ``send_count`` endpoints are the port path of finding G1. The path
is already on SLVT from the port on. After the port buffer and the ``move``
term (OR2, AND2x4), eight AND2x4 cells in series form the carry of
``send_count + 11'(move)``, a ripple increment whose carry-in is the port's
ready, and the count's top bits arrive 760.7 ps after the edge against 749.4
ps required. Sizing cannot remove the eight stages. The lane multiplier's
``row_sum`` path is a register-to-register path with a small NOR gate driving
9.6 fF at 160 ps of slew behind a fanout of 17, which is left to the repair
after the tree.

grade_place_2: the unload beat count patch
------------------------------------------

``grade/unload_count.patch`` increments the count under ``if (move)``, so
that the ready reaches only the count's select and the increment runs from
the count alone. The count has the same value in every cycle, so no latency
changes, and the final netlist is proven equal to the RTL of release 1.1 as
well as to the patched RTL (``runs/grade_1.rst``). The plan's alternative, a
count taken from the registered handshake as the load count is, was not
taken: the unload count also selects the beat that leaves in the same cycle
(``next_beat`` reads ``send_count[1:0]``, ``[5:4]`` and ``[7:6]``), so a count
one cycle late would need a second, early copy.

Synthesis gave 93,161 cells and 22,283 um2. The placed design has 105,186
cells, 6,533 of them SLVT (6.2%).

.. code-block:: text

   slow max wns -26.0 tns -143.2 failing_endpoints 12
   slow min wns 0.0 tns 0.0 failing_endpoints 0

No port path fails. The worst port margins at placement (slow corner, ideal
clocks):

.. list-table::
   :header-rows: 1

   * - port group
     - setup, inputs
     - setup, outputs
     - hold, inputs
     - hold, outputs
   * - matrix stream
     - +73.5 (``mat_valid``)
     - +163.2
     - +35.6
     - +218.0
   * - slice port
     - +26.5 (``sl_out_ready``)
     - +84.5
     - +43.9
     - +104.7
   * - register port
     - +1,481.6
     - +1,633.8
     - +55.3
     - +99.2

The twelve failing endpoints are register-to-register paths in the ratio
unit's reciprocal (-26.0 ps), a ratio store's visited map (-22.7 ps), the
ratio queue's count (-19.5 ps), the update queue's issue registers and the
updaters (down to -0.04 ps). None of them was failing at grade_place_1, so
they are the spread of one placement's repair, not a structure that sizing
cannot reach.

Decision
--------

The floorplan of release 1.0 was kept: the macro rows, the logic band and the
port side all serve the grade, and no failing path crosses the die. The port
registers sit at their pins, and the port paths were already SLVT. The SLVT
share is far below the 28% limit, so the repair after the tree has room. The
flow went on to the tree and routing from grade_place_2 with its -26 ps of
register-to-register misses, which the post-tree repair is set up to close.
That run is ``runs/grade_1.rst``.

.. list-table::
   :header-rows: 1

   * - run
     - SLVT
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
     - slice input margin (ps)
   * - grade_place_1
     - 3.4%
     - -26.2
     - -71.2
     - 8
     - -11.2
   * - grade_place_2
     - 6.2%
     - -26.0
     - -143.2
     - 12
     - +26.5

Not checked here: the fast corner's hold after the tree (placement repairs
hold at both corners with ideal clocks), and the port margins from the mean
clock arrival, which only a built tree gives.
