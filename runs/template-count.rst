Template count at trial synthesis
=================================

The statement of work plans four templates and accepts two to four after
trial synthesis, chosen to come nearest the planned 31,000 cells. The first
synthesis of the full block, with four templates, gave 36,036 cells and
7,417 registers at the slow corner with the project's constraints (flow
stage ``synth`` at commit 387718a).

The count was then tried at each setting. For a like comparison, each trial
changed only the matched-filter bank, kept the coefficient registers of all
four templates, and was synthesized for area alone, without constraints.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - templates
     - cells
     - registers
     - area with macros (um2)
   * - 4
     - 36,297
     - 7,373
     - 1,473,356
   * - 3
     - 34,035
     - 7,175
     - 1,443,308
   * - 2
     - 31,886
     - 6,985
     - 1,415,241

Each template costs about 2,200 cells in the bank. Two templates come
nearest 31,000, and trimming the coefficient registers and threshold
compares of the two absent templates takes the count lower still, so
``NUM_TEMPLATES`` is set to 2. Throughput does not depend on the count,
since each template has its own two lanes.

With the parameter carried through the register file, the asperity unit
and the event unit, so that the absent templates' coefficient registers
and compares are gone, the same area-only synthesis gives 30,932 cells and
6,647 registers at two templates, 33,661 at three and 36,297 at four.

Not run: timing of the trial netlists, which were built for area.
