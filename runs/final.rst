Final layout and whole sign-off
===============================

The merged RTL at 20 slices was taken from synthesis to GDS in one run of the flow (``make views``), and the
whole sign-off ran on the result. The clock tree's taps and branch drivers had been reduced to buf_4 before this
run, because at buf_8 and buf_16 they toggled at every edge whatever the gates did and held the one-display
power ratio near 47%. With the smaller drivers the tree still meets its insertion and skew targets.

Flow reports
------------

::

  cts: clock arrivals, late at the slow corner: flops 1.870 to 2.194 ns, mean 2.066 ns; macros 1.741 to 1.810 ns, mean 1.768 ns
  route: overflow on 0 gcell edges
  route: slow setup 0.399 ns, tns 0.000 ns, hold 0.177 ns
  route: fast setup 2.847 ns, tns 0.000 ns, hold 0.036 ns
  eco: 347 nets to route again
  eco: slow setup 0.497 ns, tns 0.000 ns, hold 0.260 ns
  eco: fast setup 2.880 ns, tns 0.000 ns, hold 0.100 ns
  finish: 34234 cells, 574800 um2 of cells, utilization 53.0%

Sign-off
--------

The run ``signoff run signoff/mutarex_ssp.toml --record`` gave SIGNOFF PASS with 29 checks passed, in all three
modes at the slow, typical and fast corners. The kit's extra DRC rules were run as well (862 rules, 0 markers).
Density rules were not run, since fill is left to the chip.

::

  slack | setup/func/slow_1p08V_125C | 0.60997 ns, u_packetizer_3.high_pending to u_packetizer_3.u_crc.remainder[8]
  slack | hold/func/fast_1p32V_m40C  | 0.083266 ns, in_data[9] to u_parser.capture[9]
  slack | setup/shift/slow_1p08V_125C | 12.33 ns, core_rst_n to u_buffer_1.u_clock_gate.u_cell/GATE
  ir    | drop/VDD | 0.5935 % (at most 1.6), 7.12 mV
  ir    | drop/VSS | 0.57458 % (at most 1.6), 6.9 mV
  power | total | 29.94 mW on the run test=workload, mode func, corner typ_1p20V_25C
  lvs   | top/mutarex_ssp | compared 131356 instances, 35079 nets and 307 ports
  rtl   | registers | 4615 of 4630 registers' next states proved equal to the RTL

Own checks on the final netlist
-------------------------------

==================  =====================================================  ======
Check               Figure                                                 Result
==================  =====================================================  ======
Equivalence         final netlist equal to the RTL                         pass
Reset X check       no control output unknown after reset                  pass
Scan shift          8 chains of 578 to 579 flops                           pass
Memory BIST         March C- on all 12 macros                              pass
Clock tree          core_clk 1.696 to 2.183 ns, skew 0.487 ns              pass
Idle power          10.1% of full load (limit 15%)                         pass
One-display power   39.6% of full load (limit 40%)                         pass
BIST power          23.2% of full load (limit below 100%)                  pass
==================  =====================================================  ======

Standard-cell power of the own check, slow-corner parasitics::

  workload      window us    cells mW    macros mW    total mW
  workload           87.8      19.777        2.857      22.633
  one_display        44.2       7.828        0.845       8.672
  idle               33.6       2.006        0.016       2.022
  mbist              75.0       4.016        1.235       5.251

The one-display ratio passes with 0.4 points to spare. The sign-off command's rtl check proves 4,615 of 4,630
registers directly and passes. Density was not checked.
