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

The routed layout (power grid hidden) from the ECO stage of commit bae22f2.
The four harmonic memories face the statistics channel in the north half,
the base and peak memories sit on the south edge beside the front-end pins,
and the northeast keep-out is empty.

This is release 1.0. The block is placed flat, so it is one level and its
flat timing is the level's own timing. It is signed off: on commit
487d783, whose RTL, constraints, flow and checks are those of the release,
`make signoff` from a clean checkout with an empty `build/` gave SIGNOFF
PASS, built the hand-off and passed every own check, and the sign-off with the release bars
passed with nothing open (`runs/release-1.0.rst`). The commits after it
change only documents and run records.
The figures are recorded in `runs/signoff.csv`. The RTL is frozen at commit
19b03b3, with a core of 1,979.52 x 1,319.22 um in a die of 1,999.68 x
1,341.90 um.

## Targets and results

All figures come from the release run of commit 487d783, whose layout is
that of commit bae22f2 (`runs/release-1.0.rst`, `runs/closure-bae22f2.rst`,
`runs/power-modes-bae22f2.rst` and the last row of `runs/runs.csv`).

| target | specification | measured | run |
|---|---|---|---|
| throughput | 8 cycles a sample | 8 | sign-off bench, `test=workload` |
| asperity latency, pin to event port | at most 20 cycles | 18 | sign-off bench, all runs |
| cells after synthesis | about 31,000, at most 62,000 | 30,117 | sign-off size |
| die area | at most 2,683,400 um2 | 2,683,371 um2 | sign-off goals |
| starting utilization | 53% | 53.0% | `make own-checks` |
| outline | about 1.5 to 1 | 1,979.52 x 1,319.22 um core | `make own-checks` |
| setup, slow corner, func / shift | 0 ns | +0.595 / +2.569 ns | sign-off slack |
| hold, fast corner, func / shift | 0 ns | +0.101 / +0.101 ns | sign-off slack |
| clock skew, port-register skew | sign-off's limits | 0.335 ns, 0.118 ns | sign-off clocks |
| memory clock lead, slow / fast | 0.95 to 4.15 ns / 0.41 to 2.10 ns | 1.47 to 1.57 ns / 0.54 to 0.59 ns | final and ECO stage reports |
| static IR drop, touchdown search | at most 2.5% per rail | 0.042% | sign-off ir |
| static IR drop, scan shift | at most 2.5% per rail | 0.021% | `make own-checks` |
| DRC, router violations, antennas, LVS | clean | 0, 0, 0, clean | sign-off drc, routing, antenna, lvs |
| antennas, the kit's deck in its stricter form | clean | 0 markers | `make antenna-analysis` |
| power, touchdown search | reference | 9.072 mW (cells) | `make own-checks` |
| power, track following | at most 55% of search | 4.456 mW, 49.1% | `make own-checks` |
| power, heads unloaded | at most 15% of search | 0.861 mW, 9.5% | `make own-checks` |
| power, scan shift at 25 MHz | reported | 20.927 mW cells, 4.938 mW SRAMs | `make own-checks` |
| timing views against flat timing | within 20 ps | 9.7 ps at most | `make handoff` |
| coverage, lines / branches | 90% / 90% | 99.6% / 98.5% | sign-off coverage |
| mutants, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 20 of 20 | sign-off mutants |
| keep-out, abstract, pin sides, macros, TopMetal2 spacing, chains | as planned | all met | `make own-checks` |
| scan shift through every chain | intact | 934 x 6, 933, 84 flops | `make own-checks` |

`signoff/pending` is empty. The sign-off's DRC leaves the kit's extra
rules out for a block of over 10,000 cells; a separate run of the extra
rules on the release layout passed (21 minutes, `runs/release-1.0.rst`).

## Release 1.0

`make release` rebuilds the level from a clean checkout, runs the sign-off
with the release bars, and builds the views and every report into
`build/pregel_tad/`. The views delivered and how each is made are listed in
`doc/integration.rst`:

| view | file under `build/pregel_tad/` |
|---|---|
| layout | `eco/pregel_tad.gds` |
| abstract, with the antenna areas and the open keep-out | `handoff/pregel_tad.lef` |
| timing at the slow, typical and fast corners | `handoff/pregel_tad_slow.lib`, `_typ.lib`, `_fast.lib` |
| netlist | `handoff/pregel_tad.v` |
| parasitics by corner | `handoff/slow.spef`, `typ.spef`, `fast.spef` |
| constraints by mode | `handoff/pregel_tad_func.sdc`, `pregel_tad_shift.sdc` |
| pin order | `handoff/pregel_tad_pins.csv` |
| power of each mode, scan-shift IR drop | `checks/power/func.rpt`, `checks/shift/power.rpt`, `checks/shift/ir.rpt` |
| view check against flat timing | `handoff/timing/views.rpt` |

Known limitations:

- The SRAMs' clock branch is not gated, and the SRAMs draw 4.9 mW in scan
  shift, because nothing holds their enables off while `scan_en` is high.
- The block draws no metal fill, so the kit's density rules were not run;
  the die's fill must cover the block.
- The IR drop is fed over every TopMetal2 strap (0.042% at the workload's
  power); a feed from the die's bumps will show more.
- Power was taken at the typical corner only, over whole bench runs.
- The timing views are written for the functional mode only, and hold the
  block's 5% derates in their checks but not in their clock-to-output
  arcs, so the top must derate the block's instance.
- The first samples of a wedge (at most two a stream) use the previous
  wedge's words, and a setting written while a sample is in flight is read
  at the stage that the specification gives, not at the capture edge.
- The touchdown search reads `td_n` after T+39 and the rest of `TD_RULE`
  and `TD_CODES` after T+40, so a `TD_RULE` write at T+40 counts a wedge
  with the old `td_n` and evaluates it with the new rule, and a `TD_CMD`
  write is acted on one edge after the register loads, with the heater
  code one edge later still (the specification's "Settings in flight").
- The cases use 399,544 of their 400,000-cycle budget.

Not run: the kit's density rules, an IR drop fed from the die's bumps,
power at the slow and fast corners, and timing views of the shift mode.
Nothing is open in `signoff/pending`. The design review lists the
testbench's remaining weakness: no run checks directly that each unit clock
gate's enable covers the first load of its unit, which shows only where a
missing term changes a record.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the CI test: sign-off checks lock, design, bench, coverage and mutants; the flow through detailed placement; equivalence of the placed netlist with the RTL; the early sign-off on the placed DEF; the floorplan and scan check |
| `make signoff` | the whole level from a clean checkout to GDS, ECO included, then the sign-off, the hand-off views and the project's own checks |
| `make release` | as `make signoff`, with the sign-off's release bars |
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
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact NumPy model and the case generator |
| `tests/` | generated cases (`cases/`), the scan and reset checks' own benches |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and the flow's own |
| `flow/` | one Tcl script a layout stage, and the settings by stage |
| `tools/` | the tools' make includes, synthesis script, hooks and equivalence job |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface manual, design review, integration notes |
| `runs/` | the run table and a record of each run that decided something |
