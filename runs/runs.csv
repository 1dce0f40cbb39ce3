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
closure_flow_a,"52ba719 and working tree: sign-off parasitics, hold margin at RAMs, buffer tree; old floorplan",routed ECO,+0.103,0.000,+0.024,1817 at 0.15; none at 0.0,0,77036,,,1240565,2427.84 x 1621.62,closure.rst
closure_b1,"52ba719 and working tree: dump link in one room, residual room 1.35 shares, RAM advance before the tree",detailed placement (overflow of global route),+0.170,0.000,,190 at 0.15,not routed,72101,,,1185514,2427.84 x 1621.62,closure.rst
closure_b3,52ba719 and working tree: b1 and geometry room 1.3 shares,detailed placement (overflow of global route),+0.331,0.000,,88 at 0.15,not routed,72036,,,1185834,2427.84 x 1621.62,closure.rst
closure_b4,52ba719 and working tree: b3 and PRED facing the north-east room,detailed placement (overflow of global route),+0.426,0.000,,84 at 0.15,not routed,72282,,,1189118,2427.84 x 1621.62,closure.rst
closure_b5,52ba719 and working tree: b4 and placement density 0.55,detailed placement (overflow of global route),+0.259,0.000,,44 at 0.15,not routed,72753,,,1192021,2427.84 x 1621.62,closure.rst
closure_c,52ba719 and working tree: b3 and a 40% keep-out in the geometry room's mouth,detailed placement (overflow of global route),+0.291,0.000,,127 at 0.15,not routed,72091,,,1185393,2427.84 x 1621.62,closure.rst
closure_b6,52ba719 and working tree: b5 and GEOM and PRED flush with the east edge,detailed placement (overflow of global route),+0.103,0.000,,126 at 0.15,not routed,72947,,,1191437,2427.84 x 1621.62,closure.rst
closure_d30,52ba719 and working tree: b5 and the spine beside COV1 and GEOM at 30%,detailed placement (overflow of global route),+0.296,0.000,,44 at 0.15,not routed,72728,,,1191266,2427.84 x 1621.62,closure.rst
closure_d50,52ba719 and working tree: b5 and the spine beside COV1 and GEOM at 50%,detailed placement (overflow of global route),+0.117,0.000,,855 at 0.15,not routed,72648,,,1191745,2427.84 x 1621.62,closure.rst
closure_e60,52ba719 and working tree: b5 and east setback 60 um with a free channel behind the column,detailed placement (overflow of global route),+0.317,0.000,,67 at 0.15,not routed,72617,,,1190996,2427.84 x 1621.62,closure.rst
closure_e100,52ba719 and working tree: b5 and east setback 100 um with a free channel behind the column,detailed placement (overflow of global route),+0.245,0.000,,76 at 0.15,not routed,73137,,,1194568,2427.84 x 1621.62,closure.rst
closure_f,52ba719 and working tree: b5 and the NCO link on the north edge,detailed placement (overflow of global route),+0.119,0.000,,61 at 0.15,not routed,72465,,,1178605,2427.84 x 1621.62,closure.rst
closure_h30,52ba719 and working tree: f and the spine from COV1 to PRED at 30%,detailed placement (overflow of global route),+0.145,0.000,,none at 0.15,not routed,73151,,,1184856,2427.84 x 1621.62,closure.rst
closure_j1,"52ba719 and working tree: NCO link west, PRED R0, lane room 2 shares, spine at 30%",detailed placement (overflow of global route),-0.150,-2.990,,76 at 0.15,not routed,72815,,,1183533,2427.84 x 1621.62,closure.rst
closure_k17,"52ba719 and working tree: NCO link west, PRED facing north-east, lane 1.7 and geometry 1.3 shares, spine at 30%",detailed placement (overflow of global route),+0.140,0.000,,113 at 0.15,not routed,73867,,,1195358,2427.84 x 1621.62,closure.rst
closure_n3,52ba719 and working tree: k17 and the vector registers fenced in the lane room,detailed placement (overflow of global route),-0.030,-0.030,,2213 at 0.15,not routed,73355,,,1189963,2427.84 x 1621.62,closure.rst
closure_p,"52ba719 and working tree: b5 kept, routed with 0.10 and 0.05 held back",detailed placement (overflow of global route),+0.259,0.000,,"44 at 0.15, 19 at 0.10, 11 at 0.05",not routed,72753,,,1192021,2427.84 x 1621.62,closure.rst
closure_r,"52ba719 and working tree: b5 kept, routed with none held back, ECO setup margin 0.05",routed ECO,+0.096,0.000,+0.056,"44 at 0.15, none at 0.0",0,78291,,,1256563,2427.84 x 1621.62,closure.rst
closure_s,"022a067 and working tree: area recovery (repair_timing -recover_power 100) after each setup repair",routed ECO,+0.008,0.000,+0.044,"52 at 0.15, none at 0.0",0,78170,,,1249975,2427.84 x 1621.62,closure.rst
closure_t,"022a067 and working tree: closure_s and PRED facing the geometry room (R0)",routed ECO,+0.123,0.000,+0.038,"87 at 0.15, none at 0.0",1 router marker,77998,,,1242955,2427.84 x 1621.62,power.rst
regmap_a,"7379ba5: register banks, flow of release 1.0",routed ECO,+0.164,0.000,+0.019,"59 at 0.15, none at 0.0",0,78036,59281,9112,1258187,2427.84 x 1621.62,release_1_1.rst
regmap_b,"5b9054b: regmap_a with hold repaired to 0.06 ns",routed ECO,+0.169,0.000,+0.066,"79 at 0.15, none at 0.0",0,78043,59281,9112,1258738,2427.84 x 1621.62,release_1_1.rst
regmap_c,"56d4d16: regmap_b timed as sign-off times it, ECO setup margin 0.17 ns",routed ECO,+0.181,0.000,+0.065,"52 at 0.15, none at 0.0",0,77507,59281,9112,1253972,2427.84 x 1621.62,flow_timing.rst
regmap_d,"009577c: regmap_c with area recovery after each setup repair (pins placed anew)",routed ECO,+0.189,0.000,+0.069,"47 at 0.15, none at 0.0",0,76171,59281,9112,1228750,2427.84 x 1621.62,release_1_1.rst
regmap_e,"009577c and working tree: regmap_d with recovery in the routed ECO",routed ECO,+0.189,0.000,+0.069,"47 at 0.15, none at 0.0",0,76171,59281,9112,1228750,2427.84 x 1621.62,release_1_1.rst
release_1_1,"4983b87: regmap_d with every pin where release 1.0 placed it",routed ECO,+0.182,0.000,+0.066,"69 at 0.15, none at 0.0",0,76883,59281,9112,1239582,2427.84 x 1621.62,release_1_1.rst
regmap_f,"4983b87 and working tree: a 12 um placement keep-out at each RAM's end that faces the spine",global route,+0.080,0.000,+0.095,44 at 0.15,not routed,,,,,2427.84 x 1621.62,release_1_1.rst
regmap_g,"ce9ce76 and runs/regmap_lane_region.patch with lane 1 alone: lane 1 held to an inclusive region in the lane room",global route,-1.764,-8.265,+0.053,3015 at 0.15,not routed,,,,,2427.84 x 1621.62,release_1_1.rst
regmap_h,"ce9ce76 and runs/regmap_lane_region.patch: lane 1 and the filter control held to the lane room",global route,-2.826,-200.460,-0.549,5558 at 0.15,not routed,,,,,2427.84 x 1621.62,release_1_1.rst
regmap_i,"ce9ce76 and runs/regmap_keepout.patch with 22 um strips: a placement blockage of the halo and 12 um at each RAM's spine end",global route,+0.115,0.000,+0.095,84 at 0.15,not routed,,,,,2427.84 x 1621.62,release_1_1.rst
regmap_j,"ce9ce76 and runs/regmap_keepout.patch: a placement blockage 12 um wide at each RAM's spine end",routed ECO,+0.201,0.000,+0.080,"42 at 0.15, none at 0.0","1 router marker, 1 wiring fault (a loop)",76608,59281,9112,1232306,2427.84 x 1621.62,release_1_1.rst
regmap_k,"ce9ce76 and runs/regmap_tree_liberty.patch: the tree stage reads the kit's cell Liberty",routed ECO,+0.194,0.000,+0.089,"44 at 0.15, none at 0.0",0,77200,59281,9112,1239065,2427.84 x 1621.62,release_1_1.rst
tree_slew18,34992d5 placed layout and working tree (tree stage and global route at four threads): tree builder aims at 0.18 ns leaf slew; ungated-gate buffers buf_2,global route,+0.096,0.000,+0.074,52 at 0.15,not routed,77876,,,1233505,2427.84 x 1621.62,release_1_2.rst
tree_slew20,34992d5 placed layout and working tree (tree stage and global route at four threads): as tree_slew18 with 0.20 ns,global route,+0.065,0.000,+0.077,57 at 0.15,not routed,79428,,,1242900,2427.84 x 1621.62,release_1_2.rst
tree_no16,"34992d5 placed layout and working tree (tree stage and global route at four threads): as tree_slew18, tree cells buf_1 to buf_8 (no buf_16)",global route,+0.114,0.000,+0.073,58 at 0.15,not routed,77497,,,1229134,2427.84 x 1621.62,release_1_2.rst
tree_no16_hold07,34992d5 placed layout and working tree (tree stage and global route at four threads): tree_no16 with the hold margin at 0.07 ns,global route,+0.028,0.000,+0.078,60 at 0.15,not routed,77621,,,1227623,2427.84 x 1621.62,release_1_2.rst
tree_no16_dly,34992d5 placed layout and working tree (tree stage and global route at four threads): tree_no16_hold07 with the delay cells allowed in the tree stage and the repairs (tree latency to 3.098 ns at the tree stage),global route,+0.115,0.000,+0.072,109 at 0.15,not routed,77400,,,1233382,2427.84 x 1621.62,release_1_2.rst
tree_no16_dly15,34992d5 placed layout and working tree (tree stage and global route at four threads): tree_no16_dly with 0.15 ns leaf slew,global route,+0.062,0.000,+0.088,45 at 0.15,not routed,76555,,,1223724,2427.84 x 1621.62,release_1_2.rst
lanes_regions,"34992d5 and runs/regmap_lane_region.patch, changed to hold lane 0 and lane 1 to the lane room and the filter control to the spine strip west of it (the change was not kept)",detailed placement,-3.613,-96.379,+0.283,,not routed,72914,,,1181764,2427.84 x 1621.62,release_1_2.rst
lanes_21,"34992d5 and working tree (from the floorplan at four threads, release 1.1 tree): east column rooms 2.1, 0.8 and 1.1 shares (lane, geometry, north-east)",global route,-0.009,-0.009,+0.074,119 at 0.15,not routed,77197,,,1237862,2427.84 x 1621.62,release_1_2.rst
lanes_20,"34992d5 and working tree (from the floorplan at four threads, release 1.1 tree): east column rooms 2.0, 1.0 and 1.0 shares",global route,+0.110,0.000,+0.084,325 at 0.15,not routed,77036,,,1235982,2427.84 x 1621.62,release_1_2.rst
lanes_19,"34992d5 and working tree (from the floorplan at four threads, release 1.1 tree): east column rooms 1.9, 1.1 and 1.0 shares",global route,+0.071,0.000,+0.076,55 at 0.15,not routed,76641,,,1230978,2427.84 x 1621.62,release_1_2.rst
release_1_2,"1e6d0f1: the tree by its plan (buf_1 to buf_8, leaf slew 0.15 ns), lanes_19 rooms, hold margin 0.07 ns with delay cells",routed ECO,+0.191,0.000,+0.077,"40 at 0.15, none at 0.0",0,77351,59281,9112,1233180,2427.84 x 1621.62,release_1_2.rst
release_1_2_buf16,1e6d0f1 with buf_16 allowed in the tree (full-load power 35.573 mW),routed ECO,+0.231,0.000,+0.080,"60 at 0.15, none at 0.0",0,77070,59281,9112,1231190,2427.84 x 1621.62,release_1_2.rst
eco_a,"working tree before 01c8029: copied cones routed, repair after routing only (stopped at the first routed repair)",functional ECO,-6.779,,-1.912,,not finished,,,9209,,2427.84 x 1621.62,eco_power_floor.rst
eco_b,"working tree before 01c8029: inputs on the nearest net of their buffer tree, repair at placement",functional ECO,-1.011,-51.035,-1.872,,0,,,9209,,2427.84 x 1621.62,eco_power_floor.rst
eco_c,"working tree before 01c8029: repair at global route too, a buffer behind each new gate",functional ECO,-0.353,-13.873,+0.074,,0,,,9209,,2427.84 x 1621.62,eco_power_floor.rst
eco_01c8029,"01c8029: new gates one or two levels up the tree, flops drawn to their gate; sign-off in part -0.596 setup",functional ECO,-0.686,-30.333,+0.071,,0,81010,,9209,1271459,2427.84 x 1621.62,eco_power_floor.rst
eco_9e5e17d,"9e5e17d: every chain keeps its last flop, no input on a buffer of the patch, buf_8 behind the new gates; sign-off in part -0.649 setup, equiv 39 changed registers",functional ECO,-0.706,-29.737,+0.072,,0,,,9209,,2427.84 x 1621.62,eco_power_floor.rst
eco_f,"working tree on 1cb0d2b: solver-proved matches, repairs held to the patch by dont_touch, taps on layout nets without fanout room; copied logic heaped between register bank and read data (overflow 3,176), old residual buffer registers latest at 3.031 ns",functional ECO,-0.697,-12.076,+0.042,3176,0,,,9209,,2427.84 x 1621.62,eco_power_floor.rst
eco_g,"working tree on 1cb0d2b: placer spreads the copied logic, one leaf buffer per gate group; sign-off in part +0.161 setup, equiv 21 read data bits",functional ECO,+0.123,0.000,+0.076,421,0,,,9209,,2427.84 x 1621.62,eco_power_floor.rst
eco_h,"working tree on 1cb0d2b: leaf buffer two levels above the neighbour's net; latest register 2.935 ns",functional ECO,+0.190,0.000,+0.074,,0,,,9209,,2427.84 x 1621.62,eco_power_floor.rst
eco_i,"69e2737 (layout of a3e6b88, DEF 924bf106): cones matched against the layout's netlist and edits proved; sign-off +0.192 setup, +0.070 hold",functional ECO,+0.162,0.000,+0.067,34,0,78838,,9209,1251611,2427.84 x 1621.62,eco_power_floor.rst
release_1_3,"c82eeb7 (layout of a3e6b88, DEF 924bf106, as eco_i): release run SIGNOFF PASS against the record, every own check passed",functional ECO,+0.162,0.000,+0.067,34,0,78838,,9209,1251611,2427.84 x 1621.62,signoff_release_1_3.rst
trial13,"c2f9bbf (release 1.3's power floor merged into rtl/): floorplan at 52.3% of the frozen core under the 55% ceiling; overflow with 0.15 of the tracks held back",global route,+0.109,0.000,+0.082,221,not routed,77482,,9209,1242369,2427.84 x 1621.62,release_1_4.rst
trial14,"working tree on d7123a3 (mends before the NCO rework): start 53.7%, utilization 46.0%",routed ECO,+0.184,0.000,+0.071,461,1,80966,,9809,1304699,2427.84 x 1621.62,release_1_4.rst
release_1_4_a,"661b1a1: sign-off electrical failed on host_clk's port fanout of 11, record run stopped",routed ECO,+0.239,0.000,+0.079,,0,,,9874,,2427.84 x 1621.62,release_1_4.rst
release_1_4_b,"96fda4b (DEF d8f03e5b): host_clk port split behind 2 buffers; record run",routed ECO,+0.223,0.000,+0.076,514,0,80252,,9874,1301622,2427.84 x 1621.62,release_1_4.rst
trial16,"c46f93d (review fixes: correction in the next work's catch-up, strobe at the enable edge ignored): own insertion check failed, latest register 3.026 ns of 3.0",routed ECO,+0.181,0.000,+0.076,409,0,81130,,9940,1311160,2427.84 x 1621.62,release_1_4.rst
trial16_slew,"c46f93d with the leaves' slew aim at 0.12 ns (as 6c5f48d): latest register 2.895 ns, clock checks pass",routed ECO,+0.200,0.000,+0.078,476,0,81659,,9940,1319831,2427.84 x 1621.62,release_1_4.rst
release_1_4_c,"16d3ee1 (DEF a4fb1f1e, the layout of trial16_slew): record run SIGNOFF PASS, every own check passed",routed ECO,+0.200,0.000,+0.078,476,0,81659,,9940,1319831,2427.84 x 1621.62,release_1_4.rst
