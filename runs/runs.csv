run,level,stage,cells,registers,area_um2,slvt_pct,wns_ns,tns_ns,hold_ns,overflow,drc,note
synth-1,csc_bank,synthesis,20208,6537,6069.6,,-0.008,,,,,tree estimate taken off the output budgets; budgets 450/650 ps
synth-2,csc_bank,synthesis,20009,6537,6060.1,4.2,0.004,,,,,first synthesis with clocks at the registers; budgets 450/650 ps
synth-2,csc_miss,synthesis,38225,12255,7060.2,6.1,0.012,,,,,first synthesis; budgets 450/650 ps
synth-2,csc_top,synthesis,71407,19000,10466.7,2.7,-0.031,,,,,first synthesis; partitions as black boxes
synth-3,csc_bank,synthesis,20259,6535,6064.5,3.5,0.004,,,,,RTL grown; budgets 500/700 ps
synth-3,csc_miss,synthesis,39288,13067,7326.4,3.2,0.002,,,,,RTL grown; budgets 500/700 ps
synth-3,csc_top,synthesis,69994,18699,10239.9,1.3,0.001,,,,,RTL grown
synth-4,csc_bank,synthesis,20234,6535,6064.3,3.3,0.002,,,,,synthesis aims 5% beyond the SDC's derate
synth-4,csc_miss,synthesis,39149,13067,7320.0,3.6,0.001,,,,,synthesis aims 5% beyond the SDC's derate
synth-4,csc_top,synthesis,69712,18720,10252.2,1.4,0.003,,,,,synthesis aims 5% beyond the SDC's derate; scan ports cut in func
route-1,csc_bank,global route,,,,,,,,,,memory pins off the M4 tracks (DRT-0073); memories placed with -exact
route-1,csc_miss,global route,,,,,,,,,,memory pins off the M4 tracks (DRT-0073)
route-2,csc_bank,GDS,,6535,7104,,0.029,0,-0.001,5,0,hold margin 5 ps; 2334 hold buffers; clock slew 88 ps at sign-off
route-2,csc_miss,GDS,,13067,9060,,0.014,0,0.005,1,0,hold margin 5 ps; 4270 hold buffers
route-3,csc_bank,GDS,26838,6535,7198,6.7,0.038,0,0.007,0,0,smaller tree leaves; memory clock buffers; pin-side blockage; 15% reserve on M3 and M5
route-3,csc_miss,GDS,49457,13067,9298,7.3,0.013,0,0.006,0,0,smaller tree leaves; memory clock buffers; pin-side blockage; 15% reserve on M3 and M5
top-2,csc_top,global route,,,,,,,,39484,,density 0.65; band 58 um; 22275 crosstalk buffers; GRT-0232
top-3,csc_top,global route,,,,,,,,11163,,density 0.45; band 83 um; crosstalk buffers still on
top-4,csc_top,GDS,,,74300,,0.087,0,0.001,56,836,crosstalk cure off; 800 notch-pin and 36 M8/M9 violations
top-5,csc_top,GDS,,,74411,,0.062,0,0.010,33,0,notch pins 0.1 um inside; M8/M9 straps 1.0 um apart; partition outputs over the slew limit
top-6,csc_top,GDS,,,74337,,0.073,0,0.011,32,0,partition output buffers at the pins
route-4,csc_bank,GDS,26513,6535,7175,9.8,0.023,0,0.007,0,0,port buffers at the pins; scan_en tree repaired with its case analysis lifted; new bank RTL
route-4,csc_miss,GDS,49336,13067,9364,8.2,0.009,0,0.006,0,0,port buffers at the pins; scan_en tree repaired with its case analysis lifted
signoff-1,csc_bank,sign-off,26513,6535,7175,9.8,0.027,0,0.007,,0,route-4; 23 checks pass; bench coverage mutants gatesim fail (signoff/pending)
top-7,csc_top,GDS,,,74498,,0.023,0,0.008,8,0,15% reserve on M4 and M6; new top RTL
top-8,csc_top,GDS,84063,18740,74456,2.4,0.086,0,0.009,22,0,on route-4 views; 22 scan_en pins over the slew limit once extracted
top-9,csc_top,GDS,84224,18740,74405,2.0,0.056,0,0.009,12,0,scan_en tree repaired after hold repair and held by dont_touch
signoff-1,csc_miss,sign-off,49336,13067,9364,8.2,0.011,0,0.006,,0,route-4; 22 checks pass; coverage mutants gatesim structure fail (signoff/pending)
signoff-1,csc_top,sign-off,84224,18740,74405,2.0,,,,12,0,top-9; slack clocks electrical routing lvs pass; structure crossings coverage gatesim fail (signoff/pending); drc still running
route-5,csc_bank,GDS,26585,6535,7222,10.1,0.009,0,0.007,2,0,RTL freeze a59d68c; buffers that stand at ports held by dont_touch; outline fixed
route-5,csc_miss,GDS,49345,13067,9374,5.7,0.003,0,0.003,0,0,RTL freeze a59d68c; buffers that stand at ports held by dont_touch; outline fixed
top-10,csc_top,GDS,83819,18740,74423,1.5,0.062,0,0.009,24,0,RTL freeze a59d68c on route-5 views; band fixed at 83 um
route-6,csc_bank,GDS,26857,6535,7250,,0.030,0,0.005,0,0,routability target 0.9 in global placement; 2 edges over after timing repair (4 at route-5)
top-11,csc_top,GDS,,18740,74432,,0.061,0,0.009,18,0,on route-6 views; 30 edges over after timing repair
top-12,csc_top,global route,,,,,,,,25,,trial on route-5 views: soft blockage over the gap beside the miss partition; 21 after repair; not kept
top-13,csc_top,global route,,,,,,,,24,,trial: 100 congestion passes; router stops at pass 26 as at 30; 15 after repair; not kept
top-14,csc_top,global route,,,,,,,,68,,trial on route-6 views: soft blockage over the band's lowest 25 um at the gap's mouth; 48 after repair; not kept
top-15,csc_top,GDS,86812,18740,74757,,0.041,0,0.011,2,0,on route-6 views: soft blockages over the gap and its mouth; 7 edges over after timing repair
signoff-2,csc_bank,sign-off,26585,6535,7222,,0.011,0,0.007,2,0,route-5 at 2cdf462; SIGNOFF PASS
signoff-2,csc_miss,sign-off,49345,13067,9374,,0.002,0,0.005,0,0,route-5 at 6603965; SIGNOFF OPEN on mutants (24 of 30)
signoff-3,csc_miss,sign-off,49345,13067,9374,,0.002,0,0.005,0,0,route-5 at d93ea91; SIGNOFF PASS
signoff-2,csc_top,sign-off,83819,18740,74423,,0.068,0,0.008,24,0,top-10 at 234356e; SIGNOFF FAIL on levels (miss report OPEN) and record
signoff-4,csc_miss,sign-off,49345,13067,9374,,0.002,0,0.005,0,0,route-5 at 06bb2de with --record; SIGNOFF PASS
signoff-3,csc_bank,sign-off,26857,6535,7250,,0.031,0,0.006,0,0,route-6 at eb63936 with --record; SIGNOFF PASS
signoff-3,csc_top,sign-off,86812,18740,74757,,0.036,0,0.010,2,0,top-15 at 08cbdf0 with --record; SIGNOFF PASS (29 checks; levels read both partitions' PASS runs)
route-7t,csc_bank,global route,,,,,0.002,,,0,,trial: routability target 0.85 in place of 0.9; 1 edge over after timing repair; not kept
route-7,csc_bank,GDS,27349,6535,7283,,0.019,0,0.003,0,0,density addon 0.15 in global placement; no overflow after any repair
top-17,csc_top,global route,,,,,,,,5,,trial on route-6 views: rows cut over the band's lowest 4 um east of the miss partition; 7 after repair; not kept
top-18,csc_top,global route,,,,,,,,1,,trial on route-6 views: rows cut over the band's lowest 8 um east of the miss partition; 6 after repair; not kept
top-16,csc_top,GDS,86050,18740,74552,,0.050,0,0.010,2,0,on route-7 views; 2 edges over after timing repair (7 in top-15)
signoff-4,csc_bank,sign-off,27349,6535,7283,,0.019,0,0.008,0,0,route-7 at 0b3e0bc with --record; SIGNOFF PASS
signoff-4,csc_top,sign-off,86050,18740,74552,,0.054,0,0.010,2,0,top-16 at 0b3e0bc with --record; SIGNOFF PASS (29 checks; levels read the bank's route-7 and the miss partition's route-5 PASS runs)
reclaim-route-1,csc_bank,GDS,30031,6948,7661,,0.015,0,0.007,1,0,"reclaim revision (RTL patch) on the base's floorplan from route-7's DEF; first route 0 edges over, 3 after timing repair, 1 after power recovery; floorplan comparison clean"
reclaim-route-2,csc_bank,GDS,30031,6948,7661,,0.015,0,0.007,1,0,reclaim-route-1 rebuilt with the testbench patch in the copy; the same layout and figures
signoff-1r,csc_bank,sign-off,30031,6948,7661,,0.014,0,0.007,1,0,reclaim-route-2 with --record; SIGNOFF PASS csc_bank-reclaim (28 checks; frozen passes against route-7's DEF; lock N/A in the patched copy)
route-8,csc_bank,GDS,27349,6535,7283,8.6,0.019,0,0.003,0,0,run of record at 380b0e4 from a clean checkout with the settings of route-7; DEF identical to route-7's; no overflow after any repair
route-6,csc_miss,GDS,49345,13067,9374,5.7,0.003,0,0.003,0,0,run of record at 380b0e4 from a clean checkout; DEF identical to route-5's
top-19,csc_top,GDS,86050,18740,74552,4.0,0.050,0,0.010,2,0,run of record at 380b0e4 on route-8 and route-6 views; DEF identical to top-16's; 2 edges over after timing repair
signoff-5,csc_bank,sign-off,27349,6535,7283,,0.019,0,0.008,0,0,route-8 at 380b0e4 with --record in make signoff; SIGNOFF PASS (28 checks; die-area goal passed)
signoff-5,csc_miss,sign-off,49345,13067,9374,,0.002,0,0.005,0,0,route-6 at 380b0e4 with --record in make signoff; SIGNOFF PASS (28 checks; die-area goal passed)
signoff-5,csc_top,sign-off,86050,18740,74552,,0.054,0,0.010,2,0,top-19 at 380b0e4 with --record in make signoff; SIGNOFF PASS (29 checks; levels read both partitions' signoff-5 PASS runs)
reclaim-route-3,csc_bank,GDS,30109,6948,7676,,0.015,0,0.007,0,0,"reclaim-route-2 with every port buffered at its pin (eco/reclaim/25-ports.patch); 1 gcell edge one track over at the first route, none after the repairs; floorplan comparison clean"
signoff-2r,csc_bank,sign-off,30109,6948,7676,,0.015,0,0.005,0,0,"reclaim-route-3 (port buffers of eco/reclaim/25-ports.patch) with --record; SIGNOFF PASS csc_bank-reclaim (28 checks; goals 5 of 5; frozen passes against the base DEF)"
route-9,csc_bank,GDS,27349,6535,7283,8.6,0.019,0,0.003,0,0,release run at 2c2dbe0 from a clean checkout; DEF identical to the development build's
route-7,csc_miss,GDS,49345,13067,9374,5.7,0.003,0,0.003,0,0,release run at 2c2dbe0 from a clean checkout; DEF identical to the development build's
top-20,csc_top,GDS,86050,18740,74552,4.0,0.050,0,0.010,2,0,release run at 2c2dbe0 on route-9 and route-7 views; DEF identical to the development build's
reclaim-route-4,csc_bank,GDS,30109,6948,7676,,0.015,0,0.007,0,0,release run at 2c2dbe0 on route-9's final DEF as floorplan; DEF identical to reclaim-route-3's
"reclaim-top-1",csc_top,ECO,86050,18740,,,0.0205,0,0.0098,,0,"release run at 2c2dbe0: top-20's routed database with the cfg_wdata[15:3] ECO; 18 inverters resized in place, 0 nets routed again; flow's extraction (setup from -0.061)"
signoff-6,csc_bank,sign-off,27349,6535,7283,,0.019,0,0.008,0,0,route-9 at 2c2dbe0 with --record in make signoff; SIGNOFF PASS (28 checks)
signoff-6,csc_miss,sign-off,49345,13067,9374,,0.002,0,0.005,0,0,route-7 at 2c2dbe0 with --record in make signoff; SIGNOFF PASS (28 checks)
signoff-3r,csc_bank,sign-off,30109,6948,7676,,0.015,0,0.005,0,0,"reclaim-route-4 at 2c2dbe0 with --record in make signoff; SIGNOFF PASS csc_bank-reclaim (28 checks, goals 5 of 5)"
signoff-3r,csc_top,sign-off,86050,18740,,,0.047,0,0.010,,0,"reclaim-top-1 at 2c2dbe0 with --record in make signoff; SIGNOFF FAIL csc_top-reclaim: 28 checks pass, levels fails on the base's miss run, whose bench read the bank's RTL"
signoff-4r,csc_miss,sign-off,49345,13067,9374,,0.002,0,0.005,0,0,"route-7's layout (carried) judged in the revision's copy at ec467c2 (development build) with --record; SIGNOFF PASS csc_miss-reclaim (27 checks) with the revision's bench"
signoff-6,csc_top,sign-off,86050,18740,74552,,0.054,0,0.010,2,0,"top-20 at 2c2dbe0 with --record, run again alone after make signoff's first run of it was stopped for memory; SIGNOFF PASS (29 checks)"
route-10,csc_bank,GDS,27349,6535,7283,8.6,0.019,0,0.003,0,0,release run of release 1.0 at 4d52a4a from a clean checkout; DEF identical to route-9's
route-8,csc_miss,GDS,49345,13067,9374,5.7,0.003,0,0.003,0,0,release run of release 1.0 at 4d52a4a from a clean checkout; DEF identical to route-7's
top-21,csc_top,GDS,86050,18740,74552,4.0,0.050,0,0.010,2,0,release run of release 1.0 at 4d52a4a on route-10 and route-8 views; DEF identical to top-20's
reclaim-route-5,csc_bank,GDS,30109,6948,7676,,0.015,0,0.007,0,0,release run of release 1.0 at 4d52a4a on route-10's final DEF as floorplan; DEF identical to reclaim-route-4's
reclaim-top-2,csc_top,ECO,86050,18740,,,0.0205,0,0.0098,,0,release run of release 1.0 at 4d52a4a: top-21's routed database with the cfg_wdata[15:3] ECO; DEF identical to reclaim-top-1's
signoff-7,csc_bank,sign-off,27349,6535,7283,,0.019,0,0.008,0,0,route-10 at 4d52a4a with --record in make signoff; SIGNOFF PASS (28 checks)
signoff-7,csc_miss,sign-off,49345,13067,9374,,0.002,0,0.005,0,0,route-8 at 4d52a4a with --record in make signoff; SIGNOFF PASS (28 checks)
signoff-7,csc_top,sign-off,86050,18740,74552,,0.054,0,0.010,2,0,top-21 at 4d52a4a with --record in make signoff; SIGNOFF PASS (29 checks)
signoff-5r,csc_bank,sign-off,30109,6948,7676,,0.015,0,0.005,0,0,reclaim-route-5 at 4d52a4a with --record in make signoff; SIGNOFF PASS csc_bank-reclaim (28 checks)
signoff-5r,csc_miss,sign-off,49345,13067,9374,,0.002,0,0.005,0,0,route-8's layout (carried) at 4d52a4a with --record in make signoff; SIGNOFF PASS csc_miss-reclaim (27 checks) with the revision's bench
signoff-5r,csc_top,sign-off,86050,18740,,,0.047,0,0.010,,0,reclaim-top-2 at 4d52a4a with --record in make signoff; SIGNOFF PASS csc_top-reclaim (29 checks; levels on signoff-5r's bank and miss runs)
reclaim-route-6,csc_bank,GDS,30244,6948,7729,,0.0033,0,0.0076,4,0,"development build at f392202 on route-10's final DEF as floorplan, sweep registers at offsets 0x10-0x16; final report -0.0028 before the threshold swap of 23 port buffers; first route 4 edges one track over"
reclaim-top-3,csc_top,ECO,86050,18740,,,0.0207,0,0.0098,,0,"development build at f392202: top-21's routed database with the cfg_wdata[15:3] ECO on reclaim-route-6's views; 9 inverters resized, -0.0353 before"
signoff-6r,csc_bank,sign-off,30244,6948,7729,,0.016,0,0.007,4,0,reclaim-route-6 at f392202 with --record (development build); SIGNOFF PASS csc_bank-reclaim (28 checks)
signoff-6r,csc_miss,sign-off,49345,13067,9374,,0.002,0,0.005,0,0,route-8's layout (carried) at f392202 with --record (development build); SIGNOFF PASS csc_miss-reclaim (27 checks) with the revision's bench
signoff-6r,csc_top,sign-off,86050,18740,,,0.042,0,0.010,,0,reclaim-top-3 at f392202 with --record (development build); SIGNOFF PASS csc_top-reclaim (29 checks; levels on signoff-6r's bank and miss runs)
signoff-7r,csc_bank,sign-off,30244,6948,7729,,0.016,0,0.007,4,0,"reclaim-route-6 (rebuilt byte-identical) at 51f2a88 with --record (development build), bench with sweep_epoch_long; SIGNOFF PASS csc_bank-reclaim (28 checks; mutants 28 of 30, 19 of 20)"
route-11,csc_bank,GDS,27349,6535,7283,8.6,0.019,0,0.003,0,0,release run of release 1.0 at 7832b9f from a clean checkout; DEF identical to route-10's
route-9,csc_miss,GDS,49345,13067,9374,5.7,0.003,0,0.003,0,0,release run of release 1.0 at 7832b9f from a clean checkout; DEF identical to route-8's
top-22,csc_top,GDS,86050,18740,74552,4.0,0.050,0,0.010,2,0,release run of release 1.0 at 7832b9f on route-11 and route-9 views; DEF identical to top-21's
reclaim-route-7,csc_bank,GDS,30244,6948,7729,,0.0033,0,0.0076,4,0,"release run of release 1.0 at 7832b9f on route-11's final DEF as floorplan, with the threshold swap of 23 port buffers; DEF identical to reclaim-route-6's"
reclaim-top-4,csc_top,ECO,86050,18740,,,0.0207,0,0.0098,,0,"release run of release 1.0 at 7832b9f: top-22's routed database with the cfg_wdata[15:3] ECO on reclaim-route-7's views, 9 inverters resized; DEF identical to reclaim-top-3's"
signoff-8,csc_bank,sign-off,27349,6535,7283,,0.019,0,0.008,0,0,route-11 at 7832b9f with --record in make signoff; SIGNOFF PASS (28 checks)
signoff-8,csc_miss,sign-off,49345,13067,9374,,0.002,0,0.005,0,0,route-9 at 7832b9f with --record in make signoff; SIGNOFF PASS (28 checks)
signoff-8,csc_top,sign-off,86050,18740,74552,,0.054,0,0.010,2,0,top-22 at 7832b9f with --record in make signoff; SIGNOFF PASS (29 checks)
signoff-8r,csc_bank,sign-off,30244,6948,7729,,0.016,0,0.007,4,0,"reclaim-route-7 at 7832b9f with --record in make signoff, bench with sweep_epoch_long; SIGNOFF PASS csc_bank-reclaim (28 checks; mutants 28 of 30, 19 of 20)"
signoff-8r,csc_miss,sign-off,49345,13067,9374,,0.002,0,0.005,0,0,"route-9's layout (carried) at 7832b9f with --record in make signoff; SIGNOFF PASS csc_miss-reclaim (27 checks) with the revision's bench and sweep_epoch_long"
signoff-8r,csc_top,sign-off,86050,18740,,,0.042,0,0.010,,0,"reclaim-top-4 at 7832b9f with --record in make signoff, bench with sweep_epoch_long; SIGNOFF PASS csc_top-reclaim (29 checks; levels on signoff-8r's bank and miss runs; coverage 99.4%/99.0%)"
route-12,csc_bank,GDS,27349,6535,7283,8.6,0.019,0,0.003,0,0,"development build at 7437314 after the RTL mends; netlist equal to release 1.0's, area and flow slack as route-11; DEF rebuilt byte-identical by the clean-clone CI run of 130e296"
route-10,csc_miss,GDS,,13067,9573,,-0.0157,-0.0157,0.0032,0,0,"first layout of the mended RTL (c0d1adf); the input clock gate of bank 1's mreq buffer misses setup behind an HB1xp67 port buffer and a repair buffer"
route-11,csc_miss,GDS,51136,13067,9568,7.5,0.0029,0,0.0059,0,0,"development build at 7437314 with PORT_GATE_BUFFER: two port buffers on clock-gate enables sized to BUFx3 SLVT; DEF rebuilt byte-identical by the CI run of 130e296"
top-23,csc_top,GDS,,,74740,,0.0407,0,0.0101,2,0,"mended RTL on route-12 and route-10 views"
top-24,csc_top,GDS,86315,18820,74649,5.6,0.072,0,0.0003,2,0,"development build at 7437314 on route-12 and route-11 views; final report hold +0.3 ps at the fast corner, sign-off's slack check +8.2 ps; DEF rebuilt byte-identical by the CI run of 130e296"
reclaim-route-8,csc_bank,GDS,30244,6948,7729,,0.0033,0,0.0076,4,0,"development build at 7437314 on route-12's final DEF as floorplan, with the threshold swap of 23 port buffers (-2.76 ps before); DEF rebuilt byte-identical by the CI run of 130e296"
reclaim-top-5,csc_top,ECO,86315,18820,,,0.0203,0,0.0024,,0,"top-24's routed database with the cfg_wdata[15:3] ECO on reclaim-route-8's views; 8 cells resized in place, none added or moved, no net routed again; -0.0706 before"
signoff-9,csc_bank,sign-off,27349,6535,7283,,0.019,0,0.008,0,0,"route-12 at 7437314 with --record (development build); SIGNOFF PASS (28 checks; mutants 27 of 30, 19 of 20)"
signoff-9,csc_miss,sign-off,51136,13067,9568,,0.004,0,0.006,0,0,"route-11 at 7437314 with --record; SIGNOFF PASS (28 checks; mutants 28 of 30, 18 of 20: one new survivor, write-back slot 6)"
signoff-9,csc_top,sign-off,86315,18820,74649,,0.074,0,0.008,2,0,"top-24 at 7437314 with --record; SIGNOFF FAIL: 28 passed, crossings failed on 2,040 crossings from the command FIFO to the generation records with no entry; power 494.3 mW, DRC 0"
signoff-9r,csc_bank,sign-off,30244,6948,7729,,0.016,0,0.007,4,0,"reclaim-route-8 at 7437314 with --record; SIGNOFF PASS csc_bank-reclaim (28 checks; mutants 28 of 30, 19 of 20)"
signoff-9r,csc_miss,sign-off,51136,13067,9568,,0.004,0,0.006,0,0,"route-11's layout (carried) at 7437314 with --record; SIGNOFF PASS csc_miss-reclaim (27 checks)"
signoff-9r,csc_top,sign-off,,,,,,,,,,"reclaim-top-5 at 7437314; stopped after 26 minutes, since its crossing entry was that of signoff-9's failed top run; not recorded"
signoff-10,csc_miss,sign-off,51136,13067,9568,,0.004,0,0.006,0,0,"route-11 (copied files) at aebb3a6 in a clone, -j 4, with --record and the case writeback_slots; SIGNOFF PASS (27 checks, lock not applicable without the reference folder; mutants 29 of 30, 18 of 20)"
signoff-10r,csc_miss,sign-off,51136,13067,9568,,0.004,0,0.006,0,0,"route-11's layout (carried) at aebb3a6 in a clone, -j 4, with --record and writeback_slots; SIGNOFF PASS csc_miss-reclaim (27 checks; mutants 29 of 30, 18 of 20)"
signoff-11,csc_top,sign-off,,,,,,,,,,"top-24 at 130e296: the first attempt, started a minute before the revision top's run, was stopped by the kernel when the two runs took all 47 GB; not recorded"
signoff-11r,csc_top,sign-off,86315,18820,,,0.036,0,0.008,,0,"reclaim-top-5 at 130e296 with --record (development build), bench with writeback_slots; SIGNOFF PASS csc_top-reclaim (29 checks; levels on signoff-9r's partition runs; coverage 99.4%/99.0%; mutants 27 of 30, 20 of 20; IR 1.91%)"
signoff-11,csc_top,sign-off,,,,,,,,,,"top-24 at 130e296, second attempt, after the revision top's run, bench with writeback_slots: 26 checks passed, crossings among them, none failed; stopped at 17:32 to land the work with drc (189 of 288 windows), levels and goals still running; not recorded"
signoff-11,csc_top,sign-off,86315,18820,74649,,0.074,0,0.008,2,0,"top-24 at 6c182d8 (design, constraints and bench as at 130e296) with --record, alone at -j 8 (development build), bench with writeback_slots; SIGNOFF PASS (29 checks in 83 min; coverage 98.9%/98.6%; mutants 27 of 30, 20 of 20; IR 1.90% VSS, 1.81% VDD; power 494.3 mW; DRC 0); checks-11 (make checks CHECKS_RUN=check-targets) passed on its report, IR sums 2.71% VSS and 2.62% VDD with the bank"
