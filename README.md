# jurmala-shp

jurmala-shp is the egress shaper between the packet engine and one ODU4 line-side mapper of a packet-optical
transport chip. It stores packets from the engine in a 16 KB buffer of 512 cells, keeps them in 256 queues
(48 served containers of four classes, class 0 strict and classes 1 to 3 by deficit round robin), returns the
cells to the engine as credits, and answers each mapper request with one 128-bit word six core_clk cycles later,
one word every cycle (104.8 Gb/s at 818.7 MHz). It is one flat level, `jurmala_shp`, on ASAP7, with ten SRAM
macros, four clock domains in two modes (`func` and `shift`) and sixteen scan chains.

![layout of run 14](doc/layout.png)

The design is **not signed off**. The table gives the state of the latest layout.

## Targets and results

Figures come from flow run 14, made from the RTL of about 07:00 UTC that commit 941979e holds, and from the
sign-off runs named in the last column; runs/ has the records. The picture is drawn from run 14's DEF.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup, SS, 5% OCV, 3% uncertainty | slack >= 0 at 1.2214 ns | +50.6 ps (flow, extracted) | 14 |
| pkt_clk and reg_clk setup, SS | slack >= 0 | +249.3 ps, +777.0 ps | 14 |
| Hold, SS, TT and FF, both modes | slack >= 0 | +3.4 ps worst (flow) | 14 |
| Hold buffers | under 9% of cell area | 0.91% | 14 |
| Latency, request to egress word | 6 core_clk cycles | 6 in every bench run | S1 |
| Egress throughput, backlogged workload | 1,000 words per 1,000 cycles | 1,000 (104.8 Gb/s) | S1 |
| Utilization | 53% | 52.7% | 14 |
| Outline | about 1.4:1, long side east-west | 245.4 x 175.0 um core (1.40) | 14 |
| SLVT share | at most 32% of cells | 4.5% | 14 |
| Static IR drop at SS | at most 2.5% a rail | 3.20% VDD, 2.57% VSS (miss) | S3 |
| Cells | about 47,000 | 82,266 after synthesis (miss, see the specification) | 14 |
| Scan chains | sixteen, about 1,000 flops each | longest 1,228 (miss) | 14 |

## Closed and open

Closed: the specification and the interface specification, two protocol models that finish without error, the
RTL of every unit, a self-checking testbench whose runs pass but one, constraints for both modes, and a layout
flow that reaches GDS and the hand-off views in about 15 minutes with setup and hold met at every corner.

Open, each listed in signoff/pending: the bench run `+test=single +seed=5` (idle words after a refused
round-robin turn), static IR drop, scan chain length, the cell count against the plan, and the sign-off checks
not yet passed on one layout (gate simulation, mutants, power and drop on the final layout).

## Building

The project needs the installed `signoff` command, which is its sign-off, and the tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts. `make model` needs Debian's rumur.

| Command | What it does |
|---|---|
| `make ci` | the CI test: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with its hard checks, their bad inputs, equivalence of the placed netlist with the RTL, and sign-off's early checks |
| `make gds views` | the layout to GDS and the hand-off views (LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC) under build/flow |
| `make signoff` | every stage from a clean build, then `signoff run signoff/jurmala_shp.toml` and the project's own checks |
| `make model` | both protocol models (outside CI) |
| `make bench` | the bench in the simulator |

Documents: [specification](doc/plan.rst), [interface](doc/interface.rst), [integration](doc/integration.rst),
[design review](doc/design_review.rst), [runs](runs/README.rst).
