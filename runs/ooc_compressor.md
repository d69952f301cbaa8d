# Compressor out of context

The compressor was synthesized alone with `yosys synth_ecp5 -top compressor` and placed and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 83 --placer static`, driven by
`tests/compressor_smoke/ooc.sh` (build folder set with `BUILD`). The budget is 4,000 LUTs and 83 MHz.
Neither is met. The restructured compressor closes at 38.29 MHz with 18,168 logic cells, against 9.07 MHz
and 20,324 logic cells before.

## Before and after

| Figure | Version 7, one walk | Version 8, staged |
|---|---|---|
| TRELLIS_COMB | 20,324 | 18,168 |
| TRELLIS_FF | 3,026 | 6,634 |
| Frequency after routing | 9.07 MHz | 38.29 MHz |
| Worst path | 32.62 ns logic, 77.69 ns routing | 6.50 ns logic, 19.62 ns routing |
| Cycles from parser output to record FIFO write | 2 | 5 |

Lines from the version 8 reports:

```
Info: 	          TRELLIS_FF:    6634/  83640     7%
ERROR: Max frequency for clock 'clk': 38.29 MHz (FAIL at 83.00 MHz)
logic cells (TRELLIS_COMB): 18168
achieved frequency: 38.29 MHz
worst path: 6.50 ns logic, 19.62 ns routing
0 passed, 3 failed
```

## Cause in version 7

Version 7 walks the five symbol times of a block in one unrolled combinational loop, and each symbol time
can close a record, admit a new one and update the open run. Every wide value that the walk can change is
re-multiplexed at each of the five steps, and the admission of a record at one symbol time depends on the
words and records already produced at the earlier ones. Its worst path (110.31 ns) started at
`in_dllp_word`, went through the DLLP pattern compare into the run decision, through the open-record
counts of each later symbol time and the admission check, and ended at `drop_stamp`. Versions 1 to 7 are
recorded below.

| Version | Change | AND gates into ABC9 | TRELLIS_COMB | FFs | Frequency |
|---|---|---|---|---|---|
| 1 | indexed writes inside the loop | 351,229 | not reached | | |
| 2 | events record their slot and position, one placement after the loop | 147,468 | not reached | | |
| 3 | stamps carried as 4-bit source codes, TS content compared once, drop counts as per-cycle deltas | 112,096 | not reached | | |
| 4 | data words packed in stages, append slots rotated with the queue tail | 72,793 | 19,099 | 3,023 | 8.47 MHz |
| 5 | DLLP pattern kept as references to block words, one drop accumulator | 67,232 | 19,869 | 3,023 | 8.21 MHz |
| 6 | TS compare registered a cycle early, admission room reduced to small margins | 66,780 | 20,005 | 3,024 | 8.75 MHz |
| 7 | cut bit, 8-word 16-symbol-time sets, gap at the window end, no append slot for a late TLP | 67,944 | 20,324 | 3,026 | 9.07 MHz |

## Version 8

The compressor is now five files and five register stages from the parser outputs to the record FIFO.

| Stage | File | Work |
|---|---|---|
| Scan | `compressor_scan.sv` | capture window per symbol time, each element's length and first symbol time (which may lie in an earlier block), end of a 16-symbol-time set, DLLP word compares within the block |
| Walk | `compressor_walk.sv` | run decisions on a narrow state (run kind, open, carried, record start, DLLP pattern length and phase), giving per symbol time the closes, starts, extensions, appended pattern words, junk and joined SKP sets |
| Fields | `compressor_fields.sv` | header of every record of the block (the carried one and one per start) from counts over symbol-time ranges, kept TLP body words, words per record, statistics and the block's first error |
| Records | `compressor_records.sv` | admission, drops, gap and link records, then a placement stage: closed-record queue, 16-word data port, drop counts, watermark and error log |

The walk passes only 1-bit results and small positions. Counts, header words and data placement follow
from those in the fields and placement stages. The TS content is compared with the previous 16-symbol-time
set in the scan stage, and the DLLP words of the next block are compared with the pattern entries a cycle
early. The DLLP pattern of the run that is open at the start of a block is followed on its own track, and a
run started in the block holds its DLLPs at fixed positions, so the walk only selects the extension bit.

Each start is checked against room that counts the records started earlier in its block as written, so the
checks do not depend on each other. A 1-bit walk then admits the starts in order with at most one gap record
per block. The room bases are registered a cycle ahead. Words written at the last clock edge are taken off
there because `data_free` shows them a cycle late, and space freed by the merge in the meantime is seen a
cycle later. Link records and the window-end gap record are written in cycles without a block, and a link
record waits until the placement stage holds no record, since the stamp of the last record is taken there.

| Step | Change | TRELLIS_COMB | Frequency | Worst path after the step |
|---|---|---|---|---|
| 8a | four stages, walk on a narrow state | 19,615 | 11.98 MHz | record fields, kept body words, admission, gap stamp |
| 8b | fields registered apart from admission, independent room checks | 20,172 | 18.71 MHz | `data_count`, room, admission, link stamp, window-end gap |
| 8c | room bases registered, link and window-end gap records only in cycles without a block | 17,979 | 25.81 MHz | walk, DLLP pattern |
| 8d | DLLP compares a cycle early, CRC state and set kind compare out of the walk | 18,523 | 28.50 MHz | drop counts added in series into the gap counts |
| 8e | drop counts summed in the placement stage | 19,265 | 30.78 MHz | walk, pattern sources |
| 8f | carried DLLP pattern on its own track | 18,797 | 36.11 MHz | admission, last record stamp, link stamp |
| 8g | set kind compare by position | 19,371 | 34.86 MHz | same as 8f |
| 8h | last record stamp and error log choice in the placement stage | 18,177 | 38.64 MHz | pattern compare select, carried pattern track, walk, clock enables of the pattern entries |
| 8i | pattern entries held as the carried track's entries and the last block's words, chosen by a 4-bit register | 18,168 | 38.29 MHz | walk, as below |

Steps 8g and 8i changed only the walk, and their small drops are placement noise. Step 8i takes the
96 pattern flip-flops off the end of the run decisions, which leaves the run decisions alone on the worst
path.

Synthesis of each stage alone (`synth_ecp5`, LUT4 and FFs) gives scan 645 and 54, walk 3,030 and 537,
fields 5,628 and 1,419, records with placement 7,714 and 3,271. The six record headers of the fields stage,
the closed-record queue with its four rotated append slots and the 16-word data port take most of the
logic.

## What limits timing now

The worst path (26.11 ns, 29 cells) starts at the walk's `run_open`, goes through the run decisions of the
five symbol times (run kind, open and carried flags, record start) and ends at a clock enable that depends
on the record start left open. Routing is 75% of it. The next step is to decide each symbol time's run
kind from the last deciding event before it (idle or junk, TLP start or end, DLLP end, set end, SKP set
start), which leaves only consecutive SKP sets and the run limit as a short chain, and to register the
record start before it drives any enable.

## Behaviour

The record stream of version 7 is kept, with these changes, each in line with the specification:

* At a flush, the symbol times of a partial ordered set or DLLP become junk symbol times of an idle run,
  joining an open idle run or starting one at the set's first symbol time. An open SKP set at a flush is
  counted as complete.
* An idle run is closed at the last symbol time of a DLLP or ordered set that follows it, not at its first,
  so that a partial set at a flush can still join it.
* Near a full record FIFO, a record can be dropped where version 7 admitted it, because records started
  earlier in the same block count as written and freed space is seen a cycle later.
* A partial set at a flush counts one framing error, not one per symbol time.

## Tests

`tests/compressor_smoke/run.sh` passes (52 passed, 0 failed): Verilator lint with `-Wall`, Icarus
elaboration and 50 testbench checks. The new cases cover a flush inside a TS1 after an idle run, inside an
EIOS after a TS1 run, inside a set after a DLLP, inside a SKP set, and DLLP patterns of three and two
entries across blocks. Version 7 fails the four flush cases and passes the others. The watermark checks
now wait 8 cycles after the last block, for the longer pipeline. `run.sh --planted` fails as it must
(51 passed, 2 failed). Icarus still prints 63 "sorry" messages on constant selects in functions called
from `always_comb` (version 7: 113).

The top-level testbench (`tests/top/run.sh`) was run on an export of the committed tree with the
compressor of step 8h, and on the same export with version 7. The two runs gave the same result for every
step. Step 8i was run on `fast_words` alone, with the same result. In 8
of 9 cases neither link came up (no block reached the parsers), so the traces held only the capture
records, and the compressor's listed failures (records before T1 dropped after a stop, the drain hang, TS
symbol order, 16-symbol unknown sets, the cut bit, TLPs dropped at light load) could not be observed. In
`fast_words`, direction A came up and all 199 records matched the model in both versions.

## Not checked

Hold timing and seeds other than the default were not examined. The smoke testbench runs in Verilator only,
and no netlist simulation was made.

## Third attempt

The third attempt keeps the five stages and their ports and changes how the walk decides, then works
down the worst path through the fields and records stages. Every step was timed out of context with
`tests/compressor_smoke/ooc.sh` (`--placer static`, default seed). The compressor now closes at
50.00 MHz with 19,554 logic cells and 6,668 flip-flops, against 38.29 MHz and 18,168 logic cells for
version 8. Neither budget is met.

| Step | Change | TRELLIS_COMB | Frequency | Worst path after the step |
|---|---|---|---|---|
| 8i | version 8, timed again on the same flow | 18,168 | 38.29 MHz | walk, run decisions |
| 9a | walk decided from the last deciding event | 18,614 | 42.82 MHz | admission room, from `field_carried_open` to `place_header_slot` and `data_count` |
| 9b | words and starts ahead of each start summed in the fields stage | 18,868 | 42.89 MHz | fields: record end, Fmt bit, limit compare, kept words, the new serial sums |
| 9c | kept body words from compares made a cycle early, sums as one count over the union of ranges | 18,868 | 45.01 MHz | records: `place_words`, data margin, room, admission, slots, `v_words` |
| 9d | all room checks as thresholds on the placement stage's words and records | 19,085 | 35.72 MHz | header threshold, admission, 48-bit gap stamp choice (reverted) |
| 9e | drop and gap stamps chosen a cycle later from the placement stage's headers | 18,799 | 47.96 MHz | placement: dropped counts added in series into the gap words |
| 9g | dropped counts added as a tree | 18,655 | 46.24 MHz | records admission loop through `v_words` |
| 9h | link record stamp from three compares side by side | 18,936 | 45.64 MHz | records admission loop through `v_words` |
| 9i | data room check only as a threshold, both outcomes of the carried record | 19,312 | 49.92 MHz | walk: carried DLLP pattern track, DLLP starts, `run_symbols` |
| 9j | run symbol count from start positions taken ahead of the starts | 19,561 | 48.91 MHz | walk: `run_symbols`, limit compare, run kinds (reverted) |
| 9k | run limit compares registered a cycle early for each count the run can carry | 19,554 | 50.00 MHz | records admission loop, from `place_appends` to `v_words` |

Step 9c was first timed with a fault in the kept-word compare (45.75 MHz, 18,993 cells) and timed again
after the fix. Step 9f was 9i's room check on top of 9e alone (44.07 MHz, 19,345 cells), where the link
stamp path of 9h was worst. The spread of about 2 MHz between steps that change only a side path is
placement noise, and the figures of 9e to 9h should be read with it in mind.

Lines from the 9k reports:

```
Info: 	          TRELLIS_FF:    6668/  83640     7%
ERROR: Max frequency for clock 'clk': 50.00 MHz (FAIL at 83.00 MHz)
logic cells (TRELLIS_COMB): 19554
worst path: 6.55 ns logic, 13.45 ns routing
```

### Walk

The walk no longer carries the open record through the five symbol times. Each symbol time either
decides the run kind after it (idle or junk first symbol time, TLP start, DLLP end, set end) or keeps
some of the kinds open before it (a SKP set keeps only an idle run, a first symbol time or a TLP end
closes a TLP). The run kind ahead of each symbol time is then one mux chain per kind bit over facts
known from the input registers. The carried run is followed alone. It lives on while each symbol time
lets its kind pass, and the run limit closes only this run, so the limit is a short AND chain. The
record start is left as the only chain that looks at which record is open, because a DLLP or set
extension depends on it, and it only reaches back to starts two and four symbol times earlier. The
end-of-block state, pattern track and symbol count are unchanged. Step 9k registers the run limit
compares a cycle early, one for a carried run and one for a run that is not open.

### Fields and records

The room check of each start needs the words and records started ahead of it in the block. Version 8
added them in series in the records stage. They are now one count over the union of the earlier
records' symbol time ranges in the fields stage, which is exact because the ranges of records started
in one block never overlap. Kept TLP body words compared the word count with a 12-bit limit chosen
by the record's Fmt bit and end. The counts inside a block are at most three, so their compares with
the 3- and 4-word limits are registered a cycle early, and the Fmt bit is taken from the first body
word after the STP symbol time, which a body word owned by that TLP always follows. A body word in
the STP symbol time itself counts 2,047 words ahead, as the 11-bit difference wraps there, and has its
own registered compare.

In the records stage, the data room check compares `place_words` with a threshold built from the
other registers, for the carried record admitted and not admitted, and the choice is made last. The
stamp of a first dropped record and of the gap record is chosen in the next cycle from the placement
stage's copy of the headers, which takes two 48-bit six-way choices off the end of the admission. The
dropped counts are added as a tree, and the link record stamp takes the latest of three stamps from
compares made side by side. Step 9d, which made the header and queue checks thresholds as well, put
two 10-bit compares in series on `place_appends` and was reverted to the margins of version 8.

### What limits timing now

The worst path (20.00 ns, routing 67%) is the admission loop of the records stage. It starts at
`place_appends`, goes through the header and queue margins and the room checks, the in-order admission
and the kept-word count, and passes `v_words`, the words that the placement stage takes next. The loop is a real one-cycle dependency, since a block's admission counts the records and
words of the block before it as written. Close behind it, at 20.03 ns in 9i, is the walk path from
`in_last` through the carried DLLP run's pattern track (`track_source`, `v_source`) and the DLLP starts
to `run_symbols`. The next steps are to make the header and queue checks thresholds without putting two
compares in series, to register the pattern track's per-DLLP results a cycle early, and to cut the
admission loop only where the record stream allows it.

Logic was not reduced. The six record headers remain. The parser allows at least four starts in one
block (a DLLP end, idle, a second DLLP end, idle), so at most one header slot could go, and only after
the records are numbered by start order instead of by symbol time through the fields and records
stages.

### Tests

`tests/compressor_smoke/run.sh` passes after every step (52 passed, 0 failed), and on the final tree. The planted fault of
`run.sh --planted` had to move, because the 12-bit compare it edited is gone. It now keeps a carried
TLP's body words up to its limit plus one, and the run fails as it must (51 passed, 2 failed). Icarus
prints 64 "sorry" messages on constant selects (version 8: 63).

Two random comparisons were run with Verilator against the version 8 files taken from the committed
tree, and are not kept in the repository. The walk alone was compared over 4,000,000 blocks of
unconstrained kinds, flags, lengths and DLLP word compares, with long idle and SKP stretches to reach
the run limit: no mismatch (1,000,000 blocks again after step 9k). Three faults planted in the new walk (the run limit, the set match and a
DLLP extension) each gave mismatches. The whole compressor was compared over 2,000,000 cycles of random
parser outputs, FIFO free space, window ends, truncation lengths and link events, which wrote 387,052
headers and 35,832 gap records: no mismatch in any output. This comparison found the wrapped word
count of a body word in the STP symbol time in the first version of step 9c.

### Not checked

Hold timing, seeds other than the default and the top-level testbench were not run for the third
attempt. No netlist simulation was made.

## Second design, functional fixes

The second design's unit testbench and the top-level cases found faults in the compressor, which
were fixed without changing its stages. Each group now keeps the carried run's set content beside the
block's own. Drops that share label 0 are added, admission requires `capture_open`, and the window
history for a flush comes from the last formed block. A link-down waits only for open records and
takes pending drops as its gap, link records wait for entry room, and the watermark follows the lagged
timebase only after the link-down record. Counters and the error log follow the capture window.
Records that start in an earlier block take that block's stamp step into account. The window-end gap
no longer waits for runs outside the window, and pending drops are cleared when a capture starts. An
index written as a cast conditional, which Icarus Verilog sized to 5 bits, is now a plain signed sum.

`bash tests/compressor/run.sh` gave 1,521 passed and 60 failed before the fixes and 1,571 passed and 10
failed after them. The 10 are the bench's `SYMBOL_TIMES` check, which expects 5 symbol times per block
fed where the register map counts only those inside the capture window, and they are listed as known
misses. `random_held_errors_22` in `make compressor-random` passes.

`scripts/ooc_compressor.sh` (seed 1) was run on the commit before the fixes and on the final one:

| Figure | Before the fixes | After the fixes |
|---|---|---|
| TRELLIS_COMB | 15,178 | 16,128 |
| TRELLIS_FF | 6,590 | 6,941 |
| TRELLIS_DPR16X4 in synthesis | 292 | 328 |
| Frequency after routing | 34.52 MHz | 34.43 MHz |

```
seed 1: TRELLIS_COMB 16128, TRELLIS_FF 6941, DP16KD 0, 34.43 MHz, worst path 6.08 ns logic, 22.97 ns routing
```

The set content adds 144 bits to each of the 16 groups and to the head register, which accounts for
the 36 extra distributed RAMs and most of the added flip-flops. The worst path after the fixes runs
from `w_equal_back` through the walk's DLLP pattern decision to `st_entry`, which the fixes did not
touch. A run on an intermediate commit, without the start-of-capture clear, gave 16,068 cells and
32.31 MHz with its worst path in `body_select`, so a spread of about 2 MHz between seed-1 runs is
placement noise. Only seed 1 was run. Neither run meets the budget of 8,000 logic cells and 83 MHz.

The top-level suite (`JOBS=2 bash tests/top/run.sh`) was run on the commit before the start-of-capture
clear, and `reset_sdram` again on the final commit. The trace check against the model passed in every
case that produced a trace except `reset_sdram`, which passes on the final commit. The cases still fail
on gap records at the host stop, because the capture control lowers `capture_open` at a stop, and on
the error logs, which take one entry per block where the register map asks for one per junk symbol
time.

## Third design

The third design replaces the walk with per-symbol-time decisions and a DLLP track, and the group queue
with a closed-entry row queue of fixed slots. It passes the unit testbench and the random comparison,
but it meets neither target. At `b813478` the whole unit took 15,818 logic cells against 8,000 and
closed at 43.67 MHz (seed 1) and 49.14 MHz (seed 2) against 83 MHz. After the steps below it takes
14,407 logic cells and closes at 53.47 MHz (seed 1) and 55.35 MHz (seed 2) at `da2316b`. The row queue
holds the worst path on seed 1, and the horizon of formation on seed 2. Every figure below was made with
`scripts/ooc_compressor.sh` (`synth_ecp5 -nowidelut`, `--out-of-context --freq 83 --placer static`), the
whole unit with `BUILD=build bash scripts/ooc_compressor.sh 1 2` and each stage with `TOP=<module>`. The
budget shares are those of the Capture and Trace Image Architecture, section Compressor and record FIFO,
subsection Budget.

### Row queue alone

The row queue (`compressor_rows.sv`, head row in registers, next row and content entry from distributed
RAM, two oldest slots expanded per cycle) was synthesized and placed alone before the other stages were
built, with `TOP=compressor_rows bash scripts/ooc_compressor.sh 1`.

| Figure | First row queue | Budget share |
|---|---|---|
| TRELLIS_COMB | 5,075 | about 2,500 |
| TRELLIS_FF | 1,690 | |
| TRELLIS_DPR16X4 in synthesis | 284 | |
| Frequency after routing, seed 1 | 57.98 MHz | 83 MHz |

```
seed 1: TRELLIS_COMB 5075, TRELLIS_FF 1690, DP16KD 0, 57.98 MHz, worst path 4.74 ns logic, 12.50 ns routing
```

The queue is twice its share. A first version that expanded the second slot from the head row and from
the next row separately and chose between the two entries took 3,451 LUT4 in synthesis and 5,419 cells.
Choosing the second slot's row before a single expansion took 3,159 LUT4. The three slot selections (the
oldest slot of the head row, the second of the head row and the first of the next row) are each a
nine-way choice over about 900 bits of header, stamp and content fields, and the 284 distributed RAMs
hold 641 bits of row and 496 bits of content per entry. The worst path ran from `rows_waiting` through
the carry chain of the lowest-slot pick and the slot choice into `entry_words`. The pick now uses a
prefix OR, which gave 4,934 cells and 61.14 MHz.

### Stages

Each stage was placed alone on seed 1. Formation has no module of its own: it is the logic left in
`compressor.sv` around the stage modules, so its row is the whole unit less the other stages, and it
includes the link records, the watermark, the room bits, the gap counts and, since `2dd7402`, the
carried DLLP run's pattern. Classification and the decision stage were placed at `da2316b`. The track,
the statistics stage and the row queue were placed at `1705a17`, whose files for those stages equal
those of `da2316b`, and the row queue gave the same figures as at `b813478`.

| Stage | Module | Budget share | TRELLIS_COMB, `b813478` | TRELLIS_COMB, `da2316b` | TRELLIS_FF, `da2316b` | Alone, seed 1, `da2316b` |
|---|---|---|---|---|---|---|
| Classification and decisions | `compressor_classify`, `compressor_decide` | about 2,000 | 807 + 1,472 | 846 + 851 | 1,628 + 42 | 172.86 MHz, 78.19 MHz |
| DLLP track, inside `compressor_decide` | `compressor_track` | (in the above) | 173 | 173 | 12 | 114.68 MHz |
| Row formation with admission and drops | `compressor` less the stages | about 2,000 | 7,248 | 6,421 | 2,543 | not placed alone |
| Row queues with expansion | `compressor_rows` | about 2,500 | 4,934 | 4,934 | 1,690 | 61.14 MHz |
| Body words, statistics and the error log | `compressor_stats` | about 1,500 | 1,357 | 1,355 | 647 | 74.10 MHz |
| Whole unit | `compressor` | 8,000 | 15,818 | 14,407 | 6,550 | 53.47 MHz (seed 1), 55.35 MHz (seed 2) |

```
seed 1: TRELLIS_COMB 14407, TRELLIS_FF 6550, DP16KD 0, 53.47 MHz, worst path 3.58 ns logic, 15.12 ns routing
seed 2: TRELLIS_COMB 14407, TRELLIS_FF 6550, DP16KD 0, 55.35 MHz, worst path 6.27 ns logic, 11.80 ns routing
compressor_decide seed 1: TRELLIS_COMB 851, TRELLIS_FF 42, DP16KD 0, 78.19 MHz, worst path 3.37 ns logic, 9.42 ns routing
```

Formation came down by 827 cells, which is still more than three times its share. A slot of the row
already held only narrow fields (kind, size, flags, count, idle field and a 6-bit offset), and the
capture window was already taken per symbol time from the classification stage, so the reduction came
from the stamps and the counts. Each opened record now carries an 8-bit stamp offset, corrected for the
stamp steps, in place of its own 48-bit stamp, and the block stamp is added once for each stamp that
leaves formation (the TLP record, the carried run, the open TLP and the horizon). The gap, first drop
and drop stamps are added a stage later, in the queue stage. The fields of the run and the TLP left open
are picked once through a one-hot select, the counts of runs opened in the block are 6 bits wide, and
the carried run's dropped symbol times are kept as a running sum. The row format and the ports of
`compressor_rows` are unchanged. The drop counts are still formed per record and summed per label, so
the seven sets of drop-count adders were narrowed but not merged into one.

The decision stage lost the 96-bit pattern register to formation, which took its cell count from 1,472
to 851 and moved those cells to formation. Classification gained 39 cells and 23 registers for the
decoded symbol time classes, less the kinds that the decisions no longer read.

### Steps

Up to `b813478` each step was placed on seed 1 only. From `8515e33` on, every step was placed on seeds 1
and 2, and the frequency column gives both. The whole-unit runs differ by about 2 MHz between steps that
touch only a side path, as in the second design.

| Commit | Change | TRELLIS_COMB | Frequency | Worst path after the step |
|---|---|---|---|---|
| `814c35f` | decisions, DLLP track and row queue in place of the walk and groups | 15,816 | 32.30 MHz | decisions: integer position compares of the segment search, into `f_carried_element` |
| `bfa847f` | segments as bit masks, the next block's limit compares from the registered run length | 15,834 | 38.95 MHz | kept body words: serial word count and limit compare, through `t_fmt` into the TLP slot |
| `bcfa8bf` | body words placed in their TLP side by side, word limits registered | 15,845 | 44.94 MHz | flush start, stamp offset and stamp add, drop counts, gap stamp, into `q_horizon` |
| `0a365b6` | first symbol times registered a stage early, pending watermark taken from `drop_stamp` | 15,795 | 44.90 MHz | admission, first drop, error log stamp choice, into `q_error_stamp` |
| `b8bedb3` | errors ordered a cycle after they are marked, lowest-slot pick by prefix OR | 15,769 | 45.34 MHz | decisions, then the stamp offset computed ahead of `f_offset` |
| `b813478` | stamp offset back in formation from the registered first symbol time | 15,818 | 43.67 MHz | decisions alone, as below |
| `8515e33` | 8-bit stamp offsets per opened record, the block stamp added once per stamp that leaves formation | 14,455 | 47.96 / 48.29 MHz | seed 1: `f_close_back` through the opened and carried drop counts and the label sums into `q_drop_symbols`; seed 2: decisions from `w_valid` through the set-run checks into `f_carried_element` |
| `b35cb78` | opened counts 6 bits wide, carried dropped symbol times as a running sum | 14,655 | 48.91 / 46.72 MHz | decisions: `st_run` and `w_ts_same` through `carried_before` into `f_carried_element` (both seeds) |
| `3c36dba` | corrected offset stored in the row slot (see Fixes below) | not placed alone | | placed with the next step |
| `0362028` | fields of the run and the TLP left open picked once, opened drops of a label merged by OR | 14,345 | 49.63 / 47.02 MHz | seed 1: decisions from `st_run` through the stretch counts into `v_open_idle`; seed 2: decisions from `w_valid` into the state registers |
| `2dd7402` | carried DLLP pattern kept in formation | 14,224 | 48.44 / 48.81 MHz | seed 1: `f_start` through TLP admission and the gap positions to the first-drop stamp and `q_row`; seed 2: `f_close_carried` through `c_drop_packets` and the label sums into `q_drop_symbols` |
| `daac0b2` | symbol time classes decoded in classification | 14,293 | 51.30 / 52.13 MHz | seed 1: the carried drop counts into `q_drop_symbols`; seed 2: admission and the gap chain into the gap stamps of `q_row` |
| `1705a17` | gap and first-drop stamps added, and label 0 summed, in the queue stage | 14,261 | 52.28 / 51.14 MHz | row queue: `rows_waiting` through the row RAM and the slot choice into `entry_words` (both seeds) |
| `56ef31d` | carried-set flags from the block and the state alone, idle limit by prefix OR | 14,300 | 56.37 / 52.83 MHz | row queue, as above |
| `648c072` | length of an opened run taken in parallel from its position | 14,365 | 55.24 / 54.07 MHz | row queue, from `row_read_pointer` or `rows_waiting` into `entry_words` |
| `5f94361` | offset check reported as a closed-entry queue overflow (simulation only) | not placed | | synthesis equal to `648c072` |
| `da2316b` | decisions read the last symbol time's kind only, one offset kept for the second gap | 14,407 | 53.47 / 55.35 MHz | seed 1: row queue; seed 2: horizon, from `st_stretch` through the stretch offset and `f_open_after` into the queue stage |
| `e018589` | merge with the integration line: row queue with registered picks, link-down stamp no earlier than the last record closed, first drop logged where it closes, the logged drop's and the last opened record's stamps added in the queue stage | 14,481 | 49.82 / 48.28 MHz | both seeds: link record stamp, from the row queue's `last_stamp` through the latest-of compares with `opened_stamp` and the watermark (three 48-bit carry chains in series) into `link_record` |

The decision stage alone went from 58.65 MHz at `1705a17` to 61.94 MHz at `56ef31d`, 75.19 MHz at
`648c072` and 78.19 MHz at `da2316b`. Commit `5f94361` changes only a simulation message, and its
synthesis gives the same cell counts as `648c072` (9,553 LUT4, 1,195 CCU2C, 6,550 FF), so it was not
placed.

### What limits timing now

On seed 1 the worst path (18.70 ns, 81% routing) lies in the row queue, from `row_read_pointer` through
the next row read out of distributed RAM and the slot choice into `entry_words`. The row queue alone
closes at 61.14 MHz. On seed 2 the worst path (18.07 ns, 65% routing) runs in formation from the
decision state `st_stretch` through the stretch offset of the horizon, `f_open_after` and the
open-record flags into the queue stage registers. Other paths of the stages are hidden behind these,
because nextpnr reports the worst path of a clock only.

The decision stage alone closes at 78.19 MHz. Its worst path runs from `st_run` through the carried
element and close decisions, `close_carried`, the carried-run flags and `open_back` into the enable of a
state register (14 logic levels). Three steps shortened the block-to-block feedback itself. The carried
set run is followed without a chain through the positions, because set ends lie at least four symbol
times apart, so only a set at position 4 can follow one at position 0 in the same block. The idle limit
close is the lowest candidate found by a prefix OR. The length of a newly opened run is formed in
parallel for each position. The DLLP track's three steps and the stretch counts still lie on the
feedback. A further register stage for the decisions was not added, because every remaining decision
output depends on the same feedback as the state.

Statistics alone closes at 74.10 MHz, its worst path running from `ft_words` through the body word limit
compare and the kept count into `ft_kept`. In the whole unit that path also starts at the admission of
the TLP in formation.

### Fixes at the top level

`pattern_loss` failed at `b813478` with 32 unknown ordered sets of direction A stamped one to three
units late (record 1556 stamped dcc1 against the model's dcbe). These sets begin in an earlier block
after A's word boundary slip, where blocks step by 5 to 7 units. Formation computed their stamps
correctly for its own use, but the row slot held the raw offset of the first symbol time, to which the
row queue adds the block stamp. The slot now holds the offset corrected for the stamp steps (`3c36dba`).
A simulation check reports an offset below -32, which the 6-bit slot field cannot hold, as a
closed-entry queue overflow.

`errors` no longer showed its fault at `b813478`. The error log of direction A reads c8c4 code 2 for
block c8c3 at entry 7, both before and after the steps, so nothing was changed for it.

| Case, `JOBS=2 bash tests/top/run.sh errors pattern_loss` | `3dca9e0` (RTL of `b813478`) | `648c072` |
|---|---|---|
| `pattern_loss`, record check | 7,504 passed, 32 failed | 7,536 passed, 0 failed |
| `errors`, record check | 2,329 passed, 0 failed | 2,329 passed, 0 failed |
| `errors`, A error log entry 7 | c8c4 code 2 | c8c4 code 2 |

On that branch both cases still failed the counters and error log step, because the top level tied the
error count to one. With the compressor's error count connected, both pass every step, and the
`pattern_loss` line has left the list of top-level known misses.

No unit case was added for either fault. The case files of the unit testbench have no statement that
makes a block step by more than 5 units, because their stamps advance by one per symbol time and jump
only at a link-down, so a record that begins before a stamp step cannot be written as a case. The fault
of `errors` was already absent.

### Tests

`bash tests/compressor/run.sh` gives 1,984 passed and 1 failed at every commit from `8515e33` to
`da2316b`, with the R26 to R30 cases merged in. The failing check is the listed known miss
`dllp_distinct_junk: expect first_gap`, whose first gap still comes at record 143. `make
compressor-random` (2,000,000 cycles) gives 290 passed and 0 failed at `1705a17`, `648c072`, `5f94361`
and `da2316b`, as it did earlier at `814c35f`, `bcfa8bf`, `0a365b6` and `b813478`.

The new offset check was seen to fail. With its bound moved from -32 to -1 in a copy of the RTL
(`COMPRESSOR_RTL` set to the copy, `--only ordered_sets`), it reported offsets -15, -13 and -2, and the
check `no closed-entry queue overflow` failed.

The row queue keeps the bench's overflow check: `compressor_rows.sv` reports `closed-entry queue
overflow` when a row or a content entry is written into a full RAM. With the row room bit forced to 1 in
a copy of the RTL (`COMPRESSOR_RTL` set to the copy, `--only drop_closed_queue`), the assertion fired at
16 and 17 rows held and the check `no closed-entry queue overflow` failed, as did the watermark check,
so the check was seen to fail on a bad design.

The top-level suite (`JOBS=2 bash tests/top/run.sh`) was run at `b813478` and again at `da2316b`,
with 10 passed and 21 failed both times. Every failing step is on the known-misses list of the
top-level cases, and at `da2316b` only the counters and error log steps, the case expectations of
`clock_loss` and the simulation step of `dllp_alt_idle` fail. In `dllp_alt_idle` the first gap came
35.512 us after the first DLLP at both commits, against the 35.53 us that the list gives for the
second design and the specification's derived 35.9 us. Between the two full runs, `errors` and
`pattern_loss` were run at the merge commit `3dca9e0` (the RTL of `b813478`) and at `648c072`, and
`pattern_loss` alone at `3c36dba`.

### Not checked

Hold timing was not examined. Formation was not placed alone. The area target and the timing target are
both missed: the whole unit is 6,407 cells above 8,000 and closes at 55.35 MHz at best against 83 MHz,
and formation alone is about three times its share. The carried-set rule of `56ef31d` relies on the
parser marking set ends exactly 4 or 16 symbol times after their first symbol time, which the
testbenches exercise but no check asserts.

## Flush junk repairs, commits `384f15a` and `a08c7d9`

Counting every junk symbol time of a partial element at a flush, logging the
flush as a block of its own, and marking a lone SDP ahead of a flush as a DLLP
that the flush cuts were timed with `bash scripts/ooc_compressor.sh`:

| Commit | Seed | Logic cells | Flip-flops | Fmax |
|---|---|---|---|---|
| `39de03f` (before) | 1 | 14,481 | 7,747 | 49.82 MHz |
| `384f15a` (framing count and flush entry) | 1 | 15,025 | 7,758 | 49.71 MHz |
| `584afe4` (base of the SDP change, rerun) | 1 | 15,025 | — | 49.71 MHz |
| `584afe4` | 2 | — | — | 51.25 MHz |
| `a08c7d9` (lone SDP at a flush) | 1 | 15,068 | — | 48.25 MHz |
| `a08c7d9` | 2 | — | — | 48.83 MHz |

The worst path in every run starts at the `q_opened` formation flops and runs
through the opened stamp to `row_fill` in `compressor.sv`, not through the new
logic. The unit still misses 83 MHz and 8,000 cells. The 544 cells that came
with the framing count and the flush entry were not broken down further. The
count is handed to the counters at most 7 a cycle through the existing 3-bit
increment. Hold timing was not examined.
