=================================================================
eco1-7: trial of the slew fix, to the final report only
=================================================================

1 Run
=====

A trial of the fix named in the pending row of eco1-6, on release-run-7's
cache with the stage of commit ``b030441`` and one change that is not
committed: the buffer that carries an old register's new loads was placed
beside the register instead of at the centre of its loads. The run went
through routing and the final report with the threshold-voltage swap. No
sign-off ran on it, and its views were not written.

2 Results
=========

The stage added the same 440 fanout buffers and 128 cells from design and
hold repair. The detailed route left 758 violations, and the route fix
cleared them in one round of 520 nets. After 25 swaps, setup at SS was
+5.2 ps and hold at FF +5.0 ps in the final report.

The slew miss of eco1-6 on counter 26's bit-0 net was gone, but another pin
went 10.5 ps over the limit at SS: ``eco1_cell_455/B``, on a new net driven
by ``eco1_cell_457`` (AO21x1, already SLVT), which design repair had judged
within the limit on placement estimates. One pin over remains either way, so
the change was not committed, and the committed stage, views and frozen
table stay those of eco1-6. A fix would have to cover new drivers as well,
for example design repair with a slew margin on the new nets only.
