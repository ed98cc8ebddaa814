Cases and testbench of the 1,024-wedge derivative
=================================================

The derivative's twelve cases and its strobing power case are written by
the same model and generators at 10 bits, from the derivative's copy,
which carries release 1.6's ``LOST`` rule::

    python3 build/pregel_tad_w1024/src/model/gen_cases.py --wedge-bits 10
    python3 build/pregel_tad_w1024/src/model/gen_power_cases.py --wedge-bits 10

``make cases-check`` does this and compares the result with
``tests/cases_w1024`` and ``tests/power_w1024``. At 10 bits the generator
refuses a model that still has release 1.5's clear. The width defaults to
9, and at 9 bits both generators still write every released set byte for
byte, from the head's model and from the patched one (``make
eco2-cases-check``). The cycle budget is keyed by template count and wedge
width, and the derivative's is 500,000 cycles: its twelve cases take
490,608, ``wedges`` alone 151,993.

Coverage of the 10-bit items
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - item
     - case
     - how
   * - indices 512 to 1,023, a revolution of 1,024 wedges, wrap from
       1,023 to 0
     - ``wedges``
     - 2,218 strobes, 1,080 at an index of 512 or more covering all 512
       such indices; two in-order revolutions 0 to 1,023 (learning, then
       detection), with asperity and contact records at every index; five
       wraps from 1,023 to 0
   * - ``WEDGES`` writes across 512, with their clears
     - ``wedges``
     - 1,023 to 511, 511 to 1,023 and 1,023 to 599; no detection on words
       learned before a write, and detection again after 511 to 1,023
       (asperity at 597 to 599, contact at 596 to 598)
   * - memory window above word 511; valid words above 15
     - ``regs``, ``wedges``
     - words 0x3FF and 0x2AA written and read back in all six memories;
       all 32 valid words set and used, with falling passes over words 0
       and 16 after a clear
   * - anomaly cause 1 above 511
     - ``wedges``
     - 600 at ``WEDGES`` = 511, 800 and 600 at 599, 1,023 at one and two
       wedges a revolution
   * - anomaly cause 2 above 511
     - ``wedges``
     - 600 after 900, 900 after 599, and the falling pass 543 to 512; 34
       anomaly records predict an index of 512 or more
   * - ``LOST`` and ``ERRORS`` clears at W, W+1, W+2
     - ``regs``
     - 12 scenarios from both resets: FIFO, asperity-queue and held-source
       losses read ``LOST`` 0, 1, 1; ECS and reader drops read ``ERRORS``
       0, 0x101, 0x101
   * - 10-bit fields and reset values
     - ``regs``, ``wedges``
     - resets read ``WEDGES`` 0x3FF, ``TD_RULE`` 0x884, ``TD_WINDOW``
       0x0008_0004; patterns read back; ``STATUS`` reads 0x0018_03FF at
       index 512 with the wedge open
   * - ``TD_WINDOW`` timing and function
     - ``settings``, ``contact``
     - ``td_n`` written at T+38 to T+41 and ``td_m`` at T+39 to T+41;
       contact at wedges 600 and 700, ``td_n`` 700 reaching the limit and
       701 declaring
   * - record fields
     - ``wedges``, ``contact``
     - 3-bit kind, revolution counts 0 to 15 at indices of 512 or more,
       10-bit predicted index

Each directed item has a fault of the model that the case must tell apart,
which the generator checks, as for the released sets.

Testbench
---------

``tb/pregel_tad_w1024_tb.sv`` was written from the derivative's section of
the interface manual and the locked bench, without the RTL. It keeps every
check of the locked bench at 10 bits (the port, the record's kind,
revolution and index, the asperity trace key, the bench's wedge and
revolution model with the wrap from 1,023 to 0) and adds read-back of
``WEDGES``, ``TD_RULE``, ``TD_WINDOW`` and ``MEM_ADDR`` against its own
copy of the last write, the ``STATUS`` index and wedge-open bit against its
wedge model, and anomalies of causes 1 and 2 against its own prediction.
Each added check was seen to fail on a hand-made bad case or on the 9-bit
block.

On the derivative's RTL all twelve runs pass in 25 to 27 s together, the
workload giving 8 cycles a sample and an asperity latency of 18 cycles,
and the sign-off's bench check passes (16 of 16 items). On a copy of the
RTL with ``servo_wedge[9]`` tied low, ``wedges`` fails (an anomaly of
cause 1 reports index 511 for 1,023) and ``contact`` fails (an excursion
at index 188 for 700); the other ten runs drive no index of 512 or more
and pass.

Coverage and mutants
--------------------

``signoff run signoff/pregel_tad_w1024.toml --only bench,coverage,mutants``:
lines 99.6%, branches 98.3%. The first run caught 29 of 30 mutants and 20
of 20 in control. Survivor 28 changed one comparator of history word 0's
harmonic decode, so that wedge 6's write-back also set wedge 4's valid
bit. The cases then had a falling pass over word 16 only, so no read of
wedge 4 followed a write-back of wedge 6 after a clear. A falling pass
over word 0 was added to ``wedges`` (31 down to 0, then 543 down to 512);
on a copy of the RTL with that fault, ``wedges`` fails with a contact at
index 4 where an anomaly at index 2 was expected, and the same fault in the
reader group's word 0 fails too. The second run caught 30 of 30 and 20 of
20 with the same draw.

Weaknesses
----------

- Only words 0 and 16 get a falling pass, so a one-bit decode fault in any
  other history word survives the cases (seen in the model for bit 4 of
  words 1, 3, 15, 18 and 31).
- The bench checks the ``STATUS`` index on 9 reads and the anomaly causes
  on about 120 records, and its windows that skip strobes near a write
  were never entered.
- The model counts an anomaly in ``ERRORS`` at the strobe's edge and the
  RTL two edges later, and a held-source loss one edge early, as at 9
  bits; the cases keep clear of those edges.
- A ``TD_WINDOW`` write at exactly T+40 gives that tick the old ``td_n``
  and the new ``td_m``, as the edges are specified; no case writes there.
