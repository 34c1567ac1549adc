# bpa: SRS beam power assembler

`bpa` is the SRS beam power assembler of a massive-MIMO radio unit: it takes
beam-domain SRS estimates from the channel estimator, accumulates per-beam power
for every hop in eight 256x128 SRAM banks, keeps the newest committed hop of each
user and subband, and sends the weight calculator one report per ready user (64
assembled beam powers and the eight strongest beam indices). It is one flat macro
in ASAP7 at 1.0625 GHz. The radio unit carries two instances, one per carrier.

![routed cells, run route-2](runs/route-2.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports, formats,
timing constants, registers, resets) and [doc/plan.rst](doc/plan.rst) (units,
pipeline, floorplan, clocking, power, scan, Vt plan). The review findings and the
tests that cover them are in [doc/design_review.rst](doc/design_review.rst).

## Status

The RTL is frozen at commit 4163978. After the freeze, an RTL change needs a
reason from a report, a review finding or a failing test. doc/plan.rst derives
the outline from that synthesis.

The frozen RTL has been taken through every stage to GDS in one pass: placement
`place-6`, clock trees `cts-3`, global and detailed routing `route-2` (no
overflow, no routing violation), fill, the final database and GDS, the hand-off
views, and one whole sign-off run on the routed design (`signoff-1`, then
`signoff-2` with every failure listed). The block is **not signed off**: the
verdict is SIGNOFF OPEN, and the open items are the rows of `signoff/pending`:
setup (-55.5 ps) and hold (-16 ps) after extraction, slew on 68 pins at SS and
on one clock pin at TT, unbuffered scan outputs, and two DRC rule classes from
the power grid's via stacks. Every run is recorded in `runs/`.

Figures come from the flow of commit 36743d1 on the RTL of 4163978 (the later
commits change only checks, tests, records and the sign-off configuration, not
the layout; b760b34 changed the flow for a trial and 13da481 reverted it), judged by sign-off 1.6d, unless a row names another run.

| target | specification | measured | status | source |
|---|---|---|---|---|
| core clock at SS 0.63 V 100 C | 941.18 ps, setup met | -55.5 ps, 50 of 29,117 endpoints (TT +211 ps, FF +321 ps) | open | signoff-1 |
| hold at SS and FF | met | -16.0 ps at SS, -15.9 ps at FF (36 endpoints) | open | signoff-1 |
| reset budget | met | rst_n into its synchronizer +483.6 ps at SS | met | signoff-1 |
| port registers near the mean clock | sign-off port skew | 38.9 ps at most, limit 47.1 ps (func, SS) | met | signoff-1 |
| port registers, own bar of 30 ps | every port register | scan_out[14] +38.9 ps, scan_out[12] +34.6 ps | open | make clock-check-final, route-2 |
| clock skew and slew | sign-off clocks check | clk skew 131.9 ps at SS; slew 60.3 ps against 60 ps on one pin at TT | open (slew) | signoff-1 |
| slew, capacitance | Liberty and SDC limits | 68 pins over 0.32 ns at SS, worst 0.356 ns; capacitance met | open | signoff-1 |
| port buffers | every digital port | 16 scan_out ports unbuffered | open | signoff-1 |
| ingest rate | 1 beat per cycle | 1.0 | met | bench `workload`, signoff-1 goals |
| report interval | 256/LANES + 8 = 72 cycles | 72 | met | bench `workload`, signoff-1 goals |
| latency, commit to first report beat | fixed, at most 20 | 19 in every run | met | bench, signoff-1 goals |
| lanes | 4 or 8 | 4 | met | bpa_pkg |
| outline | 2:1 at 54% starting utilization | core 300.240 x 147.960 um, die 304.560 x 152.280 um (46,378 um2); 59.5% routed | met | doc/plan.rst, signoff-1 |
| placed instances | about 50,000 (estimate) | 114,332 routed, without fill (102,888 at placement, 8,093 hold buffers) | over the estimate | route-2 |
| SLVT share | at most 35% of cells | 1.3% routed | met | make vt-mix-final, route-2 |
| RVT share after recovery | at least 30% of cells | 87.9% RVT routed; the recovery ECO is not written | open (ECO) | route-2 |
| static IR drop | at most 3% per rail | VDD 0.62%, VSS 0.71% | met | signoff-1 |
| power | recorded | 76.8 mW at TT on the workload, 52.1 mW of it in the SRAMs' Liberty | recorded | signoff-1 |
| DRC | no class beyond a stock block's | 2 classes: M6.W.2 (237), V7.M7.EN.1 (12), in 100 of 496 windows | open | signoff-1 |
| LVS, routing, antennas | clean | LVS and routing clean; the kit has no antenna rules | met | signoff-1 |
| signal layers | M1 to M7, M8 and M9 for power | M2 to M7 | met | signoff-1 |
| equivalence, gate-level bench | pass | both pass on the final netlist | met | signoff-1 |
| coverage | 90% of lines and branches | lines 100% (1,312), branches 100% (382), one guard excluded with its bound | met | signoff-2 |
| mutants | 26 of 30 drawn, 14 of 20 control | 29 of 30, 20 of 20 | met | signoff-2 |

The block is one flat level, so there is no flat timing across a hierarchy to
check.

Known weaknesses, beside the pending list:

- Setup and hold were met at global route (-0.05 ps and +10.0 ps) and missed
  after extraction. The flow's margins at global route are too thin for the
  routed wire; the routed-database ECO is the next step.
- sign-off's DRC ran its deck on 100 of the die's 496 windows, so the two
  marker counts are a sample; the grid's via stacks repeat over the die.
- A trial of fixes for these failures (`route-trial-3`, flow of b760b34,
  reverted in 13da481) cleared both grid DRC classes and the unbuffered scan
  outputs, but its chain ends fell on registers behind late tracker clock
  gates (port skew 132 ps against 47 ps) and its slew failed at all three
  corners, so `route-2` stays the reference (runs/route-trial-3.rst).
- The scan reorder keeps each chain's last flop but not its first; chain 14
  now starts on a late lane 3 register. It also lengthened the global route's
  wire by 7% over `route-1`.
- One drawn mutant survives (rtl/bpa_lane.sv:62, Booth digit 111 of lane 3
  marked negative). It adds 2^64 across two carry-save rows, which vanishes in
  their 64-bit width, so it changes no output. A version with the mutation in
  all four lanes passed all nine bench runs, and 200,000 random operand pairs
  in a model of the rows showed no difference. Sign-off's proof did not settle
  it within its minute.
- The lane's power saturation cannot be reached from legal inputs and is
  excluded from coverage with that bound (signoff/bpa.toml).
- The nine bench runs take 42 s together, over the 40 s that sign-off notes
  as the point where gatesim and mutants slow down. The coefficient run
  alone takes 41 s.
- The four-state check runs on the RTL as yosys writes it out, because Icarus
  cannot read the RTL's packed structure patterns. The ring's configuration
  and counter handshakes have no reset, so the check sets their ten flops to 0
  at time 0. A `?:` with an unknown select is stricter there than an `if` in
  the RTL.
- The utilization bound of 50% to 70% for a placed or routed database is set
  from the runs so far, not derived.
- The third port-register pass of flow/cts_post.tcl made the worst port
  register worse than the second did (42.4 ps against 32.3 ps in `cts-3`).
- The flow's make targets rebuild a stage when an input file is newer, not
  when its content changed; a fresh checkout rebuilds every stage.
- `make signoff` as one command has not been run to its end. Its steps were
  run one by one on this pass (the same make targets, and the sign-off
  command with `--record`), as `runs/route-2.rst` and `runs/signoff-2.txt`
  record.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
its verdict SIGNOFF PASS counts as signed off. It also uses OpenROAD-flow-scripts
with the ASAP7 platform, Yosys with read_slang, OpenROAD, OpenSTA, Verilator and,
outside CI, Icarus Verilog for the four-state check and rumur for the protocol
models.

## Use

    make bench        # the bench on the RTL, nine runs
    make coef-test    # the coefficient unit against every count and weight
    make model        # the protocol models (rumur, about 5 minutes)
    make place        # synthesis, floorplan, power grid, scan swap, placement
    make scan-sim     # scan shift simulation of the placed netlist; for the routed one:
                      #   SCAN_SIM_ODB=build/bpa/results/5_route.odb SCAN_SIM_CHAINS=build/bpa/results/scan_chains_cts.txt
    make xprop        # four-state simulation of the top's outputs (Icarus)
    make cts grt route final   # clock trees, global and detailed routing, fill, GDS
    make views        # GDS, LEF, SS and FF Liberty (one corner a session), netlist, SPEF, SDC
    make route-picture  # picture of the routed cells
    make clock-check  # clock tree skew, insertion and port registers (clock-check-final on the views' SPEF)
    make signoff      # rebuild from an empty build/bpa, sign-off run, every own check
    make ci           # what CI runs

Make `build/` a link to a folder outside the checkout before a long run.

## Test command

CI runs `.ci/run`, which installs what it uses and calls `make ci`:

- `signoff run signoff/bpa.toml --only lock,design,bench,mutants,coverage`;
- the exhaustive coefficient test;
- the flow through global placement, which fails on an unconstrained endpoint,
  a constraint that matches nothing, an illegal macro or an unconnected supply;
- `signoff run signoff/bpa.toml --early` on the placed database;
- `scripts/floorplan_check.tcl` on the placed design and the flow settings
  (utilization, keep-outs, pin sides, macro orientation, routing layers, scan
  chains), and the same check on a case that must fail;
- the scan shift simulation (`make scan-sim`), which flushes a pattern through
  all 16 chains of the placed netlist;
- the four-state simulation (`make xprop`), the utilization against the
  outline and the Vt mix of the placed database, each with a case that must
  fail.

A clean checkout ran `.ci/run` in 28 minutes (commit b7b2c8b; later commits
change only README.md and runs/), most of it synthesis and placement.

## Own checks

`signoff` is the sign-off. These scripts cover what it does not measure, and
each has a make target `NAME-test` on a case that must fail:

| target | checks |
|---|---|
| scan-sim | a pattern flushed through all 16 chains of the netlist |
| xprop | no control output unknown after reset (Icarus, four-state) |
| utilization-check | die and core against doc/plan.rst, cells and SRAMs over the core |
| vt-mix | SLVT at most 35% of cells at every stage |
| clock-check | skew and insertion of each clock, port registers within 30 ps of the mean |

Latency, ingest rate and report interval are measured by the sign-off's goals
from the bench's figures, so they have no own script. `make signoff` rebuilds
the flow from an empty folder, runs the whole sign-off and every own check on
the routed database, and fails if any step fails. On this pass its steps were
run one at a time rather than as one command: every own check and its failing
case passed except `clock-check-final`, which fails on the two scan-out
registers above (runs/route-2.rst).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | bench and reference model |
| model/ | rumur models of the record protocol |
| flow/ | ORFS configuration, SDC by mode, floorplan, pins, macros, power grid, scan swap |
| scripts/ | own checks and the layout picture |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, plan, design review |
| runs/ | run table, run records, pictures and report excerpts |
| tests/ | the coefficient test, simulation models for local runs, check cases |
