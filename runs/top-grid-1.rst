Top power grid for the 2.2% share
=================================

The locked limits at RTL freeze give the top 2.2% of static drop on each rail and the
engine 0.8%. top-route-5 read 3.05% (VDD) and 3.07% (VSS) in sign-off, worst at the
engines, and its DRC found 72,644 V6 spacing markers in the grid's M2 to M7 via stacks.

Cause
-----

Sign-off's report of top-route-5 shows where the current runs. The largest currents in the
grid flow along the engines' M6 straps, each from one node, the middle of the strap, to the
nearest M7 strap:

.. code-block:: text

   Node0 Layer,Node0 X,Node0 Y,Node1 Layer,Node1 X,Node1 Y,Current
   M6,270.0000,324.9240,M6,271.2960,324.9240,3.696e-03
   M6,270.0000,126.2040,M6,271.2960,126.2040,3.444e-03
   M6,444.0960,324.9240,M6,445.8240,324.9240,3.383e-03

The analysis draws an engine's current from the middle of each of its M6 straps (x 94.176,
270.000 and 445.824 um for the three columns). The die-wide M7 pitch put the nearest VDD
strap 1.3, 1.7 and 4.3 um from those points, and the west column (``u_engine2``) had the
worst drop. M6 is 1.32 ohm/um at 0.288 um, so 4.2 mA over 4.3 um is about 7 mV of the 21.4.

The V6 markers come from ``add_pdn_connect -layers {M2 M7}`` without a cut pitch: pdngen
puts V6 cuts 34 nm apart, and the deck wants 45 nm.

Trials
------

Each trial built the grid on the floorplan of top-route-5, set each engine to 41.15 mW (its
own run's power) and fed the bump points, and ran ``analyze_power_grid`` on one rail. The
script is not part of the flow. With the grid of top-route-5 it read 3.05%, as sign-off did.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - top-route-5: M7 0.544 um every 8.64 um, M8 1.6 um every 6.4 um, M9 1.6 um every 25 um
     - 3.05%
     - (3.07% in sign-off)
   * - the same, with a cut pitch of 0.078 um on the M2 to M7 stacks
     - 3.05%
     -
   * - M7 over the engines in each engine's own grid, pairs of 0.544 um from its centre line
     - 1.85%
     -
   * - the same, pairs every 4.32 um
     - 1.67%
     -
   * - the same at 8.64 um, 1.0 um straps
     - 1.74%
     -
   * - pairs of 0.544 um, 0.2 um apart at the centre line
     - 1.85%
     - 2.32%
   * - pairs of 0.8 um
     - 1.81%
     - 2.19%
   * - pairs of 0.8 um, M9 3.2 um
     - 1.70%
     - 2.04%
   * - pairs of 0.8 um, M9 1.6 um every 12.5 um
     - 1.72%
     - 2.20%
   * - pairs of 1.2 um, M9 3.2 um
     - 1.49%
     - 1.99%
   * - pairs of 0.8 um, M9 6.4 um
     - 1.58%
     - 1.85%
   * - pairs of 0.8 um, M9 6.4 um, each bump fed over its 16 um pad (built)
     - 1.56%
     - 1.84%

Pairs every 4.32 um or 1.2 um wide would take 30 to 42% of the M7 tracks over the engines,
where the vertical buses run; pairs of 0.8 um every 8.64 um take 21%, as before. M9 carries
no signals, so its straps were widened instead.

Fix
---

``flow/lre_array/power.tcl``: the engines' macro grid lays its own M7 straps from each
engine's centre line and connects them to M8; the M2 to M7 stacks get a cut pitch of
0.078 um; M9 straps are 6.4 um wide. ``scripts/bump_sources.tcl`` feeds each bump over its
16 um pad, and ``signoff/lre_array.bumps.toml`` was generated again from the new grid
(``make bump-sources``).

The drop is confirmed only by sign-off of a routed layout with this grid; V6 spacing is
judged by sign-off's DRC, which has not yet run on it.
