run,netlist_cells,stage,placed_cells,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,slvt_pct,result
place-1,39593,place,42179,14.6,0.0,,0.0998,,7465.4,54.9,5.2,fail: 8 unconstrained SI endpoints
place-2,39593,place,42179,11.7,0.0,-2.5,0.0998,,7465.5,54.9,5.2,pass
route-1,39593,cts,,26.4,0.0,10.0,,,,,,pass
route-1,39593,grt,,,,,,,,,,fail: no access to 417 SRAM pins (DRT-0073)
route-2,39593,grt,,9.4,0.0,10.1,0,,,,,pass
route-3,41693,cts,,18.8,0.0,10.0,,,,,,pass
route-3,41693,route,,,,,0,4,,,,fail: 4 M4 spacing markers at abutted SRAMs
route-4,41693,cts,,18.5,0.0,10.0,,,,,,pass
route-4,41693,final,,18.4,0.0,7.3,0,0,,,,pass
route-5,45524,cts,,18.4,0.0,9.7,,,,,,pass
route-5,45524,final,50220,20.2,0.0,9.9,0,0,,,6.4,pass
route-6,45524,cts,,17.8,0.0,10.0,,,,,,pass
route-6,45524,final,50214,14.7,0.0,8.7,0,0,8609.1,59.5,5.9,fail: 6 scan outputs without a port buffer (signoff electrical)
route-7,45524,cts,,18.1,0.0,10.0,,,,,,pass
route-7,45524,final,50172,17.5,0.0,9.7,0,0,8589.1,59.4,6.4,fail: 76 drc markers in the grid (M6.W.2 and V7.M7.EN.1); timing and drop pass
eco-1,45524,final,,30.2,0.0,12.5,0,0,,,,pass: trial with a 30 ps setup margin
route-8,45524,cts,,25.3,0.0,10.0,,,,,,pass
route-8,45524,final,50109,9.9,0.0,9.6,0,0,8591.8,59.4,7.0,fail: sign-off drop 5.30 % (limit 3 %) and crossings; drc clean
route-9,45828,final,,21.1,0.0,8.7,0,0,,,,pass: sign-off drop 1.90 %, crossings, drc and power pass; outline of NTAPS 12 (57.9 % at floorplan)
route-10,45828,final,51056,18.1,0.0,9.1,0,0,8665.4,56.3,6.6,pass: SIGNOFF PASS (setup +27.7 ps SS, hold +8.7 ps FF, drop 1.14 %)
route-11,45871,final,,19.1,0.0,9.6,0,,,,,pass: first layout of the run-drop and ABORT RTL; sign-off slack +28.7 ps SS and hold +9.1 ps FF (--only timing); scan_en slew 107.7 ps
route-12,45466,final,49799,16.5,0.0,9.4,0,0,8583.4,56.0,4.2,pass: SIGNOFF PASS with --record (setup +24.8 ps SS, hold +6.8 ps FF, drop 1.16 %, 9 faults caught)
clean-1,45466,final,49799,16.5,0.0,9.4,0,0,8583.4,56.0,4.2,pass: make signoff --release from a fresh clone of 0ba79c6; SIGNOFF PASS (30 passed, record 18 of 18), own checks all passed; DEF equal to route-12
eco1-1,46927,eco,50044,16.5,0.0,9.4,0,0,8616.7,56.1,7.5,"pass: release 1.1 ECO on the routed 1.0 database; 475 cells added, 230 removed, none of 1.0 moved or resized, 1,286 nets rerouted; SIGNOFF PASS with --record (setup +24.6 ps SS, hold +6.9 ps FF, drop 1.16 %)"
clean-2,45466 / 46927,final,49799 / 50044,,,,,,,,,"cut off by the session's end in its last sign-off checks (run again as clean-3): make signoff --release from a fresh clone of e0dd256; 1.0 netlist and DEF equal to route-12, 1.1 equal to eco1-1; own checks of both passed; every sign-off check that had ended passed"
clean-3,45466 / 46927,final,49799 / 50044,16.5,0.0,9.4,0,0,8583.4 / 8616.7,56.0 / 56.1,7.5 / 7.5,"pass: make signoff --release from a fresh clone of 950554a in 142 min; SIGNOFF PASS for itic (30 passed, faults 10 of 10, record 18 of 18) and itic_eco1 (31 passed, frozen 7 of 7, goals 8 of 8, faults 1 of 1); own checks of both passed; 1.0 netlist and DEF equal to route-12, 1.1 equal to eco1-1"
survey-1100,46927,final,50044,-74.5,-14495.9,9.0,0,0,8616.7,56.1,7.5,"survey: routed release 1.1 timed at 909 ps, SS alone for setup and FF alone for hold; 561 failing ends, all clk_rd register to register, accumulator loop 377 of them"
place-g1-med,46875,place,49789,-27.3,-30.5,,,,,56.0,7.3,"not taken on: the grade synthesized at 1.0's effort, placed at 909 ps beside grade-1"
grade-1,45057,final,49389,12.5,0.0,9.3,0,0,8599.5,56.2,8.2,"timing closed at 909 ps: synthesis at high effort, placed -6.2 ps, tree +19.6 ps, route clean; sign-off setup +21.8 ps SS, hold +9.1 ps FF, drop 1.20 %; SIGNOFF FAIL on the testbench runs rdreset and fabreset at 0.909 ns alone, listed in tb/pending"
clean-4,45466 / 46927 / 45057,final,49799 / 50044 / 49389,16.5 / 16.5 / 12.5,0.0,9.4 / 9.4 / 9.3,0,0,8583.4 / 8616.7 / 8599.5,56.0 / 56.1 / 56.2,7.5 / 7.5 / 8.2,"make signoff --release from a fresh clone of f85d7f4 in 82 min, exit 2: SIGNOFF PASS for itic (30 passed) and itic_eco1 (31 passed); SIGNOFF FAIL for itic_1100 on the four checks in tb/pending alone (27 passed, record 19 of 19); own checks of all three passed; 1.0, 1.1 and 1.2 netlists and DEFs equal to route-12, eco1-1 and grade-1"
clean-5,45466 / 46927 / 45057,final,49799 / 50044 / 49389,16.5 / 16.5 / 12.5,0.0,9.4 / 9.4 / 9.3,0,0,8583.4 / 8616.7 / 8599.5,56.0 / 56.1 / 56.2,7.5 / 7.5 / 8.2,"make signoff --release from a fresh clone of 51210ad on the drifting-HCLK testbench: SIGNOFF PASS for itic (30 passed); itic_eco1 not ended at the commit, every check it reached passed; itic_1100 killed by the out-of-memory killer and rerun by hand, not ended at the commit; own checks and phase runs passed; 1.0, 1.1 and 1.2 netlists and DEFs equal to route-12, eco1-1 and grade-1"
clean-6,45466 / 46927 / 45057,final,49799 / 50044 / 49389,16.5 / 16.5 / 12.5,0.0,9.4 / 9.4 / 9.3,0,0,8583.4 / 8616.7 / 8599.5,56.0 / 56.1 / 56.2,7.5 / 7.5 / 8.2,"make signoff --release from a fresh clone of 0dd142e (clip case in edges) in 194 min, exit 0: SIGNOFF PASS for itic (30 passed, faults 12 of 12), itic_eco1 (31 passed) and itic_1100 (31 passed); coverage 98.8 / 97.8, 99.0 / 98.4 and 99.0 / 98.4 %, mutants 30/30 and 20/20 each; own checks and phase runs (96 of 96 twice) passed; 1.0, 1.1 and 1.2 netlists and DEFs equal to route-12, eco1-1 and grade-1"
grade-2,45040,final,49392,13.0,0.0,9.7,0,0,8609.4,56.1,8.5,"timing closed at 909 ps with the repaired crossing module: synthesis at high effort, placed -70.2 ps (gate -30 ps), tree +18.9 ps, route clean; sign-off setup +18.4 ps SS, hold +7.4 ps FF, power 64.59 mW (record run, --only); own checks of the grade passed, 104 of 104 phase runs"
clean-8,45466 / 46927 / 45040,final,49799 / 50044 / 49392,16.5 / 16.5 / 13.0,0.0,9.4 / 9.4 / 9.7,0,0,8583.4 / 8616.7 / 8609.4,56.0 / 56.1 / 56.1,7.5 / 7.5 / 8.5,"make signoff --release from a fresh clone of 768a3e1: SIGNOFF PASS for itic_1100 (31 passed, record 19 of 19); itic and itic_eco1 not ended at the commit, itic_eco1 rtl failed under load (tool: row); 1.0 and 1.1 netlists and DEFs equal to route-12 and eco1-1, 1.2 to grade-2; own checks of all three passed (phase runs 96 of 96 three times, reset-skew of 1.2); every sign-off check that had ended passed (28, 21 and 21)"
grade-3,46314,final,50898,17.2,0.0,9.2,0,0,8705.4,56,9.7,"timing closed at 909 ps with snapshot requests held after a fabric reset: synthesis at high effort, placed -50.2 ps (gate -30 ps), tree +15.2 ps, global route +13.7 ps, route clean; sign-off setup +23.4 ps SS, hold +8.7 ps FF, power 64.91 mW (record run, --only); 96 of 96 phase runs of the grade's testbench"
clean-9,45466 / 46927 / 46314,final,49799 / 50044 / 50898,16.5 / 16.5 / 17.2,0.0,9.4 / 9.4 / 9.2,0,0,8583.4 / 8616.7 / 8705.4,56.0 / 56.1 / 56.4,7.5 / 7.5 / 9.7,"make signoff --release from a fresh clone of 945fa1c: SIGNOFF PASS for itic_1100 (31 passed, faults 1 of 1, record 19 of 19, mutants 29 of 30 with u_regs.snap_apart stuck at 1 surviving); itic (28 passed) and itic_eco1 (29 passed, rtl 7 of 7) ended by the session end in their planted faults; 1.0 and 1.1 netlists and DEFs equal to route-12 and eco1-1, 1.2 to grade-3; own checks of all three passed (phase runs 96 of 96 three times, reset-skew of 1.2)"
signoff-10,45466 / 46927,final,49799 / 50044,16.5 / 16.5,0.0,9.4 / 9.4,0,0,8583.4 / 8616.7,56.0 / 56.1,7.5 / 7.5,"signoff run --release of itic and itic_eco1 on clean-9's build from e68786b (tool: row of itic_eco1 rtl removed): itic SIGNOFF PASS (30 passed, faults 12 of 12, record 18 of 18); itic_eco1 SIGNOFF PASS (31 passed, rtl 7 of 7 in 7,720 s, faults 3 of 3, record 18 of 18)"
