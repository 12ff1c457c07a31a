Build from an empty build folder
================================

Run release_3 built both levels from the sources in an empty build folder
and ran the whole sign-off of both levels, the project's checks, the
figures and the hand-off views. Its sources are those of release 1.1 (run
record Release 1.1 build) with the testbench's second packets pass, which
came after that run and was checked there only by partial sign-off runs.

Run
---

A new checkout with ``build/`` linked to an empty folder under the
machine's cache. The slice was built first with 6 threads, as in
release_1::

    make NUM_CORES=6 lane_slice.abstract

Then, in the same folder, at commit 0c692dd::

    make -k -j4 NUM_CORES=8 SIGNOFF_RECORD=peacock_bae signoff views

The first command ran at commit 0309759, which differs from 0c692dd only in
the design review and the README. The second command found every slice
stage and the slice's views up to date by content digest and built the rest.

Repeatability
-------------

Every database that can be compared file by file equals release_2's:

.. list-table::
   :header-rows: 1

   * - Result
     - release_3 against release_2
   * - slice netlist (6_final.v) and slice views at SS, TT and FF
     - identical files; detailed route 516,647 vias in both
   * - top synthesis netlist (1_2_yosys.v)
     - identical file; global route 694,737 um in both
   * - eco_fix netlist
     - identical file; 626,125 um routed in both
   * - eco_post netlist
     - identical file; 626,490 um and 487,194 vias
   * - eco_final netlist
     - identical file; 626,487 um routed in both
   * - sign-off figures (202 of the slice, 204 of the top)
     - identical, except the bench's simulation time (the longer packets
       run)

Stage times (s, runtimes.txt of the build folder; the slice with 6 threads,
the top with 8):

.. list-table::
   :header-rows: 1

   * - Level
     - synth
     - floorplan
     - place
     - cts
     - route or grt
     - finish or ECO rounds
     - views
   * - lane_slice
     - 98
     - 49
     - 211
     - 103
     - 2,101
     - 151
     - 114
   * - peacock_bae
     - 152
     - 64
     - 254
     - 485
     - 393
     - eco_fix 5,126, eco_post 2,256, eco_final 2,202
     -

The slice's sign-off run took 2,061 s (6 jobs, beside the top's flow), the
top's 3,407 s (8 jobs).

Sign-off (signoff 1.6d)
-----------------------

::

    SIGNOFF PASS lane_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
      setup +0.7 ps, hold +8.4 ps, power 15.69 mW; record: 17 of 17 figures within 2% of the record
      coverage 98.9% / 98.3%; mutants 26 of 30 / 20 of 20
    SIGNOFF PASS peacock_bae: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
      slack    setup +16.6 ps (SS), hold +9.0 ps (FF)
      ir       drop/VDD 1.2501 %, drop/VSS 1.3283 %; power 170.44 mW (TT)
      drc      clean; goals: die 191,740 um2 (at most 194,000)
      coverage 99.1% / 98.5%; mutants 27 of 30 / 16 of 20
      lock     passes at both levels

The top's figures were written to the record (runs/signoff.csv), which
came out unchanged.

The top's control mutants are 16 of 20 here. The mutant checks run after
release_2 with the same testbench gave 17 of 20, because sign-off then set
control mutant 93 aside by its rule for changes that reach no output and
drew another; in this run that analysis did not finish and 93 counts as a
survivor (design review, section Surviving mutants).

Project checks and figures
--------------------------

Project checks (project_checks.txt of the run)::

    PASS scan-shift LEVEL=lane_slice
    PASS scan-shift LEVEL=peacock_bae
    PASS four-state
    PASS idle-power LEVEL=lane_slice      1.969 of 16.571 mW, 11.9%
    PASS idle-power LEVEL=peacock_bae     21.047 of 149.641 mW, 14.1%

Figures (make figures inside make signoff)::

    figures-flat   func SS setup +0.7 ps, hold +15.0 ps; func FF +196.0 ps, +8.4 ps;
                   shift SS +402.2 ps, +28.1 ps; shift FF +604.4 ps, +9.1 ps
    figures-clock  core_clk insertion 591.5 ps, skew 92.3 ps over the slices and the top;
                   rx_clk 143.8 ps and 23.5 ps over all eight placements
    figures-gray   36 buses pass at SS and FF
    figures-area   slice 57.1%, channels 9.91 to 9.95 um, SLVT 13.0% / 6.5% / 12.3%;
                   top strip 21.7% against 53% (listed, the only figure that fails)

The figure lines of the area, clock, flat and Gray reports, and the project
checks' lines, equal release_2's. ``make views`` wrote both levels' views;
the netlists, LEFs and Liberty files checked (both levels' netlist and LEF,
the slice's FF view, the top's SS and FF views) equal release_2's.
``make pictures-routed`` on this build gave the committed pictures byte for
byte.

What this run did not do
------------------------

* The realignment record was not run again. Its netlists (slice
  6_final.v and the top's eco_final 6_final.v) are the same files as
  release_2's, on which it ran (runs/realign.rst).
* No trial of reading the constraints after the wires in eco_fix and
  eco_post: the weakness stays listed.
