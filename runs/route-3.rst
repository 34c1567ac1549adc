route-3: third full pass, with the closure ECO on the routed database
======================================================================

The frozen RTL of 4163978 taken from synthesis to GDS with the flow of
0dec9a9 (grid via stacks within M6's width, buffered scan outputs, chains
that start and end on free-tree flops), the closure ECO of a71e9e0 and the
ECO's detailed route as changed in 9b86a1e, on 11 threads from an empty
build folder. Later commits split the extraction into a session of its own
and add the second round; the first round was not run again with them. The
second round's last tries and the third round ran with the flow of 5dbd3b7
and 739e0ae on the first round's routed database, on 12 threads. A
first start of the same pass stopped when the machine was
restarted during the ECO's detailed route; every stage up to there gave the
same figures as below.

Placement (``place-7``)
-----------------------

.. code-block:: text

   Stage detail_place, setup at the slow corner
     WNS      0.3 ps
   cells 102,904; Vt mix 87.9 / 12.1 / 0 % (RVT / LVT / SLVT)

Synthesis gave 102,572 cells (89.8% RVT, 10.2% LVT); synthesis, floorplan
and placement took 24 minutes together, 14.6 of them in global placement.

Clock trees (``cts-4``)
-----------------------

.. code-block:: text

   Scan reorder: 13906 flops, links within one leaf 4689 before and 11428 after (of 13890), 16 chain ends moved
   Gated branches, pass 1: 19 gates delayed, 27 delay stages in all
   Port registers, pass 1: 514, worst 29.3 ps from the mean, 0 late and 28 early nets
   Port registers, pass 2: 514, worst 15.9 ps from the mean, 7 late and 10 early nets
   Port registers, pass 3: 514, worst 18.7 ps from the mean, 6 late and 11 early nets
   Inserted 7984 hold buffers.

     corner   setup WNS     setup TNS    hold WNS      hold TNS
     slow        0.2 ps        0.0 ps     13.2 ps        0.0 ps
     fast      308.3 ps        0.0 ps      9.6 ps        0.0 ps

The reorder now chooses both ends of each chain: the last flop is the
nearest free-tree flop to the chain's output buffer, the first the nearest
one to its ``scan_in`` pin. The stage took 19 minutes.

``make clock-check`` on ``4_cts.odb`` (placement parasitics) passes:

.. code-block:: text

     corner  clock      sinks    min ps   mean ps    max ps   skew ps
     slow    clk        13477     486.3     522.5     630.3     144.0
     slow    ring_clk     429     168.6     175.2     180.0      11.4
     fast    clk        13477     258.7     281.5     337.0      78.3
     fast    ring_clk     429      87.5      91.6      94.4       7.0
     worst port register -13.3 ps at the fast corner (commit_user[4], scan_in[7])
     Clock check: PASS

Global and detailed route
-------------------------

.. code-block:: text

   Layer   Resource   Demand   Usage   Overflow
   M2        437998   225254  51.43%   0
   M3        825474   394872  47.84%   0
   M4        932995   262369  28.12%   0
   M5       1145728   211954  18.50%   0
   M6       1116949   192000  17.19%   0
   M7       1122402    39550   3.52%   0
   Total    5581546  1325999  23.76%   0
   Total wirelength: 966876 um

     corner   setup WNS     setup TNS    hold WNS      hold TNS
     slow       -2.8 ps       -2.8 ps     14.9 ps        0.0 ps
     fast      313.8 ps        0.0 ps      9.6 ps        0.0 ps

Global route added 348 hold buffers and took 20 minutes. Detailed routing
went from 23,672 violations after its first iteration to 0 after the
seventh, in 38.5 minutes and 39.0 GB.

Closure ECO
-----------

Step 1 (``flow/route_eco.tcl``, 10 minutes), on the extracted wires of the
routed database:

.. code-block:: text

   Stage eco_before, worst and total negative slack
     corner   setup WNS     setup TNS    hold WNS      hold TNS
     slow      -42.1 ps     -370.6 ps    -27.6 ps      -63.6 ps
     fast      341.7 ps        0.0 ps    -22.2 ps     -144.4 ps
   ECO: clock pin ingest.g_bank[2].bank.read_pending/CLK at 67.0 ps, clkbuf_leaf_10_clk_regs from BUFx12 to BUFx16f
   ECO: clock pin ingest.g_bank[5].bank.ram.ram/clk at 72.2 ps, clkbuf_leaf_240_clk_regs from BUFx12 to BUFx16f
   repair_design: 25 buffers in 17 nets, 8 cells resized
   repair_timing -setup: 48 cells resized, WNS +5.8 ps
   repair_timing -hold: 412 hold buffers
   ECO: 495 new or resized cells
   ECO: 1033 nets routed again

Step 2, first try: detailed routing with the untouched nets' wires kept
stopped with DRT-0206 (checkConnectivity) on 15,176 nets after one
iteration that counted 3,405,193 violations: the router routes every net
again and counts the old wires as shorts. The second try
(``flow/route_eco_drt.tcl`` of 9b86a1e) removed every signal wire and routed
the whole design again in detail from the global routes: 24,034 violations
after the first iteration, 0 after the seventh, about 38 minutes. The
finish stage's report gave -7.69 ps of setup at SS. The final database has
115,014 cells without fill, 87.9% RVT, 10.8% LVT and 1.3% SLVT.

Sign-off of this database is ``signoff-4`` (SIGNOFF FAIL, on a pending list
that held only the project's own rows): DRC, LVS, routing, clocks, port
buffers, IR drop, power and every functional check pass; what fails is
setup -7.7 ps at one tracker clock-gate enable, hold -32.6 ps at FF on one
SRAM data input (``wd_in[46]`` of bank 3, whose clock leaf the new route
moved), and 9 pins over the 0.32 ns slew limit at SS on nets of buffers that
the round's repair had judged on global-route estimates.

The cause of the first try's failure was found later: extraction re-encodes
the routed wires in memory, and the database that the repair session wrote
after extracting had lost the router's patches (the Vt trial below showed it
on 113,000 nets). ``flow/eco_extract.tcl`` now extracts in a session of its
own.

Second round
------------

``make eco-round2`` of 379fba6 (margins 8 ps setup, 12 ps hold, 10% slew, 15 ps more
hold at the SRAM clock pins), from the first round's routed database with
parasitics from a separate session:

.. code-block:: text

   Stage 5_5_eco_before:    slow -7.7 ps setup, 8.9 ps hold;  fast -32.6 ps hold
   repair_design: 40 buffers in 24 nets, 7 cells resized
   repair_timing -hold: 979 hold buffers
   Stage 5_5_eco_repaired:  slow +8.8 ps setup, 17.2 ps hold; fast 12.0 ps hold
   ECO: 1031 new or resized cells
   ECO: 2032 nets routed again

With the other nets' wires kept, the detailed route started at 763
violations at 30% of its first iteration, against 3.4 million before: the
database was readable. Three tries, all stopped by DRT-1231 during the third
iteration:

- only the changed nets: ``g_table[92].count[5]/SE`` has no access point;
- also the nets of the 12,705 unchanged cells within 0.5 um of a changed one
  (11,645 nets): the same pin and ``g_bank[5].bank.add_power[77]/SI``;
- also one free site beside each changed cell: the same two pins.

The pins are scan pins of unchanged flops, so the cause is not a new
neighbour's outline.

Second round, narrower margins (flow of 5dbd3b7)
------------------------------------------------

Hold margins of 4 ps, with 6 ps more at the SRAM clock pins (``make eco``,
12 threads), so that the round repairs little beyond what sign-off had
failed:

.. code-block:: text

   repair_design: 40 buffers in 24 nets, 7 cells resized
   repair_timing -setup: 5 cells, all Vt swaps
   repair_timing -hold: 19 hold buffers
   Stage 5_5_eco_repaired:  slow +8.8 ps setup, 17.2 ps hold; fast 4.3 ps hold
   ECO: 71 new or resized cells, 125 nets routed again
   ECO: 71 changed cells, 859 neighbours, 1808 neighbour wires removed

Its first detailed route stopped in the third iteration with DRT-1231 on
``g_table[92].count[5]/SE`` again. That flop, and every cell of its row
within 6 um, is the same in the round's start and end databases, the nearest
changed cell is 16.7 um away, and every net of the flop kept its wire. The
second try also removed the wires of the seven signal nets of the two flops
named in the DRT-1231 messages (``ECO2_REROUTE_INSTS``): 7,338 violations
after the first iteration, 286, 7, then 0, in 21 minutes, 769,058 um of
wire.

The finish stage and the views then read setup -60.9 ps (TNS -202.5 ps) at
SS on the tracker's ``row_ahead`` registers, hold +4.7 ps at SS and +6.3 ps
at FF: the new route of the neighbours' nets had lengthened those paths.

Third round: Vt swaps alone (flow of 739e0ae)
---------------------------------------------

``flow/eco_vt_setup.tcl`` on the second round's routed and filled database,
with parasitics from a separate session, moves every cell on the data paths
under the 5 ps margin one Vt step faster; a swap keeps outline and pins, so
no wire changes:

.. code-block:: text

   Stage 5_6_eco_before:    slow -60.9 ps setup, 14.9 ps hold; fast 8.7 ps hold
   ECO Vt pass 0: 9 paths, 41 cells one Vt faster, slow setup WNS -60.9 to 5.9 ps
   Stage 5_6_eco_repaired:  slow +5.9 ps setup, 14.9 ps hold; fast 8.7 ps hold
   slew and capacitance: no violation

The finish stage and the views (one corner a session) of this database:

.. code-block:: text

   Stage final_slow:  setup WNS 5.9 ps, TNS 0;  hold WNS 4.7 ps
   Stage final_fast:  setup WNS 335.4 ps;       hold WNS 6.3 ps

Vt recovery trial (``vt-trial-1``)
----------------------------------

``make vt-recovery`` on the first round's final database (3 threads,
17 minutes), with the slew and capacitance guard:

.. code-block:: text

   Vt recovery, band  300 ps:  1937 swapped,     0 back
   Vt recovery, band  100 ps:  1888 swapped,     6 back
   Vt recovery, band   50 ps:  2053 swapped,  1384 back
   Vt recovery, band   25 ps:   484 swapped,   449 back
   Vt recovery, slew and capacitance: 2 swaps taken back, 10 pins over a limit (10 counted)
   Vt recovery: 8680 cells on RVT, 3782 swaps taken back
     corner   setup WNS   hold WNS
     slow       -7.7 ps     8.9 ps      (before: -7.7, 8.9)
     fast      338.1 ps   -32.6 ps      (before: 342.0, -32.6)

Slack at both corners stayed where the closed design had it. ``signoff run
signoff/bpa_vt.toml --only frozen`` failed on M2 to M7 (78,400 changes on
M2, "patch gone"): the recovery had extracted in its own session and written
re-encoded wires. The same read, 200 master swaps and write, without
extraction, passed the frozen check (24 of 24 items), so the recovery now
reads the hand-off views' SPEF instead.

Sign-off of the third round (``signoff-5``)
-------------------------------------------

``signoff run signoff/bpa.toml --record --out build/signoff -j 8`` on the
finished database of the third round, with no bpa row left in
``signoff/pending``: SIGNOFF PASS, 28 checks passed, 24 minutes
(excerpt ``signoff-5.txt``). Its figures, written to ``signoff.csv``:

.. code-block:: text

   setup  SS +5.9 ps (s1_admissible to tracker.found_record[2]), TT +262.6 ps, FF +370.2 ps
   hold   SS +21.0 ps, TT +10.6 ps, FF +6.3 ps (scan_in[7] to commit_user[4]/SI)
   slew   0 pins over 0.32 ns; worst 0.305 ns at SS (g_table[56].slot[10]/SI)
   port registers within 29.0 ps of the mean clock at SS (limit 47.1 ps)
   clock slew 58.1 ps at TT (limit 60 ps)
   static IR drop VDD 0.74%, VSS 1.06% (7.45 mV)
   power 76.8 mW at TT on the workload; wire 769,060 um; cell area 15,081 um2
