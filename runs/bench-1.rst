First bench runs on the RTL
===========================

The first sign-off bench run on the top level (``signoff run signoff/lre_array.toml --only
bench``, RTL of commit 2dae3f5) passed 10 of 17 items. The workload already gave
``bench_ranges_per_kcycle`` 1001 against the specification's 750.

.. code-block:: text

   fail run/test=decoder: BENCH FAIL cycle 1543: event mismatch (truncated before the last ACK Range Length)
   fail run/test=backpressure: BENCH FAIL cycle 5127: counter 100 read 4, expected 5 to 8
   fail run/test=random,seed=1: BENCH FAIL cycle 1297: event mismatch (repeat)

The reset runs failed on the bench's own timing of the synchronizer and were corrected in the
bench. The remaining faults were in the RTL:

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Fix
   * - ACK_ECN with ACK Range Count 0 decoded bad
     - the classifier subtracted the ECN counts only when a group began after First ACK Range
     - subtract whenever a group used ECN counts
   * - First ACK Range above 2^32 decoded bad
     - the completeness check compared a count that was in an earlier field group
     - use the count only when it is in the same group, else the pairs left
   * - A frame cut after a Gap accepted
     - the check counted the fields that fitted, not the fields the count asked for
     - check a count in the same group by its value
   * - A counter clear lost the increment of its own cycle
     - the clear was registered one cycle after the request and wiped the increment added in between
     - decode the clear in the cycle of the request

After these fixes (commit d79ade3) every run passed: 17 of 17 items, 123 s including the
Verilator build, ``bench_ranges_per_kcycle`` 1000 and ``bench_cycles`` 12,921.
