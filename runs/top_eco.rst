.. ============================================================================
.. top_eco.rst : repair of the routed top on extracted wires
.. ============================================================================

Top ECO on extracted wires
==========================

Sign-off of the routed top (run ``top-signoff-2`` on the layout of
``top-route-5``, commit 33d9120) failed setup at SS by 103.2 ps, hold at
TT and FF by up to 37.6 ps, 646 slews at SS, one capacitance and 110
register clock pins over 60 ps of slew at TT, where repair on global
routes had ended with setup at +10.2 ps and 89 slews (``top-grt-12``).
This record gives the causes read in those paths and the ECO stage that
now repairs them on extracted wires, with its first run ``top-eco-1``.

1 Causes read in the sign-off reports
-------------------------------------

- **Setup.** The worst path (``u_reseq.g_plane[3].u_plane.context_seq[1][0]``
  into ``u_reseq.u_window.g_source[13].valid[13]``) is a decode with weak
  drivers on long nets once extracted: a BUFx2 driving 37.3 fF at 163 ps
  of slew, an INVx1 driving 19.2 fF at 244 ps (200.6 ps of delay) and two
  AND3x1 gates at 17 and 15 fF; 0.94 ns from the launching flop's output
  to its capture. The same path met timing on global-routing estimates,
  which come out lower than the extraction on long nets.
- **Slews.** The worst data slews at SS are long broadcast nets, for
  instance ``plane_time[43]``: one INVx3 at (223.9, 86.7) um drives the
  four partitions' pins at 473.8 ps. The worst at TT are the test-enable
  pins (SE) of the clock gates of ``u_reseq.g_plane[*].u_plane``, on a net
  of 68 pins from one BUFx24 (``wire12008``) at 442 to 454 ps.
- **Clock slew.** All 110 register clock pins over 60 ps at TT lie on
  eleven leaf nets and one band leaf (``clknet_leaf_9`` of
  ``clkbuf_trunk_leaf_0_1_1_1``, a BUFx8 among its 30 registers, 5 pins at
  62 to 64 ps). The other ten leaf buffers sit 21 to 79 um from every one
  of their 5 to 24 registers: four BUFx12 of ``clkbuf_trunk_leaf_1_0_1_0``
  stacked at x = 390.45 um with their registers at x = 333 to 359 um,
  two BUFx16f of ``clkbuf_trunk_leaf_1_0_1_1`` at x = 352.0 um with theirs
  at x = 390 to 397 um, and four quarter-clock leaves of
  ``u_reseq.u_release``. Their wires, not their drive, give 80 to 193 ps.
- **Hold.** The worst misses at FF are ``host_clk`` launches into
  ``core_clk`` captures (``u_ingress.g_entry[*].cell_q`` into
  ``u_sequencer.seq_cell``): the capture clock arrives 95 ps after the
  launch clock over a 66 ps data path. The Vt swaps of the ECO stage
  cannot add that much delay.

2 The stage
-----------

The top's ECO stage (``build/fia/8_eco.odb``) keeps its Vt swaps
(``flow/scripts/eco_hold.tcl``) and then, for a level that has its
settings file (``flow/fia/eco.tcl``; the partition has none, so none of
its stamps changed), runs one repair session for each of six passes, each
from the last one's database:

======  ======  ======  ===============================================
Pass    Mode    Corner  Repair
======  ======  ======  ===============================================
clock   func    TT      a leaf buffer with register clock pins over
                        50 ps moves to its registers' centroid when it
                        lies over 15 um from it, else takes the next
                        size up; trunk buffers and fixed cells stay
setup   func    SS      ``repair_design`` with 10% slew and capacitance
                        margins, then ``repair_timing -setup``
hold    func    FF      ``repair_timing -hold`` with a 5 ps margin
hold    shift   FF      the same
hold    func    TT      the same
hold    shift   TT      the same
======  ======  ======  ===============================================

Each session reads a SPEF written by a session of its own
(``flow/scripts/eco_extract.tcl``), extracted as sign-off extracts it. A
first version extracted in the repair session itself and wrote its
database after it: the extraction had rewritten the routed wires (6,143,440
wire entries fell to 1,097,492, counted with ``dbWire::count`` over every
net), and the detailed router then found 2,149,489 violations at 30% of
its first pass; that run was stopped. New, resized and moved cells are
legalized with every other cell locked; a net loses its wires when it is
new, when its pin count changed or when one of its cells is new, resized
or moved. Global routing then gives every net a guide, and the detailed
router keeps every route that breaks no rule and routes the nets that lost
theirs (``flow/scripts/eco_route.tcl``), with its own bound on the
passes. The stage runs only when asked for
(``make TOP_ECO=flow/fia/eco.tcl``), for the reason in section 3. On the
routed top of
``top-route-5`` with nothing changed, a first pass kept the routes and
ended with 145 violations after 26 minutes on 11 threads (run
``top-eco-0``, outside the flow).

3 Run top-eco-1
---------------

Run ``top-eco-1`` is the stage's recipe of commit 8659a95 run by hand in a
checkout of that commit, from the flow's database of the Vt swaps
(``top-route-5``), with the repair sessions on 4 threads and the routing
session on 11. Figures of the repair sessions are on extracted wires, with the
changed nets timed on their pins' load until they are routed again:

===============  =====================  ====================  ============  =============
Pass             Before                 After                 Cells         Nets rerouted
===============  =====================  ====================  ============  =============
clock, TT        hold -15.95 ps         hold -15.95 ps        10 moved,     19
                                                              2 resized
setup, SS        setup -103.25 ps,      setup +10.04 ps,      389 buffers,  1,189
                 646 slew and cap pins  131 pins              372 resized
hold func, FF    hold -36.14 ps         hold +5.01 ps         796 buffers   767
hold shift, FF   hold -52.99 ps         hold +5.00 ps         106 buffers   86
hold func, TT    hold +3.12 ps          hold +10.42 ps        1 buffer      0
hold shift, TT   hold +10.42 ps         hold +10.42 ps        none          0
===============  =====================  ====================  ============  =============

The 131 slew and capacitance pins left at SS after the setup pass are the
clock gates' SE pins of ``u_reseq.g_plane[*]`` (15), scan inputs and
outputs of ``u_egress.host_out_data`` and ``u_ingress`` registers and
select pins in ``u_reseq.u_release_pick``; ``repair_design`` did not buffer
the 68-pin SE net, and why was not traced. Hold at SS read -6.49 ps after
the clock pass (it had been +4.42 ps), with the moved buffers' nets not
yet routed; no hold pass runs at SS. Excerpt of the sessions and the
routing passes: ``runs/top_eco_1.txt``.

The routing session (end iteration 2, 11 threads) routed globally and
then in detail on the kept routes. Its first pass took 34 minutes and
ended with 26,191 violations, on every layer from M2 to M7 (10,326 shorts,
7,402 end-of-line keep-outs, 2,047 cut spacings), from the 2,061 nets whose
wires the repair had removed and the new nets of its buffers, routed among
kept routes. The second pass
brought them to 1,914. At 80% of the third pass, with 1,377 violations,
the router stopped with ``DRT-1231``: the D pin of
``u_pair_state.g_number[0].number_q[7]`` had no access point. That flop,
its neighbours and its D net (``net11151``) are the same in the database
before the repair and after it, so the repair did not move anything there;
why the router lost the pin's access was not traced. No database was
written, and nothing of the run reached sign-off. The flow therefore
leaves the stage out unless asked for, with a bound of one pass (passes 0
and 1, which both ran), and the flow's top stays the database of
``top-route-5`` and its Vt swaps.

5 Run top-eco-2: the stage with two passes, to sign-off's timing
-----------------------------------------------------------------

Run ``top-eco-2`` is the stage of commit 9ebf2c6 (end iteration 1) from
the same repaired database as ``top-eco-1`` (the repair sessions are not
run again; the stage's scripts and settings for them are unchanged), by
hand, routing on 11 threads. Its two passes repeated ``top-eco-1``'s
violation for violation (26,191, then 1,914: 515 shorts, 803 end-of-line
keep-outs, 215 metal spacings, 184 cut spacings, 184 end-of-line spacings,
13 cut shorts). The final stage and the GDS then ran on it, and
``signoff run --only slack,electrical,clocks`` read it:

==========================  ================================  ===============================
Sign-off item               ``top-signoff-2``                 ``top-eco-2``
                            (``top-route-5``, Vt swaps)       (repaired, 1,914 violations)
==========================  ================================  ===============================
Setup, func, SS             -103.2 ps, 307 endpoints          -530.8 ps, 576 endpoints,
                                                              TNS -105.2 ns
Setup, func, TT and FF      met                               -219.1 ps (167), -41.0 ps (1)
Hold, FF, func and shift    -35.9 ps (420), -37.6 ps (441)    -26.4 ps, 7 endpoints each
Hold, TT, func and shift    -16.0 ps (20), -19.4 ps (46)      -2.0 ps, 1 endpoint each
Slews over 320 ps           646 SS, 55 TT, 59 FF              705 SS, 284 TT, 218 FF
Capacitance over limit      1 at TT and FF                    32 to 33 at each corner
Clock pins over 60 ps, TT   110, worst 193.0 ps               13, worst 86.8 ps
==========================  ================================  ===============================

Hold came down as repaired. Setup and slews came out worse than before
the repair: the worst path (``u_reseq.g_plane[3].u_plane.context_seq[1][3]``
into ``u_reseq.u_window.g_source[3].valid[8]``) has its first buffer
``_112265_`` (BUFx2) driving 70.2 fF, where the same net read 37.3 fF
before, and the next inverter ``_112382_`` takes 561 ps; the worst slews
(1.20 ns at ``_138949_/A``, 1.08 ns at ``_131891_/A``) and loads (58 fF on
the repair buffer ``load_slew16139``) are on nets that the repair changed.
The nets rerouted among kept routes in the crowded ``u_reseq.u_window``
region took long detours, and after two passes 1,914 violations, 515 of
them shorts, still stand on them; how much of the load is detour and how
much is the extraction of shorted wires was not measured apart. In the
``clocks`` group, 13 register clock pins are over 60 ps at TT (worst
86.8 ps at ``u_reseq.u_release.g_entry[0].g_quarter[1].quarter_word[3]``),
against 110 (worst 193.0 ps) before the clock pass; the other 11 items,
port skew among them, pass. Excerpt: ``runs/top_eco_2.txt``; picture
``runs/fia_eco_2.png``.

What the run shows: on extracted wires the setup, slew, clock-slew and
hold misses that sign-off found all yield to repair, at the cost of 2,061
rerouted nets and 1,695 new, resized or moved cells, whose routing in a full top costs a
detailed route of its own. The repair belongs before detailed routing,
where the estimates that it works on are too low (section 4).

4 Estimates against extraction
------------------------------

Run ``top-cal-1`` (outside the flow, commit 9ebf2c6, 4 threads) loads the
routed top of ``top-route-5`` after its Vt swaps at SS in func, routes it
globally with the flow's settings, times it on the global-routing
estimates (``estimate_parasitics -global_routing``, the platform's layer
figures) and then on sign-off's own SPEF of the same database, in one
session, so that netlist, placement and clocks are the same:

==========================================  ==============  ==============
Same netlist, SS, func                      Global routes   Extracted
==========================================  ==============  ==============
Worst setup slack                           -19.67 ps       -103.23 ps
Setup TNS                                   -0.22 ns        -6.75 ns
Slew and capacitance violators              65              646
Arrival at the worst endpoint's D pin       1,261.5 ps      1,414.7 ps
Wire capacitance, ``plane_time[43]``        60.4 fF         84.9 fF
Wire capacitance, ``plane_cfg_wdata[14]``   64.7 fF         83.0 fF
Wire capacitance, ``net11999`` (67 loads)   27.1 fF         33.2 fF
Wire capacitance, ``_049700_``              8.2 fF          10.9 fF
Wire capacitance, ``_049803_``              10.1 fF         13.6 fF
==========================================  ==============  ==============

The worst endpoint is ``u_reseq.u_window.g_source[13].valid[13]``, and
``net11999`` is the test-enable net of section 1. On these five nets the
extraction gives 1.23 to 1.41 times the wire
capacitance of the estimate, and the worst path arrives 153 ps later. The
repairs before detailed routing (placement, tree, global routes) all work
on such estimates, so they stop short by about that much, and the routed
top has been left with the misses that ``top-eco-1`` then had to repair on
about 2,000 routed nets. Only five nets were compared, and wire resistance
was not compared. Excerpt: ``runs/top_cal_1.txt``.
