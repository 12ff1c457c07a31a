Both levels built again with the ring inputs delayed for flat timing
====================================================================

Run release_6 signed off both levels of the mended sources, but flat timing
of its databases failed func hold on the top's ring node (-48.9 ps at SS on
13 registers, -65.9 ps at FF on 36), on paths that the top's own sign-off
passed. Run release_7 traces the cause, mends it in the top's last timing
round (eco_final) and builds both levels again from an empty build folder in
one ``make -k -j4 NUM_CORES=8 SIGNOFF_JOBS.peacock_bae=12
SIGNOFF_RECORD="lane_slice peacock_bae" signoff views`` at commit 5e2a64d.

Cause of the flat hold miss
---------------------------

The ring inputs' budgets (``set_input_delay -min 0`` on ``ring_in_valid``
and ``ring_in_data``) count from the ring_clk register nearest the mean
ring_clk arrival, which the constraints choose when they are read. With the
slices as timing views, as in the top's flow and its sign-off, the mean is
over the top's own ring registers; in flat timing it is over every ring_clk
register of the chip, 569 of them, all but 65 in the slices' ring nodes, whose
clock arrives far earlier than the top's ring node's.

A probe by hand on eco_fix's database of this run (sta with the top's
netlist and SPEF from the flow's final report, the slice's sign-off netlist
and SPEFs, the func constraints and the flat crossings, as flat timing
reads them; and the same top with the slices' timing views)::

    ring_clk mean arrival                                FF       SS
      flat, all 569 ring registers                       302.5    424.7 ps
      flat, the 65 outside the slices' instances         549.8    796.0 ps
      slices as views, the top's 73 ring registers       514.0    742.9 ps
    worst ring-input hold path (ring_in_data[4] to u_ring_node.request_wdata[4])
      flat                                               -65.9    -49.0 ps
      slices as views                                   +166.7   +306.7 ps
      difference                                         232.6    355.7 ps

The flat figures are those of release_6's eco_final within 0.1 ps (the
stages up to eco_post give release_6's figures, below). The top's ring node
captures at about 587 ps (FF), about 285 ps after the chip's mean ring_clk
arrival, so its inputs need about that much more delay than the top alone
shows. A first fix (commit f59a094) asked for 150 ps of
hold slack in the top's session, which those paths already had; it was
corrected before its round ran (commit 5e2a64d).

The mend, in eco_final: each ring input gets a chain of BUFx2 at its port
buffer until every path from it meets hold by 260 ps at FF and 385 ps at SS
in the round's session (the differences above and about 25 ps more). The
ring has 20 ns cycles and an 8 ns input budget, so the delay costs no setup
that matters.

Build
-----

Both levels were built from an empty build folder. The slice's stages
ran in a make of their own (``make NUM_CORES=8 lane_slice.finish``, started
first) and the whole make above found them up to date by digest. Stage
times in s with 8 threads::

    lane_slice   synth 102, floorplan 49, place 214, cts 87, route 1,530,
                 finish 114, abstract (three corner sessions) 84
    peacock_bae  synth 105, floorplan 50, place 211, cts 394, grt 277,
                 eco_fix 4,645, eco_post 2,651, eco_final 2,129

The slice gave release_6c's figures in its whole sign-off
(wire length 227,832.69 um, setup +5.657 ps, hold +7.232 ps). The top's
stages through eco_post logged release_6's figures: the flow's repair after global
routing ended at +0.088 ps; eco_fix read setup -65.98 ps and hold
+10.65 ps on the global route and routed with 14,413 / 1,870 violations in
its first passes, as before; eco_post lifted the same six clock chains,
put in 34 delay buffers, stopped at the same pin without access point
(``u_align_ctrl.event_cycle[7][29]$_DFFE_PP_/SE``) and routed to 0
violations in a new session (1,066 / 325 / 330 / 0).

The make run was started once before the ring-input fix was corrected: it
ran the slice's sign-off and the top to eco_fix, and was stopped during
eco_post, 8 minutes in. The same command then ran again from eco_post,
with the slice's whole sign-off run again, and that run is the one this
record gives.

eco_final (commit 5e2a64d, 2,129 s)::

    on the extracted wires: setup -26.81 ps (ring_rst_n into slice 7), hold -1.57 ps
    eco: wires of 44 reset-path nets taken off for a new route
    setup repair: 54 resized (7 up, 47 Vt swaps)
    eco: ring_in_valid: 5 delay buffers, hold slack slow 487.1 fast 262.8 ps
    eco: ring_in_data[0] to [7]: 7, 10, 7, 9, 10, 9, 6, 3 delay buffers,
         hold slack 473.7 to 522.5 ps (slow), 260.4 to 269.5 ps (fast)
    eco: 66 delay buffers on the ring inputs
    hold repair: 45 hold buffers
    on the extracted wires before routing: setup +40.72 ps, hold +10.00 ps
    eco: wires of 314 nets taken off for rerouting
    detailed route: 1,601 / 214 / 207 / 0 violations, in the round's own session

A probe by hand of flat timing at FF on eco_final's database (as above,
with the SPEF of the flow's final report) put the worst ring-input hold
path at +41.3 ps (``u_ring_node.ring_out_valid``).

Top sign-off
------------

The whole sign-off of eco_final's database ran inside the same make run
(12 jobs), after the slice's whole run (6 jobs, SIGNOFF PASS in 27 checks
with release_6c's figures)::

    SIGNOFF PASS peacock_bae: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: bench_lane_sample_cycles=8 bench_beam_set_cycles=256 synth_cells=34595
      die_area_um2=1.9329e+05 core_area_um2=1.9208e+05 cell_area_um2=6393.8
      wire_length_um=6.3548e+05 power_mw=170.59 period_ns=0.97656
      setup_slack_ns=0.028784 hold_slack_ns=0.008917 timed_endpoints=25935
      exceptions=19 excepted_endpoints=268 max_delays_ns=2.12
    coverage  lines 99.1 %, branches 98.5 %
    mutants   27 of 30 (survivors 3, 18, 25), control 17 of 20 (survivors 97,
              98, 111), the survivors of release_6 and the design review
    ir        1.35 % (worst rail)
    drc       2,223 s, 405 of the die's 2,024 windows

Both runs wrote their figures to the record (runs/signoff.csv). Against
release_6: setup +28.8 ps at SS (+24.8 ps), hold +8.9 ps at FF (the same),
cell area 6,393.8 um2 (6,388.9 um2: the 66 BUFx2 of the ring inputs),
power 170.59 mW (the same).

Project figures and checks
--------------------------

Inside the same make run, on eco_final's database and the slice's, with the
sign-off outputs of both levels (``make figures-area``, ``figures-clock``,
``figures-gray``, ``figures-flat``, then the project checks)::

    flat timing, func   SS setup +5.7 ps, hold +12.2 ps; FF setup +186.2 ps, hold +7.2 ps
    flat timing, shift  SS setup +375.2 ps, hold +37.5 ps; FF setup +594.0 ps, hold +9.1 ps
    PASS core_clk insertion, slices and top 589.1 ps (limit 595 ps)
    PASS core_clk skew, slices and top 87.9 ps (limit 100 ps)
    PASS slice core_clk 252.2 ps, skew 26.4 ps; rx_clk 124.1 ps, skew 12.0 ps
    PASS rx_clk in the eight placements 138.2 to 138.6 ps, skew 12.0 ps
    figures-gray: all 72 figures pass, slice alone and in eight placements,
      SS and FF (largest pointer to synchronizer 123.7 ps, bit-to-bit 38.2 ps)
    PASS slice utilization 56.9%; channels 9.95 um; SLVT 14.6% (slice),
      6.7% (top), 13.8% (all)
    FAIL top strip utilization 21.8% (target 53%), the listed miss
    PASS scan shift, lane_slice: 6,925 flops in chains, 7,693 cycles
    PASS scan shift, peacock_bae: 61,019 flops in chains, 65,801 cycles
    PASS four-state: 677 signals checked in 11,317 core cycles
    PASS idle power, lane_slice: 1.980 of 16.607 mW, 11.9% (limit 15%)
    PASS idle power, peacock_bae: 21.365 of 149.732 mW, 14.3% (limit 15%)
    PASS realign-record: RTL and netlist, seeds 1 to 5, every lane on one
      sample, largest fill 19 of 32, no overflow or underflow (runs/realign.rst)
    figures gate: passed (4 logs), listed top_utilization

The make run ended with exit status 0, its last steps the two SIGNOFF PASS
lines, the project checks and the figures gate. It also wrote the hand-off
views of both levels (``make views``, one Liberty session a corner). The
layout picture of the routed top is runs/peacock_bae_route.png
(``make pictures-routed``; the slice's picture is unchanged).

Beside the make run, ``make realign-gates REALIGN_DIR=build/realign_b
REALIGN_THREADS=8`` ran the netlist part of the realignment record once
more, in case the make's own build at 2 threads would not end in time; its
five seeds passed as well (11 s each), and the record is the make's.

Not run
-------

A local ``.ci/run`` in a fresh clone of commit eed3e35, with an empty
HOME and an empty build folder, passed all three parts in 975 s. ``make figures-gate-fault`` ran after the make run with the new pending
list and failed on its missed skew, unfinished log and unmeasured figure,
as it must; the other fault targets were not run in this session. Shift-mode flat timing was not run on release_6,
so only release_7's shift figures exist for these sources.

Second build
------------

The build folder of this run was not kept. For the integration guide's
tables, the same ``make -k -j4 NUM_CORES=8 SIGNOFF_JOBS.peacock_bae=12
signoff views`` (without ``SIGNOFF_RECORD``) ran again from an empty build
folder at commit 7644e74, whose stage inputs are those of commit 5e2a64d.
Stage times in s with 8 threads (other parts of the make ran beside the
stages)::

    lane_slice   synth 191, floorplan 81, place 333, cts 130, route 1,760,
                 finish 158, abstract 124
    peacock_bae  synth 171, floorplan 77, place 291, cts 501, grt 357,
                 eco_fix 7,214, eco_post 4,157, eco_final 2,886

It repeated this run's figures where they were read: the slice's routed
wire (227,832 um), its whole sign-off (SIGNOFF PASS, 28 checks with the
record compared; setup +5.657 ps, hold +7.232 ps, 15.72 mW, coverage
98.9% and 98.3%, mutants 26 of 30 and 20 of 20) and its clock figures
(core_clk 225.8 to 252.2 ps, skew 26.4 ps; rx_clk 112.1 to 124.1 ps); the
top's eco_fix (setup -65.98 ps, hold +10.65 ps on the global route) and
eco_final (-26.81 / -1.57 ps on the extracted wires, +40.72 / +10.00 ps
before routing, 1,601 violations in the first pass); and the top's drop
(1.35% on VDD, 1.34% on VSS). The layout tables of the top's placed and
final databases are the same. The top's whole sign-off of this build was
still running when the guide's tables were committed, so its verdict and
timing figures are not part of this record.
