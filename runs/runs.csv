run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit
stub-1,bvct_trk,place,,,-0.538,0,,253112,e0a6124+wt
stub-1,bvct_top,place,-0.203,,-0.158,0,,90856,e0a6124+wt
trk-place-1,bvct_trk,place,0.891,0.000,-0.438,0,,283669,e0a6124+wt
top-place-1,bvct_top,place,1.02,0.000,-0.023,0,,202986,e0a6124+wt
trk-place-2,bvct_trk,route trial,,,-0.467,0,0,279269,e0a6124+wt
trk-place-3,bvct_trk,place,0.988,0.000,-0.436,0,0,288784,93fd9ca+wt
top-place-2,bvct_top,place,0.907,0.000,0.031,0,0,204425,93fd9ca+wt
check-bad-1,bvct_trk,place,,,,,,,93fd9ca+wt
trk-route-1,bvct_trk,global route,1.506,0.000,0.100,1,,303644,00859f9+wt
trk-route-2,bvct_trk,sign-off,1.618,0.000,0.078,0,0,304255,00859f9+wt
trk-route-3,bvct_trk,sign-off,1.393,0.000,0.086,0,0,299472,00859f9+wt
trk-eco-1,bvct_trk,eco trial,1.306,0.000,0.087,0,0,300024,00859f9+wt
trk-route-4,bvct_trk,sign-off,1.640,0.000,0.087,0,0,300133,00859f9+wt
check-bad-2,bvct_trk,final,,,,,,,00859f9+wt
top-cts-1,bvct_top,cts,,,,,,,47faa27+wt
top-cts-2,bvct_top,cts,,,0.100,,,204078,47faa27+wt
top-route-1,bvct_top,route global,,,0.100,2,,,47faa27+wt
top-cts-3,bvct_top,cts,1.565,0.000,0.100,,,205161,47faa27+wt
top-route-2,bvct_top,route,,,0.096,0,0,211831,dbdda79+wt
top-eco-1,bvct_top,eco,,,0.095,0,0,211831,dbdda79+wt
top-signoff-1,bvct_top,sign-off,1.608,0.000,-0.547,0,0,211830,dbdda79+wt
top-signoff-2,bvct_top,sign-off routed views,1.608,0.000,0.095,0,0,211830,dbdda79+wt
check-bad-3,bvct_top,final,,,,,,,dbdda79+wt
own-checks-1,bvct_top,flat,1.639,0.000,0.004,,,,d938c0f+wt
check-bad-4,bvct_top,final,,,,,,,d938c0f+wt
trk-signoff-1,bvct_trk,sign-off,1.640,0.000,0.087,0,0,300133,58d236e
top-signoff-3,bvct_top,sign-off,1.756,0.000,0.078,0,0,217895,c8cc67a+wt
top-signoff-4,bvct_top,sign-off,1.756,0.000,0.078,0,0,217909,80297b4
own-checks-2,bvct_top,flat,1.639,0.000,0.004,,,,80297b4
top-place-3,bvct_top,place,1.023,0.000,0.054,0,,217909,0d333bf
clean-signoff-1,both,sign-off,1.640,0.000,0.078,0,0,,3893c62
top-flat-hold-1,bvct_top,flat,1.639,0.000,0.078,,,,ad34e2f+wt
kit-fit-1,both,measure,,,,,,,26d08c7
trk-route-5,bvct_trk,final,0.947,0.000,0.088,0,0,300830,26d08c7
top-cts-4,bvct_top,cts,,,,,,,26d08c7
top-route-3,bvct_top,route global,1.729,0.000,0.100,1,,,26d08c7+wt
top-route-4,bvct_top,final,1.686,0.000,0.087,0,0,220230,dfd0081
top-mutants-1,bvct_top,bench,,,,,,,12787fb
trk-signoff-2,bvct_trk,sign-off,0.947,0.000,0.088,0,0,300826,1f35b0f
top-signoff-5,bvct_top,sign-off,1.686,0.000,0.087,0,0,220228,1f35b0f
own-checks-3,bvct_top,flat,0.947,0.000,0.087,,,,1f35b0f
release-1,bvct_trk,release,0.947,0.000,0.088,0,0,300826,b26f7b2
release-1,bvct_top,release,1.686,0.000,0.087,0,0,220228,b26f7b2
eco-top-1,bvct_top,eco,-1.226,,0.085,0,0,,817287c+wt
eco-top-2,bvct_top,eco,0.264,0.000,0.085,0,0,,817287c+wt
eco-top-3,bvct_top,eco,0.783,0.000,0.085,0,0,,2d7d3c8
eco-signoff-1,bvct_top,sign-off,0.831,0.000,0.087,0,0,221223,e76526b
own-checks-4,bvct_top,flat,0.875,0.000,0.086,,,,56e21ad
release-2,bvct_trk,release,0.947,0.000,0.088,0,0,300826,723bcf6
release-2,bvct_top,release,1.686,0.000,0.087,0,0,220228,723bcf6
release-2,bvct_top,release-eco,0.831,0.000,0.087,0,0,221223,723bcf6
spares-1,bvct_trk,sign-off,0.971,0.000,0.087,0,0,305667,3bef2b8+wt
spares-1,bvct_top,sign-off,1.627,0.000,0.082,0,0,,3bef2b8+wt
check-bad-5,both,final,,,,,,,d9b5474
top-cts-5,bvct_top,cts,,,,,,,054b64f
trk-signoff-3,bvct_trk,sign-off,0.971,0.000,0.087,0,0,305667,bbd238c
top-signoff-6,bvct_top,sign-off,1.632,0.000,0.060,0,0,227150,91fcef6
own-checks-5,both,flat,0.971,0.000,0.060,,,,91fcef6
release-3,bvct_trk,release,0.971,0.000,0.087,0,0,305667,e76f3d3
release-3,bvct_top,release,1.632,0.000,0.060,0,0,227150,e76f3d3
eco-top-4,bvct_top,eco,1.633,0.000,0.072,0,0,227150,02cbf6a
eco-signoff-2,bvct_top,signoff,1.632,0.000,0.054,0,0,227150,95e0f83
own-checks-6,both,flat,0.971,0.000,0.054,,,,95e0f83
release-4,bvct_trk,release,0.971,0.000,0.087,0,0,305667,52bb152
release-4,bvct_top,release,1.632,0.000,0.054,0,0,227150,52bb152
speed-place-1,bvct_trk,place,0.477,0.000,,0,,,3f40883+wt
speed-place-1,bvct_top,place,0.581,0.000,,0,,,3f40883+wt
spare-leaves-1,bvct_trk,cts,,,,,,,35674d9
top-cts-6,bvct_top,route,0.365,0.000,0.088,0,0,,24794e1+wt
grade-signoff-1,bvct_trk,sign-off 120 MHz,1.276,0.000,0.093,0,0,308729,891ce6c
grade-signoff-1,bvct_trk,sign-off 140 MHz,0.423,0.000,0.093,0,0,308729,891ce6c
grade-signoff-1,bvct_top,sign-off 120 MHz,1.558,0.000,0.082,0,0,235879,891ce6c
grade-signoff-1,bvct_top,sign-off 140 MHz,0.367,0.000,0.082,0,0,235879,fd38f49
own-checks-7,both,flat 140 MHz,0.366,0.000,0.082,,,,5470252
release-5,bvct_trk,release 120 MHz,1.276,0.000,0.093,0,0,308729,fd38f49
release-5,bvct_trk,release 140 MHz,0.423,0.000,0.093,0,0,308729,fd38f49
release-5,bvct_top,release 120 MHz,1.558,0.000,0.082,0,0,235879,fd38f49
release-5,bvct_top,release 140 MHz,0.367,0.000,0.082,0,0,235879,fd38f49
trk-recover-1,bvct_trk,recover 140 MHz,0.224,0.000,0.097,,0,307749,78a1928+wt
trk-recover-1,bvct_top,recover 140 MHz,0.311,0.000,0.082,,,234433,78a1928+wt
release-6,bvct_trk,release 140 MHz,0.177,0.000,0.095,0,0,315920,2157c6f
release-6,bvct_top,release 120 MHz,1.572,0.000,0.097,0,0,237908,2157c6f
release-6,bvct_top,release 140 MHz,0.381,0.000,0.097,0,0,237908,2157c6f
clock-skew-1,bvct_top,eco 140 MHz,0.531,0.000,0.083,,,,7821cb5+wt
grade-signoff-3,bvct_trk,sign-off 120 MHz,0.772,0.000,0.081,0,0,315023,8156520
grade-signoff-3,bvct_trk,sign-off 140 MHz,0.232,0.000,0.081,0,0,315023,8156520
grade-signoff-3,bvct_top,sign-off 120 MHz,1.472,0.000,0.082,0,0,237637,8156520
grade-signoff-3,bvct_top,sign-off 140 MHz,0.281,0.000,0.082,0,0,237637,8156520
own-checks-9,both,flat 140 MHz,0.231,0.000,0.081,,,,8156520
release-7,bvct_trk,release 120 MHz,0.772,0.000,0.081,0,0,315023,2763b57
release-7,bvct_trk,release 140 MHz,0.232,0.000,0.081,0,0,315023,2763b57
release-7,bvct_top,release 120 MHz,1.472,0.000,0.082,0,0,237637,2763b57
release-7,bvct_top,release 140 MHz,0.281,0.000,0.082,0,0,237637,2763b57
eco-top-5,bvct_top,metal-only change 140 MHz,0.062,0.000,0.074,0,0,237637,c6d374d
eco-signoff-3,bvct_top,sign-off of the change 120 MHz,1.307,0.000,0.081,0,0,237637,79f5237
eco-signoff-3,bvct_top,sign-off of the change 140 MHz,0.116,0.000,0.081,0,0,237637,79f5237
own-checks-10,both,flat 140 MHz of the change,0.117,0.000,0.081,,,,79f5237
release-8,bvct_trk,release 120 MHz,0.772,0.000,0.081,0,0,315023,79f5237
release-8,bvct_trk,release 140 MHz,0.232,0.000,0.081,0,0,315023,79f5237
release-8,bvct_top,release 3.3 120 MHz,1.307,0.000,0.081,0,0,237637,79f5237
release-8,bvct_top,release 3.3 140 MHz,0.116,0.000,0.081,0,0,237637,79f5237
eco-top-6,bvct_top,metal-only change routed clear 140 MHz,0.132,0.000,0.074,0,0,237637,47c5be9
eco-signoff-4,bvct_top,sign-off of the change 120 MHz,1.420,0.000,0.081,0,0,237637,47c5be9
eco-signoff-4,bvct_top,sign-off of the change 140 MHz,0.229,0.000,0.081,0,0,237637,47c5be9
own-checks-11,both,flat 140 MHz of the change,0.228,0.000,0.081,,,,47c5be9
release-9,bvct_trk,release 120 MHz,0.772,0.000,0.081,0,0,315023,47c5be9
release-9,bvct_trk,release 140 MHz,0.232,0.000,0.081,0,0,315023,47c5be9
release-9,bvct_top,release 3.3 120 MHz,1.420,0.000,0.081,0,0,237637,47c5be9
release-9,bvct_top,release 3.3 140 MHz,0.229,0.000,0.081,0,0,237637,47c5be9
wrap-bench-1,bvct_top,bench,,,,,,,0167fac+wt
wrap-top-1,bvct_top,place,-0.189,-11.562,0.019,0,,239005,09f1bd0
wrap-top-1,bvct_top,route 140 MHz,0.475,0.000,0.080,0,0,239005,09f1bd0
wrap-top-1,bvct_top,recover 140 MHz,0.135,0.000,0.082,0,0,239005,09f1bd0
wrap-signoff-1,bvct_trk,sign-off 120 MHz,0.772,0.000,0.081,0,0,315023,09f1bd0
wrap-signoff-1,bvct_trk,sign-off 140 MHz,0.232,0.000,0.081,0,0,315023,09f1bd0
wrap-signoff-1,bvct_top,sign-off 120 MHz,1.253,0.000,0.063,0,0,239005,09f1bd0
wrap-signoff-1,bvct_top,sign-off 140 MHz,0.258,0.000,0.063,0,0,239005,09f1bd0
release-10,bvct_trk,release 120 MHz,0.772,0.000,0.081,0,0,315023,e82b611
release-10,bvct_trk,release 140 MHz,0.232,0.000,0.081,0,0,315023,e82b611
release-10,bvct_top,release 3.4 120 MHz,1.253,0.000,0.063,0,0,239005,e82b611
release-10,bvct_top,release 3.4 140 MHz,0.258,0.000,0.063,0,0,239005,e82b611
