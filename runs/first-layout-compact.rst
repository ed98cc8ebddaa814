First layout of the compact level
=================================

``pregel_tad_compact`` is the 120 MHz level's netlist (30,505 cells, the
same synthesis) on a core of 1,868.64 x 1,183.14 um at 62.8% starting
utilization and a placement density of 0.70 (specification, section
"Compact level"). Each arrangement below was judged at placement and global
route before any detailed route: by the congestion map (``make congestion
LEVEL=pregel_tad_compact``, overflow by layer and the congested edges), the
layout picture of the global-route stage, the worst lane and ``evt_ready``
paths after the tree (``make endpoint-classes CLASS_STAGE=cts``), the
memories' read paths and clock lead from each stage's memory report, and
the power at the tree stage with placement parasitics. The stages ran on 8
threads, the class reports on 4. ``pregel_tad`` at release 1.4 (its
stages rebuilt from b13b212's files) is the reference.

Arrangements
------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - run
     - commit
     - change
   * - compact-r0
     - 05d16e0, gap set to 40 um
     - the released rows at the released spacing: the lower harmonic
       memories 39.68 um apart
   * - compact-r1
     - 05d16e0
     - ``u_mem_hvar1`` flush with the core's east edge, 299.36 um from
       ``u_mem_hvar0``
   * - compact-r2
     - bc04874
     - capture flops beside their read pins, and the 21st spare cluster in
       the mouth between the lower memories
   * - compact-r3
     - 10ec305
     - a buffer beside the ``reg_clk`` pin; the layout that is signed off

Global route
------------

At the released spacing the statistics channel and the rows east of the
harmonic memories fill up, and the channel's wiring to the middle band
crosses the lower harmonic row through the 40 um gap or over the memories
on TopMetal1, the vertical layers. The stage's last congestion report put
464 of its 959 overflowing tracks in the gap (x 760 to 840 um, y 620 to
830 um), 357 on edges of one or two tracks over the memories, and 135 in
the 10 um strip west of ``u_mem_hvar0``, where the west pins' nets ran
north. The tightest area was (144.0, 648.0) to (172.8, 676.8) um at 116%. The number of nets
that cross the lower row was about the same as in the released layout (468
against 446), so the capacity of the crossing, not the demand, was short.

.. list-table:: Overflow at global route by layer, in tracks
   :header-rows: 1

   * - layer
     - ``pregel_tad`` 1.4
     - compact-r0
     - compact-r1
     - compact-r3
   * - Metal2 (vertical)
     - 0
     - 504
     - 3
     - 1
   * - Metal3
     - 0
     - 7
     - 6
     - 2
   * - Metal4 (vertical)
     - 0
     - 34
     - 0
     - 1
   * - Metal5
     - 0
     - 6
     - 1
     - 1
   * - TopMetal1 (vertical)
     - 0
     - 446
     - 9
     - 4
   * - total
     - 0
     - 997
     - 19
     - 9
   * - wire at global route
     - 3,687,080 um
     - 3,542,705 um
     - 3,426,919 um
     - 3,380,668 um

Moving ``u_mem_hvar1`` to the east edge opens a 299 um mouth under the
middle of the channel, with rows in it, and the overflow fell to 19
tracks, each on an edge with free tracks. The upper pair cannot move,
since ``u_mem_hmean1`` already touches the keep-out's halo. Detailed
routing of compact-r1 and later ended with no violation.

Timing at global route and after the tree
-----------------------------------------

.. list-table:: Slow corner setup and fast corner hold, in ns
   :header-rows: 1

   * - figure
     - ``pregel_tad`` 1.4
     - compact-r0
     - compact-r1
     - compact-r2
     - compact-r3
   * - worst lane path after the tree
     - +0.937
     - +0.874
     - 
     - +1.130
     - +1.149
   * - ``evt_ready`` path after the tree
     - +0.895
     - +1.244
     - 
     - +1.212
     - +1.209
   * - setup at global route
     - +0.592
     - +0.625
     - +0.866
     - +1.011
     - +0.508
   * - hold at global route, fast
     - +0.098
     - +0.008
     - +0.097
     - +0.087
     - +0.090
   * - setup, ECO stage, extracted
     - +0.819
     - 
     - +0.883
     - +1.032
     - +0.567
   * - hold, ECO stage, extracted, fast
     - +0.099
     - 
     - +0.095
     - +0.077
     - +0.060

No endpoint failed in any class at the tree stage in any run. The worst
lane path runs from a coefficient or configuration register of ``u_regs``
through the lane's multiply-accumulate to ``product[18]`` of template 1,
and the ``evt_ready`` path ends at a queue entry's clock gate. In
compact-r3 the worst path at global route and after routing is a lane
path of about 40 cells from ``u_regs.g_config[2]`` bit 1. After the tree
the worst lane paths of compact-r2 and compact-r3 were within 0.02 ns of
each other. The repair of global routing left compact-r3's 0.5 ns lower,
and that is where the 0.47 ns between the two runs' routed figures arose.
The read paths of the memories kept 2.2 to 2.4 ns of setup at the slow
corner at the ECO stage of compact-r1 to compact-r3.

Memory clock lead
-----------------

.. list-table:: Lead at the ECO stage on extracted wires, in ns
   :header-rows: 1

   * - run
     - slow
     - fast
   * - ``pregel_tad`` 1.4
     - 1.36 to 1.43
     - 0.54 to 0.58
   * - compact-r0, at global route
     - 1.495 to 1.513
     - 0.622 to 0.636
   * - compact-r1
     - 1.516 to 1.530
     - 0.623 to 0.635
   * - compact-r2
     - 1.404 to 1.415
     - 0.546 to 0.565
   * - compact-r3
     - 1.434 to 1.448
     - 0.575 to 0.596

The window held at the routed stages is 1.05 to 4.05 ns slow and 0.51 to
2.00 ns fast. From compact-r2 on, the register root takes delay cells
until the lead reaches 1.4 ns (its aim of 1.5 ns less half the tolerance),
as at the released 120 MHz level.

Read wires
----------

At 0.70 the placer left some read-data capture flops far along the macro
edge. compact-r1 routed the longest read wire at 130.7 um (``u_mem_hvar0``
``A_DOUT[63]``), against 53.4 um at most in release 1.4, and every memory's
longest wire was longer. From compact-r2 each capture flop is moved beside
its pin after global placement. ``make read-wires``, routed length from
each ``A_DOUT`` pin through any buffer or inverter to its flop, in um:

.. list-table::
   :header-rows: 1

   * - memory
     - release 1.4, mean / longest
     - compact-r1
     - compact-r3
   * - ``u_mem_base``
     - 31.8 / 38.9
     - 33.7 / 98.8
     - 30.4 / 38.6
   * - ``u_mem_hmean0``
     - 33.5 / 44.9
     - 33.8 / 50.9
     - 32.8 / 42.4
   * - ``u_mem_hmean1``
     - 34.9 / 43.3
     - 35.3 / 99.8
     - 32.8 / 40.9
   * - ``u_mem_hvar0``
     - 31.8 / 43.6
     - 38.3 / 130.7
     - 31.1 / 41.8
   * - ``u_mem_hvar1``
     - 33.6 / 53.4
     - 33.9 / 85.6
     - 30.1 / 38.4
   * - ``u_mem_peak``
     - 32.6 / 40.3
     - 32.7 / 47.8
     - 29.8 / 36.9

compact-r1 fails the comparison on every memory (``READ WIRES LONGER``),
which is the check seen to fail.

Power at the tree stage
-----------------------

Typical corner, placement parasitics, whole bench runs (``make power-func``
on the tree stage's netlist and DEF with ``FINAL_SPEF`` empty), standard
cells in mW. These are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - touchdown search
     - track following
     - heads unloaded
   * - ``pregel_tad`` 1.4
     - 8.171
     - 3.703 (45.3%)
     - 0.305 (3.7%)
   * - compact-r2
     - 8.189
     - 3.728 (45.5%)
     - 0.303 (3.7%)
   * - compact-r3
     - 8.196
     - 3.734 (45.6%)
     - 0.307 (3.7%)

Views
-----

compact-r2 signed off with every check passing but the record, which
wanted its row, and its views failed the comparison with flat timing
(``make handoff``): every ``reg_clk`` port of the register interface was
20.3 to 25.1 ps off at the slow and typical corners (``reg_ack`` clock to
output, slow, 25.1 ps), against a limit of 20 ps. The other interfaces
were within 2.5 ps. The ``reg_clk`` port net ran 621 um of wire (compact-r1), about 450 um
east and 115 um north from the pin to the crossing's two clock gates and
the tree's root, which the placer had put beside the crossing's
registers. The views
are written without a driver on the clock port, and flat timing drives
that long wire from the constraints' ``sg13g2_buf_4``, so the two differ
by the wire's response to the driver. At the 120 MHz level the same net
has 197 um of wire. compact-r3 puts an ``sg13g2_buf_8`` beside the pin
that drives the former port net's loads, which leaves a port net of
15 um. The
register interface then agrees within 1.4 ps, and every port within
2.5 ps. The buffer adds about 0.2 ns to ``reg_clk``'s arrival at the
register port's registers (slow), which the port budgets follow.

Floorplan check
---------------

``make check-floorplan LEVEL=pregel_tad_compact`` on compact-r0's
placement passed every target of the level: 62.8% starting utilization at
1.579, 68.9% placed, 21 spare clusters, the pin order equal to release
1.0's on both edges (36 south, 176 west). The same placement held to the
released targets (``scripts/check_floorplan.py ... --targets-from
pregel_tad``) failed four checks:

::

    targets of pregel_tad: start 53 +- 1%, aspect 1.5 +- 0.05, placed at most 62%, 22 spare clusters
    FAIL  settings               utilization 62.8%; aspect 1.58
    FAIL  start utilization      62.8% (target 53 +- 1), aspect 1.579
    FAIL  placed utilization     68.9% (at most 62), 0 unplaced
    FAIL  spare cells            21 clusters, not 22

With the mouth open the grid's row through the lower memories falls on
both of them and compact-r1 counted 20 clusters, which the check failed
against the level's 21. The cluster added at the mouth's middle in
compact-r2 restores the count.

Not done
--------

No arrangement other than these was tried. The placement density was not
varied, since the overflow had a cause in the floorplan and the first
arrangement with the mouth open routed clean.
