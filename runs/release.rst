Release 1.0
===========

Release 1.0 is the layout signed off in the closure run on commit 3e9a1be. The release run repeated
``make signoff`` from a fresh clone with an empty build folder on commit 3d89d03, which differs from 3e9a1be only
in documents and run records, and gave the same layout and the same figures. The sign-off was then run again
with ``--record`` on the same build, and its figures equal those in runs/signoff.csv.

Release run
-----------

::

  make signoff THREADS=8, commit 3d89d03, 19 min 23 s
  SIGNOFF PASS mutarex_ssp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  check_floorplan: 5382 passed, 0 failed
  check_clock_tree: PASS
  equiv: PASS, the final netlist equals the RTL
  reset_xcheck: PASS, no control output unknown after reset in the RTL or in the final netlist
  scan_shift: PASS, 8 chains of 578 to 579 flops
  mbist_netlist: PASS, March C- on all 12 macros through the register port
  idle         cell power   9.5 % of full load, limit 15 %, pass
  one_display  cell power  39.3 % of full load, limit 40 %, pass
  mbist        total power  22.8 % of full load, limit below 100 %, pass
  power_ratios: PASS
  check_views: PASS, abstract and 3 timing views agree with the layout and the block's own timing
  17 passed, 0 failed, 0 open

The record run on the same build gave ``SIGNOFF PASS mutarex_ssp: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record`` and rewrote runs/signoff.csv unchanged. Its RTL check notes that 15 of 17,436 compare
points (map registers of the re-encoder) rest on 20,000 random cycles rather than a proof; the own equivalence
check proves the final netlist equal to the RTL.

The eight build steps took 72 s together, the own checks 2.5 minutes beside the sign-off, and the sign-off
16 minutes, most of it in the kit's DRC deck with the extra rules.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of commit 3d89d03, with an empty HOME, passed in 3 min 59 s while the release run
shared the machine:

::

  PASS  signoff-front (115 s)
  PASS  synthesis (5 s)
  PASS  placement (10 s)
  PASS  floorplan (2 s)
  PASS  checks-synth (11 s)
  PASS  checks-placed (18 s)
  PASS  power-placed (55 s)
  PASS  signoff-early (23 s)
  8 passed, 0 failed, 0 open

Not run
-------

Density rules, since fill is left to the chip. The hand-off view check does not time the mbist and shift modes
from the views.

Self-test
---------

``make checks-selftest`` is not part of ``make signoff`` or of continuous integration. On the release layout it
first stopped with a Tcl parse error, because a merge had left one case of its check command unclosed. With
that repaired (commit b76d905, which changes no other file) every check failed on its bad input as it must:

::

  floorplan-utilization      failed as it must, in 2 s: check_floorplan: FAIL final utilization is 52.05%, outside 52.5 to 53.5%
  views-lef                  failed as it must, in 8 s: check_views: FAIL: 2 differences: ... port in_valid is on Metal3 at the east edge
  views-liberty              failed as it must, in 9 s: check_views: FAIL: ... finds no setup path for in_ready
  power-reports-units        failed as it must, in 0 s: power_ratios: FAIL: no cell matches the units rate_model
  selftest: PASS, 13 cases failed as they must
