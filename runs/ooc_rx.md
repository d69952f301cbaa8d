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
| 9 | one stamp adder, 6-bit lag, synchronous slot clears (below) | 128.02 MHz | 190.62 MHz | 4,301 | 4,391 | 2,651 | 7 |
| 10 | deskew windows open only after eight quiet slots (below) | 114.30 MHz | 180.38 MHz | 4,295 | 4,389 | 2,655 | 7 |
| 11 | stamp error compared by bit tests (below) | 123.29 MHz | 180.02 MHz | 4,217 | 4,291 | 2,655 | 7 |
| 12 | lane delay outputs from a shared three-step shift (below) | 124.55 MHz | 213.31 MHz | 3,988 | 4,062 | 2,655 | 7 |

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

Up to run 8 the unit was well above the 1,800 LUTs that the requirements estimate for one receive direction. Runs 9 to 12 remove logic that synthesis had inflated, without changing a function of the specification. To see where the LUTs go, `rx_direction` was synthesized alone with the hierarchy kept and the flags of the whole image (`read_slang --keep-hierarchy`, `synth_ecp5 -nowidelut -noflatten`, the real `rx_phy` with the Yosys cell library for its primitives). The figures below come from that run, at commit `e4698a2` before and `5bb279a` after. LUT4 equivalent is LUT4 plus two per CCU2C.

| Module | LUT4 before | CCU2C before | LUT4 equivalent before | LUT4 after | CCU2C after | LUT4 equivalent after | FF before | FF after |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| `rx_word_align` | 148 | 16 | 180 | 148 | 16 | 180 | 58 | 58 |
| `rx_descrambler`, 4 lanes | 980 | 0 | 980 | 864 | 0 | 864 | 336 | 336 |
| `rx_lane_delay`, 4 lanes | 1,228 | 0 | 1,228 | 1,012 | 0 | 1,012 | 360 | 360 |
| `rx_lane_delay`, lane 0 trail | 273 | 0 | 273 | 169 | 0 | 169 | 80 | 60 |
| `rx_deskew`, own logic | 322 | 0 | 322 | 340 | 0 | 340 | 196 | 200 |
| `rx_gearbox` | 727 | 0 | 727 | 601 | 24 | 649 | 481 | 481 |
| `rx_stamp` | 198 | 158 | 514 | 210 | 71 | 352 | 190 | 190 |
| input FIFO (`async_fifo`, 7 DP16KD) | 62 | 15 | 92 | 62 | 15 | 92 | 84 | 84 |
| `rx_direction`, own logic and synchronizers | 377 | 96 | 569 | 193 | 30 | 253 | 871 | 786 |
| Total | 4,315 | 285 | 4,885 | 3,599 | 156 | 3,911 | 2,656 | 2,555 |

The whole direction drops by 974 LUT4 equivalents (20%). The changes were:

* Run 9. Every symbol time used to get its own 48-bit stamp from three adders ahead of the gearbox, and the gearbox then picked one of them with a 48-bit select. A block completes only with at least two symbol times held, so only the opening slot's stamp is ever used. The stage ahead of the gearbox now passes the stamp with a 7-bit signed lane 0 offset per slot, and the gearbox adds the offset of the slot that opens the next block, in one 48-bit adder.
* Run 9. The lane 0 lag travels through the trail delay in 6 bits instead of 8. The lag is at most 7 valid slots plus one unit per word for the ahead corrections, and during a flush drain it can grow by one unit for each quiet or drain word. That bounds it near 21 units, against the 64 that 6 bits carry.
* Run 9. The clears of invalid slots in the descrambler's classify register and ahead of the gearbox took one LUT per symbol bit (216). Those registers no longer have an asynchronous reset, so the clear maps onto the flip-flops' synchronous reset. They are loaded on every word clock, and the count that clears them is reset, so they hold zeros within one word after the clock starts.
* Run 11. `rx_stamp` compared the 49-bit stamp error with `STAMP_RELOAD` and `STAMP_BOUND` in four signed compares, and each became its own carry chain. The decisions now come from the error's sign, an OR or AND of its high bits and a compare of its low 9 or 2 bits. The new form was checked against the old compares for every error from -3,000 to 3,000 and 100,000 random values in Icarus.
* Run 12. Each lane delay picked its three output slots with an 8:1 mux each. The line is now shifted by 7 minus the delay in steps of 4, 2 and 1, which the three slots share, so a bit column takes 13 two-input muxes instead of 21. A 9-bit lane falls from 307 to 253 LUT4. The new lane delay was equivalent to the old one over 200,000 random cycles with random counts and delay changes, in Verilator and Icarus.

The blocks of every receive testbench case were compared in Verilator after run 9 with those of commit `e4698a2`, and after runs 11 and 12 with those of commit `8866bca`, and are identical bit for bit. Run 10 moves the point where deskew locks, so the blocks begin later. The symbol times that both versions deliver carry the same symbols and stamps, except in the word boundary slip case, whose data are garbled on purpose.

Two changes were tried and not kept. A lane delay that keeps its positions in three banks by position mod 3, with a rotation on each side instead of the shift by the count, was equivalent to the shift version over 200,000 random cycles in Verilator and Icarus. It took 284 LUT4 per lane instead of 307 but 112 flip-flops instead of 90, and the trail grew from 205 to 216 LUT4. With its selects decoded once in `rx_deskew` for every lane, the lanes fell to 254 LUT4 but the shared decode added about 190, so the direction grew to 4,273. Holding the shift history under a clock enable on words without valid slots gave 308 LUT4, because synthesis had already done it.

After run 12 the unit is still 2.2 times the estimate. What remains is mostly the five lane delays (1,181 LUT4), the four descramblers (864), the gearbox (649) and the stamp counter (352). A lane delay takes about 28 LUT4 per bit column and the gearbox about 3 per bit of its five entries, and no smaller structure was found in this work. The per-unit synthesis table in `runs/unit_table.md` gives the receive units of the whole image.

In the whole image, `make synth` gave 67,220 LUT4 and 5,164 CCU2C at commit `e4698a2` and 65,800 LUT4 and 4,899 CCU2C at commit `e858517`. `make pack` then gave 81,870 and 79,892 TRELLIS_COMB of 83,640 (97.9% and 95.5%). Both fail the specification's packing bar of 80%:

```
check_pack: FAIL TRELLIS_COMB 81,870 of 83,640 (97.9%) <= 80% (66,912)
check_pack: FAIL TRELLIS_COMB 79,892 of 83,640 (95.5%) <= 80% (66,912)
```

## Deskew with SKP ordered sets back to back

The receive testbench has a new case, back-to-back SKP, with runs of six SKP ordered sets in its traffic and lane delays 0, 2, 4 and 6 on A and 6, 1, 7 and 2 on B. The COMs of such a run are 4 symbol times apart, and a deskew window of eight slots opened on a later COM of the run paired it with the next set's COM on lanes more than 3 symbol times apart. Two such windows in a row relocked deskew on wrong delays. Before run 10 the case failed in Verilator:

```
FAIL at 9913000000: A COM on 2 lanes of a symbol time
FAIL at 9993000000: B COM on 3 lanes of a symbol time
check_blocks: FAIL: A segment 0, logical 341 to 3788 in order, first mismatch at received 525
check_blocks: FAIL: B segment 0, logical 340 to 3788 in order, first mismatch at received 526
```

Run 10 opens a window only after eight valid slots without COM on any lane, so a run of SKP ordered sets opens one window at its first COM. The case then passes in Verilator and Icarus, and every earlier case still passes. The rule costs about 20 LUT4. Run 10 alone fell to 108.68 MHz on seed 2 (114.30 MHz on seed 1), on the stamp counter's compare chains, which run 11 then removed.

## Clock stop and the divider's restart

The clock-stop timing in simulation depended on where the word divider model restarts. The model (`sim/primitives/CLKDIVF.sv`) now takes `+divider_restart_halves=N`, which holds its count for N more half periods of the edge clock after every reset but the first, so the divider comes back N bit times later. The realignment case checks its exact slips after the stop, and a second run restarts the divider one bit time later:

| Divider restart | Slips, A | Slips, B | A up after its link-down | B up after its link-down |
|---|---:|---:|---:|---:|
| as modelled | 2 | 1 | 60.0 us | 36.1 us |
| one bit time later | 1 | 0 | 36.1 us | 10.7 us |

Both runs deliver every logical symbol time after the link-up. By hand, with the divider two and three bit times later, the case failed (`FAIL at 140911000000: B link-up count 1`, and then A as well), because the second segment of about 10,000 words leaves room for four slips at most. The behaviour is inherent, since the divider restarts on an edge that the design does not choose, so the specification now states it under Word alignment: each slip adds one trial of 2,064 words, up to 169 us, and symbol times that arrive before the link-up record are not delivered. The short clock-stop case keeps sending B's data one bit time earlier after the stop, to stay within its second segment.

The whole of `tests/rx/run.sh` ended with 23 passed, 0 failed, in 99 s of wall time for both simulators.

## Not checked

Runs 1 to 6 used seed 1 only, and run 7 seeds 1 and 2. The real PHY (PLL, ECLKSYNCB, CLKDIVF and IDDR71B on pins) was not placed here. The stub's own flip-flops are not part of the design. The flush was checked in the receive testbench only. The top-level testbench and the four-state run were not rerun with it, so it is not known yet whether the reference model accepts the padding idle symbol times before a link-down record.

Runs 9 and 10 used seeds 1 and 2, and runs 11 and 12 seeds 1, 2 and 3. On the word clock run 11 gave 124.47 MHz on seed 2 and 128.45 MHz on seed 3, and run 12 gave 116.27 MHz on seed 2 and 122.93 MHz on seed 3. Run 12 therefore keeps only 2% of margin on its worst seed. Its worst word-domain path on seed 2 is again the descrambler's slot walk (8.60 ns, 1.93 ns logic and 6.67 ns routing), as in run 11 (8.11 ns on seed 1). The four-state run (`tests/fourstate/run.sh`) passed with the RTL of run 12 (7 passed, 0 failed). The top-level testbench (`tests/top/run.sh`) ended with 14 passed, 1 failed, the failure being its listed known miss, the `errors` case. The coverage run was not rerun. Skew above 7 symbol times was not simulated. The realignment case at two restart phases runs in Verilator only.

Run 8 used seed 1 only. Its probe was packed, not placed or routed. The realignment case covers one and two slips after a clock stop, not the worst case of six. A second segment long enough for six slips would take about 76,000 symbol times, more than the front-end model's 65,536 lines. Icarus does not run the wrong bit position, word boundary slip and realignment cases.

## Run 13: PAD training sets, commit `8769ba4`

The descrambler opens the training-set body on PAD after COM as well as on a
data symbol; the "data or PAD" test is taken a cycle early beside the COM and
SKP tests, so the LFSR walk is no longer. `tests/rx/ooc.sh`, seed 1:

| Commit | clk_p (word) | core_clk | Logic cells |
|---|---|---|---|
| before | 124.55 MHz | 213.31 MHz | 4,062 |
| `8769ba4` | 126.45 MHz | 169.89 MHz | 4,016 |

Both pass 114 MHz. Only seed 1 was run.
