# Host interface and registers, out of context

The USB-domain logic and the register map were placed and routed alone to check
their clock margins before they join the top level. `tests/host/ooc.sh` runs
both: Yosys `synth_ecp5` after `read_slang`, then `nextpnr-ecp5 --85k --package
CABGA554 --speed 7 --out-of-context --placer static`, with `--freq 80` for the
host interface (60 MHz USB clock plus margin) and `--freq 83` for the registers
(62.5 MHz core clock plus margin). Both met their targets on the first run.

| Block | Target | Result | LUTs | Flip-flops | RAM slices |
|---|---|---|---|---|---|
| host_interface, usb_clk | 80 MHz | 105.63 MHz | 801 | 558 | 4 |
| host_interface, core_clk (register bus side) | 80 MHz | 331.13 MHz | | | |
| registers, clk | 83 MHz | 150.76 MHz | 2,893 | 884 | 28 |

```
Info: Max frequency for clock  'usb_clk': 105.63 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock 'core_clk': 331.13 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock 'clk': 150.76 MHz (PASS at 83.00 MHz)
```

The slowest USB path (9.47 ns, 3.11 ns logic and 6.36 ns routing) runs from
the collected command fields through the 33-bit range check of a trace read
into the parser state. The slowest register path (6.63 ns) is the error log's
distributed-RAM read into the read data register.

An out-of-context run has no I/O buffers, so the 8-bit data bus is split by a
timing wrapper (`tests/host/host_interface_ooc.sv`) and Yosys `tribuf -formal`
turns the two bus drivers into logic. The wrapper also stands in for the
bridge's drive. Pin-to-register timing of the bridge interface is therefore not
covered here, and neither is hold timing nor the routed delay of the clock
crossings. Only the static placer and the default seed were run.
`reset_control` was synthesized but not placed and routed.
