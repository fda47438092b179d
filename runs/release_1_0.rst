Release 1.0: both levels rebuilt from a clean checkout
=====================================================

Release 1.0 is commit ``1aac9d1``. It was built from a clone of the repository in a folder of its own, with
``build/`` a link to an empty folder, by one ``make signoff FLOW_CORES=8 SIGNOFF_CORES=7``, and then judged
by ``signoff run --release`` at each level from a second clone at the same commit. Nothing was copied from
the earlier build folders.

First run, at ``89c2636``
-------------------------

``make signoff`` built both levels to GDS and ran both whole sign-off runs and the project's checks in 3 h
53 min (08:26 to 12:19 on the build machine, 15 cores): the partition's flow 58 minutes, the top's 2 h 19
min (its detailed route 85 and its ECO stage 47 of them), the two sign-off runs 25 minutes and the checks
12. Both levels gave SIGNOFF PASS (28 and 29 checks; ``lock`` is not applicable outside the project's own
folder). Eight of the nine checks passed, and the target failed in one::

    FAIL power_ratio: power_ratio: FAIL --run writes to build/checks/power_ratio and reads from there
    8 passed, 1 failed

``scripts/power_ratio.py --run`` refuses a report folder other than its own, and compared the resolved
folder against the unresolved one, so it failed whenever ``build/`` is a link. The project's build folders
had run it without ``--run``. Commit ``1aac9d1`` compares the two resolved paths (the check still fails
with ``--reports`` set elsewhere, as before) and adds a small picture of the routed top to ``make layout``.

Second run, at ``1aac9d1``
--------------------------

The clone was moved to ``1aac9d1`` and ``make signoff`` ran again on the same build folder. No flow stage
ran again, because none of their inputs changed in content. Only the pictures were drawn again, since
``flow/scripts/image.tcl`` changed. The run took 48 minutes (12:25 to 13:13)::

    SIGNOFF PASS idir_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS idir: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS scan_shift_idir_bank
    PASS scan_shift_idir
    PASS slvt_share
    PASS power_ratio
    PASS idle_check
    PASS channel_widths
    PASS summed_ir
    PASS four_state
    PASS flat_timing
    9 passed, 0 failed

``make views`` then wrote the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF and the SDC of each mode) into ``build/flow/LEVEL/handoff``, and passed.

Release runs
------------

From the second clone at ``1aac9d1``, whose ``build/`` links to the same build folder:

.. code-block:: text

   signoff run signoff/idir_bank.toml --release -j 6    SIGNOFF PASS idir_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/idir.toml --release -j 7         SIGNOFF PASS idir: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both also passed at ``89c2636`` on the same build (29 and 30 checks). ``record`` compares each level's
main figures with ``runs/signoff.csv`` and passed at both levels. The top's row was then recorded from the
release build by ``signoff run signoff/idir.toml --record -j 7`` at ``1aac9d1`` (SIGNOFF PASS, 29 checks),
and its setup, hold, cell area, power and wire length moved as the table below shows. The partition's row
is unchanged.

Reproduction
------------

The partition came out bit for bit the same as the build of record (commit ``bc33364``, closure's fourth
and seventh passes): ``4_cts.odb`` ``7a40dad0``, ``5_eco.odb`` ``b3d58a8d``, ``final.odb`` ``fe0203ac``,
the same LEF, Liberty at each corner and netlist, and the same IR maps and pin order.

The top did not. Its placed database and the tree stage's clock tree (``4_1_tree.odb`` ``b791c37f``) are
the same as in the build of record at ``47372ed``, and the tree stage's log is the same line for line up to
the last ``optimize_mirroring``, which mirrored 7,016 cells here and 7,017 there::

    [INFO DPL-0020] Mirrored 7016 instances
    [INFO DPL-0022] HPWL after           333381.8 u

A third run of the stage, from the project's own folder with another build folder, mirrored 7,017 again
and gave the build of record's ``4_cts.odb`` (``3d0adbb3``). The thread count was 8 in all three, so the
one difference between the runs that mirrored 7,017 and the one that mirrored 7,016 is the checkout's path. From there the route, the ECO stage
and the final layout differ a little. The pin order is the same. (Later runs showed that the step's result
varies between runs from one checkout on a loaded machine, and not with the path: see
`release_1_0_1.rst <release_1_0_1.rst>`_.)

.. list-table::
   :header-rows: 1

   * - figure
     - README before the release (top at ``47372ed``)
     - release build (``1aac9d1``)
   * - top, setup at SS
     - +1.3 ps
     - +0.7 ps
   * - top, hold at SS, TT and FF
     - +11.8, +9.2 and +6.8 ps
     - +10.2, +8.2 and +4.2 ps
   * - top, port skew at SS (limit 55.5 ps)
     - 50.6 ps
     - 49.4 ps
   * - top, cells and cell area
     - 17,748, 2,679.4 um2
     - 17,745, 2,679.1 um2
   * - top, mean clock arrival at SS, TT and FF
     - 403.7, 293.1 and 230.7 ps
     - 402.6, 292.3 and 230.0 ps
   * - top, IR drop at full load
     - 1.528% VDD, 1.366% VSS
     - 1.528% VDD, 1.366% VSS
   * - top, standard-cell power at full, quarter and idle load
     - 6.662, 2.638 and 0.675 mW (39.6%, 10.1%)
     - 6.666, 2.642 and 0.679 mW (39.6%, 10.2%)
   * - die, standard-cell power
     - 20.982, 8.082 and 2.677 mW (38.5%, 12.8%)
     - 20.986, 8.086 and 2.681 mW (38.5%, 12.8%)
   * - flat timing, ``func``
     - setup +1.3 ps at SS; hold +3.2, +8.5 and +7.1 ps at SS, TT and FF
     - setup +0.7 ps at SS; hold +6.9, +8.2 and +4.2 ps
   * - SLVT share, top and partition
     - 7.3%, 9.8%
     - 7.2%, 9.8%
   * - summed IR drop
     - 2.214% VDD, 2.047% VSS
     - 2.214% VDD, 2.047% VSS
   * - scan, idle, channel, four-state
     - 40 of 40, 0 of 48, 8.10 um, 0 unknown
     - 40 of 40, 0 of 48, 8.10 um, 0 unknown

Every target of the README is met by the release build but one of the project's own. The top's hold at
FF is 4.2 ps, below the 5 ps that the project keeps at every corner of each level for flat timing, which
had read hold inside a block a few ps worse than alone. Flat timing of the die passes with the same +4.2 ps
at FF, on ``u_ownership_table.g_grant[3].bank_release_valid`` into the scan input of
``u_queue6.outstanding[5]``. The top's ECO stage repairs hold to a margin of 5.0 ps before it routes the
repaired nets again, and sign-off read 0.8 ps less after that route. The build of record kept 6.8 ps. The item stands in
``signoff/pending`` as the project's own row, and the README lists it as open.

Pictures, pin orders and IR maps
--------------------------------

The pictures of the top (``idir_routed.png``, ``idir_small.png``, ``idir_congestion.png``) and its IR maps
are those of the release build. ``scripts/ir_map.py`` on the release runs' own voltage tables names the
worst points::

    ir_map idir VDD: worst drop 10.699 mV (1.528%) at u_bank1 (318.98, 50.49)
    ir_map idir VSS: worst drop 9.564 mV (1.366%) at u_bank1 (318.98, 50.10)
    ir_map idir_bank VDD: worst drop 1.697 mV (0.242%) at rebuffer3161 (40.50, 48.87)
    ir_map idir_bank VSS: worst drop 1.897 mV (0.271%) at clkbuf_1_0__f_clk (40.50, 49.14)

The partition's maps and pictures are byte for byte the committed ones. ``scripts/pin_order.tcl`` on both
final databases wrote files equal to ``doc/pin_order/idir.csv`` and ``doc/pin_order/idir_bank.csv``.

Figures through the macros (timing, power and IR) rest on typical-only views and are estimates.
