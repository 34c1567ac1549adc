# bpa: SRS beam power assembler

`bpa` is the SRS beam power assembler of a massive-MIMO radio unit: it takes
beam-domain SRS estimates from the channel estimator, accumulates per-beam power
for every hop in eight 256x128 SRAM banks, keeps the newest committed hop of each
user and subband, and sends the weight calculator one report per ready user (64
assembled beam powers and the eight strongest beam indices). It is one flat macro
in ASAP7 at 1.0625 GHz. The radio unit carries two instances, one per carrier.

![routed cells, run route-3](runs/route-3.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports, formats,
timing constants, registers, resets) and [doc/plan.rst](doc/plan.rst) (units,
pipeline, floorplan, clocking, power, scan, Vt plan). The review findings and the
tests that cover them are in [doc/design_review.rst](doc/design_review.rst).

## Status

The RTL is frozen at commit 4163978. After the freeze, an RTL change needs a
reason from a report, a review finding or a failing test. doc/plan.rst derives
the outline from that synthesis.

The frozen RTL has been taken through every stage to GDS more than once. The
latest pass, `route-3`, runs synthesis, placement (`place-7`), clock trees
(`cts-4`), global and detailed routing (no overflow, no routing violation),
the first round of the closure ECO on the extracted, routed database, fill,
the final database and GDS, and the hand-off views; its whole sign-off run is
`signoff-4`. The block is **not signed off**: the verdict was SIGNOFF FAIL,
with 26 checks passing (DRC, LVS, routing, clocks, port buffers, IR drop,
power and every functional check) and slack and electrical failing on three
endpoints and nine pins. Those failures now stand as rows of `signoff/pending`
with their figures; a run with that list has not been made. The second ECO round (`make eco-round2`) repairs them at
its own extraction but its detailed route does not finish (DRT-1231). The
Vt-recovery ECO (`vt-1`) takes RVT from 87.9% to 95.4% of cells with slack
unchanged; its whole sign-off run, `signoff-vt-1`, passes 27 checks (frozen,
DRC, LVS and the goals of no cell added, moved or rerouted among them) and
fails on the closed design's misses, one new slew pin, and a missing record
row (the run was made without `--record`). Every run is
recorded in `runs/`.

Figures come from `route-3` and `signoff-4` (flow of commit 9b86a1e on the RTL
of 4163978, sign-off 1.6d), unless a row names another run. Later commits
move the ECO's extraction into a session of its own and add the second
round; the first round was not run again with them.

| target | specification | measured | status | source |
|---|---|---|---|---|
| core clock at SS 0.63 V 100 C | 941.18 ps, setup met | -7.7 ps at 1 of 29,117 endpoints (TT +258.5 ps, FF +336.0 ps) | open | signoff-4 |
| hold at SS and FF | met | SS +8.9 ps; FF -32.6 ps and TT -18.3 ps on one SRAM data input (2 endpoints) | open | signoff-4 |
| reset budget | met | rst_n into its synchronizer +484.7 ps at SS | met | signoff-4 |
| port registers near the mean clock | sign-off port skew | 29.1 ps at most | met | signoff-4 |
| port registers, own bar of 30 ps | every port register | worst -29.1 ps (est_tdata inputs, SS, extracted) | met | make clock-check-final, route-3 |
| clock skew and slew | sign-off clocks check | clk skew 165.1 ps, clock slew 58.1 ps at TT | met | signoff-4 |
| slew, capacitance | Liberty and SDC limits | 9 pins over 0.32 ns at SS, worst 0.436 ns; TT, FF and capacitance met | open | signoff-4 |
| port buffers | every digital port | met | met | signoff-4 |
| ingest rate | 1 beat per cycle | 1.0 | met | bench `workload`, signoff-4 goals |
| report interval | 256/LANES + 8 = 72 cycles | 72 | met | bench `workload`, signoff-4 goals |
| latency, commit to first report beat | fixed, at most 20 | 19 in every run | met | bench, signoff-4 goals |
| lanes | 4 or 8 | 4 | met | bpa_pkg |
| outline | 2:1 at 54% starting utilization | core 300.240 x 147.960 um, die 304.560 x 152.280 um (46,378 um2); 59.6% routed | met | doc/plan.rst, signoff-4 |
| placed instances | about 50,000 (estimate) | 115,014 routed, without fill (102,904 at placement) | over the estimate | signoff-4 |
| SLVT share | at most 35% of cells | 1.3% routed | met | make final (vt_mix), route-3 |
| RVT share after recovery | at least 30% of cells, setup and hold met | 95.4% RVT (87.9% closed), slack at both corners unchanged; the closed design's misses carry over | met (share); open (timing) | make vt-report, vt-1 |
| TT leakage before and after the recovery | reported | standard cells 42.2 to 33.4 uW; with the SRAMs' Liberty 1,073.9 to 1,065.2 uW | recorded | make vt-report, vt-1 |
| static IR drop | at most 3% per rail | 1.06% (7.5 mV) | met | signoff-4 |
| power | recorded | 76.8 mW at TT on the workload, 52.1 mW of it in the SRAMs' Liberty; leakage 1.08 mW | recorded | signoff-4 |
| DRC | no class beyond a stock block's | none, in 100 of 496 windows | met | signoff-4 |
| LVS, routing, antennas | clean | LVS and routing clean; the kit has no antenna rules | met | signoff-4 |
| signal layers | M1 to M7, M8 and M9 for power | M2 to M7 | met | signoff-4 |
| equivalence, gate-level bench | pass | both pass on the final netlist | met | signoff-4 |
| coverage | 90% of lines and branches | lines 100%, branches 100%, one guard excluded with its bound | met | signoff-4 |
| mutants | 26 of 30 drawn, 14 of 20 control | 29 of 30, 20 of 20 | met | signoff-4 |

The block is one flat level, so there is no flat timing across a hierarchy to
check.

Known weaknesses, beside the pending list:

- The closure ECO's first round routed every net again in detail, because
  its repair session had extracted in memory and the wires it wrote could
  not be read back by the router. That new route moved slack by up to 42 ps
  on an SRAM input, which the round's margins did not cover.
- The second round (separate extraction, wider margins, only changed nets
  and their neighbours routed again, one free site beside each changed
  cell) stops three times with DRT-1231 on the scan pins of two unchanged
  flops (`g_table[92].count[5]/SE`, `g_bank[5].bank.add_power[77]/SI`). The
  cause is not found.
- The Vt recovery starts from a design that is not closed, so it cannot be
  signed off before the closure ECO is; its first trial wrote re-encoded
  wires and failed the frozen check (`vt-trial-1`), fixed in `vt-1`.
- `make vt-views` (hand-off views of the recovered design) has not been run.
- The recovery judges slack at SS and hold at both corners, but slew and
  capacitance only through the driver of a violating pin and the cells one
  stage before it: on route-3 it left one new slew miss, the enable of bank
  6's power clock gate at 0.337 ns against 0.32 ns (`vt-1`, `signoff-vt-1`).
- The port registers pass the own 30 ps bar on route-3 by 0.9 ps (est_tdata
  input registers at -29.1 ps).
- sign-off's DRC ran its deck on 100 of the die's 496 windows, so the clean
  result is a sample.
- The third port-register pass of flow/cts_post.tcl can leave the worst port
  register worse than the second does (cts-3; in cts-4 18.7 ps against
  15.9 ps).
- One drawn mutant survives (rtl/bpa_lane.sv:62, Booth digit 111 of lane 3
  marked negative). It adds 2^64 across two carry-save rows, which vanishes in
  their 64-bit width, so it changes no output. A version with the mutation in
  all four lanes passed all nine bench runs, and 200,000 random operand pairs
  in a model of the rows showed no difference. Sign-off's proof did not settle
  it within its minute.
- The lane's power saturation cannot be reached from legal inputs and is
  excluded from coverage with that bound (signoff/bpa.common.toml).
- The nine bench runs take about 40 s together, near the point where
  sign-off notes that gatesim and mutants slow down.
- The four-state check runs on the RTL as yosys writes it out, because Icarus
  cannot read the RTL's packed structure patterns. The ring's configuration
  and counter handshakes have no reset, so the check sets their ten flops to 0
  at time 0. A `?:` with an unknown select is stricter there than an `if` in
  the RTL.
- The utilization bound of 50% to 70% for a placed or routed database is set
  from the runs so far, not derived.
- The flow's make targets rebuild a stage when an input file is newer, not
  when its content changed; a fresh checkout rebuilds every stage.
- `make signoff` as one command has not been run to its end; its steps were
  run one by one.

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
    make cts grt route final   # clock trees, global and detailed routing, closure ECO, fill, GDS
    make eco          # closure ECO on the routed database (first round)
    make eco-round2   # its second round (does not finish yet)
    make views        # GDS, LEF, SS and FF Liberty (one corner a session), netlist, SPEF, SDC
    make route-picture  # picture of the routed cells
    make clock-check  # clock tree skew, insertion and port registers (clock-check-final on the views' SPEF)
    make vt-recovery  # Vt-recovery ECO of the closed design, in build/bpa-vt, with its GDS
    make vt-views     # hand-off views of the recovered design
    make vt-report    # Vt mix and TT leakage before and after the recovery
    make signoff      # rebuild from an empty build/bpa, both sign-off runs, every own check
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

A clean checkout ran `.ci/run` with an empty HOME in 26 minutes (commit
408950a; the commits after it change only the Vt leakage report's digits,
records, this README and the pending list), most of it synthesis and
placement.

## Own checks

`signoff` is the sign-off. These scripts cover what it does not measure, and
each has a make target `NAME-test` on a case that must fail:

| target | checks |
|---|---|
| scan-sim | a pattern flushed through all 16 chains of the netlist |
| xprop | no control output unknown after reset (Icarus, four-state) |
| utilization-check | die and core against doc/plan.rst, cells and SRAMs over the core |
| vt-mix | SLVT at most 35% of cells at every stage |
| vt-report, vt-recovery-test | RVT at least 30% of cells after the recovery, and TT leakage before and after |
| clock-check | skew and insertion of each clock, port registers within 30 ps of the mean |

Latency, ingest rate and report interval are measured by the sign-off's goals
from the bench's figures, so they have no own script. `make signoff` rebuilds
the flow from an empty folder, runs both sign-off runs (`signoff/bpa.toml` and,
for the Vt recovery, `signoff/bpa_vt.toml`) and every own check, and fails if
any step fails. On route-3, run one by one: `xprop`, `xprop-test`,
`scan-sim` (16 chains, 13,906 flops of the routed netlist), `scan-sim-test`,
`clock-check` (tree) and `clock-check-final` (extracted), `clock-check-test`,
`utilization-check` (59.6%), `utilization-check-test`, `vt-mix-final` and
`vt-mix-test`, `vt-report` and `vt-recovery-test` pass.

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
