run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,logic_cells,flops,std_cell_area_um2,core_um,record
first_placement,5792558,detailed placement,-0.193,-5.545,-0.646,0.0995,not routed,121491,103113,13973,1834525,2792.16 x 1859.76,first_placement.rst
port_buffers,ef7c25a,detailed placement,-0.343,-9.545,-0.623,0.0992,not routed,120926,102650,13973,1830923,2784.48 x 1859.76,port_buffers.rst
ci_check,b658bd7,detailed placement,-0.275,-9.610,-0.532,0.0994,not routed,112598,94876,11820,1641299,2688.00 x 1791.72,
clock_gating,c26a93a,detailed placement,-0.303,-1.428,-0.510,0.0994,not routed,77217,62738,9164,1217437,2448.96 x 1632.96,clock_gating.rst
lanes_2,66fd86e,detailed placement,-0.070,-0.079,-0.449,0.0988,not routed,70797,58278,9110,1157464,2421.12 x 1614.06,lanes.rst
lanes_1,66fd86e,synthesis,,,,,,49037,46684,7987,797465,,lanes.rst
lanes_3,66fd86e,synthesis,,,,,,74292,71106,10337,1133881,,lanes.rst
first_route,5e8e8a3,routed ECO,+0.083,0.000,+0.101,0,0,,58278,9110,,2421.12 x 1614.06,first_route.rst
signoff_first,600dc0b,sign-off,+0.258,0.000,+0.028,0,0,78706,58278,9110,1244633,2421.12 x 1614.06,signoff_first.rst
placement_rebuffers,52b0d8a,hand-off views,+0.230,0.000,+0.101,0,0,77416,58278,9110,1239638,2421.12 x 1614.06,clock_checks.rst
power_gating,9003fb2,hand-off views,+0.063,0.000,+0.101,0,0,82145,59592,9112,1261536,2427.84 x 1621.62,power_gating.rst
signoff_final,ce9d1fb,sign-off,+0.199,0.000,+0.110,0,0,82145,59592,9112,1262325,2427.84 x 1621.62,signoff_first.rst
