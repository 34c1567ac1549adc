place-4: frozen RTL placed
==========================

The worst path families of ``place-3`` were shortened in the RTL (commit
4163978): one-hot copies of the selecting users and entries in the scheduler,
ingest and tracker, the coefficient pick moved after the tables and weights,
the next subband set up a cycle ahead, and the tracker's committed row sent
from a register. This is the frozen RTL. Synthesis gave 102,572 cells
(12,695 um2, 13,906 flops), a core of 300.24 x 147.96 um at 53.9%.

.. code-block:: text

   Stage detail_place, setup at the slow corner
     WNS    -10.0 ps
     TNS   -184.9 ps
        slack  depth  startpoint                          endpoint
          2.4     18  ingest.s1_admissible                ingest.tracker.found_slot[2]
          3.7     17  ingest.s1_admissible                ingest.tracker.found_record[4]
          4.5     17  ingest.tracker.d_admit              ingest.tracker.flight_left[178]
        -10.0      5  scan_en                             ingest.tracker.g_table[63].slot[4]/SE

Every failing endpoint is a scan enable pin. The flow leaves ``scan_en`` free
in the functional constraints, so that hold repair sees the shift paths, and
its 400 ps input budget at 941 ps then reaches the widely loaded enable tree.
Sign-off holds ``scan_en`` at 0 in ``func`` and times it at 5 ns in ``shift``.
The worst functional endpoint has +2.4 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - place-3
     - place-4
   * - WNS, all endpoints (ps)
     - -39.1
     - -10.0
   * - WNS, functional endpoints (ps)
     - -39.1
     - +2.4
   * - TNS (ns)
     - -1.25
     - -0.18
   * - placed instances, taps included
     - 108,828
     - 108,850
   * - Vt mix R/L/SL
     - 84.8 / 15.2 / 0 %
     - 87.6 / 12.4 / 0 %

Hold is not judged here: there is no clock tree yet.
