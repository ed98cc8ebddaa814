First layout of the four-template derivative
============================================

``pregel_tad_t4`` is the RTL top ``pregel_tad`` with the configuration
package ``rtl/pt_config_t4.sv`` (four templates), synthesized and laid out
against the 120 MHz constraints (``constraints/flow.sdc`` in the flow,
``func.sdc`` and ``shift.sdc`` at sign-off) on an outline of its own. Scan
flops, the clock gates, 5% OCV and 0.25 ns of setup uncertainty are in
from the first placement. The flow takes the 120 MHz settings with the
changes in ``flow/pregel_tad_t4.tcl``. The runs were made on commit
3e79fc8 (RTL of d7bbb8c) with ``make cts LEVEL=pregel_tad_t4`` and
``make endpoint-classes LEVEL=pregel_tad_t4 CLASS_STAGE=...``, 8 threads
for the stages and 4 for the class reports.

Synthesis
---------

Synthesis gave 34,983 cells, 7,261 of them registers, and 625,447 um2 of
cells by their LEF size (``make cell-counts LEVEL=pregel_tad_t4``). Its own
estimate met 8.333 ns with 0.12 ns to spare, on a path in ``u_baseline``.

.. list-table:: Cells after synthesis, by module
   :header-rows: 1

   * - module
     - ``pregel_tad``
     - ``pregel_tad_t4``
     - added
   * - ``u_mf_bank``
     - 3,002
     - 5,683
     - +2,681
   * - ``u_asperity``
     - 1,347
     - 2,615
     - +1,268
   * - ``u_regs``
     - 1,266
     - 1,553
     - +287
   * - ``u_reg_cdc``
     - 949
     - 1,182
     - +233
   * - ``u_event``
     - 2,669
     - 2,856
     - +187
   * - other units, ports and memory wrappers
     - 20,990
     - 21,094
     - +104
   * - total
     - 30,223
     - 34,983
     - +4,760

A template costs about 1,340 cells in the bank and 630 in the asperity
unit, against the plan's 2,700 for lanes, coefficient registers and
compares together. The two-template level's netlist of this commit equals
release 1.3's byte for byte, and ``make equivalence-release-1.3`` proves
both two-template levels equal to release 1.3's register by register.

Outline and floorplan
---------------------

At 53% and 1.5 to 1 the 1,455,679 um2 of cells and macros ask for a core of
2,029.74 x 1,353.16 um, which the site and row grid makes 2,029.92 x
1,353.24 um (4,229 sites, 358 rows). With the 120 MHz level's margins the
die is 2,050.08 x 1,375.92 um, or 2,820,746 um2. The floorplan check
passes on the placed layout::

    PASS  core                   2029.92 x 1353.24 um, 358 rows
    PASS  start utilization      53.0% (target 53 +- 1), aspect 1.500
    PASS  placed utilization     58.4% (at most 62), 0 unplaced
    PASS  keep-out               0 cells, 0 rows, 0 shapes on Metal1 to Metal3, blockages missing: none
    PASS  macros                 six macros fixed on the grid, oriented and spaced as planned
    PASS  pin sides              212 signal pins on their planned edges
    PASS  scan chains            lengths 1025 1025 1025 1026 1025 1025 1026 84
    PASS  spare cells            22 clusters, ...
    south edge: 36 pins in the reference, 36 in build/pregel_tad_t4/dplace/pregel_tad.def, 0 out of order
    west edge: 176 pins in the reference, 176 in build/pregel_tad_t4/dplace/pregel_tad.def, 0 out of order

The filter bank lies in the middle band west of the reader path, between
the south memories and the harmonic-variance row. Each template's lanes
form one group, and the four groups stack from the bank's south-east
corner to its north-west one. The tap counter sits beside the delay line
at the group nearest the reader path.

.. list-table:: Filter registers after the tree (um, from the stage's DEF)
   :header-rows: 1

   * - group
     - registers
     - x
     - y
   * - template 0
     - 75
     - 324 to 567
     - 378 to 495
   * - template 1
     - 75
     - 173 to 326
     - 416 to 578
   * - template 2
     - 75
     - 141 to 295
     - 507 to 699
   * - template 3
     - 75
     - 142 to 416
     - 631 to 779
   * - delay line
     - 176
     - 375 to 620
     - 454 to 677
   * - tap counter
     - 3
     - 517 to 546
     - 590 to 605

Failing endpoints by class
--------------------------

.. list-table:: Failing setup endpoints at the slow corner
   :header-rows: 1

   * - class
     - first placement
     - tree stage
   * - every class (products, harmonic, statistics, memory, ports, gating, crossings, other)
     - none
     - none
   * - worst lane path
     - +1.022 ns, ``tap[2]`` to ``g_template[3].product[18]``
     - +0.888 ns, ``tap[2]`` to ``g_template[2].product[18]``
   * - ``evt_ready``
     - +1.195 ns, to ``u_event.fifo_count[4]``
     - +1.064 ns, to ``u_event.fifo_count[4]``
   * - setup / hold WNS, slow
     - +0.584 / -0.517 ns (ideal clocks, before repair)
     - +0.867 / +0.223 ns
   * - setup / hold WNS, fast
     -
     - +2.475 / +0.100 ns

No class failed, so nothing was fixed. Placed timing is met by 10% of the
period. After the tree the block has 43,092 cells at 59.5% utilization.

The lane path at four templates is 0.29 ns shorter of slack than the
two-template level's at the same stage (+1.182 ns, ``tap[1]`` to
``g_template[1].product[18]``), because the tap counter's selects reach 86
multiplexer bits in four groups instead of 54 in two. The worst slack into
each template's product register is +0.967, +0.915, +0.888 and +0.892 ns
for templates 0 to 3, so the farther groups lose 0.08 ns to distance. The
fan-out is built as a buffer tree by the repair from the counter's place.
Moving the counter to the centre of the 80 product registers after global
placement gave a worse tree stage (+0.861 ns, with every template 0.03 to
0.04 ns worse) and was not taken. The RTL freeze takes a one-hot tap
register with a copy of the eight select lines for each template instead
(section "RTL freeze" below), which serves the power of the lanes as well.

RTL freeze
----------

The lane changes of the run record "Power of the filter lanes in track
following" (commits 6b78bb3, 78c6a42 and 755b937) are shared by every
level, so the derivative was synthesized again on them. Synthesis gave
35,363 cells and 631,783 um2 of cells, 53.2% of the first core. The
two-template level has 30,511 cells on the same RTL, so four templates add
4,852: 2,881 in the filter bank (6,140 in all), 1,265 in the asperity unit
and 709 in the register file, crossing and event unit. The
outline was derived again from this synthesis and frozen with it at commit
4ad110e: a core of 2,034.24 x 1,357.02 um (4,238 sites, 359 rows) at 53.0%
and 1.499 to 1, in a die of 2,054.40 x 1,379.70 um (2,834,456 um2). The
floorplan check passes on it with the same targets, and the pin order is
release 1.0's on both edges.

.. list-table:: The frozen RTL on its outline, slow corner
   :header-rows: 1

   * - figure
     - first placement
     - tree stage
   * - failing setup endpoints, every class
     - none
     - none
   * - worst lane path
     - +0.756 ns, ``tap[0]`` to ``g_template[2].product[18]``
     - +0.979 ns, ``tap[1]`` to ``g_template[1].product[19]``
   * - ``evt_ready``
     - +1.096 ns, to ``u_event.fifo_count[4]``
     - +0.949 ns, to the gate of ``u_event.g_asp_entry[0]``
   * - setup / hold WNS, slow
     - +0.621 / -0.531 ns (ideal clocks, before repair)
     - +1.003 / +0.229 ns
   * - setup / hold WNS, fast
     -
     - +2.538 / +0.100 ns
   * - cells, utilization
     - 41,350, 58.4%
     - 42,576, 59.1%

The one-hot tap register with a copy of the select lines for each template
takes the decoder off the lane path, which now starts at a tap flop and its
buffer and runs into the recoded rows. The worst lane path after the
tree::

    Startpoint: u_mf_bank.tap[1]$_DFFE_PP0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_mf_bank.g_template[1].product[19]$_DFF_PP0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout      Cap     Slew    Delay     Time   Description
    ---------------------------------------------------------------------------------
                                0.000    0.000   clock clk (rise edge)
                                2.211    2.211   clock network delay (propagated)
                       0.068    0.000    2.211 ^ u_mf_bank.tap[1]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_2)
         4    0.028    0.114    0.446    2.657 v u_mf_bank.tap[1]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_2)
         6    0.047    0.082    0.201    2.858 v rebuffer8493/X (sg13g2_buf_4)
         5    0.022    0.074    0.181    3.039 v rebuffer8492/X (sg13g2_buf_2)
         1    0.004    0.126    0.134    3.173 ^ _38789_/Y (sg13g2_a22oi_1)
         2    0.038    0.176    0.440    3.612 ^ _38793_/X (sg13g2_and4_2)
         6    0.044    0.163    0.205    3.817 v rebuffer11629/Y (sg13g2_inv_2)
         2    0.016    0.239    0.265    4.082 ^ _40648_/Y (sg13g2_nor2_1)
         2    0.013    0.190    0.269    4.351 v _41874_/Y (sg13g2_a22oi_1)
         7    0.027    0.126    0.161    4.512 ^ rebuffer4805/Y (sg13g2_inv_2)
         1    0.009    0.174    0.185    4.697 v _41896_/Y (sg13g2_a22oi_1)
         2    0.010    0.135    0.247    4.944 v _41897_/X (sg13g2_xor2_1)
         2    0.009    0.178    0.209    5.153 ^ _41898_/Y (sg13g2_a22oi_1)
         2    0.013    0.069    0.255    5.408 ^ _41908_/X (sg13g2_a21o_2)
         2    0.010    0.082    0.114    5.523 v _41921_/Y (sg13g2_a21oi_2)
         2    0.013    0.069    0.264    5.787 v _42176_/X (sg13g2_a21o_2)
         2    0.012    0.117    0.143    5.929 ^ _42232_/Y (sg13g2_a21oi_2)
         2    0.012    0.194    0.222    6.152 ^ _42233_/Y (sg13g2_xnor2_1)
         2    0.012    0.091    0.160    6.312 v _42247_/Y (sg13g2_nand2_2)
         2    0.010    0.103    0.141    6.452 ^ _42320_/Y (sg13g2_a21oi_2)
         2    0.013    0.066    0.219    6.672 ^ _42326_/X (sg13g2_a21o_2)
         2    0.013    0.085    0.107    6.779 v _42442_/Y (sg13g2_nand2b_2)
         2    0.010    0.108    0.139    6.918 ^ _42518_/Y (sg13g2_a21oi_2)
         3    0.010    0.087    0.110    7.028 v _42519_/Y (sg13g2_nand2_2)
         2    0.006    0.150    0.098    7.126 ^ _42520_/Y (sg13g2_o21ai_1)
         3    0.010    0.082    0.212    7.338 ^ _42525_/X (sg13g2_and2_1)
         2    0.013    0.106    0.177    7.514 ^ _42582_/Y (sg13g2_nand2b_1)
         1    0.008    0.157    0.234    7.748 ^ _42590_/X (sg13g2_xor2_1)
         2    0.020    0.289    0.371    8.119 ^ _42591_/X (sg13g2_xor2_1)
         3    0.017    0.132    0.232    8.351 v _42594_/Y (sg13g2_a21oi_2)
         1    0.003    0.116    0.165    8.516 ^ _42607_/Y (sg13g2_o21ai_1)
         1    0.008    0.152    0.185    8.701 v _42696_/Y (sg13g2_nand3_1)
         2    0.013    0.077    0.108    8.809 ^ _42697_/Y (sg13g2_nand2b_2)
         2    0.009    0.069    0.095    8.904 v _42702_/Y (sg13g2_nand2b_2)
         1    0.003    0.057    0.065    8.969 ^ _42707_/Y (sg13g2_nand2_1)
         1    0.003    0.078    0.097    9.066 v _42709_/Y (sg13g2_a21oi_1)
                       0.078    0.000    9.066 v u_mf_bank.g_template[1].product[19]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                                         9.066   data arrival time

                                8.333    8.333   clock clk (rise edge)
                                2.103   10.436   clock network delay (propagated)
                               -0.250   10.186   clock uncertainty
                                0.167   10.354   clock reconvergence pessimism
                                        10.354 ^ u_mf_bank.g_template[1].product[19]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                               -0.309   10.045   library setup time
                                        10.045   data required time
    ---------------------------------------------------------------------------------
                                        10.045   data required time
                                        -9.066   data arrival time
    ---------------------------------------------------------------------------------
                                         0.979   slack (MET)

The ``evt_ready`` path after the tree, which ends at the enable of an
asperity-entry clock gate::

    Startpoint: evt_ready (input port clocked by clk)
    Endpoint: u_event.g_asp_entry[0].u_entry_gate.u_cell
              (rising clock gating-check end-point clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout      Cap     Slew    Delay     Time   Description
    ---------------------------------------------------------------------------------
                                0.000    0.000   clock clk (rise edge)
                                2.322    2.322   clock network delay (propagated)
                                4.500    6.822 v input external delay
         2    0.006    0.031    0.007    6.829 v evt_ready (in)
         1    0.107    0.151    0.209    7.038 v port_buffer_evt_ready/X (sg13g2_buf_4)
         1    0.006    0.089    0.157    7.195 ^ _29616_/Y (sg13g2_nor2b_2)
         3    0.018    0.064    0.090    7.284 v _29653_/Y (sg13g2_inv_2)
         1    0.006    0.156    0.185    7.470 ^ _30253_/Y (sg13g2_o21ai_1)
         4    0.022    0.158    0.179    7.649 v _30254_/Y (sg13g2_nand2_2)
         1    0.060    0.618    0.567    8.216 ^ _30255_/Y (sg13g2_nor3_2)
                       0.618    0.010    8.226 ^ u_event.g_asp_entry[0].u_entry_gate.u_cell/GATE (sg13g2_slgcp_1)
                                         8.226   data arrival time

                                8.333    8.333   clock clk (rise edge)
                                1.406    9.739   clock network delay (propagated)
                               -0.250    9.489   clock uncertainty
                                0.000    9.489   clock reconvergence pessimism
                                         9.489 ^ u_event.g_asp_entry[0].u_entry_gate.u_cell/CLK (sg13g2_slgcp_1)
                               -0.314    9.175   library setup time
                                         9.175   data required time
    ---------------------------------------------------------------------------------
                                         9.175   data required time
                                        -8.226   data arrival time
    ---------------------------------------------------------------------------------
                                         0.949   slack (MET)

Memory clock lead
-----------------

The memory branch is aimed at 1.5 ns, as at 140 MHz, because the 120 MHz
level's aim of 1.3 ns gave 0.44 ns at the fast corner, under this level's
floor. The window with 0.1 ns of margin is 1.05 to 4.05 ns at the slow
corner and 0.51 to 2.00 ns at the fast one. The leads below are at the tree
stage, on placement parasitics. A trial routing of this placement, made
only to read its parasitics, gave extracted leads 0.02 to 0.08 ns longer
(1.59 to 1.62 ns slow, 0.64 to 0.66 ns fast).

.. list-table:: Memory clock lead after the tree (ns)
   :header-rows: 1

   * - memory
     - slow, first layout
     - fast, first layout
     - slow, freeze
     - fast, freeze
   * - ``u_mem_base``
     - 1.546
     - 0.643
     - 1.466
     - 0.602
   * - ``u_mem_hmean0``
     - 1.539
     - 0.631
     - 1.477
     - 0.608
   * - ``u_mem_hmean1``
     - 1.541
     - 0.633
     - 1.475
     - 0.605
   * - ``u_mem_hvar0``
     - 1.545
     - 0.633
     - 1.470
     - 0.598
   * - ``u_mem_hvar1``
     - 1.540
     - 0.632
     - 1.474
     - 0.605
   * - ``u_mem_peak``
     - 1.545
     - 0.633
     - 1.473
     - 0.601

Every lead lies inside the window at both corners.

Not run
-------

Routing, the sign-off and the hand-off views of the derivative are not part
of this record.
