# jurmala-shp

jurmala-shp is the egress shaper between the packet engine and one ODU4 line-side mapper of a packet-optical
transport chip. It stores packets from the engine in a 16 KB buffer of 512 cells, keeps them in 256 queues
(48 served containers of four classes, class 0 strict and classes 1 to 3 by deficit round robin), returns the
cells to the engine as credits, and answers each mapper request with one 128-bit word six core_clk cycles later,
one word every cycle (104.8 Gb/s at 818.7 MHz). It is one flat level, `jurmala_shp`, on ASAP7, with ten SRAM
macros, four clock domains in two modes (`func` and `shift`) and sixteen scan chains.

![layout of run 23](doc/layout.png)

The design is **not signed off**. The last whole sign-off run, S9 on commit 6a47e61, ended with
`SIGNOFF FAIL jurmala_shp (not signed off): 24 passed; failed: record; open: bench, coverage, mutants, gatesim`. The only failure is the record check, which had no
record for this layout (see below). Every timing, layout and electrical check passed. The items left open stand
in signoff/pending, each with its figure and cause. The release run (R1, `signoff run --release` on the same
build) was started beside S9 and had not ended when these records were written; it had already failed mutants
and gate simulation, as open items fail there. No commit is named release 1.0.

The RTL was frozen at 6740949 and changed since for failing testbench runs of the specification's open points
(refused turns, turn ends, take waits, return commands). Its current state is that of commit 2120b52.

## Targets and results

Figures come from run 23, `make signoff` on a clean checkout of commit 6a47e61 (flow, views, the whole sign-off
run S9 and the project's own checks), except where the last column names another run. runs/ has the records.
The picture is drawn from run 23's DEF by `make picture`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup, SS, OCV, 3% uncertainty | slack >= 0 at 1.2214 ns | +44.4 ps (sign-off), +29.1 ps (flow) | S9 |
| Setup in func at TT and FF, and in shift | slack >= 0 | func TT +360.3 ps, FF +432.8 ps; shift SS +6,194.9 ps, TT +6,489.0 ps, FF +6,642.0 ps | S9 |
| Hold, SS, TT and FF, both modes | slack >= 0 | func SS +17.5 ps, TT +12.9 ps, FF +7.9 ps; shift SS +17.5 ps, TT +12.9 ps, FF +7.9 ps | S9 |
| Hold buffers | under 9% of cell area | 1.34% (cross-domain 0.08, SRAM pins 0.36, scan 0.78, other 0.11) | 23 |
| Insertion delay with SRAM clock pins | at most 350 ps on core_clk and pkt_clk | 280 ps and 108 ps, worst of SS, TT, FF | 23 |
| Skew within a domain | at most 80 ps | 37 ps core_clk, 6 ps pkt_clk, 2 ps reg_clk | 23 |
| Latency, request to egress word | 6 core_clk cycles | 6 in every bench run | S9 |
| Egress throughput, backlogged workload | 1,000 words per 1,000 cycles | 1,000 (104.8 Gb/s) | S9 |
| Utilization | 53% | 54.0% after routing, 52.9% placed | 23 |
| Outline | about 1.4:1, long side east-west, die at most 44,921 um2 | core 246.2 x 175.0 um (1.41), die 250.6 x 179.3 um (44,920 um2) | 23 |
| SLVT share | at most 32% of cells | 6.0% of 100,048 cells | 23 |
| Signal layers | M1 to M7 | M2 to M7 used | 23 |
| Static IR drop at SS | at most 2.5% a rail | 2.36% VDD, 1.83% VSS | S9 |
| Cells | about 47,000 in the requirements' estimate, 94,000 as the locked ceiling | 86,927 after synthesis at 48 containers; the specification, section Size, derives why the estimate was low | 23 |
| Scan chains | sixteen, one domain each, chains of a domain balanced | core_clk 14 of 1,250 or 1,251 flops (the shortest that sixteen one-domain chains allow), pkt_clk 1,097, reg_clk 91 | 23 |
| Testbench | every run passes | 15 of 17 items; return_fifo and quanta fail (short packets, listed) | S9 |
| Mutants | 26 of 30, 14 of 20 in control logic | not run while two bench runs fail; 24 of 30 and 17 of 20 on 6740949 | S8 |
| Coverage | 90% of lines and branches | not measured while two bench runs fail; 98.1% and 97.5% on 6740949 | S8 |
| DRC, LVS, router | no marker beyond the stock classes | 0 DRC markers beyond the stock classes, LVS clean, 0 router violations | S9 |
| Power, sustained workload | no limit | 56.2 mW, 42.4 mW of it SRAMs at the locked figures (estimate) | S9 |

## Closed and open

Closed: the specification and the interface specification, three protocol models that finish without error,
the RTL of every unit, constraints for both modes, a layout flow that reaches GDS and the hand-off views in about
20 minutes from a clean build with setup and hold met at every corner, the hand-off views (GDS, abstract LEF,
Liberty at SS, TT and FF, netlist, SPEF, SDC for func and for shift, the scan chain table and the per-corner hold
report), and the integration notes. Of the specification's four functional open points, refused turns (with the
quantum range that the interface specification now states), turn ends and take waits are fixed and their runs
pass.

Open, each in signoff/pending with its figure and cause:

- The `return_fifo` and `quanta` runs stop at idle words while packets shorter than 64 bytes are stored. The
  queue manager admits at most one take in two cycles, so boundaries of short packets can give idle words
  (specification, section Open points, Short packets). Their gate-level runs stop at the same point.
- The return FIFO can still overflow when one class is lowered on all 48 containers at once (section Open points,
  Return FIFO); a bound by construction needs about 1,300 flops that the held outline has no room for.
- Coverage and the mutant check need every bench run to pass, so they are not measured on the current RTL.
- The record check had no record to compare: the record of run 17 was retired because it described another
  layout, and sign-off writes a record only in a run of its own, which has not been made for this layout.

## Building

The project needs the installed `signoff` command, which is its sign-off, and the tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts. `make model` needs Debian's rumur.

| Command | What it does |
|---|---|
| `make ci` | the CI test (about 18 minutes): sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with its hard checks, their bad inputs, equivalence of the placed netlist with the RTL, and sign-off's early checks |
| `make gds views` | the layout to GDS and the hand-off views under build/flow/views, with their summary and the per-corner hold report |
| `make signoff` | every stage from a clean build, then `signoff run signoff/jurmala_shp.toml`, the project's own checks and their bad inputs on the routed layout |
| `make model` | the protocol models (outside CI) |
| `make checks` | the project's own checks on the routed layout |
| `make picture` | the picture above, from the final DEF |
| `make bench` | the bench in the simulator |

Documents: [specification](doc/plan.rst), [interface](doc/interface.rst), [integration](doc/integration.rst),
[design review](doc/design_review.rst), [runs](runs/README.rst).
