Function runs
=============

The bench and the reference model were written from the interface specification. All twelve runs pass
on the RTL at both levels (``signoff run signoff/idir.toml --only lock,design,bench`` and the same for
``signoff/idir_bank.toml``, where the partitions are tested where they stand, as ``dut.u_bank0`` to
``dut.u_bank3``). The twelve runs take about 2.5 s of simulation together.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - value
     - goal
   * - ``bench_request_interval_cycles``
     - ``+test=workload``, window 5,043.5 to 5,933.1 ns (800 cycles)
     - 2.000
     - at most 2.0
   * - ``bench_lookup_cycles``
     - ``+test=latency``, requests on both issue phases
     - 6 (5 on one phase)
     - at most 7
   * - lines covered
     - ``signoff run signoff/idir.toml --only coverage``
     - 99.1% (696 of 702)
     - at least 90%
   * - branches covered
     - same run
     - 94.6% (296 of 313)
     - at least 90%

Mutants
-------

The first mutant runs (``--only mutants``, queue depth 24) caught 20 of 30 at the partition and 22 of
30 at the top, against 26, and passed the control-logic draw at both levels. The survivors were priority
encoders of the tag lookup whose lowest-index rules no test reached, the SEC-DED decoder's syndrome
compare (single errors at few positions), ECC disabled with a double error, clock-gate enables of high
pending slots, BIST sequencing, the arbiter's round-robin order, high bit positions of error injection,
and per-bank forwarding and emptiness. Each got a directed phase in an existing run.

The probe-pending bit of a presence word is written from the pending table and is never read by any
decision, so no port can observe a mutant on it. Such a survivor stays, with this reason.
