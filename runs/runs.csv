run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
quad_synth_1,9ec5490,lrm_quad,synthesis,-68.2,-612.6,,,,1703.3,"first synthesis, LANES = 4: 8,947 cells, 2,093 registers; slack by the synthesis estimate before repair"
quad_place_1,9ec5490,lrm_quad,detailed placement,133.4,0.0,-8.6,,,1973.0,"placed, ideal clocks, SS; shift +827 ps; SLVT 0.1%; 54.2% utilization"
top_synth_1,8a73ae6,salalah_lrm,synthesis,-82.7,,,,,,"23,398 cells with registers kept, partition as a black box"
top_place_1,c8b95c1,salalah_lrm,detailed placement,-130.5,-56370,11.2,,,4263.0,"placed on a budget model of the partition; only the PHY feed paths fail (both levels took 40%); SLVT 5.2%"
quad_first_route,c1a5f60,lrm_quad,final,77.3,0.0,7.3,0,0,1738.7,"build/signoff/quad_full, whose files were committed as c1a5f60; worst setup on sts_crc_count[8] at SS, worst hold phy_rx_data[86] at FF in shift; 19 checks passed, bench-dependent checks, rtl, crossings and record open"
quad_full_2,564789c,lrm_quad,final,77.3,0.0,7.3,0,0,1738.7,"whole sign-off again on the same layout with the final bench: 25 checks pass; failed crossings (a duplicate entry, removed after), mutants 23 of 30 (caught 29 of 30 after the lanes run was extended, verify_quad_mutants) and record"
top_full_6,564789c,salalah_lrm,final,64.8,0.0,3.7,0,0,4810.8,"whole sign-off on layout 6 (tree aims of the next commit): failed ir (2.54% against 1.5%), electrical (14 scan-enable pins at 332 ps), levels and record; bench, gatesim, mutants, coverage, power (195.9 mW), goals, DRC and LVS pass"
top_full_7,fa814ba,salalah_lrm,final,50.5,0.0,2.0,0,0,4858.2,"build/signoff/top_full, flow files committed right after the run, layout 7 (scan enables repaired with their case analysis lifted, M7 strap pairs every 9.6 um): 26 checks pass, IR 0.90%, 196.3 mW; FAIL only on three layout-6 pending rows under which nothing failed, since removed; levels and record open; output registers at 321 to 332 ps at SS, out_data[232] at its pin 680 ps after core_clk"
quad_full_3,f0a2aa6,lrm_quad,final,77.3,0.0,7.3,0,0,1738.7,"build/signoff/quad_full, the layout of c1a5f60 with views that mark every mode's clocks: SIGNOFF PASS, 28 checks; figures recorded in runs/signoff.csv by the run before, which failed only on its stale record pending row"
top_full_8,f0a2aa6,salalah_lrm,final,38.2,0.0,6.1,0,0,4685.1,"build/signoff/top_full, layout 8 (output registers held in the band under their pins, aims 340 and 355 ps, hold ECO on the routed database): SIGNOFF PASS, 29 checks, recorded; 195.7 mW, IR 0.90%, outputs 303 to 318 ps and registers 305 to 334 ps at SS in the flow's extraction; RTL before the rate hold clear"
quad_full_4,c37cb5d,lrm_quad,final,88.3,0.0,14.0,0,0,,"build/signoff/quad_full, rate hold cleared by rst_por_n: SIGNOFF PASS after the synchronized core reset's path into the rate hold was named in the crossings; flow figures; replaced by quad_full_5"
quad_full_5,f8d24af,lrm_quad,final,83.9,0.0,10.4,0,0,1738.6,"build/signoff/quad_full, final RTL (rate hold and its link reset synchronizer cleared by rst_por_n, lock cases 9 and 1): SIGNOFF PASS, 27 checks, recorded; IR 0.77%, 30.9 mW, 1,865 hold buffers"
top_full_13,f8d24af,salalah_lrm,final,79.1,0.0,8.3,0,0,4671.5,"build/signoff/top_full, layout 13 on the final RTL: SIGNOFF PASS, 29 checks, levels PASS, recorded; IR 0.90%, 195.5 mW, 4,752 hold buffers; flat timing met in every mode at SS and FF (verify-timing), 73 of 75 clock and timing targets, the 300 ps floor missed at 288.6 ps"
quad_full_6,ba780b3,lrm_quad,final,68.8,0.0,8.6,0,0,1743.2,"build/signoff/quad_full, layout 14: first partition on the RTL with test_mode and the pulse limiter, link mux held at the south centre, its flops on a second buffer, no skew on purpose: SIGNOFF PASS, 27 checks, after the shift input delay of test_mode was dropped; 2,069 hold buffers"
top_full_14,ba780b3,salalah_lrm,final,9.2,0.0,5.9,0,0,4679.9,"build/signoff/top_full, layout 14: SIGNOFF FAIL on crossings (the power-on reset into the limiter's flops), which passed (15 of 15) once listed as static at 7af870b; the clock switch simulation then saw 3 capture pulses from the core mux at SS, so the layout was replaced"
quad_full_7,04acfd6,lrm_quad,final,86.0,0.0,12.2,0,0,1755.3,"build/signoff/quad_full, layout 15 (the count reads a copy of the enable flop), clean clone: SIGNOFF PASS, 27 checks, recorded; --release SIGNOFF PASS, 28 checks; IR 0.77%, 30.9 mW, 2,079 hold buffers, die 4,018 um2 (goal 4,100)"
top_full_15,04acfd6,salalah_lrm,final,0.5,0.0,8.3,0,0,4685.4,"build/signoff/top_full, layout 15 with the setup and hold ECO, clean clone: SIGNOFF PASS, 28 checks incl. levels and goals, recorded; IR 0.90%, 196.0 mW, 4,923 hold buffers, die 86,520 um2 (goal 88,300); worst setup the core mux's half-cycle path to its enable (0.5 ps), 18.1 ps flat"
quad_att_1,ea19200,lrm_quad,final,20.7,0.0,13.3,,,,"layout 16, duty-cycle attempt 1 (working copy of ea19200 with the gate and combine matched): flow's final timing; clock switch simulation link errors +4.9/-0.5 ps (full), +2.7/-0.8 (reduced), +29.2/+8.0 (scan) at SS/FF; run record Salalah-LRM: duty-cycle distortion at the clock muxes"
top_att_1,ea19200,salalah_lrm,final,-0.7,-1.5,14.7,,,,"layout 16: flow's final timing; core_clk -1.8/+0.2 ps, reg_clk +4.3/+3.2, scan at the reg mux +41.6/+0.8; worst margin to the floor -41.6 ps"
quad_att_2,ea19200,lrm_quad,final,46.7,0.0,12.7,,,,"layout 17, attempt 2 (inverter pairs in place of buffers, mux of layout 15): link errors -0.8/-1.9 (full), -3.9/-3.2 (reduced), -8.4/-2.2 (scan)"
top_att_2,ea19200,salalah_lrm,final,0.8,0.0,14.4,,,,"layout 17: the first build stopped in the tree stage on repeaters that the placement had put on scan_clk; reg mux scan error +39.1 to +0.4 ps at SS; worst margin to the floor -8.7 ps"
quad_att_3a,ea19200,lrm_quad,final,5.0,0.0,12.9,,,,"layout 18, attempt 3a (NAND3x2 gate and combine, INVx1 gate drivers): link errors -1.7/-0.9 (full), -4.4/-0.7 (reduced), -8.2/+1.6 (scan)"
top_att_3a,ea19200,salalah_lrm,final,-25.2,-50.4,15.3,,,,"layout 18: the core mux's half-cycle path from its synchronizer to its enable missed by 25.2 ps with the mux's own gates placed away from it; the same layout built again with them placed by the mux read +41.1 ps (hold 8.4)"
quad_att_3,b6bd822,lrm_quad,final,4.8,0.0,14.2,,,,"layout 19, attempt 3 as committed, built with 4 threads: link errors +0.8/-0.8 (full), -1.9/-1.3 (reduced), -3.9/+2.8 (scan)"
top_att_3,b6bd822,salalah_lrm,final,83.8,0.0,10.0,,,,"layout 19: core_clk -1.6/-0.5 ps, reg_clk +1.0/+2.7, scan -1.2/+0.2 and -0.6/-0.5; worst margin to the floor -5.1 ps (scan_clk at quads 2 and 3, SS); shortest full-rate phase 499.2 ps"
quad_hold_0,1e6785b,lrm_quad,final,91.9,0.0,14.7,,,,"trial layout of release 1.2 (working copy of 1e6785b): falling-edge PHY capture, PHY inputs from the pin, shift window as a source latency range on the core port (refused by sign-off's constraint check); 926 hold buffers; flow's final timing"
top_hold_0,1e6785b,salalah_lrm,final,49.9,0.0,13.0,,,,"trial layout: 5,973 hold buffers, 4,319 of them between the partitions' core-side outputs and the top's core registers, which the partition's shift view tied to its scan pin; flat hold in shift -31.0 ps at FF; run record Salalah-LRM: hold buffers by cause"
quad_hold_1,1b7976d,lrm_quad,final,21.7,0.0,12.4,,,,"layout 21, attempt 2 (working copy of 1b7976d): shift core_clk named apart with the window's middle as source latency and its half width as uncertainty between the clocks; 1,081 hold buffers, 58% utilization"
top_hold_1,1b7976d,salalah_lrm,final,91.3,0.0,13.3,,,,"layout 21: 2,035 hold buffers (1,573 from the tree stage); flat hold met, 13.3 ps in shift at FF; offsets missed the window's early end by up to 14.7 ps"
quad_hold_2,5b83864,lrm_quad,final,21.5,0.0,12.4,,,,"layout 22, attempt 3 (working copy of 5b83864 before the window was widened): hold repaired at the global route alone; 954 hold buffers"
top_hold_2,5b83864,salalah_lrm,final,112.2,0.0,8.1,,,,"layout 22: 1,847 hold buffers with the top's hold margin at 10 ps; flat hold 8.7 ps at FF; offsets past the window's late end by up to 5.1 ps"
top_hold_3,5b83864,salalah_lrm,final,106.2,0.0,10.9,,,,"attempt 4 on layout 22's partition: the register tree's shift delay aimed at FF instead of SS; 1,763 hold buffers, the register port's inputs in shift 424 (396 before) and the tree crossings 267 (270), so not taken; flat 11.4 ps; core_clk sinks to 381.0 ps against 380"
top_hold_4,464887a,salalah_lrm,final,93.3,0.0,10.5,,,,"layout 24: layout 23's partition, the top rebuilt with the reset flops 8 places apart in chain 8 and the ECO judging hold at SS too; 2,179 hold buffers (1,932 at the global route, 195 in one ECO round for -2.6 ps in shift at SS); 1,229 of them on paths that meet hold without them; sign-off top_full_18 setup +99.6, hold +13.3 ps"
quad_rebuild_13,4eb41c7,lrm_quad,final,23.0,0.0,8.1,,,,"release 1.3: rebuilt on fresh clones of be67d84 and 4eb41c7, final netlist and DEF byte for byte those of layout 24 and the same GDS shapes; 1,100 hold buffers; sign-off quad_release"
top_rebuild_13,4eb41c7,salalah_lrm,final,99.6,0.0,13.3,,,,"release 1.3: rebuilt on fresh clones of be67d84 and 4eb41c7, final netlist and DEF byte for byte those of layout 24 and the same GDS shapes; 2,179 hold buffers; sign-off top_release"
top_outline_1,cd7feed,salalah_lrm,final,83.1,0.0,2.4,0,0,,"trial on 402.57 x 178.74 um: hold margins 6/4 ps, output registers aimed 15 ps after the registers; no global route overflow, band's worst cut 488 wires; 1,395 hold buffers, 100 on output ports (594 on layout 24); sign-off timing t1_timing, hold 2.4 ps at a table memory where the flow read 7.6; core mux duty -3.0 ps at SS"
top_outline_2,6009bbc,salalah_lrm,final,80.7,0.0,9.7,0,0,,"trial 1's routed layout through the removal stage at 4 ps: 1,022 removed, the repair round at the same 4 ps put 629 back, 1,002 left; flow figures"
top_outline_3,462905d,salalah_lrm,final,75.3,0.0,-2.2,0,0,,"mux cells in fixed clusters: core mux duty -6.2 ps at SS, so taken out; removal at 5 ps left 539; sign-off timing t3_timing failed hold by 2.2 ps in shift at FF where the flow read 6.6; sign-off's extraction read hold up to 8.8 ps under the flow's (median 0.4)"
top_outline_4,010f381,salalah_lrm,final,82.5,0.0,10.7,0,0,,"margins 11/9 ps, removal at 10 ps: worst routed hold 3.4 ps after removal, the repair round put back 674 of 1,169, 1,262 left; sign-off timing t4_timing; core mux duty -2.6 ps, shortest phase 497.41 ps"
top_outline_5,5b21e90,salalah_lrm,final,82.5,0.0,6.0,0,0,4331.9,"trial 4 with the removal at 12 ps: 1,103 of 1,757 removed, no repair round, 654 left; whole sign-off top_record_14 (levels failed, no partition run; gatesim scan_clocks failed on the locked bench's reset check); verify-timing missed out_* registers 351.5 ps (350) and partition flops 384.8 ps (380)"
top_outline_6,0af6735,salalah_lrm,final,82.1,0.0,3.4,0,0,,"release 1.4: aims 355 ps (output registers) and 278 ps (partition pins); verify-timing 91 of 91; 1,827 hold buffers after the ECO, 1,168 removed, 659 left; sign-off timing t6_timing; core mux duty -3.5 ps, shortest phase 496.58 ps; the clean clone of 0af6735 rebuilt it byte for byte"
top_regport_1,445e1b5,salalah_lrm,final,97.4,0.0,11.4,0,0,,"mended register port, settings of release 1.4 (flow figures): the removal took 1,061 of 1,754 and left 2 endpoints under 8 ps at FF (6.9 ps); the general repair round inserted 595 buffers for them, 1,288 left"
top_regport_2,d14cb11,salalah_lrm,final,97.5,0.0,10.8,0,0,,"same database, one buffer at each endpoint under 9 ps: 2 inserted, 695 left (flow figures); verify-scan failed: u_core_reset.stage_n stood behind quad_rst_n[0] in chain 8 and needed the opposite bit; core mux duty -2.9 ps, shortest phase 497.1 ps"
top_regport_3,56de888,salalah_lrm,final,106.4,0.0,0.7,0,0,4304.9,"release 1.5: stage_n spaced 7 places; 1,569 hold buffers after the ECO, 950 removed, 619 left; top_record and top_release SIGNOFF PASS on the clean clone; verify-timing 91 of 91, verify-scan 18 of 18; core mux duty -7.4 ps, shortest phase 492.7 ps"
top_muxlogic_1,aa2c9fd,salalah_lrm,final,71.9,0.0,12.6,0,0,,"register port mend; the core mux's own logic found by a netlist walk, 12 gates beside the mux instead of 5 (flow figures); the removal took 949 of 1,555 hold buffers, then a setup loss of 16.2 ps at SS started the repair round, whose hold repair put back 665; clock switch: core_clk at the core mux -2.1/-0.6 ps, shortest phase 497.9 ps, scan_clk at the link muxes -6.4 to -6.5 ps at SS"
top_muxlogic_2,aa2c9fd,salalah_lrm,final,81.6,0.0,12.3,0,0,,"trial from top_muxlogic_1's tree: double width and spacing on reg_clk's pin wire and on the scan clock's two wires to the partition row's halves (7 threads); scan_clk at the link muxes -6.1/+0.0 and -6.1/-0.1 ps, reg_clk at the register mux +0.9/+2.3 ps"
top_muxlogic_3,aa2c9fd,salalah_lrm,final,89.0,0.0,9.2,0,0,,"trial from top_muxlogic_1's tree: double width and spacing on reg_clk's pin wire alone (7 threads); reg_clk at the register mux +0.9/+2.3 ps against +0.8/+2.2, scan_clk at the link muxes -6.4 to -6.6 ps; 957 hold buffers removed, none put back"
top_muxlogic_4,4bf382e,salalah_lrm,final,82.9,0.0,12.1,0,0,,"clean clone, the release RTL and flow before the removal stage's mend (flow figures): 1,649 hold buffers after the ECO, 1,056 removed, then a setup loss of 15.8 ps at SS started the repair round, whose hold repair padded 732 narrow endpoints with 680 buffers; stopped before sign-off"
top_muxlogic_5,5b31d1d,salalah_lrm,final,85.5,0.0,5.0,0,0,4321.4,"release 1.6, from top_muxlogic_4's routed database at the removal stage: 1,056 removed, none put back, 593 left; top_record and top_release on the clean clone; verify-timing 91 of 91 (flat +80.6/+7.8 ps), verify-scan 18 of 18; core mux duty -2.1/-0.6 ps, shortest phase 497.9 ps; scan_clk at the link muxes -6.1/0.0 ps"
top_inputs_1,0044f13,salalah_lrm,inputs,79.1,0.0,10.3,,0,,"trial on the routed database of the rebuilt release 1.6 top (flow figures before fill): reg_clk's first input inverter moved to the pin (7.1 um from its centre), its two nets routed again; reg_clk stage sums at the register mux -3.68/-2.79 ps, the pair -2.32/-3.00, since the whole wire then lies before the second inverter"
top_inputs_2,0044f13,salalah_lrm,inputs,79.1,0.0,10.3,,0,,"as top_inputs_1 with the inverter 52.9 um along the pin's wire: reg_clk -1.09/-0.13 ps (stage sums), the pair +0.38/-0.04"
top_inputs_3,0044f13,salalah_lrm,inputs,79.1,0.0,10.3,,0,,"as top_inputs_1 with the inverter 68.3 um along the pin's wire: reg_clk -0.27/+0.96 ps (stage sums), the pair +1.27/+1.12"
top_inputs_4,0044f13,salalah_lrm,inputs,79.1,0.0,10.3,,0,,"as top_inputs_1 with the inverter 77.7 um along the pin's wire: reg_clk +0.12/+1.52 ps (stage sums), the pair +1.72/+1.71"
top_inputs_5,35bbe12,salalah_lrm,final,79.1,0.0,10.3,,0,,"the top rebuilt with the clock input stage at 68 um (70.7 um from the pin's centre after legalization; flow figures); verify-clock-switch: reg_clk at the register mux -0.1/+1.1 ps, its shortest phase 1,998.9 ps (FF), every other input as on release 1.6"
top_inputs_6,c50ba43,salalah_lrm,final,85.5,0.0,5.5,0,0,4321.4,"release 1.7 on the clean clone (sign-off figures, top_record): top_inputs_5's final DEF and netlist byte for byte; quad_record, top_record, quad_release and top_release SIGNOFF PASS; verify-clock-switch reg_clk -0.1/+1.1 ps, shortest phases 497.9 (core mux, SS), 499.2 (link muxes) and 1,998.9 ps (register mux, FF)"
top_scanpin_1,c50ba43,salalah_lrm,inputs,79.1,0.0,10.3,,0,,"trial on the routed database of the rebuilt release 1.6 top with runs/trials/clock_input_pick.patch (flow figures): the first inverter of the core mux's scan repeaters moved from 23.6 to 3.0 um from scan_clk's pin; scan_clk at the core mux +0.46/-1.27 ps (stage sums) against +0.98/-0.54, its second inverter -2.59/-1.65 against -1.97/-1.24"
top_scanpin_2,c50ba43,salalah_lrm,inputs,79.1,0.0,10.3,,0,,"as top_scanpin_1 with the inverter 12.6 um from the pin: scan_clk at the core mux +0.80/-0.83 ps, at the register mux -1.11/-0.22 ps (stage sums)"
