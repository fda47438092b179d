Design review
=============

The plan was reviewed before any design work, from the requirements and the plan alone, by working
concrete cases through it. Every fault below was shown with a failing case, and the plan carries its fix.
R1 to R14 come from the first review, S1 to S6 from a second review of the revised plan, and P1 and P2
from a review of the first full pass's routed results. Bench runs are
named by their plusargs, sign-off checks by their name in ``signoff``, and ``make model`` runs the two
Murphi models.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 20 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - R1
     - serious
     - Lookup A issues at edge 0 and writes tags at 4 and presence at 5. Lookup C issues at edge 3, so it
       reads the tag macros at 4 and the same presence macro at 5. Each single-port macro loses one access.
     - Lookups issue only on one phase of a free-running toggle, so reads and writes keep opposite edge
       parities. The empty-queue bypass to the core port is mandatory, which keeps the lookup at 5 or 6
       cycles.
     - ``+test=same_set`` (same set and same way pair at gaps of 2, 3 and 4 cycles), ``+test=latency``
       with requests on both phases, ``make model``
     - pass: all runs; lookup 6 cycles; pipeline model passes (881,929 states)
   * - R2
     - serious
     - Way 5 of a full set, the not-recently-used way, has an own round in flight. A fill miss evicts it,
       the later release clears probe-pending on the new line, and a refill of the old line is placed
       without it.
     - A pending table in each partition, searched at issue, is the authority on rounds in flight. Victim
       select skips its ways, the presence bit is rewritten from it, and a fill with no eligible way
       waits.
     - ``+test=ordering`` (fill miss into a set whose not-recently-used way is pending, and into a set with
       every way pending), ``make model``
     - pass: bench runs; both models pass
   * - R3
     - serious
     - A release needs a read and a write of a presence macro that lookups already use. A release of (17,
       way 0) and a fill to (17, way 1) in the same cycles lose one update, and giving releases a lookup
       slot drops the full-load interval to 3.0 cycles.
     - A release clears its pending slot in one cycle and touches no macro.
     - ``+test=ordering`` (a release in each cycle of a lookup to the same word), ``+test=workload``
     - pass: bench runs; interval 2.000 cycles
   * - R4
     - serious
     - Full load keeps the arbiter, queue writes, core ports, acks and grants at 100%. A one-entry probe
       hold under ``probe_ready`` allows one request in three cycles, and acks later than about 28 cycles
       run the ownership table dry.
     - A skid buffer of at least three entries, with a lookup issued only when it has room. Full load
       alternates own requests and fills in each bank. Cores ack within 16 cycles, so an entry lives at
       most 32 cycles.
     - ``+test=workload`` (``FIGURE request_interval_cycles`` against 2.0), ``signoff`` check goals
     - pass: interval 2.000 cycles
   * - R5
     - minor
     - All 32 ownership entries belong to bank 1 with their acks in, and bank 1 stops taking grants while
       its own next request waits for an entry.
     - Two interface rules. ``bank_grant_ready`` never waits on ``bank_req_ready``, and a core acks
       without waiting for any L2 response.
     - ``make model`` (deadlock), ``+test=ordering`` (grant back-pressure with the table full)
     - pass: ``+test=ordering`` fills the table; message model drain run passes
   * - R6
     - serious
     - BIST started from the TAP in mid-traffic overwrites queued probes, whose acks never come, and leaves
       zero tags, so an own request to a line that every core holds is granted without a probe. After
       ``rst_n`` alone the TAP still holds start, and BIST runs again.
     - BIST starts only with the ports closed and the block drained, finishes despite ``trst_n``, is
       followed by the sweep and holds ``core_dir_ready`` low. The start edge detector resets to 'already
       seen'.
     - ``+test=bist`` (started under traffic, with ``trst_n`` alone and ``rst_n`` alone during the March)
     - pass
   * - R7
     - serious
     - After ``rst_n`` alone, acks and credits sent during the reset are lost, a stale ack after the sweep
       clears a reallocated entry, late credits overflow a core's buffer, and the sweep forgets lines that
       cores still hold.
     - ``core_dir_ready`` is low from reset until the sweep ends. Cores send no acks or credits while it is
       low, and on its fall they drop held probes and invalidate their instruction-side lines. Credits
       restart on its rise.
     - ``+test=reset_clk`` (``rst_n`` alone in mid-traffic, with a request, ack and credit in the first
       cycle after it)
     - pass
   * - R8
     - serious
     - ``rst_n`` alone, held low for 16 cycles, drops about eight of the neighbor's fill beats, because the
       fill stage resets and the bus has no flow control.
     - The fill stage has no reset and its data registers are gated by ``fill_in_valid`` alone.
     - ``+test=reset_clk`` checks every beat, four-state Icarus run checks ``fill_out_valid`` after reset
     - pass: every beat checked; four-state RTL run passes
   * - R9
     - serious
     - Rewriting both ways re-encodes the untouched way, so a double error in it becomes a clean word
       without two holders. A one-bit tag error makes an own request miss and be granted without a
       probe, and loses the address a back-invalidation needs.
     - The untouched way is written back as read, tag parity is updated incrementally for use bits, a bad
       way is dropped from the hit, and recovery probes leave no untracked copy. Error injection is in the
       configuration map.
     - ``+test=config`` (single and double presence errors and tag parity errors, each followed by an own
       request to the line)
     - pass, including single flips at all 31 code positions
   * - R10
     - serious
     - 22,000 cells at about 0.12 um2 and eight macros give a core near 158 by 99 um at 53%, and a column
       of four 42 um macros (168 um) does not fit upright.
     - Orientation from the first synthesis. The expected partition is wide, with four columns of two
       macros in facing pairs, and the die is about 396 by 208 um.
     - ``signoff`` check size (first synthesis), ``scripts/check_floorplan``
     - first synthesis 13,682 cells, so wide; floorplan check passes (1.601:1, 53.7%); partition die
       158.652 x 99.900 um (15,849 um2) and top die 398.412 x 207.900 um (82,830 um2) at depth 24
   * - R11
     - serious
     - The kit's macro views carry placeholder power of 2.55 mW for a ``fakeram_256x64`` and 4.97 mW for a
       ``fakeregfile_32x46``, enabled or not, which sign-off adds to the locked figures. IR would see 121 mW
       of placeholder beside the specified 52 mW.
     - Run-time copies of both macro views outside the repository, with the kit's timing and no power, named
       under ``[[macro]]``.
     - ``signoff`` check power (macro power of 12 mW a partition and 4 mW of probe queues at the top)
     - pass at the partition: 12.12 mW of macro power at full load (the locked 12 mW and 0.12 mW of the
       views' switching); the top's run is not made yet
   * - R12
     - serious
     - With each bump fed at one point on a 50 um array shared by both rails, the top's share allows about
       0.53 W/mm2, which the macro power nearly uses up alone.
     - Each bump is fed at the M9 strap points under its pad, and the shares are 2.0% for the top and 0.4%
       for a partition.
     - ``signoff`` check ir at both levels, summed IR script at 1.25 times full load
     - partition passes (VDD 0.221%, VSS 0.249% against 0.4%, first routed pass); the top's run and the
       summed drop are not made yet
   * - R13
     - minor
     - Every macro input needs 50 ps of hold at every corner, about five buffers an input and some 3,000
       cells a partition, added after the queue depth was set.
     - Macros are clocked slightly ahead of the registers that drive them, and the cell count is taken
       after that choice.
     - Placed cell count after the clock tree (``signoff`` check placement), ``signoff`` check slack for
       hold at the fast corner, flat timing script
     - 628 hold buffers in the routed partition (203 on scan inputs, 11 on SRAM inputs), against 2,651
       (1,877 on scan inputs) on the first tree; hold +5.5 ps at FF after routing
   * - R14
     - minor
     - Gating whole units clocks the lookup pipeline four of eight cycles at quarter load, which may break
       the 40% budget.
     - Registers are gated by the valid bit of their pipeline stage or queue entry.
     - Power ratio script on ``+test=quarter`` and ``+test=workload``, idle check on ``+test=idle``
     - fails at the partition: idle 30.2% and quarter load 49.4% of full load. The gates work (3,423 of
       3,563 flops are behind one), but the part of the clock tree that runs in idle is 1.3 mW of delay
       buffers, dummy loads and large leaf buffers for 219 sinks (run record on the early power ratios)
   * - S1
     - serious
     - An own request misses and leaves no record. A fill of the same line from another core is looked up
       next, lists that core with data the L2 read before the store, and the grant then lets the store
       go ahead. A round with no holders also never releases its slot.
     - An own miss allocates a pending slot with its set and tag. A fill waits while any slot names its
       line, hit or miss. Every own request gets an ownership entry, one grant and one release.
     - ``+test=ordering``, ``make model``
     - pass; with the fix off the message model finds the case
   * - S2
     - serious
     - A probe whose struct bits name only the instruction cache reaches a core with a fetch of the line
       in flight. The data arrives after the ack, and the core holds a line that the directory has cleared.
     - Every probe invalidates the line in all three structures, including a fetch in flight, whose data is
       discarded.
     - ``+test=back_invalidation``, ``+test=random +seed=1``
     - pass (the message model keeps one state per line, so it does not cover this)
   * - S3
     - serious
     - Way 5 carries a single-bit error, and the older lookup, which changed way 4, holds way 5 raw in its
       write register. A younger lookup that changes way 5 and takes the whole word from it re-encodes the
       error into a clean word, and a holder bit is lost.
     - Presence forwarding takes only the way that the older lookup changed, and the other way comes from
       the younger lookup's own corrected read.
     - ``+test=same_set`` (same word, with an injected single error in the partner way), ``make model``
     - pass; pipeline model passes with forwarding by way (it has no errors)
   * - S4
     - serious
     - After ``rst_n`` alone a bank waits for the grant of an own request accepted before the reset, which
       the directory has forgotten, and stalls. A core installs the data of a fetch that was in flight
       across the reset and holds a line that no holder bit records.
     - ``bank_dir_ready`` tells the banks to forget own requests not yet granted and reissue them after it
       rises. Cores discard the data of fetches in flight when ``core_dir_ready`` falls.
     - ``+test=reset_clk``, ``make model``
     - pass
   * - S5
     - serious
     - A tag way with a flipped bit is dropped from the hit. An own request to its line misses and is
       granted without probing the holders, or a fill takes the way as victim without back-invalidating its
       unknown old line.
     - A lookup that finds any bad way in its set recovers the lowest one first with a set probe to its
       holders, and an own request in the set is ordered behind that set probe.
     - ``+test=config`` (tag parity injection followed by an own request and a fill miss in the set),
       ``make model``
     - pass; with line matching off the message model finds a fill escaping a recovered way
   * - S6
     - serious
     - The top's IR run at the top's own power leaves out the partitions' current, 48 mW of SRAM power
       among it, which flows through the top's M7 to M9 straps, so the drop comes out far too low.
     - The top's IR run includes every partition's full-load power with its SRAMs, each partition counted
       with its own full-load run.
     - ``signoff`` check ir at the top, summed IR script
     - pass: the top's IR run (whole runs on the third-pass views) sets each of ``u_bank0`` to
       ``u_bank3`` to 15.67 mW, the partition's own full-load run, and feeds each rail at 48 bump points;
       top 1.526% VDD and 1.364% VSS at full load, worst at ``u_bank1``; summed at 1.25 times full load
       2.191% and 1.967% (limit 3%)
   * - P1
     - serious
     - A request enters the die 444 ps into the cycle and the partition asks for it 600 ps in, so the top
       has 156 ps to carry it about 150 um up the spine to ``u_bank3``. The routed top needed about 170 ps
       (-30.0 ps after global-route repair, an unbuffered last wire with 214 ps of slew), while the
       partition spent 241 ps of logic from ``req_valid`` to its first clock gate enable.
     - Each port class's split is derived from the floorplan's distances (Specification, section Port
       budgets between the levels): requests 750 ps in and 800 ps out, probe messages 850 ps out. The
       partition takes its request and probe inputs two or three gates from the pin, and the top bounds
       its wires at 160 ps of transition.
     - ``signoff`` check slack at both levels, flat timing script
     - partition and top pass slack on the new budgets (third pass: partition setup +15.0 ps, top +5.9 ps
       at SS, both SIGNOFF PASS). Flat timing fails by little: -3.6 ps setup at SS from ``u_bank1``'s probe
       valid into ``u_queue0``, and -0.4 ps hold at FF inside ``u_bank3``. The top fed the partitions' clock pins
       with 240 ps of slew, and flat timing took 114 ps through each partition's root buffer, whose view
       assumes a sharp edge; a buffer beside each pin (tree stage, not yet routed) brings the slew to 22 ps
   * - P2
     - serious
     - 140 partition registers and 975 top registers run on the free clock, so in idle the tree that
       feeds them and lines their branches up with the gated ones keeps running (R14's result).
     - Every register that can stop is behind a gate whose enable is true exactly when it can change; 2
       partition and 6 top ``clk`` registers stay free (synchronizers, the issue phase and single flops).
       The partition's tree has a ``BUFx6f`` root, small buffers and no dummy loads.
     - ``signoff`` check power with ``-D load=quarter`` and ``-D load=idle``, power ratio script, idle check
     - pass: idle and quarter load against full load, partition 14.6% and 38.5%, top 11.1% and 39.9%,
       die 13.4% and 39.0% (third pass and the top's final layout on its views)

The remaining bench runs cover no single fault and check the block as a whole: ``+test=reset_tap`` (``trst_n``
alone in mid-traffic, with a TAP access in the first cycle after it) and ``+test=random +seed=1``. The
scan shift script shifts through all 40 chains, the channel-width script measures the gaps between
partitions, and ``signoff`` check slack covers timing in both modes at both corners.
