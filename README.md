# Pregel-TAD

Pregel-TAD is the thermal-asperity and head-disk contact detector of a
hard-disk drive's head-interface die. It takes the 12-bit embedded contact
sensor stream and the 10-bit reader-envelope stream at 15 MS/s each, removes
a per-wedge baseline from both, runs two programmable 16-tap matched filters
(four in the derivative `pregel_tad_t4`) on the reader stream, demodulates
contact-sensor energy at eight harmonics of the air-bearing frequency, keeps
per-wedge histories of the followed track in six SRAM macros, and runs the
heater touchdown search. Detections leave as 64-bit event records on a
valid/ready port. The block runs on a 120 MHz sample clock with a 40 MHz
register port and is hardened flat on IHP SG13G2.

Release 1.7 holds five levels. The four levels of release 1.6 keep their
layouts: each level's release 1.5 layout is rebuilt and held to release
1.5's by content, and its metal-only change `eco2` (a write to `LOST`
clears both lost-record counts at the write's own edge) is made again and
held to release 1.6's layout. The fifth level, `pregel_tad_w1024`, is new:
the 120 MHz two-template block of release 1.6 with a 10-bit wedge index and
1,024-word memories, for servo patterns of up to 1,024 wedges a revolution.

| level | templates | `clk` | die | what it is for |
|---|---|---|---|---|
| `pregel_tad` | 2 | 8.333 ns | 1,999.68 x 1,341.90 um | the 120 MHz block of releases 1.0 to 1.4 |
| `pregel_tad_140` | 2 | 7.143 ns | 1,999.68 x 1,341.90 um | a front end at 17.5 MS/s, same pins and budgets in ns |
| `pregel_tad_t4` | 4 | 8.333 ns | 2,054.40 x 1,379.70 um | products that need all four templates |
| `pregel_tad_compact` | 2 | 8.333 ns | 1,888.80 x 1,205.82 um | the 120 MHz block on a die 15% smaller, for dies with less room |
| `pregel_tad_w1024` | 2 | 8.333 ns | 2,458.56 x 1,648.08 um | servo patterns of up to 1,024 wedges a revolution, with a 10-bit register map and record layout |

Each level chooses its template count and wedge width by a configuration
package in its design description (`rtl/pt_config.sv`,
`rtl/pt_config_t4.sv` or `rtl/pt_config_w1024.sv`), so the top has no
parameter and the cell is `pregel_tad` in every view. A chip holds one
level. The 9-bit levels' frozen RTL, tests and stage scripts are release
1.5's; their synthesized netlists are held to release 1.5's by sha256, and
release 1.6's change is `eco/eco2.patch`, which make applies to a copy
under `build/eco2/src/`. The derivative is built from a copy under
`build/pregel_tad_w1024/src/`, the head's RTL and model with the same patch
applied; its RTL is frozen at commit 5630ab5. Each 9-bit level is signed
off by its `eco2` configuration, `signoff/LEVEL_eco2.toml`, and the
derivative by `signoff/pregel_tad_w1024.toml`, each with the level's locked
limits.

On commit 6c2e5cd, from clean checkouts with an empty `build/` and `HOME`,
`make signoff` gave SIGNOFF PASS at all five configurations with every own
check passing, and `make release` passed the release bars of all five with
nothing open, each 9-bit level's release 1.5 and release 1.6 layouts being
rebuilt equal to those releases' first (run record "Release 1.7"). The
two ran side by side: `make signoff` at three levels a time in 84 min and
`make release RELEASE_JOBS=2` in 118 min. `.ci/run` from a clean clone with
an empty `HOME` passed in 675 s with nothing else running. The signed-off
figures are in `runs/signoff.csv`.

![Routed layout of the 1,024-wedge derivative](doc/layout_w1024.png)

The routed layout of `pregel_tad_w1024` from its ECO stage (power grid
hidden): the released arrangement on a core 23% wider and taller, with the
1,024-word memories 145 um taller than the 512-word ones. The signal
wiring fills the statistics channel between the north and channel rows and
the middle band between the channel row and the south row, and reaches
into the area east of the harmonic rows, where the harmonic demodulator
and the history-valid vectors sit; the northeast of that area and the
keep-out stay empty.

![The change of release 1.6 at the 120 MHz level](doc/layout_eco2.png)

The change of release 1.6 at `pregel_tad`, drawn from the routed DEFs of
releases 1.5 and 1.6 in a 60 um window around the clear register: the
register's output net (blue) keeps only the scan input above it, and the
inverter below it now hangs on the write decode's net (orange). At
`pregel_tad_140` an and-or-invert gate and two buffers move in the same
way (`doc/layout_eco2_140.png`).

![Routed layout of the compact level](doc/layout_compact.png)

The routed layout of `pregel_tad_compact` from the ECO stage of release
1.5. The released rows are kept on the smaller core. The lower harmonic
memory on the east side is flush with the core's edge, which opens a mouth
between the statistics channel and the middle band, and the middle band is
136 um lower than at the 120 MHz level.

![Routed layout of the 120 MHz level](doc/layout.png)

The routed layout of `pregel_tad` (power grid hidden), from the ECO stage
of release 1.4. The four harmonic memories face the statistics channel in
the north half, the base and peak memories sit on the south edge beside the
front-end pins, the northeast keep-out is empty, and the clock root with
the cluster of unit clock gates lies in the gap between the south memories.
The four-template derivative's layout (`doc/layout_t4.png`) is this
arrangement scaled to its own core, and the 140 MHz grade's (`doc/layout_140.png`) has the 120 MHz
level's floorplan.

## Releases

| release | commit | rebuilt by | what it is |
|---|---|---|---|
| 1.0 | 487d783 | `git checkout 487d783 && make release` | the frozen RTL of 19b03b3, first layout |
| 1.1 | cb2c602 | `git checkout cb2c602 && make release-eco1` | release 1.0 with the ECO eco1 (memories' enables held low in scan shift), and shift-mode views |
| 1.2 | b39e32c | `git checkout b39e32c && make release` | made anew from RTL: memory clock gate, unit gates beside the clock root, spare cells |
| 1.3 | 7713e14 | `git checkout 7713e14 && make release` | the 140 MHz grade `pregel_tad_140` beside the 120 MHz level, which is release 1.2's layout |
| 1.4 | b13b212 | `git checkout b13b212 && make release` | the four-template derivative `pregel_tad_t4`, and both two-template levels laid out again on the shared lane changes |
| 1.5 | 335eed8 | `git checkout 335eed8 && make release` | the compact level `pregel_tad_compact`; the three levels of release 1.4 unchanged |
| 1.6 | 013c85f | `git checkout 013c85f && make release` | release 1.5's four layouts with the metal-only ECO `eco2`: the `LOST` clear at the write's edge |
| 1.7 | 6c2e5cd | `git checkout 6c2e5cd && make release` | the 1,024-wedge derivative `pregel_tad_w1024`; release 1.6's four layouts unchanged |

Release 1.7 changes these:

- The new level `pregel_tad_w1024`, with a 10-bit wedge index
  (`servo_wedge[9:0]`, one more west pin), five
  `RM_IHPSG13_1P_1024x64_c2_bm_bist` and one
  `RM_IHPSG13_1P_1024x32_c2_bm_bist`, two history-valid vectors of 1,024
  bits, and the register fields, `TD_WINDOW` register and record layout of
  the interface manual's section "The 1,024-wedge derivative". Its views
  are named `pregel_tad_w1024` and hold the cell `pregel_tad`.
- The 9-bit levels' RTL takes `WEDGE_BITS` from the configuration package;
  their netlists, layouts and views are release 1.6's. The interface
  manual now states, for every level, which predicted index a cause-3
  anomaly record carries and what `STATUS` shows while a foreign wedge is
  open, as the RTL behaves.
- `make signoff` and `make release` run the five levels side by side
  (`RELEASE_JOBS` at a time, 3 unless given), each at the flow's pinned 8
  threads and 4 sign-off cores. Each
  9-bit level is rebuilt to release 1.5's DEF, then `eco2`, held to release
  1.6's DEF (`make compare-layout-1.6`); the derivative runs from RTL to
  its sign-off, views and own checks. The history-word sweep
  (`tests/history_words/`, `tests/history_words_w1024/`) runs at both
  widths with its fault copies.

Release 1.6 changes these, at every level:

- The `LOST` clear applies at the write's edge W with priority, as the
  `ERRORS` clear does; a loss at W+1 is counted. The interface manual
  states the read-to-clear window of both counters: what is counted
  between a host's read and its clearing write, 26 to 29 `clk` edges later
  at 120 MHz, is cleared unread.
- The clear register's functional loads (one inverter beside it, or at
  `pregel_tad_140` an and-or-invert gate and two buffers) move to the write
  decode that drives its data input. The register keeps its scan
  connection. The decode's output net and the register's output net are
  routed again on Metal2 and Metal3, so Metal1 (via landings), Via1,
  Metal2, Via2 and Metal3 change; no spare cell is used (specification,
  section "Release 1.6: metal-only ECO of the LOST clear", in the patched
  copy).
- `make signoff` and `make release` rebuild each level's release 1.5
  layout, hold its routed DEF to release 1.5's (`make compare-layout-1.5`)
  and, at the three older levels, to release 1.4's, then run `eco2`, its
  sign-off in both modes, the new path's reports, the views against
  release 1.5's port arcs and the own checks. `make signoff-1.5` and `make
  release-1.5` sign release 1.5 itself off.
- New benches: `make lost-clear-rtl` and `lost-clear-netlist` (a loss or a
  dropped strobe at W, W+1 and W+2 of a `LOST` or `ERRORS` write, through
  the top level), the counter clear bench's patched expectations (`make
  eco2-counters`), every case set generated again with the patched model
  (`make eco2-cases-check`) and every committed case replayed under both
  clear rules (`make lost-rule-check`).

## The 1,024-wedge derivative

`pregel_tad_w1024` is routed and signed off in both modes. Its working
figures come from the flow and sign-off at commit bc181e4 (run record
"Routing and sign-off of the 1,024-wedge derivative"), and the release runs
on 6c2e5cd made the same layout (run record "Release 1.7"). Its targets
are those of `pregel_tad` with a die-area goal of its own; its figures at
the release are in the table of section "Targets and results".

| item | figure | run |
| --- | --- | --- |
| cells after synthesis | 34,187 standard cells (+3,690 on `pregel_tad`, 2,917 more in the wedge controller) | sign-off size, `make cell-counts` |
| core, die | 2,438.40 x 1,625.40 um; 2,458.56 x 1,648.08 um = 4,051,904 um2 (goal at most 4,051,930) | sign-off goals |
| detailed routing | 548 router violations at the first pass, none after the fifth; 120 antenna nets repaired | droute stage |
| ECO stage | 3 clock buffers sized up, 14 cells resized, 157 hold buffers; no setup or hold miss to repair | ECO stage |
| setup slow / hold fast, 5% OCV, extracted | +0.694 / +0.096 ns | sign-off slack |
| memory lead, slow / fast, after extraction | 1.446 to 1.460 / 0.587 to 0.601 ns, inside 1.05 to 4.05 / 0.51 to 2.32 ns | ECO stage reports |
| memory clock to `A_DOUT`, slow; read setup slow; read hold fast | 7.683 to 7.718 ns against 8.083 ns; +1.29 to +1.43 ns; +1.86 to +1.92 ns | ECO stage reports |
| history-valid vectors, routed | output nets 43 um mean, 684 um longest; no path through them among the worst 100 setup paths at either corner | `make w1024-vectors` |
| power, search / track / unloaded (cells, typical) | 8.593 / 3.946 (45.9%) / 0.362 mW (4.2%); vectors 0.13% of search | `make power-check`, `make w1024-vector-power` |
| history-word sweep, every word of both groups at 10 bits | passes on the RTL and the routed netlist; fails on each of ten fault copies | `make history-words-rtl`, `history-words-netlist`, `history-words-faults` |
| port arcs against `pregel_tad`'s release 1.6 views | 202 of 212 shared ports moved by more than 20 ps; `servo_wedge[9]` and `evt_data[63]` new | `make w1024-arcs` |

The picture of its placement at global route is
`doc/layout_w1024_placed.png`, from run record "First layout of the
1,024-wedge derivative".

## Targets and results

Figures of release 1.7's release run on commit 6c2e5cd (run record
"Release 1.7"): each 9-bit level at its `eco2` layout, whose figures equal
release 1.6's, and the derivative at its ECO stage. Power is at the
typical corner with sign-off extraction, over whole bench runs, standard
cells and macros apart, each level on its own case set (the four-template
derivative's touchdown search programs all four templates). The compact
level's targets are the 120 MHz level's, with its own die-area goal, and
the 1,024-wedge derivative's are the 120 MHz level's with its own die-area
goal, cell count and memory lead window.

| target | specification | `pregel_tad` | `pregel_tad_140` | `pregel_tad_t4` | `pregel_tad_compact` | `pregel_tad_w1024` | run |
| --- | --- | --- | --- | --- | --- | --- | --- |
| throughput | 8 cycles a sample | 8 | 8 | 8 | 8 | 8 | sign-off bench, `test=workload` |
| asperity latency, pin to event port | at most 20 cycles | 18 | 18 | 18 | 18 | 18 | sign-off bench, all runs |
| cells after synthesis of the patched RTL | at most 62,000 (72,600 for the four-template derivative, 68,000 for the 1,024-wedge derivative) | 30,497 | 30,841 | 35,315 | 30,497 | 34,187 | sign-off size |
| die area | at most 2,683,400 um2 (2,834,500 for the four-template derivative, 2,280,000 for the compact level, 4,051,930 for the 1,024-wedge derivative) | 2,683,371 um2 | 2,683,371 um2 | 2,834,456 um2 | 2,277,553 um2 | 4,051,904 um2 | sign-off goals |
| placed utilization at sign-off | at most 62% (71% for the compact level) | 59.4% | 59.5% | 59.3% | 69.9% | 57.6% | own layout check |
| setup, slow corner, func | 0 ns | +0.819 ns | +0.257 ns | +0.411 ns | +0.568 ns | +0.694 ns | sign-off slack |
| hold, fast corner | 0 ns | +0.0992 ns | +0.1003 ns | +0.0967 ns | +0.0597 ns | +0.0964 ns | sign-off slack |
| port-register skew, slow | at most 0.5 ns | 0.352 ns | 0.355 ns | 0.209 ns | 0.246 ns | 0.485 ns | sign-off clocks |
| clock-pin slew at typical, registers | at most 150 ps | 123.3 ps | 124.2 ps | 123.0 ps | 124.7 ps | 120.8 ps | sign-off clocks |
| clock-pin slew, registers, gates and memories, slow / typ / fast | 225 / 150 / 150 ps (own) | 197.8 / 123.3 / 77.4 ps | 199.1 / 124.2 / 82.2 ps | 196.9 / 123.0 / 77.5 ps | 197.7 / 124.7 / 78.9 ps | 197.6 / 126.1 / 84.4 ps | `make clock-slew` at the `eco2` layout |
| memory clock lead, slow / fast | 0.1 ns inside 0.95 to 4.15 / 0.41 to 2.10 ns (0.95 to 2.96 / 0.41 to 2.10 ns at 140 MHz, 0.95 to 4.15 / 0.41 to 2.42 ns at 1,024 words) | 1.36 to 1.43 / 0.54 to 0.58 ns | 1.53 to 1.54 / 0.62 to 0.63 ns | 1.49 to 1.53 / 0.61 to 0.63 ns | 1.43 to 1.45 / 0.58 to 0.60 ns | 1.45 to 1.46 / 0.59 to 0.60 ns | ECO stage reports |
| memory clock to `A_DOUT`, slow | within T - u (8.083 ns; 6.893 ns at 140 MHz) | 6.752 to 6.806 ns | 6.772 to 6.808 ns | 6.753 to 6.800 ns | 6.770 to 6.804 ns | 7.683 to 7.718 ns | ECO stage reports |
| read wire from a memory pin to its capture flop, longest | no longer than release 1.4's at 120 MHz (compact level) | 38.9 to 53.4 um | | | 36.9 to 42.4 um | 37.4 to 40.7 um | `make read-wires` |
| power, touchdown search (cells) | reference; 9.072 mW at 120 MHz, no higher than release 1.4's 8.556 mW for the compact level | 8.556 mW | 10.093 mW | 10.119 mW | 8.547 mW | 8.593 mW | own power check |
| power, track following (cells) | at most 55% of search | 3.950 mW, 46.2% | 4.669 mW, 46.3% | 5.366 mW, 53.0% | 3.958 mW, 46.3% | 3.946 mW, 45.9% | own power check |
| power, heads unloaded (cells) | at most 15% of search | 0.398 mW, 4.6% | 0.441 mW, 4.4% | 0.421 mW, 4.2% | 0.421 mW, 4.9% | 0.362 mW, 4.2% | own power check |
| macros, search / track / unloaded | no higher than release 1.0's at 120 MHz | 0.067 / 0.042 / 0.002 mW | 0.077 / 0.049 / 0.002 mW | 0.067 / 0.040 / 0.002 mW | 0.067 / 0.042 / 0.002 mW | 0.081 / 0.051 / 0.004 mW (1,024-word macros, reported) | own power check |
| power at the slow corner (125 C), search / track / unloaded (cells) | reported | 7.264 / 3.310 / 0.355 mW | 8.559 / 3.907 / 0.389 mW | 8.565 / 4.488 / 0.377 mW | 7.253 / 3.315 / 0.374 mW | 7.305 / 3.313 / 0.328 mW | own power check |
| power, scan shift at 25 MHz, cells / macros | reported | 21.187 / 0.701 mW | 21.106 / 0.700 mW | 23.439 / 0.704 mW | 21.004 / 0.699 mW | 24.034 / 0.704 mW | own power check |
| static IR drop, touchdown search / scan shift | at most 2.5% per rail | 0.043% / 0.028% | 0.041% / 0.022% | 0.031% / 0.022% | 0.038% / 0.025% | 0.039% / 0.023% | sign-off ir / own power check |
| supply current density, worst against the kit's limit, search and shift | at most 1 | 0.117 (Metal1) | 0.102 (Metal1) | 0.142 (Metal1) | 0.155 (Metal1) | 0.130 (Metal1) | `make current-density` |
| DRC, router violations, antennas, LVS | clean | clean | clean | clean | clean | clean | sign-off drc, routing, antenna, lvs |
| the kit's extra DRC rules; the stricter antenna deck | clean | passed; 0 markers | passed; 0 markers | passed; 0 markers | passed; 0 markers | passed; 0 markers | `make extra-rules`, `make antenna-analysis` |
| mean clock arrival at the port registers | reported against release 1.0 | +0.17, +0.31, +0.19, -0.09 ns (afe, heater, servo, evt; slow) | +0.26, +0.33, +0.35, +0.03 ns | -0.16, +0.14, +0.07, -0.08 ns | -0.02, +0.09, +0.01, -0.21 ns; `reg_clk` ports +0.20 ns | +0.24, +0.21, +0.47, -0.04 ns; `reg_clk` ports +0.05 ns | release 1.5's `make compare-release-1.0`; the change keeps the clock tree |
| abstract pins and pin order against release 1.0 | equal | 214 pins and 212-row order equal | 214 pins and 212-row order equal | 212-row order by name equal | 212-row order by name equal | order by name equal with `servo_wedge[9]` after `servo_wedge[8]` | release 1.5's `make compare-release-1.0`; the change keeps the pins and their order |
| timing views against flat timing, both modes | within 20 ps | 4.9 ps | 5.4 ps | 5.3 ps | 2.5 ps | 7.6 ps | `make eco2-handoff` |
| port arcs against release 1.5's views, both modes | within 20 ps | 0.0 ps | 0.0 ps | 0.0 ps | 0.0 ps | against `pregel_tad`'s release 1.6 views: reported, 202 of 212 ports moved by more than 20 ps | `make eco2-handoff` |
| release 1.5's routed layout, rebuilt, against release 1.5's and 1.4's | equal | equal, equal | equal, equal | equal, equal | equal, new at 1.5 | new at 1.7 | `make compare-layout-1.5`, `compare-layout-1.4` |
| frozen layout: cells added, removed, moved, resized; nets rerouted | 0, 0, 0, 0; at most 2 (own goals) | 0, 0, 0, 0; 2 | 0, 0, 0, 0; 2 | 0, 0, 0, 0; 2 | 0, 0, 0, 0; 2 | new at 1.7 | sign-off frozen, goals |
| layers changed; spare cells used | Via3 and above held | Metal1 to Metal3; none | Metal1 to Metal3; none | Metal1 to Metal3; none | Metal1 to Metal3; none | new at 1.7; none | sign-off frozen, own layout check |
| new clear path, worst setup (slow) / hold (fast) | 0 ns | +1.481 / +0.973 ns | +0.507 / +0.816 ns | +1.669 / +0.933 ns | +1.710 / +0.897 ns | in the worst paths above | `make eco2-path` |
| `LOST` clear bench, 12 cases at W, W+1, W+2 | all pass on the netlist | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | the clears at W, W+1, W+2 in its `clears` case | `make lost-clear-netlist` |
| coverage, lines / branches | 90% / 90% | 99.6% / 98.3% | 99.6% / 98.3% | 99.6% / 98.3% | 99.6% / 98.3% | 99.6% / 98.3% | sign-off coverage |
| mutants, all / control | 85% / 70% | 30 of 30 / 20 of 20 | 30 of 30 / 20 of 20 | 29 of 30 / 20 of 20 (the survivor changes no output) | 30 of 30 / 20 of 20 | 30 of 30 / 20 of 20 | sign-off mutants |
| scan shift through every chain, no macro clocked or enabled | intact | 935 x 4, 934 x 3, 84 flops; no macro clocked or enabled in 3,996 shift cycles | 935 x 4, 934 x 3, 84 flops; none clocked or enabled | 1,026 x 7, 84 flops; none clocked or enabled | 935 x 4, 934 x 3, 84 flops; none clocked or enabled | 1,091 x 5, 1,092 x 2, 84 flops; none clocked or enabled in 4,624 shift cycles | own scan check |
| an `A_CLK` edge in every cycle with `A_MEN` high, none with all low | every run | 12 of 12 runs, RTL and netlist | 12 of 12 runs, RTL and netlist | 12 of 12 runs, RTL and netlist | 12 of 12 runs, RTL and netlist | 12 of 12 runs, RTL and netlist | own memory clock check |
| keep-out, abstract, pin sides, macros, TopMetal2 spacing, chains, spare cells | as planned | all met, 22 spare clusters | all met, 22 spare clusters | all met, 22 spare clusters | all met, 21 spare clusters | all met, 24 spare clusters | own layout check |

`signoff/pending` is empty. The sign-off's DRC leaves the kit's extra
rules out for a block of over 10,000 cells, so they run alone (`make
extra-rules`).

Supply current density, the worst segment or via of each layer against the
kit's DC limit of that layer, over scan shift and touchdown search (`make
current-density` in the release run; metal per um of width, vias per cut):

| layer (limit) | `pregel_tad` | `pregel_tad_140` | `pregel_tad_t4` | `pregel_tad_compact` | `pregel_tad_w1024` |
| --- | --- | --- | --- | --- | --- |
| Metal1 (1 mA/um) | 0.117 | 0.102 | 0.142 | 0.155 | 0.130 |
| Via1 to Via4 (0.4 mA a cut) | 0.012 | 0.010 | 0.008 | 0.010 | 0.012 |
| Metal4 (2 mA/um) | 0.0007 | 0.0007 | 0.0007 | 0.0008 | 0.0012 |
| Metal5 (2 mA/um) | 0.0009 | 0.0010 | 0.0009 | 0.0010 | 0.0013 |
| TopVia1 (1.4 mA a cut) | 0.0080 | 0.0065 | 0.0053 | 0.0069 | 0.0077 |
| TopMetal1 (15 mA/um) | 0.0021 | 0.0023 | 0.0023 | 0.0026 | 0.0021 |
| TopVia2 (10 mA a cut) | 0.0032 | 0.0038 | 0.0033 | 0.0041 | 0.0034 |
| TopMetal2 (16 mA/um) | 0 (fed over its length) | 0 | 0 | 0 | 0 |

## Views

`make eco2-handoff LEVEL=...` builds the views of each 9-bit level's
release 1.6 layout into `build/LEVEL/eco2/handoff/`, `make handoff` those
of release 1.5 into `build/LEVEL/handoff/`, and `make handoff
LEVEL=pregel_tad_w1024` the 1,024-wedge derivative's into
`build/pregel_tad_w1024/handoff/`; `make` builds the release 1.7 views of
all five. The two-template levels of release 1.4 keep release 1.3's file
names, the other levels' files and libraries carry their own names, and
every view holds the cell `pregel_tad`:

| view | `pregel_tad`, `pregel_tad_140` | `pregel_tad_t4`, `pregel_tad_compact`, `pregel_tad_w1024` (shown as `NAME`) |
|---|---|---|
| layout | `pregel_tad.gds` | `NAME.gds` |
| abstract, with the antenna areas and the open keep-out | `pregel_tad.lef` | `NAME.lef` |
| timing, functional mode, slow, typical and fast | `pregel_tad_slow.lib`, `_typ.lib`, `_fast.lib` | `NAME_slow.lib`, `_typ.lib`, `_fast.lib` |
| timing, shift mode | `pregel_tad_shift_slow.lib`, `_typ.lib`, `_fast.lib` | `NAME_shift_slow.lib`, `_typ.lib`, `_fast.lib` |
| netlist | `pregel_tad.v` | `NAME.v` |
| parasitics by corner | `slow.spef`, `typ.spef`, `fast.spef` | `NAME_slow.spef`, `_typ.spef`, `_fast.spef` |
| constraints by mode | `pregel_tad_func.sdc`, `pregel_tad_shift.sdc` | `NAME_func.sdc`, `NAME_shift.sdc` |
| pin order | `pregel_tad_pins.csv` | `NAME_pins.csv` |

Against release 1.5, the layout, netlist and parasitics of release 1.6
change in the two nets, the abstract holds the same pins and obstructions
with the supply pins listed first, the timing views carry release 1.5's
port arcs to within 0.1 ps, and the constraints and pin table are release
1.5's (integration notes, section "Release 1.6").
The derivative's views were checked against its flat timing in both modes
(within 7.6 ps), and its port arcs against `pregel_tad`'s release 1.6
views, for a parent that moves to it (integration notes, section "The
1,024-wedge derivative", which lists what to time again). Its power
reports are in `build/pregel_tad_w1024/checks/` and its arc reports in
`build/pregel_tad_w1024/release-1.6/`.
The power report of each mode is in `build/LEVEL/eco2/checks/`
(`power/func.rpt`, `shift/power.rpt`, `shift/ir.rpt`, `power_slow/`,
`current/current.rpt`), the view checks in `eco2/handoff/` (`timing/`,
`arcs_func.rpt`, `arcs_shift.rpt`), and the new path's reports in
`eco2/path/`.

## Known limitations and open items

Release 1.7, the 1,024-wedge derivative `pregel_tad_w1024`:

- Closed: the lock with its limits, die-area goal, bench and case sets;
  routing, sign-off in both modes at the first routing, views, power at
  sign-off, the own checks and the release runs; the history-word sweep at
  both widths with its fault copies; the interface manual's statements on
  the cause-3 prediction and `STATUS` in a foreign wedge; CI.
- The `clk` port-register skew at the slow corner is 0.485 ns against at
  most 0.5 ns; the latest servo register (`u_wedge_ctrl.servo_index[5]`)
  sets it, and the servo registers' mean arrival is 0.47 ns later than
  release 1.0's.
- At every level's ECO stage the repair warns that switching neighbours
  could move a long segment of the `rst_n` buffer tree by 0.62 to 0.71 of
  the supply (at the derivative `net12418`, 1,363 um, ahead of 212
  `RESET_B` pins, 0.64). No sign-off check judges coupling and no run has
  measured a glitch there.
- The history-valid vectors sit about 800 um east of the wedge controller's
  index registers. Their output nets run up to 684 um, and no path through
  them is among the worst 100 setup paths at either corner (worst +2.378 ns
  into them, +3.587 ns out of them). A region holding them there
  overflowed global routing by 21,846 tracks (run w1024-r1), so none is set.
- The history-word sweep catches a write-back that also sets a lower bit
  of its word; a fault that sets a higher bit, or one that never sets a
  bit, is caught by no case at that word (in the model, bit 6 survives the
  sweep; the locked `wedges` case catches it at words 1, 18 and 31). RTL
  fault copies were run for bit 4 of five words at 10 bits and three at 9
  bits; the other words were checked in the model alone.
- The derivative's bench checks the `STATUS` index only on reads with no
  strobe within 8 cycles (9 reads in all runs), and skips cause-3 records
  in its own anomaly check, so those are checked only against the model's
  expected list; a mutant that ties `servo_wedge[9]` low fails only
  `wedges` and `contact`. The bench is locked.
- As at 9 bits, the model counts an anomaly in `ERRORS` two edges before
  the RTL and a held-source loss one edge early; the cases keep clear of
  those edges. About 9,400 cycles are left in the derivative's case budget.
- The 9-bit sweep on release 1.6's RTL and netlist passes, so it found no
  miss there.

The four 9-bit levels, `pregel_tad`, `pregel_tad_140`, `pregel_tad_t4`
and `pregel_tad_compact`: closed at release 1.6 and rebuilt unchanged at
release 1.7, with these open items from release 1.6 and earlier:


- A host that reads `LOST` or `ERRORS` and then writes it to clear misses
  what is counted between the two accesses, 26 to 29 `clk` edges at 120 MHz
  and 31 or 32 at 140 MHz for a host at the testbench's pace. Release 1.6 aligns
  the two counters and claims no more; an exact scheme (a write that
  subtracts the value written) needs logic that spare cells cannot hold.
- The model is not exact at every edge near a clearing write: it counts a
  loss of a record whose source still holds one at the arising edge E (the
  RTL at E+1), an ECS or reader drop at the sample's edge (the RTL one
  edge later) and a wedge anomaly at the strobe's edge T (the RTL at T+2).
  A read on those edges, or an `ERRORS` write one edge after an anomaly's
  strobe, would differ; no case places one there, and the locked cases
  have no loss within 9,155 edges of a `LOST` write.
- At `pregel_tad_140` the new clear path leaves +0.507 ns at the slow
  corner, at the enable of `pt_regs`'s unit clock gate, against +2.758 ns
  for the registered clear of release 1.5. The level's worst path is
  still elsewhere (+0.257 ns).
- The register's output net is routed again in full rather than trimmed,
  since the router cannot keep a net's old wire and add to it; the net is
  28 to 68 um long before and after, beside the register at every level.
- The new path from the register port's request fields to the `LOST`
  counters falls under the port's existing maximum-delay exception, so the
  sign-off counts 136 more excepted endpoints at each level.
- `make lost-rule-check` takes about 7 minutes and 12 processes, so it is
  not part of CI, `make signoff` or `make release`; its run is in run record
  "Release 1.6".

- The compact level's setup slack is +0.568 ns, against +1.032 ns in the
  arrangement before the `reg_clk` port buffer. The worst path is a filter
  lane path, and the difference arose in the repair of global routing (run
  record "First layout of the compact level"). Its hold slack at the fast
  corner, +0.0597 ns, is the lowest of the four levels.
- The compact level draws 0.023 mW more than the 120 MHz level with heads
  unloaded (0.421 against 0.398 mW), in the `reg_clk` tree with its port
  buffer and in the `clk` trunk; its touchdown search is 0.009 mW lower
  (run record "Release 1.5").
- The current-density check feeds the TopMetal2 straps over their whole
  length, as the IR drop does, so the straps' own current along their
  length is not judged, and its worst Metal1 figures lie on 0.26 um cell
  pin fingers beside a strap's via stack, where the solver joins the via's
  landing to the finger. The check divides each via array's current
  evenly over its cuts.
- Touchdown-search power at sign-off is 0.018 mW over release 1.2 at
  120 MHz (8.556 against 8.538 mW) and 0.112 mW over release 1.3 at
  140 MHz (10.093 against 9.981 mW). Track following and heads unloaded
  are lower at both. The filter bank's logic draws 0.15 mW less, and the
  clock tree's gated branches draw more: the buffer-only tree, the sink
  clusters bounded at 200 um and the slew sizing (run record "Layout of
  release 1.4", which gives what was tried).
- The port registers' clock is no longer held to release 1.0's at
  120 MHz. The front-end, heater and servo interfaces are clocked 0.17 to
  0.31 ns later at the slow corner, and most port arcs moved by more than
  20 ps, so a parent times the new views again (integration notes, section
  "Release 1.4").
- Setup slack of the 140 MHz grade fell from +0.397 to +0.257 ns; its worst
  path is still a filter lane path.
- Survivor 19 of the derivative's mutants in its sign-off (a bit of
  the lane's `live` reduction stuck at 1) changes no output: a negated row
  and its carry sum to the same value when the weight is zero, which
  `scripts/lane_live.py` shows for every sample and weight. No test can
  catch it, and the design was not changed.
- After a scan load the one-hot tap register can hold a pattern that is not
  one-hot; a functional reset is needed after test (specification, section
  "Matched filters").
- A sequential equivalence of the changed filter bank against release 1.3's
  gave no answer in 540 s, because the encodings differ. The bit-exact
  bench, coverage and mutants cover the change. `make
  equivalence-release-1.3` proves the two-template netlists equal to
  release 1.3's at commit ed76979 (the RTL of d7bbb8c), where the count's
  selection alone had changed, and is not a target at the head.
- Three of the twelve locked cases fail on the four-template RTL, on their
  two-template expectations (`clears`, `regs`, `resets`); the derivative
  runs its own set (run record "Cases of the four-template level").
- In scan shift the macros draw 0.70 mW through their write-data pins,
  which follow scan flops and which the macros' Liberty charges whether or
  not the memory is enabled.
- The baseline's excursion-limit registers reload the same value on every
  ECS sample (about 0.05 mW in track following, an estimate); clocking
  them only after a change turned `evt_valid` unknown in a four-state
  netlist run and was left out.
- At 140 MHz the memories' clock to `A_DOUT` leaves 0.085 ns of the period
  less uncertainty at the slow corner. A faster grade needs memories with a
  shorter access.
- The timing views hold the block's 5% derates in their checks but not in
  their clock-to-output arcs, so the top must derate the block's instance.
- The first samples of a wedge (at most two a stream) use the previous
  wedge's words, and a setting written while a sample is in flight is read
  at the stage that the specification gives, not at the capture edge.
- The testbench spaces register accesses 64 cycles apart, is locked, and
  measures `cycles_per_sample` only in the run named `workload`; a new test
  of the block goes into a bench of its own under `tests/`.

Not run: the kit's density rules (the block draws no fill), an IR drop or
current density fed from the die's bumps, power at the fast corner, any
check of the views at a parent, the comparisons with releases 1.0 and 1.3
at the release 1.6 layouts, whose clock tree and pins are release 1.5's,
and, for the derivative, the comparison of its arcs with release 1.0's (it
is compared with `pregel_tad`'s release 1.6 views instead).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the CI test: sign-off checks lock, design, bench, coverage and mutants; every level's design and bench, the derivative's on its own case sets; the history-word sweep on the RTL at both widths; every case set against the generator; every 9-bit synthesis against release 1.5's netlist; the counter clear bench on the frozen RTL and, patched, on the copy; the `LOST` clear cases against their generator and on the patched RTL of every level; each `eco2` configuration's design and bench; the memory clock check on the RTL of each two- and four-template level; for the 120 MHz level, the four-template level, the compact level and the 1,024-wedge derivative, two at a time, the flow through detailed placement, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, and the floorplan, pin-order and scan check |
| `make signoff` | release 1.7, the five levels side by side (`RELEASE_JOBS`, default 3): each 9-bit level from a clean checkout to release 1.5's GDS, held to release 1.5's (and 1.4's) layout, then `eco2`, held to release 1.6's, its sign-off, the new path's reports, the hand-off views against release 1.5's arcs and the own checks on the `eco2` layout; the derivative from its RTL to its sign-off, views, power of every mode, arcs against `pregel_tad`'s release 1.6 views and own checks; then the counter clear bench frozen and patched, every case set against its generator (head and patched model), the derivative's copy at 9 bits against release 1.6, and the history-word sweep at both widths with its fault copies and wrong expectations |
| `make release` | as `make signoff`, with the sign-off's release bars |
| `make w1024-level-signoff LEVEL=pregel_tad_w1024` | the derivative alone: its sign-off, `make handoff` and `make w1024-checks` (`-release` with the release bars) |
| `make w1024-vectors`, `make w1024-vector-power` | the history-valid vectors' routed nets and any path through them among the worst 100 at each corner; their share of each run's power |
| `make w1024-arcs`, `make reference-1.6-arcs` | the derivative's port arcs against `runs/reference-1.6/arcs_pregel_tad_*.csv`, listing every value that moved by more than 20 ps; that reference written again from `pregel_tad`'s release 1.6 views |
| `make history-words-rtl`, `-netlist`, `-faults`, `-expectations`, `-generate-check` | the history-word sweep of the level (`pregel_tad` at 9 bits on release 1.6's RTL and netlist, `pregel_tad_w1024` at 10 bits), its RTL copies with a decode fault that must fail, its wrong expectations that must fail, and its sets against the generator |
| `make signoff-1.5`, `make release-1.5` | release 1.5 itself: every level's sign-off, views and own checks at the release 1.5 layout |
| `make eco2 LEVEL=...` | the level's `eco2` layout from its release 1.5 layout, with the patched RTL synthesized and the new path's reports |
| `make eco2-handoff`, `make eco2-checks` | the views and power reports, and the own checks, of the level's `eco2` layout |
| `make eco2-extra-rules`, `make eco2-antenna` | the kit's extra DRC rules and the stricter antenna deck on the `eco2` GDS |
| `make eco2-counters`, `make eco2-cases-check` | the counter clear bench patched, on the patched copy; every case set generated again with the patched model |
| `make lost-clear-rtl`, `make lost-clear-netlist` | the `LOST` clear cases of the level on an RTL list (`LOST_CLEAR_RTL_FILES`) or a netlist (`LOST_CLEAR_NETLIST`); `make eco2-lost-clear-rtl` on the patched copy |
| `make lost-rule-check` | every committed case replayed under the model's, the patched and the frozen clear rule, with a self-test that must report three changes |
| `make compare-layout-1.5` | the level's release 1.5 routed DEF against `runs/reference-1.5/` |
| `make compare-layout-1.6`, `make compare-netlist-1.5`, `make compare-eco2-netlist-1.6` | the level's `eco2` DEF against release 1.6's, its synthesized netlist against release 1.5's, and its patched synthesis against release 1.6's, by sha256 |
| `make TARGET LEVEL=pregel_tad_w1024` | a stage or check of the 1,024-wedge derivative, built from the copy that `make w1024-source` writes into `build/pregel_tad_w1024/src/` |
| `make w1024-copy-equivalence` | the derivative's copy at 9 bits with `pregel_tad`'s package against release 1.6's patched synthesis, by the equivalence checker |
| `make tree-memories TREE_STAGE=cts` | each memory's clock lead at both corners against the level's window, its input and read slack, clock to read data and read wires, on placement parasitics |
| `make sram-liberty` | clock to read data of the 1,024-word macros and their input tables against the 512-word ones, from the kit's Liberty |
| `make TARGET LEVEL=pregel_tad_140` | a stage, the views or a check of the 140 MHz grade, in `build/pregel_tad_140/`; `LEVEL=pregel_tad_t4` for the derivative, `LEVEL=pregel_tad_compact` for the compact level |
| `make handoff` | the release 1.5 hand-off of a 9-bit level, or the derivative's: GDS, LEF, Liberty of both modes for the slow, typical and fast corners, netlist, SPEF, SDC by mode, the pin order, the power report of each mode, the check of the timing views against flat timing, and the comparisons with releases 1.0 and 1.3 (for the derivative: clock arrival and pin order against release 1.0, arcs against `pregel_tad`'s release 1.6 views); `make` builds the release 1.7 hand-off of every level (`eco2-handoff` at the 9-bit levels) |
| `make compare-release-1.0` | mean clock arrival at each interface's port registers, the timing views' arcs and the abstract's pins against release 1.0's, from `runs/reference-1.0/` |
| `make compare-release-1.3` | every port arc of a two-template level that moved by more than 20 ps against release 1.3's views, from `runs/reference-1.3/` |
| `make own-checks` | scan flush with the memories watched, four-state reset check, layout targets with the hand-off abstract and the spare cells, power of each mode and the scan-shift IR drop, the memory clock check on the RTL and the final netlist, the clock-pin slew, and the supply current density |
| `make clock-slew` | clock-pin slew of every register, clock gate and memory at each corner and mode of the routed layout |
| `make cell-counts LEVEL=pregel_tad_t4` | cells and area after synthesis by module, against the 120 MHz level |
| `make bank-power` | the filter bank's power by group and template from the reports of `make power-func` |
| `make cases-check` | regenerates every case set and fails on any difference from the committed files |
| `make endpoint-classes CLASS_STAGE=STAGE` | failing setup endpoints of a stage by class at the slow corner, with the worst lane path and the `evt_ready` path in full |
| `make antenna-analysis` | the kit's antenna deck in its stricter form on the final GDS |
| `make extra-rules` | the kit's extra DRC rules on the final GDS, from a copy of the level's configuration that turns them on |
| `make current-density` | every supply wire segment and via of the routed layout against the technology LEF's current limits, at scan shift and in touchdown search |
| `make counter-clear-check` | the bench of `pt_regs` and `pt_event` that puts a counted event at the edge of a clearing write of `LOST` or `ERRORS` and the two edges after it |
| `make congestion CONGESTION_STAGE=STAGE` | a stage's placement routed globally again, for its overflow by layer and the congested edges |
| `make compare-layout-1.4` | the level's routed DEF against release 1.4's, by sha256 |
| `make read-wires` | the routed wire from each memory read pin to its capture flop against the 120 MHz level's at release 1.4 |
| `make reference-1.0 REFERENCE_BUILD=DIR` | writes `runs/reference-1.0/` again from a build of release 1.0 |
| `make reference-1.4 REFERENCE_14_BUILDS="DIR DIR DIR"` | writes `runs/reference-1.4/` again from builds of release 1.4, one a level |
| `make reference-1.5 REFERENCE_15_BUILDS="DIR DIR DIR DIR"` | writes `runs/reference-1.5/` again from builds of release 1.5, one a level |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` from the reference model; `--period-ns 7.143 --out tests/cases_140` writes the 140 MHz set, and `--templates 4 --out tests/cases_t4` the four-template set; the 1,024-wedge set comes from the derivative's copy with `--wedge-bits 10` (`make cases-check`) |
| `python3 scripts/lane_live.py` | one filter lane's rows against the product for every sample and weight, and with the lane's `live` term forced to 1 |

`.ci/run` installs what it needs and calls `make ci`. Build output goes to
`build/`, which is never committed. The layout pictures in `doc/` are the
ECO stage's pictures (`make gds`) of commit b13b212, for the compact level
of commit 335eed8, and the pictures of the change (`layout_eco2.png`,
`layout_eco2_140.png`, from `make eco2`) of commit a53ae2c. The 1,024-wedge
derivative's `doc/layout_w1024.png` is its ECO stage's picture (`make gds
LEVEL=pregel_tad_w1024`) of commit bc181e4, equal in the release runs, and
`doc/layout_w1024_placed.png` its global-route stage's of commit f2f7413.

The project needs the machine's `signoff` command, which is its sign-off,
the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow's IHP platform in
`$FLOW_HOME`, OpenROAD and KLayout for pictures and the GDS, Verilator for
the bench, and the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), which also gives their versions and
the step each one runs. Python 3 with NumPy runs the model.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module a file, top `pregel_tad`, the configuration packages of the template count and wedge width, and the memory wrappers of both depths |
| `tb/` | the self-checking top-level testbench, and the 1,024-wedge derivative's own |
| `model/` | the bit-exact NumPy model and the case generators |
| `tests/` | generated cases (`cases/`, `cases_140/`, `cases_t4/`) and power cases (`power/`, `power_140/`, `power_t4/`), the 1,024-wedge derivative's (`cases_w1024/`, `power_w1024/`), the `LOST` clear cases (`lost_clear/`, `lost_clear_140/`, `lost_clear_t4/`), the history-word sweep at both widths (`history_words/`, `history_words_w1024/`), and the own benches of the scan, reset, memory clock and counter clear checks |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`; `func_140.sdc` for the 140 MHz grade) and the flow's own |
| `flow/` | one Tcl script a layout stage, the settings by stage, and the changes to them of the 140 MHz grade (`pregel_tad_140.tcl`), the four-template derivative (`pregel_tad_t4.tcl`), the compact level (`pregel_tad_compact.tcl`) and the 1,024-wedge derivative (`pregel_tad_w1024.tcl`) |
| `eco/` | the metal-only change of release 1.6: the patch to a copy of the frozen files, the stage's scripts and settings, and its make include |
| `w1024/` | the make include of the 1,024-wedge derivative: its source copy, the 9-bit equivalence of that copy, the memory report at the tree, its sign-off and own checks, and its CI |
| `tools/` | the tools' make includes, synthesis script, hooks and equivalence job |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration and locked limits of each level, the `eco2` configuration of each level, and the open items |
| `doc/` | specification, interface manual, design review, integration notes |
| `runs/` | the run table, a record of each run that decided something, and the reference figures of releases 1.0, 1.3, 1.4, 1.5 and 1.6 (`reference-1.0/`, `reference-1.3/`, `reference-1.4/`, `reference-1.5/`, `reference-1.6/`, the last with `pregel_tad`'s release 1.6 port arcs) |
