# the compact derivative: the 120 MHz level's RTL, constraints and flow on a die 15% smaller

# the released macro rows at the narrowest core that clears the keep-out, in um
set floorplan(core_size) {1868.64 1183.14}
set floorplan(utilization) 0.628
set floorplan(aspect) 1.58
# the east lower harmonic memory flush with the core's east edge
set floorplan(lower_gap) 299.68

set outline(start_utilization) {62.8 1.0}
set outline(aspect) {1.58 0.05}
set outline(placed_utilization) 71.0
set outline(spare_clusters) 21

set place(density) 0.70
# At this density the placer left some read-data capture flops over 100 um along the macro edge.
set place(capture_at_pins) 1

# The grid's row through the lower harmonic memories falls on both of them, so the mouth between them
# takes a cluster of its own at its middle.
set spares(added_sites) {{934.16 723.15}}

# The register-port crossing sits about 450 um from the reg_clk pin here, and a port wire of that length
# put the views' reg_clk arcs over 20 ps from flat timing.
set cts(buffered_clock_ports) {reg_clk}

set handoff(name) pregel_tad_compact
