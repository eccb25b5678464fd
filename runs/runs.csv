run,date,commit-or-state,stage reached,WNS_ps,TNS_ps,hold_ps,overflow,drc,cells,area_um2,utilization
place_1a,2026-12-20,working tree while units landed,place,-89.1,-3888.2,-9.4,,,90152,29032.4,57.0
place_1b,2026-12-20,working tree while units landed,place,-51.3,-2035.6,-9.4,,,,,
place_1c,2026-12-20,working tree while units landed,place,-34.3,-425.3,-9.4,,,,,
place_1d,2026-12-20,working tree while units landed,place,3.4,0.0,-9.3,,,92005,29113.5,56.9
place_1e,2026-12-20,532c258 with uncommitted flow and RTL edits,place,13.9,0.0,-9.4,0.0988,,83570,27692.7,56.5
place_1f,2026-12-20,532c258 with uncommitted flow and RTL edits,place,22.1,0.0,-9.4,0.0993,,84432,27743.3,56.6
place_1g,2026-12-20,later working tree with uncommitted RTL edits,place,-39.5,-9351.3,-9.6,,,,,
cts_trial_1a,2026-12-20,532c258 with uncommitted flow and RTL edits,trial clock tree,-53.0,-364.8,-63.9,,,,,
cts_trial_1b,2026-12-20,later working tree with uncommitted RTL edits,trial clock tree,-214.1,-42367.4,-58.6,,,,,
equivalence_1a,2026-12-20,working tree while units landed,equivalence stopped after 14 min,,,,,,,,
equivalence_1b,2026-12-20,532c258 with uncommitted flow and RTL edits,equivalence EQUIVALENT,,,,,,,,
early_1,2026-12-20,working tree while units landed,early sign-off PARTIAL,,,,,,77392,,
early_2,2026-12-20,532c258 with uncommitted flow and RTL edits,early sign-off PARTIAL,,,,,,77546,,
place_1h0,2026-12-20,9945e26 with uncommitted RTL edits (repair margin 10),place,-69.9,-13498.5,-9.6,,,,,
place_1h,2026-12-20,9945e26 with uncommitted flow and RTL edits,place,-55.0,-10954.6,-9.6,0.0986,,89606,28355.6,56.7
cts_trial_1c,2026-12-20,9945e26 with uncommitted flow and RTL edits,trial clock tree,-172.3,-37988.5,-70.0,,,,,
equivalence_1c,2026-12-20,later working tree with uncommitted RTL edits,equivalence no answer after 18 min,,,,,,,,
equivalence_1d,2026-12-20,9945e26 with uncommitted flow and RTL edits,equivalence EQUIVALENT,,,,,,,,
place_1h2,2026-12-20,9945e26 with uncommitted RTL edits (density 0.55; taken back),place,-72.3,-12406.9,-11.5,,,,,
place_2,2026-12-20,41025c0,place,16.6,0.0,-9.7,,,89067,29776.0,56.7
place_3,2026-12-20,c2dc18b,place,38.5,0.0,-9.4,,,90937,30010.1,56.8
route_1,2026-12-20,1721cc0 with the new stage scripts,routed and GDS (sign-off stopped),2.2,0.0,-7.3,104 tracks,0,115737,,
route_2,2026-12-20,b196c20 with uncommitted flow edits,routed and GDS (sign-off stopped),30.4,0.0,8.5,76 tracks,0,117741,32664,62
route_3,2026-12-20,62fe3c7,routed and GDS,16.3,0.0,6.4,88 tracks,0,116442,32045,61
route_4,2026-12-20,2dc8854,routed and GDS,3.1,0.0,9.1,134 tracks,0,118303,32223,61
route_5,2026-12-20,8b746f6,routed and GDS,17.0,0.0,9.6,103 tracks,0,122756,33138,61
route_6,2026-12-20,09aae74,routed and GDS,2.4,0.0,8.3,185 tracks,0,123680,33185,61
route_7,2026-12-21,09aae74 RTL with the flow of b073c8a less the macro taps,routed and GDS,26.8,0.0,-0.3,13 tracks,0,124591,33277,61
route_8,2026-12-21,887d43e with the flow of b073c8a,routed and GDS,14.2,0.0,8.6,26 tracks,0,123618,33231,61
route_9,2026-12-21,a8a42d5 with the flow of 7fc8ced,routed and GDS,20.2,0.0,-1.2,7 tracks,0,107944,32293,60
route_10,2026-12-21,4ac83c4 RTL with the flow of 022e485 less the whole route after repair,routed and GDS,14.6,0.0,8.1,7 tracks,0,107480,32203,59
route_11,2026-12-21,4e2db36 (clean clone),routed and GDS; signoff_7 SIGNOFF PASS,6.9,0.0,7.7,1 edge,0,107588,32210,59
route_12,2026-12-21,34228e6 (clean clone; RTL of 4e2db36),routed and GDS; signoff_8 SIGNOFF PASS,45.7,0.0,8.4,1 edge,0,109287,32397,60
release_1_0,2026-12-21,f46a545 (clean clone; release commit v1.0),routed and GDS; SIGNOFF PASS with --release,45.7,0.0,8.4,1 edge,0,109287,32397,60
route_13a,2026-12-21,working tree of ac6fb0c (placement keeps no repairs of its own),final database,5.5,0.0,8.0,2 edges,0,105936,32130,59
route_13b,2026-12-21,working tree of ac6fb0c (no clock gate copies; macro taps three levels up),final database,29.1,0.0,8.8,4 edges,0,104669,31803,59
route_13c,2026-12-21,working tree of ac6fb0c (tree hold margin 0; placement setup margin 10),final database,16.9,0.0,6.1,6 edges,0,104825,31816,59
route_13d,2026-12-21,working tree of ac6fb0c (scan_en tree; macro hold at global route),final database,47.9,0.0,8.3,5 edges,0,104077,31736,58
route_13e,2026-12-21,working tree of ac6fb0c (tree repair after the scan clock balance; synthesis at high effort),final database,15.9,0.0,8.6,5 edges,0,102165,31641,58
route_13f,2026-12-21,working tree of ac6fb0c (no hold at SE pins in the flow SDC),final database,21.4,0.0,8.6,not kept,not kept,102277,31627,58
route_13g,2026-12-21,working tree of ac6fb0c (delay cell trim after the ECO),final database,21.4,0.0,8.6,not kept,not kept,101958,31608,58
route_13h,2026-12-21,working tree = 189272d (hold margins on the uncertainty),final database; timing-final,25.7,0.0,6.8,17 edges,0,99447,31469,58
route_13,2026-12-21,e4bf370 (clean clone; record run stopped),project checks; all but handoff-check passed,30.5,0.0,5.6,6 edges,0,99642,31484,58
route_14,2026-12-21,f9feeb8 (clean clone; record run),routed and GDS; signoff_9 SIGNOFF PASS,45.2,0.0,6.3,3 edges,0,99396,31477,58
route_15,2026-12-22,4d3d8d2 (clean clone; record runs signoff_10 and signoff_11),routed and GDS; signoff_11 SIGNOFF PASS,54.0,0.0,6.4,6 edges,0,90017,30923,57
route_16,2026-12-23,06e8110 (working build; clean clone in record run signoff_12),routed and GDS; signoff_12 SIGNOFF FAIL (gatesim),55.0,0.0,8.4,1 edge,0,96805,31619,58
route_17,2026-12-23,2e4700c (working build; record run signoff_13 in a clean clone),routed and GDS; signoff_13 SIGNOFF PASS,49.9,0.0,7.0,22 edges,0,94997,31537,58
