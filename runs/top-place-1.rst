Top placement, first runs
=========================

The top was floorplanned as the design specification derives it: the engines in a 3 by 3 grid
of slots (core 539.1 x 505.4 um), the keep-out in the north-middle slot with placement and
routing blockages, the hub below it, and the south band. The hub units and the AXI and
timebase units are held to their areas by inclusive regions, so that the placer keeps the
decoder, steering and merge in the hub and the configuration logic in the south band.

The first global placement stopped:

.. code-block:: text

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an
   invalid step length (Inf or NaN). This is often caused by numerical instability or high
   placement density. Consider reducing placement density to potentially resolve the issue.

Diagnosis. The top's own cells are 5,336 um2 in a 272,000 um2 core that the eight engines,
the keep-out and the power grid almost fill, and the regions are small (the hub is about
7,500 um2). With the regions in place, global placement diverged at a target density of 0.6
and converged at 0.9, so the top's setup now asks for 0.9. Why the lower density diverges was
not analysed further.

After that change the global placement converged (top-place-2): setup WNS -231.1 ps and TNS
-33,070 ps at SS before repair, hold WNS -9.9 ps at FF, 40,352 instances including 15,855
taps. Repair then resized 336 instances and inserted 3,478 buffers in 1,636 nets, which grew
the top's cell area by 19.6% to 5,763 um2, and the detailed placement failed:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 3070 instances:
   [INFO DPL-0035]  gen_sent_port\[3\].u_sent_port.spare\[3\]_reg
   [ERROR DPL-0036] Detailed placement failed.

The 3,070 cells that could not be legalized include the sent-port skid buffers, which the
placer put near the west pins. Their cause (too little free row area near the west edge and
in the channels, or cells left over the engines' halos) is not yet diagnosed, so the top's
timing at placement is open.

Worst paths of the top before and after global placement, for the RTL:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack at SS
     - Note
   * - ``u_timebase`` ``now[1]`` to ``now[26]``
     - -546 to -729 ps at floorplan
     - a ripple add of ``now`` that also drives the eight engines
   * - ``u_decoder.u_splitter.queue_count[2]`` to ``queue_data[0]``
     - -231 ps after global placement
     - about 30 cell levels in the splitter's field loop

Further causes found after this record's runs, with trial fixes not yet part of the flow:
the hard keep-out blockage counted inside every region and made global placement diverge;
global placement starts every cell at the die centre, which lies on ``u_engine3``, and the
3,070 cells left there could not be legalized; a timing-driven second global placement
diverged from the first (overflow 0.19 to 0.7); and ``repair_design`` stayed at its first
iteration for over 30 minutes, probably on the broadcast nets to the eight engines. Lifting
the blockage during global placement and spreading cells onto rows before it legalized every
cell of a test database (largest move 133.8 um). These trials are not committed or measured
with timing.
