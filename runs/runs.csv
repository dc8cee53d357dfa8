run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
r01_base,2026-12-20,working tree,place,-725.9,-1719938.5,4.1,0.0990,,14224,76777,committed RTL with ABC by module at 943 ps
r02_flat,2026-12-20,working tree,place,-457.0,-72189.0,4.0,0.202,,13786,73117,flat ABC at 600 ps and the first RTL fixes
r02_flat,2026-12-20,working tree,timing,20.3,0.0,4.0,0.202,,13789,73134,setup repair at a 20 ps margin with 0 failing in func and mbist
r03_headrtl,2026-12-20,working tree,place,-304.3,-736807.5,,0.202,,14043,76063,committed RTL with the flat synthesis of r02_flat (func only)
r03_headrtl,2026-12-20,working tree,timing,-19.3,-1807.9,4.0,0.202,,14050,76075,328 failing in func and 319 in mbist
r04_final,2026-12-20,working tree,place,-511.7,-244220.7,4.0,0.205,,13744,72928,tag-table clock gate and CI sequence of 647 s
r04_final,2026-12-20,working tree,timing,-3.0,-10.2,4.0,0.205,,13752,72971,6 failing in func and 5 in mbist
r05_final,2026-12-20,working tree,place,,,,0.0988,,,,wire length doubled in global placement and run stopped
r06_final,2026-12-20,working tree,place,-275.9,-35635.1,4.0,0.0997,,13766,73376,target density 0.65 and final RTL
r06_final,2026-12-20,working tree,timing,20.0,0.0,4.0,0.0997,,13768,73378,0 failing in func and mbist with 0.9% SLVT
r07_scan,2026-12-20,0eba1c4,place,-275.9,-38393.4,4.0,0.0997,,13769,73399,r06_final with the scan chains stitched after global placement
r07_scan,2026-12-20,0eba1c4,timing,-2.5,-3.8,4.0,0.0997,,13770,73400,2 failing in func and mbist in bank 1 behind the head set index
r08_ci,2026-12-20,427ed10,place,-275.9,-38393.4,4.0,0.0997,,13769,73399,clean clone through .ci/run (9 passed in 14.4 min); same figures as r07_scan
r08_ci,2026-12-20,427ed10,timing,-2.5,-3.8,4.0,0.0997,,13770,73400,make timing on the CI build; 2 failing in func and mbist; SLVT 1.5%
r09_cts,2026-12-20,353020d,cts,-4.2,-4.2,12.7,,,14561,81823,clusters of 30 registers and ten gates; insertion 292.0-345.6 ps and skew 53.6 ps at SS (placement parasitics)
r10_route,2026-12-20,353020d,grt,-35.6,-103.9,15.0,0,,14630,82584,global route with repair on its parasitics; 5 endpoints failing in the tracker's entry tags
r10_route,2026-12-20,353020d,route,-64.1,-835.5,-0.04,0,0,14630,82584,detailed route in 102 min with no violation; timing from the flow's own OpenRCX extraction
r10_route,2026-12-20,267c674,eco,-14.7,-31.1,-0.04,0,0,14630,82584,758 cells swapped to a faster Vt along the failing paths; no wire changed
s01_signoff,2026-12-20,353020d,signoff run 1,-64.1,-835.5,-194.5,0,0,10272,78981,routed database; 25 checks passed; slack clocks and electrical failed
s01_signoff,2026-12-20,267c674,signoff run 3,-14.7,-31.1,-27.3,0,0,10272,78981,Vt repair on a clean copy; slack clocks and electrical failed; IR drop and DRC in the record
r11_eco_route,2026-12-20,245099d,eco_route round 1,-24.7,-64.0,-14.1,0,0,14635,79022,92 edits planned on sign-off's SPEF of s01 run 3; routed in six passes; slew and capacitance misses gone; timing from the flow's OpenRCX extraction
r11_eco_route,2026-12-20,8cf05c8,eco_route round 2,-18.4,-52.1,1.1,0,0,14637,79042,rewires past buffer chains and Vt-first sizes; hold and clock slew met in sign-off run 5
r11_eco_route,2026-12-20,8cf05c8,eco round 3,-11.4,-30.8,1.1,0,0,14637,79042,86 Vt swaps of the same footprint on round 2's final database; sign-off run 6
s01_signoff,2026-12-20,245099d,signoff run 4,-24.7,-64.0,-15.1,0,0,10276,79022,round 1 of the routed ECO; electrical failed on two stale pending rows; slack and clocks open
s01_signoff,2026-12-20,8cf05c8,signoff run 5,-18.4,-52.1,2.9,0,0,10278,79042,round 2; hold and clock slew met; setup failed and two stale rows
s01_signoff,2026-12-20,8cf05c8,signoff run 6,-11.4,-30.8,2.9,0,0,10278,79042,round 3 (Vt swaps); setup failed and two stale rows read at the run's start
s01_signoff,2026-12-20,0b493ca,signoff run 7,-11.4,-30.8,2.9,0,0,10278,79042,round 3 with the stale pending rows removed; SIGNOFF OPEN with 27 passed and setup open
r11_eco_route,2026-12-20,c1ac533,eco_route round 4,-4.4,-4.4,1.3,0,0,14640,79061,11 rewires and 19 buffers beside the drivers of long wires and 99 sizes planned on sign-off's SPEF of s01 run 7; routed in five passes; timing from the flow's OpenRCX extraction
r11_eco_route,2026-12-20,b5443eb,eco round 5,4.0,0.0,1.3,0,0,14640,79061,46 Vt swaps of the same footprint on round 4's final database; sign-off run 8
s01_signoff,2026-12-20,b5443eb,signoff run 8,4.0,0.0,3.1,0,0,10281,79061,round 5; SIGNOFF PASS with 28 passed
s01_signoff,2026-12-20,a986b9a,signoff run 9,4.0,0.0,3.1,0,0,10281,79061,round 5 again with --release; SIGNOFF PASS with 29 passed and the record check within 2% of run 8
r13_clock,2026-12-21,8d1d09f,grt,-17.8,-38.2,15.0,0,,14471,81339,tree built from the floorplan (trunk on M7 and M6, quadrants, taps, leaves within 24 um and one channel); clock 327.8 ps and 35.3 ps at SS on the stage's SPEF
r13_clock,2026-12-21,8d1d09f,route,-32.1,-630.9,-12.5,0,0,14471,81339,detailed routing in 38 minutes to no violation; clock 327.9 ps and 47.3 ps at SS with the flow's extraction
r12_flow,2026-12-21,8d1d09f,eco_route round 3,3.4,0.0,10.1,0,0,,77878,the chain's routed ECO stage met its targets in three rounds (499, 62 and 338 planned edits); clock unchanged
s01_signoff,2026-12-21,a2fe625,signoff run 10,3.4,0.0,10.1,0,0,10131,77878,build/flow2; SIGNOFF FAIL with 29 passed and clocks failed (slew 62.3 ps at TT on one leaf)
r14_clean,2026-12-21,e4abd29,grt,8.69,0.0,15.01,0,,14476,,clean chain from synthesis on eight threads; seven clock leaves split over 50 ps at SS; clock 329.6 ps and 37.0 ps at SS on the stage's SPEF
r14_clean,2026-12-21,e4abd29,route,-36.1,-329.8,-15.7,0,0,14476,77757,detailed routing in 81 minutes to no violation; slowest leaf 47.2 ps at SS; clock 322.5 ps and 43.9 ps at SS with the flow's extraction
r14_clean,2026-12-21,e4abd29,eco_route round 1,,,,,,,,631 edits made; the detailed router stopped with DRT-1231 on an unedited register's scan-enable pin
r14_clean,2026-12-21,b55fd60,eco_route round 1,-14.22,-25.41,10.09,,403,,,continued on the same build; 156 scan-enable nets routed again; one DRT-1231 retry on a scan-in pin; router left 403 violations (76 of 184 nets scan-enable); run stopped at round 2
r14_clean,2026-12-21,af4f52f,eco_route round 1,-10.50,-18.27,10.12,,0,,77874,631 edits; every net routed again from its global route in 81 minutes with no DRT-1231; 40 slew misses at SS and 28 at FF; clock 323.6 ps and 43.5 ps at SS
r14_clean,2026-12-21,af4f52f,eco_route round 2,7.16,0.00,10.10,,0,,77897,99 edits; every net routed again in 71 minutes; setup and hold met; 18 scan-enable pins of one net over 320 ps slew at FF only; clock 324.5 ps and 44.3 ps at SS
r14_clean,2026-12-21,af4f52f,eco_route round 3,2.18,0.00,10.10,,0,,,17 edits; every net routed again in 67 minutes; 15 other pins over 320 ps slew at SS by 1.2 to 4.7 ps; rounds did not settle and the chain was stopped in round 4
r14_clean,2026-12-21,af4f52f,eco_route round 4 trial,-7.84,-7.84,3.69,,0,,,round 3's 26 edits routed on the edited nets alone in 23 minutes with no DRT-1231; no pin over slew at either corner; func only
r14_clean,2026-12-21,9beddf3,eco_route round 0,-36.12,-329.83,-15.73,,,,,695 edits planned on 490 pins over 290 ps; round 1 met DRT-1231 on the route stage's database after 12 minutes and fell back to every net; stopped at 20:01
r14_clean,2026-12-21,1392f5f,eco_route round 1,-17.35,-33.06,3.83,,0,,,DRT-1231 on the route stage's database again; every net routed again; round 91 minutes; 7 slew or capacitance misses at SS and 11 at FF
r14_clean,2026-12-21,1392f5f,eco_route round 2,,,,,230,,,DRT-1231 on round 1's database (u_bank0.dirty_set[1]_reg/SE); the fallback's passes stopped at 230 violations and the stage failed at 23:54
r14_clean,2026-12-21,1392f5f,eco_route round 2 trial,12.07,0.00,10.13,,0,,,round 2's edits with the nets of SDFH D SE SI pins taken; no DRT-1231; 82 minutes on four threads; 22 scan-enable pins over slew at SS and 35 at FF
r14_clean,2026-12-22,bd19f7c,eco_route round 1,-16.71,-30.48,3.39,,0,,,nets of SDFH D SE SI pins routed again (19466) with the 293 edited; no DRT-1231; round 50 minutes; no slew or capacitance miss at SS or FF
r14_clean,2026-12-22,bd19f7c,eco_route round 2,5.12,0.00,6.00,,0,,,43 edits; nets of SDFH D SE SI pins routed again; no DRT-1231; round 49 minutes; no slew or capacitance miss; targets met in every mode at SS and FF
r15_tracker,2026-12-22,1f3c44e,route,,,,,0,,,chain from synthesis after the tracker change; twelve threads; synthesis to detailed routing 39 minutes; detailed routing 18 minutes
r15_tracker,2026-12-22,07699d8,eco_route round 2,-53.30,-281.00,10.51,,0,,,buffers stacked beside the single-load driver of tt_req_addr[45]; round 3 stopped on a rewire edit that found no pin
r15_tracker,2026-12-22,aafc1d9,eco_route round 2,-42.88,-190.19,,,0,,,a repeater halfway along the tt_req_addr wires cost 9 ps more than it saved; stopped in round 3
r15_tracker,2026-12-22,4682725,eco_route round 1,-29.89,-290.48,10.38,,0,,,path cells straight to SLVT and three paths an endpoint; the tracker's line compare sized one branch a round; stopped in round 2
r15_tracker,2026-12-23,adb55d0,eco_route round 1,-14.17,-153.38,10.38,,0,,,every cell with an output under 10 ps of setup slack to SLVT; 1224 resizes planned in round 0
r15_tracker,2026-12-23,adb55d0,eco_route round 2,7.14,0.00,10.60,,0,,,targets met in every mode at SS and FF; no slew or capacitance miss; no DRT-1231
