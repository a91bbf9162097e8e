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
number of words that follow.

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
                      and ``smp_ready`` must be low from the third cycle of the
                      reset to its end.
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
