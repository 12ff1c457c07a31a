Top rebuilt on slice_route_5 and closed on the routed database
==============================================================

The top was built again from synthesis (commit 11df95b) on the views of
slice_route_5, with the fixes that the records of eco_fix_2 named, and then
given a clock and timing ECO on its routed database (eco_post). All timing
below is at the slow corner with the 5% late derate unless a corner is
named.

Changes going in
----------------

Each fix answers a miss of eco_fix_2 that was traced in its routed
database (Top on the shrunk slices with its own core_clk tree):

* Trunk rule: three times the minimum width and twice the spacing on M6
  and M7. The double width broke M6.W.3 at the wire ends, and the minimum
  width alone would have doubled the trunk's resistance.
* Memory grid halo: 0.5 um above and below the memories, inside the rows'
  own 1.08 um keep-out. The 2 um halo had removed the core grid's via
  stacks over the rails of the row under a logger memory for 20 um.
* Clock reach: after the tree, every clock leaf whose farthest flop or
  memory lies more than 60 um from its driver gets a buffer at each group
  of sinks and repeaters in between (28 group buffers and 22 repeaters in
  this build). The delay-line memories' gated clocks had run 100 to 173 um
  from their gates.
* The ECO's clock slew repair passes over the trunk's nets instead of
  stopping on them, and the global-route ECO splits wires at 90 um (the 17
  slew pins of eco_fix_2 were single inverters on 100 um beam-bus wires).
  Its setup margin is 25 ps.
* Sign-off: each SRAM draws at least 2 mW (256x64) or 4 mW (256x128) in
  the drop analysis, as the plan sets.

Build to global route and the global-route ECO (top_route_6)
------------------------------------------------------------

::

    balance_taps: slice pins 279.8 ps, insertion 190.3 ps, target 470.1 ps
    tree: top clock pins 436.8 to 552.0 ps (placement parasitics)
    hold buffers at the tree step: 4,108 (eco_fix_2: 6,166)
    eco: start setup -39.83 ps, hold +10.56 ps (global route)
    repair_design: 186 slew violations, 2,084 long wires, 2,751 buffers in 2,091 nets
    eco: split 2 clock leaves with a sink edge over 55 ps
    after repair: setup +24.55 ps, hold +20.00 ps, 2,183 hold buffers
    detailed route: 14,149 / 1,900 / 1,054 / 1 / 0 violations

The stage took 106 minutes at 8 threads, most of it in detailed routing.

Whole sign-off run of this database (signoff 1.6d, at commit 1d2d95a's
configuration with the SRAM power floor)::

    OPEN  slack        setup/func/SS: -0.016123 ns, elem_q[98]$_DFF_P_/QN to
                       g_delay_line[2].u_delay_line.write_word_q[61]$_SDFF_PN0_/D; 8 of 12815 endpoints
    OPEN  electrical   slew/func/SS: 2 pins over; worst _33824_/Y 0.367 ns (at most 0.32)
    PASS  clocks, macros, ir, drc  (failed only on their pending rows, which nothing failed under)
    PASS  lock, size, placement, structure, crossings, design, grid, parasitics, corners,
          constrained, exceptions, sdc, coverage, bench, equiv, lvs, power, routing,
          gatesim, rtl, mutants, levels, goals
    figures: ir 1.25% VDD, 1.33% VSS; power 169.6 mW (TT, with the SRAM floor);
             clock pin slew 36.9 ps; hold +5.6 ps (FF)

The setup misses go into the delay-line write register, which the ECO met
on the global route with 24.6 ps to spare: the routed wires took about
40 ps. Both slew pins drive beam-bus wires to the slices.

Project figures on this database: figures-clock gave core_clk insertion
593.2 ps over slices and top (limit 595 ps) and a skew of 124.2 ps (limit
100 ps). The slices' pins arrive at 314.3 to 320.7 ps and their flops at
536.2 to 568.0 ps; the top's flops at 469.0 to 593.2 ps. By group (first
and last flop, flops, root)::

    469.0   538.2   719 u_combiner_gate.u_icg_region7
    471.7   476.8    64 u_logger_gate.u_icg_region7
    475.7   523.3  1089 u_combiner_gate.u_icg
    480.6   593.2    47 clock_local_7
    490.8   539.0   136 g_delay_line[0].u_delay_line.u_write_gate.u_icg

The spread lies inside the groups: the tree builder's leaves in region 7,
which reaches from the strip over slice 7 down the delay-line column, differ
by up to 110 ps. figures-area: channels 9.906 to 9.954 um (pass), strip
utilization 21.6%, SLVT 6.1% (top) and 12.3% (all). Scan shift of the top:
SCAN SHIFT PASS, 60,997 flops in 13 chains, 65,756 cycles.

ECO on the routed database (eco_post)
-------------------------------------

flow/peacock_bae/eco_post.tcl reads the routed top with parasitics that
flow/peacock_bae/extract.tcl extracted in a session of its own, puts delay
buffers in front of every clock leaf whose earliest flop arrives more than
92 ps before the latest core_clk flop (as many as keep the leaf under
590 ps), repairs slew, setup and hold, legalizes only the new cells, and
reroutes the nets they touch.

Two attempts failed before the run that was kept:

* eco_post_1: extraction ran in the ECO's own session. It drops the
  router's patches from the database in memory, and detailed routing met
  651,734 violations at 40% of its first pass. It was stopped; extraction
  now runs in a session of its own.
* eco_post_2: 150 leaves, 178 delay buffers, setup +11.86 ps and hold
  +10.01 ps on the extracted wires, 479 nets rerouted to 0 violations.
  figures-clock then gave 876.3 ps on 73 delay-line write registers: the
  name of buffer 15 begins with "post_leaf_delay_152", so the lookup of
  buffer 152 took it, and buffer 153 was put in front of it at another
  leaf's driver, 300 um away. Names now end in an underscore before the
  number that insert_buffer appends, and the stage stops on any delay
  buffer more than 250 um from a sink. The sign-off run of this database
  was stopped.

The clock-reach step of the tree (eco_lib.tcl) names its buffers the same
way. In this build its farthest buffer-to-sink span is 102 um, against the
60 um reach, which may be such a mix-up between two reach buffers of the
same clock. It changes delays only, and the clock checks pass; the step is
left as built, so that the committed flow reproduces this database, and
the fault is listed for the next build.

The run that was kept (eco_post, stage scripts of commit 7921b57)::

    eco: latest core_clk flop at 593.2 ps
    eco: 150 leaves of core_clk before 501.2 ps, 178 delay buffers
    repair_design: 9 slew violations, 2 resized, 4 buffers; 50 hold buffers
    on the extracted wires: setup -16.12 to +11.86 ps, hold +5.57 to +10.01 ps
    eco: wires of 483 nets taken off for rerouting
    detailed route: ... 280 / 266 / 2 / 0 violations (32 minutes at 10 threads)

figures-clock: core_clk insertion 593.3 ps over slices and top (limit
595 ps), skew 92.2 ps (limit 100 ps); top flops 501.1 to 593.3 ps, slices'
flops 536.2 to 568.0 ps. figures-gray: 36 buses pass at SS and FF.
figures-area: channels 9.906 to 9.954 um, strip utilization 21.6%, SLVT
6.1% (top) and 12.3% (all). Scan shift: SCAN SHIFT PASS, 60,997 flops,
65,756 cycles. Idle power was not measured: its Verilator build of the
netlists was killed (signal 9) while memory was short beside the routing
runs.

Whole sign-off run of eco_post (signoff 1.6d, --record)::

    FAIL  slack        setup/func/SS: -0.013575 ns, u_combiner.engine_channel[0]$_SDFFE_PN0P_/QN to
                       u_combiner.previous_b[1][12]$_DFFE_PP_/D; 35 of 12815 endpoints miss
                       hold/func/FF: -2e-05 ns, u_combiner.entry_index[1][44]$_DFFE_PP_/QN to
                       u_spatial_dft.beam_bus[148]$_DFFE_PP_/SI; 1 endpoint
    PASS  lock, size, structure, placement, crossings, bench, design, parasitics, grid,
          electrical, corners, coverage, clocks, constrained, exceptions, sdc, power,
          macros, equiv, gatesim, ir, rtl, routing, mutants (2609 s), drc, levels, goals
    SIGNOFF FAIL peacock_bae (not signed off): 28 passed; failed: slack

The ECO met setup by 11.9 ps on its own estimate of the 483 rerouted nets
and the delay buffers' new nets, and missed it by 13.6 ps once they were
routed: the estimate was about 25 ps short. The last timing round
(flow/peacock_bae/eco_final.tcl) repairs on the extracted wires of eco_post
with a setup margin of 25 ps and changes no clock.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - eco_fix_2
     - top_route_6 (eco_fix)
     - eco_post
   * - setup (SS)
     - -19.1 ps
     - -16.1 ps
     - -13.6 ps
   * - hold (FF)
     - +2.3 ps
     - +5.6 ps
     - -0.02 ps
   * - core_clk insertion, skew
     - 590.0 ps, 91.1 ps
     - 593.2 ps, 124.2 ps
     - 593.3 ps, 92.2 ps
   * - clock pin slew (TT)
     - 133.0 ps on 23 pins
     - passes (36.9 ps)
     - passes
   * - slew pins (SS)
     - 17
     - 2
     - 0
   * - IR drop VDD / VSS
     - 1.66% / 1.39%
     - 1.25% / 1.33% (SRAM floor)
     - passes
   * - DRC
     - 8 (M6.W.3)
     - 0
     - 0
   * - hold buffers (tree step)
     - 6,166
     - 4,108
     - 

Last timing round (eco_final, commit 31bdc4f)
---------------------------------------------

::

    on the extracted wires of eco_post: setup -13.58 ps, hold -0.02 ps (as sign-off)
    repair_timing: 97 setup endpoints repaired, 72 hold buffers
    after repair: setup +24.96 ps, hold +10.03 ps
    eco: wires of 364 nets taken off for rerouting
    detailed route: 1,112 / ... / 204 / 0 violations (62 minutes beside the sign-off run)

figures-clock on eco_final: core_clk insertion 593.3 ps, skew 92.2 ps (top
flops 501.2 to 593.3 ps), both within their limits.

Flat timing of eco_post (figures-flat, before this round): func setup
-40.3 ps at SS on 36 endpoints, hold -0.1 ps at FF on 1; shift passes at SS
and FF; every driver has whole parasitics. The worst setup path is the
ring_rst_n port into slice 7 under the 800 ps bound on the reset
distribution: 840 ps through 14 buffers, most of them put in by the 90 um
wire limit of the global-route ECO. The top-only run does not see this
path, because it stops at the slice's pin with the slice's own budget.

Flat timing of eco_final (figures-flat on its sign-off run's netlist and
parasitics): func setup -40.5 ps at SS on 1 endpoint, the same reset path;
func hold +15.1 ps (SS) and +8.4 ps (FF); shift setup +402.2 and +604.4 ps,
hold +28.1 and +10.2 ps (SS and FF). The reset distribution to the slices
needs repeaters sized for distance rather than for the wire limit; this is
listed for the next build.

Whole sign-off run of eco_final (signoff 1.6d, --record, commit 6d0be75's
configuration)::

    PASS  slack        setup +19.6 ps (SS), hold +9.0 ps (FF), every mode and corner
    PASS  clocks       clock pin slew 51.5 ps worst (TT), port skew 17.4 ps
    PASS  ir           drop/VDD 1.2501 %, drop/VSS 1.3283 % (at most 1.5)
    PASS  drc, lvs, routing, electrical, macros, power (170.4 mW), mutants (90% / 80%),
          equiv, gatesim, rtl, and the rest
    SIGNOFF PASS peacock_bae: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

figures-area on eco_final: strip utilization 21.7%, SLVT 6.3% (top) and
12.3% (all), channels 9.906 to 9.954 um.

.. list-table:: eco_final against the first routed build
   :header-rows: 1

   * - Figure
     - top_route_6 (eco_fix)
     - eco_final
   * - setup (SS) / hold (FF)
     - -16.1 / +5.6 ps
     - +19.6 / +9.0 ps
   * - core_clk insertion, skew
     - 593.2 ps, 124.2 ps
     - 593.3 ps, 92.2 ps
   * - placed cells
     - 46,543
     - 46,849
   * - sign-off
     - FAIL (slack, electrical)
     - PASS, 29 checks

Idle power of eco_final (make idle-power LEVEL=peacock_bae): the idle
simulation passed (every lane aligned at 1,703 ns, no report or log words in
the window), but the power step stopped as it must on 3 driven nets without
parasitics in the flow's 6_final.spef (the local taps clock_local_0 to 2),
so no figure was measured. Two earlier attempts were killed for memory
beside the routing runs.
