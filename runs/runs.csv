run,date,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
01_first_flow,2026-12-22,global_route,-0.635,-42.17,0.100,10%,,1121226,16-engine synthesis then 12 engines; clock tree 0.95 ns trunk skew; global route overflow in the middle channel
02_bank_pin_cells,2026-12-22,place,0.820,0.000,,,,1109557,new RTL; read regions pushed 1168 tie nets and pin buffers to the far side of the banks
03_clock_tree_balance,2026-12-22,cts,0.644,0.000,0.100,,,1109557,gated trees built first and balanced by the trunk's tree; core_clk registers 354 ps apart (was 1794)
04_first_signoff,2026-12-22,signoff,0.578,0.000,0.066,0,0,1109557,routed with 0 markers; ECO added 47 hold buffers; whole sign-off clean but for the locked cycle bound
05_closure_4to1,2026-12-22,signoff,0.576,0.000,0.089,0,0,1109557,4:1 die of 200 rows with written pins; shift mode in hold repair; decision block in the south centre; test-enable drivers; SIGNOFF PASS
06_release,2026-12-22,release,0.576,0.000,0.089,0,0,1109557,clean clone of c15a62d; make signoff and signoff --release both SIGNOFF PASS; cost loop +1.255 and predictor +0.633 on sign-off SPEF
07_release_1_1,2026-12-23,signoff,0.754,0.000,0.077,0,0,1079051,88 clock gates and sized leaf buffers took power from 101.4 to 74.2 mW; 405 spares; capture mode timed; trunk from the pin; core clock arrival 2.328 ns; SIGNOFF PASS
08_release_1_1,2026-12-23,release,0.754,0.000,0.077,0,0,1079051,clean clone of 426c3d9; make signoff and signoff --release both SIGNOFF PASS; final DEF equal to run 07
09_eco_1_2,2026-12-23,signoff,0.756,0.000,0.077,0,0,1079051,cost_ceiling bit from 16 spares on the run 07 database; 40 nets routed on Metal2 and Metal3 with every other net held; masks from Via3 up unchanged; SIGNOFF PASS
10_release_1_2,2026-12-23,release,0.756,0.000,0.077,0,0,1079051,clean clone of d2843ff; make signoff (mdu and mdu_eco) and signoff --release on mdu_eco all SIGNOFF PASS; final DEFs equal to runs 07 and 09
11_study_162,2026-12-23,study,-0.473,,,,,1079051,release 1.2's layout timed at 6.173 ns on run 09's parasitics; 109 of 16477 endpoints fail; desc_ready -0.473 and predictor -0.465 ask for RTL; cost loop -0.077 and the rest for layout
12_release_2_0,2026-12-23,signoff,0.141,0.000,0.102,0,0,1093567,one layout signed off at 135 MHz (+1.375 ns) and 162 MHz (+0.141 ns); two output registers behind desc_ready; predictor stages within 3.26 ns of logic; scan_en and test_mode trees sized; banks 0.34 to 0.39 ns ahead of their read registers
13_release_2_0,2026-12-23,release,0.141,0.000,0.102,0,0,1093567,clean clone of cfa60ee; make signoff (mdu and mdu_162) and signoff --release on both all SIGNOFF PASS; final DEF equal to run 12's
14_handoff_2_0,2026-12-23,drc,,,,,8,1093567,run 12 layout; kit extra rules 862 and no marker; density 8 global minima fail for the chip fill (Activ 33.3% and Metal1 to TopMetal1 13 to 27% and TopMetal2 0); integration sections 2 to 10 given 2.0 figures
15_release_2_1,2026-12-23,signoff,0.147,0.000,0.079,0,0,917020,memory test through the BIST ports; gate test enables on scan_en; flow takes sign-off's wire scaling; 162 MHz whole run: gatesim failed on a bench wait (fixed and rerun 24 of 24) and record (figures moved; recorded); 135 MHz timed +1.381; power 77.9 and 93.3 mW; memory test 58.5 mW
16_release_2_1,2026-12-23,release,0.147,0.000,0.079,0,0,917020,clean clones of b820e46; make signoff (mdu and mdu_162) and signoff --release on both all SIGNOFF PASS (31 checks each); final DEF equal to run 15's
17_power_trace_2_1,2026-12-24,study,,,,,,917020,release 2.1 against run 12 cell by cell: +5.65 mW at 135 MHz is memory test 1.80 (free registers 0.94) and repair cells 1.59 and clock tree 1.16 and register output nets 0.87 elsewhere; routed repair 0.20 mW; 266 delay cells draw 0.061 mW; goals 75.9 and 90.9 mW
18_release_2_2,2026-12-24,signoff,0.179,0.000,0.099,0,0,917361,release 2.2 RTL and flow; 23 layouts judged at global route or by slack and power; L21 (2fb974f) whole sign-off at both grades all checks but record (figures moved; recorded with --record); clock ECO stage on the routed database gives L22 (port registers within 0.282 ns) and L23 (9983683; banks 0.347 to 0.468 ns ahead); L23 +1.413 ns at 135 MHz; power 74.80 and 89.58 mW under the 76.0 and 91.0 mW bars; insertion 2.111 ns against the 1.6 ns aim; scan reach near 81% against 85.2%; extra DRC clean and density minima for the chip fill
19_release_2_2,2026-12-24,release,0.179,0.000,0.099,0,0,917361,clean clone of 9983683; make signoff (mdu and mdu_162; 31 checks each; 192 min 16 s) SIGNOFF PASS; signoff --release on both SIGNOFF PASS (63 min 50 s and 62 min 5 s); final DEF equal to L23's; scan reach 82.11%
20_release_2_3,2026-12-25,release,0.120,0.000,0.056,0,0,922524,four RTL defects of 2.2 mended (field dominance; A or B from the previous winner; AHB transfer at the third fabric edge; picture start behind a stream error); L24a overflowed over the current buffer; pocket density cap; branch drivers held to 8 loads; L24 failed clock slew 176.8 ps; leaf groups over 200 um split; L25 (aa9cc39) make signoff from a clean clone: mdu and mdu_162 SIGNOFF PASS 31 checks each in 93 min 32 s; +1.354 ns at 135 MHz; power 73.40 and 87.91 mW; insertion 1.834 ns; scan reach 81.65%
21_release_2_4,2026-12-25,release,0.120,0.000,0.056,0,0,922524,one RTL line mended (IDLE or BUSY at the third fabric edge after a fabric reset gets OKAY); new layouts of the mended RTL (L26a to L26c) missed timing or the clock and slew checks and were left; metal-only change on L25 from two spares of cluster ahb0 (seven nets; base layers frozen); L25m (99e0b18) make signoff from a clean clone: mdu and mdu_162 SIGNOFF PASS 32 checks each in 101 min 30 s; +1.354 ns at 135 MHz; power 73.40 and 87.91 mW; scan reach 82.06%
