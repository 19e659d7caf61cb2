run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
place-1,8d0b1ca,bnc_bank,place,+0.0545,0,,,,47305,,first bank RTL with per-register enable checks; ENTRIES 16
place-2,79ede67,bnc_bank,place,+0.1400,0,,,,36559,9704,ENTRIES 12; utilization 53.9%
place-2,79ede67,bnc_top,place,-0.0227,-0.1104,,,,43943,85201,L floorplan; notch 25.0%; 31.1% of the bounding box
place-3,1fa7f89,bnc_top,place,-0.0520,-0.5714,,,,43822,85207,wake flags from the lane registers; worst path m_axi_arready into the AR slot choice
route-1,8d48d2d,bnc_bank,grt,+0.0059,0,+0.0150,0,,,,scan 2x3588; CTS 7634 hold buffers; fast setup +230.0 ps; hold slow +23.9 ps
route-1,8d48d2d,bnc_bank,route,,,,,21384,,,detailed route stopped after iteration 0 (M2 eolKeepOut 5433, shorts 1681; M3 spacing 2048)
