Equivalence of the placed netlist (real RTL, second run)
========================================================

The equivalence check of the placed netlist (``3_place.odb`` of the frozen
RTL, 18,190 scan flops, clocks ``clk`` and ``cfg_clk``) ended undecided in
``eq_real_1``. The register comparison left the RTL register
``u_regs.u_reset_join.cfg_pending`` without a partner and took the netlist's
``u_regs.unload_generation`` for a copy of ``u_regs.error_copy[0]``. All runs
below used a fresh synthesis and placement of commit a17fde0, made in this
branch with ``make place THREADS=4``.

Cause
-----

The register file was taken first by itself (``osem_regs`` with the reset
join, the handshakes and the clock gate, under a wrapper that names it
``u_regs``). Its own synthesis kept every register under the project's
register policy. Under the policy that joins registers equal or constant from
reset on, it dropped only bits 31 to 16 of ``cfg_rdata``, which are constant.
No two registers of the unit hold the same value from reset on, so the RTL
holds no finding, and it was not changed.

The unit failed the register comparison of the checker all the same, and so
did a design of a single flop, because every flop of the ASAP7 libraries
stores the complement of its data. The Liberty view of the plain flop and of its scan twin both name the
inverted variable first:

.. code-block:: text

   cell (SDFHx1_ASAP7_75t_L)
     ff (IQN,IQNN) {
       clocked_on : "CLK";
       next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI)";
     pin (QN) function : "IQN";

Synthesis has no other flop to choose, so its register record marks all 161
registers of the unit as stored inverted. The checker takes the state
variable for the register, so under a comparison by name with the same
polarity no register can pair. On the whole design the checker then falls
back to pairing by behaviour, and its result hangs on the thread count. With
2 or 4 threads all 18,148 registers were left without a partner. With 8 or 14
threads all but two were paired, and ``unload_generation`` was taken as a
copy of ``error_copy[0]``, the flop before it on the scan chain. The miss on
``cfg_pending`` is thus an artefact of that fallback. Allowing the complement
(which also asks for plain clock and reset paths) proved the register file by
itself, but did not change either result on the whole design.

With the flop views turned round, the comparison by name paired every
register in 9 s and stopped at a second cause. The ratio queue (a 24-entry
FIFO) reads its storage at a 5-bit pointer, so the reference is unknown past
entry 23. Reset never takes the pointer there, but a comparison by register
tries every state and must then agree with every value of the unknown, and
the checker does not treat unknowns as don't-care beside paired registers.

Fix
---

The job reads copies of the two flop libraries, made at run time in the
check's own input folder by ``tools/liberty_state.py``, in which the first
state variable is the true value (``ff (IQNN,IQN)`` with the next state
negated). Every pin function stays as it was. The registers of both designs
now power up freely, each start state of the netlist must act as some start
state of the RTL from the first clock on, and the unknown of the ratio queue
may take any value. A copy of the netlist with one gate changed (an AND3 in
front of ``cfg_ack`` made an OR3) is still found different at ``cfg_ack``.
``make test`` now runs both targets after placement, and the row in
``tb/pending`` is removed. The settings and their reasons are listed in
``tools/README.rst``, and the checker's own lines from these runs are in
``tools/eq_real_2.txt``.

Results
-------

All on the same placed netlist, four threads unless named.

.. list-table::
   :header-rows: 1

   * - job
     - flop views
     - exit
     - time
   * - registers paired (as in ``eq_real_1``)
     - stock
     - 2, all 18,148 registers unpaired
     - 34 s
   * - the same, 8 threads
     - stock
     - 2, ``cfg_pending`` unpaired
     - 75 s
   * - registers paired, complement allowed
     - stock
     - 2, all unpaired
     - 67 s
   * - registers paired
     - turned
     - 2, the ratio queue's unknown
     - 9 s
   * - registers free, unknowns must agree
     - turned
     - 2, no relation found
     - 330 s
   * - registers free, unknowns don't-care
     - stock
     - 2, no relation found
     - 9 min
   * - registers free, unknowns don't-care (``make equivalence``)
     - turned
     - 0
     - 16 s
   * - the same, one gate changed (``make equivalence-fault``)
     - turned
     - 1, at ``cfg_ack``
     - 46 s

Open items
----------

- The claim is weaker than a comparison by register. A register that
  synthesis merged or moved would still pass if it acts alike from power-up
  on, and glitches, crossings and the scan mode are not checked here.
- The thread-dependent fallback of the checker was seen on the whole design
  only. No small case of it was found, since the register file by itself
  fails in the same way with any thread count.
- The benches were not run again, because the RTL is unchanged.
