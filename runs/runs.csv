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
final,rr_core,-11.2,-11.2,12.2,,0,113799.4,49464,4b8e9a0-dirty
final,rr_core,-179.3,-4253.1,9.6,,,,,4b8e9a0-dirty
synth,rr_core,-104.1,-3403.2,,,,4521.56,22852,c3c3a08
place,rr_core,-81.5,-686.6,,,,,39510,c3c3a08-dirty
final,rr_core,-88.3,-2143.0,12.7,,2,114232.8,54863,c3c3a08-dirty
place,rr_core,-81.8,-560.9,,,,,39351,3aace30
cts,rr_core,-153.2,,1.3,,,,,3aace30
route,rr_core,-56.0,,10.0,1,0,,,3aace30
final,rr_core,-55.5,-486.4,12.9,1,0,113995.1,53416,3aace30
place,rr_core,50.5,0.0,,,,,39745,7cce681
final,rr_core,-56.9,-1172.7,10.2,,0,114102.8,51918,7cce681
final,rr_core,12.9,0.0,10.1,,0,113858.0,48719,4443cf5
final,rr_core,10.5,0.0,10.1,,0,113960.0,49997,d586a00
cts,rr_core,11.4,,10.0,,,,,b99a10b
route,rr_core,-0.8,,1.1,0,0,,,b99a10b
final,rr_core,3.9,0.0,10.1,0,0,113924.2,49719,b99a10b
final,rr_core,3.9,0.0,10.1,0,0,113924.2,49719,7113657
place,rr_tile,40.8,0.0,,,,,23392,65537ee
final,rr_tile,28.0,0.0,10.0,1,0,4185.4,25891,65537ee
place,rr_core,0.3,0.0,,,,,39371,65537ee
route,rr_core,8.3,,9.1,6,0,,,65537ee
final,rr_core,8.3,0.0,10.2,6,0,105029.7,44903,65537ee
eco_route,rr_core,-166.6,,10.2,,0,,,279bff8
eco_repair,rr_core,3.7,0.0,10.2,,0,,,279bff8
eco_final,rr_core,3.7,0.0,10.2,,0,105051.6,45094,279bff8
spare_route,rr_tile,,,,,0,,,0b56963
spare_final,rr_tile,28.0,0.0,10.0,,0,4185.4,25891,0b56963
spare_route,rr_core,,,,,0,,,0b56963
spare_final,rr_core,3.7,0.0,10.2,,0,105051.6,45094,0b56963
stall_route,rr_core,,,,,0,,,fae5524
stall_final,rr_core,-5.1,-5.1,10.2,,0,105051.6,45094,fae5524
stall_route,rr_core,,,,,0,,,9e9478d
stall_final,rr_core,-5.1,-5.1,10.2,,0,105051.6,45094,9e9478d
