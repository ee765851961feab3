run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
place-1,before 71d1c4d,place,-38.6,-3427.4,-6.4,,,22894
place-2,71d1c4d with rtl/lane.sv changed,place,-3.0,-35.0,-8.6,,,22153
place-3,7a531ef with rtl/lane.sv and rtl/window_read.sv changed,place,1.5,0.0,-7.7,,,21579
cts-1,7a531ef with rtl/lane.sv and rtl/window_read.sv changed,cts,-232.8,,-50.3,,,
place-4,d918d99 with rtl/lane.sv and rtl/window_read.sv changed,place,-9.8,-258.1,-7.6,,,21486
place-5,771e1ce,place,0.0,0.0,-8.4,,,21212
signoff-function-1,ae938c2,function checks,,,,,,
cts-2,076efd0 with first back-end scripts,cts,-115.0,,0.0,,,
cts-2-limits,076efd0 with first back-end scripts and the clone limits of be12586,cts,-96.5,,0.0,,,
route-1,076efd0 with first back-end scripts,route,-122.0,-11300.0,-3.1,0,17,
eco-1,076efd0 with first back-end scripts,eco,,,,,,
place-6,23343ef,place,0.0,0.0,-8.1,,,21124
cts-3,23343ef,cts,-48.2,-523.7,0.0,,,21847
place-7,834ab0d,place,0.0,0.0,-8.2,,,21170
cts-4,834ab0d,cts,0.0,0.0,0.0,,,21994
own-checks-1,83afbd2,own checks,,,,,,
route-2,834ab0d,route,-297.0,-17368.8,0.0,0,16,22039
exp-gr,834ab0d with setup repair at global route,global route,-83.0,-3652.9,-1.4,0,,
route-2b,834ab0d with setup repair at global route,global route (GRT-0229),,,,,,
eco-2,83afbd2,eco (DRT-1231),,,,,,
eco-3,404db8b,eco,-248.4,-8856.9,0.0,0,16,
final-1,404db8b,fill and GDS,,,,,,
signoff-1,404db8b,make signoff,-248.4,-8856.9,1.8,0,16,
signoff-2,404db8b with signoff/pending renewed,signoff --record,-248.4,-8856.9,1.8,0,16,
signoff-3,29abae4,make signoff,-248.4,-8856.9,1.8,0,16,
exp-region,63d11ec,global placement (GPL-0305),,,,,,
exp-gr-a,98029e9 with flow/experiments/gr_setup_repair.tcl at 5 ps margin,global route (GRT-0229),,,,,,
exp-gr-b,98029e9 with flow/experiments/gr_setup_repair.tcl and -skip_buffer_removal,global route,-131.3,-2365.3,-1.4,0,,
fp-south,1834b2c with flow/experiments/gr_setup_repair.tcl and -skip_buffer_removal,global route,0.0,0.0,0.0,0,,
fp-north,as fp-south with the stores at the notch's lower edge,global route,0.0,0.0,-2.2,0,,
iter2,1834b2c with flow/scan_restitch.tcl,global route,0.0,0.0,-24.2,0,,
cts-5,89a82a7,clock tree,0.0,0.0,0.0,,,21636.8
eco-4,834ab0d with flow/experiments/eco_resize.tcl,ECO with detailed route,-103.0,-7820.0,0.0,,16,
route-3,89a82a7,detailed route,0.0,0.0,-0.3,0,0,21666.4
eco-5,5b6306a,ECO with detailed route,0.0,0.0,0.0,,0,21673.6
signoff-4,5b6306a,sign-off,18.6,0.0,1.5,0,31175,21673.6
eco-6,199bde4,ECO with detailed route,0.0,0.0,0.0,,0,21673.6
signoff-5,d9b0581,sign-off (SIGNOFF PASS),18.6,0.0,1.5,0,0,21673.6
release-1.0,dace6af from a clean clone,make signoff (SIGNOFF PASS),18.6,0.0,1.5,0,0,21673.6
tree-8,2a8d6e0 (settings of tree-8),global route,-28.5,-840.0,0.0,0,,21526.4
cts-6,2a8d6e0,clock tree,0.0,0.0,0.0,,,21528.1
route-4,2a8d6e0,global and detailed route,0.0,0.0,0.0,0,0,21541.9
eco-7,2a8d6e0,ECO with detailed route,0.0,0.0,0.0,,0,21550.1
signoff-6,2a8d6e0,sign-off (SIGNOFF PASS),11.3,0.0,3.4,0,0,21550.1
release-1.1,2a8d6e0 from a clean clone,make signoff (SIGNOFF PASS),11.3,0.0,3.4,0,0,21550.1
eco-8,b57d188 (without the swap filter),ECO with detailed route,0.0,0.0,0.0,,0,21752.6
signoff-7,b57d188 (without the swap filter),sign-off (SIGNOFF PASS),24.0,0.0,7.9,0,0,21752.6
eco-9,b57d188,ECO with detailed route,0.0,0.0,0.0,,0,21754.0
signoff-8,b57d188,sign-off (SIGNOFF PASS),21.8,0.0,10.9,0,0,21754.0
eco-10,59ec828,ECO with detailed route,0.0,0.0,0.0,,0,21557.6
signoff-9,59ec828,sign-off (SIGNOFF PASS),21.5,0.0,10.8,0,0,21557.6
release-1.2,59ec828 from a clean clone,make signoff (SIGNOFF PASS),21.5,0.0,10.8,0,0,21557.6
signoff-10,59ec828,sign-off with --record (SIGNOFF PASS),21.5,0.0,10.8,0,0,21557.6
grade-2,b820a8e,placement at 833 ps (ideal clocks),2.8,0.0,-7.9,,,
grade-2,b820a8e,tree at 833 ps,10.2,0.0,0.0,,,21643.4
grade-2,b820a8e,global and detailed route at 833 ps,1.8,0.0,-1.3,0,0,21673.6
grade-2,d0a4a6b,ECO at 833 ps with port buffers,20.6,0.0,0.0,,0,21692.8
signoff-10b,b820a8e with its ECO,sign-off of both grades (failed port_buffers and hold on scan_in[5]),20.6,0.0,-5.1,0,0,
signoff-11,d0a4a6b,make signoff at both grades (record stale; then --record: SIGNOFF PASS at both),20.6,0.0,11.0,0,0,21692.8
release-2.0,0793ac8 from a clean clone,make signoff at both grades (SIGNOFF PASS twice),20.6,0.0,11.0,0,0,21692.8
drc-seeds-2,d0a4a6b (release 2.0's database),drc check on four more seeds (all passed),,,,,0,
grade-1,59ec828 rebuilt; timed at 833 ps,release 1.2's routed database timed at 833 ps by class,-54.5,-46123.3,10.8,,,21557.6
place-8,cfff1eb,placement at 833 ps with the macro gates (ideal clocks; macro enable cones +158.4 ps at worst),0.0,0.0,9.6,,,21299
cts-7,cfff1eb,tree with the macro gates on the register leaves (stopped at repair; leads 13 to 37 ps),,,,,,
cts-8,cfff1eb,tree with the macro gates on level 1 (leads 19 to 43 ps; register spread 54.2 ps),0.0,0.0,0.0,,,21625.2
cts-9,5c1ab88,tree with macro leaves from level 1 (leads 10 to 41 ps; odb lost to a script edit),0.0,0.0,0.0,,,
cts-10,5c1ab88 with macro_leaf_lift 2,tree with macro leaves from the centre (register mean 311.6 ps),0.0,0.0,0.0,,,
cts-11,5c1ab88,tree with macro leaves from level 1 (cts-9 reproduced),0.0,0.0,0.0,,,21619.0
route-5,5c1ab88,global and detailed route at 833 ps with the macro gates (macro enables +187.3 ps),0.0,0.0,0.0,0,0,21640.3
eco-11,5c1ab88,ECO at 833 ps (152 SLVT swaps; no unbuffered input),0.0,0.0,0.0,,0,21652.3
signoff-12,ab5ba41 (flow of 7cfed74),sign-off of both grades with --record (SIGNOFF PASS at both),21.9,0.0,11.0,0,0,
release-3.0,0c362aa from a clean clone,make signoff at both grades (SIGNOFF PASS twice; route restarted after an out-of-memory kill),21.9,0.0,11.0,0,0,21652.3
drc-seeds-3,the flow of 0c362aa (release 3.0's database),drc check on four more seeds (all passed),,,,,0,
xcheck-race-1,8226ca2,four-state check with the control reset race on the netlists of de16f53 (8 failed) and eeadaf4 (16 passed),,,,,,
place-9,eeadaf4,placement at 833 ps of the RTL with the delayed-reset input qualification,0.0,0.0,9.2,,,21223.5
cts-12,eeadaf4,tree as in cts-11 (register mean 289.9 ps; spread 40.3 ps; leads 24.6 to 44.2 ps on extracted wires after route),0.0,0.0,0.0,,,21556.2
route-6,eeadaf4,global and detailed route at 833 ps (macro enables +165.2 ps),0.0,0.0,0.0,0,0,21580.3
eco-12,eeadaf4,ECO at 833 ps (158 SLVT swaps; 108 hold buffers; one path left at +4.7 ps hold at FF),0.0,0.0,0.0,,0,21591.3
signoff-13,45b060d (flow of eeadaf4),sign-off of both grades with --record on eco-12 (SIGNOFF PASS at both; hold +4.7 ps at FF against the +5 ps aim),20.4,0.0,4.7,0,0,
eco-13,062da5b,ECO at 833 ps (158 SLVT swaps; 108 hold buffers and 2 endpoint delay cells; hold +11.0 ps at worst on extracted wires),0.0,0.0,0.0,,0,21591.4
signoff-14,062da5b (flow of 062da5b),sign-off of both grades with --record on eco-13 (SIGNOFF PASS at both; hold +10.4 ps at FF),20.4,0.0,10.4,0,0,
release-3.1,b60c41a (working checkout; flow built from an empty folder),make signoff at both grades (SIGNOFF PASS twice; 9 of 9 steps),20.4,0.0,10.4,0,0,21591.4
own-checks-2,7d00773 (release 3.1 database),make check-bad-inputs (14 of 14 bad inputs rejected; ctl-link among them),,,,,,
