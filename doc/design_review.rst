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
     - top-level burst case with staging full before the first gap
     - open
   * - R2
     - Plain Gray pointers on the 3,072-row staging ring change several bits at
       the wrap.
     - high
     - Row ``r`` crosses as ``gray(r + 512)``, a symmetric window that changes
       one bit at the wrap.
     - formal proof of the staging pointer code
     - open
   * - R3
     - A reset on one side of an asynchronous FIFO leaves the other side's
       pointer behind, so stale entries are replayed.
     - high
     - Every asynchronous FIFO resets as one unit, read side released first;
       a USB reset aborts the readback engine with an acknowledge.
     - link-down with non-zero FIFO pointers; USB reset during a trace read
     - open
   * - R4
     - A link-down leaves an open run or TLP behind, holding the watermark and
       joining the next TLP.
     - high
     - The parser and compressor close what is open, then the link-down
       record follows and the parse state is cleared.
     - link-down during an idle run, after EIOS and in a TLP
     - open
   * - R5
     - A watermark published before the records it releases lets the merge
       emit a later record first.
     - high
     - The watermark register is updated with the record FIFO's committed
       pointer; a down direction publishes the lagged timebase.
     - merge-order check on every record, with a quiet direction closing a run
     - open
   * - R6
     - Assembling TLP records in narrow RAMs cannot keep up with 256-byte
       writes at 65% load.
     - high
     - Records are assembled in the record FIFO: header words go to a header
       queue at END, body words stream into a 16-bank data queue.
     - 256-byte writes at 65% load with no gap; largest TLP at the largest
       truncation
     - open
   * - R7
     - Trace-full detected behind staging loses queued records and the end
       record.
     - high
     - The account is kept at the packer input with a reserve.
     - capture to a full reduced-size trace
     - open
   * - R8
     - Four block RAMs per input FIFO are slower than the link at +300 ppm.
     - medium
     - Seven block RAMs per input FIFO (228-bit entries).
     - word clocks at +300 ppm against a slow core, no FIFO overflow
     - open
   * - R9
     - At a full trace up to two record FIFOs of records are already queued,
       far beyond a reserve of a few words.
     - high
     - The final reserve includes both record FIFOs and the merge and packer
       pipeline; admission stops early and the queued records are written.
     - capture to a full reduced-size trace with both directions saturated
     - open
   * - R10
     - Stamp counters built from low timebase bits cannot recover the upper
       bits after a clock stop or a core reset.
     - high
     - The whole timebase crosses as a 46-bit Gray code; the counter reloads
       when it differs by more than 256 units.
     - receive testbench with a long clock stop and a core reset
     - open
   * - R11
     - Back-to-back distinct DLLPs give 125 M records/s per direction and three
       record ends in one cycle.
     - high
     - A DLLP record holds a pattern of up to three DLLPs with a count; two
       record commits per cycle; 16 data words per cycle.
     - DLLP flood at the top level with exact gap counts
     - open
   * - R12
     - The link-down record can be dropped when the record FIFO is full.
     - high
     - The reserve holds one gap, one link-down and one link-up record; the
       sequencer holds the event until it is written.
     - link-down with both directions saturated
     - open
   * - R13
     - Lane deskew delay separates the stamps of the two directions by up to
       20 ns when their lane skews differ.
     - medium
     - A symbol time takes the stamp of its lane 0 arrival.
     - receive testbench with opposite lane skews
     - open
   * - R14
     - A link-down record stamped on the lagged timebase can fall below records
       already written on that direction.
     - high
     - The link-down stamp is the later of the lagged timebase and the
       direction's last stamp.
     - word-domain reset in mid-traffic with the merge-order check
     - open
