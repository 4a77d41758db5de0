run,date,commit or state,stage reached,WNS ns,TNS ns,worst hold ns,GRT overflow,DRC count,cell area um2,note
place_base,2026-12-23,8e0fcbc,placement,-0.311,-1.035,,,,799594,slow corner on placement estimates; starting point for the clock tree
route_first,2026-12-24,8e0fcbc with the clock tree and routing hooks,fill (no GDS),-0.209,-0.355,0.050,0,0,973807,WNS and hold after the clock tree repair on estimates; extracted trees 324 ps apart (clock_balance.rst; route_first.rst)
rtl_update,2026-12-24,9b00e07 with the same hooks,global route (stopped),-0.463,-7.5,0.050,0,,,new RTL; WNS on global route estimates; stopped before detailed routing since its clock balance used the platform's wire estimate
a0_route,2026-12-24,9b00e07 with the clock wire estimate and leaf choice,GDS,0.281,0.000,-0.047,0,0,975766,extracted (LEF via resistance) both corners in one session; hold misses at u_align_a inputs at fast; trees 86 ps apart at slow (a0_route.rst)
a0_eco,2026-12-24,9b00e07 with the ECO stage,GDS and hand-off,0.278,0.000,0.010,0,0,976211,27 delay cells and 1 diode on the routed a0_route; one corner and mode a session; trees 86 ps apart at slow (a0_route.rst)
a0_rebuilt,2026-12-24,rebuild with kept A1 registers and fixed names (this commit),GDS and hand-off,0.056,0.000,-0.0165,0,0,978807,sign-off runs base2 and eco2: structure parasitics power IR (0.12%) clocks antenna pass; hold misses 1-2 endpoints by 16 ps; slew 2 SRAM pins; power 79.2 mW
a0_eco3,2026-12-24,26481be without the diode hold,GDS (ECO),-0.551,,0.062,0,0,,ECO with slew and hold margins; repair_design split 13 nets over the fanout limit only through diodes; capacitance and setup misses (a0_eco_margins.rst)
a0_eco4,2026-12-24,26481be,GDS (ECO),0.050,0.000,0.063,0,0,985818,ECO holds the diode-only nets; slack electrical clocks routing antenna pass (a0_eco_margins.rst)
a1_first,2026-12-24,b95d2d1 on a0_eco4,GDS (A1 ECO),0.050,0.000,0.063,0,,985818,58 spares; equiv rtl gatesim slack pass; 2 antenna misses and a frozen table that held the signal metals (a1_eco.rst)
a1_relay,2026-12-24,b8c5dc6 on a0_eco4 (6 threads),GDS (A1 ECO),,,,0,0,,71 spares with relays; no antenna violation; layer comparison passes (a1_eco.rst)
clean_signoff,2026-12-24,b8c5dc6 clean clone,A0 GDS and full sign-off,0.050,0.000,0.063,0,0,985818,29 checks pass; record failed only on its stale pending row; runs/signoff.csv written (signoff_clean.rst)
clean_signoff_a1,2026-12-24,b8c5dc6 clean clone,A1 GDS and full sign-off,0.047,0.000,0.063,0,0,985818,SIGNOFF PASS vauxite_a1 with 30 checks; figures recorded (signoff_clean.rst)
a0_pass,2026-12-24,ff2ed6f on the clean run's A0 layout,full sign-off,0.050,0.000,0.063,0,0,985818,SIGNOFF PASS vauxite with 30 checks; record within 2% of runs/signoff.csv
fill06,2026-12-24,1c517ff with the fill stage (0.6 um spacing),A0 fill and GDS on the working build,0.050,0.000,0.063,0,,985818,first fill rules; kit density deck: Metal1 37.6% Metal2 28.9% Metal3 30.6% Metal4 36.1% Metal5 39.6% TopMetal1 41.3% (fill.rst)
a0-fill,2026-12-24,1c517ff with the fill stage (0.6 um spacing),full sign-off of A0 with fill,0.050,0.000,0.063,0,0,985818,SIGNOFF PASS vauxite with 30 checks; DRC with extra rules clean on the fill; SPEF capacitance equal to the run without fill (fill not extracted)
a1-fill,2026-12-24,1c517ff with the fill stage (0.6 um spacing),A1 sign-off,,,,,,,stopped by hand after 14 groups had passed once the fill spacing changed to 1.0 um
fill-timing-06,2026-12-24,1c517ff with the fill stage,flow timing with grounded fill,-0.022,,0.298,,,,slow corner with the fill drawn as grounded wires at 0.6 um spacing; 0.8 and 1.0 um tried at nominal RC (-0.050 and -0.041 ns change); spacing set to 1.0 um (fill.rst)
fill10,2026-12-24,f1f47ea,A0 fill and GDS on the working build,0.050,0.000,0.063,0,,985818,fill at 1.0 um spacing; 365658 shapes on Metal1 to Metal5; kit density deck: Metal1 36.5% Metal2 24.5% Metal3 26.5% Metal4 32.6% Metal5 36.2% TopMetal1 41.3%
fill-timing-10,2026-12-24,f1f47ea,make fill-timing,0.004,,0.090,,,,grounded fill bound: slow setup 0.0499 to 0.0040 ns; fast hold 0.0627 to 0.0896 ns; slow hold 0.3010 to 0.2999 ns
fill10-a1,2026-12-24,f1f47ea,A1 ECO with refill on the working build (4 threads),,,,,,,71 spare cells rewired; 0 instances changed; 0 antenna; Metal1 to Metal5 refilled with 364750 shapes; TopMetal1 fill kept
handoff-readback-old,2026-12-24,884d398 on views from before the fill,make handoff-readback,,,,,,,FAIL: no spare map in the old package; VDD and VSS written as signal inputs in every Liberty view; fixed in flow/handoff_corner.tcl
handoff-readback-fill10,2026-12-24,884d398,make handoff-readback on both packages,,,,,,,PASS for A0 and A1 at slow typ fast; handoff-readback-detects passes (LEF pin removed is caught)
checks-fill10,2026-12-24,884d398,make checks on the fill10 layouts,,,,,,,scan-shift x-after-reset targets clock-slew layer-compare and all bad-input tests pass; latency-equal failed on stale bench folders of an older run and passed on those of a0-fill10 and a1-fill10 (290 symbols)
a0-fill10,2026-12-24,f1f47ea working build,full sign-off of A0 with 1.0 um fill,0.050,0.000,0.063,0,0,985818,SIGNOFF PASS vauxite with 30 checks; DRC with extra rules 2146 s; figures equal to the run without fill (fill.rst)
a1-fill10,2026-12-24,f1f47ea working build,full sign-off of A1 with refill,0.047,0.000,0.063,0,0,985818,SIGNOFF PASS vauxite_a1 with 31 checks; frozen passed with the refill; DRC 2196 s
margins-fill10,2026-12-24,f1f47ea working build,slow-corner setup by unit (one STA session),0.050,,,,,,figures dropped: they came from a script that was not committed; make fill-timing now reports the worst slack of each unit (runs/fill_1_1.rst)
a0-release-trial,2026-12-24,f1f47ea working build,signoff run --release of A0 (4 threads),0.050,0.000,0.063,0,0,985818,SIGNOFF PASS vauxite with 30 checks; the same verdict as a0-fill10; DRC ran without the kit's extra rules (a release of over 10000 cells leaves them out); a trial and not the release
a1-release-trial,2026-12-24,f1f47ea working build,signoff run --release of A1 (6 threads),0.047,0.000,0.063,0,0,985818,SIGNOFF PASS vauxite_a1 with 31 checks; the same verdict as a1-fill10; DRC without the kit's extra rules; a trial and not the release
formal-mutant,2026-12-24,e740590 working checkout,sh tests/formal/run_mutant.sh,,,,,,,all 6 tasks as expected: the traceback survivor proved invisible at the decoder and back-end ports (k-induction depth 16); the stuck-at-0 mutant fails the same miters; 13 min 32 s
metric-bound-bmc,2026-12-24,adf1400 scratch,BMC of metric_bound on one decoder,,,,,,,exploratory and not committed; fails at step 10 only with equalizer strobes outside phase 4 (not reachable); with the strobe held to phase 4 clean to depth 23 then stopped by its 25 min limit; unproved
release-1.0 A0,2026-12-24,adf1400 clean checkout,make signoff SIGNOFF_FLAGS=--record (8 threads),0.050,0.000,0.063,0,0,985818,SIGNOFF PASS vauxite with 29 checks (record written and not compared); DRC with extra rules 2066 s; runs/signoff.csv written byte-identical to the committed one
release-1.0 A1,2026-12-24,adf1400 clean checkout,same make signoff,0.047,0.000,0.063,0,0,985818,SIGNOFF PASS vauxite_a1 with 30 checks incl. frozen (record written); read-back of both packages and make checks PASS; whole run 2 h 31 min exit 0
release-a0,2026-12-24,adf1400 clean checkout,signoff run --release of A0 (5 cores),0.050,0.000,0.063,0,0,985818,SIGNOFF PASS vauxite with 30 checks; record 17 of 17; DRC without the kit's extra rules (release of over 10000 cells)
release-a1,2026-12-24,adf1400 clean checkout,signoff run --release of A1 (9 cores),0.047,0.000,0.063,0,0,985818,SIGNOFF PASS vauxite_a1 with 31 checks; the same verdict as the ordinary run
scan-order,2026-12-24,adf1400 clean checkout build,scripts/scan_shift.sh on the final A0 and A1 netlists with the placement chain report,,,,,,,PASS for both: chains equal to the report and all 8 shift; make checks had read the report from the ECO reports folder where none is written so its comparison was skipped without a message
fill10-b,2026-12-25,17ebe7e working build (release 1.0 fill script and rules from f7dd161),fill stage and density deck on the ECO database,0.0040,,0.0896,,,,"grounded-fill bound, slow and fast corner, func mode; deck: Metal2 24.46% (13 windows below 25%, lowest 19.0%), Metal3 26.49% (9 windows, lowest 20.9%), Metal4 32.63%; its deck log and report are the bad input of make fill-density-detects"
fillu,2026-12-25,17ebe7e trial on base/6_final.odb (before the hold ECO),fill at 0.42 um on Metal2 to Metal4 with only clock nets protected,-0.0505,-0.0926,0.1154,,,,"grounded fill, slow corner, func mode; units lost up to 0.713 ns (alignment); deck: Metal2 40.11%, Metal3 42.32%, Metal4 58.82%"
fillp4,2026-12-25,17ebe7e trial on base/6_final.odb,threshold 0.4 ns on the wire's own layer,,,,,,,"density only: 767 nets protected by slack; Metal2 40.41%, Metal4 59.36% (windows by scripts/fill_windows.py); not timed"
fillp08,2026-12-25,17ebe7e trial on base/6_final.odb,threshold 0.8 ns on the wire's own layer; Metal4 1.2 um between fill,-0.0109,-0.0109,0.1103,,,,"grounded fill, slow corner, func mode; deck: Metal2 39.00%, Metal3 40.76%, Metal4 45.57%"
fillp10,2026-12-25,17ebe7e trial on base/6_final.odb,threshold 1.0 ns on the wire's own layer,-0.0110,-0.0110,0.1094,,,,"grounded fill, slow corner, func mode; deck: Metal2 38.57%, Metal3 40.10%, Metal4 45.35%"
filla08,2026-12-25,17ebe7e trial on base/6_final.odb,threshold 0.8 ns with no fill above or below protected wires,0.0111,,0.1226,,,,"grounded fill, slow corner, func mode; deck: Metal2 36.56%, Metal3 38.86%, Metal4 38.56%; the settings of commit 17ebe7e"
filla10,2026-12-25,17ebe7e trial on base/6_final.odb,threshold 1.0 ns with no fill above or below protected wires,0.0114,,0.1169,,,,"grounded fill, slow corner, func mode; deck: Metal2 35.66%, Metal3 37.84%, Metal4 36.80%"
fill-timing-17ebe7e,2026-12-25,17ebe7e working build,make fill-timing of A0 and A1,-0.6317,,0.0938,,,,"A0 +0.0049 setup, hold +0.0938 fast, 400.3 to 454.6 pF slow; A1 -0.6317 at spare_153_0/D because the change's nets were not protected; A0 deck Metal2 36.53%, Metal3 38.85%, Metal4 38.62%"
fill-timing-a1-734e1a9,2026-12-25,734e1a9 working build,A1 refill with its own protected nets and make fill-timing of A1,-0.2065,,0.0940,,,,"10060 nets protected; the change path to spare_153_0/D still lost 0.31 ns with the fill grounded"
s0-s1,2026-12-25,40277a2 settings on the working build (trials),strong tier below 0.3 ns (3.0 um on Metal1 to Metal5),0.0107,,,,,,"grounded fill, slow corner, func mode: A0 +0.0355, A1 +0.0107; deck: A0 Metal2 36.02% Metal5 35.31%, A1 Metal2 35.76% Metal5 35.09%"
fill-timing-40277a2,2026-12-25,40277a2 working build,make fill-timing of A0 and A1 (16 runs each),0.0107,0.0000,0.0937,,,,"grounded fill: setup slow func A0 +0.0355 A1 +0.0107, shift A0 +2.4861 A1 +2.4791; hold slow A0 +0.2929 A1 +0.2982, fast A0 +0.0937 A1 +0.0955; slow signal capacitance A0 400.3 to 453.0 pF, A1 404.0 to 456.0 pF (runs/fill_timing_1_1)"
ci-trial-40277a2,2026-12-25,40277a2 clean clone,bash .ci/run with an empty HOME,,,,,,,8 passed 0 failed (fill-density-detects included)
release-1.1 A0,2026-12-25,40277a2 clean checkout,make signoff SIGNOFF_FLAGS=--record (8 threads),0.050,0.000,0.063,0,0,985818,"SIGNOFF PASS vauxite with 29 checks (record written, byte-identical); fill stage density PASS: Metal2 36.02%, Metal5 35.31%"
release-1.1 A1,2026-12-25,40277a2 clean checkout,same make signoff,0.047,0.000,0.063,0,0,985818,"SIGNOFF PASS vauxite_a1 with 30 checks incl. frozen; density PASS (Metal5 35.09%); make checks PASS incl. fill-density; read-back of both packages FAIL (chain report names compared without escapes); whole run 2 h 30 min exit 2"
release-1.1-tail,2026-12-25,f4ac4b8 scripts on the release-1.1 build,make handoff-readback of both packages and handoff-readback-detects,,,,,,,PASS for both packages at slow typ fast; the bad input (LEF pin removed and one flop of each chain renamed) rejected
release-a0-1.1,2026-12-25,40277a2 clean checkout build,signoff run --release of A0 (-j 5),0.050,0.000,0.063,0,0,985818,SIGNOFF PASS vauxite with 30 checks; record 17 of 17
release-a1-1.1,2026-12-25,40277a2 clean checkout build,signoff run --release of A1 (-j 5),0.047,0.000,0.063,0,0,985818,SIGNOFF PASS vauxite_a1 with 31 checks; record 17 of 17
cts-trials-1.2,2026-12-25,release 1.1 placement with scratch tree settings,clock tree stage without repair (17 trials),,,,,,,"clock power estimate 33.24 mW (stock) to 12.24 mW; chosen w6: 13.73 mW, skew 0.347 ns, tree 34,793 um2 (runs/clock_1_2.rst)"
working-1.2,2026-12-25,19112d2 with the review's fixes (working build),fill stage and density deck,0.048,,,0,,,"GRT WNS -0.400; extracted trees 0.133 ns apart; Metal5 34.43% below 35% (M5.j); sign-off power 59.40 mW, clock 13.36 mW (runs/clock_1_2.rst)"
release-1.2-first A0,2026-12-25,eb2798b clean checkout,make signoff SIGNOFF_FLAGS=--record (8 threads; stopped in A1 sign-off),0.0108,0.000,0.077,0,0,925498,"SIGNOFF PASS vauxite with 29 checks; clock 13.36 mW, total 59.40 mW; density PASS (Metal2 35.44%, Metal5 47.45%); A1 before fill -0.132 ns at spare_153_0/D (runs/a1_eco.rst)"
a1-flag-trial,2026-12-25,aa8d71e A1 ECO on the release-1.2-first A0 database,A1 ECO (no fill),,,,,,,"flag at the tree's end: its input +1.830 ns, clear path +5.61 ns, read path +3.66 ns at the slow corner (extracted, scaled 1.12)"
ci-trial-aa8d71e,2026-12-25,aa8d71e clean clone,bash .ci/run with an empty HOME,,,,,,,8 passed 0 failed
release-1.2 A0,2026-12-25,aa8d71e clean checkout,make signoff SIGNOFF_FLAGS=--record (8 threads),0.0108,0.000,0.077,0,0,925498,"SIGNOFF PASS vauxite with 29 checks (record written); clock 13.36 mW, total 59.40 mW, utilization 51.9%; density PASS (Metal2 35.44%); fill-timing grounded +0.0023 ns (runs/signoff_release_1_2.rst)"
release-1.2 A1,2026-12-25,aa8d71e clean checkout,same make signoff,0.0108,0.000,0.079,0,0,925498,"SIGNOFF PASS vauxite_a1 with 30 checks incl. frozen; clock 13.37 mW, total 59.42 mW; density PASS (Metal2 35.37%); read-back of both packages PASS; make checks PASS with bad inputs; whole run 2 h 40 min, exit 0"
release-a0-1.2,2026-12-25,aa8d71e clean checkout build,signoff run --release of A0 (-j 4),0.0108,0.000,0.077,0,0,925498,SIGNOFF PASS vauxite with 30 checks; record 17 of 17
release-a1-1.2,2026-12-25,aa8d71e clean checkout build,signoff run --release of A1 (-j 4),0.0108,0.000,0.079,0,0,925498,SIGNOFF PASS vauxite_a1 with 31 checks; record 17 of 17
lib014-rel12,2026-12-25,release-1.2 build (aa8d71e) with ca4e1c3's configuration and corners on Liberty 0.1.4,signoff run --only timing power (-j 4),-0.2209,-3.750,0.066,0,,925498,"release 1.2 layout timed with the kit's Liberty 0.1.4: 121 endpoints miss (96 feed-forward taps, 23 feedback taps, 2 products); A1 of the same build -0.2208; power 60.40 mW, clock 13.60 mW (runs/liberty_1_3.rst)"
lib014-base,2026-12-25,bf9ebe3 (Liberty 0.1.4 only),make eco (8 threads) and signoff run --only timing power placement,-0.242,-15.490,0.071,0,,939351,"175 endpoints miss, all feedback lane 7 taps; utilization 52.5%; power 60.32 mW (runs/liberty_1_3.rst)"
eco-trial,2026-12-25,release-1.2 layout through an ECO with chain removal and setup repair (between 36a2583 and 81859f5),ECO (4 threads) and signoff run --only timing,-0.3541,-2.412,,,,,"chain removal: feedback tap class 23 endpoints at -0.160 to 2 at -0.031; the setup repair made the product paths worse (-0.221 to -0.354) and was left out"
fix-1,2026-12-25,ca5b87b with the ECO of 81859f5,make eco (8 threads) and signoff run --only timing power placement,0.0376,0.000,0.063,0,,955135,"slew limit 0.50 ns, spare room, chain removal (14 chains, 139 buffers); worst data slew 0.491 ns; utilization 53.1%; power 60.90 mW, clock 13.01 mW; A1 of b1c5629 on this build: setup +0.0377, electrical PASS"
release-1.3-first A0,2026-12-25,81859f5 clean checkout,make signoff SIGNOFF_FLAGS=--record (8 threads),0.0376,0.000,0.063,0,0,955135,"SIGNOFF PASS vauxite with 29 checks; grounded-fill bound +0.0226 ns; with Liberty 0.1.3 +0.329 ns; coupling 132.7 of 398.9 pF"
release-1.3-first A1,2026-12-25,81859f5 clean checkout,same make signoff (7964 s, exit 2),,,,,,"SIGNOFF FAIL vauxite_a1: electrical, 31 pins over the 0.50 ns data-path slew limit (worst 0.725 ns at the threshold copies' taps); read-back and make checks PASS; A1's relays changed in b1c5629"
ci-trial-81859f5,2026-12-25,81859f5 clean clone,bash .ci/run with an empty HOME,,,,,,,8 passed 0 failed
ci-trial-2eab052,2026-12-25,2eab052 clean clone,bash .ci/run with an empty HOME,,,,,,,8 passed 0 failed
release-1.3 A0,2026-12-25,b1c5629 clean checkout,make signoff SIGNOFF_FLAGS=--record (8 threads),0.0376,0.000,0.063,0,0,955135,"SIGNOFF PASS vauxite with 29 checks (record written); Liberty 0.1.4; clock 13.01 mW, total 60.90 mW, utilization 53.1%; worst data slew 0.491 ns; density PASS (Metal2 35.14%); fill-timing grounded +0.0226 ns; with Liberty 0.1.3 +0.329 ns (runs/signoff_release_1_3.rst)"
release-1.3 A1,2026-12-25,b1c5629 clean checkout,same make signoff,0.0377,0.000,0.063,0,0,955135,"SIGNOFF PASS vauxite_a1 with 30 checks incl. frozen; 103 spare cells; clock 13.02 mW, total 60.92 mW; density PASS (Metal2 35.06%); fill-timing grounded +0.0230 ns; read-back of both packages PASS; make checks PASS with bad inputs; whole run 8362 s, exit 0"
release-a0-1.3,2026-12-25,b1c5629 clean checkout build,signoff run --release of A0 (-j 4),0.0376,0.000,0.063,0,0,955135,SIGNOFF PASS vauxite with 30 checks; record 17 of 17
release-a1-1.3,2026-12-26,b1c5629 clean checkout build,signoff run --release of A1 (-j 8),0.0377,0.000,0.063,0,0,955135,SIGNOFF PASS vauxite_a1 with 31 checks; record 17 of 17
ci-trial-e912975,2026-12-26,e912975 clean clone,bash .ci/run with an empty HOME,,,,,,,8 passed 0 failed
release-1.4-first,2026-12-26,afe9fbe clean checkout,make signoff (8 threads) stopped in the fill stage,-0.1993,-0.199,,0,0,,"ECO left u_eq.g_feedback[7].u_lane.product[23] at -0.199 ns as extracted (+0.004 ns before it): the slew repair's two sg13g2_buf_1 on a 117 fF wire; stopped (runs/trellis_a53.rst)"
release-1.4-first-4t,2026-12-26,afe9fbe clean checkout,make signoff NUM_CORES=4 stopped in the ECO,,,,,,,"same figures as release-1.4-first through the ECO's start (+0.004 / -0.040 ns before it, -0.054 ns after the slew repair); stopped"
fix-2,2026-12-26,release-1.4-first's build with 289c60f,make signoff from the ECO (8 threads),0.0221,0.000,,0,0,,"ECO sized the two buffers up to sg13g2_buf_8; worst setup before fill +0.0221 ns (func, slow); fill stage FAIL: Metal1 34.95%, Metal2 33.95%"
release-1.4-second,2026-12-26,289c60f clean checkout,make signoff (8 threads) stopped in the ECO,,,,,,,stopped once fix-2 showed that its fill stage would fail the density rules
ft1,2026-12-26,fix-2's ECO database,fill trial: Metal1 at 0.42 um with protection,,,,,,,"Metal1 36.98%, Metal2 33.95%, Metal3 36.75%, Metal4 35.12%, Metal5 45.98%; M2.j FAIL"
ft2,2026-12-26,fix-2's ECO database,fill trial: ft1 and strong corridor 2.0 um,,,,,,,"Metal1 37.31%, Metal2 34.55%, Metal3 37.36%, Metal4 35.86%, Metal5 47.15%; M2.j FAIL"
ft3,2026-12-26,fix-2's ECO database,fill trial: ft1 and protection below 0.6 ns,,,,,,,"7802 nets by slack (11736 at 0.8 ns); Metal1 37.14%, Metal2 34.62%, Metal3 37.48%, Metal4 36.34%, Metal5 46.23%; M2.j FAIL"
ft4,2026-12-26,fix-2's ECO database,fill trial: ft1 and the whole die filled,,,,,,,"Metal1 38.65%, Metal2 35.92%, Metal3 38.89%, Metal4 36.74%, Metal5 47.61%, TopMetal1 42.43%; PASS; taken (13f8ec7)"
fix-2 ft4,2026-12-26,fix-2's build with 13f8ec7,make signoff from the fill stage (8 threads) stopped in A0's sign-off,,,,,,,"density PASS (Metal1 38.65%, Metal2 35.92%); sign-off routing FAIL: 8 shorts of fill to s_axi_wdata pins on Metal2 at the north edge; lvs FAIL: 2 pin-to-pin shorts; every other check of A0 that had ended passed"
release-1.4-third,2026-12-26,13f8ec7 clean checkout,make signoff (8 threads) stopped in detailed routing,,,,,,,stopped once fix-2 showed the pin shorts of the filled margin
fix-2 pins,2026-12-26,fix-2's build with 77c16f4,make signoff from the fill stage,,,,,,,"fill keep-out stopped: TopMetal1 (supply pins) pin_space below its 4.0 um space_to_non_fill"
release-1.4-fourth,2026-12-26,77c16f4 clean checkout,make signoff (8 threads) stopped in synthesis,,,,,,,stopped once fix-2 showed that its fill keep-out would stop
a1-bench-a53,2026-12-26,afe9fbe working tree,make a1-bench,,,,,,,BENCH PASS on every run with the A/53 cases (A1 RTL)
release-1.4,2026-12-26,0b68225 clean checkout,make signoff SIGNOFF_FLAGS=--record (8 threads) stopped at A1's ECO,0.0221,0.000,0.087,0,0,950769,"SIGNOFF PASS vauxite (29 checks, record written); clock 13.20 mW, total 61.17 mW; density PASS (Metal2 35.92%); fill-timing grounded +0.0103 ns; A0 read-back PASS; targets, clock-slew, scan-shift PASS; clock-window -0.205 to +0.204 ns"
a1-0b68225,2026-12-26,fix-2's build with 0b68225,make a1-eco and signoff run of A1 (stopped in DRC),,,,,,,"slack PASS; frozen 9/9; layer compare 14 layers PASS; electrical FAIL 15 pins (0.727 ns); antenna FAIL 1 net (208)"
a1-greedy,2026-12-26,fix-2's build,make a1-eco with greedy relays (stopped),,,,,,,hops up to 398 um
a1-path,2026-12-26,fix-2's build,make a1-eco with shortest-path relays and signoff electrical/antenna/slack,-3.4498,,,,,,"setup FAIL on the saturation path; electrical FAIL"
a1-mux2,2026-12-26,fix-2's build with 8a6adb2,make a1-eco and signoff electrical/antenna/slack of A1,0.0180,,0.087,,,,"electrical FAIL 6 pins (0.577 ns); antenna FAIL 1 net (209); A1 not signed off"
ci-trial-ab5e70b,2026-12-26,ab5e70b clean clone,bash .ci/run with an empty HOME,,,,,,,8 passed 0 failed (790 s)
ci-trial-5156f31,2026-12-26,5156f31 clean clone,bash .ci/run with an empty HOME,,,,,,,8 passed 0 failed (602 s); later commits change only documents
a1-reach,2026-12-26,fix-2's build with 14c6fe4,A1 ECO step only and an own extraction (slow corner; no fill),,,,,,,"128 spare cells from 53 groups; 20 loads relayed; no pin over 0.50 ns (change's worst 0.379 ns); antenna 0; change's setup +1.18 ns without sign-off's derate"
release-1.4-a1,2026-12-26,release-1.4's build with the checkout at 14c6fe4,"make handoff-a1, A1 sign-off with --record, read-back, make checks",0.0195,0.000,0.0873,0,0,950769,"SIGNOFF PASS vauxite_a1 with 30 checks; frozen 9/9; layer compare 14 layers PASS; change's setup +0.863 ns; make checks PASS with bad-input tests; handoff-a1 20 min, sign-off 29 min"
release-1.4-release,2026-12-26,release-1.4's build with the checkout at 14c6fe4,signoff run --release of A0 and of A1 side by side,0.0221,0.000,0.0873,0,0,950769,"SIGNOFF PASS vauxite (30 checks) and vauxite_a1 (31 checks); record 17 of 17 each; WNS and hold are A0's (A1: +0.0195, +0.0873)"
ci-trial-4502f38,2026-12-26,4502f38 clean clone,.ci/run with an empty HOME,,,,,,,8 passed 0 failed in 704 s
release-1.4-full,2026-12-26,14c6fe4 clean checkout build,make signoff SIGNOFF_FLAGS=--record (both revisions),0.0221,0.000,0.0873,0,0,950769,"SIGNOFF PASS vauxite 29 checks (1 h 49 min) and vauxite_a1 30 checks (2 h 43 min); both read-backs PASS; make checks PASS; exit 0 after 2 h 57 min on 8 threads; record equal to release-1.4 and release-1.4-a1; A1 setup +0.0195"
ci-trial-c135c7e,2026-12-26,c135c7e clean clone,.ci/run with an empty HOME,,,,,,,8 passed 0 failed in 662 s
fill-timing-a1-1.4,2026-12-26,release-1.4-full build (14c6fe4),make fill-timing FILL_TIMING_VARIANT=a1,0.0077,,0.0885,,,,"fill grounded: setup slow func +0.0077 (lane_sum[27]), shift +1.9898; hold fast +0.0885; signal capacitance slow 402.6 -> 452.9 pF; 4 min 51 s on 8 threads"
clock-window-a1-1.4,2026-12-26,release-1.4-a1 package (14c6fe4),make clock-window HANDOFF_DIR=<build>/handoff/a1,,,,,,,"axi_clk window of A1: slow -0.618 to +0.605, typ -0.353 to +0.362, fast -0.205 to +0.204 ns; bound by the same endpoints as A0 (s_axi_rdata[23], skew_in_use[3]); both revisions -0.205 to +0.204 ns; release-1.4-full's A1 package gave the same lines"
ci-trial-5918b98,2026-12-26,5918b98 clean clone,.ci/run with an empty HOME,,,,,,,8 passed 0 failed in 614 s
antenna-1.4-layout,2026-12-27,8f64a52 ECO and fill on this session's routed block,make eco then scripts/antenna_strict.py (4 threads),,,,,,,"strict antenna check FAIL: Ant.b_Metal4 to TopMetal2, 2 gates inside u_decoder.u_soft_input_1.u_macro at (1089.55, 1171.44) and (1089.55, 1173.25) um, ratio 228.4; 12 min"
release-1.5-first,2026-12-27,97338ee on a build emptied at the session's start,make eco then make signoff (8 threads) stopped after A0's sign-off,,,,,,,"1408 diodes added after the hold repair; strict antenna check PASS on its GDS (12 min); A0 sign-off electrical FAIL: 15 pins over 0.50 ns (survivor A_BM[15] 0.5303 ns), 2 SRAM outputs over 64 fF (B_DOUT[30] 70.13 fF); a repeat of the ECO gave a GDS equal to the first by strmcmp"
release-1.5-second,2026-12-27,diodes before the slew repair (not committed alone),make signoff (8 threads) stopped after A0's electrical check,,,,,,,"electrical FAIL: 3 pins over 0.50 ns (place17755/A 0.5041 ns, on a sg13g2_buf_1 net of 390 um that the slew repair added), 2 SRAM outputs over 64 fF (reliability B_DOUT[1] 69.43 fF, survivor B_DOUT[27] 65.01 fF)"
fill-timing-a0-1.5,2026-12-27,release-1.5 build (6a52b9a),make fill-timing on a copy of the build,0.0110,,0.0712,,,,"fill grounded: setup slow func +0.0110 (lane_sum[27]), shift +1.9878; as extracted +0.0230; hold fast +0.0712 as extracted (u_survivor B_REN), +0.0889 grounded; slow hold +0.2521 / +0.2924"
clock-window-a0-1.5,2026-12-27,release-1.5 A0 package (6a52b9a),make clock-window on a copy of the package,,,,,,,"axi_clk window of A0: slow -0.620 to +0.603, typ -0.354 to +0.361, fast -0.206 to +0.204 ns; same bounding endpoints as release 1.4"
ci-trial-6a52b9a,2026-12-27,6a52b9a clean clone,.ci/run with an empty HOME,,,,,,,"10 passed 0 failed in 740 s; the output phase bad-input grep was then tightened (a pipe to head had hidden its status)"
fill-timing-a1-1.5,2026-12-27,release-1.5 build (6a52b9a),make fill-timing FILL_TIMING_VARIANT=a1 on a copy of the build,0.0085,,0.0712,,,,"fill grounded: setup slow func +0.0085 (lane_sum[27]), shift +1.9882; as extracted +0.0205; hold fast +0.0712 as extracted, +0.0889 grounded; recursion loop at least +0.2648 grounded; signal capacitance slow 403.2 -> 453.4 pF"
clock-window-a1-1.5,2026-12-27,release-1.5 A1 package (6a52b9a),make clock-window on a copy of the package,,,,,,,"axi_clk window of A1: slow -0.619 to +0.605, typ -0.353 to +0.362, fast -0.206 to +0.204 ns; both revisions -0.206 to +0.204 ns over all corners"
release-1.5,2026-12-27,6a52b9a on the build of release-1.5-first,make signoff SIGNOFF_FLAGS=--record (8 threads),0.0230,0.000,0.0712,0,0,958847,"SIGNOFF PASS vauxite 30 (faults included) and vauxite_a1 30; 25 SRAM outputs buffered, 1408 diodes, 2604 nets rerouted; worst data slew 0.4932 ns; 61.19 / 61.20 mW; make antenna PASS on both GDS (12 min each, side by side); A1 128 spare cells, 14 layers differ; read-backs PASS; make checks PASS with bad inputs; 2 h 31 min from the ECO on"
ci-trial-9fed08d,2026-12-27,9fed08d clean clone,.ci/run with an empty HOME,,,,,,,"10 passed 0 failed in 945 s, beside both revisions' release runs; later commits change comments and documents only"
release-1.5-check,2026-12-27,release-1.5 build (checkout at 6a52b9a with the runs/signoff.csv committed in 0f4b4f2),signoff run --release on each revision side by side,0.0230,,0.0712,,,,"SIGNOFF PASS vauxite 31 (faults included) and vauxite_a1 31; record 17 of 17 each; the kit's extra DRC rules not run in a release run"
ci-trial-eb39a38,2026-12-27,eb39a38 clean clone,.ci/run with an empty HOME,,,,,,,"10 passed 0 failed in 706 s; the later commit changes the README only"
