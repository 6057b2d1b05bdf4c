=================================================================
release-run-2: make signoff from a clean clone of 246df6a
=================================================================

1 Run
=====

A clean clone of commit ``246df6a`` in its own folder, with an empty
``build/``, started ``make signoff`` at 17:45 UTC, six threads for the
partition and four for the top, beside other runs. Both levels went from
synthesis to GDS and ``make views`` ran, and ``signoff run`` ran on the
partition inside the target. At 19:56 UTC a stop of the clone's processes,
meant for the flow, also sent SIGTERM to the tools of the top's ``signoff
run``, which had just started: its timing checks ended 'openroad exited
with -15', so the top's verdict of this run is no result. The target was
then stopped at 20:07 UTC, before ``make sim`` and the own checks. So this
run is not a release.

Before the target reached it, the partition was also judged in the same
clone by hand: ``make views-bank``, then ``signoff run
signoff/bru_bank.toml --out build/signoff/bru_bank_early``.

2 Results
=========

- The partition, rebuilt from synthesis to GDS from committed files,
  made the same 45 threshold-voltage swaps as bank-final-7
  (``6_eco_swaps.tcl`` equal), and sign-off gives, both by hand and
  inside ``make signoff``:

  .. code-block:: text

     SIGNOFF PASS bru_bank: 30 passed; not applicable: frozen, antenna, levels, faults

  The lock check, which release 1.0 could not reach from its clone, ran
  and passed, and so did the record check against ``runs/signoff.csv``.

- The top, rebuilt from synthesis, made the same 30 swaps as top-final-5
  (the sorted swap lists are equal), and its built LEF and SS and FF
  models are byte for byte the committed ones of top-final-5
  (``2eae0f2``). The clone's own committed top models were still those of
  top-final-3, so its ``rebuilt`` check failed, as expected.

Not run or not valid in this clone: the top's sign-off (stopped, see
above), ``make sim`` and the own checks.

3 Reading
=========

The partition's sign-off is reproduced from a clean checkout. A whole
``make signoff`` of the current flow, top and own checks included, is
still to be run; it takes about two hours.
