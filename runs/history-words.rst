History-word sweep
==================

Each detection group keeps a history-valid vector of one bit per wedge
index, held as 32-bit words with one clock-gated word each (16 words at 9
bits, 32 at 10 bits). The derivative's locked ``wedges`` case reads a word
after the write-backs of higher indices of the same word, following a
clear, only in words 0 and 16. A decode fault that lets the write-back of
one index also set the bit of a lower index in any other word is not seen
by the locked cases. The model shows it for bit 4 of words 1, 3, 15, 18 and
31 in both groups, and the RTL copies with those faults pass the locked
``wedges`` run (``reader`` word 18, ``harm`` words 1 and 31 were run).

The sweep is a case set of its own at each width, written by
``model/gen_history_words.py`` with the case writer of the committed sets
and release 1.6's model::

    python3 model/gen_history_words.py --model-dir build/pregel_tad_w1024/src/model --wedge-bits 10
    python3 model/gen_history_words.py --model-dir build/eco2/src/model --wedge-bits 9

Cases
-----

Each set holds one case, ``sweep``, in ``tests/history_words_w1024`` (10
bits) and ``tests/history_words`` (9 bits). After the configuration, every
index is run once in order with small harmonics and pulses, so that both
groups write back every word with known contents. A track change then
clears both groups, and every index is run from the top down with large
harmonics and pulses. Each index is therefore read invalid, after the
write-backs of every higher index of its word. With the valid bits right
no detection record arises in the falling pass, and only anomaly records
of cause 2 are sent, one for every strobe. A valid bit set by a fault
gives an excursion (reader group) or a contact (harmonic group) at the
faulted index.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - set
     - cycles
     - stimulus words
     - records
   * - ``history_words_w1024``
     - 133,105
     - 34,846
     - 1,028, all anomalies
   * - ``history_words``
     - 67,569
     - 17,438
     - 516, all anomalies

Two revolutions of 64-cycle wedges take 131,072 cycles at 10 bits and
65,536 at 9 bits. The rest is the configuration and the two points below.

The case writer checks that every valid bit but the open wedge's was set
when the track change cleared them, that each of the 2,048 reads (1,024 at
9 bits) of the falling pass found its bit invalid and every higher bit of
its word set, and that no detection record arises in that pass. A model
fault ``("word_decode", group, word, 4)`` takes index bit 1 as 0 in the
decode of bit 4 of one word, as ``bit1_decode`` does in word 0. The fault
of each named word in each group is a mutant of the case, and
``--every-word`` also requires the fault of every other word of both
groups to change the records of the falling pass (64 faults at 10 bits,
32 at 9 bits, all seen).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - target
     - result
     - time
   * - ``history-words-generate-check``
     - pass
     - 149 s (113 s at 10 bits, 34 s at 9 bits), four processes for the
       faults of ``--every-word``
   * - ``history-words-rtl LEVEL=pregel_tad_w1024``
     - pass
     - 4.9 s
   * - ``history-words-rtl LEVEL=pregel_tad``
     - pass
     - 3.8 s, on release 1.6's RTL
   * - ``history-words-netlist LEVEL=pregel_tad``
     - pass
     - 5.1 s, on release 1.6's netlist
   * - ``history-words-netlist LEVEL=pregel_tad_w1024``
     - not run
     - the derivative's layout was still in progress
   * - ``history-words-faults LEVEL=pregel_tad_w1024``
     - 10 of 10 fail
     - 64 s
   * - ``history-words-faults LEVEL=pregel_tad``
     - 6 of 6 fail
     - 20 s
   * - ``history-words-expectations``, each level
     - 2 of 2 fail
     - 58 s at 10 bits, 30 s at 9 bits

The 9-bit sweep passes on release 1.6's RTL and netlist, so every 9-bit
history word of both groups is decoded right for this class of fault.

Fault copies
------------

``history-words-faults`` copies the level's RTL into a folder of its own,
edits one line of ``pt_wedge_ctrl.sv`` (the bit decode of one group,
changed for bit 4 of one word only) and fails unless the bench reaches its
verdict with a record that differs. Every copy fails at the first record
after the faulted read, and the bench stops at its limit of 10 failures.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - copy
     - first failing line (10 bits)
   * - reader word 1
     - ``record 989 is 5812001000051481 at cycle 129858, expected ba11c00000000025``
   * - harm word 1
     - ``record 990 is 78127f800000022b at cycle 129939, expected bc11400000000024``
   * - reader word 3
     - ``record 925 is 583200100003d479 at cycle 125762, expected ba31c00000000065``
   * - harm word 3
     - ``record 926 is 78327f8000000211 at cycle 125843, expected bc31400000000064``
   * - reader word 15
     - ``record 541 is 58f200100002e690 at cycle 101186, expected baf1c000000001e5``
   * - harm word 15
     - ``record 542 is 78f27f80000002a0 at cycle 101267, expected bcf14000000001e4``
   * - reader word 18
     - ``record 445 is 592200100002dc61 at cycle 95042, expected bb21c00000000245``
   * - harm word 18
     - ``record 446 is 79227f800000027f at cycle 95123, expected bd21400000000244``
   * - reader word 31
     - ``record 29 is 59f2001000059110 at cycle 68418, expected bbf1c000000003e5``
   * - harm word 31
     - ``record 30 is 79f27f800000026b at cycle 68499, expected bdf14000000003e4``

Each reader copy sends an excursion at index 32w+4 (36, 100, 484, 580,
996) where the anomaly of index 32w+3 was expected, and each harmonic copy
a contact at 32w+4 where the anomaly of 32w+2 was expected. At 9 bits words
1, 3 and 15 fail in the same way at the same indices (first failing
records 477, 478, 413, 414, 29 and 30).

Two unstated points
-------------------

The interface manual does not say which index a cause-3 record predicts,
nor what ``STATUS`` shows in a foreign wedge. Both were read from
``pt_wedge_ctrl.sv`` and checked on the RTL at both widths. The model
already gave the RTL's behaviour, so it was left as it is.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - point
     - behaviour
     - RTL
   * - cause-3 record
     - the index predicted from the last accepted strobe: its index plus
       one, modulo the wedges per revolution, or 0 after a foreign index
       or with no prediction. The ignored strobe leaves the prediction as
       it was, and its own index is not used.
     - ``anomaly_predicted <= predicting ? predicted : 0``, with
       ``predicted`` from ``wedge_index``, the accepted wedge
       (``pt_wedge_ctrl.sv`` lines 149 and 172)
   * - ``STATUS`` in a foreign wedge
     - the wedge-open bit reads 1 and the index field gives the foreign
       index, as for any other open wedge
     - ``wedge_open <= wedge_start | (wedge_open & proc_en)``, set by every
       accepted strobe (line 227), and read unqualified by ``pt_regs.sv``
       (line 465 of the patched copies)

Both are in ``sweep`` after the falling pass. A strobe 30 cycles after an
accepted index 700 (300 at 9 bits) with index 5 gives cause 3 predicting
701 (301), and index 701 (301) is then accepted with no anomaly. With
``WEDGES`` at 899 (399), a strobe 30 cycles after index 899 (399) gives
cause 3 predicting 0. A foreign index 1,000 (500) follows, and ``STATUS``
read inside it gives 0x001F_A000 (0x000F_D000), then index 0 is accepted
with no anomaly. The case writer claims the four anomalies and the
``STATUS`` value, and the bench checks them against the expected list. The
derivative's bench also checks the wedge-open bit and the index against its
own wedge model.

``history-words-expectations`` writes the case again with one value
changed, checks that exactly one line differs from the committed set, and
requires the bench to fail on that value alone:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - wrong value
     - failing line
   * - predicted 0, 10 bits
     - ``record 1026 is a15e6000000002bd at cycle 132234, expected a15e600000000000``
   * - open bit 0, 10 bits
     - ``read of 011 gave 001fa000, expected 000fa000 under mask ffffffff``
   * - predicted 0, 9 bits
     - ``record 514 is 509660000000012d at cycle 66698, expected 5096600000000000``
   * - open bit 0, 9 bits
     - ``read of 011 gave 000fd000, expected 0007d000 under mask ffffffff``

Weaknesses
----------

- The sweep sees a write-back that sets the bit of a lower index, in its
  own word or a lower one. It does not see one that sets the bit of a
  higher index, since no rising pass follows a clear with known memory
  contents, and no case does.
- A bit that is never set (the decode fault of a bit whose index bit 1 is
  high) is not seen by the sweep. The model's fault of bit 6 survives it in
  words 1, 3 and 15 at 9 bits. The locked ``wedges`` case, which expects
  detections at every index of its second in-order revolution, sees that
  fault in the model (bit 6 of words 1, 18 and 31, both groups, at 10
  bits).
- The RTL copies fault bit 4 of five words only. Every other word's fault
  was seen in the model alone.
- The derivative's netlist was not run, because its layout was being
  built at the time. ``history-words-netlist`` fails with the missing path
  when no netlist is there.
- Cause 3 is checked after an ordinary index and after the last index of a
  shorter revolution, but not after a foreign index or a ``WEDGES`` write,
  where the RTL gives 0 as well. The derivative's bench skips cause-3
  records in its own anomaly check, so they are checked against the model
  alone.
- The 1,024 anomalies of the falling pass saturate the anomaly count of
  ``ERRORS``, which the case does not read.
