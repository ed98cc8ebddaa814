Power by mode and the scan-shift IR drop
========================================

Pregel-TAD draws its power on the 120 MHz ``clk`` in functional mode and on
both clocks at 25 MHz while the scan chains shift. ``make power-check`` now
reports both modes on the final netlist with the typical corner's extracted
parasitics (``eco/typ.spef``), cells and memories apart, and holds the
static IR drop of the shift to the locked limit. All figures below come from
``make`` on the layout of commit bae22f2 (the same layout as the flow of
2258330 gives), unless the row says otherwise.

Corner and activity
-------------------

Every figure is taken at the typical corner, with the libraries
``sg13g2_stdcell_typ_1p20V_25C``,
``RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C`` and
``RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C``. The activity comes from
these simulations of the final netlist:

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 26

   * - run
     - bench and plusargs
     - window
     - constraints
   * - workload
     - ``tb/pregel_tad_tb.sv +test=workload``
     - 500.204 us
     - ``constraints/func.sdc``
   * - track
     - ``tb/pregel_tad_tb.sv +test=track``
     - 166.668 us
     - ``constraints/func.sdc``
   * - unloaded
     - ``tb/pregel_tad_tb.sv +test=unloaded``
     - 83.338 us
     - ``constraints/func.sdc``
   * - strobing
     - ``tb/pregel_tad_tb.sv +test=../power/strobing``
     - 83.338 us
     - ``constraints/func.sdc``
   * - shift
     - ``tests/scan/scan_tb.sv +period_ns=40.0 +window_shifts=934``
       ``+length0=933`` ... ``+length6=934 +length7=84``
     - 37.360 us, 37,360 to 74,720 ns
     - ``constraints/shift.sdc``

The functional runs take the activity over the whole bench run, reset and
configuration included. The shift run pulses ``clk`` and
``reg_clk`` together at 40 ns with ``scan_en`` and ``scan_mode`` high. Its
window opens after 934 shifts, when the longest chain holds the pattern, and
lasts one more chain load of 934 shifts. The bench ends the run at the
window's end, and the SAIF's duration is checked against the window that
the bench prints. 352 cell pins of 135,028 (the macros' read-data nets)
carry no simulated activity in any run.

Functional mode
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 12 12

   * - run
     - cells mW
     - macros mW
     - of search
     - target
   * - touchdown search
     - 9.072
     - 0.946
     - reference
     -
   * - track following
     - 4.456
     - 0.665
     - 49.1%
     - 55%
   * - heads unloaded
     - 0.861
     - 0.002
     - 9.5%
     - 15%
   * - strobing, ``proc_en`` low
     - 0.937
     - 0.002
     - 10.3%
     - none

By module, in mW (search / track / unloaded / strobing): ``u_hdemod``
3.827 / 0.049 / 0.003 / 0.003, ``u_mf_bank`` 1.895 / 1.852 / 0.002 /
0.002, clock tree 1.801 / 1.248 / 0.673 / 0.677, ``u_baseline`` 0.767 /
0.742 / 0.003 / 0.016, ``u_hstats`` 0.194 / 0.003 / 0.003 / 0.003,
``u_afe_capture`` 0.135 / 0.131 / 0.046 / 0.102, ``u_asperity`` 0.113 /
0.110 / 0.034 / 0.034, ``u_wedge_ctrl`` 0.100 / 0.094 / 0.018 / 0.021,
``u_event`` 0.094 / 0.091 / 0.003 / 0.004, and every other unit below 0.04.
The six memories draw 0.946 mW in search (``u_mem_base`` 0.181, the four
harmonic memories 0.165 to 0.166 each, ``u_mem_peak`` 0.103), 0.665 mW in
track following and 0.002 mW, their leakage, in both idle runs.

The heads-unloaded run resets both domains, writes the configuration of the
track run (``WEDGES`` 7, ``WEDGE_CFG`` with ``wedge_log2`` 4, ``MF_SHIFT``
0x3333, ``EXC_CFG`` 0xF0 and both templates) and ``CONTROL`` = 0x3D, so
``proc_en`` and the four record enables are set and ``hdemod_en`` is clear.
It then drives no sample, no wedge strobe and no track change, keeps
``evt_ready`` high, and reads ``ID``, ``CONTROL``, ``STATUS``, ``LOST`` and
``ERRORS`` 1,500 cycles apart until its end at cycle 10,000. The 9.5% thus
holds for a quiet front end with processing enabled.

The strobing run (``model/gen_power_cases.py``, ``tests/power/strobing``)
keeps that configuration, the reads and the length, but writes
``CONTROL`` = 0x3C, so ``proc_en`` is low. From the end of the
configuration to cycle 9,700 both streams arrive every 8 cycles and a wedge
strobe every 128 cycles over 8 wedges. The bench reads
``tests/cases/NAME.stim``, so ``+test=../power/strobing`` reaches
``tests/power/`` without a copy in ``tests/cases`` or in the bench list of
``design.json``. The block then draws 0.937 mW, 0.076 mW more than with the
heads unloaded. The pin registers of ``u_afe_capture`` take 0.056 mW of it
and ``u_baseline`` 0.013 mW.

Scan shift
----------

.. code-block:: text

   run                     cells mW  macros mW   ratio  target  activity
   scan shift                20.927      4.938                  134676 of 135028 pins

By module (mW): ``u_wedge_ctrl`` 3.195, clock tree 2.967, ``u_hdemod``
2.622, ``u_event`` 2.608, ``u_baseline`` 2.290, ``u_hstats`` 1.798,
``u_regs`` 1.790, ``u_mf_bank`` 0.991, ``u_asperity`` 0.505, ``u_reg_cdc``
0.459, every other unit below 0.3. The memories draw 4.938 mW
(``u_mem_base`` 0.946, harmonic memories 0.867 to 0.908, ``u_mem_peak``
0.439). Their enables come from scan flops, so each memory is accessed on
about half of the shift cycles (``A_MEN`` high 52% of the window in
``u_mem_base``).

The static IR drop is solved by OpenROAD's ``analyze_power_grid`` on the
final DEF with the same Liberty, SPEF, constraints and activity, and the
solver takes the per-instance power from that activity. The block's supply
pins are its TopMetal2 straps (16 for VDD, 17 for VSS), and the solver feeds a net over
every pin shape, so the straps are sources over their whole length, as in
the sign-off's IR run. The limit is read from
``signoff/pregel_tad.limits.toml``.

.. code-block:: text

   static IR drop, limit 2.5% of the supply (signoff/pregel_tad.limits.toml)
   rail    supply V  power mW  worst mV     drop  pins    worst pin
   VDD        1.200      25.9     0.250  0.0208%  114973  FILLER_264_2019 (979.6800, 1013.0400) Metal1
   VSS        1.200      25.9     0.227  0.0189%  114967  FILLER_103_577 (288.9600, 404.4600) Metal1

   PASS  static IR drop of every rail at most 2.5%

The shift draws 2.5 times the search power but less drop, because it is
spread over every flop. As a check of the feed, the same analysis with the
workload activity on the layout of 19b03b3 gave 0.548 mV on VDD at
10.2 mW, with its worst pin near (614, 597) um, and the sign-off's own IR
run on that layout gave 0.541 mV at 10.0 mW at the same place.

Before and after the flow changes
---------------------------------

The first row is the layout of 19b03b3. The second has the routed stages
extracted as the sign-off extracts them, the port diodes, and the clock
ports' diodes placed after the trees.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - layout
     - search mW
     - track
     - unloaded
     - strobing
     - shift, cells + macros mW
     - VDD / VSS drop
   * - 19b03b3
     - 9.226
     - 4.622, 50.1%
     - 0.970, 10.5%
     - 1.047, 11.4%
     - 20.763 + 4.938
     - 0.0204% / 0.0206%
   * - bae22f2
     - 9.072
     - 4.456, 49.1%
     - 0.861, 9.5%
     - 0.937, 10.3%
     - 20.927 + 4.938
     - 0.0208% / 0.0189%

The first row reproduces the recorded 9.225 / 4.622 / 0.970 mW within 1 uW. The clock
tree in the split by module also takes the memory clock's delay cells now,
and antenna diodes no longer count as loads, so a diode on a clock net no
longer moves a clock buffer into a unit. The totals are unchanged by this.

Checks that fail
----------------

The check was seen to fail on purpose with a limit given on the command
line:

.. code-block:: text

   $ make power-shift IR_LIMIT_PCT=0.001
   static IR drop, limit 0.001% of the supply (given)
   rail    supply V  power mW  worst mV     drop  pins    worst pin
   VDD        1.200      25.9     0.250  0.0208%  114973  FILLER_264_2019 (979.6800, 1013.0400) Metal1  FAIL
   VSS        1.200      25.9     0.227  0.0189%  114967  FILLER_103_577 (288.9600, 404.4600) Metal1  FAIL

   FAIL  static IR drop of every rail at most 0.001%
   make: *** [scripts/checks.mk:118: power-shift] Error 1

It also stopped with a message
and a non-zero exit on a truncated voltage file (``VDD.voltage.csv gives
59999 pins, the net has 114973``), on a line cut inside a field, on a missing
voltage file, on a limits file without ``ir_drop_pct``, on a DEF cut short
(``ODB-0421``, make error 2) and on a missing SPEF (``none.spef is
missing``).

Commands
--------

``make`` builds every report (``power-check``), and ``make signoff`` runs it
among the own checks. The strobing case is written by
``python3 model/gen_power_cases.py``. The reports are
``checks/power/func.rpt``, ``checks/shift/power.rpt`` and
``checks/shift/ir.rpt``, with the analysis' own reports beside them.

Not run
-------

The IR drop was solved at the typical corner only and statically, without
electromigration or a dynamic drop at the shift edges, and fed over every
TopMetal2 strap rather than from the die's bumps. Power was not taken at
the slow or fast corner. The memories' read-data nets have no simulated
activity.
