.. ============================================================================
.. top_rc.rst : wire estimates, leaf buffers and window padding of the top
.. ============================================================================

Top on corrected wire estimates
===============================

The routed top's sign-off (``top-signoff-2``) and its repair on extracted
wires (``top-eco-2``) left three causes that the stages before detailed
routing must remove (record *Top ECO on extracted wires*): the global-routing
estimates give less wire capacitance than the extraction on the top's
long nets (``top-cal-1``: setup -19.7 ps and 65 slew misses estimated,
-103.2 ps and 646 extracted), ten leaf clock buffers stand 21 to 79 um from
all their registers, and the detailed router's hot spot is the read logic
of ``u_reseq.u_window``. This record gives the partition's rebuild on a new
machine, the measurement of the wire figures, the changes to the top's
placement and tree stages, and the top taken through global routing with
them.

1 The partition on a new machine
--------------------------------

The machine was replaced and ``build/`` began empty. The partition was
built again by ``make gds-plane abstract-plane`` on 8 threads (run
``plane-route-11``), while the changes of commit b0aaa32 to
``flow/scripts/common.tcl`` and ``flow/scripts/place.tcl`` were being
written; both do nothing without a level's setting, and every stamp of
the partition matches the inputs of b0aaa32. Its detailed routing ended
with no violation. ``signoff run signoff/fia_plane.toml -j 6`` (run
``plane-signoff-17``, excerpt ``runs/plane_signoff_17.txt``) gave SIGNOFF
PASS with 27 checks passed, and every figure that ``plane-signoff-16``
recorded came out equal: 21,726 cells from synthesis, 26,852 placed,
4,550.68 um2 of cells, 134,278 um of wire, 7.00 mW, setup +13.368 ps and
hold +4.35 ps.

2 Wire figures against the extraction (run ``fit-rc-1``)
--------------------------------------------------------

``make fit-rc-plane`` extracts the routed partition (``8_route``) as
sign-off does, measures each signal net's routed length on every layer
and its vias, and fits one capacitance and one resistance a um for each
layer by least squares to the extracted totals (``flow/scripts/fit_rc.py``;
6,624 nets of 5 um or more, 156,442 vias). It also routes the netlist that
went into detailed routing (``7_hold``) again with the level's global-routing
settings and holds the estimate against the extraction net by net
(``flow/scripts/fit_rc_estimate.tcl``). Its report
(``runs/fit_rc_1.txt``)::

    layer       wire um  C fit fF/um   C platform   ratio   R fit k/um   R platform   ratio
    M2          22576.4      0.14370      0.18454   0.779  3.09415e-02  4.62311e-02   0.669
    M3          46423.0      0.14382      0.15396   0.934  3.19676e-02  3.63251e-02   0.880
    M4          25979.7      0.16078      0.18943   0.849  1.84332e-02  2.03083e-02   0.908
    M5           5842.2      0.12769      0.17159   0.744  1.90988e-02  1.93005e-02   0.990
    extracted/platform C: median 0.988, 10% 0.829, 90% 1.163, total 0.967
    extracted/platform R: median 0.908, 10% 0.858, 90% 0.948, total 0.902

    extracted C fF      nets  C median     C 10%     C 90%   C total   R total
    0 to 2             24075     0.623     0.288     0.976     0.728     0.748
    2 to 5              2539     0.908     0.759     1.068     0.893     0.892
    5 to 10              537     0.894     0.454     1.037     0.746     0.766
    10 to 20              76     0.822     0.569     0.989     0.759     0.850

On the partition the platform's layer figures are not low: its routed
wires carry 0.97 of the capacitance they give, and its global-routing
estimate lies above the extraction for nets of every size. With a SPEF
whose resistor line had lost a field, ``fit_rc.py`` stopped with
"unparsed resistor line" and exit status 1.

M6 and M7 carry no wire in the partition. ``flow/scripts/rc_probe.tcl``
lays a lone 30 um wire on each of M2 to M7 over a partition, over an SRAM
and over the band's rows of the placed top, and extracts them as sign-off
does (fF a um)::

    layer      plane     sram     band
    M2       0.0630   0.0743   0.1607
    M3       0.0642   0.0649   0.0752
    M4       0.0738   0.0731   0.0974
    M5       0.0811   0.0816   0.0817
    M6       0.0930   0.0976   0.1007
    M7       0.1158   0.1158   0.1167

A wire over a partition extracts as one beside it: the partition's
abstract does not act as a plate under the top's wires. A lone wire has
no neighbours, so these figures lie below a routed wire's (0.14 to 0.16
on M2 to M4 in the fit); they compare places, not layers' figures.

The top's gap is therefore not in a layer's figure. What is left are its
long routes, which the detailed router lays longer than the global routes
around crowded regions (``top-eco-2``), and denser neighbours on its long
nets. Without a routed top to fit, the top's stages take the median ratio
of extracted to estimated wire capacitance of ``top-cal-1``'s five nets,
1.33 (1.23 to 1.41), on every layer's capacitance and on the placement
estimate's figure, through ``settings(layer_rc)`` (read by
``apply_layer_rc`` in ``flow/scripts/common.tcl``); resistance keeps the
platform's figures, which ``top-cal-1`` did not compare. Five nets are a
small sample; the factor is to be fitted again on the next routed top.

3 Leaf buffers at their registers
---------------------------------

After the gated trees and the feeds, ``flow/scripts/cts_feeds.tcl`` now
takes every leaf net (a clock net that drives only register, gate or macro
clock pins) whose buffer stands more than ``settings(leaf_reach)`` (10 um)
from the centroid of its pins, moves the buffer there and legalizes; the
trunk and fixed cells stay. It then writes every leaf's distance to
``reports/6_cts_leaves.rpt`` and stops the stage if a movable leaf is left
beyond ``settings(leaf_limit)`` (20 um).

On the top built from the partition's global-routing views (run
``top-grt-17``, outside the flow, section 5), the first version left the
gates' feed buffers alone, found one 46.1 um from its four gates and
stopped the stage, as it should. With feeds counted as leaves it moved 117
buffers, 26 of them over 20 um and 9 over 40 um, the farthest the same
ones that ``top-signoff-2`` had found::

    79.7 clkbuf_3_2__f_u_reseq.u_release.g_entry[3].g_quarter[1].quarter_clk
    77.0 clkbuf_3_0__f_u_reseq.u_release.g_entry[1].g_quarter[1].quarter_clk
    72.4 clkbuf_3_1_0_clkbuf_trunk_leaf_1_0_1_0_out
    60.0 clkbuf_3_2_0_clkbuf_trunk_leaf_1_0_1_0_out
    55.2 clkbuf_2_3__f_clkbuf_trunk_leaf_1_0_1_1_out

and left the farthest of 1,296 leaf buffers 10.0 um from its pins'
centroid.

4 Window logic padded
---------------------

Global placement takes no padding of single cells (its instance area was
the same with and without ``set_placement_padding`` on every master), so
the padding acts in legalization. ``settings(place_padding)`` of the top
pads the 863 registers of ``u_reseq.u_window`` and the 3,702 cells within
three logic levels before their data pins by two sites on each side
(``flow/scripts/place.tcl``). On ``top-grt-17``'s placement the first
legalization moved cells by 0.6 um on average and 29.2 um at most, for 2%
of wire length.

5 An early top on the platform's figures (run ``top-grt-17``)
-------------------------------------------------------------

To try the new steps while the partition was still routing, the top was
taken from synthesis through global routing outside the flow, on the
partition's views after global routing (``fia_plane_grt``, whose LEF
differs from the final one in a few obstruction rectangles) and on the
platform's wire figures, the stages run by hand after the tree stage.
Its placement report read 8,810 buffers from design-rule repair and its
tree stage -4.7 ps of setup on placement estimates. Global routing with
its two rounds of repair, each routing the level again in full, read:

==============================  ===========  =========  ==========================
Step                            Setup (ps)   TNS (ns)   Overflow
==============================  ===========  =========  ==========================
first routing                   not read     not read   209 (M6 132, M7 75, M4 2)
after repair round 1            -131.7       -4.28      not read
after repair round 2            -48.3        -0.57      9 gcells in the window
last round, routed in full      -118.1       -3.94      not read
==============================  ===========  =========  ==========================

The last round's incremental router stopped twice at the same edge, in
the first move of setup repair (``GRT-0228``, edge usage 65,535, gcell
(426, 284) at x = 242.8 um, y = 161.9 um, 2.4 um right of SRAM
``u_reseq.u_bank0_ram2``, whose pins face that channel), and so did the
incremental router of the slow functional hold pass. Both sessions now
catch it, legalize the repairs made so far and route the level again in
full (``flow/scripts/global_route_repair.tcl``,
``flow/scripts/hold_routed.tcl``). Each routing in full moves other nets,
so setup swings from round to round instead of converging (-48.3 ps, then
-118.1 ps).

The padding did not clear the window's spot: the congestion reports put
3 overflowed gcells there after the first routing and 9 after the second
round, all at x = 206 to 217 um, y = 230 to 242 um, and all horizontal.
Cell area in 10 um bins over the band (x = 150 to 290 um, y = 220 to
250 um) is 38 to 49% everywhere, with 1,300 to 1,600 pins a bin, and the
spot is no denser than its neighbours: the overflow is east-west traffic
through the 43 um band, not crowded cells, so spreading cells does not
remove it. The padding stays in the settings, with this result, until the
band's horizontal capacity is dealt with.

6 The top in the flow on the corrected figures (run ``top-grt-18``)
-------------------------------------------------------------------

The flow then built the top from its floorplan on the rebuilt partition's
final views with the factor of 1.33 (``make build/fia/7_hold.odb`` on 8
threads, commits 71d7529 to this record's). The first pass of the routed
hold stage stopped with ``GRT-0228`` in its slow functional pass before
that session caught it; the stage was run again with the catch.

- **Placement** (picture ``runs/fia_place_rc.png``). Design-rule repair
  inserted 12,102 buffers in 2,800 nets
  (8,810 in 2,220 on the platform's figures), and the design area rose
  from 68,126 to 68,757 um2.
- **Tree.** The leaf step moved 114 buffers and left the farthest of
  1,296 leaves 10.0 um from its pins' centroid; mean register arrival
  320.5 ps for ``core_clk`` and 311.9 ps for ``host_clk`` (319.0 and 310.8
  ps in ``top-grt-17``). Setup on placement estimates -90.4 ps.
- **Global routing.** The first routing left no overflow. Its rounds, on
  the corrected figures, each routing in full:

  ==================================  ===========  =========  ========================
  Step                                Setup (ps)   TNS (ns)   Overflow
  ==================================  ===========  =========  ========================
  after repair round 1                -184.8       -28.79     not read
  after repair round 2                -301.7       -30.02     223 (M6 126, M7 95)
  last round, routed in full          -200.2       -7.23      not read
  slow functional hold pass, in full  -201.8       -21.55     5 gcells, in the window
  ==================================  ===========  =========  ========================

  Both last rows stopped with ``GRT-0228`` and were routed again in full;
  the third is read from the stage's database in a session of its own.
  Hold at the end of the stage: +3.9 ps at FF in func, +5.0 ps in shift.
  The design area is 69,812 um2.

- **The paths.** Of the 277 endpoints under 0 ps after the last round, 149
  are SRAM write-data pins (``wd_in``), 10 addresses, 3 chip enables and
  115 register inputs. The worst, into ``u_queue2.u_ram_high.u_ram``'s
  ``wd_in[226]`` (-200.2 ps), leaves ``u_spray.ps_picked_q`` at 381.8 ps
  of clock and crosses the die through a NOR2x1 and nine BUFx4f and BUFx3
  repeaters (587 ps of the path), and the SRAM's clock pin is reached at
  238.6 ps, 143 ps before the launching register: the early SRAM tap that
  gives the SRAMs their 50 ps of hold costs the same on setup, and the
  longest paths into the queue SRAMs cannot take it.

The factor made the estimate slower, as meant, and repair on it did not
converge either: with the level routed in full each round, the worst
slack moved from -184.8 to -301.7 ps and back to -200.2 ps, while the
design grew by 1,100 um2. Repair before detailed routing is bounded by
two things found here, neither of them the wire figures: the incremental
router's ``GRT-0228`` beside SRAM pins, which forces full routings that
undo the last round's work, and the SRAM tap's 143 ps on the long paths
into the queue SRAMs.

7 Checks of the new steps
-------------------------

- The leaf check stopped the tree stage when a feed buffer stood 46.1 um
  from its gates (section 3).
- ``fit_rc.py`` stopped on a SPEF with a cut resistor line, and
  ``rc_probe.tcl`` on a probe off the die ("has no capacitance", exit
  status 1); both outputs are in ``runs/fit_rc_1.txt``.
- The catches of ``GRT-0228`` were each seen to act on the top: in the
  last repair round of ``top-grt-17`` and ``top-grt-18`` and in the slow
  functional hold pass of ``top-grt-18``. On the partition neither acts
  (its sessions do not stop), and its stamps match.

8 The top routed in four passes (run ``top-route-6``) and its wires fitted (``fit-rc-2``)
-----------------------------------------------------------------------------------------

To read the corrected estimate against a routed top, ``top-grt-18``'s
database (``7_hold``) was routed in detail outside the flow, by
``flow/scripts/detail_route.tcl`` bounded to four passes
(``settings(route_iterations)`` 3) on 14 threads, extracted as sign-off
does and timed at SS in func before any ECO (excerpt
``runs/top_route_6.txt``). The router left 55,345, 17,813, 16,038 and
3,648 violations after its four passes, in 58 minutes with a peak of
33.4 GB (``top-route-5``: 56,251, 17,779, 16,117 and 3,782 after the same
passes on 11 threads).

=====================================  =========  ===============  =====================
Routed top, SS, func                   Setup      TNS              Pins over slew limit
=====================================  =========  ===============  =====================
``top-route-5``, platform's figures    -103.2 ps  -6.75 ns         646
(sign-off ``top-signoff-2``, after
its Vt swaps)
``top-route-6``, capacitance x 1.33    -78.0 ps   -4.15 ns         89
(extraction, before the ECO)
=====================================  =========  ===============  =====================

The rows are not one check: the first is sign-off's, after thirteen
routing passes and the Vt-swap ECO, the second a session's timing at SS in
func on sign-off's extraction after four passes, without ECO, and with
3,648 router violations left, whose wires may still change. Hold at SS in
func reads -0.18 ps; no output is over its capacitance
limit. The worst slews are a scan input fed through a lockup latch of
``host_clk`` (643.2 ps, ``u_reseq.g_plane[2].u_plane.context_src[0][2]``
SI), that latch's output (594.8 ps) and the test-enable pins of the
``u_reseq.g_plane`` clock gates again, now at 376 to 382 ps.

``fit_rc.py`` on the routed top (``fit-rc-2``, 39,361 nets of 5 um or
more, 1,007,307 vias) gives::

    layer       wire um  C fit fF/um   C platform   ratio   R fit k/um   R platform   ratio
    M2         225908.1      0.15071      0.18454   0.817  3.01827e-02  4.62311e-02   0.653
    M3         314687.3      0.15197      0.15396   0.987  3.17737e-02  3.63251e-02   0.875
    M4         313109.3      0.19097      0.18943   1.008  1.82756e-02  2.03083e-02   0.900
    M5         190027.9      0.18149      0.17159   1.058  1.91151e-02  1.93005e-02   0.990
    M6         329932.8      0.20324      0.17615   1.154  1.19265e-02  1.18619e-02   1.005
    M7          69362.6      0.18223      0.14703   1.239  1.26071e-02  1.25311e-02   1.006
    extracted/platform C: median 1.099, 10% 0.838, 90% 1.293, total 1.106

    extracted C fF      nets  C median     C 10%     C 90%   C total   R total
    0 to 2             78238     0.489     0.249     0.770     0.548     0.765
    2 to 5              9133     0.756     0.575     0.914     0.722     0.895
    5 to 10            10042     0.794     0.600     0.961     0.754     0.887
    10 to 20            8706     0.886     0.691     1.055     0.859     0.954
    20 or more          1541     0.934     0.728     1.379     0.910     1.034

The top's routed wires carry 1.11 times the platform's capacitance in
total, 1.15 and 1.24 times on M6 and M7, where its long nets run; the
platform's resistance is high on M2 and about right above M4. Against
the global-routing estimate at 1.33, the extraction gives 0.91 of it on
nets of 20 fF or more and less on smaller ones: the factor is too high,
and top-cal-1's five nets stood in its tail (its 90th percentile is
1.38). The repair it drove was stronger than needed, and the routed top
came out with less setup miss and a seventh of the slews of
``top-route-5``.

For the next build, the top's ``settings(layer_rc)`` is to take
``fit-rc-2``'s figures for each layer, with a margin for the long nets'
routes (0.91 of the 1.33 estimate is about 1.2 times the platform's on
nets of 20 fF or more), and the global-routing estimate is to be held
against a new extraction in the same way. The committed settings keep the
factor of 1.33, since that is what the runs of this record were built
with and a change to it has not been run.

Four more passes on the routed database (run ``top-route-6b``, 10
threads) first stopped at 30% of their first pass with ``DRT-1231``: the
scan-enable pin of ``u_reseq.u_window.g_source[10].timer_zero`` had no
access point, as a flop's pin had in ``top-eco-1``. Removing the wires of
that pin's net (``net15278``, 60 pins) and starting again, as the
sign-off tool's help on closing gives for that error (section *asap7,
at 20,000 cells and more*), let the router
run; it left 3,632, 3,573, 3,565 and 2,299 violations after the four
passes, in 37 minutes (picture ``runs/fia_route_6b.png``), slower than the same passes of a single run
(``top-route-5`` went from 3,782 to 930 in its next four), since each new
run begins again with the first pass's settings.

9 What is left
---------------

- Setup on the routed top, -78.0 ps at SS before the ECO: on global
  routes the misses end mostly on the queue SRAMs' write-data pins, whose
  early clock tap costs 143 ps (section 6); a later tap for the queue
  SRAMs, with hold buffers on their inputs, is the next change.
- ``GRT-0228`` in the incremental global router beside SRAM pins, which
  forces full routings between repair rounds (section 5).
- The band's hot spot at ``u_reseq.u_window`` is east-west traffic, not
  cell density (section 5); the router's violations after more passes
  were not read here.
- The routed ECO, final and GDS stages and sign-off were not run on
  ``top-route-6``. The top's ECO routing (``flow/scripts/eco_route.tcl``)
  does not yet remove a net's wires on ``DRT-1231`` and start again, which
  ``top-route-6b`` did outside the flow.
