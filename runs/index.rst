Runs
====

One row a run that reached a stage worth recording. WNS, TNS and hold are in
ps at SS (hold over SS and FF), from the flow's own timing unless the stage
says extracted or sign-off; hold buffers are those in the level's layout; area
is the slice's utilization (cells, taps and macros over the core) or the
engine's placed cell area. The records beside
this file give the paths, causes and fixes.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Hold buffers
     - Overflow
     - DRC
     - Area
     - Record
   * - P1
     - gemv_slice
     - placement
     - +12.0
     - 0
     -
     -
     -
     - 61.1%
     -
     - first_placement.rst
   * - P1
     - gemv_engine
     - placement
     - +36.7
     - 0
     -
     -
     -
     -
     - first_placement.rst
     -
   * - S1
     - gemv_slice
     - clock tree
     - -44.0
     - -540.8
     - 469 ends
     -
     -
     -
     - 62.2%
     - slice_routing.rst
   * - S2
     - gemv_slice
     - clock tree
     - -90.8
     - -5,417.8
     - +1.2
     -
     -
     -
     - 63.9%
     - slice_routing.rst
   * - S3
     - gemv_slice
     - clock tree
     - +0.2
     - 0
     - +6.4
     -
     -
     -
     - 63.2%
     - slice_routing.rst
   * - S4
     - gemv_slice
     - routing, fill failed
     - -23.5
     - -579.2
     - -0.7
     -
     - 1 edge
     - 0
     - 64%
     - slice_routing.rst
   * - S5
     - gemv_slice
     - final, extracted
     - -73.9
     - -484.6
     - +9.5
     -
     - 2 edges
     - 0
     - 64%
     - slice_routing.rst
   * - S6
     - gemv_slice
     - stopped in detailed routing
     - -221.6
     - -10,071
     - +10.4
     -
     - 1 edge
     -
     -
     - slice_routing.rst
   * - S7
     - gemv_slice
     - final, extracted
     - -11.9
     - -55.1
     - +9.9
     -
     - 0
     - 3
     - 64.6%
     - slice_routing.rst
   * - S8
     - gemv_slice
     - final, GDS, views
     - -11.9
     - -55.1
     - +9.9
     -
     - 0
     - 3
     - 64.6%
     - slice_routing.rst
   * - E1, E2
     - gemv_engine
     - final, extracted
     - -91.4
     - -4,528.7
     - +5.7
     -
     - 0
     - 0
     -
     - engine_routing.rst
   * - SO1
     - gemv_slice
     - sign-off of S8
     - -11.7
     - -277
     - +10.1
     -
     - 0
     - 4 router, 1 deck
     - 64.6%
     - slice_signoff_1.rst
   * - C1 to C4
     - gemv_slice
     - closure, final with ECO
     - +1.4
     - 0
     - +7.3
     -
     - 0
     - 0
     - 64.3%
     - slice_signoff_2.rst
   * - E3 to E7
     - gemv_engine
     - closure, final with ECO
     - +9.4
     - 0
     - +9.8
     -
     - 0
     - 0
     -
     - engine_signoff_1.rst
   * - G1
     - gemv_engine
     - final with the new grid
     - +5.2
     - 0
     - +8.3
     -
     - 0
     - 0
     -
     - README (IR drop)
   * - SO2
     - gemv_slice
     - sign-off of C4
     - +2.4
     - 0
     - +9.1
     -
     - 0
     - 0 router, 2 deck
     - 64.3%
     - slice_signoff_2.rst
   * - SO3
     - gemv_engine
     - sign-off of G1
     - +8.8
     - 0
     - +8.8
     -
     - 0
     - 0 router, 1 deck
     -
     - engine_signoff_2.rst
   * - R1
     - both
     - rebuild of C4 and G1 at commit 67b286e
     - +1.4 / +5.2
     - 0
     - +7.3 / +8.3
     -
     - 0
     - 0
     - 64.3%
     - router_layers.rst
   * - MS1
     - gemv_slice
     - sign-off bench and mutants only
     -
     -
     -
     -
     -
     -
     - router_layers.rst
     -
   * - M1S
     - gemv_slice
     - final, routed from M2
     - +2.3
     - 0
     - +7.1
     - 6,091
     - 0
     - 0
     - 64.3%
     - router_layers.rst
   * - M1E
     - gemv_engine
     - final, routed from M2
     - +1.2
     - 0
     - +9.0
     - 5,335
     - 0
     - 0
     -
     - router_layers.rst
   * - SO4
     - gemv_slice
     - sign-off drc only, of M1S
     -
     -
     -
     -
     - 0 deck (V0.M1.AUX.3)
     -
     - router_layers.rst
     -
   * - SO5
     - gemv_engine
     - sign-off drc only, of M1E, stopped
     -
     -
     -
     -
     - no result
     -
     - router_layers.rst
     -
   * - FT1
     - both
     - flat timing of M1S and M1E
     - -7.3
     - -7.3
     - +9.0
     -
     -
     -
     -
     - router_layers.rst
   * - H1
     - gemv_slice
     - final
     - +5.5
     - 0
     - +10.1
     - 5,711
     - 0
     - 0
     - 64.0%
     - clock_and_hold.rst
   * - H2
     - gemv_slice
     - final
     - +7.1
     - 0
     - +9.3
     - 2,821
     - 0
     - 0
     - 63.1%
     - clock_and_hold.rst
   * - H3
     - gemv_slice
     - final, dropped
     - -6.5
     - -11.8
     - +9.0
     - 3,266
     - 0
     - 0
     - 63.5%
     - clock_and_hold.rst
   * - H4
     - gemv_slice
     - final
     - +12.2
     - 0
     - +10.6
     - 3,062
     - 0
     - 0
     - 63.2%
     - clock_and_hold.rst
   * - H5
     - gemv_slice
     - final
     - +18.5
     - 0
     - +0.3
     - 933
     - 0
     - 0
     - 62.6%
     - clock_and_hold.rst
   * - H6
     - gemv_engine
     - clock tree, stopped
     -
     -
     -
     -
     -
     -
     -
     - clock_and_hold.rst
   * - H7
     - gemv_engine
     - final
     - +18.8
     - 0
     - +1.5
     - 1,634
     - 0
     - 0
     -
     - clock_and_hold.rst
   * - FT2
     - both
     - flat timing of C5 and C7
     - 0.0
     - 0
     - +0.3
     -
     -
     -
     -
     - clock_and_hold.rst
   * - B1
     - gemv_slice_revb
     - final
     - +9.7
     - 0
     - +4.2
     - 962
     - 0
     - 0
     - 65.8%
     - revision_b.rst
   * - B1
     - gemv_engine_revb
     - final
     - +25.1
     - 0
     - +1.5
     - 1,423
     - 0
     - 0
     -
     - revision_b.rst
   * - SO6
     - gemv_slice
     - whole sign-off of H5 with the second ECO round
     - +21.3
     - 0
     - +2.4
     - 934
     -
     - 0 deck
     - 62.6%
     - signoff_3.rst
   * - SO6R
     - gemv_slice
     - sign-off placement and slack, recorded
     - +21.3
     - 0
     - +2.4
     -
     -
     -
     -
     - signoff_3.rst
   * - H8
     - gemv_engine
     - final, slice clocks moved in the ECO
     - +34.3
     - 0
     - +2.0
     - 1,784
     - 0
     - 0
     -
     - slice_clock_balance.rst
   * - H8
     - gemv_engine_revb
     - final, slice clocks moved in the ECO
     - +25.1
     - 0
     - +1.7
     - 1,420
     - 0
     - 0
     -
     - slice_clock_balance.rst
   * - FT3
     - both revisions
     - flat timing of H8
     - +10.2
     - 0
     - +1.2
     -
     -
     -
     -
     - slice_clock_balance.rst
   * - T1
     - gemv_slice
     - final, taps 25 um apart (trial)
     - +15.4
     - 0
     - +4.8
     - 1,181
     - 0
     - 0
     - 62.5%
     - signoff_4.rst
   * - T1
     - gemv_slice_revb
     - second ECO round, taps 25 um apart (trial)
     - -4.9
     - -18.3
     - +3.9
     -
     - 0
     - 0
     -
     - signoff_4.rst
   * - SO8
     - gemv_slice
     - whole sign-off of H5, SIGNOFF PASS
     - +21.3
     - 0
     - +2.4
     - 934
     -
     - 0 deck
     - 62.6%
     - signoff_4.rst
   * - T2
     - gemv_slice
     - final, taps 25 um apart, port gates moved on routed wires (trial)
     - +16.9
     - 0
     - -1.0
     - 1,181
     - 0
     - 0
     - 62.5%
     - signoff_4.rst
   * - T2
     - gemv_slice_revb
     - final, as T2 of gemv_slice (trial)
     - -2.6
     - -9.6
     - +1.9
     - 1,222
     - 0
     - 0
     - 66.0%
     - signoff_4.rst
   * - SO9
     - gemv_engine
     - whole sign-off of H8, recorded; FAIL on two cleared pending rows
     - +33.4
     - 0
     - +0.7
     - 1,784
     -
     - 0 deck
     -
     - signoff_4.rst
   * - SO10
     - gemv_engine
     - whole sign-off of H8, SIGNOFF PASS
     - +33.4
     - 0
     - +0.7
     - 1,784
     -
     - 0 deck
     -
     - signoff_4.rst
   * - SO11
     - gemv_slice_revb
     - whole sign-off of H8's slice, stopped after slack (6 hold items)
     - +9.7
     - 0
     - -1.1
     - 962
     -
     -
     - 65.8%
     - signoff_4.rst
   * - SO13
     - gemv_slice
     - whole sign-off, GDS without time stamps, SIGNOFF PASS
     - +21.3
     - 0
     - +2.4
     - 934
     -
     - 0 deck
     - 62.6%
     - signoff_4.rst
   * - SO14
     - gemv_engine
     - whole sign-off, GDS without time stamps, SIGNOFF PASS
     - +33.4
     - 0
     - +0.7
     - 1,784
     -
     - 0 deck
     -
     - signoff_4.rst
   * - SO15
     - gemv_slice_revb
     - whole sign-off, recorded, SIGNOFF OPEN (6 listed hold items)
     - +19.7
     - 0
     - -1.1
     - 962
     -
     - 0 deck
     - 65.8%
     - signoff_4.rst
   * - SO16
     - gemv_engine_revb
     - whole sign-off, recorded, SIGNOFF FAIL (2 hold ends at FF)
     - +34.1
     - 0
     - -1.7
     - 1,420
     -
     - 0 deck
     -
     - signoff_4.rst
   * - E3P
     - gemv_slice_revb
     - third ECO round, one buffer at each end under 3 ps (backed out)
     - +10.2
     - 0
     - -2.6
     - 978
     - 0
     - 0
     - 65.8%
     - signoff_4.rst
   * - E3P
     - gemv_engine
     - third ECO round as E3P of the slice (backed out)
     - +34.2
     - 0
     - +5.2
     - 1,785
     - 0
     - 0
     -
     - signoff_4.rst
   * - E3R
     - gemv_slice_revb
     - third ECO round, hold repair to 3 ps, stopped in detailed routing (93 violations)
     -
     -
     -
     - 2,259
     -
     - 93
     -
     - signoff_4.rst
   * - E3R
     - gemv_engine
     - third ECO round, hold repair to 3 ps (backed out)
     - +31.1
     - 0
     - +8.8
     - 2,640
     - 0
     - 0
     -
     - signoff_4.rst
   * - CI1
     - all
     - CI on a clean clone of 6d642b1: 55 passed, 0 failed, 19 min
     -
     -
     -
     -
     -
     -
     -
     - signoff_4.rst
   * - CI2
     - all
     - CI on a clean clone of e495cff: 58 passed, 0 failed, 22 min
     -
     -
     -
     -
     -
     -
     -
     - signoff_4.rst
   * - X1
     - gemv_slice
     - ECO timed as sign-off (2174913); sign-off timing
     - +23.4
     - 0
     - +4.0
     - 913
     - 0
     - 0
     - 62.6%
     - signoff_5.rst
   * - X1
     - gemv_slice_revb
     - ECO timed as sign-off (2174913); sign-off timing
     - +17.7
     - 0
     - +1.4
     - 1,035
     - 0
     - 0
     - 65.8%
     - signoff_5.rst
   * - X1
     - gemv_engine
     - ECO timed as sign-off (2174913); sign-off timing, hold -2.5 at FF
     - +27.8
     - 0
     - -2.5
     - 2,257
     - 0
     - 0
     -
     - signoff_5.rst
   * - X1
     - gemv_engine_revb
     - ECO timed as sign-off (2174913); sign-off timing
     - +15.1
     - 0
     - +0.5
     - 1,855
     - 0
     - 0
     -
     - signoff_5.rst
   * - X2
     - gemv_slice
     - stages extracted in OpenROAD (22f45a2); sign-off timing
     - +24.5
     - 0
     - +5.0
     - 955
     - 0
     - 0
     - 62.6%
     - signoff_5.rst
   * - X2
     - gemv_slice_revb
     - stages extracted in OpenROAD (22f45a2); sign-off timing
     - +16.8
     - 0
     - +3.7
     - 1,115
     - 0
     - 0
     - 65.8%
     - signoff_5.rst
   * - X2
     - gemv_engine
     - stages extracted in OpenROAD (22f45a2); sign-off timing, port buffer missing on w_tvalid
     - +35.3
     - 0
     - +4.8
     - 2,242
     - 0
     - 0
     -
     - signoff_5.rst
   * - X2
     - gemv_engine_revb
     - stages extracted in OpenROAD (22f45a2); sign-off timing
     - +35.5
     - 0
     - +2.6
     - 1,966
     - 0
     - 0
     -
     - signoff_5.rst
   * - X3a
     - gemv_slice, gemv_slice_revb
     - first ECO round stopped on a Tcl error in the new port-buffer procedure (mended)
     -
     -
     -
     -
     -
     -
     -
     - signoff_5.rst
   * - X3
     - gemv_engine
     - BUFx2 put back on w_tvalid (e9341da); sign-off timing; flat SS -8.0
     - +3.9
     - 0
     - +4.7
     - 2,242
     - 0
     - 0
     -
     - signoff_5.rst
   * - X4
     - gemv_engine
     - BUFx4f put back on w_tvalid (07c2cea); sign-off timing, recorded; flat SS +8.6
     - +30.7
     - 0
     - +4.7
     - 2,242
     - 0
     - 0
     -
     - signoff_5.rst
   * - CI3
     - all
     - CI on a clean clone of 9f4f00d: 58 passed, 0 failed, 23 min
     -
     -
     -
     -
     -
     -
     -
     - signoff_5.rst
   * - MS1
     - all
     - make signoff on a clean checkout of v1.0 (7436f3d): slices PASS, tops FAIL on IR (1.10%), 117 min
     -
     -
     -
     -
     -
     -
     -
     - signoff_5.rst
   * - CI4
     - all
     - CI on a clean clone of b434a53: 58 passed, 0 failed, 28 min
     -
     -
     -
     -
     -
     -
     -
     - signoff_5.rst
   * - IR0
     - gemv_engine
     - release 1.0 rebuilt, sign-off ir alone: VDD 1.103% (A), 1.106% (B)
     -
     -
     -
     -
     -
     -
     -
     - signoff_6.rst
   * - X5
     - gemv_engine
     - final, M5 every 1.08 um and BUFx12 leaves: ir 0.63% (A), 0.67% (B); flat FF hold -3.6 (A)
     - +31.8
     - 0
     - +4.9
     -
     - 0
     - 0
     -
     - signoff_6.rst
   * - X6
     - gemv_engine
     - final, slices' own clock buffers: flat func FF hold +4.5 (A)
     - +28.9
     - 0
     - +3.6
     -
     - 0
     - 0
     -
     - signoff_6.rst
   * - MS2
     - all
     - make signoff on dd35483: gemv_slice PASS, gemv_engine FAIL on record only; stopped
     -
     -
     -
     -
     -
     -
     -
     - signoff_6.rst
   * - CI5
     - all
     - CI on a clean clone of 0bc5e17: 57 passed, 1 failed (slice B utilization 66.1%), 27 min
     -
     -
     -
     -
     -
     -
     -
     - signoff_6.rst
   * - PB1
     - gemv_slice_revb
     - final, port buffers kept by the placer
     - +9.2
     - 0
     - +4.0
     - 1,500
     - 0
     - 0
     - 66.1%
     - signoff_6.rst
   * - PB2
     - gemv_slice_revb
     - route, port buffers dont_touch throughout
     - -110.7
     - -25,698.9
     - -4.4
     -
     - 1
     - 0
     -
     - signoff_6.rst
   * - PB3
     - gemv_slice_revb
     - first ECO round (stopped), dont_touch through placement repair
     - -27.5
     - -2,645.2
     - +5.5
     - 2,079 at the tree
     -
     -
     -
     - signoff_6.rst
   * - RB1
     - gemv_engine
     - final, release flow: sign-off ir 0.63%, record renewed
     - +26.5
     - 0
     - +3.2
     - 2,156
     - 0
     - 0
     -
     - signoff_6.rst
   * - RB1
     - gemv_engine_revb
     - final, release flow: sign-off ir 0.67%, record renewed
     - +18.6
     - 0
     - +3.9
     - 1,965
     - 0
     - 0
     -
     - signoff_6.rst
   * - MS3
     - all
     - make signoff on a clean checkout of 73487a2 (release 1.1): all four levels SIGNOFF PASS, checks pass but the listed floorplan row, 129 min
     -
     -
     -
     -
     -
     -
     -
     - signoff_6.rst
   * - CI6
     - all
     - CI on a clean clone of 6411b70: 58 passed, 0 failed, 25 min
     -
     -
     -
     -
     -
     -
     -
     - signoff_6.rst
   * - CI7
     - all
     - CI on a clean clone of 8e3fdc1: 58 passed, 0 failed, 25 min
     -
     -
     -
     -
     -
     -
     -
     - signoff_6.rst
   * - E1-E4
     - gemv_engine_eco
     - RTL trials of the late change through the change stage: -256, -250, -280 and -257 ps before repair
     -
     -
     -
     -
     -
     -
     -
     - eco_1.rst
   * - ECO-A
     - gemv_engine_eco
     - ECO on release 1.1's routed top at 6c17978: 307 cells added, 108 removed, 0 moved (extracted)
     - +24.1
     - 0
     - +1.3
     - 2,180
     - 0
     - 0
     -
     - eco_1.rst
   * - ECO-B
     - gemv_engine_revb_eco
     - ECO on release 1.1's routed top at 6c17978: 288 cells added, 121 removed, 0 moved (extracted)
     - +18.5
     - 0
     - +1.2
     - 1,976
     - 0
     - 0
     -
     - eco_1.rst
   * - ME1
     - gemv_engine_eco
     - sign-off, SIGNOFF PASS, --record
     - +23.6
     - 0
     - +1.3
     -
     -
     - 0
     -
     - eco_1.rst
   * - ME2
     - gemv_engine_revb_eco
     - sign-off, SIGNOFF PASS, --record
     - +16.8
     - 0
     - +1.2
     -
     -
     - 0
     -
     - eco_1.rst
   * - MEC
     - both ECO tops
     - project checks, equivalence and pins on the ECO tops: all pass but the listed floorplan row
     -
     -
     -
     -
     -
     -
     -
     - eco_1.rst
   * - CI8
     - all
     - CI on a clean clone of 6c17978: 75 passed, 0 failed, 41.5 min beside ME2
     -
     -
     -
     -
     -
     -
     -
     - eco_1.rst
   * - ECO-A2
     - gemv_engine_eco
     - ECO at da22331 with no start cell removed: 303 cells added, 0 removed, 0 moved (extracted)
     - +24.4
     - 0
     - +0.9
     - 2,179
     - 0
     - 0
     -
     - eco_1.rst
   * - ECO-B2
     - gemv_engine_revb_eco
     - ECO at da22331 with no start cell removed: 294 cells added, 0 removed, 0 moved (extracted)
     - +18.0
     - 0
     - +2.3
     - 1,980
     - 0
     - 0
     -
     - eco_1.rst
   * - ME3
     - gemv_engine_eco
     - sign-off, SIGNOFF PASS, --record
     - +24.0
     - 0
     - +0.9
     -
     -
     - 0
     -
     - eco_1.rst
   * - ME4
     - gemv_engine_revb_eco
     - sign-off, SIGNOFF PASS, --record
     - +17.4
     - 0
     - +2.3
     -
     -
     - 0
     -
     - eco_1.rst
   * - MEC2
     - both ECO tops
     - project checks, equivalence and pins on the final ECO tops: all pass but the listed floorplan row
     -
     -
     -
     -
     -
     -
     -
     - eco_1.rst
   * - CI9
     - all
     - CI on a clean clone of da22331: 73 passed, 0 failed, 43.7 min beside ME4; every final DEF byte for byte
     -
     -
     -
     -
     -
     -
     -
     - eco_1.rst
   * - D1
     - gemv_engine_eco
     - first sign-off run of ECO-A, --only logic,timing,layout,decks: 20 passed, clocks and electrical failed (sampling register's clock leaf, slew on a reused start net)
     -
     -
     -
     -
     -
     -
     -
     - eco_1.rst
   * - H1
     - gemv_engine_eco
     - repair with a +1 ps hold margin: 1,221 hold buffers, stopped and replaced by -0.5 ps with a 1 ps floor
     -
     -
     -
     -
     -
     -
     -
     - eco_1.rst
   * - F1
     - gemv_engine_eco
     - sign-off at a66bdac stopped after frozen failed: one start cell shifted one site by the resizer
     -
     -
     -
     -
     -
     -
     -
     - eco_1.rst
   * - TB1
     - gemv_engine_eco
     - bench, coverage and mutants of the patched copy, default draw and seed 2: caught as in release 1.1
     -
     -
     -
     -
     -
     -
     -
     - eco_1.rst
   * - CI9a
     - all
     - CI on a clean clone of d5da4a2, stopped after 5 minutes for the change that keeps every start cell
     -
     -
     -
     -
     -
     -
     -
     - eco_1.rst
   * - L0
     - gemv_slice
     - final, folded RTL before the mends
     - +22.5
     - 0
     - +5.0
     -
     - 0
     - 0
     -
     - release_3.rst
   * - L0
     - gemv_engine
     - final, folded RTL before the mends
     - +30.4
     - 0
     - +2.2
     -
     - 0
     - 0
     -
     - release_3.rst
   * - L0
     - gemv_slice_revb
     - final, folded RTL before the mends
     - +18.1
     - 0
     - +1.5
     -
     - 0
     - 0
     -
     - release_3.rst
   * - L0
     - gemv_engine_revb
     - final, folded RTL before the mends
     - +13.8
     - 0
     - +3.9
     -
     - 0
     - 0
     -
     - release_3.rst
   * - SO17
     - gemv_slice
     - sign-off of L0: every check but record passed
     -
     -
     -
     -
     -
     - 0
     -
     - release_3.rst
   * - L1
     - gemv_slice
     - final
     - +17.8
     - 0
     - +4.8
     - 1091
     - 0
     - 0
     - 62.6%
     - release_3.rst
   * - L1
     - gemv_engine
     - final
     - +9.7
     - 0
     - +3.2
     - 2054
     - 0
     - 0
     -
     - release_3.rst
   * - L1
     - gemv_slice_revb
     - final
     - +9.2
     - 0
     - +0.4
     - 1451
     - 0
     - 0
     - 65.9%
     - release_3.rst
   * - L1
     - gemv_engine_revb
     - final; flat FF hold -0.8 ps at four input ends
     - +11.5
     - 0
     - +3.1
     - 2312
     - 0
     - 0
     -
     - release_3.rst
   * - C1
     - revision A
     - project checks, equivalence and floorplan on L1: all pass
     -
     -
     -
     -
     -
     -
     -
     - release_3.rst
   * - B1
     - gemv_engine_revb
     - final, input hold floor 6 ps (22 ends); flat FF hold -0.5 ps
     - +7.4
     - 0
     - +4.5
     -
     - 0
     - 0
     -
     - release_3.rst
   * - B2
     - gemv_engine_revb
     - final, input hold floor 8 ps (37 ends); every project check passes
     - +7.4
     - 0
     - +5.6
     -
     - 0
     - 0
     -
     - release_3.rst
   * - SO18
     - gemv_slice
     - sign-off of L1: ERROR in mutants (slice_jobs_tb sets LANES), every other check passed
     -
     -
     -
     -
     -
     - 0
     -
     - release_3.rst
   * - SO19
     - gemv_slice
     - sign-off, SIGNOFF PASS, --record
     - +16.8
     - 0
     - +4.7
     -
     -
     - 0
     -
     - release_3.rst
   * - SO20
     - gemv_engine
     - sign-off, SIGNOFF PASS, --record
     - +10.3
     - 0
     - +3.8
     -
     -
     - 0
     -
     - release_3.rst
   * - SO21
     - gemv_slice_revb
     - sign-off, SIGNOFF PASS, --record
     - +7.9
     - 0
     - +0.7
     -
     -
     - 0
     -
     - release_3.rst
   * - SO22
     - gemv_engine_revb
     - sign-off, SIGNOFF PASS, --record
     - +7.1
     - 0
     - +5.6
     -
     -
     - 0
     -
     - release_3.rst
   * - CI10
     - all
     - CI on a clean clone of 6f432b4: 61 passed, 1 failed (flat timing of B1), 25.4 min
     -
     -
     -
     -
     -
     -
     -
     - release_3.rst
   * - CI11
     - all
     - CI on a clean clone of 0f51187: 62 passed, 0 failed, 31.7 min beside SO20 and SO21
     -
     -
     -
     -
     -
     -
     -
     - release_3.rst
   * - CI12
     - all
     - CI on a clean clone of 7d557bf: 62 passed, 0 failed, 26.2 min, final DEFs equal the signed-off ones
     -
     -
     -
     -
     -
     -
     -
     - release_3.rst
   * - SL1
     - gemv_engine_revb
     - sign-off --only slack on L1: pass, the hold of the four input ends read 2.9 to 3.5 ps
     - +11.2
     - 0
     - +2.9
     -
     -
     -
     -
     - release_3.rst
   * - SL2
     - gemv_engine_revb
     - sign-off --only slack on B1: pass, a_data[88] to load_data[0][88] at 4.3 ps
     - +7.1
     - 0
     - +4.3
     -
     -
     -
     -
     - release_3.rst
   * - R1
     - all
     - rebuild of both revisions after the hold padding procedure was merged into the library's: every final DEF, netlist and GDS unchanged
     -
     -
     -
     -
     -
     -
     -
     - release_3.rst
   * - CI13
     - all
     - CI on a clean clone of a757390: 62 passed, 0 failed, 26.2 min, final DEFs equal the signed-off ones
     -
     -
     -
     -
     -
     -
     -
     - release_3.rst
   * - L2
     - gemv_slice
     - final
     - +4.9
     - 0
     - +4.6
     - 1249
     - 0
     - 0
     - 62.7%
     - release_4.rst
   * - L2
     - gemv_engine
     - final
     - +6.0
     - 0
     - +2.1
     - 2196
     - 0
     - 0
     -
     - release_4.rst
   * - L2
     - gemv_slice_revb
     - final
     - +2.5
     - 0
     - +3.6
     - 941
     - 0
     - 0
     - 65.9%
     - release_4.rst
   * - L2
     - gemv_engine_revb
     - final, input hold floor 8 ps
     - +27.6
     - 0
     - +1.9
     - 2127
     - 0
     - 0
     -
     - release_4.rst
   * - C2
     - revision A
     - project checks, equivalence and floorplan on L2: all pass but the slice's floorplan utilization, 60.04% (pending)
     -
     -
     -
     -
     -
     -
     -
     - release_4.rst
   * - C3
     - revision B
     - project checks, equivalence, floorplan and pins on L2: all pass
     -
     -
     -
     -
     -
     -
     -
     - release_4.rst
   * - SO23
     - gemv_slice
     - sign-off, SIGNOFF PASS, --record
     - +4.1
     - 0
     - +4.6
     -
     -
     - 0
     -
     - release_4.rst
   * - SO24
     - gemv_engine
     - sign-off, SIGNOFF PASS, --record
     - +7.3
     - 0
     - +2.1
     -
     -
     - 0
     -
     - release_4.rst
   * - SO25
     - gemv_slice_revb
     - sign-off, SIGNOFF PASS, --record
     - +3.5
     - 0
     - +3.7
     -
     -
     - 0
     -
     - release_4.rst
   * - SO26
     - gemv_engine_revb
     - sign-off, SIGNOFF PASS, --record
     - +27.5
     - 0
     - +2.0
     -
     -
     - 0
     -
     - release_4.rst
   * - CI14a
     - all
     - CI on a clean clone of 1340275 with the whole environment cleared: stopped at synthesis without the kit's path (not a CI condition), not counted
     -
     -
     -
     -
     -
     -
     -
     - release_4.rst
   * - CI14
     - all
     - CI on a clean clone of 1340275: 62 passed, 0 failed, 18.6 min, final DEFs equal the signed-off ones
     -
     -
     -
     -
     -
     -
     -
     - release_4.rst
