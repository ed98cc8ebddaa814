Release 1.3: the 140 MHz grade
==============================

Release 1.3 adds ``pregel_tad_140``, the RTL top ``pregel_tad`` hardened
against a 7.143 ns ``clk``, beside the 120 MHz level ``pregel_tad``. The RTL
did not change, so the 120 MHz level is release 1.2's layout: the release
run rebuilt its ECO-stage DEF byte for byte equal to that of release 1.2
(sha256 c91f076e50da). Its figures, record and views are release 1.2's,
and only the memories' clock to ``A_DOUT`` and the slow-corner power are
new on it. The testbench is locked and was run unchanged at each grade's
period.

Release run
-----------

The release run took a clean clone of commit 7713e14 with an empty
``build/`` and ``HOME`` (only ``PATH`` set) and ran ``make signoff`` and then
``make release`` in it:

.. list-table::
   :header-rows: 1

   * - command
     - result
     - time
   * - ``make signoff``
     - SIGNOFF PASS for both levels, every own check of both passing
     - 57 min 28 s
   * - ``make release``
     - the sign-off with the release bars passed for both levels with
       nothing open, every own check of both passing
     - 40 min 5 s

The sign-off's last lines::

    figures: bench_asperity_latency_cycles=18 bench_cycles_per_sample=8 synth_cells=30217 die_area_um2=2.6834e+06 core_area_um2=2.6114e+06 cell_area_um2=7.1382e+05 wire_length_um=2.8201e+06 power_mw=8.5333 period_ns=8.333 setup_slack_ns=0.97605 hold_slack_ns=0.099508 timed_endpoints=33191 exceptions=10 excepted_endpoints=8956 max_delays_ns=8.333
    SIGNOFF PASS pregel_tad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_asperity_latency_cycles=18 bench_cycles_per_sample=8 synth_cells=30530 die_area_um2=2.6834e+06 core_area_um2=2.6114e+06 cell_area_um2=7.1278e+05 wire_length_um=2.7305e+06 power_mw=9.9789 period_ns=7.143 setup_slack_ns=0.39673 hold_slack_ns=0.091455 timed_endpoints=33191 exceptions=16 excepted_endpoints=8956 max_delays_ns=15.476
    SIGNOFF PASS pregel_tad_140: 30 passed; not applicable: frozen, rebuilt, levels, faults

The 140 MHz level counts 16 exceptions against 10, because its functional
mode bounds the crossings at 7.143 ns while its shift mode keeps the
120 MHz shift constraints with their 8.333 ns bounds.

``.ci/run`` from a clean clone with an empty ``HOME`` passed on commit
551c272 in 7 min 15 s, beside other runs, and on commit 3989458 in
5 min 5 s.

The 140 MHz grade
-----------------

.. list-table:: Sign-off slack of ``pregel_tad_140``, ns
   :header-rows: 1

   * - mode
     - setup slow / typ / fast
     - hold slow / typ / fast
   * - func
     - +0.397 / +1.170 / +1.582
     - +0.199 / +0.132 / +0.0915
   * - shift
     - +2.532 / +4.881 / +6.210
     - +0.199 / +0.132 / +0.0915

The worst setup path at the slow corner runs from a coefficient tap of the
matched filter to its product register (``u_mf_bank.tap[2]`` to
``g_template[1].product[17]``), and at the typical and fast corners from
``evt_ready`` to the event unit's asperity count. The worst hold path is
``servo_wedge_strobe`` into the wedge index gate, as in release 1.2.

The sign-off's clock figures: skew 0.621 ns, port-register skew 0.377 ns of
0.5 ns (``heater_code[9]``), clock-pin slew 122.0 ps of 150 ps at typical.
The sign-off gives 30,530 cells after synthesis, a die of 2,683,371 um2,
IR drop 0.039% in touchdown search, DRC, LVS, routing and antennas clean,
coverage 99.6% of lines and 98.3% of branches, and 30 of 30 and 20 of 20
mutants caught. The gate simulation passed all twelve runs of the 140 MHz
case set on the synthesized and the final netlist from every start (24 of
24).

.. list-table:: Memories on the ECO stage's extraction, ns
   :header-rows: 1

   * - memory
     - lead slow
     - lead fast
     - clock to ``A_DOUT``, slow
   * - ``u_mem_base``
     - 1.583
     - 0.640
     - 6.812
   * - ``u_mem_hmean0``
     - 1.612
     - 0.653
     - 6.809
   * - ``u_mem_hmean1``
     - 1.612
     - 0.654
     - 6.808
   * - ``u_mem_hvar0``
     - 1.611
     - 0.653
     - 6.803
   * - ``u_mem_hvar1``
     - 1.587
     - 0.643
     - 6.812
   * - ``u_mem_peak``
     - 1.599
     - 0.652
     - 6.767

The window with 0.1 ns of margin is 1.05 to 2.86 ns (slow) and 0.51 to
2.00 ns (fast), and the access limit T - u is 6.893 ns.

.. list-table:: Power of ``pregel_tad_140``, mW, cells / macros
   :header-rows: 1

   * - run
     - typical
     - slow (125 C)
   * - touchdown search
     - 9.981 / 0.077
     - 8.472 / 0.080
   * - track following
     - 4.712 / 0.049 (47.2%)
     - 3.946 / 0.056 (46.6%)
   * - heads unloaded
     - 0.459 / 0.002 (4.6%)
     - 0.403 / 0.014 (4.8%)
   * - front end strobing, ``proc_en`` low
     - 0.540 / 0.002
     - 0.473 / 0.014
   * - scan shift at 25 MHz
     - 20.613 / 0.701
     - 17.440 / 0.522

The power check holds the two ratios at the typical corner. Touchdown
search rose by 1.44 mW against the 120 MHz level (8.538 mW), which is the
period ratio of 1.167 on 8.538 mW within 0.02 mW. The scan-shift IR drop is
0.019%.

Other checks of the grade, all passing:

- Scan flush of all eight chains (933, 934 x 6 and 84 flops), with no
  ``A_CLK`` edge and no ``A_MEN`` at any macro in 3,992 shift cycles.
- The four-state reset check, on the RTL and the final netlist, with the
  grade's smoke case at 7.143 ns.
- The memory clock check on the RTL and the final netlist, all twelve runs
  of the 140 MHz set.
- The layout check: core, utilization (53.1% at the start, 59.1% placed),
  keep-out, macros, pin sides, routing layers, TopMetal2 spacing, chains,
  ungated registers, 22 spare-cell clusters and the hand-off abstract.
- The views against flat timing, both modes and three corners: 17.1 ps at
  most (``reg_ack`` clock to output, slow), limit 20 ps.
- Against release 1.0: the 214 LEF pins and the 212-row pin order equal,
  the antenna figures of 86 pins reported, each keeping its diffusion area.
  Port-register arrival and the arcs are reported (integration notes, "The
  140 MHz grade").
- The kit's extra DRC rules, run alone from a copy of the configuration
  with ``extra_rules = true`` and ``--only drc``: passed in 33 minutes.
- The kit's antenna deck in its stricter form (``make antenna-analysis
  LEVEL=pregel_tad_140``): 0 markers in 31 rules, 14 minutes.

The 120 MHz level
-----------------

Release 1.3 adds two reports to the level and changes nothing else on it.
The memories' clock to ``A_DOUT`` at the slow corner is 6.766 to 6.819 ns
against 8.083 ns. At the slow corner the standard cells draw 7.260, 3.390,
0.386 and 17.536 mW (touchdown search, track following, heads unloaded,
scan shift) and the macros 0.070, 0.050, 0.014 and 0.521 mW. The memory
lead at the fast corner stays at release 1.2's 0.44 to 0.46 ns, 0.03 ns
above the window's floor, since the level was not laid out anew.

Not run
-------

The kit's density rules (the block draws no fill), an IR drop fed from the
die's bumps, power at the fast corner, and any check of the views at a
parent.
