Top-level units and their connections
=====================================

Every unit of ``bfc_top`` runs on ``clk`` unless named otherwise and takes the
internal reset ``core_rst_n``: synchronous, active low, made from ``rst_n`` by
a two-flop synchronizer (bypassed when ``test_mode`` is 1) and a stretcher
that holds it for at least 8 cycles. Each partition gets its own registered
copy of ``core_rst_n`` on the spine. Pulses are one ``clk`` cycle long.
Buses to and from the four partitions use index p = 0 to 3.

Unit ports
----------

``reg_if`` (``cfg_clk`` side: the register port pins; ``clk`` side below)

=========================  ===  =====  ==================================================
Signal                     Dir  Width  Description
=========================  ===  =====  ==================================================
``out_shift``              out  4      ``CTRL.OUT_SHIFT``
``shift_changed``          out  1      pulse on every write to ``CTRL``
``srs_start``              out  1      pulse on a write of 1 to ``SRS_CTRL.START``
``srs_start_early``        out  1      the same pulse a cycle earlier, ahead of its
                                       register
``refresh_clear``          out  1      pulse on a write to ``REFRESH_MAX``
``refresh_clear_early``    out  1      the same pulse a cycle earlier
``srs_position``           in   12     ``SRS_STATUS`` [11:0]
``srs_enabled``            in   1      ``SRS_STATUS`` [16]
``groups_done``            in   6      ``GS_STATUS`` [5:0]
``set_ready``              in   1      ``GS_STATUS`` [8], level
``swap_armed``             in   1      ``GS_STATUS`` [9]
``weights_valid``          in   1      ``GS_STATUS`` [12]
``bank_active``            in   4      ``GS_STATUS`` [19:16]
``refresh_last``           in   12
``refresh_max``            in   12
``slot_cycles``            in   20
``swap_count``             in   16
=========================  ===  =====  ==================================================

``srs_store``

=====================  ===  =====  ==================================================
Signal                 Dir  Width  Description
=====================  ===  =====  ==================================================
``srs_data``           in   48     port, registered as it enters the unit
``srs_valid``          in   1      port, registered, and the beat is taken a cycle
                                   later if ``srs_ready`` was high with it
``srs_ready``          out  1      port, from a free-clock flop, decided a cycle
                                   ahead
``srs_start``          in   1      from ``reg_if``
``srs_position``       out  12
``srs_enabled``        out  1
``group_full``         out  35     group g of the set is completely stored
``hrd_req``            in   1      Gram-Schmidt read of one store row
``hrd_group``          in   6
``hrd_row``            in   5      0 to 25
``hrd_valid``          out  1      read data valid, 3 to 5 cycles after
                                   ``hrd_req``, in request order
``hrd_data``           out  120    5 estimates, estimate i in [24i+23:24i], I low
``hload_done``         in   1      pulse: ``hrd_group`` has been loaded; frees it
=====================  ===  =====  ==================================================

``gs_unit``

=========================  ===  =====  ==================================================
Signal                     Dir  Width  Description
=========================  ===  =====  ==================================================
``srs_start``              in   1      drops the group in progress, restarts at group 0
``srs_start_early``        in   1      from ``reg_if``, for the clock gate's decision
``group_full``             in   35
``hrd_*``                               see ``srs_store``
``hload_done``                          see ``srs_store``
``write_ok``               in   1      from ``swap_ctrl``: a new set may be written
``wrow_valid``             out  1      weight row to ``wgt_tx``
``wrow_ready``             in   1
``wrow_group``             out  6
``wrow_index``             out  5      0 to 21
``wrow_data``              out  128    row as written into the partition
``set_done``               out  1      pulse: the last row of group 34 was taken
``groups_done``            out  6
``refresh_last``           out  12
``refresh_max``            out  12     ``refresh_clear`` clears it; an update in the same
                                       cycle wins
``refresh_clear``          in   1
``refresh_clear_early``    in   1      from ``reg_if``, for the clock gate's decision
=========================  ===  =====  ==================================================

``gs_unit`` starts group 0 of a set only while ``write_ok`` is high, so the
refresh count of a group never includes a wait for the swap.

``wgt_tx``

=====================  ===  =====  ==================================================
Signal                 Dir  Width  Description
=====================  ===  =====  ==================================================
``wrow_*``                         see ``gs_unit``
``wgt_wake``           out  4      a row for partition p is waiting
``gate_ready``         in   4      from ``clk_ctrl``
``wgt_valid``          out  4      to partition p, after the spine stages
``wgt_addr``           out  8      shared by the four partitions
``wgt_data``           out  128    shared by the four partitions
=====================  ===  =====  ==================================================

``swap_ctrl``

=====================  ===  =====  ==================================================
Signal                 Dir  Width  Description
=====================  ===  =====  ==================================================
``set_done``           in   1      from ``gs_unit``
``slot_pulse``         in   1      from ``slot_timer``, one pulse per strobe
``swap_marked``        in   1      from ``ing_steer``: all four marked beats sent
``bank_active``        in   4      from the partitions, registered
``bank_valid``         in   4      from the partitions, registered
``swap_armed``         out  1      to ``ing_steer``: mark the next symbol that starts
                                   a slot
``write_ok``           out  1      to ``gs_unit``
``set_ready``          out  1
``weights_valid``      out  1
``swap_count``         out  16
=====================  ===  =====  ==================================================

``ing_steer``

=====================  ===  =====  ==================================================
Signal                 Dir  Width  Description
=====================  ===  =====  ==================================================
``s_axis_ant_*``                   ports
``lnk_valid``          out  4      to partition p
``lnk_data``           out  48     shared
``lnk_user``           out  20     shared
``lnk_mark``           out  1      shared, on the first beat of the marked symbol and
                                   on its first beat to each partition
``lnk_credit``         in   4      from partition p
``steer_wake``         out  4      a beat for partition p is in the FIFO
``gate_ready``         in   4      from ``clk_ctrl``
``pop``                out  4      a beat left for partition p
``swap_armed``         in   1      from ``swap_ctrl``
``swap_marked``        out  1      pulse: all four marked beats have left
=====================  ===  =====  ==================================================

``egr_merge``

=====================  ===  =====  ==================================================
Signal                 Dir  Width  Description
=====================  ===  =====  ==================================================
``out_valid``          in   4      from partition p
``out_data``           in   4x64
``out_user``           in   4x19
``out_last``           in   4
``out_credit``         out  4      to partition p
``m_axis_lyr_*``                   ports
=====================  ===  =====  ==================================================

``clk_ctrl``

=====================  ===  =====  ==================================================
Signal                 Dir  Width  Description
=====================  ===  =====  ==================================================
``busy``               in   4      from the partitions
``steer_wake``         in   4
``wgt_wake``           in   4      a row waits for p, and is sent in a cycle with
                                   ``gate_ready``
``pop``                in   4      a beat went to p
``ctl_wake``           in   1      ``shift_changed`` from ``reg_if``
``scan_en``            in   1      test enable of the root gates
``part_clk``           out  4      gated clock of partition p
``gate_ready``         out  4      the gate of p has been open for two cycles
=====================  ===  =====  ==================================================

``slot_timer``

=====================  ===  =====  ==================================================
Signal                 Dir  Width  Description
=====================  ===  =====  ==================================================
``slot_strobe``        in   1      port, through its input register
``slot_pulse``         out  1      rising edge of the strobe
``slot_cycles``        out  20
=====================  ===  =====  ==================================================

ECO revision
------------

The ECO revision adds one signal, from ``ing_steer`` to ``clk_ctrl``.

=====================  =====  ==================================================
Signal                 Width  Description
=====================  =====  ==================================================
``muted_part``         4      partition p took the last beat accepted, and that
                              beat had ``tlast`` and ``tuser[20]`` set
=====================  =====  ==================================================

``ing_steer`` takes ``s_axis_ant_tlast`` and ``s_axis_ant_tuser[20]`` into one
port register beside its input slice. With every beat that leaves the slice
it stores that bit and the beat's partition, and drives ``muted_part`` from
them, so the next beat clears it.

``clk_ctrl`` changes in two places for partition p while ``muted_part[p]`` is
set. The hang no longer keeps the gate open once the hang count is below 32,
that is from the second cycle without a wake. ``gate_ready[p]`` also needs a
wake or a sent-recently count of at least 2 in the cycle in which it is
decided. The specification explains both. The partitions, ``wgt_tx`` and the
rest of the top are unchanged.

Wrappers
--------

=================  ==================================================================
Module             Ports
=================  ==================================================================
``sram_256x128``   ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[127:0]``,
                   ``rdata[127:0]``; read data one cycle after ``ce``, from the
                   macro ``fakeram_256x128``; ``rdata`` is undefined after a cycle
                   without ``ce``
``sram_64x256``    the same with ``addr[5:0]`` and 256-bit data, macro
                   ``fakeram7_64x256``
``clock_gate``     ``clk``, ``en``, ``test_en``, ``gclk``: the kit's
                   ``ICGx1_ASAP7_75t_R`` (``ENA``, ``SE``, ``CLK``, ``GCLK``)
``sync_2ff``       parameter ``WIDTH``; ``clk``, ``d``, ``q``: two flops, no reset
=================  ==================================================================
