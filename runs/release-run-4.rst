=================================================================
release-run-4: make signoff from a clean clone of 88cdc9c
=================================================================

1 Run
=====

A clean clone of commit ``88cdc9c`` (the hold margin of top-final-6) in
its own folder, with an empty ``build/``, started ``make signoff`` at
23:15 UTC, beside release-run-3 and top-final-6. At 02:05 UTC, while
the top was in detailed routing, the clone was brought to ``0c3a3f6``
(``git pull``), which changes only the committed top models, the recorded
figures, the pending list, the pictures and the documents, so that its
sign-off would compare the rebuilt top with top-final-6's views.

2 Results
=========

The partition was rebuilt to GDS. The top had reached detailed routing,
slowed by the other runs, when the session ended and stopped the run. No
level of this run reached ``signoff run``, so it gives no result.

3 Reading
=========

A whole ``make signoff`` of the flow of ``88cdc9c`` from a clean checkout
is still to be run; beside other runs it needs more than the five hours
that were left to it. Run it alone, from a clean clone of the newest
commit, at the start of a session.
