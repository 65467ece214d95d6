run,level,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,record
bank-synth-8-ways,hsf_bank,synthesis,,,,not run,not run,3894,27987,bank_first_synthesis.rst
bank-synth-6-ways,hsf_bank,synthesis,,,,not run,not run,3609,25808,bank_first_synthesis.rst
bank-place-1,hsf_bank,placement,-190.1,-334989.5,10.4,not run,not run,4648,29379,bank_placement.rst
bank-place-2,hsf_bank,placement,-188.2,-62685.6,8.0,not run,not run,4747,29714,bank_placement.rst
bank-place-3-gain,hsf_bank,placement,-130.9,-83156.8,not read,not run,not run,5854,38124,bank_placement.rst
bank-place-4,hsf_bank,placement,-86.9,-6477.8,9.9,not run,not run,4817,30893,bank_placement.rst
bank-place-5,hsf_bank,placement,-89.6,-13746.1,9.8,not run,not run,4818,30902,bank_placement.rst
bank-place-6,hsf_bank,placement,-100.1,-5462.8,10.3,not run,not run,4823,30384,bank_placement.rst
top-place-1,hsf_top,placement,-26.9,-177.7,20.0,not run,not run,2975,22001,top_placement.rst
top-place-2,hsf_top,placement,-127.8,-20413.8,27.3,not run,not run,3061,22377,top_placement.rst
top-place-3,hsf_top,placement,-2.3,-2.3,28.2,not run,not run,3064,22322,top_placement.rst
bank-place-7,hsf_bank,placement,-33.7,-3646.0,10.7,not run,not run,4681,28576,bank_placement.rst
bank-route-1,hsf_bank,detailed route,-20.2,-70.3,-58.2,0,0,5262,34738,bank_signoff_1.rst
bank-signoff-1,hsf_bank,sign-off,-154.9,-55480,-21.3,0,0,5262,34738,bank_signoff_1.rst
top-route-1,hsf_top,detailed route,-31.9,-507.1,-69.1,0,0,3442,26575,top_route_1.rst
top-signoff-1,hsf_top,sign-off,-145.7,-46180,-122.2,0,11,3442,26575,top_route_1.rst
bank-route-2,hsf_bank,detailed route,-112.7,-22825.2,-116.2,0,0,5982,41415,bank_route_2.rst
bank-signoff-2,hsf_bank,sign-off,-112.8,-21280,-116.2,0,0,5982,41415,bank_route_2.rst
top-route-2,hsf_top,detailed route,-228.0,-10161.5,-107.2,0,131,3893,28704,top_route_2.rst
top-signoff-2,hsf_top,sign-off,-221.1,-9373,-446.8,0,42,3893,28704,top_route_2.rst
bank-grt-3,hsf_bank,global route,-167.6,-46801.3,-40.7,0,not run,5940,41201,bank_grt_3.rst
top-route-3,hsf_top,detailed route,-217.1,-18194.8,-27.2,0,0,3782,27338,top_route_3.rst
top-signoff-3,hsf_top,sign-off,-137.8,-17130,-127.0,0,0,3782,27338,top_route_3.rst
bank-route-4,hsf_bank,detailed route,-52.4,-1433.6,-22.6,0,0,5871,40938,bank_route_4.rst
bank-signoff-4,hsf_bank,sign-off,-52.4,-745.3,-10.1,0,0,5871,40938,bank_route_4.rst
top-route-4,hsf_top,detailed route,-131.7,-30672.7,-22.3,0,0,3827,27492,top_route_4.rst
top-signoff-4,hsf_top,sign-off,-131.7,-30220,-24.5,0,0,3827,27492,top_route_4.rst
bank-eco-5,hsf_bank,routed ECO,-18.7,-654.6,-18.9,0,0,5873,40955,bank_eco_5.rst
bank-signoff-5,hsf_bank,sign-off,-14.8,-56.2,-11.2,0,0,5873,40955,bank_eco_5.rst
top-route-6,hsf_top,routed ECO,-78.2,-11021,1.1,0,0,3892,29172,top_route_6.rst
top-signoff-6,hsf_top,sign-off,-78.2,-11130,3.6,0,0,3892,29172,top_route_6.rst
top-route-7,hsf_top,routed ECO,-36.4,-2274,3.2,0,0,3849,28931,top_route_7.rst
top-signoff-7,hsf_top,sign-off (stopped before DRC),-36.4,-2275,6.2,0,not run,3849,28931,top_route_7.rst
top-eco-8,hsf_top,routed ECO,-17.4,-95,1.2,0,0,3866,29113,top_route_7.rst
top-signoff-8,hsf_top,sign-off (stopped before DRC),-25.7,-114,3.6,0,not run,3866,29113,top_route_7.rst
top-eco-9,hsf_top,routed ECO,-19.6,-128,3.2,0,0,3865,29100,top_route_7.rst
top-signoff-9,hsf_top,sign-off,-26.1,-147,3.2,0,0,3865,29100,top_route_7.rst
bank-eco-6,hsf_bank,routed ECO (second round),-24.9,-72.6,-5.4,0,0,5895,41255,eco_rounds.rst
bank-eco-7,hsf_bank,routed ECO (third round),-4.1,-9.4,-5.1,0,0,5896,41262,eco_rounds.rst
top-eco-10,hsf_top,routed ECO (second round),-12.9,-73.6,4.2,0,0,3867,29115,eco_rounds.rst
bank-signoff-7,hsf_bank,sign-off,-4.1,-9.4,-5.1,0,0,5896,41262,eco_rounds.rst
bank-eco-8,hsf_bank,routed ECO (fix round),0.2,0,2.8,0,0,5896,41262,bank_eco_8.rst
bank-signoff-8,hsf_bank,sign-off (FAIL only on a pending row with nothing under it),0.2,0,2.8,0,0,5896,41262,bank_eco_8.rst
bank-signoff-9,hsf_bank,sign-off (SIGNOFF PASS),0.2,0,2.8,0,0,5896,41262,bank_eco_8.rst
top-signoff-10,hsf_top,sign-off (not used: no bank run and the old abstract),-12.9,-73.1,4.2,0,0,3867,29115,eco_rounds.rst
top-signoff-11,hsf_top,sign-off,-12.9,-73.1,4.2,0,0,3867,29115,eco_rounds.rst
top-eco-11,hsf_top,routed ECO probe (third round; not used),-36.7,-574.7,5.0,0,0,3896,29236,top_eco_12.rst
top-eco-12,hsf_top,routed ECO probe (third round; not used),-25.0,-248.3,5.0,0,0,3881,29176,top_eco_12.rst
top-signoff-12,hsf_top,sign-off (probe; not used),-25.0,-248.3,5.0,0,0,3881,29176,top_eco_12.rst
top-place-4,hsf_top,placement probe (tie cells and the views' slew limit),-16.3,-32.2,24.9,not run,not run,3368,25501,top_eco_12.rst
top-route-8,hsf_top,routed ECO second round (probe; its fix round stopped),-74.4,,5.2,0,0,,,top_route_9.rst
top-route-9,hsf_top,detailed route,-49.2,,-37.7,0,0,,,top_route_9.rst
top-eco-13,hsf_top,routed ECO (first round),-23.9,,1.4,0,0,,,top_route_9.rst
top-eco-14,hsf_top,routed ECO (second round),-25.7,,5.2,0,0,,,top_route_9.rst
top-eco-15,hsf_top,routed ECO (fix round),-21.9,-45.3,3.6,0,0,4074,30900,top_route_9.rst
top-signoff-13,hsf_top,sign-off (SIGNOFF OPEN on slack),-21.9,-45.3,3.6,0,0,4074,30900,top_route_9.rst
top-eco-16,hsf_top,routed ECO (straightened paths),-3.4,,3.6,0,0,,,top_eco_16.rst
top-eco-16w,hsf_top,routed ECO (straightened paths; wider probe; stopped),-88.2,,3.6,0,0,,,top_eco_16.rst
top-eco-17,hsf_top,routed ECO (fix round),2.2,,-1.8,0,0,,,top_eco_16.rst
top-signoff-14,hsf_top,sign-off (slack open on FF hold; stopped in DRC),2.2,0.0,-1.8,0,,,,top_eco_16.rst
top-eco-18,hsf_top,routed ECO (second fix round),2.1,0.0,3.3,0,0,4069,30880,top_eco_16.rst
top-signoff-15,hsf_top,sign-off (slack fails only on the pending row; stopped),,,,0,,,,top_eco_16.rst
top-signoff-16,hsf_top,sign-off (SIGNOFF PASS),2.1,0.0,3.3,0,0,4069,30880,top_eco_16.rst
top-outline-1,hsf_top,placement (478-row bank; outline and bump map probe),,,,not run,not run,,,top_outline_1.rst
bank-views-derate-1,hsf_bank,timing views (derated checks) on bank-signoff-9 and top-signoff-16,,,,not run,not run,,,bank_views_derate.rst
top-mutants-1,hsf_top,RTL bench and mutant check (27 of 30 and 18 of 20 caught; 3 of 5 survivors proved equivalent),,,,not run,not run,,,mutant_tests.rst
bank-mutants-1,hsf_bank,RTL bench and mutant check (27 of 30 and 17 of 20 caught),,,,not run,not run,,,mutant_tests.rst
top-outline-2,hsf_top,first routed ECO round (probe; 4 threads; bank views after the bank's tree),-3.9,,1.3,0,0,,,top_outline_2.rst
top-mutants-2,hsf_top,RTL bench and mutant check (27 of 30 and 18 of 20 caught; the idle survivor's bank part proved),,,,not run,not run,,,mutant_tests.rst
bank-mutants-2,hsf_bank,RTL bench and mutant check (27 of 30 and 19 of 20 caught; entry-0 merge case added),,,,not run,not run,,,mutant_tests.rst
bank-route-5,hsf_bank,global route on the RTL of commit 45e2b47 (detailed route running at landing),-19.2,-231.4,-45.6,0,not run,,41496,bank_route_5.rst
one-class-probe-1,hsf_bank,synthesis (insert groups on an unmerged branch; limits met in the bench; -449.6 ps before wires),-449.6,,,not run,not run,,62586,rebuild_one_class.rst
bank-route-6,hsf_bank,detailed route (0 markers); first ECO round stopped on GRT-0116 then rerouting,-11.5,,-36.3,0,0,,41496,bank_route_6.rst
one-class-probe-2,hsf_bank,synthesis (insert groups placed side by side; runs/probes/group_inserts_2.patch; limits met in the bench; -470.6 ps before wires),-470.6,-697000,,not run,not run,,51989,rebuild_one_class_2.rst
bank-route-7,hsf_bank,detailed route (0 markers) on the RTL of 36343ff; first ECO round routing at landing,-28.8,,-21.3,0,0,,41251,bank_route_7.rst
one-class-probe-3,hsf_bank,synthesis (set cache with an insert engine; runs/probes/set_cache_3.patch; limits met in the bench; -298.5 ps before wires),-298.5,-449961,,not run,not run,,49003,rebuild_one_class_3.rst
bank-route-8,hsf_bank,global route on the RTL of ece08db; detailed route running at landing,-56.6,-1147.6,-25.7,0,not run,,,bank_route_8.rst
bank-route-9,hsf_bank,detailed route (0 markers) on the RTL of 9aa0342; first ECO round not finished (its build was lost),-20.5,,-19.6,0,0,,42752,bank_route_9.rst
bank-route-10,hsf_bank,GDS on the fixed core: detailed route and three ECO rounds to 0 markers; figures from the fill stage's report (SS setup and TNS; FF hold),-7.2,-16.1,-7.8,0,0,6383,42570,bank_route_10.rst
top-outline-3,hsf_top,global route (probe; bank views after the bank's tree; top RTL of 41f0848),-20.4,-350.5,-27.6,0,not run,,32696,top_outline_3.rst
top-outline-4,hsf_top,global route (probe; bank views from bank-route-10's detailed route; top RTL of 11b0007),-28.2,-2065.9,10.0,0,not run,,,top_outline_4.rst
bank-signoff-10,hsf_bank,sign-off of bank-route-10: SIGNOFF FAIL on slack and record alone (output setup -7.2 ps; hold -7.8 ps at FF in func and -17.8 ps at FF in shift),-7.2,,-17.8,0,0,6383,42570,bank_route_10.rst
