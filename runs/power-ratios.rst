Power ratios from placement to the routed layout
================================================

The three bench runs give the activity: ``workload`` (touchdown search),
``track`` (track following, ``hdemod_en`` low) and ``unloaded`` (no samples
and no wedge strobes). ``make own-checks`` simulates each on the netlist,
reads the activity into the timer at the typical corner, and sums standard
cells only. At the placed stage the clocks are ideal and the parasitics are
estimates, so those figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 12 12

   * - layout
     - search mW
     - track mW
     - unloaded mW
     - track
     - unloaded
   * - placed, four templates (387718a), estimate
     - 9.615
     - 5.601
     - 0.667
     - 58.2%
     - 6.9%
   * - placed, two templates (4feaf9e), estimate
     - 8.378
     - 4.400
     - 0.647
     - 52.5%
     - 7.7%
   * - routed, two templates (234c906)
     - 10.509
     - 6.337
     - 2.288
     - 60.3%
     - 21.8%
   * - routed, unit clock gates (19b03b3)
     - 9.225
     - 4.622
     - 0.970
     - 50.1%
     - 10.5%

The placed figures met both targets at two templates, but the routed
layout missed both. The clock tree that the placed stage leaves out was the
cause. Its ungated root fed 244 sinks (184 unit gates, 54 ungated
registers and the 6 macros) through 66 buffers with 3.93 pF of wire, and
drew about 1.6 mW in every mode. Each root leaf net gathered gates of
several units over 0.6 to 0.9 mm. In track following the filter bank drew
2.42 mW, with 164 lane registers clocked in every MAC cycle and a four-input
lane-sum adder recomputed each cycle for a result used once a sample. The
statistics unit also ran its eleven steps on every wedge with
``hdemod_en`` low.

The fix put a unit clock gate in front of each unit's own gates, enabled by
the OR of the enables below it, so the root now reaches 27 gates, 21
registers and the macros. The two lanes of each template share one
product register and one accumulator, and the statistics unit starts only
on a complete wedge, whose results are the only ones written or used. The
function is unchanged, and every bench run passes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - routed, mW
     - before (234c906)
     - after (19b03b3)
   * - root clock tree
     - 1.62, 66 buffers, 3.93 pF
     - 0.77, 40 buffers, 2.37 pF
   * - clock tree, search / track / unloaded
     - 2.384 / 2.096 / 1.641
     - 1.907 / 1.393 / 0.773
   * - filter bank, track following
     - 2.418
     - 1.859
   * - statistics, track following
     - 0.169
     - 0.003

The ratios are taken over the whole bench run, reset and configuration
included. Over the sustained part alone, from the first wedge strobe, they
are 50.9% and 10.2% after the fix. By module at 19b03b3 (search / track /
unloaded, mW): ``u_hdemod`` 3.855 / 0.049 / 0.003, clock tree 1.907 /
1.393 / 0.773, ``u_mf_bank`` 1.902 / 1.859 / 0.002, ``u_baseline`` 0.770
/ 0.745 / 0.003, every other unit below 0.2. Cells without a module in
their name are counted with the module that they drive, so the split by
module is approximate.

Not done: gating the memory clock branch (0.68 pF of the root), which would
need each ``A_CLK`` behind a gate.
