Closure, fifth pass: the top on the fourth-pass partition's views
=================================================================

The top at commit ``cb30c0f`` (placement density 0.60, port registers raised only when 40 ps early),
built on the views of the fourth-pass partition (commit ``9c9013d``, SIGNOFF PASS, see the fourth
pass's record) with ``NUM_CORES=8``, through every stage and the whole ``signoff run
signoff/idir.toml``. The top did not pass; this record gives its figures, the two causes found in the
ECO stage, and the fixes committed after it (commit ``70a4e7d``), which no routed top has yet run.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - tree
     - partition registers 5.7 / 0.2 ps after the top's mean (SS / FF), 8 source buffers; before
       repair setup -198.0 ps, hold -51.6 ps
   * - global route
     - before repair setup -41.4 ps, hold -9.0 ps; after repair +8.4 / +8.1 ps, 151 hold buffers
   * - detailed route
     - 2 h 37 min at 8 threads: 8,581, 1,756, 1,340, 154, 65 and 0 markers (21 to 35 minutes an
       iteration)
   * - routed, extracted (ECO stage's reading)
     - setup +4.0 ps, hold -1.0 ps, reference register 21.3 ps off the mean at one corner
   * - ECO
     - margins raised to 21.3 ps setup and 26.3 ps hold for every path: 3,604 hold buffers, 1,144
       endpoints below the margin, of which 43 got a leftover buffer and 6 had no setup room; 6,704
       nets routed again in 2 h 26 min (12,134 markers after the 0th iteration, 0 after the 19th)
   * - final (flow's report)
     - 21,972 cells, 2,986.3 um2; setup -25.7 ps at SS (TNS -197.6 ps), hold +10.6 / +9.8 ps

Sign-off
--------

``signoff run signoff/idir.toml -j 12`` on that build (report excerpts)::

    FAIL  parasitics   0 of 3 items passed, 146 s
            fail SS: 32 of 23596 loaded nets have no or partial parasitics (unrouted or open?):
              hold_leftover13509, hold_leftover13510, hold_leftover13511, hold_leftover13512,
              hold_leftover13513 and 27 more
    FAIL  slack        41 of 42 items passed, 147 s
            fail setup/func/SS: -0.025733 ns (at least 0), u_bank0/probe_valid to
              u_ownership_table.g_entry[25].entry_index[0]$_DFF_P_/D; 15 of 6409 endpoints miss,
              by 0.1976 ns in all
    ERROR gatesim      12 of 13 items passed, 460 s
            error final/build: yosys exited with 1: .../layout/final.v:79540: ERROR: Failed to
              detect width for identifier \hold_leftover13529!

The verdict::

    SIGNOFF FAIL idir (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure, crossings,
      power, ir, parasitics, slack; not applicable: frozen, antenna, rebuilt, faults, record

``rtl``, ``structure``, ``crossings``, ``equiv``, ``power`` and ``ir`` stopped on the same yosys error as
``gatesim`` (the netlist could not be read), so this run gives no power, IR or equivalence figure for the
top. ``drc`` (3 of 3, 1,621 s, on 168 of the die's 840 windows), ``lvs``, ``routing``, ``clocks``,
``electrical``, ``sdc``, ``exceptions`` and ``bench`` passed. The hold items of ``slack`` passed at every
corner; its setup item is the miss above.

Causes and fixes
----------------

1. **Leftover hold buffers shared their names with their nets.** ``insert_buffer -buffer_name
   hold_leftover -net_name hold_leftover`` numbers the buffer and its net from one counter, so
   ``hold_leftover13529`` was both an instance and a wire. The written Verilog cannot hold that (yosys
   stopped on it in gate-level simulation) and sign-off's parasitics did not match 32 of the nets. The
   partition's fourth pass had no leftover buffer, so it did not meet this. Fix: the nets take the
   prefix ``hold_leftover_net``.
2. **The port reference's offset raised every path's margins.** The SDC's ``at_mean_arrival`` takes,
   in a session that holds both corners, the register whose worst distance from either corner's mean
   is least; at this top the least was 21.3 ps. The ECO stage added that to the setup margin and to
   the 5 ps hold margin of every path, although only paths through ports count from that register.
   The 3,604 hold buffers fell on register-to-register and scan paths, and setup fell from +4.0 to
   -25.7 ps on the path from ``u_bank0/probe_valid`` through a 24-load fan-out into the ownership
   table. Fix: at the top, the offset tightens the port budgets (inputs earlier at their minimum and
   later at their maximum, outputs required earlier and held longer) and the margins stay at 0 and
   5 ps. Run on this build's routed database (stopped before its detailed route), the ECO stage read::

       eco: port reference 21.3 ps off the mean; port budgets tightened by it (worst port hold -1.0 to -22.3 ps), margins setup 0.0 ps, hold 5.0 ps
       eco: routed, setup 4.0 ps, hold -22.3 ps
       eco: of 269 endpoints below the hold margin, 269 repaired, 0 get a buffer, 0 have no setup room

   with 1,078 hold buffers (against 3,604). The partition keeps its margins as signed off.

Open
----

- No top has yet been routed through the fixed ECO stage, so the top's recorded sign-off and the flat
  timing of the die stay those of the third pass (in ``signoff/pending``).
- 1,078 hold buffers are still many. The tightening is the same at both corners and on both sides,
  while sign-off takes at each corner the register nearest that corner's mean: the flow's reference
  reads port hold better than sign-off only at the corner where it arrives after the mean. A
  correction signed per corner, or a tree that gives one register near both means, would tighten
  only what sign-off sees; neither is built.
- An ECO's detailed route at the top reruns the router's 0th iteration over the whole die (12,134
  markers here, 261 after 7 minutes for 156 nets on the third-pass top), so each ECO of the top costs
  one to two and a half hours at 8 threads.
