# jurmala-shp

jurmala-shp is the egress shaper between the packet engine and one ODU4 line-side mapper of a packet-optical
transport chip. It stores packets from the engine in a 16 KB buffer of 512 cells, keeps them in 256 queues
(48 served containers of four classes, class 0 strict and classes 1 to 3 by deficit round robin), returns the
cells to the engine as credits, and answers each mapper request with one 128-bit word six core_clk cycles later,
one word every cycle (104.8 Gb/s at 818.7 MHz). It is one flat level, `jurmala_shp`, on ASAP7, with ten SRAM
macros, four clock domains in two modes (`func` and `shift`) and sixteen scan chains.

![layout of run 17](doc/layout.png)

The design is **not signed off**: the items of signoff/pending stay open. The RTL is frozen at commit 6740949;
later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures come from flow run 17, made from the RTL of commit 6740949, from the project's own checks on that
layout, and from the sign-off runs named in the last column; runs/ has the records. CI is the test command's run on commit 672c8a0, whose RTL is that of 6740949. The picture is drawn from
run 17's DEF by `make picture`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup, SS, 5% OCV, 3% uncertainty | slack >= 0 at 1.2214 ns | +47.9 ps (sign-off) | S6 |
| pkt_clk and reg_clk setup, SS | slack >= 0 | +226.6 ps, +671.5 ps (flow) | 17 |
| Hold, SS, TT and FF, both modes | slack >= 0 | +3.1 ps worst (sign-off, func FF) | S6 |
| Hold buffers | under 9% of cell area | 1.13% (cross-domain 0.06, SRAM pins 0.47, scan 0.48) | 17 |
| Insertion delay with SRAM clock pins | at most 350 ps on core_clk and pkt_clk | 278 ps and 119 ps, worst of SS, TT, FF | 17 |
| Skew within a domain | at most 80 ps | 33 ps core_clk, 3 ps pkt_clk, 6 ps reg_clk | 17 |
| Latency, request to egress word | 6 core_clk cycles | 6 in every bench run | CI |
| Egress throughput, backlogged workload | 1,000 words per 1,000 cycles | 1,000 (104.8 Gb/s) | CI |
| Utilization | 53% | 53.4% | 17 |
| Outline | about 1.4:1, long side east-west | core 246.2 x 175.0 um (1.41), die 250.6 x 179.3 um | 17 |
| SLVT share | at most 32% of cells | 3.7% of 96,983 cells | 17 |
| Signal layers | M1 to M7 | M2 to M7 used | 17 |
| Static IR drop at SS | at most 2.5% a rail | 2.37% VDD, 1.83% VSS | S6 |
| Cells | about 47,000 | 84,552 after synthesis (miss, see the specification) | 17 |
| Scan chains | sixteen, about 1,000 flops each, one domain each | sixteen, one domain each, longest 1,251 (miss) | 17 |
| Mutants | 26 of 30, 14 of 20 in control logic | 23 of 30, 14 of 20 (miss) | S6 |
| Coverage | 90% of lines and branches | 98.1% and 97.5% | S6 |
| DRC, LVS, router | no marker beyond the stock classes | 0, 0 opens and shorts, 0 | S6 |
| Port buffers | a buffer at every port | scan_in[2] without one on run 17; every port buffered on run 18 | S6, S7 |
| Power, sustained workload | no limit | 56.0 mW, 42.4 mW of it SRAMs at the locked figures (estimate) | S6 |

## Closed and open

Closed: the specification and the interface specification, two protocol models that finish without error, the
RTL of every unit, a self-checking testbench whose runs all pass, constraints for both modes, and a layout flow
that reaches GDS and the hand-off views in about 15 minutes with setup and hold met at every corner. The whole sign-off run on run 17
(S6) passed 25 checks, among them bench, gate simulation, coverage, equivalence, the RTL check, crossings,
slack in both modes at SS, TT and FF, clocks, DRC, LVS, routing, power and static IR drop.

Run 18 adds the scan port buffers that S6 found missing. Sign-off judged it on electrical rules and slack
alone (S7: both passed, setup +73.6 ps, hold +4.2 ps), so the other figures above are run 17's.

Open, each listed in signoff/pending with its figure: the mutant score, scan chain length (18,726 flops do not fit sixteen chains of about 1,000), the cell count against the plan,
and the locked planned size, which is twice the requirements' figure. The specification's section Open points
lists the design's known limits, among them idle words at a round-robin boundary when a quantum is below half
the longest packet of its queue.

## Building

The project needs the installed `signoff` command, which is its sign-off, and the tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts. `make model` needs Debian's rumur.

| Command | What it does |
|---|---|
| `make ci` | the CI test (about 18 minutes): sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with its hard checks, their bad inputs, equivalence of the placed netlist with the RTL, and sign-off's early checks |
| `make gds views` | the layout to GDS and the hand-off views (LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC) under build/flow |
| `make signoff` | every stage from a clean build, then `signoff run signoff/jurmala_shp.toml` and the project's own checks |
| `make model` | both protocol models (outside CI) |
| `make checks` | the project's own checks on the routed layout |
| `make picture` | the picture above, from the final DEF |
| `make bench` | the bench in the simulator |

Documents: [specification](doc/plan.rst), [interface](doc/interface.rst), [integration](doc/integration.rst),
[design review](doc/design_review.rst), [runs](runs/README.rst).
