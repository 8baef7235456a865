.. ============================================================================
.. handoff.rst : hand-off views and their read-back
.. ============================================================================

Hand-off views and read-back
============================

``make handoff`` builds each level's views from its final routed database
into ``build/handoff/LEVEL/`` and reads every view back with
``scripts/handoff/readback.sh``. The partition's part ran in full on the
routed database of ``plane-route-8``. The top has no final database, so its
part ran only as far as its input check, and its sessions were tried on a
copy of the top's tree-stage database instead.

1 Partition, run ``handoff-1``
------------------------------

Run ``handoff-1`` is ``make handoff`` at commit 7133a22, with the
partition's build copied from the signed-off one, whose content stamps all
matched, so no flow stage ran. The partition's part wrote 13 views in about
a minute and read them back in about 100 s. The read-back ended::

    PASS     DEF ports against LEF pins         803 ports; 0 only in the DEF, 0 only in the LEF
    PASS     unconstrained endpoints, shift FF  0
    PASS     Liberty arcs, shift FF             770 pins with arcs; without: 0
    PASS     netlists agree                     instances 55254 in both
    PASS     GDS metal and via layers           missing [], above M6 []
    READBACK PASS

The top's part then stopped, as it must while the top is not final::

    handoff fia: missing build/fia/9_final.odb
    ...
    handoff fia: 7 input(s) missing; they come from make final-top and make flat-timing
    make: *** [Makefile:68: handoff-top] Error 1

``scripts/handoff/compare_views.sh``, run alone, stops the same way on its
12 missing inputs and exits 1.

The read-back prints each session's worst slack without judging it. At SS
in ``func`` it reads +34.2 ps setup and +18.7 ps hold. The same session with
the project's own functional SDC in place of the written one reads the same
figures, so the written SDC keeps the constraints. Against sign-off's own
figures for the same database (``plane-signoff-14``), hold agrees at TT and
FF (+12.4 and +4.3 ps, against +12.4 and +4.35) and reads 6.4 ps lower at SS
(+18.7 against +25.1), and setup reads 17.6 to 20.8 ps higher at every
corner (+34.2 against +13.4 at SS). The cause of the setup difference was
not traced.

2 A damaged view, run ``handoff-damaged-1``
-------------------------------------------

A copy of the partition's views was damaged twice: the TT Liberty view cut
to its first 200,000 bytes, and the GDS written again with its top cell
renamed ``fia_plane_old``. The command and the lines that failed::

    scripts/handoff/readback.sh fia_plane --dir build/damaged/fia_plane \
        --report build/damaged/fia_plane.readback.txt

    FAIL     Liberty fia_plane.tt.lib, func TT  1 complaints, first: Error: Error: 164
             build/damaged/fia_plane/fia_plane.tt.lib line 5712, syntax error
    FAIL     timing_func_TT                     exit 1, last line: Error: timing.tcl, 161
             build/damaged/fia_plane/fia_plane.tt.lib holds no cell fia_plane_tt/fia_plane
    FAIL     Liberty fia_plane.tt.lib, shift TT 1 complaints, ...
    FAIL     timing_shift_TT                    exit 1, ...
    FAIL     GDS top cell                       fia_plane_old, expected fia_plane
    READBACK FAIL (3)

The script exited 1. Both outcomes are compared in the following table.

==============================  ====================  =====================
Check                           ``handoff-1``         ``handoff-damaged-1``
==============================  ====================  =====================
Liberty TT, both modes          read, 770 pins with   syntax error at line
                                arcs                  5712, no cell
GDS top cell                    ``fia_plane``         ``fia_plane_old``
lines passed                    70                    63
verdict                         READBACK PASS         READBACK FAIL (3)
==============================  ====================  =====================

The first read-back of the partition failed on faults of its own, which
were mended before ``handoff-1``: the kit's tap, fill and decap cells link
as black boxes, the forwarded clock port is listed as an unconstrained
output, and in ``shift`` OpenSTA passes no clock through a clock gate whose
scan enable is held at 1, so 6,756 gated registers read as unconstrained.
The read-back sets these aside as the placement gate does. The GDS layer
235/0, which the kit's layer table lists without a name, was first taken
for an unknown layer.

3 Top, tried on its tree-stage database
---------------------------------------

The top's view sessions were run on a copy of ``build/fia/6_cts.odb``
from the top's build in progress (placed, with clock trees, not routed), in
a scratch folder, so that nothing in the project's build took it for a
final database. Extraction found no wires, so every figure of the trial is
meaningless and only the sessions' working was judged.

The timing model that the flow's abstract session wrote for the top had no
arc on any of the 1,040 host ports, which ``host_clk`` times inside the top,
and gave each ``serdesN_tx_clk`` arcs related to itself::

    no arcs: host_in_data 512, host_out_data 512, host_credit_count 5,
             host_credit_dest 5, host_credit_valid, host_in_ready,
             host_in_valid, host_out_ready, host_out_valid, host_phase, ...
    serdes0_tx_clk  (serdes0_tx_clk, rising_edge), (serdes0_tx_clk, falling_edge)

A session of its own (``flow/scripts/view_arcs_top.tcl``) now measures each
host port against its own ``host_clk`` edge and writes it as a ``core_clk``
arc, and gives each forwarded clock a ``core_clk`` arc, as the partition's
transmit arcs are written. Its first version took the capture edge from
the capture clock's path, which holds no cycle offset, and wrote a setup of
-2,061.3 ps on ``host_in_valid``. Taken as the last edge before the
required time, the setup reads -61.3 ps (104.6 ps from the port to its
register, less 165.8 ps of capture margin). On the trial database it
reported::

    990 ports measured, 54 host inputs unread
    arcs added to .../build/fia/fia.ss.lib: 990

The 54 unread inputs are header bits 55:34 and 31:0 of ``host_in_data``,
which the FIA writes itself. The read-back's timing script, run on the trial
model with the top's written SDC, then passed its Liberty checks (3,142 pins
with arcs, every other pin a known one), and failed as expected on the
missing SPEF. It also found eight unconstrained endpoints, the ``rst_n`` and
``serdes_rx_rst_n`` pins of the four partitions, and found the same eight
with the project's own functional SDC. That is a fault of the top's
constraints where the partitions are timing models, left to the top's
closing work.

The top's GDS step was tried on a layout of four copies of the partition's
GDS under a cell ``fia``. Its first version called a KLayout method that the
Python API does not have. Mended, it wrote the top with ``fia_plane`` empty,
and the read-back found the references placed four times and empty, and
the merged layout's four copies full. The flat timing part that the
comparison reads (``boundary``) and the comparison's own session were run
on the top's tree-stage netlist without parasitics and wrote every figure
line.

4 Not checked
-------------

- Nothing of the top's hand-off ran on a final top: its abstract, its
  timing views with the new arcs, its SPEF, its GDS from the flow, the
  flat reports, and the comparison of its timing through the partition's
  views with flat timing.
- The written SDC of each mode is resolved on SS wires. The reference pin
  that the project's constraints choose at another corner may differ.
- The read-back judges no slack, and its setup figures, about 20 ps above
  sign-off's, are not explained.
- The three SPEF files of a level hold the same extraction, since the kit
  has one rule set.
