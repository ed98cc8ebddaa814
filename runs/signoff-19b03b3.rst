Whole sign-off of commit 19b03b3
================================

The RTL with unit clock gates (commit 19b03b3) was taken through every
layout stage with ``make signoff`` on 8 threads and then through the whole
sign-off, which was recorded in ``runs/signoff.csv``. Every check passed or
had nothing to judge (frozen, rebuilt, levels, faults and record, which
the recording run does not compare). The project's own checks passed on the
same layout. The excerpt below is taken from the run's report::

    signoff 1.6d: pregel_tad (block, ihp-sg13g2)
    PASS  lock         2 items
    PASS  design       14 items
    PASS  bench        15 items
    PASS  coverage     6 items
    PASS  mutants      2 items
    PASS  gatesim      22 items
    PASS  size         2 items
    PASS  equiv        6 items
    PASS  rtl          7 items
    PASS  structure    7 items
    PASS  crossings    7 items
    PASS  placement    3 items
    PASS  macros       11 items
    PASS  grid         7 items
    PASS  routing      6 items
    PASS  antenna      1 items
    PASS  power        4 items
    PASS  ir           2 items
    PASS  drc          3 items
    PASS  lvs          11 items
    PASS  corners      12 items
    PASS  parasitics   3 items
    PASS  slack        39 items
    PASS  clocks       16 items
    PASS  electrical   19 items
    PASS  sdc          21 items
    PASS  constrained  19 items
    PASS  exceptions   3 items
    PASS  goals        2 items
      setup/func/slow_1p08V_125C: 0.7785 ns (at least 0), u_hstats.step[0]$_DFFE_PP0P_/Q to u_hstats.difference[16]$_DFF_PP0
      hold/func/slow_1p08V_125C: 0.30317 ns (at least 0), reg_req to u_reg_cdc.request$_DFF_PP0_/D
      setup/func/typ_1p20V_25C: 2.1319 ns (at least 0), evt_ready to u_event.fifo_count[4]$_DFF_PP0_/D
      hold/func/typ_1p20V_25C: 0.18097 ns (at least 0), reg_req to u_reg_cdc.request$_DFF_PP0_/D
      setup/func/fast_1p32V_m40C: 2.6514 ns (at least 0), evt_ready to u_event.fifo_count[4]$_DFF_PP0_/D
      hold/func/fast_1p32V_m40C: 0.088895 ns (at least 0), g_harm_port[3].u_port.address[2]$_DFF_PP0_/Q to u_mem_hvar1.u_ma
    SIGNOFF PASS pregel_tad

Figures of the run:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - slow
     - typical
     - fast
   * - setup slack, func (ns)
     - +0.779
     - +2.132
     - +2.651
   * - hold slack, func (ns)
     - +0.303
     - +0.181
     - +0.089
   * - setup slack, shift (ns)
     - +2.569
     - +4.917
     - +6.232
   * - hold slack, shift (ns)
     - +0.303
     - +0.181
     - +0.089

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - total negative slack, every mode and corner
     - 0
   * - global-route overflow, router violations, DRC, antennas
     - 0, 0, 0, 0
   * - cells after synthesis, placed
     - 30,117, 37,105
   * - cell area, macro area, core area (um2)
     - 706,137, 830,232, 2,611,422
   * - utilization, starting and placed
     - 53.0%, 58.8%
   * - static IR drop
     - 0.045% (0.54 mV)
   * - power of the workload run, sign-off (cells and macros)
     - 10.00 mW, of which 0.95 mW macros
   * - power, standard cells: search, track, unloaded
     - 9.225, 4.622, 0.970 mW
   * - ratios: track following, heads unloaded
     - 50.1%, 10.5%
   * - coverage: lines, branches
     - 99.6%, 98.5%
   * - mutants: all, control
     - 29 of 30, 20 of 20


The worst setup path at the slow corner runs inside the statistics unit,
from its step counter to the difference register, with 0.779 ns to spare.
The worst hold, +0.089 ns at the fast corner, is an address input of a
harmonic memory, whose clock leads the registers by 1.24 to 1.29 ns after
extraction.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - own check
     - result
     - target
   * - scan shift through every chain
     - 933, 934 x 6 and 84 flops, intact
     - every chain
   * - four-state reset, RTL and netlist
     - no control output unknown
     - none
   * - start utilization
     - 53.0%
     - 53% +- 1
   * - TopMetal2 spacing, DEF and GDS
     - 33 shapes, none too close
     - 5 um
   * - track following, standard cells
     - 4.622 of 9.225 mW, 50.1%
     - at most 55%
   * - heads unloaded, standard cells
     - 0.970 of 9.225 mW, 10.5%
     - at most 15%

``make signoff`` from a clean clone of commit dfd37a1, which holds the same
RTL and the committed flow, rebuilt the level in about 2 minutes and gave
SIGNOFF PASS again in 10 minutes, with the ``record`` check passing (every
main figure within 2% of ``runs/signoff.csv``), and the own checks passed
with the same power figures. ``make handoff`` then wrote every view in
3 minutes.

The kit's extra DRC rules were then run alone on the same GDS, from a copy
of the configuration with ``extra_rules = true`` and ``--only drc``. They
passed in 25 minutes::

    PASS  drc          3 of 3 items passed, 1508 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

Not run: the density rules (no metal fill is drawn) and the stricter
antenna deck of the closing notes. The power ratios are
taken over the whole of each bench run, reset and configuration included.
