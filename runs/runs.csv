date,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
2026-12-23,fre_lane,8ac2fbe,synthesis,,,,,,,18019,TW_BITS 11 (run 001)
2026-12-23,fre_lane,8ac2fbe,synthesis,,,,,,,18397,TW_BITS 12 (run 001)
2026-12-23,fre_lane,8ac2fbe,synthesis,,,,,,,18861,TW_BITS 13 (run 001)
2026-12-23,fre_lane,8ac2fbe,synthesis,,,,,,,19840,TW_BITS 14 (run 001)
2026-12-23,fre_combine,fb8a89d,synthesis,,,,,,,15318,TW_BITS 11 (run 001)
2026-12-23,fre_combine,fb8a89d,synthesis,,,,,,,15805,TW_BITS 12 (run 001)
2026-12-23,fre_combine,fb8a89d,synthesis,,,,,,,15918,TW_BITS 13 (run 001)
2026-12-23,fre_combine,fb8a89d,synthesis,,,,,,,16670,TW_BITS 14 (run 001)
2026-12-23,fre_top,fb8a89d,synthesis,,,,,,,10930,own cells at TW_BITS 12 (run 001)
2026-12-23,fre_lane,38e2155,placement,17.5,0.0,26.2,0.099,18,3290.6,22384,TW_BITS 14 with scan and clock gates at SS; pin channels clear; 18 slew violations (run 002)
2026-12-23,fre_combine,38e2155,placement,57.1,0.0,27.9,0.100,0,2830.4,18086,TW_BITS 14 with scan and clock gates at SS; pin channels clear (run 003)
2026-12-23,fre_lane,uncommitted,placement,-32.4,-1008.3,26.2,0.099,4,,,strip of 2.16 um left open in the pin channels during repair; one logic cell in a channel (run 004)
2026-12-23,fre_lane,uncommitted,placement,17.5,0.0,26.2,0.099,0,3293.1,22394,second design repair after setup repair (run 004)
2026-12-23,fre_top,uncommitted,placement,-266.9,-1593.1,30.7,,0,,,first top placement with the partitions' placed views; scan_en unreachable and repair stopped early (run 005)
2026-12-23,fre_top,uncommitted,placement,-259.3,-637.0,30.6,0.0995,0,2807.5,15778,reachable ends closed; only scan_en into four partitions misses; functional mode +75.0 (run 005)
2026-12-23,fre_top,uncommitted,placement,-29.8,-29.8,30.6,,0,,,partitions rebuilt with scan_en at 533 ps outside in copies of their constraints (lane -6.9 and combine -9.9 then) (run 006)
2026-12-23,fre_top,uncommitted,placement,-253.8,-577.1,30.4,0.0987,0,2828.9,16026,newer top RTL; high effort in the placement stage; only scan_en misses; functional mode +31.4 (run 005)
2026-12-23,fre_lane,d709648,signoff,7.7,0.0,12.9,,0,3447.6,23980,routed; SIGNOFF PASS; drop 0.31% (run 009)
2026-12-23,fre_combine,d709648,signoff,23.1,0.0,14.2,,0,2978.8,19534,routed; SIGNOFF PASS; drop 0.32% (run 009)
2026-12-23,fre_top,uncommitted,route,31.4,0.0,14.5,,0,,,first route on the partitions of d824a4a; flow extraction (run 008)
2026-12-23,fre_top,dc7107a,route,,,,123 edges,1264,,,second route on the partitions of 41c3c25; ECO extraction stops (run 008)
2026-12-23,fre_top,0a27640,route,22.4,0.0,10.6,66 edges,0,,,density 0.45; routes clean; flat SS setup -10.3 ps in lanes; FF hold -7.7 ps (run 008)
2026-12-23,fre_lane,2203381,route,6.4,0.0,14.3,,0,3448.5,23920,setup repair with scan_en at 0; sign-off +14.6 / +12.8 ps; drop 0.33% (run 010)
2026-12-23,fre_combine,2203381,route,9.9,0.0,13.3,,0,2980.7,19540,setup repair with scan_en at 0; sign-off +16.8 / +13.0 ps; drop 0.32% (run 010)
2026-12-23,fre_top,fe662b1,signoff,,,,,0,,,first whole sign-off run: structure (byte address bits) and ir (2.84% VDD) fail (run 010)
2026-12-23,fre_top,uncommitted,route,31.1,0.0,12.0,,0,,25199,flow of fe662b1 with the delay cells freed for hold repair (as 2beb447); 9098 hold buffers (18.3%) (run 010)
2026-12-23,fre_top,8d3f33a,route,21.9,0.0,13.9,27 edges,0,,24866,2 um M8/M9 grid and channel M7 pair; late core gates moved; 9032 hold buffers (18.2%); flat setup +9.9 ps (run 010)
2026-12-24,fre_lane,aff3a47,signoff,14.6,0.0,12.8,,0,3448.5,23920,clean checkout; SIGNOFF PASS; drop 0.33% with the top's denser M7 feeding it (run 011)
2026-12-24,fre_combine,aff3a47,signoff,16.8,0.0,13.0,,0,2980.7,19540,clean checkout; SIGNOFF PASS; drop 0.33% (run 011)
2026-12-24,fre_top,uncommitted,route,-4.4,-5.6,12.2,,0,,,new grid (M7 5.4 um over the partitions, M8 6.0 um, M9 10.8 um); set gates 315 um from their port (run 011)
2026-12-24,fre_top,aff3a47,route,14.1,0.0,12.9,,0,,,port-driven gates held by their pins; flat insertion 612.9 ps, skew 123.8 ps; dropped (run 011)
2026-12-24,fre_top,b567062,route,10.3,0.0,3.6,,0,3452.8,24664,gate moves held by enable slack; 8593 hold buffers; flat insertion 585.0 ps, skew 114.7 ps (run 011)
2026-12-24,fre_top,2496d05,route,15.7,0.0,12.7,,0,,,west-strip M7 pair and 256 ps slew bound; flat insertion 596.7 ps and 65 ports short (run 012a)
2026-12-24,fre_top,c2be733,route,-8.0,-8.0,14.6,,0,,,budget views; every func port within budget; set gate enable -6.3 ps flat and insertion 598.1 ps (run 012b)
2026-12-24,fre_top,a1d0845,signoff,1.5,0.0,10.0,,0,3589.4,25204,per-lane set gates and scan_en bound; flat passes; sign-off fails only the die-area goal (run 012c)
2026-12-24,fre_top,33bd247,route,-11.8,-11.8,14.7,,0,,,die one site narrower (420.336 um); sign-off setup -24.1 ps at a set gate's enable; dropped (run 013)
2026-12-24,fre_top,1b018d4,route,11.3,0.0,12.7,,0,3589.4,25204,layout 012c rebuilt (same DEF as run 012); top scan shift passes 64 of 64 chains (run 013)
2026-12-24,fre_top,4f29c44,route,0.1,0.0,11.9,62,0,3690.6,26981,set gates beside their ports and die 420.336 um; sign-off slack clocks electrical pass; flat insertion 606.4 ps and FF skew 112.0 ps (run 014a)
2026-12-24,fre_top,2dc7c3c,route,13.2,0.0,13.5,137,0,,,setup repair before the gated branches move; flat FF skew 101.4 ps (run 014c)
2026-12-24,fre_top,37d9daf,route,8.9,0.0,13.4,135,0,3655.4,26542,spine and rib nets spaced; flat passes; sign-off slew 350.6 ps at u_lane1/in_data[36] (run 014b)
2026-12-24,fre_top,06c2769,signoff,26.6,0.0,2.2,135,0,3655.6,26543,limits stage; whole run SIGNOFF FAIL on electrical alone (slew 346.1 ps at load_slew24562/A); die-area goal met; own scripts pass (run 014d)
2026-12-24,fre_top,707c07f,route,22.1,0.0,5.9,135,0,,,limits stage at 224 ps; sign-off electrical fails on the same net (346.1 ps); reverted in d42c1f8 (run 014e)
2026-12-24,fre_top,979cd63,signoff,26.6,0.0,2.2,135,0,3655.6,26543,limits stage mends the test_mode tree (net10515 HB1xp67 to BUFx2); whole run SIGNOFF PASS 28 checks; own scripts pass (run 015a)
2026-12-25,fre_top,a714db9,signoff,26.6,0.0,2.2,135,0,3655.6,26543,one make signoff from an empty build/: SIGNOFF PASS lane 27 combine 27 top 28; release runs 28/28/29; own scripts pass; GDS without time stamps (run 016)
2026-12-25,fre_top,a714db9,route,35.1,0.0,12.5,104,0,,,release 1.3's top on the views at the design slew: 10498 hold buffers; flat timing as judged at the head fails (baseline 017base)
2026-12-25,fre_top,80421aa,route,5.1,0.0,15.3,13,0,,,chains by clock branch; divider off the chains; 6352 hold buffers; flat passes at SS and fails at TT/FF on lane 2 clock slew and one port hold (run 017j)
2026-12-25,fre_top,7456b14,route,20.0,0.0,15.4,4,0,,,lane design slew 100 ps at TT/FF; 6175 hold buffers; flat timing 6 of 6 (run 017l)
2026-12-25,fre_top,7456b14,signoff,29.5,0.0,11.0,4,0,3396.2,23068,whole run without --record: 29 passed; record fails (cell area 3396.2 against recorded 3655.6); hold at FF +11.0 ps both modes; port skew 23.0/24.8 ps (run 017l)
2026-12-25,fre_top,1ea3d1d,route,30.3,0.0,10.4,,0,3536.3,24084,three faults of the top mended; 6913 hold buffers 13.66% of its own cells (target now judged on its own cells: FAIL) (run 018, build of the working tree with that RTL)
2026-12-25,fre_top,ce4521a,route,19.5,0.0,12.5,,0,3351.5,21413,control loads' functional hold check one cycle back: 4678 hold buffers 9.30%; shift mode hold -17.3 ps at FF (run 018 trial)
2026-12-25,fre_top,04a98fd,route,19.5,0.0,12.5,152,0,3362.8,21592,shift-mode hold stage at 10 ps margin: 4857 hold buffers 9.60%; shift hold +10.1 ps at FF (run 018)
2026-12-25,fre_top,04a98fd,signoff,25.5,0.0,5.3,152,0,3362.8,21592,one make signoff from an empty build/: SIGNOFF PASS lane 28 combine 28 top 29; targets met; flat timing fails at TT/FF on lane 2 clock-port slew only; aims 18 of 25 (run 018)
2026-12-26,fre_top,21b2f7a,route,45.6,0.0,13.3,192,0,3325.7,21393,rib repeaters and slew-bounded rib drivers; design slews unchanged; root_lead 23; hold margin 12: 4669 hold buffers 9.40% (run 019)
2026-12-26,fre_top,21b2f7a,signoff,46.2,0.0,5.0,192,0,3325.7,21393,one make signoff from an empty build/ exited 0: SIGNOFF PASS lane 28 combine 28 top 29; targets met; flat timing PASS every corner and mode; aims 17 of 25 (run 019)
2026-12-26,fre_top,7b5c83f,signoff,16.2,0.0,6.8,,0,3339.2,20732,abstracts with the metal past the partitions' outlines in every top stage: SIGNOFF PASS lane 28 combine 28 top 29; metal gaps none; flat timing fails at SS (skew 107.4/111.2 ps; shift insertion 607.6 ps); not kept (run 020)
2026-12-26,fre_top,095a741,signoff,45.8,0.0,4.7,,0,3325.7,21393,top stages as release 1.5 then a stage that blocks the pieces as top blockages and reroutes 217 nets: SIGNOFF FAIL top (routing: 85 spacing items against the partitions' blockages); metal gaps none; flat timing PASS (run 020)
2026-12-26,fre_top,78bddc6,route,,,,,0,3325.7,21393,the pieces join the partitions' own blockages: router 93 violations before the reroute and 0 after; flat timing PASS; whole sign-off run not run (run 020)
2026-12-27,fre_combine,d83f5fb,route,10.3,0.0,38.3,,0,,,work tree: grid pads drawn 38 nm tall in the grid stage with blockages; routed anew; metal spacing no fault; flat timing fails at SS inside the combine (-27.5 ps) and a lane port's hold budget at FF (-7.3 ps); not kept (run 021)
2026-12-27,fre_top,16880d0,route,26.1,0.0,13.4,,0,3455.9,22421,work tree: pad stage after routing with the top laid out anew on the new views: top hold buffers 11.56% (target under 10%); flat skew 108.6 ps at FF; not kept (run 021)
2026-12-27,fre_lane,def491c,signoff,14.2,0.0,11.2,,0,3448.5,23920,pad stage (26839 pads; 418 nets rerouted): SIGNOFF PASS whole 28 and release 29; metal spacing no fault (run 021)
2026-12-27,fre_combine,def491c,signoff,16.8,0.0,12.8,,0,2980.7,19540,pad stage (7678 pads; 171 nets rerouted): SIGNOFF PASS whole 28 and release 29; metal spacing no fault (run 021)
2026-12-27,fre_top,def491c,signoff,,,,,,3325.7,21393,pad stage after the limits stage: whole run killed by the memory limit after an hour with electrical failed (2 pins over the slew limit); not kept (run 021)
2026-12-27,fre_top,09e3c0a,signoff,43.7,0.0,2.2,,0,3326.4,21395,the pad stage repairs limits after its reroute (380 nets; 2 slew pins repaired): SIGNOFF PASS top whole 29 and release 30; flat timing PASS every corner and mode; targets met (hold buffers 9.40%); metal spacing no fault at any level (run 021)
