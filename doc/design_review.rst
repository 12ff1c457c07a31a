Peacock-BAE design review
=========================

The architecture was reviewed against the requirements before design work,
and again later from the requirements and the plan alone. Rows 20 to 23 come
from a review of the plan change made after the first full pass (corrected
sizes, outline goals and the top's clock plan). Each row gives the
failing case that was shown, its severity, the fix now in the specification
(or the reason for none), the test or run that covers it, and its state.

The state is that of the final databases of release 1.4, built in run
release_7 from an empty build folder (the slice's database, and the top's
last timing round, eco_final), as their run records give it, unless a row
names an earlier run. Rows 1 to 23 were closed on release 1.2's databases
(slice_route_5 and eco_final of run release_2, built again file for file by
release_3 and release_4), row 24 by the underflow ECO of release 1.3, and
rows 25 to 31 on release 1.4. A row is closed when its test or run passes,
and a listed miss when its figure and cause stand in sign-off's pending
list. No row is open. Bench runs are named by their ``+test`` plusarg.
Every one of them runs in the bench check of both levels' whole sign-off
runs, which passed in run release_7 (27 and 29 checks), so a row covered by
bench runs alone is closed by those runs.

.. list-table::
   :header-rows: 1
   :widths: 4 24 8 24 20 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 1
     - A 16-entry elastic buffer overflows when the reference lane is late in
       the skew range and a restarted lane is early: the start sample waits
       about 120 ns, 16 samples are written, and the writer sees the reader
       late.
     - serious
     - 32 entries with 6-bit Gray pointers. The wait bound is derived with
       every latency term and ``RELEASE_DELAY`` is limited to 48 to 80.
     - ``realign`` (restarts at both ends of the range, with drift, zero
       overflows); the realignment record, seeds 1 to 5 on RTL and on the
       netlists of eco_fix_2 and slice_route_5
     - Closed for overflow, which no seed shows (largest fill 19 of 32, a
       testbench estimate). The record is a listed miss
       (``realign_record``), because in seeds 1 and 5 every slice's
       ``UNDERFLOWS`` counts 1 after the rearm, a counting fault of the
       frozen RTL.
   * - 2
     - Gating the element bus with the window freezes it mid-record and lets
       slices disagree on the instant of a delay-line word. A logger capture
       outside the window logs a frozen sample.
     - serious
     - ``uplink`` and the element-sample path are never gated and send kind 0
       while closed. The window is one top register, applied by every slice at
       one ``mf_sync``. ``corr`` keeps its clock until its records have left.
       The logger is gated only by its own capture.
     - ``window`` (open and close during a record and a capture, delay-line
       words against the model)
     - Closed
   * - 3
     - A run of code errors drops a lane for good, because data never holds a
       comma.
     - serious
     - Every lane state change is counted, readable over the ring and sent as
       a status record, so that the chip restarts the link. The lane sends
       zeros meanwhile.
     - ``errors``
     - Closed
   * - 4
     - The ring cannot refuse a write, so writes during a core reset or closer
       than one handshake are lost unseen.
     - moderate
     - Every frame carries an accepted bit, set only by a node whose core side
       is out of reset and whose handshake is idle. Requests to one node 8
       ring cycles apart are always taken.
     - ``ring``, ``resets`` (cases listed in the reset tests record)
     - Closed
   * - 5
     - A lane that drops right after a release stays aligned until the next
       release and reads stale entries.
     - moderate
     - Unaligned at once when the link leaves ``DATA`` or the buffer is empty
       at a read. The read pointer never passes the synchronized write
       pointer.
     - ``errors`` (K28.5 at several offsets after a release)
     - Closed
   * - 6
     - Full-scale in-phase elements wrap the 13-bit beam bus.
     - minor
     - The transform divides by 8 with rounding and saturation, given exactly
       in the interface specification.
     - ``workload`` (beams through the model); model test of the transform
     - Closed by ``workload``. No run record keeps the model test's
       result.
   * - 7
     - About 1,000 SRAM inputs each need 50 ps of hold.
     - minor
     - SRAM clock pins hung on the register tree slightly ahead of their
       drivers, hold buffers where that is not enough.
     - hold at FF in the top's sign-off
     - Closed. Hold is +9.0 ps at FF (eco_final). The tree step of
       top_route_6 put in 4,108 hold buffers. On the trial tree's database
       778 hold endpoints were SRAM write data and 1,828 scan inputs.
   * - 8
     - Leaf ICGx1 gates leave about 22% of full power at idle.
     - serious
     - Root gates (ICGx4) per unit, the top's window-only units gated, an idle
       budget by unit.
     - idle power script on each level's routed netlist
     - Closed in the slice at 1.97 of 16.57 mW, 11.9% (slice_route_5,
       release_1), and at the top at 21.05 of 149.64 mW, 14.1% (release_1). The power step
       counts the nets of three local taps that drive no loads
       (``clock_local_0`` to ``2``) apart, since they have no parasitics.
   * - 9
     - 0.09 um2 per cell undersizes the outline once every flop is a scan
       flop.
     - serious
     - Outline from the scan-inserted netlist of the first synthesis plus the
       growth to routing.
     - first synthesis and placement of each level; the area script
     - Closed. The slice is sized from its scan netlist with the measured
       growth of 1.055 and routes at 57.1% against 58% (figures-area on
       slice_route_5).
   * - 10
     - Twenty logic levels per stage do not fit the slow corner.
     - moderate
     - About 15 levels of XOR or full-adder logic per stage, LVT base Vt.
     - placed timing at SS; setup in sign-off; the SLVT share in the area
       script
     - Closed. Setup at SS is -0.1 ps placed (slice_place_2, within the
       49 ps set for placement) and +0.7 ps (slice_route_5) and +19.6 ps
       (eco_final) signed off. SLVT is 13.0% of the slice's cells and 6.3% of
       the top's (figures-area on eco_final).
   * - 11
     - The top's utilization had no defined area, and the fallback floorplan
       broke 4:1.
     - moderate
     - Utilization over the north strip and the east SRAM column. The
       fallback keeps about 4:1.
     - floorplan check in CI; the area script
     - Closed. Utilization is measured over the strip and the column
       (21.7% on eco_final, see row 23). The die is 908.1 x 211.1 um, 4.3:1
       (top_route_4).
   * - 12
     - The bus budget assumed best-case terms.
     - minor
     - Budget restated at SS with derate, skew and clock variation, and split
       between slice and top.
     - flat timing of the slices and the top at SS and FF
     - Closed. Flat timing of release_2 and release_3 passes in both modes at SS and
       FF: the reset paths into the slices (which missed by 40.5 ps on
       eco_final before the reset budgets, plan, Reset budgets into the
       slices) and the ``rpt_ready`` input (+42.4 ps at SS, which missed
       by 8.7 ps in release_1 until the last timing round stopped delaying
       it at the port, run record Release 1.1 build).
   * - 13
     - Free-running SRAM clocks exceed the drop assumption.
     - minor
     - One clock gate per SRAM, enabled on access.
     - power and drop checks of both levels' sign-off
     - Closed. The drop is 1.25% (VDD) and 1.33% (VSS) at the top against
       1.5%, with each SRAM at its 2 or 4 mW floor (eco_final), and 0.38%
       and 0.35% in the slice against 0.5% (slice_route_5).
   * - 14
     - With ``report_tx`` gated by the window, a lane-down status record
       cannot leave while the window is closed, and a word held at close is
       accepted again and again.
     - serious
     - ``report_tx`` has its own gate, enabled whenever a record is pending or
       a word is held, whatever the window.
     - ``closeddrop`` (lane drop with the window closed, status records leave)
     - Closed
   * - 15
     - The window can close in the middle of a packet, so the combiner stops
       mid-packet and resumes with stale state.
     - serious
     - A closed request refuses new records but keeps ``window_open`` and the
       top's gates on until every packet in progress is reported.
     - ``window``; ``workload``, ``commas`` and ``closeddrop`` (channel 38
       and 39 records refused and counted with the request cleared while a
       channel 37 packet holds the window open)
     - Closed
   * - 16
     - Units behind a closed gate never see their synchronous reset, so they
       leave reset with random state.
     - serious
     - Every functional clock gate is forced open while its domain is in
       reset. The minimum reset length includes the gate's latency.
     - ``resets`` (from random start state); gate-level simulation from
       random starts
     - Closed. ``resets`` passed on the netlists of eco_fix_2 and
       slice_route_5 from three random starts and from all ones (reset
       tests record), and gate-level simulation passes in eco_final's
       sign-off.
   * - 17
     - SRAMs turned by 90 degrees cannot be made in a FinFET process.
     - serious
     - Only R0, R180, MX and MY. The delay-line SRAMs stand in an east column
       and the logger SRAMs upright in the north strip.
     - floorplan check in CI
     - Closed. The floorplan script places every SRAM at R0 or MY, and the
       floorplan check fails on an SRAM in any orientation but R0, R180, MX
       and MY. No run record keeps the check's output.
   * - 18
     - Repeated K28.5 does not tell which symbol of the 20-bit word comes
       first, so the packer can lock one octet off.
     - serious
     - K28.0 in the second symbol moves the offset by ten bits before
       packing.
     - ``commas`` (all 20 bit offsets, both symbol orders, across restarts)
     - Closed
   * - 19
     - A second capture trigger during a log read-out has no defined outcome
       and can mix two packets.
     - moderate
     - Triggers are ignored and counted from the accepted trigger until the
       last log word has left. Each log and the matching packet report carry
       the same identifier.
     - ``retrigger`` (second trigger during read-out, ignored, counted, log
       whole)
     - Closed
   * - 20
     - The skew allocation added up to more than 100 ps. A slice's flops
       spread 37 ps, and letting the top's registers sit within 50 ps of the
       slices' flops allows 445 to 582 ps at the top (137 ps of skew). The
       5% derate on two unshared branches of about 450 ps adds about 45 ps.
     - serious
     - One window of 100 ps at SS with the derate, over the flops of all
       slices and the top: taps within about 10 ps, 30 ps inside a slice,
       about 45 ps of derate, and the top's registers inside the slices'
       range. Measured flat over the slices and the top.
     - clock figures script on the routed top with the slices; hold at FF on
       the crossings of slices 3 and 4
     - Closed. The skew is 92.3 ps (figures-clock on release_2 and release_3), with the
       top's flops at 499.3 to 591.5 ps and the slices' at 534.4 to
       568.0 ps, and flat hold is +8.4 ps at FF. The window holds only with
       the leaf delay buffers of eco_post. Before them the skew was 124.2 ps
       (top_route_6).
   * - 21
     - 250 ps from the port to a slice pin does not follow from the wire.
       With equal branches every tap is as far as slice 0's pin, about
       430 um; at 0.64 ps/um and a root driver that is about 320 ps, and
       with 250 ps in the slice the flops arrive at 570 to 620 ps with the
       derate.
     - serious
     - The port stands above the boundary of slices 3 and 4, the tree's
       delay is derived from the M6 and M7 resistance and capacitance and
       shown by a trial tree at placement, and the slice's own insertion is
       lowered to about 230 ps.
     - trial tree at placement, then the clock figures script
     - Closed. The slice pins arrive at 241.0 to 243.5 ps in the trial
       (top_cts_trial, placement parasitics) and at 314.3 to 320.7 ps
       routed (figures-gray on eco_final). The insertion is 593.3 ps against
       595 ps (figures-clock on eco_final), with the slice's own tree at
       247.3 ps.
   * - 22
     - The delay-line column leaves the north strip without saying so.
       Upright 84 um memories in the strip need a 110 um strip and give
       3.3:1. The column gives 4.3:1 but puts the memories about 800 um from
       the element registers of slice 0, and that path failed setup by
       70 ps.
     - moderate
     - The column stays, joined to the strip at its east end, and the plan
       states both aspect figures. The write word, address and enable are
       registered in ``delay_line`` next to the column.
     - the top's setup at SS after the change; the check in ``workload``
       that a delay-line word lasts exactly 256 multiframes (64 us)
     - Closed. Setup at SS was -70.1 ps on 49 write-data endpoints before
       the change (eco_fix_1) and -16.1 ps into the new write register on
       the routed wires of top_route_6, and it is +19.6 ps on eco_final.
   * - 23
     - The top's outline goal could never pass. At 53% the strip would be
       about 34 um high, lower than a logger memory, and the smallest die
       that holds the slices and one memory row is about 164,000 um2
       against 142,500, so every run fails by a fixed amount and the goal
       gives no guidance.
     - serious
     - The goal is set from the slices at 58%, 10 um channels, the column
       and the strip of the first full pass (194,000 um2). The top's 53%
       stays a listed miss, measured by the project's area script, with its
       derivation in the plan.
     - the whole sign-off run of the top (goals); the project's area script
     - Goal closed with a die of 191,740 um2 against 194,000 (eco_final).
       The 53% is a listed miss (``top_utilization``) at 21.7% over the
       strip and the column (figures-area on eco_final).
   * - 24
     - A rearm whose first release of the new phase comes one cycle after a
       read of an aligned lane finds no fetched head, because the buffer
       fetches the head at the moved pointer one cycle later, and counts an
       underflow although the buffer holds 13 or 14 samples (realign run,
       seeds 1 and 5, on RTL and on the netlists of release 1.2).
     - moderate (a false count in ``UNDERFLOWS``; the lanes still realign on
       one sample)
     - Found after release 1.2 and fixed by the underflow ECO (release 1.3).
       The interface states the outcome at every offset of the new phase.
       Such a release reads nothing and leaves the lane unaligned without a
       count, and the lane joins at the next release. The buffer counts an
       underflow only at a read slot that finds the buffer empty.
     - The ECO's testbench: both realign runs fail on any count after a
       round, rearm at all eight offsets with and without a multiframe start
       at the head, and count exactly one underflow for a stalled lane's
       empty read. A proof of the patched buffer shows that an underflow
       follows only a fetch from an empty buffer. The realignment record of
       the ECO covers seeds 1 to 5 on RTL and on the ECO's netlists.
     - Closed in release 1.3 (run release_5: SIGNOFF PASS of the ECO of
       both levels, flat timing of release 1.3, the ECO's realignment
       record with no underflow in any seed). Release 1.2 keeps the count
       as its listed miss (``realign_record``).
   * - 25
     - A rearm that moves the release phase earlier strands a lane that lies
       about 23 ns or more behind the reference (34 ns behind, 64 to 48:
       ``LANE_STATUS`` 0xFEFF for good, no overflow or underflow). Its held
       start ages out at 28 entries, and the lane then drops one entry every
       second cycle, so the next start reaches the head after the release,
       at every multiframe.
     - serious (a lane lost until its link restarts)
     - An unaligned lane drops one entry every core cycle. The start flag of
       the entry behind the head is fetched with the head, so the drain
       decides without waiting for a fetch after each move (two registers).
       The plan derives the drain rate.
     - ``realign`` (both seeds): rearm from 64 to 48 with one lane 34 ns
       behind, and from 80 to 48 with a lane 40 ns behind and 5 ns of drift;
       every lane joins at the next release, no overflow or underflow
     - Closed (bench of both levels, in release_7's sign-off runs too).
   * - 26
     - A read fetch that meets a core reset comes back accepted with data
       the register never held (0x0000, or 0xBA00 at the top), because the
       core reset clears the read holder between byte 0, which carries
       ``accepted``, and bytes 2 and 3.
     - moderate
     - The core reset marks the holder empty and keeps its value. Only the
       ring reset, which also cuts every frame in flight, clears the value.
     - ``ring``: a core reset half a ring cycle before each byte of a fetch,
       at the top's node and at slice 0's node
     - Closed (bench of both levels, in release_7's sign-off runs too).
   * - 27
     - The correlators detect the silence after a packet. When the
       access-address window holds only a few of the packet's last symbols,
       the ratio test can pass while the preamble window still holds packet
       symbols. The false collection keeps the channel busy for a cut packet
       and drops the next packet on that channel (T_IFS later). About half
       of all packets gave such a detection at the default thresholds.
     - serious
     - A detection also needs ``8 * recent_energy >= aa_energy``, with
       ``recent_energy`` the sum of the newest 8 access-address symbols'
       magnitudes. Soft values after a packet round to 0, and inside a packet
       the newest 8 symbols hold about a quarter of the energy (never less
       than 1/4.36 of it in the model's trials).
     - ``packets`` (interframe pass: two packets on each channel, 150 us
       apart); the model's test of the same input; every earlier case
       detects as before
     - Closed (bench of both levels, in release_7's sign-off runs too; model tests).
   * - 28
     - Packets that end in the same channel sample were reported in
       round-robin service order (38, 39, 37), not lower channel first.
     - minor
     - A finished channel sets a flag, and at the next multiframe start the
       flags are queued lower channel first. A report leaves up to one
       multiframe later than before.
     - ``retrigger`` (tied-end pass: three channels and each pair ending in
       one sample)
     - Closed (bench of both levels, in release_7's sign-off runs too).
   * - 29
     - A waiting link-down status record was replaced by the alignment-lost
       record that reaches the top 4 to 12 cycles later, so the chip could
       miss that a link had to restart.
     - serious
     - A change of alignment while ``lane_up`` is low gives no event. A link
       loss gives one record, link down, and the interface says so.
     - ``resets`` (all eight rx resets together, at each cycle of an element
       slot); ``closeddrop`` (one link lost while a packet record waits
       behind a low ``rpt_ready``); every link restart in the bench expects
       link down and no alignment-lost record
     - Closed (bench of both levels, in release_7's sign-off runs too).
   * - 30
     - ``make signoff`` ran the project's figures with their failures
       ignored, so a missed flat timing, clock, Gray, utilization, channel or
       SLVT figure left it passing.
     - serious
     - ``make signoff`` fails on any failed figure that signoff/pending does
       not list, and on a figure that could not be measured.
     - ``make figures-gate-fault`` (a missed skew, an unfinished log and an
       unmeasured figure fail, the listed utilization passes)
     - Closed.
   * - 31
     - The ring inputs' budgets count from the ring_clk register nearest the
       mean arrival. With the slices as timing views that mean is over the
       top's own ring registers (514.0 ps at FF); flat, it is over all 569
       ring registers of the chip (302.5 ps), most of them in the slices.
       The top's ring node, clocked about 285 ps after the chip's mean,
       passed hold at the top's sign-off and failed it flat (-65.9 ps at FF,
       -48.9 ps at SS, release_6).
     - serious (a hold miss at the chip's ring input)
     - The top's last timing round delays each ring input by a chain of
       buffers at its port buffer until its paths meet hold by 260 ps (FF)
       and 385 ps (SS) in the top's own timing, the measured difference
       and about 25 ps more. The ring's 20 ns cycle leaves the setup room.
     - flat timing (figures-flat) in both modes at both corners
     - Closed: 66 buffers on the nine ring inputs; flat func hold +12.2 ps
       (SS) and +7.2 ps (FF), the ring-input paths +41.3 ps at FF in a
       probe on the flow's own SPEF (release_7).

Known weaknesses outside the table
----------------------------------

These are not review findings, but the final databases and the testbench carry them:

* Three local clock taps (``clock_local_0`` to ``2``) drive no loads,
  because the strip above slices 0 to 2 holds no free-running registers of
  the top. They are still built and switch.
* The clock-reach step of the tree (``eco_clock_reach``) finds each buffer
  that it has just inserted by the prefix of its name, so it can wire a
  repeater to the wrong leaf. Its farthest buffer-to-sink span is 102 um
  against its 60 um aim (top_route_6). The step is left as built so that
  the committed flow reproduces the database.
* Until release_2, the last timing round's hold repair put its buffers on
  the ``rpt_ready`` port net, ahead of the setup-critical skid register,
  and its setup repair could swap them to a faster Vt, after which the hold
  repair delayed the path again (+6.4 ps at the top and -8.7 ps in flat
  timing in release_1). eco_final now repairs the hold of the ready inputs
  at each register's last gate. The two earlier rounds (eco_fix, eco_post)
  still read the constraints before the extracted wires, so their port
  reference differs from sign-off's; eco_final repairs those paths again.

* A lane that stays aligned through a rearm whose new phase lies 2 to 7
  cycles after its last read slot reads twice within one element slot, and
  the sample of the last read slot never leaves the slice. Every lane loses
  the same sample, so the log skips one instant on all of them (seen by the
  ECO's rearm cases at offsets 2 to 6). The interface states it, and the
  RTL keeps it.
* The testbench's twelve runs take 92 s in all in sign-off's bench check,
  over the 40 s that sign-off asks for. The interframe pass of the packets
  run and the tied-end pass of the retrigger run simulate about 420 us
  each, and the realign runs rearm at eight offsets each. Sign-off notes
  it, and the gate-level and mutant runs take longer.
* Two parts of the tests of rows 28 and 29 were not seen to fail on release
  1.3's RTL: the pair of channels 38 and 39 of the tied-end pass left in the
  right order there by chance of the service order, and the joint rx reset
  of the resets run passes there at sign-off's clock period (0.976562 ns),
  while it fails at the bench's own 0.9765625 ns. The closeddrop check of
  row 29 fails on release 1.3's RTL at both.
* A lane 44 ns behind the reference at ``RELEASE_DELAY`` 48, rearmed to 49
  to 51, counts one underflow, because its buffer is empty at the first
  release of the new phase. Release 1.3's RTL does the same. It was found
  by a sweep of rearm cases on RTL and not traced further.
* The clock-reach step feeds far groups of a leaf through chains of up to
  three buffers. On release_6's top, six such chains of region 7 reached
  groups in the strip 135 um from their leaf driver and put top flops at
  594.6 to 600.0 ps, over the 595 ps insertion limit. The clock round
  (eco_post) lifts any chain that ends after 590 ps past one local buffer;
  the tree step itself still builds them.
* The routed top's wires of one net on the reset path into slice 7
  (``net14385``) gave the global router a route that met 1 of its 43 loads,
  and the last timing round's setup repair stopped on it (RSZ-0074); with
  placement estimates in place of the global route, the same repair stopped
  with a segmentation fault. The cause in those wires was not found. The
  round routes the reset paths' nets afresh before it repairs.
* The top's clock tree clocks its own ring_clk registers at about 514 ps
  at FF on average (the ring node's at about 587 ps; why its leaves come
  so late was not traced), while the slices' ring registers, which are
  most of the chip's, arrive near 300 ps. The ring
  inputs therefore carry chains of 3 to 10 BUFx2 (66 in all) so that
  their hold meets flat timing's budget reference (row 31). A tree that
  clocks the ring node near the chip's mean ring_clk arrival would need no
  chains; it needs a change to the tree scripts and a new build of the top.
* The detailed router stops now and then on a routed top with a pin
  without access point (DRT-1231). A second try in the same session ended
  with 339 violations that it could not clear, so the ECO rounds route such
  a database again in a new session, which routed to 0 violations.

Surviving mutants
-----------------

Both levels pass the mutant bars, but some drawn mutants survive every
bench run (the sign-off runs of release_2 and release_3). Each was traced
to its effect at the ports. One got a better test; for the others no
stimulus within the specification was found that shows a difference at the
block's ports, ring registers or streams, so they stay as survivors and are
listed here (RTL and draw unchanged). The mutant checks on the mended sources (runs
release_6 and release_7) drew the same survivors at the top (3, 18, 25, 97, 98, 111) and
at the slice (11, which was 12, and 21, 22, 25), and top 93 is not among them; the
analyses below were made on release 1.2's RTL and were not repeated on the
mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Change
     - State
   * - top 109 (control)
     - ``corr.sv``: the tie-break term of ``improve`` stuck at 1, so a
       correlator takes every later detection in slice 4
     - Caught by the packets run, which after a reset sends its case again
       at index offset 1, where beam 4 detects channel 37 at phase 2 and
       again, weaker, at phase 0 two samples later, so the record's fields
       no longer match the model's. Caught in the mutant checks run after
       release_2 and in release_3's whole run.
   * - top 3 (all)
     - ``combiner.sv``: bit 0 of ``engine_state`` read as 0 in the
       ``ENGINE_BIT`` compare that writes ``pdu_octets``
     - ``ENGINE_BIT`` is 8, so the compare also matches 9, a state code that
       the engine never takes (its default returns to idle). Equivalent;
       the check's proof did not finish on the whole design.
   * - top 93 (control)
     - ``combiner.sv``: the ``ENGINE_BIT`` case match stuck at 1 in the
       logic of ``crc_correct``
     - ``crc_correct`` of the served channel is also written in the other
       engine states while ``finish`` holds. ``finish`` depends only on the
       channel's symbol count and length, which change in ``ENGINE_BIT``,
       so it holds only in the states of the last symbol, and that
       symbol's ``ENGINE_BIT`` edge writes the final value after them and
       queues the record. The record reads the value only after that edge.
       The mutant checks run after release_2 set it aside by sign-off's
       rule for changes that reach no output, without proof, and drew
       another; in release_3's whole run that analysis did not finish and
       it counts as a survivor, so the top's control bar is 16 of 20 there
       against 17 of 20 in the earlier run. No bench change was made for
       it.
   * - top 111 (control)
     - ``delay_line.sv``: ``debug_take`` without ``!debug_valid`` in delay
       line 0
     - The extra read comes while the debug value is still valid. With the
       selection unchanged it reads the same word. A new ``DL_SELECT`` would
       have to reach the core exactly one cycle after a refresh read, and the
       ring keeps two core-side requests about 140 core cycles apart, so
       ``DL_DATA`` settles to the same value before any read. Core-side
       traces with and without it were the same in five runs.
   * - top 18, slice 22 (all)
     - ``reset_sync.sv``: the first stage of the ring reset synchronizer
       stuck at 1
     - The ring logic leaves reset one ``ring_clk`` edge earlier. The
       interface specification asks the ring master to wait 4 ``ring_clk``
       cycles after ``ring_rst_n`` rises, and promises nothing for frames
       sent earlier, so no test may depend on that edge.
   * - slice 12 (all; 11 in the draw on the mended sources)
     - ``lane_slice.sv``: the window terms of the DDC gate's enable stuck
       at 1, so ``ddc_clk`` runs while the window is closed
     - The DDC's front end (``slot``, ``dump_pending``, the beam registers)
       and the tail of its pipeline keep moving while the window is closed.
       The first edge of a window is clocked in both designs and clears
       every register that holds state (slot, step and tag flags, CIC
       integrators and combs, compensation history, NCO phases,
       ``fresh``); the rest only carry data behind those flags. The channel
       words leave only when ``produced`` is set, which needs a bank load
       inside the current window. A monitor on slice 0 saw the same DDC
       state one edge after every window start, and checksums of every
       output matched in all 12 bench runs: only power changes.
   * - top 25 (all)
     - ``peacock_bae.sv``: the busy term of the report gate's enable stuck
       at 1, so ``report_clk`` runs while ``report_tx`` is idle
     - With the gate closed every register behind it already loads its own
       value (no record offered, ``rpt_valid`` and ``skid_valid`` low), and
       a monitor saw no change on closed edges in 9 of the 12 runs. In the
       other 3 the first edge of a core reset clears ``lane_events`` and
       ``last_was_status`` one edge earlier than the unmutated gate allows.
       The interface specification holds ``core_rst_n`` low for 120 ns and
       answers no ring read meanwhile, so nothing outside sees it: only
       power changes. The idle power check measures what the gates save
       (14.1% and 11.9% of full load, release_2).
   * - top 97 (control)
     - ``corr_phase.sv``: the clear of ``row_valid`` never clears, slice 6
     - The value only matters when a clear comes while ``beat`` is 3. A
       window starts on a multiframe strobe, at least a multiframe after the
       last sample, so the extra row never completes and its metric is
       replaced before use.
   * - top 98 (control)
     - ``ddc.sv``: ``hold_i`` loaded every cycle, slice 7
     - The transform's beam output changes only on the edge where the beam
       valid flag rises, and ``hold_i`` is read while it holds that value,
       so the mixer sees the same input.
   * - slice 21 (all)
     - a write to the discriminator's ``stage_valid`` array at the wrong
       index
     - Only a clearing write can be misplaced, which leaves one stage's flag
       set through a reset or window start. The data pipeline was flushed
       with zeros, and the correlators take an unfilled entry as 0 as well,
       so every metric and detection is unchanged.
   * - slice 25 (all)
     - ``lane_rx.sv``: bit 3 of the next ``position_q`` inverted outside
       the data state
     - In the data state words arrive in a fixed pattern of three, so the
       flips cancel wherever ``position_q`` is 0; an exhaustive comparison
       over 96,000 cycles put the multiframe marker on the same samples. Any
       blocked pair leaves the data state, and the count restarts alike.
