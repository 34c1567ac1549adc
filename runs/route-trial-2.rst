route-trial-2: global-route capacity and scan order on the tree of cts-2
=======================================================================

Two trials on the tree database of ``cts-2`` (the one that ``route-1``
routed), each in a scratch session, before the next pass.

Global route only (no repair), 3 threads, layer adjustments on M2 / M3 / M4 /
M5-M7 against ``route-1``, which had the platform's 0.25 on every layer:

.. code-block:: text

   adjustments            demand M2   M3       M4       M5       M6       M7     overflow  wire (um)
   0.25 (route-1)         358,267     464,033  174,260   96,438  138,876    5,619  0         903,017
   0.5/0.4/0.2/0.15       266,492     381,534  237,564  167,248  162,577   13,735  0         898,380
   0.65/0.5/0.3/0.1       197,968     352,213  266,307  196,913  195,924   26,348  0         904,107

The second set needed the router's extra iterations to clear its overflow.
The flow takes 0.6/0.45/0.25/0.1 (``flow/route_pre.tcl``), a little below it.
Each global route took 19 s here against 57 s in the flow, which also runs
pin access and repair.

Scan order: ``flow/scan_reorder.tcl`` on the same database (which already
holds ``cts-2``'s hold buffers; the flow runs it before repair) raised the
chain links whose two flops share a leaf net from 4,626 to 11,413 of 13,890.
``scripts/scan_shift_sim.py`` with the new list passed on all 16 chains
(13,906 flops, 1,099 cycles, 2 min 44 s).

A count of the non-default rules on the same database found 425 nets with
one; 410 of them lie below a clock gate, where ``cts_post.tcl`` now takes
the rule off.
