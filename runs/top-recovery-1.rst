=============================================================
top-recovery-1: the first trunk and the revised hold budgets
=============================================================

1 Run
=====

``make top-cts`` at ``19ab916`` (release 1.2's RTL), four threads, in a clone
of its own on the partition of release-run-10 (its results linked, so the
partition is release 1.1's layout, checksum 74e3129ff83376415cfd7e1fc1e0ec53):
synthesis, floorplan, placement, the tree with its post-tree hook and the
one-corner hold pass. Not routed.

Changes against release 1.1's flow:

- The partitions' clock pins are taken off the tree builder's net, and a
  trunk of BUFx12 every 60 um up the spine drives one BUFx12 beside each
  pin (``PARTITION_TRUNK``, ``flow/common/partition_trunk.tcl``). The pin
  delay chains are gone (``PARTITION_BALANCE = 0``).
- The partition guarantees 40 ps after its mean before an output changes
  (minimum output delay -40 ps in its sign-off SDCs), and the top's hold
  pass reads that budget. The partition's flow keeps release 1.1's budgets
  (``constraints/bru_bank_base_*.sdc``). Its views, built from the revised
  SDC, are equal byte for byte to release-run-10's.

Beside it, run bank-budget-1 timed the partition of release-run-10 against
the revised budgets: ``signoff run signoff/bru_bank.toml --only timing``
passed 8 of 8 groups (setup +7.2 ps, hold +0.6 ps), and an sta session on
the same layout with its SPEF and each mode's SDC gave the outputs' worst
hold:

.. code-block:: text

   ret_data[51] (output)                 246.04  253.43    7.39 (MET)      func and shift, FF
   ret_data[51] (output)                 381.82  444.86   63.05 (MET)      func and shift, SS

2 Results
=========

The post-tree hook's lines (placement estimates):

.. code-block:: text

   [INFO FLW-1109] Round 1: top slow 416.3 ps, fast 252.8 ps; u_bank0 slow 538.9 ps, fast 321.0 ps;
                   u_bank1 slow 538.1 ps, ...; u_bank2 slow 693.1 ps, fast 421.1 ps; u_bank3 slow 692.5 ps, ...
   [INFO FLW-1113] Delay buffers: top 13, u_bank0 8, u_bank1 8, u_bank2 1, u_bank3 1.
   [INFO FLW-1112] Balanced: top slow 683.5 ps, fast 419.7 ps; ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (top-recovery-0)
     - top-recovery-1
   * - North copies' pins reached, SS
     - 330.8 ps (top-final-6, without chains)
     - 333.3 ps
   * - Top's registers, mean at SS (placement estimates)
     - 759.5 ps (routed)
     - 683.5 ps
   * - Leaf delay buffers, tree delay buffers
     - 535, 111
     - 179, 30
   * - Hold buffers after the tree, and of the hold pass
     - 3,887 and 5,202
     - 3,845 and 3,947
   * - Top cell area after the hold pass
     - 
     - 4,588.0 um2

3 Diagnosis
===========

The trunk was no faster than release 1.1's tree. At placement estimates a
60 um BUFx12 stage took 35 to 39 ps at SS, not the 26 ps estimated in the
specification, and a bare BUFx12 step 23.7 ps, not 22 ps. The balance
rounded the top's delay up and then added one buffer to every copy.

The hold buffers stayed at 7,792. The map of the hold buffers (``make
check-origins`` on this database) put 2,472 on hops from a scan flop's QN to
the next one's SI, with the launch and capture leaves behind different
clock gates and 60 ps apart at FF, and 1,228 on the returns, where the
pass's capture registers carried the flow-only 20 ps of hold uncertainty.

The chains of four buffer types every 40 to 120 um were then timed on this
database (BRU specification, section 7.2), which chose BUFx12f every
120 um for the next run.
