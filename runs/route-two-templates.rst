Routed layout at two templates and the first whole sign-off
===========================================================

The two-template RTL of commit 234c906 was taken through every layout stage:
clock tree, global route, detailed route, fill, the ECO round and the GDS.
The whole flow, synthesis included, takes about two and a half minutes on 8
threads. The router left no violation and no antenna violation, and global
routing ended with no gcell edge over its physical capacity (9 edges over
the reduced capacity of the layer adjustments, each with free tracks).

Clock tree
----------

The register tree of ``clk`` drives 6,615 sinks through about 1,330 buffers,
at most 8 pins a net, with 152 ps of skew by the tree builder's estimate.
The memory clock pins hang on a branch of their own that starts at the
``clk`` pin. The stage measures the lead of that branch over the mean
register arrival, and adds delay cells ahead of it while the lead is more
than 0.1 ns over 1.0 ns. None were needed at two templates. After routing
and extraction the lead is 0.84 to 0.92 ns at the slow corner and about
0.33 ns at the fast one (``memories.rpt``)::

    memory                  lead_slow  lead_fast  hold_slow  hold_fast  buffered
    u_mem_base.u_macro          0.878      0.326      0.492      0.122        53
    u_mem_hvar1.u_macro         0.841      0.307      0.423      0.122        69

Where the lead falls short, hold repair has buffered the memory inputs
(``buffered``), 291 of them in all, and every memory input meets hold by at
least 0.11 ns.

Placement left many unit clock gates far from the registers that they
clock, up to 740 um for the slot gates of ``pt_hstats``, so the gated
branches ran across the die. The clock-tree stage now moves each gate to
the middle of its registers before the tree is built. The mean distance fell
from 150 um to 4 um (``gates.rpt``), and the clock tree's power with the
heads unloaded fell from 1.99 mW to 1.64 mW.

Sign-off
--------

The first whole run failed on these items:

- ``parasitics``, ``power`` and ``ir``: the port buffers were named after
  their ports, brackets included, and the timer could not match those names
  in the SPEF (376 nets without parasitics). They are now named without
  brackets.
- ``slack``: hold missed by 12 ps from ``scan_in[6]``, on one of the nets
  that had no parasitics. It met once they were read.
- ``structure``: ``evt_data[63]`` is constant, since the record kinds run
  from 1 to 5. It is listed under ``[[allow]]`` with that reason.
- ``gatesim``: the synthesized netlist failed ``test=resets`` from two
  random start states and from all ones, at cycle -1, on a stimulus word
  that the bench did not accept. The bench and the cases were being changed
  in the working copy during the run, and the item passed in every later
  run.

The second whole run gave SIGNOFF PASS and was recorded in
``runs/signoff.csv``. DRC ran without the kit's extra rules, as for a
release of a block over 10,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - first run
     - second run
     - gates moved
   * - cells, placed
     - 37,638
     - 37,638
     - 38,031
   * - utilization
     - 58.9%
     - 58.9%
     - 59.0%
   * - setup slack, slow
     - +1.113 ns
     - +1.113 ns
     - +0.961 ns
   * - hold slack, fast
     - -0.012 ns
     - +0.091 ns
     - +0.085 ns
   * - clock skew, clock-pin slew at typical
     - 0.297 ns, 123 ps
     - 0.297 ns, 123 ps
     - 0.268 ns, 134 ps
   * - DRC, LVS
     - clean
     - clean
     - clean
   * - power, touchdown search
     - not run
     - 11.58 mW
     - 11.26 mW
   * - verdict
     - FAIL
     - PASS
     - PASS

The third run, on the layout with the gates moved, also gave SIGNOFF PASS
and replaced the figures in ``runs/signoff.csv``. Its GDS was streamed again
afterwards by a tidied merge script from the same DEF, which a rebuild
reproduced byte for byte, and DRC and LVS passed again on it.

On that layout the project's own checks passed the scan flush through all
eight chains, the reset check on the RTL and the final netlist, and the
layout check. The power check failed both targets: track following was
60.3% of touchdown search (at most 55%) and heads unloaded 21.8% (at most
15%). With the heads
unloaded, 1.42 mW of the 2.29 mW is the ungated trunk of the clock tree,
which reaches 186 unit gates across the die, and 0.34 mW the gate cells
themselves, so the layout alone could not reach 15%. A trial with the tree
builder's non-default rules on every level of the trunk left that figure
where it was (1.646 mW), so it was not kept.

Unit gates ahead of their gates
-------------------------------

Commit 5aa6a60 put a clock gate ahead of each unit's own gates, so that the
trunk of the tree reaches a few unit gates instead of every gate. The same
flow took that RTL (commit 19b03b3) to GDS with no change of script or
setting. The clock tree's power with the heads unloaded fell from 1.64 mW
to 0.77 mW, and both power targets are met. The lead measured at the
clock-tree stage put two delay cells ahead of the memory branch, and after
extraction the memories lead the registers by 1.24 to 1.29 ns at the slow
corner, so only 45 memory inputs are driven through an added buffer. The
estimate at the clock-tree stage and the extracted lead differ by up to
0.25 ns either way between runs.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - gates moved (234c906)
     - unit gates (19b03b3)
   * - cells after synthesis, placed
     - 30,766, 38,031
     - 30,117, 37,105
   * - utilization
     - 59.0%
     - 58.8%
   * - setup slack, slow
     - +0.961 ns
     - +0.779 ns
   * - hold slack, fast
     - +0.085 ns
     - +0.089 ns
   * - clock skew, clock-pin slew at typical
     - 0.268 ns, 134 ps
     - 0.221 ns, 125 ps
   * - power, touchdown search (sign-off)
     - 11.26 mW
     - 10.00 mW
   * - track following, heads unloaded
     - 60.3%, 21.8%
     - 50.1%, 10.5%
   * - whole sign-off, own checks
     - PASS, power fails
     - PASS, all pass

This last run is the one recorded in ``runs/signoff.csv``.

Not run: the kit's extra DRC rules, its density rules (no metal fill is
drawn yet) and the stricter antenna deck. The hand-off views were written
but not read back by any tool.
