# Memory subsystem out of context

The memory subsystem is synthesized with `synth_ecp5 -nowidelut`, as in the full flow, and placed
and routed alone with `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 166
--placer static` (`tests/mem/ooc.sh`, full 3,072-row staging). The script leaves the seed to nextpnr
unless `SEED` is set, so `sh tests/mem/ooc.sh` is the default seed and `SEED=2 sh tests/mem/ooc.sh`
is seed 2. Each clock gets its own target from `tests/mem/ooc_clocks.py`, a third above its clock:
166 MHz for the SDRAM clock, 83 MHz for the core clock and 80 MHz for the USB clock. The script fails
unless every clock meets its target, and it writes the detailed timing report and the routed
netlist beside the log. Out of context there are no pads, so nextpnr refuses `ODDRX1F` cells that
do not drive a top-level pad. The run therefore replaces the I/O registers with one fabric flop
each (`tests/mem/ooc_io_registers.sv`) and the data-bus tristates with plain drivers
(`tests/mem/ooc_tristate_map.v`). The I/O register packing itself is not covered by this run.

## Cause

The previous record left the SDRAM clock at 143.00 MHz on the default seed, without `-nowidelut`.
Rerun with `-nowidelut` on the same RTL it gave 137.93 MHz (run base below). The limits, read from
that run and the later ones, were of three kinds, each a few LUT levels and about 5 ns of routing:

* The controller's command choice ran from the registered judgements through the priority of the
  choices, the pick between the two candidate heads, the decode into per-bank flags and the 13-bit
  address into the command register. The row compare of each queue entry with every open row, the
  bank select after it and the choice between the kept, shifted and pushed entry formed a second
  path of seven levels.
* Every staging block RAM output went to a fabric flop in the same cycle. Its clock-to-output is
  5.05 ns, so the flop had to sit in the next column, and the placer often put it further away
  (run d, seed 2):

  ```
  clk-to-q  5.05   5.05 row_staging.g_bank[13].g_segment[2].storage.memory.0.1.DOB10
  routing   1.71   6.75 row_staging.g_bank[13].g_segment[2].segment_data[28] (13,46) -> (35,44)
  ```
* In the trace writer and the readback engine, the credit count, the row release and the drain
  decided wide updates through compares and adders in one cycle.

## Changes

* The staging block RAMs use their own output register (`REGMODE_B = "OUTREG"`). Synthesis does not
  infer it, so `rtl/mem/staging_ram.sv` instantiates `DP16KD` when synthesizing and keeps the
  `sdp_ram` with one register otherwise. The read latency is unchanged. The register's
  clock-to-output is 0.84 ns in nextpnr's timing.
* The controller decodes each candidate command before the pick, keeps the count of queue entries
  one-hot, compares its saturating timers with constants, compares a pushed entry with the open rows
  in the input stage, keeps each of the first four entries' compares with every open row in
  registers that move with the queue, and registers where the address of a command comes from
  instead of the address. The judgements no longer allow for a bank command in the last cycle,
  because a judgement is used only after NOPs or WRITEs. The compares behind a judgement can now be
  three cycles old, so every bank command is followed by four NOPs instead of three. The three
  earlier quiet commands and the running state are registers, so the pick is one gate.
* The trace writer takes credits back a cycle late, keeps a registered flag for a credit left,
  judges a start or resynchronization and each row release a cycle ahead, and the joint channel
  ready is a register. Staging registers the row pointer encode and decode steps, which only makes
  the pointers later and so keeps them conservative, and chooses each bank's segment into the
  register near the word select, which then selects one of eight words. Core alive is registered
  once more after its synchronizer, and still arrives two cycles ahead of the write row.
* The readback engine keeps the words left to drain as a flag, adds the channel read address only
  within its low three bits, registers the incoming read data beside its buffer, starts an abort a
  cycle after seeing it, and answers an accepted request and an abort from registers.

## Figures

Every run below is `tests/mem/ooc.sh` on the default seed and with `SEED=2`. The steps were run in
this order, each on the tree of the step before with the change named, so a step's figures include
every earlier change. A row whose tree is a commit names it; the letters are this record's own run
labels.

| Run | Change | Default seed | Seed 2 |
|---|---|---|---|
| before | parent of these changes (commit `e4698a2`), earlier script without `-nowidelut` | 143.00 MHz | not run |
| base | parent of these changes, current script | 137.93 MHz | 139.98 MHz |
| a | both halves of every handshake reset together (commit `d9f70bf`) | 134.19 MHz | not run |
| b | choice decoded before the pick, one-hot queue count, late credits, start judged ahead, registered channel ready, pointer steps | 134.59 MHz | not run |
| c | judgements without restart terms, activate limits in one register | 137.29 MHz | 138.22 MHz |
| d | pushed entry compared in the input stage, four NOPs, timer compares with constants | 144.70 MHz | 148.10 MHz |
| e | block RAM output register, credit flag (commit `933be40`) | 136.72 MHz | 144.59 MHz |
| f | address source registered instead of the address | 135.26 MHz | 138.20 MHz |
| g | row release and drain judged ahead, 3-bit read address add | 146.48 MHz | 150.76 MHz |
| h | per-entry compare registers that move with the queue (commit `66cc19d`) | 159.41 MHz | 157.51 MHz |
| i | read data register in the readback engine, inverted WRITE copy for the back half of the queue | 140.33 MHz | 142.27 MHz |
| j | i without the inverted copy, which added a LUT level | 152.07 MHz | 150.06 MHz |
| k | row compares in halves of 7 and 6 bits (commit `a5418a2`) | 162.28 MHz | 168.86 MHz |
| l | quiet and running flags registered | 155.71 MHz | 160.23 MHz |
| m | core alive registered once more, abort started from a register | 161.19 MHz | 160.28 MHz |
| n | segment chosen before the register near the select, 8-way word select | 164.34 MHz | 161.60 MHz |
| o | abort answer in its own register (commit `af83ed3`) | 161.92 MHz | 165.13 MHz |

Between runs of almost the same logic the figure moves by up to 8 MHz (h to j, k to l), so a single
step was judged by its worst paths as much as by its figure. The routed slack histograms show the
change in the number of short paths:

```
run base, default seed:  [ -1226,   -580) |+
                         [  -580,     66) |****************+     (24 endpoints a star)
run o, default seed:     [  -152,    440) |+
run o, seed 2:           [   -32,    554) |*+                    (27 endpoints a star)
```

| Figure | base | o |
|---|---|---|
| LUT4 | 5,303 | 5,764 |
| TRELLIS_FF | 6,231 | 3,873 |
| CCU2C | 301 | 185 |
| DP16KD | 97 (96 staging, 1 readback FIFO) | 97 (96 staging, 1 readback FIFO) |
| TRELLIS_DPR16X4 | 24 | 24 |
| sdram_clk, default seed | 137.93 MHz, fails 166 MHz | 161.92 MHz, fails 166 MHz |
| core_clk, default seed | 119.88 MHz, passes 83 MHz | 163.21 MHz, passes 83 MHz |
| usb_clk, default seed | 158.15 MHz, passes 80 MHz | 157.93 MHz, passes 80 MHz |
| Write efficiency, channel 0 (long capture in `tests/mem/memory_tb.sv`) | 0.9666 (32,768 words in 33,901 cycles) | 0.9630 (32,768 words in 34,027 cycles) |

The efficiency drops by 0.4% because of the fourth NOP after each bank command. It stays far above
the 70% the specification requires.

## Second round: command stage and channel resets

The second round started from run o (commit `6f19ebb`), rerun first as run base2 with the script
above. It reproduced 161.92 MHz on the default seed and 165.13 MHz on seed 2. The worst paths
were read with nextpnr's critical path report and, for the next twenty or so endpoints, with a
longest-path pass over the SDF that nextpnr writes with `--sdf` (same placement and routing, kept in
the build folder and not committed). Every run below is `tests/mem/ooc.sh`, or that script with
`--sdf` added, on the default seed and with `SEED=2`. Runs 2a to 2h were built on run base2 and each
carries the changes of the run before unless the row says otherwise. Runs 2i to 2p were built on
the per-channel reset synchronizers (commit `e5cdeff`).

| Run | Change | Default seed | Seed 2 | Worst path |
|---|---|---|---|---|
| base2 | run o rerun | 161.92 MHz | 165.13 MHz | default seed: queue register through the pick into `command_write`, 5 LUT levels |
| 2a | WRITE pick from a kept ready flag per head, read row compare a cycle ahead, next page added in the trace writer, two copies of the WRITE flag for the queue | 158.33 MHz | not run | bank row through the row compares into the compare registers, 5 levels |
| 2b | 2a with the decoded choices and the row compares kept as nets, bank of each entry registered with the queue | 149.95 MHz | 161.50 MHz | judgement register through the kept decodes into the command register, 6 levels |
| 2c | 2b without those kept nets, four WRITE flag copies, registered repointing flag and credit judgement in the trace writer, no compares in the readback drain | 158.76 MHz | 153.70 MHz | judgement register through the pick into the command register, 6 levels |
| 2d | 2c with both heads' decoded choices registered and the pick after the registers | 144.36 MHz | 143.39 MHz | candidate register through the address select into `bank_row`, 6 levels |
| 2e | 2d with bank state and timers updated from one-hot flags and the opened row from its own select | 151.88 MHz | 152.49 MHz | judgement register through the choice decode into a candidate register, 6 levels |
| 2f | 2e with the choice decoded from exclusive kind flags | 150.33 MHz | 156.23 MHz | command arrival through the trace writer's repointing into `channel_address`, 4 levels and 5.4 ns of routing |
| 2g | 2f with `command_quiet` registered before the pick, one flag per address source, the arriving command registered once | 148.94 MHz | 146.74 MHz | queue register into a judgement register, 6 levels |
| 2h | run base2 with only the kept WRITE ready flags, the read row compare a cycle ahead and the trace writer and readback changes of run 2c | 143.47 MHz | 154.68 MHz | judgement register through the kept ready flags into the command register, 6 levels |
| reset | run base2 with a reset synchronizer in each channel (commit `e5cdeff`) | 162.89 MHz | 157.93 MHz | default seed: read request register into a judgement register; seed 2: bank state register into a row compare register; 5 levels each |
| 2i | reset with the read row compare a cycle ahead, nothing else (commit `cfa915c`) | 164.10 MHz | 161.39 MHz | both seeds: bank state register through the row compares into the compare registers, 5 levels |
| 2j | 2i with the WRITE pick from a ready flag per head, not kept | 162.21 MHz | 159.59 MHz | both seeds as in 2i |
| 2k | 2i with the row compares made on the value each entry takes next | 159.08 MHz | 158.83 MHz | default seed: trace writer, 5 levels; seed 2: queue register into the command register, 5 levels |
| 2l | 2i with the trace writer and readback changes of run 2c | 155.18 MHz | 148.21 MHz | default seed: queue register into the command register, 6 levels |
| 2m | 2i with a copy of the open rows for the queue's row compares, kept with `(* keep *)` (commit `53a2108`) | 161.45 MHz | 167.25 MHz, passes | default seed: queue register through the row compares into the compare registers, 5 levels; seed 2: judgement register through the pick into the command register, 5 levels |
| 2n | 2m with the row compares made on the value each entry takes next | 155.84 MHz | 160.75 MHz | not read |
| 2o | 2i with a copy of the WRITE flag for the row compare select, kept with `(* keep *)` | stopped | stopped | not read |
| 2p | 2i with an inverted copy of the open rows for the queue's row compares | 148.08 MHz | 159.34 MHz | not read |

Only run 2m met 166 MHz, on seed 2, and it does not count as a fix. Synthesis merged the kept copy
of the open rows back into `bank_row`: the netlist of run 2m has 3,885 `TRELLIS_FF`, as run 2i
has, and 104 of them carry the copy's source line instead of the original's. Run 2m is therefore
run 2i's logic under other cell names, and its figures show how far names alone move the result
(from 164.10 to 161.45 MHz and from 161.39 to 167.25 MHz). Run 2o kept a copy of the WRITE flag
the same way. Its netlist also had 3,885 flops, so it was stopped. Run 2p stored the copy inverted,
which synthesis keeps (3,989 flops), and it was slower on both seeds. The copy was removed again
(commit `4d79776`), so the final tree is run 2i's. It beats the reset run on both seeds and run
base2 on the default seed, not on seed 2. Runs 2c to 2f, 2i and 2m passed `tests/mem/run.sh` with
the write efficiency unchanged at 32,768 words in 34,027 cycles. The other runs were not
simulated.

The attempts shortened the path they aimed at, but the synthesis then built a longer chain
elsewhere in the pick. Keeping nets with `(* keep *)` was the worst of the methods tried (runs 2b
and 2h), because the other pick outputs were then built from the kept nets. Registering the
candidates of both heads (runs 2d to 2g) moved the depth behind the registers, into the address
select, the bank state and the `command_quiet` feedback, and added routing. Changes outside the
controller (run 2l) still moved the controller's own paths by more than 10 MHz. The figures moved by
up to 11.6 MHz between the two seeds of one tree (run 2b), which is wider than any single change
gained.

The read compare change splits `bank_row[read_target[10:9]] == read_target[23:11]` off the
judgement of `read_go` and `read_close`. The compare is registered for every bank, and a read is
judged only from the second cycle of its request (`read_accept` low), when the compare has seen
the new target. A read that follows another one still issues in the same cycle as before, because
the four NOPs after the previous READ outlast the extra cycle. Bank rows change only on ACTIVE,
which the same NOPs cover.

The worst paths of the final tree (run 2i), from nextpnr's reports:

```
default seed: Max frequency for clock 'sdram_clk': 164.10 MHz (FAIL at 166.00 MHz)
  source channel bank state register, sink a register of the row compare stage
  1.50 ns logic, 4.59 ns routing
seed 2:       Max frequency for clock 'sdram_clk': 161.39 MHz (FAIL at 166.00 MHz)
  source channel bank state register, sink a register of the row compare stage
  1.50 ns logic, 4.70 ns routing
```

Both run through the compares of the open rows with the queue entries and the select of the kept,
shifted or pushed result, five LUT levels with about 0.9 ns of routing each.

| Figure | base2 | final (run 2i) |
|---|---|---|
| sdram_clk, default seed | 161.92 MHz, fails 166 MHz | 164.10 MHz, fails 166 MHz |
| sdram_clk, seed 2 | 165.13 MHz, fails 166 MHz | 161.39 MHz, fails 166 MHz |
| core_clk, default seed / seed 2 | 163.21 / 137.49 MHz | 160.75 / 163.03 MHz |
| usb_clk, default seed / seed 2 | 157.93 / 146.03 MHz | 157.26 / 156.20 MHz |
| Write efficiency, channel 0 | 0.9630 (32,768 words in 34,027 cycles) | 0.9630 (32,768 words in 34,027 cycles) |

The reset synchronizers cannot change these figures much. Out of context, the reset request and
the domain reset are top-level ports, so no reset path is timed, and the change only moves the
placement. The fix is aimed at the full design, where run 5 of the full place-and-route record
routed the shared reset net across the device. The full design has not been placed and routed
with it yet.

No other SDRAM-domain register drives both channels except the readback engine's read address
(`channel_read_address`, formed from `word` and `issued`), which is loaded into each channel's
`read_target`. It did not appear among the worst paths of any run here. In the routed design of
run 5, seed 2 (read from an SDF that nextpnr wrote from that run's routed netlist), its longest
net to the two channels has 4.61 ns of routing, which with the flop leaves about 3 ns of the 8 ns
period. It was left shared.

## What still limits

The target is not met. The default seed misses it by 0.07 ns and seed 2 by 0.17 ns, both on the
row compares of the queue entries, and the same netlist under other names passed seed 2. Two
changes were not tried for lack of time: spending one more register on the row
compares, which would need a fifth NOP after every bank command and so cost write efficiency, and
placing each channel's controller in a region near its pins.

## Not covered

Hold timing, the I/O register packing, the pin timing of the SDRAM interface and the routed delay of
the clock crossings are not covered by these runs. The pin timing is budgeted, from the full
design's run 5, in the I/O timing document under SDRAM channels. The `DP16KD` instance is used only by synthesis,
so simulation checks its behavioural stand-in and not the primitive's port connections. The netlist
smoke test, which would exercise them, was not run. Only the static placer was used.

## Third round: SDRAM pin timing

The SDRAM pin budget in the I/O timing document (section SDRAM channels, routed figures from run 5,
seed 2) found three faults that the simulation could not show, because the SDRAM model had no pin or
board delay. The first word of every write stream was taken from an undriven bus, because the
output enable `dq_drive` is a fabric flop that reached the pads 7.7 to 8.1 ns after the word's
launch edge. Reads were captured on the third clock edge after the READ, 5.5 ns before the word
arrived. The 2.0 ns shift of the SDRAM pin clock left -0.33 ns of SDRAM input setup.

The fix (commit `9d353f8`) asserts `dq_drive` in the cycle before the first word of a stream and
holds it over back-to-back writes. The flop has no reset, so that a WRITE already in the I/O
registers when the channel resets still gets its data. A READ is now followed by a WRITE no sooner
than six cycles later, because a five-cycle turn would let the early enable meet the read data on
the bus for 2.33 ns. The read latency is 7, so the capture falls on the fourth edge, and CLKOS2 is
3.4 ns after CLKOP, where the SDRAM input setup and the read capture setup balance. The smallest
margin in the budget is now 1.07 ns (SDRAM input setup). A pack probe showed that nextpnr 0.11.1 does
not pack the enable flop into the I/O cell, so it stays in the fabric.

The SDRAM model (`sim/models/sdram_model.sv`) now takes the budget's pin delays as parameters and
checks the SDRAM input setup and hold, the output enable, and contention with the read data in
both directions. It drives each read word only inside the window where the capture register can
take it. The memory bench sets the pin clock shift with `SHIFT_NS` and has a new case that reads
one SDRAM row while a capture writes the same row in short bursts. That case brings a WRITE six
cycles after a READ on both channels, the closest the controller allows.

### Earlier design on the new model

Each row below is the memory bench (`tests/mem/memory_tb.sv`) built as in `tests/mem/run.sh`, with
the controller replaced by the variant named and `-GSHIFT_NS` set to the pin clock shift. The new
model (commit `01464ff`) was used for every row.

| Controller | Shift | Bench | Model errors per channel | First errors reported |
|---|---|---|---|---|
| before the fix (commit `db13aeb`) | 2.0 ns | 17 passed, 12 failed | 111,632 and 111,662 | command setup, `data bus driven 4.64 ns after the latest time for the write`, write data setup, every read compare |
| fixed | 2.0 ns | 17 passed, 12 failed | 111,555 and 111,575 | command setup, write data setup, every read compare |
| fixed, enable in the cycle of the first word | 3.4 ns | 21 passed, 8 failed | 133 and 132 | `data bus driven 3.24 ns after the latest time for the write`, once per write stream |
| fixed, read latency 6 | 3.4 ns | 18 passed, 11 failed | 0 and 0 | every read compare fails, the words read as unknown |
| fixed, READ to WRITE in five cycles | 3.4 ns | 27 passed, 2 failed | 24 and 26 | `FPGA drove the data bus with the read data` |
| fixed, bus also driven after each READ | 3.4 ns | 28 passed, 1 failed | 7,211 and 7,220 | `read data start while the FPGA still drives the data bus` |
| fixed | 7.0 ns | 17 passed, 12 failed | 111,700 and 111,722 | command and write data hold, bus released inside the write hold time |
| fixed (commit `01464ff`) | 3.4 ns | 29 passed, 0 failed | 0 and 0 | none |

The fixed controller was also run at shifts on both sides of the budget's window, which is 2.33 to
4.50 ns (SDRAM input setup and read capture setup). At 2.2 ns the bench fails on command and write
data setup, at 2.4 and 4.4 ns it passes (29 passed, 0 failed), and at 4.6 ns every read compare
fails, so the model's window agrees with the budget to within one 0.2 ns step. At 4.6 ns the model
also reports `FPGA drove the data bus with the read data` 12 and 15 times on the six-cycle
turn. That check sees the release an input delay late and the FPGA's drive without its enable
delay, so it is 4.57 ns stricter than the budget, whose turn margin at 4.6 ns is 4.47 ns.

Every new check of the model failed at least once on one of these variants. `tests/mem/run.sh` passes
at commit `01464ff`, and the write efficiency is unchanged at 0.9630 (32,768 words in 34,027
cycles).

The model cannot see from `dq` alone whether the bus is driven. Inside a module that drives the
net itself, Verilator reads a driven zero as high impedance, so the first top-level runs took every
all-zero write word as written from an undriven bus (5,580 and 5,583 errors in `burst`). The bench
now passes a `dq_driven` flag formed where the bus is resolved. With it,
`bash tests/top/run.sh reset_sdram burst` passes both cases (8 passed, 0 failed, commit `01464ff`).
The same bench and model on the tree before the fix (commit `db13aeb`) fail `burst` with 99,421 and
99,406 model errors (command setup, and the bus driven 4.64 ns late for the first word of each
write stream), and every one of the 42,548 trace words read back is bad.

### Out-of-context timing

The change adds one flop to the read pipeline, an OR gate in front of `dq_drive` and a different
constant in the read turn limit. None of these is on a reported critical path. The runs below are
`sh tests/mem/ooc.sh` and `SEED=n sh tests/mem/ooc.sh` on the tree before the fix (commit `db13aeb`,
rerun here) and on commit `9d353f8`, whose RTL is that of `01464ff`.

| Seed | Before (`db13aeb`) | After (`9d353f8`) |
|---|---|---|
| default | 164.10 MHz | 152.65 MHz |
| 2 | 161.39 MHz | 161.92 MHz |
| 3 | 153.61 MHz | 156.20 MHz |
| 4 | 150.17 MHz | 158.03 MHz |
| 5 | 157.88 MHz | 159.77 MHz |
| 6 | 158.30 MHz | 153.47 MHz |
| mean of six | 157.58 MHz | 157.01 MHz |
| LUT4, TRELLIS_FF | 5,771 and 3,885 | 5,805 and 3,887 |

The rerun reproduced the recorded 164.10 and 161.39 MHz exactly. Seed 2 is 0.53 MHz faster and the
default seed is 11.45 MHz slower. Its worst path after the fix runs in the readback engine, from
`abort_ack` to the clock enable of `word`, five LUT levels with 5.05 ns of routing:

```
Info: 1.50 ns logic, 5.05 ns routing
ERROR: Max frequency for clock 'sdram_clk': 152.65 MHz (FAIL at 166.00 MHz)
```

Two partial forms were also placed. With only the read latency and the read turn changed, the
figures were 155.98 MHz (default seed) and 162.47 MHz (seed 2). With the enable change as well but
`dq_drive` still reset, they were 161.89 MHz and 159.49 MHz. That form was dropped, because a
channel reset during a write stream then released the bus under a WRITE already at the pins. Over
six seeds the two trees are within 0.6 MHz of each other, and the spread between seeds of one tree
is up to 14 MHz. The change is taken as timing-neutral, but the default seed is slower than before, and
no form tried keeps both named seeds at or above their earlier figures. The core and USB clocks
passed their targets in every run.

### Not covered

The routed delay of the new `dq_drive` path was not measured, because the full design was not
placed and routed. The budget allows it up to 9.48 ns. The pack probe was run on one pin only.
The model checks the pin timing with fixed corner delays, so it covers no jitter or board
effect. The whole top-level suite (`JOBS=2 bash tests/top/run.sh`, commit `477af0b`) gave 29 passed
and 2 failed, the two failures being the listed known misses `pattern_loss` and `clock_loss`. The
netlist, rates and coverage runs, which use the same model, were not run.

## Fourth round: trace writer, command pick and queue compares

This round started from the tree after the SDRAM pin fixes (commit `ead6e77`), rerun as run base4.
It reproduced the recorded 152.65, 161.92, 156.20 and 158.03 MHz on the default seed and seeds 2 to
4. Seeds 5 and 6 (159.77 and 153.47 MHz) are taken from the third round and were not rerun. The
runs below used the synthesis and place-and-route commands of `tests/mem/ooc.sh`, run from a
script in the build folder that synthesizes once and places the seeds two at a time. The final tree
was also run with `sh tests/mem/ooc.sh` on the default seed and with `SEED=5`, which gave the same
161.60 MHz (fails 166 MHz) and 166.11 MHz (passes, with every clock at its target), before and
after a comment change (commit `fe164b7`). Each run carries the
changes of the run before unless the row says otherwise. The worst paths were read from nextpnr's
critical path report, with each flop traced back to its register in the synthesized netlist.

### Cause

The base paths were of two kinds, each five LUT levels with 4.7 to 5.1 ns of routing:

* In the readback engine, the engine state ran through the 4-bit compare `pushed == block_length`
  into the enable of `word` (default seed), and another engine register ran into the enable of an
  engine register (seed 4).
* In the controller, the queue registers ran through the head select into a judgement register
  (seed 3), and the command register ran through the row compares into the compare registers
  (seed 2).

After a readback change (run 4a), the default seed's worst path ran from the queue registers
through the bank priority of the head choice into the command bank register. The bank was the last
step of that priority chain, and the refresh flag, the head entry's own valid flag and the read
flags all entered the pick.

Synthesis also merges registers that are identical in both channels. The two channels' reset
synchronizers drive one `rst_n` net, and `cke_held` and the chip select bit of `command_held` are
single flops for both channels. Before run 4c the timer limits that are always met (`far_rcd`,
`far_mrd`, `far_write` and `far_precharge`) were one flop shared by both channels, because they are
constant after reset. In run 4b, seed 2, the worst path started at that flop in channel 0 and ended
in a judgement register of channel 1.

The largest effect was the LUT mapper's delay target. ABC maps every path for the least delay it
can find and then recovers area on every other path up to that same delay. The synthesis log gives
the target on the `A:  Del` line. It was 2,845 ps in run base4. The readback change of run 4a
raised it to 3,152 ps, so the mapper gave six levels to paths that had five. A longest-path count
over the synthesized netlist (a script kept in the build folder, not committed) found 2 flop inputs
at six LUT levels in run base4 and 89 in run 4a, 48 of them in the trace writer's row pointers and
39 in the controllers. Every worst path read from run 4a to run 4h had six LUT levels (1.71 ns)
instead of five (1.50 ns).

### Changes

| Run | Change | Default | Seed 2 | Seed 3 | Seed 4 | Delay target |
|---|---|---|---|---|---|---|
| base4 | tree after the pin fixes (commit `ead6e77`) | 152.65 | 161.92 | 156.20 | 158.03 | 2,845 ps |
| 4a | readback drain end from the drain flag, owed reads and last block judged when the block is planned (commit `129c382`) | 150.78 | 158.10 | not run | not run | 3,152 ps |
| 4b | command bank taken from registers judged with the heads | 153.02 | 155.35 | 155.74 | 160.00 | 3,152 ps |
| 4c | always-met timer limits reset as met, so their flops become constants | 143.18 | 155.18 | 152.77 | 155.62 | 3,152 ps |
| 4d | trace writer repointing and row-end flags kept in registers, judged repoint carried out on its own | 145.52 | 153.89 | 158.13 | 154.54 | 3,152 ps |
| 4e | head choices formed as flat terms of the judgements (commit `08fe1b2`) | 160.62 | 156.01 | 153.70 | 151.45 | 3,256 ps |
| 4f | compare registers shifted on a pop, refresh flag judged ahead of the pick, simulation checks | 155.21 | 160.05 | 158.68 | 152.67 | 3,152 ps |
| 4g | read, close and open terms judged ahead of the pick (commit `2621e78`) | 161.21 | 151.47 | 147.51 | 153.30 | 3,152 ps |
| 4h | 4g with the arriving entry compared with the open rows and the ACTIVE row in the input stage, not kept | 152.93 | 140.73 | 154.77 | 159.92 | 3,152 ps |
| 4i | 4g with the readback engine of run base4 (commit `51ce489`) | 161.60 | 156.96 | 162.58 | 156.05 | 2,815 ps |
| 4j | 4i with the next-page compare of the input stage made against each open row less one, not kept | 160.62 | 157.60 | not run | not run | 2,845 ps |

All figures are the SDRAM clock in MHz against the 166 MHz target. Over six seeds, run base4
averages 157.01 MHz, run 4f 156.16 MHz (seeds 5 and 6 at 152.14 and 158.23 MHz), run 4g 154.25 MHz
(158.35 and 153.68 MHz) and run 4i 161.75 MHz. Run 4i meets the target on seed 5 (166.11 MHz) and
seed 6 (167.20 MHz), and misses it on the other four. The core and USB clocks passed their targets
in every run, the lowest being 118.85 MHz (core, run 4c, seed 2) and 145.48 MHz (USB, run 4b,
seed 3).

Runs 4b to 4g each removed the chain they aimed at. The bank of a head is now `spare_bank`,
`lookahead_bank` or `access_bank`, which the judgement stage registers. It is exact for every
command that names a bank. While running, the bank address pins now carry the bank of the head
during NOPs and all-bank commands instead of zero, which the SDRAM ignores. The trace writer's
`repointing` and `row_end` flags replace the command kind decode and the 3-bit address compare on
the row pointer updates. A judged repoint is valid, reply-ready and not a flush by construction, so
it needs only `repoint_due`, `reply_ready` and no new command. A pop shifts `row_equal` and
`page_equal` of entries 0 to 2 from the next entry's register instead of comparing again. A WRITE
never follows a bank command at once, so the open rows are those of the last compare.
`refresh_wanted` is the refresh flag that a quiet pick leaves, and after any other pick the flag is
next used four NOPs later. The read, close and open judgements carry the read condition, which
holds only when no entry is queued or arriving, so each head command is one AND term of single
flops.

Run 4a took the readback engine off the worst paths, but its new flags raised the delay target, so
the figures of runs 4b to 4g show the controller changes at six levels. Run 4i returns the engine
to its earlier form. With the controller and trace writer changes the target falls to 2,815 ps,
below the base, and only 4 flop inputs are left at six LUT levels. Run 4h compared the arriving
entry with the row of an ACTIVE in the command register. The address select in front of that
compare made a 6-level path on seed 2 (5.40 ns of routing), so the change was dropped. A variant of
run 4a's readback change with a registered empty-request flag in place of the 26-bit zero test
raised the target to 3,256 ps in synthesis and was not placed. Run 4j took the carry chain off the default seed's
worst path of run 4i by keeping `bank_row - 1` beside each open row. Its synthesis had no path
over five LUT levels, but it was slower than run 4i on the default seed and seeds 5 and 6 (154.30
and 159.21 MHz). Its worst paths were a readback engine enable (default seed) and the input stage
compare (seed 5), both five levels with 4.7 and 5.0 ns of routing, so it was dropped. A
simulation check of its compare against the direct form passed and was seen to fail once.

### Final tree

The worst paths of run 4i:

```
default seed: 161.60 MHz, trace writer address into a compare register of the input stage,
              1.93 ns logic including the next-page carry chain, 4.26 ns routing
seed 2:       156.96 MHz, queue register into a row compare register, 1.50 ns logic, 4.87 ns routing
seed 3:       162.58 MHz, command register into a row compare register, 1.50 ns logic, 4.65 ns routing
seed 4:       156.05 MHz, readback engine register into a readback enable, 1.50 ns logic, 4.91 ns routing
seed 5:       166.11 MHz, input stage register into a row compare register, 1.50 ns logic, 4.52 ns routing
seed 6:       167.20 MHz, readback engine register into the enable of word, 1.50 ns logic, 4.48 ns routing
```

| Figure | base4 | final (run 4i) |
|---|---|---|
| sdram_clk, default seed / seed 2 | 152.65 / 161.92 MHz | 161.60 / 156.96 MHz |
| sdram_clk, seeds 3 to 6 | 156.20, 158.03, 159.77, 153.47 MHz | 162.58, 156.05, 166.11, 167.20 MHz |
| sdram_clk, mean of six seeds | 157.01 MHz | 161.75 MHz |
| Seeds meeting 166 MHz | none | 5 and 6 |
| Delay target in synthesis | 2,845 ps | 2,815 ps |
| LUT4, TRELLIS_FF | 5,805 and 3,887 | 5,775 and 3,896 |
| Write efficiency, channel 0 | 0.9630 (32,768 words in 34,027 cycles) | 0.9630 (32,768 words in 34,027 cycles) |

The target is met on two seeds but not on the default seed, which misses it by 4.4 MHz. What limits
the final tree is five LUT levels with 4.3 to 4.9 ns of routing, about 0.9 ns a net, on the row
compare registers (load, pop or keep select after the compares), the readback engine's block
bookkeeping and the next-page add in front of the input-stage compare. The readback paths are the
base's own. The one change that removed them raised the delay target, so a fix there must keep
every path of the netlist within five levels. Because the delay target is global, the full design's
deepest path elsewhere sets it there, and these figures hold only as long as no unit's mapping
needs more levels.

### Checks

Every run passed `tests/mem/run.sh` (7 passed, 0 failed) with the write efficiency at 0.9630. The
controller now checks in simulation that every valid entry's compare registers equal a direct
compare with the open rows of the cycle before, and that the judged refresh flag equals
`refreshing || refresh_due` whenever the pick uses it. Each check was seen to fail once: with the
pop shift taken from the entry's own register (`row compare register of queue entry 2, bank 0, out
of step`) and with the `refreshing` term left out of `refresh_wanted` (`judged refresh flag of head
1 out of step`). `bash tests/top/run.sh reset_sdram burst` passed both cases (9 passed, 0 failed)
on the trees of run 4g (commit `2621e78`) and run 4i (commit `51ce489`), with no error message from
the new checks.

### Not covered

The merged reset synchronizers and pin registers were not separated. A `(* keep *)` on the
`always_ff` block keeps such a register per channel (four flops instead of two in a two-instance
test module), but the reset synchronizer is a common module and was left as it is. No formal
equivalence check was run between the base and the final controller, whose bank address pins
differ during NOPs. The full design was not placed and routed, and hold timing, the I/O register
packing and the netlist smoke test were not run.

## Reset assertion repairs, commits `4fb7e71` and `7483d74`

The SDRAM ready became a two-flop synchronizer in the core domain, and the
handshakes and the readback FIFO clear on their own clock edges. The memory
subsystem out of context (the flow of this record):

| Commit | Seed | sdram_clk | core_clk | usb_clk |
|---|---|---|---|---|
| `39de03f` (before) | default | 166.14 MHz | 124.58 MHz | 147.47 MHz |
| `4fb7e71` (ready and port stages) | default | 169.69 MHz | 170.27 MHz | 158.33 MHz |
| `4fb7e71` | 2 | 169.84 MHz | — | — |
| `7483d74` (synchronous clears) | default | 167.84 MHz | — | — |
| `7483d74` | 2 | 161.16 MHz | — | — |

Seed 2 of the last commit misses 166 MHz on the controller's next-page compare
(`channel0.push_next_page` into `next_next_page`), a path that the change did
not touch. Removing the port stages had first put a LUT on the trace writer's
repoint path (156.3 MHz), which one SDRAM-domain register on the reply
crossing's ready removed.
