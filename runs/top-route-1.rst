==================================================
top-route-1: first clock trees of the top, trials
==================================================

1 Run
=====

The ORFS steps ``do-cts`` and ``do-grt`` on the placed top (RTL of
``17302e5``, chains 16 to 19 stitched), four threads, in seven attempts
that changed the post-tree hooks and the flow SDC. The partitions' views
came first from the placed partition (ideal clock) and then from its
database after the clock tree (``bank_views_cts``, 294 ps of insertion
delay at SS), since the routed partition was not ready yet.

2 Findings
==========

The figures are from the attempts' logs and from separate OpenROAD
sessions on their databases.

1. With the placed partition's view, whose unbuffered clock net gave a
   clock-tree path of 936 ps, the tree builder inserted 816 delay buffers
   and clocked the spine's registers up to 4.1 ns late. A view with a built
   tree is needed before the top's tree.
2. The builder put 22 delay buffers in a chain ahead of the AXI divider's
   clock gate: the 44 AXI registers were clocked at 1,008 ps against about
   600 ps for the core's. The delay-chain step (``gate_chains.tcl``) cut
   the chain in two rounds to 628 ps against a median of 610 ps.
3. The local leaf buffers of the partition's flow raised the top's hold
   misses after the tree to 5,182 endpoints; without them a report on the
   raw tree found about 1,500, mostly at the message and snapshot input
   registers. They are off at the top.
4. With both corners loaded, the divided clock took the slow corner's
   latency at FF, and hold repair between ``core_clk`` and ``axi_clk`` ran
   into the buffer limit (RSZ-0060) at -228 to -308 ps on
   ``u_axi.s_axi_rdata``. The flow SDC skips hold between the two clocks;
   sign-off times them one corner at a time.
5. The reset ports' bound of one period, counted from the clock source,
   could not hold a budget of 588 ps counted from the mean clock arrival of
   about 600 ps; the bound is now two periods.
6. After these changes the attempt with the tree-stage view met hold after
   the tree with 8,951 buffers, and global routing had no overflow; the
   worst setup path, -45.7 ps after repair, ran from the ``scan_in`` ports
   at the foot to the north partitions' scan inputs.
