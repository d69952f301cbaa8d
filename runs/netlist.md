# Netlist smoke test

The smoke test simulates the synthesized netlist of the whole image in Verilator
and compares the trace that it reads back over USB with that of the RTL on the
same stimulus (`tests/netlist/run.sh`, `make netlist`). On an earlier netlist
the RTL finished its drain within 2 us of the stop while the netlist stayed in
the drain state (`STATUS` bit 1 set) until the 700 us time-out.

## Cause

The netlist holds 155 `DP16KD` block RAMs. Yosys 0.69 ships
`lattice/cells_sim_ecp5.v` with `DP16KD` marked `(* blackbox *)` and no body,
so Verilator built every block RAM with its outputs undriven, and every read
returned zero. The runner's cell check took any module name in that file as a
model and passed. Everything ahead of the first block RAM (receive, word
alignment, link-up) worked, which is why both images agreed at the ports up to
the stop. From the input FIFOs on, the core saw zero data. The drain ends only
when each direction's bound, the head stamp of its record FIFO, reaches `T1`,
and those heads are read from block RAM. The cause was found in the cell
library, not by tracing the old netlist signal by signal. It was confirmed by
building the current netlist once more with the library's blackbox and running
the new stream: `STATUS` reads `00000072` (draining) at 408.392 us, as in the
earlier failing run, and the drain ends only at 596 us, once both streams have
ended and the links have gone down. The trace then holds 16 words of zero, and
the run ends with `12 passed, 2 failed`.

The current netlist also holds 6 `MULT18X18D` cells (a multiply by a constant
in the compressor's field logic), which the library does not contain at all.
The runner's check named them, and the netlist testbench did not build.

On the current RTL a second fault showed in both images: the stream of 4,000
symbol times had no training ahead of it, and neither link came up before the
stop (`LEDs 1000`). The top-level cases train for 44,000 symbol times, so the
smoke test now does the same.

## Fix

- `sim/primitives/DP16KD.sv` models the block RAM: 9, 18 and 36-bit ports,
  byte enables, `NORMAL`, `WRITETHROUGH` and `READBEFOREWRITE`, synchronous and
  asynchronous output reset, `OUTREG`, chip select, clock inversion and
  `INITVAL`. Writes land through nonblocking assignments, so a read on the other
  port at the same edge returns the old word.
- `sim/primitives/MULT18X18D.sv` models the combinational multiply and refuses
  registered or cascaded settings.
- The runner removes the blackboxes from a copy of the cell library, so a
  duplicate or missing model fails the build, and it no longer passes
  `-Wno-MODDUP`.
- Both models are checked against the RTL on small parts mapped by
  `synth_ecp5` before the image runs. The library's blackbox fails the block RAM
  check (8,938 of 9,236 reads differ at 36 x 512), and a copy of the multiplier
  model that ignores `SIGNEDA` fails the multiplier check (10,002 of 20,000
  products differ).
- The stream gets 44,000 symbol times of training.

## Run

```
make synth        # 12 minutes, build/synth/analyzer_top.json
make netlist      # bash tests/netlist/run.sh
```

The netlist came from commit `c6b886a` (first compressor design), synthesized
by `make synth`. The run ended with `21 passed, 0 failed`.

| Figure | RTL | Netlist |
|---|---|---|
| SDRAM ready | 203.842 us | 203.842 us |
| Stop written, LEDs | 406.925 us, `1110` | 406.925 us, `1110` |
| First `STATUS` after the stop | `00000074` at 408.392 us | `00000074` at 408.392 us |
| Trace ready | 408.858 us | 408.858 us |
| `TRACE_LENGTH` | 21,597 words | 21,597 words |
| First 256 and last 32 words | reference | equal |
| Testbench build | 32 s | 816 s (`-j 7`) |
| Simulation, 409 us | 4 s | 53 s |

| Step | Before | After |
|---|---|---|
| Cell models | `DP16KD` taken from a blackbox, `MULT18X18D` missing | both modelled and checked |
| Links at the stop | down in both images | up in both images |
| `STATUS` at 408.392 us | `00000072`, draining | `00000074`, trace ready |
| Drain | held until the links go down (596 us) | ends at the same time as the RTL |
| Result | `9 passed, 4 failed` (earlier netlist) | `21 passed, 0 failed` |

The netlist holds 67,070 `LUT4`, 37,945 `TRELLIS_FF`, 5,160 `CCU2C`, 232
`TRELLIS_DPR16X4`, 155 `DP16KD` and 6 `MULT18X18D` cells.

## Second compressor

The test was run again on the netlist of commit `0dcdc0b` (second compressor
and record path), synthesized by the clean-clone `make ci` run of that commit,
with `make netlist` in the same folder. It passes: both cell models match the
RTL on their check parts and the library's blackbox fails the same check, the
gate-level testbench built in 718 s and simulated in 33 s, and the trace head,
tail and `TRACE_LENGTH` (21,421 words) are equal on the netlist and the RTL,
`21 passed, 0 failed`.

## Not checked

The smoke test does not run the reference model, and it covers neither link
loss, errors, stalls, drifting clocks nor a full trace read. The 4-bit and
narrower `DP16KD` widths, mixed port widths and the registered `MULT18X18D`
modes are not modelled, and the models refuse them at elaboration.

## Third compressor design, commit `bddd219`

`make netlist` on the netlist that `make synth` wrote for commit `bddd219`
(third compressor design, SDRAM pin and reset changes, USB I/O registers)
gave 21 passed and 0 failed. The smoke sequence gave the same trace on the
netlist as on the RTL, head (256 words) and tail (32 words), with
`TRACE_LENGTH` 21,421 on both.

## Reset assertion and flush repairs, commit `046bb5b`

`make netlist` on the netlist that `make synth` wrote for commit `046bb5b`
(the netlist of place-and-route run 10) gave 21 passed and 0 failed in 12.8
minutes, 530 s of it the netlist testbench's build. The smoke sequence gave
the same trace on the netlist as on the RTL, head (256 words) and tail (32
words), with `TRACE_LENGTH` 21,419 on both.
