figures-1: integration figures on a stand-in hand-off set from route-5
======================================================================

``make integration-figures`` at commit 103acd9, on a hand-off set built from
route-5's fill database (``5_3_fillcell.odb``), the last database that run
wrote before it was stopped. No set of the new layout existed yet, so the run
shows that the script reads a set end to end and that its figures are of the
same order as those of doc/integration.rst, which come from vt-3. route-5's
database has not had the closure ECO, so its slack is not a result.

.. code-block:: text

   make integration-figures INTEGRATION_SET=build/standin/bpa_vt \
       INTEGRATION_CHAINS=/var/cache/bpa-route5/bpa/results/scan_chains.txt \
       INTEGRATION_CLOCK_REPORTS=/var/cache/bpa-route5/bpa/reports/clock_cts

Stand-in set
------------

We linked the fill database as ``6_final.odb`` of a work folder and ran
``flow/views.tcl`` in it through the flow's ``run`` target, one corner a
session on 2 threads (312 s at SS, 318 s at FF). ``flow/handoff_sdc.tcl`` then
wrote the four mode SDCs in OpenSTA as ``make handoff`` does (about 100 s
each). The set has no GDS, which the script does not read. The chain file is
route-5's placement list, since ``scan_chains_cts.txt`` of that run has the
same size and only the order of the links differs.

Run
---

The run took 778 s on 2 threads beside a 12-thread layout job: about 4.5
minutes for the SS clock session, 4 for FF, and 2.3 for each margin session.
The Liberty and LEF figures are read before the sessions, so a missing arc or
pin fails in seconds. A folder without ``bpa.lef``, a slow view whose
``ring_rst_n`` had lost its setup arc, and one whose ``ring_in_*`` pins were
renamed each stopped at once with a FAIL line and exit status 1.

``scripts/clock_check.tcl`` on the fill database with the stand-in SPEF at SS
gave the same table as the script's netlist session: clk 455.4, 503.5 and
580.3 ps, ring_clk 148.9 ps, SRAM pins -15.7 to +17.9 ps and 511 port
registers with the worst at -31.7 ps (``ingest.in_valid``). It failed on that
register, as this unrepaired layout is outside the 30 ps bar.

Lines of the report:

.. code-block:: text

   clk reference register from the clk mean at FF (BUFx4 edge): -1.0 ps
   clk       SS      13571   455.4   503.5   580.3   124.9
   clk       FF      13571   238.0   269.5   316.4    78.4
   clk mean with an ideal edge at the pin: 465.4 ps at SS, 256.3 ps at FF
   est_*            setup, worst               -241.3           -154.7  est_tdata[14] / est_tdata[14] (161 ports)
   est_*            hold, worst                 384.7            210.5  est_tvalid / est_tvalid (161 ports)
   SS: est_* view setup looser by 23.9 to 31.2, hold looser by 24.7 to 30.6
   worst hold at FF -10.4 (ingest.tracker.found_slot[13]$_DFF_P_/QN to ingest.tracker.g_table[44].record[5]$_DFF_P_/SI)
   SRAM write hold at FF +6.1 (ingest.s6_addr[2]$_DFF_P_/QN to ingest.g_bank[0].bank.ram.ram/addr_in[2])

Against the document
--------------------

=========================================  ===================  ===================
figure                                     doc, vt-3            stand-in, route-5
=========================================  ===================  ===================
clk mean, BUFx4 edge, SS / FF (ps)         503.7 / 273.6        503.5 / 269.5
clk mean, ideal edge, SS / FF (ps)         466.8 / 260.9        465.4 / 256.3
ring_clk mean, ideal edge, SS / FF (ps)    131.9 / 74.2         126.4 / 71.4
clk min / max_clock_tree_path, SS (ps)     410.8 / 595.8        409.8 / 552.8
clk pin, SS (fF)                           12.46                12.69
port registers of clk, SS, inputs (ps)     -29.0 to +23.1       -31.7 to +15.9
SRAM clock pins about the mean, SS (ps)    -12.9 to +23.6       -15.7 to +17.9
est_* setup / hold, SS (ps)                -252.3 / 373.3       -241.3 / 384.7
rpt_* clock to output, SS (ps)             602.6 to 722.2       601.9 to 724.1
est_* view looser than the block, SS (ps)  27 to 30             23.9 to 31.2
rpt_* late / early gap, SS (ps)            34 / 69              32.9 / 66.4
scan_en setup arc, SS (ps)                 1264.1               906.8
rst_n / ring_rst_n setup arc, SS (ps)      -380.4 / -68.2       -369.6 / -66.4 (rise)
output slew at 92.16 fF, SS (ps)           657.7                658.1
clk reference register from FF mean (ps)   +8.0                 -1.0
south strip free of OBS (um)               0.949                0.325
SRAM write / read setup, SS (ps)           +59.2 / +518.2       +159.9 / +528.7
SRAM write / read hold, FF (ps)            +9.9 / +121.2        +6.1 / +132.0
chain lengths                              899 / 898, 429       905 / 904, 429
=========================================  ===================  ===================

The pins, SIZE and straps equal the document's, as ``flow/pins.tcl`` and
``flow/pdn.tcl`` place them. Every figure is of the document's order. The
ones that differ most have a plain cause in this database. ``scan_en`` is held
only by the flow's 5 ns bound, so its arc follows whatever the enable tree
became. The SRAM write setup and the reference register move with the clock
tree of another synthesis. route-5's RTL has 14,000 flops against 13,906, so
chains 0 to 10 now invert and chain 7 no longer passes the pattern as shifted
in. The worst hold at FF is a register path at -10.4 ps, because the first ECO
round's hold repair was never routed.

Definitions
-----------

Where the document left a choice, the script takes the reading below.

- The clock tree path of a view is its ``cell_rise`` value, as the document
  speaks of the rising edge. The fall values at SS are 445.3 and 602.6 ps.
- The setup arcs of ``scan_en``, ``rst_n`` and ``ring_rst_n`` are printed with
  both the rise and the fall constraint. The document's -380.4 ps for
  ``rst_n`` is nearer the fall constraint.
- The worst port register is given both ways, as the register worst with the
  BUFx4 edge and its ideal-edge offset, and as the register worst with an
  ideal edge.
- The gap between the views and the block takes each ``est_*`` and ``rpt_*``
  port alone, with zero port delay at the pin, the SDC's derates, no driver
  and no uncertainty. The block's setup constraint is the period minus the
  setup slack, its hold constraint the negated hold slack, its late and early
  clock-to-output the period minus the setup slack and the hold slack. Each
  is compared with the larger of the view's rise and fall constraint, and
  with the later and earlier of its ``cell_rise`` and ``cell_fall`` at 4 fF.
- The margins read the hand-off's own ``bpa_func_<corner>.sdc`` alone on the
  netlist and SPEF, as ``make handoff-check`` does. A register-to-register
  path runs from flop to flop, SRAMs and clock gates left out.

Not checked
-----------

- The script has not read a set of vt-3 or of the new layout, so the
  document's own figures were not reproduced.
- The clock check reports were read from route-5's tree stage, whose
  placement estimates differ from the extracted figures above them. No
  ``clock-check-final`` report of a routed database was read.
- The shift SDCs and the GDS are not read, and the TT and IR drop figures
  need sign-off.
