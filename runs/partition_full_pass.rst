Partition to GDS and its whole sign-off run
============================================

The partition was taken from its placement (scan chains grouped by clock gate, two rows between the
macros of a column) through the clock tree, routing, the ECO stage, finish and its views, twice. The first
pass ran an earlier form of the clock-tree and routing scripts and was signed off whole. The scripts were
then changed for the top (setup judged with ``scan_en`` at 0, a 320 ps transition bound before
``repair_design``), so the partition was run again from the tree with the committed scripts::

    make -C flow abstract LEVEL=idir_bank NUM_CORES=8

Clock tree
----------

Both passes start from the same placement, and the tree stage gave the same tree. Before repair it read
setup -87.0 ps and hold -60.1 ps. The grouped scan chains
cut the hold buffers to a quarter of the first tree's::

    cts: slow mean arrival 299.1 ps, port registers within 14.7 ps of it
    cts: fast mean arrival 182.2 ps, port registers within 13.6 ps of it

.. list-table::
   :header-rows: 1

   * - figure
     - first tree (chains by placement)
     - first pass
     - second pass
   * - hold buffers at the tree stage
     - 2,651
     - 668
     - 574
   * - hold buffers in the routed database
     -
     - 760
     - 628
   * - of these on a scan input (SI)
     - 1,877 (at the tree)
     - 204
     - 203
   * - of these on an SRAM input
     -
     - 48
     - 11
   * - port buffers (inputs, outputs)
     - none
     - 92, 95
     - 92, 95

A hold buffer is counted by the first pin past its chain that is not another hold buffer. The other hold
buffers (384 in the second pass) sit on paths into combinational logic, mostly behind the port registers.

Routing
-------

Global routing had no overflow. The detailed router ended with no marker and no antenna violation in both
passes. The four M4 spacing markers of the first routing, where the two macros of a column abutted, are
gone with the two-row gap. The second pass went through the iterations as follows (8 threads, beside other
runs)::

    [INFO DRT-0199]   Number of violations = 7508.     (0th iteration, 19:43)
    [INFO DRT-0199]   Number of violations = 1400.     (1st, 29:17)
    [INFO DRT-0199]   Number of violations = 955.      (2nd, 24:12)
    [INFO DRT-0199]   Number of violations = 78.       (3rd, 14:58)
    [INFO DRT-0199]   Number of violations = 17.       (4th, 7:42)

The first pass's routed database read setup +8.1 ps and hold +0.7 ps on extracted parasitics and stood
without an ECO.

Whole sign-off run of the first pass
------------------------------------

``signoff run signoff/idir_bank.toml -j 6`` on the first pass's ``final.odb`` (23 minutes) passed 24
checks. Figures, all estimates because the SRAM views are typical only:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack, corners, parasitics (func and shift, SS, TT and FF)
     - pass, setup +14.5 ps, hold +0.7 ps
   * - electrical, grid, routing
     - pass; only the pending rows of the first routing failed, because nothing failed under them
   * - clocks
     - fail: clock slew 60.016 ps at TT against 60 ps on one pin
       (``u_tag_lookup.result_way[2]$_DFF_P_/CLK``), in both modes
   * - drc, lvs
     - pass (LVS traces metal and vias to the cells' pins; the kit has no device deck)
   * - gatesim
     - pass, 24 of 24, BIST passes on all eight macros in the final netlist
   * - ir
     - pass, VDD 0.221% (1.55 mV), VSS 0.249% (1.74 mV), at most 0.4%
   * - power
     - pass, 17.09 mW at full load, of which 12.12 mW macros
   * - equiv, rtl, structure, crossings, coverage, mutants, bench
     - pass
   * - record
     - error, no row in ``runs/signoff.csv`` yet

The power ratios of that run are in the record on the early power ratios.

Whole sign-off run of the second pass
-------------------------------------

With the rows of the first routing taken out of ``signoff/pending`` (nothing failed under them), the
second pass's ``final.odb`` was signed off whole and recorded::

    signoff run signoff/idir_bank.toml -j 4 --record
    SIGNOFF PASS idir_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +2.5 / +121.7 / +170.1 ps
   * - hold slack, func and shift, SS / TT / FF
     - +7.8 / +8.5 / +5.5 ps
   * - mean clock arrival, SS / TT / FF
     - 288.5 / 215.8 / 176.2 ps
   * - clock slew at TT, worst pin
     - 52.6 ps (at most 60)
   * - port registers against the mean arrival, SS
     - within 15.2 ps (at most 55.6)
   * - static IR drop, VDD / VSS
     - 0.219% / 0.248% (at most 0.4%)
   * - power at TT, full load
     - 17.07 mW, of which 12.12 mW macros
   * - gatesim
     - 24 of 24, BIST passes on all eight macros
   * - mutants, coverage
     - 29 of 30 and 20 of 20; 99.4% lines, 99.3% branches

Timing, power and IR are estimates, because the SRAM views are typical only. The pictures of the drop
(``ir_idir_bank_VDD.png``, ``ir_idir_bank_VSS.png``, from ``scripts/ir_map.py``) show the worst pins at
clock buffers between the logic and the tag macros. The standard-cell power ratios are not a check of
``signoff`` and stay open in ``signoff/pending``.
