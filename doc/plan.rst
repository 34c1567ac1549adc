Beam power assembler: plan
==========================

The beam power assembler (``bpa``) sits after the channel estimator of the
massive-MIMO radio unit. It accumulates per-beam SRS power for every hop in
eight SRAM banks, keeps the newest committed hop of each user and subband, and
sends one report per ready user to the weight calculator: 64 assembled beam
powers and the indices of the eight strongest beams. The radio unit carries two
instances, one per 100 MHz carrier. Each is one flat macro in ASAP7, closed at
1.0625 GHz (941.18 ps) at SS 0.63 V 100 C.

What is seen at the ports and registers is specified in ``interface.rst``. This
document covers how the block is built, and derives its sizes and margins.

Data flow
---------

Estimates enter on the west edge, one 128-bit beat per cycle with no
backpressure. Each beat carries four beams. The power stage squares and adds I
and Q and drops 7 bits, giving 25-bit powers. The record tracker decides, at
the first beat of every PRB-group block, which record the block accumulates
into, and at the last beat of a hop whether the hop commits. The beat's four
powers are added into one 128-bit word of one bank by read-modify-write.

When a commit leaves a user ready, the user becomes pending. The assembly
scheduler takes pending users round-robin, snapshots their records, reads the
records' words from the banks in the cycles that ingest leaves free, and feeds
the lanes. The lanes scale each beam sum by its subband's coefficient, add over
subbands, round and saturate. The report formatter sends the 16 power beats
and the top-8 selector beat on the east edge.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``bpa_ingest``
     - input registers, framing, drop guard after truncation, port closure
       after reset, bank commands and bank busy forecast
   * - ``bpa_power``
     - ``I*I + Q*Q >> 7`` for four beams, two stages
   * - ``bpa_tracker``
     - in-flight table (32 entries), user table (24 x 4), free list (128
       records), newest stamp, record sweep, leases, commit decision
   * - ``bpa_bank``, ``bpa_bank_ram``
     - one bank each: SRAM wrapper, read-modify-write with saturating adds,
       assembly read port
   * - ``bpa_assembly_sched``
     - pending set, readiness, round-robin choice, snapshot, lease signals,
       bank reads in a window of beam groups, output pacing
   * - ``bpa_coef``
     - exact coefficient ``floor((2w + n) / (2n))`` for each subband
   * - ``bpa_lane``
     - multiply, accumulate over subbands, round half up, saturate
   * - ``bpa_top8``, ``bpa_report``
     - sorted top 8 and the report beats
   * - ``bpa_ring``
     - ring node, configuration registers, counters, both clock crossings
   * - ``bpa_clock_gate``, ``bpa_sync``
     - ICG cell wrapper, two-flop synchronizer

Memory map
----------

A record holds 64 beams of 32-bit sums, which is 16 words of 128 bits. Beam
group ``g`` (beams ``4g`` to ``4g + 3``) of record ``r`` lives in bank
``g mod 8`` at word address ``{r[6:0], g[3]}``. Each bank therefore holds two
words of every record, and 8 banks of 256 words hold exactly 128 records.
Within a word, bits ``[32j+31:32j]`` belong to beam ``4g + j``.

Consecutive beats of a block step through the banks in order, so ingest visits
a bank once every eight beats and never collides with itself. A block always
starts at bank 0 and ends at bank 7, so a complete block followed by the next
block keeps the step. A truncated block breaks it, which is why a block start
fewer than 8 edges after a truncated block's last beat is dropped.

Ingest pipeline
---------------

The stage table counts cycles from the edge ``e`` at which a beat enters.

.. list-table::
   :header-rows: 1

   * - cycle
     - ingest
     - tracker
   * - ``e``
     - input register, framing
     -
   * - ``e+1``
     - power stage 1
     - in-flight lookup
   * - ``e+2``
     - power stage 2
     - admission or commit decision, allocation, frees
   * - ``e+3``
     - bank read on the SRAM pins
     - tables show the result, commit signalled
   * - ``e+4``
     - SRAM read data
     -
   * - ``e+5``
     - saturating add
     -
   * - ``e+6``
     - bank write on the SRAM pins
     -

Every admission, commit, release and allocation is made in the single decision
cycle ``e+2``, one beat per cycle, so the tracker applies them in beat order.
Where two events of consecutive beats meet in the lookup and decision stages,
the second sees the first through bypasses, never through a stall.

A bank is busy in cycle ``e+3`` for the read and ``e+6`` for the write of every
beat of every block that framing accepts, including blocks that admission later
drops and first blocks, which need no read. Marking them all keeps the busy
pattern regular: two busy cycles in any six for one bank, as shown below.

Slot stamps
-----------

Stamps are 14 bits, so they go round once in 16,384 slots (8.192 s at 0.5 ms
a slot). The estimator sends hops from up to four slots out of order, so in
normal traffic every block lies within a few slots of ``N``. The tracker's
limits follow from that spread:

- A hop or block 9 or more behind ``N`` is stale, which is twice the spread.
- A block 17 or more behind ``N`` cannot be a late block of the traffic in
  progress, since it lies further back than any stale one. It follows a pause,
  and ``N`` takes its stamp like that of a newer block. Only blocks 9 to 16
  behind ``N`` are dropped as stale, so a block a little later than the stale
  limit never moves ``N``.
- A committing hop lies within 8 of ``N`` and the window is at most 7, so a
  record 16 or more behind ``N`` can make no hop a discard, and it joins a
  report only when a commit on a subband at or above the hop count makes its
  user pending. A move of ``N`` by 17 or more therefore expires every
  committed record at once, which costs one clear of the 96 valid bits and no
  report in steady traffic.
- Moves of up to 16 leave records in force, and the sweep clears those more
  than 1024 behind ``N``, one entry per admission. Between two visits to an
  entry ``N`` moves at most 96 x 16 = 1,536 slots, so a record is at most
  2,560 behind ``N`` when the sweep sees it and never goes round the circle.

An expired entry keeps its record until the sweep or a commit takes it, since
the free list takes one release a cycle and expiry may hit all 96 entries. The
user table therefore has two bits an entry: ``table_valid`` (live) and
``table_holds`` (owns a record). The far move is decided in the lookup stage
with the move of ``N``, so the decision stage only clears the valid bits. The
stamps cannot tell a pause of ``P`` slots from one of ``P mod 16384``, and
``interface.rst`` states what the block does near a whole number of laps.

Assembly and the report timing
------------------------------

Assembly reads ``LANES / 4`` words per cycle, one beam group's words in
subband order. Ingest holds at most two banks in a cycle, one read and one
write. The scheduler keeps a window of three beam groups (four at
``LANES = 8``) and each cycle reads the oldest group in the window whose bank
ingest leaves free.

Latency
~~~~~~~

With the engine free, a committing beat that enters at ``e`` gives a first
report beat at ``e + F``.

.. list-table::
   :header-rows: 1

   * - cycles
     - step
   * - ``e`` to ``e+2``
     - input register, lookup, commit decision
   * - ``e+3``
     - table shows the commit, readiness evaluated
   * - ``e+4``
     - pending set, round-robin choice
   * - ``e+5``
     - snapshot read and check (cycle ``C0``)
   * - ``e+6`` to ``e+11``
     - the ``H`` reads of beam group 0 on the pins, two stalls at most
   * - ``e+13``, ``e+14``
     - bank read register, transport register at the lanes
   * - ``e+15`` to ``e+17``
     - multiply (two stages), accumulate
   * - ``e+18``
     - round, saturate, output register
   * - ``e+19``
     - first beat leaves

So ``F = 19``, within the bound of 20, with no spare stage. The stall bound
comes from the bank pattern: ingest reads a bank at most once in eight cycles
and writes it three cycles after each read, so any six consecutive cycles hold
at most two busy cycles of one bank, and the four reads of beam group 0 finish
within six. At ``LANES = 8``, beam groups 0 and 1 are read side by side from
banks 0 and 1 with the same bound, so ``F`` is the same. ``LANES = 2`` would
need eight lane cycles for the 16 products of beam group 0 and cannot meet the
bound.

The first beat is padded to the worst case, so the latency is one number. The
coefficients are computed beside the first reads: the snapshot gives the
counts and stamps in cycle ``e+6``, the weight and a reciprocal constant are
looked up in ``e+7``, and the two-stage multiply gives the exact quotient in
``e+9``. The first word of subband 0 reaches the lanes in that same cycle when
it is read without a stall, so the coefficient is just in time.

Visibility
~~~~~~~~~~

The snapshot reads the user table in cycle ``C0 = t - 14``. A commit shows in
the table from cycle ``e + 3``, so the report with first beat ``t`` holds the
commits with ``e + 3 <= t - 14``, which gives ``V = 17``. The round-robin
choice is made one cycle earlier from the pending set, which a commit sets one
cycle after it shows, so the choice sees the commits up to ``t - F``. ``V``
and ``F`` differ because a queued report does not wait for the readiness and
choice stages.

Interval and pacing
~~~~~~~~~~~~~~~~~~~

A report needs ``16 * H`` word reads, 64 at ``H = 4``, which is 64 cycles at
``LANES = 4`` and 32 at ``LANES = 8``. Ingest blocks a given bank in at most
two cycles of eight, and the window lets the scheduler read another group's
bank in those cycles, so stalls are rare. We add 8 spare cycles, so the
interval is ``I = 256 / LANES + 8``: 72 at ``LANES = 4`` and 40 at
``LANES = 8``. The bench measures the interval under sustained ingest. Every report holds the engine for its whole interval, and power
beat ``g`` leaves no earlier than ``t + 16g / LANES``, so a report at ``H = 1``
spreads over the same interval as one at ``H = 4``. The latency bound therefore
holds for every hop count, and only one lease is ever active.

Leases
~~~~~~

The records that a report reads are leased from its snapshot until ``C0 + I``.
A record that is replaced or swept under a lease is released at the end of it.
An opening block is decided two cycles after it enters, so it sees the release
from ``t + I - 16``, which is ``L = 56`` at ``LANES = 4`` and 24 at
``LANES = 8``.

Record budget
~~~~~~~~~~~~~

The worst case needs 96 committed records, 32 in flight and 4 held by a lease,
which is 132 of 128. An opening block that finds no free record or entry is
refused and counted, and the interface document states this limit.

Configuration and counters
--------------------------

The ring registers are the master copy, on ``ring_clk``. The ring side holds a
copy of all its registers in a data register and raises a request. The core
side synchronizes the request, loads its own copy and raises the acknowledge,
and the handshake then repeats. The core copy is reset to the register reset
values by a core reset, and the estimate port stays closed for 64 cycles after
a core reset so that the first full copy (about 50 core cycles at most) lands
before any hop can commit. A reset on either side leaves the handshake in a
state from which the next complete round carries a full copy, so no write is
lost or repeated. The counters come back the same way in the other direction.

Size and outline
----------------

The first synthesis of the whole design at ``LANES = 4`` gave 79,498 cells
with the kit's default delay script; ``LANES = 8`` gave 97,333, nearly all of
the growth in the lanes. We keep ``LANES = 4``, the nearer of the two to the
planned 50,000 placed instances. The plan's estimate was low by about a factor
of two: the tracker alone is about 32,000 generic cells (5,100 flops in its
tables), the four lanes 20,000, the top-8 selector 11,000 and the eight banks
10,000.

The RTL is frozen at commit 4163978, and the outline is derived from its
synthesis. Synthesis gives 102,572 standard cells (12,694.6 um2, 13,906 flops),
and the eight SRAMs take 8 x 16.72 x 84 um = 11,235.8 um2. At 54% starting
utilization the core needs (12,694.6 + 11,235.8) / 0.54 = 44,315 um2. With the
die twice as wide as tall, a 2.16 um margin on every side (eight rows) and the
core on whole rows and sites, we get:

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - area (um2)
   * - core
     - 300.240
     - 147.960 (548 rows)
     - 44,423.5
   * - die
     - 304.560
     - 152.280
     - 46,378.4

The core is 0.24% larger than the target because of the rounding to rows and
sites, so the starting utilization is 53.87%. The outline is fixed in
``flow/config.mk`` (548 rows of 5,560 sites), and ``flow/floorplan_setup.tcl``
prints it with the starting utilization of the netlist at hand.

Commit 20ca7b5 changed the tracker (see Slot stamps) and the ring node. Its
synthesis gives 103,400 standard cells (12,775.3 um2, 14,000 flops), a
starting utilization of 54.05% in the frozen outline, which we keep.

The SRAM row is 84 um tall and stands on the south core edge, so about 64 um
of rows remain above it for the tracker tables, the ingest broadcast and the
read return. The row spans 8 x 16.72 um of macros and three 20 um channels
between the back-to-back pairs, about 194 um, which leaves west and east
columns of about 50 um for the ingest and power stage and for the lanes,
selector and report.

Protocol models
---------------

The record protocol is model-checked with rumur (``make model``, about ten
minutes on two threads, half of it compiling the 18 verifiers). The
message-level model runs every admission step, commit, discard, sweep and
lease atomically in beat order, on 2 users x 1 subband and on 1 user x 2
subbands, with 3 in-flight entries and 4 records. Stamps are scaled to 9
values with stale, move and sweep limits of 2, 3 and 4, and 9 is the smallest
circle on which no record can go round before the sweep returns to it
(4 + 2 x 2 < 9). It checks that every record is in exactly one place (free,
one open hop, one user-table entry, live or expired, or held by a lease), that
an entry stays live until the next far move, that a live record is at most 6
behind ``N`` (2,544 at full size) with an exact stamp, that a hop is discarded
only for a record as new as itself, that an assembly reads only the complete
data of the hop committed at its snapshot, and that every record can be freed
again. It leaves out the age window, the pending set and round-robin choice,
the coefficients and core resets. The shortest far move stands for all of
them, and a record's stamp is followed only while the record is open or live.

The pipeline model runs the tracker cycle by cycle (lookup in ``e+1``,
decision in ``e+2``, bank write of the last beat, snapshot in ``C0``, lease
end at ``C0 + I``) against an in-order reference tracker. The reference
expires and sweeps each record by the moves of ``N`` since its commit, while
the pipeline uses the far flag of the lookup, the table read of the cycle
before and the stamp compare. It passes with the bypasses stated above plus
one the plan did not state: the decision drops a lookup hit whose entry the
previous decision freed. Removing any bypass in turn gives a counterexample,
as do dropping the expiry, holding the release of an expired entry in the
snapshot cycle, admitting blocks two cycles apart, comparing stamps in the
sweep only when ``N`` moves, and a stamp circle one slot short. ``make model``
checks that each such variant is caught. Admissions two cycles apart leak a
record because the table read misses a far clear in the cycle it is taken, so
the sweep relies on framing, which keeps admissions eight cycles apart (the
RTL asserts at least three). For its state space the model uses one subband,
stale stamps one slot behind the newest, a sweep limit equal to the move limit
(2 of 5 stamps), one far move, a short interval and a short block. It follows
only the last write of a hop and judges a commit on the table as it stands,
not on the reads of the cycles before.

Clocks and resets
-----------------

- ``clk`` (941.18 ps) feeds every core register, the eight SRAMs and the clock
  gates. ``ring_clk`` (10 ns, asynchronous) feeds only the ring node.
- The crossings are the configuration copy and the counter copy, each held data
  qualified by a synchronized request.
- Each reset is synchronized in its own domain by two flops. Core registers use
  synchronous reset, because no ASAP7 scan flop has an asynchronous one.

Scan and clock gating
---------------------

- Full scan in 16 chains: 15 on ``clk`` and one on ``ring_clk``, so no chain
  mixes domains. Flops are swapped to ``SDFH`` by our own database script before
  placement and stitched by location after global placement. The SRAMs are not
  scanned. Shift runs at 200 MHz with ``scan_en`` high.
- Clock gates are ICG cells behind ``bpa_clock_gate``, with ``SE`` on
  ``scan_en``. The bank read registers, power stage, lanes, selector and report
  registers are gated by their valid.

Vt plan
-------

Synthesis and repair use RVT and LVT. SLVT is allowed only where repair needs
it, and stays at or below 35% of cells at every stage. The Vt recovery is an
ECO on the closed, routed database (``make vt-recovery``, flow/vt_recovery.tcl):

- LVT and SLVT cells are swapped to their RVT twins, which have the same
  outline and pins, so no cell moves and no wire changes. Clock network cells
  are RVT already and are left alone.
- Cells are taken in bands of falling setup slack at SS, on the parasitics
  of the closed design's hand-off views (300 ps down to 25 ps). After each band, every swapped cell whose
  own setup slack fell under 10 ps, or whose hold slack fell under 1 ps, goes
  back to its old master and is not tried again. Last, any swapped cell that
  drives a pin over its slew or capacitance limit, or drives the cell that
  does, goes back too.
- RVT must end at or above 30% of cells. ``make vt-report`` gives the Vt mix
  and the TT leakage of the closed and the recovered database.
- signoff/bpa_vt.toml signs the result off with the block's limits, and its
  ``[frozen]`` table holds the ports, logic, clock tree, placement, pins and
  every metal and via layer of the closed design.

Closure ECO
-----------

Global routing's parasitic estimate misses what extraction finds: on the
first routed pass, setup went from -0.05 ps to -55.5 ps, hold from +10.0 ps to
-16.0 ps, and 68 pins broke the slew limit at SS. The last repair therefore
runs on the routed database, ahead of the finish stage (``make eco``), in
rounds. Each round:

- extracts the routed wires in a session of its own (flow/eco_extract.tcl),
  since extraction re-encodes the wires in memory and a database written
  after it is one the detailed router cannot read;
- reads that SPEF at both corners, upsizes the driver of any clock net with a
  sink over 64 ps at SS (about 60 ps at TT, where the clock slew limit
  applies), then repairs slew and capacitance, setup and hold with the
  round's margins (flow/route_eco.tcl);
- legalizes with every unchanged cell locked, removes the wires of every net
  whose pins changed and routes those nets globally;
- routes in detail in a second session (flow/route_eco_drt.tcl), since the
  timing data of both corners and the detailed router together outgrow the
  machine's memory, and fills again.

.. list-table::
   :header-rows: 1

   * - round
     - setup margin
     - hold margin
     - slew and capacitance margin
     - extra hold at the SRAM clock pins
     - detailed route
   * - 1 (``5_4_eco``)
     - 5 ps
     - 10 ps
     - 0%
     - none
     - every net again, from the global routes
   * - 2 (``5_5_eco``)
     - 8 ps
     - 4 ps
     - 10%
     - 6 ps
     - the changed nets, their neighbours' nets and the nets of two named flops
   * - port registers (``5_5_port``)
     - none
     - none
     - none
     - none
     - the changed clock nets and their neighbours' nets
   * - 3 (``5_6_eco``)
     - 5 ps
     - hold at FF kept over 3 ps
     - none
     - none
     - none: Vt swaps alone

The first round routed every net again because its repair session had
extracted in memory (route-3). The second round keeps one free site beside
each changed cell and routes only the changed nets and the nets of their
neighbours, so the clock wires stay. When that incremental route stops with
DRT-1231 on a pin without access point, the instances of the pins that the
log names have their nets routed from scratch and the route is tried again
(ECO_ROUTE in flow/flow.mk); route-3 met it on the scan pins of two
unchanged flops, far from any changed cell. The third round moves the cells
of failing setup paths one Vt step faster (flow/eco_vt_setup.tcl), which
changes no wire. ``make eco`` runs the three rounds and, between the second
and the third, the port-register round.

The port budgets count from each clock's mean arrival, and the clock check
holds every register on a port path within 30 ps of it. The tree stage aims
them within 12 ps on estimated wires (flow/cts_post.tcl), but the routed wires move
them: in route-6 the ``est_tvalid`` register went from -12.0 ps after the tree
to -31.6 ps at SS after extraction. The port-register round
(flow/eco_port_clock.tcl) reads the second round's routed database with its
extracted wires at SS alone, where the offsets are about twice those at FF,
and gives each port register more than 22 ps early one delay stage of the
tree's buffer per 32 ps of offset, at least one, ahead of its clock pin. The
new stages are legalized with every other cell locked, and the changed clock
nets and their neighbours' nets are routed again as in the second round. A
late port register cannot be mended by delay, and the round only reports it.
The 22 ps window leaves 8 ps of the 30 ps bar for the new wires and the third
round.

Margins from the measured slack movement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A round's margin has to cover how far slack moves between the round's
repair and sign-off. Two things move it: the round's new detailed route, and
the difference between the analysis in the ECO session and the one that
sign-off runs. Measured in route-3 and signoff-5, each figure from the ECO
session's report after repair to the next reading of the same paths:

.. list-table::
   :header-rows: 1

   * - step
     - wires changed
     - setup at SS
     - hold at SS
     - hold at FF
   * - round 1's detailed route
     - every signal net, from the global routes
     - +5.8 to -7.7 ps (-13.5)
     - not recorded
     - repaired to a 10 ps margin, then -32.6 ps (-42.6 if the repair met its
       margin; the repaired figure was not recorded), on one SRAM input whose
       clock leaf moved
   * - round 2's detailed route (ECO session to ECO session)
     - 125 changed nets, 1,808 neighbour nets, the nets of two flops
     - +8.8 to -60.9 ps (-69.7, the tracker's ``row_ahead`` paths)
     - 17.2 to 14.9 ps (-2.3)
     - 4.3 to 8.7 ps (+4.4)
   * - round 3 to sign-off (no wire changed)
     - none
     - +5.9 to +5.9 ps (0.0)
     - 14.9 to 21.0 ps (+6.1)
     - 8.7 to 6.3 ps (-2.4)

No margin that a repair can reach bounds a full or an incremental detailed
route's setup movement: hold margins of 12 ps (15 ps more at the SRAMs)
already added 979 hold buffers in round 2. So the margins are set for the
round whose movement they must bound, and the last round changes no wire:

- Round 1's margins (5 ps setup, 10 ps hold) bound nothing that its full
  route moves; rounds 2 and 3 repair what is left on the routed wires.
- Round 2's hold margin, 4 ps, bounds the hold movement measured for an
  incremental route (-2.3 ps at SS, +4.4 ps at FF); its 6 ps more at the
  SRAM clock pins is kept from the measured -42.6 ps of a clock leaf that a
  route moved. Its setup margin, 8 ps, bounds nothing: the measured -69.7 ps
  is left to round 3.
- Round 3 changes no wire, so only the analysis difference moves its slack:
  0.0 ps of setup at SS, so its 5 ps setup margin bounds it; -2.4 ps of hold
  at FF, so it keeps the worst hold at FF over 3 ps (``ECO3_MARGINS``, 2 ps
  in route-3, which the measured -2.4 ps would have undercut).

These are measured on one netlist, from one pair of routes each; route-4,
the rebuild from an empty folder, measured the same within 0.7 ps (round 2's
route: +8.8 to -60.2 ps of setup). Another netlist's route can move more. What bounds the result is that the last round changes
no wire: a setup path that a Vt step cannot recover, or a hold path that the
third round's hold floor blocks, fails sign-off and is listed.
