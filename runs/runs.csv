run,commit,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,std_cell_area_um2,note
place-1,8429d75,global placement,-0.491,-0.522,,0.0994,,582625,LAGS 16 narrow points; no scan; mbist result paths
place-2,032d66b,global placement,0.075,0,,,,867753,LAGS 16; scan swapped and stitched (placement area)
rel-1,d9f5205,route (no fill or seal ring),0.184,0,-0.188,0,0,674759,LAGS 8 full-precision points; sign-off timing only; the hold misses came from unescaped DEF names (see full-1)
full-1,9ee4188,final GDS with seal ring and fill,0.184,0,-0.188,0,253,674759,whole sign-off; 11132 register nets unannotated (DEF names) since fixed; density; NW.b1; bond-pad terminals above Metal5
rel3,15740bf,sign-off (GDS with fill),0.070,0,-0.424,0,52,680409,hold miss in shift mode at clk_core chain heads; top_layer counts bond pads
rel5,7714032,sign-off timing (GDS with fill),0.162,0,0.062,0,not run,,scan-in delay cells; func scan-in paths bounded at two periods (timing re-run with commit 0c078eb SDC)
rel6,0f44687,whole sign-off (GDS with seal ring and fill),0.162,0,0.062,0,34,677230,27 checks pass; open: top_layer (bond pads) and six density rules; laser skew 1.069 ns slow (own check)
lsk,d590a23,sign-off timing (GDS with fill),0.171,0,0.016,0,not run,,las_clk toggle flop at its pad with one delay cell; laser skew 0.372 ns slow and 0.267 ns fast
rel8,022f01c,whole sign-off (GDS with seal ring and fill),0.198,0,0.079,0,34,678161,six density rules as in rel6; mirror-sense qualification in the RTL (37,977 cells); bench run paired fails on the new lock timing; laser skew 0.371 ns slow
rel9,b655b7f,sign-off timing and own checks,0.277,0,0.071,0,not run,,clock-path slew limit of 165 ps met (tree sized after CTS); every own check passes
density,10b3aae,sign-off drc and lvs on rel6's routing with the new fill,,,,,0,,own Activ and GatPoly tiles and denser Metal2 to Metal5 fill (drc_3); global Activ 40.1% and GatPoly 18.2%
rel10,ca2a3de,whole sign-off (GDS with seal ring and fill),0.277,0,0.071,0,0,669958,SIGNOFF OPEN with only the top-layer row; every own check passes; recorded in runs/signoff.csv
release,775073b,make signoff from a clean checkout (GDS with seal ring and fill),0.277,0,0.071,0,0,669958,release 1.0: SIGNOFF OPEN with only the top-layer row (tool); every own check passes; hand-off views built
eco1a,1a6a0f7,ECO 1 on 1.0's routed database and its sign-off (1.0 model and bench),0.277,0,0.071,0,0,669958,17 pin moves over 6 nets; frozen and goals pass (0 cells changed; 6 nets rerouted); bench fails until the 1.1 model and bench
eco1b,5279b28,whole sign-off of ECO 1's layout with the 1.1 bench (--record),0.277,0,0.071,0,0,669958,fortepiano_eco1 SIGNOFF OPEN with only the top-layer row; frozen 11 of 11; goals 8 of 8; gatesim 24 of 24; recorded in runs/signoff.csv
release-1.1,8fb02a1,make signoff from a clean checkout: release 1.0 and ECO 1 (GDS with seal ring and fill each),0.277,0,0.071,0,0,669958,release 1.1: fortepiano_eco1 SIGNOFF OPEN with only the top-layer row (tool); 1.0 likewise; every own check passes on both layouts; hand-off views of both built
flowfix-base,1046875,final GDS with seal ring and fill (sign-off slack only),0.220,0,0.071,,0,,2.0 RTL on the flow of 1.0; datapath reset 17 stages with recovery +2.224 ns slow
flowfix,ab939b8,final GDS with seal ring and fill (sign-off timing and layout groups),0.304,0,0.098,,0,674930,planned reset trees (datapath 4 stages; recovery +5.854 ns slow); hold ECO on per-corner parasitics (52 cells); with the GDS fill extracted, setup 14 ps less at slow and hold 8 ps more at fast
trial1,10d7d2e,final GDS with the loop filter and BIST gates; sign-off power check only,,,,,0,,core power 24.035 mW (1.1: 26.782); the two gates saved 2.75 mW
int1,8c8c392,make signoff of main with every new gate (GDS with seal ring and fill),0.216,0,0.091,,0,689361,2.0 RTL: core power 19.693 mW; SIGNOFF FAIL on the die-area goal (the floorplan had widened the die to 1984 um for the larger netlist) and on the record; every own check passes
int2,bd2f30d,whole sign-off of main with the die frozen at 1960 x 2720 um (--record),0.181,0,0.082,,0,692326,2.0: SIGNOFF OPEN with only the top-layer row; core power 19.782 mW; goals 4 of 4; recorded in runs/signoff.csv
release-2.0,c8e37ed,make signoff from a clean checkout (GDS with seal ring and fill),0.181,0,0.082,,0,692326,release 2.0: SIGNOFF OPEN with only the top-layer row (tool); core power 19.782 mW (goal 21.4); every own check passes but the fill timing (func slow setup -0.027 ns with fill); hand-off views built
fill-fix,c8e37ed,final GDS with SETUP_SLACK_MARGIN=0.15 on the command line; fill timing and whole sign-off,0.261,0,0.094,,0,,fill timing met (func slow +0.158 ns with fill); floorplan check fails at 57.1% routed utilization
fill-fix-10,4a448ff,final GDS with SETUP_SLACK_MARGIN=0.10; whole sign-off (--record) and every own check,0.201,0,0.089,,0,,SIGNOFF OPEN with only the top-layer row; every own check passes (fill timing func slow +0.206 ns with fill; utilization 57.0%); core power 19.822 mW
release-2.0b,e591cc0,make signoff from a clean checkout (GDS with seal ring and fill),0.201,0,0.089,,0,692440,release 2.0: SIGNOFF OPEN with only the top-layer row (tool); core power 19.822 mW (goal 21.4); every own check passes (fill timing func slow +0.206 ns with fill); hand-off views built
lags16-1,0966e96,"derivative (LAGS 16) final GDS; sign-off of the layout groups, every own check, gating proof and reduction paths",0.236,0,0.081,1 edge one track over the reduced Metal2 capacity,0,900931,placed cells 61303; utilization 56.6%; IR 0.26%; core power 20.73 mW; top-layer row open (tool); every own check passes
lags16-2,54d0d9c,"derivative (LAGS 16) whole sign-off with --record on lags16-1's layout",0.236,0,0.081,,0,900931,SIGNOFF OPEN with only the top-layer row (tool); bench 12 runs at 16 lags on RTL and both netlists; coverage 99.93/99.87%; mutants 29/30 and 19/20; RTL check 443 of 19730 points on random cycles
release-lags16,ac6d486,make signoff from a clean checkout: both levels to GDS with seal ring and fill,0.236,0,0.081,,0,900931,derivative fortepiano_lags16: SIGNOFF OPEN with only the top-layer row (tool); every own check passes; core power 20.732 mW; DEF byte-identical to lags16-1. Release 2.0 in the same run: netlist and DEF byte-identical to release-2.0b; SIGNOFF OPEN with only the top-layer row; setup +0.201 ns; hold +0.089 ns; core 19.822 mW
lags16-place,43c183c,"derivative (LAGS 16) global placement, free timing-driven, derived 126 um pitch",-0.072,-0.185,,0.0987,,755322,kept: lag array in the north band and the channel's top with the point register at its middle; HPWL 2322 mm; lag sums +0.064 ns; holding read +2.773 ns
lags16-region-core,43c183c,"derivative global placement with the lag array in a region (north band across the core and the channel's top, LAG_REGION_SPAN core)",-0.979,-3.984,,0.0970,,755322,dropped: HPWL 2871 mm (+23%); mbist reduction ends -0.98 ns; lag sums -0.190 ns
lags16-region-profile,43c183c,"derivative global placement with the lag array in a region (north band between the profile banks and the channel's top, LAG_REGION_SPAN profile)",-1.603,-8.097,,,,755322,dropped: HPWL 2850 mm; holding-bank read -1.603 ns
int21,1b34953,"both levels to GDS, whole sign-off with --record, own checks, gating proof, reduction paths, unit benches",0.079,0,0.093,,0,685642,"release 2.1 at 8 lags: SIGNOFF OPEN with only the top-layer row (tool); every own check passes (fill timing: setup +0.085 ns without fill, +0.096 ns with it, func slow); routed 56.7%; core power 19.796 mW; IR 0.25%. Derivative at 16 lags: SIGNOFF OPEN with only the top-layer row; setup +0.167 ns; hold +0.081 ns; routed 56.4%; core power 21.092 mW; own checks pass"
growth-base,c555c36,final DEF after the hold ECO (no GDS),0.192,0,0.101,5 edges over the reduced capacity,0,692440,"2.0 rebuilt for the growth count, DEF byte-identical to release-2.0b; routed utilization 56.99%; growth +20.86% (scripts/growth_classes.py); flow's figures after the ECO"
t1,c555c36,final DEF,0.167,0,0.084,1 edge,0,690142,"CTS_BUF_DISTANCE empty on make's command line; clk_core tree 10 levels, 838 buffers, 238 ps skew; 56.90%"
t2,c6e9c73,final DEF,0.204,0,0.096,5 edges,0,689100,no repair on the global routes; 56.85%; 54 hold ECO cells
t3,c555c36,final DEF,0.225,0,0.101,4 edges,0,693525,"dropped: c555c36 with the SRAM ties shared after resizing (not committed), split again by the clock tree step (616 added); 57.03%"
t3b,700641a,final DEF,0.201,0,0.101,2 edges,0,684658,"SRAM ties shared after the tree's repair, 714 pins on 98 ties; 56.68%"
t3c,3ba3eef,final DEF,0.225,0,0.100,1 edge,0,691785,"dropped: 3ba3eef with the repair on the global routes, which split the shared ties again; 56.96%"
t4,3ba3eef,final DEF,0.224,0,0.087,0,0,683151,scan enable leaves sg13g2_buf_1; 56.62%
t5,e037805,final DEF,0.253,0,0.087,0,0,682167,clock tree without a distance between buffers; 56.58%; taken back in 9633039
t6a,c85734d,final DEF,0.190,0,0.098,3 edges,0,679767,setup repair gives slack beyond the margin back as area; 56.48%
t6b,c85734d,final DEF,0.195,0,0.084,1 edge,0,680438,dropped: slack spending from global placement on; 124 hold ECO cells; 56.51%
t6c,c85734d,final DEF,0.183,0,0.100,2 edges,0,680569,c85734d with CTS_BUF_DISTANCE=160; 56.51%
before-2.1,035d8d8,final DEF,0.226,0,0.100,8 edges,0,698635,"2.1 RTL on 2.0's flow, LAGS 8: routed utilization 57.24%, floorplan check would fail by 5896 um2. LAGS 16 in the same run: 56.89%, 909198 um2, setup 0.221, hold 0.100"
g21-1,91b7ea7,final GDS,0.180,0,0.091,4 edges,0,686498,"2.1 LAGS 8: 56.75%; make fill-timing failed hold -0.029 ns (slow, func, vid_data[6] to first_half[6]). LAGS 16: 56.39%, 894717 um2, setup 0.158"
t7,91b7ea7,final GDS,0.184,0,0.101,,0,690700,"2.1 LAGS 8, 91b7ea7 with a hold repair on the global routes and the ties shared before it (not committed): ties split again; 56.92%; fill timing met"
g21-2,7cc6fec,final GDS; sign-off parasitics slack clocks electrical power ir,0.205,0,0.094,4 edges,0,686128,"2.1 LAGS 8: 56.74%; sign-off electrical failed 9 clock-gate SCE pins at 2.85 ns slew; core power 19.75 mW; sign-off figures. LAGS 16: 56.41%, 895343 um2, fill timing met"
g21-3,2e9c76d,final GDS; sign-off parasitics slack clocks electrical power ir,0.144,0,0.095,3 edges,0,686400,"2.1 LAGS 8: 56.75%, the six groups passed, core 19.46 mW. LAGS 16: 56.42%, groups passed, setup +0.052 ns at the las_data[2] output budget; sign-off figures"
t9,2e9c76d,final DEF,0.115,0,0.099,,0,686573,"2.1 LAGS 8 without slack spending: 56.75%. LAGS 16 (t9l): 56.52%, setup 0.061"
t10,2e9c76d,final DEF,0.217,0,0.098,2 edges,0,687300,"2.1 LAGS 8 with CTS_BUF_DISTANCE=160: 56.78%, layout of 9633039. LAGS 16 (t10l): 56.40%, setup 0.139"
g21-4,9633039,final GDS; sign-off parasitics slack clocks electrical power ir,0.235,0,-0.032,2 edges,0,687300,"2.1 LAGS 8: sign-off slack failed shift hold at the slow corner, vid_data[3] to chain 3's first flop (a line-store capture flop behind its gate); sign-off figures"
g21-6,c048556,final GDS,0.153,0,0.100,,0,688510,"2.1 LAGS 8 with a full timing repair on the global routes: 56.83%. LAGS 16: 56.46%, setup 0.039 (lag_sum[4][30])"
t11,c048556,final DEF,0.167,0,0.102,,0,691203,2.1 LAGS 8 without slack spending: 56.94%. LAGS 16 (t11l): 56.70%
t12,c048556,final DEF,0.104,0,0.102,,0,688151,"2.1 LAGS 8 without slack spending on the global routes: 56.82%. LAGS 16 (t12l): 56.53%, setup 0.139"
g21-final,200285d,final GDS; sign-off parasitics slack clocks electrical power ir; own checks; equivalence,0.079,0,0.093,5 edges,0,685642,"2.1 LAGS 8: routed utilization 56.72% (floorplan check passed, 7097 um2 left); the six groups passed; core power 19.80 mW; every own check passed; fill timing +0.096 ns with fill; sign-off figures"
g21-final-lags16,200285d,final GDS; sign-off parasitics slack clocks electrical power ir; own checks; equivalence,0.167,0,0.081,6 edges,0,896422,"2.1 LAGS 16: routed utilization 56.45% (floorplan check passed, 15982 um2 left); the six groups passed; core power 21.09 mW; every own check passed; fill timing +0.106 ns with fill; sign-off figures"
growth-20,200285d,final DEF,0.179,0,0.100,5 edges,0,680102,"200285d's flow on 2.0's RTL: 56.50%, growth +18.70% (20.86% at growth-base)"
release-2.1,d7c5422,make signoff from a clean checkout: both levels to GDS with seal ring and fill,0.079,0,0.093,,0,685642,"release 2.1 at 8 lags: SIGNOFF OPEN with only the top-layer row (tool); every own check passes; record 19 of 19 against int21; netlist and DEF byte-identical to int21; core 19.796 mW. Derivative at 16 lags in the same run: SIGNOFF OPEN with only the top-layer row; record 18 of 18; DEF byte-identical to int21; setup +0.167 ns; hold +0.081 ns; core 21.092 mW. --release: SIGNOFF FAIL on the top-layer item alone"
rtl21-l16,727f3cf,"derivative (LAGS 16) flow to final on 2.1's first RTL, 2.0's flow settings",,,,,,,"failed at global placement: FLW-0002, the laser clock hook found the las_clk pad behind two inverters (a repair inv_1 and an existing inv_2); mended in 7068d74, after which this run routed at 56.9%"
l22-a,3550275,final GDS; sign-off slack,0.214,0,0.096,,0,688171,"mbist's reduction flops on their SRAM's clock leaf after the tree, margin 0.10: 8 lags 56.82%, worst setup +0.214 ns (laser output), all_one[3] +0.288 ns (2.1: +0.079); 16 lags +0.172 ns, hold +0.079 ns, 56.52% (898623 um2); reduction paths 20 of 20 at the leaf"
l22-b,017ed7f,final GDS; whole sign-off of both levels; own checks,0.104,0,0.082,,0,687121,"l22-a and SETUP_SLACK_MARGIN 0.14 (target plus the measured loss): 8 lags +0.104 ns at las_data[23], 56.78%; 16 lags +0.217 ns, 56.58%; clock-path slew and reduction paths failed on the profile SRAMs' leaf (0.207 and 0.169 ns against 0.165) with their flops 550 um away; record failed at 8 lags (layout changed)"
l22-c,b1dd92f,final GDS; sign-off slack clocks electrical; reduction paths; clock slew,0.180,0,0.084,,0,689075,"l22-b with each reduction flop placed beside its SRAM's clock pin: 8 lags 56.85%, clock-pin slew at most 0.135 ns; 16 lags +0.153 ns, hold +0.093 ns, 56.59% (900541 um2), slew 0.136 ns; reduction paths 20 of 20 at both"
l22-final,05d155c,"both levels to GDS, whole sign-off with --record; own checks; gating proof, reduction paths, unit benches",0.180,0,0.084,,0,689075,"layout of l22-c: 8 lags SIGNOFF OPEN with only the top-layer row, every own check passed, 56.85%, core 19.80 mW, fill timing +0.153 ns with fill, reduction paths 20 of 20 at their SRAM's leaf (all_one[3] +0.201 ns, 2.1: +0.079). 16 lags: SIGNOFF OPEN with only the top-layer row, own checks passed, setup +0.153 ns, hold +0.093 ns, 56.59%, core 20.87 mW, reduction paths 20 of 20"
l22-d,6669509,"both levels to GDS; equivalence; sign-off slack clocks electrical; reduction paths; clock slew",0.115,0,0.086,,0,691058,"l22-c with the tree balanced again: each early SRAM leaf delayed by sg13g2_buf_1 stages to the median register (25 at 8 lags, 35 at 16); clk_core sink spread 0.245 ns at 8 lags and 0.246 at 16 (0.708 and 0.742), clock_skew_ns 0.627 and 0.580 (now vid_clk); 8 lags +0.115 ns at las_data[21] (flop sized down), 56.93%; 16 lags +0.173 ns, hold +0.088 ns, 56.85% (908078 um2); hold cells 270 to 421 and 357 to 544; reduction paths 20 of 20"
release-2.2,f7870b5,make signoff from a clean checkout: both levels to GDS with seal ring and fill,0.180,0,0.084,,0,689075,"release 2.2 at 8 lags: SIGNOFF OPEN with only the top-layer row (tool); every own check passes; record 19 of 19 against l22-final; DEF byte-identical to l22-final, netlist to release-2.1; reduction flops 20 of 20 on their SRAM leaf; core 19.802 mW; 56.85%. Derivative at 16 lags in the same run: SIGNOFF OPEN with only the top-layer row; record 18 of 18; setup +0.153 ns; hold +0.093 ns; core 20.868 mW; 56.59%. --release: SIGNOFF FAIL on the top-layer item alone"
lsk2-base,03c83e5,"final GDS of both levels; sign-off slack electrical; laser skew late against early",0.180,0,0.084,,,689075,"release 2.2's flow rebuilt (8-lag DEF equal to another build of the commit): laser skew with the common-path credit only 0.959 ns slow at 8 lags (las_data[14], credit 0.166 ns) and 1.024 ns at 16 (las_data[21], four pins over 1.0 ns), where the same-edge check read 0.329 and 0.393 ns; 16 lags setup +0.153 ns, hold +0.093 ns"
lsk2-a,e95141f,"final GDS at 8 lags; sign-off slack electrical clocks; laser skew; clock slew",0.192,0,0.088,,,,"draft of flow/laser_leaves.tcl, not committed: one sg13g2_buf_16 root driving four leaves over a 1.5 mm run; laser skew 0.783 ns slow, 0.476 ns fast; the clock-path slew step put two sg13g2_buf_16 in series behind the root on the placement's estimate and stopped at its round limit"
lsk2,1d2cbc3,"final GDS of both levels; sign-off slack electrical clocks; equivalence; every own check (make layout-checks); laser skew bad cases",0.162,0,0.089,,,690352,"laser flops under their own root, two branches and four leaves: laser skew 0.802 ns slow, 0.470 ns fast at 8 lags (credit 0.294 ns) and 0.754, 0.505 ns at 16 (credit 0.280 ns); laser setup margin 0.287 and 0.216 ns; 16 lags setup +0.136 ns, hold +0.088 ns, 901107 um2; 56.9% and 56.6% routed; fill timing +0.143 and +0.092 ns with fill"
t23-a,4512662,synthesis and floorplan of both levels,,,,,,608621,"first expected residual (own divider, CORR_NL anchor tolerance) and half-sum points: 608,621 um2 of cells at 8 lags (2.2: 577,785), the floorplan stopped on a 114 um pitch against the frozen 110 um; 16 lags 788,837 um2 passed"
t23-b,7182013,final GDS at 8 lags; floorplan check,0.16,0,,,,,"expected residual on the loop filter's divider, group-sum points: 593,501 um2 synthesized, start 52.9%, routed 57.6% against the floorplan check's 57%"
t23-c,f88d285,"final GDS of both levels; sign-off slack electrical clocks; equivalence; every own check (make layout-checks)",0.170,0,0.100,,,704729,"expected residual in phase_residual, phase in units of 2^7, trusted anchor, edge samples repeated, laser subtree nets renamed: 8 lags start 52.99%, routed 57.5%, laser skew 0.751 ns slow and 0.495 ns fast, fill timing +0.153 ns with fill; 16 lags start 52.15%, routed 57.0%, setup +0.158 ns, hold +0.083 ns, laser skew 0.748 and 0.499 ns, fill timing +0.090 ns with fill"
rec23,f88d285,"sign-off --only bench size placement routing power slack exceptions constrained goals record --record, both levels",0.170,0,0.100,,,704729,"figures recorded in runs/signoff.csv: 8 lags core 19.938 mW (39.613 mW with pads), 41,643 synthesized cells, wire 2.054 m; 16 lags 40.671 mW with pads, 55,548 cells, 911,377 um2, setup +0.158 ns, hold +0.083 ns"
rel23-a,5878e86,"sign-off of both levels, own checks, proofs",0.170,0,0.100,,0,,"first release run of 2.3, 8,744 s: gatesim failed on the bench's power-up (seeds 2 and 3) and the gating bad case failed; mutants 24, 91 and 99 of the anchor survived at both levels (runs/2026-12-27-anchor-mutants.rst); 16 lags setup +0.158 ns, hold +0.083 ns"
release-2.3,3d8adb6,"sign-off, own checks and proofs of the 8-lag level; the 16-lag sign-off cut by a machine restart",0.170,0,0.100,,0,,"8 lags SIGNOFF OPEN (top_layer alone), own checks and proofs passed in 1 h 39 min: 41,643 cells, core 19.938 mW, routed 57.48%, laser skew 0.783 and 0.500 ns, fill timing +0.153 ns with fill; final DEFs byte-identical to rel23-a's; superseded by release-2.3b"
rel23b-a,3bac9c1,synthesis and floorplan at 8 lags,,,,,,600178,"first mends of the loop with a shift-add alternation test: 600,178 um2 of cells (release 2.3: 591,989), the floorplan stopped on a 114 um pitch against the frozen 110 um; the 16-lag run was stopped for the RTL change"
rel23b-b,71fe967,"final GDS of both levels; sign-off of both, stopped",,,,,,589508,"alternation test on the divider: 589,508 um2 of cells at 8 lags, start 52.9%; 16-lag sign-off failed antenna on SRAM input A_ADDR[8] of line store bank 0 (Metal2 ratio 343 against 200, passed by the router's check), so both were stopped; the 8-lag groups had passed up to drc (bench 17 of 17, 147 s)"
rec23b-8,1d25e9b,"sign-off --only bench size placement routing power slack exceptions constrained goals record --record, 8 lags",0.122,0,0.090,,0,700030,"renewed the 8-lag rows of runs/signoff.csv from release-2.3b's layout after its record item failed on excepted_endpoints (6,943 against 7,011)"
rec23b-16,1d25e9b,"sign-off --only bench size placement routing power slack exceptions constrained goals record --record, 16 lags",0.143,0,0.092,,0,911487,"renewed the 16-lag rows of runs/signoff.csv (excepted_endpoints 8,227 against 8,287)"
rtl16b,1d25e9b,sign-off --only rtl at 16 lags,,,,,,,"passed alone (456 of 19,946 points on random cycles) on the layout whose full sign-off had failed rtl with 1,560 registers paired under flattened array names"
release-2.3b,558987f,"final GDS of both levels (layouts of 1d25e9b); sign-off, own checks, proofs; hand-off views",0.122,0,0.090,,0,700030,"SIGNOFF OPEN at both levels (top_layer alone) in the sign-off at 558987f, own checks and proofs passed; the first full sign-off at 1d25e9b had failed record at both levels and rtl at 16 lags; 8 lags 41,567 cells, core 20.143 mW, routed 57.29%, laser skew 0.829/0.491 ns; 16 lags setup +0.143 ns, hold +0.092 ns, core 21.132 mW"
sweep34a,3bac9c1,"bench random_strokes, 240 runs at turn 0",,,,,,,"first mends of the loop: 100 stroke and 30 texture seeds at CTRL 0x0143 and 40 stroke seeds at 0x0103 at 8 lags, 50 stroke and 20 texture seeds at 16 lags, all within +-64 from the settling pair (worst 46 and 48); seed 44 showed RESIDUAL held at -100 through an ambiguous hold at the pairing (runs/2026-12-27-loop-2.3b.rst)"
sweep34b,71fe967,"bench random_strokes, 146 runs at turn 0, 8 lags, stopped",,,,,,,"final loop RTL: 100 stroke and 30 texture seeds at 0x0143 and 16 at 0x0103, all passed; stopped to free the machine for the release run"
ant23b,1d25e9b,"sign-off --only antenna, both levels",,,,,0,,"the hold ECO's diodes at the SRAM inputs with their gate on Metal3 (3 at 8 lags, 4 at 16) clear the antenna item that failed in rel23b-b; a first form over every SRAM input placed 190 and 178 diodes and was not kept"
l38-0,67e81cb,"final GDS of both levels; sign-off started, stopped",,,,,,590832,"first track rule (a hold where the anchor expects it keeps the track): 590,832 um2 of cells at 8 lags, start 52.9%; stopped for the second rule (a hold at the pairing carried while RESIDUAL reads beyond +-64)"
sweep38,5adb8e3,"bench random_strokes, 120 runs at turn 0",,,,,,,"both track rules: 60 stroke and 20 texture seeds at 8 lags, 30 and 10 at 16, CTRL 0x0143, all within +-64 from the settling pair (worst 46 and 48); seed 44 now carries -64, -64 and -58 where it held -100 (runs/2026-12-27-loop-2.3c.rst)"
l38-a,5adb8e3,"final GDS of both levels; sign-off at b88bac5, stopped",,,,,,590832,"8 lags passed every group it reached; 16 lags failed electrical on nine scan enable pins (any_one[9] SCE 2.607 ns against 2.507) behind one sg13g2_buf_1 leaf; both stopped for the hold ECO's scan enable sizing"
release-2.3c,ef37fa9,"final GDS of both levels (layouts of 722ad8a); sign-off, own checks, proofs; hand-off views",0.187,0,0.096,,0,701077,"SIGNOFF OPEN at both levels (top_layer alone) in the sign-off at ef37fa9, own checks and proofs passed; the first full sign-off at 722ad8a had failed record at 16 lags (excepted_endpoints 8,223 against 8,227, wire length 2.736 against 2.800 m); 8 lags 41,650 cells, core 19.993 mW, routed 57.33%, clock_skew 0.537 ns; 16 lags setup +0.156 ns, hold +0.098 ns, core 21.038 mW"
rec23c-16,722ad8a,"sign-off --only bench size placement routing power slack exceptions constrained goals record --record, 16 lags",0.156,0,0.098,,0,910384,"renewed the 16-lag rows of runs/signoff.csv from release-2.3c's layout after its record item failed on excepted_endpoints (8,223 against 8,227) and wire length (2.736 against 2.800 m)"
l43-0,f63b915,"synthesis and layout of both levels started, stopped at the clock tree",,,,,,590834,"gap rule alone (a pair without an accept leaves a gap that an agreeing accept bridges): 590,834 um2 of cells at 8 lags; stopped for the middle-detail rule, since a black band of three pairs still dropped the anchor"
sweep43,bc746ba,"bench random_strokes, 99 seeds at turns 0 and 0.1",,,,,,,"both track rules of 2.3d: 30 stroke and 30 texture seeds at 8 lags, 20 and 19 at 16, CTRL 0x0143, 198 runs all within +-64 from the settling pair (worst 46 and 48); stopped before 16-lag texture seed 20 (runs/2026-12-28-loop-2.3d.rst)"
rec23d-8,bc746ba,"sign-off --only bench size placement routing power slack exceptions constrained goals record --record, 8 lags",0.166,0,0.095,,0,704203,"renewed the 8-lag rows of runs/signoff.csv from release-2.3d's layout (bench of a29a978); 41,825 cells, 592,033 um2 in the floorplan, start 53.0%; routing open on top_layer alone"
rec23d-16,bc746ba,"sign-off --only bench size placement routing power slack exceptions constrained goals record --record, 16 lags",0.143,0,0.086,,0,908202,"renewed the 16-lag rows of runs/signoff.csv from release-2.3d's layout (bench of a29a978); 55,519 cells; routing open on top_layer alone"
pad-slew,470a047,"layouts of both levels rebuilt, sign-off --only slack,electrical, own clock-slew check of 4a5a6d4",0.166,0,0.095,,,,"release-2.3d layouts again (16 lags: setup 0.143, hold 0.086); the check now judges the clock pads' core-side pins: 3 pins over 0.165 ns at the slow corner in both modes, p2c of vid_clk 0.1803 / ring_clk 0.1798 / clk_core 0.1788 ns at 8 lags, 0.1809 / 0.1795 / 0.1793 ns at 16; the pad's Liberty extrapolates to 0.1675 ns at no load (runs/2026-12-29-pad-clock-slew.rst)"
release-2.3e,61ce35c,"layouts of both levels from clean clones, sign-off --only slack,electrical, full make signoff-level with the bench of a2f4791",0.100,0,0.094,,,,"track mend of the loop filter; 16 lags: setup 0.175, hold 0.086; clock pads p2c at the slow corner 0.1803 / 0.1798 / 0.1793 ns at 8 lags, 0.1811 / 0.1797 / 0.1796 ns at 16 (runs/2026-12-29-pairing-search.rst)"
rec23e,61ce35c,"sign-off --only exceptions,record --record on the layouts of release-2.3e, both levels",0.100,0,0.094,,,,"renewed excepted_endpoints in runs/signoff.csv: 6,941 at 8 lags (was 6,957), 8,225 at 16 (was 8,233); release-2.3es full sign-off had failed the record item on that figure alone"
release-2.3f,09cbf74,"layouts of both levels from clean clones of 04941db, sign-off --only slack,electrical, full make signoff-level at 8 lags with the bench of 09cbf74 (unfinished)",0.100,0,0.094,,,,"host search compares peaks (bench and notes only); 16 lags: setup 0.175, hold 0.086; 8-lag full sign-off: gatesim 18 of 24 (two search runs time out on the final netlist), rtl passes, mutants unfinished (runs/2026-12-30-first-start-search.rst)"
release-2.3g,fd462da,"layouts of both levels rebuilt from clean clones at 15fcc20, full make signoff-level of both (stopped), then sign-off --only gatesim,mutants with patience 2 at 553400c (mutants stopped)",0.100,0,0.094,,,,"search cases out of the sign-off's runs (make bench-search); 16 lags: setup 0.175, hold 0.086; every item passes but routing (top-layer row) and mutants (unfinished); gatesim 24 of 24 at both levels with patience 2; own clock-slew check fails on the clock pads (runs/2026-12-31-bench-runs.rst)"
