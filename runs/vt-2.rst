vt-2: Vt recovery of the signed-off route-3
===========================================

``make vt-recovery`` (flow/vt_recovery.tcl of 01574c5, 3 threads, about
17 minutes and 1 minute of GDS) on the final database of ``route-3`` after
the closure ECO's third round (signed off in ``signoff-5``), with the SPEF of
its hand-off views; then ``make vt-views``, ``make vt-report`` and
``make vt-recovery-test``.

.. code-block:: text

   Vt recovery, band  300 ps:  1958 swapped,     0 back, slow setup WNS 5.9 ps
   Vt recovery, band  200 ps:  1081 swapped,     0 back, slow setup WNS 5.9 ps
   Vt recovery, band  140 ps:  1203 swapped,     0 back, slow setup WNS 5.9 ps
   Vt recovery, band  100 ps:  1914 swapped,     6 back, slow setup WNS 5.9 ps
   Vt recovery, band   70 ps:  2613 swapped,   958 back, slow setup WNS 5.7 ps
   Vt recovery, band   50 ps:  2064 swapped,  1387 back, slow setup WNS 5.8 ps
   Vt recovery, band   35 ps:  1209 swapped,   996 back, slow setup WNS 5.6 ps
   Vt recovery, band   25 ps:   500 swapped,   472 back, slow setup WNS 5.6 ps
   Vt recovery, slew and capacitance: 39 swaps taken back, 0 pins over a limit (0 counted)
   Vt recovery: 8684 cells on RVT, 3858 swaps taken back

     corner   setup WNS   hold WNS     before
     slow        5.6 ps    21.0 ps     5.9 ps, 14.9 ps
     fast      338.1 ps     8.7 ps     342.0 ps, 8.7 ps

   stage                     cells              RVT              LVT             SLVT
   6_final                  115073  101097 ( 87.9%)   12487 ( 10.9%)    1489 (  1.3%)
   6_final recovered        115073  109781 ( 95.4%)    3987 (  3.5%)    1305 (  1.1%)
   Leakage at TT: standard cells 42.4 uW, SRAMs 1031.2 uW, total 1074.1 uW   closed
   Leakage at TT: standard cells 33.6 uW, SRAMs 1031.2 uW, total 1065.4 uW   recovered

Two earlier runs of the same database, kept only in their logs, left one pin
over the slew limit, ``ingest.g_bank[6].bank.power_gate.gate/ENA`` at
0.337 ns against 0.32 ns, the pin that ``signoff-vt-1`` failed: the first
with the guard looking three stages back from the driver, the second with
the whole cone. A timing session of one corner showed why: its driver
``_182431_`` had gone from ``AND4x1_ASAP7_75t_L`` to ``_R`` and drives
20 fF of wire, but the guard looked pins up by the report's bare names, and
this name holds bus brackets that the database escapes, so the pin was
passed over. The third run (01574c5) finds it and takes back 39 swaps.

The hand-off views of the recovered design (``make vt-views``, one corner
a session) read setup +5.6 ps and hold +21.0 ps at the slow corner, setup
+331.5 ps and hold +6.3 ps at the fast one.

Standard-cell leakage at TT falls by 21%; the SRAMs' Liberty leakage is
97% of the total. ``make vt-recovery-test`` (a copy with RVT swapped back to
LVT fails the 30% floor) passes.

Its whole sign-off run, ``signoff-vt-2`` (``signoff run signoff/bpa_vt.toml
--record --out build/signoff-vt -j 6``, 40 minutes, excerpt
``signoff-vt-2.txt``), ends SIGNOFF PASS with 29 checks passed and an empty
pending list: frozen 24 of 24 (ports, logic, clock tree, placement, pins,
pin order, outline and every layer M1 to M9 and V1 to V8 unchanged against
the signed-off database), goals 8 of 8 (no cell added, removed or moved, no
net rerouted), setup +5.6 ps at SS, +228.9 ps at TT and +349.8 ps at FF,
hold +21.0 ps at SS, +10.6 ps at TT and +6.3 ps at FF, no pin over a slew or
capacitance limit. Its figures are the ``bpa_vt`` rows of ``signoff.csv``.
