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

The routed layout (power grid hidden) from the ECO stage of commit 19b03b3.
The four harmonic memories face the statistics channel in the north half,
the base and peak memories sit on the south edge beside the front-end pins,
and the northeast keep-out is empty.

The block is placed flat, so it is one level and its flat timing is the
level's own timing. The design is signed off: the whole sign-off run on
the layout of commit 19b03b3 gave SIGNOFF PASS, recorded in `runs/signoff.csv`, and the
project's own checks pass on the same layout. `make signoff` from a clean
clone of commit dfd37a1 rebuilt the layout and gave SIGNOFF PASS again,
with every figure within 2% of the record. The RTL is frozen at commit
19b03b3, with a core of 1,979.52 x 1,319.22 um in a die of 1,999.68 x
1,341.90 um.

## Targets and results

All figures come from the layout and sign-off run of commit 19b03b3
(`runs/signoff-19b03b3.rst`, `runs/power-ratios.rst` and the last row of
`runs/runs.csv`)
unless the run column says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 8 cycles a sample | 8 | sign-off bench, `test=workload` |
| asperity latency, pin to event port | at most 20 cycles | 18 | sign-off bench, all runs |
| cells after synthesis | about 31,000, at most 62,000 | 30,117 | sign-off size |
| starting utilization | 53% | 53.0% | `make own-checks` |
| outline | about 1.5 to 1 | 1,979.52 x 1,319.22 um core | `make own-checks` |
| setup, slow corner, func / shift | 0 ns | +0.779 / +2.569 ns | sign-off slack |
| hold, fast corner, func / shift | 0 ns | +0.089 / +0.089 ns | sign-off slack |
| clock skew, port-register skew | sign-off's limits | 0.221 ns, 0.093 ns | sign-off clocks |
| static IR drop | at most 2.5% per rail | 0.045% | sign-off ir |
| DRC, router violations, antennas, LVS | clean | 0, 0, 0, clean | sign-off drc, routing, antenna, lvs |
| power, touchdown search | reference | 9.225 mW (cells) | `make own-checks` |
| power, track following | at most 55% of search | 4.622 mW, 50.1% | `make own-checks` |
| power, heads unloaded | at most 15% of search | 0.970 mW, 10.5% | `make own-checks` |
| coverage, lines / branches | 90% / 90% | 99.6% / 98.5% | sign-off coverage |
| mutants, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | sign-off mutants |
| keep-out, pin sides, macros, TopMetal2 spacing, chains | as planned | all met | `make own-checks` |
| scan shift through every chain | intact | 934 x 6, 933, 84 flops | `make own-checks` |

The sign-off's DRC leaves the kit's extra rules out for a block of over
10,000 cells; a separate run of the extra rules on the same GDS passed as
well. The density rules were not run, since no metal fill is drawn. The
IR drop is fed over all TopMetal2 straps, since the block's supply pins are
those straps. `signoff/pending` is empty.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the CI test: sign-off checks lock, design, bench, coverage and mutants; the flow through detailed placement; equivalence of the placed netlist with the RTL; the early sign-off on the placed DEF; the floorplan and scan check |
| `make signoff` | the whole level from a clean checkout to GDS, ECO included, then the sign-off and the project's own checks |
| `make handoff` | the hand-off views: GDS, LEF, Liberty for the slow, typical and fast corners, netlist, SPEF, SDC by mode and the pin order |
| `make own-checks` | scan flush, four-state reset check, layout targets and power ratios on the final layout |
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
