Peacock-BAE integration guide
=============================

``peacock_bae`` is a hard block on ASAP7 that you place once in the chip. It
takes eight ADC lanes on its south edge, sends packet reports and IQ logs on
two 64-bit valid/ready streams from its north edge, and is configured over a
byte-wide register ring that enters on the west edge and leaves on the east
edge. Inside, eight copies of the hardened slice ``lane_slice`` stand side by
side along the south edge, one for each lane. The top's own logic and the
eight IQ logger SRAMs fill a strip along the north edge, and the three
delay-line SRAMs stand in a column at the east end of the slice row. The block
routes signals on M1 to M7 and takes its supply on M7 straps.

This guide describes release 1.4, signed off in run release_7 (run record
Both levels built again with the ring inputs delayed for flat timing).
``make views`` writes its hand-off views into ``build/views/lane_slice`` and
``build/views/peacock_bae``: GDS, LEF, Liberty for the slow, fast and typical
corners (each written in a session of its own), netlist, SPEF and the SDC of
each mode. Its figures were measured on the databases of release 1.4 (the
slice's routed database and the top's last timing round, eco_final) and on
their sign-off parasitics; Sources of the figures names the scripts.

Release 1.2 (run release_2) and release 1.3 (release 1.2 with a functional
ECO of the elastic buffer's underflow count, whose views ``make views-eco``
wrote at commit 5f574fc) came before it. Their die was 908.118 x 211.140 um and their slice
92.286 x 138.240 um, so their pin, macro and strap positions differed from
those given here.

Outline
-------

.. list-table:: Die sizes
   :header-rows: 1

   * - Level
     - Die (um)
     - Area (um2)
     - Run
   * - ``peacock_bae``
     - 915.462 x 211.140
     - 193,291
     - release_7
   * - ``lane_slice``
     - 93.204 x 139.320
     - 12,985
     - release_7

Coordinates below are in um from the die's lower left corner. The core
starts 0.54 um inside every edge of the die, which leaves one row pair for
pin access. From south to north, the top has three parts (run release_7):

* a band of rows from y 0.54 to 3.79 that holds the lane ports' buffers,
* the slice row from y 3.8 to 143.1, with slices 0 to 7 from west to east in
  lane order, all in R0, and channels of 9.948 um between them.
  The channels are kept free of cells and carry top-level wires only,
* the north strip from y 143.1 to 210.6 (67.49 um high). Next to the slices
  it holds a band of rows for the spatial transform and the element and beam
  bus registers, which are centred on the boundary of slices 3 and 4. The
  logger SRAMs stand against the north edge, element k's SRAM above slice k.

The delay-line column lies east of slice 7, from x 815.8 to the core's edge
at 914.9. Its three 256x128 SRAMs stand upright at its foot (y 3.8 to 87.8),
each with a 16 um channel to its west, and their pins face west towards the
combiner. The logger SRAMs of slices 0 to 3 are mirrored (MY) and those of
slices 4 to 7 are not (R0), so that their pins face the transform. No SRAM is
turned by 90 degrees.

.. list-table:: Macros of the top, in um from the die's lower left corner (run release_7)
   :header-rows: 1

   * - Instance
     - Master
     - Orientation
     - x
     - y
   * - ``u_slice0``
     - ``lane_slice``
     - R0
     - 0.6 to 93.8
     - 3.8 to 143.1
   * - ``u_slice1``
     - ``lane_slice``
     - R0
     - 103.7 to 196.9
     - 3.8 to 143.1
   * - ``u_slice2``
     - ``lane_slice``
     - R0
     - 206.9 to 300.1
     - 3.8 to 143.1
   * - ``u_slice3``
     - ``lane_slice``
     - R0
     - 310.0 to 403.2
     - 3.8 to 143.1
   * - ``u_slice4``
     - ``lane_slice``
     - R0
     - 413.2 to 506.4
     - 3.8 to 143.1
   * - ``u_slice5``
     - ``lane_slice``
     - R0
     - 516.3 to 609.5
     - 3.8 to 143.1
   * - ``u_slice6``
     - ``lane_slice``
     - R0
     - 619.5 to 712.7
     - 3.8 to 143.1
   * - ``u_slice7``
     - ``lane_slice``
     - R0
     - 722.6 to 815.8
     - 3.8 to 143.1
   * - ``u_iq_logger.g_memory[0].u_sram.u_mem``
     - ``fakeram_256x64``
     - MY
     - 38.8 to 55.5
     - 168.6 to 210.6
   * - ``u_iq_logger.g_memory[1].u_sram.u_mem``
     - ``fakeram_256x64``
     - MY
     - 142.0 to 158.7
     - 168.6 to 210.6
   * - ``u_iq_logger.g_memory[2].u_sram.u_mem``
     - ``fakeram_256x64``
     - MY
     - 245.2 to 261.9
     - 168.6 to 210.6
   * - ``u_iq_logger.g_memory[3].u_sram.u_mem``
     - ``fakeram_256x64``
     - MY
     - 348.4 to 365.1
     - 168.6 to 210.6
   * - ``u_iq_logger.g_memory[4].u_sram.u_mem``
     - ``fakeram_256x64``
     - R0
     - 451.6 to 468.3
     - 168.6 to 210.6
   * - ``u_iq_logger.g_memory[5].u_sram.u_mem``
     - ``fakeram_256x64``
     - R0
     - 554.8 to 571.5
     - 168.6 to 210.6
   * - ``u_iq_logger.g_memory[6].u_sram.u_mem``
     - ``fakeram_256x64``
     - R0
     - 658.0 to 674.7
     - 168.6 to 210.6
   * - ``u_iq_logger.g_memory[7].u_sram.u_mem``
     - ``fakeram_256x64``
     - R0
     - 761.2 to 777.9
     - 168.6 to 210.6
   * - ``g_delay_line[0].u_delay_line.u_memory.u_mem``
     - ``fakeram_256x128``
     - R0
     - 832.2 to 848.9
     - 3.8 to 87.8
   * - ``g_delay_line[1].u_delay_line.u_memory.u_mem``
     - ``fakeram_256x128``
     - R0
     - 864.9 to 881.6
     - 3.8 to 87.8
   * - ``g_delay_line[2].u_delay_line.u_memory.u_mem``
     - ``fakeram_256x128``
     - R0
     - 897.6 to 914.3
     - 3.8 to 87.8

The top routes signals on every layer up to M7, and the top's bus and clock
wires to the end slices run over the slices on M6 and M7. Route your own
wires over the block on M8 and above only.

Pins
----

Signal pins are on M5 on the north and south edges and on M4 on the east
and west edges. Each pin is 0.024 um wide and reaches 0.192 um into the die
from its edge. Each lane's pins sit under its own slice, with ``rx_clkN`` and
``rx_rstN_n`` between the two halves of the word.

.. list-table:: Lane pins of the top, x of the pin centres in um (run release_7)
   :header-rows: 1

   * - Lane
     - Side, layer
     - ``laneN_word[19:0]``
     - ``rx_clkN``
     - ``rx_rstN_n``
   * - 0
     - south, M5
     - 24.9 to 69.4
     - 46.1
     - 48.3
   * - 1
     - south, M5
     - 128.1 to 172.6
     - 149.3
     - 151.4
   * - 2
     - south, M5
     - 231.2 to 275.7
     - 252.4
     - 254.6
   * - 3
     - south, M5
     - 334.4 to 378.9
     - 355.6
     - 357.7
   * - 4
     - south, M5
     - 437.5 to 482.0
     - 458.7
     - 460.9
   * - 5
     - south, M5
     - 540.7 to 585.2
     - 561.9
     - 564.0
   * - 6
     - south, M5
     - 643.8 to 688.3
     - 665.1
     - 667.2
   * - 7
     - south, M5
     - 747.0 to 791.5
     - 768.2
     - 770.3

.. list-table:: Other signal pins of the top, position along the edge in um (x on the north and south edges, y on the east and west edges) (run release_7)
   :header-rows: 1

   * - Port
     - Direction
     - Side
     - Layer
     - Position
   * - ``log_valid``
     - output
     - north
     - M5
     - 276.4
   * - ``log_ready``
     - input
     - north
     - M5
     - 279.9
   * - ``log_data[63:0]``
     - output
     - north
     - M5
     - 283.3 to 501.8
   * - ``core_rst_n``
     - input
     - north
     - M5
     - 407.3
   * - ``core_clk``
     - input
     - north
     - M5
     - 409.4
   * - ``rpt_valid``
     - output
     - north
     - M5
     - 569.7
   * - ``rpt_ready``
     - input
     - north
     - M5
     - 573.9
   * - ``rpt_data[63:0]``
     - output
     - north
     - M5
     - 578.0 to 840.2
   * - ``ring_out_valid``
     - output
     - east
     - M4
     - 145.2
   * - ``ring_out_data[7:0]``
     - output
     - east
     - M4
     - 147.5 to 163.1
   * - ``ring_clk``
     - input
     - west
     - M4
     - 145.0
   * - ``ring_rst_n``
     - input
     - west
     - M4
     - 146.8
   * - ``ring_in_valid``
     - input
     - west
     - M4
     - 148.7
   * - ``ring_in_data[7:0]``
     - input
     - west
     - M4
     - 150.5 to 163.3
   * - ``test_mode``
     - input
     - west
     - M4
     - 165.0
   * - ``scan_en``
     - input
     - west
     - M4
     - 166.5
   * - ``scan_in[12:0]``
     - input
     - west
     - M4
     - 168.0 to 186.3
   * - ``scan_out[12:0]``
     - output
     - west
     - M4
     - 187.8 to 206.2

``core_clk`` and ``core_rst_n`` stand on the north edge above the boundary of
slices 3 and 4, where the core clock tree starts, at x 409.4 and 407.3
(run release_7). Bring ``core_clk`` to that
point. The log stream leaves over the middle of the slice row and the report
stream over its eastern part. The ring enters on the west edge level with the
strip and leaves on the east edge above the delay-line column. The test ports
share the west edge with the ring input.

Inside the block, each slice has its lane ports on its south edge, its core,
bus, alignment and scan ports on its north edge with ``core_clk`` in the
middle, its ring input on the west edge and its ring output on the east edge.
These pins are internal to the block and are listed here for reading the
top's layout.

.. list-table:: Signal pins of the slice, position along the edge in um (x on the north and south edges, y on the east and west edges)
   :header-rows: 1

   * - Port
     - Direction
     - Side
     - Layer
     - Position
   * - ``test_mode``
     - input
     - north
     - M5
     - 5.2
   * - ``scan_en``
     - input
     - north
     - M5
     - 6.3
   * - ``scan_in[5:0]``
     - input
     - north
     - M5
     - 7.5 to 13.1
   * - ``elem_bus[26:0]``
     - output
     - north
     - M5
     - 14.2 to 43.3
   * - ``lane_up``
     - output
     - north
     - M5
     - 44.4
   * - ``lane_mf_seen``
     - output
     - north
     - M5
     - 45.5
   * - ``core_clk``
     - input
     - north
     - M5
     - 46.6
   * - ``core_rst_n``
     - input
     - north
     - M5
     - 47.7
   * - ``mf_sync``
     - input
     - north
     - M5
     - 48.8
   * - ``lane_release``
     - input
     - north
     - M5
     - 50.0
   * - ``window_open``
     - input
     - north
     - M5
     - 51.1
   * - ``beam_bus[26:0]``
     - input
     - north
     - M5
     - 52.2 to 81.3
   * - ``scan_out[5:0]``
     - output
     - north
     - M5
     - 82.4 to 88.0
   * - ``ring_out_valid``
     - output
     - east
     - M4
     - 112.8
   * - ``ring_out_data[7:0]``
     - output
     - east
     - M4
     - 115.4 to 133.8
   * - ``lane_word[19:0]``
     - input
     - south
     - M5
     - 24.3 to 68.8
   * - ``rx_clk``
     - input
     - south
     - M5
     - 45.6
   * - ``rx_rst_n``
     - input
     - south
     - M5
     - 47.7
   * - ``ring_clk``
     - input
     - west
     - M4
     - 112.5
   * - ``ring_rst_n``
     - input
     - west
     - M4
     - 114.7
   * - ``ring_in_valid``
     - input
     - west
     - M4
     - 116.8
   * - ``ring_in_data[7:0]``
     - input
     - west
     - M4
     - 119.0 to 134.1

Clocks
------

The block has ten clock ports. All clocks are asynchronous to each other in
both modes.

.. list-table:: Clock ports
   :header-rows: 1

   * - Port
     - Functional mode
     - Shift mode
     - Setup / hold uncertainty
     - Source
   * - ``core_clk``
     - 1.024 GHz (976.5625 ps)
     - 100 MHz
     - 30 / 8 ps
     - the chip's synthesizer
   * - ``rx_clk0`` to ``rx_clk7``
     - 192 MHz (5208.3 ps)
     - 100 MHz
     - 150 / 8 ps
     - forwarded by each lane's PHY with its word
   * - ``ring_clk``
     - 50 MHz (20 ns)
     - 100 MHz
     - 600 / 8 ps
     - the chip

The table below gives the insertion of each clock port to hand to your clock
tree. Late arrivals are at SS with the 5% late derate, from the port to the
clock pins of every register that the port reaches, slices included. The mean
arrival is the one that the port budgets count from (see Port budgets). It
lies midway between the early and the late arrival and is taken over the
top's own registers.

.. list-table:: Clock insertion (run release_7)
   :header-rows: 1

   * - Port
     - Registers reached
     - Late arrival at SS
     - Mean arrival at SS
     - Mean arrival at FF
   * - ``core_clk``
     - 5,562 in the top, 5,799 in each slice
     - 501.2 to 589.1 ps (skew 87.9 ps)
     - 485.2 ps
     - 359.4 ps
   * - ``rx_clkN``
     - 1,077 in slice N
     - 126.2 to 138.6 ps
     - none in the top (the budgets count from the pin)
     - none in the top
   * - ``ring_clk``
     - 65 in the top, 63 in each slice
     - 170.5 to 853.1 ps
     - 796.0 ps
     - 549.9 ps

Balance your tree to the mean arrival. The registers on your side of the
stream and ring paths should see the clock edge at the port's edge plus the
mean arrival, because that is what the block's budgets assume. The late
range, which includes the derate, shows the spread of the block's own
registers. The specification
holds ``core_clk`` to at most 595 ps of insertion and 100 ps of skew over the
slices and the top, and ``rx_clk`` to 350 ps and 80 ps.

``core_clk`` runs from its port through a buffered H-tree with equal
branches to a tap at each slice's ``core_clk`` pin and to local taps in the
strip. Each slice's own tree then adds 225.8 to 252.2 ps at SS to its 5,799
core registers (slice alone). ``rx_clkN`` goes from its port on the south edge to slice
N's pin just above it. ``ring_clk`` drives the top's ring registers and,
through a spine of repeaters along the row, each slice's ``ring_clk`` pin, so
its arrival grows from slice 0 to slice 7. No insertion or skew limit applies
to ``ring_clk``.

.. list-table:: Arrival at the slices' clock pins, late, in ps (run release_7)
   :header-rows: 1

   * - Slice
     - ``core_clk`` SS / FF
     - ``rx_clkN`` SS / FF
     - ``rx_clkN`` at the slice's flops, SS
     - ``ring_clk`` SS / FF
   * - 0
     - 332.3 / 256.7
     - 14.1 / 6.7
     - 126.2 to 138.2
     - 84.2 / 55.4
   * - 1
     - 337.0 / 260.7
     - 14.1 / 6.7
     - 126.2 to 138.2
     - 170.3 / 122.4
   * - 2
     - 329.1 / 254.7
     - 14.1 / 6.7
     - 126.2 to 138.2
     - 234.3 / 168.0
   * - 3
     - 324.1 / 249.5
     - 14.1 / 6.7
     - 126.2 to 138.2
     - 300.0 / 215.3
   * - 4
     - 325.7 / 251.6
     - 14.1 / 6.7
     - 126.2 to 138.2
     - 369.9 / 266.3
   * - 5
     - 325.7 / 251.1
     - 14.1 / 6.7
     - 126.2 to 138.2
     - 436.9 / 313.6
   * - 6
     - 323.8 / 249.2
     - 14.4 / 7.0
     - 126.5 to 138.6
     - 498.9 / 357.1
   * - 7
     - 325.2 / 249.5
     - 14.1 / 6.8
     - 126.2 to 138.3
     - 559.9 / 401.9

Port budgets
------------

The constraints are in ``constraints/peacock_bae.func.sdc`` and
``constraints/peacock_bae.shift.sdc`` (ps and fF). Functional mode also
reads ``constraints/peacock_bae.budget.sdc``, which bounds the top's share
of each reset path into the slices and sets nothing at the block's ports.
An input delay is the
time that your side may use, from the reference edge to the block's pin.
An output delay is the time that your side needs after the block's pin, up
to and including the setup of your register. Every minimum is 0, so your
side must meet its own hold without any delay from the block's side. The
reference is the clock's mean arrival at the block's registers, except on the
lane ports, which count from the ``rx_clkN`` pin because the PHY forwards
the clock with the word.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Reference
     - Input delay (max)
     - Output delay (max)
   * - ``laneN_word[19:0]``
     - ``rx_clkN``
     - ``rx_clkN`` pin
     - 2300 ps
     -
   * - ``rpt_ready``; ``rpt_valid``, ``rpt_data[63:0]``
     - ``core_clk``
     - mean arrival
     - 490 ps
     - 490 ps
   * - ``log_ready``; ``log_valid``, ``log_data[63:0]``
     - ``core_clk``
     - mean arrival
     - 440 ps
     - 440 ps
   * - ``ring_in_valid``, ``ring_in_data[7:0]``; ``ring_out_valid``,
       ``ring_out_data[7:0]``
     - ``ring_clk``
     - mean arrival
     - 8000 ps
     - 8000 ps
   * - ``scan_in[7:0]``, ``scan_out[7:0]`` (bit N on lane N)
     - ``rx_clkN``
     - ``rx_clkN`` port, as the top has no register on it
     - 2300 ps
     - 2300 ps
   * - ``scan_in[11:8]``, ``scan_out[11:8]``
     - ``core_clk``
     - mean arrival
     - 490 ps
     - 490 ps, hold only (setup is not checked)
   * - ``scan_in[12]``, ``scan_out[12]``
     - ``ring_clk``
     - mean arrival
     - 8000 ps
     - 8000 ps

``test_mode`` and ``scan_en`` are held at 0 in functional mode. The reset
ports are asynchronous. Inside the block each reaches only reset
synchronizers, within 800 ps of the port, with no hold check, so your reset
tree needs no timing relation to any clock. The setup of the core chains'
outputs is left out in functional mode because they carry data only in
shift mode.

.. list-table:: Shift mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - ``laneN_word[19:0]``, ``scan_in[N]``; ``scan_out[N]``
     - ``rx_clkN``
     - 3000 ps
     - 3000 ps
   * - ``rpt_ready``, ``log_ready``, ``scan_in[11:8]``; ``rpt_valid``,
       ``rpt_data``, ``log_valid``, ``log_data``, ``scan_out[11:8]``
     - ``core_clk``
     - 3000 ps
     - 3000 ps
   * - ``ring_in_valid``, ``ring_in_data``, ``scan_in[12]``;
       ``ring_out_valid``, ``ring_out_data``, ``scan_out[12]``
     - ``ring_clk``
     - 3000 ps
     - 3000 ps

Each port counts from the same reference as in functional mode. In shift
mode every clock runs at 100 MHz, ``scan_en`` and ``test_mode`` are held at
1, and every reset port is held at 1. The 3 ns cover the pad and the
tester's skew.

In both modes every input is timed with a ``BUFx4_ASAP7_75t_R`` driving it
and every output with 5 fF of load, with 5% on-chip variation early and late.
The SRAMs have a typical view only and get 10%. Setup is signed off at SS
(0.63 V, 100 C), and hold at SS and FF.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The top's grid has M1
and M2 rails, M5 straps in the strip, M6 straps (0.288 um wide at a 5.4 um
pitch) and M7 straps (0.544 um wide at a 10.8 um pitch) over the whole block.
Only the M7 straps are pins. Each slice's M5 straps join the M6 straps above
them, and each SRAM's M4 pins join the M5 straps above them.

.. list-table:: Supply pins of the top, vertical straps in um (run release_7)
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width
     - Usual pitch
     - Centres, x
     - Extent, y
   * - ``VDD``
     - M7
     - 85
     - 0.544
     - 10.80
     - 2.18 to 909.38
     - 0.53 to 210.61
   * - ``VSS``
     - M7
     - 85
     - 0.544
     - 10.80
     - 1.54 to 908.74
     - 0.53 to 210.61

Connect your grid to the M7 straps from above. The block's static drop
analysis feeds each net over these straps, so it takes them as ideal
sources. The drop in your grid up to the straps is not in the block's figures
and must come out of the chip's own budget.

The specification allows a static drop of 2% per rail and shares it between
the levels, because their drops add: 0.5% inside a slice and 1.5% in the top.
The drop analysis runs at TT on the power of the bench's sustained workload.

.. list-table:: Static drop and power
   :header-rows: 1

   * - Figure
     - Limit
     - Slice (release_7)
     - Top with its slices (release_7)
   * - Drop on ``VDD``
     - 0.5% slice, 1.5% top
     - 0.35%, 2.44 mV at (68.9, 45.6)
     - 1.35%, 9.47 mV in slice 6 at (666.4, 73.5)
   * - Drop on ``VSS``
     - 0.5% slice, 1.5% top
     - 0.47%, 3.26 mV at (68.9, 45.9)
     - 1.34%, 9.37 mV in slice 4 at (462.3, 73.5)
   * - Power on the workload, TT
     -
     - 15.72 mW
     - 170.6 mW, the SRAMs at their Liberty power

For the drop analysis the specification assumes that each 256x64 SRAM draws
at least 2 mW and each 256x128 at least 4 mW.

Resets
------

Each clock domain has its own active-low reset port. Assertion is
asynchronous. Release is synchronized by a two-flop ``reset_sync`` in every
domain that uses the reset, so the block's logic leaves reset on the second
edge of that domain's clock after the port rises. A state that spans two
domains (an elastic buffer, a ring node's handshake) is held in reset while
either domain's reset is low. Every other flop has a synchronous reset or
none, so the clocks must run while a reset is low. The minimum low times
cover two synchronizer stages and one clearing edge of the slowest clock that
must see the reset, with the same again as margin.

.. list-table:: Reset ports
   :header-rows: 1

   * - Port
     - Minimum low time
     - Clocks that must run
     - Clears
   * - ``core_rst_n``
     - 120 ns
     - ``core_clk``, ``ring_clk``, and ``rx_clkN`` for the buffers' write
       sides
     - every core register of the top and the slices, both sides of every
       elastic buffer and the core side of every ring node. Lanes keep their
       link state
   * - ``rx_rst0_n`` to ``rx_rst7_n``
     - 60 ns
     - ``rx_clkN``, ``core_clk``
     - lane N's receiver and both sides of its elastic buffer. Other lanes
       carry on
   * - ``ring_rst_n``
     - 120 ns
     - ``ring_clk``, ``core_clk``
     - the ring side of every node and any handshake in progress. Frames in
       flight are lost and register contents are kept

The resets are independent, and you can assert and release each one alone,
at any time, or all together in any order. At power-up:

#. Start ``core_clk`` and ``ring_clk``, and each ``rx_clkN`` as its PHY
   delivers it.
#. Hold every reset low for at least its minimum time with those clocks
   running.
#. Release the resets. No order is required.
#. Wait 4 ``ring_clk`` cycles after ``ring_rst_n`` rises before the first
   ring frame. A write or read request is refused while ``core_rst_n`` is
   low and until its release has reached the ring side, so resend any frame
   that comes back with ``accepted`` clear.
#. Start each link from its PHY (a K28.5 sequence, then the alignment
   multiframe). The top arms the lane alignment by itself after a core reset.

With ``test_mode`` at 1 the synchronizers are bypassed and every reset comes
straight from its pin. Keep ``test_mode`` at 0 in operation.

Register ring
-------------

The ring carries byte-wide frames on ``ring_clk``. A frame enters the top on
``ring_in_valid`` and ``ring_in_data[7:0]``, passes the top's node, then the
nodes of slices 0 to 7 from west to east, and leaves on ``ring_out_valid``
and ``ring_out_data[7:0]``. Each node delays the ring by one ``ring_clk``
cycle, so a frame leaves nine cycles after it entered.

.. list-table:: Frame, four consecutive bytes with ``ring_in_valid`` high
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - ``{op[1:0], accepted, hop[4:0]}``
   * - 1
     - register address
   * - 2
     - data [15:8]
   * - 3
     - data [7:0]

Nodes are addressed by hop count. A node acts on a frame whose ``hop`` is 0
when it arrives, and every node forwards every frame with ``hop`` decreased
by 1 (modulo 32). A frame sent with hop h therefore comes back with hop h - 9
(modulo 32), which lets you match answers to requests. The slices are
identical and learn nothing from their position.

.. list-table:: Hops
   :header-rows: 1

   * - Hop
     - Node
     - ``ID`` at address 0x00
   * - 0
     - the top
     - 0xBAE1
   * - k + 1 (1 to 8)
     - slice k, the slice on lane k (``u_slicek``)
     - 0x5A1C

.. list-table:: Operations
   :header-rows: 1

   * - ``op``
     - Name
     - At the addressed node
   * - 0
     - none
     - forwarded, with only the hop changed
   * - 1
     - write
     - writes the data to the register and sets ``accepted`` if it took the
       write
   * - 2
     - read request
     - reads the register into the node's read holder and sets ``accepted``
       if it took the request
   * - 3
     - read fetch
     - returns the holder in bytes 2 and 3, sets ``accepted`` if the holder
       had new data, and empties it

Send every frame with ``accepted`` at 0. A node takes a write or a read
request only while its core side is out of reset and its request/acknowledge
handshake into ``core_clk`` is idle. Requests to one node are always taken
when their frames start at least 8 ``ring_clk`` cycles apart, and requests to
different nodes can be sent back to back. To read a register, send a read
request and, at least 8 cycles later, a read fetch to the same hop. The
register maps of the top and the slices are in the Peacock-BAE interface,
section Register ring. At bring-up, read ``ID`` at every hop to check the
ring.

Scan
----

Every flop is a scan flop except those of the reset synchronizers. Each chain
holds the flops of one clock, and each slice's rx chain stays a chain of its
own. Core chain c (``scan_in[8 + c]``) runs through core chain c of slices 0
to 7 and then through a quarter of the top's own core flops, and the ring
chain runs through the slices' ring chains and then the top's ring flops.
Within a slice the chains hold 1,448, 1,448, 1,448 and 1,449 core flops,
1,073 rx flops and 59 ring flops. The scan ports
(``test_mode``, ``scan_en``, ``scan_in[12:0]``, ``scan_out[12:0]``) are on
the west edge.

.. list-table:: Scan chains of the top (run release_7)
   :header-rows: 1

   * - Input
     - Output
     - Slices passed
     - Flops of this level
     - Flops in all
     - Output inverted
   * - ``scan_in[0]``
     - ``scan_out[0]``
     - ``u_slice0``
     - 0
     - 1073
     - yes
   * - ``scan_in[1]``
     - ``scan_out[1]``
     - ``u_slice1``
     - 0
     - 1073
     - yes
   * - ``scan_in[2]``
     - ``scan_out[2]``
     - ``u_slice2``
     - 0
     - 1073
     - yes
   * - ``scan_in[3]``
     - ``scan_out[3]``
     - ``u_slice3``
     - 0
     - 1073
     - yes
   * - ``scan_in[4]``
     - ``scan_out[4]``
     - ``u_slice4``
     - 0
     - 1073
     - yes
   * - ``scan_in[5]``
     - ``scan_out[5]``
     - ``u_slice5``
     - 0
     - 1073
     - yes
   * - ``scan_in[6]``
     - ``scan_out[6]``
     - ``u_slice6``
     - 0
     - 1073
     - yes
   * - ``scan_in[7]``
     - ``scan_out[7]``
     - ``u_slice7``
     - 0
     - 1073
     - yes
   * - ``scan_in[8]``
     - ``scan_out[8]``
     - 8 (``u_slice0`` to ``u_slice7``)
     - 1390
     - 12974
     - no
   * - ``scan_in[9]``
     - ``scan_out[9]``
     - 8 (``u_slice0`` to ``u_slice7``)
     - 1390
     - 12974
     - no
   * - ``scan_in[10]``
     - ``scan_out[10]``
     - 8 (``u_slice0`` to ``u_slice7``)
     - 1389
     - 12973
     - yes
   * - ``scan_in[11]``
     - ``scan_out[11]``
     - 8 (``u_slice0`` to ``u_slice7``)
     - 1389
     - 12981
     - yes
   * - ``scan_in[12]``
     - ``scan_out[12]``
     - 8 (``u_slice0`` to ``u_slice7``)
     - 61
     - 533
     - yes

The top holds 61,019 flops in its 13 chains, and the longest chain has
12,981, so one load takes 12,981 shift cycles, 129.8 us at 100 MHz
(run release_7).

To shift:

#. Hold ``test_mode`` and ``scan_en`` at 1 and every reset port at 1.
#. Run every clock port at 100 MHz. The clocks need no phase relation,
   because no chain mixes clocks. Chain N (0 to 7) shifts on ``rx_clkN``,
   chains 8 to 11 on ``core_clk`` and chain 12 on ``ring_clk``.
#. Drive ``scan_in`` and sample ``scan_out`` within the shift mode's port
   budgets.

The scan flops have an inverted output only, so a chain with an odd number of
flops and inverters returns its input inverted. The last column of the chain
table gives the polarity. ``scan_en`` also opens every clock gate, the SRAMs'
own gates included. The SRAMs are in no chain, and their enables come from
logic that the shift disturbs, so treat their contents as lost after a
shift. Capture is not a separate signed-off mode, so the block carries no
timing for capture cycles.

What was not checked
--------------------

Both levels pass sign-off in run release_7: the slice in 27 checks and the
top in 29, with setup +28.8 ps at SS and hold +8.9 ps at FF at the top
(with its slices as timing views), and setup +5.7 ps at SS and hold +7.2 ps
at FF in the slice. Paths into or out of the SRAMs rest on the SRAMs'
typical-only views, and their figures are estimates (below).

Flat timing of the slices and the top passes in both modes at SS and FF on
release_7: in functional mode setup +5.7 ps at SS and hold +7.2 ps at FF,
both inside the slices as in the slice alone; in shift mode setup
+375.2 ps at SS and hold +9.1 ps at FF. The port budgets count from the
register nearest the clock's mean arrival. For ``ring_clk``, that mean lies
earlier over every register of the flat design than over the top's own
registers (302.5 ps against 514.0 ps at FF, and 424.7 ps against 742.9 ps
at SS, on the database of release_7's first timing round on the routed
top, where the top's timing with the slices as views saw 73 ring
registers; the 65 of the clock insertion table lie later still), because the slices' 504 ring registers take the clock from the spine
well before the top's ring node does. A path from a ring input therefore
has 232.6 ps (FF) and 355.7 ps (SS) less hold slack in flat timing than in
the top alone. The top's last timing round delays each ring input by a
chain of 3 to 10 ``BUFx2`` at its port buffer until its hold slack in the
top alone is at least 260 ps at FF and 385 ps at SS, so that the ring
inputs meet hold against either reference. In a probe of flat timing at
FF on release_7's final database, with the parasitics of the flow's final
report, the worst path from a ring input had +41.3 ps. The budgets that this guide gives count from the
top's own registers, as sign-off counts them.

The project's own figures on release_7 miss one target: the top's
utilization over the north strip and the delay-line column, 21.8% against
53%, which is out of reach by the derivation in the Peacock-BAE design
plan, section Sizes.

The sign-off of both levels does not cover:

* crosstalk. Sign-off's timing reads extracted parasitics in OpenSTA, which
  runs no crosstalk delay or noise analysis.
* electromigration. The drop analysis does not judge current density.
* your grid's drop up to the M7 straps, which the analysis takes as ideal
  sources.
* capture cycles in test. Only shift mode is timed, and no test patterns
  are delivered.
* the matching of each lane's clock and word outside the block, which the
  lane budget assumes.
* ``ring_clk`` insertion and skew, for which the specification sets no
  limit.

Scan shift passed through all 13 chains of the top with its slices on
release_7 (61,019 flops, 65,801 cycles). Idle power of the top on
release_7: 21.365 of 149.732 mW of standard-cell power, 14.3% of full load
(limit 15%); of the slice alone, 1.980 of 16.607 mW, 11.9%. The hand-off
views of both levels were written from release_7's databases (``make
views``). Clock insertion was measured at SS for the slices' flops, while
at FF only the mean arrival at the top's registers and the arrival at the
slices' pins were measured. The insertion figures leave
out the SRAMs' clock pins. Three local clock-tap buffers of the top
(``clock_local_0`` to ``clock_local_2``) drive no load and still switch.

The SRAMs (``fakeram_256x64`` and ``fakeram_256x128``) have a typical-only
timing and power model, so these figures are estimates:

* every setup and hold figure on a path into or out of an SRAM, at SS and at
  FF. The top's worst hold slack in release_7 is +8.9 ps at FF and its
  worst setup slack +28.8 ps at SS; which of the two paths ends at an SRAM
  was not read for this guide.
* the SRAMs' share of the power on the workload and of the static drop.
  Their Liberty power on the workload is about 0.14 mW each, so the top's
  sign-off configuration adds the difference to 2 mW (256x64) and 4 mW
  (256x128) to each memory in the drop analysis, as the specification
  assumes.

Sources of the figures
----------------------

Every figure of this guide belongs to run release_7 (run record Both levels
built again with the ring inputs delayed for flat timing), which built both
levels from an empty build folder at commit 5e2a64d. Sign-off results,
power, drop, flat timing, scan shift and idle power come from its runs of
both levels, recorded in its run record and in the README's section Targets
and results. The tables were measured on its databases as the same make
command built them again at commit 7644e74, whose stage inputs are those of
commit 5e2a64d; that build repeated release_7's figures where they were
read (run record, section Second build): the slice's routed database
(``build/lane_slice/results/asap7/lane_slice/base/6_final.odb``), the
top's final database
(``build/peacock_bae/results/asap7/peacock_bae/eco_final/6_final.odb``)
and sign-off's parasitics of the top at SS and FF.

The other tables were generated or measured for this guide:

* The macro, pin, supply and chain tables were generated by
  ``scripts/integration/layout_tables.tcl`` from the two databases.
* The clock insertion tables come from ``scripts/figures/clock.tcl`` (late
  arrivals at SS; the slice with its own extraction, the top with
  sign-off's SS parasitics) and from
  ``scripts/integration/clock_reference.tcl`` (mean arrivals and pin
  arrivals at SS and FF, with sign-off's SS and FF parasitics).
* The drop figures with their places come from the ``ir`` reports of the
  sign-off runs of both levels.

To generate the tables again, run from the project's root. The slice goes
first, because the top's chain lengths include the slices'. INTEGRATION_NOTE
adds its text to every caption, and the clock scripts read the slice's views
from build/lane_slice/abstract.

.. code-block:: sh

   INTEGRATION_LEVEL=lane_slice INTEGRATION_DATABASE=SLICE.odb \
     INTEGRATION_CHAINS_OUT=slice_chains.txt \
     openroad -exit -no_init -no_splash -threads 2 scripts/integration/layout_tables.tcl
   INTEGRATION_LEVEL=peacock_bae INTEGRATION_DATABASE=TOP.odb \
     INTEGRATION_SLICE_CHAINS=slice_chains.txt INTEGRATION_NOTE="(NOTE)" \
     openroad -exit -no_init -no_splash -threads 2 scripts/integration/layout_tables.tcl
   FIGURES_LEVEL=lane_slice FIGURES_DATABASE=SLICE.odb FIGURES_SLICE_FIGURES=clock_slice.txt \
     openroad -exit -no_init -no_splash -threads 2 scripts/figures/clock.tcl
   FIGURES_LEVEL=peacock_bae FIGURES_DATABASE=TOP.odb FIGURES_SPEF=SS.spef \
     FIGURES_SLICE_FIGURES=clock_slice.txt \
     openroad -exit -no_init -no_splash -threads 2 scripts/figures/clock.tcl
   FIGURES_DATABASE=TOP.odb FIGURES_SPEF=SS.spef FIGURES_CORNER=slow \
     openroad -exit -no_init -no_splash -threads 2 scripts/integration/clock_reference.tcl
   FIGURES_DATABASE=TOP.odb FIGURES_SPEF=FF.spef FIGURES_CORNER=fast \
     openroad -exit -no_init -no_splash -threads 2 scripts/integration/clock_reference.tcl
