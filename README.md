# bpa: SRS beam power assembler

`bpa` is the SRS beam power assembler of a massive-MIMO radio unit: it takes
beam-domain SRS estimates from the channel estimator, accumulates per-beam power
for every hop in eight 256x128 SRAM banks, keeps the newest committed hop of each
user and subband, and sends the weight calculator one report per ready user (64
assembled beam powers and the eight strongest beam indices). It is one flat macro
in ASAP7 at 1.0625 GHz. The radio unit carries two instances, one per carrier.

![routed cells before the closure ECO (route-6)](runs/route-6.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports and pins, formats,
timing constants, registers, resets) and [doc/plan.rst](doc/plan.rst) (units,
pipeline, floorplan, clocking, power, scan, Vt plan). The review findings and the
tests that cover them are in [doc/design_review.rst](doc/design_review.rst), and
the notes for the chip team that places the two copies in
[doc/integration.rst](doc/integration.rst).

## Status

**Both designs of this commit pass sign-off, and every own check passes.**
The delivered design is `bpa_vt`, the Vt recovery of the closed design
`bpa`, as an ECO on its routed database. Both come from the RTL of 20ca7b5
and were built by `make signoff SIGNOFF_RECORD=--record`, 12 threads a
stage, in three runs on one build folder. `route-5` started from an empty
build folder on a checkout of 35a1150 and was stopped in the first ECO
round's detailed route; `route-6`, on a checkout of 1fbbf85, went on from
that route to the end ([runs/route-6.rst](runs/route-6.rst)); `route-7`, on
a checkout of 6042c81, which adds the closure ECO's port-register round,
found every stage's inputs up to the second ECO round's routed database
unchanged by content and went on from there (2026-12-25 05:47 to
09:13 UTC, [runs/route-7.rst](runs/route-7.rst)). No commit after 6042c81
changes a file that a flow stage or a sign-off run reads, apart from
`runs/signoff.csv`, which the two recording runs wrote.

- `signoff-8`: `signoff run signoff/bpa.toml --record`, SIGNOFF PASS, 28
  checks passed;
- `signoff-vt-5`: `signoff run signoff/bpa_vt.toml --record`, SIGNOFF PASS,
  29 checks passed, frozen (24 of 24) and goals (10 of 10) among them;
- the hand-off sets of both designs, built by `make handoff` and read back
  by `make handoff-check`, PASS (`handoff-3`);
- every other own check passed, `clock-check-final` among them: the worst
  port register is 21.7 ps from its clock's mean arrival at SS and 12.4 ps
  at FF, within the project's own bar of 30 ps. `make signoff` ended
  `make signoff: PASS, all 26 steps`.

Changes from release 1.0, all in the RTL (release 1.0 was the RTL of
4163978, laid out in `route-4`):

- Slot stamps. A block whose stamp is 17 or more behind the newest stamp
  `N` now moves `N`, and a move of 17 or more expires every committed record
  at once. Release 1.0 dropped every block for up to about 8,200 slots after
  a pause of 8,192 to 16,375 slots, and could report records a whole stamp
  lap old (doc/interface.rst, Block admission and Record expiry and sweep;
  doc/plan.rst, Slot stamps).
- `ring_out_data` is 0 while a ring reset holds `ring_out_valid` low.

The bench cases for both (`slots`: pause_case, lap_case, lap_discard_case,
expiry_case; `resets`: bytes across a ring reset; `limits`: sweep_table) fail
on the RTL of 49f4580 and pass here. Both protocol models carry the new
rules, and `make model` passes all 18 runs, the mutants included
(doc/plan.rst, Protocol models). The RTL was frozen at 4163978 and changed
after the freeze only at 10d3b6d and 20ca7b5, for these two faults. The
floorplan takes the frozen outline from flow/config.mk, so the die keeps the
signed-off area of 46,378 um2 (doc/plan.rst, Size and outline).

The closure ECO runs on the extracted, routed database in four steps:
repair and a new detailed route of every net (round 1, route-6); repair of
what that route moved, with only the changed nets and their neighbours' nets
routed again (round 2, route-6); the port-register round (route-7), which
gives each port register more than 22 ps early at SS on the extracted wires
a delay stage ahead of its clock pin and routes the changed clock nets and
their neighbours' nets again; then Vt swaps alone under a 5 ps setup floor
(round 3, route-7: 14 cells, which took setup at SS from -0.3 to +9.6 ps
after the port-register round's route). Fill, the final database, GDS and
the views follow. The same `make signoff` then ran the Vt recovery (`vt-5`:
RVT from 87.3% to 95.3% of cells), both sign-off runs and every own
check. No ECO script or patch in the tree is specific to one layout, so
nothing is kept aside for route-4's.

Figures come from `route-7`, `signoff-8` and `vt-5`, unless a row names
another run. The Vt-recovered design has the same figures except where the
RVT row says otherwise.

| target | specification | measured | status | source |
|---|---|---|---|---|
| core clock at SS 0.63 V 100 C | 941.18 ps, setup met | +9.6 ps (TT +252.0 ps, FF +335.0 ps); 58,958 timed endpoints | met | signoff-8 |
| hold at SS and FF | met | SS +14.9 ps, TT +13.2 ps, FF +5.5 ps | met | signoff-8 |
| reset budget | met | rst_n into its synchronizer +465.7 ps at SS | met | make final, route-7 |
| port registers near the mean clock | sign-off port skew | 21.7 ps at most at SS (limit 47.1 ps) | met | signoff-8 |
| port registers, own bar of 30 ps | every port register | worst -21.7 ps at SS (`ingest.in_data[69]`, est_tdata[69], extracted), -12.4 ps at FF | met | make clock-check-final, route-7 |
| clock skew and slew | sign-off clocks check | clk skew 126.9 ps (own check, SS), clock slew 47.7 ps at TT | met | signoff-8 |
| slew, capacitance | Liberty and SDC limits | 0 pins over; worst slew 0.298 ns at SS, worst load 17.1 fF | met | signoff-8 |
| port buffers | every digital port | met | met | signoff-8 |
| ingest rate | 1 beat per cycle | 1.0 | met | bench `workload`, signoff-8 goals |
| report interval | 256/LANES + 8 = 72 cycles | 72 | met | bench `workload`, signoff-8 goals |
| latency, commit to first report beat | fixed, at most 20 | 19 in every run | met | bench, signoff-8 goals |
| lanes | 4 or 8 | 4 | met | bpa_pkg |
| outline | 2:1 at 54% starting utilization | core 300.240 x 147.960 um, die 304.560 x 152.280 um (46,378 um2); 54.05% at synthesis, 59.8% routed | met | doc/plan.rst, make utilization-check |
| placed instances | about 50,000 (estimate) | 115,755 routed, without fill (103,425 at global placement) | over the estimate | make vt-mix-final, route-7 |
| SLVT share | at most 35% of cells | 1.1% routed | met | make vt-mix-final, route-7 |
| RVT share after recovery | at least 30% of cells, setup and hold met | 95.3% RVT (87.3% closed); setup +8.7 ps at SS (TT +251.8 ps, FF +335.0 ps), hold +5.5 ps at FF | met | make vt-report, vt-5; signoff-vt-5 |
| TT leakage before and after the recovery | reported | standard cells 40.5 to 31.6 uW; with the SRAMs' Liberty 1,072.2 to 1,063.3 uW | recorded | make vt-report, vt-5 (runs/vt-report-3.txt) |
| hand-off views | GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC by mode | built by `make handoff`; read back by `make handoff-check`, PASS | met | handoff-3 |
| static IR drop | at most 3% per rail | VDD 1.05% (7.31 mV), VSS 0.83% | met | signoff-8 |
| power | recorded | 77.4 mW at TT on the workload | recorded | signoff-8 |
| DRC | no class beyond a stock block's | none in the sampled windows: 100 of 496 in signoff-8, 100 in signoff-vt-5 | met where checked | signoff-8, signoff-vt-5 |
| LVS, routing, antennas | clean | LVS and routing clean; the kit has no antenna rules | met | signoff-8 |
| signal layers | M1 to M7, M8 and M9 for power | M2 to M7 | met | signoff-8 |
| equivalence, gate-level bench | pass | both pass on the final netlist | met | signoff-8 |
| coverage | 90% of lines and branches | lines 100%, branches 100%, one guard excluded with its bound | met | signoff-8 |
| mutants | 26 of 30 drawn, 14 of 20 control | 29 of 30, 20 of 20 | met | signoff-8 |

The block is one flat level, so there is no flat timing across a hierarchy to
check.

Closed:

- setup and hold at SS and FF in both modes (`func`, `shift`), every other
  sign-off check and the goals, for the closed and the delivered design;
- the Vt targets, with setup and hold met after the recovery;
- the hand-off set of both designs, built by make and read back by
  `make handoff-check` (handoff-3), and the integration notes with the
  figures of this layout (`make integration-figures`, figures-3);
- every own check, in route-7's `make signoff`, `clock-check-final` among
  them.

Open items and known weaknesses:

- The port-register round mends early port registers only. A late one
  would need a move to an earlier leaf, which no stage makes; in route-7 the
  latest was +16.4 ps at SS (figures-3). The tree
  stage's estimate and the routed wires differed by up to 20 ps on a port
  register (route-6), so the round's 22 ps window is set from one layout.
- The port-register round delays the clock of five registers, three of
  which capture from ports (`est_tvalid`; `est_tuser[31]` with the scan
  input of chain 3; the scan input of chain 4), which costs hold on those
  port paths: the worst hold at FF is now `scan_in[4]` into
  `sweep_ahead_select[51]` (+5.5 ps, signoff-8; the worst was +6.3 ps in
  route-6), and at TT `est_tuser[31]` into `in_sideband[31]` (+13.2 ps).
- After a pause within 16 slots of a whole number of stamp laps the records
  from before it stay in force, and a pending user whose records expire at
  a move of 17 or more before its report's cutoff is not reported
  (doc/interface.rst). Both follow from the 14-bit stamps and are stated,
  not mended.
- DRC is sampled. sign-off's drc checks 100 of the die's 496 windows a run,
  and each design of this layout was drawn once, in its sign-off run
  (100 of 496 windows each). The further draws of release 1.0
  (368 windows of its delivered design) were not repeated on this layout
  (`make -j8 drc-seeds` draws 24 more in about three hours: six draws side by side checked 10 windows each in 5.5 minutes).
- The Liberty views are nominal: `write_timing_model` writes no derate, and
  one clock-to-output table serves setup and hold. At an output the views
  put the earliest change up to 39 ps later at SS (19 ps at FF)
  than the extracted netlist does, which is optimistic for hold at the
  parent, and the latest change 12 to 16 ps later at SS (handoff-3).
  doc/integration.rst says how the parent must allow for it.
- The port budgets count from the mean clock arrival, which write_sdc can
  only name as one register's clock pin, and that register differs between
  corners. The hand-off set therefore has one SDC for each mode and corner,
  and a parent flow that reads one SDC for all corners loses that accuracy.
- OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
  so a parent timing shift mode in OpenSTA leaves the gated registers
  untimed. The hand-off shift SDCs set their budgets before the case
  analysis; written the other way round they put hold at `scan_in[7]` at
  -6.7 ps at FF (handoff-1).
- `bpa.lef` declares no `SYMMETRY`, so a mirrored copy needs it added in the
  parent's copy of the abstract (doc/integration.rst).
- No part of the hand-off set has been read into a parent design.
- Setup at SS passes by 8.7 ps (9.6 ps for `bpa`) and hold at FF by
  5.5 ps in both: the margins are thin, and a parent's flat timing may read hold a
  few ps worse.
- The closure ECO's first round routes every net again in detail, and the
  second round's route of the neighbour nets moves slack again: in route-3
  by up to 42 ps on an SRAM input and by -69.7 ps on the tracker's
  `row_ahead` paths, which the third round's Vt swaps took back. In route-6
  the second round's route moved setup at SS from +8.6 to +7.4 ps and hold
  at FF from +4.1 to +6.3 ps; in route-7 the port-register round's route of
  113 neighbour nets moved setup at SS from +7.4 to -0.3 ps, which the third
  round's Vt swaps (14 cells) took to +9.6 ps. No
  margin that a repair can reach bounds that movement. doc/plan.rst
  (Closure ECO) derives each round's margins from route-3's measurements.
- An incremental detailed route can stop with DRT-1231 (a pin without access
  point) on pins of unchanged cells far from any change, as in route-3 and
  route-4 (runs/route-4.rst); route-6's and route-7's did not. The cause is not proven.
  The ECO route handles it as a scripted step: scripts/drt_access_pins.py
  takes the pins' instances from the router's log and the route is tried
  again with their nets routed from scratch, up to four tries; no instance
  name is typed into the flow.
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
- The nine bench runs took 85 s together in signoff-8 and 91 s in
  signoff-vt-5, where the two sign-off runs shared the machine, against the
  40 s over which sign-off notes that gatesim and mutants slow down.
- After the Vt recovery the worst slew at SS is 0.319 ns against the
  0.32 ns limit (signoff-vt-5, `g_table[3].slot[10]/SI`): it passes by 1 ps.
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
- This layout was built once, in three runs on one build folder (route-5,
  route-6 and route-7). That a rebuild repeats rests on route-4, whose stages up to the
  second ECO repair gave route-3's figures exactly.

## Hand-off

`make handoff` builds the hand-off set from the delivered database into
`build/handoff/bpa_vt/` (`make handoff-closed` the closed design's into
`build/handoff/bpa/`), and `make handoff-check` reads it back.
doc/integration.rst describes each file, how it was written and how a parent
must use it, and `make integration-figures` recomputes its layout figures
from a set. Sizes are those of handoff-3.

| file | contents | bytes |
|---|---|---|
| bpa.gds | layout, SRAMs as empty cells | 152,878,376 |
| bpa.lef | abstract: outline, pins on M4 and M5, M8 and M9 supply straps | 59,869 |
| bpa_slow.lib, bpa_fast.lib | timing models at SS and FF, each written with one corner loaded and no port driver | 300,933 and 300,226 |
| bpa.v | netlist without physical-only cells | 14,068,263 |
| bpa_slow.spef, bpa_fast.spef | parasitics of each corner's session | 185,177,109 each |
| bpa_func_slow.sdc, bpa_func_fast.sdc, bpa_shift_slow.sdc, bpa_shift_fast.sdc | each mode's constraints with the port budgets the block was closed to, resolved at each corner | 161,187 to 164,735 |
| Vt mix report | `make vt-report` | runs/vt-report-3.txt |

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
of 20ca7b5 with its bench) passed in 55 minutes beside route-5. A clean checkout of 586f612, whose
later commits change only documents and run records, passed in 47 minutes,
its first 20 beside route-6's last own checks. A clean checkout of 7282d2e,
whose later commits change only documents and run records, passed in 47
minutes (2,796 s), partly beside the `make integration-figures` run of
figures-3.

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
any step fails. In the `make signoff` of route-7
(`build/checks/signoff_steps/summary.txt`) every step passed:
`scan-sim` (16 chains, 14,000 flops of the routed netlist), `scan-sim-test`,
`clock-check-final`, `clock-check-test`, `xprop`, `xprop-test`, `utilization-check` (59.8%),
`utilization-check-test`, `vt-mix-final`, `vt-mix-test`, `vt-report`,
`vt-recovery-test`, `handoff-check`, `handoff-check-closed` and
`handoff-check-test`. `drt-access-pins-test` and `stage-stamp-test` run in
CI.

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
