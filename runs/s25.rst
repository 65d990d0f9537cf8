Sign-off S25, S26 and the release run R7: release 1.4
=====================================================

S25 is ``signoff run signoff/jurmala_shp.toml --record -j 8`` on run 34's layout in the main work tree at commit
b911c4f, with release 1.3 rebuilt from commit faf8abc as the start of the frozen check. It took 50 minutes and
wrote runs/signoff.csv (commit ebf7917).

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 293 s
   PASS  slack        45 of 45 items passed, 420 s
   PASS  coverage     3 of 3 items passed, 1270 s
   PASS  bench        17 of 17 items passed, 1731 s
   PASS  mutants      2 of 2 items passed, 3015 s
           note: survivor 12 (all): rtl/shp_csr_port.sv:54: '!acknowledge_sync' stuck at 1 ...
           note: survivor 104 (control): rtl/shp_prefetch.sv:256: 'rotation_positive[index] & ...' stuck at 1 ...
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jurmala_shp: 30 passed; not applicable: antenna, levels, faults, record

.. list-table:: Sign-off figures, release 1.3 (S24) and release 1.4 (S25)
   :header-rows: 1

   * - Figure
     - S24
     - S25
   * - setup, func, SS / TT / FF
     - +53.4 / +226.9 / +317.3 ps
     - +77.4 / +234.1 / +315.3 ps
   * - hold, both modes, SS / TT / FF
     - +21.8 / +15.0 / +8.2 ps
     - +20.1 / +16.3 / +8.7 ps
   * - worst setup path at SS
     - not recorded here
     - ``map_req_valid`` to ``u_prefetch.look_block[0]``
   * - cell area, cells after synthesis
     - 15,504.4 um2, 91,979
     - 15,512.8 um2, 91,290
   * - static IR drop at SS, VDD / VSS
     - 2.36% / 1.83%
     - 2.36% / 1.82%
   * - power on the sustained workload (estimate)
     - 56.94 mW
     - 56.79 mW
   * - mutants, all / control logic
     - 29 of 30 / 18 of 20
     - 29 of 30 / 19 of 20, mutant 21 proved equivalent
   * - coverage, lines / branches
     - 99.8% / 99.1%
     - 99.8% / 99.1%
   * - the twelve bench runs in Verilator
     - 39.4 s (beside a CI run)
     - 29.7 s

The survivors are mutant 12, as in every draw since release 1.1, and mutant 104, the same change as S24's
mutant 103 on the same line (design review, section Surviving mutants). Mutant 108 of S23 and S24 was not drawn.
Both netlists passed the bench from three random states and all ones (gatesim), and the final netlist was proved
equal to the synthesized one; against the RTL, 23 of 59,392 compare points rest on 20,000 random cycles, as sign-off
notes.

The project's own checks on the same layout passed (scan shift through 16 chains of 19,305 flops, four-state
reset, clock tree, utilization, hold report, floorplan and scan placed and routed), and each caught its bad
inputs.

CI
--

``.ci/run`` on a fresh clone of commit f73f510 with an empty home folder passed in 17.0 minutes, while S26 ran on
the same machine: sign-off's lock (not applicable there, with no lock beside the clone), design, bench and
coverage checks, the flow through placement with its hard checks and their bad inputs, equivalence of the placed
netlist with the RTL (``No difference was found``), sign-off's early checks, the floorplan and scan check and the
bad inputs of the project's checks.

S26
---

S26 is ``make signoff`` on a fresh clone of commit ebf7917 beside the project's lock, with an empty build folder.
The first start of S26, on commit f73f510, was stopped during the release rebuild, because that commit's
runs/signoff.csv still held release 1.3's figures and the record check would have failed on them.

It rebuilt release 1.3 from commit faf8abc, whose final DEF equals S24's byte for byte, ran the whole flow from
synthesis, the views, the whole run of ``signoff/jurmala_shp.toml`` and the project's own checks with their bad
inputs. It took 65 minutes by the files' dates: the release about 11, synthesis, the layout and the views 15,
the sign-off run 37 and the own checks 2. Its final DEF equals run 34's byte for byte.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 458 s
   PASS  slack        45 of 45 items passed, 444 s
   PASS  mutants      2 of 2 items passed, 2179 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jurmala_shp: 31 passed; not applicable: antenna, levels, faults

Every figure equals S25's, with the same two surviving mutants, except the time of the twelve bench runs in
Verilator, 35.7 s against S25's 29.7 s, under the 40 s that sign-off asks for. The project's own checks passed
and each caught its bad inputs, and ``make`` reported no error.

R7
--

R7 is ``signoff run signoff/jurmala_shp.toml --release -j 8`` on S26's build. It took 64 minutes and ended with
the same line and figures as S26, with the same two surviving mutants, and the twelve bench runs took 31.6 s in
Verilator:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jurmala_shp: 31 passed; not applicable: antenna, levels, faults

The pending list was empty.
