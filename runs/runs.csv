stage,level,wns_ps,tns_ps,hold_ps,overflow,drc_count,area_um2,cells,commit
synth,rr_tile,14.2,0.0,,,,3465.58,22778,299e099-dirty
synth,rr_core,-164.2,-5689.9,,,,4521.84,22885,299e099-dirty
place,rr_tile,43.7,0.0,,,,3953.1,23374,dabb0b6-dirty
cts,rr_tile,22.1,0.0,10.0,,,,,dabb0b6-dirty
route,rr_tile,19.3,0.0,7.2,0,0,,,dabb0b6-dirty
final,rr_tile,19.3,0.0,10.6,0,0,4235.4,26206,dabb0b6-dirty
