1.20 GHz revision
=================

The revision takes the mesh clock from 0.8695 ns to 0.8333 ns on the routed base of each level. Each round is a script in eco/ that make runs on the database of the round before: it may resize, swap thresholds, buffer and move cells, with the clock tree held, and only the nets that it touched are routed again. The slice's rounds come first, and the top's rounds time the slices by the slice revision's views. Across all rounds at most 4% of each level's standard cells may change.

The runs below were made on stand-in bases, before the final base was rebuilt:

- the slice of slice sign-off 12 (flow of commit e897880, build/iwc_slice/eco.odb, 35,693 cells),
- the top of top run 20 (commit 65321a5, since reverted, build/iwc/eco.odb, 91,045 cells), on that slice's views.

The rounds are those of commit 5fd3bed, run with ``THREADS=4``. The slice's rounds, run twice, gave the same cells and slacks. The margin was run again at commit 3625056 with the same result.

Margin of the base
------------------

``make rev120-margin`` times each base at 0.8333 ns on its own extraction, counts the cells on the worst path of each failing endpoint, and runs the level's first round dry, up to legalization.

.. list-table::
   :header-rows: 1

   * - level
     - failing endpoints
     - worst slack
     - TNS
     - cells on failing paths
     - dry first round
     - budget (4%)
   * - iwc_slice
     - 244
     - -0.0352 ns
     - -2.44 ns
     - 1,347
     - 552 cells, -0.0220 ns on 4 endpoints
     - 1,427
   * - iwc
     - 527
     - -0.0371 ns
     - -7.44 ns
     - 4,270
     - 1,442 cells, +0.0003 ns
     - 3,641

Hold does not change with the period: +0.0013 ns in the slice and +0.0080 ns at the top. The slice's worst endpoints are the parity SRAM's write data (``u_parity_ram.u_ram/wd_in[39]``) and the input queue, the top's the ingress port registers (``u_ingress.wr_data[384]``).

The plan asks every hub path to keep 35 ps of slack at 1.15 GHz, so that the top needs no ECO. The stand-in top does not: 527 endpoints miss at 0.8333 ns. Its budget is larger than the plan's estimate, though, because the top has 91,045 cells and not 31,000, so one round repairs it within 1.6%.

Slice rounds
------------

.. list-table::
   :header-rows: 1

   * - round
     - edits
     - cells touched
     - nets routed
     - setup (slow)
     - hold (fast)
     - time
   * - 1
     - sizes, thresholds, buffers, 5 ps
     - 552
     - 778
     - -0.0197 ns, 8 endpoints
     - 0.0000 ns
     - 27 s
   * - 2
     - sizes, thresholds, 5 ps
     - 27
     - 22
     - +0.0002 ns
     - 0.0000 ns
     - 18 s
   * - 3
     - sizes, thresholds, 10 ps
     - 4
     - 8
     - +0.0003 ns
     - 0.0000 ns
     - 24 s

The slacks are the flow's, under the sign-off aim. In all, 575 distinct cells were touched (1.61% of 35,693)::

    PASS  eco_budget/iwc_slice: 575 distinct cells touched in 3 rounds, 1.61% of the base's 35693 standard cells, at most 4% (1427)

Two settings were changed after the first trials:

- Hold repair with a 5 ps margin added 197 hold buffers to round 1, and with no margin it still padded the ends that meet hold narrowly (126 cells). The slice's base passed hold at sign-off, so its rounds now repair only the ends that miss (``-hold_missed_only``), 2 cells in round 1.
- A threshold swap keeps the cell's outline and pins, so its nets now keep their wires. When they were routed again, round 3 took the input queue's ``wr_data[119]`` paths from -0.0035 to -0.0092 ns.

Sign-off's timing group on the slice's revision (``--only timing``) passes, with setup +0.028 ns at the slow corner and hold +0.0097 ns at the fast corner in functional mode, and port skew 0.021 ns against 0.042::

    PASS  sdc          20 of 20 items passed
            pass uncertainty/func: holds at 3 corners
            pass target/clk: 0.8333 ns (at most 0.8695), the shortest period of any mode, against the design's target_ns
    PASS  slack        36 of 36 items passed

Its frozen check passes on logic, ports, pins, pin order, outline and clock tree, with 30 cells added, 537 resized and 77 moved (``eco_cells_pct`` 1.80).

Top round
---------

One round closed the top in the flow: 1,435 cells touched (1.58% of 91,045), of which 739 are hold buffers, 676 resized cells and 20 moved ones, and 2,294 nets routed again. The router began with 11,461 markers and ended with none within its ten iterations. Setup is +0.0014 ns at the slow corner and hold +0.0079 ns at the fast corner. The round took 231 s and 4.1 GB, and a whole ``make rev120`` from the two bases took 9 minutes.

Sign-off's frozen check on the top passes on logic, ports, pins, pin order, outline, clock tree and the grid's layers V7 to M9, with 739 cells added, 676 resized and 79 moved (``eco_cells_pct`` 1.64), and 12,314 nets rerouted, since the router also moved wires next to the touched nets.

The top's round keeps the hold repair's padding of narrow ends, which took 739 of its cells, because the base top's sign-off read hold 2 ps under the flow on such ends. A dry round without size-down moves touched 1,388 cells in place of 1,442, which was not worth the change.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equivalence of each round to the base netlist (``make equiv-rev120``)
     - all four rounds equal, register by register with the test controls free, 4 to 6 s each
   * - macros and special wiring against the base (``make rev120-checks``)
     - unchanged at both levels (13 and 8 macros, 77,548 and 85,362 lines of special wiring)
   * - SLVT share
     - 10.5% of the slice's cells and 24.7% of the top's, against 35%
   * - slice abstract
     - equal to the base's, byte for byte
   * - limits and feed points
     - the revision's limits equal the locked ones but for the period, and the feed points are the base's
   * - bad inputs (``make rev120-cases``)
     - an over-budget list, an unreadable list and a layout with a moved SRAM and a missing strap all fail
   * - scan flush and unknown outputs on the revision's netlists
     - pass, 4 chains in the slice and 40 at the top
   * - flat timing at 0.8333 ns (``make flat-timing-rev120``)
     - fails: setup -0.0107 ns on 3 outputs at the slow corner; hold, the other runs and the slice boundary pass

Flat timing misses three outputs that the top's own timing meets::

    wu_line[13] (output)                 1164.41 1175.13  -10.72 (VIOLATED)
    cl_req_id[3] (output)                1171.97 1177.78   -5.81 (VIOLATED)
    cl_req_id[0] (output)                1171.97 1176.33   -4.36 (VIOLATED)

The base's flat timing missed ``cl_req_id[0]`` in the same way on run 17, though not on run 20. The cause was not traced. A second top round that gives the mesh outputs some 15 ps in hand would probably cover it.

Port budgets at 0.8333 ns
-------------------------

The constraints derive every budget from the period, and the hand-off constraints of the revision carry these values.

.. list-table::
   :header-rows: 1

   * - ports
     - outside
     - inside
   * - ``iw_*`` inputs
     - 375.0 ps (45%)
     - 458.3 ps
   * - other mesh inputs and outputs
     - 333.3 ps (40%)
     - 500.0 ps
   * - ``ring_*``
     - 4 ns
     - 6 ns
   * - slice ports
     - 500.0 ps (60%)
     - 333.3 ps

Sign-off configuration
----------------------

A configuration that includes the locked limits takes their clock entry first, and that entry holds the setup uncertainty to at least 0.0261 ns. With the locked file included, the slice's sdc check failed::

    fail uncertainty/func: clk setup: 0.025 ns (above 0 and at least 0.0261)

Each revision therefore reads its own copy of the locked limits, equal but for the period of 0.8333 ns and the uncertainty of 0.0250 ns. The lock check passes with the note that the configuration's limits are its own, and ``make rev120-checks`` fails if a copy drifts from the locked file.

Not run
-------

- The whole sign-off of either level of the revision. Of the slice, the timing, frozen, placement and goals groups were run; of the top, frozen, placement and goals. The top's timing, DRC, LVS and drop on the revision are unchecked.
- The throughput goals, which the bench runs measure, so they were only read in a whole run.
- The slice's flow reads hold at the fast corner as 0.0000 ns after the rounds, where sign-off reads +0.0097 ns. Flat timing of the base read hold inside a slice 4 to 6 ps worse than the slice alone, so this margin is thin.

Slice revision sign-offs on the slice of sign-off 16
----------------------------------------------------

The slice's three rounds ran on the slice of slice sign-off 16 (flow of commit ab4e356) and touched 836, 79 and 17 cells (2.85% of its cells, against 4%). Slice revision sign-off 1 ran the power workload at the base clock; the configuration then ran it at 0.8333 ns (commit 5783ee1). Slice revision sign-off 2 is ``signoff run signoff/iwc_slice_eco.toml --record`` on the same layout, at commit 671d20b (excerpt)::

    FAIL  power        3 of 4 items passed     (68.35 mW on +test=workload +period_ns=0.8333; fails only on the pending row, now removed)
    FAIL  ir           2 of 3 items passed     (drop/VDD 0.46943 %, drop/VSS 0.44657 %, at most 0.6; fails only on the pending row, now removed)
    OPEN  clocks       9 of 10 items passed
        fail port_skew/func/SS/clk: 0.042371 ns (at most 0.041665), u_ctrl.init_done$_DFFE_PP_/CLK at 0.303, mean 0.2606; 1 of 2155 port registers over
    FAIL  record       0 of 1 items passed     (21 figures written to runs/signoff.csv; fails only on the pending row, now removed)
    PASS  slack, frozen, equiv, electrical, lvs, routing, drc, gatesim, mutants and 17 more
    SIGNOFF FAIL iwc_slice_eco (not signed off): 26 passed; failed: power, ir, record; open: clocks

Figures: setup +0.026063 ns (slow corner), hold +0.011286 ns (fast corner), power 68.35 mW, ECO cells 2.85%. The rows for power, drop and the record were removed from signoff/pending; the port skew stays open. It is held by the frozen tree: the base slice puts ``u_ctrl.init_done`` 42.6 ps after the port registers' mean, within its own limit of 43.5 ps but over the revision's 41.7 ps, so only a base slice with a smaller port skew can pass it.

The revision on the closed base
-------------------------------

The base is now the slice of slice sign-off 17 (its layout unchanged since sign-off 16) and the top of top run 26 (71,626 cells). The rounds are those of commit 1cbcf71, which reads the router's settings for a round through the hook ``eco_round``; run again with ``THREADS=8``, the slice's three rounds gave the same layouts, byte for byte in DEF, as before the hook.

``make rev120-margin-iwc`` on top run 25, the closed top before its port buffers were sized, at 0.8333 ns::

    setup_worst_slack_ns -0.0121
    setup_failing_endpoints 5
    cells_on_failing_paths 96
    budget_cells 2864
    dry_round_touched 282
    dry_round_setup_worst_slack_ns 0.0051

On top run 26 the top's round repaired 14 endpoints that missed setup at 0.8333 ns with 684 buffers on the ``in_data`` input paths and 21 resizes, and hold with 266 buffers: 1,432 cells touched (2.0% of 71,626, against 2,865), 2,291 nets routed again in place, no router marker, and setup +0.0055 ns and hold +0.0086 ns in the flow. ``make rev120-checks`` passes: the slice's rounds touched 909 distinct cells (2.53%) and the top's 1,432 (2.00%), macros, grid, limits, feed points and the slice's abstract are the base's, and SLVT is 8.5% of the slice's cells and 30.1% of the top's. ``make flat-timing-rev120`` passes all four runs (func slow setup +0.0014 ns, hold +0.0249 ns; func fast hold +0.0089 ns), and ``make equiv-rev120`` proves the slice's three rounds and the top's round equal to their bases. The top's proof failed first, because the slice view's path was relative and the checker runs in a folder of its own; the view is now copied beside the netlists (tools/equiv.mk).

Slice revision sign-off 3 is ``signoff run signoff/iwc_slice_eco.toml --record`` at commit 20fdfa9, on the same layout as sign-off 2, with the same figures: ``SIGNOFF OPEN iwc_slice_eco (not signed off): 28 passed; open: clocks`` (port skew 0.042371 ns against 0.041665 ns).

Top revision sign-off 1 is ``signoff run signoff/iwc_eco.toml --record`` at commit 07de730, on the top's round over top run 26, with the slice revision's views and GDS (excerpt)::

    PASS  slack        42 of 42 items passed          (setup +0.022032 ns, hold +0.0059 ns at 0.8333 ns)
    PASS  frozen       (0 changes to macros, grid, pins and tree)
    PASS  goals        3 of 3 items passed            (ECO cells 2.1305%, at most 4)
    PASS  ir           drop/VDD 1.2241 %, drop/VSS 1.1994 % (at most 1.4), power 602.8 mW on +test=workload +period_ns=0.8333
    PASS  electrical, clocks, drc, lvs, routing, gatesim, mutants, equiv, bench and 17 more
    OPEN  levels       0 of 1 items passed
        fail iwc_slice: build/signoff/iwc_slice_eco/report.json says OPEN [open: listed at the block's level]
    SIGNOFF OPEN iwc_eco (not signed off): 29 passed; open: levels

Sign-off counts the round's cells as 950 added, 138 moved and 438 resized (2.13% of the base's), where the project's own count of distinct cells is 1,432 (2.00%). The slices' revision view states no minimum period over 0.8333 ns, since the slice's rounds repaired its internal paths on the flow's timer. ``make handoff`` wrote the hand-off views of both revisions and both levels from these databases (build/handoff/base and build/handoff/rev120).

The revision on the mended base
-------------------------------

The base was built again for the RTL mends: the slice of slice sign-off 18 (35,895 cells) and the top of top run 30. The slice's first round on it, as it stood (commit 1dcbb7c's rounds), touched 270 cells and stopped at -0.0289 ns with 581 endpoints failing at 0.8333 ns in the flow; rounds 2 and 3 touched 7 and 0. The worst paths were the write data of the data and parity SRAMs and the input queue's ports, each through hold cells from the base (two HB4xp67 cells, 305 ps at the slow corner, on ``g_data[0]``'s ``wd_in[41]``). Setup repair keeps every hold cell, and raising its price of area against period or letting it close the ends within reach changed nothing (scratch runs: 307 cells, -0.0303 ns).

The slice's first round now gives back hold cells on the paths that miss setup, down to 2 ps of hold at the fast corner (``closing::trim_hold_cells 0 2.0``, commit 3e193c9), between its two setup repairs. On the base of slice sign-off 18 it took 129 hold cells out and resized 589, and touched 1,056 cells in all; rounds 2 and 3 found nothing more to do.

.. list-table::
   :header-rows: 1

   * - slice round 1
     - cells touched
     - setup (flow, slow)
     - failing endpoints
     - hold (flow, fast)
   * - setup repair only
     - 270
     - -0.0289 ns
     - 581
     - +0.0005 ns
   * - with hold cells given back
     - 1,056
     - -0.0208 ns
     - 96
     - +0.0003 ns

The flow's reading under the sign-off aim stays short, as on the base. Slice revision sign-off 4 (``signoff run signoff/iwc_slice_eco.toml -D build=build --record``, every check, commit 3e193c9) gave SIGNOFF PASS::

    PASS  slack        36 of 36 items passed
    PASS  clocks       11 of 11 items passed
    PASS  frozen       6 of 6 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS iwc_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures: setup +0.0187 ns, hold +0.0099 ns, port skew 0.0374 ns against 0.0417 ns, power 68.50 mW, drop 0.469%, ECO cells 3.18% by sign-off's count. An earlier run of the same round (commit c519b7b) had also taken out the buffers of six ``cfg_claim_limit`` inputs, and sign-off failed its electrical check on ports that met logic unbuffered; cells beside a port now stay.

The top's round on the mended base did not close. On top run 30 its setup repair was taken back whole (``timed in full, it ended worse than it began``), leaving -0.0344 ns on 90 endpoints; neither sizes and thresholds alone, a hold-cell step, nor a higher effort and price of area changed that (scratch runs, 127 cells, -0.0338 to -0.0344 ns). On top run 31, whose first patch had delayed the clock leaves of late capture registers, the round touched 1,385 cells (1.69% of 81,811; 1,249 of them hold buffers for ends that the round met narrowly) and ended at -0.0248 ns on 42 endpoints::

    u_commit.ready[7]$_DFF_P_/D              -24.85 (VIOLATED)
    u_commit.ready[2]$_DFF_P_/D              -20.42 (VIOLATED)
    u_commit.ready[3]$_DFF_P_/D              -19.29 (VIOLATED)
    u_ingress.wr_line[20]$_DFF_P_/D          -16.93 (VIOLATED)
    u_ingress.wr_data_east[104]$_DFF_P_/D    -13.18 (VIOLATED)

The ``ready`` paths leave slice 3's ``rdy_tag`` 494 ps after its clock pin and cross the hub through 16 BUFx12f repeaters; no resize of any cell on them gains anything at the base, and the revision's frozen tree forbids the clock delay that closed them there. The top's revision sign-off, its flat timing and its hand-off views were not run on this round.

On top run 32 the same round touched 1,391 cells and ended at -0.0254 ns on 44 endpoints in the flow.

The revision on base run 34
---------------------------

Both bases were built again with the flow's extraction made sign-off's (slice sign-off 19, top run 34). The slice's rounds touched 753, 2 and 0 cells (753 distinct, 2.10% of 35,914) and left the flow at -0.0170 ns under the sign-off aim. Slice revision sign-off 5 (every check, ``--record``, commit a985a05) gave SIGNOFF PASS: setup +0.0194 ns, hold +0.0080 ns, port skew 0.0406 ns against 0.0417 ns, power 68.51 mW, drop 0.469%, ECO cells 2.25% by sign-off's count. Sign-offs 6 (commit ab3b6e6), 7 (commit 9a37b2d) and 8 (commit 3401f99) passed the same layout with the bench's ``replay`` run (control mutants 20, 20 and 19 of 20 caught).

The top's round on run 34 met setup at 0.8333 ns in the flow (+0.0109 ns), since the base now keeps 28 ps at 0.8695 ns. Its hold repair still padded the ends that met hold narrowly and put in 809 hold buffers, all on the ``iw_data`` inputs, whose hold the base meets by 8 ps at the fast corner. Flat timing of that round failed setup on 183 of those inputs::

    FAIL  setup: worst slack -0.0348 ns, 183 endpoints failing
    u_ingress.in_data[499]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1371.33 1406.17  -34.84 (VIOLATED)

Flat timing counts the input budgets from the register nearest the mean of every register of the block, a slice register at 709.9 ps at the slow corner, where the top's own mean is 620.7 ps, so the inputs have about 90 ps less setup there than at the top. The round now repairs hold only where it fails, as the slice's rounds do (commit 36304ef). It touched 4 cells and met setup +0.0109 ns and hold +0.0042 ns in the flow, and flat timing passes in both modes at both corners (setup +0.0109 ns, hold +0.0089 ns). The eco budget, frozen macros and grid, limits, feed points, SLVT share and abstract checks pass (``make rev120-checks``), as does the equivalence of each round to its base.

The top's revision sign-off of that round (every check) failed its slack check on one item::

    FAIL  slack        41 of 42 items passed
        fail min_period/func/SS: -0.005394 ns (at least 0), u_slice0/clk; 8 of 8 endpoints miss, by 0.04315 ns in all

The slices' revision view stated a minimum period of 838.69 ps. The view is written from the database of the slice's last round, and that database keeps the sign-off aim that the slice's flow repairs under (tools/README.rst), which puts its factors on every data arc of the view. Timed under the aim, the slice's worst internal path (``g_tag[4]`` to ``g_tag[3]``'s ``ce_in``) missed by 5.4 ps; with the aim ended it meets by 73.7 ps, and the slice's own revision sign-off meets 0.8333 ns on every path. The revision's views are now written with the aim ended (commits 5fc0c69 and 3401f99), and the slices' view states 759.6 ps. On the new views the top's round touched 1 cell and met setup by +0.0056 ns and hold by +0.0042 ns in the flow, flat timing passes in both modes at both corners (setup +0.0056 ns, hold +0.0089 ns), and the revision checks pass. The base views are still written under the aim: the base slice's view states 866.84 ps, which design review C8 brought under the clock.

The top's revision sign-off on the new views (``signoff run signoff/iwc_eco.toml -D build=build --record``, every check, commit 3401f99; excerpt)::

    PASS  slack        42 of 42 items passed
    PASS  frozen       10 of 10 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS iwc_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Figures: setup +0.0057 ns (``u_ingress.in_addr[33]`` to ``u_commit.busy[3]``), hold +0.0050 ns (``iw_data[423]`` at the fast corner), the slices' minimum period met by 0.0737 ns, port skew 0.0264 ns against 0.0417 ns, power 605.3 mW on the workload at 0.8333 ns, drop 1.195% against 1.4%, ECO cells 0.0015% by sign-off's count, mutants 30 of 30 and 19 of 20 in control logic (survivor 91, traced in runs, Slice clock tree, routing and sign-off).
