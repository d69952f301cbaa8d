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
