run,date,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,area_um2,note
synth-1,2026-12-25,synthesis,,,,,,353379,31507 cells at NUM_PIPES 32
place-1,2026-12-25,placement,0.64,0.00,-0.01,,,3372613,34962 cells; ideal clocks; design area counts macros and taps
place-2,2026-12-25,placement,1.19,0.00,-0.006,,,3376673,fanout trees; 71 slew and cap violations at SRAM pins
place-3,2026-12-25,placement,0.64,0.00,-0.006,,,3376238,ties split and second repair; 0 electrical violations; ci-flow clean
route-1,2026-12-25,detailed route (stopped),0.51,0.00,0.05,0,44099,,clock tree met; global route no overflow; detailed route not converging (met1 shorts)
place-4,2026-12-25,clock tree,0.39,0.00,0.05,,,3416103,placer density 0.40; global route on its tree did not end without overflow (nets across u_par_e)
place-5,2026-12-25,clock tree,0.14,0.00,0.05,,,3419359,placer density 0.30; global route without overflow; routed in route-3
place-6,2026-12-25,clock tree,0.23,0.00,0.05,,,3417299,placer density 0.40 routability-driven; not routed
signoff-1,2026-12-25,sign-off (route-3 layout),-5.06,,0.011,0,,,complete run; FAIL; netlist names clashed; flipped SRAMs misplaced in GDS
route-4,2026-12-25,final (antenna ECO),-0.755,-148.97,-0.173,0,0,3512742,extraction-scaled wire RC; 46745 placed cells; 12 trunk nets open
signoff-2,2026-12-25,sign-off (route-4 layout),-0.755,,-0.240,0,17,,complete run; FAIL in rtl routing drc lvs parasitics slack clocks electrical
route-5,2026-12-25,final (antenna ECO),-0.735,-19.21,-0.382,0,0,3513133,trunk wide rule on met3 and met4 only; 9 trunk nets still open
signoff-3,2026-12-25,sign-off (route-5 layout),-0.735,,-0.382,0,18,,complete run; OPEN (every failure pending) in rtl routing drc lvs parasitics slack clocks electrical
views-1,2026-12-25,hand-off views (route-5 layout),,,,,,,Liberty models at ss tt ff and mode SDCs; check-views passes
eco-pause-1,2026-12-26,pause ECO on the base final,0.047,0.00,0.034,,0,3495178,16 spare cells and 10 pins moved; 1 diode added; pause paths +1.495 setup +0.043 hold ff; frozen and equiv pass
cts-2,2026-12-25,detailed route (route-5 flow without the trunk's wide rule),,,,0,0,,trunk connected; own clock check at ss core skew 0.99 ns and insertion 3.99 ns
cts-3,2026-12-25,clock tree (placement parasitics),,,,,,,trees of equal depth tried on route-5's scan database; sized tree 2.74 to 3.28 ns core at ss
route-6,2026-12-26,final (ECO repair and reroute),0.047,0.00,0.034,0,0,3495175,equal-depth tree; drain registers; 67 spares; own clock check ss skew 1.08 ns insertion 3.42 ns; 458 slew violations at ss
signoff-4,2026-12-26,sign-off (route-6 layout; stopped in drc),0.047,,0.034,0,,,grid found 240 supply pins of dont_touch cells unconnected; finishing stage fixed; superseded by signoff-5
eco-pause-2,2026-12-26,pause ECO on the base final (route-6),0.047,0.00,0.034,,0,3495178,in the main build on the final of 2dd8166; 16 spares used; 1 cell added (rename) and 1 diode; pause paths +1.495 setup +0.043 hold ff
signoff-5,2026-12-26,sign-off (route-6 layout),0.394,,0.034,0,0,,complete run; OPEN (every failure pending) in rtl clocks electrical; drc and lvs clean
views-2,2026-12-26,hand-off views (route-6 layout),,,,,,,Liberty models at ss tt ff and mode SDCs; check-views passes; core mean arrival 2.803 ns at ss
signoff-pause-1,2026-12-26,sign-off (eco-pause-2 layout; stopped in drc),,,-0.005,0,,,GDS misplaced the SRAMs (fixed); hold -0.005 ns at ff on the pause input
views-pause-1,2026-12-26,hand-off views (eco-pause-2 layout),,,,,,,Liberty models at ss tt ff and mode SDCs of the pause revision; check-views passes
signoff-pause-2,2026-12-26,sign-off (eco-pause-2 layout),,,-0.005,0,0,,complete run; OPEN (every failure pending) in rtl slack clocks electrical; frozen goals drc lvs pass
release-1,2026-12-26,make signoff from a clean checkout (dd81a3f),,,,,,,stopped in routing: route-7's ECO had stopped with GRT-0232 in the same flow
route-7,2026-12-26,trial by hand to the finished database (tree of dd81a3f; route eco finish of 4aa9713),0.157,,0.041,0,0,,slack from signoff --only (passes); 38 slew pins at ss (454 in route-6); 4 clock pins over 150 ps at tt; own skew 0.958 ns at ss
route-8,2026-12-26,trial by hand (route-6's tree; route eco finish of 4aa9713),0.218,,0.020,0,0,,control for route-7 (slack from the ECO's extraction): 179 slew pins at ss; 27 clock pins over 150 ps at tt; own skew 0.920 ns at ss
release-2,2026-12-26,make signoff from a clean checkout (4aa9713) to GDS with own checks and views of both revisions,0.157,,0.006,0,0,587000,flow's figures after finishing; sign-off steps stopped with SIGNOFF ERROR (--release with --record); own checks pass but check-clocks at ss (0.958 ns)
signoff-6,2026-12-26,sign-off --record (release-2 layout),0.157,,0.041,0,0,586998,26 passed; electrical fails (38 slew pins at ss; a stale capacitance row); open rtl clocks (4 pins at tt); drc and lvs clean
signoff-pause-3,2026-12-26,sign-off --record (release-2 pause layout),0.156,,0.035,0,0,587003,26 passed; frozen and goals pass (1 added 0 moved); slack fails only on a stale pending row; electrical as the base; open rtl clocks
views-3,2026-12-26,hand-off views (release-2 layout),,,,,,,written by make signoff; check-views passes; core mean arrival 2.754 ns at ss
views-pause-2,2026-12-26,hand-off views (release-2 pause layout),,,,,,,written by make signoff; check-views passes
signoff-7,2026-12-26,sign-off --release (release-2 layout; b4d5e63),0.157,,0.041,0,0,586998,FAIL: 27 passed incl. record; failed rtl clocks electrical (the pending items)
signoff-pause-4,2026-12-26,sign-off --release (release-2 pause layout; b4d5e63),0.156,,0.035,0,0,587003,FAIL: 28 passed incl. frozen goals record; failed rtl clocks electrical (the pending items)
signoff-8,2026-12-26,sign-off inside make signoff --record (release-2 build reused; 451aa5f),0.157,,0.041,0,0,586998,OPEN: 26 passed; every failure pending (rtl clocks electrical); no stage rebuilt
signoff-pause-5,2026-12-26,sign-off inside make signoff --record (release-2 pause build reused; 451aa5f),0.156,,0.035,0,0,587003,OPEN: 27 passed; every failure pending (rtl clocks electrical)
touch-1,2026-12-26,trial by hand: touch-up on release-2's ECO database (split of long nets; short net buffered at its load),0.158,,0.031,,0,,flow's read after: 2 slew pins (the short a222oi_1 net made worse 0.76 to 0.80 ns); 38 before
touch-2,2026-12-26,trial by hand: touch-up on release-2's ECO database (flow/touch.tcl of 44d9c17),0.158,,0.031,,0,,flow's read after: 0 slew or capacitance violations (38 before); 83 nets rerouted; about 5 min
signoff-9,2026-12-26,sign-off --only slack clocks electrical (touch-2 finished; scratch clone of 44d9c17),0.158,,0.065,,,,slack and clocks and electrical pass but for their stale pending slew rows; clock-pin slew at tt 133.7 ps; rows removed in 53787e6
refac-1,2026-12-26,trial by hand: eco.tcl and touch.tcl with shared procedures in common.tcl on release-2's route.odb,0.158,,0.031,,0,,eco.odb byte for byte release-2's; touch.odb byte for byte touch-2's; SPEF equal but the date
release-3a,2026-12-26,make signoff --record from a clean checkout (44d9c17),,,,,,,stopped by hand in placement: signoff-9 showed the pending slew rows stale; restarted as release-3 at 53787e6
release-3,2026-12-26,make signoff --record from a clean checkout (53787e6) to GDS with own checks and sign-off and views of both revisions,0.158,,0.031,0,0,587258,09:48 to 12:25; make exits 2 on check-clocks at ss alone (0.954 ns both revisions); flow's figures after finishing
signoff-10,2026-12-26,sign-off --record inside make signoff (release-3 layout; 53787e6),0.158,,0.065,0,0,587258,SIGNOFF OPEN: 28 passed; open rtl (tool rows); slew and clock-pin slew pass (133.7 ps at tt); 46652 placed cells
signoff-pause-6,2026-12-26,sign-off --record inside make signoff (release-3 pause layout; 53787e6),0.158,,0.035,0,0,587266,SIGNOFF OPEN: 29 passed; open rtl (tool rows); frozen 1 added 0 moved
views-4,2026-12-26,hand-off views (release-3 layout),,,,,,,written by make signoff; check-views passes; core mean arrival 2.753 ns and cfg 2.740 ns at ss
views-pause-3,2026-12-26,hand-off views (release-3 pause layout),,,,,,,written by make signoff; check-views passes
signoff-11,2026-12-26,sign-off --release (release-3 layout; 53787e6),0.158,,0.065,0,0,587258,FAIL: 29 passed incl. record; failed rtl alone (the tool rows)
signoff-pause-7,2026-12-26,sign-off --release (release-3 pause layout; 53787e6),0.158,,0.035,0,0,587266,FAIL: 30 passed incl. frozen goals record; failed rtl alone (the tool rows)
rtlcheck-2,2026-12-26,sign-off rtl check alone on the synthesized netlist that keeps the RTL's registers (4445cf4's synthesis),,,,,,364304,PASS 6 of 6 items; 8698 registers and 590 macro inputs proved; 32314 cells and 8658 flops; scratch files table and netlist-only database
cts-4a,2026-12-26,tree stage on release-3's placement: channel regions and balance on a global route without pads,,,,,,,stopped after the levels: leaves 2.963 to 3.864 ns at ss with derates on the global-route estimate
cts-4b,2026-12-26,tree stage on release-3's placement with leaf pads sized once at the end; route stage alone,-0.19,,0.04,,,,1670 pads; skew 0.304 ns on the global-route estimate; routed and extracted 0.519 ns over the sequential sinks at ss and 3.326 ns insertion; tt 0.279 ns; ff 0.170 ns
cts-4c,2026-12-26,tree stage on release-3's placement with pads at the region drivers as well,,,,,,,64 region pads and 1454 leaf pads; leaves 3.838 to 4.149 ns with derates; dropped
cts-4d,2026-12-26,tree stage on release-3's placement; each round's pads sized before the next,-0.01,,0.04,,,,1504 pads; 0.406 ns and 3.823 ns on the global-route estimate
cts-4e,2026-12-26,tree stage on release-3's placement; fourth round and a last pass over the pads,0.01,,0.04,,,,1504 pads; 0.351 ns and 3.768 ns on the global-route estimate; 170 sinks about 0.1 ns early after legalization
cts-4f,2026-12-26,tree stage on release-3's placement as committed in 91a28cd (pads legalized each round),,,,,,,1630 pads; 0.356 ns and 3.798 ns on the global-route estimate
trial-1,2026-12-26,working tree between 4445cf4 and 91a28cd (cts-4d's tree stage) from synthesis to routing at eight threads,,,,,,,stopped after routing; placement 0.14 ns setup with ideal clocks; routed and extracted 0.526 ns over the sequential sinks at ss; insertion 3.393 ns; tt 0.295 ns and 136 ps worst register clock-pin slew
release-4,2026-12-26,make signoff --record from a clean checkout (fbcc7f2) to GDS with own checks and the base's sign-off and views,-0.258,,0.030,0,0,612500,16:03 to 18:18; make fails on check-ports and check-views (stale lists) and check-clocks (1.092 ns at ss after the ECO; 0.540 ns on the routed database) and check-floorplan (46.6%); the pause ECO stopped at DPL-0033; 1719 clock pads; 49668 placed cells
signoff-12,2026-12-26,sign-off --record inside make signoff (release-4 layout; fbcc7f2),-0.258,,0.030,0,0,612500,SIGNOFF FAIL: 25 passed; rtl passes (8698 registers; 590 macro inputs); failed structure (stale constant-output allow) slack clocks (core port skew 0.830 ns at ss) electrical (28 slew pins at ss)
signoff-13,2026-12-26,sign-off --only structure on release-4's layout with 16fae93's configuration,,,,,,,PASS 7 of 7; check-ports and check-views at 2744f66 pass on the same layout
eco-5,2026-12-26,ECO stage on release-4's route database keeping the clock nets' wires (scratch),,,,,,,detailed routing stopped at once with DRT-1231 (no access point beside u_cil.u_bank0.din0[13])
size-1,2026-12-26,cell count of release-3's databases by stage and repair step (read only),,,,,,,46652 placed cells: 29939 synthesized; 8476 placement repair buffers; 3058 repair_design; 222 hold; 3146 diodes; 1497 clock cells; 10% slew margin costs about 1420 buffers
clocks-1,2026-12-26,clock check of 4445cf4 (sequential sinks; gating checks) on a copy of release-3's final database (tt and ff before the sink count was added),,,,,,,ss FAIL: 0.801 ns over both clocks (core 0.801; cfg 0.506); insertion 3.246 ns; tt 0.466 ns and ff 0.305 ns pass; gating setup 1.009 ns and hold 1.749 ns worst at ss; 8525 sinks equal STA's register clock pins
ant-1,2026-12-26,antenna repair on release-4's global route at ratio margins 30 15 and 0 (scratch; read only),,,,,,,diodes 2707 1857 and 1250; first-round violations 1429 1096 and 863
eco-6,2026-12-26,ECO touch-up and finish on release-4's route database with the routing stage's parasitics read in and untouched wires kept (scratch; 8257efe's ECO),-0.080,,0.030,0,0,,ECO: 21 cells and 42 nets rerouted; +0.046 ns setup and 0.541 ns skew at ss after it (check-clocks script PASS); antennas 101 5 0 nets; touch-up split cost -0.080 ns; sign-off --only passed placement routing antenna parasitics clocks and electrical items
eco-6b,2026-12-26,routing stage with antenna margin 0 and a 10% second-round margin on release-4's tree then eco-6's stages (scratch),0.031,,0.049,0,0,,route.odb 46.44% with 1290 diodes; final 46.45%; 0.473 ns skew at ss; sign-off --only: 12 slew pins at ss on one touch-up split net (0.82 ns)
eco-6c,2026-12-26,touch-up on eco-6b's ECO database with far loads driven from their centre (scratch),0.074,,0.049,,,,3 slew pins left in the flow's report (0.77 and 0.76 ns)
eco-6d,2026-12-26,as eco-6c with buf_16 halfway (scratch),0.074,,0.049,,,,1 slew pin left (0.76 ns)
eco-6e,2026-12-26,as eco-6d with buffer drivers of split nets to buf_16 (scratch; 57cdca6's touch-up),0.074,,0.049,,,,1 slew pin left at the limit (0.75 ns; report slack -0.00)
eco-6t,2026-12-26,touch-up on eco-6's ECO database with placement estimates under the extracted parasitics (scratch; stopped before routing),,,,,,,with 1x estimates repair_timing removed repair_design's buffer; with 2x slow-corner estimates it reported -1.056 ns; not taken
release-5,2026-12-26,make signoff --record from a clean checkout in three passes (8257efe fast-forwarded to 57cdca6 before the touch-up; then 9494a55 and 255af25 after the GDS) with own checks and sign-off and views of both revisions,0.031,,0.040,0,0,600368,pass 1 21:29 to 23:41 (GDS at about 23:02); pass 2 23:41 to 00:12; pass 3 00:13 to 01:12 with SIGNOFF PASS on both revisions and every own check passing; 47362 placed cells; 46.45% utilization; 1719 clock pads; 1602 diodes; own clock check 0.464 ns at ss and 3.323 ns insertion
signoff-14,2026-12-26,sign-off --record inside make signoff pass 1 (release-5 layout; 57cdca6),0.031,,0.040,0,0,600368,SIGNOFF FAIL: 26 passed; slack clocks and electrical failed only on pending rows that nothing failed under
signoff-15,2026-12-27,sign-off --record inside make signoff pass 2 (release-5 layout; 9494a55),0.031,,0.040,0,0,600368,SIGNOFF PASS: 29 passed; port skew 0.180 ns core at ss; clock-pin slew 142.9 ps at tt; 196.1 mW; IR 0.088%
views-5,2026-12-27,hand-off views (release-5 layout) written by make signoff pass 2,,,,,,,check-views passes; core mean arrival 2.974 ns and cfg 3.068 ns at ss
signoff-pause-9,2026-12-27,sign-off --record inside make signoff pass 3 (release-5 pause layout; 255af25),0.031,,0.040,0,0,600373,SIGNOFF PASS: 30 passed incl. frozen and goals (1 cell added; 0 moved); the base's sign-off in the same pass also passed (29)
views-pause-4,2026-12-27,hand-off views (release-5 pause layout) written by make signoff pass 3,,,,,,,check-views passes
signoff-16,2026-12-27,sign-off --release (release-5 layout; 255af25 with pass 2's record),0.031,,0.040,0,0,600368,SIGNOFF PASS: 30 passed incl. record (16 of 16 figures within 2%)
signoff-pause-10,2026-12-27,sign-off --release (release-5 pause layout; 255af25 with pass 3's record),0.031,,0.040,0,0,600373,SIGNOFF PASS: 31 passed incl. frozen goals and record
release-6,2026-12-27,make signoff --record from a clean checkout of 0353653 (release-5's flow) with own checks and sign-off and views of both revisions,0.043,,0.035,0,0,600642,02:41 to about 04:40; SIGNOFF FAIL on both revisions on slew at ss only (6 pins of one net at 1.151 ns against 0.75); every own check passed; 47378 placed cells; the tree stage oriented two repair buffers unlike release-5 and every later stage differed
signoff-17,2026-12-27,sign-off --record inside make signoff (release-6 layout; 0353653),0.043,,0.035,0,0,600642,SIGNOFF FAIL: 28 passed; electrical failed on slew/func and slew/shift at ss (place25415/A 1.151 ns)
signoff-pause-11,2026-12-27,sign-off --record inside make signoff (release-6 pause layout; 0353653),0.043,,0.035,0,0,600670,SIGNOFF FAIL: 29 passed; electrical failed on the base's 6 pins
views-6,2026-12-27,hand-off views (release-6 layout) written by make signoff,,,,,,,check-views passes; not a release
size-2,2026-12-27,placement trial of the 1.5 ns data slew limit on release-5's floorplan (six threads),-0.38,-21.28,0.06,,,3409384,37332 cells after legalization against release-5's 41274; place* buffers 4226 against 8485; design area counts macros and taps
release-7,2026-12-27,make signoff --record THREADS=7 from a clean checkout of 0a09ad8 then b272600; stopped in the ECO,0.231,,0.008,0,0,,route extracted: setup and hold ff as given and 26 slew or capacitance violations; 42905 cells at route (1767 diodes); the ECO stopped on DRT-1231 and its retry in the same session grew to 27574 violations
release-8,2026-12-27,make signoff --record THREADS=7 from a clean checkout in two passes (0df58e9; then 23e30fd from the touch-up) with own checks and sign-off and views of both revisions,0.278,,0.030,0,0,550534,pass 1 04:35 to 06:25 (GDS at about 06:18; sign-off grid failed on a probec_p_8 from the scan stage; stopped); pass 2 06:26 to 07:22 with SIGNOFF PASS on both revisions and every own check passing; 43766 placed cells; 45.79% utilization; 1973 clock pads; 2069 diodes; own clock check 0.528 ns at ss and 3.394 ns insertion
signoff-18,2026-12-27,sign-off --record inside make signoff pass 2 (release-8 layout; 23e30fd),0.278,,0.030,0,0,550534,SIGNOFF PASS: 29 passed; port skew 0.237 ns core at ss; clock-pin slew 131.6 ps at tt; 195.2 mW; IR 0.088%
signoff-pause-12,2026-12-27,sign-off --record inside make signoff pass 2 (release-8 pause layout; 23e30fd),0.278,,0.030,0,0,550539,SIGNOFF PASS: 30 passed incl. frozen and goals (1 cell added; 0 moved)
views-7,2026-12-27,hand-off views (release-8 layout) written by make signoff pass 2,,,,,,,check-views passes; core mean arrival 3.047 ns and cfg 3.083 ns at ss
views-pause-6,2026-12-27,hand-off views (release-8 pause layout) written by make signoff pass 2,,,,,,,check-views passes
signoff-19,2026-12-27,sign-off --release (release-8 layout; 23e30fd with pass 2's record),0.278,,0.030,0,0,550534,SIGNOFF PASS: 30 passed incl. record (16 of 16 figures within 2%)
signoff-pause-13,2026-12-27,sign-off --release (release-8 pause layout; 23e30fd with pass 2's record),0.278,,0.030,0,0,550539,SIGNOFF PASS: 31 passed incl. frozen goals and record (17 of 17 figures within 2%)
size-3a,2026-12-27,placement trial on release-8's floorplan with every timing-driven repair reverted (keep_resize_below_overflow 0; four threads),-4.72,-1917.37,0.06,,,,repair after placement inserted 5495 buffers; dropped
size-3b,2026-12-27,placement trial on release-8's floorplan keeping only the second timing-driven repair (keep_resize_below_overflow 0.3; four threads),-0.54,-0.76,0.06,,,,as many buffers as before (4652 kept and 2404 after); dropped
release-9,2026-12-27,make signoff --record THREADS=7 from a clean checkout of 39f94a9 (pass 1) with own checks and sign-off and views of both revisions,-1.280,,0.022,0,0,552470,08:28 to 11:32; SIGNOFF FAIL on both revisions on slack and electrical (the ECO's and the touch-up's new buffers timed without wire); every own check passed; placement identical to release-8's; 43853 placed cells; 2121 diodes; own clock check 0.547 ns at ss and 3.334 ns insertion
views-8,2026-12-27,hand-off views (release-9 pass 1 layout) written by make signoff,,,,,,,check-views passes; the layout failed sign-off
views-pause-7,2026-12-27,hand-off views (release-9 pass 1 pause layout) written by make signoff,,,,,,,check-views passes; the layout failed sign-off
signoff-20,2026-12-27,sign-off --record inside make signoff pass 1 (release-9 layout; 39f94a9),-1.280,,0.022,0,0,552470,SIGNOFF FAIL: slack and electrical; wire18391 (clkbuf_1 added by the touch-up without wire) on 211.5 fF at 3.85 ns; 27 passed; 43853 placed cells
signoff-pause-14,2026-12-27,sign-off --record inside make signoff pass 1 (release-9 pause layout; 39f94a9),-1.300,,0.022,0,0,552475,SIGNOFF FAIL: slack and electrical on the base's net; 28 passed
size-3,2026-12-27,placement to touch-up with a buf_4 at each SRAM output on release-8's floorplan (four threads; six for detailed routing),0.172,,0.037,0,0,,35530 cells at placement and 42342 at the end against 37543 and 43853 in release-9 pass 1; 2828 diodes; route extracted +0.144 ns against -0.264; touch-up of 39f94a9 left 3 slew misses at up to 1.58 ns
signoff-21,2026-12-27,sign-off of the size-3 layout (touch-up of 39f94a9; four threads),,,,0,,,stopped in drc after 80 minutes so no verdict line; lvs gds/cells failed (GDS streamed with an absolute SRAM LEF path) and electrical failed (3 pins at up to 1.584 ns on SRAM nets that the touch-up skipped); slack 42 of 42 and 23 other checks passed
signoff-22,2026-12-27,sign-off of the size-3 layout after a second touch-up with rounds extracted in the stage's session (four threads),,,,0,,,stopped in drc after the routing check failed: 1465 met3 min-area violations (the database was written after an in-session extraction); electrical 19 of 19 and slack 42 of 42 passed; lvs passed with the GDS streamed as the Makefile does
release-9b,2026-12-27,make signoff pass 2 of release-9 (a6a32b1) from the touch-up,,,,,,,the touch-up's second round stopped on RSZ-0074 (rebuffering rst_cfg_sync_n on a global route without its new diode); nothing after it ran
signoff-23,2026-12-27,sign-off of the size-3 layout after a third touch-up (7664d3e: rounds extracted in a session of their own; four threads),0.325,,0.037,0,0,531734,SIGNOFF FAIL on record alone (figures compared with release-8's record: cell area; excepted endpoints 26 against 24; wire length); 28 passed incl. drc lvs routing electrical slack; 42346 placed cells; clock-pin slew 147.4 ps at tt; 194.1 mW
touch-3,2026-12-27,second touch-up round in a session of its own on release-9 pass 1's first-round database (seven threads),,,0.042,0,0,,0 slew or capacitance misses after the round (4 before); the flow read -0.694 ns on a test_mode recovery path that sign-off's func mode holds; a third round ran and changed nothing
signoff-24,2026-12-27,sign-off --only slack electrical routing lvs antenna clocks parasitics of the touch-3 layout (seven threads),0.315,,0.022,0,,,SIGNOFF PARTIAL: the 7 checks run passed; drc grid ir and the rest not run
release-10,2026-12-27,make signoff --record THREADS=7 from a clean checkout of b952eac with own checks and sign-off and views of both revisions (beside release-11),0.325,,0.037,0,0,531734,14:08 to 16:27; base SIGNOFF PASS (signoff-25) with every base own check passing; the pause revision's sign-off was killed by the out-of-memory killer (two release runs side by side) so make signoff failed; 42346 placed cells; 2829 diodes; placement tree and route identical to release-11's
signoff-25,2026-12-27,sign-off --record inside make signoff (release-10 layout; b952eac),0.325,,0.037,0,0,531734,SIGNOFF PASS: 29 passed; clock-pin slew 147.4 ps at tt; 194.1 mW
signoff-pause-15,2026-12-27,sign-off --record inside make signoff (release-10 pause layout; b952eac),,,,,,,no verdict: killed by the out-of-memory killer after its macros check; the 18 checks that finished had passed; drc lvs gatesim and the rest did not finish
release-11,2026-12-27,make signoff --record THREADS=7 from a clean checkout of 0dd5fb6 in two passes with own checks and sign-off and views of both revisions,0.318,,0.037,0,0,531801,pass 1 14:09 to 16:40 (GDS at 15:47; pause SIGNOFF PASS; the base's sign-off killed by the out-of-memory killer after lvs; stopped); pass 2 16:40 to 17:12 ran no flow stage and every check again with SIGNOFF PASS on both revisions and every own check passing; 42347 placed cells; 45.55% utilization; 1865 clock pads; 2830 diodes; own clock check 0.512 ns at ss and 3.287 ns insertion
signoff-26,2026-12-27,sign-off --record inside make signoff pass 1 (release-11 layout; 0dd5fb6),,,,,,,no verdict: killed by the out-of-memory killer after lvs (release-10 ran beside it); the 27 checks that finished had passed; drc did not finish
signoff-pause-16,2026-12-27,sign-off --record inside make signoff pass 1 (release-11 pause layout; 0dd5fb6),0.318,,0.037,0,0,531806,SIGNOFF PASS: 30 passed incl. frozen and goals (1 cell added; 0 moved)
signoff-27,2026-12-27,sign-off --record inside make signoff pass 2 (release-11 layout; 0dd5fb6),0.318,,0.037,0,0,531801,SIGNOFF PASS: 29 passed; port skew 0.185 ns core and 0.267 ns cfg at ss; clock-pin slew 147.4 ps at tt; 194.1 mW; IR 0.088%
signoff-pause-17,2026-12-27,sign-off --record inside make signoff pass 2 (release-11 pause layout; 0dd5fb6),0.318,,0.037,0,0,531806,SIGNOFF PASS: 30 passed incl. frozen and goals (1 cell added; 0 moved)
views-9,2026-12-27,hand-off views (release-11 layout) written by make signoff pass 2,,,,,,,check-views passes; core mean arrival 2.967 ns and cfg 2.999 ns at ss
views-pause-8,2026-12-27,hand-off views (release-11 pause layout) written by make signoff pass 2,,,,,,,check-views passes
signoff-28,2026-12-27,sign-off --release (release-11 layout; 0dd5fb6 with pass 2's record),0.318,,0.037,0,0,531801,SIGNOFF PASS: 30 passed incl. record (16 of 16 figures)
signoff-pause-18,2026-12-27,sign-off --release (release-11 pause layout; 0dd5fb6 with pass 2's record),0.318,,0.037,0,0,531806,SIGNOFF PASS: 31 passed incl. frozen goals and record (17 of 17 figures)
est-1,2026-12-27,placement estimate then read_spef on release-9's routing database (scratch; four threads),-0.287,,0.045,,,,the SPEF replaces the estimate (timing as release-9's ECO read it); repair_design made release-9's changes without EST-0027 and its new nets carried 0.22 and 0.23 pF; decided 7b848a8
gds-1,2026-12-27,flow/gds.py of 04a78d8 and of 7b848a8 on release-9's final DEF (scratch),,,,,,,relative and absolute SRAM LEF paths give a layout identical to release-9's GDS (LayoutDiff); an unplaced-SRAM DEF now ends with status 1 and before ended with 0 and no GDS; decided 04a78d8
size-4,2026-12-28,make finish of c93f9fa in a build folder of its own (seven threads) and sign-off's power check alone,,,,,,,42347 placed cells and 194.05 mW at tt as release-11; cells by class and stage and power by group in runs/size-4.rst
size-5a,2026-12-28,placement (scratch; four threads): frame buffers beside the parity pair,0.05,0.00,,,,,35714 placed cells against 35530 for release-11's placement at -0.54 ns
size-5b,2026-12-28,placement (scratch; four threads): remove_buffers before placement,-0.61,-27.77,,,,,35501 placed cells; dropped
size-5c,2026-12-28,tree (scratch; four threads): 5a with remove_buffers and no kept resizer changes in timing-driven placement,0.02,0.00,0.04,,,3471802,38382 cells after the tree (1513 pads); -2.95 ns after placement; dropped
size-5d,2026-12-28,tree (scratch; four threads): 5a with place_density 0.45,-0.27,-1.98,0.04,,,3422038,38004 cells after the tree (1259 pads)
size-5e,2026-12-28,tree (scratch; four threads) on release-11's placement: pads at the highest early driver,0.00,0.00,0.04,,,3424893,37699 cells after the tree; 459 pads; leaves 3.685 to 3.982 ns
size-5f,2026-12-28,tree (scratch; four threads) on release-11's placement: one pad a leaf chosen before any is inserted,-0.08,-0.36,,,,,39060 cells after the tree; 1824 pads; leaves 3.702 to 4.023 ns
size-5g,2026-12-28,global route (scratch; four threads): 5d with 5e's pads and gate span 100 um and the 800 um cut,-1.18,-58.51,0.03,0,,,37392 cells after the tree (517 pads); 1032 diodes at global route; detailed routing 13684 violations at the fourth iteration
size-5h,2026-12-28,global route (scratch; four threads): 5g's tree without the 800 um cut,-0.17,-11.21,0.03,0,,,2603 diodes at global route
size-5i,2026-12-28,placement (scratch; four threads): 5a with place_density 0.60,-0.13,-0.13,,,,,34682 placed cells; stopped after scan (route-1: 0.60 routes too slowly)
size-5j,2026-12-28,tree (scratch; four threads) on 5g's placement: last pad pass from the root down,-0.11,-1.97,0.05,,,,two pad sizes differ from 5g; leaves 3.488 to 3.744 ns
rep-1,2026-12-28,tree (make cts THREADS=7 of b396cfd in a second clone),,,,,,,cell-by-cell identical to release-12's tree (98437 instances; name master location and nets) and to size-5j's at four threads
release-12,2026-12-28,make signoff --record of b396cfd from a clean clone (seven threads); stopped in detailed routing,-1.18,-58.51,0.03,0,36924,,stopped at the third detailed-routing iteration: size-5g with the same flow held 3858 violations at the eighth; tree identical to rep-1 and size-5j
size-6b,2026-12-28,detailed routing (scratch; four threads): b396cfd's flow at place_density 0.375,-0.26,-3.51,0.03,0,,,37350 cells after the tree (426 pads); 1002 diodes at global route; detailed routing 46499 32073 30196 8177 2776 1719 1178 in its first seven iterations; stopped
size-6a,2026-12-28,make finish and make check-clocks (scratch; four threads) of b396cfd's flow at place_density 0.30; sign-off --only parasitics slack clocks electrical size power,0.266,,0.021,0,0,,40546 placed cells; 1297 diodes; 388 pads; skew 0.463 ns and insertion 3.242 ns at ss; clock-pin slew 115.6 ps at tt; 190.13 mW; other sign-off checks not run
hold-1,2026-12-28,tree (scratch; two threads) on size-6a's tree database with its hold buffers removed: hold repair with dlygate4sd3_1 allowed,-0.02,,0.05,,,,70 dlygate4sd3_1 for 70 endpoints against 158 clkbuf_2
size-7p,2026-12-28,synthesis (scratch): ABC mapping without buffering and with area recovery,,,,,,352569,30311 cells (87 buffers); 29195 to 29489 non-buffer non-inverter cells against 29195; no count gain
size-7a,2026-12-28,placement (scratch; four threads): keep_resize_below_overflow 0.5,-0.72,-14.02,0.05,,,3393475,36027 placed cells against 35724 for release-13's placement at +0.05 ns; dropped
size-7b,2026-12-28,global route (scratch; four threads): the 800 um cut only on nets over the antenna ratio,-0.38,-10.94,0.04,0,,,38826 cells before diodes against 39155 (release-13); 979 diodes against 965; detailed routing not run
release-13,2026-12-28,make signoff of df182fb from a clean clone; stopped by GRT-0703 in the ECO's setup repair,-0.243,,0.030,0,0,,40120 cells at the routing stage; 163 endpoints under zero all from test_mode
eco-7,2026-12-28,ECO and touch-up of 8b82b24 on a copy of release-13's routed build (scratch; four threads),0.130,,0.036,,0,,functional setup (test controls held low); 1 hold cell; antenna rounds 129 9 0 nets; not signed off
release-14,2026-12-28,make signoff of 8b82b24 from a clean clone (release 1.4),0.130,,0.036,0,0,544831,40379 placed cells; SIGNOFF PASS bicm and bicm_pause; 190.13 mW; skew 0.428 ns insertion 3.196 ns; clock-pin slew 118.3 ps; 87 hold cells
bank-rate,2026-12-28,block bank-rate bench (make test-bank-rate at 7195259; RTL of 8b82b24),,,,,,,cells per cycle at the ports 0.9991 QPSK 0.9951 16-QAM 0.8818 64-QAM 0.9902 256-QAM (periods 8107 4070 3062 2045); writer idle 7 20 26 20 cycles a block; the cell unit bench's 1.0000 0.9998 0.8896 0.9994 fail the check
release-15,2026-12-29,make signoff of abfdd3d from a clean clone (release 1.5),0.317,,0.046,0,0,547136,40364 placed cells; SIGNOFF PASS bicm and bicm_pause; 190.88 mW; skew 0.515 ns insertion 3.139 ns; clock-pin slew 112.0 ps; 66 hold cells; half-cycle legs +2.328 ns at ss
reset-1,2026-12-29,crossings on the synthesized netlists of 1fd9ccb and 0506173,,,,,,,1fd9ccb fails (a synchronizer first stage feeds two flops); 0506173 passes (6 crossings); the release run on 1fd9ccb stopped at placement
release-16,2026-12-29,make signoff of 0506173 from a clean clone (release 1.6),0.386,,0.018,0,0,542951,40187 placed cells; SIGNOFF PASS bicm and bicm_pause; release bars pass; 190.63 mW; skew 0.444 ns insertion 3.199 ns; clock-pin slew 114.5 ps; 68 hold cells; half-cycle legs +1.978 ns at ss
reset-cut-1,2026-12-29,make test-reset-cut on 486eb56 and 0506173; coverage and mutants on 0506173,,,,,,,486eb56 fails 5 of 9 runs and 0506173 passes 9; mutants 27 of 30 with a new survivor (u_rst_cfg_async test-mode select) that the bench edge check then fails on a mutated copy (7 of 9 runs)
antenna-1,2026-12-30,"make signoff of e690f3a, built by stage (cts, route, gds) from an empty build folder; GDS antenna check on it and on a rebuild of 368e81d",0.410,,0.017,0,0,544229,"40696 placed cells, 1749 diodes; SIGNOFF PASS bicm and bicm_pause; GDS antenna check: 0 pieces over on both revisions, 50 on the rebuild of 368e81d (worst 1.750 of the limit on met3); release bars not run"
release-17,2026-12-30,make signoff of 5d58005 from a clean clone in one pass,0.410,,0.017,0,0,544229,"SIGNOFF PASS bicm and bicm_pause; same final netlists and sign-off figures as antenna-1; GDS antenna check passes on both (highest 0.902 of the limit); release bars not run"
