Carrier-ID burst detector: design plan
======================================

The block combines weak bursts of a carrier's identification code coherently.
Snippets of up to 512 samples land in a sample memory at one sample a cycle
and are read back two cycles later, derotated by the carrier's frequency
estimate and correlated against the carrier's code at ``LAGS`` lags in
segments of 64 samples. The realignment unit measures each segment's phase at
the carrier's reference lag, fits a line through the phases, updates the
carrier's phase and frequency, and has every partial rotated into line before
the combiner adds it to the carrier's accumulators. The detector compares the
peak against the carrier's threshold at the end of an integration. The block
is flat, one level named ``cid_top``, in sky130hd at 80 MHz (12.5 ns) at the
slow corner. What is seen at the ports and registers is specified in the
interface document (doc/interface.rst). This plan covers the units, their
interfaces, the clocks and the floorplan.

Units
-----

=====================  ===========================================================  ==============================
Unit                   Function                                                      Memories
=====================  ===========================================================  ==============================
``cid_ingress``        stream port, header capture, snippet framing, writes         ``u_sample0``, ``u_sample1`` (port 0)
``cid_sequencer``      read-back two cycles behind, snippet start and holds         ``u_sample0``, ``u_sample1`` (port 1)
``cid_derotator``      NCO, sine table, 12x12 complex multiply in two stages
``cid_correlator``     code window, broadcast copies, ``LAGS`` accumulators,        ``u_code``, ``u_partial0``,
                       two dump register sets, segment dump                          ``u_partial1`` (writes)
``cid_realign``        reference read and normalization, conjugate product,
                       CORDIC, line fit, loop update, per-carrier phase and freq
``cid_rotator``        rotation of each segment's partials, sum over segments       ``u_partial0``, ``u_partial1`` (reads)
``cid_combiner``       accumulator read-modify-write, peak, fresh and count         ``u_combiner_i``, ``u_combiner_q``
``cid_detector``       end of integration, threshold, four-entry event queue
``cid_ring_node``      byte ring on ``ring_clk``, packet framing, request side
``cid_registers``      request crossing into ``clk``, register file, counters
``cid_passthrough``    144-bit bus, two ``pt_clk`` stages, no reset
wrappers               ``cid_sram_512x32``, ``cid_sram_256x32``,
                       ``cid_clock_gate``, ``cid_sync``
=====================  ===========================================================  ==============================

The seven memory wrappers are instantiated in ``cid_top`` as ``u_sample0``,
``u_sample1``, ``u_code``, ``u_partial0``, ``u_partial1``, ``u_combiner_i`` and
``u_combiner_q``. The macro inside each wrapper is ``u_sram``. A macro's read
data follows the falling edge, so every ``dout`` is captured in a register of
the unit that reads it, at the next rising edge.

Unit interfaces
---------------

The front end (ingress, sequencer, derotator, correlator) and the back end
(realignment, rotator, combiner, detector) meet at the partial banks. A
snippet owns one partial bank ``b`` from its start to the end of its combine.
All signals are on ``clk`` and every pulse lasts one cycle.

Front end to back end:

========================  =====  ======================================================
Signal                    Width  Meaning
========================  =====  ======================================================
``start_valid``           1      pulse: the sequencer starts a snippet (its first read)
``start_bank``            1      its partial bank
``start_carrier``         4      its carrier
``start_ref_lag``         5      its reference lag (``peak_lag`` of the carrier, latched)
``seg_valid``             1      pulse: a segment has closed (cycle T8 for the last one)
``seg_bank``              1      partial bank of the segment's snippet
``seg_index``             3      segment number, 0 to 7
``seg_length``            7      samples in the segment, 1 to 64
``seg_last``              1      the snippet's last segment
``seg_ref_i``, ``_q``     16     the segment's partial at the reference lag
``done_valid``            1      pulse: the last segment's partials are all in the bank
``done_bank``             1      its bank
``done_discard``          1      the snippet had fewer than 64 samples
``done_segments``         4      segments in the bank, 1 to 8
``partial_we``            2      write strobe, one per bank
``partial_waddr``         8      ``32 * segment + lag``
``partial_wdata``         32     ``{Q[15:0], I[15:0]}``
========================  =====  ======================================================

Back end to front end:

========================  ========  ===================================================
Signal                    Width     Meaning
========================  ========  ===================================================
``bank_free``             2         level: the bank may be given to a new snippet
``carrier_pending``       16        level: the carrier's last started snippet still has
                                    its loop update (or its no-update decision) to come
``peak_lag``              16 x 5    each carrier's peak lag
``carrier_freq``          16 x 24   each carrier's ``FREQ``
``carrier_phase``         16 x 16   each carrier's ``PHASE``
``partial_re``            2         read strobe, one per bank
``partial_raddr``         8         read address
========================  ========  ===================================================

``bank_free`` and ``carrier_pending`` follow ``start_valid`` one cycle later,
so the sequencer never starts two snippets in consecutive cycles. A bank is
never written and read in the same cycle, so in ``cid_top`` each partial
memory's port 0 takes the write address when ``partial_we`` is high and the
read address otherwise. The back end takes both partial memories' read data.

Registers to the datapath: ``floor`` (32), ``thresh`` (16 x 32), ``integ``
(16 x 8), ``gains`` (16 x 8), ``clear_valid`` with ``clear_mask`` (16), and the
ring writes of the loop words, ``loop_wr_freq``, ``loop_wr_phase``,
``loop_wr_carrier`` (4) and ``loop_wr_data`` (24). Memory requests from the
registers wait for a free cycle and are answered with a one-cycle
acknowledge: ``code_req``, ``code_we``, ``code_addr`` (8), ``code_wdata`` (32)
to the correlator, answered by ``code_ack`` and ``code_rdata``, and
``acc_req``, ``acc_q`` (0 for I, 1 for Q), ``acc_addr`` (9) to the combiner,
answered by ``acc_ack`` and ``acc_rdata``. A request stays high until its
acknowledge.

The datapath to the registers: ``peak_lag``, ``peak_count`` (16 x 8),
``peak_fresh`` (16), ``peak_combined`` (16), ``peak_mag`` (16 x 32),
``carrier_freq``, ``carrier_phase``, ``queue_full``, and the counter pulses
``count_short``, ``count_long``, ``count_trunc``, ``count_stray`` (front end),
``count_comb`` and ``count_event`` (back end).

Ring node to registers (crossing ``ring_clk`` to ``clk``): a request level
``ring_req`` and its holding registers ``ring_req_write``, ``ring_req_addr``
(16) and ``ring_req_wdata`` (32). Back again: an acknowledge level
``core_ack`` with holding registers ``core_ack_status`` (2) and
``core_ack_rdata`` (32), and ``core_in_reset``, a register that is high while
the core's internal reset is asserted. The holding registers have no reset.
Each receiving side synchronizes the level with ``cid_sync`` and captures the
holding registers when it first sees the synchronized level high.

Clocks and resets
-----------------

=============  ==========  ==============  ===============  =====================================
Clock          Port        Period (func)   Period (shift)   Registers
=============  ==========  ==============  ===============  =====================================
``clk``        ``clk``     12.5 ns         40 ns            everything but the ring node and bus
``ring_clk``   ``ring_clk`` 40 ns          40 ns            ring node
``pt_clk``     ``pt_clk``  10 ns           40 ns            pass-through stages
=============  ==========  ==============  ===============  =====================================

The three clocks are mutually asynchronous. Only the ring node and the
registers exchange signals across clocks, by a four-phase handshake on
levels: each level passes a ``cid_sync`` two-flop synchronizer, and the
address, data and status beside it sit in holding registers that do not
change while the level is up. The timing constraints bound each crossing by
a maximum delay of one ``clk`` period and leave hold unchecked there, since a
synchronizer samples a level that is stable for many cycles. The pass-through
crosses nothing.

``rst_n`` and ``ring_rst_n`` are synchronized by ``cid_sync`` in their own
domains. Every register then uses the synchronized reset as a plain
synchronous input, so the design has no asynchronous set or reset flops, and
scan replaces every register with the approved scan flop ``sdfxtp``. The
synchronizer stages themselves have no reset and stay out of the scan chains.

Clock gates are ``sdlclkp`` cells behind ``cid_clock_gate``, with ``SCE`` on
``scan_en``, so that every gated register shifts in scan mode.
