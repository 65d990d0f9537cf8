Runs
====

Each row is one run of the flow or of sign-off. Flow runs are numbered in the order they were started; sign-off
runs carry an S. Slack is the worst setup slack of core_clk at the slow corner (SS), TNS is the total over all
clocks, hold is the worst hold slack over every mode and corner, and area is the standard-cell area after the
last stage reached. A record follows for each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - ports, macros and wrappers only
     - GDS and views
     - +257
     - 0
     - +9.8
     - 0
     - 0
     - about 300
     - bring-up only
   * - 2
     - first full RTL, CONTAINERS = 64
     - synthesis
     - -276 (estimate)
     - -795,000 (estimate)
     - not timed
     - not routed
     - not routed
     - 13,285
     - `run02_size.rst`_
   * - 3
     - CONTAINERS = 48
     - clock tree
     - +33.0
     - 0
     - +5.0
     - not routed
     - not routed
     - 11,081 (synthesis)
     - `run02_size.rst`_
   * - 5
     - CONTAINERS = 48, request loop decoded at the pins
     - GDS
     - +30.0
     - 0
     - +7.8
     - 0
     - 0
     - about 14,370 (from the hold share)
     - `run05_hold.rst`_
   * - 11
     - as committed in c571983 but for the queue manager's last fixes
     - GDS and views
     - +40.9
     - 0
     - +2.3
     - 0
     - 0
     - about 14,370 (from the hold share)
     - `run05_hold.rst`_
   * - 14
     - commit 941979e (RTL of about 07:00 UTC)
     - GDS and views
     - +50.6
     - 0
     - +3.4
     - 6 gcell edges one track over, no overflow left
     - 0 kept by the checker
     - about 14,180 (from the hold share)
     - `run14.rst`_
   * - 16
     - 6740949
     - GDS and views
     - +34.6
     - 0
     - +2.9
     - 2 edges one track over
     - not read
     - 14,550.1
     - `run17.rst`_
   * - 17
     - 6740949, narrow SRAM straps, routed hold margin 5 ps
     - GDS and views
     - +39.4
     - 0
     - +5.2
     - 6 edges one track over
     - 1 router marker (M4, between the ingress macros)
     - 14,621.4
     - `run17.rst`_
   * - CI
     - 672c8a0
     - make ci from a fresh clone with an empty HOME, 18 minutes
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - passed; mutants 23 of 30 open
   * - S1
     - c571983
     - sign-off lock, design, bench, goals
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - bench passed, egress_words_per_kcycle 1,000
   * - S2
     - c571983, layout of run 11
     - sign-off crossings, structure, size
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - `s02_crossings.rst`_
   * - S3
     - layout of run 11
     - sign-off power, ir, equiv, parasitics, corners
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - `s03_ir.rst`_
   * - S4
     - c571983
     - sign-off coverage, mutants
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - `s04_mutants.rst`_
   * - S5
     - layout of run 14
     - whole sign-off, stopped after grid
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - `s05_stopped.rst`_
   * - S6
     - 6740949, layout of run 17
     - whole sign-off, both modes, SS, TT and FF
     - +47.9
     - 0
     - +3.1
     - not judged
     - 0
     - 14,621.4
     - `s06_full.rst`_
   * - 18
     - 6740949, scan port buffers at the stitch
     - GDS and views
     - +62.2
     - 0
     - +4.2 (S7)
     - not read
     - not read
     - 14,738.1
     - sign-off S7 on electrical and slack
   * - S7
     - layout of run 18
     - sign-off electrical and slack
     - +73.6
     - 0
     - +4.2
     - not judged
     - not judged
     - not judged
     - both passed; every port has its buffer
   * - 19
     - 6740949, clean build of 0afaf2f by make signoff
     - GDS and views
     - +62.2
     - 0
     - +4.2 (S8)
     - not read
     - 0 (S8)
     - 14,738.1
     - `run19.rst`_
   * - S8
     - layout of run 19
     - whole sign-off and own checks, SIGNOFF FAIL on the stale record only
     - +73.6
     - 0
     - +4.2
     - 0 router violations
     - 0
     - 14,738.1
     - `run19.rst`_
   * - 20
     - 1d5881e, first fixes of the functional open points
     - GDS, sign-off slack and electrical
     - +51.0 (flow), +65.1 (sign-off)
     - 0
     - +4.0 (sign-off, FF)
     - not read
     - not read
     - 14,778.2
     - trial; FF hold 1.2 ps below the flow, routed hold margin raised to 7 ps
   * - 21
     - b6bd633, routed hold margin 7 ps
     - GDS, sign-off slack and electrical
     - +61.5 (flow), +73.6 (sign-off)
     - 0
     - +4.0 (sign-off, scan_in[3] at FF)
     - not read
     - not read
     - 14,749.4
     - trial; die grew to 45,618 um2 (outline then held), routed hold margin raised to 9 ps
   * - 22
     - 253e529, outline held, routed hold margin 9 ps
     - GDS and views
     - +67.3
     - 0
     - +9.1 (flow)
     - not read
     - not read
     - 14,774.4
     - trial; die 250.56 x 179.28 um, floorplan and scan check passed placed and routed
   * - 23
     - 2120b52, clean build of 6a47e61 by make signoff
     - GDS, views, whole sign-off S9 and own checks
     - +29.1 (flow), +44.4 (S9)
     - 0
     - +7.9 (S9, FF)
     - 0 router violations
     - 0
     - 14,905.8
     - `run23.rst`_; SIGNOFF FAIL on the missing record only, floorplan check failed on 53.1% placed

   * - S10
     - layout of run 23, db5955d
     - whole sign-off with --record, SIGNOFF OPEN
     - +44.4
     - 0
     - +7.9
     - 0 router violations
     - 0
     - 14,905.8
     - `run24.rst`_; record written, only pending items open
   * - 24
     - 75597e7, return FIFO bound and hold on packet starts
     - GDS, sign-off slack and electrical
     - +50.5 (flow), +71.2 (sign-off)
     - 0
     - +6.1 (sign-off, shift FF)
     - 0
     - 1 (M4 spacing between the ingress macros)
     - 15,105.8
     - `run24.rst`_
   * - 25
     - 75597e7, row height between the ingress macros (bb06525)
     - GDS, sign-off slack and electrical, own checks
     - +33.8 (flow), +51.9 (sign-off)
     - 0
     - +6.9 (sign-off, FF)
     - 0
     - 0
     - 15,239.6
     - `run24.rst`_
   * - 26
     - 503f0e3, ran-empty bit of the round robin
     - GDS, views, sign-off bench, coverage and mutants, own checks
     - +50.1 (flow)
     - 0
     - +9.1 (flow, FF)
     - 0
     - 0
     - 15,327.2
     - `run26.rst`_; placed floorplan check failed on 54.0%
   * - S11
     - first release attempt, clean build of 5360841 by make signoff (layout of run 26)
     - whole sign-off and own checks, SIGNOFF FAIL on gatesim (quanta) and record
     - +65.0
     - 0
     - +6.0 (shift FF)
     - 0 router violations
     - 0
     - 15,327.2
     - `s11.rst`_; placed floorplan check failed on 54.0%
   * - 27
     - 503f0e3, scan enable tree with full leaves (7669a96)
     - GDS, views, own checks
     - +30.0 (flow)
     - 0
     - +9.1 (flow, FF)
     - 0
     - 0
     - 15,161.1
     - `run27.rst`_; every own check passed, placed utilization 53.7%
   * - S12
     - run 27, whole sign-off with --record (2b82769)
     - whole sign-off, SIGNOFF OPEN on gatesim (quanta)
     - +48.6
     - 0
     - +7.1 (FF, both modes)
     - 0 router violations
     - 0
     - 15,161.1
     - `run27.rst`_; record renewed
   * - S13
     - release 1.0, clean build of 53b587b by make signoff (layout of run 27)
     - whole sign-off and own checks, SIGNOFF PASS
     - +48.6
     - 0
     - +7.1 (FF, both modes)
     - 0 router violations
     - 0
     - 15,161.1
     - `s13.rst`_; every own check passed
   * - R3
     - release 1.0, signoff run --release on the build of S13
     - whole sign-off with the release bars, SIGNOFF PASS
     - +48.6
     - 0
     - +7.1 (FF, both modes)
     - 0 router violations
     - 0
     - 15,161.1
     - `s13.rst`_
   * - S14
     - 3d56b82, the release's layout with a later bench, clean build by make signoff
     - whole sign-off and own checks, SIGNOFF PASS
     - +48.6
     - 0
     - +7.1 (FF, both modes)
     - 0 router violations
     - 0
     - 15,161.1
     - `s13.rst`_; mutants 27 of 30, 17 of 20

   * - ECO 1
     - test edit of the round-robin choice (not committed), on release 1.0's routed layout
     - GDS and views, then sign-off's frozen, rebuilt, placement, routing, slack and electrical checks
     - +31.0 (sign-off)
     - 0
     - +8.0 (FF, both modes)
     - 1 gcell edge by 1 track, as the release
     - 0 router violations
     - 15,207.9
     - `eco01_trial.rst`_
   * - ECO 2
     - 0329f66 (turn end judged at the boundary) on release 1.0's routed layout
     - GDS and views; sign-off frozen, rebuilt, placement, slack; electrical failed on slew
     - +31.9
     - 0
     - +8.5 (FF, both modes)
     - 0
     - 0 router violations
     - 15,408.1
     - `eco02.rst`_; 3,359 cells added, 597 removed
   * - ECO 3
     - ECO 2 with slew repair in the routed repair
     - GDS and views; sign-off frozen, rebuilt, slack and electrical passed
     - +31.9
     - 0
     - +8.5 (FF, both modes)
     - 0
     - 0 router violations
     - 15,408.7
     - `eco02.rst`_
   * - S15
     - ECO 3 (d994954), whole sign-off run by hand on the build of make gds views
     - whole sign-off, SIGNOFF FAIL on gatesim, mutants (the order sweep of +test=single) and record (wire length)
     - +31.9
     - 0
     - +8.5 (FF, both modes)
     - 0
     - 0 router violations
     - 15,408.7
     - `s15.rst`_; every layout, timing and logic check that finished passed
   * - ECO 4
     - 4d9b677, the DR-33 fix, on release 1.0's layout
     - GDS and views; sign-off design, bench, equiv, frozen, rebuilt, slack and electrical passed
     - +34.3
     - 0
     - +8.1 (FF, both modes)
     - 0
     - 0 router violations
     - 15,425.6
     - `eco02.rst`_; 3,531 cells added, 370 removed, 8,143 nets rerouted
   * - S16
     - release 1.1, clean build of b93ea17 by make signoff (layout of ECO 4)
     - whole sign-off and own checks, SIGNOFF PASS with frozen and rebuilt judged
     - +34.3
     - 0
     - +8.1 (FF, both modes)
     - 0
     - 0 router violations
     - 15,425.6
     - `s16.rst`_; every own check passed
   * - R4
     - release 1.1, signoff run --release on the build of S16
     - whole sign-off with the release bars, SIGNOFF PASS
     - +34.3
     - 0
     - +8.1 (FF, both modes)
     - 0
     - 0 router violations
     - 15,425.6
     - `s16.rst`_

   * - ECO 5a
     - release 1.2 trial, patch of 635 gates without exact cones, on release 1.1's layout
     - GDS and views; sign-off S17 (below)
     - +8.2 (flow)
     - 0
     - +10.1 (FF, flow)
     - 0
     - 0 router violations
     - 15,470.7
     - `eco05.rst`_; 853 cells added, 164 removed, 0 moved
   * - S17
     - signoff run on the build of ECO 5a (not a clean build), stopped after the equivalence checks
     - 17 checks passed; equiv and rtl failed on 15 endpoints, design failed on 13 runs and on the bench's
       binds into the design, and mutants, gatesim, power and ir did not build the bench on netlists
     - +8.2 (flow)
     - 0
     - +10.1 (FF, flow)
     - 0
     - 0 router violations
     - 15,470.7
     - `eco05.rst`_
   * - ECO 5b
     - release 1.2 trial, exact cones for the stage 0 queue multiplexer, stopping at untouched old nets
     - GDS and views; sign-off equivalence refuted the 8 address pins of u_qhead
     - +8.3 (flow)
     - 0
     - +10.6 (FF, flow)
     - 0
     - 0 router violations
     - 15,575.3
     - `eco05.rst`_; 1,933 cells added, 169 removed, 20 resized, 0 moved, 3,097 nets rerouted
   * - ECO 5
     - release 1.2, exact cones also copied through the reach of the link buffers' counts (d67e32f)
     - GDS and views; sign-off frozen passed, equivalence refuted the 8 address pins of u_qhead
     - +1.0 (flow)
     - 0
     - +10.6 (FF, flow)
     - 0
     - 0 router violations
     - 15,590.7
     - `eco05.rst`_; 2,098 cells added, 177 removed, 25 resized, 0 moved, 3,366 nets rerouted
   * - ECO 5c
     - release 1.2 trial, exact cones copied down to registers, macros and ports
     - routed repair, stopped in extraction with 17,999 layout faults
     - -1,800 (global routes)
     - not timed
     - not timed
     - not measured
     - not checked
     - not measured
     - `eco05.rst`_; 13,489 cells added, not taken
   * - ECO 5d
     - release 1.2, exact cones whose stops a SAT miter proves (2da39dd, built from 45c159b)
     - GDS and views; sign-off S18
     - +4.9 (flow)
     - 0
     - +10.6 (FF, flow)
     - 0
     - 0 router violations
     - 15,591.9
     - `eco05.rst`_; 2,111 cells added, 176 removed, 22 resized, 0 moved, 3,363 nets rerouted
   * - S18
     - whole signoff run with --record on the build of ECO 5d in a work tree (not a clean build)
     - SIGNOFF PASS, 29 passed; lock (nothing to compare in that work tree), antenna, levels, faults and record
       not applicable; runs/signoff.csv renewed
     - +17.8
     - 0
     - +8.6 (FF, both modes)
     - 0
     - 0 router violations
     - 15,591.9
     - `eco05.rst`_
   * - S19
     - release 1.2, clean build of 2f07e44 by make signoff (layout of ECO 5d)
     - whole sign-off and own checks, SIGNOFF PASS with frozen and rebuilt judged
     - +17.8
     - 0
     - +8.6 (FF, both modes)
     - 0
     - 0 router violations
     - 15,591.9
     - `s19.rst`_; every own check passed
   * - R5
     - release 1.2, signoff run --release on the build of S19
     - whole sign-off with the release bars, SIGNOFF PASS
     - +17.8
     - 0
     - +8.6 (FF, both modes)
     - 0
     - 0 router violations
     - 15,591.9
     - `s19.rst`_
   * - ECO 6a to 6j
     - release 1.3, sampled patch of the deferral, DR-36 to DR-38 and DR-46 on release 1.2's routed database
     - GDS
     - -239.9 (6a) to +12.7 (6i), flow
     - -136,243 (6a) to 0 (6i)
     - +10.6 (FF, flow)
     - 0
     - 0 router violations
     - 15,801.9 (6i)
     - `eco06.rst`_
   * - S20
     - --only equiv,rtl,frozen,slack,electrical,goals on the build of ECO 6i in a work tree
     - slack passed; equiv (1,207 points), frozen (35 moved cells) and electrical (a pin read without buffer) failed
     - sign-off slack check passed
     - 0
     - not judged
     - 0
     - not judged
     - 15,801.9
     - `eco06.rst`_
   * - ECO 6k
     - release 1.3, exact patch with proved stops (2,855 gates, four flops)
     - GDS and views
     - +10.5 (flow)
     - 0
     - +10.3 (FF, flow)
     - 0
     - 0 router violations
     - not recorded
     - `eco06.rst`_
   * - S21
     - whole signoff run with --record on the build of ECO 6k in a work tree
     - rebuilt failed (abstract changed along the north and east edges); stopped by the memory limit after
       crossings; equivalence, mutants and gate-level not run
     - not judged
     - not judged
     - not judged
     - 0
     - not judged
     - not judged
     - `eco06.rst`_
   * - ECO 6l to 6p
     - release 1.3, edge band for rerouted nets (6l), next request from the decoder (6m to 6p), router called
       again (6o, 6p), padding of patch cells (6p)
     - 6l GDS; 6m to 6p stopped in detailed routing (156, 68, 49 and 45 violations)
     - +25.5 (6l, flow)
     - 0
     - not reached
     - 0
     - 45 violations (6p)
     - not reached
     - `eco06.rst`_
   * - ECO 6q to 6t
     - release 1.3, density-spread placement (6q), proved rectification (6r, 2,523 gates), rip-up of nets in
       overflowing gcells and around router violations (6s), new gates at the mean of their nets' centres (6t)
     - 6q not routed; 6r and 6s stopped in detailed routing (about 90; 129, then 158 and 272 violations); 6t GDS
       and views, abstract changed on the east edge by 7,958 threshold swaps
     - not recorded
     - not recorded
     - +6.4 (FF shift, 6t)
     - 16 gcell edges (6t)
     - 0 router violations (6t)
     - not recorded
     - `eco06.rst`_
   * - ECO 6u
     - 6t with the start's cells kept at their threshold (2,523 gates, 711 changed endpoints)
     - GDS and views
     - +13.2 (flow)
     - 0
     - +7.3 (FF shift, hold report)
     - 17 gcell edges
     - 0 router violations
     - 15,717
     - `eco06.rst`_
   * - S22
     - --only equiv,rtl,frozen,rebuilt,slack,electrical,goals on the build of ECO 6u in a work tree
     - rebuilt, slack, electrical and the change-size goals passed; equiv and rtl (1,074 registers that the patch
       search missed) and frozen (7 start cells grown by a site) failed
     - +29.3 (sign-off)
     - 0
     - +8.8 (FF, both modes)
     - 17 gcell edges
     - not judged
     - 15,717
     - `eco06.rst`_
   * - ECO 6v, 6w
     - release 1.3 with the unchanged endpoints proved: 1,786 changed endpoints, exact cones (6v, 8,358 gates),
       counterexamples in the samples and the FIFO's rectification (6w, 7,717 gates)
     - stopped after the ECO stage's global route
     - -510.0 (6v), -676.8 (6w), at global route
     - -199,234 (6v), -246,997 (6w)
     - not reached
     - 5,544 (6v) and 6,387 (6w) gcell edges
     - not reached
     - not reached
     - `eco06.rst`_
   * - 28
     - release 1.3 (both patches taken into rtl/), before the repairs; a whole flow run
     - GDS and views
     - +32.8 (flow)
     - 0
     - +10.6 (FF)
     - not recorded
     - 0 router violations
     - 15,477.7
     - `run28.rst`_; pins moved by the pin placer (986 lines of the abstract)
   * - 29
     - with the packet reset, deficit and QUANTUM repairs
     - stopped at global routing for the next repair
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - `run28.rst`_; placed at 54.2%
   * - 30
     - with the refill take past another queue's write
     - GDS and views
     - +42.1 (flow)
     - 0
     - +10.6 (FF)
     - not recorded
     - 0 router violations
     - 15,436.8
     - `run28.rst`_; pins moved
   * - 31
     - run 30's RTL, pins from release 1.0's table
     - GDS and views
     - +17.8 (flow)
     - 0
     - +10.6 (FF)
     - not recorded
     - 0 router violations
     - 15,491.0
     - `run28.rst`_; the abstract's 452 pins equal release 1.0's
   * - 32
     - release 1.3, with the refill take past a quantum write of its own queue
     - GDS and views
     - +48.5 (flow)
     - 0
     - +10.6 (FF)
     - not recorded
     - 0 router violations
     - 15,504.4
     - `run28.rst`_; placed at 54.4%
   * - S23
     - run 32's layout, whole run with --record, work tree at commit 94387e3
     - SIGNOFF PASS
     - +53.4 (sign-off)
     - 0
     - +8.2 (FF, both modes)
     - not judged
     - 0
     - 15,504.4
     - `s23.rst`_; mutants 12, 14, 103 and 108 survived
   * - S24
     - make signoff on a fresh clone of commit faf8abc
     - SIGNOFF PASS, own checks passed
     - +53.4 (sign-off)
     - 0
     - +8.2 (FF, both modes)
     - not judged
     - 0
     - 15,504.4
     - `s24.rst`_; mutants 29 of 30
   * - R6
     - signoff run --release on S24's build
     - SIGNOFF PASS with the release bars
     - +53.4 (sign-off)
     - 0
     - +8.2 (FF, both modes)
     - not judged
     - 0
     - 15,504.4
     - `s24.rst`_
   * - 33
     - second promotion register, ordered by age against the arbiter's register
     - GDS
     - +40.8 (flow)
     - 0
     - +10.6 (FF)
     - not recorded
     - 0 router violations
     - 15,480.9
     - `run33.rst`_; placed at 54.5%
   * - 34
     - release 1.4 (8df4387), the second register younger than the arbiter's
     - GDS and views
     - +59.9 (flow)
     - 0
     - +10.6 (FF)
     - not recorded
     - 0 router violations
     - 15,512.8
     - `run33.rst`_; placed at 54.5%, the abstract's pins equal release 1.3's
   * - S25
     - run 34's layout, whole run with --record, work tree at commit b911c4f
     - SIGNOFF PASS
     - +77.4 (sign-off)
     - 0
     - +8.7 (FF, both modes)
     - not judged
     - 0
     - 15,512.8
     - `s25.rst`_; mutants 12 and 104 survived
   * - S26
     - make signoff on a fresh clone of commit ebf7917
     - SIGNOFF PASS, own checks passed
     - +77.4 (sign-off)
     - 0
     - +8.7 (FF, both modes)
     - not judged
     - 0
     - 15,512.8
     - `s25.rst`_
   * - CI
     - .ci/run on a fresh clone of commit f73f510 with an empty HOME, beside S26
     - passed in 17.0 minutes
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - `s25.rst`_
   * - R7
     - signoff run --release on S26's build
     - SIGNOFF PASS with the release bars
     - +77.4 (sign-off)
     - 0
     - +8.7 (FF, both modes)
     - not judged
     - 0
     - 15,512.8
     - `s25.rst`_
   * - 35
     - release 1.5 (1bd8bf2), the request take and the express register
     - GDS and views
     - +47.9 (flow)
     - 0
     - +10.6 (FF)
     - not recorded
     - 0 router violations
     - 15,593.1
     - `run35.rst`_; placed at 54.5%, the abstract's pins equal release 1.4's
   * - S27
     - run 35's layout, whole run with --record, work tree at commit f7ed0ba
     - SIGNOFF PASS
     - +66.2 (sign-off)
     - 0
     - +9.1 (FF, both modes)
     - not judged
     - 0
     - 15,593.1
     - `s27.rst`_; mutants 12 and 104 survived
   * - S28
     - make signoff on a fresh clone of commit 39fe8b1
     - SIGNOFF PASS, own checks passed
     - +66.2 (sign-off)
     - 0
     - +9.1 (FF, both modes)
     - not judged
     - 0
     - 15,593.1
     - `s27.rst`_
   * - CI
     - .ci/run on a fresh clone of commit 39fe8b1 with an empty HOME, beside S28
     - passed in 22.3 minutes
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - `s27.rst`_
   * - R8
     - signoff run --release on S28's build
     - SIGNOFF PASS with the release bars
     - +66.2 (sign-off)
     - 0
     - +9.1 (FF, both modes)
     - not judged
     - 0
     - 15,593.1
     - `s27.rst`_
   * - S29 (first start)
     - make signoff on a fresh clone of commit fd52cd0, release 1.6's bench step
     - stopped: frozen check refused release 1.5's rebuild as its start
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - `s29.rst`_
   * - CI
     - .ci/run on a fresh clone of commit fd52cd0 with an empty HOME, beside S29's first start
     - passed in 21.8 minutes
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - `s29.rst`_
   * - S29
     - make signoff SIGNOFF_FLAGS=--release on a fresh clone of commit 65b730e
     - SIGNOFF FAIL: the timing audit at SS ran past its time-out; every other check passed, and the own checks
     - +66.2 (sign-off)
     - 0
     - +9.1 (FF, both modes)
     - not judged
     - 0
     - 15,593.1
     - `s29.rst`_; the final DEF equals release 1.5's
   * - CI
     - .ci/run on a fresh clone of commit 65b730e with an empty HOME, beside S29
     - passed in 24.9 minutes
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - `s29.rst`_
   * - S30
     - signoff run --release on S29's build, clone at commit 1f09d4f (patience 5)
     - SIGNOFF PASS with the release bars
     - +66.2 (sign-off)
     - 0
     - +9.1 (FF, both modes)
     - not judged
     - 0
     - 15,593.1
     - `s29.rst`_
   * - 36
     - release 1.7 (commit 4a01e62), two posted queue-state writes
     - GDS and views
     - +16.4 (flow)
     - 0
     - +8.7 (FF, hold report)
     - not recorded
     - 0 router violations
     - 15,658.9
     - `run36.rst`_; placed at 54.8%, the abstract's pins equal release 1.6's
   * - R9
     - signoff run --only slack,electrical on run 36's layout
     - SIGNOFF PARTIAL, both checks passed
     - +30.7 (sign-off)
     - 0
     - +8.4 (FF)
     - not judged
     - not judged
     - 15,658.9
     - `run36.rst`_
   * - R10
     - signoff run --only slack,routing --record on run 36's layout
     - SIGNOFF PARTIAL, both checks passed; runs/signoff.csv renewed
     - +30.7 (sign-off)
     - 0
     - +8.4 (FF)
     - not judged
     - 0
     - 15,658.9
     - `run36.rst`_
   * - CI
     - .ci/run on a fresh clone of commit c60d550 with an empty HOME, beside run R10
     - passed in 25.1 minutes
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - `s31.rst`_
   * - S31
     - make signoff SIGNOFF_FLAGS="--release -j 8" on a fresh clone of commit 8ef1177
     - SIGNOFF PASS with the release bars, own checks passed
     - +30.7 (sign-off)
     - 0
     - +8.4 (FF, shift), +8.9 (FF, func)
     - not judged
     - 0
     - 15,658.9
     - `s31.rst`_; the final DEF equals run 36's
   * - CI
     - .ci/run on a fresh clone of commit 8ef1177 with an empty HOME, after S31
     - passed in 20.8 minutes
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - `s31.rst`_

.. _run02_size.rst: run02_size.rst
.. _s11.rst: s11.rst
.. _s13.rst: s13.rst
.. _run26.rst: run26.rst
.. _run27.rst: run27.rst
.. _run24.rst: run24.rst
.. _run05_hold.rst: run05_hold.rst
.. _run14.rst: run14.rst
.. _run17.rst: run17.rst
.. _run19.rst: run19.rst
.. _run23.rst: run23.rst
.. _s02_crossings.rst: s02_crossings.rst
.. _s03_ir.rst: s03_ir.rst
.. _s04_mutants.rst: s04_mutants.rst
.. _s05_stopped.rst: s05_stopped.rst
.. _s06_full.rst: s06_full.rst
.. _eco01_trial.rst: eco01_trial.rst
.. _eco02.rst: eco02.rst
.. _s15.rst: s15.rst
.. _s16.rst: s16.rst
.. _eco05.rst: eco05.rst
.. _s19.rst: s19.rst
.. _eco06.rst: eco06.rst
.. _run28.rst: run28.rst
.. _s23.rst: s23.rst
.. _s24.rst: s24.rst
.. _run33.rst: run33.rst
.. _s25.rst: s25.rst
.. _run35.rst: run35.rst
.. _s27.rst: s27.rst
.. _s29.rst: s29.rst
.. _run36.rst: run36.rst
.. _s31.rst: s31.rst
