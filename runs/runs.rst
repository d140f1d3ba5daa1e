Runs
====

One row a run that decided something; the last column names the run record. Slack is at the slow corner in
``func`` mode unless the row says otherwise. Records of the runs are beside
this file.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - tile 1
     - rtu_tile
     - placement
     - -0.035
     - -0.052
     - +0.285 ideal
     - 0.099 (placer)
     - not routed
     - 552,434
     - Tile through placement
   * - tile 2
     - rtu_tile
     - placement
     - -0.764
     - -113.5
     - +0.285 ideal
     - not recorded
     - not routed
     - 492,740
     - Tile through placement
   * - tile 3
     - rtu_tile
     - placement
     - +0.301
     - 0
     - +0.278 ideal
     - 0.098 (placer)
     - not routed
     - 472,575
     - Tile through placement
   * - region 1
     - rtu_region
     - placement
     - +0.375
     - 0
     - not recorded
     - 3,860 edges (trial route)
     - not routed
     - not recorded
     - Region through placement
   * - region 6
     - rtu_region
     - placement
     - +0.424
     - 0
     - -0.696 ideal
     - none (trial route)
     - not routed
     - 275,698 own cells
     - Region through placement
   * - tile E
     - rtu_tile
     - GDS, sign-off
     - +0.154
     - 0
     - +0.054 fast
     - none
     - 0
     - 490,576
     - Tile from placement to GDS, Sign-off
   * - region routed
     - rtu_region
     - GDS
     - +0.212
     - 0
     - -0.023 fast
     - none
     - 0
     - 319,654 own cells
     - Region from placement to GDS, Region hold and antennas after routing
   * - region ECO
     - rtu_region
     - hold ECO, sign-off
     - +0.212
     - 0
     - +0.033 fast
     - none
     - 0
     - 319,654 own cells
     - Region hold and antennas after routing, Sign-off
   * - flat, sign-off RC
     - both
     - flat timing on the final layouts
     - +0.212
     - 0
     - +0.032 fast
     - none
     - 0
     - 20,235 clock sinks
     - Flat timing at the sign-off extraction
   * - release 1.0
     - both
     - make signoff from a clean checkout, sign-off
     - +0.154 tile, +0.212 region
     - 0
     - +0.054 tile, +0.033 region, fast
     - none
     - 0
     - 490,576 tile, 319,654 region own cells
     - Sign-off
   * - DRC, extra rules
     - rtu_region
     - final GDS, kit's whole deck and sign-off DRC
     - 
     - 
     - 
     - 
     - 12,395 markers (kit deck, offgrid and density); sign-off DRC pass
     - 
     - DRC with the kit's extra rules
   * - tower mask ECO, run 1
     - rtu_region
     - patch only (whole cones copied)
     - 
     - 
     - 
     - 
     - 
     - 1,679 cells added, 1,125 removed
     - Tower mask ECO (release 1.1)
   * - tower mask ECO, run 2
     - rtu_region
     - placed from averaged spots, repaired, routed
     - -8.5 before repair
     - 
     - 
     - 12,764 tracks
     - 
     - 854 cells moved over 12 rows
     - Tower mask ECO (release 1.1)
   * - tower mask ECO, release run
     - rtu_region
     - ECO to GDS, hold repaired, sign-off
     - see Sign-off
     - 0
     - see Sign-off
     - none
     - 0
     - 1,511 cells added, 45 removed
     - Tower mask ECO (release 1.1)
   * - views in two timers
     - both
     - hand-off views against the flat design in OpenROAD, releases 1.0 and 1.1
     - +0.021 flat, release 1.1
     - 0
     - +0.033 flat, release 1.1, fast
     - 
     - 
     - worst view difference 13.3 ps (limit 50)
     - Port timing of the hand-off views in two timers
   * - timing ECO, run 1
     - rtu_region
     - buffers and delay cells on release 1.1, routed, sign-off
     - +0.180
     - 0
     - +0.077 fast
     - none
     - 0
     - 75 cells added, 0 removed, moved or resized
     - Timing ECO (release 1.2)
   * - mutant draws, seeds 7, 11 and 13
     - both
     - bench cases for the survivors
     - 
     - 
     - 
     - 
     - 
     - survivors 30 before, 23 after
     - Further mutant draws
   * - timing ECO, release run
     - rtu_region
     - make signoff on a clean checkout of 62b6e9a
     - +0.180
     - 0
     - +0.077 fast
     - none
     - 0
     - 75 cells added; flat +0.178 / +0.077
     - Timing ECO (release 1.2)
   * - views, loaded point
     - both
     - hand-off views against the flat design at 150 ps and 60 fF, releases 1.0 to 1.2
     - 
     - 
     - 
     - 
     - 
     - worst view difference 13.6 ps (limit 50)
     - Timing views at a loaded point
   * - all releases, loaded views check
     - both
     - make signoff on a clean checkout of 10e0316
     - +0.180
     - 0
     - +0.077 fast
     - none
     - 0
     - same figures as the run on 62b6e9a
     - Timing views at a loaded point
   * - grade tile, first route
     - rtu_tile_160
     - sign-off, routed
     - +0.075 (pass-through), +0.221 (registers)
     - 0
     - +0.072 fast
     - none
     - 0
     - 494,996 (69.33%)
     - The 160 MHz grade (release 2.0)
   * - grade region R1
     - rtu_region_160
     - placement and global route, base scripts
     - -0.429 placed, +0.067 at global route
     - 
     - 
     - 
     - not routed
     - 
     - The 160 MHz grade (release 2.0)
   * - grade region R3
     - rtu_region_160
     - global route, capture flops and reset tree
     - -0.338 (scan_en, flow only)
     - 
     - 
     - 
     - not routed
     - 
     - The 160 MHz grade (release 2.0)
   * - grade region R4
     - rtu_region_160
     - sign-off, routed and hold stage
     - +0.234
     - 0
     - +0.031 fast
     - 3 gcell edges, free tracks
     - 0; extraction failed on 379 reset tree nets
     - 
     - The 160 MHz grade (release 2.0)
   * - grade region R6
     - rtu_region_160
     - sign-off, routed and hold stage
     - +0.255
     - 0
     - +0.030 fast
     - 3 gcell edges, free tracks
     - 0
     - 335,187; power 298.4 mW; flat +0.253 / +0.028
     - The 160 MHz grade (release 2.0)
   * - lock phase ECO, first
     - rtu_region_lock_phase
     - sign-off, routed, new logic fenced in the north band
     - -0.756
     - 
     - 
     - 
     - 
     - 
     - Lock phase fix (release 1.3)
   * - lock phase ECO
     - rtu_region_lock_phase
     - sign-off, routed, setup and hold stages
     - +0.184
     - 0
     - +0.075 fast
     - 
     - 0
     - 94 added, 24 removed; power 279.5 mW; flat +0.182 / +0.077
     - Lock phase fix (release 1.3)
   * - grade region 2.1 R1
     - rtu_region_160
     - sign-off, routed and hold stage
     - -0.474
     - 
     - 
     - 
     - 
     - 
     - The 160 MHz grade (release 2.0)
   * - grade region 2.1 R8
     - rtu_region_160
     - sign-off, routed and hold stage
     - +0.239
     - 0
     - +0.037 fast
     - 
     - 0
     - 339,928; power 298.9 mW; flat +0.238 / +0.037
     - The 160 MHz grade (release 2.0)
   * - low-power tile T1
     - rtu_tile_lp
     - sign-off, routed
     - +0.180
     - 0
     - +0.057 fast
     - 
     - 0
     - 498,815; power 45.6 mW (goal 40.5, open)
     - Low-power base (release 3.0)
   * - low-power region R1
     - rtu_region_lp
     - sign-off, routed and hold stage
     - +0.129
     - 0
     - +0.060 fast
     - 
     - 0
     - power 268.9 mW; one net without parasitics, port buffer, clock slew 170 ps
     - Low-power base (release 3.0)
   * - low-power region R2
     - rtu_region_lp
     - sign-off, routed and hold stage
     - -0.068
     - -0.068
     - 
     - 
     - 
     - APB read-back short
     - Low-power base (release 3.0)
   * - low-power region R5
     - rtu_region_lp
     - sign-off, setup and hold stages
     - +0.163
     - 0
     - +0.060 fast
     - 
     - 0
     - one repeater at 603 fF of 600
     - Low-power base (release 3.0)
   * - low-power region R6
     - rtu_region_lp
     - flat check
     - +0.072
     - 0
     - -0.033 fast
     - 
     - 0
     - flat skew 0.867 ns over 0.7 ns
     - Low-power base (release 3.0)
   * - low-power region R7
     - rtu_region_lp
     - sign-off, setup and hold stages
     - +0.228
     - 0
     - +0.067 fast
     - 
     - 0
     - 339,382; power 270.3 mW (goal 250, open); flat +0.226 / +0.067, skew 0.399
     - Low-power base (release 3.0)
   * - low-power tile T2
     - rtu_tile_lp
     - sign-off, routed
     - +0.102
     - 0
     - +0.069 fast
     - 
     - 0
     - 512,414; four banks, 320 x 2,358.72 um; power 37.90 mW
     - Low-power base (release 3.0)
   * - low-power tile T3
     - rtu_tile_lp
     - sign-off, routed
     - +0.121
     - 0
     - +0.061 fast
     - 
     - 0
     - 517,627; turn that corrects itself; power 38.57 mW
     - Low-power base (release 3.0)
   * - low-power tile T4
     - rtu_tile_lp
     - sign-off, routed
     - +0.142
     - 0
     - +0.075 fast
     - 
     - 0
     - 519,245; side pins from the north edge; power 39.40 mW
     - Low-power base (release 3.0)
   * - low-power region R8
     - rtu_region_lp
     - slack, setup and hold stages
     - -0.017
     - -0.017
     - +0.065 fast
     - 
     - 
     - APB read-back, a22oi_1 on 146 fF
     - Low-power base (release 3.0)
   * - low-power region R9
     - rtu_region_lp
     - slack, setup and hold stages
     - +0.192
     - 0
     - +0.065 fast
     - 
     - 
     - weak drivers sized or buffered
     - Low-power base (release 3.0)
   * - low-power region R10
     - rtu_region_lp
     - slack, setup and hold stages
     - +0.223
     - 0
     - +0.062 fast
     - 
     - 
     - neighbor pins 45.36 um off release 1.3's
     - Low-power base (release 3.0)
   * - low-power region R11
     - rtu_region_lp
     - sign-off, setup and hold stages
     - +0.528
     - 0
     - +0.060 fast
     - 
     - 0
     - power 246.8 mW; flat +0.260 / +0.060, skew 0.276
     - Low-power base (release 3.0)
   * - DRC, extra rules, release 3.0
     - rtu_region_lp
     - hand-off GDS, kit's whole deck
     - 
     - 
     - 
     - 
     - 12,388 markers (offgrid and density)
     - 
     - DRC with the kit's extra rules
   * - antenna, stricter deck
     - rtu_region, six releases
     - hand-off GDS, copy of the kit's antenna deck
     - 
     - 
     - 
     - 
     - 0 markers in each (kit's deck on 3.0: 0)
     - 
     - Antennas with a stricter copy of the kit's deck
   * - release 1.3 ECO with the mends, run A
     - rtu_region_lock_phase
     - routed, sign-off slack
     - -0.410
     - 
     - 
     - 
     - 
     - 
     - COEF taps and the core reset crossing
   * - release 1.3 ECO with the mends, run C
     - rtu_region_lock_phase
     - sign-off, setup and hold stages
     - +0.149
     - 0
     - +0.063 fast
     - 
     - 0
     - 221 cells added, 116 removed; power 279.7 mW
     - COEF taps and the core reset crossing
   * - release 2.1 region with the mends
     - rtu_region_160
     - sign-off, hold stage at 0.07 ns
     - +0.181
     - 0
     - +0.065 fast
     - 
     - 0
     - power 298.8 mW; flat +0.182 / +0.026
     - COEF taps and the core reset crossing
   * - release 3.0 region with the mends
     - rtu_region_lp
     - sign-off, setup and hold stages
     - +0.155
     - 0
     - +0.058 fast
     - 
     - 0
     - power 245.4 mW; flat +0.155 / +0.058, skew 0.296
     - COEF taps and the core reset crossing
   * - release 1.3 ECO with core ready, run D
     - rtu_region_lock_phase
     - routed, sign-off slack
     - -0.139
     - 
     - 
     - 
     - 
     - 
     - Core ready after the APB reset
   * - release 1.3 ECO with core ready, run E
     - rtu_region_lock_phase
     - setup stage, buffers after weak drivers
     - +0.095
     - 0
     - +0.077 fast
     - 
     - 
     - clock slew 241 ps, reset pin slew 2.86 ns over limits
     - Core ready after the APB reset
   * - release 1.3 ECO with core ready, run G
     - rtu_region_lock_phase
     - last layout on kept spots, ties split
     - +0.052
     - 0
     - +0.077 fast
     - 
     - 0
     - every sign-off item but the 0.1 ns goal
     - Core ready after the APB reset
   * - release 1.3 ECO with core ready, run J
     - rtu_region_lock_phase
     - setup stage sizes by load
     - +0.090
     - 0
     - +0.077 fast
     - 
     - 
     - 237 cells added, 49 removed; goal 0.1 ns open
     - Core ready after the APB reset
   * - release 2.1 region with core ready, R1
     - rtu_region_160
     - routed, sign-off slack
     - +0.155
     - 
     - 
     - 
     - 
     - recovery -0.065 (delay cells at the reset root)
     - Core ready after the APB reset
   * - release 2.1 region with core ready, R2
     - rtu_region_160
     - sign-off, hold stage
     - +0.155
     - 0
     - +0.070 fast
     - 
     - 0
     - recovery +1.23; power 297.8 mW
     - Core ready after the APB reset
   * - release 3.0 region with core ready
     - rtu_region_lp
     - sign-off, setup and hold stages
     - +0.240
     - 0
     - +0.061 fast
     - 
     - 0
     - power 246.2 mW
     - Core ready after the APB reset
