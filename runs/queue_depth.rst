Request queue depth and cell counts
===================================

``REQUEST_QUEUE_DEPTH`` (8 to 24) was to be set from the first placed cell count to come nearest
22,000 placed cells per partition.

.. list-table::
   :header-rows: 1

   * - run
     - depth
     - cells at synthesis
     - placed cells
     - taps and end caps
     - utilization
     - WNS func at SS
   * - first partition placement
     - 16
     - 13,682
     - 13,503
     - 2,292
     - 53.4%
     - +2.2 ps
   * - depth set
     - 24
     - 14,557
     - 14,412
     - 3,620
     - 53.7%
     - +1.7 ps

Eight more entries added about 900 placed cells. Depth 24 is the largest allowed and comes nearest,
but the partition is still 35% under the estimate of 22,000. The estimate is wrong: it assumed a sixth
of the cells are flops at 0.12 um2 an average cell, while the RTL maps to 3,169 flops (depth 16) in
13,682 cells with most of the compare logic in wide AOI and XOR cells. Hold buffers at the macro inputs
(R13) come after the clock tree and will add to the count. No function was added or removed to reach
the estimate.

The top's own logic placed at 12,805 cells against its estimate of 16,000 (same cause).
