vt-5: Vt recovery of route-7, in the same make signoff
======================================================

``make vt-recovery``, ``make vt-views``, ``make vt-report`` and
``make vt-recovery-test`` as steps of route-7's ``make signoff`` (checkout
6042c81, flow/vt_recovery.tcl unchanged since 01574c5), on the final
database of ``route-7`` with the SPEF of its hand-off views, 12 threads a
stage, beside the closed design's sign-off run and own checks. The recovery
took 17 minutes (07:07 to 07:24 UTC) and the views 7.

.. code-block:: text

   before:  slow  9.6 ps setup, 14.9 ps hold;  fast 2.0 ps hold (both corners in one session)
   Vt recovery, band  300 ps:  1966 swapped,     0 back, slow setup WNS 9.6 ps
   Vt recovery, band  200 ps:  1084 swapped,     0 back, slow setup WNS 8.5 ps
   Vt recovery, band  140 ps:  1372 swapped,     0 back, slow setup WNS 8.5 ps
   Vt recovery, band  100 ps:  2432 swapped,    65 back, slow setup WNS 8.6 ps
   Vt recovery, band   70 ps:  3258 swapped,  1393 back, slow setup WNS 8.7 ps
   Vt recovery, band   50 ps:  1794 swapped,  1219 back, slow setup WNS 8.7 ps
   Vt recovery, band   35 ps:   939 swapped,   802 back, slow setup WNS 8.7 ps
   Vt recovery, band   25 ps:   438 swapped,   418 back, slow setup WNS 8.7 ps
   Vt recovery, slew and capacitance: 57 swaps taken back, 0 pins over a limit (0 counted)
   Vt recovery: 9329 cells on RVT, 3954 swaps taken back
     corner   setup WNS     setup TNS    hold WNS      hold TNS
     slow        8.7 ps        0.0 ps     14.9 ps        0.0 ps
     fast      315.9 ps        0.0 ps      2.0 ps        0.0 ps

   views, one corner a session (vt-report-3.txt)
     slow        8.7 ps        0.0 ps     14.9 ps        0.0 ps
     fast      321.2 ps        0.0 ps      5.3 ps        0.0 ps

   stage                     cells              RVT              LVT             SLVT
   6_final                  115755  101004 ( 87.3%)   13535 ( 11.7%)    1216 (  1.1%)
   6_final recovered        115755  110333 ( 95.3%)    4300 (  3.7%)    1122 (  1.0%)
   Leakage at TT: standard cells 40.5 uW, SRAMs 1031.2 uW, total 1072.2 uW   closed
   Leakage at TT: standard cells 31.6 uW, SRAMs 1031.2 uW, total 1063.3 uW   recovered

The hold figures at FF differ by session: 2.0 ps with both corners loaded in
the recovery's session, 5.3 ps in the fast view's session and 5.5 ps in
sign-off, each on the same database; sign-off's is the verdict.

Its sign-off run ``signoff-vt-5`` (``signoff run signoff/bpa_vt.toml
--record``, excerpt ``signoff-vt-5.txt``) ended SIGNOFF PASS with 29 checks
passed: frozen 24 of 24 (no change to ports, logic, clock tree, placement,
pins or any layer), goals 10 of 10. Setup +8.7 ps at SS, +251.8 ps at TT and
+335.0 ps at FF; hold +14.9 ps at SS, +15.2 ps at TT and +5.5 ps at FF
(``scan_in[4]`` into ``sweep_ahead_select[51]/SI``, as in signoff-8); no pin
over a slew or capacitance limit, but the worst slew at SS is 0.319 ns
against 0.32 ns (``g_table[3].slot[10]/SI``, as in vt-4); IR drop VDD 1.04%,
VSS 0.83%; power 77.3 mW at TT on the workload; port skew 21.7 ps at SS
(limit 47.1 ps).

Against vt-4, the recovery moved 9,329 cells to RVT (9,299 in vt-4), and
standard-cell leakage at TT fell from 40.5 to 31.6 uW, as there.
