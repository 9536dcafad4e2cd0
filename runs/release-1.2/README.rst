Release 1.2: clock, hold and repeat reports
===========================================

Generated files from the release run signoff-08 (commit cf17d16), copied
from its build folder:

* ``clock_report.txt``: our clock report on the final database
  (``make final-clocks``, scripts/clock_report.tcl; ``build/pnr/final_clock.rpt``).
* ``clock_power.csv``: sign-off's clock power at TT by class of the clock
  tree, in mW (``make clock-power``, scripts/clock_power.py).
* ``hold_cells.csv``: the hold-fix cells by the class of endpoint that they
  serve, with area and power (``make hold-classes``,
  scripts/hold_classes.tcl).
* ``compare_builds.txt``: ``make compare-builds`` (scripts/compare_builds.sh)
  on this run's build folder and a second clean build of the same commit.
