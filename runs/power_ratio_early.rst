Standard-cell power ratios on the first routed partition
=========================================================

The partition's routed database with a clock tree (the rerun after the scan chains were grouped by clock
gate, ``final.odb`` of that run) was signed off for power at TT, 0.7 V, 25 C on the bench's three loads,
before RTL freeze::

    signoff run signoff/idir_bank.toml -j 6                                  (full load, whole run)
    signoff run signoff/idir_bank.toml --only power -D load=quarter -j 1
    signoff run signoff/idir_bank.toml --only power -D load=idle -j 1

Every run annotated 100% of 62,265 pins from the bench on the final netlist. The macro figure is the eight
``fakeram_256x64`` at the specification's 1.5 mW each on top of their Liberty power, so it is an estimate
and the same at every load. Standard-cell power is the total less the macros.

.. list-table::
   :header-rows: 1

   * - load
     - total (mW)
     - macros (mW)
     - standard cells (mW)
     - clock (mW)
     - sequential (mW)
     - combinational (mW)
     - of full load
   * - full
     - 17.093
     - 12.117
     - 4.976
     - 1.928
     - 0.887
     - 2.161
     - 100%
   * - quarter
     - 14.502
     - 12.045
     - 2.457
     - 1.463
     - 0.358
     - 0.636
     - 49.4%
   * - idle
     - 13.502
     - 12.000
     - 1.502
     - 1.291
     - 0.170
     - 0.041
     - 30.2%

Both ratios are over the specification's targets (quarter load at most 40%, idle at most 15%). The
partition's second full pass, with the same tree, gave standard-cell power of 4.958, 2.452 and 1.501 mW
(49.5% and 30.3%; ``signoff run --only power`` on each load, in ``build/checks/power_ratio``).

Cause
-----

Idle power is almost all clock tree, and the part of the tree that runs in idle is out of proportion to what
it drives. 3,423 of the 3,563 flops sit behind one of the 71 clock gates, and the gates are closed in idle.
The always-running part of the tree feeds only 219 sinks (the 71 gates, 140 flops without a gate and the
eight SRAMs), yet it holds 44 ``BUFx24``, 28 ``BUFx16f`` and 18 ``CKINVDCx20``. The per-instance power of
the idle run gives the shares:

.. list-table::
   :header-rows: 1

   * - cells in the always-running tree
     - count
     - idle power (mW)
   * - delay buffers (``delaybuf``), ``BUFx24``
     - 23
     - 0.329
   * - leaf buffers (``clkbuf_leaf``), ``BUFx16f``
     - 20
     - 0.387
   * - dummy loads (``clkload``), ``CKINVDCx20``
     - 18
     - 0.116
   * - upper levels, ``BUFx24`` and ``BUFx16f``
     - 27
     - 0.38
   * - flops without a clock gate
     - 140
     - 0.15

The tree builder treats the clock gates and SRAMs as macros with the insertion delay of their own subtrees,
and pads the tree of the 140 ungated flops with delay buffers and dummy loads to match. The gated branches
add only 0.64 mW at full load (1.93 against 1.29 mW in idle), so the fixed part of the tree also sets the
quarter-load ratio. Removing a power ``X`` from every load meets both targets when ``X`` is at least
0.89 mW, leaving about 0.4 mW for the always-running tree.

Experiments on the clock-tree stage
-----------------------------------

Two settings were tried on a copy of the placed database, judged after the stage's timing repair:

.. list-table::
   :header-rows: 1

   * - tree
     - always-running buffers
     - setup (ps)
     - hold (ps)
     - hold buffers
     - mean arrival SS / FF (ps)
   * - stock for this flow (root ``BUFx24``, ``BUFx8`` to ``BUFx16f``)
     - 44 ``BUFx24``, 28 ``BUFx16f``, 18 ``CKINVDCx20``, 8 others
     - -4.8
     - +5.4
     - 574
     - 299.1 / 182.2
   * - root ``BUFx12f``, ``BUFx4f`` to ``BUFx8``, no dummy loads
     - 66 ``BUFx12f``, 28 ``BUFx8``
     - +10.2
     - +6.6
     - 351
     - 308.4 / 178.8
   * - the same with ``-no_insertion_delay``
     - not counted
     - -29.5
     - -62.2
     - 72
     - 279.0 / 163.2, port registers 116 ps off the mean

The smaller buffers roughly halve the drive strength in the always-running tree and improve timing, but
by that count alone they reach about 0.65 mW, not 0.4 mW. Leaving out the gates' insertion delay removes
the padding but leaves 350 ps of skew between gated and ungated flops, which repair cannot close. Power
could not be measured on these trees, because sign-off's power check needs a routed database
(``extraction found no routed net``).

What follows
------------

The padding exists because 140 flops have no clock gate while the rest are behind gates with a subtree of
their own. The fix is in the RTL and the tree together: the remaining flops of the pending table, the
request queue, the tag lookup and the BIST get clock gates, so that every register sink of the tree is a gate
and nothing needs padding, and the tree is built from the smaller buffers without dummy loads. The change
was not made in this pass, and the RTL is not frozen until it is measured.
