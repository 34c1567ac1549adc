route-4: the whole closure from an empty build folder
======================================================

``make signoff SIGNOFF_RECORD=--record`` on a clean checkout of 84754f0 with
an empty build folder, 12 threads a stage (``FLOW_CORES``), started
2026-12-23 20:44 UTC. The checkout was moved to 4d60cd1 at 20:46, while
synthesis ran, before any stage after placement started: the two commits
differ in the third ECO round's hold floor (``ECO3_MARGINS`` 5 2 to 5 3),
which no earlier stage reads (its stamp holds it), in a test and in
documents. The RTL is that of 4163978. The ECO's detailed route named no
instance by hand: its DRT-1231 retry (``ECO_ROUTE`` in flow/flow.mk) found
the pin from the router's log. CI (``.ci/run``) ran beside the first
40 minutes, so placement took longer than alone.

Steps, with the time each ended (UTC; ``build/checks/signoff_steps/summary.txt``):

.. code-block:: text

   place           PASS  21:17   synthesis, floorplan, placement (33 min)
   cts             PASS  21:38
   grt             PASS  22:00
   route           PASS  00:22   detailed route, fill, closure ECO in three rounds
   final           PASS  00:30
   views           PASS  00:34   one corner a session
   route-picture   PASS  00:34

Placement, clock trees and global route
---------------------------------------

Every figure equals route-3's (which ran these stages on 11 threads):

.. code-block:: text

   Stage detail_place, setup at the slow corner   WNS 0.3 ps
   3_3_place_gp   102896 cells, 87.9 / 12.1 / 0 % (RVT / LVT / SLVT)
   Scan reorder: 13906 flops, links within one leaf 4689 before and 11428 after (of 13890), 16 chain ends moved
   Port registers, pass 3: 514, worst 18.7 ps from the mean, 6 late and 11 early nets
   Inserted 7984 hold buffers.                     (clock trees, 19.4 min)
     corner   setup WNS     setup TNS    hold WNS      hold TNS
     slow        0.2 ps        0.0 ps     13.2 ps        0.0 ps      (after the tree)
     fast      308.3 ps        0.0 ps      9.6 ps        0.0 ps
   Global route: overflow 0 on M2 to M7, 966,876 um, 348 hold buffers (21.5 min)
     slow       -2.8 ps       -2.8 ps     14.9 ps        0.0 ps
     fast      313.8 ps        0.0 ps      9.6 ps        0.0 ps

Detailed route and closure ECO
------------------------------

.. code-block:: text

   5_2_route        23,672 violations after the first iteration, 0 after the seventh; 41.2 min, 39.0 GB
   5_4_eco (round 1, margins 5 10 0 0 0)
     before:  slow -42.1 ps setup, -27.6 ps hold;  fast -22.2 ps hold
     repair_design 25 buffers in 17 nets; 412 hold buffers; 495 new or resized cells
     after:   slow  +5.8 ps setup,  18.1 ps hold;  fast  10.0 ps hold
     detailed route of every signal net: 24,034 violations after the first iteration, 0 after the seventh (42 min)
   5_5_eco (round 2, margins 8 4 10 6 1)
     before:  slow -7.7 ps setup, 8.9 ps hold;  fast -32.6 ps hold
     after:   slow +8.8 ps setup, 17.2 ps hold;  fast 4.3 ps hold
     ECO: 71 changed cells, 859 neighbours, 1808 neighbour wires removed
     try 1: [ERROR DRT-1231] Pin ingest.tracker.g_table\[92\].count\[5\]$_DFF_P_/SE does not have access point
            (second repair iteration, 24 min)
     drt_access_pins: 1 instances to route again: ingest.tracker.g_table\[92\].count\[5\]$_DFF_P_
     try 2: wires of 4 nets of 1 instances named by DRT-1231 removed; 7,325 violations, 0 after the fifth iteration (23 min)
   5_6_eco (round 3, Vt swaps alone, margins 5 3)
     before:  slow -60.2 ps setup, 14.9 ps hold;  fast 8.7 ps hold
     ECO Vt pass 0: 8 paths, 37 cells one Vt faster, slow setup WNS -60.2 to 5.9 ps, fast hold WNS 8.7 ps
   final stage and views
     slow   setup WNS 5.9 ps, TNS 0;  hold WNS 4.7 ps
     fast   setup WNS 335.4 ps;       hold WNS 6.3 ps
   5_route / 6_final   115073 cells, 87.9 / 10.8 / 1.3 % (RVT / LVT / SLVT)

Rounds 1 and 2 gave route-3's figures. The second round's route differs from
route-3's: it stopped once, on ``g_table[92].count[5]/SE``, and with that
flop's nets routed again it finished without the second flop
(``g_bank[5].bank.add_power[77]``) that route-3 had named by hand. Round 3
then swapped 37 cells where route-3 swapped 41.

Where DRT-1231 comes from
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/pin_access_probe.tcl`` on the round's global-route database and its
start database, for the two flops that route-3 named:

.. code-block:: text

   probe: 71 changed cells
   probe: 1837 neighbour nets
   probe: ingest.tracker.g_table\[92\].count\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_R at (167.508, 117.990) um, changed 0, nearest changed cell 11.9 um (wire26715)
   probe:   SE   net net17430, SIGNAL, 45 pins, reaches a changed cell 0, neighbour net 0, wire 1
   (CLK, QN, D and SI the same: no net reaches a changed cell or is a neighbour's net, each keeps its wire)
   probe: ingest.g_bank\[5\].bank.add_power\[77\]$_DFF_P_ SDFHx1_ASAP7_75t_R at (200.070, 63.720) um, changed 0, nearest changed cell 1.5 um (load_slew26739)
   probe:   QN   net _011486_, SIGNAL, 5 pins, reaches a changed cell 0, neighbour net 1, wire 1

So the stop is on a pin of an unchanged cell, none of whose nets the round
touched, 11.9 um from the nearest change, and it comes in a repair
iteration, not in the first pass. Whether a new via of a rerouted net blocks
the pin was not checked. The likely cause, not proven here, is that the router's repair rips up
a kept net near the new wires and finds no access point for a pin whose net
was routed when the route started. The flow's answer is the scripted retry.

Restart from a kept build folder
--------------------------------

A fresh clone of 8a5eb17, whose files all carry new dates, with a build
folder that holds route-4's results (a hard-linked copy, so that route-4's
own stamps stay as they are): ``make -n views vt-views`` printed
``Nothing to be done`` for both. With ``ECO3_MARGINS`` changed from ``5 3``
to ``5 4`` in that clone, the same dry run listed only the third ECO round
(its extraction and Vt swaps), the copy to ``5_route.odb``, the finish stage
and GDS, the views, and the Vt recovery with its GDS and views; no stage
before the third round. In route-4 itself the third round's stamp was
rewritten at 21:17, when the first step's make after the move to 4d60cd1
read the new hold floor, and the round ran with ``ECO_HOLD_MARGIN=3``.

Not done: ``make signoff`` was not started a second time from an empty
folder, so that the rebuild repeats is shown only by the stages that gave
route-3's figures.
