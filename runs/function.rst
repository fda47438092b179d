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

.. list-table::
   :header-rows: 1

   * - draw
     - first run
     - after the directed phases
     - bar
   * - partition, all modules
     - 20 of 30
     - 29 of 30
     - 26
   * - partition, control logic
     - 19 of 20
     - 20 of 20
     - 14
   * - top, all modules
     - 22 of 30
     - 26 of 30
     - 26
   * - top, control logic
     - 19 of 20
     - 19 of 20
     - 14

The first survivors were priority encoders of the tag lookup whose lowest-index rules no test reached,
the SEC-DED decoder's syndrome compare (single errors at few positions), ECC off with a double error,
clock-gate enables of pending slots, the arbiter's round-robin order, high bit positions of error
injection, and per-bank forwarding. Each got a directed phase in an existing run: single flips at all 31
code positions, double hits and two bad ways in one set for all 28 way pairs, victim fallback, odd-way
recovery ahead of an own request in every bank, exact round-robin order with four banks presenting at
once, and 32 pending slots in use at once.

Survivors left, with the reason each is not caught:

* Probe-pending bit of a presence word (``result_pending``). It is written from the pending table and
  never read for a decision, so no port can observe it.
* BIST fail capture (``finish`` without its state term, and the TAP-side reset synchronizer of the BIST
  control stuck). Both change only how fail bits are captured, and with fault-free macro models the fail
  bits are always zero.
* Bank 2's ``empty`` without its queue term. It shows only if a request reaches an idle bank exactly at
  the edge where BIST closes the ports, which follows a ``tck`` update through a synchronizer. A sweep of
  the request's offset over several BIST runs would reach it and is not written.
* ``changed_ways`` in bank 1 with the way's low bit stuck at 0 (the even-way form). No ordering of writes
  and injections was found in which the forwarded value differs from the macro read. This is not proved.
* The clock-gate enable of pending slot 36 (control draw). At most 35 slots are ever in use.
