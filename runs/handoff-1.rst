handoff-1: hand-off sets of release 1.0 and their check
=======================================================

``make handoff-check handoff-check-closed handoff-check-test`` at commit
931fc4d, on the databases of ``route-4`` (closed design) and ``vt-3`` (its Vt
recovery, the delivered design). ``make handoff`` copied the views of
``make vt-views`` into ``build/handoff/bpa_vt/`` and wrote one SDC for each
mode and corner with ``flow/handoff_sdc.tcl`` (OpenSTA ``write_sdc``, one
corner loaded, 6 minutes for the four). ``make handoff-closed`` did the same
for the closed design in ``build/handoff/bpa/``. The views are built, not
committed.

Delivered set, ``build/handoff/bpa_vt/`` (bytes):

.. code-block:: text

   bpa.gds              152202762
   bpa.lef                  59869
   bpa.v                 13985768
   bpa_fast.lib            300226
   bpa_fast.spef        183937526
   bpa_func_fast.sdc       160947
   bpa_func_slow.sdc       162511
   bpa_shift_fast.sdc      161199
   bpa_shift_slow.sdc      162773
   bpa_slow.lib            300928
   bpa_slow.spef        183937526

The closed design's set has the same files. Its LEF is the same file byte for
byte, and the other files differ where the cell masters do (GDS 152,151,180
bytes, netlist 13,985,952).

The check (``scripts/handoff_check.py``) holds the LEF and GDS to the port
table of doc/interface.rst (edge and layer of every pin, outline, supply
straps). It then times every port in OpenSTA twice at each corner, once on
the netlist with its SPEF and once on the Liberty view in a wrapper, with the
same port delays from the ideal clock edge and no derate, and last reads each
SDC alone onto the netlist and SPEF of its corner. Lines of the delivered
set's check:

.. code-block:: text

   Outline: LEF 304.56 x 152.28 um, GDS 304.56 x 152.28 um
   Pins by edge: east M4 149, north M5 55, west M4 161
   Layout: 365 signal pins and 56 supply shapes agree in LEF, GDS and doc/interface.rst
   Corner slow: worst port slack, netlist with SPEF against bpa_slow.lib (ps),
     ports                        count   netlist     model   model - netlist       allowed
     est_* inputs setup             161     763.5     763.5     +0.0     +0.0     -2     +2
     est_* inputs hold              161    -381.3    -381.3     +0.0     +0.0     -2     +2
     rpt_* outputs setup            149    -271.8    -283.7    -14.5    -11.9    -20     +2
     rpt_* outputs hold             149     560.1     595.7    +31.4    +38.3     -2    +50
     ring and scan inputs setup      25     784.9     784.9     -0.0     +0.0     -2     +2
     ring and scan outputs hold      25     252.5     280.2    +25.0    +35.7     -2    +50
   Corner fast: ...
     rpt_* outputs setup            149      71.5      65.5     -6.2     -5.5    -20     +2
     rpt_* outputs hold             149     301.3     318.9    +16.0    +18.5     -2    +50
   bpa_func_slow.sdc alone, netlist with SPEF: worst setup 5.6 ps, worst hold 21.0 ps
   bpa_shift_slow.sdc alone, netlist with SPEF: worst setup 2180.6 ps, worst hold 26.1 ps
   bpa_func_fast.sdc alone, netlist with SPEF: worst setup 332.0 ps, worst hold 6.3 ps
   bpa_shift_fast.sdc alone, netlist with SPEF: worst setup 2593.7 ps, worst hold 9.8 ps
   Hand-off check: PASS (build/handoff/bpa_vt)

The closed design's set passed the same check (largest differences -11.6 and
+35.7 ps at SS; function SDC +5.9 ps setup, +21.0 ps hold at SS).

Input arcs agree exactly. The view's clock-to-output is a single table, 10 to
15 ps later than the netlist's latest arrival at SS and 5 to 7 ps at FF; the
cause was not traced. Because the same table serves hold, the view puts an
output's earliest change up to 38 ps (SS) and 18 ps (FF) later than the
netlist does, which is optimistic for hold at the parent. The views also
carry no derate. doc/integration.rst says how the parent must allow for
both.

The function SDCs read alone give sign-off's setup at SS and hold at SS and
FF (signoff-vt-3: +5.6, +21.0 and +6.3 ps). Setup at FF reads +332.0 ps
against sign-off's +350.6 ps, and the shift SDCs read better hold than
sign-off (+21.0 and +6.3 ps there); neither difference was traced.

First attempts
--------------

The first version of the set had one SDC for each mode, written at SS with
the case analysis on ``scan_en`` applied where the SDC sets it, before the
budgets. Its check failed:

.. code-block:: text

   SDC shift at fast, netlist with SPEF: worst setup 2592.7 ps, worst hold -6.6 ps
   Hand-off check: FAIL, bpa_shift.sdc gives negative slack at fast

With a file written at FF the hold still read -6.7 ps, on ``scan_in[7]`` to
the ``SI`` of ``ingest.tracker.commit_user[4]``. OpenSTA passes no rising edge
through a clock gate whose ``SE`` is held at 1, so with ``scan_en`` at 1 the
mean clock arrival left out every gated register, and the reference register
it picked arrives 14 ps before the mean that sign-off uses. The budgets are now
set before the case analysis, and each corner keeps its own file, since the
register nearest the SS mean is 8 ps late at FF.

Bad sets
--------

``make handoff-check-test`` writes a fast view in a session with both corners
loaded (``tests/cases/handoff_two_corner_view.tcl``), moves one LEF pin to
another layer (``tests/cases/handoff_move_pin.py``) and points one reference
pin of an SDC at a missing register. The check failed on all three:

.. code-block:: text

   Corner fast: ...
     rpt_* outputs setup            149      71.5    -277.5   -349.0   -280.7    -20     +2
     rpt_* outputs hold             149     301.3     589.3   +288.0   +349.9     -2    +50
   Hand-off check: FAIL, 348 port timing differences at fast

     est_tdata[5] on M5 in the LEF, M4 in doc/interface.rst
     est_tdata[5]: no GDS pin shape on M5 at (0.0, 7.2, 0.24, 7.224)
   Hand-off check: FAIL, 2 layout differences

   Hand-off check: FAIL, bpa_func_slow.sdc did not read cleanly: ["Warning 363: bpa_func_slow.sdc
   line 18, pin 'no_such_register/CLK' not found."]

The two-corner fast view takes the slow clock-to-output (about 680 ps for
about 330), so a parent timing hold against it would see 288 to 350 ps of
margin that is not there. Its input arcs came out right.

Not checked: the set was not read into a parent design.
