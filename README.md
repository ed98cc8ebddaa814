# Pregel-TAD

Pregel-TAD is the thermal-asperity and head-disk contact detector of a
hard-disk drive's head-interface die. It takes the 12-bit embedded contact
sensor stream and the 10-bit reader-envelope stream at 15 MS/s each, removes
a per-wedge baseline from both, runs two programmable 16-tap matched filters
(four in the derivative `pregel_tad_t4`) on the reader stream, demodulates contact-sensor energy at eight harmonics
of the air-bearing frequency, keeps per-wedge histories of the followed
track in six SRAM macros, and runs the heater touchdown search. Detections
leave as 64-bit event records on a valid/ready port. The block runs on a
120 MHz sample clock with a 40 MHz register port and is hardened flat as
`pregel_tad` on IHP SG13G2.

![Routed layout](doc/layout.png)

The routed layout (power grid hidden) of release 1.2, from the ECO stage of
commit b39e32c. The four harmonic memories face the statistics channel in
the north half, the base and peak memories sit on the south edge beside
the front-end pins, the northeast keep-out is empty, and the clock root
with the cluster of unit clock gates lies in the gap between the south
memories.

Release 1.3 (commit 7713e14) added a second speed grade of the block. Its
120 MHz level `pregel_tad` is release 1.2's layout, rebuilt unchanged from
the same RTL, constraints and settings, with its name, limits and
sign-off. The 140 MHz level `pregel_tad_140` is the same RTL top laid out
against a 7.143 ns `clk` for a front end that delivers its streams at
17.5 MS/s. It has the pins, pin order, abstract pins, outline, modes,
clock names and port budgets in ns of the 120 MHz level, and the same
behaviour at its ports counted in `clk` cycles. Each level is placed flat,
so its flat timing is the level's own timing. On commit 7713e14, from a
clean checkout with an empty `build/` and `HOME`, `make signoff` gave
SIGNOFF PASS for both levels with every own check of both passing, and
`make release` passed the release bars of both with nothing open
(`runs/release-1.3.rst`). Their figures are recorded in
`runs/signoff.csv`. The core is 1,979.52 x 1,319.22 um in a die of
1,999.68 x 1,341.90 um, the outline of the RTL freeze at commit 19b03b3.

![Routed layout of the 140 MHz grade](doc/layout_140.png)

The routed layout of `pregel_tad_140` (power grid hidden), from the ECO
stage. Macros, pins, keep-out and the clock root's cluster of unit gates
stand where release 1.2 has them; the standard cells are placed and routed
anew against the shorter period.

![Placement of the four-template derivative](doc/placement_t4.png)

Release 1.4 adds `pregel_tad_t4`, the block with four matched-filter
templates, on an outline of its own at 120 MHz. This checkout holds its
first step: the derivative is synthesized, floorplanned, placed with a
clock tree, its power taken, and its RTL frozen at commit 4ad110e (core
2,034.24 x 1,357.02 um, die 2,054.40 x 1,379.70 um). The picture shows its
placement after the tree at that commit. It is not routed or signed off yet.
Each level chooses its template count by a configuration package in its
design description (`rtl/pt_config.sv` or `rtl/pt_config_t4.sv`), so the
top has no parameter. The freeze also takes three changes to the filter
lanes that lower their power at full rate, and these are shared, so at
this checkout the RTL of `pregel_tad` and `pregel_tad_140` is no longer
release 1.3's. Both pass CI and close at the tree stage on it, and both are
laid out and signed off again before a release. Until then release 1.3 is
built from its commit.

## Releases

| release | commit | rebuilt by | what it is |
|---|---|---|---|
| 1.0 | 487d783 | `git checkout 487d783 && make release` | the frozen RTL of 19b03b3, first layout |
| 1.1 | cb2c602 | `git checkout cb2c602 && make release-eco1` | release 1.0 with the ECO eco1 (memories' enables held low in scan shift), and shift-mode views |
| 1.2 | b39e32c | `git checkout b39e32c && make release` | made anew from RTL: memory clock gate, unit gates beside the clock root, spare cells |
| 1.3 | 7713e14 | `git checkout 7713e14 && make release` | the 140 MHz grade `pregel_tad_140` beside the 120 MHz level, which is release 1.2's layout |
| 1.4, first step | 4ad110e | not a release | the four-template derivative `pregel_tad_t4` placed with a tree and its RTL frozen; the shared lane changes |

Release 1.2 changes these, each for a reason from the power report by clock
branch taken on release 1.0's layout (`runs/release-1.2.rst`):

- The memory clock branch drew 0.187 mW in every mode although each memory
  is accessed twice a wedge. A `pt_clock_gate` (`u_memory_gate`) now heads
  it at the `clk` pin, enabled by the OR of the six macros' `A_MEN`, with
  its test input tied low. The memory wrappers carry release 1.1's
  `scan_en` term. The macros see no clock edge in scan shift, and their
  clock pins no longer draw power on idle edges (0.946 to 0.067 mW in
  touchdown search).
- The ungated trunk drew 0.470 mW in every mode. The 24 unit gates with
  internal enables sit in a cluster beside the clock root, the three pin
  gates beside their pin registers, and each trunk buffer takes the
  smallest size that keeps the slew target. The trunk now draws 0.222 mW.
- Buffers at the register root and, in the ECO stage, ahead of early port
  registers keep the mean clock arrival at each interface's port registers
  within 0.1 ns of release 1.0's at every corner, so the parent's budgets
  and the views' arcs hold.
- The matched filter's lane sum holds its input between sum steps.
- 22 clusters of spare cells (two NAND2, two NOR2, two inverters, a
  multiplexer, a buffer and a flop, every input tied) stand over the core
  for metal-only ECOs.

Release 1.3 adds the 140 MHz grade without changing the RTL, so the
120 MHz level is rebuilt as release 1.2's layout, byte for byte:

- `pregel_tad_140` has its own locked limits, configuration
  (`signoff/pregel_tad_140.toml`, `design_140.json`) and constraints
  (`constraints/func_140.sdc`, `flow_140.sdc`, `crossings_140.sdc`), and the
  flow takes release 1.2's settings with the changes in
  `flow/pregel_tad_140.tcl`. `make` takes `LEVEL=pregel_tad_140`, and
  `make signoff` and `make release` build and sign off both levels.
- The case generator and the model take the `clk` period. The locked
  testbench runs unchanged at each grade's period on its own case set
  (`tests/cases_140`, `tests/power_140`), and `make cases-check` holds both
  sets to the generator.
- The grade closed at the tree stage without an RTL change. At the first
  placement only the memory read paths (no clock lead yet) and the NCO
  phase of the harmonic demodulator (unbuffered decode) failed
  (`runs/closure-140.rst`).
- The grade takes no port-arrival trim, which would leave the fast memory
  lead under the 0.1 ns margin of its window.
- The routed stages' memory reports give each macro's clock to `A_DOUT` at
  the slow corner against the period less the setup uncertainty, for both
  levels.
- The power check also reports each mode at the slow corner (125 C).

## Targets and results

| level | `clk` | setup, slow | hold, fast | cells after synthesis | search / track / unloaded, cells, typical | sign-off | figures from |
|---|---|---|---|---|---|---|---|
| `pregel_tad` | 8.333 ns | +0.976 ns | +0.0995 ns | 30,217 | 8.538 / 4.039 (47.3%) / 0.436 (5.1%) mW | PASS | release 1.2, commit b39e32c |
| `pregel_tad_140` | 7.143 ns | +0.397 ns | +0.0915 ns | 30,530 | 9.981 / 4.712 (47.2%) / 0.459 (4.6%) mW | PASS | release 1.3, commit 7713e14 |
| `pregel_tad_t4` | 8.333 ns | +1.003 ns after the tree (estimate) | +0.100 ns after the tree (estimate) | 35,363 | 9.647 / 5.029 (52.1%) / 0.304 (3.2%) mW after the tree (estimates) | not run: placed with a tree, not routed | RTL freeze, commit 4ad110e |

The two-template rows are the releases' figures. At this checkout both
levels take the lane changes and have not been routed again. After the
tree they give 8.127 / 3.658 (45.0%) / 0.313 (3.8%) mW at 120 MHz and
9.522 / 4.349 (45.7%) / 0.385 (4.0%) mW at 140 MHz, against 8.138 / 3.768 /
0.335 and 9.561 / 4.416 / 0.359 mW on release 1.3's RTL at the same stage
(estimates, run record "Power of the filter lanes in track following").
The derivative's figures come from `runs/first-layout-t4.rst`,
`runs/power-levers.rst` and `runs/cases-t4.rst`. Its target table follows
in its own release.

The 120 MHz level of release 1.3 is release 1.2's layout, and its column
below holds release 1.2's figures; the memories' clock to `A_DOUT` and the
slow-corner power were taken on that layout at release 1.3. The 140 MHz
figures come from the release run of commit 7713e14
(`runs/release-1.3.rst`, `runs/closure-140.rst`, `runs/cases-140.rst`).
Release 1.2 figures come from the release run of commit b39e32c
(`runs/release-1.2.rst`); release 1.1 figures from that of commit cb2c602
(`runs/release-1.1.rst`, `runs/eco1.rst`); release 1.0 figures from that of
commit 487d783, whose layout is that of commit bae22f2
(`runs/release-1.0.rst`, `runs/closure-bae22f2.rst`,
`runs/power-modes-bae22f2.rst`). Power is at the typical corner unless a
row says otherwise, with sign-off extraction, over whole bench runs, and
standard cells and macros apart. The 140 MHz grade's power comes from its
own case set.

| target | specification | release 1.0 | release 1.1 | release 1.2 | release 1.3, 140 MHz | run |
| --- | --- | --- | --- | --- | --- | --- |
| throughput | 8 cycles a sample | 8 | 8 | 8 | 8 | sign-off bench, `test=workload` |
| asperity latency, pin to event port | at most 20 cycles | 18 | 18 | 18 | 18 | sign-off bench, all runs |
| cells after synthesis | about 31,000, at most 62,000 | 30,117 | 30,108 | 30,217 | 30,530 | sign-off size |
| die area | at most 2,683,400 um2 | 2,683,371 um2 | 2,683,371 um2 | 2,683,371 um2 | 2,683,371 um2 | sign-off goals |
| starting utilization | 53% | 53.0% | 53.0% | 53.0% (outline kept) | 53.1% (outline kept) | own layout check |
| setup, slow corner, func / shift | 0 ns | +0.595 / +2.569 ns | as 1.0 | +0.976 / +2.495 ns | +0.397 / +2.532 ns | sign-off slack |
| hold, fast corner, func / shift | 0 ns | +0.101 / +0.101 ns | as 1.0 | +0.0995 / +0.0995 ns | +0.0915 / +0.0915 ns | sign-off slack |
| clock skew, port-register skew (slow) | sign-off's limits | 0.335 ns, 0.118 ns | as 1.0 | 0.535 ns, 0.385 ns (limit 0.5) | 0.621 ns, 0.377 ns (limit 0.5) | sign-off clocks |
| clock-pin slew at typical | at most 150 ps | 131.8 ps | as 1.0 | 145.8 ps | 122.0 ps | sign-off clocks |
| memory clock lead, slow / fast | 0.95 to 4.15 ns / 0.41 to 2.10 ns at 120 MHz; 0.1 ns inside 0.95 to 2.96 / 0.41 to 2.10 ns at 140 MHz | 1.47 to 1.57 ns / 0.54 to 0.59 ns | as 1.0 | 1.11 to 1.14 ns / 0.44 to 0.46 ns | 1.58 to 1.61 ns / 0.64 to 0.65 ns (window 1.05 to 2.86 / 0.51 to 2.00 ns) | ECO stage reports |
| memory clock to `A_DOUT`, slow, against the period less uncertainty | within T - u | | | 6.766 to 6.819 ns (limit 8.083) | 6.767 to 6.812 ns (limit 6.893) | routed stage reports |
| mean clock arrival at each interface's port registers | within 0.1 ns of release 1.0's at 120 MHz | reference | as 1.0 | -0.022 to +0.060 ns at every corner | reported: +0.25 to +0.38 ns on afe, heater and servo, -0.02 ns on evt (slow) | `make compare-release-1.0` |
| static IR drop, touchdown search | at most 2.5% per rail | 0.042% | 0.042% | 0.033% | 0.039% | sign-off ir |
| static IR drop, scan shift | at most 2.5% per rail | 0.021% | 0.020% | 0.022% | 0.019% | own power check |
| DRC, router violations, antennas, LVS | clean | 0, 0, 0, clean | 0, 0, 0, clean | 0, 0, 0, clean | 0, 0, 0, clean | sign-off drc, routing, antenna, lvs |
| the kit's extra DRC rules | clean | pass | pass | pass (28 minutes) | pass (33 minutes) | separate run |
| antennas, the kit's deck in its stricter form | clean | 0 markers | 0 markers | 0 markers | 0 markers | `make antenna-analysis` |
| power, touchdown search (cells) | no higher than 9.072 mW at 120 MHz; reference at 140 MHz | 9.072 mW | 9.072 mW | 8.538 mW | 9.981 mW | own power check |
| power, track following (cells) | at most 55% of search, and 4.20 mW at 120 MHz | 4.456 mW, 49.1% | as 1.0 | 4.039 mW, 47.3% | 4.712 mW, 47.2% | own power check |
| power, heads unloaded (cells) | at most 15% of search, and 0.50 mW at 120 MHz | 0.861 mW, 9.5% | as 1.0 | 0.436 mW, 5.1% | 0.459 mW, 4.6% | own power check |
| power at the slow corner (125 C), search / track / unloaded (cells) | reported | | | 7.260 / 3.390 / 0.386 mW | 8.472 / 3.946 / 0.403 mW | own power check |
| macros, search / track / unloaded | no higher than release 1.0's at 120 MHz | 0.946 / 0.665 / 0.002 mW | as 1.0 | 0.067 / 0.042 / 0.002 mW | 0.077 / 0.049 / 0.002 mW | own power check |
| power, scan shift at 25 MHz, cells / macros | reported | 20.927 / 4.938 mW | 20.926 / 0.807 mW | 20.710 / 0.701 mW | 20.613 / 0.701 mW | own power check |
| clock edges or enables at a macro while `scan_en` is high | none (1.2) | enabled in up to 2,430 and clocked in all 3,992 shift cycles | clocked in all 3,992 | none | none | own scan check, `+memories_off` |
| an `A_CLK` edge in every cycle with `A_MEN` high, none with all low | every run |  |  | 12 of 12 runs, RTL and netlist | 12 of 12 runs, RTL and netlist | own memory clock check |
| abstract pins and pin order against release 1.0 | equal | reference | equal | 214 pins and 212-row order equal; antenna figures of 78 pins reported | 214 pins and 212-row order equal; antenna figures of 86 pins reported | `make compare-release-1.0` |
| timing views against flat timing, both modes | within 20 ps | 9.7 ps at most (func) | 9.6 ps | 5.4 ps, func and shift | 17.1 ps, func and shift | `make handoff` |
| timing views' arcs against release 1.0's | reported | reference |  | up to 0.59 ns (afe) and 0.87 ns (scan), slow | up to 0.54 ns (evt_ready), 0.69 ns (reg_rdata) and 1.32 ns (scan), slow | `make compare-release-1.0` |
| coverage, lines / branches | 90% / 90% | 99.6% / 98.5% | 99.6% / 98.5% | 99.6% / 98.3% | 99.6% / 98.3% | sign-off coverage |
| mutants, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 20 of 20 | 30 of 30 / 20 of 20 | 30 of 30 / 20 of 20 | 30 of 30 / 20 of 20 | sign-off mutants |
| spare cells | about 20 clusters | none | none | 22 clusters, 198 cells and 66 ties | 22 clusters, 198 cells and 66 ties | own layout check |
| keep-out, abstract, pin sides, macros, TopMetal2 spacing, chains | as planned | all met | all met | all met | all met | own layout check |
| scan shift through every chain | intact | 934 x 6, 933, 84 flops | as 1.0 | 934 x 6, 933, 84 flops | 934 x 6, 933, 84 flops | own scan check |

`signoff/pending` is empty. The sign-off's DRC leaves the kit's extra
rules out for a block of over 10,000 cells, so they were run apart on each
release's GDS.

## Views

`make handoff` (or `make`) builds the views of the 120 MHz level into
`build/pregel_tad/`, and `make handoff LEVEL=pregel_tad_140` those of the
140 MHz grade into `build/pregel_tad_140/`, under the same file names.
Release views come from the release commits; at this checkout the
two-template levels' RTL carries the lane changes, and the derivative has
no views yet. The
integration notes (`doc/integration.rst`) list each view, how it is made,
the figures that a parent must read again against release 1.0's views,
what differs for a parent at the 140 MHz grade, and the spare cells by
cluster:

| view | file under `build/pregel_tad/` |
|---|---|
| layout | `eco/pregel_tad.gds` |
| abstract, with the antenna areas and the open keep-out | `handoff/pregel_tad.lef` |
| timing, functional mode, slow, typical and fast | `handoff/pregel_tad_slow.lib`, `_typ.lib`, `_fast.lib` |
| timing, shift mode, slow, typical and fast | `handoff/pregel_tad_shift_slow.lib`, `_typ.lib`, `_fast.lib` |
| netlist | `handoff/pregel_tad.v` |
| parasitics by corner | `handoff/slow.spef`, `typ.spef`, `fast.spef` |
| constraints by mode | `handoff/pregel_tad_func.sdc`, `pregel_tad_shift.sdc` (from `func_140.sdc` at 140 MHz) |
| pin order | `handoff/pregel_tad_pins.csv` |
| power of each mode, by module, clock branch and memory pin group, and the scan-shift IR drop | `checks/power/func.rpt`, `checks/shift/power.rpt`, `checks/shift/ir.rpt` |
| power of each mode at the slow corner | `checks/power_slow/func.rpt`, `checks/power_slow/power.rpt` |
| view check against flat timing | `handoff/timing/views.rpt`, `views_shift.rpt` |
| comparison with release 1.0 | `release-1.0/arrival.rpt`, `arcs.rpt`, `pins.rpt` |

## Known limitations and open items

Open at this checkout, for the derivative's routing and release:

- `pregel_tad_t4` is placed with a tree but not routed, closed or signed
  off, and has no hand-off views. Its die area of 2,834,456 um2 joins its
  locked limits at that step. Its power ratio of 52.1% is an estimate on
  placement parasitics. A trial routing of its first layout read 0.5
  points more than that layout's tree stage.
- `pregel_tad` and `pregel_tad_140` take the lane changes and are not yet
  laid out and signed off on them, so `make signoff` and `make release`
  at this checkout are not release runs. A trial of the 120 MHz level on
  the changed RTL failed its ECO stage: after the port-arrival trim the
  memories led the registers by 0.864 to 0.875 ns at the slow corner,
  under the window's 0.95 ns. The 140 MHz grade's heads-unloaded power
  rose by 0.026 mW at the tree stage (a longer ungated trunk), and its
  worst tree-stage path fell from +0.312 to +0.229 ns (`evt_ready`).
- `make equivalence-release-1.3` proved both two-template levels' netlists
  equal to release 1.3's while only the count's selection had changed
  (commit d7bbb8c). With the lane changes it fails, as it must.
- A sequential equivalence check of the changed filter bank against
  release 1.3's gave no answer in its 540 s budget, because the delay line
  and the tap register hold other encodings. The bit-exact bench, coverage
  and mutants cover the change.
- After a scan load the one-hot tap register can hold a pattern that is
  not one-hot. The next accepted sample reloads it, and no operation after
  a reset sees it.
- The clock tree builder's choice between buffers and inverters in the
  unit branches changes with the netlist and moves block power by up to
  0.2 mW that no RTL change causes, so lane changes were judged on the
  bank's own figures.
- The derivative's four-template case set uses 409,661 of its own budget
  of 420,000 cycles, and three of the twelve locked cases fail on the
  four-template RTL, on their two-template expectations (`clears`,
  `regs`, `resets`; run record "Cases of the four-template level").

Open from release 1.3:

- In scan shift the macros draw 0.694 mW through their write-data pins,
  which follow scan flops and which the macros' Liberty charges whether or
  not the memory is enabled. Release 1.1's README put its 0.807 mW on the
  clock pins and leakage. That was wrong: 0.692 mW was the data pins and
  0.109 mW the clock pins (run record "Release 1.2"). Holding the write
  data still in shift would remove the rest and was not done.
- The baseline's excursion-limit registers reload the same value on every
  ECS sample (about 0.05 mW in track following, an estimate). Clocking them
  only after a change passed the bench on the RTL, but a four-state netlist
  run turned `evt_valid` unknown, because the change test compares with
  memory words that are unknown until written, so it was left out.
- The tree's skew grew to 0.535 ns (0.335 ns in release 1.0) and the
  port-register skew to 0.385 ns of the 0.5 ns that the sign-off allows,
  because the gated branches now run from the root cluster to their units.
- The mean clock arrival at each interface's port registers stays within
  0.06 ns of release 1.0's, but single arcs of the views moved by up to
  0.59 ns (0.87 ns on a scan input), since the new placement moves the data
  paths between pins and port registers, and the abstract's antenna
  figures follow the new wires. A parent must time its paths to the block
  and run its antenna check again with release 1.2's views.
- The memory clock lead of the 120 MHz level at the fast corner is 0.44
  to 0.46 ns, 0.03 ns above the window's floor of 0.41 ns (0.13 ns above it
  in release 1.0), because the ECO stage took buffers off the register root
  to keep the port registers' arrival. The level was not rebuilt at
  release 1.3, so this margin stands; the 140 MHz grade keeps 0.23 ns.
- The 140 MHz grade's port registers are clocked 0.25 to 0.38 ns later
  than release 1.0's on the front-end, heater and servo interfaces (slow
  corner), since it takes no port-arrival trim, and its views' arcs differ
  from release 1.0's by up to 1.32 ns. A parent times the grade anew with
  its own views.
- The 140 MHz grade's timing views agree with its flat timing within
  17.1 ps (`reg_ack`, slow), against a limit of 20 ps; the 120 MHz level's
  agree within 5.4 ps.
- At 140 MHz the memories' clock to `A_DOUT` leaves 0.081 ns of the period
  less uncertainty at the slow corner. A faster grade needs memories with
  a shorter access.
- The two grades' views share file and library names (`pregel_tad_slow`
  and so on), so a parent must not read both grades' views into one
  session.
- The block draws no metal fill, so the kit's density rules were not run;
  the die's fill must cover the block.
- The IR drop is fed over every TopMetal2 strap; a feed from the die's
  bumps will show more.
- Power was taken at the typical and slow corners, not the fast one, over
  whole bench runs.
- The timing views hold the block's 5% derates in their checks but not in
  their clock-to-output arcs, so the top must derate the block's instance.
- The first samples of a wedge (at most two a stream) use the previous
  wedge's words, and a setting written while a sample is in flight is read
  at the stage that the specification gives, not at the capture edge.
- No case can tell at which edge a start reads `td_start`, because the
  testbench spaces register accesses 64 cycles apart.
- The cases use 399,544 of their 400,000-cycle budget (399,591 at
  140 MHz), and the testbench is locked, so a new test of the block goes
  into a bench of its own under `tests/`.
- The testbench measures `cycles_per_sample` only in the run named
  `workload`, so the 140 MHz level runs the locked workload case, which
  the generator writes byte for byte the same at both periods
  (`make cases-check`).

Not run: the kit's density rules, an IR drop fed from the die's bumps and
power at the fast corner. The design review lists the
testbench's remaining weakness: no run checks directly that each unit
clock gate's enable covers the first load of its unit, which shows only
where a missing term changes a record.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the CI test: sign-off checks lock, design, bench, coverage and mutants; the 140 MHz level's and the derivative's design and bench; every case set against the generator; the memory clock check on the RTL with every run of each level's bench; for the 120 MHz level and the derivative, the flow through detailed placement, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, and the floorplan, pin-order and scan check |
| `make signoff` | both levels from a clean checkout to GDS, then for each the sign-off, the hand-off views, the comparison with release 1.0 and the project's own checks |
| `make release` | as `make signoff`, with the sign-off's release bars |
| `make TARGET LEVEL=pregel_tad_140` | a stage, the views or a check of the 140 MHz grade, in `build/pregel_tad_140/` |
| `make TARGET LEVEL=pregel_tad_t4` | a stage or a check of the four-template derivative, in `build/pregel_tad_t4/` |
| `make cell-counts LEVEL=pregel_tad_t4` | cells and area after synthesis by module, against the 120 MHz level |
| `make bank-power` | the filter bank's power by group and template from the reports of `make power-func` |
| `make equivalence-release-1.3` | the level's synthesized netlist against release 1.3's, register by register |
| `make cases-check` | regenerates every case set and fails on any difference from the committed files |
| `make endpoint-classes CLASS_STAGE=STAGE` | failing setup endpoints of a stage by class at the slow corner, with the worst lane path and the `evt_ready` path in full |
| `make handoff` (or `make`) | the hand-off: GDS, LEF, Liberty of both modes for the slow, typical and fast corners, netlist, SPEF, SDC by mode, the pin order, the power report of each mode, the check of the timing views against flat timing, and the comparison with release 1.0 |
| `make compare-release-1.0` | mean clock arrival at each interface's port registers, the timing views' arcs and the abstract's pins against release 1.0's, from `runs/reference-1.0/` |
| `make own-checks` | scan flush with the memories watched, four-state reset check, layout targets with the hand-off abstract and the spare cells, power of each mode against its ceiling and the scan-shift IR drop, and the memory clock check on the RTL and the final netlist |
| `make antenna-analysis` | the kit's antenna deck in its stricter form on the final GDS (about 11 minutes) |
| `make reference-1.0 REFERENCE_BUILD=DIR` | writes `runs/reference-1.0/` again from a build of release 1.0 |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` from the reference model; `--period-ns 7.143 --out tests/cases_140` writes the 140 MHz set, and `--templates 4 --out tests/cases_t4` the derivative's |

`.ci/run` installs what it needs and calls `make ci`. Build output goes to
`build/`, which is never committed.

The project needs the machine's `signoff` command, which is its sign-off,
the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow's IHP platform in
`$FLOW_HOME`, OpenROAD and KLayout for pictures and the GDS, Verilator for
the bench, and the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), which also gives their versions and
the step each one runs. Python 3 with NumPy runs the model.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module a file, top `pregel_tad`, and the configuration packages of the template count |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact NumPy model and the case generator |
| `tests/` | generated cases (`cases/`, `cases_140/`, `cases_t4/`) and power cases (`power/`, `power_140/`, `power_t4/`), and the own benches of the scan, reset and memory clock checks |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`; `func_140.sdc` for the 140 MHz grade) and the flow's own |
| `flow/` | one Tcl script a layout stage, the settings by stage, and the changes to them of the 140 MHz grade (`pregel_tad_140.tcl`) and of the derivative (`pregel_tad_t4.tcl`) |
| `tools/` | the tools' make includes, synthesis script, hooks and equivalence job |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration and locked limits of each level, and the open items |
| `doc/` | specification, interface manual, design review, integration notes |
| `runs/` | the run table, a record of each run that decided something, and release 1.0's reference figures (`reference-1.0/`) |
