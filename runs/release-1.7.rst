Release 1.7: the 1,024-wedge derivative beside release 1.6's four layouts
=========================================================================

Release 1.7 adds ``pregel_tad_w1024`` (run records "Wedge width and the
released netlists", "First layout of the 1,024-wedge derivative", "Cases
and testbench of the 1,024-wedge derivative", "Routing and sign-off of the
1,024-wedge derivative" and "History-word sweep") and keeps the four 9-bit
levels' release 1.6 layouts. The release commit is 6c2e5cd.

Release runs
------------

Clean clones of 6c2e5cd under /work, each with an empty ``build/`` and
``HOME`` (only ``PATH`` set), ran ``make signoff`` and ``make release``.
Each level's flow runs at the pinned 8 threads and each sign-off run at 4
cores, so every figure repeats whatever the load.

.. list-table::
   :header-rows: 1

   * - command
     - levels at a time
     - result
     - time
   * - ``make signoff``
     - 3
     - SIGNOFF PASS at all five configurations, every own check passing
     - 84 min 23 s
   * - ``make release RELEASE_JOBS=2``
     - 2
     - the same with the sign-off's release bars, nothing open
     - 118 min 14 s

Two earlier attempts did not count. A first pair from commit e10c3c3,
each at three levels a time, ran beside CI and the derivative's extra DRC
rules; at 13:11 the machine's 47 GB were full (six sign-off runs of about
5 GB each), and the kernel's out-of-memory killer ended ``pregel_tad``'s
sign-off in ``make release``. Both CI and the extra rules were stopped and
``make release`` was started again at two levels a time. Its log then
showed that ``make handoff`` of the derivative had run no comparison: the
``handoff`` rule named its comparisons through a variable set after the
rule, which make expands when it reads the rule. Commit 6c2e5cd sets the
list first (``make -n handoff`` now lists the arrival, pin and arc
comparisons at every level), and both runs were started again from it.
With ``make signoff`` at three levels and ``make release`` at two, the
machine's memory in use peaked at 28.6 GB (sampled every 10 s).

Each level's make took, from the start of its run to its last own check:

.. list-table::
   :header-rows: 1

   * - level
     - ``make signoff`` (started 14:37)
     - ``make release`` (started 14:11)
   * - ``pregel_tad_w1024``
     - 41 min
     - 48 min
   * - ``pregel_tad``
     - 35 min
     - 42 min
   * - ``pregel_tad_140``
     - 35 min
     - 33 min after ``pregel_tad``
   * - ``pregel_tad_t4``
     - 36 min after ``pregel_tad``
     - 36 min after ``pregel_tad_w1024``
   * - ``pregel_tad_compact``
     - 31 min after ``pregel_tad_140``
     - 32 min after ``pregel_tad_140``

The benches and checks that span levels (``release-common``: the counter
clear bench frozen and patched, every case set against its generator with
the head's and the patched model, the derivative's copy at 9 bits against
release 1.6's patched synthesis, and the history-word sweep at both widths
with its fault copies and wrong expectations) took about 13 minutes at the
end of each run, and 23 minutes in the working build beside the release
runs.

The sign-off lines, the same in both runs::

    figures: bench_asperity_latency_cycles=18 bench_cycles_per_sample=8 synth_cells=34187 die_area_um2=4.0519e+06 core_area_um2=3.9634e+06 cell_area_um2=8.2249e+05 wire_length_um=3.2153e+06 power_mw=8.6013 period_ns=8.333 setup_slack_ns=0.69372 hold_slack_ns=0.096432 timed_endpoints=37773 exceptions=10 excepted_endpoints=9206 max_delays_ns=8.333
    SIGNOFF PASS pregel_tad_w1024: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_asperity_latency_cycles=18 bench_cycles_per_sample=8 synth_cells=30497 die_area_um2=2.6834e+06 core_area_um2=2.6114e+06 cell_area_um2=7.218e+05 wire_length_um=2.8311e+06 power_mw=8.5544 period_ns=8.333 setup_slack_ns=0.81927 hold_slack_ns=0.099203 timed_endpoints=33221 exceptions=10 excepted_endpoints=9102 max_delays_ns=8.333
    SIGNOFF PASS pregel_tad-eco2: 31 passed; not applicable: rebuilt, levels, faults
    figures: bench_asperity_latency_cycles=18 bench_cycles_per_sample=8 synth_cells=30841 die_area_um2=2.6834e+06 core_area_um2=2.6114e+06 cell_area_um2=7.2348e+05 wire_length_um=2.7879e+06 power_mw=10.086 period_ns=7.143 setup_slack_ns=0.25669 hold_slack_ns=0.10028 timed_endpoints=33221 exceptions=16 excepted_endpoints=9102 max_delays_ns=15.476
    SIGNOFF PASS pregel_tad_140-eco2: 31 passed; not applicable: rebuilt, levels, faults
    figures: bench_asperity_latency_cycles=18 bench_cycles_per_sample=8 synth_cells=35315 die_area_um2=2.8345e+06 core_area_um2=2.7605e+06 cell_area_um2=8.0693e+05 wire_length_um=3.1696e+06 power_mw=9.5271 period_ns=8.333 setup_slack_ns=0.41146 hold_slack_ns=0.096678 timed_endpoints=36773 exceptions=10 excepted_endpoints=11154 max_delays_ns=8.333
    SIGNOFF PASS pregel_tad_t4-eco2: 31 passed; not applicable: rebuilt, levels, faults
    figures: bench_asperity_latency_cycles=18 bench_cycles_per_sample=8 synth_cells=30497 die_area_um2=2.2776e+06 core_area_um2=1.8082e+06 cell_area_um2=7.1585e+05 wire_length_um=2.5626e+06 power_mw=8.5489 period_ns=8.333 setup_slack_ns=0.56777 hold_slack_ns=0.05971 timed_endpoints=33221 exceptions=10 excepted_endpoints=9102 max_delays_ns=8.333
    SIGNOFF PASS pregel_tad_compact-eco2: 31 passed; not applicable: rebuilt, levels, faults

The four ``eco2`` figures are release 1.6's, digit for digit.

Rebuilt layouts
---------------

In both runs every 9-bit synthesis was release 1.5's netlist (68a11059,
285fb2d9, 76499f70, 68a11059 for ``pregel_tad``, ``pregel_tad_140``,
``pregel_tad_t4``, ``pregel_tad_compact``) and every patched synthesis
release 1.6's. Each release 1.5 DEF was rebuilt equal to release 1.5's
(c80236c8, b26a337b, fc057124, 6adf25fa), and at the three older levels to
release 1.4's, and each ``eco2`` DEF equal to release 1.6's (de09f96d,
62c220c7, 638192de, 56cf3679), by ``make compare-layout-1.5``,
``compare-layout-1.4`` and ``compare-layout-1.6`` in each level's run.

The derivative's ECO-stage DEF was the same in both clones and in the
working build (sha256 257629fa...).

Own checks
----------

Every own check of each level passed in both runs, with the figures of
the working build: at each 9-bit level the scan flush, the four-state reset
check, the layout check, the memory clock check on RTL and netlist, the
clock-pin slew, the current density, the ``LOST`` clear cases on the
netlist, the views against flat timing and against release 1.5's arcs
(within 20 ps), and the power of every mode with the IR drop at the shift
power; at the derivative the same checks, its views against flat timing
(7.6 ps), its clock arrival and pin order against release 1.0, its arcs
against ``pregel_tad``'s release 1.6 views (pins and kinds match; 202
ports moved by more than 20 ps, listed), the history-valid vectors' nets,
paths and power share, and the history-word sweep on its RTL and netlist
(run record "Routing and sign-off of the 1,024-wedge derivative" has the
figures).

Run separately from the working build
-------------------------------------

- the kit's extra DRC rules on the derivative's GDS (``make extra-rules
  LEVEL=pregel_tad_w1024``): passed (2,542 s);
- the stricter antenna deck on the derivative's GDS (``make
  antenna-analysis LEVEL=pregel_tad_w1024``): 0 markers in 31 rules.

The 9-bit levels' extra rules and stricter antenna deck were run on their
``eco2`` GDS at release 1.6; the layouts are those, byte for byte.

CI
--

``.ci/run`` from a clean clone of 6c2e5cd with an empty ``HOME``: PASS in
675 s (11 min 15 s) with nothing else running, and 748 s at low priority
beside the two release runs. It adds the history-word sweep on the RTL at
both widths to release 1.7's first step; the derivative's flow to detailed
placement, its equivalence, early sign-off and floorplan check run there
as before.

Not run
-------

- The frozen sign-off of release 1.5 itself (``make signoff-1.5``); its
  layouts were rebuilt equal to release 1.5's.
- The comparisons with releases 1.0 and 1.3 at the ``eco2`` layouts, and the
  derivative's arcs against release 1.0's (it is compared with
  ``pregel_tad``'s release 1.6 views).
- A check of the views at a parent, the kit's density rules, power at the
  fast corner, and an IR drop fed from the die's bumps.
- ``make lost-rule-check``, which has not changed since release 1.6.
