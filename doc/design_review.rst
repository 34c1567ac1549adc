Design review
=============

The plan was reviewed twice before design work, each time by readers who had
no part in it and worked concrete cases through it. Every finding below shows a
failing case against the plan as it stood, the fix now in the specification,
and the bench run (named by its plusargs, ``+test=NAME``) or flow run that
covers it. Rows DR1 to DR9 come from the first review and DR10 to DR15 from the
second.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A toggle per ring write, with each side's last-seen flop reset in its
       own domain: one write then a ring reset alone loads the defaults; two
       writes then a ring reset alone make no event, so the core keeps the
       written window while the ring reads back the default.
     - serious
     - The core mirrors the ring registers through a continuous four-phase
       handshake that carries every register, and is reset to the register
       defaults by a core reset. No event can be lost or made up.
     - ``resets``: ring reset alone and core reset alone after one and after
       two writes, reports checked against the registers read back.
   * - DR2
     - The core leaves reset two cycles after ``rst_n`` rises, in the middle of
       a block. Counting 16 valid beats then misframes every later block by two
       beam groups.
     - serious
     - Block-start flag in ``est_tuser[31]``. Beats are ignored until a block
       start after a reset. A block start before beat 16 truncates the block
       in progress, which aborts its hop and is counted.
     - ``framing``: core reset in mid-block, truncation after every beat count,
       over-long blocks, stray beats.
   * - DR3
     - With a 6-bit stamp and an SRS period of 40 slots, slot 40 is judged
       older and discarded. With a period of 64 no hop after the first commits.
     - serious
     - 14-bit stamp in serial order. Equal stamps are duplicates.
     - ``slots``: periods of 40, 64 and 2560 slots and the wrap of the stamp.
   * - DR4
     - A hop whose last block never arrives, or arrives with another count,
       keeps its entry and record until reset. After 32 such hops every
       opening block is dropped.
     - serious
     - A count mismatch or a truncation aborts the hop. An open hop that falls
       9 or more slots behind the newest stamp is aborted.
     - ``limits``: abandoned and inconsistent hops, then 32 good hops in
       flight, all committed. Both protocol models check that no entry or
       record is lost.
   * - DR5
     - At ``LANES = 2`` the 16 products of beam group 0 take eight lane
       cycles, giving 21 to 25 cycles against the bound of 20.
     - serious
     - ``LANES`` is 4 or 8. The plan derives ``F = 19`` for both.
     - Every run asserts one latency figure; ``hops`` measures it at each hop
       count.
   * - DR6
     - A queued user is chosen in cycle ``T``. A rule that cuts commits at
       ``t - F`` excludes a commit that the snapshot already holds, so every
       beam of the model's report differs.
     - serious
     - The content rule counts from the snapshot, with ``V = 17``. The choice
       counts from ``t - F``.
     - ``snapshot``: commits for a queued user in each cycle around its
       cutoffs, under sustained load.
   * - DR7
     - With full tables, hop X commits in cycle 0 and hop Y opens in cycle 1.
       A pipeline that allocates before it releases drops Y. A leased record
       freed when its assembly ends is freed at a time the model cannot know.
     - serious
     - Every decision, release and allocation is made in one tracker cycle, in
       beat order, with releases bypassed to the next allocation. Leased
       records are released at a fixed offset from the report, stated as
       ``L``.
     - ``limits``: full tables with a commit and an opening block in adjacent
       beats, opening blocks at every edge around ``t + L``, and the protocol
       models' lease cases (a commit or sweep at ``t - 16`` with the free list
       otherwise empty, a failed check releasing at ``t - 15``, the same user
       chosen again at the end of its lease). ``framing``: a block start for a
       hop on the edge after its committing beat. Both protocol models.
   * - DR8
     - Count 3 and weight 0x4000 give 5461 with one rounding and 5462 with a
       rounded reciprocal. About a quarter of count and weight pairs differ by
       one LSB.
     - serious
     - One rounding, ``floor((2w + n) / (2n))``, computed exactly.
     - ``coefficient``: every count from 1 to 511 with weights 0x0001, 0x4000,
       0x8000 and 0xFFFF; ``make coef-test`` checks the unit for every count
       and every weight.
   * - DR9
     - The tracker and ingest hold about 3,700 flops, about 80% of a 25.6 um
       west column, and 5,000 um2 for 50,000 instances is too small for a
       design of adders.
     - minor
     - Tracker tables in the north band, outline sized from the first
       synthesis.
     - Flow run ``place-1``: placed density map and synthesis area in runs/.
   * - DR10
     - A block truncated after three beats and a block starting the next cycle
       make ingest write and read bank 0 in one cycle. Truncated after four
       beats, ingest holds bank 0 three times in seven cycles, and beam group
       0 of an unrelated report misses its fixed offset.
     - serious
     - A block start fewer than 8 edges after the last beat of a truncated
       block is dropped whole and counted. Every framed block marks its banks
       busy, whatever admission decides.
     - ``framing``: truncation after every beat count 1 to 15 with the next
       block start 1 to 9 edges later. The RTL asserts that ingest and
       assembly never meet on a bank.
   * - DR11
     - A user that pauses for 9,000 slots while others go on has every new hop
       judged older, for about 7,400 more slots. After a pause near 16,384
       slots a stale record of another subband looks fresh.
     - serious
     - A hop is discarded only when the committed stamp is equal or up to 8
       slots newer. A block 17 or more behind the newest stamp moves it, and
       a move of 17 or more expires every committed record. A sweep clears
       expired records and those more than 1,024 slots behind the newest
       stamp.
     - ``slots``: a user that returns after 9,000 slots, and the wrap;
       pauses of the whole block's traffic of 8,192 to 16,384 slots
       (``pause_case``), the newest stamp round the circle in four
       admissions (``lap_case``, ``lap_discard_case``) and moves of 16 and
       17 after a commit (``expiry_case``). ``limits``: every release path
       of every entry (``sweep_table``). Both protocol models.
   * - DR12
     - A first block arrives for a hop that is already open. Taken as a second
       entry, continuations match two entries and an AND-OR read gives a third
       record. Taken as a continuation, a partial sum commits.
     - serious
     - The open hop is aborted and counted, and the block opens the hop
       afresh.
     - ``limits``: a first block for an open hop. Message-level protocol
       model.
   * - DR13
     - After a core reset alone, a one-block hop at the first accepted beat
       commits about 21 cycles later, before the ring-to-core copy (23 to 35
       cycles) lands, so readiness uses the default hop count.
     - serious
     - The estimate port stays closed until edge ``r + 64``, after the worst
       copy.
     - ``resets``: a one-block hop at the port opening with non-default hop
       count and weights, and beats at ``r + 63`` and ``r + 64``.
   * - DR14
     - With ``H = 1`` a report ends about 35 cycles after its start. A report
       held to the 72-cycle interval then gives a latency near 45 with nothing
       in flight, and a report started early overlaps a live lease.
     - serious
     - Every report holds the engine for its whole interval, and power beat
       ``g`` leaves no earlier than ``t + 16g / LANES``, so a report is in
       flight for the whole interval at every hop count.
     - ``hops``: latency, interval and beat pacing at hop counts 1 to 4.
   * - DR15
     - ``rpt_tuser[15:0]`` cannot hold the 5-bit user and the 14-bit stamp, and
       the plan gives no layout, so the two ends can truncate differently.
     - minor
     - The port is ``rpt_tuser[18:0]``, user in ``[4:0]`` and stamp in
       ``[18:5]``.
     - Every run checks ``rpt_tuser`` on every report beat.
