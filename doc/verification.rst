Verification plan
=================

The block is verified at the top level by a self-checking testbench
(``tb/cid_tb.sv``) that drives the ports only. Its expected results come from a
bit-exact reference model (``model/cid_model.py``), written from the interface
document, which also generates the stimulus. The generated files in
``tests/cases/`` are committed together with their generator
(``model/gen_cases.py``) and say so in their first line.

Case files
----------

Each model-checked run reads two files, ``tests/cases/RUN.cmd.hex`` and
``tests/cases/RUN.evt.hex``, with ``$readmemh``. The first line of each file
is a comment naming the generator. The first data word of each file is the
number of words that follow. For ``DRAIN`` and ``CORE_RESET``, payload bits
31:16 give the number of events listed before the command.

A command word has 80 bits (20 hex digits), ``{op[7:0], gap[15:0],
payload[55:0]}``. The bench executes the commands in order. Each command first
waits ``gap`` cycles of ``clk`` (with ``smp_valid`` low), then:

====  ==============  ===========================================================
op    Name            Action
====  ==============  ===========================================================
01    ``SAMPLE``      offer ``payload[47:0]`` on ``smp_data`` until it is accepted
02    ``RING_WRITE``  write ``payload[31:0]`` to address ``payload[47:32]`` over
                      the ring (hop count 0) and wait for the answer, whose
                      status must equal ``payload[55:48]``
03    ``RING_READ``   read address ``payload[47:32]``; the answer's status must
                      equal ``payload[55:48]`` and, for status 0, its data must
                      equal ``payload[31:0]``
04    ``EVT_READY``   drive ``evt_ready`` to ``payload[0]`` from now on (1 at start)
05    ``WAIT``        nothing more
06    ``DRAIN``       wait until every event listed so far has arrived (time-out
                      after 200,000 cycles is a failure)
07    ``CORE_RESET``  hold ``rst_n`` low for ``payload[7:0]`` cycles, then high.
                      Expected events not yet received are dropped from the
                      comparison, because the reset may lose them. ``evt_valid``
                      and ``smp_ready`` must be low from the third ``clk``
                      edge after ``rst_n`` falls until the internal reset ends.
08    ``RING_RESET``  hold ``ring_rst_n`` low for ``payload[7:0]`` ``ring_clk``
                      cycles, then wait three ``ring_clk`` cycles
====  ==============  ===========================================================

An event word has 64 bits: the expected ``evt_data`` in order of arrival. The
bench compares every event as it leaves, and at the end of the run checks
that no expected event is missing and no extra one arrived.

The model's timing rule
-----------------------

The model works snippet by snippet and does not count cycles. The one place
where the block's result depends on timing is the reference lag: a snippet
takes the peak lag left by the last combine of its carrier that has ended
when it starts. The generator therefore spaces two snippets of one carrier
either closely (the second's first sample at most 40 cycles after the
first's last sample, so that the first's combine has not ended) or widely
(with a ``WAIT`` or ``DRAIN`` that lets the combine end), and tells the model
which. A ring command takes about 70 cycles of ``clk``.

Runs
----

The testbench runs once for each ``+test=NAME`` entry below. Every run drives
``clk`` at the period given by ``+period_ns``, ``ring_clk`` at 40 ns and
``pt_clk`` at 10 ns from unrelated start offsets, and resets both domains at
the start. The bench reads the number of events listed before a ``DRAIN`` or
``CORE_RESET`` from payload bits 31:16, and a sample whose command has a gap
of ``g`` is offered at the ``(g + 1)``-th ``clk`` edge after the previous
transfer.

These checks are made in every run:

* ``pt_out`` equals ``pt_in`` from exactly two ``pt_clk`` edges earlier, for
  every word after the first two. The run prints ``FIGURE pt_latency_cycles 2``
  only when every word matched, and otherwise fails with the latency it
  measured.
* ``evt_valid`` stays high and ``evt_data`` stays unchanged until the event is
  taken.
* ``smp_ready`` and ``evt_valid`` are low from the third rising edge of ``clk``
  after ``rst_n`` falls, the first that sees the internal reset, to the end of
  the internal reset, and ``smp_ready`` is high again at the latest two cycles
  after it ends. ``smp_ready`` never falls while a snippet is open.
* ``ring_out_valid`` is low from the third rising edge of ``ring_clk`` after
  ``ring_rst_n`` falls to the end of the node's internal reset, and every run
  of ``ring_out_valid`` is seven bytes long unless a ring reset cut it.
* No output is unknown once its domain has left reset (``pt_out`` two edges
  after power-up).
* Every answer on the ring has the response bit, the request's address and,
  for a write, the written data, and arrives within 1,000 ``ring_clk`` cycles.
* Events are compared in order with the expected list. At the end of the run
  no expected event may be missing, no extra one may have arrived and no ring
  packet may be left that nothing asked for.

A watchdog ends every run with a failure if it does not finish in time.

==============  ========================================================  ==========================================================
Run             Drives                                                    Checks
==============  ========================================================  ==========================================================
workload        the ``workload`` case: all carriers, full-length          events and register reads against the model; the mean
                snippets back to back                                     number of cycles between accepted first samples while
                                                                          full-length snippets are offered back to back, printed as
                                                                          ``FIGURE snippet_cycles N`` and at most 640
lengths         the ``lengths`` case: snippets of many lengths, short,    events and register reads against the model
                long and truncated ones among them
latency         the ``latency`` case: a carrier's next snippet 24 cycles  events and register reads against the model
                after its last sample
realign         the ``realign`` case: carriers whose peak lag and phase   events and register reads against the model
                move between snippets
backpressure    the ``backpressure`` case: ``evt_ready`` low across       events and register reads against the model, and that no
                several integrations                                      event is lost
core_reset      the ``core_reset`` case: core resets in mid-traffic       events after each reset and register reads against the
                                                                          model, and the outputs held low during each reset
ring_reset      the ``ring_reset`` case: ring resets in mid-traffic       events and register reads against the model
registers       directed ring accesses, then 128-sample snippets with     reset value, read-back and masking of every register class,
                ``PHASE`` and ``FREQ`` at 0: two close snippets of        status 3 on read-only registers, status 2 on unmapped
                carrier 3 a quarter cycle apart, a third, the first       addresses, sign extension of ``FREQ``, six- and eight-byte
                snippet of carrier 4 right behind it, two close           runs discarded without an answer, a request with hop count
                snippets of carrier 5 a quarter cycle apart whose         2 and two responses passed on within four cycles; for
                first one peaks at lag ``LAGS - 5``, with ``FLOOR``       carriers 4 and 5, whose snippets have no reference, every
                between its magnitudes at lag 0 and there; then the       ``ACC_I`` and ``ACC_Q`` below the lag count read from
                same 129-sample snippet and an eighth-turned              ``CONFIG``, ``PEAK``, ``PEAKMAG``, and ``PHASE`` and ``FREQ``
                128-sample one on carriers 8 and 9, which have the        still 0, computed in the bench by the interface
                same code, back to back on carrier 8 and 600 cycles       document's arithmetic at angle index 0; that carrier 3's
                apart on carrier 9                                        second snippet took a reference (``PHASE[3]`` within 1024
                                                                          of 8192); that carrier 9's first snippet matches that
                                                                          arithmetic and peaks at lag 0, its second takes a reference
                                                                          (``PHASE[9]`` within 1024 of 4096), and carrier 8, whose
                                                                          second snippet follows the first at once and so has the
                                                                          same reference lag, 0, and reference, reads the same in
                                                                          every ``ACC_I``, ``ACC_Q``, ``PEAK``, ``PEAKMAG``, ``PHASE``
                                                                          and ``FREQ``
ring_races      directed ring and core resets against ring accesses;      a packet cut by a ring reset, and whole packets sent before
                128-sample snippets of carriers 0 to 2 back to back       ``ring_in_valid`` falls, write nothing; a packet whose first
                while ``ACC_I`` of carrier 3 is read, at 16 offsets of    byte arrives at the third edge after a ring reset is done;
                0 to 120 cycles after a snippet's last sample, and then   every read of ``ACC_I`` returns the value computed for
                three times at the offset that waited longest, with a     carrier 3's one snippet; the longest answer delay exceeds an
                ring reset of four cycles falling 1.5 ring cycles after   idle read's by at least ``LAGS`` ``clk`` cycles (delays
                its last byte, half-way through and shortly before its    printed); in at least two of the three trials no answer to
                answer                                                    the read begins before the ring reset, and after each the
                                                                          next ``THRESH`` write is done, answered with status 0 and
                                                                          its own data, and reads back; after a core reset of 4 to 6
                                                                          cycles at 24 phases of a ``THRESH`` write, the answer and
                                                                          the register agree and ``STATUS.core_reset`` is set
==============  ========================================================  ==========================================================

Netlist and layout checks
-------------------------

The sign-off command runs the testbench on the synthesized and final
netlists and judges timing, crossings, the layout and the decks. The project's
own scripts cover the rest, and ``make signoff`` runs them on the final
database and netlist after the command. Each one fails on a damaged copy of its
input, through the target named in the last column.

==========================  ===================================================  =========================
Check                       What it holds                                        Fails on
==========================  ===================================================  =========================
``check-scan``              nine chains from ``scan_in[i]`` to ``scan_out[i]``,  ``check-scan-detects``
                            one clock each, every scan flop in exactly one,
                            no synchronizer stage, ``SCE`` on ``scan_en``,
                            chains 0 to 6 within 10% of each other in length
``scan-shift``              Icarus on the scan netlist with the kit's cell       ``scan-shift-detects``
                            models: a random pattern and its complement
                            shifted through all nine chains at once, every
                            flop's Q and every bit at ``scan_out`` compared
``four-state``              Icarus from an all-unknown start: ``smp_ready``,     ``four-state-detects``
                            ``evt_valid`` and ``ring_out_valid`` known from
                            the third edge of their clock after reset, through
                            stray samples, a short snippet and ring reads
``check-floorplan``         utilization, outline, macro rows and orientation,    ``check-floorplan-detects``
                            channels, pin edges, pass-through reach, layers
``check-final-cells``       no banned cell in the final database or netlist      ``check-cells-detects``
``test-latency``            realignment latency at most 21 cycles                ``test-latency-detects``
==========================  ===================================================  =========================

CI runs the scan chain check and the floorplan check on the database that it
stitches after global placement. The shift and four-state simulations take
minutes on the full netlist, so they run only in ``make signoff``.

Surviving mutants
-----------------

The mutant run of the sign-off command (``signoff run signoff/cid_top.toml
--only lock,design,bench,coverage,mutants -j 2``) catches 30 of 30 mutants in
the draw over all modules and 17 of 20 in control logic. The three survivors
change nothing that reaches a port under any input sequence, so no test can
catch them. The arguments follow.

=======================================  ==================================================================
Mutant                                   Why no input sequence tells it apart
=======================================  ==================================================================
``cid_realign`` ``seg_accept``, the      The mutant also queues a segment of a snippet already known to have
no-reference term stuck at 0             no reference. With the queue empty, the same cycle drops it, as in
                                         the design. Otherwise it waits behind tokens of an older snippet,
                                         since segments arrive in the order in which snippets started. That
                                         snippet's combine cannot start before all of its tokens have left
                                         the queue, and the combine of the token's own snippet comes after
                                         it. So the token reaches the head while its snippet still owns the
                                         bank, and is dropped there without issuing. Only further segments
                                         of the same snippet can queue behind it, because a newer snippet
                                         needs a bank that those combines free. The queue holds eight, and
                                         the older snippet leaves at most four tokens in it (see the next
                                         row), so it never overflows.
``cid_realign`` ``end_block`` never      ``end_block`` holds the head from the last token of a snippet with
set                                      a reference until its rotation indices are done, 16 to 20 cycles.
                                         The next token belongs to a newer snippet, whose first segment
                                         closes about 70 cycles after it starts. It can meet the block only
                                         if the last token waited in the queue for its reference, that is,
                                         for the combine of the carrier's previous snippet to write the
                                         reference lag. That write comes late only when a clear falls
                                         between the start of the waiting snippet and the start of that
                                         combine, so that the combine writes lag 0 first and lag 23 last.
                                         The combine then ends at most about 265 cycles after the waiting
                                         snippet started, so at most four full segments are queued, and they
                                         leave 14 cycles apart. The newer snippet can start only after that
                                         combine has ended and freed its bank. A directed simulation of this
                                         worst case, with the previous snippet 449 samples long and the
                                         waiting one 256 to 320, put the next token at the head at least 13
                                         cycles after the block had ended. With either realignment mutant
                                         applied, it read back the same ``PHASE``, ``FREQ``, ``PEAK`` and
                                         accumulators as the design.
``cid_correlator`` ``entering_first``    The mutant loads ``active_carrier`` with ``start_delay_carrier[4]``
stuck at 1                               in every cycle, not only at a snippet's first sample. The register
                                         is read only for the code-refill address at a boundary, sample
                                         ``32k`` with ``k`` at least 1, since the first sample's refill takes
                                         its carrier from the start pipeline. At a boundary the mutant holds
                                         the sequencer's ``start_carrier`` of five cycles earlier, which is
                                         the header carrier of the sample memory being read one cycle before
                                         that. The sequencer reads sample ``32k`` four cycles before the
                                         boundary and turns to the other memory only after the snippet's
                                         last read, and a memory's header changes only when a new snippet
                                         takes the memory after that read. The value is therefore the
                                         carrier that the design latched at the first sample. A core reset
                                         also resets the read and derotator valids, so every boundary
                                         follows a first sample.
=======================================  ==================================================================
