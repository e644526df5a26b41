Runs
====

Every run that decided something, newest last. Slack is at the slow corner, hold at the fast corner, both in ns. Cells are placed standard cells without taps, fill or SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
     - cells
     - record
   * - first synthesis, PENDING_ENTRIES 6
     - iwc_slice
     - 318b6a5
     - placement
     - 0.000
     - 0.000
     - not run
     - not run
     - not run
     - 19,392 die
     - 25,756
     - Sizing parameter at first placement
   * - PENDING_ENTRIES 8
     - iwc_slice
     - 318b6a5 + parameter
     - placement
     - 0.000
     - 0.000
     - not run
     - not run
     - not run
     - 20,765 die
     - 29,546
     - Sizing parameter at first placement
   * - trial floorplan and global route
     - iwc
     - 318b6a5
     - global route
     - 0.000
     - 0.000
     - not run
     - 6,136 horizontal in the hub
     - not run
     - 222,546 die
     - 29,858
     - Hub height trial
   * - third top placement
     - iwc
     - cf89f63
     - placement
     - -0.104
     - -9.906
     - not run
     - not run
     - not run
     - 235,408 die
     - 58,868
     - Top placement
   * - CI run, hub 75.6 um
     - iwc
     - 169ff78
     - placement
     - -0.213
     - -9.293
     - not run
     - not run
     - not run
     - 240,174 die
     - 59,238
     - Top placement
   * - slice sign-off 3
     - iwc_slice
     - aac2e40
     - closing round, GDS, sign-off
     - +0.004
     - 0.000
     - +0.012
     - none
     - 0
     - 20,765 die
     - 36,241
     - Slice clock tree, routing and sign-off
   * - top run 2
     - iwc
     - aac2e40 without the bands of the wide paths
     - route (stopped)
     - -0.471 (tree)
     - -1,143
     - not read
     - incremental route did not converge
     - not reached
     - 235,408 die
     - 61,627 placed
     - Top routing
   * - top run 4
     - iwc
     - ec30001
     - detailed route (stopped after 22 iterations)
     - -0.423 (tree)
     - -992.6
     - -0.007
     - 2,934 edges over the adjusted capacity, all with free tracks
     - 692 markers
     - 235,408 die
     - 63,230 placed, 75,188 after the tree
     - Top routing
   * - top run 6
     - iwc
     - de7ca87 with the routing changes of 6378193
     - final (closing round stopped)
     - -0.079 (sign-off, slack only)
     - not read
     - -0.037
     - none
     - 14 markers, then 0
     - 235,408 die
     - 62,933 placed, 76,092 routed
     - Top routing
   * - slice sign-off 4
     - iwc_slice
     - 2806cdd
     - closing round, GDS, sign-off
     - +0.013
     - 0.000
     - +0.014
     - none
     - 0
     - 20,765 die
     - 35,262
     - Slice clock tree, routing and sign-off
   * - top run 7, sign-off
     - iwc
     - 8c1c2ab
     - closing round, GDS, sign-off
     - -0.310 (sign-off)
     - -27.5 (sign-off)
     - -0.037 (slow), -0.004 (fast)
     - none
     - 0
     - 235,408 die
     - 58,237 placed, 87,324 routed
     - Top routing
   * - top run 10
     - iwc
     - 36c328d with the hub's M5 straps at 2.7 um
     - closing round (stopped)
     - -0.375 (final stage, flow)
     - -116.8
     - not read
     - none
     - 0 at the route stage; over 23,000 in the round's fresh route
     - 235,408 die
     - 59,541 placed, 67,986 routed
     - Top routing
   * - slice sign-off 5
     - iwc_slice
     - b9f4d01
     - closing round, GDS, sign-off
     - +0.012
     - 0.000
     - +0.014
     - none
     - 0
     - 20,765 die
     - 35,262
     - Slice clock tree, routing and sign-off
   * - top run 11, sign-off without drc
     - iwc
     - b9f4d01
     - closing round, GDS, sign-off
     - -0.293 (sign-off)
     - -37.4 (sign-off)
     - -0.003 (one path)
     - none
     - 0
     - 235,408 die
     - 59,793 placed, 87,666 routed
     - Top routing
   * - slice sign-off 8
     - iwc_slice
     - 0bf5431
     - closing round (two passes), GDS, sign-off: SIGNOFF PASS
     - +0.013
     - 0.000
     - +0.014
     - none
     - 0
     - 20,765 die
     - 29,661 placed, 35,414 routed
     - Slice clock tree, routing and sign-off
   * - top run 12, sign-off
     - iwc
     - f6b93fe
     - closing round, GDS, sign-off
     - -0.091 (sign-off)
     - -15.3 (sign-off)
     - -0.003 (fast, 6 endpoints)
     - none
     - 0 router markers; drc 811 M4.W.3, 353 M6.W.2, 49 V7.M7.EN.1
     - 235,408 die
     - 58,864 placed, 89,101 routed
     - Top routing
   * - top run 13, sign-off
     - iwc
     - 910c719
     - closing round, GDS, sign-off
     - -0.240 (sign-off)
     - -31.7 (sign-off)
     - -0.012 (fast, 2 endpoints)
     - none
     - 0 router markers; drc 811 M4.W.3
     - 235,408 die
     - 58,300 placed, 88,422 routed
     - Top routing
   * - top run 14, sign-off
     - iwc
     - 8709f5f
     - closing round, GDS, sign-off
     - -0.127 (sign-off)
     - -18 (sign-off)
     - -0.003 (fast, 3 endpoints)
     - none
     - 0 router markers; drc 887 M4.W.3
     - 235,408 die
     - 58,600 placed, 83,353 routed
     - Top routing
   * - slice sign-off 9
     - iwc_slice
     - af12d3b
     - closing round, GDS, sign-off: SIGNOFF FAIL (slack)
     - -0.007 (sign-off, 1 endpoint)
     - -0.007 (sign-off)
     - met
     - none
     - 0
     - 20,765 die
     - 29,620 placed
     - Slice clock tree, routing and sign-off
   * - slice sign-offs 10 and 11
     - iwc_slice
     - e897880
     - closing round with patch, GDS, sign-off: SIGNOFF PASS (11, recorded)
     - +0.033
     - 0.000
     - +0.012
     - none
     - 0
     - 20,765 die
     - 29,620 placed, 35,693 routed
     - Slice clock tree, routing and sign-off
   * - slice sign-off 12
     - iwc_slice
     - b9fd2cd
     - the same layout rebuilt, new bench: SIGNOFF PASS
     - +0.033
     - 0.000
     - +0.012
     - none
     - 0
     - 20,765 die
     - 29,620 placed, 35,693 routed
     - Slice clock tree, routing and sign-off
   * - top run 15b, sign-off
     - iwc
     - cbcc1c0
     - closing round, GDS, sign-off
     - -0.125 (sign-off)
     - -29.2 (sign-off)
     - -0.002 (fast, 2 endpoints)
     - none
     - 0 router markers; drc passes
     - 235,408 die
     - 57,713 placed, 81,157 routed
     - Top routing
   * - top run 16, sign-off of slack, electrical and clocks
     - iwc
     - 869b0e7
     - closing round and patch, GDS
     - -0.099 (sign-off)
     - -26.9 (sign-off)
     - met
     - none
     - 0 router markers
     - 235,408 die
     - 57,713 placed, 85,569 routed
     - Top routing
   * - top run 17, sign-off
     - iwc
     - 90ff40e
     - closing round and two patches, GDS, sign-off with --record
     - -0.002 (sign-off, 1 endpoint)
     - -0.002 (sign-off)
     - +0.005
     - none
     - 0 router markers; drc passes
     - 235,408 die
     - 57,713 placed, 90,790 routed
     - Top routing
   * - top run 18, supply grid trial
     - iwc
     - working tree on 90ff40e
     - closing round and two patches, GDS
     - -0.026 (flow, 200 endpoints)
     - -2.72 (flow)
     - met (flow)
     - none
     - 0 router markers
     - 235,408 die
     - 59,044 placed, 94,357 routed
     - Top routing
   * - top run 19, supply grid A
     - iwc
     - working tree on 90ff40e
     - closing round and two patches, GDS
     - -0.079 (flow)
     - -45.5 (flow)
     - met (flow)
     - none
     - 0 router markers
     - 235,408 die
     - 57,725 placed, 82,875 routed
     - Top routing
   * - top run 20, sign-off
     - iwc
     - 65321a5 (reverted)
     - closing round and two patches, GDS, sign-off with --record
     - -0.006 (sign-off, 20 endpoints)
     - -0.039 (sign-off)
     - +0.003
     - none
     - 0 router markers
     - 235,408 die
     - 57,713 placed, 91,045 routed
     - Top routing
   * - top run 21, grid from the slices' pins
     - iwc
     - 9aaae06
     - closing round and two patches, GDS
     - -0.027 (flow)
     - -1.75 (flow)
     - met (flow)
     - none
     - 0 router markers
     - 235,408 die
     - 57,700 placed, 87,985 routed
     - Top routing
   * - top run 22, chain ends and slice clock delay
     - iwc
     - 451f439
     - closing round (stopped after it)
     - -0.199 (flow, round)
     - -112 (flow)
     - not read
     - none
     - 0 router markers
     - 235,408 die
     - 57,989 placed, 80,530 after the round
     - Top routing
   * - top run 23, trees with no skew on purpose
     - iwc
     - ab4e356
     - route stage (the final stage stopped on shorts)
     - -0.349 (flow, route stage)
     - -170 (flow)
     - not read
     - none
     - 1,392 router markers
     - 235,408 die
     - 57,622 placed, 60,268 after the tree
     - Top routing
   * - slice sign-off 16
     - iwc_slice
     - ab4e356
     - every check, --record
     - +0.031
     - 0
     - +0.013
     - none
     - DRC, LVS and routing pass
     - 20,765 die
     - 29,635 placed, 35,890 routed
     - Slice clock tree, routing and sign-off
   * - top run 24, half density east of the mouth
     - iwc
     - e3a89ab
     - closing round (the first patch stopped when the disk filled)
     - -0.197 (flow, round)
     - -102 (flow)
     - not read
     - none
     - 0 router markers after the round
     - 235,408 die
     - 58,823 placed, 77,380 after the round
     - Top routing
   * - top run 25, setup on the global routes
     - iwc
     - 62b9d14
     - closing passes, GDS, every sign-off check (--record)
     - +0.032 (sign-off)
     - 0
     - +0.005 (sign-off)
     - no gcell edge short of tracks
     - DRC, LVS and routing pass; 1 pin over the slew limit
     - 235,408 die
     - 58,823 placed, 62,523 after routing, 71,601 after the closing passes
     - Top routing
   * - slice sign-off 17
     - iwc_slice
     - 20fdfa9
     - every check, --record, on the GDS written without time stamps
     - +0.031
     - 0
     - +0.013
     - none
     - DRC, LVS and routing pass
     - 20,765 die
     - 29,635 placed, 35,890 routed
     - Slice clock tree, routing and sign-off
   * - top run 26, held port buffers sized
     - iwc
     - aa5fd54 (sign-off at 20fdfa9)
     - closing passes, GDS, every sign-off check (--record)
     - +0.0325 (sign-off)
     - 0
     - +0.0052 (sign-off)
     - no gcell edge short of tracks
     - DRC, LVS and routing pass
     - 235,408 die
     - 58,823 placed, 62,523 after routing, 71,626 after the closing passes
     - Top routing
   * - slice revision sign-off 3
     - iwc_slice (0.8333 ns)
     - 20fdfa9
     - every check, --record
     - +0.026
     - 0
     - +0.011
     - none
     - DRC, LVS and routing pass; port skew open
     - 20,765 die
     - 35,986 after three rounds (909 cells touched)
     - 1.20 GHz revision
   * - top revision sign-off 1
     - iwc (0.8333 ns)
     - 07de730
     - every check, --record
     - +0.022
     - 0
     - +0.006
     - none
     - DRC, LVS and routing pass; level check open on the slice
     - 235,408 die
     - 72,576 after one round (1,432 cells touched)
     - 1.20 GHz revision
   * - slice sign-off 18, the mended RTL and the SRAM clock step
     - iwc_slice
     - 39fc5d4 flow, 1dcbb7c RTL (sign-off at bb89612)
     - every check, --record
     - +0.0291
     - 0
     - +0.0131
     - none
     - DRC, LVS and routing pass
     - 20,765 die
     - 29,707 placed, 35,895 after the closing passes
     - Slice clock tree, routing and sign-off
   * - top run 27, the mended RTL, setup on global routes with hold lifted
     - iwc
     - 1e1be5a
     - closing passes, GDS
     - 0.000 (flow); flat -0.0576
     - 0.000 (flow)
     - 0.000 (flow); flat -0.0081
     - none; the router needed its ten iterations
     - no router marker
     - 235,408 die
     - 58,092 placed, 70,851 after routing, 84,204 after the closing passes
     - Top routing
   * - top run 28, hold cells given back before hold repair
     - iwc
     - c519b7b
     - closing passes, GDS
     - 0.000 (flow); flat -0.0410
     - 0.000 (flow)
     - 0.000 (flow and flat)
     - none
     - no router marker
     - 235,408 die
     - 84,175 after the closing passes
     - Top routing
   * - top run 29, hold cells given back last, 60 ps
     - iwc
     - 3e193c9
     - closing passes, GDS
     - 0.000 (flow); flat -0.0066
     - 0.000 (flow)
     - 0.000 (flow and flat)
     - none
     - no router marker
     - 235,408 die
     - 82,721 after the closing passes
     - Top routing
   * - slice revision sign-off 4
     - iwc_slice (0.8333 ns)
     - 3e193c9
     - every check, --record
     - +0.0187
     - 0
     - +0.0099
     - none
     - DRC, LVS and routing pass
     - 20,765 die
     - 35,773 after one round (1,056 cells touched)
     - 1.20 GHz revision
   * - top run 30, hold cells given back within 100 ps
     - iwc
     - e39318d
     - closing passes, GDS, every sign-off check (--record)
     - -0.0021 (sign-off); flat +0.0067
     - 0.000 (flow)
     - +0.0063 (sign-off)
     - none
     - DRC, LVS and routing pass
     - 235,408 die
     - 58,092 placed, 82,034 after the closing passes
     - Top routing
   * - top run 31, late capture leaves delayed
     - iwc
     - 348466a
     - closing passes, GDS, sign-off through its slack check
     - met (sign-off); flat +0.0083
     - 0.000 (flow)
     - -0.0186 at SS, -0.0111 at FF (sign-off, 354 input endpoints)
     - none
     - no router marker
     - 235,408 die
     - 81,811 after the closing passes
     - Top routing
   * - top run 32, leaves of port registers undelayed
     - iwc
     - 17bb6e2
     - closing passes, GDS, sign-off through its slack check
     - met (sign-off); flat +0.0081
     - 0.000 (flow)
     - -0.0184 at SS, -0.0110 at FF (sign-off, 353 input endpoints)
     - none
     - no router marker
     - 235,408 die
     - 81,817 after the closing passes
     - Top routing
   * - top run 33, constraints read again after the SPEF
     - iwc
     - 7b6dc95
     - closing passes, GDS, sign-off's slack and electrical checks
     - -0.0123 (sign-off, 2 endpoints); flat +0.0026
     - 0.000 (flow)
     - -0.0006 at FF (sign-off, 5 input endpoints)
     - none
     - no router marker
     - 235,408 die
     - 81,676 after the closing passes
     - Top routing
   * - slice sign-off 19, the flow's extraction as sign-off's
     - iwc_slice
     - a985a05
     - every check, --record
     - +0.0308
     - 0
     - +0.0131
     - none
     - DRC, LVS and routing pass
     - 20,765 die
     - 29,707 placed, 35,914 after the closing passes
     - Slice clock tree, routing and sign-off
   * - slice revision sign-off 5
     - iwc_slice (0.8333 ns)
     - a985a05
     - every check, --record
     - +0.0194
     - 0
     - +0.0080
     - none
     - DRC, LVS and routing pass
     - 20,765 die
     - 35,843 after three rounds (753 cells touched)
     - 1.20 GHz revision
   * - top run 34, the flow's extraction as sign-off's
     - iwc
     - a985a05
     - closing passes, GDS, every sign-off check (--record)
     - +0.0281 (sign-off); flat +0.0280
     - 0
     - +0.0050 (sign-off)
     - none
     - DRC, LVS and routing pass
     - 235,408 die
     - 57,901 placed, 61,173 after routing, 67,204 after the closing passes
     - Top routing
   * - top revision round on run 34, hold repaired only where it fails
     - iwc (0.8333 ns)
     - 36304ef
     - one round, views, GDS
     - +0.0109 (flow); flat +0.0109
     - 0
     - +0.0042 (flow)
     - none
     - no router marker
     - 235,408 die
     - 67,204 (4 cells touched)
     - 1.20 GHz revision
   * - slice sign-offs 20 to 22 and slice revision sign-offs 6 to 8, with the bench's replay run
     - iwc_slice
     - ab3b6e6, 9a37b2d, 3401f99
     - every check, --record
     - +0.0308; +0.0194 at 0.8333 ns
     - 0
     - +0.0131; +0.0080
     - none
     - DRC, LVS and routing pass
     - 20,765 die
     - the layouts of sign-offs 19 and 5
     - Slice clock tree, routing and sign-off; 1.20 GHz revision
   * - top revision sign-off on run 34
     - iwc (0.8333 ns)
     - 3401f99
     - every check, --record
     - +0.0057 (sign-off); flat +0.0056
     - 0
     - +0.0050 (sign-off)
     - none
     - DRC, LVS and routing pass
     - 235,408 die
     - 67,204 (1 cell touched)
     - 1.20 GHz revision
   * - make signoff from a new checkout
     - iwc_slice, iwc and both revisions
     - f68feac
     - both levels and revisions to GDS, every sign-off check, the project's checks
     - +0.0308, +0.0281; +0.0194, +0.0057 at 0.8333 ns
     - 0
     - +0.0131, +0.0050; +0.0080, +0.0050
     - none
     - DRC, LVS and routing pass
     - 20,765 and 235,408 die
     - the layouts of slice sign-off 22, top run 34 and their revision rounds, byte for byte
     - Clean sign-off
