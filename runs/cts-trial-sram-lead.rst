cts-trial-sram-lead: SRAMs clocked ahead of the registers
=========================================================

A trial of the clock tree stage on the placement of ``place-5``, in a build
folder of its own, with one change to ``flow/cts_post.tcl``: each SRAM got a
leaf buffer of its own, fed from the tree net whose arrival left room to clock
it 30 ps ahead of the registers' mean. The idea was to take hold buffers out of
the channels beside the SRAM pins, since the SRAMs want 50 ps of hold on every
input and the address pins have about 30 ps of setup to spare at global route
(write data 375 ps, read outputs 530 ps).

.. code-block:: text

     SRAM clock pin                        ps from mean
     ingest.g_bank[0..2,4..6]              -5.3 ... +6.7
     ingest.g_bank[3]                          -23.9
     ingest.g_bank[7]                          -40.5

     run                  hold buffers   slow setup WNS   slow hold   fast hold
     cts-2                      13,357     -39.9 (rst_n)    16.0 ps      9.4 ps
     cts-trial-sram-lead        12,384      +0.1            16.0 ps      7.6 ps

Only two of the eight SRAMs came out early. For the other six the new buffer
and its wire from the shared leaf net cost as much as the lead, so the
arrivals stayed within 7 ps of the mean. The hold buffers fell by 7%, which
does not change the crowding near the SRAMs. The setup figure of the trial
already has the reset budget of d89b7be.

The change was not kept. A count on the global route of ``route-1`` then
showed that half of the hold buffers feed scan ``SI`` pins and about 15% the
SRAM write data (see ``route-1.rst``).
