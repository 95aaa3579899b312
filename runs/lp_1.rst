Layouts and sign-off of the low-power build (lp_trial_1 to lp_3)
================================================================

The build's RTL (run lp_rtl_1, 128 clock gates on 9,292 registers)
was laid out with the settings of release 1.0 on 8 threads. Synthesis gave
85,152 cells against 92,349 for release 1.1, with the same 18,292 registers
and 137 clock gates, because the gated registers lose the enable multiplexers
in front of their data inputs. The area fell from 22,270.4 to 21,529.7 um2,
so the build starts at 51.64% utilization in the outline of release 1.0
(release 1.0 was sized at 53%). The floorplan check held the starting
utilization to 53 +/- 0.5%, and it now takes 50 to 53.5% in that outline.

Trial without spare cells (lp_trial_1)
--------------------------------------

The first trial, still without spare cells, missed the clock limits at the
tree stage:

.. code-block:: text

   clocks clk     func  slow estimate flops 18173 srams 8 gates 136 insertion 298.5 307.3 374.6 ps skew  76.1 ps gates 146.6..281.2 ps limits 350 80 FAIL

The flops were within 298.5 to 344.9 ps. The late sinks were the SRAM clock
pins at 335.6 to 374.6 ps, with 63 to 148 ps of slew. The flow hangs each SRAM
clock pin on the nearest register leaf after the tree. With the bank lines and
queue entries behind their gates, the leaves by the macros keep only a few
free registers, and the tree builder sizes their drivers for those. The 25 fF
SRAM pin then loaded a weak driver (fanout 3 to 17 and slew up to 148 ps at the
ratio copies).

Each SRAM clock pin now gets a driver of its own (``BUFx6f``) on the input net
of its leaf's driver, at the depth of the leaf (``CLOCK_SRAM_CELL`` in
``flow/config_lp.mk``; unset for the other levels, whose layouts do not
change).

First routed layout (lp_1)
--------------------------

With the SRAM drivers and the spare cells, ``make lp`` ran from the RTL to GDS
in about four minutes (flow inputs of commit f08b76b). ``flow/spare_cells.tcl``
counted 90,572 cells after global placement and placed 60 groups of 15, 900
cells, on a 22.3 um lattice over the logic band of 30,648 um2. The routed
layout has no routing violation, and the flow's own final report gives a worst
setup slack of +56.4 ps and no hold violation.

.. list-table:: Own checks on the final layout (``make lp-checks``)
   :header-rows: 1

   * - check
     - result
   * - floorplan
     - 84 of 84, placed utilization 53.3%
   * - clocks, ``clk`` at SS on the SPEF (func and shift)
     - insertion 271.4 to 308.7 ps, skew 37.3 ps, gates 123.9 to 254.2 ps
   * - clocks, ``clk`` at FF
     - insertion 158.8 to 186.5 ps, skew 27.7 ps
   * - clocks, ``cfg_clk`` at SS
     - insertion 125.6 to 129.1 ps, skew 3.5 ps
   * - scan
     - 18,412 scan flops (120 of them spares) on 8 chains, 0 wrong bits
   * - spare cells
     - 900 of 100,778 cells (0.89%) in 60 groups, 12 of 12 items; the fault
       run (one spare input on a logic net) fails as it must
   * - clock gate activity
     - 128 gates pass; open shares by group 0.4% (ratio queue) to 9.4%
       (visited maps)

The final netlist is equal to the build's RTL with each clock gate taken as an
enable (``make equivalence-lp``, the spare flops present in the netlist), and
the copy with one gate changed gives a difference at ``cfg_ack``
(``make equivalence-lp-fault``).

Power
-----

``signoff run signoff/osem_engine_lp.toml --only power -j 6`` on this layout
gave 77.244 mW. ``flow/power_groups.py`` set its instance table beside that of
run lp_start_1:

.. code-block:: text

   release_1_1: power_mw 93.539  macro_power_mw 50.324  logic_mw 43.214
   lp_power_1: power_mw 77.244  macro_power_mw 50.788  logic_mw 26.456

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - group
     - release 1.1
     - lp_1
     - change
   * - registers
     - 23.003
     - 11.350
     - -11.653
   * - combinational
     - 9.974
     - 9.384
     - -0.589
   * - clock (tree and gates)
     - 10.238
     - 5.721
     - -4.516
   * - macros
     - 50.324
     - 50.788
     - +0.464
   * - logic (total less macros)
     - 43.214
     - 26.456
     - -16.758

.. list-table:: The four gated groups (mW)
   :header-rows: 1

   * - registers
     - count
     - release 1.1
     - lp_1
   * - bank port lines
     - 4,096
     - 5.523
     - 0.231
   * - update queue entries
     - 3,264
     - 4.494
     - 0.393
   * - ratio store lines and visited maps
     - 1,280
     - 1.776
     - 0.181
   * - ratio queue entries
     - 624
     - 0.826
     - 0.033

The logic power of 26.46 mW meets the goal of 30.0 mW with 3.5 mW to spare.
The saving of 16.8 mW is 95% of the 17.7 mW that run lp_start_1 estimated for
all four groups. The clock tree fell from 10.20 to 5.41 mW, since the leaf
nets of the gated groups now toggle only when their gate opens. The 128 new
gates draw 0.27 mW and the 900 spare cells 0.17 mW. The macros rose by
0.46 mW, 0.45 mW of it in the image banks, whose clock pins now have drivers
of their own. The views' clock-pin energy depends on the input slew, which
the new drivers change, but this was not traced further.

RTL reader and simulator (lp_2, lp_3)
-------------------------------------

The first whole sign-off run on lp_1 stopped at the ``rtl`` check, because its
RTL reader read the gated entries as memories it could not map:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 257 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...

The update queue's and ratio queue's ``storage`` and the bank ports'
``line_data`` were unpacked arrays whose elements were written from one
process each, on the clock of each element's gate, and the reader's memory
mapping refuses write ports on different clocks ("write clock 1 is
incompatible with other clocks", seen with the same reader on a four-entry
example). As packed arrays (lp_2) the reader mapped them, but the testbench's
coverage build then failed an assertion of the bank port in the workload run,
while the simulator of the project's own checks passed:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 498 s
           error run: run test=workload of osem_engine_tb does not pass: %Error: osem_bank_port.sv:278: Assertion failed in osem_engine_tb.dut.g_bank[0].u_bank_port.g_result[0].result_held

A packed array is one variable there, written from 16 to 32 processes on
different clocks. In lp_3 each entry and line is a register of its own in its
generate block (``held``, ``data``), assigned to the unpacked array that the
read side indexes. The reader then finds no memory, the coverage build passes,
and the RTL is still equal to that of 1.1 register by register
(``make equivalence-lp-rtl``, strict mode, gates as enables). The gate table
names the new registers. The cause of the assertion in the coverage build was
not traced further than the multiply driven variable.

Sign-off (lp_3)
---------------

``make lp`` rebuilt the layout from the RTL of commit 1a7d7b9 (synthesis 85,144
cells, 900 spare cells in 60 groups, flow's worst slack +37.5 ps), and
``signoff run signoff/osem_engine_lp.toml -j 8 --record`` passed every check
(about 28 minutes) and wrote the build's 19 rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed, 1579 s
   PASS  mutants      2 of 2 items passed, 1613 s
   PASS  goals
   figures: ... synth_cells=85144 die_area_um2=46569 power_mw=77.404 setup_slack_ns=0.0441 hold_slack_ns=0.004866 ... logic_power_mw=26.633
   SIGNOFF PASS osem_engine_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: lp_3 against release 1.1
   :header-rows: 1

   * - figure
     - release 1.1
     - lp_3
   * - setup, hold
     - +40.7 ps, +4.8 ps
     - +44.1 ps, +4.9 ps
   * - power, logic power (workload, 889 ps)
     - 93.54 mW, 43.21 mW
     - 77.40 mW, 26.63 mW (goal 30.0)
   * - ``clk`` insertion and skew at SS (own check, SPEF)
     - 255.6 to 310.7 ps, 55.1 ps
     - 281.2 to 341.2 ps, 60.0 ps
   * - ``clk`` insertion and skew at FF
     - 150.8 to 183.1 ps, 32.2 ps
     - 168.0 to 196.1 ps, 28.2 ps
   * - synthesized cells
     - 92,341
     - 85,144
   * - mutants caught, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20 (survivors 101 and 104, those of 1.1)

The logic power by group (``flow/power_groups.py`` on the run's instance
table against lp_start_1) is within 0.2 mW of lp_1: registers 11.38 mW
(23.00 in 1.1), combinational cells 9.38, clock tree and gates 5.87 (10.24),
macros 50.77 (50.32). The four gated groups draw 0.84 mW against 12.62 mW in
1.1.

At the tree stage the slowest ``clk`` sinks at SS were the ratio copies' clock pins and the flops
by them along the north edge. With 8.8 ps left to the insertion limit of
350 ps this is the build's smallest clock margin. It was 308.7 ps in lp_1 with
the same settings, and it was not worked on further.

The own checks on the lp_3 layout (``make lp-checks``) pass: floorplan 84 of
84, check-clocks in both modes at both corners, scan shift through all eight
chains with no wrong bit, 900 spare cells (0.89%) with 12 of 12 items and the
fault run failing. The final netlist is equal to the build's RTL
(``make equivalence-lp``) and its fault run finds ``cfg_ack``. The gate
activity check passes with the figures of lp_1.
