Lost frame end on the ACK port
==============================

This record covers the fix of design review row 40 in the ACK decoder's splitter (commit
7ebda4e), the bench cases that show the fault (commit 274419a), the frames that catch the
mutant survivor 4 of run decoder-depth (commit 34f6343), and the decoder comparison's
stimulus after the fix (commit c2808c2).

Cause
-----

The splitter counts the bytes of a beat up to its first byte that is not kept. A last beat
that kept no byte at all was already counted as one byte, so that it carried the frame end.
A last beat that keeps bytes but not byte 0 (``ack_keep`` = 0xC0) was counted as no byte, so
no byte of the queue carried the frame end, and the frame's entry in the information queue
was never read. The next frame's bytes then joined the unfinished frame, each later frame took
the connection and space of the frame before it, and after two such beats the information
queue held two entries and ``beat_ready`` stayed low until a reset.

The bench's keep cases (``+test=keep``) on the RTL before the fix:

.. code-block:: text

   run keep: phase a last beat with ack_keep C0 ends its frame, and the next frame keeps its own connection (cycle 386, 0 events checked)
   BENCH FAIL cycle 4387: frame '2 beats, last keep c0' got no answer in 4000 cycles
   BENCH FAIL cycle 8388: frame 'ack 100-109' got no answer in 4000 cycles
   BENCH FAIL cycle 12389: frame '2 beats, last keep 40' got no answer in 4000 cycles
   BENCH FAIL cycle 16390: frame 'ack 8-12' got no answer in 4000 cycles
   BENCH FAIL cycle 30393: engine 3: 4 events outstanding, first engine 3 kind 0 conn 3 space 0 largest 0000006d acked 000003ff lost 00000000 window 1312
   BENCH FAIL cycle 30393: ack_ready is 0 with the stream idle after two last beats without byte 0
   BENCH FAIL cycle 30407: counter 044 read 1, expected 2 to 2

The frame with keep 0xC0 gets no ERROR event. The one-beat frame of engine 3, connection 3,
space 0 that follows it joins it and gives one bad frame of connection 1, space 2 in its
place, so its own ACK event never comes. After the second such beat the two port buffers fill
and ``ack_ready`` stays 0.

Fix
---

The Interface specification, section "ACK stream", said only that a beat's bytes are taken up
to its first byte that is not kept and that a last beat keeping no byte counts as one byte.
It now says that every last beat without byte 0 counts as one byte, its byte 0, so that the
frame still ends with that beat, is bad, and the next beat starts a new frame with its own
``ack_cid`` and ``ack_space``. The frame therefore gets its ERROR event, whose ``largest`` is
the frame's Largest Acknowledged when the bytes taken hold First ACK Range, and 0 otherwise.

The splitter tests ``beat_keep[0]`` on a last beat in place of ``beat_keep == 0``, one line.
The reference model took every kept byte of a beat, which differs from the specification on
a beat whose kept bytes are not contiguous. It now takes each beat's bytes up to its first
byte that is not kept, and byte 0 of a last beat without it.

Tests
-----

The keep cases run after the decoder cases of ``+test=decoder``, because the bench may have
at most 12 runs, and ``+test=keep`` runs them alone. Two last beats with ``ack_keep`` 0xC0 and
0x40 each come before a frame of another engine, connection and space, and ``ack_ready`` must
be high once the stream is idle. Then every keep value from 0x00 to 0xFF is put on the last of
two beats, each such frame followed by a one-beat frame of another engine, and on a frame of
one beat, each followed by a frame of two beats. Each of the 1,024 frames must give its own
event, and ``FRAMES`` and ``BAD_FRAMES`` must count them.

The decoder comparison (``make test-decoder-equivalence``) runs the decoder beside its RTL of
commit 56f54a2, which keeps the fault, so the two now differ on such beats. Its stimulus now
sets byte 0 on every last beat that keeps a byte, so the last beats that it offers are those
that both decoders take alike: those with byte 0 kept, contiguous or not, and the empty one.
Since no stall is then expected, a beat that is not taken within 2,000 cycles fails the run.
With the fixed RTL and the stimulus as it was, seed 1 fails at once:

.. code-block:: text

   FAIL cycle 3823: descriptor_valid 1, before 0
   FAIL cycle 3823: descriptor 1fffffedb2000000211c, before 00000001070000179a74 (valid 1)
   FAIL cycle 3824: beat_ready 1, before 0

Survivor 4 of run decoder-depth (bit 5 of the classifier's three-field prefix sum held at 0)
needs a group of three fields with a role whose steps are each below 32 and add up to 32 or
more, ending in a Gap while the window is still open. With one-byte fields the splitter takes
Count, First ACK Range and Gap as one group and three range fields in each group after it.
``+test=decoder`` now sends two such frames: First ACK Range 20 with Gap 13 (steps 0, 20 and
15), and a frame whose fourth group is Gap 9, ACK Range Length 9 and Gap 10 (steps 11, 9 and
12). A copy of the RTL with the mutant written in fails both:

.. code-block:: text

   BENCH FAIL cycle 4433: event mismatch (First ACK Range 20, Gap 13)
     expected engine 2 kind 0 conn 41 space 0 largest 00000032 acked 001fffff lost ffe00000 window 1162
     seen     engine 2 kind 0 conn 41 space 0 largest 00000032 acked 001fffff lost ffffff80 window 1312
   BENCH FAIL cycle 4468: event mismatch (Gap 9, ACK Range Length 9, Gap 10)
     expected engine 2 kind 0 conn 42 space 0 largest 00000032 acked 01ff8015 lost fe007fe8 window 862
     seen     engine 2 kind 0 conn 42 space 0 largest 00000032 acked 01ff8075 lost ffffffe8 window 975

Results
-------

The sign-off runs after the change were made on commit 34f6343 and the decoder comparison on
commit c2808c2. The figures before are run decoder-depth's, apart from the keep cases, which
were run with the bench of commit 274419a on the RTL of commit c014d7b.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - ``+test=keep`` (keep cases alone)
     - fails, 20 failures, first at cycle 4,387
     - passes, 1,030 events checked in 3,803 cycles
   * - ``signoff run --only lock,design,bench,mutants -j 4``, bench
     - 17 of 17 runs pass
     - 17 of 17 runs pass (146 s), ``+test=decoder`` 1,127 events in 9,161 cycles
   * - Mutants, all modules / control
     - 26 of 30 / 20 of 20
     - 27 of 30 / 20 of 20, survivor 4 caught by ``+test=decoder``
   * - ``signoff run --only coverage -j 4``, lines / branches
     - 99.29% (1,668 of 1,680) / 98.57% (551 of 559)
     - 99.29% (1,668 of 1,680) / 98.57% (551 of 559), unchanged
   * - ``make test-decoder-equivalence``, 8 seeds of 1,000,000 cycles
     - 8 of 8 pass, stalls shared and reset
     - 8 of 8 pass, about 95,000 frames and 134,000 descriptors a seed, 0 stalls
   * - ``signoff run signoff/lre_engine.toml --only lock,design,bench -j 4``
     -
     - 15 of 15 runs pass (170 s)
   * - ``make check-decoder-equivalence-bad-input``
     - fails as it must, first mismatch at cycle 34
     - fails as it must, first mismatch at cycle 34

The sign-off runs wrote ``build/signoff/keep_bench``, ``build/signoff/keep_coverage`` and, for
the engine, whose bench is the same testbench and model, ``build/signoff/keep_engine_bench``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        17 of 17 items passed, 146 s
   PASS  mutants      2 of 2 items passed, 766 s
   all: 90 % (at least 85), 27 of 30 caught
   control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)

Survivors 14, 26 and 28 are the three long-time survivors of the runs before. The coverage
run misses 12 lines and 8 branches, as many as before, among them the five borrows into the
high part of the classifier's pair count (``lre_field_classifier.sv`` lines 359 to 372).

What was not run
----------------

The engine's own port runs (``make test-engine-ports``), which read the same model, pass 3
of 3. ``make synth-top`` gives 34,784 cells and 7,533 flip-flops, against 34,283 and 7,533 for
commit c014d7b synthesized the same way. The splitter's new test reads one keep bit where it
read eight, and where the 501 more cells stand was not traced. No timing was run on the new
netlist, and the top's layout was not rebuilt with the change.
