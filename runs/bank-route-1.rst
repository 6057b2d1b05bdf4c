==========================================================
bank-route-1: first clock tree and global route, partition
==========================================================

1 Run
=====

The ORFS steps ``do-cts`` and ``do-grt`` on a copy of the bank-place-1
database (RTL of ``fa22350``, chains not stitched), six threads, in three
attempts that changed only the clock-tree hooks. Corners SS and FF were
loaded, with a hold margin of 15 ps. The run was a trial of the flow after
placement; its database was not routed further.

2 Findings
==========

The tool lines below are from the run's logs and from reports on its
databases in a separate OpenROAD session.

1. The functional SDC holds ``scan_en`` at 0, so placement never buffered
   its net. Once the flow SDC freed it, the 7,111 SE pins hung on one
   unbuffered net and showed -20,371 ps of setup. ``repair_design`` after
   the tree now buffers it (323 buffers), and the flow SDC gives the enable
   the whole cycle.
2. The tree builder's insertion delay was about 400 ps at SS, and the setup
   skew that it reported was 268 ps, between the clock gates (clocked at
   154 ps) and the registers behind the ungated branch (405 ps).
3. After global routing, gated leaves whose sinks lay on the far side of an
   SRAM column were routed round the column: the leaf net of
   ``u_issue.op_clk`` carried 46 fF of wire against 10 fF estimated at
   placement, gave 616 ps of slew at ``u_issue.op_walk`` at FF, and left a
   hold miss of -84.8 ps that repair could not mend. Of 1,396 clock nets,
   121 had a sink more than 30 um from its driver.
4. Forcing the clock nets onto M5 and M6 in global routing did not finish in
   15 minutes (congestion).

3 Changes carried into the flow
===============================

- ``cts_post.tcl`` runs ``repair_design`` before timing repair.
- ``clock_leaves.tcl`` gives every group of register or clock-gate pins more
  than 20 um from its leaf driver a buffer of its own at the group's centre.
  A first version that also split the tree's upper levels raised the skew to
  386 ps and was withdrawn.
- SRAM clock pins are hung on the ungated leaf that passes nearest the pin,
  not the one whose driver is nearest (65 um branches before).

With these, a fresh global route of the tree before repair read -114 ps of
setup and -179 ps of hold, against -220 ps and -222 ps before them; the
flow's repair after global routing closes the rest.
