Unknown control outputs after reset in the netlist four-state run
==================================================================

The four-state run releases ``rst_n`` and ``trst_n`` together at 40.000 ns, after two rising edges of
``tck`` (10 ns and 30 ns). On the synthesized netlists of both levels, and on the top's synthesized netlist
with the routed partition, ``scripts/four_state.py --netlist`` printed::

    UNKNOWN bank_req_ready = xxxx at 48.928 ns
    UNKNOWN bank_dir_ready = x at 48.928 ns
    UNKNOWN core_dir_ready = x at 48.928 ns
    UNKNOWN tdo = x at 50.000 ns
    watched 700 clk cycles after reset, 2488 unknown control outputs
    FOUR_STATE FAIL

The count is 829 falling ``clk`` edges each for ``bank_req_ready``, ``bank_dir_ready`` and
``core_dir_ready``, because the testbench keeps watching through the eight ``tck`` cycles after the
700-cycle window, and one ``tdo`` sample. None of the three outputs becomes known again before the run ends.

Cause
-----

The X was traced back through the netlist one cell and one clock edge at a time, with a value dump of the
top and ``u_bank0``. Every cell on the path had an unknown input, so no cell model gives an X of its own.
The source is the TAP's BIST start level, which is still unreset when the ``clk`` side leaves its reset.
``u_tap.u_trst_sync`` is an ``idir_sync`` without reset, so its output is unknown until the 30 ns edge and
``tap_reset`` (``rtl/idir_tap.sv`` line 53) is unknown at the edges at 10 ns and 30 ns. The start level register
(lines 120 to 125) therefore keeps its power-up X until the edge at 50 ns, one ``tck`` cycle after both
resets have ended. Instance names are those of ``build/flow/idir/1_synth.v`` and
``build/flow/idir_bank/1_synth.v``.

.. list-table::
   :header-rows: 1

   * - Time (ns)
     - ``clk`` edge after ``rst_n``
     - Instance that takes the X
     - Reason
   * - 10.000, 30.000
     - none
     - ``u_tap.bist_start_level$_SDFFE_PP0P_``
     - ``tap_reset`` unknown, so the register holds X
   * - 40.588
     - 1
     - ``u_bist_control.u_start_sync.first$_DFF_P_``
     - samples the start level
   * - 41.700
     - 2
     - ``u_bist_control.u_start_sync.q$_DFF_P_``
     - second stage
   * - 42.812
     - 3
     - ``u_bist_control.start_seen$_SDFF_PN1_``
     - ``rst_n_sync`` is 1, so the reset value 1 is no longer loaded
   * - 43.924
     - 4
     - ``u_bist_control.state[0]$_SDFFE_PN0P_``
     - ``start_edge`` is ``start_synced & ~start_seen`` of two X
   * - 45.036
     - 5
     - ``u_bist_control.bank_bist_start$_SDFF_PN0_``
     - ``launch`` decodes the state
   * - 46.148
     - 6
     - ``u_bist.u_march.element[2]$_SDFFE_PN1P_`` in each partition
     - ``start`` is X
   * - 47.260
     - 7
     - ``u_bist.u_march.enable$_SDFF_PN0_``
     - ``init_done`` is ``~enable & ~sweep_request`` and goes X
   * - 48.372
     - 8
     - ``bank_dir_ready$_SDFF_PN0_`` (``directory_ready``)
     - drives ``bank_dir_ready``, ``core_dir_ready`` and ``bank_req_ready``

The sweep request flop is not involved. It is known from 3.892 ns and falls at 43.924 ns, one cycle after
the partition's own reset ends, as intended. The start level
becomes 0 at 50.000 ns, but the BIST state and the March enable hold their X through their own hold paths,
and only a reset loads them again. The ``tdo`` sample comes from the controller state, which is X until the
same 50 ns edge. This is a fault of the RTL (a register that decides control after reset is reset too
late), not of the mapping and not a cell model. The RTL run passes only because ``if (start_edge)``
takes its else branch on X. In silicon the TAP runs from its power-up state on the edges before the
synchronizer clears, so an Update-DR there can raise the start level after an early ``rst_n`` release.

With the same netlists and ``rst_n`` and ``trst_n`` held low for 40 ``clk`` cycles (three rising ``tck``
edges), the run gave 0 unknown control outputs, so the start level is the only source.

Fix
---

``trst_n`` now enters ``tck`` through ``idir_reset_sync``, a two-stage synchronizer that ``trst_n`` clears
asynchronously and that releases on the second rising edge, in ``idir_tap`` and ``idir_bist_control``.
Yosys maps it to ``DFFASRHQNx1_ASAP7_75t_L`` with ``SETN`` tied high and merges the two identical
synchronizers into one pair. The TAP then resets on the first rising ``tck`` edge after ``trst_n`` falls.
In the patched netlist the start level is 0 at 10.000 ns and ``tdo`` is 0 at 20.000 ns. The controller
still stays in Test-Logic-Reset for two rising edges after ``trst_n`` rises. The same change
lists the new file in both design files and updates the reset sections of the specification and the
interface, where ``trst_n`` now needs to be low for one ``tck`` cycle.

For the figures below the patched top was synthesized by a plain Yosys script on the SS Liberty of the three
threshold flavors, with the flow's ``dont_use`` list, ABC speed script, ``-nofsm`` and the partition as a
black box (10,913 cells). The partition's RTL is unchanged. The flow's synthesis of the partition, which
reads every file in ``rtl/``, gave a netlist that differs from the earlier one only in the source paths of
its attributes, so the partition's later stages did not run again.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlists
     - Unknown control outputs
     - Result
     - Time
   * - before
     - ``idir/1_synth.v``, ``idir_bank/1_synth.v``
     - 2,488
     - FAIL
     - 41 s
   * - before
     - ``idir/1_synth.v``, ``idir_bank/final.v``
     - 2,488
     - FAIL
     - 54 s
   * - after
     - patched top, ``idir_bank/1_synth.v``
     - 0
     - PASS
     - 41 s
   * - after
     - patched top, ``idir_bank/final.v``
     - 0
     - PASS
     - 51 s
   * - after
     - patched RTL
     - 0
     - PASS
     - 3 s
   * - bad case
     - ``tests/cases/four_state_unreset_grant.v``
     - 833
     - FAIL
     - 2 s

About 16 s of a netlist run is the Icarus build and 18 s the simulation. On the patched copy,
``signoff run --only bench`` gave ``PASS bench 16 of 16 items passed, 152 s`` for ``idir`` and
``PASS bench 15 of 15 items passed, 148 s`` for ``idir_bank``, with ``bench_request_interval_cycles=2``
and ``bench_lookup_cycles=6``, and ``--only design`` passed 14 of 14 items.

Not checked
-----------

The flow was not run on the patch, so placement, scan insertion, timing, equivalence, gate-level
simulation and the crossings check are open. ``trst_n`` now reaches the reset pins of the two
synchronizer flops, which the crossings check takes under its reset scheme once ``[[crossing]]`` entries
are written. Recovery from ``trst_n`` falls under the SDC's existing ``set_max_delay 10000`` from
``trst_n``, and removal under its ``set_false_path -hold``. The scan stage keeps the new flops off the
chains because they are ``tck`` registers and not ``DFFHQN``, which was read in ``flow/scripts/scan.tcl``
and not run.
