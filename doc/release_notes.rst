Release notes
=============

Release 1.0
-----------

Release 1.0 of ``osem_engine`` is commit 9be51d4 on the main branch. The block
is the OSEM projection and update engine of a SPECT reconstruction
accelerator, delivered as one flat ASAP7 hard macro of 262.926 um by 177.120 um
with eight SRAM macros, a 1.125 GHz core clock and a 250 MHz register clock.
*Interface of the OSEM engine* specifies its ports and registers, and
*Integration of the OSEM engine* gives the chip team the outline, pins,
clocks, budgets, scan chains, power and the hand-off views.

The release run built the commit from an empty build folder in a clean clone
with ``make signoff SIGNOFF_ARGS=--release VIEWS_RELEASE=1`` and gave
**SIGNOFF PASS** under the release bars (run release_1_0). Its layout is the
layout of run signoff_4, DEF for DEF.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release run
   * - entries per cycle, sustained workload
     - at least 4.0
     - 4.000
   * - drain cycles per subset
     - at most 59
     - 39
   * - ratio and update latency, full-rate phases
     - 18 and 20 cycles
     - 17 and 20
   * - synthesized cells
     - at most 100,000
     - 91,845
   * - die area
     - at most 46,570 um2
     - 46,569.5 um2
   * - setup and hold slack, both modes, all corners
     - at least 0
     - +40.7 ps, +4.3 ps
   * - clk insertion delay and skew at slow, extracted
     - 350 ps, 80 ps
     - 310.7 ps, 46.2 ps
   * - clock slew at TT
     - at most 60 ps
     - 57.7 ps
   * - SLVT share
     - at most 28%
     - 1.12%
   * - static IR drop, VDD and VSS
     - 2% each
     - 1.28%, 1.37%
   * - power, sustained workload (estimate)
     - none
     - 93.4 mW

Hand-off views are built by ``make views`` under ``build/views/`` (GDS, LEF,
Liberty at the slow and fast corners, netlists, SPEF, SDC of ``func`` and
``shift``, the reference model and the sign-off report of the release run), and
each is read back once. None of them is committed.

Open at this release: the update latency meets its bound with no cycle to
spare, one mutant of the sign-off draw survives (the probes of ``make
check-latency`` catch it), the equivalence check lets registers power up
freely instead of pairing them by name, the timing models are up to 14.4 ps
pessimistic at the inputs, power and IR drop rest on typical SRAM views, and
the DRC deck samples windows. The README lists each with its reason.

Release 1.1 (not yet released)
------------------------------

Release 1.1 adds SATURATION_COUNT at 0x05 and changes how the register file
takes a status copy cleared by a core reset (*Interface of the OSEM engine*,
*Plan of the OSEM engine*, section Release 1.1 ECO). It is an ECO on the routed
layout of 1.0. At commit cd056b5 the ECO signs off (run signoff_6, SIGNOFF
PASS, 30 checks, in the working tree), but the release run of both
configurations from a clean clone has not been made, so release 1.1 is not
released.
