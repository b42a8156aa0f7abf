run,date,commit,netlist,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
trial_rtl,2026-12-23,0e93581,"trial synthesis of the RTL then in work, 133,593 cells",placed,-2.24,-1670.92,0.21,,n/a,5976140,first full-size pass through the flow
four_lane_base,2026-12-23,addcf65,"4 lanes, 133,385 cells",placed,0.69,0.00,0.19,26616,n/a,5922995,spine 200 um; u_fbw and u_spec at the ends of column 1
four_lane_slots,2026-12-23,addcf65,"4 lanes, 133,385 cells",placed,0.49,0.00,0.18,5263,n/a,5956093,u_fbw and u_spec beside the middle of the spine
four_lane_spine300,2026-12-23,addcf65,"4 lanes, 133,385 cells",placed,0.64,0.00,0.19,5743,n/a,5919758,as four_lane_slots with a 300 um spine
four_lane_gap100,2026-12-23,addcf65,"4 lanes, 133,385 cells",placed,0.50,0.00,0.19,16018,n/a,5937490,as four_lane_slots with 100 um gaps and margins
four_lane_spine400,2026-12-23,15b503c,"4 lanes, 133,385 cells",placed,0.49,0.00,0.18,3521,n/a,5948635,as four_lane_slots with a 400 um spine (committed)
four_lane_halo10,2026-12-23,15b503c,"4 lanes, 133,385 cells",placed,0.53,0.00,0.19,3351,n/a,5916705,as four_lane_spine400 with 10 um halos
two_lane,2026-12-23,d56e677,"2 lanes, 82,612 cells",placed,0.72,0.00,0.18,12,n/a,5257382,committed floorplan
two_lane_n_first,2026-12-23,d56e677,"2 lanes, 82,612 cells",placed,0.80,0.00,0.17,1450,n/a,5251813,rows N first: the wide read-write channel in the middle
two_lane_spine200,2026-12-23,d56e677,"2 lanes, 82,612 cells",placed,0.66,0.00,0.18,11333,n/a,5257033,committed slots with a 200 um spine
two_lane_first_slots,2026-12-23,d56e677,"2 lanes, 82,612 cells",placed,0.51,0.00,0.18,2563,n/a,5284314,first slots with a 200 um spine
two_lane_first_slots_spine400,2026-12-23,d56e677,"2 lanes, 82,612 cells",placed,-1.82,-1.82,0.18,0,n/a,5249941,first slots with a 400 um spine: host read of u_lane[1] bank across the die
two_lane_stitch_ties,2026-12-23,e115bd6,"2 lanes, 82,199 cells",placed,0.96,0.00,0.19,1,n/a,5257064,scan outputs lose their tie buffers; netlist of 09:05
two_lane_density45,2026-12-23,1440da1,"2 lanes, 82,199 cells",placed,0.83,0.00,0.18,0,n/a,5260352,placement density 0.45 in place of 0.55: 6% of the die above what detailed routing fills (9% before)
two_lane_mode_pins,2026-12-23,0a41586,"2 lanes, 80,514 cells",placed,0.74,0.00,0.17,2,n/a,5256512,mode pins buffered; committed flow
two_lane_supplies,2026-12-23,74615be,"2 lanes, 80,514 cells",placed,0.74,0.00,0.17,2,n/a,5256512,"lockup latches joined to the supplies; sign-off placement, macro and grid checks pass"
four_lane_current_rtl,2026-12-23,11eb50f,"4 lanes, 132,308 cells",placed,0.69,0.00,0.19,2242,n/a,5921461,committed floorplan on a four-lane synthesis of the current RTL
four_lane_gap80,2026-12-23,11eb50f,"4 lanes, 132,308 cells",placed,0.82,0.00,0.19,14530,n/a,5924534,as four_lane_current_rtl with 80 um gaps: the spine's west mouth at row 1 overflows
cts_first,2026-12-23,1f1cb85,"2 lanes, 82,199 cells",cts,0.11,0.00,-0.02,,n/a,,"clusters 24 in 60 um: skew 391 ps; SRAM pins 0.53 ns after their capture registers; before repair"
cts,2026-12-23,1f1cb85,"2 lanes, 82,199 cells",cts,0.43,0.00,0.04,,n/a,5285481,"clusters 20 in 80 um, skew 175 ps, SRAM pins on leaves of their own branch; hold at ff_n40C_1v95"
groute_tile_adjust,2026-12-23,1f1cb85,"2 lanes, 82,199 cells",groute,,,,45453,n/a,,"adjustments 0.5 0.35 0.2 0.15: stopped at GRT-0232"
groute_light_adjust,2026-12-23,1f1cb85,"2 lanes, 82,199 cells",groute,,,,3679,n/a,,"adjustments 0.2 0.1 0 0, trial route of the tree database"
groute,2026-12-23,e0cb868,"2 lanes, 82,199 cells",groute,0.04,0.00,0.05,10,n/a,5313104,"full layer capacity, repair on routes, antenna repair: 0 violations"
routed,2026-12-23,144057b,"2 lanes, 82,199 cells",routed,-2.71,-667.95,0.01,10,0,,"extracted, calibre RC; 0 router violations, 0 antenna; reset and slew misses on extracted wires"
calibrated_far_leaf,2026-12-23,f420ab3,"2 lanes, 80,514 cells",groute,0.01,0.00,0.12,19,n/a,,"wire estimates from the extraction; lane read banks' clock pins on a far leaf, 1.21 ns slew there"
calibrated_groute,2026-12-23,b0c1cb8,"2 lanes, 80,514 cells",groute,-0.07,-0.08,0.04,73,n/a,5450109,"SRAM pins on near leaves; latency 5.4-5.8 ns as extracted; 41 slew lines"
calibrated_routed,2026-12-23,b0c1cb8,"2 lanes, 80,514 cells",routed,-1.47,-40.98,0.03,73,0,,"extracted; route estimates still on LEF layer values; 469 slew and cap lines; ECO stopped, since locked resized cells"
layer_rc_routed,2026-12-23,175a33e,"2 lanes, 80,514 cells",routed,-1.20,-11.13,0.11,52,0,,"per-layer RC for route estimates; extracted; 166 slew and cap lines, worst 3.15 ns; 0 antenna"
layer_rc_signoff,2026-12-23,98e5c55,"2 lanes, 80,514 cells",final,-1.47,-17.09,0.10,52,0,,"sign-off timing on the finish layout; 232 slew pins, 6 cap pins; host reads of lane banks"
layer_rc_eco,2026-12-23,98e5c55,"2 lanes, 80,514 cells",eco,-0.91,,0.12,,25,,"failed: 25 router shorts in the lanes' channel at x 1890 um, extraction refused"
read_registers,2026-12-23,6cf027b,"2 lanes, host-read registers",final,-0.49,-8.13,0.09,,0,,"sign-off slack, electrical and clocks only; 84 slew pins, 96 clock pins at tt"
e1_taps_eco,2026-12-23,6cf027b,"2 lanes, 80,724 cells",eco,0.57,0.00,0.10,5,0,,"platform LEF, one buffer a macro clock pin, limit repair after setup repair, routed-timing ECO; routed -0.30 ns; runs/closure.rst"
e2_routability,2026-12-23,6cf027b,"2 lanes, 80,724 cells",eco,0.57,0.00,0.10,5,0,,"e1 with the routability mode alone: the same layout"
e3_density40,2026-12-23,6cf027b,"2 lanes, 80,724 cells",final,0.055,0.00,0.079,1,0,,"density 0.40 with routability; routed +0.55 ns; sign-off checks: setup met, 26 slew pins (scan enable tree, clock feed nets), clocks and antenna pass"
e4_case_lifted,2026-12-23,6cf027b,"2 lanes, 80,724 cells",final,-0.212,,0.063,2,0,,"case lifted for ECO: rounds stopped at test-mode paths; sign-off -0.21 ns, 20 slew pins"
e5_case_held,2026-12-23,6cf027b,"2 lanes, 80,724 cells",final,0.072,0.00,0.066,2,0,,"e4 routed, ECO with the case held; sign-off 13 slew pins on clock feed nets"
e6_buffer_pairs,2026-12-23,6cf027b,"2 lanes, 80,724 cells",final,-0.046,-0.08,0.098,2,0,5568057,"a buffer pair a macro clock pin; sign-off -0.046 ns (2 endpoints, u_ola dout1), 1 slew pin, clocks and antenna pass"
e7_eco_margin,2026-12-23,6cf027b,"2 lanes, 80,724 cells",final,0.061,0.00,0.098,2,0,,"e6 routed, ECO setup margin 0.15 ns: sign-off setup met, 1 slew pin (0.79 ns), clocks and antenna pass"
signoff_oom,2026-12-23,77ad14f,"2 lanes, 80,724 cells",final,,,,,,,"whole sign-off run stopped after 24 minutes: out of memory with CI beside it; 23 checks passed, no verdict written"
signoff_closed,2026-12-23,77ad14f,"2 lanes, 80,724 cells",final,0.061,0.00,0.098,,0,1512100,"whole sign-off run: 27 passed, electrical open (1 slew pin), drc failed (5 npc.2); runs/signoff_second.rst"
f1_cut_resistance,2026-12-23,02ee6b1,"2 lanes, 80,724 cells",final,0.18,0.00,0.10,4349,0,,"and2_0 dont-use and padded in every stage, cut resistances from the tree on; placement changed, 159 slew pins in the flow's extraction; runs/closure.rst"
f2_routed_only,2026-12-23,02ee6b1,"2 lanes, 80,724 cells",routed,-0.30,-0.57,0.09,4414,0,,"f1's placement with cut resistances only on routed wires; ECO not run"
f3_eco_cut,2026-12-23,02ee6b1,"2 lanes, 80,724 cells",routed,0.39,0.00,0.08,,0,,"main build's routed layout, ECO with cut resistances: limit rounds undone (-0.47 ns), 10 slew pins; stopped at the and2_0 padding"
f4_swap,2026-12-23,02ee6b1,"2 lanes, 80,724 cells",final,0.39,0.00,0.12,,0,,"f3 with 115 and2_0 turned into and2_1 at the ECO; 10 slew pins left"
f5_layers,2026-12-23,4509b96,"2 lanes, 80,724 cells",final,0.388,0.00,0.101,,0,,"f4 with 22 long nets over 0.64 ns moved to met3-met4: sign-off slack, electrical, clocks, antenna pass; same final DEF as the main build"
signoff_pass,2026-12-24,183ba4f,"2 lanes, 80,724 cells",final,0.388,0.00,0.101,,0,1511210,"whole sign-off run: SIGNOFF PASS, 29 passed; runs/signoff_third.rst"
equiv_dont_care,2026-12-23,92de517,"2 lanes, 80,724 cells",synth and final,,,,,,,"equivalence proofs: undecided while the reference's x were free values; proved with x as don't-care, synthesized netlist 303 s, final netlist 94 s; a one-cell fault not passed; tools/equivalence.rst"
h1_macro_hold,2026-12-24,96923aa,"2 lanes, 80,915 cells",final,0.040,0.00,0.090,2755,0,,"RTL with the macro hold, flow of 0d15ed3 (outline one row taller); sign-off slack, clocks, antenna pass; electrical: 2 clock buffer inputs over (0.765 ns), a trunk routed round a macro; runs/scan_hold.rst"
h2_wide_clocks,2026-12-24,96923aa,"2 lanes, 80,915 cells",final,0.132,0.00,0.086,,0,,"h1 routed, ECO with the wide clock rule on 3 trunks: clock pins pass; electrical: 4 pins of a repair buffer net over (1.075 ns); not followed"
h3_frozen_outline,2026-12-24,2674e19,"2 lanes, 80,915 cells",final,,,,521,0,,"core height of the freeze held; flow +0.58 ns; whole sign-off run stopped: crossings failed (synchronizer first stage ahead of a lockup latch)"
h4_stitch_fix,2026-12-24,d831b32,"2 lanes, 80,915 cells",final,0.051,0.00,0.084,544,0,1480590,"h3 with the first stage moved in its chain; flow +0.17 ns"
signoff_hold,2026-12-24,d831b32,"2 lanes, 80,915 cells",final,0.051,0.00,0.084,,0,1480590,"whole sign-off run of h4: SIGNOFF PASS, 29 passed; runs/signoff.rst"
paths_h4,2026-12-24,d831b32,"2 lanes, 80,915 cells",final,0.051,0.00,0.084,,0,1480590,"h4 timed path by path with sign-off's parasitics, worst paths by class; the flow's extraction read +0.168 ns from 9% less coupling capacitance; runs/worst_paths.rst"
ec5_gates_at_registers,2026-12-24,4b56c79,"2 lanes, 80,915 cells",final,0.493,0.00,0.111,2,0,,"h4 placement; inner clock gates at their registers, load ratio 0.8; no and2_0 swap; flow +0.65 ns; sign-off slack, electrical, clocks only; runs/closure_tree.rst"
n1_bounded_lane,2026-12-24,4b56c79,"2 lanes, 81,361 cells (lane indexes bounded, no and2_0)",eco,,,,,,,"lane channels crowded at global route (6,411 tracks over after the first passes); ECO limit check failed, 174 pins over 0.66 ns, worst 1.40 ns; held back"
n2_no_and2_0,2026-12-24,4b56c79,"2 lanes, 81,136 cells (no and2_0)",groute,,,,,,,"lane channels crowded at global route (8,800 tracks over after the first passes); stopped there; held back"
r1_tree,2026-12-24,35ce296,"2 lanes, 80,915 cells",final,0.628,0.00,0.107,1,0,,"make synth layout final at this commit; ECO limit check repaired 4 pins in one round; sign-off slack, electrical, clocks, power, ir, antenna, routing; runs/closure_tree.rst"
g1_column_gaps,2026-12-24,6792cc2,"2 lanes, 81,665 cells (lane indexes bounded)",final,0.714,0.00,0.101,,0,1524293,"soft blockages over the column gaps; flow +0.72 ns; 864 tracks after the first global-route passes; ECO limit check 0 pins; sign-off slack, electrical, clocks; runs/column_gaps.rst"
g2_no_and2_0,2026-12-24,6792cc2,"2 lanes, 81,361 cells (lane indexes bounded; and2_0 left out of synthesis and repair, a change not landed)",eco,,,,1583,,,"column gaps blocked; global route -2.04 ns, -0.80 ns after repair; ECO limit check failed, 11 clock pins up to 0.77 ns; held back"
w1_whole_r1,2026-12-24,c21ef91,"2 lanes, 80,915 cells",final,0.628,0.00,0.107,,,,"whole sign-off run of r1 from a clean clone; stopped by the kernel for want of memory after 56 min, 23 checks passed before; runs/signoff.rst"
w2_whole,2026-12-24,6792cc2,"2 lanes, 81,665 cells",final,0.714,0.00,0.101,,0,1524293,"whole sign-off run with --record from a clean clone: SIGNOFF PASS, 29 passed, 117 min; runs/signoff.rst"
rel_1_0,2026-12-24,434ddcc,"2 lanes, 81,665 cells",final,0.714,0.00,0.101,,0,1524293,"make signoff from a clean clone at the release bars: SIGNOFF PASS, 30 passed, record equal to w2, own checks passed, 149 min; tag v1.0; runs/release.rst"
rel_inuse,2026-12-25,434ddcc,"2 lanes, 81,665 cells",final,,,,,,,"sign-off power check alone on run rel's layout, test=real_rate from 355,000 to 855,000 ns (one hop period): 58.85 mW (estimate), 836 s; runs/power_1_0.rst"
rel_idle,2026-12-25,434ddcc,"2 lanes, 81,665 cells",final,,,,,,,"sign-off power check alone on run rel's layout, test=real_rate from 660,000 to 1,060,000 ns (root gate closed): 44.38 mW (estimate), 867 s; runs/power_1_0.rst"
p1,2026-12-25,debf8c8,"2 lanes, 81,638 cells and 236 bank gates",global route,-2.37,-272.37,0.11,2972,,,"one gate per bank at its registers' mean, SRAM port gates; tree latency 7.8 ns; stopped at detailed route; runs/clock_gating.rst"
p2,2026-12-25,03810a2,"2 lanes, 81,638 cells and 239 bank gates",global route,-0.78,-48.52,0.10,1,,,"bank gates copied per 20 registers, a tree below each copy; root gate enable missed; runs/clock_gating.rst"
p3,2026-12-25,03810a2,"2 lanes, 81,638 cells and 239 bank gates",tree,-3.56,-524.68,0.10,,,,"trees built only above the bank gates; branches unbalanced, 1 to 10 ns; stopped; runs/clock_gating.rst"
p4,2026-12-25,601cd19,"2 lanes, 81,638 cells and 239 bank gates",eco,-0.11,-0.17,0.11,1,,,"the tree builder's own gate copies; ECO limit check failed on 4 clock pins; runs/clock_gating.rst"
p5,2026-12-25,601cd19,"2 lanes, 81,638 cells and 239 bank gates",eco,-0.05,-0.05,0.09,1,,,"copies per 10 registers of sdlclkp_4; ECO limit check failed on 3 pins of a 1,040 um clock net; 122.9 mW on its routed database (estimate); runs/clock_gating.rst"
p6,2026-12-25,601cd19,"2 lanes, 81,638 cells and 239 bank gates",global route,-0.78,-48.52,0.10,1,,,"p2 with the builder's useful skew of 0.5 ns; no change; runs/clock_gating.rst"
p7,2026-12-25,0d835ba,"2 lanes, 81,638 cells and 239 bank gates",final,0.35,0.00,0.09,1,0,,"p5 with clock net drivers over 600 um upsized and nets over 1,000 um split (9 buffers); tree 7.5 ns; runs/clock_gating.rst"
p8,2026-12-25,0d835ba,"p7 without and2_0 in synthesis",eco,0.06,0.00,0.10,1,,,"ECO limit check failed on 14 pins at up to 0.94 ns; runs/clock_gating.rst"
p9,2026-12-25,52b4e6f,"2 lanes, 81,638 cells and 239 bank gates",final,0.36,0.00,0.08,1,0,,"p7 with nets split only over 1,500 um (none); sign-off clocks check failed on 9 pins at 152.65 ps at tt; runs/clock_gating.rst"
p10,2026-12-25,3676d43,"2 lanes, 81,638 cells and 239 bank gates",final,0.36,0.00,0.09,1,0,1379194,"p9 with bank gates kept at sdlclkp_4; sign-off setup +0.247 ns, hold +0.082 ns, 123.9 mW (estimate) in the record run; runs/clock_gating.rst"
rel_1_1_first,2026-12-25,bfa577a,"2 lanes, 81,638 cells and 239 bank gates",final,,,,,,,"make signoff from a clean clone; stopped 24 min in when the disk filled (scratch layouts of this work beside it), every sign-off check then failed to write; run again as rel_1_1; runs/release_1_1.rst"
rel_1_1,2026-12-25,bfa577a,"2 lanes, 81,638 cells and 239 bank gates",final,0.247,0.00,0.082,,0,1379194,"make signoff from a clean clone: layout bit for bit p10's; sign-off command at the release bars left running at 3 h 26 min with 26 checks passed and none failed (gatesim 47 of 48 final runs, mutants, goals, record unfinished); own checks stopped at scan-shift's lockup rule; slack figures from p10's record; runs/release_1_1.rst"
rel_1_1_own,2026-12-25,929e967,"2 lanes, 81,638 cells and 239 bank gates",final,,,,,,,"make signoff-own on rel_1_1's build after the scan check fix: every own check passed, in use 49.90 mW and idle 43.91 mW (estimates), 48 min; runs/release_1_1.rst"
ci_8d6bdee,2026-12-25,8d6bdee,"2 lanes, 81,863 cells and 239 bank gates",final,,,,,0,,"landing CI on a clean checkout, 2,581 s: mutants failed (24 of 30 over all modules, bar 26), every other CI check passed; runs/release_1_1.rst"
rel_1_1b,2026-12-25,5c27c0f,"2 lanes, 81,863 cells and 239 bank gates",final,0.247,0.00,0.082,,0,1379194,"make signoff from a clean clone, alone, 3 h 34 min: layout bit for bit p10's; SIGNOFF FAIL with 29 passed, mutants failed (24 of 30, bar 26), 4 N/A; own checks passed; runs/release_1_1.rst"
ci_0882311,2026-12-25,0882311,"2 lanes, 81,863 cells and 239 bank gates",final,,,,,0,,".ci/run on a clean clone with an empty HOME, alone: 2,138 s, function checks with mutants open (exit 0), every other CI check passed; synthesis 27 s, placed 153 s, flow 1,041 s, routing check 1,090 s"
lay_e10a,2026-12-26,0083c80,"2 lanes, 76,698 cells and 239 bank gates, core reset waiting for the audio side",routed,-5.10,-21.89,0.08,,0,,"flow only: the audio link synchronizer's path into the core's reset synchronizers timed as synchronous, recovery -5.10 ns with hold cells on it; run stopped in the ECO stage; runs/release_1_2.rst"
lay_e10b,2026-12-26,364ef7f,"2 lanes, 76,698 cells and 239 bank gates",final,-0.1845,-0.18,0.073,,0,1429480,"sign-off partial with --record: setup -0.1845 ns at ss on the root gate enable, clock slew 150.72 ps at tt on 6 pins, crossings failed on a stale name; clock latency 8.01 ns, skew 1.48 ns; runs/release_1_2.rst"
eco_e10c,2026-12-26,364ef7f,"2 lanes, 76,698 cells and 239 bank gates",final,0.0138,0.00,0.073,,0,,"ECO trial (not committed): 18 registers one level up their tree and 3 gate nets buffered; setup +0.0138 ns but clock slew 295.87 ps at tt on the moved registers; runs/release_1_2.rst"
eco_e10d,2026-12-26,02ec204,"2 lanes, 76,698 cells and 239 bank gates",final,0.121,0.00,0.074,,0,,"ECO stage with own clock buffers two levels up (20 registers, 6 buffers) and 3 gate nets buffered: sign-off slack 66 of 66, clocks 24 of 24, clock slew 148.9 ps; the release layout; runs/release_1_2.rst"
rel_1_2,2026-12-26,9d7face,"2 lanes, 76,698 cells and 239 bank gates",final,0.121,0.00,0.074,,0,1429629,"make signoff alone in a clone of 02ec204 (build begun empty with the same synthesis and placement), 2 h 8 min: SIGNOFF FAIL with 28 passed, mutants (24 of 30) and record (cell_power_mw 75.85 against 1.1's 72.25) failed; own checks passed after the clock idle monitor fix; runs/release_1_2.rst"
ci_0846ddd,2026-12-26,0846ddd,"2 lanes, 76,698 cells and 239 bank gates",final,,,,,0,,".ci/run on a clean clone with an empty HOME, alone: 1,827 s, function checks with mutants open (exit 0), every other CI check passed; synthesis 23 s, placed 97 s, side lane 502 s, function 576 s, flow 870 s, layout checks 1,827 s"
