vt-4: Vt recovery of route-6, in the same make signoff
======================================================

``make vt-recovery``, ``make vt-views``, ``make vt-report`` and
``make vt-recovery-test`` as steps of route-6's ``make signoff`` (flow of
35a1150, flow/vt_recovery.tcl unchanged since 01574c5), on the final
database of ``route-6`` with the SPEF of its hand-off views, 12 threads a
stage, beside the closed design's sign-off run and own checks. The recovery
took 14 minutes and the views 6, both slower than in vt-3 because the
closed design's sign-off run shared the machine from the start.

.. code-block:: text

   Vt recovery, band  300 ps:  1965 swapped,     0 back, slow setup WNS 7.4 ps
   Vt recovery, band  200 ps:  1078 swapped,     0 back, slow setup WNS 7.4 ps
   Vt recovery, band  140 ps:  1366 swapped,     0 back, slow setup WNS 7.4 ps
   Vt recovery, band  100 ps:  2399 swapped,    66 back, slow setup WNS 7.4 ps
   Vt recovery, band   70 ps:  3222 swapped,  1371 back, slow setup WNS 6.5 ps
   Vt recovery, band   50 ps:  1803 swapped,  1217 back, slow setup WNS 6.5 ps
   Vt recovery, band   35 ps:   967 swapped,   823 back, slow setup WNS 6.5 ps
   Vt recovery, band   25 ps:   426 swapped,   393 back, slow setup WNS 6.5 ps
   Vt recovery, slew and capacitance: 57 swaps taken back, 0 pins over a limit (0 counted)
   Vt recovery: 9299 cells on RVT, 3927 swaps taken back
     corner   setup WNS     setup TNS    hold WNS      hold TNS
     slow        6.5 ps        0.0 ps     14.9 ps        0.0 ps
     fast      315.3 ps        0.0 ps      6.3 ps        0.0 ps

   stage                     cells              RVT              LVT             SLVT
   6_final                  115750  101008 ( 87.3%)   13531 ( 11.7%)    1211 (  1.0%)
   6_final recovered        115750  110307 ( 95.3%)    4323 (  3.7%)    1120 (  1.0%)
   Leakage at TT: standard cells 40.5 uW, SRAMs 1031.2 uW, total 1072.2 uW   closed
   Leakage at TT: standard cells 31.6 uW, SRAMs 1031.2 uW, total 1063.3 uW   recovered

Its sign-off run ``signoff-vt-4`` (``signoff run signoff/bpa_vt.toml
--record``, excerpt ``signoff-vt-4.txt``) ended SIGNOFF PASS with 29 checks
passed: frozen 24 of 24 (no change to ports, logic, clock tree, placement,
pins or any layer), goals 10 of 10 (the die area, and no cell added, removed
or moved and no net rerouted among them). Setup +6.5 ps at SS, +244.0 ps at
TT and +319.1 ps at FF; hold +14.9 ps at SS, +15.3 ps at TT and +6.3 ps at
FF; no pin over a slew or capacitance limit, but the worst slew at SS is
0.319 ns against 0.32 ns (``g_table[3].slot[10]/SI``); IR drop VDD 1.04%,
VSS 0.83%; power 77.3 mW at TT on the workload. The Vt report is
``vt-report-2.txt``.

Against vt-3 (release 1.0), the recovery moved 9,299 cells to RVT where vt-3
moved 8,681, and standard-cell leakage at TT fell by 22% (40.5 to 31.6 uW)
where vt-3's fell by 21% (42.4 to 33.6 uW). The closed design started with
more LVT cells (11.7% against 10.8%).
