run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
r01,bc70bb1,dba_tile,synthesis,,,,,,1658.0,12101,first synthesis at 889 ps
r01,bc70bb1,dba_top,synthesis,,,,,,2312.2,13923,own cells; tiles and SRAMs excluded
r01,bc70bb1,dba_tile,detail_place,-14.4,-191.2,-6.6,,,1847.3,12997,ideal clocks; no hold repair yet
r01,bc70bb1,dba_top,detail_place,-0.7,-0.7,-7.4,,,3616.0,22644,tile by its placed SS model
r02,deb570b,dba_tile,synthesis,,,,,,1694.2,12480,aim at 95% of the period
r02,deb570b,dba_top,synthesis,,,,,,2396.5,14513,own cells
r02,deb570b,dba_tile,detail_place,42.6,0.0,-6.5,,,1840.0,12778,scan_en setup false in the flow; loop +90.6
r02,deb570b,dba_top,detail_place,61.5,0.0,-6.5,,,3656.5,22626,tile by its placed SS model
r10,uncommitted,dba_tile,cts,27.6,0.0,10.1,,,,,ss setup; hold at FF (SS +27.4); tree 210-216 ps skew 5.8 ps
r10,uncommitted,dba_tile,global_route,20.2,0.0,11.4,0,,,,hold at FF; overflow 0 beyond adjusted capacity
r10,uncommitted,dba_tile,final,23.3,0.0,26.8,0,0,1936.0,13689,extracted SS; 0 router violations; SLVT 10.6%
r11,uncommitted,dba_top,detail_route,,,,0,279,,,u_obank turned R90: pins along one edge; DRT-0073 then 279 violations
r12,uncommitted,dba_top,global_route,-249.3,-7799.4,27.4,0,,,,rst_n delay from mean arrival inside set_max_delay -ignore_clock_latency
r12,uncommitted,dba_top,global_route,38.0,0.0,12.0,0,,,,reset delays from the clock edge; u_obank upright; hold at FF
r13,uncommitted,dba_tile,signoff,30.7,,5.4,,,1936.0,,whole run FAIL: lvs/drc gds cells (merge) port_buffers mutants record
r14,uncommitted,dba_top,signoff,,,,,,,,only slack electrical clocks: slack and electrical pass; clock slew 130.9 ps at TT (SRAMs on leaves)
r15,uncommitted,dba_tile,final,27.8,0.0,26.6,0,0,1928.8,13612,buffer_ports; extracted SS; FF hold +10.2 at global route
r15,uncommitted,dba_top,final,60.1,0.0,34.8,0,0,4498.3,32943,SRAM clock buffers; extracted SS; FF hold +9.9 at global route
r15,uncommitted,dba_tile,signoff,33.3,,9.5,0,0,1928.8,,whole run FAIL on mutants alone (bench); 25 checks pass
r16,uncommitted,dba_top,signoff,67.7,,10.0,0,0,4498.3,32943,whole run FAIL: rtl/equiv inserted pattern; ir VSS 3.80%; levels (tile mutants); record
r17,uncommitted,dba_tile,signoff,33.3,,9.5,0,0,1928.8,,whole run SIGNOFF PASS (26 checks); recorded
r17,uncommitted,dba_top,signoff,,,,,,,,only rtl equiv power ir after r16 fixes: all pass; ir VDD 1.42% VSS 1.59%
r19,67b6048,dba_tile,signoff,33.3,,9.5,0,0,1928.8,13612,clean rebuild on a new machine; whole run SIGNOFF PASS (26 checks); recorded
r19,67b6048,dba_top,signoff,52.5,,10.5,0,0,4417.3,31846,clean rebuild; tile scan outputs on nets of their own; whole run FAIL on record alone then SIGNOFF PASS (29 checks); recorded
r20,7c77d60,dba_tile,signoff,33.3,,9.5,0,0,1928.8,13612,tile's own bench as its bench; whole run SIGNOFF PASS (27 checks) and --release PASS (28 checks); recorded
r21a,uncommitted,dba_top,signoff,,,-1.7,0,,4332.3,30190,hold repair of missed ends only at 5 ps margin; area price at placement; FAIL slack (2 scan hops at FF); run stopped
r21b,uncommitted,dba_top,signoff,50.0,,10.6,0,0,4343.0,31047,hold margin 15 ps; SRAM checks +20%; FAIL crossings (ring chain ends on a synchronizer's first stage)
r21c,uncommitted,dba_top,signoff,24.1,,9.8,0,0,4342.2,31065,scan stitching walks through inverters to find a synchronizer; whole run SIGNOFF PASS (29 checks); recorded
r24,86f27cf,dba_tile,signoff,33.3,,9.5,0,0,1928.8,13612,release 1.0 from an empty build on a clean checkout; whole run and --release SIGNOFF PASS (28 checks)
r24,86f27cf,dba_top,signoff,24.1,,9.8,0,0,4342.2,31065,release 1.0 from an empty build on a clean checkout; whole run and --release SIGNOFF PASS (30 checks); own checks pass
r25a,uncommitted,dba_top_eco,signoff,15.8,,0.0,,0,4363.9,,ECO trial: 211 cells added; FAIL parasitics (new registers' names unescaped); clocks (port skew of last_beat 65.8 ps); frozen (29 swept gates not excepted); bench (release 1.0 bench)
r25b,uncommitted,dba_top_eco,signoff,9.8,,13.4,,0,4361.5,,leaf buffer behind new clock gates; reset bypass kept; names escaped; FAIL frozen and bench; setup lost 14 ps on the res_ready port path
r25c,59b482f,dba_top_eco,signoff,23.4,,13.4,,0,4361.7,31218,repair aims at the released setup slack; 182 cells added, 29 removed, 372 nets rerouted; every check that does not run the bench passes
r26,caf4533,dba_tile,signoff,33.3,,9.5,0,0,1928.8,13612,release 1.1 from an empty build on a clean checkout; whole run and --release SIGNOFF PASS (28 checks); GDS the same bytes as r24
r26,caf4533,dba_top,signoff,24.1,,9.8,0,0,4342.2,31065,release 1.0 top rebuilt in the release 1.1 build; whole run SIGNOFF PASS (30 checks); GDS the same bytes as r24
r26,caf4533,dba_top_eco,signoff,23.4,,13.4,0,0,4361.7,31218,release 1.1 ECO'd top; whole run and --release SIGNOFF PASS (31 checks); 182 cells added, 29 removed, 372 nets rerouted; own checks pass
r27,f641fd9,dba_top_eco,trial,21.7,,13.4,,,4361.8,31218,recovery trial on the rebuilt 1.1 top with sign-off's parasitics (layout tool's reading); 1802 hops between clock gates with 1226 hold buffers; 786 hold buffers keep 15 ps plus own delay; 8.99 mW own power
r28a,uncommitted,dba_top_recovered,signoff,24.9,,13.4,0,0,4211.7,30132,first whole run of the recovery ECO; FAIL frozen (1117 downsized cells in flipped rows moved by a site) and record (no row yet)
r28b,uncommitted,dba_top_recovered,signoff,24.8,,12.4,0,0,4211.5,30128,downsized cells back at their corner; SIGNOFF PASS with --record; own flat setup +6.0 ps on wgt_ready under 1.1's +8.6
r28c,df4ebc2,dba_top_recovered,signoff,24.8,,12.4,0,0,4211.5,30128,threshold swaps on the worst paths after repair; SIGNOFF PASS (30 checks) with --record; flat +9.9/+10.3 ps; 1862 cells removed, 772 added of which 440 spares; 144.58 mW
r29,7855f53,dba_tile,signoff,33.3,,9.5,0,0,1928.8,13612,release 1.2 from an empty build on a clean checkout; whole run SIGNOFF PASS (lock not applicable: no lock beside the clone yet) and --release SIGNOFF PASS (28 checks)
r29,7855f53,dba_top,signoff,24.1,,9.8,0,0,4342.2,31065,release 1.0 top rebuilt; whole run SIGNOFF PASS (lock not applicable)
r29,7855f53,dba_top_eco,signoff,23.4,,13.4,0,0,4361.7,31218,release 1.1 top rebuilt; whole run SIGNOFF PASS (lock not applicable)
r29,7855f53,dba_top_recovered,signoff,24.8,,12.4,0,0,4211.5,30128,release 1.2 recovered top; whole run and --release SIGNOFF PASS (31 checks); 772 cells added (440 spares), 1862 removed, 5026 resized, 13897 nets rerouted; own checks pass; 144.58 mW
r30,2a75c1f,dba_top_recovered,metal trial,23.5,,12.4,0,0,4211.5,30128,patched logic mapped onto 24 spare cells in five clusters; 45 nets change; changed paths at least +213 ps setup and +55 ps hold on sign-off's parasitics
r31a,65d5529,dba_top_metal,signoff,,,,0,0,4211.5,30128,clear taken with the wrong polarity: equivalence fails on the eight count bits
r31b,2507675,dba_top_metal,signoff,24.1,,12.4,0,0,4211.5,30128,new routes on M2 to M7; all but the function group pass; own flat setup +7.2 ps (bar +8.9) from coupling onto the core reset's trunk
r31c,uncommitted,dba_top_metal,signoff,26.4,,12.4,0,0,4211.5,30128,new routes on M2 to M4 with one buffer for the clear: slew 322.6 ps at cluster 29 (limit 320) (working tree between 2507675 and 843008c)
r31d,843008c,dba_top_metal,signoff,26.5,,12.4,0,0,4211.5,30128,two buffers for the clear, enable in the count's cluster, nearest-pin taps: electrical and routing pass; own flat +9.8/+10.3 ps
r31e,2a75c1f,dba_top_metal,signoff,26.5,,12.4,0,0,4211.5,30128,whole run with the 1.3 bench on the working build with --record; mutants 28 of 30 and 18 of 20; seed-7 draw 25 of 30 (bar 26)
r32,35ef26d,dba_tile,signoff,33.3,,9.5,0,0,1928.8,13612,release 1.3 from an empty build on a clean checkout; whole run and --release SIGNOFF PASS (28 checks); GDS the same bytes as the working build
r32,35ef26d,dba_top,signoff,24.1,,9.8,0,0,4342.2,31065,release 1.0 top rebuilt; whole run SIGNOFF PASS (30 checks)
r32,35ef26d,dba_top_eco,signoff,23.4,,13.4,0,0,4361.7,31218,release 1.1 top rebuilt; whole run SIGNOFF PASS (31 checks)
r32,35ef26d,dba_top_recovered,signoff,24.8,,12.4,0,0,4211.5,30128,release 1.2 top rebuilt; whole run SIGNOFF PASS (31 checks)
r32,35ef26d,dba_top_metal,signoff,26.5,,12.4,0,0,4211.5,30128,release 1.3 metal top; whole run and --release SIGNOFF PASS (31 checks); 0 cells added/removed/resized/moved, 45 nets rerouted; own checks pass; seed-7 draw 25 of 30 (bar 26)
r33,2c66648,dba_tile,synthesis,,,,,,1730.5,12694,grade trial: release 1.3 RTL at 833 ps
r33,2c66648,dba_top,synthesis,,,,,,2446.0,14775,grade trial: own cells; tiles and SRAMs excluded
r33,2c66648,dba_tile,detail_place,35.6,0.0,19.4,,,,,grade trial at 833 ps; ideal clocks; loop +67.4
r33,2c66648,dba_top,detail_place,30.2,0.0,21.0,,,,,grade trial at 833 ps; ideal clocks; worst is the core reset to wgt_ready
r33,2c66648,dba_tile,signoff_timing,33.4,,10.8,,,,,grade trial routed; signoff --only timing passes
r33,2c66648,dba_top,signoff_timing,45.0,,7.0,,,,,grade trial routed; signoff --only timing passes; flat -1.7 setup and -4.8 hold on the layout's extraction
r35,5e670b3,dba_tile_1200,signoff,35.1,,9.5,0,0,1964.3,13775,grade working build; whole run SIGNOFF PASS (27 checks); mutants 27 of 30 and 17 of 20
r35,5e670b3,dba_top_1200,signoff,26.1,,11.0,0,0,4369.8,31026,grade working build; whole run SIGNOFF OPEN (26 pass); the locked bench's tile_count run fails its sweep at 833 ps; own checks pass; loop +58.4
r36,a0d58df,dba_tile_1200,signoff,35.1,,9.5,0,0,1964.3,13775,release 2.0 from a clean checkout; whole run and --release SIGNOFF PASS (28 checks)
r36,a0d58df,dba_top_1200,signoff,26.1,,11.0,0,0,4369.8,31026,release 2.0; whole run SIGNOFF OPEN, --release FAIL on the locked bench's tile_count run at 833 ps; own checks pass; grade not signed off
r38,5321d8d,dba_tile_1200,signoff,35.1,,9.5,0,0,1964.3,13775,release 2.1 working build; whole run SIGNOFF PASS (28 checks); mutants 27 of 30 and 17 of 20
r38,5321d8d,dba_top_1200,signoff,20.1,,12.1,0,0,4382.9,30846,release 2.1 working build with 440 spare cells and the grade's bench patch; whole run SIGNOFF PASS (31 checks); mutants 27 of 30 and 18 of 20; own checks pass; loop +58.4
r39,f1dadde,dba_tile_1200,signoff,35.1,,9.5,0,0,1964.3,13775,release 2.1 from a clean checkout; whole run and --release SIGNOFF PASS (28 checks); GDS as in r38
r39,f1dadde,dba_top_1200,signoff,20.1,,12.1,0,0,4382.9,30846,release 2.1 from a clean checkout; whole run and --release SIGNOFF PASS (31 checks); GDS and DEF as in r38; make signoff status 2 from mutants-seed7 only
r40,03715f3,dba_top_1200_metal,signoff,20.1,,12.1,0,0,4382.9,30846,release 2.2 working build; metal-only on six spares of cluster 19; 11 nets rerouted; every check passed in three partial runs (bench mutants 28 of 30 and 18 of 20); own checks pass; flat +21.1/+10.3; loop +58.4
r41,03715f3,dba_tile_1200,signoff,35.1,,9.5,0,0,1964.3,13775,release 2.2 from a clean checkout; whole run and --release SIGNOFF PASS (28 checks); GDS as in r39
r41,eefe184,dba_top_1200_metal,signoff,20.1,,12.1,0,0,4382.9,30846,release 2.2 from a clean checkout of 03715f3; first whole run failed record only (no row); second pass at eefe184 whole and --release SIGNOFF PASS (31 checks); GDS and DEF as in r40; mutants 28 of 30 and 18 of 20; own checks pass
r42,5700c62,dba_top_fix,signoff,23.6,,12.4,0,0,4211.5,30128,release 1.4 from a clean checkout of fb1ae4a continued at 5700c62; metal-only on six spares of clusters 12 and 32; 15 nets rerouted; whole (with --record) and --release SIGNOFF PASS (30 and 31 checks); own checks pass; flat +9.8/+10.3; loop +72.7
r42,0034c9d,dba_top_1200_fix,signoff,20.1,,12.1,0,0,4382.9,30846,release 2.3 from the same build at 5a02393 and 0034c9d; metal-only on spare_28_inv_0 and spare_21_mux; 8 nets rerouted; whole (with --record) SIGNOFF PASS (30 checks); own checks pass; flat +21.1/+10.3; loop +58.4
r43,d1f1bea,dba_top_fix,signoff,23.6,,12.4,0,0,4211.5,30128,make signoff from a clean checkout; whole run SIGNOFF PASS (31 checks); GDS and DEF as in r42; the one failed step of make signoff is mutants-seed7 (25 of 30)
r43,d1f1bea,dba_top_1200_fix,signoff,20.1,,12.1,0,0,4382.9,30846,same make signoff; whole run SIGNOFF PASS (31 checks); figures as in r42; GDS and DEF sums not kept by r42 for the release layout
