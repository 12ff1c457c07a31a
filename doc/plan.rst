Peacock-BAE design plan
=======================

Peacock-BAE is the beamspace Bluetooth Low Energy acquisition engine of a
ceiling-anchor locator. It receives eight ADC lanes, aligns them to one sample
instant, forms eight beams with a spatial transform, searches every beam for
advertising packets on channels 37, 38 and 39, demodulates each packet from
its two strongest beams and reports it. It also logs the raw element samples
of a packet for angle estimation. The block is built on ASAP7 at 1.024 GHz in
two levels: ``lane_slice``, hardened once and placed eight times, and
``peacock_bae``, the top.

This plan is the specification of the design. The ports, registers, bus
formats and arithmetic are given in the Peacock-BAE interface document. This
plan derives the sizes and margins and says how the block is clocked, reset,
floorplanned and powered.

Data flow
---------

Each slice receives one lane of 20-bit words on its recovered clock, decodes
8b/10b, packs 12-bit I/Q samples and writes them into its elastic buffer. The
buffers of all eight slices are read on ``core_clk`` so that samples of one
ADC instant leave every slice in the same cycle, one sample per lane every 8
cycles, on the element bus. The top turns the eight element samples into eight
beams and returns beam i to slice i on the beam bus. Each slice converts its
beam to the three advertising channels at 4 Msps, runs the frequency
discriminator and the preamble and access-address correlators, and sends
channel samples and detection records back on the element bus. The top writes
the channel samples of all beams into three delay lines, one per channel, and
its combiner demodulates each detected packet from the two strongest beams.
Reports leave on the report stream. The IQ logger captures 1,024 element
samples of every lane and sends them on the log stream.

.. list-table:: Units
   :header-rows: 1

   * - Level
     - Unit
     - Clock
     - Gated
   * - slice
     - ``lane_rx``
     - rx
     - never
   * - slice
     - ``elastic_buffer``
     - rx and core
     - never
   * - slice
     - ``ddc``
     - core
     - outside the listening window
   * - slice
     - ``corr``
     - core
     - outside the window, once records have left
   * - slice
     - ``uplink``
     - core
     - never
   * - slice
     - ``ring_node``, ``slice_regs``
     - ring and core
     - never
   * - top
     - ``align_ctrl``, element bus registers
     - core
     - never
   * - top
     - ``spatial_dft``
     - core
     - while no slice runs its down-converter
   * - top
     - ``delay_line`` (x3)
     - core
     - each SRAM clock runs only in a cycle with an access, and the write
       register only in its channel's slot
   * - top
     - ``combiner``
     - core
     - outside the window and with no packet in progress
   * - top
     - ``report_tx``
     - core
     - while nothing is pending or held
   * - top
     - ``iq_logger``, ``log_tx``
     - core
     - outside a capture and its read-out
   * - top
     - ``ring_node``, ``top_regs``
     - ring and core
     - never

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Setup / hold uncertainty
     - Period (shift)
   * - ``core_clk``
     - 976.5625 ps
     - 30 / 8 ps
     - 10 ns
   * - ``rx_clk``, ``rx_clk0`` to ``rx_clk7``
     - 5208.3 ps
     - 150 / 8 ps
     - 10 ns
   * - ``ring_clk``
     - 20 ns
     - 600 / 8 ps
     - 10 ns

All clocks are asynchronous to each other in both modes. The signed-off modes
are ``func`` and ``shift`` (scan shift, ``scan_en`` = 1 and ``test_mode`` = 1).
Timing is signed off at SS (0.63 V, 100 C) with 5% on-chip variation for setup
and at SS and FF for hold. SDC files are in ps and fF.

Every crossing is a single-bit level or toggle through a ``sync_cell``, a
Gray-coded pointer through a ``sync_cell``, or held data qualified by a
synchronized request or acknowledge. Each crossing is bounded by
``set_max_delay -ignore_clock_latency`` (800 ps for the Gray pointers, which
is the specification's limit from pointer register to synchronizer) and has
its hold check removed. No clock group or blanket false path is used. The
bits of one Gray pointer bus must reach their synchronizer within 250 ps of
each other (the specification's bit-to-bit skew limit), in every placement
of the slice and at SS and FF. A set_max_delay cannot bound this, so
``make figures-gray`` measures it on the routed databases. On
slice_route_5 and eco_final every bus passes in every placement at both
corners, with at most 118.8 ps of delay and 34.1 ps of skew at SS (Gray
pointer skew record in runs).

Resets
------

Each domain has its own reset port, asserted asynchronously and released by a
``reset_sync`` in every domain that uses it. Every other flop has a synchronous
reset or none, so that it can become a scan flop. A structure that spans two
domains (the elastic buffer, the ring handshake) is reset by either domain's
reset, each synchronized into the partner domain. While a domain is in reset
its clock gates are forced open, so that units behind a closed gate clear too.

The minimum low time of each reset covers two synchronizer stages in the
slowest clock that must see it, one edge of that clock to clear the state, and
the same again as margin.

.. list-table::
   :header-rows: 1

   * - Reset
     - Slowest clock that must see it
     - Needed
     - Specified
   * - ``core_rst_n``
     - ``ring_clk`` (ring node refusal and handshake clear)
     - 3 ring cycles, 60 ns
     - 120 ns
   * - ``rx_rst_n``
     - ``rx_clk`` (receiver and buffer write side) and ``core_clk`` (read side)
     - 3 rx cycles, 15.6 ns
     - 60 ns
   * - ``ring_rst_n``
     - ``ring_clk`` (frames and handshake) and ``core_clk`` (handshake partner)
     - 3 ring cycles, 60 ns
     - 120 ns

A core reset alone clears the top and the core side of every slice. Lanes keep
their link state, their buffers restart empty and every lane aligns again on
the next arming. A lane's rx reset alone takes that lane down and unaligned
and leaves every other lane and all core logic running. A ring reset alone
loses the frames in flight and keeps every register.

Reset budgets into the slices
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every reset port reaches only reset synchronizers. In functional mode each
such path is bounded at 800 ps from the port, like a crossing, and has no
hold check. In a slice the synchronizers lie behind the slice's reset pins,
and the slice's timing view gives each pin a setup check against the
slice's own clock. For ``rx_rst_n`` and ``ring_rst_n`` that check is
negative, because inside the slice the reset's path is shorter than the
clock's insertion. Timed at the top, the 800 ps bound then ends at the pin
with that difference added to it. The top's own timing passed
``ring_rst_n`` into slice 7 at 780 ps, while flat timing of the slices and
the top found 840 ps against 800 on the database eco_final.

The top's reset budgets (``constraints/peacock_bae.budget.sdc``) therefore
bound the top's part of each path, from its port to the slices' pins, to
what the slice leaves of the 800 ps, less about 30 ps of margin. The slice's
own paths are those of its sign-off timing at SS, as the constraints record
them.

.. list-table::
   :header-rows: 1

   * - Reset
     - Path inside the slice
     - Budget to the slice pins
   * - ``core_rst_n``
     - 166 ps, to the clock gates that the reset forces open
     - 604 ps
   * - ``rx_rst0_n`` to ``rx_rst7_n``
     - 51 ps
     - 719 ps
   * - ``ring_rst_n``
     - 47 ps
     - 723 ps

The values written in the constraints add the view's check at each pin
(+37, -40 and -43 ps at SS), so that the required time at the pin equals
the budget. Flat timing still checks every whole path against 800 ps.

Only the top's last timing round (eco_final) and sign-off read these
budgets. The earlier stages of the flow time with the functional
constraints alone. The first database built with the budgets is the
release build, and it has no figures yet.

Elastic buffer depth and alignment window
-----------------------------------------

Skew between lanes is at most 40 ns and drift at most 5 ns, so a lane's
multiframe start can arrive up to 45 ns before or after that of the reference
lane (the lane whose ``lane_mf_seen`` set the release phase). The release
comes after the reference's arrival by

* V, the visibility of ``lane_mf_seen`` at the top: toggle, two synchronizer
  stages, the pulse register and the port registers at both ends, 5 to 7 core
  cycles (at most 7 ns),
* D, ``RELEASE_DELAY`` core cycles,
* R, two core cycles for the registered ``lane_release``.

A lane that arrives at offset x therefore waits W = V + D + R - x.

The shortest wait must still leave the start sample visible to the reader,
which needs its write pointer through two synchronizer stages (at most 4 ns).
With V at least 5 ns and x at most +45 ns, D must be at least 42 ns. The
register's lower bound of 48 cycles (46.9 ns) leaves 5 ns of margin.

The longest wait sets the depth. With D at its upper bound of 80 cycles
(78.1 ns), W is at most 7 + 78.1 + 2 + 45 = 132 ns, in which 17 samples are
written (two in every three rx cycles give at most one sample more than the
average). The writer sees the reader's pointer two rx cycles late (two more
samples), and the held start sample takes one entry, so the writer sees at most
21 entries. Sixteen entries would overflow. The buffer has 32, and an
unaligned lane drops its held start sample at 28 entries, above any wait in
the specification's range.

At the default D of 64 cycles the wait lies between about 25 and 115 ns. The
realignment test must show zero overflows at both ends of the skew range.

A rearm that moves the release phase earlier can leave a late lane holding a
start that ages out before the next release. When the held start is dropped
at 28 entries, 27 samples lie behind it and the next start is written four
samples (31 ns) later. The lane drops one entry every core cycle, so it
clears those 27 entries and the ones written meanwhile in about 31 ns, and
the next start reaches the head a few cycles after it becomes visible, inside
the shortest wait. At one entry every second cycle the drain takes about
60 ns, and lanes about 23 ns or more behind the reference missed their
release at every multiframe.

Element and beam buses
----------------------

Each slice's element bus out and beam bus in are register to register in one
core cycle, with no logic between. The end slices lie about 280 um from the
transform. At SS with 5% derate:

.. list-table::
   :header-rows: 1

   * - Term
     - ps
   * - clock to output, launching flop
     - 95
   * - two port buffers
     - 90
   * - buffered wire, 280 um
     - 180
   * - setup, capturing flop
     - 38
   * - slice-to-top skew
     - 100
   * - uncertainty
     - 30
   * - clock OCV on the unshared tree
     - 50
   * - total
     - 583

This leaves about 390 ps of the 976.5 ps cycle. Each level gets a budget of
its own. The slice keeps 35% of the cycle (342 ps) from its clock pin's mean
arrival to its port for ``elem_bus`` and from its port to its first flop for
``beam_bus``, and the top keeps the rest for wire and its own side. The
slice's SDC therefore has 635 ps of output delay on ``elem_bus`` and 635 ps of
input delay on ``beam_bus``, and the same split on the alignment signals.
Hold on the short paths of the middle slices needs about 50 ps of delay cells
at FF. Flat timing of the slices and the top on eco_final meets every bus
path at SS and FF.

Clock plan
----------

``core_clk`` reaches the flops of all slices and the top with at most 595 ps
of insertion and at most 100 ps of skew at SS with the derate applied,
measured as one window over the flops of all eight slices and the top.
``rx_clk`` stays inside its slice, with at most 350 ps of insertion and 80 ps
of skew. ``ring_clk`` drives the top's ring registers and, through a spine of
repeaters every 50 um along the row, each slice's ``ring_clk`` pin. No
insertion or skew limit applies to it.

The top's part of ``core_clk`` is a buffered H-tree with equal branches. The
``core_clk`` port stands on the north edge above the boundary of slices 3 and
4, the middle of the slice row. A port buffer drives the drop to the root on
the trunk line, just north of the slices, and the trunk splits into halves,
pairs and eight taps, one at each slice's ``core_clk`` pin in the middle of
the slice's north edge. A repeater halfway along each half keeps every trunk
segment at or under one slice pitch (about 102 um). Every tap is therefore
the same distance from the port, about 430 um of wire. The trunk nets carry a
non-default rule of three times the minimum width and twice the spacing on
M6 and M7 and are kept out of timing repair. A double width is not used,
since the deck forbids an even multiple of the minimum width on a vertical
M6 wire (M6.W.3).

Each tap drives its slice's pin, the root clock gates of the top's units
that have registers above that slice, and a local tap for the free-running
registers there. A unit whose registers span several slices (the combiner,
the transform, the logger and the report sender) gets a clone of its root
gate at each tap that has some of its registers, so every gated subtree is
local to one slice's strip. The tree builder works only below the local taps
and the gates. Every leaf whose farthest sink lies more than 60 um from its
driver then gets a buffer at each group of sinks, with repeaters in between,
so that no clock pin sees a long unbuffered wire. Delay buffers then go in
front of each local tap and each gate until the mean arrival of its
registers matches that of the slices' flops.

The tree builder's leaves inside one group still differ by up to about
110 ps on the routed top, mostly in region 7, which reaches from the strip
over slice 7 down the delay-line column. The clock round on the routed
database (eco_post) therefore measures every leaf on the extracted wires and
puts delay buffers in front of each leaf whose earliest flop arrives more
than 92 ps before the latest ``core_clk`` flop, as many as keep the leaf
under 590 ps. The last timing round (eco_final) changes no clock.

.. list-table:: ``core_clk`` budget at SS
   :header-rows: 1

   * - Part
     - Delay
   * - port to slice pin (about 430 um of M6 and M7 with 6 buffers)
     - about 320 ps
   * - slice pin to flop (slice's own tree)
     - about 230 ps
   * - late derate (5%)
     - about 28 ps
   * - total
     - about 578 ps, against 595 ps

The wire term comes from the M6 and M7 resistance and capacitance of the
platform (11.9 and 12.5 ohm/um, 0.18 and 0.15 fF/um). A segment of one slice
pitch with a BUFx24 at its head takes about 40 ps at SS, and the port buffer
and the drop take about 35 ps more. The 100 ps skew window is shared as
follows: taps within about 10 ps of each other, the flops of a slice within
30 ps, about 45 ps of derate on the unshared branches (5% of two branches of
about 450 ps), and the top's registers inside the slices' range.

The slice's timing views carry the insertion of its clock pins as minimum
and maximum clock tree paths on ``core_clk``. The top's balancing reads the
mean of the two from the slow view, so a slice rebuilt with a different tree
moves the top's target with it. The views' figure is checked against the
arrival at the slices' flops that the project's clock figures script
measures in flat timing of the routed top with the slices.

The root clock gates (``clock_gate``, an ICGx4 with its scan enable) sit at the
root of each unit's subtree, one per enable, and the tree is built below them.
Leaf gating would leave about 30% of the gated clock energy toggling above the
gates.

On the final top (release_2, whose databases release_3 built again file
for file) the slices' pins are reached at 312.4 to
320.7 ps (figures-clock), and the slice's own tree adds at most 247.3 ps
(slice alone). Flat over the slices and the top, figures-clock gives
591.5 ps of insertion and 92.3 ps of skew: the top's flops at 499.3 to
591.5 ps and the slices' flops at 534.4 to 568.0 ps. The latest flops are
the top's own, and 3.5 ps of the insertion limit is left.

Two weaknesses of the built tree are known. The strip above slices 0 to 2
holds no free-running registers of the top, so the local taps
``clock_local_0`` to ``2`` drive no loads, yet they are built and switch.
The clock-reach step (``eco_clock_reach``, run by ``clock.tcl``) finds each
buffer that it has just inserted by the prefix of its name, so it can wire
a repeater to the wrong leaf. Its farthest buffer-to-sink span is 102 um
against its 60 um aim (top_route_6). It changes delays only, and it is left
as built so that the committed flow reproduces the database.

Scan
----

Flops are replaced by scan flops (SDFH) after the floorplan and stitched by
placement after global placement, so that a chain step is a short local
wire. In a slice the flops of one clock are taken in snake order along the
rows and split evenly over that clock's chains. At the top the chains come
out of slice 7 at the east end and leave on the west edge, so the top's
flops are ordered in columns 5 um wide from east to west and dealt round to
the chains, and every chain runs the length of the strip once. A chain never
mixes clocks, and none ends on the first stage of a synchronizer. The reset
synchronizers are the only flops outside the chains, because no scan flop of
the library has an asynchronous reset.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops in a slice
   * - ``scan_in[0]`` to ``scan_in[3]``
     - ``core_clk``
     - 1,447 or 1,448 each
   * - ``scan_in[4]``
     - ``rx_clk``
     - 1,073
   * - ``scan_in[5]``
     - ``ring_clk``
     - 59

The counts are those of the first stitched placement of the slice. At the
top, each core chain passes through eight slices and a quarter of the top's
core flops. The top with its slices has 60,997 scan flops (eco_final), of
which 5,613 are the top's own, so the longest chain has about 13,000 flops
and one load takes about 130 us at the 100 MHz shift clock.

In shift mode every clock has a 10 ns period, and ``scan_en`` and
``test_mode`` are held at 1 by case analysis. The top's scan ports have 3 ns
outside the block for the pad and the tester's skew. A slice keeps 35% of the
cycle for its own side, as on the buses, which gives 6.5 ns of input and
output delay at its ports in shift mode. In functional mode each chain's
ports take the budget of the other ports of its clock, so that no scan path
is left untimed: the bus budget (635 ps) on a slice's core chains and the
report stream's (490 ps) on the top's, and the lane and ring budgets on the
rx and ring chains. The setup of the top's core chain outputs is not
checked in functional mode, because they leave from slice 7, a core cycle
from the west edge, and carry data only in shift mode. Their hold stays
checked. The flow leaves ``scan_en`` free, so that hold repair sees the
short shift paths between neighbouring flops.

Floorplan
---------

The block is a rectangle of about 4:1 with the PHY row along its south edge.
The eight slices stand side by side along the south edge with lane ports on
their south edges. A slice is 1:1.5 at 58% utilization. Its core, element
bus, beam bus, alignment and scan ports are on its north edge, with the scan
inputs at the west end and the scan outputs at the east end, so that a chain
crosses one channel to the next slice. Ring in and ring out stand near the
north corners of the west and east edges, so that the ring runs west to
east through the row and the top reaches slice 0 from its strip.

The SRAMs stand upright (R0, R180, MX or MY). A FinFET macro cannot be turned
by 90 degrees against the standard-cell rows, so the flat arrangement of the
first estimate is not used. The eight 256x64 logger memories (16.72 x 42 um)
stand in the north strip, element k's memory above slice k. The three 256x128
delay-line memories (16.72 x 84 um) are too tall for the strip and stand in a
column at the east end of the block beside the last slice, joined to the strip.
The combiner sits at the east end of the strip next to them. The transform and
the element and beam bus registers sit in the band of the strip next to the
slices, centred on the boundary of slices 3 and 4. The logger memories of
slices 0 to 3 face east and those of slices 4 to 7 face west, towards the
transform. Both streams leave on the north edge. The ring input with its
clock and reset, and every scan and test port, are on the west edge level
with the strip, and the ring output is on the east edge.

Slices route on M1 to M5 and the top on M1 to M7, so the bus and clock wires
from the top to the end slices run over the slices on M6 and M7. Slice supply
pins are M5 straps. The top's grid has M5 straps in the strip and M6 and M7
straps over the whole block, and its M7 straps are the block's supply pins.

The outline is derived from the scan-inserted netlist of the first synthesis
(see Sizes). The top's utilization is measured over the north strip and the
east column together, and the channels between slices are reported on their
own (9.906 to 9.954 um against 10 um on eco_final).

Power
-----

Idle (links aligned, buffers running, no window open) is at most 15% of full
standard-cell power. At idle these run:

.. list-table:: Idle budget
   :header-rows: 1

   * - Part
     - Runs at idle because
   * - receivers and buffer write sides (eight, at 192 MHz)
     - samples keep arriving
   * - buffer read sides, ``uplink``, element bus registers, ``align_ctrl``
     - element samples always flow, for alignment and the logger
   * - the core tree above the root gates
     - it feeds the ungated units and the gates themselves
   * - ring nodes
     - the ring is idle but clocked at 50 MHz
   * - leakage
     - always

The static drop limit of 2% is shared: 0.5% inside a slice and 1.5% at the
top, because the drops of the two levels add. For the drop analysis each
256x64 SRAM draws at least 2 mW and each 256x128 at least 4 mW.

On the final databases the drop is 0.38% (VDD) and 0.35% (VSS) in the
slice (slice_route_5), and 1.25% and 1.33% at the top with each SRAM at its
floor (eco_final and release_1). Idle is 11.9% of full standard-cell
power in the slice (slice_route_5 and release_1) and 14.1% at the top
(release_1). The power script counts the unloaded local taps of the clock
plan apart, since an unloaded net has no parasitics to read.

Vt use
------

LVT is the base Vt for flops and clock gates, RVT serves paths with slack,
and SLVT is at most 25% of cells. The clock trees of both levels are built
from SLVT buffers, to bring the insertion within its limit. In the slice,
SLVT buffers in clusters of 30 flops took the ``core_clk`` flops from 266.6
to 301.5 ps down to 244.6 to 267.2 ps at SS, where LVT buffers in the same
clusters gave 262.3 to 300.4 ps (clock tree trial of the slice on its
outline goal). The SLVT share is 13.0% in the slice, 6.3% in the top and
12.3% over both (figures-area on eco_final).

Sizes
-----

``CORR_PHASES`` (2 to 4) sets the correlator count and is the main lever on the
slice's size. The first synthesis of the slice (ORFS with Yosys, before scan)
gave these counts:

.. list-table::
   :header-rows: 1

   * - ``CORR_PHASES``
     - Cells
     - Cell area (um2)
   * - 2
     - 49,619
     - 6,347
   * - 3
     - 59,879
     - 7,689
   * - 4
     - 69,697
     - 8,914

Each phase costs about 10,000 cells over the three channels, mostly its
40-entry soft-value history with its hold multiplexers and its adder trees.
The estimate of 24,000 cells per slice is not reached at any setting, so
``CORR_PHASES`` is 2, the nearest. The down-converter (about 12,000 cells with
its 29-bit CIC registers) and the elastic buffer (about 3,900) make up most of
the rest. The slice stays within the specification's planned size of 48,000
cells only by its margin of 1.5 at synthesis.

No setting comes near the estimate, so the planned sizes are corrected to
the measured ones: about 50,000 cells a slice and about 33,000 at the top
(33,259 at the first synthesis of the top), about 430,000 placed cells in
all against the estimate of 208,000. Function is neither cut nor padded. The
``cells`` settings of the limits stay at 48,000 and 32,000, so sign-off's
size bar holds each level to 1.5 times them. The final databases place
50,802 cells in a slice (slice_route_5) and 46,849 at the top (eco_final,
34,272 at its synthesis), 453,265 in all.

After the scan swap the slice has 6,923 scan flops and 6,852 um2 of cells.
The first full pass routed 7,226 um2 of cells, a growth of 1.055 over the
scan netlist, and the core is sized with that measured growth for 58%
utilization at 1:1.5.

.. list-table:: Outline goals
   :header-rows: 1

   * - Level
     - Derivation
     - Goal
   * - ``lane_slice``
     - 7,226 um2 of routed cells at 58% is a core of 12,459 um2. The die's
       ring of one row pair for pin access adds about 2%, and the rebuilt
       clock tree may add about 1.6% of cells.
     - at most 13,000 um2 (13,882 at the first full pass). Built: 92.3 x
       138.2 um, 12,758 um2 (slice_route_5); 93.2 x 139.3 um, 12,985 um2
       on the mended RTL (release_6c).
   * - ``peacock_bae``
     - Eight slices at that goal and seven 10 um channels make a row of
       about 815 um, the delay-line column adds about 99 um, and the north
       strip keeps the height of the first full pass (68.2 um: a logger
       memory, the 24 um band of bus registers and the halos) over a
       3.24 um band south of the slices, about 915 x 212 um. Around the
       larger slices of the mended RTL the band is one row pair narrower
       (22.92 um), because at 24 um the die came to 194,279 um2.
     - at most 194,000 um2 (201,026 at the first full pass). Built: about
       908 x 211 um, 191,740 um2 (eco_final); 915.5 x 211.1 um, 193,291 um2
       planned on the mended RTL.

The top's 53% cannot set its outline. The top's cells and SRAMs (6,112 and
9,831 um2 at the first full pass) at 53% would fill a strip only about 34 um
high over the 815 um row, lower than one upright logger memory (42 um). The
strip could come down towards the memory height with the band's logic
placed between the logger memories, but even a 46 um strip gives only about
27%. The top's utilization is therefore measured by the project's area
script over the north strip and the delay-line column, and stays a listed
miss with its best figure (21.7% on eco_final) and this cause.

The delay-line column is joined to the strip at its east end. A strip tall
enough for the upright 84 um memories would be about 110 um high and give
3.3:1, further from the 4:1 target than the column's 4.3:1. The column puts
those memories about 800 um from the element registers of slice 0, so their
write word is registered next to them (see RTL freeze).

RTL freeze
----------

The RTL of both levels was frozen at commit b10bbdd. It has since changed
in the top's ``delay_line`` (below), in the elastic buffer's underflow count
(release 1.3) and by the mends of design review rows 25 to 29. The present
sources build the slice's database in the flow's base results and the top's
in its last timing round, eco_final (Flow and closure). From the freeze
on, coverage is part of continuous integration, and an RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit message.

The first change after the freeze was in the top's ``delay_line``. The top's
sign-off run after its second ECO round failed setup by 70.1 ps at SS on 49
endpoints, all of them the write data of the delay-line SRAMs. Their word
came from the element registers above the slices through the rounding
logic, and the SRAMs stand in the east column, about 800 um from the
element registers of slice 0. The word, its address and its write enable
are now registered in ``delay_line``, so that the wire ends at a flop and
the SRAM is written one cycle later at the same address (Peacock-BAE
interface, Delay line and IQ logger). The slice is unchanged.

Release 1.2 counted a false underflow after some rearms. Release 1.3
corrected it by a functional ECO, whose patches and scripts in ``eco/`` run
at commit 5f574fc. The RTL now holds the change.

Flow and closure
----------------

Each level is built by make, one target a stage, and a stage runs again
only when the content of its inputs changes. The top's final database comes
from three rounds on its global and detailed routes instead of the flow's
own route and finish stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``lane_slice``
     - ``peacock_bae``
   * - synth
     - Yosys at the slow corner
     - the same, with the slice as a black box and register arrays mapped
       to flops word by word
   * - floorplan
     - scan swap, core sized from the scan netlist, pins and grid
     - scan swap, strip sized, slices, SRAMs and pins placed by script, grid
   * - place
     - global placement, chains stitched, detailed placement
     - the same, with the chains along the strip and cells left over the
       slices lifted to the strip
   * - cts
     - tree builder with SLVT buffers in clusters of 30, repair
     - H-tree trunk and taps, tree builder below the taps and gates, clock
       reach, tap and gate balancing, ``ring_clk`` spine, repair
   * - route, finish
     - routing and GDS (the final database)
     - not used for the final database
   * - grt
     -
     - global route
   * - eco_fix
     -
     - on the global route: ``test_mode`` spine, slew repair with wires
       split at 90 um, port-register balancing, setup and hold repair, one
       detailed route and GDS
   * - eco_post
     -
     - on the routed wires, extracted in a session of their own: leaf delay
       buffers, slew, setup and hold repair, new cells legalized and their
       nets routed again
   * - eco_final
     -
     - on the extracted wires of eco_post, with the reset budgets into the
       slices and the constraints read after the wires: the earlier hold
       buffers on the ``rpt_ready`` and ``log_ready`` port nets taken off,
       the wires of the reset paths into the slices routed afresh, slew and
       capacitance repair, setup repair, hold of those inputs repaired at
       each register's last gate, chains of buffers on the ring inputs for
       flat timing's budget reference (design review row 31), hold repair,
       no clock change (the final database)

Every round is a script on the database of the round before, so that make
can rebuild each database from a clean checkout. A round estimates the wires
of the nets that it changes, and the routed wires can come out slower
(eco_post met setup by 11.9 ps on its estimate and missed it by 13.6 ps once
routed). eco_fix repairs setup with 25 ps of margin, eco_post with 10 ps
and eco_final with 40 ps (a trial at 25 ps missed by 3.8 ps once routed,
see the run record Release build). The slice repairs setup with 10 ps of margin, because sign-off's
extraction read about 10 ps less slack than the flow.

The port budgets count from the register nearest the mean clock arrival,
which the constraints choose when they are read. Sign-off reads them on the
extracted wires. eco_final does the same, and reads the wires again after
the constraints' loads; read before the wires, the constraints chose a
register 13.1 ps earlier at SS, so that the round repaired ``rpt_ready``
against a budget 13.1 ps looser than sign-off's. eco_fix and eco_post still
read the constraints before the wires; their port paths are repaired again
by eco_final.

The hold repair buffers the first net of a failing path whose loads fail,
which for an input port is the port's own net. On ``rpt_ready`` it put two
buffers there, ahead of every register the input reaches, for the report
stream's valid flags, and the setup-critical load of the skid register
paid 64 ps at SS for them. eco_final takes such buffers off the
``rpt_ready`` and ``log_ready`` nets, keeps those nets from the repairs, and
gives each register that then misses hold from these inputs a buffer at the
input of its last gate (run record Release 1.1 build).

Each level is signed off by a whole ``signoff`` run on its final database.
The project's own scripts cover what that run does not measure: flat timing
of the slices and the top, the clock, Gray and area figures, scan shift, the
four-state reset run, idle power and the realignment record. A target that
is still missed after well-founded attempts stays in sign-off's pending
list with its best figure and cause, and is never relaxed.

Both levels gave SIGNOFF PASS in the build from an empty build folder
(release_1): the slice in 27 checks and the top in 28, with flat timing
missing by 8.7 ps at SS on ``rpt_ready``. After the change to eco_final
above, run release_2 rebuilt that round on the same build folder: SIGNOFF
PASS for the slice in 28 checks and for the top in 29, and flat timing
passes in both modes at SS and FF. Run release_3 then built both levels
from an empty build folder at the final sources and repeated release_2's
databases file for file, with SIGNOFF PASS at both levels and every
project check passing. Two items stay listed: the top's utilization
(21.7%) and the realignment record's underflow count.
