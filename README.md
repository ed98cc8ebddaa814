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

![Placed layout](doc/placed.png)

The picture shows the detailed placement of the CI flow (power grid hidden):
the four harmonic memories face the statistics channel in the north half,
the base and peak memories sit on the south edge beside the front-end pins,
and the northeast keep-out is empty.

**The design is not signed off.** The layout flow ends at detailed
placement; clock tree, routing and the whole sign-off run are open.

## Targets and results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| throughput | 8 cycles a sample | 8 | bench `test=workload` (signoff bench) | cdd5a16 |
| asperity latency, pin to event port | at most 20 cycles | 18 | bench, maximum over all runs | cdd5a16 |
| bench runs | all pass | 15 of 15 (11 runs, Verilator); 11 of 11 in four states | signoff `--only bench` | cdd5a16 |
| cells after synthesis | about 31,000, at most 62,000 | 30,772 (2 templates) | flow stage `synth` | 4feaf9e |
| starting utilization | 53% | 53.0% | `make check-floorplan` | 4feaf9e |
| outline | about 1.5 to 1 | 1,986.72 x 1,323.00 um core | `make check-floorplan` | 4feaf9e |
| placed utilization | | 58.1% with scan | `make check-floorplan` | 4feaf9e |
| setup at the slow corner, placed | 0 ns | +0.430 ns (estimate: ideal clocks, placement parasitics) | flow stage `dplace` | 4feaf9e |
| equivalence, placed netlist to RTL | proved | proved (scan_en held at 0) | `make equivalence` | 4feaf9e |
| constraints against the limits | pass | sdc, constrained, exceptions pass | signoff `--early` on the placed DEF | 4feaf9e |
| keep-out, pin sides, macros, layers, chains | as planned | all met | `make check-floorplan` | 4feaf9e |
| setup and hold, routed, both modes and corners | 0 ns | not run | | |
| static IR drop | at most 2.5% per rail | not run | | |
| power, track following | at most 55% of touchdown search | not run | | |
| power, heads unloaded | at most 15% of touchdown search | not run | | |
| DRC and LVS | clean | not run | | |

Every open item stands in `signoff/pending` with its reason.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the CI test: sign-off checks lock, design and bench; the flow through detailed placement; equivalence of the placed netlist with the RTL; the early sign-off on the placed DEF; the floorplan and scan check |
| `make dplace` | synthesis, floorplan, scan swap, power grid, global placement with chain stitching, detailed placement |
| `make picture` | the layout picture of the placed DEF |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` from the reference model |

`.ci/run` installs what it needs and calls `make ci`. Build output goes to
`build/`, which is never committed.

The project needs the machine's `signoff` command, which is its sign-off,
the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD for pictures, Verilator for the
bench, and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and
the step each one runs. Python 3 with NumPy runs the model.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module a file, top `pregel_tad` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact NumPy model and the case generator |
| `tests/cases/` | generated stimulus and expected outputs, one pair a run |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and the flow's own |
| `flow/` | one Tcl script a layout stage, and the settings by stage |
| `tools/` | the tools' make include, synthesis script and equivalence job |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface manual, design review, integration notes |
| `runs/` | the run table and a record of each run that decided something |
