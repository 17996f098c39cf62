run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
first_placement,global placement,-0.94,-336.5,-0.53,RUDY 1.11,not routed,1086227
first_route,final,-3.54,-572.7,-0.06,0,0,1191932
sram_clock,final,-1.79,-254.6,-0.11,0,0,1183461
int1,global placement,-0.68,-45.1,,,not routed,1057347
int2,global placement,-2.61,-851.3,,,not routed,1076263
int3,global placement,-0.88,-421.3,,,not routed,1066140
int4,global placement,-0.53,-18.6,,,not routed,1075023
int5,global placement,-0.38,-18.2,,,not routed,1331759
int6,global placement,-0.08,-1.1,,,not routed,1324142
route_int5,final,-1.07,-27.9,7 violations,0,0,1439667
signoff_int5,sign-off on route_int5,-1.751,-84.4,-0.037,0,routing clean; DRC unfinished,1439667
r1,global route,-0.56,-25.8,,0,not routed,
r2,final (sign-off),-2.081,-305.9,-0.061,0,routing clean; DRC unfinished,1466681
r2_eco,ECO (sign-off),-0.703,-24.8,0.035,0,19196 min-area (database written after extraction),1467900
r3,final (flow report),-0.61,-25.5,,0,0,
r3_eco,ECO (sign-off timing checks only),-0.837,-37.0,met,0,not run,
r4,global route,-0.486,-24.7,,0,not routed,
r4,final (flow report),-0.21,-1.19,,0,0,
r4,final (sign-off timing checks),-0.453,-14.47,-0.258,0,not run,
r4_eco,ECO (sign-off but mutants),-0.018,-0.034,0.015,0,0,1453984
r4_eco2_first,second ECO round (sign-off but mutants; stopped in drc),met,,met,0,17 nets unrouted,
r4_eco2b,second ECO round (sign-off),0.101,0.0,0.039,0,0,1454755
r6,final (sign-off slack electrical clocks),-0.341,-2.789,-0.130,0,0,
r6_eco,ECO round (sign-off through lvs; drc stopped),met,0.0,met,0,0,
r6_eco_fix,load fix (sign-off PASS),0.202,0.0,0.058,0,0,1467048
a2_fix,last round after the repair (sign-off PASS),0.086,0.0,0.040,0,0,1319000
b2_reuse,B2 ECO with removed cells reused (sign-off),-0.958,-0.958,0.039,0,0,1323700
b2_revb5,B2 ECO with rebuffer runs cut and resized cells in place (sign-off),-0.922,-0.922,0.041,0,0,1322700
b2_revb6,B2 setup fix on the routed ECO (sign-off),0.014,0.0,0.040,0,0,1322817
b2,B2 by make revb-eco: ECO and setup fix (sign-off PASS),0.014,0.0,0.040,0,0,1322817
