# the 140 MHz grade: the 120 MHz level's floorplan and flow, synthesized and laid out against 7.143 ns

set common(sdc) constraints/flow_140.sdc

# The memory window moves with the period (read-path setup 0.37 ns, input setup 3.06 ns at slow), and the
# lead is aimed higher than at 120 MHz to keep 0.1 ns inside the fast corner's hold bound.
set cts(memory_lead) 1.5

set reports(sdc) constraints/func_140.sdc

# memory clock lead on extracted wires, 0.1 ns inside the window at 7.143 ns
set lead_window(slow) {1.05 2.86}
set lead_window(fast) {0.51 2.00}
