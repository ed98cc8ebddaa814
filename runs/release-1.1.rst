Release 1.1
===========

Release 1.1 was built from a clean clone of commit cb2c602, placed beside
the locked limits, with an empty ``build/`` and an empty ``HOME``, and no
other environment than ``PATH``. It is release 1.0 with the ECO eco1
(run record "ECO eco1: memories held off in scan shift"), the shift-mode
timing views and the touchdown edges of the interface manual (run record
"Touchdown setting edges"). The commits after cb2c602 change only
documents and run records.

``make signoff`` rebuilt release 1.0 from synthesis to its ECO stage, ran
its sign-off, built its hand-off and ran its own checks, in 16 min 48 s,
and exited 0. Every recorded figure of release 1.0 was met again::

    PASS  bench        16 of 16 items passed, 18 s
    PASS  slack        39 of 39 items passed, 79 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pregel_tad: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff-eco1`` then applied the patch to a copy of the RTL,
synthesized it, ran the ECO stage on release 1.0's database, ran the
sign-off of ``pregel_tad-eco1``, built the views of release 1.1 and ran the
own checks on the ECO's layout, in 16 min 14 s, and exited 0::

    PASS  frozen       8 of 8 items passed, 184 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pregel_tad-eco1: 31 passed; not applicable: rebuilt, levels, faults

``make release-eco1`` ran the sign-off of ``pregel_tad-eco1`` with the
release bars on the same build, then built the views and ran the own checks
again, in 17 min 2 s, and exited 0. Nothing is open, since
``signoff/pending`` is empty::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        16 of 16 items passed, 20 s
    PASS  gatesim      24 of 24 items passed, 164 s
    PASS  mutants      2 of 2 items passed, 182 s
    PASS  frozen       8 of 8 items passed, 188 s
    PASS  lvs          11 of 11 items passed, 630 s
    PASS  drc          3 of 3 items passed, 654 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pregel_tad-eco1: 31 passed; not applicable: rebuilt, levels, faults

The own checks and views of release 1.1 from the same run:

.. code-block:: text

   SCAN MEMORY u_mem_base.u_macro: 3992 shift cycles, enabled in 0, unknown in 0
   SCAN PASS: 8 chains flushed at 40 ns
   netlist: RESET PASS: evt_valid, heater_code and reg_ack known at 2567 clk and 855 reg_clk edges after both resets
   PASS  hand-off LEF           Metal1 Metal2 Metal3 open over the 250 um keep-out, every layer obstructed elsewhere
   touchdown search           9.072      0.946                  134694 of 135046 pins
   track following            4.456      0.665   49.1%     55%  134694 of 135046 pins
   heads unloaded             0.861      0.002    9.5%     15%  134694 of 135046 pins
   scan shift                20.926      0.807                  134694 of 135046 pins
   PASS  static IR drop of every rail at most 2.5%
   slow    scan               clk      clock to output, max  4.8730   4.8634   9.6            scan_out[6]      9.6                 ok
   PINS EQUAL

Every memory showed 0 enabled cycles in the scan flush and in the shift
power window (1,868 cycles), and the largest difference of a view from flat
timing was 9.6 ps in both modes.

CI (``.ci/run``) passed from a clean clone of cb2c602 with no other
environment than ``PATH`` in 2 min 45 s. It now also runs the lock, design
and bench checks on the ECO's configuration.

The kit's extra DRC rules and its antenna deck in the stricter form were
run alone on the eco1 GDS of the same layout and passed (run record "ECO
eco1: memories held off in scan shift").

Not run: the kit's density rules, an IR drop fed from the die's bumps and
power at the slow and fast corners.
