Closure, sixth pass: both levels rebuilt, port budgets signed per side
====================================================================

Both levels built from an empty build folder with ``NUM_CORES=8``. The partition at commit ``f51f7fc``,
and again through its ECO stage at ``e2a4b28``; the top at ``f51f7fc`` on the partition's views, then
through its ECO stage again at ``e2a4b28``. Every figure below comes from these builds.

Partition
---------

The partition's flow has not changed in function since its fourth pass (commit ``9c9013d``), and the
rebuild reproduced it: ``4_cts.odb`` has the same SHA-256 (``7a40dad0...``), the detailed router left
6,738 markers after its 0th iteration and none after its fourth, and the ECO stage printed the same
lines as the fourth pass::

    eco: port reference 2.9 ps off the mean, margins setup 2.9 ps, hold 7.9 ps
    eco: routed, setup 5.7 ps, hold -0.2 ps
    eco: clock nets over 60 ps, 2 drivers made stronger, 0 buffers added
    eco: of 9 endpoints below the hold margin, 9 repaired, 0 get a buffer, 0 have no setup room

``signoff run signoff/idir_bank.toml --record`` gave ``SIGNOFF PASS idir_bank: 28 passed``, and its
16 figures in ``runs/signoff.csv`` did not change (setup +7.1 ps, hold +8.0 ps, 15,728 cells). Power per
load (3.580, 1.361 and 0.500 mW of standard cells), the IR maps and scan shift (8 of 8 chains) are the
fourth pass's too. The detailed route took 31 minutes on this machine, against 87 minutes recorded for
the fourth pass.

Port budgets signed per side
----------------------------

The ECO stage of commit ``70a4e7d`` tightened every side of every port budget by the largest distance of
the flow's reference register from either corner's mean (21.3 ps on the fifth pass's top), and added
1,078 hold buffers for it. Sign-off takes at each corner the register nearest that corner's mean, so the
flow reads a port path too well only on one side: with its reference later than sign-off's at a corner,
on input hold and output setup, and with it earlier, on input setup and output hold. ``flow/idir/ports.tcl``
(commit ``f51f7fc``) measures the shift at each corner against the register that a session of that corner
alone would take, and tightens each side by the largest gain. The route stage now calls it before its
repair, and the ECO stage instead of the old tightening. On this top the flow's reference arrives before
sign-off's at both corners, so no input hold budget was tightened::

    route: clk ports tightened by 0.0 ps (input hold, output setup) and 23.4 ps (input setup, output hold)
    eco: clk ports tightened by 0.0 ps (input hold, output setup) and 21.3 ps (input setup, output hold)
    ports: clk reference after each corner's own by slow -21.3, fast -8.9 ps

Top at ``f51f7fc``
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - tree
     - partition registers 5.7 / 0.2 ps after the top's mean (SS / FF), 8 source buffers, 458 hold
       buffers; mean arrival 478.2 / 280.4 ps, port registers within 27.3 / 14.2 ps of it
   * - global route
     - before repair setup -41.4 ps, hold -9.0 ps; after repair +8.4 / +8.1 ps, 151 hold buffers
   * - detailed route
     - 1 h 13 min: 8,600, 1,782, 1,393, 135, 10, 4, 4 and 0 markers
   * - ECO
     - routed setup +3.4 ps, hold -0.9 ps; 7 clock drivers made stronger and 5 clock buffers added,
       29 hold buffers, 64 nets routed again in 38 minutes
   * - final (flow's report)
     - 18,354 cells, 2,722.5 um2; setup +2.8 ps at SS, hold +5.5 / +5.3 ps

The fifth pass's ECO stage, on the same tree and route, had inserted 3,604 hold buffers and routed 6,704
nets again (2 h 26 min), and ended at -25.7 ps of setup.

``signoff run signoff/idir.toml -j 9 --record`` (18 minutes, of which drc 1,091 s)::

    FAIL  clocks       14 of 16 items passed, 256 s
            fail slew/func/TT: 69 ps (at most 60), u_bist_control.u_trst_sync.q$_DFF_PN0_/CLK; 2 of 2794 pins over
    SIGNOFF FAIL idir (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed. Slack: setup +2.8 ps at SS (inside the ownership table), hold +13.6, +8.1 and
+5.6 ps at SS, TT and FF, port skew 53.7 ps at SS against 55.5. IR drop 1.530% on VDD and 1.367% on VSS at
full load.

The two flops of the TAP reset synchronizer sit on a ``tck`` leaf net whose other registers were over the
60 ps limit before the ECO. The ECO stage made the driver a ``BUFx16f`` and put a ``BUFx6f`` ahead of those
registers, 10 um from the two flops, which were under the limit and stayed on the driver's net. The
rerouted net then ran its long wire to the new buffer past them, and the flow read 71.8 ps at SS and 69.0 ps
at TT on it. Commit ``e2a4b28`` moves every register clock pin within the group's reach behind the new
buffer.

The project's checks on these netlists (``scripts/run_checks.sh``'s commands)::

    scan_shift idir: 40 of 40 chains shift, longest 449 flops
    idir: 1108 SLVT of 18354 cells (8287 LVT, 8959 RVT), 6.0% against at most 32%, ok
    channel u_bank1 to u_bank3: 8.10 um (at most 10.0 um), ok
    idle window 574.348 to 1130.348 ns: 0 of 48 macro enables high or toggling
    watched 700 clk cycles after reset, 0 unknown control outputs
    VDD: 1.25 x (1.530% top + 0.242% partition) = 2.215% (at most 3%), ok
    VSS: 1.25 x (1.367% top + 0.271% partition) = 2.048% (at most 3%), ok
    top quarter: 40.8% of full load (at most 40%), FAIL
    slow func: worst setup slack 0.4 ps, worst hold slack -43.1 ps, FAIL

Top at ``e2a4b28``
------------------

With the partition unchanged, only the top's ECO stage ran again, on the same routed database. The group
on the ``tck`` leaf net now takes the two synchronizer flops with it, and the flow reads 14.6 ps at their
clock pins at TT. The rest of the stage's edits are as before (29 hold buffers, 64 nets routed again in
38 minutes), and the flow's final report reads setup +2.7 ps at SS and hold +5.5 / +5.3 ps.

``signoff run signoff/idir.toml -j 6 --record`` (24 minutes)::

    PASS  clocks       16 of 16 items passed
            slew/func/TT: 54.758 ps (at most 60), u_ownership_table.g_grant[3].bank_grant_valid$_SDFF_PN0_/CLK
    SIGNOFF PASS idir: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - third pass (recorded top)
     - ``e2a4b28``
   * - setup at SS
     - +5.9 ps
     - +2.7 ps
   * - hold at SS, TT and FF
     - +6.8, +9.4 and +8.0 ps
     - +13.3, +8.1 and +5.7 ps
   * - cells, cell area
     - 18,940, 2,766.7 um2
     - 18,354, 2,722.5 um2
   * - static IR at full load, VDD / VSS
     - 1.526% / 1.364%
     - 1.530% / 1.367%
   * - summed IR at 1.25 times full load, VDD / VSS
     - 2.191% / 1.967%
     - 2.215% / 2.048%
   * - flat timing, worst hold in ``func`` at SS
     - -0.4 ps (at FF)
     - -42.8 ps
   * - top's standard-cell power, quarter / full
     - 39.9%
     - 40.8%

Scan shift (40 of 40 chains), the four-state run, the idle check, SLVT share, the channel and the summed IR
pass on these netlists as on the first build. Power per load and its ratios are those above, and flat
timing reads hold -42.8, -24.1 and -16.5 ps at SS, TT and FF in ``func``, with setup +0.4 ps at SS.

Standard-cell power of the top
------------------------------

The first build's figures; the second read 2.916 mW at quarter load and the same ratios.

.. list-table::
   :header-rows: 1

   * - load
     - top, this pass
     - top, third pass
   * - full
     - 7.145 mW
     - 7.424 mW
   * - quarter
     - 2.917 mW (40.8%)
     - 2.964 mW (39.9%)
   * - idle
     - 0.869 mW (12.2%)
     - 0.821 mW (11.1%)

Full load fell by 0.28 mW and quarter load by only 0.05 mW. Sign-off's instance power at quarter load,
grouped by cell name, puts 0.50 mW of the top's 2.92 mW in clock cells that run at every load: 0.330 mW in
the 53 delay buffers that the tree builder pads ahead of the clock gates and the probe-queue macros, 0.096
mW in the partition feed (7 buffers), 0.053 mW in the 8 source buffers and 0.021 mW in others. Moving that
padding below the gates, or trimming the source chain, is the next step; neither is built. The die's
ratios are met (39.0% and 13.4%).

Flat timing
-----------

Flat timing misses hold in ``func`` at every corner (-43.1, -24.1 and -16.2 ps at SS, TT and FF), on the
fill bus's inputs into ``u_fill_stage``. Its port budgets count from the register nearest the die's mean,
which four partitions' registers dominate. The tree stage matched the top's registers to the partitions'
``max_clock_tree_path`` (312.9 ps at SS), which is the latest partition register, while their mean is
221.5 ps after a sharp edge at the pin (250.0 ps in the partition's own sign-off, behind its port's driving
cell). The top's registers therefore stand about 86 ps after the partitions' mean at SS, and the fill
stage's registers about 120 ps after the flat reference (``u_bank1``'s request queue at 367.6 ps early
arrival, against 490.3 ps late at the fill register). The partition's abstract stage can write its mean
latency beside its views, and the top's tree match it. That moves the top's registers about 86 ps earlier
against the partitions, which costs partition-to-top setup paths what it gives the fill inputs: the worst
of them (``u_bank0`` probe valid into ``u_queue4``'s register file, +0.4 ps flat at SS) carries three hold
buffers.

Open
----

- Flat timing misses hold on the fill bus's inputs, and the top's quarter-load power ratio is 40.8%. Both
  are in ``signoff/pending``.
- A top whose tree matches the partitions' mean latency, written by the partition's abstract stage,
  placed 2 source buffers instead of 8 at the tree stage (the top's mean arrival 382.9 ps at SS, against
  478.2), with 326 hold buffers there and 90 at global route. After global-route repair it read setup
  -30.0 ps and hold +7.5 ps; the worst path runs from ``u_bank0``'s probe valid into an ownership-table
  clock gate. It was not routed by the time of this record, and the committed flow does not carry it.
