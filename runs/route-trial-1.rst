route-trial-1: first clock tree and global route
================================================

A flow trial of the clock tree and routing stages on the placement of
``place-2`` (its RTL, no scan stitching), to find the tools' problems before
the RTL settles. This record covers the clock tree and global routing; no
detailed routing result is recorded.

Clock tree, at the slow corner, with the SRAM clock pins hung on the register
tree:

.. code-block:: text

     clock      sinks    min ps   mean ps    max ps   skew ps
     clk        11658     346.1     473.4     576.8     230.7
     ring_clk     429     157.0     162.5     169.1      12.2
     487 port registers, limit 30.0 ps from the mean
     +103.4  clk       ingest.in_data[8]                  est_tdata[8]

After the tree and repair at both corners:

.. code-block:: text

     corner   setup WNS     setup TNS    hold WNS      hold TNS
     slow     -283.3 ps  -274334.4 ps     10.8 ps        0.0 ps
     fast       91.8 ps        0.0 ps      9.8 ps        0.0 ps

Global routing on M1 to M7 had no overflow (22% of the resources used, 871
mm of wire). Hold repair inserted 11,390 buffers.

Diagnosis: the stock tree balances the 190 gated branches against the free
ones coarsely, which gives 231 ps of skew on ``clk``, and the input registers
beside the west pins are clocked 103 ps after the mean, against 30 ps allowed
at the ports. Both cost setup directly, on top of the 147 ps that ``place-2``
already missed. The next tree needs the input and output registers balanced
to the mean (a separate leaf group or useful-skew buffers on their nets) and
the gated branches balanced, before setup after the tree can be judged.
