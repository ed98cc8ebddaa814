Power of the filter lanes in track following
============================================

In track following the reader stream runs at full rate, so each template's
two lanes do a used multiply-accumulate in every cycle of a sample and no
step can be gated. The power of a lane is then set by how much of its logic
toggles. The runs below took that power apart and cut it with three RTL
changes, each shared by every level.

All power figures are at the typical corner over whole bench runs, standard
cells only. Unless a table says otherwise they come from the tree stage
(``make cts``) with wires estimated from placement, so they are estimates::

    make cts LEVEL=pregel_tad
    make power-func LEVEL=pregel_tad FINAL_NETLIST=build/pregel_tad/cts/pregel_tad.v \
      FINAL_DEF=build/pregel_tad/cts/pregel_tad.def FINAL_SPEF= POWER_LIMITS= POWER_MACRO_LIMITS= \
      CHECKS_DIR=build/pregel_tad/checks_cts
    make bank-power LEVEL=pregel_tad FINAL_NETLIST=build/pregel_tad/cts/pregel_tad.v \
      CHECKS_DIR=build/pregel_tad/checks_cts

``make bank-power`` runs ``scripts/bank_power.py`` on the reports that
``power-func`` left. It splits ``u_mf_bank`` and the clock buffers below
its gates into multipliers (the cone of the product registers, split into
the cells that read both operands and the operand selects before them),
flops by group, lane clocks and the rest, per template, from the netlist
and each report's instance and net figures. Its rows must sum to the
module as the power check counts it. Given a report whose instance figures
were cut short it stopped with ``bank_power: ...track.rpt: unparsed
figures``, and given the synthesized netlist against the tree stage's
reports it stopped on the first clock buffer that the netlist lacks.

The base is commit 766face, whose RTL is release 1.3's. Its ECO stage
gives release 1.2's figures exactly (8.538 / 4.039 mW, bank 1.855 /
1.814 mW).

Where the power goes
--------------------

At the tree stage the bank and its clock buffers draw 1.980 mW in track
following (base, run ``track``)::

    multipliers                                  0.0779     0.3519     0.4065    0.8363
    flops                                        0.2195     0.3105     0.3126    0.8427
    lane clocks                                  0.0000     0.0371     0.0371    0.0742
    other logic and clocks                       0.1011     0.0654     0.0606    0.2272

.. list-table:: Bank in track following, tree stage, mW (shared, and the mean of the two templates)
   :header-rows: 1

   * - group
     - base, shared
     - base, per template
     - C (755b937), shared
     - C, per template
   * - multiplier array
     -
     - 0.238
     -
     - 0.180
   * - operand selects and isolation
     - 0.078
     - 0.142
     - 0.071
     - 0.108
   * - accumulator adder
     - 0.003
     - 0.055
     -
     - 0.052
   * - delay line flops
     - 0.169
     -
     - 0.151
     -
   * - product flops
     -
     - 0.147
     -
     - 0.145
   * - accumulator flops
     -
     - 0.136
     -
     - 0.138
   * - lane sum flops
     -
     - 0.022
     -
     - 0.021
   * - tap state flops
     - 0.051
     -
     - 0.077
     -
   * - lane clocks
     -
     - 0.037
     -
     - 0.054
   * - unit, delay, sum and magnitude clocks
     - 0.088
     -
     - 0.083
     -
   * - rest (hold, magnitude, result, buffers)
     - 0.010
     - 0.015
     - 0.013
     - 0.015
   * - total
     - 0.399
     - 0.791
     - 0.395
     - 0.714

A flop clocked in every lane cycle draws about 3.5 uW for its clock alone
and 0.07 uW for each million toggles a second at its output, so the 43
product and accumulator flops of a template take 0.28 mW, about a quarter
of the template, which no change at full rate removes. Synthesis built
each product from radix-4 digits of the 8-bit coefficient, so each row
carried the sample itself. A residual near zero flips every upper bit of
its two's complement form at each sign change, and every row with a
nonzero digit toggled with it. The array's outputs toggled at 33 M/s on
average, against 113 M lane cycles a second. The selects of the delay and coefficient multiplexers drive every
multiplexer bit and took another 0.1 mW of the bank.

Changes
-------

A (6b78bb3)
    Each lane recodes its sample, not its coefficient, into six radix-4
    digits. The digits above a residual near zero are zero whatever its
    sign, so their rows hold still, and a zero coefficient clears every
    row. Each row enters the sum unsigned with its sign bit inverted, and
    one constant (-1024 * 1365 modulo 2^20) makes up for all of them.
    The array's mean toggle rate fell from 33 to 19 M/s, and its
    capacitance rose from 11.9 to 15.8 pF.

B (78c6a42)
    The delay line holds each residual with its ten low bits inverted where
    it is negative, and the lanes recode their digits from that form.
    Inverting the three bits of a digit keeps its size and only changes the
    rule of its sign, so no carry is needed. The delay line's outputs
    toggle at 3.5 instead of 5.3 M/s, and the multiplexers and isolation
    that follow see the same quiet upper bits.

C (755b937)
    The tap register is one-hot and each template takes its own copy of
    the eight select lines through its enable, which also holds its
    coefficients at zero while it is disabled. The shared select network
    drives the delay multiplexers and one gate per template. With the
    sample recoded, the delay multiplexers lie on the lanes' longest path,
    and synthesis had built the select network of A and B up to 146 cells
    and 0.146 mW at four templates. With C it is 46 cells and 0.048 mW.

The three change the filter's structure only. The model, the delay line's
length, the product and accumulator registers, the tap order and every
record's cycle are as before.

Results
-------

.. list-table:: Two templates, 120 MHz, tree stage (estimates), search / track mW
   :header-rows: 1

   * - figure
     - base (766face)
     - A (6b78bb3)
     - B (78c6a42)
     - C (755b937)
   * - cells
     - 8.138 / 3.768 (46.3%)
     - 8.244 / 3.769 (45.7%)
     - 8.083 / 3.684 (45.6%)
     - 8.127 / 3.658 (45.0%)
   * - clock tree buffers (module table)
     - 0.834 / 0.532
     - 1.063 / 0.633
     - 0.937 / 0.610
     - 1.018 / 0.621
   * - ``u_mf_bank``
     - 1.885 / 1.844
     - 1.812 / 1.753
     - 1.741 / 1.674
     - 1.722 / 1.656
   * - bank clock branch
     - 0.164 / 0.159
     - 0.225 / 0.218
     - 0.203 / 0.197
     - 0.194 / 0.188
   * - ``u_asperity``
     - 0.117 / 0.114
     - 0.120 / 0.116
     - 0.117 / 0.114
     - 0.115 / 0.111
   * - per template (bank, branch and asperity over two)
     - 1.083 / 1.059
     - 1.078 / 1.043
     - 1.030 / 0.992
     - 1.015 / 0.977
   * - four templates by that arithmetic (estimate)
     - 10.30 / 5.89 (57.1%)
     - 10.40 / 5.86 (56.3%)
     - 10.14 / 5.67 (55.9%)
     - 10.16 / 5.61 (55.3%)

The bank itself falls in every step, by 0.188 mW (10.2%) in track
following and 0.163 mW in touchdown search at C. The clock tree does not
follow the bank: for A and C the router's tree builder took buffers in place of the inverters of the base's unit
branches, which adds 0.1 to 0.2 mW across all units and hides most of the
gain at the block level. The arithmetic per template also counts shared
parts (delay line, tap state, unit clocks and the asperity unit's context
delay) once per template, so it overstates four templates. The per-template
figure falls by 7.7% in track following (1.059 to 0.977 mW), short of the
15% that the arithmetic asks for. Measured, four templates stay under 55%
at the base already and gain about 1.4 points with C:

.. list-table:: Four templates (``pregel_tad_t4``), search / track mW
   :header-rows: 1

   * - run
     - base (766face)
     - A (6b78bb3)
     - B (78c6a42)
     - C (755b937)
   * - cells, tree stage (estimates)
     - 9.906 / 5.327 (53.8%)
     - 9.796 / 5.129 (52.4%)
     - 9.681 / 5.094 (52.6%)
     - 9.574 / 5.021 (52.4%)
   * - ``u_mf_bank``, tree stage
     - 3.314 / 3.166
     - 3.236 / 3.049
     - 3.189 / 2.987
     - 3.136 / 2.939
   * - clock tree buffers, tree stage
     - 1.203 / 0.762
     - 1.118 / 0.686
     - 1.093 / 0.718
     - 1.027 / 0.688
   * - cells, routed (final stage, extracted)
     - 10.314 / 5.601 (54.3%)
     -
     -
     - 10.003 / 5.296 (52.9%)
   * - ``u_mf_bank``, routed
     - 3.256 / 3.111
     -
     -
     - 3.074 / 2.881

The routed runs used ``make build/pregel_tad_t4/final/pregel_tad.odb`` and
the power check on the final stage's netlist, DEF and typical SPEF::

    PASS  track following is 52.9% of touchdown search, all templates (at most 55%)

At two templates the same routed runs give 8.537 / 4.037 mW (47.3%) for
the base and 8.538 / 3.939 mW (46.1%) for C, with the bank at 1.855 /
1.814 and 1.696 / 1.631 mW. Search is unchanged within 1 uW although the
bank draws 0.159 mW less, because the clock tree of C draws 0.179 mW more
(1.528 against 1.349 mW).

.. list-table:: Timing at the tree stage, slow corner, ns
   :header-rows: 1

   * - level
     - base (766face)
     - A (6b78bb3)
     - B (78c6a42)
     - C (755b937)
   * - 140 MHz, WNS
     - +0.312 (``evt_ready``)
     - +0.464 (``evt_ready``)
     - +0.320 (lanes)
     - +0.229 (``evt_ready``)
   * - 140 MHz, worst lane path
     - +0.358, ``tap[0]`` to ``g_template[1].product[17]``
     - +0.455, ``tap[2]`` to ``g_template[1].product[17]``
     - +0.349, ``tap[2]`` to ``g_template[0].product[19]``
     - +0.315, ``TEMPLATE_EN`` bit 0 to ``g_template[0].product[18]``
   * - 120 MHz, WNS
     - +1.100
     - +0.968
     - +0.680 (``scan_en`` to the memory gate)
     - +1.067
   * - 120 MHz, worst lane path
     - +1.182, ``tap[1]`` to ``g_template[1].product[18]``
     - +0.965, ``tap[2]`` to ``g_template[0].product[19]``
     - +0.802, ``TEMPLATE_EN`` bit 0 to ``g_template[0].product[18]``
     - +1.061, ``tap[3]`` to ``g_template[0].product[18]``
   * - four templates, WNS and worst lane path
     - +0.867, +0.888
     - +0.914, +1.007
     - +0.859, +0.794
     - +1.104, +1.096

WNS is the stage's own figure and the lane path comes from
``make endpoint-classes CLASS_STAGE=cts``, which finds no failing endpoint
at any level and commit. The 140 MHz grade closes at the tree stage with
every change. Its worst path at C is ``evt_ready`` to the event unit's
output gate, 0.083 ns below the base's, which placement moved and no
change touched. The sign-off bench passed at all three levels (16 of 16
items each) and coverage passed on every commit (99.6% of lines and 98.3%
of branches at C). ``make ci`` passed on C, with mutants at 100%, equivalence
of both placed netlists, the early sign-off and the floorplan checks.
Synthesis gives 30,511 cells at C against 30,223 for the base, and 35,363
against 34,983 at four templates.

Tried and dropped
-----------------

These were built and measured at the tree stage (two templates, bank in
track following, against 1.844 mW at the base) and not committed:

* Sign and folded magnitude in the delay line, with the sign folded into
  the coefficient and the multiplier left to synthesis: 2.257 mW. The
  folded coefficient flips every digit of the coefficient at each sign
  change, and the array doubled to 0.45 mW a template.
* Recoded samples with sign-extended rows: 1.824 mW. The array was 39%
  larger than the base's and gave back most of its lower activity.
* Gray-coded tap counter: 1.848 mW on the base and 1.889 mW on A. The
  multiplexers' decode of the Gray code cost more than the fewer toggles
  of the tap bits saved, and the zero-delay simulation shows no decode
  glitches for Gray code to remove.
* One-hot tap register with shared select lines: 1.747 mW on A and 1.685
  mW on B, no gain, as every multiplexer bit of every template hung on the
  shared lines (805 loads at four templates, against 269 with the
  per-template copies of C).
* Digits recoded once for all templates: 1.752 mW on A, 1.755 mW on B
  with the data isolation dropped; the lane path at 120 MHz fell to +0.708
  ns.

What failed or went unchecked
-----------------------------

The ECO stage of C at 120 MHz failed: after its port-arrival trim the
memories led the registers by 0.864 to 0.875 ns at the slow corner, under
the 0.95 ns floor of the window. The base passes the same stage. The final
stage passed, so the routed figures above come from it. The trim needs
another look before a release of C.

The tree builder's choice between buffers and inverters changes with the
netlist and moves every unit's clock branch. It was seen on the tree stage
of A, C and several dropped netlists at two templates, and on the base at
four templates. Block figures across commits therefore differ by up to
0.2 mW that no RTL change caused; the bank and asperity rows do not.

Not checked: the 140 MHz grade's power, the four-template level at the ECO
stage and in sign-off, the ratio over the sustained part of the runs, and
glitch power, which the zero-delay simulation leaves out.

The four-template derivative at its RTL freeze
----------------------------------------------

The freeze (commit 4ad110e) takes A, B and C and re-derives the outline
from their synthesis, so the derivative was placed and given a tree again
on its final core. Its own power runs (``search`` and ``strobing`` from
``tests/power_t4``, ``track`` and ``unloaded`` from ``tests/cases_t4``)
program and enable all four templates. At the tree stage, typical corner,
placement estimates::

    make cts LEVEL=pregel_tad_t4
    make power-func LEVEL=pregel_tad_t4 FINAL_NETLIST=build/pregel_tad_t4/cts/pregel_tad.v \
      FINAL_DEF=build/pregel_tad_t4/cts/pregel_tad.def FINAL_SPEF= CHECKS_DIR=build/pregel_tad_t4/checks_freeze

    touchdown search, all templates     9.647      0.067                  155369 of 155941 pins
    track following            5.029      0.040   52.1%     55%  155369 of 155941 pins
    heads unloaded             0.304      0.002    3.2%     15%  155369 of 155941 pins

By module, cells, mW::

    module                      search     track  unloaded  strobing   mW
    u_hdemod                     3.787     0.050     0.003     0.003
    u_mf_bank                    3.108     2.913     0.003     0.003
    (clock tree)                 1.131     0.720     0.110     0.112
    u_baseline                   0.772     0.728     0.003     0.016
    u_hstats                     0.186     0.003     0.003     0.003
    u_asperity                   0.147     0.139     0.034     0.034
    u_afe_capture                0.130     0.125     0.046     0.098
    u_event                      0.112     0.105     0.003     0.003
    u_wedge_ctrl                 0.107     0.094     0.019     0.021
    u_reg_cdc                    0.028     0.029     0.031     0.031
    (ports)                      0.016     0.013     0.000     0.000
    u_regs                       0.014     0.015     0.008     0.008
    u_port_base                  0.013     0.012     0.002     0.002
    u_reset_sync                 0.011     0.011     0.011     0.011
    u_port_peak                  0.009     0.008     0.002     0.002
    g_harm_port[0].u_port        0.008     0.006     0.002     0.002
    u_mem_base                   0.008     0.008     0.002     0.002
    g_harm_port[1].u_port        0.006     0.005     0.002     0.002
    g_harm_port[2].u_port        0.006     0.005     0.002     0.002
    g_harm_port[3].u_port        0.006     0.005     0.002     0.002
    u_mem_hmean0                 0.005     0.005     0.002     0.002
    u_mem_hvar1                  0.005     0.005     0.002     0.002
    u_mem_hvar0                  0.005     0.005     0.002     0.002
    u_mem_hmean1                 0.005     0.005     0.002     0.002
    u_mem_peak                   0.005     0.004     0.002     0.002
    u_memory_gate                0.005     0.004     0.002     0.002
    u_touchdown                  0.004     0.004     0.002     0.002
    u_reg_reset_sync             0.004     0.004     0.004     0.004
    u_heater_gate                0.002     0.002     0.002     0.002
    total                        9.647     5.029     0.304     0.375

By clock branch, mW (the largest; the power check lists every branch)::

    clock branch                                    search     track  unloaded  strobing   mW
    clk trunk                                       0.0999    0.0999    0.0999    0.0999
    unit gate cells                                 0.0630    0.0606    0.0496    0.0517
    memory branch from u_memory_gate.u_cell         0.0051    0.0044    0.0018    0.0018
    u_hdemod.u_unit_gate.u_cell                     0.4297    0.0254    0.0002    0.0002
    u_mf_bank.u_unit_gate.u_cell                    0.3236    0.3057    0.0000    0.0000
    u_baseline.u_unit_gate.u_cell                   0.2429    0.2297    0.0005    0.0005
    u_wedge_ctrl.u_unit_gate.u_cell                 0.0805    0.0758    0.0007    0.0018
    u_asperity.u_unit_gate.u_cell                   0.0581    0.0550    0.0000    0.0000
    u_hstats.u_unit_gate.u_cell                     0.0433    0.0000    0.0000    0.0000
    u_event.u_unit_gate.u_cell                      0.0078    0.0081    0.0001    0.0001

The filter bank split from power by net (``make bank-power``), four
templates, with the clock buffers below the bank's gates:

.. list-table:: Filter bank, four templates, tree stage (estimates), mW
   :header-rows: 1

   * - group
     - search, first layout (3e79fc8)
     - track, first layout
     - search, freeze (4ad110e)
     - track, freeze
   * - multipliers (array and operand selects)
     - 1.467
     - 1.408
     - 1.262
     - 1.161
   * - flops
     - 1.517
     - 1.445
     - 1.528
     - 1.450
   * - lane clocks
     - 0.241
     - 0.227
     - 0.203
     - 0.191
   * - other logic and clocks
     - 0.433
     - 0.411
     - 0.408
     - 0.387
   * - bank with its clock buffers
     - 3.657
     - 3.491
     - 3.401
     - 3.190

.. list-table:: Four-template ratios at the tree stage (estimates)
   :header-rows: 1

   * - layout
     - search mW
     - track mW
     - unloaded mW
     - track
     - unloaded
   * - first layout (3e79fc8, RTL of d7bbb8c)
     - 9.906
     - 5.327
     - 0.317
     - 53.8%
     - 3.2%
   * - lane changes on the first outline (755b937)
     - 9.574
     - 5.021
     - 0.352
     - 52.4%
     - 3.7%
   * - RTL freeze (4ad110e)
     - 9.647
     - 5.029
     - 0.304
     - 52.1%
     - 3.2%

Track following takes 0.298 mW less and touchdown search 0.259 mW less
than at the first layout. The plan's estimate of about 58% counted the
bank's shared parts (delay line, tap register, unit, delay, sum and
magnitude clocks, about 0.47 mW) once per template, and measured four
templates were under 55% before any change. The changes were kept for the
margin that the routed layout will need: a trial routing of the first
layout read 0.5 points more than its tree stage, and one of C 0.5 points
more as well.

Two-template levels at the same stage
-------------------------------------

The lane changes are shared, so both two-template levels were placed with
a tree on them and their power taken at the same stage with their own case
sets. The base is the RTL of release 1.3 (commit 766face for 120 MHz, and
``pregel_tad_140`` built from main before the changes).

.. list-table:: Cells, tree stage (estimates), search / track / unloaded mW
   :header-rows: 1

   * - level
     - release 1.3 RTL
     - lane changes (755b937)
   * - ``pregel_tad``
     - 8.138 / 3.768 (46.3%) / 0.335 (4.1%)
     - 8.127 / 3.658 (45.0%) / 0.313 (3.8%)
   * - ``pregel_tad_140``
     - 9.561 / 4.416 (46.2%) / 0.359 (3.8%)
     - 9.522 / 4.349 (45.7%) / 0.385 (4.0%)

Search and track following fall at both levels. Heads unloaded rises by
0.026 mW at 140 MHz, where the ungated ``clk`` trunk came out with 36
buffers against 29 (0.151 against 0.129 mW); the units draw the same. That
figure is held to release 1.3's when the grade is laid out again.
