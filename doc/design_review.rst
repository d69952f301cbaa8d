Design Review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it, and reviewed again later with six further cases
(R9 to R14). The second and third compressor designs changed the architecture,
and each had a pass of its own (R15 to R25 and R26 to R36). Each row gives the
failing case, its severity, the fix and the test or run that covers it. A row
stays open until its covering test exists and passes in continuous
integration.

The second compressor design (one fixed 8-word entry per record, a separate TLP
body queue and admission from occupancy registered two cycles earlier) was
reviewed against the requirements in one pass. Rows R15 to R18 check the fixes
that the plan made for it against the specification as written, and rows R19 to
R25 are new. The pass worked the specification's rules with numbers through
full-rate traffic, limits and errors, and budgets: records closed per symbol
time and per block, the closed-entry queue against junk, CRC-error DLLPs, SKP
sets, short and cut TLPs, idle stretches of 7 and 8 symbol times, run-limit
closes and the link-down flush, the body queue reservation at truncation 0 and
4,096, the idle field at drops and window edges, the watermark, the entry
reserve and ``FINAL_RESERVE``, the merge's slot fit, the block RAM count and
the entry field widths. Flow model figures come from ``bash model/run_stats.sh``
(seed 1). Where a row quotes the reference model on a hand-written stream, the
block files were written for that run and are not kept in the repository.

Several budgets were recomputed and hold. The burst derivations of the
specification's Bursts before the first gap reproduce within rounding.
A record field never overflows: the 13-bit aux field holds at most 1,029 idle
symbol times or 512 DLLPs, and the 11-bit length at most 1,031 words. The body
reservation of 4 + ``TRUNCATE``/4 words covers the 1,028 words kept at a
truncation of 4,096 bytes and the 4 words kept at 0. A TLP admitted in the
two cycles that the registered count misses is ended or cut by the next TLP
within those 10 symbol times, so ``BODY_ALLOWANCE`` (10) holds. The entry queues fit 16 block RAMs per direction
only in the 512 x 36 pseudo-dual-port mode, two banks of 8.

The third compressor design decides every symbol time of a block side by side
from the element before it and three prefix terms, and takes the DLLP pattern
on a track of its own with a 4-bit state. It writes the records that a block
closes as one row of fixed slots beside a narrower content queue, reads the two
oldest slots per cycle from a head row in registers and the next row in
distributed RAM, admits with one registered room bit per queue and logs one
error per block. It was reviewed against the requirements in one pass, from the
plan's section Compressor and record FIFO and the specification's text for the
design. Rows R26 to R30 restate the findings of the plan review (Design Review
of the Architecture Plan, section Third compressor design) and check each fix
against the specification. Rows R31 to R36 are new. The pass worked these
cases with numbers: the record rate of every stated stream, and of a minimum
TLP with an Ack behind it, against the row queue's drain and the merge's
62.5 M records/s from one direction, the rows and records held when row room
is lost, the allowances, ``ENTRY_RESERVE`` and ``FINAL_RESERVE`` from the
stated depths and the two-cycle registration, the closes per block and slots
per row with a TLP cut at symbol time 0 and the densest stream of R21, the DLLP
track on patterns of one, two and three DLLPs, distinct DLLPs, CRC errors and
``RUN_LIMIT``, the flush, the watermark at pending stretches and partial
elements, link events on full queues, the error log and the cell budget. When
the pass was made only the row queue existed as RTL. The covering tests named
in the rows were run later on the third design as built, and each row says
what ran. R31 quotes the out-of-context run of that row queue, repeated for
this review, and a second coding of the queue. The flow model figures of R36
come from a copy of the reference model with two added mixes. The second coding
and the model copy were written for this review and are not kept in the
repository.

These budgets of the third design were recomputed and hold. Held rows stay at
or below the registered count plus 3 (a row from each of the two blocks and the
record left open), so ``ROW_ALLOWANCE`` and the block's own row keep them
within the 16 of ``ROW_DEPTH``. Two blocks add at most 14 entries, and held
entries stay at or below 1,003 + 14 + 3 = 1,020 with the reserve written. The
held entries count every record in the rows, so ``FINAL_RESERVE`` stays at
24,734 words. A TLP that starts at symbol time 1 to 4 and ends in its own block
is junk, so a block holds one TLP close at most, and no block was found with
more than 5 records. Junk alternating with DLLPs with CRC errors or with
distinct DLLPs writes 0.8 rows per cycle of 3.3 records, of which 0.6 rows are
read, so 14 held rows are registered after about 60 cycles (1.0 us) and about
160 records. The specification's derivation, which later followed the held
rows cycle by cycle, bounds the records ahead of the first gap, and the
compressor case ``dllp_distinct_junk`` measures 143, within that bound.
Every row's watermark lies at or below the stamps of the records in later rows, so
publishing it with the row's last entry keeps the order of R5 and R19.

Rows R37 to R40 are faults that runs of the image found after the third
design's pass. Each has a test that failed on the design before its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - R1
     - Back-to-back minimum TLPs on both directions give 100 M records/s. A
       merge of one record per cycle and an 8-word packer fill the record
       FIFOs while staging is mostly empty.
     - high
     - The merge takes one record per direction per cycle (125 M records/s)
       and the packer writes 16 words per cycle.
     - top-level ``burst`` (trace and gap counts exact on the second
       design); ``make rates``: first gap at 171.02 us against 168.8 us
       derived; merge unit testbench: 1.99 records per cycle with both
       directions saturated
     - closed
   * - R2
     - Plain Gray pointers on the 3,072-row staging ring change several bits at
       the wrap.
     - high
     - Row ``r`` crosses as ``gray(r + 512)``, a symmetric window that changes
       one bit at the wrap.
     - SymbiYosys proof in ``tests/mem/run.sh`` (plain Gray code shown
       failing); top-level ``burst`` wraps a 192-row staging ring many
       times
     - closed
   * - R3
     - A reset on one side of an asynchronous FIFO leaves the other side's
       pointer behind, so stale entries are replayed.
     - high
     - Every asynchronous FIFO resets as one unit, read side released first;
       a USB reset aborts the readback engine with an acknowledge.
     - receive clock-stop case; host testbench USB reset in a 15,000-word read
       then a command at once; memory testbench readback abort then a
       read at once; top-level ``link_reset``
     - closed
   * - R4
     - A link-down leaves an open run or TLP behind, holding the watermark and
       joining the next TLP.
     - high
     - The parser and compressor close what is open, then the link-down
       record follows and the parse state is cleared.
     - top-level ``link_reset`` (clock stop in a TLP), ``short_mix`` (after
       EIOS), ``down_busy`` (other direction saturated); compressor unit
       cases ``flush_partial`` and ``link_events``
     - closed
   * - R5
     - A watermark published before the records it releases lets the merge
       emit a later record first.
     - high
     - The watermark register is updated with the record FIFO's committed
       pointer; a down direction publishes the lagged timebase.
     - merge unit testbench quiet-direction cases; merge smoke test fails with
       a watermark published early; top-level ``quiet_b``
     - closed
   * - R6
     - Assembling TLP records in narrow RAMs cannot keep up with 256-byte
       writes at 65% load.
     - high
     - Records are assembled in the record FIFO: header words go to a header
       queue at END, body words stream into a 16-bank data queue.
     - top-level ``quiet_b`` (256-byte writes at 65% load, truncation 256, no
       gap) and ``max_tlp`` (4,096-byte TLPs at truncation 4,096, 1,028 of
       1,029 words kept, no gap) pass every step on the third design, error log
       and counters included
     - closed
   * - R7
     - Trace-full detected behind staging loses queued records and the end
       record.
     - high
     - The account is kept at the packer input with a reserve.
     - top-level ``full_trace``: full bit, gap records equal to the end
       record's drops, written length equal to TRACE_LENGTH
     - closed
   * - R8
     - Four block RAMs per input FIFO are slower than the link at +300 ppm.
     - medium
     - Seven block RAMs per input FIFO (228-bit entries).
     - top-level ``fast_words``: word clocks and links at +300 ppm, reference
       at -100 ppm, no input FIFO overflow
     - closed
   * - R9
     - At a full trace up to two record FIFOs of records are already queued,
       far beyond a reserve of a few words.
     - high
     - The final reserve includes both record FIFOs and the merge and packer
       pipeline; admission stops early and the queued records are written.
     - top-level ``full_trace`` with both directions saturated
     - closed
   * - R10
     - Stamp counters built from low timebase bits cannot recover the upper
       bits after a clock stop or a core reset.
     - high
     - The whole timebase crosses as a 46-bit Gray code; the counter reloads
       when it differs by more than 256 units.
     - top-level ``reset_core``: a core reset in mid-capture, both stamp
       counters reloaded below the last stamps before it, and a new capture
       compared with the model; passes on the second design
     - closed
   * - R11
     - Back-to-back distinct DLLPs give 125 M records/s per direction and three
       record ends in one cycle.
     - high
     - A DLLP record holds a pattern of up to three DLLPs with a count; two
       record commits per cycle; 16 data words per cycle.
     - top-level ``dllp_flood`` and ``dllp_distinct`` (41.6 M records/s on A,
       no gap) pass every step on the third design, error log and counters
       included
     - closed
   * - R12
     - The link-down record can be dropped when the record FIFO is full.
     - high
     - The reserve holds one gap, one link-down and one link-up record; the
       sequencer holds the event until it is written.
     - top-level ``down_full`` passes every step on the third design: A's link
       goes down with staging full, and the trace with its link-down record and
       exact gap counts matches the model
     - closed
   * - R13
     - Lane deskew delay separates the stamps of the two directions by up to
       20 ns when their lane skews differ.
     - medium
     - A symbol time takes the stamp of its lane 0 arrival.
     - receive skew case with lane delays 3,4,5,6 and 3,2,1,0: directions
       within 12.8 ns
     - closed
   * - R14
     - A link-down record stamped on the lagged timebase can fall below records
       already written on that direction.
     - high
     - The link-down stamp is the later of the lagged timebase and the
       direction's last stamp.
     - top-level ``link_reset``, ``short_mix`` and ``down_busy`` with the
       merge-order check
     - closed
   * - R15
     - Distinct DLLPs each followed by one idle symbol time close 2 records
       per 3 symbol times, above the closed-entry queue's drain of 2 entries
       per cycle, while the entry queue still shows room.
     - high
     - Admission also counts closed entries ``C`` (``CLOSED_DEPTH`` 32,
       ``CLOSED_ALLOWANCE`` 14). The fix holds. With the idle field the case
       is one record per 3 symbol times, 83.3 M records/s against a drain of
       125 M/s. Junk alternating with CRC-error DLLPs (166.7 M/s) is stopped
       by ``C`` after 0.38 us. A block admits at most 4 records and 2 gap
       records, so ``C`` stays at or below 16 + 12 + 2 = 30 with a link-down
       record and its gap.
     - top-level ``dllp_alt_idle`` passes every step on the third design, its
       first gap 35.944 us after the first DLLP against the 35.9 us derived,
       with no row queue overflow; compressor cases ``dllp_distinct_junk`` and
       ``drop_closed_queue``; flow model ``junk_dllp``
     - closed
   * - R16
     - Minimum TLPs on A with an Ack after each on B. As separate idle
       records B offers 100 M records/s against 62.5 M/s from one direction
       and overflows its entry queue in about 27 us with staging nearly
       empty.
     - high
     - TLP, DLLP and ordered-set records carry the 0 to 7 idle symbol times
       before them. The fix holds: B offers 50 M records/s, staging is full
       at 187.2 us and the first gap follows at 225.4 us. The plan's
       125 M/s for distinct DLLPs does not arise, because a DLLP run takes a
       pattern of three, so they give 41.7 M records/s and no gap before
       4,091 us. DLLP alternating with one idle symbol time (83.3 M/s) still
       gaps at 35.9 us with staging empty at a merge setting of 1, and the
       known-issues list does not yet carry it or the junk case of R15 as
       limits.
     - top-level ``tlp_ack`` (staging full before the first gap),
       ``dllp_distinct`` and ``dllp_alt_idle`` pass every step on the third
       design
     - closed
   * - R17
     - At a full trace each direction still holds up to 1,024 admitted
       entries and 4,096 body words, about 48 KB beyond a reserve of two gap
       records and the end record.
     - high
     - ``FINAL_RESERVE`` = 2 x (8 x 1,024 + 4,096) + 8 x 16 + 2 x 5 + 5 +
       15 = 24,734 words, recomputed and equal to the flow model's constant.
       The fix holds. Held entries stay at or below 1,003 + 12 + 3 = 1,018,
       and 8 words per entry overstates every TLP entry by 5 words.
     - top-level ``full_trace``, started in saturated traffic on both
       directions with ``TRACE_LIMIT`` at 32,768 words: trace full bit, a gap
       record on each direction carrying the end record's drop counts (13 and
       13), records filling exactly ``TRACE_LENGTH`` and the trace equal to the
       model; passes on the second design; model test ``flow_trace_space``
       (40,000-word trace)
     - closed
   * - R18
     - A link-down detected in 80 ns is stamped on the lagged timebase below
       the published watermark of a TLP in progress, and the blocks still in
       flight are discarded.
     - high
     - The fix holds in the specification. A stopped clock is declared after
       255 core cycles, the parser empties the input FIFO (48 to 1,024
       cycles) and the flush closes the open record before the link-down
       record, which is stamped at the latest of ``T - LAG`` (128 units), the
       last record stamp and the published watermark. The record and its gap
       take 2 closed entries at once, within the 32 (R15).
     - top-level ``link_reset`` (clock stop in a TLP), ``down_busy``,
       ``clock_loss`` and the other link-down cases pass every step on the
       third design, with the merge-order, watermark and watermark-while-down
       checks
     - closed
   * - R19
     - After a junk symbol time at ``s - 1``, the block ``s`` to ``s + 4``
       holds a 1-symbol-time TLP, a CRC-error DLLP, a junk symbol time and a
       DLLP start. It closes records at ``s - 1``, ``s``, ``s + 1`` and
       ``s + 3``, and the closed-entry queue writes the last two a cycle
       late. The specification's watermark (the oldest open record) is
       already ``s + 4``, so once ``s - 1`` and ``s`` are merged a B record
       at ``s + 2`` passes A's empty FIFO and A's ``s + 1`` follows it.
     - high
     - Hold the watermark at the stamp of the oldest entry still in the
       closed-entry queue, as the flow model's bound already does, and
       publish it with the entry queue write.
     - compressor unit testbench, check "watermark never passes a later
       record" on every case (1,581 checks passed); the top-level monitor
       of records stamped below a published watermark in every case;
       model test ``flow_self_check``
     - closed
   * - R20
     - The host stops a saturated capture (``burst``) while both directions
       have drops pending. The pending gap is written at the next admission
       or when the watermark reaches ``T1``, but the watermark is held at the
       first dropped stamp, below ``T1``, and nothing after ``T1`` is
       admitted. The gap record, and the end record that waits for both
       bounds to reach ``T1``, are never written. Every full trace ends this
       way, because every record after the space limit is dropped.
     - high
     - Write the window-end gap record once the compressor's input has
       passed ``T1`` and no record started before ``T1`` is still open,
       judged from the input stamp rather than the watermark, and release the
       watermark after it.
     - compressor case ``drop_window_end``; top-level ``full_trace`` (passes,
       gap and end records written) and ``burst`` (trace and gap counts
       match, listed miss on its counters only)
     - closed
   * - R21
     - An STP at symbol time 0 cut by an SDP at symbol time 1 is a
       1-symbol-time TLP record that closes at symbol time 0 together with
       the run its STP ends, against the rule of at most one close per
       symbol time. A 1-symbol-time TLP, then three pairs of a CRC-error DLLP
       and a junk symbol time, every 10 symbol times gives 7 records per 10
       symbol times (175 M records/s), above the 166.7 M/s named as the
       densest stream.
     - medium
     - Give symbol time 0 a second entry slot, or form the short TLP's entry
       at symbol time 1, which then never closes anything. A block still
       closes at most 5 records, so the allowances hold, and 175 M/s gives
       722 entries over 1,031 symbol times, within 1,003. The densest-stream
       figures and its first gap (16 / 50 M/s = 0.32 us) must be restated.
     - top-level ``densest`` (165 blocks of the stream in phase, every record
       and gap count equal to the model) and the compressor case
       ``tlp_cut_one`` pass on the third design
     - closed
   * - R22
     - An STP on every symbol time. The specification makes a TLP that
       starts in symbol time 1 to 4 and ends in its own block junk, the
       1-symbol-time TLP at symbol time 4 cut by the next block's STP
       included, and reports one TLP end per block. The reference model
       writes that TLP as a framing record, so each block gives 3 records
       where the specification gives 2 and carries two TLP ends. With a
       TLP, a CRC-error DLLP, a junk symbol time and a TLP in every block the
       model gives 200 M records/s.
     - medium
     - Make the model follow the specification: junk whenever a cut TLP's
       last symbol time lies in the block where it started. Until the two
       agree, the top-level comparison fails on such a stream.
     - the model now ends a TLP cut at symbol time 0 in symbol time 4 of
       the block before; parser and model cases for STP, SDP and COM cuts at
       the block boundary, ``stp_every_symbol_time`` and
       ``tlp_dllp_junk_tlp_blocks`` (3 records a block) pass, and the RTL
       parser already followed the specification
     - closed
   * - R23
     - The closed-entry queue takes up to 5 records and 2 gap records of 256
       bits from one block, in symbol-time order. Each of 8 banks must accept
       any of the 7, a 7-to-1 selection on 2,048 bits written per cycle. At
       about 4 LUT4 per bit on the ECP5 slice that is about 8,000 LUT4, the
       whole of the 8,000 logic cells that the plan leaves each compressor.
     - high
     - Write each block's closes without compaction, as one row of fixed
       slots that hold only the words a record closing there can need, and
       select the two oldest valid slots on the read side. Count the queue in
       the compressor's budget.
     - a Yosys ``synth_ecp5`` run of a directly coded 7-write 32 x 256-bit
       queue, written for this review and not kept, took 96,530 LUT4; the
       third design writes one row of fixed slots per block as the fix asks,
       and the compressor measures 14,481 logic cells and 49.82 and 48.28 MHz
       out of context on seeds 1 and 2, its row queue alone 4,738 cells
       (``runs/ooc_compressor.md``), so the budget is not met
     - open
   * - R24
     - The specification's block RAM table sums to 14 + 32 + 16 + 96 + 1 =
       159, but its list of figures that disagree says that the design as
       built uses 155.
     - low
     - Restate the figure as 159 of 208.
     - ``make pack`` of the second design: 159 of 208 DP16KD
       (``runs/unit_table.md`` gives the split)
     - closed
   * - R25
     - An SDRAM domain reset in a saturated capture stops staging for at
       least 200 us with A's held entries at up to 1,003 + 12 = 1,015. Each
       link flap on A then writes a gap, a link-down and a link-up record
       past admission, and the drops between flaps make the next gap. The
       fourth link-down and its gap bring A to 1,026 entries, beyond the
       1,024 of the entry queue. The three reserved entries cover one flap
       and the unused allowance two more.
     - medium
     - Let the link sequencer hold a link event while the held entries lack
       room for it and a gap, keep the watermark at its stamp meanwhile, and
       drop and count the records that follow a held link-up, so that the
       input FIFO keeps draining.
     - top-level ``flaps_sdram`` (four flaps), ``flaps_sdram_long`` (seven) and
       ``flaps_stop_down`` (seven, the capture stopped while A is down) pass
       every step on the third design: no link event lost or reordered and
       every gap exact
     - closed
   * - R26
     - On A a TLP ends at symbol time 1 of block ``n`` (stamp ``s``), and 12
       idle symbol times and a TLP follow. With nothing open, A publishes
       ``s + 5`` and the merge emits B's record at ``s + 3``. In block
       ``n + 1`` the stretch reaches 8 symbol times and becomes an idle run
       stamped ``s + 2``, behind B's record. An Ack whose SDP is at symbol
       time 4 after a close at 3 is stamped ``s + 4``, below ``s + 5`` as well.
     - high
     - The watermark published with a row is the earliest first symbol time
       of anything not yet closed, a pending stretch and an element whose
       last symbol time has not arrived included. The specification already
       held the watermark at a pending stretch, and the plan now says so. The
       fix holds in the specification, apart from the wording of R34.
     - compressor cases ``watermark_stretch``, ``watermark_stretch_edges`` and
       ``watermark_partial``, and top-level ``watermark_edges`` with the
       monitor of records stamped below a published watermark, pass on the
       third design
     - closed
   * - R27
     - A port stuck in flow-control initialization sends InitFC1-P,
       InitFC1-NP and InitFC1-Cpl back to back and repeats them. With runs of
       equal DLLPs only, as the first draft had them, every DLLP is a record,
       125 M records/s on one direction against the merge's 62.5 M/s. The
       entry queue fills in about 16 us, and more than half of the DLLPs
       become gap counts.
     - high
     - DLLP runs keep patterns of one to three DLLPs, decided on a track of at
       most three steps per block with a 4-bit state and compares with the
       DLLPs one, two and three back made a cycle early. The fix holds. Worked
       through the track's table, the patterns ``XX``, ``XYXY``, ``XYZXYZ``
       and ``XYYX`` continue, ``XYXX`` closes after ``XYX`` as the reference
       model does, distinct DLLPs give one record per three (41.7 M
       records/s), a DLLP with a CRC error is a run of its own on both sides,
       and InitFC1 triplets give one record per ``RUN_LIMIT`` (512 DLLPs).
     - compressor cases ``dllp_initfc1``, ``dllp_initfc2`` and
       ``dllp_initfc_skp`` and top-level ``fc_init`` pass on the third
       design, and so does ``fc_init_1ms`` of ``make rates`` (190 records
       closed at ``RUN_LIMIT``, no gap)
     - closed
   * - R28
     - Back-to-back minimum TLPs, where TLP ``k``'s END arrives as a data byte.
       Its last symbol time is symbol time 4 of block ``n``, and TLP
       ``k + 1``'s STP at symbol time 0 of block ``n + 1`` cuts it. If the cut
       is found only in block ``n + 1``, that block closes two TLPs into its
       one TLP slot, and a record is lost uncounted.
     - high
     - The parser passes a block on only when the first symbol time of the
       next block is known, so the cut TLP closes in block ``n``. The parser
       and the specification already did this (R22), and the plan now says
       so. The fix holds, and with it no block holds two TLP closes.
     - compressor cases ``tlp_cut_end4``, ``tlp_cut_end4_full`` and
       ``tlp_cut_one`` and top-level ``cut_end`` (131 cut TLPs on A and 132 on
       B, each in the trace) pass on the third design
     - closed
   * - R29
     - With the first draft's runs of equal DLLPs, distinct DLLPs back to back
       close 2 and 3 records in alternate blocks. Taking slots from one row per
       cycle drains 5 records in 3 cycles, so the 16 rows fill in about 1.6 us
       with the entry queue nearly empty. Reading two rows per cycle instead
       doubles a row RAM of about 850 bits by 16 rows, about 2,560 LUT sites
       before the two 256-bit expansions, above the queue's share of 2,500
       cells.
     - medium
     - The head row is held in registers and the next row is read from
       distributed RAM, so the two oldest valid slots can come from two rows.
       The carried run's content, the one 16-symbol-time set and the gap
       counts move to a narrower content queue. The share is checked by a
       synthesis of the queue alone, which the queue's RTL misses (R31).
     - the row queue's RTL alone out of context: 4,738 logic cells and 102.26 /
       102.28 MHz (seeds 1 and 2) after its rework, against a share of 2,500
       cells (``runs/ooc_compressor_rows.md``); compressor cases
       ``dllp_distinct_full`` and ``dllp_distinct_junk`` pass
     - open, on the cell share (R31)
   * - R30
     - Both directions saturated, staging and both entry queues full, and
       then B loses lock. Without a reserve the cut TLP and the link-down
       record meet a false room bit and are dropped like any other record,
       so the trace has no timestamped link-down.
     - medium
     - The entry queue keeps ``ENTRY_RESERVE`` for one gap, one link-down and
       one link-up record, and a link event waits for it with the direction's
       watermark held at the event's stamp. The specification already had the
       reserve and the wait (R12, R25), and the plan now says so. The fix
       holds. The cut TLP was admitted before the loss and already holds its
       entry and its row, a partial element becomes an idle run that is
       admitted at the flush or dropped and counted, and the gap and the
       link-down record take 2 of the 3 reserved entries.
     - compressor cases ``reserve_link_cut``, ``reserve_link_run`` and
       ``reserve_link_wait``, and top-level ``down_full`` and the three flap
       cases, pass on the third design
     - closed
   * - R31
     - The row queue's RTL (``compressor_rows`` at ``157e8ec``) synthesized
       and placed alone with ``synth_ecp5 -nowidelut`` and ``nextpnr-ecp5
       --out-of-context --freq 83 --placer static`` (seed 1) takes 5,075 logic
       cells, 284 TRELLIS_DPR16X4 among them, against its share of 2,500, and
       reaches 57.98 MHz against 83 MHz. The run record Compressor out of
       context gives the same figures, and this review reproduced them. A
       second coding of the read side (rows of 633 bits, content entries of
       496 bits) took 6,831 cells and 66.58 MHz, and 2,954 cells even without
       entry words 3 to 7. With its expansion in a stage of its own it reached
       only 74.95 MHz, because the worst path then runs from the head row's
       taken bits through the slot selection to the enable of the 1,129 head
       bits, a loop that a head row in registers brings with it. At the RTL's
       figure the compressor comes to about 10,600 cells against 8,000.
     - high
     - Restate the row queue's share from its synthesis and rebalance the
       split, or narrow the read side. Taking both slots from the head row
       alone took 3,869 cells and 71.57 MHz in the second coding, but it
       reads a row of 3 or more records in 2 cycles, so it needs its own rate
       check on error-free streams before it is taken. Against the image's
       80% bar a compressor can take about (66,912 - (70,101 - 2 x 16,128)) /
       2 = 14,500 cells, from the packed image at ``0dcdc0b`` with the second
       design's 16,128 cells out of context, so the bar is not at risk from
       this alone.
     - the row queue's RTL alone out of context after its rework: 4,738 logic
       cells, 285 TRELLIS_DPR16X4 among them, at 102.26 and 102.28 MHz (seeds 1
       and 2), so the speed is met and the cell share is not; a block RAM
       variant of the content queue took 3,998 cells and 14 DP16KD per
       direction and was not taken (``runs/ooc_compressor_rows.md``)
     - open
   * - R32
     - Junk alternating with DLLPs with CRC errors on A until row room is
       lost at 14 registered rows. Every later block closes about 3.3
       dropped records, and the rule that each block closing a record writes
       a row, with the admitted bit that the plan gives each slot, makes it
       write a row that ``R`` never counted. Rows then arrive at 0.8 per cycle
       while about 0.6 full rows are read, so the 16 rows overflow within a
       few cycles of the first refused block.
     - medium
     - Write a row only for a block that closes an admitted record or holds a
       gap or link record. A dropped record's counts go to the pending drop
       counts without a slot, and the slots carry no admitted bit. The row
       queue's RTL already reports an empty row as an error, so the fix is
       to the specification's rule and to the row formation still to be
       written.
     - compressor case ``dllp_distinct_junk`` (row room lost 143 records
       ahead of the first gap, within the derived range) passes with the
       row queue's overflow and empty-row assertions, which fail the case on any message
     - closed
   * - R33
     - The prefix terms are defined at the deciding symbol time ``k``, but a
       DLLP or set decides at its last symbol time. For an Ack after 3 idle
       symbol times, symbol time ``k - 1`` is the SDP, so the stretch that
       ends there has length 0 and the Ack's idle field would be 0 where the
       compression rules give 3. The second term (junk or a SKP set since the last TLP,
       DLLP or set) is true after a TLP, a SKP set that leaves no record and
       3 idle symbol times, so the idle symbol times would open an idle run
       where the rules and the reference model put 3 in the next record's
       idle field. It is also true after an idle run with junk closed at
       ``RUN_LIMIT``, where the rules start a new stretch.
     - medium
     - Take both stretch terms at the element's first symbol time, from the
       stretch state when that lies in an earlier block. Clear the second
       term at a SKP set that leaves no record and at a ``RUN_LIMIT`` close.
     - the specification's prefix terms are taken at the element's first symbol
       time; compressor cases ``idle_field_dllp``, ``idle_field_ts1``,
       ``idle_field_skp`` (a TLP, a SKP set, 3 idle symbol times and a DLLP:
       idle field 3) and ``idle_field_limit_junk`` (an idle run with junk
       closed at ``RUN_LIMIT``, 2 idle symbol times and a TLP: idle field 2)
       pass
     - closed
   * - R34
     - The specification's example of a partial element is a DLLP or set
       whose first symbol time is in the block and whose last is in the next
       one. A TS1 that starts at symbol time 1 of block ``n``, right after a
       TLP closed at symbol time 0, ends in block ``n + 3``. Read that way, row
       ``n`` publishes ``s + 5`` while the TS1 record is stamped ``s + 1``, and
       a B record at ``s + 3`` passes it.
     - low
     - Let every element whose first symbol time has arrived and whose last
       has not hold the watermark, in whichever block its last symbol time
       lies.
     - the specification names every element whose first symbol time has
       arrived and whose last has not; compressor case ``watermark_partial``
       (its TS1 across three blocks) passes
     - closed
   * - R35
     - A block holds a junk symbol time at ``s + 1`` and a DLLP with a CRC
       error at ``s + 3`` and ``s + 4``. The interface document's register
       map asks for two error log entries, one per error (code 3 at
       ``s + 1`` and code 2 at ``s + 3``). The third design writes one entry
       (code 3 at ``s + 1``) with ``error_count`` at 2, and
       ``ERROR_LOG_INFO`` has no field for the count, so the host sees
       neither the second error nor the count.
     - medium
     - State in the interface document one entry per block and direction,
       the block's first error in symbol-time order, and carry
       ``error_count`` in bits 27..24 of ``ERROR_LOG_INFO``, which are free.
       Bring the reference model's log and the top-level comparison to the
       same rule.
     - the interface document gives one entry per block with the count in bits
       27..24 of ``ERROR_LOG_INFO``; the host testbench reads counts 1 to 15,
       and the counter and error log step passes in every top-level case on the
       third design
     - closed
   * - R36
     - A minimum TLP with an Ack behind it, back to back on A while B sends
       idle, closes 2 records per 7 symbol times, 71.4 M records/s and
       1,429 MB/s, above the merge's 62.5 M/s from one direction. At a merge
       setting of 1, A's entry queue holds 293 entries after B's first idle
       run and then fills at 8.9 M/s, so the first gap comes at about 83.6 us
       with staging about 12% full. On both directions the stream offers
       142.9 M records/s against the merge's 125 M/s, and the first gap comes
       at about 112 us with staging about 89% full. Neither stream is among
       the specification's rates or bursts. The flow model with the two mixes
       added (``stats --seed 1 --symbol-times 1000000``) gives first gaps at 85.82 us (setting 1)
       and 447.08 us (setting 2) on one direction, and 112.73 us and
       114.88 us on both.
     - medium
     - State both streams in the specification's record rates and bursts, and
       list them with the DLLP-dense streams as limits of the design. The merge
       keeps one record per direction per cycle, because two from one direction
       did not fit the merge's timing, so the one-direction stream gaps after
       about 83.7 us with staging about 12% full (112.3 us on both directions).
     - the specification derives both streams (83.7 us and 112.3 us); generator
       mix ``tlp_ack_one`` and its flow model figure (85.82 us); top-level
       ``tlp_ack_one`` passes with its first gap 85.03 us after the first TLP
       against the 83.7 us floor
     - closed, as a stated limit
   * - R37
     - A TS1 or TS2 with PAD link and lane numbers (``COM PAD PAD N_FTS ...``,
       sent unscrambled by a link in Polling) is descrambled from its fourth
       symbol on, because the descrambler opens the training-set body only on
       a data symbol after COM. The sets are recorded as unknown sets (kind 6)
       with wrong content, and the reference model's scrambler made the same
       mistake, so the model comparison agreed with the fault.
     - high
     - Open the body on PAD as well as on a data symbol after COM, in the
       descrambler, in the model's scrambler and in the model tests'
       descrambler.
     - top-level ``pad_ts1`` (every PAD set recorded as a TS1 with its content
       as sent, one record per run); receive bench, PAD training set case
     - closed
   * - R38
     - A ``DOMAIN_RESET`` write with bit 2 that reaches reset control just
       before a core reset begins is answered with status 1 and still resets
       the USB domain 164 us later, while the port keeps reading commands. The
       reset then loses a command in flight and the replies fall out of step.
     - high
     - Hold the port after a USB ``DOMAIN_RESET`` write answered with status 1
       from the request or reply wait, as after one answered with status 0,
       until the USB reset or the 131,072-cycle fallback.
     - host reset meet bench ``tb_reset_meet`` (the write stepped by 50 ns
       towards a core reset, reads streamed behind it, in both simulators)
     - closed
   * - R39
     - Reset synchronizer outputs, and flops that they clear, reach the data
       and enable pins of registers that the same reset does not clear: the
       SDRAM ready into staging and the packer, and the register crossing's
       joint reset into the command parser among them. The assertion lands at
       an arbitrary point of the destination's clock cycle, so one register
       can split, a row can leave the packer unwritten, or the parser can
       enter a code that is not a state.
     - high
     - Bring every such assertion into the destination's domain through a
       plain flop first, or clear the destination with the same reset, and
       check the synthesized netlist for any other path in CI.
     - ``make reset-paths`` in CI (``scripts/check_reset_paths.py``) and its
       testbench ``tests/crossings/reset_paths.sh``
     - closed
   * - R40
     - At a flush the junk symbol times of a partial DLLP or ordered set count
       as one framing error, and the flush writes no error log entry.
     - medium
     - Count every junk symbol time of the partial element, and log the flush
       as a block of its own with code 3, the element's first stamp and the
       count, ahead of the link-down's entry.
     - top-level ``flush_junk``; compressor cases ``flush_junk_ts1``,
       ``flush_junk_ts1_long``, ``flush_junk_eios`` and ``flush_junk_dllp``
     - closed
