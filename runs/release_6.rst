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
the flow's margin).

ECO rounds
----------

The three rounds ran inside ``make -k -j4 NUM_CORES=8 SIGNOFF_RECORD=
"lane_slice peacock_bae" signoff views``, each started again from its own
stage after a fix (the stages before it up to date by digest).

eco_fix (stage scripts of commit 77d9bb6, 5,813 s)::

    on the global route: setup -65.98 ps, hold +10.65 ps
    repair_design: 87 resized, 2,746 buffers in 2,089 nets; 2,197 hold buffers
    on the global route after the repairs: setup +25.05 ps, hold +20.00 ps
    detailed route: 14,413 / 1,870 / 971 / 5 / 0 violations
    on the extracted wires (eco_post's reading): setup +2.72 ps, hold +3.06 ps

``make figures-clock`` on this database failed two figures: core_clk
insertion 600.0 ps (limit 595 ps) and skew 123.9 ps (limit 100 ps). The top's
flops arrived at 476.1 to 600.0 ps and the slices' flops at 549.4 to
588.3 ps (pins 323.6 to 336.1 ps, 225.8 to 252.2 ps inside the slice). The
six latest leaves were groups of region 7 in the strip, fed by the tree's
clock-reach step through chains of three BUFx12f buffers from a leaf driver
135 um away in the delay-line column (``clock_reach_17``: 509.5 ps at the
leaf driver, then 555.4, 578.3, 599.7 ps).

eco_post, the clock round, needed three fixes before its database was kept:

.. list-table::
   :header-rows: 1

   * - Trial
     - Outcome
     - Fix
   * - scripts of 77d9bb6
     - detailed routing stopped 4.5 minutes in with DRT-1231, a pin without
       access point (``u_align_ctrl.event_cycle[7][29]$_DFFE_PP_/SE``)
     - after such a stop, the wires of the nets of that cell and of its
       neighbours within 1 um come off and the router runs again
       (flow/peacock_bae/eco_route.tcl)
   * - 807902c: a second try in the same session
     - 339 spacing violations and shorts, many against the rails, stuck
       from the fourth pass to the 64th; eco_final then stopped with
       RSZ-0074
     - the retry writes its database and the make file routes it in a new
       session (flow/peacock_bae/eco_reroute.tcl), at most four times
   * - fe57e35
     - kept: the new session routed to 0 violations in four passes
     - none

On the kept run the clock round lifted the six late chains past one local
buffer (each chain's first buffer now fed from the net ahead of the buffer
that drove it; the trial on eco_fix's database put their flops at 537 to
545 ps) and brought the early leaves into the fixed window of 503 to
590 ps::

    eco: 6 clock chains lifted past one buffer
    eco: latest core_clk flop of the top at 570.2 ps after the lift
    eco: 33 leaves of core_clk before 503.0 ps, 34 delay buffers
    repair_design: 2 buffers in 4 nets; 95 hold buffers
    on the extracted wires before routing: setup +16.64 ps, hold +10.09 ps
    eco: wires of 273 nets taken off for rerouting
    first session: DRT-1231 at the same pin; 76 nets around it taken off
    new session: 1,066 / 325 / 330 / 0 violations
    eco_post: done in 2,755 s

eco_final, the last timing round, read setup -26.81 ps and hold -1.57 ps on
the extracted wires of eco_post's database, the worst on ``ring_rst_n``
into slice 7 against its budget. Three trials stopped at the setup repair's
first move on that reset path:

* scripts of fe57e35 and with a full global route first (ad29285, 68c87ce):
  RSZ-0074, the route that the global router built from the wires of
  ``net14385`` (driven by ``place14386``) met 1 of its 43 loads; a full
  global route routed no net, since every net had wires;
* repairs on placement estimates without the incremental global route
  (54ccbe4): a segmentation fault in the setup repair.

The kept round (commit 04cd122) takes the wires off the nets of the reset paths into the
slices (followed from each slice reset pin back through buffers and
inverters), routes them globally, and then repairs and reroutes as before::

    eco: wires of 44 reset-path nets taken off for a new route
    setup repair: 54 resized (7 up, 47 Vt swaps); 45 hold buffers
    on the extracted wires before routing: setup +40.72 ps, hold +10.00 ps
    ring_rst_n into slice 7 (max_delay 719.08 ps): 745.89 ps before, 591.56 ps after
    eco: wires of 239 nets taken off for rerouting

    detailed route: 1,619 / 220 / 211 / 0 violations
    eco_final: done in 2,209 s

Project figures on eco_final's database, inside the same make run
(``make figures-clock``, ``figures-gray``, ``figures-area``)::

    top core_clk: 5562 registers, insertion 501.2 to 583.7 ps, skew 82.5 ps
    slices' core_clk pins 323.8 to 336.6 ps, their flops 549.6 to 588.8 ps
    PASS core_clk insertion, slices and top 588.8 ps (limit 595 ps)
    PASS core_clk skew, slices and top 87.6 ps (limit 100 ps)
    figures-gray: all 72 figures pass, slice alone and in eight placements, SS
      and FF (largest pointer to synchronizer 123.7 ps, limit 800 ps)
    PASS slice utilization 56.9%; channels 9.95 um; SLVT 14.6% (slice),
      6.7% (top), 13.8% (all)
    FAIL top strip utilization 21.7% (target 53%), the listed miss

Top sign-off
------------

The whole sign-off of eco_final's database ran inside the same make run
(12 jobs, after the slice's whole run of the same make, which passed again
with release_6c's figures)::

    SIGNOFF PASS peacock_bae: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: bench_lane_sample_cycles=8 bench_beam_set_cycles=256 synth_cells=34595
      die_area_um2=1.9329e+05 core_area_um2=1.9208e+05 cell_area_um2=6388.9
      wire_length_um=6.3543e+05 power_mw=170.59 period_ns=0.97656
      setup_slack_ns=0.024795 hold_slack_ns=0.008905 timed_endpoints=25935
      exceptions=19 excepted_endpoints=268
    mutants   survivors 3, 18, 25 (all) and 111 (control), as listed in the
              design review
    drc       2,247 s, 405 of the die's 2,024 windows

The run wrote the top's figures to the record (runs/signoff.csv). Setup
+24.8 ps at SS and hold +8.9 ps at FF, against +16.6 ps and +9.0 ps in
release 1.3; power 170.59 mW (170.45 mW). The project checks inside the
same make run that had ended when this record was written: scan shift of
the slice (PASS) and of the top (PASS, 61,019 flops in chains, 65,801
cycles), the four-state run (PASS), the slice's idle power (PASS).

Not run
-------

Flat timing (``make figures-flat`` inside the same make run, both netlists
with their sign-off SPEFs) fails hold in func mode at SS::

    PASS setup slack 5.7 ps, 0 failing endpoints, func slow (limit 0)
    FAIL hold slack -48.9 ps, 13 failing endpoints, func slow (limit 0)
    min_delay/hold group ring_clk
    u_ring_node.request_wdata[4]$_DFFE_PP_/D   848.7  799.8  -48.9 (VIOLATED)
    u_ring_node.request_addr[4]$_DFFE_PP_/D    861.7  816.3  -45.4 (VIOLATED)
    u_ring_node.request_wdata[12]$_DFFE_PP_/D  861.3  817.8  -43.5 (VIOLATED)
    ... (13 endpoints, all request_wdata and request_addr of the top's ring node)

At FF the same run gives setup +186.3 ps and hold -65.9 ps on 36 endpoints,
all in the top's ring node (``request_wdata``, ``request_addr``,
``state``).

The top's own sign-off, which times the slices by their Liberty views,
passed hold on these registers; release 1.3's flat timing had func hold
+15.0 ps at SS. The paths were not traced in this run: the top's ring node
captures at 848 to 862 ps of ring_clk, and the launch lies on the ring
before it. This is a miss of these sources, not a listed one, and the
figures gate of ``make signoff`` will fail on it. Run release_7 (runs/release_7.rst)
traced it to the ring inputs' budget reference and mended it in eco_final.

When this record was written, the make run was still going: flat timing in
shift mode, the top's idle power and the realignment record on
the netlists had not ended, and the slice's hand-off views had not been
written again (the top's were). So no whole ``make signoff`` has ended on
these sources, and release 1.3 (commit 5f574fc) remains the last declared
release.
