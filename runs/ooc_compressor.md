# Compressor out of context

The compressor was synthesized alone with `yosys synth_ecp5 -top compressor` and placed and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 83 --placer static`, driven by
`tests/compressor_smoke/ooc.sh`. The budget is 4,000 LUTs and 83 MHz. Neither is met: the best routed
result is about five times the LUT budget at a tenth of the frequency.

## Cause

The compressor walks the five symbol times of a block in one unrolled combinational loop, and each symbol
time can close a record, admit a new one and update the open run. Every wide value that the walk can change
is therefore re-multiplexed at each of the five steps, and the admission of a record at one symbol time
depends on the words and records already produced at the earlier ones. The first version wrote data words and
headers with indices computed inside that loop, which made a full 16-word and 4-slot crossbar at every write
site. Yosys handed ABC9 a netlist of 351,229 AND gates, and the run was stopped.

## Fixes tried

The smoke test passed after each step. Its queue wrap case, added with version 4, first failed on a slot
enable that did not wrap modulo 4 in the rotated queue, which was fixed before that version was run.

| Version | Change | AND gates into ABC9 | TRELLIS_COMB | FFs | Frequency |
|---|---|---|---|---|---|
| 1 | indexed writes inside the loop | 351,229 | not reached | | |
| 2 | events record their slot and position, one placement after the loop | 147,468 | not reached | | |
| 3 | stamps carried as 4-bit source codes, TS content compared once, drop counts as per-cycle deltas | 112,096 | not reached | | |
| 4 | data words packed in stages (body and DLLP words, then the gap, then TS content first), append slots rotated with the queue tail | 72,793 | 19,099 | 3,023 | 8.47 MHz |
| 5 | DLLP pattern kept as references to block words, one drop accumulator | 67,232 | 19,869 | 3,023 | 8.21 MHz |
| 6 | TS compare registered a cycle early, admission room reduced to small margins once per cycle | 66,780 | 20,005 | 3,024 | 8.75 MHz |
| 7 | record rules brought in line with the revised specification (cut bit, 8-word 16-symbol-time sets, gap at the window end), no append slot for a TLP that starts after symbol time 0 | 67,944 | 20,324 | 3,026 | 9.07 MHz |

Frequencies are after routing. Version 7 is the RTL now in the tree.

Versions 1 to 3 were stopped in ABC9 once the next change was ready, so they have no cell counts.

Lines from the version 7 reports:

```
Info: 	        TRELLIS_COMB:   20324/  83640    24%
Info: 	          TRELLIS_FF:    3026/  83640     3%
ERROR: Max frequency for clock 'clk': 9.07 MHz (FAIL at 83.00 MHz)
logic cells (TRELLIS_COMB): 20324
worst path: 32.62 ns logic, 77.69 ns routing
0 passed, 3 failed
```

The worst path of version 7 (110.31 ns) starts at `in_dllp_word`, goes through the DLLP pattern compare
into the run decision of the symbol time, then through the open-record state (`v_rec_phase`,
`v_rec_in_window`, `v_rec_count`, `v_rec_symbols`) of each later symbol time and the admission check, and
ends at `drop_stamp`. Versions 4 to 6 ended at `watermark` by the same chain, and in version 5 it started at
the TS content compare (121.75 ns), which registering that compare removed. The per-step changes moved the
frequency by about 10 % because the chain through five symbol times stays.

## Remaining work

The walk has to be split. The run decision at each symbol time must depend only on a narrow state (open
record kind, pattern position, admitted flag), with the DLLP and TS comparisons made in parallel against every
record that can be open at that symbol time, and a prefix network choosing among them. Counts, headers and
data placement then move to a second pipeline stage that works from per-symbol-time events. The closed-record
queue and the 16-word data port stay large in any form. By a count of their multiplexers, not measured
separately, they take roughly 1,500 and 1,300 LUTs as built.

## Not checked

Hold timing and seeds other than the default were not examined. The script itself ran versions 5 and 7.
Versions 4 and 6 were run with the same two commands from a copy of the script that wrote to another build
folder.
