Sign-off of commit d0cb31b from a clean checkout (clean_signoff_4)
==================================================================

A clean clone of commit d0cb31b (the held inputs' slews of run models_2,
commit 0cbb8da, and a note in ``tools/README.rst``), beside the lock folder
and with an empty build folder, ran

.. code-block:: text

   make -j 2 signoff SIGNOFF_JOBS=8

on 2026-12-26 from 13:50 to 16:40, 170 minutes (flow on eight threads,
sign-off on eight, each view set with three jobs of four threads; a CI
rehearsal of commit 1baebc7 ran beside it for 9 minutes). make ended with
exit status 0: the four levels one after the other, each with its sign-off
run, its views and, for the grade and the build, its pin check.

.. code-block:: text

   SIGNOFF PASS osem_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS osem_engine-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS osem_engine_1250mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   lef pins: pass, 442 pins equal in name, order, direction, use and shapes    (grade-lef-pins)
   SIGNOFF PASS osem_engine_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   lef pins: pass, 442 pins equal in name, order, direction, use and shapes    (lp-lef-pins)

Each of the four view sets read back 12 of 12, and each read-back fault run
failed on the moved arc as it must. The build's shift model at the slow
corner now gives:

.. code-block:: text

   liberty shift_slow reset in setup: largest difference -0.11 ps at rst_n (block 7645.36, model 7645.25)
   readback liberty_shift_slow: pass, slack at every port within 2 ps of the routed block's, from an ideal source and from the SDC's driving cell

The 16 Liberty models are byte for byte those of run models_2, so the
figures of ``runs/models_2.rst`` hold for this run. The final DEF of each
level has the SHA-256 of run clean_signoff_1 (1.0 0bcfc00c..., ECO level
09b7c9ab..., grade fecec1d6..., build b558b3a1...), and every figure that
``runs/signoff.csv`` records (73 rows) equals this run's to the digits
recorded there. The clone's working tree stayed clean: the layout pictures
in ``doc/``, written again by the run, came out byte for byte as committed.

None of the four was a release run (``--release``), and the views were not
built as release sets.
