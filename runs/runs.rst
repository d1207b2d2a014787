Run table
=========

One row per run that decided something. Slack figures are at SS (setup) and FF (hold) with
ideal clocks, since no clock tree is built yet. Overflow and DRC stay empty until a level is
routed.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - engine-place-1
     - ``lre_engine``
     - global placement and repair
     - +41.7
     - 0
     - -12.3
     -
     -
     - core 162.4 x 151.2 um, 54.7%
     - ``engine-place-1.rst``
   * - top-place-1
     - ``lre_array``
     - global placement, stopped by GPL-0305
     -
     -
     -
     -
     -
     - core 539.1 x 505.4 um
     - ``top-place-1.rst``
   * - top-place-2
     - ``lre_array``
     - global placement and repair; detailed placement failed (DPL-0036)
     - -231.1
     - -33,070
     - -9.9
     -
     -
     - core 539.1 x 505.4 um, 76.9% with the engines
     - ``top-place-1.rst``
   * - bench-1, bench-2
     - both
     - RTL bench
     -
     -
     -
     -
     -
     -
     - ``bench-1.rst``
   * - mutants-1, mutants-2
     - both
     - RTL mutants
     -
     -
     -
     -
     -
     -
     - ``mutants-1.rst``
   * - walk-width
     - ``lre_engine``
     - synthesis and workload at widths 4 and 8
     -
     -
     -
     -
     -
     -
     - ``walk-width.rst``
