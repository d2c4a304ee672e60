date,level,run,source,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,die_um,cell_area_um2,note
2026-12-25 20:37,ite_slice,first placement,working tree before 820ddc9 (64-bit digit),placement,-19.9,-77.7,-9.2,,,177.768 x 118.530,4817,slow setup and fast hold with estimated parasitics and ideal clocks
2026-12-25 21:05,ite_slice,floorplan trial global route,working tree before 820ddc9 (64-bit digit),global route (no clock tree),,,,0,,177.768 x 118.530,4817,layer usage 21 to 40%
2026-12-25 21:10,ite,first placement,working tree before db2fd3d on the 20:37 slice views,placement,39.6,0.0,-8.2,,,757.728 x 214.650,,slice paths counted through its placed views
2026-12-25 21:20,ite,floorplan trial global route,working tree before db2fd3d,global route (no clock tree),,,,15885,,757.728 x 214.650,,south band around the node cache; 80% horizontal
2026-12-25 22:14,ite_slice,CI placement,151062c,placement,-22.0,-156.5,-9.7,,,173.016 x 115.290,4264,32-bit digit; floorplan utilization 52.94%
2026-12-25 22:55,ite,placement,151062c and the slice reset bound of the next commit,placement,47.8,0.0,-7.9,,,738.720 x 211.410,6932,on the views of the CI slice placement of 151062c
2026-12-26 00:55,ite_slice,flow placement,bb36d06,placement,-6.2,-66.4,-9.0,,,176.040 x 117.450,4646,skid buffers and pin registers in; slow setup and fast hold with estimated parasitics
2026-12-26 01:00,ite_slice,clock tree and repair,bb36d06 with the flow of a62e696,clock tree,0.1,0.0,5.0,,,176.040 x 117.450,,4868 hold buffers; SRAMs hung ahead of their launching registers
2026-12-26 01:20,ite_slice,global route,bb36d06 with the flow of a62e696,global route,,,,0,,176.040 x 117.450,,70 setup endpoints repaired; 539 more hold buffers
2026-12-26 03:35,ite_slice,detailed route,bb36d06 with the flow of a62e696,detailed route,,,,,8,176.040 x 117.450,,15346 violations after the first pass; 8 after the sixth
2026-12-26 01:35,ite,flow placement,bb36d06 on the placed slice's views,placement,43.5,0.0,-13.4,,,750.816 x 213.570,,slow setup and fast hold with estimated parasitics
2026-12-26 02:05,ite,congestion trial (25% layer adjustment),bb36d06,global route (no clock tree; 2 iterations),,,,13062,,750.816 x 213.570,,M2 3008; M4 6632; M6 3280; over and around the east node cache pair
2026-12-26 02:10,ite,congestion trial (10% on M2 M4 M6),bb36d06,global route (no clock tree; 2 iterations),,,,615,,750.816 x 213.570,,M4 429
2026-12-26 02:45,ite,clock tree and repair,bb36d06 with the flow of a62e696,clock tree,-3.8,-5.2,5.0,,,750.816 x 213.570,,10205 hold buffers; slice trunk; registers at 575.6 ps mean at SS
2026-12-26 03:00,ite,global route (10% on M2 M4 M6),bb36d06 with the flow of a62e696,global route,,,,272,,750.816 x 213.570,,stopped after 15 of 30 congestion iterations with the overflow flat
2026-12-26 03:15,ite,global route (5% on M2; none on M4 M6),bb36d06 with the flow of a62e696,global route,,,,0,,750.816 x 213.570,,601 setup and 1799 hold endpoints repaired after it
2026-12-26 06:02,ite_slice,placement with the scan enable tree,bb36d06 with the flow of c068cc0,placement,-14.2,-255.9,-9.0,,,176.040 x 117.450,,scan_en tree of 546 buffers in three levels; scan_out port buffers
2026-12-26 06:07,ite_slice,clock tree and repair,bb36d06 with the flow of 48adcf6,clock tree,15.9,0.0,5.0,,,176.040 x 117.450,,15 ps setup margin; 5464 hold buffers; leaves of 12 sinks within 24 um
2026-12-26 06:15,ite_slice,global route,bb36d06 with the flow of 48adcf6,global route,16.6,,,0,,176.040 x 117.450,,global route 33 s (100 s before the scan enable tree); 618 more hold buffers
2026-12-26 07:56,ite_slice,detailed route,bb36d06 with the flow of 48adcf6,detailed route,,,,,0,176.040 x 117.450,,14059 violations after the first pass; 0 after the eighth; 1 h 38 min on 4 threads (2 h 42 min before)
2026-12-26 06:33,ite,placement at density 0.45,bb36d06 with the flow of 48adcf6,placement,-467.6,-8447.9,-6.5,,,750.816 x 213.570,,memory chain stages spread along the band
2026-12-26 06:38,ite,congestion trial at density 0.45 (10% on M2 M4 M6),bb36d06 with the flow of 48adcf6,global route (no clock tree; 5 iterations),,,,2446,,750.816 x 213.570,,over the east way and its 20 um escape
2026-12-26 07:19,ite,placement with 40 um escapes,bb36d06 with the flow of e8eef96,placement,18.1,0.0,-11.9,,,750.816 x 213.570,,density 0.55
2026-12-26 07:27,ite,congestion trial with 40 um escapes (10% on M2 M4 M6),bb36d06 with the flow of e8eef96,global route (no clock tree; 5 iterations),,,,2598,,750.816 x 213.570,,over the east way
2026-12-26 07:29,ite,clock tree and repair,bb36d06 with the flow of 48adcf6,clock tree,-6.8,,5.0,,,750.816 x 213.570,,8514 hold buffers; registers at 540.8 ps mean at SS; tag SRAMs 41 and 80 ps ahead of their registers
2026-12-26 07:58,ite,global route (5% on M2; none on M4 M6),bb36d06 with the flow of 48adcf6,global route,,,,800,,750.816 x 213.570,,failed with congestion (GRT-0116) after 30 iterations (M6 576; M4 221); 373 nets over the east inner SRAM
2026-12-26 08:05,ite,placement with every SRAM facing the centre,bb36d06 with the flow of 48adcf6,placement,57.4,0.0,-12.1,,,750.816 x 213.570,,25 um channels between the data SRAMs of a way
2026-12-26 08:30,ite,congestion trial with every SRAM facing the centre (M2 5%; M4 M6 none),bb36d06 with the flow of 48adcf6,global route (no clock tree; 5 iterations),,,,629,,750.816 x 213.570,,1091 with 10% on M2 M4 M6
2026-12-26 08:05,ite,placement with 20 um escapes (back to back),bb36d06 with the flow of 48adcf6,placement,52.7,0.0,-12.9,,,750.816 x 213.570,,the first pass's node cache layout with the scan enable tree
2026-12-26 08:15,ite,congestion trial with 20 um escapes (M2 5%; M4 M6 none),bb36d06 with the flow of 48adcf6,global route (no clock tree; 5 iterations),,,,0,,750.816 x 213.570,,
2026-12-26 08:26,ite,clock tree and repair (20 um escapes),bb36d06 with the flow of 36469cd,clock tree,-12.6,,5.0,,,750.816 x 213.570,,9096 hold buffers; registers at 546.8 ps mean at SS
2026-12-26 08:56,ite,global route (M2 5%; M4 M6 none),bb36d06 with the flow of 36469cd,global route,-26.0,,,0,,750.816 x 213.570,,converged within 30 iterations; repair left -26.0 ps at a lock table clock gate enable; 718 more hold buffers
2026-12-26 11:02,ite,detailed route (12 threads; stopped),bb36d06 with the flow of 36469cd,detailed route,,,,,19515,750.816 x 213.570,,82932 39065 35685 19515 after passes 1 to 4 (27 to 35 min each); M2 M3 M4; stopped in pass 5
2026-12-26 08:41,ite_slice,sign-off run (--record),bb36d06 with the flow of 48adcf6,sign-off,9.0,,0.3,,0,176.040 x 117.450,5430,setup at SS and hold at FF from sign-off; electrical slew on one net; clocks; ir
2026-12-26 10:31,ite_slice,grid trial (M5 at 1.08 um over the SRAMs),bb36d06 with the flow of 48adcf6 and a trial grid,placement,,,,,,176.040 x 117.450,,flow static drop at SS on the placed slice 0.26% (0.41% with the built grid); not routed
2026-12-26 11:46,ite,grid trial (M5 6.48 um and M6 8.64 um in the band) on the second pass's global route,bb36d06 with the flow of 5a71fb6 and a trial grid,detailed route (first pass only),,,,,48647,750.816 x 213.570,,82932 with the built grid; 22 min on 12 threads; M4 shorts 7813 to 2796
2026-12-26 11:56,ite,placement (sparse band grid),bb36d06 with the flow of 65f6ef1,placement,43.0,0.0,-11.1,,,750.816 x 213.570,,M5 6.48 um and M6 8.64 um in the band
2026-12-26 12:01,ite,congestion trials (M2 25% or 15%; M4 M6 none),bb36d06 with the flow of 65f6ef1,global route (no clock tree; 5 iterations),,,,0,,750.816 x 213.570,,both converged; M2 use 24.8% and 23.2%
2026-12-26 12:07,ite,clock tree and repair (sparse band grid),bb36d06 with the flow of 65f6ef1,clock tree,2.2,0.0,5.0,,,750.816 x 213.570,,8762 hold buffers; registers at 560.8 ps mean at SS
2026-12-26 12:34,ite,global route (M2 25%; M4 M6 none),bb36d06 with the flow of 65f6ef1,global route,-12.9,-12.9,5.0,0,,750.816 x 213.570,,repair left -12.9 ps at u_slice1/host_rsp_ready; 1174 more hold buffers; 20 min on 12 threads
2026-12-26 15:26,ite,detailed route (12 threads; stopped in pass 11),bb36d06 with the flow of 65f6ef1,detailed route,,,,,930,750.816 x 213.570,,39840 13165 11652 3144 2087 1497 1295 1193 1069 930 after passes 1 to 10; lock table corner of the band
2026-12-26 11:46,ite_slice,placement (M5 at 1.08 um over the SRAMs),bb36d06 with the flow of 86a2193,placement,9.6,0.0,-9.0,,,176.040 x 117.450,,synthesis netlist unchanged (29275 cells)
2026-12-26 11:50,ite_slice,clock tree and repair (leaf buffers centred; flat names),bb36d06 with the flow of 86a2193,clock tree,15.8,0.0,5.0,,,176.040 x 117.450,,9 leaf buffers moved 23.7 to 43.9 um; 1 stray register buffered; 630 nets and 630 buffers renamed; 5666 hold buffers
2026-12-26 11:59,ite_slice,global route (fanout bound 64),bb36d06 with the flow of 86a2193,global route,16.7,,5.0,,,176.040 x 117.450,,21 nets over 64 loads split with 22 BUFx2; 694 more hold buffers
2026-12-26 13:28,ite_slice,detailed route,bb36d06 with the flow of 86a2193,detailed route,,,,,0,176.040 x 117.450,,14097 violations after the first pass; 0 after the seventh; 1 h 30 min on 4 threads; flow static drop 0.32% VDD 0.35% VSS
2026-12-26 14:03,ite_slice,sign-off run (--record),bb36d06 with the flow of 86a2193,sign-off,3.9,,1.0,,0,176.040 x 117.450,5451,clocks and ir closed (51.1 ps at TT; 0.366% and 0.397%); slew 0.388 ns at SS on 504 pins behind the fanout repair's BUFx2; register skew 62.7 ps at SS
2026-12-26 14:15,ite_slice,global route (fanout splits sized before routing),bb36d06 with the flow of a8fac18,global route,15.8,,5.0,,,176.040 x 117.450,,21 nets split and 32 nets sized or split at 40% slew margin before global route; 553 more hold buffers
2026-12-26 15:44,ite_slice,detailed route,bb36d06 with the flow of a8fac18,detailed route,,,,,0,176.040 x 117.450,,13938 violations after the first pass; 0 after the seventh; 1 h 30 min on 4 threads; make session ended from outside; fill and GDS run by their own targets
2026-12-26 16:11,ite_slice,sign-off run (--record),bb36d06 with the flow of a8fac18,sign-off,-17.3,-191.8,1.5,,0,176.040 x 117.450,5451,electrical clocks and ir pass (0.286 ns; 48.2 ps at TT; 0.366% and 0.397%); setup misses on 23 walker pad owner endpoints; register skew 66.9 ps at SS
2026-12-26 17:10,ite,detailed route ended after four passes (DETAILED_ROUTE_END_ITERATION=3),bb36d06 with the flow of 65f6ef1,detailed route,,,,,3144,750.816 x 213.570,,39840 13165 11652 3144 as in the stopped run; routed database and fill kept for a reroute of the violating nets
2026-12-26 18:25,ite,placement (lock table padding; third-pass slice views),bb36d06 with the flow of 0f5bd3b,placement,52.3,0.0,-13.0,,,750.816 x 213.570,,one site of padding either side of 6571 lock table cells at every legalization; max displacement 25.6 um
2026-12-26 18:38,ite,clock tree and repair (root balance only; stopped),bb36d06 with the flow of 0f5bd3b,clock tree,-41.6,-67.6,5.0,,,750.816 x 213.570,,101 delay buffers from the tree builder; registers 629.1 ps against the slices' mean 545.9 ps (inner slices 473.4 and 491.3 ps); 12256 hold buffers; stopped in global route
2026-12-26 19:05,ite,clock tree and repair (each slice balanced),bb36d06 with the flow of 0f5bd3b,clock tree,0.3,0.0,5.0,,,750.816 x 213.570,,BUFx8 delay buffers at the slice clock pins (1 6 6 1); slices' registers 621.4 to 644.5 ps against the top's 629.1 ps; 8232 hold buffers on 4209 endpoints
2026-12-26 19:26,ite,global route (each slice balanced),bb36d06 with the flow of 0f5bd3b,global route,-21.3,-42.1,-0.3,0,,750.816 x 213.570,,4 setup misses at u_reg_port/hold_addr[0]/SI; repair 20 min on 12 threads; 9820 hold buffers in all (1588 at global route)
2026-12-26 23:03,ite,detailed route (lock table padding; 12 threads; capped at 12 passes),bb36d06 with the flow of 0f5bd3b,detailed route,,,,,566,750.816 x 213.570,,39581 13320 11354 3333 2327 2003 1769 1545 1333 1132 896 566 after passes 1 to 12; 483 of 484 markers in the lock table corner; 3 h 42 min
2026-12-26 23:50,ite,fourth pass finished as routed (fill final report GDS),bb36d06 with the flow of 0f5bd3b and c5fec26,GDS,,,,,566,750.816 x 213.570,,routed database with 566 violations taken to GDS for sign-off figures; more passes from the routed database stopped on DRT-1231 after retaking every net
2026-12-27 01:37,ite,sign-off run of the fourth pass (--record; drc in its own folder),bb36d06 with the flow of 0f5bd3b,sign-off,-99.3,-7909,-87.7,,,750.816 x 213.570,8358,19 checks passed; failed rtl crossings macros routing ir lvs slack clocks electrical faults; power 239.8 mW; IR 3.66% VSS at the tag SRAMs; flat SS setup -162.0 ps; scan 20 of 20 chains
2026-12-27 00:15,ite,placement (lock room box 46 um west of the way-1 SRAM edge),bb36d06 with the flow of 30947a2,placement,40.8,0.0,-10.7,,,750.816 x 213.570,,lock table x 433 to 515 um (5 to 95%); 30 to 34% of each bin in the box; 48 to 54% just west of it
2026-12-27 00:55,ite,placement (lock room box 86 um west; room2),bb36d06 with the flow of 0111224,placement,40.8,0.0,-10.7,,,750.816 x 213.570,,lock table x 411 to 499 um; no 10 um bin of it over 37%
2026-12-27 00:36,ite,clock tree and repair (fifth pass; final slice views; far registers mended; scan enable repaired),bb36d06 with the flow of 0111224,clock tree,1.2,0.0,5.0,,,750.816 x 213.570,,slices 4 10 9 4 delay buffers; registers 622.2 ps; 5 registers moved to a near leaf; 23 scan enable buffers; 9388 hold buffers
2026-12-27 01:33,ite,global route (fifth pass; 46 um box),bb36d06 with the flow of 0111224,global route,1.0,0.0,-3.0,0,,750.816 x 213.570,,converged after 10 congestion iterations; hold -3.0 ps on u_lock_table/pointer[3]/SI; 72 hold buffers
2026-12-27 01:56,ite,global route (86 um box; room2),bb36d06 with the flow of 0111224,global route,,,,33,,750.816 x 213.570,,GRT-0116 after 30 congestion iterations: 30 of the overflow on M4 between x 440 and 470 um where the band's buses cross the spread lock table
2026-12-27 04:48,ite,detailed route (fifth pass; lock room 46 um box; 12 threads; stopped in pass 12),bb36d06 with the flow of 0111224,detailed route,,,,,381,750.816 x 213.570,,41865 13546 12552 3228 2024 1353 962 802 687 626 381 after passes 1 to 11; the sixth pass's 1353 markers all within x 440 to 500 and y 50 to 90 um where the lock table moved; stopped to land; no database written
2026-12-27 06:19,ite,sixth pass placement (lock table in gates of at most three inputs; variant s6),bb36d06 with the flow of d8abcc5,placement,-30.2,,-14.4,,,750.816 x 213.570,,ideal clocks at SS and FF with placement parasitics; lock table x 353 to 456 um y 64 to 96 um at 44 to 59% of each 10 um bin; lock loop +130 ps; 45985 logic cells after synthesis
2026-12-27 06:30,ite,sixth pass clock tree and repair (SLVT tree; buffer at the clock pin),bb36d06 with the flow of d8abcc5,clock tree,1.7,0.0,5.0,,,750.816 x 213.570,,band registers at 473.2 ps mean (622.2 in the fifth pass); slices 2 6 6 1 delay buffers; 6224 hold buffers (9388)
2026-12-27 07:04,ite,sixth pass global route with M2 45% and M3 25% held back over the lock table,bb36d06 with the flow of d8abcc5,global route,,,,,,750.816 x 213.570,,first try underflowed (GRT-0114) where the box reached into the slices; clipped box not converged after 30 extra iterations; stopped after 55 min
2026-12-27 08:28,ite,sixth pass global route without the region adjustment,bb36d06 with the flow of e666b32,global route,,,,70,,750.816 x 213.570,,GRT-0116 after 30 extra iterations and 30 more without the clock rules; 65 of the overflow on M4; congested edges at the lock table (x 430 to 440 um y 60 to 75 um)
2026-12-27 08:29,ite,seventh pass clock tree (holder masks kept; SLVT delay buffers; registers balanced to the median; variant s7),bb36d06 with the sixth pass's synthesis (d8abcc5) and the flow of ea4a9c1,clock tree,2.5,0.0,5.0,,,750.816 x 213.570,,band registers 452.8 ps mean; 1% to 99% 403 to 480 ps; all 388 to 544 ps at SS by the flow's estimate; 91 registers moved; 5815 hold buffers
2026-12-27 09:01,ite,eighth pass placement (no placement blockage over the lock table; variant s8),bb36d06 with the sixth pass's synthesis (d8abcc5) and the flow of af9a8e2,placement,,,-14.4,,,750.816 x 213.570,,lock table 7529 cells x 427 to 543 um y 51 to 82 um; at most 48% of any 10 um bin
2026-12-27 09:13,ite,eighth pass clock tree,bb36d06 with the sixth pass's synthesis (d8abcc5) and the flow of af9a8e2,clock tree,1.0,0.0,5.0,,,750.816 x 213.570,,band registers 426.9 ps mean; all 381 to 470 ps at SS by the flow's estimate; slices 0 5 5 0 delay buffers; 94 registers moved; 6864 hold buffers
2026-12-27 10:35,ite,eighth pass global route and repair,bb36d06 with the sixth pass's synthesis (d8abcc5) and the flow of af9a8e2,global route,0.9,0.0,-75.3,0,,750.816 x 213.570,,converged after 10 extra iterations; hold -75.3 ps on one holder mask's scan input not repaired (RSZ-0064; TNS -656 ps); 57 hold buffers; 69859 cells
2026-12-27 12:12,ite,ninth pass placement (committed synthesis with the merge term's handle module; variant s9),flow of 195ee36,placement,,,,,,750.816 x 213.570,,lock table 8544 cells x 394 to 479 um (10 to 90%); MAC unit x 412 to 517 um east of the east SRAM column; global placement reverted at overflow 0.194
2026-12-27 13:03,ite,ninth pass clock tree (one fix per endpoint and pass),flow of 195ee36,clock tree,2.7,0.0,-90.0,,,750.816 x 213.570,,hold repair stalled (RSZ-0064) at a memory chain scan input; TNS -2594.6 ps; 6924 hold buffers
2026-12-27 13:21,ite,ninth pass clock tree (second hold repair with twenty fixes per pass),flow of 741100e,clock tree,2.7,0.0,5.0,,,750.816 x 213.570,,7386 hold buffers (462 in the second repair)
2026-12-27 14:14,ite,ninth pass global route (stopped),flow of 741100e,global route,,,,11091,,750.816 x 213.570,,not converged; stopped at extra iteration 23 after 47 min; overflow 3519 at iteration 5 (eighth pass 30) over the east SRAM column; 7566 of the overflow at iteration 20 on one clock net with a non-default rule
2026-12-27 14:29,ite,eighth pass detailed route (six passes; variant s8),bb36d06 with the sixth pass's synthesis (d8abcc5) and the flow of af9a8e2,detailed route,,,,0,835,750.816 x 213.570,,2 h 56 min on eight threads; 45058 13806 12600 2251 1036 835 after passes 0 to 5; 535 markers within x 480 to 500 um and y 50 to 70 um in the lock table
2026-12-27 15:25,ite,eighth pass detailed route continued on its routed database (variant s8r),bb36d06 with the sixth pass's synthesis (d8abcc5) and the flow of af9a8e2,detailed route,,,,0,1374,750.816 x 213.570,,first pass 835 to 1374; second unchanged; third stopped on DRT-1231 (a pin without an access point)
2026-12-27 15:11,ite,routability trial with a region for the MAC unit alone (variant s9g),the ninth pass's synthesis with the flow of 741100e and a MAC unit region,global route (stopped),24.1,,,585,,750.816 x 213.570,,overflow 846 at iteration 5 and 585 at 15; the walker spread east into the SRAM column's pin channel and the lock table went west
2026-12-27 16:22,ite,routability trial with regions for the MAC unit and the lock table (variant s9h),the ninth pass's synthesis with the flow of 741100e and the regions of 70b1ea2,global route and repair,0.9,0.0,2.9,0,,750.816 x 213.570,,converged after 4 extra iterations; placed setup -44.2 ps with ideal clocks; 7655 hold buffers (1641 added after the global route)
2026-12-27 15:53,ite,clock balance trial clk4 on the ninth pass's placement,the ninth pass's placement with the flow of 9503f43,clock tree,1.1,0.0,5.0,,,750.816 x 213.570,,hierarchy check from placement with M5 clock wires 577.6/88.0 ps SS 383.2/60.7 FF 451.8/69.3 TT (insertion/skew); with the check's own wires 637.3/114.3 SS; 10864 hold buffers
2026-12-27 16:35,ite,tenth pass placement (committed flow with the placement regions and the clock balance; variant s10),flow of 6491f36,placement,,,,,,750.816 x 213.570,,22 min on four threads; MAC unit x 395 to 434 um and lock table x 454 to 525 um (10 to 90%)
2026-12-27 16:43,ite,tenth pass clock tree,flow of 6491f36,clock tree,0.4,0.0,5.0,,,750.816 x 213.570,,band SS 490.9 to 581.9 ps (1 to 99%: 512.2 to 549.1) and FF 281.8 to 344.2 ps by the flow's estimate; 10688 hold buffers in the first repair and none left for the second; 8 min 16 s on eight threads
2026-12-27 16:51,ite,tenth pass global route (repair not finished),flow of 6491f36,global route,,,-34.9,0,,750.816 x 213.570,,converged after 3 extra iterations; usage 20.05%; repair found 429 setup and 2911 hold endpoints and was stopped with the session while inserting hold buffers
2026-12-27 18:11,ite,tenth pass global route and repair (rerun from the tree's database),flow of 6491f36,global route,,,,0,,750.816 x 213.570,,converged after 3 extra iterations; usage 20.05%; repair found 429 setup and 2911 hold endpoints and added 3680 hold buffers; 39 min 9 s on twelve threads
2026-12-27 22:17,ite,tenth pass detailed route (stopped in its 41st pass; no database),flow of 6491f36,detailed route,,,,,1,750.816 x 213.570,,fourteen threads from 18:11; 41819 / 12864 / 11154 / 1313 / 523 / 352 after passes 0 to 5; 2 from pass 22 and 1 from pass 32 (M4 spacing to VSS at x 501.07 y 72.37 um)
2026-12-27 19:13,ite,eleventh pass synthesis and placement (variant s11),flow of c1ab245 (started at 7bd85e2; synthesis and placement scripts the same),placement,,,,,,750.816 x 213.570,,synthesis with the walker's target_level flop and state codes kept; 26 min on four threads at lowered priority beside the tenth pass's route
2026-12-27 19:22,ite,eleventh pass clock tree,flow of c1ab245,clock tree,0.55,0.0,5.0,,,750.816 x 213.570,,band target 515.2 ps SS and 301.0 ps FF; three root delay buffers; 10549 hold buffers; 8 min on twelve threads at lowered priority
2026-12-27 19:51,ite,eleventh pass global route and repair,flow of c1ab245,global route,,,,0,,750.816 x 213.570,,converged with no overflow; usage 20.20%; repair found 394 setup and 2210 hold endpoints; 29 min 30 s; rtl passes 7 of 7 on its database
2026-12-28 04:33,ite,eleventh pass detailed route (capped at 24 passes),flow of c1ab245 with the cap of fe858ea,detailed route,,,,,7,750.816 x 213.570,,fourteen threads; 44321 / 13031 / 11096 / 1718 / 706 / 480 after passes 0 to 5; 140 after 10; 35 after 15 in one spot of the lock table's clock gate trees (x 479.7 to 494.9 um; y 67.8 to 79.2 um); about 16 min a pass from pass 12 on one thread; 15 after 16; 8 after 18; 7 after 21 to 23; ended after 24 passes in 5 h 10 min; 7 markers in x 486.2 to 494.7 um (4 on two clock gate root nets; 2 shorts; 1 to VDD removed by the supply via fix)
2026-12-28 02:36,ite,trial s12: the lock table's clock gates skipped by the tree builder (not committed),s11's placement; flow of b59959b with a trial pre-tree script,clock tree,0.54,0.0,5.0,,,750.816 x 213.570,,10048 hold buffers; each ICGx1 drives its 10 to 16 registers with 119 to 271 ps of slew (placement estimate); rejected
2026-12-28 03:40,ite,s13 clock tree (one BUFx8 for each lock table clock gate),s11's placement; flow of 808b76a,clock tree,0.48,0.0,5.0,,,750.816 x 213.570,,9560 hold buffers (10549 in s11); band at SS 496.0 / 522.9 / 580.1 ps (min / median / max); gated clocks 14 to 40 ps of slew (placement estimate); 19 BUFx16f delay buffers of the tree builder's balance in x 470 to 500 um; y 60 to 85 um
2026-12-28 04:25,ite,s13 global route and repair,s11's placement; flow of 808b76a,global route,0.56,0.0,5.0,0,,750.816 x 213.570,,converged after 5 extra iterations; usage 20.23%; repair found 429 setup and 2974 hold endpoints; 16 more hold buffers; 45 min on eight threads; detailed route not run
2026-12-28 06:25,ite,eleventh pass static IR (sign-off ir alone),flow of c1ab245 (grid of d8abcc5),sign-off ir,,,,,,750.816 x 213.570,,VDD 6.29% at the band's top row under slices 1 and 2 (its rail on the keep-out edge unfed by M5); VSS 3.04% at the way-1 tag SRAM; 43 min on one job
2026-12-28 07:16,ite,trial s11g: the eleventh pass's layout with the grid rebuilt by the pdn script of 5652ae8,s11's final database; grid of 5652ae8,sign-off ir,,,,,,750.816 x 213.570,,VDD 1.81% and VSS 2.29% (both at the way-1 tag SRAM); ir passes but for its pending row; new straps not checked against signal wires; 44 min on one job
2026-12-28 06:05,ite,timing ECO trial on the eleventh pass,s11's final database; ECO of 53c0eab,timing ECO,-142.0,-46744.1,-58.8,217,,750.816 x 213.570,,figures before the repair (sign-off parasitics); the repair closed setup and hold in its own estimate with 2471 cells (2416 BUFx2 hold buffers); global route of 5205 touched nets with 217 edges over; detailed route stopped at 10% of pass 0 for memory beside the s13 route
2026-12-28 09:09,ite,s13 detailed route (one BUFx8 for each lock table clock gate; capped at 24 passes),s11's placement; flow of 2fe29e5,detailed route,,,,,1,750.816 x 213.570,,fourteen threads; 43603 / 12966 / 11299 / 1438 / 611 / 300 after passes 0 to 5; 76 after 10; 39 after 15; 7 after 18; 1 after 21 to 23; 3 h 33 min (s11 5 h 10 min); one M2 short between two memory chain nets at (494.707; 79.254)
2026-12-28 09:53,ite,s13 partial sign-off (routed; before ECO),flow of 2fe29e5,sign-off (partial),-136.5,-39570,-54.9,,1,750.816 x 213.570,8966.8,lock placement grid parasitics corners pass; routing and lvs fail on the one M2 short; hold -25.3 SS / -31.5 TT / -54.9 FF (1040 endpoints); output hold -3.7 ps FF; slew 510 pins SS; 32.5 min at -j3
2026-12-28 14:55,ite,s13 global route database timed with the measured wire model,s13 5_1_grt.odb; model of d6b361b,global route (estimate),-78.6,-866.3,-26.4,,,750.816 x 213.570,,the platform's model gave +0.56 ps / -9.7 ps / 83 slew pins on the same database; the model gave 292 slew pins
2026-12-28 11:12,ite,ECO on s13 (first run),s13 6_final.odb; ECO of f730847,timing ECO,-136.5,-39649.9,-54.9,120,9342,750.816 x 213.570,,figures before the repair; repair to +0.46 / +0.03 ps in its estimate with 1780 cells; route passes 39348 / 9854 / 9342 (stopped in the third); twelve threads
2026-12-28 16:21,ite,ECO on s13 (diagnosis; near nets rerouted),s13 6_final.odb; ECO of de9f131,timing ECO,0.10,0,0.03,,4007,750.816 x 213.570,,repair figures in its estimate; 6850 nets touched (3145 near nets); route 64832 / 4007 after two passes; extraction after it: hold -23.2 ps FF and 441 slew pins on the unfinished route
2026-12-28 19:12,ite,ECO on s13 (24 passes),s13 6_final.odb; ECO of de9f131,timing ECO,0.10,0,0.03,,,750.816 x 213.570,,route 64832 / 4007; DRT-1231 in pass 2 on a shared walker scan input; the retry rerouted every guided net (68141 after its first pass); stopped at 19:12; nothing written
2026-12-28 15:29,ite,s14 placement (measured wire model),flow of d6b361b,placement,,,,,,750.816 x 213.570,,detailed placement failed: improve_placement left 3 padding violations in the lock table (DPL-0033); ENABLE_DPO 0 for the top from c1697ff
2026-12-28 16:08,ite,s14 clock tree with 20 ps hold margin,flow of c1697ff,clock tree,,,-48.7,,,750.816 x 213.570,,before repair setup -167.5 ps / hold -63.7 ps (s13: -121.7 / -66.1); setup repaired to its 50 ps margin; hold repair found 10943 endpoints and stopped at the buffer limit after 13850 buffers (RSZ-0060)
2026-12-28 16:51,ite,s14 clock tree,flow of 851ca54,clock tree,50.11,,5.0,,,750.816 x 213.570,,11735 hold buffers (memory chain 5144; crypto arbiter 1752; by sink: gate inputs 6381; scan inputs 3007; D 2316); 10 min on twelve threads
2026-12-28 18:37,ite,s14 global route and repair,flow of 851ca54,global route,25.8,0.0,0.70,0,,750.816 x 213.570,,no overflow (usage 20.08%); figures by the measured model on 5_1_grt.odb: hold +6.7 ps SS and +0.70 ps FF; 87 slew pins; 1 h 45 min on twelve threads (93 min in one repair_timing); detailed route started 19:19: 44662 markers after its first pass (s13 43603); not run to the end
2026-12-28 23:55,ite_slice,rebuild from a clean build folder (make final-ite_slice views),flow of 5d866b8 (synthesis and placement at 8995d61 with the same scripts),detailed route,21.20,0.0,1.46,0,0,176.040 x 117.450,,new machine; 29275 cells; 13938 / 2369 / 1576 / 55 markers after passes 0 to 3 and 0 at the end as in the signed-off run; ECO before -17.25 ps and after +21.20 ps in its estimate with the same 8 swaps; 1 h 31 min for the final stage on four threads (route 1 h 13 min)
2026-12-29 00:44,ite_slice,sign-off run of the rebuild (--record),flow of 5d866b8,sign-off,14.93,,1.46,,0,176.040 x 117.450,5451.2,SIGNOFF PASS with 29 checks passed; the same figures as the signed-off third pass; an earlier rebuild with the ECO's 0 ps setup margin (flow of 8995d61) had passed slack at +0.86 ps
2026-12-29 00:04,ite,fifteenth pass clock tree (placement by make; tree by the flow's do-cts),flow of 1c8c8d6 (placement at 2a2d583 with the same scripts),clock tree,50.31,0.0,5.0,,,750.816 x 213.570,,placement on the slice views before the ECO fix (the same outline and pins); band SS 517.0 / 540.4 / 572.3 ps and FF 303.8 / 315.5 / 345.5 ps (min / median / max) against targets 532.9 and 317.9; 12809 hold buffers (s14 11735); 7 min 19 s on fourteen threads
2026-12-29 01:28,ite,fifteenth pass global route and repair,flow of 1c8c8d6,global route,51.7,0.0,5.0,0,,750.816 x 213.570,,no overflow (usage 20.05%); repair found 206 setup endpoints (355 iterations) and 3994 hold endpoints at -52.2 ps / TNS -58.1 ns on global route parasitics (+5 ps after the tree); 81962 to 89511 instances; 1 h 24 min (4672 s in the first repair_timing); detailed route not started
2026-12-29 02:52,ite,s15c: the fifteenth pass after three detailed route passes (partial sign-off),s15's global route database; flow of 1c8c8d6,sign-off (partial),-54.3,-1488,-30.8,,12862,750.816 x 213.570,,45577 / 13478 / 12862 markers after passes 0 to 2 (1 h 2 min on fourteen threads); supply via fix refused 1533 stacks so fill ran without it; setup 122 endpoints; hold 45 endpoints at FF; slew pins 524 SS / 344 TT / 415 FF; scan_in[17] without port buffer; parasitics slack electrical only
2026-12-29 04:40,ite,clock long-wire split trials on s15's placement (variants clkrep and clkrep2),flow of 1c8c8d6 with repair_clock_nets -max_wire_length 60 and 100 um in flow/ite/clock.tcl,clock tree and a timing-only global route,50.12 / 50.55,,5.0,,,750.816 x 213.570,,one thread each; global route reading of the tree: hold -41.54 / -46.14 ps (TNS -38.8 / -27.8 ns) and setup -28.18 / -11.08 ps against s15's -58.85 ps (TNS -37.9 ns) and -41.85 ps; band at SS 508.8 to 592.4 (60 um; 21 registers outside the window) and 519.7 to 576.6 ps (100 um) against 517.0 to 572.3; 100 um taken in 95cf025
2026-12-29 06:21,ite,fifteenth pass detailed route (base),flow of 1c8c8d6,detailed route,,,,,2,750.816 x 213.570,,24 passes on fourteen threads in 2 h 54 min (28.4 GB); 45577 / 13478 / 12862 / 2038 / 1095 / 743 markers after passes 0 to 5 and 2 at the end: two M2 shorts in the lock table's corner at (494.8; 58.7) um; supply via fix removed none
2026-12-29 07:37,ite,s15f: the fifteenth pass as routed before its ECO (partial sign-off without the bench checks),base's final database; flow of 1c8c8d6,sign-off (partial),-70.2,-2437,-32.3,,2,750.816 x 213.570,9533.1,drc (3902 s) and 24 other checks (2442 s) side by side; pass: lock size structure placement grid equiv crossings parasitics corners power sdc constrained exceptions levels; ir 2.30% rtl macros drc pass every item but their pending rows; open: routing and lvs (2 shorts) slack (143 setup and 53 hold endpoints) clocks (slew 169.1 ps at TT on 24 pins of u_stage0) electrical (508 / 320 / 415 slew pins and scan_in[17]); goals error (bench not run); not recorded
2026-12-29 09:07,ite,fifteenth pass timing ECO (make do-eco-ite on 14 threads),base's final database; flow of c3fa189,ECO,10.53,,10.01,,462,750.816 x 213.570,,read -70.18 / -30.82 ps and 573 slew pins; repaired in its own estimate to setup +10.53 and hold +10.01 ps (FF) with 269 slew pins left; scan_in[17] buffered; 1667 cells added (1648 BUFx2 hold buffers) and 44 resized; 8344 nets touched and 6677 wires removed; ECO route passes 76211 / 4952 / 2523 / 661 / 499 / 473 / 467 / 463 markers and 462 in its eighth pass when the session ended; no database kept and its logs were lost with the machine
2026-12-29 22:18,ite_slice,slice on the fixed RTL: synthesis to global route (make views),flow of 3ca8fba,global route,15.4,,5.0,0,,176.040 x 117.450,,new machine with an empty build folder; 26966 logic cells; placed setup +14.6 ps at SS; the tree's repair inserted 5760 hold buffers; global route converged after 7 extra iterations with no overflow
2026-12-30 01:44,ite_slice,slice on the fixed RTL: detailed route,flow of 3ca8fba,detailed route,,,,,0,176.040 x 117.450,18211.3,14380 / 2522 / 1992 / 61 / 6 / 5 / 0 markers after passes 0 to 6; 3 h 25 min on four threads (the same route took 1 h 13 min on the last machine); 92834 instances with fill
2026-12-30 01:55,ite_slice,slice on the fixed RTL: timing ECO (make final),flow of 3ca8fba,ECO,13.57,0,-2.68,,0,176.040 x 117.450,,read on the sign-off's parasitics: setup +13.57 ps at SS and hold -2.68 ps at FF on 8 endpoints (scan inputs and cfg_key); hold needs 5 buffers and the slice's ECO sizes only, so it stopped (eco_repair.tcl: size-only ECO added 6 and removed 0 cells); GDS and views written by hand from the routed database without the ECO; the final stamp is not recorded
2026-12-30 03:49,ite_slice,slice on the fixed RTL: timing ECO with hold swaps (make final-ite_slice views),flow of 3ca8fba routed; ECO of 122bad1,ECO,17.84,0,2.10,,0,176.040 x 117.450,,read setup +13.57 ps at SS and hold -2.68 ps at FF (24 endpoints under the 2 ps margin); 2 setup swaps and 24 hold swaps (L to R: 15 launching registers and 9 buffers and gates); 26 twins swapped in place with every wire kept; stages after placement split at 122bad1 and the route stage's stamps recorded for the routed database of 3ca8fba (inputs unchanged since); 12 min with the views
2026-12-30 04:58,ite_slice,slice on the fixed RTL: whole sign-off (signoff run --record -j 6),flow of 3ca8fba; ECO of 122bad1,sign-off,17.9,0,1.5,,0,176.040 x 117.450,5457.7,SIGNOFF PASS: 29 checks pass; frozen antenna rebuilt levels record not applicable; ir 0.397% VSS 0.366% VDD; 54 min; an earlier run of the same command was stopped after slack failed on the stale pending row ite_slice:slack
2026-12-30 04:38,ite,top on the fixed RTL: placement (make place-ite),flow of 8a322b3 with the constraints before 79e0f07,placement,-148.3,-1113.1,-3.4,,,750.816 x 213.570,,placement check; worst on mem_rsp_ready and mem_req_valid under the reset synchronizer's 800 ps bound; a probe of this database read -125.3 ps with those constraints and -39.6 ps (lock table counters) with those of 79e0f07; the tree's repair on it read -674.8 ps on 932 endpoints and was stopped; database overwritten by the next placement
2026-12-30 07:14,ite,top on the fixed RTL: synthesis and placement (make place-ite),flow of 79e0f07,placement,-260.4,-85358.9,-3.7,,,750.816 x 213.570,,placement check; worst u_mem_chain/g_stage[1] to g_stage[2] entry_data (-293.8 ps in a probe; stage 2 cells at x 485 to 669 um); place stamp recorded; its tree was started and stopped when the work landed
2026-12-30 16:02,ite,top on the fixed RTL: trial gtd0 (timing-driven global placement off; not committed),base's floorplan; flow of c6336a5 with GPL_TIMING_DRIVEN 0,placement,-371.7,-152989.2,-2.7,,,750.816 x 213.570,,placement check; global placement converged in 825 s with 14.4% routability inflation; base's timing-driven placement had diverged and reverted to its iteration 4083 (overflow 0.248) after 2928 s with 52.3% inflation and read -260.4 ps; rejected and the base placement kept
2026-12-30 15:57,ite,top on the fixed RTL: clock tree (do-cts on ten threads in variant bcts; copied to base and cts stamp recorded),flow of c6336a5 (tree scripts as at 79e0f07),clock tree,42.2,0.0,5.0,,,750.816 x 213.570,,before repair setup -347.6 ps and hold -76.6 ps (1844 setup and 6611 hold endpoints); 13359 hold buffers; band SS 510.2 / 543.9 / 639.4 ps and FF 290.6 / 314.1 / 376.4 ps (min / median / max) against targets 539.8 and 309.5; latest registers in the memory chain's stages 1 and 2; 24 min 28 s
2026-12-30 18:41,ite,top on the fixed RTL: first global route and repair (make grt-ite on fourteen threads),flow of c6336a5,global route,41.2,0.0,-3.2,0,,750.816 x 213.570,,converged after 16 extra iterations (usage 21.20%); repair_design 532 buffers on 434 nets; setup repair on 288 endpoints to +41.2 ps (margin 50; worst u_slice0/mem_rsp_header[1]); hold from -78.4 ps on 4324 endpoints to -3.2 ps on 1 (u_lock_table/tail[11] SI); 2 h 40 min (7265 s in the first repair_timing); database deleted at 18:43 when make route-ite reran the tree on a changed window checksum (the slice's SPEF date line); fixed at d46fde9
2026-12-30 21:38,ite,top on the fixed RTL: global route and repair again (make do-grt-ite on fourteen threads; restored tree),flow of d46fde9,global route,41.2,0.0,-3.2,0,,750.816 x 213.570,,the same repair sequence and figures as the first run: no overflow after 16 extra iterations (usage 21.20%); hold -5.7 ps after the first repair and -3.2 ps on u_lock_table/tail[11] SI after the second; 2 h 51 min (10260 s); grt stamp recorded by hand; detailed route not started
2026-12-30 22:50,ite,re-key ECO trial on the fixed RTL's tree (first run),base 4_cts.odb (flow of 79e0f07 and c6336a5); ECO of cd13df6,re-key ECO trial,,,,,,750.816 x 213.570,,stopped before any edit on two objects: clone21739 (a tree repair's copy of entry_merge[10]'s driver) and no u_reg_port/access_driver (removed with the synthesis buffers by the timing-driven global placement)
2026-12-30 23:16,ite,re-key ECO trial on the fixed RTL's tree (access built from its registers; dropped),base 4_cts.odb; working tree before 6d7b0ae,re-key ECO trial,-168.9,,,,,750.816 x 213.570,,87 cells added (bound 80) and 8 spares; REKEY flops -168.9 ps at SS on the placement estimate; clone's loads moved back onto entry_merge[10]
2026-12-30 23:33,ite,re-key ECO trial on the fixed RTL's tree (access by the gate that fed its buffer),base 4_cts.odb; working tree before 6d7b0ae,re-key ECO trial,-44.3,,-51.6,,,750.816 x 213.570,,85 cells added (bound 80) and 8 spares; REKEY flops +5.9 ps (the write strobe went through five gates after access's late core reset); 8 min 41 s on two threads
2026-12-30 23:47,ite,re-key ECO trial on the fixed RTL's tree,base 4_cts.odb; ECO of 6d7b0ae,re-key ECO trial,-44.3,,-51.6,,,750.816 x 213.570,,78 cells added (bound 80); 16 spares reused; 0 moved; logic check equal before and after the resizer (72 and 75 gates); merge registers -14.4 ps before and -44.3 ps after at SS on the placement estimate; REKEY flops +219.9 ps; 9 min 14 s; make rekey-eco-logic-fails stopped at the logic check
2026-12-31 02:40,ite,re-key ECO trial on the fixed RTL's global route database,base 5_1_grt.odb (flow of d46fde9); ECO of 6d7b0ae,re-key ECO trial,-36.7,,-44.8,,,750.816 x 213.570,,78 cells added; 16 spares; 0 moved; logic check equal (72 and 75 gates); merge registers +2.8 ps before and -36.7 ps after at SS on the placement estimate; 6 min 33 s on two threads
2026-12-31 03:50,ite,top on the fixed RTL: detailed route (make route-ite on fourteen threads; stopped in pass 11),flow of cd13df6,detailed route,,,,,1159,750.816 x 213.570,,46673 / 16366 / 14628 / 4674 / 3293 / 2764 / 2458 / 2218 / 2092 / 1713 / 1159 markers after passes 0 to 10 (s15: 743 after pass 5 and 177 after pass 10); 1158 of 1159 in x 450 to 525 um and y 50 to 75 um (the lock table's corner: 7580 cells at 55.1% in the global route database; 6591 of the lock table's 8310); stopped by its process id since it could not end within the session; no database written
