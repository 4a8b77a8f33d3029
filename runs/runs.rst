Runs
====

Every run that decided something, in order. Slack is the worst setup slack at
the slow corner (1.08 V, 125 C) with 5% derates on cells and nets and 0.26 ns
of uncertainty, functional mode; placement and clock-tree figures use
placement parasitics, finish figures extracted ones. From ``tile-finish-3``
on, the flow scales the slow corner's capacitance by 1.12 and the fast
corner's by 0.88, as sign-off does; earlier flow figures are at nominal
capacitance. Hold is the worst hold slack at the fast corner. A dash means
the stage did not produce the figure. The trial runs used the tile's
clock-tree or earlier views and are not kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Record
   * - tile-place-t4
     - 30d3d88
     - bce_tile
     - place
     - +0.384
     - 0
     - -
     - -
     - -
     - 30,599
     - 382,750
     - trial_synthesis.rst
   * - tile-place-1
     - a2a8b82
     - bce_tile
     - place
     - +0.193
     - 0
     - -
     - -
     - -
     - 20,015
     - 284,534
     - trial_synthesis.rst
   * - tile-finish-1
     - a2a8b82
     - bce_tile
     - finish (routed, GDS)
     - -0.082
     - -0.116
     - +0.04
     - not recorded
     - 0
     - 20,731
     - 299,485
     - tile_route_1.rst
   * - top-place-0
     - a2a8b82
     - bce_top
     - place
     - -1.464
     - -1,495
     - -
     - -
     - -
     - 35,586
     - 712,388
     - hold_loop.rst
   * - top-place-1
     - ae59908
     - bce_top
     - place
     - -1.282
     - -136.2
     - -
     - -
     - -
     - 34,857
     - 708,699
     - top_place_1.rst
   * - top-place-d55
     - b23739e
     - bce_top
     - place
     - -0.751
     - -64.3
     - -
     - -
     - -
     - 36,438
     - 733,043
     - top_place_2.rst
   * - top-place-s55
     - b23739e
     - bce_top
     - place
     - -0.728
     - -82.9
     - -
     - -
     - -
     - 31,013
     - 733,918
     - top_place_2.rst
   * - top-place-3
     - b23739e
     - bce_top
     - place
     - +0.003
     - 0
     - -
     - -
     - -
     - 30,156
     - 715,351
     - top_place_2.rst
   * - top-place-4
     - b23739e
     - bce_top
     - place
     - +0.005
     - 0
     - -
     - -
     - -
     - 30,133
     - 714,785
     - top_place_2.rst
   * - top-place-5
     - d244f8f
     - bce_top
     - place
     - -0.003
     - -0.004
     - -
     - -
     - -
     - 30,024
     - 713,598
     - top_place_2.rst
   * - tile-signoff-1
     - c24fc59
     - bce_tile
     - signoff (routed layout of tile-finish-1)
     - -0.488
     - -3.05
     - +0.044
     - -
     - 0
     - 20,731
     - 299,485
     - tile_signoff_1.rst
   * - tile-finish-2
     - c907625
     - bce_tile
     - finish (routed, GDS)
     - +0.175
     - 0
     - -
     - -
     - 0
     - 19,454
     - 293,207
     - tile_route_2.rst
   * - tile-signoff-2
     - c907625
     - bce_tile
     - signoff (routed layout of tile-finish-2)
     - -0.218
     - -0.44
     - +0.048
     - -
     - 0
     - 19,454
     - 293,207
     - tile_route_2.rst
   * - tile-finish-3
     - fb1a0f7
     - bce_tile
     - route (stopped: GRT-0232 in antenna repair, then 14 shorts after 31 iterations)
     - -0.037 (clock tree)
     - -
     - -
     - 22 gcells
     - 14
     - 19,449
     - 293,517
     - tile_route_3.rst
   * - trial-top-3
     - 0063184
     - bce_top
     - clock tree (trial)
     - -0.964
     - -183.6
     - -
     - -
     - -
     - 34,025
     - 850,698
     - top_clock_1.rst
   * - trial-top-4
     - 0063184
     - bce_top
     - clock tree (trial)
     - -3.483
     - -295.3
     - -
     - -
     - -
     - 33,797
     - 846,222
     - top_clock_1.rst
   * - trial-top-5
     - 0063184
     - bce_top
     - global route (trial)
     - -2.686 (clock tree)
     - -156.0
     - -
     - 5,018 gcells
     - -
     - 33,398
     - 864,569
     - top_route_1.rst
   * - top-place-6
     - 0063184
     - bce_top
     - place
     - -0.013
     - -0.022
     - -
     - -
     - -
     - 30,154
     - 718,738
     - top_clock_1.rst
   * - top-cts-1
     - 5ebadea
     - bce_top
     - clock tree
     - -2.541
     - -251.0
     - -
     - -
     - -
     - 33,661
     - 845,648
     - top_clock_1.rst
   * - tile-finish-4
     - 5ebadea
     - bce_tile
     - detailed route (1 short from about iteration 20; stopped at iteration 46 of 64)
     - -0.037 (clock tree)
     - -
     - -
     - -
     - 1
     - -
     - -
     - tile_route_3.rst
   * - tile-signoff-3
     - 6239321
     - bce_tile
     - signoff --record (routed layout of tile-finish-2)
     - -0.218
     - -0.44
     - +0.048
     - -
     - 0
     - 19,454
     - 293,207
     - tile_route_2.rst
   * - trial-top-6
     - be62204 (trial)
     - bce_top
     - placement failed (DPL-0036, 40 cells)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - top_route_2.rst
   * - trial-top-7
     - be62204 (trial)
     - bce_top
     - global route (trial)
     - -2.605 (clock tree)
     - -305.0
     - -
     - 0
     - -
     - 34,472
     - 859,269
     - top_route_2.rst
   * - trial-top-8
     - 5ebadea (trial)
     - bce_top
     - global route (trial)
     - -2.541 (clock tree)
     - -251.0
     - -
     - 5,607 in 4,495 gcells
     - -
     - 33,661
     - 845,648
     - top_route_2.rst
   * - tile-finish-5
     - 28a832b
     - bce_tile
     - finish (routed, GDS)
     - -1.077
     - -5.12
     - -
     - -
     - 3 shorts
     - 19,563
     - 294,709
     - tile_route_4.rst
   * - top-place-7
     - 814d7e4
     - bce_top
     - place (tile views from its clock-tree stage)
     - -1.017
     - -5.21
     - -
     - -
     - -
     - 30,161
     - 719,157
     - top_route_3.rst
   * - top-cts-2
     - 814d7e4
     - bce_top
     - clock tree
     - -2.605
     - -305.0
     - -
     - -
     - -
     - 34,472
     - 859,269
     - top_route_3.rst
   * - top-finish-1
     - 0b46c3c
     - bce_top
     - finish (routed, GDS)
     - -3.054
     - -338.2
     - -
     - 0
     - 0
     - 36,111
     - 884,794
     - top_route_3.rst
   * - tile-signoff-4
     - 28a832b
     - bce_tile
     - signoff run (routed layout of tile-finish-5)
     - -1.077
     - -5.12
     - +0.034
     - -
     - 1 short
     - 19,563
     - 294,709
     - tile_route_4.rst
   * - tile-signoff-5
     - d32513a
     - bce_tile
     - signoff --record (same layout)
     - -1.077
     - -5.12
     - +0.034
     - -
     - 1 short
     - 19,563
     - 294,709
     - tile_route_4.rst
   * - top-signoff-1
     - 0b46c3c
     - bce_top
     - signoff run, stopped after the structure check (top-finish-1)
     - -
     - -
     - -
     - -
     - -
     - 36,111
     - 884,794
     - top_route_3.rst
   * - top-signoff-2
     - 0b46c3c
     - bce_top
     - signoff run (top-finish-1, streamed again)
     - -3.054
     - -338.7
     - -0.262
     - -
     - 0
     - 36,111
     - 884,794
     - top_route_3.rst
   * - top-place-8
     - d32513a
     - bce_top
     - place (finished tile views)
     - -1.012
     - -5.19
     - -
     - -
     - -
     - 30,206
     - 720,339
     - top_route_3.rst
   * - top-cts-3
     - d32513a
     - bce_top
     - clock tree
     - -1.921
     - -187.0
     - -
     - -
     - -
     - 33,780
     - 870,961
     - top_route_3.rst
   * - top-finish-2
     - d32513a
     - bce_top
     - finish (routed, GDS)
     - -7.497
     - -611.9
     - -
     - 0
     - 0
     - 37,608
     - 929,102
     - top_route_3.rst
   * - top-signoff-3
     - 3287df8
     - bce_top
     - signoff --record (top-finish-2)
     - -7.497
     - -609.9
     - -0.987
     - -
     - 0
     - 37,608
     - 929,102
     - top_route_3.rst
   * - handoff-1
     - 80b8b9d
     - both
     - hand-off views and Liberty check (tile-finish-5, top-finish-2)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - handoff_1.rst
   * - top-floorplan-1
     - ec28d00
     - bce_top
     - floorplan (synthesis and floorplan stage only)
     - -
     - -
     - -
     - -
     - -
     - 23,623
     - 650,711
     - top_floorplan_1.rst
   * - top-floorplan-2
     - a6e76f0
     - bce_top
     - floorplan (synthesis and floorplan stage only)
     - -
     - -
     - -
     - -
     - -
     - 24,047
     - 669,388
     - top_floorplan_1.rst
   * - top-place-td1
     - 966bb5a
     - bce_top
     - place (timing-driven, tile chains cut)
     - +0.044
     - 0
     - -
     - -
     - -
     - 30,518
     - 710,111
     - top_place_timing_driven.rst
   * - top-place-td2
     - b81491c
     - bce_top
     - place (timing-driven)
     - +0.069
     - 0
     - -
     - -
     - -
     - 30,309
     - 708,356
     - top_place_timing_driven.rst
   * - top-cts-td2
     - b81491c
     - bce_top
     - clock tree
     - -0.714
     - -47.4
     - +0.05
     - -
     - -
     - 33,541
     - 835,145
     - top_place_timing_driven.rst
   * - tile-s8-band
     - c470397
     - bce_tile
     - global route (trial): pins over 90%, a 60 um band at 50% and a diode at each input
     - -
     - -
     - -
     - 1,247 gcells
     - -
     - -
     - -
     - tile_route_5.rst
   * - tile-s8-diodes
     - c470397
     - bce_tile
     - global route (trial): pins over 90%, a diode at each input
     - +0.332 (cts)
     - 0
     - -
     - 276 gcells
     - -
     - -
     - -
     - tile_route_5.rst
   * - tile-t90
     - 46a952a
     - bce_tile
     - global route (trial): pins over 90%
     - -1.320
     - -
     - -
     - 0
     - -
     - -
     - -
     - tile_route_5.rst
   * - tile-t70
     - 46a952a
     - bce_tile
     - global route (trial): pins over 70%
     - -0.467
     - -
     - -
     - 0
     - -
     - -
     - -
     - tile_route_5.rst
   * - tile-eco-1
     - ec617d8
     - bce_tile
     - ECO stage (trial) on tile-finish-5's routed database
     - +0.020 (repair)
     - -
     - -
     - -
     - DRT-1010
     - -
     - -
     - tile_route_5.rst
   * - tile-eco-2
     - 46a952a
     - bce_tile
     - ECO stage (trial), neighbours free to move: stopped
     - +0.020 (repair)
     - -
     - -
     - -
     - 39 after an hour
     - -
     - -
     - tile_route_5.rst
   * - tile-finish-6
     - 72086af
     - bce_tile
     - eco (stopped)
     - -1.130 (route), +0.131 (eco repair)
     - -6.379 (route)
     - -
     - 0
     - 26 (route), 93 to 3,095 (eco)
     - 19,627
     - 295,147
     - tile_route_5.rst
   * - top-a
     - 48cf9d9
     - bce_top
     - global route (trial, tile-finish-5 views)
     - -0.189 (place), -0.747 (cts)
     - -
     - -
     - 0
     - -
     - -
     - -
     - top_route_4.rst
   * - top-c
     - a0e20e8
     - bce_top
     - finish (trial driver, clock script of e66daeb, tile-finish-5 views)
     - +0.070
     - 0
     - met
     - 0
     - 0
     - 36,345
     - 870,259
     - top_route_4.rst
   * - top-signoff-trial-c
     - a0e20e8
     - bce_top
     - signoff run -D build=FOLDER (top-c)
     - met
     - 0
     - met
     - -
     - see record
     - 36,345
     - 870,259
     - top_route_4.rst
   * - top-d
     - 3aafa1e
     - bce_top
     - finish (trial driver, from top-c's clock-tree database)
     - +0.023
     - 0
     - +0.049 (sign-off)
     - 0
     - 0
     - 36,458
     - 873,420
     - top_route_4.rst
   * - tile-s9-a
     - branch of 0070102
     - bce_tile
     - route (stopped, GRT-0232)
     - +0.030 (place)
     - -
     - -
     - congestion too high
     - -
     - -
     - -
     - tile_route_6.rst
   * - tile-s9-b
     - branch of 0070102
     - bce_tile
     - views (make on a branch)
     - +0.109
     - 0
     - +0.035 (eco, flow)
     - 0
     - 0
     - 19,608
     - 295,080
     - tile_route_6.rst
   * - tile-finish-7
     - 3a0b1eb
     - bce_tile
     - views
     - +0.109
     - 0
     - +0.035 (eco, flow)
     - 0
     - 0
     - 19,608
     - 295,080
     - tile_route_6.rst
   * - top-e
     - branch of 0070102
     - bce_top
     - route (trial driver, stopped in the repair)
     - -0.958 (global routes, after repair)
     - -
     - -
     - -
     - -
     - -
     - -
     - top_route_5.rst
   * - top-f
     - 3a0b1eb
     - bce_top
     - finish (trial driver, from top-d's routed database)
     - +0.021
     - 0
     - +0.049 (sign-off)
     - 0
     - 0
     - -
     - -
     - top_route_5.rst
   * - tile-finish-8
     - 674e8bd
     - bce_tile
     - views
     - +0.109
     - 0
     - +0.052 (sign-off)
     - 0
     - 0
     - 19,608
     - 295,080
     - tile_route_6.rst
   * - tile-signoff-6
     - 674e8bd
     - bce_tile
     - signoff --record (tile-finish-8): SIGNOFF PASS
     - +0.109
     - 0
     - +0.052
     - -
     - 0
     - 19,608
     - 295,080
     - tile_route_6.rst
   * - top-finish-3
     - 674e8bd
     - bce_top
     - route (make in a second checkout, stopped by signal 11)
     - +0.194 (place), -0.031 (cts)
     - -
     - -
     - -
     - -
     - -
     - -
     - top_route_5.rst
   * - top-finish-4
     - 085d61f
     - bce_top
     - finish (tile-finish-8 views)
     - +0.208
     - 0
     - +0.048 (sign-off)
     - 0
     - 0
     - 36,859
     - 893,904
     - top_route_5.rst
   * - top-signoff-4
     - 085d61f
     - bce_top
     - signoff --record (top-finish-4): SIGNOFF PASS
     - +0.208
     - 0
     - +0.048
     - -
     - 0
     - 36,859
     - 893,904
     - top_route_5.rst
   * - tile-signoff-release-trial
     - 085d61f
     - bce_tile
     - signoff --release on tile-finish-8 in the project's build folder (not a clean checkout): SIGNOFF PASS, 30 checks
     - +0.109
     - 0
     - +0.052
     - -
     - 0
     - 19,608
     - 295,080
     - top_route_5.rst
   * - top-signoff-release-trial
     - 085d61f
     - bce_top
     - signoff --release on top-finish-4 in the project's build folder (not a clean checkout): SIGNOFF PASS, 32 checks
     - +0.208
     - 0
     - +0.048
     - -
     - 0
     - 36,859
     - 893,904
     - top_route_5.rst
   * - release-run-1
     - a287424
     - both
     - make signoff on a clean checkout (empty build): both layouts equal to tile-finish-8 and top-finish-4; tile SIGNOFF PASS, top SIGNOFF FAIL on rebuilt only; project-check step stopped, the checks run by their own targets
     - +0.109 / +0.208
     - 0
     - +0.052 / +0.048
     - 0
     - 0
     - 19,608 / 36,859
     - 295,080 / 893,904
     - release_run_1.rst
   * - release-run-1b
     - 746e6e5
     - bce_top
     - make handoff and make signoff-top on a clean checkout with release-run-1's layouts: SIGNOFF PASS, 32 checks
     - +0.208
     - 0
     - +0.048
     - -
     - 0
     - 36,859
     - 893,904
     - release_run_1.rst
   * - tile-finish-9
     - d463657
     - bce_tile
     - views (no ``sg13g2_buf_1`` in repairs)
     - +0.177
     - 0
     - +0.053 (sign-off)
     - 0
     - 0
     - 19,512
     - 297,162
     - tile_route_7.rst
   * - tile-signoff-7
     - 0a33c18
     - bce_tile
     - signoff --record (tile-finish-9): SIGNOFF PASS
     - +0.177
     - 0
     - +0.053
     - -
     - 0
     - 19,512
     - 297,162
     - tile_route_7.rst
   * - top-finish-5
     - 736b040
     - bce_top
     - finish (tile-finish-9 views, ``sg13g2_buf_8`` outputs)
     - +0.374
     - 0
     - +0.048 (sign-off)
     - 0
     - 0
     - 36,732
     - 903,910
     - top_route_6.rst
   * - top-signoff-5
     - 274b862
     - bce_top
     - signoff --record (top-finish-5): SIGNOFF PASS
     - +0.374
     - 0
     - +0.048
     - -
     - 0
     - 36,732
     - 903,910
     - top_route_6.rst
   * - release-run-2
     - 274b862
     - both
     - release of version 1.0: make signoff and make handoff on a clean checkout (empty build), then signoff --release on each level; both layouts equal to tile-finish-9 and top-finish-5; SIGNOFF PASS at both levels (30 and 32 checks) in make signoff and under --release; project checks pass except check-liberty, so make signoff ends in FAIL
     - +0.177 / +0.374
     - 0
     - +0.053 / +0.048
     - 0
     - 0
     - 19,512 / 36,732
     - 297,162 / 903,910
     - release_run_2.rst
   * - tile-spares-1
     - 94593ee
     - bce_tile
     - route, stopped in detailed routing's eighth iteration with 82 violations left; spare clusters up to 60 um from the pin edge
     - +0.305 (cts)
     - 0
     - -
     - -
     - 82
     - 19,713 (cts)
     - 301,265 (cts)
     - spares_1.rst
   * - tile-spares-2
     - 5cc922a
     - bce_tile
     - finish and signoff: every check passes but rebuilt (no hand-off views in its build folder); 272 spare cells
     - +0.129 (sign-off)
     - 0
     - +0.061 (sign-off)
     - -
     - 0
     - 19,841
     - 302,384
     - spares_1.rst
   * - top-place-spares-1
     - 5cc922a
     - bce_top
     - cts, on tile-spares-2's views; 1,156 spare cells; placement +0.089 ns
     - -0.176 (cts)
     - -0.530
     - -
     - -
     - -
     - 36,803 (cts)
     - 907,723 (cts)
     - spares_1.rst
   * - top-place-spares-2
     - 96a8a26
     - bce_top
     - place, with the metal revision's RTL; 1,156 spare cells and the 8 revision tie cells in pairs beside the register port; flow setup slack +0.078 ns with scan enable free
     - +0.243
     - 0
     - -
     - -
     - -
     - 32,104
     - 763,080
     - spares_1.rst
   * - tile-place-s11
     - 0f53296
     - bce_tile
     - cts, stopped in hold repair (RSZ-3009 on win_taps[11]); port buffers fixed at their pins, instances dont_touch
     - +0.021 (place)
     - 0
     - -
     - -
     - -
     - 18,716 (place)
     - 280,497 (place)
     - port_buffers_1.rst
   * - tile-finish-10
     - f782208
     - bce_tile
     - finish and views (trial, scratch changes: port nets dont_touch); 520 port buffers, median 44.3 ohm from the pin; Liberty check of the written views 18.5 / 19.0 / 37.3 ps at 0.6 pF, 0.00 ps after re-timing
     - +0.392
     - 0
     - +0.05 (cts)
     - -
     - 0
     - 19,512
     - 297,340
     - port_buffers_1.rst
   * - top-place-s11-a to -f
     - f782208 to f78e88f, with changes not yet committed
     - bce_top
     - place, six trials of the port buffers at the top's pins; each stopped or failed the floorplan check (see the record)
     - +0.119 to +0.129 where placed
     - 0
     - -
     - -
     - -
     - -
     - -
     - port_buffers_1.rst
   * - top-place-s11-g
     - e367f17
     - bce_top
     - place, with the spare cells and the revision RTL; 267 port buffers within their bounds (worst 41.97 um)
     - +0.258
     - 0
     - -
     - -
     - -
     - 32,021
     - -
     - port_buffers_1.rst
   * - release-run-3
     - e367f17, then f47d4a3
     - both
     - make release in a clone with an empty build folder (--record on the levels' sign-off, uncommitted); first attempt stopped after the tile's antenna miss (202.39 against 200 on one net); second attempt at f47d4a3: tile-finish-11 and top-finish-6, every sign-off check passing but rebuilt (1.0's views committed) and the top's levels; every project check passes, check-liberty at 0.00 ps
     - +0.327 / +0.370
     - 0
     - +0.048 / +0.047
     - 0
     - 0
     - 19,767 / 37,560
     - 301,706 / 909,987
     - release_run_3.rst
   * - release-run-4
     - 05de65c, then 49be12a
     - both
     - release of version 1.1: make release on a clean clone with an empty build folder, pulled to 49be12a (sign-off record, empty pending list) before its sign-off step; layouts byte for byte those of release-run-3; SIGNOFF PASS at both levels (30 and 32 checks) in make signoff and under --release; every project check passes
     - +0.327 / +0.370
     - 0
     - +0.048 / +0.047
     - 0
     - 0
     - 19,767 / 37,560
     - 301,706 / 909,987
     - release_run_4.rst
   * - tile-finish-12
     - 7eff5ac
     - bce_tile
     - finish and views, rebuilt from an empty build folder with the route script's corrected comment; final.def, LEF and the three Liberty views byte for byte those of tile-finish-11
     - +0.327
     - 0
     - +0.048
     - 0
     - 0
     - 19,767
     - 301,706
     - stats_cmd_drop_1.rst
   * - top-finish-7
     - 7c60b13
     - bce_top
     - finish, from synthesis, with the dropped-STATS_CMD mend; its sign-off run top-signoff-7 failed electrical on one pin (tpl_wdata[4] flop, 607.1 fF against 600) and was stopped
     - +0.469 (flow)
     - 0
     - -
     - 0
     - -
     - 37,919
     - 922,236
     - stats_cmd_drop_1.rst
   * - top-finish-8
     - 5fa3816
     - bce_top
     - ECO and finish again from top-finish-7's routed database, with the ECO's electrical round on re-extracted wires (1 miss, 13 buffers in 9 nets, 22 nets routed, 0 router violations)
     - +0.457
     - 0
     - +0.052
     - 0
     - 0
     - 37,936
     - 922,492
     - stats_cmd_drop_1.rst
   * - tile-signoff-9, top-signoff-8
     - 5fa3816
     - both
     - make signoff with --record on both levels: SIGNOFF PASS (29 and 31 checks; record not applicable in a recording run); every project check passes
     - +0.327 / +0.457
     - 0
     - +0.048 / +0.052
     - 0
     - 0
     - 19,767 / 37,936
     - 301,706 / 922,492
     - stats_cmd_drop_1.rst
   * - tile-signoff-10, top-signoff-9
     - 95d2b90
     - both
     - signoff run on each level with its own --out, after the record was committed: SIGNOFF PASS (30 and 32 checks, record included); figures equal to tile-signoff-9 and top-signoff-8
     - +0.327 / +0.457
     - 0
     - +0.048 / +0.052
     - 0
     - 0
     - 19,767 / 37,936
     - 301,706 / 922,492
     - stats_cmd_drop_1.rst
