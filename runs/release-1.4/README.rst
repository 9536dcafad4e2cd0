Release 1.4: ECO, clock and hold reports
========================================

Generated files from the release run signoff-11 (commit 7b71502), copied
from its build folder:

* ``compare_candidate.txt``: scripts/compare_builds.sh on the release
  candidate's build folder (signoff-10, ad4b0b7) and the release run's. The
  two are the same byte for byte up to detailed route (global route in
  another storage order); from the timing ECO on they differ by the two
  gate clones' flavour, the two hold buffers and their nets, and the supply
  connection lists that the new cells lengthen.
* ``eco_summary.txt``: the timing ECO's steps (clock, setup, leakage, hold,
  route, check), each step's summary in that order (flow/lib/eco.tcl,
  flow/lib/eco_route.py).
* ``rerouted_nets.txt``: the nets that the ECO's route rerouted
  (``build/pnr/eco_rerouted.txt``).
* ``clock_report.txt``: our clock report on the final database, its tables
  without the per-pin lines (``make final-clocks``, scripts/clock_report.tcl).
* ``clock_power.csv``: sign-off's clock power at TT by class of the clock
  tree, in mW (``make clock-power``, scripts/clock_power.py).
* ``hold_cells.csv``: the hold-fix cells by the class of endpoint that they
  serve, with area and power (``make hold-classes``,
  scripts/hold_classes.tcl).
