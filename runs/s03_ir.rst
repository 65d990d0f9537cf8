Sign-off S3: power and static IR drop on run 11
===============================================

The sign-off command judged power, IR drop, equivalence, parasitics and corners on a kept copy of run 11's
layout. The sustained workload gave 55.9 mW on the final netlist, with the SRAMs at the locked 2.0 mW a bank and
1.0 mW for every other macro. Equivalence of the final and the synthesized netlist passed with scan_en held at 0.

Static IR drop missed on both rails:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1491 s
           fail drop/VDD: 3.2013 % (at most 2.5), 20.2 mV at u_ingress_ram.u_ing_hi (6.34, 76.608)
           fail drop/VSS: 2.5725 % (at most 2.5), 16.2 mV at u_ingress_ram.u_ing_hi (6.34, 76.608)

The worst point is the upper ingress register file at the west edge. The flow's own estimate (vectorless,
70 mW) read 1.60% and 1.40% on run 12's layout, so it does not stand in for sign-off's figure.

The power figure rests on the SRAMs' abstract models and the locked macro powers, so it is an estimate.
Parasitic extraction took 17 minutes with four cores while other runs shared the machine.
