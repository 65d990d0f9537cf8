# jurmala-shp

jurmala-shp is the egress shaper between the packet engine and one ODU4 line-side mapper of a packet-optical
transport chip. It stores packets from the engine in a 16 KB buffer of 512 cells, keeps them in 256 queues
(48 served containers of four classes, class 0 strict and classes 1 to 3 by deficit round robin), returns the
cells to the engine as credits, and answers each mapper request with one 128-bit word six core_clk cycles later,
one word every cycle (104.8 Gb/s at 818.7 MHz). It is one flat level, `jurmala_shp`, on ASAP7, with ten SRAM
macros, four clock domains in two modes (`func` and `shift`) and sixteen scan chains.

![layout of release 1.2](doc/layout.png)

Release 1.2 is commit 2f07e44 and is signed off: `make signoff` on a clean checkout of that commit (S19)
rebuilt release 1.1, applied release 1.2's ECO and ended in `SIGNOFF PASS`, and `signoff run
signoff/jurmala_shp_eco.toml --release` on the same build (R5) passed too (runs/s19.rst). Release 1.1 (b93ea17)
and release 1.0 (53b587b) stay signed off. The targets table below gives S19's figures.

Release 1.3 is this checkout's RTL and bench with both patches in eco/ (`eco/release_1_2.patch`, then
`eco/release_1_3.patch`), which make applies to a copy in build/eco/source, laid out as a functional ECO on the
routed layout of release 1.2, which `make release` rebuilds from commit 2f07e44 (ECO 6, runs/eco06.rst). It is
not signed off yet: the section Release 1.3 below says what has run and what has not.

Changes in release 1.3:

- Look-ahead deferral (design review DR-35, specification section Look-ahead deferral). A new look-ahead request
  gives way to a take offered for its macro or to a full link write buffer, unless its container is requested
  again at once, and a deferred look-ahead is read in the cycle after its container's next request. While a link
  write buffer must drain, no take for its macro is admitted (DR-46). `+test=lookahead_burst`, the case of DR-35,
  is a step of `+test=take_wait` in sign-off's bench and passes; release 1.2 fails it.
- Returns behind a return command go through the return FIFO, so credit returns keep their packets' order inside
  a resync window (DR-36). The credit FIFO's pointer that crosses into pkt_clk moves one Gray step a cycle
  (DR-37); an assertion on each crossing Gray pointer fails on release 1.2. A take in stage 1 takes the quantum
  and forgiven bit of a quantum write in stage 2 as forwarded (DR-38).
- Every store's overflow and underflow check is an assertion in the RTL unit that owns it, so sign-off's bench
  runs them; only the two take registers of the refill unit keep their check in the bench.
- The pipeline model has other containers' deferrable look-aheads and bounds a take's and an append's wait;
  `make model-no-deferral` finds release 1.2's unbounded take wait.
- The review of the rule added DR-39 to DR-46. DR-39 (a bank write queue held full by a run of starts) and DR-40
  (an arbiter's take behind urgent promotions) break the class 0 rule without any look-ahead and are open (see
  Open).

## Targets and results

Figures come from S19, `make signoff` on a clean checkout of commit 2f07e44 (release 1.1 rebuilt from its commit,
the ECO, the views, the whole sign-off run and the project's own checks); flow figures are those of the same
build. runs/ has the records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup, SS, OCV, 3% uncertainty | slack >= 0 at 1.2214 ns | +17.8 ps (sign-off), +4.9 ps (flow) | S19 |
| Setup in func at TT and FF, and in shift | slack >= 0 | func TT +316.6 ps, FF +401.8 ps; shift SS +6,112.9 ps, TT +6,437.7 ps, FF +6,605.9 ps | S19 |
| Hold, SS, TT and FF | slack >= 0, FF at least release 1.0's +7.1 ps | func +23.0, +17.0, +8.6 ps; shift +23.0, +15.6, +8.6 ps | S19 |
| Hold buffers | under 9% of cell area | 1.45% (cross-domain 0.12, SRAM pins 0.36, scan 0.83, other 0.14) | S19 |
| Insertion delay with SRAM clock pins | at most 350 ps on core_clk and pkt_clk | 278 ps and 113 ps, worst of SS, TT, FF | S19 |
| Skew within a domain | at most 80 ps | 43 ps core_clk, 6 ps pkt_clk, 2 ps reg_clk | S19 |
| Frozen outline, pins, pin order, clock tree, placement, abstract | unchanged from release 1.1 (abstract from release 1.0) | unchanged but 176 swept gates (frozen and rebuilt checks) | S19 |
| Change size | 2,200 cells added, 3,500 nets rerouted (the ECO's plan) | 2,111 cells added, 3,363 nets rerouted | S19 |
| Latency, request to egress word | 6 core_clk cycles | 6 in every bench run | S19 |
| Egress throughput, backlogged workload | 1,000 words per 1,000 cycles | 1,000 (104.8 Gb/s) | S19 |
| Utilization | 53% | 53.7% placed (release 1.0's placement, which every ECO keeps), 55.6% after routing | S19 |
| Outline | about 1.4:1, long side east-west, die at most 44,921 um2 | core 246.2 x 175.0 um (1.41), die 250.6 x 179.3 um (44,920 um2) | S19 |
| SLVT share | at most 32% of cells | 4.7% of 107,117 cells | S19 |
| Signal layers | M1 to M7 | M2 to M7 used | S19 |
| Static IR drop at SS | at most 2.5% a rail | 2.36% VDD, 1.82% VSS (estimate) | S19 |
| Cells | about 47,000 in the requirements' estimate, 94,000 as the locked ceiling | 90,923 after synthesis at 48 containers; the specification, section Size, derives why the estimate was low | S19 |
| Scan chains | sixteen, one domain each, chains of a domain balanced | core_clk 14 of 1,286 or 1,287 flops, pkt_clk 1,097, reg_clk 91 | S19 |
| Testbench | every run passes, on the RTL and both netlists | 17 of 17 items on the RTL, 24 of 24 on the synthesized and final netlists | S19 |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 | S19 |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.9% of branches | S19 |
| DRC, LVS, router | no marker beyond the stock classes | 0, LVS clean, 0 router violations | S19 |
| Power, sustained workload | no limit | 56.6 mW, 42.4 mW of it SRAMs at the locked figures (estimate) | S19 |

## Closed and open

Closed: the specification and the interface specification, protocol models that finish without error, the RTL
of every unit, a self-checking testbench whose twelve runs pass on the RTL and on both netlists, constraints for
both modes, a layout flow that reaches GDS from a clean build with setup and hold met at every corner, the
functional ECOs on release 1.0's and release 1.1's layouts, the hand-off views (GDS, abstract LEF, Liberty at SS,
TT and FF, netlist, SPEF, SDC for func and for shift, the scan chain table and the per-corner hold report), and
the integration notes. The link write buffer overflow (DR-34) is fixed in release 1.2.

Open:

- Release 1.3's sign-off. The section Release 1.3 below gives the state of its ECO and the runs made.
- `make bench-verilator` does not finish its build (one generated C++ file of 27.8 MB compiled for over 45
  minutes), so the project's own Verilator bench has no result on release 1.3.
- The class 0 rule of the interface's word selection is not kept in three cases, and no data is lost in any
  (interface specification, section Word selection; specification, section Open points):
  - A bank write queue held full while containers starting packets in turn read one bank in every cycle (design
    review DR-39). In `+test=bank_burst` (`make bench-open`) a class 0 packet stored 34 cycles before its
    boundary misses it, where B is 24. Release 1.2 fails the same way.
  - An arbiter's take held behind a stream of urgent promotions (DR-40). In `+test=promotion_stream` a class 0
    packet stored 28 cycles before its boundary misses it. A fix that made the arbiter's take urgent once passed
    over changed the bursts of starts against the interface's table and was not taken.
  - Containers whose look-aheads were deferred, requested in consecutive cycles (DR-35's remainder): each reads
    the macro in turn, and a take or an append waits for the whole sequence. `+test=lookahead_rounds` (all 48
    containers in turn for twelve rounds) fails on DR-39 first, so this case has no bench figure of its own.
- A QUANTUM write that finds the deficit spent leaves the descriptor's turn bit stale, so the class waits one
  visit longer (DR-45, minor).
- DR-27 is not fixed in the design: a burst of starts on other containers costs a container idle words, within
  the interface's limit Bursts of starts, which `+test=take_wait` checks, now also with 96-byte lead packets and
  one pair of the cell buffer full.
- Release 1.3's four new flops are left off the scan chains (integration notes, section Changes from release
  1.2).
- Mutants 12 and 103 of release 1.1's draw survived there (design review, section Surviving mutants).
- Sign-off's DRC ran its deck on 94 of the die's 468 windows, and LVS traced wires to cell pins without device
  extraction, because the kit has no LVS deck. No antenna rules exist in the kit.

## Release 1.3

The RTL and bench of release 1.3 pass sign-off's design, bench and coverage checks (`.ci/run` on a fresh clone
of commit 3fa6480 passed in 14.0 minutes with an empty HOME, and the later commits change only the records; the twelve runs of sign-off's bench include the
look-ahead burst of DR-35 and the steps of DR-36, DR-38 and the deferral's races), the protocol models (`make
model` and its two targets that must fail, on the model of commit fee1eed), `make bench` (eleven runs with the
store checks) and `make bench-stores-bad` (44 of 44 faults caught) on the final patch. `make bench-verilator`
(the project's Verilator bench with the store checks) has no result on the final patch: its build compiles one
generated C++ file of 27.8 MB, which ran for over 45 minutes without ending in two attempts, and was stopped.
Sign-off's bench, which runs the same testbench in Verilator with its own build, passed 17 of 17 items. `make bench-open` fails
as listed: `bank_burst` and `promotion_stream` with class 0 packets stored 34 and 28 cycles before the boundary
they miss, `lookahead_rounds` with class 0 packets passed over at round 7. Its ECO on release 1.2's routed database
is in trial (runs/eco06.rst), and no layout of it has passed sign-off:

- The patch search (`flow/eco_cone.py --rectify-proved`) rectifies old nets only where a SAT miter proves every
  endpoint that they reach, gives every other changed endpoint an exact copy of its new cone with SAT-proved
  stops, and now proves every endpoint whose random samples agree unchanged. That proof found 1,075 endpoints
  that the samples had missed (the credit FIFO's 304 message bits, the descriptors of all 48 containers, and 51
  bits of the refill and the queue manager), which sign-off's equivalence check had also refuted (S22 on ECO 6u,
  S20 on ECO 6i). With them the patch has 1,786 changed endpoints and 7,717 gates (ECO 6w), one rectified net
  (the return FIFO's shift control), and its first global route overflows on 11,601 gcell edges: it was not
  routed.
- On the 711 endpoints that the samples found, ECO 6u (2,523 gates) routed clean and passed sign-off's rebuilt
  (abstract unchanged), slack (+29.3 ps setup at SS, FF hold +8.8 ps in both modes), electrical and change-size
  checks (S22), and failed equiv and rtl on the 1,074 missed registers and frozen on 7 start cells that the routed
  repair had grown by a site (that repair now changes start cells only in threshold). 6u is therefore not a
  release.
- The next step is a proved rectification of the few controls that the missed endpoints share (the credit FIFO's
  entry writes, the descriptor update's container and enable), which the sample-guided search does not find
  because no single one of those nets brings an endpoint right.

Release 1.3 is therefore not signed off, and no `make signoff` has run on it. Its frozen exceptions and goals in
`signoff/jurmala_shp_eco.toml` are still those of ECO 6k and must follow the ECO that passes.

## Building

The project needs the installed `signoff` command, which is its sign-off, and the tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts. `make model` needs Debian's rumur.

| Command | What it does |
|---|---|
| `make ci` | the CI test (about 20 minutes): sign-off's lock, design, bench and coverage checks on the patched copy, the flow through placement with its hard checks, the floorplan and scan check on release 1.0's placement, which every ECO keeps, the bad inputs of the checks, equivalence of the placed netlist with the RTL, sign-off's early checks, and the ECO patch's proofs on their bad inputs |
| `make eco-source` | the patched copy of rtl/ and tb/ in build/eco/source, which synthesis, the bench and sign-off read |
| `make release` | release 1.2 rebuilt from commit 2f07e44 in build/release, the start of the ECO (it rebuilds release 1.1 and release 1.0 from their commits as its own starts) |
| `make gds views` | the layout to GDS and the hand-off views under build/flow/views, with their summary and the per-corner hold report; the layout is the ECO of the patched RTL on release 1.2's routed database, and `ECO_START=` runs the whole flow instead |
| `make signoff` | every stage from a clean build, then `signoff run signoff/jurmala_shp_eco.toml`, the project's own checks and their bad inputs on the routed layout |
| `make model` | the protocol models (outside CI) |
| `make model-no-room` | the pipeline model with release 1.1's append rule, which passes only when it finds the link write buffer overflow |
| `make model-no-deferral` | the pipeline model with release 1.2's look-ahead rule, which passes only when it finds a take waiting beyond its bound |
| `make checks` | the project's own checks on the routed layout |
| `make picture` | the picture above, from the final DEF |
| `make bench` | the bench in the simulator, with the store checks |
| `make bench-open` | runs of open findings, kept out of sign-off's bench (`+test=bank_burst`, `+test=promotion_stream`, `+test=lookahead_rounds`, which fail) |
| `make eco-proof-bad` | the ECO patch's proofs on bad inputs and good ones: a cone stop, a rectification and an unchanged endpoint that every sample passes and SAT refutes (seconds; part of `make ci`) |
| `make bench-stores-bad` | each store check on a fault forced into its store, and each Gray step check on a two-bit step, one short run a fault |

Release 1.3 is built as a functional ECO on the routed layout of release 1.2. The ECO's RTL and bench changes
are the patches in eco/, and the checkout's rtl/ and tb/ are those of release 1.1 (with the bench run of DR-34
added after it). Synthesis reads the patched copy. `flow/eco_cone.py` finds the registers, macro inputs and
outputs whose next value changed by simulating release 1.2's routed netlist against the new one and proving the
rest unchanged with a SAT miter, rectifies old nets where SAT proves every endpoint that they reach, and gives
each other changed endpoint an exact copy of its new cone, shared between endpoints, down to registers, ports and
old nets that a SAT miter proves equal (`make eco-proof-bad` shows each proof refuting a case that every sample
passes). New registers become new flops, clocked from the clock net of a neighbouring register.
`flow/eco_cone.tcl` applies the edits to the routed database with every start cell locked, places each new gate
at the mean of its nets' centres, repairs the new paths with the start's cells kept at their size and threshold,
and routes again the nets of cells in gcells that still overflow, except near the die's edge, whose wires the
abstract shows. Detailed routing of the touched nets, the routed repair, the
final stage, the GDS merge and the views follow as in the flow. Sign-off compares the result with release 1.2's
final DEF and its abstract with the committed one of release 1.0, which the later releases kept.

Documents: [specification](doc/plan.rst), [interface](doc/interface.rst), [integration](doc/integration.rst),
[design review](doc/design_review.rst), [runs](runs/README.rst).
