Port skew of the top's clk registers
====================================

The top of commit ``0066c76`` failed sign-off on one check, ``clocks``: its clk port registers spread up to
86.8 ps from the registers' mean arrival at SS (limit 55.5 ps, 5% of the period). This record gives the
cause, traced in the tree stage's databases, the fix of commit ``050897a`` in ``flow/scripts/cts.tcl``, and
the top built again from its tree stage with it.

Cause
-----

The tree stage balances the port registers against the mean arrival after the tree is built, in up to
eight rounds, once before timing repair and once after it. At the top every register more than 15 ps early
(a port register: 40 ps) gets a buffer ahead of its clock pin, against the mean of the first round, and
each port register more than 15 ps late loses the nearest delay buffer up its branch, within six cells.

The arrivals of all 2,850 registers at SS were read from the stage's databases of ``0066c76`` with
placement parasitics (``4_1_tree.odb`` before the balance, ``4_2_repaired.odb`` after it). Between them
934 of the ownership table's 1,506 other registers moved 100 to 178 ps earlier, and its 87 port registers
34 to 198 ps earlier:

.. code-block:: text

   u_ownership_table.g_entry[24].entry_successor[0] (a port register)
   after the tree    +59.9 ps from the mean of 457.7 ps:
     u_state_gate, delaybuf_72, clkbuf_leaf_12, delaybuf_82 to _85, delaybuf_92 to _87, clkbuf_1_0__f_clk, ...
   after the balance -87.3 ps from the mean of 407.1 ps:
     early_clk_buffer11039, early_clk_buffer10910, u_state_gate, clkbuf_leaf_12, clkbuf_1_0__f_clk, ...

The nearest delay buffer up this register's branch was, round after round, a link of a chain of ten that
the tree builder put ahead of two leaf buffers, ``clkbuf_leaf_1_clk`` and ``clkbuf_leaf_12_clk``, which
carry most of the ownership table. Each removal moved every register under the chain earlier by the
link's delay. The next round found those registers early against the first round's mean and buffered
their nets, and the late port registers still pointed at the chain. After the second balance 959 of the
table's other registers stood more than 40 ps ahead of the mean, and its port registers up to 87 ps. The mean itself fell by 50 ps,
which left the configuration decoder's port registers, buffered three times in the first balance, 72 ps
after it. Rounds 7 and 8 of the second balance, which added buffers on 114 and 155 early nets, were this
chase.

Fix
---

At the top a delay buffer is now removed only where every register under it stays within 15 ps of the
mean without it, its delay taken from the arrivals at its input and output. A buffer whose branch shares
registers with another one chosen in the same round waits for the next round. The partition's balance,
which counts port registers only and never met such a chain, is unchanged: its tree stage ran again with
the new script and wrote the same ``4_cts.odb`` (``b6211fbd``).

The tree stage of the top on the same placement (``3_3_place.odb`` of ``0066c76``), 8 threads:

.. list-table::
   :header-rows: 1

   * - figure, tree stage's own timing
     - ``0066c76``
     - ``050897a``
   * - balance rounds, before and after repair
     - 5 and 8 (the second stopped at its limit)
     - 4 and 2
   * - delay buffers removed by the balance
     - 25
     - 8
   * - port registers from the mean at SS, TT and FF
     - 87.3 ps at SS
     - 41.6, 28.7 and 21.1 ps
   * - mean clk arrival at SS
     - 407.1 ps
     - 465.0 ps
   * - setup after repair (func)
     - -62.0 ps, TNS -1,242 ps
     - -16.4 ps on one endpoint
   * - hold after repair
     - -140.4 ps
     - -0.8 ps
   * - hold buffers of the repair
     - 273
     - 376

The TT and FF figures of ``050897a`` come from sessions of one corner each on ``4_2_repaired.odb`` with
placement parasitics; the others are the stage's log.

The top with the fix
--------------------

``make -C flow finish ... LEVEL=idir NUM_CORES=8`` at ``050897a`` ran the top again from its tree stage on
the placement of ``0066c76`` and the unchanged partition. A second checkout at another path, holding
copies of both levels' build folders through placement and its own flow variables, ran the same command
beside it (16 threads on 15 cores).

.. list-table::
   :header-rows: 1

   * - stage
     - figure (flow's own timing, port paths tightened)
   * - tree
     - ``4_cts.odb`` ``70dc6582``, the same as the scratch run above and in the second checkout
   * - global route, after repair
     - setup -2.0 ps (``u_bank0`` probe_valid into the probe-queue register file's write gate), hold
       +8.2 ps, no overflow (24.3% usage); clk ports tightened by 21.7 ps (52.3 on ``0066c76``)
   * - detailed route
     - 0 violations; ``5_route.odb`` ``bacd0774`` in both checkouts
   * - ECO round 1, on the route's extraction
     - setup -4.7 ps, hold -18.5, -2.1 and +0.4 ps at SS, TT and FF; 104 setup endpoints (43 resizes),
       49 hold endpoints (32 hold buffers), 224 nets rerouted; ``5_eco_1.odb`` ``c8716300`` in both
   * - ECO round 2, on round 1's extraction
     - setup -2.0 ps, hold +9.5, +13.2 and +7.8 ps; one setup endpoint, one hold buffer, 4 nets rerouted;
       ``5_eco_2.odb`` ``8d3c96e3`` in both
   * - ECO round 3, on round 2's extraction
     - setup -2.6 ps (``u_ownership_table.u_release_gate`` enable), hold +10.1, +13.0 and +8.2 ps; the
       setup repair stopped with ``RSZ-0074`` in both checkouts (below)

Both checkouts wrote the same databases at every stage that ended, and SPEF files that differ only in
their ``*DATE`` line. The tree stage put the top's registers later than before, and the partitions'
registers now arrive 47 ps before the top's mean at SS and 8 ps before it at FF (29 ps before it at SS and
1 ps after it at FF when the tree stage placed the partition feed); the source-latency step only delays the top's tree and adds nothing when the partitions
are early. Hold repair of the partitions' outputs at SS took most of round 1's buffers.

Round 3 stopped in ``repair_timing -setup``::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout4949/Y' and net 'net4947'
   at grid (188955, 88635): found route to 1 pins, expected 21

The first two rounds did not stop there. ``net4947`` (``fanout4949`` to 21 gate inputs near the release
select) has the same 22 pins, placements and 70 route guides in the databases of rounds 1 and 2, so round
2 did not change it; why the third session's global route reaches only one of its pins was not found. A
trial in a scratch folder on round 2's
database caught the error and repaired setup again with ``-skip_buffering``: it stopped on the same net
with the same error after one resize, so that change was not committed.

Round 2's database was taken through the finish stage in a scratch folder and timed by
``signoff run signoff/idir.toml --only parasitics,slack,clocks,electrical`` on it:

.. code-block:: text

   pass port_skew/func/SS/clk: 0.053352 ns (at most 0.05555), u_fill_stage.fill_out_data[173]$_DFF_P_/CLK
   at 0.4014, mean 0.4548; 0 of 1125 port registers over
   pass port_skew/func/TT/clk: 0.036969 ns ...; 0 of 1125 port registers over
   pass port_skew/func/FF/clk: 0.028733 ns ...; 0 of 1125 port registers over
   fail setup/func/SS: -0.002644 ns (at least 0), u_ownership_table.g_entry[0].entry_own$_DFF_P_/QN to
   u_ownership_table.u_release_gate.u_icg/ENA; 2 of 6740 endpoints miss, by 0.004091 ns in all
   hold/func: +16.9, +13.6 and +8.2 ps at SS, TT and FF
   fail pending/port_skew/func/*/clk: nothing fails under the pending row idir:clocks:port_skew/func/*/clk

Port skew passes at every corner on the routed top, with 2.1 ps to spare at SS: the fill stage's
output registers, just inside the 40 ps that the balance allows a port register to stand early, moved
another 12 ps from the mean with extraction. Setup at SS misses by 2.6 ps, which is what round 3 was to
repair. This database is not the flow's result, so no other check was run on it and nothing here is
signed off.

Open
----

- The top of ``050897a`` has no layout: the ECO stage stops in round 3 on ``RSZ-0074``, in the flow and in
  the trial above. The stop has to be traced and mended in ``flow/scripts/eco.tcl``, after which the ECO
  stage, the finish stage, the top's whole sign-off, flat timing and the project's checks run again.
- Port skew at SS has 2.1 ps of margin on round 2's database. The balance's 40 ps allowance for early
  port registers at the top leaves little for extraction.
- The partitions' registers arrive 47 ps before the top's mean at SS. Nothing in the tree stage moves the
  partition feed later.
