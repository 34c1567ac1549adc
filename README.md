# bpa: SRS beam power assembler

`bpa` is the SRS beam power assembler of a massive-MIMO radio unit: it takes
beam-domain SRS estimates from the channel estimator, accumulates per-beam power
for every hop in eight 256x128 SRAM banks, keeps the newest committed hop of each
user and subband, and sends the weight calculator one report per ready user (64
assembled beam powers and the eight strongest beam indices). It is one flat macro
in ASAP7 at 1.0625 GHz. The radio unit carries two instances, one per carrier.

![placed layout, run place-3](runs/place-3.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports, formats,
timing constants, registers, resets) and [doc/plan.rst](doc/plan.rst) (units,
pipeline, floorplan, clocking, power, scan, Vt plan). The review findings and the
tests that cover them are in [doc/design_review.rst](doc/design_review.rst).

## Status

The RTL is frozen at commit 4163978. After the freeze, an RTL change needs a
reason from a report, a review finding or a failing test. doc/plan.rst derives
the outline from that synthesis.

The frozen RTL has been placed (run `place-5`), given its clock trees
(`cts-2`) and routed globally with no overflow (`route-1`). Functional
setup and hold are met at both corners after the tree and at global route.
Detailed routing was still converging (90 violations after iteration 6) when these figures were taken, so there is no routed database, GDS
or whole sign-off run yet. The block is **not signed off**. The open items are
in `signoff/pending`, and every run is recorded in `runs/`. Figures come from
the flow of commit 2e096cd on the RTL of 4163978 unless a row names another.

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 941.18 ps, setup met | functional +0.1 ps at global route, one reset endpoint -57.1 ps | run route-1 |
| reset budget | met | +0.1 ps worst after the tree with the reset budget of d89b7be | run cts-trial-sram-lead |
| hold at SS and FF | met | 17.8 ps at SS, 8.8 ps at FF (global route) | run route-1 |
| ports within 30 ps of the mean clock | every port register | 513 of 515; scan_out[12] +52.9 ps, scan_out[14] +50.0 ps | run cts-2 |
| clock skew, clk | sign-off's clocks check | 138.9 ps (ring_clk 12.0 ps) | run cts-2 |
| ingest rate | 1 beat per cycle | 1.0 | bench `workload` |
| report interval | 256/LANES + 8 = 72 cycles | 72 | bench `workload` |
| latency, commit to first report beat | fixed, at most 20 | 19 in every run | bench, all runs |
| lanes | 4 or 8 | 4 | bpa_pkg |
| outline | 2:1 at 54% starting utilization | core 300.240 x 147.960 um, die 304.560 x 152.280 um (46,378 um2), 53.9% | doc/plan.rst, run place-5 |
| placed instances | about 50,000 (estimate) | 102,888 without taps at placement, 14,461 hold buffers more at global route | runs place-5, route-1 |
| SLVT share | at most 35% of cells | 0% at placement, 0.7% after the tree | runs place-5, cts-2 |
| RVT share after recovery | at least 30% of cells | recovery ECO not run (87.9% RVT at placement) | run place-5 |
| static IR drop | at most 3% per rail | not measured | no routed design yet |
| DRC, LVS, antennas | clean | not measured; 90 routing violations after iteration 6 | run route-1 |
| signal layers | M1 to M7, M8 and M9 for power | M2 to M7 used | run route-1 |
| coverage | 90% of lines and branches | lines 99.85%, branches 99.74%, one guard excluded with its bound | sign-off coverage check, commit 776dd79 |
| mutants | 26 of 30 drawn, 14 of 20 control | 29 of 30, 20 of 20 | sign-off mutants check, commit 776dd79 |

The block is one flat level, so there is no flat timing across a hierarchy to
check.

Known weaknesses, beside the pending list:

- One drawn mutant survives (rtl/bpa_lane.sv:62, Booth digit 111 of lane 3
  marked negative). It adds 2^64 across two carry-save rows, which vanishes in
  their 64-bit width, so it changes no output. A version with the mutation in
  all four lanes passed all nine bench runs, and 200,000 random operand pairs
  in a model of the rows showed no difference. Sign-off's proof did not settle
  it within its minute.
- The lane's power saturation cannot be reached from legal inputs and is
  excluded from coverage with that bound (signoff/bpa.toml).
- The nine bench runs take 42 s together, over the 40 s that sign-off asks
  for. The coefficient run alone takes 41 s.
- The four-state check runs on the RTL as yosys writes it out, because Icarus
  cannot read the RTL's packed structure patterns. The ring's configuration
  and counter handshakes have no reset, so the check sets their ten flops to 0
  at time 0. A `?:` with an unknown select is stricter there than an `if` in
  the RTL.
- The utilization bound of 50% to 70% for a placed or routed database is set
  from the runs so far, not derived.
- The tree and routing stages of `route-1` kept the reset budget of 2e096cd,
  so their reports still show rst_n failing.
- The third port-register pass of flow/cts_post.tcl made the worst port
  register worse than the second did (42.5 ps against 32.4 ps).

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
    make scan-sim     # scan shift simulation of the placed netlist
    make xprop        # four-state simulation of the top's outputs (Icarus)
    make cts grt route final views route-picture   # later stages; route not yet finished on this RTL
    make clock-check  # clock tree skew, insertion and port registers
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

A clean checkout ran `.ci/run` in 30 minutes (commit 592b50e), most of it
synthesis and placement.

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
the routed database, and fails if any step fails. It has not been run to the
end, since detailed routing has not finished.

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
