Partition power grid: strap on a macro rail end
===============================================

At queue depth 24 the core grew to 156.5 by 97.7 um, the macro columns moved, and the grid stage
stopped, as it is meant to on any via that is not generated::

    [WARNING PDN-0110] No via inserted between M4 and M5 at (80.5620, 8.2560) - (80.5920, 9.1200) on VDD

``u_tag2`` stood at x = 80.514 um, so its M4 rails began at 80.562 um, inside the M5 strap pair that
the grid places every 2.16 um. Only 30 nm of the strap overlapped the rail, too little for a cut. The
kit's macro rails run from 0.048 to 16.672 um of the 16.72 um macro, so the two rail ends are
1.504 um apart modulo the strap pitch.

The floorplan now starts each macro column at a fixed phase of the strap pitch (0.81 um from the
core edge, modulo 2.16 um), where both rail ends fall between strap pairs. The grid stage then passed,
and ``check_power_grid`` passed for VDD and VSS.
