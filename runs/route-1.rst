route-1: global and detailed routing of the frozen RTL
======================================================

Global and detailed routing on M1 to M7 of the tree of ``cts-2`` (RTL of
4163978, flow of 2e096cd, 8 threads).

Global route
------------

.. code-block:: text

   Layer   Resource   Demand   Usage   Overflow
   M2        893562   358267  40.09%   0
   M3       1211454   464033  38.30%   0
   M4        932995   174260  18.68%   0
   M5       1007965    96438   9.57%   0
   M6        835527   138876  16.62%   0
   M7        852793     5619   0.66%   0
   Total    5734296  1237493  21.58%   0
   Total wirelength: 903017 um, 119,578 nets

   corner   setup WNS     setup TNS    hold WNS      hold TNS
   slow      -57.1 ps      -57.1 ps     17.8 ps        0.0 ps
   fast      219.0 ps        0.0 ps      8.8 ps        0.0 ps

There was no overflow and no antenna violation. Repair at global route
started from 744 failing endpoints and left one, ``rst_n`` into its
synchronizer (the reset budget that d89b7be corrects; this stage still reads
the constraints of ``cts-2``). The worst functional endpoint has +0.1 ps. Hold
repair added about 1,100 buffers to the 13,357 of the tree stage, 14,461 in
all. The stage took 24 minutes, 13 of them in repair.

Detailed route
--------------

.. code-block:: text

   iteration   violations   elapsed (min)
   0               37,534        39.6
   1                8,241        54.9
   2                6,544        44.3
   3                  799        32.5
   4                  275        18.7
   5                  163        22.7
   6                   90        18.8

Peak memory was 38.7 GB of the machine's 47. After iteration 1 the violations
lay on M2 and M3: end-of-line keep-out (2,118 on M2), spacing (1,232 on M3)
and shorts (478 on M2, 368 on M3). The global route had left M5 to M7 nearly
empty (M7 at 0.7%). Placement density reached 87% in 10 um bins near the
tracker, and the hold buffers stand thickest in the channels between the SRAM
pairs (up to 241 in a 10 um bin).

The router was still converging (90 violations after iteration 6) and was
stopped in iteration 7, four hours and a half after the placement started,
when the working session ended. It wrote no routed database, so no GDS or
sign-off run came from this pass.

The report after iteration 5 put all 163 violations in one window of 28 x 15
um, around (116-143, 115-130) um, where the tracker's table clock gates stand
side by side; 96 of them name a ``g_table`` entry clock net, and the root of each
gated branch had the tree builder's double-spacing rule.

For the next pass:

- Global-route layer adjustments that make M2 and M3 look fuller, so that
  long nets climb to M5 to M7, which are nearly unused.
- Scan chains reordered along the clock tree after it is built. Of the
  14,461 hold buffers at global route, counted by the pin at the end of each
  buffer chain, 7,338 feed a scan ``SI`` pin, 2,207 an SRAM ``wd_in`` pin,
  322 a flop ``D`` pin and 4,594 other gate inputs. Neighbours in a chain sit
  on different leaves, up to 139 ps apart, and the shift path has no logic
  to absorb that. Clocking the SRAMs early did not help
  (``cts-trial-sram-lead``).
