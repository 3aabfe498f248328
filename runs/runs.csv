run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
place_scan_enable_chain,fd3f27f,global placement,-0.797,-757.69,0.004,0.10,,18502,scan_en buffered as one chain of 20 buffers and timed at the core period; see global_placement.rst
place_scan_enable_bound,fd3f27f,global placement,-0.072,-5.19,,0.10,,18502,same database with scan_en and test_mode bounded by the shift period
place_pins_facing_away,fd3f27f,global placement,-0.098,-11.60,0.008,0.10,,,bank pairs placed with their pins away from the channels; found by check_floorplan
place_registers_fenced,fd3f27f,global placement,-0.110,-12.47,0.007,0.10,,18522,pins facing the channels; only the DAC output registers fenced
place_enable_tree_fenced,fd3f27f,global placement,,,,0.10,,,fence also took the dac_tready gates and every buffer feeding the fence (2035 cells); detailed placement failed (DPL-0017)
place_load_enables_fenced,fd3f27f,global placement,-0.791,-112.09,0.009,0.10,,,load-enable gates held in the fence during placement; their data inputs crossed the die and 2800 buffers were added; utilization 54.1%
place_registers_fenced_parasitics,fd3f27f,global placement,-0.099,-5.63,0.009,0.10,,18519,final flow-ci run: 612 s; placement parasitics estimated after legalization; floorplan check passes
place_capture_selects_twiddle_copies,d1f46e7,global placement,-0.063,-0.99,0.004,0.10,,,capture selects registered and a twiddle factor copy in each lane; worst paths now the lanes' nibble multiplies
place_lvt_slvt_780,c96988c,global placement,-0.014,-0.04,0.010,0.10,,,ABC maps with LVT and SLVT for 780 ps; 47891 cells of which 4439 SLVT; utilization 52.2%
cts_pins_facing_away,b1e1f8d,clock tree,-0.068,-3.97,0.013,,,18896,on place_pins_facing_away; see route_pins_facing_away.rst
groute_pins_facing_away,2d76ab2,global route,-0.073,-7.01,0.018,0,,18935,adjustments 0.35 M2 0.30 M3 0.20 above
droute_pins_facing_away,2d76ab2,detailed route,,,,0,17235,,stopped after three iterations; markers on M4 and M5 at the bank pins
cts_registers_fenced,2d76ab2,clock tree,-0.062,-2.29,0.016,,,18875,on place_registers_fenced; see back_end_first_pass.rst
groute_registers_fenced,2d76ab2,global route,-0.086,-7.74,0.018,0,,18903,
final_registers_fenced,2d76ab2,final,-0.062,-2.84,-0.007,0,0,18903,extracted; 134 slew misses on one BUFx5 net
cts_lvt_slvt_780,c96988c,clock tree,-0.002,-0.01,0.017,,,18580,on place_lvt_slvt_780 (build/flow2); DAC output stage +16 to +20 ps from the mean at SS; clock slew 39 ps
place_scan_gates_port_buffers,67e9b75,global placement,-0.020,-0.09,,0.10,,18324,chain ends gated with scan_en and input ports buffered (build/flow3); floorplan check and early sign-off pass
groute_lvt_slvt_780,c96988c,global route,-0.001,-0.002,0.018,0,,18634,on cts_lvt_slvt_780 (build/flow2); see back_end_lvt_slvt.rst
droute_lvt_slvt_780,c96988c,detailed route,,,,0,0,18634,0 violations after 7 iterations in 43 min; database lost when route.tcl was edited during the run
cts_scan_gates_port_buffers,67e9b75,clock tree,-0.009,-0.02,0.015,,,,on place_scan_gates_port_buffers (build/flow3); global route was stopped during its repair to free cores for the CI run
place_parity_copies,3d9772c,global placement,-0.039,-0.32,0.031,0.10,,,eight bank select copies (build/flow4); worst paths dac_tready to the DAC output stage; floorplan check passes
cts_parity_copies,2c06974,clock tree,-0.002,-0.004,0.016,,,18615,on place_parity_copies; the lone register on an upper clock net buffered; clock slew at registers 33.5 ps at the worst corner
groute_parity_copies,2c06974,global route,-0.0003,-0.0004,0.020,0,,18684,hold margin 20 ps: 674 endpoints repaired with 692 buffers
droute_parity_copies,2c06974,detailed route,,,,0,0,18684,0 violations
final_parity_copies,c7ca07c,final,-0.0010,-0.0012,0.0089,0,0,18684,fill and extraction with per-cut via resistance; no ECO; see back_end_whole_run.rst
signoff_parity_copies,c7ca07c,sign-off layout timing logic,-0.00103,,0.008941,,,,"signoff --only layout,timing,logic: fails rtl, slack (setup), electrical (one slew miss and 15 scan_out ports without a buffer); power 38.6 mW; drop 0.74%"
place_rtl_freeze,1f481c7,global placement,-0.024,-0.10,0.032,0.10,,,synthesis with -nofsm and zero-based delay lines (build/flow5); 47805 cells; utilization 52.3%; floorplan check passes
cts_rtl_freeze,2c06974,clock tree,-0.002,-0.005,0.011,,,18621,on place_rtl_freeze
groute_rtl_freeze,2c06974,global route,-0.0003,-0.0008,0.020,0,,18701,on cts_rtl_freeze
groute_rtl_freeze_ties,119dbb7,global route,-0.0003,-0.0003,0.020,0,,18738,"second route on cts_rtl_freeze: tie cell per load, 15 scan_out buffers, 30% slew margin, 15 ps more hold margin at SRAM clock pins; 986 hold buffers"
droute_rtl_freeze_ties,119dbb7,detailed route,,,,0,0,18738,0 violations
final_rtl_freeze,abf3f1f,final,0.0023,0,0.0135,0,0,18738,ECO of 96 SLVT swaps on failing setup paths; fill and extraction
signoff_rtl_freeze,abf3f1f,whole sign-off,0.001887,,0.013454,0,0,,SIGNOFF PASS: 29 passed; power 38.8 mW; drop 0.83%; runs/signoff.csv
cts_trial_as_signed,d24f655,clock tree,-0.0017,-0.0050,0.0231,,,18621,frozen placement of build/flow5 with the clock-tree script as signed off; 3093 hold buffers; runs/clock_tree.rst
cts_trial_clusters30,d24f655,clock tree,-0.0003,-0.0005,0.0175,,,18553,scratch variant: sink clusters of 30 in 50 um; 2693 hold buffers; dropped
cts_trial_gate_free_feeds,d24f655,clock tree,-0.0046,-0.0192,0.0237,,,18809,scratch variant: clusters of 30 and SRAM feeds only on nets with no gate below; 6164 hold buffers; dropped
cts_trial_feed_copies,c8d75cb,clock tree,-0.0027,-0.0053,0.0291,,,18585,SRAM feeds from a copy of the tree buffer; 2585 hold buffers; kept
eco_trial_margin10,c8d75cb,ECO,0.0068,0,0.0135,,,,swap target 10 ps on the routed layout of build/flow5: 162 swaps (96 at 2 ps)
clean_rebuild_1,d24f655,whole make signoff,0.003428,0,0.010026,0,0,,SIGNOFF PASS: 29 passed; own checks and hand-off pass; 6234 s on 8 threads; power 38.78 mW on stage 8; runs/clean_rebuild.rst
clean_rebuild_2,99c65b0,whole make signoff,0.011054,0,0.011791,0,0,,SIGNOFF PASS: 29 passed; own checks and hand-off pass; 6233 s on 8 threads; power 41.40 mW on the render window; release 1.0 build; runs/clean_rebuild.rst
record_release,99c65b0,signoff --record,0.011054,,0.011791,,0,,signoff run --record on the build of clean_rebuild_2: SIGNOFF PASS 28 passed (record written); runs/signoff.csv
release_1_0,99c65b0,signoff --release,0.011054,,0.011791,,0,,signoff run --release on the build of clean_rebuild_2: SIGNOFF PASS 29 passed; report marks a release with nothing unrun; doc/release_notes.rst
dac_registers_middle,b83fc81,global placement,-0.02753,-435.14,0.03076,,,18284,netlist md5 1c08da24; DAC output registers in the fence's middle rows as in release 1.0; dac_tready to registers -27.5 ps; runs/dac_output_stage.rst
dac_registers_level,1e30da4,global placement,-0.05298,-219.94,0.03122,,,18229,same netlist; registers level with their pins; dac_tready to registers -9.4 ps and registers to pins +120.1 ps; chosen; runs/dac_output_stage.rst
dev_1_0_1_place,1e30da4,global placement,-0.0086,-8.60,0.03289,,,,"netlist md5 b0aff517 (sorted after splitnets); DAC registers level with their pins; dac_tready to registers +8.3 ps; same placement in a clean clone at 4 threads (compare_placement.sh: 53298 cells, 0 moved)"
first_build_1_0_1,1e30da4,whole flow and signoff --record,-0.004041,,0.012953,0,0,,build/flow in the project checkout; sorted netlist and DAC registers level with their pins; SIGNOFF FAIL on slack alone (dac_tready to dac_out_data[0]); its figures renewed runs/signoff.csv (commit 4c00871)
route_margin_1_0_1,2886c9b,route to sign-off,0.009768,,0.010395,0,0,,build/flow_r from build/flow's clock tree with setup repaired to 10 ps at global route; SIGNOFF PASS 30 passed; own checks and hand-off pass; final DEF byte-identical to clean_rebuild_3
clean_rebuild_3,4c00871,whole make signoff,0.009768,0,0.010395,0,0,,SIGNOFF PASS: 30 passed; own checks and hand-off pass; 6870 s on 8 threads; power 41.44 mW; release 1.0.1 build; runs/clean_rebuild.rst
record_1_0_1,4c00871,signoff --record,0.009768,,0.010395,,0,,signoff run --record on the build of clean_rebuild_3: SIGNOFF PASS 29 passed (record written); 1560 s beside the run's own checks and hand-off; runs/signoff.csv
release_1_0_1,4c00871,signoff --release,0.009768,,0.010395,,0,,signoff run --release on the build of clean_rebuild_3: SIGNOFF PASS 30 passed; report marks a release with nothing unrun; doc/release_notes.rst
first_pass_4ch_place,85322a4,global placement,-0.01487,-27.90,0.03027,0.0998,,,nerite_rts4 first pass: outline 237.222 x 158.220 um fixed here (52.3%); lanes in placer order 1 2/0 3; runs/lane_order.rst
lane_seed_box,85322a4,global placement,-0.01308,-42.18,,0.197,,,nerite_rts4 lanes seeded in channel-order columns (middle 60%); placer diverged and reverted; not taken; runs/lane_order.rst
lane_seed_column,85322a4,global placement,-0.01237,-64.29,,0.195,,,nerite_rts4 lanes seeded over whole columns; placer diverged and reverted; not taken; runs/lane_order.rst
first_pass_4ch,85322a4,whole make signoff LEVEL=nerite_rts4,0.009176,0,0.009631,0,0,,build/nerite_rts4/flow in the project checkout (flow scripts of 87ee904); SIGNOFF FAIL on record alone (no row for the new level); own checks and hand-off pass; power 45.76 mW; runs/first_pass_4ch.rst
record_4ch,9262680,signoff --record,0.009176,,0.009631,,0,,signoff run --record on the build of first_pass_4ch: SIGNOFF PASS 29 passed (record written); 1392 s on 6 threads; runs/signoff.csv
clean_rebuild_4ch,9262680,whole make signoff LEVEL=nerite_rts4,0.009176,0,0.009631,0,0,,fresh clone with the locked limits beside it; SIGNOFF PASS nerite_rts4: 30 passed; own checks and hand-off pass; 7779 s on 8 threads; final DEF byte-identical to first_pass_4ch; runs/clean_rebuild.rst
tree_compare_1_0_1,abce86f,clock tree,,,,,,,"nerite_rts built to 5_cts.odb from abce86f and from 4c00871 side by side: 1_synth.v, 4_place.odb and 5_cts.odb byte-identical; see release_tree_compare.rst"
tree_slew_4ch,f06ceb9,sign-off,0.014,0,0.0025,,0,8406.7,nerite_rts4 with the clock tree under 60 ps at every pin (worst tree pin 58.8 ps at SS); make signoff failed only record (power 48.60 mW); --record then SIGNOFF PASS; see clock_tree_slew.rst
tree_slew_3ch,f06ceb9,sign-off,0.0162,0,0.0117,,0,6912.3,nerite_rts with the clock tree under 60 ps at every pin (worst tree pin 47.3 ps at SS); make signoff failed only record (power 44.65 mW); --record then SIGNOFF PASS; see clock_tree_slew.rst
release_1_1_3ch,dcb9367,whole make signoff,0.016174,0,0.011687,0,0,6912.3,release 1.1 of nerite_rts: fresh clone with the locked limits beside it; SIGNOFF PASS nerite_rts: 30 passed; own checks and hand-off pass; 5923 s on 8 threads; final DEF a118c445 byte-identical to tree_slew_3ch; --record and --release pass; runs/clean_rebuild.rst
release_1_1_4ch,dcb9367,whole make signoff LEVEL=nerite_rts4,0.014021,0,0.002468,0,0,8406.7,release 1.1 of nerite_rts4: fresh clone with the locked limits beside it; SIGNOFF PASS nerite_rts4: 30 passed; own checks and hand-off pass; 7118 s on 8 threads; final DEF f4e05135 byte-identical to tree_slew_4ch; --record and --release pass; runs/clean_rebuild.rst
baseline_1_1_3ch,9883807,final (flow extraction) and power check,0.0139,0,0.0117,,,18777,release 1.1 of nerite_rts rebuilt (make finish THREADS=8): final DEF a118c445 byte-identical to release_1_1_3ch; power check alone power_mw=44.649; breakdown by group in runs/power_recovery.rst
baseline_1_1_4ch,9883807,final (flow extraction) and power check,0.0139,0,0.0023,,,20278,release 1.1 of nerite_rts4 rebuilt (make finish THREADS=8 LEVEL=nerite_rts4): final DEF f4e05135 byte-identical to release_1_1_4ch; power check alone power_mw=48.596; breakdown in runs/power_recovery.rst
t5_3ch,6215fea,clock-tree stage and global route (trial),-0.0005,,0.0139,,,,leaf BUFx4 tree: worst tree pin 43.9 ps estimated at SS; 2352 HB4xp67 hold cells; standard cells 20.056 mW at the clock-tree stage against 22.871 for release 1.1; global route setup +8.6 ps hold +6.5 ps; runs/power_recovery.rst
t6_3ch,6215fea,global route (trial),0.0020,,0.0065,,,,t5_3ch with repair_timing -recover_power 100 -slack_margin 15 added after the setup repair by a trial hook not committed: 2072 cells resized; 0.053 mW saved; setup at SS +2.0 ps against +8.6; not taken
t10_4ch,b184d9c,clock-tree stage (trial),-0.0124,,0.0169,,,,leaf BUFx4 and upper levels sized per level: worst tree pin 44.9 ps estimated at SS; 3262 HB4xp67 at 20 ps margin; standard cells 23.833 mW at the clock-tree stage against 26.645 for release 1.1
rc2_3ch,5e15837,whole make signoff,0.013361,0,0.004651,0,0,6934.4,release 1.2 candidate of nerite_rts from a fresh clone: power_mw 41.37 (target 42.35); SIGNOFF FAIL on record only (power recorded 44.649); own clock check FAIL: 65.7 ps at SS at six leaf buffers of one render tree net routed 102.7 um; 6961 s on 8 threads beside the other build; runs/power_recovery.rst
rc2_4ch,5e15837,flow then sign-off run with --record,0.01617,0,0.011844,0,0,8443.5,release 1.2 candidate of nerite_rts4 from a fresh clone: power_mw 45.652 (target 45.89); SIGNOFF PASS 29 passed (record not applicable when recording); own checks pass; worst tree pin 49.8 ps at SS; recorded figures not committed; runs/power_recovery.rst
release_1_2_3ch,83be5a4,"whole make signoff, then sign-off runs from 047da20",0.021819,0,0.00925,0,0,6936.8,release 1.2 of nerite_rts (scene-path RTL): power_mw 41.41 (target 42.35); SIGNOFF PASS 30 passed in a --release run; own clock check FAIL: 61.5 to 63.9 ps at SS at six leaf buffers of clknet_4_3__leaf_u_render_engine.render_clk routed 103.0 um; clock step on the routed layout stopped with DRT-1231; runs/clean_rebuild.rst
release_1_2_3ch_clock_step,cf7d6d4,"ECO database of release_1_2_3ch, clock step, finish, then sign-off runs",0.020834,0,0.009174,0,0,6937,"release 1.2 of nerite_rts: clock step (one buffer for the six slow render leaf buffers, clkbuf_far_1 moved past the SRAM, every net routed again from its guides: 0 violations after iteration 4); SIGNOFF PASS 30 passed in a --release run; own checks pass; worst tree pin 47.4 ps at SS; power_mw 41.42 (target 42.35); runs/clean_rebuild.rst"
rebuild_1_2_3ch,c47d3d3,make gds from an empty folder,,,,0,0,,"nerite_rts rebuilt from a fresh clone in 3 h 3 min on 8 threads: every stage, 7_clock.odb and the final DEF (31087d4d...) byte for byte those of release_1_2_3ch_clock_step; sign-off not repeated; runs/clean_rebuild.rst"
release_1_2_4ch,83be5a4,"whole make signoff, then sign-off runs from ea7e40e",0.016704,0,0.010713,0,0,8461.8,release 1.2 of nerite_rts4 (scene-path RTL): SIGNOFF PASS 30 passed in a --release run; own checks pass; power_mw 45.867 (target 45.89); worst tree pin 46.5 ps at SS; runs/clean_rebuild.rst
signoff_1_2_3ch_clean,d6b875e,whole make signoff from an empty folder,0.020834,0,0.009174,0,0,6937,"nerite_rts from a fresh clone in 4 h 28 min on 8 threads: final DEF 31087d4d... as in release_1_2_3ch_clock_step; make signoff exit 0 (SIGNOFF PASS 29 passed, own checks pass, hand-off read back); --release on that build SIGNOFF PASS 30 passed; power_mw 41.42; runs/clean_rebuild.rst"
signoff_1_2_4ch_clean,57ad07b,whole make signoff from an empty folder,0.016704,0,0.010713,0,0,8461.8,"nerite_rts4 from a fresh clone in 3 h 46 min on 8 threads: final DEF a24901b7... as in release_1_2_4ch; make signoff exit 0 (SIGNOFF PASS 29 passed, own checks pass, hand-off read back); --release on that build SIGNOFF PASS 30 passed; power_mw 45.867; runs/clean_rebuild.rst"
