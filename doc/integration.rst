Beam power assembler: integration notes
=======================================

The radio unit carries two copies of ``bpa``, one per carrier. Each copy is one
flat macro in ASAP7, closed at 1.0625 GHz (941.18 ps) at SS 0.63 V 100 C. The
delivered design is the Vt-recovered database ``bpa_vt``
(``build/bpa-vt/results/6_final.odb``). ``make vt-recovery`` made it as an ECO
on the routed database of the closed design (``build/bpa/results/6_final.odb``)
by swapping LVT and SLVT cells to their RVT twins, so its outline, pins,
placement, clock tree and every layer from M1 to M9 are those of the closed
design ``bpa`` (signoff-vt-5, frozen 24 of 24). Ports, formats and registers
are specified in ``interface.rst``.

Hand-off set
------------

``make handoff`` builds the set of ``bpa_vt`` in ``build/handoff/bpa_vt/``, and
``make handoff-closed`` the set of ``bpa`` in ``build/handoff/bpa/``. The
abstract of the two designs is the same file byte for byte.

======================  =====================================================
file                    contents
======================  =====================================================
``bpa.gds``             layout, a copy of the final GDS
``bpa.lef``             abstract with outline, pins, supply straps, obstructions
``bpa_slow.lib``        timing model at SS (0.63 V, 100 C)
``bpa_fast.lib``        timing model at FF (0.77 V, 0 C)
``bpa.v``               netlist without physical-only cells
``bpa_slow.spef``       parasitics, extracted in the SS session
``bpa_fast.spef``       parasitics, extracted in the FF session
``bpa_func_slow.sdc``   function mode at SS, resolved on the final design
``bpa_func_fast.sdc``   function mode at FF
``bpa_shift_slow.sdc``  shift mode at SS
``bpa_shift_fast.sdc``  shift mode at FF
======================  =====================================================

All but the SDCs are copies of the views (``make vt-views``, or ``make views``
for ``bpa``). ``flow/views.tcl`` writes them in one OpenROAD session for each
corner with only that corner loaded, because with both loaded the FF model took
the SS clock-to-output delays. Each session extracts the routed database and
writes its SPEF, and the kit's single set of extraction rules gives both files
the same values. The Liberty views come from ``write_timing_model`` on the
function-mode SDC with the ``set_driving_cell`` calls held back, since the
model would otherwise count the driving cell of the clock port into each arc.
``scan_en`` is left free there, as in the flow, so the views hold the scan
arcs.

The mode SDCs are ``flow/bpa_func.sdc`` and ``flow/bpa_shift.sdc`` as OpenSTA's
``write_sdc`` resolves them on ``bpa.v`` and the SPEF of one corner, in a
session with only that corner's libraries (``flow/handoff_sdc.tcl``), with each
mode's case analysis on ``scan_en``. The port budgets count from the mean clock
arrival at the registers (``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``, see
``signoff help timing``), so they appear as ``set_input_delay`` and
``set_output_delay`` with ``-reference_pin`` on a register whose clock arrives
at the mean. That register differs between corners and modes, so each mode
has one file for each corner, and a parent must read the file of the corner
it analyzes. In ``bpa_func_slow.sdc`` the registers are
``ingest.g_bank[0].bank.write_sum[126]`` for ``clk`` and
``ring.config_hold[76]`` for ``ring_clk``. At FF the first arrives 8.1 ps
after the mean.

Note that OpenSTA passes no rising edge through a clock gate whose ``SE`` is
held at 1, so in shift mode it leaves the registers behind the clock gates
untimed. ``flow/handoff_sdc.tcl`` therefore sets the budgets before it applies
the case analysis on ``scan_en``. Resolved the other way round, the shift-mode
mean left those registers out, the reference moved 14 ps early, and hold at
``scan_in[7]`` read -6.7 ps at FF against the +6.3 ps of sign-off (first
attempt of handoff-1). A parent that times shift mode in OpenSTA sees the same
gap in its own registers' coverage.

The GDS holds the eight ``fakeram_256x128`` instances as empty cells, because
the kit has no layout for them. LVS in sign-off took them as black boxes with
their LEF pins (signoff-8, signoff-vt-5).

``make handoff-check`` reads the set back. It compares the LEF and GDS outline
and pins with the port table of ``interface.rst``, and the port slack of each
Liberty view with that of the extracted netlist at the same corner, both in
OpenSTA without derates. It then reads each mode SDC alone onto the netlist
and SPEF of each corner. On the delivered set (handoff-3) every pin and
supply strap agreed, and the input arcs of both views equalled the netlist's
to 0.1 ps. The clock-to-output arcs read 12 to 16 ps later than the netlist's
latest arrival at SS and 5 to 7 ps at FF. A view holds one clock-to-output
table, which serves hold as well, so the view puts the earliest change of an
output up to 39 ps later than the netlist at SS and 19 ps at FF. That is
optimistic for hold at the parent (see Port timing). The function SDCs alone
gave +8.7 ps setup and +14.9 ps hold at SS and +5.5 ps hold at FF, as
sign-off did (signoff-vt-5). Their worst setup at FF, +321.5 ps, compares
with sign-off's output setup there (+321.2 ps; +335.0 ps at the registers).
The shift SDCs read better hold than sign-off (+25.3 ps at SS, +9.9 ps at
FF, against +14.9 and +5.5 ps). OpenSTA leaves the registers behind clock
gates untimed in that mode (see above), which is the likely cause; the paths
were not traced.

The figures of this note that depend on the layout come from the delivered
set of the RTL of 20ca7b5 (route-7 and vt-5), as ``make integration-figures``
printed them (figures-3), unless a sentence names another run. The target
recomputes them from
a hand-off set (``INTEGRATION_SET``, by default ``build/handoff/bpa_vt``), the
scan chain file and ``flow/bpa_func.sdc``, and writes them under the headings
of this note to ``build/handoff/check/integration_figures.txt``. Each OpenSTA
session reads the netlist and the SPEF of one corner. The script stops with a
FAIL line on a missing file, Liberty group or port rather than print a figure
it could not compute.

Outline and pins
----------------

The die is 304.560 x 152.280 um (46,378.4 um2) with its origin at (0, 0), and
the core is 300.240 x 147.960 um at (2.160, 2.160) with 548 rows of 0.270 um
(``plan.rst``, Size and outline). The die is 5,640 sites of 0.054 um wide and
564 rows high. ``bpa.lef`` gives ``SIZE 304.56 BY 152.28`` with no ``ORIGIN``
and no ``SYMMETRY`` statement.

Each signal pin sits on the die edge, 0.240 um deep, with its centre on a
routing track. The M4 (horizontal) and M5 (vertical) tracks start at 0.012 um
and repeat every 0.048 um (``flow/pins.tcl`` and the kit's
``make_tracks.tcl``). The figures are read from ``bpa.lef`` of the vt-5 views.

======  =====  =====  ==============  ====================================
edge    layer  pins   pin (x by y)    span of pin centres (um)
======  =====  =====  ==============  ====================================
west    M4     161    0.240 x 0.024   y 2.604 to 149.676, pitch 0.912/0.960
east    M4     149    0.240 x 0.024   y 2.652 to 149.628, pitch 0.960/1.008
north   M5     55     0.024 x 0.240   x 12.204 to 292.380
south          none
======  =====  =====  ==============  ====================================

The west edge carries the estimate stream from the top down: ``est_tvalid`` (y
149.676), ``est_tuser[31:0]`` (148.764 to 120.252) and ``est_tdata[127:0]``
(119.340 to 2.604). The east edge carries the report stream in the same way:
``rpt_tvalid`` (149.628), ``rpt_tlast`` (148.620), ``rpt_tuser[18:0]`` (147.660
to 129.756) and ``rpt_tdata[127:0]`` (128.748 to 2.652). The north edge holds
the rest, at these x centres:

- ``scan_en`` 148.284, ``rst_n`` 150.300 and ``clk`` 152.268, at the middle
  of the edge.
- The ring group from 162.300 to 183.276 on a 1 um step: ``ring_clk``,
  ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[0]`` to ``[7]``,
  ``ring_out_valid``, ``ring_out_data[0]`` to ``[7]``, ``scan_in[15]`` and
  ``scan_out[15]``. The ring node sits under these pins.
- A pair of pins for each clk scan chain, above the chain's slice of the
  core (see Scan).

The abstract obstructs every layer from M1 to M9 over the die, except a strip
0.325 um tall along the south edge where the layout has no shape.

Clocks
------

``clk`` feeds every core register, the eight SRAMs and the clock gates.
``ring_clk`` (100 MHz, asynchronous to ``clk``) feeds only the ring node, 429
flops. Both trees are built of ``BUFx12_ASAP7_75t_R``. The table gives the
latency of the rising edge at the flops, midway between early and late, with a
``BUFx4_ASAP7_75t_R`` driving the pin as the SDC assumes. It comes from
``make clock-check-final`` of route-7, on the closed design with the SPEF of
its views.

=========  ======  ======  =======  ======  =======
clock      corner  min ps  mean ps  max ps  skew ps
=========  ======  ======  =======  ======  =======
clk        SS      455.3   503.8    582.2   126.9
clk        FF      238.3   269.6    315.2   76.9
ring_clk   SS      144.4   148.7    151.4   7.0
ring_clk   FF      76.4    79.6     81.9    5.6
=========  ======  ======  =======  ======  =======

The delivered set's netlist and SPEF give the same figures at both corners,
as the recovery left the clock network alone. With an ideal edge at the pin,
as the Liberty views see it, the ``clk`` mean is 465.6 ps at SS and 256.4 ps
at FF, and the ``ring_clk`` mean 126.3 and 71.3 ps. The views give the
rising edge as ``min_clock_tree_path`` and ``max_clock_tree_path``, 409.6 and
554.5 ps for ``clk`` at SS and 220.9 and 307.7 ps at FF, 118.0 and 133.2 ps for
``ring_clk`` at SS and 66.1 and 75.6 ps at FF. The ``clk`` pin presents 12.70
fF at SS and the ``ring_clk`` pin 6.33 fF.

The port budgets count from the mean arrival, so the port registers must sit
close to it. Their spread about the mean with the BUFx4 driver is:

=========  ======  ===============  ================
clock      corner  input registers  output registers
=========  ======  ===============  ================
clk        SS      -21.7 to +16.4   -19.5 to +10.2
clk        FF      -12.4 to +8.4    -10.9 to +5.3
ring_clk   SS      -4.0 to +2.7     +0.5 to +2.1
ring_clk   FF      -3.2 to +2.3     +0.1 to +2.3
=========  ======  ===============  ================

All 511 port registers lie within the flow's bar of 30 ps at both corners
(clock-check-final, route-7). The earliest at SS is ``ingest.in_data[69]``
(``est_tdata[69]``), 21.7 ps early and 23.5 ps early with an ideal edge at the
pin; at FF ``ingest.tracker.d_match[24]`` (``scan_in[2]``), 12.4 ps early.
Sign-off's limit is 47.1 ps (signoff-8). The closure ECO's port-register
round gave five registers that had been 24.6 to 31.6 ps early at SS a delay
stage of the tree's buffer ahead of their clock pins (doc/plan.rst, Closure
ECO). The SRAM clock pins lie from -23.8 to +17.1 ps about the mean at SS.

The parent must present ``clk`` at the block pin so that the arrival at the pin
plus the block's mean insertion equals the arrival at the parent's flops that
talk to the block. With a BUFx4-like edge the pin must be reached 503.8 ps
before those flops at SS and 269.6 ps at FF, or 465.6 and 256.4 ps for an ideal
edge. Inside the block the insertion shrinks by a factor of 1.87 from SS to FF,
and a parent tree that scales differently will show the difference as skew at
the ports. ``ring_clk`` is balanced in the same way against the parent's ring
logic.

Port timing
-----------

The block was closed to the budgets below, each counted from the mean arrival
of its clock at the port registers (``flow/bpa_func.sdc``,
``flow/bpa_shift.sdc``). Each input is driven by a ``BUFx4_ASAP7_75t_R`` and
each output drives 4 fF. The uncertainty is 30 ps setup and 8 ps hold on
``clk``, 300 and 8 ps on ``ring_clk``.

==============================  ========  ===========  ============
ports                           clock     input ps     output ps
==============================  ========  ===========  ============
``est_*``, ``scan_in[14:0]``    clk       0 to 400
``rpt_*``, ``scan_out[14:0]``   clk                    0 to 470
``ring_in_*``                   ring_clk  0 to 4000
``ring_out_*``                  ring_clk               0 to 4000
``scan_in[15]``                 ring_clk  0 to 400
``scan_out[15]``                ring_clk               0 to 470
each port, shift at 5000 ps     its own   0 to 2000    0 to 2000
==============================  ========  ===========  ============

The resets are bounded from the pin to their synchronizers, ``rst_n`` by 941.18
ps and ``ring_rst_n`` by 10 ns, without clock latency and without a hold check.
``rst_n`` meets its bound by 457.3 ps at SS.

The Liberty views of vt-5 state these ports as below. Setup and hold take the larger of the
rise and fall constraint over the ports of a row, and clock-to-output is
interpolated at 4 fF, the load of the budgets.

====================  ================  ===============  ===============
ports                 arc               SS ps            FF ps
====================  ================  ===============  ===============
``est_*``             setup, worst      -187.3           -128.3
``est_*``             hold, worst       359.3            204.3
``rpt_*``             clock to output   613.5 to 737.9   324.3 to 371.1
``ring_in_*``         setup, worst      633.1            299.5
``ring_in_*``         hold, worst       52.3             29.5
``ring_out_*``        clock to output   283.8 to 326.2   146.7 to 161.0
``scan_in[14:0]``     setup, worst      -178.7           -121.4
``scan_in[14:0]``     hold, worst       353.7            208.6
``scan_out[14:0]``    clock to output   574.6 to 738.4   312.2 to 380.6
====================  ================  ===============  ===============

The worst setup is at ``est_tdata[112]`` at SS and ``est_tvalid`` at FF, and
the worst hold at ``est_tuser[31]`` at both corners. The arcs count from the edge at the ``clk`` pin, so they contain
the block's insertion delay. OpenSTA reads them that way with propagated
clocks, and with ideal clocks it moves the checks back by the
``min_clock_tree_path``.

Moved to the pin with the ideal-edge mean, and before the parent's uncertainty,
the budgets promise ``est_*`` data stable from 75.6 ps before to 465.6 ps after
the capturing edge at SS. The Liberty asks for stable data from 187.3 to 359.3
ps after that edge. At FF the budgets give 284.7 ps before to 256.4 ps after,
against 128.3 to 204.3 ps after. On the outputs the budgets allow a
clock-to-output from 465.6 to 936.7 ps at SS and from 256.4 to 727.6 ps at FF,
which holds the ranges of the table.

The views carry one delay for each arc, without the early and late spread that
the SDC's 5% derates give the block's own analysis. We measured the gap by
timing the delivered netlist and SPEF with zero port delays at the pin,
drivers held back, and comparing each port with its arc. The ``est_*`` setup
and hold constraints of the views are 27 to 35 ps looser at SS and 15 to 18
ps at FF. The ``rpt_*`` clock-to-output is up to 34 ps shorter than the
block's late figure and up to 71 ps longer than its early one at SS (18 and
35 ps at FF). The parent must
therefore derate the block's arcs, delays and checks alike, as it derates its
cells, or time the ports flat on the netlist and SPEF.

In function mode ``scan_en`` must be held at 0, as the function-mode SDCs do by
case analysis. The views still carry its arcs from the flow's 5 ns bound, and
the setup arc (1388.7 ps to ``clk`` at SS for a rising input) cannot be met in a core period, so
the parent's function constraints must hold the pin constant too. ``rst_n`` and
``ring_rst_n`` carry only a setup arc (-364.3 and -60.6 ps at SS for a rising
input, -373.2 and -69.6 ps for a falling one) and must stay
asynchronous in the parent's constraints.

The views state no slew or capacitance limit at the ports. The budgets assume
4 fF on each output, and at the largest load of the tables (92.16 fF) the
output slew reaches 658.1 ps at SS, so the parent should buffer the outputs
close to the pins.

Resets
------

Each reset passes a two-flop synchronizer in its own domain, and the core
registers reset synchronously, so both clocks must run while a reset is
asserted. At power-up both resets must be held low together for at least 200
ns with both clocks running. The edges are given in the section Resets of
``interface.rst``.

- Core reset alone. The estimate port stays closed for 64 edges, so the first
  beat accepted is the one at edge ``r + 64``, and beats before it are ignored
  without being counted. ``rpt_tvalid`` is low from edge ``a + 3`` until the
  first report after the reset. The ring goes on forwarding and answering, and
  its registers keep their values. The counters are cleared, and the copy that
  the ring reads follows them within 200 ns, since the copy handshake has no
  reset (``rtl/bpa_ring.sv``).
- Ring reset alone. The ring registers return to their reset values, the
  first byte accepted is the one at ring edge ``r + 2``, and ``ring_out_valid``
  is low from ring edge ``a + 3`` until a byte is forwarded. The core, its
  tables and its traffic go on, and its copy of the configuration follows the
  reset values within 200 ns of ring edge ``a + 2``.

The copies are reset apart or together. When the ring runs through both, bytes
for the second copy are lost while the first is in ring reset, because the
first forwards nothing until its first accepted byte.

Power
-----

The supply pins of the block are its M8 and M9 straps (``flow/pdn.tcl``). They
are 1.6 um wide, in VSS and VDD pairs with 1.6 um between the two, on a pitch
of 16.2 um. The first VSS strap is centred 4.0 um from the core origin, at 6.16
um. The coordinates below are the strap edges in ``bpa.lef``, with ``k``
counted from 0.

======  ==========  ======  ==========================  ====================
layer   direction   rail    strap                       extent
======  ==========  ======  ==========================  ====================
M9      vertical    VSS     x 5.36 + 16.2k, k to 18     y 2.151 to 150.129
M9      vertical    VDD     x 8.56 + 16.2k, k to 18     y 2.151 to 150.129
M8      horizontal  VSS     y 5.36 + 16.2k, k to 8      x 2.16 to 302.40
M8      horizontal  VDD     y 8.56 + 16.2k, k to 8      x 2.16 to 302.40
======  ==========  ======  ==========================  ====================

Inside the block, M5 straps 0.12 um wide on a 5.4 um pitch (2.7 um over the
SRAMs) reach the M1 and M2 rails of the rows and the M4 supply pins of the
SRAMs. M6 and M7 carry only the via stacks to M8.

Sign-off's static IR drop took each rail's 19 M9 straps as ideal sources over
their whole shape, at TT 0.7 V with 77.4 mW on the workload (signoff-8). Each
SRAM counts as 3.5 mW (``signoff/bpa.limits.toml``), 28 mW of the total.

=====  =================  ============  ========================
rail   block, signoff-8   signoff-vt-5  left to the parent at 3%
=====  =================  ============  ========================
VDD    1.05% (7.31 mV)    1.04%         1.95% (13.7 mV)
VSS    0.83% (5.79 mV)    0.83%         2.17% (15.2 mV)
=====  =================  ============  ========================

Drops add down a hierarchy, so the requirement of at most 3% per rail leaves
the parent's grid the last column, measured at the M9 straps of both copies.
The parent must connect every M9 strap along its length, since the block's
figure assumes the whole strap at the supply. The abstract obstructs M1 to M9
everywhere else, M8 included, but leaves the Pad layer above M9 open, so the
parent can cross the copies on Pad and drop V9 cuts onto the M9 straps.

Placing the two copies
----------------------

The kit's routing layers alternate from M1 vertical to M9 vertical. M4 and M5
have a 48 nm pitch and M8 and M9 an 80 nm one (``asap7_tech_1x_201209.lef``). A
copy may be placed in N, MX or MY. It must not be rotated by 90 degrees,
because every layer of the block would then run across its preferred direction
and the M4 pins would need a vertical approach.

============  ====================================  ==========================
orientation   what moves                            origin grid (um)
============  ====================================  ==========================
N             nothing                               x 0.432k, y 2.16k
MX            north pins to the south edge          x 0.432k, y 2.16k
MY            est stream east, rpt stream west      x 0.216 + 0.432k, y 2.16k
============  ====================================  ==========================

MX also reverses the pin order on the west and east edges and the order within
each M8 pair. MY reverses the pin order on the north edge and the order within
each M9 pair.

The grid keeps the pins on the parent's tracks, assuming that the parent's M4
and M5 tracks also start 0.012 um from its origin. For N and MX the origin must
lie on a multiple of 0.048 um in x and y (the 152.28 um height is 3,172.5 M4
pitches, so MX needs no offset in y). For MY it must lie 0.024 um off that grid
in x, because the 304.56 um width is a whole number of M5 pitches while the
first track sits 0.012 um in. The table's grid adds the site width (0.054 um)
and two rows (0.54 um), so that the parent's rows stay whole and keep their
rail order around the copy. The rows of the block start 2.16 um inside its edge
and connect to nothing outside.

No shift restores the order of a reversed pair, so an MY copy needs a
separate set of parent M9 straps, while an MX copy keeps the M9 straps of an N
copy at the same x. A floorplan that stacks the copies can place the upper one
in MX, so that both north edges face the channel between them. Clocks, resets,
scan and the ring (``ring_out`` of one copy to ``ring_in`` of the next) then
share that channel, and one pattern of M9 straps serves both copies.

``bpa.lef`` declares no ``SYMMETRY``, so a tool that checks it will accept the
copy in N only. A mirrored copy needs ``SYMMETRY X`` or ``SYMMETRY Y`` added to
the abstract.

Scan
----

The block has full scan in 16 chains. Chains 0 to 14 run on ``clk`` and chain
15 on ``ring_clk``, so no chain mixes domains. The SRAMs are not scanned. The
flops are ``SDFH`` cells, which have a QN output only, and each link takes QN
to the next SI. A chain therefore inverts once per flop, and the tester sees
the pattern inverted at ``scan_out`` when the chain length is odd. Each
``scan_out`` is driven by a ``BUFx2_ASAP7_75t_R`` beside the pin.

=======  ========  =====  ==========  ===========  =============
chain    clock     flops  scan_in x   scan_out x   at scan_out
=======  ========  =====  ==========  ===========  =============
0        clk       905    12.204      13.212       inverted
1        clk       905    29.292      30.300       inverted
2        clk       905    46.380      47.388       inverted
3        clk       905    63.468      64.428       inverted
4        clk       905    80.556      81.516       inverted
5        clk       905    97.596      98.604       inverted
6        clk       905    114.684     115.692      inverted
7        clk       905    131.772     132.780      inverted
8        clk       905    188.844     189.852      inverted
9        clk       905    205.932     206.940      inverted
10       clk       905    223.020     224.028      inverted
11       clk       904    240.108     241.116      as shifted in
12       clk       904    257.196     258.204      as shifted in
13       clk       904    274.284     275.292      as shifted in
14       clk       904    291.372     292.380      as shifted in
15       ring_clk  429    182.268     183.276      inverted
=======  ========  =====  ==========  ===========  =============

Lengths and polarity come from ``scan_chains_cts.txt`` and from the scan shift
simulation of route-7 (``make scan-sim`` on the closed design's routed netlist,
14,000 flops, 1,105 cycles). The recovery keeps every flop, link and pin.

In shift, ``scan_en`` is high, the clock gates are open (their ``SE`` is on
``scan_en``) and both clocks run at 200 MHz (5000 ps) from separate sources.
The shift budgets are in the table of Port timing. The scan arcs of the views
do not depend on the period, so they serve shift as well as function.

Margins left to the parent
--------------------------

Hold at the block alone is +14.9 ps at SS, +13.2 ps at TT and +5.5 ps at FF
(signoff-8); signoff-vt-5 reads the same at SS and FF and +15.2 ps at TT. The
worst hold at FF is the port path from ``scan_in[4]`` into the SI pin of
``ingest.tracker.sweep_ahead_select[51]``, whose clock the port-register
round delayed; the worst register path there is
``ingest.tracker.flight_valid[0]`` into the SI pin of
``ingest.g_bank[0].bank.asm_rd_data[84]`` (+6.1 ps, figures-3). At TT the
worst is ``est_tuser[31]`` into ``ingest.in_sideband[31]`` for ``bpa`` and
``ingest.in_data[97]`` into the SI pin of ``ingest.in_data[126]`` for
``bpa_vt``.
The flow repairs hold with a 10 ps margin after the clock trees
(``HOLD_SLACK_MARGIN``), meant for the slack a parent sees, but the closure
rounds on the routed wires repair to 10 and 4 ps and then keep a floor of 3 ps
at FF. What is left is the 5.5 ps above. A parent's flat timing brings its edge
at the pin, its derates and its pessimism removal, and may read hold inside the
block a few ps worse than the block alone. Setup at SS is +9.6 ps for ``bpa``
(signoff-8) and +8.7 ps for ``bpa_vt`` (signoff-vt-5).

``fakeram_256x128`` has a typical Liberty view only, which serves both corners,
and the SDC derates its cell delays by 0.90 early and 1.10 late. The figures
that rest on that model are:

- The SRAM paths of ``bpa_vt``. Write setup is +110.8 ps and read setup
  +528.6 ps at SS, write hold +9.3 ps and read hold +132.1 ps at FF.
- The SRAM leakage, 1,031.2 uW of the 1,063.3 uW of ``bpa_vt`` at TT (vt-5).
- The power, 77.4 mW for ``bpa`` and 77.3 mW for ``bpa_vt`` at TT (signoff-8
  and signoff-vt-5).
- The IR drop, with each SRAM taken as 3.5 mW.

Not checked
-----------

- The set has not been read into a parent design, and no copy was placed
  flipped in any tool.
- The IR drop of the parent grid down to the M9 straps was not measured, and
  no TT Liberty view is delivered.
- The gap between the views and the block's derated timing was measured on the
  ``est_*`` and ``rpt_*`` arcs only.
