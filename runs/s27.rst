Sign-off S27, S28 and the release run R8: release 1.5
=====================================================

S27 is ``signoff run signoff/jurmala_shp.toml --record -j 8`` on run 35's layout in the main work tree at commit
f7ed0ba, with release 1.4 rebuilt from commit 97efae1 as the start of the frozen check. The rebuild's final DEF
equals S26's byte for byte. S27 took 69 minutes, beside the protocol models, and wrote runs/signoff.csv (commit
e96a6f6).

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 374 s
   PASS  slack        45 of 45 items passed, 1157 s
   PASS  bench        17 of 17 items passed, 1883 s
   PASS  coverage     3 of 3 items passed, 3396 s
   PASS  gatesim      24 of 24 items passed, 3718 s
   PASS  mutants      2 of 2 items passed, 4089 s
           note: survivor 12 (all): rtl/shp_csr_port.sv:54: '!acknowledge_sync' stuck at 1 ...
           note: survivor 104 (control): rtl/shp_prefetch.sv:267: 'rotation_positive[index] & ...' stuck at 1 ...
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jurmala_shp: 30 passed; not applicable: antenna, levels, faults, record

.. list-table:: Sign-off figures, release 1.4 (S25) and release 1.5 (S27)
   :header-rows: 1

   * - Figure
     - S25
     - S27
   * - setup, func, SS / TT / FF
     - +77.4 / +234.1 / +315.3 ps
     - +66.2 / +234.2 / +317.7 ps
   * - hold, both modes, SS / TT / FF
     - +20.1 / +16.3 / +8.7 ps
     - +25.5 / +15.1 / +9.1 ps
   * - worst setup path at SS
     - ``map_req_valid`` to ``u_prefetch.look_block[0]``
     - ``u_refill.last[2]`` to ``u_refill.chosen_cell[6]``
   * - worst output setup at SS
     - 296.4 ps
     - 201.5 ps, ``cred_init``
   * - cell area, cells after synthesis
     - 15,512.8 um2, 91,290
     - 15,593.1 um2, 91,959
   * - static IR drop at SS, VDD / VSS
     - 2.36% / 1.82%
     - 2.39% / 1.85%
   * - power on the sustained workload (estimate)
     - 56.79 mW
     - 57.14 mW
   * - mutants, all / control logic
     - 29 of 30 / 19 of 20, mutant 21 proved equivalent
     - 29 of 30 / 19 of 20, mutant 21 proved equivalent
   * - coverage, lines / branches
     - 99.8% / 99.1%
     - 99.8% / 99.1%
   * - the twelve bench runs in Verilator
     - 29.7 s
     - 35.6 s, under sign-off's 40 s

The survivors are mutant 12 and mutant 104, the same changes as in S25, with mutant 104 now at line 267 of the
descriptor unit (design review, section Surviving mutants). The worst setup path at SS now ends in the take
arbiter's pick register, as run 35's did at placement. The longer ``+test=take_wait``, with cases E and F, brings
the twelve Verilator runs to 35.6 s. Both netlists passed the bench from three random states and all ones
(gatesim), and the final netlist was proved equal to the synthesized one. Against the RTL, 23 of 59,455 compare
points rest on 20,000 random cycles, as sign-off notes.

CI
--

``.ci/run`` on a fresh clone of commit 39fe8b1 with an empty home folder passed in 22.3 minutes, while S28's
release rebuild and flow ran on the same machine: sign-off's lock (not applicable there, with no lock beside the
clone), design, bench and coverage checks, the flow through placement with its hard checks and their bad inputs,
equivalence of the placed netlist with the RTL (``No difference was found``), sign-off's early checks, the
floorplan and scan check (placed at 54.5%) and the bad inputs of the project's checks. The first start of CI, on
commit e96a6f6, was stopped with S28's first start, because the floorplan check of that commit refused run 35's
placement (runs/run35.rst).

S28
---

S28 is ``make signoff`` on a fresh clone of commit 39fe8b1 beside the project's lock, with an empty build folder.
The first start of S28, on commit e96a6f6, was stopped during the release rebuild, because the floorplan check of
that commit refused run 35's placement (runs/run35.rst).

It rebuilt release 1.4 from commit 97efae1, whose final DEF equals S26's byte for byte, ran the whole flow from
synthesis, the views, the whole run of ``signoff/jurmala_shp.toml`` and the project's own checks with their bad
inputs. It took 87 minutes, the first 22 of them beside CI: the release about 15, synthesis, the layout and the
views 17, the sign-off run 55 and the own checks 2. Its synthesis counts 91,969 cells and 19,361 flops, and its
final DEF equals run 35's byte for byte.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 448 s
   PASS  slack        45 of 45 items passed, 615 s
   PASS  mutants      2 of 2 items passed, 2727 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jurmala_shp: 31 passed; not applicable: antenna, levels, faults

Every figure equals S27's, with the same two surviving mutants, except the time of the twelve bench runs in
Verilator, 42.8 s against S27's 35.6 s. Sign-off asks to keep them under 40 s together and does not fail on it;
the runs were not shortened, and the README lists the excess. The project's own checks passed and each caught its
bad inputs, and ``make`` reported no error.

R8
--

R8 is ``signoff run signoff/jurmala_shp.toml --release -j 8`` on S28's build. It took 73 minutes and ended with
the same line and figures as S28, with the same two surviving mutants:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 3983 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jurmala_shp: 31 passed; not applicable: antenna, levels, faults

The twelve bench runs took 46.2 s in Verilator, over the 40 s that sign-off asks for, as the note says. The
pending list was empty.
