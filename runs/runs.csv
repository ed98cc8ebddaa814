run,commit,stage,templates,cells,util_pct,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,area_um2,note
synth-4t,387718a,synth,4,36036,,,,,,,1473006,first synthesis with constraints
trial-4t,387718a,synth,4,36297,,,,,,,1473356,area only
trial-3t,387718a,synth,3,34035,,,,,,,1443308,area only
trial-2t,387718a,synth,2,31886,,,,,,,1415241,area only
synth-2t,cdd5a16,synth,2,30932,,,,,,,1392497,area only; NUM_TEMPLATES parameter with absent templates' registers removed
placed-4t,387718a,dplace,4,42034,58.4,0.555,0.000,-0.539,,,1473006,CI flow; ideal clocks and placement parasitics; hold before any tree
placed-2t,4feaf9e,dplace,2,36080,58.1,0.430,0.000,-0.519,,,1394169,CI flow from a clean clone with an empty HOME (1 min 33 s); ideal clocks and placement parasitics
route-4t-platform-rc,35de30b,droute,4,44735,59.4,0.279,0.000,0.003,0,0,1649864,frozen RTL copy; platform wire values at global route; extracted slew up to 3.11 ns on 12 pins over the 2.51 ns limit
route-4t-rules,35de30b,droute,4,44057,59.1,0.103,0.000,0.075,0,0,1643511,frozen RTL copy; estimates from the extraction rules with 15% limit margins; 2 pins over the slew limit left to the ECO
timing-4t,35de30b,eco,4,42997,58.9,0.964,0.000,0.098,0,0,1636620,sign-off slack and clocks pass; electrical fails on 76 ports without a port buffer
route-2t,234c906,eco,2,37638,58.9,1.113,0.000,-0.012,0,0,1546840,first whole sign-off: DRC and LVS clean; bracketed port-buffer names broke parasitics and power
route-2t-signoff,234c906,eco,2,37638,58.9,1.113,0.000,0.091,0,0,1546840,whole sign-off PASS after renaming the port buffers and listing evt_data[63]; recorded in runs/signoff.csv
route-2t-gates,234c906,eco,2,38031,59.0,0.961,0.000,0.085,0,0,1550623,unit clock gates moved to the middle of their registers; whole sign-off PASS and recorded; own power check fails both ratios (60.3% and 21.8%)
trial-2t-ndr,234c906,eco,2,37727,58.9,0.994,0.000,0.095,0,0,1547370,flow figures only; non-default rules on every trunk level of the clock tree; clock-tree power unloaded 1.646 mW against 1.641; not kept
route-2t-unit-gates,19b03b3,eco,2,37105,58.8,0.779,0.000,0.089,0,0,1536369,"RTL with each unit's gate ahead of its own gates; whole sign-off PASS and recorded; own checks pass (track following 50.1%, heads unloaded 10.5%)"
route-2t-diodes,bae22f2,eco,2,36834,58.8,0.595,0.000,0.101,0,0,1536338,routed stages timed one corner a session on sign-off extraction; memory lead 1.47 to 1.57 ns slow; diodes on every input port; whole sign-off PASS and recorded (signoff-r6); own checks pass (49.1%; 9.5%)
release-1.0,487d783,eco,2,36834,58.8,0.595,0.000,0.101,0,0,1536338,make signoff from a clean clone (14 min 56 s) and the sign-off with the release bars (7 min 50 s): PASS with nothing open; views within 9.7 ps of flat timing; own checks pass
eco1-memories-off,82c0b91,eco1,2,36840,58.8,0.595,0.000,0.101,0,0,1536393,ECO on the release 1.0 database: six enable gates; 0 cells moved; 19 nets rerouted below Metal5; TopMetal1 and TopMetal2 unchanged; whole sign-off of pregel_tad-eco1 PASS and recorded; scan shift SRAMs 4.938 to 0.807 mW
release-1.1,cb2c602,eco1,2,36840,58.8,0.595,0.000,0.101,0,0,1536393,clean clone: make signoff (16 min 48 s) gives release 1.0 PASS with its record; make signoff-eco1 (16 min 14 s) and make release-eco1 (17 min 2 s) PASS with nothing open; views within 9.6 ps of flat timing in both modes; own checks pass; CI 2 min 45 s
power-branches-1.0,487d783,eco,2,36834,58.8,0.595,0.000,0.101,0,0,1536338,power by clock branch on release 1.0's layout: trunk 0.470 and memory branch 0.187 mW in every functional run; clock network 0.725 of 0.861 mW with the heads unloaded; in scan shift of release 1.1 the memories' 0.807 mW is 0.692 on A_DIN and 0.109 on A_CLK
clock-cluster,cc07ce8,eco,2,,,0.735,0.000,0.101,,,,memory clock gate; 24 unit gates in a cluster beside the root; trunk buffers sized down; heater and servo port registers 0.135 and 0.101 ns late against release 1.0 before the ECO trim; power 8.745 / 4.133 / 0.422 mW; die area over its goal by one site of core width
release-1.2,b1052e4,eco,2,37918,59.1,0.976,0.000,0.0995,0,0,1544057,clean clone of b39e32c: make signoff (23 min 44 s) PASS with every own check and the sign-off with the release bars (11 min 31 s) PASS with nothing open; power 8.538 / 4.039 / 0.436 mW; port-register arrival within 0.06 ns of release 1.0; views within 5.4 ps of flat timing; CI 2 min 56 s
grade140-place,e6a5588,dplace,2,35888,58.2,-1.584,-79.436,-0.538,,,,140 MHz grade at its first placement (ideal clocks): 352 memory read endpoints (-0.302 ns) and 9 harmonic NCO phase endpoints (-1.137 ns) failing by the class report; every other class met
grade140-tree,e6a5588,cts,2,37519,58.9,0.312,0.000,0.100,,,,140 MHz grade after the tree and its repair: no failing endpoint in any class; evt_ready +0.326 ns; memory lead 1.55 ns at placement parasitics
grade140-trimmed,e6a5588,eco,2,,,0.396,0.000,0.091,0,0,,140 MHz grade with release 1.2's port-arrival trim: 4 root buffers off; fast memory lead 0.476 to 0.490 ns under the 0.51 ns of the window with margin; the ECO stage's report failed
grade140-aim18,e6a5588,cts,2,,,,,,,,,140 MHz grade with the memory branch aimed at 1.8 ns: the tree stage failed at 1.54 ns with no delay cell
grade140-untrimmed,4948943,eco,2,,,0.397,0.000,0.091,0,0,,140 MHz grade without the trim: memory lead 1.58 to 1.61 ns slow and 0.64 to 0.65 ns fast; clock to A_DOUT 6.767 to 6.812 ns against 6.893 ns; sign-off PASS; power 9.981 / 4.712 / 0.459 mW
release-1.3,7713e14,eco,2,,59.1,0.397,0.000,0.0915,0,0,,clean clone of 7713e14: make signoff (57 min 28 s) PASS for pregel_tad and pregel_tad_140 with every own check of both; make release (40 min 5 s) PASS with nothing open for both; pregel_tad's ECO DEF equal to release 1.2's; 140 MHz power 9.981 / 4.712 / 0.459 mW; views within 17.1 ps of flat timing
t4-synth,d7bbb8c,synth,4,34983,,,,,,,1455493,first synthesis of pregel_tad_t4 (template count from its configuration package): 625262 um2 of cells and 830232 um2 of macros; the 2-template levels' netlists equal release 1.3's byte for byte and by equivalence
cases-t4,acd320a,bench,4,,,,,,,,,four-template set (83759c7) on the four-template RTL: 12 of 12 bench runs PASS (locked workload and 11 own) in 6.1 s of simulation (12 s with the build); cycles_per_sample 8.000; asperity latency 18 cycles; 409661 of 420000 budget cycles; power runs search (60001 cycles) and strobing (10001) PASS
locked-t4,acd320a,bench,4,,,,,,,,,locked set on the four-template RTL: 9 of 12 PASS; clears (78 checks) regs (24) and resets (3) fail on two-template expectations (COEF 0x028 write clears; TEMPLATE_EN and MF_SHIFT widths and resets; COEF 0x028-0x02F read back)
cases-check-t4,acd320a,cases,4,,,,,,,,,make cases-check with the four-template set: PASS in 3 min 5 s (1 min 15 s with -j3); one byte changed in tests/cases_t4/regs.exp fails it
t4-dplace,3e79fc8,dplace,4,40726,58.4,0.584,0.000,-0.517,,,,pregel_tad_t4 first placement on its 2029.92 x 1353.24 um core (53.0% starting): no failing setup endpoint in any class at the slow corner with ideal clocks; worst lane path +1.022 ns (tap[2] to g_template[3].product[18]); evt_ready +1.195 ns
t4-tree,3e79fc8,cts,4,43092,59.5,0.867,0.000,0.223,,,,pregel_tad_t4 after the tree and its repair: no failing endpoint; worst lane path +0.888 ns (tap[2] to g_template[2].product[18]); evt_ready +1.064 ns; memory lead 1.539 to 1.546 ns slow and 0.631 to 0.643 ns fast at placement parasitics
t4-power-tree,3e79fc8,cts,4,43092,,,,,,,,pregel_tad_t4 power at the tree stage (typical; placement estimates): search 9.906 / track 5.327 (53.8%) / unloaded 0.317 (3.2%) mW; filter bank 3.314 / 3.166 mW
levers-base-tree,766face,cts,2,37419,59.0,1.100,0.000,0.100,,,,power at the tree stage (typical; placement estimates): search 8.138 / track 3.768 (46.3%) mW; filter bank 1.885 / 1.844 mW; worst lane path +1.182 ns; 140 MHz WNS +0.312 ns and lane path +0.358 ns
levers-A-tree,6b78bb3,cts,2,37332,59.1,0.968,0.000,0.101,,,,filter lanes recode the sample: search 8.244 / track 3.769 (45.7%) mW at the tree stage (typical; placement estimates); bank 1.812 / 1.753 mW; lane path +0.965 ns; 140 MHz WNS +0.464 ns and lane path +0.455 ns
levers-B-tree,78c6a42,cts,2,37962,59.1,0.680,0.000,0.101,,,,delay line with inverted low bits: search 8.083 / track 3.684 (45.6%) mW at the tree stage (typical; placement estimates); bank 1.741 / 1.674 mW; lane path +0.802 ns; 140 MHz WNS +0.320 ns and lane path +0.349 ns
levers-C-tree,755b937,cts,2,37846,59.3,1.067,0.000,0.100,,,,one-hot tap register with per-template selects: search 8.127 / track 3.658 (45.0%) mW at the tree stage (typical; placement estimates); bank 1.722 / 1.656 mW; lane path +1.061 ns; 140 MHz WNS +0.229 ns (evt_ready) and lane path +0.315 ns
levers-C-t4-tree,755b937,cts,4,42792,59.3,1.104,0.000,0.100,,,,pregel_tad_t4 at the tree stage (typical; placement estimates): search 9.574 / track 5.021 (52.4%) mW against 9.906 / 5.327 (53.8%) at 766face; bank 2.939 mW in track following against 3.166; lane path +1.096 ns
levers-C-final,755b937,final,2,,,0.754,0.000,0.084,,,,routed final stage with extracted typical parasitics: search 8.538 / track 3.939 (46.1%) mW against 8.537 / 4.037 (47.3%) at 766face; bank 1.696 / 1.631 mW; the ECO stage failed the memory lead window (0.864 to 0.875 ns slow against 0.95)
levers-t4-final,766face,final,4,,,0.901,0.000,0.088,,,,pregel_tad_t4 routed final stage with extracted typical parasitics: search 10.314 / track 5.601 (54.3%) mW; bank 3.256 / 3.111 mW
levers-C-t4-final,755b937,final,4,,,0.640,0.000,0.090,,,,pregel_tad_t4 routed final stage with extracted typical parasitics: search 10.003 / track 5.296 (52.9%) mW; bank 3.074 / 2.881 mW
t4-freeze-synth,4ad110e,synth,4,35363,,,,,,,1461828,RTL freeze of pregel_tad_t4 with the three lane changes: 631783 um2 of cells and 830232 um2 of macros; core 2034.24 x 1357.02 um at 53.0% and 1.499:1; die 2054.40 x 1379.70 um (2834456 um2)
t4-freeze-dplace,4ad110e,dplace,4,41350,58.4,0.621,0.000,-0.531,,,,first placement of the frozen RTL on its outline: no failing setup endpoint; worst lane path +0.756 ns; evt_ready +1.096 ns; floorplan check PASS with release 1.0's pin order
t4-freeze-tree,4ad110e,cts,4,42576,59.1,1.003,0.000,0.229,,,,frozen RTL after the tree: no failing endpoint; worst lane path +0.979 ns (tap[1] to g_template[1].product[19]); evt_ready +0.949 ns; hold +0.100 ns fast; memory lead 1.466 to 1.477 ns slow and 0.598 to 0.608 ns fast
t4-freeze-power,4ad110e,cts,4,42576,,,,,,,,frozen RTL at the tree stage (typical; placement estimates): search 9.647 / track 5.029 (52.1%) / unloaded 0.304 (3.2%) mW; filter bank 3.108 / 2.913 mW; bank split in track following: multipliers 1.161 flops 1.450 lane clocks 0.191 other 0.387 mW
grade140-levers-power,755b937,cts,2,37853,59.1,0.229,0.000,0.101,,,,140 MHz grade with the lane changes at the tree stage (typical; placement estimates): search 9.522 / track 4.349 (45.7%) / unloaded 0.385 (4.0%) mW against 9.561 / 4.416 (46.2%) / 0.359 (3.8%) on release 1.3's RTL; unloaded up by the ungated trunk (36 buffers against 29)
equiv-release-1.3,d7bbb8c,synth,2,30223,,,,,,,,make equivalence-release-1.3 on pregel_tad and pregel_tad_140: both synthesized netlists byte-identical to release 1.3's and proven equal register by register (strict mode; 6815 registers; 1 s each); with the lane changes (755b937) the check fails as expected
bank-seq-equiv,755b937,rtl,2,,,,,,,,,"sequential equivalence of the changed pt_mf_bank against release 1.3's (reference of the old RTL against a synthesis of the new): inconclusive after its 540 s budget; the delay line and tap register hold other encodings, so no register relation was found"
ci-t4,d17f398,ci,4,,,,,,,,,"make ci from a clean clone with an empty HOME: PASS in 533 s (lock design bench coverage mutants of pregel_tad; design and bench of pregel_tad_140 and pregel_tad_t4; cases-check of every set; memory clock check on each level's RTL; flow through detailed placement, equivalence, early sign-off and floorplan check of pregel_tad and pregel_tad_t4)"
t4-route-first,957489f,eco,4,,,0.678,0.000,0.101,0,0,,"first routing of the frozen derivative (tree of the RTL freeze): leads 1.42 to 1.51 / 0.54 to 0.61 ns; signoff run 29 of 30 checks passed in 12 min 53 s, record failed for want of a row; power 10.056 / 5.281 (52.5%) / 0.397 mW (typical, extracted)"
tree-noinv,957489f,cts,2-4,,,,,,,,,"trees of buffers only, tree stage (estimates), search / track / unloaded mW and trunk cells: 120 MHz 8.177 / 3.698 / 0.313, 34; 140 MHz 9.609 / 4.380 / 0.363, 34; derivative 9.691 / 5.068 / 0.344, 40"
tree-leaf-buf2,957489f,cts,2-4,,,,,,,,,"buffers only with sg13g2_buf_2 leaves: 8.296 / 3.815 / 0.395, 74; 9.801 / 4.543 / 0.532, 70; 9.890 / 5.256 / 0.455, 68; not taken"
tree-inverters,957489f,cts,2-4,,,,,,,,,"inverters only: 8.364 / 3.997 / 0.673, 99; 9.469 / 4.358 / 0.463, 37; 9.648 / 5.159 / 0.650, 90; no register-root delay cell at 120 MHz (latency 2.32 ns); not taken"
tree-padding,8e8814a,cts,2-4,,,,,,,,,"buffers only and single-gate trunk buffers behind their gates: 8.174 / 3.692 / 0.299, 26; 9.576 / 4.348 / 0.340, 24; 9.661 / 5.045 / 0.316, 24; taken (be0944b)"
grade120-eco-aim15,f3696d2,eco,2,,,,,,,,,"120 MHz with the branch aimed at 1.5 ns and the root trim: final-stage lead 1.40 to 1.43 / 0.56 to 0.59 ns, ECO lead 1.016 to 1.047 ns slow after four root buffers came off; ECO stage fails its window"
grade120-port-moves,f3d9ff0,eco,2,,,0.678,0.000,0.096,0,0,,"late interfaces' gates and leaves moved up their branch at the tree stage, 0.2 ns early, ECO buffers ahead of early leaves: every interface within 0.054 ns of release 1.0, leads 1.324 to 1.335 / 0.53 to 0.54 ns; taken, then dropped after the slew fix changed the tree (run record Layout of release 1.4)"
clock-slew-first,f3d9ff0,eco,2-4,,,,,,,,,"make clock-slew on the first layouts with the new tree rules: typical 243.1 ps (derivative) and 179.3 ps (140 MHz) against 150 ps, on leaves up to 550 um across; 120 MHz 142.3 ps"
clock-slew-d100,282aff0,eco,2-4,,,0.915,0.000,0.103,0,0,,"sink clusters at most 100 um and ECO slew sizing: every level 121 to 124 ps at typical; 120 MHz sign-off PASS but touchdown search 8.956 mW (0.42 over release 1.2), trunk 41 cells at the tree stage; 140 MHz sign-off PASS, power 10.174 mW by the sign-off's own run"
tree-diameter,282aff0,cts,2,,,,,,,,,"120 MHz tree stage (estimates) by cluster diameter: 100 um 8.451 / 3.814 / 0.344 mW, trunk 41; 200 um 8.178 / 3.716 / 0.306, 23; none 8.335 / 3.864 / 0.312, 23"
grade120-d200,282aff0,final,2,,,,,,,,,"200 um clusters: final-stage lead 0.503 to 0.504 ns fast, under 0.51; stage fails"
grade120-root-lead,5a190c0,eco,2,,,,,,,,,"register root also serving the lead, port moves within 150 um: afe 0.157 ns late after the ECO; within 250 um: afe -0.332 and servo -0.226 ns after the ECO; port moves dropped (28150d0)"
equiv-release-1.3-again,ed76979,synth,2,,,,,,,,,"make equivalence-release-1.3 at ed76979 (the RTL of d7bbb8c) for pregel_tad and pregel_tad_140: EQUIVALENT in strict mode, 6815 stores, 0.9 s each"
signoff-120-r14,b5307f0,eco,2,,,0.819,0.000,0.0992,0,0,2683371,"pregel_tad sign-off with --record: SIGNOFF PASS, 29 checks, 607 s; power 8.556 / 3.950 (46.2%) / 0.398 (4.6%) mW own check; leads 1.36 to 1.43 / 0.54 to 0.58 ns"
signoff-140-r14,b5307f0,eco,2,,,0.257,0.000,0.1003,0,0,2683371,"pregel_tad_140 sign-off with --record: SIGNOFF PASS, 29 checks; power 10.093 / 4.669 (46.3%) / 0.441 (4.4%) mW own check; leads 1.53 to 1.54 / 0.62 to 0.63 ns; clock to A_DOUT at most 6.808 ns against 6.893"
signoff-t4-split,28150d0,eco,4,,,0.411,0.000,0.0967,0,0,2834456,"pregel_tad_t4 sign-off: FAIL, the netlist named a cell and a net clk_registers_split0; fixed in 5a190c0"
signoff-t4-r14,b5307f0,eco,4,,,0.411,0.000,0.0967,0,0,2834456,"pregel_tad_t4 sign-off with --record: SIGNOFF PASS, 29 checks, 654 s; 35357 cells; mutants with survivor 19, which changes no output (scripts/lane_live.py)"
release-1.4,b13b212,eco,2-4,,,0.819,0.000,0.0992,0,0,,"two clean clones of b13b212 side by side: make signoff (88 min 10 s) SIGNOFF PASS for pregel_tad, pregel_tad_140 and pregel_tad_t4 with every own check, and make release (88 min 7 s) PASS with nothing open for all three; setup +0.819 / +0.257 / +0.411 ns, hold +0.0992 / +0.1003 / +0.0967 ns"
ci-r14,b13b212,ci,2-4,,,,,,,,,"make ci from a clean clone with an empty HOME: PASS in 748 s at low priority beside the release runs"
extra-rules-r14,b13b212,eco,2-4,,,,,,,0,,"make extra-rules on release 1.4's GDS of pregel_tad, pregel_tad_140 and pregel_tad_t4: the kit's extra DRC rules passed at each, 39 min 30 s, 41 min 0 s and 42 min 57 s side by side"
compact-r0,05d16e0,groute,2,37952,70.1,0.625,0.000,0.008,997,,2277553,"pregel_tad_compact at the released spacing of the lower harmonic memories (gap 40 um): overflow 997 tracks, Metal2 504 and TopMetal1 446, in the gap and over the lower memories; lane path +0.874 ns and evt_ready +1.244 ns after the tree"
compact-r1,05d16e0,eco,2,,,0.883,0.000,0.095,19,0,2277553,"u_mem_hvar1 flush with the east edge: overflow 19 tracks at global route; routed clean; leads 1.516 to 1.530 / 0.623 to 0.635 ns; read wires longer than release 1.4's at every memory (longest 130.7 um); 20 spare clusters against 21"
compact-r2,bc04874,eco,2,,,1.032,0.000,0.077,14,0,2277553,"capture flops beside their read pins and a spare cluster in the mouth: read wires no longer than release 1.4's; sign-off 29 of 30 checks (no record row); the views' reg_clk arcs up to 25.1 ps off flat timing; power at the tree stage 8.189 / 3.728 (45.5%) / 0.303 mW, estimates"
compact-r3,10ec305,eco,2,,,0.567,0.000,0.060,9,0,2277553,"buffer beside the reg_clk pin: views within 2.5 ps of flat timing; lane path +1.149 ns after the tree and +0.508 ns at global route; leads 1.434 to 1.448 / 0.575 to 0.596 ns"
signoff-compact-r15,29e13ce,eco,2,,,0.568,0.000,0.0597,0,0,2277553,"pregel_tad_compact sign-off with --record: SIGNOFF PASS, 29 checks, 12 min 33 s; power 8.547 / 3.958 (46.3%) / 0.421 (4.9%) mW own check; placed 69.9%; read wires no longer than release 1.4's; current density at most 0.155 of the Metal1 limit"
verify-layouts-r15,5dd507b,eco,2-4,,,,,,,,,"pregel_tad, pregel_tad_140 and pregel_tad_t4 rebuilt from a clean clone after the shared stage changes: each routed DEF equal to release 1.4's (make compare-layout-1.4); also at c55d4fb"
antenna-r15,10ec305,eco,2-4,,,,,,,0,,"make antenna-analysis (the kit's antenna deck in its stricter form) on the final GDS of pregel_tad, pregel_tad_140, pregel_tad_t4 and pregel_tad_compact: 0 markers in 31 rules at each, 18 min 10 s, 17 min 57 s, 17 min 42 s and 14 min 0 s"
extra-rules-compact,10ec305,eco,2,,,,,,,0,2277553,"make extra-rules LEVEL=pregel_tad_compact: the kit's extra DRC rules passed (3 of 3 items), 27 min 41 s"
current-density-r15,b4f76b6,eco,2-4,,,,,,,,,"make current-density at scan shift and touchdown search: worst 0.117 (pregel_tad), 0.102 (pregel_tad_140), 0.142 (pregel_tad_t4) and 0.155 (pregel_tad_compact, at 29e13ce) of the Metal1 limit, all on cell pin fingers beside a strap's via stack; failed with exit 1 on a copy of the shift currents with one Metal1 segment at 500 uA"
counters-r15,6b446d6,rtl,2,,,,,,,,,"make counter-clear-check: 15 of 15 cases, LOST not counted at W and W+1, ERRORS not counted at W; failed on an RTL copy in which the count wins and on one whose ERRORS clear is one edge late"
ci-r15,69a090b,ci,2-4,,,,,,,,,"make ci from a clean clone with an empty HOME: PASS in 988 s at low priority beside the release runs, with the compact level's flow to detailed placement, equivalence, early sign-off and floorplan check"
ci-r15-release,335eed8,ci,2-4,,,,,,,,,"make ci from a clean clone of the release commit with an empty HOME: PASS in 618 s at low priority beside the release runs; lock, design, bench, coverage and mutants passed"
release-1.5-stopped,69a090b,eco,2-4,,,0.819,0.000,0.0992,0,0,,"first pair of release runs, in clones outside the project's parent folder: pregel_tad SIGNOFF PASS with 29 checks and the lock check not applicable, since the sign-off found no locked files there; both stopped after 26 min and started again under /work"
release-1.5,335eed8,eco,2-4,,,0.568,0.000,0.0597,0,0,2277553,"two clean clones of 335eed8 under /work side by side: make signoff (143 min 52 s) SIGNOFF PASS for pregel_tad, pregel_tad_140, pregel_tad_t4 and pregel_tad_compact with every own check, and make release (143 min 53 s) PASS with nothing open for all four; the three release 1.4 levels' routed DEFs equal to release 1.4's; compact setup +0.568 ns, hold +0.0597 ns"
reference-1.5,335eed8,eco,2-4,,,,,,,,,"make handoff at every level in a clean clone of 335eed8, then make reference-1.5: the compact level's routed DEF (6adf25fa...) and the three of release 1.4 (equal to runs/reference-1.4), and 1,272 port arcs a level and mode"
eco2-facts,9e6070a,eco,2-4,,,,,,,,,"listing of the clear register on each release 1.5 DEF: one inverter beside it (pregel_tad, pregel_tad_t4, pregel_tad_compact) or an a21oi and two buffers within 25 um (pregel_tad_140); both changed nets on Metal2 and Metal3; the new path's worst setup at the slow corner +1.481, +0.507, +1.669, +1.710 ns, hold at the fast corner +0.973, +0.816, +0.933, +0.897 ns; no slew, capacitance or fanout violation"
lost-rule-r16,f04a0c3,model,2-4,,,,,,,,,"make lost-rule-check: no read of any committed case set changes between the model's, the patched and the frozen clear rule (the nearest loss to a LOST write is 9,155 edges away); the self-test reports its three changed cases and exits 1; 6 min 51 s"
lost-clear-r16,f04a0c3,rtl,2-4,,,,,,,,,"LOST clear cases, 12 a set: 12 of 12 on the patched RTL at every level; the three W+1 LOST cases fail on the frozen RTL and on the four release 1.5 netlists; 12 of 12 on the eco2 netlists of pregel_tad, pregel_tad_140 and pregel_tad_t4"
counters-r16,f04a0c3,rtl,2,,,,,,,,,"counter clear bench patched: 22 of 22 on the patched copy, 2 of 22 fail on the frozen RTL (LOST W+1, both fields); the frozen bench 15 of 15 on the frozen RTL"
eco2-r1,9e6070a,eco2,2-4,,,,,,,0,,"eco2 at every level: two nets routed with every other wire held, 0 router violations, DRC and antenna checks clean, the DEF differs from release 1.5's in those two nets alone, no spare cell used"
signoff-eco2-r16,9e6070a,eco2,2-4,,,0.257,0.000,0.0597,,0,,"signoff run --record of the four eco2 configurations: SIGNOFF PASS, 30 checks at each; cells added, removed, moved and resized 0 and nets rerouted 2 at every level; setup and hold as at release 1.5 (+0.819/+0.0992, +0.257/+0.1003, +0.411/+0.0967, +0.568/+0.0597 ns); 896, 910, 990 and 856 s"
antenna-eco2,013c85f,eco2,2-4,,,,,,,0,,"make eco2-antenna (the kit's antenna deck in its stricter form) on the eco2 GDS of pregel_tad, pregel_tad_140, pregel_tad_t4 and pregel_tad_compact: 0 markers in 31 rules at each; 32 min, 32 min, 21 min and 18 min at low priority beside the release runs"
extra-rules-eco2,013c85f,eco2,2-4,,,,,,,0,,"make eco2-extra-rules (the kit's extra DRC rules, run alone from a copy of each eco2 configuration): passed (3 of 3 items) at all four levels; 49 min, 52 min, 49 min and 41 min at low priority beside the release runs"
ci-r16,013c85f,ci,2-4,,,,,,,,,"make ci from clean clones of the release commit with an empty HOME: PASS in 1,813 s and 1,283 s at low priority beside the release runs; the patched benches, the LOST clear cases on the patched RTL of every level and each eco2 configuration's design and bench added about 2 minutes"
release-1.6,013c85f,eco2,2-4,,,0.257,0.000,0.0597,,0,,"two clean clones of 013c85f under /work side by side: make signoff (204 min 35 s) SIGNOFF PASS of the eco2 configuration of pregel_tad, pregel_tad_140, pregel_tad_t4 and pregel_tad_compact (31 checks each) with every own check, the counter clear bench frozen and patched and every case set generated again with the patched model; make release (203 min 44 s) the same with the release bars; every release 1.5 DEF rebuilt equal to release 1.5's (and 1.4's), every eco2 DEF the same in both clones"
netlists-9bit-r17,5630ab5,synth,2-4,,,,,,,,,"make synth at each 9-bit level with WEDGE_BITS in the packages: NETLIST EQUAL to release 1.5's at all four (68a11059 pregel_tad and pregel_tad_compact, 285fb2d9 pregel_tad_140, 76499f70 pregel_tad_t4); the checker seen to fail on a changed comparison in pt_touchdown"
copy-9bit-r17,b416d46,equivalence,2,,,,,,,,,"make w1024-copy-equivalence: pregel_tad's patched synthesis equal to release 1.6's by sha256 (4aca30fb), the derivative's copy at 9 bits EQUIVALENT to it; with pregel_tad_t4's package in its place the checker finds a difference (reg_rdata[2]) and the target fails"
synth-w1024,5630ab5,synth,2,34193,,,,,,,2101167,"first synthesis of pregel_tad_w1024 from its copy: +3,682 cells on pregel_tad (wedge controller +2,917, baseline +612); core 2,438.40 x 1,625.40 um at 53.0% and 1.50, die 4,051,904 um2"
w1024-r0-dplace,f2f7413,dplace,2,40315,56.9,-0.028,-0.087,,,,,"ideal clocks: 6 memory read endpoints fail by up to 0.024 ns with no memory lead; floorplan check passed (24 spare clusters), pin order equal to release 1.0's with servo_wedge[9] after servo_wedge[8]"
w1024-r0-cts,f2f7413,cts,2,42054,57.4,0.606,0.000,0.100,,,,"no failing endpoint; lane +0.563 ns, evt_ready +0.615 ns; memory leads 1.363 to 1.387 ns slow and 0.569 to 0.580 ns fast inside 1.05 to 4.05 and 0.51 to 2.32 ns; read path +1.226 to +1.411 ns; clock to A_DOUT 7.664 to 7.693 ns against 8.083 ns"
w1024-r0-groute,f2f7413,groute,2,42379,57.6,0.682,0.000,0.094,1,,,"one Metal2 gcell edge over by one track beside u_mem_hvar1's halo; usage 23.1% Metal2, 28.1% Metal3; reproduced byte for byte from a clean clone of eafed11"
power-tree-w1024,f2f7413,cts,2,,,,,,,,,"make power-func on the tree stage, placement parasitics (estimates): 8.112 / 3.657 (45.1%) / 0.296 mW (3.7%), strobing 0.367 mW; macros 0.081 / 0.051 / 0.004 mW; history-valid vectors 0.0113 mW in search (0.14%)"
mutcov-w1024,8bcaff1,bench,2,,,,,,,,,"signoff --only bench,coverage,mutants on pregel_tad_w1024: PASS; lines 99.6%, branches 98.3%, mutants 29 of 30 and 20 of 20; survivor 28 (close_index[1] stuck at 0 in history word 0's harmonic decode) left for a better case"
rebuild-released-r17,eafed11,eco2,2-4,,,,,,,,,"clean clone: make eco2 and compare-layout-1.5/1.6 at every released level; every netlist release 1.5's, every patched netlist release 1.6's, every release 1.5 and eco2 DEF equal by sha256"
mutcov2-w1024,b3cbe85,bench,2,,,,,,,,,"signoff --only bench,coverage,mutants on pregel_tad_w1024 after the wedges case's falling pass over word 0: PASS; lines 99.6%, branches 98.3%, mutants 30 of 30 and 20 of 20; the same draw (RTL unchanged), survivor 28 now caught"
cases-w1024,b3cbe85,bench,2,,,,,,,,,"the derivative's twelve cases at 10 bits (490,608 of 500,000 cycles) and strobing; all twelve pass on its RTL in 25 to 27 s; with servo_wedge[9] tied low, wedges and contact fail and the other ten pass"
ci-r17,b630b04,ci,2-4,,,,,,,,,"make ci through .ci/run from a clean clone with an empty HOME: PASS in 982 s, the four placed levels two at a time (the derivative's flow to detailed placement, equivalence, early sign-off and floorplan check among them), beside a mutant run of the derivative"
w1024-r1-groute,cd740eb,groute,2,43735,58.0,-0.710,,0.081,21846,,,"trial on a scratch copy of the flow: the 2,112 history-valid flops held in a region of the middle band (950-1,500 x 368-770 um); tree stage +1.052 ns, but global route overflowed (Metal2 7,262, Metal3 6,549 tracks; 7.7% of the die above 100%) with 6.51 m of wire; rejected, r0 kept"
ci-r17b,03ecc3c,ci,2-4,,,,,,,,,"make ci through .ci/run from a clean clone with an empty HOME, with nothing else running: PASS in 956 s"
w1024-droute,bc181e4,droute,2,,,0.693,0.000,0.095,,0,4051904,"detailed routing of the frozen placement with the 120 MHz level's settings: 548 router violations at the first pass, 0 after the fifth; 120 antenna nets took 135 jumpers and 1 diode, then 0; the Metal2 edge over by one track at global route routed clean"
w1024-eco,bc181e4,eco,2,,57.6,0.693,0.000,0.096,,0,4051904,"ECO stage on the final stage's extraction: 3 clock buffers sized up, 14 cells resized, 157 hold buffers under the 0.05 ns margin; 0 router violations, 0 antenna nets; leads 1.446-1.460 ns slow, 0.587-0.601 ns fast"
w1024-signoff,bc181e4,signoff,2,34187,57.6,0.694,0.000,0.0964,,0,4051904,"signoff run --record on the first routed layout, both modes: SIGNOFF PASS, 29 passed, 16 min; port-register skew clk 0.485 of 0.5 ns; die-area goal met"
w1024-power,cf6aa4b,power,2,,,,,,,,,"make power-check at the ECO stage, typical, extracted: search 8.593, track 3.946 (45.9%), unloaded 0.362 (4.2%), strobing 0.436, shift 24.034 mW; macros 0.081/0.051/0.004/0.704 mW; 125 C 7.305/3.313/0.328 mW; IR at shift 0.0224%/0.0231%; history-valid vectors 0.13% of search"
w1024-checks,cf6aa4b,checks,2,,,,,,,,,"own checks at the ECO stage: scan (8 chains, no macro clocked), reset (RTL and netlist), layout targets, memory clock (12 runs RTL and netlist), clock-pin slew 197.6/126.1/84.4 ps, current density 0.130 (Metal1), stricter antenna deck 0 markers, pin order with servo_wedge[9] equal, views within 7.6 ps of flat timing"
history-words,7954f63,bench,2,,,,,,,,,"history-word sweep: 133,105 cycles at 10 bits and 67,569 at 9 pass on the derivative's RTL and netlist and on release 1.6's RTL and netlist; 10 of 10 fault copies (bit 4 of words 1, 3, 15, 18, 31, both groups) and 6 of 6 at 9 bits fail; both wrong expectations fail at each width"
w1024-extra-rules,e10c3c3,drc,2,,,,,,,0,,"the kit's extra DRC rules on the derivative's GDS (make extra-rules, the sign-off's DRC with extra_rules on): PASS in 2,542 s; the stricter antenna deck (make antenna-analysis): 0 markers in 31 rules"
release-1.7-first,e10c3c3,release,2-4,,,,,,,,,"make signoff and make release from clean clones, three levels at a time each, beside CI and the extra-rules DRC: memory full at 13:11 (46.5 GB of 47) and pregel_tad's sign-off in make release killed for memory; stopped; the handoff rule's comparisons were found empty in these runs (fixed at 6c2e5cd)"
release-1.7-signoff,6c2e5cd,signoff,2-4,,,,,,,,,"make signoff from a clean clone, empty HOME, three levels at a time: SIGNOFF PASS at all five configurations (four eco2 and pregel_tad_w1024), every own check passing, every 9-bit netlist and release 1.5/1.6 DEF equal; 84 min 23 s"
release-1.7-release,6c2e5cd,release,2-4,,,,,,,,,"make release RELEASE_JOBS=2 from a clean clone, empty HOME, beside make signoff: release bars of all five passed, nothing open, the same figures and DEFs; 118 min 14 s; memory peaked at 28.6 GB"
ci-r17c,6c2e5cd,ci,2-4,,,,,,,,,"make ci through .ci/run from a clean clone with an empty HOME at nice 19 beside both release runs: PASS in 748 s"
ci-r17d,6c2e5cd,ci,2-4,,,,,,,,,"make ci through .ci/run from a clean clone with an empty HOME, with nothing else running: PASS in 675 s"
r18a-pt,9860eeb,signoff,2,30555,,0.806,0.000,0.1000,,0,2683371,"first layout of the wedge-rule mend: signoff run in both modes, 29 passed, record failed on figures recorded at release 1.5 and 1.7; own power check: heads unloaded 0.504 mW over its 0.50 mW ceiling (clk trunk 46 buffers, 0.300 mW)"
r18a-140,9860eeb,signoff,2,30893,,0.281,0.000,0.0183,,0,2683371,"first layout of the wedge-rule mend: signoff run in both modes, 29 passed, record failed on figures recorded at release 1.5 and 1.7"
r18a-t4,9860eeb,signoff,4,35337,,0.599,0.000,0.0832,,0,2834456,"first layout of the wedge-rule mend: signoff run in both modes, 29 passed, record failed on figures recorded at release 1.5 and 1.7"
r18a-compact,9860eeb,signoff,2,30555,,0.820,0.000,0.0971,,0,2277553,"first layout of the wedge-rule mend: signoff run in both modes, 29 passed, record failed on figures recorded at release 1.5 and 1.7"
r18a-w1024,9860eeb,signoff,2,34163,,0.742,0.000,0.0851,,0,4051904,"first layout of the wedge-rule mend: signoff run in both modes, 29 passed, record failed on figures recorded at release 1.5 and 1.7; own clock-slew check: 153.19 ps at typical at u_hstats.u_pipeline_gate.u_cell, 529 um from its buf_16"
r18b-pt,dea2d34,signoff,2,30574,59.3,0.605,0.000,0.0435,,0,2683371,"second layout, the edge register behind the unit gate and the ECO stage's clock repeaters: signoff run --record: SIGNOFF PASS, 29 passed; every own check passed"
r18b-140,dea2d34,signoff,2,30992,59.7,0.155,0.000,0.0529,,0,2683371,"second layout, the edge register behind the unit gate and the ECO stage's clock repeaters: signoff run --record: SIGNOFF PASS, 29 passed; every own check passed"
r18b-t4,dea2d34,signoff,4,35286,59.4,0.554,0.000,0.0895,,0,2834456,"second layout, the edge register behind the unit gate and the ECO stage's clock repeaters: signoff run --record: SIGNOFF PASS, 29 passed; every own check passed"
r18b-compact,dea2d34,signoff,2,30574,70.1,0.348,0.000,0.1030,,0,2277553,"second layout, the edge register behind the unit gate and the ECO stage's clock repeaters: signoff run --record: SIGNOFF PASS, 29 passed; own checks: make read-wires failed (u_mem_hvar0 48.5 um against 43.6 um), touchdown search 8.570 mW over the level's 8.556 mW bound"
r18b-w1024,dea2d34,signoff,2,34238,57.8,0.462,0.000,0.0326,,0,4051904,"second layout, the edge register behind the unit gate and the ECO stage's clock repeaters: signoff run --record: SIGNOFF PASS, 29 passed; every own check passed"
r18c-compact,893fe2f,signoff,2,30574,70.1,0.490,0.000,0.0857,,0,2277553,"third layout of the compact level, every other capture flop a row further out: signoff run --record: SIGNOFF PASS, 29 passed; every own check passed, read wires 34.6 to 49.1 um (no longer than release 1.4's); touchdown search 8.596 mW, 0.040 mW over the level's 8.556 mW bound (open)"
cases-r18,2280b26,bench,2-4,,,,,,,,,"make cases-check with the mended model: every committed set generated again byte for byte (cases 58 s, cases_140 57 s, cases_t4 81 s, cases_w1024 104 s); the locked bench passes 16 of 16 at all five levels on the mended RTL"
wedge-rules,9860eeb,bench,2-4,,,,,,,,,"the wedge-rule cases learn15 and track_hold: fail on the RTL of 8e66ebf at 9 and 10 bits, each for its own fault; pass on the mended RTL at all five levels (0.5 to 1.3 s); both fault copies fail at every level"
decks-r18,dea2d34,drc,2-4,,,,,,,0,,"the kit's extra DRC rules (make extra-rules) and the stricter antenna deck (make antenna-analysis) on every level's final GDS (893fe2f at the compact level): extra rules passed, 0 markers in 31 rules at every level; extra rules 2,101 s at t4 and 2,672 s at w1024, with other runs beside them"
release-1.8-release,74f95ad,release,2-4,,,,,,,,,"make release RELEASE_JOBS=3 from a clean clone, empty HOME: exit 0 in 6,176 s; SIGNOFF PASS with 30 passed at all five levels, every own check passing, every routed DEF equal to the working build's"
ci-r18,378974a,ci,2-4,,,,,,,,,"make ci through .ci/run from a clean clone with an empty HOME at nice 19 beside the release run: PASS in 925 s"
ci-r18b,35a35bb,ci,2-4,,,,,,,,,"make ci through .ci/run from a clean clone with an empty HOME, with nothing else running: PASS in 755 s"
