run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,instances
synth-cam32-ripple,uncommitted,synth,,,,,,25730,77524
synth-cam24-ripple,uncommitted,synth,,,,,,,76311
synth-cam36-ripple,uncommitted,synth,,,,,,,78204
synth-cam24,uncommitted,synth,,,,,,25447,75105
synth-cam32,uncommitted,synth,,,,,,25638,75765
synth-cam36,uncommitted,synth,,,,,,25757,76568
place-first,uncommitted,3_place,-622.0,-757235.3,,,,29646,85962
synth-cam32-r3,uncommitted,synth,,,,,,25358,72010
place-r3,uncommitted,3_place,-311.5,-104891.0,,0.099,,28644,84816
synth-cam24-base,uncommitted,synth,,,,,,25120,70631
floorplan-cam24-base,uncommitted,2_floorplan,-378.6,-55878.5,,,,,
place-rtl-1,uncommitted,3_place,-48.6,-974.3,,0.100,,28306,
place-rtl-2,uncommitted,3_place,-8.7,-12.1,,,,28300,
place-rtl-3,uncommitted,3_place,-73.9,-625.2,,,,28393,
place-rtl-4,uncommitted,3_place,-62.9,-29317.7,,,,,
synth-rtl-timing,7ce3bf6,synth,,,,,,25481,73872
floorplan-rtl-timing,7ce3bf6,2_floorplan,179.2,0.0,,,,,
place-rtl-timing,7ce3bf6,3_place,-32.3,-90.2,,0.099,,28396,84549
cts4-tree,uncommitted,4_1_cts_tree,-358.4,-306721.0,-188.9,,,,
cts4-setup,uncommitted,4_cts,-177.9,-27432.9,-236.2,,,,
grt-probe-tree,uncommitted,5_1_grt,-418.3,-607870.8,-170.1,992332,,,
place-fold,uncommitted,3_place,11.2,0.0,,,,28444,
grt-probe-fold,uncommitted,5_1_grt,-204.9,-72159.7,12.7,617868,,,
place-fold-d45,uncommitted,3_place,-86.3,-3080.1,,,,29006,
grt-probe-fold-d45,uncommitted,5_1_grt,-218.8,-45892.1,13.4,728036,,,
place-scanfix,uncommitted,3_place,57.7,0.0,,,,27796,
grt-probe-scanfix,uncommitted,5_1_grt,23.0,0.0,12.6,0,,,
cts-t3-tree,uncommitted,4_1_cts_tree,-372.4,-167173.0,-105.0,,,,
cts-t4-tree,uncommitted,4_1_cts_tree,-372.8,-176763.1,-61.2,,,,
cts-t5-tree,uncommitted,4_1_cts_tree,-372.4,-177391.9,-61.0,,,,
cts-t5,uncommitted,4_cts,0.0,0.0,-17.9,,,29363,88996
ci-0445e6c,0445e6c,3_place,57.7,0.0,,,,27796,
route-r1,f288ed7,5_2_route,-1.2,-6.8,5.4,0,0,,
eco-1,dc68ad0,5_3_eco,1.7,,10.0,,2174327,,
signoff-2,c4fae21,6_final,-3.0,-5.3,-3.6,0,0,15261,
place-n1,e904030,3_place,28.3,0.0,,,,27744,
synth-n2,bccb291,synth,,,,,,25521,74108
place-n2,bccb291,3_place,11.7,0.0,,,,27779,
cts-n1,uncommitted,4_1_cts_tree,-917.4,-260071.4,-125.2,,,,
cts-n2,bccb291,4_1_cts_tree,-575.0,-188923.0,-141.2,,,,
eco-2,uncommitted,5_3_eco,,,,,,,
eco-3,uncommitted,5_3_eco,8.2,0.0,3.1,,,,
cts-x4,c103c2f,4_1_cts_tree,-519.4,-178409.2,-63.8,,,,
cts-x7,uncommitted,4_1_cts_tree,,,,,,,
place-r3,489aab2,3_place,11.7,0.0,,,,,
cts-r5,5cb2e1b,4_cts,4.2,0.0,-28.9,,,29932,95606
grt-r5,5cb2e1b,5_1_grt,10.6,0.0,10.2,0,,,99151
route-r5,5cb2e1b,5_2_route,,,,0,0,,
finish-r5,5cb2e1b,6_1_finish,-12.9,-69.9,-8.1,,0,30191,
eco-r5,5cb2e1b,6_final,15.9,0.0,2.6,,0,30191,
power-tree-r5,5cb2e1b,4_1_cts_tree,,,,,,,
signoff-r5,5cb2e1b,6_final,15.1,,2.6,0,0,15934,
signoff-r5b,6f6ff60,6_final,15.1,,2.6,0,0,15934,
cts-x8,uncommitted (c8f7c38's flow/cts.tcl),4_1_cts_tree,-903.3,-714500.9,-59.5,,,,
power-tree-x8,uncommitted (c8f7c38's flow/cts.tcl),4_1_cts_tree,,,,,,,
cts-x9,uncommitted (c8f7c38's flow/cts.tcl with CTS_LEVELS),4_1_cts_tree,-906.0,,,,,,
place-r6,c8f7c38,3_place,11.7,0.0,,,,,
cts-r6,c8f7c38,4_cts,8.2,0.0,-38.6,,,30093,97060
grt-r6,c8f7c38,5_1_grt,9.5,0.0,9.7,0,,,101265
route-r6,c8f7c38,5_2_route,,,,0,0,,
finish-r6,c8f7c38,6_1_finish,-11.4,-43.1,-16.0,,0,30400,
eco-r6,c8f7c38,6_final,-7.0,-8.9,-16.0,,0,30400,
signoff-r6,c8f7c38,6_final,-7.0,,-16.0,0,0,16143,
eco-s7,f2129e5,6_final,11.7,0.0,0.5,,0,30400,
eco-r7,f2129e5,6_final,11.7,0.0,0.5,,0,30400,
signoff-r7,f2129e5,6_final,11.4,,0.5,0,0,16143,
signoff-r7r,4e5ef7e,6_final,11.4,,0.5,0,0,16143,
eco-s10,12df321,6_final,10.7,0.0,0.2,,0,30400,
cts-r8,1f55f49,4_cts,8.2,0.0,-38.6,,,,
grt-r8,1f55f49,5_1_grt,9.5,0.0,9.7,0,,,
route-r8,1f55f49,5_2_route,,,,0,0,,
finish-r8,1f55f49,6_1_finish,-11.4,-43.1,-16.0,,0,,
eco-r8,1f55f49,6_final,11.7,0.0,0.5,,0,,
signoff-r8,1f55f49,6_final,11.4,,0.5,0,0,16143,
eco-s12,3b76317,6_final,10.5,0.0,0.2,,0,,
eco-s13,bf6f15b,6_final,4.3,0.0,0.9,,0,,
synth-e2,uncommitted,synth,,,,,,25496,74016
place-e2,uncommitted,3_place,28.9,0.0,,,,27768,
cts-e2,uncommitted,4_1_cts_tree,-734.5,-239834.4,-63.5,,,,
place-m1,uncommitted (e9b0bcb sources),3_place,28.9,0.0,,,,27768,
cts-m1base,uncommitted (flow/cts.tcl of release 1.1 with trial settings),4_1_cts_tree,-1316.7,-834169.6,-55.1,,,,
cts-t1a,uncommitted (flow/cts.tcl of release 1.1 with trial settings),4_1_cts_tree,-1322.6,-742728.5,-50.8,,,,
cts-t2,uncommitted (flow/cts.tcl of release 1.1 with trial settings),4_1_cts_tree,-1345.5,-766317.8,-50.1,,,,
cts-t3,uncommitted (flow/cts.tcl of release 1.1 with trial settings),4_1_cts_tree,-1349.9,-776095.5,-70.5,,,,
cts-t3b,uncommitted (flow/cts.tcl of release 1.1 with trial settings),4_1_cts_tree,-1349.9,-765074.9,-52.7,,,,
cts-t3c,uncommitted (flow/cts.tcl of release 1.1 with trial settings),4_1_cts_tree,-1311.5,-746357.6,-51.0,,,,
cts-t5,uncommitted (flow/cts.tcl of release 1.1 with trial settings),4_1_cts_tree,-1347.0,-760549.1,-49.2,,,,
cts-t6,uncommitted (flow/cts.tcl of release 1.1 with trial settings),4_1_cts_tree,-1332.1,-846883.6,-48.1,,,,
cts-t7,uncommitted (flow/cts.tcl of release 1.1 with trial settings),4_1_cts_tree,-1332.8,-750112.6,-45.9,,,,
cts-t10,uncommitted (flow/cts.tcl of release 1.1 with trial settings),4_1_cts_tree,-1343.7,-759599.7,-49.7,,,,
cts-t10b,uncommitted (flow/cts.tcl of release 1.1 with trial settings),4_1_cts_tree,-1332.3,-749034.6,-49.3,,,,
cts-t11,uncommitted (flow/cts.tcl of release 1.1 with trial settings),4_1_cts_tree,-1347.5,-847801.0,-48.0,,,,
cts-t12,uncommitted (flow/cts.tcl of release 1.1 with trial settings),4_1_cts_tree,-1338.7,-757046.2,-54.7,,,,
cts-t13,uncommitted (flow/cts.tcl of release 1.1 with trial settings),4_1_cts_tree,-1345.0,-760777.8,-49.4,,,,
cts-t14,uncommitted (flow/cts.tcl of release 1.1 with trial settings),4_1_cts_tree,-1328.0,-747083.8,-50.0,,,,
cts-t14b,uncommitted (flow/cts.tcl of release 1.1 with trial settings),4_1_cts_tree,-1328.6,-749084.8,-48.1,,,,
cts-t15,uncommitted (flow/cts.tcl of release 1.1 with trial settings),4_1_cts_tree,-1355.4,-853199.6,-45.6,,,,
cts-t16,uncommitted (flow/cts.tcl of release 1.1 with trial settings),4_1_cts_tree,-1330.1,-744275.2,-52.6,,,,
cts-t17,uncommitted (flow/cts.tcl of release 1.1 with trial settings),4_1_cts_tree,-1340.2,-757511.0,-46.3,,,,
cts-t18,uncommitted (flow/cts.tcl of release 1.1 with trial settings),4_1_cts_tree,-1343.2,-846612.4,-50.8,,,,
synth-p0,e9b0bcb,synth,,,,,,25496,74016
place-p0,e9b0bcb,3_place,28.9,0.0,,,,27768,
cts-p0,e9b0bcb,4_1_cts_tree,-1316.7,-834169.6,-55.1,,,,
synth-p1,uncommitted,synth,,,,,,25501,74018
place-p1,uncommitted,3_place,26.5,0.0,,,,27745,
cts-p1,uncommitted,4_1_cts_tree,-1259.8,-841728.5,-69.3,,,,
synth-p2,uncommitted,synth,,,,,,25580,74778
place-p2,uncommitted,3_place,17.0,0.0,,,,27825,
cts-p2,uncommitted,4_1_cts_tree,-1163.6,-946014.8,-69.5,,,,
synth-p3,uncommitted,synth,,,,,,25555,74504
place-p3,uncommitted,3_place,-8.9,-8.9,,,,27798,
cts-p3,uncommitted,4_1_cts_tree,-1243.9,-727407.9,-53.9,,,,
synth-p4,uncommitted,synth,,,,,,25522,74379
place-p4,uncommitted,3_place,38.2,0.0,,,,27766,
cts-p4,uncommitted,4_1_cts_tree,-1033.0,-875595.4,-60.0,,,,
synth-p6,uncommitted,synth,,,,,,25502,73982
place-p6,uncommitted,3_place,-73.6,-1024.8,,,,27752,
cts-p6,uncommitted,4_1_cts_tree,-1218.8,-747538.6,-60.6,,,,
synth-p8,uncommitted,synth,,,,,,25544,74671
place-p8,uncommitted,3_place,8.5,0.0,,,,27795,
cts-p8,uncommitted,4_1_cts_tree,-1138.6,-886141.9,-57.1,,,,
synth-p9,385c96e,synth,,,,,,25549,74598
place-p9,385c96e,3_place,17.7,0.0,,,,27795,
cts-p9,385c96e,4_1_cts_tree,-1075.2,-951459.5,-64.8,,,,
place-m2,7a68cfd,3_place,17.7,0.0,,,,27795,
cts-t19,uncommitted (flow/cts.tcl of release 1.1 with trial settings),4_1_cts_tree,-1308.5,-517605.3,-48.6,,,,
cts-t20,uncommitted (flow/cts.tcl of release 1.1 with trial settings),4_1_cts_tree,-1293.3,-466596.6,-44.4,,,,
cts-t21,uncommitted (flow/cts.tcl of release 1.1 with trial settings),4_1_cts_tree,-1331.2,-778722.0,-48.7,,,,
cts-m2t18,7a68cfd,4_1_cts_tree,-1079.9,-899676.4,-52.7,,,,
cts-m2t19,7a68cfd (CTS_REGISTER_SINKS=24),4_1_cts_tree,-1063.3,-476449.9,-44.4,,,,
cts-m2r20,7a68cfd (CTS_REGISTER_SINKS=20),4_1_cts_tree,-1065.3,-494482.0,-46.8,,,,
cts-m2u13,7a68cfd (CTS_UNIT_SINKS=13),4_1_cts_tree,-1063.9,-904560.6,-67.9,,,,
cts-m2e40,7a68cfd (CTS_LEAF_EXTENT=40),4_1_cts_tree,-1075.5,-907068.1,-49.0,,,,
cts-m2t20,7a68cfd (CTS_REGISTER_SINKS=24 CTS_REGISTER_GATE_VT=SL; the flow's defaults since),4_1_cts_tree,-1031.2,-437470.5,-47.1,,,,
cts-m2,92ea4bc,4_cts,12.1,,-29.1,,,,
cts-m3,6003fc3 (back.tcl and route.tcl of 15e3c6c: hold margin 15),4_cts,12.1,0.0,14.7,,,,
grt-m3,6003fc3 (back.tcl and route.tcl of 15e3c6c: route hold margin 30),5_1_grt before repair (stopped in hold repair),-16.7,-103.4,-6.3,0,,,
cts-r9,6003fc3,4_cts,12.1,0.0,4.9,,,,
grt-r9,6003fc3,5_1_grt,-30.4,-277.8,-1.9,0,,,
route-r9,6003fc3,5_2_route,,,,0,0,,
finish-r9,6003fc3,6_1_finish,-77.3,-1549.9,-3.5,,0,,
eco-r9-6003fc3,6003fc3,6_final,5.4,0.0,-1.6,,0,,
eco-r9b,87207e7 (trial on r9's 6_1_finish),6_final,5.4,0.0,4.7,,0,,
eco-r9,87207e7 (make stage on r9's build),6_final,5.4,0.0,4.7,,0,,
synth-r10,500c85c,synth,,,,,,25531,74318
synth-r11,bcf8441,synth,,,,,,,84468
place-r11,bcf8441,3_place,-74.1,-74.1,,,,30110,
synth-r12,e6e2323,synth,,,,,,27435,84421
place-r12,e6e2323,3_place,-4.5,-4.5,,,,30069,
cts-r12,e6e2323,4_cts,1.4,0.0,1.5,,,31071,
grt-r12,e6e2323,5_1_grt,-6.8,-26.1,2.5,0,,,
route-r12,e6e2323,5_2_route,,,,0,0,,
finish-r12,e6e2323,6_1_finish,-27.5,-78.6,0.4,,0,31429,
eco-r12-e6e2323,e6e2323,6_final,10.0,0.0,4.7,,0,,
eco-r12,f29cbdc (make stage on r12's build),6_final,16.6,0.0,4.7,,0,,
slew-r12,3464fb0 (trial 4 on r12's build),6_2_slew,-27.5,-79.1,0.4,,0,,
eco-r12-3464fb0,3464fb0 (make stage on r12's build),6_final,16.6,0.0,4.7,,0,,
