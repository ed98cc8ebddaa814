Routing and sign-off of the 1,024-wedge derivative
==================================================

``pregel_tad_w1024`` was taken from its global-route database (RTL freeze
5630ab5, flow unchanged since run record "First layout of the 1,024-wedge
derivative") through detailed routing, the final stage and the ECO stage
with the 120 MHz level's layers, tree settings, spare cells and scripts
(``make gds LEVEL=pregel_tad_w1024``, 8 threads, commit bc181e4). The
routed layout was signed off in both modes on the first pass, so no
violation class had to be burnt down and no second layout was made. The
figures below are from that working build. The release runs made the same
layout again from clean clones (run record "Release 1.7").

Detailed routing and the later stages
-------------------------------------

The router started with 548 violations (Metal5 spacing 192, Metal2 spacing
106, shorts 122, non-sufficient metal 77) and ended with none after its
fifth pass. Global routing's antenna check found 120 nets over the ratio,
which took 135 jumpers and one diode, and the nets were routed again with 0
violations and 0 antenna nets. The Metal2 gcell edge beside
``u_mem_hvar1``'s halo that global routing left one track over was routed
without a violation. Detailed routing to the GDS and picture took about 4
minutes.

The ECO stage, on the final stage's extracted parasitics, sized three clock
buffers up for the slew aim, found no setup or hold miss, resized 14 cells
and added 157 hold buffers to endpoints that met hold by less than the 0.05
ns margin, then routed the changed nets again with 0 violations and 0
antenna nets.

.. list-table:: Stage figures, extracted as the sign-off extracts, one corner a session (ns)
   :header-rows: 1
   :widths: 25 25 25 25

   * - stage
     - setup, slow
     - hold, fast
     - hold, slow
   * - global route (placement parasitics)
     - +0.682
     - +0.094
     -
   * - detailed route
     - +0.693
     - +0.095
     - +0.268
   * - final
     - +0.693
     - +0.095
     - +0.268
   * - ECO
     - +0.693
     - +0.096
     - +0.312

Sign-off
--------

``signoff run signoff/pregel_tad_w1024.toml -D build=build/pregel_tad_w1024
-j 8 --record`` on the ECO stage's layout took 16 minutes and recorded its
figures in ``runs/signoff.csv``::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
            note: the design has 32291 of the 68000 cells planned
    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  antenna      1 of 1 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  goals        3 of 3 items passed
    figures: ... setup_slack_ns=0.69372 hold_slack_ns=0.096432 timed_endpoints=37773 ...
    SIGNOFF PASS pregel_tad_w1024: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Items of the report (``report.json``), with 5% OCV on extracted
parasitics:

- setup, func: +0.6937 ns slow (``u_mf_bank.tap[6]`` to a template
  product), +1.830 typical, +2.430 fast; hold, func: +0.0964 ns fast
  (``reg_wdata[5]`` to ``u_reg_cdc.wdata[5]``), +0.312 slow.
- port-register skew, slow: ``clk`` 0.485 ns against at most 0.5 (the
  latest is ``u_wedge_ctrl.servo_index[5]`` at 2.748 ns against a mean of
  2.262), ``reg_clk`` 0.131 ns against 0.75. The ``clk`` figure leaves 15
  ps; the servo registers' mean arrival is 0.474 ns later than release
  1.0's.
- clock-pin slew at typical: 120.8 ps against 150; no slew, capacitance or
  fanout violation at any corner in either mode (worst data slew 0.317 ns
  slow at ``u_mem_hmean0`` ``A_DIN[22]``, fanout 8 of 8).
- static IR drop over the TopMetal2 straps in touchdown search: 0.035%
  VDD, 0.039% VSS, against 2.5%.
- die area 4,051,904 um2 against the goal of at most 4,051,930 um2.
- coverage of the derivative's RTL: lines 99.6%, branches 98.3%; mutants
  passed both bars.

Memories after extraction
-------------------------

From the ECO stage's reports (``memories_slow.rpt``, ``memories_fast.rpt``;
lead window of the level 1.05 to 4.05 ns slow and 0.51 to 2.32 ns fast):

.. list-table:: Each memory at the slow and fast corners (ns)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - memory
     - lead slow
     - lead fast
     - clock to ``A_DOUT``, slow
     - read setup, slow
     - read hold, fast
     - input hold, fast
   * - ``u_mem_base``
     - 1.456
     - 0.587
     - 7.692
     - +1.369
     - +1.914
     - +0.386
   * - ``u_mem_hmean0``
     - 1.453
     - 0.601
     - 7.715
     - +1.320
     - +1.887
     - +0.302
   * - ``u_mem_hmean1``
     - 1.447
     - 0.596
     - 7.718
     - +1.291
     - +1.921
     - +0.269
   * - ``u_mem_hvar0``
     - 1.457
     - 0.598
     - 7.716
     - +1.302
     - +1.903
     - +0.306
   * - ``u_mem_hvar1``
     - 1.446
     - 0.595
     - 7.717
     - +1.432
     - +1.860
     - +0.304
   * - ``u_mem_peak``
     - 1.460
     - 0.599
     - 7.683
     - +1.412
     - +1.876
     - +0.457

Clock to ``A_DOUT`` at the slow corner is 7.683 to 7.718 ns against T - u =
8.083 ns, so the 1,024-word macros leave 0.365 to 0.400 ns of the period;
the 512-word macros of the 120 MHz level read at 6.752 to 6.806 ns. The
read paths keep +1.29 to +1.43 ns of setup slack because the memory clock
leads the registers by 1.45 ns. The leads moved by +0.07 to +0.09 ns
(slow) and +0.02 ns (fast) from the tree stage, inside the window by 0.40
ns at its low end.

History-valid vectors after routing
-----------------------------------

``make w1024-vectors`` (own, on the ECO stage with extracted parasitics):

- nets on the 2,048 flops' data inputs: mean 9.3 um, longest 28.7 um,
  19.0 mm in all; on their outputs, which run to the read multiplexers:
  mean 43.0 um, longest 684.0 um (``g_history[7].reader_word[2]``), 88.1 mm
  in all.
- among the worst 100 setup paths at either corner, none passes through a
  vector flop. The worst setup path into the flops has +2.378 ns (slow,
  from ``u_wedge_ctrl.close_index[1]``), and out of them +3.587 ns (slow,
  to ``u_baseline.word_valid``).
- among the worst 100 hold paths, three pass through them at the slow
  corner (+0.365 ns, scan data from one vector flop to the next) and one at
  the fast corner (+0.125 ns, the same path).

Own checks
----------

Each on the ECO stage's layout, after ``make handoff``:

- scan: 8 chains (1,091 and 1,092 flops, and 84 on ``reg_clk``) flushed
  intact at 40 ns with both clocks and with each alone; no macro enabled or
  clocked in 4,624 shift cycles.
- reset: the smoke run from unknown state on the RTL and the routed
  netlist, outputs known at 2,567 ``clk`` and 855 ``reg_clk`` edges after
  both resets.
- layout: every floorplan and scan target of the 120 MHz level, placed
  utilization 57.6%, 24 spare clusters, TopMetal2 spacing in the DEF and the
  GDS, the hand-off abstract's open keep-out.
- memory clock: all twelve runs on RTL and netlist, an ``A_CLK`` edge in
  every cycle with ``A_MEN`` high and none in the heads-unloaded run.
- clock-pin slew of every register, clock gate and memory, both modes:
  197.6 ps slow, 126.1 ps typical, 84.4 ps fast, against 225, 150 and 150
  ps.
- supply current density over scan shift and touchdown search: at most
  0.130 of the kit's limit (Metal1, beside a strap's via stack in search),
  0.012 in the vias, 0.003 in TopMetal1 and TopVia2.
- the stricter antenna deck: 0 markers in 31 rules.
- the kit's extra DRC rules (``make extra-rules``, the sign-off's DRC with
  them turned on): passed, in 42 minutes.
- the pin order against release 1.0 with ``servo_wedge[9]`` after
  ``servo_wedge[8]``: equal on the south (36) and west (177) edges.

Power at sign-off
-----------------

Typical corner, ECO stage with its extracted parasitics, the derivative's
bench on the routed netlist (``make power-check``), standard cells and
macros apart:

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - run
     - cells, typical
     - ratio
     - macros
     - cells, slow (125 C)
   * - touchdown search
     - 8.593 mW
     - reference
     - 0.081 mW
     - 7.305 mW
   * - track following
     - 3.946 mW
     - 45.9% (at most 55%)
     - 0.051 mW
     - 3.313 mW
   * - heads unloaded
     - 0.362 mW
     - 4.2% (at most 15%)
     - 0.004 mW
     - 0.328 mW
   * - strobing, ``proc_en`` low
     - 0.436 mW
     - 5.1%
     - 0.004 mW
     - 0.391 mW
   * - scan shift at 25 MHz
     - 24.034 mW
     -
     - 0.704 mW
     - 20.324 mW

Both ratios pass, so no power was moved. The tree stage's estimates were
8.112, 3.657 (45.1%) and 0.296 mW (3.7%). Routing added 0.48 mW to
search, while the clock tree's share rose from 0.965 to 1.504 mW with the
routed clock wires. By module in search: harmonic
demodulator 3.779, filter bank 1.725, clock tree 1.504, baseline 0.765,
statistics 0.188, front end 0.131, wedge controller 0.117, asperity 0.114,
event unit 0.093 mW. By clock branch in search: the ``clk`` trunk 0.151,
the unit gate cells 0.063, the harmonic demodulator's branch 0.622, the
baseline's 0.312, the filter bank's 0.286, the wedge controller's 0.116
and the history gate's branch 0.008 mW; in track following the
demodulator's branch falls to 0.035 mW and in heads unloaded only the
trunk and the gate cells draw (0.20 mW). In scan shift the wedge controller,
with its 2,048 vector flops, draws the most (5.575 mW).

The history-valid vectors (``make w1024-vector-power``: the 2,048 flops and
the 2,048 cells that drive their data inputs) draw 0.0113 mW in search
(0.13% of the cells), 0.0092 mW in track following (0.23%), 0.0017 mW heads
unloaded (0.46%) and 0.0017 mW strobing (0.39%).

Static IR drop at the shift power (24.7 mW), fed over the TopMetal2 straps:
0.0224% VDD and 0.0231% VSS against 2.5%.

Port arcs against the 120 MHz level's release 1.6 views
-------------------------------------------------------

``make w1024-arcs`` compares the derivative's views with
``runs/reference-1.6/arcs_pregel_tad_*.csv`` (``make reference-1.6-arcs``,
from ``pregel_tad``'s views built on its release 1.6 DEF; their arcs equal
release 1.5's in both modes). The arcs match in pins and kinds, with
``servo_wedge[9]`` (setup and hold) and ``evt_data[63]`` (clock to output;
a constant at 9 bits) listed as new. 202 of the 212 ports that both have
moved by more than 20 ps in at least one value, 2,043 values in all in the
functional mode: the port registers' clock arrives 0.21 to 0.47 ns later
than release 1.0's at the slow corner for the front-end, heater and servo
registers, and the scan and reset paths run across a larger die. The
largest moves at the slow corner are ``scan_in[3]`` setup -1.158 ns,
``rst_n`` setup -0.588 ns, ``evt_data[61]`` clock to output -0.433 ns and
``servo_wedge[8]`` setup +0.352 ns. The integration notes list what a
parent moving to the derivative must time again.

Weaknesses
----------

- The ``clk`` port-register skew at the slow corner is 0.485 ns against
  0.5 ns, so a later change to the servo registers' placement or tree could
  break it.
- At the ECO stage the repair warns that switching neighbours could move
  ``net12418``, a 1,363 um segment of the ``rst_n`` buffer tree ahead of
  212 ``RESET_B`` pins, by 0.64 of the supply. The released levels' ECO
  stages warn of the same kind of net (0.62 to 0.71 of the supply). No
  sign-off check judges coupling, and no run has measured a glitch there.
