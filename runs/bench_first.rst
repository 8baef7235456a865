.. ============================================================================
.. bench_first.rst : first testbench runs against the full RTL
.. ============================================================================

Testbench, first runs against the RTL
=====================================

The 11 runs of the top-level testbench were first run against the whole RTL
at commit 3bc3500. Every run failed at its end on one fault, and four runs
stopped earlier.

The faults are given in the following table.

=====  ==================================================================  ==========================================
Fault  Seen                                                                Fix
=====  ==================================================================  ==========================================
A      words before the first frame marker, 72 to 100 ns, every plane      zero words until the first marker
B      ``one_way`` egress 85.42%, far ends short of credit in 108 slots    pair-state cells leave their queue next
C, D   TM cells toward a restarted peer discarded after the acknowledge    specification: hold after the acknowledge
E      link divider stretched 105 cycles after sync, 64 allowed            specification: realign at a frame boundary
=====  ==================================================================  ==========================================

Faults A and B were fixed in the RTL (commit 9047312). For C, D and E the
RTL's behaviour was sound and the specification was settled to it, and the
testbench then followed the specification.

Fault B was traced by timing each step of the credit loop. Each pair-state
cell waited behind about 7 data cells in a plane queue held at its fill
limit by the FIA's own traffic. The figures below are the mean time from a
credit's release to the SerDes port.

==========================================  ========  ========
Step                                        Before    After
==========================================  ========  ========
release to message (4-credit rule, sweep)   47.2 ns   47.2 ns
gather in the pair-state cell               81.9 ns   73.3 ns
plane queue write to start                  47.6 ns   7.3 ns
queue start to port                         24.2 ns   23.8 ns
total                                       206.5 ns  153.5 ns
==========================================  ========  ========

After the fix ``one_way`` gave ingress 95.44% and egress 91.73%. The rest of
the shortfall was the testbench's own fabric, which sent a pair-state cell
toward the FIA every 32 ns (22 Mcell/s against 15.6 Mcell/s of spare plane
capacity) and so capped egress near 92.4%.
