ECO of release 1.1 on the routed layout of release 1.0
======================================================

Release 1.1 (SATURATION_COUNT, *Interface of the OSEM engine*) was made by
``make eco`` on the routed database of release 1.0. The ECO of record is that
of commit cd056b5, built by ``make eco`` in the working tree and signed off
there (run signoff_6). An earlier ECO was built and signed off inside run
signoff_5 (a clean clone of a7a9cf9 beside the lock folder). The ECO stage
takes under three minutes on eight threads.

Patch
-----

``flow/eco_patch.py`` compared the 1.0 netlist with the synthesis of the
patched RTL on 65,536 shared random words and found 103 targets: the 49 new
registers and 54 registers whose input changed (``cfg_rdata[15:0]``, the
status copy's request and its two done bits, ``core_ready``, the error and
subset copies, STATUS.core_abort and STATUS.format_error). Their cones were
copied until they met 218 nets of 1.0 with equal words. The patch has 349
cells, 49 of them scan flops,, and removes 99 cells of 1.0 that then drove
nothing.

.. code-block:: text

   eco: 349 cells added, 99 removed, 589 nets touched
   [WARNING DPL-9537] On the routed layout 6 cell(s) moved over 12 rows, u_regs.u_status_link.held[45]$_DFFE_PP_ by 4.7 um
   worst slack max -58.91        (new logic, placement estimate, before repair)
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   [INFO RSZ-0051] Resized 37 instances: 10 up, 0 up match, 8 down, 19 VT
   [INFO RSZ-0032] Inserted 21 hold buffers.        (new paths, 12 ps margin)
   eco: 834 start flops below the nets that feed the clock copies
   [INFO RSZ-0032] Inserted 3 hold buffers.         (those flops' data nets, 8 ps margin)
   eco: 652 nets to route
   worst slack max 24.58, worst slack min 6.82   (global route estimate)
   [INFO DRT-0199]   Number of violations = 0.

Every start cell was locked through placement and held (dont_touch, with the
nets that kept their pins) through repair, so the repair resized and buffered
only new cells. The 33 new flops of ``clk`` joined chain 0 after the nearest
flops of the register file and the ratio unit, and the 16 of ``cfg_clk``
chain 7. The new flops of each leaf of their nearest neighbours on the same
clock root hang on a copy of that leaf's driver (nine copies).

Runs that failed
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - What failed
     - Cause and fix
   * - first ``make eco`` (commit eb70476)
     - the stage stopped at ``dbInst_setDoNotTouch``: the object was destroyed
     - the list of start cells still held the fill cells that
       ``remove_fillers`` had destroyed; the list drops them now
   * - ``make eco`` with the reset handling of the register file (9e08ce3)
     - ``eco1_cell344 joins no placed cell``
     - a new inverter on the core-reset net, whose nets all have more than 40
       pins, got no start place; such nets count by their driver from the
       fifth round
   * - ``make eco-checks`` (dbb55f0)
     - the ECO's results were removed and the stage stopped
     - a check run with ``FLOW_WORK`` on the ECO folder reached the stage
       stamps of 1.0 through the ECO's stamp and keyed them anew in the ECO
       folder; the ECO's stamp names the 1.0 stamps by their own path now
   * - sign-off ``--only`` run eco_try2 (ce8a4b7)
     - ``parasitics``: 125 of 113,247 loaded nets with no or partial
       parasitics, each at a pin of a new flop
     - the new registers were created with plain brackets in their names, and
       the netlist reader stores the 1.0 registers with escaped ones, so
       timing did not match the new flops' pins to the extraction; the stage
       escapes them now (a7a9cf9), and the next run passed
   * - crossing bench eco_crossing_1 (1b5078b)
     - 14 to 24 of 200 core resets set STATUS.format_error
     - the RTL: a core reset cleared a status copy on its way
       (``runs/eco_crossing_1.rst``); the register file takes a copy that
       says the core is not ready as the core's reset (9e08ce3)

The first ECO (commit eb70476, before the change of the register file's reset
handling) was signed off in part (run eco_try1: frozen, equiv, slack, clocks
and electrical pass). Its frozen figures were 310 cells added, 44 removed, 0
moved and 635 nets rerouted. The frozen check counts no fill cell, so the fill
allowance of the estimate went unused.

Hold of release 1.0 kept
------------------------

The ECO of signoff_5 took hold to +2.8 ps on ``cfg_wdata[10]`` to
``u_regs.irq_abort_enable``, a path of 1.0 with +4.7 ps, because 16 new flops
on one register file leaf made it 4 ps later. Copies of the leaf drivers for
the new flops (commit c7ae0cd) left +3.1 ps, since the copies load the nets
above the leaves. A second hold repair of the data nets of the 834 start flops
below those nets, to 8 ps, added 3 hold buffers (14c02d4) and gave +4.8 ps.

Release 1.0 against the ECO
---------------------------

Release 1.0 from signoff_5; the ECO from signoff_6, ``signoff run
signoff/osem_engine_eco1.toml -j 6`` in the working tree at commit cd056b5
after ``make eco`` there: SIGNOFF PASS, 30 checks, lock, frozen, goals and
record included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO
   * - cells in the layout
     - 105,114
     - 105,399
   * - frozen: added, removed, moved, nets rerouted
     - 
     - 384, 99, 0, 787 (goals 2,600, 1,800, 0, 1,500)
   * - setup slack, func, SS / TT / FF (ps)
     - +40.7 / +170.8 / +223.3
     - +40.7 / +171.0 / +223.7 (try5)
   * - hold slack, func, SS / TT / FF (ps)
     - +17.4 / +11.7 / +4.3
     - +17.4 / +11.4 / +4.8 (try5)
   * - worst hold path (fast corner)
     - ``sl_in_data[20]`` to ``u_slice_port.in_data[20]``
     - the same path
   * - setup slack, shift, SS (ps)
     - +7,435
     - +7,403
   * - clock slew at TT, port register skew (ps)
     - 57.7, 11.4
     - 57.7, 11.3
   * - clk insertion at slow, max and skew (ps)
     - 310.7, 46.2
     - 310.7, 55.1
   * - IR drop, worst rail
     - 1.37%
     - 1.37%
   * - power, workload (mW)
     - 93.4
     - 93.5

The clock figures of the ECO come from ``make eco-checks`` on the ECO of
c7ae0cd, before the three hold buffers of 14c02d4, which do not touch the
tree; they were not measured again on the final ECO. The lower minimum
insertion (255.6 ps against 264.5 ps) is the new flops' own copies of their
leaf drivers, which carry fewer loads. ``doc/osem_engine_eco1_layout.png``
marks the ECO's cells.

The views of the final ECO and their read-back, and the release run of both
configurations, were made later in run release_1_1 (``runs/release_1_1.rst``),
at commit 3679d4a, with the same ECO figures.
