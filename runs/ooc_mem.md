# Memory subsystem out of context

The memory subsystem is synthesized with `synth_ecp5` and placed and routed alone with
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 166 --placer static`
(`tests/mem/ooc.sh`, full 3,072-row staging, default seed). Each clock gets its own target from
`tests/mem/ooc_clocks.py`, a third above its clock: 166 MHz for the SDRAM clock, 83 MHz for the core
clock and 80 MHz for the USB clock. The script fails unless every clock meets its target. Out of
context there are no pads, so nextpnr refuses `ODDRX1F` cells that do not drive a top-level pad. The
run therefore replaces the I/O registers with one fabric flop each (`tests/mem/ooc_io_registers.sv`)
and the data-bus tristates with plain drivers (`tests/mem/ooc_tristate_map.v`). The I/O register
packing itself is not covered by this run.

## Cause

On the earlier RTL the SDRAM clock reached 65.9 MHz. The trace writer offered `write_valid`
combinationally from the core-alive synchronizer and the row pointers, the controller chose its
command in the same cycle from the raw bank timers and row compares, and `write_accept`,
`write_idle` and the flush check went back into the trace writer, about ten LUT levels in one cycle.

```
ERROR: Max frequency for clock 'sdram_clk': 65.92 MHz (FAIL at 166.00 MHz)
Info: 3.39 ns logic, 11.78 ns routing
```

The core clock was held to 70.2 MHz by `row_ready`, which was decoded from the released pointer and
then gated all 96 staging write enables in the same cycle.

## Changes

The trace writer and the controllers now meet through registers. The trace writer reads staging
ahead on credits, one per free entry in the controller's 12-entry write queue, and pushes each word
with its address four cycles later. The controller returns a credit when it issues the WRITE. The
staging word no longer has to meet the command at a fixed cycle, and the data leaves the queue into
a register beside the I/O registers.

The controller chooses each command in two stages. The first stage judges the two entries that can
be at the head of the queue in the next cycle, one for each outcome of the command being chosen
now (a NOP or a WRITE), using timer limits computed three cycles ahead and row compares made a cycle
early. The second stage only picks between the two judgements. Every command other than WRITE is
followed by three NOPs, which covers the cycles in which the bank state behind these judgements is
out of date. Back-to-back WRITEs stay one per cycle within a page.

Every block RAM output of staging has two registers, one beside the block RAM and one near the word
select, because the block RAM clock-to-output of 5.05 ns leaves no room for the depth decode. Each
staging bank is therefore split into segments of 1,024 rows with their own block RAMs. The block
RAMs read on every cycle, the word select is decoded a cycle ahead into a one-hot select, and the
written-row and released-row decodes are registered. On the core side `row_ready` is a register that
counts the row taken in the same cycle, and the SDRAM-side reset still clears it at once.

A request that the USB side accepts while the readback engine is still leaving an abort after a
USB reset is now kept until the engine is idle. The longer read pipeline had opened this window,
and the testbench case for a read in the first cycle after a USB reset caught it. The readback FIFO
is also put in reset as soon as the abort starts, not after the reads in flight have returned.

## Figures

| Figure | Before | After |
|---|---|---|
| LUT4 | 3,559 | 5,466 |
| TRELLIS_FF | 1,318 | 6,231 |
| CCU2C | 187 | 301 |
| DP16KD | 97 (96 staging, 1 readback FIFO) | 97 (96 staging, 1 readback FIFO) |
| TRELLIS_DPR16X4 | 8 | 24 |
| sdram_clk | 65.92 MHz, fails 166 MHz and 125 MHz | 143.00 MHz, fails 166 MHz, passes 125 MHz |
| core_clk | 70.24 MHz, fails 83 MHz | 132.54 MHz, passes 83 MHz |
| usb_clk | 156.27 MHz, passes 80 MHz | 156.94 MHz, passes 80 MHz |
| Write efficiency, channel 0 | 0.9702 (32,768 words in 33,775 cycles) | 0.9666 (32,768 words in 33,901 cycles) |

The before column is the earlier RTL run on the same tree with 166 MHz on every clock. The after
column uses the per-clock targets. The write efficiency comes from the long capture in
`tests/mem/memory_tb.sv`, whose write stream is limited by the SDRAM and not by the rows offered.
In that run a refresh falls at nearly every page change, and the extra NOPs cost about 0.4%.

The steps in between were run with the same command, and each figure is the SDRAM clock:

| Step | sdram_clk |
|---|---|
| Registered boundaries, credits, one-stage command choice | 109.65 MHz |
| Judgements over registered queue entries, two registers per block RAM output | 125.49 MHz |
| Row compares a cycle early, compare with every bank before the bank select | 139.12 MHz |
| Block RAMs reading on every cycle | 136.22 MHz |
| One-hot word select | 123.67 MHz |
| Drained flag registered in the trace writer | 143.00 MHz |

The one-hot select fell back because the trace writer's start and resynchronization path, from the
controller's `write_idle` through the drained check to the channel address, became critical in that
placement. The last step registered the drained flag.

## What still limits

```
ERROR: Max frequency for clock 'sdram_clk': 143.00 MHz (FAIL at 166.00 MHz)
Info: 2.04 ns logic, 4.96 ns routing
```

The SDRAM clock misses 166 MHz by 1.0 ns. The critical path is inside the controller's write queue,
from a queue entry through the row compare with every bank, the bank select and the choice between
the kept, shifted and pushed entry into the registered match flag, six LUT levels with 5 ns of
routing. Splitting it again means comparing one more cycle ahead, at the cost of another NOP after
every bank command. The staging read path is close behind: a block RAM output register
placed far from its block RAM cannot be reached at 166 MHz, since the clock-to-output alone is
5.05 ns, and the block RAM output register (`REGMODE_B = "OUTREG"`) is not inferred by `synth_ecp5`.

Only the default seed was run. The target has not been eased and stays open at 143.00 MHz. The
SDRAM domain meets 125 MHz out of context, but with less margin than the third above its clock
that the other domains keep.
