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

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - done
   * - 1
     - busy: the core is in reset, or the register cannot be written while
       capturing
   * - 2
     - no register at that address
   * - 3
     - unknown command
   * - 4
     - trace not readable: capture running, drain not finished, or trace
       contents invalid after an SDRAM reset
   * - 5
     - range outside the written trace

Register map
------------

Registers are 32 bits wide at byte addresses 0 to 255. Reserved bits read as
zero and are ignored on write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - ``00``
     - ``BUILD_ID``
     - read
     - build identifier
   * - ``01``
     - ``CONTROL``
     - write
     - bit 0 start, bit 1 stop, bit 2 clear counters (ignored while capturing)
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
     - trace size in words, 4,096 to 33,554,432, a multiple of 16; reset value
       33,554,432 (128 MB)
   * - ``05``
     - ``TRACE_LENGTH``
     - read
     - words written by the current or last capture
   * - ``06``
     - ``TIME_LOW``
     - read
     - timebase bits 31..0; the read latches bits 47..32 for ``TIME_HIGH``
   * - ``07``
     - ``TIME_HIGH``
     - read
     - latched timebase bits 47..32
   * - ``08``
     - ``DOMAIN_RESET``
     - write
     - bit 0 core, bit 1 SDRAM, bit 2 USB: reset that clock domain alone for
       at least 16 reference clock cycles; the reply is sent first
   * - ``10`` + ``10`` x d
     - counters of direction d (A is 0, B is 1)
     - read
     - see the next table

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
     - oldest entry's timestamp bits 31..0
   * - E
     - ``ERROR_LOG_INFO``
     - oldest entry's code in bits 23..16 (1 LCRC error, 2 DLLP CRC error,
       3 framing, 4 oversize, 5 link down, 6 first drop), timestamp bits
       47..32 in bits 15..0

Counters count while capturing, wrap at 2^32 and are cleared at start and by the
clear bit. The error log keeps the oldest 16 entries and drops later ones until
entries are removed.
