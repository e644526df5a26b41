Top clock tree
==============

The top's mesh clock enters on the west edge and reaches 15,795 registers of the hub and the clock pins of the eight slices. The router's tree builder balances the registers against the slice pins, each counted with the insertion delay of the slice's timing view. After the tree, each slice's clock pin is delayed by two BUFx4 beside it, so that the slices launch their push data after the capture registers' clock edge rather than before it. The ring clock's 302 registers have a tree of their own.

How the tree is read
--------------------

We read the tree with ``make clock-report``. It times one top database (``CLOCK_STAGE``, or ``CLOCK_DB`` for any path) at the slow and the fast corner, each in a session of its own, on the SPEF beside the database where there is one and on placement estimates otherwise. Arrivals are the late rise arrivals at the clock pins, derates included. The registers are grouped as follows.

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - taken by
   * - port
     - 1,338
     - ungated, and joined to a mesh port through buffers alone
   * - fifo
     - 6,250
     - the gates ``u_ingress.fifo[*].part[*]``
   * - capture
     - 4,952
     - the gates ``u_egress.capture[*].lane[*]``
   * - dispatch
     - 1,244
     - the gates ``u_ingress.dispatch[*]``
   * - other
     - 2,011
     - the rest of the mesh registers
   * - ring
     - 302
     - ``ring_clk``

The skew of a register pair is the capture arrival minus the launch arrival, over every pair joined by a data path (found backwards from each data input and slice input). A slice counts with its pin arrival plus its view's ``max_clock_tree_path`` at the slew on the pin. The report also gives slack by capture group, the cells by kind from their names and masters, and the hold buffers by the first register or slice input behind them.

Before: the stock tree
----------------------

The stand-in is the top of runs 17 and 20 as it stood in the build. Its clock stage is run 17's (commit 90ff40e) and its last closing pass run 20's (commit 65321a5). Figures are in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - clock stage, slow
     - clock stage, fast
     - after the closing passes, slow
     - after the closing passes, fast
   * - mesh registers, min / mean / max
     - 765.7 / 774.5 / 794.0
     - 419.3 / 433.4 / 450.1
     - 726.9 / 792.9 / 817.4
     - 416.1 / 447.1 / 467.0
   * - port registers, min / max
     - 765.7 / 791.6
     - 420.2 / 450.1
     - 726.9 / 810.8
     - 416.1 / 462.2
   * - slices, pin plus view, min / max
     - 768.0 / 780.6
     - 420.2 / 445.6
     - 783.3 / 799.5
     - 433.5 / 457.1
   * - capture to port, skew min / max
     - -13.3 / 7.3
     - -23.5 / 12.0
     - -81.4 / 29.1
     - -45.5 / 25.8
   * - slice to capture, skew min / max
     - -7.9 / 12.9
     - -8.4 / 17.6
     - -17.1 / 30.0
     - -14.5 / 29.4
   * - port to fifo, skew min / max
     - -20.6 / 11.0
     - -29.7 / 11.7
     - -19.5 / 77.0
     - -28.2 / 40.8

.. list-table::
   :header-rows: 1

   * - cells
     - clock stage
     - after the closing passes
   * - placed cells
     - 65,784
     - 91,045
   * - clock tree buffers and gates
     - 1,472
     - 1,497
   * - hold buffers
     - 7,574
     - 18,926
   * - of them before capture registers
     - 5,625
     - 15,274
   * - of them before port registers
     - 1,775
     - 2,681
   * - setup repeaters
     - 14,840
     - 18,981
   * - slew and length repeaters
     - 8,484
     - 18,122

At the clock stage the tree is balanced: the mesh registers lie within 28 ps of each other at the slow corner, and the slices' pins plus view delays within 13 ps, about the registers' mean. The 304 ps of skew that the tree builder prints is the gap between the slices' pins and the registers, which the views' insertion delay fills::

    [INFO CTS-0901]  Latency 452.5 - 756.7 ps, skew 304.2 ps, largest slew at a register 40.2 ps, wire 41574 um

The routed wires and the closing passes spread the registers to 91 ps. The port registers move most (84 ps), and the write-update registers then see the capture registers that feed them up to 81 ps late.

Three quarters of the hold buffers stand before the capture registers, at both stages. A slice launches its push data from registers at the early end of its view's insertion delay: the view gives 204 ps at least and 283 at most at the slow corner (116 and 155 at the fast), and the tree balances the top against the late end. Before repair, the capture registers missed hold on 3,488 of 4,952 endpoints, by up to 31.5 ps at the fast corner::

    233.4 ^ u_slice5/clk (iwc_slice)
    399.3 v u_slice5/push_data[316] (iwc_slice)
    439.1 ^ u_egress.capture[5].captured[316]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    -31.5   slack (VIOLATED)

The port registers' 1,775 come from the inputs' hold budget: the input ports' minimum delay counts from the early arrival of the reference register and the capture from the late one, so 612 port registers missed by up to 74 ps before repair.

Fix: the slices clocked later
-----------------------------

The capture registers could be clocked earlier, or the slices later. We first fed the 64 capture gates from higher up the tree, each through a buffer of its own. That moved them only 16 ps earlier, because the new feeds loaded the upper tree nets and delayed the registers below them (the dispatch copies by 21 ps), and 5,770 hold buffers remained. Delaying each slice's clock pin by two BUFx4 moves the slices about 77 ps later at the slow corner and 40 ps at the fast one, and touches no register. The slice inputs keep 31.7 ps of hold slack at the fast corner (72.3 before), and the capture registers' setup slack stays above 460 ps.

Both trials started from run 17's placed top and ran with 4 threads and the chain order of commit dfe493b, through the clock and route stages, the final stage and the three closing passes. The new tree is commit e9c7b0c.

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree
     - slices delayed
   * - placed cells after the clock stage
     - 65,049
     - 59,715
   * - hold buffers
     - 7,615
     - 2,563
   * - of them before capture registers
     - 5,633
     - 597
   * - of them before port registers
     - 1,785
     - 1,796
   * - clock stage setup WNS
     - met
     - met
   * - slices, pin plus view, slow (ps)
     - 768.0 to 780.7
     - 847.8 to 864.8
   * - slice to capture, skew at the fast corner (ps)
     - -8.3 to 17.5
     - -49.3 to -21.8
   * - route stage setup WNS / TNS
     - -0.272 / -122.3 ns
     - -0.222 / -92.4 ns
   * - route stage hold WNS, fast
     - -0.068 ns
     - -0.062 ns
   * - router markers
     - 0
     - 0
   * - closing round, cells and setup WNS
     - 80,207, -0.108 ns
     - 72,480, -0.127 ns
   * - after the closing passes, placed cells
     - 89,147
     - 79,125
   * - after the closing passes, hold buffers
     - 18,189
     - 8,183
   * - of them before capture registers
     - 15,164
     - 5,484
   * - after the closing passes, setup and hold
     - met by the flow
     - met by the flow
   * - after the closing passes, SLVT share
     - 25.0%
     - 27.5%
   * - after the closing passes, port registers about the mean, slow (ps)
     - -18.2 to +19.5
     - -27.8 to +16.7

The hold buffers fall by two thirds at the clock stage and by 55% after the closing passes, and the top ends 10,022 cells smaller. The route stage's worst paths stay the push chain from the east slices' capture registers to the write-update registers (``u_egress.capture[7].captured[80]`` to ``u_egress.wu_data[80]``, -0.219 ns), which runs about 420 um across the hub. The placed top met setup, so the route stage is still 0.22 ns from it.

After routing, the slices' extra delay holds: at the fast corner the slices' sums stand 25 to 52 ps after the registers' mean. The capture registers still take 5,484 hold buffers, against 597 at the clock stage, because the routed tree spreads the mesh registers over 53 ps at the slow corner (50 with the stock tree). The early port registers come 9.6 ps nearer the sign-off limit of 43.5 ps from the mean than with the stock tree.

Scan chain ends
---------------

The last register of a chain must stand near its scan output, and the first near its scan input. In run 19 the last register of chain 32 stood in the ingress FIFO, eight repeaters from ``scan_out[32]``, and that output missed its budget by 0.105 ns. Each clock's chains now take the flops nearest their ports as their ends, two for each chain, and run out to a wedge of the remaining flops and back (commit dfe493b). The reorder after the tree keeps the same ends.

The floorplan check holds every end of a chain of the level's own flops to its port, counted along x and y to the middle of the flop. We derived the bounds from where the ports stand.

* Slice: 10 um. Its ports stand at the middle of its pin edge, among the push registers, where about 0.5 flops stand on a square micron. The 8 ends then lie within about 5 um, and the bound leaves twice that.
* Top: 50 um. Its ports stand on the west edge at the hub's middle (y 172.3 to 173.7 um), where no register stands. The nearest registers are the west ends of the write-update and FIFO bands, 17 to 30 um south, and on run 17's placement the 14 mesh flops nearest the ports lie within 33.5 um. Repair after the tree moved one of those ends 7 um further (41.8 um at the clock stage of commit e9c7b0c), which the bound covers with about 8 um to spare.

.. list-table::
   :header-rows: 1

   * - database
     - top, farthest end
     - slice, farthest end
   * - run 17's placement (commit 90ff40e)
     - 582.6 um (``scan_out[33]``)
     - 131.8 um
   * - run 17's clock stage
     - 590.6 um (``scan_in[33]``)
     - 145.1 um
   * - placement with commit dfe493b
     - 34.5 um
     - 4.5 um
   * - clock stage with commit dfe493b
     - 32.8 um
     - 4.5 um
   * - run 17's placement, clock stage of commit e9c7b0c
     - 41.8 um (``scan_out[33]``)
     - not run
   * - the same after the closing passes
     - 41.8 um (``scan_out[33]``)
     - not run

The check fails run 17's layout and the bad input in tests/cases/scan_ends (a chain end 441.8 um from ``scan_out[32]``). The scan flush passes on both levels' clock-stage netlists of commit dfe493b, with 40 chains at the top and 4 in the slice, and on the top's netlist after the closing passes of commit e9c7b0c.

On run 17's placement and tree the new order puts 142 hold buffers before scan inputs, against 127 with the row order. A fresh placement with the new stitching (commit dfe493b, stock tree) put 404 there, but its tree also came out with 2,808 clock cells against 1,472, so the order and the tree cannot be told apart in that run. A wedge crosses more branches of the tree than a row does, so some of the increase is the order's.

Not checked
-----------

* Sign-off has not been run on either trial. Its configuration reads the build's layout, and both trials lie outside the build.
* Shift-mode hold at the slices' scan inputs falls from 56.1 ps to 13.1 ps of slack at the fast corner (top view, placement estimates), since the slices are clocked later and those inputs come from ports. Flat timing in shift mode has not been run.
* The delay buffers drive the slice clock pins at 47 to 49 ps of slew at the slow corner, against about 20 ps before. The clock slew limit at the typical corner has not been read.
* The port registers' hold buffers (about 1,800 at the clock stage, 2,145 after the closing passes) are as before. Their clock skew was read only by this report, not by sign-off's own check.
* The slice was not built again with the new chain order beyond its clock stage, and the top's trials used the build's slice views.
