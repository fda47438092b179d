Function runs
=============

The bench and the reference model were written from the interface specification. All twelve runs pass
on the RTL at both levels (``signoff run signoff/idir.toml --only lock,design,bench`` and the same for
``signoff/idir_bank.toml``, where the partitions are tested where they stand, as ``dut.u_bank0`` to
``dut.u_bank3``). The twelve runs take 4.0 s of simulator CPU time together, as Verilator reports it in
``signoff run signoff/idir.toml --only bench`` (3.7 s before the phases below were added), and the bench
check with its build took 110 s (102 s before).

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
   * - lines covered, top
     - ``signoff run signoff/idir.toml --only coverage``
     - 99.7% (707 of 709)
     - at least 90%
   * - branches covered, top
     - same run
     - 99.7% (314 of 315)
     - at least 90%
   * - lines covered, partition
     - ``signoff run signoff/idir_bank.toml --only coverage``
     - 99.4% (354 of 356)
     - at least 90%
   * - branches covered, partition
     - same run
     - 99.3% (136 of 137)
     - at least 90%

At both levels the only code not reached is the March's read compare and the fail bit it sets
(``rtl/idir_march.sv``, lines 109 and 110). It needs a macro that reads back another value than was
written, and the macro models have no faults. Before ``+test=reset_tap`` went through Pause-IR, Pause-DR,
both Exit2 states and scans that leave Capture at once, the top stood at 99.2% of lines (703 of 709) and
94.6% of branches (298 of 315) on the same RTL.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - draw
     - first run
     - first set of phases
     - current RTL, first set
     - current RTL, second set
     - bar
   * - partition, all modules
     - 20 of 30
     - 29 of 30
     - not run
     - not run
     - 26
   * - partition, control logic
     - 19 of 20
     - 20 of 20
     - not run
     - not run
     - 14
   * - top, all modules
     - 22 of 30
     - 26 of 30
     - 27 of 30
     - 28 of 30
     - 26
   * - top, control logic
     - 19 of 20
     - 19 of 20
     - 19 of 20
     - 19 of 20
     - 14

The last two columns come from ``signoff run signoff/idir.toml --only mutants`` on the RTL with the
TAP's asynchronous reset synchronizer, once with the bench before the second set of phases and once with
it. Both runs drew the same 52 mutants, and no verdict changed apart from the survivor that the second
set catches. The change of the synchronizer moved the draw. The earlier survivors in ``changed_ways``
and in the old synchronizer left it, and a survivor in the new synchronizer and a caught mutant came in,
so 26 of 30 became 27 of 30 with the same bench.

The first survivors were priority encoders of the tag lookup whose lowest-index rules no test reached,
the SEC-DED decoder's syndrome compare (single errors at few positions), ECC off with a double error,
clock-gate enables of pending slots, the arbiter's round-robin order, high bit positions of error
injection, and per-bank forwarding. Each got a directed phase in an existing run: single flips at all 31
code positions, double hits and two bad ways in one set for all 28 way pairs, victim fallback, odd-way
recovery ahead of an own request in every bank, exact round-robin order with four banks presenting at
once, and 32 pending slots in use at once.

The second set answers two survivors.

* Bank 2's ``empty`` without its queue term (``head_valid`` stuck at 0 in the queue's ``empty``). The
  BIST control first samples ``quiet`` one cycle after the ports close, so the mutant shows only when a
  request reaches an idle bank at the closing edge and waits there for the late issue phase.
  ``+test=bist`` now finds the issue phase from an own request's lookup latency (6 cycles on the late
  phase), shifts the start level in, and holds the TAP in Pause-DR until the third ``clk`` edge after
  Update-DR falls on that phase. An own request on bank 2 is presented for exactly that edge, and the run
  checks that it was the last request taken and that its probe came 6 cycles after it. With the mutant,
  BIST starts with the request still queued and the bench reports that the directory went away with a
  round in flight.
* ``changed_ways`` in bank 1 with ``result_way[0]`` stuck at 0. Yosys unrolls the way loop, and the
  mutated term is way 4's ``!result_way[0]``, so a recovery of way 5 also forwards way 4 from the tag
  write register. That copy differs from the macro only after an injection, because the flips are
  applied at the macro input and not in the write register. ``+test=same_set`` now gives both ways of a
  pair bad parity and arms an injection that turns the even way valid (tag 0, good parity). A fill then
  recovers the even way, whose write takes the injection, recovers the odd way in the next slot, and in
  the slot after that reads the even way from the macro, finds it valid and takes the odd way. A fill
  with only the odd way enabled back-invalidates that line. With the mutant the first fill takes the
  even way, and the back-invalidation never comes. The phase runs for every pair in all four banks. The
  RTL change of the TAP's reset synchronizer moved the draw, so this mutant is no longer among the 30,
  and its kill was shown with the mutated netlist of the earlier draw (``+test=same_set`` fails, and
  passes with no mutant on).

Survivors left, with the reason that no sequence at the ports can tell each from the design:

* ``finish`` of the BIST control without its state term (``state == STATE_RUN`` stuck at 1). ``finish``
  steers the state machine only in ``STATE_RUN``, where the term is 1 anyway, and loads ``fail``.
  Outside ``STATE_RUN`` it is high only while ``queue_done`` and every ``bank_bist_done`` still hold from
  the last run, and it then reloads the values that ``fail`` already holds. A March sets its fail bits
  no later than the edge that sets its done, checks no read after that (the sweep only writes), and
  clears both on a new start. At the launch edge the old values are loaded once more, and from the next
  edge ``queue_done`` is low until the new March ends in ``STATE_RUN``. The mutant is equivalent
  whatever the macros return.
* The ``tck`` side reset synchronizer of the BIST control with its first stage inverted
  (``u_bist_control.u_trst_sync.first``). Its output, which only resets ``bist_fail_tck``, is low from
  the second ``tck`` edge after ``trst_n`` rises, so ``bist_fail_tck`` stays at 0 apart from at most one
  load of ``fail``. In the design that register copies
  ``fail``, which is 0 in every run because the March reads back what it wrote. The macro models have
  no faults, and no port reaches a macro while BIST owns it, because the ports are closed and the macro
  inputs are switched to the March. A macro fault would show the mutant, and the RTL bench cannot make
  one. The earlier draw's stuck-at-0 survivor of the same synchronizer has the same reason.
* The clock-gate enable of pending slot 36 with its slot compare stuck at 1 (``g_slot[36].u_gate.enable``
  follows ``own_lookup``). It clocks slot 36's set, way, hit and tag on every own lookup, but they are
  read only through ``slot_valid[36]``, which is never set. A lookup takes the lowest free slot when it
  issues, and at most 34 slots are then valid: the 32 ownership entries (a slot whose release reaches
  the partition one cycle after its entry is freed still counts within the 32, because the table can
  allocate in that cycle only an entry that was free before it) and the two messages in the result stage, check stage
  or probe buffer that ``room`` allows beside the issuing lookup. Slots 35 to 39 are never chosen.

The earlier draw's survivor in the probe-pending bit of a presence word (``result_pending``) is now set
aside by the command's rule, since no output reads it.

Not checked
-----------

Error injection is checked only with the next lookup to the set at least 12 cycles after the corrupting
write, and every injecting phase waits that long. A lookup in the next issue slot takes the forwarded
word, which the flips do not reach. A directed sequence run outside the bench (a fill hit whose write
spoils the line's tag parity, then an own request to the line two cycles later) showed the own request
hitting the line and probing its holders, where the in-order outcome of the interface was a set probe
and an own round with no holders. The interface now states that the flips are made at the write port only
and are seen only by a lookup that reads the set from the macro, with 12 cycles between the corrupting
write and the next request to the set. The bench does not yet check the forwarded case against that rule.
