Decoder field step
==================

The top's global routes (run top-grt-18) missed setup at SS in the ACK decoder's field step.
This record covers the change to the decoder's RTL that shortens that step, from the RTL of
commit 56f54a2 (before) to commit 9880765 (after), and the runs that judged it.

Cause
-----

The route stage of top-grt-18 reported the decoder first among the failing paths:

.. code-block:: text

   u_decoder.field_bytes[7]_reg -> u_decoder.u_classifier.pairs_left[57]_reg   33 cells
     data arrival 1,317 ps, period 1,204.7 ps, slack -243.6 ps
   before repair: u_decoder.field_bytes[6]_reg -> u_decoder.step_prefix[12..16]_reg  -272.3 ps

The splitter registered each field as raw bytes, and the classifier did the rest in one
cycle: the variable-length decode (a 4:1 selection of each value), the 62-bit zero tests of
the count and of the pair count, the pair fields of the group, the four 63-bit subtractions
of the pair count and their selection, and the clipped offsets with their prefix sums. In the
synthesized top the same path is 852.5 ps with ideal clocks and no wires, and synthesis builds
the borrow of each subtraction as a chain of AND gates behind the decode.

Fix
---

The splitter's output stage now registers what the classifier used to work out first: each
field's decoded value, whether it is 0, whether it is below 16 and the step that it adds to
the window, and for the group whether a count was taken and whether it is field 0, the number
of ACK Range and ECN fields as a thermometer, and the kind of the final field. The decode
stands behind each field's byte selection, so it lengthens only the splitter's own paths into
the new registers.

The classifier keeps the number of pair fields left as a 5-bit low part, a 58-bit high part
and a pair owed by a count in its own group, with a thermometer of the total against 0 to 3. A
group subtracts only from the low part. A borrow out of it is taken from the high part one
12-bit part a cycle, and the high part's zero flag follows a cycle later, which is settled two
cycles before the low part can fall near 0 again. Every next value is chosen one-hot among
values formed from registers, so that synthesis shares no subtractor or shifter behind a
select. ACK Delay is scaled for each field ahead of the select, and the prefix sums are formed
from the registered steps and then cut at the first field without a role. The Design
specification, section "Decoder pipeline", gives the stages as they now stand.

The order of the field checks, the error flags, the descriptors and their cycles are the same
as before. An intermediate version that only moved the decode into the splitter kept the
count's decrement and the subtractions of the pair count, which synthesis built as chains of
up to 13 AND gates (classifier 782.0 ps). One that kept the whole count in one register and
subtracted a cycle late left that subtraction at 687.6 ps from register to register.

Method
------

Both RTL versions were synthesized with ``make synth-top`` (the top with the engine as a black
box). A probe kept in ``build/`` timed each netlist with OpenSTA alone: the kit's SS Liberty
of LVT and RVT as ``flow/lib/kit.tcl`` reads it, the engine's slow model from an earlier
``make views-engine`` copied into ``build/``, ``constraints/lre_array.sdc`` in the functional
mode, ideal clocks and no wire parasitics. The table gives the data arrival of the worst
endpoint of each stage, as ``report_checks`` orders them by slack.

Results
-------

.. list-table::
   :header-rows: 1

   * - Path (SS, ideal clocks, no wires)
     - Before (56f54a2)
     - After (9880765)
   * - Splitter's output registers to the classifier's registers
     - 852.5 ps, ``field_bytes[6]`` to ``pairs_left[56]``
     - 507.1 ps, into ``step_delay_over``
   * - Any register to the classifier's registers
     - 852.5 ps
     - 540.6 ps, ``pairs_high[12]`` to ``high_zero``; 520.9 ps from the
       ``ack_delay_exponent`` register
   * - Any register to the splitter and its output registers
     - 827.5 ps, ``u_ack_beat.spare_valid`` to ``end_before[16]``
     - 803.2 ps, ``code_at[8]`` to ``available[11]``; 788.1 ps into ``field_step[15]``
   * - Any register to the builder
     - 859.1 ps, ``cursor[1]`` to ``slot[40]``
     - 822.5 ps, ``cursor[1]`` to ``slot[15]``
   * - Top cells, flip-flops (``make synth-top``)
     - 35,124, 7,491
     - 34,283, 7,533

The classifier's worst path fell by 311.9 ps, and the worst path from the splitter's output
registers by 345.4 ps. The decoder's worst path is now the builder's, 822.5 ps against
859.1 ps before. The builder's RTL did not change, and its figure moved between 772.6 and
824.5 ps over the syntheses of this work, because the mapper trades depth for area wherever a
path is shorter than the period. The splitter's worst stays within the figures it had before.

Tests
-----

``make test-decoder-equivalence`` runs the decoder beside a copy of its RTL of commit 56f54a2,
taken from the repository's history under new module names, and compares ``beat_ready``,
``descriptor_valid``, ``descriptor`` and ``descriptor_engine`` in every cycle. Its stimulus is
frames built with the bench's own encoder (any field length, ECN, up to 40 ranges, so that the
pair count borrows from its high part), damaged frames, random bytes, bad keep patterns, idle
beats, back-pressure at varying rates, ACK Delay exponents changed in traffic, and resets in
mid-frame. ``make check-decoder-equivalence-bad-input`` applies
``tests/faults/decoder_pair_count.patch`` (one line: the pair count compared one place too
high) to a copy and must see the comparison fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (56f54a2)
     - After (9880765)
   * - ``signoff run --only lock,design,bench,mutants -j 4``, bench
     - 17 of 17 runs pass
     - 17 of 17 runs pass
   * - Mutants, all modules / control
     - 27 of 30 / 20 of 20
     - 26 of 30 / 20 of 20
   * - ``signoff run --only coverage -j 4``, lines / branches
     - 99.87% (1,565 of 1,567) / 99.45% (544 of 547)
     - 99.29% (1,668 of 1,680) / 98.57% (551 of 559)
   * - ``make test-decoder-equivalence``, 8 seeds of 1,000,000 cycles
     -
     - 8 of 8 pass, about 93,000 frames and 131,000 descriptors a seed, no mismatch
   * - ``make check-decoder-equivalence-bad-input``
     -
     - fails as it must, first mismatch at cycle 34

The sign-off runs were made on the working tree of commit 9880765 into
``build/signoff/decoder_bench`` and ``build/signoff/decoder_coverage``, and those before
on an export of 56f54a2.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        17 of 17 items passed, 178 s
   PASS  mutants      2 of 2 items passed, 905 s
   all pass 86.667 % (at least 85), 26 of 30 caught
   survivor 4 (all): rtl/lre_field_classifier.sv:283: bit 5 of '7'(field_step[0][4:0]) +
     7'(field_step[1][4:0]) + 7'(field_step[2][4:0])' stuck at 0

Survivors 14, 26 and 28 are the three long-time survivors of the runs before. Survivor 4 is
new: no frame of the top bench has three kept steps below 32 whose sum reaches 32. A copy of
the RTL with that mutant written in fails ``make test-decoder-equivalence`` at cycle 37 of
seed 1. The comparison is not one of the sign-off runs, so the survivor stands until the top
bench has such a frame.

The new coverage misses are the five borrows into the high part of the pair count
(``lre_field_classifier.sv`` lines 359 to 372): no frame of the top bench has more than 31
pair fields left when a group borrows. The comparison reaches them, and a copy without the
first part's decrement fails it at cycle 1,552.

What was not run
----------------

The top's layout was not rebuilt with this change, so the routed slack of the field step is
not known yet. The figures above are from synthesis without wires, which read 852.5 ps where
top-grt-18 read 1,317 ps on the same path.

The random comparison found a fault that both versions share. A last beat whose byte 0 is not
kept while a later byte is (``ack_keep`` = 0xC0) is taken as no byte and adds no frame end, so
the frame's information entry is never read. The next frame's bytes join the unfinished
frame, each later frame is decoded with the connection and space of the frame before it, and
after two such beats ``ack_ready`` stays low until a reset (review row 40). The Interface
specification makes such a frame bad and expects its last descriptor, so the decoder misses
it. The comparison resets both copies when they stall alike, and the fault is left for a
change of its own.
