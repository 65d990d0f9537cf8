Sign-off S31: release 1.7
=========================

S31 is ``make signoff SIGNOFF_FLAGS="--release -j 8"`` on a fresh clone of commit 8ef1177 beside the project's
lock, with an empty build folder. It rebuilt release 1.6 from commit 4970cf3 as the frozen start, ran the whole flow
from synthesis, the views, sign-off with its release bars and the project's own checks with their bad inputs. It
took 142 minutes, of which sign-off took about 103, and the timing audit of func at SS with one OpenROAD thread was
the last check to end, after about 60 minutes.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 445 s
   PASS  bench        17 of 17 items passed, 3354 s
   PASS  mutants      2 of 2 items passed, 5542 s
           note: survivor 12 (all): rtl/shp_csr_port.sv:54: '!acknowledge_sync' stuck at 1 in ...
           note: survivor 104 (control): rtl/shp_prefetch.sv:267: 'rotation_positive[index] & ...' stuck at 1 ...
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jurmala_shp: 31 passed; not applicable: antenna, levels, faults

The own checks then passed: scan shift through every chain, four-state reset, clock tree, utilization, hold report,
and the floorplan and scan check at placement and after routing, and each caught its bad input. The final DEF of
the rebuilt release 1.6 equals that of a work-tree rebuild of the same commit, and S31's final DEF, netlist, parasitics, abstract,
Liberty views, SDC files, scan chain table and hold report equal run 36's byte for byte.

.. list-table:: Sign-off figures, release 1.6 (S29 and S30) and release 1.7 (S31)
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - setup at SS, TT, FF in func
     - +66.2, +234.2, +317.7 ps
     - +30.7, +204.9, +302.8 ps
   * - hold at SS, TT, FF in func; at FF in shift
     - +25.5, +15.1, +9.1 ps; +9.1 ps
     - +24.7, +14.2, +8.9 ps; +8.4 ps
   * - static IR drop at SS, VDD and VSS (estimate)
     - 2.39%, 1.85%
     - 2.35%, 1.82%
   * - power on the workload (estimate)
     - 57.14 mW
     - 57.04 mW
   * - cells after synthesis, registers
     - 91,959, 19,361
     - 92,598, 19,435
   * - placed cells, cell area
     - 105,256, 15,593.1 um2
     - 106,219, 15,658.9 um2
   * - lines and branches covered
     - 99.8%, 99.1%
     - 99.8%, 99.1%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - twelve bench runs in Verilator
     - 39.4 s
     - 32.7 s

Setup slack at SS fell by 35.5 ps. The worst path in sign-off and in the flow runs from ``map_req_valid`` into the
look-ahead block flops of the descriptor unit (runs/run36.rst). Before the run, sign-off with ``--only
slack,routing --record`` on run 36's layout (R10) renewed the recorded slack and wire length in runs/signoff.csv,
so that the record check compares with this layout; the cell area, synthesis count, power and endpoints lay within
2% of the earlier record.

Coverage did not reach four points, as in S29: a branch of the cell writer's commit queue, the saturation of the
register command's wait counter, the register command's precedence over takes, and the drain step's wait in a
resync. The posted-write rules therefore never met a register command that had waited 31 cycles in the sign-off
bench. The mutant draw put no mutant into the posted-write logic; its mutants in the queue manager and its queue-state
wrapper (3, 18 and 91) were caught.

CI
--

``.ci/run`` on a fresh clone of commit c60d550 with an empty home folder passed in 25.1 minutes, while R10 ran on
the same machine: sign-off's lock, design, bench and coverage checks, the flow through placement with its hard
checks, the floorplan and scan check, the bad inputs of the checks, equivalence of the placed netlist with the RTL
(``EQUIVALENT``) and sign-off's early checks. On a fresh clone of commit 8ef1177, after S31, it passed in 20.8
minutes while the protocol models ran. Both are over the aim of 20 minutes. The commits after 8ef1177 change
documents only.

Not run
-------

``make bench-verilator`` was not run: it does not finish its build (README, Open). ``make model`` is not part of
S31. It ran on the work tree at commit 3bcbffa, whose models are unchanged: pipeline 1,163,575 states,
pipeline_early 1,159,178, pipeline_others 2,466,493 and messages 6,272,914, each without error, and
``make model-no-room`` and ``make model-no-deferral`` found their faults (a link write buffer overflow after
125,746 states, a take waiting beyond its bound after 7,902).
