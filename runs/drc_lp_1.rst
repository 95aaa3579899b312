DRC draws on the layout of the low-power build
==============================================

The sign-off DRC deck checks 98 of the die's 486 windows in a run, drawn by
seed, and the build's sign-off run lp_3 ran the default draw only. On the
same layout (commit 8e11759, final DEF sha256 aec1e88f...), four further
draws ran on 2026-12-24 as

.. code-block:: text

   signoff run signoff/osem_engine_lp.toml --only drc --seed N --out build/signoff/lp_drc_N -j 3

for N from 2 to 5, two at a time beside the release run of 1.4, in 24 to 26
minutes each. Every draw passed with no marker in a judged rule.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1530 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x64
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
           note: 53602 markers lie in 14 rules that stock blocks break too, and are not judged

``flow/drc_windows.py`` counted the distinct windows over the five runs (the
default draw from the folder of lp_3):

.. code-block:: text

   build/signoff/osem_engine_lp: 98 windows, 98 new
   build/signoff/lp_drc_2: 98 windows, 65 new
   build/signoff/lp_drc_3: 98 windows, 47 new
   build/signoff/lp_drc_4: 98 windows, 42 new
   build/signoff/lp_drc_5: 98 windows, 21 new
   distinct windows: 273

So 273 of the 486 windows of the build's layout (56%) were checked with no
judged marker, and 213 were not checked by any draw. The same seeds covered
276 windows on the layout of release 1.0 (``runs/drc_eco_1.rst``), so the
draw depends on the layout as well as on the seed and the die. Seeds 6 to 9
were not run on the build, since on 1.1 they added 57 windows in four
draws.
