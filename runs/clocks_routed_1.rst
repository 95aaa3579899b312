Clock insertion and skew on the extracted final layout
======================================================

Until now ``make check-clocks`` timed the final database on wire estimates
from placement, so its routed figures were those of the clock tree step. It
now reads the SPEF of each corner from ``make spef`` when the database is
routed, and fails if the file is missing, older than the database, or lacks
a leaf clock net. The layout measured is the current final layout (DEF
sha256 ``09a2748f``), with both SPEF files written from it by ``make spef``
in 14 s. Figures come from

.. code-block:: text

   make spef
   make check-clocks CLOCK_DATABASE=build/flow/results/asap7/osem_engine/base/6_final.odb

Insertion delay is the late arrival at each clock pin, with the SDC's
driving cell on the clock ports and its 5% late derate. Skew is the spread
over flops and SRAMs. Clock gates sit higher in the tree and are held to
the insertion limit only. Func and shift gave the same figures.

.. code-block:: text

   clocks clk     func  slow spef     flops 18087 srams 8 gates 8 insertion 260.5 267.3 286.2 ps skew  25.6 ps gates 120.3..219.1 ps limits 350 80 pass
   clocks cfg_clk func  slow spef     flops   103 srams 0 gates 1 insertion 120.7 121.9 123.3 ps skew   2.6 ps gates 55.9..55.9 ps limits 350 80 pass
   clocks clk     func  fast spef     flops 18087 srams 8 gates 8 insertion 157.0 163.7 178.3 ps skew  21.3 ps gates 73.3..133.3 ps limits 350 80 pass
   clocks cfg_clk func  fast spef     flops   103 srams 0 gates 1 insertion  69.4  71.4  73.4 ps skew   3.9 ps gates 32.2..32.2 ps limits 350 80 pass

The latest clk pin at the slow corner is 63.8 ps below the 350 ps limit,
and the largest skew is 25.6 ps against 80 ps.

Extraction
----------

ASAP7 ships one rules file with a single model, so there is no max or min
RC set and both corners extract model 0. The slow and fast SPEF files are
equal, and the corners differ in their Liberty alone (SS at 0.63 V and
100 C, FF). The sign-off command's SS, TT and FF files are equal to each
other too. The router's extraction gives more capacitance than the
sign-off files, which OpenROAD's own extraction of the final DEF from the
same rules reproduces to the femtofarad:

.. list-table::
   :header-rows: 1

   * - net
     - ``make spef`` (fF)
     - sign-off SS and FF (fF)
   * - all 111,944 nets in both files
     - 128,997
     - 118,122
   * - the 519 nets named ``*clk*``
     - 3,990
     - 3,551
   * - ``clknet_0_clk``
     - 14.18
     - 14.71
   * - ``clknet_leaf_92_clk``
     - 8.50
     - 7.40
   * - ``clknet_leaf_210_clk``
     - 7.80
     - 6.66
   * - ``_018222_`` (largest)
     - 39.80
     - 37.20

The median net is 9.7% over the sign-off value (5% to 95% of nets: 1.3% to
17.8%). The difference is written down in tools/README.rst.

Comparison
----------

.. list-table:: clk at every flop and SRAM, func
   :header-rows: 1

   * - parasitics
     - slow min, mean, max (ps)
     - skew slow (ps)
     - fast min, mean, max (ps)
     - skew fast (ps)
   * - placement estimate (check before this change)
     - 281.8, 285.8, 307.6
     - 25.8
     - 168.6, 176.0, 193.9
     - 25.3
   * - ``make spef``
     - 260.5, 267.3, 286.2
     - 25.6
     - 157.0, 163.7, 178.3
     - 21.3
   * - OpenROAD's extraction of the DEF (equal to the sign-off files)
     - 254.1, 261.0, 277.7
     - 23.6
     - 150.9, 156.9, 170.1
     - 19.2

The estimate, whose clock wires use the M5 values, was 18 to 21 ps late at
slow and 12 to 16 ps late at fast. On the CTS database the check gives the
same estimate as before. For cfg_clk the estimate was 128.4 to 129.0 ps
against 120.7 to 123.3 ps extracted.

The sign-off command's report of this layout gives a mean clk arrival of
249.3 ps at SS and 154.1 ps at FF (cfg_clk 112.3 and 66.2 ps). That is
about the mean on its own files without the 5% late derate (261.0 / 1.05 =
248.6 ps). Its ``clock_skew`` figure of 21.0 ps is not defined in the
report and is not compared.

Checks of the check
-------------------

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - ``CLOCK_LIMITS="300 40"``
     - pass, because 286.2 ps and 25.6 ps lie within it
   * - ``CLOCK_LIMITS="280 20"``
     - fail, clk at both corners in both modes
   * - ``CLOCK_SPEF_DIR`` with no SPEF files
     - fail, ``no SPEF ... for the routed database (make spef)``
   * - SPEF files dated before the database
     - fail, ``... is older than ... (make spef)``
   * - a SPEF of two signal nets
     - fail, ``447 clock nets have no parasitics``
   * - an SDC with clk only and a clock on no port
     - fail, ``104 clock pins see no clock``, ``ghost reaches no clock pin``

Not covered: the fast corner has no min RC to be timed on, so its figures
use the same wires as the slow corner. The TT corner was not timed here.
