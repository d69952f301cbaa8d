# Receive direction, out-of-context timing

The word domain of `rx_direction` was placed and routed alone at 114 MHz, which is the 85.714 MHz word clock plus a third. The PHY primitives cannot be placed without pins, so `tests/rx/ooc_phy_stub.sv` replaces `rx_phy`. The stub clocks the word domain from the `clk_p` port and fills the word from shift registers on the data pins. Everything else is the real RTL, including the input FIFO and the core-side synchronizers.

```
tests/rx/ooc.sh
  yosys: read_slang <rtl> --top rx_direction; synth_ecp5 -top rx_direction
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 114 --placer static --seed 1
```

Runs 1 to 3 used the default placer. From run 4 on, the script asks for the static placer, and run 4 is run 3's RTL placed that way, as the reference for the changes after it.

## Results

LUT4 is the synthesis count of LUT4 cells plus two per CCU2C carry cell. TRELLIS_COMB is the count that nextpnr reports after packing.

| Run | Change | Word clock (clk_p) | core_clk | LUT4 | TRELLIS_COMB | FF | DP16KD |
|---|---|---|---|---|---|---|---|
| 1 | first version | 46.00 MHz | 78.38 MHz | 4,202 | | | 7 |
| 2 | deskew window position as a 4-bit count | 61.17 MHz | 77.20 MHz | 4,956 | | | 7 |
| 3 | closed window registered before the delay compare | 101.10 MHz | 107.25 MHz | 5,308 | 5,410 | 2,238 | 7 |
| 4 | run 3 with the static placer | 103.22 MHz | 183.86 MHz | 5,326 | 5,424 | 2,255 | 7 |
| 5 | deskew, gearbox and stamp counter rewritten (below) | 103.12 MHz | 155.79 MHz | 5,123 | 5,197 | 2,531 | 7 |
| 6 | descrambler symbols classified a cycle ahead | 129.85 MHz | 186.88 MHz | 4,414 | 4,488 | 2,715 | 7 |
| 7 | pipeline flush before a clock stop (below) | 126.09 MHz | 178.83 MHz | 4,666 | 4,740 | 2,727 | 7 |
| 8 | word alignment on COM instead of the clock pair (below) | 130.48 MHz | 168.44 MHz | 4,864 | 4,950 | 2,757 | 7 |

Run 6 meets 114 MHz on both clocks, with 14% of margin on the word clock, and uses 17% fewer LUT4 than run 4. Run 7 still meets both, with 11% of margin on the word clock.

## Limiting paths and changes

In run 4 the worst word-domain path ran from the word register through the slot count into the 48-bit stamp adder (`rx_stamp`), with 3.2 ns of its 9.7 ns in two long routes. Once that was moved, the deskew window collection showed up next, as the earlier record expected.

Run 5 made these changes:

* The deskew window is collected in four registered steps. COM flags per slot and lane are registered first. A 3-bit down-counter then opens and closes windows of eight valid slots, with a new window allowed in the word that closes the last one, and the word's COM flags are registered in a line of ten valid slots per lane. Each lane's first COM in the closed window is found in the next cycle, and the latest offset and the candidate delays in the cycle after. Deskew locks about three word cycles later than before. The locking rule is unchanged.
* Each lane's 0 to 7 slot delay is a 7-entry history shifted by the valid count, with an 8:1 mux per output slot (`rx_lane_delay`). The muxes are built a bit column at a time, because a part-select at a multiple of 9 or 36 became a barrel shifter over the whole vector in synthesis (1,870 LUT4 for one lane at first, 307 after).
* The gearbox writes each slot straight into its place in a 5-entry block buffer, and slots that spill into the next block wrap round to entries 0 and 1. Each entry's slot select is decoded a cycle ahead from the next fill point.
* The slot count is computed from the word as it is registered, the stamp counter's pull decisions are registered instead of the difference, and the stamp adder takes one small step value. Lane 0's deskew correction of the stamp is split into an 8-bit subtract and the 48-bit add in the following cycle.
* Packing the valid slots to the front is written as two explicit muxes. The variable part-select before it had been mapped onto a MULT18X18D, which limited a trial placement to 74.88 MHz.

The blocks that come out of the stamp counter, packing and gearbox changes were compared with those of run 3's RTL in Verilator and are identical bit for bit. The deskew change only moves the point where blocks begin, and every symbol time delivered by both versions carries the same symbols and stamp.

Run 5 was then limited by the descrambler at 103.12 MHz, from `count_packed` through the three chained per-slot LFSR steps to the LFSR state (9.70 ns). Run 6 compares each symbol against COM and SKP and decodes the valid slots a cycle ahead in `rx_descrambler`, so that the chain carries only the LFSR and the TS1 and TS2 count. This removed most of the descrambler's logic as well.

In run 6 the worst word-domain path (7.70 ns) still starts in the descrambler's LFSR state and runs through the three slot steps into the first deskew register. If it needs more room, the three steps can be computed in parallel from the state advanced by 0 to 3 bytes and from the constants after COM.

## Flush before a clock stop

Up to run 6, the symbol times still in the word-domain pipeline when the forwarded clock stopped were never delivered. The top-level testbench lost 17 to 21 symbol times before each stop, the EIOS among them. Run 7 adds the flush described in the specification under Gearbox and block format. After 4 words without a valid slot, the deskew input gets empty slots until lane 0's delay line is empty, and a flag follows the last of them to the gearbox, which pads its partial block with logical idle. Invalid slots are cleared in the descrambler's classify register and past the count in the register ahead of the gearbox, so that the drained and padded symbol times are data 00.

Run 7 adds 252 LUT4 and 12 flip-flops. The two clearing stages take about 216 of those LUT4, one per symbol bit. The word-domain limit moved to the stamp counter, from the synchronized Gray timebase through its decode and the compensation adder into `target` (7.93 ns, 3.92 ns logic and 4.01 ns routing), which run 7 did not change. Seed 2 gave 125.88 MHz on the word clock and 195.27 MHz on `core_clk`, with the same cell counts.

```
Info: Max frequency for clock    'clk_p': 126.09 MHz (PASS at 114.00 MHz)
Info: Max frequency for clock 'core_clk': 178.83 MHz (PASS at 114.00 MHz)
```

In the receive testbench (`tests/rx/run.sh`, Verilator and Icarus), every logical symbol time of each segment now arrives, including the EIOS that ends the segment before the stop. After it come the symbol times that lane 0 still carried while the later lanes finished (3 on direction A with lane delays 3, 4, 5 and 6, none on B) and 1 to 4 padding idle symbol times. The last block was written 15 and 16 word clocks after the word with the last valid slot, inside the 32 quiet word clocks that the front-end model now sends before a stop. The largest timebase lead over a block's stamp at read rose from 37 units to 49, because a flushed block waits for the quiet words before it is written.

## Word alignment on COM

Packing the whole image stopped with `ERROR: IDDR71B 'path[1].receive.phy.g_pair[16].deserializer' D input must be connected only to a top level input`. The clock pad drove both the PLL input and a 17th IDDR71B that read the clock pattern, and nextpnr-ecp5 packs an IDDR71B only when its pad net has no other load. Run 8 removes that deserializer. `rx_word_align` now tries one bit position at a time and takes it after two full COM windows in a row within 4,096 words, as the specification states under Word alignment. The stub no longer has a clock-bits output and folds its control inputs into pair 0.

Run 8 meets 114 MHz on both clocks, with 14% of margin on the word clock, on seed 1 only. The new logic costs about 200 LUT4 and 30 flip-flops.

```
Info: Max frequency for clock    'clk_p': 130.48 MHz (PASS at 114.00 MHz)
Info: Max frequency for clock 'core_clk': 168.44 MHz (PASS at 114.00 MHz)
```

A probe with both real `rx_direction` instances, including `rx_phy`, on the pins of `constraints/analyzer_top.lpf` packed with `nextpnr-ecp5 --pack-only` and no error, with each data IDDR71B on its pad. In the receive testbench, direction B took 6 slips to lock after the word boundary slip case's reset, 289 us of search.

## Clock-stop case after run 8

The receive testbench's clock-stop case failed in both simulators once run 8 was in. After the clock returned, direction B's divider came up one bit position later than before the stop. The case's second segment of about 500 words ended inside the first 4,096-word trial, so B never came back up.

```
tb_rx: A link up at 17848000000, stamp 4308, 0 bit slips so far
FAIL at 24114000000: B link-up count 1
```

The case now sends B's data one bit time earlier from the first symbol time after the stop, with the front-end model's word boundary slip. Verilator and Icarus put the divider on the same position after the return, so one setting serves both. Slips after a stop are covered by a new Verilator case, realignment after a clock stop. It has the clock-stop case's first segment and a second segment of 30,000 symbol times of traffic (about 10,000 words). B keeps its data timing and needs one slip, and A's data go two bit times later after the stop, so A needs two. The testbench now also checks the number of slips after the last link-down.

The testbench used to skip its drain and stamp checks from any slip of the front end's word boundary to the link-down. A slip made while the clock is stopped garbles nothing, so the skip now starts at the first clock edge after the slip, and the clock-stop cases keep every check.

| Case | Simulator | Before | After |
|---|---|---|---|
| clock-stop | Verilator | B not up again, 1 failed | pass, A and B up 1.54 and 1.58 us after the return, no slip |
| clock-stop | Icarus | B not up again, 1 failed | pass, same times |
| realignment after a clock stop | Verilator | | pass, B up after 1 slip and 50.4 us, A after 2 slips and 98.5 us |

The whole of `tests/rx/run.sh`, both simulators one after the other, took 75 s of wall time and ended with 17 passed, 0 failed. Icarus simulates about 0.47 us per second here (the skew case, 11.2 us, took 23.8 s), so the wrong bit position, word boundary slip and realignment cases, with 129 to 548 us each, run in Verilator only. Icarus runs the skew and clock-stop cases. Run by hand in Icarus, the wrong bit position case passed as well and took 246 s.

## Resources

The unit is still well above the 1,800 LUTs that the requirements estimate for one receive direction. What remains is mostly the five lane delays (about 300 LUT4 each), the gearbox (about 1,100) and the stamp arithmetic. The added pipeline stages cost about 460 flip-flops.

## Not checked

Runs 1 to 6 used seed 1 only, and run 7 seeds 1 and 2. The real PHY (PLL, ECLKSYNCB, CLKDIVF and IDDR71B on pins) was not placed here. The stub's own flip-flops are not part of the design. The flush was checked in the receive testbench only. The top-level testbench and the four-state run were not rerun with it, so it is not known yet whether the reference model accepts the padding idle symbol times before a link-down record.

Run 8 used seed 1 only. Its probe was packed, not placed or routed. The realignment case covers one and two slips after a clock stop, not the worst case of six. A second segment long enough for six slips would take about 76,000 symbol times, more than the front-end model's 65,536 lines. Icarus does not run the wrong bit position, word boundary slip and realignment cases.
