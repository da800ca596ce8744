Run 02: partition placed
========================

``make part-report`` at the flow of this landing (the partition's inputs are
unchanged from the synthesis fix of run 04, which touches only the top), four
threads, slow corner (WC libraries), 5% derate on cells and nets, 30 ps setup
uncertainty, scan flops swapped in, clock gates inferred, ideal clocks.

.. image:: img/02-part-place.png

The four macros stand in two columns along the outer (west) edge, windows at
the north end, which is the link end of the R0 copy, and weight banks at the
south. All ports are on the east edge, with the link pins and the clock at the
north. The picture shows the MAC lanes and the output FIFO between the macro
columns and the pin edge.

=============================  =====================================
Figure                         Value
=============================  =====================================
Core                           94.608 x 190.080 um (ratio 2.01)
Utilization                    52.2%
Cells placed                   24,885 (23,489 without buffers and ties)
Taps                           2,146
Flops, clock gates             4,065, 84
SLVT share                     25.0% (LVT 27.0%, RVT 48.0%)
Setup WNS, functional paths    +76.4 ps (TNS 0)
Setup WNS, with ``scan_en``    -32.4 ps (TNS -2.2 ns)
=============================  =====================================

The flow leaves ``scan_en`` free, so that shift paths get hold repair, and
the partition's SDC gives it the link budget of 450 ps like every other
input. Its fan-out to 4,065 scan enables then misses by 32 ps. In sign-off
``scan_en`` is held at 0 in ``func`` and the shift clock is 5 ns, so this
path does not exist in either mode. It is within the 45 ps target all the
same. The worst functional path is inside a MAC lane, from a Booth-encoded
partial product to the middle sum::

    Startpoint: g_lane[3].u_mac_lane/one_i[2]$_DFFE_PP_
    Endpoint: g_lane[3].u_mac_lane/middle_i[16]$_DFFE_PP_
    773.2   data arrival time
    849.7   data required time
     76.4   slack (MET)

Not checked here: hold (no clock tree yet), routing congestion beyond the
global placer's final overflow of 0.194, and the scan chains, which are not
stitched yet.
