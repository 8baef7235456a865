.. ============================================================================
.. top_floorplan.rst : bump array, power grid, port buffers and bank pairing
.. ============================================================================

Top floorplan, bumps and port buffers
=====================================

Run ``top-place-7`` rebuilt the top from synthesis through placement with
``make NUM_CORES=4 place-top`` on this branch, against the routed
partition's views. Three floorplan faults of ``top-signoff-1`` were the
cause. Sign-off's ``ir`` check failed at 4.28% on VDD and 4.41% on VSS
against the top's 2%, with the mesh fed over its 10 M9 strap pins a rail.
``electrical`` failed ``port_buffers`` on 2,085 ports that meet logic
without a buffer. The resequencing banks were paired in instance-name
order, so each quarter's write bus ran to two SRAMs 102.88 um apart. The
clock tree, routing and sign-off were not run.

1 Bump array
------------

The grid's pins are now 60 M9 bump pins, 30 a rail, at a pitch of 43.2 um
in 10 columns by 6 rows, each 1.6 x 10.8 um and centred on a crossing of an
M9 and an M8 strap of its own net (specification, section 8.5, derives the
pitch). The straps' widths and via cut pitches are unchanged. The pin
stage reports::

    bump pins: 30 VDD and 30 VSS, 10 columns by 6 rows at 43.2 um
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

The static drop was estimated with ``make ir-top``, which runs
``analyze_power_grid`` on ``build/fia/5_place.odb`` with the bump pins as
the only sources. M8 and M9 take 8.4e-3 and 8.9e-3 kohm/um by
``set_layer_rc``. The timer has no activity before the workload runs on
this netlist, so the SRAMs and partitions take their stated figures (3, 4
and 6.63 mW) and the remaining 75.1 mW of the 157.6 mW is spread over the
standard cells by area. These figures are estimates::

    VDD   30 bump pins  worst  50.2 mV (7.17%)  average  27.8 mV
    VSS   30 bump pins  worst  52.2 mV (7.46%)  average  27.9 mV

Earlier feeds were estimated the same way on the previous placed database
for comparison, as given in the following table.

==========================================================  =========  =========
Feed and database                                           VDD        VSS
==========================================================  =========  =========
sign-off ``top-signoff-1``, 10 M9 strap pins (routed)       4.28%      4.41%
10 M9 strap pins, previous placement                        6.27%      6.67%
M9 strap ends at the die edge only, previous placement      29.52%     29.55%
43.2 um bumps between crossings, 1.6 x 1.6 um pads          21.56%     21.38%
43.2 um bumps on crossings, 1.6 x 10.8 um pads              7.56%      8.25%
the same with M8 and M9 at a tenth of their resistance      5.22%      5.77%
**43.2 um bumps on crossings, top-place-7** (``ir-top``)    **7.17%**  **7.46%**
==========================================================  =========  =========

The estimate misses the 2% budget by a wide margin, and the bump array is
not the main cause. The specification's model gives 12.0 mV (1.7%) across
the mesh, and with M8 and M9 at a tenth of their resistance the estimate
falls only from 7.56% to 5.22%. The drop is 30 to 50 mV wherever the band
holds standard cells, bumps included, and under 16 mV over the partitions.
The worst VDD node is 50.2 mV at (184.1, 250.8) um, among the host logic
along the north edge, 20 um above the last bump row. Each group of layers
was set to a tenth of its resistance in turn by ``set_layer_rc`` (VDD on
top-place-7, 7.17% as built), as given in the following table.

=======================================  ==========  =============
Layers at a tenth of their resistance    Worst       Average, mV
=======================================  ==========  =============
none                                     7.17%       27.8
M1, M2, V1                               6.04%       27.4
V2 to V4, M3 to M5                       5.31%       24.9
V5 to V7, M6, M7                         3.39%       14.2
=======================================  ==========  =============

The M6 and M7 straps and their vias carry the largest share, so the grid
between the M5 straps and the mesh, rather than the bump pitch, is what
must change to approach 2%.

On the same previous database the estimate was 6.27% where sign-off
measured 4.28%, so the estimate reads about 1.5 times sign-off's figure.
The first trial, with rows centred on the die rather than on the M8
straps, left each bump up to 8.6 um of lone M9 from the mesh and gave
21.6%.

2 Port buffers
--------------

Placement removes every buffer between a port and a partition pin alone,
so ``ports_top.tcl`` runs after it, in the top's placement stage. It finds
the ports by query, opens the 4.32 um strip that the floorplan kept out of
global placement, inserts a buffer on each port that has none, legalizes
and fixes every port buffer. Its report::

    strip 4.320 um high opened
    port buffers inserted: 2092, present: 1054, ports without: 55
    max displacement            0.7 u
    port buffers fixed: 3146, farthest 5.77 um from its pin (host_in_data[502])

The buffers are counted in the following table.

==========================================================  ======  ==========
Ports                                                       Count   Cell
==========================================================  ======  ==========
SerDes inputs (receive data, clocks and resets), strip      1,032   BUFx2
SerDes outputs (transmit data and forwarded clocks), strip  1,028   BUFx4
partitions' scan inputs and outputs, north edge             32      BUFx2, BUFx4
host, time, sync, test and other scan ports, north edge     1,054   from placement
``core_clk``, left to the tree stage                        1       none
``host_in_data`` bits that nothing reads                    54      none
==========================================================  ======  ==========

The SerDes buffers fill 19.3% of the strip's 934 um2 of rows. None stands
under a partition, and ``check_placement`` is clean. The forwarded clocks
still trace. ``check_setup -generated_clocks`` reports nothing, and with
propagated clocks each ``serdesN_tx_clk`` runs from ``core_clk`` through
its partition and its port buffer::

    146.59 10794.80 ^ u_plane1/serdes_tx_clk (fia_plane)
     49.73 10844.53 ^ port_buffer_serdes1_tx_clk/Y (BUFx4_ASAP7_75t_R)
      2.57 10847.09 ^ serdes1_tx_clk (out)

Both checks of the project were seen to fail on a bad input, in scratch
copies outside the repository. ``ports_top.tcl`` with its legalization left
out, on the previous database whose partitions stand on the strip, stopped
with ``2060 port buffers stand under a macro``. The floorplan with a strip
of 70.2 um stopped with ``the SRAM band ends at 255.99 um, above the
core``.

3 Bank pairing
--------------

Both pairings were placed from the same netlist and scripts, the pairing by
instance name in a scratch copy of the checkout, and measured with ``make
report-banks-top``. A write pin is measured from the cell that drives it
through buffers, a write bus by the half-perimeter of that cell and the SRAM
pins that it reaches, and a read pin to the farthest cell that it feeds.
The results are given in the following table (total, worst, in um).

=================  ====================  ====================  ====================
Pairing            write pins (1,024)    write buses (512)     read pins (1,024)
=================  ====================  ====================  ====================
instance name      137,918, 250.9        95,296, 250.9         39,545, 128.3
quarter            137,691, 251.8        71,924, 251.8         5,435, 10.9
=================  ====================  ====================  ====================

The pairing by quarter is kept. Each quarter's read data are selected
between the banks, and with both SRAMs of a quarter at one channel the read
wires shrink by 86%. The write buses shrink by 25%. Their worst stays at
about 251 um, from write-data logic that placement put on the east flank
(an OR3 at 383, 201 um) to quarter 0 at the west end of the row.
Global placement's half-perimeter fell from 1,324,141 to 1,264,717 um.

4 Placement
-----------

The placement gates (``make check-place-top``) passed placement, macros,
supplies and the power grid::

    placement, macros, supplies and power grid: all gates passed

They failed the constraint gate on 12 unconstrained endpoints in ``func``
(the partitions' ``rst_n`` and ``serdes_rx_rst_n`` pins and the four
``serdesN_tx_clk`` ports), the same 12 as on the previous database.

The floorplan check (``scripts/check_floorplan.tcl`` with ``LEVEL=fia``)
first failed ``serdes_below_partition`` on all 2,060 SerDes pins, because
it looked for the partition pin on the die pin's own net. It now follows
the port buffer to the partition pin, and every check passes but
``scan_lengths``, which stays open at 1,676 flops a chain as before::

    PASS  pin_sides                    3201 pins, SerDes south and the rest north, wrong: 0
    PASS  serdes_below_partition       2060 SerDes pins, not below their partition pin: 0
    PASS  supply_pin_layer             supply pins on M9, planned M9
    PASS  macro_overlaps               overlapping:

On a scratch copy of the placed database with ``serdes2_rx_data[7]``
moved 0.96 um east, it failed as it should::

    FAIL  serdes_below_partition       2060 SerDes pins, not below their partition pin: 1 {serdes2_rx_data[7]}

Timing at the slow corner with ideal clocks is given in the following
table.

==============================  =====================  =====================
Figure                          Previous placement     top-place-7
==============================  =====================  =====================
WNS, scan_en held low           -996.2 ps              -1,118.7 ps
TNS, scan_en held low           -7.12 ns               -8.31 ns
WNS, scan_en free               -2,363.1 ps            -2,361.7 ps
worst hold                      +13.3 ps               +13.3 ps
==============================  =====================  =====================

The worst endpoint with scan enable held low is ``scan_out[15]`` before and
after. Its path now passes the port buffer at the north edge, 170 um from
the partition's scan output. With scan enable free the worst is the
``scan_en`` buffer tree into the partitions. The picture
(``build/fia/5_place.png``) shows the 20 macros where the floorplan put
them, the band's cells around the banks, and the port buffers in one or
two rows along the strip and the north edge.

5 Power grid
------------

The grid was studied on the placed database of ``top-place-7``. The
estimate wrote each net's segment currents (``analyze_power_grid
-enable_em``) and the grid's resistor network (``write_pg_spice``). Each
segment's drop is its current times its resistance, and a node's drop is
the least sum of segment drops on any path from a bump, which is exact
because following the current upstream from a node reaches a bump with
every step in one direction. The worst path was split by layer group, and
the loss (I\ :sup:`2` R) of each group divided by the total current gives
its share of the current-weighted average drop. This reproduced the
estimate's worst VDD node to 0.01 mV.

Two faults came first. The estimate drew 360.6 mA on VDD where its 157.6 mW
makes 225 mA. ``analyze_power_grid`` adds the timer's own power of each
instance (94.8 mW at default activity) to the figure that
``set_pdnsim_inst_power`` gives, so the estimate carried 252.4 mW. That
raised it by a factor of 1.475 (7.17% against 4.86% on ``top-place-7``),
which is its ratio to sign-off: 6.27% divided by 1.475 is 4.25%, where
sign-off measured 4.28% on the routed top of that run.
``ir_top.tcl`` now takes the timer's figure off each instance's share. Where
the timer's figure exceeds the share (10.6 mW in all) it is kept, so the
estimate carries 168.2 mW and reads slightly high. The second fault is that
an M5 strap lay over the pins of ``u_reseq.u_bank1_ram1``. The new check in
``pdn_top.tcl``, run on a scratch copy of the old ``3_pdn.odb``, stopped
with::

    267 macro signal pins under supply wires: {u_reseq.u_bank1_ram1.u_ram/addr_in[0]} ...

On the old grid the worst VDD path (50.2 mV, host logic at (184.1, 250.8)
um) lost 23.9 mV in M8, M9 and V8, 19.3 mV in M6, M7 and V5 to V7, 5.7 mV
in M3 to M5 with V2 to V4, and 1.4 mV in the rails. The M7 straps were fed
by M8 only every 43.2 um, and the M8 segments beside the bumps carried up
to 9.9 mA. The trial grids, rebuilt with ``pdngen`` on the placed database,
are given in the following table (VDD, the estimate as it was, with the
timer's power added).

==================================================================  =========
Grid (change from the line above unless stated)                     VDD
==================================================================  =========
as built                                                            7.17%
M8 and M9 1.6 um every 10.8 um, 1 um apart                          3.50%
the same with M7 every 10.8 um and M8 and M9 2.0 um wide            3.10%
M7 every 21.6 um, M8 and M9 2.0 um, M5 0.216 um every 10.8 um       2.84%
M5 0.12 um every 5.4 um                                             2.64%
M5 0.216 um every 5.4 um                                            2.29%
M5 0.12 um, M8 and M9 every 7.2 um                                  2.40%
SRAM M5 straps of their own, grid halo 2 um                         2.53%
M6 0.416 um wide (rows at the north edge lost their M6 strap)       2.99%
M6 0.288 um again, SRAM grid halo 1 um                              2.43%
**M5 0.216 um (chosen)**                                            **2.09%**
==================================================================  =========

M5 every 5.4 um at an offset of 2.0 um put straps on the ends of the short
rows between bank pairs, where ``pdngen`` removed the vias (PDN-0195) and
the estimate stopped on floating rows (PSM-0069). Of the offsets tried,
0.5, 1.5, 2.5 and 3.5 um left every via, and 2.5 um was taken. The SRAMs'
own straps cut the core's M5 straps over them and within the grid's halo,
so with a halo of 2 um the first row beside an SRAM was fed from the side
and became the worst cell (17.7 mV). A halo of 1 um lets the core straps
reach that row. The chosen grid read 2.03% on VSS in the same trial.

The chosen grid was built by the flow's own scripts (``pdn_top.tcl``,
``scan.tcl``, ``place.tcl`` and ``ports_top.tcl``) from the cached floorplan,
as run ``top-place-9``. The grid stage reports::

    bump pins: 30 VDD and 30 VSS, 10 columns by 6 rows at 43.2 um
    macro signal pins clear of the supply wires: 9516
    [INFO PSM-0040] All shapes on net VDD are connected.

``ir_top.tcl`` on the placed database gives::

    timer power taken off: 98.3 mW, 12.7 mW of it above an instance's share and kept
    VDD   30 bump pins  worst  10.8 mV (1.54%)  average   5.2 mV
    VSS   30 bump pins  worst   9.6 mV (1.37%)  average   5.1 mV

The estimate is given before and after in the following table. The old
method adds the timer's power and is divided by its ratio to sign-off (1.465
on VDD and 1.512 on VSS). The new one carries each share once and needs no
ratio, as shown above.

==========================================  ===========  ===========
Estimate                                    VDD          VSS
==========================================  ===========  ===========
old method, old grid (top-place-7)          7.17%        7.46%
the same divided by its ratio               4.89%        4.93%
power once, old grid (top-place-7)          4.86%        5.06%
old method, new grid (top-place-9)          2.24%        2.20%
the same divided by its ratio               1.53%        1.46%
**power once, new grid (top-place-9)**      **1.54%**    **1.37%**
==========================================  ===========  ===========

The VDD drop of each layer group, with power once, is given in the
following table: on the worst path from a bump, and as the group's share of
the current-weighted average drop.

======================  =================  =================  ==============  ==============
Layers                  worst path, old    worst path, new    average, old    average, new
======================  =================  =================  ==============  ==============
M8, M9, V8              13.0 mV            3.6 mV             8.1 mV          3.3 mV
M6, M7, V5 to V7        16.1 mV            2.8 mV             9.0 mV          2.5 mV
M3 to M5, V2 to V4      3.7 mV             1.6 mV             2.1 mV          0.8 mV
M1, M2, V1              1.2 mV             2.7 mV             0.5 mV          0.2 mV
total                   34.0 mV            10.8 mV            19.7 mV         6.8 mV
======================  =================  =================  ==============  ==============

The worst VDD cell now stands at (294.1, 217.3) um, in the first row above
bank pair 3, and the rails carry the largest share of its path. The grid
takes 14 of 169 M6 tracks (8.3%) and 22 of 338 M7 tracks (6.5%) as before,
and 14 of 113 M5 tracks (12%) against 10 of 225 (4.4%). ``pdngen`` removed 24
M4 to M5 via arrays on the top VDD pin row (y = 140.224 um) of the east
queues' lower SRAMs, where the upper SRAM's grid meets it. Every SRAM keeps
its other pin rows, and the grid is connected. The partitions still join the
grid where the M7 straps cross their M6 pins, about 70 via arrays a net for
9.5 mA, and the partitions' supply stands 5.3 to 7.4 mV down on VDD.

The placement gates passed placement, macros, supplies and the power grid.
The constraint gate failed in ``func`` on the same 8 partition reset pins as
on ``top-place-7``, which the grid does not touch. Run on its own, the
``shift`` mode listed 21 unconstrained endpoints (those 8 and reset flops in
``u_clocking``). ``make`` stops at ``func``, so ``shift`` had not been seen
before. Timing with ``scan_en`` held low is unchanged (WNS -1,118.7 ps, TNS
-8.31 ns, hold +13.3 ps).

The stages ran outside ``make``, because the top's synthesis stamp is older
than the RTL commit that holds ``serdes_tx_data`` at zero in reset, and
``make`` would have synthesized the top again and then rebuilt the
partition's views. ``top-place-9`` is therefore the netlist of
``top-place-7`` with the new grid.

6 Not run
---------

- Clock tree, routing and sign-off. The IR figures are estimates before
  routing, and sign-off's own ``ir`` and ``electrical`` checks were not run
  on this floorplan.
- The tree stage with the new port buffers. The partition's tree stage
  sets the buffers of its forwarded clock aside while the tree is built,
  and the top's closure settings list no forwarded clock port, so how the
  top's tree builder treats the ``serdesN_tx_clk`` buffers is unchecked.
- Hold repair in the strip. The strip's free rows are kept for it.
- Sign-off's ``ir`` check on the new grid, and the rule deck on its straps
  (M5 at 0.216 um, M8 and M9 at 2.0 um and 1 um apart). Both wait for a
  routed top.
- Global routing with M5 at 12% of its tracks. Its effect on the
  congestion around the banks is unchecked.
- The layer study on VSS, and the ratio of the new estimate to sign-off on
  any database but the one of ``top-signoff-1``.
- The scripts of the layer study, which were scratch copies outside the
  repository.
