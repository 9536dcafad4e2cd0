Release 1.1: rerouted nets and the slack through them
=====================================================

Generated files from the release run signoff-07 (commit 0adacab), copied
from its build folder:

* ``rerouted_nets.txt``: the route step's list of rerouted nets
  (``build/eco/eco_rerouted.txt``, written by flow/lib/eco_route.py).
* ``changed_paths_{before,after}_{ss,ff}.csv``: written by
  scripts/changed_paths.tcl, one session each, with ``PATHS_NETS`` set to
  that list, ``SDC=constraints/func.sdc`` and:

  - after: ``PATHS_DB=build/eco/final.odb``, ``PATHS_SPEF`` the clock
    report's extraction of it (``build/eco/final.clock_ss.spef`` and
    ``final.clock_ff.spef``);
  - before: ``PATHS_DB=build/release-1.0/src/build/pnr/final.odb``, with
    ``PATHS_SPEF`` a new file, which the script extracts the same way.

Each row holds the worst setup and hold slack (ps) of the paths through the
net's driver at that corner; the setup column of the SS files and the hold
column of the FF files are the ones the record reads. '-' is a net that is
not in the database or has no timed path.
