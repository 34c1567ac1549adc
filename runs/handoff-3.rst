handoff-3: hand-off sets after the port-register round and their check
======================================================================

``make handoff-check-closed``, ``make handoff-check`` and
``make handoff-check-test`` as steps of route-7's ``make signoff`` (checkout
of 6042c81), on the databases of ``route-7`` (closed design) and ``vt-5``
(its Vt recovery, the delivered design). ``make handoff`` copied the views of
``make vt-views`` into ``build/handoff/bpa_vt/`` and wrote one SDC for each
mode and corner with ``flow/handoff_sdc.tcl``; ``make handoff-closed`` did
the same for the closed design in ``build/handoff/bpa/``. The views are
built, not committed.

Delivered set, ``build/handoff/bpa_vt/`` (bytes):

.. code-block:: text

   bpa.gds             152878376
   bpa.lef                 59869
   bpa.v                14068263
   bpa_fast.lib           300226
   bpa_fast.spef       185177109
   bpa_func_fast.sdc       161187
   bpa_func_slow.sdc       164477
   bpa_shift_fast.sdc      161451
   bpa_shift_slow.sdc      164735
   bpa_slow.lib           300933
   bpa_slow.spef       185177109

The closed design's set has the same file names (GDS 152,864,548 bytes,
netlist 14,068,357). Lines of the delivered set's check:

.. code-block:: text

   Outline: LEF 304.56 x 152.28 um, GDS 304.56 x 152.28 um
   Pins by edge: east M4 149, north M5 55, west M4 161
   Layout: 365 signal pins and 56 supply shapes agree in LEF, GDS and doc/interface.rst
   Corner slow: worst port slack, netlist with SPEF against bpa_slow.lib (ps),
     port delays from the ideal clock edge, no derate, so the slack is no budget verdict
     ports                        count   netlist     model   model - netlist       allowed
     est_* inputs setup             161     698.4     698.4     -0.0     +0.0     -2     +2
     est_* inputs hold              161    -367.3    -367.3     +0.0     +0.0     -2     +2
     rpt_* outputs setup            149    -285.4    -297.7    -14.4    -12.0    -20     +2
     rpt_* outputs hold             149     571.7     606.6    +30.4    +39.2     -2    +50
     ring and scan inputs setup      25     689.9     689.9     +0.0     +0.0     -2     +2
     ring and scan inputs hold       25    -361.7    -361.7     +0.0     +0.0     -2     +2
     ring and scan outputs setup     25    -282.2    -298.1    -15.8    -12.2    -20     +2
     ring and scan outputs hold      25     240.6     268.9    +25.3    +34.7     -2    +50
   Corner fast: worst port slack, netlist with SPEF against bpa_fast.lib (ps),
     port delays from the ideal clock edge, no derate, so the slack is no budget verdict
     ports                        count   netlist     model   model - netlist       allowed
     est_* inputs setup             161     639.5     639.5     -0.0     +0.0     -2     +2
     est_* inputs hold              161    -212.3    -212.3     +0.0     +0.0     -2     +2
     rpt_* outputs setup            149      74.4      68.3     -6.2     -5.5    -20     +2
     rpt_* outputs hold             149     300.2     316.9    +15.2    +18.8     -2    +50
     ring and scan inputs setup      25     632.6     632.6     +0.0     +0.0     -2     +2
     ring and scan inputs hold       25    -216.6    -216.6     +0.0     +0.0     -2     +2
     ring and scan outputs setup     25      66.8      60.2     -6.6     -5.9    -20     +2
     ring and scan outputs hold      25     122.3     134.8    +12.1    +17.6     -2    +50
   bpa_func_slow.sdc alone, netlist with SPEF: worst setup 8.7 ps, worst hold 14.9 ps
   bpa_shift_slow.sdc alone, netlist with SPEF: worst setup 2136.7 ps, worst hold 25.3 ps
   bpa_func_fast.sdc alone, netlist with SPEF: worst setup 321.5 ps, worst hold 5.5 ps
   bpa_shift_fast.sdc alone, netlist with SPEF: worst setup 2564.6 ps, worst hold 9.9 ps
   Hand-off check: PASS (build/handoff/bpa_vt)

The closed design's set passed the same check (function SDC +9.6 ps setup
and +14.9 ps hold at SS, +5.5 ps hold at FF). Against handoff-2 the picture
is the same: input arcs agree exactly, the views' clock-to-output is 12 to
16 ps later than the netlist's latest arrival at SS and 5 to 7 ps at FF, and
the same table puts an output's earliest change up to 39 ps (SS) and 19 ps
(FF) later than the netlist does. The function SDCs read alone give
sign-off's setup and hold at SS and hold at FF (signoff-vt-5: +8.7, +14.9
and +5.5 ps). At FF their worst setup reads +321.5 ps; sign-off reports
output setup apart there (+321.2 ps, to ``scan_out[8]``) from setup at the
registers (+335.0 ps). The worst est_* input
hold of the netlist at SS moved from -351.3 ps (handoff-2) to -367.3 ps.

``make handoff-check-test`` built the three bad sets of handoff-1 from this
set (a fast view written with both corners loaded, a LEF pin moved to M5, an
SDC that names a missing register), and the check failed on each:

.. code-block:: text

   Hand-off check: FAIL, 348 port timing differences at fast
   Hand-off check: FAIL, 2 layout differences
   Hand-off check: FAIL, bpa_func_slow.sdc did not read cleanly: ["Warning 363: bpa_func_slow.sdc line 18, pin 'no_such_register/CLK' not found."]
   handoff-check-test: PASS, all three bad sets failed
