# Full place and route of the image

## Run 1: packing fails on the clock-pair deserializer

The first synthesis of the whole image (`make synth`, Yosys 0.69, `synth_ecp5
-nowidelut`) took 31 min 25 s, 21 min of it in ABC9, and gave 64,307 LUT4,
31,587 TRELLIS_FF, 4,660 CCU2C, 232 TRELLIS_DPR16X4 and 155 DP16KD. Its compressor
was the first, unclosed version (about 20,000 LUTs each).

`scripts/pnr.sh 1` stopped in packing after 10 s:

    ERROR: IDDR71B 'path[1].receive.phy.g_pair[16].deserializer' D input must be connected only to a top level input
    ERROR: Packing design failed.

Cause: the receive PHY deserialized the forwarded clock pair with a 17th
IDDR71B to find the word boundary from its 1100011 pattern, but the same pad
drives the PLL's dedicated input, and nextpnr-ecp5 accepts an IDDR71B only as
the sole load of its pad. The pin plan has no spare pair to carry the clock
twice.

Fix: the word boundary is found from the data (COM on all four lanes within one
deskew window at the tried bit-slip position), and the clock pad feeds only the
PLL.

## Run 2: the whole image routed, every clock but the reference misses

Commit `f62c349` (first compressor, word boundary from COM), synthesis with the
flattened flow, `scripts/pnr.sh 1` (seed 1, `--placer static`, no allow-fail or
allow-unconstrained option). Placement and routing took about two hours, 6,469 s
of it in router1, because the device was 93% full. Routing completed.

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 78,073 | 83,640 (93%) |
| TRELLIS_FF | 30,878 | 83,640 |
| DP16KD | 155 | 208 |
| EHXPLLL | 3 | 4 |
| IOLOGIC, SIOLOGIC | 90, 48 | 224, 141 |

| Clock | Target | Placer estimate | Routed |
|---|---|---|---|
| core_clk | 62.50 MHz | 6.94 MHz | 7.59 MHz, fail |
| word_clk A | 85.73 MHz | 100.30 MHz | 84.50 MHz, fail |
| word_clk B | 85.73 MHz | 91.21 MHz | 81.52 MHz, fail |
| sdram_clk | 125.00 MHz | 94.27 MHz | 107.50 MHz, fail |
| usb_clk | 60.00 MHz | 49.65 MHz | 38.20 MHz, fail |
| ref_clk_25 | 25.00 MHz | 167.28 MHz | 189.54 MHz, pass |

nextpnr reported no hold violation. The worst core path is the first
compressor's walk through five symbol times:

    Source path[0].compress.v_rec_phase_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
    Sink   path[0].compress.v_rec_in_window_..._CCU2C_COUT$CCU2_COMB0.FCI

The receive word clocks lose about 30% against their out-of-context figures
(114 MHz target met there), the SDRAM domain loses about a quarter against its
143 MHz, and the USB side falls from 105.63 MHz to 38.20 MHz on a path from the
command parser's fields into the register request crossing, which the full
device spreads out. The picture is `full_pnr_run2_placement.png`.

Fix that followed: the compressor was restructured (38.29 MHz out of context),
synthesis keeps the hierarchy (about 11 minutes instead of 31), and a third
compressor structure is being tried.

## Run 3: current design, placement only by the time of this record

Commit `cdc12f0` (second compressor), hierarchical synthesis: 65,789 LUT4,
4,745 CCU2C, 37,887 TRELLIS_FF, 155 DP16KD; after packing 79,421 of 83,640
logic cells (94%). A placement-only run (`--no-route`, seed 1, static placer)
gives these estimates: core_clk 23.65 MHz, word_clk A and B 82.64 and
83.70 MHz, sdram_clk 94.26 MHz, usb_clk 105.06 MHz, ref_clk_25 186.74 MHz. The
picture is `full_pnr_run3_placement.png`. Full runs with router1 and router2 on
the same netlist were still routing (router2 with about 40,000 overused wires
after 14 iterations) when this record was written, so no routed figure is
claimed for this commit.

The limit is size before timing: the image needs about 94% of the logic cells
against the requirements' estimate of 57%, and the compressors alone take about
36,000 of them.

## Run 4: second design, first integration, router1 does not converge

The first integration of the second compressor (compressor at `649c095`, the
new record FIFO, merge and packer at `cf1e7d4`, receive, memory and host units
of the first build) packed into 69,992 of 83,640 logic cells (83%). `scripts/pnr_seeds.sh`
with seeds 1 and 2 (static placer, no allow-fail option) placed in about 10
minutes each. The placer's estimates:

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| core_clk | 62.50 MHz | 33.20 MHz | 34.00 MHz |
| word_clk A | 85.73 MHz | 96.90 MHz | 95.58 MHz |
| word_clk B | 85.73 MHz | 100.67 MHz | 104.41 MHz |
| sdram_clk | 125.00 MHz | 73.58 MHz | 73.96 MHz |
| usb_clk | 60.00 MHz | 92.80 MHz | 97.24 MHz |
| ref_clk_25 | 25.00 MHz | 225.63 MHz | 172.98 MHz |

Router1 then ran for 87 minutes and still had 71,569 (seed 1) and 61,774
(seed 2) of its 297,456 arcs to route, falling by about 1,000 arcs in ten
minutes, so both runs were stopped to free the machine for run 5. No routed
figure, hold figure or worst path exists for this run.

The word and USB clocks pass with margin in the placer's estimate, which the
USB side did not in run 2. The core clock is held at about 33 MHz by the
compressor, as out of context, and the SDRAM clock estimate is a little above
half its out-of-context figure at that commit.

## Run 5: second design on four seeds, seed 2 routed

Commit `9298ee7` (second compressor at `649c095`, before its functional fixes,
with the reworked record path, receive, memory and host units), `make synth`,
then `scripts/pnr_seeds.sh` on seeds 1 to 4 side by side, static placer,
router1, no allow-fail or allow-unconstrained option. After packing the image
takes 68,187 of 83,640 logic cells (81.5%), 36,289 TRELLIS_FF, 159 of 208
DP16KD, 3 of 4 EHXPLLL, 90 IOLOGIC and 48 SIOLOGIC. The machine was shared with
the rest of the work, so the run times are longer than an idle machine gives.

| Clock | Target | Seed 2 estimate | Seed 2 routed | Seed 4 estimate | Seeds 1 and 3 |
|---|---|---|---|---|---|
| core_clk | 62.50 MHz | 29.57 MHz | 33.44 MHz, fail | 32.87 MHz | not placed |
| word_clk A | 85.73 MHz | 115.05 MHz | 93.21 MHz, pass | 100.01 MHz | not placed |
| word_clk B | 85.73 MHz | 105.30 MHz | 92.40 MHz, pass | 110.29 MHz | not placed |
| sdram_clk | 125.00 MHz | 68.90 MHz | 110.13 MHz, fail | 78.06 MHz | not placed |
| usb_clk | 60.00 MHz | 121.42 MHz | 128.34 MHz, pass | 93.01 MHz | not placed |
| ref_clk_25 | 25.00 MHz | 225.63 MHz | 207.51 MHz, pass | 75.96 MHz | not placed |

* Seed 2 routed in 108.9 minutes with no hold violation reported
  (`Hold/min time violations: 0` from `scripts/pnr_summary.py`).
* Seed 4 was still in router1 (about 20,000 arcs left) when this record was
  written, so it has no routed figure.
* Seeds 1 and 3: the static placer did not converge. After 84 minutes its
  iteration count stood at 7,930 and 7,880 with the overlap penalty still
  rising (7,379 and 7,329), where seeds 2 and 4 converged at about 610
  iterations. Both were stopped. A second placement-only run of seed 1 behaved
  the same way (iteration 2,918, penalty 2,367, stopped).

Worst paths of seed 2, from the summary:

| Clock | Logic / routing | From | To |
|---|---|---|---|
| core_clk | 9.15 / 20.75 ns | `path[1].compress.f_open_kind` | `path[1].compress.q_group` |
| sdram_clk | 1.02 / 8.06 ns | `sdram_reset.rst_out_n` | `memory.channel0.read_valid` (LSR) |
| word_clk A | 3.37 / 7.36 ns | receive A lane 2 descrambler state step | same |
| word_clk B | 5.21 / 5.61 ns | receive B `slot_count` carry chain | same |
| usb_clk | 2.12 / 5.67 ns | `host.bus.request_crossing.sync_ack` | `host.port.data_out_pin` |

```
Info: Max frequency for clock                '$glbnet$sdram_clk': 110.13 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                 '$glbnet$core_clk': 33.44 MHz (FAIL at 62.50 MHz)
Info:    routing  4.00  4.46 Net sdram_rst_n (92,8) -> (11,7)
```

The core clock is limited by the compressor, as out of context: its worst path
is the open record kind through admission into the closed-entry queue group.
The SDRAM clock's worst path is its reset: one synchronizer at the right edge
drives the synchronous resets of both channels, and the net crosses the device
to channel 0 in the upper left. A reset synchronizer per channel, placed with
its channel, is the fix for the next run; it was not made in this record. The
USB path that fell to 38.20 MHz in run 2 now passes at 128.34 MHz.

The placement picture `full_pnr_run5_placement.png` colours each tile by the
top-level unit with most cells in it (`scripts/placement_png.py`): receive A
blue (6,237 cells), receive B cyan (6,270), parsers purple (15,017),
compressors red (42,280), merge path orange (18,635), memory subsystem green
(10,127), host magenta (1,311) and the rest grey (6,063). The compressors
spread over the middle of the device between the receive units at the bottom
and the merge path and memory at the top.

Not reached in this record: every clock met on the committed seed and one
other. The committed seed (1) did not place.

## Run 6: the default placer on the seeds that the static placer did not place

The static placer of run 5 stalled on seeds 1 and 3 with block RAM overlap
left at 20.1% and 14.5% (the last `overlap:` lines of their logs), while logic
and flip-flop overlap were near 5% and 1%. Seed 2 reached 0.0% RAM overlap.
The image uses 159 of the 208 DP16KD (76%), and the static placer's spreading
did not separate them on two seeds of four.

The same netlist (run 5, commit `9298ee7`) was placed with nextpnr's default
placer (HeAP), `--no-route`, seeds 1 and 3, everything else as in
`scripts/pnr.sh`. Both placed:

| Clock | Target | Seed 1 estimate | Seed 3 estimate | Run 5 seed 2 estimate (static) |
|---|---|---|---|---|
| core_clk | 62.50 MHz | 33.89 MHz | 33.17 MHz | 29.57 MHz |
| word_clk A | 85.73 MHz | 108.83 MHz | 111.83 MHz | 115.05 MHz |
| word_clk B | 85.73 MHz | 99.59 MHz | 97.22 MHz | 105.30 MHz |
| sdram_clk | 125.00 MHz | 61.66 MHz | 65.99 MHz | 68.90 MHz |
| usb_clk | 60.00 MHz | 93.27 MHz | 93.90 MHz | 121.42 MHz |
| ref_clk_25 | 25.00 MHz | 230.41 MHz | 212.77 MHz | 225.63 MHz |

```
Info: HeAP Placer Time: 464.90s      (seed 1)
Info: HeAP Placer Time: 340.68s      (seed 3)
Info: SA placement time 1001.16s     (run 5 seed 2, static)
```

The estimates are close to those of the static placer and the placement took
6 to 8 minutes. These runs were not routed. The committed flow
(`scripts/pnr.sh`) now uses the default placer, because the block RAM count
does not change with the third compressor design and the static placer failed
to legalize it on half the seeds; `PLACER=static` selects the other one. The
picture of seed 1 is `full_pnr_run6_placement.png`.

## Run 7: third compressor design on four seeds, router1 does not converge

A tree built from the third compressor design at `b813478` (43.67 MHz and
15,818 logic cells out of context), the per-channel SDRAM reset synchronizers,
the forwarded-clock stop counter and the error count, commit `c17f6ca` of a
branch made for this run, was synthesized with `make synth` and placed and
routed with `scripts/pnr_seeds.sh` on seeds 1 to 4 side by side, default
placer, router1, no allow-fail or allow-unconstrained option. After packing
the image takes 70,088 of 83,640 logic cells (83.8%). Every seed placed, in 4.8
to 8.1 minutes of HeAP.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 62.50 MHz | 45.41 MHz | 43.05 MHz | 39.54 MHz | 43.60 MHz |
| word_clk A | 85.73 MHz | 104.78 MHz | 96.63 MHz | 105.56 MHz | 106.89 MHz |
| word_clk B | 85.73 MHz | 98.25 MHz | 108.05 MHz | 88.39 MHz | 99.64 MHz |
| sdram_clk | 125.00 MHz | 57.39 MHz | 59.32 MHz | 58.10 MHz | 57.86 MHz |
| usb_clk | 60.00 MHz | 125.75 MHz | 118.36 MHz | 124.64 MHz | 103.56 MHz |
| ref_clk_25 | 25.00 MHz | 212.77 MHz | 255.49 MHz | 187.48 MHz | 161.11 MHz |

These are the placer's estimates. Router1 then ran for 2 hours 13 minutes on
every seed and still had 219,800, 165,542, 153,422 and 191,722 of its 296,297
arcs to route, falling by about 6,000 arcs in 1,000 s, so all four were stopped
to free the machine. Run 5, on a netlist 1,900 cells smaller, routed seed 2 in
109 minutes. No routed figure, hold figure or worst path exists for this run,
and no placement picture, because nextpnr writes the placed design only at the
end.

The core clock estimate rose from about 33 MHz (runs 5 and 6) to 39.5 to
45.4 MHz with the third design. The SDRAM estimates are as low as in runs 4 to
6, where the routed figure of run 5 came out at 110.13 MHz against an
estimate of 68.90 MHz. The synthesis of this run still merged the two
channels' reset synchronizers into one flop pair, which was found afterwards
and fixed (`reset_sync` keeps its flops).

The limit for routing is the fill of the device: at 84% of the logic cells
router1 does not converge in the time a run can be given here.

## Run 8: the merged third design, placement only

The netlist of commit `bddd219` (third compressor design with the row queue
rework, formation narrowed, the link-down and watermark fixes, the SDRAM pin
and reset changes and the USB I/O registers; `make synth` of `make ci`) packs
into 67,259 of 83,640 logic cells (80.4%). It was placed with the flow's
settings and `--no-route` on seeds 1 to 4 side by side, because run 7 showed
that router1 does not finish at this fill in the time left for the run. HeAP
took 5.5 to 7.3 minutes per seed.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 62.50 MHz | 46.82 MHz | 44.83 MHz | 45.39 MHz | 44.44 MHz |
| word_clk A | 85.73 MHz | 110.89 MHz | 107.87 MHz | 105.89 MHz | 100.64 MHz |
| word_clk B | 85.73 MHz | 100.35 MHz | 111.57 MHz | 112.36 MHz | 105.80 MHz |
| sdram_clk | 125.00 MHz | 65.38 MHz | 61.39 MHz | 53.06 MHz | 54.29 MHz |
| usb_clk | 60.00 MHz | 117.37 MHz | 116.40 MHz | 120.42 MHz | 114.51 MHz |
| ref_clk_25 | 25.00 MHz | 238.21 MHz | 230.41 MHz | 238.21 MHz | 197.63 MHz |

These are placer estimates, with no routed figure or hold check. The core
clock estimate stays near the compressor's out-of-context 48 to 50 MHz. The
picture of seed 1 is `full_pnr_run8_placement.png`: receive A blue (6,275
cells), receive B cyan (6,243), parsers purple (15,014), compressors red
(42,923), merge path orange (18,838), memory subsystem green (10,146), host
magenta (1,317) and the rest grey (6,791).

Not reached: every clock met on the committed seed and one other. The core
clock is held by the compressor and the image fills 80.4% of the logic cells,
so no seed was routed and `make bitstream` was not run.

## Run 9: the static placer routes where HeAP does not

The netlist of `de8498b` (67,259 logic cells after packing, 80.4%) was placed
and routed side by side with the committed constraints and no allow-fail
option, to find why router1 did not finish in runs 7 and 8:

| Seed | Placer | Router | Outcome |
|---|---|---|---|
| 1 | HeAP | router1 | stopped after 56 min of routing with 140,875 of 290,726 arcs left, falling by about 3,500 arcs in 200 s |
| 2 | HeAP | router1 | stopped after 58 min of routing with 166,678 of 290,985 arcs left |
| 1 | HeAP | router2 | stopped at iteration 11, overused wires rising from 33,846 (iteration 7) to 37,991 |
| 2 | HeAP | router2 | stopped at iteration 11, overused wires rising to 38,382 |
| 2 | static | router1 | placed in 395 s, routed in 2,731 s |
| 4 | static | router1 | placed in 484 s, routed in 3,451 s |

| Clock | Target | Seed 2 routed | Seed 4 routed |
|---|---|---|---|
| core_clk | 62.50 MHz | 49.94 MHz | 49.79 MHz |
| word_clk A | 85.73 MHz | 93.03 MHz | 84.92 MHz |
| word_clk B | 85.73 MHz | 92.76 MHz | 95.22 MHz |
| sdram_clk | 125.00 MHz | 110.47 MHz | 106.88 MHz |
| usb_clk | 60.00 MHz | 131.20 MHz | passes |
| ref_clk_25 | 25.00 MHz | 180.47 MHz | passes |

Neither routed seed has a hold violation. The static placer's placements route
in under an hour at this fill, so the flow now uses it (`scripts/pnr.sh`). It
also stalled at 20.1% block RAM overlap on seeds 1, 3 and 5 of the next
netlist, as on seeds 1 and 3 of run 5, so the committed seed must be one that
placed. The picture of seed 2 is `full_pnr_run9_placement.png`.

A netlist between this run and run 10 (`fdfc5d4`, the RTL repairs before the
crossing modules' clears) was routed on seed 4 only: core_clk 49.68 MHz,
sdram_clk 115.33 MHz, word_clk A 93.06 MHz, word_clk B 81.00 MHz (fails 85.73),
no hold violation. The word clock of either direction therefore misses its
target on some seeds (seed 4 of run 9 and of this netlist); the worst word path
of run 9 seed 2 B is the descrambler's slot walk.

## Run 10: the repaired design routed on three seeds

The netlist of `046bb5b` (the PAD descrambler, the flush junk count and log,
the USB reset hold, the four-phase register crossing and the synchronous
clears of the crossing modules; 68,198 logic cells after packing, 81.5%) was
placed with the static placer and routed with router1 by `make pnr-seeds` on
seeds 2, 4, 6 and 8 side by side. Seed 2 stalled at 20.1% block RAM overlap
for its last 1,067 placer iterations and was stopped after 12 minutes; the
committed seed is now 4. Seeds 4, 6 and 8 routed:

| Clock | Target | Seed 4 (committed) | Seed 6 | Seed 8 |
|---|---|---|---|---|
| core_clk | 62.50 MHz | 48.38 MHz | 47.33 MHz | 47.50 MHz |
| word_clk A | 85.73 MHz | 97.22 MHz | 89.01 MHz | 92.41 MHz |
| word_clk B | 85.73 MHz | 83.11 MHz | 91.39 MHz | 85.17 MHz |
| sdram_clk | 125.00 MHz | 119.52 MHz | 110.35 MHz | 105.29 MHz |
| usb_clk | 60.00 MHz | 127.75 MHz | 125.96 MHz | 126.68 MHz |
| ref_clk_25 | 25.00 MHz | 191.61 MHz | 184.91 MHz | 192.60 MHz |
| hold violations | | 0 | 0 | 0 |
| placement, routing | | 700 s, 3,010 s | 733 s, 3,069 s | 653 s, 2,592 s |

```
ERROR: Max frequency for clock '$glbnet$path[1].receive.word_clk': 83.11 MHz (FAIL at 85.73 MHz)
ERROR: Max frequency for clock                '$glbnet$sdram_clk': 119.52 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock                 '$glbnet$core_clk': 48.38 MHz (FAIL at 62.50 MHz)
```

The core clock is held by the compressors on every seed (seed 4's worst path
runs from `path[0].compress.f_start` into `compress.stats.f_drop_errors`, 5.04
ns of logic and 15.63 ns of routing). Word clock B misses on seeds 4 and 8,
on the receive path's slot count carry chain (seed 4) and the descrambler's
slot walk (seed 8), with the receive unit alone at 126.45 MHz out of context.
The SDRAM clock routes at 105.29 to 119.52 MHz against 125 MHz. The picture of
seed 4 is `full_pnr_run10_placement.png`.

`make crossings` on seed 4 traced 562 crossing arcs, every one listed and
within its bound (timebase spread 1.00 ns against 3.0 ns), after two rows of
the plan were named as the netlist names them: the per-channel SDRAM reset
synchronizers under the domain reset requests, and the clock-stop counter's
top bit, which synthesis names `pin_sync.in`. Seed 8 gave the same result.

`make bitstream SEED=4` fails: ecppack stops at `EnumSettingBits::set_value:
cannot set INPUT_LVDS25`, because the Trellis database has no LVDS25 input
setting and the constraints give the LVDS inputs `IO_TYPE=LVDS25`. The same
configuration with `INPUT_LVDS25` replaced by `INPUT_LVDS` (a probe outside
the tree) packed into a 1,744,742-byte bitstream. The constraints were not
changed in this run.
