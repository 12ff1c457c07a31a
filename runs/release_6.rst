Port faults mended and both levels built again
==============================================

Five faults were seen at the top's ports on release 1.3's RTL. Their causes
lie in the elastic buffer, the ring node, the correlators' detection rule,
the combiner's finish order and the alignment control's status events. The
mends change the RTL of both levels, so run release_6 lays out both levels
again from an empty build folder and signs them off with the corrected
``make signoff``, which now also fails on a failed project figure.

Faults and tests
----------------

Each fault has a test in the project's testbench, folded into an existing
run (the bench holds the twelve runs that sign-off allows). The tests were
written from the interface, and each was run on release 1.3's RTL with the
new testbench (``signoff run --only design,bench`` on a copy of the
checkout with ``rtl/`` of commit a8a2253). Eight runs fail there:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run and check
     - Release 1.3 RTL
   * - Late lane stranded by a rearm to an earlier phase
     - ``realign`` (both seeds): one lane 34 ns behind, 64 to 48; one lane
       40 ns behind with 5 ns of drift, 80 to 48
     - ``lane 4 34.0 ns behind with 0.0 ns of drift, rearm from
       RELEASE_DELAY 64 to 48: lane 4 left alignment at cycle 157315 and did
       not join at the next release`` (seed 2: lane 3)
   * - Fetch cut by a core reset
     - ``ring``: a core reset half a ring cycle before each byte of a fetch,
       at hop 0 and hop 1
     - ``fetch from hop 0 with a core reset half a ring cycle before byte 0:
       accepted with 0000, ID is bae1``
   * - Detection in the silence after a packet
     - ``packets``, interframe pass: two packets on each channel, 150 us
       apart (tests/cases/interframe)
     - ``interframe: 3 of 6 packet reports, the channel 37 packet from beam 5
       is missing``
   * - Order of packets that end in one sample
     - ``retrigger``, tied-end pass: three channels, then each pair
       (tests/cases/tied_ends)
     - ``tied-end: report 0 is channel 38 beam 3, expected the channel 37
       packet from beam 0``
   * - Lost link-down record
     - ``resets`` (all eight rx resets, at each cycle of an element slot),
       ``closeddrop`` (one link lost behind a waiting packet record),
       ``errors``; every link loss must give link down and no
       alignment-lost record
     - ``alignment-lost record for lane 2, whose link loss must give link
       down alone`` (resets, closeddrop; errors on lane 7)

Before the bench expected one record per link loss, the link-down checks
alone failed on release 1.3's RTL in the resets run (no link-down record for
lanes 5 to 7 in seven of eight reset steps) and in the closeddrop run. On
the mended RTL all twelve runs pass at both levels (bench 24 of 24 items at
the top, 17 of 17 at the slice).

The pair 38 and 39 of the tied-end pass left in the right order on release
1.3's RTL by chance of the service order, so that pair alone was not seen to
fail. The joint rx reset of the resets run passes on release 1.3's RTL at
sign-off's clock period (0.976562 ns) in all eight steps and fails at the
bench's own 0.9765625 ns; the closeddrop check fails at both.

The new passes cost simulated time. The twelve runs take 92 s in all in
sign-off's bench check, over the 40 s that sign-off asks for (56 to 65 s
before the new passes, on the same loaded machine), and gate-level and
mutant runs repeat them.

Mends
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Added logic
   * - ``elastic_buffer``
     - An unaligned lane drops one entry a core cycle. The start flag of the
       entry behind the head is fetched with the head, so the drain does
       not wait for a fetch after each move.
     - two registers, a 1-bit 32-to-1 select
   * - ``ring_node``
     - The core reset marks the read holder empty and keeps its value. The
       ring reset clears the value.
     - none
   * - ``corr_phase``, ``corr``, ``corr_threshold``
     - A detection also needs ``8 * recent_energy >= aa_energy``, with
       ``recent_energy`` the magnitude sum of the newest 8 access-address
       symbols.
     - a 14-bit comparator per correlator, in the threshold's first stage
   * - ``combiner``
     - A finished channel sets a flag. At the next multiframe start the
       flags are queued lower channel first.
     - six registers, a 3-way priority pick
   * - ``align_ctrl``
     - A change of alignment while ``lane_up`` is low gives no event.
     - one gate input per lane

The reference model takes the same detection rule. Over 200 noise seeds at
each element amplitude from 300 to 2000 (1,200 packets each, default
registers), the old rule gave 3 to 493 records from the silence after a
packet and lost 2 to 286 packets; the new rule gave none and lost none.
Inside a packet the newest 8 symbols hold at least 1/4.36 of the
access-address energy over every detection of those trials, against the
rule's 1/8. The earlier cases (packets, packets_split, tone) come out of the
generators unchanged.

Slice layout
------------

The slice was built from an empty build folder with 8 threads (``make
NUM_CORES=8 lane_slice.abstract``). Its first two layouts failed one sign-off
check each, and each fix went into the flow before the next build. The
function checks of both levels (lock, design, bench, coverage, mutants of
the top) ran on the sources alone beside the first build.

.. list-table::
   :header-rows: 1

   * - Build
     - Sign-off of the slice
     - Cause
     - Fix
   * - release_6a
     - electrical: 7 pins over the slew limit, worst ``_71244_/A`` 0.3626 ns
       at SS (at most 0.32)
     - the ``test_mode`` port net, unbuffered because the functional SDC
       holds it at 0, reached 11 reset-bypass gates across the slice
     - a port buffer and leaf buffers placed among the loads, as for
       ``scan_en`` (flow/lane_slice/resize.tcl)
   * - release_6b
     - clocks: ``slew/func/TT: 66.627 ps (at most 60),
       u_uplink.held_sample[10]$_DFF_P_/CLK; 3 of 6939 pins over``
     - clustering by a 60 um diameter left three uplink flops 38 to 54 um
       from their leaf buffer
     - after the tree, each sink farther than 35 um from its leaf buffer
       moves to the nearest leaf of the same branch (flow/lane_slice
       clock.tcl); on release_6b's tree it moves those three flops and one
       correlator flop to leaves 3 to 10 um away

release_6b met timing in sign-off (setup +4.3 ps at SS, hold +7.4 ps at FF,
func mode), and its lvs, equiv, crossings, electrical, parasitics, slack,
corners, constrained, sdc and exceptions checks passed. A partial sign-off
of release_6a (crossings, equiv, clocks, sdc, constrained, exceptions,
routing, grid, power, ir) passed all ten.

Slice sign-off
--------------

release_6c is the slice built with both fixes, at commit 514781a, inside
``make -k -j4 NUM_CORES=8 SIGNOFF_RECORD="lane_slice peacock_bae" signoff
views`` (stage times in s with 8 threads: cts 129, route 1,988, finish 177;
synthesis, floorplan and placement of release_6b were up to date by
digest). Its whole sign-off run (6 jobs, beside the top's flow)::

    SIGNOFF PASS lane_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=50556 die_area_um2=12985 core_area_um2=12735 cell_area_um2=7193
      wire_length_um=2.2783e+05 power_mw=15.716 period_ns=0.97656 setup_slack_ns=0.005657
      hold_slack_ns=0.007232 timed_endpoints=27824 exceptions=23 excepted_endpoints=372
    coverage  lines 98.947 % (1034 of 1045), branches 98.309 % (465 of 473)
    mutants   26 of 30 caught (2 others proved equivalent), control 20 of 20
    ir        drop/VDD 0.34857 %, drop/VSS 0.46529 % (at most 0.5)

The run wrote the slice's figures to the record (runs/signoff.csv). Run
alone afterwards on release_6c: ``make scan-shift LEVEL=lane_slice`` (PASS,
92 s), ``make four-state`` (PASS, RTL), ``make idle-power
LEVEL=lane_slice`` (1.980 of 16.607 mW, 11.9%, PASS). ``make ci-flow`` in a
fresh clone with an empty build folder passed its slice part, both early
sign-off runs and both floorplan checks (top strip 19.6% at the
floorplan, the listed miss).

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.3 (release_5)
     - release_6c
   * - cells at synthesis
     - 50,117
     - 50,556
   * - die
     - 92.3 x 138.2 um, 12,758 um2
     - 93.2 x 139.3 um, 12,985 um2
   * - setup (SS) / hold (FF)
     - +0.7 / +8.4 ps
     - +5.7 / +7.2 ps
   * - power (TT)
     - 15.69 mW
     - 15.72 mW
   * - IR drop, worst rail
     - 0.38%
     - 0.47%

Top
---

The slice's outline grew with its cells, and at the first floorplan of the
top the die came to 915.462 x 212.220 um, 194,279 um2, against the goal of
at most 194,000 um2. The strip's band of bus registers is now one row pair
narrower (22.92 um for 24), which gives 915.5 x 211.1 um, 193,291 um2 (the
strip's utilization is a listed miss far below its target, so the band has
room). The top's flow then started again from synthesis at commit 5c86ebb.

The second pass ran with 8 threads (``make NUM_CORES=8
peacock_bae.eco_final``): synthesis 207 s, floorplan 73 s (die 915.462 x
211.140 um), placement 309 s, clock tree 589 s, global routing 317 s with no
overflow and the flow's setup repair ending at +0.088 ps (hold +15.0 ps with
the flow's margin). Its eco_fix round was stopped a few minutes in, because
it could not end before this record was committed, and its cores were given
to a local CI run. The stages through global routing keep their digests in
the build folder.

Not run
-------

The top's ECO rounds (eco_fix, eco_post, eco_final), the top's sign-off,
the hand-off views, and a whole ``make signoff`` with its figures gate,
flat timing, clock and Gray figures, the top's scan shift and idle power
and the realignment record on netlists. Release 1.3 (commit 5f574fc)
remains the last release signed off at both levels.
