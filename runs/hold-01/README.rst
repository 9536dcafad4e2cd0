Hold margins and hold cells: generated files
============================================

Generated files of run hold-01, copied from its build folder at commit
32e9908:

* ``hold_drift.csv``, ``hold_margins.rpt``: written by
  scripts/hold_margins.py through ``make hold-margins``, from the hold
  slacks that scripts/hold_margins.tcl took on the rebuilt release 1.0
  (``MARGIN_CTS_DB``, ``RC_GROUTE_DB`` and ``RC_ROUTED_DB`` set to its
  ``cts.odb``, ``groute.odb`` and ``final.odb``, ``HOLD_SPEF_DIR`` to its
  sign-off's ``parasitics`` folder and ``HOLD_SIGNOFF_TIMING`` to its
  sign-off's ``timing/func`` folder).
* ``hold_cells.csv``, ``hold_cells_chains.csv``, ``hold_cells.rpt``: written
  by scripts/hold_cells.py through ``make hold-cells``, from the hold-cell
  loads that scripts/hold_cell_loads.tcl took on release 1.1's final
  database (``HOLD_CELLS_DB``) with ``HOLD_CELLS_SIGNOFF`` set to release
  1.1's sign-off folder.

Slacks, drifts and delays are in ps, areas in um2, power in uW.
