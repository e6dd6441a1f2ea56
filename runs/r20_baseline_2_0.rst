Run r20: release 2.0's baseline
===============================

Run r20 is the baseline of release 2.0, main's sources: release 1.3's
function in the RTL and IDCODE 0x35FE0001. It is not a release.

Tree stage
----------

Release 1.2's tree stage had mirrored 21,670 cells at 11 threads on run
r19's machine and 21,671 on run r14's, and 21,671 at 4 threads on r19's
machine in an earlier trial. The stage was run five more times on run r19's
4_place.odb (release 1.2's placement), the script of commit 9a79f66 run
directly with ``openroad -no_init -exit flow/cts.tcl``, the process confined
by ``taskset``:

.. list-table::
   :header-rows: 1

   * - Run
     - THREADS
     - CPUs
     - optimize_mirroring
     - Mirrored
     - 5_cts.odb, SHA-256 (first 16)
   * - r19's make run
     - 11
     - 0 to 14 (all)
     - 11 threads
     - 21,670
     - c56ead4c2fca377d
   * - a
     - 11
     - 0 to 3
     - 11 threads
     - 21,670
     - c56ead4c2fca377d
   * - b
     - 4
     - 4 to 14
     - 4 threads
     - 21,670
     - c56ead4c2fca377d
   * - earlier trial
     - 4
     - 0 to 14 (all)
     - 4 threads
     - 21,671
     - not kept
   * - c
     - 11
     - 0 to 7
     - 1 thread
     - 21,671
     - 9ce9211e09d7bed7
   * - d
     - 4
     - 8 to 11
     - 1 thread
     - 21,671
     - 9ce9211e09d7bed7
   * - e
     - 11
     - 0 to 14 (all)
     - 1 thread
     - 21,671
     - 9ce9211e09d7bed7

The confinement to four CPUs (a) did not move the result at 11 threads, so
no command of the stage takes its thread count from the CPUs that the
machine offers. The result did move at the same thread count: at 4 threads
it mirrored 21,670 cells in run b and 21,671 in the earlier trial. The two
stage logs (r19's at 11 threads and the trial's at 4) differ in no line but
the thread count and the mirroring's count and HPWL after it: the
legalized HPWL before mirroring is 3,226,326.7 um in both, so the
difference arises in optimize_mirroring. With only that command run at one
thread (c, d, e: ``set_thread_count 1`` around it, the rest at THREADS),
the stage wrote the same database under three thread counts and CPU sets.

The flow now runs optimize_mirroring at one thread in the tree stage and in
detailed placement (flow/open.tcl, ``mirror_cells``). Which part of
OpenROAD's mirroring depends on the threads was not traced.
