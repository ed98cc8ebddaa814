Touchdown setting edges
=======================

The release notes listed the touchdown settings as read at other edges than
the model took, with no case that depended on them. The RTL of release 1.0
was read again for every read of ``TD_RULE`` and ``TD_CODES`` and for the
effect of a ``TD_CMD`` write, and the RTL is unchanged.

``pt_regs`` registers ``cmd_start`` and ``cmd_abort`` at the edge X at which
a write's register loads, so ``pt_touchdown`` acts on a command at X+1 and
the heater pin follows at X+2. The model acted at X. The wedge schedule
raises ``decision`` after T+39 and ``rev_eval`` after T+40, so the count of
the ended wedge at T+40 compares its index with ``td_n`` as it stood after
T+39, and the evaluation at T+41 takes the rest of ``TD_RULE`` and
``TD_CODES`` as they stood after T+40. The model took both one edge later.
A restart at C+1 after a clear at C loads ``td_start`` as it stood after C,
where the model took it after C+1. ``rev_eval`` follows every tick whatever
the state at the strobe, and a start armed by X+2 <= T+40 is therefore
evaluated at T+41 of the tick at T. The model evaluated only ticks whose
strobe found the search in wait or dwell, one revolution later.

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - setting or command
     - read by or acted on
     - edge
   * - ``td_n``
     - count of the wedge that ends at T
     - after T+39
   * - ``td_m``, ``td_consec``, ``td_dwell``, ``td_step``, ``td_limit``,
       ``td_backoff``
     - evaluation at T+41
     - after T+40
   * - ``td_start``, ``hdemod_en``
     - start written at X
     - after X
   * - ``td_start``
     - restart after a clear at C
     - after C
   * - ``TD_CMD`` written at X
     - state and abort record
     - X+1
   * - ``TD_CMD`` written at X
     - ``heater_code``, dwell after a start when armed
     - X+2

The specification's "Touchdown search" and "Settings in flight" and the
interface manual's "Touchdown search" now give these edges, and the model
reads each one there. The case generator has a fault for each that moves it
back to the old edge: ``TD_RULE`` after T+40 and after T+41, ``TD_CODES``
after T+41, a command acted on at its own edge, a tick evaluated only when
its strobe finds the search running, and ``td_start`` after the restart's
own edge. ``test=settings`` has a new part with one wedge a revolution, in
which ``TD_RULE``, ``TD_CODES`` and ``TD_CMD`` are written at each edge of a
span on both sides of the edge that matters, and every fault changes its
records or heater codes.

The stimulus of the new case was run against the expected records of the
model as released (the model of commit 9b88b10, replayed over the same
stimulus by a one-off script that is not kept) with the bench as the
sign-off builds it, run as ``+verilator+seed+1 +test=settings``::

    BENCH FAIL cycle 10089: heater change 2 is 108 at cycle 10089, expected 102
    BENCH FAIL cycle 10154: heater code 110 shown at cycle 10154, expected at cycle 10219
    BENCH FAIL cycle 10219: heater change 4 is 112 at cycle 10219, expected 118
    BENCH FAIL cycle 10284: heater change 5 is 120 at cycle 10284, expected 122
    BENCH FAIL cycle 10609: record 48 (4300300000000000) sent at cycle 10609, expected at cycle 10608
    BENCH FAIL 10 check(s) failed in run settings

The first line is the start at T+36, which the RTL evaluates at that tick,
and the last is an abort record one edge later than the old model gave.
With the new model the run passes. Regenerated with the new model before
the cut below, the other eleven runs gave the same files as before.

The new part takes 2,621 cycles. To stay within 400,000, ``test=clears``
unloads the heads for 300 cycles instead of 1,500, with its track change
still between wedges, and runs the search on noise for 30 wedges instead of
40. That search stops at its limit in the 25th wedge, and every claim and
model fault of ``test=clears`` still holds.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0
     - this change
   * - ``test=settings`` cycles
     - 9,884
     - 12,505
   * - ``test=clears`` cycles
     - 67,301
     - 64,821
   * - cycles of all cases, of 400,000
     - 399,403
     - 399,544
   * - coverage, lines / branches
     - 99.6% / 98.5%
     - 99.6% (1,010 of 1,014) / 98.5% (403 of 409)
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20

The figures of this change come from
``signoff run signoff/pregel_tad.toml --only lock,design,bench,coverage,mutants -j 4``
on the working tree with these changes, which passed all five checks, with
the twelve runs taking 6.5 s of simulation::

    PASS  bench        16 of 16 items passed, 26 s
    PASS  coverage     6 of 6 items passed, 39 s
    PASS  mutants      2 of 2 items passed, 169 s

The model's own tests pass, with two new ones for the command edge and the
evaluation's settings. Not told apart by any case is the edge at which a
start reads ``td_start``, because the testbench spaces register accesses 64
cycles apart, so no ``TD_CODES`` write can fall next to a ``TD_CMD`` write.
The sign-off's gate-level runs, which would take the new cases to the
netlist, and the rest of the sign-off were not run, since the RTL and the
layout are unchanged.
