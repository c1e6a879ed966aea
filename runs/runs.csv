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
