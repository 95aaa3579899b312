Clock tree (throwaway RTL)
==========================

``make cts RTL_LIST=build/flow_scratch/rtl/files.f`` built the stock tree
for both clocks, bounded by ``-max_skew 40``, with clock wires estimated on
M5. The SRAM clock pins were taken off before the tree and joined to the
nearest register leaf after it. The SDC was then read again and timing was
repaired. A trunk from the west edge was not built in this run, for lack of
time, so the stock tree stands until one is.

.. code-block:: text

   [INFO CTS-0901]  Latency 167.1 - 172.6 ps, skew 5.5 ps, largest slew at a register 32.3 ps
   [WARNING CTS-0927] clk reaches a clock gate or divider 105.3 ps before its last register.
   [INFO RSZ-0046] Found 4195 endpoints with hold violations.
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 3690 buffers

``make check-clocks`` measured every flop and SRAM clock pin at both corners
in both modes (3,012 on clk, 552 on cfg_clk).

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion (ps)
     - skew (ps)
   * - clk
     - slow
     - 175.1 to 224.2
     - 49.1
   * - clk
     - fast
     - 104.0 to 135.6
     - 31.6
   * - cfg_clk
     - slow
     - 125.8 to 126.9
     - 1.1
   * - cfg_clk
     - fast
     - 72.4 to 79.1
     - 6.7

Shift mode gave the same figures. With ``CLOCK_LIMITS="200 30"`` the check
failed on clk in all four cases and exited non-zero.

The skew at the pins (49 ps) is far above the tree's own figure (5.5 ps),
which points at the SRAM pins on their leaves and at the gated branch that
CTS-0927 names. This was not traced further.

Hold repair with a margin of 20 ps needed a buffer on nearly every scan
shift path and stopped at the buffer limit, with hold at +10.3 ps. It added
about a fifth of the cell count. The hold margin should be lowered, or the
shift paths given a delay cell at the stitch, before the real RTL is run.
Setup after repair was +3.1 ps.
