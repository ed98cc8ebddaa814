Cases of the 140 MHz grade
==========================

The grade ``pregel_tad_140`` runs ``clk`` at 7.143 ns and keeps ``reg_clk``
at 25 ns, with the same behaviour at the ports counted in ``clk`` cycles.
The locked testbench runs unchanged at each grade's period, on cases that
the same generators and the same reference model write for that period.

Generators
----------

``model/gen_cases.py`` and ``model/gen_power_cases.py`` take the ``clk``
period and the output folder::

    python3 model/gen_cases.py --period-ns 7.143 --out tests/cases_140
    python3 model/gen_power_cases.py --period-ns 7.143 --out tests/power_140

The period defaults to 8.333 ns and the folders to ``tests/cases`` and
``tests/power``. The half-picosecond clock of the write-edge search
(``CLK_HALF_PS``, ``CLK_RISE_HALF_PS``), ``live_edge`` and the model's
``period_ns`` are taken from it, for the reference model and for every
variant and fault replayed against it. The title line is the same at every
period. At 8.333 ns both generators write ``tests/cases`` and
``tests/power`` byte for byte as before.

At 8.333 ns a ``reg_clk`` period is three ``clk`` periods, and a timed write
loads 9 to 12 edges after its stimulus cycle on one edge in three. At
7.143 ns the ratio is 3.5, and a write loads 10 to 13 edges after its
stimulus cycle on two edges in seven. The searches of ``test=settings``
found a write edge for every step at 7.143 ns, and every claim and fault of
every case held. One construction was changed:

* ``test=resets`` resets the register port at ten steps across a write's
  crossing, which lasts 8 ``reg_clk`` cycles (24 edges at 8.333 ns,
  28 at 7.143 ns). The steps were 3 edges apart, from 0 to 27, and the claim
  required 24. The spacing is now the crossing divided by nine, rounded up
  (3 edges at 8.333 ns, 4 at 7.143 ns), and the claim requires the whole
  crossing. The 8.333 ns output is unchanged.

Ten of the twelve cases and ``strobing`` come out byte-identical at both
periods. ``test=settings`` keeps its 116 writes and its claims, but 86 of
the writes and 100 of the 127 strobes move to other cycles (12,513 cycles
against 12,505). ``test=resets`` gives its reset lengths in ns, so the live
edges after each reset and the traffic after them move (40,375 cycles and
61 asperity records against 40,336 and 77). The 140 set takes 399,591
cycles of the budget of 400,000.

Workload
--------

``tests/cases_140/workload.stim`` and ``.exp`` are byte-identical to the
locked ``tests/cases/workload.*``. Every write of the workload is an
untimed configuration write (and one ``TD_CMD`` start), whose effect the
generator already requires to be the same for write delays from 4 to
30 edges, so no write depends on the clock ratio. The testbench gives
``cycles_per_sample`` only for ``+test=workload``, so ``design_140.json``
runs the workload by that name, which reads the locked files, and the other
eleven cases from ``tests/cases_140``. ``make cases-check`` fails if the
two workload cases ever differ. The locked workload run at 7.143 ns (run
``locked-140`` below) passes and gives::

    FIGURE asperity_latency_cycles 18
    FIGURE cycles_per_sample 8.000

The 140 set
-----------

Run ``signoff-bench`` on 2026-12-26, RTL of commit e6a5588 with the 140 set
of commit b761851::

    signoff run signoff/pregel_tad_140.toml --only design,bench --out build/cases/signoff-bench

::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 14 s
    figures: bench_asperity_latency_cycles=18

All twelve runs printed ``clk period 7.143 ns`` and ``BENCH PASS``.

Locked cases at 7.143 ns
------------------------

Run ``locked-140`` built the bench with Verilator 5.046 from the files of
``design.json``, with the flags and memory models of the sign-off's bench
(``+define+FUNCTIONAL``), and ran each locked case with
``+verilator+seed+1 +test=NAME +period_ns=7.143``. Eleven runs pass and
``test=settings`` fails. Its first lines are::

    BENCH FAIL cycle 2119: record 5 is 1700184800003b36 at cycle 2119, expected 1500185800002b16
    BENCH FAIL cycle 2447: record 6 is 1a0010100000160e at cycle 2447, expected 1700184800003b36
    BENCH FAIL cycle 2455: record 7 is 1a0010180000160c at cycle 2455, expected 1a0010100000160e
    BENCH FAIL 10 check(s) failed in run settings

The run stops at the testbench's default limit of 10 failures. With
``+fail_limit=100000`` it gives 56 failures: 32 records, 20 heater codes and
4 reads of the memory window. Computed with the generator's own edge
function, 76 of the 116 writes of the locked case load one to four edges
later at 7.143 ns and 15 one edge earlier.

.. list-table:: Runs at 7.143 ns on the RTL
   :header-rows: 1

   * - cases
     - run
     - passed
     - failed
   * - ``tests/cases`` (locked)
     - ``locked-140``
     - 11
     - ``settings`` (56 checks)
   * - ``tests/cases_140``
     - ``signoff-bench``
     - 12
     - none

Check of the sets
-----------------

``make cases-check`` regenerates both periods under ``build/cases`` into
emptied folders and fails on any difference from ``tests/cases``,
``tests/power``, ``tests/cases_140`` and ``tests/power_140``. It took 157 s
in one job (79 s at 8.333 ns, 77 s at 7.143 ns) and 76 s with ``-j2``. A
scratch copy of the work tree with one byte changed in
``tests/cases_140/settings.exp`` failed as it should::

    diff -rq tests/cases_140 build/cases/cases_140
    Files tests/cases_140/settings.exp and build/cases/cases_140/settings.exp differ
    make: *** [scripts/cases.mk:20: cases-check-cases_140] Error 1

Not checked
-----------

The 140 set was judged on the netlists only by the sign-off of
``pregel_tad_140`` (gate simulation 24 of 24, from three random starts and
from all ones, on the synthesized and the final netlist; run record
"Release 1.3"), whose coverage and mutant runs also use it. The 140 set's ``test=settings`` fails at 8.333 ns (10 failures at the
default limit), so each set holds only at its own grade's period.
