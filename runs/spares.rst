Spare cells and area recovery
=============================

The layout of commit 3481e5c carries 24 spare clusters (Mutarex-SSP specification, section Spare cells) and the
abutting metal revision ties of the identification register. The first layout with spares, commit 42da83b,
ended at 53.80% utilization, over the 53.5% bound, and the area recovery of the later commits brought it to
53.33%. Every layout was built in this branch's own build folder with ``make finish THREADS=6``, and the sign-off
was run as ``signoff run signoff/mutarex_ssp.toml --only timing,placement -j 6``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (1b1678e)
     - First spares (42da83b)
     - Final (3481e5c)
   * - Spare clusters
     - none
     - 29
     - 24
   * - Spare area, share of the standard-cell area
     - none
     - 7,787 um2, 1.30%
     - 6,445 um2, 1.10%
   * - Farthest flop from a cluster centre
     - none
     - 195.2 um
     - 192.6 um
   * - Standard-cell area
     - 587,512 um2
     - 600,044 um2
     - 584,937 um2
   * - Utilization
     - 53.41%
     - 53.80%
     - 53.33%
   * - Cells, final (synthesized 26,860 for both spare layouts)
     - 35,300
     - 36,439
     - 35,309
   * - Setup slack
     - +0.254 ns, sign-off
     - +0.346 ns, flow
     - +0.369 ns, sign-off
   * - Hold slack
     - +0.118 ns, sign-off
     - +0.132 ns, flow
     - +0.075 ns, sign-off

The floorplan check on the final DEF and the sign-off run of the final layout:

::

  utilization 53.33% at final (cells 584937 um2, macros 1118166 um2)
  spares: 24 complete clusters, 6445 um2, 1.10% of the standard-cell area; farthest flop 192.6 um (u_parser.u_rate_model.room\[214\]$_DFFE_PP0P_)
  check_floorplan: 5440 passed, 0 failed

  figures: ... cell_area_um2=5.8494e+05 period_ns=7.299 setup_slack_ns=0.36942 hold_slack_ns=0.07451 ...
  SIGNOFF PARTIAL mutarex_ssp (not signed off): 9 passed; not run: lock, design, bench, ...

Spare insertion
---------------

The first insertion covered the flops greedily with discs of 190 um and merged pairs of sites where one
candidate reached the flops of both, which gave 29 clusters. The same candidates solved as an exact set cover
need 23 at 190 um, and the flow now solves it so. Flops are taken from a trial legalization, since legalization
moved some capture registers by up to 86 um along their rows. At 190 um the farthest flop of the final stage
lay 197.3 um from its cluster, so the cover is planned at 187 um (24 clusters). A plan at 185 um (25 clusters)
gave a layout whose global route overflowed by one track at (273.6, 619.2) um, at the corner of the west column,
where no cluster stands.

The repair of the placement stage took out seven of the eight metal revision tie_low cells, because their
loads could be served by a neighbouring tie. With dont_touch on both ties of each bit nothing was removed, but
the legalizer parted three pairs by three to eight sites. The pairs are now set on legal sites after global
placement and held there, and every pair abuts.

Area recovery
-------------

.. list-table::
   :header-rows: 1

   * - Cells
     - First spares (42da83b)
     - Final (3481e5c)
     - Change
   * - Synthesized cells, as sized
     - 494,337 um2
     - 494,306 um2
     - -31 um2
   * - Repair buffers
     - 41,809 um2 (5,500)
     - 37,141 um2 (5,081)
     - -4,668 um2
   * - Hold buffers
     - 16,012 um2 (1,767)
     - 11,233 um2 (1,137)
     - -4,779 um2
   * - Scan enable tree
     - 10,602 um2 (676)
     - 5,135 um2 (676)
     - -5,467 um2
   * - Spares
     - 7,787 um2
     - 6,445 um2
     - -1,342 um2
   * - Clock tree
     - 22,696 um2
     - 23,388 um2
     - +692 um2
   * - Rebuilt logic and port buffers
     - 6,800 um2
     - 7,290 um2
     - +490 um2

The scan enable tree had buf_4 leaves and buf_8 above them. scan_en changes only with the clock stopped and has
the 40 ns shift period for its setup, so buf_1 leaves, buf_2 above them and buf_4 on the upper levels now serve.
Its slews stay within the limits of the sign-off's electrical check.

Setup repair on the global routes sized cells of met paths even where no end missed, which took 617 buffers,
627 larger cells and 0.3% of the area, with no gain in the extracted slack:

::

  [INFO RSZ-0098] No setup violations found
      final |       0 |    1040 |      617 |      0 |   146 |    +0.3% |    0.837 | ...
  [INFO RSZ-9969] Before detailed routing all cells are sized together, for slack and area, whichever ends fail: ...

The routing stage now repairs setup only when an end misses its margin. Without that repair, some layouts read
the clock gate enables up to 0.5 ns worse once extracted, and the ECO stage, with the cells held in place, took
744 buffers and 0.7% of the area and still ended at 0.19 ns against a margin of 0.25 ns. The clock tree stage therefore repairs setup to 0.3 ns on its global
routes, where cells can still move. In the final layout that sized 357 cells and left the extracted setup slack
at 0.438 ns, so the ECO repaired no setup path, and it inserted 554 hold buffers where the first layout had inserted
1,121.

In the ECO stage, after its repair, every cell above the smallest drive of its kind takes the next smaller size
while the paths through it keep 0.35 ns of setup and 0.13 ns of hold slack and its loads' slew stays under
0.4 ns. Cells next to ports, macros, clocks and dont_touch cells are left alone, since the first version of the
pass led the router to a 302.5 fF load on the port buffer of reg_wdata[9] and slews of 0.8 ns at SRAM inputs.
It sized 549 cells down and saved 2,182 um2.

These were tried and dropped:

* ``repair_timing -recover_power 100`` in the ECO stage saved 2,603 um2 and left 0.010 ns of setup slack. At 50 in
  the clock tree stage it changed nothing.
* Hold repair of only the ends that miss the margin cut the ECO's hold buffers from 1,121 to 76, but the sign-off
  read hold at +0.076 ns.
* Taking out the repair buffers with over 1 ns of setup slack in the clock tree stage removed 1,455 of them
  (11,634 um2), and the next repair put 865 back for slew and capacitance. The layout ended 5,800 um2 larger.
* Sizing the clock tree's inverters below the gates for a slew of 0.12 ns ended 3,700 um2 larger, with 1,300
  more cells.
* A hold margin of 0.15 ns in the ECO stage took 2,010 hold buffers and 13,900 um2.

Hold at sign-off
----------------

The sign-off reads hold at +0.075 ns, below release 1.1's +0.118 ns. The worst path is a scan path in shift
mode from u_buffer_2.u_writer.writer_idle to the SCD pin of u_parser.write_first[6]. The flow reads it at
+0.13 ns, and the sign-off's parasitics give its capture clock, through the long clock nets of the west strip,
0.066 ns more delay (0.876 ns against 0.81 ns). The next worst ends, D pins of the re-encoder and the parser at
+0.099 ns, are under the ECO's 0.1 ns margin because the ECO reads its own result 0.024 ns better than a fresh
session reads the same database and parasitics (0.119 ns against 0.095 ns at the fast corner), and so stops
short. An earlier layout of this branch with the same margin read +0.130 ns at sign-off, so the figure moves
with the layout. Raising the margin to 0.15 ns does not fit the outline, and the margin of 0.1 ns is kept.

Checks
------

The self-test ran the new cases and the existing scan shift and floorplan cases on the placed layout of commit
3481e5c, and all failed as they must:

::

  scan-shift-off-chain       failed as it must, in 10 s: scan_shift: FAIL: 1 flops are on no chain, such as u_parser.bytes_left[10]$_DFFE_PP0P_; chain lengths differ by 2 (578 to 580), more than one
  floorplan-off-chain        failed as it must, in 3 s: check_floorplan: FAIL the chains hold 4633 of 4634 scan flops
  floorplan-spare-missing    failed as it must, in 3 s: check_floorplan: FAIL spare cluster 0 of 0 to 23 is missing
  floorplan-utilization      failed as it must, in 3 s: check_floorplan: FAIL final utilization is 52.28%, outside 52.5 to 53.5%
  scan-shift                 failed as it must, in 10 s: scan_shift: FAIL: chain 3 does not shift its pattern
  scan-shift-unstitched      failed as it must, in 5 s: scan_shift: FAIL: no scan chains: ...
  selftest: PASS, 6 cases failed as they must

On the final layout the floorplan check passed (5,440 checks), the scan shift check passed on eight chains of
579 to 580 flops, and the equivalence check proved the final netlist equal to the RTL. The in-flow spare check
failed on a trial of the first insertion, which had left the flops' CLK pins open because the kit marks them
as clock pins.

The whole sign-off (``signoff run signoff/mutarex_ssp.toml -j 6``) ran on the same layout in 23 minutes. Every
check of the layout passed, the kit's deck with its extra rules and LVS among them, as did structure, equiv and
rtl with the spare cells in the netlist. It failed its bench, coverage, mutants and gatesim checks, all on the
identification register, which the testbench does not yet expect, and its record, which holds the figures of
release 1.1:

::

  PASS  structure    6 of 6 items passed, 24 s
  PASS  electrical   28 of 28 items passed, 253 s
  PASS  lvs          10 of 10 items passed, 560 s
  PASS  drc          3 of 3 items passed, 1386 s
  FAIL  bench        13 of 15 items passed, 526 s
          fail run/test=registers: BENCH FAIL registers: register 0x0c read 53501200, expected 00000000 under mask ffffffff, ...
  FAIL  record       16 of 17 items passed, 0 s
          fail excepted_endpoints: 10074, recorded as 10018 (within 0.02)
  SIGNOFF FAIL mutarex_ssp (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, record; ...

The 56 more excepted endpoints were not traced to the spare flops or to the identification register. Not run on
this layout: ``make signoff``, the display runs, the power ratios, the memory BIST, reset and hand-off view
checks, and the other self-test cases.
