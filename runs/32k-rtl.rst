32k-rtl: RTL and bench patches of the 32 KB derivative
======================================================

The patches of ``32k/`` (``set512_rtl.patch``, 127 lines added and 126 removed;
``set512_tb.patch``, 87 and 87) applied by ``make 32k-sources`` to release
1.1's patched sources, then the bench in the simulator (``make 32k-bench``),
lint (``make 32k-lint``) and sign-off's lock, design, bench, coverage, mutants
and faults checks on ``signoff/uvira_lsu_32k.toml``, each with an output folder
of its own.

Results
-------

Every one of the twelve runs ends in BENCH PASS, in the simulator (16 s) and in
sign-off's bench check (6.6 s of runs, 80 s with the build). Lint is clean.

=============================  ============  ============
Figure                         Release 1.1   Release 1.6
=============================  ============  ============
hits per kcycle, four ways     1,000         1,000
hits per kcycle, three ways    1,000         1,000
hit latency (cycles)           4             4
switch latency (cycles)        3             3
``mbist_done_cycles``          5,137         10,257
``mbist_ready_cycles``         5,394         10,770
ready after reset release      259 edges     515 edges
cycles of ``+test=lru``        90,698        157,523
cycles of ``+test=workload``   23,706        32,043
=============================  ============  ============

Coverage: 99.77% of lines (1,323 of 1,326) and 99.78% of branches (449 of
450); what is missed is the saturation of a counter whose bytes are all ones
(``lsu_csr.sv``, lines 343 to 345). Mutants: 28 of 30 over all modules and 20 of
20 in control logic. The survivors, mutants 8 (a miss-table entry's line
register without its reset) and 20 (``joined`` stuck at 1 where it sets
``switch_join``), lie off the patch's lines. On the patch's lines
(``scripts/patch_mutants.py``)::

     13 all      caught     test=resets                  lsu_sram_data.sv:19 bist_en stuck at 0
     14 all      caught     test=resets                  lsu_sram_tag.sv:19 u_mbist.address[6] stuck at 0
     19 all      caught     test=parity_pair             lsu_pipe.sv:896 tag_capture bit 14 stuck at 1
    108 control  caught     test=parity                  lsu_pkg.sv:45 parity over 19:0 stuck at 1
    4 of 50 mutants on the patch's 127 added lines

The faults check passes: with ``eco/faults/way_mask_victim.patch`` planted, the
patches apply without offset or fuzz and ``+test=hits +way_disable`` fails
(memory byte 0x10020400 holds 0xDB in place of 0xB2), as do
``+test=way_disable``, ``+test=mbist_fault +way_disable`` and ``+test=lru
+way_disable``.

What failed on the way
----------------------

With the parity behind case of ``+test=parity_pair`` moved to sets 0x1E2 and
0x62, bit 7 of ``recent_set`` inverted (mutant 21) survived. The case keeps
release 1.1's sets 0xE2 and 0x62, and the replace case moved to 0x9D and 0x19D,
so that both top bits of the set compares are exercised.

Weaknesses
----------

- The workload's power window counts 11,605 accesses in the project's
  simulator and 10,336 in sign-off's build, where release 1.1's differ by 14.
  Switches, refills and write-backs agree within one; the accesses that differ
  are those dropped in flush windows. Both runs pass, and the power figure is
  sign-off's.
- Only set 0x19D takes set bit 8 through the parity paths; the replacement run
  and the workload cover the upper half of the sets elsewhere.
- The memory test's duration check is exact (10,257 cycles), as release 1.1's
  was, so any added cycle in the test fails it.
- Firmware that reads only PARITY_LAST bits 7:0 gets the set modulo 256; bit 11
  holds set bit 8.
