run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
first_placement,global placement,-0.94,-336.5,-0.53,RUDY 1.11,not routed,1086227
first_route,final,-3.54,-572.7,-0.06,0,0,1191932
sram_clock,final,-1.79,-254.6,-0.11,0,0,1183461
later_placement,global placement,-2.61,-851.3,-0.55,RUDY 1.12,not routed,1076262
