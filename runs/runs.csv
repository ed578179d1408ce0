run,level,rtl,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,note
s1,mtr_quad stub,stub,floorplan (grid failed),,,,,,,,PDN-0179 with Metal5 straps in the core grid; Metal4 straps added
q1,mtr_quad,3671186,detailed placement,-1.78,-2739.90,,0.32 % tiles,,614156,47,reset and scan_en budgets too tight; RTL paths in farrow and dropout to fifo; area and utilization at floorplan
q2,mtr_quad,6c1cb03,detailed placement,-0.38,-5.92,62 endpoints,,,651219,49.4,RTL paths only; CI check failed on 2024 unconnected supply pins of repair buffers
q3,mtr_quad,2aad3f8,detailed placement,-3.98,-796.44,62 endpoints,4.99 % tiles,,617702,47.5,periods of 5.555575 and 11.11115 ns written back as 5.5556 and 11.1112 ns (STA-1010)
q4,mtr_quad,62f80db,detailed placement,0.030,0.00,61 endpoints,0.32 % tiles,,555081,44.0,periods 5.5555 / 11.1110 / 22.2220 ns; core 1.786 mm2 too large for 52 %
q5,mtr_quad,303dbc6,detailed placement,0.130,0.00,-0.419 (ideal clocks),0.67 % tiles,,555577,50.3,outline 1314.72 x 1217.16 um from q4; CI check and floorplan check pass
t1,mtr_top,,detailed placement,-12.71,-3041.32,739 endpoints,4.76 % tiles,,334601,,partitions as abstract of 3_place; their views carry 10.16 ns clock insertion
q6,mtr_quad,303dbc6,clock tree and repair,0.026,0.00,0.050,,,,,q5 after CTS and post-CTS repair; mean latency clk_smp 1.60 ns clk_half 1.53 ns clk_qtr 0.73 ns (slow)
t2,mtr_top,cb4353a,detailed placement,0.509,0.00,549 endpoints,3.75 % tiles,,331742,,partitions as abstract of 4_cts (q6); 815 port buffers in the edge channels
q7,mtr_quad,9e1da81,GDS and views,0.082,0.00,-0.014 (4 endpoints fast),0,0,612979,53.98,"SRAM clocks on the clk_half tree, roots padded (1.591 / 1.667 / 1.598 ns slow); 1092 buf_16 in the tree; sign-off stopped on a netlist with a delay cell and its net of one name, hold -0.024 ns, SRAM output 71.5 fF, scan_in unbuffered"
q8,mtr_quad,9186a40,GDS and views,0.083,0.00,0.067,0,0,635073,55.39,"q7 fixes: delay cells named apart, scan_in buffers, hold margin 0.1 ns, cap margin 20 %, tree of buf_8 (27,809 um2); RTL +8.8 % area since q4, utilization over 54 %; clocks check passes; whole sign-off run on this database"
f1q,mtr_quad,9908fd2,clock tree and repair,-0.010,-0.01,,,,,55,"placed: setup -0.43 ns (apply strobe of one flop into four phase accumulators through 2 ns of fan-out), hold -0.42 ns before hold repair; 38,361 cells synthesized; 53 % placed"
f1t,mtr_top,9908fd2,detailed placement,0.73,0.00,,,,,,"partitions as abstract of f1q's tree; spine 23,699 cells synthesized; ideal clocks"
f2q,mtr_quad,0e2bebb,clock tree and repair,0.31,0.00,0.091,,,,55,"placed setup +0.31 ns with the apply strobe ending at each track's step register; after the tree no setup violation, hold repaired to 0.1 ns margin less 0.009 ns; 38,341 cells synthesized"
f2t,mtr_top,0e2bebb,detailed placement,0.92,0.00,,,,,,"partitions as abstract of f2q's tree; spine 23,699 cells; ideal clocks"
q9,mtr_quad,44d21f3,GDS and views,0.064,0.00,0.022,0,0,637390,52.02,"outline 1360.32 x 1254.96 um for 52 %; no sd1 delay cell; clk_qtr padded with two sd3 cells, 0.25 ns past clk_smp; 38,341 cells synthesized, 42,930 routed; global route WNS -0.059 ns after repair"
t3,mtr_top,0e2bebb,global route (stopped),-0.75,,-0.52,not converged,,,,"q8 views; spine chains 16 to 19 (1,056 / 1,057 / 147 / 147 flip-flops), placed trunks, taps padded; divided clocks 1 ns after clk_smp from the loaded divider output; timing after the tree with one corner loaded (slow)"
t4,mtr_top,0e2bebb,global route (stopped),0.06,0.00,-0.01,not converged,,,,"q9 views; divider output buffered, spine taps within 0.04 ns of the partition latency (slow 3.408 / 3.449 / 3.756 ns); global route overflowed in the edge channels, where pins stood up to 79 um from their partition pins"
q10,mtr_quad,44d21f3,GDS and views,0.085,0.00,0.058,0,0,636446,51.96,"q9 placement; every padding chain of up to three cells tried: clk_qtr sd3+sd2+buf_2 to 1.716 ns against 1.796 (q9: 1.917); crossing skew in the partition 0.228 ns (q9: 0.418); replaces q9 under build/flow"
t5,mtr_top,0e2bebb,detailed route and antenna repair,-0.63,-4.67,-0.17,0,,,,"q9 views; edge pins level with partition pins, reserve 0.4 / 0.3 / 0.1, forwarded-clock port hold left to one-corner timing, no incremental repair at global route; timing at global route with one corner loaded (hold at fast, 40 endpoints); detailed route 0 violations, 136 antenna nets before repair; sign-off not run"
t6,mtr_top,98b1a05,GDS (base) and sign-off,0.09,0.00,-0.058 (fast; 4 endpoints),0,0,422733,,"q10 views; spine registers in four bands per clock with their own taps; trunks on own columns; flow repair at global route with incremental routes of 6 s; whole sign-off of the base: 27 pass, hold -0.058 ns on det_w_ready, 9 nets over 300 fF; flat clocks pass (crossing skew -0.351 to 0.281 ns slow, shift skew 0.365 ns)"
t6e,mtr_top,98b1a05,ECO (slow then fast) and sign-off,0.099,0.00,0.073,0,0,425200,,"t6 with its two ECO rounds: 108 buffers on the global-route estimate at 40 % capacitance margin, 9 hold buffers at the fast corner; SIGNOFF OPEN, 29 checks pass, 2 nets over 300 fF (worst 342.9 fF); recorded in runs/signoff.csv; flat clocks pass, flat hold -0.031 ns on a partition scan hop"
t7,mtr_top,98b1a05,GDS (base) in the release run,-0.01,,0.08,0,0,,,"release run from a clean checkout; partition rebuilt bit-identical to q10; clk_smp side trunks padded to clk_half at the partition pins (pins 2.119 / 2.098 / 2.048 ns slow); route 1 h 39 min with five antenna rounds; slack from the ECO's first session on sign-off's slow extraction"
t7e,mtr_top,98b1a05,ECO (slow estimate; slow sizing; fast hold) and sign-off,0.073,0.00,0.056,0,0,426027,,"release 1.0: 103 buffers on the global-route estimate, 10 cells upsized on the extraction, 5 hold buffers; SIGNOFF PASS with --record, 29 checks, worst net 270.4 fF; flat setup +0.257 ns, hold +0.034 ns (func) and +0.017 ns (shift), crossing skew -0.27 to 0.24 ns; every own check passes"
f3,mtr_top flat,98b1a05,flat timing and clocks at sign-off's extraction per corner,0.074,0.00,0.019,,,,,"release 1.0 (t7 with q10) read at sign-off's slow (C_UNIT 1.12) and fast (0.88) extraction of both levels instead of the flow's typical one: flat setup +0.074 ns slow func (typical +0.257), hold +0.029 ns func and +0.019 ns shift at fast, insertion 3.82 ns, domain skew 0.33 / 0.35 ns, crossing skew -0.27 to 0.24 ns slow; every flat and crossing figure holds at both corners; a SPEF of the wrong corner fails"
q11,mtr_quad,f4db8e4,GDS and power check,0.07,0.00,,0,0,,52,"gated RTL (20 gates) on the release 1.0 tree; power 91.30 mW (flip-flops -1.43, tree +0.34 mW against q10); gated registers 1.769 to 1.825 ns slow inside the ungated spread"
q12,mtr_quad,f4db8e4,GDS and checks power clocks slack electrical,0.089,0.00,0.048,0,0,619748,50.96,"q11 with no load cells, buf_2 leaves, buffers every 200 um, buf_8 on SRAM leaves; power 79.39 mW (tree 11.85 mW); latency 1.60 ns slow; skew 0.272 / 0.402 / 0.195 ns, crossing 0.278 ns"
q13,mtr_quad,f4db8e4,GDS and checks power clocks slack electrical,0.079,0.00,-0.013,0,0,614877,50.67,"q12 with leaf clusters up to 100 um and buf_4 roots; power 77.00 mW (tree 9.58 mW); clk_smp skew 0.432 ns and crossing skew 0.434 ns in the partition, hold -0.013 ns on a scan hop; not taken"
q14,mtr_quad,f4db8e4,GDS and checks power clocks slack electrical,0.096,0.00,0.033,0,0,616969,50.80,"q12 with buf_4 roots; power 78.19 mW (tree 10.69 mW), goal 78.6 mW met; latency 1.76 ns slow; skew 0.316 / 0.236 / 0.214 ns, crossing 0.248 ns"
q15,mtr_quad,f4db8e4,GDS and every sign-off check; flat timing with t9e,0.084,0.00,-0.009,0,0,622410,51.12,"commit 5e58134: hold uncertainty 0.20 ns between two clocks; 758 hold buffers (q14 482); 78.31 mW; hold -8.5 ps fast on drop to sts_drop[0]; flat with t9e hold -0.054 ns fast, setup -0.158 ns slow; reverted in 1703414"
t8,mtr_top,f4db8e4,GDS (base) and checks power slack clocks electrical,-0.679,,-0.011,0,,,,"q12 views; buf_2 spine leaves without load cells; divider D path +2.11 ns (was the release 1.0 worst), rst_chain_n to u_sync_div -0.006 ns; reset of clk_smp to u_quad1 -0.68 ns through placement buffers, 4 nets over 300 fF, ECO not run; spine 23.58 mW, block estimate 336.4 mW with q14"
t9a,mtr_top,f4db8e4,global route (stopped),,,,,,,,"q14 views, trunk buffers sg13g2_buf_8 (commit 5980353, RTL of f4db8e4); stopped once t9b carried the same trunk"
t9b,mtr_top,96c8182,GDS (base) and checks power slack electrical,-0.126,,-0.036,0,,,,"t9a with the five spine offset gates, each padded like a tap (commit 48e7e51); gates 0.03 ns early to 0.14 ns late of the target at slow; centre-buffer fanout 12 over 8; 1,521 hold delay cells; spine 21.31 mW, block estimate 334.09 mW"
t9c,mtr_top,96c8182,GDS with three ECO rounds; every sign-off check,0.039,0.00,0.022,0,0,399244,,"t9b with setup-only repair in the flow and hold left to the ECO's fast session (commit 2e8f8df); base layout without hold cells, ECO placed 32; block 333.28 mW (goal 334.9 met); DRC, LVS, IR, gatesim, equiv, slack pass; electrical fails on centre-buffer fanout 12; scan flush of all 20 chains passes with the bench started after two shift cycles"
t9d,mtr_top,96c8182,GDS with three ECO rounds; every sign-off check,-0.128,-0.132,0.044,0,0,399264,,"t9c with each spine gate on the feed of its band (commit d98d8b9); fanout fixed; block 333.18 mW, goal met; ECO left setup -0.128 ns (u_vloop.step to loop_phase, clk_half to clk_smp) and slew 2.709 ns on an o21ai_1 net at slow; a fourth ECO round stopped on RSZ-0074"
t9e,mtr_top,96c8182,ECO of b6c91f7 on the t9d base layout; every sign-off check,0.181,0.00,0.050,0,0,399714,,"no pin swaps in the slow rounds, 40 % slew margin, clk_half_tap_1 pad sd3 to sd2 after sizing (launched setup -0.120 to +0.189 ns); 102 hold buffers; block 333.18 mW; slack, electrical, DRC, LVS, IR, gatesim, equiv, clocks pass; flat hold -0.058 ns fast, -0.051 ns slow on partition scan hops clk_smp to clk_qtr and clk_half; flat clocks pass"
t9f,mtr_top,96c8182,ECO of 9f303c9 on the t9d base layout; every sign-off check and the own flat checks,0.070,0.00,0.045,0,0,399540,,"tap trim to 0.05 ns (clk_half_tap_1 pad_131 sd2 to buf_1), clk_smp side pads buf_2 to dlygate4sd2_1 (lead 0.046 / 0.064 ns at fast), 91 hold buffers; 333.18 mW; sign-off passes but mutants (open), levels and record (1.0 figures); flat timing passes (hold +0.019 ns fast, setup +0.071 ns slow); flat clocks pass (shift skew 0.546 ns); every crossing positive; deliverable 2 passes"
t10,both,96c8182,clean make signoff of b6c91f7 (release 1.1 candidate),0.181,0.00,0.032,0,0,399714,50.80,"partition identical to q14, top identical to t9e; mtr_quad SIGNOFF OPEN (mutants), mtr_top SIGNOFF FAIL (record vs 1.0; mutants, levels open); power 78.19 / 333.18 mW; flat-timing and crossing-report fail (hold -0.058 ns fast on partition scan hops clk_smp to clk_qtr); flat-clocks, scan-sim, deliverable2, xcheck, channels, quad checks pass"
t11,both,96c8182,clean make signoff of d6b1231 (release 1.1 candidate),0.070,0.00,0.045,0,0,399540,50.80,"partition identical to q14, top identical to t9f; every own check passes (flat hold +0.019 ns fast, setup +0.071 ns slow; every crossing positive); mtr_quad SIGNOFF OPEN and FAIL with --release (mutants 24 of 30, locked bench), mtr_top SIGNOFF FAIL (record vs 1.0; mutants 25 of 30 and levels open), --record wrote the 1.1 figures; power 78.19 / 333.18 mW; hand-off views and interface check pass"
q16,mtr_quad,c24ee2a,GDS and every sign-off check,0.029,0.00,0.025,0,0,629390,51.54,"mended deskew control (dsk_aligned, member test, written due, ahead state, late window); power 78.50 mW, goal 78.6 mW met; mutants 23 of 30 with the commit benches, 25 with the deskew bench; record of 1.1 exceeded by the new logic"
t13,mtr_top,d1115df,global route (stopped),,,,11781 edges,,,,"top on the q16 views of each corner's extraction; 31,855 synthesized cells against 23,719 in t12, dsk_ctrl 6,415 generic cells against 2,265; global route did not converge in the spine around the deskew control; stopped"
f4,mtr_top flat,96c8182,flat checks on netlists with antenna diodes; partition views on each corner's sign-off extraction,0.070,0.00,0.019,,,,,"release run layouts (sign-off figures of q14 and t11) read with netlists that keep the antenna diodes: flat setup +0.070 ns slow func (old input +0.071), hold +0.019 ns func and +0.029 ns shift at fast (+0.019 / +0.030), insertion 4.206 ns, domain skew 0.525 / 0.550 ns, crossing skew -0.381 to 0.381 ns slow; 0 drivers not fully annotated (old input 138 partly, 16,304 diode references skipped), limit 50 fails on 13 nets taken out of the partition SPEF; partition views on sign-off's SPEF: slow clock insertion +0.024 to +0.065 ns, fast -0.010 to -0.026 ns, typical identical; hand-off views, read-back and interface check pass"
t12,both,96c8182,release run: clean make signoff of d16450a (release 1.1),0.070,0.00,0.045,0,0,399540,50.80,"every level SIGNOFF PASS and every own check passed in 4 h 48 min beside other runs; figures equal t11 to every digit; --release fails on the locked bench mutants alone (24 and 25 of 30)"
t14,mtr_top,e541715,global route (stopped),-2.563,-194.3,,2701 edges,,,,"held vote of e51014a, channels closed to global placement (0 cells in the middle channel, 531 in the edge channels); setup -2.563 ns after the tree at u_dsk_ctrl.vote_due_q, south due registers drawn north, overflow 7,802 to 2,701 edges over 25 extra iterations in the spine at y 1,700 to 1,900 um; stopped"
q16s,mtr_quad,67f3a74,sign-off of the q16 layout,0.029,0.00,0.025,0,0,629390,51.54,"SIGNOFF PASS, 29 checks, with --record (record n/a); mutants 26 of 30 and control 16 of 20 with runs moveback and movewest; 78.499 mW"
t15,mtr_top,30bb855,detailed route (stopped in the third antenna round),-0.026,0.00,,0,,,,"registered vote candidate; channels closed; Metal2 reserve 0.4, 0.3 and 0.25 in three starts of the route stage (overflow 2,073 and 308 edges, then 0 after 14 iterations); setup -0.033 ns after the tree, -0.026 ns after the global-route repair; detailed route 35,404 violations to 0 in 15 iterations, antenna rounds of 127, 16 and 5 nets; the third detailed route held at 45 violations for 38 min and was stopped"
t15g,mtr_top,30bb855,global route variants on the tree database of t15,-0.113,,,0,0,,,"upright tracks an edge: 26 at t15's reserves (Metal2 0.25, above Metal3 0.1), 27 at Metal2 0.4 with none above Metal3 (0 overflow in 3 rounds, Metal2 demand 91,488 against 120,932); diodes beside gates over 400 um from their drivers within fanout 8 (1,666): detailed route 34,287 to 0, antenna rounds of 22 and 1 nets, route stage ended with no violation in 2 h 25 min where t15 did not end; setup after repair -0.113 ns with the diodes, -0.021 ns without"
q17,mtr_quad,3cb1d68,routed partition with the late window; sign-off at ace9d9f,0.096,0.00,-0.011,0,0,630880,,"SIGNOFF FAIL on hold alone: -0.011 ns fast at the SRAM address pin of track 1 (wr_count[1] through a sg13g2_buf_1); 78.467 mW; mutants 26 of 30, control 17 of 20; flow 60 min; hold ECO stage added (quad-eco)"
q17s,mtr_quad,716e022,sign-off of the q17 layout after its hold ECO,0.095,0.00,0.051,0,0,630941,51.63,"SIGNOFF PASS, 29 checks, with --record; the ECO's second form put a delay cell ahead of the SRAM address pin of track 1; mutants 26 of 30, control 18 of 20; 78.475 mW; quad-clocks crossings -0.453 to +0.489 ns slow"
t16,mtr_top,a5eec9c,routed; first ECO round stopped in its detailed route,-0.80,,,0,0,,,"late window RTL on q17 views before its hold ECO; tree repair -0.239 ns; global route at 27 and 28 upright tracks kept 208 and 21 overflowing edges with incremental routes that did not end (stopped), 0 at 29 tracks (Metal2 0.25, none above Metal3) in 2.5 min; 3,371 antenna diodes before global route; detailed route 37,527 to 0 in 17 rounds and 3 h 10 min, 1 h 15 min of it on one thread in the first guides-tiles round around the clk_smp trunk on Metal2; antenna rounds of 32, 2 and 1 nets; route stage 3 h 30 min; setup -0.80 ns slow on sign-off's extraction at the velocity loop's clk_half to clk_smp crossing, -0.50 ns after the first ECO round's repair, whose detailed route was stopped"
t17,mtr_top,f2ad21e,GDS after three ECO rounds; sign-off fails slack electrical and clocks (DRC not ended),-0.828,-5.78,0.050,0,0,,,"t16 tree database routed again with the clock nets from Metal3 up (trunk on Metal4): global route 0 overflow in 4 min 23 s; detailed route 37,978 to 0 in 17 rounds and 1 h 30 min (first guides-tiles round 1 min 33 s against 1 h 15 min in t16); route stage 1 h 39 min; ECO first round stopped five times on congestion of its incremental route (GRT-0116, DRT-0352) until congestion was allowed and guide marks cleared; round 2 sizing -0.952 to -0.857 ns, tap padding 0 swaps; round 3 hold -1.08 to +0.050 ns (16 buffers); sign-off: setup -0.828 ns slow (u_vloop.step to loop_phase, 13 endpoints), 3 pins over 300 fF, clock slew 171.7 ps at typ; hold, LVS (own run with the partition report), bench, mutants, equiv pass; flat hold -0.176 ns slow, clk_smp skew 0.649 ns, crossings -0.637 to 0.673 ns; scan flush, deliverable 2, hand-off views pass"
q18,mtr_quad,adbf4a4,routed partition with the mended deskew FIFO; balance and hold ECO; sign-off at 1f2f43c,0.119,0.00,0.047,0,0,631001,51.64,"SIGNOFF PASS, 30 checks; flow 45 min at 8 jobs after a restart from synthesis; balance on the slow extraction swapped nothing (clk_smp 1.447, clk_half 1.522, clk_qtr 1.628 ns, clk_smp without a root cell); its first form, an inserted buffer timed without wire, gave a slow view with clk_smp 0.24 ns late and was replaced; hold ECO 3 delay cells at SRAM address pins: with sg13g2_dlygate4sd1_1 gatesim failed 7 runs from seed 3 (read address bit held at a random start value), with sg13g2_dlygate4sd2_1 it passes 24 of 24; 78.41 mW; mutants 26 of 30, control 17 of 20; quad-clocks crossings -0.319 to +0.313 ns slow"
t18,mtr_top,adbf4a4,detailed route stopped at round 22 (not converging),-0.312,-1.6,,0,,,,"both deskew mends on the q18 views, from synthesis at 8 flow jobs; tree step 30 min, repair +0.007 ns on placement estimates (t16: -0.239 ns); trunks at the partition pins at slow 2.263, 2.248 and 2.269 ns with one corner loaded; global route 0 overflow in 2 min 11 s, repair -0.312 ns (u_vloop.pair, 7 endpoints); detailed route from 39,942 violations, 174 after round 12, 110 after rounds 15 and 16, 59 after round 20, 55 after round 22 at 4 h 20 min, stopped, rounds of 7 to 15 min from the tenth, mostly on one thread; one-corner slow setup on the global-route estimate -0.061 ns (step to phase accumulator, registers up to 1 mm apart)"
q19,mtr_quad,3490a5b,routed partition with SRAM antenna diodes (trial of the hook; not signed off),,,,0,0,,,"718 diodes at SRAM inputs and 64 at gates driven by SRAMs; strict antenna check 0 gates above 200; flow final report setup +0.13 ns; early top with its views: excepted_endpoints 676"
q20,mtr_quad,4d7db0c,routed partition with the last deskew mends and SRAM antenna diodes; sign-off at b9c33d9,0.047,0.00,0.039,0,0,634190,51.83,"SIGNOFF PASS, 29 checks (lock not applicable outside the workspace); 78.39 mW; mutants 26 of 30, control 16 of 20; antenna-quad 0 gates above 200; quad-clocks crossings -0.326 to +0.326 ns slow; flow 62 min at 8 jobs"
t19,mtr_top,4d7db0c,global route on the q20 views; stopped in detailed route,-1.165,-28.75,,0,,,,"32,806 synthesized cells; tree step 36 min 22 s; global route 0 overflow (Metal2 49.8 %); 664 + 1042 + 1527 antenna diodes; repair stopped at -0.986 ns; one-corner slow setup -1.165 ns from window_left[0] to passed_q[15] through the spread's chained maximum; next paths +0.43 ns; mended by the RTL of 652abec (run t20)"
t20,mtr_top,652abec,detailed route and first ECO round on the q20 views; stopped in the second ECO round,0.002,0.00,,0,0,,,"one-corner slow setup on the global-route estimate +0.002 ns (window_open), flow two-corner session -0.652 ns; global route 0 overflow (Metal2 48.6 %); detailed route 37,384 to 0 in 22 rounds, 1 h 13 min 57 s; first ECO round on the slow extraction -1.16 ns before, +0.056 ns on its estimate after (110 + 2 buffers, 5 resized, 238 nets routed again); no final layout or sign-off"
q21,mtr_quad,3c8bed2,routed partition of the head for run t21; sign-off at f4bd8af,0.047,0.00,0.039,0,0,634193,51.83,"SIGNOFF PASS, 29 checks (lock not applicable outside the workspace); 78.39 mW; mutants 26 of 30, control 16 of 20; antenna-quad 0 gates above 200; quad-clocks crossings -0.326 to +0.326 ns slow; flow 76 min at 8 jobs; every figure equal to q20"
t21,mtr_top,f4bd8af,clock tree on the q21 views; global route stopped on GRT-0080,,,,,,,,"30,076 synthesized cells; tree step 1 h 0 min 47 s; global route stopped after pin access: smp_w_data[8] and [17] moved by the pin alignment onto the slots of [18] and [9]; mended by commit d695449 (run t21b)"
t21b,mtr_top,d695449,started again from placement; stopped in the tree step,,,,,,,,"pin alignment moved 370 of 392 edge pins off their partition pins' level; mended by cf869e0 (run t21c)"
t21c,mtr_top,cf869e0,global route; in detailed route,-0.69,,,0,,,,"4 of 392 edge pins moved off a taken slot; global route 0 overflow (Metal2 48.12 %); flow two-corner setup -0.69 ns, hold -2.61 ns before the ECO; no layout or sign-off"
