Top on the shrunk slices with its own core_clk tree
===================================================

The top was rebuilt on the slices of slice_route_3 (92.3 x 138.2 um) with
10 um channels, the delay-line write register and a designed core_clk tree
(the plan's Clock plan). The die is 908.1 x 211.1 um (191,700 um2, goal
194,000). All timing below is at the slow corner.

Trial tree at placement (top_cts_trial)
---------------------------------------

clock_tree.tcl and balance_taps.tcl ran first on a placed trial database
built with the same views, placement parasitics and the M5 clock wire
model. The trunk's delays::

    tree: clock_root       input   34.0 ps
    tree: clock_repeat_0   input   77.7 ps
    tree: clock_half_0     input  121.2 ps
    tree: clock_pair_0     input  168.4 ps
    tree: slice 0 pin  241.0 ps   ...   slice 7 pin  243.5 ps
    balance_taps: slice pins 240.0 ps, insertion 189.9 ps, target 429.9 ps
    tree: top clock pins 392.5 to 492.5 ps, by bin 375 33 400 3386 425 1936 450 211 475 1

The eight taps lie within 6.5 ps of each other, and the trunk costs about
40 ps a slice pitch, as the plan derives. The slices' flops then sit at
about 240 ps plus 174 to 206 ps (the slow view's clock tree paths), and the
top's registers at 392 to 493 ps, most of them within 15 ps of the 430 ps
target. The outliers late in the range are the memories of the delay line
at the far end of the east column (494 ps) and of the logger (up to
469 ps), whose clock pins lie behind their own gates.

Three faults of the first trials were fixed before the real run:

* The tree builder, given a local tap that drove clock gates, cloned the tap
  buffer once for each gate and left every clone at the die's north-east
  corner (``clone_1_clock_local_1`` at 924.2, 216.3), which gave the gated
  registers up to 2.2 ns of insertion. The root gates now hang on the taps
  themselves, beside them, and the tree builder works below them.
* With clock-net repair on, the tree builder put repeaters on the trunk and
  then spent over 20 minutes on one net (stack in ``repairClkNets``). It is
  off; the ring_clk pins of the slices, which its macro tree left with 230
  to 520 ps edges, get a spine of repeaters every 50 um instead (17 to
  64 ps at SS in the trial).
* Detailed placement failed on six repair buffers left in a 10 um channel
  (DPL-0036), and then on 7,168 end caps of rows left inside the channels
  (DPL-0033). Rows now stop 5 um from a macro, and cells in a channel are
  lifted off the row like those over a slice.

Lower north strip (top_strip_trial)
-----------------------------------

With ``STRIP_BAND`` at 2 um the strip is 46.4 um high (die 908.1 x 189.0 um),
so the band's logic has to stand between the logger memories. Placement and
the clock tree went through (setup +0.48 ps after the tree, 6,750 hold
buffers). Global routing did not converge: after 33 minutes it was still in
its extra rounds against overflow and had dropped the trunk's rule on six
clock nets to relieve congestion (GRT-0273). It was stopped. The 68.6 um
strip routed globally with no overflow in 25 s. The strip stays at 68.6 um.

top_route_4
-----------

The clock tree step::

    balance_taps: slice pins 240.0 ps, insertion 190.5 ps, target 430.6 ps
    tree: top clock pins 391.2 to 492.7 ps, by bin 375 30 400 3186 425 2313 450 37 475 1
    repair_timing: setup +0.55 ps; 2,628 endpoints with hold violations, 6,166 hold buffers

Global routing had no overflow (M2 14.7%, M4 11.8%, M6 8.9% used) and
setup +0.12 ps after repair (464 more hold buffers). Parasitic estimation
on the global route first stopped with a segmentation fault in
``layerRC``: the trunk's non-default rule named only M4 to M7, and the
router had put a trunk segment on a layer without an entry. The rule now
covers every routing layer.

Detailed routing then kept 33 violations from its eighth to its 25th
iteration, all RectOnly on M5 where the double-width trunk met the slices'
core_clk pins::

    violation type: Rect Only   srcs: net:clock_tap_0   bbox = (46.7040, 142.1250) - (46.7280, 142.1730) on Layer M5

The run was stopped there. The closing ECO, which routes the whole top
again anyway once it has built the test_mode spine, now starts from the
global route, keeps the double width on M6 and M7 only, and routes in detail
once.

Hold buffers: 7,118 at the old tree step against 6,166 now. Classified by
what they drive on the trial database, the hold buffers are mostly on the
scan shift paths between neighbouring flops (1,828 SI endpoints), on the
SRAMs' write data (778 endpoints; the memories want about 50 ps of hold) and
on 939 logic inputs, so balancing the tree removed few of them.

eco_fix_2
---------

On the global route's parasitics, before repair::

    worst slack max -56.51
    worst slack min -21.65
    repair_design: 178 slew violations, 405 buffers in 174 nets
    eco: 260 port registers on core_clk, mean 521.9 ps, 3 early groups, 3 delay buffers
    eco: eco_repair_clock_slew stopped: RSZ-3006

and after: setup +15.13 ps, hold +20.00 ps, 2,380 hold buffers. The clock
slew repair stopped on a trunk net, which the flow keeps out of repair.

Detailed routing ended with 0 violations. The merged GDS carries the
slice of slice_route_5, while the top was placed, repaired and timed with
the views of slice_route_3; the two differ in one more pair of supply
straps and by under 1 ps in the clock tree paths.

Sign-off (whole run at commit 1edbf29)::

    FAIL  parasitics   13 of 47612 loaded nets have no or partial parasitics: clock_local_7, clock_tap_7, ...
    FAIL  electrical   slew/func/SS: 17 pins over; worst _33810_/Y 0.441 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.032372 ns, elem_q[97]$_DFF_P_/QN to
                       g_delay_line[0].u_delay_line.write_word_q[61]$_SDFF_PN0_/D; 10 of 12817 endpoints
                       hold/func/FF: -0.013522 ns, elem_q[212]$_DFF_P_/QN to u_combiner.symbol_sample[0][1]/SI; 13 endpoints
    FAIL  clocks       slew/func/TT: 133.04 ps (at most 60), g_delay_line[1].u_delay_line.debug_beam_q[1]/CLK; 23 of 5621 pins
    ERROR gatesim      final/build: Cannot add cell `\clock_local_0' because a signal with the same name was already created
    FAIL  macros       lef/lane_slice: 2 differences from the LEF that the layout was made with: pin VSS, pin VDD
    PASS  lvs, routing, grid, placement, size, design, bench, coverage, corners, constrained, sdc, exceptions

    FAIL  drc          rule/M6.W.3: 8 of 'M6 vertical width may not be an even integer multiple
                       of its minimum width' at (717.16, 144.91) ... ; stock blocks have none
    ERROR rtl, structure, crossings, equiv, power, ir: the netlist could not be read (as gatesim)
    PASS  mutants, levels, goals
    SIGNOFF FAIL peacock_bae (not signed off): 16 passed

The checks that could not read the netlist were run again with ``--only``
on the same database after scripts/rename_trunk_nets.tcl renamed the 16
nets that shared a buffer's name (the names only; GDS and connectivity are
unchanged)::

    PASS  structure, crossings, parasitics, equiv, power, gatesim, rtl
    FAIL  slack        setup/func/SS: -0.019147 ns, u_iq_logger.g_memory[0].u_sram.u_mem/rd_out[2]
                       to u_log_tx.log_data[2]$_DFFE_PP_/D; 1 of 12817 endpoints
    FAIL  ir           drop/VDD: 1.6553 % (at most 1.5), 11.6 mV at clkbuf_1_1__f_clock_local_6 (666.36, 167.13)
    figures: power_mw=142.68 setup_slack_ns=-0.019147 hold_slack_ns=0.002342

With whole parasitics on the trunk, the setup misses into the delay-line
write register and the hold misses of the first run are gone: they came
from clock arrivals read without the trunk's wires.

Causes:

* parasitics and gatesim: the tap and local-tap buffers and their output
  nets had the same names (``clock_tap_7``). The netlist then declares a
  wire and a cell of one name, and a SPEF node ``clock_tap_7:218`` reads as
  a pin of the cell (flat timing: "pin clock_tap_7:371 not found"). LVS
  and routing pass, so the trunk is whole. The nets are now named
  ``clock_tap_net_k`` and ``clock_local_net_k``, for the next build.
* macros: the slice's LEF gained the east straps after the top was placed.
  The next build places the top on slice_route_5.
* setup: the one miss left is a logger SRAM's read data into the log
  sender (-19.1 ps), which rests on the SRAM's typical-only view.
* drc: the trunk's double width on M6 is an even multiple of the minimum
  width, which the deck forbids on vertical M6 wires. The rule is now double
  spacing only, for the next build.
* ir: 1.66% at the clock buffers of a local tap in the strip, where the SLVT
  trunk and tap buffers draw their current.
* clocks: the ECO's clock slew repair stopped on a trunk net (RSZ-3006),
  which the flow keeps out of repair, so 23 leaf pins keep slow edges.
* skew: the first figures-clock run read the database before the nets were
  renamed, so 13 trunk nets had partial parasitics, and it gave 146.7 ps
  (top registers 436.2 to 536.5 ps). Run again on the renamed database with
  sign-off's SS parasitics, the slices' pins arrive at 323.2 to 340.7 ps,
  their flops at 545.1 to 588.0 ps, and the top's registers at 498.8 to
  590.0 ps: insertion 590.0 ps and skew 91.1 ps, both within their limits.
  The latest registers are the delay-line column's write registers (548.9 to
  590.0 ps), on leaves that reach 80 to 140 um from their buffers.

Measured by group on the renamed database (first and last arrival of the
group, registers, root of the group)::

    498.8   560.4   682 u_combiner_gate.u_icg_region7
    501.2   534.8  1164 u_combiner_gate.u_icg
    513.4   548.9   617 clock_local_6
    548.9   590.0   136 g_delay_line[0].u_delay_line.u_write_gate.u_icg
    557.8   580.8   136 g_delay_line[1].u_delay_line.u_write_gate.u_icg
    559.9   582.0   136 g_delay_line[2].u_delay_line.u_write_gate.u_icg

Reading the routed database also showed the causes of the clock slew and
IR misses:

* The tree builder moved the local tap of region 7 from the strip to the
  centre of its sinks in the delay-line column (813.9, 85.9), and left the
  three delay-line memories' gated clocks (one sink each) 100 to 173 um from
  their gates. Their clock pins see 152 to 293 ps at TT. Sign-off's clock
  slew check does not count the memories' pins; the 23 pins it counts are
  flops on leaves of the same column.
* The VDD hot spot sits on the row just below a logger memory. The memory
  grid's halo of 2 um removed the core grid's via stacks over that row's
  rails for 20 um, so the buffers there draw their current along 10 um of
  M2 rail.

.. list-table:: Clock, before and after
   :header-rows: 1

   * - Figure (figures-clock, SS, late derate)
     - eco_fix_1 (stock tree)
     - eco_fix_2 (H-tree)
   * - core_clk insertion, slices and top
     - 692 to 996 ps
     - 498.8 to 590.0 ps
   * - core_clk skew, slices and top
     - 304 ps
     - 91.1 ps
   * - slice pins
     - 455 to 540 ps (placement)
     - 323.2 to 340.7 ps
   * - hold buffers (tree step)
     - 7,118
     - 6,166

The eco_fix_2 column of this table comes from figures-clock on the renamed
database with sign-off's SS parasitics of that database (the ``--only``
run above).
