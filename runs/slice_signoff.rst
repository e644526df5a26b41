Slice clock tree, routing and sign-off
======================================

The slice (PENDING_ENTRIES = 8) was taken from placement through the clock tree, routing, the final stage and the closing round, and ``signoff run signoff/iwc_slice.toml`` was run six times on it. Each run's failures were read and their causes fixed before the next.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - failed checks
     - setup WNS
     - hold WNS
     - IR drop VDD
   * - first flow pass
     - 44,468 cells at route, 15 router markers
     - not signed off
     - -0.089 ns (route, flow)
     - not read
     - not run
   * - sign-off 1
     - 35,368 cells, final stage, 0 markers
     - structure, electrical, slack, equiv, rtl, ir, record
     - -0.001 ns
     - 0.001 ns
     - 3.02%
   * - sign-off 2
     - 36,986 cells, final stage
     - electrical, slack, clocks, ir, record
     - -0.024 ns
     - 0.010 ns
     - 1.61%
   * - sign-off 3
     - 36,241 cells, closing round (eco stage)
     - ir, record
     - +0.004 ns
     - +0.012 ns
     - 1.00%

First flow pass
---------------

After the tree, hold repair found 10,004 endpoints and stopped at its buffer limit with 6,544 buffers. Two causes were read from the paths. The SRAM clock pins had been hung on the leaf net of the nearest flop, and that leaf then carried three 25 fF pins over about 100 um, so the SRAMs were clocked 184 ps after their flops (slew 417 ps at the pin)::

    clkbuf_leaf_83_clk/Y (BUFx4_ASAP7_75t_R)       35.7  186.6
    g_data[0].u_data_ram.u_ram/clk (fakeram_256x128) 183.9  370.5
    slack (VIOLATED)                                      -207.3

The scan chains, stitched by location before the tree, crossed leaves at almost every step, and 4,489 of the 7,000 endpoints that missed hold were scan inputs. Each SRAM now gets its own BUFx12f beside its clock pin, fed two levels above the nearest flop's leaf, and the chains are re-ordered leaf by leaf after the tree. Hold violations before repair fell to 3,095 and the routed slice from 44,468 to 35,831 cells. The router's 15 markers were M4 spacing between SRAMs that abutted; the floorplan leaves 0.54 um between them.

Sign-off 1
----------

- structure: ``test_mode`` was an unread slice input. The port was removed.
- equiv and rtl: ``u_data.request_be[27]`` differed from the RTL. The chain re-order had moved a buffer that drove both ``scan_out[1]`` and a functional gate, so the gate followed the new chain end. The walk back from the port now stops at the first net with other loads; the flow's own equivalence check proves the routed slice equal since.
- electrical: hold buffers drove long wires (slew 0.48 ns against 0.32). Slew is repaired after hold repair.
- ir: 3.02% against the slice's 0.8%, at the tag SRAMs, which the core's M5 straps did not reach. The SRAMs got M5 straps of their own and the M6 straps were widened.

Sign-off 2
----------

- slack: -0.024 ns on 5 endpoints, ``wr_valid`` to the input queue's clock gate enable.
- clocks: 18 of 2,162 port registers lay more than 5% of the period from the mean arrival (worst ``u_data.parity_error`` at 0.348 ns against a mean of 0.292 ns).
- electrical: 7 pins at 0.3204 ns against 0.32.
- ir: 1.61%, still at the tag SRAMs (11 mV).

The closing round (the flow's ``eco`` stage) repairs setup, hold and slew on the extracted parasitics of the routed slice with a 5 ps margin and routes only the nets that it touched: 486 cells were added and 1,218 nets routed again. The core's M5 straps went to half their pitch and the SRAM halo of the grid from 2.0 to 0.5 um.

Sign-off 3
----------

27 checks pass, among them slack in both modes at both corners, clocks, electrical, equiv, rtl, gatesim, lvs, routing, drc, mutants and coverage::

    FAIL  ir           0 of 2 items passed, 1441 s
            fail drop/VDD: 0.99714 % (at most 0.8), 6.98 mV at g_tag[1].u_tag.u_ram (52.18, 65.904)
            fail drop/VSS: 0.96143 % (at most 0.8), 6.73 mV at g_tag[2].u_tag.u_ram (52.18, 54.144)
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL iwc_slice (not signed off): 27 passed; failed: ir, record

Figures: setup slack +0.004 ns, hold slack +0.012 ns, power 66.4 mW, die 20,765 um2, cell area 6,284 um2, wire 347,520 um. The eight worst nodes are the eight tag SRAMs (6.2 to 7.0 mV); the worst standard cell drops 2.3 mV (0.33%) and the data SRAMs 1.0 mV. The tag SRAMs' drop has not been traced further: the analysis reports their current at one node on M1, and it is not known whether that node or the macro grid over their M4 pins carries the drop. ``record`` waits for a run whose figures have settled.

Tag SRAM grid
-------------

The drop of sign-off 3 was traced in the analysis's own segment currents (``ir/VDD.current.csv``). Each tag SRAM draws 5.3 mA, attached at its M4 rails, and most of it enters the rails beside the one M6 strap that crosses the SRAM. Two vias carried the whole 6.98 mV::

    M5,52.3320,67.8240,M6,52.6000,68.0520,1.510e-03    V5, 8 cuts: 2.23 mV
    M4,52.1800,67.8240,M5,52.3320,67.8240,8.054e-04    V4, 2 cuts: 4.75 mV

The tag SRAMs now have a macro grid of their own, with M5 straps 0.216 um wide at a pitch of 2.592 um. That width takes the kit's bar via on each rail (16 cuts in place of 2), and that pitch keeps all three strap pairs inside the SRAM, clear of its pin edge.

Sign-off 4
----------

On the new grid (commit 2806cdd), 27 checks pass, ir among them::

    PASS  ir           2 of 2 items passed
            drop/VDD: 0.453 % (at most 0.8), 3.17 mV at g_tag[3].u_tag.u_ram (52.18, 42.384)
            drop/VSS: 0.431 % (at most 0.8), 3.02 mV at g_tag[2].u_tag.u_ram (52.18, 54.144)
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 10 pins over; worst rebuffer376/A 0.3279 ns (at most 0.32), rebuffer372/A 0.3278 ns (at most 0.32)
    SIGNOFF FAIL iwc_slice (not signed off): 27 passed; failed: electrical; open: record

Figures: setup slack +0.013 ns, hold slack +0.014 ns, power 66.4 mW, 35,262 placed cells, wire 349,892 um. The ten pins are buffers of the scan enable's tree. The functional constraints hold ``scan_en`` at 0, so the flow's timer saw 0.070 ns there and slew repair passed them by. The closing round now repairs the test controls' trees with the case lifted.

Sign-off 5
----------

With the test controls' trees repaired in the closing round (the layout of the top's run 10), every check but the record passes::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF FAIL slice3 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

This run read the build through a copy of the configuration named ``slice3``, so that the top's sign-off could go on reading the older build, and the record check found no row under that name. Under ``signoff/iwc_slice.toml`` the record is on the pending list. Figures: setup slack +0.012 ns, hold slack +0.014 ns, power 66.4 mW, static drop 0.453% (3.17 mV), 35,262 placed cells, 7.7% SLVT, wire 349,890 um.

Sign-off 6
----------

The same layout under ``signoff/iwc_slice.toml``, into build/signoff as ``make signoff`` runs it (commit b9f4d01)::

    SIGNOFF OPEN iwc_slice (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record waits for the top's figures to settle, since a change at the top can still call for new slice views.

Sign-offs 7 and 8
-----------------

The slice was built again with the closing round of run 12: slew repair before setup repair, two passes, and the scan enable trees repaired with half of each limit in hand (commit 0bf5431's flow). Its final stage read -0.039 ns in the flow, the first pass -0.0185 ns and the second -0.0185 ns; 35,414 cells after the round.

Sign-off 7 (``signoff run signoff/iwc_slice.toml --record``) passed every check and wrote the slice's figures to runs/signoff.csv; its record check failed only because the pending row of the record no longer had a miss under it. With the row removed, sign-off 8 (no option, into build/signoff/iwc_slice)::

    PASS  slack        36 of 36 items passed
            setup/func/SS 0.013 ns, wr_valid to u_queue.u_gate0.u_icg/ENA; hold/func/SS 0.032 ns
    PASS  ir           2 of 2 items passed
            drop/VDD 0.453 % (at most 0.8); drop/VSS 0.431 %
    PASS  drc, lvs, routing, electrical, clocks, power, gatesim, mutants, record and 20 more
    SIGNOFF PASS iwc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures: setup +0.013 ns, hold +0.014 ns, power 66.42 mW, 44,248 timed endpoints, die 20,765 um2.

The slice's timing view, written by the router's timer without the sign-off aim, gives an internal minimum period of 873.7 ps (was 901.6 ps), 4.2 ps over the clock: the parity SRAM's write data from the merge registers, through two hold buffers, into an SRAM whose clock arrives 30 ps before the registers'. Sign-off's own timing of the slice passes (+0.013 ns); the top's sign-off reads the view's figure.

Sign-offs 9 to 12
-----------------

The top's sign-off of run 14 read 887 M4.W.3 markers (an M4 shape whose height is an even multiple of the minimum width), all inside the slices' tag SRAMs. They are not the slice's signal routing, as the top's record first said, but the power grid's bar vias between the tag straps and the SRAMs' M4 rails, whose M4 enclosure pdngen makes as tall as the rail (96 nm). The SRAM model is empty in the GDS, so each enclosure stands alone. The slice's own drc samples 45 of its 221 windows and had met none of them. After pdngen, each via definition with such a height now has its enclosure cut to 84 nm (commit af12d3b), the height pdngen already gave where a strap covers a rail in part; one definition changes, and the drop stays at 0.453%.

Built again on that grid, the slice missed setup at one endpoint (sign-off 9)::

    FAIL  slack        setup/func/SS: -0.00745 ns, wr_valid to u_queue.u_gate1.u_icg/ENA; 1 of 21440 endpoints miss
    SIGNOFF FAIL iwc_slice (not signed off): 27 passed; failed: slack, record

The queue's clock gate clocked all 622 bits of its entry and stood five tree levels above them, so its gating check came 223 ps before the registers' clock, and the enable from the input port had 58 ps for its logic. Each queue entry now has a gate for each eighth of its data (commit 55a669e). The closing round also ends with a patch pass (commit e897880): threshold swaps for setup, which keep every wire, and hold repair without margin, whose 107 buffers were routed in place. Flow slack: clock -0.003 ns, final -0.013 ns, second round and patch 0.000 ns.

Sign-off 10 passed every check but the record, which found setup at +0.033 ns against the recorded +0.013 ns. Sign-off 11 (``--record``, the same layout) wrote the new figures to runs/signoff.csv::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed (45 of 221 windows)
    PASS  ir           drop/VDD 0.453 % (at most 0.8), drop/VSS 0.431 %
    SIGNOFF PASS iwc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures: setup +0.033 ns, hold +0.012 ns, power 66.39 mW, 44,276 timed endpoints, 25,055 cells at synthesis, 35,693 after the closing round, die 20,765 um2. The mutant run catches 28 of 30 (93.3%, the bar is 85%) and 19 of 20 in control logic; it names three survivors, 0 (``race_q`` stuck at 1 in the recall entries' race end), 7 (``~rst_n`` stuck at 0 in a clean queue gate's enable) and 94 (``~park_sel[j]`` stuck at 1 in the pending entries' ready logic), the same three lines as in earlier runs under new numbers.

Sign-off 12 (``signoff run signoff/iwc_slice.toml``, every check) ran on the same layout, built again from a clean checkout, with the bench of commit b9fd2cd. It matches the recorded figures::

    PASS  mutants      2 of 2 items passed (survivors 0, 7 and 94)
    PASS  record       21 of 21 items passed
    SIGNOFF PASS iwc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Pin pieces, chain ends and the tree: sign-offs 13 to 16
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's M6 supply pins were cut into 5.4 um pieces under the top's M7 straps (commit 9aaae06). The layout is otherwise the same: the same netlist and closing figures as sign-off 12. Sign-off 13 (every check) passed, with the drop at 0.453%, setup +0.033 ns and hold +0.012 ns.

The chains were then stitched to start and end at the flops nearest their ports (commit dfe493b). The placement, tree and closing came out differently: the flow ended at -0.0155 ns, 36,730 cells after closing, and the view's insertion delay rose from 283 to 336 ps. Sign-off 14 (``--record``) failed one check::

    FAIL  clocks       port_skew/func/SS/clk: 0.045644 ns (at most 0.043475), u_ctrl.init_done$_DFFE_PP_/CLK at 0.3205, mean 0.2749; 1 of 2155 port registers over

Its figures were not kept. The tree builder's log showed the cause of the deeper tree: with ``-max_skew 10`` it kept 53 ps back for skew on purpose that the bound then did not let it spend, and padded the tree to it (CTS-0911). The tree is now built with no skew on purpose (commit ab4e356). The flow ended at -0.0178 ns with 35,890 cells, the view's insertion delay at 296 ps, and sign-off 15 (``--only clocks,slack``) passed.

Sign-off 16 (``signoff run signoff/iwc_slice.toml --record``, every check, the layout of commit ab4e356 built with eight threads) gave SIGNOFF PASS::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS iwc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures: setup +0.031 ns, hold +0.013 ns, port skew 0.0426 ns (limit 0.0435 ns), clock latency 0.261 ns, power 66.27 mW, drop 0.453% (3.17 mV, limit 0.6%), 29,635 cells placed and 35,890 after closing, die 20,765 um2 (goal at most 20,800 um2), mutants 93.3% and 95% in control logic. The port skew is within 1 ps of its limit.

Sign-off 18: the mends of the victim walk and the replay order
----------------------------------------------------------------

The slice was built again from synthesis for three RTL mends: the victim walk takes the pseudo-LRU bits of a touch still being written (commit e692733), and a parked write sees the claim slot freed by a grant and the older write of its set finished in the S2 just before its S1 (commit 1dcbb7c). The flow is that of sign-off 17 with one addition to the last closing pass (commit 39fc5d4).

The slice's timing view had stated a minimum period over the clock since sign-off 12 (874.7 ps against 869.5 ps), and the top's sign-off read it as a miss on all eight slice clock pins. The view's timer reads the write paths into the SRAMs a few ps short: the clock stage clocks each SRAM up to 80 ps ahead of its neighbours for the SRAM's 50 ps hold time, and the paths from ``u_ctrl.merge_q`` and ``u_data.s2_data`` into the parity SRAM's write data carry hold cells that setup repair keeps. The first build of the mends read -4.73 ps there (``u_ctrl.merge_q`` to ``u_parity_ram.u_ram/wd_in[5]``), with -1.13 and -0.74 ps on two data SRAMs' address.

We tried the SRAM clock feed in the clock stage first, on that build's placement (scratch runs, four threads):

.. list-table::
   :header-rows: 1

   * - SRAM clock buffer fed from
     - worst internal path after closing
   * - two levels above the nearest flop's leaf (as built)
     - -4.73 ps, parity SRAM write data
   * - one level, data and parity SRAMs
     - -9.45 ps, parity SRAM write data (its hold slack fell to 0.8 ps, so more hold cells)
   * - three levels, all SRAMs
     - -13.40 ps, parity SRAM write data
   * - three levels, data and parity SRAMs
     - -5.11 ps, tag SRAM write enable from another tag SRAM

Moving a whole tree level shifts an SRAM's clock by some 40 ps, which is more than either side can give. A weaker buffer at the SRAM's own clock pin moves it by 5 to 20 ps, and a clock buffer's delay grows about 1.4 times from the fast corner to the slow one, where a hold cell's grows about threefold. On the same database, with the other cells as they were:

.. list-table::
   :header-rows: 1

   * - parity SRAM clock buffer
     - setup into it
     - hold into it
     - setup out of it
   * - BUFx12f (as built)
     - -4.73 ps
     - +10.01 ps
     - +78.9 ps
   * - BUFx10
     - +6.89 ps
     - +7.26 ps
     - +69.8 ps
   * - BUFx8
     - +12.58 ps
     - +4.02 ps
     - +62.2 ps
   * - BUFx4
     - +32.49 ps
     - -4.35 ps
     - +43.3 ps

The last closing pass now gives each SRAM that misses its 5 ps setup margin the clock buffer that leaves the most of the worst of those three slacks (commit 39fc5d4). On the build of commit 1dcbb7c it chose BUFx6f for the four data SRAMs and the parity SRAM and kept BUFx12f at the tag SRAMs. The view's worst internal path is then +3.99 ps (``g_tag[7]`` read data to ``g_tag[5]`` write enable) and its minimum period 866.75 ps.

.. list-table::
   :header-rows: 1

   * - stage (flow of commit 39fc5d4, RTL of 1dcbb7c)
     - cells
     - setup WNS (flow, sign-off aim)
   * - synthesis
     - 25,107
     - 
   * - placement
     - 29,707
     - 0.000 ns
   * - clock
     - 34,241
     - -0.094 ns
   * - route (global routes)
     - 35,238
     - -0.099 ns
   * - final (extracted)
     - 35,238
     - -0.086 ns
   * - closing passes 1, 2 and 3
     - 35,775, 35,873, 35,895
     - -0.043, -0.016, -0.0072 ns

The clock stage came out 90 ps worse than on the first build of the mends (-0.0066 ns), on the same SRAM paths, and the closing passes took it back. Sign-off 18 (``signoff run signoff/iwc_slice.toml --record``, every check, commit bb89612) gave SIGNOFF PASS::

    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  clocks       10 of 10 items passed
    SIGNOFF PASS iwc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures: setup +0.0291 ns, hold +0.0131 ns, port skew 0.0374 ns (limit 0.0435 ns), clock latency 0.271 ns, power 66.44 mW, drop 0.453%, 29,707 cells placed and 35,895 after closing, mutants 28 of 30 and 19 of 20 in control logic (the same three survivors as below). The flow's own reading stays below sign-off's: -0.0072 ns on the input queue's ports under the sign-off aim (signoff/pending).

Sign-offs 19 and 20
-------------------

The flow now extracts every routed stage as sign-off does, with OpenROAD on the stage's DEF (commit 01c5ab4, runs, Top routing, run 34), so the slice was built again from its floorplan. Its closing passes read -0.0115 ns under the sign-off aim (-0.0072 ns with the router's own extraction), on the input queue's entries, and left 35,914 cells. Sign-off 19 (every check, ``--record``, commit a985a05) gave SIGNOFF PASS: setup +0.0308 ns, hold +0.0131 ns, port skew 0.0406 ns against 0.0435 ns, power 66.46 mW, drop 0.453%. Sign-offs 20 (commit ab3b6e6), 21 (commit 9a37b2d) and 22 (commit 3401f99) ran the same layout with the bench's ``replay`` run in place of the second random seed: the rewrite bursts first in 20, the parked writes first in 21, and in 22 the set-order check over every pair of entry 0 with an older entry::

    PASS  bench        15 of 15 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS iwc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Their figures are sign-off 19's. Sign-off 22's mutant run catches 28 of 30 and 19 of 20 in control logic, with the survivors 0, 7 and 94 below. Sign-off 21's had counted 94 as caught; its mutant list was overwritten by the next run before it was read, so how it was caught there is not known.

Mutant survivors
----------------

Each survivor of both levels' mutant runs was traced to the outputs that it could reach. One got a better test; the other four cannot change an output that the specification defines, and they stay as survivors (the proofs of the mutant check did not settle them within its time).

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - outcome
   * - top 27
     - ``need_claim_q`` of pending entry 1 in slice 6 inverted, so the bit toggles and the parked write asks for replay every other cycle
     - caught since commit b9fd2cd: after the rate measurement of the parked-writes check, six lone hits to owned lines must each return their credit in exactly 6 cycles, and the stray replays delay one by 1 or 2 cycles (``lone hit ... returned its credit after 7 cycles``, run ``test=slices,seed=10``). Full-rate hits had hidden it, since the replays fell into the idle cycle of each pair.
   * - slice 0
     - ``race_q`` stuck at 1 in the recall entries' race end
     - no output changes after reset: the count register rises only while ``race_q`` is high and ``race_q`` stays high until the end, so the count is non-zero only with ``race_q`` high, by induction from reset, and both forms of the race end are equal in every reachable state
   * - slice 7
     - ``~rst_n`` stuck at 0 in clean queue entry 11's gate enable
     - no output changes: the entry's fields are then not cleared during reset, but every read is qualified by the entry's valid bit, which rises only on the edge that loads them
   * - slice 94
     - ``~park_sel[j]`` stuck at 1 in the pending entries' ready logic
     - no output changes: a parking entry is either free (a new write) or in the pipe (a replay) in the same cycle, and either term already holds ready low
   * - top 91
     - ``recv_take`` inverted in the ring status crossing's clear of ``need``
     - only when a take falls on the first ring edge after a ring reset, one extra status transfer delays a status change by about three ring cycles (57 ns at most), within the 16 clk plus 8 ring_clk (94 ns) that the interface allows, so no check of the specification catches it

The top's mutant run catches 30 of 30 and 19 of 20 in control logic with the new check, the slice's 28 of 30 and 19 of 20, on the same draws. Simulation probes of the three slice invariants, in scratch copies of the RTL, never fired in the twelve runs from zero or random start states. The new check adds 0.3 s to its run, and the twelve runs take about 12.5 s together in Verilator.
