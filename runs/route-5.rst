route-5: the slot-stamp RTL from an empty build folder (incomplete)
===================================================================

``make cts``, then ``make grt route final views``, on a clean checkout of
35a1150 with an empty build folder, 12 threads a stage, started 2026-12-24
17:32 UTC. The RTL is that of 20ca7b5: the tracker's far move of ``N`` with
expiry of every record, and the ring node's output byte held at 0 in a ring
reset. The flow is that of route-4 except the floorplan, which now takes the
frozen outline from flow/config.mk (548 rows of 5,560 sites) instead of
deriving it from each synthesis. CI ran beside it from 19:00 to 19:55, and the
bench and the protocol models ran beside its placement, so its stages took
longer than route-4's.

Two earlier starts were stopped during synthesis and floorplan. The first
carried the per-entry expiry of 10d3b6d, whose 96 stamp compares synthesized
to 110,029 cells; 20ca7b5 replaced them with one clear of the valid bits. The
second derived a die of 305.100 x 152.550 um from the new synthesis, off the
signed-off die area, which led to the fixed outline.

The run had reached the second iteration of the first ECO round's detailed
route when it was stopped, at 22:20 UTC. The closed design's
final database, its views, the Vt recovery, both sign-off runs and the
hand-off set of this RTL were not built.

Stages
------

.. code-block:: text

   synthesis       103,400 cells, 12,775.3 um2, 14,000 flops; 54.05% of the frozen core
   3_5_place_dp    103,429 cells, 87.0 / 13.0 / 0 % (RVT / LVT / SLVT)
   Stage detail_place, setup at the slow corner   WNS -8.1 ps  TNS -125.8 ps
       -8.1  report.top8.held_power[63] -> report.top8.held_power[86]
       -7.9  ingest.tracker.flight_valid[5] -> ingest.tracker.flight_left[67]
   Scan reorder: 14000 flops, links within one leaf 4815 before and 11448 after (of 13984)
   Port registers, pass 3: 511, worst 16.0 ps from the mean, 3 late and 4 early nets
   Inserted 7944 hold buffers.                        (clock trees)
     corner   setup WNS     setup TNS    hold WNS      hold TNS
     slow       -1.0 ps       -1.9 ps     19.3 ps        0.0 ps      (after the tree)
     fast      294.4 ps        0.0 ps      9.4 ps        0.0 ps
   Global route: overflow 0 on M2 to M7, 975,786 um, 607 hold buffers (42.8 min)
     slow        0.0 ps        0.0 ps     18.3 ps        0.0 ps
     fast      299.0 ps        0.0 ps      8.7 ps        0.0 ps
   5_2_route       16,339 violations after the first iteration, 0 after the fifth;
                   777,177 um, 1,176,294 vias; 91 min with pin access, 39.7 GB
   5_4_eco (round 1, margins 5 10 0 0 0)
     before:  slow -24.1 ps setup, -7.2 ps hold;  fast -10.4 ps hold
     23 buffers in 16 nets, 300 hold buffers; 352 new or resized cells
     after:   slow  +6.3 ps setup, 16.4 ps hold;  fast 10.0 ps hold
     detailed route of every signal net: 16,487 violations after the first
     iteration, 7,724 at 90% of the second (22:20 UTC), when the run was stopped

Against route-4 (RTL of 4163978) the new RTL places with 529 more cells at
global placement (103,425 against 102,896) and a detailed-placement WNS of -8.1 ps against +0.3 ps, on the top-8 selector and
the tracker's in-flight table rather than on the changed expiry logic. The
clock trees and global route repaired it to the same standing as route-4's
(setup 0.0 ps and hold 8.7 ps at FF after global route, against -2.8 ps and
9.6 ps there). The first ECO round started from less to repair than route-4's
(-24.1 ps setup and -10.4 ps hold at FF, against -42.1 ps and -22.2 ps) and
inserted 300 hold buffers against 412.

Not run
-------

The rest of the closure ECO, fill, the final database, the views, the Vt
recovery, both sign-off runs, every own check on the routed database and the
hand-off set. The next step is ``make signoff SIGNOFF_RECORD=--record`` on a
clean checkout with an empty build folder, which rebuilds all of it.
