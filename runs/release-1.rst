release-1: the release runs of release 1.0
==========================================

``signoff run signoff/bpa.toml --release --out build/release/bpa -j 6``
(``release-1``) and ``signoff run signoff/bpa_vt.toml --release --out
build/release/bpa_vt -j 6`` (``release-vt-1``), side by side on a checkout
of 1cbd2f0, 2026-12-24 02:53 to 03:29 UTC, on the results of ``route-4``: the
closed design and its Vt recovery ``vt-3``, as one ``make signoff`` built them
from an empty build folder (flow of 4d60cd1, RTL of 4163978). ``--release``
applies the release bars, and an open item fails; ``signoff/pending`` was
empty. While they ran, the working tree gained the first hand-off scripts
and a layer column in doc/interface.rst, none of which a sign-off run reads;
``signoff/``, ``rtl/``, ``tb/``, the SDCs and ``design.json`` are the same in
every later commit. Excerpts: ``release-1.txt`` and ``release-vt-1.txt``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 432 s
   PASS  drc          3 of 3 items passed, 1943 s
   PASS  mutants      2 of 2 items passed, 1958 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS bpa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  frozen       24 of 24 items passed, 325 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS bpa_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures equal those of ``signoff-6`` and ``signoff-vt-3`` (the record
check compared 24 of them with ``signoff.csv``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``release-1`` (bpa)
     - ``release-vt-1`` (bpa_vt)
   * - setup at SS
     - +5.9 ps
     - +5.6 ps
   * - hold, worst corner (FF)
     - +6.3 ps
     - +6.3 ps
   * - power at TT, workload
     - 76.8 mW
     - 76.7 mW
   * - wire length
     - 7.6906e5 um
     - 7.6906e5 um

Both drc runs drew the same 100 of the die's 496 windows as the sign-off
runs did. The further draws are below.

Vt mix report
-------------

``make vt-report`` on the same databases (``vt-report-1.txt``):

.. code-block:: text

   stage                     cells              RVT              LVT             SLVT    other
   6_final                  115073  101100 ( 87.9%)   12485 ( 10.8%)    1488 (  1.3%)        0
   6_final recovered        115073  109781 ( 95.4%)    3988 (  3.5%)    1304 (  1.1%)        0
   Leakage at TT: standard cells 42.4 uW, SRAMs 1031.2 uW, total 1074.0 uW  closed
   Leakage at TT: standard cells 33.6 uW, SRAMs 1031.2 uW, total 1065.4 uW  recovered
     corner   setup WNS     setup TNS    hold WNS      hold TNS     (recovered, extracted)
     slow        5.6 ps        0.0 ps     21.0 ps        0.0 ps
     fast      331.5 ps        0.0 ps      6.3 ps        0.0 ps

The slack lines come from the views' sessions, one corner each, with the
flow's function SDC (``scan_en`` free). Sign-off's figures by mode are in
``release-vt-1.txt``.

DRC coverage
------------

sign-off's drc runs the deck on a sample of the die's 496 windows of about
10 um: 100 in each run, and the same 100 in both designs' runs for one seed.
``make -j8 drc-seeds`` drew more on the release GDS, each draw in its own
``--out`` (``signoff run ... --only drc --seed N``, two jobs each, eight side
by side, 40 to 45 minutes a draw), in three batches: seeds 1 to 8 and 13 to 20
on the delivered design, and 1 to 4 and 9 to 12 on the closed one, whose
later draws take other seeds because the two designs share every layer above
the cells. Every draw passed (``PASS  drc  3 of 3 items passed``), with its
stock markers in 13 to 15 of the rules that stock blocks break too.

``make drc-coverage`` (``scripts/drc_coverage.py``) gives each window file the
window that most of its layers cover, counts the windows that the draws
checked together, and places the unchecked ones against the SRAMs of the
design's DEF:

.. code-block:: text

   bpa_vt
   build/signoff-vt/drc                                           100   100    100 (20.2%)
   build/drc-seeds/bpa_vt-1/drc                                   100    69    169 (34.1%)
   build/drc-seeds/bpa_vt-4/drc                                   100    26    275 (55.4%)
   build/drc-seeds/bpa_vt-8/drc                                   100    10    333 (67.1%)
   build/drc-seeds/bpa_vt-16/drc                                  100     5    356 (71.8%)
   build/drc-seeds/bpa_vt-20/drc                                  100     1    368 (74.2%)
   DRC coverage: 368 of 496 windows (74.2%)
   Unchecked: 128 windows, 68 wholly and 21 mostly over 8 macros without layout, 39 elsewhere
   bpa
   DRC coverage: 327 of 496 windows (65.9%)
   Unchecked: 169 windows, 74 wholly and 24 mostly over 8 macros without layout, 71 elsewhere
   both, on the layers they share
   DRC coverage: 375 of 496 windows (75.6%)

Each later draw added fewer new windows than independent draws of 100 would
(one to seven from the tenth on), so the draws are not uniform over the die;
the windows over the SRAMs, which have no layout, are seldom drawn. We did
not look into how the draws are made. Of the delivered design, 39 windows
with cells in most of their area were never checked. The window that a file
belongs to is inferred from its shapes, and a file that fits no window fails
the script (``make drc-coverage-test``).
