vt-3: Vt recovery of route-4, in the same make signoff
=======================================================

``make vt-recovery``, ``make vt-views``, ``make vt-report`` and
``make vt-recovery-test`` as steps of route-4's ``make signoff`` (flow of
4d60cd1, flow/vt_recovery.tcl unchanged since 01574c5), on the final
database of ``route-4`` with the SPEF of its hand-off views, 12 threads a
stage (the sign-off run ``-j 6``), beside the
closed design's sign-off run and own checks. The recovery took 8.5 minutes,
the views 4.

.. code-block:: text

   Vt recovery, band  300 ps:  1958 swapped,     0 back, slow setup WNS 5.9 ps
   Vt recovery, band  200 ps:  1081 swapped,     0 back, slow setup WNS 5.9 ps
   Vt recovery, band  140 ps:  1203 swapped,     0 back, slow setup WNS 5.9 ps
   Vt recovery, band  100 ps:  1912 swapped,     6 back, slow setup WNS 5.9 ps
   Vt recovery, band   70 ps:  2608 swapped,   953 back, slow setup WNS 5.7 ps
   Vt recovery, band   50 ps:  2068 swapped,  1392 back, slow setup WNS 5.8 ps
   Vt recovery, band   35 ps:  1211 swapped,   998 back, slow setup WNS 5.6 ps
   Vt recovery, band   25 ps:   498 swapped,   470 back, slow setup WNS 5.6 ps
   Vt recovery, slew and capacitance: 39 swaps taken back, 0 pins over a limit (0 counted)
   Vt recovery: 8681 cells on RVT, 3858 swaps taken back
     corner   setup WNS     setup TNS    hold WNS      hold TNS
     slow        5.6 ps        0.0 ps     21.0 ps        0.0 ps
     fast      338.1 ps        0.0 ps      8.7 ps        0.0 ps

   stage                     cells              RVT              LVT             SLVT
   6_final                  115073  101100 ( 87.9%)   12485 ( 10.8%)    1488 (  1.3%)
   6_final recovered        115073  109781 ( 95.4%)    3988 (  3.5%)    1304 (  1.1%)
   Leakage at TT: standard cells 42.4 uW, SRAMs 1031.2 uW, total 1074.0 uW   closed
   Leakage at TT: standard cells 33.6 uW, SRAMs 1031.2 uW, total 1065.4 uW   recovered

Its sign-off run ``signoff-vt-3`` (``signoff run signoff/bpa_vt.toml
--record``, excerpt ``signoff-vt-3.txt``) ended SIGNOFF PASS with 29 checks
passed: frozen 24 of 24 (no change to ports, logic, clock tree, placement,
pins or any layer), goals 10 of 10 (the die area, and no cell added, removed
or moved and no net rerouted among them). Setup +5.6 ps at SS, +229.6 ps at
TT and +350.6 ps at FF; hold +21.0 ps at SS, +10.6 ps at TT and +6.3 ps at
FF; no pin over a slew or capacitance limit, but the worst slew at SS is
0.319 ns against 0.32 ns (``g_table[6].slot[3]/SI``); IR drop VDD 0.74%,
VSS 1.06%; power 76.7 mW at TT on the workload.

The figures are those of ``vt-2`` within 0.1 uW of leakage and 0.9 ps of
slack; 8,681 cells went to RVT where ``vt-2`` moved 8,684.
