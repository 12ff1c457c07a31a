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

![Routed top of release 1.4](runs/peacock_bae_route.png)

## Release 1.4

Release 1.4 is declared on the sources of this commit, with its figures from
run release_7 (runs/release_7.rst): one `make -k -j4 NUM_CORES=8
SIGNOFF_JOBS.peacock_bae=12 SIGNOFF_RECORD="lane_slice peacock_bae"
signoff views` at commit 5e2a64d, which built both levels from an empty
build folder, gave SIGNOFF PASS at both levels, and passed every project
figure and check except the listed miss (the top's utilization).

Release 1.4 mends five faults that were seen at the top's ports on release
1.3 (run record runs/release_6.rst, design review rows 25 to 29):

* A rearm that moves the release phase earlier no longer strands a lane far
  behind the reference: an unaligned lane drops one buffer entry a core
  cycle (elastic buffer).
* A read fetch that meets a core reset returns the value its request read,
  or `accepted` clear: the core reset no longer clears the read holder's
  value (ring node, both levels).
* The silence after a packet no longer detects: a detection also needs
  `8 * recent_energy >= aa_energy` (correlators, reference model and
  interface).
* Packets that end in the same channel sample leave lower channel first
  (combiner).
* A link loss gives one status record, link down, which the lane's later
  alignment loss no longer replaces before it leaves (alignment control).

Each has a test in the testbench that fails on release 1.3's RTL and passes
on the mended RTL at both levels. The interface also closes eight gaps and
one wrong reset value (``DL_DATA``). `make signoff` fails on any failed
project figure that signoff/pending does not list (row 30).

The top's last timing round also delays the ring inputs (row 31). Flat
timing of run release_6 failed hold into the top's ring node (-65.9 ps at
FF), because the ring inputs' budgets count from the mean ring_clk arrival,
which flat timing takes over the whole chip's ring registers (302.5 ps at
FF) and the top's own timing over the top's (514.0 ps). Each ring input now
has a chain of 3 to 10 BUFx2 (66 in all).

Run release_7:

* `lane_slice`: SIGNOFF PASS in 27 checks with the figures of release_6c: setup +5.7 ps at SS, hold +7.2 ps at FF,
  15.72 mW, die 93.2 x 139.3 um (12,985 um2 against at most 13,000),
  coverage 98.9% and 98.3%, mutants 26 of 30 and 20 of 20.
* `peacock_bae`: SIGNOFF PASS in 29 checks: setup +28.8 ps at SS, hold
  +8.9 ps at FF, 170.59 mW, die 915.5 x 211.1 um (193,291 um2 against at
  most 194,000), DRC and LVS pass, IR drop 1.35%, coverage 99.1% and
  98.5%, mutants 27 of 30 and 17 of 20 (survivors as listed in the design
  review). The top's stages up to its last timing round logged
  release_6's slacks and repair and routing counts; the last round differs
  by the ring inputs' chains.
* Flat timing of the top with its eight slices passes in func mode at SS
  (setup +5.7 ps, hold +12.2 ps) and FF (setup +186.2 ps, hold +7.2 ps),
  and in shift mode at SS (+375.2 ps, +37.5 ps) and FF (+594.0 ps,
  +9.1 ps).
* core_clk insertion 589.1 ps and skew 87.9 ps over the slices and the top;
  every Gray bus, channel, rx_clk tree, the slice's utilization and the
  SLVT shares pass; the strip's utilization (21.8%) is the listed miss.
* Scan shift of both levels, the four-state run, idle power of both levels
  (top with its slices 21.365 of 149.732 mW, 14.3%) and the realignment
  record on RTL and netlists (five seeds each, no overflow or underflow)
  pass.

The underflow ECO of release 1.3 (eco/, signoff/lane_slice_eco.toml and
signoff/peacock_bae_eco.toml) is no longer part of the build or CI, because
its change is in the RTL. Its make file, patches and scripts run at commit
5f574fc, where `make eco` and `make signoff` build and sign off release 1.2
and the ECO.

## Release 1.3

Release 1.3 is release 1.2 with the underflow ECO, declared on commit
5f574fc, which records run release_5. Release 1.2 counted a false underflow
in every slice when the first release after a rearm came one cycle after a
read. The ECO changes the count on release 1.2's routed slice by two gates
and six nets, and the top takes the new slice without a change of its own
(runs/eco_underflow.rst). Run release_5 ran `make -k -j4 NUM_CORES=8
SIGNOFF_RECORD="peacock_bae_eco" signoff views views-eco` at commit 578f204
on release_4's build folder and signed off all four configurations:

* `lane_slice_eco`: SIGNOFF PASS in 29 checks: 2 cells added, none removed,
  moved or resized, 6 nets rerouted. Setup +0.7 ps at SS and hold +8.4 ps
  at FF, as in release 1.2.
* `peacock_bae_eco`: SIGNOFF PASS in 30 checks, frozen against eco_final
  with no cell added, removed, moved or resized. Setup +16.6 ps at SS, hold
  +9.0 ps at FF, DRC 0, IR drop 1.33%, 170.45 mW.
* `lane_slice` and `peacock_bae` (release 1.2): SIGNOFF PASS in 28 and 30
  checks.

Four project checks of that make run failed for reasons in the build (memory
and make's jobserver) and passed when run again alone; a whole `make
signoff` after those fixes was not run on release 1.3. Its project checks
(flat timing, scan shift, four-state, idle power, clock and Gray figures,
the ECO's proof and realignment record) are in runs/eco_underflow.rst.

### Release 1.2 as built

Release 1.2 was declared on commit 67ec222, with its figures from run
release_3 (runs/release_3.rst), a build of both levels from an empty build
folder at commit 0c692dd. That build repeated release_2's databases file for
file. What changed from release 1.1 was the testbench: its packets run
sends its case a second time after a reset, which catches one more mutant
of the top's control logic (109).

* `lane_slice`: SIGNOFF PASS in 28 checks (lock included), its record check
  included (the figures equal those of slice_route_5).
* `peacock_bae`: SIGNOFF PASS in 29 checks (lock included), setup +16.6 ps
  at SS, hold +9.0 ps at FF.
* Project checks: scan shift of both levels, the four-state reset run and
  idle power of both levels pass (top 21.047 of 149.641 mW, 14.1%).
* Project figures: flat timing passes in both modes at SS and FF (the
  `rpt_ready` path +42.4 ps at SS); core_clk insertion 591.5 ps and skew
  92.3 ps over the slices and the top; every Gray bus, channel, the
  slice's utilization and the SLVT shares pass.
* Listed miss of release 1.2 alone: the realignment record, in which every
  slice's `UNDERFLOWS` counts 1 after a rearm in two of five seeds
  (runs/realign.rst). Release 1.3 corrects it.

Listed as missed in both releases (signoff/pending), with its cause: the
top's utilization, 21.7% of the north strip and the delay-line column
against 53%, out of reach at the slices' outline (plan, Sizes). Release
1.2's realignment underflow count was listed there too while make built
release 1.2.

Weaknesses found and left as built: the clock tree builds three local-tap
buffers (`clock_local_0` to `clock_local_2`) that have no load, because the
strip above slices 0 to 2 holds no free-running register of the top; the
tree's clock-reach step finds its buffers by name prefix, which can wire a
repeater to another leaf (farthest buffer-to-sink span 102 um against its
60 um aim). Both need a change to the tree scripts and a new build of the
top. The two ECO rounds before eco_final still read the constraints before
the wires; eco_final repairs their port paths again. The SRAM models are
typical-only, so every figure on an SRAM path and the SRAMs' share of power
are estimates. In release 1.3 a lane that stays aligned through a rearm
at an offset of 2 to 7 cycles loses the sample of its last read slot, the
same on every lane (stated in the interface), and the ECO's testbench runs
about 41 s, over the 40 s that sign-off asks for. Mutants that survive every bench run are listed with what
was found about each in the design review, section Surviving mutants; the
two that hold a clock gate's enable on were traced by simulation and
change only power.

Release 1.1 (runs/release_2.rst) was declared on commit 64cc851, and
release 1.0 (runs/release_1.rst) on commit 30a594a, with both levels signed
off and flat timing missing by 8.7 ps on `rpt_ready`.

## Targets and results

Figures are release 1.4's, from run release_7 (its two sign-off runs and the
project figures and checks of the same make run), unless the run column
names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk period, slice | 976.5625 ps | met: setup +5.7 ps (SS), hold +7.2 ps (FF), every mode and corner | release_7, signoff of lane_slice |
| core_clk period, top | 976.5625 ps | met: setup +28.8 ps (SS), hold +8.9 ps (FF), every mode and corner | release_7, signoff of peacock_bae |
| Flat timing, slices and top | met | func setup +5.7 ps (SS, inside the slices) and +186.2 ps (FF); func hold +12.2 ps (SS) and +7.2 ps (FF); shift setup +375.2 ps and hold +37.5 ps (SS), shift setup +594.0 ps and hold +9.1 ps (FF) | release_7, figures-flat |
| Reset paths into the slices | 800 ps from each reset port | met at the top against its budgets (slack check) and in flat timing (setup) | release_7, signoff and figures-flat |
| Placed WNS within 5% of the period | >= -49 ps | slice -0.1 ps (slice_place_2); top +0.55 ps after the tree, +0.12 ps after global routing | slice_place_2, top_route_4 |
| Sustained element rate | 8 core cycles per sample per lane | 8.000 | release_7, bench workload |
| Sustained beam-set rate | 256 core cycles per set per channel | 256.000 | release_7, bench workload |
| Slice size | about 50,000 cells (corrected from the estimate of 24,000) | 50,556 at synthesis, 51,287 placed after routing | release_7, signoff of lane_slice |
| Top size | about 33,000 cells (corrected from the estimate of 16,000) | 34,595 at synthesis (Yosys count with the 19 macros), 47,007 placed after the ECO rounds | release_7, signoff of peacock_bae |
| Slice utilization | 58% | 56.9% routed | release_7, figures-area |
| Top utilization (north strip and SRAM column) | 53% | 21.8% (out of reach: see the plan's Sizes; listed miss) | release_7, figures-area |
| Channels between slices | <= 10 um | 9.95 um | release_7, figures-area |
| Block aspect and outline | about 4:1; goals 13,000 um2 (slice), 194,000 um2 (top) | slice 93.2 x 139.3 um, 12,985 um2; top 915.5 x 211.1 um, 193,291 um2, 4.3:1 | release_7, signoff goals |
| core_clk insertion and skew, slices and top | <= 595 ps, <= 100 ps | 589.1 ps, 87.9 ps (slice alone 252.2 ps, 26.4 ps) | release_7, figures-clock |
| Port-register skew, top | within 49 ps of the mean | 16.5 ps worst (clocks check) | release_7, signoff of peacock_bae |
| Clock pin slew, top | <= 60 ps (TT) | 51.1 ps worst (clocks check) | release_7, signoff of peacock_bae |
| rx_clk insertion and skew | <= 350 ps, <= 80 ps | 124.1 ps, 12.0 ps (slice); 138.2 to 138.6 ps and 12.0 ps in the eight placements | release_7, figures-clock |
| Gray pointer buses, slice alone and all eight placements | <= 800 ps to the synchronizer, <= 250 ps bit-to-bit skew | SS: write 110.5 ps (skew 28.1 ps), read 123.7 ps (skew 38.2 ps); FF: write 57.3 ps (15.9 ps), read 62.9 ps (18.3 ps); all 72 figures pass | release_7, figures-gray |
| Lane realignment after link restarts | every lane on one sample, skews up to 40 ns with drift, no buffer overflow or underflow | every lane on one sample in all rounds of 5 seeds, RTL and netlist alike, no overflow and no underflow, largest fill 19 of 32 (testbench estimate) | release_7, realignment record (runs/realign.rst) |
| SLVT share | <= 25% of cells | slice 14.6%, top 6.7%, all 13.8% | release_7, figures-area |
| Static IR drop | slice <= 0.5%, top <= 1.5% | slice 0.47% (worst rail); top 1.35% (worst rail) with each SRAM at its 2 or 4 mW floor | release_7, signoff of both levels |
| Power on the workload (TT) | | slice 15.72 mW; top with its slices 170.59 mW with the SRAM floor | release_7, signoff of both levels |
| Coverage | 90% lines and branches | top 99.1% and 98.5%; slice 98.9% and 98.3% | release_7, signoff coverage |
| Mutants caught (all / control) | 85% / 70% | top 27 of 30 (90%) / 17 of 20 (85%); slice 26 of 30 (86.7%) / 20 of 20; survivors listed in the design review | release_7, signoff mutants |
| Scan chains | every flop in a chain | slice 6,925 flops in 6 chains (SCAN SHIFT PASS, 7,693 cycles); top with its slices 61,019 flops in 13 chains (SCAN SHIFT PASS, 65,801 cycles) | release_7, scan-shift |
| Four-state reset | no control output unknown after reset | 677 signals checked, none unknown | release_7, four-state |
| Idle power (standard cells, TT) | <= 15% of full load | slice 1.980 of 16.607 mW, 11.9%; top with its slices 21.365 of 149.732 mW, 14.3% | release_7, idle-power |

## What is closed and what is open

Closed: the specification (doc/plan.rst with the corrected sizes, the outline
goals, the clock plan and the reset budgets, doc/interface.rst,
doc/integration.rst for the chip team), the review table
(doc/design_review.rst, with the run that covers each finding), the
reference model, the RTL of both levels with the five mends of rows 25 to
29 and their tests, the self-checking testbench with the reset cases of the
requirements (runs/reset_tests.rst), constraints for both modes, scan
insertion and stitching by placement, the figures gate of `make signoff`
(row 30), the ring inputs' delay for flat timing (row 31), and release 1.4:
one `make signoff` (run release_7) with SIGNOFF PASS at both levels and
every project figure and check passing but the listed miss. The figures
of this README come from run release_7 at commit 5e2a64d; the commit that
declares the release changes only records, documents and the pending list.

Open: listed in signoff/pending, the top's utilization (21.8% against 53%,
out of reach at the slices' outline). The weaknesses are listed above and
in the design review (Known weaknesses outside the table, Surviving
mutants); the testbench's twelve runs took 75 s in release_7's bench
check, over sign-off's 40 s.

## Using it

Tools: the `signoff` command (the project's sign-off; required), OpenROAD
with ORFS in `$FLOW_HOME`, Yosys with read_slang, Verilator, KLayout, Python 3
with numpy for the model. All are on the project's machines; `.ci/run`
installs the rest.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutant and coverage checks of both levels, the slice flow to placement, early sign-off of both levels and the floorplan check, as three parts side by side (slice 4, top 8 and flow 2 threads); 975 s in a local run of `.ci/run` from an empty build folder at commit eed3e35 |
| `make lane_slice.place`, `make peacock_bae.place` | a level through placement (stages: synth, floorplan, place, cts, route, finish) |
| `make peacock_bae.eco_fix` | the top's closing ECO from its global route (test_mode spine, repairs, one detailed route), with its own final report and GDS |
| `make peacock_bae.eco_post`, `make peacock_bae.eco_final` | the clock and timing ECO on the routed top and the last timing round after it, each rerouting only the nets it touched; sign-off reads eco_final |
| `make lane_slice.timing`, `make peacock_bae.timing` | placed timing at both corners |
| `make pictures`, `make pictures-routed` | layout pictures of both levels, placed and routed, into runs/ |
| `make -j4 signoff` | both levels to GDS, a whole `signoff run` of each, the project's figures (area, clock, Gray, flat timing) and checks (scan shift, four-state, idle power, realignment record); it fails unless both levels give SIGNOFF PASS, every check passes and every failed figure is listed in signoff/pending (`figures-gate-fault` must fail); `SIGNOFF_RECORD="lane_slice peacock_bae"` writes the figures to the record |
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
