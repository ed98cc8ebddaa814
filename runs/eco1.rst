ECO eco1: memories held off in scan shift
=========================================

In release 1.0 every memory's enable came from scan flops during scan
shift, so each memory was accessed on about half of the shift cycles and
took random writes while the chains shifted (``A_MEN`` high 52% of the
shift window in ``u_mem_base``, 4.938 mW in the SRAMs). The change holds
each memory's enable low while ``scan_en`` is high. With ``scan_en`` low the
function is unchanged.

The change was made as an ECO on the routed database of release 1.0 (the
ECO stage of the layout of commit bae22f2, as ``make`` rebuilds it), with
``rtl/``, the flow's scripts and its settings left at release 1.0.
``eco/eco1.patch`` changes the two memory wrappers
(``A_MEN = enable & ~scan_en``). ``make eco1`` applies it to a copy of the
RTL in ``build/pregel_tad/eco1/rtl/``, writes a design description of the
copy, synthesizes the copy as the reference for equivalence (30,108 cells)
and runs ``eco/eco1.tcl`` on the release database. The figures below come
from the eco1 layout of commit 82c0b91, the same as that of the later
commits.

The ECO stage
-------------

Every placed cell is locked before the edit. For each memory the script
puts one ``sg13g2_nor2b_1`` (Y = B_N and not A) on the enable, in the
nearest free span of fill, with the enable on B_N and ``scan_en`` on A.
Where a buffer drives only the enable pin, the gate goes on the buffer's
input instead, so that the buffer's route stays as it is. ``u_mem_hvar1``'s
enable is driven that way by a buffer 218 um below its pin, whose route
crosses the memory on TopMetal1. ``scan_en`` is taken from the nearest net
of its buffer tree that drives fewer than eight loads and whose route stays
below Metal5. The nets whose pins changed lose their wires and are routed
again on Metal2 to Metal4 only, by an incremental global route and the
detailed router. The gaps in the fill are filled again.

.. code-block:: text

   eco1: sg13g2_nor2b_1 u_mem_base.eco1_enable_gate at (1585.92 223.02) um, 25.2 um from u_mem_base.u_macro/A_MEN
   eco1: sg13g2_nor2b_1 u_mem_hmean0.eco1_enable_gate at (397.92 1107.54) um, 32.4 um from u_mem_hmean0.u_macro/A_MEN
   eco1: sg13g2_nor2b_1 u_mem_hmean1.eco1_enable_gate at (1213.92 1111.32) um, 32.8 um from u_mem_hmean1.u_macro/A_MEN
   eco1: sg13g2_nor2b_1 u_mem_hvar0.eco1_enable_gate at (389.28 986.58) um, 27.1 um from u_mem_hvar0.u_macro/A_MEN
   eco1: sg13g2_nor2b_1 u_mem_hvar1.eco1_enable_gate at (1215.84 748.44) um, 4.3 um from load_slew10361/A
   eco1: sg13g2_nor2b_1 u_mem_peak.eco1_enable_gate at (223.68 230.58) um, 8.6 um from rebuffer2308/A
   eco1: 6 cells added, 10 fill cells removed
   eco1: 18 nets to route

The first trial rerouted the touched nets on every layer and took
``scan_en`` from the nearest tree net whatever its layers. The sign-off's
frozen check then failed on TopMetal1 with four changed vias over
``u_mem_hvar1``: the rerouted enable net and three neighbours. Putting the
gate ahead of ``u_mem_hvar1``'s buffer left that net alone, but the chosen
``scan_en`` net reached TopMetal1 and eight nets changed there. With the
layer bound and the choice of ``scan_en`` nets above, no wire changed on
TopMetal1 or TopMetal2. The detailed route took under a second.

Frozen check and goals
----------------------

``signoff/pregel_tad_eco1.toml`` (name ``pregel_tad-eco1``) includes the
same locked limits and freezes against the release database its ports,
pins, pin order, outline, clock tree, placement and the wires on TopMetal1
and TopMetal2. Nothing is listed under ``except``. Metal5 is not frozen,
because the five enable nets that crossed it are now routed below it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - goal
     - measured
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_added``
     - at most 24
     - 6
   * - ``cells_removed``
     - recorded
     - 0
   * - ``nets_rerouted``
     - recorded
     - 19

The 19 nets are the 12 touched nets that existed before (six enables, six
``scan_en`` tree nets), one neighbour moved on Metal2 (``net2269``) and the
six new gate outputs. The ten fill cells taken out do not count as removed
cells.

Timing
------

The sign-off's slack on the eco1 layout equals release 1.0's: setup +0.595
(slow), +2.022 (typ), +2.577 ns (fast) in the functional mode and +2.569,
+4.902 and +6.210 ns in shift; hold +0.310, +0.183 and +0.101 ns in both
modes. In the
shift mode the new gates hold ``A_MEN`` at 0 by case analysis, so no path
ends at the memories' inputs there. The timed endpoints fall from 33,966 to
33,542 for that reason.

Setup and hold at each memory's ``A_MEN`` in the functional mode, on each
layout's own extraction, before and after (``make eco1-enables``, reports
in ``build/pregel_tad/eco1/enables/``), in ns:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - memory
     - slow setup
     - slow hold
     - typ setup
     - typ hold
     - fast setup
     - fast hold
   * - ``u_mem_base``
     - 5.525 / 5.454
     - 1.322 / 1.368
     - 6.520 / 6.477
     - 0.761 / 0.790
     - 7.082 / 7.060
     - 0.438 / 0.453
   * - ``u_mem_hmean0``
     - 5.384 / 5.294
     - 1.473 / 1.520
     - 6.434 / 6.388
     - 0.847 / 0.880
     - 7.031 / 7.005
     - 0.493 / 0.511
   * - ``u_mem_hmean1``
     - 5.363 / 5.266
     - 1.486 / 1.565
     - 6.421 / 6.360
     - 0.856 / 0.908
     - 7.021 / 6.982
     - 0.490 / 0.531
   * - ``u_mem_hvar0``
     - 5.397 / 5.332
     - 1.462 / 1.501
     - 6.444 / 6.404
     - 0.839 / 0.867
     - 7.039 / 7.014
     - 0.486 / 0.502
   * - ``u_mem_hvar1``
     - 5.084 / 4.975
     - 1.724 / 1.815
     - 6.234 / 6.171
     - 1.020 / 1.077
     - 6.888 / 6.846
     - 0.611 / 0.650
   * - ``u_mem_peak``
     - 5.065 / 5.011
     - 1.746 / 1.793
     - 6.250 / 6.211
     - 1.006 / 1.041
     - 6.911 / 6.882
     - 0.596 / 0.621

The gate costs 39 to 109 ps of setup and adds 15 to 91 ps of hold. The
memory clock lead is unchanged: 1.469 to 1.566 ns at the slow corner and
0.540 to 0.593 ns at the fast one, inside the windows of 0.95 to 4.15 ns
and 0.41 to 2.10 ns, and the ECO stage's reports fail outside them.

Sign-off
--------

The whole sign-off of ``pregel_tad-eco1``, recorded with ``--record``::

    PASS  equiv        6 of 6 items passed, 132 s
    PASS  frozen       8 of 8 items passed, 194 s
    PASS  routing      6 of 6 items passed, 413 s
    PASS  ir           2 of 2 items passed, 451 s
    PASS  lvs          11 of 11 items passed, 601 s
    PASS  drc          3 of 3 items passed, 624 s
    PASS  goals        5 of 5 items passed, 0 s
            note: cells_removed = 0, with no bound
            note: nets_rerouted = 19, with no bound
    SIGNOFF PASS pregel_tad-eco1: 30 passed; not applicable: rebuilt, levels, faults, record

DRC, the router's checker, the antenna check and LVS are clean. The
static IR drop at the workload's power is 0.042% as before. Equivalence
compares the final netlist with the patched RTL's synthesis, with
``scan_en`` and ``scan_mode`` held at 0. The mutant draw on the patched RTL
set aside 2 and 94 mutants that show only in scan mode or on a memory's idle
pins, and caught 30 of 30 and 20 of 20.

Scan shift
----------

The scan bench, run with ``+memories_off``, counts the shift cycles in
which a memory's ``A_MEN`` is high or unknown at its clock edge. On the
release 1.0 netlist it failed every memory::

    SCAN MEMORY u_mem_base.u_macro: 3992 shift cycles, enabled in 1514, unknown in 916
    SCAN MEMORY u_mem_hmean0.u_macro: 3992 shift cycles, enabled in 1618, unknown in 752
    SCAN MEMORY u_mem_hmean1.u_macro: 3992 shift cycles, enabled in 1714, unknown in 565
    SCAN MEMORY u_mem_hvar0.u_macro: 3992 shift cycles, enabled in 1943, unknown in 109
    SCAN MEMORY u_mem_hvar1.u_macro: 3992 shift cycles, enabled in 1554, unknown in 747
    SCAN MEMORY u_mem_peak.u_macro: 3992 shift cycles, enabled in 1625, unknown in 676
    SCAN FAIL: 0 chain checks and 6 memory checks failed

On the eco1 netlist every memory shows 0 enabled and 0 unknown cycles of
3,992, and all eight chains flush (``SCAN PASS``).

Shift power at 25 MHz over one chain load, typical corner, before and after
(``checks/shift/power.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - memory
     - release 1.0, mW
     - eco1, mW
   * - ``u_mem_base``
     - 0.946
     - 0.153
   * - ``u_mem_hmean0``
     - 0.908
     - 0.154
   * - ``u_mem_hmean1``
     - 0.903
     - 0.153
   * - ``u_mem_hvar0``
     - 0.874
     - 0.153
   * - ``u_mem_hvar1``
     - 0.867
     - 0.152
   * - ``u_mem_peak``
     - 0.439
     - 0.043
   * - all six
     - 4.938
     - 0.807

What remains is the memories' clock pins, which still toggle, and their
leakage. The standard cells draw 20.926 mW against 20.927 mW, and the
static IR drop of scan shift stays at 0.020%. The functional power runs on
the eco1 netlist give the release figures (9.072, 4.456 and 0.861 mW).

Views
-----

``make handoff-eco1`` writes the views of the eco1 layout into
``build/pregel_tad/eco1/handoff/``, with Liberty of the shift mode at the
three corners beside the functional views. Every view was read back and
compared with flat timing of its mode and corner by port group: the largest
difference is 9.6 ps in both modes (``scan_out[6]``, clock to output at the
slow corner). The abstract's pins and the pin order equal release 1.0's::

    LEF pins: 214 in build/pregel_tad/handoff/pregel_tad.lef, 214 in build/pregel_tad/eco1/handoff/pregel_tad.lef, 214 equal
    pin order: 212 rows in build/pregel_tad/handoff/pregel_tad_pins.csv, 212 in build/pregel_tad/eco1/handoff/pregel_tad_pins.csv, 0 differ
    PINS EQUAL

That comparison failed on an abstract whose input pins' diffusion area was
raised from 2.0 to 2.1 um2 (96 pins differ).

Decks beside the sign-off
-------------------------

On the eco1 GDS of the same layout, the kit's extra DRC rules, run alone
from a copy of the configuration with ``extra_rules = true`` and
``--only drc``, passed in 24 minutes::

    PASS  drc          3 of 3 items passed, 1442 s
            note: density was not checked

The kit's antenna deck in its stricter form (``make antenna-analysis`` with
``ANTENNA_GDS`` set to the eco1 GDS) found 0 markers in 31 rules, in
11 minutes.

Not checked
-----------

The six gates are too small to show in the layout picture, so none was
drawn for the ECO. The density rules were not run, since the block draws no
metal fill.
