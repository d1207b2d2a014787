Choice of WALK_WIDTH
====================

``WALK_WIDTH`` was to be set between 4 and 8 to come nearest 22,000 cells per engine while the
workload still reaches 750 ranges per 1,000 cycles. Both widths were built from the RTL of
commit 2dae3f5, with only the package value changed in a copy under ``build/``.

.. list-table::
   :header-rows: 1

   * - ``WALK_WIDTH``
     - Engine cells
     - Flip-flops
     - ``ranges_per_kcycle``
     - ``one_range_frames_per_kcycle``
   * - 4
     - 27,849
     - 7,389
     - 1,000
     - 82
   * - 8
     - 27,990
     - 7,390
     - 1,000
     - 115

The cell counts come from a Yosys run with ``synth -flatten`` and ``abc -liberty`` on the RVT
SS libraries (an area mapping, without the flow's buffering). The flow's own synthesis of the
width-8 engine, with its delay mapping and buffers, gave 38,444 cells. The throughput figures
come from the top-level bench (``+test=workload`` and ``+test=one_cycle_range``) built with
Verilator on each RTL.

The width hardly moves the size, because each bank keeps its own tag and flight comparator:
any bank can hold any lane, so all eight comparators stay at every width. The largest parts
are the flight map (about 7,150 cells for 2,048 flip-flops, their update gates and the row read
port) and the update stages (about 5,500). The workload is limited by the decoder's one range
per cycle at either width, so it does not choose between them either.

Width 4 is 141 cells nearer the 22,000 estimate, which is within mapping noise. Width 8 was
kept because it halves the cycles that a long range or a window-bottom gap holds the engine
(115 against 82 one-range frames per 1,000 cycles), which matters for the open design-review
item on one-packet ranges. The 22,000-cell estimate of the specification is not reachable without
dropping a function: the engine is about 27% over it.
