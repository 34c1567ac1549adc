route-6: closure of the slot-stamp RTL, from route-5's build folder
===================================================================

``make signoff SIGNOFF_RECORD=--record`` on a checkout of 1fbbf85, 12
threads a stage, started 2026-12-24 23:06 UTC, with the build folder that
``route-5`` had left when it was stopped. The RTL is that of 20ca7b5 and the
flow that of 35a1150: no commit between 35a1150 and 1fbbf85 changes a file
that a flow stage reads. Every stage stamp up to the first ECO round's repair
therefore matched, and make started at that round's detailed route, whose
database route-5 had not finished. ``route-5`` and ``route-6`` together are
one rebuild from an empty build folder. Nothing else heavy ran beside it, apart
from a 2-thread job from 23:25 to 00:37 UTC that built a stand-in hand-off set
from route-5's fill database (``figures-1``).

Steps, with the time each ended (UTC; ``build/checks/signoff_steps/summary.txt``):

.. code-block:: text

   place                    PASS  23:06   stamps matched route-5's: nothing to do
   cts                      PASS  23:08   clock check of the tree database only
   grt                      PASS  23:08
   route                    PASS  01:29   first round's route, rounds 2 and 3
   final                    PASS  01:43
   views                    PASS  01:49   one corner a session
   route-picture            PASS  01:49
   vt-recovery              PASS  02:05   (vt-4.rst)
   vt-views                 PASS  02:11
   signoff-run              PASS  02:43   signoff-7, SIGNOFF PASS, 28 checks
   scan-sim                 PASS  02:48   16 chains, 14000 flops, 1105 cycles
   scan-sim-test            PASS  02:52
   clock-check-final        FAIL  02:53   ingest.in_valid -31.6 ps from the clk mean at SS
   clock-check-test         PASS  02:54
   xprop                    PASS  02:55
   xprop-test               PASS  02:55
   utilization-check        PASS  02:55   59.83% within 50% to 70%
   utilization-check-test   PASS  02:55
   vt-mix-final             PASS  02:56
   vt-mix-test              PASS  02:56
   signoff-run-vt           PASS  03:04   signoff-vt-4, SIGNOFF PASS, 29 checks
   vt-report                PASS  03:07
   vt-recovery-test         PASS  03:07
   handoff-check-closed     PASS  03:10   (handoff-2.rst)
   handoff-check            PASS  03:22
   handoff-check-test       PASS  03:44
   make signoff: FAIL, 25 of 26 steps passed

Closure ECO
-----------

The stages before the first round are route-5's (runs/route-5.rst).

.. code-block:: text

   5_4_eco (round 1, margins 5 10 0 0 0)
     before:  slow -24.1 ps setup, -7.2 ps hold;  fast -10.4 ps hold
     repair_design 23 buffers in 16 nets; 300 hold buffers; 352 new or resized cells
     after:   slow  +6.3 ps setup, 16.4 ps hold;  fast 10.0 ps hold
     detailed route of every signal net: 24,760 violations after the first
     iteration, 0 after the eighth (74 min, 38.5 GB peak); 777,564 um, 1,179,778 vias
   5_5_eco (round 2, margins 8 4 10 6 1)
     before:  slow +7.0 ps setup, 15.2 ps hold;  fast -14.1 ps hold
     repair_design 30 buffers in 20 nets, one leaf clock buffer
       (clkbuf_leaf_10_clk_regs) from BUFx12 to BUFx16f for a 64 ps clock slew;
       9 hold buffers; 53 new or resized cells
     after:   slow +8.6 ps setup, 15.2 ps hold;  fast 4.1 ps hold
     ECO: 53 changed cells, 649 neighbours, wires of 1,392 neighbour nets removed
     try 1: 5,972 violations after the first iteration, 0 after the fifth (42 min);
            no DRT-1231 stop, so no retry
   5_6_eco (round 3, Vt swaps alone, margins 5 3)
     before:  slow +7.4 ps setup, 14.9 ps hold;  fast 6.3 ps hold
     ECO Vt: 0 cells swapped

   final stage and views, one corner a session
     slow   setup WNS 7.4 ps, TNS 0;  hold WNS 14.9 ps
     fast   setup WNS 320.0 ps;       hold WNS 6.3 ps
   stage                     cells              RVT              LVT             SLVT
   4_cts                    114704  100348 ( 87.5%)   13555 ( 11.8%)     801 (  0.7%)
   5_route / 6_final        115750  101008 ( 87.3%)   13531 ( 11.7%)    1211 (  1.0%)

The first round's route took 74 minutes against route-4's 42, with one more
iteration, and peaked at 38.5 GB. The second round's route ended clean on
its first try, where route-4's stopped once with DRT-1231 and needed the
scripted retry. After it, setup at SS stood at +7.4 ps, so the third round
found nothing under its 5 ps floor and swapped no cell, where route-4's
swapped 37. The new RTL routes with 677 more cells than route-4 (115,750
against 115,073).

The routed picture (``route-6.png``, ``make route-picture``) shows the
detailed route before the ECO, like the earlier ones.

Port register over the own bar
------------------------------

``make clock-check-final`` (``scripts/clock_check.tcl`` on the final database
with the views' SPEF) failed at SS on one of the 511 port registers:

.. code-block:: text

     clock      sinks    min ps   mean ps    max ps   skew ps
     clk        13571     455.2     503.8     582.1     126.9
     from mean  clock     register                                                 port
         -31.6  clk       ingest.in_valid$_SDFF_PN0_/CLK                           est_tvalid
         -29.3  clk       ingest.in_sideband[31]$_DFF_P_/CLK                       scan_in[3]
         -28.4  clk       ingest.tracker.newest[5]$_DFFE_PP_/CLK                   scan_out[3]
   Clock check: FAIL (1)

The target stops at the first corner that fails. The same script run by hand
at FF passed, with the worst port register at -16.6 ps
(``in_sideband[31]``) and ``in_valid`` at -15.6 ps. After the clock trees
(route-5) the same register stood at -12.0 ps on estimated wires, and the
tree's port-register passes had put every port register within 16 ps there.
On the extracted wires it is 19.6 ps further from the mean. Sign-off's port
skew check allows 47.1 ps and passed (signoff-7: 31.6 ps, the same register).
route-4 had passed the bar by 1.0 ps.

No stage measures the port registers on the routed wires, so nothing
repairs a move of this size. The fix is a delay on ``in_valid``'s clock pin
(or a move to a later leaf) in the second ECO round, which routes, with the
rounds after it, the views, the Vt recovery, both sign-off runs and the
hand-off again, about three hours from the first round's routed database.
That was not started, because it could not finish before this record had to
land.
