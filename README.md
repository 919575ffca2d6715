# Mutarex-SSP

Mutarex-SSP is a DSC 1.2 super-frame splitter for a four-display automotive serializer. It takes one 64-bit valid/ready byte stream whose slices tile up to four displays side by side, routes each slice's chunks to its display without decoding them, rewrites the picture parameter set and line sizes for each display, and sends each display's packets with a CRC-32 on a 32-bit credit-based stream. Twelve 256x64 single-port SRAM macros hold two lines for each display. The block is one flat layout in IHP SG13G2 at 137 MHz (slow corner, 1.08 V, 125 °C), with full scan in eight chains and a memory BIST controller behind a 25 MHz register port.

![Routed layout](runs/mutarex_ssp_routed.png)

## Targets and results

All figures come from the whole sign-off run on commit 6934ce3 (`signoff run signoff/mutarex_ssp.toml --record`, verdict SIGNOFF PASS, 29 checks passed, figures in runs/signoff.csv) and from the own checks on its final netlist. The run record is runs/final.rst.

| Target | Required | Measured |
|---|---|---|
| Clock | 137 MHz (7.299 ns) at the slow corner | setup slack +0.610 ns (func and mbist, slow), +12.33 ns (shift, 40 ns) |
| Hold | no violation at any corner | +0.083 ns (fast corner, func, shift and mbist) |
| Clock tree | insertion at most 3.0 ns, skew at most 0.6 ns | core_clk 1.696 to 2.183 ns, skew 0.487 ns over 4,557 pins; reg_clk skew 0.006 ns |
| Macro clock schedule | about 0.3 ns ahead of the flops | macros mean 1.752 ns, flops mean 2.115 ns (0.36 ns ahead) |
| Throughput | 1.0 input word per cycle at full load | 1.0 (workload run) |
| Cells | about 32,000 placed | 26,674 synthesized, 32,003 placed, 34,234 after the clock tree and repair (NUM_SLICES = 20) |
| Utilization and outline | 53%, 3:2 | 53.0%, 2,211.84 x 1,474.20 um (1.500) |
| Standard-cell power, idle | at most 15% of full load | 10.1% (own check, final netlist, extracted parasitics) |
| Standard-cell power, one display | at most 40% of full load | 39.6% |
| Memory BIST power | below full load | 23.2% of full load |
| IR drop | at most 1.6% | VDD 0.59%, VSS 0.57% |
| DRC | no marker | 0 markers, 862 rules of the kit's deck with the extra rules (density not checked) |
| LVS | clean | 0 opens, 0 shorts, 131,356 instances and 307 ports compared |
| Equivalence | final netlist equal to the RTL | proved, 4,630 registers and 170 outputs |
| Coverage | 90% of lines and branches | 99.4% lines, 98.2% branches |
| Mutants | at the locked bars | 26 of 30 (86.7%) and 19 of 20 control (95%) |
| Scan | eight chains within one flop | 578 to 579 flops, shifted on the final netlist |
| Memory BIST | all twelve macros pass | March C- passes on all twelve on the final netlist |


## Documents

| Document | Contents |
|---|---|
| doc/spec.rst | Units, data flow, sizes and margins, floorplan and clock structure |
| doc/interface.rst | Ports, input framing, packets, credits, register map, resets |
| doc/integration.rst | What the chip team must provide and may rely on |
| doc/design_review.rst | Faults found in the plan, their fixes and the tests that cover them |
| doc/checks.rst | The project's own checks beside the sign-off command |
| runs/ | One record for each layout or sign-off run that matters, with its picture and report lines |
| tools/README.rst | The synthesis, layout, simulation and equivalence tools, their versions and the steps each runs |

## Building

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, the OpenROAD flow scripts' platform files in `$FLOW_HOME`, OpenROAD, KLayout, Verilator and the tools listed in tools/README.rst, and the `signoff` command, which is the project's sign-off. All results are built under build/.

| Command | Result |
|---|---|
| `make ci` | The test command: front-end sign-off checks (lock, design, bench, coverage, mutants), synthesis, the own checks on the synthesized and placed netlists, placement, the floorplan check and the early constraint check, ending with a count of passed, failed and open steps |
| `make synth` | Synthesized netlist |
| `make place` | Floorplan, scan flops, power grid, placement with stitched scan chains |
| `make gds` | Clock tree, routing, ECO and finishing, with the final DEF, netlist and GDS |
| `make views` | Hand-off views: GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF and the SDC of each mode |
| `make check-clock-tree`, `make pictures` | Clock insertion and skew check, layout pictures in runs/ |
| `signoff run signoff/mutarex_ssp.toml --record` | The whole sign-off run on the final layout, after `make gds` |
| `make checks-front NETLIST_STAGE=final`, `make power-ratios POWER_STAGE=final` | The own checks on the final netlist (doc/checks.rst) |

`.ci/run` installs what the build needs beyond the installed tools and calls `make ci`. Failed steps whose key stands in signoff/pending are reported as open.

## Status

RTL freeze is declared at commit 6934ce3. The frozen design has 574,800 um2 of standard cells and twelve macros of 93,180 um2 each, 53.0% of the core, on a die of 2,211.84 x 1,474.20 um (3:2). From here an RTL change needs a reason from a report, a review or a failing test.

Closed:

- Trial netlist through placement at full size, with the specification, reference model, RTL, testbench, constraints, synthesis sizing and the placement flow.
- First full pass: scan, clock tree, routing, ECO stage, GDS, hand-off view targets and a whole sign-off run that passes in every mode.
- Second review cases R2-1 to R2-6, each with the run or check that covers it (doc/design_review.rst).

Open and noticed:

- The locked size limit plans 64,000 cells, twice the requirement of about 32,000 placed cells, so the size check bounds little (signoff/pending, row limits:cells). NUM_SLICES is chosen against the placed count instead.
- The one-display power ratio of 39.6% leaves 0.4 points of margin against the 40% target.
- Found by reading the RTL and not confirmed by a test: after the last line of a frame, with ENABLE cleared, the parser stays in its frame-done state, and a word without in_sof then sets EXTRA_WORDS, where the interface description has such words discarded without a status bit.
- Four mutants of 30 survive the bench, within the locked bar, and have no better test yet.
- Density rules were not checked, since fill is left to the chip.

