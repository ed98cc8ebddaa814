# the four-template derivative: the 120 MHz level's constraints and flow on an outline of its own

# core of the derivative's RTL freeze, from its synthesis at 53% and 1.5:1, in um
set floorplan(core_size) {2034.24 1357.02}

# views in files and libraries of the level's own name, beside the two-template block's
set handoff(name) pregel_tad_t4
