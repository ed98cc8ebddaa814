Integration notes
=================

Pregel-TAD is delivered as one hard block, ``pregel_tad``, for the
head-interface die. These notes give what the chip integrator needs beyond
the interface manual: the views, the clocks and their budgets, power, and
the rules for placing the block.

Views
-----

``make handoff`` builds the views into ``build/pregel_tad/handoff/`` from
the final database of the ECO stage, and ``make own-checks`` writes the
power reports into ``build/pregel_tad/checks/power/``:

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - view
     - content
   * - ``eco/pregel_tad.gds``
     - layout, cells and macros merged
   * - ``handoff/pregel_tad.lef``
     - abstract with pins, obstructions and the keep-out
   * - ``handoff/pregel_tad_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C, each
       written in a session of its own
   * - ``handoff/pregel_tad.v``
     - final netlist
   * - ``handoff/slow.spef``, ``typ.spef``, ``fast.spef``
     - extracted parasitics by corner
   * - ``handoff/pregel_tad_func.sdc``, ``pregel_tad_shift.sdc``
     - constraints by mode
   * - ``handoff/pregel_tad_pins.csv``
     - the pin order that the flow wrote, by edge
   * - ``checks/power/workload.rpt``, ``track.rpt``, ``unloaded.rpt``
     - power of each workload, standard cells only, at the typical corner

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - interface
     - budget
     - note
   * - ``clk``
     - 8.333 ns
     - enters on the south edge; the block's tree starts at the pin
   * - ``reg_clk``
     - 25 ns
     - asynchronous to ``clk``
   * - front-end samples in
     - 3.3 ns
     - from the mean clock arrival at the port registers
   * - heater code out
     - 3.75 ns
     -
   * - servo and event ports
     - 4.5 ns
     - ``evt_ready`` is not registered and has about 3.3 ns inside
   * - register port
     - 12 ns
     - on ``reg_clk``

Scan shift runs at 25 MHz on both clock ports with ``scan_en`` and
``scan_mode`` high. There are eight chains, ``scan_in[7:0]`` to
``scan_out[7:0]``; chain 7 holds the ``reg_clk`` domain.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, whose pins are the
TopMetal2 straps. The die grid must connect to every strap. TopMetal2 is
reserved for die power above the block.

Placement rules
---------------

The northeast corner of 250 x 250 um holds no cells and no routing on
Metal1 to Metal3, for the ESD clamps of the heater-supply pads. The
front-end and heater pins face the preamplifier on the south edge, and the
servo, event, register and scan pins face the servo logic on the west edge.
