DRC draws on the layout of release 1.1
======================================

The sign-off DRC deck checks 98 of the die's 486 windows in a run, drawn by
seed. The release runs of 1.1 ran it on the ECO layout with the default draw
only. On the ECO layout of run release_1_1b (commit 4d3e6bf), eight further
draws ran as

.. code-block:: text

   signoff run signoff/osem_engine_eco1.toml --only drc --seed N --out build/signoff/eco_drc_N -j 3

for N from 2 to 9, four at a time, in 18 to 24 minutes each. Every draw
passed with no marker in a judged rule.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1106 s
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
           note: 52699 markers lie in 14 rules that stock blocks break too, and are not judged

``flow/drc_windows.py`` counts the distinct windows that a set of runs
checked. It knows a window by the shapes of its clip on one layer, and stops
on a run folder with no clips or a clip with no shapes on that layer (seen
with an empty folder and with a clip whose layer was cleared). The default
draw picks the same 98 windows on the layouts of both releases.

.. list-table::
   :header-rows: 1

   * - Draw
     - New windows
     - Distinct so far
   * - default
     - 98
     - 98
   * - seeds 2 to 5
     - 65, 49, 43, 21
     - 276
   * - seeds 6 to 9
     - 22, 14, 10, 11
     - 333

The draws overlap more than independent draws of 98 would, so they do not
pick windows evenly, and further seeds add few windows. 153 windows of the
ECO layout, 31% of the die, were not checked by any draw. How many of them lie
wholly over the SRAM macros, which the deck reads only as their LEF pins, was
not counted. On the layout of release 1.0 the default draw and seeds 2 to 5
ran (signoff_4), which cover the same 276 windows if the draw depends only on
the seed and the die, as the default draw does.
