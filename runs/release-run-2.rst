=================================================================
release-run-2: make signoff from a clean clone of 246df6a
=================================================================

1 Run
=====

A clean clone of commit ``246df6a`` in its own folder, with an empty
``build/``, started ``make signoff`` at 17:45 UTC, six threads for the
partition and four for the top, beside other runs. The session's time ran
out before the target ended; it was stopped at 19:56 UTC with the top in its final report
(the ECO had ended, the GDS had not been written), and ``make views``,
``signoff run`` on each level, the bench and the own checks had not run
inside the target. The session's end stops the run, so it is not a
release.

While the top was being built, the partition's part was judged in the same
clone: ``make views-bank``, then ``signoff run signoff/bru_bank.toml --out
build/signoff/bru_bank_early``.

2 Results
=========

- The partition, rebuilt from synthesis to GDS from committed files,
  made the same 45 threshold-voltage swaps as bank-final-7
  (``6_eco_swaps.tcl`` equal), and sign-off gives:

  .. code-block:: text

     SIGNOFF PASS bru_bank: 30 passed; not applicable: frozen, antenna, levels, faults

  The lock check, which release 1.0 could not reach from its clone, ran
  and passed, and so did the record check against ``runs/signoff.csv``.

- The top, rebuilt from synthesis, made the same 30 swaps as top-final-5
  (the sorted swap lists are equal).

Not run in this clone: the top's GDS, the views of both levels inside the
target, ``signoff run`` on the top, ``make sim`` and the own checks. The
committed top models of ``246df6a`` are still those of top-final-3, so
that clone's top would fail ``rebuilt``; the models of top-final-5 were
committed after it (``2eae0f2``).

3 Reading
=========

The partition's sign-off is reproduced from a clean checkout. A whole
``make signoff`` of the current flow, top and own checks included, is
still to be run; it takes about two hours.
