Partition floorplan: macro arrangement
======================================

The first synthesis of ``idir_bank`` gave 13,682 cells and 7,565 um2 of Liberty area, of which the
eight ``fakeram_256x64`` macros are 5,618 um2. With every flop counted at its scan twin the core at 53%
is 154.5 by 96.7 um, and a column of four macros (172 um with halos) does not fit upright, so the
partition is wide with its ports on the west edge, as finding R10 predicted.

The plan pairs a tag column with a presence column in each of two channels. Placed that way, the east
channel (ways 4 to 7) was nearly empty, because the tag compare and victim select are one unit over all
eight ways and the presence read-modify-write one unit over the four presence macros. The placer pulled
the east ways' logic west. The arrangement was changed so that all four tag macros face one channel and
all four presence macros face another.

.. list-table::
   :header-rows: 1

   * - arrangement (same netlist, RTL at depth 16)
     - HPWL after detailed placement
     - placed cells
     - tag macro to register slack
     - register to register slack
     - WNS func
   * - tag and presence column per channel (plan)
     - 117,571 um
     - 13,747
     - +51.6 ps
     - +6.9 ps
     - +4.7 ps
   * - tag channel and presence channel (kept)
     - 96,181 um
     - 13,187
     - +99.6 ps
     - +17.0 ps
     - -0.2 ps

Wire length fell by 18% and the hit path gained 48 ps. Worst slack in both runs was set by port-budget
paths (``probe_ready`` into the skid buffer), not by the floorplan. Figures are at SS with ideal clocks,
placement parasitics and typical-only macro views, so they are estimates.
