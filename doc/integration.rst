Integration notes
=================

Pregel-TAD is delivered as one hard block, ``pregel_tad``, for the
head-interface die. These notes give what the chip integrator needs beyond
the interface manual. The current delivery is release 1.8. It holds five
levels of the same RTL top: the 120 MHz level ``pregel_tad``, the 140 MHz
grade ``pregel_tad_140``, the four-template derivative ``pregel_tad_t4``,
the compact level ``pregel_tad_compact``, the 120 MHz block on a die 15%
smaller, and the 1,024-wedge derivative ``pregel_tad_w1024``. Release 1.8
lays out every level again, and section "Release 1.8" gives what changed
for a parent and the figures of every level's new layout. The sections
from "Views" to "Power" describe the 120 MHz level as release 1.2 made it,
and the later sections what changed at each release since, each with the
figures of the layouts of its release.

Release 1.8
-----------

Release 1.8 changes two rules of the wedge controller at every level
(interface manual, sections "Register map", "Touchdown search" and
"Ordering cases"):

- A group arms after ``learn_revs`` whole revolutions for every setting
  from 0 to 15. At ``learn_revs`` = 15 a group arms at the sixteenth tick
  after its clear while ``STATUS`` still shows 15. Up to release 1.7 it
  never armed there, so no detection was made and a search waited.
- A ``servo_track_change`` pulse clears both groups once, at the first edge
  that captures it high, so a search in wait or dwell restarts once, with
  one event-4 record, however long the pulse. Up to release 1.7 every high
  cycle cleared and restarted.

Firmware that never sets ``learn_revs`` to 15 and drives one-cycle pulses
sees no change. The register map, records, port budgets and the ``LOST``
and ``ERRORS`` rules are release 1.7's.

Every level was laid out again from synthesis, because the mend adds three
flops. The outline, pins and pin order, keep-out, macro placement, supply
grid, layers and clock structure come from the same scripts as before, but
the netlist, placement, clock tree and routing are new. A parent replaces
every view of its level, runs DRC and LVS on the new layout, and times and
simulates the block again. ``make handoff LEVEL=...`` builds the views into
``build/LEVEL/handoff/`` with release 1.7's file and library names.

Figures of the new layouts (dea2d34, and 893fe2f for the compact level),
typical corner unless given, with sign-off extraction and each level's own
case set (run record "Release 1.8"):

.. list-table::
   :header-rows: 1
   :widths: 22 15 15 15 15 18

   * - item
     - ``pregel_tad``
     - ``_140``
     - ``_t4``
     - ``_compact``
     - ``_w1024``
   * - setup, slow; hold, fast (5% OCV, extracted)
     - +0.605; +0.043 ns
     - +0.155; +0.053 ns
     - +0.554; +0.090 ns
     - +0.490; +0.086 ns
     - +0.462; +0.033 ns
   * - port-register skew, slow
     - 0.336 ns
     - 0.388 ns
     - 0.259 ns
     - 0.210 ns
     - 0.287 ns
   * - memory lead, slow / fast
     - 1.45 to 1.47 / 0.59 to 0.60 ns
     - 1.29 to 1.55 / 0.53 to 0.63 ns
     - 1.32 to 1.35 / 0.51 to 0.54 ns
     - 1.42 to 1.44 / 0.57 to 0.59 ns
     - 1.49 to 1.51 / 0.62 to 0.63 ns
   * - touchdown search, cells / macros, typical
     - 8.687 / 0.067 mW
     - 10.146 / 0.077 mW
     - 10.113 / 0.067 mW
     - 8.596 / 0.067 mW
     - 8.738 / 0.081 mW
   * - track following, cells, typical
     - 4.033 mW (46.4%)
     - 4.749 mW (46.8%)
     - 5.342 mW (52.8%)
     - 4.017 mW (46.7%)
     - 4.013 mW (45.9%)
   * - heads unloaded, cells, typical
     - 0.395 mW (4.5%)
     - 0.466 mW (4.6%)
     - 0.427 mW (4.2%)
     - 0.462 mW (5.4%)
     - 0.414 mW (4.7%)
   * - strobing with ``proc_en`` low, cells, typical
     - 0.472 mW
     - 0.549 mW
     - 0.502 mW
     - 0.538 mW
     - 0.484 mW
   * - search / track / unloaded, cells, slow (125 C)
     - 7.371 / 3.379 / 0.351 mW
     - 8.598 / 3.972 / 0.410 mW
     - 8.557 / 4.471 / 0.383 mW
     - 7.303 / 3.370 / 0.408 mW
     - 7.427 / 3.371 / 0.372 mW
   * - scan shift at 25 MHz, cells / macros
     - 21.330 / 0.702 mW
     - 21.198 / 0.700 mW
     - 23.488 / 0.699 mW
     - 21.130 / 0.700 mW
     - 24.370 / 0.701 mW
   * - static IR drop, search / shift
     - 0.040% / 0.025%
     - 0.037% / 0.021%
     - 0.033% / 0.023%
     - 0.034% / 0.028%
     - 0.038% / 0.024%
   * - views against flat timing, worst port
     - 9.3 ps (``reg_rdata[7]``)
     - 10.4 ps (``reg_rdata[24]``)
     - 4.6 ps (``reg_ack``)
     - 2.0 ps (``evt_valid``)
     - 6.9 ps (``scan_out[7]``)
   * - mean clock arrival against release 1.0, slow (afe, heater, servo, evt)
     - -0.08, +0.26, +0.14, -0.08 ns
     - +0.02, +0.20, +0.01, -0.10 ns
     - +0.18, +0.29, +0.24, -0.05 ns
     - +0.14, +0.12, +0.15, -0.06 ns
     - +0.07, +0.12, +0.16, -0.15 ns

The compact level's touchdown search is 0.040 mW over its bound of
8.556 mW, release 1.4's at 120 MHz, and stays an open item of this
release.

What to time again
~~~~~~~~~~~~~~~~~~

Each level's port arcs were compared with its release 1.7 views in both
modes (``make compare-arcs-1.7``; reports in ``build/LEVEL/release-1.7/``).
Pins and arc kinds match at every level, and most values moved by more
than 20 ps, so a parent times every interface again:

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - level
     - ports moved, functional
     - ports moved, shift
     - largest move at the slow corner
   * - ``pregel_tad``
     - 207 of 212
     - 206 of 212
     - ``rst_n`` setup rise -0.769 ns
   * - ``pregel_tad_140``
     - 206 of 212
     - 207 of 212
     - ``reg_rdata[30]`` clock to output rise +0.822 ns
   * - ``pregel_tad_t4``
     - 156 of 212
     - 156 of 212
     - ``rst_n`` setup rise +0.900 ns
   * - ``pregel_tad_compact``
     - 207 of 212
     - 207 of 212
     - ``reg_rst_n`` setup rise -0.774 ns
   * - ``pregel_tad_w1024``
     - 211 of 213
     - 211 of 213
     - ``rst_n`` setup rise +1.254 ns

The 9-bit levels' release 1.7 views were those of release 1.6, whose arcs
equal release 1.5's in both modes, so ``runs/reference-1.5/`` stands for
them. The derivative's table comes from its views at 6c2e5cd
(``runs/reference-1.7/``).

Views
-----

``make handoff`` builds the views into ``build/pregel_tad/handoff/`` from
the database of the ECO stage, each in a router session of its own, with
the GDS in ``eco/`` and the power reports in ``checks/``. It then compares
the build with release 1.0 (``make compare-release-1.0``). Releases 1.0 and
1.1 are built from their release commits, as the README gives. The views are:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - view
     - how it is made
   * - ``eco/pregel_tad.gds``
     - the routed DEF merged with the cells' and memories' layouts by
       KLayout
   * - ``handoff/pregel_tad.lef``
     - the router's abstract with its obstructions grown over the whole
       outline, then cut back on Metal1 to Metal3 around the keep-out
   * - ``handoff/pregel_tad_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``write_timing_model`` at 1.08 V 125 C, 1.20 V 25 C and 1.32 V
       -40 C, one session a corner with that corner's libraries and SPEF
       only, from the functional constraints without ``set_driving_cell``
   * - ``handoff/pregel_tad_shift_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the same, from the shift mode's constraints, each library named
       after its file (``pregel_tad_shift_slow``)
   * - ``handoff/pregel_tad.v``
     - the final netlist, fill cells left out
   * - ``handoff/slow.spef``, ``typ.spef``, ``fast.spef``
     - OpenROAD's extraction of the final DEF with the kit's rules, the
       capacitance scaled by 1.12 (slow), 1.0 and 0.88 (fast), as the
       sign-off extracts
   * - ``handoff/pregel_tad_func.sdc``, ``pregel_tad_shift.sdc``
     - each mode's constraints read after the clock tree and written back,
       so that every port delay names the register at the mean clock
       arrival as its reference pin
   * - ``handoff/pregel_tad_pins.csv``
     - pin order by edge, as the flow placed the pins
   * - ``checks/power/func.rpt``, ``checks/shift/power.rpt``,
       ``checks/shift/ir.rpt``
     - power of each mode and the static IR drop of scan shift

Each timing view is read back into the timer as a black box and compared
with flat timing of its mode and corner, by port group
(``handoff/timing/views.rpt``, and ``views_shift.rpt`` for the shift mode).
A port figure that differs by more than 20 ps fails the build of the views.
The table gives the functional views of release 1.2.

.. list-table:: Timing views against flat timing, ns from the clock edge at the port (view / flat)
   :header-rows: 1
   :widths: 10 22 17 17 17 17

   * - corner
     - group
     - input setup
     - input hold
     - clock to output, max
     - clock to output, min
   * - slow
     - front-end samples
     - -0.707 / -0.706
     - 1.530 / 1.529
     -
     -
   * - slow
     - heater code
     -
     -
     - 3.762 / 3.760
     - 3.134 / 3.132
   * - slow
     - servo
     - -0.843 / -0.842
     - 1.477 / 1.476
     -
     -
   * - slow
     - event port
     - 0.359 / 0.360
     - 1.256 / 1.255
     - 3.686 / 3.683
     - 2.679 / 2.678
   * - slow
     - register port
     - 0.144 / 0.148
     - 0.205 / 0.201
     - 1.376 / 1.371
     - 1.045 / 1.042
   * - slow
     - scan, ``clk``
     - -0.258 / -0.257
     - 1.383 / 1.382
     - 4.694 / 4.692
     - 3.253 / 3.252
   * - slow
     - scan, ``reg_clk``
     - 0.172 / 0.175
     - 0.061 / 0.058
     - 1.741 / 1.737
     - 1.505 / 1.502
   * - typ
     - front-end samples
     - -0.441 / -0.440
     - 0.940 / 0.939
     -
     -
   * - typ
     - heater code
     -
     -
     - 2.299 / 2.298
     - 1.909 / 1.909
   * - typ
     - servo
     - -0.526 / -0.525
     - 0.917 / 0.916
     -
     -
   * - typ
     - event port
     - 0.212 / 0.213
     - 0.805 / 0.804
     - 2.267 / 2.266
     - 1.686 / 1.685
   * - typ
     - register port
     - 0.076 / 0.079
     - 0.130 / 0.126
     - 0.849 / 0.844
     - 0.654 / 0.651
   * - typ
     - scan, ``clk``
     - -0.149 / -0.148
     - 0.861 / 0.860
     - 2.853 / 2.852
     - 1.973 / 1.972
   * - typ
     - scan, ``reg_clk``
     - 0.077 / 0.080
     - 0.056 / 0.053
     - 1.065 / 1.062
     - 0.914 / 0.911
   * - fast
     - front-end samples
     - -0.281 / -0.281
     - 0.601 / 0.600
     -
     -
   * - fast
     - heater code
     -
     -
     - 1.465 / 1.464
     - 1.226 / 1.226
   * - fast
     - servo
     - -0.311 / -0.310
     - 0.598 / 0.597
     -
     -
   * - fast
     - event port
     - 0.113 / 0.113
     - 0.556 / 0.555
     - 1.465 / 1.464
     - 1.124 / 1.123
   * - fast
     - register port
     - 0.036 / 0.038
     - 0.093 / 0.091
     - 0.550 / 0.547
     - 0.431 / 0.429
   * - fast
     - scan, ``clk``
     - -0.072 / -0.071
     - 0.566 / 0.565
     - 1.799 / 1.798
     - 1.266 / 1.266
   * - fast
     - scan, ``reg_clk``
     - 0.041 / 0.043
     - 0.052 / 0.050
     - 0.678 / 0.675
     - 0.591 / 0.589

The largest difference is 5.4 ps (``reg_rdata[9]``, clock to output at the
slow corner), against the limit of 20 ps (9.7 ps in release 1.0). The
views hold the block's 5% derates
in their setup and hold checks but not in their clock-to-output arcs, so the
top must derate the block's instance by 5% early and late, as its own
sign-off does, and add no check derate on it. ``scan_en`` and ``scan_mode``
have no arcs, since case analysis holds them, and the resets carry only the
setup arcs of their ``set_max_delay`` bound. ``evt_data[63]`` is tied low
and has no arc.

The shift-mode views come from the shift constraints: both
clocks at 40 ns, the scan ports with a budget of 10 ns on the clock of their
chain, ``scan_en`` and ``scan_mode`` held at 1, and the other budgets,
loads, derates and exceptions of the functional mode. The functional inputs
keep their setup and hold arcs in shift, because the scan flops' library
states the checks on their data pins with no condition on the scan enable.
Their arcs equal those of the functional views to within 1 ps. The top reads
one mode's view of a corner in a session, never both. The largest
differences from flat timing of the shift mode, in ps:

.. list-table:: Shift-mode timing views against flat timing, largest difference by group (view minus flat)
   :header-rows: 1
   :widths: 34 22 22 22

   * - group
     - slow
     - typ
     - fast
   * - front-end samples
     - 1.3
     - 1.1
     - 0.8
   * - heater code
     - 2.4
     - 1.7
     - 1.6
   * - servo
     - 1.3
     - 1.8
     - 0.8
   * - event port
     - 2.3
     - 1.9
     - 1.5
   * - register port
     - 5.4
     - 4.4
     - 3.0
   * - scan, ``clk``
     - 1.7
     - 1.1
     - 0.8
   * - scan, ``reg_clk``
     - 4.1
     - 3.4
     - 2.7

Clocks
------

Both clock ports are inputs of the block's own trees. The memories' clock
branch leaves the ``clk`` pin through the memory clock gate ahead of the
register tree, so that the six SRAMs are clocked before the registers (the
lead, in the specification's SRAM timing section).

.. list-table:: Clock insertion at the port registers, ns from the clock pin
   :header-rows: 1

   * - corner
     - clock
     - registers
     - earliest
     - mean
     - latest
   * - slow
     - ``clk``
     - 139
     - 1.838
     - 2.251
     - 2.528
   * - slow
     - ``reg_clk``
     - 79
     - 0.543
     - 0.596
     - 0.637
   * - typ
     - ``clk``
     - 139
     - 1.162
     - 1.408
     - 1.551
   * - typ
     - ``reg_clk``
     - 79
     - 0.338
     - 0.378
     - 0.402
   * - fast
     - ``clk``
     - 139
     - 0.773
     - 0.930
     - 1.038
   * - fast
     - ``reg_clk``
     - 79
     - 0.216
     - 0.251
     - 0.270

The ``clk`` rows count every register on a port path, the scan ports'
included, as the views' timing does. Their means were 2.333, 1.431 and
0.913 ns in release 1.0. The scan ports' registers are chain ends anywhere
in the block, so the comparison below takes the functional interfaces
apart.

Checking against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A parent that was timed with release 1.0's views reads these again with
release 1.2's (``make compare-release-1.0``, reports in
``build/pregel_tad/release-1.0/``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2 against release 1.0
     - bound
   * - mean clock arrival at each interface's port registers (afe,
       heater, servo, evt on ``clk``, reg on ``reg_clk``), each corner
     - -0.022 to +0.060 ns
     - within 0.1 ns
   * - every arc of the functional timing views, at the point of the
       delivered constraints
     - reported: up to 0.59 ns (``afe_ecs_valid`` setup), 0.47 ns
       (``servo_wedge[0]`` setup), 0.39 ns (``evt_data[58]`` clock to
       output), 0.15 ns (``reg_rdata[28]``), 0.14 ns (``heater_code[6]``)
       and 0.87 ns (``scan_in[3]`` setup), slow corner
     - none; the parent times its paths to the block again
   * - pins, their shapes, antenna areas and the pin order of the abstract
     - 214 pins and 212 rows of pin order equal; the antenna figures of
       78 pins follow the new wires, each pin keeping its diffusion area
     - equal, antenna figures reported

The arrival at the port registers by interface, in ns (release 1.0 /
release 1.2):

.. list-table::
   :header-rows: 1

   * - corner
     - afe
     - heater
     - servo
     - evt
     - reg
   * - slow
     - 2.333 / 2.335
     - 2.299 / 2.292
     - 2.246 / 2.232
     - 2.353 / 2.331
     - 0.537 / 0.596
   * - typ
     - 1.423 / 1.437
     - 1.414 / 1.419
     - 1.379 / 1.377
     - 1.443 / 1.470
     - 0.337 / 0.378
   * - fast
     - 0.899 / 0.926
     - 0.907 / 0.918
     - 0.879 / 0.889
     - 0.923 / 0.983
     - 0.222 / 0.251

The mean arrival holds, but the arcs of single ports moved by more than
0.1 ns, because they also carry the data paths between the pins and the
port registers, which the new placement moves. The parent must therefore
time its paths to the block again with release 1.2's views, and run its
antenna check again with release 1.2's abstract. The block still meets
every port budget of the sign-off. The parent must also take the
shift-mode views if it did not with release 1.1, and allow for the clock
skew inside the block, which grew to 0.535 ns (0.335 ns in release 1.0)
with the gated branches that now run from the root cluster to their units.
The spare cells add no port and no arc.

The port budgets count from the mean arrival at the port registers:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - budget
     - note
   * - ``clk``
     - 8.333 ns
     - south edge
   * - ``reg_clk``
     - 25 ns
     - asynchronous to ``clk``
   * - front-end samples in
     - 3.3 ns
     - input delay at most, hold 0 ns
   * - heater code out
     - 3.75 ns
     - output delay at most, hold 0 ns
   * - servo and ``evt_ready`` in, event port out
     - 4.5 ns
     - ``evt_ready`` is not registered at the pin
   * - register port
     - 12 ns
     - on ``reg_clk``
   * - scan ports
     - 2.0 ns
     - on the clock of their chain

Resets
------

``rst_n`` and ``reg_rst_n`` assert asynchronously and are released through
two-flop synchronizers. Each must be asserted for at least 100 ns. ``rst_n``
resets the ``clk`` domain and the handshake of the register port.
``reg_rst_n`` alone resets only the ``reg_clk`` side of the handshake: the
``clk`` domain keeps its registers and memories, and a write that reached the
``clk`` side is performed once, whole, or not at all. The interface manual
gives the full behaviour.

Scan
----

The block holds eight scan chains. Scan shift runs at 25 MHz on both
clock ports with ``scan_mode`` and ``scan_en`` high. ``scan_mode`` bypasses
the reset synchronizers, and ``scan_en`` opens every clock gate and selects
the scan inputs. ``scan_en`` must be steady for at least one test clock
around every capture pulse, because its transition is timed in neither
mode.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0
     - ``clk``
     - 933
   * - 1 to 6
     - ``clk``
     - 934
   * - 7
     - ``reg_clk``
     - 84

``make own-checks`` flushes every chain through the final netlist. No test
patterns are delivered.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``. Their pins are the
horizontal TopMetal2 straps, 6 um wide, that run across the whole width of
the block: 16 ``VDD`` straps from y = 68.34 um and 17 ``VSS`` straps from
y = 28.34 um, each net at an 80 um pitch, so that the straps alternate every
40 um. The die's grid must connect to every strap, and TopMetal2 is left to
die power above the block. Below them, TopMetal1 straps, Metal5 stripes over
each SRAM and the Metal1 rails carry the current.

The block's own static IR drop, fed over every strap, is 0.033% of the
supply (0.40 mV) in touchdown search at the sign-off's workload power, and
0.022% (0.27 mV) in scan shift at 21.4 mW (0.042% and 0.021% in release
1.0), so nearly all of the 2.5% budget (about 2.47%) is left to the die's
grid and bumps. The straps carry the block's whole current, 8.6 mW in
touchdown search and 21.4 mW in scan shift at 1.2 V.

Keep-out and abstract
---------------------

The northeast corner of 250 x 250 um holds no cells, no rows and no wires on
Metal1 to Metal3, for the die's heater-supply clamps. The abstract leaves
Metal1 to Metal3 open over that corner, with no obstruction and no pin
shape there, and obstructs the rest of the outline on every layer. The
layout check of ``make own-checks`` reads the abstract and fails if the
corner is closed. The front-end, heater, ``clk`` and ``rst_n`` pins are on
the south edge; the servo, event, register and scan pins are on the west
edge.

Antennas at the edge
--------------------

Every input pin's net carries an ``sg13g2_antennanp`` beside the pin's
buffer, so each input pin states 2.0 um2 of diffusion area beside its gate
area in the abstract, and its gate is protected whatever the die routes to
it. Outputs are driven by buffers beside their pins and need nothing from the
die. The block's own wires pass the sign-off's antenna check. The kit's
antenna deck in its stricter form, which gives no credit for a diode joined
only on a higher layer, was run on the final GDS of both releases (``make
antenna-analysis``): no marker in any of its 31 rules (11 minutes). That
run is an analysis beside the sign-off's check, not a part of ``make
signoff``.

Memories
--------

The six SRAMs (``RM_IHPSG13_1P_512x64_c2_bm_bist`` and
``RM_IHPSG13_1P_512x32_c2_bm_bist``) are reached only through the register
port's memory window (``MEM_ADDR``, ``MEM_WDATA_LO``, ``MEM_WDATA_HI``).
Their BIST ports are tied off inside the block, with ``A_BIST_EN`` low, and
``A_DLY`` is tied high as the memories' datasheet asks. No memory test
access is brought to the pins. Each memory's enable is held low while
``scan_en`` is high, and the memories take their clock from one gate that
opens only on the edges at which a memory is enabled, with its test input
tied low, so scan shift neither clocks, reads nor writes them and their
contents survive it. In release 1.0 they took random accesses during
shift, and release 1.1 clocked them on every shift edge with the enables
low.

Spare cells
-----------

22 clusters of spare cells stand over the core for metal-only ECOs. Each
holds two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two ``sg13g2_inv_1``,
one ``sg13g2_mux2_1``, one ``sg13g2_buf_1`` and one ``sg13g2_dfrbp_1``,
named ``spare_NN_KIND_I``, with their inputs on three ``sg13g2_tielo``
(``spare_NN_tie_I``, nets ``spare_NN_low_I``). The flop's clock, data and
reset are tied low too, so it is held in reset, and an ECO that uses it
moves all three. Outputs are left open. The site of each cluster, in um
from the die's lower left corner, is:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 42

   * - cluster
     - x
     - y
     - where
   * - 0
     - 504.96
     - 121.28
     - gap between the south memories
   * - 1
     - 834.88
     - 121.28
     - gap between the south memories
   * - 2
     - 1164.80
     - 121.28
     - gap between the south memories
   * - 3
     - 175.04
     - 341.14
     - middle of the core
   * - 4
     - 504.96
     - 341.14
     - middle of the core
   * - 5
     - 834.88
     - 341.14
     - middle of the core
   * - 6
     - 1164.80
     - 341.14
     - middle of the core
   * - 7
     - 1494.72
     - 341.14
     - middle of the core
   * - 8
     - 1824.64
     - 341.14
     - middle of the core
   * - 9
     - 175.04
     - 561.01
     - middle of the core
   * - 10
     - 504.96
     - 561.01
     - middle of the core
   * - 11
     - 834.88
     - 561.01
     - middle of the core
   * - 12
     - 1164.80
     - 561.01
     - middle of the core
   * - 13
     - 1494.72
     - 561.01
     - middle of the core
   * - 14
     - 1824.64
     - 561.01
     - middle of the core
   * - 15
     - 1824.64
     - 780.88
     - east of the harmonic memories
   * - 16
     - 175.04
     - 1052.01
     - statistics channel
   * - 17
     - 504.96
     - 1052.01
     - statistics channel
   * - 18
     - 834.88
     - 1052.01
     - statistics channel
   * - 19
     - 1164.80
     - 1052.01
     - statistics channel
   * - 20
     - 1494.72
     - 1052.01
     - statistics channel
   * - 21
     - 1824.64
     - 1000.75
     - east of the harmonic memories, below the keep-out

The cells of a cluster lie within about 30 um of its site
(``spares/spares.rpt`` lists each cell with its place).

Fill
----

The block is filled with plain fill cells only, and draws no metal fill. The
die's metal fill must cover the block, and the kit's density rules were not
run on the block alone.

Power
-----

Power is taken at the typical corner on the final netlist with extracted
parasitics, from bench runs through the netlist (``make``, reports in
``checks/power/func.rpt`` and ``checks/shift/power.rpt``, which also give
power by module, by clock branch and by memory pin group):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - mode and run
     - cells
     - SRAMs
     - note
   * - touchdown search (``test=workload``)
     - 8.538 mW
     - 0.067 mW
     - reference; 9.072 and 0.946 mW in release 1.0
   * - track following, ``hdemod_en`` low (``test=track``)
     - 4.039 mW
     - 0.042 mW
     - 47.3% of search; 4.456 and 0.665 mW in release 1.0
   * - heads unloaded (``test=unloaded``)
     - 0.436 mW
     - 0.002 mW
     - 5.1% of search; 0.861 mW in release 1.0
   * - front end strobing, ``proc_en`` low (``tests/power/strobing``)
     - 0.519 mW
     - 0.002 mW
     - 6.1% of search
   * - scan shift at 25 MHz, ``scan_en`` and ``scan_mode`` high
     - 20.710 mW
     - 0.701 mW
     - over one chain load with full chains; no clock edge at the SRAMs

The heads-unloaded figure holds for a front end that sends no samples, no
wedge strobes and no track changes, with the block configured and
``CONTROL`` at 0x3D (``proc_en`` and the record enables set, ``hdemod_en``
clear), ``evt_ready`` high and a register read every 1,500 cycles. When the
front end keeps strobing both streams at full rate and a wedge every 128
cycles with ``proc_en`` low, the block draws 0.083 mW more, mostly in the
pin registers of the capture unit, as measured by a bench run. The clock
network is 0.300 mW of the heads-unloaded figure. During scan shift the
SRAMs draw 0.694 mW through their write-data pins, which follow scan flops
and which the SRAMs' Liberty charges with the memory disabled, so a tester
supply must allow for about 22 mW.

At the slow corner (1.08 V, 125 C) the same runs draw 7.260, 3.390, 0.386
and 17.536 mW in the standard cells and 0.070, 0.050, 0.014 and 0.521 mW in
the SRAMs (touchdown search, track following, heads unloaded, scan shift),
taken at release 1.3 on release 1.2's layout. These figures carry no
target. The heads-unloaded figure is lower than at the typical corner,
because the lower supply takes more switching power off than the higher
leakage adds.

Release 1.4
-----------

Release 1.4 holds the three levels on one RTL. ``make handoff LEVEL=...``
builds each level's views into ``build/LEVEL/handoff/``. The two-template
levels keep release 1.3's file and library names. The derivative's files
and libraries carry its own name, so that its views stand beside a
two-template level's in one library:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - view
     - ``pregel_tad``, ``pregel_tad_140``
     - ``pregel_tad_t4``
   * - layout
     - ``pregel_tad.gds``
     - ``pregel_tad_t4.gds``
   * - abstract
     - ``pregel_tad.lef``
     - ``pregel_tad_t4.lef``
   * - timing, functional mode
     - ``pregel_tad_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``pregel_tad_t4_slow.lib``, ``_typ.lib``, ``_fast.lib``
   * - timing, shift mode
     - ``pregel_tad_shift_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``pregel_tad_t4_shift_slow.lib``, ``_typ.lib``, ``_fast.lib``
   * - netlist
     - ``pregel_tad.v``
     - ``pregel_tad_t4.v``
   * - parasitics
     - ``slow.spef``, ``typ.spef``, ``fast.spef``
     - ``pregel_tad_t4_slow.spef``, ``_typ.spef``, ``_fast.spef``
   * - constraints
     - ``pregel_tad_func.sdc``, ``pregel_tad_shift.sdc``
     - ``pregel_tad_t4_func.sdc``, ``pregel_tad_t4_shift.sdc``
   * - pin order
     - ``pregel_tad_pins.csv``
     - ``pregel_tad_t4_pins.csv``

Each Liberty library is named after its file (``pregel_tad_t4_slow`` and
so on), and every view of every level holds the one cell ``pregel_tad``,
which the build of the views checks. A netlist that instantiates
``pregel_tad`` binds to whichever library the tool reads, so a chip holds
either a two-template level or the derivative, never both. The 140 MHz
grade's views of release 1.3 were written from the 120 MHz functional
constraints: its ``pregel_tad_func.sdc`` gave ``clk`` at 8.333 ns with the
120 MHz crossing bounds. Release 1.4 writes each level's views from its
own constraints (``func_140.sdc`` at 140 MHz).

What a parent of a two-template level does again:

- Time every path to the block with the new views. The port registers'
  clock is no longer held to release 1.0's arrival (specification, section
  "Clock tree"), and the placement moved the data paths between pins and
  port registers. The tables below give the arrival and the ports whose
  arcs moved by more than 20 ps against release 1.3's views (release 1.2's
  at 120 MHz, which are the same).
- Balance the parent's clock to the new insertion.
- Run the antenna check again with the new abstract, whose antenna figures
  follow the new wires. Pins and pin order equal release 1.0's.

.. list-table:: Mean clock arrival at the port registers, ns from the clock pin, slow / typical / fast (``make compare-release-1.0``)
   :header-rows: 1

   * - interface
     - release 1.0 (and 1.2)
     - ``pregel_tad``, 1.4
     - ``pregel_tad_140``, 1.4
     - ``pregel_tad_t4``, 1.4
   * - front-end samples
     - 2.333 / 1.423 / 0.899
     - 2.500 / 1.563 / 1.021
     - 2.590 / 1.618 / 1.053
     - 2.171 / 1.345 / 0.881
   * - heater code
     - 2.299 / 1.414 / 0.907
     - 2.614 / 1.633 / 1.068
     - 2.630 / 1.645 / 1.075
     - 2.443 / 1.517 / 0.993
   * - servo
     - 2.246 / 1.379 / 0.880
     - 2.434 / 1.523 / 0.997
     - 2.593 / 1.620 / 1.056
     - 2.313 / 1.439 / 0.944
   * - event port
     - 2.353 / 1.443 / 0.923
     - 2.266 / 1.414 / 0.937
     - 2.383 / 1.478 / 0.965
     - 2.275 / 1.417 / 0.944
   * - register port (``reg_clk``)
     - 0.537 / 0.337 / 0.222
     - 0.531 / 0.334 / 0.221
     - 0.535 / 0.336 / 0.222
     - 0.539 / 0.339 / 0.225

``make compare-release-1.3`` lists every arc value that moved by more than
20 ps, with both figures (``build/LEVEL/release-1.3/arcs.rpt``). By port,
at any corner:

.. list-table:: Ports whose arcs moved by more than 20 ps against release 1.3's views
   :header-rows: 1
   :widths: 14 43 43

   * - interface
     - ``pregel_tad`` (largest change, slow)
     - ``pregel_tad_140`` (largest change, slow)
   * - front-end
     - all 24 (-0.523 ns, ``afe_ecs_valid`` setup)
     - 14 of 24: ``afe_ecs_data[1:6]``, ``afe_ecs_data[8:11]``, ``afe_rdr_data[2:3]``, both valid pins (+0.089 ns, ``afe_rdr_valid`` setup)
   * - heater
     - all 10 (+0.275 ns, ``heater_code[0]`` clock to output, min)
     - ``heater_code[1:7]``, ``heater_code[9]`` (-0.171 ns, ``heater_code[7]`` clock to output, max)
   * - servo
     - all 11 (-0.568 ns, ``servo_wedge[8]`` setup)
     - all 11 (+0.269 ns, ``servo_track_change`` setup)
   * - event port
     - all but ``evt_data[63]``, which is tied (+0.670 ns, ``evt_data[13]``
       clock to output, max)
     - all but ``evt_data[63]`` (+0.320 ns, ``evt_data[30]`` clock to output, min)
   * - register port
     - all but ``reg_rdata[5]``, ``reg_rdata[19]``, ``reg_wdata[19]``,
       ``reg_wdata[22:23]``, ``reg_wdata[27]``, ``reg_wdata[30:31]`` and
       ``reg_ack`` (-0.158 ns, ``reg_rdata[28]``)
     - all 79 (-0.709 ns, ``reg_rdata[28]`` clock to output, max)
   * - scan
     - ``scan_in[0:6]``, ``scan_out[0:7]`` (-0.950 ns, ``scan_in[1]``
       setup)
     - ``scan_in[0:7]``, ``scan_out[0:7]`` (+1.055 ns, ``scan_in[4]`` setup)
   * - clocks and resets
     - ``clk``, ``reg_clk`` (clock tree and minimum period arcs, +0.343 ns),
       ``rst_n``, ``reg_rst_n`` (-0.708 ns, setup)
     - ``clk``, ``reg_clk`` (+0.158 ns), ``rst_n``, ``reg_rst_n`` (+0.154 ns, setup)

.. list-table:: Release 1.4 at a glance, release run of commit b13b212
   :header-rows: 1

   * - figure
     - ``pregel_tad``
     - ``pregel_tad_140``
     - ``pregel_tad_t4``
   * - views against flat timing, both modes, three corners
     - 4.9 ps at most (``reg_ack``)
     - 5.4 ps at most (``reg_ack``)
     - 5.3 ps
   * - clock insertion at the port registers, ``clk``, slow (min / mean / max)
     - 2.106 / 2.353 / 2.801 ns
     - 2.146 / 2.452 / 2.868 ns
     - 2.036 / 2.280 / 2.575 ns
   * - memory clock lead, slow / fast
     - 1.36 to 1.43 / 0.54 to 0.58 ns
     - 1.53 to 1.54 / 0.62 to 0.63 ns
     - 1.49 to 1.53 / 0.61 to 0.63 ns
   * - memory clock to ``A_DOUT``, slow, against T - u
     - 6.806 against 8.083 ns
     - 6.808 against 6.893 ns
     - 6.753 to 6.800 ns
   * - static IR drop, touchdown search / scan shift
     - 0.043% / 0.028%
     - 0.041% / 0.022%
     - 0.031% / 0.022%

Power of each level, final netlist with sign-off extraction, each level's
own case set, standard cells / macros in mW (``checks/power/func.rpt``,
``checks/shift/power.rpt``, ``checks/power_slow/``):

.. list-table::
   :header-rows: 1

   * - run
     - ``pregel_tad``, typical
     - ``pregel_tad_140``, typical
     - ``pregel_tad_t4``, typical
     - ``pregel_tad_t4``, slow (125 C)
   * - touchdown search
     - 8.556 / 0.067
     - 10.093 / 0.077
     - 10.119 / 0.067
     - 8.565 / 0.070
   * - track following
     - 3.950 / 0.042 (46.2%)
     - 4.669 / 0.049 (46.3%)
     - 5.366 / 0.040 (53.0%)
     - 4.488 / 0.048 (52.4%)
   * - heads unloaded
     - 0.398 / 0.002 (4.6%)
     - 0.441 / 0.002 (4.4%)
     - 0.421 / 0.002 (4.2%)
     - 0.377 / 0.014 (4.4%)
   * - front end strobing, ``proc_en`` low
     - 0.476 / 0.002
     - 0.523 / 0.002
     - 0.487 / 0.002
     - 0.434 / 0.014
   * - scan shift at 25 MHz
     - 21.186 / 0.701
     - 21.104 / 0.700
     - 23.438 / 0.704
     - 19.809 / 0.524

The derivative's touchdown search programs and enables all four templates
(``tests/power_t4/search``). With the heads unloaded the derivative draws
within 0.023 mW of the 120 MHz level, since the filter bank is gated
off. A tester supply for scan shift must allow for about 25 mW at any
level.

The 140 MHz grade
-----------------

``pregel_tad_140`` is the same block laid out for a 7.143 ns ``clk``. It
has the pins, pin order, abstract pins, die, keep-out, macro places, modes,
clock names and port budgets of ``pregel_tad``, and the same behaviour at
its ports counted in ``clk`` cycles, so a parent swaps it in with its own
views. ``make handoff LEVEL=pregel_tad_140`` builds them into
``build/pregel_tad_140/`` under the same file names as the 120 MHz views
(``handoff/pregel_tad.lef``, ``handoff/pregel_tad_slow.lib`` and so on),
with the cell named ``pregel_tad`` in each. From release 1.4 the
constraints by mode are written from ``constraints/func_140.sdc`` and
``constraints/shift.sdc``.
The figures below come from the release run of commit 7713e14 (run
records "Release 1.3" and "Closure of the 140 MHz grade"), and section
"Release 1.4" gives the grade's figures of release 1.4.

What a parent must do differently:

- Clock ``clk`` at 7.143 ns. ``reg_clk`` and the scan shift clocks are
  unchanged, and the register-port crossing holds its request fields for
  the same number of ``reg_clk`` cycles.
- Time every path to the block again with the grade's own views. The
  shorter period takes 1.19 ns from the block's share at every ``clk``
  port, and the input and output delays are the same in ns.
- Balance the parent's clock to the grade's insertion. The grade has no
  port-arrival trim, so its port registers are clocked later than
  release 1.2's on the front-end, heater and servo interfaces.
- Run the antenna check again with the grade's abstract, whose antenna
  figures follow its own wires (86 pins differ from release 1.0's, each
  keeping its diffusion area).

.. list-table:: Mean clock arrival at the port registers, ns from the clock pin, slow / typical / fast
   :header-rows: 1

   * - interface
     - release 1.0
     - 140 MHz grade
   * - front-end samples
     - 2.333 / 1.423 / 0.899
     - 2.587 / 1.601 / 1.038
   * - heater code
     - 2.299 / 1.414 / 0.907
     - 2.661 / 1.646 / 1.068
   * - servo
     - 2.246 / 1.379 / 0.880
     - 2.624 / 1.613 / 1.039
   * - event port
     - 2.353 / 1.443 / 0.923
     - 2.334 / 1.459 / 0.965
   * - register port (``reg_clk``)
     - 0.537 / 0.337 / 0.222
     - 0.709 / 0.446 / 0.296

The views' arcs differ from release 1.0's by up to 0.54 ns on
``evt_ready`` setup, 0.69 ns on ``reg_rdata`` clock to output and 1.32 ns on
a scan input at the slow corner (``release-1.0/arcs.rpt``). The views agree
with flat timing of the grade within 17.1 ps in both modes
(``reg_ack`` clock to output, slow), against the 20 ps limit. The memory
lead is 1.58 to 1.61 ns (slow) and 0.64 to 0.65 ns (fast), and each
memory's clock to ``A_DOUT`` is at most 6.812 ns at the slow corner against
the 6.893 ns that the period leaves.

.. list-table:: Power at 140 MHz, final netlist with sign-off extraction, the grade's own case set
   :header-rows: 1

   * - run
     - cells, typical
     - macros, typical
     - cells, slow (125 C)
     - macros, slow
   * - touchdown search
     - 9.981 mW
     - 0.077 mW
     - 8.472 mW
     - 0.080 mW
   * - track following
     - 4.712 mW (47.2%)
     - 0.049 mW
     - 3.946 mW (46.6%)
     - 0.056 mW
   * - heads unloaded
     - 0.459 mW (4.6%)
     - 0.002 mW
     - 0.403 mW (4.8%)
     - 0.014 mW
   * - front end strobing, ``proc_en`` low
     - 0.540 mW
     - 0.002 mW
     - 0.473 mW
     - 0.014 mW
   * - scan shift at 25 MHz
     - 20.613 mW
     - 0.701 mW
     - 17.440 mW
     - 0.522 mW

The slow corner runs at 1.08 V, so its switching power is below the
typical corner's at 1.20 V, while its leakage is about five times higher
(0.051 mW against 0.011 mW with the heads unloaded, macros included).

The four-template derivative
----------------------------

``pregel_tad_t4`` is the block with four matched-filter templates, on a die
of 2,054.40 x 1,379.70 um. Its pins, pin order, port budgets, modes, clock
names, keep-out corner and supply straps follow the 120 MHz level, and its
pins are spread over the longer edges. The cell is ``pregel_tad`` in every
view of every level, and only the derivative's files and libraries carry
``pregel_tad_t4``, so the 140 MHz grade's views keep their names. A chip
therefore holds either the two-template block or the derivative, never
both. Its views, power by mode and clock figures are in section "Release
1.4". A parent times it with its own views, since its port registers'
clock and data paths differ from the two-template block's.

The compact level
-----------------

``pregel_tad_compact`` is the 120 MHz two-template block on a die of
1,888.80 x 1,205.82 um (2,277,553 um2, against 2,683,371 um2 for
``pregel_tad``). Its function, port budgets, modes, clock names, pin sides,
pin order along each edge, keep-out corner, layers and supply straps are
those of the 120 MHz level. The views carry the level's name in their file
and library names (``pregel_tad_compact.gds``, ``.lef``, ``.v``,
``pregel_tad_compact_slow.lib`` with library ``pregel_tad_compact_slow``,
``pregel_tad_compact_shift_slow.lib``, ``pregel_tad_compact_slow.spef``,
``pregel_tad_compact_func.sdc``, ``_shift.sdc`` and
``pregel_tad_compact_pins.csv``), and every view holds the cell
``pregel_tad``. A chip therefore holds one of the levels, never two.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - ``pregel_tad``
     - ``pregel_tad_compact``
   * - die
     - 1,999.68 x 1,341.90 um
     - 1,888.80 x 1,205.82 um
   * - core, inside margins of 10.08 and 11.34 um
     - 1,979.52 x 1,319.22 um
     - 1,868.64 x 1,183.14 um
   * - keep-out at the northeast corner
     - 250 x 250 um
     - 250 x 250 um
   * - south pins (front end, ``clk``, ``rst_n``, heater), x
     - 673.92 to 957.60 um, 8.1 um pitch
     - 618.72 to 902.40 um, 8.1 um pitch
   * - servo, event and register pins on the west edge, y
     - 225.96 to 751.38 um, 3.35 um pitch
     - 225.12 to 616.14 um, 2.49 um pitch
   * - scan pins on the west edge, y
     - 993.30 to 1,110.90 um
     - 857.22 to 974.82 um
   * - spare clusters
     - 22
     - 21

Pins keep release 1.0's order along each edge, on Metal2 (south) and
Metal3 (west), and ``pregel_tad_compact_pins.csv`` gives each pin's place.
The supply pins are horizontal TopMetal2 straps across the die at an 80 um
pitch, as at the 120 MHz level. The 21 spare clusters stand at these
sites, in um from the die's lower left corner:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - clusters
     - sites (x, y)
     - where
   * - 0, 1
     - (477.24, 109.94), (788.68, 109.94)
     - gap between the south memories
   * - 2 to 7
     - x 165.80, 477.24, 788.68, 1,100.12, 1,411.56, 1,723.00 at y 307.12
     - middle band
   * - 8 to 13
     - the same x at y 504.31
     - middle band
   * - 14 to 19
     - the same x at y 898.70
     - statistics channel
   * - 20
     - (944.24, 734.49)
     - between the lower harmonic memories

Power by mode at sign-off, typical corner with extracted parasitics and
at the slow corner (125 C), over the same bench runs as the 120 MHz
level, standard cells and macros apart (``make power-check
LEVEL=pregel_tad_compact`` in release 1.5's release run):

.. list-table::
   :header-rows: 1

   * - mode
     - cells, typical (mW)
     - macros, typical (mW)
     - cells, 125 C (mW)
     - ``pregel_tad`` cells, typical (mW)
   * - touchdown search
     - 8.547
     - 0.067
     - 7.253
     - 8.556
   * - track following
     - 3.958 (46.3%)
     - 0.042
     - 3.315
     - 3.950 (46.2%)
   * - heads unloaded
     - 0.421 (4.9%)
     - 0.002
     - 0.374
     - 0.398 (4.6%)
   * - strobing, ``proc_en`` low
     - 0.492
     - 0.002
     - 0.436
     - 0.476
   * - scan shift at 25 MHz
     - 21.004
     - 0.699
     - 17.744
     - 21.186

The static IR drop at the scan-shift power is 0.025%, fed over every
TopMetal2 strap.

What a parent of the compact level does again:

- Floorplan the block anew: the outline, the pins' places and the spare
  sites differ from the 120 MHz level's, though each edge holds the same
  pins in the same order.
- Time every path to the block with the compact level's views. At the
  slow corner the port registers' clock arrives -0.02, +0.09, +0.01 and
  -0.21 ns against release 1.0 (front end, heater, servo, event), and the
  register port's +0.20 ns, because ``reg_clk`` passes a buffer beside its
  pin before the crossing, which stands about 450 um from the pin
  (``make compare-release-1.0 LEVEL=pregel_tad_compact``).
- Route the supply to the 15 VDD and 15 VSS TopMetal2 straps of the
  shorter die (16 and 17 at the 120 MHz level).

The views agree with flat timing of the block within 2.5 ps at every port,
both modes and three corners.

Release 1.6
-----------

Release 1.6 changes one register behaviour at every level: a ``LOST`` write
clears both fields at the write's edge, with priority over a loss at that
edge, as an ``ERRORS`` write does (interface manual, register table and
section "Ordering cases"). A record lost one edge after the write is now
counted. A host still misses what is counted between its read of a counter
and its clearing write, 26 to 29 ``clk`` edges at 120 MHz and 31 or 32 at
140 MHz for a host at the testbench's pace (interface manual, section
"Event counters").

The change is a metal-only ECO of release 1.5's layout at each level. No
cell is added, removed, moved or resized, and the base layers, the fill,
the spare cells, the clock tree, the pins and the outline are release
1.5's. Two nets near ``u_regs.lost_clear`` change at each level, on Metal1
(landing pads of the new Via1 cuts), Via1, Metal2, Via2 and Metal3. A chip
whose base masks were made from release 1.5 takes release 1.6 with those
five masks of the block.

The views of release 1.6 were built by ``make eco2-handoff LEVEL=...``
into ``build/LEVEL/eco2/handoff/`` (at commit 6c2e5cd, where the ECO is
part of the build), with the same file and library names as release
1.5's:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - against release 1.5
   * - layout (GDS)
     - Metal1 to Metal3 of the two nets changed
   * - netlist
     - the loads of the clear register's output moved to the write decode;
       the same cells and ports; nets declared in another order
   * - parasitics (SPEF, per corner)
     - the two nets changed
   * - abstract (LEF)
     - the same pins and obstructions, with the supply pins listed first
   * - timing views, both modes, every corner
     - every port arc within 0.1 ps of release 1.5's (``make eco2-handoff``
       against ``runs/reference-1.5``)
   * - constraints of both modes, pin table
     - byte for byte release 1.5's

A parent that holds release 1.5 replaces the layout, netlist, parasitics
and abstract, runs its DRC and LVS again on the new layout, and runs any
simulation that reads ``LOST`` again on the new netlist. Its timing at the
block's ports needs no new run, since the timing views carry release 1.5's
arcs, but a flat timing run with the new parasitics sees the two changed
nets.

The 1,024-wedge derivative
--------------------------

``pregel_tad_w1024`` takes servo patterns of up to 1,024 wedges a
revolution. Its function is the other levels' with a 10-bit wedge index,
and it is delivered routed and signed off in both modes with views of its
own. This section gives the figures of its release 1.7 layout; those of
release 1.8 are in section "Release 1.8". A chip holds one level,
since every level's cell is ``pregel_tad``: a parent that moves to the
derivative replaces the block's views and the firmware that drives it.

``make handoff LEVEL=pregel_tad_w1024`` builds its views into
``build/pregel_tad_w1024/handoff/`` from the ECO stage's database, in the
same way and with the same checks as the 120 MHz level's, under the file
and library name ``pregel_tad_w1024`` with the cell ``pregel_tad``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - view
     - file
   * - layout
     - ``pregel_tad_w1024.gds``
   * - abstract, with the antenna areas and the open keep-out
     - ``pregel_tad_w1024.lef``
   * - timing, functional mode; shift mode
     - ``pregel_tad_w1024_slow.lib``, ``_typ.lib``, ``_fast.lib``;
       ``pregel_tad_w1024_shift_slow.lib``, ``_typ.lib``, ``_fast.lib``,
       each written in a session of its own corner
   * - netlist; parasitics by corner
     - ``pregel_tad_w1024.v``; ``pregel_tad_w1024_slow.spef``, ``_typ.spef``,
       ``_fast.spef``
   * - constraints by mode; pin order
     - ``pregel_tad_w1024_func.sdc``, ``pregel_tad_w1024_shift.sdc``;
       ``pregel_tad_w1024_pins.csv``

Each view was read back as a black box and timed against the flat routed
netlist, each corner and mode in a session of its own: every port figure
is within 7.6 ps of flat timing (limit 20 ps), the largest at ``reg_ack``
on ``reg_clk`` at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - ``pregel_tad_w1024``
   * - die, core
     - 2,458.56 x 1,648.08 um (4,051,904 um2), core 2,438.40 x 1,625.40 um
       at the 120 MHz level's margins; the keep-out at the northeast corner
       as at every level
   * - pins
     - 214 signal pins, one more than the 9-bit levels: ``servo_wedge[9]``
       on the west edge directly after ``servo_wedge[8]``, in release 1.0's
       order otherwise (``make compare-pins-1.0``); 159 west pins at a
       2.51 um pitch between the south and channel macro rows
   * - memories
     - five ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` and one
       ``RM_IHPSG13_1P_1024x32_c2_bm_bist`` (336.46 um tall), with the same
       tie-offs, window and scan behaviour as the 512-word ones
   * - clocks, modes, port budgets, layers, supply straps
     - those of ``pregel_tad``; ``servo_wedge[9]`` has the budget of the
       other ``servo_wedge`` bits
   * - ``evt_data[63]``
     - driven by a register (the record kind's top bit); the 9-bit levels
       tie it low

Firmware-visible changes at 10 bits (interface manual, section "The
1,024-wedge derivative"):

- ``WEDGES`` holds the wedge count less one in [9:0], reset 0x3FF (1,024
  wedges).
- ``STATUS`` holds the current index in [19:10] and the wedge-open flag in
  bit 20 instead of bit 19.
- ``td_m`` and ``td_n`` leave ``TD_RULE`` for the new register
  ``TD_WINDOW`` at 0x014 ([9:0] and [25:16], reset 0x0008_0004), written in
  one access.
- ``MEM_ADDR`` takes a 10-bit word in [9:0] with the memory in [14:12].
- Records carry the kind in [63:61] (3 bits), the revolution count in
  [60:57] and the wedge index in [56:47]; the anomaly's predicted index is
  10 bits wide.

Host software written for the 9-bit map must be changed for these. The
``LOST`` and ``ERRORS`` clears, the counters and the read-to-clear window
are release 1.6's.

Power by mode at sign-off, typical corner with extracted parasitics, the
derivative's bench on the routed netlist (run record "Routing and sign-off
of the 1,024-wedge derivative"):

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - run
     - cells, typical
     - macros, typical
     - cells, slow (125 C)
     - macros, slow
   * - touchdown search
     - 8.593 mW
     - 0.081 mW
     - 7.305 mW
     - 0.096 mW
   * - track following
     - 3.946 mW (45.9%)
     - 0.051 mW
     - 3.313 mW
     - 0.070 mW
   * - heads unloaded
     - 0.362 mW (4.2%)
     - 0.004 mW
     - 0.328 mW
     - 0.029 mW
   * - strobing, ``proc_en`` low
     - 0.436 mW
     - 0.004 mW
     - 0.391 mW
     - 0.029 mW
   * - scan shift at 25 MHz
     - 24.034 mW
     - 0.704 mW
     - 20.324 mW
     - 0.571 mW

Static IR drop over the TopMetal2 straps is 0.035% (VDD) and 0.039% (VSS)
in touchdown search and 0.022% and 0.023% at the shift power, against 2.5%.
Against ``pregel_tad``, search power rises by 0.04 mW and scan shift by
2.8 mW, the latter mostly in the 2,048 history-valid flops.

Moving from ``pregel_tad``
~~~~~~~~~~~~~~~~~~~~~~~~~~

At release 1.7 the derivative's port arcs were compared with
``pregel_tad``'s release 1.6 views in both modes (``make w1024-arcs`` at
6c2e5cd). The ports and arc kinds match, with ``servo_wedge[9]``
and ``evt_data[63]`` new. 202 of the 212 shared ports have at least one
value that moved by more than 20 ps, so a parent moving to the derivative
times every interface again:

.. list-table:: Ports with a value moved by more than 20 ps, functional mode, largest move at the slow corner
   :header-rows: 1
   :widths: 18 16 16 50

   * - interface
     - ports moved
     - values moved
     - largest move
   * - front end (``afe_*``)
     - 23 of 24
     - 146
     - ``afe_ecs_valid`` setup +0.222 ns
   * - heater (``heater_code``)
     - 10 of 10
     - 110
     - ``heater_code[2]`` clock to output -0.255 ns
   * - servo
     - 11 of 11
     - 102
     - ``servo_wedge[8]`` setup +0.352 ns
   * - event port
     - 60 of 66
     - 630
     - ``evt_data[61]`` clock to output (min) -0.433 ns
   * - register port
     - 78 of 79
     - 821
     - ``reg_rdata[20]`` clock to output +0.268 ns
   * - scan
     - 16 of 18
     - 187
     - ``scan_in[3]`` setup -1.158 ns
   * - clocks, resets
     - 4 of 4
     - 47
     - ``rst_n`` setup -0.588 ns

The moves come from the new placement and tree on a larger die: the mean
clock arrival at the front-end, heater and servo port registers is 0.24,
0.21 and 0.47 ns later than release 1.0's at the slow corner, and the
event port's 0.04 ns earlier (``make compare-arrival-1.0``).

Not run
-------

- The kit's density rules, since the block draws no metal fill.
- An IR drop analysis fed from the die's bumps or pads: the drop above is
  fed over every TopMetal2 strap.
- Any check of the views at the top.
- Power at the fast corner.
- The derivative's arcs against release 1.0's, since it has none.
