First routing: wire estimates and port buffers
==============================================

The new back-end stages (clock tree, global route, detailed route, fill and
the ECO round) were first run on a frozen copy of the RTL at commit 35de30b,
which still has four templates, while the template count was being changed.
The flow scripts were not committed yet. Every run below routed with no
router violation and no antenna violation, so the runs differ in timing and
limits alone.

Wire estimates
--------------

The first routed layout met setup and hold once the extracted parasitics
were read back for each corner, but extraction broke the slew limit of
2.51 ns on a dozen nets that the global-route repairs had judged clean::

    _32615_/A                               2.51    3.11   -0.61 (VIOLATED)
    u_regs.mem_rdata[59]$_DFF_PP0_/D        2.51    2.88   -0.38 (VIOLATED)

The global-route estimates used the platform's fixed resistance and
capacitance per layer. On the same route the extraction rules give about
40% more capacitance (0.14 pF against 0.23 pF on the net of ``_32612_``), so
the repairs saw slews well under the limit. The back-end stages now take
their estimates from the extraction rules, keep 15% of the slew and
capacitance limits in hand, and set the via resistance back to the
technology LEF's values before they estimate or extract.

Most of the remaining nets run from the statistics channel to the memory
window in ``pt_regs``. Their pins are less than 300 um apart across
``u_mem_hvar0`` or ``u_mem_hvar1``, but the route goes round the macro's
east end and is about 1.2 mm long. Setup repair then took out some of the
buffers that the limit repair had added, so each global-route round now
repairs the limits again after timing, and the ECO round repairs what the
extracted layout still breaks.

Global routing takes 0.5 of the capacity of Metal2, 0.4 of Metal3 and 0.15
of each layer above. With 0.65 and 0.5 on the two lower layers, the first
route left 126 tracks over the reduced capacity on 114 gcell edges, most of
them along the east end of ``u_mem_hvar1`` where the statistics channel
opens to the core. With 0.5 and 0.4 that fell to 12 edges, each with free
tracks, and detailed routing took seconds in either case.

Port buffers
------------

The sign-off timing groups on the routed layout (``--only
slack,electrical,clocks``) passed slack and clocks and failed one item::

    fail port_buffers: 76 ports meet logic with no buffer or pad between:
      evt_data[0], evt_data[10], ... and 71 more

These were the event outputs, ``evt_valid``, ``evt_ready`` and the heater
code. The clock-tree stage now puts a buffer alone on the net of every port
but the two clock ports before the tree is built, and marks it so that
repairs keep it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - platform wire values
     - extraction rules
     - rules, after the ECO
   * - cells
     - 44,735
     - 44,057
     - 42,997
   * - placed utilization
     - 59.4%
     - 59.1%
     - 58.9%
   * - setup WNS, slow, extracted
     - +0.279 ns
     - +0.103 ns
     - +0.964 ns (sign-off)
   * - hold WNS, fast, extracted
     - +0.003 ns
     - +0.075 ns
     - +0.098 ns (sign-off)
   * - pins over the slew limit
     - 12
     - 2
     - 0
   * - router violations
     - 0
     - 0
     - 0

The first two columns are the flow's own extraction after detailed routing,
before the ECO round. The cell counts of the last column come from a later
synthesis with the kit's own memory Liberty, which states the read-data
load limit in pF, so they are not comparable with the first two.

Not checked on these layouts: DRC, LVS, power and IR drop, equivalence and
the whole sign-off. They were run on the two-template layout.
