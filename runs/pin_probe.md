# Pin placement probe

The pin placement probe places and routes `tests/pins/rx_place_probe.sv` against the generated
`constraints/analyzer_top.lpf`. It proves that the receive primitives, the PLLs and the SDRAM and
USB I/O registers place on the planned banks and corners. It says nothing about the timing of the
full image.

## Commands

```sh
python3 scripts/pinplan.py
python3 scripts/check_pins.py
yosys -p "read_slang -v /usr/local/share/yosys/ecp5/cells_bb.v tests/pins/rx_place_probe.sv --top rx_place_probe; \
          proc; opt_clean; setattr -set keep 1 a:syn_useioff %ci1:+\$dff[Q] t:\$dff %i; \
          synth_ecp5 -top rx_place_probe -json build/pins/probe.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --seed 1 --json build/pins/probe.json \
    --lpf constraints/analyzer_top.lpf --textcfg build/pins/probe.config \
    --write build/pins/probe_routed.json --report build/pins/probe_report.json
```

The final run ended with exit status 0 and no warning. Bels and routes were read from the routed
JSON (`NEXTPNR_BEL` and `ROUTING` attributes).

```
Info: Promoted 'receive_a.edge_clock' to bank 6 ECLK0.
Info: Promoted 'receive_b.edge_clock' to bank 3 ECLK0.
Info:              EHXPLLL:       3/      4    75%
Info:              IOLOGIC:      90/    224    40%
Info:             SIOLOGIC:      16/    141    11%
Info:              CLKDIVF:       2/      4    50%
Info:            ECLKSYNCB:       2/     10    20%
Info: Max frequency for clock            '$glbnet$core_clock': 328.19 MHz (PASS at 62.50 MHz)
Info: Max frequency for clock  '$glbnet$receive_a.word_clock': 213.68 MHz (PASS at 85.73 MHz)
Info: Max frequency for clock         'receive_a.edge_source': 1109.88 MHz (PASS at 300.03 MHz)
Info: Max frequency for clock           '$glbnet$sdram_clock': 152.88 MHz (PASS at 125.00 MHz)
```

The PLLs were placed at EHXPLL_UL, EHXPLL_LL and EHXPLL_LR, the edge clocks at
ECLKSYNC0_BK6 and ECLKSYNC0_BK3, and the dividers at CLKDIV0 on the left and right sides. Each
PLL input went from its pad through JREFCLK1, REFCLK1 and the PLL reference selector to CLKI,
with no general routing.

## Failures and fixes

| Step | First result | Fix |
|---|---|---|
| Elaboration | `read_slang` reported every ECP5 primitive as an unknown module, and with the cells read first through `read_verilog -lib` it rejected every PLL parameter | Pass the cell library to `read_slang` with `-v /usr/local/share/yosys/ecp5/cells_bb.v` |
| Packing | `Failed to pack flipflop 'sd1_we_n_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC` | Yosys had merged I/O flip-flops that had the same input. Probe data made distinct, one scalar register per pin, and `keep` set on the syn_useioff cells after `proc` |
| Packing | Same error on every output-enable register (`g_usb[7].drive_bus`, then `channel_1.g_dq[9].enable_out`), with distinct cells and either polarity | Output enables stay in the fabric. No IOLOGIC tristate register is used |
| Timing | `'$glbnet$sdram_clock': 96.11 MHz (FAIL at 125.00 MHz)` on the probe's 64-bit counter | Counter replaced by a shift register, since the filler logic is not under test. 152.88 MHz after routing |

Two experiments were run on copies of the constraint file to find the limits of the plan.

| Change | Result |
|---|---|
| `a_data_p[0]` moved from V3 (PIO A) to W1 (PIO B) | `ERROR: IDDR71B 'receive_a.g_lane[0].deserializer' can only be used at 'A' or 'C' locations` |
| `a_data_p[15]` moved from N3 (bank 6) to F5 (bank 7) | nextpnr promoted the edge clock to bank 7 ECLK0 as well, and the router did not converge (1,418 overused wires after 1.3 million iterations). Stopped by hand after about 30 minutes |

## Not checked

Only seed 1 was run. The data eye sampling phase of the ECLK, the SDRAM clock phase and the
output timing of the fabric output-enable registers were not checked. No bitstream was packed
from the probe.
