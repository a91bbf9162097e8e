First realignment latency check
===============================

The latency check (``checks/latency_check.py``) binds a probe into
``cid_top`` and times each snippet from the port's acceptance of its last
sample (T0) to the fall of its carrier's pending update. Its first run on
commit ``1fc9935`` failed on the ``latency`` case::

    latency: 9 snippets measured, worst 23 cycles, limit 21
    FAIL latency: carrier 6 updated 23 cycles after its last sample
    FAIL latency: carrier 8 updated 23 cycles after its last sample

Both are a 449-sample snippet followed 24 cycles later by a 64-sample snippet
of the same carrier. The 449-sample snippet ends with a one-sample segment,
so its last dump ends about T72, and the 64-sample snippet's reference waits
for that combine's first lag. The combine then needed three cycles more than
the budget, one to fetch its first lag's accumulators and two in the
hand-over from the waiting reference request to the read.

Fix (commit ``2c86282``): the combine prefetches its first lag's
accumulators as it starts, and the reference request is raised in the cycle
in which the wait ends. The first lag is now written ``done_segments + 8``
cycles after the combine starts.

==========  ===============  ==============
Case        Before (cycles)  After (cycles)
==========  ===============  ==============
latency     23               20
lengths     20               20
workload    20               20
realign     20               20
==========  ===============  ==============

The check fails, as it should, on the hand-written log
``tests/cases/latency_bad.log`` (one update at 22 cycles). Snippets that the
sequencer held are counted apart and not judged, since the limit applies
only to a sequencer that is not holding.
