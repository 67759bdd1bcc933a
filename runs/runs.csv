run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
tile-route-1,tile,place,10.2,0.0,11.6,,,3780.7,c13eee2
tile-route-1,tile,cts,3.8,0.0,-2.0,,,4047.8,52999cb
tile-route-1,tile,grt,4.2,0.0,4.6,0,,4100.2,52999cb
tile-route-1,tile,route,8.1,0.0,1.3,0,0,4100.2,781d4c7
tile-route-1,tile,eco,8.1,0.0,4.1,0,0,,781d4c7
tile-route-1,tile,final,-10.8,-29.8,4.1,0,0,,781d4c7
tile-route-2,tile,cts,3.8,0.0,-0.4,,,4047.6,37072ff
tile-route-2,tile,grt,4.6,0.0,4.6,0,,4098.4,37072ff
tile-route-2,tile,route,7.3,0.0,1.1,0,0,,37072ff
tile-route-2,tile,eco,7.3,0.0,2.7,0,0,,37072ff
tile-route-2,tile,final,5.0,0.0,2.4,0,0,4063.1,37072ff
tile-route-3,tile,eco,7.0,0.0,4.5,0,0,,d1988ad
tile-route-3,tile,final,5.2,0.0,4.5,0,0,,d1988ad
signoff-tile-1,tile,signoff,5.2,0.0,4.5,0,0,4070.6,d1988ad
top-place-1,top,place,-40.2,-50.9,-5.5,0,,2054.4,0d0d7ce
top-place-1,top,cts,95.3,0.0,9.1,0,,,0d0d7ce
top-route-1,top,grt,-19.4,-19.4,9.4,0,,2315.2,a94b089
top-route-1,top,grt,83.3,0.0,9.4,0,,2315.1,a94b089
top-route-2,top,route,100.9,0.0,3.4,0,1,,53f84a1
signoff-tile-4,tile,signoff,5.2,0.0,4.5,0,0,4070.6,4646746
signoff-top-1,top,signoff,100.4,0.0,3.7,0,16614,1959.9,6013d2f
top-route-2,top,eco,120.0,0.0,-0.7,0,0,,988a895
signoff-top-2,top,signoff,120.0,0.0,-0.7,0,0,1977.5,988a895
top-route-2,top,final,118.4,0.0,6.2,0,0,,f7058ab
signoff-top-3,top,signoff,118.4,0.0,6.2,0,0,1988.3,f7058ab
signoff-top-4,top,signoff,118.4,0.0,6.2,0,0,1988.3,c4bf84d
top-eco-3,top,eco,118.4,0.0,6.0,0,0,,74894e4
top-eco-3,top,final,117.3,0.0,6.0,0,0,,74894e4
signoff-top-5,top,signoff,117.3,0.0,6.0,0,0,2060.4,74894e4
signoff-top-6,top,signoff,117.3,0.0,6.0,0,0,2060.4,74894e4
signoff-top-7,top,signoff,117.3,0.0,6.0,0,0,2060.4,74894e4
rebuild-prep-1,top,grt,73.9,0.0,9.4,0,,,9cd1ce4
rebuild-prep-1,top,route,,,,0,0,,9cd1ce4
rebuild-prep-1,top,eco,116.2,0.0,6.0,0,0,,adb67a7
rebuild-prep-1,top,final,116.1,0.0,5.8,0,0,,adb67a7
signoff-top-8,top,signoff,116.1,0.0,5.8,0,0,2083.0,adb67a7
signoff-top-9,top,signoff,116.1,0.0,5.8,0,0,2083.0,e59cfe3
signoff-top-10,top,signoff,116.1,0.0,5.8,0,0,2083.0,ed8d8f2
tile-budgets-1,tile,signoff,5.2,0.0,4.5,0,0,4070.6,4ebcd5f
outline-goals-1,tile,goals,,,,,,4070.6,6bef9c2
outline-goals-1,top,goals,,,,,,2083.0,6bef9c2
eco-shift-1,top,eco,87.4,0.0,3.3,0,0,,6d72235
model-timing-1,tile,views,,,,,,,e83f8d8
model-timing-1,top,views,,,,,,,e83f8d8
clock-centre-1,tile,signoff,5.5,0.0,5.8,0,0,4030.7,4fe3ec3
clock-centre-1,top,grt,75.9,0.0,8.7,0,,,4fe3ec3
clock-centre-1,top,route,83.5,0.0,2.6,,0,,4fe3ec3
clock-centre-1,top,final,83.5,0.0,3.3,0,0,,4fe3ec3
signoff-centre-1,top,signoff,83.5,0.0,3.3,0,11,2111.2,4fe3ec3
clock-centre-1,top,grt,73.0,0.0,9.5,0,,,d07f6ba
clock-centre-1,top,grt,68.8,0.0,8.7,0,,,f5ee85b
clock-centre-2,top,grt,97.3,0.0,9.2,0,,,f9cfbd1
clock-centre-2,top,grt,97.3,0.0,9.2,0,,,48bdcbe
clock-centre-2,top,route,111.9,0.0,4.1,,0,,48bdcbe
signoff-centre-2,tile,signoff,5.5,0.0,5.8,0,0,4030.7,c4fed3d
signoff-centre-2,top,signoff,111.8,0.0,5.6,0,0,1946.0,c4fed3d
tile-budgets-2,top,budgets,,,,,,,c4fed3d
release-1,tile,signoff,5.5,0.0,5.8,0,0,4030.7,c7ad447
release-1,top,grt,97.3,0.0,9.2,0,,,c7ad447
release-1,top,route,111.9,0.0,4.1,,0,,c7ad447
release-1,top,signoff,111.8,0.0,5.6,0,0,1946.0,c7ad447
record-tile-1,tile,signoff,5.5,0.0,5.8,0,0,4030.7,c7ad447
power-before-1,tile,power,,,,,,,c7ad447
power-before-1,top,power,,,,,,,c7ad447
views-1,tile,views,5.5,0.0,5.8,,,,ceb1b80
views-1,top,views,111.8,0.0,5.6,,,,ceb1b80
power-recovery-1,tile,grt,5.2,0.0,4.7,,,3862.1,252d0ea
power-recovery-1,tile,grt,4.9,0.0,3.7,,,3858.2,60a1fb2
signoff-tile-5,tile,signoff,5.7,0.0,6.0,0,0,3838.2,592115c
record-tile-2,tile,signoff,5.7,0.0,6.0,0,0,3838.2,592115c
signoff-tile-6,tile,signoff,5.7,0.0,6.0,0,0,3838.2,af82e1b
clock-buffers-1,tile,grt,5.0,0.0,5.0,,,3805.6,60a1fb2
top-rebuild-1,top,grt,111.1,0.0,9.1,0,,2484.9,e3ae4f5
top-rebuild-1,top,route,123.2,0.0,4.0,0,1,,e3ae4f5
top-rebuild-1,top,final,123.2,0.0,6.5,0,0,,7aee57c
record-top-2,top,signoff,123.2,0.0,6.5,0,0,2058.8,99944c0
signoff-top-11,top,signoff,123.2,0.0,6.5,0,0,2058.8,a3f138f
top-hold-buffers-1,top,hold,,,,,,,3ae9aac
release-2,tile,eco,7.8,0.0,5.8,,0,,5f3269e
release-2,tile,signoff,5.3,0.0,5.8,0,0,3888.3,8e37b15
record-tile-3,tile,signoff,5.3,0.0,5.8,0,0,3888.3,8e37b15
release-2,tile,signoff,5.3,0.0,5.8,0,0,3888.3,a79702b
release-2,top,grt,105.9,0.0,9.9,0,,,8e37b15
release-2,top,route,,,,,0,,8e37b15
release-2,top,final,121.3,0.0,6.3,0,0,,a79702b
record-top-3,top,signoff,121.3,0.0,6.3,0,0,1907.1,a79702b
release-2,top,signoff,121.3,0.0,6.3,0,0,1907.1,7f4b14f
hold-recovery-1,tile,place,11.4,0.0,13.3,,,3449.7,014b54f
hold-recovery-1,tile,cts,3.5,0.0,3.4,,,3693.9,014b54f
hold-recovery-1,tile,grt,5.6,0.0,5.0,,,3703.5,014b54f
hold-recovery-1,tile,route,12.7,0.0,-13.7,,0,,014b54f
hold-recovery-1,tile,eco,13.4,0.0,6.4,,0,,014b54f
record-tile-4,tile,signoff,5.2,0.0,6.4,,0,3673.9,014b54f
hold-recovery-1,top,place,-23.5,-23.5,-27.6,,,2054.2,a9a85f6
hold-recovery-1,top,cts,95.7,0.0,9.3,,,,a9a85f6
hold-recovery-1,top,grt,104.7,0.0,9.3,0,,,a9a85f6
hold-recovery-1,top,route,127.7,0.0,7.7,,0,,a9a85f6
hold-recovery-1,top,eco func,126.7,0.0,6.5,,0,,a9a85f6
hold-recovery-1,top,eco shift,770.9,0.0,6.5,,0,,a9a85f6
record-top-4,top,signoff,127.7,0.0,7.5,0,0,1799.3,c56de5f
hold-recovery-1,top,final,127.7,0.0,7.5,,0,1799.3,c56de5f
release-3,tile,signoff,5.2,0.0,6.4,,0,3673.9,c07bbb0
release-3,top,signoff,127.7,0.0,7.5,0,0,1799.3,c07bbb0
