Sign-off S4: coverage and mutants on c571983
============================================

Coverage of the ten bench runs passed the 90% bars for lines and branches. The mutant check could not start:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 162 s
           error run: with no mutant on, run test=workload of jurmala_shp_tb does not pass on the RTL as
           Yosys reads it: BENCH FAIL, after: ERROR 3033.99 ns: container 9: packet 27 of queue 64 in state 2 sent

The same bench passes on the RTL in Verilator, so some construct is read differently by the two front ends, and
the synthesized netlist is likely to differ from the simulated RTL in the same way. This is a fault of the RTL,
not of the bench, and the gate simulations of sign-off will show it too. The fix goes into the RTL, and the
mutant draw is left as it is.
