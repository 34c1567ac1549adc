route-7: port-register round after the second ECO round, from route-6's build folder
=====================================================================================

``make signoff SIGNOFF_RECORD=--record`` on a checkout of 6042c81, 12
threads a stage, started 2026-12-25 05:47 UTC, with the build folder that
``route-6`` had left. The RTL is that of 20ca7b5, as in route-6. 6042c81 adds
the port-register round of the closure ECO (flow/eco_port_clock.tcl) between
the second and third rounds, so every stage stamp up to the second round's
routed database (``5_5_eco.odb``) matched and make started at the new round.
``route-5``, ``route-6`` and ``route-7`` together are one rebuild from an
empty build folder. The new round's repair session (``5_5_port_grt.odb``) was
built by ``make build/bpa/results/5_5_port_grt.odb`` from the same checkout
at 05:44 to 05:46 UTC, just before, and ``make signoff`` found it up to
date; a first try from 4d522e8 had stopped at once, on a variable that the
flow does not export (fixed in 6042c81). Beside the run, from 05:49 to 06:26 UTC, a 2-thread job read route-6's
hand-off set with ``make integration-figures`` to test a change to its
script (the figures came out as in ``figures-2``), and from 06:50 on,
2-thread OpenSTA sessions read the new databases by hand (below).

Steps, with the time each ended (UTC; ``build/checks/signoff_steps/summary.txt``):

.. code-block:: text

   place                    PASS  05:47   stamps matched: nothing to do
   cts                      PASS  05:49   clock check of the tree database only
   grt                      PASS  05:49
   route                    PASS  06:45   port-register round's route, round 3
   final                    PASS  06:59
   views                    PASS  07:07   one corner a session
   route-picture            PASS  07:07
   vt-recovery              PASS  07:24   (vt-5.rst)
   vt-views                 PASS  07:31
   signoff-run              PASS  08:05   signoff-8, SIGNOFF PASS, 28 checks
   scan-sim                 PASS  08:08   16 chains, 14000 flops, 1105 cycles
   scan-sim-test            PASS  08:13
   clock-check-final        PASS  08:16   worst port register -21.7 ps at SS, -12.4 ps at FF
   clock-check-test         PASS  08:18
   xprop                    PASS  08:18
   xprop-test               PASS  08:18
   utilization-check        PASS  08:18   59.83% within 50% to 70%
   utilization-check-test   PASS  08:19
   vt-mix-final             PASS  08:19
   vt-mix-test              PASS  08:19
   signoff-run-vt           PASS  08:28   signoff-vt-5, SIGNOFF PASS, 29 checks
   vt-report                PASS  08:31
   vt-recovery-test         PASS  08:31
   handoff-check-closed     PASS  08:36   (handoff-3.rst)
   handoff-check            PASS  08:49
   handoff-check-test       PASS  09:13
   make signoff: PASS, all 26 steps

Port-register round
-------------------

``5_5_port`` read the second round's routed database with its extracted
wires at SS alone (``build/bpa/reports/5_5_port_port_registers.rpt``):

.. code-block:: text

   Port registers at SS before the round, 511 registers, window 22 ps
     from mean  clock     register                                                 port
         -31.6  clk       ingest.in_valid$_SDFF_PN0_/CLK                           est_tvalid
         -29.3  clk       ingest.in_sideband[31]$_DFF_P_/CLK                       scan_in[3]
         -28.4  clk       ingest.tracker.newest[5]$_DFFE_PP_/CLK                   scan_out[3]
         -25.4  clk       ingest.tracker.sweep_ahead_select[51]$_SDFF_PN0_/CLK     scan_in[4]
         -24.6  clk       ingest.tracker.sweep_ahead_select[74]$_SDFF_PN0_/CLK     scan_out[4]
         -21.3  clk       ingest.tracker.d_match[24]$_DFF_P_/CLK                   scan_in[2]
     in_valid (est_tvalid) -31.6 ps: 1 stage(s) of BUFx12_ASAP7_75t_R, aimed at +0.4 ps
     in_sideband[31] (scan_in[3]) -29.3 ps: 1 stage(s) of BUFx12_ASAP7_75t_R, aimed at +2.7 ps
     newest[5] (scan_out[3]) -28.4 ps: 1 stage(s) of BUFx12_ASAP7_75t_R, aimed at +3.6 ps
     sweep_ahead_select[51] (scan_in[4]) -25.4 ps: 1 stage(s) of BUFx12_ASAP7_75t_R, aimed at +6.6 ps
     sweep_ahead_select[74] (scan_out[4]) -24.6 ps: 1 stage(s) of BUFx12_ASAP7_75t_R, aimed at +7.4 ps
   ECO: 5 delay stages on 5 port registers

   detailed route: 5 changed cells, 55 neighbours, wires of 113 neighbour nets
   removed; 293 violations after the first iteration, 0 after the sixth
   (41 min, 38.0 GB peak); 777,683 um, 1,180,756 vias; no DRT-1231 stop

The five offsets before the round are those that route-6's
``clock-check-final`` measured on the final database, so the third round
and the finish stage had not moved them there. The round's report prints the
worst slack before it to full precision (7.39 ps setup, 14.94 ps hold at
SS); that format is left as it is, since a change to the script would redo
the round.

Where the five registers landed, read by hand with scripts/clock_arrivals.tcl
on the third round's database (``5_6_eco.odb``) and its extraction
(``5_6_eco_before.spef``), one corner a session:

.. code-block:: text

   register                      SS       FF
   in_valid                    -2.9     -0.6
   in_sideband[31]             +3.2     +0.6
   newest[5]                   +4.3     +1.3
   sweep_ahead_select[51]      +6.3     +3.8
   sweep_ahead_select[74]      +7.4     +5.1

Third round and finish
----------------------

.. code-block:: text

   5_6_eco (round 3, Vt swaps alone, margins 5 3)
     before:  slow -0.3 ps setup, 14.9 ps hold;  fast 2.0 ps hold
     ECO Vt pass 0: 1 paths, 14 cells one Vt faster, slow setup WNS -0.3 to 9.6 ps
     after:   slow +9.6 ps setup, 14.9 ps hold;  fast 2.0 ps hold

   final stage and views, one corner a session
     slow   setup WNS 9.6 ps, TNS 0;  hold WNS 14.9 ps
     fast   setup WNS 320.0 ps;       hold WNS 6.3 ps

The new route of the 113 neighbour nets took setup at SS from +7.4 to
-0.3 ps, and the third round's Vt swaps (14 cells) took it to +9.6 ps. Hold
at FF reads differently by session on the same wiring: 2.0 ps in the third
round's session with both corners loaded, 6.3 ps in the fast view's session,
and 5.5 ps in sign-off and in a session by hand with the fast corner alone,
both at ``scan_in[4]`` into ``sweep_ahead_select[51]/SI``, a register whose
clock the round delayed. The views' session did not list that path among
its five worst; why it reads the path differently was not traced.

Clock check and sign-off
------------------------

``make clock-check-final`` (scripts/clock_check.tcl on the final database
with the views' SPEF) passed at both corners:

.. code-block:: text

     clock      sinks    min ps   mean ps    max ps   skew ps
     clk   SS   13571     455.3     503.8     582.2     126.9
     clk   FF   13571     238.3     269.6     315.2      76.9
     worst port register at SS  -21.7  ingest.in_data[69]$_DFF_P_/CLK     est_tdata[69]
     worst port register at FF  -12.4  ingest.tracker.d_match[24]$_DFF_P_/CLK  scan_in[2]
   Clock check: PASS   (both corners, limit 30.0 ps)

``signoff-8`` (closed design, excerpt ``signoff-8.txt``): SIGNOFF PASS, 28
checks. Setup +9.6 ps at SS, +252.0 ps at TT, +335.0 ps at FF; hold +14.9 ps
at SS, +13.2 ps at TT (``est_tuser[31]`` into ``in_sideband[31]/D``, a
delayed register) and +5.5 ps at FF; port skew 21.7 ps at SS against
47.1 ps; clock slew 47.7 ps at TT; IR drop VDD 1.05%, VSS 0.83%; power
77.4 mW at TT. ``signoff-vt-5`` (delivered design): SIGNOFF PASS, 29 checks
(vt-5.rst). Against route-6 (signoff-7), setup at SS is 2.2 ps better and
hold 0.8 ps worse at FF and 2.1 ps worse at TT; cell area, wire length and
power moved by less than 0.1%.

The routed picture of ``make route-picture`` is drawn from the detailed
route before the closure ECO, which route-7 did not redo: it is route-6's
picture byte for byte (``route-6.png``).
