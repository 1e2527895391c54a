run,row_units,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,design_area_um2,cells,record
synth_guard_4096,2,synthesis failed,,,,,,,,synth_memory_guard.rst
synth_rows1,1,synthesis,,,,,,35877,226483,synth_row_units.rst
synth_rows2,2,synthesis,,,,,,39537,259515,synth_row_units.rst
synth_rows3,3,synthesis,,,,,,43050,292772,synth_row_units.rst
place_rows2_stray_cells,2,detailed placement,-0.626,-607.975,0.009,0.193,not run,41036,262676,place_rows2.rst
place_rows2,2,detailed placement,-0.626,-607.975,0.009,0.193,not run,41036,262676,place_rows2.rst
synth_flat_area,2,synthesis,,,,,,34079,216297,synth_flat.rst
synth_flat_speed,2,synthesis,,,,,,34420,210984,synth_flat.rst
place_flat,2,detailed placement,-0.009,-0.062,0.009,0.194,not run,33067,195712,place_flat.rst
first_pass,2,detailed routing (passes 0 and 1),0.0003,0.000,0.009,0,9132,26325,201191,first_pass.rst
first_pass_signoff,2,sign-off of the routed database (extracted),-0.047,-0.769,-0.003,0,140,26325,201191,first_pass.rst
second_pass_place,2,detailed placement,0.011,0.000,0.009,,not run,20342,139154,second_pass.rst
second_pass,2,global route,0.0002,0.000,0.010,0,not run,21765,151049,second_pass.rst
eco_trial_first_pass,2,ECO trial to global route on the first pass (port paths only; detailed route stopped at 20 GB),-0.1815,,-0.0044,,not run,,201218,eco_trial_first_pass.rst
second_pass_spread_grt,2,global route (second-pass netlist spread over the L),0.00017,0.000,,0,not run,21764,150755,second_pass_spread.rst
synth_turbo_redesign,2,synthesis,,,,,,23530,179373,synth_turbo_area.rst
synth_turbo_area,2,synthesis,,,,,,22372,164743,synth_turbo_area.rst
second_pass_spread,2,sign-off of the routed database (extracted; layout and timing checks only),-0.0225,-0.0652,-0.0046,0,0,21764,150755,second_pass_spread.rst
turbo_timing,2,placement of b6b443a (register groups after the last placement repair; area and cells of its synthesis),0.0210,0.000,,,,22406,164436,turbo_timing.rst
synth_size_cut,2,synthesis,,,,,,21674,157365,synth_size_cut.rst
rm_timing_place3,2,placement (3_place.odb with placement parasitics; setup only),-0.2721,-884.110,,,not run,22540,150754,rm_timing.rst
rm_timing_place4,2,placement (3_place.odb with placement parasitics; setup only),-0.2235,-717.287,,,not run,22573,150384,rm_timing.rst
rtl_check,2,synthesis (sign-off rtl passes on the synthesised netlist of 2ec9337),,,,,,21652,156535,rtl_check.rst
third_pass_place_c7528e9,2,placement (die sized from the netlist; setup only),-0.2799,-918.202,,,not run,22462,166742,third_pass_place.rst
third_pass,2,global route of 3555303 (stopped during hold repair; setup after repair),0.00016,0.000,-0.0950,0,not run,21916,158249,third_pass_place.rst
fourth_pass,2,routed without routed-database repair (flow 279fe3e); sign-off --only timing logic layout groups,-0.14356,-25.05,-0.026173,0,not run,25694,167778,fourth_pass.rst
fifth_pass,2,routed without routed-database repair (flow df7ce78); sign-off --only groups,-0.047295,-1.689,-0.018771,0,0 judged,26132,172739,fifth_pass.rst
sixth_pass,2,routed without routed-database repair (flow 1f70a79); sign-off --only groups,-0.030766,-0.128,-0.00996,0,0 judged,26245,174400,sixth_pass.rst
sixth_pass_repair,2,routed-database repair in three rounds; whole sign-off run on 86ecca0,-0.045458,-0.8932,0.000026,0,0 judged,26360,175795,sixth_pass_repair.rst
eco_trial_fifth_pass,2,ECO routed on the fifth pass (flow extraction; output stream hold -2.1 ps),-0.0482,,-0.0188,,0 (router),,181775,eco_trial_fifth_pass.rst
sixth_pass_round6,2,routed-database repair rounds 4 to 6; whole sign-off run on b9225ec: SIGNOFF PASS,0.022239,0,0.003138,0,0 judged,26452,177022,sixth_pass_rounds4_6.rst
eco_round6,2,ECO on the signed-off base; whole sign-off run on feef579 and --release on 0e8683f: SIGNOFF PASS,0.022168,0,0.003066,0,0 judged,26452,177024,eco_round6.rst
seventh_pass,2,tree built to its targets; one routed-database repair; whole sign-off run without --record (trial from placement): hold -6.3 ps at SS on one port path and port skew 98.4 ps,0.016141,0,-0.006344,0,0 judged,27326,182395,seventh_pass.rst
eighth_pass,2,make signoff RELEASE=1 from a clean checkout of a943157: stopped in detailed routing (tree step hung two scan chain heads on long repeater nets; 270 ps clock slew; slacks on the global-route repair's estimate),-0.0469,,0.0064,,,,,eighth_pass.rst
ninth_pass,2,trial of be2d284 from the tree on (eighth_pass placement): routed 0 violations; one routed repair; sign-off --only slack and clocks: clocks pass (port skew 20.4 ps) and hold -0.6 ps at FF at one endpoint,0.011697,0,-0.000617,0,,,,eighth_pass.rst
tenth_pass,2,make signoff RELEASE=1 from a clean checkout of 7fcfda9 (base) and the ECO and sign-off steps at cf8b14e: SIGNOFF PASS for channel_encoder and channel_encoder_eco (--record); own checks: layout figures and ECO what-if miss,0.010984,0,0.002702,0,,79517.3,181974,tenth_pass.rst
eleventh_pass,2,make signoff RELEASE=1 from a clean checkout of afc62df in one piece: SIGNOFF PASS for channel_encoder and channel_encoder_eco with --record and SIGNOFF PASS for both with --release; own checks: layout figures and ECO what-if miss,0.010736,0,0.003787,0,,79517.3,181918,eleventh_pass.rst
twelfth_pass,2,make final from a clean clone of c4ad537 (repaired RTL): tree step stopped by DPL-0036 on a clock gate moved onto an SRAM; after the tree-step repair global route with no overflow and its repair at setup +1.4 ps and hold +1.8 ps; detailed route not recorded,0.0014,0,0.0018,0,,,,twelfth_pass.rst
thirteenth_pass,2,make signoff RELEASE=1 from a clean clone of 7c272ec (repaired RTL): global route with no overflow and its repair at setup +1.4 ps and hold +4.0 ps; detailed route 0 violations; the routed-database repair's incremental route stuck at 6049 violations after two DRT-1231 retries; ended there,0.0014,0,0.0040,0,6049,,,thirteenth_pass.rst
fourteenth_pass,2,make final from a clean clone of bca1753 (read-side repair) with the routed-database repair of 5f5e19e: routed repair at 0 violations with no DRT-1231 stop; base sign-off --record FAIL on shift setup (scan_en into the reg_clk flops) and one flop clock pin at 75.2 ps at TT; func setup +12.5 ps and hold +6.0 ps,-4.7765,-573.5,0.0060,0,0,79517.3,187234,fourteenth_pass.rst
fifteenth_pass,2,make signoff FLOW_THREADS=12 from a clean clone (resumed at the tree step on e3ac502: scan-enable tree and grouped slew repair): tree step worst tree pin 58.1 ps on the estimate; global route no overflow and its repair at setup +3.6 ps and hold +2.0 ps; stopped in detailed routing when its machine was shut down (build folder lost),0.0036,0,0.0020,0,,,,fifteenth_pass.rst
sixteenth_pass,2,make signoff RELEASE=1 FLOW_THREADS=12 from a clean clone of 619df93 (RTL of 9b79c06) in one piece: base in 2 h 36 min; routed repair's DRT-1231 stop routed to 0 by the hand-over route; both --record runs SIGNOFF FAIL on hold at FF only (-4.3 ps on one scan input); func setup +7.3 ps at SS; --release runs not started,0.0073,0,-0.0043,0,0,79517.3,188633,sixteenth_pass.rst
