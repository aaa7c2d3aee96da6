run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth_md6,synth,,,,,,751521,44647 cells without ABC buffers (47845 with); MERGE_DEPTH 6
synth_md4,synth,,,,,,710398,42138 cells without ABC buffers (45119 with); MERGE_DEPTH 4 trial
place_1,detail place (failed),,,,,,,improve_placement crashed (bad optional access)
place_2,detail place,-4.18,-3385.7,-0.60,17.5% tiles (placer estimate),,3023451,ideal clocks; 55035 cells incl. 7313 repair buffers; area is cells plus macros; IR 0.44% VDD at 110 mW
cts_1,cts,-0.54,-13.61,0.05,,,3134055,hand-built pat_clk trunk and branches; slow corner setup and worst of slow and fast hold; placement parasitics; pat_clk 2.93 ns insertion and 0.65 ns skew (slow); capture-mode hold -1.64 ns pat to host
place_3,detail place,-0.37,-2.36,-0.54,926 (global route),,3018781,spine 420 um; setup repair after global placement (-4.65 before); 54815 cells; site 0 logic placed in the spine
place_4a,global place (failed),,,,,,,GPL-0301: blockages counted against every region
place_4b,detail place (failed),,,,,,,DPL-0017 on region cells in macro halos
place_4,detail place,-0.37,-1.35,-0.68,450 (global route),,3019485,unit regions at global placement; 54723 cells; IR 0.29% VDD with the denser grid (0.41% before)
place_5,detail place,-2.95,-21.02,-0.62,526 (global route),,3165214,scan in (9532 flops) and MERGE_DEPTH 4; core side 2432.64 um; worst register path -0.11 (others are scan_en to host_txd in the flow SDC)
cts_5,cts,-0.04,,-0.05,,,,flow run with the clock scripts; single-corner figures (slow setup and fast hold) with placement parasitics; pat_clk 3.17 ns insertion and 0.94 ns skew (slow)
grt_5a,global route (failed),,,,3 (Metal5),,,30 extra rounds left three single-track overflows over the banks
grt_5b,global route,-5.67,-1627.0,,0,,,46 extra rounds; no repair after routing; 777 antenna diodes; detailed route stopped after 2 minutes on this timing
grt_5c,global route,-1.83,,-0.05,0,,,stock repair after routing (208 buffers); 748 antenna diodes and 0 antenna violations; single-corner figures with routing parasitics; worst path site register read data to the bridge
route_5,detail route,-5.38,,-0.07,0,0 (router checker),,24 min on 8 threads; 0 router violations and 0 antenna violations; single-corner figures from the flow's extracted SPEF (slow setup and slow hold; fast hold -0.04); 96 delay cells with supplies on no net (fixed ahead of the final report)
signoff_route5,sign-off (route_5),-6.90,-50.43,-0.10,0,2 density markers (main rules not finished),1098498,signoff on 6_final_named.odb and the sealed GDS; func slow setup; func hold -0.10 and shift hold -1.69; IR 0.62%; LVS pass; power 499.6 mW
eco_route5,routed-chip repair (route_5),-0.371,-0.37,0.058,,0 (router checker),,repair stage on route_5's renamed database; stage's own sessions with flow extraction; slow hold; fast hold -0.069; 291 buffers and 113 resized for 246 slew and 215 capacitance misses
route_6,detail route (development),-1.085,-1.57,-0.193,0,0 (router checker),,frozen RTL with the flow after route_5; stage's own sessions; fast hold -0.053
route_6_eco,routed-chip repair (development),-0.220,-0.36,-0.052,0,0 (density deck),,sign-off slack on the repaired database (stage's own +0.255); fast hold -0.052 host_tx_valid; 48 slew misses; GatPoly 16.53%
signoff_1,make signoff (clean checkout at a189d30),-0.220,-0.36,-0.052,0,0 (kit's decks),1114355,SIGNOFF FAIL: drc and record rows to remove and sdc (shift minimum input delay); LVS pass; IR 0.60%; 500.6 mW; pat_clk skew 0.688 ns; with the shift constraints of 7b10b82 shift hold -1.66 ns
ir_final_signoff_1,static IR (signoff_1 final database),,,,,,,154.3 mW core power of test=workload (pads left out); sign-off feed points; kit resistances; VDD 5.87 mV (0.49%) at wire7915 in the spine beside bank 3; VSS 7.10 mV (0.59%) at clk_balance_164 in the spine beside bank 2 (sign-off 7.17 mV)
ir_final_signoff_1_125,static IR (signoff_1 final database),,,,,,,1.25 times the workload power (192.9 mW core); VDD 7.34 mV (0.61%) and VSS 8.87 mV (0.74%) at the same cells
ir_grid_place3,static IR (place_3 grids),,,,,,,VSS maps of the dense straps added as the VDD ones were made: VSS 4.76 to 3.14 mV and VDD 4.97 to 3.49 mV at 110 mW with the database resistances; 5.21 to 3.38 and 5.58 to 3.39 mV with the kit's
ir_grid_sparse_final,static IR (90 um grid on the signoff_1 chip),,,,,,,pdn.tcl of f186949~1 drawn again on the final database; workload power; own feed points; VDD 8.30 mV and VSS 8.63 mV (5.88 and 7.04 with the final grid)
ir_straps_solid_final,static IR (solid pad straps on the signoff_1 chip),,,,,,,pad_straps.tcl of c380dbc~1 drawn again on the final database; workload power; own feed points; VDD 6.21 mV and VSS 7.15 mV (5.88 and 7.04 with the final straps)
ir_grid_final,static IR (final grid with its own feed points),,,,,,,feed points from power_sources.tcl on the final database in place of the sign-off configuration's which predate c380dbc; VDD 5.88 mV and VSS 7.04 mV
eco_s1,routed-chip repair on sign-off's parasitics (signoff_1 layout),-0.009,-0.01,0.073,,,,stage's sessions on sign-off's SPEF and the flow's cell views reproduce sign-off (-0.220 and -0.052 before); fast functional hold by delay cells from its own session; setup margin 0.05 ns; sign-off not run on the output
dev2_place_region,place (development),-0.29,,,,,,host strip region and constant memory drivers; host port registers 0.598 ns apart at the tree (0.023 on signoff_1); region taken out
dev2_cts_ret,clock tree (development),,,,,,,ret_clk mux at the cross with a branch per site; placement parasitics slow: ret_clk port registers 0.291 ns func and 0.325 ns shift from the mean (signoff_1 0.879 and 3.161); pat_clk skew 0.619 ns and insertion 3.101 ns
signoff_2,make signoff (clean checkout at ff2bba9),0.113,0.00,0.054,0,0 (router checker),1116905,layout and own checks pass but scaled IR (no report); its sign-off run was killed by the out-of-memory killer beside a second sign-off run; ECO -0.733 to +0.113 setup and -0.136/-0.072 to +0.226/+0.054 hold
signoff_2r,sign-off command on signoff_2's layout (f5460c8),0.113,0.00,0.054,0,0 (kit's decks),1116905,SIGNOFF OPEN: 27 passed; electrical (7 slew and 13 capacitance misses at slow; DQ pads charged with their own pin capacitance) and routing (tool row) open; LVS pass; IR 0.607%; 500.0 mW; ret_clk port registers 0.283 ns func and 0.323 ns shift
ir_final_signoff_2r,static IR (signoff_2 final database),,,,,,,153.7 mW core power of signoff_2r's workload table; VDD 5.64 mV (0.47%) beside bank 3; VSS 7.16 mV (0.60%) beside bank 2; 1.25 times 7.05 and 8.95 mV
eco_e1,repair stage with driver pass (signoff_2 routed input; ddb71f8; 6 threads),0.083,0.00,0.083,0,0 (router),,driver pass on the extraction: 257 nets then 16; repair_design 4 slew and 18 capacitance within margin (signoff_2: 111 and 123); slow core slew and capacitance misses 55/66 to 0/0 (signoff_2r: 7/13); hold slow +0.214
signoff_3,make signoff (clean checkout at ddb71f8; release 1.0),0.083,0.00,0.083,0,0 (kit's decks),1117542,SIGNOFF OPEN: 27 passed; open only the two tool rows (DQ pad capacitance and bond-pad top layer); no core slew or capacitance miss; every own check passed; IR 0.607%; 500.0 mW; ret_clk port registers 0.284 ns func and 0.322 ns shift; 3 h 27 min
ir_final_signoff_3,static IR (signoff_3 final database),,,,,,,153.8 mW core power of signoff_3's workload table; VDD 5.64 mV (0.47%) beside bank 3; VSS 7.16 mV (0.60%) beside bank 2; 1.25 times 7.06 and 8.95 mV
views_signoff_3,make views and make views-check (signoff_3 database),,,,,,,all views written in about 90 s; flat reference equal to sign-off at every corner; model against flat: outputs up to 0.14 ns pessimistic, host inputs up to 0.44 ns optimistic, rst_n bound 1.6 to 2.7 ns optimistic, no DQ arcs
eco_1,release 1.1 ECO on signoff_3's routed database and sign-off (development; 8 threads),0.084,0.00,0.083,0,0 (kit's decks),1125639,SIGNOFF OPEN: 29 passed; open only the two tool rows; 12 patch cells and 517 spares added; 7 gates swept; 181 nets rerouted; no repair needed; own floorplan check stopped on the routed database (fixed)
eco_hold_probe,ECO repair with a 0.095 ns hold target on eco_1's patched chip (probe),0.084,,0.095,,,,3 delay cells in front of memory pins; fast hold +0.083 to +0.095 ns; setup unchanged
eco_2,release 1.1 ECO with the drain groups on the write side (development; 6 threads),0.084,0.00,0.083,0,,,own checks only: pat_clk insertion 2.968 and skew 0.640 ns slow against 2.964 and 0.636; 13 untouched clock nets rerouted beside new cells
eco_3,release 1.1 ECO with new cells 2 um clear of clock wires and sign-off (development; 8 threads),0.086,0.00,0.083,0,0 (kit's decks),1125639,SIGNOFF OPEN: 29 passed; open only the two tool rows; insertion and skew equal to 1.0; release comparison failed 19 figures: grant path 0.2414 to 0.2326 ns; W into halt 6.950 to 6.856 ns; halt to engines -5 ps; 29.5 min for the ECO stage
views_eco_3,make views-eco on eco_3 (after the rounding fix of the view writer),,,,,,,no budget reads optimistic at any corner (181 port figures each); outputs 0.025 to 0.138 ns pessimistic; DQ timed both ways
eco_4,release 1.1 ECO with twice the spacing on rerouted nets (development; 12 threads; timing paths and clock tree on the repair extraction only),0.083,,0.083,0,0 (router),,against 1.0: grant path -9.6 ps; W into halt -13 ps; halt to engines -2.8 ps; worst setup +0.0831 against +0.0835 ns; insertion and skew equal
eco_5,eco_4 with new cells also clear of the 97 critical nets' wires (development; 12 threads; timing paths only),0.083,,0.084,0,0 (router),,against 1.0: grant path -9.7 ps (net3112 kept its wire and took 1.5 fF from a neighbour); W into halt -28 ps; halt to engines -1.6 ps; the clearance was taken out again
eco_6,release 1.1 ECO with the changed nets routed while every other net is held as special wiring (development; 6 threads; timing paths and clock tree on the repair extraction only),0.088,,0.083,0,0 (router),,against 1.0: grant path -14.9 ps (net9075 +3.5 fF from wires routed beside it); W into halt -23.7 ps; halt to engines -10.9 ps; 612 nets routed (432 held nets over new pins); 81 violations left by the held route; taken out again
signoff_4,make signoff (clean checkout at 470cb60; release 1.0 and the eco_4 stage of 1.1),0.083,0.00,0.083,0,0 (kit's decks),1117542,release 1.0: SIGNOFF OPEN: 27 passed; open only the two tool rows; every own check passed; figures equal to signoff_3; release 1.1: built nothing (make eco-synth passed the source listing with newlines); make signoff: failed: eco_build eco_signoff
eco_4s,sign-off of the committed eco_4 stage in signoff_4's build after 8a3bbea (make eco-synth eco-patch eco-signoff; 8 threads; not a release run),0.083,0.00,0.083,0,0 (kit's decks),,SIGNOFF FAIL: 28 passed; failed goals: nets_rerouted 510 (at most 450) and setup_slack_ns 0.083091 (at least 0.0834); open only the two tool rows otherwise; frozen equiv rtl faults drc lvs passed; own checks not read
eco_7,eco_3 with twice the spacing on the two tapped comparison nets only (development; 4 threads; on signoff_5's 1.0 database; frozen check and timing paths on the repair extraction only),0.084,,0.083,0,0 (router),,against 1.0: grant path -8.8 ps; W into halt -36 ps (eco_3: -95); halt to engines -3.5 to -4.0 ps; 19 figures worse; frozen: 529 added 7 removed 0 moved 384 nets rerouted; insertion and skew equal
signoff_5,make signoff (clean checkout at fd94479; release 1.0 and the eco_3 stage of release 1.1; 347 min),0.086,0.00,0.083,0,0 (kit's decks),1125639,release 1.0: SIGNOFF OPEN: 26 passed; lock not applicable (no locked limits beside the clone; passed alone afterwards); figures equal to signoff_3; every own check passed; release 1.1: SIGNOFF OPEN: 29 passed; open only the two tool rows; lock frozen equiv rtl faults goals passed; figures equal to eco_3; every own check passed but release_compare (19 figures worse); make signoff: failed: eco_signoff
views_eco_signoff_5,make views-eco on signoff_5's release 1.1 database,,,,,,,no budget reads optimistic at any corner; DQ timed both ways; outputs 0.025 to 0.137 ns pessimistic; inputs equal to flat timing
eco12_1,release 1.2 metal-only patch on signoff_5's released 1.1 database (development; 8 threads; guard: clock nets and paths within 1.2 ns at 0.5 um),0.086,,0.083,0,0 (router),,frozen equiv passed on a partial run; 33 nets rerouted; endpoint comparison: 7 endpoints fail (response crossing -116 ps from 9.7 fF of coupling)
eco12_2,eco12_1 with every net of a path within 2 ns guarded (development),0.086,,0.083,0,0 (router),,endpoint comparison: 3 endpoints fail (bus_wdata[12] -1.3 ps; read_body_q[23] and [59] -0.5 ps)
eco12_3,eco12_2 with 1.5 um guard clearance (development; full make eco12-signoff at 6 threads on a loaded machine),0.086,0.00,0.083,0,4 (kit's decks),,endpoint comparison passes; SIGNOFF FAIL: routing and drc (4 Metal2/Metal3 spacing violations at router patches that the routing session left out) and equiv (rdata_q[6] and [7] after 2360 s; passed alone in 102 s on the same database)
eco12_4,eco12_3 with the router's patches held (development; partial sign-off: frozen goals parasitics slack clocks routing antenna),0.086,,0.083,0,0 (router),,endpoint comparison passes; routing open only on the tool row; frozen and antenna pass; setup +0.086064 hold +0.082893 ns
reh1,make signoff rehearsal of the release 1.2 run (clean clone of 6b3d8c3 brought forward to f629f73 during the 1.0 flow; 300 min),0.086,0.00,0.083,0,0 (kit's decks),1125639,1.0 partial: figures of signoff_3; 1.1 DEF digest of signoff_5 matched; 1.2: SIGNOFF OPEN: 29 passed; open only the two tool rows; lock frozen equiv rtl drc lvs faults goals passed; 0 cells added removed moved resized; 33 nets rerouted; every own check passed; endpoint comparison passed
signoff_6_flow,flow and repair stage of release 1.2 from its RTL (clean clone of 0e671b3; 7e8a7e3 from CTS; 8 threads),0.140,0.00,0.007,0,0 (router),,repair stage on sign-off's extraction: setup -2.448 to +0.140 ns; slew 100 and capacitance 53 pins to 0; shift and capture fast hold +0.007 ns (RSZ-0064 short of the 0.1 ns margin); 57 min flow and 84 min repair
signoff_6_first,sign-off command on the repaired database (b209142; stopped after 19 min),0.140,,0.007,0,not run,,clocks failed: pat_clk port registers spread (site 1 DQ[0] at 3.004 and ALE at 2.844 ns against a mean of 2.338 ns by sign-off's arrivals); own pat_clk skew 0.856 ns; the other checks that ran passed or were open on the tool row
clock_eco_1,clock ECO trial on a copy of the repaired database (flow/clock_eco.tcl; sign-off --only parasitics slack clocks electrical),0.140,0.00,0.007,0,0 (router),,2 clock pins moved; 6 min at 8 threads; clocks 16 of 16 pass; own pat_clk skew 0.688 ns slow and 0.352 ns fast; slack unchanged
signoff_6,make signoff-checks after the clock ECO (9c47c2e; release 1.2 from its RTL),0.140,0.00,0.007,0,1 (M2Fil.h window),1121499,SIGNOFF FAIL: 27 passed; failed drc (Metal2 24.75% in the 800 um window at (1200 400)); open only the two tool rows; lvs pass; faults 18 of 18; mutants 93.3 and 95.0%; 500.4 mW; IR 0.603%; every own check passed; 89 min
ir_final_signoff_6,static IR (signoff_6 final database),,,,,,,154.1 mW core power of signoff_6's workload table; VDD 6.07 mV (0.51%) beside the south-east pattern memory; VSS 7.11 mV (0.59%) in the spine; 1.25 times 7.59 and 8.88 mV
views_signoff_6,make views (signoff_6 database; 4.5 min),,,,,,,flat reference equal to sign-off at every corner; model against flat: inputs within 1 ps; outputs 0.022 to 0.118 ns pessimistic; all 32 DQ pins timed both ways
ci13,CI dry run (fresh clone of 9c47c2e; empty HOME; beside signoff_6's DRC and LVS),,,,,,,12 passed 0 failed in 28 min 26 s
signoff_7,seal with the fill of 2290ec4 and make signoff-checks on signoff_6's routed database (release 1.2),0.140,0.00,0.007,0,0 (kit's decks),1121499,SIGNOFF OPEN: 28 passed; open only the two tool rows (DQ pad capacitance and bond-pad top layer); drc passes (M2Fil.h window 27.9%); every own check passed; other figures equal to signoff_6; 91 min
signoff_8_flow,flow to the routed and filled chip (content of cdb8055; working checkout's build; 63 min),,,,0,0 (router),,46243 synthesized cells; 1312 antenna diodes at SRAM pins before global route (736 inputs and 576 driven gates); global route M2 30.97% M3 26.37% M4 18.71% M5 9.15%; 7 router diodes
rel14,make signoff in a clean clone of cdb8055 (8 threads; stopped in its repair stage by a watcher script),,,,0,0 (router),,5_2_route.odb and 6_final_routed.odb byte-identical to signoff_8_flow's; repair stage figures identical up to the stop
signoff_8_repair,repair stage (make eco; cdb8055; 83 min at 6 threads),-0.455,-3.27,0.020,,,,functional setup -1.186 -> -0.455 ns on sign-off's extraction: pattern reset recovery into the fetch registers of sites 1 and 2 through sg13g2_buf_1 fanout buffers; repair_timing had reported +0.259 on its estimate
setup_eco_1,setup stage without its electrical round (make setup-eco at 5fa49bb) on the clock-ECO chip,0.259,0.00,0.020,,,,24 endpoints under 0.1 ns; 15 reset-tree buffers strengthened; functional setup -0.444 -> +0.259 ns; holds unchanged
signoff_8_first,sign-off run on the chip after setup_eco_1 (stopped after 30 min),0.259,0.00,0.020,,,,FAIL electrical slew: u_pad_test_mode/u_cell/p2c 1.276 ns (limit 1.2); 19 router diodes on the test_mode net; 24 checks passed before the stop; drc lvs faults goals not run
setup_eco_2,electrical round of the setup stage (53f9508) on setup_eco_1's output (scratch folder),0.259,0.00,0.020,,,,buffer setup_elec_1 beside the test_mode pad; one inverter sized up at 0.241 of 0.300 pF; no path to strengthen; every setup and hold figure unchanged
ci14,CI dry run (fresh clone of 5fa49bb; empty HOME; beside the flow),,,,,,,11 passed 1 failed (check case antenna: KLayout wrote the report relative to the input's folder) in 2045 s
ci15,CI dry run (fresh clone of 3fd9162; empty HOME; beside signoff_8),,,,,,,12 passed 0 failed in 1542 s
signoff_8,make signoff-checks on the chip of setup_eco_2 (release 1.2; started at 53f9508; 78 min),0.259,0.00,0.020,0,0 (kit's decks),1128571,SIGNOFF OPEN: 28 passed; open only the two tool rows (DQ pad capacitance and bond-pad top layer); drc lvs ir pass; 500.38 mW; own checks pass but antenna_gds and pad_ring_drc (scripts edited while running; run again: see antenna_gds_8 and pad_ring_8)
views_signoff_8,make views (signoff_8 database; 3.3 min),,,,,,,flat reference equal to sign-off at every corner; model against flat: inputs equal; outputs 0.020 to 0.118 ns pessimistic
tm2_floorplan_old,make floorplan at 2043842 then scripts/tm2_floorplan.sh (supply grid; 8 threads),,,,,,,TM2.bR 8 markers: the core rings at (1579.20 345.38) and (1579.20 2810.92) and six VDD strap piece gaps; all 3.00 um (runs/tm2_space.rst)
tm2_floorplan_new,make floorplan at 9be5bae then scripts/tm2_floorplan.sh (supply grid; 8 threads),,,,,,,TM2.bR no marker (rings and strap pieces 5 um apart)
ci16,CI dry run (fresh clone of ec8bc92; empty HOME; beside the flow run rel15_flow),,,,,,,13 passed 0 failed in 1490 s; tm2_space no marker; case pad_ring: TV2.a TV2.b TM2.bR fail as they must
rel15_flow,make final in a clean clone of 9be5bae (rings and strap pieces 5 um apart; 8 threads; 3605 s),,,,0,0,,GRT no overflow; detailed route 0 violations; 0 antenna nets after repair; flow report worst slack max -2.41 mixes corners (not judged); later stages and sign-off not run
signoff_10_repair,repair stage (make eco; clone of rel15_flow at b44b57d; 76 min at 8 threads),0.074,0.00,0.014,,,,functional setup -2.386 -> +0.074 ns on sign-off's extraction; 328 cells added; delay cells on 114 pins for fast functional hold; shift and capture fast hold -0.138 -> +0.014 ns
signoff_10_clock,clock ECO (b44b57d; 9 min),,,,,,,the two moves of flow/clock_moves.txt; both names present in this flow's tree
signoff_10_setup,setup stage (make setup-eco; b44b57d; 20 min),0.141,0.00,0.014,,,,electrical round: no net; 14 cells strengthened on the one endpoint under 0.1 ns (config bridge request FIFO fanout tree); +0.074 -> +0.141 ns
signoff_9,make signoff-checks on the chip after the setup stage (b44b57d; 94 min),0.141,0.00,0.014,0,2 (TM2.b),1126639,SIGNOFF FAIL: 27 passed; drc failed on TM2.b at (335.88 1625.69) and (335.88 1630.19): VDD stripe in the 5 um gap of the west VDD strap 0.38 and 0.62 um from its pieces; pad_ring_drc failed on the same (4 markers); other own checks pass; antenna_gds one gate standing at 200.4
tm2_gds_9,make tm2-gds by hand at c056be2 on signoff_9's sealed GDS,,,,,,,TM2.bR no marker (248 TopMetal2 polygons)
signoff_10_strap,strap stage (make strap-eco; 4233a47; 4.5 min),,,,,,,2 TopMetal2 gaps of VDD filled (12 um each at x 329.88 to 341.88); 149 supply shapes checked
signoff_10,make signoff-checks on the chip after the strap stage (release 1.2; 4233a47; 78 min),0.141,0.00,0.014,0,0 (kit's decks),1126639,SIGNOFF OPEN: 28 passed; open only the two tool rows (DQ pad capacitance and bond-pad top layer); drc lvs ir pass; 500.26 mW; every own check passes; tm2_gds no marker (247 polygons); antenna_gds one gate standing at 200.4; pad ring no marker but the kit's cells' own
views_signoff_10,make views (signoff_10 database; about 6 min beside the sign-off DRC),,,,,,,flat reference equal to sign-off at every corner; model against flat: inputs equal; outputs 0.021 to 0.119 ns pessimistic
ci17,CI dry run (fresh clone of 4233a47; empty HOME; system python3 first on the path; beside make views),,,,,,,11 passed 2 failed in 1612 s: pad_order and case pad_order (ModuleNotFoundError docutils in scripts/pad_order_check.py; .ci/run did not install it); tm2_space no marker
ci18,CI dry run (fresh clone of 9f45977; empty HOME; system python3 first on the path; docutils installed by .ci/run),,,,,,,13 passed 0 failed in 1567 s
