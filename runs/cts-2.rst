cts-2: tree and repair with balanced port registers
===================================================

The clock tree stage on ``place-5`` (flow of 2e096cd). The post-tree script
delayed 15 gated branches (19 stages) and balanced the port registers in
three passes.

.. code-block:: text

   Port registers, pass 1: 515, worst 42.8 ps from the mean, 5 late and 27 early nets
   Port registers, pass 2: 515, worst 32.4 ps from the mean, 3 late and 4 early nets
   Port registers, pass 3: 515, worst 42.5 ps from the mean, 3 late and 4 early nets

     clock      sinks    min ps   mean ps    max ps   skew ps
     clk        13477     461.5     496.2     600.4     138.9
     ring_clk     429     168.4     175.0     180.4      12.0
     515 port registers, limit 30.0 ps from the mean
      +52.9  clk  g_lane[3].lane.partial[12]           scan_out[12]
      +50.0  clk  g_lane[3].lane.g_slot[2].value[45]   scan_out[14]
      -18.6  clk  coef_unit.held_weight[54]            scan_out[11]

After the tree and repair at both corners:

.. code-block:: text

     corner   setup WNS     setup TNS    hold WNS      hold TNS
     slow      -39.9 ps      -39.9 ps     16.0 ps        0.0 ps
     fast      230.3 ps        0.0 ps      9.4 ps        0.0 ps

The shift-period bound on ``scan_en`` let repair work on functional paths: it
started at -162 ps (clock gate enables in the tracker, whose gates are clocked
ahead of their registers) and ended with every functional endpoint met (worst
+0.2 ps). The one failing endpoint is ``rst_n`` into its synchronizer, a
single wire. Its budget was referenced to a register's clock arrival, so the
one-period bound carried the insertion delay as well. Commit d89b7be counts
the reset budgets from the ideal edge. The routed run keeps the database of
this stage, so its flow reports still show the old reset bound, while
sign-off reads the corrected constraints.

Hold repair inserted 13,357 buffers, most on SRAM write data pins
(``wd_in``). The stage took 17.5 minutes on 8 threads, 14 of them in the
post-tree script.

Open after this run:

- Two scan-out registers of lane 3 are clocked 50 to 53 ps late, and the
  third balancing pass made the worst port register worse than the second.
  ``make clock-check`` fails on those two.
- Skew on ``clk`` is 138.9 ps, against 91.4 ps in ``cts-1``. The gated-branch
  pass delayed 15 gates here against 96 there. The late tail is not traced
  yet. Setup and hold are met with it.
