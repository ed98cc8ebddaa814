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

Release 1.8 holds five levels of one RTL, each laid out from synthesis
and signed off in both modes:

| level | templates | `clk` | die | what it is for |
|---|---|---|---|---|
| `pregel_tad` | 2 | 8.333 ns | 1,999.68 x 1,341.90 um | the 120 MHz block |
| `pregel_tad_140` | 2 | 7.143 ns | 1,999.68 x 1,341.90 um | a front end at 17.5 MS/s, same pins and budgets in ns |
| `pregel_tad_t4` | 4 | 8.333 ns | 2,054.40 x 1,379.70 um | products that need all four templates |
| `pregel_tad_compact` | 2 | 8.333 ns | 1,888.80 x 1,205.82 um | the 120 MHz block on a die 15% smaller, for dies with less room |
| `pregel_tad_w1024` | 2 | 8.333 ns | 2,458.56 x 1,648.08 um | servo patterns of up to 1,024 wedges a revolution, with a 10-bit register map and record layout |

Each level chooses its template count and wedge width by a configuration
package in its design description (`rtl/pt_config.sv`,
`rtl/pt_config_t4.sv` or `rtl/pt_config_w1024.sv`), so the top has no
parameter and the cell is `pregel_tad` in every view. A chip holds one
level. Each level is signed off by `signoff/LEVEL.toml` with the level's
locked limits.

On commit 74f95ad, from a clean checkout with an empty `build/` and
`HOME`, `make release` passed the release bars of all five levels with
every own check passing, in 103 min at three levels a time, and
rebuilt every routed DEF of the working build byte for byte (run record
"Release 1.8"). `.ci/run` from a clean clone of 35a35bb with an empty
`HOME` passed in 755 s with nothing else running (925 s at low priority
beside the release run). One target that no check holds is open: the
compact level's touchdown-search power is 0.040 mW over its bound
(section "Open items"). The signed-off figures are in `runs/signoff.csv`.

![Routed layout of the 120 MHz level](doc/layout.png)

The routed layout of `pregel_tad` from its ECO stage (power grid hidden).
The four harmonic memories face the statistics channel in the north half,
the base and peak memories sit on the south edge beside the front-end
pins, the northeast keep-out is empty, and the clock root with the cluster
of unit clock gates lies in the gap between the south memories. The other
levels' pictures are `doc/layout_140.png`, `doc/layout_t4.png`,
`doc/layout_compact.png` and `doc/layout_w1024.png`, the same arrangement
on each level's core.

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
| 1.8 | 74f95ad | `git checkout 74f95ad && make release` | arming at `learn_revs` = 15 and one clear a track-change pulse, at every level; all five levels laid out again |

Release 1.8 changes these, at every level:

- A group arms after `learn_revs` whole revolutions for every setting from
  0 to 15. At 15 it arms at the sixteenth tick after its clear, while
  `STATUS` still shows 15; up to release 1.7 it never armed there.
- A `servo_track_change` pulse clears both groups once, at the first edge
  that captures it high, so a waiting or dwelling search restarts once
  with one event-4 record. Up to release 1.7 every high cycle cleared.
- Release 1.6's `LOST` clear is part of the RTL, model and documents, and
  every level builds from `rtl/`. The metal-only ECO of release 1.6
  (`eco/`, `signoff/*_eco2.toml`, `scripts/lost_rule.mk` with
  `scripts/lost_rule_cases.py`) and the comparisons with the release 1.4
  to 1.6 layouts stay in the tree outside the build and CI; they run at
  commit 6c2e5cd.
- Every level was laid out again from synthesis with release 1.7's stage
  scripts, and the ECO stage now gives a clock net whose largest buffer
  still leaves loads over 0.2 ns a repeater. All views are new, and every
  level's port arcs are reported against its release 1.7 views.
- The interface manual gives the register port's figures as ranges over
  the phase of the two clocks (`reg_ack` after 5 or 6 `reg_clk` cycles,
  back-to-back accesses 26 to 29 `clk` edges apart at 120 MHz), and states
  seventeen orderings that it had left open.
- New tests: the wedge-rule cases (`tests/wedge_rules*`, `make
  wedge-rules-rtl`, `-netlist`, `-faults`), which fail on the RTL of
  release 1.7.

## Targets and results

Figures of the working build at commit dea2d34 (893fe2f for the compact
level), whose routed DEFs the release run on 74f95ad rebuilt byte for
byte (run record "Release 1.8").
Power is at the typical corner with sign-off extraction, over whole bench
runs, standard cells and macros apart, each level on its own case set
(the four-template derivative's touchdown search programs all four
templates). The compact level's targets are the 120 MHz level's with its
own die-area goal and placed utilization, and the 1,024-wedge derivative's
are the 120 MHz level's with its own die-area goal, cell count and memory
lead window.

| target | specification | `pregel_tad` | `pregel_tad_140` | `pregel_tad_t4` | `pregel_tad_compact` | `pregel_tad_w1024` | run |
| --- | --- | --- | --- | --- | --- | --- | --- |
| throughput | 8 cycles a sample | 8 | 8 | 8 | 8 | 8 | sign-off bench, `test=workload` |
| asperity latency, pin to event port | at most 20 cycles | 18 | 18 | 18 | 18 | 18 | sign-off bench, all runs |
| cells after synthesis | at most 62,000 (72,600 for the four-template derivative, 68,000 for the 1,024-wedge derivative) | 30,574 | 30,992 | 35,286 | 30,574 | 34,238 | sign-off size |
| die area | at most 2,683,400 um2 (2,834,500 for the four-template derivative, 2,280,000 for the compact level, 4,051,930 for the 1,024-wedge derivative) | 2,683,371 um2 | 2,683,371 um2 | 2,834,456 um2 | 2,277,553 um2 | 4,051,904 um2 | sign-off goals |
| placed utilization at sign-off | at most 62% (71% for the compact level) | 59.3% | 59.7% | 59.4% | 70.1% | 57.8% | own layout check |
| setup, slow corner, func | 0 ns | +0.605 ns | +0.155 ns | +0.554 ns | +0.490 ns | +0.462 ns | sign-off slack |
| hold, fast corner | 0 ns | +0.0435 ns | +0.0529 ns | +0.0895 ns | +0.0857 ns | +0.0326 ns | sign-off slack |
| port-register skew, slow | at most 0.5 ns | 0.336 ns | 0.388 ns | 0.259 ns | 0.210 ns | 0.287 ns | sign-off clocks |
| clock-pin slew at typical, registers | at most 150 ps | 121.9 ps | 124.5 ps | 125.0 ps | 116.9 ps | 122.6 ps | sign-off clocks |
| clock-pin slew, registers, gates and memories, slow / typ / fast | 225 / 150 / 150 ps (own) | 198.7 / 123.0 / 77.5 ps | 197.4 / 124.5 / 79.1 ps | 195.1 / 125.0 / 80.5 ps | 185.2 / 116.9 / 77.3 ps | 195.5 / 124.9 / 83.2 ps | `make clock-slew` |
| memory clock lead, slow / fast | 0.1 ns inside 0.95 to 4.15 / 0.41 to 2.10 ns (0.95 to 2.96 / 0.41 to 2.10 ns at 140 MHz, 0.95 to 4.15 / 0.41 to 2.42 ns at 1,024 words) | 1.45 to 1.47 / 0.59 to 0.60 ns | 1.29 to 1.55 / 0.53 to 0.63 ns | 1.32 to 1.35 / 0.51 to 0.54 ns | 1.42 to 1.44 / 0.57 to 0.59 ns | 1.49 to 1.51 / 0.62 to 0.63 ns | ECO stage reports |
| memory clock to `A_DOUT`, slow | within T - u (8.083 ns; 6.893 ns at 140 MHz) | 6.773 to 6.810 ns | 6.748 to 6.799 ns | 6.769 to 6.825 ns | 6.764 to 6.808 ns | 7.682 to 7.722 ns | ECO stage reports |
| read wire from a memory pin to its capture flop, longest | no longer than release 1.4's at 120 MHz (compact level) |  |  |  | 34.6 to 49.1 um |  | `make read-wires` |
| power, touchdown search (cells) | reference; at most 9.072 mW at 120 MHz, and at most release 1.4's 8.556 mW for the compact level | 8.687 mW | 10.146 mW | 10.113 mW | 8.596 mW | 8.738 mW | own power check |
| power, track following (cells) | at most 55% of search (4.20 mW at 120 MHz) | 4.033 mW, 46.4% | 4.749 mW, 46.8% | 5.342 mW, 52.8% | 4.017 mW, 46.7% | 4.013 mW, 45.9% | own power check |
| power, heads unloaded (cells) | at most 15% of search (0.50 mW at 120 MHz) | 0.395 mW, 4.5% | 0.466 mW, 4.6% | 0.427 mW, 4.2% | 0.462 mW, 5.4% | 0.414 mW, 4.7% | own power check |
| macros, search / track / unloaded | no higher than release 1.0's at 120 MHz | 0.067 / 0.042 / 0.002 mW | 0.077 / 0.049 / 0.002 mW | 0.067 / 0.040 / 0.002 mW | 0.067 / 0.042 / 0.002 mW | 0.081 / 0.051 / 0.004 mW | own power check |
| power at the slow corner (125 C), search / track / unloaded (cells) | reported | 7.371 / 3.379 / 0.351 mW | 8.598 / 3.972 / 0.410 mW | 8.557 / 4.471 / 0.383 mW | 7.303 / 3.370 / 0.408 mW | 7.427 / 3.371 / 0.372 mW | own power check |
| power, scan shift at 25 MHz, cells / macros | reported | 21.330 / 0.702 mW | 21.198 / 0.700 mW | 23.488 / 0.699 mW | 21.130 / 0.700 mW | 24.370 / 0.701 mW | own power check |
| static IR drop, touchdown search / scan shift | at most 2.5% per rail | 0.040% / 0.025% | 0.037% / 0.021% | 0.033% / 0.023% | 0.034% / 0.028% | 0.038% / 0.024% | sign-off ir / own power check |
| supply current density, worst against the kit's limit, search and shift | at most 1 | 0.086 (Metal1) | 0.110 (Metal1) | 0.080 (Metal1) | 0.096 (Metal1) | 0.080 (Metal1) | `make current-density` |
| DRC, router violations, antennas, LVS | clean | clean | clean | clean | clean | clean | sign-off drc, routing, antenna, lvs |
| the kit's extra DRC rules; the stricter antenna deck | clean | passed; 0 markers | passed; 0 markers | passed; 0 markers | passed; 0 markers | passed; 0 markers | `make extra-rules`, `make antenna-analysis` |
| mean clock arrival at the port registers against release 1.0, slow (afe, heater, servo, evt; `reg_clk` ports) | reported | -0.08, +0.26, +0.14, -0.08 ns; +0.22 ns | +0.02, +0.20, +0.01, -0.10 ns; +0.24 ns | +0.18, +0.29, +0.24, -0.05 ns; -0.01 ns | +0.14, +0.12, +0.15, -0.06 ns; +0.32 ns | +0.07, +0.12, +0.16, -0.15 ns; +0.15 ns | `make compare-arrival-1.0` |
| abstract pins and pin order against release 1.0 | equal | 214 pins and 212-row order equal | 214 pins and 212-row order equal | 212-row order by name equal | 212-row order by name equal | order by name equal with `servo_wedge[9]` after `servo_wedge[8]` | `make compare-pins-1.0` |
| timing views against flat timing, both modes | within 20 ps | 9.3 ps | 10.4 ps | 4.6 ps | 2.0 ps | 6.9 ps | `make handoff` |
| port arcs against release 1.7's views, functional mode | reported | 207 of 212 ports moved by more than 20 ps | 206 of 212 ports moved by more than 20 ps | 156 of 212 ports moved by more than 20 ps | 207 of 212 ports moved by more than 20 ps | 211 of 213 ports moved by more than 20 ps | `make compare-arcs-1.7` |
| wedge-rule cases (`learn15`, `track_hold`) | pass on the netlist | 2 of 2, RTL and netlist | 2 of 2, RTL and netlist | 2 of 2, RTL and netlist | 2 of 2, RTL and netlist | 2 of 2, RTL and netlist | `make wedge-rules-netlist` |
| coverage, lines / branches | 90% / 90% | 99.6% / 98.3% | 99.6% / 98.3% | 99.6% / 98.3% | 99.6% / 98.3% | 99.6% / 98.3% | sign-off coverage |
| mutants, all / control | 85% / 70% | 29 of 30 / 20 of 20 (survivor: `revs_harm_full` stuck at 0) | 29 of 30 / 20 of 20 (survivor: `revs_harm_full` stuck at 0) | 28 of 30 / 20 of 20 (survivors: `revs_harm_full` stuck at 0, a `live` bit that changes no output) | 29 of 30 / 20 of 20 (survivor: `revs_harm_full` stuck at 0) | 29 of 30 / 20 of 20 (survivor: `revs_harm_full` stuck at 0) | sign-off mutants |
| scan shift through every chain, no macro clocked or enabled | intact | 935 x 6, 934, 84 flops; no macro clocked or enabled | 935 x 6, 934, 84 flops; no macro clocked or enabled | 1,027 x 2, 1,026 x 5, 84 flops; no macro clocked or enabled | 935 x 6, 934, 84 flops; no macro clocked or enabled | 1,092 x 5, 1,091 x 2, 84 flops; no macro clocked or enabled | own scan check |
| an `A_CLK` edge in every cycle with `A_MEN` high, none with all low | every run | 12 of 12 runs, RTL and netlist | 12 of 12 runs, RTL and netlist | 12 of 12 runs, RTL and netlist | 12 of 12 runs, RTL and netlist | 12 of 12 runs, RTL and netlist | own memory clock check |
| keep-out, abstract, pin sides, macros, TopMetal2 spacing, chains, spare cells | as planned | all met, 22 spare clusters | all met, 22 spare clusters | all met, 22 spare clusters | all met, 21 spare clusters | all met, 24 spare clusters | own layout check |

`signoff/pending` holds one row, the compact level's touchdown-search
power. The sign-off's DRC leaves the kit's extra rules out for a block of
over 10,000 cells, so they run alone (`make extra-rules`).

Supply current density, the worst segment or via of each layer against the
kit's DC limit of that layer, over scan shift and touchdown search (`make
current-density`; metal per um of width, vias per cut):

| layer (limit) | `pregel_tad` | `pregel_tad_140` | `pregel_tad_t4` | `pregel_tad_compact` | `pregel_tad_w1024` |
| --- | --- | --- | --- | --- | --- |
| Metal1 (1 mA/um) | 0.086 | 0.110 | 0.080 | 0.096 | 0.080 |
| Via1 to Via4 (0.4 mA a cut) | 0.011 | 0.011 | 0.0085 | 0.0084 | 0.012 |
| Metal4 (2 mA/um) | 0.0007 | 0.0007 | 0.0007 | 0.0008 | 0.0012 |
| Metal5 (2 mA/um) | 0.0010 | 0.0011 | 0.0009 | 0.0010 | 0.0012 |
| TopVia1 (1.4 mA a cut) | 0.0073 | 0.0072 | 0.0057 | 0.0056 | 0.0077 |
| TopMetal1 (15 mA/um) | 0.0021 | 0.0024 | 0.0018 | 0.0026 | 0.0019 |
| TopVia2 (10 mA a cut) | 0.0035 | 0.0037 | 0.0034 | 0.0039 | 0.0033 |
| TopMetal2 (16 mA/um) | 0 (fed over its length) | 0 | 0 | 0 | 0 |

## Views

`make handoff LEVEL=...` builds a level's views into
`build/LEVEL/handoff/`, and `make` builds those of all five. The
two-template levels of release 1.4 keep release 1.3's file names, the
other levels' files and libraries carry their own names, and every view
holds the cell `pregel_tad`:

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

The power report of each mode is in `build/LEVEL/checks/`
(`power/func.rpt`, `shift/power.rpt`, `shift/ir.rpt`, `power_slow/`,
`current/current.rpt`), the views against flat timing in the output of
`make handoff`, and the port arcs against release 1.7 in
`build/LEVEL/release-1.7/` (integration notes, section "Release 1.8",
which says what a parent times again).

## Open items

Release 1.8:

- Closed: both wedge-controller rules at every level (RTL, model, case
  generators, specification and interface manual), their tests, the five
  layouts with sign-off in both modes, views, power at sign-off and the
  own checks, the interface manual's register-port figures and seventeen
  orderings, and CI.
- Open (`signoff/pending`): `pregel_tad_compact` draws 8.596 mW in
  touchdown search against its bound of 8.556 mW, release 1.4's at
  120 MHz. Its ungated `clk` trunk came out at 34 buffers and 0.248 mW,
  against 22 buffers and 0.186 mW at `pregel_tad`: the tree builder's
  branch buffers stand far from the 21 scattered trunk registers. The
  trunk varies with each placement (0.186 to 0.300 mW over the layouts of
  this release, 8.498 to 8.596 mW of search power at the compact level),
  and no change aimed at it was tried.
- The sign-off's mutant 19 (18 at the derivative), `revs_harm_full` stuck
  at 0, survives at every level, because the locked bench never sets
  `learn_revs` to 15 and the sign-off bench takes at most 12 runs. The
  wedge-rule case `learn15` catches the same fault (`make
  wedge-rules-faults`), outside the sign-off.
- The wedge-rule fault copies undo the harmonic group's flag and the
  track clear; the reader group's flag and a flag kept through a clear
  were caught by `learn15` in copies run by hand. Only `learn_revs` = 15
  is set there (the locked cases set 0, 1, 2, 3 and 6), and no case
  holds a track-change pulse across a reset, with `evt_ready` low, with a
  strobe after its first cycle or beside a clearing write. The harmonic
  half of a clean wedge after a track change is checked in the model
  alone.
- Hold at the fast corner is +0.033 ns at `pregel_tad_w1024` and +0.043 ns
  at `pregel_tad`, against +0.06 to +0.10 ns in release 1.7, and setup at
  `pregel_tad_140` is +0.155 ns against +0.257 ns.
- At the ECO stage of `pregel_tad_140` and `pregel_tad_t4` the repair
  warns that switching neighbours could flip a long segment of the
  `rst_n` buffer tree (0.64 and 0.68 of the supply). No sign-off check
  judges coupling, and no run has measured a glitch there.
- Every port arc moved against release 1.7 at every level, since every
  placement and tree is new, so a parent times each level's views again.
- The history-word sweep catches a write-back that also sets a lower bit
  of its word; a fault that sets a higher bit, or one that never sets a
  bit, is caught by no case at that word. RTL fault copies cover bit 4 of
  five words at 10 bits and three at 9 bits.
- The derivative's bench checks the `STATUS` index only on reads with no
  strobe within 8 cycles, and skips cause-3 records in its own anomaly
  check, so those are checked against the model's expected list alone.
  The bench is locked.
- The model counts an anomaly in `ERRORS` two edges before the RTL, an ECS
  or reader drop one edge before it and a held-source loss one edge
  early; the cases keep clear of those edges. About 9,400 cycles are left
  in the derivative's case budget.
- A host that reads `LOST` or `ERRORS` and then writes it to clear misses
  what is counted between the two accesses, 26 to 29 `clk` edges at
  120 MHz and 31 or 32 at 140 MHz for a host at the testbench's pace.
- The path from the register port's request fields to the `LOST` counters
  falls under the port's maximum-delay exception.
- After a scan load the one-hot tap register can hold a pattern that is not
  one-hot; a functional reset is needed after test (specification, section
  "Matched filters").
- The four-template level's mutant 20 (a bit of a lane's `live` reduction
  stuck at 1) changes no output, which `scripts/lane_live.py` shows for
  every sample and weight.
- Three of the twelve locked cases fail on the four-template RTL, on their
  two-template expectations (`clears`, `regs`, `resets`); the derivative
  runs its own set.
- In scan shift the macros draw 0.70 mW through their write-data pins,
  which follow scan flops and which the macros' Liberty charges whether or
  not the memory is enabled.
- At 140 MHz the memories' clock to `A_DOUT` leaves 0.09 ns of the period
  less uncertainty at the slow corner. A faster grade needs memories with a
  shorter access.
- The timing views hold the block's 5% derates in their checks but not in
  their clock-to-output arcs, so the top must derate the block's instance.
- The current-density check feeds the TopMetal2 straps over their whole
  length, as the IR drop does, so the straps' own current along their
  length is not judged.
- The testbench spaces register accesses 64 cycles apart, is locked, and
  measures `cycles_per_sample` only in the run named `workload`; a new test
  of the block goes into a bench of its own under `tests/`.

Not run: `make signoff` from a clean checkout (the release run is `make
release`, which runs the same steps with the release bars), the kit's
density rules (the block draws no fill), an IR drop or current density fed
from the die's bumps, power at the fast corner, any check of the views at
a parent, and the derivative's arcs against release 1.0's (it has none).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the CI test: sign-off checks lock, design, bench, coverage and mutants at `pregel_tad`; every other level's design and bench; every case set against the generator; the counter clear bench; the `LOST` clear cases against their generator and on every 9-bit level's RTL; the memory clock check on the RTL of three levels; the history-word sweep at both widths; the wedge-rule sets against their generator and on every level's RTL with their fault copies; for the 120 MHz level, the four-template level, the compact level and the 1,024-wedge derivative, two at a time, the flow through detailed placement, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, and the floorplan, pin-order and scan check |
| `make signoff` | every level from a clean checkout to its GDS, sign-off in both modes, views, power of every mode and own checks, `RELEASE_JOBS` levels side by side (3 unless given); then the counter clear bench, every case set against its generator, the history-word sweep at both widths with its fault copies and wrong expectations, and the wedge-rule sets with their fault copies |
| `make release` | as `make signoff`, with the sign-off's release bars |
| `make level-signoff LEVEL=...` | one level's sign-off, views and own checks (`level-release` with the release bars) |
| `make TARGET LEVEL=...` | a stage (`synth`, `floorplan` ... `eco`, `gds`), the views or a check of a level, in `build/LEVEL/` |
| `make handoff` | the hand-off: GDS, LEF, Liberty of both modes for the slow, typical and fast corners, netlist, SPEF, SDC by mode, the pin order, the power report of each mode, the views against flat timing, and the comparisons with releases 1.0, 1.3 and 1.7 |
| `make compare-release-1.0`, `make compare-release-1.3`, `make compare-arcs-1.7` | mean clock arrival at each interface's port registers, the views' arcs and the abstract's pins against release 1.0 (`runs/reference-1.0/`); the two-template levels' arcs against release 1.3; every level's arcs against its release 1.7 views (`runs/reference-1.5/` for the 9-bit levels, whose release 1.7 arcs are release 1.5's, and `runs/reference-1.7/` for the derivative) |
| `make level-checks` | scan flush with the memories watched, four-state reset check, layout targets with the hand-off abstract and the spare cells, the memory clock check on the RTL and the final netlist, the clock-pin slew, the supply current density, the wedge-rule and `LOST` clear cases on the RTL and netlist, and the level's own extras (read wires, history words, the derivative's vectors) |
| `make wedge-rules-rtl`, `-netlist`, `-faults`, `-generate-check` | the level's wedge-rule cases on its RTL or routed netlist, two RTL copies with one rule undone that must fail, and every set against the generator |
| `make history-words-rtl`, `-netlist`, `-faults`, `-expectations`, `-generate-check` | the history-word sweep of `pregel_tad` (9 bits) or `pregel_tad_w1024` (10 bits), its fault copies and wrong expectations that must fail, and its sets against the generator |
| `make lost-clear-rtl`, `make lost-clear-netlist` | the `LOST` clear cases of a 9-bit level at W, W+1 and W+2 of each clearing write |
| `make counter-clear-check` | the bench of `pt_regs` and `pt_event` that puts a counted event at the edge of a clearing write of `LOST` or `ERRORS` and the edges around it |
| `make cases-check` | regenerates every case set and fails on any difference from the committed files |
| `make own-checks`, `make power-check`, `make clock-slew`, `make current-density` | the own checks, the power of each mode with the scan-shift IR drop, the clock-pin slew at each corner and mode, and every supply segment and via against the technology LEF's current limits |
| `make extra-rules`, `make antenna-analysis` | the kit's extra DRC rules on the final GDS, and its antenna deck in the stricter form |
| `make read-wires` | the routed wire from each memory read pin to its capture flop against the 120 MHz level's at release 1.4 |
| `make w1024-vectors`, `make w1024-vector-power` | the derivative's history-valid vectors: routed nets, paths among the worst 100 at each corner, and share of each run's power |
| `make tree-memories TREE_STAGE=cts` | each memory's clock lead at both corners against the level's window, its input and read slack and clock to read data, on placement parasitics |
| `make endpoint-classes CLASS_STAGE=STAGE`, `make congestion CONGESTION_STAGE=STAGE` | failing setup endpoints of a stage by class at the slow corner; a stage's placement routed globally again for its overflow by layer |
| `make cell-counts LEVEL=...`, `make bank-power`, `make sram-liberty` | cells and area after synthesis by module against the 120 MHz level; the filter bank's power by group; the 1,024-word macros' Liberty against the 512-word ones |
| `make reference-1.0 REFERENCE_BUILD=DIR`, `make reference-1.7-arcs REFERENCE_17_VIEWS=DIR` | `runs/reference-1.0/` written again from a build of release 1.0, and the derivative's release 1.7 arcs from its views at 6c2e5cd |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` from the reference model; `--period-ns 7.143 --out tests/cases_140`, `--templates 4 --out tests/cases_t4` and `--wedge-bits 10 --out tests/cases_w1024` write the other sets (`make cases-check`) |

`.ci/run` installs what it needs and calls `make ci`. Build output goes to
`build/`, which is never committed. The layout pictures in `doc/` are the
ECO stage's pictures (`make gds LEVEL=...`) of commit dea2d34 (893fe2f
for the compact level), which the release run rebuilt unchanged, and `doc/layout_w1024_placed.png` is the
derivative's global-route picture of commit f2f7413.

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
| `tests/` | generated cases and power cases of each level (`cases*/`, `power*/`), the `LOST` clear cases (`lost_clear*/`), the history-word sweep (`history_words*/`), the wedge-rule cases (`wedge_rules*/`), and the own benches of the scan, reset, memory clock and counter clear checks |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`; `func_140.sdc` for the 140 MHz grade) and the flow's own |
| `flow/` | one Tcl script a layout stage, the settings by stage, and each level's changes to them (`pregel_tad_140.tcl`, `pregel_tad_t4.tcl`, `pregel_tad_compact.tcl`, `pregel_tad_w1024.tcl`) |
| `eco/` | release 1.6's metal-only change, outside the build: the patch, the stage's scripts and settings, and its make include, which run at 6c2e5cd |
| `w1024/` | the 1,024-wedge derivative's make include: its memory and vector reports |
| `tools/` | the tools' make includes, synthesis script, hooks and equivalence job |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration and locked limits of each level, release 1.6's `eco2` configurations, and the open items |
| `doc/` | specification, interface manual, design review, integration notes |
| `runs/` | the run table, a record of each run that decided something, and the reference figures of releases 1.0 to 1.7 (`reference-1.0/` to `reference-1.7/`) |
