Partition third pass: clock gating, small tree and the request-port budget
==========================================================================

The third pass takes the partition from the RTL with clock gates on every register that can stop (140
ungated registers down to 2, the reset synchronizer and the issue phase), request and probe inputs two or
three gates from their pins, and the port budgets of the specification (requests 750 ps in, probe messages
850 ps out). The tree is built from a ``BUFx6f`` root with ``BUFx4f`` to ``BUFx8`` and no dummy loads, the
balancer's delay chains are sized down to ``BUFx2`` and shortened back to the balancer's delay, and port
registers more than 15 ps off the mean arrival get a buffer or lose a delay buffer. Flow and RTL are those
of commit ``e589ce6``::

    make -C flow finish abstract image routed_image LEVEL=idir_bank NUM_CORES=8
    signoff run signoff/idir_bank.toml -j 3 --record
    signoff run signoff/idir_bank.toml --only power -D load=workload -j 1    (also quarter, idle)

The run went to GDS and views in two hours and signed off whole::

    SIGNOFF PASS idir_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - second pass
     - third pass
   * - placed cells / cell area
     - 16,393 / 2,905.3 um2
     - 15,470 / 2,672.5 um2
   * - hold buffers in the routed database
     - 628
     - 276
   * - SLVT cells
     - not counted
     - 1,558 (10.1%)
   * - mean clock arrival, SS / TT / FF
     - 288.5 / 215.8 / 176.2 ps
     - 279.6 / 197.6 / 152.2 ps
   * - port registers against the mean, SS
     - within 15.2 ps
     - within 22.6 ps (at most 55.6)
   * - clock slew at TT, worst pin
     - 52.6 ps
     - 40.0 ps
   * - setup slack, func, SS / TT / FF
     - +2.5 / +121.7 / +170.1 ps
     - +15.0 / +91.4 / +128.2 ps
   * - hold slack, SS / TT / FF
     - +7.8 / +8.5 / +5.5 ps
     - +4.6 / +8.8 / +4.9 ps
   * - static IR drop, VDD / VSS
     - 0.219% / 0.248%
     - 0.227% / 0.210% (at most 0.4%)
   * - wire length
     - 145,514 um
     - 136,930 um
   * - mutants, coverage
     - 29 of 30, 20 of 20; 99.4% / 99.3%
     - 29 of 30, 20 of 20; 99.5% / 99.3%

Hold is met at every corner, but at +4.6 ps (SS) it lies under the 5 ps margin that closure asks for. The
worst drop moved to a leaf clock buffer beside the tag macros (``clkbuf_leaf_15_clk``, 1.587 mV), as the
pictures ``ir_idir_bank_VDD.png`` and ``ir_idir_bank_VSS.png`` show. Timing, power and IR rest on the
typical-only SRAM views and are estimates.

Power ratios
------------

Each load was run by ``signoff run --only power`` on the final netlist at TT. Standard-cell power is the
total less the macros.

.. list-table::
   :header-rows: 1

   * - load
     - total (mW)
     - macros (mW)
     - standard cells (mW)
     - clock (mW)
     - of full load
     - second pass
   * - full
     - 15.666
     - 12.137
     - 3.529
     - 0.846
     - 100%
     - 100% (4.976 mW)
   * - quarter
     - 13.409
     - 12.051
     - 1.358
     - 0.577
     - 38.5% (at most 40%)
     - 49.4%
   * - idle
     - 12.515
     - 12.000
     - 0.515
     - 0.472
     - 14.6% (at most 15%)
     - 30.2%

Idle standard-cell power fell from 1.50 to 0.515 mW, close to the 0.511 mW that the estimate on the tree
stage's database gave. The always-running part is now the tree above the 91 clock gates (30 ``BUFx2``, 20
``BUFx6f`` and 25 ``BUFx8`` in the estimate), the gates' clock pins and the SRAMs' clock pins. Full-load
power fell too (4.976 to 3.529 mW), because the gated registers no longer clock when they hold. Both ratios
meet their limits with little room (0.4 and 1.5 points), so a coarse enable at the partition was not
added.

Routing
-------

Global routing had no overflow (17.2% of the resources). After global-route repair the flow read setup
+0.9 ps and hold +8.1 ps, and the routed database +11.5 ps and +4.9 ps, so the ECO stage changed nothing.
The detailed router took about 85 minutes at 8 threads::

    [INFO DRT-0199]   Number of violations = 6467.     (0th iteration, 20:39)
    [INFO DRT-0199]   Number of violations = 1118.     (1st, 29:06)
    [INFO DRT-0199]   Number of violations = 834.      (2nd, 23:47)
    [INFO DRT-0199]   Number of violations = 47.       (3rd, 14:33)
    [INFO DRT-0199]   Number of violations = 12.       (4th, 3:32)
    [INFO DRT-0199]   Number of violations = 0.        (7th)

The router's log is written in large blocks, so its progress lines can lag the work by many minutes.

ECO stage for the hold margin
-----------------------------

The third pass held hold by +4.6 ps at SS in sign-off, under the 5 ps kept for flat timing. The flow had
read +8.9 ps at SS on a request input, because its session holds both corners and its port reference
register stands 3.9 ps off the slow corner's mean, while sign-off takes the register nearest the mean at
each corner. The ECO stage now runs below 5 ps of hold and grows its margins by that offset (8.9 ps for
hold). It was run on the same routed database (commit ``d8e9fcf``, 4 threads), with the earlier stages
unchanged by their hashes::

    eco: routed, setup 11.5 ps, hold 4.9 ps
    eco: port reference 3.9 ps off the mean, margins setup 3.9 ps, hold 8.9 ps
    [INFO RSZ-0046] Found 33 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 22 hold buffers.
    eco: 44 nets to route again

The detailed route of the ECO ended with no marker. ``signoff run signoff/idir_bank.toml``, whole, gave
SIGNOFF PASS with 28 checks and was recorded:

.. list-table::
   :header-rows: 1

   * - figure
     - third pass
     - after the ECO
   * - setup, SS
     - +15.0 ps
     - +15.6 ps
   * - hold, SS / TT / FF
     - +4.6 / +8.8 / +4.9 ps
     - +18.2 / +13.0 / +4.6 ps
   * - hold buffers
     - 276
     - 298
   * - cells, area
     - 15,470, 2,672.5 um2
     - 15,492, 2,674.1 um2
   * - standard-cell power, full / quarter / idle
     - 3.529 / 1.358 / 0.515 mW
     - 3.530 / 1.358 / 0.515 mW

Hold at FF did not move. Its worst endpoint, ``u_presence_rmw.probe_id[1]`` from
``u_tag_lookup.result_id[1]``, was the first of the 33, and ``repair_timing`` reported it above the margin
after its first iteration, yet sign-off reads +4.6 ps there on the routed result. A trial on the same
database with a 5 ps margin showed the tool reporting that endpoint mended with no cell added or changed.
The cause is not yet found, and the stage does not check the repair against the extracted parasitics.
The top in this record was built on the views of the third pass, not on these.
