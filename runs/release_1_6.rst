Release 1.6
===========

Release 1.6 hardens the hand-off of all three layouts with nothing changed in the function or at the ports. Each
spare cluster's tie-off is split over four tie cells, the ID register's release field becomes 0x16, the ECO and
finishing stages read their constraints after extraction, and the committed hand-off views, the per-port view
check, the bench case expectations, two new ECO drills and a build folder lock are added.

Release 1.5 as found
--------------------

Figures taken from the release 1.5 build (layouts of commits b87708f and 8b217c7) before any change.

Tie fanout
^^^^^^^^^^

Every spare cluster tied all of its spare inputs to one TIELO:

.. list-table::
   :header-rows: 1

   * - Layout
     - Clusters
     - Inputs on each cluster's tie net
   * - mutarex_ssp
     - 24
     - 31
   * - mutarex_ssp_compact
     - 22
     - 31
   * - mutarex_ssp_wide
     - 29
     - 30

The floorplan check with its new tie fanout rule fails on the derivative's release 1.5 final DEF, as it must:

::

   tie fanout: largest 30 (spare_0_tie), limit 8
   check_floorplan: FAIL tie cell spare_0_tie drives 30 inputs, over 8
   ...
   check_floorplan: 5510 passed, 1189 failed

The other failures of that run are the cluster rules, which look for the new tie nets and cells.

reg_ack hold
^^^^^^^^^^^^

reg_ack's hold at the fast corner, against the core_clk budget that the flow's constraints add to the register
port's outputs, on each stage's own database and wires. The budget is counted from the register nearest the mean
clock arrival, which each stage chose when it read the constraints. Both stages read them before their
extraction, so the ECO stage chose on the routed database and the finishing stage on the ECO database, each on a
timer without wires. The third column takes the register from the final wires, as sign-off does.

.. list-table::
   :header-rows: 1

   * - Layout
     - ECO stage
     - Finishing stage
     - Final wires, reference from the final wires
   * - mutarex_ssp
     - 0.244 ns
     - 0.208 ns
     - 0.182 ns
   * - mutarex_ssp_compact
     - 0.189 ns
     - 0.235 ns
     - 0.189 ns
   * - mutarex_ssp_wide
     - 0.138 ns
     - 0.091 ns
     - 0.095 ns

In the derivative the ECO stage took u_buffer_0.u_writer.macro_data_0[5] as its reference, the finishing stage
u_parser.u_reencoder.pps_index[0], and the final wires give u_parser.u_reencoder.word_1[46]. The 47 ps between
the first two is the difference of those registers' clock arrivals, not a change of the path, which both stages
time on the same cells. Sign-off times the register port's outputs against core_clk only in the shift mode, where
test mode passes core_clk to the register port: its release 1.5 run of the derivative read reg_ack's hold at
0.183 ns there, and 0.234 ns against reg_clk in the functional and memory test modes. Its worst hold anywhere,
0.129 ns, is a BIST collar's read enable.

Bench cases and mutants
^^^^^^^^^^^^^^^^^^^^^^^

As recorded for release 1.5 (run record Release 1.5, and the mutation record, section Release 1.5): the 21 bench
cases ended with their expected line in four states; in two states 19 did, and wide-chunk-bit-12-lost and
wide-bist-no-gap stopped on an RTL assertion before the bench's own check. The block's mutation draw caught 29 of
30 mutants of all modules and 19 of 20 of the control logic.

Layouts
-------

The three layouts were built again from synthesis, since the release field changes the netlist and the tie cells
change every stage from global placement on. Figures of the flow's finishing stage, at the flow's period (6.667 ns
for the block and the compact derivative, 7.299 ns for the wide-ring derivative), against release 1.5:

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells
     - Standard cells
     - Utilization
     - Spares
     - Setup
     - Hold
   * - mutarex_ssp
     - 34,874 (34,787)
     - 581,800 um2 (581,428)
     - 53.23%
     - 6,967 um2, 1.20% (6,445, 1.10%)
     - 0.179 ns (0.280)
     - 0.132 ns (0.106)
   * - mutarex_ssp_compact
     - 35,725 (35,673)
     - 592,213 um2 (590,270)
     - 65.43%
     - 6,387 um2, 1.08% (5,908, 1.00%)
     - 0.084 ns (0.126)
     - 0.107 ns (0.118)
   * - mutarex_ssp_wide
     - 35,722 (35,538)
     - 581,194 um2 (581,316)
     - 52.78%
     - 6,998 um2, 1.20% (6,367, 1.10%)
     - 0.203 ns (0.219)
     - 0.120 ns (0.091)

The tie cells add 72, 66 and 87 cells of 7.26 um2 (522, 479 and 631 um2). Each layout stays inside its
utilization window (52.5 to 53.5% for the block and the wide-ring derivative, 64.5 to 65.5% for the compact
derivative), and the farthest flop lies 192.8, 193.6 and 190.4 um from a cluster centre. The floorplan check on
each final DEF reads ``tie fanout: largest 8 (spare_0_tie_0), limit 8`` and passes (5,757, 5,747 and 5,656
items).

Three changes besides the tie cells went into these layouts, each for a failure that the first build showed:

- The wide-ring derivative's routing stage stopped on its final global route, which left one Metal5 edge at
  (2116.8, 345.6) two tracks over its adjusted capacity, 28 against 26, with free tracks beside it (GRT-9010). It
  is the derivative's known tight corner under display 3's bank 1. A trial of the routing stage from the clock
  tree database with Metal5's reserve at 0.05 in place of 0.1 left no overflow (0.0 and 0.05 on Metal3 as well
  did the same), and the derivative now keeps that reserve (commit d04e43a).
- The block's first sign-off failed its capacitance rule in the shift mode: scan_en_buffer_0_363 drove 318.6 fF
  and scan_en_buffer_0_429 303 fF against buf_1's 300 fF. The scan enable tree is built at global placement and
  kept out of repair, and legalization had spread the flops of these two leaves over 450 by 300 um. The flow's
  own extraction read them at 323 and 304 fF. The ECO stage now gives a leaf buffer within 10% of its limit the
  next size up (commit ecdbee1). It took three of the block's leaves to buf_2 and none in the derivatives, whose
  final DEFs are byte for byte those before the change.
- The ECO and finishing stages read their constraints after extraction (commit 6984ceb), see below.

The block's setup at the flow's period fell by 101 ps. Its worst path runs from u_parser.frame_chunk_size[1]
through a chain of inverters to u_packetizer_0.chunk_left[11]; the ECO stage's area recovery took four of these
inverters from inv_2 to inv_1 on the routed wires, each keeping 0.35 ns of setup, and the path read 0.179 ns once
its nets were routed again. The next path reads 0.31 ns. The compact derivative's worst path at 150 MHz is a
BIST collar's compare, from u_buffer_2.u_collar_1.expect_delay[2] to its fail flag, in which two minimum-size
gates drive 70 and 90 fF of wire (slews of 1.2 and 1.55 ns at the slow corner): the collar's compare logic and
its fail flag were placed farther apart than in release 1.5.

reg_ack hold
------------

The ECO and finishing stages now read the constraints after their extraction, so that the register at the mean
clock arrival, from which the port budgets count, is chosen on routed wires as sign-off chooses it, and each
stage prints reg_ack's own hold. On the layouts of commit ecdbee1, at the fast corner:

.. list-table::
   :header-rows: 1

   * - Layout
     - ECO stage
     - Finishing stage
     - Worst hold, ECO and finishing
   * - mutarex_ssp
     - 0.255 ns
     - 0.300 ns
     - 0.132 and 0.132 ns
   * - mutarex_ssp_compact
     - 0.221 ns
     - 0.201 ns
     - 0.107 and 0.107 ns
   * - mutarex_ssp_wide
     - 0.188 ns
     - 0.165 ns
     - 0.120 and 0.120 ns

The two stages now agree on the worst hold of each layout, where the derivative's finishing stage read 39 ps less
than its ECO stage before. reg_ack itself still moves by 20 to 45 ps between them. The ECO stage chooses its
reference on the routed wires before its own repair, and the repair balances the clock tree first, which moves
the flops' mean arrival by up to 83 ps (the block's from 1.870 to 1.953 ns late at the slow corner), so the
finishing stage, reading the final tree, takes another register. The ECO stage's hold repair therefore acts on
the budget of the tree before balancing. The move stays: reading the constraints a second time after the
balancing would stack the exceptions and delays of one file on those of the first reading in the same session,
and the finishing stage, whose figure is the one compared with sign-off, already reads the final tree. Sign-off
times the register port's outputs against core_clk only in the shift mode, with test mode's clock; its reg_ack
figures are in the sign-off section below.

Build folder lock
-----------------

Each make runs scripts/build_lock while it reads the Makefile. The lock is a flock on build/BLOCK.lock, held by a
process that waits for the make's own pid, so it ends when the make ends, killed or not. A make whose recorded
holder is one of its ancestors shares the lock. make ci and make signoff hold all three folders. Seen on a
scratch clone of commit d04e43a with the lock:

::

   make checks-front NETLIST_STAGE=synth FRONT_CHECKS='reset-xcheck mbist-netlist'   sub-makes pass
   make synth (second shell)
   Makefile:36: *** build/mutarex_ssp is in use by make process 4237 (make checks-front NETLIST_STAGE=synth
   FRONT_CHECKS=reset-xcheck mbist-netlist THREADS=4), started in /var/cache/mutarex/h_infra/repo; wait for it
   or end it.  Stop.
   make place-global, killed with kill -9; make synth 0.3 s later runs and exits 0

During make ci a make on the wide-ring derivative's folder from another shell was refused in the same way, naming
make ci. A recipe that was running when its make was killed keeps running outside the lock until it ends. The
front checks and make trial's path classes run as sub-makes under the lock; make trial itself was not run.

``.ci/run`` on a clean clone of commit fdfda94 with an empty HOME, beside three sign-off runs and the drills:

::

   22 passed, 0 failed, 0 open
   real    32m38.774s

Hand-off package
----------------

The views are written without the writers' comment lines and time stamps (the constraints with write_sdc
-no_timestamp), so that a rebuild of the same layout gives the same bytes. ``make handoff`` copies the LEF, the
Liberty views at three corners and the constraints of each mode at each grade into handoff/BLOCK and fails on a
time of day or an absolute path in any of them, which it was seen to do once on each. The five base sign-off
configurations compare handoff/BLOCK with the build's views. On a scratch clone with the derivative's views:

.. list-table::
   :header-rows: 1

   * - Case
     - rebuilt
   * - Package made from the same views
     - PASS, 7 of 7
   * - One committed constraints line edited (``-setup 0.22`` to ``0.12``)
     - FAIL, 6 of 7, the func constraints differ
   * - Drill and BIST power configurations
     - N/A, no [[rebuilt]] view is listed

The package of commit 57e2b2d holds 10, 10 and 7 files (12 MB). git ls-files handoff lists no netlist, SPEF, GDS
or database.

Sign-off
--------

``signoff run --record`` on the main build, each configuration with the committed hand-off views compared
([[rebuilt]], 10, 10 and 7 files). The first runs of the block failed their capacitance rule and the derivative's
first run failed it too (sections Layouts and Capacitance after the reroute); the runs below are on the layouts
that the rows of runs/signoff.csv now hold.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Final DEF
     - Verdict
     - Setup
     - Hold
     - Power
     - Release 1.5
   * - mutarex_ssp
     - ac358d69
     - SIGNOFF PASS, 30 checks
     - 0.880 ns
     - 0.131 ns
     - 24.32 mW
     - 0.931, 0.132, 24.48
   * - mutarex_ssp_150
     - ac358d69
     - SIGNOFF PASS, 30 checks
     - 0.248 ns
     - 0.131 ns
     - 26.50 mW
     - 0.299, 0.132, 26.68
   * - mutarex_ssp_compact
     - 3fd8b2af
     - SIGNOFF PASS, 29 checks
     - 0.758 ns
     - 0.108 ns
     - 25.88 mW
     - 0.817, 0.117, 25.65
   * - mutarex_ssp_compact_150
     - 3fd8b2af
     - SIGNOFF PASS, 29 checks
     - 0.126 ns
     - 0.108 ns
     - 28.20 mW
     - 0.185, 0.117, 27.95
   * - mutarex_ssp_wide
     - 281970bc
     - SIGNOFF PASS, 30 checks
     - 0.267 ns
     - 0.116 ns
     - 27.02 mW
     - 0.247, 0.129, 27.22

The compact runs predate the [[rebuilt]] entries and read rebuilt as not applicable; their layout and views are
those that the package holds, since ``make handoff`` rebuilt them byte for byte. Setup moved by more than 50 ps
in three configurations. The block's worst path at both grades is u_parser.frame_chunk_size[1] to
u_packetizer_0.chunk_left[11] (section Layouts), 51 ps below release 1.5. The compact derivative's is the BIST
collar's compare in display 2, 59 ps below, at both grades. No hold figure moved by more than 13 ps.

reg_ack's hold at sign-off, fast corner: 0.347 ns (block), 0.278 ns (compact) and 0.227 ns (wide-ring) in the
shift mode against core_clk, and 0.465 ns (block) and 0.522 ns (compact) against reg_clk in the functional and
memory test modes.

Capacitance after the reroute
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The derivative's first sign-off of this release failed one pin in all three modes:

::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_buffer_0.u_writer.macro_data_0[29]$_DFF_PP0_/Q
   317.8 fF (at most 300)

The flow read its net at 189 fF on the routed wires, where the ECO stage repairs, and at 310 fF after the stage
routed it again; the stage did not look again. It now extracts the new wires, gives the driver of each net over
its limit, less the layout's margin, the next size up and routes its nets again (commit 47fc075):

::

   eco: u_buffer_0.u_writer.macro_data_0\[29\]$_DFF_PP0_ drives 309.7 fF against 300 fF, made sg13g2_sdfrbpq_2
   eco: 1 drivers made larger for their wires, 6 nets to route again

The block and the compact derivative had no such net, and their final DEFs did not change.

Own checks
----------

View check (``make check-views``) on the layouts above, every port at each corner:

.. list-table::
   :header-rows: 1

   * - Layout
     - Ports compared at each corner
     - Largest difference
     - Verdict
   * - mutarex_ssp
     - 299 of 305
     - -35 ps (reg_wdata[27] setup, slow)
     - FAIL, 15 differences over 30 ps
   * - mutarex_ssp_compact
     - 299 of 305
     - -18 ps (reg_wdata[26] setup, slow)
     - PASS
   * - mutarex_ssp_wide
     - 299 of 305
     - -20 ps (in_data[22] setup, slow)
     - PASS

The block's failures are on seven reg_wdata bits, each with setup worse and hold better in the view by the same
30 to 35 ps, which the group comparison of release 1.5 did not show. It stands in signoff/pending (key
views-check), with the cause not analysed. The new self-test case views-port-behind fails the check as it must on
the derivative's release 1.5 views (in_eol setup, view 0.971 ns against the block's 1.972 ns), and the old group
comparison passed that view.

``make checks-selftest`` on the block's layout of commit ecdbee1: 25 cases failed as they must, among them
floorplan-tie-fanout (``tie cell spare_0_tie_0 drives 16 inputs, over 8``), the new floorplan-spare-missing on the
four tie nets, and views-read-exception, seen to fail for the first time. metal-eco-kind and metal-eco-skew gave
no verdict, because they read the ECO drill's plan from the main build, where the drill was not run. The
derivative's self-test cases were not run.

Floorplan and clock tree checks: the floorplan check passed on the placed and final DEFs of all three layouts; the
clock tree check was not run again in this release.

Not run in this release so far: ``make signoff`` from a fresh clone, ``signoff run --release``, the ECO drill on
the compact and wide-ring derivatives, the hand-off manifest, and the derivative's self-test.

Bench cases
^^^^^^^^^^^

``scripts/bench_cases`` on release 1.6's first sources, each case ending on its named line: 21 of 21 as expected in
four states (1 min 50 s) and in two states (11 to 18 minutes a case, in five groups on their own build folders).
wide-chunk-bit-12-lost ends on the rate model's assertion at ssp_rate_model.sv:185 and wide-bist-no-gap on the
two-cycle read's assertion at ssp_chunk_buffer.sv:397. The script's failing case wrong-assertion, which plants the
first fault but names the second assertion, failed the script in both modes. On the sources of commit 5eea1c8,
with the RTL fixes and the six new tests, the 21 cases again ended as expected in four states; the two-state run
was not repeated on them.

Faults at the ports
-------------------

Four faults of the RTL were found at the block's ports with legal input, on the block, at NUM_SLICES 8 and on
the wide-ring derivative alike. Each was mended in the one RTL of the three layouts, and each has a test that
fails on the RTL before the mend (commit b6efd1d) and passes after it, on the block and the wide-ring derivative
in both simulators:

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause and mend
     - Test, and its failure before the mend
   * - A write that the master saw acknowledged was performed again after a short core reset
     - The core side's done level reset to 1 and took the request level, still high for up to one reg_clk
       period, as a new request. Request and done now travel active low, so a core reset leaves the core side
       served until it sees the request withdrawn, and the reg_clk side withdraws it while core_ready is low
       (commit a95ba6c)
     - reset_after_write, in the core_reset run: ``MAP_LO read 0f0f0f0f after a 1-cycle core reset 0.0 ns after
       the reg_clk edge that saw reg_ack, expected eaa55400`` (9 of 18 reset lengths and phases)
   * - reg_ack fell asynchronously to reg_clk at a core reset
     - reg_ack was acknowledge AND core_ready, and core_ready is cleared at once by the core reset. reg_ack is now
       a reg_clk flop, which falls at the first or second reg_clk edge after core_rst_n falls (same commit)
     - ack_at_reset, in the core_reset run, and a bench-wide monitor: ``reg_ack changed to 0 at 1126.850 ns,
       5.550 ns after the last rising reg_clk edge``
   * - ENABLE set again while a cleared line's zero completion waited for room let the stopped frame go on
     - The end of the completion tested ENABLE in that cycle only. The same held for the wait for an idle
       datapath and the hold for a pending PPS packet. frame_enable is now cleared by any clear of ENABLE and
       tested at each of those points (commit 36b4765)
     - enable_in_completion, enable_in_config_wait and enable_in_pps_hold, in the errors run: ``display 0
       packet 3 word 0 at cycle 616: received 2002003c last 0, expected 10000080 last 0`` and two like it
   * - The packetizer's five- and four-cycle latency assertions fired across a core reset
     - They tested rst_n only at the edge five cycles back. Each now needs rst_n high at every edge of its window
       (commit 4e7cc8d)
     - reset_in_reads, in the core_reset run: ``ssp_packetizer.sv:562: Assertion failed``

The sign-off's bench allows twelve runs, so the six new tests follow the errors and core_reset runs in the same
simulations, each after the outputs settle and STATUS is cleared. The check 'reg_ack high during core reset' now
allows the two reg_clk edges that the fall takes. On the fixed RTL every run passes in four states on the block,
the wide-ring derivative and the 150 MHz design file, and in two states on the block and the derivative. The
reference model already discarded a stopped frame's words and needed no change.

A probe of the register port on the fixed RTL gave the same latencies as before the fix: reg_ack is seen high at
the fifth reg_clk edge after reg_req rises in an ordinary access, and at the eighth for a request raised in the
first cycle after reg_rst_n rises, after a register-port reset alone and after power-up. After a core reset
with reg_ack high it is seen low at the second edge, and a request still held is acknowledged again eight edges
after the release.

Port buffers and the view check
-------------------------------

The block's view check had failed on seven reg_wdata bits, setup worse and hold better in the Liberty view by the
same 30 to 35 ps. The difference moved from bit to bit (13 to 35 ps at the slow corner), so it lay in the data
path, not in the clock. Global placement had pulled the input buffers of the register port's pins, which stand
on the north edge at x = 90 to 280 um, towards the register port's logic: reg_wdata[27]'s buffer stood at
(871.7, 1307.9) um, 786 um of wire from its pin. The view lumps that wire at the pin (0.18 pF for reg_wdata[27],
up to 0.24 pF for reg_wdata[17]), so the chip's driving cell sees all of it, where the block's own timing sees
the wire's resistance shield most of it from the driver.

Each port buffer is now placed at its pin and held FIRM through global placement, then legalized with the other
cells (commit e2c406d). The view check on the layouts below:

.. list-table::
   :header-rows: 1

   * - Layout
     - Largest input pin capacitance, scan_en aside
     - Largest difference, slow corner
     - Before
   * - mutarex_ssp
     - 16.4 fF (core_rst_n), other inputs 6.6 fF or less
     - -4 ps (out2_data[11] setup)
     - 0.24 pF, -35 ps, FAIL
   * - mutarex_ssp_compact
     - 15.5 fF (core_rst_n), other inputs 7.6 fF or less
     - -4 ps (out0_last setup)
     - -18 ps
   * - mutarex_ssp_wide
     - 21.4 fF (core_rst_n), other inputs 5.0 fF or less
     - -5 ps (out0_data[3] setup)
     - -20 ps

core_rst_n's pin stands over the centre channel, and legalization took its buffer 140 to 220 um in. scan_en
drives the root of its scan enable tree and presents 0.27 to 0.30 pF, as before. The pending row views-check is
removed.

The new placement needed two more changes, each for a failure of the first build:

- Global routing left one Metal2 edge a track over at the routing stage's final route, in the block in the
  parser's lane at (273.6, 619.2) um (26 against 25), and in the compact derivative at the north-east corner of
  display 2's bank 0 at (957.6, 576.0) um (4 against 3). The block's Metal2 reserve at routing went from 0.2 to
  0.15 and the compact derivative's from 0.1 to 0.05. A global-route trial of the compact derivative from its
  clock tree database left no overflow at 0.05, one Metal3 edge at 0.0 and the Metal2 edge at 0.1.
- The compact derivative's first sign-off failed its slew rule on one macro:

  ::

     fail slew/func/slow_1p08V_125C: 2 pins over; worst u_buffer_2.u_bank_0.u_macro/A_BIST_CLK 0.6066 ns
     (at most 0.5952), u_buffer_2.u_bank_0.u_macro/A_CLK 0.6066 ns (at most 0.5952)

  The macro's clock buffer stands beside its bank's clock gate, 300 um from the macro's pin edge, and drove
  0.23 pF of wire. The ECO stage now sizes up a macro clock buffer whose macro sees more than 95% of the
  macro's slew limit (commit e14d0a1): ``eco: clock_u_buffer_2.u_bank_0.u_macro10393 gives its macro 0.644 ns
  of slew against 0.595 ns, made sg13g2_buf_8``. The block's and the derivative's macros stay below 95%, and
  their final DEFs did not change (a02bc831, 56ec0373).

Compact derivative's utilization
--------------------------------

The compact derivative's final layout has 595,873 um2 of standard cells, 65.57% utilization against its window
of 64.5 to 65.5%, 1,830 um2 over (``make check-floorplan CHECK_STAGE=final``: ``final utilization is 65.57%,
outside 64.5 to 65.5%``). Release 1.6's first build had 592,213 um2 (65.43%). The block and the wide-ring
derivative came out smaller than their first builds (578,868 against 581,800 um2, and 573,330 against 581,194).
The flow's design area after each stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - mutarex_ssp
     - mutarex_ssp_compact
   * - Placement
     - 1,658,114 um2
     - 1,666,168 um2
   * - Clock tree and its repair (setup to 0.3 ns, hold to 0.1 ns at 6.667 ns)
     - 1,687,215 um2, 517 hold cells, no setup buffer
     - 1,703,388 um2, 897 hold cells, 570 setup buffers
   * - ECO stage, after its area recovery
     - 1,697,034 um2
     - 1,714,039 um2

The derivative ends with 2,570 hold cells (23,642 um2) where the block has 1,837 (16,473 um2), 719 of them on
chains into macro data inputs against 431. Three attempts, each from the derivative's routed or placed database
in a scratch folder, missed:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - The ECO stage's downsizing keeps 0.25 ns of setup in place of 0.35 ns
     - 1,257 cells made smaller in place of 1,203, 171 um2 recovered (65.56%)
   * - The ECO stage takes out hold cells whose paths keep 0.12 ns of hold without them, one cell of a chain at a
       time, and repairs hold again on the extracted new wires
     - 1,177 cells out (9,072 um2), but the rerouted nets lost wire as well, the fast corner's hold fell to
       0.072 ns, and the repair on the new wires put 1,216 back: +731 um2. With 0.2 ns kept, 94 to 105 cells
       came out (858 to 938 um2) and hold stayed at 0.124 ns
   * - Setup repair to 0.2 ns in place of 0.3 ns at the clock tree stage
     - 2,919 um2 less at the clock tree stage, but the final global route left five gcell edges over capacity

The window therefore stands open in signoff/pending (key compact-utilization), and the floorplan check's other
items are judged apart from it. Fewer spare cells a cluster (the second spare flop of each cluster is 1,397 um2
in all) or a new floorplan would be the next attempts. None of the three attempts went into the layout.

Sign-off of the fixed layouts
-----------------------------

``signoff run --record`` on the main build of the layouts with the register port, parser and packetizer fixes,
the port buffers at their pins, the routing reserves and the macro clock buffer sizing above. Each run compared
the committed hand-off views with the build ([[rebuilt]], 10, 10 and 7 files). The build inputs are those of
commit 5eea1c8, and the builds repeat byte for byte: the final DEFs came out with the same MD5 when the build
folders were made anew from the committed files.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Final DEF
     - Verdict
     - Setup
     - Hold
     - Power
     - Release 1.6's first layouts
   * - mutarex_ssp
     - a02bc831
     - SIGNOFF PASS, 30 checks
     - 0.751 ns
     - 0.122 ns
     - 24.52 mW
     - 0.880, 0.131, 24.32
   * - mutarex_ssp_150
     - a02bc831
     - SIGNOFF PASS, 30 checks
     - 0.119 ns
     - 0.122 ns
     - 26.71 mW
     - 0.248, 0.131, 26.50
   * - mutarex_ssp_compact
     - 3683302e
     - SIGNOFF PASS, 30 checks
     - 0.849 ns
     - 0.123 ns
     - 25.60 mW
     - 0.758, 0.108, 25.88
   * - mutarex_ssp_compact_150
     - 3683302e
     - SIGNOFF PASS, 30 checks
     - 0.217 ns
     - 0.123 ns
     - 27.89 mW
     - 0.126, 0.108, 28.20
   * - mutarex_ssp_wide
     - 56ec0373
     - SIGNOFF PASS, 30 checks
     - 0.188 ns
     - 0.123 ns
     - 26.58 mW
     - 0.267, 0.116, 27.02

The worst setup paths:

- Block, both grades: u_packetizer_2.drain_bytes[16] to the enable of u_packetizer_2.u_clock_gate_drain, 129 ps
  below the first layout's worst path. The gate's clock pin sets the required time, early in the tree.
- Compact derivative, both grades: u_parser.write_fill to u_buffer_3.u_writer.announce_data_1[62], 91 ps above
  the first layout's worst path, the BIST collar's compare, which no longer binds.
- Wide-ring derivative: u_buffer_1.u_collar_1.expect_delay[3] to the collar's fail flag, 79 ps below.

The compact derivative's worst hold is on a register-port input, reg_wdata[22] to
u_reg_port.capture_wdata[22] (0.123 ns). Report lines of the compact derivative at 150 MHz:

::

   PASS  rebuilt      10 of 10 items passed, 2 s
   PASS  slack        60 of 60 items passed, 1554 s
   PASS  electrical   28 of 28 items passed, 1554 s
   PASS  drc          3 of 3 items passed, 1802 s
   PASS  mutants      2 of 2 items passed, 1995 s
   figures: ... power_mw=27.89 period_ns=6.667 setup_slack_ns=0.21723 hold_slack_ns=0.12303 ...
   SIGNOFF PASS mutarex_ssp_compact_150: 30 passed; not applicable: frozen, levels, faults, record

Mutants: 29 of 30 and 19 of 20 in each layout. The survivors are the chunk writer's writer_idle (24 in the block,
25 in the wide-ring derivative) and the BIST collar's unreset memory enable (99), as before the fixes but for
their numbers.

ECO drill on the block
^^^^^^^^^^^^^^^^^^^^^^

``make metal-eco CHANGE=tests/cases/eco_drill.patch`` on the block's final layout stopped with ``metal_eco: FAIL
no free spare sg13g2_sdfrbpq_1 left``: the stage counted a spare as free only while its inputs were on the
single tie-off net spare_N_low of release 1.5, so no spare of the four-tie layouts was free, and it would have
taken a cluster's tie cells as spare tie cells. With both mended (commit 9858e2f):

::

   eco_patch: 1 tie moves, 3 changed sinks, 1 new registers, 1 gates copied, 6 inputs
   metal_eco: patch centred at (107.2, 1374.0) um
   metal_eco: 0 routing violations, 0 antenna violations
   metal_eco: u_regs.frame_rejected_seen$_DFFE_PP0P_ as spare_0_flop_1: clock clknet_leaf_8_u_regs__390069063450_, insertion 1.929 ns, skew 0.506 ns, fanout 7
   metal_eco: 6 spares used, 17 nets rerouted, 0 diodes, 0 delay cells

``make metal-eco-signoff`` on that ECO: SIGNOFF PASS mutarex_ssp at 137 MHz (29 checks; setup +0.751 ns, hold
+0.122 ns, 52,438 timed endpoints against the base's 52,432) and SIGNOFF PASS mutarex_ssp_150 at 150 MHz (29
checks; setup +0.119 ns, hold +0.122 ns), each with its record written in the drill's own tree.

The same drill on the derivatives' release layouts:

- Compact derivative: ``metal_eco: 6 spares used, 18 nets rerouted, 0 diodes, 0 delay cells``, the new register
  on spare_0_flop_0, the nearest free spare flop there, where release 1.5's layout took spare_0_flop_1. Its first
  sign-off failed ``frozen`` (``clock_tree: 1 changes: spare_0_flop_0 ...``; ``frozen.except names that match no
  change: spare_0_flop_1``), because the drill configurations named the old flop; they now name spare_0_flop_0
  (commit a9b4811). Then SIGNOFF PASS mutarex_ssp_compact (29 checks, setup +0.849 ns, hold +0.123
  ns) and SIGNOFF PASS mutarex_ssp_compact_150 (29 checks, setup +0.217 ns).
- Wide-ring derivative: ``metal_eco: 9 spares used, 19 nets rerouted, 3 diodes, 0 delay cells``, the new register
  on spare_1_flop_0; SIGNOFF PASS mutarex_ssp_wide (29 checks, setup +0.188 ns, hold +0.123 ns). This is the
  first drill in which the stage repaired an antenna with spare diodes. The rerouted net _017984396570_ read a
  cumulative area ratio of 206.64 against 200 after the first route; spare_0_diode did not mend it (248.20 after
  its reroute), nor spare_1_diode, and the third, spare_8_diode, did, so that the final check found no violation.
  Each diode is the nearest free one to the net's first pin, so each came from a farther cluster, and its wire
  added to the net's own metal. A repair that put the diode at the gate that the ratio is measured on was not
  tried.

``make checks-selftest BLOCK=mutarex_ssp_wide`` on the derivative's release layout, with its drill in place: 4 of
4 cases failed as they must, macro-access-capture (``the capture register of display 0, bank 0 loaded 23816
times at no edge 2 after a ...``) and mbist-rows (``BIST_RESULT 0x001 flags display 0 bank 0, not display 0 bank 1
alone``) for the first time.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 461777e, with a build folder that began empty:
77 steps passed, 0 failed, 1 open (compact-utilization, listed in signoff/pending), in about 95 minutes on this
machine. The three layouts came out with the final DEFs of the main build by MD5 (a02bc831, 3683302e, 56ec0373),
and each sign-off with the release bars compared its figures with runs/signoff.csv ([[record]], every figure
equal):

::

   SIGNOFF PASS mutarex_ssp: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS mutarex_ssp_150: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS mutarex_ssp_compact: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS mutarex_ssp_compact_150: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS mutarex_ssp_wide: 30 passed; not applicable: lock, frozen, levels, faults
   OPEN  compact-utilization (5 s, listed in signoff/pending)
   77 passed, 0 failed, 1 open

The lock check is not applicable in the clone, which holds no copy of the locked limits beside it; it passed in
each ``--record`` run on the main build. Own checks of the run, each on the final layout and netlist:

.. list-table::
   :header-rows: 1

   * - Check
     - mutarex_ssp
     - mutarex_ssp_compact
     - mutarex_ssp_wide
   * - Floorplan, all but the window
     - 5,756 items passed
     - 5,746 items passed
     - 5,655 items passed
   * - Utilization window
     - 53.14%, pass
     - 65.57%, FAIL (open)
     - 52.61%, pass
   * - Scan shift
     - 8 chains of 579 to 580 flops
     - 8 chains of 579 to 580 flops
     - 8 chains of 563 to 564 flops
   * - Power ratios at 137 MHz: idle, worst display alone
     - 11.3%, 37.8% (display 1)
     - 10.9%, 37.3% (display 2)
     - 10.8%, 37.3% (display 2)
   * - Clock tree, equivalence, reset X check, memory BIST with and without stuck bits, macro access (final and
       synthesized), display runs (RTL in two and four states, synthesized, final), view check
     - pass
     - pass
     - pass

``make checks-selftest`` on the block's main build of the same layout, with the ECO drill above in place: 27 of
27 cases failed as they must, metal-eco-kind (``metal_eco: FAIL no free spare sg13g2_and2_1 left``) and
metal-eco-skew (``the new sink of u_regs.frame_rejected_seen$_DFFE_PP0P_ misses its limits``) among them.

``.ci/run`` on a fresh clone of commit 461777e with an empty HOME: 22 steps passed, 0 failed, in 11 min 27 s.
