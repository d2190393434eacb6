run,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2
simd_slice_place_1,simd_slice,detailed placement,65.1,0.0,11.2,0,not run,3702
simd_slice_place_2,simd_slice,detailed placement,12.3,0.0,11.9,0,not run,3703
simd_slice_place_3,simd_slice,detailed placement,45.7,0.0,11.9,0,not run,3726
simd_slice_place_4,simd_slice,detailed placement,98.2,0.0,11.9,0,not run,3384
context_engine_place_3,context_engine,global placement and electrical repair,-1166.1,-1238279,-5.9,not run,not run,5891
simd_slice_place_5,simd_slice,detailed placement,81.9,0.0,11.8,0,not run,3387
context_engine_place_4,context_engine,detailed placement (row check failed),-745.5,-670000,not run,not run,not run,not run
simd_slice_cts_1,simd_slice,clock tree,46.6,0.0,4.2,not run,not run,3756
simd_slice_route_1,simd_slice,global route (detailed route stopped at DRT-0255),20.8,0.0,6.0,0,not run,3763
simd_slice_route_2,simd_slice,detailed route stopped by hand in its third pass (1030 violations after the second),25.5,0.0,6.0,0,1030,3742
simd_slice_route_3,simd_slice,detailed route clean then fill failed (DPL-0050),36.3,0.0,6.0,0,0,3757
simd_slice_route_4,simd_slice,routed to GDS and sign-off run (SIGNOFF FAIL; see record),35.2,0.0,-1.6,0,0,3757
context_engine_place_5,context_engine,detailed placement and a global route with five congestion passes,-263.7,-54993,not run,745294,not run,not run
simd_slice_route_5,simd_slice,routed to GDS and sign-off run (SIGNOFF FAIL: routing; slack; clocks; electrical),19.6,0.0,-4.2,0,0,3871
context_engine_place_6,context_engine,detailed placement (partition buses connected),-602.1,-29274,12.7,not run,not run,9110
context_engine_place_7,context_engine,detailed placement,-663.4,-425818,12.7,not run,not run,9474
context_engine_place_8,context_engine,detailed placement,-288.4,-90663,12.7,not run,not run,9343
context_engine_place_9,context_engine,detailed placement (timing-driven global placement),-583.3,-4363,12.7,not run,not run,8821
context_engine_place_10,context_engine,detailed placement,-124.3,-2645,12.7,not run,not run,9449
context_engine_place_11,context_engine,detailed placement (long nets rebuilt by place),-99.2,-2076,12.7,not run,not run,9660
context_engine_place_12,context_engine,detailed placement (reset by region),-20.6,-21,12.7,not run,not run,9643
context_engine_place_13,context_engine,detailed placement (flop-move rule; reverted),-170.0,-279,12.7,not run,not run,9642
simd_slice_route_6,simd_slice,routed then ECO stage; GDS and sign-off run (SIGNOFF PASS),40.4,0.0,8.0,0,0,3866
context_engine_place_14,context_engine,detailed placement and three rounds of global routing (60 um band; partition views without bus pins),not valid,not valid,not valid,52638,not run,not run
context_engine_place_15,context_engine,global placement stopped by hand (90 um band at density 0.60),not run,not run,not run,not run,not run,not run
context_engine_place_16,context_engine,detailed placement and global route (90 um band at density 0.35),-344.1,-849,10.5,0,not run,9624
context_engine_place_17,context_engine,detailed placement repeated with a repeater every 150 um,-318.1,-801,not recorded,not run,not run,not run
context_engine_place_18,context_engine,detailed placement repeated keeping the flops of rebuilt trees in place,-318.1,-801,not recorded,not run,not run,not run
context_engine_place_19,context_engine,detailed placement and global route,1.6,0,10.5,0,not run,9603
context_engine_place_20,context_engine,detailed placement and global route (west pins clear of the collector's SRAM),-46.8,-298,11.8,0,not run,9615
context_engine_place_21,context_engine,detailed placement and global route (long wires repaired after setup repair),0.2,0,11.8,0,not run,9634
context_engine_cts_1,context_engine,clock tree (own stage),-127.1,-1760,-9.1,not run,not run,11225
context_engine_cts_2,context_engine,clock tree (clock gate enables moved to their gates),-59.4,-1263,-9.1,not run,not run,11224
context_engine_route_1,context_engine,global route (overflow left after 49 passes; stopped after four hours),not recorded,not recorded,not recorded,not recorded,not run,not recorded
context_engine_place_22,context_engine,detailed placement and global route (memory pins spread over 400 um; data halves on either side of the clock),-2.1,-3.7,9.8,1489,not run,9836
context_engine_cts_3,context_engine,clock tree (delay cells for hold; partition insertion measured),-9.8,-14.3,-22.6,not run,not run,11062
context_engine_route_2,context_engine,global route (stopped after 15 of 50 passes to place again),not recorded,not recorded,not recorded,not recorded,not run,not recorded
context_engine_place_23,context_engine,detailed placement and global route (memory data bits i and i + 256 side by side),1.1,0.0,10.1,0,not run,9611
context_engine_cts_4,context_engine,clock tree on place_23 (port registers 76.2 ps off the mean at SS),-86.3,-206.9,-29.4,not run,not run,11031
context_engine_route_3,context_engine,global route on cts_4 without overflow; repair on the global routes' parasitics stopped after 55 minutes,not recorded,not recorded,not recorded,0,not run,not recorded
context_engine_cts_5,context_engine,clock tree trial (copies of wide clock gates; tree held during repair; not kept),-236.4,-6159.2,-9.8,not run,not run,11130
context_engine_route_4,context_engine,global route on cts_4 after repair on placement estimates; incremental reroute of 41737 nets; stopped at the gate,-258.3,-21765.8,-30.2,0,not run,11528
context_engine_cts_6,context_engine,clock tree on place_23 with the tree held during repair and no non-default rules,-40.6,-74.1,-22.9,not run,not run,10910
context_engine_route_5,context_engine,route stage of route_4 on cts_6; stopped in hold repair,not recorded,not recorded,not recorded,0,not run,not recorded
context_engine_route_6,context_engine,global route on cts_6 without overflow; hold repair on the global routes stopped,not recorded,not recorded,-52.9,0,not run,not recorded
context_engine_route_7,context_engine,global route on cts_6 without overflow; stopped at the gate before detailed routing,-204.9,-101586.1,-52.9,0,not run,11364
context_engine_cts_7,context_engine,clock tree trial with clock wires estimated as M4 (not kept),-20.8,-70.8,-26.0,not run,not run,10965
context_engine_route_8,context_engine,detailed route on cts_6 with signals on M2 to M8 (extracted at the ECO stage's start),-90.8,-3560.3,-51.2,0,0,11363
context_engine_eco_1,context_engine,ECO stage on route_8; stopped on a held tree buffer's resize (ODB-0368),-90.8,-3560.3,-51.2,0,not run,11363
context_engine_eco_2,context_engine,ECO stage on route_8; stopped in setup repair on a buffer removal (GRT-0703),-90.8,-3560.3,-51.2,0,not run,11363
context_engine_eco_3,context_engine,ECO stage on route_8; repaired before rerouting (estimates; TNS is the repair's endpoint figure); detailed routing stopped twice on DRT-1231 and the stage was stopped,-8.7,-220.9,-12.6,0,not recorded,not recorded
context_engine_final_1,context_engine,route_8 filled and streamed without the ECO's repairs (ECO_REPAIR=0); final report and whole signoff run (SIGNOFF FAIL: 22 passed),-90.8,-22913.0,-33.3,0,0,11363
context_engine_eco_4,context_engine,ECO stage on route_8; tie split and routing from the guides left out by a wrong test; stopped by hand in detailed routing,-90.8,-3560.3,-51.2,0,not run,11363
context_engine_eco_5,context_engine,ECO stage on route_8; stopped in repair_design on EST-0104 (tie cells added after the estimates),-90.8,-3560.3,-51.2,0,not run,11363
context_engine_eco_6,context_engine,ECO stage on route_8; repaired; detailed routing from the guides stopped for lack of memory in its first iteration,-90.8,-3560.3,-51.2,0,not run,not recorded
context_engine_eco_7,context_engine,ECO stage on route_8; repaired with one tie cell per load and routed whole from the guides (extracted),-58.0,-811.5,-11.3,0,0,not recorded
context_engine_final_2,context_engine,eco_7 streamed to GDS; final report and signoff slack and electrical,-58.0,-17632.5,-2.8,0,0,11660
context_engine_cts_8,context_engine,clock tree on place_24 (RTL of the launch select; the routed partition's abstract and views; the new power grid),-143.2,-6768.6,-21.7,not run,not run,10912
context_engine_route_9,context_engine,global route stage on cts_8; repairs before the global route ended at -142.7 ps (the LDS start pulse's round trip); stopped in its global route,-142.7,-7161.2,not recorded,not recorded,not run,not recorded
context_engine_place_25,context_engine,detailed placement and global route (RTL with the LDS start copy; the routed partition's abstract and views; the new power grid),-1.4,-1.8,9.3,0,not run,9600
context_engine_cts_9,context_engine,clock tree on place_25 (RTL with trap control's own copy of the LDS start pulse),-5.1,-5.3,-21.5,not run,not run,10914
context_engine_route_10,context_engine,detailed route on cts_9 with signals on M2 to M7 (resistance-aware global route repaired on its own parasitics: setup -6.8 ps; figures extracted after detailed routing),-56.9,-5445.7,-24.5,0,0,11546
context_engine_route_11,context_engine,detailed route on cts_9 rebuilt (nets named like an instance renamed before the global routes' SPEF; figures of the global route stage; not yet extracted),-4.2,-146.3,-3.4,0,0,11548
context_engine_route_12,context_engine,global route stage on cts_9 rebuilt again (66537 cells after the tree against 66538; not an exact repeat of route_11); detailed route stopped at 60% for cts_10,-4.3,-135.3,-1.3,0,not run,11545
context_engine_cts_10,context_engine,clock tree with the trees below wide clock gates and taps balanced (19 trees; 25 leaf buffers and 382 pads; port registers within 29.9 ps at SS),-18.0,-51.6,-22.0,not run,not run,10990
context_engine_route_13,context_engine,detailed route on cts_10 (figures of the global route stage: port registers within 35.8 ps at SS; not yet extracted),-17.4,-91.9,-10.9,0,0,11637
context_engine_eco_8,context_engine,"ECO stage on route_13 (repairs on the extraction, 5 partition clock pads, a tie cell per constant output, the whole top routed again from the guides; the stage's own closing figures)",-38.0,-7443.0,-2.6,0,0,11850
context_engine_final_3,context_engine,GDS and final reports of eco_8; signoff run whole: SIGNOFF FAIL (23 passed incl. drc lvs routing macros ir; open: slack clocks electrical record),-57.5,-45758.2,-2.6,0,0,11850
context_engine_eco_9,context_engine,"ECO stage on route_13 with the SDC read again on the extraction, hold cells trimmed on setup paths, slow wires split, port register pads and clock net copies (the stage's closing figures)",-27.6,-8511.6,-38.7,0,0,11710
context_engine_final_4,context_engine,GDS and final reports of eco_9 (hold at FF fails from one copied clock buffer),-27.6,-11391.4,-35.2,0,0,11710
context_engine_eco_10,context_engine,eco_9 with the clock buffer copies placed beside their originals (the stage's closing figures; clock slew 174.2 ps at TT; final report stopped),-28.1,-7799.9,-39.0,0,0,not measured
context_engine_eco_11,context_engine,"ECO stage on route_13 as committed: SDC read again on the extraction, hold cells trimmed on setup paths, slow wires split, port register pads (the stage's closing figures)",-37.8,-7929.8,-0.9,0,0,11708
context_engine_final_5,context_engine,GDS and final reports of eco_11 (port registers 25.1 ps at SS; signoff not yet run),-37.8,-11592.1,-0.9,0,0,11708
context_engine_cts_11,context_engine,"tree stage on place_25 with one trunk repeater on the first level and none below (register mean 683.2 ps at SS; not routed)",-16.1,-21.3,-17.5,not run,not run,10961
context_engine_cts_12,context_engine,"tree stage as cts_11 with BUFx24 trunk drivers and a double width and spacing rule on the trunk (mean 709.1 ps; not routed)",-4.1,-10.4,-19.5,not run,not run,10988
context_engine_cts_13,context_engine,"tree only: the 11 deep clock gates fed from the trunk's upper levels (mean 706.4 ps; stopped before repair)",not run,not run,not run,not run,not run,not measured
context_engine_cts_14,context_engine,"tree stage with the 11 deep clock gates on a branch of their own from the root and the trunk rule (mean 638.1 ps, spread at FF 78.7 ps, 8,590 hold buffers; not routed)",-10.4,-17.4,-26.0,not run,not run,11085
context_engine_cts_15,context_engine,"tree only: cts_14 without the head buffer (mean 651.4 ps; stopped before repair)",not run,not run,not run,not run,not run,not measured
simd_slice_cts_7,simd_slice,"tree stage of the committed script again on the placement of route_6 (insertion 253.7 ps by the clock boundary check; not routed)",49.4,0.0,4.3,not run,not run,3758
simd_slice_cts_8,simd_slice,"tree stage trial: clock gates as ICGx8DC driving their trees, roots moved under the pin before the balance (234.1 ps; not routed)",42.7,0.0,4.2,not run,not run,3758
simd_slice_cts_9,simd_slice,"tree stage trial: as cts_8 with the roots moved after the balance (212.2 ps; not routed)",41.5,0.0,2.7,not run,not run,3762
simd_slice_cts_10,simd_slice,"tree stage trial: as cts_9 with ICGx5 (219.1 ps; not routed)",54.0,0.0,2.7,not run,not run,3739
simd_slice_cts_11,simd_slice,"tree stage trial: cts_10 written into the stage script (219.1 ps; not routed; not in the flow)",54.0,0.0,2.7,not run,not run,3739
context_engine_eco_12,context_engine,"ECO stage on route_13 again with the port register pad's supplies tied before its dont-touch (the stage's closing figures; otherwise as eco_11)",-37.8,-7929.9,-0.9,0,0,11708
context_engine_final_6,context_engine,GDS and final reports of eco_12 (port registers 25.1 ps at SS; 16 clock pins over 60 ps at TT),-37.8,-11592.2,-0.9,0,0,11708
simd_slice_route_7,simd_slice,"trial: the cts_11 tree (clock gates as ICGx5, roots under the pin) routed, through the ECO stage, GDS and final reports (insertion 216.4 ps by the clock boundary check, port registers -9.0 to +22.3 ps, hold at FF +2.2 ps, 5,087 hold buffers; signoff not run; not in the flow)",34.1,0.0,2.2,0,0,3876
context_engine_cts_16,context_engine,"tree stage with leaves spread over 40 um cut into groups within 30 um, each with a copy of the leaf driver, before the port register moves (175 copies; port registers within 28.8 ps at SS and 28.2 ps at FF at the tree; repair figures not read before this record)",not run,not run,not run,not run,not run,not measured
simd_slice_stepping_b_1,simd_slice,second stepping's layout ECO: detailed route clean then fill failed (DPL-0033),not run,not run,not run,0,0,not run
simd_slice_stepping_b_2,simd_slice,second stepping's layout ECO to its own extraction (macro enables ORed at the pins),38.4,0.0,5.4,0,0,not run
simd_slice_stepping_b_3,simd_slice,second stepping's layout ECO with GDS; sign-off run (SIGNOFF FAIL: record; PASS with --record),38.7,0.0,8.1,0,0,3870
simd_slice_stepping_b_4,simd_slice,second stepping's layout ECO rebuilt with its DRC report named; GDS and sign-off run (SIGNOFF PASS),38.7,0.0,8.1,0,0,3870
simd_slice_route_8,simd_slice,"route_6 rebuilt from a clean checkout (same database); sign-off with scan_en free in shift: SIGNOFF PASS, shift setup +2.100 ns at SS on scan_en",40.4,0.0,8.0,0,0,3866
simd_slice_stepping_b_5,simd_slice,"second stepping layout ECO on simd_slice_route_8 (repeats run 4); sign-off with scan_en free in shift: SIGNOFF PASS",38.7,0.0,8.1,0,0,3870
context_engine_cts_17,context_engine,"tree stage of the committed flow (wide leaves cut: 175 driver copies) on the placement rebuilt from a clean checkout",-23.9,-191.6,-33.9,not run,not run,11025
context_engine_route_14,context_engine,"global route stage and detailed route on cts_17 (figures of the global route stage)",-26.5,-885.9,-5.6,0,0,11706
context_engine_eco_13,context_engine,"ECO stage on route_14 (the stage's closing figures; clock pins within 56.5 ps at TT; 6 pins over the slew limit at SS)",-14.5,-1965.6,-3.5,0,0,not recorded
context_engine_final_7,context_engine,"GDS and final reports of eco_13 (port registers 31.0 ps at SS; shift setup +2736.7 ps with scan_en free)",-14.4,-1782.9,-3.5,0,0,11697
context_engine_stepping_b_1,context_engine,"second stepping's top: context_engine_final_7 read against simd_slice_stepping_b_5's abstract, signoff whole (SIGNOFF OPEN: slack and electrical)",-14.4,-1767.0,-3.9,0,0,11697
context_engine_final_8,context_engine,"the committed flow rebuilt from a clean checkout at the top's pinned ten threads, another layout than final_7: GDS and final reports (port registers 30.0 ps at SS; 7 clock pins over 60 ps at TT; 3 pins over the slew limit at SS)",-17.7,-5892.8,-5.2,0,0,11732
context_engine_final_9,context_engine,"the committed flow with cells mirrored in a fixed order, on simd_slice_route_8 (repeated byte for byte): GDS and final reports (port registers 33.3 ps at SS; clock pins within 56.9 ps at TT; 5 pins over the slew limit at SS)",-24.1,-6586.1,-0.1,0,0,11756
