Run 04: top level placed, and the Gram-Schmidt MAC
===================================================

The first legal top placement (flow with ``cut_rows.tcl`` and
``clear_blockages.tcl``, synthesis without Booth encoding), four threads,
slow corner, the partition read as its abstract.

.. image:: img/04-top-place.png

The four partitions stand in R0 (SW), MY (SE), MX (NW) and R180 (NE) with
12 um channels between the north and south pairs. The spine holds the SRS
macros in facing pairs in the south half and the Gram-Schmidt macro at the
north end. The logic packs the north half densely around the Gram-Schmidt
unit, and the port buffers of ingress and egress stand at the spine's edge
beside the channels.

=============================  =====================================
Figure                         Value
=============================  =====================================
Die                            262.008 x 398.520 um
Spine                          97.848 to 164.160 um (66.3 um)
Cells placed                   45,404 (39,752 without buffers and ties)
Flops, clock gates             8,840, 119
SLVT share                     16.3%
Setup WNS                      -188.2 ps (TNS -8.73 ns)
=============================  =====================================

Every failing path is inside ``u_gs_unit/u_mac``, from the operand registers
to the partial-product registers::

    Startpoint: u_gs_unit/u_mac/b_im[0]$_DFF_P_
    Endpoint: u_gs_unit/u_mac/ri_low[22]$_DFF_P_
    1043.7   data arrival time
     855.5   data required time
    -188.2   slack (VIOLATED)

The path is 33 cells deep, nearly all MAJ and AO cells: Yosys maps the
unit's 16 x 9 products (``a_re * b_im_low`` and the like) through its
generic multiplier map into ripple arrays. The partition's lanes build their
multipliers with explicit Booth encoding in the RTL and meet timing with
76 ps to spare. Rather than change the Gram-Schmidt RTL, whose pipeline
depth sets the refresh schedule, we give the top's synthesis ``-booth``
(``SYNTH_ARGS`` in the top's settings), which maps every ``$mul`` to a
radix-4 Booth multiplier with a compressor tree. The first synthesis pass
also gets ``SYNTH_ARGS`` now, because ``alumacc`` in that pass would
otherwise turn the multipliers into ``$macc`` cells before ``booth`` sees
them.

With Booth multipliers (run 05, ``SYNTH_ARGS = -noabc -booth`` for the top
only) the top's cell count barely moves and the worst path is 111 ps better:

.. image:: img/05-top-place.png

==========================  ===========================  ===========================
Figure                      Run 04, generic multipliers  Run 05, Booth multipliers
==========================  ===========================  ===========================
Cells placed                45,404                       44,813
Without buffers and ties    39,752                       39,928
Setup WNS                   -188.2 ps                    -77.1 ps
Setup TNS                   -8.73 ns                     -1.82 ns
SLVT share                  16.3%                        16.7%
Global placement overflow   0.189                        0.194
==========================  ===========================  ===========================

The worst paths are still the Gram-Schmidt MAC's partial products, now from
one operand bit with a wide fan-out::

    -77.1 u_gs_unit/u_mac/a_im[8]$_DFF_P_ u_gs_unit/u_mac/ii_high[22]$_DFF_P_
    -63.0 u_gs_unit/u_mac/a_im[8]$_DFF_P_ u_gs_unit/u_mac/ii_low[24]$_DFF_P_
    -62.5 u_gs_unit/u_mac/a_im[8]$_DFF_P_ u_gs_unit/u_mac/ir_low[23]$_DFF_P_

This is 32 ps beyond the target of -45 ps and stays open. The next step is
in the RTL: give the partial products a stage of their own (or register a
copy of each operand per product) and let the unit's schedule absorb the
extra cycle of MAC latency, which the refresh budget has room for (2,002
against 2,200 cycles). That changes the unit's timing, so the bit-exact
harness and the testbench must run again.

The top's report step stops after these figures, because ``check_setup``
finds 16 unconstrained endpoints, ``scan_out[0]`` to ``scan_out[15]``: the
partitions' scan outputs are tied low until the chains are stitched, so their
abstract has no arc to them. The partition's and the top's own checks in CI
do not run this report.
