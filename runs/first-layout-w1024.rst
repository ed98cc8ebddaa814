First layout of the 1,024-wedge derivative
==========================================

``pregel_tad_w1024`` was synthesized from its copy at commit 5630ab5,
floorplanned at 53% and 1.5 to 1, placed, given its clock tree and
globally routed with the 120 MHz level's flow and settings (``make groute
LEVEL=pregel_tad_w1024``, 8 threads), with its own macros, core, spare
count and lead window in ``flow/pregel_tad_w1024.tcl``. One arrangement,
the released one on the larger core, was judged at each stage. It met
timing at the tree stage and left one track of overflow at global route,
so no second arrangement was tried. Detailed routing is not part of this
step.

Synthesis
---------

34,193 cells, 2,101,167 um2 with the macros (34,187 standard cells,
641,254 um2), against 30,511 cells for ``pregel_tad`` (``make cell-counts
LEVEL=pregel_tad_w1024``). The modules that grow:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - module
     - ``pregel_tad``
     - ``pregel_tad_w1024``
     - added
   * - ``u_wedge_ctrl``
     - 3,699
     - 6,616
     - +2,917 (two vectors of 1,024 flops, word gates, read multiplexers)
   * - ``u_baseline``
     - 5,829
     - 6,441
     - +612 (index and address pipelines)
   * - ``u_reg_cdc``
     - 958
     - 1,043
     - +85 (read data of ``TD_WINDOW``)
   * - ``u_event``
     - 2,665
     - 2,749
     - +84 (record index)
   * - ``u_regs``
     - 1,267
     - 1,294
     - +27 (``TD_WINDOW``, wider fields)
   * - all others
     - 10,793
     - 10,850
     - +57
   * - total
     - 30,511
     - 34,193
     - +3,682

The synthesis counts 227 clock gates against 194: the 32 more history
words and ``TD_WINDOW``'s.

Floorplan
---------

Core 2,438.40 x 1,625.40 um (5,080 sites, 430 rows), die 2,458.56 x
1,648.08 um = 4,051,904 um2, 53.0% starting utilization at 1.50 to 1
(floorplan stage: cells 641,434 um2, macros 1,459,913 um2). Macros at
their released places, scaled by the script: the north row at y =
1,296.54 um, the channel row at y = 790.02 um, the south row up to y =
347.80 um, a 442 um middle band and an east area 830 um wide. The
floorplan check (``make check-floorplan LEVEL=pregel_tad_w1024``) passes
every target of the 120 MHz level: 53.0% start, 1.500 aspect, 56.9%
placed (at most 62%), keep-out clear, macros oriented, 213 pins on their
edges, layers, TopMetal2 spacing, chains of 1,091 and 1,092 flops (seven)
and 84, no ungated register outside the list, and 24 spare clusters. It
first failed on the spare count (24 clusters, 22 expected); the grid
keeps two more clusters clear of the taller macros, so the level's setting
is 24. Pin order along each edge equals release 1.0's with
``servo_wedge[9]`` after ``servo_wedge[8]`` (the comparison without that
allowance fails, 177 names against 176).

Placement and tree
------------------

Slow corner, placement parasitics, 8.333 ns with 0.25 ns uncertainty and
5% OCV (``make endpoint-classes``, 4 threads):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - class
     - placement (ideal clocks)
     - tree
   * - gating checks
     - 0
     - 0
   * - crossings and reset release
     - 0
     - 0
   * - ``evt_ready``
     - 0 (+0.952 ns)
     - 0 (+0.615 ns)
   * - other port paths
     - 0
     - 0
   * - memory read and write paths
     - 6 (-0.024 ns)
     - 0
   * - matched-filter products
     - 0 (+0.302 ns)
     - 0 (+0.563 ns)
   * - harmonic multipliers
     - 0
     - 0
   * - statistics and threshold arithmetic
     - 0
     - 0
   * - other register paths
     - 0
     - 0
   * - setup WNS / hold WNS (fast)
     - -0.028 ns / not timed
     - +0.606 ns / +0.100 ns

At placement the clocks are ideal, so the memories are clocked with the
registers and the 1,024-word read path has no lead. Its worst path:

::

  Startpoint: u_mem_hmean1.u_macro (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_mem_hmean1.data[61]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
     0.000    0.000   clock network delay (ideal)
     7.696    7.696 ^ u_mem_hmean1.u_macro/A_DOUT[61] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
     0.059    7.755 v rebuffer2393/Y (sg13g2_inv_8)
     0.031    7.786 ^ rebuffer2394/Y (sg13g2_inv_8)
              7.786   data arrival time
     8.333 - 0.250 uncertainty - 0.321 setup = 7.762   data required time
             -0.024   slack (VIOLATED)

The class is settled by the lead, not by a change: the tree stage clocks
the memories 1.36 to 1.39 ns ahead of the registers, and the class then
has no failing endpoint. The repair's 14 inverter pairs on read nets at
placement are gone after the tree, where every ``A_DOUT`` net drives its
capture flop alone (352 nets checked on the tree stage's netlist). Placed
timing at the tree stage is met with +0.606 ns, so the goal of 5% of the
period is passed without a change.

Memories at the tree stage
--------------------------

``make tree-memories LEVEL=pregel_tad_w1024`` (placement parasitics, one
corner a session) against the derivative's window with 0.1 ns of margin
(1.05 to 4.05 ns slow, 0.51 to 2.32 ns fast). Clock to ``A_DOUT`` at the
slow corner is held to the period less the setup uncertainty (8.083 ns).
Read wires are the half perimeter of each read-data net's pins.

.. list-table::
   :header-rows: 1
   :widths: 18 11 11 12 12 12 12 12

   * - memory
     - lead slow
     - lead fast
     - read setup slow
     - read hold fast
     - clock to ``A_DOUT`` slow
     - read wire mean
     - read wire longest
   * - ``u_mem_base``
     - 1.383
     - 0.574
     - +1.226
     - +1.958
     - 7.685
     - 30.0
     - 38.0 um
   * - ``u_mem_hmean0``
     - 1.370
     - 0.575
     - +1.295
     - +1.899
     - 7.687
     - 28.2
     - 37.4 um
   * - ``u_mem_hmean1``
     - 1.364
     - 0.570
     - +1.261
     - +1.925
     - 7.691
     - 29.2
     - 39.6 um
   * - ``u_mem_hvar0``
     - 1.387
     - 0.580
     - +1.269
     - +1.919
     - 7.693
     - 29.6
     - 40.2 um
   * - ``u_mem_hvar1``
     - 1.363
     - 0.569
     - +1.411
     - +1.854
     - 7.693
     - 29.7
     - 40.7 um
   * - ``u_mem_peak``
     - 1.385
     - 0.579
     - +1.306
     - +1.936
     - 7.664
     - 29.2
     - 37.5 um

Every lead lies inside the window, the tightest 0.059 ns above the fast
corner's check at 0.51 ns (0.16 ns above the window's floor of 0.41 ns).
The read path keeps 1.23 to 1.41 ns at the slow corner, as the plan
expected, and clock to read data is 0.39 ns inside its bound. Input hold
into the memories is +0.29 ns or more at the fast corner. The same report
on the placement without a tree fails every memory (leads of 0.41 to
0.62 ns, read data 8.9 ns after the clock), which is the check seen to
fail. The report's figures rest on placement parasitics.

Global route
------------

``make congestion LEVEL=pregel_tad_w1024``: setup +0.682 ns slow, hold
+0.094 ns fast (stage figures).

.. list-table::
   :header-rows: 1

   * - layer
     - usage
     - overflow
   * - Metal2
     - 23.1%
     - 1 (vertical)
   * - Metal3
     - 28.1%
     - 0
   * - Metal4
     - 19.1%
     - 0
   * - Metal5
     - 14.2%
     - 0
   * - TopMetal1
     - 16.1%
     - 0

The one overflowing gcell edge (capacity 10, usage 11) lies at (1,641.6,
1,051.2) um, at the east end of the channel row beside ``u_mem_hvar1``'s
halo, where the statistics unit's thresholds turn north. Its neighbours
have free tracks, and the tightest area is at 105% of what detailed
routing can fill with none of the die above 100%. The layout picture
(``doc/layout_w1024_placed.png``, global-route stage) shows the middle
band and south gap filled, the statistics channel filled along its length,
and the harmonic demodulator and the history-valid vectors in the east
area. The floorplan was not changed.

Placement of the units (mean of each unit's named flops, um): event unit
(681, 279) and register port (283, 657) west, wedge controller (1,109,
941), baseline (1,177, 308), filter bank (466, 545), harmonic demodulator
(1,784, 911), history-valid words (1,901, 575). The vectors sit about
800 um east of the wedge controller's index registers, not beside the
memories' address registers; paths from and to them keep at least 3.0 ns
of setup slack.

A region for the history-valid vectors
--------------------------------------

The plan puts the vectors with the wedge controller near the memories'
address registers. Run w1024-r1 tried that on a scratch copy of the flow:
the place stage held the 2,112 flops of ``u_wedge_ctrl.g_history*`` in a
region of the middle band beside the index registers and the base and peak
ports (x = 950 to 1,500 um, y = 368 to 770 um), with every other setting
as in r0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r0, no region
     - r1, region
   * - setup WNS at the tree, slow
     - +0.606 ns
     - +1.052 ns
   * - setup WNS at global route, slow
     - +0.682 ns
     - -0.710 ns
   * - hold WNS at global route, fast
     - +0.094 ns
     - +0.081 ns
   * - global-route overflow (re-routed), Metal2 / Metal3 / all layers
     - 1 / 0 / 1
     - 7,262 / 6,549 / 21,846
   * - die above 100% of what detailed routing can fill
     - 0.0% (tightest 105%)
     - 7.7% (tightest 138%, at 1,440, 346 um)
   * - global-route wire length
     - 4.20 m
     - 6.51 m
   * - cells after the global-route repair
     - 42,379
     - 43,735

The tree stage's timing is better with the region, but the vectors' word
enables and read multiplexers then share the middle band with the
datapath, and the band's crossing from the base memory's corner to the
channel runs out of tracks. The region was rejected and r0 kept, with the
vectors in the east area. The memory leads and read wires of r1 were
within 0.03 ns and 5 um of r0's.

Power at the tree stage
-----------------------

Typical corner, placement parasitics, whole runs of the derivative's bench
on the tree stage's netlist (``make power-func LEVEL=pregel_tad_w1024``
with ``FINAL_SPEF`` empty). These are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - run
     - cells
     - ratio
     - macros
     - ``pregel_tad`` 1.4, cells
   * - touchdown search (``workload``)
     - 8.112 mW
     -
     - 0.081 mW
     - 8.171 mW
   * - track following
     - 3.657 mW
     - 45.1%
     - 0.051 mW
     - 3.703 mW (45.3%)
   * - heads unloaded
     - 0.296 mW
     - 3.7%
     - 0.004 mW
     - 0.305 mW (3.7%)
   * - strobing, ``proc_en`` low
     - 0.367 mW
     - 4.5%
     - 0.004 mW
     -

Both ratios pass (at most 55% and 15%). The right column is
``pregel_tad`` at the same stage from run record "First layout of the
compact level". By module in touchdown search: harmonic demodulator 3.818,
filter bank 1.731, clock tree 0.965, baseline 0.778, statistics 0.186,
wedge controller 0.115 mW. The history-valid vectors
(``scripts/group_power.py`` over the 2,048 flops and the 2,048 cells that
drive their data inputs) draw 0.0113, 0.0092 and 0.0017 mW in the three
runs, 0.14%, 0.25% and 0.57% of the cells, and their clock branch behind
the history gate 0.0062 mW in search. The six 1,024-word macros draw
0.081, 0.051 and 0.004 mW, each memory 0.008 to 0.027 mW in search.

Reproduced from a clean clone
-----------------------------

A clean clone of commit eafed11 with an empty ``build/`` and ``HOME`` ran
``make groute``, ``make check-floorplan`` and ``make tree-memories`` at
this level: the synthesized, placed and tree-stage netlists are byte for
byte the working build's, and the global-route figures, the floorplan
check and the memory report are the same.

Released levels rebuilt
-----------------------

The same clone, two levels at a time on 8 threads each, ran ``make eco2``,
``make compare-layout-1.5`` and ``make compare-layout-1.6`` at every
released level. Each synthesis is release 1.5's, each patched synthesis
release 1.6's, and each routed DEF equals its release by content:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - level
     - netlist, patched netlist
     - release 1.5 DEF (ECO stage)
     - release 1.6 DEF (``eco2``)
   * - ``pregel_tad``
     - equal, equal
     - equal (c80236c8...)
     - equal (de09f96d...)
   * - ``pregel_tad_140``
     - equal, equal
     - equal (b26a337b...)
     - equal (62c220c7...)
   * - ``pregel_tad_t4``
     - equal, equal
     - equal (fc057124...)
     - equal (638192de...)
   * - ``pregel_tad_compact``
     - equal, equal
     - equal (6adf25fa...)
     - equal (56cf3679...)

Not run at this step: detailed routing of the derivative, its sign-off,
views and own checks at a routed layout, and the released levels'
sign-off, which their unchanged layouts and netlists leave as release
1.6's.
