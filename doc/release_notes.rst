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

Erratum (found after release 1.1). A core reset that meets the status copy
of a format error on its way to the register file can leave
STATUS.format_error set and STATUS.core_abort clear, where the interface
requires core_abort. ``make check-reset-format`` runs the reset_core case of
the testbench with such resets on release 1.0: 23 of its 38 trials end so
(run reset_format_1, ``runs/reset_format_1.rst``). Release 1.1 corrects it.

Errata (found after release 1.4). Four defects at the ports, present in
releases 1.0 to 1.4 at every level, break rules of *Interface of the OSEM
engine*:

- ``mat_ready``, ``sl_in_ready``, ``sl_out_valid`` and ``cfg_ack`` are still
  high at the first edge at which a reset acts, so a port takes a transfer that
  the reset drops. After a two-cycle reset pulse that edge comes after the pin
  has risen, so a register write acknowledged after the reset is lost, and a
  stream beat with ``mat_subset_first`` taken there makes the engine drop the
  whole subset.
- The count scale is sampled when a subset's first beat leaves the input
  register, not when it is taken, so a CONTROL write that reaches the core
  while the beat waits out a drain sets the scale of that subset.
- The completion of a load or unload that ran across a configuration reset
  completes a command written after the reset: the new command's bit clears
  and STATUS.done is set before its own transfer ends, or the new transfer
  never runs.
- STATUS.format_error is not set by an error once ERROR_COUNT holds at
  0xFFFF, nor by errors that the core counts just after a configuration
  reset.

Release 1.0 stays as released. The ECO level, the 1.25 GHz grade and the
low-power build carry the mends from the section Port mends on.

Open at this release: the update latency meets its bound with no cycle to
spare, one mutant of the sign-off draw survives (the probes of ``make
check-latency`` catch it), the equivalence check lets registers power up
freely instead of pairing them by name, the timing models are up to 14.4 ps
pessimistic at the inputs, power and IR drop rest on typical SRAM views, and
the DRC deck samples windows. The README lists each with its reason.

Release 1.1
-----------

Release 1.1 of ``osem_engine`` is commit 3679d4a on the main branch. It adds
the read-only register SATURATION_COUNT at 0x05, the number of rays since the
core reset whose ratio was clipped to the largest 4.12 value, holding at
0xFFFF (*Interface of the OSEM engine*, section Register port), and changes
how the register file takes a status copy cleared by a core reset: such a copy
stands for the reset, sets STATUS.core_abort and never STATUS.format_error.
No port is added and no port's function changes.

It is a functional ECO on the routed layout of 1.0 (*Plan of the OSEM engine*,
section Release 1.1 ECO): the outline, pins and their order, macros, power
grid and clock tree are those of 1.0. The ECO added 384 cells, removed 99,
moved none and rerouted 787 nets, within goals of 2,600, 1,800, 0 and 1,500
set before its first run. The RTL, scripts and settings of 1.0 are unchanged,
and the change stands as patches in ``eco/``.

The release run built the commit from an empty build folder in a clean clone
beside the lock folder with ``make signoff SIGNOFF_ARGS=--release
VIEWS_RELEASE=1`` and gave **SIGNOFF PASS** under the release bars for both
configurations, with the lock check applied: ``osem_engine`` (29 checks) and
``osem_engine-eco1`` (30 checks, frozen and goals included); both view sets
read back 10 of 10 (run release_1_1).

.. list-table::
   :header-rows: 1

   * - Figure (run release_1_1)
     - Release 1.0
     - Release 1.1
   * - setup slack, SS / TT / FF
     - +40.7 / +170.8 / +223.3 ps
     - +40.7 / +171.0 / +223.7 ps
   * - hold slack (``sl_in_data[20]``, FF)
     - +4.3 ps
     - +4.8 ps
   * - cells
     - 105,114
     - 105,399
   * - scan chain 0; chain 7
     - 2,591; 103 flops
     - 2,624; 119 flops
   * - power, workload at TT
     - 93.4 mW
     - 93.5 mW

For the chip team (*Integration of the OSEM engine*, section Release 1.1):
scan chain 0 is 33 flops longer and no longer inverts its data, a full scan
load takes 2,624 shift cycles, the hand-off views must be those of 1.1, and
the register port inputs have 72 ps less setup margin (1.4 ns remain).

Open at this release, besides those of 1.0: a second mutant of the sign-off
draw survives (the status link's take without its reset gate), which
differs from the design only for a status copy that arrives in the cycle the
core's reset is seen; all new flops of ``clk`` sit on chain 0; the DRC
deck's draws (the default and seeds 2 to 9) checked 333 of the 486 windows
of the 1.1 layout, in runs made after the release run. The README lists
each with its reason.

Release 1.2
-----------

Release 1.2 of ``osem_engine`` is commit b1462f4 on the main branch. It
changes only the hand-off views: the design, the layouts of 1.0 and 1.1 and
the sign-off configurations are those of release 1.1, and both layouts are
rebuilt from the same scripts.

The Liberty models now come one for each mode and corner
(``lib/osem_engine_func_slow.lib``, ``func_fast``, ``shift_slow`` and
``shift_fast``), and each agrees with the routed block within 2 ps at every
port, from an ideal source and from the SDC's driving cell. Every arc carries
the block's on-chip variation, so the top sets a derate of 1.0 on the model.
In the func models the resets and scan inputs have no arc, and their bounds
stay in the func SDC view. The shift SDC view now names the same reference
registers as the func view, because the registers behind clock gates count
in the shift mode as well. *Integration of the OSEM engine*, section Timing
models, gives the derate convention, the accuracy by port group and the
constraints that the top keeps for each port, and ``runs/models_1.rst`` the
causes of the old models' pessimism.

The release 1.1 testbench also resets the core against a format error in
flight, within its reset_core run, and accepts only the outcomes that the
interface allows.

The release run built the commit from an empty build folder in a clean clone
beside the lock folder with ``make signoff SIGNOFF_ARGS=--release
VIEWS_RELEASE=1`` and gave **SIGNOFF PASS** under the release bars for both
configurations, ``osem_engine`` (29 checks) and ``osem_engine-eco1`` (30
checks), with every figure of the layouts as in release 1.1. Both view sets
read back 12 of 12, the models of both releases within 0.8 ps of the block
from an ideal source and 0.65 ps from the SDC's driving cell, and the
read-back failed on a model with one arc moved by 3 ps (run release_1_2).

Release 1.3
-----------

Release 1.3 adds a speed grade of 1.25 GHz, ``osem_engine_1250mhz``, its own
sign-off level with its own locked limits. It is the engine of release 1.1
laid out again for an 800 ps core cycle, in the outline of release 1.0 and
with every pin of 1.0 in the same layer, shape, place and order, so the chip's
floorplan takes either grade in the same place. Releases 1.0 and 1.1 and
their views are unchanged and rebuild from the same scripts.

The grade's RTL is that of 1.1 with one patch: the slice port's unload beat
count is incremented under the port's ready rather than with the ready as
the increment's carry-in, which took the ``sl_out_ready`` path from -11.2 ps
to +26.5 ps at placement (finding G1, ``runs/grade_place_1.rst``). The count
has the same value in every cycle, and the grade's final netlist is proven
equal to the RTL of 1.1 as well as to its own. The layout uses the settings of
1.0 with only the period changed. *Integration of the OSEM engine*, section
1.25 GHz grade, gives its port margins, clock insertion and power, and what
differs from 1.1 for a top that takes either grade.

The register port's status age bound is now stated as 6 ``cfg_clk`` plus 7
``clk`` cycles (finding G2). At 889 ps this is the same 30.22 ns as the 16
``clk`` plus 4 ``cfg_clk`` cycles stated before, so releases 1.0 and 1.1
behave as documented, and at 800 ps it is 29.6 ns. The crossing bench takes
its period and late window from the run and checks the new bound at both
periods.

The make targets of the equivalence step are named by the step
(``equivalence``, ``equivalence-eco`` and their fault runs).

The release run built the commit from an empty build folder in a clean clone
beside the lock folder with ``make signoff SIGNOFF_ARGS=--release
VIEWS_RELEASE=1 SIGNOFF_JOBS=8`` and gave **SIGNOFF PASS** under the release
bars for ``osem_engine`` (29 checks), ``osem_engine-eco1`` (30 checks) and
``osem_engine_1250mhz`` (30 checks). The layouts of 1.0 and 1.1 came out byte
for byte as in release 1.2. The grade has +24.5 ps of setup slack at 800 ps
and +4.5 ps of hold, 3.09% SLVT, a ``clk`` insertion delay of at most 278.5
ps with 27.2 ps of skew, and 104.1 mW on the sustained workload (estimate).
The three view sets read back 12 of 12 each, and the grade's abstract has the
pins of 1.0 (run release_1_3).

Release 1.4
-----------

Release 1.4 adds the low-power build ``osem_engine_lp``, a sign-off level of
its own with its own locked limits. It is the engine of release 1.1 with
clock gates in front of the register groups that load at most once a voxel,
laid out again at 889 ps in the outline of release 1.0 with every pin of 1.0
in the same layer, shape, place and order, and with spare cells in its base
for a later metal-only change. Its function, register map, latencies, clocks
and constraints are those of 1.1, so a chip takes it in place of 1.1 with no
change to its floorplan, pin assignment or SDC. Releases 1.0 and 1.1, the
1.25 GHz grade and their views are unchanged and rebuild from the same
scripts.

The build's RTL is that of 1.1 with the patches of ``lp/series``: 128
``osem_clock_gate`` instances, each with ``scan_en`` as its test enable and
exactly the load enable that 1.1 gives its group, on the update queues'
entries, the bank ports' lines, the ratio stores' lines and visited maps and
the ratio queue's entries (9,264 registers); the core reset enters only the
visited maps' gates. Each gated entry and line is a register of its own. The
layout adds 900 spare cells in 60 groups of 15 over the logic band, placed
after global placement and before scan stitching and the clock tree, with
their inputs tied and outputs open; the spare flops are scan flops on ``clk``
and on the chains. Each SRAM clock pin has a clock driver of its own.
*Plan of the OSEM engine*, section Low-power build, gives the groups, the
gates and the spare cell plan; *Integration of the OSEM engine*, section
Low-power build, gives its power by group, its port margins and what differs
from 1.1 for a top; ``make spare-list`` writes the list of the spare cells
for a metal-only change.

On the sign-off workload at 889 ps the build's logic draws 26.63 mW against
the goal of 30.0 mW (release 1.1: 43.21 mW), and the block 77.40 mW against
93.54 mW (estimates on the SRAMs' typical views). For a top that takes either
build: the ``clk`` insertion delay at the slow corner rises from 310.7 ps to
341.2 ps, each scan chain on ``clk`` has 2,613 or 2,614 flops with the spare
flops, and the build has views of its own.

The release run (release_1_4) built the commit from an empty build folder in
a clean clone beside the lock folder with ``make signoff
SIGNOFF_ARGS=--release VIEWS_RELEASE=1 SIGNOFF_JOBS=8`` and gave **SIGNOFF
PASS** under the release bars for ``osem_engine`` (29 checks),
``osem_engine-eco1`` (30 checks), ``osem_engine_1250mhz`` (30 checks) and
``osem_engine_lp`` (30 checks). The final DEFs of 1.0, 1.1 and
the grade came out byte for byte as in release 1.3, and the build's as in its
sign-off run lp_3. The four view sets read back 12 of 12 each, and the
abstracts of the grade and of the build have the pins of 1.0.

Open at this release, besides those of 1.3: the build's ``clk`` insertion
delay leaves 8.8 ps to the limit of 350 ps; the equivalence of the build's
RTL with one gate's reset term removed ends undecided, and its fault run
passes on the differing point that the report names; the gate activity
check's window has no reset, so the visited maps' reset term is not
exercised; the spare flops are not held from repair, and the spare check's
fault run moves only a gate input. The README lists each with its reason.

Port mends (after release 1.4)
------------------------------

The ECO level (``osem_engine-eco1``), the 1.25 GHz grade and the low-power
build now carry four mends at the ports, the errata listed under release 1.0
(*Plan of the OSEM engine*, section Port mends). Release 1.0 is unchanged and
keeps them. No port or register is added, and the interface gains three
bounds:

- No port takes a transfer at an edge at which its domain's reset acts. Each
  of ``mat_ready``, ``sl_in_ready``, ``sl_out_valid`` and ``cfg_ack`` is its
  register ANDed with the output of its domain's reset synchronizer, so each of
  these output paths has one more cell. *Interface of the OSEM engine*,
  section Resets, counts the edges.
- The count scale of a subset is the value of CONTROL at the core when the
  subset's first beat is taken.
- A load or unload that a configuration reset finds running completes
  unreported, and a command written after the reset keeps its own completion.
  A command that the core has not started when the reset comes is dropped.
- Every format error sets STATUS.format_error, also at ERROR_COUNT 0xFFFF and
  around a configuration reset. A crossing's receiving half keeps its
  acknowledge until the sending side's link reset has begun, so an error
  counted as a configuration reset starts is sent again after it.
- The register port's bound table gives the time from the end of a
  configuration reset until CONTROL's reset value reaches the core (50.22 ns
  at 889 ps) and from the end of each reset until STATUS.core_ready returns
  (48.44 ns and 64.44 ns at 889 ps).

The ECO level is an ECO on the routed layout of 1.0 as before, now with the
port mends in its patch, and the grade and the build were laid out again in
the outline and pins of 1.0. Their sign-off runs are recorded in
``runs/link_mend_1.rst``. No release run has been made of this state.

``make signoff`` runs its four levels one after the other, each as one job
whatever ``-j`` it is given, and ``make grade-signoff`` and ``make
lp-signoff`` lay out release 1.0 first, whose final DEF their sign-off holds
them to. The model's writer is given sign-off's slews at the outputs of
gates with an input held by case analysis (``runs/models_2.rst``). A clean clone of commit d0cb31b then ran ``make
signoff`` to its end: SIGNOFF PASS at all four levels, every view set read
back 12 of 12 and both pin checks passed (``runs/clean_signoff_4.rst``).
