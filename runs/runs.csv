run,rtl,twiddle_multipliers,stage_reached,wns_ps,tns_ps,hold_ps,gp_overflow,drc_count,area_um2,placed_cells,record
placement-tm2,main 40c001c,2,detailed placement,70.97,0,not timed,0.0997,not routed,20654,36386,runs/placement_twiddle_sweep.rst
placement-tm3,main 40c001c,3,detailed placement,43.25,0,not timed,,not routed,20680,37081,runs/placement_twiddle_sweep.rst
placement-tm4,main 40c001c,4,detailed placement,36.43,0,not timed,,not routed,20866,38331,runs/placement_twiddle_sweep.rst
placement-tm2-reset-budget,main 40c001c,2,detailed placement,69.01,0,not timed,,not routed,20654,36386,runs/placement_twiddle_sweep.rst
placement-tm4-claims,main 7503a9d,4,detailed placement,52.47,0,not timed,0.0999,not routed,20899,38729,runs/placement_twiddle_sweep.rst
route-first,main 7503a9d,4,GDS with router violations,33.86,0,10.02,0 over full capacity,1382,,,runs/route_first.rst
route-channel12,main 7503a9d,4,detailed route with router violations,12.23,0,10.00,0 over full capacity,872,,,runs/route_first.rst
route-second,main 7f7dc74,4,GDS,25.04,0,10.00,0 over full capacity,0,21272,42744,runs/route_second.rst
route-third,main 1744232,4,GDS,26.21,0,12.91,0 over full capacity,0,21340,43574,runs/route_third.rst
route-fourth,main 70ed0f3,4,GDS,22.41,0,12.68,8 edges over by 1 track and 0 short,0,21244,42515,runs/route_fourth.rst
release-1.0,main 3f75dc4,4,GDS,22.41,0,12.68,8 edges over by 1 track and 0 short,0,21244,42515,runs/release_1_0.rst
eco-first,main d9fe47f (patched),4,GDS (ECO on release-1.0),22.13,0,12.68,incremental,0,21255,42606,runs/eco_first.rst
release-1.1,main 8eb5cfa (patched),4,GDS (ECO on release-1.0),22.13,0,12.68,incremental,0,21255,42606,runs/release_1_1.rst
spares-first,main 0e50a97 (patched),4,GDS (ECO on release-1.1),22.10,0,10.26,incremental,0,21296,42609,runs/spares_first.rst
release-1.2,main 1eef066 (patched),4,GDS (ECO on release-1.1),22.10,0,10.26,incremental,0,21296,42609,runs/release_1_2.rst
address-first,main 866dd26 (patched),4,GDS (metal fix on release-1.2),22.10,0,10.26,fix nets only,0,21296,42609,runs/address_first.rst
release-1.3,main b7fffb2 (patched),4,GDS (metal fix on release-1.2),22.10,0,10.26,fix nets only,0,21296,42609,runs/release_1_3.rst
fast-trial,main 9244fad (patched),4,GDS (grade at 909 ps; sign-off timing groups only),13.91,0,7.71,not kept,not run,21321,,runs/fast_first.rst
fast-derate,main 7ab1b6f (patched),4,GDS (grade at 909 ps; whole sign-off),14.15,0,9.49,5 edges over by 1 track and 0 short,0,21307,42456,runs/fast_first.rst
release-2.0,main f1251d5 (patched),4,GDS (grade at 909 ps),14.15,0,9.49,5 edges over by 1 track and 0 short,0,21307,42456,runs/release_2_0.rst
lp-trial,main 7955160 (patched),4,GDS (2.1 at 909 ps with spares; sign-off timing clocks logic and power groups only),17.55,0,2.97,1 edge over by 1 track and 0 short,0,21159,40893,runs/lp_trial.rst
release-2.1,main 5cc12f5 (patched),4,GDS (2.1 at 909 ps),17.55,0,2.97,1 edge over by 1 track and 0 short,0,21159,40893,runs/release_2_1.rst
tall-trial,main c3bc71b (2.1 copy),4,GDS (3.0 at 909 ps with spares; sign-off timing clocks and frozen only),11.72,0,9.32,6 edges over by 1 track and 0 short,not run,21313,41938,runs/tall_trial.rst
release-3.0,main d318fd8 (2.1 copy),4,GDS (3.0 at 909 ps),19.91,0,8.93,6 edges over by 1 track and 0 short,0,21313,41938,runs/release_3_0.rst
grid-trial A,main 28360d7 (3.0 database),4,GDS (3.1; sign-off routing only: 2 M5 end-of-line and 2 spacing faults),11.72,0,9.32,not routed again,4 (routing check),21313,41938,runs/grid_trial.rst
grid-trial B,main f81d679 (3.0 database),4,GDS (3.1; sign-off routing only: 2 M5 spacing faults),11.72,0,9.32,not routed again,2 (routing check),21313,41938,runs/grid_trial.rst
grid-trial C,main a899d5e (3.0 database),4,GDS (3.1; sign-off routing power and ir only: VSS 2.59%),11.72,0,9.32,not routed again,0 (routing check),21313,41938,runs/grid_trial.rst
grid-trial D,main a899d5e with a VSS strap on M7 at 167.4 um (not a candidate),4,DEF (sign-off power and ir only: VSS 2.54%),not timed,not timed,not timed,not routed again,not run,21313,41938,runs/grid_trial.rst
eq-long,main 3da38ee (2.1 synthesis),4,equivalence of 2.1's synthesis with the RTL: undecided at 5010 s,not timed,not timed,not timed,not placed,not routed,not placed,not placed,runs/equivalence_long.rst
grid-trial E,main a899d5e with a VSS strap on M7 at 166.0 um (not a candidate),4,DEF (sign-off power and ir only: VSS 0.93%),not timed,not timed,not timed,not routed again,not run,21313,41938,runs/grid_trial.rst
release-3.1,main a899d5e (2.1 copy; 3.1 on 3.0 database),4,GDS (3.1 metal fix on 3.0),19.91,0,8.93,not routed again,0,21313,41938,runs/release_3_1.rst
