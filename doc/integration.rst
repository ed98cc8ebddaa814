Integration notes
=================

Pregel-TAD is delivered as one hard block, ``pregel_tad``, for the
head-interface die. These notes give what the chip integrator needs beyond
the interface manual. The current delivery is release 1.1: the layout of
release 1.0 with the ECO eco1, which holds each memory's enable low while
``scan_en`` is high, and timing views of the shift mode beside the
functional ones. Its pins, pin order, outline, clock tree, placement and
the wires on TopMetal1 and TopMetal2 are those of release 1.0. Unless a row
says otherwise, every figure comes from the layout of commit bae22f2 (the
release 1.0 layout, run record "Release 1.0") or from its eco1 layout (run
records "ECO eco1: memories held off in scan shift" and "Release 1.1"); the
functional figures are the same on both.

Views
-----

``make handoff-eco1`` builds the views of release 1.1 into
``build/pregel_tad/eco1/handoff/`` from the eco1 database, each in a router
session of its own, with the GDS in ``eco1/route/`` and the power reports
in ``eco1/checks/``. ``make handoff`` builds release 1.0's in the same way
into ``build/pregel_tad/handoff/`` from the database of the ECO stage, with
the GDS in ``eco/`` and the power reports in ``checks/``, and without the
shift-mode Liberty. Paths below are those of release 1.0:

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
       (release 1.1 only)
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
The table gives the functional views of release 1.0. Those of release 1.1
differ from them by at most 0.1 ps, and its flat timing by at most 0.2 ps.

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
     - -1.306 / -1.301
     - 1.812 / 1.808
     -
     -
   * - slow
     - heater code
     -
     -
     - 3.764 / 3.758
     - 3.166 / 3.162
   * - slow
     - servo
     - -1.207 / -1.203
     - 1.726 / 1.722
     -
     -
   * - slow
     - event port
     - 0.041 / 0.046
     - 1.640 / 1.635
     - 3.673 / 3.667
     - 2.741 / 2.737
   * - slow
     - register port
     - 0.064 / 0.067
     - 0.161 / 0.158
     - 1.370 / 1.365
     - 1.018 / 1.015
   * - slow
     - scan, ``clk``
     - 0.122 / 0.126
     - 1.760 / 1.755
     - 4.873 / 4.864
     - 3.464 / 3.461
   * - slow
     - scan, ``reg_clk``
     - 0.090 / 0.093
     - 0.119 / 0.116
     - 1.796 / 1.793
     - 1.536 / 1.533
   * - typ
     - front-end samples
     - -0.788 / -0.785
     - 1.085 / 1.082
     -
     -
   * - typ
     - heater code
     -
     -
     - 2.292 / 2.287
     - 1.923 / 1.920
   * - typ
     - servo
     - -0.730 / -0.726
     - 1.054 / 1.051
     -
     -
   * - typ
     - event port
     - 0.042 / 0.046
     - 1.011 / 1.008
     - 2.219 / 2.215
     - 1.683 / 1.680
   * - typ
     - register port
     - 0.032 / 0.034
     - 0.094 / 0.091
     - 0.847 / 0.844
     - 0.633 / 0.631
   * - typ
     - scan, ``clk``
     - 0.032 / 0.036
     - 1.070 / 1.067
     - 2.922 / 2.918
     - 2.085 / 2.082
   * - typ
     - scan, ``reg_clk``
     - 0.034 / 0.037
     - 0.082 / 0.079
     - 1.081 / 1.078
     - 0.913 / 0.910
   * - fast
     - front-end samples
     - -0.493 / -0.491
     - 0.673 / 0.670
     -
     -
   * - fast
     - heater code
     -
     -
     - 1.447 / 1.444
     - 1.223 / 1.221
   * - fast
     - servo
     - -0.453 / -0.450
     - 0.671 / 0.669
     -
     -
   * - fast
     - event port
     - 0.035 / 0.038
     - 0.638 / 0.635
     - 1.385 / 1.381
     - 1.079 / 1.076
   * - fast
     - register port
     - 0.021 / 0.023
     - 0.063 / 0.061
     - 0.546 / 0.544
     - 0.414 / 0.412
   * - fast
     - scan, ``clk``
     - -0.020 / -0.017
     - 0.678 / 0.675
     - 1.808 / 1.805
     - 1.327 / 1.325
   * - fast
     - scan, ``reg_clk``
     - 0.020 / 0.022
     - 0.062 / 0.060
     - 0.677 / 0.675
     - 0.581 / 0.579

The largest difference is 9.7 ps (``scan_out[6]``, clock to output at the slow corner), against the limit of 20 ps. The views hold the block's 5% derates
in their setup and hold checks but not in their clock-to-output arcs, so the
top must derate the block's instance by 5% early and late, as its own
sign-off does, and add no check derate on it. ``scan_en`` and ``scan_mode``
have no arcs, since case analysis holds them, and the resets carry only the
setup arcs of their ``set_max_delay`` bound. ``evt_data[63]`` is tied low
and has no arc.

The shift-mode views of release 1.1 come from the shift constraints: both
clocks at 40 ns, the scan ports with a budget of 10 ns on the clock of their
chain, ``scan_en`` and ``scan_mode`` held at 1, and the other budgets,
loads, derates and exceptions of the functional mode. The functional inputs
keep their setup and hold arcs in shift, because the scan flops' library
states the checks on their data pins with no condition on the scan enable.
Their arcs equal those of the functional views to within 1 ps. The top reads
one mode's view of a corner in a session, never both. The largest
differences from flat timing of the shift mode on the eco1 layout, in ps:

.. list-table:: Shift-mode timing views against flat timing, largest difference by group (view minus flat)
   :header-rows: 1
   :widths: 34 22 22 22

   * - group
     - slow
     - typ
     - fast
   * - front-end samples
     - 4.7
     - 3.8
     - 2.8
   * - heater code
     - 5.9
     - 4.4
     - 3.9
   * - servo
     - 4.7
     - 3.9
     - 2.8
   * - event port
     - 5.9
     - 4.8
     - 3.7
   * - register port
     - 4.6
     - 3.4
     - 2.2
   * - scan, ``clk``
     - 9.6 (``scan_out[6]``)
     - 4.0
     - 3.0
   * - scan, ``reg_clk``
     - 3.7
     - 2.9
     - 2.0

Clocks
------

Both clock ports are inputs of the block's own trees. The memories' clock
branch leaves the ``clk`` pin ahead of the register tree, so that the six
SRAMs are clocked before the registers (the lead, in the specification's
SRAM timing section).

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
     - 2.110
     - 2.333
     - 2.553
   * - slow
     - ``reg_clk``
     - 79
     - 0.509
     - 0.537
     - 0.574
   * - typ
     - ``clk``
     - 139
     - 1.296
     - 1.431
     - 1.563
   * - typ
     - ``reg_clk``
     - 79
     - 0.319
     - 0.337
     - 0.357
   * - fast
     - ``clk``
     - 139
     - 0.827
     - 0.913
     - 0.994
   * - fast
     - ``reg_clk``
     - 79
     - 0.208
     - 0.222
     - 0.234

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

The block's own static IR drop, fed over every strap, is 0.042% of the
supply (0.51 mV) in touchdown search at the sign-off's workload power, and
0.020% (0.24 mV) in scan shift at 21.7 mW (release 1.1; 0.021% at 25.9 mW
in release 1.0), so nearly all of the 2.5% budget (about 2.46%, or 29.5 mV)
is left to the die's grid and bumps. The straps carry the block's whole
current, 10.0 mW in touchdown search and 21.7 mW in scan shift at 1.2 V.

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
access is brought to the pins. In release 1.1 each memory's enable is held
low while ``scan_en`` is high, so scan shift neither reads nor writes the
memories. In release 1.0 they take random accesses during shift, and their
contents are lost.

Fill
----

The block is filled with plain fill cells only, and draws no metal fill. The
die's metal fill must cover the block, and the kit's density rules were not
run on the block alone.

Power
-----

Power is taken at the typical corner on the final netlist with extracted
parasitics, from bench runs through the netlist (``make``, reports in
``checks/power/func.rpt`` and ``checks/shift/power.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - mode and run
     - cells
     - SRAMs
     - note
   * - touchdown search (``test=workload``)
     - 9.072 mW
     - 0.946 mW
     - reference
   * - track following, ``hdemod_en`` low (``test=track``)
     - 4.456 mW
     - 0.665 mW
     - 49.1% of search, target 55%
   * - heads unloaded (``test=unloaded``)
     - 0.861 mW
     - 0.002 mW
     - 9.5% of search, target 15%
   * - front end strobing, ``proc_en`` low (``tests/power/strobing``)
     - 0.937 mW
     - 0.002 mW
     - 10.3% of search
   * - scan shift at 25 MHz, ``scan_en`` and ``scan_mode`` high,
       release 1.1
     - 20.926 mW
     - 0.807 mW
     - over one chain load with full chains, the memories' enables held low
   * - the same, release 1.0
     - 20.927 mW
     - 4.938 mW
     - the memories accessed on about half of the shift cycles

The heads-unloaded figure holds for a front end that sends no samples, no
wedge strobes and no track changes, with the block configured and
``CONTROL`` at 0x3D (``proc_en`` and the record enables set, ``hdemod_en``
clear), ``evt_ready`` high and a register read every 1,500 cycles. When the
front end keeps strobing both streams at full rate and a wedge every 128
cycles with ``proc_en`` low, the block draws 0.076 mW more, mostly in the
pin registers of the capture unit, as measured by a bench run. The clock
tree is 0.67 mW of the heads-unloaded figure. During scan shift the SRAMs
of release 1.1 draw only what their clock pins and leakage take, so a
tester supply must allow for about 22 mW (26 mW for release 1.0, whose
enables come from scan flops in shift).

Not run
-------

- The kit's density rules, since the block draws no metal fill.
- An IR drop analysis fed from the die's bumps or pads: the drop above is
  fed over every TopMetal2 strap.
- Any check of the views at the top.
- Power at the slow or fast corner.
