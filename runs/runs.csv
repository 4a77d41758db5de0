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
