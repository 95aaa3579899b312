Release 1.1 at 800 ps (grade_start_1)
=====================================

Before any layout of the 1.25 GHz grade, the routed layout of release 1.1
(the ECO database, ``build/eco/flow``) was timed by the sign-off command under
the grade's constraints, a ``clk`` period of 800 ps with everything else as
at 889 ps:

.. code-block:: text

   signoff run signoff/osem_engine_1250mhz.toml --only timing -D layout=build/eco/flow --out build/signoff/grade_start

The run took 6 minutes on 8 threads at commit 54dd31c. Parasitics are
extracted afresh by the command, and the SRAM paths rest on their typical
views (estimates, as the command notes).

Result
------

Setup at the slow corner in the functional mode is the only miss. Hold holds
at both corners, and the shift mode has 7.4 ps of setup slack or more.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - func, SS
     - -48.3
     - 17.4
   * - func, FF
     - 134.7
     - 4.8
   * - shift, SS
     - 7.4
     - 17.4
   * - shift, FF
     - 7.6
     - 4.8

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 350 s
           fail setup/func/SS: -0.048291 ns (at least 0), g_updater[0].u_updater.back_tree_6[0][9]$_DFF_P_/QN to g_updater[0].u_updater.scaled_back_7[47]$_DFF_P_/D; 361 of 37380 endpoints miss, by 5.164 ns in all

Failing endpoints by class
--------------------------

Each failing endpoint of ``timing/func/SS/sta.tsv`` is counted once, by its
worst path.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - updater and reciprocal
     - 68
     - -48.3
     - -911
     - ``back_tree_6`` to ``scaled_back_7[47]`` (the product x B before the division)
   * - SRAM write data and address
     - 180
     - -42.7
     - -2,821
     - ``g_bank[1].u_bank_port.tail[0]`` to the image bank's ``wd_in[48]``
   * - lane accumulators (backprojection B)
     - 40
     - -41.6
     - -548
     - ``u_lane_mult.product[0]`` to ``g_lane[1].u_lane.backsum[23]``
   * - other
     - 70
     - -35.0
     - -840
     - ``row_carry[0]`` to ``g_lane[3].u_lane.u_lane_mult.product[31]``, update queue issue, stream decode into the sequencer
   * - port paths
     - 3
     - -20.3
     - -43
     - ``sl_out_ready`` to ``u_slice_port.send_count[9]``
   * - SRAM reads
     - 0
     - none
     - 0
     - none

The ray accumulator has two failing endpoints (-16.7 ps, from the lane
multipliers into ``u_ray_sum``), counted under "other". The matrix stream
inputs pass, and the slice port's ``sl_out_ready`` path misses by 20.3 ps,
close to the 19.8 ps foreseen by taking 89 ps off the 69.2 ps of release 1.1.
No SRAM read path fails. The misses are spread over the bank ports' write
side and the arithmetic of the updaters and lanes, which release 1.1 placed
and repaired for 889 ps. These figures set the starting point of the grade's
own layout (``runs/grade_place_1.rst``).
