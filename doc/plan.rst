Pregel-TAD specification
========================

Pregel-TAD detects thermal asperities and head-disk contact for the active
head of a hard-disk drive. It takes two 15 MS/s sample streams from the
analog front end, an embedded contact sensor (ECS) stream and a
reader-envelope stream, removes a per-wedge baseline from both, runs two
matched filters on the reader stream, demodulates ECS energy at eight
harmonics of the air-bearing frequency, keeps per-wedge histories of the
followed track in six SRAM macros, and runs the touchdown search that sets
the heater code. Detections leave as 64-bit event records on a valid/ready
port. The block is hardened flat as the level ``pregel_tad`` on IHP SG13G2
with a 120 MHz sample clock.

Ports, registers, event records and the ordering rules at the ports are in
the Pregel-TAD interface manual. This document gives the function, the
arithmetic and the implementation plan.

Conventions
-----------

Fixed-point formats
~~~~~~~~~~~~~~~~~~~

Every signal is two's-complement fixed point with a word length W and a
fraction length F, written s(W,F), or unsigned, written u(W,F), as in
"Fixed-Point Design" (section "Fixed-Point Data Types") and
"fixed-point thoughts : part one". The raw value X of a signal is the
integer in its bits, and its real value is X times 2^-F.

Operands are quantized to their stated formats before each operation, and
binary points are aligned by appending zero fraction bits before an add.
Products and sums are exact in the widths given. Requantization is written
R(x, W, F): x is rounded to F fraction bits, half away from zero, and then
saturated to the range of the format. In raw terms, a right shift by k > 0
with rounding is::

    rshr(X, k) = sign(X) * floor((|X| + 2^(k-1)) / 2^k)

and a shift by k <= 0 is a multiplication by 2^-k. ``sat(X, W)`` limits X
to [-2^(W-1), 2^(W-1)-1] for a signed and to [0, 2^W-1] for an unsigned
format. The NumPy model in ``model/`` implements these two functions once
and uses them for every step below, and the RTL gives the same bits.

Cycles and edges
~~~~~~~~~~~~~~~~

All times are edges of ``clk``. The capture edge of an input is the edge at
which its pin register samples it. ``E+n`` is the n-th edge after ``E``.
A sample or strobe "at C" means one captured at edge C.

Samples and wedges
------------------

Sample capture
~~~~~~~~~~~~~~

``pt_afe_capture`` registers both streams at the pins. A strobe captured at
C is accepted when ``proc_en`` is set, the block has seen a wedge strobe
since ``proc_en`` rose or the reset ended, and no accepted strobe of the same
stream was captured at C-7 to C-1. A strobe that meets the first two
conditions but fails the spacing rule is dropped and counted in
``ERRORS``. Only accepted samples are processed below. ECS samples are
s(12,11) and reader samples s(10,9).

Wedges and revolutions
~~~~~~~~~~~~~~~~~~~~~~

``pt_wedge_ctrl`` accepts a wedge strobe at T when ``proc_en`` is set and
the previous accepted strobe was captured at T-64 or earlier. A strobe less
than 64 cycles after the previous one is ignored and reported as anomaly
cause 3. The minimum wedge length is therefore 64 cycles, which is the
length of the wedge-end schedule below. A wedge of 128 cycles or more is
recommended so that each wedge holds at least eight samples of each stream.

With ``WEDGES`` = N-1, the predicted index is the previous index plus one,
modulo N. An index other than the predicted one is reported as anomaly
cause 2 and is otherwise processed normally. An index of N or more is
reported as cause 1 only. It makes the wedge foreign: it reads and writes
no history and its words are invalid. The first wedge after the reset,
after ``proc_en`` rises or after a write of ``WEDGES`` has no prediction and
no anomaly of cause 2. The first wedge after the reset or after ``proc_en``
rises is not a tick.
A foreign index counts as the previous index for the next prediction and
tick, so the prediction after it is 0. Anomaly records arise at T+1 and carry the new wedge
for causes 1 and 2 and the current wedge for cause 3. ``ERRORS`` counts
every anomaly, whether or not its record is enabled. When ``proc_en`` falls,
the open wedge is dropped without a write-back.

A revolution tick occurs at each accepted strobe whose index is less than
or equal to the previous accepted index. With one wedge per revolution,
every strobe after the first is a tick. A revolution counter, modulo 16,
counts ticks and is carried in every record.

An accepted sample at C belongs to the latest wedge whose strobe was
accepted at T <= C. Samples before the first wedge strobe are ignored. The
sample number of a sample is the count of earlier accepted samples of its
stream in the same wedge, saturating at 255. A wedge is complete when it
has at least 2^L accepted samples of each stream that its group uses, where
L is ``wedge_log2``. Per-wedge sums run over the first 2^L accepted
samples of the stream only.

History memories
----------------

Words
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - memory
     - field
     - format
   * - ``u_mem_base``
     - [19:0] ECS baseline b_e; [39:20] reader baseline b_r; [63:40] ECS
       mean square q
     - s(20,19); s(20,19); u(24,22)
   * - ``u_mem_peak``
     - [8t+7:8t] peak P_t of template t, for templates 0 and 1; [31:16]
       written as 0
     - u(8,0)
   * - ``u_mem_hmean0``, ``u_mem_hmean1``
     - [16j+15:16j] mean m of slot j (slots 0 to 3 and 4 to 7)
     - u(16,16)
   * - ``u_mem_hvar0``, ``u_mem_hvar1``
     - [16j+15:16j] variance v of slot j
     - u(16,8) in units of m squared (raw v is d^2 / 256)

Each memory is addressed by wedge index. The base and peak memories form
the reader group, and the four harmonic memories the harmonic group.

Schedule
~~~~~~~~

For each accepted strobe at T that ends wedge o and begins wedge n, each
memory performs one write-back of o and then one read of n, in that
order, between T and T+40. Because the write precedes the read, the read
of n returns o's result when both have the same index (one wedge a
revolution, or a repeated index), and every update starts from the
immediately preceding result. No prefetch and no forwarding path is
needed. The exact cycles inside the window are the implementation's,
within these rules:

- every sample at T+16 or later uses the base and peak words of n;
- every sample from T to T+15 uses the words of o, although it belongs to n
  (at 15 MS/s that is at most two samples of each stream);
- wedge o's contact decision uses o's mean and variance words, and its
  contact record arises at T+40;
- all writes of o are done by T+40.

When no wedge ends at T because ``proc_en`` fell after the last accepted
strobe, the samples from T to T+15 use the words of the dropped wedge. For
the first wedge after the reset, these samples see invalid words.

The switch at T+16 follows from the base memory. Its word for o holds the
mean square of a sample captured as late as T-1, whose square enters the
wedge sum at T+4 and gives the new word at T+9. The write of o and then the
read of n put n's word in use at T+16, with one cycle to spare for the host
window. In the implementation the base memory writes at T+12 and reads at
T+14, the peak memory writes at T+18 and reads at T+25, and the harmonic
memories write at T+39 and read at T+40.

The macros power up with arbitrary contents, so each group has a
history-valid vector of 512 bits. A word read from a wedge whose bit is
clear is invalid. An invalid word is used as zero in the baseline, and it
disables every threshold that rests on it.

Clears and validity
~~~~~~~~~~~~~~~~~~~

A clear of a group sets its valid vector to zero, resets its revolutions
since the clear to zero, and makes every word of that group in use or in
flight invalid from the clear's edge on. It is caused by:

- ``rst_n``, a write of ``WEDGES`` and each pulse of
  ``servo_track_change``, at the first edge that captures it high: both
  groups;
- a write of ``TEMPLATE_EN``, ``COEF``, ``MF_SHIFT`` or ``WEDGE_CFG``:
  the reader group;
- a write of ``NCO_FTW``, ``HARM_NUM0``, ``HARM_NUM1``, ``STATS_CFG`` or
  ``WEDGE_CFG``, and a write of ``CONTROL`` that raises ``hdemod_en``: the
  harmonic group.

Further high cycles of a track-change pulse clear nothing, and the pin must
be captured low before it can clear again. A wedge with strobe T that ends
at strobe T' is discarded for a group when a clear of that group is
captured at X with T < X <= T'+40. A clear at the same edge as the strobe
T applies first, so that wedge is clean. A discarded wedge sets no valid
bit and gives no contact decision. Its memory words may or may not have
been written, but they stay invalid.

At the write-back of a complete wedge that is not foreign and not
discarded, the group's bit for its index is set. The reader group needs
2^L samples of both streams, the harmonic group 2^L ECS samples with
``hdemod_en`` set over the span given in "Settings in flight". An
incomplete wedge writes nothing and changes no bit.

A group is armed once its count of ticks since the clear reaches
``learn_revs`` + 1, for every ``learn_revs`` from 0 to 15. The first tick
after a clear closes a partial revolution, so arming needs ``learn_revs``
whole revolutions at every setting. The count shown in ``STATUS`` stops at
15, and a sixteenth tick is kept apart, so at ``learn_revs`` = 15 a group
arms at the sixteenth tick while ``STATUS`` still shows 15. Detection on a
word needs the word valid and its group armed. A sample captured at C
keeps, through its pipeline, the validity and arming that stand after edge
C, so a clear captured at C already applies to it and a later clear does
not. Likewise a tick at T already counts for a sample captured at T. The
flag of a sample captured before a clear is free when its threshold comes
from a word that the clear discards. A wedge's contact decision uses the
arming that stood before the tick of the strobe that ends it. Register
settings are not fixed at the capture. Each is read by the stage that
uses it, at the edges given in "Settings in flight".

Baseline
--------

``pt_baseline`` handles each stream alike. For the ECS stream, with sample
x of s(12,11), baseline b of s(20,19) (zero when invalid) and tracker t of
s(20,19), all aligned to 19 fraction bits::

    d  = x - b - t                         s(22,19), exact
    r  = R(d, 13, 11)                      ECS residual
    t' = sat(t + rshr(d, track_shift), 20) tracker after the sample

The reader stream is the same with x of s(10,9) and its residual
R(d, 11, 9). A ``track_shift`` of 0 is read as 1. The trackers are reset
only by ``rst_n``.

Over the first 2^L samples of each stream in a wedge, the unit sums the
samples (ECS raw at 11 fraction bits in s(20,11), reader raw at 9 fraction
bits in s(18,9)) and the squared ECS residuals (r^2 raw at 22 fraction
bits in u(32,22)). At the wedge end, for a complete wedge::

    mean_e = sat(rshr(SX_e * 2^8, L), 20)    s(20,19)
    mean_r = sat(rshr(SX_r * 2^10, L), 20)   s(20,19)
    q_w    = sat(rshr(SQ, L), 24)            u(24,22)

With a valid word, each field moves toward its wedge value by
``base_shift``: ``b' = sat(b + rshr(mean - b, base_shift), 20)`` and
``q' = sat(q + rshr(q_w - q, base_shift), 24)``. With an invalid word, the
fields take the wedge values.

ECS excursion
~~~~~~~~~~~~~

For an ECS sample whose base word is valid with the reader group armed, the
excursion flag is ``r^2 * 16 > exc_gain * q`` in raw integers (r^2 at 22
fraction bits, ``exc_gain`` u(8,4), q u(24,22)). The first flagged sample
of a wedge, counted whether or not records are enabled, gives an
excursion record, which arises at C+4 for a sample at
C, with the squared residual saturated to u(24,22).

Matched filters
---------------

``pt_mf_bank`` holds ``NUM_TEMPLATES`` filters of 16 taps on the reader
residual. ``NUM_TEMPLATES`` is set for each level by its configuration
package (section "Four-template derivative"). It is 2 in ``pregel_tad``
and ``pregel_tad_140``, the count from two to four that came nearest the
planned 31,000 cells at trial synthesis (run record "Template count at
trial synthesis"), and 4 in ``pregel_tad_t4``. It sizes the filter bank,
the template registers and the threshold compares. The register map and
the record formats keep room for four templates. At two templates,
templates 2 and 3 are absent, so their registers are unmapped and their
fields of the peak word and of the asperity record are 0.

Each accepted reader sample shifts its residual r (s(11,9)) into a
16-entry delay line, which holds zeros after the reset and is not cleared
otherwise. For template t with coefficients c_t[k] of s(8,7)::

    acc_t = sum over k = 0..15 of c_t[k] * r[n-k]   s(23,16), exact
    v_t   = min(255, rshr(|acc_t|, 8 + s_t))        u(8,0) magnitude

where s_t is the template's field of ``MF_SHIFT``. A disabled template
gives v_t = 0 and no flag. Each template has two MAC lanes, for taps 0 to
7 and 8 to 15, that take taps k and k+8 in the same cycle. The two products
are summed into one product register per template and added into one
accumulator per template. The lanes finish in the eight cycles of a sample,
so every template count from 2 to 4 keeps one sample per 8 cycles. A
disabled template's lanes are clock gated and their multiplier operands
held.

The lanes are built for low activity at full rate, because in track
following every lane cycle does a used multiply-accumulate. The delay line
holds each residual with its ten low bits inverted where it is negative,
so a residual near zero keeps its upper bits low whatever its sign. Each
lane recodes that form of the sample, not the coefficient, into six
radix-4 digits, so the rows of the upper digits hold still for a small
residual, and a zero coefficient clears every row. The rows enter the sum
unsigned with their sign bits inverted, and one constant corrects them.
The tap register is one-hot, and each template takes its own copy of the
eight select lines through its enable, which also holds a disabled
template's coefficients at zero. The arithmetic is exact, so the product
and the accumulator hold the same values as a plain two's-complement
multiply-accumulate (run record "Power of the filter lanes in track
following").

After a scan load the tap register holds whatever its chain left in it,
which need not be one-hot: with no bit set, or more than one, the selects
of several taps or of none are high, and the products of the sample in
progress are wrong. Each accepted sample restarts the register at tap 0,
so a wrong pattern lasts until the next sample. The delay line, the
product and accumulator registers and the rest of the bank also hold chain
data. A functional reset (``rst_n`` low for its minimum length, with
``scan_mode`` low) is therefore needed after test and before the filter is
used: it puts the tap register at rest (tap 7) and clears the delay line,
the sequence and the accumulators.

Asperity detection
------------------

``pt_asperity`` compares each template magnitude with a threshold from the
peak word in use::

    thr_t  = min(511, rshr(P_t * peak_gain, 4) + peak_margin)
    flag_t = v_t > thr_t

A flag needs the peak word valid, the reader group armed and the template
enabled. When any template flags, and ``asp_rec_en`` is set, one asperity
record carries the mask of all templates that flagged and the magnitudes of
both templates. It arises at C+16 for a reader sample captured at C.

The wedge peak of template t is the largest v_t over all samples of the
wedge. At the write-back, a template that flagged in the wedge keeps its
stored peak, so a recurring asperity stays above the threshold on the next
revolution. Otherwise, with a valid word
``P' = sat(P + rshr(peak - P, peak_shift), 8)``, and with an invalid word
``P' = peak``, even for a template that flagged. A disabled template
writes 0, and the fields of absent templates are always written as 0.

Reader path timing
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - step, for a reader sample captured at C
   * - C
     - sample and strobe captured at the pin
   * - C+1, C+2
     - baseline and tracker subtracted, residual requantized
   * - C+3
     - residual shifted into the delay line
   * - C+4 to C+11
     - eight MAC steps, the products of taps k and k+8 loading at C+4+k
       and accumulating one edge later
   * - C+12, C+13
     - lane sum, requantized template magnitudes
   * - C+14
     - threshold compare and flags
   * - C+15
     - record formatted
   * - C+16
     - record arises at the event unit
   * - C+17
     - record in the output register, ``evt_valid`` high
   * - C+18
     - transferred if ``evt_ready`` is high

The accumulate loop cannot take more stages without breaking the 20-cycle
bound, so its timing is met by placement and sizing.

Harmonic demodulation
---------------------

``pt_hdemod`` runs only while ``hdemod_en`` is set. A phase accumulator phi
of u(24,24) advances by ``NCO_FTW`` after each accepted ECS sample, and is
reset by ``rst_n`` and by each harmonic clear. The first ECS sample
captured at or after the edge of the clear uses phi = 0. For slot j with
harmonic number h_j, the sample at phase phi uses::

    a_j = ((h_j * phi) mod 2^24) >> 14        10-bit phase
    sin = S(a_j), cos = S((a_j + 256) mod 1024)

The quarter-wave table holds ``T[i] = floor(1023 * sin(2*pi*(i+0.5)/1024)
+ 0.5)`` for i = 0 to 255, and S(a) is T[i], T[255-i], -T[i] and -T[255-i]
in quadrants a >> 8 = 0, 1, 2 and 3, with i = a mod 256. Sine and cosine
are s(11,10). The ECS residual is requantized to e = R(r, 12, 10), and each
slot integrates ``e * cos`` and ``e * sin`` (s(22,20), exact) over the
first 2^L samples of the wedge into I_j and Q_j of s(29,20). The slots take
one cycle each, so eight slots fit the eight cycles of a sample.

At the end of a complete wedge::

    Iq = sat(rshr(I, L + 6), 16)                         s(16,14)
    Qq = sat(rshr(Q, L + 6), 16)
    E  = sat(rshr(Iq^2 + Qq^2, 12 + energy_shift), 16)   u(16,16)

Harmonic statistics
-------------------

``pt_hstats`` compares each slot's energy with the mean and variance of
that wedge's words, with m of u(16,16) and v raw equal to d^2 / 256::

    d     = E - m                                  s(17,16)
    vf    = max(v, var_floor)
    cross = d > 0 and d^2 > k2 * vf * 16           raw integers

``k2`` is k squared in u(8,4), so the test is d > k times the standard
deviation without a root. A crossing needs the words valid, the harmonic
group armed and ``hdemod_en`` set when the statistics start. The slots
that cross and are set in ``HARM_EN`` form the contact mask. The edges at
which these settings are read are in "Settings in flight". A wedge with a
non-zero mask is a contact wedge and, with ``contact_rec_en``, gives a
contact record at T+40 of the strobe that ends it.

The update skips every slot that crossed. Otherwise, with valid words::

    m' = sat(m + rshr(d, stats_shift), 16)
    v' = sat(v + rshr(sat(rshr(d^2, 8), 27) - v, stats_shift), 16)

and with invalid words m' = E and v' = 0, so the variance floor holds
until the variance has grown.

Touchdown search
----------------

``pt_touchdown`` steps the heater code and looks for contact.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - state
     - name
     - behaviour
   * - 0
     - idle
     - heater code held; a start command with ``hdemod_en`` set loads
       ``td_start`` and enters wait
   * - 1
     - wait
     - until the harmonic group is armed, then dwell
   * - 2
     - dwell
     - evaluates each whole revolution at the current code
   * - 3
     - done
     - contact declared, heater backed off; a start command with
       ``hdemod_en`` set restarts
   * - 4
     - stopped
     - limit reached or aborted, heater code 0; a start command with
       ``hdemod_en`` set restarts

A revolution is the set of wedges begun between two ticks. It is hot when
at least ``td_m`` of its wedges with an index below ``td_n`` are contact
wedges. Each tick at T is evaluated at T+41 when the search stands in dwell
after T+40. The first evaluation in dwell only starts counting, and each
later one evaluates the revolution that the tick closed:

1. A hot revolution adds one to the consecutive count, and a cool one sets
   it to zero.
2. When the count reaches ``td_consec``, contact is declared: the contact
   code is the heater code, the heater code becomes the heater code minus
   ``td_backoff`` (not below 0), a touchdown record of event 1 arises, and
   the state is done.
3. Otherwise the dwell count rises by one. When it reaches ``td_dwell``,
   the code steps by ``td_step`` and both counts return to zero. A step
   past ``td_limit`` instead sets the heater code to 0, gives event 2 and
   stops.

Contact must be seen at one code, so ``td_consec`` must not exceed
``td_dwell``. Wait moves to dwell one edge after the harmonic group stands
armed with ``hdemod_en`` set. The tick at T that arms the group raises its
count of ticks at T+1, so the search enters dwell at T+2 and that tick's
evaluation is the first one in dwell.

A ``TD_CMD`` write at X is acted on at X+1. A start loads ``td_start`` and
enters wait at X+1, and with the group already armed it enters dwell at
X+2. A start written up to T+38 is therefore evaluated at T+41 of the tick
at T, and one written from T+39 on waits for the next tick. An abort in
wait, dwell or done sets the code to 0, gives event 3 and stops at X+1,
ahead of an evaluation at the same edge, so an abort written up to T+40
comes before the evaluation at T+41 and one written later follows it. The
edges at which the search reads its settings are in "Settings in flight".

The search never steps without armed thresholds. A clear of the harmonic
group, or ``hdemod_en`` falling, during wait or dwell sets the heater code
back to ``td_start`` and returns to wait, with event 4, so the histories
relearn at the safe starting code. A pulse of ``servo_track_change``
clears the group once, however long it stays high, so it restarts a search
once. A clear captured at edge X changes the state at X+1. A restart at the
edge of an evaluation comes first, and that evaluation is not made. An
abort comes ahead of a restart at the same edge. ``heater_code`` takes a
new code one edge after the state change, and records of this unit arise
at the edge of the change.

Event unit
----------

``pt_event`` formats records and serves the event port, with the queue
sizes, priorities and loss rules of the interface manual. Records arise at
the edges given above: anomaly at T+1, excursion at C+4, asperity at C+16,
contact at T+40 and touchdown at T+41 or one edge after a command loads. At
each edge, the output register, when empty or sending, takes the head of the
asperity queue, else an asperity record arising for the bypass, else the
head of the general FIFO. Each general source holds one record after the
edge at which it arises, and at each edge the highest-priority held record
is written into the FIFO, or lost when the FIFO held 16 entries before that
edge. An arising asperity record that neither goes to the output register
nor finds space in a queue that held fewer than 4 entries before the edge
is lost. A FIFO entry can leave at the edge after it was written.

Lost records are counted in the two saturating fields of ``LOST``. A
``LOST`` write clears both fields at its own edge, with priority over a
loss at that edge, in the same way as an ``ERRORS`` write clears its
fields.

Register port and registers
---------------------------

``pt_reg_cdc`` holds the register-port front end in ``reg_clk``. It
captures the request fields into holding registers when it is idle and
sees ``reg_req``, and raises a request level that crosses into ``clk``
through ``pt_sync``. The holding registers have no reset and change only
when the front end is idle with the acknowledge low, so the ``clk`` side
always reads complete fields. The ``clk`` side performs the access once on
the rising request level, holds the read data, and raises an acknowledge
level that crosses back through ``pt_sync``. The front end then raises
``reg_ack`` with the data, and the four phases unwind in the same way. The
handshake control is reset by ``reg_rst_n`` and also by ``rst_n``, through
the reset synchronizer of the ``reg_clk`` domain, so no acknowledge can
leave while the ``clk`` domain is in reset.

``pt_regs`` holds the register file in ``clk``, with a clock gate for each
register group enabled by that group's write, and the memory window. The
clears of ``LOST`` and ``ERRORS`` are decoded from the write in the cycle
of the access, so both sets of counters and their clock gates see the clear
in that cycle and clear at the write's edge.

Settings in flight
~~~~~~~~~~~~~~~~~~

A write takes effect at the edge X at which its register loads, and a
clearing write clears its groups at the same edge. A stage that reads a
setting after edge E uses the value held from E to E+1, so a write at X
reaches it when X <= E. The reads for a sample captured at C are:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - setting
     - read by
     - after edge
   * - ``proc_en``
     - acceptance of a sample or wedge strobe
     - C
   * - ``track_shift``, ``learn_revs``
     - tracker step and arming compare
     - C+1
   * - ``exc_gain``
     - excursion limit
     - C+1
   * - ``hdemod_en``
     - demodulator input, which drops the sample while it is clear
     - C+2
   * - ``exc_rec_en``
     - excursion record
     - C+3
   * - ``TEMPLATE_EN`` bit t, ``COEF`` taps k and k+8
     - MAC step of tap k, for k = 0 to 7
     - C+3+k
   * - ``TEMPLATE_EN``, ``MF_SHIFT``
     - magnitude
     - C+12
   * - ``TEMPLATE_EN``
     - flag
     - C+13
   * - ``peak_gain``, ``peak_margin``
     - threshold register, loaded at L
     - L-2, L-1
   * - ``asp_rec_en``
     - asperity record
     - C+14

For the wedge o that began at strobe T_o and ends at strobe T:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - setting
     - read by
     - after edge
   * - ``anomaly_rec_en``
     - anomaly record
     - T
   * - ``hdemod_en``
     - demodulation of the samples of o
     - every edge from T_o+2 to T+1
   * - ``TEMPLATE_EN``
     - peak write-back
     - T+15
   * - ``hdemod_en``
     - crossings, at the start of the statistics
     - T+17
   * - ``HARM_EN`` bit j
     - contact mask, slot j
     - T+20+j
   * - ``contact_rec_en``
     - contact record
     - T+39
   * - ``td_n``
     - count of o toward a hot revolution, at T+40
     - T+39
   * - ``td_m``, ``td_consec``, ``td_dwell``, ``td_step``, ``td_limit``,
       ``td_backoff``
     - evaluation of the tick at T, at T+41
     - T+40

The touchdown sequencer acts at the edge after a command or a clear. For a
``TD_CMD`` write at X, and for a harmonic clear captured at C or a fall of
``hdemod_en`` at C:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - setting
     - read by
     - after edge
   * - ``td_start``, ``hdemod_en``
     - start, at X+1
     - X
   * - ``td_start``
     - restart, at C+1
     - C

The MAC step of tap k runs only while the template's bit is set. A template
whose bit changes between C+4 and C+11 skips the steps at which the bit is
clear, and its product register and accumulator keep their contents over
them, so its magnitude and flag for that sample are free. A ``COEF`` write
at X from C+4 to C+11 gives the sample the new coefficients for taps
k >= X-C-3 and the old ones for the taps below.

The threshold register loads at T+29 with the peak word of the new wedge,
and two edges after each ``ASP_CFG`` write. A load at L takes
``peak_gain`` as it stands after L-2 and ``peak_margin`` as it stands after
L-1, and the compare uses the register as it stands after C+13. A write at
X therefore applies to samples captured at X-11 or later. The one
exception is a write at T+28, after which the sample at T+16 meets the new
margin with the old gain.

Writes of ``TEMPLATE_EN``, ``COEF`` and ``MF_SHIFT`` clear the reader group,
but a sample captured before the clear keeps its validity and arming, so it
can still flag with the new values.

The demodulator takes the samples of o, captured from T_o to T-1, at
T_o+2 to T+1. A fall of ``hdemod_en`` at T+1 leaves o incomplete, with no
write-back, decision or record, and a fall at T+2 or later leaves it
complete. A complete wedge crosses only with ``hdemod_en`` set after T+17.
A fall from T+2 to T+17 writes the update of every slot with no crossing.
A fall from T+18 on still gives o's crossings, its contact decision and,
with ``contact_rec_en``, its contact record, and the crossed slots keep
their words.

Resets
~~~~~~

Both resets assert asynchronously and are released through
``pt_reset_sync`` in their domain, which ``scan_mode`` bypasses. The
minimum length of each is 100 ns. At 120 MHz and 40 MHz, that is 12 and 4
cycles, which covers the two release stages of both domains and the two
synchronizer stages of each handshake direction, so every handshake level
is back at zero before either domain leaves reset. A reset of one domain
alone has the effects that the interface manual lists.

Clocks and clock gating
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 18 52

   * - clock
     - functional
     - shift
     - contents
   * - ``clk``
     - 8.333 ns
     - 40 ns
     - the datapath, memories, register file and event port
   * - ``reg_clk``
     - 25 ns
     - 40 ns
     - the register-port front end

``pt_reset_sync`` releases each reset in its own domain, and ``pt_sync``
carries the two handshake levels of the register port. No other signal
crosses between the clocks.

Every register that changes only on a strobe or an access is behind a
``pt_clock_gate``, an ``sg13g2_slgcp_1`` whose test enable is ``scan_en``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - group
     - enable
   * - sample pin registers and baseline path
     - the stream's strobe
   * - matched-filter delay line
     - reader residual
   * - each template's MAC lanes
     - template enabled and a sample in progress
   * - harmonic demodulator
     - an accepted ECS sample in progress, the close sequence that runs
       from T+2 to T+17 at every strobe (also with ``hdemod_en`` low), a
       harmonic clear and the cycle after it, and ``hdemod_en`` low while
       the open wedge is still intact
   * - harmonic statistics
     - the start of a complete wedge's statistics (``energy_valid`` with
       ``energy_complete``) until its last slot is written
   * - touchdown sequencer, straight from ``clk`` without a unit gate
     - a command, a harmonic clear, a change of ``hdemod_en``, a
       revolution evaluation, a wedge decision, the arming in wait, or an
       event in flight
   * - history-valid vectors, 32-bit words
     - a write-back or clear of that word
   * - each memory's capture and write registers
     - an access of that memory
   * - event FIFO, asperity queue, output register
     - a push or a pop
   * - each register group
     - a write of that group

The gates form two levels. Each unit (``pt_baseline``, ``pt_mf_bank``,
``pt_asperity``, ``pt_hdemod``, ``pt_hstats``, ``pt_event``, ``pt_regs``
and the wedge schedule in ``pt_wedge_ctrl``, with one more for the 32
history-word gates) has a unit gate in front of its own gates, enabled by
the OR of every enable below it and of every condition that changes a
register clocked by the unit gate itself. These are the stage and pulse
registers, so each pulse register is also clocked back to 0. The root of
the ``clk`` tree then reaches 27 unit gates, 21 registers and the memory
clock gate instead of about 190 gates spread over the core. The two MAC
lanes of a template share one product register and one accumulator, which
halves the registers clocked in every MAC cycle.

Operand isolation holds the multiplier inputs of idle lanes, so a gated
lane draws no switching power at its inputs. In track following the lanes
run in every cycle of a sample, and their power is set by how much of each
multiplier toggles. Each lane therefore recodes its sample, not its
coefficient, into six radix-4 digits. The digits above a residual near
zero are zero whatever its sign, so most rows of the product hold still,
and a zero coefficient holds every row. The delay line holds each residual
with its ten low bits inverted where it is negative, so the upper bits of
a small residual stay low in the delay line and its multiplexers, and the
digits are recoded from that form directly. The tap register is one-hot,
so the select lines come from flops without a decoder, and each template
takes its own copy of them through its enable, which holds its coefficients
at zero while it is disabled. A placed-design check lists
every ``clk`` register that is not below a gate and fails on any outside a
short named list (the reset and handshake synchronizers, the sample and
wedge strobe registers and their spacing guards, and the asperity unit's
context delay, which must see every cycle).

Memory clock gate
~~~~~~~~~~~~~~~~~

The six macros take their clock from one ``pt_clock_gate``,
``u_memory_gate``, whose enable is the OR of the six macros' ``A_MEN``.
Each ``A_MEN`` is a register of its memory port ANDed with the inverse of
``scan_en`` in the memory wrapper, so the gate opens on exactly the edges at
which a macro is enabled. No prefetch, write-back, on-demand read or
host-window access is missed or delayed. The gate's test input is tied
low, so no macro sees a clock edge while ``scan_en`` is high, and its
enable is then low because every ``A_MEN`` is.

The memory clock runs on 4.5% of the cycles of ``test=workload``, 3.7% of
``test=track`` and none of ``test=unloaded`` (memory clock check, 60,023,
19,998 and 9,998 cycles), exactly the cycles on which release 1.0's
memories were enabled. A macro's clock pin draws power on every edge at
which ``A_WEN`` or ``A_REN`` is high, even with ``A_MEN`` low, so the gate
also lowers the macros' own power.

Clock tree
~~~~~~~~~~

The ungated part of the ``clk`` tree toggles on every edge in every mode,
so it is kept short. The tree stage places:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - sinks of the ungated tree
     - place
   * - the 24 unit gates whose enables are internal
     - a cluster 40 um above the ``clk`` pin, locked, because the tree
       builder otherwise moves every clock gate to its loads
   * - the pin gates of ``afe_ecs_valid``, ``afe_rdr_valid`` and
       ``servo_wedge_strobe``
     - the middle of their pin registers, since their enables come
       straight from the pins
   * - the 21 always-on registers of the named list
     - where placement leaves them
   * - ``u_memory_gate``
     - the root of the memory branch, at the ``clk`` pin

Each gated branch then runs from the cluster to its unit and toggles only
while its gate is open. The leaves drive at most eight sinks, the fanout
limit that the kit's Liberty gives every net, clocks included. They aim at
a slew of 0.2 ns at the slow corner, because the sign-off holds clock-pin
slew at the typical corner to 150 ps and the slow corner's clock slews are
about 1.5 times the typical ones (131.8 ps at typical on release 1.0's
layout). A slower edge would also widen the spread of the unshared
latency under the 5% derate, and so the hold repair.

The tree follows four rules, so that its power follows the sinks and not
the tree builder's choices:

- Every tree is built of buffers. Left free, the tree builder built some
  unit branches of inverter pairs and others of buffers, and the choice
  changed with small changes of the netlist (778 ``sg13g2_inv_2`` leaves
  at one tree stage of the 140 MHz grade, none at the other levels).
- A buffer of the ungated trunk that drives one clock gate alone only
  delays that gate's branch to balance it with the others. It moves behind
  the gate, where it keeps its delay but toggles only while the unit is
  enabled. The trunk held 25 to 45 cells on the same RTL from one tree
  stage to the next before this rule. On the signed-off layouts of release
  1.4 it holds 24 cells at both two-template levels and 34 at the
  derivative.
- A sink cluster spans at most 200 um. Clustered by count alone, a gated
  branch of seven registers of one configuration word, which the units
  that read them had pulled 550 um apart, got one leaf whose far pins saw
  236 ps at typical whatever its driver. A 100 um bound took the 120 MHz
  trunk from 23 to 41 cells.
- After the tree is built, each trunk buffer takes the smallest size, and
  every clock buffer whose loads see a slower edge takes the next larger
  size, until the slew at placement parasitics is at most 0.18 ns at the
  slow corner. The ECO stage sizes up any clock buffer whose loads see more
  than 0.2 ns at the slow corner on extraction. Where the largest buffer
  still leaves loads over 0.2 ns, a repeater of that size halfway to them
  takes those loads over. The trunk's buffers draw
  internal power on every edge whatever their load (about 17 uW for an
  ``sg13g2_buf_16`` at 120 MHz), and placement parasitics understate some
  routed leaves.

Up to release 1.3 the 120 MHz level kept the mean clock arrival at each
interface's port registers within 0.1 ns of release 1.0's at every corner,
because the parent die was timed with release 1.0's views. Buffers at the
root of the register tree set the mean arrival, and the ECO stage took
some of them off again while the latest interface was late. That moved
every register earlier, and the memory branch, which taps the pin ahead of
those buffers, lost the same time from its lead: on the changed RTL of
release 1.4 the lead fell to 0.864 to 0.875 ns at the slow corner, under
the floor of 0.95 ns. The port registers of the ``afe``, ``heater`` and
``servo`` interfaces sit at the die's edges and come 0.2 to 0.4 ns after
the tree's mean, and moving only their branches up the tree at the tree
stage missed by up to 0.6 ns once routed, because placement parasitics
misjudge the long wires to the edges (run record "Layout of release 1.4").
From release 1.4 no level adjusts the port registers' clock. The register
root takes delay cells until the registers' mean arrival reaches 2.18 ns
at the slow corner on placement parasitics and the memory lead its aim,
and each stage reports every interface against release 1.0. A parent times
each level with its own views (integration notes, section "Release 1.4").

Floorplan
---------

The outline is fixed by the starting utilization of 53%, defined as the
synthesized netlist's cell area plus the macro area over the core area,
before scan, the clock tree and repair. The planned figure of 31,000 cells
at about 18 um2 gave a first estimate, which the synthesis of the
two-template RTL replaced.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - item
     - planned
     - synthesized
     - source
   * - standard cells
     - 0.558 mm2
     - 0.554 mm2 (30,123 cells)
     - synthesis
   * - five 512x64 macros, 784.48 x 191.34 um
     - 0.751 mm2
     - 0.751 mm2
     - LEF
   * - one 512x32 macro, 416.64 x 191.34 um
     - 0.080 mm2
     - 0.080 mm2
     - LEF
   * - core at 53%
     - 2.62 mm2
     - 2.61 mm2
     - derived
   * - core at 1.5 to 1
     - 1,982 x 1,321 um
     - 1,979.52 x 1,319.22 um
     - derived, on the row and site grid

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 19b03b3, and with it the outline: a core of
1,979.52 x 1,319.22 um inside a die of 1,999.68 x 1,341.90 um, which is
53.0% starting utilization at 1.50 to 1. Later RTL changes need a reason
from a report, a review or a failing test.

Release 1.2 changes the RTL in three places, each for the reason that the
power report by clock branch gave. The memory wrappers hold ``A_MEN`` low
while ``scan_en`` is high (release 1.1's change), give it out and take the
macro clock on a pin of their own. The top adds ``u_memory_gate``. In
``pt_mf_bank`` the lane sum holds its input between sum steps, because its
flops' data pins followed the accumulator at every tap while the register
loaded only at the sum step.

The four harmonic memories sit in the north half, ``u_mem_hmean0`` and
``u_mem_hmean1`` along the north edge in R0 with their pins facing down, and
``u_mem_hvar0`` and ``u_mem_hvar1`` below them in MX with their pins facing
up. The two rows leave a statistics channel of 170 um between macro edges,
where ``pt_hstats`` and the capture and write registers of the four
memories are placed. Its cells take about 90,000 um2, or 34% of the
channel, and it opens to the core at its east end. The north row is 2 x
784.48 um plus three 20 um halos and the 250 um keep-out, or 1,879 um of
the 1,980 um edge.

``u_mem_peak`` and ``u_mem_base`` sit on the south edge in MX with their
pins facing north, next to their users. The front-end pins, the heater code,
``clk`` and ``rst_n`` are placed in the gap of about 740 um between them,
so the reader path runs west toward the event pins and the ECS path runs
east and north toward the channel. Servo, event, register and scan pins
are on the west edge, the scan pins at its north end. Macros are placed by
query on their instance names with halos of at least 20 um, on the
manufacturing grid.

The keep-out is 250 x 250 um at the die's northeast corner. It has a
placement blockage and routing blockages on Metal1 to Metal3, and no rows
or Metal1 rails reach into it. The hand-off abstract leaves Metal1 to
Metal3 open over the keep-out, with no obstruction or pin shape there, and
obstructs the rest of the outline on every layer. Signal routing uses Metal1
to TopMetal1.
TopMetal2 carries only die power, as horizontal straps that are the block's
supply pins. TopMetal1 carries vertical straps, Metal1 the rails, and
Metal5 stripes over each macro reach its Metal4 supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``). TopMetal2 lines wider than 5 um keep 5 um
from each other, and the static IR drop stays within 2.5% on each rail.
Every supply wire segment and via carries no more than the kit's DC
current limit of its layer (the technology LEF's ``DCCURRENTDENSITY``, per
um of width for metal and per cut for vias) at scan shift, the mode of
highest current, and in touchdown search, where the current is most
concentrated.

Spare cells
~~~~~~~~~~~

Spare cells for metal-only ECOs stand in 22 clusters over the core (21 at
the compact level, section "Compact level"). Each
holds two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two ``sg13g2_inv_1``,
an ``sg13g2_mux2_1``, an ``sg13g2_buf_1`` and an ``sg13g2_dfrbp_1``, and
three ``sg13g2_tielo`` that hold every input low, the flop's clock and
reset included, with no tie driving more than eight pins. The flop is thus
held in reset, out of the scan chains, the clock tree and the
ungated-register check, and an ECO that uses it moves its clock, data and
reset off the ties. The outputs drive nothing.

The clusters sit on a 6 x 6 grid of the core, at the middle of each cell of
329.92 x 219.87 um. Sites inside a macro halo or the keep-out are dropped,
and a site within 30 um of a halo moves to the middle of its free vertical
span, which puts five sites on the centre line of the statistics channel.
That leaves 3 sites in the gap between the south macros, 12 in the two
middle rows, 5 in the channel and 2 east of the harmonic memories. The
cells are placed by a stage of their own after global placement, the
combinational ones and the ties are ``dont_touch``, and the flop is left
free because a ``dont_touch`` flop stops the tree builder. The layout check
counts them by cluster and kind and fails on a missing or extra cell, a
cell in a halo or the keep-out, an input off a tie, a tie with more than
eight loads or a spare output that drives anything.

Every input port net carries an ``sg13g2_antennanp`` diode, placed beside
the port's buffer. The block's own wires are held to the antenna rules by
the flow, but the wire that the die routes to a pin is judged by the die's
router from the abstract alone. The abstract states each input pin's gate
area, so values alone would leave the repair to the die's router, which may
not place a diode at a hard block's pin. With the diode inside, the pin
carries 2.0 um2 of diffusion area in the abstract and its gate is protected
whatever length the die routes to it, for 96 cells of 1.44 x 3.78 um.

SRAM timing
~~~~~~~~~~~

The read path binds. Clock to ``A_DOUT`` is 6.42 ns at the slow corner,
6.74 ns with 5% OCV, so with 0.25 ns of uncertainty and 0.15 ns of flop
setup only about 1.1 ns of the 8.333 ns period is left for the wire and
skew. Every ``A_DOUT`` bit therefore goes straight into a capture flop
beside its pin. The macro clock pins hang on a branch that leaves the
``clk`` pin ahead of the register tree, so that the memories are clocked
before the registers. In release 1.2 the branch starts at the memory clock
gate, which taps the pin. The lead L is the mean ``clk`` arrival at the
port registers less the arrival at a memory's ``A_CLK``.

The lead trades three constraints. A longer lead gives the read path more
time and covers more of the memories' input hold, and takes time from the
setup of the address, control and write data at the memory inputs. With
T = 8.333 ns, the uncertainty u (0.25 ns setup, 0.05 ns hold), 5% OCV on
every cell and net, and d the offset of the launching or capturing register
from the mean arrival, the bounds are:

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - constraint
     - corner
     - bound
     - value
   * - read path, ``A_CLK`` to ``A_DOUT`` to the capture flop
     - slow
     - L >= t_acc + t_setup + u + d - T
     - -0.82 ns
   * - setup at the memory inputs (t_in,max from the mean arrival)
     - slow
     - L <= T - u - t_setup,mem - t_in,max
     - 4.25 ns
   * - hold at the memory inputs, direct path
     - fast
     - L >= t_hold,mem + u - t_cq,min + d
     - 0.41 ns
   * - hold at the memory inputs, direct path
     - slow
     - L >= t_hold,mem + u - t_cq,min + d
     - 0.95 ns
   * - hold of the read path
     - fast
     - L <= t_acc,min + t_wire - t_hold - u + d
     - 2.16 ns

The values take the Liberty figures at the slews of the routed layout of
commit 19b03b3, with sign-off extraction: t_acc 6.82 ns and a flop setup of
0.31 ns at the slow corner, a memory input hold of up to 1.09 ns slow and
0.41 ns fast, a flop clock-to-output of 0.34 ns slow and 0.14 ns fast (all
with OCV), and capture and launch registers up to 0.13 ns (slow) and 0.09 ns
(fast) ahead of the mean. The longest input path, the register port's write
data into every memory, leaves 3.11 ns of setup at a lead of 1.15 ns, so
the setup bound is 4.25 ns. The read path would meet setup even with the
memories clocked 0.82 ns after the registers, so it does not bound the
lead from below. The input hold does: below 0.41 ns at the fast corner, or
0.95 ns at the slow one, a register that drives a memory input directly
needs hold buffers.

The window keeps 0.1 ns of setup margin and 0.05 ns of hold margin inside
these bounds:

.. list-table::
   :header-rows: 1

   * - corner
     - lowest lead
     - highest lead
   * - slow
     - 0.95 ns
     - 4.15 ns
   * - fast
     - 0.41 ns
     - 2.10 ns

The tree stage aims the branch at 1.5 ns at the slow corner on placement
parasitics, with delay cells between the gate and the branch root where it
comes early. With no delay cell the branch gives about 1.35 to 1.45 ns, so
every level's lead is the most the branch allows. The aim was 1.3 ns up
to release 1.3, which left 0.44 to 0.46 ns at the fast corner in release
1.2, 0.03 ns above the floor. The final and ECO stages time each corner on
the extracted layout in a session of its own and fail when any memory's
lead comes within 0.1 ns of either bound of the window (1.05 to 4.05 ns
slow, 0.51 to 2.00 ns fast at 8.333 ns). Hold buffers remain budgeted on
the 424 macro input pins for paths that the window does not cover.

Power
-----

The power targets compare three workloads of the testbench on the final
netlist, standard cells only:

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - workload
     - activity
     - target
   * - touchdown search
     - both streams, harmonic demodulation, statistics and search
     - reference
   * - track following
     - both streams, ``hdemod_en`` low
     - at most 55% of touchdown search
   * - heads unloaded
     - no samples, no wedge strobes
     - at most 15% of touchdown search

Each ratio is taken over whole bench runs at the typical corner, as the
power check computes it: ``test=workload``, ``test=track`` and
``test=unloaded`` of 60,000, 20,000 and 10,000 cycles, each with the same
configuration stretch of about 1,600 cycles without traffic. Over the
sustained part from the first wedge strobe alone, the ratios are 50.9% and
10.2% (run record "Power ratios from placement to the routed layout").

Release 1.2 adds absolute ceilings, which the power check holds: at most
0.50 mW with the heads unloaded, at most 4.20 mW in track following, no
more than release 1.0's 9.072 mW in touchdown search, and the macros no
higher than release 1.0's in each of the three runs. On the layout of
commit b39e32c the standard cells draw 8.538 mW in touchdown search,
4.039 mW (47.3%) in track following and 0.436 mW (5.1%) with the heads
unloaded, and the macros 0.067, 0.042 and 0.002 mW (run record "Release
1.2"). The clock network draws 1.595, 1.023 and 0.300 mW of it, of which
the ungated trunk is 0.222 mW and the memory branch 0.010, 0.009 and
0.002 mW.

The plan estimated an ungated floor below 1 mW against about 16 mW of
touchdown search, and track following at about 45%. On the routed layout of
commit bae22f2, with sign-off extraction at the typical corner, the
standard cells draw 9.072 mW in touchdown search, 4.456 mW (49.1%) in track
following and 0.861 mW (9.5%) with the heads unloaded (run record "Power by
mode and the scan-shift IR drop"). On the layout of commit 19b03b3 the
figures were 9.225, 4.622 (50.1%) and 0.970 mW (10.5%). The two levels of
clock gating set the floor: with one level, the root of the clock tree
drew about 1.6 mW in every mode, and both ratios were missed. The levers
are gating granularity, operand isolation and word lengths. The template
count is set by size alone.

The heads-unloaded figure holds for this host and front-end state: both
resets applied, the block configured as for track following, ``CONTROL`` at
0x3D (``proc_en`` and the record enables set, ``hdemod_en`` clear), no
samples, no wedge strobes and no track changes, ``evt_ready`` high, and a
register read every 1,500 cycles. If the front end keeps strobing both
streams at full rate and a wedge every 128 cycles with ``proc_en`` low, the
standard cells draw 0.937 mW (10.3% of touchdown search), 0.076 mW more,
mostly in the capture unit's pin registers. This is a bench run
(``tests/power/strobing``), not an estimate. In release 1.2 the same run
draws 0.519 mW.

Scan shift at 25 MHz, with ``scan_en`` and ``scan_mode`` high and activity
taken over one chain load after the chains are full, draws 20.710 mW in the
standard cells and 0.701 mW in the SRAMs of release 1.2. The SRAMs see no
clock edge in shift, and 0.694 mW of their power is the write-data pins,
which follow scan flops and which the SRAMs' Liberty charges whether or
not the memory is enabled. Release 1.1 drew 0.807 mW there (0.692 mW on the
data pins, 0.109 mW on the clock pins) and release 1.0 4.938 mW, with the
enables coming from scan flops in shift. The static IR drop of scan shift,
fed over the TopMetal2 straps, is 0.022% against the 2.5% limit.

The same activity is also timed at the slow corner (1.08 V, 125 C), where
leakage is highest, as a figure without a target. The standard cells of
release 1.2's layout then draw 7.260 mW in touchdown search, 3.390 mW in
track following, 0.386 mW with the heads unloaded and 17.536 mW in scan
shift, and the macros 0.070, 0.050, 0.014 and 0.521 mW. Switching power
falls with the supply, while leakage rises about fivefold (0.051 mW
against 0.011 mW with the heads unloaded, macros included).

Speed grades
------------

The block is hardened at two grades from the same RTL top, with
``NUM_TEMPLATES`` at 2. The 140 MHz grade serves a front end that delivers
both streams at 17.5 MS/s, still eight ``clk`` cycles a sample. It is a
drop-in part: the behaviour at the ports counted in ``clk`` cycles, the
pins, pin order, abstract pins, die, keep-out, macro places, modes, clock
names and port budgets in ns are those of the 120 MHz level.

.. list-table::
   :header-rows: 1

   * - level
     - ``clk``
     - ``reg_clk``, shift
     - asperity latency
     - constraints
     - cases
   * - ``pregel_tad``
     - 8.333 ns
     - 25 ns, 40 ns
     - 18 cycles (150 ns)
     - ``func.sdc``, ``shift.sdc``
     - ``tests/cases``, ``tests/power``
   * - ``pregel_tad_140``
     - 7.143 ns
     - 25 ns, 40 ns
     - 18 cycles (129 ns)
     - ``func_140.sdc``, ``shift.sdc``
     - ``tests/cases_140``, ``tests/power_140``

The 140 MHz constraints differ from the 120 MHz ones in the ``clk`` period
and in the crossing bounds, which follow the ``clk`` period. Scan shift is
the same in both grades. The shorter period takes 1.19 ns from the block's
share at every ``clk`` port, and ``evt_ready`` is left 2.39 ns from its pin
to the event register's load enable and the FIFO pop.

The grade is bounded by the memories. A host read granted on the cycle
after a datapath read starts a new access one period after the last, and
the macros' Liberty has no minimum-period arc, so T - u must cover the clock
to ``A_DOUT`` at the slow corner with OCV. At 7.143 ns that is 6.893 ns
against 6.77 to 6.81 ns at the routed load and slew. At 150 MHz, T - u
would be 6.417 ns, which the access exceeds. The routed stages' memory reports hold every macro to
this bound at both grades.

The memory window moves with the period where the period enters it:

.. list-table::
   :header-rows: 1

   * - bound
     - corner
     - 8.333 ns
     - 7.143 ns
   * - read path, L >= t_acc + t_setup + u + d - T
     - slow
     - -0.82 ns
     - +0.37 ns
   * - setup at the memory inputs, L <= T - u - 3.83 ns
     - slow
     - 4.25 ns
     - 3.06 ns
   * - hold at the memory inputs
     - slow / fast
     - 0.95 / 0.41 ns
     - 0.95 / 0.41 ns
   * - hold of the read path
     - fast
     - 2.16 ns
     - 2.16 ns

The 140 MHz grade keeps every lead 0.1 ns inside these bounds, 1.05 to
2.86 ns at the slow corner and 0.51 to 2.00 ns at the fast one, and the
routed stages fail outside it. The memory branch taps the clock pin with no
delay cell, which gives the longest lead the tree allows: 1.53 to 1.54 ns
(slow) and 0.62 to 0.63 ns (fast) on the routed layout of release 1.4.

The grade takes release 1.2's floorplan, clock tree and spare cells, with
synthesis and every repair against 7.143 ns. It takes no port-arrival
trim. Taking buffers off the register root brings the port registers to
release 1.0's mean arrival but takes the same time off the memory lead,
and left 0.48 ns at the fast corner. In release 1.4 its port registers are
clocked 0.26 to 0.35 ns later than release 1.0's at the slow corner on the
front-end, heater and servo interfaces and 0.03 ns later on the event port
(run record "Release 1.4").

The testbench runs unchanged at each grade's period, on cases that the
generator writes for that period from the same model. At 8.333 ns a
``reg_clk`` period is three ``clk`` periods, and a timed write lands on one
edge in three. At 7.143 ns the ratio is 3.5, so the writes of
``test=settings`` land on other edges, and the locked cases fail there.
The 140 MHz set differs from the locked one only in ``test=settings`` and
``test=resets``. Its workload case is the locked one, and the grade runs it
by its locked name, since the testbench measures ``cycles_per_sample`` only
in the run named ``workload``.

At 140 MHz the standard cells draw 9.981 mW in touchdown search, 4.712 mW
(47.2%) in track following and 0.459 mW (4.6%) with the heads unloaded, and
the macros 0.077, 0.049 and 0.002 mW (typical corner, the grade's own case
set).

Four-template derivative
------------------------

``pregel_tad_t4`` is the block with four matched-filter templates, for
products that need all four. It is hardened flat on an outline of its own
at 120 MHz. Its modes, clock names, constraints, port budgets, macros, pin
sides and order, keep-out, layers and IR-drop limit are those of
``pregel_tad``. Each template has its own two lanes, so the throughput of
eight cycles a sample and the asperity latency of 18 cycles hold at four
templates. The peak word holds four 8-bit maxima and uses all 32 bits.

.. list-table::
   :header-rows: 1

   * - level
     - templates
     - configuration package
     - constraints
     - cases
   * - ``pregel_tad``
     - 2
     - ``rtl/pt_config.sv``
     - ``func.sdc``, ``shift.sdc``
     - ``tests/cases``, ``tests/power``
   * - ``pregel_tad_140``
     - 2
     - ``rtl/pt_config.sv``
     - ``func_140.sdc``, ``shift.sdc``
     - ``tests/cases_140``, ``tests/power_140``
   * - ``pregel_tad_t4``
     - 4
     - ``rtl/pt_config_t4.sv``
     - ``func.sdc``, ``shift.sdc``
     - ``tests/cases_t4``, ``tests/power_t4``

Template count
~~~~~~~~~~~~~~

The count is a constant of the package ``pt_config``, which the top reads
as its local parameter ``NUM_TEMPLATES``. Each level's design description
lists one of the two package files ahead of the rest of the RTL, and every
tool takes its file list from there, so synthesis, simulation,
equivalence and sign-off of a level see one count. The top has no
parameter, and the testbench overrides none. The cell is ``pregel_tad`` in
every view of every level, since that is the RTL top that the sign-off and
a parent elaborate. A chip therefore holds one of the two blocks.

Choosing the count this way changed no gate of the two-template levels.
Their synthesized netlists equal release 1.3's byte for byte, and the
equivalence checker proves them equal register by register
(``make equivalence-release-1.3``).

Outline
~~~~~~~

The outline follows from the derivative's synthesis by the rule of section
"Floorplan": 53% starting utilization at 1.5 to 1, on the row and site
grid, with the 120 MHz level's margins from core to die. The first
synthesis set the floorplan on which the lanes were measured, and the
synthesis of the frozen RTL set the outline that is kept.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - item
     - ``pregel_tad``
     - ``pregel_tad_t4``, first synthesis
     - ``pregel_tad_t4``, RTL freeze
   * - standard cells
     - 0.554 mm2 (30,123 cells)
     - 0.625 mm2 (34,983 cells)
     - 0.632 mm2 (35,363 cells)
   * - six macros
     - 0.830 mm2
     - 0.830 mm2
     - 0.830 mm2
   * - core at 53%
     - 2.61 mm2
     - 2.75 mm2
     - 2.76 mm2
   * - core at 1.5 to 1, on the grid
     - 1,979.52 x 1,319.22 um
     - 2,029.92 x 1,353.24 um (4,229 sites, 358 rows)
     - 2,034.24 x 1,357.02 um (4,238 sites, 359 rows)
   * - die, with margins of 10.08 and 11.34 um
     - 1,999.68 x 1,341.90 um
     - 2,050.08 x 1,375.92 um
     - 2,054.40 x 1,379.70 um
   * - die area
     - 2,683,371 um2
     - 2,820,746 um2
     - 2,834,456 um2

At the first synthesis the four-template netlist is 4,760 cells larger than
the two-template one (run record "First layout of the four-template
derivative"). The filter bank grows by 2,681 cells to 5,683, the asperity
unit by 1,268 and the register file, crossing and event unit by 707
between them.

RTL freeze of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL is frozen at commit 4ad110e, and with it the outline:
a core of 2,034.24 x 1,357.02 um inside a die of 2,054.40 x 1,379.70 um,
which is 53.0% starting utilization at 1.499 to 1, from 35,363 cells after
synthesis. The die area of 2,834,456 um2 joins the derivative's limits as
its goal. Later RTL changes need a reason from a report, a review or a
failing test.

The freeze takes the three lane changes of section "Matched filters",
which are shared by every level. They were placed with a tree and timed on
``pregel_tad_140`` first, then on ``pregel_tad`` and the derivative. None
failed an endpoint, and the 140 MHz grade's worst lane path went from
+0.358 to +0.315 ns at the tree stage. The two-template levels are
therefore laid out and signed off again with their release 1.2 and 1.3
targets before they are released from this RTL. Release 1.3 stays buildable
from its commit.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 120 MHz arrangement is scaled to the new core by the same script,
which places every macro by query from the core's edges. The four harmonic
memories face the 170 um statistics channel in the north half, the base
and peak memories sit on the south edge with the front-end pins between
them, and the keep-out stays at the northeast corner. The north row now
takes 1,879 um of the 2,034 um edge. Pins keep release 1.0's order along
each edge, spread over the longer edges by the same rule, and the
floorplan check compares the order by name.

.. list-table::
   :header-rows: 1

   * - macro
     - origin (um)
     - orientation
   * - ``u_mem_hmean0``, ``u_mem_hmean1``
     - (10.08, 1,175.58), (834.24, 1,175.58)
     - R0
   * - ``u_mem_hvar0``, ``u_mem_hvar1``
     - (10.08, 812.70), (834.24, 812.70)
     - MX
   * - ``u_mem_peak``
     - (10.08, 11.34)
     - MX
   * - ``u_mem_base``
     - (1,259.52, 11.34)
     - MX

The filter bank is placed by the timing-driven placer in the middle band,
west of the reader path and between the south memories and the
harmonic-variance row. The lanes of each template form one group, and the
four groups lie around the delay line and the tap register, each within
about 350 um of them. The tap register
reaches 86 multiplexer bits at four templates against 54 at two. Each
template takes its own copy of the select lines through its enable, so
every group hangs on eight lines of its own, which the repair buffers out
from the tap register. A tap register moved to the centre of the lanes
after global placement made the tree stage 0.03 ns worse and was not kept.

The memory clock branch and its window are those of the 120 MHz level.
The derivative takes no port-arrival adjustment, since a parent times the
derivative with its own views.

Compact level
-------------

``pregel_tad_compact`` is the 120 MHz two-template block on a die 15%
smaller, for head-interface dies with less room. It is hardened flat from
the RTL, configuration package, constraints, cases and targets of
``pregel_tad``, and its views carry the cell ``pregel_tad``. Its outline,
the spacing of the lower harmonic memories, the placement density and two
placement settings are its own (``flow/pregel_tad_compact.tcl``). The
outline of about 1.5 to 1 at 53% remains that of the three released
levels, and their layouts are unchanged.

Outline
~~~~~~~

The north row fixes the width. It holds two 784.48 um memories 39.68 um
apart (two halos, on the site grid), and the keep-out reaches 239.92 um
into the core at that edge. With a 20 um halo to the keep-out the core
must be at least 1,868.56 um wide, which is 3,893 sites. The die-area goal
of 2,280,000 um2 then allows at most 1,184.4 um of core height, which is
313 rows. The aspect ratio of 1.58 follows from these two figures. A core
of 1.5 to 1 at that area would be about 1,852 um wide and would not hold
the north row. Turning a harmonic pair, or moving the narrow memory beside
the keep-out, does not fit either (design review, row CO-2).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - ``pregel_tad``
     - ``pregel_tad_compact``
   * - standard cells, six macros (synthesis)
     - 0.558 mm2 (30,505 cells), 0.830 mm2
     - the same netlist
   * - core
     - 1,979.52 x 1,319.22 um
     - 1,868.64 x 1,183.14 um (3,893 sites, 313 rows)
   * - die, with margins of 10.08 and 11.34 um
     - 1,999.68 x 1,341.90 um (2,683,371 um2)
     - 1,888.80 x 1,205.82 um (2,277,553 um2, 15.1% less)
   * - starting utilization, aspect
     - 53.2%, 1.50
     - 62.8%, 1.58
   * - free rows after macros, halos and keep-out
     - 1,557,911 um2
     - 1,161,851 um2
   * - placement density
     - 0.62
     - 0.70
   * - middle band between the south memories and the lower harmonic row
     - 572 um
     - 436 um
   * - west pins in the middle band (Metal3)
     - 158 at 3.35 um pitch
     - 158 at 2.49 um pitch
   * - spare clusters
     - 22
     - 21

The floorplan check takes each level's targets from its settings (group
``outline``): starting utilization 62.8 +- 1% at 1.58 +- 0.05, placed
utilization at most 71% and 21 spare clusters here, against 53 +- 1% at
1.5 +- 0.05, 62% and 22 at the released levels. The ceiling of 71% is the
70% expected at sign-off plus one point. The first placement stands at
68.8% (``make check-floorplan``). Held to the released targets the compact
placement fails the check on starting utilization, aspect, placed
utilization and the spare count (run record "First layout of the compact
level").

Placement density
~~~~~~~~~~~~~~~~~

The placer's timing-driven growth brings the cells to 680,110 um2, a
minimum feasible density of 0.585 over the free rows. The tree and the
repair of global routing add about 5% (715,324 um2 at global route), an
average fill of 0.616. At the released density of 0.62 the placer would
have about 1% above that average in any bin to spread cells away from the
channel's mouth and the pin edges. A density of 0.70 leaves about 14%. The
released levels place at 0.62 with a minimum feasible density of 0.438.

Floorplan of the compact level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The released rows and orientations are kept. The south memories sit at the
core's west and east edges, and the front-end pins, ``clk``, ``rst_n`` and
the heater code stand between them in release 1.0's order. The scan pins
stay at the west mouth of the statistics channel.

.. list-table::
   :header-rows: 1

   * - macro
     - origin (um)
     - orientation
   * - ``u_mem_hmean0``, ``u_mem_hmean1``
     - (10.08, 1,001.70), (834.24, 1,001.70)
     - R0
   * - ``u_mem_hvar0``, ``u_mem_hvar1``
     - (10.08, 638.82), (1,093.92, 638.82)
     - MX
   * - ``u_mem_peak``
     - (10.08, 11.34)
     - MX
   * - ``u_mem_base``
     - (1,093.92, 11.34)
     - MX

``u_mem_hvar1`` is flush with the core's east edge, so the lower harmonic
memories stand 299.36 um apart instead of 39.68 um. At the released
spacing the denser placement fills the statistics channel and the rows
east of the harmonic memories, and the channel's wiring to the middle band
crosses the lower row through the 40 um gap or over the memories on
TopMetal1. Global routing then overflowed by 997 tracks, 504 on Metal2 and
446 on TopMetal1, and setup at global route was +0.625 ns. With the mouth
open the overflow is 14 tracks, each on an edge with free tracks, and
setup at global route is +1.011 ns (run record "First layout of the
compact level"). The upper pair cannot move, since ``u_mem_hmean1`` already
touches the keep-out's halo.

After global placement each memory's read-data capture flop is moved
beside its ``A_DOUT`` pin, just outside the halo, and the detailed
placement legalizes it. At 0.70 the placer had left some of them up to
131 um from their pins along the macro edge. A flop is 16.8 um wide and
the read pins stand 11.2 um apart, so every other flop along the edge
goes one row further out, where the legalizer leaves it beside its pin.
The routed read wires are then no longer than release 1.4's at any memory
(``make read-wires``).

The register-port crossing is placed about 450 um from the ``reg_clk``
pin, so an ``sg13g2_buf_8`` beside the pin drives the crossing's clock
gates and the root of the ``reg_clk`` tree. Without it a parent's driver
would see the long port wire, and the timing views' register-port arcs
differed from flat timing by up to 25 ps. The buffer adds about 0.2 ns to
the register port's clock arrival, which its budgets follow.

The 6 x 6 spare grid's row through the lower harmonic memories falls on
both of them, so the mouth takes a cluster of its own at its middle,
(944.24, 734.49) um. That gives 2 clusters in the gap between the south
memories, 12 in the middle band, 6 in the channel and 1 in the mouth.

The clock tree, memory clock branch and lead window, layers, spare cell
kinds, supply grid and ECO stage are those of the 120 MHz level.

1,024-wedge derivative
----------------------

``pregel_tad_w1024`` takes servo patterns of up to 1,024 wedges a
revolution. It is the 120 MHz two-template block with a 10-bit wedge index
and 1,024-word history memories: five
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` and one
``RM_IHPSG13_1P_1024x32_c2_bm_bist``, each 336.46 um tall instead of
191.34 um, 1.460 mm2 in all. Its clocks, modes, port budgets, pin sides,
keep-out, layers and targets are those of ``pregel_tad``, and it runs the
120 MHz level's constraints.

Wedge width
~~~~~~~~~~~

The wedge index width is ``WEDGE_BITS`` in the configuration package, 9 in
``pt_config`` and ``pt_config_t4`` and 10 in ``pt_config_w1024``, and every
wedge index, wedge count, memory address and history-valid vector is sized
from it. The memories keep their instance names. Each level's design
description lists the wrappers of its depth, and a wrapper whose depth does
not match the package stops elaboration.

Fields at 10 bits
~~~~~~~~~~~~~~~~~

At the 9-bit levels every register field and record field stays where it
is, since the locked cases check the map and the records. At 10 bits the
fields that hold a wedge index or count are placed as follows. The
interface manual gives the derivative's whole map, records and reset
values in a section of its own.

.. list-table::
   :header-rows: 1
   :widths: 26 24 24 26

   * - field
     - 9 bits
     - 10 bits
     - neighbour
   * - ``servo_wedge`` port
     - [8:0]
     - [9:0]
     - one more west pin, beside ``servo_wedge[8]``
   * - ``WEDGES`` (reset: largest count)
     - [8:0], 0x1FF
     - [9:0], 0x3FF
     - free bits above
   * - ``MEM_ADDR`` word
     - [8:0]
     - [9:0]
     - free bits [11:9], memory select stays at [14:12]
   * - ``STATUS`` current index
     - [18:10]
     - [19:10]
     - the wedge-open flag moves from bit 19 to bit 20
   * - ``TD_RULE`` ``td_m``, ``td_n``
     - [22:14], [31:23]
     - ``TD_WINDOW`` (0x014) [9:0], [25:16]
     - ``TD_RULE`` is full, so both counts move to a register of their own
   * - record wedge index
     - [55:47]
     - [56:47]
     - the kind shrinks from [63:60] to [63:61]
   * - anomaly predicted index
     - [8:0]
     - [9:0]
     - free bits above

``TD_RULE`` holds step, dwell, consecutive revolutions and both counts in
all 32 bits, so two more bits do not fit. Moving ``td_m`` and ``td_n``
together keeps them in one word, which the host changes in one write, and
leaves the other three settings where they were. In a record the index
has no free bit beside it. The kinds run from 1 to 5 and fit in three
bits, while the revolution count keeps its 4 bits and its modulo 16, which
the 4-bit revolution settings (``learn_revs``, ``td_dwell``,
``td_consec``) count against. The top bit of the kind is therefore no
longer constant at 10 bits.

The minimum wedge length stays 64 cycles, the length of the wedge-end
schedule, and each memory still performs one write-back of the ending
wedge and one read of the next between T and T+40, because neither depends
on the index width. A revolution of 1,024 wedges of 64 cycles takes 65,536
cycles, 546 us at 120 MHz. The history-valid vectors hold 1,024 bits each,
in 32 words of 32 bits with a clock gate each, so the two groups have 64
word gates.

Read path and lead window at 1,024 words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1,024-word macros read about 0.86 ns later than the 512-word ones, and
their input setup and hold tables are the same (``make sram-liberty``,
from the kit's Liberty files):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - clock to ``A_DOUT``, over the tables, no OCV
     - slow
     - fast
   * - 512 words (x64 and x32)
     - 6.27 to 6.73 ns
     - 2.30 to 2.48 ns
   * - 1,024 words (x64 and x32)
     - 7.14 to 7.58 ns
     - 2.63 to 2.80 ns
   * - input setup and hold tables, 1,024 against 512 words
     - equal
     - equal

In the terms of section "SRAM timing" (5% OCV, flop setup 0.31 ns, register
offset d up to 0.13 ns slow and 0.09 ns fast, routed slews), the slow
access rises by 0.855 ns x 1.05 to t_acc = 7.72 ns, and the fast minimum by
0.322 ns x 0.95. The bounds on the lead L become:

.. list-table::
   :header-rows: 1
   :widths: 40 10 25 25

   * - constraint
     - corner
     - 512 words
     - 1,024 words
   * - read path, L >= t_acc + t_setup + u + d - T
     - slow
     - -0.82 ns
     - +0.08 ns
   * - setup at the memory inputs
     - slow
     - 4.25 ns
     - 4.25 ns
   * - hold at the memory inputs
     - slow
     - 0.95 ns
     - 0.95 ns
   * - hold at the memory inputs
     - fast
     - 0.41 ns
     - 0.41 ns
   * - hold of the read path, L <= t_acc,min + t_wire - t_hold - u + d
     - fast
     - 2.16 ns
     - 2.47 ns

The input hold still sets the lowest lead at both corners, since the read
path's bound stays below it, and the input setup the highest at the slow
corner. At the fast corner the read path's hold rises to 2.47 ns. With
0.1 ns of setup margin and 0.05 ns of hold margin, the window is 0.95 to
4.15 ns slow and 0.41 to 2.42 ns fast, and the routed stages fail a lead
within 0.1 ns of it: 1.05 to 4.05 ns slow and 0.51 to 2.32 ns fast
(settings of the level). The released leads, 1.36 to 1.43 ns slow and 0.54
to 0.58 ns fast, lie inside it and leave the read path about 1.3 ns at the
slow corner, so the tree's aim of 1.5 ns stays. A capture flop still sits
beside each ``A_DOUT`` pin with no logic between.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline follows from the derivative's first synthesis by the rule of
section "Floorplan": 53% starting utilization at 1.5 to 1 on the row and
site grid, with the 120 MHz level's margins from core to die. The
synthesis adds 3,682 cells to the 120 MHz level's, close to the 3,300 that
were planned. The wedge controller takes 2,917 of them, the two vectors of
1,024 flops with their word gates and read multiplexers, and the baseline
unit 612 more for its wider index and address pipelines (run record "First
layout of the 1,024-wedge derivative").

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - ``pregel_tad``
     - ``pregel_tad_w1024``
   * - standard cells after synthesis
     - 30,505 cells, 0.558 mm2
     - 34,187 cells, 0.641 mm2
   * - six macros
     - 0.830 mm2
     - 1.460 mm2
   * - core at 53%
     - 2.61 mm2
     - 3.96 mm2
   * - core at 1.5 to 1, on the grid
     - 1,979.52 x 1,319.22 um
     - 2,438.40 x 1,625.40 um (5,080 sites, 430 rows)
   * - starting utilization, aspect
     - 53.2%, 1.50
     - 53.0%, 1.50
   * - die, with margins of 10.08 and 11.34 um
     - 1,999.68 x 1,341.90 um
     - 2,458.56 x 1,648.08 um
   * - die area
     - 2,683,371 um2
     - 4,051,904 um2

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 120 MHz arrangement is placed by the same script on the larger core,
with every macro found by its instance name. The four harmonic memories
face the 170 um statistics channel in the north half, and the base and peak
memories sit on the south edge with the front-end pins and the clock root
between them. The keep-out stays at the northeast corner.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - place
   * - ``u_mem_hmean0``, ``u_mem_hmean1``
     - north row from x = 10.08 and 834.24 um, y = 1,296.54 to 1,633.00 um
   * - ``u_mem_hvar0``, ``u_mem_hvar1``
     - channel row, mirrored, y = 790.02 to 1,126.48 um
   * - ``u_mem_peak``, ``u_mem_base``
     - south edge, mirrored, west and east corners, y up to 347.80 um
   * - middle band
     - 442 um between the south row and the channel row, 2,438 um long
   * - east area
     - 830 um wide east of the harmonic rows, below the keep-out
   * - west pins
     - 159 signal pins at a 2.51 um pitch between the south and channel
       rows, in release 1.0's order with ``servo_wedge[9]`` beside
       ``servo_wedge[8]``

The placer fills the middle band and the south gap with the datapath and
puts the harmonic demodulator and the history-valid vectors in the east
area. The vectors' 2,048 flops land about 800 um east of the wedge
controller's index registers rather than beside the memories' address
registers, as the plan expected. Their paths keep at least 3.0 ns of setup
slack at the tree stage, only the index and two valid flags cross that
distance, and the vectors draw 0.2% of the touchdown-search power. A
placement region that held them in the middle band beside those registers
gained 0.45 ns at the tree stage but overflowed global routing by 21,846
tracks and left -0.710 ns after its repair, against 1 track and +0.682 ns
without it (run record "First layout of the 1,024-wedge derivative"), so no
region is set. The spare grid keeps 24 clusters clear
of the taller macros, and the floorplan check holds the derivative to the
120 MHz level's targets with that count.

RTL freeze of the 1,024-wedge derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL was frozen at commit 5630ab5 (the RTL at
``WEDGE_BITS`` = 10 with release 1.6's ``LOST`` clear), when it
synthesized to 34,193 cells with the six macros. The outline is frozen
with it: a core of 2,438.40 x 1,625.40 um inside a die of 2,458.56 x
1,648.08 um, which is 53.0% starting utilization at 1.50 to 1. The die
area of 4,051,904 um2 joins the derivative's limits as its goal, together
with its testbench ``tb/pregel_tad_w1024_tb.sv`` and its case folders
``tests/cases_w1024`` and ``tests/power_w1024`` as of commit b3cbe85, which
then equal the lock. Later RTL changes need a reason from a report, a
review or a failing test, as the wedge controller's two rules of section
"Clears and validity" had.

Routed derivative
~~~~~~~~~~~~~~~~~

The derivative is laid out with the 120 MHz level's layers, tree settings,
spare cells and ECO stage, and signs off in both modes. Figures of its
layout at commit dea2d34 (run record "Release 1.8"):

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - item
     - ``pregel_tad_w1024``
   * - setup, slow corner; hold, fast corner (5% OCV, extracted)
     - +0.462 ns; +0.033 ns
   * - port-register skew, slow, ``clk``
     - 0.287 ns (at most 0.5)
   * - clock-pin slew, slow / typical / fast
     - 195.5 / 124.9 / 83.2 ps
   * - memory lead, slow / fast
     - 1.491 to 1.512 ns / 0.620 to 0.630 ns, inside 1.05 to 4.05 / 0.51
       to 2.32 ns
   * - memory clock to ``A_DOUT``, slow
     - 7.682 to 7.722 ns against T - u = 8.083 ns
   * - read setup slack, slow
     - +1.317 to +1.670 ns
   * - placed utilization at sign-off
     - 57.8%
   * - router violations, antennas, DRC, LVS
     - none
   * - power, search / track following / heads unloaded (cells, typical)
     - 8.738 / 4.013 (45.9%) / 0.414 mW (4.7%)
   * - history-valid vectors: share of search power; longest output net
     - 0.13%; 1,122 um, with no path through them among the worst 100 setup
       paths at either corner

The lead sits about 1.5 ns ahead of the registers at the slow corner, so
the later read of the 1,024-word macros leaves the read paths about 1.3 ns,
as at 512 words. The history-valid vectors stay where the placer puts
them; their nets lengthen the wedge controller's read multiplexers but
leave at least 1.48 ns of setup slack into the vectors and 3.69 ns out of
them at the slow corner.
