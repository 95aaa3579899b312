# Yalu-OSEM engine (`osem_engine`)

`osem_engine` is the ordered-subset expectation-maximization projection and update engine of a SPECT
reconstruction accelerator: one flat ASAP7 hard macro that runs the forward projection, ratio and
backprojection update of one 64x64 slice. The matrix stream brings four entries a beat, the slice
port loads and unloads the image, and a register port on a 250 MHz configuration clock controls it.
The core clock is 1.125 GHz, and a speed grade of 1.25 GHz (`osem_engine_1250mhz`) is the same
engine laid out again in the same outline with the same pins. The low-power build (`osem_engine_lp`)
is release 1.1 with clock gates on the register groups that load at most once a voxel and with
spare cells in its base, also in the outline and pins of 1.0. Since release 1.4 the ECO level, the
grade and the build also carry four mends at the ports (*Plan of the OSEM engine*, section Port
mends), which release 1.0 lacks and lists as errata. The image lives in four 256x64 SRAM banks and
the ratios in four 64x256 copies.

<img src="doc/osem_engine_layout.png" alt="Routed layout of release 1.0" width="420"> <img src="doc/osem_engine_eco1_layout.png" alt="ECO level with the port and link mends, ECO cells marked" width="420">

The left picture shows the routed layout of release 1.0 (run signoff_4, the same layout as
signoff_5): the four ratio copies along the north edge, the four image banks along the south edge,
and the logic in the band between them. The right picture shows the layout of the ECO level with
the port and link mends (run link_mend_eco_1) with its fill and wires left out and the cells of the ECO
marked in green, most of them by the register file at the west end of the north edge. `doc/osem_engine_placed.png` shows release 1.0 after placement.
`doc/osem_engine_1250mhz_layout.png` and `doc/osem_engine_1250mhz_placed.png` show the 1.25 GHz grade
routed and placed (run link_mend_grade_2, with the mends), with the macros where 1.0 has them.
`doc/osem_engine_lp_layout.png` and `doc/osem_engine_lp_placed.png` show the low-power build routed and
placed (run link_mend_lp_2, with the mends).

## Releases

| Release | Commit | What it is | Release run |
| --- | --- | --- | --- |
| 1.0 | 9be51d4 | the block as specified, from the frozen RTL and two patches | `runs/release_1_0.rst` |
| 1.1 | 3679d4a | 1.0 with the register SATURATION_COUNT, made as a functional ECO on the routed layout of 1.0 | `runs/release_1_1.rst` |
| 1.2 | b1462f4 | 1.1 with new hand-off views: a Liberty model for each mode and corner within 2 ps of the block, and the shift SDC view counting the registers behind clock gates | `runs/release_1_2.rst` |
| 1.3 | 045f1bf | 1.0, 1.1 and their views unchanged, and the 1.25 GHz grade `osem_engine_1250mhz`: the RTL of 1.1 with one patch of its own, laid out for 800 ps in the outline and pins of 1.0 | `runs/release_1_3.rst` |
| 1.4 | 8e11759 | 1.0, 1.1, the grade and their views unchanged, and the low-power build `osem_engine_lp`: the RTL of 1.1 with 128 clock gates, laid out at 889 ps with 900 spare cells in the outline and pins of 1.0 | `runs/release_1_4.rst` |

A release is named by its commit on the main branch. Release 1.1 keeps the RTL, scripts and
settings of 1.0, so `make` still rebuilds the 1.0 database, and carries its change as the patches
in `eco/` (`eco/series`), which `make eco` applies to a copy and builds on the 1.0 database. Its
sign-off configuration is `signoff/osem_engine_eco1.toml` (`osem_engine-eco1`), which includes
the locked limits unchanged and holds the layout's ports, pins, pin order and outline to 1.0's.
The 1.25 GHz grade builds from the sources of 1.1 with the patches of `grade/series` (the design
description at the grade's period and the unload beat count of the slice port) in `build/grade`,
with the settings of `flow/config_1250mhz.mk`, which include those of 1.0, set the core period,
give each SRAM clock pin a clock driver of its own and hold every port's buffer before global
routing (`flow/port_buffers.tcl`).
Its sign-off configuration is `signoff/osem_engine_1250mhz.toml`, which includes its own locked
limits and holds the layout's ports, pins, pin order and outline to 1.0's. The low-power build
builds from the sources of 1.1 with the patches of `lp/series` (the design description and 128
clock gates) in `build/lp`, with the settings of `flow/config_lp.mk` (those of 1.0, the spare cells,
a clock driver for each SRAM and the port buffers held before global routing), and signs off as `signoff/osem_engine_lp.toml` against its own
locked limits, which add a goal of at most 30.0 mW of logic power.
`doc/release_notes.rst` sums up the releases.

## Targets and measured results

The release run of 1.4 (`runs/release_1_4.rst`), one `make signoff SIGNOFF_ARGS=--release
VIEWS_RELEASE=1 SIGNOFF_JOBS=8` of a clean clone of commit 8e11759 beside the lock folder, gave
**SIGNOFF PASS** for all four configurations, and release 1.0's column comes from that run. Its
final DEF was rebuilt byte for byte for the port mends' runs, and the sign-off command gave
**SIGNOFF PASS** on it again (29 passed, its record figures within bounds, run link_mend_base_1). The other three columns are the
levels with the port mends and the link mend, each signed off by its own `signoff run ...
--record` (`runs/link_mend_1.rst`): the ECO level (`osem_engine-eco1`), the 1.25 GHz grade
(`osem_engine_1250mhz`) and the low-power build (`osem_engine_lp`), each with **SIGNOFF PASS** (29
checks passed, lock, frozen and goals included, and for the build its logic power). Their own
checks (`make eco-checks`, `grade-checks`, `lp-checks`), crossing benches and equivalence runs
ran separately on the same layouts. No release run has been made of these three. A clean clone
of commit d0cb31b ran `make -j 2 signoff SIGNOFF_JOBS=8` to exit status 0
(`runs/clean_signoff_4.rst`): the four sign-off runs gave **SIGNOFF PASS**, the frozen checks of
the three held levels among them, with every figure that `runs/signoff.csv` records, every view
set read back 12 of 12, and the grade's and the build's pin checks passed. Clean clones running
`make -j 2 grade-signoff` and `make lp-signoff` alone laid out release 1.0 first and passed their
frozen checks on it (`runs/clean_signoff_1.rst`).

| Target | Limit | Release 1.0 | ECO level (mends) | 1.25 GHz grade (mends) | Low-power build (mends) | Source |
| --- | --- | --- | --- | --- | --- | --- |
| entries per cycle, sustained workload | at least 4.0 | 4.000 | 4.000 | 4.000 | 4.000 | testbench run workload, sign-off `bench` |
| drain cycles per subset | at most 59 | 39 | 39 | 39 | 39 | same run |
| ratio latency, full-rate phases | at most 18 cycles | 17 | 17 | 17 | 17 | `make check-latency`, `make eco-check-rtl`, `make lp-check-rtl` |
| update latency, full-rate phases | at most 20 cycles | 20 | 20 | 20 | 20 | same |
| testbench runs | all pass | 12 of 12, on the RTL and both netlists | 12 of 12, on the patched RTL and both netlists | 12 of 12 at 0.798 ns, on its RTL and both netlists | 12 of 12, on its RTL and both netlists | sign-off `bench`, `gatesim` |
| line and branch coverage of the RTL | at least 90% each | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off `coverage` (the updater's quotient saturation excluded, with its reason) |
| mutants caught | 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | sign-off `mutants` |
| synthesized cells | at most 100,000 | 91,845 | 91,431 | 93,126 | 86,252 | sign-off `size` |
| die area | at most 46,570 um2 | 46,569.5 um2 | 46,569.5 um2, outline held | 46,569.5 um2, outline of 1.0 held | 46,569.5 um2, outline of 1.0 held | sign-off `goals`, `frozen` |
| ECO: cells added, removed, moved, nets rerouted | at most 2,600, 1,800, 0, 1,500 | | 565, 158, 0, 1,251 | not an ECO; ports, pins, order and outline held to 1.0 | not an ECO; ports, pins, order and outline held to 1.0 | sign-off `frozen`, `goals` |
| setup slack at 889 ps (grade 800 ps), both modes, all corners, 5% OCV | at least 0 | +40.7 ps | +40.7 ps | +40.8 ps at 800 ps | +42.1 ps | sign-off `slack` |
| hold slack | at least 0, and 1.1 not below 1.0 | +4.3 ps (`sl_in_data[20]`, fast) | +4.4 ps (fast) | +5.6 ps (fast) | +5.0 ps (fast) | sign-off `slack` |
| insertion delay, skew at every flop and SRAM | 350 ps, 80 ps | 310.7 ps, 46.2 ps (clk, slow); 183.1 ps, 27.8 ps (clk, fast) | 311.2 ps, 56.1 ps (clk, slow); 183.4 ps, 33.8 ps (clk, fast) | 276.4 ps, 21.6 ps (clk, slow); 167.2 ps, 14.9 ps (clk, fast) | 317.2 ps, 46.1 ps (clk, slow); 192.2 ps, 31.3 ps (clk, fast), clock gates and SRAM pins included | `make check-clocks`, `make eco-checks`, `make lp-checks`, on the extracted final layouts |
| clock slew at registers, typical corner | at most 60 ps | 57.7 ps | 57.7 ps | 24.1 ps | 25.2 ps | sign-off `clocks` |
| port register skew, clk | at most 44.45 ps | 11.4 ps | 11.2 ps | 6.2 ps (limit 40 ps) | 14.3 ps | sign-off `clocks` |
| SLVT share | at most 28% of cells | 1.12% of 105,114 | 1.19% of 105,521 | 3.68% of 105,482 | 1.37% of 102,356 | `make check-slvt` |
| static IR drop | 2% per rail | 1.37% (worst rail) | 1.37% (worst rail) | 1.51% (worst rail) | 1.37% (worst rail) | sign-off `ir` |
| power, workload | estimate | 93.4 mW (SRAM views typical only) | 93.6 mW (SRAM views typical only) | 104.5 mW at 798 ps (SRAM views typical only) | 77.5 mW (SRAM views typical only) | sign-off `power` |
| DRC, LVS | clean | pass (LVS traces metal to cell pins; ASAP7 has no device extraction) | pass | pass | pass | sign-off `drc`, `lvs` |
| scan shift through all 8 chains | no wrong bit | 0 wrong bits | 0 wrong bits, chains of 2,591 to 2,631 flops and 120 | 0 wrong bits, chains of 2,597 to 2,598 flops and 119 | 0 wrong bits, chains of 2,615 to 2,616 flops with the spare flops, and 119 | `make check-scan` on the final netlists (`make lp-checks` for the build) |
| four-state control outputs after reset | none unknown | none unknown | none unknown | none unknown | none unknown | `make check-xprop`, `make eco-check-rtl`, `make lp-check-rtl` |
| status crossing under late synchronizers | all reads in bound (6 `cfg_clk` plus 7 `clk` cycles) | | pass at `cfg_clk` 4 ns and 0.7 ns, 3 seeds each; both faults seen | pass at 0.7995 ns with `cfg_clk` 4 ns and 0.7 ns, 3 seeds each; both faults seen | pass at `cfg_clk` 4 ns and 0.7 ns, 3 seeds each; both faults seen | `make eco-check-crossing`, `make grade-check-crossing`, `make lp-check-crossing`, and their fault runs |
| equivalence, netlist to RTL | proven | placed netlist proven (exit 0), one changed gate found (exit 1) | ECO final netlist proven against the patched RTL, one changed ECO gate found | final netlist proven against its RTL, one changed gate found | final netlist proven against its RTL, its RTL against 1.1's register by register with the gates as enables; faults found | `make equivalence`, `make equivalence-eco`, `make equivalence-lp`, `make equivalence-lp-rtl`, and their fault runs |
| hand-off views | each read back; each Liberty model within 2 ps of the block at every port | all twelve read-backs pass; four models within 0.53 ps from an ideal source and 0.65 ps from the SDC's driving cell (run models_2) | all twelve read-backs pass; four models within 0.52 ps from an ideal source and 0.65 ps from the SDC's driving cell | all twelve pass; within 0.61 ps and 0.77 ps; abstract pins equal to 1.0's | all twelve pass; within 0.61 ps and 0.71 ps, `rst_n` in the shift mode at the slow corner within 0.11 ps; abstract pins equal to 1.0's | `make views` with `VIEWS_OF` unset, `eco1`, `1250mhz` and `lp` |
| logic power (power less macros), workload at 889 ps | at most 30.0 mW (low-power build) | | | | 26.90 mW (release 1.1: 43.21 mW) | sign-off `power`, `goals` |
| spare cells | about 1% (low-power build) | | | | 915 (0.89%) in 61 groups, every point of the logic band within 22 um of one | `make check-spares` |
| clock gate activity | no gate open without loads (low-power build) | | | | 128 gates pass, open 0.4 to 9.4% of the workload | `make check-gate-activity` |

Sign-off's `record` check holds each run's main figures within 2% of `runs/signoff.csv`. The
rows of `osem_engine` were written again by a `--record` run on the layout of release 1.3
(`runs/record_2.rst`), which left them unchanged. The rows of `osem_engine-eco1`,
`osem_engine_1250mhz` and `osem_engine_lp` come from the `--record` runs of the levels with the
link mend (`runs/link_mend_1.rst`). Sign-off refuses `--record` together with `--release` ("CI and releases compare figures with
the record; write it in a run of your own"), so a release run compares with these rows and cannot
write them.

The outline is 262.926 um by 177.120 um (46,569.5 um2), with a core of 258.606 um by 172.800 um,
frozen with the RTL; the plan's Floorplan section gives its derivation. The update queues and the
bank ports' line registers, sized for the credit loops at four entries a cycle, hold nearly half of
the cells; the plan's Units section gives the counts by unit. The RTL was frozen at commit 83a6316,
and two patches with a failing test each followed (`runs/rtl_patches_1.rst`). The plan's section
Release 1.1 ECO describes the change, the ECO stage and its estimate, and `runs/eco1_1.rst` records
the ECO of release 1.1 against release 1.0.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | the plan (specification), the interface, the model's arithmetic, the review table of the plan and of the ECO, the integration notes for the chip team, the release notes, the clock gate activity check |
| `rtl/` | SystemVerilog of release 1.0, one module per file; `rtl/files.f` lists them in order |
| `eco/` | the patches of release 1.1 (RTL, model, cases, testbench, crossing bench), `eco/series` and `eco/copy.py`, which applies them to a copy under `build/eco/src` |
| `grade/` | the series of the 1.25 GHz grade (the patches of 1.1 and two of its own), applied by `eco/copy.py` to a copy under `build/grade/src` |
| `lp/` | the series of the low-power build (the patches of 1.1, its design description and the clock gates), applied to a copy under `build/lp/src`, and `lp/gates.tsv`, the table of its 128 new clock gates |
| `model/` | bit-exact reference model, its self-test, the case generator and the seed table generator |
| `tests/cases/` | test inputs generated by `model/make_cases.py` |
| `tests/gate_activity/` | the gate table of release 1.1 for the clock gate activity check |
| `tb/` | the self-checking testbench, its shared port declarations, and the project's own macro and clock gate models |
| `constraints/` | the SDC of both modes (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, clock tree, extraction, ECO and hand-off view scripts and settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | the locked limits and the sign-off configurations of both releases, of the 1.25 GHz grade and of the low-power build, with their common part |
| `runs/` | the run table and records |

## Commands

| Command | What it does |
| --- | --- |
| `make test` | what CI runs: the model's self-test, then five parts side by side on four threads each, each printed whole when it ends: `signoff run --only lock,design,bench,coverage,mutants`; the flow through placement with its checks, the equivalence check and its run with one gate changed, the own SLVT, scan, four-state and latency checks and `signoff run --early` on the placed DEF; the patched copy of release 1.1 with `signoff run --only lock,design,bench`, its four-state, latency and crossing checks (the crossing bench at both `cfg_clk` periods) and the port and link checks on copies without their mends; for the 1.25 GHz grade `signoff run --only lock,design,bench`, its crossing bench at both `cfg_clk` periods and `signoff run --early` on its placed DEF; and for the low-power build the same, with the gate activity check, the spare cell check on its placed DEF and their fault runs |
| `make signoff` | release 1.0: the flow from RTL to GDS, the own checks on the final layout, the whole sign-off run and the hand-off views; then release 1.1: the ECO, its own checks, equivalence, its sign-off run and its views; then the 1.25 GHz grade by `make grade-signoff` and the low-power build by `make lp-signoff` (`SIGNOFF_ARGS` is added to the four sign-off commands, for example `--record` or `--release`). The four levels run one after the other, each as one job whatever `-j` is given (the views take `VIEW_JOBS`), because the ECO, the grade and the build are held to release 1.0's final layout and abstract |
| `make views` | the hand-off views under `build/views/` (GDS, LEF, Liberty of each mode at the slow and fast corners, netlists, SPEF, SDC of each mode, the model, the sign-off report), each read back once, the models within 2 ps of the block at every port, and `views-readback-fault`, which passes when the read-back fails on a model with one arc moved by 3 ps; `VIEWS_OF=eco1` builds those of release 1.1 under `build/views_eco1/`, `VIEWS_OF=1250mhz` and `VIEWS_OF=lp` those of the grade and of the low-power build; `VIEWS_RELEASE=1` requires the report of a passing release run |
| `make model-paths` | the worst paths from one input of each group under the func SDC view at each corner, beside the func model's arcs (`runs/models_1.rst`) |
| `make check-reset-format` | the reset_core run with core resets against a format error in flight, on release 1.0 (which fails, an erratum of 1.0); with the ECO's file lists, as `eco-check-rtl` passes them, on release 1.1 |
| `make synth`, `make floorplan`, `make place` | synthesis and the flow through detailed placement, under `build/` |
| `make cts`, `make route`, `make final` | the clock tree (with `make check-clocks`), routing, and the GDS with the layout picture |
| `make spef` | the SPEF of each corner of the final layout, in `build/flow/final/`, extracted as sign-off extracts it; the one rule that writes a SPEF holds a lock, so `make views` and `make check-clocks` run side by side extract it once |
| `make equivalence` | equivalence of the placed netlist and the RTL; `make equivalence-fault` runs it on a copy with one gate changed and passes on a difference found |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-slvt` | SLVT share of the standard cells of the same layout (at most 28%) and its utilization |
| `make check-clocks` | insertion delay and skew of both clocks at every flop, clock gate and SRAM clock pin, in both modes at both corners, on the SPEF of a routed layout |
| `make check-xprop` | four-state simulation of the RTL from power-up, in which every control output must be known after its reset |
| `make check-scan` | shifts patterns through the eight scan chains of the placed netlist and compares `scan_out` |
| `make check-latency` | every bench run with probes inside the design: ratio and update latency against their bounds, the update queue's issue order, and the bank accesses that meet an update |
| `make check-gate-activity` | counts, in the window of the workload run, the cycles in which each clock gate of `lp/gates.tsv` is open and its registers load, on the low-power build's copy, and fails on a gate that is open without a load too often (`doc/gate_activity.rst`); `make check-gate-activity-fault` ties one gate's enable high in a copy and passes when the check fails on it |
| `make eco-src`, `make eco-synth` | the copy of the sources with the patches of `eco/series` under `build/eco/src`, and its synthesis under `build/eco/flow` |
| `make eco` | release 1.1: the patch found between the 1.0 netlist and the patched synthesis (`flow/eco_patch.py`), applied to the routed 1.0 database by `flow/eco.tcl`, with final report, GDS and `doc/osem_engine_eco1_layout.png`, under `build/eco/flow` |
| `$PYTHON_EXE flow/drc_windows.py RUN...` | counts the distinct DRC windows that the sign-off runs in the given `--out` folders checked |
| `make port-margins` | times every port of a view set under each mode's SDC view, one corner a session, and prints each port group's worst setup and hold margin over both corners (`VIEWS_OF=eco1` for release 1.1, `VIEWS_OF=1250mhz` for the grade) |
| `make eco-checks` | the floorplan, SLVT, clock and scan checks on the ECO layout |
| `make eco-check-rtl` | the four-state and latency checks on the patched copy, with the copy's testbench |
| `make eco-check-ports-unmended` | the port checks of the 1.1 bench (ports at the edge at which a reset acts, the count scale of a waiting first beat, commands across a configuration reset, format errors at 0xFFFF and after a configuration reset) on a copy without `eco/port_mends.patch` and the link patches that apply on top of it, passing only where each check fails with its own message |
| `make eco-check-link-unmended` | the format error checks around a configuration reset (reset_cfg seed 7, and the crossing bench at both `cfg_clk` periods on three seeds) on a copy without `eco/link_mend.patch`, passing only where each fails with its own message |
| `make eco-check-crossing` | the register file and its crossings of the patched copy under synchronizers that may resolve a cycle late, with clipped bursts, both resets and format errors counted at the start of a configuration reset; `eco-check-crossing-fast-cfg` runs it with `cfg_clk` at 0.7 ns, and `eco-check-crossing-faults` on two faulty copies, passing when each fails |
| `make equivalence-eco` | equivalence of the ECO's final database (or `ECO_EQ_DATABASE`) and the patched RTL; `make equivalence-eco-fault` changes one ECO gate and passes on a difference found |
| `make grade-src`, `make grade-synth`, `make grade-place` | the copy of the sources with the patches of `grade/series` under `build/grade/src`, and its synthesis and placement at 800 ps under `build/grade/flow` |
| `make grade` | the 1.25 GHz grade to GDS, with `doc/osem_engine_1250mhz_layout.png` |
| `make grade-signoff` | release 1.0's final layout first (the sign-off command's `[frozen]` start), then the grade's layout, `grade-checks`, `grade-check-rtl`, the crossings at its period, equivalence, its sign-off run, its views (`make views VIEWS_OF=1250mhz`, under `build/views_1250mhz/`) and `grade-lef-pins` |
| `make grade-checks` | the floorplan, SLVT, clock and scan checks on the grade's final layout |
| `make grade-check-rtl` | the four-state check and the latency probes of every bench run on the grade's copy, at the period of its design description (0.798 ns) |
| `make grade-check-crossing` | the crossing bench on the grade's copy at 0.7995 ns with an 800 ps late window; `grade-check-crossing-fast-cfg` runs it with `cfg_clk` at 0.7 ns, `grade-check-crossing-faults` its two faulty copies |
| `make equivalence-grade` | equivalence of the grade's final database and its RTL; `make equivalence-grade-fault` changes one gate and passes on a difference found |
| `make grade-lef-pins` | holds the pins of the grade's abstract to those of release 1.0 (`flow/lef_pins.py`); 1.0's abstract is made first from 1.0's final layout where it is missing |
| `make lp-src`, `make lp-synth`, `make lp-place` | the copy of the sources with the patches of `lp/series` under `build/lp/src`, and its synthesis and placement (spare cells included) under `build/lp/flow` |
| `make lp` | the low-power build to GDS, with `doc/osem_engine_lp_layout.png` |
| `make lp-signoff` | release 1.0's final layout first (the sign-off command's `[frozen]` start), then the build's layout, `lp-checks`, `lp-check-rtl`, its crossings, the gate activity check, its equivalence runs, its sign-off run, its views (`make views VIEWS_OF=lp`, under `build/views_lp/`) and `lp-lef-pins` |
| `make lp-lef-pins` | holds the pins of the build's abstract to those of release 1.0; 1.0's abstract is made first from 1.0's final layout where it is missing |
| `make lp-check-rtl` | the four-state check and the latency probes of every bench run on the low-power build's copy (`build/lp/src`) |
| `make lp-check-crossing` | the crossing bench on the low-power build's copy at 889 ps; `lp-check-crossing-fast-cfg` runs it with `cfg_clk` at 0.7 ns, `lp-check-crossing-faults` its two faulty copies |
| `make equivalence-lp-rtl` | the low-power build's RTL against that of release 1.1, register by register, with each clock gate taken as an enable; `make equivalence-lp-rtl-fault` takes the reset term out of the visited map gate's enable and passes on a difference found |
| `make equivalence-lp` | equivalence of the low-power build's final database (`LP_EQ_DATABASE=synth`: its synthesized netlist) and its RTL; `make equivalence-lp-fault` changes one gate and passes on a difference found |
| `make lp-checks` | the low-power build to GDS, then the floorplan, SLVT, clock and scan checks on its final layout, `check-spares`, `check-spares-fault` and `spare-list` |
| `make check-spares` | holds the spare cells of the low-power build's final layout (or `SPARES_DEF`) to their count (0.75 to 1.25% of the cells), spread (every point of the logic band within 22 um of a group), ties, open outputs, clock, scan enable and chains; `make check-spares-fault` moves one spare input onto a logic net in a copy and passes when the check fails |
| `make spare-list` | the spare cells of that layout with type, name, origin and orientation, in `build/views_lp/spares/osem_engine_spares.tsv` beside the views, for a metal-only change |
| `python3 model/make_cases.py` | regenerates the test cases |

`CHECK_DEF` names another layout for `check-floorplan` and `check-slvt`, `RTL_LIST` another file list
and `TESTBENCH`, `TEST_CASES` and `DESIGN_JSON` another testbench folder, its cases and its bench runs
for `check-xprop` and `check-latency`, `SCAN_DATABASE` or `SCAN_NETLIST` another layout or netlist for
`check-scan`, and `CLOCK_DATABASE` another layout for `check-clocks`.

The stages are keyed on the content of their inputs, not on file dates. Each stage keeps a stamp in
`build/flow/results/asap7/osem_engine/base/` with a SHA-256 hash of every input, written by
`flow/stage_key.py`, and the stamp of the stage before is one of those inputs. Synthesis is keyed
on the RTL list and files, the SDC with the files it sources, the synthesis script and
`flow/cells.mk`. The floorplan (with placement), clock tree, routing and final stages are keyed on
their own scripts and on the lines of `flow/config.mk` that set their variables, as the Makefile
lists them in `CTS_SETTINGS`, `ROUTE_SETTINGS` and `FINAL_SETTINGS`. Every other line counts for
the floorplan, and so does `flow/global_route.tcl`, because the floorplan step reads the router's
layer settings into the database. The grade's stages under `build/grade/flow` are keyed the same
way, on the lines of `flow/config.mk` and `flow/config_1250mhz.mk`, its synthesis also on the
core period (`CORE_PERIOD_PS`), which the constraints read, and its floorplan also on
`flow/port_buffers.tcl`. The low-power build's stages under
`build/lp/flow` are keyed on `flow/config.mk` and `flow/config_lp.mk`, and its floorplan also on
`flow/spare_cells.tcl` and `flow/port_buffers.tcl`. A changed key removes the results of
its stage and of every later stage, while a new checkout or a touched file reruns nothing.

The sign-off command `signoff` (installed on the machine) is the project's sign-off; only its
SIGNOFF PASS counts. Besides it, the project needs the tools listed in `tools/README.rst`,
Verilator, OpenROAD and KLayout. `build/` is made by the commands and is never committed.

## Closed in release 1.1

- SATURATION_COUNT at 0x05 counts the rays whose ratio is clipped, holds at 0xFFFF, restarts at a
  core reset and is read again from the core after a configuration reset; the interface names the
  event that counts and the behaviour after each reset.
- The change is an ECO on the routed 1.0 database, with the layout's ports, pins, pin order and
  outline held by the frozen check (384 cells added, 99 removed, none moved, 787 nets rerouted,
  against goals set before the first ECO run), and hold not below 1.0's (+4.8 ps against +4.3 ps).
- The review of the ECO's crossing found that a core reset could clear a status copy on its way,
  which in release 1.0 set STATUS.format_error and left STATUS.core_abort clear. In 1.1 a copy
  that says the core is not ready stands for the reset (`doc/design_review.rst`, E4, and
  `runs/eco_crossing_1.rst`). Release 1.0 keeps the fault.
- Release 1.0 is named by its commit; no claim rests on a tag.
- The release run of 1.1, from a clean clone of 3679d4a beside the lock folder, signs off both
  configurations with the release bars, with the lock check applied (`runs/release_1_1.rst`).
  Clock insertion and port margins were measured again on that run's layout and views; `make
  port-margins` gives each port group's worst margin from the views.

## Since release 1.1

The Liberty models were rebuilt for release 1.2 (`runs/models_1.rst`). The old ones were up to
14.4 ps pessimistic at the inputs because the model writer timed the inputs of a gate that carry
one signal as switching together, which sign-off does not. There is now a model for each mode and
corner, every arc carries the block's derates, each input's capacitance is fitted to the block
driven by the SDC's driving cell, and `make views` holds every port of every model to the routed
block within 2 ps. The shift SDC view now counts the registers behind clock gates, as sign-off
does. The reset_core run of the 1.1 bench resets the core against a format error in flight, and
release 1.0 fails that case, an erratum of 1.0 (`runs/reset_format_1.rst`).

The design, the layouts and the sign-off configurations are those of release 1.1. The bench's
`short` case and the probe checks of `make check-latency` were extended for the survivors of a
second mutant draw (`runs/mutants_2.rst`), and the ECO's model and testbench patches were rebased
onto them. The bench, coverage, mutation draws, four-state and latency checks and the netlist
runs pass on both releases with them. The release run of 1.1 was repeated on a replaced machine
with every figure equal (run release_1_1b, `runs/release_1_1.rst`).

## Since release 1.4

Four defects at the ports, found after release 1.4 and present at every level, are mended at the
ECO level, the grade and the low-power build (`eco/port_mends.patch`, in all three series, and
*Plan of the OSEM engine*, section Port mends). No port takes a transfer at the edge at which its
reset acts, a subset's count scale is the one at the core when its first beat is taken, a transfer
that runs across a configuration reset completes unreported without completing a later command,
and every format error sets STATUS.format_error. Each crossing's receiving half keeps its
acknowledge while it is held and clears it only once the other side's link reset has begun
(`eco/link_mend.patch`), so an error counted at the start of a configuration reset sets
STATUS.format_error after it at any ratio of the clocks. The interface says from which edge the ports are
closed and gives three bounds after a reset. The bench's checks of the four (`eco/port_tests.patch`)
sit in four of its twelve runs and fail on a copy without the mends (`make
eco-check-ports-unmended`). The checks of the link mend (`eco/link_tests.patch`), ten error beats
around a configuration reset at the end of reset_cfg and errors at the start of a configuration
reset in the crossing bench at both `cfg_clk` periods, fail on a copy without it (`make
eco-check-link-unmended`). Release 1.0 stays as released and lists the four as errata. The ECO
level is the ECO on the routed layout of 1.0 again, now with the mends in its patch, and the grade
and the build were laid out again with the link mend (`runs/link_mend_1.rst`). The layouts of
releases 1.1 to 1.4 without the mends are rebuilt by commit 8e11759, and those with the port mends
alone by commit 23e98a9, each with its scripts.

`make signoff` runs its four levels one after the other, each as one job whatever `-j` it is
given, and `make grade-signoff` and `make lp-signoff` lay out release 1.0 first, because their
sign-off holds them to its final DEF (`runs/clean_signoff_1.rst`).

The model's writer is given sign-off's slews at the outputs of gates with an input held by a
mode's case analysis (`scan_en`, `test_mode`), because sign-off's timer counts the held input's
arc into such a slew and the writer does not (`runs/models_2.rst`).

## Open items

- The update latency meets its bound of 20 cycles with no cycle to spare (ratios take at most 17
  of 18). The last cycle is a voxel's wait for an updater when more than two lanes push in one
  cycle; issuing straight from a push into an empty queue would save it, at a cost in the issue
  registers' setup slack (`runs/rtl_patches_1.rst`).
- One mutant of the sign-off draw survives in both releases, a constant bit in the update queue's
  lane pick. The same entries leave the queues in every cycle with either pick, and under the
  full-rate rules no entry waits more than one cycle, so no test at the ports can tell the two
  apart; beyond the rules the interface leaves the stall pattern open. The probes of `make
  check-latency` check every issue against the round-robin order, and 9 of its 12 runs fail on a
  copy of the RTL with this change.
- In release 1.1 a second mutant of the sign-off draw survives: the status link's take without
  its gate by the destination's reset. It is not equivalent. In the first `cfg_clk` cycle in which
  the register file sees the core's reset, core_ready still holds, so a status copy that arrives
  in exactly that cycle is taken by the mutant and dropped by the design. With a format error or a
  command's completion on its way, the mutant sets STATUS.format_error or STATUS.done where the
  design does not. Such a copy was sent within the status age bound before the core's reset, and
  no test at the ports can make it arrive in that cycle rather than the one before, in which the
  design takes it too. The crossing bench passes the mutant on six seeds, and its core resets keep
  the error count stable, so no copy with a format error meets a reset there. A probe check of
  `make check-latency` (no crossing takes a copy while its destination side is held in a link
  reset) fails on the mutant in 3 of the 12 runs (`runs/mutants_2.rst`). The draw follows the
  RTL, and the draws of the three levels with the mends do not hold this mutant. Their only
  survivor is the lane pick above (19 of 20, `runs/link_mend_1.rst`).
- A second draw of the mutation check (`--seed 2`) left five survivors in release 1.0. The short
  case now catches three of them at the ports (a bit of the updater's reciprocal, a bit of a bank
  port's line register, and a line released with updates pending). The other two change nothing
  that the interface specifies: the core's copy of a command request sampled before its take
  starts the command up to three cycles early, and a changed order of two dirty lines' write-back
  leaves the same bank contents. Probe checks of `make check-latency` catch both, but the sign-off
  command's draw runs without the probes and counts them as survivors (28 of 30 and 20 of 20,
  `runs/mutants_2.rst`). The pressure case makes every bank hold two dirty lines at once, so the
  write-order probe sees each bank.
- A format error or a command's completion that the core records shortly before a core reset can
  be lost from STATUS: a status copy not yet launched, or arriving in or after the cycle in which
  the register file sees the reset, is dropped, and the core's counts restart from 0. A lost
  completion leaves STATUS.command_abort set, so software repeats the command. The interface
  states this loss (*Interface of the OSEM engine*, section Core reset alone), and both releases
  behave so. The reset_core run of the 1.1 bench resets the core 38 times against a format
  error's status copy in flight and accepts only the outcomes that the interface allows
  (`runs/reset_format_1.rst`). A copy that leaves in the first cycle of a core reset is not
  reached, because the stream source offers no beat while `rst_n` is low, and the age bound is
  checked at 38 cycles only, not at the bound itself.
- The equivalence checks let the registers power up freely instead of pairing them by name, take
  the ratio queue's reads past its last entry as don't-care, and do not look for glitches on
  clocks and resets. A comparison register by register fails on the library's flops, which store
  the complement of their data (`runs/eq_real_2.rst`).
- The status age bound (6 `cfg_clk` plus 7 `clk` cycles, 30.22 ns at 889 ps and 29.6 ns at 800
  ps) is counted to the cycle in which a read request is sampled. The crossing bench with
  synchronizers that resolve a change a cycle late only within the crossing's one-period bound
  reads at most 28.9 ns at 889 ps and 24.8 ns at 0.7995 ns; with a change late by a whole cycle it
  reads up to 32.0 ns at 889 ps. Releases 1.0 and 1.1 have the same bound in time, stated before
  as 16 `clk` plus 4 `cfg_clk` cycles. A clock ratio just under 5, where the sum of the stages
  reaches 28.8 ns, is run by no target: at 0.81 ns three seeds read at most 26.6 ns.
- The grade's testbench runs use a `clk` period of 0.798 ns, not the 0.7995 ns of the crossing
  bench, because the testbench resolves time to 1 ps and would run 0.7995 ns as 800.0 ps with
  `cfg_clk` locked in phase. The testbench's own bounds of 34 `clk` cycles for the status age
  and for a command to reach the core were written for 889 ps. At 800 ps the interface allows
  37 and 36 cycles, so both checks are tighter than the interface there and pass. At the grade
  the crossing bench does not require core resets near a `cfg_clk` edge, nor a late resolution
  of the configuration crossing's acknowledge, which its timing cannot produce at 0.7995 ns with
  an 800 ps late window, and says so in its log.
- In the grade of release 1.3, mutants 99 and 101 of the sign-off draw survive as they do in
  release 1.1 (18 of 20 in control logic).
- The 33 new flops of `clk` all joined chain 0, which grew from 2,591 to 2,624 flops, so a full
  scan load takes 32 more shift cycles than in 1.0.
- The clock trunk of the plan was built and measured (`runs/cts_trunk_1.rst`) and is switched
  off, because the stock tree gave less skew and insertion delay.
- The Liberty models' input capacitances are fitted for the SDC's driving cell, so a top that
  drives the long slice port inputs with a much stronger or weaker cell should time them with the
  netlist and SPEF views (`doc/integration.rst`, section Timing models). In the func mode the
  resets and scan inputs have no arc, and their `set_max_delay` bounds stay in the SDC view. The
  SDC of each mode names reference registers of its netlist, one for both corners where
  sign-off picks one a corner, so each release needs its own views.
- The sign-off DRC deck checks 98 of the die's 486 windows in a run, drawn by seed. On the 1.0
  layout the default draw and four further seeds (2 to 5) found no marker, and on the 1.1 layout
  the default draw and seeds 2 to 9, which cover 333 distinct windows (`runs/drc_eco_1.rst`). The
  other 153 windows were checked by no draw.
  LVS traces the GDS's metal to the cells' pins, with no device extraction for ASAP7. Power and IR
  drop are estimates, because the SRAM views are typical only.
- The low-power build's `clk` insertion delay at the slow corner was 341.2 ps in the layout of
  release 1.4, against 308.7 ps in its first routed layout with the same tree settings (run lp_1,
  `runs/lp_1.rst`); the cause was not traced. The layout with the mends has 317.2 ps. On the
  1.4 layout the DRC deck's default draw and seeds 2 to 5 checked 273 of the 486 windows with no
  judged marker (`runs/drc_lp_1.rst`). On the three layouts with the mends only the default draw
  of each sign-off run ran.
- In the low-power build the update queue's and ratio queue's entries load with no condition of
  their own behind their gate, so a gate held open changes their contents and the bench fails,
  while a held-open bank line, ratio line or visited map gate changes only the power. The gate
  activity check covers every gate, and its fault run ties a bank line gate, which no functional
  test sees. The workload window holds 2,583 `clk` cycles and no reset, so the check's reset term
  is not exercised, and the slice port's gate of release 1.0 never opens in it.
- The build's RTL is compared with that of 1.1 register by register with the gates as enables,
  but its fault run ends undecided (exit 2) and passes by its report, which names the differing
  visited map bit and only clock gates as unpaired (`tools/eq_fault_seen.py`). Two mutants of the
  build survive the bench: a bank line gate held open (power only) and a bank line's result
  compare, which needs two results to different lines of one bank in one cycle.
- The spare flops are not held from repair (a held flop stops the tree builder), and the spare
  check's fault run moves only a gate input; its chain, clock and spread items were not seen to
  fail on a bad layout.

- The port checks of the bench sit at the ends of four existing runs, because the sign-off bench
  takes at most 12 runs, so those runs are longer (registers, reset_core, reset_cfg and errors).
- Case P1 of the review of the port mends has no test (`doc/design_review.rst`): a COMMAND write
  sampled at edge 1 of a configuration reset. Its mend rests on the review's cycle-by-cycle
  reading and on its directed simulation of the first form.
- The three bounds after a reset are derived as sums of stages. The crossing bench measures them
  from the release of the synchronized reset, with the pin synchronizer's cycles added by hand,
  and prints the figures without holding them to the bounds.

## Noticed and left alone

- The ratio queue (`osem_fifo`, 24 entries) is read at a 5-bit pointer, so a read past entry 23
  gives x in simulation. The pointer never gets there from reset.
- Three sign-off runs side by side need more than the machine's 47 GB, and so do two beside view
  builds; the kernel stopped one run each time, which ran again (`runs/port_mends_1.rst`,
  `runs/link_mend_1.rst`).
- The ECO stage is keyed on the whole of `flow/eco.mk`, so a new target there redoes the ECO. Its
  final DEF came out byte for byte the same.
- A view read-back that fails leaves the file of an earlier run in `build/views_*/readback/`, so
  only the make status and the log tell the result.
- The grade's setup slack at 800 ps rose from +22.5 to +40.8 ps in its layout with the SRAM clock
  drivers, which has 14 ps less clock skew. The paths were not compared further.
