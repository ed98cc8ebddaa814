# Pregel-TAD

Pregel-TAD is the thermal-asperity and head-disk contact detector of a
hard-disk drive's head-interface die. It takes the 12-bit embedded contact
sensor stream and the 10-bit reader-envelope stream at 15 MS/s each, removes
a per-wedge baseline from both, runs two programmable 16-tap matched filters
on the reader stream, demodulates contact-sensor energy at eight harmonics
of the air-bearing frequency, keeps per-wedge histories of the followed
track in six SRAM macros, and runs the heater touchdown search. Detections
leave as 64-bit event records on a valid/ready port. The block runs on a
120 MHz sample clock with a 40 MHz register port and is hardened flat as
`pregel_tad` on IHP SG13G2.

![Routed layout](doc/layout.png)

The routed layout (power grid hidden) from the ECO stage of commit bae22f2,
which is release 1.0's layout. The four harmonic memories face the
statistics channel in the north half, the base and peak memories sit on the
south edge beside the front-end pins, and the northeast keep-out is empty.
The six gates that release 1.1 adds are too small to show at this scale, so
the picture stands for both releases.

This is release 1.1, which is release 1.0 changed as a released block is
changed. The ECO eco1 holds each memory's enable low while `scan_en` is
high, the views add Liberty of the shift mode, and the interface manual
states the edges at which the touchdown search reads its settings. The
block is placed flat, so it is one level and its flat timing is the level's
own timing. Both releases are signed off: on commit cb2c602, from a clean
checkout with an empty `build/`, `make signoff` gave release 1.0's SIGNOFF
PASS with its recorded figures, `make signoff-eco1` gave SIGNOFF PASS for
`pregel_tad-eco1`, and the sign-off of the ECO with the release bars passed
with nothing open (`runs/release-1.1.rst`). The figures of both are
recorded in `runs/signoff.csv`. The RTL of release 1.0 is frozen at commit
19b03b3, with a core of 1,979.52 x 1,319.22 um in a die of 1,999.68 x
1,341.90 um; release 1.1 changes it only through `eco/eco1.patch`.

## Targets and results

Release 1.1 figures come from the release run of commit cb2c602
(`runs/release-1.1.rst`, `runs/eco1.rst`); release 1.0 figures from the
release run of commit 487d783, whose layout is that of commit bae22f2
(`runs/release-1.0.rst`, `runs/closure-bae22f2.rst`,
`runs/power-modes-bae22f2.rst`). Where one figure is given, it holds for
both.

| target | specification | release 1.0 | release 1.1 | run |
|---|---|---|---|---|
| throughput | 8 cycles a sample | 8 | 8 | sign-off bench, `test=workload` |
| asperity latency, pin to event port | at most 20 cycles | 18 | 18 | sign-off bench, all runs |
| cells after synthesis | about 31,000, at most 62,000 | 30,117 | 30,108 (patched RTL) | sign-off size |
| die area | at most 2,683,400 um2 | 2,683,371 um2 | 2,683,371 um2 | sign-off goals |
| starting utilization | 53% | 53.0% | 53.0% | own layout check |
| outline | about 1.5 to 1 | 1,979.52 x 1,319.22 um core | unchanged | own layout check |
| setup, slow corner, func / shift | 0 ns | +0.595 / +2.569 ns | +0.595 / +2.569 ns | sign-off slack |
| hold, fast corner, func / shift | 0 ns | +0.101 / +0.101 ns | +0.101 / +0.101 ns | sign-off slack |
| clock skew, port-register skew | sign-off's limits | 0.335 ns, 0.118 ns | as 1.0 | sign-off clocks |
| memory clock lead, slow / fast | 0.95 to 4.15 ns / 0.41 to 2.10 ns | 1.47 to 1.57 ns / 0.54 to 0.59 ns | as 1.0 | final, ECO and eco1 stage reports |
| static IR drop, touchdown search | at most 2.5% per rail | 0.042% | 0.042% | sign-off ir |
| static IR drop, scan shift | at most 2.5% per rail | 0.021% | 0.020% | own power check |
| DRC, router violations, antennas, LVS | clean | 0, 0, 0, clean | 0, 0, 0, clean | sign-off drc, routing, antenna, lvs |
| antennas, the kit's deck in its stricter form | clean | 0 markers | 0 markers | `make antenna-analysis` |
| power, touchdown search | reference | 9.072 mW (cells) | 9.072 mW | own power check |
| power, track following | at most 55% of search | 4.456 mW, 49.1% | 4.456 mW, 49.1% | own power check |
| power, heads unloaded | at most 15% of search | 0.861 mW, 9.5% | 0.861 mW, 9.5% | own power check |
| power, scan shift at 25 MHz, cells / SRAMs | reported | 20.927 / 4.938 mW | 20.926 / 0.807 mW | own power check |
| memories enabled in a shift cycle | none (release 1.1) | 1,514 to 1,943 of 3,992 cycles | 0 of 3,992 | own scan check, `+memories_off` |
| ECO: start cells moved, cells added | 0, at most 24 | | 0, 6 (19 nets rerouted) | sign-off frozen, goals |
| ECO: frozen ports, pins, outline, clock tree, placement, TopMetal1, TopMetal2 | unchanged | | unchanged | sign-off frozen |
| abstract pins and pin order against release 1.0 | equal | | equal | `make handoff-eco1` |
| timing views against flat timing | within 20 ps | 9.7 ps at most | 9.6 ps, func and shift | `make handoff`, `make handoff-eco1` |
| coverage, lines / branches | 90% / 90% | 99.6% / 98.5% | 99.6% / 98.5% | sign-off coverage |
| mutants, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 20 of 20 | 30 of 30 / 20 of 20 | sign-off mutants |
| keep-out, abstract, pin sides, macros, TopMetal2 spacing, chains | as planned | all met | all met | own layout check |
| scan shift through every chain | intact | 934 x 6, 933, 84 flops | as 1.0 | own scan check |

`signoff/pending` is empty. The sign-off's DRC leaves the kit's extra
rules out for a block of over 10,000 cells; separate runs of the extra
rules passed on the release 1.0 layout (21 minutes, `runs/release-1.0.rst`)
and on the eco1 layout (24 minutes, `runs/eco1.rst`).

## Release 1.1

Release 1.1 changes three things, each for a stated reason:

- The memories were accessed on about half of the scan-shift cycles,
  taking random writes and 4.9 mW. The ECO eco1 adds one gate on each
  memory's enable (`A_MEN = enable & ~scan_en`), as a patch of the RTL in
  `eco/eco1.patch` and a scripted stage on release 1.0's routed database
  (`eco/eco1.tcl`). Functional mode is unchanged, and so are the testbench
  and every functional figure.
- The die is also timed in scan shift, so the views add Liberty of the
  shift mode at the three corners, each checked against flat timing.
- The interface manual and the specification now give the edges at which
  the touchdown search reads `TD_RULE` and `TD_CODES` and acts on
  `TD_CMD`, as the frozen RTL has them. The model reads them there, and
  `test=settings` writes each register around a wedge's end and a search
  step (`runs/touchdown-edges.rst`).

`make release-eco1` rebuilds release 1.0's database, applies the ECO, runs
its sign-off with the release bars and builds the views and reports of
release 1.1 into `build/pregel_tad/eco1/`. `make release` rebuilds release
1.0 alone, into `build/pregel_tad/`. The views delivered and how each is
made are listed in `doc/integration.rst`:

| view | release 1.1, under `build/pregel_tad/eco1/` | release 1.0, under `build/pregel_tad/` |
|---|---|---|
| layout | `route/pregel_tad.gds` | `eco/pregel_tad.gds` |
| abstract, with the antenna areas and the open keep-out | `handoff/pregel_tad.lef` | `handoff/pregel_tad.lef` |
| timing, functional mode, slow, typical and fast | `handoff/pregel_tad_slow.lib`, `_typ.lib`, `_fast.lib` | the same names |
| timing, shift mode, slow, typical and fast | `handoff/pregel_tad_shift_slow.lib`, `_typ.lib`, `_fast.lib` | none |
| netlist | `handoff/pregel_tad.v` | `handoff/pregel_tad.v` |
| parasitics by corner | `handoff/slow.spef`, `typ.spef`, `fast.spef` | the same names |
| constraints by mode | `handoff/pregel_tad_func.sdc`, `pregel_tad_shift.sdc` | the same names |
| pin order | `handoff/pregel_tad_pins.csv` | `handoff/pregel_tad_pins.csv` |
| power of each mode, scan-shift IR drop | `checks/power/func.rpt`, `checks/shift/power.rpt`, `checks/shift/ir.rpt` | the same names |
| view check against flat timing | `handoff/timing/views.rpt`, `views_shift.rpt` | `handoff/timing/views.rpt` |
| ECO timing at the memories' enables | `enables/before_*.rpt`, `after_*.rpt` | none |

Known limitations and open items:

- The SRAMs' clock branch is not gated; in scan shift of release 1.1 the
  SRAMs still draw 0.8 mW through their clock pins and leakage.
- The block draws no metal fill, so the kit's density rules were not run;
  the die's fill must cover the block.
- The IR drop is fed over every TopMetal2 strap (0.042% at the workload's
  power); a feed from the die's bumps will show more.
- Power was taken at the typical corner only, over whole bench runs.
- The timing views hold the block's 5% derates in their checks but not in
  their clock-to-output arcs, so the top must derate the block's instance.
  The shift views equal the functional ones within 1 ps, because the scan
  flops' checks on their data pins do not depend on the scan enable.
- The first samples of a wedge (at most two a stream) use the previous
  wedge's words, and a setting written while a sample is in flight is read
  at the stage that the specification gives, not at the capture edge.
- No case can tell at which edge a start reads `td_start`, because the
  testbench spaces register accesses 64 cycles apart.
- The cases use 399,544 of their 400,000-cycle budget.

Not run: the kit's density rules, an IR drop fed from the die's bumps and
power at the slow and fast corners. Nothing is open in
`signoff/pending`. The design review lists the testbench's remaining
weakness: no run checks directly that each unit clock gate's enable covers
the first load of its unit, which shows only where a missing term changes a
record.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the CI test: sign-off checks lock, design, bench, coverage and mutants, and lock, design and bench on the ECO's configuration; the flow through detailed placement; equivalence of the placed netlist with the RTL; the early sign-off on the placed DEF; the floorplan and scan check |
| `make signoff` | the whole level from a clean checkout to GDS, ECO included, then the sign-off, the hand-off views and the project's own checks |
| `make release` | as `make signoff`, with the sign-off's release bars |
| `make eco1` | the ECO eco1 on release 1.0's routed database: the patched RTL copy, its synthesis, the ECO stage with its reports, GDS and picture, and the memories' enable timing before and after |
| `make signoff-eco1` | release 1.0's database, the ECO, the sign-off of `pregel_tad-eco1`, the views of release 1.1 and the own checks on the ECO's layout |
| `make release-eco1` | as `make signoff-eco1`, with the sign-off's release bars |
| `make handoff-eco1` | the views and power reports of release 1.1, the shift-mode Liberty included, with the abstract's pins and pin order compared with release 1.0's |
| `make antenna-analysis` | the kit's antenna deck in its stricter form on the final GDS (about 11 minutes) |
| `make handoff` (or `make`) | the hand-off: GDS, LEF, Liberty for the slow, typical and fast corners, netlist, SPEF, SDC by mode, the pin order and the power report of each mode, and the check of the timing views against flat timing |
| `make own-checks` | scan flush, four-state reset check, layout targets with the hand-off abstract, power of each mode and the scan-shift IR drop on the final layout |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` from the reference model |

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
| `rtl/` | SystemVerilog, one module a file, top `pregel_tad` |
| `eco/` | the ECO eco1: RTL patch, ECO stage script, its make rules and enable-timing report |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact NumPy model and the case generator |
| `tests/` | generated cases (`cases/`), the scan and reset checks' own benches |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and the flow's own |
| `flow/` | one Tcl script a layout stage, and the settings by stage |
| `tools/` | the tools' make includes, synthesis script, hooks and equivalence job |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of release 1.0 and of the ECO, the locked limits and the open items |
| `doc/` | specification, interface manual, design review, integration notes |
| `runs/` | the run table and a record of each run that decided something |
