.. ============================================================================
.. plane_pass3.rst : the partition's third pass, clock, reset and scan
.. ============================================================================

Partition, third pass
=====================

The partition was rebuilt once for the review findings on its clock, its
receive hold budget, its scan chains, its transmit reset and its size. This
record gives each change with its reason and the runs that followed.
Clock figures are mean register arrivals below the partition's clock pin,
at the slow corner with 5% derates and placement estimates, from the tree
stage's report ``6_cts_taps.rpt``.

1 Transmit data in reset (RTL change)
-------------------------------------

The four-state reset check (``scripts/xcheck``) failed on
``serdesN_tx_data`` from power-on until the first ``link_clk`` edge, 108 of
68,373 samples, because the link-side output register of
``fia_tx_gearbox`` has a synchronous reset on ``link_clk``, and the divider
holds ``link_clk`` still while ``core_clk`` logic is in reset. The output
is now the register ANDed with ``link_rst_n``, the link reset
synchronizer's output, which ``rst_n`` asserts at once. The port is zero
from the moment ``rst_n`` falls, whatever the link clock does. The check
then passed on the RTL of commit 47698ec::

    4273 cycles, 68373 output samples, 0 unknown
    XCHECK PASS

The change has two consequences that the runs found:

- In ``shift``, ``test_mode`` takes ``rst_n`` past the synchronizer, so
  ``rst_n`` reached ``serdes_tx_data`` through a gate, against a 4 ns
  bound and a 6 ns output delay: setup -2,281 ps at FF on the tree stage.
  The tester holds ``rst_n`` high through shift, so the shift SDC now holds
  it at 1 by case analysis.
- The top bench checked that ``serdesN_tx_data`` changes only with a
  ``serdesN_tx_clk`` rise. Run ``reset_core`` asserts ``rst_n`` in
  mid-traffic, and the port now falls to zero at once, so the run failed
  in sign-off's bench, coverage, mutants and gate simulation
  (``plane-signoff-10``). The interface specification now states the rule
  (section 7), and the bench follows it.

2 Clock
-------

At the tree stage of the second pass, the tree builder balanced the 57
clock gates on a tree of their own, and four delay buffers then held back
every ungated register by 105 ps; ``core_clk`` registers sat 289 ps below
the pin and ``link_clk`` registers 321 ps. The top's budget needs about
230 ps. The tree stages now:

- take every clock gate off its net before the tree builder runs, so that
  it builds only the ungated trees;
- move each clock's root buffer beside its pin or mux as a BUFx16f and fix
  it there, with the divider's flop, inverter and mux, so the mux no longer
  moves (the fixed cells report ``6_fixed_cells.rpt`` gives the same
  locations at the start and the end of the tree stages);
- split a gate of more than 128 registers into copies with the same
  enables, one beside each part of its registers, and build each gated
  net of more than 8 registers a tree of its own, its root beside the gate;
- hang the gates on feed buffers, one for the gates in each 20 um square,
  and hold back the ungated tree with a chain of delay buffers until it
  lands with the latest gated registers (and, for ``core_clk``, with
  ``link_clk``'s); each feed then takes its input from the point of the
  chain that lands its gates' registers with the others;
- use SLVT cells on the whole clock path.

The steps, on one placement::

    tree stage                                     core_clk  link_clk  rx_clk
    second pass                                      289.4     320.8    275.0
    gates off the tree, feeds on the root            319.3     295.1    243.0
    root buffers beside their drivers                309.8     294.1    295.2
    SLVT clock cells, chain and feeds                261.5     239.0    247.7
    feeds moved until their gates land              253.7     238.2    251.7
    gates split at 128 registers                     255.1     238.2    224.9

Wider feeds (BUFx16f every 15 um or 12 um) were tried and put the
registers 15 to 25 ps later, since more feeds load the root. The clock
figures of the rebuilt partition are those of ``plane-route-5``: 251.0,
238.4 and 224.3 ps.

3 Receive hold budget
---------------------

The partition's SDC counted ``serdes_rx_data`` from the receive registers'
mean arrival, while the top launches it at the clock's edge at the die
pin, so the partition's view asked the top for 43 to 51 ps of hold on the
1,024 receive bits. The SDC now counts the data from the clock pin with a
0 ps minimum, as the top delivers it, and its sign-off configuration
judges these inputs against the pin. The partition pads the data near its
pins. Hold repair at the tree stages added 192 um2 in all, this padding
among it, and the top's setting that kept its repair off these nets is
gone.

4 Scan, size and the runs
-------------------------

The chains were ordered by clock tree (record *Scan chains ordered by clock
tree*): 1,625 or 1,626 flops a chain, each starting and ending on a
``core_clk`` flop, with 12 lockup latches. The partition's size was left
as it was: the routed partition of ``plane-route-5`` fills 61.9% of its
core (4,562.3 of 7,371.6 um2), within half a point of 62%.

``plane-route-5`` is the partition built from synthesis at commit f6b6041.
Detailed routing ended with no marker after four passes (1,256 after the
first). Its sign-off run ``plane-signoff-10`` gave SIGNOFF FAIL with 20
checks passed::

    FAIL  slack   hold/func/SS: -0.003308 ns, scan_in[0] to
                  u_tx_gearbox.g_stage[0].stored[36]$_DFF_P_/SI
                  hold/shift/FF: -0.004571 ns, 4 of 12838 endpoints
    FAIL  clocks  tree/func: core_clk: drives 2 registers with no tree between
    FAIL  bench   run/test=reset_core: serdes0_tx_data changed in cycle 5320
                  without a serdes0_tx_clk rise

The two count flops had been joined to the clock pin's own net, as the
plan's wording has it, and sign-off requires a tree between a clock port
and its registers; they now run from the root buffer beside the pin. The
hold misses were on the chains' first scan inputs, which lost up to 8 ps
between global and detailed routing: the routed hold stage now puts a
delay cell in front of every input-port endpoint still within 12 ps of
hold after its repair. Setup was +116.2 ps at SS, IR drop, DRC, LVS,
routing, equivalence and electrical passed.

5 The last misses
-----------------

``plane-route-6`` is the partition built again at commit f25bf08, with the
count flops on the root buffer and a routed hold pass at 12 ps on every
input port. Its sign-off run ``plane-signoff-11`` passed 25 checks (clocks,
bench, coverage, gate simulation and mutants among them) and failed slack
alone::

    fail setup/func/SS: -0.021374 ns, cfg_valid to u_plane_regs.access_addr[5]$_DFFE_PP_/D;
         9 of 13096 endpoints miss
    fail hold/func/FF: -0.000514 ns, u_tx_cell1.g_store[5].stored[16]$_DFF_P_/QN to
         u_tx_cell1.header[49]$_DFF_P_/SI; 1 of 13083 endpoints miss

The delay that the port pass put on ``cfg_valid`` cost setup against the
600 ps that the top takes of that input, so the pass now covers the scan
inputs alone. A routed hold margin of 7 ps instead of 5 took 2,079 buffers
on global routes instead of 1,382 and put the partition at 63.2%, over its
band, so the last hold misses are now taken by an ECO stage on the routed
database (``flow/scripts/eco_hold.tcl``): each flop that launches a path
within 10 ps of hold at FF or TT, on wires extracted with the platform's
via resistances, takes the next slower Vt of the same cell, which changes
no wire, and a slow-corner session puts back any swap whose flop then
launches a setup miss. On ``plane-route-6`` that extraction saw 47 paths
within 1 ps of hold where sign-off saw one, and not the one sign-off saw;
at 10 ps it took 1,589 flops, that one among them. The two extractions
differ by a few ps on single paths, which the margin covers.

``plane-route-7`` is the partition built again at commit 5ff27f4, with the
scan-input pass and the Vt-swap ECO stage. The ECO took 1,591 flops to the
next slower Vt and dropped none for setup. Its sign-off run
``plane-signoff-12`` failed routing, DRC and LVS: the ECO's sessions wrote
the database after extraction, which drops the router's patch wires
(2,275 corner-spacing markers, 7 wires missing from the GDS). The ECO now
writes only the list of swaps in its extraction sessions and applies them
in a last session to the routed database (commit 5374f40). Run again from
the ECO stage, the partition (``plane-signoff-13``) passes every check but
slack, which misses setup alone::

    fail setup/func/SS: -0.021248 ns, cfg_valid to
         u_plane_regs.access_addr[5]$_DFFE_PP_/D; 9 of 13096 endpoints miss

Hold passes in both modes at SS, TT and FF. The cause is the routed hold
repair at FF, which put two HB4xp67 cells (105 ps each at SS) on the
``cfg_valid`` path and cannot see setup at SS from its session. It is the
next fix: a setup repair at SS after the routed hold sessions, or hold
cells on that input sized at both corners. The partition lands at 62.2%
of its core (``physical-6``) and its chains flush clean on the final
netlist (``scan-flush-6``).

The slow functional session of the routed hold stage now repairs setup
after its hold repair, and cells that it resizes move with the new ones.
Built again from that stage (``plane-route-8``, commit 677aaf6), the
partition changed one cell there, its ECO took the same 1,591 flops to a
slower Vt, and its sign-off run ``plane-signoff-14`` ends in SIGNOFF PASS
with every check passing: setup +13.4 ps and hold +4.4 ps worst over both
modes at SS, TT and FF, 7.00 mW, 62.2% of the core (``physical-7``), chains
flush clean on the final netlist (``scan-flush-7``).

=====================  ================  ================  ================
Figure                 plane-signoff-9   plane-signoff-13  plane-signoff-14
=====================  ================  ================  ================
Verdict                PASS              FAIL (setup)      PASS
Setup, ps              +37.5             -21.2             +13.4
Hold, ps               +0.6              +3.8              +4.4
Utilization            60.7%             62.2%             62.2%
Power, mW              6.63              7.00              7.00
=====================  ================  ================  ================

The partition was then built once more on a new machine, from an empty
``build/`` at commit 1bec414, by ``make gds-plane abstract-plane`` with 8
threads (``plane-route-9``, 50 minutes from the RTL to GDS and views), and
signed off by ``make signoff-plane`` (``plane-signoff-15``). Every figure
that sign-off records equals that of ``plane-signoff-14``: 21,726 cells
from synthesis, setup +13.368 ps and hold +4.35 ps, 134,278 um of wire,
7.00 mW, 4,550.7 um2 of cells, 26,702 timed endpoints; SIGNOFF PASS with
27 checks passed. The flow repeats exactly from committed files. The
check lines of that run are in ``runs/plane_signoff_15.txt`` and its
layout picture in ``runs/fia_plane_route_9.png``.

It was built a third time from an empty ``build/`` on another new machine,
at commit fc98f6f, whose change to the global-routing script is off unless
a level's settings name it (``plane-route-10``, 100 minutes on this
machine, 73 of them in detailed routing), and signed off by ``signoff run
signoff/fia_plane.toml -j 6`` (``plane-signoff-16``, 19 minutes). Every
recorded figure again equals that of ``plane-signoff-14``, SIGNOFF PASS with
27 checks passed; its check lines are in ``runs/plane_signoff_16.txt`` and
its layout picture in ``runs/fia_plane_route_10.png``.

