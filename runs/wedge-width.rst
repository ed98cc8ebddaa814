Wedge width and the released netlists
=====================================

The wedge index width became ``WEDGE_BITS`` in the configuration packages
(9 in ``pt_config`` and ``pt_config_t4``, 10 in ``pt_config_w1024``) at
commit 5630ab5, with every index, count, memory address and history-valid
vector sized from it. The released layouts rest on release 1.5's netlists,
so the change had to leave each 9-bit level's synthesis exactly as it was.

Netlists of the 9-bit levels
----------------------------

``runs/reference-1.5/netlists.sha256`` holds the sha256 of each level's
synthesized netlist from a clean clone of 335eed8 (``make synth`` at each
level, ``make reference-1.5-netlists``). Every synthesis of a 9-bit level
now compares its netlist with that table and fails on any difference, in
the flow, in CI and in ``make signoff``. The synthesis of 5630ab5 gave:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - level
     - sha256
     - result
   * - ``pregel_tad``
     - 68a11059...
     - ``NETLIST EQUAL``
   * - ``pregel_tad_140``
     - 285fb2d9...
     - ``NETLIST EQUAL``
   * - ``pregel_tad_t4``
     - 76499f70...
     - ``NETLIST EQUAL``
   * - ``pregel_tad_compact``
     - 68a11059...
     - ``NETLIST EQUAL``

Two forms of the RTL changed the bytes while it was written, and were
replaced: a case item of ``TD_WINDOW`` that reads zero at 9 bits, which
added a cell and renumbered the synthesis's net names, and a deliberate
functional change (``>=`` for ``>`` in ``pt_touchdown``), which was the
comparison seen to fail. The memory wrappers of one word width share a
module name (``pt_sram_x64``, ``pt_sram_x32``), and each level's design
file lists the files of its depth. The flattened netlist carries no module
name, so the rename left the bytes unchanged. A wrapper whose depth does
not match ``WEDGE_BITS`` stops elaboration with an error in synthesis and
in the simulator.

Release 1.6's patched synthesis
-------------------------------

``runs/reference-1.6/netlists.sha256`` holds the sha256 of the patched
RTL's synthesis at each level from a clean clone of 013c85f (``make
build/LEVEL/eco2/synth/pregel_tad.v``), the equivalence reference of each
``eco2`` sign-off. That synthesis is now held to it as well. At the head,
with the refreshed patch, ``pregel_tad``'s comes out equal (4aca30fb...).

The derivative's copy at 9 bits
-------------------------------

``make w1024-copy-equivalence`` builds the derivative's copy (the head's
RTL with release 1.6's patch) with ``pregel_tad``'s package and 512-word
wrappers and proves it equivalent with the equivalence checker to release
1.6's patched synthesis at ``pregel_tad``, after holding that netlist to
its sha256. Result: ``EQUIVALENT``. With ``pregel_tad_t4``'s package in
its place the same target fails.

Layouts of the released levels
------------------------------

All four levels were rebuilt from a clean clone of commit eafed11 (``make
eco2`` at each level, then ``make compare-layout-1.5`` and ``make
compare-layout-1.6``). Every netlist and patched netlist is its release's,
and every release 1.5 and release 1.6 DEF is equal by sha256 (run record
"First layout of the 1,024-wedge derivative", section "Released levels
rebuilt").

Not done
--------

The 140 MHz, four-template and compact levels' patched syntheses were
compared at the rebuild only. No check of the wrapper selection beyond the
elaboration error was written.
