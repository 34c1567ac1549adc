cts-1: first clock tree of the frozen RTL
=========================================

The clock tree stage on the placement of ``place-4`` (commit 4163978, flow of
4163978). The gated branches were balanced by ``flow/cts_post.tcl`` in two
passes (86 gates with 100 delay stages, then 10 gates with 110 stages), and the
SRAM clock pins hang on the register tree.

.. code-block:: text

     clock      sinks    min ps   mean ps    max ps   skew ps
     clk        13477     487.0     517.8     578.4      91.4
     ring_clk     429                                   11.3
     516 port registers, limit 30.0 ps from the mean
     +58.0  clk   scan_in[7] head
     +50.8  clk   scan_out[6] tail
     +41.3  clk   scan_in[12] head

Skew on ``clk`` fell from 230.7 ps (``route-trial-1``) to 91.4 ps, and the SRAM
clock pins sit between -1.4 and +24.8 ps of the mean. Three port registers are
still past the 30 ps limit, so ``make clock-check`` failed.

After the tree and repair at both corners:

.. code-block:: text

     corner   setup WNS     setup TNS    hold WNS
     slow     -347.0 ps   -244.8 ns      20.0 ps
     fast       25.8 ps       0.0 ns      7.8 ps

Every failing setup endpoint is a scan enable pin behind ``scan_en``. Its
400 ps input budget holds the whole enable tree, and after the tree its
ring_clk flops fail by the core insertion delay. Repair spent every pass on
those paths and left the functional worst at -36.5 ps (tracker
``block_user`` to ``row_ahead``, ``flight_valid`` to ``flight_left``, and two
clock gate enables at -26 and -20 ps).

Fixes for the next tree (commit 2e096cd):

- In the flow only, ``scan_en`` gets ``set_max_delay 5000``, a shift period,
  as in the ``shift`` mode. Sign-off still holds it at 0 in ``func``.
- Late port-register groups get a leaf buffer of their own near their
  centroid, fed from the tree level that arrives early enough, and early
  groups get delay stages, in up to three passes.

The stage took 14 minutes on 8 threads, 10 of them in the post-tree script.
