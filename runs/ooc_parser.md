# Parser out-of-context timing

The parser was placed and routed on its own at 83 MHz, a third above the 62.5 MHz
core clock, on the LFE5U-85F, speed grade 7, CABGA554. Ports are left unplaced
(`--out-of-context`), so I/O timing is not part of these figures. Seed 1 was used
throughout and no other seed was run.

```
yosys -p "read_slang rtl/common/analyzer_pkg.sv rtl/core/crc_base_pkg.sv rtl/core/lcrc_terms.sv \
  rtl/core/crc_dllp.sv rtl/core/lcrc_check.sv rtl/core/parser.sv --top parser; \
  synth_ecp5 -top parser -json build/parser/ooc/parser.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 83 \
  --placer static --seed 1 --json build/parser/ooc/parser.json
nextpnr-ecp5 ... --placer heap --seed 1 ...
```

## Results

| Attempt | Design | LUT4 | FF | Placer | Placed estimate | Routed |
|---|---|---|---|---|---|---|
| 1 | first version | 3,504 | 4,032 | static | 80.95 MHz | 88.54 MHz |
| 2 | generate loops, LCRC compare one stage earlier | 3,511 | 4,030 | static | 82.58 MHz | 94.37 MHz |
| 2 | same | 3,511 | 4,030 | heap | 85.13 MHz | 94.09 MHz |
| 3 | body count from the end index, short check at the output | 5,010 | 4,030 | static | 91.46 MHz | 117.80 MHz |
| 3 | same | 5,010 | 4,030 | heap | 95.29 MHz | 116.63 MHz |
| 3 | same, rerun with Yosys 0.69 and nextpnr 0.11.1 | 4,366 | 4,031 | static | 90.11 MHz | 123.35 MHz |
| 4 | DLLP K check, five-SKP limit, EIEOS after COM, Icarus rewrite | 4,374 | 4,043 | static | 93.08 MHz | 119.35 MHz |
| 4a | attempt 4 with `previous_symbol` reset, not kept | 6,182 | 4,070 | static | 78.14 MHz | 102.21 MHz |

Attempt 4 is the design in the tree. It meets 83 MHz after routing, and its
4,374 LUTs are within the 6,500 budgeted per parser. The budget holds no block
RAM for the parser's own use, and none is used. The heap placer was not run on
attempt 4.

## Attempt 4

The parser now fails the CRC of a DLLP with a K flag on any of its six byte lanes,
closes a SKP ordered set after five SKP symbol times, and starts an EIEOS only at
COM followed by EIE. A lone EIE on lane 0 is a junk symbol time. A SKP ordered set
that runs into the next block carries the number of symbol times it may still
take there, and the frame state loop picks the earlier of that limit and the
first non-SKP symbol time.

Icarus gave z on the body words, DLLP words and sequence number, because it drops
continuous assignments to single indices of a packed struct member. The payload
is now built in plain arrays and assigned member by member. Icarus also printed
145 "sorry" messages about constant selects in `always_comb`. The element
descriptor moved into a function called from continuous assignments, and the
other processes read fields split out by `assign`. Icarus now compiles the parser
without messages, and the parser smoke test fails on any "sorry" line.

The unit testbench passes 178 of 182 cases in both Verilator and Icarus. The four
failing cases (a flush inside a TS1, an EIOS or a short TLP) expect junk symbol
times, where the "TLP rules" section of the specification has the parser report
ordered-set symbol times without a last one, and a cut TLP record. The parser was
left as it is for these. The observed files of the two simulators
differ only in the first symbol time after reset, where Icarus shows X in the
unused body and DLLP words. Resetting `previous_symbol` removes the X but cost
1,808 LUT4s and 17 MHz (attempt 4a), so it was dropped.

The worst path of attempt 4 runs from `frame_reach` through the ordered set kind
and the TS1 history select into `assemble_ts`:

```
Info: 1.95 ns logic, 6.43 ns routing      (attempt 4, static, 8.38 ns)
```

The rerun of attempt 3 with the current tools gave 644 fewer LUT4s than the
first record. The cause was not investigated.

## Worst paths

In attempts 1 and 2 the worst path ran from the registered element descriptors
(`frame_item`, `frame_reach`) through the selection of the TLP end index, a
population count of the body words, an 11-bit add to the running count and a
compare with 3, into `assemble_tlp_framing`:

```
Info: 4.31 ns logic, 6.99 ns routing      (attempt 1, 11.29 ns)
Info: 3.88 ns logic, 6.71 ns routing      (attempt 2, static, 10.60 ns)
```

For attempt 3 the body words of the closing block are taken directly from the
end index (the word count is the index, plus one for a TLP cut by the next
element), and the check for a TLP shorter than 5 symbol times moved into the
output register. The worst path is now from `frame_reach` to the end index
register, 1.73 ns logic and 6.85 ns routing with the heap placer. The frame state
loop and the LCRC state loop are not among the worst paths in any attempt.

## Open points

Attempt 3 needs about 1,500 more LUT4s than attempt 2, mostly as PFUMX and L6MUX21
wide muxes, for a change that should have made the logic smaller. The cause was
not found in the time available. The netlist should be compared per module before
the filter change adds its tenth, because the margin to the budget is 1,490 LUTs.

Attempt 4a shows the same effect: 36 more reset flops added 1,808 LUT4s, again
mostly in wide muxes.

Only seed 1 was run, and hold timing was not reviewed separately. The parser was
not synthesized in the context of the whole image.
