Function runs
=============

The bench and the reference model were written from the interface specification. All twelve runs pass
on the RTL at both levels (``signoff run signoff/idir.toml --only lock,design,bench`` and the same for
``signoff/idir_bank.toml``, where the partitions are tested where they stand, as ``dut.u_bank0`` to
``dut.u_bank3``). The figures below come from ``signoff run signoff/idir.toml --only
lock,design,bench,coverage,mutants -j 4`` and the same for ``signoff/idir_bank.toml``, run on 21 December
2026 on the RTL with clock gates for the registers that ran free, once with the bench as it was and once
with the credit phase of ``+test=bist`` described below. The twelve runs take 5.0 to 5.7 s of simulator CPU
time together in these runs, as Verilator reports it (4.0 s on the RTL before the clock gates), and the
bench check with its build took 134 to 241 s on a machine shared with flow runs (110 s before). With the
status checks of the third set (section Mutants) the runs take 6.0 s, from ``signoff run --only
lock,design,bench,mutants -j 4`` at both levels on the same RTL.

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
     - ``--only coverage`` at the top
     - 99.7% (725 of 727)
     - at least 90%
   * - branches covered, top
     - same run
     - 99.0% (310 of 313)
     - at least 90%
   * - lines covered, partition
     - ``--only coverage`` at the partition
     - 99.5% (372 of 374)
     - at least 90%
   * - branches covered, partition
     - same run
     - 99.3% (134 of 135)
     - at least 90%

At both levels the March's read compare and the fail bit it sets are not reached (``rtl/idir_march.sv``,
lines 109 and 110). It needs a macro that reads back another value than was written, and the macro models
have no faults. At the top, two branches of the new clock-gated registers are not reached either: the arm
of ``priority_mask`` in ``rtl/idir_bank_arbiter.sv`` (line 73) and of ``bist_fail_tck`` in
``rtl/idir_bist_control.sv`` (line 182) that keeps the register's value. Each register is clocked only
when its gate enable, which is exactly the condition of the other arms, is high, so the arm that keeps the
value is taken only while ``scan_en`` holds every gate open.

The first run on the clock-gated RTL left the probe queue's clear of its outstanding count
(``rtl/idir_probe_queue.sv``, lines 109 and 110) unreached as well, at 99.4% of lines (723 of 727) and
98.7% of branches (309 of 313). The clear now runs only when the gate opens with ``core_dir_ready`` low and
a count that is not zero, which needs a core that still owes a credit when a BIST run takes the directory
away. ``+test=bist`` now ends with such a run. Core 5 is set to one credit, acknowledges a probe, keeps its
credit back until ``core_dir_ready`` falls and then drops it, and after the run an own request to a line
that core 5 holds must send it a probe within 40 cycles. Two copies of the RTL, one without the gate term
``!directory_ready && outstanding != '0`` and one without the clear, fail the run ("core 5 got 0 probes
after BIST dropped its owed credit, expected 1", then the drain limit), and the RTL passes it.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - draw
     - first run
     - first set of phases
     - TAP synchronizer, first set
     - TAP synchronizer, second set
     - clock gates
     - status checks
     - bar
   * - partition, all modules
     - 20 of 30
     - 29 of 30
     - not run
     - not run
     - 29 of 30
     - 29 of 30
     - 26
   * - partition, control logic
     - 19 of 20
     - 20 of 20
     - not run
     - not run
     - 20 of 20
     - 20 of 20
     - 14
   * - top, all modules
     - 22 of 30
     - 26 of 30
     - 27 of 30
     - 28 of 30
     - 26 of 30
     - 26 of 30
     - 26
   * - top, control logic
     - 19 of 20
     - 19 of 20
     - 19 of 20
     - 19 of 20
     - 19 of 20
     - 19 of 20
     - 14

The clock gates column holds for both runs on the clock-gated RTL, whose draws are the same with either
bench, and the status checks column is the third set below, on the same draws.
The two TAP synchronizer columns come from ``signoff run signoff/idir.toml --only mutants`` on the RTL
with the TAP's asynchronous reset synchronizer, before and after the second set of phases below, which
drew the same 52 mutants. The clock gates moved the draw again, and five drawn mutants were replaced. Four
of them sit in the new gating logic. At the partition, the probe buffer's entry load with ``push`` stuck
at 1 was proved to change no output, and the same load with its count compare stuck at 1 was set aside by
the command's rule, unproved. At the top, the clock-gate enable of ownership entry 29 and the load of the
configuration decoder's ``inject_first`` under its new register gate were proved to change no output. The
fifth, the probe-pending term of bank 1 with ``allocate_hit`` stuck at 1, was set aside.

The first survivors were priority encoders of the tag lookup whose lowest-index rules no test reached,
the SEC-DED decoder's syndrome compare (single errors at few positions), ECC off with a double error,
clock-gate enables of pending slots, the arbiter's round-robin order, high bit positions of error
injection, and per-bank forwarding. Each got a directed phase in an existing run: single flips at all 31
code positions, double hits and two bad ways in one set for all 28 way pairs, victim fallback, odd-way
recovery ahead of an own request in every bank, exact round-robin order with four banks presenting at
once, and 32 pending slots in use at once.

The second set answered two survivors of the TAP synchronizer RTL.

* Bank 2's ``empty`` without its queue term (``head_valid`` stuck at 0 in the queue's ``empty``). The
  BIST control first samples ``quiet`` one cycle after the ports close, so the mutant shows only when a
  request reaches an idle bank at the closing edge and waits there for the late issue phase.
  ``+test=bist`` finds the issue phase from an own request's lookup latency (6 cycles on the late
  phase), shifts the start level in, and holds the TAP in Pause-DR until the third ``clk`` edge after
  Update-DR falls on that phase. An own request on bank 2 is presented for exactly that edge, and the run
  checks that it was the last request taken and that its probe came 6 cycles after it. With the mutant,
  BIST starts with the request still queued and the bench reports that the directory went away with a
  round in flight.
* ``changed_ways`` in bank 1 with ``result_way[0]`` stuck at 0. Yosys unrolls the way loop, and the
  mutated term is way 4's ``!result_way[0]``, so a recovery of way 5 also forwards way 4 from the tag
  write register. That copy differs from the macro only after an injection, because the flips are
  applied at the macro input and not in the write register. ``+test=same_set`` gives both ways of a
  pair bad parity and arms an injection that turns the even way valid (tag 0, good parity). A fill then
  recovers the even way, whose write takes the injection, recovers the odd way in the next slot, and in
  the slot after that reads the even way from the macro, finds it valid and takes the odd way. A fill
  with only the odd way enabled back-invalidates that line. With the mutant the first fill takes the
  even way, and the back-invalidation never comes. The phase runs for every pair in all four banks. Its
  kill was shown with the mutated netlist of an earlier draw.

The third set answered the five survivors of the top's draw on the clock-gated RTL and adds checks of
the TAP-visible status in every step of a run. ``+test=bist`` reads ``BIST_STATUS`` after reset, before any
run, and expects done 0. It then runs one more BIST whose drain is held, because bank 3 keeps
``bank_grant_ready`` low while a second own round waits behind its grant. While the drain waits, the run
checks that ``core_dir_ready`` stays high, ``bank_req_ready`` is 0, a fill presented on bank 0 is not taken,
done reads 0 and ``BIST_START`` captures 1. During the March it reads done 0 again, resets the TAP with
``tms`` high and checks that ``BIST_START`` then captures 0 and that the run still ends, at least 2,816
cycles after the directory went away, with done 1 and no fail bit. The held fill must be taken after
the run. ``+test=reset_tap`` now holds ``tms`` low at the first two ``tck`` edges after ``trst_n`` rises and
high at the third, so a controller that follows ``tms`` one edge early leaves Test-Logic-Reset and misses
the IDCODE read that follows. A copy of the RTL whose start does not clear done fails ``+test=bist``
("BIST done is 1 after a start, while the drain waits"), and a copy whose ``trst_n`` synchronizer has one
stage fails ``+test=reset_tap`` ("IDCODE 00000000 after trst_n with tms low at its release"). The bench
before these checks passes all twelve runs on both copies, and the RTL passes the new checks.

None of the five survivors is caught by them. Three of them change only what the fail bits show, and
a fail bit needs a macro that reads back another value than was written. To show this, a local copy of
the macro model that reads bit 0 of address 0x5a as 1 in every ``fakeram_256x64`` was built with the
command's mutant bench and run with ``+test=bist``.

.. list-table::
   :header-rows: 1

   * - mutant
     - fail bits after ``trst_n`` during the March, faulty model
     - fail bits and run, fault-free model
   * - none
     - 00ffffffff
     - 0, pass
   * - 8, ``finish`` without ``state == STATE_RUN``
     - 00ffffffff
     - 0, pass
   * - 21, ``u_bist_control.u_trst_sync.first`` inverted
     - 0, and the run passes
     - 0, pass
   * - 30, bank 1's March ``check`` reset inverted
     - 00ffff00ff
     - 0, pass

The bench's own check of the fail bits after every run (``check_bist_done``) catches 21 and 30 as soon
as a macro fails, and reads them after ``trst_n`` as the Interface document asks. No sequence at the ports
makes a macro fail. The Interface document, section TAP and memory BIST, closes the bank ports and drains
every queue, pipeline and table before the March, and its section Configuration keeps the writes of the
sweep and of BIST out of error injection, so only the March itself writes the macros it reads. The
survivors on the clock-gated RTL, with the reason that no sequence at the ports can tell each from the
design:

* Partition: the probe-pending bit of a presence word with its own-hit term stuck at 1 (``is_own && hit``
  in ``result_pending`` of ``rtl/idir_tag_lookup.sv``, line 272). Every fill and every evict hit then
  writes the bit as 1. The bit is advisory, and the pending table alone decides slot allocation, replay,
  victim choice and grant order. The bit's only load is the presence write data. When the word is read
  back the decoder's copy of the bit (``unused_pending``) drives nothing, the holder update and the
  forwarding paths take bits 23:0, and the partner way is written back as it was read. The check bits
  differ with the bit, but SEC-DED is linear, so with injected flips the syndrome, the overall parity and
  the corrected holders are the same for both words, and with ``ECC_ENABLE`` at 0 the holders are used as
  read. March C- writes every word before it reads any. The proof cuts the macros out, so their write
  data counts as an output, and the set-aside rule covers idle pins and unused reads but not the data
  of a write. A copy of the RTL with the mutation passes all twelve runs. The partition's earlier draw
  set it aside, and at the top the same term stuck at 1 by ``allocate_hit`` alone, which reaches no
  macro, is set aside now.
* Top, 16: ``init_done`` of bank 0 without its ``sweep_request`` term (``rtl/idir_bank_bist.sv``, line 64).
  Bank 0's ``init_done`` then rises during reset and in the first cycle after it instead of after the
  sweep, and its request queue raises its own ``req_ready`` for one cycle. Its loads are the top's
  ``directory_ready``, which is registered from the AND of all four partitions' ``init_done``, and the
  partition's own accept and issue enables. The specification (section Reset) feeds one synchronized
  ``rst_n`` to all four partitions, so the other three leave reset in the same cycle and hold their
  ``init_done`` low in those cycles, and the AND does not change. The Interface document (section Reset,
  ``rst_n`` alone) opens the bank ports only when all four sweeps have ended, and ``bank_req_ready`` and
  ``req_valid`` pass the top's ``port_open``, which needs ``directory_ready`` (specification, section
  Request path). The queue is empty in those cycles. A BIST run drops ``init_done`` through the March
  enable, which the mutation leaves in place. A copy of the RTL with the term removed in all four
  partitions fails the runs tried (``workload``, ``bist``, ``reset_clk`` and ``reset_tap``, with
  "core_dir_ready rose 4 cycles after reset"), which a mutant in one partition cannot do.
* Top, 30: bank 1's March with the reset of its ``check`` register inverted (``rtl/idir_march.sv``, line
  89). ``check`` is then held at 0 outside reset, so bank 1 compares no read, while ``check_final`` and
  ``done`` are unchanged. With fault-free macros the fail bits are 0 in every run, so only a macro fault
  shows the mutant (table above). This is the same reason as for the March lines that coverage does not
  reach.
* Top, 8: ``finish`` of the BIST control without its state term (``state == STATE_RUN`` stuck at 1).
  ``finish`` steers the state machine only in ``STATE_RUN``, where the term is 1 anyway, and loads
  ``fail``. Outside ``STATE_RUN`` it is high only while ``queue_done`` and every ``bank_bist_done`` still
  hold from the last run, and it then reloads the values that ``fail`` already holds. A March sets its
  fail bits no later than the edge that sets its done, checks no read after that (the sweep only writes),
  and clears both on a new start. At the launch edge the old values are loaded once more, and from the
  next edge ``queue_done`` is low until the new March ends in ``STATE_RUN``. Done, the ports and the
  directory ready follow the state alone, so the new status reads in every step of a run see no
  difference. The mutant is equivalent whatever the macros return, and the faulty-macro run above reads
  the same fail bits with it as with the RTL.
* Top, 21: the ``tck`` side reset synchronizer of the BIST control with its first stage inverted
  (``u_bist_control.u_trst_sync.first``). Its output, which only resets ``bist_fail_tck``, is low from the
  second ``tck`` edge after ``trst_n`` rises, so ``bist_fail_tck`` stays at 0 apart from at most one load
  of ``fail``. The TAP's own synchronizer is a separate instance and is untouched, so the controller, the
  instruction and the start level behave as in the design, including the first ``tck`` edges after
  ``trst_n`` that ``+test=reset_tap`` now checks. In the design ``bist_fail_tck`` copies ``fail``, which is
  0 with fault-free macros, so the status read after ``trst_n`` during the March shows the mutant only
  when a macro fails (table above).
* Top, control logic, 105: the clock-gate enable of pending slot 36 with its slot compare stuck at 1
  (``g_slot[36].u_gate.enable`` follows ``own_lookup``). It clocks slot 36's set, way, hit and tag on
  every own lookup, but they are read only through ``slot_valid[36]``. An own lookup allocates the lowest
  free slot, so slot 36 is allocated only while slots 0 to 35 are all held, which would put 37 in use.
  The specification (section Pending table) bounds the slots in use at 35 of 40: at most 32 held by
  rounds in the ownership table and at most 3 by messages between edge 2 and the arbiter, because a
  lookup issues only while the skid buffer has room for every lookup in flight. A slot whose release
  reaches the partition one cycle after its entry is freed still counts within the 32, because the table
  can allocate in that cycle only an entry that was free before it. ``+test=ordering`` holds 35 of bank 2's
  slots at once, which is the bound, and slots 35 to 39 are never chosen.

The top's draw stands at the bar (26 of 30). Three of its survivors need a macro fault, one needs more
than the design's 35 pending slots in use, and one needs the partitions to leave reset in different
cycles.

Error injection in the next issue slot
--------------------------------------

The interface states that injected flips are made at the write port only, so a lookup to the same set in
the next issue slot takes the word forwarded from the write, without the flips, and writes its own result
over them. ``+test=config`` checks this in every bank, for both ways of a pair and for tag and presence
words. An injection is taken by a fill miss, a request to the line is accepted within 2 cycles of the
fill so that it issues in the next slot, and its probes must be those of the word as written before the
flips. An own request more than 12 cycles later must then find the word clean. Copies of the RTL that
forward the flipped word to the next lookup (on the tag path, or on both paths), or that flip the next
write again, fail that run with probes that no round explains, and the RTL passes it.

Fail bits of every partition
----------------------------

The top's draw on this RTL left four survivors (8, 16, 30 and 105), and coverage missed the two arms that
keep the value of ``priority_mask`` (``rtl/idir_bank_arbiter.sv``, line 73) and of ``bist_fail_tck``
(``rtl/idir_bist_control.sv``, line 181).

Survivor 30 is bank 1's March with the reset of its ``check`` register inverted, which only a fault in one
of bank 1's own macros shows. ``+test=reset_clk`` had a stuck cell in bank 2 alone. The macro model now
takes a list of instances in ``+stuck_macro``, separated by commas, and the run sticks bit 0 of set 0x5a in
one macro of every bank: tag macro 1 of bank 0, presence macro 2 of bank 1, presence macro 1 of bank 2 and
tag macro 3 of bank 3. Each of the four BIST runs of the phase must then read fail 0008204002, and the
run's traffic uses none of those sets. A copy of the RTL with the mutation in bank 1 alone fails the run:

.. code-block:: text

   rst_n after a failed BIST run: capture at tck edge 1 reads done 1 fail 0008200002
   BENCH FAIL 4 errors, first: BIST with u_bank0.u_tag1,u_bank1.u_presence2,u_bank2.u_presence1,u_bank3.u_tag3
   stuck read done 1 fail 0008200002, expected done 1 fail 0008204002

The two arms are taken only while ``scan_en`` holds every clock gate open. ``+test=reset_tap`` now starts
with 80 cycles of scan shift, with random ``scan_in`` and both resets high, before the resets of its
start-up. The rest of the run then checks the block as it comes out of those resets. The run also passes
from all-one and random initial states (``+verilator+rand+reset+1`` and ``+2``, three seeds), as gatesim
starts it.

Survivors 8, 16 and 105 remain, for the reasons given under Mutants above. Copies of the RTL with each of
them applied by hand pass all twelve runs. In the copies, the mutated ``finish`` of 8 is high outside
``STATE_RUN`` at 1,378 sequence-clock edges of ``+test=bist`` and 4 of ``+test=reset_clk``, and every time
``fail`` already holds the value that it loads. Bank 0's sweep request stands without the March enable
for 54 to 106 cycles of every run, always with banks 1 to 3 not ready and the bank ports closed. At most 35
pending slots are in use in any bank (banks 1 and 2 in ``+test=ordering``), and slots 35 to 39 are never
allocated in any run.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - top, all modules
     - 27 of 30
     - 28 of 30
   * - top, control logic
     - 19 of 20
     - 19 of 20
   * - top, branches
     - 318 of 320
     - 320 of 320
   * - top, lines
     - 738 of 738
     - 738 of 738
   * - partition, all modules
     - 29 of 30
     - 29 of 30
   * - partition, control logic
     - 20 of 20
     - 20 of 20
   * - partition, lines and branches
     - 374 of 374 and 135 of 135
     - 374 of 374 and 135 of 135
   * - twelve runs, top (``rtl_simulation_s``)
     - 6.1 s
     - 6.6 s

The figures come from ``signoff run signoff/idir.toml --only lock,design,bench,coverage,mutants -j 4`` and
the same for ``signoff/idir_bank.toml``, on the bench before and after this change. The simulated time of
every run is unchanged. One run repeated on a loaded machine took 0.7 to 1.4 s with either bench, so the
difference in run time is noise.

Not checked
-----------

The mutated copies named above were built and run outside ``signoff`` (Verilator, the same twelve runs),
with each change in all copies of the module, so they show what a run catches and not the command's
verdict. The three copies for the next-slot injection were built from the RTL before the clock gates,
whose partition files differ from the current ones only by those changes.

The faulty macro model of the third set and its two copies of the RTL were built outside ``signoff`` in
the same way. The model reads one bit wrong at one address, and it was run only with ``+test=bist`` on the
command's mutant bench of this draw. Coverage was not run again with the third set.

The scan shift at the start of ``+test=reset_tap`` has not been run in gatesim, because no netlist was
built with this bench. The probe queues' fail bits (``fail[39:32]``) are still never set. The register-file
model has no fault, and a stuck probe-queue entry would corrupt the run's own probes, because the queues
carry traffic in every run. The hand-mutated copies of survivors 8, 16, 30 and 105 were built outside
``signoff`` with Verilator at ``-O0`` and carried each change in the named instance only.
