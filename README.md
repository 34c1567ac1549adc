# bpa: SRS beam power assembler

`bpa` is the SRS beam power assembler of a massive-MIMO radio unit: it takes
beam-domain SRS estimates from the channel estimator, accumulates per-beam power
for every hop in eight 256x128 SRAM banks, keeps the newest committed hop of each
user and subband, and sends the weight calculator one report per ready user (64
assembled beam powers and the eight strongest beam indices). It is one flat macro
in ASAP7 at 1.0625 GHz. The radio unit carries two instances, one per carrier.

![routed cells of release 1.0 before the closure ECO (route-4, byte for byte the picture of route-3)](runs/route-3.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports and pins, formats,
timing constants, registers, resets) and [doc/plan.rst](doc/plan.rst) (units,
pipeline, floorplan, clocking, power, scan, Vt plan). The review findings and the
tests that cover them are in [doc/design_review.rst](doc/design_review.rst), and
the notes for the chip team that places the two copies in
[doc/integration.rst](doc/integration.rst).

## Status

**This commit is not signed off.** Its RTL differs from release 1.0's:
commits 10d3b6d and 20ca7b5 changed the record tracker and the ring node for
two faults that bench cases show. The layout of this RTL, its sign-off
(`bpa` and `bpa_vt`) and its hand-off views are open. `route-5`, the
rebuild from an empty build folder on a checkout of 35a1150 (12 threads a
stage), reached the first ECO round's detailed route, with setup +6.3 ps
at SS and hold +10.0 ps at FF after that round's repair, and was stopped there
([runs/route-5.rst](runs/route-5.rst)). The next step is
`make signoff SIGNOFF_RECORD=--record` from an empty build folder. Release 1.0
below, the targets table and the hand-off table describe the design of the
RTL of 4163978 (`route-4`), which has neither fix.

Faults mended in the RTL of this commit:

- After a pause in SRS traffic of 8,192 to 16,375 slots (modulo 16,384),
  every block was dropped for up to about 8,200 slots, because the newest
  stamp `N` moved only to newer stamps. And when `N` went round the stamp
  circle in fewer than 96 admissions, the one-entry-per-admission sweep
  missed records a whole lap old, which then joined a report or made a new
  hop a discard. A block 17 or more behind `N` now moves it, a move of 17 or
  more expires every committed record at once, and the sweep releases the
  expired records (doc/interface.rst, Block admission and Record expiry and
  sweep; doc/plan.rst, Slot stamps). A pause within 16 slots of a whole lap
  cannot be told from a short gap, and the interface says what happens then.
- `ring_out_data` carried the byte that entered one edge before while a ring
  reset held `ring_out_valid` low. It is now 0 there.

What was run on this RTL:

- the bench: the new cases (`slots`: pause_case, lap_case,
  lap_discard_case, expiry_case; `resets`: bytes across a ring reset;
  `limits`: sweep_table) fail on the RTL of 49f4580 and pass here, as do all
  nine runs;
- `signoff run signoff/bpa.toml --only lock,design,bench,mutants,coverage`
  (CI's groups): PASS, lines and branches 100%, mutants 29 of 30 (the lane's
  Booth survivor below), control 20 of 20;
- `make model`: both protocol models with the new rules, 18 runs including
  the mutants, pass (doc/plan.rst, Protocol models);
- synthesis: 103,400 cells (102,572 at freeze), 54.05% starting utilization
  in the frozen outline. The floorplan used to derive the outline from each
  synthesis, which would have moved the die off the signed-off area of
  46,378 um2, so it now takes the outline from flow/config.mk;
- CI (`.ci/run`) on a clean checkout of e68b2a8: passed in 55 minutes
  beside route-5.

No ECO script or patch in the tree is specific to route-4's layout. The
closure ECO and the Vt recovery are flow stages that run on any route, so
nothing is kept aside for the old layout.

The RTL was frozen at commit 4163978 and changed after the freeze only at
10d3b6d and 20ca7b5, for the faults above. doc/plan.rst derives the outline
from the frozen synthesis.

**Release 1.0 (RTL of 4163978).** The delivered design is `bpa_vt`, the Vt recovery of the
closed design `bpa`, as an ECO on its routed database. Both were built by one
`make signoff SIGNOFF_RECORD=--record` on a clean checkout with an empty build
folder, 12 threads a stage (`route-4`, flow of 4d60cd1 on the RTL of 4163978,
2026-12-23 20:44 to 2026-12-24 01:24 UTC), which ended `make signoff: PASS,
all 23 steps`. On its results both release runs ended SIGNOFF PASS with
nothing open ([runs/release-1.rst](runs/release-1.rst)):

- `release-1`: `signoff run signoff/bpa.toml --release`, 29 checks passed;
- `release-vt-1`: `signoff run signoff/bpa_vt.toml --release`, 30 checks
  passed, frozen (24 of 24) and goals (10 of 10) among them.

The release runs ran on a checkout of 1cbd2f0. No commit from 4d60cd1 to
49f4580 changed a file that a flow stage or a sign-off run reads. Those
commits added the hand-off set and its check, the integration notes
([doc/integration.rst](doc/integration.rst)), the DRC coverage and the run
records. The hand-off set of release 1.0 is what `make handoff` built at
49f4580 on route-4's databases (`handoff-1`).

`route-4` runs synthesis, placement, clock trees, global and detailed routing
(no overflow, no routing violation), then the closure ECO in three rounds on
the extracted, routed database: repair and a new detailed route of every net;
repair of what the first round's route moved, with only the changed nets and
their neighbours' nets routed again (the route stopped once with DRT-1231 and
was retried by the flow's own script, with no name typed in); and Vt swaps
alone for the setup that the second route moved. Fill, the final database,
GDS and the views follow. The same `make signoff` then ran the Vt recovery
(`vt-3`: RVT from 87.9% to 95.4% of cells), both sign-off runs with
`--record` (`signoff-6`, SIGNOFF PASS, 28 checks; `signoff-vt-3`, SIGNOFF
PASS, 29 checks) and every own check of that time. Every run is recorded in
`runs/`.

Figures come from `route-4`, `signoff-6` and `vt-3`, unless a row names
another run; the release runs gave the same figures (`release-1.txt`,
`release-vt-1.txt`). The earlier step-by-step closure (`route-3`,
`signoff-5`, `vt-2`, `signoff-vt-2`) gave the same slack within 0.1 ps at SS
and FF for the closed design and within 0.9 ps for the recovered one, except
the closed design's TT setup (+262.6 ps there, +257.0 ps here).

| target | specification | measured | status | source |
|---|---|---|---|---|
| core clock at SS 0.63 V 100 C | 941.18 ps, setup met | +5.9 ps (TT +257.0 ps, FF +370.1 ps); 58,582 timed endpoints | met | signoff-6 |
| hold at SS and FF | met | SS +21.0 ps, TT +10.6 ps, FF +6.3 ps | met | signoff-6 |
| reset budget | met | rst_n into its synchronizer +484.7 ps at SS | met | make final, route-4; signoff-6 slack |
| port registers near the mean clock | sign-off port skew | 29.0 ps at most at SS (limit 47.1 ps) | met | signoff-6 |
| port registers, own bar of 30 ps | every port register | worst -29.0 ps (est_tdata inputs, SS, extracted) | met | make clock-check-final, route-4 |
| clock skew and slew | sign-off clocks check | clk skew 165.5 ps (own check, SS), clock slew 58.1 ps at TT | met | signoff-6 |
| slew, capacitance | Liberty and SDC limits | 0 pins over; worst slew 0.305 ns at SS, worst load 17.2 fF | met | signoff-6 |
| port buffers | every digital port | met | met | signoff-6 |
| ingest rate | 1 beat per cycle | 1.0 | met | bench `workload`, signoff-6 goals |
| report interval | 256/LANES + 8 = 72 cycles | 72 | met | bench `workload`, signoff-6 goals |
| latency, commit to first report beat | fixed, at most 20 | 19 in every run | met | bench, signoff-6 goals |
| lanes | 4 or 8 | 4 | met | bpa_pkg |
| outline | 2:1 at 54% starting utilization | core 300.240 x 147.960 um, die 304.560 x 152.280 um (46,378 um2); 59.6% routed | met | doc/plan.rst, make utilization-check |
| placed instances | about 50,000 (estimate) | 115,073 routed, without fill (102,896 at global placement) | over the estimate | make vt-mix-final, route-4 |
| SLVT share | at most 35% of cells | 1.3% routed | met | make vt-mix-final, route-4 |
| RVT share after recovery | at least 30% of cells, setup and hold met | 95.4% RVT (87.9% closed); setup +5.6 ps at SS (TT +229.6 ps, FF +350.6 ps), hold +6.3 ps at FF | met | make vt-report, vt-3; signoff-vt-3 |
| TT leakage before and after the recovery | reported | standard cells 42.4 to 33.6 uW; with the SRAMs' Liberty 1,074.0 to 1,065.4 uW | recorded | make vt-report, vt-3 (runs/vt-report-1.txt) |
| hand-off views | GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC by mode | built by `make handoff`; read back by `make handoff-check`, PASS | met | handoff-1 |
| static IR drop | at most 3% per rail | VSS 1.06% (7.45 mV), VDD 0.74% | met | signoff-6 |
| power | recorded | 76.8 mW at TT on the workload | recorded | signoff-6 |
| DRC | no class beyond a stock block's | none, in every draw; 368 of 496 windows checked in 17 draws of the delivered design, 327 in nine of the closed one, 375 of the shared layers together | met where checked | signoff-6, release-1 |
| LVS, routing, antennas | clean | LVS and routing clean; the kit has no antenna rules | met | signoff-6 |
| signal layers | M1 to M7, M8 and M9 for power | M2 to M7 | met | signoff-6 |
| equivalence, gate-level bench | pass | both pass on the final netlist | met | signoff-6 |
| coverage | 90% of lines and branches | lines 100%, branches 100%, one guard excluded with its bound | met | signoff-6 |
| mutants | 26 of 30 drawn, 14 of 20 control | 29 of 30, 20 of 20 | met | signoff-6 |

The block is one flat level, so there is no flat timing across a hierarchy to
check.

Closed in release 1.0:

- setup and hold at SS and FF in both modes (`func`, `shift`), every other
  sign-off check and the goals, for the closed and the delivered design, in
  the sign-off runs and the release runs alike;
- the Vt targets, with setup and hold met after the recovery;
- the hand-off set of both designs, built by make and read back by
  `make handoff-check` (runs/handoff-1.rst), and the integration notes;
- every own check, in route-4's `make signoff` and in handoff-1.

Open items and known weaknesses:

- The RTL of this commit has no routed database, sign-off run or hand-off
  set (see the top of this section). The release 1.0 views lack both fixes.
- After a pause within 16 slots of a whole number of stamp laps the records
  from before it stay in force, and a pending user whose records expire at
  a move of 17 or more before its report's cutoff is not reported
  (doc/interface.rst). Both follow from the 14-bit stamps and are stated,
  not mended.
- DRC is sampled. sign-off's drc checks 100 of the die's 496 windows a run.
  With 16 more draws, 368 windows (74.2%) of the delivered design's GDS were
  checked, 327 (65.9%) of the closed design's in eight more, and 375 (75.6%)
  of the layers they share together. Of the delivered design's 128 unchecked
  windows, 89 lie wholly or mostly over the SRAMs, which have no layout, and
  39 elsewhere were never checked (runs/release-1.rst).
- The Liberty views are nominal: `write_timing_model` writes no derate, and
  one clock-to-output table serves setup and hold. At an output the views
  put the earliest change up to 38 ps later at SS (18 ps at FF) than the
  extracted netlist does, which is optimistic for hold at the parent, and
  the latest change 10 to 15 ps later (handoff-1). doc/integration.rst says
  how the parent must allow for it; the views' input arcs agree to 0.1 ps.
- The port budgets count from the mean clock arrival, which write_sdc can
  only name as one register's clock pin, and that register differs between
  corners (the one nearest the SS mean is 8 ps late at FF). The hand-off set
  therefore has one SDC for each mode and corner, and a parent flow that
  reads one SDC for all corners loses that accuracy.
- OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
  so a parent timing shift mode in OpenSTA leaves the gated registers
  untimed. The hand-off shift SDCs set their budgets before the case
  analysis; written the other way round they put hold at `scan_in[7]` at
  -6.7 ps at FF (handoff-1).
- `bpa.lef` declares no `SYMMETRY`, so a mirrored copy needs it added in the
  parent's copy of the abstract (doc/integration.rst).
- The own port-register bar of 30 ps holds with the SDC's BUFx4 at the clock
  pin. With an ideal edge there, the worst port register is at -30.9 ps (vt-3
  database, doc/integration.rst); sign-off's limit is 47.1 ps.
- No part of the hand-off set has been read into a parent design.
- Setup at SS passes by 5.9 ps and hold at FF by 6.3 ps: the margins are
  thin, and a parent's flat timing may read hold a few ps worse.
- The closure ECO's first round routes every net again in detail, which
  moved slack by up to 42 ps on an SRAM input in route-3; the second round's
  new route of 1,815 neighbour nets moved setup on the tracker's `row_ahead`
  paths by -69.7 ps, which the third round's 41 Vt swaps took back. No
  margin that a repair can reach bounds that movement. doc/plan.rst (Closure
  ECO) derives each round's margins from the movement measured in route-3:
  the last round changes no wire, and its margins bound the measured
  difference between its analysis and sign-off's (0.0 ps setup at SS,
  -2.4 ps hold at FF). Each figure comes from one pair of routes of one
  netlist.
- An incremental detailed route can stop with DRT-1231 (a pin without access
  point) on pins of unchanged cells far from any change: route-3 met it on
  the scan pins of two flops, route-4 on one of them
  (`g_table[92].count[5]/SE`, 11.9 um from the nearest changed cell, none
  of its nets changed or rerouted, in a repair iteration). The cause is
  not proven (runs/route-4.rst). The ECO route handles it as a scripted
  step: scripts/drt_access_pins.py takes the pins' instances from the
  router's log and the route is tried again with their nets routed from
  scratch, up to four tries; no instance name is typed into the flow. Each
  try costs about 24 minutes.
- The port registers pass the own 30 ps bar by 1.0 ps (est_tdata input
  registers at -29.0 ps).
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
- The nine bench runs take 42 s together in signoff-6 (44 s in
  signoff-vt-3 and 46 s in each release run, where the two runs shared the
  machine), over the 40 s at which sign-off notes that gatesim and mutants
  slow down. The cases added for the slot stamps cost about 3 s more, and
  in CI beside route-5 the runs took 110 s.
- After the Vt recovery the worst slew at SS is 0.319 ns against the
  0.32 ns limit (signoff-vt-3, `g_table[6].slot[3]/SI`): it passes by 1 ps.
- The four-state check runs on the RTL as yosys writes it out, because Icarus
  cannot read the RTL's packed structure patterns. The ring's configuration
  and counter handshakes have no reset, so the check sets their ten flops to 0
  at time 0. A `?:` with an unknown select is stricter there than an `if` in
  the RTL.
- The utilization bound of 50% to 70% for a placed or routed database is set
  from the runs so far, not derived.
- The stage stamps (scripts/stage_stamp.py) cover the project's files and
  the flow.mk settings each stage reads, not the installed kit or tools; a
  change there needs `make clean-flow`. flow/config.mk is read by every
  stage, so any change to it rebuilds from synthesis. A change that is
  undone again also redoes its stage, since the stamp's date moved twice.
  Even a dry run (`make -n`) rewrites a changed stamp.
- The rebuild from an empty folder (route-4) was run once. It was not
  started a second time to show that it repeats; that its placement, clock
  trees, global route, first detailed route and first two ECO repairs gave
  route-3's figures exactly, on 11 threads there and 12 here, is the only
  evidence of repeatability so far.
- route-4's checkout moved from 84754f0 to 4d60cd1 two minutes after the
  start, during synthesis; the commits differ only in what later stages
  read (the third round's hold floor), a test and documents.

## Hand-off

`make handoff` builds the hand-off set of release 1.0 from route-4's
delivered database into `build/handoff/bpa_vt/` (`make handoff-closed` the
closed design's into `build/handoff/bpa/`), and `make handoff-check` reads it
back. doc/integration.rst describes each file, how it was written and how a
parent must use it, and `make integration-figures` recomputes its layout
figures from a set. Sizes are those of handoff-1.

| file | contents | bytes |
|---|---|---|
| bpa.gds | layout, SRAMs as empty cells | 152,202,762 |
| bpa.lef | abstract: outline, pins on M4 and M5, M8 and M9 supply straps | 59,869 |
| bpa_slow.lib, bpa_fast.lib | timing models at SS and FF, each written with one corner loaded and no port driver | 300,928 and 300,226 |
| bpa.v | netlist without physical-only cells | 13,985,768 |
| bpa_slow.spef, bpa_fast.spef | parasitics of each corner's session | 183,937,526 each |
| bpa_func_slow.sdc, bpa_func_fast.sdc, bpa_shift_slow.sdc, bpa_shift_fast.sdc | each mode's constraints with the port budgets the block was closed to, resolved at each corner | 160,947 to 162,773 |
| Vt mix report | `make vt-report` | runs/vt-report-1.txt |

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
    make eco          # closure ECO on the routed database, three rounds
    make eco-round1   # its first round alone
    make views        # GDS, LEF, SS and FF Liberty (one corner a session), netlist, SPEF, SDC
    make route-picture  # picture of the routed cells
    make clock-check  # clock tree skew, insertion and port registers (clock-check-final on the views' SPEF)
    make vt-recovery  # Vt-recovery ECO of the closed design, in build/bpa-vt, with its GDS
    make vt-views     # hand-off views of the recovered design
    make vt-report    # Vt mix, TT leakage before and after the recovery, slack after it
    make handoff      # hand-off set of the delivered design in build/handoff/bpa_vt
    make handoff-closed   # the same for the closed design, in build/handoff/bpa
    make handoff-check    # reads the set back (handoff-check-closed for the closed design)
    make integration-figures  # figures of doc/integration.rst from a hand-off set (INTEGRATION_SET)
    make -j8 drc-seeds    # more DRC draws of each design's GDS, side by side
    make drc-coverage # windows that all DRC draws checked together
    make signoff      # rebuild what changed, both sign-off runs, every own check
                      #   (SIGNOFF_RECORD=--record writes their figures to runs/signoff.csv)
    make ci           # what CI runs

Make `build/` a link to a folder outside the checkout before a long run.

Every flow stage runs on 12 threads (`FLOW_CORES` in flow/flow.mk), so a
stage run again on the same inputs gives the same database. A stage is
rebuilt when the content of its inputs changes, not their dates: its rule
depends on a stamp of the files it reads and of the flow.mk settings it
uses, the ECO margins among them, written by scripts/stage_stamp.py only
when that content changes. A fresh checkout beside a kept build folder
therefore redoes only the stages whose inputs changed, and those after them.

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
  fail;
- the tests of the ECO route's DRT-1231 list and of the stage stamps.

A clean checkout ran `.ci/run` with an empty HOME in 29 minutes alone
(commit 8a5eb17), and in 41 minutes beside eight DRC runs (commit bbfcea2),
most of it synthesis and placement. Clean checkouts of 86cb214 and ce862a9
passed in 33 and 40 minutes alone. A clean checkout of e68b2a8 (the RTL
of 20ca7b5 with its bench) passed in 55 minutes beside route-5.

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
| drt-access-pins-test | the ECO route's DRT-1231 list: one stop adds the pin's instance once, a repeat or another stop fails |
| stage-stamp-test | a stage stamp keeps its date on a date change alone, changes on content or settings, and names a missing input |
| handoff-check | LEF and GDS outline and every pin's edge and layer against doc/interface.rst; each Liberty view's port slack against the extracted netlist at its corner, within the tolerances stated in the script; each mode SDC read alone at both corners |
| drc-coverage | which of the die's windows the sign-off runs and further DRC draws checked together |

Latency, ingest rate and report interval are measured by the sign-off's goals
from the bench's figures, so they have no own script. `make signoff` rebuilds
what changed in the flow (from an empty folder, all of it), runs both sign-off runs (`signoff/bpa.toml` and,
for the Vt recovery, `signoff/bpa_vt.toml`) and every own check, and fails if
any step fails. In the `make signoff` of route-4 every step passed
(`build/checks/signoff_steps/summary.txt`): `scan-sim` (16 chains, 13,906 flops of the routed netlist),
`scan-sim-test`, `clock-check-final` (extracted), `clock-check-test`,
`xprop`, `xprop-test`, `utilization-check` (59.6%),
`utilization-check-test`, `vt-mix-final`, `vt-mix-test`, `vt-report` and
`vt-recovery-test`. `drt-access-pins-test` and `stage-stamp-test` run in CI.
`handoff-check`, `handoff-check-closed` and `handoff-check-test` joined
`make signoff` after route-4 (26 steps now); they were run on route-4's
databases on their own (`handoff-1`).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | bench and reference model |
| model/ | rumur models of the record protocol |
| flow/ | ORFS configuration, SDC by mode, floorplan, pins, macros, power grid, scan swap |
| scripts/ | own checks and the layout picture |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, plan, design review, integration notes |
| runs/ | run table, run records, pictures and report excerpts |
| tests/ | the coefficient test, simulation models for local runs, check cases |
