cts-3: tree with chains in leaf order and no rules below the clock gates
=======================================================================

The clock tree stage of the second full pass: placement ``place-6`` (RTL of
4163978, flow of 36743d1, 12 threads), which repeated ``place-5`` exactly
(102,888 cells, WNS -37.0 ps at detailed placement, tracker
``port_open`` to ``found_slot``).

The post-tree script now orders each scan chain along the leaves before
repair (``flow/scan_reorder.tcl``) and takes the double-spacing rule off the
nets below the clock gates:

.. code-block:: text

   Scan reorder: 13906 flops, links within one leaf 4639 before and 11429 after (of 13890)
   Gated branches, pass 1: 15 gates delayed, 19 delay stages in all
   Non-default rules taken off 410 nets below clock gates
   Port registers, pass 1: 518, worst 42.8 ps from the mean, 5 late and 29 early nets
   Port registers, pass 2: 518, worst 32.3 ps from the mean, 4 late and 3 early nets
   Port registers, pass 3: 518, worst 42.4 ps from the mean, 4 late and 4 early nets
   Inserted 7773 hold buffers.            (cts-2: 13,357)

     corner   setup WNS     setup TNS    hold WNS      hold TNS
     slow       -0.4 ps       -0.4 ps     14.0 ps        0.0 ps
     fast      312.4 ps        0.0 ps      9.4 ps        0.0 ps

Hold repair found 2,271 failing endpoints and inserted 7,773 buffers, 42%
fewer than ``cts-2``; the reset budget of d89b7be holds (``rst_n`` is no
longer among the failing endpoints). The one setup miss is a tracker path,
``block_user[1]`` to ``row_ahead[28]``, left to repair at global route. The
stage took 15.8 minutes on 12 threads; 113,928 cells after repair.

``make clock-check`` (slow corner, placement parasitics):

.. code-block:: text

     clock      sinks    min ps   mean ps    max ps   skew ps
     clk        13477     461.5     496.3     600.4     138.9
     ring_clk     429     168.4     175.0     180.4      12.0
     518 port registers, limit 30.0 ps from the mean
      +52.8  clk  g_lane[3].lane.partial[12]          scan_out[12]
      +49.8  clk  g_lane[3].lane.g_slot[2].value[45]  scan_out[14]
      +36.9  clk  g_lane[3].lane.g_slot[3].value[10]  scan_in[14]
     Clock check: FAIL (3)

The reorder keeps each chain's last flop but not its first, so chain 14 now
starts on a late lane 3 register: ``scan_in[14]`` is a new port-register
miss. Keeping the first flop too, or choosing both ends from on-time leaves,
is left for the next pass.
