run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
synth-ways7,38811d0,synthesis,0,0,,,,17268,46911,trial at 7 ways; slack by synthesis estimate; area with macros
synth-ways8,38811d0,synthesis,2,0,,,,18837,48211,default 8 ways; slack by synthesis estimate (ideal clocks unbuffered -203); area with macros
synth-ways9,38811d0,synthesis,2,0,,,,20450,49857,trial at 9 ways; slack by synthesis estimate; area with macros
place-1,ee9a4b2,global placement,-201,-20000,,,,,,first global placement of the real netlist; routed estimates by the router
route-1,ee9a4b2,global route,3,0,15,0,,,,after clock tree and repair at both corners; detailed route clean (0 router violations)
signoff-1,3b7b3d5,sign-off,17,0,10,0,1889,10251,65880,first whole sign-off run in both modes at SS/TT/FF; fails structure ir drc clocks electrical record; see runs/signoff_first.rst
signoff_check,91ae522,sign-off power and IR,,,,,,,,grid before the fix; sign-off IR VDD 3.01% and VSS 5.89% (fail); 19 VDD and 27 VSS pins
ir-trial-pitch21,,detailed route,-1.1,-1.1,14.9,0,0,,,trial not committed; slack at global route; pairs centered and M8 straps gone; estimated IR VDD 2.96% VSS 2.24%
ir-trial-pitch10,,detailed route,18.9,0,9.1,0,0,,,trial not committed; slack at global route; 11 VSS straps left out by the grid builder; estimated IR VDD 1.03% VSS 5.50%
grid_pairs24,d74995b,detailed route,-29.9,-34.2,5.9,0,0,21855,64258,slack at global route; area with macros and taps; clock tree from an uncommitted script; sign-off IR VDD 1.94% VSS 2.04% (pass)
grid_pairs24_final,dc35b79,detailed route,24.0,0,15.0,0,0,21718,62537,slack at global route; area with macros and taps; rebuilt from the clock tree on with the committed scripts; sign-off IR VDD 2.45% VSS 2.07% (pass)
clock-tree-1,d2a5578,sign-off subset,49,0,7,0,,,,clocks electrical slack pass in both modes at SS/TT/FF; SRAM clock buffers and leaf drivers moved to their registers; detailed route clean; see runs/clock_tree.rst
signoff-2,0a3b8bf,sign-off,27.1,0,8.7,0,5746,9915,61413,second whole run; fails drc (M7.W.3 on stack pads) and clocks (slew 84.3 ps at TT and port skew 63.7 ps at SS); see runs/signoff_second.rst
subset-cutpitch,208e9af,sign-off subset,,,,0,0,,,cut pitch of 208e9af with the tree buffer groups not yet committed; drc electrical slack ir pass; two macro clock pins at 80 and 69 ps at TT
signoff-3,c509f1b,sign-off,62.6,0,5.1,0,0,9917,61632,third whole run; SIGNOFF PASS in both modes at SS/TT/FF; figures recorded in runs/signoff.csv; see runs/signoff_second.rst
r14-trial,6b62c33,sign-off subset,23.4,0,-0.8,0,,,,first layout with the ingress advance check; slack clocks electrical; hold shift SS -0.8 ps and +0.4 ps at FF; see runs/signoff_fourth.rst
r14-hold,19ae21f,sign-off subset,67.0,0,7.6,0,,,,second hold repair after the hold buffers are routed and fill-bus pins aligned; slack electrical pass; hold FF +10.4 func and +7.6 shift
r14-ir,19ae21f,sign-off subset,,,,,,,,power and ir with the chip's Pad-strap crossings as feed points; IR VDD 1.75% VSS 1.69%; power 94.2 mW
signoff-4,922b99b,sign-off,44.5,0,11.9,0,0,9892,61358,fourth whole run by make signoff in a clean checkout; SIGNOFF PASS; own checks failed (scan trace through a NAND2 and scan enable nets over 24 loads); see runs/signoff_fourth.rst
signoff-5,fec2d36,sign-off,65.0,0,8.3,0,0,9911,61711,fifth whole run by make signoff in a clean checkout with --record; SIGNOFF PASS and every own check passed; layout of release 1.0
release-1.0,b1103c4,sign-off,65.0,0,8.3,0,0,9911,61711,release run (signoff run --release) on the build of fec2d36; SIGNOFF PASS with 30 checks passed; drc with seeds 3 4 5 passed; 187 of 416 windows drawn in all; see runs/release.rst
eco-patch-fatal,9bc1902,netlist patch,,,,,,,,first release 1.1 RTL with the fatal net driven by two flags and the twin check; 7973 endpoints changed and 37222 matches to prove; stopped; RTL changed to keep the fatal net (runs/eco_1_1.rst 3.1)
eco-incremental,1e8f83d,detailed route,,,,4415,500,,,ECO with only the nets whose pins changed or moved routed again; incremental global route overflow 4415 tracks; detailed route stalled at 500 to 2000 violations in runs of up to 13 minutes (runs/eco_1_1.rst 3.2)
eco-full-route,ac5a8f7,final,-1.4,,10.4,0,0,,,route stage of fe425cf on the tree of ac5a8f7 before it was committed; every signal net routed again; router extraction: setup -1.4 func SS on lead_req_2 to rec0 wd_in (twin loads); hold FF +10.4 func and +5.6 shift; 72 release cells moved by repair
eco-equiv-fail,fe425cf,final,19.6,,12.5,0,0,,,tree of fe425cf before its commit; setup margin 50 ps and post-route hold stage; equivalence failed on 92 registers and gate-level bench fatal after reset: patch read the reset for its inverse (runs/eco_1_1.rst 3.6)
eco-balanced,18aa690,final,7.3,,12.1,0,0,,,patch verified against the routed netlist's structure and chains balanced (920 to 921); gate-level workload passes; router extraction setup +7.3 func SS; whole run stopped on 699 nets without parasitics (bare brackets in new names)
signoff-1.1,802c0db,sign-off,35.2,0,8.4,0,0,10324,65150,whole run --record on the ECO layout of bae5186; SIGNOFF PASS with 30 checks passed and frozen passed (3492 cells added 53 removed 0 moved 36371 nets rerouted); shift hold at SS +5.5 ps
release-1.1,70ab90b,sign-off,35.2,0,8.4,0,0,10324,65150,release run (--release) on the same ECO layout of bae5186; SIGNOFF PASS with 31 checks passed; record check 18 of 18 equal; drc default draw and seeds 3 to 8 alone with 0 judged markers in 222 of 416 windows
release-targets,be9e53a,final,,,,,,,,make release-1.0 and make release-1.1 from commit f8c081b; both md5 checks passed (1b79b98f and 9b93e4b0)
respin-fresh-1.1,3e8c350,sign-off subset,55.1,0,12.3,,,,,release 1.1 RTL placed afresh by the flow; slack only; EC stage +189.9 ps against +35.4 ps on the ECO layout; see runs/respin_1_2.rst 2.1
respin-first,90277aa,sign-off subset,103.0,0,2.1,,,,,first release 1.2 RTL without spares and with tool-placed pins; shift hold at FF +2.1 ps
respin-spares,0178091,sign-off subset,49.6,0,-7.9,,0,,,frozen pins and 208 spare groups; shift hold FF -7.9 ps on a scan head behind the R0 gate; band 49.6% routed against 40%
respin-band,be4059d,sign-off subset,96.8,0,8.8,,0,,,partial band blockage during global placement and 70 ps scan-input margin; band 18.7% routed
respin-review,9615f2c,sign-off subset,37.2,0,10.9,,0,,,RTL after the review fixes; setup on the ingress reload and the EC stage
respin-margin,0559960,sign-off subset,72.8,0,9.4,,0,,,repair with a 40 ps setup margin; shift hold at SS +26.7 ps
signoff-1.2,829805b,sign-off,72.8,0,9.4,0,0,10714,69277,whole run --record on the layout of 0559960 (DEF md5 4063c738); SIGNOFF PASS with 30 checks passed and frozen passed
release-1.2,776027a,sign-off,72.8,0,9.4,0,0,10714,69277,release run (--release) on the layout of 0559960; SIGNOFF PASS with 31 checks passed; record 18 of 18 equal; drc default draw and seeds 3 and 4 with 0 judged markers in 171 of 416 windows
eco13-map1,-,ECO route,-230.8,,,,,,,first spare map at a 1176 ps patch clock; estimate with global-route parasitics; 4 slew misses on spare inputs; ECO scripts before commit 6993b81
eco13-region,-,ECO route,41.0,,,,,,,counter on the dense spare grid south of the controller; reset from a near copy; estimate; ECO scripts before commit 6993b81
eco13-leaves,-,ECO route,-56.6,,,,,,,with the quiesce twin; leaves by sink centre; patch at 400 ps; enable gate 30 um away; estimate; ECO scripts between commits 6993b81 and bf44fb5
eco13-beside,-,ECO route,21.9,,11.4,,,,,twin flags and gates beside the controller; far loads behind spare buffers; estimate; ECO scripts between commits 6993b81 and bf44fb5
signoff-1.3a,9fa7a7c,sign-off,73.2,0,0.8,0,0,10714,69277,first whole run --record; SIGNOFF FAIL: hold goal at FF missed on the quiesce compare register; faults build lacked release 1.2's netlist
signoff-1.3,6a217c4,sign-off,74.4,0,10.5,0,0,10714,69277,make signoff --record on the ECO (DEF md5 f4a460c8); SIGNOFF PASS with 30 checks passed; frozen base layers unchanged; 0 cells added or moved; 174 nets rerouted
release-1.3,8f60c9e,sign-off,74.4,0,10.5,0,0,10714,69277,release run (--release) on the ECO layout (DEF md5 f4a460c8); SIGNOFF PASS with 31 checks passed; record 18 of 18 equal; drc default draw and seeds 3 and 4 with 0 judged markers in 171 of 416 windows
respin14-base,-,sign-off subset,82.1,0,12.6,,0,,68571,release 1.2's flow on release 1.3's RTL synthesized whole (DEF md5 af9679ea); slack electrical clocks; port skew 36.4 ps on the L3 port register; clock-pin slew 49.3 ps; shift hold SS +33.6 ps
respin14-spares,-,sign-off subset,100.8,0,6.9,,0,,69640,spare flops as scan flops on the chains and first port leaves (DEF md5 e60a4989); port skew 37.9 ps at a gated chain end in shift mode; func port skew 23.2 ps; hold FF on a scan path behind a clock gate
respin14-branches,-,sign-off subset,97.9,0,12.4,,0,,69402,port branches judged over all port registers and chain ends on plain flops (DEF md5 774140da); port skew 24.3 ps on a gated completion entry; shift 15.1 ps
respin14-final,-,sign-off subset,74.6,0,10.9,,0,10733,69026,five passes of port branches (DEF md5 071cc849); port skew 16.7 ps; clock-pin slew 37.2 ps; shift hold SS +32.2 ps; 14155 scan flops on 16 chains; see runs/respin_1_4.rst
respin14-rtl,024ab33,sign-off subset,90.6,0,11.4,,0,,,release 1.4's RTL on the flow of respin14-final (DEF md5 0ca7a30a); slack electrical placement frozen passed; floorplan check fails the starting utilization 53.4%
respin14-band,288158e,sign-off subset,84.8,0,10.6,,0,10851,70299,spare zone over the band between the copies' regions: 232 groups (DEF md5 e2a79c4a); starting utilization 53.4% listed in signoff/pending
signoff-1.4,cfae3a4,sign-off,84.8,0,10.6,0,0,10851,70299,make signoff --record on the layout of 288158e (DEF md5 e2a79c4a); SIGNOFF PASS with 30 checks passed; frozen ports pins pin order and outline against release 1.3 unchanged; port skew 13.3 ps
release-1.4a,e047bd3,sign-off,84.8,0,10.6,0,0,10851,70299,release run (--release) on the layout of 288158e; SIGNOFF PASS with 31 checks passed; record 18 of 18 equal; its GDS was streamed again with new time stamps afterwards
release-1.4b,906b8ec,sign-off,84.8,0,10.6,0,0,10851,70299,release run on the GDS streamed without time stamps; SIGNOFF FAIL: the faults check's fault copy could not build on a full disk; every other check passed
release-1.4,a3ad357,sign-off,84.8,0,10.6,0,0,10851,70299,release run (--release) on the layout of 288158e (DEF md5 e2a79c4a, GDS md5 7cde06c7); SIGNOFF PASS with 31 checks passed; record 18 of 18 equal; drc draws of seeds 2 to 15 with 0 judged markers; 275 of 416 windows
start950-1.4,4cb8785,sign-off subset,-38.6,-3304,10.6,,,,,release 1.4's routed layout (DEF md5 e2a79c4a) timed at 950 MHz with signoff run dir_slice_950 --only slack; 221 endpoints miss; classes by scripts/path_classes.tcl in runs/grade_950.rst
grade950-a1,930c53a,sign-off subset,77.5,0,12.0,0,,11116,71739,first 950 MHz layout: synthesis at 1.0526 ns and the flow unchanged (DEF md5 bfb27751); slack and electrical passed; global route estimate +54.9 ps; SLVT 9.6%
signoff-1.5a,f758bf2,sign-off,77.5,0,12.0,0,0,11116,71739,make signoff --record on the same layout; power failed (workload at 1.176 ns) and so ir; stopped after drc with every other check run so far passed
signoff-1.5,96a527e,sign-off,77.5,0,12.0,0,0,11116,71739,make signoff --record (DEF md5 bfb27751); SIGNOFF PASS with 30 checks passed; frozen ports pins pin order and outline against release 1.4 unchanged; port skew 14.7 ps; IR 1.96%; power 109.4 mW
release-1.5,fcff1cd,sign-off,77.5,0,12.0,0,0,11116,71739,release run (--release) on the layout of f758bf2 (DEF md5 bfb27751, GDS md5 e424bd24); SIGNOFF PASS with 31 checks passed; record 18 of 18 equal; drc draws of seeds 2 to 11 with 0 judged markers; 263 of 416 windows
ci-1.5,03e97a2,placement,,,,,,,,make ci on a clean clone with an empty HOME passed in 563 s (bench coverage mutants upset cases synthesis cell list equivalence flow through placement floorplan check early sign-off of dir_slice_950 feed points)
handoff-1.5,a342f21,hand-off,77.5,0,12.0,,,,71739,make handoff: manifest names the release run; clean tree; DEF and GDS equal; 41 of 41 inputs; model check passes at SS TT FF at 1.0526 ns; models-against-1.4 compares 54 port groups
bench-1.6-before,77a73ba,bench,,,,,,,,workload run with the response burst and rate windows on release 1.5's RTL (rtl of ff16492): BENCH FAIL; srsp_ready low in 126 of 574 cycles; 445.8 accepts per kcycle at 1.49 and 390.9 at 1.99 responses per request
bench-1.6,19944bf,bench,,,,,,,,make bench on release 1.6's RTL: 12 runs pass; 500.0 accepts per kcycle at 2.00 responses per request; srsp_ready low in 0 of 448 cycles; coverage 99.7%/99.5%; mutants 27 of 30 and 18 of 20
groute-1.6-950,2dcda6f,global route,49.5,0,15.0,0,,,,950 MHz grade: synthesis at 1.0526 ns (52978 cells by synthesis; SLVT 6.1%) and the flow unchanged; global route estimate at both corners; 1791 gcell edges over the adjusted capacity with free tracks
groute-1.6-850,39d8ced,global route,60.4,0,15.0,0,,,,850 MHz grade in the worktree of HEAD: synthesis at 1.176 ns (53032 cells by synthesis; SLVT 3.9%); global route estimate at both corners
signoff-1.6-950,938526a,sign-off,69.8,0,11.0,0,0,11177,71626,make signoff --record (DEF md5 cbf2a6cf); SIGNOFF PASS with 30 checks passed; frozen against release 1.4 unchanged; port skew 14.6 ps; slew 31.0 ps; IR 1.97%; power 109.9 mW; SLVT 10.1%; 14489 scan flops
signoff-1.6-850,3266e89,sign-off,88.0,0,8.4,0,0,11186,72550,make signoff-850 --record (DEF md5 91e2f77d); SIGNOFF PASS with 30 checks passed; frozen against release 1.4 unchanged; port skew 16.1 ps; slew 37.2 ps; IR 1.76%; power 98.9 mW; SLVT 5.6%; 14489 scan flops
release-1.6-950a,6403217,sign-off,,,,,,,,first release run of the 950 MHz grade; stopped after lock size and structure passed so that constraint comments could be brought up to date first
release-1.6-950,26039d4,sign-off,69.8,0,11.0,0,0,11177,71626,release run (--release) on the layout of 2dcda6f (DEF md5 cbf2a6cf; GDS md5 8238b816; rebuilt with the same md5 after constraint comments changed); SIGNOFF PASS with 31 checks passed; record 20 of 20 equal
release-1.6-850,26039d4,sign-off,88.0,0,8.4,0,0,11186,72550,release run (--release) of signoff/dir_slice.toml on the 850 MHz layout (DEF md5 91e2f77d; GDS md5 a865ea9f; rebuilt with the same md5); SIGNOFF PASS with 31 checks passed; record 20 of 20 equal
handoff-1.6,1fb820a,hand-off,,,,,,,,make handoff and make grade-850-handoff: each manifest names its release run; clean tree; DEF and GDS equal; 41 of 41 inputs; model checks pass at SS TT FF at each grade's period; models against release 1.4 compared for 54 port groups in each grade
ci-1.6,1fb820a,placement,,,,,,,,make ci (.ci/run) on a clean clone with an empty HOME passed in 575 s (lock design bench coverage mutants bench-assert upset cases synthesis cell list equivalence flow through placement floorplan check early sign-off of dir_slice_950 feed points)
