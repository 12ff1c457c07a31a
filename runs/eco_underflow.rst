Underflow ECO (release 1.3)
===========================

Release 1.2 counted a false underflow in every slice after a rearm. The
realignment record showed it in seeds 1 and 5 on RTL and on the netlists:
when the first release of the new phase came one cycle after a read of an
aligned lane, the buffer had not yet fetched the head at the moved pointer,
so the release found ``head_valid_q`` low and counted an underflow while the
buffer held 13 or 14 samples. The interface (Elastic buffer and alignment)
counts an underflow only at a read slot that finds the buffer empty.

The ECO keeps release 1.2 as built and changes the slice on its routed
database. The top takes the new slice as it is.

Behaviour and tests
-------------------

The interface now states the outcome at every offset of the new release
phase. A release in the cycle after a read finds no fetched head, reads
nothing, leaves the lane unaligned without a count, and the lane joins at
the next release. Reading the head in that cycle would need a second 32-to-1
selection of 25 bits behind the move logic, which the slice's 0.7 ps of
setup margin does not allow.

The RTL patch (``eco/underflow/elastic_buffer.patch``) adds one term to the
underflow condition. An aligned lane moves its read pointer only at a read
slot, so a slot count of 1 marks the cycle after a read, in which no head is
fetched yet. A proof (``make eco-proof``, SymbiYosys with yices) shows on the
patched buffer that every underflow follows a fetch from an empty buffer,
and reaches an underflow by cover. On the frozen RTL the same proof fails at
step 5 (``make eco-proof-fault``).

The testbench patch (``eco/underflow/bench.patch``) changes the realign
runs:

* ``OVERFLOWS`` and ``UNDERFLOWS`` of every slice must read 0 after every
  round.
* The lanes rearm at all eight offsets, with and without a multiframe start
  at the head. Each realign run takes eight of the sixteen cases by seed
  parity, so both rearm at offset 1. Each case is judged from the phases and
  the log it reached: the lanes stay aligned or lose alignment for exactly
  32 element slots and join on a multiframe start, every lane on one
  instant, no underflow.
* One lane's word clock stalls with its link up until its buffer runs empty.
  That slice must count exactly one underflow and the lane must realign.

On the frozen RTL the patched testbench fails both realign runs
(``make eco-bench-frozen`` requires it):

.. code-block:: text

   test=realign:        BENCH FAIL at 63655.306 ns: realign round 3 lane 0 UNDERFLOWS 1
                        (and the same line for lanes 1 to 7)
   test=realign seed 2: BENCH FAIL at 115433.018 ns: rearm from release phase 170 to 163
                        (offset 1, head at position 0): lane 0 UNDERFLOWS 1, expected 0

On the patched RTL all 12 runs pass.

Layout change
-------------

``eco/underflow/slice.tcl`` works on release 1.2's routed slice
(slice_route_5, ``base/6_final.odb``). Synthesis of the patched RTL maps the
new term into the logic ahead of ``u_elastic_buffer.underflow_event``. The
script finds that flop and the three slot count flops by their register
names and gates the flop's input with a NAND2 of two count bits and an OA21
of the third bit, the NAND2 and the old input (the flops keep their values
inverted at QN). The two cells take the place of the decap cell nearest to
the driver of the flop's input, which sits among the count flops, and are
legalized with every other cell locked. The fill is taken out before routing
and put back after it, as the flow did. Only the nets whose pins changed are
rerouted. No register is added, so the scan chains are unchanged.

Four runs of the step led to the final one:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - eco_underflow_1
     - gates beside the flop, fill in place
     - routed clean, 31 nets changed (goal 6): the three count nets crossed
       23 um to the flop, and the router started from 63 faults and changed
       27 untouched nets, 16 of them the clock nets with a non-default rule
   * - eco_underflow_2
     - clock rules set aside for the router
     - stopped in detailed routing (39 faults at its first pass)
   * - eco_underflow_3
     - gates next to the input's driver
     - stopped in detailed routing (34 faults at its first pass)
   * - eco_underflow_4
     - fill taken out before routing
     - routed clean, 20 nets changed: the four nets of the change and the
       16 clock nets, whose wires kept their shapes but lost their taper
       marks
   * - eco_underflow_5
     - clock wires copied aside and put back after the router
     - see the sign-off below

The final run took 1,325 s on 4 threads, most of it in the router's two
passes over the whole slice. It routed with no router violations, and a
comparison of the DEF of both databases (``make eco-wires``) finds exactly
the six nets of the change altered: the three count nets and the old input
net, which gained or lost pins, and the two new nets. The 12 Gray pointer
nets and the 12 nets into their drivers are unchanged, and the check fails
on a copy with one pointer wire moved (``make eco-wires-fault``).

The new slice's LEF is the same file as release 1.2's, and the top's
synthesis on the patched RTL equals release 1.2's netlist apart from source
attributes, because the top holds the slice as a black box. The top's ECO
stage is therefore eco_final's database as it is, given the new slice's
Liberty views (SS, TT and FF, one session each) and its GDS.

Sign-off (run release_4)
------------------------

Run release_4 built release 1.2 from an empty build folder (its netlists
and routes are the stage inputs of release_3), then the ECO, and signed off
all four configurations in one ``make signoff``. The table compares release
1.2 with release 1.3 in that run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3 (ECO)
   * - Verdict, slice
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks (frozen and goals included)
   * - Verdict, top
     - SIGNOFF PASS, 30 checks (record compared)
     - not signed off: the whole run was killed for memory after 22 checks had passed (frozen, slack and electrical among them)
   * - Cells added, removed, moved, resized (slice)
     - 
     - 2, 0, 0, 0 (goals 2, 0, 0, 0)
   * - Nets rerouted (slice)
     - 
     - 6 (goal 6)
   * - Slice cells placed, wire
     - 50,802, 222,168 um
     - 50,804, 222,180 um
   * - Slice setup at SS, hold at FF
     - +0.7 ps, +8.4 ps
     - +0.7 ps, +8.4 ps
   * - Top setup at SS, hold at FF
     - +16.6 ps, +9.0 ps
     - +16.6 ps, +9.0 ps in the killed run's slack check
   * - DRC (router, deck)
     - 0, 0 (slice); 0, 0 (top)
     - 0, 0 (slice); not run (top)
   * - Static IR drop, slice and top
     - 0.38% (VDD); 1.33% (top, VSS)
     - 0.38% (VDD); not run (top)
   * - Slice power on the workload (TT)
     - 15.688 mW
     - 15.689 mW
   * - Idle power, slice and top
     - slice 11.9% (1.969 of 16.571 mW); top still running at the end of the session
     - slice 11.9% (1.970 of 16.572 mW); top still running at the end of the session
   * - Gray buses, worst delay and skew at SS
     - write 112.2 ps (skew 30.1 ps), read 118.8 ps (34.1 ps); 36 buses pass
     - the same, 36 buses pass (wires of the pointer nets unchanged)
   * - UNDERFLOWS in the realign runs
     - 1 on every lane in seeds 1 and 5 (realignment record of release 1.2)
     - 0 in every round of seeds 1 to 5, on RTL and on the ECO's netlists (realignment record of the ECO); exactly 1 for the stalled lane of the new case

The top's first whole ECO run stopped at once on its [frozen] check
(``frozen.start is the final layout itself``), because the top's ECO
database is a byte copy of eco_final's. The configuration now takes
eco_final's DEF as the start. The second whole run passed its first 22
checks, the frozen check among them with no change in the netlist,
placement, clock tree, base layers, pins, pin order or outline, and was
killed by the kernel for memory (11.8 GB in the run's own process, beside
the release 1.2 top run) before equiv, gatesim, routing, lvs, ir, rtl,
mutants, drc, levels, goals and record had reported. Release 1.3 is
therefore not signed off at the top in release_4; run release_5 below
signed it off.

Sign-off (run release_5)
------------------------

Run release_5 ran ``make -k -j4 NUM_CORES=8 SIGNOFF_RECORD="peacock_bae_eco"
signoff views views-eco`` at commit 578f204 on release_4's build folder
(built from an empty folder in release_4). Every flow and ECO stage was
found up to date by the digest of its inputs, so the run signed off the same
databases. The two top runs took one lock file and ran one after the other.

Sign-off's verdicts, as the tool printed them:

.. code-block:: text

   SIGNOFF PASS lane_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS lane_slice_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS peacock_bae: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS peacock_bae_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's ECO wrote its figures to the record (``--record``), so its
record check had nothing to compare. Its frozen check found the netlist,
placement, clock tree, base layers, pins, pin order and outline of
eco_final unchanged, and its goals were met with no cell added, removed,
moved or resized and no net rerouted. Its control mutants came to 17 of 20
against release 1.2's 16 of 20 in the same run: mutant 93 (the case match
of ``ENGINE_BIT`` in the combiner, stuck) is caught on the patched RTL and
bench and survives on release 1.2's. The cause was not traced.

The project checks inside the same make run did not all pass, and none of
the misses was in the design:

* Idle power of the ECO's top was killed by the kernel for memory: its
  Verilator build (14.5 GB) ran beside release 1.2's build of the same size
  and the top's sign-off run (45.5 GB in use at the peak). The top's
  netlist checks now take a lock file (commit 4c02e0f).
* Idle power of release 1.2's top was stopped by hand after 64 minutes:
  under make's jobserver Verilator drops its own ``-j`` and the C++ build
  ran one compile at a time (157 of 973 files in 45 minutes). The project's
  Verilator builds now run outside the jobserver (commit 35266c8).
* ``eco-proof`` failed before proving anything: SymbiYosys reads make's
  ``MAKEFLAGS`` for a jobserver and stopped on the quoted variables that
  make signoff passes to the ECO's checks.
* ``eco-bench-frozen`` failed as it must on a wrong input: the ECO's checks
  get the ECO's sources on make's command line, and its frozen-RTL run
  inherited them, built the patched RTL and passed. Both are fixed in
  commit cfa7e9d.

After the fixes, each of these ran again by itself: ``eco-proof`` and
``eco-bench-frozen`` under ``make -j4`` with make signoff's variables on
the command line (both pass: the proof by k-induction with its cover
reached at step 6; the frozen RTL fails both realign runs on
``UNDERFLOWS 1``), and idle power of both tops outside make, with 6 build
threads. The rest of the project checks passed inside the make run: scan
shift of both levels, the four-state run and idle power of the slice for
both releases, and for the ECO its realignment record (seeds 1 to 5, no
overflow and no underflow; the record file differs from release_4's only
in the commit it names) and the Gray wire comparison. The layout figures
of both releases gave release_4's values; figures-area fails on the top's
utilization, the listed miss. The run also wrote the hand-off views of both
levels of both releases. The close views of the slice at the ECO's cells
(``make pictures-eco``, 4 um square around the new NAND2's place: release
1.2 first, then the ECO) differ only in a few wires near the centre, where
the two new cells took the place of a decap cell; the full picture of the
slice does not change visibly.

.. image:: lane_slice_route_zoom.png
   :width: 45%

.. image:: lane_slice_eco_underflow_zoom.png
   :width: 45%

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3 (ECO)
   * - Verdict, slice
     - SIGNOFF PASS, 28 checks (record compared)
     - SIGNOFF PASS, 29 checks (frozen, goals and record compared)
   * - Verdict, top
     - SIGNOFF PASS, 30 checks (record compared)
     - SIGNOFF PASS, 30 checks (frozen and goals; figures written to the record)
   * - Cells added, removed, moved, resized; nets rerouted
     - 
     - slice 2, 0, 0, 0; 6 (goals 2, 0, 0, 0; 6); top 0, 0, 0, 0; 0 (goals 0 added, 0 removed, 0 rerouted)
   * - Setup at SS, hold at FF (slice)
     - +0.7 ps, +8.4 ps
     - +0.7 ps, +8.4 ps
   * - Setup at SS, hold at FF (top)
     - +16.6 ps, +9.0 ps
     - +16.6 ps, +9.0 ps
   * - Flat timing, func, SS and FF
     - setup +0.7 / +196.0 ps, hold +15.0 / +8.4 ps
     - the same
   * - Flat timing, shift, SS and FF
     - setup +402.2 / +604.4 ps, hold +28.1 / +9.1 ps
     - the same
   * - DRC (deck), slice and top
     - 0, 0
     - 0, 0
   * - Static IR drop, slice and top
     - 0.38%, 1.33%
     - 0.38%, 1.33%
   * - Power on the workload (TT), slice and top
     - 15.688 mW, 170.44 mW
     - 15.689 mW, 170.45 mW
   * - Idle power of the top (standard cells, TT)
     - 21.047 of 149.641 mW, 14.1% (run again alone)
     - 21.053 of 149.647 mW, 14.1% (run again alone)
   * - Idle power of the slice
     - 1.969 of 16.571 mW, 11.9%
     - 1.970 of 16.572 mW, 11.9%
   * - Gray buses, worst delay and skew at SS
     - write 112.2 ps (30.1 ps), read 118.8 ps (34.1 ps); 36 pass
     - the same; 36 pass
   * - core_clk insertion and skew, slices and top
     - 591.5 ps, 92.3 ps
     - 591.5 ps, 92.3 ps
   * - UNDERFLOWS in the realign runs
     - 1 on every lane in seeds 1 and 5
     - 0 in every round of seeds 1 to 5 on RTL and netlists; exactly 1 for the stalled lane of the new case
