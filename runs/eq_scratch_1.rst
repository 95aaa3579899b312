Equivalence of the placed netlist (throwaway RTL)
==================================================

``make equivalence RTL_LIST=build/flow_scratch/rtl/files.f`` was run on the
database of ``make place`` (``3_place.odb``), with the scan chains stitched.
The netlist was written from the database, and the scan outputs were taken
off the reference and off a copy of the netlist. Both clocks are listed, the
scan enable is held at 0 and the pulse rule is off, because two clocks are
present.

.. code-block:: text

   No difference was found.
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0;
   control_rule: off ...; boxes, compared at their pins alone: 8

The proof took 8 s. One AND2 of the netlist copy was then changed into an
OR2, and the same job ended with ``NOT-EQUIVALENT (exit 1)``.

.. list-table::
   :header-rows: 1

   * - netlist
     - exit
     - time
   * - placed, as written
     - 0
     - 8 s
   * - one gate changed
     - 1
     - not timed

The real RTL was not checked, since its file list did not exist yet.
