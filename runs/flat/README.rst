Flat results
============

Generated files of run ``flat-2`` (commit 33e2418 for the scripts and
constraints; the engine of ``final-engine-7`` and the tile of
``final-tile-5``, netlists and SPEF from their sign-off runs), and the first
port budget record of run ``flat-1`` (commit 3d35bb7; the engine of
``final-engine-6`` and the tile of ``final-tile-3``):

- ``clocks_func-*.rpt``: written by scripts/clock_report.tcl
  (``make flat-clocks``), unchanged; run ``flat-2``.
- ``port_budget_first_func-*.csv``: the first port budget record, written by
  scripts/port_budget.tcl (``make port-budget PORT_BUDGET_RECORD=first``),
  unchanged; run ``flat-1``, against the budgets before the revision.
- ``port_budget_revised_func-*.csv``: the record after the one revision
  (``make port-budget PORT_BUDGET_RECORD=revised``), unchanged; run
  ``flat-2``.
- ``timing_*.txt``: excerpts (head and port section) of the reports that
  scripts/flat_timing.tcl writes (``make flat-timing``); run ``flat-2``.
