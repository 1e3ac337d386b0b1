=====================================================
Runs benches_first: first bench runs of both levels
=====================================================

The partition and cluster benches, written from the interface specification, first ran on the RTL of commit
0ba431d. Three faults in the RTL and one gap in the interface came out of these runs, and were mended in
commit 81af2af.

Findings
========

A core reset alone in mid-traffic tripped the crossing FIFO's overflow assertion in both benches
(partition ``+test=core_reset`` and ``+test=random +seed=3``; cluster ``+test=core_reset`` with seeds 6, 20, 21
and 25 of 30):

.. code-block:: text

    %Error: dual_clock_fifo.sv:61: Assertion failed in rf_part_tb.dut.u_ingress.u_fifo1: 'assert' failed.

The read pointers of the bus-to-core FIFOs were cleared by the core reset, several bus cycles before the link
reset reached the bus side, which still wrote within its credits. The message model had found the same case
(its finding on crossing pointers). The read pointers now clear only with the link reset, and until it arrives
the readers keep popping into registers that the core reset holds, so nothing overflows and nothing stale is
used.

The four-state run reported ``pull_data`` and ``pull_tag`` unknown after reset, because they were loaded only
with a beat. They now read 0 in every cycle without a beat, and the interface says so.

The cluster's ``+test=config_events`` read back 0x0000_00FF after writing 0xA5A5_A5FF to ``EVENT_ENABLE``.
The interface did not say what bits 31:8 hold; it now states that they read 0, and the model follows.

Before and after
================

.. list-table:: Bench results
   :header-rows: 1

   * - Check
     - 0ba431d
     - 81af2af
   * - partition runs passing
     - 9 of 10 (core_reset failed)
     - 12 of 12
   * - cluster runs passing
     - 8 of 10 (config_events, and core_reset on some seeds)
     - 11 of 11, and core_reset seeds 6, 20, 21, 33
   * - four-state run
     - fail (pull_data, pull_tag unknown)
     - pass; fails as it must without trst_n

Sign-off on 8355ad2 (``signoff run --only lock,design,bench,mutants``, 8 cores, in a clean clone) passed both
levels. The partition workload printed 2.0 reads and 1.0 write-back per cycle at a latency of 4; the cluster
workload added 1.0 push beat per bus cycle. Coverage of the partition benches was 100% of lines and 99.5% of
branches (commit 81af2af, run ``ci_rf_part_function``). The mutant bars were met with survivors: five in the
partition (the fill-buffer clock gate's test enable, a bank-B read enable, the BIST busy qualifier and two in
the BIST controller) and three more in the cluster's draw. They are being answered with better tests, and any
that remain are listed in the README.
