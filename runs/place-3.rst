place-3: RTL paths shortened, scan chains stitched
==================================================

The six path families of ``place-2`` were changed in the RTL, with the ports
and every timing constant of the interface kept (the bench passes unchanged in
its checks):

- the bank busy forecast leaves ingest from a register;
- ingest hands the scheduler the committed user's row after a commit
  (``commit_row``), so readiness after a commit needs no table read port;
- the tracker decision is precomputed in the lookup cycle where it depends
  only on the beat and the tables;
- the scheduler splits the snapshot cycle, and the coefficient unit computes
  the coefficients one cycle earlier, so the lanes load them from a register;
- the lane multipliers use Booth digits and rebalanced stages;
- the top-8 selector sorts the four new candidates in a stage of their own.

Synthesis gave 102,060 cells (12,616 um2, 13,438 flops), a core of 299.70 x
147.69 um at 54%. The flops were stitched after global placement into 15
chains of 867 or 868 flops on ``clk`` and one of 429 on ``ring_clk``. This is
the CI run of dcebcf1 on a clean checkout, carried on to detailed placement.

.. code-block:: text

   Stage detail_place, setup at the slow corner
     WNS    -39.1 ps
     TNS  -1246.0 ps
        slack  depth  startpoint                          endpoint
        -39.1     24  ingest.tracker.block_user[2]        _185288_/D
        -33.2     19  coef_unit.run_index[1]              coef_unit.operand_recip[4]
        -29.1     18  ingest.tracker.free_record[115]     ingest.tracker.flight_age[41]

Setup is within 5% of the period (-47 ps) at placement, with scan flops, clock
gates, uncertainty and derates in, before any timing repair. The remaining
misses are in the tracker (the block's user into the in-flight table and the
free-list to entry path) and in the coefficient unit's operand select; global
placement had the bank busy forecast at -60.9 ps, which resizing recovered.
Hold was not timed: there is no clock tree yet.
