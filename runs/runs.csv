level,run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit
srr_pipe,01-first-synthesis,place,0.0573,0.0,0.0006,,,4419.4,e141a01
srr_pipe,01-first-synthesis,clock,0.0406,0.0,0.0100,,,4419.4,e141a01
umber_srr,01-first-synthesis,place,0.0867,0.0,0.0000,,,6687.6,e141a01
srr_pipe,02-queue-depth-32,place,0.0544,0.0,0.0006,,,4709.1,8cc1f93
srr_pipe,03-bank-pin-access,groute,0.0281,0.0,0.0102,0,,,4d2372d-dirty
srr_pipe,03-bank-pin-access,route,,,,0,727,,4d2372d-dirty
srr_pipe,03-bank-pin-access,route,,,,0,0,,4d2372d-dirty
srr_pipe,04-clock-cells,clock,0.0272,0.0,0.0100,,,,4d2372d-dirty
srr_pipe,05-routed-parasitics,route,0.0429,0.0,0.0081,0,0,4526.7,4d2372d-dirty
srr_pipe,05-routed-parasitics,signoff-slack,0.0470,0.0,0.0080,,,4526.7,4d2372d-dirty
srr_pipe,06-utilization,final,0.0326,0.0,0.0086,0,0,4518.3,4d2372d-dirty
srr_pipe,06-utilization,signoff-slack,0.0347,0.0,0.0087,,,4518.3,4d2372d-dirty
srr_pipe,07-signoff,signoff,0.0347,0.0,0.0087,0,0,4518.3,4d2372d-dirty
umber_srr,02-floorplan-review,place,0.1416,0.0,0.0003,,,,6f1cf75-dirty
umber_srr,03-clock-trunk,clock,0.0512,0.0,0.0101,,,,6f1cf75-dirty
umber_srr,04-route,groute,0.0295,0.0,0.0108,0,,,6f1cf75-dirty
umber_srr,04-route,route,0.0541,0.0,0.0094,0,0,,6f1cf75-dirty
umber_srr,04-route,final,0.0668,0.0,0.0097,0,0,8453.7,6f1cf75-dirty
umber_srr,05-signoff-slack,signoff-slack,0.0482,0.0,0.0120,,,8453.7,6f1cf75-dirty
umber_srr,06-skew,clock,0.0595,0.0,0.0100,,,,391886b-dirty
umber_srr,06-skew,final,0.0358,0.0,0.0086,0,0,,391886b-dirty
umber_srr,06-skew,signoff-slack,0.0371,0.0,0.0125,,,,391886b-dirty
umber_srr,07-signoff,signoff,0.0371,0.0,0.0125,0,28661,2804.6,b05223f
srr_pipe,08-signoff-pass,signoff,0.0347,0.0,0.0087,0,0,4518.3,e58aacb
umber_srr,08-v6-spacing,signoff,0.0266,0.0,0.0119,0,0,2913.5,a067f43-dirty
srr_pipe,13-ir-window,signoff,0.0409,0.0,0.0045,0,0,4566.3,ef9e150-dirty
srr_pipe,13-ir-window,signoff,0.0592,0.0,0.0102,0,0,4572.3,c6dafd9
umber_srr,11-clock-slew,signoff,0.0630,0.0,0.0124,0,0,2866.5,c6dafd9
srr_pipe,14-closure,signoff,0.0592,0.0,0.0102,0,0,4572.3,263b797
umber_srr,14-closure,signoff,0.0630,0.0,0.0124,0,0,2866.5,263b797
srr_pipe,15-bist-eco,bist,0.0169,0.0,0.0115,,0,,35909e8
umber_srr,15-bist-eco,bist,0.0818,0.0,0.0132,,0,,e41ef25
srr_pipe,16-release-1.1,signoff,0.0399,0.0,0.0098,0,0,4651.4,0b2da28
umber_srr,16-release-1.1,signoff,0.0770,0.0,0.0124,0,0,3132.6,0b2da28
srr_pipe,17-release-1.1.1,signoff,0.0592,0.0,0.0102,0,0,4572.3,7f29fe2
umber_srr,17-release-1.1.1,signoff,0.0630,0.0,0.0124,0,0,2866.5,7f29fe2
srr_pipe_mbist,17-release-1.1.1,signoff,0.0399,0.0,0.0098,0,0,4651.4,7f29fe2
umber_srr_mbist,17-release-1.1.1,signoff,0.0770,0.0,0.0124,0,0,3132.6,7f29fe2
srr_pipe,18-release-1.1.1-proofs,signoff,0.0592,0.0,0.0102,0,0,4572.3,d467847
umber_srr,18-release-1.1.1-proofs,signoff,0.0630,0.0,0.0124,0,0,2866.5,d467847
srr_pipe_mbist,18-release-1.1.1-proofs,signoff,0.0399,0.0,0.0098,0,0,4651.4,d467847
umber_srr_mbist,18-release-1.1.1-proofs,signoff,0.0770,0.0,0.0124,0,0,3132.6,d467847
srr_pipe,19-release-1.2-recovery,signoff,0.0592,0.0,0.0102,0,0,4572.3,ca8d264
umber_srr,19-release-1.2-recovery,signoff,0.0630,0.0,0.0124,0,0,2866.5,ca8d264
srr_pipe_mbist,19-release-1.2-recovery,signoff,0.0399,0.0,0.0098,0,0,4651.4,ca8d264
umber_srr_mbist,19-release-1.2-recovery,signoff,0.0770,0.0,0.0124,0,0,3132.6,ca8d264
srr_pipe_recover,19-release-1.2-recovery,signoff,0.0600,0.0,0.0079,0,0,4592.8,ca8d264
umber_srr_recover,19-release-1.2-recovery,signoff,0.0752,0.0,0.0074,0,0,2890.8,ca8d264
srr_pipe_1g2,22-release-1.3-grade,signoff,0.0054,0.0,0.0117,0,0,4635.0,8232420
umber_srr_1g2,22-release-1.3-grade,signoff,0.0035,0.0,0.0101,0,0,2955.5,8232420
srr_pipe_1g2,20-1g2-readings,release-1.2-at-833ps,-0.1070,,0.0079,,,4592.8,d7de40b
umber_srr_1g2,20-1g2-readings,release-1.2-at-833ps,-0.0918,,0.0074,,,2890.8,d7de40b
srr_pipe_1g2,21-1g2-implementation,signoff,0.0054,0.0,0.0117,0,0,4635.0,8232420
umber_srr_1g2,21-1g2-implementation,signoff,0.0035,0.0,0.0101,0,0,2955.5,8232420
srr_pipe_1g2,23-1g2-own-checks,signoff,0.0054,0.0,0.0117,0,0,4635.0,eb60e89
umber_srr_1g2,23-1g2-own-checks,signoff,0.0110,0.0,0.0097,0,0,2937.4,eb60e89
srr_pipe_1g2,24-release-1.3-closing,signoff,0.0054,0.0,0.0117,0,0,4635.0,2369261
umber_srr_1g2,24-release-1.3-closing,signoff,0.0110,0.0,0.0097,0,0,2937.4,2369261
umber_srr,25-pipeline-model,protocol-model,,,,,,,6a254e0
