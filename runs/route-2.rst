route-2: global and detailed routing of the second full pass
============================================================

Global and detailed routing on M2 to M7 of the tree of ``cts-3`` (RTL of
4163978, flow of 36743d1, 12 threads), with the layer adjustments of
``flow/route_pre.tcl`` (0.6/0.45/0.25/0.1 on M2/M3/M4/M5-M7).

Global route
------------

.. code-block:: text

   Layer   Resource   Demand   Usage   Overflow      route-1 demand
   M2        437890   226019  51.62%   0             358267
   M3        825474   394422  47.78%   0             464033
   M4        932995   262245  28.11%   0             174260
   M5       1145728   215196  18.78%   0              96438
   M6       1099880   187810  17.08%   0             138876
   M7       1120245    43815   3.91%   0               5619
   Total    5562212  1329507  23.90%   0            1237493
   Total wirelength: 968899 um, 114,000 nets      (route-1: 903,017 um, 119,578 nets)

   corner   setup WNS     setup TNS    hold WNS      hold TNS
   slow       -0.0 ps       -0.0 ps     10.9 ps        0.0 ps
   fast      309.3 ps        0.0 ps     10.0 ps        0.0 ps

The global router needed its extra iterations to clear the overflow at these
adjustments and ended with none. Repair at global route started from 723
setup endpoints and left none worse than -0.05 ps (a tracker clock-gate
enable); hold repair added 320 buffers to the tree stage's 7,773 (8,093 in
all, against 14,461 in ``route-1``), and antenna repair found no violation.
The stage took 17 minutes.

Wire grew by 7% over ``route-1``: the chains now jump between leaf groups,
and within a leaf they keep the placement's serpentine order rather than a
shortest path.

Detailed route
--------------

.. code-block:: text

   iteration   violations   elapsed (min)      route-1 (8 threads)
   0               24,118         9.8          37,534   39.6
   1                3,274        11.3           8,241   54.9
   2                2,382         5.2           6,544   44.3
   3                   34         2.3             799   32.5
   4                    0         0.3             275   18.7

The router ended clean after iteration 4, and the whole step, pin access
included, took 29 minutes on 12 threads against more than four hours without
an end in ``route-1``; peak memory was 38.5 GB. Routed wire is 770,123 um on
M2 to M7 (M2 122,809, M3 236,143, M4 159,655, M5 119,355, M6 106,667, M7
25,494), with 1,166,227 vias. Fill placed 148,585 filler and decap cells;
the final stage and the GDS took 7.5 minutes. The Vt mix of the routed
database is 87.9% RVT, 10.9% LVT and 1.3% SLVT of 114,332 cells.

Picture of the routed cells (``make route-picture``; flops blue, other logic
green, buffers orange, SRAMs grey, pins red): ``route-2.png``.

Timing with the extracted parasitics of ``make views`` (one corner in each
session):

.. code-block:: text

   corner   setup WNS     setup TNS    hold WNS      hold TNS
   slow      -55.5 ps     -709.5 ps    -16.0 ps      -16.0 ps
   fast      321.8 ps        0.0 ps    -15.9 ps     -120.5 ps

Setup lost 55 ps and hold 26 ps between the global route's estimate and
extraction. The worst setup path is a scheduler row-table read,
``sched.tbl_b_user[2]`` to ``sched.fetched_row[25]``, whose last gate drives
18.7 fF of routed wire; the hold misses are scan ``SI`` pins in the tracker
whose chain neighbours are input registers clocked ahead of the mean.
These are the figures that sign-off's own extraction gave as well (run
``signoff-1``).

``make clock-check-final`` (slow corner, extracted):

.. code-block:: text

     clock      sinks    min ps   mean ps    max ps   skew ps
     clk        13477     435.3     477.6     567.2     131.9
     ring_clk     429     147.8     153.9     158.6      10.8
     port registers over 30 ps: scan_out[14] +38.9, scan_out[12] +34.6
     Clock check: FAIL (2)

The check stops at the first failing corner, so the fast corner was not
measured in this run. The shift simulation on the routed netlist
(``make scan-sim`` with ``scan_chains_cts.txt``) passed on all 16 chains.
