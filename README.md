# Mutarex-SSP

Mutarex-SSP is a DSC 1.2 super-frame splitter for a four-display automotive serializer. It takes one 64-bit valid/ready byte stream whose slices tile up to four displays side by side, routes each slice's chunks to its display without decoding them, rewrites the picture parameter set and line sizes for each display, and sends each display's packets with a CRC-32 on a 32-bit credit-based stream. Twelve 256x64 single-port SRAM macros hold two lines for each display. The block is one flat layout in IHP SG13G2 at 137 MHz (slow corner, 1.08 V, 125 °C), with full scan in eight chains and a memory BIST controller behind a 25 MHz register port.

![Routed layout](runs/mutarex_ssp_routed.png)

## Release 1.0

Release 1.0 is signed off from commit 3e9a1be. `make signoff` rebuilt it from a fresh clone with an empty build folder, to GDS and the hand-off views, and gave SIGNOFF PASS (30 checks, every mode at the slow, typical and fast corners, the kit's extra DRC rules included) with every own check passing: 17 steps passed, 0 failed, 0 open, in 18 minutes on eight threads. The run record is runs/closure.rst. The release run repeated `make signoff` on commit 3d89d03, which changes documents only, with the same figures, and `.ci/run` passed on a clean clone in 4 minutes (runs/release.rst). Later commits change documents and the self-test script only.

Open with release 1.0:

- The one-display power ratio is 39.3% against the 40% target, 0.7 points of margin. Display 0 draws 127% of its full-load power in that workload because its gates open on more cycles per word, which the RTL's load schedule sets (runs/power.rst). An RTL change for it waits for the next release.
- Two of 30 general mutants and one of 20 control mutants survive the testbench. Each is argued in runs/mutants.rst to change no output, which the sign-off's proof did not settle within its time limit: survivor 3 (chunk writer, writer_idle) flips only an isolated idle cycle that the two-cycle idle filter hides, survivor 31 (parser, APPLY_WAIT) selects its wrong value only while the parser's clock gate is closed, and survivor 109 (BIST collar, an unreset memory enable) differs only until the first buffer clock edge, while A_BIST_EN is 0.
- Density rules were not run, since fill is left to the chip.
- The testbench switches test_mode while the clocks run (core_reset and reg_reset runs), which the interface specification does not provide for. No failure follows from it.

## Targets and results

The figures come from `make signoff` on commit 3e9a1be (sign-off figures in runs/signoff.csv) and from its own checks on the final netlist and layout.

| Target | Required | Measured |
|---|---|---|
| Clock | 137 MHz (7.299 ns) at the slow corner | setup slack +0.233 ns (func and mbist, slow), +11.67 ns (shift, 40 ns) |
| Hold | no violation at any corner | +0.101 ns (fast corner) |
| Clock tree | insertion at most 3.0 ns, skew at most 0.6 ns | core_clk 1.488 to 1.956 ns, skew 0.468 ns over 4,557 pins (slow); reg_clk skew 0.002 ns |
| Macro clock schedule | about 0.3 ns ahead of the flops | macros mean 1.544 ns, flops mean 1.903 ns (0.36 ns ahead, slow, late) |
| Throughput | 1.0 input word per cycle at full load | 1.0 (workload run) |
| Cells | about 32,000 placed | 26,665 synthesized, 32,043 placed, 34,565 after the clock tree and repair |
| Outline and utilization | 53%, 3:2, die at most 3,270,000 um2 | 2,211.84 x 1,474.20 um (3,260,693 um2, frozen), 53.0% |
| Standard-cell power, idle | at most 15% of full load | 9.5% (runs/power.rst, slow corner, extracted parasitics) |
| Standard-cell power, one display | at most 40% of full load | 39.3% (runs/power.rst) |
| Memory BIST power | below full load | 22.8% of full load (runs/power.rst) |
| Power at full load | reported | 29.47 mW (sign-off, typical corner) |
| IR drop | at most 1.6% | VDD 0.60%, VSS 0.58% |
| DRC | no marker | 0 markers, 862 rules of the kit's deck with the extra rules (density not checked) |
| LVS | clean | 0 opens, 0 shorts, 132,043 instances and 307 ports compared |
| Equivalence | final netlist equal to the RTL | proved by the own check; the sign-off's RTL check rests 15 of 17,436 compare points (re-encoder map registers) on 20,000 random cycles |
| Coverage | 90% of lines and branches | 99.4% lines, 98.0% branches |
| Mutants | at the locked bars | 28 of 30 (93.3%) and 19 of 20 control (95%); the survivors are argued equivalent in runs/mutants.rst |
| Scan | eight chains within one flop | 578 to 579 flops, shifted on the final netlist |
| Memory BIST | all twelve macros pass | March C- passes on all twelve on the final netlist, 10,356 cycles |
| Hand-off views | read back as the chip reads them | abstract and three Liberty views agree with the layout within 30 ps at every port group (runs/views.rst) |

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
| `make signoff` | Everything from a clean checkout: synthesis, floorplan, scan, grid, placement, clock tree, routing, ECO, finishing, GDS and the hand-off views, then the whole sign-off beside the own checks on the final layout and netlist, ending with a count of passed, failed and open steps (18 minutes on eight threads) |
| `make ci` | The test command: front-end sign-off checks (lock, design, bench, coverage, mutants), synthesis, placement, the own checks on the synthesized and placed netlists, the floorplan check and the early constraint check (4 minutes on a clean clone) |
| `make synth`, `make place` | Synthesized netlist; floorplan, scan flops, grid and placement |
| `make views` | Every hand-off view below |
| `make gds` | Clock tree, routing, ECO and finishing, and the GDS, build/mutarex_ssp/final/mutarex_ssp.gds |
| `make lef` | LEF abstract, build/mutarex_ssp/views/mutarex_ssp.lef |
| `make liberty` | Liberty at the slow, typical and fast corners, build/mutarex_ssp/views/mutarex_ssp_CORNER.lib |
| `make netlist`, `make spef` | Final netlist and its parasitics, build/mutarex_ssp/views/ |
| `make sdc` | Constraints of the func, shift and mbist modes, build/mutarex_ssp/views/ |
| `make power-reports` | Power by unit and group of the four workloads, build/checks/final/power_reports/ |
| `make check-views`, `make check-floorplan CHECK_STAGE=final`, `make check-clock-tree` | Own checks of the views, the floorplan and the clock tree (doc/checks.rst) |
| `make pictures` | Layout pictures in runs/ |

`.ci/run` installs what the build needs beyond the installed tools and calls `make ci`. A failed step whose key stands in signoff/pending is reported as open, and signoff/pending is empty.

## Status

RTL freeze was declared at commit 6934ce3. Since then the RTL has changed once, in the parser, because the extra_words run showed that words after a frame's last line set EXTRA_WORDS while ENABLE was cleared (runs/mutants.rst), and the assertions of two units were made to accept an unknown first past value, which leaves the synthesized netlist unchanged. The outline is frozen in the specification.

Closed:

- Trial netlist through placement, the first full pass, and the second review cases R2-1 to R2-6 (doc/design_review.rst).
- Closure: the frozen outline in the limits and the floorplan check, `make signoff` from a clean checkout, a test or an argument for every surviving mutant, the extra_words case in the testbench, specification, model and RTL, and a pending list that holds only misses (now none).
- Hand-off: power reports, views read back as the chip reads them, integration notes, and release 1.0.
