Release 1.8: wedge-controller rules and five new layouts
========================================================

Two rules of ``pt_wedge_ctrl`` were wrong at every level. With
``learn_revs`` = 15 neither group ever armed: the tick count behind
``STATUS`` [5:2] and [9:6] stops at 15, and arming compared that count
above ``learn_revs``, so no asperity, excursion or contact was flagged and
a started search waited for ever. A ``servo_track_change`` pulse held for
k cycles cleared both groups k times, because the clears came from the pin
register itself, so a waiting or dwelling search sent k restart records
and a long pulse filled the general FIFO.

The mend, in the RTL of every level and in the reference model:

- Each group has a flag that keeps a sixteenth tick since its clear, and a
  group is armed when the flag is set or its count exceeds ``learn_revs``.
  ``STATUS`` still shows the count saturated at 15.
- The clear of a track change is the pin register high while the last
  capture was low (``track_change_last``), so a pulse clears once, at the
  first edge that captures it high.

The change of release 1.6 (the ``LOST`` clear at the write's edge), which
was a patch applied to a copy, is now part of the RTL, model, counter bench
and documents, so every level builds from ``rtl/``. A metal-only change
cannot add the three flops of the mend, so all five levels were laid out
again from synthesis with the stage scripts of release 1.7 and the ECO
stage's new repeater rule (below). The ECO of release 1.6 (``eco/``), its
sign-off configurations and ``make lost-rule-check`` stay in the tree and
run at commit 6c2e5cd.

Cases and tests
---------------

With the mended model every committed case set is generated again byte
for byte (``make cases-check``: ``cases`` 58 s, ``cases_140`` 57 s,
``cases_t4`` 81 s, ``cases_w1024`` 104 s), as are the ``LOST`` clear sets
and the history-word sweep. The locked ``clears`` cases hold pulses of 2
and 3 cycles, whose later cycles change no read or record there.

The wedge-rule sets (``tests/wedge_rules``, ``_140``, ``_t4`` and
``_w1024``, from ``model/gen_wedge_rules.py``) hold two cases a level:

- ``learn15`` (11,977 cycles, 12,553 with four templates): ``WEDGES`` = 1,
  ``learn_revs`` = 15 and a started search, 40 revolutions of 80-cycle
  wedges; ``STATUS`` and ``TD_STATUS`` read after the fifteenth and the
  sixteenth tick, asperity records and a contact after arming, then a
  track change inside a wedge and arming again at the sixteenth tick.
- ``track_hold`` (5,777 cycles): pulses of 1, 2, 3, 4 and 100 cycles and a
  pair one low cycle apart while the search waits, then pulses of 1, 2 and
  3 cycles with ``proc_en`` set, the 2-cycle pulse with a strobe in its
  first cycle.

The generator checks in the model that each case shows its rule, and that
model faults of the count stopping at 15, of a flag kept through a clear
and of a clear at every high cycle are each seen. On the RTL of 8e66ebf
both cases fail at both widths, each for its own fault:

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - level
     - case
     - first failing line on the RTL of 8e66ebf
   * - ``pregel_tad``
     - ``learn15``
     - ``BENCH FAIL cycle 3852: read of 011 gave 000803fc, expected
       000803ff`` (``STATUS``: counts at 15, neither group armed)
   * - ``pregel_tad``
     - ``track_hold``
     - ``BENCH FAIL cycle 1270: record 3 (400040000000012c) sent at cycle
       1270, expected at cycle 1471`` (a second restart record)
   * - ``pregel_tad_w1024``
     - ``learn15``
     - ``BENCH FAIL cycle 3915: read of 011 gave 001003fc, expected
       001003ff``
   * - ``pregel_tad_w1024``
     - ``track_hold``
     - ``BENCH FAIL cycle 1270: record 3 (800040000000012c) sent at cycle
       1270, expected at cycle 1471``

On the mended RTL both cases pass at all five levels in 0.5 to 1.3 s.
``make wedge-rules-faults`` undoes each mend in a copy of the level's RTL
by a one-line edit (the harmonic group's compare without its flag, and the
clear taken from the pin register alone), and each copy fails its case at
every level. Copies without the reader group's flag and with a flag that
survives a clear were run once by hand, and ``learn15`` failed on each.

First layouts
-------------

All five levels were laid out from the RTL of 2280b26 (flow at 8 threads,
three levels at a time) and signed off in both modes with the tests of
9860eeb. Every check passed at every level but ``record``, which holds the
main figures to ``runs/signoff.csv``, still release 1.5's and 1.7's:

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 36

   * - level
     - setup, slow
     - hold, fast
     - port skew
     - ``record`` items off
   * - ``pregel_tad``
     - +0.806 ns
     - +0.1000 ns
     - 0.239 ns
     - excepted endpoints 9,102 against 8,966, wire length
   * - ``pregel_tad_140``
     - +0.281 ns
     - +0.0183 ns
     - 0.281 ns
     - excepted endpoints
   * - ``pregel_tad_t4``
     - +0.599 ns
     - +0.0832 ns
     - 0.188 ns
     - excepted endpoints, setup slack, wire length
   * - ``pregel_tad_compact``
     - +0.820 ns
     - +0.0971 ns
     - 0.293 ns
     - excepted endpoints, setup slack, wire length
   * - ``pregel_tad_w1024``
     - +0.742 ns
     - +0.0851 ns
     - 0.455 ns
     - excepted endpoints 9,212 against 9,206

The 136 more excepted endpoints at the 9-bit levels are release 1.6's
``LOST`` clear path, which release 1.5's recorded figures did not have.
Two own checks failed:

- ``pregel_tad``, heads unloaded: ``FAIL heads unloaded, cells, 0.504 mW
  (at most 0.5 mW)``. The ungated ``clk`` trunk drew 0.300 mW against
  0.200 mW on release 1.7's layout, rebuilt from 6c2e5cd for the
  comparison: 46 buffers (31 ``sg13g2_buf_1``, two ``sg13g2_buf_16``)
  against 24, and 22 registers against 21. The new register was
  ``track_change_last``, beside ``track_change`` in the middle of the die,
  and the tree builder reached the trunk registers through chains of up to
  five single-fanout buffers.
- ``pregel_tad_w1024``, clock-pin slew: ``CLOCK SLEW FAIL typ func:
  153.19 ps at u_hstats.u_pipeline_gate.u_cell/CLK, over the 150.0 ps
  limit`` (206.0 ps slow). The gate stood 529 um south of the
  ``sg13g2_buf_16`` that drove it, so the ECO stage, which sizes clock
  buffers up, had nothing larger to give.

Two changes followed:

- 8c1f427 moves ``track_change_last`` behind the wedge controller's unit
  clock gate, whose enable now includes ``track_change !=
  track_change_last``, so the trunk keeps release 1.7's 21 registers.
- dea2d34 gives the ECO stage a repeater rule: a clock net whose driver is
  already the largest buffer and still leaves loads over 0.2 ns at the slow
  corner gets a repeater of that size halfway to those loads. Run again on
  the derivative's final database of the first layout, the stage placed 7
  repeaters, and the clock-pin slew came to 197.7 / 126.2 / 83.5 ps with
  setup +0.695 ns and hold +0.085 ns.

Second layouts
--------------

All five levels were laid out again from dea2d34 and signed off with
``signoff run --record``: ``SIGNOFF PASS`` with 29 passed at every level.
The recorded figures are in ``runs/signoff.csv`` (a58c7f2). The trunk at
``pregel_tad`` came to 22 buffers and 0.186 mW, and heads unloaded to
0.395 mW. The ECO stage placed 0, 3, 1 and 4 repeaters at ``pregel_tad``,
``pregel_tad_140``, ``pregel_tad_t4`` and the derivative. The own checks
passed at four levels. At the compact level two failed or missed:

- ``make read-wires``: ``READ WIRES LONGER than the reference (1 macros
  longer)``, ``u_mem_hvar0`` 48.5 um against release 1.4's 43.6 um. The
  one long wire was ``A_DOUT[41]`` to its capture flop, which the legalizer
  had pushed 19 um along the macro edge and a row out: the capture flops
  are 16.8 um wide and the read pins stand 11.2 um apart, so a row of them
  cannot sit beside every pin. 893fe2f places every other capture flop one
  row further out. Levels that keep the placer's positions give the same
  place database as before (``pregel_tad``'s, c9d6ca04, rebuilt equal).
- Touchdown search 8.570 mW against the level's bound of 8.556 mW. The
  compact level's trunk came to 39 buffers and 0.277 mW against 22 and
  0.186 mW at ``pregel_tad``, with branch buffers of the tree far from the
  21 trunk registers (one at the south edge for a cluster 470 um north of
  it). The power check holds the compact level to 9.072 mW, so it passes
  there, and the bound stands in ``signoff/pending``.

Third layout of the compact level
---------------------------------

The compact level was laid out again from 893fe2f; the other four levels'
databases did not change. ``signoff run --record`` gave ``SIGNOFF PASS``
with 29 passed (setup +0.490 ns, hold +0.0857 ns, port-register skew
0.210 ns), and every own check passed. The read wires:

::

    macro                  pins  mean_um longest_um   reference mean, longest
    u_mem_base.u_macro       64     30.1       34.6       31.8     38.9  ok
    u_mem_hmean0.u_macro     64     32.8       40.2       33.5     44.9  ok
    u_mem_hmean1.u_macro     64     32.9       38.9       34.9     43.3  ok
    u_mem_hvar0.u_macro      64     30.7       39.6       31.8     43.6  ok
    u_mem_hvar1.u_macro      64     31.0       49.1       33.6     53.4  ok
    u_mem_peak.u_macro       32     30.9       35.8       32.6     40.3  ok
    READ WIRES NO LONGER than the reference (0 macros longer)

Touchdown search came to 8.596 mW, 0.040 mW over the level's bound, with
a trunk of 34 buffers and 0.248 mW. Over the three compact layouts of this
release the search power was 8.498, 8.570 and 8.596 mW and the trunk 0.277
mW at the second, so the bound holds or fails with the tree builder's
branches. It stays in ``signoff/pending``. No change aimed at the trunk
was tried; the trunk registers themselves are release 1.7's.

Figures against release 1.7
---------------------------

The layouts of dea2d34 (893fe2f for the compact level). Sign-off figures
from ``runs/signoff.csv``; power from the own check, cells at the typical
corner.

.. list-table:: Figures in ns and mW
   :header-rows: 1
   :widths: 22 10 11 11 10 10 13 13

   * - level
     - cells
     - setup, slow
     - hold, fast
     - port skew
     - search
     - track following
     - heads unloaded
   * - ``pregel_tad`` 1.7
     - 30,497
     - +0.819
     - +0.0992
     - 0.352
     - 8.556
     - 3.950 (46.2%)
     - 0.398 (4.6%)
   * - ``pregel_tad`` 1.8
     - 30,574
     - +0.605
     - +0.0435
     - 0.336
     - 8.687
     - 4.033 (46.4%)
     - 0.395 (4.5%)
   * - ``pregel_tad_140`` 1.7
     - 30,841
     - +0.257
     - +0.1003
     - 0.355
     - 10.093
     - 4.669 (46.3%)
     - 0.441 (4.4%)
   * - ``pregel_tad_140`` 1.8
     - 30,992
     - +0.155
     - +0.0529
     - 0.388
     - 10.146
     - 4.749 (46.8%)
     - 0.466 (4.6%)
   * - ``pregel_tad_t4`` 1.7
     - 35,315
     - +0.411
     - +0.0967
     - 0.209
     - 10.119
     - 5.366 (53.0%)
     - 0.421 (4.2%)
   * - ``pregel_tad_t4`` 1.8
     - 35,286
     - +0.554
     - +0.0895
     - 0.259
     - 10.113
     - 5.342 (52.8%)
     - 0.427 (4.2%)
   * - ``pregel_tad_compact`` 1.7
     - 30,497
     - +0.568
     - +0.0597
     - 0.246
     - 8.547
     - 3.958 (46.3%)
     - 0.421 (4.9%)
   * - ``pregel_tad_compact`` 1.8
     - 30,574
     - +0.490
     - +0.0857
     - 0.210
     - 8.596
     - 4.017 (46.7%)
     - 0.462 (5.4%)
   * - ``pregel_tad_w1024`` 1.7
     - 34,187
     - +0.694
     - +0.0964
     - 0.485
     - 8.593
     - 3.946 (45.9%)
     - 0.362 (4.2%)
   * - ``pregel_tad_w1024`` 1.8
     - 34,238
     - +0.462
     - +0.0326
     - 0.287
     - 8.738
     - 4.013 (45.9%)
     - 0.414 (4.7%)

Clock-pin slew over every register, gate and memory, slow / typical /
fast: 198.71 / 123.00 / 77.47 ps (``pregel_tad``), 197.42 / 124.54 / 79.10 ps (``140``), 195.05 / 125.04 / 80.50 ps (``t4``), 185.16 / 116.87 / 77.30 ps (``compact``), 195.49 / 124.93 / 83.23 ps (``w1024``). Views against flat timing: every port within 2.0 to 10.4 ps at the
worst port of each level (limit 20 ps). Port arcs against release 1.7's views,
functional mode: 207, 206, 156, 207, 211 (in level order) of 212 ports (213 at the derivative) moved by
more than 20 ps. The kit's extra DRC rules passed at every level and the
stricter antenna deck found 0 markers in 31 rules.

Sign-off at the release
-----------------------

A clean clone of 74f95ad under /work, with an empty ``build/`` and
``HOME`` (only ``PATH`` set), ran ``make release`` at three levels a time:
exit 0 in 6,176 s (102 min 56 s). Every level's routed DEF equalled the
working build's (sha256 0c094676 ``pregel_tad``, aa9212da
``pregel_tad_140``, 49ae632d ``pregel_tad_t4``, 2f8b31b7
``pregel_tad_compact``, bbc0c32e ``pregel_tad_w1024``), and every own
check passed. The sign-off lines, with the release bars::

    SIGNOFF PASS pregel_tad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pregel_tad_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pregel_tad_t4: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pregel_tad_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pregel_tad_w1024: 30 passed; not applicable: frozen, rebuilt, levels, faults

After the levels, ``COUNTERS PASS``, every case set, ``LOST`` clear set,
history-word set and wedge-rule set matched its generator, ``HISTORY
WORDS FAULTS SEEN`` at both widths with both wrong expectations failing,
and ``WEDGE RULES FAULTS SEEN: arming track`` at all five levels. An
earlier release run on ebcbc5e was stopped once the compact level's read
wire had failed in the working build; its first three levels had signed
off with the same lines. ``.ci/run`` from a clean clone of 378974a with an
empty ``HOME`` passed in 925 s at low priority beside the release run, and
from a clean clone of 35a35bb in 755 s with nothing else running.

Not run or not judged
---------------------

- ``make signoff`` from a clean clone; the release run is ``make release``,
  which runs the same steps with the release bars.
- The sign-off's mutant 19 (18 at the derivative), ``revs_harm_full``
  stuck at 0, survives at every level: the locked bench never sets
  ``learn_revs`` to 15, and the sign-off bench takes at most 12 runs, so
  ``learn15`` cannot join it (``bench/runs: 14 runs (at most 12)`` when
  tried). ``make wedge-rules-faults`` holds the same fault and fails it.
- Coupling on the long ``rst_n`` segments that the ECO stage warns of at
  ``pregel_tad_140`` (0.64 of the supply) and ``pregel_tad_t4`` (0.68).
- The density rules, IR drop from bumps, power at the fast corner and the
  views at a parent, as in earlier releases.
