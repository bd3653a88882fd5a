run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
fqs_bank_place,fqs_bank,4_place,0.050,0.000,,,,5795,ideal clock; SS; placement parasitics
fqs_bank_cts,fqs_bank,5_1_cts,0.021,0.000,0.014,,,6086,propagated clock; SS and FF; placement parasitics; 1795 hold buffers; 224 scan_en buffers
fqs_bank_grt_a,fqs_bank,5_1_grt,0.005,0.000,0.011,0,,,clock nets routed as signal nets (constraints read after global route); stopped and rerun
fqs_bank_grt_b,fqs_bank,5_1_grt,0.003,0.000,-0.006,0,,,clock nets on M4-M5; detailed route stopped on DRT-0255 at macro pins off the M4 tracks
fqs_bank_grt_c,fqs_bank,5_1_grt,0.002,0.000,-0.011,0,,,macros moved 0.024 um onto the M4 tracks; hold misses at macro inputs (late macro clock branch)
fqs_bank_route_d,fqs_bank,5_2_route,,,,0,50,,detailed route in stubborn-tile iterations at 50 router violations (not finished when recorded)
fqs_place_a,fqs,4_place,-0.430,-21.730,,,,,ideal clock; SS; partition views from its placed database; advance controller paths
fqs_place_b,fqs,4_place,0.003,0.000,,,,,after the advance controller's RTL changes; build/fqs
fqs_place_c,fqs,4_place,0.005,0.000,,,,,regions re-sized from the measured growth: west 48.4% spine 37.4% east 43.2% placed; build/fqs_util
fqs_bank_place_grid,fqs_bank,4_place,0.054,0.000,,,,,macro row on the M4 tracks; build/fqs_bank_grid
fqs_bank_grt_e,fqs_bank,5_1_grt,-0.016,-0.029,0.003,0,,,output register gated by retire; build/fqs_bank_rtlfix
fqs_bank_route_e,fqs_bank,5_2_route,,,,0,51,,stopped after four iterations; every violation at north-edge pins on the M5 straps
fqs_bank_route_f,fqs_bank,6_final,0.017,0.000,0.005,0,0,6080,pins clear of the straps; commit 4ad42b0; 51 iterations; two slew pins
fqs_bank_signoff_1,fqs_bank,signoff,0.017,0.000,0.005,0,0,6080,SIGNOFF FAIL: parasitics power ir electrical; 23 checks passed
fqs_bank_route_g,fqs_bank,6_final,0.011,0.000,0.008,0,2,6188,commit 3699d77; second hold repair after reroute; 2 router violations on net3507; 22 slew pins; ECO reroute stopped
fqs_bank_grt_h,fqs_bank,5_1_grt,,,,3133,,,repair_design -max_wire_length 60 at placement (471 buffers); global route stopped on overflow; not kept
fqs_bank_grt_i,fqs_bank,5_1_grt,-0.022,-0.042,0.010,0,,6321,repair_design -max_wire_length 60 at global route only (1027 buffers); 53% utilization; not kept
fqs_bank_eco_j,fqs_bank,6_final,0.0117,0.000,0.0073,0,0,6194,commit c7d7600; scripted ECO on the routed database: 50 slew buffers and one macro feed buffer; 0 router violations; 0 slew pins
fqs_bank_signoff_3,fqs_bank,signoff,0.0117,0.000,0.0073,0,0,6194,SIGNOFF PASS; 27 checks passed; the ECO net renamed by a one-off script before the run (eco.tcl names it so now)
fqs_grt_b,fqs,5_1_grt,-0.3046,-39.867,-0.2204,186,,,commit d62a748; spine of 40 rows; clock and signal nets routed together; clock nets on detours; repair not run
fqs_grt_probe_c,fqs,5_1_grt,-0.1283,-4.315,-0.0029,188,,,probe on fqs_grt_b's clock-tree database: clock nets routed first, alone
fqs_grt_d,fqs,5_1_grt,-0.0534,-0.108,-0.0065,191,,,commit 0510da1; clock nets first; reset copies kept; after repair in its own session (before repair -0.1907 / -0.0236)
fqs_route_e,fqs,5_2_route,,,,,12991,,copy of fqs_grt_d with the 793 edge pins turned; detailed route stopped after 2 iterations (35008 then 12991 violations; 93% in the spine)
fqs_place_3a,fqs,4_place,0.0282,0.000,,,,,third pass; per-bank selection in the west strip; 40 spine rows; merge FIFOs settled along the spine (east strip 13.8%)
fqs_place_3b,fqs,4_place,0.0039,0.000,,,,,20 spine rows with pin bands; merge seeded in the east strip; the arbiter's bank registers seeded at the columns by their synthesized names
fqs_place_3c,fqs,4_place,0.0042,0.000,,,,,bank registers to the arbiter by their clock gate; after the tree -0.456 ns at the dispatch gates (merge over the strip's height); tree stopped
fqs_cts_3d,fqs,5_1_cts,-0.0062,-0.011,0.0133,,,,merge in a 90 um band; east pins banded; clock gates delayed to their registers; chains restitched by leaf: 1975 hold cells (4978 before)
fqs_grt_3d,fqs,5_1_grt,-0.7988,-67.622,0.0094,47156,,,spine M2 0.6 and M6 0.3 by region; merge at 94% in a 14.85 um east strip; not repaired
fqs_cts_3e,fqs,5_1_cts,0.0031,0.000,0.0066,,,,strips 15.2 and 20.0 um; merge in a 140 um band; 1422 hold cells
fqs_grt_3e,fqs,5_1_grt,-0.0019,-0.002,0.0016,1043,,,overflow before repair (-0.1295 ns then); spine M6 0.15 by region, M4 0.4 by layer; repair on placement then global-route parasitics; no detailed route started
fqs_bank_rebuild_k,fqs_bank,signoff,0.0078,0.000,0.0099,0,1,6194,clean rebuild by make with the SRAM branch tapped at FF; SIGNOFF FAIL: one M4 short from the ECO's own slew buffer net at a mirrored SRAM; 28 checks passed
fqs_grt_3e30,fqs,5_1_grt_route,-0.7130,-100.718,-0.0243,316,,,the third pass's tree routed with 30 congestion iterations: overflow 1043 -> 316 by detours (wirelength 809030 -> 1003544 um); not repaired
fqs_grt_cugr,fqs,5_1_grt_route,-1.8486,-121.975,-0.0848,29439,,,the third pass's tree with global_route -use_cugr; wire overflow on 14573 nets; not pursued
fqs_grt_4a,fqs,5_1_grt_route,-0.4779,-71.944,0.0083,2947,,,west notch and arbiter registers over 120 um; spine's last 27 um without rows; east strip 19.0 um; east corner about 2700; repaired to -0.0602 ns
fqs_grt_5p,fqs,5_1_grt_route,-0.3090,-28.186,-0.0009,2082,,,channels 1.728 um; east strip 21.5 um; merge band 180 um; spine's last 60 um held at M2 0.65 and M6 0.5; corner overflow on M6 over the partitions; repair stopped
fqs_grt_5r,fqs,5_1_grt_route,,,,964,,,as fqs_grt_5p without the spine-end region adjustments; stopped before its timing was read
fqs_grt_5q,fqs,5_1_grt_route,-0.3434,-9.837,0.0051,343,,,channels 1.728 um; strips 16.4 and 21.5 um; west notch; arbiter registers over 120 um; merge band 140 um; 10 congestion iterations
fqs_grt_5q_repaired,fqs,5_1_grt,-0.0108,-0.011,0.0102,,,,fqs_grt_5q after repair on global-route parasitics; west 47.9% spine 35.7% east 30.9%; overflow after repair not reported by the tool
fqs_grt_5q30,fqs,5_1_grt,-0.1788,-0.190,0.0100,0,,,fqs_grt_5q's tree with 30 congestion iterations: no overflow by detours (wirelength 806402 -> 965996 um); setup after repair -0.1788 ns at SS
fqs_route_5q,fqs,5_2_route,,,,343,73,,detailed route of fqs_grt_5q_repaired at 8 threads: 27342 13228 12363 4393 2739 2335 1872 1688 1179 1013 671 382 241 202 138 129 130 132 88 74 73 73 after iterations 0 to 21; after iteration 6 all in the east strip's first 10 um at y 100-140 um; stalling; still running at this record
fqs_grt_5s,fqs,5_1_grt_route,-0.6996,-160.757,0.0073,2045,,,fqs_grt_5q's tree with M3 held at 0.5 over both strips; worse; not repaired
fqs_grt_6,fqs,5_1_grt_route,-0.2622,-12.204,-0.0225,187,,,fourth-pass floorplan plus an east notch at the strip's turn (6.48 um; y 97.7 to 142.0 um); 10 congestion iterations; repair running at this record
fqs_grt_6_repaired,fqs,5_1_grt,0.0088,0.000,0.0101,,,,fqs_grt_6 after repair on global-route parasitics; setup and hold met at SS and FF
fqs_route_6,fqs,5_2_route,,,,187,30595,,detailed route of fqs_grt_6_repaired at 6 threads: 30595 after iteration 0; could not finish within the session
fqs_bank_r5_signoff,fqs_bank,signoff,0.0078,,0.0099,,0,12400,signoff run on the make-built partition after the ECO rounds (copy of the configuration pointing to build/fqs_bank_r5); every judged check passes; the record check fails only because the copy's name has no row
fqs_route_6b,fqs,5_2_route,,,,187,6276,,detailed route of fqs_grt_6_repaired at 12 threads: 26943 15631 15378 7886 6276 after iterations 0 to 4; all at x 500-520 um y 80-160 um beside the east notch (95% cell area there after the tree: global placement filled the notch); stopped as not converging
fqs_cts_r5top,fqs,5_1_cts,0.0009,0.000,0.0055,,,,east-notch floorplan on the views of the partition built by make (build/fqs_bank_r5); setup SS +0.9 ps; hold SS +29.0 ps FF +5.5 ps; not routed
fqs_grt_p5,fqs,5_1_grt,-0.0210,,0.0083,4137,,,fifth pass build/fqs_v1: round-robin seed rows (merge at 50%) on the make-built partition's views; overflow at the east turn; -0.450 ns before repair
fqs_grt_s25,fqs,5_1_grt_route,-0.3106,-7.662,0.0109,3044,,,build/fqs_s25 (later removed): round-robin seed with the merge at 25%; overflow at the east turn; not repaired
fqs_grt_r5top,fqs,5_1_grt_route,,,,212,,,build/fqs_r5top: fourth-pass seed on the make-built partition's views (from its tree); wirelength 815630 um; separates the seed from the views
fqs_grt_s25o,fqs,5_1_grt_route,-0.1095,-9.862,-0.0027,323,,,fifth pass build/fqs: ordered seed with rows fitted; merge at 25%; no overflow at the east turn; wirelength 818183 um
fqs_grt_s25o_repaired,fqs,5_1_grt,0.0022,0.000,0.0098,,,,fqs_grt_s25o after repair on global-route parasitics; setup and hold met at SS and FF
fqs_scan_p5,fqs,5_1_grt,,,,,,,scripts/scan_shift.py --level top on the fifth pass after repair: PASS 16 chains (2629 to 2631 flops each)
fqs_route_p5,fqs,5_2_route,,,,323,0,,detailed route of fqs_grt_s25o_repaired at 12 threads: 27109 12285 11333 3588 1795 1066 842 724 586 381 158 116 87 69 56 33 30 30 29 28 28 4 4 4 4 4 4 1 0 after iterations 0 to 28; 0 router violations; 3 h 03 min; ECO and sign-off not yet run
fqs_eco_repair_p5,fqs,5_3_repair,0.0056,0.000,0.0081,,,,eco/repair.tcl on the fifth pass's routed parasitics (build/fqs/5_2_route.spef): -79.5 ps SS setup before; 1185 cells added or resized (960 new); timed with new nets unwired; whole global route at 5 overflow iterations (50 iterations stopped after 50 min; incremental route stopped after 30 and 14 min)
fqs_eco_route_p5,fqs,5_3_eco,,,,,0,,detailed route of fqs_eco_repair_p5 at 12 threads: 27659 2212 1418 353 232 195 134 129 99 99 58 40 4 4 0 after iterations 0 to 14; 0 router violations; 1 h 57 min; wire 686609 um; routed nets kept their wires (22,505 of 23,529 with the same length; see ECO stage, second round)
fqs_final_p5,fqs,6_final,-0.0827,-2.643,0.0077,,,,finish on fqs_eco_route_p5: setup missed at SS (u_merge.nonempty[6] to a dispatch data register; 161 ps clock leaf at the merge); 7 slew pins at SS
fqs_signoff_p5,fqs,signoff,-0.082681,-2.643,0.007721,,12,,signoff run signoff/fqs.toml on fqs_final_p5: SIGNOFF FAIL; 22 passed; routing/ir/lvs fail only their stale pending rows; open: slack; clocks (port skew 68.5 ps; clock slew 245.6 ps TT on 11 pins); electrical (7 slew pins); drc (M4.S.2; 12 markers inside two partitions); IR 0.60%/0.60%; power 448.37 mW
fqs_own_checks_p5,fqs,6_final,-0.1344,,-0.0315,,,,make own-checks on fqs_final_p5: FAIL flat_func_SS flat_func_FF flat_shift_FF (setup -134.4 ps SS; hold -14.8 SS / -31.5 FF func; -16.5 FF shift); regions west 47.6% spine 37.1% east 32.1%; partition offset +57.8 ps (limit 58.8); SLVT 0%; scan 16 chains PASS; four-state PASS
fqs_bank_signoff_6,fqs_bank,signoff,0.007765,0.000,0.009895,0,0,,signoff run signoff/fqs_bank.toml on the fourth run's partition with the finish's new step (44 single V4 cuts over the SRAMs removed; M4.S.2 at g_near_ram[2]'s pin edge gone from the whole partition GDS); SIGNOFF PASS; 28 passed; IR 0.249% VDD 0.265% VSS; views byte-identical to the fourth run's
fqs_eco2_first_try_p5,fqs,5_3_repair,,,,,,,second ECO round as first written (extracted parasitics only; clock-slew and port-skew buffers; partition hold margin 40 ps; keep the base's guides): stopped in its route's iteration 0 once the wires of the first round were found kept and the new nets found timed without wire
fqs_eco2_repair_p5,fqs,5_3_repair,0.0021,0.000,0.0080,,,,eco/repair.tcl with placement estimates loaded ahead of the extracted parasitics: -79.5 ps SS before; 5 clock nets buffered; 1 delay buffer; 906 buffers from repair_design; setup to +14.5 ps then +2.1 ps after 542 hold buffers; 1796 cells added or resized (1508 new); 3307 nets to route
fqs_eco2_route_p5,fqs,5_3_eco,,,,,0,,detailed route of fqs_eco2_repair_p5 at 12 threads: 30389 2317 1397 274 103 86 26 4 3 3 2 2 0 after iterations 0 to 12; 0 router violations; 1 h 19 min; wire 693051 um; routed nets kept their wires
fqs_final_eco2_p5,fqs,6_final,-0.0434,-0.516,-0.0123,,,,finish on fqs_eco2_route_p5: setup -43.4 ps SS (g_lane[3].u_ingress.read_q[2] to a crossbar column register; 153 ps leaf on a 244 um level-2 clock net); hold -12.3 ps FF (scan inputs at the merge)
fqs_signoff_eco2_p5,fqs,signoff,-0.043428,-0.5162,-0.012281,,0,,signoff run signoff/fqs.toml on fqs_final_eco2_p5: SIGNOFF FAIL; 25 passed; drc fails only its stale pending row (M4.S.2 gone); open: slack (47 setup endpoints; 4 hold endpoints at FF); clocks (port skew 107.0 ps; clock slew 132.5 ps TT on 7 pins); electrical (4 slew pins; 371.6 ps); IR 0.60%/0.60%; power 448.6 mW
fqs_own_checks_eco2_p5,fqs,6_final,-0.1235,,-0.0123,,,,make own-checks on fqs_final_eco2_p5: flat func SS setup -123.5 ps hold -8.6 ps; func FF hold -12.3 ps; regions west 47.9% spine 40.9% east 32.5%; partition offset +56.8 ps (limit 58.8); SLVT 0%; scan 16 chains PASS; four-state PASS
fqs_rev2_repair_p5,fqs_rev2,5_2_repair,0.0252,0.000,0.0080,,,,make rev2 on fqs_final_eco2_p5: cede (16.200 um; power grid cut at 519.052 um; 265 east pins moved; 460 nets cut) and eco/repair.tcl on the first revision's parasitics: -43.4 ps SS before; 3 clock nets buffered; 173 cells added or resized (133 new); 795 nets to route
fqs_rev2_route_p5,fqs_rev2,5_3_route,,,,,0,,detailed route of fqs_rev2_repair_p5 at 12 threads: 9477 1109 739 123 69 60 60 11 11 0 after iterations 0 to 9; 0 router violations; 1 h 41 min; wire 686875 um
fqs_rev2_final_p5,fqs_rev2,6_final,-0.0457,-0.110,-0.0069,,,,finish on fqs_rev2_route_p5: setup -45.7 ps SS; hold -6.9 ps FF; pins compare PASS; 144 of 25334 cells added, moved or removed (0.6%); regions west 48.0% spine 41.4% east 32.6%; SLVT 0%
fqs_rev2_signoff_p5,fqs_rev2,signoff,-0.045747,-0.1099,-0.006949,,0,,make signoff-rev2 on fqs_rev2_final_p5: SIGNOFF FAIL; 26 passed; routing lvs drc ir (0.60%/0.60%) goals pass (die 519.91 x 223.56 um; 0.57% of cells changed); failed: frozen (3 clock buffers added by the repair), slack (7 setup endpoints; 40 hold endpoints at FF), clocks (port skew 87.0 ps), electrical (4 slew pins; 336.3 ps)
fqs_eco2_p5_true_views,fqs,6_final,-0.1127,-0.6845,-0.0123,,,,timing of fqs_final_eco2_p5 (same SPEF) with the partition views read with their extracted wires: setup -112.7 ps SS where the views without wires gave -43.4 ps; hold -12.3 ps FF
fqs_swap_probe_eco2_p5,fqs,6_final,-0.0444,-0.0503,-0.0026,,,,eco/vt_swap.tcl probe on fqs_final_eco2_p5 with the corrected views: 48 cells R to L and 3 L to R; slew pins 4 to 2; not a build stage
fqs_place_p6,fqs,4_place,0.000,0.000,,,,,sixth pass: top rebuilt from global placement with the corrected partition views; ideal clock; SS
fqs_cts_p6,fqs,5_1_cts,0.0088,0.000,0.0115,,,,sixth pass tree: partitions' branch on clknet_0_clk at 309.0-310.5 ps (277.8 ps wanted); partition registers +30.2 ps after the top's mean at SS; 664 hold buffers
fqs_grt_p6,fqs,5_1_grt,0.0035,0.000,-0.0021,267,,,sixth pass global route: -224.8 ps SS before repair; 24227 cells, 1744 HB cells; wire 826924 um
fqs_route_p6,fqs,5_2_route,,,,,0,,sixth pass detailed route at 12 threads: 27217 11014 11183 3002 1364 897 616 455 201 182 95 64 ... 1 (x10) 0; 0 router violations in iteration 43; 3 h 25 min; wire 717991 um; 431849 vias
fqs_swap_p6,fqs,5_4_swap,-0.0258,-0.0258,0.0045,,,,eco/vt_swap.tcl on fqs_route_p6 (TOP_ECO_REPAIR=0): -34.9 ps SS (57 ends) before; 196 cells R to L; 418 pins over the slew limit before and 197 after
fqs_final_p6,fqs,6_final,-0.0258,-0.0258,0.0045,,,,finish on fqs_swap_p6: setup -25.8 ps SS (1 end); hold +4.5 ps FF; 197 slew pins over 320 ps at SS
fqs_signoff_p6_timing,fqs,signoff,-0.025781,-0.02578,,,,,signoff --only timing on fqs_final_p6: SIGNOFF PARTIAL; parasitics corners exceptions constrained sdc pass; open: slack (1 setup end -25.8 ps SS; hold met), electrical (197 slew pins at SS; 664.7 ps), clocks (port skew 72.3 ps on _24017_; clock slew 92.9 ps at TT on 13 pins); layout groups not run
fqs_checks_p6,fqs,6_final,-0.0258,,-0.0004,,,,sixth pass before its ECO stage: make flat-timing SIGNOFF_TOP=build/signoff/fqs_p6_timing: func SS setup -25.8 ps hold +29.5 ps; func FF setup +196.9 ps hold -0.4 ps (one partition input); shift SS and FF pass; regions west 47.6% spine 36.4% east 31.7%; SLVT 0%; scan 16 top chains and 2 partition chains PASS; clock across levels and four-state not run on it
fqs_eco_p6_limit70,fqs,5_3_repair,0.0024,0.000,0.0030,,,,ECO repair on fqs_route_p6 with the clock-slew bar at 70 ps SS: 3 entry clocks buffered; left 6 pins at 68.9 ps SS (over 60 ps at TT); its route stopped after 10 minutes and the stage ran again at 60 ps
fqs_eco_p6_repair,fqs,5_3_repair,0.0024,0.000,0.0030,,,,ECO repair on fqs_route_p6 (bar 60 ps SS): 5 clock nets split; delay buffers on dispatch live and _24017_; 977 slew buffers on 858 nets; 46 resized; 457 hold buffers; 3165 nets to route; figures on placement estimates for new nets
fqs_eco_p6_route_a,fqs,5_3_eco,,,,,,,ECO detailed route at 12 threads stopped in iteration 2 with DRT-1231 (start_bucket[2]/D; untouched net _05454_); after 28923 and 2350 violations
fqs_eco_p6_route,fqs,5_3_eco,,,,,0,,ECO detailed route with _05454_ unwired (eco/unwire.py): 28923 2357 1375 255 113 43 21 4 4 0; 1 h 05 min at 12 threads; wire 701103 um; 463418 vias
fqs_swap_p6_eco,fqs,5_4_swap,-0.0100,-0.0100,0.0082,,,,swaps on fqs_eco_p6_route: -73.9 ps SS (35 ends) before; 33 cells to L; 6 slew pins before and 1 after
fqs_signoff_p6_eco,fqs,signoff,-0.01004,-0.01004,-0.013702,,,,full signoff on the sixth pass after its ECO stage: SIGNOFF OPEN; 26 pass incl. drc lvs routing ir (0.60%/0.60%) power (448.9 mW) mutants; open: setup -10.0 ps SS (1 end); hold -13.7 ps at TT (1 end; partition TT view written before the view fix); 1 slew pin 322.9 ps SS; clock slew 63.0 ps TT on 5 pins; port skew 48.1 ps passes
fqs_checks_p6_eco,fqs,6_final,-0.0205,,0.0099,,,,sixth pass after its ECO stage: make own-checks SIGNOFF_TOP=build/signoff/fqs_p6eco1: func SS setup -20.5 ps (scan_in[5] to u_bank2/_39527_/SI) hold +29.5 ps; func FF setup +218.8 ps hold +9.9 ps; shift SS and FF pass; regions west 48.3% spine 42.1% east 32.5%; SLVT 0%; scan 16 top and 2 partition chains PASS; four-state PASS; clock across levels FAIL (no build/signoff/fqs parasitics: the run's folder had been renamed)
fqs_eco2_p6_repair,fqs,5_5_repair,0.0108,0.000,0.0061,,,,closing ECO round (eco/repair2.tcl) on fqs_swap_p6_eco at SS TT FF: eco_clkbuf_116624 moved beside its driver; 3 slew buffers; 9 resized; 1 hold buffer; 33 nets to route; TT hold +17.8 ps on the written TT view
fqs_eco2_p6_route,fqs,5_5_eco,,,,,0,,closing round's route: 985 105 95 22 11 11 0; 55 min 52 s at 12 threads; wire 701062 um; 464001 vias
fqs_final_p6_eco2,fqs,6_final,-0.0204,-0.0397,0.0083,,,,finish after the closing round and swaps (0 changed): setup -20.4 ps SS on 2 ends; 0 slew pins; kept as build/fqs_round2; not the flow's default (TOP_ECO_ROUND2=0)
fqs_signoff_p6_eco2,fqs,signoff,-0.020404,-0.03974,,,,,signoff on fqs_final_p6_eco2 stopped during DRC (no verdict; DRC not judged): setup -20.4 ps SS (2 ends); hold met at every corner; slew 0 pins (electrical fails only its pending row); clock slew 132.6 ps at TT on 1 pin (u_merge.g_fifo[6].g_entry[1].stored_q[0]); routing lvs ir power mutants pass
fqs_signoff_p6_eco_tt,fqs,signoff,-0.01004,-0.01004,,,,,signoff --only timing on the ECO stage's layout (TOP_ECO_ROUND2=0) with the partition TT view written again: SIGNOFF PARTIAL; hold met at every corner incl. TT; open: setup -10.0 ps SS (1 end); 1 slew pin 322.9 ps SS; clock slew 63.0 ps TT on 5 pins; measure_clock.py partitions +35.9 ps SS +17.0 TT +7.6 FF after the top mean (pass)
fqs_rev2_repair_p6,fqs_rev2,5_2_repair,0.0253,0.000,0.0290,,,,make rev2 on the sixth pass after its ECO stage (R-to-L swaps only): cede (265 east pins moved 16.200 um; 469 nets without wires) and eco/repair.tcl with ECO_CLOCK_REPAIR=0: 118 cells added or resized; 702 nets to route
fqs_rev2_route_p6,fqs_rev2,5_3_route,,,,,0,,detailed route of fqs_rev2_repair_p6 at 12 threads: 8163 1006 679 143 52 37 13 5 5 0 after iterations 0 to 9; 0 router violations; 1 h 09 min
fqs_rev2_final_p6,fqs_rev2,6_final,-0.0295,-0.0547,0.0086,,,,finish after R-to-L swaps: -68.8 ps SS routed (net _11670_ 53.0 um in the first revision and 137.7 um after this route) and -29.5 ps after swaps (4 ends); pins PASS; 102 of 25673 cells changed (0.4%); superseded
fqs_rev2_signoff_p6,fqs_rev2,signoff,-0.029531,-0.05472,,,,,make signoff-rev2 on fqs_rev2_final_p6 (-j 3; build/signoff/fqs_rev2_r1): stopped during DRC when the first revision changed (no verdict); frozen and electrical fail only their stale pending rows; equiv lvs routing ir pass; slack -29.5 ps SS (4 ends); clock slew 63.7 ps TT on 5 pins
fqs_rev2_rc_probe_p6,fqs_rev2,5_2_repair,0.0253,0.000,0.0290,,,,scratch (build/s11/rev2test): the same repair with touched nets estimated at M3 resistance and M2 capacitance: +25.3 ps SS estimated as before; 126 cells instead of 118; not kept
fqs_eco2b_p6_repair,fqs,5_5_repair,0.0108,0.000,0.0061,,,,closing ECO round second attempt (eco/repair2.tcl with eco/closing_edits.tcl) on the ECO stage's swaps: stored_q[0] of u_merge.g_fifo[6].g_entry[1] joins its entry's clock net and eco_clkbuf_116624 goes; repeater on net11570; place9454 and place9452 to BUFx6f; edited +0.4 ps SS estimated; 15 cells; 33 nets to route
fqs_eco2b_p6_route,fqs,5_5_eco,,,,,0,,closing round's route at 12 threads: 1134 151 74 22 22 0; 50 min 27 s; wire 701425 um; 464242 vias
fqs_swap_sl_probe_p6,fqs,5_4_swap,0.0003,0.000,0.0082,,,,eco/vt_swap.tcl with the SL step on the ECO stage's route (scratch of the flow's first swaps): 6 slew pins to 0; -73.9 ps to +0.3 ps SS; 120 cells to SL; clock slew left at 63.0 ps TT; not the flow's default
fqs_swap2_sl_p6,fqs,5_6_swap,0.0108,0.000,0.0085,,,,eco/vt_swap.tcl with the SL step after the closing round's route: -36.7 ps SS (40 ends) to +10.8 ps; 137 cells to SL and 11 to L; hold +8.5 ps FF; 0 slew pins
fqs_final_p6_sl,fqs,6_final,0.0108,0.000,0.0085,,,,finish after the closing round and the SL swaps (SL fillers): setup +10.8 ps SS; hold +28.7 ps SS and +8.5 ps FF
fqs_signoff_p6_sl_gds,fqs,signoff,,,,,,,first start of signoff on fqs_final_p6_sl: LVS read 708 cells off their place in the GDS (SL cells and fillers; the GDS merge had no SL abstracts and made empty stand-ins); stopped; flow/fqs/gds.py now fails on a master without a LEF abstract
fqs_signoff_p6_sl,fqs,signoff,0.010789,0.000,0.007899,,0,,signoff run signoff/fqs.toml (eighth run) on the first revision after the closing round and the SL swaps: SIGNOFF PASS; 29 passed incl. drc lvs routing ir (0.60%/0.60%) clocks (port skew 48.1 ps SS; clock slew 55.5 ps TT) electrical slack mutants; power 448.91 mW; built stage by stage in build/
fqs_rev2_repair_p6_sl,fqs_rev2,5_2_repair,0.0253,0.000,0.0287,,,,make rev2 on fqs_final_p6_sl (REV2_ROUND2=0): cede (476 nets without wires) and repair: 103 cells added or resized; 670 nets to route
fqs_rev2_route_p6_sl,fqs_rev2,5_3_route,,,,,0,,detailed route at 12 threads: 7728 1045 637 193 20 12 11 11 0 after iterations 0 to 8; 0 router violations; 1 h 02 min; wire 694909 um
fqs_rev2_final_p6_sl,fqs_rev2,6_final,0.0042,0.000,0.0080,,,,swaps with the SL step: -62.2 ps SS routed to +4.2 ps (6 cells; 141 SL cells); 1 slew pin to 0; hold +8.0 ps FF; pins PASS; 96 of 25679 cells changed (0.4%)
fqs_checks_p6_sl,fqs,6_final,-0.0209,,0.0099,,,,make own-checks on fqs_signoff_p6_sl: FAIL flat_func_SS only: func SS setup -20.9 ps (scan_in[5] to u_bank2/_39527_/SI; act_valid[1] -11.4 ps) hold +29.5 ps; func FF +219.0 / +9.9 ps; shift SS and FF pass; regions 48.3/42.1/32.5%; SLVT 0.5% top; clock +35.9 ps SS; scan 16+2 chains PASS; four-state PASS
fqs_rev2_checks_p6_sl,fqs_rev2,6_final,,,,,,,make rev2-checks: PASS: pins; 96 of 25679 cells changed; regions west 48.4% spine 42.6% east 32.6%; SLVT 0.5% (141 of 25770)
fqs_rev2_signoff_p6_sl,fqs_rev2,signoff,0.004168,0.000,0.00773,,0,,make signoff-rev2 on fqs_rev2_final_p6_sl: SIGNOFF PASS; 30 passed incl. frozen (0 changes to ports logic clock tree pin order) drc lvs routing ir (0.60%/0.60%) clocks (port skew 47.7 ps SS; clock slew 58.0 ps TT) goals (die 519.91 x 223.56 um; 0.37% of cells changed); power 448.94 mW
fqs_flat_mean_p6_sl,fqs,6_final,,,,,,,probe of the flat session on sign-off's eighth run (build/s12/flat_mean.tcl): the port budgets' reference counts 5356 top registers (mean 535.2 ps SS) and 36792 partition registers (571.1 ps); flat mean 566.6 ps; reference late arrival 607.5 ps flat against 572.9 ps at the top: 34.6 ps; scan_in[5] into u_bank2 reads +56.0 ps at the top on the view and -20.9 ps flat
fqs_ports_p6_sl,fqs,5_7_ports,0.0108,0.000,0.0085,,,,eco/port_swap.tcl on the SL swaps (TOP_PORT_SETUP_MARGIN 38 and TOP_PORT_PARTITION_MARGIN 80 over the 5 ps swap margin): 6 ends from the inputs under their limits -> 0; 25 cells one step faster (4 to SL); worst input path +23.1 -> +47.1 ps SS; hold +8.5 ps FF unchanged
fqs_final_p6_ports,fqs,6_final,0.0108,0.000,0.0085,,,,finish after the port swaps: setup +10.8 ps SS; hold +28.7 ps SS and +8.5 ps FF; flat probe on its netlist with the eighth run's parasitics: func SS +2.5 / +29.5 ps; func FF +219.0 / +9.9 ps; shift SS +4418.5 / +30.4 ps; shift FF +4661.5 / +12.3 ps
fqs_signoff_p6_ports,fqs,signoff,0.010789,0.000,0.007899,,0,,signoff run signoff/fqs.toml (ninth run; -j 4) on the first revision after the port swaps: SIGNOFF PASS; 29 passed incl. drc lvs routing ir (0.60%/0.60%) clocks (port skew 48.1 ps SS; clock slew 55.5 ps TT) electrical slack mutants; power 448.92 mW; wire 701430 um
fqs_rev2_repair_p6_ports,fqs_rev2,5_2_repair,0.0253,0.000,0.0287,,,,make rev2 on fqs_final_p6_ports: cede and repair (ECO_CLOCK_REPAIR=0): 102 cells added or resized; 668 nets to route
fqs_rev2_route_p6_ports,fqs_rev2,5_3_route,,,,,0,,detailed route at 12 threads: 8973 994 642 182 57 10 10 0 after iterations 0 to 7; 0 router violations; 1 h 23 min (run beside a sign-off run and a partition route)
fqs_rev2_final_p6_ports,fqs_rev2,6_final,0.0020,0.000,0.0085,,,,swaps with the SL step: -49.2 ps SS routed to +2.0 ps (6 cells; 145 SL cells); port swaps 7 cells (5 to SL) for 1 end; hold +8.5 ps FF; pins PASS; 95 of 25679 cells changed (0.4%)
fqs_checks_p6_ports,fqs,6_final,0.0025,,0.0099,,,,make own-checks on sign-off ninth run: PASS; flat func SS +2.5 / +29.5 ps; func FF +219.0 / +9.9 ps; shift SS +4418.5 / +30.4 ps; shift FF +4661.5 / +12.3 ps; regions 48.3/42.1/32.5%; SLVT 0.5% top (141); clock across levels +35.9 ps SS; scan 16+2 chains; four-state
fqs_rev2_signoff_p6_ports1,fqs_rev2,signoff,0.002,0.000,,,,,make signoff-rev2 SIGNOFF_JOBS=4 on fqs_rev2_final_p6_ports (build/signoff/fqs_rev2_p6_ports1): electrical FAIL (1 pin over its slew limit at SS: wire18154/A 324.7 ps against 320 on the 112 um wire from input port bar_bucket[4]); frozen slack clocks routing lvs ir gatesim pass; stopped before drc and mutants
fqs_rev2_slew_p6_ports1,fqs_rev2,5_8_slew,0.0020,0.000,0.0085,,,,eco/slew_swap.tcl on fqs_rev2_final_p6_ports: 1 pin over its slew limit; no cell driver to swap (input port bar_bucket[4]); 0 cells changed; the rev2 closing round turned on (REV2_ROUND2=1)
fqs_rev2_eco2_p6_ports,fqs_rev2,5_5_repair,0.0136,0.000,0.0082,,,,make rev2 with REV2_ROUND2=1 on fqs_final_p6_ports: R-to-L swaps -48.6 -> -12.7 ps SS (4 cells); closing round repair at SS TT FF: 2 slew violations (1 buffer in 2 nets incl. the bar_bucket[4] port net) and 3 resized; 10 nets to route
fqs_rev2_eco2_route_p6_ports,fqs_rev2,5_5_eco,,,,,0,,closing round's route at 12 threads: 115 5 4 2 0; 49 min 43 s
fqs_rev2_final_p6_eco2,fqs_rev2,6_final,0.0118,0.000,0.0081,,,,swaps after the round (0 cells); port swaps 7 cells (5 to SL); slew stage 0 pins; finish +11.8 ps SS and +8.1 ps FF hold; pins PASS; 97 of 25679 cells changed (0.4%); regions 48.4/42.6/32.6%; SLVT 0.6% (146 of 25770)
fqs_bank_clean_s7,fqs_bank,6_final,0.0132,,0.0084,,0,,make signoff THREADS=4 from an empty folder on a clean clone of 97321bd (stopped at the top's tree after 4 h 11 min): partition synthesis to placement byte-identical to the signed-off run; tree differs at optimize_mirroring (12211 against 12212 cells mirrored); global-route repair -36.3 ps; route 0 after 15 iterations (1 h 56 min); ECO stage 61 cells, route 1403 151 110 0; finish +13.2 ps SS setup, +8.4 ps FF hold
fqs_bank_cts_nomirror_probe,fqs_bank,5_1_cts,,,,,,,probe: the partition's tree stage without optimize_mirroring run twice side by side from the signed-off 4_place.odb (4 threads each): the two 5_1_cts.odb byte-identical
fqs_rev2_signoff_p6_eco2,fqs_rev2,signoff,0.011809,0.000,0.008181,,0,,make signoff-rev2 SIGNOFF_JOBS=8 on fqs_rev2_final_p6_eco2: SIGNOFF PASS; 30 passed incl. frozen (0 changes) electrical (0 slew pins) drc lvs routing ir (0.60%/0.60%) clocks (port skew 48.2 ps SS; clock slew 57.8 ps TT) goals (die 519.91 x 223.56 um; 0.38% changed); power 448.93 mW
fqs_bank_release_r8,fqs_bank,signoff,0.014228,,0.009278,,0,,release build (make signoff THREADS=8 from an empty folder on a clean clone of 5c4f7f6; partition stages as at a0f0dfb): route 0 in 9 iterations at 12 threads; ECO pass 1 one far-load repeater, 66 cells, route 0; pass 2 nothing to repair; finish +14.6/+9.3 ps; signoff probe without --record: SIGNOFF PASS 29 checks (lock, electrical 13/13, drc, lvs)
fqs_grt_release_r1,fqs,5_1_grt,-0.3528,-54.669,-0.0233,371,,,release build (clean clone of a0f0dfb): tree with one root lag buffer (partitions 19.7 ps after the top mean at SS); global route overflow 371 (sixth pass 267), 824009 um; before repair -352.8 ps SS (sixth pass -224.8); repair_timing stopped with GRT-0228 (edge usage 65534) in its first move; stage not run again unchanged: fallback to placement-estimate timing repair added (f0a0f60)
fqs_grt_release_r2,fqs,5_1_grt,-0.2661,-43.092,0.0079,371,,,release build on f0a0f60: the repair stopped again with GRT-0228 at the same move; fallback timing repair on placement estimates at M3/M2 RC (-45.8 ps before repair on those estimates) left -266.1 ps SS on the global routes; build stopped before the detailed route
fqs_bank_newmachine_r9,fqs_bank,signoff,0.014228,,0.009278,,0,,make bank-final THREADS=8 from an empty build folder on a new machine (commit 2d4d869; partition RTL and flow as in the eighth run): same stage results as the eighth run (route 0; ECO one far-load repeater 66 cells; finish +14.6/+9.3 ps); signoff --record: SIGNOFF PASS 28 checks
fqs_grt_p7,fqs,5_1_grt,-0.0032,-0.0032,0.0128,209,,,seventh pass (RTL of fde3356; flow of 8ff8908 with the unwrapped repair_timing of e6b26fa; new machine): tree partitions 15.6 ps after the top mean after one root lag buffer; global route overflow 209, 804024 um, -181.7 ps SS before repair; after repair -3.2 ps SS (1 end), +12.8 ps FF hold; no GRT-0228
fqs_route_p7,fqs,5_2_route,,,,,0,,seventh pass detailed route at 12 threads: 0 violations after 8 iterations (16961 4454 4354 233 33 2 2 0) in 1 h 08 min (sixth pass 44 iterations 3 h 25 min); 709960 um; 414432 vias
fqs_eco_p7,fqs,5_3_repair,-0.0316,-0.6224,0.0034,,,,seventh pass ECO repair on the route extraction: -31.6 ps SS routed; 7 clock nets split; 49 delay buffers ahead of 50 port-register clock pins (up to 68.7 ps ahead of the mean; 30 of them u_advance.ack_bucket_q); +25.1 ps SS estimated after repair (+6.8 ps FF hold); 1844 cells added or resized; 3395 nets to route
fqs_eco_route_p7,fqs,5_3_eco,,,,,0,,ECO route of 3395 nets after net15524 unwired: 0 violations in 7 iterations 58 min at 12 threads; the earlier in-session retry stuck at 8895
fqs_swap1_p7,fqs,5_4_swap,0.0093,0,0.0062,,,,first swaps: -30.1 ps to +9.3 ps SS with 11 cells to L; 2 clock-buffer input pins over the slew limit (344.0 and 322.9 ps)
fqs_round_p7,fqs,5_5_eco,,,,,0,,closing round: register join; data repeater; clock repeater on clknet_2_3__leaf_clk_regs with 2 delay buffers (16.5 ps ahead of the mean est.); 63 nets routed clean in 6 iterations 45 min
fqs_final_p7,fqs,6_final,0.0063,0,0.0062,,,,after swaps (-52.1 to +6.3 ps SS; 24 to SL) and port swaps (29 cells); 0 slew pins; not signed off
fqs_bank_rebuild_s10,fqs_bank,6_final,0.0142,0,0.0093,,0,,partition built by make on a new machine (commit 5ff0680) in 38 min; sign-off tenth run SIGNOFF PASS with the ninth run's figures
fqs_rebuild_p7,fqs,6_final,0.0063,0,0.0062,,0,,seventh pass built by make on a new machine (commit 5ff0680); every stage repeats the stage-by-stage build; routes 55/31/22 min at 12 threads
fqs_signoff_r10,fqs,signoff,0.0063,0,0.0065,,0,4275.8,top sign-off tenth run: SIGNOFF FAIL on clocks only (port skew 66.1 ps SS on g_dispatch[0].u_dispatch.live against 58.8; clock slew 69.4 ps TT on two u_merge.g_fifo[4].g_entry[0] registers against 60); 28 checks pass
fqs_rev2_p7,fqs_rev2,6_final,0.0235,0,0.0066,,0,,second revision built by make rev2 on the seventh pass (commit 5ff0680) in 1 h 06 min; rev2-checks PASS (pins, 107 of 25431 cells changed, regions 47.7/43.0/32.3%)
fqs_rev2_signoff_p7,fqs_rev2,signoff,0.023454,0,0.00684,,0,4292.5,make signoff-rev2: SIGNOFF FAIL on clocks only (port skew 64.6 ps SS on g_dispatch[0].u_dispatch.live; clock slew 69.3 ps TT on two u_merge.g_fifo[4].g_entry[0] registers); 29 checks pass incl. frozen and drc
fqs_close_p7,fqs,6_final,0.0144,0,0.0008,,0,,seventh pass with the clock closing stage (commit a123ea0): 1 slew buffer, 1 round delay buffer removed, 3 delay buffers; 8 nets routed clean in 17 min at 12 threads; port skew -44.6/+40.5 ps SS, clock slew 47.1 ps TT
fqs_bank_signoff_r11,fqs_bank,signoff,0.014228,0,0.009278,,0,3847.9,partition sign-off eleventh run on its GDS written again from the same database: SIGNOFF PASS with the tenth run's figures
fqs_signoff_r11,fqs,signoff,0.014427,0,0.000795,,0,4275.85,top sign-off eleventh run: SIGNOFF PASS 29 checks (port skew 44.6 ps SS, clock slew 47.1 ps TT, IR 0.60%, power 448.5 mW); a first run failed levels only (partition GDS written again)
fqs_rev2_p7c,fqs_rev2,6_final,0.0270,0,0.0061,,0,,second revision built by make rev2 on the first revision with the clock closing stage in 58 min; rev2-checks PASS (103 of 25434 cells changed, regions 47.7/43.0/32.3%)
fqs_rev2_signoff_p7c,fqs_rev2,signoff,0.026957,0,0.006363,,0,4292.1,make signoff-rev2: SIGNOFF PASS 30 checks (frozen 0 changes, port skew 44.2 ps SS, clock slew 47.8 ps TT)
