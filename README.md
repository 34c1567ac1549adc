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

The RTL, bench, protocol models, constraints and the flow through placement are
in place, and placed setup is within 5% of the period. The block is **not signed
off**: no run of this RTL has gone past detailed placement, so clock trees,
routing, hold, the power grid's drop, DRC and LVS are not measured. Figures
below come from commit dcebcf1 unless a row names another. The open items are
listed in `signoff/pending`, and every run is recorded in `runs/`.

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 941.18 ps, setup met | placed WNS -39.1 ps, TNS -1.2 ns, before repair | run place-3 |
| hold at SS and FF | met | not measured | no clock tree yet |
| ingest rate | 1 beat per cycle | 1.0 | bench `workload` |
| report interval | 256/LANES + 8 = 72 cycles | 72 | bench `workload` |
| latency, commit to first report beat | fixed, at most 20 | 19, the same in every run | bench, all runs |
| lanes | 4 or 8 | 4 | bpa_pkg |
| outline | 2:1 at 54% starting utilization | 299.70 x 147.69 um core, 54% | run place-3 |
| placed instances | about 50,000 (estimate) | 108,828 with taps | run place-3 |
| SLVT share | at most 35% of cells | 0% | run place-3 |
| RVT share after recovery | at least 30% of cells | recovery ECO not run (84.8% RVT at placement) | run place-3 |
| static IR drop | at most 3% per rail | not measured | no routed design yet |
| signal layers | M1 to M7, M8 and M9 for power | as configured | flow/config.mk, scripts/floorplan_check.tcl |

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
    make cts route final views   # later stages, not yet run on this RTL
    make signoff      # rebuild from an empty build/bpa, sign-off run, every own check
    make ci           # what CI runs

Make `build/` a link to a folder outside the checkout before a long run.

## Test command

CI runs `.ci/run`, which installs what it uses and calls `make ci`:

- `signoff run signoff/bpa.toml --only lock,design,bench,mutants`;
- the exhaustive coefficient test;
- the flow through global placement, which fails on an unconstrained endpoint,
  a constraint that matches nothing, an illegal macro or an unconnected supply;
- `signoff run signoff/bpa.toml --early` on the placed database;
- `scripts/floorplan_check.tcl` on the placed design and the flow settings
  (utilization, keep-outs, pin sides, macro orientation, routing layers, scan
  chains), and the same check on a case that must fail;
- the scan shift simulation (`make scan-sim`), which flushes a pattern through
  all 16 chains of the placed netlist.

A clean checkout ran `.ci/run` in 34 minutes, most of it synthesis and
placement.

The block is one flat level, so there is no flat timing across a hierarchy to
check.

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
