Full sign-off of commit 5cb0238
===============================

``make signoff SIGNOFF_ARGS=--record`` took commit 5cb0238 from an empty
build folder in a clean clone through synthesis, layout and the project's own
checks to ``signoff run signoff/osem_engine.toml -j 4 --record``, which passed.
Its figures are in runs/signoff.csv. The design holds both RTL patches of
``runs/rtl_patches_1.rst``, and the outline is held at the frozen figures.

.. code-block:: text

   PASS  slack        36 of 36 items passed
           setup/func/SS 0.040709 ns, g_updater[0].u_updater.back_tree_6[0][9] to scaled_back_7[47]
           hold/func/FF 0.004269 ns, sl_in_data[20] to u_slice_port.in_data[20]
   PASS  clocks       16 of 16 items passed
           slew/func/TT 57.703 ps (at most 60), port_skew/func/SS/clk 0.01142 ns (at most 0.04445)
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD 1.2821 %, drop/VSS 1.3727 % (at most 2)
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 101 (control): rtl/osem_update_queue.sv:92 ... u_update_queue.pick_lane
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS osem_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clean clone has no lock folder beside it, so the lock check had nothing to
compare there. The lock was compared in the working tree of the same commit.

Own checks on the same layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-floorplan``
     - 84 checks, 0 missed, utilization 53.14% at the floorplan
   * - ``make check-slvt``
     - SLVT 1.12% of 105,114 cells, utilization 54.71%
   * - ``make check-clocks`` on the extracted final layout
     - clk 264.5, 273.4, 310.7 ps (min, mean, max), skew 46.2 ps at slow;
       155.2, 164.8, 183.1 ps, skew 27.8 ps at fast; cfg_clk at most 137.1 ps
       and 5.0 ps; the same in both modes
   * - ``make check-scan`` on the final netlist
     - 8 chains (7 of 2,591 or 2,592 flops on clk, 103 on cfg_clk), 0 wrong bits
   * - ``make check-xprop``
     - 267 core and 63 configuration cycles, no control output unknown
   * - ``make check-latency``
     - 12 of 12 runs pass, ratios at most 17 cycles, updates at most 20
   * - sign-off DRC with ``--seed`` 2, 3, 4 and 5
     - each 98 of 486 windows, no marker (18 to 21 minutes each at three
       threads)

The views step at the end of the run failed once. The functional SDC's
read-back also held the view's slack to the flow's final report within 10 ps,
and read 40.71 ps of setup against the report's 27.46 ps. The report times the
router's own extraction, which gives about 9% more capacitance than the SPEF
views, with the scan controls free. That comparison is now only printed
(commit 89b330c), and ``make views`` on the same build then passed all ten
read-backs. The plain SDC of each mode gives the project SDC's slack within
0.5 ps.

Changes since signoff_3
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_3 (f09e603)
     - signoff_4 (5cb0238)
   * - synthesized cells
     - 92,397
     - 91,845
   * - setup slack (ps)
     - +35.7
     - +40.7
   * - hold slack (ps)
     - +7.1
     - +4.3
   * - clock slew at TT (ps)
     - 55.0
     - 57.7
   * - port register skew, clk (ps)
     - 33.3
     - 11.4
   * - clk insertion at slow, latest (ps)
     - 320.2 (placement estimate)
     - 310.7 (extracted)
   * - IR drop VDD, VSS
     - 1.28%, 1.40%
     - 1.28%, 1.37%
   * - power (mW)
     - 93.0
     - 93.4
   * - drain cycles
     - 41
     - 39

Four layout faults were found on the way and fixed at their cause.

- The two RTL patches added 63.2 um2 of cells, and the outline rule widened the
  die to 263.628 um (46,693.8 um2), over the outline's limit of 46,570 um2. The
  floorplan now holds the frozen outline (``FLOORPLAN_DIE``), filled to 53.1%.
- On the frozen outline the latest clk pin came to 324.1 ps at slow, extracted.
  The late pins were the SRAMs and line registers on the long leaves that were
  split after the tree, each half behind a buffer of its own, one stage deeper
  than the rest. The second half now gets a copy of the leaf's driver on the
  same input net, and the latest pin came to 308.4 ps with 45.5 ps of skew.
- Timing repair after the tree folded the input buffer of ``mat_valid`` into
  the AND gate behind it, and the sign-off port buffer check failed. The
  buffers on port nets are now held (dont_touch) before that repair.
- The layout tool's extraction gave 9.2% more capacitance than the sign-off
  extraction, and the hand-off SDC then read -6.4 ps of hold in shift mode at
  the fast corner. ``make spef`` now extracts in OpenROAD from the final DEF
  with the platform's via resistances, and its files equal the sign-off
  command's line for line.

Global routing ended with 0 gcell edges short of tracks, and with 1 edge 1
track over the capacity left after each layer's margin for detailed routing.
Detailed routing ended with 0 violations.
