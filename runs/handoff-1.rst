handoff-1: hand-off sets of release 1.0 and their check
=======================================================

``make handoff-check handoff-check-closed handoff-check-test`` at commit
10f665d, on the databases of ``route-4`` (closed design) and ``vt-3`` (its Vt
recovery, the delivered design). ``make handoff`` copied the views of
``make vt-views`` into ``build/handoff/bpa_vt/`` and wrote the two mode SDCs
with ``flow/handoff_sdc.tcl`` (OpenSTA ``write_sdc`` at SS, 2 minutes).
``make handoff-closed`` did the same for the closed design in
``build/handoff/bpa/``. The views are built, not committed.

Delivered set, ``build/handoff/bpa_vt/`` (bytes):

.. code-block:: text

   bpa.gds             152202762
   bpa.lef                 59869
   bpa.v                13985768
   bpa_fast.lib           300226
   bpa_fast.spef       183937526
   bpa_func.sdc           162492
   bpa_shift.sdc          157980
   bpa_slow.lib           300928
   bpa_slow.spef       183937526

The closed design's set has the same files. Its LEF is the same file byte for
byte, and the other files differ only where the cell masters do (GDS
152,151,180 bytes, netlist 13,985,952).

The check (``scripts/handoff_check.py``) holds the LEF and GDS to the port
table of doc/interface.rst (edge and layer of every pin, outline, supply
straps), then times every port in OpenSTA twice at each corner, once on the
netlist with its SPEF and once on the Liberty view in a wrapper, with the same
port delays from the ideal clock edge and no derate. Lines of the delivered
set's check (3.2 minutes):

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
   Hand-off check: PASS (build/handoff/bpa_vt)

The closed design's set passed the same check (``build/handoff/bpa``, largest
differences -11.6 and +35.7 ps at SS).

Input arcs agree exactly. The view's clock-to-output is a single table, 10 to
15 ps later than the netlist's latest arrival at SS and 5 to 7 ps at FF; the
cause was not traced. Because the same table serves hold, the view puts an
output's earliest change up to 38 ps (SS) and 18 ps (FF) later than the
netlist does, which is optimistic for hold at the parent. The view also
carries no derate. doc/integration.rst says how the parent must allow for
both.

Bad sets
--------

``make handoff-check-test`` writes a fast view in a session with both corners
loaded (``tests/cases/handoff_two_corner_view.tcl``) and moves one LEF pin to
another layer (``tests/cases/handoff_move_pin.py``). The check failed on
both:

.. code-block:: text

   Corner fast: ...
     rpt_* outputs setup            149      71.5    -277.5   -349.0   -280.7    -20     +2
     rpt_* outputs hold             149     301.3     589.3   +288.0   +349.9     -2    +50
   Hand-off check: FAIL, 348 port timing differences at fast

     est_tdata[5] on M5 in the LEF, M4 in doc/interface.rst
     est_tdata[5]: no GDS pin shape on M5 at (0.0, 7.2, 0.24, 7.224)
   Hand-off check: FAIL, 2 layout differences

The two-corner fast view takes the slow clock-to-output (about 680 ps for
about 330), so a parent timing hold against it would see 288 to 350 ps of
margin that is not there. Its input arcs came out right.

Not checked: the set was not read into a parent design, and the SDCs were
read back only by the sessions that wrote them.
