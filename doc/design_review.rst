Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again after the changes below. Each row
gives a failing case that was worked through the plan, its severity, the fix
now in the specification or the reason for none, and the test or run that
covers it. Runs are named by their plusarg (``test=NAME``) and live in
``tests/cases/``. Every run named here passes at commit a6d684d. Each
directed case in a run also has a fault of the reference model that the
case must tell apart, which the case generator checks.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - a registered ``evt_ready`` makes the block see ready one cycle late,
       so a record is lost when ready falls and repeated when it rises
     - serious
     - ``evt_ready`` drives the output register's load enable and the
       queue pops directly, as the one unregistered input
     - ``test=ready`` (random ready at 25%, 50% and 90% duty, each record
       once and in order)
   * - DR-2
     - a wedge 6 sigma over its threshold updates its own mean and
       variance, so with a = 1/8 and k = 3 it never crosses again and M of
       N on consecutive revolutions is never met
     - serious
     - a slot or template that crossed keeps its mean, variance or peak
     - ``test=contact`` (fixed heater code, 6 sigma step, contact
       declared)
   * - DR-3
     - thresholds armed after one write rest on one revolution, and a
       search on noise gives a false contact with probability 0.64
     - serious
     - arming after ``learn_revs`` whole revolutions since the clear, and
       a variance floor
     - ``test=clears`` (track change, then search on noise, no record)
   * - DR-4
     - one valid vector for memories written in different modes lets a
       search use power-up contents of the harmonic memories
     - serious
     - two valid vectors, reader and harmonic, with their own clears
     - ``test=clears`` (one revolution with demodulation off, then a
       search from random contents, no contact in the warm-up)
   * - DR-5
     - separate records for four templates and an excursion leave the last
       asperity record at cycle 21
     - serious
     - one asperity record per sample with a template mask, sent ahead of
       other sources
     - ``test=asperity`` (every template, an excursion and a wedge end on
       one sample, latency at most 20)
   * - DR-6
     - a prefetch of the next wedge's word before the pending write-back of
       the same word reads stale or power-up contents at 1 and 2 wedges a
       revolution
     - serious
     - each memory writes back and then reads, so a read of the same index
       returns the new word (see AR-1)
     - ``test=wedges`` (1, 2, 3 and 512 wedges a revolution and a repeated
       index, from unknown contents)
   * - DR-7
     - a track change one cycle after the strobe clears the vector, and
       the old track's write-back then sets its bit
     - serious
     - a clear discards every wedge whose write-back window it falls in
     - ``test=clears`` (track change at each offset from T to T+41)
   * - DR-8
     - the register port acknowledges after ``rst_n`` asserts, with zero
       data
     - serious
     - ``rst_n`` also resets the register-port front end through its own
       synchronizer; a held request is served after release
     - ``test=resets`` (``rst_n`` during reads and writes, ``reg_ack`` low
       while the ``clk`` domain is in reset)
   * - DR-9
     - a bypass into the output register overwrites a waiting record
     - serious
     - a record enters the output register only when it is empty or
       sending
     - ``test=ready`` (ready held low across 1, 2, 16, 17, 18 and hundreds
       of records) and the bench's stability check on ``evt_data``
   * - DR-10
     - about 1,200 ungated registers keep heads-unloaded power near 29%
     - serious
     - every register that changes only on a strobe or an access is gated,
       and a placed-design check fails on ungated ``clk`` registers
     - ``test=unloaded`` power at the first placement; the floorplan check
       in CI
   * - DR-11
     - track following misses 55% by the plan's own estimate
     - serious
     - strobe and access gating bring the estimate to about 45%
     - ``test=track`` and ``test=workload`` power at the first placement
   * - DR-12
     - a 0.8 ns lead does not cover SRAM input hold with 5% OCV
     - minor
     - a lead of about 1.0 ns from a branch near the root, and hold
       buffers on the macro inputs where needed
     - post-tree hold report by macro input pin, slow and fast corners
   * - DR-13
     - a 120 um statistics channel is 77% full
     - minor
     - a channel of 170 um, about 34% full by the specification's estimate
     - channel density and global-route overflow after placement
   * - DR-14
     - with scan flops the first placement sits near 57%, not 53%
     - minor
     - none to the outline: starting utilization is defined before scan
     - the floorplan check reports the starting and the placed figure

Changes to the plan
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - AR-1
     - with a prefetch of the predicted wedge, a clear between the prefetch
       and the wedge's start leaves a latched valid bit set, and at one
       wedge a revolution the prefetched word misses the result of the
       wedge still running, so odd and even revolutions form two histories
     - serious
     - no prefetch: each memory writes back the ended wedge and then reads
       the new one inside T to T+40, and samples before T+16 use the
       previous words; a clear makes every word in use or in flight invalid
     - ``test=wedges`` (sixteen one-wedge revolutions, every memory read
       back through the window against the model) and ``test=clears``
       (one wedge a revolution, track changes at T+15, T+26 and T+41, no
       record until the wedges relearn)
   * - AR-2
     - asperity records that wait only for the output register are lost
       when a three-sample asperity meets a 20-cycle stall, while the
       general FIFO is empty
     - serious
     - an asperity queue of 4 entries, drained ahead of the general FIFO
       and bypassed when empty, with its own lost count
     - ``test=asperity`` (three asperity records meet a 20-cycle stall
       of ``evt_ready`` and all three are sent) and ``test=ready``
   * - AR-3
     - the search steps the heater while thresholds are disarmed after a
       clear, learns contact energy as the mean, and drives on to the
       limit with the head touching
     - serious
     - the search steps only while the harmonic group is armed; a clear or
       ``hdemod_en`` falling returns it to ``td_start`` and to wait
     - ``test=contact`` (a track change and a fall of ``hdemod_en``
       during the search each give event 4 and ``td_start``, and the next
       step comes only after the arming tick)
   * - AR-4
     - a coefficient, shift, harmonic number or NCO change keeps old
       history, so every wedge crosses its old threshold and, since a
       crossing blocks updates, the false flags never end
     - serious
     - writes of those registers clear their group
     - ``test=clears`` (steady signals across writes of ``NCO_FTW``,
       ``HARM_NUM0``, ``HARM_NUM1``, ``STATS_CFG``, every ``COEF`` word and
       ``MF_SHIFT``, with no asperity, excursion or contact record after)
   * - AR-5
     - an asynchronous ``reg_rst_n`` during the ``clk`` side's capture of
       a write lets it capture a mixture of old and cleared address and
       data bits
     - serious
     - the request fields have no reset and change only when the front end
       is idle with the acknowledge low; only the handshake control is
       reset, and the minimum reset length covers the handshake
     - ``test=resets`` (``reg_rst_n`` from 0 to 27 cycles after each of
       ten write requests, and both written registers read back exactly)
