Design Review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it, and reviewed again later with six further cases
(R9 to R14). Each row gives the failing case, its severity, the fix and the test
or run that covers it. A row stays open until its covering test exists and
passes in continuous integration.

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
     - top-level ``burst``: staging full at 215.3 us, first gap at 249.9 us,
       5,454 records absorbed in 146.1 us, gap counts exact; merge unit
       testbench: 2.00 six-word records per cycle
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
       EIOS), ``down_busy`` (other direction saturated); compressor
       smoke flush cases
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
     - top-level ``quiet_b`` (256-byte writes at 65%, truncation 256, no gap);
       the largest TLP at 4,096-byte truncation is covered in the model
       tests only
     - open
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
     - receive clock-stop and realignment cases; a core reset alone is not yet
       tested
     - open
   * - R11
     - Back-to-back distinct DLLPs give 125 M records/s per direction and three
       record ends in one cycle.
     - high
     - A DLLP record holds a pattern of up to three DLLPs with a count; two
       record commits per cycle; 16 data words per cycle.
     - model statistics for ``dllp_flood`` show no gap; no top-level DLLP flood
       case yet
     - open
   * - R12
     - The link-down record can be dropped when the record FIFO is full.
     - high
     - The reserve holds one gap, one link-down and one link-up record; the
       sequencer holds the event until it is written.
     - top-level ``down_busy`` brings the link down under load but with room in
       the record FIFO; a link-down on a full record FIFO is not yet run
     - open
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
