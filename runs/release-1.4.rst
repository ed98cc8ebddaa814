Release 1.4: the four-template derivative
=========================================

Release 1.4 holds three levels of the RTL top ``pregel_tad`` on one RTL:
``pregel_tad`` at 120 MHz, ``pregel_tad_140`` and the four-template
derivative ``pregel_tad_t4``. The lane changes of the derivative's RTL
freeze (commit 4ad110e) are shared, so both two-template levels were laid
out and signed off again at the targets of their releases. The layouts and
the fixes on the way are in run record "Layout of release 1.4".

Release run
-----------

The release run took two clean clones of commit b13b212, each with an
empty ``build/`` and ``HOME`` (only ``PATH`` set), and ran ``make signoff``
in one and ``make release`` in the other, side by side:

.. list-table::
   :header-rows: 1

   * - command
     - result
     - time
   * - ``make signoff``
     - SIGNOFF PASS for all three levels, every own check of each passing
     - 88 min 10 s
   * - ``make release``
     - the sign-off with the release bars passed for all three levels with nothing open, every own check of each passing
     - 88 min 7 s

The sign-off's last lines::

    figures: bench_asperity_latency_cycles=18 bench_cycles_per_sample=8 synth_cells=30505 die_area_um2=2.6834e+06 core_area_um2=2.6114e+06 cell_area_um2=7.218e+05 wire_length_um=2.8311e+06 power_mw=8.5544 period_ns=8.333 setup_slack_ns=0.81927 hold_slack_ns=0.099203 timed_endpoints=33221 exceptions=10 excepted_endpoints=8966 max_delays_ns=8.333
    SIGNOFF PASS pregel_tad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_asperity_latency_cycles=18 bench_cycles_per_sample=8 synth_cells=30847 die_area_um2=2.6834e+06 core_area_um2=2.6114e+06 cell_area_um2=7.2348e+05 wire_length_um=2.7879e+06 power_mw=10.086 period_ns=7.143 setup_slack_ns=0.25669 hold_slack_ns=0.10028 timed_endpoints=33221 exceptions=16 excepted_endpoints=8966 max_delays_ns=15.476
    SIGNOFF PASS pregel_tad_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_asperity_latency_cycles=18 bench_cycles_per_sample=8 synth_cells=35357 die_area_um2=2.8345e+06 core_area_um2=2.7605e+06 cell_area_um2=8.0693e+05 wire_length_um=3.1696e+06 power_mw=9.5271 period_ns=8.333 setup_slack_ns=0.41146 hold_slack_ns=0.096681 timed_endpoints=36773 exceptions=10 excepted_endpoints=11018 max_delays_ns=8.333
    SIGNOFF PASS pregel_tad_t4: 30 passed; not applicable: frozen, rebuilt, levels, faults

``.ci/run`` from a clean clone with an empty ``HOME`` passed on commit
b13b212 in 12 min 28 s, at low priority beside the two release runs.

Before the release run, each level's sign-off was run with ``--record`` on
the same layouts (``runs/signoff.csv``): 607 s for ``pregel_tad``, 654 s
for ``pregel_tad_t4``, and about 11 minutes for ``pregel_tad_140``. An
earlier sign-off of the derivative failed eight checks, because the tree
stage named a net and a cell ``clk_registers_split0`` when the register
root had nine loads, which made the written netlist unreadable; commit
5a190c0 gives the split nets names of their own.

``make equivalence-release-1.3``, which proves a two-template level's
synthesized netlist equal to release 1.3's register by register, is a
target of commit ed76979, whose RTL is that of d7bbb8c, where the count's
selection alone had changed. Run again there, both levels were EQUIVALENT
in strict mode with 6,815 stores each. At the head the lanes differ, so the
target was removed.

``pregel_tad``: release 1.4 against release 1.2
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (b39e32c)
     - release 1.4
   * - cells after synthesis (sign-off count)
     - 30,217
     - 30,505
   * - setup, slow, func / shift
     - +0.976 / +2.495 ns
     - +0.819 / +2.205 ns
   * - hold, fast
     - +0.0995 ns
     - +0.0992 ns
   * - port-register skew, slow
     - 0.385 ns
     - 0.352 ns
   * - clock-pin slew at typical (registers)
     - 145.8 ps
     - 123.3 ps
   * - memory clock lead, slow / fast
     - 1.11 to 1.14 / 0.44 to 0.46 ns
     - 1.36 to 1.43 / 0.54 to 0.58 ns
   * - memory clock to ``A_DOUT``, slow (limit 8.083 ns)
     - 6.766 to 6.819 ns
     - 6.752 to 6.806 ns
   * - port registers' mean clock against release 1.0, slow (afe, heater, servo, evt)
     - -0.022 to +0.060 ns
     - +0.167, +0.315, +0.188, -0.087 ns
   * - power, search / track / unloaded (cells, typical)
     - 8.538 / 4.039 (47.3%) / 0.436 (5.1%) mW
     - 8.556 / 3.950 (46.2%) / 0.398 (4.6%) mW
   * - macros, search / track / unloaded
     - 0.067 / 0.042 / 0.002 mW
     - 0.067 / 0.042 / 0.002 mW
   * - power at 125 C, search / track / unloaded (cells)
     - 7.260 / 3.390 / 0.386 mW
     - 7.264 / 3.310 / 0.355 mW
   * - scan shift at 25 MHz, cells / macros
     - 20.710 / 0.701 mW
     - 21.186 / 0.701 mW
   * - IR drop, search / shift
     - 0.033% / 0.022%
     - 0.043% / 0.028%
   * - views against flat timing
     - 5.4 ps
     - 4.9 ps
   * - coverage, lines / branches; mutants
     - 99.6% / 98.3%; 30/30, 20/20
     - 99.6% / 98.3%; 30/30, 20/20
   * - scan chains
     - 934 x 6, 933, 84 flops
     - 935 x 4, 934 x 3, 84 flops
   * - DRC, LVS, routing, antennas
     - clean
     - clean

Touchdown search is 0.018 mW over release 1.2. By module the filter bank
draws 1.708 mW against 1.855 mW, and the clock tree 1.524 mW against
1.349 mW: the trunk 0.200 against 0.222 mW, but the gated branches of the
harmonic demodulator (0.594 against 0.519 mW), the baseline (0.345 against
0.298 mW) and the filter bank (0.315 against 0.246 mW) more. Those
branches grew with the buffer-only tree, the 200 um bound on sink clusters
and the slew sizing, which the routed layouts needed to keep clock-pin slew
inside 150 ps at typical. Unbounded clusters gave 0.12 mW less at the tree
stage but leaves 550 um across; a 100 um bound gave 0.27 mW more (run
record "Layout of release 1.4").

``pregel_tad_140``: release 1.4 against release 1.3
----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (7713e14)
     - release 1.4
   * - cells after synthesis (sign-off count)
     - 30,530
     - 30,847
   * - setup, slow / typ / fast, func
     - +0.397 / +1.170 / +1.582 ns
     - +0.257 / +1.048 / +1.492 ns
   * - setup, slow, shift
     - +2.532 ns
     - +1.718 ns
   * - hold, slow / typ / fast
     - +0.199 / +0.132 / +0.0915 ns
     - +0.284 / +0.176 / +0.1003 ns
   * - port-register skew, slow
     - 0.377 ns
     - 0.355 ns
   * - clock-pin slew at typical (registers)
     - 122.0 ps
     - 124.2 ps
   * - memory clock lead, slow / fast (window 1.05 to 2.86 / 0.51 to 2.00 ns)
     - 1.58 to 1.61 / 0.64 to 0.65 ns
     - 1.53 to 1.54 / 0.62 to 0.63 ns
   * - memory clock to ``A_DOUT``, slow (limit 6.893 ns)
     - 6.767 to 6.812 ns
     - 6.772 to 6.808 ns
   * - port registers' mean clock against release 1.0, slow (afe, heater, servo, evt)
     - +0.25 to +0.38, -0.02 ns
     - +0.257, +0.330, +0.347, +0.030 ns
   * - power, search / track / unloaded (cells, typical)
     - 9.981 / 4.712 (47.2%) / 0.459 (4.6%) mW
     - 10.093 / 4.669 (46.3%) / 0.441 (4.4%) mW
   * - macros, search / track / unloaded
     - 0.077 / 0.049 / 0.002 mW
     - 0.077 / 0.049 / 0.002 mW
   * - power at 125 C, search / track / unloaded (cells)
     - 8.472 / 3.946 / 0.403 mW
     - 8.559 / 3.907 / 0.389 mW
   * - scan shift at 25 MHz, cells / macros
     - 20.613 / 0.701 mW
     - 21.104 / 0.700 mW
   * - IR drop, search / shift
     - 0.039% / 0.019%
     - 0.041% / 0.022%
   * - views against flat timing
     - 17.1 ps
     - 5.4 ps
   * - coverage, lines / branches; mutants
     - 99.6% / 98.3%; 30/30, 20/20
     - 99.6% / 98.3%; 30/30, 20/20
   * - DRC, LVS, routing, antennas
     - clean
     - clean

The worst setup path at the slow corner is still a filter lane path
(``u_mf_bank.tap[1]`` to ``g_template[0]``'s lane sum), +0.257 ns against
+0.397 ns. Heads-unloaded power is 0.018 mW lower than release 1.3's, and
the trunk holds 24 cells (0.215 mW). Touchdown search is 0.112 mW higher:
the clock tree draws 1.758 mW, with buffer leaves where the tree builder
had chosen inverters at the changed RTL's tree stage (1.113 against
1.049 mW there), and the same cluster bound and slew sizing as at
120 MHz.

``pregel_tad_t4``
-----------------

The derivative has no earlier release. Its figures against its targets,
from its sign-off and own checks:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.4
   * - cells after synthesis (sign-off count)
     - at most 72,600
     - 35,357
   * - die area
     - at most 2,834,500 um2
     - 2,834,456 um2
   * - setup, slow, func / shift; typical and fast func
     - 0 ns
     - +0.411 / +1.679 ns; +1.763, +2.438 ns
   * - hold, slow / typ / fast
     - 0 ns
     - +0.288 / +0.172 / +0.0967 ns
   * - port-register skew, slow
     - at most 0.5 ns
     - 0.209 ns
   * - clock-pin slew at typical (registers)
     - at most 150 ps
     - 123.0 ps
   * - track following / heads unloaded against touchdown search
     - at most 55% / 15%
     - 53.0% / 4.2%
   * - IR drop, search / shift
     - at most 2.5%
     - 0.031% / 0.022%
   * - views against flat timing, both modes
     - 20 ps
     - 5.3 ps
   * - coverage, lines / branches
     - 90% / 90%
     - 99.6% / 98.3%
   * - mutants, all / control
     - 85% / 70%
     - 29 of 30 / 20 of 20
   * - DRC, LVS, routing, antennas
     - clean
     - clean

The worst setup path at the slow corner runs from the tap register to a
product register (``u_mf_bank.tap[1]`` to ``g_template[3]``), as at the
freeze. The memory lead and each memory's clock to ``A_DOUT`` on the ECO
stage's extraction, ns, against a window of 1.05 to 4.05 ns (slow) and
0.51 to 2.00 ns (fast) and an access limit of 8.083 ns:

.. list-table::
   :header-rows: 1

   * - memory
     - lead slow
     - lead fast
     - clock to ``A_DOUT``, slow
   * - ``u_mem_base``
     - 1.498
     - 0.609
     - 6.787
   * - ``u_mem_hmean0``
     - 1.533
     - 0.625
     - 6.782
   * - ``u_mem_hmean1``
     - 1.491
     - 0.611
     - 6.800
   * - ``u_mem_hvar0``
     - 1.533
     - 0.625
     - 6.787
   * - ``u_mem_hvar1``
     - 1.516
     - 0.619
     - 6.783
   * - ``u_mem_peak``
     - 1.526
     - 0.620
     - 6.753

Power at sign-off, typical corner, final netlist with extracted parasitics,
standard cells in mW. Track following is 53.0% of touchdown search, against
52.1% at the freeze's tree stage and 52.9% on the trial routing of
755b937; heads unloaded is 4.2%. By module and by clock branch:

.. list-table::
   :header-rows: 1

   * - module or branch
     - search
     - track
     - unloaded
   * - ``u_hdemod``
     - 3.731
     - 0.047
     - 0.003
   * - ``u_mf_bank``
     - 2.974
     - 2.787
     - 0.003
   * - clock tree
     - 1.814
     - 1.208
     - 0.227
   * - ``u_baseline``
     - 0.763
     - 0.719
     - 0.003
   * - ``u_hstats``, ``u_asperity``, ``u_afe_capture``, ``u_wedge_ctrl``, ``u_event``
     - 0.677
     - 0.456
     - 0.105
   * - the rest
     - 0.160
     - 0.149
     - 0.080
   * - total
     - 10.119
     - 5.366
     - 0.421
   * - clock branch: ungated trunk (34 cells)
     - 0.215
     - 0.215
     - 0.215
   * - clock branch: ``u_mf_bank`` unit gate
     - 0.518
     - 0.490
     - 0.000
   * - clock branch: ``u_hdemod`` unit gate
     - 0.586
     - 0.033
     - 0.000
   * - clock branch: ``u_baseline`` unit gate
     - 0.366
     - 0.346
     - 0.001

In every mode, cells / macros, mW:

.. list-table::
   :header-rows: 1

   * - run
     - typical
     - slow (125 C)
   * - touchdown search, all templates programmed
     - 10.119 / 0.067
     - 8.565 / 0.070
   * - track following
     - 5.366 / 0.040
     - 4.488 / 0.048
   * - heads unloaded
     - 0.421 / 0.002
     - 0.377 / 0.014
   * - front end strobing, ``proc_en`` low
     - 0.487 / 0.002
     - 0.434 / 0.014
   * - scan shift at 25 MHz
     - 23.438 / 0.704
     - 19.809 / 0.524

The static IR drop at the scan-shift power is 0.022% (VDD) and 0.022%
(VSS). The scan chains hold 1,026 flops each and 84 on ``reg_clk``.

The views are named for the level (``pregel_tad_t4.lef``,
``pregel_tad_t4_slow.lib`` with library ``pregel_tad_t4_slow``, and so on),
and the view comparison holds each Liberty view to the one cell
``pregel_tad``. The pins and their order along each edge equal release
1.0's by name; their positions follow the derivative's longer edges.

Mutant 19 of the sign-off's draw survives: bit 6 of ``g_template[2]``'s
lane-0 weight stuck at 1 in the reduction OR that forms the lane's
``live`` term. With a zero weight every multiple is zero, and a negated
row, 0x1FF, plus its carry equals the unnegated row, 0x200, so the sum
never changes. ``scripts/lane_live.py`` evaluates one lane's rows for all
2,048 held samples and 256 weights against the product and finds no
difference with ``live`` forced to 1 (and 524,288 differences when the
sign constant is dropped). No test can catch the mutant, and the design was
not changed; ``live`` only holds the digits' signs still for power.

Not run
-------

The kit's extra DRC rules (the sign-off leaves them out for a block of over
10,000 cells) and the stricter antenna deck (``make antenna-analysis``) on
release 1.4's GDS, the kit's density rules (the block draws no fill), an IR
drop fed from the die's bumps, power at the fast corner, and any check of
the views at a parent.
