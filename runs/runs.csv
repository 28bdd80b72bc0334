run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
lsm_bank_first_route,9367db9,lsm_bank,final,0.555,0.000,0.131,0,0,133311,"sign-off figures; RTL of c109086, stages as committed in 9367db9; mutants and record open"
lsm_bank_side_by_side,3965add,lsm_bank,place,0.79,0.000,,0,,111477,"SRAMs side by side; aspect 2.61 fails the floorplan check; ideal clocks"
lsm_bank_stacked,b4e4840,lsm_bank,place,0.86,0.000,,0,,111477,"SRAM pairs stacked around one channel; 2:1 at 52%; global route probe WNS 0.64, no overflow; ideal clocks"
lsm_top_stacked,b4e4840,lsm_top,place,1.66,0.000,,,,122828,"placeholder partition view from the placed partition; ideal clocks"
lsm_top_first_route,2f1c112,lsm_top,final,1.058,0.000,0.109,0,,161025,"sign-off figures with the partitions timed by their views; layout stages not yet committed; lvs passed on the mended GDS, drc and levels not finished"
full_pass_first_budget,09f1fd1,lsm_bank,final,0.620,0.000,0.119,0,0,131020,"whole sign-off OPEN on record only (28 passed)"
full_pass_first_budget,09f1fd1,lsm_top,final,0.910,0.000,0.118,0,0,159530,"whole sign-off: bench run cases (test files changing during the run), port buffers on 4 inputs, levels and record open; flat timing positive in four contexts, insertion 2.96 ns"
full_pass_rebudget,07522f3,lsm_bank,final,0.708,0.000,0.108,0,0,131103,"SIGNOFF PASS, 28 checks; rebudgeted constraints"
full_pass_rebudget,07522f3,lsm_top,final,0.985,0.000,0.136,0,0,162020,"SIGNOFF PASS, 30 checks; flat timing worst setup 1.004 ns, hold 0.128 ns in four contexts; insertion 2.95 ns"
lsm_bank_depth6_nominal_rc,ea676cc,lsm_bank,final,-0.312,-1.335,,0,,,"DEPTH 6, flop tree without its delay cell (committed in b99a809); flow +0.20 ns on nominal wires, sign-off setup miss on the queue head to check-SRAM input"
lsm_bank_depth6_scaled_rc,b99a809,lsm_bank,final,0.242,0.000,0.114,0,,,"flow reads wires scaled by corner; signoff --only slack,electrical"
trial_depth6,ceaaa00,lsm_bank,final,0.242,0.000,0.114,0,0,288938,"whole sign-off from a clean checkout: only record failed (DEPTH 2 figures on record)"
trial_depth6,ceaaa00,lsm_top,final,0.382,0.000,0.130,0,0,163918,"whole sign-off: record and levels failed (the partition's run failed its record); flat timing +0.252/+0.107 ns in four contexts, insertion 3.38 ns"
full_pass_depth6,123a725,lsm_bank,final,0.242,0.000,0.114,0,0,288938,"make signoff RECORD=1, clean checkout: SIGNOFF PASS, 28 checks; stricter antenna deck 0 markers; release bars SIGNOFF PASS"
full_pass_depth6,123a725,lsm_top,final,0.382,0.000,0.130,0,0,163918,"make signoff RECORD=1: SIGNOFF PASS, 30 checks; flat timing +0.252/+0.107 ns in four contexts, insertion 3.38 ns; stricter antenna deck 0 markers; 12 of 12 steps passed"
release_1_0,4923bdd,lsm_bank,final,0.242,0.000,0.114,0,0,288938,"make signoff RECORD=1, clean checkout: SIGNOFF PASS, 29 checks, die_area_um2 goal met; release bars SIGNOFF PASS, 30 checks; stricter antenna deck 0 markers"
release_1_0,4923bdd,lsm_top,final,0.382,0.000,0.130,0,0,163918,"make signoff RECORD=1: SIGNOFF PASS, 30 checks, both goals met; release bars SIGNOFF PASS, 31 checks; flat timing +0.252/+0.107 ns in four contexts; 12 of 12 steps; make handoff read-back 74 of 74"
die_recovery_grid,343c49d,lsm_top,pdn,,,,,,,"trial before 34f36f6: spare margins gone, 0.42 um pins; grid north of the spine cut off (PSM-0069), since only TopMetal1 joins the TopMetal2 straps across the spine; one strap pair added in the channel"
die_recovery_pins_042,343c49d,lsm_top,route,0.85,0.000,0.14,0,0,,"trial before 34f36f6: 0.42 um pins, two core margin rows, 20.16 um channel, die 6,146,777 um2; 42 gcell edges above the adjusted capacity, none near the west end; layout's own slack with its margins"
die_recovery_pins_021,343c49d,lsm_top,route,0.37,0.000,0.14,316,0,,"trial before 34f36f6: 0.21 um pins, die 5,940,672 um2; 1,878 gcell edges above the adjusted capacity, 68 of 70 congestion entries at the west end, overflow 316 after repair, detailed route in nine passes; pitch dropped"
die_recovery_margin,343c49d,lsm_top,route,0.78,0.000,0.13,0,0,,"trial before 34f36f6: 0.42 um pins, no core margin rows, die 6,098,282 um2; the floorplan check later found the partitions 10.56 and 9.60 um from the edges"
die_recovery_channel,343c49d,lsm_top,pdn,,,,,,,"trial before 34f36f6: 12.48 um channel; grid generator stopped (PDN-0179) on row pieces in the channel, then kept the strap pair only in the spine; straps 4 um from a partition run the full height, 3 um do not"
die_recovery_final,34f36f6,lsm_top,route,0.90,0.000,0.14,0,0,,"14.40 um channel, die 6,087,330 um2; 179 gcell edges above the adjusted capacity between x 288 and 886 um; the layout of release 1.1"
release_1_1,cc7aec2,lsm_bank,final,0.242,0.000,0.114,0,0,288938,"make signoff RECORD=1, clean checkout: SIGNOFF PASS, 29 checks, as in release 1.0 (DEF and GDS byte for byte); release bars SIGNOFF PASS, 30 checks; stricter antenna deck 0 markers"
release_1_1,cc7aec2,lsm_top,final,0.875,0.000,0.113,0,0,163672,"make signoff RECORD=1: SIGNOFF PASS, 30 checks, three goals met, die 6,087,330 um2; release bars SIGNOFF PASS, 31 checks; flat timing +0.253/+0.083 ns in four contexts, insertion 3.36 ns; 12 of 12 steps; make handoff read-back 84 of 84"
view_accuracy_release_1_1,0a89032,both,handoff,,,,,,,"view accuracy on release 1.1's hand-off (clean build of cc7aec2): 60 of 66 port groups failed; partition up to 96.2 ps optimistic (scan_out[0]), top 2923.9 ps at rst_n, top clock tree path 154.7 ps short of the latest flop"
abstract_release_1_1,bd14ac8,both,handoff,,,,,,,"abstract and chip trial checks on release 1.1's abstracts: 19 passed, 9 failed; every pin under a same-layer obstruction, 0 of 38 supply straps reached"
release_1_2,99fb82f,lsm_bank,final,0.242,0.000,0.114,0,0,288938,"make signoff RECORD=1, clean checkout: SIGNOFF PASS, 29 checks, figures, DEF and GDS as in release 1.1; release bars SIGNOFF PASS, 30 checks; moved views: view accuracy 36 groups, 0 failed"
release_1_2,99fb82f,lsm_top,final,0.875,0.000,0.113,0,0,163672,"make signoff RECORD=1: SIGNOFF PASS, 30 checks on the moved partition views, figures, DEF and GDS as in release 1.1; release bars SIGNOFF PASS, 31 checks; 13 of 13 steps; make handoff read-back 117 of 117, view accuracy 66 groups, 0 failed"
view_accuracy_contexts,68039c2,both,handoff,,,,,,,"view accuracy on release 1.2's hand-off (build of 99fb82f) in other contexts: sg13g2_buf_8 and loads x5, 0 of 66 groups failed (worst 2.3 ps optimistic); sg13g2_buf_1 and loads x0.2, 0 failed (1.0 ps); view without derate, 38 of 66 failed (279.2 ps top, 153.3 ps partition)"
release_1_2_kit_views,68f65b7,lsm_bank,final,0.043,0.000,0.090,,,,"release 1.2's layouts (rebuild of 99fb82f, figures as recorded) timed by signoff run --only timing with release 1.3's configurations on the kit's views, revision 0.1.4: partition setup 0.2417 -> 0.0429 ns at slow, hold 0.1136 -> 0.0895 ns at fast"
release_1_2_kit_views,68f65b7,lsm_top,final,0.794,0.000,0.075,,,,"same run at the top: setup 0.8755 -> 0.7935 ns, hold 0.1130 -> 0.0751 ns; flat timing on the kit's views 5 misses of the 0.10 ns setup target (0.047 ns inside every partition), hold 0.043 ns"
release_1_3,68f65b7,lsm_bank,final,0.458,0.000,0.095,0,0,288419,"make signoff RECORD=1, clean checkout, kit's views revision 0.1.4: SIGNOFF PASS, 29 checks, setup goal 0.10 ns met; 12,436 placed cells (12,408 in 1.2); release bars SIGNOFF PASS, 30 checks; moved views: view accuracy 36 groups, 0 failed"
release_1_3,68f65b7,lsm_top,final,0.692,0.000,0.125,0,0,164225,"make signoff RECORD=1: SIGNOFF PASS, 30 checks, setup goal met; 10,133 placed cells (10,009 in 1.2); flat 0.455/0.018 ns, 0 misses of the 0.10 ns target; 13 of 13 steps; release bars SIGNOFF PASS, 31 checks; make handoff read-back 109 of 109, pin map held, view accuracy 66 groups, 0 failed"
view_accuracy_contexts_1_3,68f65b7,both,handoff,,,,,,,"view accuracy on release 1.3's hand-off in other contexts: sg13g2_buf_8 and loads x5, 0 of 66 failed (worst 3.7 ps optimistic); sg13g2_buf_1 and loads x0.2, 0 failed (0.3 ps); without derate, 30 of 66 failed (277.6 ps top, 135.9 ps partition)"
eco_1_4_no_repair,uncommitted,lsm_top_eco,final,-5.58,,0.13,0,0,,"development build (copy of release 1.3's release build): cones seeded at the mean of their loads, no repair; new gates spread over 1,500 um and _1 gates drove 2 to 3 ns into long wires; layout timing, slow corner"
eco_1_4_repair,uncommitted,lsm_top_eco,final,0.64,0.000,0.13,0,0,,"cones held within 150 um of the read data registers, repair of the new logic only; sign-off 30 of 31 checks, capacitance failed at g_fault_count[0].count[8]/Q, 316 fF against 300; margins of 30 to 45% left 310 to 330 fF"
eco_1_4_wire_limit,uncommitted,lsm_top_eco,final,-0.16,-0.34,0.10,0,0,,"the same with a 600 um wire length limit in repair: inverter pairs along long inputs, setup missed; dropped"
eco_1_4_input_buffers,6e41b0b,lsm_top_eco,final,0.67,0.000,0.13,0,0,164495,"a buffer beside each of the 7 registers feeding the cones from over 300 um; sign-off SIGNOFF PASS 31 checks; flat hold -0.018 ns: new wires beside clock wires slowed clkbuf_2_0__f_clock_trunk6340 by 31 ps"
eco_1_4_clock_clearance,2471870,lsm_top_eco,final,0.70,0.000,0.14,0,0,164495,"new wires kept two tracks off clock wires on Metal3 to Metal5; sign-off SIGNOFF PASS 31 checks; flat 0.455 / 0.019 ns, 0 misses; layout figures of the final database"
release_1_4,a7f4180,lsm_bank,final,0.458,0.000,0.095,0,0,288419,"make signoff RECORD=1, clean checkout: SIGNOFF PASS, 28 checks passed (lock had nothing to compare), figures equal to release 1.3; release bars SIGNOFF PASS, 30 checks; partition GDS equal to release 1.3's byte for byte"
release_1_4,a7f4180,lsm_top,final,0.692,0.000,0.125,0,0,164225,"release 1.3's top rebuilt as the ECO's start, routed DEF equal to release 1.3's byte for byte; SIGNOFF PASS, 29 checks passed; release bars SIGNOFF PASS, 31 checks"
release_1_4,a7f4180,lsm_top_eco,final,0.704,0.000,0.125,0,0,164495,"ECO adding REVISION: SIGNOFF PASS, 30 checks passed, frozen 9 of 9, cells moved 0, added 41, removed 9, nets rerouted 86; 10,165 placed cells; flat 0.455 / 0.019 ns, 0 misses; 21 of 21 steps; release bars SIGNOFF PASS, 32 checks; make handoff at ac9aa56 on that build: read-back 109 of 109, view accuracy 66 groups, 0 failed, partition's 13 files equal release 1.3's"
spares_dev_crossing,ed9323b,lsm_top,final,0.528,0.000,0.124,0,0,170540,"first layout with spare islands and tie pairs on the development build: crossings failed, five spare flops beside the reset synchronizer took its stage reset; fixed in e43bd7f"
release_1_5,e43bd7f,lsm_bank,final,0.352,0.000,0.074,0,0,298178,"new base with 46 spare islands (644 cells, 2.89% of the function cells, farthest cell 140.0 um): make signoff RECORD=1, clean checkout, SIGNOFF PASS, 29 checks passed; release bars SIGNOFF PASS, 30 checks; 13,110 placed cells"
release_1_5,e43bd7f,lsm_top,final,0.149,0.000,0.115,0,0,171998,"new base with 37 spare islands and 16 REVISION tie pairs: SIGNOFF PASS, 30 checks passed; release bars SIGNOFF PASS, 31 checks; 10,808 placed cells; flat 0.252 / 0.070 ns, 0 misses; 15 of 15 steps; make handoff on that build: read-back 109 of 109, view accuracy 66 groups, 0 failed"
metal_trial_1_5,f94a7f1,lsm_top_metal,final,0.149,0.000,0.115,0,0,171998,"metal-only ECO trial on a copy of release 1.5's top (build of e43bd7f): REVISION to 0x0AC5 by six tie-pair swaps and the cone of u_retry_ctrl1.armed from five spares 45 to 61 um away; SIGNOFF PASS, 32 checks, frozen 8 of 8, cells added/removed/resized/moved 0, nets rerouted 22 (at most 22); flat 0.250 / 0.071 ns, 0 misses"
release_1_6_first,c240b19,lsm_top,final,0.149,0.000,0.115,0,0,171998,"first release run of 1.6: make signoff RECORD=1 22 of 22 and both release bars SIGNOFF PASS; make handoff failed 5 of 109 (the supply include had set TECH_LEF to the kit's LEF, so the top's abstract cut left TopMetal2 open and the chip trial reached 0 of 38 straps); fixed in 397d354"
release_1_6,397d354,lsm_bank,final,0.352,0.000,0.074,0,0,298178,"release 1.5's layout (same DEF and GDS hashes), fed at the top's TopVia2 joins, power over the read window: SIGNOFF PASS, 29 checks; release bars 30; 16.806 mW, IR 0.063% R0, 0.065% MX; bound 53.001 mW (66.251 with the glitch margin), highest DC current use 13.8% at sign-off, 18.5% at the bound"
release_1_6,397d354,lsm_top,final,0.149,0.000,0.115,0,0,171998,"release 1.5's layout, fed at both ends of its TopMetal2 straps: SIGNOFF PASS, 30 checks; release bars 31; 78.663 mW, IR 0.352%; bound 229.509 mW (286.886 with margin, 217.3 mA), highest DC current use 24.8% at sign-off, 40.9% at the bound; flat 0.252 / 0.070 ns as in 1.5; 22 of 22 steps; make handoff: read-back 109 of 109, view accuracy 66 groups, 0 failed"
release_1_7_first,174ab27,lsm_top,final,,,,,,,"first release run of 1.7, stopped in the top's sign-off: the top's fill did not keep out of the halos of the SRAMs inside the partitions, which the keep-out check found on the development build (14,247 shapes); fixed in 5462520 and run again from the start"
release_1_7_fill_cells,5462520,lsm_bank,final,0.352,0.000,0.074,0,0,298178,"release 1.5's layout, filled (Activ, Metal1 to Metal5, TopMetal1): SIGNOFF PASS, 29 checks, DRC with main, extra and filler rules; release bars 30; 16.806 mW, IR 0.063% R0; filled timing 0.150 / 0.067 ns; fill stage 224 s"
release_1_7_fill_cells,5462520,lsm_top,final,0.744,0.000,0.111,0,0,187527,"new base (every net repaired to 0.5 ns slew after routing, setup margin 0.45 ns), filled, density deck on: SIGNOFF OPEN, 29 checks passed, AFil.g pending (Activ 32.26% against 35%); release bars fail on it; 12,048 placed cells; 78.812 mW, IR 0.352%; filled timing 0.578 / 0.097 ns, flat 0.606 / 0.064 unfilled and 0.226 / 0.067 filled; 25 of 25 steps; make handoff: read-back 108 of 109 (the top's verdict), view accuracy 66 groups, 0 failed"
metal_trial_1_7_fill_cells,5462520,lsm_top_metal,final,0.728,0.000,0.111,0,0,187527,"metal-only ECO trial on the filled new base of release 1.7 (release build of 5462520): Metal1 to Metal5 fill made again, front-end and TopMetal fill equal by hash (51,904 shapes); SIGNOFF OPEN, 30 checks passed, AFil.g pending as on the base; frozen 8 of 8, cells added/removed/resized/moved 0, nets rerouted 23 (at most 23, the fill one of them); flat 0.606 / 0.064 ns, 0 misses"
release_1_7_decaps_first,457be63,lsm_bank,final,0.352,0.000,0.074,0,0,298178,"first run with decap rows: SIGNOFF PASS; the netlist and every wire as in 5462520; Activ 37.05% over the partition, no Activ fill; 16.835 mW, IR 0.057%; filled timing 0.171 / 0.067 ns"
release_1_7_decaps_first,457be63,lsm_top,final,0.711,0.000,0.121,0,0,187322,"first run with decap rows: SIGNOFF PASS with the density deck (Activ 37.14%), but make signoff 23 of 25: bound-top (partitions charged 53.1 mW, their bound 53.110 mW) and spares-top (repair split a tied-high reset net shared by three islands' spare flops); fixed in 991f2b4 and fa6d1ee"
release_1_7_lost,fa6d1ee,lsm_top,final,0.696,0.000,0.114,0,0,189641,"release run with decap rows and the spares fix: make signoff 25 of 25, both levels SIGNOFF PASS with the figures of 145b41b; the build was lost before its release bars, hand-off and trial were read, so the release ran again from 145b41b"
release_1_7,145b41b,lsm_bank,final,0.352,0.000,0.074,0,0,298178,"new base with decap rows (35,552 decap_8, 3,180 decap_4), netlist of release 1.5; filled on Metal1 to Metal5 and TopMetal1, no Activ fill (Activ 37.05%): SIGNOFF PASS, 29 checks; 16.835 mW, IR 0.057% R0, 0.056% MX; bound 53.110 mW; DC current use 13.8% / 18.5%; filled timing 0.171 / 0.067 ns, capacitance +13.07%; fill stage 141 s"
release_1_7,145b41b,lsm_top,final,0.696,0.000,0.114,0,0,189641,"new base with decap rows (53,562 decap_8, 2,480 decap_4), filled, density deck on: SIGNOFF PASS, 30 checks; release bars 31; 12,018 placed cells; Activ 37.15% over the die, Metal3 35.87% the closest to a minimum; 79.286 mW, IR 0.361%; bound 230.721 mW (288.401 with margin, 218.5 mA), DC current use 35.9% / 71.3% (decap tab); filled timing 0.597 / 0.107 ns, flat 0.605 / 0.074 unfilled and 0.237 / 0.067 filled; 25 of 25 steps in 86 min; make handoff: read-back 109 of 109, view accuracy 66 groups, 0 failed"
metal_trial_1_7_first,145b41b,lsm_top_metal,final,0.685,0.000,0.114,0,0,189641,"metal-only ECO trial on the release build of 145b41b: SIGNOFF FAIL, 30 passed, goals failed on nets_rerouted 24 (at most 23), since the edit took every held net over a cell whose output it connects (4 nets, 2 of them clear of the pin); frozen 8 of 8, kept fill equal by hash"
metal_trial_1_7,700d714,lsm_top_metal,final,0.685,0.000,0.114,0,0,189641,"the same trial on the same build with the edit's pin test (2 held nets taken): SIGNOFF PASS, 31 checks with the density deck; frozen 8 of 8, cells added/removed/resized/moved 0, nets rerouted 22 (at most 23); kept fill equal by hash (47,342 shapes); flat 0.605 / 0.074 ns, 0 misses"
release_1_8_stopped,b9d28d5,lsm_bank,synth,,,,,,,"two release runs of 1.8 (35b533d and b9d28d5) stopped in their first minutes, when the directed cases reset_cross_banks and meeting_cycles were added to the bench"
release_1_8,b5a82b2,lsm_bank,final,0.352,0.000,0.074,0,0,298178,"release 1.7's layout, same RTL: SIGNOFF PASS, 29 checks, release bars 30; every sign-off figure as in release 1.7; chains traced on the final DEF, 4 of 782 flops, shifted through the final netlist"
release_1_8,b5a82b2,lsm_top,final,0.582,0.000,0.129,0,0,186760,"new layout of the arbiter with parity only on contended banks (REVISION 0x0108): SIGNOFF PASS, 30 checks, density deck on, release bars 31; 11,800 placed cells, synth 5,261; 78.921 mW, IR 0.339%; filled 0.498 / 0.117 ns, flat 0.606 / 0.074 unfilled and 0.239 / 0.067 filled; make signoff 26 of 27 in 84 min: em-top fails at the bound (133.3% on one solver resistor between two pin tabs, pending as tool); handoff read-back 109 of 109, view accuracy 66 groups, 0 failed"
metal_trial_1_8_first,b5a82b2,lsm_top_metal,eco,,,,,,,"stopped in the spare assignment: a tie cell that synthesis of the patched RTL numbered _07958_ shared its name with an o21ai_1 of the base; fixed in 31e3cb9"
metal_trial_1_8,31e3cb9,lsm_top_metal,final,0.503,0.000,0.129,0,0,186760,"metal-only trial on the release 1.8 build of b5a82b2: SIGNOFF PASS, 31 checks, density deck on; REVISION 0x0AC9 by six tie pair swaps, cone of u_retry_ctrl1.armed from five spares 57 to 74 um away; 20 nets rerouted (at most 23), 0 cells added, removed, resized or moved; kept fill equal by hash; flat 0.606 / 0.074 ns"
release_1_9,ed6050a,lsm_bank,final,0.352,0.000,0.074,0,0,298178,"release 1.7's layout, same RTL: SIGNOFF PASS, 29 checks, release bars 30; DEF and filled GDS equal to release 1.8's by hash"
release_1_9,ed6050a,lsm_top,final,0.817,0.000,0.121,0,0,188828,"new layout of the arbiter whose grant history counts only while the other pair has a candidate (REVISION 0x0109): SIGNOFF PASS, 30 checks, density deck on, release bars 31; 11,940 placed cells, synth 5,276; 78.999 mW, IR 0.312%; filled 0.645 / 0.116 ns, flat 0.606 / 0.031 unfilled and 0.238 / 0.031 filled; make signoff 27 of 27 in 96 min, em-top at most 98.4% at the bound; handoff read-back 109 of 109, view accuracy 66 groups, 0 failed"
metal_trial_1_9,ed6050a,lsm_top_metal,final,0.829,0.000,0.121,0,0,188828,"metal-only trial on the release 1.9 build of ed6050a: SIGNOFF PASS, 31 checks, density deck on; REVISION 0x0AC8 by six tie pair swaps, cone of u_retry_ctrl1.armed from five spares 110 to 121 um away; 20 nets rerouted (at most 23), 0 cells added, removed, resized or moved; kept fill equal by hash; flat 0.606 / 0.031 ns"
