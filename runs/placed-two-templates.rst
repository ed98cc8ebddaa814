First placement at two templates
================================

The CI flow was run from a clean clone of commit 4feaf9e with an empty
HOME: synthesis, floorplan, scan swap, power grid, global placement with
chain stitching, and detailed placement, then the equivalence check, the
early sign-off on the placed DEF and the floorplan check. It took 1 min 33 s
and every step passed.

Synthesis gave 30,772 cells and 6,699 registers, 0.564 mm2 of cells. At
53.0% starting utilization the core is 1,986.72 x 1,323.00 um, so the
outline follows from the measured area, not the planned estimate of 1,982 x
1,321 um. After the scan swap, stitching and placement repair the block
has 36,080 cells at 58.1% (DR-14 expected about 57%).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - four templates (387718a)
     - two templates (4feaf9e)
   * - cells after synthesis
     - 36,036
     - 30,772
   * - cells placed
     - 42,034
     - 36,080
   * - placed utilization
     - 58.4%
     - 58.1%
   * - setup WNS, slow corner
     - +0.555 ns
     - +0.430 ns
   * - hold WNS, before the tree
     - -0.539 ns
     - -0.519 ns

The setup figures rest on ideal clocks and placement parasitics, so they are
estimates. The worst setup paths at this stage are recovery checks from
``scan_mode`` through the reset-bypass multiplexers (0.88 ns of slack) and
the demodulator's phase products. Hold is negative only because there is
no clock tree yet.

The scan chains are 945 flops each for chains 0 to 6 in ``clk`` and 84 for
chain 7 in ``reg_clk``. The placed netlist was proved equal to the RTL with
``scan_en`` held at 0.

Not run at this stage: clock tree, routing, extraction and power.
