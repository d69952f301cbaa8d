# Full-length rate runs

The rate runs simulate the whole image in Verilator with full staging (3,072
rows) and compare the SDRAM write rate, the burst absorbed before the first gap
and the gap records with their bars (`make rates`, `tests/rates/run.sh`). Every
trace is also compared record by record with the model, gap counts included, so
every drop is shown to be counted in a gap record.

## First compressor, commit `a9da8ef`

```
make rates
```

The whole target took 56 s on a built testbench (the first build took 44 s
with `-j 6`). Verilator ran at 78 us of simulated time per second in both runs.

| Run | Simulated | Wall time | Records | Check against the model |
|---|---|---|---|---|
| `saturated` | 1,658 us | 25.1 s | 60,315 | 60,315 passed, 0 failed |
| `mw256_65` | 1,700 us | 21.7 s | 12,081 | 12,081 passed, 0 failed |

| Figure | Bar | Measured | Result |
|---|---|---|---|
| SDRAM write rate, 230 to 1,400 us (1,170 us) | 700 MB/s over at least 1,000 us | 966.0 MB/s, 282,568 words | met |
| Lowest 100 us stretch of the same window | 700 MB/s | 965.4 MB/s | met |
| Gap records, `saturated` | present, counts exact | 5,047 gap records, 65,047 packets and 325,235 symbol times dropped | met |
| First gap after the first TLP, `saturated` | the specification's derived figure | 172.28 us, 17,177 records ahead | not compared, see below |
| Gap records, `mw256_65` | none | none | met |

Some lines from the run:

```
rates: saturated: rate: figures: window 230.000 to 1400.000 us (1170.0 us), 282568 words, 966.0 MB/s, lowest 100 us stretch 965.4 MB/s at 230.000 us
rates: saturated: gaps: figures: 60315 records, 5047 gap records, 65047 dropped packets, 325235 dropped symbol times
rates: mw256_65: gaps: figures: 12081 records, 0 gap records, 0 dropped packets, 0 dropped symbol times
rates: saturated: burst: FAIL: row 'Back-to-back minimum TLPs, both directions' of the specification's table Burst absorbed before the first gap
23 passed, 1 failed
```

The burst check failed because the specification on this commit has no table
"Burst absorbed before the first gap" yet, so the bar could not be read. The
same trace checked against the table of the second compressor's specification
(168.8 us and 16,875 records derived) gives 172.28 us and 17,177 records, but
that comparison mixes two designs and is not counted as met.

## Second compressor

`make rates` was run again on the integrated second design (commit `167c8e0`,
compressor at the functional fixes of `451876b`), with the same run list.
Every bar is met, the burst check included:

| Figure | Bar | Result |
|---|---|---|
| SDRAM write rate, 230 to 1,400 us | 700 MB/s over at least 1,000 us | 962.4 MB/s, 281,504 words |
| Lowest 100 us stretch | 700 MB/s | 961.6 MB/s |
| `saturated` trace | equal to the model, gap counts exact | 60,009 checks passed |
| First gap after the first TLP, `saturated` | 168.8 us and 16,875 records derived | 171.02 us, 17,053 records ahead |
| Gap records, `mw256_65` | none | none, 12,081 records equal to the model |

```
rates: saturated: rate: figures: window 230.000 to 1400.000 us (1170.0 us), 281504 words, 962.4 MB/s, lowest 100 us stretch 961.6 MB/s at 240.000 us
rates: saturated: burst: figures: first gap 171.02 us after the first TLP, 17053 records ahead (specification 168.8 us, 16875 records)
rates: mw256_65: gaps: figures: 12081 records, 0 gap records, 0 dropped packets, 0 dropped symbol times
24 passed, 0 failed
```

The bench built in 146 s and simulated at about 69 us of link time per second
of wall time, on a machine shared with four place-and-route runs.

## Not checked

The full 128 MB trace was not filled in these runs. The traces hold 359,139
words (`saturated`) and 233,277 words (`mw256_65`), so the runs cross staging
about seven and five times, not hundreds. The trace was dumped from the SDRAM
models, and only its first 4,096 and last 256 words were read over USB. Word
clocks and links ran at fixed offsets of at most 150 ppm, with no link loss.

## Third compressor design, commit `bddd219`

`tests/rates/run.sh` on the third compressor design, with the 1 ms
flow-control initialization run added, gave 33 passed and 0 failed.

| Figure | Bar | Measured | Result |
|---|---|---|---|
| SDRAM write rate, 230 to 1,400 us, `saturated` | 700 MB/s | 962.4 MB/s, 281,502 words, lowest 100 us stretch 961.6 MB/s | met |
| First gap after the first TLP, `saturated` | 168.8 us derived, 16,875 records | 171.02 us, 17,053 records ahead | met |
| Gap records, `mw256_65` | none | none | met |
| `fc_init_1ms`, InitFC1-P, -NP and -Cpl back to back on A | one record per `RUN_LIMIT`, no gap | 190 DLLP records closed at `RUN_LIMIT`, the others at SKP sets, no gap, trace equal to the model | met |

The rate and burst figures are those of the second design within rounding,
because staging and the SDRAM set them.

## Row-limited burst against the block phase, commit `584afe4`

The junk stream (a junk symbol time alternating with a DLLP with a CRC error,
mix `junk_dllp`, direction A, B idle) was run twenty times at top level with
random lane skews on both directions (0 to 7 symbol times a lane), link clocks
within ±300 ppm, word clocks within ±100 ppm and the reference within ±50 ppm,
drawn once into `tests/cases/top/burst_phase.txt`:

```sh
TOP_CASES=tests/cases/top/burst_phase.txt JOBS=5 tests/top/run.sh
python3 tests/top/burst_phase.py
```

```
burst_phase: 20 runs, 136 to 158 records (mean 147.1), 0.82 to 0.95 us
```

Records are counted on A from the first DLLP record to the first gap record.
The derivation in the specification gives about 143 records (0.86 us); the
scatter both ways comes from the stream's phase against the blocks (three or
four records a row) and from where the cycles without a block fall against
the drain. In every run the trace equals the model with exact gap counts and
the counters and error logs match (the `check` and `counters` steps pass).

The step that compares the received blocks with the logical streams failed in
18 of the 20 runs, which this setup is the first to show, because no other
top-level case sets lane skews:

* the received blocks of a direction stop matching the logical stream a few
  symbol times before the end of the matched stretch (17 runs; A in 11, B in
  16);
* events within 4 ns on both directions carry stamps 32.0 to 42.0 ns apart
  against the 31.7 ns that the testbench allows (8 runs).

Neither was looked into. Both stand in the README's known issues.

## Repaired design, commit `e3dc396`

`make rates` on the RTL of run 10 (the flush, descrambler, register crossing
and reset clear repairs) took 2.3 minutes and gave 33 passed, 0 failed:

```
rates: saturated: rate: figures: window 230.000 to 1400.000 us (1170.0 us), 281502 words, 962.4 MB/s, lowest 100 us stretch 961.6 MB/s at 240.000 us
rates: saturated: burst: figures: first gap 171.12 us after the first TLP, 17063 records ahead (specification 168.8 us, 16875 records)
rates: fc_init_1ms: figures: A 381 DLLP records over 258784 symbol times, 1.51 per RUN_LIMIT, 190 closed at RUN_LIMIT and 190 at a SKP set
```

The rate is unchanged from `bddd219`, and the first gap moved from 171.02 to
171.12 us.

## Row-limited burst bounds, commit `5b87336`

The twenty-run scatter above was a sample, not a bound. The bound now comes
from `scripts/row_burst_bound.py`, which follows the held-row count `R` cycle
by cycle with the row queue's pick rules and the admission's registered room,
over every stream offset against the blocks and every arrival pattern in
which a block reaches the core up to one word clock period late:

```
row_burst_bound: junk alternating with a DLLP with a CRC error: 130 to 162 records, 195 to 243 symbol times between the stamps
row_burst_bound: a distinct DLLP alternating with one junk symbol time: 128 to 157 records, 192 to 236 symbol times between the stamps
```

Reading the row counts found that the earlier derivation had the CRC-error
stream's rows wrong. The DLLP's last symbol time closes both the junk run and
the DLLP, so the rows hold 4, 4 and 2 records in turn, not 3 or 4. The
distinct-DLLP stream does close 3, 3 and 4, and its record stays open across
every block end, so it has a bound of its own.

The model was compared with the RTL through a temporary `$display` of
`held_rows`, `room_rows` and the row writes in `compressor.sv` (direction A),
which is not committed. Over the 200 top-level runs below, it gave the RTL's
held-row count in every cycle of the burst and the same record count in every
run. On the compressor bench, `dllp_distinct_junk` and four copies with 1 to 4
idle symbol times in front (not committed) gave 143, 142, 142, 141 and 140
records, each equal to the model's.

`tests/cases/top/burst_phase_200.txt` holds the twenty cases above and 180
more drawn the same way, with training lengths of 44,000 to 44,100 symbol
times. On this commit it took 3.6 minutes with 12 jobs:

```sh
TOP_CASES=tests/cases/top/burst_phase_200.txt JOBS=12 tests/top/run.sh
python3 tests/top/burst_phase.py
```

```
burst_phase: 200 runs, 134 to 158 records (mean 145.3), 0.80 to 0.95 us
```

| Figure | Derived bound | 200 top-level runs |
|---|---|---|
| Records from the first DLLP to the first gap | 130 to 162 | 134 to 158 |
| Stamp span, symbol times | 195 to 243, one correction step either way | 201 to 237 |
| First gap after the first DLLP | 0.78 to 0.98 us | 0.80 to 0.95 us |

The stamp span equals 1.5 symbol times a record (plus 0.5 for an odd count) in
190 runs. In 10 runs the stamp counter took one correction step between the
two stamps (+1 unit in 7, -1 in 3). The `check` and `counters and error logs`
steps passed in all 200 runs, so the trace equals the model with exact gap
counts. The `blocks against the logical streams` step failed in 179 runs, the
lane-skew finding that the README lists, which was not looked into here.
