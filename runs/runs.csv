run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
eq_scratch_1,2026-12-22,55f98fd,place,,,,,,,throwaway RTL; placed netlist equal to the RTL in 8 s; one gate changed gives exit 1
cts_scratch_1,2026-12-22,55f98fd,cts,3.1,0.0,10.3,,,,throwaway RTL; stock tree under -max_skew 40; 3690 hold buffers reached the repair limit; clocks within 350/80 ps
route_scratch_1,2026-12-22,55f98fd,final,-78.1,-99.5,10.1,0,0,11987,throwaway RTL; worst path test_mode to sl_in_ready exists only with the scan controls free
checks_1,2026-12-22,47be911,place,,,,,,15325.3,own checks; layout from a working tree with uncommitted changes; SLVT 8.77%; utilization 54.49%; 8 chains shift; each check failed on a bad input
place_real_1,2026-12-22,391dc14,place,-59.7,-193.1,,,,15325.3,full-size RTL; 91930 synthesized and 104261 placed cells; worst path sl_in_valid to u_slice_port.load_count
place_real_2,2026-12-22,849e466,place,16.7,0.0,,,,15405.3,load count from the registered beat; 105374 placed cells; SLVT 4.4%; floorplan check 84 of 84
cts_real_1,2026-12-22,e7f490c,cts,-101.4,-6996.1,5.0,,,,test_mode paths timed at the stream budget; 3383 hold buffers
cts_real_2,2026-12-22,f477390,cts,30.4,0.0,6.0,,,,"test controls bounded by the tester cycle; 4017 hold buffers; clk insertion 278.8 to 334.9 ps, skew 56.0 ps at slow"
cts_trunk_1,2026-12-22,8f0fd5a,cts,43.7,0.0,5.3,,,,own clk trunk: 300.5 to 347.4 ps at slow (skew 46.8) against the stock tree 281.8 to 307.6 (25.8); 4106 hold buffers against 3261; trunk left off
eq_real_1,2026-12-22,2bd5854,place,,,,,,,real RTL; paired comparison ends undecided in 50 s on one unpaired register (cfg_pending); free-register modes ran out of budget; one gate changed gives exit 1
route_real_3,2026-12-22,e342b16,final,31.9,0.0,5.9,0,0,15793.2,"signoff_2: 27 of 28 checks pass; clock slew 64.6 ps at TT on 27 pins; global route overflow 0 (no gcell edge short of tracks); 9 tracks above the adjusted capacity, which holds back a margin per layer for detailed routing"
cts_real_3,2026-12-22,f09e603,final,35.7,0.0,7.1,0,0,16006.1,"long clock leaves split; sign-off clocks and slack pass; clk skew 63.7 ps at slow; global route overflow 0 (no gcell edge short of tracks); 3 tracks above the adjusted capacity, which holds back a margin per layer for detailed routing"
signoff_3,2026-12-22,f09e603,final,35.7,0.0,7.1,0,0,15840,"SIGNOFF PASS: 28 checks pass; own checks pass on the final layout; clock slew 55.0 ps at TT; IR 1.40%; global route overflow 0 (no gcell edge short of tracks); 3 tracks above the adjusted capacity, which holds back a margin per layer for detailed routing"
units_1,2026-12-22,83a6316,synth,,,,,,,cells by unit of the frozen synthesis (92397) by the unit of each cell's loads; update queue 17626 and bank ports 24239 cells; signoff_1 power split 50.2 mW macros
clocks_routed_1,2026-12-22,c32cd5e,final,,,,,,,current final layout (DEF 09a2748f) on its own SPEF files; clk 260.5 to 286.2 ps skew 25.6 at slow and 157.0 to 178.3 skew 21.3 at fast; cfg_clk within 123.3 and 3.9; both modes; estimate was 281.8 to 307.6; extraction 9.2% over the sign-off files
eq_real_2,2026-12-22,e55b805,place,,,,,,,"real RTL; flop views turned to the true value, registers free from power-up, x of the ratio queue as don't-care: placed netlist equal in 16 s on 4 threads; one gate changed gives exit 1; paired job unpaired all 18148 registers at 4 threads; RTL unchanged"
signoff_4,2026-12-23,5cb0238,final,40.7,0.0,4.3,0,0,15860.6,"SIGNOFF PASS: 27 checks pass in a clean clone; own checks pass on the final layout; frozen outline; clk 310.7 ps latest, 46.2 ps skew at slow (extracted); clock slew 57.7 ps at TT; IR 1.37%; 1 gcell edge 1 track above the adjusted capacity, with free tracks"
drc_seeds_1,2026-12-23,5cb0238,final,,,,,0,,"sign-off DRC on the layout of signoff_4 with --seed 2, 3, 4 and 5: 98 of 486 windows each, no marker"
release_1_0,2026-12-23,9be51d4,final,40.7,0.0,4.3,0,0,15860.6,"release 1.0: make signoff SIGNOFF_ARGS=--release VIEWS_RELEASE=1 in a clean clone; SIGNOFF PASS under the release bars, 28 checks; figures and final DEF equal to signoff_4; 10 of 10 view read-backs pass"
eco_crossing_1,2026-12-23,1b5078b,rtl,,,,,,,"status crossing of the ECO copy under late-resolving synchronizers, seeds 1 to 3: fail; 14, 16 and 24 of 200 core resets with a copy in flight set format_error and left core_abort clear (also with no late resolution); one read a seed 31.0 to 32.6 ns old against 30.24 ns; both faults seen in every seed; a scratch copy with three register file changes passes 40 seeds"
eco_bench_1,2026-12-23,6fbe473,rtl,,,,,,,"release 1.1 ECO bench (SATURATION_COUNT): 12 of 12 runs pass in 12.3 s of simulation, count saturated at 0xffff in the errors run; base bench 12 of 12 unchanged; five faulty copies of the patched RTL each fail 1 to 4 runs; coverage passes, mutants 30 of 30 and 19 of 20"
signoff_5,2026-12-23,a7a9cf9,final,40.7,0.0,4.3,0,0,15860.6,"make signoff --record in a clean clone beside the lock: SIGNOFF PASS osem_engine (28, lock included) and osem_engine-eco1 (29); ECO hold +2.8 ps, below 1.0; ECO views stopped at the netlist read-back (make fault)"
signoff_6,2026-12-23,cd056b5,eco,40.7,0.0,4.8,0,0,15898,"signoff run osem_engine_eco1 in the working tree after make eco: SIGNOFF PASS, 30 checks, lock, frozen (384 added, 99 removed, 0 moved, 787 nets), goals and record included"
release_1_1,2026-12-23,3679d4a,eco,40.7,0.0,4.8,0,0,15901,"make signoff --release VIEWS_RELEASE=1 in a clean clone beside the lock, 115 min: SIGNOFF PASS osem_engine (29, lock and record included) and osem_engine-eco1 (30, lock, frozen, goals and record included); both view sets read back 10 of 10; release 1.0 hold +4.3 ps, ECO +4.8 ps"
release_1_1b,2026-12-23,4d3e6bf,eco,40.7,0.0,4.8,0,0,15901,"repeat of release_1_1 on a replaced machine: make signoff --release VIEWS_RELEASE=1 in a clean clone beside the lock, 123 min; SIGNOFF PASS osem_engine (29) and osem_engine-eco1 (30), 10 of 10 read-backs each, every figure equal, working tree clean"
mutants_2,2026-12-23,9109b31,rtl,,,,,,,"second mutant draw (--seed 2): release 1.0 from 26 of 30 and 19 of 20 to 28 of 30 and 20 of 20, release 1.1 from 27 and 19 to 28 and 20; the survivors 13 and 25 change nothing the interface specifies and are caught by probe checks of make check-latency, as is mutant 99 of release 1.1; pressure extended (354378d) so every bank holds two dirty lines; gatesim 24 of 24 in both releases, CI 14 min 26 s"
drc_eco_1,2026-12-23,827e594,eco,,,,,0,,"sign-off DRC on the ECO layout of release_1_1b with seeds 2 to 9: each 98 of 486 windows, no judged marker; with the default draw 333 distinct windows (flow/drc_windows.py)"
reset_format_1,2026-12-23,1c697a3,rtl,,,,,,,"reset_core with core resets against a format error in flight: release 1.0 fails 23 of 38 trials with format_error set and core_abort clear (erratum), release 1.1 passes; a 1.1 copy without the core-abort term fails 22"
models_1,2026-12-23,1908077,views,,,,,,,"Liberty models against the routed block: the writer's joint input timing (up to 14.4 ps), untimed registers behind clock gates in the shift mode and the wire behind long pins (13 ps from the driving cell) found and fixed; four models per release within 0.8 ps from an ideal source and 0.65 ps from the driving cell; read-back fails on one arc moved by 3 ps"
release_1_2,2026-12-24,b1462f4,eco,40.7,0.0,4.8,0,0,15901,"make signoff --release VIEWS_RELEASE=1 in a clean clone beside the lock, 143 min: SIGNOFF PASS osem_engine (29) and osem_engine-eco1 (30), layouts as in release_1_1; both view sets read back 12 of 12, models within 0.80 ps (ideal source) and 0.65 ps (driving cell); views-readback-fault fails the moved arc as it must; working tree clean"
grade_start_1,2026-12-24,54dd31c,eco,-48.3,-5164,4.8,,,,"routed layout of release 1.1 timed by sign-off under the grade's 800 ps constraints: 361 endpoints miss at func SS (updaters -48.3, image bank write data -42.7, lane accumulators -41.6, sl_out_ready -20.3 ps); no SRAM read fails; hold holds"
grade_place_1,2026-12-24,54dd31c,place,-26.2,-71.2,0.0,,,,"grade synthesized at 800 ps (93367 cells) and placed with the 1.0 settings; 8 endpoints miss, sl_out_ready to the unload count at -11.2 ps through an 8-stage ripple carry; SLVT 3.4%"
grade_place_2,2026-12-24,54dd31c,place,-26.0,-143.2,0.0,,,,"with the unload count patch: no port path fails (sl_out_ready +26.5, mat_valid +73.5 ps); 12 register-to-register endpoints in the reciprocal, ratio store and queues; SLVT 6.2%"
grade_1,2026-12-24,897780f,final,24.5,0.0,4.5,0,0,15917,"first routed grade: every sign-off check passes but record (no row yet); own checks, equivalence (also to the 1.1 RTL), crossings at 0.7995 ns and all view read-backs pass; SLVT 3.09%, clk insertion 278.5 ps, skew 27.2 ps"
grade_record,2026-12-24,a6af6cf,final,24.5,0.0,4.5,0,0,15917,"signoff run --record on the layout of grade_1: SIGNOFF PASS osem_engine_1250mhz (29 passed, record written: 18 figures in runs/signoff.csv)"
grade_crossing_1,2026-12-24,cc17af8,rtl,,,,,,,"crossing bench with the status age bound of 6 cfg_clk plus 7 clk cycles and its period from the run: 1.1 at 889 ps worst 28.9 ns, grade at 0.7995 ns worst 24.8 ns, faults seen at both; bound cut to 6 cfg_clk fails on every seed"
release_1_3,2026-12-24,045f1bf,final,24.5,0.0,4.3,0,0,15917,"make signoff --release VIEWS_RELEASE=1 SIGNOFF_JOBS=8 in a clean clone beside the lock, 189 min: SIGNOFF PASS osem_engine (29), osem_engine-eco1 (30), osem_engine_1250mhz (30); layouts byte-equal to release_1_2 and grade_1; three view sets read back 12 of 12, grade pins equal to 1.0; working tree clean"
lp_start_1,2026-12-24,1aa5997,final,,,,,,,"signoff run --only power on the layout of 1.1, 698 s: 93.54 mW, macros 50.32, logic 43.21 (registers 23.00 at 1.258 uW each, clock tree 10.20); the four groups to gate hold 9,264 registers and 12.62 mW plus 5.33 mW of leaf clock; own sums equal the report's 8 power figures"
lp_rtl_1,2026-12-24,ddf8b09,synth,,,,,,21529.7,"low-power build with 128 clock gates on 9,292 registers: four-state, latency, crossing and sign-off RTL checks pass, RTL equal to 1.1 register by register, synthesized netlist equal to its RTL, each fault seen; 85,152 cells against 92,349 of 1.1"
lp_trial_1,2026-12-24,500d42e,cts,,,,,,,"low-power build without spare cells: clk insertion 298.5 to 374.6 ps at SS, the SRAM clock pins late with 63 to 148 ps of slew on small leaves; fixed by a driver of their own for each (CLOCK_SRAM_CELL)"
lp_1,2026-12-24,f08b76b,final,56.4,0.0,,0,0,,"low-power build with 900 spare cells: own checks pass (clk insertion 271.4 to 308.7 ps, skew 37.3 ps at SS), final netlist equal to its RTL; signoff --only power 77.244 mW, logic 26.456 mW against 30.0 (release 1.1 43.214)"
lp_2,2026-12-24,5a73561,final,41.5,0.0,,0,0,,low-power build with the gated entries as packed arrays (sign-off RTL reader mapped no memory from the unpacked ones: rtl check ERROR $mem_v2 on lp_1); coverage build of the testbench failed result_held in the workload run; not signed off
lp_3,2026-12-24,1a7d7b9,final,44.1,0.0,4.9,0,0,15469,"low-power build with each gated entry and line a register of its own: signoff --record SIGNOFF PASS osem_engine_lp (29 passed), logic power 26.633 mW against 30.0, total 77.404 mW, clk insertion up to 341.2 ps and skew 60.0 ps at SS; own checks, equivalence and spare checks pass"
record_2,2026-12-24,fb77af1,final,,,,,,,"signoff --record on the layouts of release 1.3, one after the other: SIGNOFF PASS osem_engine (rows unchanged) and osem_engine-eco1 (hold 0.004813, power 93.5385, cell area and wire length moved; rows of signoff_5 were of an older ECO layout)"
drc_lp_1,2026-12-24,8e11759,final,,,,,0,,"signoff --only drc --seed 2 to 5 on the low-power build's layout (DEF aec1e88f): every draw passes; with the default draw 273 of 486 windows checked"
release_1_4,2026-12-24,8e11759,final,44.1,0.0,4.9,0,0,15469,"release run of four levels from a clean clone: SIGNOFF PASS osem_engine (29), osem_engine-eco1 (30), osem_engine_1250mhz (30), osem_engine_lp (30, logic power 26.633 mW); final DEFs byte-equal to release 1.3's and lp_3's; figures of the low-power build"
port_mends_rtl,2026-12-25,a8eb0b7,rtl,,,,,,,"port mends and the bench's port checks: 12 runs pass on the mended ECO copy; eco-check-ports-unmended: all six checks fail on a copy without the mends; crossing bench passes on three seeds with the recovery times under the new bounds"
port_mends_eco_1,2026-12-25,a8eb0b7,final,40.7,0.0,4.8,0,0,15914,"ECO of the port mends on the routed 1.0 database: 529 cells added, 135 removed, 0 moved, 1175 nets rerouted; signoff --record stopped by the kernel for memory beside two other sign-off runs, own checks and equivalence had passed"
port_mends_eco_2,2026-12-25,0aeb8da,final,40.7,0.0,4.8,0,0,15914,"the same layout's signoff --record run alone: SIGNOFF PASS osem_engine-eco1 (29 passed), power 93.61 mW"
port_mends_grade_1,2026-12-25,f13df09,final,,,,0,,,"grade with the port mends: sign-off electrical failed, mat_valid reaches logic without a buffer after the router's repair; run stopped"
port_mends_lp_1,2026-12-25,a8eb0b7,final,43.2,0.0,5.1,0,0,15519,"low-power build with the port mends: signoff --record SIGNOFF PASS osem_engine_lp (29 passed), logic power 26.458 mW, total 77.16 mW, clk insertion 323.1 ps and skew 45.4 ps at SS; views 12 of 12, models within 0.58/0.64 ps"
port_mends_grade_2,2026-12-25,0aeb8da,final,22.5,0.0,6.8,0,0,15920,"grade with the port mends and every port buffer held before global routing (12 new): signoff --record SIGNOFF PASS osem_engine_1250mhz (29 passed), power 103.94 mW at 798 ps, clk insertion 292.0 ps and skew 35.4 ps at SS"
link_mend_rtl,2026-12-25,0917f8d,rtl,,,,,,,"link mend and its tests: 12 bench runs pass on the mended ECO copy, also with probes and latency bounds; eco-check-link-unmended: reset_cfg loses 4 of 10 trials and the crossing bench 5 to 11 errors a seed at cfg_clk 4 ns and 0.7 ns without the mend; crossing bench passes at both periods on every level"
link_mend_eco_1,2026-12-25,e0cd05d,final,40.7,0.0,4.4,0,0,15916,"ECO of the port and link mends on the routed 1.0 database: 565 cells added, 158 removed, 0 moved, 1251 nets rerouted; signoff --record SIGNOFF PASS osem_engine-eco1 (29 passed), power 93.63 mW"
link_mend_grade_1,2026-12-25,e0cd05d,final,31.3,0.0,0.7,0,0,15963,"grade with the link mend: sign-off clocks failed, 68.6 ps of clock slew at TT on 11 registers that share BUFx4 leaves with the clock pins of ratio copy 3 and bank 0"
link_mend_lp_1,2026-12-25,e0cd05d,final,,,,0,,,"low-power build with the link mend: sign-off electrical failed, sl_out_ready reaches logic without a buffer after the router's repair; run stopped"
link_mend_grade_2,2026-12-25,739ead3,final,40.8,0.0,5.6,0,0,15942,"grade with each SRAM clock pin on a driver of its own: first signoff run stopped by the kernel for memory beside three other jobs, second signoff --record SIGNOFF PASS osem_engine_1250mhz (29 passed), clock slew 24.1 ps at TT, power 104.48 mW at 798 ps, clk insertion 276.4 ps and skew 21.6 ps at SS"
link_mend_lp_2,2026-12-25,7251071,final,42.1,0.0,5.0,0,0,15574,"low-power build with every port buffer held before global routing (28 new): signoff --record SIGNOFF PASS osem_engine_lp (29 passed), logic power 26.895 mW, total 77.52 mW, clk insertion 317.2 ps and skew 46.1 ps at SS"
link_mend_base_1,2026-12-25,aa6e9b2,final,40.7,0.0,4.3,0,0,15861,"release 1.0 unchanged, final DEF byte for byte that of release 1.4: signoff run SIGNOFF PASS osem_engine (29 passed), record 20 of 20 within bounds"
clean_signoff_1,2026-12-26,9324687,final,40.7,0.0,4.3,0,0,15861,"make -j 2 signoff of a clean clone (figures of 1.0): SIGNOFF PASS osem_engine (29), osem_engine-eco1 (30), osem_engine_1250mhz (30), osem_engine_lp (30, logic power 26.895 mW), frozen passed for all three held levels; make exit 2 at the build's views, shift_slow rst_n setup 2.86 ps from the block (limit 2 ps), 11 of 12 read back; final DEFs of 1.0 and the ECO level byte-equal to link_mend runs, every recorded figure equal"
clean_signoff_2,2026-12-26,49833de,final,40.8,0.0,5.6,0,0,15942,"make -j 2 grade-signoff of a clean clone: 1.0 laid out first beside the grade's flow, SIGNOFF PASS osem_engine_1250mhz (30, frozen passed), lef pins pass with 1.0's abstract made by grade-lef-pins; final DEFs of 1.0 and the grade equal clean_signoff_1's"
clean_signoff_3,2026-12-26,49833de,final,42.1,0.0,5.0,0,0,15574,"make lp-signoff of a clean clone: 1.0 laid out first, SIGNOFF PASS osem_engine_lp (30, frozen passed, logic power 26.895 mW); make exit 2 at the build's views on the listed shift_slow rst_n miss (2.86 ps, limit 2 ps); make lp-lef-pins then pass; final DEFs equal clean_signoff_1's"
models_2,2026-12-26,0cbb8da,views,,,,,,,"make views at all four levels on the layouts of 17929f2 (final DEFs equal clean_signoff_1): the writer given sign-off's slews at outputs of gates with a held input; 12 of 12 read back at each level; models within 0.53/0.52/0.61/0.61 ps of the block from an ideal source and 0.65/0.65/0.77/0.71 ps from the driving cell (1.0, ECO, grade, build); lp shift_slow rst_n -0.11 ps (was +2.86)"
clean_signoff_4,2026-12-26,d0cb31b,final,40.7,0.0,4.3,0,0,15861,"make -j 2 signoff of a clean clone (figures of 1.0), exit 0 in 170 min: SIGNOFF PASS osem_engine (29), osem_engine-eco1 (30), osem_engine_1250mhz (30), osem_engine_lp (30); all four view sets 12 of 12 with the held inputs' slews, models byte-equal to models_2; grade-lef-pins and lp-lef-pins pass; final DEFs and every runs/signoff.csv figure equal clean_signoff_1"
