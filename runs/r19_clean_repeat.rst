r19: run of record repeated from the release commit
===================================================

Run r19 is the command of r18, ``make signoff THREADS=11
SIGNOFF_FLAGS=--record``, from a clean checkout of commit 83650d9 (tagged
``release-1.2``), with ``build/`` a link to an empty folder under
``/var/cache``. Unlike r18, its checkout was not moved while it ran. It
shows that the committed files alone rebuild the release.

It repeated r18 exactly:

- the same global-route, ECO and final summaries, the final summary file
  identical byte for byte (setup +0.624 ns, hold +0.038 ns on the flow's
  extraction)
- SIGNOFF PASS with the same 29 checks, and a ``runs/signoff.csv`` written
  by ``--record`` identical to r18's (setup +0.609 ns, hold +0.038 ns,
  28.53 mW)
- every own check passing with the same figures (idle 13.6%, quarter load
  35.9%, grid current 15.83% of its limit)
- a GDS with the same 5,376,195 records, which differs from r18's only in
  the dates of the library and structure headers

Layout took 94 minutes and sign-off 49. The first 13 minutes shared the
machine with a CI rehearsal, and routing took 60 minutes against r18's 54.
