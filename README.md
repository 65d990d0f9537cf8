# jurmala-shp

jurmala-shp is the egress shaper between the packet engine and one ODU4 line-side mapper of a packet-optical
transport chip. It stores packets from the engine in a 16 KB buffer of 512 cells, keeps them in 256 queues
(48 served containers of four classes, class 0 strict and classes 1 to 3 by deficit round robin), returns the
cells to the engine as credits, and answers each mapper request with one 128-bit word six core_clk cycles later,
one word every cycle (104.8 Gb/s at 818.7 MHz). It is one flat level, `jurmala_shp`, on ASAP7, with ten SRAM
macros, four clock domains in two modes (`func` and `shift`) and sixteen scan chains.

![layout of release 1.7](doc/layout.png)

Release 1.7 is this checkout, laid out by a whole flow run from synthesis on the floorplan and pins of release
1.0 (run 36), and is signed off: `make signoff SIGNOFF_FLAGS="--release -j 8"` (S31) on a clean checkout of commit
8ef1177 rebuilt release 1.6 and this layout from synthesis, ended in `SIGNOFF PASS` with the release bars, and
every own check and its bad inputs passed (runs/s31.rst). The commits after 8ef1177 change only documents and
records. The targets table gives S31's figures, and the picture shows its layout.
Release 1.6 (4970cf3), release 1.5 (39fe8b1), release 1.4 (97efae1), release 1.3 (faf8abc), release 1.2
(2f07e44), release 1.1 (b93ea17) and release 1.0 (53b587b) stay signed off.

Changes in release 1.7:

- The queue manager holds two posted queue-state writes, where it held one, and an urgent take goes ahead of a
  posted write in a cycle without another write, so that a write held back by the takes before it no longer
  takes the cycle in which a container's refill take is due (design review DR-49; specification, sections
  Admission and forwarding and Take timing and the class 0 boundary). A take whose queue's word is posted takes
  that word, its deficit included.
- `+test=take_wait` gains the steps `posted_refill` and `posted_deficit`, which failed on release 1.6, and
  `make bench-open` gains `+test=posted_backlog`, the open case DR-50, which fails on both releases.
- The layout is new, on the same outline, pins and power grid, so the chip takes every hand-off view again
  (integration notes, section Changes from release 1.6). Sign-off's frozen check starts from release 1.6.

Release 1.6 added a resync step for allowances of 512 cells and more to the testbench, release 1.5 brought the
request take and the express register (DR-49), release 1.4 the second promotion register (DR-49), and release 1.3
the look-ahead deferral (DR-35, DR-46), credit returns in order inside a resync window (DR-36, DR-37), the packet
reset sampled on core_clk (DR-47), the deficit bound (DR-48), the QUANTUM turn bit (DR-45), the refill take past
another command's queue-state write (DR-49) and store checks inside the RTL; the integration notes, sections
Changes from release 1.5, 1.4, 1.3 and 1.2, list them.

## Targets and results

Figures come from S31, `make signoff` with the release bars on a clean checkout of commit 8ef1177; flow figures
are those of the same build, whose final DEF equals run 36's byte for byte, and the project's own checks on it.
runs/ has the records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup, SS, OCV, 3% uncertainty | slack >= 0 at 1.2214 ns | +30.7 ps (sign-off), +16.4 ps (flow) | S31 |
| Setup in func at TT and FF, and in shift | slack >= 0 | func TT +204.9 ps, FF +302.8 ps; shift SS +6,030.1 ps, TT +6,387.2 ps, FF +6,581.7 ps | S31 |
| Hold, SS, TT and FF | slack >= 0, FF at least release 1.0's +7.1 ps | func +24.7, +14.2, +8.9 ps; shift +24.7, +14.2, +8.4 ps | S31 |
| Hold buffers | under 9% of cell area | 1.39% (cross-domain 0.07, SRAM pins 0.35, scan 0.84, other 0.13) | S31 |
| Insertion delay with SRAM clock pins | at most 350 ps on core_clk and pkt_clk | 290 ps and 114 ps, worst of SS, TT, FF | S31 |
| Skew within a domain | at most 80 ps | 48 ps core_clk, 4 ps pkt_clk, 3 ps reg_clk | S31 |
| Outline, pins, pin order | unchanged from release 1.6 | unchanged (frozen check); abstract equal to the committed one (rebuilt check) | S31 |
| Latency, request to egress word | 6 core_clk cycles | 6 in every bench run | S31 |
| Egress throughput, backlogged workload | 1,000 words per 1,000 cycles | 1,000 (104.8 Gb/s) | S31 |
| Utilization | 53% | 54.8% placed, 55.8% routed; the project's check allows 2 points at placement (runs/run28.rst, runs/run35.rst) | S31 |
| Outline | about 1.4:1, long side east-west, die at most 44,921 um2 | core 246.2 x 175.0 um (1.41), die 250.6 x 179.3 um (44,920 um2) | S31 |
| SLVT share | at most 32% of cells | 6.2% of 106,219 cells | S31 |
| Signal layers | M1 to M7 | M2 to M7 used | S31 |
| Static IR drop at SS | at most 2.5% a rail | 2.35% VDD, 1.82% VSS (estimate) | S31 |
| Cells | about 47,000 in the requirements' estimate, 94,000 as the locked plan | 92,598 after synthesis at 48 containers; the specification, section Size, derives why the estimate was low | S31 |
| Scan chains | sixteen, one domain each, chains of a domain balanced | core_clk 14 of 1,300 or 1,301 flops, pkt_clk 1,097, reg_clk 91; every flop but the synchronizers' first stages | S31 |
| Testbench | every run passes, on the RTL and both netlists | 17 of 17 items on the RTL, 24 of 24 on the synthesized and final netlists; `make bench` 12 of 12 and `make bench-64` 6 of 6 in the work tree | S31 |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 (see Open) | S31 |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.1% of branches | S31 |
| DRC, LVS, router | no marker beyond the stock classes | 0, LVS clean, 0 router violations | S31 |
| Power, sustained workload | no limit | 57.0 mW, 42.4 mW of it SRAMs at the locked figures (estimate) | S31 |

## Closed and open

Closed: the specification and the interface specification, protocol models that finish without error (`make
model` and its two targets that must fail, on this checkout), the RTL of every unit, a self-checking testbench
whose runs pass on the RTL and on both netlists, constraints for both modes, a layout flow that reaches GDS from a
clean build with setup and hold met at every corner, the hand-off views (GDS, abstract LEF, Liberty at SS, TT and
FF, netlist, SPEF, SDC for func and for shift, the scan chain table and the per-corner hold report), the
integration notes, and design review findings DR-35 to DR-38 and DR-45 to DR-49. The project's own checks pass on
the layout of S31 (scan shift through every chain, four-state reset, clock tree, utilization, hold report,
floorplan and scan at placement and after routing) and catch each of their bad inputs, and `make bench-stores-bad`
caught 46 of 46 faults forced into the stores. `.ci/run` on a fresh clone of commit 8ef1177 with an empty home
folder passed in 20.8 minutes, while the protocol models ran on the same machine.

Open:

- Mutant 104 (the positive bit of the selected container stuck at 1 in the round-robin select, release 1.1's
  mutant 103 at its current line) and mutant 12 survived S27 to S29 and S31 (design review, section Surviving
  mutants). No mutant of S31's draw lies in the posted-write logic.
- Sign-off's bench never lets a register command wait 16 cycles: among the points that coverage did not reach
  are the register command's precedence over takes and the saturation of its wait counter. So neither the
  precedence after 16 and 31 cycles nor the rule that a wait of 31 cycles stops urgent takes from going ahead of
  posted writes is simulated.
- `make bench-verilator` (the project's Verilator bench with the store checks) does not finish its build: the
  testbench's initial process becomes one C++ function of about 420,000 lines, which compiled for over 45
  minutes as the target builds it and, in a trial with split output at -O1, for over 115 minutes without ending.
  Sign-off's own Verilator bench builds the same process and passes. Its twelve runs took 32.7 s in S31, where
  sign-off asks to keep them under 40 s together (39.4 s in S29, 42.8 s in S28). The copies of the RTL with a
  fault (runs/s29.rst, runs/run36.rst) were therefore run in the simulator only.
- CI took 20.8 minutes on commit 8ef1177 and 25.1 minutes on commit c60d550 beside a sign-off run, over its aim
  of 20 minutes.
- The word selection rule of the interface is not kept in four cases, and no data is lost in any (interface
  specification, section Word selection; specification, section Open points):
  - A bank write queue held full while containers starting packets in turn read one bank in every cycle (design
    review DR-39). In `+test=bank_burst` (`make bench-open`) a class 0 packet stored 34 cycles before its
    boundary misses it, where B is 24.
  - An arbiter's take held behind a stream of urgent promotions (DR-40). In `+test=promotion_stream` a class 0
    packet stored 29 cycles before its boundary misses it.
  - Containers whose look-aheads were deferred, requested in consecutive cycles (DR-35's remainder).
    `+test=lookahead_rounds` fails on DR-39 first, so this case has no bench figure of its own.
  - Takes waiting in the take arbiter whose containers are requested in the two cycles before another
    container's start (DR-50). Both posted queue-state writes are then held while another write goes in the
    cycle of the starting container's refill take, and in `+test=posted_backlog` a container requested in every
    cycle gives one idle word while a packet stored 272 cycles before waits. A deeper posted-write register only
    moves the case to longer runs of such requests; a mend must admit takes in the order of their boundaries.
- DR-27 keeps its limit: the interface's limit Bursts of starts still allows a burst of starts on other
  containers to cost a container idle words, which `+test=take_wait` checks, although its step now counts none.
- A request take waits in the express register when the queue manager does not admit it in its own update.
  `make bench-promotions` saw 22 such takes outside the word selection rule's limits, each behind a look-ahead
  reservation or a write buffer drain of its link macro, with no idle word at a binding boundary, but no proof
  excludes one (specification, section Take timing and the class 0 boundary).
- `+test=reset_skew` runs in `make bench` only: its timing model delays a net inside the RTL, which sign-off's
  bench does not reach.
- The take that refills a slot still waits a cycle behind a return command or a sweep that writes the promoted
  queue's own word; both run only inside the payoff limit of the word selection rule.
- The steps `posted_refill` and `posted_deficit` reach their cases only at the present cycle timing of the RTL:
  case 1 of `posted_refill` fails on release 1.6 in a window of one cycle of the stores' timing, and
  `posted_deficit` makes a take read its queue while the write of the queue's last take is posted, which a probe
  outside the repository showed. The bench reads the ports and would pass without reaching them if the timing
  moved. The check of `posted_deficit` aims at the deficit of the posted word, not at its quantum, forgiven bit
  or taken count.
- The protocol models contain neither the `u_qhead` macro nor a posted write, so the posted-write rules rest
  on the specification's reasoning, a review of it and the bench.
- The bench's engine counts its use of the buffer as the allowance sent less its credit. For a queue that holds
  more than its allowance, whose absolute message was 0, that leaves out the cells held above the allowance,
  where the interface's engine keeps its own count. No run checks this, and whether a run came near the
  buffer's 512 cells in that state was not measured.
- The scan chain that each domain uses follows the placement: in release 1.7 chain 10 is the pkt_clk chain,
  where release 1.6 used chain 0 (integration notes, section Changes from release 1.6).
- Sign-off's DRC ran its deck on 94 of the die's 468 windows, and LVS traced wires to cell pins without device
  extraction, because the kit has no LVS deck. No antenna rules exist in the kit.

## Building

The project needs the installed `signoff` command, which is its sign-off, and the tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts. `make model` needs Debian's rumur. `make signoff` rebuilds release 1.6 from its commit, so
it needs the repository's history.

| Command | What it does |
|---|---|
| `make ci` | the CI test (about 20 minutes): sign-off's lock, design, bench and coverage checks, the flow through placement with its hard checks, the floorplan and scan check on that placement, the bad inputs of the checks, equivalence of the placed netlist with the RTL and sign-off's early checks |
| `make gds views` | the whole flow from synthesis to GDS and the hand-off views under build/flow/views, with their summary and the per-corner hold report |
| `make release` | release 1.6 rebuilt from commit 4970cf3 in build/release by its own whole flow, the start of sign-off's frozen check |
| `make signoff` | release 1.6, then every stage from a clean build, then `signoff run signoff/jurmala_shp.toml` (with `SIGNOFF_FLAGS=--release`, its release bars too), the project's own checks and their bad inputs on the routed layout |
| `make model` | the protocol models (outside CI) |
| `make model-no-room` | the pipeline model with release 1.1's append rule, which passes only when it finds the link write buffer overflow |
| `make model-no-deferral` | the pipeline model with release 1.2's look-ahead rule, which passes only when it finds a take waiting beyond its bound |
| `make checks` | the project's own checks on the routed layout |
| `make picture` | the picture above, from the final DEF |
| `make bench` | the bench in the simulator, with the store checks and `+test=reset_skew` |
| `make bench-open` | runs of open findings, kept out of sign-off's bench (`+test=bank_burst`, `+test=promotion_stream`, `+test=lookahead_rounds`, `+test=posted_backlog`, which fail) |
| `make bench-stores-bad` | each store check on a fault forced into its store, and each Gray step check on a two-bit step, one short run a fault |
| `make bench-promotions` | the bench's runs with a monitor that counts promotions finding both promotion registers held and request takes not admitted in their own update, inside and outside the word selection rule's limits |

The floorplan places every signal pin from `flow/pins.tsv`, which `flow/pin_table.py` writes from the committed
abstract, so each layout keeps release 1.0's pins. Releases 1.1 and 1.2 were functional ECOs on the routed layout
of the release before. Their scripts (`flow/eco_cone.py`, `flow/eco_cone.tcl`, the ECO branch of
`tools/flow.mk`), the patches in eco/ and `make eco-proof-bad` stay in the tree, outside the build and CI, and run
at commit e093791.

Documents: [specification](doc/plan.rst), [interface](doc/interface.rst), [integration](doc/integration.rst),
[design review](doc/design_review.rst), [runs](runs/README.rst).
