level,stage,wns_ns,tns_ns,worst_hold_ns,overflow,drc,cell_area_um2,commit
esu_bank,place,-0.083,-1.388,,0,,3740,5e79442 (rtl/ not committed)
elorn_esu,place,0.068,0.000,,1893,,7362,5e79442 (rtl/ not committed)
esu_bank,place,-0.083,-1.388,-0.055,0,,3740,1acc163
elorn_esu,place,0.034,0.000,,0,,7409,6043257
esu_bank,place,-0.119,-11.282,-0.055,0,,3615,5dc189e (rtl/ modified)
esu_bank,place,-0.119,-10.971,-0.055,0,,3598,5dc189e (rtl/ modified)
elorn_esu,place,0.012,0.000,-0.003,0,,7389,5dc189e (rtl/ modified)
esu_bank,place,-0.136,-13.996,-0.055,0,,3722,5146697 (rtl/ modified)
elorn_esu,place,0.049,0.000,-0.003,0,,7388,5146697 (rtl/ modified)
esu_bank,place,-0.013,-0.216,-0.044,,,3705,cf7f595
esu_bank,place,-0.0075,-0.013,-0.037,,,3948,ebae428
elorn_esu,place,0.0305,0.000,,,,8045,205b06c
esu_bank,route,-0.022,-0.498,,0,0,,48b19b5
esu_bank,route,-0.0005,-0.0005,0.0126,0,0,4583,ad63ce5
elorn_esu,route,-0.052,-0.266,-0.331,0,,,48b19b5 (signed off with the views of ad63ce5 and c0b8f23 constraints)
esu_bank,route,0.0066,0.000,0.0158,0,0,4436,a68f9f2 (run B10; SIGNOFF PASS)
elorn_esu,route,-0.0388,-0.446,-0.0115,0,0,9302,00bf39c (run A6 with B10 views; finish of dfc3128)
elorn_esu,cts,,,,,,,acc2ded (trial A7 to the tree; estimate: bank pins within 6 ps)
elorn_esu,grt,0.0001,0.000,,0,,,acc2ded (trial A7; flow's estimate after repair)
esu_bank,route,0.0090,0.000,0.0167,0,0,4436,4f321dc (clean rebuild C1; routed database identical to B10; sign-off failed on routing/drc/lvs after the ECO step wrote it back, fixed in de48db6)
elorn_esu,route,-0.0535,-2.253,-0.0001,0,0,,4f321dc (clean rebuild C1; ECO stopped at RSZ-0074; finish run by hand)
esu_bank,route,0.0090,0.000,0.0167,0,0,4436,90ea0a6 (clean rebuild C2; routed database identical to B10; ECO copied it; SIGNOFF PASS, also --release)
elorn_esu,cts,,,,,,,90ea0a6 (clean rebuild C2; estimate: bank pins within 4 ps, groups within 12 ps; 10492 hold buffers)
elorn_esu,grt,,,,0,,,90ea0a6 (clean rebuild C2; no overflow, demand 1143357)
elorn_esu,route,-0.0496,,-0.0084,0,0,,90ea0a6 (clean rebuild C2; before the ECO step, its extraction and the flow's constraints; 8 slew misses)
elorn_esu,place,,,,,,,f1670ca (trial C3 to placement on C2's bank views; new scan planner: 1 top hop over 30 um, 34.9 um)
elorn_esu,eco,-0.1798,,0.0027,0,0,,90ea0a6 (clean rebuild C2; ECO step's result, extracted: 143 cells changed, every net routed again; set aside)
elorn_esu,finish,-0.0496,-1.715,-0.0084,0,0,9416,90ea0a6 (clean rebuild C2; finished from the routed database before the ECO step; SIGNOFF OPEN on slack and electrical)
elorn_esu,cts,,,,,,,12cd3d5 (trial C3 on f1670ca's placement; 3807 hold buffers; register groups west/column0/column1)
elorn_esu,grt,,,,0,,,12cd3d5 (trial C3; no overflow; 486 hold buffers in its repair)
elorn_esu,route,-0.0138,,0.0075,0,0,,12cd3d5 (trial C3; the ECO step's extraction and the flow's constraints; 5 slew misses)
elorn_esu,eco,,,,,,,ffc60c8 (trial C3; stopped with a Tcl error after its repair because the script was edited while it ran; no database; its own timing read -32.3 ps after a trunk stage)
elorn_esu,finish,-0.0138,-0.0696,0.0027,0,0,9247,12cd3d5 (trial C3; finished from the routed database without an ECO step; SIGNOFF FAIL on record; open slack and electrical)
esu_bank,route,0.0090,0.000,0.0167,0,0,4436,b5bdaee (clean rebuild C4; routed database identical to B10 and C2; ECO found nothing to repair)
elorn_esu,route,-0.0138,,0.0075,0,0,,b5bdaee (clean rebuild C4; routed database identical to trial C3's; the ECO step's extraction and the flow's constraints)
elorn_esu,eco,0.0012,,0.0066,0,0,,e676b84 (clean rebuild C4; the ECO step's own extraction with scan_en low; 37 cells changed, every net routed again; 1 slew miss of 323.2 ps)
elorn_esu,finish,0.0012,0.000,0.0004,0,0,9248,9c7e5bf (clean rebuild C4; from the ECO step's database; sign-off setup and hold pass in every mode; SIGNOFF FAIL on the stale pending row for slack; open electrical, 1 pin at 323.2 ps)
esu_bank,eco,0.0090,,0.0167,0,0,,28884b6 (run C5 on a copy of C4's build folder; the ECO step at the current script, nothing to repair; bank unchanged, 6_final.odb and views equal to C4's)
elorn_esu,eco_resize,0.0012,,0.0066,0,,,28884b6 (run C5, first start; sent the top back to placement through rewritten bank views of equal content; stopped, folder restored from C4's)
elorn_esu,eco_resize,0.0012,,0.0066,0,30,,28884b6 (run C5, second start; 5 cells changed, 10 nets unrouted; detailed routing stopped at DRT-1231 after 30 markers; stage failed)
elorn_esu,eco_resize,0.0012,,0.0066,0,54,,2af8373 (run C5, third start; 588 nets unrouted; DRT-1231 again after 54 markers; input kept, status 3)
elorn_esu,eco_resize,0.0012,,0.0066,0,0,,e6c4b50 (run C5; one driver RVT to LVT, no routing; 0 slew misses on its own extraction)
elorn_esu,eco_resize,0.0012,,0.0066,0,,,e39857a (run C6 on a copy of C5's build folder, first start; 10 ps setup margin by threshold swaps and 10 ps more input hold; 3255 nets unrouted around 24 changed cells of which 20 only changed threshold; stopped by hand)
elorn_esu,eco_resize,0.0012,,0.0066,0,41,,9b15356 (run C6, second start; 432 nets unrouted around the 4 new cells; DRT-1231 on second_lanes[412] SI after 41 markers; its cell's 4 nets unrouted; DRT-1231 again on lane_significand[370] D after 80 markers; stopped by hand)
elorn_esu,eco_resize,0.0028,,0.0072,0,0,,5c6c8fc (run C6; 4 hold buffers and 20 threshold swaps, all 73835 nets routed again from their guides in 83 min, 18 threshold swaps after routing; 0 markers, 0 slew misses; flat setup -3.5 ps at SS on bank 2's lockup latch to mem_context[11] SI, flat hold +5.4 / +7.2 / +4.6 ps at FF)
elorn_esu,finish,0.0028,0.000,0.0072,0,0,9248,5c6c8fc (run C6; sign-off SIGNOFF PASS 30 after the bank's own sign-off; flat hold passes, flat setup -3.5 ps)
esu_bank,finish,0.0066,,0.0158,0,0,4436,247fecc (run D1, clean rebuild on a new machine; 5_2_route byte-identical to C4; ECO nothing to repair; GDS dates cleared; sign-off SIGNOFF PASS 29)
esu_bank,route,,,,0,2,,4a22074 (trial B1 on D1's placement: bank tree of SLVT buffers with the gates on the pin; 2 M5 spacing markers at the clk pin; stopped after routing)
esu_bank,cts,0.0300,,0.0200,,,,4678f74 (trial with one pin buffer; latest sink 171.6 ps at SS at the tree, skew 26.4, hold buffers 3367; placement estimates; not routed)
elorn_esu,cts,0.0000,,,,,,01f4003 (trial T1 on B1's views: SLVT trunk and padding stage at the tap; flat at the tree with the pin-buffered bank 412.0 to 546.2 ps at SS, skew 134.2; placement estimates; not routed)
esu_bank,finish,0.0253,,0.0111,0,0,4354,c823150 (trial B4 on D1's placement: new bank tree, pin buffer at the loads' middle, no spacing rule on the pin's net; 0 markers; sign-off SIGNOFF PASS 29)
esu_bank,finish,0.0253,,0.0111,0,0,4354,13fc037 (run D2, clean rebuild; 5_2_route byte-identical to B4; ECO nothing to repair; sign-off SIGNOFF PASS 29)
elorn_esu,cts,0.0055,,0.0445,,,,13fc037 (run D2 at the tree; flat func with placement estimates and the routed bank: insertion 465.6 to 542.7 ps at SS, skew 77.1 SS / 70.0 TT)
elorn_esu,finish,0.0080,,0.0047,0,0,9285,13fc037 (run D2, clean rebuild with the new bank tree and SLVT trunk; both ECO rounds routed all nets from the guides; sign-off SIGNOFF FAIL on clocks (port_skew, one port register, 64.0 ps against 47.2); flat insertion 435.4 to 582.5 ps SS, skew 147.1, flat setup -22.8)
esu_bank,finish,0.0253,,0.0111,0,0,4354,720f53b (run D3 on D2's build folder; ECO nothing to repair; GDS equal to D2's; sign-off SIGNOFF PASS 29; --release SIGNOFF PASS 29)
elorn_esu,finish,0.0131,,0.0040,0,0,9199,720f53b (run D3 on D2's build folder: ECO rounds redone with the register group trim (west +5 stages, column 0 +1); --release SIGNOFF PASS 30; flat insertion 492.5 to 578.4 ps SS, skew 85.9 SS / 69.7 TT / 62.7 FF, flat setup +13.1, hold +4.0; own checks pass)
esu_bank,finish,0.0253,,0.0111,0,0,4354,6e0bea1 (run D4, clean rebuild at 14 threads; byte-identical to D2; --release SIGNOFF PASS 29; top sign-off lost with the machine)
esu_bank,finish,0.0101,,0.0141,0,0,4351,8cb46c7 (run E1, clean rebuild with the BIST control mends and scan_en timed in capture; ECO nothing to repair; sign-off --record SIGNOFF PASS 28)
esu_bank,finish,0.0101,,0.0141,0,0,4351,2d1eecd (run E2, clean rebuild of E1's inputs at 13 threads; same figures as E1; sign-off SIGNOFF PASS 29, record passes; --release SIGNOFF PASS 29)
elorn_esu,finish,-0.3217,-2.017,0.0100,0,0,9191,2d1eecd (run E2, clean rebuild at 13 threads; func setup +0.0100 at SS; the miss is capture at SS on scan_en into the TAP falling-edge flops; sign-off SIGNOFF FAIL on crossings and slack; routed scan hops over 30 um: 5 in chains 0 9 14)
esu_bank,finish,0.0101,,0.0141,0,0,4351,f5f8527 (run E5, clean rebuild of the layout inputs of ec91172 at 13 threads; same figures as E1 and E2; --release SIGNOFF PASS 29)
esu_bank,finish,0.0101,,0.0141,0,0,4351,86c2d3d (run E6, clean rebuild of the layout inputs of ec91172 at 13 threads; byte-identical to E5; --release SIGNOFF PASS 29)
