Partition sign-off on the routed database
=========================================

The routed partition database (``5_route.odb``, before the finish stage, chains not yet grouped by clock
gate) was judged by ``signoff run signoff/idir_bank.toml -D layout=5_route --only
placement,macros,grid,routing,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``.
Sign-off extracts its own parasitics and times each mode and corner in its own session.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - slack
     - pass, 36 of 36
     - setup +9.1 ps, hold +2.9 ps over func and shift at SS and FF (estimates: the SRAM views are
       typical only)
   * - clocks, sdc, constrained, exceptions, corners, parasitics
     - pass
     - 15,768 timed endpoints, one exception
   * - placement, macros
     - pass
     - cell area 2,947.9 um2 in a core of 15,296 um2
   * - routing
     - fail
     - 4 M4 spacing markers at the macro stacks (`partition_route.rst`_)
   * - electrical
     - fail
     - 142 pins over the 0.32 ns slew limit at SS (worst 0.368 ns), and 16 ports that meet logic with no
       buffer
   * - grid
     - fail
     - 8,682 supply pins of clock-tree and repair cells on no net, because ``global_connect`` runs in the
       finish stage, after this database was written

The run took about five minutes with eight cores. Function, logic, power, IR and the decks were not
run, because no GDS and no final netlist exist yet.

.. _partition_route.rst: partition_route.rst
