stage,level,wns_ps,tns_ps,hold_ps,overflow,drc_count,area_um2,cells,commit
synth,rr_tile,14.2,0.0,,,,3465.58,22778,b12195d-dirty
synth,rr_core,-109.8,-3226.4,,,,4527.98,22901,b12195d-dirty
place,rr_tile,43.7,0.0,,,,3953.1,23374,dabb0b6-dirty
cts,rr_tile,22.1,0.0,10.0,,,,,dabb0b6-dirty
route,rr_tile,19.3,0.0,7.2,0,0,,,dabb0b6-dirty
final,rr_tile,19.3,0.0,10.6,0,0,4235.4,26206,dabb0b6-dirty
place,rr_core,-58.4,-322.6,,,,,39109,b12195d-dirty
cts,rr_core,-147.4,-5950.5,4.8,,,,,b12195d-dirty
route,rr_core,-50.5,,4.8,0,0,,,b12195d-dirty
final,rr_core,-62.9,-374.4,10.5,0,0,114068.9,53683,b12195d-dirty
