# the clear register, found by the name of its output net
set eco2(register_net) u_regs.lost_clear

# Metal4 and above are held, since no wire of the two nets that change reaches them at any level
set eco2(route_layers) Metal2-Metal3
set eco2(held_layers) {Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}

# scan pins, and cells that only pass the scan path on
set eco2(scan_pins) {SCD}
set eco2(scan_buffers) {sg13g2_buf_* sg13g2_dlygate*}

# spare cells that the change uses, by level; none at any level, since the decode gate drives the moved loads
set eco2(spares_used) {}

set eco2(droute_iterations) 64
