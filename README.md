# jurmala-shp

jurmala-shp is the egress shaper between the packet engine and one ODU4 line-side mapper of a packet-optical
transport chip. It stores packets from the engine in a 16 KB buffer of 512 cells, keeps them in 256 queues
(48 served containers of four classes, class 0 strict and classes 1 to 3 by deficit round robin), returns the
cells to the engine as credits, and answers each mapper request with one 128-bit word six core_clk cycles later,
one word every cycle (104.8 Gb/s at 818.7 MHz). It is one flat level, `jurmala_shp`, on ASAP7, with ten SRAM
macros, four clock domains in two modes (`func` and `shift`) and sixteen scan chains.

![layout of release 1.1](doc/layout.png)

Release 1.1, commit b93ea17, is **signed off**. It fixes the round-robin order of the scheduler as a functional
ECO on release 1.0's routed layout, with release 1.0's outline, pins, pin order, power grid and abstract.
`make signoff` on a clean checkout of it (S16) ended with `SIGNOFF PASS jurmala_shp: 31 passed; not applicable:
antenna, levels, faults`, with sign-off's frozen and rebuilt checks judged against release 1.0, and every project
check passed with its bad inputs caught. The release run R4, `signoff run signoff/jurmala_shp.toml --release`
on the same build, ended with the same line (runs/s16.rst). Release 1.0, commit 53b587b, stays
signed off (S13 and R3, runs/s13.rst), and `make release` rebuilds it as the start of the ECO.
The commits after b93ea17 add records, documents and the failing run `+test=link_overflow` outside sign-off's
bench, with its row in signoff/pending, so the head has not had a `make signoff` of its own.

Changes from release 1.0:

- The descriptor judges whether a class's queue is empty at the boundary after the last packet of its turn, and
  keeps the class's debt when its next packet arrives before that boundary (design review DR-32). A head that
  reaches the descriptor in the boundary's own cycle counts as arriving before it (DR-33).
- The interface specification, section Word selection, states when the round robin chooses, when a packet counts
  for the choice, when a queue counts as empty at a turn end, what happens to its deficit, the share bound that
  follows, and the limit Bursts of starts (DR-27, not fixed in the design).
- The bench checks the round-robin order against a model that keeps every state the interface allows, in 36
  directed configurations of quanta between half and once the longest packet (`+test=turn_end`), and holds idle
  words to the limit Bursts of starts (`+test=take_wait`).
- The layout (ECO 4, runs/eco02.rst) added 3,531 cells, removed 370, resized 140 and moved 535, and rerouted
  8,143 nets. The chip must time the top again with the new Liberty views, netlist and SDC files, and keeps its
  floorplan, pins and routing. The integration notes, section Changes from release 1.0, give the insertion
  delay and the boundary timing before and after.

## Targets and results

Figures come from S16, `make signoff` on a clean checkout of commit b93ea17 (release build, ECO, views, the whole
sign-off run and the project's own checks). Flow figures are those of the same build, whose layout equals ECO 4.
runs/ has the records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup, SS, OCV, 3% uncertainty | slack >= 0 at 1.2214 ns | +34.3 ps (sign-off), +8.2 ps (flow) | S16 |
| Setup in func at TT and FF, and in shift | slack >= 0 | func TT +316.9 ps, FF +400.9 ps; shift SS +6,113.9 ps, TT +6,440.5 ps, FF +6,606.8 ps | S16 |
| Hold, SS, TT and FF | slack >= 0, FF at least release 1.0's +7.1 ps | func +23.0, +14.4, +8.1 ps; shift +21.2, +14.4, +8.1 ps | S16 |
| Hold buffers | under 9% of cell area | 1.44% (cross-domain 0.12, SRAM pins 0.36, scan 0.81, other 0.14) | S16 |
| Insertion delay with SRAM clock pins | at most 350 ps on core_clk and pkt_clk | 278 ps and 113 ps, worst of SS, TT, FF | S16 |
| Skew within a domain | at most 80 ps | 44 ps core_clk, 6 ps pkt_clk, 2 ps reg_clk | S16 |
| Frozen outline, pins, pin order, abstract | unchanged from release 1.0 | unchanged (frozen and rebuilt checks) | S16 |
| Latency, request to egress word | 6 core_clk cycles | 6 in every bench run | S16 |
| Egress throughput, backlogged workload | 1,000 words per 1,000 cycles | 1,000 (104.8 Gb/s) | S16 |
| Utilization | 53% | 53.7% placed (release 1.0's placement, which the ECO keeps), 55.3% after routing | S16 |
| Outline | about 1.4:1, long side east-west, die at most 44,921 um2 | core 246.2 x 175.0 um (1.41), die 250.6 x 179.3 um (44,920 um2) | S16 |
| SLVT share | at most 32% of cells | 3.9% of 105,182 cells | S16 |
| Signal layers | M1 to M7 | M2 to M7 used | S16 |
| Static IR drop at SS | at most 2.5% a rail | 2.36% VDD, 1.82% VSS (estimate) | S16 |
| Cells | about 47,000 in the requirements' estimate, 94,000 as the locked ceiling | 90,485 after synthesis at 48 containers; the specification, section Size, derives why the estimate was low | S16 |
| Scan chains | sixteen, one domain each, chains of a domain balanced | core_clk 14 of 1,286 or 1,287 flops, pkt_clk 1,097, reg_clk 91 | S16 |
| Testbench | every run passes, on the RTL and both netlists | 17 of 17 items on the RTL, 24 of 24 on the synthesized and final netlists | S16 |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 | S16 |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.9% of branches | S16 |
| DRC, LVS, router | no marker beyond the stock classes | 0, LVS clean, 0 router violations | S16 |
| Power, sustained workload | no limit | 56.4 mW, 42.4 mW of it SRAMs at the locked figures (estimate) | S16 |

## Closed and open

Closed: the specification and the interface specification, three protocol models that finish without error, the
RTL of every unit, a self-checking testbench whose twelve runs pass on the RTL and on both netlists, constraints
for both modes, a layout flow that reaches GDS from a clean build with setup and hold met at every corner, the
functional ECO on release 1.0's layout, the hand-off views (GDS, abstract LEF, Liberty at SS, TT and FF,
netlist, SPEF, SDC for func and for shift, the scan chain table and the per-corner hold report), and the
integration notes. The round-robin order holds in every directed configuration, and every cause of its failures
on release 1.0 (DR-32, DR-33) is fixed.

Open:

- A link write buffer can overflow under legal traffic (design review DR-34). With pair 0 of the cell buffer
  full, ten containers starting 400-byte packets in consecutive cycles read ahead on one link macro in every
  cycle, so its write buffer cannot drain, and a queue-manager link write, which has no room check, is lost.
  `+test=link_overflow` fails on release 1.1 and on release 1.0 in the same way, with 49 cells never sent. It
  was found after release 1.1 was signed off, runs in `make bench-open` outside sign-off's bench, and is listed
  in signoff/pending. The design review gives a proposed fix, which needs the request loop's margin derived
  again before it is taken.
- DR-27 is not fixed in the design: a burst of starts on other containers costs a container idle words, within
  the interface's limit Bursts of starts, which `+test=take_wait` checks.
- Mutants 12 and 103 survive. The design review, section Surviving mutants, argues that no accepted input tells
  them from the design.
- Sign-off's DRC ran its deck on 94 of the die's 468 windows, and LVS traced wires to cell pins without device
  extraction, because the kit has no LVS deck. No antenna rules exist in the kit.
- The ECO's RTL change is made in rtl/ itself, and the frozen design is rebuilt from its commit by `make
  release`, rather than kept as a patch in eco/ applied to a copy.

## Building

The project needs the installed `signoff` command, which is its sign-off, and the tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts. `make model` needs Debian's rumur.

| Command | What it does |
|---|---|
| `make ci` | the CI test (about 17 minutes): sign-off's lock, design, bench and coverage checks, the flow through placement with its hard checks, the floorplan and scan check on release 1.0's placement, which the ECO keeps, the bad inputs of the checks, equivalence of the placed netlist with the RTL, and sign-off's early checks |
| `make release` | release 1.0 rebuilt from commit 53b587b in build/release, the start of the ECO |
| `make gds views` | the layout to GDS and the hand-off views under build/flow/views, with their summary and the per-corner hold report; the layout is a functional ECO of the current RTL on release 1.0's routed database, and `ECO_START=` runs the whole flow instead |
| `make signoff` | every stage from a clean build, then `signoff run signoff/jurmala_shp.toml`, the project's own checks and their bad inputs on the routed layout |
| `make model` | the protocol models (outside CI) |
| `make model-no-room` | the pipeline model with release 1.1's append rule, which passes only when it finds the link write buffer overflow |
| `make checks` | the project's own checks on the routed layout |
| `make picture` | the picture above, from the final DEF |
| `make bench` | the bench in the simulator |
| `make bench-open` | runs kept out of sign-off's bench (`+test=link_overflow`, which fails) |
| `make bench-stores-bad` | each store check of the bench on a fault forced into its store, one short run a fault |

Release 1.1 is built as a functional ECO on the routed layout of release 1.0, which keeps its outline, pins,
power grid, clock tree and the routing of unchanged logic. The current RTL is synthesized, given the release's
scan flops and chains, and taken into the release's routed database in place of global routing. Detailed
routing, the routed repair, the final stage, the GDS merge and the views follow as in the flow. Sign-off compares
the result with the release's final DEF and its abstract with the committed one of release 1.0
(runs/eco01_trial.rst has the test run, and runs/eco02.rst the ECOs that led to release 1.1).

Documents: [specification](doc/plan.rst), [interface](doc/interface.rst), [integration](doc/integration.rst),
[design review](doc/design_review.rst), [runs](runs/README.rst).
