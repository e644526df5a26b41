IWC plan
========

The inbound write cache (IWC) sits in one x16 root-port stack of the server I/O die. It takes posted writes from the root complex, claims ownership of each line from the home agent and pushes the line into the LLC's I/O ways with a write-update, so that the consuming core finds the data in cache rather than in DRAM. The block holds 2,048 lines in eight address-hashed slices. A line that the block already owns is written again without a new claim.

The kit is ASAP7. The mesh clock runs at 1.15 GHz in the base revision and at 1.20 GHz in the ECO revision, and the block takes one 64-byte write a cycle (73.6 GB/s and 76.8 GB/s). The slice ``iwc_slice`` is hardened once and placed eight times as ``u_slice0`` to ``u_slice7``. The top ``iwc`` holds the hub logic between the two rows of slices. The block is about 290,000 placed cells and 104 SRAMs.

What is seen at the ports and registers, the ordering outcomes and the effect of each reset are specified in the IWC interface note. This note covers how the block is built, and derives its sizes and margins.

Function
--------

A write goes through the block as follows.

* The root complex sends a write against one of its 10 posted credits. The ingress registers it, hashes its line to a slice, gives it a commit queue entry in arrival order, and dispatches it to the slice.
* The slice looks the line up. A write to an owned line with nothing in flight writes its data and reports itself ready at the same decision.
* A write to a line that the block does not hold chooses a victim way, writes its data there and sends a claim request. The grant makes the line owned and the write ready. Ownership is kept after the push, so later writes to the line need no claim.
* The commit queue commits ready writes in stream order. At commit it returns the posted credit, takes an LLC credit and sends ``push_go`` to the slice. The slice reads the line and sends it to the egress, which drives the write-update 7 cycles after the credit. Nothing can enter that path in between, so write-updates leave in commit order.

A partial write that hits merges by read-modify-write, because the data SRAMs have no byte write enable. A partial write that misses writes all four data words, with zeros in the bytes it did not receive, and marks the line partial. An ordering marker lives only in the commit queue and needs no slice slot and no LLC credit.

A write parks in a pending-write entry when it cannot be decided at once, and replays when its cause clears. A line that has a pending push is busy. A second write to it parks until that push has been read, so each committed write gets exactly one write-update carrying the line as it stood at its commit.

Top units
---------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - contents
   * - ``iwc_ingress``
     - mesh
     - port registers, posted credit count, slice hash, 10-entry ingress FIFO, dispatch register with a valid for each slice, two slot credits for each slice
   * - ``iwc_commit``
     - mesh
     - 10-entry commit queue in arrival order (stream, slice, ready, marker), commit select, ``iw_credit`` and ``push_go`` registers, initial credits
   * - ``iwc_egress``
     - mesh
     - push capture, 8:1 push mux along the hub, write-update register, LLC credit count, claim buffers and round-robin claim arbiter, home agent credits, open-claim table and grant routing, recall routing and acknowledge arbiter
   * - ``iwc_regs``
     - mesh
     - mesh copy of the ring registers, zero-value handling, error status and counts
   * - ``iwc_ring``
     - ring
     - ring node, registers, and the two crossings (``iwc_crossing``) that carry the register image to the mesh and the status back
   * - wrappers
     - both
     - ``iwc_sync``, ``iwc_reset_sync``, ``iwc_clock_gate`` (ICG cell) and one wrapper for each SRAM size

The dispatch register broadcasts the head write to every slice with a valid for the target slice. It holds two slot credits for each slice's input queue, so the registered back-pressure costs no bubble and two writes in a row to one slice do not stall the FIFO. The FIFO is bypassed when it is empty and the target slice has a slot. The head pointer and the empty flag are kept in ten copies: one for the control, one for each eighth of the data and one for the fields above the byte enables, so that each copy selects about 72 bits of an entry. A misaligned write enters the commit queue as a marker. A write that arrives with no credit held is dropped at the port register.

Each cycle the commit queue commits at most one write. It takes the oldest ready entry whose stream has no older uncommitted entry, provided that an LLC credit is free and that its slice did not get ``push_go`` in the previous cycle. Markers need neither condition. Age and same-stream order are kept as two 10 by 10 bit matrices written at allocation, so the select is one priority pick over flops. This loop, from the ready bits across eight slices to ``push_go``, is the second one-cycle loop of the design.

The push mux is an AND-OR chain. The north and south slice of each column are merged first, and each byte lane then runs along the hub from both ends towards its pin position, so every bit crosses a cut of the hub at most once. The claim arbiter takes one claim a cycle from two-entry buffers, one for each slice, against the home agent's 8 credits. Grants are routed by ``cl_gnt_id[5:3]`` and checked against the open-claim table. Recalls are routed by the slice hash. Recall IDs are unique while open, so acknowledges are held as one pending bit for each ID and sent one a cycle.

The register image goes to the mesh copy in one transfer of 88 bits (four way masks, four claim limits, the stream-to-class map and the parity arm bits), and the status comes back in one transfer of 80 bits. The zero values of masks and limits are replaced in the mesh copy, so the slices never see them.

Slice
-----

The slice holds 256 lines in 8 ways by 32 sets. The line address LA, the slice hash and the set index LA[7:3] are defined in the IWC interface note (Line address and slice hash). Everything the slice holds is listed below.

.. list-table::
   :header-rows: 1

   * - store
     - size
     - holds
   * - tag SRAMs
     - 8 x 32 x 46
     - settled line state, one SRAM for each way: LA[39:0], valid, dirty, owned, partial, class[1:0]
   * - data SRAMs
     - 4 x 256 x 128
     - line bytes 0-15, 16-31, 32-47 and 48-63 at index {set, way}
   * - parity SRAM
     - 256 x 64
     - one even parity bit for each byte, at the same index
   * - input queue
     - 2 entries
     - dispatched writes (data, enables, line, class, commit tag)
   * - pseudo-LRU
     - 32 x 7 bits
     - one tree for each set
   * - claim table
     - 8 entries
     - open claims: class, commit tag, sent, granted
   * - clean queue
     - 10 entries
     - one for each commit tag, from the decision of a write that hits or allocates until its push read: line, way, class, enables, whole, granted, committed
   * - pending-write entries
     - PENDING_ENTRIES (2 to 8)
     - the whole parked write (623 bits), its cause and any reserved way
   * - recall entries
     - 4
     - one for each recall ID: line, state

The tag SRAM holds the settled state. It is written at allocation (valid, dirty, not owned), at the grant (owned, clean), at an invalidation, and by a hit that changes the line's class or makes a partial line whole. What is in flight lives in flops. The clean queue holds every decided write until its push has been read, and a lookup that matches it parks whatever the tag says. The claim table holds each open claim until its grant has been written to the tag. A run of hits therefore costs one tag read a write and no tag write. The clean queue cannot fill, because it has one entry for each of the 10 commit tags.

Pipeline
~~~~~~~~

The slice starts one operation every two cycles. The two cycles of an operation are a pair: tag lookups and data reads use the first, and tag and data writes use the second. An SRAM access is counted in the cycle whose closing edge samples it. The operations are, in order of priority, a grant, a reclaim of a withdrawn write, a recall lookup, the oldest ready replay, and the write at the head of the input queue.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
     - SRAM slot use
   * - S1
     - first of the pair
     - choice of the operation, line match against the clean queue, set match against the pending entries, victim choice, claim slot check, write data into the S2 data register
     - tag read of all eight ways (lookups only)
   * - S2
     - second of the pair
     - tag compare, hit and owned state, allocate, merge or park decision, ready report, clean queue, claim table, pending entry and pseudo-LRU updates
     - any tag write, and either the data and parity write of a full-line hit or a miss, or the old data and parity read of a partial hit
   * - S3
     - first of the next pair
     - partial hit only: merge of the old bytes into the S2 data register, parity check of the old line
     - none
   * - S4
     - second of the next pair
     - partial hit only
     - merge write of data and parity

The S2 decision is one cycle of logic after the tag SRAM's output, and takes the S1 match from registers beside it. The tables and the pending entries are updated at the end of S2, so the next operation, whose S1 follows, matches against the outcome. The pseudo-LRU tree of the set is written one cycle later, off the decision's path, and a walk in that cycle takes the bits that the pending write carries when it is to the same set, so each walk sees every allocation and hit decided before it. Because the data SRAMs sample their write at the end of S2, the way select and the write enable lie on the same critical path as the decision registers.

The push read is not an operation. It is sampled in the cycle after ``push_go`` is captured, unless that cycle holds an S2 data access or a merge write. It then goes one cycle later, and S1 starts nothing in the cycle in which it waited, so the later cycle is free. ``push_valid`` follows 4 edges after the capture in either case. With the commit path of the budget below, a write's push read falls 6 cycles after its S1, in the first cycle of a pair, so in traffic of full-line writes it never waits. The commit queue never sends ``push_go`` to one slice in two cycles in a row, so push reads are at least two cycles apart and a read never waits twice.

A partial hit reads the old data and parity in its own S2 slot, in which it writes no data. S3 merges the write's bytes over the old ones and keeps the stored parity of the bytes it does not write, and S4 writes the merged line. S1 starts nothing in S3, so the next operation's S2 comes after the merge write. The merge lands at S1 + 3, at least three cycles before the write's own push read can come, although the write was reported ready in S2. A slice that takes only partial hits runs at one write in 3.5 cycles on average (3 and 4 in turn), because every other push read waits a cycle for a merge write.

S1 starts nothing in these cases and no others.

* The cycle after another S1.
* S3 of a partial hit.
* A cycle in which a push read had to wait.
* A new write with no pending-write entry free, so that it can always park. Replays, recalls, grants and reclaims need none.
* The tag clear after reset.

A grant marks its clean queue entry granted and takes the next pair. Its S2 writes the tag owned, reports the write ready, and frees the claim table entry and with it the claim slot. This takes a few cycles and never waits for a commit.

Parking and victims
~~~~~~~~~~~~~~~~~~~

S2 parks a write in a pending-write entry for one of these causes.

* Its line has a write in flight, that is a clean queue entry with an open claim or a pending push.
* An older write to the same set is parked, whatever that write's cause. A parked write replays only when no older write of its set is parked, so a write never passes an older parked write of its set.
* It misses, and every way that its class may use in the set is busy. It parks for a way.
* It misses, and its class is at its claim limit. It keeps the victim chosen in S1 as its reserved way, and parks for a claim slot.

A way is busy while it has a clean queue entry. A reserved way needs no mark, because no other write of its set is decided before the reserving write replays. A busy line is never chosen as a victim, so every victim is clean and drops silently together with its ownership. The pseudo-LRU tree of the set walks only the ways in the class's mask that are not busy, and is updated by every allocation and hit.

A parked write is ready to replay when its cause has cleared. That is when the clean queue entries it waits for have left, when a push in its set has left or a way mask has changed (for a way), when its class has a claim slot, and in every case when no older write of its set is parked. Replays are taken oldest first, ahead of new writes, and a replay that meets a new cause parks again with its entry and age kept.

These rules keep a younger write from holding what an older write needs. Ways are taken in age order within a set, and a younger write cannot take the last way of a class while an older write of that set waits, even one that was parked on its line and misses only after a recall (finding S3 of the IWC design review). With the posted pool at 10, such a hold would otherwise stop the whole link.

Recalls
~~~~~~~

Each recall waits in the recall entry of its ID for a lookup, and S2 classifies it. The outcomes at the ports are given in the IWC interface note (Claims, grants and recalls). In the slice they are reached as follows.

* The line is absent, or only claimed. The slice acknowledges at once and the open claim stays.
* The line is owned with nothing in flight. S2 writes the tag invalid and the slice acknowledges.
* The line's push has committed. S2 writes the tag invalid, because the push needs only its clean queue entry and the data. The recall entry waits until the push has been read, then acknowledges.
* The line's write is ready but not committed. S2 writes the tag invalid and raises ``wd_valid``, and the recall entry watches ``push_go`` for that tag over the race window given in the IWC interface note (Slice ports). If it comes, the write committed and the recall waits for the push as above. Otherwise the write is withdrawn and the slice acknowledges.

A withdrawn write keeps its clean queue entry, and with it its way and data, and the entry stays whole only if the write was a full line. When its class has a claim slot it takes a reclaim operation, which enters the claim table and claims the line again. The grant writes the tag owned, partial unless the entry is whole, so the next push carries the withdrawn write's enables alone, and the write then commits in its stream's order.

The withdraw is needed because the home agent may recall a line whose write waits behind an older write of its stream that is itself waiting for a claim. With two caches that each own a line the other is writing, a recall that waited for the push would deadlock both. Parked writes on an invalidated line miss on replay and claim again.

Memories
--------

Every SRAM is a single-port macro of the kit behind a wrapper.

.. list-table::
   :header-rows: 1

   * - macro
     - outline (um)
     - each slice
     - block
     - power for IR (mW each)
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 4
     - 32
     - 3.0
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 1
     - 8
     - 1.8
   * - ``fakeram_32x46``
     - 6.08 x 11.2
     - 8
     - 64
     - 0.5

The data and parity SRAMs are never cleared. Every line is written whole before it is first read, because a partial miss writes zeros with good parity in the bytes it did not receive. A read-modify-write keeps the stored parity of the bytes that it does not write, so an error stays with its byte until a write replaces it. A mismatch on any data read sets the slice's sticky ``parity_error``, and one on a push read also sets ``push_poison``. An arm from the ring flips byte 0's parity bit on the next data write of that slice.

The tag SRAMs are cleared after every mesh reset, one set a cycle in all eight at once, in 32 cycles. The pseudo-LRU trees are cleared along with them.

Clocks and resets
-----------------

``clk`` drives all mesh logic at the top and in the slices. ``ring_clk`` drives only the ring node and the ring side of its two crossings. Nothing else crosses between the clocks.

Each crossing is a toggle handshake on two-flop synchronizers, and its word is held stable while a toggle is in flight. The receiving side asks for a word after its own reset, and the sending side answers with its current word, so a reset of either side alone recovers. This is how the mesh side reloads the whole register image after ``rst_n``, and how a ring reset alone sends the defaults to the mesh. The status crossing takes its word on the synchronized toggle alone. The image crossing also waits for filled, a flag that the sender sets when it sends and clears in its reset, so that an armed parity flip is never taken twice.

Each reset is asserted asynchronously and released through ``iwc_reset_sync`` in its own domain. The synchronizer flops are the only ones with an asynchronous reset and stay off the scan chains. All other registers use synchronous reset, because the kit's scan flops have none. Every clock gate's enable includes the synchronized reset, so registers behind a gate are reset too. With ``test_mode`` high the synchronizer passes the reset pin straight through, so that scan controls it.

Clock trees
~~~~~~~~~~~

The slice's tree is built by the router with a skew bound of 10 ps. Each input queue entry has a clock gate for each eighth of its data, as the top's FIFO has. With one gate an entry, the gate stood five tree levels above its 622 registers, and the enable from ``wr_valid`` missed its clock gating check at sign-off by 7 ps. The SRAM clock pins come off the clock before the tree is built, since the tree builder would give them a tree of their own that runs well ahead of the flops. After the tree each SRAM gets a BUFx12f beside its clock pin, fed from two tree levels above the leaf of the nearest flop, so that the SRAM is clocked with the flops around it or slightly ahead of them. An SRAM input needs 50 ps of hold, and a leaf net that carried the SRAM's 25 fF pin across the slice had clocked it 184 ps late.

The top's tree balances its own registers against the slices' clock pins with the insertion delay of the slice's timing view, so that a path across the slice boundary sees the two ends clocked together. A slice, however, launches its push data from registers at the early end of its view's insertion delay, so on a balanced tree the capture registers missed hold by up to 31.5 ps and took most of the top's hold buffers. After the tree each slice's clock pin is therefore delayed by two BUFx4 beside it (about 77 ps at the slow corner and 40 ps at the fast), which leaves the slice inputs about 30 ps of hold slack (run records, Top clock tree).

Both trees are built with no skew on purpose (``-max_skew 0``). With a 10 ps bound the tree builder kept back 92 ps at the top (53 ps in the slice) for skew on purpose that it then could not use, and padded every branch to that reserve: on run 22's placement the top's registers arrived at about 988 ps, against 747 ps without the reserve, and hold repair after the tree took 6,204 buffers against 2,290. The slice's tree came out 27 ps shallower at its view (max_clock_tree_path 296 ps against 323 ps). Each ingress FIFO entry, each copy of the dispatch register and each capture register of the push mux has a clock gate for each eighth of its data, which keeps every gated branch within its byte lanes and no deeper than the free branches. The FIFO entry gates are enabled by every accepted transfer that finds room, so that the OR of the 64 byte enables stays off their enable paths. The top's port registers lie within 5% of the period of their mean arrival at sign-off (run records, Top routing, run 11).

The minimum lengths, the first counting cycles and the first-credit bound are given in the IWC interface note (Resets). A synchronous reset clears every register at the first edge after the synchronizer output falls. Each reset's minimum length outlasts the handshake's round trip of the crossing that it clears, so no toggle sent before the reset is still unechoed when the sender starts again. The mesh reset's 3 ``ring_clk`` cycles cover the status crossing, whose echo can change up to 20 ns after the reset is asserted, and the ring reset's 4 ``ring_clk`` cycles cover the image crossing, whose echo the mesh side returns within 3 ``clk`` cycles. After ``rst_n`` rises the first credit waits for two paths that run in parallel.

* Tag path: 2 ``clk`` for the synchronizer, 1 for the slice's reset register, 32 for the tag clear and 2 from ``init_done`` to the ``iw_credit`` register, 37 ``clk`` in all.
* Image path: 2 ``clk`` for the synchronizer, about 3 ``ring_clk`` for the request to reach the ring side and its word to leave, and 5 ``clk`` to synchronize, load the copy and register the credit, 7 ``clk`` plus 3 ``ring_clk`` in all.

Either path leaves at least 11 ``clk`` and 5 ``ring_clk`` of the stated bound to spare.

Test
----

Scan covers every flop but the synchronizers. In ``shift`` mode both clocks run at 100 MHz with ``scan_en`` high, and every clock gate's test enable is ``scan_en``. The chains never cross between slices or between clocks, so each reaches a port directly.

.. list-table::
   :header-rows: 1

   * - ports
     - chains
   * - ``scan_in[4s+3:4s]``, ``scan_out[4s+3:4s]``
     - the four chains of slice s, for s = 0 to 7
   * - ``scan_in[38:32]``, ``scan_out[38:32]``
     - seven mesh chains of the top
   * - ``scan_in[39]``, ``scan_out[39]``
     - the ring chain

The chains are stitched by location after the first global placement and re-ordered after the clock tree, so that flops on one leaf of the tree follow each other on a chain. Each chain starts and ends at the flops nearest its ports and runs out from them and back, so that no port wire needs a repeater and a chain's first and last registers never bind the port budgets. The floorplan check holds the chain ends within 50 um of their ports at the top and 10 um in the slice. Most scan paths then start and end on one leaf net, and hold repair has few of them to pad. After a scan shift both resets must be applied, because the ring registers then hold shifted data. A shift simulation through every chain and a four-state simulation in which no control output is unknown after reset run as the project's own checks.

Floorplan
---------

The die holds two rows of four slices with a hub between them. The south row is flipped about the x axis, so every slice's pin edge faces the hub and byte order runs west to east in every instance. Plain channels between slices in a row are 10 um. A strip along the south edge holds the port buffers, and the port registers sit in the hub. All wide interfaces sit on the south edge in the mesh stop's pin order, and the ring, clock, reset and scan pins on the west edge. The order is given in the IWC integration notes.

In the slice the pins lie on the south edge as drawn, with the byte lanes in byte order and the control pins at the middle. The data and parity SRAMs stand along the north edge, each data SRAM above the pins of its 16 bytes, mirrored in pairs so that two SRAMs share one pin channel. The tag SRAMs sit beside the S1 and S2 control logic at the middle. The input queue, the pending entries and the merge path lie in byte lanes between the pins and the data SRAMs.

Sizes
~~~~~

All outline figures below follow from the inputs in the first table. The cell area is an estimate until the first placement. When the measured slice outline or cell area comes in, only that row changes and the rest is recomputed from the formulas.

.. list-table::
   :header-rows: 1

   * - input
     - value
     - source
   * - slice standard cells, taps included (A_cells)
     - 4,500 um2 (estimate, 33,000 cells)
     - first placement
   * - slice SRAMs (A_macro)
     - 6,865 um2
     - 4 x 1,404.5 + 702.2 + 8 x 68.1
   * - starting utilization (U)
     - 63%
     - requirement
   * - hub height
     - 70 um
     - middle cut, below
   * - south port strip, north margin
     - 10 um, 5 um
     -
   * - channels, west and east margins
     - 3 x 10 um, 2 x 5 um
     -

The slice core is A = (A_cells + A_macro) / U = 18,040 um2, and the slice has no core margin. The die is 4w + 40 um wide and 2h + 85 um high, and must be twice as wide as it is high, so w = h + 32.5 um and w x h = A.

.. list-table::
   :header-rows: 1

   * - derived
     - value (estimate)
   * - slice height h = (-32.5 + sqrt(32.5^2 + 4A)) / 2
     - 119.0 um
   * - slice width w = h + 32.5
     - 151.5 um
   * - die width 4w + 40
     - 646.2 um
   * - die height 2h + 85
     - 323.1 um
   * - slice area shares at 63%
     - SRAMs 38%, cells 25%

The hub height is set by the horizontal tracks at its middle cut. With the broadcast and the push mux as chains, each bus bit crosses that cut at most once in each direction. The cut carries about 1,700 nets: 640 of the inbound broadcast, 620 of the push mux, and about 440 of claims, recalls, ready and withdraw reports, ``push_go``, configuration and control. ASAP7 gives 25.9 tracks per um on M2 (7 in each 0.27 um row), 20.8 on M4 and 15.6 on M6, or 62.4 per um together. Two thirds of them are usable over the hub's cells, which gives 41.6 per um and 2,900 tracks at 70 um. The cut then runs at 59% of its usable tracks. Because the top's data path registers lie in byte lanes along the hub, data bits never converge at the middle. The height is settled by a top trial floorplan and global route with slice abstracts before the slice outline is frozen, and the run that settles it is kept in the run records.

The slice's pin edge carries 1,417 pins: 1,152 in the 64 byte lanes (``wr_data``, ``wr_be``, ``push_data`` and ``push_be``) and 265 others. At 151.5 um that is 9.4 pins per um, against 20.8 M5 and 27.8 M3 tracks per um, so pins on M5 use about 45% of its tracks. A narrower slice would need pins on two layers.

The 1,350 south-edge nets reach the hub on M7 across the south row, which the slices leave free. The south row offers 4 x 151.5 um / 0.064 um = 9,470 M7 tracks, so these nets take 14% of them, beside the vias that bring M8 and M9 power down to the slices' M6 pins.

The hub (70 um by 636 um) is sized by its tracks, not its cells. The top's 31,000 cells fill roughly a tenth of it.

The registers of the wide paths are placed in bands along the hub before global placement, each at the x of the pins that it serves, and are fixed until the logic between them is placed. Without the bands the FIFO and the dispatch copies crowded the middle of the hub, 3,005 nets crossed the middle cut, and the east dispatch copy sat beside the FIFO, 300 to 600 um from its slices.

.. list-table::
   :header-rows: 1

   * - band, south to north
     - registers
     - x of each register
   * - hub bottom + 1.1 um, 8 rows
     - capture registers of the south slices (4 x 619)
     - its slice's push pin
   * - hub bottom + 4.3 um, up to 30 rows
     - ingress FIFO, 10 x 625 bits
     - a block in its byte's lane above the inbound pins; line, class, tag and slice above the control pins
   * - hub bottom + 14 um, 8 rows
     - write-update registers (``wu_data``, ``wu_be``)
     - its output pin
   * - hub middle, 8 rows
     - west and east dispatch copies (2 x 622)
     - half a slice pitch east of its pin on slice 0 or slice 2, at most about 90 um from its four pins
   * - hub top - 3.2 um, 8 rows
     - capture registers of the north slices (4 x 619)
     - its slice's push pin

Layers and power
~~~~~~~~~~~~~~~~

The slice routes on M1 to M6 and has its supply pins on M6. The top routes signals up to M7. M8 and M9 carry the power grid, fed at a flip-chip bump pitch on the M9 straps. The requirements give no pitch, so we take 50 um, with VDD and VSS bumps alternating along each row and column (13 by 6 bumps on the top), and each bump's pad, taken as 16 um square, lands on the M9 straps of its net under it. A different pitch or pad only needs the feed points written again (``make bumps``). M9, which carries no signal, has straps 1.6 um wide at a 5.4 um pitch for each supply.

The grid over the slices is drawn from the slices' pins. Sign-off's solver draws a hardened block's current from the middle of each of its pin shapes, so a pin that runs the whole slice width puts the slice's current on its centre line, and up to 4.3 um of 0.576 um pin then lay between that point and the nearest strap (23 mV of run 17's 39.6 mV at slice 5). Each M6 supply stripe of the slice is therefore cut into pin pieces 5.4 um long, and the top lays an M7 strap of the pin's net over the middle of each piece, VSS from 4.496 um and VDD from 5.328 um off the slice's west edge, with M8 straps at 5.4 um above them. The current then enters the top's grid where the slice's own grid draws it. The M7 straps cover a quarter of M7 over the slices, where the top routes only the buses that cross a slice row, and a check in the grid stage stops the flow if any piece lacks a strap. Outside the slices M7 has no strap and is left to the buses in the channels and the hub.

In the hub and the port strip the cells draw their current from the M1 and M2 rails, and the rail length between taps sets the drop. M5 straps 0.12 um wide therefore stand 5.4 um apart for each supply, and meet M8 straps at 10.8 um through stacked vias of at most four by four cuts. The VDD and VSS straps stand half a pitch apart, because the rail vias under a strap close a few M4 tracks and no gcell column should lose those of both. The drop of run 17's layout with this grid laid again solves to 1.14% (VDD) and 1.12% (VSS), with the slices at 2.4 and 2.7 mV and the worst cells at the dispatch copies in the middle of the hub (runs, Top routing, run 21), and sign-off read 1.042% and 1.026% on the routed layout of run 24, and 1.174% and 1.144% on the closed top of run 26, against the top's 1.4%. Run 17's grid, with hub M5 at 10.8 um, M7 at 10.8 um and M8 at 21.6 um, read 5.66% and 6.26%.

In the slice, M5 straps stand at a 2.7 um pitch and the M6 straps are 0.576 um wide at a 10.8 um pitch. Each SRAM has M5 straps of its own over its M4 supply pins, tied up to M6, because the core's straps stop at the SRAMs' halo. The static IR limit of 2% on each rail is shared between the levels, because their drops add.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - at 0.7 V
     - measured from
   * - slice
     - 0.6%
     - 4.2 mV
     - its M6 supply pins
   * - top
     - 1.4%
     - 9.8 mV
     - the M9 feed points to the slice pins and the top's cells

For IR each slice's SRAMs draw 4 x 3.0 + 1.8 + 8 x 0.5 = 17.8 mW (28 mA at 0.63 V), or 142 mW for the block. The standard cells' share comes from the workload's activity and is measured at the first power analysis.

Budgets
-------

Credit latency
~~~~~~~~~~~~~~

The 6-edge path of a write to an owned line (IWC interface, Inbound writes) falls on the units as follows.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - unit
   * - 0
     - port register
     - ``iwc_ingress``
   * - 1
     - dispatch register (FIFO bypassed)
     - ``iwc_ingress``
   * - 2
     - input queue
     - ``iwc_slice``
   * - 3
     - tag read and match (S1)
     - ``iwc_slice``
   * - 4
     - decision and ready report (S2)
     - ``iwc_slice``
   * - 5
     - ready bit in the commit queue
     - ``iwc_commit``
   * - 6
     - ``iw_credit`` and ``push_go``
     - ``iwc_commit``

``iw_credit`` is high in cycle 6, 3 cycles inside the 9-cycle limit. A partial write to an owned line reports ready at its decision too, so it has the same count. A lookup held one cycle by the stall rules costs one of the 3 spare cycles, and any register added later, for example on the ready report, comes out of the same margin. The bench run ``test=workload`` prints the worst case as ``FIGURE owned_credit_cycles``.

Credit loop and pool
~~~~~~~~~~~~~~~~~~~~

The root complex captures ``iw_credit`` at edge 7 and can relaunch so that the next write is accepted at edge 8 or 9. Its credit loop is therefore 8 to 9 cycles, and at one write a cycle it needs that many credits. The pool of 10 covers full rate with 1 or 2 to spare.

A write to a line that is not owned holds its credit for the claim round trip, at least 14 cycles with a home agent that grants at once. Traffic to such lines runs at most at 10 / (14 + L) of full rate, where L is the home agent's grant latency in cycles: 71% at L = 0 and 42% at L = 10. This is the posted pool's design point. The sustained workload therefore rewrites a footprint of at most 2,048 lines that a warm-up pass has claimed, and its window runs from the first to the last accepted write after the warm-up. Each slice then gets one write in eight cycles and ``FIGURE write_rate_pct`` must read 100.0. One slice alone on owned lines takes one write a pair, and ``FIGURE slice_rate_pct`` must read 50.0.

Port budgets
~~~~~~~~~~~~

The port budgets keep their share of the period in both revisions.

.. list-table::
   :header-rows: 1

   * - ports
     - outside
     - inside at 1.15 GHz
     - inside at 1.20 GHz
   * - ``iw_*`` inputs
     - 45%
     - 478 ps
     - 458 ps
   * - other mesh inputs and outputs
     - 40%
     - 522 ps
     - 500 ps
   * - ``ring_*``
     - 4 ns
     - 6 ns
     - 6 ns
   * - slice ports, in the slice's own constraints
     - 60% (top)
     - 348 ps
     - 333 ps

Uncertainty (3% of the period) comes out of the inside share.

Cells and sizing
~~~~~~~~~~~~~~~~

Sizes are counted as placed, because hold and repair buffers add 15 to 25% to the synthesized count. Cells are counted at the first synthesis and again at the first placement, and PENDING_ENTRIES is then set to bring the placed total nearest 290,000. One pending entry holds a whole write (about 630 flops with its match and replay logic) and costs about 3,000 placed cells in each slice, so one step moves the total by about 24,000.

.. list-table::
   :header-rows: 1

   * - PENDING_ENTRIES
     - slice (placed, estimate)
     - top (placed, estimate)
     - total (estimate)
   * - 2
     - 21,000
     - 31,000
     - 199,000
   * - 5
     - 30,000
     - 31,000
     - 271,000
   * - 6 (planned)
     - 33,000
     - 31,000
     - 295,000
   * - 8
     - 39,000
     - 31,000
     - 343,000

The slice is 15,000 placed cells without its pending entries. The top is about 25,000 cells of logic and 6,000 of repeaters and port buffers. At 2 entries a third of the total comes off. Spread traffic keeps full rate at any value, and same-line bursts back-pressure sooner. Each level stays far below the 110,000 synthesized cells that sign-off handles in one level.

ECO margin
~~~~~~~~~~

The RTL is frozen at commit aae59f4. A later RTL change needs a reason from a report, a review finding or a failing test, and its commit names that reason.

The 1.20 GHz revision may touch 4% of each level's standard cells, counted on the base sign-off: 1,435 in the slice (35,890 cells) and 2,865 at the top (71,626 cells, top run 26; about 3,600 on the larger tops of runs 17 to 20). The hub's bus bits (640 inbound and 620 push) outnumber the top's budget, so a shortfall spread across the hub could not be repaired. The hub's paths therefore close at 1.15 GHz with a margin that carries them to 1.20 GHz unchanged. A register-to-register path has T x 0.97 for its logic, 843.4 ps at 1.15 GHz and 808.3 ps at 1.20 GHz, so every hub path needs at least 35 ps of slack in the base revision. The base revision also holds SLVT well under its 35% limit, which leaves the ECO Vt headroom.

The top repairs setup on its global routes before detailed routing, with 20 ps in hand, because its long hub crossings are sized on placement estimates in the clock stage and lose about 0.2 ns on their routes (run records, Top routing, run 25). The base revision's own last misses are then repaired by a closing round on the routed database of each level (the flow's ``eco`` stage with ``flow/closing/round.tcl``, and at the top ``flow/closing/top_round.tcl`` with two patches): setup, hold and slew are repaired on the extracted parasitics with a 5 ps margin, each pass's parasitics extracted as sign-off extracts them (OpenROAD on the stage's DEF), slew and load at the top by the drivers and by repair held to the nets that break a limit, and only the nets whose pins or cells changed are routed again. Sign-off and the hand-off views take that stage's database. The closed top reads +0.0281 ns of setup slack at sign-off, short of the 35 ps that this section asks, and the 1.20 GHz revision's round touches 1 cell to make it up (run records, 1.20 GHz revision).

Verification
------------

A SystemVerilog transaction model predicts the LLC image, each stream's write-update order, the credits and the error counts, and the self-checking testbench scores the block's ports against it. The link protocol and the slice pipeline are model-checked before the RTL of the slice control and the commit queue. The models, their sizes and what they leave out are described in the IWC protocol models note, and every counterexample is a bench case. A directed bench of one slice, with a model of the top's dispatch, commit queue and home agent around it, drives hits, misses, same-line bursts, recalls, withdraws, parity and narrow masks at the slice ports.

.. list-table::
   :header-rows: 1

   * - bench run
     - checks
   * - ``test=workload``
     - warm-up pass, owned credit latency, sustained full rate (``write_rate_pct``, and the activity for power)
   * - ``test=slice``
     - one slice on owned lines (``slice_rate_pct``)
   * - ``test=random``
     - cold-start rate, spread traffic, same-line bursts, partial writes and markers
   * - ``test=starve``
     - LLC, claim and posted credit starvation, markers with the LLC pool empty
   * - ``test=recall``
     - recalls against pending pushes, open claims and parked writes, withdraws and their race with the commit
   * - ``test=oneway``
     - one-way classes with claim limit 1, the parked write on a recalled line
   * - ``test=config``
     - register access, masks, limits and maps changed in traffic, zero values
   * - ``test=errors``
     - parity injection and repair, partial-miss parity, port protocol errors
   * - ``test=reset``
     - each reset alone and both together in traffic, first accesses, a grant delayed across a mesh reset
   * - ``test=crossing``
     - resets in each cycle of an image or status transfer
   * - ``crossing-timing``
     - the ring node alone at both functional clocks, with minimum-length mesh and ring resets swept in 10 ps steps over 40 ns from a word load. Every take must come at least one receiver period after the last change of its word and of the take itself.
