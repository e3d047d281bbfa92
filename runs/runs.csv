level,run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit
srr_pipe,01-first-synthesis,place,0.0573,0.0,0.0006,,,4419.4,e141a01
srr_pipe,01-first-synthesis,clock,0.0406,0.0,0.0100,,,4419.4,e141a01
umber_srr,01-first-synthesis,place,0.0867,0.0,0.0000,,,6687.6,e141a01
srr_pipe,02-queue-depth-32,place,0.0544,0.0,0.0006,,,4709.1,8cc1f93
