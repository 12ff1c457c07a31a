Release 1.1 build
=================

This record covers the change to the top's last timing round (eco_final)
after release 1.0 and run release_2, which rebuilt that round and ran the
whole sign-off of both levels with ``make signoff``.

The rpt_ready miss of release_1
-------------------------------

Flat timing of release_1 missed setup by 8.7 ps at SS on four endpoints,
``rpt_ready`` into the report stream's skid register, which the top's own
sign-off met by 6.4 ps. Two causes were found by timing the routed
database of release_1 in OpenSTA sessions of their own, with the same
netlists and parasitics in a different order.

**The port reference was chosen before the wires were read.** The
constraints count the port budgets from the register nearest the mean clock
arrival (``at_mean_arrival``), and choose that register when they are read.
Sign-off reads them on the extracted wires. The last timing round and flat
timing read them first and the wires after:

.. list-table::
   :header-rows: 1

   * - Session (release_1, SS)
     - Constraints before the wires
     - Wires before the constraints
   * - top alone, ``rpt_ready`` to ``skid_data[2]``
     - +19.6 ps (reference ``u_spatial_dft.beam_second[0]``)
     - +6.5 ps (sign-off: +6.4 ps)
   * - flat, the same path
     - -8.7 ps (figures-flat of release_1)
     - -4.6 ps

So the last round repaired ``rpt_ready`` against a budget 13.1 ps looser
than sign-off's, and flat timing read 4.1 ps more miss than its own inputs
gave. With the order of sign-off, flat timing still missed by 4.6 ps: the
mean arrival over every register of the flat design lies later than over
the top's own registers.

**The hold buffers sat on the port's own net.** The path at SS (flat,
release_1)::

      1026.3 ^ rpt_ready (in)
      1060.3 ^ hold25171/Y (BUFx2_ASAP7_75t_R)     34.1
      1089.9 ^ hold25113/Y (BUFx2_ASAP7_75t_SL)    29.6
      1125.8 ^ input185/Y (BUFx2_ASAP7_75t_L)
      ...    NOR2, AND2, OA21, two enable buffers (18 and 27 loads), NAND2, OA21
      1371.1 ^ u_report_tx.skid_data[2]$_DFFE_PP_/D
      -8.7   slack (VIOLATED)

OpenROAD's hold repair walks a failing path from its start and buffers the
first net whose failing loads it can delay, which for an input is the port's
net, so both buffers delay every register that ``rpt_ready`` reaches. Only
four registers needed them: at FF, with both buffers taken off,
``skid_valid`` would miss hold by 6.8 ps and ``rpt_valid`` by 6.1 ps, and
``rpt_data[2]`` and ``rpt_data[35]`` would keep 9.2 and 10.9 ps, while the
setup-critical ``skid_data`` bits keep more than 35 ps. The setup repair
had swapped one of the buffers to SLVT (release_1, trial 4), and the hold
repair had added the other.

The change
----------

eco_final (commit 9cf465e, ``flow/peacock_bae/eco_final.tcl``):

* reads the extracted wires at both corners, then the constraints and the
  reset budgets, then the wires again for the constraints' loads, so that
  the port reference is the register sign-off chooses;
* takes the earlier rounds' hold buffers off the ``rpt_ready`` and
  ``log_ready`` port nets (``hold25113`` on release_2's eco_post; none on
  ``log_ready``), reroutes the nets they were on, and keeps both port nets
  from the repairs;
* after the setup repair, buffers the input pin of the last gate of each
  register that misses hold from these inputs by less than 10 ps (a BUFx2,
  rounds until none is left): 6 buffers, two rounds on ``skid_valid`` and
  ``rpt_valid``;
* then repairs hold as before (74 buffers, 75 in release_1).

flat timing (``scripts/figures/flat.tcl``) reads the parasitics before the
constraints and again after them, as sign-off does.

A dry run of the first steps on eco_post (no routing) gave ``rpt_ready`` to
``skid_data[2]`` +78.1 ps at SS on the estimate, and every register from the
ready ports at least 14.0 ps of hold at FF. The first trial of the whole
round stopped in detailed routing on ``rpt_ready`` (``1 pin not visited``,
then a crash): the port net kept its wire to the removed buffer. The round
now destroys the wires of the nets that the removed buffers were on.

Run release_2
-------------

``make -k -j4 NUM_CORES=8 SIGNOFF_RECORD=peacock_bae signoff views`` at
commit 9cf465e, in the build folder of release_1. Make found every stage up
to the top's eco_post up to date (their content digests are those of the
clean build of release_1, whose inputs are unchanged) and ran eco_final,
the sign-off of both levels, the figures, the project checks and the views.
The documents were edited while it ran (``doc/plan.rst``), so the Gray
figures of that run name the commit with uncommitted changes; no stage
input changed. It is not a build from an empty build folder: the stages
before eco_final are release_1's.

eco_final, before and after (estimate at the end of the repairs, then
routed):

.. list-table::
   :header-rows: 1

   * - Figure
     - release_1
     - release_2
   * - setup on the estimate
     - +28.1 ps
     - +40.5 ps
   * - hold on the estimate
     - +10.0 ps
     - +10.0 ps
   * - cells resized by the setup repair
     - 181
     - 180
   * - hold buffers
     - 75
     - 6 at the ready ports, 74 by the repair; 1 taken off
   * - nets rerouted, router violations
     - 545, 0
     - 552, 0
   * - eco_final time
     - 2,414 s
     - about 2,100 s (8 threads)

Sign-off (signoff 1.6d)::

    SIGNOFF PASS lane_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
      setup +0.7 ps, hold +8.4 ps, power 15.69 mW; record: 17 of 17 figures within 2% of the record
    SIGNOFF PASS peacock_bae: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
      slack    setup +16.6 ps (SS, u_combiner.engine_channel[0] to u_combiner.previous_b[1][12]),
               hold +9.0 ps (FF, into a logger SRAM's wd_in[2]); rpt_ready +54.5 ps (SS)
      clocks   clock pin slew 51.4 ps (TT); core port registers within 18.1 ps of the mean (FF)
      ir       drop/VDD 1.2501 %, drop/VSS 1.3283 % (at most 1.5)
      power    170.44 mW on the workload (TT); mutants 90% / 80%; coverage 99.1% / 98.5%
      drc      clean; lvs, routing, electrical, macros, equiv, gatesim, rtl pass
      goals    die 191,740 um2 (at most 194,000)
      lock     passes (the run was in the project's own place)

The top's figures were written to the record (runs/signoff.csv): setup
slack from 0.006437 to 0.016592 ns, cell area 6398.04 to 6398.33 um2, wire
length 626,475 to 626,488 um, power 170.442 to 170.44 mW.

Project checks (project_checks.txt of the run)::

    PASS scan-shift LEVEL=lane_slice      6,923 flops, 7,688 cycles
    PASS scan-shift LEVEL=peacock_bae     60,997 flops, 65,756 cycles
    PASS four-state                       677 signals in 11,317 core cycles
    PASS idle-power LEVEL=lane_slice      1.969 of 16.571 mW, 11.9%
    PASS idle-power LEVEL=peacock_bae     21.047 of 149.641 mW, 14.1%

Figures (make figures inside make signoff, one at a time)::

    figures-flat   func SS setup +0.7 ps (inside the slices, as the slice alone), hold +15.0 ps;
                   func FF setup +196.0 ps, hold +8.4 ps;
                   shift SS setup +402.2 ps, hold +28.1 ps; shift FF +604.4 ps, +9.1 ps
    figures-clock  core_clk insertion 591.5 ps, skew 92.3 ps over the slices and the top
                   (top flops 499.3 to 591.5 ps, slices' flops 534.4 to 568.0 ps);
                   rx_clk 143.8 ps and 23.5 ps over all eight placements
    figures-gray   36 buses pass at SS and FF (SS: write 112.2 ps, skew 30.1 ps;
                   read 118.8 ps, skew 34.1 ps)
    figures-area   slice 57.1%, channels 9.91 to 9.95 um, SLVT 13.0% / 6.5% / 12.3%;
                   top strip 21.7% against 53% (listed, the only figure that fails)

In flat timing the ``rpt_ready`` path to ``skid_data[2]`` has +42.4 ps at
SS, and every register that ``rpt_ready`` reaches keeps at least 38.6 ps of
hold at FF (an OpenSTA session on sign-off's netlists and parasitics, with
the wires read first; not part of make).

``make views`` wrote both levels' GDS, LEF, Liberty at SS, TT and FF (one
session each), netlist, SPEF and SDC from release_2.

After the run, on the same databases: the realignment record
(``make realign-record``, runs/realign.rst; the same as before, with the
underflow count in seeds 1 and 5 listed), the Gray record with sign-off's
parasitics (runs/gray_skew.rst), the routed picture of the top and the
integration guide's tables (the pin, macro, supply and chain tables are the
same as release_1's; the clock tables moved by up to 1.9 ps).

Bench change after the run
--------------------------

Every surviving mutant of release_2's mutant checks was traced to its
effect at the ports (design review, section Surviving mutants). Top
control mutant 109 (``corr.sv``, the tie-break of ``improve`` stuck at 1 in
slice 4) needs two detections of one channel in one four-sample choice with
the later one weaker. The packets case gives that at correlator index offset
1. A run of its own for it failed sign-off's design check (13 runs, at most
12), so the packets run now resets the block after its first pass and sends
the case again at offset 1, where it checks the packets, their fields and
the counters but takes no capture (the capture timing is checked in the
first pass). With the mutant emulated in slice 4 a run at offset 1 fails on
the model's fields. The run takes about 11 s instead of 5 s, its watchdog
700 us instead of 420 us.

The checks that the bench feeds were run again on both levels with
``signoff run --only lock,design,bench,gatesim,coverage,mutants`` (same
databases as release_2):

.. list-table::
   :header-rows: 1

   * - Check
     - release_2 (whole runs)
     - after the change
   * - lock, design
     - pass
     - pass (12 runs)
   * - bench
     - top 24 items, slice 17, pass
     - the same, pass; packets run 11.3 s of 35.4 s for all runs
       (summed, 8 at a time on a loaded machine)
   * - gatesim
     - 24 items each, pass
     - 24 items each, pass
   * - coverage (lines / branches)
     - top 99.1% / 98.5%
     - top 99.1% / 98.5%, slice 98.9% / 98.3%
   * - mutants, top (all / control)
     - 27 of 30 / 16 of 20
     - 27 of 30 / 17 of 20 (109 caught by the packets run)
   * - mutants, slice (all / control)
     - 26 of 30 / 20 of 20
     - 26 of 30 / 20 of 20

What this run did not do
------------------------

* It did not build from an empty build folder, as said above.
* The whole sign-off runs of release_2 used the bench before this change;
  only the checks above were run with it.
* eco_fix and eco_post still read the constraints before the wires. Their
  port paths are repaired again by eco_final; changing them restarts the
  top from eco_fix.
