# jurmala-shp

jurmala-shp is the egress shaper between the packet engine and one ODU4 line-side mapper of a packet-optical
transport chip. It stores packets from the engine in a 16 KB buffer of 512 cells, keeps them in 256 queues
(48 served containers of four classes, class 0 strict and classes 1 to 3 by deficit round robin), returns the
cells to the engine as credits, and answers each mapper request with one 128-bit word six core_clk cycles later,
one word every cycle (104.8 Gb/s at 818.7 MHz). It is one flat level, `jurmala_shp`, on ASAP7, with ten SRAM
macros, four clock domains in two modes (`func` and `shift`) and sixteen scan chains.

![layout of run 23](doc/layout.png)

The design is **not signed off**. Release 1.0 is commit 5360841: `make signoff` on a clean checkout of it (run
26's layout, sign-off S11) ended with
`SIGNOFF FAIL jurmala_shp (not signed off): 27 passed; failed: gatesim, record`.
Every timing, layout, electrical, bench, coverage and mutant check passed. The two failures stand in
signoff/pending with their cause: the gate-level runs of `quanta` stop at an idle word where the RTL run passes,
and the record's endpoint counts moved by 2.6% after the RTL changes. The release run R2
(`signoff run --release` on the same build) gave the same verdict, `SIGNOFF FAIL jurmala_shp (not signed off):
27 passed; failed: gatesim, record` (runs/s11.rst). Commits after 5360841 change documents and records only.

The picture is still drawn from run 23; run 26 has the same outline and macro placement apart from a row height
between the two ingress macros.

## Targets and results

Figures come from S11, `make signoff` on a clean checkout of commit 5360841 (flow, views, the whole sign-off run
and the project's own checks), whose layout equals run 26. runs/ has the records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup, SS, OCV, 3% uncertainty | slack >= 0 at 1.2214 ns | +65.0 ps (sign-off), +50.1 ps (flow) | S11 |
| Setup in func at TT and FF, and in shift | slack >= 0 | func TT +323.2 ps, FF +414.5 ps; shift SS +6,024.1 ps, TT +6,377.2 ps, FF +6,558.7 ps | S11 |
| Hold, SS, TT and FF, both modes | slack >= 0 | func +18.4, +13.8, +7.4 ps; shift +18.4, +13.8, +6.0 ps | S11 |
| Hold buffers | under 9% of cell area | 1.47% (cross-domain 0.09, SRAM pins 0.35, scan 0.85, other 0.18) | S11 |
| Insertion delay with SRAM clock pins | at most 350 ps on core_clk and pkt_clk | 292 ps and 115 ps, worst of SS, TT, FF | S11 |
| Skew within a domain | at most 80 ps | 30 ps core_clk, 5 ps pkt_clk, 2 ps reg_clk | S11 |
| Latency, request to egress word | 6 core_clk cycles | 6 in every bench run | S11 |
| Egress throughput, backlogged workload | 1,000 words per 1,000 cycles | 1,000 (104.8 Gb/s) | S11 |
| Utilization | 53% | 55.0% after routing, 54.0% placed (own floorplan check fails, see below) | S11 |
| Outline | about 1.4:1, long side east-west, die at most 44,921 um2 | core 246.2 x 175.0 um (1.41), die 250.6 x 179.3 um (44,920 um2) | S11 |
| SLVT share | at most 32% of cells | 5.1% of 103,834 cells | S11 |
| Signal layers | M1 to M7 | M2 to M7 used | S11 |
| Static IR drop at SS | at most 2.5% a rail | 2.36% VDD | S11 |
| Cells | about 47,000 in the requirements' estimate, 94,000 as the locked ceiling | 89,456 after synthesis at 48 containers; the specification, section Size, derives why the estimate was low | S11 |
| Scan chains | sixteen, one domain each, chains of a domain balanced | core_clk 14 of 1,286 or 1,287 flops, pkt_clk 1,097, reg_clk 91 | S11 |
| Testbench | every run passes | 17 of 17 items; gate-level quanta fails (listed) | S11 |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 18 of 20 | S11 |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.8% of branches | S11 |
| DRC, LVS, router | no marker beyond the stock classes | 0, LVS clean, 0 router violations | S11 |
| Power, sustained workload | no limit | 56.7 mW, 42.4 mW of it SRAMs at the locked figures (estimate) | S11 |

## Closed and open

Closed: the specification and the interface specification, three protocol models that finish without error,
the RTL of every unit, a self-checking testbench whose twelve runs pass in sign-off's bench, constraints for both
modes, a layout flow that reaches GDS in about 15 minutes from a clean build with setup and hold met at every
corner, the hand-off views (GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC for func and for
shift, the scan chain table and the per-corner hold report), and the integration notes. Of the specification's
functional open points, the return FIFO is bounded by construction (33 entries at 48 containers, derived in the
specification, section Return FIFO, and driven by `+test=return_fifo`), refused turns and short packets are
settled by ranges and limits that the interface specification states, and turn ends, take waits and the
round-robin pick after a held promotion are fixed.

Open:

- Gate-level `quanta` (signoff/pending): the runs on both netlists stop at an idle word where the RTL passes.
  The cause has not been looked into.
- Record (signoff/pending): timed and excepted endpoints moved by more than 2% after the RTL changes; a whole
  run with `--record` is needed.
- The placed floorplan and scan check fails on 54.0% against the one-point band around 53%. The outline is held,
  and the RTL changes of this release took the placed utilization just over the band.
- A take admitted two cycles before a promotion's take can still cost one idle word (specification, section
  Open points).

## Building

The project needs the installed `signoff` command, which is its sign-off, and the tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts. `make model` needs Debian's rumur.

| Command | What it does |
|---|---|
| `make ci` | the CI test (about 18 minutes): sign-off's lock, design, bench and coverage checks, the flow through placement with its hard checks, their bad inputs, equivalence of the placed netlist with the RTL, and sign-off's early checks |
| `make gds views` | the layout to GDS and the hand-off views under build/flow/views, with their summary and the per-corner hold report |
| `make signoff` | every stage from a clean build, then `signoff run signoff/jurmala_shp.toml`, the project's own checks and their bad inputs on the routed layout |
| `make model` | the protocol models (outside CI) |
| `make checks` | the project's own checks on the routed layout |
| `make picture` | the picture above, from the final DEF |
| `make bench` | the bench in the simulator |

Documents: [specification](doc/plan.rst), [interface](doc/interface.rst), [integration](doc/integration.rst),
[design review](doc/design_review.rst), [runs](runs/README.rst).
