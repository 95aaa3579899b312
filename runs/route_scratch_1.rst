Routing and final (throwaway RTL)
=================================

``make route`` and ``make final`` ran on the tree of the run above, with
signals on M2 to M7, clocks from M4, and layer adjustments of 0.45 on M2,
0.3 on M3, M5 and M6, 0.25 on M4 and 0.2 on M7.

.. code-block:: text

   [INFO GRT-0096] Final congestion report: ... Total 2328630 344787 14.81% 0 / 0 / 0
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 199342 um.
   worst slack max -78.07

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold (ps)
     - overflow
     - violations
   * - global route
     - -84.3
     -
     - 0
     -
   * - final
     - -78.1
     - 10.1
     - 0
     - 0

The only failing path runs from ``test_mode`` to ``sl_in_ready``. It is timed
only because the flow leaves the scan controls free, whereas both sign-off
modes hold ``test_mode`` by case analysis. The register paths met.

The final report read both supplies as connected, with a worst drop of
25 mV. The DEF and GDS were written to ``build/flow/final``. Sign-off was not
run on this layout.
