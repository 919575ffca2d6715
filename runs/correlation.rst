Extraction against sign-off
===========================

The flow extracts the routed layout with the router's own extraction and the kit's rules file
(IHP_rcx_patterns.rules), after routing, after the ECO and at finishing, and again for the hand-off views. The
views' slow-corner SPEF is also what the clock tree check reads. Sign-off extracts the same layout with OpenRCX
and the same rules file. Both sides scale only the capacitance per corner, by 1.12 at the slow corner and 0.88 at
the fast one. This record compares the two on the release 1.1 layout (commit 1b1678e) and on a rebuild with the
corrected extraction, with make correlate (Checks manual, section Correlation). Ratios are the flow's figure over
sign-off's, and slack differences are the flow's slack less sign-off's, so a positive one is optimistic.

Cause
-----

Every via had a tenth of sign-off's resistance in the flow. Sign-off reads the layout from DEF with the kit's
LEF and, before it extracts, sets the cut resistances that the technology LEF gives: 22 ohm for Cont, 20 ohm for
Via1 to Via4, 4 ohm for TopVia1 and 2.2 ohm for TopVia2.

The platform's RC settings, which the placement stage sources, set the via layers to 2 ohm (Via1 to Via4),
0.4 ohm (TopVia1) and 0.22 ohm (TopVia2) for the estimates. The values are written into the database and saved
with it, and the router's extraction takes a via's resistance from there. The release 1.1 database read:

.. code-block:: text

   Cont 22.0 Via1 2.0 Via2 2.0 Via3 2.0 Via4 2.0 TopVia1 0.4 TopVia2 0.22

The flow's total resistance of all nets was 0.308 of sign-off's, and 0.36 to 0.68 on the 20 longest clock nets.
On short clock nets, where vias make up most of the resistance, sign-off read about five times the flow's (the
median over all clock nets is 5.5). The difference per net followed the number of vias at 18 ohm each. The
other candidates were ruled out. The rules file is byte for byte the kit's file that sign-off names. The corner
scaling is the same on both sides, since sign-off also scales only capacitance. The clock nets carry the tree's
non-default rule (CTS_NDR_0), which doubles the spacing at the default width, so there are no wide wires, and
their capacitance agrees within 2.3% on 19 of the 20 longest. With the vias corrected, wire resistance agrees
within 0.7%.

Fix
---

extract_routed in flow/lib/clock_tree.tcl reads the cut resistances from the kit's technology LEF, sets them
for the extraction and puts the settings back afterwards, so the estimates of later repairs are unchanged.
extract_scenes (routing, ECO, finishing) and the hand-off views in flow/mutarex_ssp/views.tcl use it (commit
b5e4249). The LEF holds a line with a hash in front of it (``#RESISTANCE 0.68``) for Via3, so comments are
stripped first. No margin was changed.

Same layout
-----------

The release 1.1 layout was extracted again with the fix (views.tcl of commit b5e4249 on the final database of
commit 1b1678e) and compared with the sign-off timing run of that layout (signoff 1.6d, --only timing). The
correlation script is that of commit 2760138.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the fix
     - After the fix
   * - Resistance of all nets, ratio
     - 0.308
     - 0.996
   * - Capacitance of all nets, ratio
     - 1.007
     - 1.007
   * - 20 longest clock nets, R ratio
     - 0.363 to 0.679
     - 0.995 to 1.007
   * - 20 longest clock nets, C ratio
     - 0.996 to 1.055
     - 0.996 to 1.055
   * - 20 longest signal nets, R ratio
     - 0.435 to 0.616
     - 0.993 to 1.001
   * - 20 longest signal nets, C ratio
     - 0.974 to 1.010
     - 0.974 to 1.010
   * - Hold, fast, 100 worst endpoints (func)
     - -0.005 to +0.057 ns, mean +0.012 ns, 15 over 20 ps
     - -0.001 to +0.003 ns, mean +0.000 ns
   * - Hold, typical, 100 worst (func)
     - -0.009 to +0.068 ns, 7 over 20 ps
     - -0.002 to +0.016 ns
   * - Setup, slow, 100 worst (func)
     - -0.091 to +0.068 ns, mean -0.025 ns
     - -0.091 to +0.027 ns, mean -0.050 ns
   * - Setup, fast, 100 worst (func)
     - -0.015 to +0.025 ns
     - -0.014 to -0.004 ns
   * - Worst hold at the fast corner, flow (sign-off +0.118 ns)
     - +0.131 ns
     - +0.119 ns
   * - Clock tree check, core_clk at the slow corner
     - 1.459 to 1.978 ns, skew 0.519 ns
     - 1.482 to 2.044 ns, skew 0.562 ns

The shift and mbist modes give the same hold figures within 1 ps. Shift setup at the slow corner moved from
+0.008 to +0.045 ns (optimistic) to -0.067 to -0.034 ns. The worst fast hold endpoint before the fix was read
57 ps optimistic:

.. code-block:: text

   endpoint                                             check  sign-off ns  flow ns  difference
   u_buffer_2.u_collar_0.expect_delay[0]$_DFF_PP0_/SCD  hold   0.118        0.176    +0.057

Rebuilt layout
--------------

The merged branch (commit 56ac736, with the identification register) did not route with make views THREADS=4.
Global routing ended with overflow on one gcell edge, where the clock net clknet_1_0_0_u_buffer_2__506248424714_
and three signal nets meet at (727.2, 619.2) um, and the routing stage stopped. Routing runs before any
extraction, so this is not caused by the fix. The rebuild was therefore made from the release 1.1 RTL (RTL_FILES
set to the files of commit 1b1678e) with the flow of this branch (commit 2760138) and THREADS=4. Its clock tree
and routed DEF are byte for byte those of release 1.1, which was built with eight threads, so everything from
the ECO on differs by the extraction alone. The sign-off run is ``signoff run signoff/mutarex_ssp.toml --only
timing -j 4 --out build/signoff/corr_after``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Rebuilt, fixed extraction
   * - Nets routed again by the ECO
     - 2,466
     - 2,707
   * - Cells at finishing
     - 35,300
     - 35,443
   * - Hold buffers, clock branch drivers
     - 1,862, 164
     - 1,947, 220
   * - Utilization (check-floorplan, limit 53.5%)
     - 53.4%
     - 53.46%
   * - Flow setup at slow, hold at fast (finishing)
     - +0.215 ns, +0.131 ns
     - +0.186 ns, +0.125 ns
   * - Sign-off setup, hold
     - +0.2545 ns, +0.1178 ns
     - +0.2546 ns, +0.1308 ns
   * - Sign-off clock skew
     - 0.438 ns
     - 0.415 ns
   * - Clock tree check, core_clk (limits 3.0 ns, 0.6 ns)
     - 1.459 to 1.978 ns, skew 0.519 ns
     - 1.494 to 2.014 ns, skew 0.520 ns, PASS
   * - Hold, fast, 100 worst, each mode
     - -0.005 to +0.057 ns
     - -0.001 to +0.013 ns
   * - Setup, slow, 100 worst (func)
     - -0.091 to +0.068 ns
     - -0.091 to +0.022 ns, mean -0.046 ns

.. code-block:: text

   eco: slow setup 0.186 ns, tns 0.000 ns, hold 0.359 ns
   finish: 35443 cells, 589096 um2 of cells, utilization 53.5%
   figures: period_ns=7.299 setup_slack_ns=0.2546 hold_slack_ns=0.13076 timed_endpoints=52433
   correlate: func fast hold, 100 worst endpoints, flow - sign-off -0.001 to +0.013 ns, mean +0.001 ns

The ECO now sees the hold that sign-off sees, so it added 85 hold buffers and 56 clock branch drivers, and
sign-off hold rose by 13 ps at the same sign-off setup. Utilization is 0.04 points under its upper limit.

Residual
--------

The remaining difference is capacitance on short nets. The router's extraction gives nets under 5 um 23% more
capacitance than sign-off's, nets of 20 to 50 um 4% more, and nets over 200 um the same within 1%. A fit on the
nets under 50 um gives about 0.07 fF a net and 0.025 fF a via, which points to metal at the vias and pins that
OpenRCX does not count. Port nets carry up to 35% more (reg_wdata[30]), and the clock net to the clock pins of
the macro u_buffer_1.u_bank_1.u_macro 5% more. The timer is not the cause: the router timing sign-off's SPEF gives sign-off's slacks within 14
ps at the slow corner, and OpenROAD timing the flow's SPEF gives the flow's. The excess makes the flow read setup
at the slow corner up to 91 ps pessimistic (mean 46 to 55 ps) and hold slightly optimistic. The router's older
extraction engine (e6c046fa) halves the excess on short nets but still reads slow setup 61 ps pessimistic, and
was not adopted.

On the 100 worst hold endpoints of each mode the flow is at most 13 ps optimistic at the fast corner, 18 ps at
the typical corner and 26 ps at the slow corner (five endpoints, whose hold slack is 0.346 ns or more). The ECO
repairs on the extracted wires, so its hold margin need cover only this residual. The record supports an ECO
hold margin of 0.05 ns, which leaves 24 ps over the largest difference seen at any corner. The clock tree and
routing stages repair on estimated wires, which this record does not compare, so it gives no figure for them.
The margins stay at 0.1 ns in this work.

Not run
-------

Only the timing group of sign-off ran on the rebuilt layout, and of the own checks only the clock tree check,
the floorplan check and make correlate. They were run on the layout's files directly, since a make call with the
merged RTL would rebuild the layout. The other own checks, the self-test beyond the two correlation cases, DRC,
LVS and the whole sign-off were not run. Couplings between nets and endpoints outside sign-off's 100 worst were
not compared. The estimates of placement, the clock tree and global routing still take the platform's via
resistance, and were not correlated.
