Release build
=============

This record covers the last changes before release 1.0 and the build of
both levels from an empty build folder that made the release figures.

Reset budgets into the slices
-----------------------------

Flat timing of eco_final (figures-flat on its sign-off run) failed one
endpoint::

    Startpoint: ring_rst_n (input port)
    Endpoint: u_slice7/_69600_/B (internal path endpoint)
    ...  14 buffers, most of them put in by the global-route ECO's 90 um wire limit
      780.2 v wire21916/Y (BUFx12f_ASAP7_75t_R)
      839.7 v u_slice7/input87/Y (BUFx2_ASAP7_75t_L)
    800.0   max_delay
    -40.5   slack (VIOLATED)

The top's own sign-off passed the same path by 70.7 ps. Cause: the slice's
timing views give each reset pin a setup check against the slice's own
clock, whose value is the data delay less the clock insertion inside the
slice. It is negative for ``ring_rst_n`` (-43 ps at SS) and ``rx_rst_n``
(-40 ps). Under ``set_max_delay -ignore_clock_latency`` the top's 800 ps
bound ends at that check, so the top timed its part against 843 ps and the
slice's insertion was counted as if it were margin.

Fix: ``constraints/peacock_bae.budget.sdc`` bounds each reset port to the
slices' pins at 800 ps less the slice's own input path at SS (166 ps for
``core_rst_n``, 51 ps for ``rx_rst_n``, 47 ps for ``ring_rst_n``, from the
slice's sign-off run) less about 30 ps, written so that the required time
at the pin is the budget. The last timing round (eco_final) and sign-off's
functional mode read it; the earlier stages do not. Flat timing still
checks each whole path against 800 ps.

Trials of the last timing round on eco_post with the budgets, each in a
flow variant of its own on the build of top_route_6:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1 (6 threads)
     - budgets read; setup margin 25 ps
     - ring_rst_n into slice 7 from 772.6 to 605.9 ps by resizing alone;
       setup +25.2 ps on the estimate, 289 nets rerouted, 0 router
       violations. Sign-off timing (``--only timing``): FAIL, setup
       -3.8 ps at SS on 3 combiner endpoints behind a BUFx5 with 77 loads
       (left in LVT, where eco_final's repair had made it SLVT), and 11
       pins on that net at 321.7 ps against the 320 ps slew limit
   * - 2 (8 threads)
     - setup margin 40 ps; slew and capacitance repair after setup
     - stopped: the slew repair builds each net's tree from its global
       route, and the setup repair had swapped pins on 6 cells
       (RSZ-0074, found route to 1 pins, expected 3)
   * - 3 (8 threads)
     - setup repair by resizing only (no pin swap, buffering, cloning or
       buffer removal), then slew and capacitance repair, then hold
     - stopped on RSZ-0074 on the same net: a resized cell's new pins no
       longer meet the net's global route
   * - 4 (8 threads)
     - slew and capacitance repair first (1 buffer, 4 nets), then setup at a
       40 ps margin (181 cells resized), then hold (75 buffers)
     - setup +28.1 ps and hold +10.0 ps on the estimate, 545 nets rerouted,
       0 router violations. Sign-off timing: PASS, setup +6.4 ps at SS
       (``rpt_ready`` into the report skid register), hold +9.0 ps at FF,
       every slew; ring_rst_n into slice 7 with 126.1 ps to spare. Flat
       timing: func setup -8.7 ps at SS on 4 endpoints, the same
       ``rpt_ready`` paths; the reset paths pass; func hold, shift setup and
       hold pass
   * - 5 (8 threads)
     - as 4, with the earlier hold buffers held during the setup repair and
       20 ps of setup kept by the hold repair
     - Sign-off timing: FAIL, setup -18.8 ps at SS on 10 ``rpt_ready``
       endpoints (the setup repair cloned a buffer on that path into a slow
       RVT copy, and the hold repair still delayed the path)

The ``rpt_ready`` path is where trial 4 lost its margin. On eco_final it
ran through one hold buffer (BUFx2, RVT) and met setup by 19.6 ps; in
trial 4 the setup repair swapped that buffer to SLVT, the hold repair then
put a second one on the same path, and the routed setup came to +6.4 ps.
Flat timing times the same path 15.1 ps worse than the top alone, because
its port reference is the mean arrival over the whole flat design rather
than over the top's registers. Trial 4's flow was kept for the release
build: it passes the top's sign-off and fixes the reset paths at their
cause, and its flat miss is 8.7 ps against eco_final's 40.5 ps. The
``rpt_ready`` input needs a hold fix that the setup repair cannot undo (a
delay cell kept out of the Vt swap, or the port's minimum input delay
budgeted), which is listed for the next build.

Idle power of the top
---------------------

The idle power run of eco_final stopped (as a check that cannot run must)
on three driven nets without parasitics: the outputs of the local clock
taps ``clock_local_0`` to ``clock_local_2``. Those nets have no load. The
tree step reports them as ``Net "clock_local_net_0" has 0 sinks`` (CTS-0041),
because the strip above slices 0 to 2 holds no free-running register of the
top, so the extraction writes nothing for them. The power script now names
each driven net with no load and counts it apart; a net with a load and no
parasitics still stops the run.

``make idle-power LEVEL=peacock_bae`` on eco_final then passed::

    idle: standard cells 21.046 mW (clock 9.329, sequential 7.417, combinational 4.303)
    workload: standard cells 149.640 mW (clock 62.557, sequential 69.522, combinational 17.651)
    PASS peacock_bae idle standard-cell power 21.046 mW is 14.1% of the workload's 149.640 mW (limit 15%)

The three unloaded tap buffers (BUFx16f, SLVT) are still built and switch
with the trunk; removing them needs a change to the tree script and a new
build of the top, and is listed as a weakness.

Hand-off views of the top
-------------------------

The abstract step read the routed parasitics from the base run's results
folder. For the top, whose final database is in the variant eco_final, that
folder holds no SPEF in a clean build, so the views would have been timed on
placement estimates, and in an older build folder it held a SPEF of an
earlier route (the timer's STA-1651 warnings in the earlier views' logs).
``make views`` now runs the step in each level's final variant and stops if
the routed SPEF is missing, and copies the budget constraints with the
functional SDC.

Realignment on the final netlists
---------------------------------

``make realign-record`` on the RTL and on the netlists of eco_final and
slice_route_5 (commit 90b6474): the same result as on eco_fix_2. Every lane
released on one sample in all rounds of the five seeds, the largest fill was
19 of 32 (the bench's estimate), no overflow; ``UNDERFLOWS`` counts 1 on
every lane after the rearm in seeds 1 and 5, the listed counting fault
(Lane realignment record).

The build from an empty build folder (release_1)
------------------------------------------------

Build folder created empty under the machine's cache, in a checkout of its
own. Make built the slice at commit 81ef09f (6 threads); a change to a
common flow script (later taken back) then restarted the slice's floorplan,
placement and tree at commit 90b6474, again with 6 threads, after which make
found the slice's route, finish and views up to date. The top was built
through eco_post at 90b6474 (8 threads), and ``make -k -j4 NUM_CORES=8
SIGNOFF_RECORD=peacock_bae signoff views`` at commit 2317fed built eco_final
and ran the rest. The earlier stages' inputs are the same at all three
commits, so make found their content digests unchanged.

The build repeated the earlier databases: the top's synthesis netlist is
identical, its global route has the same 363,243 vias and 694,737 um of
wire, eco_fix and eco_post the same routed wire length (626,125 and
626,490 um), and eco_final the same as trial 4 above (626,474 um).

Stage times (s, from the build folder's runtimes.txt): slice synth 135,
floorplan 64, place 278, cts 142, route 2,187, finish 131, views 91, and
the restarted floorplan 55, place 235 and cts 122 (an interrupted restart
took floorplan 52 and place 244); top synth 122, floorplan 56, place 233,
cts 409, grt 346, eco_fix 5,970, eco_post 2,383, eco_final 2,414, with the
trials of the last round beside them.

Sign-off runs (signoff 1.6d)::

    SIGNOFF PASS lane_slice: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
      setup +0.7 ps, hold +8.4 ps, power 15.69 mW; record: 17 of 17 figures within 2% of the record
    SIGNOFF PASS peacock_bae: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
      slack    setup +6.4 ps (SS, rpt_ready to u_report_tx.skid_data[2]), hold +9.0 ps (FF)
      clocks   clock pin slew 51.4 ps (TT), core port registers within 13.6 ps of the mean
      ir       drop/VDD 1.2501 %, drop/VSS 1.3283 % (at most 1.5)
      power    170.4 mW on the workload (TT); mutants 90% / 75%; coverage 99.1% / 98.5%
      drc      258 rules, clean; lvs, routing, electrical, macros, equiv, gatesim, rtl pass
      goals    die 191,740 um2 (at most 194,000)

The lock check is not applicable in a checkout outside the project's own
place; ``signoff lock`` in the project gave LOCK PASS on the same
configuration.

Project checks (project_checks.txt of the run)::

    PASS scan-shift LEVEL=lane_slice      6,923 flops, 7,688 cycles
    PASS scan-shift LEVEL=peacock_bae     60,997 flops, 65,756 cycles
    PASS four-state                       677 signals in 11,317 core cycles
    PASS idle-power LEVEL=lane_slice      1.969 of 16.571 mW, 11.9%
    FAIL idle-power LEVEL=peacock_bae     could not run: no routed database .../base/6_final.odb

The top's idle power check looked for a routed base run of the top, which
only an older build folder had. With the check pointed at the levels' final
databases (commit d403726) it ran again on the same build:
PASS, idle standard cells 21.049 mW (clock 9.329) against 149.642 mW on
the workload, 14.1% (limit 15%), with the three unloaded tap nets counted
apart.

Figures (make figures inside make signoff)::

    figures-area   slice 57.1%, channels 9.91 to 9.95 um, SLVT 13.0% / 6.5% / 12.3%;
                   top strip 21.7% against 53% (listed)
    figures-gray   36 buses pass at SS and FF (SS: write 112.2 ps, skew 30.1 ps;
                   read 118.8 ps, skew 34.1 ps)
    figures-flat   func SS setup -8.7 ps on 4 endpoints (rpt_ready), hold +15.0 ps;
                   func FF setup +171.6 ps, hold +8.4 ps;
                   shift SS setup +402.2 ps, hold +28.1 ps; shift FF +604.4 ps, +10.2 ps
    figures-clock  could not run for the top (STA-1670 on the scratch SPEF, which
                   figures-gray was writing at the same time under make -j)

Run again on the same build with the figures one at a time (commit
9f623e1): core_clk insertion 593.4 ps and skew 92.2 ps over the slices and
the top (top flops 501.2 to 593.4 ps, slices' flops 536.2 to 568.0 ps);
rx_clk 143.8 ps and 23.5 ps over all eight placements; every figure passes.

``make views`` wrote both levels' GDS, LEF, Liberty at SS, TT and FF (one
session each; the top's from eco_final's own SPEF), netlist, SPEF and SDC.
