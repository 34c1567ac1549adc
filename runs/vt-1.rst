vt-1: Vt recovery of route-3 with the views' parasitics
=======================================================

``make vt-recovery`` (flow/vt_recovery.tcl of b2615a6, 3 threads, about
17 minutes and 1 minute of GDS) on the final database of ``route-3``, with
the SPEF of its hand-off views, then ``make vt-report`` (vt_leakage.tcl of
the commit after it, eight digits).

.. code-block:: text

   Vt recovery, band  300 ps:  1937 swapped,     0 back, slow setup WNS -7.7 ps
   Vt recovery, band  200 ps:  1077 swapped,     0 back, slow setup WNS -7.7 ps
   Vt recovery, band  140 ps:  1196 swapped,     0 back, slow setup WNS -7.7 ps
   Vt recovery, band  100 ps:  1888 swapped,     6 back, slow setup WNS -7.7 ps
   Vt recovery, band   70 ps:  2582 swapped,   915 back, slow setup WNS -7.7 ps
   Vt recovery, band   50 ps:  2053 swapped,  1384 back, slow setup WNS -7.7 ps
   Vt recovery, band   35 ps:  1245 swapped,  1026 back, slow setup WNS -7.7 ps
   Vt recovery, band   25 ps:   484 swapped,   449 back, slow setup WNS -7.7 ps
   Vt recovery, slew and capacitance: 2 swaps taken back, 10 pins over a limit (10 counted)
   Vt recovery: 8680 cells on RVT, 3782 swaps taken back

     corner   setup WNS   hold WNS     before
     slow       -7.7 ps     8.9 ps     -7.7 ps, 8.9 ps
     fast      338.1 ps   -32.6 ps     342.0 ps, -32.6 ps

   stage                     cells              RVT              LVT             SLVT
   6_final                  115014  101095 ( 87.9%)   12443 ( 10.8%)    1476 (  1.3%)
   6_final recovered        115014  109775 ( 95.4%)    3946 (  3.4%)    1293 (  1.1%)
   Leakage at TT: standard cells 42.2 uW, SRAMs 1031.2 uW, total 1073.9 uW   closed
   Leakage at TT: standard cells 33.4 uW, SRAMs 1031.2 uW, total 1065.2 uW   recovered

Ten pins stay over a limit at the recovery's count, where ``signoff-4``
found nine at SS in the closed design. The tenth, found by sign-off too, is
new: ``ingest.g_bank[6].bank.power_gate.gate/ENA`` at 0.337 ns against
0.32 ns, which the guard missed (see the end of this record). The closed design's misses (setup
-7.7 ps, hold -32.6 ps at FF) are carried over unchanged. Standard-cell
leakage falls by 21%; the SRAMs' Liberty leakage is 97% of the total.
``make vt-recovery-test`` (a copy with RVT swapped back to LVT fails the
30% floor) passes.

``signoff run signoff/bpa_vt.toml --only frozen`` passes, 24 of 24 items:
ports, logic, clock tree, placement, pins and every layer M1 to M9 and V1 to
V8 are those of the closed design.

Its whole sign-off run, ``signoff-vt-1`` (``signoff run signoff/bpa_vt.toml
-j 6``, excerpt ``signoff-vt-1.txt``), ends SIGNOFF FAIL: 27 checks pass,
frozen, DRC, LVS, routing, clocks and the goals of no cell added, removed or
moved and no net rerouted among them; slack and electrical fail on the
closed design's misses and the one new slew pin above; and the record check
errs, since the run was made without ``--record`` and ``runs/signoff.csv``
has no row for ``bpa_vt``. These stand in ``signoff/pending`` as
``bpa_vt`` rows.

The cause of the new slew pin was found in ``vt-2``: the enable's driver had
been swapped to RVT, and the guard passed the pin over because its name
holds bus brackets that the database escapes.
