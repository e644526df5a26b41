IWC design review
=================

The plan was reviewed by reading, against the requirements alone, before design work began. R1 to R9 and M1 to M13 are the serious and minor findings of that review. S1 to S4 are the cases of a second review of the plan, each of which held. C1 to C9 are findings of the closure work on the routed design, E1 to E4 those of the 1.20 GHz revision, G1 to G7 those of a fresh review of the changed supply grid plan, read against the requirements alone, and F1 to F4 faults of the frozen RTL found at the block's ports after its freeze, with the audit of the slice pipeline that followed them. Every fix is in the IWC plan or the IWC interface note, and no requirement was eased.

Runs of the top-level testbench are named by their plusargs (``test=recall``), and runs of the slice's own directed bench are marked as such. The protocol models run under ``make model``. The status column gives the result of the last run of each check on the current RTL, and says where a check does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 18 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - From reset every write misses and holds its credit for the claim round trip (at least 14 cycles against 10 credits), so a rate window that starts at reset reads at most 71%.
     - serious
     - The workload rewrites a claimed footprint of at most 2,048 lines after a warm-up pass and measures after it. The miss bound 10 / (14 + L) is stated as the posted pool's design point.
     - ``test=workload`` (``write_rate_pct`` = 100.0), ``test=random`` prints ``cold_rate_pct``
     - passes, ``write_rate_pct`` 100.0 and ``cold_rate_pct`` 56.0
   * - R2
     - A cold pass leaves one way of every set in use. Hits to it need a lookup, a dirty-set write and a dirty-clear write on one single-port tag SRAM, three accesses in a pair, so one slice runs at 33%.
     - serious
     - The tag holds settled state only, written at allocation and at the grant. The claim table and the clean queue hold what is in flight and override the tag. A hit writes no tag.
     - ``test=slice`` (``slice_rate_pct`` = 50.0, lines warmed into one way), slice bench ``test=hits``
     - both pass, ``slice_rate_pct`` 50.0 and 50.1
   * - R3
     - The credit was returned at commit but visibility was defined at departure of the write-update. Returning it at departure puts ``iw_credit`` past the 9-cycle limit.
     - serious
     - Visibility is at commit. The write-update leaves a fixed 7 cycles after ``iw_credit`` on a path that nothing else can enter.
     - bench assertion in every run (``wu_valid`` exactly 7 cycles after a credit) and the scoreboard's stream order, link model
     - assertion holds in every run, all runs pass
   * - R4
     - Ownership could not be taken back. A core writes bytes 8-15 of an owned line, a device then writes bytes 0-7, and the whole-line push overwrites the core's bytes with stale data.
     - serious
     - A recall and acknowledge pair joins the claim link. The slice lets a committed push leave, invalidates the line and acknowledges. A line not held is acknowledged at once.
     - link model with a recalling home agent, ``test=recall``, slice bench ``test=recall``
     - ``test=recall``, slice bench and the link model pass (IWC protocol models, Results)
   * - R5
     - With a one-way class and claim limit 1, an older write parks for a way or a claim slot while younger writes of its stream take the freed way or fill the class with pushes that cannot commit before it. The link stops.
     - serious
     - A miss reserves its victim at its first decision. A later write to a set with an older parked write parks behind it. Claim slots free at the grant.
     - pipeline model (two pending entries, one-way class, claim limit 1), ``test=oneway``, slice bench ``test=narrow``
     - both runs and the pipeline model pass (IWC protocol models, Results)
   * - R6
     - After a mesh reset alone the credits came back after the tag clear but before the mesh copy of the ring registers was reloaded, so the first writes used default masks, limits and classes.
     - serious
     - The mesh side requests a whole register image after ``rst_n``, and the initial credits wait for it and for the tag clear. The first-credit time is bounded.
     - ``test=reset`` (mesh reset with non-default settings, first-credit bound), ``test=crossing``
     - both pass (the marker fault of the first run was fixed in commit 318b6a5)
   * - R7
     - A mesh reset with a claim open reuses the claim ID, and the late grant for the old claim makes a new line owned without its own grant.
     - serious
     - The home agent delivers every grant for earlier claims before it returns its initial claim credits. The LLC returns its credits only with empty buffers. A grant with no open claim is dropped and counted.
     - ``test=reset`` (home agent delays a grant across a mesh reset)
     - passes
   * - R8
     - A way mask or claim limit of zero for one class parks that class for good. Its stream keeps its credits and every class stops.
     - serious
     - A zero mask reads as all ways and a zero limit as one, and each sets a status bit. Both resets are required after scan shift.
     - ``test=config`` (zero values written in traffic)
     - passes
   * - R9
     - The hub height counted each push bit as one wire, but an 8:1 mux at the pins makes eight nets a bit. The middle cut needs about 3,400 tracks against 2,500 usable in 60 um.
     - serious
     - The broadcast and the push mux are chains along the hub, so each bit crosses a cut once in each direction (about 1,700 nets). The hub is planned at 70 um.
     - top trial floorplan and global route with slice abstracts, overflow and congestion map in the run records
     - passes: the top with a 70.2 um hub routes with no router marker at the route stage and after its closing round (run records, Top routing, runs 7 to 11)
   * - M1
     - One input register per slice with registered back-pressure gives a 4-cycle refill loop, and in-order dispatch stalls on two writes in a row to one slice (88.9% on random traffic).
     - minor
     - Two-entry input queue with slot credits held at dispatch.
     - ``test=random`` checks ``random_rate_pct`` within 94.0 to 96.5 and ``spread_rate_pct`` at 100.0 (IWC interface note, Write rate)
     - passes, ``random_rate_pct`` 95.1, ``spread_rate_pct`` 100.0, also at PENDING_ENTRIES = 2. Part of the loss is the extra slice cycle of two writes in a row to one slice, not dispatch alone (run records, Bench write rates)
   * - M2
     - The plan counted the credit loop as 6 cycles, but the root complex sees 8 to 9.
     - minor
     - Stated. The pool of 10 covers it with 1 or 2 to spare.
     - ``test=workload``
     - passes, ``owned_credit_cycles`` 6
   * - M3
     - Ordering markers waited for an LLC credit and a slice slot, and could drain the LLC pool.
     - minor
     - Markers need neither.
     - ``test=starve`` (markers with the LLC pool empty)
     - passes
   * - M4
     - A partial hit reports ready before its merge write lands, so a push read could see the unmerged line.
     - minor
     - The merge write lands before the push read of its line (see S2).
     - ``test=random`` (partial and same-line writes), slice bench ``test=sameline``, pipeline model
     - both runs and the pipeline model pass (IWC protocol models, Results)
   * - M5
     - The claim table had no class, so claim counts for each class could leak after a map change.
     - minor
     - Class added to the claim table entry.
     - ``test=config`` (map change in traffic with claim limit 1)
     - passes
   * - M6
     - A parity arm held in the mesh copy fires again on every reload, and error status had no way back to the ring.
     - minor
     - The ring node clears an arm bit when the image that carries it leaves for the mesh, so each arm is sent once. Status returns in one transfer.
     - ``test=errors`` (parity injection followed by a mesh reset, and an arm across a mesh reset at 14 offsets)
     - passes
   * - M7
     - Credits or grants in the first cycles after ``rst_n`` can be lost, and a ring packet in the first ring cycles after ``ring_rst_n`` is dropped.
     - minor
     - The first counting edge and the first forwarding edge are specified.
     - ``test=reset`` (recall at the first counting edge, write on the first credit), ``test=crossing``
     - both pass
   * - M8
     - A regenerated parity in a read-modify-write erases an earlier error, and the unreceived bytes of a partial miss hold random data that fails the next check.
     - minor
     - Old parity is kept for unwritten bytes. A partial miss writes all four words with zeros.
     - ``test=errors`` (flip kept through merges, partial-miss parity), slice bench ``test=parity``
     - passes
   * - M9
     - Port protocol errors had no outcome: a misaligned address, a write without a credit, extra credits, a stray grant.
     - minor
     - Each is dropped and counted in the error status.
     - ``test=errors``
     - passes
   * - M10
     - A register behind a clock gate whose enable is low in reset is never reset.
     - minor
     - Every gate enable includes the synchronized reset.
     - ``test=reset``, gate-level runs of sign-off from random start states, four-state reset simulation
     - ``test=reset`` passes; the project's four-state unknown-output check passes on the RTL and the slice netlist
   * - M11
     - The push read has priority at the data SRAMs. At an even delay it always lands on another write's data write, and one slice runs at 40%.
     - minor
     - The push read falls 6 cycles after the write's S1, in a read cycle.
     - ``test=slice``
     - passes at 50.0
   * - M12
     - The sizing parameter was set on synthesized cells, but size counts as placed, where hold and repair buffers add 15 to 25%. The top is about 31,000 cells, not 25,000.
     - minor
     - Cells are counted at first synthesis and first placement, and PENDING_ENTRIES is set on the placed total.
     - cell counts in the run table
     - counted: 295,236 placed cells at PENDING_ENTRIES = 8 (run records, Sizing parameter at first placement)
   * - M13
     - The top's 4% ECO budget (about 1,200 cells) is smaller than the hub's bus bits, so a shortfall across the hub at 1.20 GHz could not be repaired.
     - minor
     - Hub paths close at 1.15 GHz with at least 35 ps of slack.
     - placed and routed top timing at the slow corner
     - fails: the routed top misses setup by 0.0018 ns at sign-off on one endpoint, from a recall line register into slice 0, and hub paths do not have 35 ps in hand (run records, Top routing, run 17)
   * - S1
     - Caches A and B own X and Y. A's stream writes Y then X, and B's writes X then Y. Each Y or X miss waits for a claim, the hit behind it is ready but cannot commit, and the home agent recalls X from A and Y from B. If a recall waits for the pending push, both stacks hang.
     - serious
     - A recall of a line whose write is ready but not committed withdraws the ready report. The line keeps that write's bytes, loses ownership and is acknowledged, and the write claims again and pushes only its own enables.
     - ``test=recall`` (withdraw while an older claim of the stream is held, and withdraw racing the commit), slice bench ``test=withdraw``, link model
     - ``test=recall``, ``test=slices``, slice bench ``test=withdraw`` and the two-cache link model pass (IWC protocol models, Results)
   * - S2
     - One slice takes full-line hits every pair, so push reads fill every read cycle. A partial hit can then read its old data in no read cycle before its own push, which reads the unmerged line and pushes stale bytes with ``wu_be`` all ones.
     - serious
     - A partial hit reads its old data in its own S2 slot, in which it writes no data, merges in S3 and writes in S4. No operation starts in S3, so the next S2 follows the merge write. Its own push read comes at S1 + 6 or later.
     - slice bench ``test=hits`` (partial hits back to back), pipeline model
     - ``test=slices`` (a partial hit behind full-rate hits in every slice) and slice bench ``test=hits`` pass
   * - S3
     - Classes A and B may use ways 0 and 1 of a set. W0 (stream a) has a pending push on L, W1 (stream b) parks on it, and W2 (stream b) misses in the set and takes way 1. L is recalled, W1 replays and misses, and its only way is held by W2, which cannot commit before W1.
     - serious
     - A write never passes an older parked write of its set, whatever that write's cause, until the older one's replay has been decided.
     - ``test=oneway`` (the case at 24 offsets, then random traffic in one set), slice bench ``test=narrow``, pipeline model
     - both runs and the pipeline model pass (IWC protocol models, Results)
   * - S4
     - Every sender starts with no credit after reset, but the block has no recall credit output. A home agent built to that rule never sends a recall, and one that expects four acknowledges sees acknowledges for recalls it never sent.
     - serious
     - The home agent starts with its 4 recall credits after every reset, as an exception to the general rule, and the block acknowledges only recalls.
     - bench home agent starts with 4 recall credits and fails on an acknowledge with no recall open, ``test=reset`` (recall at the first counting edge), link model
     - assertion holds in every run, all runs pass
   * - C1
     - Class claim limits can add up past the 8 claim-table entries (the defaults add up to 32). A withdraw that claims again at once finds the table full, and a slice that overflows it loses the claim and stalls.
     - serious (specification and models; the RTL already waited)
     - The acknowledge never waits for the table. The claim made again waits for a free entry with its class below its limit, and then goes ahead of new claims (IWC interface note, Claims, grants and recalls).
     - ``test=recall`` (a withdraw that meets a full table), pipeline model ``pipe_full_table``
     - passes; ``pipe_full_table_at_withdraw`` gives the expected counterexample
   * - C2
     - The status crossing's echo flop had no reset, so a status read in the first cycles after a mesh reset of minimum length read unknown at gate level. An image taken just before a mesh reset was sent again and could fire an armed parity flip twice.
     - minor
     - The ring reset clears the status echo. A parity arm is cleared when the image carrying it leaves, so it is sent once.
     - ``make xcheck-reset`` (four-state, synthesized hub netlist) with its bad case, ``test=errors``
     - passes (commit 433f599); the old netlist reads the status as unknown
   * - C3
     - Sign-off draws a hardened block's current from the middle of each pin shape, so the slices' full-width M6 pins put their current on the slice centre lines, up to 4.3 um of pin from a strap (top drop 5.66% and 6.26%).
     - serious
     - The slice's pins are cut into 5.4 um pieces, each under a top M7 strap of its net, and the hub's M5 straps stand at 5.4 um (IWC plan, Layers and power). The grid stage stops the flow on a piece without a strap.
     - top run 21 trial (1.14%, 1.12%), sign-off's grid, power and drop checks on run 24's final stage
     - passes: 1.042% (VDD) and 1.026% (VSS) against 1.4% on run 24's final stage, 1.174% and 1.144% on the closed top of run 26
   * - C4
     - The top's stock tree spreads its registers over about 340 ps, clocks the gated capture registers up to 139 ps after the write-update registers that they feed, and leaves 6,000 to 16,000 hold buffers to repair.
     - serious
     - Each slice's clock pin is delayed after the tree by two buffers, since the slices launch their push data early, and both trees are built with no skew on purpose (IWC plan, Clock trees).
     - ``make clock-report`` (run records, Top clock tree; Top routing, runs 22 to 24)
     - partly: hold buffers after the tree fell from 7,383 (run 17) to 3,166 (runs 24 to 26); the capture registers still run 87 to 97 ps after the write-update registers on extracted wires, and the top closed only once its long crossings were repaired on global routes (C7)
   * - C5
     - The hub paths must close at 1.15 GHz with 35 ps in hand, because the 1.20 GHz revision may touch only 4% of each level's cells.
     - serious
     - The routed base is timed at 0.8333 ns and the failing endpoints and cells an ECO would touch are counted (``make rev120-margin``).
     - run records, 1.20 GHz revision
     - partly: the top keeps +0.0281 ns at 0.8695 ns by sign-off on run 34, not 35 ps, and its round at 0.8333 ns touches 1 cell and meets setup by +0.0057 ns at its revision sign-off; the slice keeps +0.0308 ns and its rounds touch 753 cells (2.10%), and its revision sign-off reads slack met
   * - C6
     - A scan chain's last register could stand far from its scan_out port (run 19: in the ingress FIFO, eight repeaters from ``scan_out[32]``), and the port's budget then bound.
     - minor
     - Each chain starts and ends at the flops nearest its ports. The floorplan check holds the top's chain ends within 50 um of their ports.
     - ``make check-floorplan`` with its bad case
     - passes on the layouts of run 22 (top ends within 36 um)
   * - C7
     - The clock stage meets setup on placement estimates and sizes the hub's long crossings (capture to write-update, FIFO head to write data, 270 to 520 um) down to just that. On global routes those paths lost about 0.2 ns in small repeaters (565 ps of repeaters where the best wires take about 160 ps), and no repair on extracted wires got it back.
     - serious
     - The route stage repairs setup on the global routes, with 20 ps in hand, before detailed routing; the closing round repairs slew and load by drivers and by repair held to the failing nets, not by the router's repair of the whole top, which buffered 6,583 sized nets again.
     - runs, Top routing, runs 25 and 26
     - passes: the route stage's repair runs with hold lifted, since it took itself back on run 27's tree; the route stage meets setup on the global routes on run 34, and sign-off meets it by +0.0281 ns
   * - C8
     - The slice's timing view, written by the flow's timer, states a minimum period of 0.8747 ns for the clock pin, because the flow reads the slice's worst internal path (``u_data.s2_data`` to the parity SRAM's write data) 5.2 ps short, where the slice's own sign-off reads its internal setup met by 0.031 ns. The top's sign-off compares the view's minimum period with the mesh period.
     - serious
     - The slice's last closing pass gives each SRAM whose write paths miss setup the clock buffer at its pin that leaves the most of its setup in, setup out and hold in (commit 39fc5d4).
     - top sign-off (slack, min_period), runs, Slice clock tree, routing and sign-off, sign-off 18
     - passes: the view states 866.75 ps; no min_period item fails at the top (top run 30)
   * - C9
     - The router's own extraction read the routed top apart from sign-off's: 10% more capacitance on the median net and up to 35% less on long ones. The flow met two ingress paths that sign-off read 12 ps short, and five ``iw_data`` inputs' hold that sign-off read 0.6 ps short (top run 33).
     - serious
     - Every routed stage is extracted as sign-off extracts, by OpenROAD from the stage's DEF with the platform's via resistances, and timed on that SPEF (commit 01c5ab4).
     - runs, Top routing, run 34
     - passes: top run 34 meets setup +0.0281 ns and hold +0.0050 ns at sign-off
   * - E1
     - The 1.20 GHz revision may touch at most 4% of each level's standard cells over all its rounds; a shortfall spread over the hub's bus bits could need more.
     - serious
     - Each round writes the instances that it touched, and ``make rev120-checks`` counts the distinct cells of all rounds against 4% of the base's count; a planted over-budget list fails it (``make rev120-cases``). Sign-off's goal on its own count stands beside it.
     - ``make rev120-checks``, ``make rev120-cases``, the revision sign-offs' goals
     - passes: slice 753 cells (2.10%), top 1 on base run 34; sign-off's count 2.25% for the slice and 0.0015% for the top
   * - E2
     - The revision keeps the base's clock tree, so a clock check whose limit shrinks with the period (port skew, 5% of it) fails if the base stands near its own limit.
     - serious
     - None within the revision; the base must leave room under the revision's limit.
     - slice revision sign-offs 2 and 3 (clocks)
     - passes: the slice's port skew 0.0406 ns against 0.0417 ns (slice revision sign-off 5), with 1 ps in hand
   * - E3
     - Port budgets are shares of the period (``iw_`` inputs 45%, the other mesh ports 40%), so the input paths lose time at 0.8333 ns as the register paths do.
     - minor
     - The constraints derive every budget from the period. The top's round repairs hold only where it fails, since the padding of narrow ends put 809 hold buffers on the ``iw_data`` inputs of base run 34 and left 183 of them 35 ps short of setup in flat timing.
     - top revision sign-off (slack), ``make flat-timing-rev120``
     - passes: the top's revision sign-off meets setup by +0.0057 ns at 0.8333 ns, and flat timing by +0.0056 ns
   * - E4
     - The slice's rounds keep the flow's sign-off aim in their database, and the revision's timing views, written from it, carry the aim's factors on every data arc. The slices' revision view stated a minimum period of 838.69 ps against 0.8333 ns, and the top's revision sign-off failed on it, while the slice's own revision sign-off met 0.8333 ns.
     - serious
     - The revision's views are written with the aim ended (runs, 1.20 GHz revision, The revision on base run 34); the slices' view states 759.6 ps. The base views are still written under it.
     - top revision sign-off (slack, min_period)
     - passes: the top's revision sign-off reads the slices' minimum period with +0.0737 ns to spare
   * - G1
     - The drop is judged as the sign-off command judges it, at the typical corner's power against 0.7 V, while the requirements state their targets at the slow corner and 0.63 V. The top's 1.14% at 0.7 V is about 1.41% at 0.63 V for the same power, and the 1.20 GHz workload adds about 4%.
     - serious
     - The assumption is stated in the IWC integration notes (Layers and power). The drop at the slow corner has not been solved.
     - none
     - open
   * - G2
     - The hub's M5 straps at 5.4 um end on the slices' pin edges, where the slices' M5 signal pins stand, and could block pin access or short.
     - serious
     - None needed if the router reaches every pin: its checker and sign-off's routing, opens and shorts items judge it on the routed top.
     - top run 24, top sign-off (routing, lvs)
     - passes: the router cleared every marker, and sign-off's routing, LVS and DRC checks pass on run 25
   * - G3
     - A supply could lose its M8 strap in the 10 um port strip, or its M5 strap in the margins beside the slice rows.
     - minor
     - Both M8 straps of the strip lie inside it (VDD 3.0 to 4.6 um, VSS 8.4 to 10.0 um), the rows beside the slice rows are removed, and the grid stage checks both nets.
     - check_power_grid in the grid stage, sign-off's grid check
     - passes
   * - G4
     - The bump positions are assumed, not given, and the block's size is no multiple of the bump period, so another phase gives another drop.
     - minor
     - The assumed bumps are written into the IWC integration notes (Layers and power); ``make bumps`` writes new feed points for another array.
     - none for other phases
     - open: one phase solved
   * - G5
     - The current that the top's analysis gives each slice is not stated.
     - minor
     - Sign-off counts each slice with the power of its own simulated workload, SRAMs included (IWC integration notes, Layers and power).
     - top sign-off (ir)
     - stated
   * - G6
     - The SRAMs' M4 supply pins inside the slice meet the same rule of current at the pin's middle.
     - minor
     - The slice's own drop, with its SRAM straps, stays within its share.
     - slice sign-off (ir)
     - passes, 0.453% against 0.6% (slice sign-off 16)
   * - G7
     - The plan gave no strap widths and no rule for the pin ends, and the grid stage's check looks for a strap over each piece, not for a via.
     - minor
     - Widths are in the grid script (M7 0.544 um, M8 1.6 um), the end pieces run to the stripe ends, and sign-off's grid check finds a piece whose net has no path.
     - grid stage check, sign-off's grid check
     - partly: a via on every piece is not checked
   * - F1
     - A burst of misses to one set: the pseudo-LRU touch of a decision is written one cycle after it, and the next operation's S1 walked the stored bits in that cycle. A way freed by an early write of the burst was chosen again ahead of ways never used, so seven new lines of one set, written one a cycle and then rewritten, claimed lines 0 and 2 again (lines 0 to 4 of eight).
     - serious
     - The walk takes the bits that the pending touch writes when it is to the same set (commit e692733).
     - ``test=rewrite``, slice bench ``test=rewrite``
     - both pass; both fail with the old walk (6 of 8 and 11 of 12 bursts)
   * - F2
     - A mesh reset of 16 ``clk`` cycles that starts just after a status toggle reached the ring's first synchronizer flop: the mesh side leaves reset before the ring has echoed that toggle, starts a new transfer and loads ``hold`` 19 ps before a ring edge that takes it, so the ring's status copy can be torn. A reset could also drop ``filled`` on the ring edge of a take.
     - serious
     - The mesh reset lasts at least 3 ``ring_clk`` cycles as well as 16 ``clk`` cycles, so it outlasts the status handshake, and the status crossing takes on the synchronized toggle alone (commit e692733, IWC interface note, Resets). The benches reset the mesh for the stated minimum.
     - ``make crossing-timing`` (timed, both clocks, resets swept in 10 ps steps), ``test=reset``, ``test=crossing``, four-state checks after minimum-length resets
     - passes: every take at least 20 ns after its word changed; 16-cycle resets fail it, as a planted case checks
   * - F3
     - A write parked for its class's claim slot: the replay request is set in S2 from the state before S2's own updates, so the slot freed by a grant in S2 was not seen at the next S1, and a new write of the class took it ahead of the parked write, again and again under a stream of new misses.
     - serious
     - The claim table gives its slot check as after the cycle's grant, and parked writes wait on that (commit 1dcbb7c).
     - slice bench ``test=slotorder``
     - passes; fails on 3 of 24 send times with the old check
   * - F4
     - A younger write parked behind an older write of its set: the older one finishing in S2 still blocked it at the next S1, and a new write of another set took that S1.
     - minor
     - The set order leaves out an entry that S2 is finishing (commit 1dcbb7c).
     - slice bench ``test=setready``, ``test=parked``
     - both pass; the slice run fails on 5 of 32 send times with the old order, and the top run on 5 of its 16 in slice 0 with the old order in that slice's entry 0 alone
