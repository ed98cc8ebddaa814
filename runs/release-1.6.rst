Release 1.6: metal-only ECO of the LOST clear
=============================================

Release 1.6 makes a ``LOST`` write clear both lost-record counts at the
write's edge W with priority, as an ``ERRORS`` write clears its counts.
Up to release 1.5 the clear was registered in ``pt_regs`` and applied at
W+1, so a record lost at W+1 went uncounted. The change is made on the
signed-off release 1.5 layout of all four levels as a metal-only ECO, the
stage ``eco2``. The frozen RTL, tests and stage scripts stay as release
1.5 built them, and the change to them is ``eco/eco2.patch``, which make
applies to a copy (RTL, model, counter clear bench, interface manual and
specification).

References and facts before the change
--------------------------------------

``make reference-1.5`` wrote ``runs/reference-1.5/`` from a clean clone of
335eed8 built with ``make handoff`` at each level. The four routed DEFs
are release 1.5's: the compact level's (sha256 6adf25fa...) and the three
of release 1.4, equal to ``runs/reference-1.4``. The port arcs of each
level's views are kept for both modes (1,272 arcs a file).

The clear register, its data input's driver and its loads, listed by
``eco/eco2_route.tcl`` on each release 1.5 DEF (distances between cell
origins, wire lengths by layer):

.. list-table::
   :header-rows: 1
   :widths: 16 20 34 30

   * - level
     - decode (driver of D)
     - functional loads of ``u_regs.lost_clear``
     - scan load; output net's wire
   * - ``pregel_tad``
     - ``_45890_`` nor2_1, 12 um away
     - ``_25241_`` inv_1 at 16 um; its output, with 6 loads, runs on
       Metal2 to Metal4 (219 um)
     - ``g_config[14]`` bit 27 SCD; Metal2 28.8, Metal3 15.4 um
   * - ``pregel_tad_140``
     - ``_46110_`` nor2_1, beside it
     - ``_27719_`` a21oi_1 (B1), ``rebuffer2746`` and ``rebuffer2747``
       buf_1, within 25 um; their outputs run on Metal2 to Metal4
     - ``hold12523`` buf_1 ahead of ``lost_other[4]`` SCD; Metal2 33.4,
       Metal3 10.6 um
   * - ``pregel_tad_t4``
     - ``_53749_`` nor2_1, 10 um away
     - ``_29622_`` inv_1 at 23 um; its output runs on Metal2 to Metal5
       (282 um)
     - ``g_config[1]`` bit 1 SCD; Metal2 33.5, Metal3 34.1 um
   * - ``pregel_tad_compact``
     - ``_45890_`` nor2_1, 6 um away
     - ``_25241_`` inv_1 at 14 um; its output runs on Metal2 to Metal4
       (358 um)
     - ``lost_other[0]`` SCD; Metal2 20.6, Metal3 22.6 um

At every level the register's output net and the decode's net lie on
Metal2 and Metal3 and within about 35 um of the register, and the long
wiring of the clear to ``pt_event``'s counters and clock gates hangs on
the inverter or buffers, which keep their nets. Via3 and every layer above
it are therefore held at every level.

The new path was timed on each release 1.5 layout before the change was
committed, with ``make eco2-path`` (one session a corner, sign-off
extraction), from the register's output before the change and from the
decode after it. Worst slack over the ``LOST`` counters and the enables
of the unit clock gates of ``pt_regs`` and ``pt_event`` and the loss
counters' gate:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - level
     - setup, slow, before
     - setup, slow, after
     - hold, fast, before
     - hold, fast, after
   * - ``pregel_tad``
     - +3.394 ns
     - +1.481 ns (``pt_event`` unit gate)
     - +0.323 ns
     - +0.973 ns
   * - ``pregel_tad_140``
     - +2.758 ns
     - +0.507 ns (``pt_regs`` unit gate)
     - +0.163 ns
     - +0.816 ns
   * - ``pregel_tad_t4``
     - +3.382 ns
     - +1.669 ns (``pt_regs`` unit gate)
     - +0.360 ns
     - +0.933 ns
   * - ``pregel_tad_compact``
     - +3.280 ns
     - +1.710 ns (``pt_event`` unit gate)
     - +0.456 ns
     - +0.897 ns

The decode's output slew after the change is at most 0.353 ns at the slow
corner (``pregel_tad_140``, four loads), and no pin of the design breaks a
slew, capacitance or fanout limit, so the decode drives the moved loads
without a spare buffer. Setup falls because the path now starts at the
register port's request registers and runs through the decode in the
same cycle. At 140 MHz the ``pt_regs`` unit gate's enable keeps +0.507 ns,
against the level's worst path of +0.257 ns elsewhere.

No locked case changes with the new rule:

- ``make lost-rule-check`` replays every committed case (``cases``,
  ``cases_140``, ``cases_t4`` and the power sets, each regenerated equal to
  its files first) under the model's rule, the patched rule and the
  frozen rule, and compares every read, record and heater change: none
  differs. Only ``ready`` loses records, and its one ``LOST`` write comes
  9,155 edges after the last loss. Its self-test of six synthetic cases,
  with a loss 0, 1 and 2 edges after a ``LOST`` write, reports the three
  that change and exits 1. The run took 6 min 51 s.
- With the patched model, every committed case set is generated again
  equal to its files (``make eco2-cases-check``, 334 s).

The patch and its benches
-------------------------

``pt_regs`` drives ``lost_clear`` from the write decode instead of a
register of it. The model takes the ``LOST`` clear ahead of a queue or
FIFO loss at the write's edge. The counter clear bench expects a loss at
W+1 and W+2 to be counted and checks W-1 to W+2 for all five fields (22
checks). The interface manual's register table and ordering cases give
the new rule and the read-to-clear window of both counters (27 ``clk``
edges at 120 MHz, 31 or 32 at 140 MHz, for a host at the testbench's
pace), and the specification has the section "Release 1.6: metal-only ECO
of the LOST clear".

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - bench
     - patched RTL or netlist
     - frozen RTL or release 1.5 netlist
   * - counter clear bench, patched (``make eco2-counters``)
     - 22 of 22
     - fails 2 of 22, the two ``LOST`` fields at W+1
   * - counter clear bench, frozen (``make counter-clear-check``)
     - not run on the patched RTL
     - 15 of 15
   * - ``LOST`` clear cases, RTL, each level's set
     - 12 of 12
     - fails the three ``LOST`` cases at W+1 (FIFO, asperity queue, source)
   * - ``LOST`` clear cases, netlists
     - 12 of 12 on every ``eco2`` netlist
     - fails the same three on every release 1.5 netlist

The ``LOST`` clear cases come from ``model/gen_lost_clear.py`` with the
patched model, which checks from its trace that each loss or drop falls
on the intended edge before it writes a case. They take 0.2 to 1.1 s a
case.

The stage eco2
--------------

``eco/eco2_route.tcl`` reads the release 1.5 DEF, moves the functional
loads to the decode, keeps the scan input (and at ``pregel_tad_140`` the
hold buffer ahead of it) on the register's output, holds every other wire
as a fixed special wire of its own net, and routes the two nets on Metal2
and Metal3. ``eco/eco2_splice.py`` puts their routes into the release 1.5
DEF, and ``eco/eco2_load.tcl`` reads the result back, checks DRC,
antennas, placement and the supply grid, and writes the same DEF again.
The routed DEF differs from release 1.5's in the two nets alone, and is
the same in every run (sha256 de09f96d... at ``pregel_tad``).

.. list-table::
   :header-rows: 1
   :widths: 16 28 14 14 28

   * - level
     - nets changed
     - router violations
     - spare cells used
     - wire after (decode net; register net)
   * - ``pregel_tad``
     - ``_22214_``, ``u_regs.lost_clear``
     - 0
     - none
     - 34.7 um; 33.9 um
   * - ``pregel_tad_140``
     - ``_22092_``, ``u_regs.lost_clear``
     - 0
     - none
     - 44.9 um; 28.4 um
   * - ``pregel_tad_t4``
     - ``_25871_``, ``u_regs.lost_clear``
     - 0
     - none
     - 25.2 um; 59.6 um
   * - ``pregel_tad_compact``
     - ``_22214_``, ``u_regs.lost_clear``
     - 0
     - none
     - 25.4 um; 39.4 um

The layers that changed are Metal1 (the landing pads of new Via1 cuts),
Via1, Metal2, Via2 and Metal3 at every level. The register's output net is
routed again in full, since the router cannot keep part of a net's wire
and add to it; it is short and lies beside the register.

Sign-off of the eco2 layouts
----------------------------

Each level's ECO configuration (``signoff/LEVEL_eco2.toml``) was run with
``--record`` on the content of commit 9e6070a (the figures committed in
013c85f): SIGNOFF PASS in both modes, 30 checks passed, at every level.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - ``pregel_tad``
     - ``pregel_tad_140``
     - ``pregel_tad_t4``
     - ``pregel_tad_compact``
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 2
     - 2
     - 2
     - 2
   * - setup, release 1.5 / 1.6
     - +0.819 / +0.819 ns
     - +0.257 / +0.257 ns
     - +0.411 / +0.411 ns
     - +0.568 / +0.568 ns
   * - hold, release 1.5 / 1.6
     - +0.0992 / +0.0992 ns
     - +0.1003 / +0.1003 ns
     - +0.0967 / +0.0967 ns
     - +0.0597 / +0.0597 ns
   * - cells after synthesis, patched RTL
     - 30,497
     - 30,841
     - 35,315
     - 30,497
   * - excepted endpoints, release 1.5 / 1.6
     - 8,966 / 9,102
     - 8,966 / 9,102
     - 11,018 / 11,154
     - 8,966 / 9,102

The frozen check held ports, pins, pin order, outline, clock tree,
placement and base layers, and Via3, Metal4, Via4, Metal5, TopVia1,
TopMetal1, TopVia2 and TopMetal2. Equivalence proved each netlist equal to
the patched RTL's synthesis with ``scan_en`` low. The 136 more excepted
endpoints are the ``LOST`` counters and gate enables, which the register
port's request fields now reach through the decode in one cycle, under
the port's existing maximum-delay exception.

Release run
-----------

Two clean clones of commit 013c85f under /work, each with an empty
``build/`` and ``HOME`` (only ``PATH`` set), ran ``make signoff`` and
``make release`` side by side:

.. list-table::
   :header-rows: 1

   * - command
     - result
     - time
   * - ``make signoff``
     - SIGNOFF PASS of every level's ``eco2`` configuration, every own check
       of each passing, the counter clear bench frozen and patched, and
       every case set generated again with the patched model
     - 204 min 35 s
   * - ``make release``
     - the same with the sign-off's release bars, nothing open
     - 203 min 44 s

At each level the rebuilt release 1.5 DEF equalled release 1.5's (and, at
the three older levels, release 1.4's) by sha256, and the ``eco2`` DEF was
the same in both clones and in the working build (de09f96d, 62c220c7,
638192de and 56cf3679 for ``pregel_tad``, ``pregel_tad_140``,
``pregel_tad_t4`` and ``pregel_tad_compact``). The sign-off's last lines,
the same in both runs::

    figures: bench_asperity_latency_cycles=18 bench_cycles_per_sample=8 synth_cells=30497 die_area_um2=2.6834e+06 core_area_um2=2.6114e+06 cell_area_um2=7.218e+05 wire_length_um=2.8311e+06 power_mw=8.5544 period_ns=8.333 setup_slack_ns=0.81927 hold_slack_ns=0.099203 timed_endpoints=33221 exceptions=10 excepted_endpoints=9102 max_delays_ns=8.333
    SIGNOFF PASS pregel_tad-eco2: 31 passed; not applicable: rebuilt, levels, faults
    figures: bench_asperity_latency_cycles=18 bench_cycles_per_sample=8 synth_cells=30841 die_area_um2=2.6834e+06 core_area_um2=2.6114e+06 cell_area_um2=7.2348e+05 wire_length_um=2.7879e+06 power_mw=10.086 period_ns=7.143 setup_slack_ns=0.25669 hold_slack_ns=0.10028 timed_endpoints=33221 exceptions=16 excepted_endpoints=9102 max_delays_ns=15.476
    SIGNOFF PASS pregel_tad_140-eco2: 31 passed; not applicable: rebuilt, levels, faults
    figures: bench_asperity_latency_cycles=18 bench_cycles_per_sample=8 synth_cells=35315 die_area_um2=2.8345e+06 core_area_um2=2.7605e+06 cell_area_um2=8.0693e+05 wire_length_um=3.1696e+06 power_mw=9.5271 period_ns=8.333 setup_slack_ns=0.41146 hold_slack_ns=0.096678 timed_endpoints=36773 exceptions=10 excepted_endpoints=11154 max_delays_ns=8.333
    SIGNOFF PASS pregel_tad_t4-eco2: 31 passed; not applicable: rebuilt, levels, faults
    figures: bench_asperity_latency_cycles=18 bench_cycles_per_sample=8 synth_cells=30497 die_area_um2=2.2776e+06 core_area_um2=1.8082e+06 cell_area_um2=7.1585e+05 wire_length_um=2.5626e+06 power_mw=8.5489 period_ns=8.333 setup_slack_ns=0.56777 hold_slack_ns=0.05971 timed_endpoints=33221 exceptions=10 excepted_endpoints=9102 max_delays_ns=8.333
    SIGNOFF PASS pregel_tad_compact-eco2: 31 passed; not applicable: rebuilt, levels, faults

The own checks at each ``eco2`` layout, the same in both runs as in the
working build:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - check
     - ``pregel_tad``
     - ``pregel_tad_140``
     - ``pregel_tad_t4``
     - ``pregel_tad_compact``
   * - scan flush, every chain, no macro clocked or enabled
     - 934/935 x 7, 84
     - 934/935 x 7, 84
     - 1,026 x 7, 84
     - 934/935 x 7, 84
   * - reset check, RTL and netlist; memory clock check, 12 runs each
     - pass; 12 and 12
     - pass; 12 and 12
     - pass; 12 and 12
     - pass; 12 and 12
   * - layout check: placed; spare cells used, left
     - 59.4%; 0, 264
     - 59.5%; 0, 264
     - 59.3%; 0, 264
     - 69.9%; 0, 252
   * - clock-pin slew, slow / typ / fast
     - 197.8 / 123.3 / 77.4 ps
     - 199.1 / 124.2 / 82.2 ps
     - 196.9 / 123.0 / 77.5 ps
     - 197.7 / 124.7 / 78.9 ps
   * - power, search / track / unloaded (cells, typical)
     - 8.556 / 3.950 / 0.398 mW
     - 10.093 / 4.669 / 0.441 mW
     - 10.119 / 5.366 / 0.421 mW
     - 8.547 / 3.958 / 0.421 mW
   * - power at 125 C, search / track / unloaded
     - 7.264 / 3.310 / 0.355 mW
     - 8.559 / 3.907 / 0.389 mW
     - 8.565 / 4.488 / 0.377 mW
     - 7.253 / 3.315 / 0.374 mW
   * - scan shift, cells; IR drop at shift, worst rail
     - 21.187 mW; 0.028%
     - 21.106 mW; 0.022%
     - 23.439 mW; 0.022%
     - 21.004 mW; 0.025%
   * - supply current density, worst
     - 0.117 (Metal1)
     - 0.102 (Metal1)
     - 0.142 (Metal1)
     - 0.155 (Metal1)
   * - ``LOST`` clear cases on the netlist
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - port arcs against release 1.5's, both modes
     - within 0.1 ps
     - within 0.1 ps
     - within 0.1 ps
     - within 0.1 ps
   * - views against flat timing, both modes
     - the same report as release 1.5's
     - the same report as release 1.5's
     - the same report as release 1.5's
     - the same report as release 1.5's
   * - read wires against release 1.4's
     -
     -
     -
     - no longer at any memory

The shift power moved by 1 to 2 uW at three levels, because the
register's output net, which the scan chain uses, was routed again.

The kit's extra DRC rules (``make eco2-extra-rules``) passed and the
stricter antenna deck (``make eco2-antenna``) found 0 markers in 31 rules
on each ``eco2`` GDS, run from the working build at low priority beside
the release runs (49, 52, 49 and 41 min, and 32, 32, 21 and 18 min).

Each level took 40 to 60 minutes: the flow to release 1.5's GDS, the
change, a sign-off of about 15 minutes, the views and power runs, and the
own checks, most of which run one simulation or timing session after
another.

``.ci/run`` from clean clones of 013c85f with an empty ``HOME`` passed in
1,813 s and 1,283 s, both at low priority beside the release runs.

Not run
-------

- The frozen sign-off of release 1.5 itself (``make signoff-1.5``) was not
  run again; its layouts were rebuilt equal to release 1.5's.
- The comparisons with releases 1.0 and 1.3 at the ``eco2`` layouts.
- A check of the views at a parent, the kit's density rules, power at the
  fast corner and IR drop from bumps, as at release 1.5.
