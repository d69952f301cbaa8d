Unit Ports
==========

The units below are joined in ``rtl/top/analyzer_top.sv``. Buses of several
lanes are packed arrays, element 0 first in time. Every unit takes an active-low
reset, asserted asynchronously and released on its own clock.

Receive direction
-----------------

``rx_direction`` holds the direction's PLL, edge clock, divider, the 17
``IDDR71B`` deserializers, word alignment, descrambling, lane deskew, the stamp
counter, the gearbox and the input FIFO. Its core-side ports are in the core
clock domain.

.. code-block:: systemverilog

   module rx_direction (
     input  logic         clk_p,              // forwarded clock pair
     input  logic [15:0]  data_p,             // data pairs
     input  logic         core_clk,
     input  logic         core_rst_n,
     input  logic [45:0]  timebase_gray,      // Gray code of timebase[47:2], core domain
     input  logic         word_reset_request, // core-domain flop, holds word domain and input FIFO in reset
     input  logic         block_read,         // parser takes a block
     output logic         block_valid,        // registered FIFO output valid, one cycle after block_read
     output logic [227:0] block_data,
     output logic         block_available,    // input FIFO not empty
     output logic         pll_locked,         // synchronized to core
     output logic         clock_active,       // word clock toggled within the last 256 core cycles
     output logic         pattern_mismatch,   // clock pair pattern wrong for 8 words running
     output logic         frontend_lock,      // status bit of the word, synchronized
     output logic         aligned,            // word alignment and deskew locked, synchronized
     output logic         fifo_overflow       // pulse in core domain, block lost on a full FIFO
   );

``timebase`` counts the 48-bit time in 4 ns units in the core domain and drives
``timebase_gray``. ``link_sequencer`` runs per direction in the core domain.

.. code-block:: systemverilog

   module link_sequencer (
     input  logic        clk, rst_n,
     input  logic        clock_pin,          // forwarded clock pad, ahead of the PLL
     input  logic        pll_locked, clock_active, pattern_mismatch, frontend_lock, aligned,
     input  logic [47:0] timebase,
     output logic [47:0] lagged_timebase,    // timebase - LAG
     output logic        word_reset_request, // to rx_direction
     output logic        parser_flush,       // one-cycle pulse, close what is open
     output logic        link_up,            // blocks are flowing
     output logic        event_valid,        // link-down or link-up record wanted
     output logic        event_is_up,
     output logic [4:0]  event_cause,        // link-down info bits
     output logic [47:0] event_stamp,
     input  logic        event_done          // compressor wrote the record
   );

Parser
------

``parser`` takes one block per core cycle. It holds each block until the next
block or a flush arrives, because a TLP cut by STP, SDP or COM in the next
symbol time ends in symbol time 4 of the held block. A block's results appear a
fixed number of cycles after the following block or flush, all fields of one
block together. A flush releases the held block without lookahead and then
reports an open TLP as a TLP end at index 0 with ``out_valid`` low. When the
released block ends in a lone SDP, which the parser reports as junk, the flush
cycle carries ``ST_DLLP`` in ``out_kind[4]``, so that the compressor counts the
SDP as a DLLP cut by the flush.

.. code-block:: systemverilog

   module parser (
     input  logic              clk, rst_n,
     input  logic              in_valid,
     input  logic [227:0]      in_block,
     input  logic              flush,             // close a TLP in progress (framing), no block this cycle
     output logic              out_valid,         // a block's worth of results
     output logic              out_flush,         // flush reached the output, after any open TLP end
     output logic [47:0]       out_stamp,         // stamp of symbol time 0
     output logic [4:0][2:0]   out_kind,          // ST_IDLE, ST_SKP, ST_OS, ST_TLP, ST_DLLP, ST_JUNK
     output logic [4:0]        out_first,         // first symbol time of an element (every idle or junk one too)
     output logic [4:0]        out_last,          // last symbol time of an element
     output logic [4:0]        out_body_valid,    // a TLP body word completes in this symbol time
     output logic [4:0][31:0]  out_body_word,
     output logic              out_tlp_end,       // at most one TLP end per block
     output logic [2:0]        out_tlp_end_index, // its symbol time, 0 to 4 (0 for a flush)
     output logic [4:0]        out_tlp_flags,     // lcrc_error, nullified, framing, oversize, cut
     output logic [10:0]       out_tlp_body_words,// true body length in words
     output logic [11:0]       out_tlp_sequence,
     output logic [4:0][31:0]  out_dllp_word,     // DLLP bytes 0 to 3, valid at a DLLP's last symbol time
     output logic [4:0]        out_dllp_crc_ok,
     output logic [4:0][3:0]   out_os_kind,       // valid at an ordered set's last symbol time
     output logic [127:0]      out_os_symbols,    // lane 0 symbols 0 to 15 of the TS1 or TS2 ending in this block
     output logic [15:0]       out_os_kflags
   );

Compressor
----------

``compressor`` turns the parser's output into records. It decides every symbol
time of a block side by side, writes the records that the block closes into
one row of its closed-entry queue, and expands the two oldest records of the
queue per cycle into entries of the record FIFO's entry queue. A TLP's captured
body words go to the body queue as they complete.

.. code-block:: systemverilog

   module compressor #(parameter logic DIRECTION = 1'b0) (
     input  logic              clk, rst_n,
     // parser outputs, as above, prefixed parse_
     ...
     input  logic [10:0]       truncate_words,     // TRUNCATE / 4
     input  logic              capture_open,       // admission allowed (start seen, space not exhausted)
     input  logic [47:0]       window_start,       // T0
     input  logic              window_end_valid,   // stop seen
     input  logic [47:0]       window_end,         // T1
     input  logic              link_up,
     input  logic [47:0]       lagged_timebase,
     input  logic              event_valid, event_is_up,
     input  logic [4:0]        event_cause,
     input  logic [47:0]       event_stamp,
     output logic              event_done,
     // record FIFO write side
     output logic [1:0]        entry_write,        // entries written this cycle, [0] first, [1] only with [0]
     output logic [1:0][255:0] entry_words,        // word 0 in bits 31..0
     output logic [2:0]        body_write_count,   // body words written this cycle, 0 to 5
     output logic [4:0][31:0]  body_words,         // [0] first
     output logic [47:0]       watermark,          // registered with the entry write
     input  logic [10:0]       entry_count,        // entries in the entry queue, registered
     input  logic [12:0]       body_count,         // words in the body queue, registered
     output logic              idle,               // nothing open, nothing pending, closed-entry queue empty
     // statistics
     output logic [11:0][2:0]  count_increments,   // per counter of the interface document, offsets 0 to B, except 8 and 9
     output logic [15:0]       dropped_packets_add,
     output logic [15:0]       dropped_symbols_add,
     output logic              error_valid,
     output logic [7:0]        error_code,
     output logic [47:0]       error_stamp,
     output logic [3:0]        error_count         // errors in the logged block, 1 to 15 (saturating)
   );

The unit is built from one module per stage. A block passes classification,
decisions and formation in three cycles and reaches the row queue in the
fourth.

.. list-table::
   :header-rows: 1

   * - Module
     - Stage
   * - ``compressor_classify``
     - input registers, capture window per symbol time, set lengths, set
       content compare and the DLLP word compares one, two and three back
   * - ``compressor_decide``
     - decisions per symbol time and the state kept between blocks
   * - ``compressor_track``
     - DLLP track, inside ``compressor_decide``
   * - ``compressor``
     - row formation with admission, drops, gap counts, link records, the
       watermark and the room bits
   * - ``compressor_rows``
     - closed-entry row queue, content queue, head row and the two-slot
       expansion
   * - ``compressor_stats``
     - kept body words and their write, statistics and the error log

The error log output carries at most one entry per block: the block's first
error in symbol-time order, with ``error_count`` giving the number of errors in
that block. An error is placed at the symbol time where it is found: a TLP
error at the TLP's last symbol time, a junk symbol time at itself, a DLLP CRC
error at the DLLP's last symbol time and a first drop at the symbol time that
decides the dropped record. A link-down comes in a cycle without a block and is
logged alone. The counters in ``count_increments`` still count every error.

``entry_count`` and ``body_count`` are the record FIFO's occupancy at the end of
the previous cycle. The compressor adds the entries and words that it holds
itself to form the admission counts of the specification. A pop or release by
the packer shows in them one cycle late, which only delays the room it frees.

Record FIFO, merge and packer
-----------------------------

``record_fifo`` has one entry queue (1,024 entries of 256 bits in two banks) and
one body queue (4,096 words in 8 banks) per direction. The merge reads both
record FIFOs, the packer writes 16-word rows into staging, and
``capture_control`` keeps the capture window, the trace space account and the
start and end records.

.. code-block:: systemverilog

   module staging_write_port (            // part of staging, core side
     input  logic         row_write,
     input  logic [511:0] row_data,         // 16 words, word 0 in bits 31..0
     output logic         row_ready         // at least one free row
   );

Staging, trace writer and SDRAM
-------------------------------

``staging`` has 16 banks of 3,072 rows of 36 bits (6 block RAMs each). Words 0
to 7 of a row go to SDRAM channel 0 and words 8 to 15 to channel 1, so each
channel holds 8-word blocks of the trace in turn. Trace word ``w`` is at channel
``(w / 8) mod 2``, channel word address ``(w / 16) * 8 + w mod 8``.

.. code-block:: systemverilog

   module memory_subsystem (
     input  logic         core_clk, core_rst_n,
     input  logic         sdram_clk, sdram_rst_n, // 125 MHz and its reset
     input  logic         sdram_reset_request,    // domain reset request, synchronized in each channel
     input  logic         sdram_clk_shifted,      // phase-shifted 125 MHz for the clock pins
     input  logic         row_write,
     input  logic [511:0] row_data,
     output logic         row_ready,
     input  logic         flush_request,          // core: all rows written, drain to SDRAM
     output logic         flush_done,             // core: every written row is in SDRAM
     output logic         sdram_ready,            // core: initialization done
     output logic         trace_invalid,          // core: SDRAM reset since the last capture
     input  logic         capture_start,          // core: pulse, staging and SDRAM pointers to zero
     // readback, USB domain
     input  logic         usb_clk, usb_rst_n,
     input  logic         read_request,
     input  logic [24:0]  read_first_word,
     input  logic [25:0]  read_word_count,
     output logic         read_accepted,
     output logic         read_data_valid,
     output logic [31:0]  read_data,
     input  logic         read_data_taken,
     input  logic         read_abort,             // USB reset: empty the readback FIFO
     output logic         read_abort_done,
     // SDRAM pins, two channels
     ...
   );

Host side
---------

``host_interface`` runs the bridge, the command parser and the readback stream in
the USB domain and crosses register accesses to the core by handshake.
``registers`` sits in the core and holds the register map of the interface
document.

.. code-block:: systemverilog

   module register_bus (                  // core side of the crossing
     output logic        reg_valid,        // one-cycle request
     output logic        reg_write,
     output logic [7:0]  reg_address,
     output logic [31:0] reg_write_data,
     input  logic        reg_done,         // any later cycle
     input  logic [31:0] reg_read_data,
     input  logic [7:0]  reg_status
   );

Model and testbench files
-------------------------

The reference model and the testbenches exchange plain text files. Numbers are
hexadecimal without a prefix. Lines starting with ``#`` are comments.

.. list-table::
   :header-rows: 1

   * - File
     - One line per
     - Line format
   * - wire stream
     - symbol time as sent on the link, scrambled and with lane skew
     - ``l0 l1 l2 l3``, each 3 digits (K flag in bit 8), or ``down N`` for a
       clock stop of N symbol times, or ``up``
   * - logical stream
     - symbol time as the parser must see it
     - ``l0 l1 l2 l3``, same coding, and the same ``down N`` and ``up`` lines
   * - block file
     - block as written into the input FIFO, or link event
     - ``B stamp st0 st1 st2 st3 st4`` (stamp 12 digits, each symbol time 9
       digits, lane 0 in the low 9 bits), ``D stamp cause`` for a link-down
       record (flush first), ``U stamp`` for a link-up record
   * - record file
     - record
     - its words, 8 digits each, separated by spaces

Merge path
----------

``merge_path`` joins the two record FIFOs (A then B), the merge, the packer and
``capture_control``. Its compressor-side ports are those of the compressor, one
element per direction, and its staging and memory ports are those of
``memory_subsystem``. All ports are in the core clock domain.

Record FIFO
~~~~~~~~~~~

The write side takes the compressor's ``entry_write``, ``entry_words``,
``body_write_count``, ``body_words`` and ``watermark`` unchanged and returns
``entry_count`` and ``body_count`` from its own registers. Body words are
written at the body write pointer whether or not an entry is written, so a TLP's
body is in the queue before or in the cycle of its entry. The watermark is
loaded into the bound registers on the same clock edge as the entry write
pointer moves.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``head_valid[1:0]``
     - out
     - the two oldest entries not yet popped are present, [0] first
   * - ``head_entry[255:0]``
     - out
     - the oldest entry not yet popped
   * - ``bound_valid[2:0]``, ``bound[2:0][47:0]``
     - out
     - stamps of entries 0 and 1, and for each entry that is absent, and for
       index 2, the watermark
   * - ``pop``
     - in
     - the oldest entry is removed at the clock edge, only while
       ``head_valid[0]`` is high
   * - ``body_read``, ``body_read_address[11:0]``
     - in
     - reads the 8 words from the address on
   * - ``body_read_words[7:0][31:0]``
     - out
     - the cycle after ``body_read``, word at address ``x`` in element ``x mod 8``
   * - ``body_release[3:0]``
     - in
     - body words given back this cycle, 0 to 8, in order

The head, bound and valid outputs come from the FIFO's own registers, never
straight from block RAM. Words 1 to 7 of ``head_entry`` are the exception: they
are read from an 8-entry ring in distributed RAM at the registered head index,
because the merge only registers them and a register copy of the ring would
cost about 1,500 LUTs. Entries pass from block RAM through a register into the
ring, so an entry written on one clock edge can be in the head registers three
edges later. Bound 0 stays valid while written entries are on their way to the
ring, at the watermark registered in the cycle before the first of them was
written, because the compressor never writes an entry stamped below the
watermark of the cycle before. A flight longer than four edges makes it
invalid. Bound 1 is invalid while entries are in flight, so the merge never
compares against a watermark that passed an entry it cannot see yet. The merge takes at
most one entry per direction and cycle, so the FIFO shows one head entry and
accepts a pop of one. A pop or a release shows in ``entry_count`` and
``body_count`` one cycle late.

Merge
~~~~~

``merge`` decides in the cycle it sees the bounds and pops in that cycle. It
takes at most one record from each direction per cycle. Its outputs are
registered twice and describe, two cycles after the pop, the words that the
packer appends in that order, in up to two slots.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``active``
     - in
     - a capture is running or draining; while low, every written entry is
       popped and passed on with ``out_discard`` set
   * - ``packer_ready``
     - in
     - the packer can take one more cycle of slots
   * - ``a_head_valid``, ``a_head_entry``, ``a_bound_valid``, ``a_bound``,
       ``a_pop``
     - in, out
     - record FIFO A read side; ``b_`` ports the same for B. Only
       ``a_head_entry[0]``, ``a_bound[1:0]`` and their valid bits are used, and
       ``a_pop`` is 0 or 1
   * - ``control_valid``, ``control_words[4:0][31:0]``
     - in
     - a five-word record from capture control, taken ahead of any record
   * - ``control_taken``
     - out
     - the control record is emitted this cycle
   * - ``busy``
     - out
     - a TLP with more body words than one cycle carries is still being passed
       on
   * - ``out_valid``, ``out_discard``
     - out
     - slots present; discarded slots only advance the body read pointers
   * - ``out_slot_valid[1:0]``, ``out_direction[1:0]``
     - out
     - per slot, slot 0 first in the stream; slot 1 is valid only with slot 0
       and always comes from the other direction
   * - ``out_entry_count[1:0][3:0]``
     - out
     - entry words of the slot, 3 to 8 in the first cycle of a record, 0 in its
       later cycles
   * - ``out_body_count[1:0][3:0]``
     - out
     - body words of the slot, 0 to 8
   * - ``out_entry[1:0][255:0]``
     - out
     - entry words of each slot, zero for a slot that is not valid or carries
       only body words

Slot 0 is the record that the order rule of the specification lets out first,
A on equal stamps. Slot 1 is the head of the other direction when it is in order
against the next entry or watermark of the first direction, and when the entry
and body words of both slots together are at most 16. A TLP with more than 8
body words passes as its entry and 8 body words, then 8 body words a cycle, with
no other record beside its later cycles and none after it in its first cycle. A
control record takes slot 0 alone, with 5 entry words and direction A.

Packer
~~~~~~

``packer`` takes the merge's slots on ``in_`` ports of the same names and widths,
reads TLP bodies from both record FIFOs and writes 16-word rows.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``capture_start``
     - in
     - clears the stream position, the account and the partial rows
   * - ``ready``
     - out
     - registered, high while at most 7 rows are queued, so every slot already
       in the pipeline still fits
   * - ``a_body_read``, ``a_body_read_address``, ``a_body_read_words``,
       ``a_body_release``
     - out, in
     - record FIFO A body port; ``b_`` ports the same for B
   * - ``flush``
     - in
     - pad the last partial row with zero words and write it once the pipeline
       is empty
   * - ``flushed``
     - out
     - pipeline and row queue empty and no partial row
   * - ``account[31:0]``
     - out
     - trace words appended since ``capture_start``, padding excluded
   * - ``row_write``, ``row_data[511:0]``, ``row_ready``
     - out, in
     - staging write port; a row is written in every cycle with ``row_ready``
       high and a row queued

The packer keeps one body read pointer per direction, which advances by the body
count of every slot of that direction, discarded slots included. It reads a
direction's body in the cycle the slot arrives and gives the words back one cycle
later. The two slots of a cycle must come from different directions, because
each direction has one body read per cycle.

Each slot's entry words are rotated modulo 8 onto the columns they start at, and
each direction's 8 body words likewise. Entry words past a record's length are
zero, and the four parts of a cycle never share a column, so each column is the
OR of the masked parts. Each column is written straight into its row of a
16-row queue in distributed RAM, and a row counts as queued once its last column
is written. That happens five cycles after the merge decided its last slot, so
up to 7 rows can still complete after ``ready`` is seen low. The row being filled
and the row that wrapping columns go to are never counted, so at most 14 rows are
queued, which sets the threshold of 7.

Capture control
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``start_pulse``, ``stop_pulse``
     - in
     - from the ``CONTROL`` register; a start is taken only while idle with
       ``sdram_ready`` high, a stop only while capturing
   * - ``truncate_words[10:0]``, ``trace_limit_words[25:0]``, ``build_id``
     - in
     - register values, sampled at start
   * - ``timebase[47:0]``
     - in
     - sampled as ``T0`` at start and ``T1`` at stop or at the space limit
   * - ``dropped_packets_a``, ``dropped_packets_b``
     - in
     - totals for the capture end record, sampled when the end record is
       requested
   * - ``a_bound0_valid``, ``a_bound0``, ``b_bound0_valid``, ``b_bound0``
     - in
     - ``bound_valid[0]`` and ``bound[0]`` of each record FIFO
   * - ``capture_open``, ``window_start``, ``window_end_valid``, ``window_end``
     - out
     - window to both compressors
   * - ``capture_start``
     - out
     - one-cycle pulse to the memory side and the packer
   * - ``flush_request``, ``flush_done``
     - out, in
     - request held high until ``flush_done`` is seen
   * - ``capturing``, ``draining``, ``trace_ready``, ``trace_full``,
       ``trace_length``
     - out
     - ``STATUS`` bits 0 to 3 and ``TRACE_LENGTH``

The space limit is ``trace_limit_words`` less ``FINAL_RESERVE`` from the
package. The capture end record is requested once both directions' ``bound[0]``
values are valid and at least ``T1``, no long record is in progress and the
start record has been taken. The packer is asked to flush three cycles after the
end record is taken, because the record spends two cycles in the merge's
registers before the packer sees it. The packer then pads and writes the last
row, ``flush_request`` is raised, and ``trace_ready`` is set when ``flush_done``
arrives.
