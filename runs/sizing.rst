Sizing parameter at first placement
===================================

The plan sets PENDING_ENTRIES on the placed total, because repair buffers add to the synthesized count. We synthesized and placed the slice at the planned value of six, then at eight, on the same flow settings (slow corner, 1.15 GHz, scan flops swapped in, four chains stitched).

.. list-table::
   :header-rows: 1

   * - run
     - PENDING_ENTRIES
     - synthesized cells
     - registers
     - placed cells
     - utilization
     - setup WNS at placement
     - SLVT share
   * - slice, commit 318b6a5
     - 6
     - 21,908
     - 8,496
     - 25,756
     - 62.7%
     - 0.000 ns
     - 14.7%
   * - slice, commit 318b6a5 with the parameter at 8
     - 8
     - 25,187
     - 10,180
     - 29,546
     - 62.6%
     - 0.000 ns
     - 7.1%

Placed cells exclude taps (2,782 and 2,871) and the SRAMs. The top placed at 29,858 cells in its trial floorplan.

Each pending entry costs about 1,900 placed cells, far less than the 3,000 of the plan's estimate, because the entries are clock-gated flop banks with no enable muxes. At six entries the block comes to about 8 x 25,800 + 29,900 = 236,000 placed cells, and at eight to about 266,000. The range ends at eight, which is therefore the value nearest 290,000, and the RTL default was set to it (commit d0fa0e8). The shortfall of about 24,000 cells (8%) against the requirement's estimate stays, since no logic is added to reach a size.
