Capture and Trace Image Specification
=====================================

The image receives both directions of a PCIe 2.5 GT/s x4 link from the front-end
board, stamps every symbol time against one timebase in 4 ns units, turns each
direction's symbol stream into compressed records, merges the two record streams
in timestamp order and writes the result through banked block-RAM staging into
two 32-bit SDR SDRAM channels holding 128 MB. You control capture and read the
trace back through a USB FIFO bridge. The device is an LFE5U-85F, speed grade 7,
in the CABGA554 package.

Each direction has its own chain: LVDS receive in the direction's word clock
domain, an input FIFO into the 62.5 MHz core, the parser, the compressor and the
record FIFO. The two chains meet at the merge, which feeds the packer, staging,
the trace writer and the two SDRAM controllers in the 125 MHz SDRAM domain.

Front-end word format
---------------------

Each direction arrives on 16 data pairs and a forwarded clock pair at 600 Mb/s,
in 7-bit words at 85.714 MHz. Bit ``t`` (0 first in time, 0 to 6) of pair ``p``
(0 to 15) is bit ``7*p + t`` of a 112-bit word ``W``. The word holds three
symbol-time slots, one valid bit per slot and a status bit.

.. list-table::
   :header-rows: 1

   * - Bits of W
     - Field
   * - ``36*s + 9*l + 7 .. 36*s + 9*l``
     - slot ``s`` (0 to 2), lane ``l`` (0 to 3), symbol data bits 7..0
   * - ``36*s + 9*l + 8``
     - slot ``s``, lane ``l``, K flag
   * - ``108 + s``
     - slot ``s`` valid
   * - ``111``
     - front-end lock (1 while the front end holds symbol lock on all lanes)

Slot 0 is the earliest symbol time in the word. The forwarded clock pair only
clocks the receive PLL, and its phase against the word boundary is not used. The
word boundary is found from the data (see Word alignment). Symbols arrive 8b/10b
decoded but still scrambled, with the link's lane-to-lane skew. The front end marks unused slots invalid. This interface is
assumed: the front-end board is outside this design.

Receive path
------------

Word alignment
~~~~~~~~~~~~~~

The receive unit finds the word boundary from COM (K flag set, data ``BC``),
which is never scrambled. It tries one bit position of the 7-bit word at a time
and moves to the next with a one-bit slip of the word divider and the
deserializers (ALIGNWD). After each slip, and after a word-domain reset, it waits
16 words and then watches windows of eight valid slots. A window opens on any
slot with COM on any lane, and a new one can open in the word that closes the
last. A window is full when all four lanes see COM in it.

* A position is accepted after two full windows in a row, with no window between
  them that missed a lane, within 2,048 words of the start of its trial. That
  leaves room for two SKP ordered sets, which come at most 1,538 symbol times
  (513 words) apart.
* Otherwise the unit slips one bit and tries again. The seven positions take at
  most 7 x 2,064 words (169 us).
* Once aligned, ``pattern_mismatch`` is raised after 16,384 words (191 us)
  without a full window, and held until the word domain is reset.

At a wrong position each lane shows a false COM with a chance of about 2\ :sup:`-9`
per slot in scrambled data. A window opened by one false COM is full with a chance
of about (8 x 2\ :sup:`-9`)\ :sup:`3` = 2\ :sup:`-18`, and two full windows in a row
with about 2\ :sup:`-36`. At about 100 windows per trial, a wrong position is taken
with a chance near 10\ :sup:`-9`. A wrong position that is taken anyway shows no
full window afterwards, so ``pattern_mismatch`` takes the link down and the search
starts again. SKP ordered sets come at most 1,538 symbol times apart, so the right
position sees two full windows in about 1,100 words.

After a clock stop the search starts again from the position that the divider
comes back on. The divider restarts on an edge-clock edge that the design does
not choose, so the word boundary can return at any of the seven bit positions,
and the time from the clock's return to the link-up record depends on it. Each
slip adds one trial of 2,064 words (24.1 us), up to 169 us for six slips, well
inside the 20 ms recovery budget. Symbol times that arrive before the link-up
record are not delivered, so a test that stops the clock must either send
traffic for longer than the search or keep the word boundary where the divider
returns. The receive testbench runs its realignment case at two restart phases
of the divider model:

.. list-table:: Realignment after a clock stop, receive testbench, Verilator
   :header-rows: 1

   * - Divider restart
     - Slips, A
     - Slips, B
     - Link-up after the link-down record, A
     - Link-up after the link-down record, B
   * - as modelled
     - 2
     - 1
     - 60.0 us
     - 36.1 us
   * - one bit time later
     - 1
     - 0
     - 36.1 us
     - 10.7 us

Descrambling
~~~~~~~~~~~~

Each lane has its own scrambler LFSR, :math:`G(X)=X^{16}+X^5+X^4+X^3+1`, per the
PCIe Base Specification 1.1, section 4.2.3. The LFSR is a 16-bit Galois register.
One step outputs bit 15 and then shifts left by one, XORing ``0x0039`` into the
result when the output bit was 1. A data symbol is descrambled by XORing data bit
``i`` (0 first) with the output of step ``i`` of eight steps. The rules per
symbol are:

* COM resets the LFSR to ``0xFFFF`` and is not descrambled.
* SKP does not advance the LFSR.
* Every other symbol advances the LFSR by eight steps. K symbols are never
  descrambled.
* The 15 symbols that follow a COM whose next symbol is a data symbol or PAD
  (TS1 and TS2 ordered sets) are not descrambled, but they advance the LFSR.
  A SKP among them counts as one of the 15 but does not advance the LFSR.

The first 16 scrambling bytes after COM are ``FF 17 C0 14 B2 E7 02 82 72 6E 28
A6 BE 6D BF 8D``, and the model and the RTL tests check against them.

Lane deskew
~~~~~~~~~~~

Lanes are deskewed on COM. A deskew window of eight valid slots opens on a slot
with COM on any lane, but only when none of the eight valid slots before it had
COM on any lane. The window therefore opens on the earliest lane's COM of one
ordered set. The receive unit records, for each lane, the slot ``o_l`` at which
it first sees COM in the window. If all four lanes see COM in it, lane ``l`` is
delayed by ``d_l = max(o) - o_l`` valid slots. The deskew range is 0 to 7 symbol
times (28 ns), above the 20 ns of lane-to-lane skew that the PCIe Base
Specification 1.1, section 4.3.4.5, allows at a receiver.

Deskew locks (``deskew_locked``) when two full windows in a row give the same
delays. While locked, a full window with other delays changes nothing unless the
window before it gave the same other delays. The unit then takes the new delays
and unlocks until the next full window confirms them.

The quiet rule keeps the whole range usable when SKP ordered sets come back to
back. Their COMs are 4 symbol times apart, so a window opened inside such a run
pairs COMs of different ordered sets on lanes that are more than 3 symbol times
apart, and two such windows in a row would lock wrong delays. With the rule, a
run of SKP ordered sets opens one window, at its first COM. TS1 and TS2 ordered
sets are 16 symbol times long, which leaves exactly eight quiet slots between
them at 7 symbol times of skew.

Skew above 7 symbol times is not supported. A window then misses the latest
lane's COM, or the COMs of successive ordered sets leave fewer than eight quiet
slots, so no full window occurs and deskew never locks. The direction then
stays down (``aligned`` low). This case is reasoned from the rule and not run in
a testbench.

The receive testbench's back-to-back SKP case sends runs of six SKP ordered sets
with lane delays 0, 2, 4 and 6 on A and 6, 1, 7 and 2 on B. Before the quiet rule
both directions relocked on wrong delays after about 525 symbol times, with COM
on two or three lanes of a symbol time.

Timestamps
~~~~~~~~~~

The timebase is a 48-bit counter in the core domain in 4 ns units that advances
by 4 every core cycle. Bits 47..2 cross to each word domain as a 46-bit Gray code
through a two-flop synchronizer. Because the word clock is faster than the core
clock and the code changes by one bit per core cycle, every sample decodes to a
value the timebase held.

Each direction keeps a 48-bit stamp counter ``S`` in its word domain. It advances
by one per valid slot. Let ``E = T_sync + L - S``, where ``T_sync`` is the decoded
timebase and ``L`` the fixed latency compensation (``STAMP_LATENCY``, in units).
Every word cycle:

* if ``|E| > STAMP_RELOAD`` (256 units) the counter loads ``T_sync + L``;
* else if ``E > STAMP_BOUND`` (2 units) it advances by one extra unit;
* else if ``E < -STAMP_BOUND`` it advances by one unit less, never below zero.

The reload is the only way the counter decreases. It happens after a word-domain
reset and after a core reset, before any block of that direction is released.

A symbol time's stamp is the value of ``S`` at the valid slot that carried its
lane 0 symbol. Lane 0's deskew delay is therefore taken out of the stamp, so
opposite lane skews on the two directions do not separate their stamps.

Stamp accuracy between directions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Events seen on both directions within the same 4 ns must carry stamps at most
48 ns apart. Both stamp counters follow the same timebase through identical
pipelines with the same ``STAMP_LATENCY`` (17 units), so every fixed delay
cancels between directions. Only the terms that vary from sample to sample, or
that differ between the two paths, enter the budget.

.. list-table:: Stamp budget between directions
   :header-rows: 1

   * - Term
     - Units
     - ns
     - Source
   * - Timebase step
     - 4
     - 16.0
     - the timebase advances by 4 units per 16 ns core cycle
   * - Synchronizer sampling
     - 2.9
     - 11.7
     - one period of the 85.714 MHz word clock, the uncertainty of the
       two-flop synchronizer on the Gray bus
   * - Slot quantization
     - 1
     - 4.0
     - each direction places an event in its own 4 ns slot
   * - Correction bound
     - 2
     - 8.0
     - ``STAMP_BOUND``
   * - Lane deskew
     - 0
     - 0
     - the stamp is taken at lane 0 arrival, so deskew adds nothing beyond the
       slot
   * - Routed skew of the timebase Gray bus
     - 0.28
     - 1.13
     - measured by ``make crossings`` on seed 2 of full place-and-route run 5
       (commit ``9298ee7``)
   * - Front-end skew between directions
     - 0.75
     - 3.0
     - assumed
   * - Total
     - 10.96
     - 43.83
     -
   * - Limit
     - 12
     - 48.0
     -
   * - Margin
     - 1.04
     - 4.17
     -

The timebase step and the synchronizer term together describe where the
decoded timebase can stand against real time. The counter is not moved by every
sample. It advances once per valid slot and is pulled by one unit only when it
stands more than ``STAMP_BOUND`` from the compensated timebase. Because the
sampled timebase sweeps a range of 6.9 units, more than twice ``STAMP_BOUND``,
each counter is pulled from both sides and stays inside that range, widened by
the one-unit correction step. Counting the full ``STAMP_BOUND`` once is
therefore conservative.

The routed skew is the spread of the 92 paths from ``time_base.timebase_gray``
to the first synchronizer flops of both directions, taken from the early delay
of one path to the late delay of another (0.71 to 1.84 ns in that run). Every
path runs from a register to the synchronizer with no logic between them. The
crossing list of the clock and reset plan bounds this spread at 3.0 ns, and
``make crossings`` fails a routed design above it. At that bound the total is
45.7 ns, so the limit holds for any design that passes the check. nextpnr gives
the global clock networks no delay, so a difference between the insertion
delays of the two word clock networks is not in the measured figure and must be
covered by the margin.

The front-end skew is the difference between the two directions' latencies from
the link to the LVDS pins, board and cables included. It is an assumed figure,
because the front-end board is outside this design. It must be at most 3.0 ns
for the budget to hold with the margin shown. Together with the routed skew it
takes 4.13 ns of the 8.3 ns left after the four fixed terms.

The receive testbench (``tests/rx/run.sh verilator``) runs both directions with
the word clocks at +100 and -100 ppm, the links at +300 and -300 ppm, the core
clock at +50 ppm and opposite lane skews (delays 3, 4, 5 and 6 symbol times on A
against 3, 2, 1 and 0 on B). It compares every stamp with the time its lane 0
symbol went on the wire. It has no routed skew and no front-end skew, so it
covers the first five terms only (31.7 ns allowed).

.. list-table:: Receive testbench stamp figures, Verilator
   :header-rows: 1

   * - Case
     - Stamp minus wire time, A
     - Stamp minus wire time, B
     - Largest difference between directions
   * - opposite lane skews
     - 0.21 to 3.56 units
     - -0.40 to 3.43 units
     - 3.21 units (12.8 ns)
   * - clock stop of 2,500 symbol times
     - -0.06 to 3.31 units
     - -0.39 to 3.06 units
     - 3.20 units (12.8 ns)

The same run reports that the timebase leads a block's stamp by at most 31 units
when the core reads the block from the input FIFO (29 on B). The lag of a down
direction's watermark, ``LAG``, is 128 units (512 ns), so 97 units (24 core
cycles) remain for the parser and compressor pipeline. The merge-order check of
the top-level testbench must confirm that this is enough.

Gearbox and block format
~~~~~~~~~~~~~~~~~~~~~~~~

Valid deskewed symbol times are packed five at a time into blocks. A block is
one input FIFO entry of 228 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``47..0``
     - stamp of symbol time 0 (symbol time ``k`` has stamp + ``k``)
   * - ``48 + 36*k + 9*l + 8 .. 48 + 36*k + 9*l``
     - symbol time ``k`` (0 to 4), lane ``l``: K flag in the top bit, data below

Blocks begin at the first symbol time after deskew locks. At most one block is
written per word cycle, because a word holds at most three slots.

The receive path flushes when no valid slot has arrived for 4 word clocks. A
running link never leaves such a gap, because at most one slot in about 36 is
invalid. If valid slots come back without a clock stop, up to seven symbol
times around the gap can be assembled from the wrong lanes. Every pipeline stage
passes its content on. The deskew delay lines are
then fed empty slots until lane 0's line is empty, so every symbol time whose
lane 0 has arrived is delivered whole. A later lane that never arrived carries
data 00 in it. Last, the gearbox completes a partial block with logical idle
symbol times (data 00 on all four lanes, K flags clear), stamped in sequence
after the symbol time before them, and writes the block into the input FIFO.
Up to four of these padding symbol times can therefore appear in the idle run
just before a link-down record, after up to seven symbol times that lane 0
carried beyond the other lanes' last symbols when lane 0 is the earliest lane. The flush writes its last block about 18 word
clocks at most after the word that carried the last valid slot, when lane 0 has
the full deskew delay of 7 and the block needs four padding symbol times. The
receive testbench measured 15 and 16 word clocks with lane 0 delays of 3 and 0.
This is within the 32 quiet word clocks that the front end is assumed to give
before it stops the clock (see Link down and recovery).

Parser
------

The parser takes one block per core cycle and classifies each symbol time. On an
x4 link every TLP and DLLP starts on lane 0 and ends on lane 3, so every element
occupies whole symbol times.

.. list-table:: Symbol codes
   :header-rows: 1

   * - Name
     - Code
   * - COM
     - K28.5, ``BC``
   * - STP
     - K27.7, ``FB``
   * - SDP
     - K28.2, ``5C``
   * - END
     - K29.7, ``FD``
   * - EDB
     - K30.7, ``FE``
   * - SKP
     - K28.0, ``1C``
   * - IDL
     - K28.3, ``7C``
   * - FTS
     - K28.1, ``3C``
   * - PAD
     - K23.7, ``F7``
   * - EIE
     - K28.7, ``FC``

Symbol time kinds
~~~~~~~~~~~~~~~~~

Outside a packet or ordered set, a symbol time is classified by lane 0:

* STP on lane 0 starts a TLP. The TLP runs to the first symbol time after the
  STP symbol time whose lane 3 holds END or EDB.
* SDP on lane 0 starts a DLLP of exactly two symbol times if lane 3 of the next
  symbol time holds END. Otherwise the SDP symbol time is a junk symbol time and
  the next symbol time is classified on its own.
* COM on lane 0 starts an ordered set. The next symbol time decides its kind:
  SKP makes a SKP ordered set (COM followed by one to five SKP symbol times; a
  sixth SKP is a junk symbol time), IDL an EIOS (4 symbol times), FTS an FTS
  ordered set (4 symbol times), EIE an EIEOS (COM, 14 EIE and ``D10.2``, 16
  symbol times), and a data symbol or PAD a 16-symbol-time set: TS1 if symbol 6
  is ``4A``, TS2 if it is ``45``, and otherwise an unknown set of 16 symbol
  times. PAD counts here because TS1 and TS2 carry PAD link and lane numbers
  during training. A SKP ordered set is complete at the first symbol time that
  is not SKP, or after five SKP symbol times.
  Any other symbol makes an unknown ordered set of 4 symbol times.
* Data ``00`` on all four lanes is a logical idle symbol time.
* Anything else is a junk symbol time, counted as a framing error.

Ordered sets are taken from lane 0. The other lanes are not compared.

TLP rules
~~~~~~~~~

The TLP body is the bytes between the 2-byte sequence number and the 4-byte
LCRC. Body byte ``i`` sits at lane ``(3 + i) mod 4`` of symbol time
``s + (3 + i) div 4``, where ``s`` is the STP symbol time. Body word ``j`` is
``{byte 4j, byte 4j+1, byte 4j+2, byte 4j+3}`` with byte ``4j`` in bits 31..24.
Its last byte arrives in symbol time ``s + j + 1``. A TLP of ``n`` symbol times
has ``n - 2`` body words. The header is 4 words when bit 5 of body byte 0 (Fmt
bit 0) is set, else 3 words. The sequence number is bits 11..0 of lanes 1 and 2
of the STP symbol time (lane 1 in bits 11..8).

A TLP ends with the following flags:

.. list-table::
   :header-rows: 1

   * - Flag
     - Set when
   * - ``lcrc_error``
     - the LCRC check fails (END), or the inverted LCRC check fails (EDB)
   * - ``nullified``
     - it ends with EDB
   * - ``framing``
     - a K symbol appears inside it on any lane (other than its STP and the END
       or EDB on lane 3 of its last symbol time), it is cut, it is shorter than
       5 symbol times, or it is oversize
   * - ``oversize``
     - it reaches 1,031 symbol times without END or EDB (header 4 words, 1,024
       payload words, ECRC), and is then closed at that length
   * - ``truncated``
     - the record holds fewer body words than the TLP had
   * - ``cut``
     - a STP, SDP or COM on lane 0 or a flush (link-down) ends it before END
       or EDB

A STP, SDP or COM on lane 0 inside a TLP cuts it and starts the new element. A
TLP of ``n`` symbol times ended by END or EDB has ``n - 2`` body words, and a
cut TLP keeps every word received, ``n - 1``, whose last may hold LCRC bytes. An
oversize TLP has 1,029 body words. ``lcrc_error`` is evaluated for every TLP that
ends in END or EDB, short ones included.

Only one TLP end is reported per block. A TLP that starts in symbol time 1 to 4
of a block and ends in the same block is shorter than 5 symbol times, and its
symbol times are junk symbol times. A short TLP that starts in symbol time 0 or
crosses a block boundary is a TLP record with ``framing``. A cut TLP ends in the
symbol time before the one that cuts it, so a TLP cut in symbol time 0 ends in
symbol time 4 of the block before.

A DLLP with a K symbol in any of its six byte lanes (four DLLP bytes and two CRC
bytes) is recorded with its CRC error bit set. At a flush (link-down), a partial
DLLP or ordered set becomes junk symbol times of an idle run, an open SKP
ordered set is complete, and a TLP in progress is cut. A TLP cut by a flush is
always a TLP record, never junk. The parser reports a partial ordered set's
symbol times as ordered-set symbol times without a last one, and the compressor
turns them into junk.

LCRC-32 and DLLP CRC-16
~~~~~~~~~~~~~~~~~~~~~~~~

LCRC-32 covers the sequence number bytes (with their four reserved bits) and the
body. It uses polynomial ``04C11DB7``, seed ``FFFFFFFF``, each byte taken least
significant bit first (the reflected form), and the transmitted LCRC is the
complemented remainder, least significant byte first in the symbol stream. This
is the same computation as the IEEE 802.3 frame check sequence. The check is
taken as a residue over whole symbol times: the parser starts from a state that
becomes ``FFFFFFFF`` after the STP byte, runs through END or EDB, and compares
the result with the constant for a good TLP ending in END, or with the one for an
inverted LCRC ending in EDB. The DLLP CRC-16 uses polynomial ``100B``, seed
``FFFF``, the same reflected byte order and a complemented result, over the four
DLLP bytes, and is checked the same way from SDP through END. That the bit order
matches the PCIe Base Specification 1.1, sections 3.5.2.1 and 3.4.1, is assumed
and must be checked against a trace from a real link.

Records
-------

The trace is a stream of 32-bit words made of variable-length records. Every
record starts with three words:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31..28
     - type
   * - 0
     - 27
     - direction (0 for A, 1 for B), 0 in the capture start and end records
   * - 0
     - 26..16
     - length in words, including these three
   * - 0
     - 15..0
     - info, by type
   * - 1
     - 31..0
     - timestamp bits 31..0
   * - 2
     - 31..29
     - idle symbol times just before the record, 0 to 7
   * - 2
     - 28..16
     - aux, by type
   * - 2
     - 15..0
     - timestamp bits 47..32

.. list-table:: Record types
   :header-rows: 1

   * - Type
     - Name
     - Length
     - Info
     - Aux
     - Words 3 and up
   * - 1
     - TLP
     - 3 + captured words
     - bit 15 ``lcrc_error``, 14 ``nullified``, 13 ``framing``, 12 ``oversize``,
       11 ``truncated``, 10..0 true body length in words
     - bit 12 ``cut``, bits 11..0 sequence number
     - captured body words
   * - 2
     - DLLP
     - 3 + n (n is 1 to 3)
     - bit 15 CRC error, 1..0 n
     - count of DLLPs covered
     - the pattern of n DLLPs, bytes 0 to 3 with byte 0 in bits 31..24
   * - 3
     - ordered set
     - 3, or 8 for 16-symbol-time sets other than EIEOS
     - bits 3..0 kind (1 TS1, 2 TS2, 3 EIOS, 4 FTS, 5 EIEOS, 6 unknown)
     - count of ordered sets covered
     - 8-word records only: lane 0 symbols 0 to 15 in words 3 to 6 (symbol 0 in
       bits 31..24 of word 3), K flags of symbols 0 to 15 in bits 15..0 of word 7
       (symbol 0 in bit 15), bits 31..16 of word 7 zero
   * - 4
     - idle
     - 3
     - bit 15 junk seen, 14..0 SKP ordered sets in the run
     - symbol times in the run, SKP ordered sets included
     - none
   * - 8
     - gap
     - 5
     - 0
     - 0
     - word 3 dropped packets, word 4 dropped symbol times
   * - 9
     - link down
     - 3
     - bit 0 PLL unlocked, 1 word clock stopped, 2 pattern mismatch, 3 word
       domain reset, 4 front-end lock lost
     - 0
     - none
   * - 10
     - link up
     - 3
     - 0
     - 0
     - none
   * - 12
     - capture start
     - 5
     - 0
     - 0
     - word 3 payload truncation length in bytes, word 4 build identifier
   * - 13
     - capture end
     - 5
     - bit 0 trace full, bit 1 stopped by host
     - 0
     - word 3 packets dropped on A in the capture, word 4 packets dropped on B,
       each the sum of that direction's gap records and equal to its
       ``DROPPED_PACKETS`` at the end of the drain

Type 0 marks padding after the end of the trace. Reserved bits are written as
zero. A record's timestamp is the stamp of its first symbol time. The idle field
is zero in every record type other than TLP, DLLP and ordered set.

Compression rules
-----------------

A TLP is written as one record. It keeps ``min(body words, header words +
TRUNCATE / 4)`` body words, where ``TRUNCATE`` is the payload truncation length
register, a multiple of 4 from 0 to 4,096 bytes. ECRC counts as payload.

Runs collapse repeated elements into one record stamped at the run's first
symbol time:

* An idle run is consecutive idle and junk symbol times plus any SKP ordered sets
  among them.
* A DLLP run is back-to-back DLLPs (no symbol time between them). The first up to
  three DLLPs form the pattern. A further DLLP that equals the first pattern
  entry fixes the pattern length, and after that DLLP ``i`` of the run must equal
  pattern entry ``i mod n``. A DLLP that does not fit the pattern closes the run
  and starts the next one. A DLLP with a CRC error is always a run of its own.
  DLLP ``i`` of a run has the stamp of the run plus ``2*i``.
* An ordered-set run is back-to-back ordered sets of one kind and length. For
  sets recorded in 8 words, the 16 lane-0 symbols must also be equal.

A SKP ordered set closes every open run except an idle run, and is not recorded
outside an idle run or a pending idle stretch. It is counted in the direction's
SKP counter, and its symbol times belong to no record, so a gap record's symbol
count never includes them.

An idle stretch is a sequence of logical idle symbol times with no junk symbol
time and no SKP ordered set among them. A stretch of 1 to 7 symbol times that
ends at the first symbol time of a TLP, DLLP or ordered set is carried in that
record's idle field and makes no record of its own. Any other idle stretch opens
an idle run at its first symbol time, as above: a stretch that reaches 8 symbol
times, meets a junk symbol time or a SKP ordered set, or is ended by a flush.
While a stretch is pending, the direction's watermark is held at its first
symbol time. A DLLP or ordered-set run keeps the idle field of its first
element, and an idle symbol time between two DLLPs ends the DLLP run as before.
Idle symbol times that follow an idle run closed at ``RUN_LIMIT`` start a new
stretch under the same rule.

A run is closed when it covers ``RUN_LIMIT`` = 1,024 symbol times or more, and
the next element starts a new run. This bounds how long an open run holds back
the direction's watermark (4.1 us, the same as the longest TLP).

Decisions per symbol time
~~~~~~~~~~~~~~~~~~~~~~~~~

The compressor decides every symbol time of a block from its own class, the
element that ends just before it and three prefix terms, all computed side by
side. Every rule except the DLLP pattern looks back one element at most, so no
decision waits for the one before it. For symbol time 0 the element before is
the last element of the previous block, which is kept in registers with its
class, set kind and length, DLLP word and CRC flag. The prefix terms are:

* the length of the idle stretch before the element, saturating at 8,
* whether the symbol times since the last TLP, DLLP or set hold a junk symbol
  time or a SKP set that joined a stretch or idle run, which makes them an
  idle run instead of a stretch,
* the position at which the run carried into the block reaches ``RUN_LIMIT``.

The two stretch terms of an element are taken at its first symbol time, not at
the symbol time that decides it. A DLLP or set decides at its last symbol time,
and the SDP or COM before that is not idle, so a stretch that ended there
would give its idle field as 0. When the first symbol time lies in an earlier
block, the terms come from the stretch state that the block before kept. A SKP
set that leaves no record and a close at ``RUN_LIMIT`` clear the second term,
and the close clears the first as well, so the idle symbol times after either
start a new stretch. For example, a TLP, a SKP set, 3 idle symbol times and a
DLLP give the DLLP an idle field of 3, and an idle run with junk closed at
``RUN_LIMIT`` followed by 2 idle symbol times gives the next TLP an idle field
of 2.

Only a run carried into the block can reach ``RUN_LIMIT`` inside it, so the
third term names one position at most, and it is found from the run's
registered length. The decisions are:

.. list-table::
   :header-rows: 1

   * - Symbol time
     - Before it
     - Decision
   * - idle
     - idle run, limit not reached
     - joins the run
   * - idle
     - stretch of 7
     - opens an idle run at the stretch's first symbol time
   * - idle
     - anything else
     - closes the open run and extends the stretch
   * - junk
     - idle run
     - joins the run
   * - junk
     - anything else
     - closes the open run and opens an idle run at the stretch's first symbol
       time, or at itself without a stretch
   * - first of a SKP set
     - idle run or stretch
     - joins the idle run, or opens one at the stretch's first symbol time
   * - first of a SKP set
     - anything else
     - closes the open run and leaves no record
   * - first of a TLP
     - any
     - closes the open run and opens the TLP with the stretch as its idle field
   * - last of a TLP
     - any
     - closes the TLP
   * - last of a DLLP
     - DLLP run that the DLLP track continues
     - joins the run
   * - last of a DLLP
     - anything else
     - closes the open run and opens a DLLP run with the stretch as its idle
       field, closed at once if the DLLP has a CRC error
   * - last of a set
     - set run of the same kind and length, back to back, and for 8-word
       records equal content
     - joins the run
   * - last of a set
     - anything else
     - closes the open run and opens a set run with the stretch as its idle
       field
   * - at the limit position
     - carried run
     - closes the carried run at its element's last symbol time

Other symbol times of a DLLP, set or SKP set decide nothing. An idle run before
a DLLP or set therefore stays open until that element's last symbol time, so
that a partial element at a flush still joins it. The 16-symbol-time set
content is compared with the previous set a cycle early.

The state kept from block to block is the last element, the open run (kind,
start stamp, counts and length), the stretch with its first stamp, and the
DLLP track's state. Each is taken from the block's last deciding symbol time, or
kept when the block has none, so no value is walked through the block.

DLLP track
~~~~~~~~~~

Whether a DLLP joins its run depends on its place in the run, so this one
decision is sequential. It is taken on a track of its own over the DLLP ends of
a block, at most three, with a 4-bit state: the place of the last DLLP in its
run (first, second, third or later) and the fixed pattern length (unset, 1, 2
or 3). The inputs of each step are computed a cycle early:

* the DLLP equals the DLLP one, two and three back (``eq1``, ``eq2``, ``eq3``),
* it follows the DLLP before it back to back,
* both have good CRCs,
* the run has not reached ``RUN_LIMIT``.

A DLLP continues the run only when the last three inputs hold and its state
allows it:

.. list-table::
   :header-rows: 1

   * - State before
     - Continues when
     - State after
   * - first, unset
     - always
     - later, 1 if ``eq1``, else second, unset
   * - second, unset
     - always
     - later, 2 if ``eq2``, else third, unset
   * - third, unset
     - ``eq3``
     - later, 3
   * - later, ``n``
     - ``eq1``, ``eq2`` or ``eq3`` for ``n`` = 1, 2 or 3
     - later, ``n``

A DLLP that does not continue starts a run in state first, unset. A fixed run of
length ``n`` continues when the DLLP equals the one ``n`` back, so no pattern
entry is selected inside the track. Its output is one bit per DLLP end, and the
pattern words are taken afterwards from the block's DLLP words and the carried
run's registers. Distinct DLLPs back to back give one record per three DLLPs.

Merge order and watermarks
--------------------------

Records of one direction keep their order. Across directions the merged stream is
in non-decreasing timestamp order, and equal timestamps put A before B.

Each direction publishes a watermark ``M``: it will produce no further record
with a timestamp below ``M``. While the link is up, ``M`` is the stamp of the
first symbol time of the oldest open record (run or TLP), or if none is open, the
stamp of the next symbol time the compressor will see. While drops are pending
(a gap record not yet written), ``M`` is held at the first dropped record's
stamp. While the link is down, ``M`` is ``T - LAG``, where ``T`` is the timebase,
but only once the records that the flush closed and the link-down record have
been written. Drops still pending at a link-down are written as a gap record
from the reserve just ahead of the link-down record, so none are pending once
the link-down record is written, and ``M`` follows ``T - LAG`` from then until
the link is up again. In every case ``M`` is at most the stamp of the oldest
entry still in the closed-entry queue, so a record closed but not yet written is
never passed. The watermark register and the record FIFO's entry write pointer
are updated in the same cycle, so the merge never sees a watermark ahead of
records written before it.

The merge may emit a record of A with stamp ``a`` when ``a <= b``, where ``b`` is
B's head stamp or, if B's record FIFO is empty, B's watermark. It may emit a
record of B with stamp ``b`` when ``b < a`` under the same convention. In one
cycle it emits at most two records, at most one from each direction. The first
is the one that this rule lets out. The second is the head of the other
direction, when it is also in order against the first direction's next entry or,
if that has none, its watermark, when both records together carry at most 16
words in the cycle, and when the first is not a TLP with more than 8 body words.
Two records of one direction are never emitted in one cycle.

Drops and gap records
---------------------

Records are dropped whole, and only at their admission. A dropped record counts
its symbol times, its idle field included: a TLP its true body length plus 2,
or plus 1 if it was cut, a DLLP run 2 per DLLP, an ordered-set run 16 per set
for EIEOS and 8-word records and 4 otherwise, and an idle run its aux field. It adds its packets (1 per TLP,
``count`` per DLLP run, 0 otherwise) and its symbol times to the direction's
pending drop counts. When the next record is admitted, one gap record with the
exact pending counts is closed ahead of it and the counts are cleared. When the capture window ends (the next symbol time the direction's compressor
sees is stamped at or after ``T1``, or its link is down and the lagged timebase
has passed ``T1``), pending counts are written at once as a gap record, from the
reserve. The watermark cannot be the trigger, because pending drops hold it at
the first dropped stamp, below ``T1``.

A record is admitted where it is decided. A TLP is admitted at its first
symbol time, a DLLP or ordered-set run at the last symbol time of its first
element, and an idle run at the symbol time that makes it a record (its eighth
idle symbol time, its first junk symbol time or SKP set, or the flush). Every
record keeps the stamp of its first symbol time.

Admission
~~~~~~~~~

Admission is decided from occupancy registered two cycles before the block
(the value at the end of cycle ``t - 2`` for a block in cycle ``t``), so that no
decision depends on the decisions of the block before it. Three counts are kept
per direction:

.. list-table::
   :header-rows: 1

   * - Count
     - Holds
     - Capacity
     - Allowance
   * - held entries ``E``
     - entries in the entry queue, records in the closed-entry queue and one
       for each admitted record not yet closed
     - ``ENTRY_DEPTH`` = 1,024
     - ``ENTRY_ALLOWANCE`` = 16
   * - held rows ``R``
     - rows in the closed-entry queue (the head row and a row being written
       included), and one while an admitted record is open
     - ``ROW_DEPTH`` = 16
     - ``ROW_ALLOWANCE`` = 2
   * - held body words ``W``
     - words in the body queue and reserved by an admitted TLP not yet closed
     - ``BODY_DEPTH`` = 4,096
     - ``BODY_ALLOWANCE`` = 10

Each count gives one room bit, registered once for the whole block:

* entry room, ``E + ENTRY_ALLOWANCE + ENTRY_RESERVE + 2 <= ENTRY_DEPTH``, where
  ``ENTRY_RESERVE`` = 3 entries are kept for a gap, a link-down and a link-up
  record and the 2 are the record and its gap record,
* row room, ``R + ROW_ALLOWANCE + 1 <= ROW_DEPTH``, where the 1 is the row of
  the record's own block,
* body room, ``W + BODY_ALLOWANCE + B <= BODY_DEPTH``, where ``B`` = 4 +
  ``TRUNCATE``/4 (at most 1,028) is the largest number of body words a TLP can
  keep.

A record is admitted when its stamp lies in the capture window and entry room
and row room are set. A TLP also needs body room. The
content queue has as many entries as the closed-entry queue has rows, and a row
writes at most one of them, so row room covers it too. Because no admission
depends on the other records of its block, the drop counts, the pending-gap
state and the gap slots of a row follow from the room bits, the window checks
and the pending state registered before the block.

A DLLP or ordered set is admitted with the room bits of the block that holds
its last symbol time, because a flush before that point turns it into junk
symbol times. Its window check uses the stamp of its first symbol time.

The allowances cover every entry, row and word that the two blocks since the
registered value can add. A record closes either at the first symbol time of
the element after it or at its own last symbol time (a TLP end, a DLLP with a
CRC error or a run reaching ``RUN_LIMIT``). Both can fall on one symbol time
only when that element is one symbol time long, which is a TLP at symbol time 0
cut by the next symbol time (the only short TLP that makes a record inside a
block). Such a TLP leaves the symbol time after it without a close of its own
kind. When a DLLP with a CRC error also closes the run before it, that run is
placed at the DLLP's first symbol time, which closes nothing else. A block
therefore closes at most 5 records, and at most 2 gap records, one after each
of at most 2 TLPs dropped for lack of body room. Two blocks add at most 14
entries and 2 rows, and the closed-entry queue drains into the entry queue,
which always has room because ``E`` counts every entry held. One TLP is open
at a time, a new TLP cuts the one before it, and at most one body word
completes per symbol time, so two blocks write at most 10 body words beyond the
reservations already registered. The reservation of a TLP is replaced by its
captured length when it closes.

Row room is reached only by streams that close more than 2 records per cycle
for tens of cycles (junk symbol times alternating with DLLPs with CRC errors or
with distinct DLLPs, 166.7 M records/s, or the densest stream, 7 records in 10
symbol times with a one-symbol-time TLP at symbol time 0, 175 M records/s).
Such records are dropped and counted like any other.

Each record FIFO keeps ``ENTRY_RESERVE`` for one gap, one link-down and one
link-up record, and the closed-entry queue takes them at once, so none of these
is ever dropped. A link-down or link-up event is held with its stamp by the link
sequencer until it is written, and it is written only while the entry queue has
room for it. While the event waits, the direction's watermark is held at the
event's stamp. When staging is stopped for long (an SDRAM domain reset) and the
link goes down and up more than once, the reserve is used up and the later
events wait, with the link sequencer and the direction's parser held, until the
merge frees entries. Their stamps are kept, so no event is lost or reordered.

Trace space
~~~~~~~~~~~

The trace space account is kept at the packer input, in words written to the
trace. Admission stops on both directions when the account reaches the trace size
less ``FINAL_RESERVE``: everything that can already be admitted ahead of the
packer (both directions' held entries at 8 words and body queues), the merge and
packer pipeline, one gap record per direction and the capture end record.
Records already queued are then written, every later record is counted as
dropped, and the trace ends with the gap records for those drops and the capture
end record. The written length equals the account. Reaching the limit stops the
capture as a host stop would, with ``T1`` the timebase at that moment, and the
capture end record has its trace full bit set.

The held entries ``E`` count the records in the closed-entry queue, so the rows
add nothing to the reserve, and ``FINAL_RESERVE`` stays at 24,734 words.

Host view
---------

The register map, the host command protocol and the ports are in the interface
document. The capture window is set by the start and stop commands: a record is
admitted only if its stamp lies in ``[T0, T1)``, where ``T0`` is the timebase at
start and ``T1`` at stop. A record is admitted by its stamp alone, so a record
stamped before ``T1`` is written whole even if it runs past ``T1``, and a run or
TLP that started before ``T0`` is not written. Link records obey the window too. The capture start record carries ``T0`` and the capture
end record ``T1``.

Rates and sizes
---------------

Every rate limit is given in records per second as well as bytes per second,
because the merge is bounded by records and the packer and SDRAM by bytes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Link, per direction
     - 250.075 M symbol times/s at most
     - 250 M symbol times/s plus 300 ppm
   * - LVDS slot capacity
     - 257.1 M slots/s
     - 3 slots x 85.714 MHz, 2.8% above the fastest link
   * - Core capacity
     - 312.5 M symbol times/s
     - 5 symbol times x 62.5 MHz, so the input FIFO is read at most 80% of
       cycles
   * - Merge
     - 125 M records/s, from one direction 62.5 M/s
     - 2 records per core cycle, at most 1 from one direction
   * - Row queue drain
     - 125 M records/s per direction
     - 2 records per core cycle, but 1 when the head row and the row after
       it hold one record each
   * - Packer into staging
     - 16 words per cycle, 4.0 GB/s
     - 16 x 4 bytes x 62.5 MHz
   * - Back-to-back minimum TLPs, both directions
     - 100 M records/s, 2.4 GB/s
     - 50 M TLPs/s per direction (5 symbol times each), 6-word records
   * - Minimum TLPs on A, an Ack after each on B
     - 100 M records/s, 2.0 GB/s
     - 50 M/s per direction, 6-word TLP and 4-word DLLP records, the 3 idle
       symbol times in the Ack's idle field
   * - Minimum TLP with an Ack right behind it, one direction
     - 71.4 M records/s, 1.43 GB/s
     - a 6-word TLP and a 4-word DLLP record per 7 symbol times, above the
       merge's 62.5 M/s from one direction
   * - Minimum TLP with an Ack right behind it, both directions
     - 142.9 M records/s, 2.86 GB/s
     - 71.4 M/s per direction, above the merge's 125 M/s
   * - Distinct DLLPs back to back, one direction
     - 41.7 M records/s, 1.0 GB/s
     - 3 DLLPs (6 symbol times) per 6-word record
   * - DLLP alternating with one idle symbol time, one direction
     - 83.3 M records/s, 1.33 GB/s
     - one 4-word record per 3 symbol times
   * - Junk symbol time alternating with a DLLP with a CRC error, one
       direction
     - 166.7 M records/s, 2.33 GB/s
     - a 3-word idle and a 4-word DLLP record per 3 symbol times, above the
       row queue's drain
   * - SDRAM peak
     - 1.0 GB/s
     - 2 channels x 4 bytes x 125 MHz
   * - SDRAM sustained write
     - 970 MB/s
     - 97% write efficiency, derived below
   * - Trace memory
     - 128 MB (33,554,432 words)
     - 0.192 s at 700 MB/s, 0.138 s at the measured 970 MB/s
   * - ``FINAL_RESERVE``
     - 24,734 words
     - both directions' held entries and body queues (2 x (8 x 1,024 + 4,096)
       words), 8 rows of 16 words in the merge and packer, two gap records, the
       end record and 15 words of padding
   * - Logic cells after packing
     - at most 66,912 TRELLIS_COMB (80% of 83,640)
     - the share at which the full device still routes and closes at 62.5 MHz,
       checked by ``make pack``

Input FIFO
~~~~~~~~~~

Each input FIFO holds 512 blocks of 228 bits in 7 block RAMs (7 x 36 = 252
bits), 2,560 symbol times or 10.2 us of link. The core reads a block per cycle
while the link is up, so the FIFO stays near empty in normal operation. Its
depth covers the time that the parser is held while a link-up record is written
and the drain after a link loss.

Record FIFOs
~~~~~~~~~~~~

Every record is one entry of 8 words (256 bits, word 0 in bits 31..0). A record
other than a TLP is whole in its entry, with the words past its length written
as zero. A TLP entry holds words 0 to 2, its length field giving the captured
length, and words 3 to 7 are zero. The TLP's captured body words go to the
direction's body queue in order, and each is written before or in the cycle that
its entry is written to the entry queue.

.. list-table::
   :header-rows: 1

   * - Queue
     - Size
     - Writes per cycle
     - Reads per cycle
   * - closed-entry queue (row queue), in the compressor
     - ``ROW_DEPTH`` = 16 rows of fixed slots
     - one row per block that closes a record, link record or window-end gap
     - the 2 oldest valid slots, or 1 when the head row and the row after it
       hold one record each, expanded into entries for the entry queue
   * - content queue, in the compressor
     - ``CONTENT_DEPTH`` = 16 entries
     - one beside a row that needs it
     - with its row
   * - entry queue
     - 1,024 entries of 256 bits, two banks of 512 (16 block RAMs)
     - 2 entries
     - 2 entries to the merge
   * - body queue
     - 4,096 words, 8 banks of 512 x 32 bits (8 block RAMs)
     - 5 words, compacted
     - 8 consecutive words to the packer

Each block that closes a record writes one row of the closed-entry queue, and
every slot of the row has a fixed place, so no record is moved to make the row.
A slot holds only the narrow fields that a record closing there can need. The
row holds the block's stamp and its five DLLP words once.

.. list-table:: Slots of a row, in stream order
   :header-rows: 1

   * - Slot
     - Record
     - Fields
   * - carried
     - the run carried into the block, or a TLP carried into it
     - kind and pattern length, the rest in the content queue
   * - gap at ``p``
     - gap record ahead of the record admitted at position ``p`` (two slots)
     - position and stamp, the counts in the content queue
   * - position ``p``, 0 to 4
     - run opened at symbol time ``p`` and closed in the block, or the TLP
       that starts at ``p``
     - kind, pattern length, first symbol time, count, junk and SKP set
       count, idle field, 8-word set flag
   * - TLP
     - fields of the block's TLP close, or a link record
     - position (carried or 0 to 4), length, flags, true length, sequence
       number and cut bit, idle field, stamp

A block holds one TLP close at most, because the parser passes a block on only
when the first symbol time of the next block is known, so a TLP cut at symbol
time 0 of a block closes in the block that holds its last symbol time. Records
follow the order of the table, positions in increasing order with a gap ahead of
the record at its position. A row therefore holds at most 5 records and 2 gap
records in its 9 slots, so the 16 rows and the head row hold at most 119
records. Admission keeps them far below that, because ``E`` counts every record
in the queue.

The content queue takes what only some rows need: the carried run's stamp,
idle field, counts and its DLLP pattern or set content, the content of the one
16-symbol-time set that can end in the block, and the counts of the gap records.
A row that needs none of them writes no content entry.

The head row and its content entry are held in registers, and the next row and
content entry are read from distributed RAM. The read side can therefore take
the two oldest valid slots in one cycle even when they lie in two rows, and it
expands only those two into 8-word entries. A row is freed when its last valid
slot is read. The second record is taken from the row after the head only when
that row holds two or more, so that the head row never stands empty for a
cycle. The queue therefore takes 2 records in every cycle except these:

* 1 record when the head row and the row after it hold one record each,
* none in the cycle that loads the first row after an empty queue into the
  head.

Rows of three and one record in turn still drain at 1.97 records a cycle
(run record Row queue out of context, section Drain rate). A cycle without a
block lets the queue catch up (at least one cycle in five at the fastest link).

The watermark published with a row is the earliest first symbol time of
anything not yet closed after the row's block: the open run, a TLP in progress,
a pending idle stretch, and an element whose first symbol time has arrived but
whose last has not, in whichever later block its last symbol time lies. A DLLP
with its SDP at symbol time 4 ends in the next block, and a TS1 that starts at
symbol time 1 ends three blocks later, so the watermark stays at or below the
TS1's first symbol time until then. While
drops are pending it is held at the first dropped record's stamp, and it never
passes the oldest record still in the closed-entry queue.

The record FIFOs must hold one direction's records for as long as the other
direction holds its watermark. The longest hold is a TLP of 1,031 symbol times
(4.12 us), and an open run is closed at ``RUN_LIMIT`` (1,024 symbol times),
which is shorter. The densest stream in entries closes 7 records every 10
symbol times (a one-symbol-time TLP at symbol time 0 among junk symbol times and
DLLPs with CRC errors), which is 722 entries over 1,031 symbol times, within the
1,003 entries left by the allowance, the reserve and a record with its gap. The
densest stream in body words is one of TLPs, with fewer body words than symbol
times, so at most 1,031 words, and the largest TLP keeps 1,028 words.

Staging
~~~~~~~

Staging has 3,072 rows of 16 words (192 KB). One row is kept empty to tell a
full ring from an empty one, so 3,071 rows (196,544 bytes) can be filled. At
back-to-back minimum TLPs on both directions the packer fills staging at 2.4 GB/s
while the SDRAM drains it at 0.97 GB/s, a net 1.4 GB/s. The burst that staging
and the record FIFOs absorb before the first gap is derived in Bursts before the
first gap below.

SDRAM write efficiency
~~~~~~~~~~~~~~~~~~~~~~

Each channel writes single words (burst length 1) in page order, 512 words per
page. The controller opens the next page in the next bank while the current page
is still being written (from column 480), so a page change costs no cycle by
itself. A refresh is issued at a page boundary once 420 cycles have passed since
the last one, which in a steady write stream is every page boundary. Such a
boundary costs 16 cycles: precharge 2 cycles after the last write, refresh 3
cycles later, activate 9 cycles after the refresh and the first write 3 cycles
after that. The efficiency is 512 / (512 + 16) = 97.0%, so the two channels
drain 970 MB/s, 39% above the 700 MB/s required.

The SDRAM needs 8,192 refreshes in 64 ms (assumed data-sheet figure), one every
7.8 us or 976 cycles. A refresh at every page boundary comes every 4.2 us, and
the controller forces one after 930 cycles (7.4 us) in any case.

The memory subsystem testbench (``tests/mem/run.sh``, reduced staging of 64
rows, on commit ``cfa915c``) measured 32,768 words in 34,027 cycles on channel
0, an efficiency of 0.9630, in its long write case. The measurement is below
the 97.0% derived above, which leaves out the four NOPs that the controller
puts after every command other than WRITE.

Bursts before the first gap
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stream that the SDRAM cannot take fills staging first and then the entry
queue of each direction that offers it, and its first record is dropped when a
direction's held entries reach the admission limit. The limit is 1,003 entries,
the 1,024 of ``ENTRY_DEPTH`` less ``ENTRY_ALLOWANCE``, ``ENTRY_RESERVE`` and the
2 of a record and its gap record. A stream that closes more records than the
row queue drains is dropped at its row limit instead, without staging filling.
The derivations take 250 M symbol times/s per direction, 196,544 bytes of
staging and a drain of 950 MB/s, the flow model's figure, below the
measured 970 MB/s. They leave out the SKP sets, which the flow model includes.
Times are counted from the first block of the stream.

.. list-table:: Record rates of the burst cases
   :header-rows: 1

   * - Case
     - Records/s, A
     - MB/s, A
     - Records/s, B
     - MB/s, B
   * - Back-to-back minimum TLPs, both directions
     - 50.0 M
     - 1,200
     - 50.0 M
     - 1,200
   * - Minimum TLPs on A, an Ack after each on B
     - 50.0 M
     - 1,200
     - 50.0 M
     - 800
   * - A minimum TLP with an Ack right behind it on A
     - 71.4 M
     - 1,429
     - 0.24 M
     - 2.9
   * - A minimum TLP with an Ack right behind it, both directions
     - 71.4 M
     - 1,429
     - 71.4 M
     - 1,429
   * - Distinct DLLPs back to back on A
     - 41.7 M
     - 1,000
     - 0.24 M
     - 2.9
   * - A DLLP alternating with one idle symbol time on A
     - 83.3 M
     - 1,333
     - 0.24 M
     - 2.9
   * - Junk symbol time alternating with a DLLP with a CRC error on A
     - 166.7 M
     - 2,333
     - 0.24 M
     - 2.9
   * - A distinct DLLP alternating with one junk symbol time on A
     - 166.7 M
     - 2,333
     - 0.24 M
     - 2.9

A back-to-back minimum TLP is a 3DW read without data, 5 symbol times and a
6-word record. On the Ack direction every 5 symbol times hold 3 idle symbol
times and an Ack, one 4-word DLLP record with an idle field of 3. With the Ack
right behind each TLP, every 7 symbol times close a 6-word TLP record and a
4-word DLLP record with an idle field of 0, and no two Acks are back to back, so
each is a record of its own. Distinct DLLPs never repeat one of the three
before them, so a DLLP run never fixes its pattern
and closes after three DLLPs with a 6-word record. Note that this is a third of
the 125 M/s that a record per DLLP would give. A back-to-back stream of good
DLLPs makes at most one record per two DLLPs (62.5 M/s, from pairs of equal
DLLPs), and only DLLPs with CRC errors among them bring it to a record per
DLLP. In the alternating case
the idle symbol time closes each run and goes into the next DLLP's idle field,
so every DLLP is its own 4-word record. With one junk symbol time in place of
the idle one, the junk symbol time becomes a 3-word idle record of its own, so
every 3 symbol times close two records, as with DLLPs with CRC errors. A quiet
direction sends logical idle, one 3-word idle record per ``RUN_LIMIT``.

.. list-table:: Burst absorbed before the first gap
   :header-rows: 1

   * - Case
     - Merge per direction
     - Derived first gap
     - Derived records ahead
     - Flow model first gap
     - Flow model records ahead
   * - Back-to-back minimum TLPs, both directions
     - 1 or 2
     - 168.8 us
     - 16,875
     - 170.00 us
     - 16,952
   * - Minimum TLPs on A, an Ack after each on B
     - 1 or 2
     - 225.4 us
     - 22,539
     - 227.29 us
     - 22,662
   * - A minimum TLP with an Ack right behind it on A
     - 1
     - 83.7 us
     - 5,996
     - 85.82 us
     - 6,133
   * - A minimum TLP with an Ack right behind it, both directions
     - 1
     - 112.3 us
     - 16,049
     - not run
     - not run
   * - Distinct DLLPs back to back on A
     - 1 or 2
     - 4,091 us
     - 171,445
     - 4,283.93 us (1), 4,284.12 us (2)
     - 179,288 (1), 179,296 (2)
   * - A DLLP alternating with one idle symbol time on A
     - 1
     - 35.9 us
     - 2,988
     - 36.00 us
     - 3,007
   * - A DLLP alternating with one idle symbol time on A
     - 2
     - 536.2 us
     - 44,687
     - 544.44 us
     - 45,470
   * - Junk symbol time alternating with a DLLP with a CRC error on A
     - 1 or 2
     - 0.78 to 0.98 us
     - 130 to 162
     - 1.00 us
     - 168
   * - A distinct DLLP alternating with one junk symbol time on A
     - 1 or 2
     - 0.76 to 0.95 us
     - 128 to 157
     - not run
     - not run

The derivations are as follows.

* Minimum TLPs on both directions pass the merge at either setting, so staging
  fills at 2.4 - 0.95 = 1.45 GB/s and is full after 135.5 us. The drain then
  takes 39.6 M records/s, shared equally because the merge keeps stamp order,
  so each entry queue fills at 50 - 19.8 = 30.2 M/s and reaches 1,003 entries
  33.2 us later.
* With an Ack after each TLP, staging fills at 2.0 - 0.95 = 1.05 GB/s in
  187.2 us. The drain then takes 47.5 M records/s of 20 bytes on average, and
  each queue fills at 50 - 23.75 = 26.25 M/s for another 38.2 us. Without the
  idle field the Ack direction would offer 100 M records/s, above the merge's
  62.5 M/s at a setting of 1.
* A minimum TLP with an Ack right behind it on A offers 71.4 M records/s, of
  which the merge passes 62.5 M/s of 20 bytes on average. Staging fills at
  1,250 - 950 = 300 MB/s and would be full only after about 660 us. Nothing of
  A merges during B's first idle run, so A's entry queue holds 293 entries after
  4.1 us. It then fills at 71.4 - 62.5 = 8.9 M/s and reaches 1,003 entries
  79.6 us later, 83.7 us in all, with staging about 12% full (23,900 bytes).
  B's later idle runs hold back A's newest records in the same way, but the
  merge always has older ones to take, because A's queue never empties.
* With the same stream on both directions neither direction opens an idle run,
  so each entry queue fills at 8.9 M/s from the start and reaches 1,003 entries
  after 112.3 us. The merge passes 125 M records/s of 20 bytes, so staging
  fills at 2,500 - 950 = 1,550 MB/s and is 89% full (174,100 bytes) at the
  first gap. It would be full at 126.8 us.
* Distinct DLLPs pass the merge, and staging fills at 1,000 + 2.9 - 950 =
  52.9 MB/s in 3,713 us. The quiet direction's open idle run holds its bound for
  up to 1,024 symbol times (4.1 us), in which A adds 171 entries that cannot be
  merged yet, so 832 entries are left for backlog. The drain then takes
  39.5 M records/s of A, the queue fills at 2.2 M/s, and it is full 377 us
  later. Because staging fills at only 5% of the drain rate, the SKP sets,
  which lower A's rate by about 0.2%, move the flow model's figure by about
  190 us.
* A DLLP alternating with one idle symbol time, merged at 1 per direction,
  passes at most 62.5 M/s of A's 83.3 M/s, and staging (1.0 GB/s in) does not
  fill. Nothing of A merges during B's first idle run, so the queue holds 341
  entries after 4.1 us and 1,003 after another 31.8 us at 20.8 M/s, 35.9 us in
  all. At 2 per direction all of A passes, staging fills at 386 MB/s in
  508.8 us, the drain then takes 59.2 M records/s, and the 662 entries left
  beside the 341 that wait behind B's open idle run fill at 24.1 M/s in
  27.4 us.
* Junk alternating with DLLPs with CRC errors, or with distinct DLLPs, closes
  166.7 M records/s, 3.3 records per block on average, and each block writes
  one row. With a CRC error the DLLP's last symbol time closes both the junk
  run and the DLLP, so a block closes 2 or 4 records, 4, 4 and 2 in turn as the
  stream moves by 2 symbol times against each block. A distinct DLLP is closed
  by the junk symbol time after it and the junk by the next DLLP's last symbol
  time, so a block closes 3, 3 and 4 records in turn. Blocks arrive in 4
  cycles of 5, so rows arrive at 0.8 per cycle, while the row queue's 2
  records a cycle free 0.6 rows. Once the drain runs, the held rows ``R``
  therefore rise by one row every 5 cycles. Row room is lost when ``R``
  reaches 14 (the row being written, the open record and 12 rows in the
  queue), and from then on the registered value (see Admission) refuses the
  block. ``R`` does not rise evenly, though. The rows' record counts, the
  cycles without a block and the open record make it swing by a row or two
  within every 15 cycles, so the cycle in which it first reaches 14 moves by
  several cycles, and the first refused block by several blocks of about 3.3
  records each.
  The bounds therefore come from following ``R`` cycle by cycle as the RTL
  counts it, for every offset of the stream against the blocks and every
  arrival pattern in which a block reaches the core up to one word clock
  period after a fixed delay from its last symbol time, at the next core clock
  edge and never in the cycle of the block before it (``python3
  scripts/row_burst_bound.py``). With the training sequence of the top-level
  cases ahead of the stream, junk with CRC-error DLLPs writes 130 to 162
  records from the first DLLP record up to the first gap record, whose stamps
  lie 195 to 243 symbol times apart, and distinct DLLPs with junk write 128 to
  157 records over 192 to 236 symbol times. A correction step of the stamp
  counter between the two stamps (see Timestamps) moves the time by one unit,
  as it did in 10 of 200 top-level runs (``runs/rates.md``), so the first gap
  comes 0.78 to 0.98 us after the first DLLP record with CRC-error DLLPs and
  0.76 to 0.95 us with distinct DLLPs. A
  block up to a whole core cycle late gives the same bounds. Staging is still
  empty at the first gap, so the merge setting does not change them.

Five of these streams are limits of the design. The merge takes at most one
record per direction per cycle, because two from one direction did not fit the
merge's timing, which gives 62.5 M records/s from one direction and 125 M/s in
all. A DLLP alternating with one idle symbol time (83.3 M/s) and a minimum TLP
with an Ack right behind it on one direction (71.4 M/s) or on both (142.9 M/s)
exceed it. Junk alternating with DLLPs with CRC errors or with distinct DLLPs
(166.7 M/s) exceeds the row queue's drain of 125 M/s as well. Each of them is
written whole up to its first gap, and every record above the limit is dropped
and counted exactly in a gap record.

The flow model figures come from ``bash model/run_stats.sh`` (seed 1,
1,000,000 symbol times per direction), except for distinct DLLPs, whose first
gap lies beyond that run. Their figures come from ``stats --mix dllp_distinct
--merge-per-direction 1 --merge-per-direction 2 --symbol-times 3000000`` with
the same seed. The figures of a minimum TLP with an Ack right behind it on A
come from ``stats --mix tlp_ack_one --merge-per-direction 1 --symbol-times
1000000`` with the same seed, because ``run_stats.sh`` does not run that mix.
The generator has no mix of that stream on both directions, so it was not run.
The top-level case ``tlp_ack_one`` (``tests/top/run.sh tlp_ack_one`` at commit
``eaab075``) gives its first gap 85.03 us after the first TLP. The flow model
counts the row queue in rows of one block each, as the RTL does. The generator
has no mix of distinct DLLPs alternating with junk, so that case was not run
at top level. The flow model is not the RTL, and the top-level testbench must
confirm these bursts. It takes 2
records a cycle from the row queue whatever the rows hold and leaves out the
pipeline latencies, and for junk with CRC-error DLLPs its first gap comes 6
records beyond the derived range. The compressor case ``dllp_distinct_junk``
(``bash tests/compressor/run.sh --only dllp_distinct_junk``, RTL of commit
``ead6e77``) gives the first gap after 143 records on the RTL, within the
derived range.

Block RAMs
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - User
     - Block RAMs
     - Derivation
   * - Input FIFOs
     - 14
     - 2 x 7, 512 x 228 bits
   * - Record FIFO entry queues
     - 32
     - 2 x 2 banks of 512 x 256 bits, 8 block RAMs each; with the body queues,
       the 48 DP16KD of run 4 in the run record "Merge path out of context at
       83 MHz"
   * - Record FIFO body queues
     - 16
     - 2 x 8 banks of 512 x 32 bits, one block RAM each
   * - Staging
     - 96
     - 16 banks of 3,072 x 32 bits, 6 block RAMs each
   * - Readback FIFO
     - 1
     - 512 x 32 bits
   * - Total
     - 159 of 208
     - 76%

The error logs and the compressor queues are in distributed RAM and registers.
The total is 15 above the 144 that the requirements estimate. The record FIFOs
take 48 block RAMs where the estimate gives the merge and packer 16, and the
parser, compressor, SDRAM controllers and control logic use none of the 32
estimated for them.

Compression and gap statistics
------------------------------

The tables below were made by the model's statistics tool with ``make model``
and then ``bash model/run_stats.sh``. Each mix was generated with seed 1 for
1,000,000 symbol times per direction (4.0 ms at 250 M symbol times/s) and
modelled with a payload truncation length of 256 bytes. The compression ratio
is the symbol bytes of both directions (4 bytes per symbol time) over the
record bytes. Rates are taken at line rate over the generated time.

.. list-table:: Compression, seed 1, 1,000,000 symbol times per direction
   :header-rows: 1

   * - Mix
     - Records
     - Record bytes
     - Compression ratio
     - Records/s (M), A
     - Records/s (M), B
     - MB/s, A
     - MB/s, B
   * - ``b2b_min_tlp``
     - 398,833
     - 9,571,968
     - 0.8
     - 49.85
     - 49.85
     - 1,196.5
     - 1,196.5
   * - ``typical``
     - 57,640
     - 4,017,560
     - 2.0
     - 7.96
     - 6.45
     - 555.5
     - 448.8
   * - ``dllp_flood``
     - 106,548
     - 2,364,476
     - 3.4
     - 13.26
     - 13.37
     - 294.1
     - 296.9
   * - ``idle``
     - 1,954
     - 23,448
     - 341.2
     - 0.24
     - 0.24
     - 2.9
     - 2.9
   * - ``mw256_65``
     - 36,412
     - 2,996,912
     - 2.7
     - 4.71
     - 4.39
     - 687.7
     - 61.5
   * - ``dllp_distinct``
     - 167,405
     - 4,002,988
     - 2.0
     - 41.61
     - 0.24
     - 997.8
     - 2.9
   * - ``dllp_alt_idle``
     - 334,067
     - 5,338,228
     - 1.5
     - 83.27
     - 0.24
     - 1,331.6
     - 2.9
   * - ``tlp_ack``
     - 398,834
     - 7,976,664
     - 1.0
     - 49.85
     - 49.85
     - 1,196.5
     - 797.7
   * - ``junk_dllp``
     - 665,688
     - 9,317,676
     - 0.9
     - 166.18
     - 0.24
     - 2,326.5
     - 2.9

The gap figures come from the model's flow model of the record path, not from
the RTL. The Reference Model document, section Statistics, lists what it
follows and what it leaves out. It uses the admission counts, allowances and
queues of this specification, a merge of 2 records per cycle with at most 1 or
2 from one direction (both settings were run), the packer's slot rules, staging
of 3,071 rows and a drain of 950 MB/s. The first gap is the first dropped
record's stamp counted from the first block, and the records ahead of it are
those of both directions with an earlier stamp.

.. list-table:: Gaps, seed 1, 1,000,000 symbol times per direction
   :header-rows: 1

   * - Mix
     - Merge per direction
     - First gap (us)
     - Records ahead of first gap
     - Dropped packets
     - Dropped symbol times
     - Records dropped (%)
     - Gap records
   * - ``b2b_min_tlp``
     - 1
     - 170.00
     - 16,952
     - 278,053
     - 1,390,273
     - 69.72
     - 57,195
   * - ``b2b_min_tlp``
     - 2
     - 170.00
     - 16,952
     - 274,879
     - 1,374,412
     - 68.92
     - 53,400
   * - ``typical``
     - 1
     - none
     - all
     - 0
     - 0
     - 0.00
     - 0
   * - ``typical``
     - 2
     - none
     - all
     - 0
     - 0
     - 0.00
     - 0
   * - ``dllp_flood``
     - 1
     - none
     - all
     - 0
     - 0
     - 0.00
     - 0
   * - ``dllp_flood``
     - 2
     - none
     - all
     - 0
     - 0
     - 0.00
     - 0
   * - ``idle``
     - 1
     - none
     - all
     - 0
     - 0
     - 0.00
     - 0
   * - ``idle``
     - 2
     - none
     - all
     - 0
     - 0
     - 0.00
     - 0
   * - ``mw256_65``
     - 1
     - none
     - all
     - 0
     - 0
     - 0.00
     - 0
   * - ``mw256_65``
     - 2
     - none
     - all
     - 0
     - 0
     - 0.00
     - 0
   * - ``dllp_distinct``
     - 1
     - none
     - all
     - 0
     - 0
     - 0.00
     - 0
   * - ``dllp_distinct``
     - 2
     - none
     - all
     - 0
     - 0
     - 0.00
     - 0
   * - ``dllp_alt_idle``
     - 1
     - 36.00
     - 3,007
     - 143,128
     - 430,752
     - 42.94
     - 48,301
   * - ``dllp_alt_idle``
     - 2
     - 544.44
     - 45,470
     - 131,583
     - 395,897
     - 39.47
     - 39,039
   * - ``tlp_ack``
     - 1
     - 227.29
     - 22,662
     - 260,911
     - 1,304,561
     - 65.42
     - 64,050
   * - ``tlp_ack``
     - 2
     - 227.29
     - 22,662
     - 256,098
     - 1,280,502
     - 64.21
     - 59,414
   * - ``junk_dllp``
     - 1
     - 0.40
     - 68
     - 231,515
     - 679,301
     - 67.27
     - 33,823
   * - ``junk_dllp``
     - 2
     - 0.40
     - 68
     - 217,403
     - 648,131
     - 64.70
     - 36,444

Note that the ``typical`` mix offers 1,004 MB/s, slightly more than the flow
model drains, so staging was full by the end of the run, but no record was
dropped within it. The ``dllp_distinct`` mix offers 1,001 MB/s, and its first
gap comes after the 4.0 ms of the run (see Bursts before the first gap). The
``mw256_65`` mix, 256-byte writes at 65% load on one direction, stays below the
drain and loses nothing. Where drops start, more records are dropped than the
excess rate alone accounts for, because each gap record takes an entry and a
merge slot.

Link down and recovery
----------------------

Each direction has its own link sequencer in the core domain, which keeps
running while the word clock is stopped. A link is up once its PLL is locked,
words and lanes are aligned, the front end reports lock and the link-up record
has been written. Blocks are read from the input FIFO only while the link is up.

The front end keeps the forwarded clock running, with every slot invalid, for
at least 32 word clocks after its last valid slot before it stops the clock.
This is assumed, because the front-end board is outside this design. It lets
the receive path flush its pipeline (see Gearbox and block format), so every
symbol time that the link sent before the stop reaches the input FIFO.

The sequencer declares the link down when any of these holds: the PLL is
unlocked, the forwarded clock has not toggled at its pad for 16 core cycles or
the word clock for 255 core cycles, no window with COM on all four lanes has
been seen for 16,384 words (``pattern_mismatch``, see Word alignment), or the
front end reports loss of lock. The causes go into the link-down record, and
every cause seen before the drain ends is added to the first. The sequencer
then lets the parser empty the input FIFO for at most 1,024 core cycles,
flushes the parser, holds the word domain and the input FIFO in reset and asks
for the link-down record. It takes the FIFO as empty only after 48 core cycles
(768 ns), which covers the receive path's flush if the loss is seen while the
word clock still runs. The pad check below sees a clock stop 0.23 to 0.34 us
after the stop, so its cause joins a front-end lock loss seen first. From then
on the direction's watermark is ``T - LAG``. The other direction and the
timebase are not touched.

Note that the drain must stay short. A stop of 400 symbol times (1.6 us)
returns the clock before a drain of 2 us would end, and the blocks that the
word domain writes after the return would be read as traffic.

The front end is also assumed to keep the clock stopped for at least 1.1 us,
the pad check's 0.34 us plus the 768 ns after which the sequencer takes the
input FIFO as empty and holds the word domain. After a shorter stop the word
domain still runs when the clock returns, and the symbol times that the link
sends from then on reach the parser ahead of the flush. Words that are not yet
aligned become junk idle runs ahead of the link-down record, whose stamp then
follows them, and each of their symbol times counts as a framing error.

The sequencer stamps the event on the lagged timebase when it sees the loss,
which can lie below the last records of the direction. The link-down record is
therefore stamped at the latest of:

* the event's stamp,
* the stamp of the last record that the direction closed, whether it was
  written, dropped or outside the capture window,
* the direction's published watermark.

Dropped records count, because the gap record written ahead of the link-down
carries the first dropped stamp, and a link-down below it would break the
direction's timestamp order in the merge. In the top-level case
``flaps_sdram`` (``tests/top/run.sh flaps_sdram`` at commit 1299d43) the records
dropped on A just before the first flush (an EIOS at ``ef43`` and an idle run
at ``ef47``) put the link-down record at ``ef47``, and the event was stamped
``ef28``.

The watermark is at most the stamp of a record that the flush closes, so it
decides the stamp only when the flush closes no record, that is when no record,
stretch or partial element is open after the last block. The reference model leaves the watermark
out, and such a case would show as a link-down stamp difference in the trace
comparison. The link-up record is stamped no earlier than its event and the
link-down record.

Note that a stopped forwarded clock is not seen by the PLL. The LatticeECP2,
ECP2M, ECP3 and SC PLLs register LOCK on their input clock, so LOCK keeps its
last value, which can be high, while the input is stopped (Lattice knowledge
base, "PLL: If the PLL loses lock after the LOCK signal has gone high (active),
will the LOCK signal go low to indicate that the PLL has lost lock?"). This
design assumes the same of the ECP5 PLL. Its VCO is taken to keep running
without a reference, drifting in frequency, so the word clock slows down but
does not stop. The stop is therefore detected ahead of the PLL. The clock pad
also clocks a 4-bit counter in the fabric, whose top bit changes every 8
forwarded clocks (93 ns) and reaches the core through a two-flop synchronizer.
The sequencer sets the word clock stopped cause when that bit has not changed
for 16 core cycles (256 ns), which is more than two and a half times its
interval. The counter has no reset and starts from its configured value of
zero.

In the device, the input buffer of the PLL's dedicated clock pin drives the
PLL reference input and a fabric routing wire at the same time. The Trellis
database of the LFE5U-85F holds both as fixed connections of the pad (``W2`` and
``W25``, PIO C of the left and right PIC at row 92), and nextpnr-ecp5 places
and routes both loads (run record "Forwarded clock tap probe").

If the front end drives its data pairs low while its clock is stopped, the
receive path keeps sampling them on the free-running word clock, reads the
status bit as 0 and sees a loss of front-end lock within a few words as well. A
clock stop then sets the word clock stopped and front-end lock lost causes
together. It does not set the PLL unlocked cause, because LOCK keeps its value
while the input is stopped. The PLL drops LOCK when the clock returns, and the
sequencer waits for the new lock as described below.

When the PLL is locked and the forwarded clock toggles at its pad, the
sequencer waits 16 core cycles and releases the word domain. The pad check
keeps a LOCK that is stale from before a stop from releasing the word domain
while the clock is still stopped. The receive unit stops the edge clock,
releases the divider and starts the edge clock again, with 8 core cycles
between the steps, before it releases the input FIFO and the word domain. Word
alignment and lane deskew follow in the word domain. Once both are locked and
the front end reports lock, the link-up record is stamped and written, and
blocks flow again.

.. list-table:: Recovery budget from the return of the word clock
   :header-rows: 1

   * - Step
     - Worst case
     - Derivation
   * - Loss detection, if the loss is still being handled
     - 4.1 us
     - 255 quiet core cycles, synchronizer and register
   * - Drain of the input FIFO
     - 16.4 us
     - 1,024 core cycles
   * - PLL lock
     - 15 ms
     - assumed data-sheet maximum
   * - Lock synchronizer and settle time
     - 0.3 us
     - 2 + 16 core cycles
   * - Edge clock and divider start
     - 0.4 us
     - 25 core cycles
   * - Input FIFO and word domain release
     - 0.1 us
     - 3 core cycles and 2 word cycles
   * - Word alignment
     - 169 us
     - 7 trials of 2,064 words at 85.714 MHz
   * - Lane deskew lock
     - 12.3 us
     - two agreeing COM windows, at most two SKP intervals of 1,538 symbol
       times on a link that sends no training sets
   * - Link-down and link-up records
     - 1 us
     - allowance, written from the reserve
   * - Total
     - 15.20 ms
     -
   * - Limit
     - 20 ms
     - margin 4.80 ms

The PLL lock time is taken from the LFE5U-85F family data sheet, sysCLOCK PLL
timing, as an assumed figure, and is not measured. The budget also assumes that
the front end forwards its clock only once it holds symbol lock again, so that
its own recovery lies before the clock's return. The record allowance is not
derived from the RTL and must be confirmed by the top-level link-down test.

After the return the word divider can come up on any bit position, so word
alignment is the largest step after the PLL. With the behavioural PLL model of
the receive testbench, link-up followed 1.54 and 1.58 us after the clock
returned when the divider came up on the right position. It followed 50.4 us
after one bit slip and 98.5 us after two, about 48 us per failed trial.

Domain resets
-------------

Every clock domain has its own reset, asserted asynchronously and released on
its own clock. The clock and reset plan gives the synchronizers and the release
order. No port accepts a transfer while the logic behind it is in reset. Every
asynchronous FIFO and every handshake crossing enters and leaves reset as one
unit when either of its domains is reset.

A reset of one domain alone has the effects below. You can request the core,
SDRAM and USB resets with the ``DOMAIN_RESET`` register. A word domain reset has
no register bit, because it is the link-down path above.

.. list-table::
   :header-rows: 1

   * - Domain
     - Causes
     - During the reset
     - Just after the reset
   * - word A or B
     - link loss, core reset
     - The input FIFO reports empty to the parser and full to the gearbox, so
       no block is read. The link is down, the watermark is ``T - LAG``, and
       ``STATUS`` bit 5 or 6 is clear.
     - The FIFO read side leaves reset first and the write side two word
       cycles later. No block is read before the link-up record is written,
       and the first block read is the first one that the receive unit wrote
       after deskew locked.
   * - core
     - ``DOMAIN_RESET`` bit 0, core PLL unlocked, board reset
     - The timebase (held at 0), capture control, link sequencers, parsers,
       compressors, record FIFOs, merge, packer and registers are reset, and
       both word domains are held through their link sequencers. A capture in
       progress ends without a capture end record. The SDRAM side stops
       writing and drops a pending flush, and its refresh goes on. Register
       accesses are answered with status 1, and trace reads with status 1 or,
       once the core is out of reset, status 4.
     - The timebase restarts at 0. Both stamp counters reload from it before
       either direction releases a block, so the first block of each direction
       is stamped on the new timebase and its stamp is below every stamp of the
       ended capture. No link-down record is written. Each direction realigns
       and writes a link-up record, which takes up to the word alignment time
       of the recovery budget. The registers hold their reset values and
       ``STATUS`` shows no trace ready, so a trace read is answered with status
       4 until the next capture has drained, although the SDRAM contents are
       kept. Staging takes no row before it has resynchronized with the trace
       writer.
   * - SDRAM
     - ``DOMAIN_RESET`` bit 1, core PLL unlocked, board reset
     - Both controllers drive CKE low and CS# high and release DQ. The memory is
       not refreshed, so its contents are lost. The SDRAM side's ready reaches
       the core domain through two core flops, so staging takes no row from
       the third core cycle after the reset begins. Rows taken in those
       cycles stay in staging and are skipped when staging resynchronizes.
       Records back up in the record FIFOs and drops become gap records. A flush already
       sent to the SDRAM side is answered at once, and a later one once the
       SDRAM side is back. A trace read in progress is completed with zero
       words. The core and USB domains carry on, ``STATUS`` bit 4 is clear and
       a capture in progress goes on.
     - Each controller waits 25,000 cycles (200 us), precharges, refreshes 8
       times and loads the mode register before ``STATUS`` bit 4 is set.
       Staging then resynchronizes. The trace stays invalid (``STATUS`` bit 7)
       until the next capture starts, and a trace read is answered with status
       4 until then, the capture that met the reset included.
   * - USB
     - ``DOMAIN_RESET`` bit 2, board reset
     - RD#, WR# and OE# are high, SIWU# is high and the data bus is released.
       The USB half of the register crossing is held in reset, and the core
       half drops the reply of an access it has already taken. The readback
       engine is told to abort, and a reply in progress stops at once.
     - No byte is taken from the bridge until the readback engine has emptied
       its FIFO and acknowledged the abort. A command already waiting in the
       bridge is then taken and answered in full. Capture, counters, error
       logs and the trace are not affected.

The ports of the other domains carry on during any of these resets. The
interface document states the host's view of each case.

The info of a link-down record holds every cause seen from the loss until the
record is requested, at the end of the drain. A clock stop that the PLL reports
first as a loss of lock can therefore also show the stopped word clock or the
lost front-end lock, if either is seen before the drain ends.

A core reset writes no link-down record, and a word domain is otherwise reset
only by a link loss, whose record carries its own causes. Bit 3 of the
link-down info (word domain reset) is therefore never set by this design.

No command can reset the USB domain while a trace read is answered, because a
``DOMAIN_RESET`` write waits in the bridge behind the read. Only the board reset
can meet a read, and it resets every domain. To check the USB side alone, the
top-level case ``reset_usb`` forces the USB reset request of reset control in
the middle of a read.

The top-level cases ``reset_core``, ``reset_sdram``, ``reset_usb``,
``reset_word_a`` and ``reset_word_b`` check every row of the table in
mid-traffic, with an access at the first opportunity after each release.

Figures that disagree
---------------------

Where two figures disagree, the external one is kept and the arithmetic is
recorded here.

* The plan gives 7-word records and 2.8 GB/s for back-to-back minimum TLPs on
  both directions. In this record format a 3-DW memory read without data is
  3 header words and 3 body words, 6 words, so the figure is 50 M x 2 x 24 bytes
  = 2.4 GB/s (2,393 MB/s in the model). The requirement that back-to-back
  small packets exceed the write rate holds either way, because 2.4 GB/s is 3.4
  times 700 MB/s.
* The requirements give about 0.18 s for 128 MB at 700 MB/s, which is 128 / 700
  with both figures in the same unit. With 128 MB = 2^27 bytes and 700 MB/s =
  700 x 10^6 bytes/s, the duration is 0.192 s. The requirement's rate is kept,
  and the durations in this document use the second form.
* The requirements place the SDRAM on the top and bottom sides. The bottom edge
  of the package has 27 I/O (14 user I/O in bank 4 and 13 configuration pins in
  bank 8), and one 32-bit channel needs 57 signals (32 data, 13 address, 2 bank
  address, 4 byte masks and 6 control and clock), 30 more than the edge holds.
  Both channels are therefore placed on the top corners (banks 0 and 7, banks 1
  and 2), as the pin table shows.
* The requirements estimate 144 block RAMs and the plan 159. The design as built
  uses 159, as derived above, within the 208 of the device.
