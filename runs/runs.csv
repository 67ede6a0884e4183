run,date,commit,stage,instances,cell_area_um2,utilization_plan_pct,utilization_core_pct,wns_ns,tns_ns,hold_wns_ns,overflow,drc
place-tokens32,2026-12-20,uncommitted tree,global_place,65875,9335.4,53.42,50.49,-0.200,-70.0,,,
place-tokens32,2026-12-20,uncommitted tree,place,65952,9354.0,53.51,50.57,0.001,0.0,,,
place-tokens16-group-minimum,2026-12-20,uncommitted tree,place,62041,8555.9,52.42,49.54,0.052,0.0,,,
place-tokens16,2026-12-20,uncommitted tree,place,60786,8449.5,52.80,49.90,0.003,0.0,,,
place-setup-margin,2026-12-20,uncommitted tree,place,60790,8450.0,52.81,49.90,0.033,0.0,,,
ci-clean-checkout,2026-12-20,uncommitted tree,global_place,58923,8295.2,52.48,49.60,-0.016,-0.054,,,
ci-clean-checkout,2026-12-20,uncommitted tree,place,58931,8296.1,52.48,49.61,0.035,0.0,,,
scan-enable-bound,2026-12-20,uncommitted tree,global_place,58945,8294.2,52.47,49.60,0.012,0.0,,,
scan-enable-bound,2026-12-20,uncommitted tree,place,58948,8294.8,52.47,49.60,0.034,0.0,,,
pre-freeze,2026-12-20,uncommitted tree,global_place,57897,8205.3,52.30,49.40,0.014,0.0,,,
pre-freeze,2026-12-20,uncommitted tree,place,57901,8205.9,52.30,49.41,0.033,0.0,,,
place-frozen-rtl,2026-12-20,uncommitted tree,global_place,57897,8205.3,52.30,49.40,0.014,0.0,,,
place-frozen-rtl,2026-12-20,uncommitted tree,place,57901,8205.9,52.30,49.41,0.033,0.0,,,
ci-commit-4a71243,2026-12-20,4a71243,place,57901,8205.9,52.30,49.41,0.033,0.0,,,
ci-commit-5b6ff77,2026-12-20,5b6ff77,place,57901,8205.9,52.30,49.41,0.033,0.0,,,
route-trial,2026-12-20,uncommitted tree,scan,60790,,,,0.019,0.0,,,
route-trial,2026-12-20,uncommitted tree,cts,66181,,,,-0.0003,-0.0003,0.002,,
route-trial,2026-12-20,uncommitted tree,global_route,66599,,,,-0.045,-5.426,-0.0187,0,
cts-frozen-rtl,2026-12-20,5968d5b,scan,57904,,,,0.024,0.0,,,
cts-frozen-rtl,2026-12-20,5968d5b,cts,62619,8884.4,55.65,52.54,-0.0001,-0.0001,-0.0011,,
route-before-freeze,2026-12-20,5968d5b,global_route,62853,,,,-0.0559,-1.388,0.0009,0,
eco-trial,2026-12-20,uncommitted tree,global_route,64465,,,,0.0027,0.0,0.005,0,
ci-commit-916276f,2026-12-21,916276f,place,61631,8655.8,52.68,49.79,0.030,0.0,,,
release-frozen-rtl,2026-12-21,d51f33e,synth,60758,,,,,,,,
release-frozen-rtl,2026-12-21,d51f33e,place,61631,8655.8,52.68,49.79,0.030,0.0,,,
release-frozen-rtl,2026-12-21,d51f33e,cts,66874,,,,-0.0173,-0.222,-0.0436,,
release-frozen-rtl,2026-12-21,d51f33e,global_route,68142,9526.9,56.83,53.68,-0.0007,-0.0012,0.005,0,
grt-layer-adjustment,2026-12-21,3d39f29,global_route,66874,,,,-0.3226,-188.27,,0,
release-frozen-rtl,2026-12-21,d51f33e,detail_route (stopped in pass 2),68142,,,,,,,0,18723
ci-commit-07ccc71,2026-12-21,07ccc71,place,61631,8655.8,52.68,49.79,0.030,0.0,,,
grt-layer-adjustment,2026-12-21,uncommitted tree (route.tcl of 7ca9b43),global_route (repaired),68254,9541.1,56.90,53.75,-0.0016,-0.0070,0.005,0,
release-frozen-rtl-2,2026-12-21,7ca9b43,cts,66874,9394.6,56.20,53.09,-0.0173,-0.2219,-0.0436,,
release-frozen-rtl-2,2026-12-21,7ca9b43,global_route,68445,9560.5,56.99,53.83,0.0002,0.0,0.005,0,
drt-layer-adjustment,2026-12-21,uncommitted tree (route.tcl of 7ca9b43; detail_route.tcl of 3742a22),detail_route,68254,,,,,,,0,0
signoff-dev-layout,2026-12-21,uncommitted tree (finish.tcl of 4f450ec),final,68254,9541.1,56.90,53.75,-0.0180,-0.2705,-0.0010,0,0
release-frozen-rtl-2,2026-12-21,4f450ec,detail_route (full passes),68445,,,,,,,,2584
release-frozen-rtl-2,2026-12-21,aa6c596,route_timing (extracted full passes),68445,9560.5,56.99,53.83,-0.0053,-0.0163,0.0004,,2584
synth-register-names,2026-12-21,uncommitted tree (synth.tcl of d795e07),place,61386,,,,0.0329,0.0,,,
release-3,2026-12-21,0c06ccc,place,61386,8636.1,52.58,49.70,0.0329,0.0,,,
release-3,2026-12-21,0c06ccc,cts,66125,9319.7,55.84,52.76,0.0013,0.0,0.0030,,
release-3,2026-12-21,0c06ccc,global_route,67345,9447.1,56.45,53.33,-0.0163,-0.4635,0.0050,0,
release-3,2026-12-21,1123add,route_draft (extracted full passes),67345,9447.1,56.45,53.33,-0.0191,-0.3103,-0.0205,,2652
release-3,2026-12-21,1123add,route_timing (estimate),67482,9458.3,56.50,53.38,0.0140,0.0,0.0050,,
release-3,2026-12-21,1123add,final (extracted),67482,9458.3,56.50,53.38,0.0100,0.0,-0.0028,,0
release-4,2026-12-21,5053ce4,final (extracted; routed-hold stage),67482,9458.3,56.50,53.38,0.0100,0.0,0.0015,,0
release-4-eco,2026-12-22,9454d9c,eco_replaced (estimate),68996,9510.7,56.75,53.61,-0.0305,-1.8919,0.0012,,
release-4-eco,2026-12-22,9454d9c,eco_global_route (estimate after repair),69036,9515.3,56.77,53.63,0.0151,0.0,0.0050,,
release-4-eco,2026-12-22,9454d9c,eco route (incremental pass),69036,9515.3,56.77,53.63,,,,,13042
release-4-eco,2026-12-22,9454d9c,eco route (first repair pass),69036,9515.3,56.77,53.63,,,,,5452
release-4-eco,2026-12-22,9454d9c,eco route (fifth repair pass; read-back failed on one banned SLVT inverter),69036,9515.3,56.77,53.63,,,,,0
release-4-eco-2,2026-12-22,bd6ef7c,eco route (incremental pass),69036,9515.3,56.77,53.63,,,,,13042
release-4-eco-2,2026-12-22,bd6ef7c,eco route (fifth repair pass),69036,9515.3,56.77,53.63,,,,,0
release-4-eco-2,2026-12-22,bd6ef7c,route_extract (extracted ECO),69036,9515.3,56.77,53.63,-0.0367,-2.0943,0.0030,,0
release-4-eco-2,2026-12-22,bd6ef7c,route_eco (routed timing stage),69036,9515.3,56.77,53.63,0.0004,0.0,0.0030,,0
release-4-eco-2,2026-12-22,bd6ef7c,final (signoff),69036,9515.3,56.77,53.63,0.000369,0.0,0.003023,,0
closure-1,2026-12-22,c6b5695,global_route,67959,,,,0.0112,0.0,0.0050,0,
closure-1,2026-12-22,63fb100,route_draft (extracted first pass),67959,,,,0.0021,0.0,-0.0096,,18895
closure-1,2026-12-22,63fb100,final (flow extraction),68067,,56.96,53.62,0.0114,0.0,-0.0031,,0
closure-2,2026-12-22,8403545,global_route,68582,9582.5,57.30,53.93,0.0074,0.0,0.0050,0,
closure-2,2026-12-22,dd0bf75,route_draft (extracted first pass),68582,9582.5,57.30,53.93,-0.0082,,-0.0032,,19165
closure-2,2026-12-22,abd1520,final (signoff),68661,9590.4,57.33,53.97,0.0118,0.0,0.0050,,0
release-build,2026-12-22,2e5877d,global_route,68582,9582.5,57.30,53.93,0.0074,0.0,0.0050,0,
release-build,2026-12-22,2e5877d,route_draft (extracted first pass),68582,9582.5,57.30,53.93,-0.0082,,-0.0032,,19165
release-build,2026-12-23,2e5877d,final (signoff --release; gatesim timed out),68661,9590.4,57.33,53.97,0.0118,0.0,0.0050,,0
release-build,2026-12-23,2e5877d,fpa_eco eco_global_route (estimate),69958,,,,0.0154,,0.0050,,
release-build,2026-12-23,2e5877d,fpa_eco final (first ECO run; flow extraction; route not clean),69958,,,,0.0095,0.0,0.0050,,2978
release-build,2026-12-23,3cc6019,final (signoff --record),68661,9590.4,57.33,53.97,0.0118,0.0,0.0050,,0
release-build,2026-12-23,addb537,fpa_eco route stage (extracted),69958,9638.8,57.56,54.18,-0.0258,-0.3682,0.0021,,0
release-build,2026-12-23,3cc6019,fpa_eco final (signoff --record),69958,9638.8,57.56,54.18,0.0096,0.0,0.0050,,0
release-build,2026-12-23,3cc6019,final (signoff --release),68661,9590.4,57.33,53.97,0.0118,0.0,0.0050,,0
release-build,2026-12-23,6156e15,fpa_eco final (signoff --release),69958,9638.8,57.56,54.18,0.0096,0.0,0.0050,,0
area-trial-six-xp,2026-12-23,uncommitted tree,floorplan,68546,7869.4,49.10,46.28,,,,,
area-trial-six-xp-no-buffering,2026-12-23,uncommitted tree,floorplan,64548,7512.2,47.39,44.69,,,,,
area-trial-six-xp-no-buffering,2026-12-23,uncommitted tree,global_place,72383,8253.4,50.94,48.00,-0.2154,-240.8,,,
area-trial-no-buffering,2026-12-23,uncommitted tree,floorplan,58052,8321.5,51.26,48.30,,,,,
area-trial-no-buffering,2026-12-23,uncommitted tree,global_place,63403,8845.4,53.77,50.64,-0.0570,-12.2,,,
area-trial-no-buffering,2026-12-23,uncommitted tree,place,63416,8846.8,53.78,50.65,0.0323,0.0,,,
area-trial-no-buffering-xor-xp,2026-12-23,uncommitted tree,floorplan,58156,8184.9,50.61,47.69,,,,,
area-trial-no-buffering-five-xp,2026-12-23,uncommitted tree,floorplan,62749,7585.0,47.74,45.01,,,,,
area-trial-no-buffering-five-xp,2026-12-23,uncommitted tree,global_place,69390,8229.2,50.82,47.89,-0.1213,-78.3,,,
area-trial-no-buffering-five-xp,2026-12-23,uncommitted tree,place,69399,8231.5,50.83,47.90,0.0306,0.0,,,
area-trial-xor-xp,2026-12-23,uncommitted tree,floorplan,62646,8540.8,52.31,49.28,,,,,
area-trial-four-xp,2026-12-23,uncommitted tree,floorplan,61362,8052.0,49.98,47.10,,,,,
area-trial-four-xp,2026-12-23,uncommitted tree,global_place,61752,8168.4,50.53,47.62,-0.0204,-0.4,,,
area-trial-four-xp,2026-12-23,uncommitted tree,place,61762,8169.7,50.54,47.62,0.0319,0.0,,,
area-trial-four-xp,2026-12-23,uncommitted tree,cts,66924,8899.2,54.03,50.88,-0.0136,-0.1,-0.0043,,
area-trial-four-xp,2026-12-23,uncommitted tree,global_route,67921,9008.2,54.55,51.37,-0.0031,-0.0,0.0050,0,
area-trial-four-xp-nand2,2026-12-23,uncommitted tree,floorplan,66941,7977.9,49.62,46.77,,,,,
area-trial-four-xp-no-dummy-loads,2026-12-23,uncommitted tree,cts,66331,8827.8,53.69,50.56,-0.0154,-0.2,-0.0428,,
area-trial-scan-by-gated-tree,2026-12-23,uncommitted tree,cts,66345,9350.6,56.19,52.90,-0.0210,-0.1,-0.0177,,
release-1.1-build,2026-12-23,a681615,floorplan,61362,8052.0,49.98,47.10,,,,,
release-1.1-build,2026-12-23,a681615,place,61762,8169.7,50.54,47.62,0.0319,0.0,,,
release-1.1-build,2026-12-23,a681615,cts,65357,8739.4,53.26,50.17,-0.0085,-0.1,-0.0048,,
release-1.1-build,2026-12-23,a681615,global_route,66389,8852.5,53.80,50.67,-0.0155,-0.0,0.0050,0,
release-1.1-build,2026-12-23,a681615,route_draft_extracted,66389,8852.5,53.80,50.67,-0.0251,-0.5,-0.0035,,
release-1.1-build,2026-12-23,a681615,route_timed (estimate),66433,8857.4,53.83,50.69,0.0107,0.0,0.0052,,
release-1.1-build,2026-12-23,a681615,route full passes,66389,8852.5,53.80,50.67,,,,,22524
release-1.1-build,2026-12-23,a681615,route repair (second full pass),66433,8857.4,53.83,50.69,,,,,19562
release-1.1-build,2026-12-23,a681615,route repair (first repair pass),66433,8857.4,53.83,50.69,,,,,4947
release-1.1-build,2026-12-23,a681615,route repair (second repair pass),66433,8857.4,53.83,50.69,,,,,157
release-1.1-build,2026-12-23,a681615,route repair (fourth repair pass),66433,8857.4,53.83,50.69,,,,,0
release-1.1-build,2026-12-23,a681615,route_eco (flow extraction),66433,8857.4,53.83,50.69,0.0111,0.0,0.0052,,0
release-1.1-build,2026-12-24,04451e9,final (signoff --record: FAIL on electrical),66433,8857.4,53.83,50.69,0.0111,0.0,0.0054,,0
release-1.1-build,2026-12-24,04451e9,fpa_eco eco_global_route (estimate),67998,8907.9,54.07,50.92,0.0184,0.0,0.0051,,
release-1.1-build,2026-12-24,04451e9,fpa_eco route full pass,67998,8907.9,54.07,50.92,,,,,16809
release-1.1-build,2026-12-24,04451e9,fpa_eco route repair (fifth repair pass),67998,8907.9,54.07,50.92,,,,,0
release-1.1-build,2026-12-24,04451e9,fpa_eco route_eco (flow extraction),67998,8907.9,54.07,50.92,0.0105,0.0,0.0053,,0
release-1.1-build,2026-12-24,b7f3090,fpa_eco final (signoff --record: stopped; electrical failed),67998,8907.9,54.07,50.92,0.0105,0.0,0.0055,,0
release-1.1-build,2026-12-24,65d22cd,route_timed with load slew split (estimate),66466,8862.2,53.85,50.71,0.0110,0.0,0.0052,,
release-1.1-rebuild,2026-12-24,752b8c4,place,62187,8235.7,50.85,47.92,0.0304,0.0,,,
release-1.1-rebuild,2026-12-24,752b8c4,cts,65367,8761.6,53.37,50.26,0.0006,0.0,-0.0099,,
release-1.1-rebuild,2026-12-24,752b8c4,global_route (stopped at the -20 ps gate),66160,8856.7,,,-0.0330,,0.0051,0,
release-1.1-rebuild,2026-12-24,3ac53b3,global_route,66160,8856.8,53.82,50.69,-0.0029,-0.0029,0.0051,0,
release-1.1-rebuild,2026-12-25,3ac53b3,route full pass (extracted),66160,8856.8,53.82,50.69,-0.0030,-0.0207,-0.0183,,24135
release-1.1-rebuild,2026-12-25,3ac53b3,route repair (fifth repair pass),66369,8874.6,,,,,,,0
release-1.1-rebuild,2026-12-25,3ac53b3,route_eco (four rounds),66369,8874.6,53.91,50.77,-0.0004,-0.0004,0.0046,,0
release-1.1-rebuild,2026-12-25,371b0fb,route_eco (ten rounds; signoff clocks failed on port skew),66369,8874.6,53.91,50.77,0.0068,0.0,0.0046,,0
release-1.1-rebuild,2026-12-25,db9bd38,final (signoff --only timing passed),66369,8874.6,53.91,50.77,0.0068,0.0,0.0046,,0
release-1.1-rebuild,2026-12-25,0f9a211,route round 1 (new machine; stopped in round 3 at -216.3 ps),65863,8826.3,53.68,50.55,-0.4636,-284.0097,-0.2170,,
release-1.1-rebuild,2026-12-25,739fd24,route (clock nets on M4 to M7),65746,8804.7,53.58,50.46,0.0101,0.0,0.0051,0,
release-1.1-rebuild,2026-12-25,739fd24,route repair (extracted),65821,8812.0,53.61,50.49,-0.0825,-5.2061,-0.0230,,0
release-1.1-rebuild,2026-12-25,739fd24,route_eco (eight rounds; not closed),65821,8812.0,53.61,50.49,-0.0543,-2.3321,-0.0059,,0
release-1.1-rebuild,2026-12-25,d14d897,route_split_extract (long wires split and routed),65832,8813.3,53.62,50.50,-0.0237,-1.0882,0.0024,,0
release-1.1-rebuild,2026-12-25,d14d897,route_eco (eight rounds),65832,8813.3,53.62,50.50,0.0101,0.0,0.0051,,0
release-1.1-rebuild,2026-12-25,23f6ee5,route_split_extract (long wires and clock sinks split and routed),65834,8813.5,53.62,50.50,-0.0085,-0.0478,0.0038,,0
release-1.1-rebuild,2026-12-25,23f6ee5,route_eco (six rounds),65834,8813.5,53.62,50.50,0.0104,0.0,0.0051,,0
release-1.1-rebuild,2026-12-25,23f6ee5,fpa_eco route_extract (every signal net routed again from its guides),67442,8868.4,53.88,50.74,-0.0659,-3.8327,0.0040,,0
release-1.1-rebuild,2026-12-25,e67c4d8,fpa_eco route_split_extract (long wires split and routed; guides carried over),67451,8869.4,53.88,50.75,-0.0089,-0.0254,0.0040,,0
release-1.1-rebuild,2026-12-25,e67c4d8,fpa_eco route_eco (two hold and five setup rounds),67451,8869.4,53.88,50.75,0.0102,0.0,0.0051,,0
release-1.1-rebuild,2026-12-25,e67c4d8,fpa_eco final (signoff --record: stopped; clocks failed),67451,8869.4,53.88,50.75,0.0102,0.0,0.0051,,0
release-1.1-rebuild,2026-12-25,4bc22e7,fpa_eco route_split_extract (three clock buffer copies; trial),67454,8870.1,53.89,50.75,-0.0150,-0.1692,-0.0415,,0
release-1.1-rebuild,2026-12-25,4bc22e7,fpa_eco route_eco (hold not closed; trial stopped),67454,8870.1,53.89,50.75,0.0100,0.0,-0.0269,,0
release-1.1-rebuild,2026-12-25,dec2090,fpa_eco final (signoff --only clocks slack electrical passed; not signed off),67451,8869.4,53.88,50.75,0.0102,0.0,0.0051,,0
release-1.1-rebuild,2026-12-25,00a7586,fpa_eco views and scan shift on the layout of dec2090 (19 of 19; nine chains),67451,8869.4,53.88,50.75,0.0102,0.0,0.0051,,0
release-1.1-rebuild,2026-12-26,9812d67,fpa_eco final (signoff --record: SIGNOFF PASS; views 19 of 19; our checks passed),67451,8869.4,53.88,50.75,0.0102,0.0,0.0051,,0
release-1.1-rebuild,2026-12-26,af96df9,fpa_eco final (signoff --release: SIGNOFF PASS with 30 checks),67451,8869.4,53.88,50.75,0.0102,0.0,0.0051,,0
