place-5: placement with the shift-period scan enable
====================================================

The frozen RTL of 4163978 placed again with the flow of 2e096cd, whose only
change up to placement is the 5 ns bound on ``scan_en`` in the flow's
constraints. This is the placement under the routed run.

.. code-block:: text

   Stage detail_place, setup at the slow corner
     WNS    -37.0 ps
     TNS   -227.1 ps
        slack  depth  startpoint                        endpoint
        -37.0     15  ingest.port_open                  ingest.tracker.found_slot[11]
        -35.1     14  ingest.port_open                  ingest.tracker.found_record[6]
         -0.9     20  ingest.tracker.flight_valid[7]    ingest.tracker.flight_left[201]
          4.8     19  ingest.in_data[6]                 ingest.power_stage.partial[18]

With the scan enable paths gone from the repair, placement spent its repair
elsewhere, and the tracker's ``port_open`` paths came out 37 ps short where
``place-4`` had them met. Three endpoints fail. We let the tree stage's repair
take them rather than change the placement settings.

.. list-table::
   :header-rows: 1

   * - figure
     - place-4
     - place-5
   * - WNS (ps)
     - -10.0 (scan enable)
     - -37.0 (functional)
   * - TNS (ps)
     - -184.9
     - -227.1
   * - cells, taps excluded
     - not counted
     - 102,888
   * - design area (um2, SRAMs included)
     - not counted
     - 25,230 (57%)
   * - Vt mix R/L/SL
     - 87.6 / 12.4 / 0 %
     - 87.9 / 12.1 / 0 %

The 16 chains hold 13,906 scan flops.
