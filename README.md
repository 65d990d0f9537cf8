# jurmala-shp

jurmala-shp is the egress shaper between the packet engine and one ODU4 line-side mapper of a packet-optical
transport chip. It stores packets from the engine in a 16 KB buffer of 512 cells, keeps them in 256 queues
(48 served containers of four classes, class 0 strict and classes 1 to 3 by deficit round robin), returns the
cells to the engine as credits, and answers each mapper request with one 128-bit word six core_clk cycles later,
one word every cycle (104.8 Gb/s at 818.7 MHz). It is one flat level, `jurmala_shp`, on ASAP7, with ten SRAM
macros, four clock domains in two modes (`func` and `shift`) and sixteen scan chains.

![layout of release 1.3](doc/layout.png)

Release 1.3 is this checkout, laid out by a whole flow run from synthesis on the floorplan and pins of release
1.0 (run 32, runs/run28.rst), and is signed off: `make signoff` on a clean checkout of commit faf8abc (S24) ended
in `SIGNOFF PASS` with every own check passing, and `signoff run signoff/jurmala_shp.toml --release` on the same
build (R6), with its release bars, ended in `SIGNOFF PASS` too (runs/s24.rst). The commits after faf8abc change
only documents and records. The targets table gives S24's figures, and the picture shows its layout, whose final
DEF equals run 32's. Release 1.2 (2f07e44), release 1.1 (b93ea17) and release 1.0 (53b587b) stay signed off.

Changes in release 1.3:

- Look-ahead deferral (design review DR-35, specification section Look-ahead deferral). A new look-ahead request
  gives way to a take offered for its macro or to a full link write buffer, unless its container is requested
  again at once, and a deferred look-ahead is read in the cycle after its container's next request. While a link
  write buffer must drain, no take for its macro is admitted (DR-46).
- Returns behind a return command go through the return FIFO, so credit returns keep their packets' order inside
  a resync window (DR-36). The credit FIFO's pointer that crosses into pkt_clk moves one Gray step a cycle
  (DR-37). A take in stage 1 takes the quantum and forgiven bit of a quantum write in stage 2 as forwarded (DR-38).
- The core samples `pkt_rst_n` through two flops on core_clk, so every core register takes a packet reset on the
  same edge and no cell is lost (DR-47). `pkt_rst_n` must be low for at least eight core_clk cycles, which the
  40 ns of every reset cover.
- A round-robin turn starts from at most twice the quantum, so the 16-bit deficit cannot wrap (DR-48), and a
  QUANTUM write that finds the deficit spent sets the class's turn bit, so the class starts at its next visit
  (DR-45).
- The take that refills a container's slot is admitted past another command's queue-state write, which is posted
  for a cycle, so it reaches the descriptor by the next boundary (DR-49).
- Every store's overflow and underflow check is an assertion in the RTL unit that owns it, so sign-off's bench
  runs them.
- The outline, the 452 pins and their order are release 1.0's (sign-off's frozen check against release 1.2), and
  the abstract differs from release 1.2's only inside its 2 um edge band. Placement, clock tree, routing, netlist,
  parasitics, Liberty views, SDC files and the scan chain table are new; the integration notes, section Changes
  from release 1.2, give what the chip must take.

## Targets and results

Figures come from S24, `make signoff` on a clean checkout of commit faf8abc, and equal those of S23 on run 32's
layout but for the mutants and branch coverage; flow figures are those of the same build and the project's own
checks on it. runs/ has the records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup, SS, OCV, 3% uncertainty | slack >= 0 at 1.2214 ns | +53.4 ps (sign-off), +48.5 ps (flow) | S24 |
| Setup in func at TT and FF, and in shift | slack >= 0 | func TT +226.9 ps, FF +317.3 ps; shift SS +6,014.7 ps, TT +6,363.4 ps, FF +6,547.9 ps | S24 |
| Hold, SS, TT and FF | slack >= 0, FF at least release 1.0's +7.1 ps | +21.8, +15.0, +8.2 ps in func and in shift | S24 |
| Hold buffers | under 9% of cell area | 1.44% (cross-domain 0.10, SRAM pins 0.39, scan 0.65, other 0.30) | S24 |
| Insertion delay with SRAM clock pins | at most 350 ps on core_clk and pkt_clk | 275 ps and 113 ps, worst of SS, TT, FF | S24 |
| Skew within a domain | at most 80 ps | 30 ps core_clk, 5 ps pkt_clk, 2 ps reg_clk | S24 |
| Outline, pins, pin order | unchanged from release 1.2 | unchanged (frozen check); abstract equal to the committed one (rebuilt check) | S24 |
| Latency, request to egress word | 6 core_clk cycles | 6 in every bench run | S24 |
| Egress throughput, backlogged workload | 1,000 words per 1,000 cycles | 1,000 (104.8 Gb/s) | S24 |
| Utilization | 53% | 54.4% placed, 55.4% routed; the project's check allows 1.5 points at placement (runs/run28.rst) | S24 |
| Outline | about 1.4:1, long side east-west, die at most 44,921 um2 | core 246.2 x 175.0 um (1.41), die 250.6 x 179.3 um (44,920 um2) | S24 |
| SLVT share | at most 32% of cells | 5.0% of 104,642 cells | S24 |
| Signal layers | M1 to M7 | M2 to M7 used | S24 |
| Static IR drop at SS | at most 2.5% a rail | 2.36% VDD, 1.83% VSS (estimate) | S24 |
| Cells | about 47,000 in the requirements' estimate, 94,000 as the locked ceiling | 91,979 after synthesis at 48 containers; the specification, section Size, derives why the estimate was low | S24 |
| Scan chains | sixteen, one domain each, chains of a domain balanced | core_clk 14 of 1,292 or 1,293 flops, pkt_clk 1,097, reg_clk 91; every flop but the synchronizers' first stages | S24 |
| Testbench | every run passes, on the RTL and both netlists | 17 of 17 items on the RTL, 24 of 24 on the synthesized and final netlists; `make bench` 12 of 12 | S24 |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 (see Open) | S24 |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.1% of branches | S24 |
| DRC, LVS, router | no marker beyond the stock classes | 0, LVS clean, 0 router violations | S24 |
| Power, sustained workload | no limit | 56.9 mW, 42.4 mW of it SRAMs at the locked figures (estimate) | S24 |

## Closed and open

Closed: the specification and the interface specification, protocol models that finish without error (`make
model` and its two targets that must fail, on this checkout), the RTL of every unit, a self-checking testbench
whose runs pass on the RTL and on both netlists, constraints for both modes, a layout flow that reaches GDS from a
clean build with setup and hold met at every corner, the hand-off views (GDS, abstract LEF, Liberty at SS, TT and
FF, netlist, SPEF, SDC for func and for shift, the scan chain table and the per-corner hold report), the
integration notes, and design review findings DR-35 to DR-38 and DR-45 to DR-49. The project's own checks pass on
the layout of S24 (scan shift through every chain, four-state reset, clock tree, utilization, hold report, floorplan and scan
at placement and after routing) and catch each of their bad inputs, and `make bench-stores-bad` caught 44 of 44
faults forced into the stores. `.ci/run` on a fresh clone of commit 9fda919 with an empty home folder passed in
20.5 minutes, while S24's layout ran on the same machine.

Open:

- Mutant 108 (a constant bit in the write of commit queue entry 3, which no run fills) survived S24, with
  mutants 12 and 103 as in release 1.1's draw (design review, section Surviving mutants). The account of 108 is
  reasoning, not a proof.
- The twelve runs of sign-off's bench took 39.4 s in Verilator in S24, near the 40 s that sign-off asks them to
  stay under.
- `make bench-verilator` (the project's Verilator bench with the store checks) does not finish its build: the
  testbench's initial process becomes one C++ function of about 420,000 lines, which compiled for over 45
  minutes as the target builds it and, in a trial with split output at -O1, for over 115 minutes without ending.
  Sign-off's own Verilator bench builds the same process and passes.
- The class 0 rule of the interface's word selection is not kept in three cases, and no data is lost in any
  (interface specification, section Word selection; specification, section Open points):
  - A bank write queue held full while containers starting packets in turn read one bank in every cycle (design
    review DR-39). In `+test=bank_burst` (`make bench-open`) a class 0 packet stored 34 cycles before its
    boundary misses it, where B is 24.
  - An arbiter's take held behind a stream of urgent promotions (DR-40). In `+test=promotion_stream` a class 0
    packet stored 28 cycles before its boundary misses it.
  - Containers whose look-aheads were deferred, requested in consecutive cycles (DR-35's remainder).
    `+test=lookahead_rounds` fails on DR-39 first, so this case has no bench figure of its own.
- DR-27 is not fixed in the design: a burst of starts on other containers costs a container idle words, within
  the interface's limit Bursts of starts, which `+test=take_wait` checks.
- `+test=reset_skew` runs in `make bench` only: its timing model delays a net inside the RTL, which sign-off's
  bench does not reach.
- The take that refills a slot still waits a cycle behind a return command or a sweep that writes the promoted
  queue's own word; both run only inside the payoff limit of the word selection rule.
- Sign-off's DRC ran its deck on 94 of the die's 468 windows, and LVS traced wires to cell pins without device
  extraction, because the kit has no LVS deck. No antenna rules exist in the kit.

## Building

The project needs the installed `signoff` command, which is its sign-off, and the tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts. `make model` needs Debian's rumur. `make signoff` rebuilds release 1.2 from its commit, so
it needs the repository's history.

| Command | What it does |
|---|---|
| `make ci` | the CI test (about 20 minutes): sign-off's lock, design, bench and coverage checks, the flow through placement with its hard checks, the floorplan and scan check on that placement, the bad inputs of the checks, equivalence of the placed netlist with the RTL and sign-off's early checks |
| `make gds views` | the whole flow from synthesis to GDS and the hand-off views under build/flow/views, with their summary and the per-corner hold report |
| `make release` | release 1.2 rebuilt from commit 2f07e44 in build/release (it rebuilds release 1.1 and release 1.0 from their commits as its own starts), the start of sign-off's frozen check |
| `make signoff` | release 1.2, then every stage from a clean build, then `signoff run signoff/jurmala_shp.toml`, the project's own checks and their bad inputs on the routed layout |
| `make model` | the protocol models (outside CI) |
| `make model-no-room` | the pipeline model with release 1.1's append rule, which passes only when it finds the link write buffer overflow |
| `make model-no-deferral` | the pipeline model with release 1.2's look-ahead rule, which passes only when it finds a take waiting beyond its bound |
| `make checks` | the project's own checks on the routed layout |
| `make picture` | the picture above, from the final DEF |
| `make bench` | the bench in the simulator, with the store checks and `+test=reset_skew` |
| `make bench-open` | runs of open findings, kept out of sign-off's bench (`+test=bank_burst`, `+test=promotion_stream`, `+test=lookahead_rounds`, which fail) |
| `make bench-stores-bad` | each store check on a fault forced into its store, and each Gray step check on a two-bit step, one short run a fault |

The floorplan places every signal pin from `flow/pins.tsv`, which `flow/pin_table.py` writes from the committed
abstract, so each layout keeps release 1.0's pins. Releases 1.1 and 1.2 were functional ECOs on the routed layout
of the release before. Their scripts (`flow/eco_cone.py`, `flow/eco_cone.tcl`, the ECO branch of
`tools/flow.mk`), the patches in eco/ and `make eco-proof-bad` stay in the tree, outside the build and CI, and run
at commit e093791.

Documents: [specification](doc/plan.rst), [interface](doc/interface.rst), [integration](doc/integration.rst),
[design review](doc/design_review.rst), [runs](runs/README.rst).
