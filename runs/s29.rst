Sign-off S29: release 1.6
=========================

Release 1.6 changes the testbench only: ``+test=resync`` ends with a step that sends allowances in the upper half
of the register. The RTL, the constraints and the flow are release 1.5's, so its layout is too.

The resync step
---------------

No run had programmed an allowance of 512 cells or more, so the sweep's choice between the allowance less the held
cells and zero was seen only for differences below 512. The step stores 10 cells in queue 0x08, 1 in 0x09 and 64
in 0x0a, writes allowances of 1,023, 512, 576 and 511 cells to the four classes and resyncs. Every queue's absolute
message must equal the allowance of its class less the cells that it holds, and 0 for an unserved queue
(interface specification, section Resync). The traffic then drains, the credits must come home to the allowances
sent, and the run's allowances are written back and resynced.

To see the step fail, the sweep's sign was taken from bit 9 of the difference instead of its top bit, in a copy
of the RTL (``assign over = headroom[9];`` in the queue manager). ``make bench TB_RUNS=resync SOURCE_DIR=<copy>``
failed at the step's first resync. The bench counted 286 errors, printed the first 60, and stopped the run:

.. code-block:: text

   ERROR 47824.33 ns: upper allowances: queue 0x00 with allowance 1023 and 0 cells held got 0, expected 1023
   ERROR 47824.33 ns: upper allowances: queue 0x01 with allowance 512 and 0 cells held got 0, expected 512
   ERROR 47824.33 ns: upper allowances: queue 0x08 with allowance 1023 and 10 cells held got 0, expected 1013
   ERROR 47824.33 ns: upper allowances: queue 0x0a with allowance 576 and 64 cells held got 0, expected 512
   ERROR 47957.89 ns: queue 0x0a: credit 0 below 512, allowance 576 less 64 cells held and 0 in flight (a return lost)
   BENCH FAIL

Among the queues that the step printed (0x00 to 0x28), those with a difference of 511 (class 3, and queue 0x09)
are not flagged, as the change predicts. The same change
below zero needs a queue that holds 513 cells or more beyond its allowance, and a queue holds at most the buffer's
512 cells while the engine keeps its count (specification, section Resync), so no run can show that half.
That copy ran in the simulator only: the project's Verilator bench does not finish its build (README, Open).

On the RTL, ``make bench`` passed 12 of 12 and ``make bench-64`` 6 of 6. The resync run now simulates 50.9 us
against 46.4 us before (41,619 core_clk cycles against 37,982). Two runs of sign-off with ``--only`` on the work
tree, on the flow build of the same RTL, came before the commit:

- ``--only lock,design,bench,coverage,mutants``, on the step's first form (allowances of 600 in place of 576,
  other stored cells): bench 17 of 17, lines 99.8%, branches 99.1%, mutants 29 of 30 and 19 of 20, with
  survivors 12 and 104 as in S27.
- ``--only lock,design,bench``, on the committed step: bench 17 of 17, the twelve Verilator runs taking 31.0 s.

The bench model needed no change for allowances above 512. Reading it showed a weakness that no run tests: for a
queue held above its allowance, whose absolute message was 0, the interface's engine keeps its own count of the
buffer, while the bench's engine counts the allowance sent less its credit, which leaves out the cells held above
the allowance. Whether a run came near the buffer's 512 cells in that state was not measured.

S29
---

The first start of S29, ``make signoff`` on a fresh clone of commit fd52cd0, rebuilt release 1.5 from commit
39fe8b1 as the frozen start. That DEF equals this layout byte for byte, and sign-off stopped the frozen check
with ``error run: frozen.start is the final layout itself``. The run was stopped there. Commit 65b730e keeps
release 1.4 (97efae1) as the start, and lets ``make signoff`` pass ``--release`` to sign-off.

S29 proper is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 65b730e beside the project's
lock, with an empty build folder, which runs sign-off with its release bars. It rebuilt release 1.4 from commit
97efae1, ran the whole flow from synthesis, the views, the sign-off run and the project's own checks with their
bad inputs. It took 116 minutes, the first 25 of them beside CI: the release and the flow about 39, the sign-off
run 75 and the own checks 3. Its synthesis counts 91,959 cells and 19,361 flops (sign-off's count).

Its final DEF and every view but the GDS (netlist, parasitics, abstract, Liberty at SS, TT and FF, both SDC files,
scan chain table, hold report and their summary) equal byte for byte those of the work tree's flow build of the
same RTL, which equalled release 1.5 rebuilt from commit 39fe8b1 in the same way. The GDS files are equal to
KLayout's ``strmcmp`` in both comparisons, though not byte for byte. The abstract equals the committed one.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 567 s
   PASS  slack        45 of 45 items passed, 894 s
   PASS  power        5 of 5 items passed, 3341 s
   PASS  mutants      2 of 2 items passed, 4243 s
           note: survivor 12 (all): rtl/shp_csr_port.sv:54: '!acknowledge_sync' stuck at 1 ...
           note: survivor 104 (control): rtl/shp_prefetch.sv:267: 'rotation_positive[index] & ...' stuck at 1 ...
   PASS  gatesim      24 of 24 items passed, 4365 s
   ERROR sdc          0 of 1 items passed, 4476 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
   ERROR exceptions   0 of 1 items passed, 4476 s
   ERROR clocks       0 of 1 items passed, 4476 s
   ERROR constrained  0 of 1 items passed, 4476 s
   FAIL  record       11 of 12 items passed, 0 s
           fail measured: 4 recorded figures were not measured: excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
   SIGNOFF FAIL jurmala_shp (not signed off): 26 passed; failed: clocks, sdc, constrained, exceptions, record; not applicable: antenna, levels, faults

The four checks that failed read one report, the timing audit of mode func at SS. That audit is one OpenROAD run
on one thread; it started 14 minutes into the run, beside the other checks on eight jobs, and was still writing
its table when the 60-minute time-out stopped it. The record check then missed the four figures that the audit
gives. Every other check passed. Every figure that was measured equals S28's (setup +66.2 ps at SS, hold +9.1 ps
at FF, IR drop 2.39%, power 57.14 mW, mutants 29 of 30 and 19 of 20 with survivors 12 and 104, lines 99.8% and
branches 99.1%), except the twelve Verilator runs, which took 39.4 s. The project's own checks passed and caught
each of their bad inputs.

Commit 1f09d4f raises sign-off's patience from its default of 3 to 5, which gives each tool 100 minutes. Nothing
else changes, and the flow reads no part of it.

S30
---

S30 is ``signoff run signoff/jurmala_shp.toml --release -j 8 --out build/signoff/s30`` on S29's build, with the
clone at commit 1f09d4f.

It took 111 minutes and ended with:

.. code-block:: text

   PASS  sdc          22 of 22 items passed, 6028 s
   PASS  exceptions   3 of 3 items passed, 6025 s
   PASS  constrained  19 of 19 items passed, 6027 s
   PASS  clocks       16 of 16 items passed, 6027 s
   PASS  mutants      2 of 2 items passed, 6623 s
           note: survivor 12 (all): rtl/shp_csr_port.sv:54: '!acknowledge_sync' stuck at 1 ...
           note: survivor 104 (control): rtl/shp_prefetch.sv:267: 'rotation_positive[index] & ...' stuck at 1 ...
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jurmala_shp: 31 passed; not applicable: antenna, levels, faults

The timing audit of mode func at SS started 29 minutes into the run and took about 71 minutes, past the 60 minutes
that stopped it in S29. Every figure equals S29's, with the same two surviving mutants. The twelve bench runs
took 39.4 s in Verilator. The pending list was empty.

CI
--

``.ci/run`` passed on a fresh clone of commit fd52cd0 with an empty home folder in 21.8 minutes, beside S29's first
start, and on one of commit 65b730e in 24.9 minutes, beside S29's release rebuild and flow. Each ran sign-off's
lock, design, bench and coverage checks, the flow through placement with its hard checks and their bad inputs,
equivalence of the placed netlist with the RTL (``No difference was found``), sign-off's early checks, the
floorplan and scan check (placed at 54.5%) and the bad inputs of the project's checks.

Other runs on this checkout
---------------------------

In the work tree, on the same tests: ``make model`` passed its four models and ``make model-no-room`` and ``make
model-no-deferral`` found their faults; ``make bench-bad`` caught its 11 injections and ``make bench-stores-bad``
46 of 46 faults; ``make bench-random-reset`` and ``make bench-return-fill`` passed; ``make bench-open`` failed
its three runs with the same figures as before (34, 29 and 38 cycles); ``make bench-promotions`` counted 22
request takes not admitted in their update outside the limits, as before.
