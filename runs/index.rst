Runs
====

Each row is one run that decided something. Its record is the file named in
the first column. Timing is at the slow corner with placement parasitics
unless a later stage is named. Hold is not given before the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - slice_synth_phases
     - lane_slice
     - synthesis at CORR_PHASES 2, 3, 4
     - 
     - 
     - 
     - 
     - 
     - 6,347 / 7,689 / 8,914
   * - slice_place_1 (in slice_place)
     - lane_slice
     - placement, CORR_PHASES 4
     - -12.6
     - -20.3
     - 
     - 
     - 
     - 8,914 at synthesis
   * - slice_place_2 (in slice_place)
     - lane_slice
     - placement, CORR_PHASES 2
     - -0.1
     - -0.1
     - 
     - 
     - 
     - 6,748
   * - top_place_1 (in top_place)
     - peacock_bae
     - detailed placement failed
     - 
     - 
     - 
     - 
     - 
     - 
   * - top_place_2 (in top_place)
     - peacock_bae
     - detailed placement failed
     - 
     - 
     - 
     - 
     - 
     - 
   * - top_place_3 (in top_place)
     - peacock_bae
     - placement
     - -46.8
     - -671.3
     - 
     - 
     - 
     - 5,050 and 9,831 of SRAM
   * - slice_route_1 (in slice_route)
     - lane_slice
     - GDS, whole sign-off run
     - +0.02 at global route
     - 0
     - +15 (margin)
     - 0
     - 0
     - electrical and crossings failed
   * - slice_route_2 (in slice_route)
     - lane_slice
     - GDS, whole sign-off run
     - +13.8 (SS, signed off)
     - 0
     - +6.6 (FF, signed off)
     - 0
     - 0 (router), 0 (deck)
     - 7,226; 53.4% utilization
   * - top_cts_1 (in top_cts)
     - peacock_bae
     - clock tree, placed slice views
     - -1728.1
     - 
     - -2114.9
     - 
     - 
     - 
   * - top_cts_2 (in top_cts)
     - peacock_bae
     - clock tree, global route stopped
     - -396.8
     - -806.6
     - +15 (margin)
     - 2,255 after 3 rounds
     - 
     - 
   * - top_cts_3 (in top_cts)
     - peacock_bae
     - clock tree, hold repair failed
     - -595.0
     - 
     - -386.8
     - 
     - 
     - 
   * - top_cts_4 (in top_cts)
     - peacock_bae
     - global route stopped after 30 rounds
     - -388.8
     - -646.0
     - +15 (margin)
     - not ended
     - 
     - 
   * - top_route_1 (in top_cts)
     - peacock_bae
     - detailed routing of the clock-tree database, outside the make flow
     - -443.8 after the tree
     - -9327.8
     - +15 (margin)
     - 1,045 (flow), 1,098 (own script)
     - 746 after the fifth pass, not ended
     - 
   * - top_cts_5 (in top_route)
     - peacock_bae
     - clock tree, reset term registered, 24 um band
     - -298.0
     - -307.8
     - +15 (margin), 7,351 buffers
     - 0 after one extra round
     - 
     - 
   * - top_cts_6 (in top_route)
     - peacock_bae
     - clock tree, chains along the strip
     - -322.0
     - -48.2
     - +15 (margin), 7,489 buffers
     - 
     - 
     - 
   * - top_cts_7 (in top_route)
     - peacock_bae
     - clock tree, gated subtrees balanced
     - +0.06
     - 0
     - -88.1 (866 buffers, repair stopped)
     - 
     - 
     - 
   * - top_cts_8 (in top_route)
     - peacock_bae
     - clock tree, second hold pass
     - -28.2
     - -326.8
     - +15 (margin), 2,262 buffers
     - 
     - 
     - 
   * - top_route_2 (in top_route)
     - peacock_bae
     - GDS, whole sign-off run stopped after 13 checks had failed or passed
     - -87.0 (SS, signed off)
     - -4,217
     - -44.7 (SS), -43.1 (FF)
     - 0
     - 0 (router), 1 short (sign-off trace)
     - 6,015 and 120,887 of macros
   * - eco_1 (in top_route)
     - peacock_bae
     - ECO with a full reroute, GDS, whole sign-off run
     - -394.1 (SS, signed off)
     - -4,177
     - -16.4 (FF)
     - 0
     - 0
     - 6,144 in the strip and column
   * - eco_2 (in top_route)
     - peacock_bae
     - ECO with the dont-use list, GDS, partial sign-off run
     - -60.4 (SS, signed off)
     - -1,033
     - -33.3 (FF)
     - 0
     - 0
     - 
   * - eco_fix_trial (in top_route)
     - peacock_bae
     - second ECO round on eco_2, routed afresh, partial sign-off run
     - -47.6 (SS, signed off)
     - -2,260
     - -22.4 (FF)
     - 0
     - 0
     - 
   * - top_route_3 (in top_route)
     - peacock_bae
     - synthesis with register arrays mapped word by word, routed to GDS
     - -66.2 (SS, extracted)
     - 
     - -11.0 (extracted)
     - 0
     - 0
     - 33,278 cells at synthesis
   * - eco_3 (in top_route)
     - peacock_bae
     - first ECO round on top_route_3, routed afresh
     - -130.2 (SS, extracted)
     - 
     - -32.9 (extracted)
     - 0
     - 0
     - 
   * - eco_fix_1 (in top_route)
     - peacock_bae
     - second ECO round, incremental global route, GDS, whole sign-off run
     - -70.1 (SS, signed off)
     - -975
     - +2.3 (FF)
     - 0
     - 0
     - 6,112 in the strip and column
   * - slice_route_3 (in slice_shrink)
     - lane_slice
     - outline goal, SLVT clock tree, GDS, whole sign-off run
     - -9.9 (SS, signed off)
     - -22.0
     - +8.4
     - 0
     - 0
     - 7,084, 12,758 um2 die
   * - slice_route_5 (in slice_shrink)
     - lane_slice
     - chain end, east straps and setup margin, GDS, SIGNOFF PASS
     - +0.7 (SS, signed off)
     - 0
     - +8.4
     - 0
     - 0
     - 7,093, 12,758 um2 die
   * - top_cts_trial (in top_clock_tree)
     - peacock_bae
     - H-tree and tap balancing at placement
     - 
     - 
     - 
     - 
     - 
     - 
   * - top_strip_trial (in top_clock_tree)
     - peacock_bae
     - 46.4 um north strip, global routing stopped unconverged
     - +0.5 (after the tree)
     - 
     - 
     - not converged
     - 
     - 
   * - top_route_4 (in top_clock_tree)
     - peacock_bae
     - H-tree top on the shrunk slices, detailed routing stopped at 33 RectOnly violations
     - +0.1 (global route)
     - 0
     - +15 (margin)
     - 0
     - 33 (router)
     - 4,716 at the floorplan
   * - eco_fix_2 (in top_clock_tree)
     - peacock_bae
     - closing ECO from the global route, GDS, whole sign-off run
     - -32.4 (SS, signed off)
     - 
     - -13.5 (FF)
     - 0
     - 0 (router)
     - 
   * - top_route_6 (in top_route_6)
     - peacock_bae
     - rebuilt from synthesis on slice_route_5, closing ECO from the global route, GDS, whole sign-off run
     - -16.1 (SS, signed off)
     - 
     - +5.6 (FF)
     - 0
     - 0
     - 6,330
   * - eco_post (in top_route_6)
     - peacock_bae
     - clock leaf balancing and timing ECO on the routed database, whole sign-off run
     - -13.6 (SS, signed off)
     - 
     - -0.02 (FF)
     - 0
     - 0
     - 
   * - eco_final (in top_route_6)
     - peacock_bae
     - last timing round on the routed database, whole sign-off run: SIGNOFF PASS
     - +19.6 (SS, signed off)
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 6,397
   * - eco_trial4 (in release_1)
     - peacock_bae
     - last timing round with the reset budgets on eco_post, sign-off timing group and flat timing
     - +6.4 (SS, signed off)
     - 
     - +9.0 (FF)
     - 0
     - 0 (router)
     - 
   * - release_1 (in release_1)
     - both
     - build from an empty build folder, both levels to GDS, whole sign-off runs: SIGNOFF PASS at both levels
     - slice +0.7, top +6.4 (SS, signed off)
     - 0
     - slice +8.4, top +9.0 (FF)
     - 0
     - 0
     - 7,093 / 6,398
   * - release_2 (in release_2)
     - both
     - last timing round rebuilt on release_1's build (constraints after the wires, port hold at the last gates), whole sign-off runs: SIGNOFF PASS at both levels; flat timing passes in both modes
     - slice +0.7, top +16.6 (SS, signed off); flat +0.7
     - 0
     - slice +8.4, top +9.0 (FF)
     - 0
     - 0
     - 7,093 / 6,398
   * - release_3 (in release_3)
     - both
     - both levels from an empty build folder at the release 1.2 sources; netlists and routes equal release_2's file for file, whole sign-off runs: SIGNOFF PASS at both levels; flat timing passes in both modes
     - slice +0.7, top +16.6 (SS, signed off); flat +0.7
     - 0
     - slice +8.4, top +9.0 (FF)
     - 0
     - 0
     - 7,093 / 6,398
   * - eco_underflow_1 (in eco_underflow)
     - lane_slice
     - underflow ECO with the gates beside the flop and the fill in place; routed clean, 31 nets changed against a goal of 6
     - 
     - 
     - 
     - 
     - 0
     - 
   * - eco_underflow_2 and 3 (in eco_underflow)
     - lane_slice
     - clock rules set aside, then the gates next to the input's driver; both stopped in detailed routing (39 and 34 faults at the first pass)
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco_underflow_4 (in eco_underflow)
     - lane_slice
     - fill taken out before routing; routed clean, 20 nets changed (16 clock nets with only their taper marks lost)
     - 
     - 
     - 
     - 
     - 0
     - 
   * - release_4 (in eco_underflow)
     - both
     - release 1.2 again from an empty build folder and the underflow ECO on it (eco_underflow_5: 2 cells, 6 nets); SIGNOFF PASS lane_slice_eco (28 checks), lane_slice (28) and peacock_bae (30); peacock_bae_eco not signed off (whole run killed for memory after 22 checks)
     - slice +0.7 (both releases), top +16.6 (SS, release 1.2 signed off)
     - 0
     - slice +8.4 (both releases), top +9.0 (FF)
     - 0
     - 0
     - 7,093.4 / 7,093.6 (slice), 6,398 (top)
   * - release_5 (in eco_underflow)
     - both
     - make signoff on release_4's build folder (every stage up to date by digest): SIGNOFF PASS lane_slice (28 checks), lane_slice_eco (29), peacock_bae (30) and peacock_bae_eco (30, figures written to the record); flat timing of both releases passes; four project checks failed in the make run for build reasons and passed alone after the fixes
     - slice +0.7, top +16.6 (SS, both releases)
     - 0
     - slice +8.4, top +9.0 (FF, both releases)
     - 0
     - 0
     - 7,093.4 / 7,093.6 (slice), 6,398 (top)
   * - release_6a (in release_6)
     - lane_slice
     - mended RTL from an empty build folder, routed; sign-off fails electrical (``test_mode`` slew 0.3626 ns against 0.32 on 7 pins)
     - 
     - 
     - 
     - 0
     - 
     - 
   * - release_6b (in release_6)
     - lane_slice
     - ``test_mode`` buffered; sign-off fails clocks (clock pin slew 66.6 ps at TT against 60 on 3 pins)
     - +4.3
     - 0
     - +7.4 (FF)
     - 0
     - 
     - 
   * - release_6c (in release_6)
     - lane_slice
     - far clock sinks moved to a nearer leaf; SIGNOFF PASS (27 checks, figures written to the record)
     - +5.7
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 7,193
   * - release_6 top, first pass (in release_6)
     - peacock_bae
     - global route on release_6c's views (flow setup +0.16 ps after the tree and after global routing); die 194,279 um2 against at most 194,000, so stopped in eco_fix and started again with a narrower band
     - 
     - 
     - 
     - 
     - 
     - 
   * - release_6 top, second pass (in release_6)
     - peacock_bae
     - strip band 22.92 um (die 193,291 um2); eco_fix, eco_post (six late clock chains lifted; routed again in a new session after DRT-1231), eco_final (reset paths routed afresh); figures-clock insertion 588.8 ps, skew 87.6 ps; SIGNOFF PASS (29 checks, figures written to the record)
     - +24.8
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 6,388.9
   * - release_7
     - both
     - both levels from an empty build folder in one make signoff; the slice and the top up to eco_post give release_6c's and release_6's figures; eco_final adds 66 buffers on the ring inputs for flat timing's budget reference; SIGNOFF PASS at both levels (27 and 29 checks, figures written to the record); flat timing passes in both modes at both corners
     - +5.7 / +28.8
     - 0
     - +7.2 / +8.9 (FF)
     - 0
     - 0
     - 7,193 / 6,393.8
