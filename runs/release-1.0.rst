Release 1.0
===========

Release 1.0 was built from a clean clone of commit 487d783, placed beside
the locked limits, with an empty ``build/`` and an empty ``HOME``. Its layout
is that of commit bae22f2; the commits between them change the checks, the
hand-off and the documents, not the layout.

``make signoff`` rebuilt the level from synthesis to the ECO stage, ran the
whole sign-off, built the hand-off (GDS, views with their check against flat
timing, power reports) and ran the scan, reset and layout checks, in
14 min 56 s, and exited 0::

    SIGNOFF PASS pregel_tad: 30 passed; not applicable: frozen, rebuilt, levels, faults

The sign-off with the release bars was then run on the same build, in
7 min 50 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 14 s
    PASS  gatesim      24 of 24 items passed, 119 s
    PASS  mutants      2 of 2 items passed, 216 s
    PASS  lvs          11 of 11 items passed, 447 s
    PASS  drc          3 of 3 items passed, 456 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pregel_tad: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing is open: ``signoff/pending`` is empty. Every figure of the record
matched ``runs/signoff.csv``.

The views and the own checks of the same run:

.. code-block:: text

   timing views against flat timing: largest difference 9.7 ps (scan_out[6], slow), limit 20 ps
   SCAN PASS: 8 chains flushed at 40 ns
   netlist: RESET PASS: evt_valid, heater_code and reg_ack known at 2567 clk and 855 reg_clk edges after both resets
   PASS  hand-off LEF           Metal1 Metal2 Metal3 open over the 250 um keep-out, every layer obstructed elsewhere
   touchdown search           9.072      0.946                  134676 of 135028 pins
   track following            4.456      0.665   49.1%     55%  134676 of 135028 pins
   heads unloaded             0.861      0.002    9.5%     15%  134676 of 135028 pins
   strobing, proc_en low      0.937      0.002   10.3%          134676 of 135028 pins
   scan shift                20.927      4.938                  134676 of 135028 pins
   PASS  static IR drop of every rail at most 2.5%

The memory clock leads of the final and ECO reports are 1.469 to 1.566 ns
at the slow corner and 0.540 to 0.593 ns at the fast one, inside their
windows, with the worst hold at a memory input +0.204 ns at the fast corner
(``u_mem_hvar1``).

CI (``.ci/run``, which calls ``make ci``) passed from a clean clone of
487d783 with an empty ``HOME`` and no other environment than ``PATH`` in
2 min 8 s. The same steps on commit 8260640, before ``make handoff`` took in
the GDS and the power reports, gave the same verdicts and figures.

The kit's extra DRC rules, which the sign-off leaves out of a release over
10,000 cells, were run alone on the same GDS (built from 8260640, whose
layout is the same), from a copy of the configuration with
``extra_rules = true`` and ``--only drc``, in 21 minutes::

    PASS  drc          3 of 3 items passed, 1281 s
            note: density was not checked

Not run: the kit's density rules, since the block draws no metal fill; an
IR drop fed from the die's bumps; power at the slow and fast corners.
