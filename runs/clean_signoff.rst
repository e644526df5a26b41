Clean sign-off
==============

We cloned commit f68feac into a new checkout with an empty build folder and ran ``make signoff THREADS=8``. The run rebuilt both levels from synthesis to GDS, the slice's three 1.20 GHz rounds and the top's round, and then ran the sign-off command on all four configurations and the project's own checks of both revisions. It took 128 min 39 s and exited 0. The locked limits were compared (``lock`` passes in every configuration).

.. list-table::
   :header-rows: 1

   * - configuration
     - result
     - setup WNS (ns)
     - hold WNS (ns)
     - power (mW)
     - mutant survivors
   * - iwc_slice
     - SIGNOFF PASS, 29 checks
     - +0.0308
     - +0.0131
     - 66.46
     - 0, 7, 94
   * - iwc
     - SIGNOFF PASS, 30 checks
     - +0.0281
     - +0.0050
     - 586.42
     - 91
   * - iwc_slice_eco
     - SIGNOFF PASS, 30 checks
     - +0.0194
     - +0.0080
     - 68.51
     - 0, 7, 94
   * - iwc_eco
     - SIGNOFF PASS, 31 checks
     - +0.0057
     - +0.0050
     - 605.27
     - 91

The project's checks of the base passed: flat timing in both modes at both corners (setup +0.0280 ns, hold +0.0089 ns in functional mode), the scan flush through the slice's 4 chains and the top's 40, the four-state check of the top netlist, and the equivalence of both levels' netlists to the RTL. Those of the revision passed too: flat timing at 0.8333 ns (setup +0.0056 ns, hold +0.0089 ns), the equivalence of each round to its base, the ECO budget (753 slice cells, 2.10%, and 1 top cell), the frozen macros and grid, the locked limits, the feed points, the SLVT share (9.5% and 26.5%), the abstract, the three planted cases (each failed as planted), the scan flush and the four-state check. Excerpt::

    SIGNOFF PASS iwc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS iwc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat timing: 0 of 4 runs failed
    SIGNOFF PASS iwc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS iwc_eco: 31 passed; not applicable: antenna, rebuilt, faults
    flat timing: 0 of 4 runs failed
    PASS  eco_budget/iwc: 1 distinct cells touched in 1 round, 0.00% of the base's 67204 standard cells, at most 4% (2688)
    real    128m39.066s

Every layout came out byte for byte as in the build folder of slice sign-off 22, top run 34 and the revision sign-offs: the netlists, DEF and GDS of each stage and round, and the SPEF but for its date line. Each figure that sign-off printed equals the one that those runs recorded in runs/signoff.csv, and the mutant survivors are the same. The target does not pass ``--record``, so runs/signoff.csv still holds the earlier runs' figures.

``make handoff`` in the same checkout then wrote the 36 files of the hand-off views of both levels and both revisions in 32 s, equal to the earlier ones but for the SPEF's date line.
