Flat results
============

Generated files of run ``flat-10`` (commit 9ac816c for the scripts and
constraints; the engine of ``final-engine-21`` and the tile of
``final-tile-12``, netlists and SPEF from their sign-off runs), and the
earlier port budget records of runs ``flat-1`` and ``flat-2``:

- ``clocks_func-*.rpt``: written by scripts/clock_report.tcl
  (``make flat-clocks``), unchanged; run ``flat-10``.
- ``port_budget_first_func-*.csv``: the first port budget record, written by
  scripts/port_budget.tcl (``make port-budget PORT_BUDGET_RECORD=first``),
  unchanged; run ``flat-1`` (commit 3d35bb7; the engine of
  ``final-engine-6`` and the tile of ``final-tile-3``), against the budgets
  before the revision.
- ``port_budget_revised_func-*.csv``: the record after the one revision
  (``make port-budget PORT_BUDGET_RECORD=revised``), unchanged; run
  ``flat-2`` (commit 33e2418; ``final-engine-7`` and ``final-tile-5``).
- ``port_budget_final_func-*.csv``: the final record against the revised
  budget (``make port-budget PORT_BUDGET_RECORD=final``), unchanged; run
  ``flat-10``.
- ``timing_*.txt``: excerpts (head, slew violations, worst setup endpoints
  and the port section) of the reports that scripts/flat_timing.tcl writes
  (``make flat-timing``); run ``flat-10``.
