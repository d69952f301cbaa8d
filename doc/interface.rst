Interface
=========

You control the image through a 245-style synchronous FIFO bridge: an 8-bit data
bus clocked at 60 MHz by the bridge. The host sends framed commands, and every
command is answered by exactly one reply frame. Commands are handled one at a
time in arrival order.

Host command protocol
---------------------

Multi-byte fields are little-endian.

.. list-table:: Commands
   :header-rows: 1

   * - Command
     - Host sends
     - Image replies
   * - register write
     - ``01``, address (1 byte), data (4 bytes)
     - ``81``, status
   * - register read
     - ``02``, address (1 byte)
     - ``82``, status, data (4 bytes, zero unless status is 0)
   * - trace read
     - ``03``, first word (4 bytes), word count (4 bytes, 1 to 2^25)
     - ``83``, status, then word count x 4 bytes of trace if status is 0
   * - anything else
     - one byte
     - ``FF``, status ``03``

The reply to a register read always carries four data bytes, and the reply to a
register write or an unknown byte always has two bytes. A trace read reply has
two bytes, followed by the trace only when its status is 0. The trace is sent
as whole words from the first word requested, in address order, each word
least significant byte first.

A trace read is checked in this order: the core must be out of reset (else
status 1), ``STATUS`` must show the capture stopped, the drain finished, the
trace ready and the trace valid (else status 4), and the word count must lie in
1 to 2^25 with first word plus word count at most ``TRACE_LENGTH`` (else
status 5). The readback engine must then accept the request within 65,536
bridge clock cycles (1.09 ms), or the reply has status 4.

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - done
   * - 1
     - busy: the core or the core side of the register crossing is in reset, or
       the register cannot be written while capturing or draining
   * - 2
     - no register at that address
   * - 3
     - unknown command
   * - 4
     - trace not readable: capture running, drain not finished, no capture
       since power-up or since an SDRAM reset, or the readback engine did not
       accept the request in time
   * - 5
     - word count 0 or above 2^25, or range outside the written trace

Register map
------------

Registers are 32 bits wide at byte addresses 0 to 255. Reserved bits read as
zero and are ignored on write. A write to a read-only register or to a counter
is answered with status 0 and changes nothing. A read of ``CONTROL`` or
``DOMAIN_RESET`` returns 0. Every address that the map leaves out (``09`` to
``0F``, ``1F``, ``2F`` and ``30`` to ``FF``) answers a read or a write with
status 2 and read data 0, and a write there changes nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - ``00``
     - ``BUILD_ID``
     - read
     - build identifier, ``00000001`` unless the build sets the top-level
       parameter ``BUILD_ID``
   * - ``01``
     - ``CONTROL``
     - write
     - bit 0 start, bit 1 stop, bit 2 clear counters (ignored while ``STATUS``
       bit 0 or bit 1 is set)
   * - ``02``
     - ``STATUS``
     - read
     - bit 0 capturing, 1 draining, 2 trace ready, 3 trace full, 4 SDRAM ready,
       5 link A up, 6 link B up, 7 trace invalid
   * - ``03``
     - ``TRUNCATE``
     - read, write when idle
     - payload truncation length in bytes, 0 to 4,096, bits 1..0 ignored,
       larger values read back as 4,096; reset value 256
   * - ``04``
     - ``TRACE_LIMIT``
     - read, write when idle
     - trace size in words, 32,768 to 33,554,432, a multiple of 16; bits 3..0
       are ignored, and values outside the range are taken as the nearer
       limit; reset value 33,554,432 (128 MB)
   * - ``05``
     - ``TRACE_LENGTH``
     - read
     - words written by the current or last capture, up to and including the
       capture end record and not the padding after it
   * - ``06``
     - ``TIME_LOW``
     - read
     - timebase bits 31..0; the read latches bits 47..32 for ``TIME_HIGH``
   * - ``07``
     - ``TIME_HIGH``
     - read
     - timebase bits 47..32 latched by the last ``TIME_LOW`` read, 0 after a
       core reset
   * - ``08``
     - ``DOMAIN_RESET``
     - write
     - bit 0 core, bit 1 SDRAM, bit 2 USB: reset that clock domain alone for
       at least 16 reference clock cycles; the reply is sent first, and the
       bits may be combined
   * - ``10`` + ``10`` x d
     - counters of direction d (A is 0, B is 1)
     - read
     - see the next table

.. list-table:: ``STATUS`` bits
   :header-rows: 1

   * - Bit
     - Name
     - Set
     - Cleared
   * - 0
     - capturing
     - at an accepted start
     - at a host stop or when the trace limit is reached
   * - 1
     - draining
     - when capturing ends
     - once the capture end record and every staged row are in the SDRAM
   * - 2
     - trace ready
     - when draining ends
     - at an accepted start
   * - 3
     - trace full
     - when the trace limit ends the capture
     - at an accepted start
   * - 4
     - SDRAM ready
     - two core cycles after the SDRAM side is out of reset and initialized
     - two or three core cycles after the SDRAM side enters reset
   * - 5, 6
     - link A up, link B up
     - when the link sequencer lets blocks flow
     - at a link-down
   * - 7
     - trace invalid
     - at power-up and at every SDRAM reset
     - when staging starts the next capture

A core reset clears bits 0 to 6, so the trace of an earlier capture is no
longer readable after it. Bit 4 returns two core cycles after the reset if the
SDRAM side is ready, and bits 5 and 6 return when the link sequencers let
blocks flow again. Bit 7 reads 1 until its synchronizer has seen the SDRAM
side's flag again, two core cycles after the reset.

.. list-table:: Per-direction registers, offset from ``10`` (A) or ``20`` (B)
   :header-rows: 1

   * - Offset
     - Name
     - Contents
   * - 0
     - ``TLPS``
     - TLPs seen
   * - 1
     - ``DLLPS``
     - DLLPs seen
   * - 2
     - ``ORDERED_SETS``
     - ordered sets seen, SKP excluded
   * - 3
     - ``SKP_SETS``
     - SKP ordered sets seen
   * - 4
     - ``SYMBOL_TIMES``
     - symbol times seen
   * - 5
     - ``LCRC_ERRORS``
     - TLPs with ``lcrc_error``
   * - 6
     - ``DLLP_CRC_ERRORS``
     - DLLPs with a CRC error
   * - 7
     - ``FRAMING_ERRORS``
     - TLPs and DLLPs with a framing error, and junk symbol times
   * - 8
     - ``DROPPED_PACKETS``
     - packets in dropped records
   * - 9
     - ``DROPPED_SYMBOLS``
     - symbol times in dropped records
   * - A
     - ``GAP_RECORDS``
     - gap records written
   * - B
     - ``LINK_DOWN_EVENTS``
     - link-down records written
   * - C
     - ``ERROR_LOG_LEVEL``
     - entries in the 16-entry error log; a write removes the oldest entry
   * - D
     - ``ERROR_LOG_STAMP``
     - oldest entry's timestamp bits 31..0, undefined while
       ``ERROR_LOG_LEVEL`` reads 0
   * - E
     - ``ERROR_LOG_INFO``
     - oldest entry's error count in bits 27..24 (1 to 15, where 15 stands
       for 15 or more), code in bits 23..16 (1 LCRC error, 2 DLLP CRC error,
       3 framing, 4 oversize, 5 link down, 6 first drop), timestamp bits
       47..32 in bits 15..0; undefined while ``ERROR_LOG_LEVEL`` reads 0,
       except bits 31..28, which read 0

Counters and error logs cover the capture window ``[T0, T1)``: an element is
counted when its first symbol time lies in the window, whether its record is
written or dropped, and whenever it closes. They therefore count on through the
drain, so the drops of records stamped before ``T1`` that close after the stop
are counted and reach the capture end record, and they count nothing stamped
at or after ``T1``. Elements are those of the parser rules, so a DLLP run counts
each DLLP, an ordered-set run each set, and an idle run nothing in
``TLPS``, ``DLLPS`` or ``ORDERED_SETS``. In detail:

* ``SYMBOL_TIMES`` counts every symbol time in the window that reached the
  parser, and ``SKP_SETS`` every SKP ordered set whose COM lies in it.
* ``FRAMING_ERRORS`` counts TLPs with the ``framing`` flag and each junk symbol
  time. A DLLP with a K symbol counts in ``DLLP_CRC_ERRORS`` only.
* ``DROPPED_PACKETS`` and ``DROPPED_SYMBOLS`` equal the sums of the
  direction's gap records, and ``GAP_RECORDS`` and ``LINK_DOWN_EVENTS`` count
  the records written.

Counters wrap at 2^32 and are cleared at an accepted start and by the clear bit.

The error log takes at most one entry per block of five symbol times. The entry
holds the first error of the block and the number of errors in the block, and
the counters still count every error. These are the errors, each counted once
when its first symbol time lies in the window:

* a TLP with ``lcrc_error``, ``framing`` or ``oversize`` (code 4 if oversize,
  else 3 if framing, else 1),
* a DLLP with a CRC error (2),
* a junk symbol time (3),
* a link-down record (5),
* the first drop of each gap (6).

A TLP, a DLLP or a junk symbol time belongs to the block that holds its last
symbol time. A TLP cut by a flush and the junk symbol times of a partial element
belong to the flush, which counts as a block of its own, and so does each
link-down record. The first drop of a gap belongs to the block in which the
dropped record closes. The first error of a block is the one with the lowest
stamp, where the stamp is the first symbol time of the TLP or DLLP, the junk
symbol time itself, the stamp of the link-down record or the stamp of the gap
record. On equal stamps an element's own error comes before its drop. The entry
carries that stamp.

The log keeps the oldest 16 entries and drops later ones until entries are
removed. A burst of junk symbol times therefore takes one entry per block, with
its count in ``ERROR_LOG_INFO`` bits 27..24, and the framing counter tells you
how many there were in all.

Ports
-----

The image has the ports below. The pin of every port bit is in the pin table.
Both LVDS inputs of a direction use 100-ohm differential termination in the
device. The 3.3 V outputs use fast slew.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - I/O standard
     - Clock domain
     - Function
   * - ``ref_clk_25``
     - in
     - 1
     - LVCMOS33
     - clock
     - 25 MHz reference for the core and SDRAM clocks and for reset control
   * - ``rst_n``
     - in
     - 1
     - LVCMOS33, pull-up
     - asynchronous
     - board reset, active low, resets every domain
   * - ``status_led``
     - out
     - 4
     - LVCMOS33
     - core
     - bit 0 capturing, 1 link A up, 2 link B up, 3 error seen since the last
       accepted start or core reset (an input FIFO overflow, or a trace lost
       to an SDRAM reset, which sets ``STATUS`` bit 7)
   * - ``a_clk_p``
     - in
     - 1
     - LVDS25
     - clock
     - direction A forwarded clock, 85.714 MHz, pattern ``1100011``
   * - ``a_data_p``
     - in
     - 16
     - LVDS25
     - word A
     - direction A data pairs, 600 Mb/s each
   * - ``b_clk_p``
     - in
     - 1
     - LVDS25
     - clock
     - direction B forwarded clock
   * - ``b_data_p``
     - in
     - 16
     - LVDS25
     - word B
     - direction B data pairs
   * - ``sd0_clk``, ``sd1_clk``
     - out
     - 1 each
     - LVCMOS33
     - SDRAM, shifted
     - SDRAM clock, from the SDRAM pin clock
   * - ``sd0_cke``, ``sd1_cke``
     - out
     - 1 each
     - LVCMOS33
     - SDRAM
     - clock enable, low during an SDRAM domain reset
   * - ``sd0_cs_n``, ``sd0_ras_n``, ``sd0_cas_n``, ``sd0_we_n`` and the
       ``sd1_`` forms
     - out
     - 1 each
     - LVCMOS33
     - SDRAM
     - command
   * - ``sd0_ba``, ``sd1_ba``
     - out
     - 2 each
     - LVCMOS33
     - SDRAM
     - bank address
   * - ``sd0_addr``, ``sd1_addr``
     - out
     - 13 each
     - LVCMOS33
     - SDRAM
     - row and column address
   * - ``sd0_dqm``, ``sd1_dqm``
     - out
     - 4 each
     - LVCMOS33
     - SDRAM
     - byte masks, held low
   * - ``sd0_dq``, ``sd1_dq``
     - inout
     - 32 each
     - LVCMOS33
     - SDRAM
     - data
   * - ``usb_clk``
     - in
     - 1
     - LVCMOS33
     - clock
     - 60 MHz bridge clock
   * - ``usb_data``
     - inout
     - 8
     - LVCMOS33
     - USB
     - bridge data
   * - ``usb_rxf_n``
     - in
     - 1
     - LVCMOS33
     - USB
     - low while the bridge holds a byte from the host
   * - ``usb_txe_n``
     - in
     - 1
     - LVCMOS33
     - USB
     - low while the bridge can take a byte for the host
   * - ``usb_rd_n``
     - out
     - 1
     - LVCMOS33
     - USB
     - read strobe
   * - ``usb_wr_n``
     - out
     - 1
     - LVCMOS33
     - USB
     - write strobe
   * - ``usb_oe_n``
     - out
     - 1
     - LVCMOS33
     - USB
     - low while the bridge drives the data bus
   * - ``usb_siwu_n``
     - out
     - 1
     - LVCMOS33
     - USB
     - send immediate, held high

Outputs in reset
----------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Outputs
   * - USB domain
     - ``usb_rd_n``, ``usb_wr_n`` and ``usb_oe_n`` high, ``usb_data`` not
       driven, ``usb_siwu_n`` high as always
   * - SDRAM domain
     - ``sd0_cke`` and ``sd1_cke`` low, command inhibit (``cs_n``, ``ras_n``,
       ``cas_n`` and ``we_n`` high), bank and address 0, ``dq`` not driven,
       from the first SDRAM clock edge of the reset; ``sd0_clk`` and
       ``sd1_clk`` keep running while the core PLL is locked
   * - core domain
     - ``status_led`` 0
   * - word domain of a direction
     - no output; that direction's link-up bit of ``status_led`` is 0

Bridge timing at the pins
-------------------------

The bridge outputs ``usb_data``, ``usb_rd_n``, ``usb_wr_n`` and ``usb_oe_n`` come
from the output registers of their I/O cells, on the rising edge of ``usb_clk``.
The data output enable comes from a fabric flip-flop and is raised one edge
before WR# first falls, so the bus is driven a full cycle before the bridge
samples it. ``usb_data`` and ``usb_rxf_n`` are sampled in their I/O cells on the
falling edge of ``usb_clk`` and used from the next rising edge, the same cycle as
a rising-edge sample would give. ``usb_txe_n`` is registered in the fabric, and
is also used at the edge at which it is sampled, to choose the byte that is
driven after that edge. Below, an edge is a rising edge of ``usb_clk`` at the
pins.

Reading from the bridge
  The image takes from the bridge only the bytes of the command that it is
  parsing. It asserts OE# when it sees RXF# low and the parser still needs bytes
  of the command, and RD# follows from the next edge. A byte is taken at every
  edge at which RD# and RXF# are both low. RD# is held low only while the bytes
  in the 8-byte receive buffer, together with those that can still arrive at
  edges already committed, are fewer than the parser needs. The parser starts
  on the next command as soon as the last byte of the current reply is in the
  image's 8-byte transmit buffer, so the bytes of a later command can be read
  while up to 8 bytes of earlier replies still wait for TXE#. Bytes beyond the
  command being parsed wait in the bridge.

Writing to the bridge
  The image drives a byte and WR# low from the same edge. The bridge takes the
  byte at the next edge if TXE# is low there, and the image drives the next byte
  from exactly that edge. While TXE# is high the same byte stays on the pins.
  Every pattern of TXE# therefore gives each byte to the host once and in order,
  and the bridge need not hold TXE# high for any minimum time.

Bus turnaround
  The image releases the data bus at the edge at which it leaves writing and
  asserts OE# no earlier than the next edge. When it leaves reading it raises
  OE# one edge before it drives the bus. A write is started ahead of a read when
  both are possible. The bus is turned round only when the current direction has
  nothing left to move, or after its flag (TXE# or RXF#) has been high at two
  edges in a row while the other direction waits, so that flags that change at
  every edge still move bytes.

After a ``DOMAIN_RESET`` write with bit 2 set, the image reads no byte from the
bridge until the USB reset has taken place. Because reading is held from that
write's reply until the reset, you can send commands behind that write without
waiting for its reply, and the reset loses none of them. They are answered
after the reset.

The timing budget at 60 MHz (16.7 ns) uses the assumed bridge figures below. The
image figures come from the routed design of each release, and the check is not
built yet.

.. list-table:: Bridge timing budget
   :header-rows: 1

   * - Path
     - Condition
     - Assumed figures
   * - image output to bridge input
     - clock pin to output pin of the image at most 8.2 ns
     - bridge setup 8.0 ns, bridge hold 0 ns, board delay 0.5 ns
   * - bridge output to image input, setup
     - data pin to register, less the clock insertion delay, at most 9.2 ns
       less the register setup time
     - bridge output valid 7.0 ns after its clock, board delay 0.5 ns
   * - bridge TXE# to the image's write registers, setup
     - TXE# pin through the byte choice to the data and WR# registers, less the
       clock insertion delay, at most 9.2 ns less the register setup time
     - as for the data input
   * - bridge output to image input, hold
     - clock insertion delay less the data pin to register delay below 1.5 ns
       less the register hold time
     - bridge output held 1.0 ns after its clock, board delay 0.5 ns

Note that ``usb_clk`` reaches the image's registers through the global clock
network without a PLL, so its insertion delay is not compensated. Sampling the
read data and RXF# on the falling edge puts half a period between the bridge's
hold time and the sample. TXE# feeds fabric logic directly, which adds delay on
that path, so for TXE# the setup condition is the one to check. The I/O timing
document gives the budget with these figures.

Requests that meet
------------------

The image executes one command at a time and in order, with one reply each,
so two host commands never overlap and a register write never meets a host
read of the same register. A later command can be read while earlier replies
still wait in the transmit buffer, but it is executed only after the reply
before it is in that buffer. The cases below are those in which a command meets the capture, the core's own
updates, a reset or a link event. The last column names the test that shows
each outcome: a top-level case of ``tests/top/run.sh``, or a unit testbench
(``tests/host/run.sh`` for the host interface and registers,
``tests/top/capture_meet.sh`` for capture control on its own). Every
top-level case also sends a start during the drain, when the drain is still
running at that moment, and a stop once the trace is ready.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Case
     - Outcome
     - Shown by
   * - ``TRUNCATE`` or ``TRACE_LIMIT`` written while ``STATUS`` bit 0 or 1
       is set
     - Status 1. The register keeps its value, so the whole capture and its
       drain use the values read at start.
     - host testbench, truncation length and trace limit steps, while
       capturing only
   * - ``CONTROL`` start while capturing
     - Status 0. The start is ignored, and the counters and error logs are not
       cleared.
     - host testbench, counters step
   * - ``CONTROL`` start while draining
     - Status 0. The start is ignored and ``STATUS`` bit 0 stays clear.
     - every top-level case; capture control testbench
   * - ``CONTROL`` start while ``STATUS`` bit 4 (SDRAM ready) is clear
     - Status 0. The start is ignored and ``STATUS`` bit 0 stays clear. Check
       bit 4 before a start, and bit 0 after it.
     - capture control testbench
   * - ``CONTROL`` stop while draining, or while idle
     - Status 0. The stop is ignored and the drain goes on.
     - every top-level case (stop while idle); capture control testbench
       (stop while draining)
   * - ``CONTROL`` start and stop in one write
     - When idle the capture starts and the stop is ignored. While capturing
       the capture stops.
     - capture control testbench, from both pulses in one cycle as the
       registers give them
   * - A host stop in the same core cycle as the trace limit
     - The capture stops once, and the capture end record has both the trace
       full bit and the stopped-by-host bit set.
     - capture control testbench; the top level cannot place a stop in a
       given core cycle
   * - Clear bit while capturing
     - Ignored, as the register map states.
     - host testbench, counters step; top-level ``reset_usb``
   * - Counter or error log read while capturing
     - The value at the core cycle in which the request reaches the core.
     - not tested; every test reads the counters once they have stopped
   * - ``ERROR_LOG_LEVEL`` written in the cycle in which an entry is added
     - The oldest entry is removed and the new one is kept, unless the log
       was full before the removal.
     - not tested in the same cycle; host testbench, error logs step, for
       removals and a full log
   * - Trace read while capturing, while draining, before the first capture
       or after an SDRAM reset
     - Status 4 and no trace bytes. The decision is taken from ``STATUS`` when
       the command is executed, so a read sent before the drain ends is refused
       even if the drain ends while it waits in the bridge.
     - host testbench, trace read status step; top-level ``reset_sdram``
   * - Trace read beyond ``TRACE_LENGTH``
     - Status 5 and no trace bytes.
     - host testbench, trace read status step
   * - Link-down on both directions at once
     - Each direction writes its own link-down record, stamped on the lagged
       timebase, and equal stamps put A first. The capture, the timebase and
       the merge carry on, because both watermarks follow the lagged timebase.
     - top-level ``down_both``, in which both clocks stop at the same symbol
       time of their streams, so the two losses are seen within a few cycles
       of each other rather than in one cycle
   * - Link-down while that direction's record FIFO and staging are full
     - The link-down and link-up records are written from the reserve, in
       merge order, and every other record is written or counted in a gap
       record.
     - top-level ``down_full``
   * - ``DOMAIN_RESET`` of the core, then a register access
     - The reply to the ``DOMAIN_RESET`` write is sent before the reset, which
       begins 64 reference cycles (2.56 us) after the write reaches reset
       control. An access that meets the reset is answered either normally or
       with status 1, and the order is free. A write answered with status 1 may
       have taken effect, but the reset returns every register to its reset
       value. Accesses are taken again as soon as the core side of the register
       crossing is out of reset, and the first one reads reset values.
     - top-level ``reset_core``; host testbench, accesses swept across the end
       of a core reset
   * - ``DOMAIN_RESET`` of the core during a capture
     - The capture ends without a capture end record, and a trace read is
       answered with status 4 until the next capture has drained.
     - top-level ``reset_core``
   * - ``DOMAIN_RESET`` of the core during a trace read
     - The read goes on and returns the words requested, because the readback
       path lies in the SDRAM and USB domains. Later trace reads are answered
       with status 4.
     - top-level ``reset_core``
   * - ``DOMAIN_RESET`` of the USB domain, then a command
     - A write with bit 2 set holds reading when it is answered with status 0,
       and also when it is answered with status 1 although the core was ready
       as its last byte arrived, because such a write may have reached reset
       control. A write answered with status 1 because the core was already in
       reset does not hold reading. The reply is sent, and no further byte is read from the bridge
       until the reset, 4,096 reference cycles (164 us) later. The command
       waits in the bridge and is answered once the reset has ended. If the
       reset does not come within 131,072 bridge clock cycles (2.2 ms), which
       is the case after a status 1 reply whose write did not take effect,
       commands are taken again.
     - top-level ``reset_usb``; host testbench, DOMAIN_RESET of the USB domain;
       host reset meet bench (``tb_reset_meet``), the write stepped towards a
       core reset
   * - USB reset during a trace read
     - Only the board reset can cause one, because a ``DOMAIN_RESET`` command
       waits in the bridge until the trace read is answered. The reply stops at
       once, possibly within a word. The readback engine empties its FIFO, and
       no command is taken before it has acknowledged the abort. A trace read
       sent after that returns exactly the words requested. Discard the partial
       reply, and purge the bridge's buffers, because bytes held by the image's
       receive buffer are lost.
     - top-level ``reset_usb``, which forces the USB reset request; host
       testbench, USB reset in the middle of a trace read
   * - ``DOMAIN_RESET`` of the SDRAM domain during a capture
     - The capture goes on, and records back up or become gap records while
       staging takes no row. The drain ends once the SDRAM side is back, and
       the trace of that capture is answered with status 4.
     - top-level ``reset_sdram``
   * - SDRAM reset during a trace read
     - The rest of the reply is sent as zero words, and later trace reads are
       answered with status 4.
     - top-level ``reset_sdram``
   * - ``CONTROL`` start with the clear bit while idle
     - The counters and error logs are cleared once. The start is accepted if
       ``STATUS`` bit 4 is set, and the clear takes place either way.
     - host testbench, "one pulse per control bit, start also clears"
   * - ``CONTROL`` start while capturing or draining, with an error shown on
       ``status_led[3]``
     - The start is ignored and the error light stays on.
     - status light testbench of ``tests/host/run.sh``
   * - First accepted start after power-up or after an SDRAM reset
     - ``status_led[3]`` is off after the start. The light comes on when
       ``STATUS`` bit 7 rises, not while it is set, so the power-up value and
       the bit held until staging has started the capture do not light it.
     - status light testbench of ``tests/host/run.sh``
   * - ``TIME_LOW`` read, then a core reset, then ``TIME_HIGH`` read
     - ``TIME_HIGH`` reads 0, because the reset clears the latched bits. Read
       both halves again.
     - not tested
   * - Two ``DOMAIN_RESET`` writes for one domain before its reset has begun
     - One reset takes place. A write that reaches reset control while that
       domain's delay is running adds nothing.
     - not tested
   * - ``DOMAIN_RESET`` with more than one bit set
     - Each domain is reset after its own delay (2.56 us for the core and
       SDRAM domains, 164 us for the USB domain), and the order between core
       and SDRAM is free.
     - not tested
   * - ``DOMAIN_RESET`` of the SDRAM or USB domain reaching reset control
       during a core reset or within 16 reference cycles after it
     - The request is lost, because toggle changes are ignored while the core
       request or its hold is active. Write it again once the core is back.
     - not tested
   * - USB reset while a register access is in flight
     - No reply is sent. A write may or may not have taken effect, and the
       order between the write and the reset is free. The register crossing
       never delivers a request twice. Read the register back to learn the
       outcome.
     - not tested with the register crossing's four-phase handshake; the host
       reset meet bench covers a core reset with an access in flight
   * - Trace read when the readback engine does not accept the request
     - Status 4 after 65,536 bridge clock cycles, and no trace bytes.
     - not tested
