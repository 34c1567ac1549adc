Beam power assembler: interface
================================

The block takes beam-domain SRS estimates on a valid-only stream, keeps one
accumulated power record per hop in eight SRAM banks, commits the newest hop of
each user and subband, and sends one report per ready user: 16 beats of
assembled beam powers and one beat with the indices of the eight strongest
beams. This document specifies everything seen at the ports and in the
registers. A bench written from it alone must be able to predict every report
bit for bit.

Conventions
-----------

Rising edges of ``clk`` are numbered. A beat *enters at edge e* when
``est_tvalid`` is high at edge ``e``. A report beat *leaves at edge t* when
``rpt_tvalid`` is high at edge ``t``, that is, when the receiver samples it.
Ring bytes are counted on edges of ``ring_clk`` in the same way. Slot stamps
are 14-bit numbers compared in serial order: stamp ``a`` is newer than ``b``
when ``(a - b) mod 16384`` lies in 1 to 8191. "Behind ``N`` by ``k``" means
``(N - a) mod 16384 = k``.

``LANES`` is 4. The figures that depend on it are given for 4 and for 8.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - layer
     - function
   * - ``clk``
     - in
     - 1
     -
     - north
     - M5
     - core clock, 1.0625 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - M5
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - M5
     - register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - north
     - M5
     - ring reset, active low
   * - ``est_tvalid``
     - in
     - 1
     - clk
     - west
     - M4
     - estimate beat valid
   * - ``est_tdata``
     - in
     - 128
     - clk
     - west
     - M4
     - four beams, each a signed 16-bit I and Q
   * - ``est_tuser``
     - in
     - 32
     - clk
     - west
     - M4
     - sideband, read at the block start
   * - ``rpt_tvalid``
     - out
     - 1
     - clk
     - east
     - M4
     - report beat valid
   * - ``rpt_tlast``
     - out
     - 1
     - clk
     - east
     - M4
     - high on the selector beat, the last of a report
   * - ``rpt_tdata``
     - out
     - 128
     - clk
     - east
     - M4
     - power beat or selector beat
   * - ``rpt_tuser``
     - out
     - 19
     - clk
     - east
     - M4
     - user and newest slot stamp of the report
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - north
     - M5
     - ring byte valid
   * - ``ring_in_data``
     - in
     - 8
     - ring_clk
     - north
     - M5
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - north
     - M5
     - ring byte valid, to the next node
   * - ``ring_out_data``
     - out
     - 8
     - ring_clk
     - north
     - M5
     - ring byte, to the next node
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - M5
     - scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 16
     -
     - north
     - M5
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - north
     - M5
     - scan chain outputs, low until the chains are stitched

Neither stream has backpressure. The supply pins ``VDD`` and ``VSS`` are the
straps of the power grid on M8 and M9.

Estimate stream
---------------

Beat layout
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``est_tdata[32j+15:32j]``
     - I of beam ``4g + j`` (``j`` = 0 to 3), signed
   * - ``est_tdata[32j+31:32j+16]``
     - Q of beam ``4g + j``, signed
   * - ``est_tuser[4:0]``
     - user, 0 to 23
   * - ``est_tuser[6:5]``
     - subband, 0 to 3
   * - ``est_tuser[20:7]``
     - slot stamp, modulo 16384
   * - ``est_tuser[29:21]``
     - PRB-group count of the hop, 1 to 511
   * - ``est_tuser[30]``
     - first-block flag, set on every beat of a hop's first PRB group
   * - ``est_tuser[31]``
     - block-start flag, set on beat 0 of every PRB group

Here ``g`` is the beam group, which is the beat's position in its block.

Blocks and hops
~~~~~~~~~~~~~~~

A block is one PRB group: 16 valid beats carrying beam groups 0 to 15 in
order, the first with the block-start flag set. Invalid cycles may fall inside
a block. The sideband of beat 0 holds for the whole block, and of beats 1 to 15
only the block-start flag is read. A hop is named by its user, subband and slot
stamp. Its first block carries the first-block flag and opens it, and each
later block continues it. The block that brings the hop's block count to its
PRB-group count is its last block, and beat 15 of that block is the
*committing beat*. Blocks of different hops may interleave freely. A hop with a
count of 1 opens and commits in one block.

Power and accumulation
~~~~~~~~~~~~~~~~~~~~~~

Each beam's power is ``p = (I*I + Q*Q) >> 7``, a 25-bit unsigned number. The
hop's record holds, for each of its 64 beams, the sum of ``p`` over all its
blocks, saturated at ``2^32 - 1``.

Framing
~~~~~~~

Framing is decided beat by beat, before any table is consulted.

- After a core reset, beats are ignored until a beat with the block-start flag.
- A beat with the block-start flag starts a new block. If the block in progress
  has fewer than 16 beats, it is *truncated*.
- A valid beat without the block-start flag after beat 15 is ignored.
- If a truncated block is followed by a block start fewer than 8 edges after
  the truncated block's last beat, the new block is dropped whole and counted
  in ``BLOCKS_DROPPED``. Its beats are consumed as a block, so a block start
  inside it truncates it again. A block dropped by this rule never arms it.
  Every other block does, including one that admission drops or refuses, so
  the rule counts from the last beat of the latest truncated block that it did
  not drop itself. This keeps the single-port banks free of collisions between
  a truncated block's write-back and the next block's reads.

Every ignored beat counts in ``STRAY_BEATS``.

Block admission
~~~~~~~~~~~~~~~

At beat 0 of every block that framing does not drop, the following steps run
in this order. The newest stamp ``N`` has no value after a core reset.

#. A block whose user is above 23 or whose count is 0 is dropped
   (``BLOCKS_DROPPED``) and none of the steps below run.
#. If ``N`` has no value, or the block's stamp is behind ``N`` by 17 or more,
   ``N`` takes the block's stamp. Every newer stamp is behind ``N`` by 8193 or
   more, and a stamp 17 to 8192 behind can only follow a pause in traffic. A
   move ``(new N - old N) mod 16384`` of 17 or more expires every committed
   record (see Record expiry and sweep).
#. Every open hop whose stamp is behind ``N`` by 9 or more is aborted.
#. The record sweep examines one user-table entry (see below).
#. If the block's stamp is behind ``N`` by 9 or more, the block is dropped
   (``BLOCKS_DROPPED``).
#. With the first-block flag set: if the hop is open, it is aborted and counted
   as a restart. The block then opens the hop, which takes one free in-flight
   entry and one free record. If either is missing, the block is refused
   (``OPENS_REFUSED``) and not stored.
#. With the first-block flag clear: if the hop is not open, the block is
   dropped (``BLOCKS_DROPPED``). If the block's count differs from the hop's,
   the hop is aborted and the block is dropped (both counted). Otherwise the
   block continues the hop.

A block that is truncated after admission aborts its hop at the block start
that truncates it, before that block's own steps, and also when that block
start is itself dropped by framing or by step 1. Aborting a hop frees its
in-flight entry and its record and counts in ``HOPS_ABORTED``. Every freed
entry or record is available to the opening step that follows in the same
beat.

The table holds 32 in-flight entries and the banks 128 records. In the worst
case 96 committed records, 32 open hops and 4 records held by an assembly
(see leases) would need 132, so an opening block can be refused for lack of a
record while entries are free. The bench must count refusals, not assume that
they never happen.

Commit
~~~~~~

At the committing beat, the hop is compared with the committed record of its
user and subband, whose stamp is ``c``. The hop is *discarded* when that record
exists and has not expired, and ``(c - s) mod 16384`` lies in 0 to 8, where
``s`` is the hop's stamp. This
covers duplicates and hops up to eight slots older than the committed one.
Otherwise the hop *commits*: its record, stamp and count become the committed
entry of the user and subband, and the record it replaces, expired or not, is
released. A
discarded hop releases its own record. Either way its in-flight entry is freed,
and the outcome counts in ``HOPS_COMMITTED`` or ``HOPS_DISCARDED``.

Commits take effect in the order of their committing beats.

A user that comes back after a long pause is therefore never locked out: a
hop is judged older only within eight slots of a committed stamp that has not
expired.

Record expiry and sweep
~~~~~~~~~~~~~~~~~~~~~~~

An expired entry is empty for the commit judge and for readiness, but keeps its
record until the sweep clears it or a commit replaces it. A pending user whose
records expire before its report's cutoff fails the check of step 4 in Report
timing and is not reported. Records that have not expired count for readiness
until the sweep clears them, however far behind ``N`` they lie.

A sweep pointer runs over the 96 user-table entries ``4 * user + subband`` in
increasing order and wraps. It starts at entry 0 after a core reset and
advances by one at step 4 of every block admission. When the entry it examines
holds an expired record, or one whose stamp is behind ``N`` by more than 1024,
the entry is cleared and its record released. Moves below 17 take a record at
most 96 x 16 slots further behind ``N`` between two visits of the sweep, so no
record goes round the stamp circle and looks fresh again.

A pause of ``P`` slots in traffic acts as one of ``P mod 16384`` slots. For
``P mod 16384`` from 17 to 16367, ``N`` takes the first new stamp and every
older record expires. A pause within 16 slots of a whole number of laps
(16,384 slots) cannot be told from a short gap, so the records from before it
stay in force and blocks 9 to 16 behind ``N`` are dropped as stale.

Readiness and reports
~~~~~~~~~~~~~~~~~~~~~

Let ``H`` be the hop count (1 to 4) and ``W`` the window (0 to 7) from the
configuration registers. A user is *ready* when subbands 0 to ``H - 1`` all
hold committed records that have not expired, and there is a subband ``m`` among them with
``(s_m - s_k) mod 16384 <= W`` for every ``k`` in 0 to ``H - 1``. That stamp
``s_m`` is the *newest stamp* of the user, and ``a_k = (s_m - s_k) mod 16384``
is the age of subband ``k``.

A commit makes its user *pending* if the user is ready just after the commit.
Discards, expiries and sweeps do not change the pending set. Pending users are served
round-robin: the next user chosen is the first pending user after the last
chosen one, in increasing user order with wrap. After a core reset the last
chosen user counts as 23.

Report timing
~~~~~~~~~~~~~

These constants fix when a report leaves and what it shows.

.. list-table::
   :header-rows: 1

   * - name
     - LANES = 4
     - LANES = 8
     - meaning
   * - ``F``
     - 19
     - 19
     - first beat after the committing beat, with the assembly engine free
   * - ``V``
     - 17
     - 17
     - a report whose first beat leaves at ``t`` shows the commits of beats
       that entered at ``t - V`` or earlier
   * - ``I``
     - 72
     - 40
     - report interval, ``256 / LANES + 8``
   * - ``L``
     - 56
     - 24
     - a record released under a lease is free for an opening block that
       enters at ``t + L`` or later, ``I - 16``

The assembly engine makes one report at a time and is busy for ``I`` edges
from its start. It runs as follows, for first-beat edges ``t`` in increasing
order.

#. The engine is free for ``t`` when no report started at any edge from
   ``t - I + 1`` to ``t - 1`` (first-beat edges).
#. The candidates are the users made pending by commits whose beats entered at
   ``t - F`` or earlier, and not since cleared by a choice.
#. If the engine is free and a candidate exists, the round-robin choice ``u``
   is made, and ``u`` stops being pending. A commit whose beat entered after
   ``t - F`` can make ``u`` pending again.
#. The choice is checked again against the user table holding the commits of
   beats that entered at ``t - V`` or earlier, and the configuration that has
   reached the core by ``t - V``, which the report then uses throughout. If
   ``u`` is still ready, the report of ``u`` leaves with its first beat at
   ``t``. If not, there is no report, and the next choice can give a first
   beat at ``t + 2`` at the earliest.

A commit that enters at ``e`` with the engine free and no other candidate
gives a first beat at exactly ``e + F``. While users are pending, reports start
exactly ``I`` edges apart.

Report contents
~~~~~~~~~~~~~~~

The report of user ``u`` uses the table at its cutoff, ``t - V``: for each
subband ``k`` in 0 to ``H - 1``, the committed record sums ``S_k,b``, the
count ``n_k`` and the age ``a_k``. Each subband's coefficient is the weight of
its age divided by its count, rounded half up once, as a 16-bit unsigned Q1.15
value::

    c_k = floor((2 * weight[a_k] + n_k) / (2 * n_k))

The assembled power of beam ``b`` is::

    P_b = min(2^32 - 1, floor((sum over k of S_k,b * c_k + 2^14) / 2^15))

Report beats
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - beat
     - ``rpt_tdata``
     - ``rpt_tlast``
   * - ``g`` = 0 to 15 (power beats)
     - ``[32j+31:32j]`` is ``P`` of beam ``4g + j``
     - 0
   * - 16 (selector beat)
     - ``[8i+5:8i]`` is the index of the ``i``-th strongest beam (``i`` = 0 to
       7, strongest first, ties to the lower index); every other bit is 0
     - 1

``rpt_tuser[4:0]`` holds the user and ``rpt_tuser[18:5]`` the newest stamp,
on every beat. Whenever ``rpt_tvalid`` is low, between reports and in gaps
inside one, the other report outputs are 0.

Beat 0 leaves at ``t``. Power beat ``g`` leaves no earlier than
``t + g * 16 / LANES`` and after beat ``g - 1``, so every report spreads over
its interval whatever ``H`` is. The selector beat follows beat 15. Every beat
of a report leaves before ``t + I``, so reports never overlap. Gaps inside a
report are allowed.

Leases
~~~~~~

The ``H`` records that a report reads are leased while the engine reads them.
The lease covers every commit and sweep of a beat that entered after the
report's cutoff ``t - V``. A leased record that such a commit replaces, or the
sweep clears, is released at the end of the lease rather than at once, and
becomes free for an opening block that enters at ``t + L`` or later. Releases
at the end of a lease come before the opening step of a block that enters at
that same edge. When the check of step 4 fails, the records held so far are
free for an opening block that enters at ``t - 15`` or later.

Register ring
-------------

The ring is an 8-bit daisy chain on ``ring_clk``. Every byte that enters at
``ring_in`` leaves at ``ring_out`` one edge later, modified as below.

Frames
~~~~~~

A frame is four bytes on consecutive edges. A byte is byte 0 of a frame when
the edge before had no valid byte or carried byte 3.

.. list-table::
   :header-rows: 1

   * - byte
     - in
     - out
   * - 0
     - hop count to the addressed node
     - 0xFF when the count was 0 (the frame was taken here), the count minus
       one when it was 1 to 0xFE, 0xFF unchanged
   * - 1
     - ``{write, address[6:0]}``
     - unchanged
   * - 2
     - data [15:8]
     - for a taken frame, bits [15:8] of the register after the access
   * - 3
     - data [7:0]
     - for a taken frame, bits [7:0] of the register after the access

A taken write changes the register's writable bits when byte 3 arrives. A
taken read returns the register as it stood when byte 1 arrived, so a 16-bit
counter is never torn between its two bytes. A frame cut short by an edge
without a valid byte makes no access and is forwarded as it stood, so a write
cut after byte 2 has already sent byte 2 as the write would have left it.
Frames not taken here pass with only byte 0 changed. ``ring_out_data`` is 0
whenever ``ring_out_valid`` is low.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x00 to 0x07
     - ``WEIGHT0`` to ``WEIGHT7``
     - RW [15:0]
     - 0x8000, 0x7000, 0x6000, 0x5000, 0x4000, 0x3000, 0x2000, 0x1000
     - Q1.15 weight for ages 0 to 7
   * - 0x08
     - ``WINDOW``
     - RW [2:0]
     - 3
     - age window ``W``
   * - 0x09
     - ``HOP_COUNT``
     - RW [1:0]
     - 3
     - ``H - 1``
   * - 0x10
     - ``REPORTS``
     - RO
     - 0
     - reports sent
   * - 0x11
     - ``HOPS_COMMITTED``
     - RO
     - 0
     - hops committed
   * - 0x12
     - ``HOPS_DISCARDED``
     - RO
     - 0
     - hops discarded at commit
   * - 0x13
     - ``HOPS_ABORTED``
     - RO
     - 0
     - hops aborted: truncated, count mismatch, stale, restarted
   * - 0x14
     - ``BLOCKS_DROPPED``
     - RO
     - 0
     - blocks dropped by framing or admission
   * - 0x15
     - ``OPENS_REFUSED``
     - RO
     - 0
     - opening blocks with no free entry or record
   * - 0x16
     - ``STRAY_BEATS``
     - RO
     - 0
     - valid beats outside any block

Bits outside a register's access range read 0. Unmapped addresses read 0 and
ignore writes. Writes to read-only registers are ignored, and their response
carries the register's value at byte 1, as a read does. The counters are 16
bits wide, saturate, and count in the core domain. A report counts when its
first beat leaves. Every other event counts at the edge at which its beat
enters.

The ring reads the counters from a copy that the core refreshes continuously
over a handshake, so a counter read shows the count of no more than 200 ns
before. The core in turn works from a copy of the configuration registers,
refreshed the same way. A ring write reaches readiness decisions and
assemblies within 200 ns of its byte 3, and a report uses one consistent copy
of the configuration throughout. Because the copy carries every register
together, two writes never appear in the opposite order.

Resets
------

Each reset passes a two-flop synchronizer in its own domain. Let ``a`` be the
first edge that samples the reset low and ``r`` the first that samples it high.
The domain is in reset from edge ``a + 2`` to edge ``r + 1``. At power-up both
resets must be held low together for at least 200 ns with both clocks running.

Core reset alone
~~~~~~~~~~~~~~~~

It clears the framing, the in-flight table, the user table, the free list, the
pending set, the leases, ``N``, the sweep pointer, the counters, the report
output and the core's copy of the configuration, which returns to the reset
values until the next copy. Ring registers are untouched.

The report stream follows the synchronized reset. A report in progress still
leaves beats up to edge ``a + 2`` and is cut there without its selector beat,
so a receiver that is not reset with the block drops it. From edge ``a + 3``
until the first report after the reset, ``rpt_tvalid`` is low.

The estimate port stays closed for 64 edges: the first beat accepted is the
one at edge ``r + 64``, and beats before it are ignored without being counted.
This leaves time for a full copy of the ring registers (at most about 50 edges)
before any hop can commit, so the first report after a core reset already uses
the ring's configuration.

Ring reset alone
~~~~~~~~~~~~~~~~

It restores the ring registers to their reset values and clears the ring's
framing. The counters, which live in the core, are not cleared. The core, its
tables and traffic go on, and the core's copy follows the reset values within
200 ns of ring edge ``a + 2``. The first byte accepted is the one at ring
edge ``r + 2``, and ``ring_out_valid`` is low from ring edge ``a + 3`` until a
byte is forwarded after the reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ingest and assembly on one bank
     - ingest always wins. Assembly reads only banks that ingest leaves free,
       within a window of beam groups, which costs beat 0 at most two cycles
       and is covered by ``F``.
   * - two hops of one user and subband in flight
     - both proceed. Whichever commits first is judged first, and the second
       is judged against it.
   * - a first block for a hop that is already open
     - the open hop is aborted and counted, then the block opens it afresh.
   * - a commit that replaces a leased record
     - the commit takes effect at once. The old record is freed at the end of
       the lease.
   * - an opening block and a release at the same beat
     - the release comes first, so the block can take the record.
   * - a commit for a user in the cycles around its snapshot
     - decided by ``V`` and ``F`` above.
   * - a ring write and an assembly
     - the assembly uses the whole configuration before or after the write.
   * - a core reset and traffic
     - everything in flight is lost, and the port reopens at ``r + 64``.
   * - a ring reset and traffic
     - traffic goes on. Reports use the reset values within 200 ns.
