Equivalence of the placed netlist (real RTL)
============================================

The equivalence check was run on the placed database of the real RTL
(``3_place.odb``, about 100,000 cells, 18,190 scan flops on eight stitched
chains, nine clock gates, clocks ``clk`` and ``cfg_clk``). The first attempt
used a placed netlist from an earlier build of the same RTL. All later runs
used a fresh synthesis and placement made in this branch with ``make equivalence
THREADS=8``. The RTL of this branch differs from the latest main line only by
two rewritten part-selects, which give the same logic.

What failed
-----------

The first job let the registers of both designs power up freely and asked
for each start of the netlist to act as some start of the RTL. After 14
minutes on four threads the checker gave no answer (exit 2). It found no
relation between the registers and named the 32 data inputs of
``u_regs.cfg_rdata`` as differing points, although its own values for them
agreed.

Cause
-----

Two causes were found, and one of them is still open.

The free-register job had no reset, and ``test_mode`` was free. It therefore
had to match every start state of about 18,000 registers, far more than the
budget allowed. Naming the resets (``rst_n`` and ``cfg_rst_n`` low for 12
ticks, after which no further register is set) and holding ``test_mode`` at 0
did not help. Neither did letting registers without a reset be chosen after
the reset. Each such run used up its budget and ended with no answer.

Synthesis keeps every register under its RTL name and polarity, and
placement neither merges nor moves them, so the check can compare register
by register. That job ends in 50 s on eight threads, but still with no
answer. The checker leaves the RTL register
``u_regs.u_reset_join.cfg_pending`` without a partner and takes the netlist
register ``u_regs.unload_generation`` for a copy of ``u_regs.error_copy[0]``.
The netlist holds a register of each of these names. The logic in front of
both was traced gate by gate and agrees with the RTL. Renaming the netlist
registers to the bare RTL names, and dropping the search hints, gave the
same result, as did the netlist of synthesis before the scan swap. Why the
checker pairs these registers as it does is not known.

Fix
---

The job now compares register by register, which makes the strongest claim
of the available modes and needs no reset, no ``test_mode`` constant and no
search hints. It finishes in under a minute, so the check fits a CI run, but
it does not pass. The settings of the job and their reasons are given in the
tools folder.

A second target runs the same job on a copy of the netlist in which one gate
is changed (``_124953_``, an AND3 in front of ``u_regs.cfg_ack``, made an
OR3). The checker then reports a difference that a trace shows at the output
``cfg_ack`` (exit 1), and the target passes on that exit code alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - job
     - netlist
     - exit
     - time
   * - free registers, no reset (first attempt, 4 threads)
     - earlier build
     - 2
     - 14 min
   * - free registers, resets and ``test_mode`` held
     - earlier build
     - 2
     - 17 min
   * - free registers, both designs from the reset
     - fresh
     - 2
     - 10 min
   * - same, unset registers chosen after the reset
     - fresh
     - 2
     - 10 min
   * - free registers, from the first tick
     - fresh
     - 2
     - 9 min
   * - registers paired by name
     - fresh
     - 2
     - 50 s
   * - registers paired by name
     - fresh, one gate changed
     - 1
     - 51 s

Open items
----------

- ``make equivalence`` fails (exit 2) on the real RTL, so the CI target fails at
  this step. The pairing of ``cfg_pending`` and ``unload_generation`` is
  unresolved.
- The changed-gate run was made on the fresh netlist only. A pass on the
  intact netlist has not been seen, so the claim that the check separates a
  good netlist from a bad one is only half shown.
