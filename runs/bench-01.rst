bench-01: the bench's added checks against the mutants that survived run signoff-12
====================================================================================

The bench patches ``bench_checks/release10_tb.patch`` and
``bench_checks/release11_tb.patch`` (commits eba3ab9, ab51f32 and 9ec5fb5) add
three parts to the bench of every release:

- the parity depth rounds of ``+test=parity_pair``: five rounds of three to
  seven bad tag words in ways 0, 1, 2, 3 and 0, each a dirty line's from a
  store's dirty-bit write that took an injected error, read by back-to-back
  lookups that hit another way. The bench's macro models log the tag writes.
  Each round requires every bad word counted once and invalidated once, and no
  lookup accepted in the cycle after an invalidation's slot while two or more
  bad words found by then wait behind it (*uvira-lsu specification*, section
  Errors);
- the counter bytes part of ``+test=axi``: 256 failed fills, 64 from each
  thread, and 300 hits, read back exactly, then CLEAR_ERRORS and
  CLEAR_COUNTERS, after which the counters must read 0;
- the snapshot reset part of ``+test=parity``: a SNAPSHOT that holds a logged
  parity error, a core reset, and every snapshot register read back as 0
  without another SNAPSHOT (*uvira-lsu interface*, section Registers).

Simulator runs
--------------

Each run below is one run of the bench in the project's simulator, one thread,
on a copy of the sources that ``make base-sources``, ``make eco-sources`` and the
low-power patch give, with one change planted by hand in the RTL copy. The
changes mirror the mutants of run signoff-12 that survived: the parity
backlog's crowding term with ``backlog_one`` inverted for one entry (the drawn
mutant 108 inverts it for entry 3, in every configuration), the repair grant's
other-set condition inverted for one way (the drawn mutant 109 inverts it for
way 0; in release 1.6.3 the crowding term is mutant 109), and the low-power
part's mutants 5 (``snap_parity_valid`` without its reset) and 13 (counter 1's
upper-byte gate enable inverted), with the fault
``lp/faults/counter_high_clear.patch`` (the upper-byte gate without its clear
term).

Unchanged RTL, new bench: all twelve runs of both benches pass, and ``make
bench``, ``eco-bench``, ``fast-bench``, ``32k-bench`` and ``lp-bench`` pass
twelve of twelve. The rounds give::

   note cycle 5448: parity depth 3, way 0: invalidations written 8 to 16 cycles after the first lookup, requests resumed 11 cycles after it
   note cycle 5841: parity depth 4, way 1: invalidations written 8 to 19 cycles after the first lookup, requests resumed 13 cycles after it
   note cycle 6270: parity depth 5, way 2: invalidations written 8 to 22 cycles after the first lookup, requests resumed 15 cycles after it
   note cycle 6749: parity depth 6, way 3: invalidations written 8 to 25 cycles after the first lookup, requests resumed 17 cycles after it
   note cycle 7270: parity depth 7, way 0: invalidations written 8 to 28 cycles after the first lookup, requests resumed 19 cycles after it

``+test=parity_pair`` now takes 9,727 cycles (3,773 before), ``+test=axi``
7,654 (5,142) and ``+test=parity`` 3,154 (2,168).

Crowding term inverted for entry 1, 2, 3 or 4, release 1.1.2's RTL (release
1.0.2's gives the same lines)::

   e1: FAIL cycle 2241: parity backlog: a lookup accepted 8 cycles after the first, while two backlog entries were in use
   e2: FAIL cycle 5843: parity depth 4, way 1: lookup 7 accepted in the cycle after the invalidation of set b9, while 2 more waited in the backlog
   e3: FAIL cycle 6272: parity depth 5, way 2: lookup 7 accepted in the cycle after the invalidation of set c2, while 2 more waited in the backlog
   e4: FAIL cycle 6751: parity depth 6, way 3: lookup 7 accepted in the cycle after the invalidation of set cb, while 2 more waited in the backlog

With the term inverted for entry 5 the bench passes: the backlog's lowest free
entry takes each new bad word, and the invalidation ahead is written while the
seventh lookup is still in the pipeline, so no round fills entry 5.

Repair grant's other-set condition inverted for way 0, 1, 2 or 3::

   g0: FAIL cycle 5477: parity depth 3, way 0: lookup 3 accepted 36 cycles after the first, expected 3
   g1: FAIL cycle 749: parity pair, same way: lookups of other sets right after the parity errors missed
   g2: FAIL cycle 6232: thread 0 expected ex_rsp_error for pc 0000022c load addr 300e6c34 size 2 signed 0 wdata 00000000 accepted at 6227, got data 2e3303a6
   g3: FAIL cycle 6708: thread 0 expected ex_rsp_error for pc 000002b8 load addr 300e6cb4 size 2 signed 0 wdata 00000000 accepted at 6703, got data 68c52c8f

With the bench before the patch, ``+test=parity_pair`` passes with the term
inverted for entry 3 and with the grant inverted for way 0.

Low-power part (``+test=axi`` and ``+test=parity``)::

   mutant 13: FAIL cycle 7568: counter bytes READ_ERRORS: register 10 reads 0, expected 256
   fault:     FAIL cycle 7622: counter bytes READ_ERRORS after CLEAR_ERRORS: register 10 reads 256, expected 0
   fault:     FAIL cycle 7634: counter bytes HITS after CLEAR_COUNTERS: register 20 reads 256, expected 0
   mutant 5:  FAIL cycle 3092: snapshot reset: register 0c reads 80000000 after the core reset, expected 0

With the bench before the patch, mutant 13 and the fault pass both runs.
Mutant 5 fails both runs there too in this simulator, on the part's snapshot
gate assertion, because the register without its reset holds X in a
four-state run; sign-off's bench starts two-state from random values, where it
survived.

Sign-off's function checks
--------------------------

On the build of run signoff-12 (layouts unchanged, since no RTL changed), with
the sources of commit eba3ab9 (the parity depth rounds alone), ``signoff run
... --only bench,coverage,mutants,gatesim`` passed for releases 1.1.2 and 1.0.2,
with only the two all-draw survivors left::

   PASS  mutants      2 of 2 items passed, 346 s
           note: survivor 8 (all): .../eco/src/rtl/lsu_miss_table.sv:99: u_miss_table.g_entry[0].entry_line is never reset
           note: survivor 19 (all): .../eco/src/rtl/lsu_pipe.sv:972: u_pipe.joined stuck at 1 in 'end else if (joined) begin', in the logic of u_pipe.switch_join

The whole runs on the final bench are run signoff-13.
