Interface of the carrier-ID burst detector
==========================================

``cid_top`` takes demodulated snippets of a carrier on a sample stream,
correlates each against the carrier's identification code, realigns it in
phase and frequency to the carrier's accumulated reference, adds it to the
carrier's accumulators and posts an event when an integration ends above the
carrier's threshold. Host software sets it up over a byte-wide register ring.
A 144-bit pass-through bus from the channelizer crosses the block in two
register stages. This document gives everything that is seen at the ports and
registers, down to the bit, so that a model and a testbench can be written from
it. All arithmetic is two's complement. ``>>>`` is an arithmetic right shift
(rounding towards minus infinity), ``sat_n(x)`` clips ``x`` to the range of an
``n``-bit signed number, and ``LAGS`` is the lag count, 24 in ``cid_top`` and 32 in its
derivative ``cid_top_l32`` (see `Lag count`_).

Ports
-----

Every output is driven straight from a register. Inputs are sampled on the
rising edge of the clock given below.

==================  ===  =====  ============  ==========================================
Port                Dir  Width  Clock         Function
==================  ===  =====  ============  ==========================================
``clk``             in   1                    core clock, 80 MHz
``rst_n``           in   1      async         core reset, active low
``ring_clk``        in   1                    ring clock, 25 MHz
``ring_rst_n``      in   1      async         ring node reset, active low
``pt_clk``          in   1                    pass-through clock, 100 MHz
``smp_valid``       in   1      ``clk``       sample stream valid
``smp_ready``       out  1      ``clk``       sample stream ready
``smp_data``        in   48     ``clk``       sample word, see `Sample stream`_
``evt_valid``       out  1      ``clk``       event valid
``evt_ready``       in   1      ``clk``       event ready
``evt_data``        out  64     ``clk``       event word, see `Events`_
``ring_in_valid``   in   1      ``ring_clk``  ring input byte valid
``ring_in_data``    in   8      ``ring_clk``  ring input byte
``ring_out_valid``  out  1      ``ring_clk``  ring output byte valid
``ring_out_data``   out  8      ``ring_clk``  ring output byte
``pt_in``           in   144    ``pt_clk``    pass-through bus in (west)
``pt_out``          out  144    ``pt_clk``    pass-through bus out (east)
``scan_en``         in   1      static        scan shift enable, 0 in functional use
``scan_in``         in   9      per chain     scan chain inputs
``scan_out``        out  9      per chain     scan chain outputs (0 in the RTL)
==================  ===  =====  ============  ==========================================

A transfer on a valid/ready stream happens at a rising edge where valid and
ready are both high. A source must hold valid and the data until the
transfer.

The three clocks are asynchronous to each other. ``ring_clk`` may stop while
no packet is in the ring node, and ``pt_clk`` at any time, since the core
depends on neither.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous inputs. Each passes through a
two-flop synchronizer in its own domain, so the domain's internal reset is
asserted at the second rising edge of its clock after the input falls, and
released at the second rising edge after the input rises. The reset must stay
low for at least four cycles of its clock, and the clock must run while it is
low. All registers use the internal reset synchronously.

Core reset (``rst_n``)
  Every core register returns to its reset value (see `Registers`_), every
  snippet in flight is dropped, the event queue is emptied, and every
  carrier becomes fresh with no reference and peak lag 0. The SRAM contents
  are kept, so the codes survive, but the accumulators are treated as empty.
  The ingress and the event queue take the internal reset one cycle later
  than the rest of the core, from the third rising edge of ``clk`` after
  ``rst_n`` falls to the third edge after it rises. ``smp_ready`` and
  ``evt_valid`` are registers that fall at that third edge and stay low while
  the ingress or the queue is in reset, so no sample or event is transferred
  at an edge where the logic behind its port is in reset. A sample
  transferred at the third edge is dropped with its snippet, and an event
  transferred there has left the queue. ``smp_ready`` rises
  at the latest two cycles after the core's internal reset ends. The sticky
  bit ``STATUS.core_reset`` is set. The ring node keeps running, see
  `Register access across a reset`_.

Ring reset (``ring_rst_n``)
  The ring node drops any packet it is receiving, sending or executing, holds
  ``ring_out_valid`` low from the third rising edge of ``ring_clk`` after
  ``ring_rst_n`` falls, and ignores ``ring_in_*``. The core keeps running and
  keeps every register. After the internal reset ends, the node ignores
  bytes until it has seen ``ring_in_valid`` low for one cycle, so a packet is
  accepted only from its first byte. A packet whose first byte arrives at the
  third rising edge of ``ring_clk`` after ``ring_rst_n`` rises, or later, is
  received in full.

Pass-through
  The pass-through has no reset.

Sample stream
-------------

A snippet is a run of 1 to 512 samples of one carrier. The first sample
carries the header (carrier and coarse frequency). Every sample carries I and
Q.

=========  =======  =================================================
Bits       Field    Meaning
=========  =======  =================================================
11:0       I        in-phase sample, signed
23:12      Q        quadrature sample, signed
39:24      freq     coarse frequency, signed, in units of 2^-16 cycle
                    per sample; read on the first sample only
43:40      carrier  carrier index 0 to 15; read on the first sample only
44         first    first sample of a snippet
45         last     last sample of a snippet
47:46      --       reserved, ignored
=========  =======  =================================================

A snippet opens with a sample whose ``first`` is 1 and ends with the first of
these:

* a sample with ``last`` set (it belongs to the snippet, and may be the first
  sample too);
* the 512th sample, which counts the snippet in ``COUNT_LONG`` when that
  sample has no ``last`` flag;
* a sample with ``first`` set, which then opens the next snippet, and ends the
  open snippet at the sample before it (counted in ``COUNT_TRUNC``).

A sample with ``first`` at 0 while no snippet is open is accepted and dropped,
and counted in ``COUNT_STRAY``. A snippet that ends with fewer than 64 samples
is discarded: it is neither combined nor used for a loop update, and it is
counted in ``COUNT_SHORT``, also when a first flag ended it (it then counts
in ``COUNT_TRUNC`` as well).

``smp_ready`` is low during a core reset. Otherwise it is low only while both
sample memories are still in use, that is, while two earlier snippets have
not yet been read back, and either no snippet is open or a first sample that
ended the snippet before it is waiting for a memory. That sample is kept.
``smp_ready`` can therefore fall once within a snippet, after its first
sample, and no sample is lost. When the sequencer is not held (see
`Throughput and holds`_), a snippet is read back at one sample a cycle, two
cycles behind the port, so ``smp_ready`` stays high for full-length snippets
offered back to back.

Processing
----------

Derotation
~~~~~~~~~~

Each snippet's samples are derotated by a numerically controlled oscillator.
Its phase accumulator has 24 bits in units of 2^-24 cycle. For sample ``n``
(``n`` = 0 for the first) of a snippet of carrier ``c``:

* ``phase_n = (PHASE[c] << 8) + n * inc`` modulo 2^24, and
  ``inc = (freq << 8) + FREQ[c]`` modulo 2^24, where ``freq`` is the header's
  coarse frequency and ``PHASE[c]`` and ``FREQ[c]`` are the carrier's phase and
  frequency words as they stand when the snippet's first sample reaches the
  derotator (see `Latency`_);
* the angle index is ``a = ((phase_n + 2^15) >> 16) mod 256``;
* sine and cosine come from the table ``S[k] = round(2047 * sin(2 pi k / 256))``
  for ``k`` = 0 to 255, as ``sin = S[a]`` and ``cos = S[(a + 64) mod 256]``;
* ``x_i = sat12((I*cos + Q*sin + 1024) >>> 11)`` and
  ``x_q = sat12((Q*cos - I*sin + 1024) >>> 11)``.

The table's first quarter (``k`` = 0 to 64) is 0, 50, 100, 151, 201, 251, 300,
350, 399, 449, 497, 546, 594, 642, 690, 737, 783, 830, 875, 920, 965, 1009,
1052, 1095, 1137, 1179, 1219, 1259, 1299, 1337, 1375, 1411, 1447, 1483, 1517,
1550, 1582, 1614, 1644, 1674, 1702, 1729, 1756, 1781, 1805, 1828, 1850, 1871,
1891, 1910, 1927, 1944, 1959, 1973, 1986, 1997, 2008, 2017, 2025, 2032, 2037,
2041, 2045, 2046, 2047. The rest follows from ``S[128 - k] = S[k]`` and
``S[k + 128] = -S[k]``.

Correlation
~~~~~~~~~~~

Carrier ``c``'s code has 512 chips. Chip ``m`` is bit ``m mod 32`` of code word
``16*c + m/32`` (register ``CODE``), and stands for +1 when the bit is 0 and
-1 when it is 1. The snippet is cut into segments of 64 samples: segment ``s``
holds samples ``64s`` to ``64s + 63``, and the last segment holds what is left,
1 to 64 samples. For each lag ``L`` from 0 to ``LAGS - 1`` and each segment
``s``, the partial is::

    P_i[s][L] = sat16( sum over n in segment s of x_i[n] * chip[(n + L) mod 512] )
    P_q[s][L] = sat16( sum over n in segment s of x_q[n] * chip[(n + L) mod 512] )

A segment of 64 samples is full. ``F`` is the number of full segments (1 to
8) and ``E`` is the length of a short last segment (0 when the snippet is a
multiple of 64 long).

Reference
~~~~~~~~~

The snippet's reference lag ``r`` is the carrier's peak lag when the snippet
starts in the sequencer, that is, the peak lag left by the last combine of the
carrier that had ended by then. Because there are two partial banks, every
combine of the carrier except that of its previous snippet has always ended
when a snippet starts, so ``r`` is the peak lag after either the previous
snippet's combine (if it had ended) or the one before it. Its reference is the
carrier's accumulator pair ``(A_i, A_q)`` at lag ``r``, taken after every
earlier snippet of the carrier has been combined into that lag. The snippet has a reference when an earlier snippet of the carrier,
combined since the last core reset or clear, has written lag ``r`` (a combine
writes every lag, the reference lag first) and
``|A_i| + |A_q| >= FLOOR``, with both magnitudes taken as unsigned 32-bit
numbers and the sum kept to 33 bits. The floor is therefore in accumulator
units and judges the reference before normalization.

The reference is normalized to 16 bits: with ``mx = max(|A_i|, |A_q|)`` and
``b`` the bit length of ``mx`` (0 for ``mx`` = 0), the shift is
``sh = max(0, b - 15)`` and ``R_i = A_i >>> sh``, ``R_q = A_q >>> sh``.

Phase of each full segment
~~~~~~~~~~~~~~~~~~~~~~~~~~

With a reference, each full segment ``k`` (0 to ``F - 1``) gives a phase from
its partial at the reference lag, ``(p_i, p_q) = P[k][r]``:

* conjugate product, top 20 bits kept:
  ``X = (p_i*R_i + p_q*R_q) >>> 13``, ``Y = (p_q*R_i - p_i*R_q) >>> 13``;
* CORDIC vectoring with the angle ``z`` in 16 bits (units of 2^-16 cycle,
  modulo 2^16): if ``X < 0`` then ``X, Y = -X, -Y`` and ``z = 32768``, else
  ``z = 0``. Then for ``i`` = 0 to 14: if ``Y >= 0`` then
  ``X, Y, z = X + (Y >>> i), Y - (X >>> i), z + T[i]``, else
  ``X, Y, z = X - (Y >>> i), Y + (X >>> i), z - T[i]``. ``X`` and ``Y`` are kept
  in 23 bits, which never overflow. ``T`` is
  ``round(65536 * atan(2^-i) / (2 pi))``: 8192, 4836, 2555, 1297, 651, 326, 163,
  81, 41, 20, 10, 5, 3, 1, 1.
* The segment's phase ``theta_k`` is ``z`` read as a signed 16-bit number.

Line fit
~~~~~~~~

The phases are unwrapped in order: ``u_0 = theta_0`` and
``u_k = u_(k-1) + wrap16(theta_k - theta_(k-1))``, where ``wrap16`` reads the
low 16 bits of the difference as a signed number. Then, with
``Sy = sum u_k`` and ``Sky = sum k * u_k``:

* ``N = 2*Sky - (F - 1)*Sy``;
* ``mean8 = (Sy * RF[F]) >>> 8``, with ``RF`` = 65536, 32768, 21845, 16384, 13107,
  10923, 9362, 8192 for ``F`` = 1 to 8;
* ``slope8 = (N * RQ[F]) >>> 7`` for ``F >= 2``, with ``RQ`` = 32768, 8192, 3277,
  1638, 936, 585, 390 for ``F`` = 2 to 8, and ``slope8 = 0`` for ``F = 1``.

``mean8`` is the mean phase and ``slope8`` the phase step from one segment to
the next, both in units of 2^-24 cycle. The fitted phase of segment ``s`` is
``fit8[s] = mean8 + ((slope8 * J[s]) >>> 7)``, where ``J[s] = 64*(2s - F + 1)``
for a full segment and ``J = 64*F + E`` for the short last segment, whose
centre lies ``E/2`` samples into it. The segment's rotation angle is
``phi[s] = ((fit8[s] + 128) >>> 8) mod 2^16``, and its table index is
``((phi[s] + 128) >> 8) mod 256``. Without a reference, every ``phi[s]`` is 0.

Loop update
~~~~~~~~~~~

A snippet with a reference updates its carrier when its fit is done, with the
carrier's gains ``GP = GAINS[c].phase`` and ``GF = GAINS[c].freq``:

* ``PHASE[c] = (PHASE[c] + (mean8 >>> (8 + GP))) mod 2^16``;
* if ``F >= 2``, ``FREQ[c] = sat24(FREQ[c] + (slope8 >>> (6 + GF)))``. With a
  single full segment the frequency is left as it is.

A snippet without a reference, and a discarded one, changes neither word.

Combine
~~~~~~~

Each segment's partials are rotated by ``-phi[s]``. With ``sn = S[a]`` and
``cs = S[(a + 64) mod 256]`` for the segment's index ``a``::

    Q_i[s][L] = (P_i*cs + P_q*sn + 1024) >>> 11
    Q_q[s][L] = (P_q*cs - P_i*sn + 1024) >>> 11

and summed over all segments of the snippet to ``D_i[L]`` and ``D_q[L]``. Each
accumulator of the carrier is then written as ``D`` if the carrier is fresh,
and as ``sat32(acc + D)`` otherwise. A lag's magnitude is
``min(|acc_i| + |acc_q|, 2^32 - 1)`` of the new values. When every lag is
written, the combine ends: the carrier's peak lag becomes the lag of largest
magnitude (the lowest lag among equals), its peak magnitude that magnitude,
it is no longer fresh, it counts as combined, and its snippet count rises by
one. The lag written first is the peak lag as it stood when the combine
started, and the others follow in rising order, so that the next snippet's
reference is ready early.

Integration and events
~~~~~~~~~~~~~~~~~~~~~~

When a combine ends and the carrier's snippet count reaches or passes
``INTEG[c]`` (0 acts as 1), the integration ends: the count returns to 0, the carrier
becomes fresh again, and if the peak magnitude is at least ``THRESH[c]`` an
event is queued. The peak lag and the reference survive the end of an
integration. The event queue holds four events. A combine that would queue an
event into a full queue holds after its last accumulator write until there is
room, so no event is ever lost, and ends when its event is queued. ``PEAK``,
``PEAKMAG`` and ``COUNT_COMB`` change then.

Events
------

==========  ==============================================================
Bits        Field
==========  ==============================================================
63:60       carrier
59:56       0
55:48       peak lag
47:40       snippets in the integration (``INTEG[c]``, 0 read as 1)
39:32       event number, counting from 0 after a core reset, modulo 256
31:0        peak magnitude
==========  ==============================================================

``evt_valid`` is high while the queue holds an event. Events leave in the
order in which their combines ended.

Throughput and holds
--------------------

The sequencer starts a snippet, which takes one of two partial banks, when

* its first sample has been written to the sample memory,
* a partial bank is free, and
* no earlier snippet of the same carrier still has its loop update to do.

It then reads one sample a cycle, never ahead of the writes. It reads sample
``n`` only once it knows whether ``n`` ends the snippet, which is at once for a
sample with ``last`` and for the 512th, and otherwise when sample ``n + 1`` has
arrived. A snippet's partial bank is free again when its combine ends or when
it is discarded. At most two snippets are held in the sample memories, so
while the sequencer is held the port fills up and ``smp_ready`` falls before
the next snippet's first sample, or just after it when that sample ended the
snippet before it.

A combine takes about ``max(segments, 2) * LAGS`` cycles, so full-length
snippets offered back to back are never held, and the block sustains one
snippet every 512 cycles, against a requirement of one every 640. Short
snippets back to back can be held for lack of a partial bank, those of many
carriers and also one carrier's, 24 cycles apart. For one carrier, a snippet
that follows a 449-sample and a 64-sample snippet is held at both lag counts,
and so are chains of 65 to 70 samples at 24 lags, and of 64 to 86 or 129 to
134 samples at 32 lags. That holds the stream but loses nothing.

Latency
-------

T0 is the rising edge at which the port accepts a snippet's last sample.
For a snippet that the sequencer starts without a hold, the loop update
(``PHASE`` and ``FREQ`` of its carrier) is written by T21, and a snippet of
the same carrier whose first sample is accepted at T24 or later is derotated
with the updated words. This holds also when the previous snippet of the
carrier ended with a one-sample segment, since its combine writes the peak
lag first. A snippet that the sequencer holds (see `Throughput and holds`_)
starts late, and its update comes at least that much later, which misses the
requirement's 21 cycles. The next snippet of its carrier starts only after
that update, so it still uses the updated words.

Register ring
-------------

The ring is a daisy chain of nodes. A packet is one unbroken run of
``ring_in_valid`` of exactly seven bytes, and packets are separated by at
least one cycle with ``ring_in_valid`` low. A run of any other length is
discarded whole. The master keeps one packet on the ring at a time and waits
for its answer.

=====  ==============================================================
Byte   Contents
=====  ==============================================================
0      header: bit 7 write, bit 6 response, bits 5:4 status,
       bits 3:0 hop count
1      address, bits 15:8
2      address, bits 7:0
3..6   data, bits 31:24 first
=====  ==============================================================

A packet with the response bit set, or with a hop count above 0, is passed
on, with the hop count lowered by one when the response bit is clear. A
request with hop count 0 is for this node: it is executed and replaced by its
response, which has the response bit set, the status, the same address, and
the read data (for a read, 0 when it was not done) or the request's data
bytes unchanged (for a write, whatever its status). The write bit and the hop
count of 0 are kept. The node sends a packet as seven consecutive bytes with
``ring_out_valid`` high. A passed packet starts at most four ``ring_clk``
cycles after its last byte was received. At the rated clocks, a response to
a register other than ``CODE``, ``ACC_I`` and ``ACC_Q`` starts at most ten
cycles after the request's last byte unless a reset falls during the access.
Accesses to those three add their wait for the memory (see `Where requests
meet`_). A packet that arrives while the node is still busy with the
previous one is discarded.

=======  ==============================================================
Status   Meaning
=======  ==============================================================
0        done
1        not done: the core was in reset, or left reset, during the access
2        not done: no register at this address
3        not done: the register is read-only
=======  ==============================================================

Register access across a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each access is answered once, by its own result, and an access is performed
at most once:

* While the node sees the core in reset, it answers every access with
  status 1 without sending it to the core.
* An access that the core finds waiting when its reset ends is answered with
  status 1 and not performed.
* If the ring node is reset while the core is performing an access, the core
  completes it without answering, and takes the next request as a new access
  with its own address and data. The node raises no request after its reset
  until the core has answered or dropped the last one.
* A write that the core has performed is never reported with status 1. The
  code memory is not enabled while the core is in reset, so a ``CODE`` write
  whose memory cycle falls at the start of a core reset is not performed and
  is answered with status 1, and one whose memory cycle came before it is
  answered with status 0.

Registers
---------

Registers are 32 bits wide. Unused bits read 0 and ignore writes. ``c`` is the
carrier, 0 to 15. Reset values apply on a core reset.

===============  =========  ====  =============  ==============================================
Name             Address    Acc.  Reset          Contents
===============  =========  ====  =============  ==============================================
``ID``           0x0000     RO    0x43494431     block identifier
``CONFIG``       0x0001     RO    see below      bits 7:0 lag count; bits 15:8 layout revision
``STATUS``       0x0002     RW1C  0x00000001     bit 0 ``core_reset`` (sticky, write 1 clears);
                                                 bit 1 event queue full (read only);
                                                 bit 2 event pending (read only, revisions 1, 2)
``FLOOR``        0x0003     RW    0x00000100     reference floor, accumulator units
``CLEAR``        0x0004     WO    --             bit ``c`` set clears carrier ``c``; reads 0
                                                 with status 0
``COUNT_SHORT``  0x0008     RO    0              snippets discarded as short, 16 bits, saturating
``COUNT_LONG``   0x0009     RO    0              snippets ended at 512 samples, 16 bits, saturating
``COUNT_TRUNC``  0x000A     RO    0              snippets ended by a first flag, 16 bits, saturating
``COUNT_STRAY``  0x000B     RO    0              samples dropped outside a snippet, 16 bits, saturating
``COUNT_COMB``   0x000C     RO    0              combines ended, 16 bits, wrapping
``COUNT_EVENT``  0x000D     RO    0              events queued, 16 bits, wrapping
``THRESH[c]``    0x0010+c   RW    0xFFFFFFFF     event threshold, accumulator units
``INTEG[c]``     0x0020+c   RW    8              bits 7:0 snippets per integration
``GAINS[c]``     0x0030+c   RW    0x00000012     bits 3:0 ``freq`` (GF), bits 7:4 ``phase`` (GP)
``FREQ[c]``      0x0040+c   RW    0              bits 23:0 frequency correction, signed,
                                                 2^-24 cycle per sample; reads sign-extended
``PHASE[c]``     0x0050+c   RW    0              bits 15:0 phase, 2^-16 cycle
``PEAK[c]``      0x0060+c   RO    0x00010000     bits 7:0 peak lag, bits 15:8 snippet count,
                                                 bit 16 fresh, bit 17 combined since clear
``PEAKMAG[c]``   0x0070+c   RO    0              peak magnitude
``CODE[w]``      0x0100+w   RW    --             code word ``w`` = 16c + m/32, 0 to 255
``ACC_I[k]``     0x0200+k   RO    --             accumulator I, ``k`` = 32c + lag
``ACC_Q[k]``     0x0400+k   RO    --             accumulator Q, ``k`` = 32c + lag
===============  =========  ====  =============  ==============================================

Layout revisions
~~~~~~~~~~~~~~~~

The block exists in three layout revisions, which differ only in two
read-only fields. Everything else in this document holds for all three.
Revisions 1 and 2 have the same function and differ only in the number that
``CONFIG`` reads.

==========  ==========================  ====================  ===================  ==========================================
Revision    ``CONFIG`` (``LAGS`` = 24)  ``CONFIG`` bits 15:8  ``STATUS`` bit 2     Mask set
==========  ==========================  ====================  ===================  ==========================================
0           0x00000018                  0 (unused, reads 0)   0 (unused, reads 0)  full set of revision 0's layout
1           0x00000118                  1                     event pending        revision 0's layout changed by gates added
                                                                                   beside their targets: every base layer and
                                                                                   li1 to met4 new, via4 and met5 kept
2           0x00000218                  2                     event pending        full set of a new layout, built from the
                                                                                   RTL that carries revision 1's function
==========  ==========================  ====================  ===================  ==========================================

``CONFIG`` bits 15:8 hold the layout revision, a constant. Software that
finds 0 there has revision 0, which has no event pending bit. The 32-lag
derivative carries revision 2's function, and its ``CONFIG`` reads 0x00000220.

``STATUS`` bit 2, event pending (revisions 1 and 2): a read answers 1 while the
event queue holds at least one event, which is the condition under which
``evt_valid`` is high, and 0 while it is empty. The value is the queue's state
in the cycle in which the core performs the read. It is 1 from the cycle after
the first event is queued (with ``evt_valid``) until the cycle after the last
one leaves, and reads 1 together with bit 1 while the queue is full. Writes to
it are ignored, as for bit 1, and a write of 1 there does not clear it.

* Core reset alone, in mid-traffic: the core reset empties the event queue,
  so ``evt_valid`` and the bit fall at the third rising edge of ``clk`` after
  ``rst_n`` falls. While the core is in reset, register accesses are
  answered with status 1 and data 0 (see `Register access across a reset`_).
  In the first cycle after the internal reset ends the queue is still empty,
  and the bit reads 0 until the first new event is queued. ``STATUS`` then
  reads 0x00000001 (``core_reset`` set, queue empty).
* Ring reset alone, in mid-traffic: the core and its queue keep running, so
  the bit follows the queue throughout and is not changed by the ring reset.
  The first access after the ring reset ends reads the queue's state at that
  time, the same value that it would read without the reset.

Every other address answers status 2. A write to a read-only register answers
status 3. ``ACC_I`` and ``ACC_Q`` read the memories as they are, including
stale contents of a fresh carrier, and read 0 for lags at or above ``LAGS``
(``CODE`` and the accumulators are not reset). At 32 lags every accumulator
address holds a lag, so no such read is left.

Where requests meet
-------------------

The datapath never waits for the ring.

Code memory
  The correlator's reads come first. A ring access to ``CODE`` waits for a
  free cycle, which comes at least every 16 cycles. A code write to a carrier
  whose snippet is in progress may take effect part-way through that
  snippet, so the host writes a carrier's code while the carrier is idle.

Combiner memories
  The order is: a reference read, then the running combine, then a ring read
  of ``ACC_I`` or ``ACC_Q``. A ring read during a combine of the same carrier
  returns the value before or after that lag's update, whichever the free
  cycle gives. A ring read waits at most 2 x ``LAGS`` cycles, and one more for
  each reference read that comes meanwhile. The longest waits fall in the
  combine of a snippet of 64 to 128 samples, whose lag reads and writes take
  every cycle, and a free cycle comes between two combines.

Partial banks
  A bank belongs to one snippet from its start until its combine ends, and
  is written only by the correlator and read only by the combine while it
  does. They never meet.

Per-carrier words
  A ring write to ``FREQ[c]`` or ``PHASE[c]`` in the same cycle as a loop
  update of carrier ``c`` is lost, and the update is kept. A loop update
  reads the word as it stands after any earlier ring write.

Clear during a combine
  A clear takes effect at once on a carrier with no combine running: it
  becomes fresh, not combined, with peak lag 0, peak magnitude 0 and snippet
  count 0. A clear that meets a running combine of the carrier is recorded
  and applied when that combine ends, in place of the combine's own updates
  of peak, magnitude, count, fresh flag and combined flag, and the combine's
  event, if any, is not queued. A clear recorded on a combine that holds for
  a full event queue ends the hold at once, since no event is queued.
  ``COUNT_COMB`` still counts that combine. No accumulator value from before
  the clear is then added to, because the next combine writes fresh.
  Snippets of the carrier already started when the clear is written are
  combined into the new integration. Such a snippet keeps a reference taken
  before the clear took effect. A reference taken later can only come from a
  combine that started after the clear. A clear leaves ``FREQ[c]`` and
  ``PHASE[c]`` as they are.

Event queue full
  A combine that needs to queue an event waits after its last write, as
  above. Combines of other carriers wait behind it.

Pass-through
------------

``pt_out`` equals ``pt_in`` delayed by exactly two rising edges of ``pt_clk``:
the value on ``pt_in`` at edge ``k`` appears on ``pt_out`` after edge ``k + 1``.
The bus has no reset, so ``pt_out`` is unknown until two edges after power-up.

Scan
----

With ``scan_en`` high, the registers form nine chains, from ``scan_in[i]`` to
``scan_out[i]``, each clocked by one clock: chains 0 to 6 the core registers on
``clk``, chain 7 the ring node on ``ring_clk`` and chain 8 the 288 pass-through
registers on ``pt_clk``. Synchronizer stages are not in any chain. In
functional use ``scan_en`` is held at 0. The chains exist only in the netlist
after the scan step. In the RTL ``scan_out`` is 0 and ``scan_in`` is unused.

Lag count
---------

The block is built at two lag counts from the same RTL: ``cid_top`` with 24
lags and ``cid_top_l32`` with 32. Ports, registers, rate and latency are the
same, and every rule in this document holds for both with ``LAGS`` set to the
level's count. The lag count shows at the ports and registers as follows.

==============================================  ===============  ==================
Item                                            ``cid_top``      ``cid_top_l32``
==============================================  ===============  ==================
``CONFIG``                                      0x00000218       0x00000220
peak lag in ``PEAK[c]`` and event bits 55:48    0 to 23          0 to 31
``ACC_I``, ``ACC_Q`` words that are lags        384 of 512 each  512 of 512 each
partial bank words written by a full snippet    192 of 256       256 of 256
dump of one closed segment's partials           24 cycles        32 cycles
combine of a full snippet                       about 222        about 286 cycles
==============================================  ===============  ==================

Event bits 55:53 are 0 at both counts, because the peak lag stays below 32.

At 32 lags the memories are full, and three timings come closest to their
limits. We derive each one here. The measured figures are in the
verification plan.

* A combine takes eight segments of ``LAGS`` cycles and about 30 more, so a
  full snippet's combine ends about 8 + 32 + 286 cycles after its last
  sample (the last segment closes at T8 and its dump takes 32 cycles). The
  next full snippet ends 512 cycles after the last one, and the rate allows
  640.
* A 65-sample snippet closes its full segment and its one-sample segment one
  cycle apart, so its two dump sets are written one after the other, 64
  cycles in all. A snippet that follows at once closes its first segment 65
  cycles after the first one closed, one cycle after both dump sets are
  free again. The dump sets are then busy 64 cycles in 65 and never
  overwritten.
* A snippet that ends with a one-sample segment waits 2 x ``LAGS`` cycles
  for its dumps before its combine writes the peak lag, which its carrier's
  next snippet needs as its reference. At 32 lags this is 16 cycles later
  than at 24 (449 samples, then 64 samples of the same carrier whose first
  sample is accepted at T24). Within one snippet the latency does not depend
  on the lag count, since the reference lag's partial of the last segment is
  taken at T8 whichever of the 32 lags it is, so the loop update is still
  written by T21.
