# Merge and packer out of context at 83 MHz

The merge, the packer and the whole merge path (two record FIFOs, merge, packer,
capture control) were synthesized and placed alone on the LFE5U-85F, speed grade
7, CABGA554, with every port left unplaced. The target is 83 MHz, a third above
the 62.5 MHz core clock. All runs used the default seed.

```
yosys -l build/merge/ooc/TOP.yosys.log -p "read_slang rtl/common/analyzer_pkg.sv \
  rtl/common/sdp_ram.sv rtl/core/record_fifo.sv rtl/core/merge.sv rtl/core/packer.sv \
  rtl/core/capture_control.sv rtl/core/merge_path.sv --top TOP; \
  synth_ecp5 -top TOP -json build/merge/ooc/TOP.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 83 \
  --placer static --json build/merge/ooc/TOP.json \
  --report build/merge/ooc/TOP.report.json --log build/merge/ooc/TOP.nextpnr.log
```

`TOP` is `merge`, `packer` or `merge_path`. LUT4 is the count from Yosys, COMB
the LUT sites that nextpnr reports (LUT4, carry halves and distributed RAM).

## Packer size

The first packer took 19,510 LUT4, more than twice the 9,000 LUTs of the
requirements' estimate for merge and packer. Synthesis built every body rotation
and every header select as a separate multiplexer tree per bit. The rotations were
rewritten as four explicit shift steps, and the header words of each slot were put
into the free banks below its body, so that one rotation per direction places
header and body together. That alone gave 17,288 LUT4, because synthesis folded
the header select into the rotation again. A register between the header insertion
and the rotation brought it to 7,857 LUT4. Dropping the row clears (a padded row
is masked as it leaves the window instead) and splitting the five-word control
record over both slots gave the final 7,170 LUT4.

| Step | Packer LUT4 |
|---|---|
| Multiplexer per bit | 19,510 |
| Shift steps, header words in free banks | 17,288 |
| Register after header insertion | 7,857 |
| No row clears, control record in both slots | 7,170 |

## Merge loop

The merge decides, pops and moves both read-aheads in one cycle. The loop runs
from the read-ahead through the 48-bit stamp compare and the pop back to the
read-ahead. Routing was 60 to 70% of every failing path.

| Run | Change | Top | LUT4 | COMB | FF | Fmax MHz |
|---|---|---|---|---|---|---|
| 1 | first placed version | merge | 755 | 1,025 | 301 | 165.10 |
| 1 | | packer | 7,857 | 9,089 | 2,822 | 91.68 |
| 1 | | merge_path | 16,399 | 19,431 | 7,581 | 76.42 fail |
| 2 | read-ahead as a ring in distributed RAM, merge registers raw heads | merge_path | 15,473 | 18,937 | 6,875 | 74.58 fail |
| 3 | stamps and lengths in their own ring, header entry freed a cycle late | merge_path | 15,453 | 19,097 | 6,877 | 86.97 |
| 4 | packer without row clears, control record in both slots | packer | 7,170 | 8,420 | 2,674 | 96.84 |
| 4 | | merge_path | 14,942 | 18,604 | 6,729 | 78.06 fail |
| 5 | stamp ring in flops, second read index | merge_path | 15,370 | 18,708 | 7,205 | 81.25 fail |
| 6 | bound registers loaded for both pop outcomes | merge_path | 16,157 | 19,495 | 7,325 | 79.83 fail |
| 7 | header registered out of block RAM, five read ahead | merge_path | 17,818 | 21,156 | 7,995 | 75.28 fail |
| 7 | | merge | 631 | 901 | 398 | 157.58 |
| 7 | | packer | 7,170 | 8,420 | 2,674 | 96.84 |
| 8 | keep on both pop outcomes | merge_path | 18,188 | 21,526 | 7,995 | 65.90 fail |
| 9 | back to run 5 (final), default seed | merge_path | 15,410 | 18,748 | 7,205 | 85.06 |
| 9 | seed 2 | merge_path | | | | 82.04 fail |
| 9 | seed 3 | merge_path | | | | 82.94 fail |

Run 1 failed on the read-ahead shift register, whose pop drove the enables of 384
flops:

```
Info: 4.02 ns logic, 9.06 ns routing
ERROR: Max frequency for clock 'clk': 76.42 MHz (FAIL at 83.00 MHz)
```

Run 2 replaced it with a ring and a read index, but the stamps then came out of
distributed RAM at the start of the loop, and the pop fed the 11-bit tail adder at
its end. Run 3 freed the header entry a cycle after the pop and passed at 86.97
MHz. Run 4 changed only the packer and the control slots and failed at 78.06 MHz
on the same loop, so the pass of run 3 was a lucky placement and not a margin.

Runs 5 to 7 shortened the loop itself. Synthesis had made the stamp ring of run 3
distributed RAM, so run 5 forced it into flops and added a second read index,
which took the RAM read and an adder off the start of the loop. Run 6 loads the bound registers with both
outcomes of the pop prepared in advance, so that the pop only selects. Its worst
path moved out of the loop to the header block RAM, whose clock-to-output delay is
5.05 ns:

```
Info:   clk-to-q  5.05  5.05 Source direction[0].fifo.header_bank[0].bank.memory.0.1.DOB17
Info: 6.25 ns logic, 6.28 ns routing
```

Run 7 registers the header as it leaves block RAM and reads five records ahead
to keep two records a cycle. Synthesis then moved the pop select back under three
LUT levels, and the worst path was again the loop (13.28 ns, 8.57 ns routing).
Run 8 marked the two prepared outcomes with `keep`, which made routing worse
(12.09 ns of a 15.17 ns path).

The RTL was returned to the structure of run 5, the smallest of the loop fixes,
and placed with three seeds (run 9). It meets 83 MHz on the default seed and
misses by about 1 MHz on seeds 2 and 3:

```
Info: Max frequency for clock 'clk': 85.06 MHz (PASS at 83.00 MHz)
ERROR: Max frequency for clock 'clk': 82.04 MHz (FAIL at 83.00 MHz)
ERROR: Max frequency for clock 'clk': 82.94 MHz (FAIL at 83.00 MHz)
```

All three worst paths are in the merge loop and end in the read-ahead state of
direction A, with 7.5 to 7.9 ns of routing. The merge loop therefore has no margin at 83 MHz. The worst of these
paths, 12.19 ns, would leave 3.8 ns of the 16 ns core period, but no run was made
at 62.5 MHz. The next step is a floorplan that keeps both read-aheads and
the merge together, which an out-of-context run cannot show.

A further run placed run 5 with `(* no_rw_check *)` on the memory of a copy of
`sdp_ram`. The shared cell infers read-during-write bypass logic when both ports
use one clock, 49 LUT4 and 75 flops for a 512 x 32 instance. The copy saved 1,684
COMB and 3,212 flops in the merge path and reached 82.82 MHz. The shared cell was
not changed.

## Figures

The merge and the packer together take 7,801 LUT4 (9,321 COMB) against the
estimate of 9,000, with no block RAM. The packer's row queue is 16 rows of
distributed RAM (128 DPR16X4). Each record FIFO takes 22 DP16KD (16 data banks and
two 512 x 96 header banks), 44 in all. The architecture plans 16 block RAMs for
both record FIFOs. Nothing in this record was placed with the rest of the design
or checked for hold.
