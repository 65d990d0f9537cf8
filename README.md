# jurmala-shp

jurmala-shp is the egress shaper between the packet engine and one ODU4 line-side mapper of a packet-optical
transport chip. It stores packets from the engine in a 16 KB buffer of 512 cells, keeps them in 256 queues
(48 served containers of four classes, class 0 strict and classes 1 to 3 by deficit round robin), returns the
cells to the engine as credits, and answers each mapper request with one 128-bit word six core_clk cycles later,
one word every cycle (104.8 Gb/s at 818.7 MHz). It is one flat level, `jurmala_shp`, on ASAP7, with ten SRAM
macros, four clock domains in two modes (`func` and `shift`) and sixteen scan chains.

![layout of release 1.2](doc/layout.png)

Release 1.2 is commit 2f07e44: the checkout's RTL and bench with the patch `eco/release_1_2.patch`, which make
applies to a copy in build/eco/source, laid out as a functional ECO on the routed layout of release 1.1 (ECO 5d,
runs/eco05.rst). It is signed off: `make signoff` on a clean checkout of that commit (S19) rebuilt release 1.1,
applied the ECO and ended in `SIGNOFF PASS` with the frozen and rebuilt checks judged, an empty pending list and
every project check passing with its bad inputs caught, and `signoff run signoff/jurmala_shp_eco.toml --release`
on the same build (R5) passed too (runs/s19.rst). Release 1.1, commit b93ea17, and release 1.0, commit 53b587b,
stay signed off; the chip takes release 1.2's views in their place (integration notes, section Changes from
release 1.1). The commits after 2f07e44 change documents and records, add the ECO proof's bad-input test to CI,
and date a file that the ECO stage copies so that make does not run that stage again; `make gds views` after
that last change (35279f1) gave the same final DEF.

Changes from release 1.1:

- An append is admitted only when both link write buffers have two free entries, so the queue manager's link
  write, one cycle later, always fits. Release 1.1 lost that write under legal traffic (design review DR-34), and
  `+test=link_overflow`, now a step of sign-off's run `+test=ingress`, passes. Appends can now wait through a run
  of look-ahead reads of one link macro (the specification, section Link store; 18 cycles at most in the bench).
- The specification has a table of every store of the RTL with its check or bound (section Stores), and the
  bench checks each for overflow and underflow in every run of `make bench`, with `make bench-stores-bad` to see
  each check fail. The pipeline model has other containers' look-ahead reads and finds the overflow on release
  1.1's rule (`make model-no-room`).
- The bench model matches credit returns in a resync window in the order the packets left, so `+test=model`
  passes in both simulators with every seed tried (runs/bench_model_resync.rst).
- A review of the RTL's departures from the plan added DR-35 to DR-38 (see Open).
- The layout keeps release 1.1's outline, pins, pin order, power grid, clock tree, scan chains and the place of
  every cell but 176 gates that the patch left driving nothing. Sign-off's frozen check counted 2,111 cells added,
  176 removed, 22 resized and none moved, and 3,363 nets rerouted (S19), against the plan's goals of 2,200 and
  3,500. The sixteen exact cones of the patch stop at an old net only where a SAT proof shows that net equal to
  the new one (runs/eco05.rst). The integration notes, section Changes from release 1.1, give the insertion delay
  and the boundary timing before and after.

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
| Utilization | 53% | 53.7% placed (release 1.0's placement, which both ECOs keep), 55.6% after routing | S19 |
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

- A run of look-ahead reads on one link macro holds a take, and now an append, for as long as it lasts (design
  review DR-35). With one pair of the cell buffer full and forty containers starting packets in turn, a class 0
  packet stored 30 cycles before its boundary gives an idle word, where the bound B is 24. No data is lost.
  `+test=lookahead_burst` fails and runs in `make bench-open`, outside sign-off's bench. A fix needs a new rule in
  the refill and a new derivation of the look-ahead timing.
- Three minor findings of the same review are open (DR-36 to DR-38): during a resync a return can come one cycle
  ahead of an earlier return command's message, the credit FIFO's write pointer changes two Gray bits in a cycle
  with two pushes, and a take in stage 1 overwrites the new-turn bit of a quantum write in stage 2.
- The store checks bind into the design's hierarchy, which sign-off's bench may not reach, so sign-off's runs
  leave them out; there only the link buffers' own RTL assertion runs.
- The patch is 1,633 gates (2,111 cells added with the repair's buffers), far above the tens of cells that one
  term suggests, because synthesis spread the append condition over the select terms of 616 endpoints and no net
  of release 1.1 carries it (runs/eco05.rst). The sixteen endpoints of the stage 0 queue multiplexer, which the
  sampling of the patch search let through and sign-off's equivalence check refuted on earlier trials, take an
  exact copy of their cone with proved stops. The rectified nets and moved gate inputs are still found by
  sampling; sign-off's equivalence and RTL checks, not the patch search, prove them.
- The rerouted nets added 30,075 um of wire (857,824 um against release 1.1's 827,749 um), and sign-off setup at
  SS fell from +34.3 to +17.8 ps, both within the limits.
- DR-27 is not fixed in the design: a burst of starts on other containers costs a container idle words, within
  the interface's limit Bursts of starts, which `+test=take_wait` checks.
- Mutants 12 and 103 of release 1.1's draw survived there (design review, section Surviving mutants). On the patched RTL the mutant check drew the same two survivors and passed.
- Sign-off's DRC ran its deck on 94 of the die's 468 windows, and LVS traced wires to cell pins without device
  extraction, because the kit has no LVS deck. No antenna rules exist in the kit.

## Building

The project needs the installed `signoff` command, which is its sign-off, and the tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts. `make model` needs Debian's rumur.

| Command | What it does |
|---|---|
| `make ci` | the CI test (about 20 minutes): sign-off's lock, design, bench and coverage checks on the patched copy, the flow through placement with its hard checks, the floorplan and scan check on release 1.0's placement, which both ECOs keep, the bad inputs of the checks, equivalence of the placed netlist with the RTL, sign-off's early checks, and the ECO patch's stop proof on its bad input |
| `make eco-source` | the patched copy of rtl/ and tb/ in build/eco/source, which synthesis, the bench and sign-off read |
| `make release` | release 1.1 rebuilt from commit b93ea17 in build/release, the start of the ECO (it rebuilds release 1.0 from commit 53b587b as its own start) |
| `make gds views` | the layout to GDS and the hand-off views under build/flow/views, with their summary and the per-corner hold report; the layout is the ECO of the patched RTL on release 1.1's routed database, and `ECO_START=` runs the whole flow instead |
| `make signoff` | every stage from a clean build, then `signoff run signoff/jurmala_shp_eco.toml`, the project's own checks and their bad inputs on the routed layout |
| `make model` | the protocol models (outside CI) |
| `make model-no-room` | the pipeline model with release 1.1's append rule, which passes only when it finds the link write buffer overflow |
| `make checks` | the project's own checks on the routed layout |
| `make picture` | the picture above, from the final DEF |
| `make bench` | the bench in the simulator, with the store checks |
| `make bench-open` | runs kept out of sign-off's bench (`+test=lookahead_burst`, which fails) |
| `make eco-proof-bad` | the ECO patch's stop proof on a bad pair of nets and a good one (seconds; part of `make ci`) |
| `make bench-stores-bad` | each store check of the bench on a fault forced into its store, one short run a fault |

Release 1.2 is built as a functional ECO on the routed layout of release 1.1. The ECO's RTL and bench change is
the patch in eco/, and the checkout's rtl/ and tb/ are those of release 1.1 (with the bench run of DR-34 added
after it). Synthesis reads the patched copy, `flow/eco_cone.py` finds the registers and macro inputs whose next
value changed by simulating release 1.1's routed netlist against the new one, proves each stop of its exact
cones with a SAT miter (`make eco-proof-bad` shows the proof refuting a pair that every sample passes), and
writes the patch as edits, which `flow/eco_cone.tcl` applies to the routed database in place of global routing,
with every start cell locked. Detailed routing of the touched nets, the routed repair (in ECO 5d one resized cell for a setup path at -4.2 ps
and 89 hold buffers that lift FF hold from 8.2 to 10.6 ps in the flow), the final stage,
the GDS merge and the views follow as in the flow. Sign-off compares the result with release 1.1's final DEF and
its abstract with the committed one of release 1.0, which release 1.1 kept.

Documents: [specification](doc/plan.rst), [interface](doc/interface.rst), [integration](doc/integration.rst),
[design review](doc/design_review.rst), [runs](runs/README.rst).
