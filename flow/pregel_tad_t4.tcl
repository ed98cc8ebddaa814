# the four-template derivative: the 120 MHz level's constraints and flow on an outline of its own

# core of the derivative's RTL freeze, from its synthesis at 53% and 1.5:1, in um
set floorplan(core_size) {2034.24 1357.02}

# The memory lead is aimed as at 140 MHz, because the 120 MHz level's lead of 1.3 ns gave 0.44 ns at
# the fast corner, under this level's floor of 0.51 ns.
set cts(memory_lead) 1.5

# no port-arrival trim, which takes its time off the memory lead; a parent times this level anew
set eco(root_removal_limit) 0
set eco(port_delay_limit) 0

# memory clock lead on extracted wires, 0.1 ns inside the window at 8.333 ns
set lead_window(slow) {1.05 4.05}
set lead_window(fast) {0.51 2.00}
