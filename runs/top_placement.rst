Top placement
=============

The top was placed three times on the slice views of the placed slice (PENDING_ENTRIES at 8). Each run read the setup paths at the slow corner and moved the cause into the RTL or the floorplan before the next.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - placed cells
     - utilization
     - setup WNS
     - setup TNS
   * - d0fa0e8
     - first placement (failed the legality check: 9,520 taps under the channel blockages)
     - 57,065
     - 75.5%
     - -0.213 ns
     - -37.09 ns
   * - f8b8ef7
     - rows removed in the slice bands; slice reset registered once a slice; slice scan outputs gated with scan_en
     - 57,829
     - 75.5%
     - -0.118 ns
     - -17.22 ns
   * - cf89f63
     - west and east copies of the dispatch register and of the settings; slice scan inputs gated with scan_en
     - 58,868
     - 75.6%
     - -0.104 ns
     - -9.91 ns

First run. The worst paths were slice scan outputs crossing the die to the west edge in functional mode (-0.213 ns at ``scan_out[30]``) and the reset from the hub's synchronizer to the far slices (-0.139 ns at ``u_slice7/rst_n``). Neither is a functional path worth a long wire, so the scan outputs are now gated by ``scan_en`` and each slice gets its own reset register.

Second run. The slice scan inputs (-0.118 ns at ``u_slice3/scan_in[3]``), the settings to slice 7 (-0.085 ns) and the dispatch broadcast to the far slices (-0.081 ns at ``u_slice3/wr_data[93]``) led. The dispatch register and the settings were split into a west and an east copy.

Third run. The broadcast still leads::

    u_ingress.wr_data_east[108]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)    61.8
    load_slew44120/Y (BUFx3_ASAP7_75t_SL)                          242.9
    rebuffer13252/Y (BUFx3_ASAP7_75t_SL)                            507.7
    rebuffer13251/Y (BUFx3_ASAP7_75t_SL)                            669.3
    u_slice3/wr_data[108] (iwc_slice)                               717.6
    library setup time (slice view)                                -229.2
    slack                                                          -103.4

The east copy sits near the FIFO rather than between its slices, and the repair strings BUFx3 cells of about 100 ps each along the wire. The next steps are to place the dispatch copies by region between their slices, to give the broadcast and the push nets the upper layers, and to check the slice view's 229 ps input setup against the slice's 40% budget. The write-update outputs (-0.091 ns at ``wu_data[283]``), the commit queue's ready bits (-0.078 ns) and the inbound byte-enable port registers (-0.096 ns) are the other groups of misses.

The CI run of commit 169ff78, with the hub widened to 75.6 um by the flow, placed the top at 59,238 cells, 74.2% utilization and a setup WNS of -0.213 ns. Its worst paths moved to the ingress FIFO feeding both dispatch copies (-0.213 ns at ``u_ingress.wr_data[244]``), the write-update outputs (-0.130 ns) and the inbound data port registers (-0.124 ns), so the taller hub lengthened the vertical runs from the port strip to the hub.

The top's SLVT share is 23.5% and the slice's 7.1%, both under 35%. With eight slices of 29,546 cells and the top's 58,868, the block places at 295,236 cells. Hold, clock tree and routing were not run. The trial global route of the hub at 70 um overflowed (6,136 horizontal overflows in the hub), so the hub height is not settled.
