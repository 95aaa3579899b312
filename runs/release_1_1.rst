Release run of commit 3679d4a
=============================

A clean clone of commit 3679d4a, beside the lock folder and with an empty
build folder, ran

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release VIEWS_RELEASE=1 SIGNOFF_JOBS=6

in 115 minutes (flow on eight threads, sign-off on six) on 2026-12-23. It
built release 1.0 from the RTL to GDS, ran the own checks on its final
layout, ``signoff run signoff/osem_engine.toml -j 6 --release`` and the
hand-off views; then the ECO of release 1.1 on that routed database, its own
checks, the crossing bench and its faults, the four-state and latency checks
on the patched RTL, equivalence and its run with one ECO gate changed,
``signoff run signoff/osem_engine_eco1.toml -j 6 --release`` and the ECO's
views. Each sign-off command ran once, with the release bars, inside ``make
signoff``. Both view sets were built as release sets (``VIEWS_RELEASE=1``),
which must hold the report of a passing release run, and all ten read-backs of
each passed. The working tree stayed clean: both layout pictures came out byte
for byte as committed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 611 s
   PASS  drc          3 of 3 items passed, 1677 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS osem_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 323 s
   PASS  equiv        6 of 6 items passed, 350 s
   PASS  mutants      2 of 2 items passed, 1996 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS osem_engine-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   readback signoff: pass, report copied        (osem_engine-eco1 PASS release)
   readback liberty_slow: pass, slack at every port within +2/-20 ps of the routed block's, 0 problems
   readback sdc_func: pass, slack equal to the project SDC's within 0.5 ps

Release 1.0 came out as in signoff_5 and release_1_0 (the same figures), and
the ECO as in signoff_6. The ``record`` checks held both runs' figures to
``runs/signoff.csv`` of signoff_5; the ECO's hold of +4.8 ps lies within the
record's tolerance of the +2.8 ps recorded there, and the file was not
written again.

A first attempt, ``make -j 2 signoff`` of a clean clone of 58e322b, stopped
after 15 s in the stock flow's floorplan, which asked for a side file of a
step that had not yet run. The stock flow now runs one job at a time
(273828c), and the run above was made without ``-j``.

Repeat on a replaced machine
----------------------------

The build machine of this run was later replaced, and its log and build folder
went with it; the excerpts above were copied from the log while it existed.
The same command was run again (run release_1_1b) in a clean clone of commit
4d3e6bf beside the lock folder on the new machine, in 123 minutes. That commit
changes only records and the ``make port-margins`` target, so the design, flow
and checks are those of 3679d4a. It gave the same verdicts (``osem_engine``
SIGNOFF PASS in 29 checks, ``osem_engine-eco1`` in 30), all ten read-backs of
each view set, a clean working tree, and every figure of the table below
unchanged, among them setup +40.7 ps in both releases, hold +4.3 ps and
+4.8 ps, cell area 15,861 and 15,901 um2, power 93.4 and 93.5 mW, and the
clock insertion and skew of both clocks.

Release 1.0 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure (this run)
     - Release 1.0
     - Release 1.1 (ECO)
   * - cells in the layout; synthesized cells
     - 105,114; 91,845
     - 105,399; 92,341 (the patched RTL's synthesis, of which the ECO takes
       349 cells)
   * - frozen: added, removed, moved, nets rerouted
     - 
     - 384, 99, 0, 787 (goals 2,600, 1,800, 0, 1,500)
   * - setup slack, func, SS / TT / FF (ps)
     - +40.7 / +170.8 / +223.3
     - +40.7 / +171.0 / +223.7
   * - hold slack, func, SS / TT / FF (ps)
     - +17.4 / +11.7 / +4.3
     - +17.4 / +11.4 / +4.8
   * - worst hold path
     - ``sl_in_data[20]`` to ``u_slice_port.in_data[20]``, FF
     - the same path
   * - setup slack, shift, SS (ps)
     - +7,435
     - +7,403
   * - clock slew at TT; clk port register skew at SS (ps)
     - 57.7; 11.4
     - 57.7; 11.3
   * - clk insertion, slow: min/mean/max, skew (ps)
     - 264.5/273.4/310.7, 46.2
     - 255.6/273.6/310.7, 55.1
   * - clk insertion, fast
     - 155.2/164.8/183.1, 27.8
     - 150.8/164.9/183.1, 32.2
   * - cfg_clk insertion, slow
     - 135.1/136.0/137.1, 2.0
     - 135.3/138.9/142.3, 7.0
   * - cfg_clk insertion, fast
     - 78.3/81.1/83.3, 5.0
     - 78.4/82.9/86.4, 8.0
   * - scan chains 0 and 7 (flops); bits compared wrong
     - 2,591 and 103; 0
     - 2,624 and 119; 0
   * - SLVT share
     - 1.12%
     - 1.10%
   * - IR drop VDD, VSS
     - 1.28%, 1.37%
     - 1.28%, 1.37%
   * - power, workload at TT (mW)
     - 93.4
     - 93.5
   * - cell area (um2)
     - 15,861
     - 15,901
   * - drain cycles, entries per cycle
     - 39, 4.000
     - 39, 4.000
   * - view read-backs
     - 10 of 10
     - 10 of 10

Clock figures come from ``make check-clocks`` on each final database and its
extraction, in both modes (equal in both); scan from ``make check-scan``.
Both meet 350 ps of insertion and 80 ps of skew at every flop, clock gate and
SRAM clock pin.

Further checks of the ECO in this run: equivalence of the ECO netlist with the
patched RTL, EQUIVALENT (exit 0), and NOT-EQUIVALENT (exit 1) with one ECO
gate changed; the crossing bench on three seeds passes (worst age read from
SATURATION_COUNT 28.9 ns, at least 1.33 ns inside the bound; 200 core resets
and 40 configuration resets a seed), and its two faulty copies each fail every
seed with their own kind (12 to 20 and 546 to 572 failures); the four-state
check and the latency check with its 12 runs pass on the patched RTL.

Port margins
------------

``make port-margins`` (commit 0f56051, after this run) timed every port of
each view set under each mode's SDC view, with the netlist view and one
corner's SPEF a session, and gave the worst margin of each group over both
corners. On the 1.0 views it gives the figures of the port budget table of
the integration notes (signoff_4) within 0.1 ps.

.. list-table::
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
   * - ``rst_n``; ``cfg_rst_n`` (set_max_delay)
     - +449.4; +3,751.8
     - +448.8; +3,748.4
   * - ``scan_in``; ``scan_out`` in func mode (set_max_delay)
     - +690.5; +627.5
     - +690.5; +626.5
   * - ``scan_in``; ``scan_out`` in shift mode
     - +7,681.7, +15.9; +7,638.9, +50.0
     - +7,681.7, +16.4; +7,637.8, +49.5

The register port inputs lose 72 ps of setup: their worst path now runs from
``cfg_addr[2]`` to ``u_regs.cfg_rdata[6]``, through the read multiplexer that
the ECO widened for address 0x05, with 1.4 ns still to spare. Their hold rose
by 6.5 ps; where the ECO's two hold repairs put buffers on these paths was
not traced. The views give ``sl_in_data[20]``
+4.6 ps of hold against sign-off's +4.8 ps (1.0: +4.7 against +4.3); the
views are timed one corner a session, sign-off by its own timer.

Not run here: the DRC deck on other windows than the default draw (98 of the
die's 486, both releases), and ``make -j 2 signoff`` since the fix.
