Release select by bank, and BIST fail bits kept through rst_n
=============================================================

Two faults of the top's RTL were found after release 1.0, and both are mended in commit ``99ce56f``. The
top was then laid out again from synthesis on the unchanged partition. This record gives each cause, the
fix, the bench runs that show it before and after, and the new layout.

Release select
--------------

The ownership table released one entry a cycle, chosen by a single round-robin pointer over its 32 entries
that moved past every winner. An own entry is a candidate only while its bank's grant register is free, and
each own release fills that register, so the banks' own entries became candidates by turns. When a bank's
turn came, the pointer had been left by another bank's winner, and the scan from it reached the bank's
newer entries, which take the lowest free numbers, before an older ready one. Under an own-only burst the
older round could be passed by dozens of its bank's later rounds.

Each bank now has a pointer for its own entries, which moves past each own release of that bank, and the
other entries share one pointer. The lowest-numbered candidate at or above its pointer releases, or the
lowest-numbered candidate when there is none. A bank's own releases therefore keep round-robin order among
themselves, and a candidate is passed by at most 31 of them. The pointers are loaded in the release cycle
from the register that already held the last winner, and the other entries' pointer is bypassed in that
cycle, because one of them can release then. Own entries of the releasing bank cannot, since its grant
register is reserved. Each pointer has its own clock gate, enabled only when it moves.

The bench's ``+test=ordering`` run now ends with an own burst at grant-ready rates of 70, 80 and 90%. Every
bank owns 1,920 lines, eight to a set, each held by one core, as fast as its port takes the requests. Cores
acknowledge 1 to 16 cycles after each probe. For every own round the scoreboard counts its bank's other own
grants from the cycle the round is ready at the ports (its last ack taken and the previous round of its
set granted) until its own grant, and fails above 33: the 31 of the specification, plus one round in the
release stage or the grant register and one in the two cycles between the port and the table. Before the
fix (RTL of ``3c6126f``, the bench of ``a803a40``):

.. code-block:: text

   ERROR ... edge 35120: grant id 26 of own round of bank 1 line 00040a7d4d holders 000001 (entry 9) came
   168 cycles after it was ready, behind 41 other own grants of its bank (at most 33)
   own burst: 7680 own rounds checked, 5 behind more than 33 other own grants of their bank
   own burst: most other grants 165, id 2 of own round of bank 1 line 00040a1d41 holders 000001 (entry 10),
   ready at edge 34848, granted 667 cycles later

.. list-table::
   :header-rows: 1

   * - grant-ready rate, seed
     - before the fix: most other grants, longest wait
     - after the fix: most other grants, longest wait
   * - 70%, 180
     - 32, 135 cycles (passes)
     - 8, 32 cycles
   * - 80%, 91
     - 30, 131 cycles (passes)
     - 9, 33 cycles
   * - 90%, 291
     - 165, 667 cycles (fails)
     - 8, 46 cycles

Only the 90% burst fails on the old RTL. Over 600 seeds at each of 70% and 80% the worst round was passed
by 33 other grants, within the bound, and at 90% 25 of 300 seeds broke it. The longest wait seen on the old
RTL was 667 cycles. Waits of thousands of cycles under this traffic were not reproduced by this bench.

BIST fail bits
--------------

``rst_n`` cleared ``done`` and the 40 fail bits at the same ``clk`` edge. ``done`` reaches ``tck`` through a
two-stage synchronizer, so the ``tck`` side still saw done high for two more edges and copied the fail bits
while they changed. A Capture-DR of ``BIST_STATUS`` on the second of those edges read done 1 with the fail
bits of a failed run cleared. The fail bits are now loaded only at the end of a run and have no reset, so
they are constant whenever ``tck`` can see done high. The specification, the SDC's comment and the
crossing's reason in the top's sign-off configuration say so.

The macro model sticks one cell when the bench names its instance (``+stuck_macro``, ``+stuck_address``),
and ``+test=reset_clk`` now ends with four BIST runs that each fail on one macro of every bank. Each is
followed by ``rst_n`` and a Capture-DR on ``tck`` edge 1, 2, 3 or 4 after the reset, and done 1 must come
with the run's fail bits. Before the fix, with one stuck macro in bank 2:

.. code-block:: text

   capture at tck edge 1 reads done 1 fail 0000200000
   capture at tck edge 2 reads done 1 fail 0000000000
   ERROR ... BIST_STATUS at tck edge 2 after rst_n reads done 1 with fail 0000000000, the run set 0000200000

After the fix, edges 1 and 2 read done 1 with the run's fail bits and edges 3 and 4 read done 0.

Layout
------

The partition's inputs did not change, and its build on a new machine at ``0066c76`` gave the same
databases as at ``82e365d`` (``5_route.odb`` ``c71ee43c``, ``5_eco.odb`` ``eabb82be``, ``final.odb``
``0dca461b``, LEF ``bddc1fd6``). ``signoff run signoff/idir_bank.toml --release -j 3`` at ``0066c76`` gave
SIGNOFF PASS with 29 checks, setup +7.4 ps and hold +19.1, +11.6 and +7.8 ps at SS, TT and FF, the same
figures as before, with the new bench in its bench and gate-level runs.

The top was built from synthesis at ``0066c76`` with 8 threads. Synthesis gave 12,392 cells, 530 more than
release 1.0 (11,862), most of them the 160 pointer flops and their select. The tree stage mirrored 8,128
cells in its own session.

.. list-table::
   :header-rows: 1

   * - stage
     - figure (flow's own timing, port paths tightened)
   * - placement
     - setup +0.5 ps, worst inside ``u_ownership_table``; hold +10.8 ps
   * - global route, after repair
     - setup +3.1 ps, hold +2.8 ps, no overflow (24.3% usage); clk ports' input hold tightened by 52.3 ps
   * - detailed route
     - 0 violations; ``5_route.odb`` ``9dc17088``
   * - ECO round 1, on the route's extraction
     - setup -16.6 ps, hold -3.4, -4.1 and -3.7 ps at SS, TT and FF; 85 setup endpoints repaired by 37
       resizes (worst at the probe-queue register files' write data), 113 hold buffers, rerouted to 0
       violations without a stop on ``DRT-1231``
   * - ECO round 2, on round 1's extraction
     - setup +0.7 ps, hold +10.8, +9.2 and +0.3 ps at SS, TT and FF, the fast one at a clk input port
       tightened by 60.8 ps; 4 endpoints, 8 hold buffers, rerouted to 0 violations
   * - ECO round 3, on round 2's extraction
     - setup +0.8 ps, hold +10.8, +9.2 and +8.2 ps at SS, TT and FF; margins met, ``5_eco.odb``
       ``0a1d9b81``, ``final.odb`` ``4f802b94``

The first round also repaired setup, at the probe-queue register files' write data (-74.4 ps in the
repair's own estimate before it, by 37 resizes). The clk ports were tightened by 60.2 ps for the distance
between the flow's reference register and the registers' mean, against 12.3 ps on the tree of ``82e365d``.
How much of the setup miss comes from that tightening was not traced. None of the three ECO routes stopped
on ``DRT-1231``.

``signoff run signoff/idir.toml -j 11`` on this build gave SIGNOFF FAIL with 28 checks passed and one
failed, ``clocks``. ``scripts/flat_timing.sh`` passed:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.086815 ns (at most 0.05555), u_ownership_table.g_entry[24].entry_successor[0]
   $_DFFE_PP_/CLK at 0.3113, mean 0.3981; 172 of 1125 port registers over
   fail port_skew/func/TT/clk: 0.061179 ns (at most 0.05555), ... 6 of 1125 port registers over
   SIGNOFF FAIL idir (not signed off): 28 passed; failed: clocks
   slow func: worst setup slack 3.6 ps, worst hold slack 10.8 ps, ok
   fast func: worst setup slack 266.8 ps, worst hold slack 7.8 ps, ok

The tree stage had already read the spread (``cts: slow mean arrival 407.1 ps, port registers within 87.3
ps of it``). Its balance of port registers ran its eight rounds and was still adding buffers at the end
(``a buffer on 114 early clock nets`` in round 7, 155 in round 8, after 0 to 68 in rounds 1 to 6). The
cause, traced later, is in `Port skew of the top's clk registers <top_port_skew.rst>`_.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 build (``1aac9d1``)
     - ``0066c76``, new top RTL
   * - top synthesized cells
     - 11,862
     - 12,380
   * - top standard-cell area in sign-off
     - 2,679.1 um2
     - 3,051.8 um2
   * - top wire length in sign-off
     - 350,059 um
     - 400,703 um
   * - top setup at SS in sign-off
     - +0.7 ps
     - +4.2 ps (``u_ownership_table.link_valid`` into the release gate's enable)
   * - top hold at SS, TT and FF in sign-off
     - +10.2, +8.2 and +4.2 ps
     - +10.8, +9.2 and +8.2 ps
   * - flat timing, func, setup at SS and hold at SS, TT and FF
     - +0.7 ps; +6.9, +8.2 and +4.2 ps
     - +3.6 ps; +10.8, +9.2 and +7.8 ps
   * - top port skew, clk, at SS
     - within 55.5 ps (passed)
     - 86.8 ps (fails)
   * - top coverage, lines and branches
     - 99.7% and 99.0%
     - 100% and 100%
   * - top mutants, all and control
     - 26 of 30 and 19 of 20
     - 28 of 30 and 19 of 20

The sign-off figures were not recorded in ``runs/signoff.csv``, because the run failed, and the project's
other checks (scan shift, SLVT share, power ratios, idle check, channels, summed IR and four-state) were
not run on this build. Figures that rest on the typical-only SRAM views are estimates.

Not checked
-----------

The bound of 33 is checked on the bench's traffic only. The model checker's models do not hold the
release select. The BIST trials use a stuck cell in the fakeram model. The probe queues' fail bits are
never set by a fault, because the register-file model has none.
