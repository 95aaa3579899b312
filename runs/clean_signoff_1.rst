Sign-off of commit 9324687 from a clean checkout
================================================

A clean clone of commit 9324687, beside the lock folder and with an empty
build folder, ran

.. code-block:: text

   make -j 2 signoff SIGNOFF_JOBS=8

on 2026-12-26 from 07:44 to 10:24, 159 minutes (flow on eight threads,
sign-off on eight, each view set with three jobs of four threads; a CI run
of the same commit ran beside it from 07:45 to 07:52). ``make signoff`` ran
its four levels one after the other, each as one job: release 1.0 from the
RTL to GDS with its own checks, sign-off and views; the ECO of release 1.1
on that routed database; the 1.25 GHz grade; the low-power build. The
sign-off runs of the grade and the build found release 1.0's final DEF in
place and held their ports, pins, pin order and outline to it.

.. code-block:: text

   SIGNOFF PASS osem_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS osem_engine-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS osem_engine_1250mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS osem_engine_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   lef pins: pass, 442 pins equal in name, order, direction, use and shapes    (grade-lef-pins)

make ended with exit status 2 in the low-power build's views, after its
sign-off run, on the read-back miss that the README lists:

.. code-block:: text

   liberty shift_slow problem: rst_n setup: block 7645.36 ps, model 7648.22 ps
   readback liberty_shift_slow: FAIL, slack at every port within +2/-2 ps of the routed block's, 1 problems

So ``make`` started no further read-back of that set. In the same clone,
``make -k -j 3 views VIEWS_OF=lp`` then ran the rest: the shift model at the
fast corner, the shift SDC and the SPEF read back (11 of 12 with the
earlier ones), the shift model at the slow corner failed again with the same
figures, and the read-back fault run passed. ``make lp-lef-pins`` then gave
"lef pins: pass, 442 pins equal in name, order, direction, use and shapes".
The views of release 1.0, of the ECO level and of the grade read back 12 of
12 each.

The final DEF of each level (SHA-256):

.. list-table::
   :header-rows: 1

   * - level
     - final DEF
     - same as
   * - 1.0
     - 0bcfc00cd13690a4...
     - release run of 1.4, run link_mend_base_1
   * - ECO level
     - 09b7c9abbd2ad84f...
     - run link_mend_1 (``runs/link_mend_1.rst``)
   * - 1.25 GHz grade
     - fecec1d63025c1d2...
     - not recorded before
   * - low-power build
     - b558b3a1637f82e6...
     - not recorded before

Every figure that ``runs/signoff.csv`` records for the four configurations
(18 each) equals this run's to the digits recorded there, so the grade's
and the build's layouts give the figures of their --record runs in
``runs/link_mend_1.rst``. Among them:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - ECO level
     - grade
     - low-power build
   * - setup slack (worst of modes and corners)
     - +40.7 ps
     - +40.7 ps
     - +40.8 ps
     - +42.1 ps
   * - hold slack (worst of modes and corners)
     - +4.3 ps
     - +4.4 ps
     - +5.6 ps
     - +5.0 ps
   * - power, sustained workload
     - 93.44 mW
     - 93.63 mW
     - 104.48 mW
     - 77.52 mW (logic 26.90 mW)
   * - synthesized cells
     - 91,845
     - 91,431
     - 93,126
     - 86,252

The grade and the build on their own
------------------------------------

Two more clean clones, of commit 49833de (whose changes after 9324687 are
comments and documents), ran one level each from an empty build folder, side
by side on 2026-12-26 from 10:30:

.. code-block:: text

   make -j 2 grade-signoff SIGNOFF_JOBS=8     10:30 to 11:18, exit 0
   make lp-signoff SIGNOFF_JOBS=8             10:30 to 11:21, exit 2

Each laid out release 1.0 as a prerequisite (with -j 2 beside the grade's
own flow), and each sign-off run passed its frozen check on it:

.. code-block:: text

   SIGNOFF PASS osem_engine_1250mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   lef pins: pass, 442 pins equal in name, order, direction, use and shapes    (grade-lef-pins)
   SIGNOFF PASS osem_engine_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

``grade-lef-pins`` wrote 1.0's abstract from 1.0's final layout, which
neither clone had before. The build's run stopped in its views on the same
read-back miss (rst_n setup: block 7645.36 ps, model 7648.22 ps), and ``make
lp-lef-pins`` in that clone then wrote 1.0's abstract and passed (442 pins
equal). The final DEFs of 1.0, the grade and the build in these clones have
the SHA-256 of the table above.
