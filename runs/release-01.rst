release-01: the release bars on commit c88b047, SIGNOFF PASS
=============================================================

After ``make signoff`` (run signoff-03), ``make release`` ran the sign-off
command with ``--release`` in the same clean checkout of commit c88b047, on the
same layout and views, and with ``runs/signoff.csv`` as that run had just
recorded it (committed after it, unchanged). At a release nothing may stay
open, and the record check compares every main figure with the recorded ones.
The run took 20
minutes on eight cores and ended with exit 0. The verdict line::

   SIGNOFF PASS uvira_lsu: 31 passed; not applicable: frozen, levels, faults

Excerpts::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  slack        60 of 60 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       28 of 28 items passed

The figures equal those of signoff-03: setup +0.237 ns, hold +0.027 ns,
46.4 mW, 28 of 30 mutants. The pending list is empty. Not applicable: frozen
(the configuration freezes nothing), levels (no macro is a hardened block of
the project) and faults (no project fault is listed). Left out as in
signoff-03: the kit's extra design rules and density.
