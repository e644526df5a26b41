Slice clock tree, routing and sign-off
======================================

The slice (PENDING_ENTRIES = 8) was taken from placement through the clock tree, routing, the final stage and the closing round, and ``signoff run signoff/iwc_slice.toml`` was run three times on it. Each run's failures were read and their causes fixed before the next.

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
