Pregel-TAD interface
====================

This manual gives what is seen at the ports and registers of
``pregel_tad``. It is complete enough to write a testbench from, together
with the arithmetic of the Pregel-TAD specification. It holds for every
level of the block: ``pregel_tad`` at 120 MHz and ``pregel_tad_140`` at 140
MHz, both with two matched-filter templates, and ``pregel_tad_t4`` at 120
MHz with four. The levels differ only in the ``clk`` period and in the
template count, whose effect on the registers and records is given under
Templates. The 1,024-wedge derivative ``pregel_tad_w1024`` is described in
a section of its own at the end. Cycle numbers count edges of ``clk``. An edge at which a port
register samples a pin is called the capture edge of that input. Edge
``E+n`` is the n-th rising edge of ``clk`` after edge ``E``.

Ports
-----

Every input except ``evt_ready`` is registered at the pin, and every output
comes from a register.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 8 54

   * - port
     - dir
     - clock
     - edge
     - function
   * - ``clk``
     - in
     -
     - south
     - sample clock, 120 MHz (140 MHz in ``pregel_tad_140``)
   * - ``rst_n``
     - in
     - async
     - south
     - reset of the ``clk`` domain and of the register-port front end, active low
   * - ``afe_ecs_data[11:0]``
     - in
     - ``clk``
     - south
     - ECS sample, s(12,11)
   * - ``afe_ecs_valid``
     - in
     - ``clk``
     - south
     - ECS sample strobe, one cycle high per sample
   * - ``afe_rdr_data[9:0]``
     - in
     - ``clk``
     - south
     - reader-envelope sample, s(10,9)
   * - ``afe_rdr_valid``
     - in
     - ``clk``
     - south
     - reader sample strobe, one cycle high per sample
   * - ``heater_code[9:0]``
     - out
     - ``clk``
     - south
     - heater DAC code, unsigned
   * - ``servo_wedge[8:0]``
     - in
     - ``clk``
     - west
     - index of the wedge that begins, valid with the strobe
   * - ``servo_wedge_strobe``
     - in
     - ``clk``
     - west
     - one cycle high at the start of each wedge
   * - ``servo_track_change``
     - in
     - ``clk``
     - west
     - a pulse of one or more cycles high when the followed track changes,
       which clears both history groups once, at the first edge that
       captures it high
   * - ``evt_data[63:0]``
     - out
     - ``clk``
     - west
     - event record
   * - ``evt_valid``
     - out
     - ``clk``
     - west
     - ``evt_data`` holds a record
   * - ``evt_ready``
     - in
     - ``clk``
     - west
     - the servo processor takes the record at this edge; not registered
   * - ``reg_clk``
     - in
     -
     - west
     - register-port clock, 40 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - async
     - west
     - reset of the register-port front end only, active low
   * - ``reg_req``
     - in
     - ``reg_clk``
     - west
     - request, held until ``reg_ack`` rises
   * - ``reg_write``
     - in
     - ``reg_clk``
     - west
     - 1 for a write, 0 for a read, held with ``reg_req``
   * - ``reg_addr[11:0]``
     - in
     - ``reg_clk``
     - west
     - register word address, held with ``reg_req``
   * - ``reg_wdata[31:0]``
     - in
     - ``reg_clk``
     - west
     - write data, held with ``reg_req``
   * - ``reg_ack``
     - out
     - ``reg_clk``
     - west
     - acknowledge
   * - ``reg_rdata[31:0]``
     - out
     - ``reg_clk``
     - west
     - read data, valid while ``reg_ack`` is high after a read, zero otherwise
   * - ``scan_en``
     - in
     -
     - west
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     -
     - west
     - test mode: bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in[7:0]``
     - in
     - shift
     - west
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - shift
     - west
     - scan chain outputs; driven low until the chains are stitched in layout

Resets
------

``rst_n`` and ``reg_rst_n`` assert asynchronously and are released through
two-flop synchronizers in the domain that they reset. The minimum asserted
length of each reset is 100 ns (12 ``clk`` periods at 120 MHz, 14 at
140 MHz, and 4 ``reg_clk`` periods). This covers the release synchronizers of both domains and the
handshake synchronizers of the register port, so every pipeline, FIFO and
handshake is idle when the reset ends.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - reset
     - ``clk`` domain
     - ``reg_clk`` domain
   * - ``rst_n``
     - every register to its reset value, both history groups cleared,
       heater code 0, ``evt_valid`` low, FIFOs empty, counters 0
     - handshake control to idle, ``reg_ack`` low
   * - ``reg_rst_n``
     - unchanged; a request already seen by the ``clk`` side completes or
       is withdrawn as described below
     - handshake control to idle, ``reg_ack`` low

While the ``clk`` domain is in reset, or in the two cycles of its release
synchronizer, samples, wedge strobes and track changes are ignored,
``evt_valid`` is low, ``heater_code`` is 0, and the register port does not
acknowledge. A request that the host holds across the reset is served as
one raised at the second ``reg_clk`` edge after the release. A write that
reached the ``clk`` side before a ``reg_rst_n`` is either performed once
with its complete address and data, or not at all; the request fields are
never reset, so a mixture of old and new bits is not possible. The first
access after either reset ends is served normally.

Scan
----

In test mode (``scan_mode`` high, which bypasses the reset synchronizers)
the eight chains shift from ``scan_in`` to ``scan_out`` while ``scan_en``
is high, with both clocks at 40 ns. The tester must hold ``scan_en`` steady
for at least one test clock before and after every capture pulse, because
its paths to the clock gates and the scan multiplexers are timed in neither
the functional nor the shift mode.

From release 1.1 on, each memory's enable is held low while ``scan_en`` is
high, so scan shift neither reads nor writes the memories and their
contents survive it. From release 1.2 on, the memories also see no clock
edge while ``scan_en`` is high. In release 1.0 the enables come from scan
flops during shift, and the memories' contents are lost.

After test, every register holds chain data, and the matched filter's
one-hot tap register may hold a pattern that is not one-hot. Assert
``rst_n`` (and ``reg_rst_n``) for the minimum length with ``scan_mode`` low
before the block is used again: the reset puts the filter's tap sequence at
rest and clears its delay line and accumulators (specification, section
"Matched filters").

Register port
-------------

The port is a four-phase handshake in the ``reg_clk`` domain:

1. The host sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``, and holds them until ``reg_ack`` is high.
2. The block performs the access in the ``clk`` domain and raises
   ``reg_ack``. After a read, ``reg_rdata`` holds the data while ``reg_ack``
   is high.
3. The host drops ``reg_req``. The block then drops ``reg_ack`` and returns
   ``reg_rdata`` to zero.
4. The host may raise ``reg_req`` again once ``reg_ack`` is low.

A request that the host drops before ``reg_ack`` rises is a protocol error,
and its outcome is undefined. From ``reg_req`` high to ``reg_ack`` high
takes at most 8 ``reg_clk`` cycles. A register access is performed in the
``clk`` domain at one edge, between the request's capture and the raising
of ``reg_ack``. The testbench must not rely on the exact ``clk`` edge,
since the crossing adds up to one ``reg_clk`` cycle of uncertainty.

A host that answers each phase at the next ``reg_clk`` edge, as the
testbench does, sees ``reg_ack`` rise 5 or 6 ``reg_clk`` cycles after it
raises ``reg_req``, as the phase of the two clocks falls, and ``reg_ack``
falls 2 cycles after ``reg_req`` drops. Two such accesses in a row are then
performed 26 to 29 ``clk`` edges apart at 120 MHz and 31 or 32 at 140 MHz.
A slower host places them further apart.

On a read, ``reg_wdata`` is not used, and a read changes no register.

Register map
------------

Addresses are word addresses. Unmapped addresses read zero, and writes to
them and to read-only registers are ignored. Fields not listed read zero.
Reset values are zero unless given. The RC registers hold event counters,
which a write of any value clears and a read leaves unchanged.

The fields and words of each matched-filter template are live only for
the templates built (see Templates below).

.. list-table::
   :header-rows: 1
   :widths: 8 16 6 70

   * - addr
     - name
     - type
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x50544144
   * - 0x001
     - ``CONTROL``
     - RW
     - [0] ``proc_en``: sample and wedge processing; [1] ``hdemod_en``:
       harmonic demodulation, statistics and touchdown search; [2]
       ``asp_rec_en``; [3] ``exc_rec_en``; [4] ``contact_rec_en``; [5]
       ``anomaly_rec_en``
   * - 0x002
     - ``TEMPLATE_EN``
     - RW
     - [t] enable of template t, for each template built
   * - 0x003
     - ``WEDGES``
     - RW
     - [8:0] wedges per revolution minus one (0 to 511)
   * - 0x004
     - ``WEDGE_CFG``
     - RW
     - [2:0] ``wedge_log2``: L, the number of samples of each stream summed
       per wedge is 2^L (1 to 128); [7:4] ``base_shift``; [11:8]
       ``track_shift`` (0 is read as 1); [15:12] ``learn_revs``: whole
       revolutions that a group learns after its clear before it arms (0 to
       15); [19:16] ``stats_shift``; [23:20] ``peak_shift``
   * - 0x005
     - ``ASP_CFG``
     - RW
     - [7:0] ``peak_gain``, u(8,4); [15:8] ``peak_margin``, u(8,0)
   * - 0x006
     - ``MF_SHIFT``
     - RW
     - [4t+3:4t] output shift of template t, for each template built (0 to
       15)
   * - 0x007
     - ``EXC_CFG``
     - RW
     - [7:0] ``exc_gain``, u(8,4)
   * - 0x008
     - ``NCO_FTW``
     - RW
     - [23:0] frequency word of the air-bearing NCO, cycles per ECS sample,
       u(24,24)
   * - 0x009
     - ``HARM_NUM0``
     - RW
     - [8j+5:8j] harmonic number of slot j, j = 0 to 3 (0 to 63)
   * - 0x00A
     - ``HARM_NUM1``
     - RW
     - [8j+5:8j] harmonic number of slot 4+j
   * - 0x00B
     - ``HARM_EN``
     - RW
     - [7:0] slots that count toward contact
   * - 0x00C
     - ``STATS_CFG``
     - RW
     - [7:0] ``k2``: k squared, u(8,4); [23:8] ``var_floor``, u(16,0) in
       variance units; [27:24] ``energy_shift``
   * - 0x00D
     - ``TD_CODES``
     - RW
     - [9:0] ``td_start``; [19:10] ``td_limit``; [29:20] ``td_backoff``
   * - 0x00E
     - ``TD_RULE``
     - RW
     - [5:0] ``td_step``; [9:6] ``td_dwell`` revolutions; [13:10]
       ``td_consec`` revolutions; [22:14] ``td_m`` wedges; [31:23] ``td_n``
       wedges
   * - 0x00F
     - ``TD_CMD``
     - WO
     - write [0] = 1: start a search; write [1] = 1: abort
   * - 0x010
     - ``TD_STATUS``
     - RO
     - [2:0] state; [12:3] heater code; [22:13] contact code
   * - 0x011
     - ``STATUS``
     - RO
     - [0] reader group armed; [1] harmonic group armed; [5:2] revolutions
       since the reader clear (saturating at 15, although a sixteenth still
       arms the group at ``learn_revs`` = 15); [9:6] the same for the
       harmonic group; [18:10] index of the open wedge, or of the last one
       while none is open (0 after reset); [19] a wedge is open. ``STATUS``
       fields change at T+1 for a strobe captured at T and at C+1 for a
       clear captured at C, and a read performed at edge R shows them as
       they stood before R.
   * - 0x012
     - ``LOST``
     - RC
     - [15:0] records of other sources lost; [31:16] asperity records lost;
       both saturate; a write of any value clears both at the write's edge
   * - 0x013
     - ``ERRORS``
     - RC
     - [7:0] ECS strobes dropped by the spacing check; [15:8] reader strobes
       dropped; [23:16] wedge anomalies of every cause, with or without
       ``anomaly_rec_en``; all saturate; a write of any value clears all
       three at the write's edge
   * - 0x020 to 0x02F
     - ``COEF``
     - RW
     - template t, taps 4m to 4m+3 at address 0x020 + 4t + m; tap
       4m+b in bits [8b+7:8b], s(8,7)
   * - 0x030
     - ``MEM_ADDR``
     - RW
     - [8:0] word; [14:12] memory: 0 ``u_mem_base``, 1 ``u_mem_hmean0``, 2
       ``u_mem_hmean1``, 3 ``u_mem_hvar0``, 4 ``u_mem_hvar1``, 5
       ``u_mem_peak``. 6 and 7 select no memory, and a ``MEM_CMD`` write is
       then ignored.
   * - 0x031
     - ``MEM_WDATA_LO``
     - RW
     - bits [31:0] of the word to write
   * - 0x032
     - ``MEM_WDATA_HI``
     - RW
     - bits [63:32] of the word to write (ignored for ``u_mem_peak``)
   * - 0x033
     - ``MEM_CMD``
     - RW
     - write [0] = 1: read; write [1] = 1: write (both: write). Read: [0]
       busy
   * - 0x034
     - ``MEM_RDATA_LO``
     - RO
     - bits [31:0] of the last word read
   * - 0x035
     - ``MEM_RDATA_HI``
     - RO
     - bits [63:32] of the last word read (zero for ``u_mem_peak``)

Reset values other than zero:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - register
     - reset
     - meaning
   * - ``TEMPLATE_EN``
     - 0x0000_0003, at four templates 0x0000_000F
     - every template built on
   * - ``WEDGES``
     - 0x0000_01FF
     - 512 wedges per revolution
   * - ``WEDGE_CFG``
     - 0x0012_3433
     - L 3, base shift 3, track shift 4, 3 learning revolutions, stats
       shift 2, peak shift 1
   * - ``ASP_CFG``
     - 0x0000_1018
     - peak gain 1.5, margin 16
   * - ``MF_SHIFT``
     - 0x0000_0066, at four templates 0x0000_6666
     - output shift 6 for every template built
   * - ``EXC_CFG``
     - 0x0000_0040
     - excursion gain 4.0
   * - ``HARM_NUM0``
     - 0x0403_0201
     - harmonics 1 to 4
   * - ``HARM_NUM1``
     - 0x0807_0605
     - harmonics 5 to 8
   * - ``HARM_EN``
     - 0x0000_00FF
     - all slots count
   * - ``STATS_CFG``
     - 0x0000_4090
     - k2 9.0 (k = 3), variance floor 64, energy shift 0
   * - ``TD_CODES``
     - 0x020F_A100
     - start 256, limit 1000, back-off 32
   * - ``TD_RULE``
     - 0x0401_0884
     - step 4, dwell 2, 2 consecutive revolutions, M 4, N 8

Templates
~~~~~~~~~

The templates built are numbered from 0. Their count is ``NUM_TEMPLATES``,
which the level's configuration package sets: two in ``pregel_tad`` and
``pregel_tad_140``, as chosen at trial synthesis (run record "Template
count at trial synthesis"), and four in ``pregel_tad_t4``. The map and the
records have room for four templates, and the fields and words of a
template are live only where it is built:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - field
     - two templates
     - four templates
   * - ``TEMPLATE_EN`` enables
     - [1:0]
     - [3:0]
   * - ``MF_SHIFT`` output shifts
     - [7:0]
     - [15:0]
   * - ``COEF`` words
     - 0x020 to 0x027
     - 0x020 to 0x02F
   * - asperity record, template mask
     - [44:43]
     - [46:43]
   * - asperity record, magnitudes
     - [15:0]
     - [31:0]

The fields and ``COEF`` words of templates that are not built are
unmapped. They read zero, writes to them are ignored, and they are 0 in
every record. A write to one of these ``COEF`` words clears no history,
while a write of ``TEMPLATE_EN`` or ``MF_SHIFT`` clears the reader group
whatever its data. At four templates all sixteen ``COEF`` words are live.

Configuration writes
~~~~~~~~~~~~~~~~~~~~

A write takes effect at one ``clk`` edge. A sample or wedge already in the
pipeline at that edge reads each setting at a fixed stage, so it may still
use the old value or mix old and new ones, as the specification gives
under settings in flight. A write in the middle of a wedge applies to the
rest of that wedge. Writes that change what a history means clear the
history group instead (see the specification, history validity), so a
wedge in progress is then discarded. These writes clear a group even when
they write the value that the register already holds:

- reader group: ``TEMPLATE_EN``, ``COEF``, ``MF_SHIFT``, ``WEDGE_CFG``;
- harmonic group: ``NCO_FTW``, ``HARM_NUM0``, ``HARM_NUM1``,
  ``STATS_CFG`` (energy shift), ``WEDGE_CFG``, and ``CONTROL`` when it
  raises ``hdemod_en``;
- both groups: ``WEDGES``.

Touchdown search
~~~~~~~~~~~~~~~~

The edges below count from the edge X at which a write's register loads,
from the capture edge T of the wedge strobe that ends a wedge, and from the
edge C of a harmonic clear (the first edge that captures a track change
high, or the edge of a clearing write) or of a ``CONTROL`` write that
clears ``hdemod_en``, after which a search in wait or dwell restarts at
C+1. A setting read after
edge E takes a write at X when X <= E. Every tick at T is evaluated at T+41
when the search stands in dwell after T+40, and the first evaluation in
dwell only starts counting.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - setting
     - read by
     - after edge
   * - ``td_n``
     - count of the wedge that ends at T, at T+40
     - T+39
   * - ``td_m``, ``td_consec``, ``td_dwell``, ``td_step``, ``td_limit``,
       ``td_backoff``
     - evaluation at T+41
     - T+40
   * - ``td_start``, ``hdemod_en``
     - start command written at X
     - X
   * - ``td_start``
     - restart at C+1
     - C

A ``TD_CMD`` write at X is acted on at X+1, before ``reg_ack`` rises:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - effect
     - edge
   * - state, ``TD_STATUS``
     - X+1
   * - touchdown record of an abort
     - arises at X+1
   * - ``heater_code``
     - X+2
   * - dwell after a start, with the harmonic group armed
     - X+2

A start written up to T+38 is therefore evaluated at T+41 of the tick at T,
and one written from T+39 on waits for the next tick. An abort written up to
T+40 comes ahead of the evaluation at T+41, and one written at T+41 or later
follows it.

Memory window
~~~~~~~~~~~~~

The host reaches each memory through ``MEM_ADDR``, ``MEM_WDATA_LO``,
``MEM_WDATA_HI`` and ``MEM_CMD``. A write to ``MEM_CMD`` while ``busy`` is
set is ignored. The access is performed at the first edge from X+2 on at
which the datapath does not use that memory, and by X+4, where X is the
edge of the ``MEM_CMD`` write. After it ``busy`` falls and, for a read,
``MEM_RDATA_LO`` and ``MEM_RDATA_HI`` hold the word. Since the register
port acknowledges a write of ``MEM_CMD`` before the access may end, the
host polls ``busy``.

When the host and the datapath meet on one word, their accesses are
ordered by the cycle in which the memory performs them: a host read
returns the word as last written, by either side, and a host write is
overwritten by a later write-back of that wedge. The host window changes
no history-valid bit, so a word written by the host is used only if the
wedge's bit is already set.

Event counters
~~~~~~~~~~~~~~

``LOST`` and ``ERRORS`` count in the ``clk`` domain. A read performed at
edge R returns the counts as they stood before R, and a clearing write
performed at edge W clears the register at W, ahead of any count at W.
A strobe dropped at capture edge C is counted at C+1, and a wedge anomaly
of a strobe captured at T at T+2. When the host reads a counter and then
writes it to clear it, every loss or drop from R to W is missed. Those
counted from R to W-1 are cleared unread, and one at W is not counted.
With a host that answers each phase at the next ``reg_clk`` edge and
writes directly after the read (section "Register port"), the window is:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``clk``
     - W-R
   * - 120 MHz
     - 26 to 29 edges
   * - 140 MHz (``pregel_tad_140``)
     - 31 or 32 edges, since a ``reg_clk`` cycle is 3.5 ``clk`` cycles

A slower host widens the window. A host that needs exact accounting must
allow for it, for example by reading without clearing and taking the
difference of successive reads, which holds until a field saturates.

Event port
----------

A record is transferred at each rising edge of ``clk`` at which
``evt_valid`` and ``evt_ready`` are both high. While ``evt_valid`` is high
and ``evt_ready`` low, ``evt_data`` and ``evt_valid`` hold. ``evt_ready``
may change in any cycle and is not required to wait for ``evt_valid``.

Records
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - [63:60]
     - kind: 1 asperity, 2 ECS excursion, 3 contact, 4 touchdown, 5 wedge
       anomaly
   * - [59:56]
     - revolution count, modulo 16
   * - [55:47]
     - wedge index
   * - [46:0]
     - payload of the kind

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - kind
     - payload
   * - asperity
     - [46:43] template mask, template t in bit 43+t; [42:35] sample
       number in the wedge, saturating at 255; [31:0] the template
       magnitudes, template t in [8t+7:8t]; the bits of templates not
       built are 0 (see Templates)
   * - ECS excursion
     - [42:35] sample number in the wedge; [23:0] the squared residual,
       u(24,22)
   * - contact
     - [46:39] contact mask (crossing slots set in ``HARM_EN``); [15:0]
       energy of the lowest flagged slot
   * - touchdown
     - [46:44] event: 1 contact declared, 2 limit reached, 3 aborted by the
       host, 4 restarted after a history clear; [19:10] contact code (0
       unless event 1); [9:0] heater code after the event
   * - wedge anomaly
     - [46:45] cause: 1 index not below the wedges per revolution, 2 index
       other than the predicted one, 3 strobe less than 64 cycles after
       the previous one (ignored); [8:0] the predicted index, or 0 when the
       wedge has no prediction

Payload bits that no field names are 0.

The wedge index and revolution count of a record are those of the wedge to
which the sample belongs, or of the wedge that ended, for contact records.
Touchdown and anomaly records carry the current wedge.

A cause-3 record carries the index predicted from the last accepted strobe:
that strobe's index plus one, modulo the wedges per revolution, or 0 where
the last accepted index was foreign or no prediction stands. The ignored
strobe's own index is not used, and the prediction stays as it was. While a
foreign wedge is open, ``STATUS`` shows a wedge open in bit 19 and the
foreign index in [18:10], as for any other wedge.

Order and loss
~~~~~~~~~~~~~~

Asperity records go into an asperity queue of 4 entries, and all other
records into a general FIFO of 16 entries. The output register takes an
asperity record first whenever one is queued, so records of different kinds
do not leave in the order in which they arose. Records of one kind leave in
the order in which they arose. A record enters the output register only
when it is empty or sends in that cycle. An asperity record that finds the
output register free and its queue empty bypasses the queue.

When several general records arise in one cycle, they enter the FIFO in
the order excursion, contact, touchdown, anomaly, one a cycle; each source
holds one record while it waits. A record that finds its queue full, or its
source still holding an earlier record, is lost and counted in ``LOST``. A
record is counted as lost at the edge at which it fails to enter its queue,
the edge after it arises unless it has waited in its source. A record is
never overwritten while it waits.

Latency
~~~~~~~

A reader sample captured at edge ``E`` that flags an asperity gives a
record that is in the output register (``evt_valid`` high) from edge
``E+17`` when the output register is free or sending and the asperity
queue is empty, so it is transferred at edge ``E+18`` if ``evt_ready`` is
high then. The bound of the statement of work is 20 cycles from the capture
edge to the transfer edge, with the event port ready.

Ordering cases
--------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - host window and datapath on one word in one cycle
     - the datapath goes first; the host access waits for the next free
       cycle
   * - host writes a word that the datapath later writes back
     - the write-back wins
   * - register write during the wedge that uses it
     - applies from its edge on; clearing writes discard the wedge
   * - several general records in one cycle
     - enter the FIFO in the order excursion, contact, touchdown, anomaly
   * - asperity and general records waiting together
     - asperity first
   * - ``evt_ready`` low with records arriving
     - queues fill, then records are lost and counted
   * - ``LOST`` write at edge ``W`` and a record lost at ``W``
     - not counted, since the clear takes priority (``LOST`` reads 0); one
       lost at ``W+1`` is counted (reads 1)
   * - ``ERRORS`` write at edge ``W`` and a dropped strobe or wedge anomaly
       that reaches its counter at ``W``
     - not counted, since the clear takes priority (``ERRORS`` reads 0);
       one that reaches its counter at ``W+1`` is counted (reads 1)
   * - ``TD_CMD`` start during a search
     - ignored; abort and start in one write: abort
   * - ``rst_n`` during a register access
     - no acknowledge during the reset; a held request is served after it
   * - ``reg_rst_n`` during a register access
     - ``reg_ack`` falls; a write is performed whole or not at all; the
       held request is served after the release
   * - wedge strobe and the first high capture of a track change in one
       cycle
     - the clear applies first, so the new wedge is clean
   * - ``servo_track_change`` high for several cycles
     - one clear of both groups, at the first edge that captures it high,
       so a search in wait or dwell restarts once, with one event-4 record.
       The pin clears again only after it has been captured low


The 1,024-wedge derivative
--------------------------

``pregel_tad_w1024`` serves servo patterns of up to 1,024 wedges a
revolution. It is the 120 MHz two-template block with a 10-bit wedge
index, 1,024-word history memories and the ``LOST`` clear of release 1.6.
Everything in the sections above holds for it, except the port, fields,
records and counter rule given here.

Port
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 8 54

   * - port
     - dir
     - clock
     - edge
     - function
   * - ``servo_wedge[9:0]``
     - in
     - ``clk``
     - west
     - index of the wedge that begins, valid with the strobe

Register map
~~~~~~~~~~~~

Fields that hold a wedge index or count are 10 bits wide. ``WEDGES`` and
``MEM_ADDR`` have free bits above their fields. The wedge-open flag of
``STATUS`` moves up one bit to make room for the index. ``TD_RULE`` has no
free bit, so ``td_m`` and ``td_n`` move to a register of their own,
``TD_WINDOW``, which keeps both counts in one word so that the host changes
them in one write. ``TD_WINDOW`` is not a clearing write, and its counts
are read at the same edges as ``TD_RULE``'s were (section "Touchdown
search").

.. list-table::
   :header-rows: 1
   :widths: 8 16 6 70

   * - addr
     - name
     - type
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x50544144
   * - 0x001
     - ``CONTROL``
     - RW
     - [0] ``proc_en``: sample and wedge processing; [1] ``hdemod_en``:
       harmonic demodulation, statistics and touchdown search; [2]
       ``asp_rec_en``; [3] ``exc_rec_en``; [4] ``contact_rec_en``; [5]
       ``anomaly_rec_en``
   * - 0x002
     - ``TEMPLATE_EN``
     - RW
     - [t] enable of template t, for each template built
   * - 0x003
     - ``WEDGES``
     - RW
     - [9:0] wedges per revolution minus one (0 to 1,023)
   * - 0x004
     - ``WEDGE_CFG``
     - RW
     - [2:0] ``wedge_log2``: L, the number of samples of each stream summed
       per wedge is 2^L (1 to 128); [7:4] ``base_shift``; [11:8]
       ``track_shift`` (0 is read as 1); [15:12] ``learn_revs``: whole
       revolutions that a group learns after its clear before it arms (0 to
       15); [19:16] ``stats_shift``; [23:20] ``peak_shift``
   * - 0x005
     - ``ASP_CFG``
     - RW
     - [7:0] ``peak_gain``, u(8,4); [15:8] ``peak_margin``, u(8,0)
   * - 0x006
     - ``MF_SHIFT``
     - RW
     - [4t+3:4t] output shift of template t, for each template built (0 to
       15)
   * - 0x007
     - ``EXC_CFG``
     - RW
     - [7:0] ``exc_gain``, u(8,4)
   * - 0x008
     - ``NCO_FTW``
     - RW
     - [23:0] frequency word of the air-bearing NCO, cycles per ECS sample,
       u(24,24)
   * - 0x009
     - ``HARM_NUM0``
     - RW
     - [8j+5:8j] harmonic number of slot j, j = 0 to 3 (0 to 63)
   * - 0x00A
     - ``HARM_NUM1``
     - RW
     - [8j+5:8j] harmonic number of slot 4+j
   * - 0x00B
     - ``HARM_EN``
     - RW
     - [7:0] slots that count toward contact
   * - 0x00C
     - ``STATS_CFG``
     - RW
     - [7:0] ``k2``: k squared, u(8,4); [23:8] ``var_floor``, u(16,0) in
       variance units; [27:24] ``energy_shift``
   * - 0x00D
     - ``TD_CODES``
     - RW
     - [9:0] ``td_start``; [19:10] ``td_limit``; [29:20] ``td_backoff``
   * - 0x00E
     - ``TD_RULE``
     - RW
     - [5:0] ``td_step``; [9:6] ``td_dwell`` revolutions; [13:10]
       ``td_consec`` revolutions
   * - 0x00F
     - ``TD_CMD``
     - WO
     - write [0] = 1: start a search; write [1] = 1: abort
   * - 0x010
     - ``TD_STATUS``
     - RO
     - [2:0] state; [12:3] heater code; [22:13] contact code
   * - 0x011
     - ``STATUS``
     - RO
     - [0] reader group armed; [1] harmonic group armed; [5:2] revolutions
       since the reader clear (saturating at 15, although a sixteenth still
       arms the group at ``learn_revs`` = 15); [9:6] the same for the
       harmonic group; [19:10] index of the open wedge, or of the last one
       while none is open (0 after reset); [20] a wedge is open
   * - 0x012
     - ``LOST``
     - RC
     - [15:0] records of other sources lost; [31:16] asperity records lost;
       both saturate; a write of any value clears both at the write's edge
   * - 0x013
     - ``ERRORS``
     - RC
     - [7:0] ECS strobes dropped by the spacing check; [15:8] reader strobes
       dropped; [23:16] wedge anomalies of every cause, with or without
       ``anomaly_rec_en``; all saturate; a write of any value clears all
       three at the write's edge
   * - 0x014
     - ``TD_WINDOW``
     - RW
     - [9:0] ``td_m`` wedges; [25:16] ``td_n`` wedges
   * - 0x020 to 0x02F
     - ``COEF``
     - RW
     - template t, taps 4m to 4m+3 at address 0x020 + 4t + m; tap
       4m+b in bits [8b+7:8b], s(8,7)
   * - 0x030
     - ``MEM_ADDR``
     - RW
     - [9:0] word; [14:12] memory: 0 ``u_mem_base``, 1 ``u_mem_hmean0``, 2
       ``u_mem_hmean1``, 3 ``u_mem_hvar0``, 4 ``u_mem_hvar1``, 5
       ``u_mem_peak``. 6 and 7 select no memory, and a ``MEM_CMD`` write is
       then ignored.
   * - 0x031
     - ``MEM_WDATA_LO``
     - RW
     - bits [31:0] of the word to write
   * - 0x032
     - ``MEM_WDATA_HI``
     - RW
     - bits [63:32] of the word to write (ignored for ``u_mem_peak``)
   * - 0x033
     - ``MEM_CMD``
     - RW
     - write [0] = 1: read; write [1] = 1: write (both: write). Read: [0]
       busy
   * - 0x034
     - ``MEM_RDATA_LO``
     - RO
     - bits [31:0] of the last word read
   * - 0x035
     - ``MEM_RDATA_HI``
     - RO
     - bits [63:32] of the last word read (zero for ``u_mem_peak``)

Reset values other than zero:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - register
     - reset
     - meaning
   * - ``TEMPLATE_EN``
     - 0x0000_0003
     - every template built on
   * - ``WEDGES``
     - 0x0000_03FF
     - 1,024 wedges per revolution
   * - ``WEDGE_CFG``
     - 0x0012_3433
     - L 3, base shift 3, track shift 4, 3 learning revolutions, stats
       shift 2, peak shift 1
   * - ``ASP_CFG``
     - 0x0000_1018
     - peak gain 1.5, margin 16
   * - ``MF_SHIFT``
     - 0x0000_0066
     - output shift 6 for every template built
   * - ``EXC_CFG``
     - 0x0000_0040
     - excursion gain 4.0
   * - ``HARM_NUM0``
     - 0x0403_0201
     - harmonics 1 to 4
   * - ``HARM_NUM1``
     - 0x0807_0605
     - harmonics 5 to 8
   * - ``HARM_EN``
     - 0x0000_00FF
     - all slots count
   * - ``STATS_CFG``
     - 0x0000_4090
     - k2 9.0 (k = 3), variance floor 64, energy shift 0
   * - ``TD_CODES``
     - 0x020F_A100
     - start 256, limit 1000, back-off 32
   * - ``TD_RULE``
     - 0x0000_0884
     - step 4, dwell 2, 2 consecutive revolutions
   * - ``TD_WINDOW``
     - 0x0008_0004
     - M 4, N 8

Records
~~~~~~~

The record's wedge index has no free bit beside it, so the kind field
shrinks to three bits, which hold the kinds 1 to 5 unchanged. The
revolution count keeps its modulo 16.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - [63:61]
     - kind: 1 asperity, 2 ECS excursion, 3 contact, 4 touchdown, 5 wedge
       anomaly
   * - [60:57]
     - revolution count, modulo 16
   * - [56:47]
     - wedge index
   * - [46:0]
     - payload of the kind

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - kind
     - payload
   * - asperity
     - [46:43] template mask, template t in bit 43+t; [42:35] sample
       number in the wedge, saturating at 255; [31:0] the template
       magnitudes, template t in [8t+7:8t]; the bits of templates 2 and 3
       are 0
   * - ECS excursion
     - [42:35] sample number in the wedge; [23:0] the squared residual,
       u(24,22)
   * - contact
     - [46:39] contact mask (crossing slots set in ``HARM_EN``); [15:0]
       energy of the lowest flagged slot
   * - touchdown
     - [46:44] event: 1 contact declared, 2 limit reached, 3 aborted by the
       host, 4 restarted after a history clear; [19:10] contact code (0
       unless event 1); [9:0] heater code after the event
   * - wedge anomaly
     - [46:45] cause: 1 index not below the wedges per revolution, 2 index
       other than the predicted one, 3 strobe less than 64 cycles after
       the previous one (ignored); [9:0] the predicted index, or 0 when the
       wedge has no prediction

Wedges
~~~~~~

Indices run from 0 to 1,023. With ``WEDGES`` = N-1 the predicted index is
the previous index plus one, modulo N, so the index after 1,023 is 0 at
1,024 wedges. An index of N or more (possible only with fewer than 1,024
wedges) is anomaly cause 1, and as at 9 bits it counts as the previous
index for the next prediction and tick, so the prediction after it is 0. Each history group has a valid bit for every
index, 1,024 in all. As at 9 bits, a cause-3 record carries the index
predicted from the last accepted strobe, and while a foreign wedge is open
``STATUS`` shows bit 20 set and the foreign index in [19:10]. The minimum wedge length of 64 cycles and the memory
schedule are those of the 9-bit levels, since neither depends on the
index width.

Event counters
~~~~~~~~~~~~~~

A ``LOST`` write performed at edge W clears both fields at W, ahead of any
loss at W, as an ``ERRORS`` write clears its fields:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - ``LOST`` write at edge ``W`` and a record lost at ``W``
     - not counted, since the clear takes priority (``LOST`` reads 0); one
       lost at ``W+1`` or ``W+2`` is counted (reads 1)
   * - ``ERRORS`` write at edge ``W`` and a dropped strobe or wedge anomaly
       that reaches its counter at ``W``
     - not counted (``ERRORS`` reads 0); one that reaches its counter at
       ``W+1`` or ``W+2`` is counted (reads 1)

A read performed at edge R returns the counts as they stood before R. When
the host reads a counter and then writes it to clear it, every loss or
drop from R to W-1 is cleared unread. With a host that answers each phase
at the next ``reg_clk`` edge and writes directly after the read, W-R is 26
to 29 ``clk`` edges. A host that needs exact accounting can read without
clearing and take the difference of successive reads, which holds until a
field saturates.
