Closure under the frozen outline
================================

The layout of RTL commit 19b03b3 was taken again through the flow with four
changes, and signed off on the layout of commit bae22f2 (run
``signoff-r6``, SIGNOFF PASS, 29 passed, 5 not applicable, recorded in
``runs/signoff.csv``). The RTL is unchanged. The outline is the frozen one
(1,999.68 x 1,341.90 um), now also a goal of the limits on die area
(2,683,371 um2 against at most 2,683,400 um2).

Memory clock lead
-----------------

The flow timed the routed stages in one session with both corners loaded,
on the router's own extraction. That extraction gave about 8% more
capacitance per net than the sign-off's on the same DEF, so the flow read
the lead as 1.24 to 1.29 ns and the worst hold at a memory input as
+0.116 ns, where the sign-off found +0.089 ns on ``u_mem_hvar1``. The routed
stages now have their DEF extracted by OpenROAD as the sign-off does, and
each corner is timed in a session of its own with the main mode's
constraints. On the layout of 19b03b3 this reproduced the sign-off's setup
(+0.779 ns) and hold (+0.089 ns) to within 1 ps.

The window of the lead is derived in the specification's SRAM timing
section: 0.95 to 4.15 ns at the slow corner and 0.41 to 2.10 ns at the fast
one, bounded by the input hold of the memories below and by their input
setup and the read path's hold above. On sign-off extraction the old lead
was 1.14 to 1.19 ns slow but 0.407 to 0.428 ns fast, so ``u_mem_hvar1``
was below the fast bound. The tree now aims at 1.3 ns on placement
parasitics, and the final and ECO reports fail on a lead outside the
window. A run with the fast bound raised to 0.50 ns failed as it should::

    report: u_mem_base.u_macro leads the registers by 0.486 ns at the fast corner, outside 0.500 to 2.100 ns
    Error: corner_report.tcl, 68 report: 3 memory clock leads outside their window

.. list-table:: Lead and worst slack at each memory's inputs, ns, sign-off extraction
   :header-rows: 1

   * - memory
     - lead slow, before / after
     - lead fast, before / after
     - input hold slow, before / after
     - input hold fast, before / after
   * - ``u_mem_base``
     - 1.147 / 1.503
     - 0.410 / 0.565
     - 0.464 / 0.811
     - 0.102 / 0.252
   * - ``u_mem_hmean0``
     - 1.183 / 1.564
     - 0.426 / 0.592
     - 0.484 / 0.900
     - 0.118 / 0.279
   * - ``u_mem_hmean1``
     - 1.185 / 1.566
     - 0.428 / 0.593
     - 0.519 / 0.908
     - 0.124 / 0.293
   * - ``u_mem_hvar0``
     - 1.182 / 1.563
     - 0.425 / 0.591
     - 0.487 / 0.881
     - 0.113 / 0.268
   * - ``u_mem_hvar1``
     - 1.143 / 1.469
     - 0.407 / 0.540
     - 0.466 / 0.809
     - 0.089 / 0.204
   * - ``u_mem_peak``
     - 1.164 / 1.549
     - 0.418 / 0.587
     - 0.846 / 1.189
     - 0.230 / 0.395

Input setup at the slow corner is 2.89 ns or more after the change (3.11
before), and the read path keeps 2.32 ns or more.

Block edge
----------

Every input port net now carries an ``sg13g2_antennanp`` (96 cells), and
the hand-off LEF gives each input pin 2.0 um2 of diffusion area. A first
run put the diodes in before the clock tree, and the tree took the ``clk``
diode as a sink, so its root moved about 930 um from the pin and the view
check of ``make handoff`` found the timing views up to 22 ps off flat
timing. The clock ports' diodes now follow the trees, and a buffer that
synthesis left alone on a port net (``scan_in[1]``, 0.19 pF) is moved beside
its pin. The largest difference between a view and flat timing is now
9.7 ps (``scan_out[6]``, slow).

The kit's antenna deck in its stricter form (``make antenna-analysis``,
11 minutes) found no marker on the final GDS::

    Ant.i                    0
    0 markers in 31 rules

The abstract's obstructions on Metal1 to Metal3 are cut back around the
keep-out, and the layout check now reads the hand-off LEF. It passes on the
layout's abstract and failed on a copy with a whole-outline obstruction on
Metal2::

    FAIL  hand-off LEF           Metal2 has 62500.0 um2 of shapes in the keep-out

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - 19b03b3 layout
     - bae22f2 layout
   * - setup slack func, slow / typ / fast (ns)
     - +0.779 / +2.132 / +2.651
     - +0.595 / +2.022 / +2.577
   * - hold slack func, slow / typ / fast (ns)
     - +0.303 / +0.181 / +0.089
     - +0.310 / +0.183 / +0.101
   * - setup slack shift, slow / typ / fast (ns)
     - +2.569 / +4.917 / +6.232
     - +2.569 / +4.902 / +6.210
   * - hold slack shift, slow / typ / fast (ns)
     - +0.303 / +0.181 / +0.089
     - +0.310 / +0.183 / +0.101
   * - total negative slack, every mode and corner
     - 0
     - 0
   * - global-route overflow, router violations, DRC, antennas
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - clock skew, port skew (ns)
     - 0.221, 0.093
     - 0.335, 0.118
   * - cells placed, utilization
     - 37,105, 58.8%
     - 36,834, 58.8%
   * - static IR drop, workload
     - 0.045%
     - 0.042%
   * - power, standard cells: search, track, unloaded (mW)
     - 9.225, 4.622, 0.970
     - 9.072, 4.456, 0.861
   * - ratios: track following, heads unloaded
     - 50.1%, 10.5%
     - 49.1%, 9.5%
   * - coverage: lines, branches
     - 99.6%, 98.5%
     - 99.6%, 98.5%
   * - mutants: all, control
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20

The worst setup path at the slow corner is now the product of template 0 in
the matched-filter bank (+0.595 ns), and the worst hold is a removal check
of the register port's read data (+0.101 ns). Global routing left 33 gcell
edges over the adjusted capacity by one track each, all with free tracks,
and detailed routing ended with no violation. The power figures are at the
typical corner on the extracted layout, from ``make`` (``checks/power``).
The surviving mutant of the 19b03b3 run (``store`` inverted in the
``WEDGE_CFG`` word's clock gate enable) is caught by ``test=regs``.

Not run: the density rules, since the block draws no metal fill, and an IR
drop fed from the die's bumps.
