IWC interface
=============

The inbound write cache (IWC) takes posted writes from the root complex, claims each line from the home agent and pushes it into the LLC with a write-update. This note specifies what is seen at the ports of the top level ``iwc`` and of the hardened slice ``iwc_slice``, and the ring registers. It is the reference for the testbench and the transaction model.

All mesh ports are sampled and driven on the rising edge of ``clk``. Every top-level mesh input is captured by a port register and every mesh output is driven by a register. "Cycle n" below means the cycle that follows rising edge n. A pulse is high for one cycle and means one event.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - mesh clock, 1.15 GHz (base) or 1.20 GHz (ECO revision)
   * - ``rst_n``
     - in
     - 1
     - mesh reset, active low, asserted asynchronously
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asserted asynchronously
   * - ``iw_valid``
     - in
     - 1
     - inbound write present
   * - ``iw_data``
     - in
     - 512
     - line data, byte b in bits 8b+7 to 8b
   * - ``iw_be``
     - in
     - 64
     - byte enables, bit b for byte b
   * - ``iw_addr``
     - in
     - 46
     - byte address, must be line aligned
   * - ``iw_stream``
     - in
     - 4
     - stream ID
   * - ``iw_credit``
     - out
     - 1
     - returns one posted credit
   * - ``wu_valid``
     - out
     - 1
     - write-update present
   * - ``wu_data``
     - out
     - 512
     - line data
   * - ``wu_be``
     - out
     - 64
     - bytes that the LLC must write
   * - ``wu_line``
     - out
     - 40
     - line address (``iw_addr[45:6]``)
   * - ``wu_class``
     - out
     - 2
     - traffic class of the write
   * - ``wu_poison``
     - out
     - 1
     - the line failed its parity check
   * - ``wu_credit``
     - in
     - 1
     - returns one write-update credit
   * - ``cl_req_valid``
     - out
     - 1
     - ownership claim request
   * - ``cl_req_line``
     - out
     - 40
     - line address of the claim
   * - ``cl_req_id``
     - out
     - 6
     - claim ID, {slice, claim table entry}
   * - ``cl_req_credit``
     - in
     - 1
     - returns one claim request credit
   * - ``cl_gnt_valid``
     - in
     - 1
     - ownership grant
   * - ``cl_gnt_id``
     - in
     - 6
     - ID of the granted claim
   * - ``cl_rcl_valid``
     - in
     - 1
     - recall of a line
   * - ``cl_rcl_line``
     - in
     - 40
     - line address of the recall
   * - ``cl_rcl_id``
     - in
     - 2
     - recall ID
   * - ``cl_rcl_ack``
     - out
     - 1
     - recall acknowledge
   * - ``cl_rcl_ack_id``
     - out
     - 2
     - ID of the acknowledged recall
   * - ``ring_in_valid``
     - in
     - 1
     - ring packet present (``ring_clk``)
   * - ``ring_in_data``
     - in
     - 32
     - ring packet
   * - ``ring_node_id``
     - in
     - 3
     - this node's ring address, static
   * - ``ring_out_valid``
     - out
     - 1
     - ring packet forwarded (``ring_clk``)
   * - ``ring_out_data``
     - out
     - 32
     - forwarded packet
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - scan test mode, low in functional mode
   * - ``scan_in``
     - in
     - 40
     - scan chain inputs
   * - ``scan_out``
     - out
     - 40
     - scan chain outputs

Pin order
---------

Every mesh port is on the south edge, in the mesh stop's pin order. The data is byte-interleaved, each enable beside its byte, and the control group sits at the middle. Within every bus the lowest bit is furthest west.

.. list-table::
   :header-rows: 1

   * - south edge, west to east
     - pins
   * - bytes 0 to 31
     - for each byte b: ``iw_data[8b+7:8b]``, ``iw_be[b]``, ``wu_data[8b+7:8b]``, ``wu_be[b]``
   * - control group
     - ``iw_valid``, ``iw_stream``, ``iw_addr``, ``iw_credit``, ``wu_valid``, ``wu_class``, ``wu_poison``, ``wu_line``, ``wu_credit``, ``cl_req_valid``, ``cl_req_id``, ``cl_req_line``, ``cl_req_credit``, ``cl_gnt_valid``, ``cl_gnt_id``, ``cl_rcl_valid``, ``cl_rcl_id``, ``cl_rcl_line``, ``cl_rcl_ack``, ``cl_rcl_ack_id``
   * - bytes 32 to 63
     - as bytes 0 to 31

That is 1,152 pins in the byte lanes and 198 in the control group. The west edge carries 155 pins in three groups.

.. list-table::
   :header-rows: 1

   * - west edge, south to north
     - pins
   * - beside the south row
     - ``scan_in[31:16]``, ``scan_out[31:16]`` (the south row's slice chains), each input beside its output
   * - beside the hub
     - ``scan_in[39:32]``, ``scan_out[39:32]``, ``test_mode``, ``scan_en``, ``rst_n``, ``clk``, ``ring_clk``, ``ring_rst_n``, ``ring_node_id``, ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
   * - beside the north row
     - ``scan_in[15:0]``, ``scan_out[15:0]`` (the north row's slice chains)

Scan chains use the scan ports as follows: slice s (``u_slice0`` to ``u_slice7``) drives chains ``scan_in[4s+3:4s]`` to ``scan_out[4s+3:4s]``, the mesh logic of the top uses bits 32 to 38, and the ring node uses bit 39.

Line address and slice hash
---------------------------

The line address is LA = ``iw_addr[45:6]``. The slice is LA[2:0] XOR F, where F is the XOR of the eleven 3-bit groups LA[10:8], LA[13:11], and so on up to LA[40:38] (bit 40 reads as zero). The set within the slice is LA[7:3]. Sequential lines therefore rotate through all eight slices.

Links and credits
-----------------

Every mesh link uses credits. After a reset of the block each sender holds no credit, and the receiver returns its initial credits as pulses, one a cycle, once it is ready. A sender sends one transfer per credit.

.. list-table::
   :header-rows: 1

   * - link
     - sender
     - credit port
     - pool
   * - inbound write (``iw_``)
     - root complex
     - ``iw_credit``
     - 10
   * - write-update (``wu_``)
     - IWC
     - ``wu_credit``
     - 16
   * - claim request (``cl_req_``)
     - IWC
     - ``cl_req_credit``
     - 8
   * - recall (``cl_rcl_``)
     - home agent
     - ``cl_rcl_ack``
     - 4

The recall link is the exception to the general rule. The home agent starts with its 4 recall credits after every reset, and the block never sends an acknowledge except in answer to a recall. The recall ID names the credit, so the home agent never has two recalls with one ID outstanding. The home agent never has two recalls of one line outstanding.

Grants are never back-pressured. A slice has at most 8 open claims, so the claim ID space (8 slices by 8 entries) cannot overflow.

Inbound writes
--------------

A write is accepted in every cycle in which ``iw_valid`` is high and the root complex holds a credit. The write carries a whole or partial line. Bytes whose enable is low are not written.

* A write with every byte enable high is a full-line write.
* A write with some enables high is a partial write.
* A write with no enable high is an ordering marker. It has no effect on any line and sends no write-update, but it is committed in its stream's order and returns its credit then.

Each write becomes globally visible when it commits. The block commits writes of one stream in arrival order. Writes of different streams may commit in any order, except that two writes to one line always commit in arrival order. At commit the credit is returned on ``iw_credit``. A write with byte enables is then sent on the write-update link in cycle t + 7, where t is the cycle in which ``iw_credit`` is high for it, and nothing else can enter that path in between. So write-updates leave in commit order. At most one write commits in a cycle.

A write to a line that the block owns returns its credit at most 9 cycles after it was accepted, when nothing else is contending for its slice, the commit queue or the LLC credits. The path is 6 cycles long: port register (edge 0), dispatch register (1), slice input (2), tag read and match (3), decision and ready report (4), commit (5), credit register (6). A write to a line that the block does not own holds its credit for the claim round trip, at least 14 cycles with a home agent that grants at once.

Write rate
----------

The block accepts one write a cycle. Full-line writes to owned lines keep that rate whenever no two consecutive writes go to the same slice and no line is written again within 16 writes, in any order of slices otherwise. Sequential lines rotate through all eight slices and so keep full rate. Random traffic, in which each write goes to any slice with equal chance, loses about 5%. The rates below hold with the root complex's credit loop of 8 or 9 cycles.

.. list-table::
   :header-rows: 1

   * - traffic, full-line writes to owned lines
     - rate, % of one write a cycle
     - bench figure
   * - sequential lines
     - 100.0
     - ``write_rate_pct``
   * - random order, no two consecutive writes to one slice and no line written again within 16 writes
     - 100.0
     - ``spread_rate_pct``
   * - random order of 1,024 lines, each slice equally likely, 2,048 writes
     - 94.0 to 96.5, the mean of four such sequences
     - ``random_rate_pct``
   * - one slice alone
     - 50.0
     - ``slice_rate_pct``

Random traffic loses its rate in two places. A slice decides one write every two cycles, so a write that follows a write to the same slice waits a cycle in the slice and returns its credit a cycle late. Dispatch holds two slot credits for each slice, so a third write to one slice among four consecutive writes waits at the head of the ingress FIFO for a slot, and every later write waits behind it because dispatch is in order. The posted pool covers the credit loop of 8 to 9 cycles with only 1 or 2 to spare, so these delays reach ``iw_credit`` as soon as a few of them add up. Neither depends on PENDING_ENTRIES, because writes to owned lines never park.

Write-updates
-------------

The write-update for a committed write carries the line as the block holds it.

* From a whole line (one that a full-line write has written since the line was claimed), ``wu_be`` is all ones and ``wu_data`` is the whole merged line.
* From a partial line, ``wu_be`` is the byte enables of the committed write alone and ``wu_data`` holds those bytes. Other bytes of ``wu_data`` are don't care.

``wu_class`` is the class of the committed write. ``wu_poison`` is high when the byte parity check of the line failed as it was read for this push. A read-modify-write keeps the stored parity of the bytes that it does not write, so a parity error stays with the line until a write that enables that byte replaces it. The LLC image is therefore the overlay of all writes to a line in arrival order, with poison marking lines that read back with a parity error.

Claims, grants and recalls
--------------------------

A write to a line that the block does not hold allocates a way and sends a claim request with ``cl_req_id`` = {slice, entry}. The grant makes the line owned. Ownership is kept after the push, so later writes to the line need no claim.

The home agent takes a line back with a recall. The block answers every recall with exactly one acknowledge carrying the recall's ID.

* A recall of a line that the block does not own (absent, or claimed but not yet granted) is acknowledged at once, 7 cycles after the recall is taken plus the operations that its slice takes first (the one in progress, and the grants, reclaims and other recalls waiting in it). The open claim stays open and its grant is still expected.
* A recall of an owned line whose pending write-update has committed is acknowledged after that write-update has left on ``wu_``. The mesh stop keeps that write-update ahead of the acknowledge.
* A recall of an owned line whose write is ready but not yet committed withdraws that write's ready report. The line keeps only the withdrawn write's bytes: it becomes partial with that write's byte enables, or stays whole if the write was a full line. The line loses ownership, the recall is acknowledged, and the line claims again. The write commits after the new grant, in its stream's order.
* A recall of an owned line with nothing pending invalidates the line and is acknowledged.
* Writes parked on a recalled line miss on replay and claim again.

Each slice has a claim table of 8 entries, one for each open claim, shared by the four classes. ``claim_limit[c]`` caps the open claims of class c in one slice but reserves no entry, so the limits may add up to more than 8 (the defaults add up to 32). A claim starts only when its class is below its limit and the table has a free entry. Otherwise the write parks until grants free what it lacks. An entry is freed when its grant is taken.

A withdraw never waits for the claim table. The acknowledge leaves when the withdraw has settled, 11 cycles after the recall is taken plus the operations that its slice takes first, even with all 8 entries open. The line keeps its way and the withdrawn write's bytes, and claims again as soon as the table has a free entry and the write's class is below its limit. That claim goes ahead of every parked and new write of the slice, and its class counts it like any other. This cannot deadlock, because every open claim is sent, the home agent grants it without waiting for anything from this block, and no acknowledge waits for a table entry.

The home agent must keep a grant and a recall of one line in the order it sends them. A grant and a recall of one line in one cycle are taken grant first. It serves a claim of a line only when no recall of that line is outstanding, because a withdraw sends the acknowledge and the new claim together and the mesh does not order them. A grant that arrives for a line that was recalled while its claim was open makes the line owned again.

Ordering cases
--------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - two writes to one line, any streams
     - committed and pushed in arrival order; the second parks until the first's push has been read in the slice
   * - a write against an open claim on its line
     - parks until the grant, then parks on the first write's pending push, then hits and commits after the first
   * - a write against a pending push of its line
     - parks until that push has been read in the slice; then hits and commits after it
   * - a write against an older parked write to its line
     - parks behind it; replays in arrival order
   * - a write to a set in which an older write is parked for any cause
     - parks behind it until the older write's replay has been decided
   * - a recall against a pending push, an open claim, or parked writes
     - as in the recall rules above
   * - a grant against a recall of the same line
     - the home agent's order decides, as in the recall rules above
   * - a way-mask change with lines in flight
     - the new mask applies to victims chosen after it lands; lines outside the new mask stay valid and can hit; claims in flight complete
   * - a claim-limit change with claims open
     - open claims stay; a class at or over its new limit starts no claim until it is below it
   * - a withdraw with the claim table full or its class at its limit
     - acknowledged when the withdraw has settled; the claim made again waits for a free entry with its class below its limit, then goes ahead of new claims
   * - a way mask of zero
     - read as all ways; sets the error status bit ``mask_zero``
   * - a claim limit of zero
     - read as one; sets the error status bit ``limit_zero``
   * - two writes to different lines of one stream
     - committed in arrival order
   * - writes of different streams to different lines
     - commit order is free

Protocol errors
---------------

Protocol errors at the ports are dropped and counted in the ring's error status.

.. list-table::
   :header-rows: 1

   * - error
     - what the block does
   * - ``iw_addr[5:0]`` not zero
     - the write is taken as an ordering marker of its stream (no line is written) and returns its credit at commit; counted in ``misaligned``
   * - ``iw_valid`` with no credit held by the sender
     - the write is dropped and returns no credit; counted in ``no_credit``
   * - a ``wu_credit`` or ``cl_req_credit`` beyond the pool
     - dropped; counted in ``extra_credit``
   * - a grant whose ID has no open claim
     - dropped; counted in ``stray_grant``

A write with no credit is counted only in ``no_credit``, whatever its address.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its own domain.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n``
     - 16 ``clk`` cycles and 3 ``ring_clk`` cycles, whichever is longer
     - every mesh register, the tag SRAMs (cleared in 32 cycles after release), every credit count, the error status and counts
     - the ring registers
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the ring registers (to their defaults), the ring side of both crossings
     - the mesh side and its copy of the registers until the defaults arrive

From the first rising ``clk`` edge after ``rst_n`` is asserted, and for as long as it stays low, the block drives ``iw_credit``, ``wu_valid``, ``cl_req_valid`` and ``cl_rcl_ack`` low and accepts no transfer. Before that first edge the outputs hold their last value.

* The block counts ``wu_credit``, ``cl_req_credit``, ``cl_gnt_valid`` and ``cl_rcl_valid`` from rising edge 8 after ``rst_n`` is sampled high (the edge that first samples it high is edge 0). Pulses before that are ignored, so the link partners must not send them earlier.
* After ``rst_n`` the slices clear their tags and the mesh side requests one whole register image from the ring node. The first ``iw_credit`` follows once both are done, at most 48 ``clk`` cycles plus 8 ``ring_clk`` cycles after ``rst_n`` rises, when ``ring_rst_n`` is high. If the ring is in reset, the bound counts from the later of the two releases. The 10 initial credits then follow, one a cycle.
* A mesh reset alone keeps the ring registers. The image that the mesh side reloads holds them, so no write is taken with default settings.
* From the first rising ``ring_clk`` edge after ``ring_rst_n`` is asserted, and while it stays low, the node forwards nothing and drives ``ring_out_valid`` low. A packet on ``ring_in`` is taken from rising ``ring_clk`` edge 3 after ``ring_rst_n`` is sampled high (the edge that first samples it high is edge 0). A ring reset alone sends the default register image to the mesh side in one transfer, at most 12 ``ring_clk`` plus 8 ``clk`` cycles after ``ring_rst_n`` rises.
* Each reset clears only its own side of a crossing, and the crossing recovers from either side alone.
* After scan shift both resets must be applied, because the ring registers then hold shifted data.
* At power-up both resets are asserted together, or ``ring_rst_n`` first, with both clocks running. The ring reset sets the status crossing's echo, so the mesh side leaves a minimum-length reset with a known echo and the first status reads return known values.

A mesh reset of this block alone is signalled to its link partners, which must then do the following.

* The home agent treats the block as holding no line, drops its outstanding recalls and restores its 4 recall credits. It returns its initial claim credits only once every grant for a claim sent before the reset has been delivered. A grant that arrives after the reset with no open claim is counted as ``stray_grant``.
* The LLC returns its initial credits only when its buffers for this link are empty.
* The root complex restarts from no credit and waits for the initial credits.

Register ring
-------------

The ring node runs on ``ring_clk``. A packet is one 32-bit word. Every packet is forwarded on ``ring_out`` one ``ring_clk`` cycle after it arrives. A packet addressed to this node is acted on as it passes.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - response, set by the node that answered a read
   * - 30:28
     - node ID
   * - 27
     - write (1) or read (0)
   * - 26:24
     - reserved, forwarded unchanged
   * - 23:16
     - register address
   * - 15:0
     - data

A write to this node (bit 31 low, node ID equal to ``ring_node_id``) updates the register and is forwarded unchanged. A read to this node is forwarded with bit 31 set and the register value in bits 15:0. A packet with bit 31 set, or for another node, is forwarded unchanged. A write to a read-only or unused address changes nothing. A read of an unused address returns zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00 to 0x03
     - ``way_mask[c]``
     - rw
     - 0x00ff
     - bits 7:0, the ways that class c may allocate
   * - 0x04 to 0x07
     - ``claim_limit[c]``
     - rw
     - 0x0008
     - bits 3:0, the most claims of class c open in one slice; 9 to 15 read as 8 in the mesh
   * - 0x08
     - ``class_map_lo``
     - rw
     - 0x0000
     - bits 2s+1:2s, class of stream s for s = 0 to 7
   * - 0x09
     - ``class_map_hi``
     - rw
     - 0x0000
     - bits 2s+1:2s, class of stream s+8 for s = 0 to 7
   * - 0x0a
     - ``parity_inject``
     - rw
     - 0x0000
     - bit s arms a parity flip on the next data write of slice s; the node clears the bit as the image that holds it leaves for the mesh
   * - 0x10
     - ``error_status``
     - ro
     - 0x0000
     - sticky bits, below
   * - 0x11
     - ``misaligned``
     - ro
     - 0x0000
     - count, saturates at 0xffff
   * - 0x12
     - ``no_credit``
     - ro
     - 0x0000
     - count, saturates
   * - 0x13
     - ``extra_credit``
     - ro
     - 0x0000
     - count, saturates
   * - 0x14
     - ``stray_grant``
     - ro
     - 0x0000
     - count, saturates

Bits outside the field named here are not stored and read as zero.

``error_status`` bits: 0 ``misaligned``, 1 ``no_credit``, 2 ``extra_credit``, 3 ``stray_grant``, 4 ``mask_zero``, 5 ``limit_zero``, 15:8 parity error of slice 0 to 7. The status and counts are cleared by ``rst_n`` and live on the mesh side. The ring node holds a copy that the mesh side refreshes in one transfer whenever it changes, so a read returns a value at most 16 ``clk`` plus 8 ``ring_clk`` cycles old. After a ring reset, a read taken before rising ``ring_clk`` edge 6 after ``ring_rst_n`` is sampled high may return a value that the status held before ``ring_rst_n`` rose.

A write to a configuration register reaches the mesh copies in one transfer of the whole image, at most 8 ``ring_clk`` plus 8 ``clk`` cycles after the packet arrived at the node. A ring reset drops a write whose image has not yet left the node. Writes that the slices decide before it lands use the old value. The parity flip is made on byte 0's parity bit of the next data write of the slice after the arm lands. Each arm is sent once and flips at most one write. A mesh reset drops an arm that has landed but not yet flipped a write, and an image that reaches the mesh while ``rst_n`` is low is dropped with its arms, so an arm that meets a mesh reset may flip no write at all.

Slice ports
-----------

The slice ``iwc_slice`` is hardened once and placed eight times. Its ports are registered on both sides, so each port below is driven by a register in the top or the slice and captured by a register on the other side. Delays are counted in edges from the capture.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - mesh clock; reset, synchronous, active low, from the top's synchronizer
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains
   * - ``wr_valid``
     - in
     - 1
     - write dispatched to this slice; the top holds a slot credit for it
   * - ``wr_data``, ``wr_be``
     - in
     - 512, 64
     - line data and byte enables
   * - ``wr_line``
     - in
     - 40
     - line address
   * - ``wr_class``
     - in
     - 2
     - traffic class from the stream map
   * - ``wr_tag``
     - in
     - 4
     - commit queue entry of the write
   * - ``wr_slot``
     - out
     - 1
     - returns one input queue slot (2 after reset, held by the top)
   * - ``rdy_valid``, ``rdy_tag``
     - out
     - 1, 4
     - the write with this tag is owned and merged
   * - ``wd_valid``, ``wd_tag``
     - out
     - 1, 4
     - withdraws the ready report of this tag (recall of an uncommitted write)
   * - ``push_go``, ``push_tag``
     - in
     - 1, 4
     - the write with this tag committed; push it
   * - ``push_valid``
     - out
     - 1
     - push data present, 4 edges after ``push_go`` is captured
   * - ``push_data``, ``push_be``, ``push_line``, ``push_class``, ``push_poison``
     - out
     - 512, 64, 40, 2, 1
     - the write-update of the pushed write
   * - ``clm_valid``, ``clm_line``, ``clm_entry``
     - out
     - 1, 40, 3
     - claim request of claim table entry ``clm_entry``
   * - ``clm_credit``
     - in
     - 1
     - returns one claim request buffer slot (2 after reset, held by the slice)
   * - ``gnt_valid``, ``gnt_entry``
     - in
     - 1, 3
     - grant of claim table entry ``gnt_entry``
   * - ``rcl_valid``, ``rcl_line``, ``rcl_id``
     - in
     - 1, 40, 2
     - recall routed to this slice by the hash
   * - ``ack_valid``, ``ack_id``
     - out
     - 1, 2
     - recall acknowledge
   * - ``cfg_way_mask``
     - in
     - 32
     - way mask of class c in bits 8c+7:8c, never zero
   * - ``cfg_claim_limit``
     - in
     - 16
     - claim limit of class c in bits 4c+3:4c, 1 to 8
   * - ``cfg_inject``
     - in
     - 1
     - pulse, flips byte 0's parity on the next data write
   * - ``parity_error``
     - out
     - 1
     - sticky, a parity check failed
   * - ``init_done``
     - out
     - 1
     - the tag clear after reset has finished

A withdraw races with the commit queue. The commit queue takes ``wd_valid`` in the cycle after it leaves the slice and clears the entry's ready bit unless the entry commits in that cycle or has committed. A ``push_go`` with the withdrawn tag that the slice captures up to 3 edges after ``wd_valid`` left it means that the write committed, and the slice pushes it and then acknowledges the recall.

The slice's inputs rely on the spacing that the top gives them, listed below as the top produces it. A spacing of n cycles means that the later signal is high at the slice's pins n cycles after the earlier one at the soonest. The grant row holds for any home agent, because the top passes on only the grants of claims that it has sent. The recall row assumes a home agent that sends a recall in the same cycle as the acknowledge that frees its ID, which is the soonest that the link allows.

.. list-table::
   :header-rows: 1

   * - input
     - follows
     - spacing, cycles
   * - ``push_go``
     - the last ``push_go`` to the same slice
     - 2, so never in two cycles in a row
   * - ``push_go`` with a tag
     - ``rdy_valid`` with that tag
     - 2
   * - ``gnt_valid`` of an entry
     - ``clm_valid`` of that entry
     - 4
   * - ``clm_credit``
     - the ``clm_valid`` whose buffer slot it returns
     - 2
   * - ``wr_valid``
     - the ``wr_slot`` that returned its slot
     - 2
   * - ``rcl_valid`` with a recall ID
     - ``ack_valid`` with that ID
     - 4
   * - ``wr_valid`` with a commit tag
     - ``push_go`` with that tag
     - 2
