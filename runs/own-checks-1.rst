Own checks on the latest databases
==================================

The project's own checks, run on the latest databases of each level while the final ones were
not built yet. None of them stands for the check on the final layout, which `make signoff`
runs; each has failed on its planted bad input (``check-final-bad-input``,
``check-flat-bad-input``, ``check-scan-shift-bad-input``, ``check-four-state-bad-input``).

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - four-state simulation, engine
     - RTL of commit a3d0dcf, Icarus 13
     - FOUR STATE PASS: resets low 4 cycles of their clocks, 300 cycles checked
   * - four-state simulation, top
     - RTL of commit a3d0dcf, Icarus 13
     - FOUR STATE PASS
   * - scan shift, engine
     - netlist written from ``5_grt.odb`` (clock tree, 6,850 delay cells), chain order of
       its scan stage
     - SCAN SHIFT PASS: chains 0 to 3 of 1,848, 1,848, 1,847 and 1,847 flip-flops
   * - scan shift, top
     - netlist written from the top's ``5_cts.odb`` with the engine's from ``5_grt.odb``
     - SCAN SHIFT PASS: all 36 chains; the top's own chains 32 to 35 hold 2,291, 2,291, 246
       and 68 flip-flops
   * - final check, engine: SLVT share
     - ``5_grt.odb``
     - 0 of 45,738 cells, against 35%
   * - final check, engine: starting utilization
     - ``2_floorplan.odb``
     - 54.4%, against 54% +- 1
   * - final check, engine: port registers' clock arrival
     - ``5_grt.odb``, parasitics estimated from placement, SS
     - FAILED: 443 port registers, insertion 300.5 to 415.1 ps (mean 370.6), spread 114.6 ps
       against 60 ps (30 ps either side of the mean)

The engine's port registers are scattered over the tree's leaves; the specification keeps
them within 30 ps of their mean arrival, which the tree builder does not aim for. Flat timing
needs the sign-off runs' netlists and parasitics and did not run.
