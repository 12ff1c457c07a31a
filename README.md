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

The design is **not signed off**. The slice, shrunk to its outline goal,
gives SIGNOFF PASS in its whole `signoff` run (27 checks, slice_route_5,
slice flow of commit 401a9c7, runs/signoff.csv). The top was rebuilt on the
shrunk slices with a designed core_clk H-tree and the registered delay-line
write: synthesis to global routing at commit c61a813 on the views of
slice_route_3, and the closing ECO (make peacock_bae.eco_fix) at commit
22dbc13 on the same views, with the GDS merged with slice_route_5. Its whole
`signoff` run at commit 1edbf29 fails (see the table and runs/top_clock_tree.rst);
seven of its checks could not read the netlist, whose trunk buffers and nets
shared names, and ran again on the database with those nets renamed
(scripts/rename_trunk_nets.tcl).
Because the slice changed after the top was built, a `make` at the current
commit rebuilds the top from synthesis on slice_route_5.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk period, slice | 976.5625 ps | met: setup +0.7 ps (SS), hold +8.4 ps, every mode and corner | slice_route_5, signoff |
| core_clk period, top | 976.5625 ps | setup -19.1 ps (SS, 1 endpoint, logger SRAM read data into the log sender, an estimate on the SRAM's typical view); hold met (+2.3 ps); measured with the trunk nets renamed | eco_fix_2, signoff |
| Flat timing, slices and top | met | func setup -32.6 ps SS (10 endpoints), hold -13.5 ps FF (11 endpoints); shift met at SS and FF; 13 trunk nets read as partly open from the SPEF | eco_fix_2, figures-flat |
| Placed WNS within 5% of the period | >= -49 ps | slice -0.1 ps (slice_place_2); top +0.55 ps after the tree, +0.12 ps after global routing | slice_place_2, top_route_4 |
| Sustained element rate | 8 core cycles per sample per lane | 8.000 | bench workload |
| Sustained beam-set rate | 256 core cycles per set per channel | 256.000 | bench workload |
| Slice size | about 50,000 cells (corrected from the estimate of 24,000) | 49,619 at synthesis, 50,802 placed after routing | slice_synth_phases, slice_route_5 |
| Top size | about 33,000 cells (corrected from the estimate of 16,000) | 34,291 at synthesis (Yosys count with the 19 macros, after the delay-line write register), 46,314 placed after the ECO | top_route_4, eco_fix_2 |
| Slice utilization | 58% | 57.1% routed | slice_route_5, figures-area |
| Top utilization (north strip and SRAM column) | 53% | 21.1% (out of reach: see the plan's Sizes) | figures-area on eco_fix_2 |
| Channels between slices | <= 10 um | 9.954 to 10.002 um (site snapping puts six channels 2 nm over) | figures-area on eco_fix_2 |
| Block aspect and outline | about 4:1; goals 13,000 um2 (slice), 194,000 um2 (top) | slice 92.3 x 138.2 um, 12,758 um2; top 908.1 x 211.1 um, 191,700 um2, 4.3:1 | slice_route_5, top_route_4 |
| core_clk insertion and skew, slices and top | <= 595 ps, <= 100 ps | 590.0 ps, 91.1 ps (top registers 498.8 to 590.0 ps, slices' flops 545.1 to 588.0 ps; slice alone 247.3 ps, 25.3 ps) | figures-clock on eco_fix_2 with its trunk nets renamed, on sign-off's SS parasitics |
| Port-register skew, top | within 49 ps of the mean | passes (clocks check, eco_fix_2) | eco_fix_2, signoff |
| Clock pin slew, top | <= 60 ps (TT) | 133.0 ps on 23 pins (delay-line debug registers and others) | eco_fix_2, signoff |
| rx_clk insertion and skew | <= 350 ps, <= 80 ps | 130.8 ps, 23.5 ps; 143.8 ps and 23.5 ps over all eight placements | figures-clock |
| Gray pointer buses, slice alone and all eight placements | <= 800 ps to the synchronizer, <= 250 ps bit-to-bit skew | SS: write 112.2 ps (skew 30.1 ps), read 118.8 ps (skew 34.1 ps); FF: write 59.8 ps (18.5 ps), read 61.5 ps (17.8 ps) | figures-gray on slice_route_5 and eco_fix_2 (Gray pointer skew record in runs) |
| Lane realignment after link restarts | every lane on one sample, skews up to 40 ns with drift, no buffer overflow or underflow | every lane on one sample in all 6 rounds of 5 seeds, RTL and netlist alike; largest fill 19 of 32 (testbench estimate); no overflow; UNDERFLOWS counts 1 on every lane after the rearm in seeds 1 and 5, a fault of the buffer's count | realign-record on RTL and on the netlists of eco_fix_2 and slice_route_5 (Lane realignment record in runs) |
| SLVT share | <= 25% of cells | slice 13.0%, top 5.9%, all 12.3% | figures-area on eco_fix_2 |
| Static IR drop | slice <= 0.5%, top <= 1.5% | slice 0.38% (VDD), 0.35% (VSS); top 1.66% (VDD) at a local tap's clock buffer, VSS passes | slice_route_5, eco_fix_2, signoff |
| Power on the workload (TT) | | slice 15.69 mW; top with its slices 142.68 mW | signoff |
| Coverage | 90% lines and branches | slice and top pass (signoff coverage, slice_route_5 and eco_fix_2 runs) | signoff |
| Mutants caught (all / control) | 85% / 70% | slice passes (slice_route_5 run); top 27 of 30 / 15 of 20 (2 more proved equivalent) | signoff mutants |
| Scan chains | every flop in a chain | slice 6,923 flops in 6 chains; top with its slices: not run on eco_fix_2 (60,586 flops through 13 chains on eco_fix_1) | scan-shift |
| Four-state reset | no control output unknown after reset | 677 signals checked, none unknown | four-state |
| Idle power (standard cells, TT) | <= 15% of full load | slice 1.97 of 16.57 mW, 11.9% (slice_route_5); top not measured on eco_fix_2 (14.0% on the earlier eco_fix_1) | idle-power |

## What is closed and what is open

Closed: the specification (doc/plan.rst with the corrected sizes, the outline
goals and the clock plan, doc/interface.rst), the review table
(doc/design_review.rst, rows 20 to 23 for the plan change), the reference
model, the RTL of both levels (frozen at b10bbdd, with the delay-line write
register after it), the self-checking testbench, constraints for both modes,
scan insertion and stitching by placement, and the slice, which meets its
outline goal and gives SIGNOFF PASS in its whole run (27 checks). The top's
core_clk now comes from a designed H-tree to the slices' pins and local
taps: insertion over slices and top is 590.0 ps against 595 ps (996 ps
before), and skew 91.1 ps against 100 ps (304 ps before). The top meets its
outline goal.

Open at the top (signoff/pending and runs/top_clock_tree.rst): setup
-19.1 ps on one logger read path; clock pin slew on 23 pins, which
the ECO's clock slew repair did not reach; 17 slew pins at SS; IR drop
1.66% against 1.5% at a local tap; DRC M6.W.3 on 8 spots of the trunk's
double-width M6; the slice LEF, which changed under the routed top (an
extra pair of supply straps); the top's utilization (21.1%, out of reach by
the plan's derivation); and the channels, 2 nm over 10 um. The net names,
the channel rounding and the trunk's rule are fixed in the scripts for the
next build, which has not run. Scan shift and idle power of the new top
were not run, and CI time was not reduced. The realignment record misses in
two of five seeds, where each slice counts one underflow after a rearm
although its buffer is not empty (runs/realign.rst).

## Using it

Tools: the `signoff` command (the project's sign-off; required), OpenROAD
with ORFS in `$FLOW_HOME`, Yosys with read_slang, Verilator, KLayout, Python 3
with numpy for the model. All are on the project's machines; `.ci/run`
installs the rest.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutant and coverage checks on both levels, the slice flow to placement, early sign-off of both levels and the floorplan check (27 minutes on this machine beside other runs; 41 minutes for commit 4ccf909 beside two sign-off runs) |
| `make lane_slice.place`, `make peacock_bae.place` | a level through placement (stages: synth, floorplan, place, cts, route, finish) |
| `make peacock_bae.eco_fix` | the top's closing ECO from its global route (test_mode spine, repairs, one detailed route), with its own final report and GDS; sign-off reads it |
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
