run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
place-1,8d0b1ca,bnc_bank,place,+0.0545,0,,,,47305,,first bank RTL with per-register enable checks; ENTRIES 16
place-2,79ede67,bnc_bank,place,+0.1400,0,,,,36559,9704,ENTRIES 12; utilization 53.9%
place-2,79ede67,bnc_top,place,-0.0227,-0.1104,,,,43943,85201,L floorplan; notch 25.0%; 31.1% of the bounding box
place-3,1fa7f89,bnc_top,place,-0.0520,-0.5714,,,,43822,85207,wake flags from the lane registers; worst path m_axi_arready into the AR slot choice
route-1,8d48d2d,bnc_bank,grt,+0.0059,0,+0.0150,0,,,,scan 2x3588; CTS 7634 hold buffers; fast setup +230.0 ps; hold slow +23.9 ps
route-1,8d48d2d,bnc_bank,route,,,,,21384,,,detailed route stopped after iteration 0 (M2 eolKeepOut 5433, shorts 1681; M3 spacing 2048)
route-2,6b82e3b,bnc_bank,route,+0.0059,0,+0.0150,0,0,,,detailed route converged in 11 iterations (21384 markers after the first); 5770 s on 8 threads
route-2,6b82e3b,bnc_bank,final,+0.0095,0,+0.0118,,0,47233,11235,sign-off: 23 checks pass; gatesim (1 item) ir clocks electrical fail
route-2,6b82e3b,bnc_top,place,-0.0182,-0.0182,,,,43907,85172,placed on the bank's full-outline abstract
route-2,6b82e3b,bnc_top,grt,-0.7398,-478.0395,-0.1180,3,,,,banks' clock pins balanced; setup repair off; return handshake L1 at -468.6 ps after the tree
route-2,a6d9e67,bnc_top,route,,,,,57847,,,first detailed-route iteration; second iteration at about 41000 markers when recorded
route-2,a6d9e67,bnc_top,final,-0.8415,-618.7153,-0.1260,,19804,,87351,two detailed-route iterations; GDS merged with the bank's
route-3,5e4087d,bnc_bank,cts,+0.0137,0,+0.0125,,,,,free-clock registers balanced ahead of the root gate (3 delay buffers)
route-3,325882e,bnc_bank,grt,+0.0143,0,+0.0134,0,,,,slew margin 25%; 38 extra congestion iterations
route-3,325882e,bnc_bank,final,+0.0129,0,+0.0096,,0,50855,11682,10 detailed-route iterations in 91 minutes; sign-off passes all but IR
route-3,325882e,bnc_top,place,-0.0251,-0.0699,,,,43282,,return owner register; target -59 ps
route-3,325882e,bnc_top,cts,-0.0725,-0.3130,+0.0096,,,,,setup repair on again; return path no longer failing
route-3,325882e,bnc_top,grt,-0.4540,-18.4447,-0.0982,0,,,,no repairs after global route (repair_design stalls in incremental global route)
route-3,325882e,bnc_top,route,,,,,15901,,,two detailed-route iterations (45612 after the first)
route-3,325882e,bnc_top,final,-0.2407,-42.7681,-0.1077,,15901,,89570,worst setup: return-port ready into port 3's clock gates
route-4,54a952d,bnc_top,place,+0.0174,0,,,,,87533,L4 and scan_out gate in; bank views of the same commit
route-4,54a952d,bnc_top,cts,-0.0771,-0.1213,+0.0175,,,,,only scan_in[0] and scan_in[1] into bank 0 fail (one unbuffered wire); the return-port ready no longer fails
route-4,54a952d,bnc_top,grt,-0.4684,-157.1071,-0.1113,9,,,,no repairs after global route; ready into the head registers' D pins through a 151-load buffer at -348.2 ps
route-5,3a825a3,bnc_top,place,-0.0723,,,,,,88001,placement by data flow; port buffers and return-port heads at their pins; density 0.45
route-5,20c411b,bnc_top,cts,+0.0096,0,+0.0103,,,,,chains restitched by leaf; 4290 hold buffers (route-4: 9126); early port registers balanced (328 delay buffers)
route-5,20c411b,bnc_top,grt,-0.2528,-104.5091,-0.0821,1905,,,,clock NDRs off; overflow at bank 2's pins and over bank 0; hold repair after global route stopped
route-5,20c411b,bnc_top,route,,,,,5754,,,stopped after pass 7 (63163 after pass 0); bands along the notch edges 85% to 113% dense
route-6,23ca026,bnc_top,grt,-0.3085,-170.8865,-0.2168,1370,,,,request entries in the channel between banks 0 and 1; 2579 hold buffers after the tree
route-7,40a3846,bnc_top,grt,-0.3860,-200.5334,-0.0218,2699,,,,final RTL; port registers staggered; request entries above bank 0 crossed it on M7
route-8,df6c2c0,bnc_top,grt,-0.2532,-58.5769,-0.1294,917,,,,request pins over the strip; overflow over bank 1 on scan-chain links
route-8,df6c2c0,bnc_top,route,,,,,60569,,,first pass of the detailed route (route-5: 63163); still running at the end of the session
route-9,c1cc821,bnc_top,grt,-0.4092,-94.7103,-0.1175,885,,,,trial: H_STRIP_HEIGHT=50 on the command line (die 573.7 x 528.1 um); neck at 59% of its tracks (route-8: 91%); after the tree -180.3 ps setup and 6233 hold buffers
route-10,5a68a8f,bnc_top,grt,-0.2658,,-0.1079,886,,,,bank pins 16.4 ps after the fixed-target balance (route-9: 81 buffers); 885 markers on bank scan_out links across bank 1; reset synchronizer at the rst_n pin (-135.7 ps after the tree); stopped in the hold repair
route-11,380bde9,bnc_top,cts,+0.0036,0,+0.0099,,,,,1902 hold buffers after the tree (route-10: 5194); banks' reset met
route-11,380bde9,bnc_top,grt,-0.2177,-44.5774,-0.1621,354,,,,before repair; two top scan links over bank 1; leaf clock nets on M2 and M3 (hold -162.1 ps at FF against +9.9 ps estimated); setup repair to -99.8 ps then stopped in the hold repair
route-11,380bde9,bnc_top,route,,,,,397,,,trial detailed route from the global route before repair on 10 threads: 57205 after the first pass, 397 after the seventeenth; the last 822 all at the notch's corner
route-12,22cb46f,bnc_top,grt,-0.0967,-16.1347,+0.0035,8,,,,correlated wire estimates; hold total at FF before repair -4565.5 ps (route-11: -97625.1); 221 hold buffers; 8 markers at the notch's corner; not routed
route-13,a0a7491,bnc_top,grt,-0.2575,-51.0125,-0.1503,1,,,,before repair; bank pins 6.1 ps apart after the trim; return pins 15 um from the notch's corner; one marker still at the corner; repairs running at the end of the session
route-13,a0a7491,bnc_top,grt,-0.0464,-1.5044,-0.0099,4,,,,after repair: 153 buffers inserted and 291 removed for setup (-32.2 ps before the incremental route); 14 hold buffers then RSZ-0064 on a scan link between return ports (235 ps of clock skew); 4 markers at the notch's corner
route-13,a0a7491,bnc_top,route,,,,,832,,,detailed route through make on 12 threads stopped after pass 11 (60274 after pass 0; 879 after pass 10, 826 of them in a 16 um square at the notch's corner); passes slowing on one thread; nothing written
cts-8,44509e2,bnc_top,cts,-0.0019,-0.0086,-0.0803,,,,,route-13 tree with late port-register branches moved past the tree builder's delay buffers: port registers -19.8 to +56.1 ps against the mean (route-13: +83.0); 0 hold buffers; not global-routed
route-14,860ba6a,bnc_top,cts,-0.0071,-0.2320,-0.0972,,,,,balanced on global-route wires: port registers -20.0 to +63.0 ps (route-13 on its global route: -90.2 to +154.9), bank pins 11.8 ps apart, insertion 989 ps; repairs on the placement estimate, hold RSZ-0064 after 13 buffers; M8 grid straps and the corner capacity cut in
route-14,860ba6a,bnc_top,grt,-0.2362,-44.5341,-0.3005,23,,,,before repair: the corner capacity cut moved the overflow to the cut box's edges (route-13: 1) and detoured a return port's clock leaf net (527 ps slew at ret3_data[393]/CLK, hold -300.5 ps); repairs stopped; the cut was taken out of the flow
bank-14,47bb9af,bnc_bank,final,+0.0016,0,+0.0101,,0,,,fresh make from an empty build folder (synthesis to scan on 3bd48c6); detailed route 21385 to 0 markers in 9 passes on 8 threads; final DEF and netlist identical to route-4's; SIGNOFF PASS (28 checks)
eco-3,ecc8439,bnc_bank,eco,+0.0341,0,+0.0131,,0,,,route-4's bank: every net's non-default rule taken off before the ECO's route; 24 hold buffers and 7 resized routed to 0 markers in 4 passes (second trial: 265 markers held for 60 passes); 14 minutes; setup +1.6 to +34.1 ps SS
bank-15,a4c5bc4,bnc_bank,final,+0.0373,0,+0.0126,,0,,7027.2,ECO with timing repair on (24 hold buffers and 7 resized; routed 189-5-3-0 markers); SIGNOFF PASS (28 checks; setup +6.3 to +37.3 ps and hold +10.1 to +12.6 ps against route-4)
route-15,4db6a96,bnc_top,cts,-0.0470,-8.3558,-0.0700,,,,,corner keep-out (soft 10.8 um); balanced on global-route wires: port registers -19.9 to +89.1 ps (late mover stopped at 16 trials), bank pins 5.1 ps apart, insertion 1024 ps; 333 hold buffers then RSZ-0064
route-15,b645b2e,bnc_top,grt,-0.0747,-5.1206,+0.0037,0,,,,after repair (828 hold buffers); two detoured scan-output buffer chains laid straight; the router's congestion report lists 177 tiles over bank 1 on a net with no guide there while its table shows no overflow
route-15,b645b2e,bnc_top,route,,,,,5,,,detailed route through make on 12 threads: 54627 17748 13977 1901 361 149 70 55 after passes 0-7; 3 after pass 19; 2 after 42; 5 after 57; pass 58 on one thread past the session's end; nothing written (route-13: 832 after pass 11 at the corner)
place-16,37859a5,bnc_top,place,-0.0777,,,,,,,rows cut inside the corner keep-out (80 rows); grid connected; no cell in the keep-out (route-15: 1% to 9% of its bins); not taken further in the session
bank-16,b5724e3,bnc_bank,final,+0.0341,0,+0.0131,,0,,7027.2,fresh make on a new machine from an empty build folder; detailed route 21385 to 0 markers in 9 passes and ECO 189-5-3-0 as in bank-15; final timing equal to bank-15's; SIGNOFF PASS (28 checks) with the same 22 figures (runs/signoff.csv unchanged)
route-16,2a3f5cc,bnc_top,cts,-0.0948,-27.6449,-0.1201,,,,,rows cut in the corner keep-out; late mover's bound raised to 64 trials: 37 moves in 42 trials (stopped with no candidate left) took the latest port register from 121.1 to 73.2 ps after the mean; after early-register delays port registers -20.0 to +61.5 ps; 711 hold buffers then RSZ-0064; 102 minutes
route-16,2a3f5cc,bnc_top,grt,-0.0731,-4.9271,-0.0098,0,,,,before repair setup -208.4 ps; after repair -73.1 ps SS (scan_out[7]) with hold +10.0 ps SS and -9.8 ps FF (24 hold buffers; RSZ-0064); one detoured chain laid straight; TT clock-pin slew on global-route wires: 59 pins over 60 ps (worst 252 ps at ret3_data[446] behind a port-balancing BUFx4)
route-16,2a3f5cc,bnc_top,route,-0.1393,-87.2382,-0.0098,,10,,,24 passes on 12 threads in 86 minutes: 57713 19570 16537 2879 822 ... 12 (pass 19) ... 10 (pass 23); all 10 at the notch's inner corner (4 spacing to the notch obstruction on M2/M4, 6 shorts on M3-M6 at the corner point); no cell in the keep-out
route-16,7ba9ed4,bnc_top,eco,-0.0822,,+0.0050,,,,,third ECO start (first: routing repair 10 to 150/16/17/16 markers, stopped; second: RSZ-0060 after 890 hold buffers): clock step 4 drivers upsized and 15 copies; repairs to setup -82.2 ps (AXI beat-slice clock-gate enable) and hold +5.0 ps on the repair's estimate; incremental global route's end ran 64 minutes on one thread; stopped; nothing written
route-16a,c5ea79e,bnc_top,final,-0.1994,-157.2035,-0.0370,,10,70821,,route-16's routed database through the ECO without timing repair, then finishing (4 minutes); 2229 pins over the slew limit; flat timing func -213.3 ps setup SS; combined IR met (top 1.262%, combined 1.860%); gate-level bench 24/24, crossings clear, power 5/5 in sign-off; sign-off's DRC still running at the session's end
bank-17,2175f11,bnc_bank,final,+0.0341,0,+0.0131,,0,,7027.2,fresh make on a new machine from an empty build folder; detailed route 21385 to 0 markers in 9 passes and ECO 189-5-3-0 as in bank-16 (same figures); SIGNOFF PASS (28 checks) with the same 22 figures (runs/signoff.csv unchanged)
route-17,4551679,bnc_top,place,-0.1152,,,,,,,BIST engine's sequence registers reset (review case L7); same floorplan and settings as route-16
route-17,4551679,bnc_top,cts,-0.0507,-8.8724,-0.0014,,,,,late mover 24 moves in 26 trials took the latest port register from 146.2 to 64.9 ps after the mean; after early-register delays -20.0 to +52.9 ps; 4416 hold buffers (RSZ-0064); 112 minutes
route-17,4551679,bnc_top,grt,-0.0536,-6.3475,-0.0183,0,,,,no overflow after 5 congestion iterations (route-16: 177); before repair setup -106.9 ps and hold -58.1 ps SS/-55.9 ps FF; worst path ret3_ready into ret3_data[375]; 47 minutes
route-17,4551679,bnc_top,route,-0.0536,-6.3475,-0.0183,,3,,,24 passes on 12 threads in 116 minutes: 56000 18819 15862 2474 826 392 236 205 145 136 50 25 ... 7 (pass 16) ... 3 (pass 21 to 23); all 3 M2 spacing between a net and the notch's obstruction along its left edge, beside the rows' edge tap cells; no short
route-17,40c2485,bnc_top,eco,-0.2783,-120.7164,-0.1448,137,1112,,,on extracted wires before repair setup -113.5 ps and hold -52.0 ps SS/-43.8 ps FF with 2230 slew pins; repairs to setup -79.9 ps and hold +5.0 ps on the estimate (689 hold buffers; 733 slew buffers); 2967 nets rerouted from a whole global route (0.6 minutes; 137 overflow entries at the notch corner); detailed route 31220 3973 1526 1368 1218 1188 1172 1112 markers (672 shorts); after the ECO setup -278.3 ps and hold -144.8 ps SS/-125.9 ps FF; 65.8 minutes; first start on 2175f11 stopped with RSZ-0074 after threshold-voltage swaps
route-17a,1867440,bnc_top,final,-0.1135,-33.4734,-0.0520,,3,,,route-17's routed database through the ECO stage without timing repair and finishing; hold -43.8 ps at FF; 2230 pins over the slew limit; TAP and BIST 29/29, four-state, scan, gating and Vt pass on its routed netlist
route-18,efa5fdc,bnc_top,grt,-0.1524,-44.2564,-0.0066,1,,,,route-17's tree; routed bank's views; repair_design after global route (1045 slew violations: 681 resized and 1140 buffers on 679 nets) with SDFHx2-4 free; setup repair to -51.0 ps on its estimate but -152.4 ps after the incremental route's end (ret3_ready through a 191.8 ps wire and four rebuffers in series); 76 slew pins (route-17: 1089); 48 minutes
route-18,efa5fdc,bnc_top,route,,,,,16,,,stopped after pass 17 of 24 (57880 19460 16812 2747 847 428 238 200 166 129 81 71 70 70 21 21 16 16) once route-19's global route had met hold and reached -51.0 ps
route-19,6150718,bnc_top,grt,-0.0510,-1.2356,+0.0100,1,,,,second repair round on the routes as laid: 22 rebuffers in chains removed (-152.4 to -250.4 ps) then setup repair to -51.0 ps and hold to +10.0 ps with 1 buffer; setup FF +170.5 ps; 74 slew pins; worst the AXI beat-slice clock-gate enables from m_axi_rvalid; 56 minutes in a build folder of its own
route-19,2395792,bnc_top,route,-0.0510,-1.2409,+0.0100,,4,,,24 passes on 12 threads in 93 minutes: 58389 19929 16588 2831 993 464 325 236 174 167 109 85 85 21 20 20 7 7 6 6 6 4 4 4; all 4 spacing between a wire and the notch's obstruction at its left edge (M2 once and M4 three times); no short
route-19a,2395792,bnc_top,final,-0.1032,-13.5875,-0.0292,,4,72265,90745,route-19's routed database through the ECO stage without timing repair (ECO_TIMING_REPAIR=0 on make's command line) and finishing; hold -28.7 ps SS; 161 slew pins (route-17a 2230) led by two tie nets; flat timing func setup -132.6 ps SS and hold -43.4 ps FF; TAP and BIST 29/29 four-state scan gating 98.9% and SLVT 8.5% pass on its finals
route-19,2395792,bnc_top,eco,-0.2250,-7.0747,-0.2592,,9921,,,ECO with repair on a copy of route-19's routed database: clock slew 6 sized and 20 copies; 55 slew buffers; threshold-voltage swaps -103.2 to -63.2 ps (337 cells); 679 hold buffers to +5.0 ps; 1489 nets from the incremental route's end; detailed route 22289 11483 10900 10064 9954 9933 9921 9921 markers (4884 shorts; 6382 in the vertical strip); after it setup -225.0 ps and hold -254.0 ps SS/-259.2 ps FF; first start killed for memory (34 GB); not taken on
bank-18,900ea7c,bnc_bank,final,+0.0349,0,+0.0115,9,0,,7051.8,SRAM checks derated by 1.10 late and early; fresh make on a new machine; cts 8818 hold buffers; grt 9 overflow gcells at the macros' pin edge left to the detailed router; detailed route 21959 to 0 markers in 12 passes (10657 s on 8 threads); ECO 15 hold buffers 305-8-7-1-1-0; SIGNOFF PASS (28 checks)
route-20,30634e2,bnc_top,grt,-0.0940,,+0.0012,177,,,,first round: slew repair 645 buffers; setup repair -196.8 to -78.2 ps; hold repair 333 buffers (10 ps; 45 ps into the banks' pins) to +10.0 ps; -94.0 ps and +1.2 ps after the incremental route's end; second round stopped by GRT-0229 (edge usage 65535) in its setup repair after 4084 s; no database written; the two starts before with a 45 ps hold margin on every endpoint (14818 endpoints) were stopped in their hold repair
route-20,9f3ae41,bnc_top,grt,-0.0799,-15.1450,+0.0098,177,,,,second round without removing rebuffer chains: setup repair 1726 endpoints to -72.3 ps on the estimate; 9 hold buffers; -79.9 ps SS +147.9 ps FF; hold +11.0/+9.8 ps; worst ret3_ready into ret3_data enables; 5439 s on 4 threads
route-20,ebee739,bnc_top,route,-0.0799,-15.1450,+0.0098,,9,,,24 passes on 12 threads in 13091 s (a first start ended by the session's stop in pass 3 had the same first three passes): 54480 17576 14088 1715 379 144 81 69 69 44 42 42 31 31 19 19 17 18 18 17 15 15 10 9; 8 at the notch's left edge (4 spacing to its obstruction on M2 and M4; 4 shorts on M2 and M3) and 1 M6 short with bank 0's obstruction
route-20,9966da2,bnc_top,eco,-0.1198,-24.3727,-0.0010,,9,,,first swap ECO with the resizer's vt_swap setup repair under the global router's incremental mode: its repair took the wires of about 560 nets; finishing then read hold -23.1 ps at FF on unannotated nets; its sign-off was stopped; not taken on
route-20a,46d3fc5,bnc_top,final,-0.1198,-24.2867,-0.0010,,9,69675,90519,ECO by threshold-voltage swaps only on extracted wires (before: setup -119.8 ps SS; hold -4.5 ps SS and -10.2 ps FF; 85 slew pins): 772 cells faster for setup (318 of 533 endpoints left below 0) and 55 slower for hold; 71422 routed nets before and after; hold +19.4 ps SS and -1.0 ps FF (a scan path of slowest-flavour hold buffers); worst setup ret3_ready into ret3_data enables, every cell SLVT; 85 slew pins
