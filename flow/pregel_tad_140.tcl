# the 140 MHz grade: the 120 MHz level's floorplan and flow, synthesized and laid out against 7.143 ns

set common(sdc) constraints/flow_140.sdc

set reports(sdc) constraints/func_140.sdc
set handoff(sdc) {func constraints/func_140.sdc shift constraints/shift.sdc}

# memory clock lead on extracted wires, 0.1 ns inside the window at 7.143 ns
set lead_window(slow) {1.05 2.86}
set lead_window(fast) {0.51 2.00}
