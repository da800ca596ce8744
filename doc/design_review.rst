Design review
=============

The plan in :doc:`spec` was reviewed once before design work, against the
requirements alone, in three passes: ordinary operation, limits and mode
changes, and budgets. Each finding was shown with a concrete failing case, and
the plan was fixed before the RTL was started. DR-1 to DR-3 were found in more
than one pass. A later change to the architecture is reviewed in the same way
and added to this table.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 28 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The root gate opened only for ``busy`` or a waiting ingress beat. At
       line rate with 4 lanes a partition is shut about 925 of every 4,608
       cycles, so a weight row meets a shut gate about one time in five, and
       with the carrier idle every row is lost. A whole set of 35 groups would
       get through about once in 2,500 tries. A credit returned into a gated
       ingress FIFO deadlocks the next burst, and a gated ``srs_store`` can
       accept a beat that it never stores.
     - serious
     - Everything sent into a partition (beats, weight rows, swap marks,
       ``ctl_`` changes) raises a wake request and waits until the gate has
       been open for two cycles. The ingress input slice and FIFO, the credit
       counters, the merge's receivers and ``srs_ready`` run on the free
       clock.
     - ``test=workload``, in which part of an SRS set is processed in the
       idle stretch and the swapped weights are checked bit-exactly
   * - DR-2
     - Every gate has shut after 32 idle cycles, then ``rst_n`` pulses. A
       synchronous reset needs clock edges, so the partitions keep their bank
       state and old weights, and ``gs_unit`` waits for a bank acknowledge
       that never comes. In a reset during traffic the gate would shut two
       cycles into the reset.
     - serious
     - The synchronized reset forces all root and unit gates open and is
       held for at least 8 cycles. ``bfc_part`` registers its ``rst_n``.
     - ``test=reset_clk`` (a reset with every gate shut), and the four-state
       reset simulation, which is not written yet. In the ECO revision,
       ``test=eco_reset`` resets with partition 2 shut early
   * - DR-3
     - The last products of a symbol finish while ``m_axis_lyr_tready`` is low
       for 200 cycles. The gate shuts about 34 cycles later with packets still
       in ``out_fifo``, the merge's credit returns are lost, and the ingress
       blocks for good. The ECO's early close would do this on every muted
       symbol, with the partition frozen.
     - serious
     - ``busy`` covers the windows, the MAC, ``out_fmt``, ``out_fifo``,
       packets not yet accepted by the merge and weight writes in flight, in
       the base revision. A pop or write towards a partition restarts its
       32-cycle count.
     - ``test=egress_hold``, and in the ECO revision ``test=eco_muted``,
       which holds the egress after a symbol with the muted bit
   * - DR-4
     - With 5 lanes a window is 1,228.8 cycles of products, so its last cycle
       waited for products of the next window. That window belongs to the
       next group, about 3,450 cycles later, or after group 34 to a muted
       symbol. Layer 7 of the last subcarrier stays unsummed and ``busy``
       stays high.
     - serious at ``LANES`` 5
     - Products never span two windows. The last cycle of a window runs with
       idle lanes, so a window takes ceil(6,144 / ``LANES``) cycles.
     - ``test=short_group_muted``, in which every layer must appear and
       ``busy`` must fall
   * - DR-5
     - ``rst_n`` arrives after beat 1,000 of a 2,240-beat SRS set and clears
       the beat count. The source's beat 1,001 is stored as group 0, layer 0,
       port pair 0, and every later set is off by 1,001 beats with nothing to
       show it.
     - serious
     - After ``rst_n``, ``srs_ready`` stays low until software writes
       ``SRS_CTRL.START``, and the next beat accepted is beat 0 of a set.
     - ``test=srs_reset``, followed by a full set checked against the model
   * - DR-6
     - With the partition taken from PRB bits [4:3], partition 0 receives
       group 32 and the next symbol's group 0 only 864 beats apart, and it
       holds one group. The ingress stalls at every symbol boundary, for 1,655
       cycles at 3 lanes, 631 at 4 and 17 at 5. A throughput check on one
       symbol from an empty block cannot see this, and its limit of 39,285
       cycles was the average symbol, while a normal-CP symbol is 39,245.
     - serious at ``LANES`` 3, minor at 4
     - ``LANES`` is 4 or 5. :doc:`interface` states the stall and the
       buffering it needs upstream. ``symbol_cycles`` is measured over at
       least three back-to-back symbols against 39,245, and ``ready_low_max``
       is reported at line rate.
     - The ``symbol_cycles`` and ``ready_low_max`` figures of
       ``test=workload``, and the specification's goal on ``symbol_cycles``
   * - DR-7
     - A swap is armed and the strobe comes while group 5 of symbol 0 is
       streaming. Marking the next symbol-0 beat sent to each partition would
       give groups 0 to 4 the old set and the rest of the slot the new one.
     - minor
     - Only a symbol 0 that starts after the strobe is marked. Otherwise the
       swap waits for the next slot.
     - ``test=strobe_cases``, with a late, an early and a doubled strobe
   * - DR-8
     - The root-gate enable flops are clocked near the root (about 20 ps at
       FF) and the leaves at about 170 ps. Wherever a scan chain passes from
       one to a leaf, shift hold is about 130 ps short.
     - minor
     - The enable flops sit at the end of a top chain, behind a lock-up latch.
     - Shift-mode hold at FF in the sign-off run, and the scan shift
       simulation. Neither has run yet.
   * - DR-9
     - With the port flops in the spine and every top leaf balanced to the
       partitions' insertion delay, the egress output path would need about
       325 ps of launch latency against about 300 ps available.
     - not a fault as stated
     - None needed, because port budgets count from the mean clock arrival at
       the level's registers. The real condition is that the port registers
       stay within 45 ps of that mean at every corner, and the plan states it
       with the port budgets.
     - The port skew and sdc items of the sign-off run at every corner, which
       has not run yet

Second review
-------------

A second reading of the plan against the requirements found four more cases
of requests that meet. Each held for the plan as written. DR-10 was already
answered by the specification and the RTL, and DR-11 to DR-13 changed both.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 28 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-10
     - ``srs_ready`` fell only for the SRS macro port. A second set offered at
       once after the first is stored in about 2,300 cycles, while
       ``gs_unit`` needs about 69,000 for the first, so the later groups of
       the first set are computed from the second set's estimates and the
       mixed set is swapped in. A ``START`` in mid-set mixes two sets in the
       same way.
     - serious
     - Each group of the store stays full until ``gs_unit`` has loaded it,
       and ``srs_ready`` holds the next set back group by group. ``START``
       makes ``gs_unit`` drop the set it is computing, with the groups it
       has written, and start again at group 0.
     - ``test=srs_overlap`` and ``test=srs_restart``
   * - DR-11
     - In the ECO revision a partition drains after a muted-next symbol and
       the top decides to close its gate in the cycle in which ``wgt_tx``
       sends it a row. The row is still on the link register and the spine
       stage when the clock stops, so six weights stay stale and are used
       after the swap.
     - serious (ECO only)
     - ``clk_ctrl`` holds a 12-cycle sent-recently count per partition,
       restarted by every beat and weight row sent to it, and keeps the gate
       open while it runs. The ECO may close early only once it has run out.
     - An assertion in every bench run that nothing is sent to a partition
       in the 12 cycles before its root gate enable falls. In the ECO
       revision, ``test=eco_muted`` sends weight rows to partition 2 after it
       drained before a muted symbol
   * - DR-12
     - Cell DTX mutes symbol 0 of every slot. Only symbol 0 carried the swap
       mark, so a ready set was never swapped in, and ``gs_unit`` could not
       write any later set either.
     - serious
     - The swap marks the first symbol after the strobe that starts a new
       slot, which is a symbol whose number does not rise over the one before
       it. A late strobe still waits for the next slot.
     - ``test=muted_symbol0``, and in the ECO revision ``test=eco_muted``
       with partition 2 shut early before the muted symbol 0
   * - DR-13
     - A write is acknowledged and the requester changes ``reg_addr`` and
       ``reg_wdata`` while ``reg_req`` is still high. An 8-cycle ``rst_n``
       makes the ``clk`` side forget the access and serve the level again,
       with the new address and data, which can set ``START``.
     - serious
     - The acknowledged state is kept in ``cfg_clk``. Once ``reg_ack`` rises
       the request to ``clk`` is withdrawn, and ``reg_ack`` stays high until
       ``reg_req`` falls, so ``rst_n`` cannot repeat the access.
     - ``test=regs`` (its second half)

Retimed unit gate
-----------------

The enable of the Gram-Schmidt unit's clock gate is to be decided a cycle
ahead and held in a flop. This changes which single-cycle pulses the unit
can see while it is gated, and the change was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 28 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - The unit has written groups 0 to 4 and waits with its gate closed for
       the estimates of group 5. Software writes ``START``, which reaches the
       unit as the one-cycle pulse ``srs_start``. With the enable decided a
       cycle earlier, the gate gives no edge in the cycle of the pulse and
       the unit never restarts. Groups 5 to 34 are then computed from the new
       set while groups 0 to 4 keep the old one, which is the mixed set of
       DR-10. A clear of ``REFRESH_MAX`` (``refresh_clear``) is lost the same
       way.
     - serious
     - The enable flop (``core_enable_q``) takes the sources of both pulses
       in ``reg_if``, which are known a cycle earlier, so the gate is open in
       the cycle of each pulse.
     - ``test=start_while_gated``, which fails on a copy whose enable flop
       takes the registered pulses
       (``tests/cases/faults/gs_gate_late_pulses.patch``)

Review of the ECO plan
----------------------

The plan for the ECO revision was reviewed against the requirements and the
specification as built, before its RTL was written. Each finding below
changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 28 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - A symbol's last beat is PRB 272, port 15, pair 5, in group 34, and its
       PRB bits [4:3] are 2. The muted bit therefore only ever reaches
       partition 2, and the other partitions close after the hang as in the
       base revision. A test that expects every partition to close early
       fails on a correct ECO, and the saving is that of one partition, not
       four.
     - serious for the ECO's tests and power record
     - The rule stays as the requirements state it. The specification says
       that only partition 2 closes early under this interface and gives the
       expected saving, about 32 cycles of one partition's clock per muted
       symbol.
     - ECO runs in ``eco/tb.patch``, which check partition 2 early and the
       others unchanged, and the cell-DTX record (``make dtx-power``): the
       workload run with ``+dtx`` ends on a stretch with every other symbol
       muted, in which the RTL bench with the gate-closing check bound in
       counted 162 more gated cycles of partition 2 in the ECO revision
       (95,394 against 95,232 of 157,118) and the same counts for the other
       three, and sign-off's power check gives each revision's power over
       that stretch on its routed top. A probe of partition 2's gate in
       the same simulation (not committed) found where the 162 cycles
       come from: 31 at each of the stretch's two muted symbols, where
       ``busy`` falls last, and 25 at the end of each of four bursts of
       weight rows during the first, where the sent-recently count falls
       last; every reopening falls on the same cycle in both revisions.
   * - DR-15
     - The base input slice keeps ``tdata`` and ``tuser[19:0]`` only, and
       both ``tlast`` and ``tuser[20]`` are listed as unread, so the ECO
       needs a new flop fed from the ports. Placed in ``clk_ctrl``'s region
       on the nearest leaf, it is a port register far from the mean clock
       arrival (run 14 saw 72 ps on a flop there), and port skew fails.
     - serious
     - A new port register beside the input slice takes ``tlast`` and
       ``tuser[20]`` through one AND gate and passes the one bit on. It has
       its own port clock buffer in layout, counted in the 300 cells. The
       base configuration keeps its unread-input entries, and the ECO's own
       configuration leaves them out.
     - The port skew and unread-input items of the ECO's sign-off run
       (``signoff/bfc_top_eco.toml``), and the ECO runs in ``eco/tb.patch``
   * - DR-16
     - Chain 19 ends with free flops, a lock-up latch, the root gates'
       enable flops (clocked at about 20 ps at FF), a second latch and one
       leaf flop. A new leaf flop (clocked at about 170 ps) linked by
       nearness behind an enable flop misses shift hold by about 130 ps, and
       linked after the last flop it would drive ``scan_out[19]``.
     - serious
     - New flops are spliced only into the part of a chain ahead of its
       first lock-up latch, behind a flop of the same leaf, and shift hold
       is timed at FF in the ECO round.
     - ``flow/scripts/eco_layout.tcl`` and its log of splices
   * - DR-17
     - A trial of 40 buffers on the routed top (run 23) met 165 violations
       around the new cells, and the router's later passes move
       neighbouring wires. A check that no untouched net's wire changed
       fails a correct ECO.
     - serious for the ECO's own check
     - The check bounds the cells added, removed, resized or moved (300 in
       all), keeps the partitions in place, and lists each rerouted net,
       which must be touched by the ECO or lie within 70 um of a new cell.
     - ``scripts/checks/eco_compare.py`` (``make eco-check``) and its
       planted case in ``tests/cases/checks/eco``
