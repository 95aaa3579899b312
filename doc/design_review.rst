Design review of the OSEM engine
================================

The plan (*Plan of the OSEM engine*) was reviewed against the requirements by
readings that worked concrete cases through it, and every finding below was
shown by a failing case. The plan carries each fix. Run names follow the
testbench as built.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The stream was held only once a queue was full, while about 16 ray ends
       and 6 voxel ends per lane were already past ``mat_ready``. Single-beat
       rays alternating between two visited ratio words (bins 0, 16, 1, 17 and
       so on) overflow the ratio queue and lose about 8 ratios. Single-beat
       voxels in every lane at U = 2 lose about 3 updates per lane.
     - high
     - Queue space is reserved by a credit when the beat is taken and returned
       when the entry leaves the queue. The sizes come from the credit loop
       (*Plan of the OSEM engine*, section Credits), 24 ratio entries and 8
       update entries per lane in place of the first 20 and 4.
     - testbench runs revisit and short
   * - R2
     - Flops behind a closed clock gate miss their synchronous reset. After a
       register write, ``cfg_rst_n`` held low with no access leaves the gate
       closed and the register keeps its value. At power-up the gated control
       flops stay unknown.
     - high
     - The enable of every gate is its functional enable OR its domain's
       synchronized reset.
     - testbench runs reset_cfg and registers (every register read in the first
       cycle after the reset), the four-state simulation after reset
   * - R3
     - The image banks have no write mask, so merging x' at write time cost a
       prefetch, a read and a write per voxel. With two-beat voxels bank k needs
       3 accesses in 2 cycles and the rate falls to about 2.7 entries a cycle.
       Two updates to one word could also lose one of them.
     - high
     - Each bank port holds every word with an update in flight in a line
       register. A word is read once, every update writes the whole line, and
       results for one line in one cycle merge into one write.
     - testbench run workload (two-beat voxels at full rate, every voxel of a
       word compared with the model)
   * - R4
     - A core reset alone in mid-subset left the rest of the subset with a
       cleared visited map. Every backprojection ratio read as 0, and the
       remaining voxels were written to 0, which a multiplicative update never
       recovers.
     - high
     - The sideband bit ``mat_subset_first`` marks a subset's first beat. After
       a core reset beats are dropped up to it with no memory activity, and
       STATUS.core_abort is set.
     - testbench run reset_core (banks
       hold the image from before the reset plus only the updates already
       written)
   * - R5
     - The next voxel's prefetch replaced the lane's only copy of x before the
       finished voxel was queued, so every voxel was updated with its
       neighbour's x.
     - high
     - x is taken from the bank port's line when the voxel is queued.
     - testbench run workload
   * - R6
     - A core reset shorter than a ``cfg_clk`` cycle repeated the last register
       write, which can start an unload that was not requested. A write just
       after a long core reset was acknowledged and never reached the core.
     - medium
     - A handshake joins the resets, so both halves of every crossing leave
       reset together. The core reloads the configuration after its reset, and
       commands are levels held until done.
     - testbench runs reset_core and reset_cfg (short and long resets, an access in the first cycle after
       each)
   * - R7
     - The full-rate rule of one voxel per U beats was right only at U = 2, and
       choosing U by cell count alone could give U = 1, at which single-beat
       voxels run at about one entry a cycle.
     - medium
     - Each lane ends at most one voxel per max(2, 4/U) beats. U is chosen by
       cell count only among the values at which the sustained workload keeps
       full rate.
     - testbench run workload at the chosen U (U = 2, run place_real_1)
   * - R8
     - The north macro row, a 26 um corner plus 4 x 44.25 um, needed 203 um,
       more than the outline that the cell estimate gave.
     - medium
     - The 177 um row is placed against the east edge. The register file takes
       what remains at the west end, or moves into the band below about 10 um.
     - ``make check-floorplan`` on the placed and the routed layout (runs
       place_real_2 and route_real_3)
   * - R9
     - The kit's image-bank model ORs every write into the old word and starts
       unknown, so loads and updates simulate wrongly. The kit's ratio model is
       an empty stub.
     - medium
     - The project has its own simulation model of both macros.
     - every testbench run
   * - R10
     - The stream was released before the last load word reached the banks, so
       the first forward read could meet it.
     - medium
     - ``mat_ready`` stays low until the last bank access of a load or unload is
       done.
     - testbench run load_forward
   * - R11
     - ``mat_ray_last`` was described as high over the whole ray, so a
       multi-beat ray would restart on every beat.
     - medium
     - ``mat_ray_last`` is high on the last beat only.
     - multi-beat rays in every testbench run
   * - R12
     - The backprojection voxel header was not checked against bank k, so a
       wrong header silently updated another voxel.
     - low
     - A voxel header that is not in bank k is a format error.
     - testbench run errors
   * - R13
     - The logic budget took 45 ps of clock-to-output and no skew. The scan flop
       at the slow corner gives 70 to 95 ps.
     - low
     - The budget is about 630 ps between distant registers.
     - placed timing at the slow corner (run place_real_2) and sign-off
       ``slack`` (run signoff_2)
   * - R14
     - With integer voxels and r = count / S, a low-count slice converges to a
       few integer levels, and a voxel below 0.5 becomes 0 for good.
     - low
     - A count scale k (0 to 7, 0 after reset) gives r = count x 2^k / S.
     - reference model, testbench runs basic and extremes at k = 0 and k > 0

Second reading
--------------

A second reading of the fixed plan worked the credit, reset and command cases
through it again and found four more faults.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Lane k ends one voxel in each of four consecutive words, two beats each.
       The fourth word starts six cycles after the first, while the first
       word's line stays in use until its update is written about 20 cycles
       after its last beat. With three line registers per bank port the fourth
       word had no free line.
     - high
     - Each bank port has 16 lines, and a line is reserved by a credit when the
       beat that starts its word is taken.
     - testbench run short
   * - 2
     - A core reset during a slice load left the load command pending, so the
       core restarted the load from its first beat when it left reset. The DMA
       had already sent part of the slice, the load never completed, and the
       engine stayed hung with the stream held.
     - high
     - A core reset cancels the running command. The register file clears its
       COMMAND bit and sets STATUS.command_abort, and software restarts the
       DMA and writes the command again.
     - testbench run reset_core
   * - 3
     - After a core reset the core's copy of CONTROL was back at 0, and the
       first rays were taken before the fresh copy arrived, so their ratios
       used count scale 0.
     - medium
     - ``mat_ready`` stays low until the fresh CONTROL copy has arrived. The
       count scale is sampled with ``mat_subset_first`` and held for the
       subset, so a configuration reset in mid-subset does not change it
       either.
     - testbench runs reset_core and reset_cfg
   * - 4
     - A load or unload could start while ratio writes and voxel updates of
       beats already taken were still in flight, so a load could be overwritten
       by late updates and an unload could miss them.
     - high
     - Once the core has the command it stops taking beats, lets every ratio
       write and voxel update complete, and only then transfers.
     - testbench run load_forward, and the unload written right after the
       last beat in every testbench run

The review also noted that the flow's stock list of cells not to use bars the
scan flops, the clock gates and the small hold buffers, so the project sets its
own list.

Release 1.1 ECO
---------------

The plan's section *Release 1.1 ECO*, the register SATURATION_COUNT of the
interface and the RTL patch were reviewed against the requirements by a reading
that had no part in the change. It worked the cases cycle by cycle, and ran a
bench of the register file and its crossings with the patch (``clk`` at
888.9 ps, ``cfg_clk`` at 4 ns with a drifting phase, clipped bursts of 1% to
100% of ``clk`` cycles, each reset alone), the patched ratio unit against the
model on 20,600 operands with the rounding edges at 0xFFFF and 0x10000, and the
1.0 testbench on the patched copy. Findings with severity none record a case
that was worked and passes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The count changes while a status copy is in flight, in the cycle of the
       launch, and in bursts. All 51 bits are held in one register and taken in
       one cycle, so no copy mixes two counts. The worst age seen was 20 ns
       against the bound of 30.2 ns, with no torn copy in 4,856 launches that
       met a change.
     - none
     - 
     - ECO-BENCH-1
   * - E2
     - With each synchronizer pass one cycle late, the value is 28 ns old when
       the request is sampled and 32 ns old at ``cfg_ack``, over the bound if it
       is counted to ``cfg_ack``. Release 1.0 has the same property.
     - low
     - The interface counts the age to the cycle in which the request is
       sampled.
     - interface text; ECO-BENCH-1
   * - E3
     - Core reset alone in mid-traffic: the count restarts from 0, a ratio in
       flight is not counted, the old copy shows for up to 3 ``cfg_clk`` cycles
       and no earlier count appears after the reset.
     - none
     - 
     - ECO-BENCH-2
   * - E4
     - A copy may leave in the first ``clk`` cycle of a core reset, before
       ``link_reset`` rises. If its request crosses a cycle ahead of the
       reset's own synchronizer, the register file takes the cleared copy with
       core_ready still 1, and STATUS.format_error is set by the reset. Present
       in 1.0; clipped bursts make copies frequent, about one core reset in 13.
     - low
     - A copy that says the core is not ready stands for the reset: taken
       with core_ready at 1, it sets STATUS.core_abort and never
       STATUS.format_error, and the copies and core_ready are cleared while
       the core's reset is seen as well as at a configuration reset.
     - ECO-BENCH-4; the crossing bench of make eco-check-crossing (run
       eco_crossing_1)
   * - E5
     - Configuration reset alone: the copy is cleared, and the core sends a new
       copy although nothing changed, because the cleared copy differs from
       config_valid.
     - none
     - 
     - ECO-BENCH-3
   * - E6
     - A read in the first cycles after a configuration reset returns 0 for
       about 5 ``cfg_clk`` cycles while the core's count is not 0, which the
       interface did not say.
     - medium
     - The interface says that the counts read 0 until core_ready returns, in
       the same copy as the counts.
     - interface text; ECO-BENCH-3
   * - E7
     - The counted event: the RTL's ``!zero_7 && (saturate_7 || overflow)``
       equals the model's clipping branches, with no mismatch on 20,599
       operands, exact 0xFFFF and 0x10000 among them.
     - none
     - 
     - ECO-BENCH-1
   * - E8
     - The model, testbench and cases had no change for 1.1, so a counter that
       never counts passed every run, and the bench still read 0x05 as an
       unused address.
     - high
     - Model, testbench and case patches in ``eco/``.
     - ECO-BENCH-1 to ECO-BENCH-3, the ECO configuration's mutants
   * - E9
     - Neither ``make signoff`` nor CI built or checked the ECO, and the new
       chain lengths change the scan shift's expected output.
     - medium
     - ``make signoff`` builds and signs off the ECO with its own checks, CI
       runs the ECO configuration's lock, design and bench checks.
     - ``make signoff``, ``make test``
   * - E10
     - The estimate leaves out fill for the sites of the 44 removed cells, up
       to 220 more fill cells, which could take cells_added over its goal.
     - low
     - None to the goals, which were set before the first ECO run; the run
       record gives the figure.
     - the ECO run record
   * - E11
     - Clocks, clock gates and scan of the 49 new flops, and the crossing's
       declaration, are consistent. The new path from the clipped flag to the
       counter is like ERROR_COUNT's path with a 16-bit increment.
     - none
     - 
     - the ECO run's timing and clock checks

1.25 GHz grade
--------------

The plan's section *Speed grade of 1.25 GHz* was reviewed against the
requirements by one reading that recomputed its budgets with the period at
800 ps and the port delays, limits, latencies and outline held. It found two
faults, and the plan carries both fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Every port path on ``clk`` loses 89 ps at 800 ps. The slice port inputs
       have +69.2 ps in release 1.1, on ``sl_out_ready`` to the unload beat
       count (349.8 ps inside the block, through a ripple increment whose
       carry-in is the port's ready), so they start at about -19.8 ps against
       330 ps. The matrix stream inputs fall to about +5.7 ps. None of the
       plan's means reached a port path, and the RTL was held as frozen.
     - medium
     - The port registers are placed at their pins and the port paths come
       first in the SLVT order. A patch of the grade may change the RTL where
       a path at 800 ps is shown to need it. The first placement left the
       unload count at -11.2 ps, so the count is incremented under
       ``if (move)`` and the port's ready reaches only its select.
     - port margins of the first placement (run grade_place_1) and of the
       grade's sign-off (``make port-margins`` on the grade's views), every
       testbench run on the patched RTL
   * - G2
     - The status age bound of 16 ``clk`` plus 4 ``cfg_clk`` cycles holds only
       up to a clock ratio of 5. The worst age, 6 ``cfg_clk`` plus 6 ``clk``
       cycles, is 29.33 ns against 30.22 ns at 889 ps but 28.8 ns against
       28.8 ns at 800 ps, so a ``cfg_clk`` slightly slow exceeds the bound. The
       crossing bench ran at 889 ps only, and at exactly 800 ps the
       testbench's ``cfg_clk`` phase never moves.
     - medium
     - The bound is 6 ``cfg_clk`` plus 7 ``clk`` cycles, 30.22 ns at 889 ps as
       before and 29.6 ns at 800 ps. The crossing bench takes its period and
       late window from the run and runs at 0.7995 ns, and the grade's
       testbench runs use 0.798 ns (whole picoseconds a half period) so that
       the phase drifts.
     - crossing bench at 800 ps with late synchronizers and a drifting
       ``cfg_clk`` (``make grade-check-crossing``, its faulty copies in
       ``make grade-check-crossing-faults``), the grade's testbench runs at
       0.798 ns

Low-power build
---------------

The plan's section *Low-power build* was reviewed against the requirements and
against release 1.1 as it stands. Two of its first means were dropped and one
rule was narrowed. The goal was set from all four groups.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Holding the lane multipliers' operands through idle slots would add a
       product twice. The ray sum adds all four products with no valid mask,
       and release 1.1 sets an idle slot's operands to zero, so a held operand
       on the last beat of a 7-entry ray is added into the sum again and
       spoils the backprojection. Idle operands are already zero, so nothing is
       gained.
     - high
     - Dropped. The operands stay as in 1.1.
     - the locked testbench on the build's RTL and on both netlists
   * - L2
     - A gate ahead of each macro's clock pin puts the SRAMs outside the clock
       limits. The flow hangs the macro clock pins on the nearest register leaf
       after the tree, so the gate's 80 to 95 ps at SS adds to their insertion
       delay (near 400 ps) and skew (over 130 ps), the bank read paths lose the
       same, and the gate's output slew on a 25 fF pin exceeds 60 ps. Most of
       the gain would be in the macro views, which charge clock-pin energy on
       every edge.
     - high
     - Dropped. The macros stay on the free clock.
     - ``check-clocks`` and the sign-off command's ``clocks`` check on the
       build's layout
   * - L3
     - A reset term in the enable of a gate whose registers have no reset
       loads them in reset where 1.1 holds them, and a gate on registers that
       1.1 loads in every cycle holds them where 1.1 loads. Either changes
       register state against 1.1.
     - high
     - Gates only on groups that 1.1 loads under an enable, with exactly that
       enable. The reset enters only the visited maps' gates.
     - equivalence of the build's RTL with that of 1.1 register by register
       (``make equivalence-lp-rtl``), the four-state run after reset
       (``make lp-check-rtl``)
   * - L4
     - Spare flops built as resettable flops off the chains and off the clock
       fail the floorplan, scan and clock checks, and the library's resettable
       flop has no scan form, so a metal-only change could not use it.
     - medium
     - Spare flops are scan flops with the data input tied, on ``clk`` (the
       tree hangs them on the nearest leaf) and on a chain. A reset is built
       from the group's spare gates.
     - ``check-floorplan``, ``check-scan``, ``check-clocks`` and
       ``check-spares`` on the build's layout
   * - L5
     - A logic limit of 34 mW would be met by gating two of the four groups,
       so it would not test the plan.
     - medium
     - One goal, logic power at most 30.0 mW, set from the register and leaf
       clock power of all four groups less their gates. The total is
       recorded.
     - the sign-off command's ``power`` and ``goals`` checks on the build

Port mends
----------

The plan's section *Port mends*, the interface's changed sections and the RTL
patch were reviewed against the requirements by working cases through the RTL
cycle by cycle, two of them in a directed simulation of the whole engine. The
review read the first form of the port gates, which took the test
multiplexer's output; the gates now take the synchronizers' outputs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Case
     - Severity
     - Fix
     - Covered by
   * - P1
     - COMMAND 1 is sampled at edge 1 of a configuration reset and
       acknowledged at edge 2. Its copy leaves before the hold, the core takes
       it, and in the cycle after the core's link reset rises the sequencer
       starts a load from the request level that the reset has not yet
       cleared. After the reset COMMAND reads 0 while ``sl_in_ready`` is high,
       and the stream waits for a load that software never saw accepted. The
       interface said that such a write does not survive the reset.
     - high
     - The sequencer starts no transfer while the link reset lasts. The
       interface says that a write acknowledged at edge 2 can still reach the
       core, with its CONTROL value until the reset value follows and its
       command dropped unless its transfer has started.
     - no test; a COMMAND write at edge 1 is not among the bench's cases
   * - P2
     - An error is counted and its copy leaves in the same cycle, just before
       ``cfg_rst_n`` falls. The register file would take the copy at the edge
       at which its reset acts, so the flag it sets is cleared at once, and
       the core had already dropped the event at the launch. STATUS reads
       0x100 with ERROR_COUNT 1 after the reset.
     - medium
     - The core keeps the event until the copy is acknowledged and sends it
       again after a link reset, and the register file takes no copy at an
       edge at which its reset acts. The receiving half keeps its acknowledge
       until the core's link reset has begun, so the copy is not taken for
       acknowledged when that half is reset first. Such an error can set the
       flag twice.
     - reset_cfg's error beats from 2 ns before the fall of ``cfg_rst_n`` to
       12 ns after it, and the crossing bench's errors at the start of a
       configuration reset (``make eco-check-link-unmended`` shows both fail
       without the acknowledge rule)
   * - P3
     - The derivation of the row for core_ready after a configuration reset
       left out that the register file takes no copy until the cycle after
       its own link reset ends, which comes up to 4 ``cfg_clk`` plus 1 ``clk``
       cycle after the core's acknowledge falls. With that stage the sum is
       above the row's 8 ``cfg_clk`` plus 14 ``clk``.
     - low
     - The row is 9 ``cfg_clk`` plus 14 ``clk`` cycles, with the stage in the
       derivation.
     - the crossing bench's worst measured times after each reset
   * - P4
     - The register port said that a request is sampled outside reset and
       acknowledged in the next cycle, but a request first high at edge 2 is
       sampled inside and never acknowledged.
     - low
     - The register port says that for it reset lasts from edge 3 and that a
       request first sampled at edge 2 is not acknowledged. Section Resets
       says that such a request acts in the register file until edge 3.
     - document only
