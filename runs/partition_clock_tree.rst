Partition clock tree: SRAM clock pins and hold buffers
======================================================

The plan feared that every SRAM input would need 50 ps of hold at every corner, about five buffers an
input (R13). The first question for the clock tree was whether to keep the SRAMs' clock pins as sinks
of the tree builder or to detach them and hang them on the register tree afterwards. The builder put
the 63 clock gates and 8 SRAMs on one tree::

    [INFO CTS-0011]  Clock net "clk" for macros has 71 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 129 sinks.

.. list-table::
   :header-rows: 1

   * - SRAM clock pins (placement at depth 16)
     - register mean arrival, slow / fast
     - register range, slow
     - SRAMs, slow
     - SRAM inputs with negative hold
     - worst SRAM input hold
   * - tree sinks (kept)
     - 314 / 191 ps
     - 273 to 335 ps
     - 260 to 338 ps
     - 70 pins
     - -30.0 ps
   * - detached
     - 271 / 162 ps
     - 242 to 296 ps
     - not clocked
     -
     -

With the pins kept, the builder pads the gate and SRAM tree with delay buffers up to the registers'
insertion delay, so the SRAMs land inside the registers' arrival range, and only 70 SRAM inputs miss
hold, by 30 ps at most. Hanging detached pins on the register tree would need a hand-built subtree,
because the ungated part of the tree has only 55 nets and six of the eight SRAMs have none within
40 um. The SRAM pins stay tree sinks. A root BUFx24 with BUFx8, BUFx12f and BUFx16f gave 359 ps of
maximum latency, against 399 ps without the root buffer.

On the depth-24 placement the tree had 463 buffers for 3,642 sinks. After the SDC was read again
(port budgets at the mean arrival) and repair, the figures were:

.. list-table::
   :header-rows: 1

   * - stage, partition at depth 24
     - setup WNS
     - hold WNS
     - other
   * - tree, before repair
     - -99.8 ps
     - -88.4 ps
     - mean arrival 301.5 ps slow, 181.6 ps fast
   * - tree, after repair
     - +10.4 ps
     - +2.9 ps
     - 2,651 hold buffers, port registers within 35.7 ps (slow) and 23.2 ps (fast) of the mean
   * - global route, before repair
     - -35.9 ps
     - -0.9 ps
     - overflow 0, usage 17.5%
   * - global route, after repair
     - +1.0 ps
     - +8.0 ps
     - 32 slew buffers, 64 resized, 120 hold buffers

The hold buffers were not at the SRAMs but on the scan inputs: 1,877 of the 2,651 drive an SI pin. Of
2,269 scan hops between two clock-gate branches 1,879 needed buffers, and of 1,286 hops inside one
branch only 34 did, because each hop between branches sees the skew of two gated branches plus the
5% derate on about 250 ps of uncommon clock path. The stitcher now visits one gate's flops together
within each half band. That placement (14,417 cells, WNS +1.8 ps) has not yet been taken through the
tree, so the reduction is not measured.
