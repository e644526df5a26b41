Top routing
===========

The top was taken through the clock tree and into routing on the views of the slice's closing round, with the hub at 70.2 um. Four runs decided the present flow; none reached the final stage.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed cells
     - placed WNS / TNS
     - after the tree
     - reached
   * - 1
     - FIFO in byte lanes only
     - 58,930
     - -0.152 / -104.4 ns
     - not built (chain tail search too short)
     - placement
   * - 2
     - dispatch copies placed by their slices' pins
     - 61,627
     - -0.224 / -81.3 ns
     - -0.471 / -1,143 ns, latency 413 to 774 ps
     - route, stopped: the incremental route after repair did not converge
   * - 3
     - all hub registers in bands, reset synchronizer as an OR, a tenth of the tracks in reserve
     - 62,942
     - -0.144 / -71.1 ns
     - -0.502 / -988 ns
     - route, stopped the same way (overflow 176,307)
   * - 4
     - eight clock gates a FIFO entry, no repair on global routes
     - 63,230
     - -0.135 / -80.3 ns
     - -0.423 / -993 ns, 10,348 hold buffers
     - detailed routing, stopped after 22 iterations and 75 minutes with 692 markers

Placement
---------

With the FIFO alone in byte lanes, the dispatch copies followed the FIFO: the east copy of bit 31 sat at x = 57 um and drove slice 3 through 666 ps of BUFx3 repeaters (-0.152 ns at ``u_slice3/wr_data[31]``). Placing each copy half a slice pitch from its pin on slice 0 or slice 2 removed every broadcast miss. The write-update path then led: a capture register of slice 3 feeds the push chain to ``wu_data[90]`` 420 um west, and the first runs had the write-update registers wherever the placer left them. All hub registers of the wide paths now stand in bands at the x of their pins (IWC plan, Floorplan). Placed TNS fell from -104 to -80 ns; the worst endpoints are the write-update registers (87 of the failing endpoints in run 3) and the dispatch copies, fed from the FIFO's bypass of the port registers.

The reset synchronizer's test-mode mux had been built with a consensus term, so the timer traced ``rst_n`` through the whole mesh reset tree in functional mode (-0.322 ns at ``u_commit.peer[0][5]``). It is now an OR, which gives the same output because the synchronizer clears as soon as the reset falls.

Clock tree
----------

The tree balances the top's registers against the slices' clock pins with the insertion delay of the slice's timing view (251 to 342 ps). The top's registers then arrive between 463 and 803 ps at the slow corner, the gated branches last::

    [INFO CTS-0901]  Latency 463.5 - 803.1 ps, skew 339.6 ps, largest slew at a register 37.5 ps
    [WARNING CTS-0927] clk reaches a clock gate or divider 338.4 ps before its last register.

The skew makes both the setup misses (a capture register clocked 93 ps after the write-update register it feeds) and the 10,348 hold buffers of run 4. Splitting each FIFO entry's gate into eight did not change the spread. The tree is the top's main open problem: the next step is a tree built from the slices' pins outwards, with the gated branches of the FIFO and the capture registers balanced against the ungated port registers, before any further repair.

Routing
-------

Global routing with a quarter of each layer in reserve found 183,963 gcell edges over the adjusted capacity, all with free tracks; with a tenth, 2,934. Repair on the global routes then added some 4,000 hold buffers to the hub, and the incremental route after it did not converge within 20 minutes (runs 2 and 3), so run 4 routed the design as the tree left it and leaves repair to the closing round.

Run 4's detailed routing fell from 3,708 markers after the first pass to about 700 after the fifth and then stayed there. After 22 iterations (75 minutes, 4.4 GB) it still held 692, and it was stopped; no final stage, GDS or sign-off of the top exists from this session. The markers left were mostly shorts on M7, which did not move from 516 in any pass::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     M7
    Cut Spacing          0      1      0      9      0     10      0      1      0      0
    Metal Spacing       60      0      5      0     30      0      2      0      7      1
    Short               35      0      9      0     16      0      0      0     34    516

The router writes its marker report only at its end, so where the M7 shorts lie was not read. M7 carries the top's power straps down to the slices and all the top's signal wires over the slices, and the slices' pins are reached from it, so the straps over the slice edges are the first suspect. The router also needs an iteration limit, so that a run that does not close ends with its markers listed.

Figures of run 4 (slow corner; the fast corner where stated):

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - SLVT
     - setup WNS / TNS
     - hold WNS
   * - placement
     - 63,230
     - 75.8%
     - 32.4%
     - -0.135 / -80.3 ns
     - not read
   * - clock tree
     - 75,188
     - 76.6%
     - 42.1%
     - -0.423 / -993 ns
     - -0.029 ns (slow), -0.007 ns (fast)

The SLVT share after the tree (42.1%) is over the 35% limit: repair sized the hold and setup fixes in SLVT. The floorplan check and the SLVT check still read the placed design.

CI therefore takes the top only through its clock tree, and the pending list carries the placed and post-tree figures.
