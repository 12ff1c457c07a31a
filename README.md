# Peacock-BAE

Peacock-BAE is the eight-element beamspace Bluetooth Low Energy acquisition
engine of a ceiling-anchor locator, built on ASAP7 at 1.024 GHz. It receives
eight 3.84 Gb/s 8b/10b ADC lanes, aligns them to one sample instant, forms
eight beams with a spatial transform, searches every beam for advertising
packets on channels 37, 38 and 39, and reports each packet demodulated from
its two strongest beams. An IQ logger keeps 1,024 raw samples of every element
for angle estimation. Results leave on two 64-bit valid/ready streams.

The block has two levels: `lane_slice`, hardened once and placed eight times,
and `peacock_bae`, the top with the transform, the combiner, the logger and
eleven SRAMs.

![Routed top](runs/peacock_bae_route.png)

Both levels give SIGNOFF PASS in their whole `signoff` runs. The slice,
shrunk to its outline goal, passes in 27 checks (slice_route_5, slice flow
of commit 401a9c7); a rebuild of the slice from an empty build folder at
commit e5f18c8 passed again, record check included. The top passes in 29
checks (eco_final): it was rebuilt from synthesis at commit 11df95b on
slice_route_5 (top_route_6), closed on its global route (`make
peacock_bae.eco_fix`), given a clock and timing ECO on its routed database
(`make peacock_bae.eco_post`, stage scripts of commit 7921b57) and a last
timing round (`make peacock_bae.eco_final`, commit 31bdc4f); see
runs/top_route_6.rst. The figures below come from those runs. No `make
signoff` from an empty build folder has been completed for the top's
current flow, and flat timing still misses on one reset path, so the design
is not released.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk period, slice | 976.5625 ps | met: setup +0.7 ps (SS), hold +8.4 ps, every mode and corner | slice_route_5, signoff |
| core_clk period, top | 976.5625 ps | met: setup +19.6 ps (SS), hold +9.0 ps (FF), every mode and corner | eco_final, signoff |
| Flat timing, slices and top | met | func setup -40.5 ps at SS on 1 endpoint (ring_rst_n into slice 7 under the 800 ps reset bound); func hold +8.4 ps (FF), shift met at SS and FF | eco_final, figures-flat |
| Placed WNS within 5% of the period | >= -49 ps | slice -0.1 ps (slice_place_2); top +0.55 ps after the tree, +0.12 ps after global routing | slice_place_2, top_route_4 |
| Sustained element rate | 8 core cycles per sample per lane | 8.000 | bench workload |
| Sustained beam-set rate | 256 core cycles per set per channel | 256.000 | bench workload |
| Slice size | about 50,000 cells (corrected from the estimate of 24,000) | 49,619 at synthesis, 50,802 placed after routing | slice_synth_phases, slice_route_5 |
| Top size | about 33,000 cells (corrected from the estimate of 16,000) | 34,272 at synthesis (Yosys count with the 19 macros), 46,849 placed after the ECO rounds | top_route_6, eco_final |
| Slice utilization | 58% | 57.1% routed | slice_route_5, figures-area |
| Top utilization (north strip and SRAM column) | 53% | 21.7% (out of reach: see the plan's Sizes) | figures-area on eco_final |
| Channels between slices | <= 10 um | 9.906 to 9.954 um | figures-area on eco_final |
| Block aspect and outline | about 4:1; goals 13,000 um2 (slice), 194,000 um2 (top) | slice 92.3 x 138.2 um, 12,758 um2; top 908.1 x 211.1 um, 191,700 um2, 4.3:1 | slice_route_5, top_route_4 |
| core_clk insertion and skew, slices and top | <= 595 ps, <= 100 ps | 593.3 ps, 92.2 ps (top flops 501.2 to 593.3 ps, slices' flops 536.2 to 568.0 ps; slice alone 247.3 ps, 25.3 ps) | figures-clock on eco_final |
| Port-register skew, top | within 49 ps of the mean | 17.4 ps worst (clocks check) | eco_final, signoff |
| Clock pin slew, top | <= 60 ps (TT) | 51.5 ps worst (clocks check) | eco_final, signoff |
| rx_clk insertion and skew | <= 350 ps, <= 80 ps | 130.8 ps, 23.5 ps; 143.8 ps and 23.5 ps over all eight placements | figures-clock |
| Gray pointer buses, slice alone and all eight placements | <= 800 ps to the synchronizer, <= 250 ps bit-to-bit skew | SS: write 112.2 ps (skew 30.1 ps), read 118.8 ps (skew 34.1 ps); FF: write 59.8 ps (18.5 ps), read 61.5 ps (17.8 ps) | figures-gray on slice_route_5 and eco_final (Gray pointer skew record in runs) |
| Lane realignment after link restarts | every lane on one sample, skews up to 40 ns with drift, no buffer overflow or underflow | every lane on one sample in all 6 rounds of 5 seeds, RTL and netlist alike; largest fill 19 of 32 (testbench estimate); no overflow; UNDERFLOWS counts 1 on every lane after the rearm in seeds 1 and 5, a fault of the buffer's count | realign-record on RTL and on the netlists of eco_fix_2 and slice_route_5 (Lane realignment record in runs) |
| SLVT share | <= 25% of cells | slice 13.0%, top 6.3%, all 12.3% | figures-area on eco_final |
| Static IR drop | slice <= 0.5%, top <= 1.5% | slice 0.38% (VDD), 0.35% (VSS); top 1.25% (VDD), 1.33% (VSS) with each SRAM at its 2 or 4 mW floor | slice_route_5, eco_final, signoff |
| Power on the workload (TT) | | slice 15.69 mW; top with its slices 170.4 mW with the SRAM floor | signoff |
| Coverage | 90% lines and branches | slice and top pass (signoff coverage) | slice_route_5, eco_final |
| Mutants caught (all / control) | 85% / 70% | slice passes (slice_route_5 run); top 90% / 80%, with the bench's reset cases | signoff mutants, eco_final |
| Scan chains | every flop in a chain | slice 6,923 flops in 6 chains; top with its slices 60,997 flops in 13 chains, SCAN SHIFT PASS in 65,756 cycles | scan-shift on eco_post and eco_final |
| Four-state reset | no control output unknown after reset | 677 signals checked, none unknown | four-state |
| Idle power (standard cells, TT) | <= 15% of full load | slice 1.97 of 16.57 mW, 11.9% (slice_route_5); top not measured on eco_final (its power step stopped on 3 local-tap clock nets without parasitics in the flow's SPEF; 14.0% on the earlier eco_fix_1) | idle-power |

## What is closed and what is open

Closed: the specification (doc/plan.rst with the corrected sizes, the outline
goals and the clock plan, doc/interface.rst, doc/integration.rst for the chip
team), the review table (doc/design_review.rst), the reference model, the
RTL of both levels (frozen at b10bbdd, with the delay-line write register
after it), the self-checking testbench with the reset cases of the
requirements (runs/reset_tests.rst), constraints for both modes, scan
insertion and stitching by placement, the slice (SIGNOFF PASS at its outline
goal) and the top (SIGNOFF PASS, eco_final). The designed core_clk H-tree
with leaf balancing meets insertion (593.3 ps against 595 ps) and skew
(92.2 ps against 100 ps); the Gray pointer record (runs/gray_skew.rst)
passes in every placement at SS and FF; scan shift passes through all 13
chains of the top with its slices.

Open (signoff/pending): flat timing, where the ring_rst_n port misses its
800 ps bound into slice 7 by 40.5 ps through the repeaters of the global
route ECO's 90 um wire limit; the top's utilization (21.7%, out of reach by
the plan's derivation); idle power of the new top (see the table); and the
realignment record, where each slice counts one underflow after a rearm in
two of five seeds (runs/realign.rst). The clock-reach step of the tree
names its buffers so that one name can begin another's, the fault that
miswired a leaf in the first clock ECO; in this build its farthest
buffer-to-sink span is 102 um against its 60 um reach (timing only), and it
is left as built so that the committed flow reproduces the database. The
top's `make signoff` from an empty build folder has not been run for the
current flow (the one started at e5f18c8 was stopped after the slice's
SIGNOFF PASS, before the routed-database ECO rounds existed), and CI's new
thread split has not been timed.

## Using it

Tools: the `signoff` command (the project's sign-off; required), OpenROAD
with ORFS in `$FLOW_HOME`, Yosys with read_slang, Verilator, KLayout, Python 3
with numpy for the model. All are on the project's machines; `.ci/run`
installs the rest.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutant and coverage checks on both levels, the slice flow to placement, early sign-off of both levels and the floorplan check (27 minutes on this machine beside other runs; 41 minutes for commit 4ccf909 beside two sign-off runs) |
| `make lane_slice.place`, `make peacock_bae.place` | a level through placement (stages: synth, floorplan, place, cts, route, finish) |
| `make peacock_bae.eco_fix` | the top's closing ECO from its global route (test_mode spine, repairs, one detailed route), with its own final report and GDS |
| `make peacock_bae.eco_post`, `make peacock_bae.eco_final` | the clock and timing ECO on the routed top and the last timing round after it, each rerouting only the nets it touched; sign-off reads eco_final |
| `make lane_slice.timing`, `make peacock_bae.timing` | placed timing at both corners |
| `make pictures`, `make pictures-routed` | layout pictures of both levels, placed and routed, into runs/ |
| `make signoff` | both levels to GDS, a whole `signoff run` of each, then the project's figures |
| `make views` | hand-off views of both levels: GDS, LEF, Liberty by corner (one session each), netlist, SPEF, SDC by mode; run on both final databases |
| `make figures` | utilization, channels, SLVT share, clock insertion and skew, Gray bus skew, flat timing |
| `make scan-shift LEVEL=lane_slice` | flushes every scan chain of a level's newest netlist (`scan-shift-fault` must fail) |
| `make idle-power LEVEL=lane_slice` | idle against full-load standard-cell power on a level's routed netlist (`idle-power-fault` must fail) |
| `make four-state` | the four-state reset simulation of the top's RTL (`four-state-fault` must fail) |
| `make realign-record` | the realign run for five seeds on RTL and on the netlists of both levels, and runs/realign.rst from its lines (`realign-record-fault` must fail on planted faults) |
| `python3 model/make_cases.py` | regenerates tests/cases |
| `python3 model/run_chain.py` | runs the reference model end to end on the packet case |

Stages rerun only when the content of their inputs changes. `build/` may be a
link to a cache folder.
