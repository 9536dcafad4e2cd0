Release 1.3: ECO, clock and hold reports
========================================

Generated files from the release run signoff-09 (commit 62831ac), copied
from its build folder:

* ``compare_start.txt``: scripts/compare_builds.sh on the run's rebuild of
  release 1.2 (``build/release-1.2/src/build``) and signoff-08's build
  folder; the GDS line names the two files it read.
* ``eco_spares_summary.txt``: the ECO's patch step (flow/lib/eco_spares.tcl),
  each patch gate with its spare and its distance from its anchor, the used
  count by cluster, and where each patch flop joins its clock leaf and chain.
* ``rerouted_nets.txt``: the nets that the ECO's route rerouted
  (flow/lib/eco_route.py, ``build/eco/eco_rerouted.txt``).
* ``clock_report.txt``: our clock report on the final database, its tables
  without the per-pin lines (``make final-clocks``, scripts/clock_report.tcl).
* ``clock_power.csv``: sign-off's clock power at TT by class of the clock
  tree, in mW (``make clock-power``, scripts/clock_power.py).
* ``hold_cells.csv``: the hold-fix cells by the class of endpoint that they
  serve, with area and power (``make hold-classes``,
  scripts/hold_classes.tcl).
