Layout of release 1.4
=====================

Release 1.4 lays out all three levels on one RTL: ``pregel_tad`` and
``pregel_tad_140`` again, since the lane changes of the derivative's RTL
freeze (6b78bb3, 78c6a42, 755b937) are shared, and ``pregel_tad_t4`` for
the first time past the tree stage. Outlines, pins, pin order, modes,
clocks and port budgets are those of each level's freeze. This record
covers the clock tree's cell rules, the 140 MHz grade's trunk, the 120 MHz
level's memory lead and port-register clock, and the clock-pin slew that
the routed layouts showed. Power figures at the tree stage are typical,
over whole bench runs, standard cells only, on placement parasitics, and so
are estimates (``make power-func`` with the tree stage's netlist and DEF
and no SPEF, as in run record "Power of the filter lanes in track
following").

Tree cells
----------

The tree builder chose inverter pairs for some unit branches and buffers
for others. On the changed RTL the 140 MHz grade's tree stage had 778
``sg13g2_inv_2`` leaves while the other levels had none, and the
derivative's trunk held 25 cells at its freeze and 45 on the RTL of lane
change C, which differs from the freeze only in comments. Each rule below
was tried on all three levels from the same placed databases (tree stage,
mW, search / track / unloaded, and the cells of the ungated trunk):

.. list-table::
   :header-rows: 1

   * - tree
     - ``pregel_tad``
     - ``pregel_tad_140``
     - ``pregel_tad_t4``
   * - the builder's own choice (before)
     - 8.127 / 3.658 / 0.313, 34
     - 9.522 / 4.349 / 0.385, 36
     - 9.647 / 5.029 / 0.304, 25
   * - buffers only (``-no_inverters``)
     - 8.177 / 3.698 / 0.313, 34
     - 9.609 / 4.380 / 0.363, 34
     - 9.691 / 5.068 / 0.344, 40
   * - buffers only, leaves ``sg13g2_buf_2``
     - 8.296 / 3.815 / 0.395, 74
     - 9.801 / 4.543 / 0.532, 70
     - 9.890 / 5.256 / 0.455, 68
   * - inverters only
     - 8.364 / 3.997 / 0.673, 99
     - 9.469 / 4.358 / 0.463, 37
     - 9.648 / 5.159 / 0.650, 90
   * - buffers only, single-gate trunk buffers behind their gates (taken)
     - 8.174 / 3.692 / 0.299, 26
     - 9.576 / 4.348 / 0.340, 24
     - 9.661 / 5.045 / 0.316, 24

The trunk is what moves heads-unloaded power, and its size came from the
builder's balancing: a gated branch with a shallow tree below its gate gets
buffers above the gate to wait for the deep ones, and those sit on the
ungated trunk. Release 1.3's 140 MHz tree stage, rebuilt from 7713e14, had
29 trunk cells: eight register-root delay cells and 21 from the builder,
six of which led to one clock gate alone, with the 21 always-on registers
on three leaves of six to eight. On the changed RTL the same stage had 36:
seven root delay cells, two split buffers because the root had more than
eight loads, and 27 from the builder, nine of which led to one gate alone,
with the 21 always-on registers on six leaves of two to five, four levels
down. That is why the trunk grew and heads-unloaded power rose by
0.026 mW. The tree stage now moves a buffer that alone drives a clock gate
behind that gate (``flow/cts.tcl``), where it keeps the branch's delay but
toggles only while the unit is enabled. At the tree stage heads-unloaded
power then fell by 0.014 mW at 120 MHz and 0.045 mW at 140 MHz. A buffer
tree costs 0.047 to 0.054 mW more in touchdown search at the two-template
levels: at 140 MHz the builder's inverter leaves drew less (clock tree
1.113 against 1.049 mW), while at 120 MHz the clock tree is the same
(1.017 against 1.018 mW) and the rest moved with the repair. The
inverter-only tree took no register-root delay cell at 120 MHz and the
derivative (latency 2.32 ns against the 2.18 ns that the root aims at) and
grew their trunks to 90 and 99 cells. Leaves fixed at ``sg13g2_buf_2``
doubled every trunk. On the signed-off layouts the trunk holds 24 cells at
both two-template levels (0.200 and 0.215 mW, against 0.222 mW in release
1.2) and 34 cells (0.215 mW) at the derivative.

Port-register clock and memory lead at 120 MHz
----------------------------------------------

Up to release 1.3 the 120 MHz level kept the mean clock arrival at each
interface's port registers within 0.1 ns of release 1.0's, and from this
release its memory lead must also keep 0.1 ns inside its window (1.05 to
4.05 ns slow, 0.51 to 2.00 ns fast). The ECO stage took buffers off the
register root while the latest interface was late. Every register then
comes earlier, and the memory branch, which taps the pin ahead of that
root, loses the same time from its lead. These runs decided the fix (ECO
stage, slow corner, ns):

.. list-table::
   :header-rows: 1

   * - run
     - port registers against release 1.0 before the ECO (afe, heater, servo, evt)
     - after the ECO
     - memory lead, slow / fast
     - result
   * - 755b937, branch aimed at 1.3 ns, root trim
     - +0.343, +0.402, +0.139, -0.026
     - +0.048, +0.015, +0.059, -0.034
     - 0.864 to 0.875 / not reached
     - the ECO stage fails its window
   * - f3696d2, branch aimed at 1.5 ns, root trim
     - +0.193, +0.400, +0.192, -0.017
     - +0.005, +0.011, -0.009, -0.026
     - 1.016 to 1.047 / not reached
     - fails: four root buffers took 0.38 ns off a lead of 1.40 to 1.43 ns
   * - tree stage: leaf buffers above late port registers moved up their
       branch, 0.35 ns early; ECO adds buffers to early leaves
     - -0.142, -0.433, -0.638, +0.926
     - -0.001, -0.109, -0.327, +0.926
     - not taken
     - leaves moved onto the register root's delay chain pulled long wires
       that slowed the whole tree
   * - the same, each move within 150 um
     - +0.110, +0.403, -0.073, +0.161
     - +0.110, +0.403, -0.002, +0.161
     - not taken
     - the heater gate's branch had no level within reach
   * - small gates only, within reach
     - +0.068, -0.037, +0.198, -0.009
     - unchanged
     - 1.35 to 1.39 / 0.51 to 0.56
     - the servo gate had no net within reach
   * - gates, then leaves, 0.2 ns early (f3d9ff0)
     - -0.117, -0.105, -0.133, -0.148
     - -0.027, -0.031, +0.054, -0.011
     - 1.324 to 1.335 / 0.53 to 0.54
     - both met, before the clock-pin slew fix below
   * - the same with leaves at most 100 um across (the clock-pin slew fix
       below)
     - -0.366, -0.103, -0.343, -0.206
     - -0.044, +0.024, -0.032, -0.010
     - 1.351 to 1.362 / 0.537 to 0.555
     - met, with 60 buffers ahead of port registers; touchdown search
       8.956 mW at sign-off, 0.42 mW over release 1.2
   * - the same with leaves at most 200 um across
     - not reached
     - not reached
     - 0.503 to 0.504 fast at the final stage
     - fails at the final stage
   * - the same, with the register root also serving the lead
     - +0.157, -0.211, -0.294, -0.088
     - +0.157, -0.023, -0.071, -0.001
     - not taken
     - afe stays 0.157 ns late, over the 0.1 ns bound
   * - the same with moves within 250 um
     - -0.570, -0.331, -0.466, -0.064
     - -0.332, -0.050, -0.226, +0.023
     - not taken
     - the placement estimate misjudged the moved gates' new wires by up
       to 0.6 ns
   * - no adjustment; the register root also serves the lead (28150d0)
     - +0.167, +0.314, +0.189, -0.086
     - no change
     - 1.359 to 1.434 / 0.536 to 0.581
     - taken

Moving only the port registers' branches depends on the arrival that the
tree stage estimates for a long new clock wire to the die's edge, and
that estimate was off by 0.2 to 0.6 ns once routed, in either direction
from one layout to the next. The register-root trim is exact but takes its
time off the lead. The port registers' clock is therefore no longer
adjusted at any level, as at 140 MHz since release 1.3 and for the
derivative. The register root takes delay cells until the registers' mean
reaches 2.18 ns on placement parasitics and the memory lead reaches 1.4 ns,
and the tree and ECO stages report each interface against release 1.0.
``make compare-release-1.0`` reports the arrival with no limit at every
level, and the integration notes list the port arcs that moved.

Clock-pin slew
--------------

The first routed layouts with the new tree rules were read by the new
clock-pin slew check (``make clock-slew``), which reads every register,
clock gate and memory clock pin at each corner and mode. The derivative's
typical corner gave 243.1 ps, over the sign-off's 150 ps, on a
``sg13g2_buf_2`` leaf that drove two flops 325 um apart over 105 fF of
wire, and the 140 MHz grade 179.3 ps. The sign-off's own slew check covers
the registers alone: on the derivative's first routed layout two pin-gate
clock inputs were at 156.5 ps while it passed at 142.5 ps.

Sizing the leaves did not help. The tree stage's new pass, which sizes
every clock buffer up until its loads see at most 0.18 ns at the slow
corner on placement parasitics, and the ECO stage's, which does the same
at 0.2 ns on extraction, turned the worst leaf at 140 MHz into an
``sg13g2_buf_16`` and its far pins still saw 236 ps at typical: the leaf
held seven registers of one configuration word spread over 550 um, which
the units that read them had pulled apart. The tree builder clustered by
count alone. With sink clusters at most 100 um across every level read
121 to 124 ps at typical, but the 120 MHz trunk grew from 23 to 41 cells
and touchdown search at sign-off to 8.956 mW. At 200 um the tree stage
gave 8.178 mW against 8.451 mW at 100 um and 8.335 mW unbounded
(estimates), and the signed-off layouts read:

.. list-table:: Clock-pin slew, worst pin of registers, gates and memories, ps, both modes (``make clock-slew``)
   :header-rows: 1

   * - level
     - slow
     - typical
     - fast
   * - ``pregel_tad``
     - 197.8
     - 123.3
     - 77.4
   * - ``pregel_tad_140``
     - 193.0
     - 121.7
     - 79.3
   * - ``pregel_tad_t4``
     - 196.9
     - 123.0
     - 77.5

The check holds typical and fast to the sign-off's 150 ps and the slow
corner to 225 ps, 1.5 times that, as the specification relates the two
corners. It was seen to fail on a typical limit of 100 ps, on a missing
and a truncated report, and on parasitics of another layout.
