run,rtl,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,record
1,c185eca,global placement,1.049,0.000,0.158,,,496786,runs/01_first_placement.rst
2,23635d8,global placement,-2.213,-2.574,0.159,,,,runs/02_repair_after_placement.rst
3,23635d8,global placement,-0.338,-0.338,0.159,,,687472,runs/02_repair_after_placement.rst
4,f9ab696,global placement,0.005,0.000,0.156,,,,runs/03_lane_fences.rst
5,f9ab696,global placement and legalization,1.422,0.000,0.154,,,697515,runs/03_lane_fences.rst
6,cd6305f,global route,-0.141,-0.282,0.100,23402,,,runs/04_global_route_congestion.rst
7,cd6305f,global route,0.543,0.000,0.108,4208,,,runs/04_global_route_congestion.rst
8,cd6305f,global route,1.314,0.000,0.101,3632,,682824,runs/04_global_route_congestion.rst
9,cd6305f,detailed route,1.309,0.000,0.101,266,0,682771,runs/04_global_route_congestion.rst
10,cd6305f,detailed route and GDS,1.670,0.000,0.106,237,0,692965,runs/05_clock_tree.rst
11,cd6305f,full sign-off,-15.674,-46040.000,-0.024,1065,0,757991,runs/06_first_signoff.rst
12,cd6305f,detailed route and GDS,-21.109,-56760.000,-0.043,94,0,820419,runs/06_first_signoff.rst
13,cd6305f,quick sign-off (slack electrical),-1.753,-33.510,-0.056,,0,,runs/07_shift_mode_closure.rst
14,cd6305f,quick sign-off (slack electrical),-2.806,-2.806,,,0,,runs/07_shift_mode_closure.rst
15,cd6305f,quick sign-off (slack electrical clocks sdc),1.058,0.000,0.098,,0,,runs/07_shift_mode_closure.rst
16,cd6305f,full sign-off from an empty build folder,1.058,0.000,0.098,,0,762302,runs/08_closure.rst
17,cd6305f,quick sign-off (slack electrical structure clocks),1.671,0.000,0.092,,,,runs/08_closure.rst
18,cd6305f,quick sign-off (slack electrical structure clocks),1.742,0.000,0.094,,,,runs/08_closure.rst
19,ce54940,quick sign-off (slack electrical structure clocks equiv),1.155,0.000,0.086,,,,runs/08_closure.rst
20,ce54940,quick sign-off (slack electrical clocks),0.295,0.000,0.092,,,,runs/08_closure.rst
21,ce54940,quick sign-off (slack electrical clocks),-0.110,-0.499,0.090,,,,runs/08_closure.rst
22,ce54940,quick sign-off (slack electrical clocks),0.242,0.000,0.091,,,,runs/08_closure.rst
23,ce54940,quick sign-off (slack electrical clocks structure),0.008,0.000,0.094,,,,runs/08_closure.rst
24,ce54940,full sign-off from a clean checkout (commit 8915735),0.804,0.000,0.088,,0,700524,runs/08_closure.rst
25,ce54940,release run (signoff run --release) on the layout of run 24 at commit 6b3c6b2,0.804,0.000,0.088,,0,700524,runs/09_release.rst
26,941b91f,global placement (clock gates on the desired rows with test_mode on their test enable),1.128,0.000,0.229,,,643035,runs/11_release_1_1.rst
27,c233346,global placement and clock tree (stopped at the tree: core_clk latency 3.149 to 3.420 ns at the placement estimate),1.094,0.000,0.231,,,636548,runs/11_release_1_1.rst
28,c233346,clock tree with gated rows gathered and trees behind the gates (stopped at the tree: 3.193 to 3.321 ns),1.094,0.000,0.231,,,637322,runs/11_release_1_1.rst
29,c233346,detailed route and GDS (flow 5968a44),1.123,0.000,0.113,42,0,,runs/11_release_1_1.rst
30,c233346,quick sign-off (slack electrical clocks sdc constrained structure exceptions) on the layout of run 29,1.045,0.000,0.109,,,,runs/11_release_1_1.rst
31,c233346,full sign-off from a clean checkout (commit 04edfff),1.045,0.000,0.109,,0,619359,runs/11_release_1_1.rst
32,c233346,release run (signoff run --release) on the layout of run 31 at commit 6f3b15e,1.045,0.000,0.109,,0,619359,runs/11_release_1_1.rst
33,c233346 with the ECO 1 patches,ECO 1 layout on release 1.1 rebuilt DEF for DEF and full sign-off of both configurations from a clean checkout (commit 8353431),1.198,0.000,0.109,,0,627198,runs/12_eco1.rst
34,c233346 with the ECO 1 patches,release run (signoff run --release) of signoff/butare_jbm_eco1.toml on the layout of run 33 at commit 13211cd,1.198,0.000,0.109,,0,627198,runs/12_eco1.rst
35,2ea272d,global placement at 10 ns of release 1.2's function on its floorplan (trial; constraints 2280ba7),-0.277,-3.106,0.229,,,,runs/13_speed_grade_trial.rst
36,2ea272d,detailed route and timing ECO of run 35 and the command's timing checks (trial; worst of both modes),-2.094,,0.123,,0,,runs/13_speed_grade_trial.rst
37,52c29c3,detailed route with the request enables and the aligner's reset input changed, port fences and the reset tree rooted at its loads (flow before 918be7d),0.023,0.000,0.415,,,,runs/14_speed_grade_closure.rst
38,52c29c3,detailed route as run 37 with core_rst_n's loads on one buffer at the pin (flow 918be7d; shift +0.517 ns after the shift stage),0.093,0.000,0.389,,,,runs/14_speed_grade_closure.rst
39,52c29c3,full sign-off from a clean checkout (commit 918be7d; stopped during DRC; setup -0.059 ns on the link entry into bank 0),-0.059,-0.059,0.113,,,,runs/14_speed_grade_closure.rst
40,52c29c3,detailed route with banks 0 and 1 swapped in row 1,-0.171,-0.607,0.377,,,,runs/14_speed_grade_closure.rst
41,8547a6c,clock tree with u_ctx_playout in the middle of row 1 (stopped),-0.949,-4.325,0.363,,,,runs/14_speed_grade_closure.rst
42,8547a6c,detailed route with bank 0 beside u_link and each bank's byte registered beside its bank (flow 6648c33),0.228,0.000,0.358,,,,runs/14_speed_grade_closure.rst
43,8547a6c,full sign-off from a clean checkout (commit 6648c33; stopped during DRC; recovery in shift -0.271 ns at 33 registers),-0.271,-5.317,0.100,,,,runs/14_speed_grade_closure.rst
44,8547a6c,full sign-off from a clean checkout (commit a741ea0): SIGNOFF PASS under butare_jbm_100mhz and every own script passing,0.107,0.000,0.096,,0,651372,runs/14_speed_grade_closure.rst
45,8547a6c,release run (signoff run --release) on the layout of run 44 at commit ff6cbae: SIGNOFF PASS,0.107,0.000,0.096,,0,651372,runs/14_speed_grade_closure.rst
46,8547a6c,goals of the release 2.1 limits on run 44's layout (signoff --only power and goals at 3c566b1): power 190.38 mW against at most 150 fails,0.107,0.000,0.096,,0,651372,runs/15_power_recovery.rst
47,dcb6b35,trial of the 20 SRAM clock gates alone on release 2.0's RTL to detailed route: 149.73 mW (flow's own extraction),0.120,0.000,0.107,,0,,runs/15_power_recovery.rst
48,90894a8,trial of the SRAM and register group gates to detailed route (flow dcb6b35): 130.97 mW; one desired row's clock slew 151.86 ps at tt against 150,0.293,0.000,0.121,789,0,,runs/15_power_recovery.rst
49,90894a8,run 48's layout rebuilt with the routed stages' OpenRCX extraction (commit 17512a0): the flow read +0.293 / +0.121 ns where the command read +0.293 / +0.121 ns on run 48,0.293,0.000,0.121,789,0,,runs/15_power_recovery.rst
50,45e0f84,detailed route with gates of at most eight registers and port 1 opened at port 0 writes (flow e1b1ec4),0.273,0.000,0.101,377,0,,runs/15_power_recovery.rst
51,45e0f84,full sign-off from a clean checkout (commit 7973091): SIGNOFF PASS under butare_jbm_100mhz with the 150 mW goal (132.58 mW) and every own script passing,0.273,0.000,0.101,377,0,633560,runs/15_power_recovery.rst
52,45e0f84,release run (signoff run --release) on the layout of run 51 at commit e8b892a: SIGNOFF PASS,0.273,0.000,0.101,,0,633560,runs/15_power_recovery.rst
53,45e0f84,release 2.1's routed stages rebuilt with decaps in every empty site before detailed routing: signoff --only placement to lvs and structure all 10 passed (132.59 mW; DRC 3586 s),0.265,0.000,0.102,,0,633530,runs/16_base_layers.rst
54,45e0f84,lockup latch in chain 0 on release 2.1 rebuilt from stitching: the scan shift check fails on run 51's netlist (1323 cycles for 1324 registers) and passes; a new tree left shift recovery at -0.655 ns and core_clk skew in shift at 0.994 ns,0.213,0.000,0.144,,0,,runs/16_base_layers.rst
55,45e0f84,spare groups on release 2.1 through the clock tree stage: 125 groups and 45.91%; with the spare flops as sinks the core_clk tree reached 4.14 ns at ss in the stage report,0.058,0.000,0.230,,,,runs/16_base_layers.rst
56,633fecc,integrated trial with the spare flops on the nearest leaf (up to 1251 um away) and then on the nets above the leaf cells (1.17 ns of slew; 28 electrical misses after routing); stopped,0.219,0.000,0.111,,0,,runs/16_base_layers.rst
57,633fecc,spare clock cells behind tap buffers two levels above the leaf cells untrimmed: core_clk skew 0.774 ns (own script on the flow's extraction) and a tap wire at 0.639 ns of slew (signoff electrical fails; 21 other checks pass; 138.04 mW),0.340,0.000,0.135,,0,646110,runs/16_base_layers.rst
58,633fecc,tap buffers trimmed to the registers' mean arrival: core_clk skew 0.463 ns and insertion 3.046 ns (own script on the flow's extraction); one tap wire at 0.50 ns of slew,0.323,0.000,0.157,,0,,runs/16_base_layers.rst
59,633fecc,full sign-off from a clean checkout (commit 69306a4): SIGNOFF PASS under butare_jbm_100mhz (138.54 mW) and under butare_jbm on the one layout and every own script passing,0.316,0.000,0.111,144,0,652236,runs/16_base_layers.rst
60,633fecc,release run (signoff run --release) under butare_jbm_100mhz on the layout of run 59 at commit 09bde23: SIGNOFF PASS,0.316,0.000,0.111,,0,652236,runs/16_base_layers.rst
61,633fecc,release run (signoff run --release) under butare_jbm on the layout of run 59 at commit 09bde23: SIGNOFF PASS,0.316,0.000,0.111,,0,652236,runs/16_base_layers.rst
62,a1576fc,metal-only ECO 2 on run 59's database (rebuilt equal to its digest): the lane compares shared with the empty flag's xnor cells (22 spares and 57 nets); slew at ss 1.82 ns against 0.5 ns (electrical fails),0.317,0.000,0.111,,,652236,runs/17_eco2.rst
63,a1576fc,metal-only ECO 2: the compares read the pointer registers and each lane takes one spare group (53 cells and 109 nets); slew at ss 0.915 ns on 121 pins,0.316,0.000,0.111,,,652236,runs/17_eco2.rst
64,a1576fc,metal-only ECO 2: groups chosen for the shortest pointer wires and every join between groups through a spare buf_4 (58 spares and 119 nets); slew at ss 0.792 ns on 157 pins; equivalence with the patched RTL and the frozen check pass,0.306,0.000,0.111,,,652236,runs/17_eco2.rst
65,a1576fc,make signoff from a clean checkout of 8a9b729: release 2.2 rebuilt equal to its digest and the ECO built on it; the three sign-off runs stopped with SIGNOFF ERROR on two lists of open items,0.306,0.000,0.111,,,652236,runs/17_eco2.rst
66,a1576fc,the same checkout at 27e38b0: SIGNOFF PASS under butare_jbm_100mhz and butare_jbm on the rebuilt base with run 59's figures; the ECO run beside them lost its routing check for lack of memory and was stopped,0.316,0.000,0.111,,0,652236,runs/17_eco2.rst
67,a1576fc,the ECO's configuration alone at 7cbe282 with --record: SIGNOFF OPEN under butare_jbm_eco2 (30 passed; slew at ss open at 0.792 ns); every own script passing on the ECO layout and the masks changed only on mcon and met1 to met4 with their vias,0.307,0.000,0.111,,0,652236,runs/17_eco2.rst
68,a1576fc,release run (signoff run --release) under butare_jbm_eco2 on the layout of run 67 at commit e65f083: SIGNOFF FAIL on the open slew item (31 passed); the hand-off checks of the ECO layout pass,0.307,0.000,0.111,,0,652236,runs/17_eco2.rst
69,d4485aa,trial of the frame strobe mend that found the edge from the pin (not kept): routed; setup missed by 1.438 ns from pl_frame to the frame timer's index registers 1.9 mm from the pin,-1.438,-25.984,0.157,203,0,,runs/18_functional_mends.rst
70,3444f6c,first routed layout of the five mends with release 2.2's flow: a core reset branch of 4.3 mm across an SRAM row (recovery -0.413 ns) and pl_req's served and spaced registers a millimetre inside (-0.342 ns),-0.413,-1.498,0.151,148,0,,runs/18_functional_mends.rst
71,3444f6c,tree groups cut at gaps over 100 um and port registers one cell behind an input fenced: setup met on the flow's and the command's extraction; electrical fails on fanout 18 of two clock nets with six spare taps each,0.126,0.000,0.158,234,0,,runs/18_functional_mends.rst
72,3444f6c,variant cutting at a gap only with four pins or more on each side (not kept),-0.063,-0.063,0.140,219,0,,runs/18_functional_mends.rst
73,3444f6c,spare taps kept off clock nets at the fanout limit: no electrical miss; a 10-level core_clk tree (3.25 to 3.45 ns at the estimate and 3.92 ns after routing) and cfg_wdata[16] behind a 1.30 ns delay cell,-0.046,-0.046,0.155,220,0,,runs/18_functional_mends.rst
74,3444f6c,clock sink clusters of 150 um: a 9-level tree of 2.70 to 2.86 ns at the estimate; nothing for the timing ECO to mend,0.255,0.000,0.117,241,0,,runs/18_functional_mends.rst
75,3444f6c,make signoff from a clean checkout of 49e552a: run 74's DEF rebuilt byte for byte; under butare_jbm_100mhz 26 checks passed and electrical failed on unbuffered output ports (cfg_rdata[24] to [31]); stopped,0.255,0.000,0.117,241,,,runs/18_functional_mends.rst
76,3444f6c,make signoff from a clean checkout of 4915346 (output ports buffered): SIGNOFF PASS under butare_jbm_100mhz (138.21 mW) and butare_jbm; the own clock script fails core_clk skew at ss (0.870 ns: five spare groups on early nets),0.085,0.000,0.104,351,0,667220,runs/18_functional_mends.rst
77,3444f6c,make signoff from a clean checkout of 01c8a75 (spare clock cells trimmed with their taps): SIGNOFF PASS under butare_jbm_100mhz (138.13 mW) and butare_jbm; every own script passes (core_clk skew 0.605 ns and insertion 3.318 ns at ss),0.107,0.000,0.104,227,0,667714,runs/18_functional_mends.rst
