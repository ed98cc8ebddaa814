Release 1.5: the compact level
==============================

Release 1.5 adds ``pregel_tad_compact``, the 120 MHz two-template block on
a die of 2,277,553 um2, 15.1% below release 1.0's 2,683,371 um2, beside
the three levels of release 1.4. It changes no RTL. The compact level's
arrangements and the fixes on the way are in run record "First layout of
the compact level".

Release run
-----------

The release run took two clean clones of commit 335eed8, each with an
empty ``build/`` and ``HOME`` (only ``PATH`` set), and ran ``make signoff``
in one and ``make release`` in the other, side by side:

.. list-table::
   :header-rows: 1

   * - command
     - result
     - time
   * - ``make signoff``
     - SIGNOFF PASS for all four levels, every own check of each passing,
       and the counter clear bench
     - 143 min 52 s
   * - ``make release``
     - the sign-off with the release bars passed for all four levels with
       nothing open, every own check of each passing
     - 143 min 53 s

The sign-off's last lines, the same in both runs::

    figures: bench_asperity_latency_cycles=18 bench_cycles_per_sample=8 synth_cells=30505 die_area_um2=2.6834e+06 core_area_um2=2.6114e+06 cell_area_um2=7.218e+05 wire_length_um=2.8311e+06 power_mw=8.5544 period_ns=8.333 setup_slack_ns=0.81927 hold_slack_ns=0.099203 timed_endpoints=33221 exceptions=10 excepted_endpoints=8966 max_delays_ns=8.333
    SIGNOFF PASS pregel_tad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_asperity_latency_cycles=18 bench_cycles_per_sample=8 synth_cells=30847 die_area_um2=2.6834e+06 core_area_um2=2.6114e+06 cell_area_um2=7.2348e+05 wire_length_um=2.7879e+06 power_mw=10.086 period_ns=7.143 setup_slack_ns=0.25669 hold_slack_ns=0.10028 timed_endpoints=33221 exceptions=16 excepted_endpoints=8966 max_delays_ns=15.476
    SIGNOFF PASS pregel_tad_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_asperity_latency_cycles=18 bench_cycles_per_sample=8 synth_cells=35357 die_area_um2=2.8345e+06 core_area_um2=2.7605e+06 cell_area_um2=8.0693e+05 wire_length_um=3.1696e+06 power_mw=9.5271 period_ns=8.333 setup_slack_ns=0.41146 hold_slack_ns=0.096681 timed_endpoints=36773 exceptions=10 excepted_endpoints=11018 max_delays_ns=8.333
    SIGNOFF PASS pregel_tad_t4: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_asperity_latency_cycles=18 bench_cycles_per_sample=8 synth_cells=30505 die_area_um2=2.2776e+06 core_area_um2=1.8082e+06 cell_area_um2=7.1585e+05 wire_length_um=2.5626e+06 power_mw=8.5489 period_ns=8.333 setup_slack_ns=0.56777 hold_slack_ns=0.05971 timed_endpoints=33221 exceptions=10 excepted_endpoints=8966 max_delays_ns=8.333
    SIGNOFF PASS pregel_tad_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each level takes about 36 minutes: the flow to GDS, a sign-off of about
16 minutes, the views, the power runs and the own checks, of which the
current-density check simulates its two activities again.

Before the release run, the compact level's sign-off was run with
``--record`` on the same layout (commit 29e13ce, 12 min 33 s), which wrote
its row of ``runs/signoff.csv``.

``.ci/run`` from a clean clone of commit 335eed8 with an empty ``HOME``
passed in 10 min 18 s (618 s), at low priority beside the two release
runs. An earlier clone of 69a090b, whose code is the same, passed in
16 min 28 s under the first, abandoned pair of release runs, which had
been started in clones outside the project's parent folder, where the
sign-off cannot find the locked files and reports its lock check as not
applicable.

The three levels of release 1.4
-------------------------------

The stages that the compact level changed (floorplan, placement, spare
cells, clock tree) take each change from a setting that is off or empty at
the other levels, and the floorplan check reads each level's targets from
its settings. In both release runs ``make compare-layout-1.4`` found the
routed DEF of ``pregel_tad``, ``pregel_tad_140`` and ``pregel_tad_t4``
equal to release 1.4's by sha256 (``runs/reference-1.4``), so their
layouts, GDS and views are release 1.4's and their sign-off figures are
those of run record "Release 1.4". The same held at commits c55d4fb and
5dd507b, each rebuilt from a clean clone after a change to a shared stage
(run table, ``verify-layouts-r15``). The GDS written in the release run
holds the same geometry as release 1.4's at each of the three levels
(KLayout's layout comparison). The files differ only in the time stamps
that the GDS writer stores.

``pregel_tad_compact`` against ``pregel_tad`` at release 1.4
-------------------------------------------------------------

Sign-off figures from the release run, the own checks' figures from the
same builds. Power is at the typical corner with sign-off extraction over
whole bench runs, standard cells alone unless named.

The core is the DEF's core area, inside the supply ring. The sign-off's
``core_area_um2`` is the bounding box of the placement rows. At the
released levels the two are the same box. At the compact level the rows
end at y = 979.02 um, and the 215.46 um band of the core above them holds
no rows, so the sign-off's figure is 1,808,246 um2 against a core of
2,210,863 um2. An earlier edition of this record gave the core's size with
the rows' area.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``pregel_tad``, release 1.4
     - ``pregel_tad_compact``
   * - die
     - 1,999.68 x 1,341.90 um, 2,683,371 um2
     - 1,888.80 x 1,205.82 um, 2,277,553 um2
   * - core (DEF core area)
     - 1,979.52 x 1,319.22 um, 2,611,420 um2
     - 1,868.64 x 1,183.14 um, 2,210,863 um2
   * - rows' bounding box (the sign-off's core_area_um2)
     - 1,979.52 x 1,319.22 um, 2,611,422 um2
     - 1,868.64 x 967.68 um, 1,808,246 um2
   * - starting utilization, aspect
     - 53.2%, 1.50
     - 62.8%, 1.58
   * - placed utilization at sign-off (layout check)
     - 59.4%
     - 69.9%
   * - cell area at sign-off
     - 721,797 um2
     - 715,852 um2
   * - routed wire length
     - 2,831,060 um
     - 2,562,580 um
   * - setup, slow / typical / fast (ECO stage, extracted)
     - +0.819 / +2.040 / +2.583 ns
     - +0.567 / +2.101 / +2.619 ns
   * - hold, slow / typical / fast (ECO stage, extracted)
     - +0.310 / +0.181 / +0.099 ns
     - +0.253 / +0.130 / +0.060 ns
   * - setup, slow; hold, fast (sign-off)
     - +0.819 ns; +0.0992 ns
     - +0.568 ns; +0.0597 ns
   * - memory lead, slow / fast
     - 1.36 to 1.43 / 0.54 to 0.58 ns
     - 1.43 to 1.45 / 0.58 to 0.60 ns
   * - memory clock to ``A_DOUT``, slow
     - 6.752 to 6.806 ns
     - 6.770 to 6.804 ns
   * - longest read wire, per memory
     - 38.9 to 53.4 um
     - 36.9 to 42.4 um
   * - port-register skew, slow (sign-off)
     - 0.352 ns
     - 0.246 ns
   * - clock-pin slew, slow / typical / fast (own check)
     - 197.8 / 123.3 / 77.4 ps
     - 197.7 / 124.7 / 78.9 ps
   * - touchdown search, typical / 125 C
     - 8.556 / 7.264 mW
     - 8.547 / 7.253 mW
   * - track following, typical / 125 C
     - 3.950 (46.2%) / 3.310 mW
     - 3.958 (46.3%) / 3.315 mW
   * - heads unloaded, typical / 125 C
     - 0.398 (4.6%) / 0.355 mW
     - 0.421 (4.9%) / 0.374 mW
   * - strobing, ``proc_en`` low, typical
     - 0.476 mW
     - 0.492 mW
   * - scan shift at 25 MHz, cells / macros, typical
     - 21.186 / 0.701 mW
     - 21.004 / 0.699 mW
   * - macros, search / track / unloaded
     - 0.067 / 0.042 / 0.002 mW
     - 0.067 / 0.042 / 0.002 mW
   * - static IR drop, search (sign-off) / shift (own)
     - 0.043% / 0.028%
     - 0.038% / 0.025%
   * - supply current density, worst against the limit
     - 0.117 (Metal1)
     - 0.155 (Metal1)
   * - views against flat timing, worst port
     - 4.9 ps
     - 2.5 ps

Touchdown search is 0.009 mW below the 120 MHz level's 8.556 mW, the
bound of the compact level. By module, typical:

.. list-table::
   :header-rows: 1

   * - module
     - search, 1.4 / compact (mW)
     - track following
     - heads unloaded
   * - ``u_mf_bank``
     - 1.708 / 1.702
     - 1.643 / 1.638
     - 0.003 / 0.003
   * - clock tree
     - 1.524 / 1.542
     - 0.948 / 0.967
     - 0.208 / 0.231
   * - ``u_hstats``
     - 0.192 / 0.185
     - 0.003 / 0.003
     - 0.003 / 0.003
   * - ``u_afe_capture``
     - 0.135 / 0.127
     - 0.132 / 0.124
     - 0.046 / 0.046
   * - ``u_regs``
     - 0.019 / 0.009
     - 0.017 / 0.009
     - 0.005 / 0.005
   * - total
     - 8.556 / 8.547
     - 3.950 / 3.958
     - 0.398 / 0.421

Modules not listed differ by less than 0.003 mW. The clock tree draws
0.018 to 0.023 mW more in every mode. The ``reg_clk`` tree draws 0.024
against 0.008 mW in every mode, with its port buffer (an
``sg13g2_buf_8``) and the longer wire to the crossing, and the ``clk``
trunk 0.207 against 0.200 mW, which together make the 0.023 mW with heads
unloaded. In touchdown search the filter bank's branch draws 0.339 against
0.315 mW (template 1's lane clocks 0.099 against 0.070 mW, ``make
bank-power``), and the baseline's 0.298 against 0.345 mW.

Decks beyond the sign-off
-------------------------

The kit's extra DRC rules (``make extra-rules``) and its antenna deck in
the stricter form (``make antenna-analysis``) were run on the final GDS of
every level: the three of release 1.4 on release 1.4's GDS, and the
compact level on the GDS of commit 10ec305. The release run rebuilt the
compact level's routed DEF byte for byte, and its GDS holds the same
geometry (KLayout's layout comparison), as do the three others against
release 1.4's:

.. list-table::
   :header-rows: 1

   * - level
     - extra DRC rules
     - stricter antenna deck
   * - ``pregel_tad``
     - passed (3 of 3 items), 39 min 30 s
     - 0 markers in 31 rules, 18 min 10 s
   * - ``pregel_tad_140``
     - passed, 41 min 0 s
     - 0 markers in 31 rules, 17 min 57 s
   * - ``pregel_tad_t4``
     - passed, 42 min 57 s
     - 0 markers in 31 rules, 17 min 42 s
   * - ``pregel_tad_compact``
     - passed, 27 min 41 s
     - 0 markers in 31 rules, 14 min 0 s

The extra rules of the three release 1.4 levels ran side by side, so their
times include each other's load.

Supply current density
----------------------

``make current-density`` solves both supply grids again at scan shift and
in touchdown search with the current of every segment and via written,
and holds each against the technology LEF's ``DCCURRENTDENSITY`` (metal
per um of width, vias per cut). The current through the vias under the
supply pins equals the solver's power over the supply voltage within 0.3%
at every level, which shows that no segment is missing. Worst figure per
layer against its limit:

.. list-table::
   :header-rows: 1

   * - layer
     - ``pregel_tad``
     - ``pregel_tad_140``
     - ``pregel_tad_t4``
     - ``pregel_tad_compact``
   * - Metal1 (1 mA/um)
     - 0.117
     - 0.102
     - 0.142
     - 0.155
   * - Via1 to Via4 (0.4 mA a cut)
     - 0.012
     - 0.010
     - 0.008
     - 0.010
   * - Metal4, Metal5 (2 mA/um)
     - 0.0007, 0.0009
     - 0.0007, 0.0010
     - 0.0007, 0.0009
     - 0.0008, 0.0010
   * - TopVia1 (1.4 mA a cut)
     - 0.008
     - 0.0065
     - 0.0053
     - 0.0069
   * - TopMetal1 (15 mA/um)
     - 0.0021
     - 0.0023
     - 0.0023
     - 0.0026
   * - TopVia2 (10 mA a cut)
     - 0.0032
     - 0.0038
     - 0.0033
     - 0.0041

Every worst Metal1 figure lies on a 0.26 um cell pin finger a few um from
a strap's via stack in touchdown search, where the solver joins the via's
Metal1 landing to the finger. On the 0.44 um rails the worst is 0.110 at
``pregel_tad``. TopMetal2 carries no lateral current in the solve, since
its straps are the block's supply pins and are fed over their length. The
check failed, with exit 1, on a copy of ``pregel_tad``'s shift currents in
which one Metal1 segment carried 500 uA::

    VSS   Metal1      205638    1.13636       1  1.1364  (796.89, 56.70)  0.44 um, 500.00 uA  FAIL
    FAIL  current density of VDD, VSS, 1 failed

It also failed on a technology LEF without the Via1 limit, a missing
current file, an unparsed row, a file with no rows, a via row moved 30 um
and a Metal1 segment off the layout.

Counters at their clearing write
--------------------------------

``make counter-clear-check`` drives ``pt_regs`` and ``pt_event`` at unit
level, puts one counted event at the clearing write's edge ``W`` and at
``W+1`` and ``W+2`` for every field of ``LOST`` and ``ERRORS``, and reads
each register back. All 15 cases match the interface manual's ordering
cases, in 2 s:

.. list-table::
   :header-rows: 1

   * - field
     - ``W``
     - ``W+1``
     - ``W+2``
   * - ``LOST[15:0]``, other sources
     - 0
     - 0
     - 1
   * - ``LOST[31:16]``, asperity
     - 0
     - 0
     - 1
   * - ``ERRORS[7:0]``, ECS strobes
     - 0
     - 1
     - 1
   * - ``ERRORS[15:8]``, reader strobes
     - 0
     - 1
     - 1
   * - ``ERRORS[23:16]``, wedge anomalies
     - 0
     - 1
     - 1

The ``LOST`` clear is registered in ``pt_regs`` and applies one edge after
the write, which is why a loss at ``W+1`` is not counted either. The bench
failed on a copy of ``pt_event`` in which the count wins over the clear
(``LOST`` read 0x00000001 and 0x00010000 at ``W+1``) and on a copy of
``pt_regs`` whose ``ERRORS`` clear is one edge late (six cases failed).

CI
--

``make ci`` places the compact level like the other two placed levels:
the flow through detailed placement, equivalence of the placed netlist
with the RTL, the early sign-off on the placed DEF, and the floorplan and
pin-order check, besides its design and bench. It also runs the counter
clear bench. Its time is given above.

Not run
-------

- The kit's density rules, since the block draws no metal fill.
- IR drop and current density fed from the die's bumps or pads: both are
  fed over every TopMetal2 strap.
- Power at the fast corner.
- Any check of the views at a parent.
