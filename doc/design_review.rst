Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again after the changes below. Each row
gives a failing case that was worked through the plan, its severity, the fix
now in the specification or the reason for none, and the test or run that
covers it. Runs are named by their plusarg (``test=NAME``) and live in
``tests/cases/``. Every run named here passes at commit b39e32c. Each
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

Findings on the architecture as signed off
------------------------------------------

The architecture as signed off, with the unit clock gates, one product
register and accumulator per template in ``pt_mf_bank``, and statistics
started only for complete wedges, was reviewed again against the RTL, and
directed cases of the reference model were run on it. The RTL is unchanged
by these findings. The runs named below pass in the sign-off bench,
coverage and mutant run of the change that adds ``test=settings``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - scan shift through a unit gate and the register-group gate behind
       it, both clocks at 40 ns
     - none
     - none to the RTL: with ``scan_en`` high both latches of a chain hold
       1, and each is open only while its own clock is low, so the chain
       cannot glitch. ``scan_en`` is set by case analysis in both modes, so
       its own paths are not timed, and the interface manual now asks the
       tester to hold it steady for a test clock around every capture pulse
     - scan flush of the routed netlist (8 chains, 6,621 flops) and the
       shift-mode hold check of sign-off
   * - R3-2
     - a unit gate that opens one cycle after the first load of its unit,
       or closes before a pulse register has returned to 0
     - none
     - none: every lower gate enable and every change of a register
       clocked straight from a unit gate is in that unit's enable in the
       same cycle (now stated in the plan, see R3-12)
     - no direct check. A missing term shows only when it changes a record
       in a run, which stays a weakness of the testbench
   * - R3-3
     - a reader residual that reaches the filter bank in the last MAC
       cycle of the sample before it
     - none
     - none: the product register samples the delay line before the shift,
       the lane sum takes the accumulator's next value, and the spacing
       guard keeps samples 8 cycles apart
     - ``test=workload`` (full rate, every magnitude exact) and
       ``test=asperity`` (extreme coefficients and full-scale samples)
   * - R3-4
     - a clear or a change of ``hdemod_en`` at each edge from T to T+41 of
       the strobe that completes a wedge
     - medium
     - none for clears: a clear at T leaves the new wedge clean, a later
       one suppresses the decision and the valid bit, and an incomplete
       wedge starts no statistics. The two ``hdemod_en`` cases are R3-9 and
       R3-10
     - ``test=clears`` (track change at each offset from T to T+41) and
       ``test=settings``
   * - R3-5
     - asperity latency against the 20-cycle bound with the three changes
     - none
     - none: 18 cycles, with the stage count unchanged
     - ``test=asperity`` and ``test=workload`` (``asperity_latency_cycles``
       18)
   * - R3-6
     - one sample of each stream every 8 cycles, two templates sharing
       their product registers
     - none
     - none: ``cycles_per_sample`` is 8.000 with no dropped strobe
     - ``test=workload``
   * - R3-7
     - the power ratios meet 55% and 15% (50.1% and 10.5%), but their basis
       was not stated
     - low
     - the plan's power section states that the ratios are taken over
       whole bench runs, configuration stretch included, at the typical
       corner, and gives the figures over the sustained part
     - the power check of the own checks, over ``test=workload``,
       ``test=track`` and ``test=unloaded``
   * - R3-8
     - a reader-path setting written while a flagged sample is in the
       pipeline: ``TEMPLATE_EN`` set at C+4 gives template 1 a magnitude of
       25 where the model gave 0, and a margin raised at C+5 removes a
       record that the model sent
     - medium
     - the plan's "Settings in flight" gives the edge at which each setting
       is read: tap k of the MAC at C+3+k, the magnitude at C+12, the flag
       at C+13, the record enable at C+14, the threshold loads with their
       one exception, ``exc_gain`` at C+1 and ``exc_rec_en`` at C+3. The
       model reads each one there, with the product register and
       accumulator that a template keeps over skipped steps
     - ``test=settings`` (``TEMPLATE_EN`` up and down, a ``COEF`` word
       that gives one sample old and new taps, ``MF_SHIFT``, ``ASP_CFG`` up
       and down, ``asp_rec_en`` off and on, ``exc_gain``, ``exc_rec_en``
       off and on, each 1 to 9 edges after the capture of the sample it
       changes)
   * - R3-9
     - ``hdemod_en`` falling from T+18 to T+40: the ended wedge still gives
       its contact record and keeps its crossed slots, which the model
       did not
     - medium
     - the specification states that crossings take ``hdemod_en`` after
       T+17, the contact record takes ``contact_rec_en`` after T+39, and
       slot j takes its ``HARM_EN`` bit after T+20+j, and the model reads
       them there
     - ``test=settings`` (falls at T+17, T+18 and at every edge from T+25
       to T+40, the mean word read back after T+17 and T+18,
       ``contact_rec_en`` cleared at T+39 and T+40, ``HARM_EN`` written
       between the reads of slots 1 and 5)
   * - R3-10
     - ``hdemod_en`` falling at T+1 leaves the ended wedge unwritten,
       which the model wrote
     - low
     - the harmonic group counts a wedge only with ``hdemod_en`` set from
       T_o+2 to T+1, the span in which the demodulator takes its samples,
       and the model checks that span at the write-back
     - ``test=settings`` (fall at T+1, the mean word read back unchanged)
   * - R3-11
     - every register access of the case generator stayed out of traffic
       and out of the ``write_delay`` variants, so R3-8 to R3-10 passed
       every run
     - low
     - the generator places writes in traffic at the edge that the
       testbench's clocks give, and checks each against a variant one edge
       later unless the case needs that exact edge (T+1, T+17, T+39 and
       T+40). Each step has a model fault that moves the read back to the
       old edge, which the case must tell apart. To stay within 400,000
       cycles, ``test=regs`` drops its all-ones pass, since the 0xA5 and
       0x5A passes set every bit both ways, and ``test=resets`` runs two
       wedges instead of four before each core reset, which still lands in
       traffic
     - ``test=settings`` (9,884 cycles), 399,403 cycles in all
   * - R3-12
     - the plan's gating table and unit-gate sentence differ from the RTL,
       and its matched-filter section still gave a product register and
       accumulator for each lane
     - low
     - the demodulator, statistics and touchdown rows give the RTL's
       enables, the unit-gate sentence includes the registers clocked by
       the unit gate itself, and the matched-filter section gives one
       product register and accumulator per template
     - not applicable (documentation)
   * - R3-13
     - the touchdown sequencer reads ``td_n`` after T+39 and the rest of
       ``TD_RULE`` and ``TD_CODES`` after T+40, one edge before the model,
       acts on a ``TD_CMD`` write at X one edge after the model, takes
       ``td_start`` for a restart at C+1 as it stood after C, and evaluates
       the tick at T for a search started up to T+38, which the model left
       to the next tick. With a start at T+36 and a step of 8 written at
       T+39 of the next revolution, the model's first heater step is to 102
       where the RTL steps to 108
     - medium
     - the specification's "Touchdown search" and "Settings in flight" and
       the interface manual's "Touchdown search" give each edge, and the
       model reads each one there. Each has a model fault that moves it back
       to the old edge, which the case must tell apart. To stay within
       400,000 cycles, ``test=clears`` unloads the heads for 300 cycles
       instead of 1,500, with its track change still between wedges, and
       runs its search on noise for 30 wedges instead of 40, since the
       search stops at its limit in the 25th
     - ``test=settings`` (``TD_RULE`` at T+39 to T+42 around a step and at
       T+38 to T+41 around the count of a contact wedge, the limit at T+39
       to T+42, the back-off at T+40 and T+41, aborts at T+39 to T+42,
       starts at T+37 to T+40, ``td_start`` from one edge before to two
       edges after a track change; 12,505 cycles), 399,544 cycles in all
       (run record "Touchdown setting edges")

Findings on the signed-off layout
---------------------------------

These findings were read off the layout of commit 19b03b3 and its sign-off.
The layout matters have their record in ``runs/closure-bae22f2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R-1
     - the memory clock lead is held only at placement parasitics, ends
       at 1.24 to 1.29 ns after extraction, and the flow read the worst
       memory input hold 20 to 40 ps better than the sign-off did
     - medium
     - fixed: the lead's window is derived in the specification (0.95 to
       4.15 ns slow, 0.41 to 2.10 ns fast), the routed stages are timed
       one corner a session on the sign-off's extraction, and the final
       and ECO reports fail outside the window
     - ``make`` (final and ECO stage reports), run ``signoff-r6``
   * - R-2
     - the clock-gate enable of the ``WEDGE_CFG`` word with ``store``
       inverted stores one edge late on a write and on a dropped strobe
       during a read, and no run told it apart
     - low
     - fixed in the testbench: reads drive the complement of the expected
       value on ``reg_wdata``, and every read-write register is read twice
       around a dropped ECS strobe
     - ``test=regs``; mutants 30 of 30 and 20 of 20
   * - R-3
     - the architecture changes after the first review had no review row
     - medium
     - fixed: the findings R3-1 to R3-13 above
     - ``test=settings`` and the runs named there
   * - R-4
     - the die's router could not protect a long wire into an input pin,
       and the stricter antenna deck had not been run
     - medium
     - fixed: a diode on every input port net, stated in the abstract
       (2.0 um2 of diffusion area a pin); the stricter deck finds no
       marker on the final GDS
     - ``make antenna-analysis``, sign-off antenna check
   * - R-5
     - the abstract's obstructions could close Metal1 to Metal3 over the
       keep-out
     - medium
     - fixed: the obstructions on those layers are cut back around the
       corner, and the layout check reads the hand-off LEF
     - ``make own-checks`` (layout check, hand-off LEF)

Findings after release 1.0
--------------------------

These findings come from release 1.0's shift power report, its views and
its list of limitations, and are fixed in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E-1
     - in scan shift every memory's enable comes from scan flops, so each
       memory is enabled on about half of the shift cycles (``u_mem_base``
       on 1,514 of 3,992, and unknown on 916 more), takes random writes
       and draws 4.9 mW
     - medium
     - fixed by the ECO eco1: each wrapper holds ``A_MEN`` low while
       ``scan_en`` is high, one gate a memory on release 1.0's routed
       database; functional mode unchanged
     - scan check with ``+memories_off`` (0 enabled cycles; fails on the
       release 1.0 netlist), sign-off of ``pregel_tad-eco1``
   * - E-2
     - the hand-off had no timing view of the shift mode, in which the die
       is also timed
     - low
     - fixed: Liberty of the shift mode at three corners, each read back
       and compared with flat timing of the shift mode
     - ``make handoff-eco1`` (9.6 ps at most, limit 20 ps)
   * - E-3
     - the touchdown settings' read edges and the ``TD_CMD`` edge were not
       stated, and the model differed from the RTL by one edge
     - medium
     - see R3-13
     - ``test=settings``

Review of the power-recovery plan (release 1.2)
-----------------------------------------------

The plan for release 1.2 was reviewed against the whole plan for faults in
ordinary operation, at limits and mode changes, and against the budgets.
The memory clock gate held in ordinary operation, because each ``A_MEN``
comes from a register of its memory port.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PR-1
     - a clock gate on the register-port handshake closes on the edge at
       which the host drops ``reg_req``, so ``reg_ack`` never falls, for a
       gain of three flops at 40 MHz
     - serious
     - lever dropped; the register-port front end is as released
     - the locked bench's register runs (``test=regs``, ``test=resets``);
       the ``reg_clk`` tree in the power report by clock branch, before
       and after
   * - PR-2
     - the budget counted the memory branch twice and left the track
       target without a lever
     - serious
     - each mode's saving estimated from release 1.0's figures; track
       target 4.20 mW; the datapath lever below it
     - power by module and by clock branch on release 1.0's layout and on
       release 1.2's, each mode (run record "Release 1.2")
   * - PR-3
     - the pin gates and always-on registers moved to the trunk break the
       port budgets and hold
     - serious
     - the three pin gates stay beside their pin registers and the
       always-on registers where placement puts them; only the 24 gates
       with internal enables move, and their gating checks are read at the
       slow corner
     - sign-off slack (gating, hold at every corner); port skew of the
       sign-off's clock check
   * - PR-4
     - "in place" had no bound on the insertion delay at the port registers
     - serious
     - mean clock arrival at each interface's port registers within 0.1 ns
       of release 1.0's at every corner, trimmed in the ECO stage
     - ``make compare-release-1.0`` (arrival, the views' arcs, pins)
   * - PR-5
     - the gate's delay lowers the lead, and the branch runs on about 9%
       of cycles in search, not under 1%
     - minor
     - the gate sits at the tap ahead of the branch's delay cells; the lead
       is read at the slow and the fast corner; activity measured
     - lead by memory in the final and ECO stage reports and at sign-off;
       memory clock check (4.5% of cycles in ``test=workload``)
   * - PR-6
     - a scan check that counts ``A_MEN`` alone would miss a clock edge at
       a macro in shift
     - minor
     - ``A_MEN`` keeps the ``scan_en`` term and the gate's test input is
       tied low
     - scan check with ``+memories_off``, which counts ``A_CLK`` edges too
       and fails on release 1.0's and 1.1's netlists
   * - PR-7
     - a spare flop with a free clock joins the chains and the tree
     - minor
     - the spare flop's inputs, clock and reset are tied
     - scan check's chain lengths unchanged (933, 934 x 6, 84); layout check
       (ungated registers, spare cells)

Findings during release 1.2
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G-1
     - release 1.1's documents put the 0.807 mW of the memories in scan
       shift on their clock pins and leakage; 0.692 mW was the write-data
       pins, which the Liberty charges with the memory disabled
     - low
     - documents corrected; the power report gives the memories' power by
       pin group; holding the write data still in shift is left open
     - power check, memories by pin group (shift 0.694 mW on ``A_DIN``,
       0 on ``A_CLK``)
   * - G-2
     - the floorplan derived the core from the synthesized area, so 822 um2
       more cells widened it by one site and broke the locked die area
     - medium
     - the core is the RTL freeze's 1,979.52 x 1,319.22 um
     - sign-off goals (die area)
   * - G-3
     - a port-arrival trim that delays every port register of an early
       interface also delays its latest ones (``rdr_strobe`` 0.536 ns after
       the port registers' mean, limit 0.5 ns), and an ``sg13g2_buf_1``
       there left 256 ps of clock slew at typical
     - medium
     - only leaves before the interface's target get a buffer, an
       ``sg13g2_buf_4``
     - sign-off clocks (port skew 0.385 ns, slew 145.8 ps)
   * - G-4
     - a clock gate enabled by a comparison with a memory word keeps its
       registers unknown in a four-state netlist run, because the word is
       unknown until written
     - low
     - the baseline's excursion-limit gates were not taken
     - the locked bench on the netlist in four states (``test=track``
       failed with ``evt_valid`` unknown)

Review of the speed-grade plan (release 1.3)
--------------------------------------------

The plan for the 140 MHz grade was reviewed against the whole plan and the
released design for faults in ordinary operation, at limits and mode
changes, and against the budgets. The section was first drafted for
150 MHz with the port budgets scaled by the period, and both changed. Held
under review: the latency in cycles, the resets' length in both clocks,
scan shift, the register-port crossing, the memory window arithmetic and
the fast-to-slow ratio of the lead.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SG-1
     - the locked cases hold the 120 MHz ratio of three ``clk`` periods to
       a ``reg_clk`` period; at a faster ``clk`` the writes of
       ``test=settings`` land one to three edges later and the expected
       records no longer arise
     - serious
     - the model and the case generator take the ``clk`` period; the
       locked testbench runs unchanged at each grade's period on the cases
       generated for it (``tests/cases`` at 8.333 ns, ``tests/cases_140``
       and ``tests/power_140`` at 7.143 ns); the grade's power comes from
       its own set
     - ``make cases-check`` in CI (both sets byte for byte from the
       generator, and the workload case equal at both periods); the locked
       cases at 7.143 ns fail ``test=settings`` on the RTL with 56 checks
       (run record "Cases of the 140 MHz grade"); the 140 set passes on the
       RTL and on both netlists in the sign-off of ``pregel_tad_140``
   * - SG-2
     - 150 MHz is shorter than the memories' access: clock to ``A_DOUT`` is
       about 6.82 ns at the slow corner with OCV, and a host read granted
       on the cycle after a datapath read would start before the last
       access settled, which no Liberty arc shows
     - serious
     - the grade is 140 MHz, bounded by T - u >= t_acc; the memory window
       is recomputed for 7.143 ns and the lead is kept 0.1 ns inside it
     - the routed stages' memory reports give each macro's clock to
       ``A_DOUT`` at the slow corner against T - u and fail over it
       (6.767 to 6.812 ns against 6.893 ns; seen to fail at 6.667 ns);
       leads in the window at both corners
   * - SG-3
     - port budgets scaled by the period were kinder than the requirements,
       and hid that ``evt_ready``, which drives the event register's load
       enable and the FIFO pop directly, misses at 150 MHz
     - serious
     - the input and output delays stay 3.3, 3.75, 4.5 and 12 ns; the
       ``evt_ready`` path is read at the first placement
     - sign-off port budgets and slack of ``pregel_tad_140``; the
       ``evt_ready`` path in full at placement and on the routed layout
       (run record "Closure of the 140 MHz grade"); the random-ready run
       (``test=ready``) on the grade's netlists in the sign-off's gate
       simulation

Review of the four-template derivative plan (release 1.4)
---------------------------------------------------------

The plan for ``pregel_tad_t4`` was reviewed against the whole plan, the
released design's records and the locked testbench, for faults in ordinary
operation, at limits and mode changes, and against the budgets. Held under
review: throughput and the 18-cycle latency at four templates, the peak
word's use of all 32 bits, memory timing and the clock lead, the north
macro row's fit in the new edge, and the power inputs taken from release
1.2. The derivative's routing, sign-off and hand-off at release 1.4 cover
row T4-3 and the routed part of T4-1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T4-1
     - a shared change to the lanes timed only at the derivative's period;
       the 140 MHz grade's worst path runs from ``u_mf_bank.tap[2]`` to a
       product register at +0.397 ns, so a lane change that adds 0.5 ns
       passes at 8.333 ns and leaves that grade about 0.1 ns short, with
       no stage to add and no record cycle to move
     - serious
     - each lane change is placed with a tree and timed on
       ``pregel_tad_140`` first, then on ``pregel_tad`` and the
       derivative, before the derivative's freeze; one that the 140 MHz
       grade cannot close is not taken; equivalence with release 1.3's
       netlists is claimed only while the count's selection alone changed
     - worst lane path and WNS of all three levels at the tree stage for
       each lane change (run record "Power of the filter lanes in track
       following"); ``make equivalence-release-1.3`` on both two-template
       levels at the count's selection, run again at release 1.4 from
       commit ed76979, whose RTL is d7bbb8c's (run record "Release 1.4");
       setup slack of all three levels in the sign-off of release 1.4, the
       140 MHz grade's worst path still a lane path (run record "Release
       1.4")
   * - T4-2
     - the named power levers save nothing in track following, where each
       lane does a used multiply-accumulate in every cycle, and the bound
       per template was off
     - serious
     - levers that work at full rate (operand sign activity, tap and
       coefficient order, the multiplier's structure, the rest of track
       following); the bank's power is split into multipliers, flops and
       lane clocks first
     - power by module, clock branch and net on the derivative's own runs
       at the tree stage, with ``make bank-power``, before and after each
       change, with both ratios: track following 53.8% of search at the
       first layout and 52.1% at the freeze (run record "Power of the
       filter lanes in track following"), 53.0% at sign-off on the
       routed layout with extracted parasitics (run record "Release 1.4")
   * - T4-3
     - renaming the cell at hand-off breaks the 140 MHz grade's parent and
       leaves no RTL model of the name
     - serious
     - the cell stays ``pregel_tad`` in every view, and only the
       derivative's files and libraries carry ``pregel_tad_t4``; a chip
       holds one of the two blocks
     - ``make handoff LEVEL=pregel_tad_t4``: every view file and library
       named ``pregel_tad_t4``, each Liberty view holding the cell
       ``pregel_tad`` alone (checked by the view comparison), and the views
       against flat timing; the two-template levels' views under release
       1.3's file names, with their arcs listed against release 1.3's
       (run record "Release 1.4")
   * - T4-4
     - the locked workload was said to run two templates, but
       ``TEMPLATE_EN`` resets to all ones, so it runs four, two of them
       with zero coefficients
     - minor
     - the level's twelve runs are the locked ``workload`` and eleven of
       its own
     - the locked workload passes on the four-template RTL with
       ``cycles_per_sample`` 8 (run record "Cases of the four-template
       level")
   * - T4-5
     - the four-template case set does not fit the 400,000-cycle budget
     - minor
     - the set has a budget of its own, and the twelve runs stay under
       40 seconds together
     - 409,661 of 420,000 cycles; the twelve runs take 6.1 s of
       simulation; ``make cases-check`` holds the set to the generator
   * - T4-6
     - the outline estimate was low
     - minor
     - the derivative's own first synthesis sets the outline
     - core and die derived from the first synthesis (run record "First
       layout of the four-template derivative"); the floorplan check's
       starting utilization of 53.0%
   * - T4-7
     - the tap counter's selects, not the delay line, set the worst lane
       path, with 54 multiplexer bits at two templates and 86 at four
     - minor
     - the fan-out is planned; a tap counter at the lanes' centre made the
       tree stage worse and was not taken; the one-hot tap register with a
       copy of the select lines for each template (change C of the lane
       levers) takes the decoder off the path
     - worst lane path of each level at the tree stage: +0.979 ns
       (derivative at its freeze), +1.061 ns (120 MHz) and +0.315 ns
       (140 MHz) with the lane changes; at sign-off the worst setup path of
       the derivative (+0.411 ns) and of the 140 MHz grade (+0.257 ns) start
       at the tap register (run record "Release 1.4")

Review of the compact outline plan (release 1.5)
------------------------------------------------

The plan for ``pregel_tad_compact`` was reviewed against the released
floorplan, its routed layouts and the project's own checks, for whether the
released arrangement fits a die 15% smaller and what each check then holds
it to. The compact level's layout, sign-off and hand-off at release 1.5
cover the rows.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CO-1
     - the compact outline fails the project's own floorplan targets
       (62.8% starting utilization against 53 +- 1%, aspect 1.58 against
       1.5 +- 0.05, 68.6% placed against a 62% ceiling), and at the
       released placement density of 0.62 the rows keep 4.4% in hand
     - serious
     - the level's outline targets are its own settings, derived in the
       specification (62.8 +- 1%, 1.58 +- 0.05, placed at most 71%,
       placement density 0.70); the floorplan check reads each level's
       targets from its settings; the released levels keep 53% and 1.5 to 1
     - the floorplan check in CI on the compact level's placement (68.8%
       placed) and on the released levels with their targets; the compact
       placement held to the released targets fails four checks (run
       record "First layout of the compact level"); placed utilization at
       sign-off in the layout check (run record "Release 1.5")
   * - CO-2
     - the alternative arrangements do not fit: a turned 512x64 has its
       Metal4 supply bars parallel to the Metal5 macro stripes, a turned
       pair leaves the west pins about 180 um, and the narrow memory beside
       the keep-out moves ``u_mem_hmean1`` over 600 um from the channel
     - minor
     - the released rows and orientations are kept at 1.58 to 1; the lower
       harmonic pair is spaced for the narrower core, ``u_mem_hvar1``
       flush with the east edge, since at the released spacing global
       routing overflowed by 997 tracks on the vertical layers
     - macro orientation and fixed placement in the floorplan check and
       the early sign-off; overflow by layer of each arrangement and the
       read wires of every memory against release 1.4's (run record "First
       layout of the compact level"); the sign-off's grid check of the
       macros' supply connection
   * - CO-3
     - the spare-cluster count is fixed at 22
     - minor
     - the count is each level's setting; the compact level's grid keeps
       20 sites once ``u_mem_hvar1`` moves, and one cluster is added in
       the mouth between the lower memories, 21 in all; the integration
       notes give the sites per level
     - the layout check's spare-cell count on every level (21 and 22);
       compact-r1 with 20 clusters failed it (run record "First layout of
       the compact level")
   * - CO-4
     - the free-row arithmetic was a little pessimistic
     - minor
     - numbers restated: the placer finds 1,161,851 um2 of free rows, and
       the minimum feasible density after timing-driven growth is 0.585
     - the floorplan check's placed utilization at placement and in the
       layout check at sign-off (run record "Release 1.5")

Review of release 1.4
---------------------

Release 1.4 was read at commit e7f5201 for what it left unchecked and
unstated.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R14-1
     - the kit's extra DRC rules and the stricter antenna deck were run on
       the GDS of releases 1.0 to 1.3 but not on release 1.4's
     - serious
     - ``make extra-rules`` and ``make antenna-analysis`` run both on the
       final GDS of every level
     - counts and times of both decks on all four levels of release 1.5
       (run record "Release 1.5")
   * - R14-2
     - the current density of the power grid was never checked, and the
       sign-off leaves it to the project
     - serious
     - an own check of every supply wire segment and via against the
       technology LEF's limits, at scan shift and in touchdown search;
       ``make signoff`` fails on any segment over its limit
     - ``make current-density`` on every level, its worst figure per layer
       in the README, and the check seen to fail on a bad input (run
       record "Release 1.5")
   * - R14-3
     - the interface manual gives no outcome for a loss, a dropped strobe
       or an anomaly at the edge of the clearing write of ``LOST`` or
       ``ERRORS``
     - minor
     - the manual's ordering cases give it: the ``LOST`` clear applies one
       edge after the write, so losses at the write's edge and the next
       are not counted; the ``ERRORS`` clear applies at the write's edge,
       which drops only an event at that edge
     - ``make counter-clear-check``, a bench of ``pt_regs`` and
       ``pt_event`` that checks every field of both registers at the
       write's edge and the two after it, in CI; it fails on a copy of the
       RTL in which the count wins, or the clear is one edge late

Review of the metal-only ECO plan (release 1.6)
-----------------------------------------------

The plan for release 1.6 was reviewed against the whole plan, the register,
event and clock-crossing RTL, the interface manual, the release 1.1 ECO and
the sign-off's notes on frozen layouts and ECOs, for faults in ordinary
operation, at limits, errors and mode changes, and against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ME-1
     - a fix in the frozen RTL is synthesized anew by ``make release`` at
       every level, so no rebuilt layout equals release 1.5's, the layout
       comparison fails and the ECO finds no clear register; leaving the
       RTL as it is makes the counter clear bench fail at W+1
     - serious
     - the frozen RTL, tests and stage scripts stay; the RTL change, the
       model's rule, the bench's expectations and the manuals' rows are
       ``eco/eco2.patch``, which make applies to a copy; each level has an
       ECO configuration that names the copy; the compact level's release
       1.5 DEF has a content reference
     - ``make compare-layout-1.5`` (and ``compare-layout-1.4`` at the three
       older levels) in ``make signoff`` and ``make release``; the counter
       clear bench frozen and patched in CI (run record "Release 1.6")
   * - ME-2
     - the held layers were chosen before the changed nets' layers were
       known, and a stock ECO round routes the whole net again and moves
       its neighbours
     - serious
     - the two nets whose pins change are routed in a scratch layout in
       which every other wire is held as a fixed shape, and only their
       routes are spliced into the release 1.5 DEF; the listing on each
       release 1.5 layout puts both nets on Metal2 and Metal3, so Via3 and
       everything above it is held at every level
     - the sign-off's frozen-layout check per level with eight held
       layers: 0 cells added, removed, moved or resized and 2 nets
       rerouted; the eco2 DEF differs from release 1.5's in those two nets
       alone (run record "Release 1.6")
   * - ME-3
     - the plan claimed that the fix accounts for every lost record
     - serious
     - the claim is dropped; the interface manual states the read-to-clear
       window for both counters (26 to 29 ``clk`` edges at 120 MHz, 31 or 32 at
       140 MHz for a host at the testbench's pace), and the change claims
       only the alignment of ``LOST`` with ``ERRORS``
     - the top-level ``LOST`` clear bench with a loss or a dropped strobe
       at W, W+1 and W+2 of each write, on the patched RTL in CI and on
       every level's eco2 netlist in ``make signoff``
   * - ME-4
     - moving every load of the clear register's output also moves its
       scan connection
     - minor
     - only the functional loads move; the next flop's scan input, and at
       ``pregel_tad_140`` the hold buffer ahead of it, stay on the
       register's output
     - the scan flush and chain lengths at every eco2 layout
   * - ME-5
     - the layout check fails on a spare cell that drives a net
     - minor
     - the layout check takes the ECO's spare cells by name and counts them
       as used, at the eco2 layouts only; the change uses none
     - the layout check at every eco2 layout, seen to fail on a spare named
       as used that drives nothing and on a name that is no spare; the
       release 1.5 layouts keep their check unchanged
   * - ME-6
     - the register table also stated the old timing, and the decode gate,
       sized for one flop pin, drives the whole clear net
     - minor
     - both manual rows change with the patch; the new path is timed on
       each layout before and after the change, at 140 MHz too; the
       register's functional loads are one inverter beside it (three
       levels) or three cells within 25 um (``pregel_tad_140``), so the
       decode drives them without a spare buffer
     - the new path's slack per level and corner in the run record
       "Release 1.6" (worst setup at the slow corner +0.507 ns, at the
       ``pt_regs`` unit gate of ``pregel_tad_140``), with no slew,
       capacitance or fanout violation

The review also held, without a finding, that the combinational clear
opens both ``pt_event`` clock gates at W, that the register left behind has
no observable output while ``scan_en`` is low, that the frozen-layout keep
list can pass with the spare cells unused, and that the locked cases have
no loss near a ``LOST`` write.

Review of release 1.5
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R15-1
     - the release 1.5 record gave the compact level's core as 1,868.64 x
       1,183.14 um with an area of 1,808,250 um2, which is the sign-off's
       core figure, the bounding box of the placement rows
     - minor
     - the record gives both figures, each named by what it measures: the
       core of 2,210,863 um2 and the rows' box of 1,808,246 um2, since the
       core's band above y = 979.02 um holds no rows
     - the rows read from the compact level's release 1.5 DEF (run record
       "Release 1.5", section on the compact level)

Review of the 1,024-wedge derivative plan (release 1.7)
-------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W-1
     - merging release 1.6's patch into the head's RTL and laying the
       released levels out again would remove the clear register, so no
       9-bit level would rebuild to its release 1.5 layout, ``eco2`` would
       leave the head, and four products on release 1.6's masks would get
       new base layers and views for no change of function
     - serious
     - the released levels stay as released at 1.6; the head's RTL takes
       ``WEDGE_BITS`` with every 9-bit netlist byte for byte release 1.5's;
       the derivative is built from a copy with the patch applied; its
       copy at 9 bits is proven equal to release 1.6's patched synthesis
     - every 9-bit synthesis held to release 1.5's sha256 (flow, CI,
       ``make signoff``); the patched synthesis held to release 1.6's;
       ``make w1024-copy-equivalence``; the four levels rebuilt to release
       1.5's and 1.6's DEFs (run record "Wedge width and the released
       netlists"), and again in both release runs of 1.7, whose ``eco2``
       sign-off figures equal release 1.6's (run record "Release 1.7")
   * - W-2
     - nothing locked would check the derivative's function, so the lock
       check would pass after an edit that weakens its bench or cases
     - serious
     - the derivative's bench and case sets join the lock at its RTL
       freeze, with its outline
     - the bench ``tb/pregel_tad_w1024_tb.sv`` and the folders
       ``tests/cases_w1024`` and ``tests/power_w1024`` are in the lock as of
       b3cbe85, with the die-area goal (bc181e4); ``signoff lock`` and every
       run of the derivative's sign-off compare them (lock 3 of 3), and its
       bench passes 16 of 16 on the RTL and the routed netlists (run record
       "Routing and sign-off of the 1,024-wedge derivative")
   * - W-3
     - the read-path figures did not use the specification's terms; with
       its flop setup and register offset the read path's lower bound on
       the lead rises to about +0.1 ns, and at the fast corner the upper
       bound is the read path's hold
     - minor
     - both bounds at both corners in the specification's terms from the
       1,024-word macros' Liberty: 0.95 to 4.15 ns slow and 0.41 to 2.42 ns
       fast, checked 0.1 ns inside
     - the lead of every macro at both corners against the derivative's
       window at the tree stage (``make tree-memories``, run record "First
       layout of the 1,024-wedge derivative") and after extraction at the
       routed stages, which fail outside it: 1.446 to 1.460 ns slow and
       0.587 to 0.601 ns fast, with read setup +1.29 to +1.43 ns and read
       hold +1.86 to +1.92 ns (run record "Routing and sign-off of the
       1,024-wedge derivative")
   * - W-4
     - the generator's cycle budget was keyed by template count, so the
       derivative's sets would stop on the two-template budget
     - minor
     - the budget is keyed by template count and wedge width; the
       derivative's is 500,000 cycles
     - ``make cases-check`` generates every released set unchanged and the
       derivative's sets (490,608 cycles after the falling pass over word 0
       was added at b3cbe85)
   * - W-5
     - the draft said the locked cases pass at the four 9-bit levels, but
       the four-template RTL fails some of them and ``settings`` fails at
       7.143 ns
     - minor
     - each 9-bit level runs the locked bench unchanged on its own released
       case set
     - each level's bench in CI (``signoff run --only design,bench``)
   * - W-6
     - the power runs were counted as three, and the locked ``strobing``
       case drives a 9-bit index
     - minor
     - the derivative's power set has its own ``strobing`` case at 10 bits
     - the derivative's power runs at the tree stage and at sign-off on its
       four runs (search, track following, heads unloaded, strobing; run
       record "Routing and sign-off of the 1,024-wedge derivative")
   * - W-7
     - only history words 0 and 16 got a falling pass in the derivative's
       cases, so a one-bit decode fault in the valid bits of words 1, 3,
       15, 18 and 31 survived the model
     - serious
     - an own sweep outside the locked cases gives every history word of
       both groups a falling pass after a clear, at 10 bits on the
       derivative and at 9 bits on release 1.6's RTL, with the locked
       cases unchanged
     - ``make history-words-rtl`` and ``history-words-netlist`` at both
       widths (pass), ``make history-words-faults`` (ten RTL copies with a
       bit-4 decode fault in words 1, 3, 15, 18 and 31 of both groups fail
       at 10 bits, six at 9 bits), in ``make signoff`` and ``make release``
       and on the RTL in CI (run record "History-word sweep"); the 9-bit
       sweep found no miss in release 1.6
   * - W-8
     - the interface manual did not say which predicted index a cause-3
       anomaly record carries, nor what ``STATUS``'s wedge-open bit shows
       for a foreign wedge
     - minor
     - both stated for every level from the RTL's behaviour: the prediction
       from the last accepted strobe, unchanged by the ignored strobe; the
       open bit set with the foreign index, as for any wedge
     - a cause-3 record and a ``STATUS`` read in a foreign wedge in the
       sweep at both widths, each seen to fail once on a wrong expectation
       (``make history-words-expectations``)

Findings on release 1.7
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F-1
     - with ``learn_revs`` = 15 neither group ever armed: the tick count
       behind ``STATUS`` stops at 15 and arming compared it above
       ``learn_revs``, so no asperity, excursion or contact was flagged and
       a started search waited for ever
     - serious
     - a flag of each group keeps a sixteenth tick since the clear, and a
       group arms at ``learn_revs`` + 1 ticks for every setting; ``STATUS``
       still shows 15
     - the ``learn15`` case of the wedge-rule sets on the RTL and the
       routed netlist of every level, and an RTL copy with the flag left
       out that must fail it
   * - F-2
     - ``servo_track_change`` held high for k cycles cleared both groups k
       times, so a search in wait or dwell sent k restart records, a long
       pulse filled the general FIFO, and a strobe in the pulse's first
       cycle began a wedge that the next cycle discarded
     - serious
     - the clear is taken once a pulse, at the first edge that captures the
       pin high, from a second pin register
     - the ``track_hold`` case of the wedge-rule sets on the RTL and the
       routed netlist of every level, and an RTL copy with the clear taken
       from the pin register alone that must fail it
   * - F-3
     - the interface manual gave single figures for the register port
       (``reg_ack`` after 5 ``reg_clk`` cycles, back-to-back accesses 27
       ``clk`` edges apart at 120 MHz), which hold only at some phases of
       the two clocks
     - minor
     - the manual gives the ranges (5 or 6 cycles; 26 to 29 edges at
       120 MHz, 31 or 32 at 140 MHz) and the crossing's uncertainty of up
       to one ``reg_clk`` cycle, and states seventeen orderings that it
       left open
     - documents only; the testbench keeps to the 8-cycle bound
