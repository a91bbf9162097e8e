Design review
=============

The plan was reviewed against the requirements by engineers who had no part
in it and got only the requirements and the plan. Each row below is a fault
they showed with a concrete case, with its severity, the fix now in the
specification, and the bench run or flow run that covers it. Run names are
those of the top-level bench (``+test=NAME``) unless a flow stage is named.
A second reading of the plan added rows 17 to 22, and a reading of the
recovery plan for revision 2 (SRAM clock gating, register clock gating,
mapping by unit, the realignment's and rotator's arithmetic, spares by
distance, and the outline at revision 2's freeze) added rows 23 to 29. Their
results come from revision 2's freeze run (record "Revision 2 freeze" in the
run table, commit ``f86142a``) and the trials of the design plan's section
"Recovery of revision 2". A reading of the plan for release 1.4 (the SRAM
clock gate in a channel, the sample input margin, the pass-through repeaters
and the release run) added rows 30 to 32, with results from that release's
build and its trials (records "Release 1.4" and "Release 1.4 trials"). A
reading of the plan for the 32-lag derivative ``cid_top_l32`` added rows 33
to 35, with results from its freeze run (record "Derivative freeze", commit
``90b8143``) and the runs named in the rows.

The results of the bench runs and the latency check come from the runs in
the Final runs section of the verification plan, made on commit
``d070603``. These are the function run of the sign-off command (design,
bench, coverage and mutants on the RTL), ``make test-latency`` and ``make
test-model``. The rows
that the layout sign-off covers (timing, slew, floorplan and the checks on
the final database) take their results from the release build of release
1.1 (``make signoff`` from an empty folder in a fresh clone at commit
``1ba5425``, SIGNOFF PASS; record "Release 1.1" in the run table).

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 26 16 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - 1
     - The 21-cycle realignment limit counts from the port, but a snippet was
       read only after it had fully landed, so the frequency word came about
       530 cycles after the last sample.
     - serious
     - The sample memories are written on port 0 and read back on port 1 two
       cycles behind the port. T0 is the port's acceptance of the last sample.
     - ``latency`` (a carrier's next snippet 24 cycles later uses the updated
       words); the latency check (``make test-latency``)
     - ``latency`` passes; the latency check gives 20 cycles at most for
       every snippet that the sequencer starts without a hold, and misses on
       held ones (worst 284 cycles, listed in the pending list; record
       "Core-reset change: layout of both levels")
   * - 2
     - An 80-sample snippet closes segment 1 sixteen cycles after segment 0,
       while half of segment 0's partials are still to be written.
     - serious
     - Two dump register sets.
     - ``lengths`` (65, 80, 95, 127, 449 and 479 samples against the model)
     - passes
   * - 3
     - A reused partial bank still holds a longer earlier snippet's segments,
       and after a core reset the banks hold undefined data.
     - serious
     - Each bank records its segment count, and the rotator reads only those
       segments.
     - ``lengths`` (512 samples, then 128 of another carrier in the same
       bank), ``core_reset`` (first snippet after the reset)
     - both pass
   * - 4
     - A finished combine moves the peak lag after the next snippet has
       started, so a short snippet waits on a lag that is written late.
     - serious
     - The peak lag changes only when a combine ends, every combine writes
       the peak lag as it stood at its start first, and each closed segment's
       reference-lag partial is held until the reference is there.
     - ``realign`` (peak lag moving between bursts, then a short snippet)
     - passes
   * - 5
     - After a clear, a carrier's second burst starts before the first one's
       combine has set a peak lag, so it is combined at a random phase.
     - serious
     - The peak lag survives the end of an integration, the reference is
       judged when it is read, and write or add follows the fresh flag at
       combine time.
     - ``realign`` (a clear followed by two bursts 24 cycles apart, and an
       integration end followed at once by the next burst)
     - passes
   * - 6
     - A ring reset clears the request's address and data while the core
       still sees the request, so the core can write to a mixed address.
     - serious
     - The holding registers have no reset, the receiving side captures them
       when it first sees the synchronized level, and after a reset the ring
       node raises no request until the acknowledge is low.
     - ``ring_races`` (ring reset in a waiting access), ``ring_reset``
     - both pass
   * - 7
     - A short core reset during a ring write lets the core perform the write
       while the ring node reports an error, and a retry repeats it.
     - serious
     - A request that the core finds raised when its reset ends gets an error
       answer and is not performed. The node answers with an error by itself
       only for requests it has not raised.
     - ``ring_races`` (short core reset pulses at several phases)
     - passes
   * - 8
     - The SRAM address and mask pins have a 0.04 ns slew limit that no cell
       meets at the slow corner.
     - serious
     - ``wmask0`` is tied high, address pins are driven from close by, held
       to a maximum transition in the SDC, and listed as macro pins with that
       reason.
     - sign-off electrical check; floorplan check
     - pass in the release build (worst slew at an SRAM pin 0.634 ns at ss against 0.75)
   * - 9
     - Three 48-bit CORDIC iterations do not fit in a 12.5 ns cycle.
     - serious
     - The reference is normalized to 16 bits when it is read, the product
       keeps 20 bits and the CORDIC 23.
     - sign-off ``slack`` at the slow corner on the final layout
     - passes in the release build (setup +0.301 ns at ss)
   * - 10
     - An 80-sample snippet's segment centres are 40 samples apart, and a
       64-sample snippet gives a single point.
     - minor
     - Only full segments enter the line fit, the short last segment is
       rotated by the fit at its centre, and one full segment updates the
       phase only.
     - ``lengths``, ``latency`` (64, 65 and 80 samples against the model)
     - both pass
   * - 11
     - With ``evt_ready`` low, a stalled combine could leave a later snippet
       without its reference.
     - minor
     - A combine writes the peak lag first and holds only after its last
       write. The sequencer then holds for lack of a partial bank.
     - ``backpressure``
     - passes
   * - 12
     - The reference grows from about 19 to 32 bits over an integration, and
       a zero reference has no phase.
     - minor
     - Normalization at the read, and a floor below which a snippet has no
       reference.
     - ``realign`` (weak carrier, long integration near saturation)
     - passes
   * - 13
     - A core reset alone returns the registers to their reset values and the
       ring master is not told.
     - minor
     - A sticky ``STATUS.core_reset`` bit that a ring write clears.
     - ``core_reset``, ``ring_races``
     - both pass
   * - 14
     - The sign-off utilization counts taps and scan, so it reads above the
       starting figure.
     - minor
     - The starting utilization is defined as synthesized cells plus macros
       over the core at the floorplan.
     - floorplan check
     - passes in the release build (45.86%)
   * - 15
     - The macro rows and channels did not fit the first core width, and the
       die was not 1.6:1.
     - minor
     - Core and die are solved together, with the channels in the sum.
     - floorplan check
     - passes in the release build (1.5999, channels as planned)
   * - 16
     - The port-0-only macros have ``clk1`` and two ``addr1`` pins on the
       edge that faces the core boundary.
     - minor
     - Port 1's inputs are tied and these macros keep a 20 um channel to the
       core edge.
     - floorplan check, sign-off structure and routing checks
     - all pass in the release build
   * - 17
     - A ring reset during an access that waits for the combiner memory lets
       the old access's answer be taken for the next one, so a write is lost
       but reported as done.
     - serious
     - If the request falls while the core performs an access, the core
       finishes it without an answer and takes the next request as a new
       access with fresh address and data.
     - ``ring_races`` (ring reset during a waiting ACC read, then a write and
       read-back)
     - passes
   * - 18
     - After a hold, a carrier's next snippet reaches the derotator before the
       previous snippet's frequency word is written, so the correction is
       applied twice.
     - serious
     - The sequencer starts no snippet while an earlier snippet of the same
       carrier still has its loop update to do.
     - ``backpressure``, ``latency``
     - both pass
   * - 19
     - A ring node leaving reset in the middle of a packet takes a data byte
       for a header and can write an unintended register.
     - serious
     - A packet is one unbroken run of valid of exactly seven bytes, runs of
       other lengths are discarded, and after a reset the node ignores bytes
       until valid has been low.
     - ``ring_races`` (ring reset in mid-packet), ``registers`` (6- and
       8-byte runs)
     - both pass
   * - 20
     - A ring clear that meets a running combine of the same carrier is lost,
       or leaves a mix of old and new accumulators.
     - serious
     - A clear that meets a running combine is applied at the combine's end
       in place of its updates, and its event is suppressed.
     - ``realign`` (clear written during a running combine)
     - passes
   * - 21
     - When the previous snippet ends with a one-sample segment, its combine
       starts about 64 cycles late, and the next short snippet's reference
       arrives after the 21-cycle limit.
     - serious
     - The combine starts as soon as the last dump is in the bank and writes
       the peak lag within a fixed number of cycles, which the latency check
       measures for this case.
     - ``latency`` (449 samples, then 64 samples 24 cycles later); the
       latency check (``make test-latency``)
     - ``latency`` passes; this case's 64-sample snippets take 20 cycles on
       carriers 6 and 8, and the third one, which the sequencer holds, misses
       (listed with the held snippets' miss)
   * - 22
     - The floor was compared with the normalized reference, so it accepted
       any non-zero reference.
     - serious
     - The floor is compared with the accumulator's magnitude before
       normalization, in accumulator units.
     - ``realign`` (a carrier of tiny amplitude against ``FLOOR``); model unit
       test
     - ``realign`` passes; the model's 47 unit tests pass
   * - 23
     - The clock tree stage takes every SRAM clock pin off its net and feeds
       both pins from one relay. With a gate in the wrapper the pin's net is
       the gate's output, which has no register leaf, so the stage stops, or
       it bypasses the gates and nothing is saved.
     - serious
     - Each pin's own gate, found as the driver of the pin's net, stands
       beside its pin behind a ``clkbuf_8`` fed from the relay.
     - the clock tree stage on the gated netlist; ``clocks`` (clock-pin slew
       at tt); ``equiv``; sign-off's power with the SRAM clock pins apart
     - the stage built the gated netlist's hook-up (7 relays, 14 gates); ``clocks`` passes (113.8 ps at tt), ``equiv`` passes, SRAM clock pins 3.23 mW against 26.88
   * - 24
     - With ``CELL_AREA`` held at revision 0's value, a synthesized area under
       about 476,000 um2 reads under 45% in the floorplan check, so the
       landing that brings the second area candidate fails CI.
     - serious
     - ``CELL_AREA`` follows the synthesized area until the freeze and is fixed
       there (460,078.752 um2), under the die ceiling of the limits.
     - the floorplan check in CI and in the freeze run
     - the floorplan check's utilization passes in CI and in the freeze run (45.95%); its macro-channel item failed in the freeze run on one SRAM clock gate, 0.20 um inside a channel (open)
   * - 25
     - Two read-only fields moved the delay-mapped count by 3,116 cells, so a
       candidate set chosen just under 62,000 cells can freeze above it.
     - moderate
     - The set is aimed at about 59,000, and the freeze commit is synthesized
       and read before the full run.
     - the freeze's synthesis (55,552 cells); ``goals`` in the freeze run
     - 55,552 cells at the freeze; ``goals`` passes
   * - 26
     - The spares were planned on the final database, but the spare script
       runs after global placement, before about 13,000 cells that become D
       drivers.
     - moderate
     - The clusters go in after the repair at global route, and the cover is
       checked on the final database as a failing step of ``make signoff``.
     - ``make check-spare-cover`` and its failing cases in the freeze run
     - passes, 9,805 registers within 70 um of 266 clusters; the failing cases fail
   * - 27
     - A later SRAM clock takes hold margin from the SRAM inputs; it does not
       add margin.
     - moderate
     - The risk is stated the right way round and the hold buffers are
       counted: 120 at 88 SRAM input pins against 63 at 38 in the trial.
     - hold at ff and tt on the gated layout (``slack``)
     - hold +0.037 ns at ff and +0.107 ns at tt; 1,724 hold buffers against 1,052 in the reference
   * - 28
     - The pass-through's switching is mostly its bus wire, so fewer and
       stronger repeaters recover about 1 to 2 mW, not 3 to 4.
     - minor
     - The estimate is corrected, and the power goal does not rest on it (the
       repeaters were not tried).
     - sign-off's power by unit in the freeze run
     - ``power`` passes at 85.57 mW; the pass-through draws 10.63 mW, 8.54 mW in its bus buffers
   * - 29
     - The feed points lie at the old die's east edge, off a smaller die.
     - serious
     - The points are taken again from the frozen die's grid
       (``flow/power_sources.tcl``).
     - ``ir`` in the freeze run
     - ``ir`` passes, 0.267% and 0.276%
   * - 30
     - Hard blockages over the keep-out channels would keep the SRAM clock
       gates out, but also the 52 write pin buffers, which must stand within
       12 um of their pins in the sample memories' edge channels, and
       detailed placement would stop.
     - moderate
     - The channels keep soft blockages. The gates are placed at global
       placement on legal sites with their whole box outside the channels and
       held FIRM, and their clock buffers beside them from the clock tree
       stage, as the write pin buffers are held.
     - ``make check-floorplan`` (whole boxes, failing case ``gate_box``) and
       ``make check-sram-gates`` with its failing case, on the release build
     - passes on the release build: 0 logic cells in the channels, the 28 cells FIRM in equal places, SRAM clock pins 61 to 83 ps at tt; ``gate_box`` and the moved gate fail
   * - 31
     - The project has no power figure at global route, so a repeater trial
       judged there would rest on an estimate.
     - minor
     - The trial is judged at global route on timing, slew and hold only, and
       its power is taken from sign-off's power check on its own final
       database, in a folder of its own.
     - repeater trial T2
     - at global route the repeaters cost slew (0.370 against 0.342 ns) and hold margin (0.637 against 0.845 ns); sign-off's power on the trial's detail-routed database gave the pass-through 10.315 mW against the release's 10.604 mW; not kept
   * - 32
     - A two-hour release run can fail on a stale copy of the locked limits,
       which ``lock`` finds only at the end.
     - moderate
     - ``signoff lock`` runs in the release clone before ``make signoff``,
       and the run starts only when it passes.
     - the release build's log
     - ``LOCK PASS`` at the start of both builds (0 of 20 locked files
       missing or changed); ``lock`` passed in ``make signoff`` and in ``--release``
   * - 33
     - At 32 lags the latency across snippets grows: a snippet that ends
       with a one-sample segment has its two dump sets written one after the
       other, 2 x ``LAGS`` cycles, before its combine writes the peak lag
       that the carrier's next snippet reads as its reference (449 samples,
       then 64 samples 24 cycles later), 16 cycles later than at 24 lags.
     - major
     - Simulated at 32 lags before any layout. The combine already writes
       the peak lag first, so no RTL change was needed. The latency check
       now fails unless such a 64-sample snippet is measured rather than
       held.
     - the latency case at 32 lags and ``make test-latency
       LEVEL=cid_top_l32`` with its failing case
     - the 64-sample snippets after 449 samples take 20 cycles on carriers
       6 and 8 at 32 lags; carrier 6's second one is held and takes 326.
       Held snippets miss the limit at both lag counts (worst 364 cycles at
       32 lags), listed in the pending list; the latency case's chain of
       short snippets on carrier 7 is held at 32 lags and not at 24
   * - 34
     - The bench leaves the lock for the derivative, so a change for 32 lags
       could alter ``cid_top``'s runs unseen.
     - moderate
     - The bench takes only the DUT, the lag count and the case folder from
       the design description's bench defines, and the new checks run only
       when ``CONFIG`` reads 32 lags. ``tests/cases`` stays locked and the
       model regenerates it byte for byte.
     - ``make test-model``; sign-off's function run on ``cid_top`` (lock,
       design, bench, coverage, mutants)
     - ``cid_top``'s 16 bench items, coverage and mutants pass with the same
       survivors as release 1.4; the model tests hold both case folders
       equal to a fresh generation
   * - 35
     - A wrapper top ``cid_top_l32`` around ``cid_top #(.LAGS(32))`` adds a
       level of hierarchy and renames every flat instance, while the flow
       places macros and pins by name, the unit-size count matches
       ``cid_top.u_`` and the latency probe binds to ``cid_top``.
     - major
     - The top's module line and ``LAGS`` default follow the design
       description's ``CID_TOP_L32`` define, both lines written out so that
       sign-off's mutant runs find the top by name, and every script that
       names the top takes it from ``LEVEL``.
     - the derivative's flow through global route; ``cid_top``'s build
       against release 1.4's checksums
     - the derivative placed and routed globally under the same instance
       names with 0 overflow; in the freeze run ``cid_top``'s every stage
       database and its final netlist, DEF and GDS equal release 1.4's byte
       for byte, and the derivative's own checks, which find instances by
       name, all pass
