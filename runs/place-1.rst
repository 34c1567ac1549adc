place-1: first full-size placement
==================================

The first synthesis of the whole design, with the stock ABC script for delay,
gave 79,498 cells (10,607 um2 of standard cells) at ``LANES = 4`` and 97,333
cells (12,653 um2) at ``LANES = 8``. We kept ``LANES = 4``, which is nearer the
planned 50,000 placed instances, although both are about twice that. The
floorplan came out at 286.74 x 141.21 um of core for 54% utilization.

Placement reached detailed placement with setup far off:

.. code-block:: text

   Stage detail_place, setup at the slow corner
     WNS   -498.9 ps
     TNS -1180089.7 ps
        slack  depth  startpoint                          endpoint
       -498.9     36  ingest.power_s5[75]                 ingest.g_bank[5].bank.write_word[106]
       -481.3     36  ingest.g_bank[1].bank.asm_rd_data   ingest.g_bank[1].bank.write_word[116]
       -448.4     33  ingest.tracker.commit_user[4]       sched.pending[7]

The floorplan stage, with no wires, already showed -552 ps, so placement was
not the cause. The worst paths were 30 to 37 gates deep, where the clock allows
about 22. A 32-bit saturating add of 36 levels pointed at the mapping rather
than at the RTL: the stock ABC script had turned the adders into ripple chains.
A trial global route had no overflow.

Fix: the next run maps with the platform's other ABC script (``ABC_AREA = 1``),
which is the one that maps for delay on this kit.
