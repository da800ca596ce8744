Run 08: top clock tree and global route
=======================================

``make top-final-report WORK=build/top-flow NUM_CORES=4 TOP_PART_STAGE=`` at
the flow of commit 58a0568 and the RTL of a551cc3, with the routed partition
views of run 07 copied in. The tree and global route finished; detailed
route was still in its first pass when this record was written, so there is
no routed database, GDS or sign-off run of the top yet, and no layout
picture of this run. The placed picture of run 06 shows the same floorplan.

Clock tree
----------

``cts_prep_top.tcl`` takes the partitions' and SRAMs' clock pins off the
builder's sinks, and ``cts_top.tcl`` hangs them back: each partition on its
root gate (upsized to ``ICGx4``) at the clock root, behind five ``BUFx4``
stages, and each SRAM on a ``BUFx12`` of its own beside the nearest leaf of
its gated tree. A ``BUFx12`` at the gates' centroid, tapped where the trunk
first splits, drives the four root gates and their enable flops. Early port
registers get delay buffers and late ones move up a buffer.

The arrivals after the tree (``4_clock_arrivals.rpt``), in ps, with the
offset from the mean register arrival::

    clk registers                      slow       fast
      mean arrival                    611.8      363.3
      min, max arrival          182.9, 778.0  110.6, 526.2
    u_part0/clk                       360.6 -251.2   212.2 -151.0
    u_part3/clk                       369.5 -242.3   221.4 -141.9
    u_clk_ctrl/g_root[0].u_root_gate  313.0 -298.9   185.4 -177.8
    u_srs_store/g_macro[0] SRAM       544.5  -67.3   326.7  -36.6
    u_gs_unit/u_work SRAM             640.7  +28.9   394.4  +31.2
    port registers: 881
      slow  offset from the mean -428.8 to +147.7 ps, worst u_clk_ctrl/open_q[2]
      fast  offset from the mean -252.6 to +138.6 ps, worst u_clk_ctrl/open_q[2]

The partition pins come 242 to 251 ps ahead of the mean at the slow corner,
against the partition's own insertion of 256 to 259 ps from its views, so
DR-9's first condition is nearly met. Its second condition is not: the port
registers spread from -429 to +148 ps around the mean, against 45 ps.

Figures
-------

====================  ======================  ========================  =====================
Figure                After placement         After tree and repair     After global route
====================  ======================  ========================  =====================
Setup WNS (slow)      +2.3 ps (ideal clock)   -189 ps (TNS -0.39 ns)    -247 ps (TNS -15.3 ns)
Hold WNS              n/a                     -125 ps (TNS -4.0 ns)     -145 ps (TNS -4.4 ns)
Cells                 46,160                  n/a                       55,838
Overflow              n/a                     n/a                       0 (usage 19.5%)
Run time              n/a                     13.3 min                  21.1 min
====================  ======================  ========================  =====================

Global route wired 531,222 um with no overflow. Scan chains 16 to 19 hold
2,246, 2,246, 2,245 and 2,245 flops, and chain 20 in ``cfg_clk`` holds 46,
with one lock-up latch ahead of the root gate enables at the end of chain 19.
Hold repair added about 8,000 delay cells, most of them on scan inputs.

Causes and next steps
---------------------

* Synthesis merges ``root_enable_q`` with ``open_q``, which has the same next
  state, so the early flop on the root branch also drives leaf logic. That
  gave -389 ps of hold at ``open_last_q`` before repair, and it is the worst
  port-register offset above, because the merged flop also ends chain 19 at
  ``scan_out[19]``. The two registers must stay apart in the netlist (an RTL
  or synthesis change).
* The Gram-Schmidt unit's own clock gate (``u_gs_unit/u_core_gate``) is
  clocked about 630 ps before the leaves that launch its enable, which is the
  worst setup endpoint (-247 ps). Its enable needs the root gates' treatment:
  the decision registered a cycle ahead and the enable flop beside the gate.
* The tree puts the top's registers at about 612 ps, since they are balanced
  to the partitions' flops behind the root gates. Deeply gated port registers
  stay late by up to 148 ps after moving up one buffer.
* Other endpoints that miss at global route: ``u_reg_if`` read data in
  ``cfg_clk`` and ``srs_store`` ``group_full`` to ``srs_ready``.

Not run: the top's detailed route to completion, its GDS, flat timing, the
scan shift simulation of the top and the sign-off run.
