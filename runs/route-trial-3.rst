route-trial-3: a full pass with the fixes for the failures of signoff-1 (not kept)
=================================================================================

The flow of b760b34 (reverted in 13da481, so ``route-2`` stays the reference) on the RTL of 4163978, from an empty build folder
(placement on 6 threads, the tree and global route on 10, detailed route and
the final stage on 12). Against the flow of ``route-2`` it changes the grid's
via stacks, buffers the scan outputs, repairs slew with a 15% margin and
keeps each chain's first flop first.

Placement
---------

.. code-block:: text

   Stage detail_place, setup at the slow corner
     WNS      0.5 ps       (place-6: -37.0 ps)
     TNS      0.0 ps
   102,909 cells without taps: 87.9% RVT, 12.1% LVT, 1 SLVT cell

With the slew margin, repair at placement buffered the tracker's long nets
harder, and the critical path of ``place-6`` (``port_open`` to
``found_slot``) no longer fails. The stage took 26 minutes.

Clock tree
----------------------

.. code-block:: text

   Scan reorder: 13906 flops, links within one leaf 4678 before and 11414 after (of 13890)
   Gated branches, pass 1: 27 gates delayed, 38 delay stages in all
   Gated branches, pass 2: 3 gates delayed, 41 delay stages in all
   Port registers, pass 1: 515, worst 67.1 ps from the mean, 8 late and 31 early nets
   Port registers, pass 2: 515, worst 101.6 ps from the mean, 10 late and 5 early nets
   Port registers, pass 3: 515, worst 110.3 ps from the mean, 8 late and 9 early nets
   Inserted 7391 hold buffers.

     corner   setup WNS     setup TNS    hold WNS      hold TNS
     slow       -0.8 ps       -1.5 ps     11.5 ps        0.0 ps
     fast      321.8 ps        0.0 ps      9.6 ps        0.0 ps

   make clock-check (slow corner, placement parasitics):
     clk        13477 sinks   min 487.9   mean 524.8   max 705.9   skew 218.0 ps
     ring_clk     429 sinks   min 168.5   mean 174.0   max 178.9   skew  10.4 ps
     +119.4  ingest.tracker.g_table[58].slot[9]    scan_in[6]
     +119.4  ingest.tracker.g_table[58].slot[8]    scan_in[7]
      +68.0  ingest.tracker.g_flight[2].slot[12]   scan_in[1]
      +67.8  ingest.tracker.g_flight[2].slot[2]    scan_out[1]
     Clock check: FAIL (4)

The tree is worse than ``cts-3``: skew 218 ps against 139 ps, and four scan
ports now end on registers behind late tracker clock gates, which the
port-register pass cannot move (it re-taps only registers on the free tree).
Keeping the stitch's first flop put those gated registers at ``scan_in``.
The lane 3 registers that failed in ``cts-3`` are within +21 ps here. The
stage took 16 minutes.

A trial on a copy of this placement (not kept; ``cts-trial-late-gates``)
moved each clock gate whose registers came more than 16 ps late up to three
buffer levels up the tree. It did not converge: 86, 108 and 103 gates moved
up in three passes while 27, 10 and 15 were delayed again, and the worst port
register stayed at 123.5 ps; it was stopped before repair.

Global route
------------

.. code-block:: text

   Layer   Resource   Demand   Usage   Overflow
   M2        438034   225404  51.46%   0
   M3        825474   393075  47.62%   0
   M4        932995   260785  27.95%   0
   M5       1145728   213898  18.67%   0
   M6       1116949   191937  17.18%   0
   M7       1122402    40623   3.62%   0
   Total wirelength: 966086 um

     corner   setup WNS     setup TNS    hold WNS      hold TNS
     slow       -0.1 ps       -0.1 ps     12.4 ps        0.0 ps
     fast      309.3 ps        0.0 ps      9.1 ps        0.0 ps

Repair found 116 slew violations (135 buffers) and added 767 hold buffers
to the tree stage's 7,391; 114,530 cells. The stage took 20 minutes.

Detailed route, final stage and sign-off
----------------------------------------

Detailed routing ended clean after iteration 7 in 31 minutes on 12 threads
(23,952 violations after iteration 0); the final stage and GDS took 8.5
minutes; 114,530 cells, 87.9% RVT, 10.9% LVT, 1.2% SLVT. The views' own
extraction gave setup -41.3 ps (TNS -621 ps) at SS and hold -15.0 ps at SS,
-16.5 ps at FF. ``make clock-check-final``: clk skew 257.2 ps, and 13 port
registers over 30 ps (scan_in[6] and scan_in[7] +132 ps on
``ingest.tracker.g_table[58]``, scan_in[1] and scan_out[1] +74 ps on
``g_flight[2]``, input registers of est_tdata about -30.6 ps). The shift
simulation on the routed netlist passed on all 16 chains.

The whole sign-off run (``signoff-3``, excerpt in ``signoff-3.txt``) read the
pending list of ``route-2``, so its verdict is SIGNOFF FAIL:

- drc: both grid classes of ``signoff-1`` are gone (M6.W.2 and V7.M7.EN.1),
  and no other rule class fails in the 100 windows sampled; the pending rows
  fail as having nothing under them.
- electrical: the scan outputs are buffered (its row has nothing under it);
  slew is over 0.32 ns on 39 pins at SS, 37 at TT and 38 at FF (worst
  0.3555 ns on tracker ``g_table`` record D pins), where ``route-2`` failed
  at SS only.
- slack: setup -41.3 ps on 50 endpoints (0.62 ns in all), hold -15.0 ps at
  SS on 6 endpoints and -16.5 ps at FF on 6 (``route-2``: 36 at FF).
- clocks: port skew 132.3 ps at SS against 47.1 ps on the chain ends above,
  and 13 clock pins over 60 ps of slew at TT (66.8 ps).

What the next pass takes from this trial: the grid's via-stack rows and the
scan-out buffers, which cleared their items. What it must not repeat: chain
ends behind clock gates that arrive late; the ends have to be chosen after
the tree, from registers that the port-register pass can move. The slew
margin changed the placement and the tree together, so its own effect on
slew is not separated here.
