Sign-off S24 and the release run R6: release 1.3 on faf8abc
============================================================

S24 is ``make signoff`` on a fresh clone of commit faf8abc with an empty build folder. It rebuilt release 1.2 from
commit 2f07e44 (which rebuilds release 1.1 and 1.0 from their commits), ran the whole flow from synthesis, the
views, the whole run of ``signoff/jurmala_shp.toml`` and the project's own checks with their bad inputs. It took
104 minutes by the files' dates: the release builds 38 (beside a CI run on the same machine), synthesis, the layout
and the views 14, the sign-off run about 50, and the own checks 2. Its final DEF equals run 32's byte for byte.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 492 s
   PASS  slack        45 of 45 items passed, 544 s
   PASS  rtl          7 of 7 items passed, 1465 s
   PASS  mutants      2 of 2 items passed, 2449 s
           note: survivor 12 (all): rtl/shp_csr_port.sv:54: '!acknowledge_sync' stuck at 1 ...
           note: survivor 103 (control): rtl/shp_prefetch.sv:256: ...
           note: survivor 108 (control): rtl/shp_cell_writer.sv:313: bit 0 of a constant inverted ...
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jurmala_shp: 31 passed; not applicable: antenna, levels, faults

Every figure equals S23's but two. The mutant check caught 29 of 30 mutants (S23: 28), since the resets run's
step in test mode now catches mutant 14, and 18 of 20 in control logic. Branch coverage rose from 98.7% to 99.1%
with that step. The twelve runs of sign-off's bench took 39.4 s in Verilator, near the 40 s that sign-off asks
the runs to stay under.

The project's own checks passed (scan shift, four-state reset, clock tree, utilization, hold report, floorplan
and scan placed and routed), and each caught its bad inputs. ``make`` reported no error.

R6
--

R6 is ``signoff run signoff/jurmala_shp.toml --release -j 8`` on S24's build. It took 65 minutes and ended with
the same line and the same figures as S24:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jurmala_shp: 31 passed; not applicable: antenna, levels, faults

The pending list was empty.
