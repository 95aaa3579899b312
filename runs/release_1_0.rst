Release run of commit 9be51d4
=============================

A clean clone of commit 9be51d4 with an empty build folder ran

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release VIEWS_RELEASE=1

in 68 minutes on eight threads. It built the design from the RTL to GDS, ran
the project's own checks on the final layout, ran ``signoff run
signoff/osem_engine.toml -j 4 --release``, and built and read back the
hand-off views, which as a release set had to hold the report of this passing
release run. The sign-off command was run once, with the release bars, inside
``make signoff``, and not a second time on its own. The working tree stayed
clean, because the layout pictures came out byte for byte as committed.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS osem_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   readback signoff: pass, report copied
   readback liberty_slow: pass, slack at every port within +2/-20 ps of the routed block's, 0 problems
   readback sdc_func: pass, slack equal to the project SDC's within 0.5 ps

Every figure equals run signoff_4 (commit 5cb0238, the same design files), and
the ``record`` check held the run's 20 figures to runs/signoff.csv of that run.
The final DEF is the same as signoff_4's apart from its header, so the own
checks, the four further DRC seeds and the integration notes of signoff_4
apply to this layout unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - README (signoff_4)
     - release run
   * - setup, hold slack (ps)
     - +40.7, +4.3
     - +40.7, +4.3
   * - clock slew at TT (ps)
     - 57.7
     - 57.7
   * - clk insertion at slow (ps), skew (ps)
     - 310.7, 46.2
     - 310.7, 46.2
   * - IR drop VDD, VSS
     - 1.28%, 1.37%
     - 1.28%, 1.37%
   * - power (mW)
     - 93.4
     - 93.4
   * - synthesized cells, die area (um2)
     - 91,845, 46,569.5
     - 91,845, 46,569.5
   * - drain cycles, entries per cycle
     - 39, 4.000
     - 39, 4.000
   * - view read-backs
     - 10 of 10
     - 10 of 10

The clone has no lock folder beside it, so the lock check was not applicable
there. The lock was compared in the working tree at the same commit and
passed. The release found nothing that the README does not say, so the README
and the pending list were left as they were. Release 1.0 is the commit that
was run, 9be51d4; a tag made in the working repository did not reach the
project's history, so no claim rests on one.
