Release 1.2: power recovery on the clock network
=================================================

Release 1.2 is ``pregel_tad`` made anew from RTL with less clock power. It
keeps the function, pins, pin order, abstract pins, outline, clocks,
constraints and sign-off of releases 1.0 and 1.1. The testbench is locked
at release 1.1 and was run unchanged. Unless a line says otherwise, the
figures of release 1.2 come from the layout of commit b39e32c, which the
release run below rebuilt from a clean clone.

Cause
-----

On release 1.0's layout the clock network drew 0.725 of the 0.861 mW of the
standard cells with the heads unloaded and 1.406 of the 4.456 mW in track
following. The power report by clock branch (``make power-check``, new in
this release) split it as follows, typical corner, sign-off extraction,
whole bench runs::

    clock branch, mW                       search     track  unloaded  strobing     shift
    clk trunk                              0.4701    0.4701    0.4701    0.4701    0.0979
    unit gate cells                        0.0627    0.0606    0.0495    0.0517    0.0249
    memory branch                          0.1871    0.1871    0.1871    0.1871    0.0390
    unit gate branches, 27                 1.3002    0.6719    0.0019    0.0056    2.9709
    reg_clk tree                           0.0155    0.0156    0.0160    0.0160    0.0557
    clock network                          2.0356    1.4055    0.7246    0.7304    3.1884

The trunk and the memory branch drew the same 0.657 mW in every functional
run, since they saw every edge. With the heads unloaded they and the gate
cells made 82% of the block's power. All 30 nets of most switching power
in track following were clock nets, 13 of them on the trunk and 4 in the
memory branch (the largest, ``clknet_0_clk_memories``, 0.059 mW). That
decided the order of the levers: the memory branch first, then the trunk,
then the datapath.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - change
     - reason and what it gained
     - commit
   * - memory clock gate ``u_memory_gate`` at the ``clk`` pin, enabled by
       the OR of the six ``A_MEN``, test input tied low; the wrappers carry
       release 1.1's ``scan_en`` term
     - the memory branch ran on every edge; it now runs on 4.5% of the
       cycles in search, 3.7% in track following and none unloaded
       (0.187 to 0.010 / 0.009 / 0.002 mW). The macros' clock pins no
       longer draw on idle edges (0.946 to 0.067 mW in search)
     - a412d8f, e29b2f2
   * - 24 unit gates with internal enables in a cluster 40 um above the
       root, locked through the tree; pin gates beside their registers
     - the trunk reached every unit; it now reaches the cluster, the pin
       gates and the 21 always-on registers
     - e29b2f2
   * - each trunk buffer sized down to the smallest that keeps the 0.2 ns
       slew target
     - a trunk ``sg13g2_buf_16`` draws about 17 uW whatever its load;
       13 buffers came down, about 0.03 mW in every mode
     - cc07ce8
   * - buffers at the register root (tree stage) and the trim of the ECO
       stage against release 1.0's port-register arrival
     - the shorter trunk had moved the port registers by up to 0.28 ns; all
       interfaces are now within 0.06 ns (table below)
     - cc07ce8, d5f938f
   * - the lane sum of each template holds between sum steps
     - its data pins followed the accumulator at every tap; about 0.04 mW
       in track following (estimate from RTL toggle counts)
     - a3acb50
   * - spare cells, 22 clusters
     - for metal-only ECOs
     - 0e3e799
   * - outline kept at the RTL freeze's core
     - 822 um2 more cells had widened the derived core by one site and
       broken the locked die area
     - d5f938f

Levers tried and left out
-------------------------

- Clocking the baseline's excursion-limit registers (104 flops) only after
  the mean square or the gain changes was estimated at 0.05 mW in track
  following. It passed the locked bench on the RTL. On the netlist, run in
  four states, ``evt_valid`` turned unknown at cycle 4,976 of
  ``test=track``: the change test compares the stored word with memory
  words that are unknown until written, the unknown enable reaches the
  gate and keeps its registers unknown after the word is known. A reset
  flag forcing the first load did not cure it. It was not taken.
- Keeping ``u_heater_gate`` at its registers raised the heads-unloaded
  power by 0.03 mW and did not bring the heater port registers nearer to
  release 1.0's arrival, so it went back into the cluster.
- The tree builder moves every clock gate to the middle of its loads; the
  first layout with the cluster had the gates back at their units until
  they were locked.

Power before and after
----------------------

Standard cells and macros apart, typical corner, the same bench runs and
windows as release 1.0's report (``checks/power/func.rpt``,
``checks/shift/power.rpt``)::

    run                      1.0 cells  1.2 cells  1.0 macros  1.2 macros  target of 1.2
    touchdown search             9.072      8.538       0.946       0.067  no higher
    track following              4.456      4.039       0.665       0.042  at most 4.20 mW, 55%
      against search             49.1%      47.3%
    heads unloaded               0.861      0.436       0.002       0.002  at most 0.50 mW, 15%
      against search              9.5%       5.1%
    strobing, proc_en low        0.937      0.519       0.002       0.002
    scan shift, 25 MHz          20.927     20.710       4.938       0.701  (1.1: 20.926, 0.807)

By clock branch, release 1.2::

    clock branch, mW                       search     track  unloaded  strobing
    clk trunk                              0.2219    0.2219    0.2219    0.2219
    unit gate cells                        0.0630    0.0608    0.0495    0.0516
    memory branch from u_memory_gate       0.0101    0.0085    0.0018    0.0018
    u_hdemod.u_unit_gate                   0.5187    0.0315    0.0002    0.0002
    u_baseline.u_unit_gate                 0.2981    0.2893    0.0004    0.0004
    u_mf_bank.u_unit_gate                  0.2459    0.2385    0.0000    0.0000
    u_wedge_ctrl.u_unit_gate               0.0777    0.0750    0.0004    0.0015
    u_hstats.u_unit_gate                   0.0564    0.0000    0.0000    0.0000
    u_asperity.u_unit_gate                 0.0455    0.0442    0.0000    0.0000
    other 21 unit gate branches            0.0283    0.0233    0.0011    0.0063
    reg_clk tree                           0.0238    0.0239    0.0242    0.0242
    clock network                          1.5947    1.0233    0.2997    0.3087

The gated branches of search grew by 0.06 mW in all, since each now runs
from the cluster to its unit, against 0.25 mW off the trunk and 0.18 mW
off the memory branch. The ``reg_clk`` tree, rebuilt with the rest, draws
0.024 mW against 0.016 mW. By module, in mW (search / track / unloaded /
strobing)::

    module          release 1.0                        release 1.2
    u_hdemod        3.827 / 0.049 / 0.003 / 0.003      3.762 / 0.048 / 0.003 / 0.003
    u_mf_bank       1.895 / 1.852 / 0.002 / 0.002      1.855 / 1.814 / 0.002 / 0.002
    (clock tree)    1.801 / 1.248 / 0.673 / 0.677      1.349 / 0.855 / 0.247 / 0.253
    u_baseline      0.767 / 0.742 / 0.003 / 0.016      0.767 / 0.743 / 0.003 / 0.016
    u_hstats        0.194 / 0.003 / 0.003 / 0.003      0.191 / 0.003 / 0.003 / 0.003
    u_afe_capture   0.135 / 0.131 / 0.046 / 0.102      0.136 / 0.133 / 0.046 / 0.105
    u_asperity      0.113 / 0.110 / 0.034 / 0.034      0.116 / 0.112 / 0.034 / 0.034
    u_wedge_ctrl    0.100 / 0.094 / 0.018 / 0.021      0.102 / 0.095 / 0.018 / 0.022
    u_event         0.094 / 0.091 / 0.003 / 0.004      0.092 / 0.089 / 0.003 / 0.003

The plan's estimate was about 0.44 mW unloaded and 4.15 mW in track
following from the two clock levers. The layout gives 0.436 and 4.039 mW.

Memories by pin group
---------------------

The macros' typical Liberty charges every ``A_DIN`` pin 0.232 pJ a rising
and 0.098 pJ a falling edge with ``A_MEN`` low, and a clock edge with
``A_MEN`` low 0.55, 0.35 or 2.13 pJ when ``A_WEN``, ``A_REN`` or both are
high. Each group below is the macros' power with ``A_CLK`` and the group
toggling and every other input held at its own duty from the SAIF, less
the power with ``A_CLK`` alone::

    pin group, mW                 1.0 shift   1.1 shift   1.2 shift   unloaded (all)
    clock (A_CLK)                    4.2333      0.1086      0.0000           0.0000
    address (A_ADDR)                 0.0045      0.0040      0.0040           0.0000
    data (A_DIN)                     0.6907      0.6918      0.6940           0.0000
    controls                         0.0069      0.0007      0.0007           0.0000
    leakage                          0.0022      0.0022      0.0022           0.0022
    total                            4.9376      0.8073      0.7009           0.0022

In release 1.1 the 0.807 mW was mostly the write-data pins, which follow
scan flops at about 12.5 million transitions a second, and 0.109 mW the
clock pins, charged because ``A_WEN`` and ``A_REN`` came from scan flops
and were high about half the time. In release 1.2 the clock pins see no
edge in shift. The data pins remain.

Timing
------

Sign-off slack, ns (``signoff run --record`` on b1052e4's layout, and the
release run)::

    mode   corner   setup    hold
    func   slow    +0.976  +0.298
    func   typ     +2.032  +0.186
    func   fast    +2.586  +0.0995
    shift  slow    +2.495  +0.298
    shift  typ     +4.895  +0.186
    shift  fast    +6.173  +0.0995

Clock figures of the sign-off: skew 0.535 ns (0.335 ns in release 1.0),
port-register skew 0.385 ns at the slow corner against its limit of 0.5 ns
(0.118 ns), clock-pin slew 145.8 ps at typical against 150 ps (131.8 ps).
The gating checks of the moved gates, the pin gates and the memory gate at
the slow corner on the final extraction (setup slack, ns; place in um); the
plan expected about 3 ns for the memory gate, whose enable gathers from
both halves of the die::

    gate                                               x       y   slack
    g_harm_port[1].u_port.u_port_gate.u_cell       746.9    60.5  +1.500
    g_harm_port[0].u_port.u_port_gate.u_cell       739.2    56.7  +1.737
    g_harm_port[3].u_port.u_port_gate.u_cell       763.2    60.5  +1.973
    g_harm_port[2].u_port.u_port_gate.u_cell       755.0    60.5  +1.978
    u_baseline.u_unit_gate.u_cell                  778.6    64.3  +2.280
    u_hdemod.u_unit_gate.u_cell                    744.0    68.0  +2.531
    u_wedge_ctrl.u_index_gate.u_cell               536.2   241.9  +2.630
    u_hstats.u_unit_gate.u_cell                    767.0    68.0  +2.746
    u_wedge_ctrl.u_history_gate.u_cell             772.8    79.4  +2.790
    u_memory_gate.u_cell                           765.6    18.9  +2.962
    u_event.u_unit_gate.u_cell                     735.8    68.0  +2.976
    u_afe_capture.u_ecs_gate.u_cell               1117.9    22.7  +3.362
    u_port_base.u_port_gate.u_cell                 786.2    75.6  +3.670
    u_regs.u_unit_gate.u_cell                      755.0    83.2  +3.789
    u_heater_gate.u_cell                           755.5    68.0  +3.816
    u_touchdown.u_sequencer_gate.u_cell            763.2    83.2  +3.854
    u_afe_capture.u_rdr_gate.u_cell                958.1   147.4  +3.872
    u_asperity.u_unit_gate.u_cell                  769.0    56.7  +3.944
    u_mf_bank.u_unit_gate.u_cell                   771.8    75.6  +3.958
    u_wedge_ctrl.u_unit_gate.u_cell                778.1    86.9  +4.188
    u_port_peak.u_port_gate.u_cell                 735.8    83.2  +4.236
    u_mem_hvar0.u_capture_gate.u_cell              742.6    71.8  +4.325
    u_mem_hmean1.u_capture_gate.u_cell             740.2    79.4  +4.831
    u_mem_hvar1.u_capture_gate.u_cell              755.5    75.6  +5.028
    u_mem_hmean0.u_capture_gate.u_cell             786.7    64.3  +5.193
    u_reg_cdc.u_read_gate.u_cell                   746.9    83.2  +5.384
    u_mem_base.u_capture_gate.u_cell               775.2    68.0  +5.964
    u_mem_peak.u_capture_gate.u_cell               763.7    75.6  +6.577

Memory clock lead and input hold, ns, on the ECO stage's extraction
(``eco/memories_slow.rpt``, ``memories_fast.rpt``). The memory gate's own
gating check has 2.962 ns of setup slack at the slow corner::

    memory            lead slow  lead fast  input hold slow  input hold fast
    u_mem_base            1.113      0.442            0.475            0.159
    u_mem_hmean0          1.139      0.455            0.403            0.139
    u_mem_hmean1          1.141      0.456            0.453            0.158
    u_mem_hvar0           1.138      0.454            0.400            0.140
    u_mem_hvar1           1.111      0.441            0.374            0.131
    u_mem_peak            1.140      0.460            0.848            0.291

The lead lies inside its window (0.95 to 4.15 ns slow, 0.41 to 2.10 ns
fast), but 0.031 ns above the fast corner's floor, against 0.13 ns in
release 1.0: the ECO stage took three buffers off the register root to
bring the port registers back to release 1.0's arrival, and the memory
branch taps the pin ahead of them.

Mean clock arrival at each interface's port registers, ns from the clock
pin, release 1.0 against release 1.2 (``make compare-release-1.0``,
``release-1.0/arrival.rpt``)::

    corner  interface  clock    registers  min_ns         max_ns         mean_1.0_ns  mean_ns  difference_ns  status
    slow    afe        clk      24/24      2.1839/2.1427  2.4964/2.5276  2.3329       2.3348   +0.0019        ok
    slow    heater     clk      10/10      2.1842/2.1730  2.4145/2.4121  2.2993       2.2925   -0.0068        ok
    slow    servo      clk      11/11      2.1096/2.0801  2.4431/2.5231  2.2460       2.2324   -0.0136        ok
    slow    evt        clk      64/64      2.1372/2.1979  2.4908/2.4613  2.3525       2.3307   -0.0218        ok
    slow    reg        reg_clk  79/79      0.5087/0.5435  0.5740/0.6367  0.5372       0.5963   +0.0591        ok
    typ     afe        clk      24/24      1.3320/1.3208  1.5228/1.5478  1.4233       1.4366   +0.0133        ok
    typ     heater     clk      10/10      1.3435/1.3445  1.4851/1.4925  1.4143       1.4185   +0.0042        ok
    typ     servo      clk      11/11      1.2960/1.2877  1.4923/1.5411  1.3789       1.3774   -0.0015        ok
    typ     evt        clk      64/64      1.3077/1.3866  1.5261/1.5514  1.4426       1.4696   +0.0270        ok
    typ     reg        reg_clk  79/79      0.3185/0.3379  0.3574/0.4020  0.3367       0.3784   +0.0417        ok
    fast    afe        clk      24/24      0.8406/0.8507  0.9627/0.9893  0.8993       0.9258   +0.0265        ok
    fast    heater     clk      10/10      0.8612/0.8703  0.9520/0.9660  0.9066       0.9182   +0.0116        ok
    fast    servo      clk      11/11      0.8272/0.8353  0.9471/0.9748  0.8795       0.8886   +0.0091        ok
    fast    evt        clk      64/64      0.8279/0.9202  0.9780/1.0376  0.9228       0.9831   +0.0603        ok
    fast    reg        reg_clk  79/79      0.2076/0.2161  0.2342/0.2702  0.2217       0.2512   +0.0295        ok

Decks, IR and layout
--------------------

The sign-off on the clean build passed DRC (0 violations), LVS, the
router's checks and its antenna check, and its static IR drop at the
touchdown-search power is 0.033% (0.042% in release 1.0)::

    PASS  routing      6 of 6 items passed, 436 s
    PASS  ir           2 of 2 items passed, 497 s
    PASS  lvs          11 of 11 items passed, 664 s
    PASS  drc          3 of 3 items passed, 688 s

The kit's extra DRC rules, run alone from a copy of the configuration with
``extra_rules = true`` and ``--only drc``, passed in 28 minutes, and the
kit's antenna deck in its stricter form (``make antenna-analysis``) found 0
markers in 31 rules in 14 minutes. Both ran on the GDS of an in-place
build of the same commit, whose DEF equals the clean build's byte for
byte::

    PASS  drc          3 of 3 items passed, 1697 s
            note: density was not checked
    0 markers in 31 rules

The scan-shift IR drop is 0.022% (``checks/shift/ir.rpt``). Placement
holds 37,918 cells at 59.1% utilization, against 36,834 and 58.8% in
release 1.0; the tree, the port trim, the spares and hold repair account
for the difference.

Spare cells
-----------

The stage placed 22 clusters, each of two ``sg13g2_nand2_1``, two
``sg13g2_nor2_1``, two ``sg13g2_inv_1``, one ``sg13g2_mux2_1``, one
``sg13g2_buf_1``, one ``sg13g2_dfrbp_1`` and three ``sg13g2_tielo``, 264
cells in all. The layout check counts them on the final DEF::

    PASS  ungated registers      0 ungated clk registers outside the list
    PASS  spare cells            22 clusters, 22 sg13g2_buf_1, 22 sg13g2_dfrbp_1, 44 sg13g2_inv_1, 22 sg13g2_mux2_1, 44 sg13g2_nand2_1, 44 sg13g2_nor2_1, 66 sg13g2_tielo; inputs on ties of at most 8 pins, outputs free
      cluster      x_um      y_um  buf_1 dfrbp_1 inv_1 mux2_1 nand2_1 nor2_1 tielo
            0     503.8     121.9      1       1     2      1       2      2     3
            1     832.4     121.3      1       1     2      1       2      2     3
            2    1166.2     119.4      1       1     2      1       2      2     3
    ...

The chains keep their lengths (933, 934 x 6 and 84 flops), the spare flops
are in none of them, and the ungated-register check passes with them in.
The integration notes list the sites.

Release run
-----------

Release 1.2 was built from a clean clone of commit b39e32c, placed beside
the locked limits, with an empty ``build/`` and an empty ``HOME``, and no
other environment than ``PATH``. ``make signoff`` ran the flow from
synthesis to the ECO stage, the sign-off, the hand-off views of both modes,
the comparison with release 1.0 and every own check, in 23 min 44 s, and
exited 0. Its DEF equals, byte for byte, that of the in-place build on
which the figures were recorded (``signoff run --record``, commit b1052e4,
whose flow is the same)::

    PASS  bench        16 of 16 items passed, 20 s
    PASS  slack        39 of 39 items passed, 94 s
    PASS  clocks       16 of 16 items passed, 164 s
    PASS  gatesim      24 of 24 items passed, 169 s
    PASS  lvs          11 of 11 items passed, 640 s
    PASS  drc          3 of 3 items passed, 655 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pregel_tad: 30 passed; not applicable: frozen, rebuilt, levels, faults

The sign-off with the release bars then ran on the same build in 11 min
31 s and passed with nothing open, since ``signoff/pending`` is empty::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 338 s
    PASS  drc          3 of 3 items passed, 684 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pregel_tad: 30 passed; not applicable: frozen, rebuilt, levels, faults

Lines of the own checks and views from the same run:

.. code-block:: text

   SCAN MEMORY u_mem_base.u_macro: 3992 shift cycles, enabled in 0, unknown in 0, 0 rising edges of A_CLK
   SCAN PASS: 8 chains flushed at 40 ns
   netlist: RESET PASS: evt_valid, heater_code and reg_ack known at 2567 clk and 855 reg_clk edges after both resets
   netlist workload: MEMORY CLOCK ACTIVITY workload: memory clock runs in 2727 of 60023 cycles (4.54%)
   MEMORY CLOCK rtl: every run passed
   MEMORY CLOCK netlist: every run passed
   PASS  spare cells            22 clusters, ... inputs on ties of at most 8 pins, outputs free
   PASS  hand-off LEF           Metal1 Metal2 Metal3 open over the 250 um keep-out, every layer obstructed elsewhere
   touchdown search           8.538      0.067                  136806 of 137486 pins
   track following            4.039      0.042   47.3%     55%  136806 of 137486 pins
   heads unloaded             0.436      0.002    5.1%     15%  136806 of 137486 pins
   scan shift                20.710      0.701                  136806 of 137486 pins
   PASS  static IR drop of every rail at most 2.5%
   ARRIVAL WITHIN LIMIT
   ARCS MATCH IN PINS AND KINDS
   PINS EQUAL

The views' largest difference from flat timing is 5.4 ps in both modes
(``reg_rdata[9]`` and ``reg_rdata[8]``, clock to output, slow). The arcs
against release 1.0's, largest difference by interface at the slow corner
(``release-1.0/arcs.rpt``), are afe +0.593 ns (``afe_ecs_valid`` setup),
heater +0.136, servo +0.469, evt -0.386, reg +0.151, scan +0.871, clocks
-0.410 (``reg_clk`` minimum period) and resets +0.541 ns. The abstract's
214 pins and its 212-row pin order equal release 1.0's, and the antenna
figures of 78 pins differ, each pin keeping its diffusion area.

CI (``.ci/run`` from a clean clone, ``HOME`` empty) passed in 2 min 56 s.
The sign-off's rtl check passed with a note that 249 of 21,548 compare
points (``u_baseline.gain_high`` and others) rest on 20,000 random cycles
rather than a proof.

Not checked
-----------

- The kit's density rules, since the block draws no metal fill; an IR
  drop fed from the die's bumps; power at the slow and fast corners.
- The macros' read data carries no simulated activity, as before.
- The saving of the lane-sum hold was estimated from RTL toggle counts and
  is not measured apart on the layout.
