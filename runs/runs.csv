run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
r01,54066ba,pdn,,,,,,
r02a,1149e0c,synth,,,,,,26325
r02b,72a1e29,synth,,,,,,11109
r03,72a1e29,place,-793.1,-649627,-15.8,,,12241
r04,72a1e29,place,-834.8,-663047,-15.4,,,12255
r05a,573bde6,place,-797.9,-657441,-15.7,,,12210
r05b,573bde6,place,-994.3,-1285149,-13.2,,,12169
r06,34d3368,place,-6.6,-86.7,-13.3,0,,12213
r07,4f0f0fd,cts,-64.9,-937.4,1.9,,,12281
r08,4f0f0fd,grt,-6.5,-6.5,-13.6,588,,14063
r10,0a3ebee,place,-4.5,-5.8,-14.4,,,12297
r10,0a3ebee,cts,-8.1,-8.2,8.0,,,
r10,0a3ebee,grt,-39.1,-1239.0,10.1,23,,
r10,0a3ebee,route,-47.6,-893.8,-11.3,,0,13672
r11,7f8b95d,place,-10.4,-22.7,-14.5,,,12377
r11,6a4531c,cts,8.8,0.0,11.8,,,
r11,643b9f7,grt,-19.3,-517.9,-45.6,27,,
r11,643b9f7,route,,,,,21,
r12a,8a636c4,place,-34.5,-167.4,,,,
r12a,8a636c4,cts,-5.8,-22.4,11.2,3007,,
r12,8a636c4,place,-12.9,-122.0,-14.5,396,,12394
r12,8a636c4,cts,-0.8,-2.2,11.5,,,
r12,8a636c4,grt,3.5,0.0,-11.0,9,,
r12,8a636c4,route,-12.2,-27.6,1.8,,0,13632
r12,1977afa,eco_vt,1.6,,1.8,,0,13632
r13,86f834e,cts,9.2,0.0,12.7,,,
r13,86f834e,grt,4.2,0.0,-11.0,41,,
r13,86f834e,route,-18.4,,-0.6,,0,13612
r13,86f834e,eco_vt,3.9,,-0.6,,0,13612
r13,f4483b6,eco_vt,3.9,,4.8,,0,13612
r14,4452250,cts,8.6,0.0,9.3,,,
r14,4452250,grt,-11.1,-11.1,-7.9,6,,
r14,02e8672,grt,2.7,0.0,-7.5,6,,
r14,02e8672,route,-21.9,,5.6,,0,
r14,02e8672,eco_vt,5.1,,5.6,,0,
r15,9ef5176,place,-12.9,-42.5,-14.5,,,12379
r15,9ef5176,cts,8.7,0.0,14.2,,,
r15,9ef5176,grt,-36.4,-78.0,4.6,50,,
r15,9ef5176,route,-16.7,,-1.7,,0,
r15,9ef5176,eco_vt,-13.6,,2.9,,0,
r15b,2a40868,eco_vt,3.3,,2.9,,0,
r16,240c4e6,cts,9.1,0.0,14.6,,,
r16,240c4e6,grt,-4.4,-4.4,8.8,0,,
r17,aea0676,place,-12.9,-42.5,-14.5,,,12379
r17,aea0676,cts,9.1,0.0,14.6,,,
r17,aea0676,grt,-4.4,-4.4,8.8,0,,
r17,aea0676,route,-45.2,,-1.5,,0,
r17,aea0676,eco_vt,4.5,,2.1,,0,
r18,a563239,grt,-4.4,-4.4,8.8,0,,
r18c,08dff2e,grt,-4.4,-4.4,10.0,0,,
r19,29df47e,place,-12.9,-42.5,-14.5,,,12379
r19,29df47e,cts,9.1,0.0,14.6,,,
r19,29df47e,grt,-4.4,-4.4,10.0,0,,
r19,29df47e,route,-47.6,,-3.0,,0,
r19,29df47e,eco_vt,9.1,,3.4,,0,
r20,29df47e,place,-12.9,-42.5,-14.5,,,12379
r20,29df47e,cts,9.1,0.0,14.6,,,
r20,29df47e,grt,-4.4,-4.4,10.0,0,,
r20,29df47e,route,-47.6,,-3.0,,0,
r20,29df47e,eco_vt,9.1,,3.4,,0,
r21,bdee723,eco,6.7,,8.0,,0,
