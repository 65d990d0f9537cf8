# jurmala-shp

jurmala-shp is the egress shaper between the packet engine and one ODU4 line-side mapper of a packet-optical
transport chip. It stores packets from the engine in a 16 KB buffer of 512 cells, keeps them in 256 queues
(48 served containers of four classes, class 0 strict and classes 1 to 3 by deficit round robin), returns the
cells to the engine as credits, and answers each mapper request with one 128-bit word six core_clk cycles later,
one word every cycle (104.8 Gb/s at 818.7 MHz). It is one flat level, `jurmala_shp`, on ASAP7, with ten SRAM
macros, four clock domains in two modes (`func` and `shift`) and sixteen scan chains.

![layout of run 27](doc/layout.png)

Release 1.0, commit 53b587b, is **signed off**. `make signoff` on a clean checkout of it (sign-off S13, the
layout of run 27) ended with `SIGNOFF PASS jurmala_shp: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults`, and every project check passed with its bad inputs caught. The release run R3, `signoff run
signoff/jurmala_shp.toml --release` on the same build, ended with the same line (runs/s13.rst). The table below
gives release 1.0's figures.

The head of this repository is **not signed off**. It holds the work towards release 1.1, a change of the
round-robin scheduler taken into release 1.0's routed layout as a functional ECO, with the outline, pins and
abstract of release 1.0. The RTL now judges whether a queue is empty at the boundary after the last packet of
its turn (design review DR-32), and the interface specification, section Word selection, states when the round
robin makes its choice, when a queue counts as empty at a turn end, the share bound, and a third limit of the
word selection rule for bursts of starts (DR-27). Its ECO layout (ECO 3, runs/eco02.rst) keeps release 1.0's
outline, pins and abstract, and passed sign-off's frozen, rebuilt, slack and electrical checks (setup func SS
+31.9 ps, hold at FF +8.5 ps in both modes, against +48.6 ps and +7.1 ps in release 1.0), but no whole sign-off
has passed on it, and two bench runs fail on the new RTL (listed in signoff/pending). Section Closed and open lists what is left.

## Targets and results

Figures come from S13, `make signoff` on a clean checkout of commit 53b587b (flow, views, the whole sign-off run
and the project's own checks), whose layout equals run 27. Flow figures are those of the same build. runs/ has
the records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup, SS, OCV, 3% uncertainty | slack >= 0 at 1.2214 ns | +48.6 ps (sign-off), +30.0 ps (flow) | S13 |
| Setup in func at TT and FF, and in shift | slack >= 0 | func TT +316.0 ps, FF +401.8 ps; shift SS +6,122.1 ps, TT +6,441.3 ps, FF +6,607.5 ps | S13 |
| Hold, SS, TT and FF, both modes | slack >= 0 | func +19.1, +13.3, +7.1 ps; shift the same | S13 |
| Hold buffers | under 9% of cell area | 1.41% (cross-domain 0.13, SRAM pins 0.37, scan 0.78, other 0.14) | S13 |
| Insertion delay with SRAM clock pins | at most 350 ps on core_clk and pkt_clk | 276 ps and 113 ps, worst of SS, TT, FF | S13 |
| Skew within a domain | at most 80 ps | 42 ps core_clk, 6 ps pkt_clk, 2 ps reg_clk | S13 |
| Latency, request to egress word | 6 core_clk cycles | 6 in every bench run | S13 |
| Egress throughput, backlogged workload | 1,000 words per 1,000 cycles | 1,000 (104.8 Gb/s) | S13 |
| Utilization | 53% | 53.7% placed, 54.6% after routing | S13 |
| Outline | about 1.4:1, long side east-west, die at most 44,921 um2 | core 246.2 x 175.0 um (1.41), die 250.6 x 179.3 um (44,920 um2) | S13 |
| SLVT share | at most 32% of cells | 3.9% of 102,021 cells | S13 |
| Signal layers | M1 to M7 | M2 to M7 used | S13 |
| Static IR drop at SS | at most 2.5% a rail | 2.36% VDD, 1.82% VSS (estimate) | S13 |
| Cells | about 47,000 in the requirements' estimate, 94,000 as the locked ceiling | 89,456 after synthesis at 48 containers; the specification, section Size, derives why the estimate was low | S13 |
| Scan chains | sixteen, one domain each, chains of a domain balanced | core_clk 14 of 1,286 or 1,287 flops, pkt_clk 1,097, reg_clk 91 | S13 |
| Testbench | every run passes, on the RTL and both netlists | 17 of 17 items on the RTL, 24 of 24 on the synthesized and final netlists | S13 |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 16 of 20; with the later bench 27 of 30, 17 of 20 (S14) | S13, S14 |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.8% of branches | S13 |
| DRC, LVS, router | no marker beyond the stock classes | 0, LVS clean, 0 router violations | S13 |
| Power, sustained workload | no limit | 56.4 mW, 42.4 mW of it SRAMs at the locked figures (estimate) | S13 |

## Closed and open

Closed in release 1.0: the specification and the interface specification, three protocol models that finish without error,
the RTL of every unit, a self-checking testbench whose twelve runs pass on the RTL and on both netlists,
constraints for both modes, a layout flow that reaches GDS in about 11 minutes from a clean build with setup and
hold met at every corner, the hand-off views (GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC for
func and for shift, the scan chain table and the per-corner hold report), and the integration notes. Of the
specification's functional open points, the return FIFO is bounded by construction (33 entries at 48
containers, derived in the specification, section Return FIFO, and driven by `+test=return_fifo`), refused turns
and short packets are settled by ranges and limits that the interface specification states and the bench
follows, and turn ends, take waits and the round-robin pick after a held promotion are fixed.

Open, for release 1.1:

- The order sweep of `+test=single` (seeds 1 and 5) fails on the head's RTL, because the bench model restarts
  every container with zero deficits at the sweep while the interface keeps the deficit of turns that the
  one-word packets before it left open. Both runs are listed in signoff/pending as a departure of the bench
  model, which is being brought to the interface's new round-robin rule.
- `+test=rr_order` runs 36 directed configurations of classes 1 to 3 (longest packet 128 or 192 bytes, quanta
  between half and once the longest packet, one to three packets a queue, one or two containers), with the
  order checked by a bench model that keeps every round-robin state that the interface's rule allows. On release
  1.0 it failed 5 of 36 configurations in the simulator (runs/bench_rr_order.rst). On the head's RTL it fails 1
  of 36, an idle word with a stored packet in configuration 8, which is not traced. `+test=turn_deficit`
  passes on the head's RTL. Both stay in `make bench-open`, out of sign-off's twelve runs, until the join
  prepared for them lands with the fix.
- The bench kills mutants 6 and 29 with new tests in `+test=turn_end` (29 of 30 and 17 of 20 on the bench's
  branch with release 1.0's RTL). Mutants 12 and 103 are argued to be indistinguishable by any accepted input
  (runs/bench_rr_order.rst), and 108 and 109 survive without a killing test. The mutant check has not run on the
  head's RTL.
- DR-27 is not fixed. Its bound stands in the interface specification as the limit Bursts of starts, from a
  directed simulation that is not yet a bench run.
- A whole sign-off run on ECO 3 (S15, runs/s15.rst) passed every layout, timing, logic and deck check that it
  finished (26 passed, among them equiv, rtl, crossings, frozen, rebuilt, slack, electrical, clocks, drc, lvs,
  routing, power and ir). It missed through the order sweep of `+test=single` (bench and coverage open,
  gatesim failing the same two runs, the mutant check unable to run) and on the record, whose wire length moved
  5.4% with the ECO's rerouted nets. `make signoff` from a clean checkout, the record, the release
  run and the project's own checks on the routed ECO are still to do. The integration notes give the
  changes of the views from 1.0 (section Changes from release 1.0).
- Continuous integration places the head's RTL with the whole flow at 54.0%, just outside the floorplan check's
  band of 52% to 54%, because the turn-end logic adds 1,177 cells inside the held outline. The check stands open
  on it through its row in signoff/pending. The shipped ECO keeps release 1.0's placement.
- Sign-off's DRC ran its deck on 94 of the die's 468 windows, and LVS traced wires to cell pins without device
  extraction, because the kit has no LVS deck. No antenna rules exist in the kit.

## Building

The project needs the installed `signoff` command, which is its sign-off, and the tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts. `make model` needs Debian's rumur.

| Command | What it does |
|---|---|
| `make ci` | the CI test (about 18 minutes): sign-off's lock, design, bench and coverage checks, the flow through placement with its hard checks, the placed floorplan and scan check, their bad inputs, equivalence of the placed netlist with the RTL, and sign-off's early checks |
| `make release` | release 1.0 rebuilt from commit 53b587b in build/release, the start of the ECO |
| `make gds views` | the layout to GDS and the hand-off views under build/flow/views, with their summary and the per-corner hold report; the layout is a functional ECO of the current RTL on release 1.0's routed database, and `ECO_START=` runs the whole flow instead |
| `make signoff` | every stage from a clean build, then `signoff run signoff/jurmala_shp.toml`, the project's own checks and their bad inputs on the routed layout |
| `make model` | the protocol models (outside CI) |
| `make checks` | the project's own checks on the routed layout |
| `make picture` | the picture above, from the final DEF |
| `make bench` | the bench in the simulator |
| `make bench-open` | runs kept out of sign-off's bench (`+test=link_overflow`) |

Release 1.1 is built as a functional ECO on the routed layout of release 1.0, which keeps its outline, pins,
power grid, clock tree and the routing of unchanged logic. The current RTL is synthesized, given the release's
scan flops and chains, and taken into the release's routed database in place of global routing. Detailed
routing, the routed repair, the final stage, the GDS merge and the views follow as in the flow. Sign-off compares
the result with the release's final DEF and its abstract with the committed one of release 1.0
(runs/eco01_trial.rst has the test run and runs/eco02.rst the ECO of the head's RTL).

Documents: [specification](doc/plan.rst), [interface](doc/interface.rst), [integration](doc/integration.rst),
[design review](doc/design_review.rst), [runs](runs/README.rst).
