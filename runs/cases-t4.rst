Cases of the four-template level
================================

The level ``pregel_tad_t4`` builds the RTL top ``pregel_tad`` with
``NUM_TEMPLATES`` = 4 from its configuration package and runs ``clk`` at
8.333 ns. At four templates the whole register map is live: bits [3:0] of
``TEMPLATE_EN``, all 16 bits of ``MF_SHIFT`` and the ``COEF`` words 0x020 to
0x02F, and the asperity records carry four mask bits and four magnitudes.
The locked testbench runs unchanged, on cases that the same generators and
the same reference model write for four templates.

Generators
----------

The reference model and both generators take the template count::

    python3 model/gen_cases.py --templates 4 --out tests/cases_t4
    python3 model/gen_power_cases.py --templates 4 --out tests/power_t4

The count defaults to 2. The model sets its write masks and reset values
from it (``TEMPLATE_EN`` 0x0000_000F and ``MF_SHIFT`` 0x0000_6666 at four
templates), and the words and fields of absent templates leave the map. At
two templates both generators write ``tests/cases``, ``tests/power``,
``tests/cases_140`` and ``tests/power_140`` byte for byte as before.

Every case keeps its construction, and where a two-template case programs,
enables or looks at templates 0 and 1, the four-template case does the
same for all four:

* The configuration writes all 16 ``COEF`` words (the short, wide, edge
  and box templates) and writes ``TEMPLATE_EN`` with all four bits, where
  the locked set leaves the enables at their reset value.
* The edge template (2) answers the test pulse far more weakly than the
  others, so it takes an output shift one less than template 0
  (``MF_SHIFT`` 0x3233 where the locked set writes 0x3333).
* Every case with asperity records requires templates 2 and 3 each to set
  their mask bit with a magnitude in some record. ``test=asperity``
  requires all four mask bits on one sample, as before for two.
* ``test=settings`` has one step more, a ``COEF`` write to 0x02D (taps 4
  to 7 of template 3) between the capture of a sample and its compare, with
  the same three mutants as the step on template 0. The ``TEMPLATE_EN``
  steps rise from template 0 alone to all four and fall back, and require
  templates 1 to 3 in the first record and none of them in the second.
* ``test=regs`` reads and writes the eight more ``COEF`` words, and reads
  each RW register twice as before, in four more wedges.
* ``test=clears`` disables template 2 and reloads templates 2 and 3 where
  the two-template case does so with templates 0 and 1, and has no write to
  an absent word.

Three constructions changed so that the cases hold at four templates:

* Between pulses the box template (3) answers the offset that the pulse
  leaves in the learned baseline, most of all while the baseline is new.
  After the steady clearing writes of ``test=clears`` the first samples of
  a wedge compare with the peak word of two revolutions before, which was
  learned while the baseline word was still invalid, and the box flagged
  there. At four templates the section learns for three revolutions
  instead of one.
* The steady ``COEF`` write of ``test=clears`` takes 16 accesses, so the
  section runs as many wedges as the writes need, at least five.
* A reader clear on an ECS capture edge leaves that sample's baseline to
  the crossing's spread, and with it the tracker and the later excursion
  records. The in-flight writes of ``TEMPLATE_EN``, ``COEF`` and
  ``MF_SHIFT`` in ``test=settings`` now keep off those edges.

Budget
------

The testbench gives ``cycles_per_sample`` only in the run named
``workload``, so the level runs the locked workload by that name (as the
140 MHz level does) and its own set has no workload. The generator counts
the locked workload's 60,001 cycles with the eleven own cases. The
four-template set's budget is 420,000 cycles for the level's twelve runs
(400,000 for the two-template sets) and 4 MiB as before.

.. list-table:: Cycles of the bench runs
   :header-rows: 1

   * - case
     - two templates
     - four templates
   * - ``smoke``
     - 2,569
     - 3,081
   * - ``workload`` (locked)
     - 60,001
     - 60,001
   * - ``track``
     - 20,001
     - 20,001
   * - ``unloaded``
     - 10,001
     - 10,001
   * - ``ready``
     - 17,053
     - 17,629
   * - ``wedges``
     - 81,913
     - 82,489
   * - ``clears``
     - 64,821
     - 65,141
   * - ``contact``
     - 31,473
     - 32,049
   * - ``asperity``
     - 18,382
     - 19,982
   * - ``resets``
     - 40,336
     - 43,920
   * - ``regs``
     - 40,489
     - 42,025
   * - ``settings``
     - 12,505
     - 13,342
   * - total
     - 399,544
     - 409,661

``test=resets`` gains most, since it writes the full configuration seven
times. The four-template set takes 3,135,564 bytes with the locked
workload. Asperity records rise with the two more templates, for example
78 to 190 in ``test=track`` and 205 to 479 in ``test=clears``.

Power runs
----------

The locked workload never writes ``TEMPLATE_EN`` or the ``COEF`` words of
templates 2 and 3, so at four templates it runs those two with zero
coefficients and its records are unchanged. The power check of the level
takes its touchdown-search activity from ``tests/power_t4/search``
instead, the workload's construction and seed with all four templates
programmed (distinct, nonzero coefficients) and enabled. Every power run
of the level requires all four templates enabled with coefficients of
their own:

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - records
   * - ``tests/power_t4/search``
     - 60,001
     - 582 (the locked workload: 235)
   * - ``tests/cases_t4/track`` (``hdemod_en`` low)
     - 20,001
     - 203
   * - ``tests/cases_t4/unloaded``
     - 10,001
     - 0
   * - ``tests/power_t4/strobing`` (``proc_en`` low)
     - 10,001
     - 0

Both runs of ``tests/power_t4`` pass on the four-template RTL (run
``power-t4``, the bench of run ``signoff-t4`` with
``+test=../power_t4/NAME``).

The level's runs
----------------

Run ``signoff-t4`` on 2026-12-26, commit acd320a (the RTL of d7bbb8c, the
set of 83759c7)::

    signoff run signoff/pregel_tad_t4.toml --only design,bench --out build/cases_t4/so_t4_final

::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 12 s
    figures: bench_asperity_latency_cycles=18 bench_cycles_per_sample=8

All twelve runs end with ``BENCH PASS``. The report gives
``bench_cycles_per_sample`` 8.0 and ``bench_asperity_latency_cycles`` 18,
as at two templates, and 6.1 s of simulation for the twelve runs (12 s
for the bench with its build), against the 40 s allowed. The longest runs
are ``clears`` (1.05 s), ``wedges`` (0.92 s) and ``workload`` (0.82 s).

The two-template levels were run the same way at the same commit (runs
``signoff-120`` and ``signoff-140``). Both pass design and bench, 16 of 16
items, with ``bench_cycles_per_sample`` 8 and
``bench_asperity_latency_cycles`` 18.

Locked cases at four templates
------------------------------

Run ``locked-t4`` ran the twelve locked cases of ``design.json`` on the
four-template RTL, through the sign-off's bench with a copy of
``design_t4.json`` that has the locked plusargs and data. Nine pass and
three fail. The counts are from a rerun of each failing case with
``+fail_limit=100000``.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - case
     - checks
     - first failing line
   * - ``clears``
     - 78
     - ``BENCH FAIL cycle 31247: record 158 is 1600182800001818 at cycle
       31247, expected 5900400000000001``
   * - ``regs``
     - 24
     - ``BENCH FAIL cycle 197: read of 002 gave 0000000f, expected
       00000003 under mask ffffffff``
   * - ``resets``
     - 3
     - ``BENCH FAIL cycle 2802: read of 002 gave 0000000f, expected
       00000003 under mask ffffffff``

Each failure is an expectation written for two templates:

* ``test=clears`` writes 0x6464_6464 to ``COEF`` word 0x028 at cycle
  30520 and expects no clear. At four templates the word is live and the
  write clears the reader group, so the records from cycle 31247 on follow
  another history, and three more records arise at the end.
* ``test=regs`` expects ``TEMPLATE_EN`` and ``MF_SHIFT`` at their
  two-template reset values and widths (3 reads and 5 reads), and zero from
  the ``COEF`` words 0x028 to 0x02F after each pattern write (16 reads).
  Its records pass, since templates 2 and 3 hold the patterns but are
  disabled by its later ``TEMPLATE_EN`` write.
* ``test=resets`` reads ``TEMPLATE_EN`` after three resets and expects
  0x3.

``workload``, ``track``, ``unloaded``, ``ready``, ``wedges``,
``contact``, ``asperity``, ``smoke`` and ``settings`` pass, since templates
2 and 3 run with zero coefficients, or are disabled, and never flag. None
of the failures points at the RTL.

.. list-table:: Runs on the four-template RTL
   :header-rows: 1

   * - cases
     - run
     - passed
     - failed
   * - ``tests/cases`` (locked)
     - ``locked-t4``
     - 9
     - ``clears``, ``regs``, ``resets``
   * - locked ``workload`` and ``tests/cases_t4``
     - ``signoff-t4``
     - 12
     - none
   * - ``tests/power_t4``
     - ``power-t4``
     - 2
     - none

Check of the sets
-----------------

``make cases-check`` regenerates the four-template set with
``--templates 4`` beside the two sets of two templates, into emptied
folders, and fails on any difference from ``tests/cases_t4`` and
``tests/power_t4``. Run ``cases-check-t4`` at commit acd320a passed in
3 min 5 s in one job (55 s, 61 s and 68 s for the three sets) and in
1 min 15 s with ``-j3``. A scratch copy of the work tree at acd320a with one byte
changed in ``tests/cases_t4/regs.exp`` failed as it should::

    diff -rq tests/cases_t4 faultwork/cases_t4
    Files tests/cases_t4/regs.exp and faultwork/cases_t4/regs.exp differ
    make: *** [scripts/cases.mk:33: cases-check-cases_t4] Error 1

Not checked
-----------

The four-template set was run only on the RTL. Gate simulation, coverage
and the mutant runs of ``pregel_tad_t4`` wait for its netlists, and the
power check for its layout. The set was not run at 7.143 ns.
