Closure of the 140 MHz grade
============================

The grade ``pregel_tad_140`` is the RTL top ``pregel_tad`` laid out against
a 7.143 ns ``clk`` on release 1.2's floorplan (core 1,979.52 x 1,319.22 um,
the same macro places, pins and keep-out), with scan, the clock gates,
5% OCV and 0.25 ns of setup uncertainty in. Synthesis reads
``constraints/flow_140.sdc``, and the flow takes release 1.2's settings
with the changes in ``flow/pregel_tad_140.tcl``. The runs below were made
on commits e6a5588 to aaa10a8 with ``make gds LEVEL=pregel_tad_140`` and
``make endpoint-classes LEVEL=pregel_tad_140 CLASS_STAGE=...``, 8 threads
for the stages and 4 for the class reports.

Failing endpoints by class
--------------------------

The class report times one stage's database at the slow corner and sorts
every endpoint with negative setup slack by its worst path. At the first
placement (``dplace``) the clocks are ideal and the wires estimated from
placement, before any repair. At the tree stage (``cts``) the clocks are
propagated through the built tree and the stage has repaired slew,
capacitance, setup and hold once. The ECO stage (``eco``) is the routed
layout with sign-off extraction.

.. list-table:: Failing setup endpoints, worst slack in ns (count)
   :header-rows: 1

   * - class
     - first placement
     - tree stage
     - routed (ECO)
   * - matched-filter products
     - none
     - none
     - none
   * - harmonic multipliers (``u_hdemod``)
     - -1.137 (9)
     - none
     - none
   * - statistics and threshold arithmetic
     - none
     - none
     - none
   * - memory read and write paths
     - -0.302 (352)
     - none
     - none
   * - ``evt_ready``
     - none
     - none (+0.326)
     - none (+0.471)
   * - other port paths
     - none
     - none
     - none
   * - gating checks of the cluster, pin and memory gates
     - none
     - none
     - none
   * - crossings and reset release
     - none
     - none
     - none
   * - other register paths
     - none
     - none
     - none
   * - total
     - 361
     - 0 (WNS +0.312)
     - 0 (WNS +0.397)

Two classes failed at the first placement, and both were fixed at their
cause by the flow's own steps, so no RTL change was needed.

The 352 memory endpoints are the capture flops of ``A_DOUT``. With ideal
clocks the read path sees no lead, and its 6.8 ns clock to ``A_DOUT`` plus
setup and wire miss a 7.143 ns period by up to 0.302 ns
(``u_mem_hmean0.u_macro/A_DOUT[41]``). The tree stage hangs the memories'
clock pins on the gated branch at the clock pin, 1.54 ns ahead of the
registers, and every read path then meets.

The nine harmonic endpoints are the NCO phase ``u_hdemod.angle[1..9]``,
from the slot counter ``u_hdemod.slot[0]``. Its decode drove its loads
through a ``nand2b_1`` (0.78 ns) and a ``nor2_1`` (1.48 ns) before any
buffering. The tree stage's repair sized and buffered that net, which is
synthesis structure and sizing, the first step of the plan's order.

The statistics paths, the matched-filter products, the port paths and the
gating checks met at every stage. The cluster of unit gates stays where
release 1.2 placed it, and no gate moved back to its loads.

Stage by stage
--------------

.. list-table:: Slow-corner setup and fast-corner hold in ns
   :header-rows: 1

   * - stage
     - 120 MHz (release 1.2) setup / hold
     - 140 MHz setup / hold
     - 140 MHz cells
   * - first placement, ideal clocks
     - +0.846 / -0.544
     - -1.584 / -0.538
     - 35,888
   * - tree stage
     - +1.100 / +0.100
     - +0.312 / +0.100
     - 37,519
   * - global route
     - +0.829 / +0.093
     - +0.385 / +0.097
     - 37,830
   * - ECO stage, extracted
     - +0.975 / +0.0995
     - +0.397 / +0.091
     -

The first-placement figures come from the stage's own report with the
platform's wire values (``dplace/figures.rpt``); the class report's wire
values follow the extraction rules and read -1.137 ns there. The global
route's last round left one gcell two tracks over on the vertical layers,
which detailed routing cleared (0 violations). Placed timing was within 5%
of the period before detailed routing, as the plan asks.

The ``evt_ready`` path
----------------------

``evt_ready`` has 7.143 - 4.5 - 0.25 = 2.39 ns from its pin, counted from
the mean clock arrival at the port registers. Its worst path on the routed
layout ends at the asperity record counter of the event unit, through the
port buffer and the FIFO pop decode (ECO stage, slow, extracted)::

    Startpoint: evt_ready (input port clocked by clk)
    Endpoint: u_event.asp_count[2]$_DFF_PP0_
         2.387    2.387   clock network delay (propagated)
         4.500    6.887 ^ input external delay
         0.008    6.896 ^ evt_ready (in)
         0.133    7.029 ^ port_buffer_evt_ready/X (sg13g2_buf_4)
         0.058    7.087 v _25327_/Y (sg13g2_nor2b_2)
         0.062    7.149 ^ rebuffer8316/Y (sg13g2_inv_4)
         0.075    7.224 v rebuffer8317/Y (sg13g2_inv_8)
         0.208    7.432 ^ remap11867/Y (sg13g2_o21ai_1)
         0.095    7.527 v remap11868/Y (sg13g2_inv_1)
         0.071    7.598 ^ remap11878/Y (sg13g2_nand2_2)
         0.061    7.659 v rebuffer11596/Y (sg13g2_inv_4)
         0.114    7.773 ^ remap12169/Y (sg13g2_a21oi_1)
         0.182    7.955 ^ remap12170/X (sg13g2_and2_1)
         0.099    8.054 v _26671_/Y (sg13g2_nand2_1)
         0.161    8.215 v _43450_/Y (sg13g2_xnor2_1)
                  8.216   data arrival time
         2.122    9.265   clock network delay (propagated)
        -0.250    9.015   clock uncertainty
        -0.329    8.686   library setup time
                  0.471   slack (MET)

At the first placement, with ideal clocks and before any repair, the worst
path from the pin ended at the FIFO count through the pop decode, with
+0.260 ns::

    Startpoint: evt_ready (input port clocked by clk)
    Endpoint: u_event.fifo_count[4]$_DFF_PP0_
         0.000    0.000   clock network delay (ideal)
         4.500    4.500 ^ input external delay
         0.010    4.510 ^ evt_ready (in)
         0.081    4.592 v _25327_/Y (sg13g2_nor2b_2)
         0.060    4.652 ^ rebuffer8316/Y (sg13g2_inv_8)
         0.076    4.728 v rebuffer8317/Y (sg13g2_inv_8)
         0.167    4.895 ^ _25786_/Y (sg13g2_nor2_2)
         0.195    5.090 v _25787_/Y (sg13g2_nand3b_1)
         0.198    5.288 v rebuffer8395/X (sg13g2_buf_2)
         0.166    5.454 v _44511_/X (sg13g2_xor2_1)
         0.162    5.616 ^ _44512_/Y (sg13g2_nor2_1)
         0.156    5.771 v _44515_/Y (sg13g2_nand2_1)
         0.185    5.956 ^ _44517_/Y (sg13g2_nor2_1)
         0.144    6.101 v _44520_/Y (sg13g2_nand2_1)
         0.166    6.266 v _44521_/Y (sg13g2_xnor2_1)
                  6.266   data arrival time
         7.143    7.143   clock clk (rise edge)
        -0.250    6.893   clock uncertainty
        -0.367    6.526   library setup time
                  0.260   slack (MET)

At the tree stage the worst path ended at ``u_event.asp_count[2]`` with
+0.326 ns. The pin-to-register delay
is 1.33 ns and the register's setup 0.33 ns. The event unit's clock arrives
0.27 ns before the port registers' mean, which costs the path that much.
The full reports are ``classes/dplace/evt_ready.rpt``,
``classes/cts/evt_ready.rpt`` and ``classes/eco/evt_ready.rpt`` under
``build/pregel_tad_140``.

Memory lead and the port-arrival trim
-------------------------------------

The first full layout kept release 1.2's ECO-stage trim, which takes
buffers off the register root until each interface's port registers reach
release 1.0's mean arrival. It took four buffers off and moved the port
registers 0.19 to 0.39 ns earlier, and the memory lead with them. The ECO
stage's report then failed, because the fast lead was under the 0.51 ns
that keeps 0.1 ns inside the 7.143 ns window. Aiming the branch at 1.8 ns
instead failed at the tree stage: with no delay cell the branch gives
1.54 ns, its longest lead. The grade therefore runs without the trim.

.. list-table:: Memory lead after the ECO stage, ns
   :header-rows: 1

   * - run
     - slow
     - fast
     - window with 0.1 ns margin
   * - with the trim (memory aim 1.5 ns)
     - 1.197 to 1.227
     - 0.476 to 0.490 (fails)
     - 1.05 to 2.86 / 0.51 to 2.00
   * - memory aim 1.8 ns
     - stopped at the tree stage (1.54 ns)
     -
     -
   * - without the trim (memory aim 1.5 ns)
     - 1.583 to 1.612
     - 0.640 to 0.654
     - 1.05 to 2.86 / 0.51 to 2.00

Without the trim the mean arrival at the port registers is that of the
tree (slow, against release 1.0): afe +0.254, heater +0.362, servo +0.382
and evt -0.019 ns. The 140 MHz grade is timed anew by a parent, so its
arrival is reported and not held (integration notes, "The 140 MHz grade").

Memory access against the period
--------------------------------

The routed stages' memory reports give each macro's clock to ``A_DOUT``
at the slow corner, at its routed load and slew with the late derate,
against T - u. On the ECO stage of the grade it is 6.767 to 6.812 ns
against 6.893 ns. The same report with the period set to 6.667 ns
(``REPORT_ACCESS_PERIOD=6.667``) fails on all six macros::

    report: u_mem_base.u_macro reads out 6.812 ns after its clock at the slow corner, over the 6.417 ns of a period less uncertainty
    Error: corner_report.tcl, 101 report: 6 memory faults, clock leads outside their window or reads longer than a period

Not checked
-----------

The class report reads the slow corner in the functional mode alone; the
fast corner and scan shift are read by the stage reports and the
sign-off. The first placement's figures come before any repair, so they
show where the netlist needed buffering, not how far the design was from
closing.
