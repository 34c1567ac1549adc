release-1: the release runs of release 1.0
==========================================

``signoff run signoff/bpa.toml --release --out build/release/bpa -j 6``
(``release-1``) and ``signoff run signoff/bpa_vt.toml --release --out
build/release/bpa_vt -j 6`` (``release-vt-1``), side by side on a checkout
of 1cbd2f0, 2026-12-24 02:53 to 03:29 UTC, on the results of ``route-4``: the
closed design and its Vt recovery ``vt-3``, as one ``make signoff`` built them
from an empty build folder (flow of 4d60cd1, RTL of 4163978). ``--release``
applies the release bars, and an open item fails; ``signoff/pending`` was
empty. Excerpts: ``release-1.txt`` and ``release-vt-1.txt``.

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

DRC_COVERAGE_SECTION
