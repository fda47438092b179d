Partition routing: macro stacks without a gap
=============================================

The depth-24 partition (chains not yet grouped by clock gate) was routed on M1 to M6 after its clock
tree. Global routing needed extra iterations to remove a single overflow of one track in the west zone,
among the pending table's gated clock nets, and then ended with no overflow::

    [INFO GRT-0101] Running extra iterations to remove overflow.

The detailed router went from 7,393 violations after its first iteration to 45 after the fourth and 4
from the seventh to the twentieth, when it stopped with the database written. The four are the same
fault in each of the four macro columns::

    violation type: Metal Spacing
        srcs: inst:u_tag0.u_ram net:u_tag1.read_data\[0\]
        bbox = (59.6260, 49.8720) - (59.6500, 49.9200) on Layer M4

The floorplan stacked the two macros of a column with no gap, so the M4 wire that leaves the upper
macro's ``rd_out[0]``, the pin next to its lower edge, runs within spacing of the lower macro's
obstruction. No iteration can move it. The floorplan now leaves two rows (0.54 um) between the macros
of a column. The partition placed with that change at 14,435 cells, 53.8%, WNS +2.8 ps, and the grid,
floorplan check and early sign-off passed; it has not been routed again.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - global route
     - overflow 0 after extra iterations, 17.5% of tracks used
   * - detailed route
     - 4 violations after 20 iterations, 140,553 um of wire, 207,830 vias
   * - antenna check
     - no violation (ASAP7 has no antenna rules)
