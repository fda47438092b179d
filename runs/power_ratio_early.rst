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

Estimated idle power of other trees
-----------------------------------

To judge trees before routing, idle clock power was estimated in OpenSTA on the tree stage's database:
TT Liberty, placement parasitics, every data input and every clock gate's ``GCLK`` at activity 0, the
clock toggling every cycle. Without the zero on ``GCLK`` OpenSTA runs every gated tree at the full clock
rate (4.646 mW of clock power). On the routed partition's tree the estimate gave 1.299 mW of clock power
against sign-off's 1.291 mW, and 1.473 mW of standard-cell power against 1.502 mW. The ratios assume that
only the always-running tree changes and that it costs the same at every load.

.. list-table::
   :header-rows: 1

   * - tree
     - idle estimate (mW)
     - idle / quarter, projected
     - setup / hold after the stage (ps)
     - hold buffers
     - port registers off the mean (ps)
   * - routed tree
     - 1.473
     - 30.3% / 49.5% (measured)
     - -4.8 / +5.4
     - 574
     - 14.7
   * - root ``BUFx12f``, ``BUFx4f`` to ``BUFx8``, no dummy loads
     - 1.020
     - 23.3% / 44.4%
     - +10.2 / +6.6
     - 351
     - 16.7
   * - root ``BUFx6f``, the same list, no dummy loads
     - 0.817
     - 19.6% / 41.7%
     - +10.0 / +6.7
     - 371
     - 28.6
   * - root ``BUFx4f``, the same list, no dummy loads
     - 0.767
     - 18.7% / 41.1%
     - -3.5 / +6.9
     - 548
     - 39.5
   * - ``-no_insertion_delay``
     - 0.690
     - 17.2% / 40.0%
     - -29.5 / -62.2
     - 72
     - 116.3

Every delay buffer takes the root buffer's cell, so the root buffer is the main lever.
``-delay_buffer_derate 0.5`` and ``-balance_levels`` gave the same tree as without them. Only 11 to 14 of
the 42 to 54 delay buffers feed ungated flops alone. The rest line the clock gates and SRAMs up with three
late gated branches (the two gates of ``u_presence_rmw`` and the tag write gate of ``u_tag_lookup``), which
are late above their gates, not below them. A script that moved the padding below the gates did not
converge. No tree alone reaches the targets. In the ``BUFx6f`` tree the always-running cells that serve
only the 140 ungated flops draw 0.206 mW and those flops' clock pins 0.144 mW, so gating them, if they
were idle at every load, would bring the projection to about 12.5% idle and 36.6% quarter load. None of
these trees was routed or signed off.

What follows
------------

The padding lines the clock gates up with the three late gated branches, and the 140 ungated flops and
their share of the tree run at every load. The fix is in the tree and the RTL together: a ``BUFx6f`` root
and small buffers without dummy loads, earlier taps for the three late branches, and clock gates for the
remaining flops of the pending table, the request queue, the tag lookup and the BIST. The change was not
made in this pass, and the RTL is not frozen until it is measured.
