# Host interface and registers, out of context

`tests/host/ooc.sh` synthesizes and places three blocks alone with Yosys `synth_ecp5 -nowidelut`
after `read_slang` (the registers without `-nowidelut`, as before) and `nextpnr-ecp5 --85k --package
CABGA554 --speed 7 --out-of-context --placer static`, default seed:

| Run | Wrapper | Target |
|---|---|---|
| host interface | `tests/host/host_interface_ooc.sv` | `--freq 80` on every clock |
| USB domain | `tests/host/usb_domain_ooc.sv`, the host interface with the readback engine | `--freq 80` on every clock |
| registers | none | `--freq 83` |

The USB domain run is new. It places the readback engine's USB side beside the parser, so the
paths that run between the two units are timed as well. The script fails unless every clock of a
run passes its target.

## Cause

The one full place and route (run 2 of the full image) reached 38.20 MHz on `usb_clk` against
60 MHz. Its record names a path from the command parser's fields into the register request
crossing, and no log of that run was kept, so the exact cells are not known. The host RTL is
unchanged since that run, and three structures in it let one cycle span units that the full
device places apart:

* `request_valid` was decoded from the parser state and `core_ready` in the cycle in which it
  enabled the 41 held flops of the request crossing.
* The trace range check (a 33-bit add of the collected fields and two compares, one of them
  against the reply) decided the parser's next state and the readback request in one cycle.
  This was also the worst path out of context:

  ```
  Info: Max frequency for clock  'usb_clk': 105.63 MHz (PASS at 80.00 MHz)
  Source host.parser.fields_TRELLIS_FF_Q_6.Q ... command_parser.sv:104 (trace_end) ...
  setup     0.00   9.47 read_word_count_TRELLIS_FF_Q_14.CE
  ```
* The readback engine's `read_accepted` was combinational from the parser's `read_request`, and
  the parser acted on it in the same cycle, so a path ran from the parser into the readback
  request crossing and back.

## Changes

* The register bus registers the request, address and data before the handshake, and the
  crossing takes them from that register.
* The parser computes the trace end and the count limits once the fields are in, compares the end
  with the reply a cycle after the reply, decides in the cycle after that, and keeps its own copy
  of the reply. The end of a trace stream is a registered flag instead of a 26-bit compare.
* The readback engine answers an accepted request from a register. The parser withdraws the
  request a cycle before it gives up waiting, so a late acceptance is still counted.
* The bridge port gives its received bytes from an output register, registers `tx_ready`, and
  judges each written byte with TXE# at the edge at which the bridge samples it.

The host protocol is unchanged. The commands take a few more USB cycles each, because the port now
reads no byte beyond the command being parsed.

## Figures

| Figure | Before | After |
|---|---|---|
| host interface, usb_clk | 105.63 MHz | 133.99 MHz |
| host interface, core_clk | 331.13 MHz | 336.02 MHz |
| USB domain with readback engine, usb_clk | not run | 142.84 MHz (core_clk 311.72 MHz, sdram_clk 182.38 MHz) |
| registers, clk | 138.18 MHz | 138.18 MHz (unchanged RTL) |
| host interface TRELLIS_COMB, TRELLIS_FF | 801, 558 | 692, 675 |

The before column was rerun on the parent of these changes (commit `e4698a2`) with the script of
that commit, whose synthesis had no `-nowidelut`. The registers figure of 150.76 MHz in the earlier
version of this record was not reproduced, because the registers RTL of that commit gave 138.18 MHz
with the same command.

The after column is commit `af83ed3`. The slowest USB path of the host interface is now inside the
bridge port, from the receive buffer pointers through the count of committed bytes and the read
decision into the write registers (7.46 ns, 2.12 ns logic and 5.34 ns routing). In the USB domain
run it runs from the parser's abort state through the port's turnaround decision into WR# (7.00 ns,
2.12 ns logic and 4.88 ns routing). Both are about 5 ns inside the 80 MHz target.

```
Info: Max frequency for clock  'usb_clk': 133.99 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock   'usb_clk': 142.84 MHz (PASS at 80.00 MHz)
```

## Not covered

Only the default seed and the static placer were run. An out-of-context run has no I/O buffers,
so the data bus is split by the wrappers and the pin-to-register timing of the bridge, including
the new TXE# path into the write registers, is not covered. Neither is hold timing nor the routed
delay of the clock crossings. The full image has not been placed and routed with these changes, so
the 38.20 MHz figure has not been replaced by a routed figure of the whole device.

## Four-phase register crossing, commit `659de0a`

The register crossing became a four-phase handshake whose halves only their
own domain resets clear. `tests/host/ooc.sh`, default seed, static placer:

| Commit | usb_clk | core_clk | Flip-flops | USB-domain run |
|---|---|---|---|---|
| before | 142.3 MHz | 301.5 MHz | 694 | 144.4 MHz |
| `659de0a` | 130.9 MHz | 278.6 MHz | 598 | 128.8 MHz |

Every figure passes 80 MHz. The worst usb_clk path now lies in the command
parser's logic.
