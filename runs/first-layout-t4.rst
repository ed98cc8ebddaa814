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
0.04 ns worse) and was not taken. A copy of the counter for each template
would move the selects' decode into each group, but the delay-line
multiplexers that every template shares stay on the path, and at 120 MHz
the lane path does not need it.

The worst lane path after the tree::

    Startpoint: u_mf_bank.tap[2]$_DFFE_PP1P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_mf_bank.g_template[2].product[18]$_DFF_PP0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
    
    Fanout      Cap     Slew    Delay     Time   Description
    ---------------------------------------------------------------------------------
                                0.000    0.000   clock clk (rise edge)
                                2.383    2.383   clock network delay (propagated)
                       0.176    0.000    2.383 ^ u_mf_bank.tap[2]$_DFFE_PP1P_/CLK (sg13g2_sdfrbpq_2)
         5    0.030    0.136    0.503    2.886 ^ u_mf_bank.tap[2]$_DFFE_PP1P_/Q (sg13g2_sdfrbpq_2)
         4    0.016    0.079    0.243    3.130 ^ _37348_/X (sg13g2_and2_2)
         1    0.006    0.084    0.112    3.241 v _37351_/Y (sg13g2_nand2_1)
         1    0.012    0.057    0.076    3.317 ^ rebuffer7724/Y (sg13g2_inv_2)
         6    0.062    0.095    0.098    3.415 v _37833_/Y (sg13g2_inv_4)
         6    0.023    0.156    0.184    3.599 ^ _37647_/Y (sg13g2_inv_1)
         4    0.029    0.195    0.281    3.880 ^ rebuffer3656/X (sg13g2_buf_1)
         1    0.005    0.116    0.148    4.028 v _39399_/Y (sg13g2_a22oi_1)
         1    0.004    0.078    0.119    4.147 ^ _39400_/Y (sg13g2_nand4_1)
         4    0.038    0.134    0.214    4.361 ^ rebuffer4634/X (sg13g2_buf_2)
         7    0.035    0.348    0.358    4.719 v _40428_/Y (sg13g2_nand2_1)
         6    0.045    0.326    0.425    5.144 ^ _40429_/Y (sg13g2_inv_1)
         2    0.024    0.265    0.376    5.520 v _40489_/Y (sg13g2_nand2b_1)
         2    0.007    0.105    0.164    5.683 ^ _40490_/Y (sg13g2_nand2_1)
         1    0.007    0.123    0.220    5.903 ^ _42071_/Y (sg13g2_nor2b_1)
         2    0.010    0.174    0.253    6.156 ^ _42072_/X (sg13g2_xor2_1)
         2    0.006    0.097    0.172    6.328 v _42088_/Y (sg13g2_a21oi_1)
         2    0.007    0.099    0.185    6.513 v _42090_/Y (sg13g2_nand2b_1)
         1    0.005    0.058    0.153    6.666 v _42091_/Y (sg13g2_nor2b_1)
         2    0.009    0.164    0.171    6.838 ^ _42092_/Y (sg13g2_xnor2_1)
         2    0.009    0.153    0.263    7.100 ^ _42093_/X (sg13g2_xor2_1)
         2    0.009    0.140    0.198    7.298 v _42104_/Y (sg13g2_a22oi_1)
         2    0.007    0.099    0.201    7.499 v _42111_/Y (sg13g2_nand2b_1)
         2    0.007    0.122    0.159    7.658 ^ _42112_/Y (sg13g2_nor2_1)
         2    0.008    0.069    0.104    7.763 v _42114_/Y (sg13g2_nor2_1)
         3    0.014    0.202    0.201    7.964 ^ _42117_/Y (sg13g2_nor2_1)
         2    0.010    0.132    0.182    8.146 v _42122_/Y (sg13g2_nand2_1)
         3    0.012    0.112    0.145    8.291 ^ _42160_/Y (sg13g2_nor2_2)
         2    0.010    0.121    0.154    8.445 v _42172_/Y (sg13g2_nand2_1)
         2    0.011    0.065    0.093    8.537 ^ _42175_/Y (sg13g2_nand2_2)
         2    0.010    0.083    0.112    8.649 v _42205_/Y (sg13g2_a21oi_2)
         1    0.007    0.093    0.126    8.775 ^ _42239_/Y (sg13g2_a21oi_2)
         2    0.012    0.067    0.087    8.862 v _42240_/Y (sg13g2_nor2_2)
         2    0.009    0.101    0.128    8.990 ^ _42244_/Y (sg13g2_a21oi_2)
         1    0.003    0.091    0.183    9.172 ^ _42245_/X (sg13g2_xor2_1)
                       0.091    0.000    9.172 ^ u_mf_bank.g_template[2].product[18]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                                         9.172   data arrival time
    
                                8.333    8.333   clock clk (rise edge)
                                2.163   10.496   clock network delay (propagated)

The ``evt_ready`` path after the tree::

    Startpoint: evt_ready (input port clocked by clk)
    Endpoint: u_event.fifo_count[4]$_DFF_PP0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
    
    Fanout      Cap     Slew    Delay     Time   Description
    ---------------------------------------------------------------------------------
                                0.000    0.000   clock clk (rise edge)
                                2.303    2.303   clock network delay (propagated)
                                4.500    6.803 ^ input external delay
         2    0.007    0.038    0.009    6.812 ^ evt_ready (in)
         1    0.080    0.149    0.223    7.034 ^ port_buffer_evt_ready/X (sg13g2_buf_4)
         4    0.012    0.079    0.122    7.156 v _29490_/Y (sg13g2_nor2b_2)
         2    0.006    0.081    0.169    7.325 v _29492_/Y (sg13g2_nand2b_1)
         7    0.036    0.153    0.377    7.702 v _30373_/X (sg13g2_or3_2)
         2    0.010    0.076    0.102    7.804 ^ _30410_/Y (sg13g2_nand2_2)
         2    0.008    0.118    0.128    7.931 v _51581_/Y (sg13g2_o21ai_1)
         2    0.012    0.320    0.270    8.201 ^ _51584_/Y (sg13g2_a221oi_1)
         2    0.009    0.108    0.159    8.360 v _51587_/Y (sg13g2_nand2_2)
         2    0.009    0.274    0.235    8.595 ^ _51590_/Y (sg13g2_a221oi_1)
         1    0.005    0.111    0.162    8.757 v remap10386/Y (sg13g2_nand2_1)
         1    0.003    0.073    0.175    8.932 v _51594_/Y (sg13g2_xnor2_1)
                       0.073    0.000    8.932 v u_event.fifo_count[4]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                                         8.932   data arrival time
    
                                8.333    8.333   clock clk (rise edge)
                                2.215   10.548   clock network delay (propagated)
                               -0.250   10.298   clock uncertainty
                                0.000   10.298   clock reconvergence pessimism
                                        10.298 ^ u_event.fifo_count[4]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                               -0.302    9.996   library setup time
                                         9.996   data required time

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
     - slow
     - fast
   * - ``u_mem_base``
     - 1.546
     - 0.643
   * - ``u_mem_hmean0``
     - 1.539
     - 0.631
   * - ``u_mem_hmean1``
     - 1.541
     - 0.633
   * - ``u_mem_hvar0``
     - 1.545
     - 0.633
   * - ``u_mem_hvar1``
     - 1.540
     - 0.632
   * - ``u_mem_peak``
     - 1.545
     - 0.633

Every lead lies inside the window at both corners.

Not run
-------

Routing, the sign-off and the hand-off views of the derivative are not part
of this record.
