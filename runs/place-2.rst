place-2: delay mapping
======================

Same RTL as ``place-1``, synthesized with ``ABC_AREA = 1``. At synthesis, with
no wires, setup went from -552 ps to -253 ps on the same netlist source, for
96,556 cells (11,605 um2, 9% more area). The core grew to 294.84 x 145.26 um at
53.9% utilization, and placement ended at 59%.

.. code-block:: text

   Stage detail_place, setup at the slow corner
     WNS   -147.1 ps
     TNS -60142.9 ps
        slack  depth  startpoint                          endpoint
       -147.1     30  report.rpt_tdata[47]                report.top8.index[27]
       -129.4     24  ingest.s2_live                      sched.asm_addr[15]
       -111.6     26  coef_unit.partial[9]                g_lane[0].lane.coef_word[15]
        -96.3     32  sched.snap_user[3]                  sched.asm_addr[10]
        -87.5     32  ingest.tracker.d_admit              ingest.tracker.d_swept
        -71.8     32  ingest.tracker.commit_user[0]       sched.pending[2]

The remaining misses are real logic depth in six places: the top-8 insert, the
bank busy forecast feeding the read choice, the coefficient hand-over to the
lanes, the snapshot cycle, the tracker decision, and the readiness after a
commit. Each gets an RTL change in the next run; the target is -47 ps (5% of
the period) at placement.
