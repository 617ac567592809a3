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
