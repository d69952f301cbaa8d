Clock and Reset Plan
====================

The image runs on five clocks and the 25 MHz reference. Each receive direction
has its own PLL on its forwarded clock, the core and SDRAM clocks come from one
PLL on the reference, and the USB bridge supplies its own clock. The word clocks
drift against each other and against the core, and every pair of domains is
crossed as asynchronous, including core and SDRAM, which share a PLL.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Contents
   * - word A
     - 85.714 MHz, edge clock 300 MHz
     - ``a_clk_p`` into the lower-left PLL, ECLKSYNCB, CLKDIVF divide by 3.5
     - IDDR71B deserializers, word alignment, descrambling, lane deskew, stamp
       counter, gearbox, input FIFO write side
   * - word B
     - 85.714 MHz, edge clock 300 MHz
     - ``b_clk_p`` into the lower-right PLL, as for A
     - as for A
   * - core
     - 62.5 MHz
     - ``ref_clk_25`` into the upper-left PLL, CLKOS
     - timebase, link sequencers, input FIFO read sides, parsers, compressors,
       record FIFOs, merge, packer, capture control, registers, staging write
       side
   * - SDRAM
     - 125 MHz
     - upper-left PLL, CLKOP
     - staging read side, trace writer, both SDRAM controllers, readback
       engine, readback FIFO write side
   * - SDRAM pin clock
     - 125 MHz, 3.4 ns after the SDRAM clock
     - upper-left PLL, CLKOS2
     - the ODDRX1F cells that drive ``sd0_clk`` and ``sd1_clk``
   * - USB
     - 60 MHz
     - ``usb_clk`` on a PCLK pin, global clock without PLL
     - bridge port, command parser, register crossing USB side, readback FIFO
       read side
   * - reference
     - 25 MHz
     - ``ref_clk_25``
     - reset control

Each forwarded clock enters on the dedicated input of its corner's PLL. The word
PLL divides its input by 2 and multiplies by 7 (feedback from CLKOP divided by
2), so the VCO runs at 600 MHz and CLKOP at 300 MHz. CLKOS is the edge clock at
300 MHz, set a quarter period (0.83 ns, half a bit time) after CLKOP to sample in
the middle of the bit, assuming the front end sends clock and data edge-aligned.

The core PLL multiplies the reference by 5 with feedback from CLKOP, so CLKOP is
125 MHz and the VCO runs at 625 MHz. CLKOS divides the VCO by 10 for the core.
CLKOS2 divides it by 5 and is set two VCO cycles and one eighth later than
CLKOP, 3.4 ns, from the SDRAM channels' I/O timing budget. Read data is
captured with the SDRAM clock itself, on the fourth edge after the READ.

The constraints give the frequencies of ``ref_clk_25`` (25 MHz), ``a_clk_p`` and
``b_clk_p`` (85.714 MHz) and ``usb_clk`` (60 MHz), and the PLL outputs are
derived from them. nextpnr reports the paths between two clocks but holds them
to no requirement, so each of them must be bounded by its crossing instead.

Clock crossings
---------------

Every path between two domains goes through one of the crossings listed below.
The list is written against the synthesized netlist, and ``make crossings``
checks it against a routed design. Its two tables are read by
``scripts/check_crossings.py``, so keep their columns as they are. If you add a
crossing to the RTL, add its row here in the same change, or the check fails on
the next routed design.

A crossing relies on one of three bounds:

* A Gray-coded bus may have at most one bit in flight when the destination
  samples it. The delay of every bit from its source register to the first
  synchronizer flop must stay below the shorter of the two clock periods.
* For a handshake, the held data must be settled at the destination flops
  before the synchronized request is seen there. The destination takes the
  held data two of its cycles after the request toggles at the first
  synchronizer flop, so a bound of one destination period on the held data
  leaves one period of margin.
* Independent single bits and reset synchronizers need no delay bound. The
  check still requires that each first stage feeds exactly one second stage,
  and that a reset crossing ends on an asynchronous reset pin.

Clock domains in the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A flop belongs to the domain whose root drives its clock pin through the global
buffers. An I/O register belongs to the domain of its system clock, so the
IDDR71B cells are in the word domain of their direction, and the edge clock
domains hold no register of their own. A root is written as ``cell/pin`` with
shell-style wildcards (``[[]`` stands for a literal bracket). The domains
``word PHY A`` and ``word PHY B`` are the asynchronous control pins of the
receive primitives, and the PLL lock outputs and the reset pad are asynchronous
sources.

.. list-table:: Clock domains in the netlist
   :header-rows: 1

   * - Domain
     - Roots
     - Contents
   * - core
     - ``clocks.core_pll/CLKOS``
     - 62.5 MHz core logic
   * - SDRAM
     - ``clocks.core_pll/CLKOP``
     - 125 MHz staging read side, trace writer, controllers, readback engine
   * - SDRAM pin
     - ``clocks.core_pll/CLKOS2``
     - the ODDRX1F cells of ``sd0_clk`` and ``sd1_clk``
   * - USB
     - ``usb_clk$tr_io/O``
     - 60 MHz bridge side
   * - reference
     - ``ref_clk_25$tr_io/O``
     - reset control
   * - word A
     - ``path[[]0].receive.phy.word_divider/CDIVX``,
       ``path[[]0].receive.phy.word_divider/ALIGNWD``
     - receive A, and the word alignment input of its divider
   * - word B
     - ``path[[]1].receive.phy.word_divider/CDIVX``,
       ``path[[]1].receive.phy.word_divider/ALIGNWD``
     - receive B, as for A
   * - edge A
     - ``path[[]0].receive.phy.edge_sync/ECLKO``
     - the 300 MHz edge clock of the receive A deserializers
   * - edge B
     - ``path[[]1].receive.phy.edge_sync/ECLKO``
     - as for A
   * - word PHY A
     - ``path[[]0].receive.phy.word_divider/RST``,
       ``path[[]0].receive.phy.edge_sync/STOP``
     - divider reset and edge clock stop of receive A
   * - word PHY B
     - ``path[[]1].receive.phy.word_divider/RST``,
       ``path[[]1].receive.phy.edge_sync/STOP``
     - as for A
   * - word PLL A
     - ``path[[]0].receive.phy.word_pll/LOCK``
     - lock output of the receive A PLL
   * - word PLL B
     - ``path[[]1].receive.phy.word_pll/LOCK``
     - lock output of the receive B PLL
   * - core PLL
     - ``clocks.core_pll/LOCK``
     - lock output of the core PLL
   * - forwarded A
     - ``a_clk_p$tr_io/O``
     - forwarded clock A ahead of its PLL
   * - forwarded B
     - ``b_clk_p$tr_io/O``
     - forwarded clock B ahead of its PLL
   * - board reset
     - ``rst_n$tr_io/O``
     - the reset pad

Other input pads are not crossings. They are synchronous to their interface
clock and are covered by the interface timing budgets.

Crossing list
~~~~~~~~~~~~~

The Destination and Source columns give cell names with shell-style
wildcards, as nextpnr flattens them: the instance path followed by the cell's
name in its module of the synthesized netlist. Synthesis names a cell after a
net next to it, so a pattern can look one register away from the RTL name (the
held data of the register request, for example, lands in
``host.reg_address``). A crossing arc belongs to the first row whose domains and
patterns it matches.

The Check column is read by the script:

* ``delay N ns``: every path from the source clock pin to the destination pin,
  clock-to-output and logic included, is at most N ns. Clock insertion is left
  out.
* ``spread N ns``: the sampling times of all paths of the row lie within N ns
  of each other. A path's sampling time is its source clock insertion plus its
  path delay less its destination clock insertion, each from the domain root.
  The spread is taken from the early figure of one path to the late figure of
  another, so it is conservative.
* ``direct``: no logic lies between the source register and the destination
  flop.
* ``two-flop``: each destination flop feeds exactly one flop of its own domain
  and nothing else.
* ``reset``: each arc ends on the LSR pin of an asynchronous-reset flop or of
  an I/O register.
* ``memory``: a dual-clock RAM, ordered by the pointers that cross beside it.
  Its ports are timed by nextpnr in their own domains.
* ``planned``: not yet in the netlist. The check fails once such a crossing
  appears, until its row gets real checks.

.. list-table:: Clock crossings in the netlist
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Destination
     - Source
     - Synchronizer
     - Check
   * - timebase
     - core
     - word A, word B
     - ``path[[]?].receive.stamp_counter.timebase_sync.*``
     - ``time_base.timebase_gray*``
     - timebase bits 47..2 (46 bits) in Gray code from a register, two-flop
       synchronizer in each direction
     - direct, two-flop, delay 11.7 ns, spread 3.0 ns
   * - input FIFO write pointer
     - word A, word B
     - core
     - ``path[[]?].receive.input_fifo.sync_wr_gray.*``
     - ``path[[]?].receive.input_fifo.wr_gray*``
     - 10-bit Gray code, two-flop synchronizer
     - direct, two-flop, delay 11.7 ns
   * - input FIFO read pointer
     - core
     - word A, word B
     - ``path[[]?].receive.input_fifo.sync_rd_gray.*``
     - ``path[[]?].receive.input_fifo.rd_gray*``
     - 10-bit Gray code, two-flop synchronizer
     - direct, two-flop, delay 11.7 ns
   * - input FIFO entries
     - word A, word B
     - core
     - ``path[[]?].receive.input_fifo.storage.memory.*``
     - ``path[[]?].receive.input_fifo.storage.memory.*``
     - 7 dual-clock block RAMs of 228-bit entries, ordered by the pointers
     - memory
   * - input FIFO reset
     - core
     - word A, word B
     - ``path[[]?].receive.input_fifo.wr_reset.*``
     - ``path[[]?].receive.*``
     - reset synchronizer of the write side, released after the read side
     - reset
   * - receive status
     - word A, word B
     - core
     - ``path[[]?].receive.status_sync.*``
     - ``path[[]?].receive.*``
     - overflow toggle, word clock toggle, aligned, front-end lock and pattern
       mismatch, independent bits, two-flop synchronizers
     - direct, two-flop
   * - receive PLL lock
     - word PLL A, word PLL B
     - core
     - ``path[[]?].receive.lock_sync.*``
     - ``path[[]?].receive.phy.word_pll``
     - two-flop synchronizer
     - direct, two-flop
   * - divider reset
     - core
     - word A, word B
     - ``a_data_p*``, ``b_data_p*``, ``path[[]?].receive.word_toggle*``
     - ``path[[]?].receive.divider_reset*``
     - asynchronous reset of the IDDR71B cells and of the word clock toggle
     - reset
   * - receive primitive controls
     - core
     - word PHY A, word PHY B
     - ``path[[]?].receive.phy.word_divider``,
       ``path[[]?].receive.phy.edge_sync``
     - ``path[[]?].receive.divider_reset*``, ``path[[]?].receive.edge_stop*``
     - ``divider_reset`` (CLKDIVF reset) and ``edge_stop`` (ECLKSYNCB stop),
       asynchronous primitive inputs stepped 8 core cycles apart
     - delay 128 ns
   * - register request data
     - USB
     - core
     - ``host.bus.request_word*``, ``host.reg_address*``, ``host.reg_write*``,
       ``reg_address*``, ``reg_write*``
     - ``host.bus.request_held*``
     - write, address and data (41 bits), held on the USB side without a
       reset, taken by the core half three cycles after the request level
     - direct, delay 16.0 ns
   * - register request level
     - USB
     - core
     - ``host.bus.sync_request.*``
     - ``host.bus.request_level*``
     - two-flop synchronizer of a four-phase handshake
     - direct, two-flop
   * - register reply data
     - core
     - USB
     - ``host.bus.reply_word*``, ``host.reply_data*``, ``host.reply_status*``
     - ``host.bus.reply_held*``
     - status and data (40 bits), held on the core side without a reset, taken
       by the USB half three cycles after the reply level
     - direct, delay 16.7 ns
   * - register reply level
     - core
     - USB
     - ``host.bus.sync_reply.*``
     - ``host.bus.reply_level*``
     - two-flop synchronizer of a four-phase handshake
     - direct, two-flop
   * - core side up
     - core
     - USB
     - ``host.bus.sync_core_up.*``
     - ``host.bus.core_side_up*``
     - two-flop synchronizer
     - direct, two-flop
   * - staging write row
     - core
     - SDRAM
     - ``memory.row_staging.sync_written.*``
     - ``memory.row_staging.write_code*``
     - code ``gray(r + 512)``, which changes one bit at the wrap from row 3,071
       to 0, two-flop synchronizer and one more register
     - direct, two-flop, delay 8.0 ns
   * - staging released row
     - SDRAM
     - core
     - ``memory.row_staging.sync_released.*``
     - ``memory.row_staging.released_code*``
     - same code, two-flop synchronizer
     - direct, two-flop, delay 8.0 ns
   * - staging rows
     - core
     - SDRAM
     - ``memory.row_staging.g_bank*``
     - ``memory.row_staging.g_bank*``
     - 96 dual-clock block RAMs (512 bits a row), ordered by the row pointers
     - memory
   * - core alive
     - core
     - SDRAM
     - ``memory.sync_core_alive.*``
     - ``memory.row_staging.core_alive*``
     - two-flop synchronizer and one more register, seen two cycles ahead of
       the write row it resets
     - direct, two-flop, delay 8.0 ns
   * - staging command data
     - core
     - SDRAM
     - ``memory.command_crossing.*``
     - ``memory.command_crossing.held*``
     - start, flush or resynchronize and write row (14 bits), toggle handshake
     - direct, delay 8.0 ns
   * - staging command toggle
     - core
     - SDRAM
     - ``memory.command_crossing.sync_request.*``
     - ``memory.command_crossing.request_toggle*``
     - two-flop synchronizer
     - direct, two-flop
   * - staging command acknowledge
     - SDRAM
     - core
     - ``memory.command_crossing.sync_ack.*``
     - ``memory.command_crossing.ack_toggle*``
     - two-flop synchronizer
     - direct, two-flop
   * - staging reply data
     - SDRAM
     - core
     - ``memory.reply_crossing.*``
     - ``memory.reply_crossing.held*``
     - rows written (22 bits), toggle handshake
     - direct, delay 16.0 ns
   * - staging reply toggle
     - SDRAM
     - core
     - ``memory.reply_crossing.sync_request.*``
     - ``memory.reply_crossing.request_toggle*``
     - two-flop synchronizer
     - direct, two-flop
   * - staging reply acknowledge
     - core
     - SDRAM
     - ``memory.reply_crossing.sync_ack.*``
     - ``memory.reply_crossing.ack_toggle*``
     - two-flop synchronizer
     - direct, two-flop
   * - staging crossing reset
     - core, SDRAM
     - core, SDRAM
     - ``memory.*_crossing.*_reset.*``
     - ``*_reset*``
     - reset synchronizer on each half, fed by both domain resets
     - reset
   * - SDRAM side ready
     - SDRAM
     - core
     - ``memory.ready_to_core.*``, ``memory.sdram_ready*``
     - ``memory.readback.engine_ready*``
     - two-flop synchronizer cleared by the core reset only, so ready drops
       and rises two to three core cycles after the SDRAM side
     - direct, two-flop
   * - trace invalid
     - SDRAM
     - core
     - ``memory.sync_invalid.*``
     - ``memory.writer.trace_invalid*``
     - two-flop synchronizer, reset value 1
     - direct, two-flop
   * - readback request data
     - USB
     - SDRAM
     - ``memory.channel_read_address*``, ``memory.readback.request_crossing.*``
     - ``memory.readback.request_crossing.held*``
     - first word and word count (51 bits), toggle handshake
     - direct, delay 8.0 ns
   * - readback request toggle
     - USB
     - SDRAM
     - ``memory.readback.request_crossing.sync_request.*``
     - ``memory.readback.request_crossing.request_toggle*``
     - two-flop synchronizer
     - direct, two-flop
   * - readback request acknowledge
     - SDRAM
     - USB
     - ``memory.readback.request_crossing.sync_ack.*``
     - ``memory.readback.request_crossing.ack_toggle*``
     - two-flop synchronizer
     - direct, two-flop
   * - readback request reset
     - SDRAM, USB
     - SDRAM, USB
     - ``memory.readback.request_crossing.*_reset.*``
     - ``*_reset*``
     - reset synchronizer on each half, fed by both domain resets
     - reset
   * - readback FIFO write pointer
     - SDRAM
     - USB
     - ``memory.readback.readback_fifo.sync_wr_gray.*``
     - ``memory.readback.readback_fifo.wr_gray*``
     - 10-bit Gray code, two-flop synchronizer
     - direct, two-flop, delay 8.0 ns
   * - readback FIFO read pointer
     - USB
     - SDRAM
     - ``memory.readback.readback_fifo.sync_rd_gray.*``
     - ``memory.readback.readback_fifo.rd_gray*``
     - 10-bit Gray code, two-flop synchronizer
     - direct, two-flop, delay 8.0 ns
   * - readback FIFO entries
     - SDRAM
     - USB
     - ``memory.readback.readback_fifo.storage.*``
     - ``memory.readback.readback_fifo.storage.*``
     - dual-clock block RAM of 32-bit entries, ordered by the pointers
     - memory
   * - readback FIFO reset
     - SDRAM, USB
     - SDRAM, USB
     - ``memory.readback.readback_fifo.*_reset.*``,
       ``memory.readback.fifo_read_ready*``
     - ``memory.readback.*``
     - reset request of the readback engine, reset synchronizer on each side,
       write side released after the read side
     - reset
   * - readback abort
     - USB
     - SDRAM
     - ``memory.readback.sync_abort.*``
     - ``memory.readback.abort_level*``
     - two-flop synchronizer
     - direct, two-flop
   * - abort acknowledge, engine ready
     - SDRAM
     - USB
     - ``memory.readback.sync_to_usb.*``
     - ``memory.readback.*``
     - independent bits, two-flop synchronizers
     - direct, two-flop
   * - domain reset toggles
     - core
     - reference
     - ``resets.sync_toggle.*``
     - ``register_file.reset_toggle*``
     - ``DOMAIN_RESET`` toggles (3 independent bits), two-flop synchronizers
     - direct, two-flop
   * - core PLL lock
     - core PLL
     - reference
     - ``resets.sync_lock.*``
     - ``clocks.core_pll``
     - two-flop synchronizer
     - direct, two-flop
   * - domain reset requests
     - reference
     - core, SDRAM, USB
     - ``core_reset.*``, ``sdram_reset.*``, ``usb_reset.*``,
       ``memory.channel?.channel_reset.*``, ``memory.channel?.reset_request*``
     - ``resets.*_reset_request*``
     - reset synchronizer per domain, and one per SDRAM channel
     - reset
   * - board reset
     - board reset
     - reference
     - ``resets.board_reset.*``
     - ``rst_n$tr_io``
     - reset synchronizer
     - reset
   * - clock stop toggle
     - forwarded A, forwarded B
     - core
     - ``path[[]?].sequencer.pin_sync.stage*``
     - ``path[[]?].sequencer.pin_divider*``, ``path[[]?].sequencer.pin_sync.in*``
     - top bit of a 4-bit counter clocked from the forwarded clock pad ahead of
       the PLL, changing every 8 pad clocks (93.3 ns), two-flop synchronizer in
       the core, judged over 16 quiet core cycles
     - direct, two-flop

The clock stop toggle is a single bit that changes once per 93.3 ns, so it
needs no delay bound beyond the synchronizer's own settling. The probe in
``runs/clock_tap_probe.md`` routed it in 1.09 ns (A) and 1.08 ns (B). The
routed design checked below (run 5) predates it, so its row has no arc there.

One crossing of the RTL has no arc in the netlist. The SDRAM pin clock drives
only the ODDRX1F cells of the clock pins, whose data inputs are constant, so the
SDRAM and SDRAM pin domains share no path. The bridge order error and its
synchronizer (``sync_tx_error``) are removed, because the bridge port cannot
reorder bytes and the flag had a constant input. The routed design checked
below (run 5) still contains that synchronizer.

Checking a routed design
~~~~~~~~~~~~~~~~~~~~~~~~

You run the check on a routed design that nextpnr wrote with ``--write``:

.. code-block:: sh

   make crossings ROUTED=build/pnr/seed1/placed.json CROSSINGS_RUN="seed 1"

.. list-table:: Variables of ``make crossings``
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``ROUTED``
     - ``$(BUILD)/pnr/seed$(SEED)/placed.json``
     - routed JSON to check
   * - ``CROSSINGS_RUN``
     - ``seed $(SEED)``
     - name of the run, printed in every report line
   * - ``CROSSINGS_LIST``
     - ``doc/clocks_resets.rst``
     - document holding the two tables
   * - ``CROSSINGS_OUT``
     - ``$(BUILD)/crossings``
     - folder for the dump, the SDF, the nextpnr log and ``report.json``

The target loads the routed JSON into ``nextpnr-ecp5`` with ``--run``, which
dumps its cells, nets and routed sink delays (``scripts/crossings_extract.py``),
and writes the design's SDF with ``--sdf``. ``scripts/check_crossings.py`` then
traces the data, enable and reset pins of every flop, RAM port, I/O register and
receive primitive back through the logic to the registers that drive them, and
treats every source of another domain as a crossing arc. The check fails on an
arc that no row lists, on a listed row with no arc (other than a planned one),
on a broken bound, on a clock root or source that no domain names, on a clock
that reaches a data pin, on a missing input file, an unparsed table or SDF line,
or an unrouted net. Delays are the min and max figures of nextpnr's own timing
model for speed grade 7, as written in the SDF. The figures of each run are in
the crossings run record.

The check does not cover the recovery of a released reset within one period of
its clock. nextpnr times the LSR pins of flops in their own domain, so that bound
is part of the routed clock figures, not of this check.

Resets
------

Every reset synchronizer has two flops, asserts its output asynchronously and
releases it on its own clock. The released reset must reach every flop it clears
within one period of that clock, so that all of them leave reset in the same
cycle. This recovery bound is also to be checked in the routed design of each
release.

.. list-table:: Domain reset synchronizers
   :header-rows: 1

   * - Domain
     - Input
     - Released
   * - reference
     - ``rst_n``
     - two reference cycles after ``rst_n`` rises
   * - core
     - core request of reset control
     - two core cycles after the request falls
   * - SDRAM
     - SDRAM request of reset control
     - two SDRAM cycles after the request falls
   * - SDRAM channel 0, SDRAM channel 1
     - SDRAM request of reset control, into a synchronizer inside each channel
     - two SDRAM cycles after the request falls, which can be one cycle apart
       from the rest of the domain because the synchronizers resolve on their
       own, and nothing uses a channel before its ready flag
   * - USB
     - USB request of reset control
     - two USB cycles after the request falls, which needs ``usb_clk`` running
   * - word A, B
     - ``word_release`` of the receive unit, low while the sequencer holds the
       word domain or the core is in reset
     - read side two core cycles after the release, write side (the whole word
       domain) two word cycles after the read side is out

Reset control runs on the reference clock. It synchronizes the core PLL lock and
the three ``DOMAIN_RESET`` toggles and drives the three reset requests.

* The board reset asserts all three requests. When it ends, the USB request
  falls after one reference cycle. The core and SDRAM requests stay asserted
  while the core PLL is unlocked and for 16 reference cycles (640 ns) after its
  lock is seen.
* A loss of lock of the core PLL resets the core and SDRAM domains together, for
  as long as it lasts and 16 reference cycles more.
* A ``DOMAIN_RESET`` request is carried out after a delay, so that its reply
  leaves first: 64 reference cycles (2.56 us) for the core and SDRAM domains and
  4,096 (164 us) for the USB domain. The request is then held for 16 reference
  cycles (640 ns).
* A core reset clears the toggle flops, so toggle changes are ignored while the
  core request is asserted or its hold is running, and in the cycle after.

Crossings that carry state between two domains are reset as one unit. The
halves of each ``handshake_sync`` have a reset synchronizer fed by the AND of
both domain resets, followed by two plain flops, so a reset of either domain
clears both halves, each on its own clock edges. The asynchronous FIFOs take
one reset request instead. Their read side clears on its own edges in the same
way, and the write side leaves reset only once the read side is out. The write
side of an input FIFO clears at once, because the word clock can stop, and the
readback FIFO's write side clears on its own edges once the read side is clear.
The register crossing is a four-phase handshake whose halves are cleared by
their own domain resets only. Each half sees the other's level through a
two-flop synchronizer and drops a word whose level falls before it is taken.

.. list-table:: Joint crossing resets
   :header-rows: 1

   * - Crossing
     - Held while
   * - register request and reply
     - the half's own domain in reset; a request or reply in flight is then
       dropped, never delivered twice
   * - staging command and reply
     - core or SDRAM in reset, with the same outcome for a word in flight
   * - readback request
     - SDRAM or USB in reset, with the same outcome for a request in flight
   * - input FIFO A or B
     - ``word_release`` low
   * - readback FIFO
     - the readback engine's reset request, asserted by an SDRAM reset and by
       an abort

At power-up the order is: the reference domain, then the USB domain, then the
core and SDRAM domains once the core PLL has locked. The SDRAM controllers then
wait 200 us and initialize the memory, and staging resynchronizes with the trace
writer. Each receive direction starts when its own PLL locks, independently of
the other. What each domain reset does to the ports is given in the
specification, under Domain resets.

Reset assertion paths
~~~~~~~~~~~~~~~~~~~~~

A reset synchronizer asserts its output without a clock, and every flop that it
clears asynchronously changes at that moment too. Such a change is safe where it
reaches a register that the same reset clears, because that register is then in
reset as well. A reset that always asserts together with the synchronizer
counts as the same reset, for example its own input or a reset fed by the AND
of both. Anywhere else the change arrives at an arbitrary point of the
destination's clock cycle, and two flops of one register or state machine can
take different values at one edge. The assertion must therefore reach another
register only through a flop of the destination's clock that the reset does not
clear, as a synchronizer's first stage does.

``scripts/check_reset_paths.py`` checks this on the synthesized netlist. It
finds every reset synchronizer by its structure (two or more flops on one clock
and one asynchronous clear, the first shifting in the released level) and fails
if it finds none, or if a flop of ``reset_sync`` is left out of a chain. From
the output of each synchronizer and from the Q of every flop that it clears, it
traces forward through LUTs, carry chains, wide multiplexers and distributed RAM
reads, and stops at flops, block RAMs and I/O cells. It reports each data,
enable and synchronous set or reset pin of a flop, and each write enable,
address and data pin of a RAM, that it reaches on a register that the same
reset does not clear asynchronously. It also reports an asynchronous reset pin
that the trace reaches without holding it asserted, because the assertion then
changes that flop at an arbitrary time or releases it. A flop whose data pin is
driven straight from the traced Q and whose own Q feeds exactly one flop of its
clock is a synchronizer stage and is not reported. You run it after synthesis:

.. code-block:: sh

   make reset-paths

Every reported path must match a row of the table below, or the check fails.
It also fails on a row that matches no path, on an unparsed table line, on a
cell it cannot trace through, and on a netlist that holds no ``TRELLIS_FF`` or
``LUT4`` cells. A register is named after its RTL signal where synthesis kept
one, otherwise after the source file and line of its ``always_ff`` block, or
after its cell. In the Destination column, "without a reset" limits a row to
registers and RAM ports that no asynchronous reset clears, and "on its clock"
to those clocked like the traced flop.

Continuous integration runs the target with ``RESET_KNOWN_MISSES`` set to a
file of paths that fail for a stated reason, one pattern of reset, through flop
and destination a line. A path that no pattern names still fails, and so does a
pattern that names no failing path.

.. list-table:: Reset assertion paths into logic
   :header-rows: 1

   * - Path
     - Reset
     - Through
     - Destination
     - Reason
     - Bound
   * - data without a reset
     - ``*``
     - ``*``
     - ``*`` without a reset, on its clock
     - A register or RAM port without a reset holds data that flops cleared
       by the same reset qualify (valid flags, pointers, state), so a value
       taken at the asserting edge is not used before those flops have been
       released and have loaded it again. It acts as the plain flop of the
       destination's clock through which any later use passes.
     - one period of the clock, as for a synchronizer's first stage
