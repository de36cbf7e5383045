way-disable-01: the way-disable ECO on the routed database of release 1.0
==========================================================================

Release 1.1 adds the WAY_DISABLE register (*uvira-lsu specification*, section Way
disable) as an ECO on the routed database of release 1.0, which ``make`` rebuilds
byte for byte from the release's RTL and scripts (the final DEF and netlist of a
rebuild had the same SHA-256 sums as before it). The RTL change is
``eco/way_disable_rtl.patch`` and the bench change ``eco/way_disable_tb.patch``,
both applied to a copy under ``build/eco/src``. The netlist patch is
``eco/way_disable_netlist.tcl``, a list of database edits, and
``eco/way_disable.tcl`` places the new cells alone with every start cell locked,
runs an incremental global route after removing the wires of every touched net,
then detailed route, antenna repair, fill and global connection, and writes a
database after each step. The ECO's configuration is
``signoff/uvira_lsu_way_disable.toml``. The whole sign-off of the ECO's layout in
the working copy gave::

   SIGNOFF PASS uvira_lsu_way_disable: 32 passed; not applicable: levels, record

Patch
-----

The patched RTL's synthesis keeps every register of release 1.0 by name and
polarity and adds twelve: ``aw_ways``, ``w_lane``, ``way_disable_config[3:0]`` and
``ways_written`` on ``clk_cfg``, and ``way_disable_core[3:0]`` and
``cache_swept`` on ``clk_core``, all in ``lsu_csr``. Reading the patch gives the
release registers whose next state changes: ``bresp_error`` and
``s_axil_rdata[3:0]`` in ``lsu_csr``, and ``s3_waiting``, ``s3_committed`` and
``hold_select`` of each way in ``lsu_pipe``. The netlist patch gives the new
registers the synthesis names and builds their inputs, and puts one gate in front
of the D pin of each changed register, from nets that exist by name in the start
database: ports behind their port buffers, register outputs and the sources of
the output port buffers. Sign-off's equiv check (against the patched RTL's
synthesis) and rtl check (against the patched RTL) prove the result, and
``make eco-equiv`` proves that synthesis equal to the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Cells added
     - Count
     - Cells
   * - registers (``sg13g2_sdfrbpq_1``)
     - 12
     - the new registers, stitched into the scan chains
   * - write decode, handshake and refusal
     - 33
     - address match, held address and strobe, write go, written bits, the
       all-ways, reset, sweep, test and first-access refusal, SLVERR into
       ``bresp_error``
   * - the two copies and the mask
     - 26
     - restore of each copy from the other, load of the core's copy, the OR
       of both for each way, and four delay cells (``sg13g2_dlygate4sd1_1``)
       that keep hold across the crossing's window
   * - read of address 0x34
     - 7
     - address match and four ``sg13g2_a21o_1`` into ``s_axil_rdata[3:0]``
   * - S3 qualifiers
     - 12
     - an OR into ``s3_waiting`` and ``s3_committed`` and a ``nor2b`` into
       ``hold_select`` for each way
   * - fanout buffer
     - 1
     - ``w_full`` drives eight loads already, so a buffer takes one of them and
       the patch's six
   * - total
     - 91
     - 12 registers, 74 gates of the function, 4 delay cells, 1 buffer

No cell is removed, resized or moved. The netlist edits touch 148 nets (82 new,
66 existing that gain a load or lose a D pin), and the new registers join 27
clock, reset and scan-enable nets of their domains, each the nearest with room
under the Liberty fanout limit of 8: 175 nets lose their wires and are routed
again. The configuration's goals follow from this: ``cells_added`` at most 91,
``cells_removed``, ``cells_resized`` and ``cells_moved`` 0, and
``nets_rerouted`` at most 350, the 175 and one neighbour each that the detailed
router may take up. Sign-off measured 280 nets rerouted.

The new ``clk_cfg`` registers end scan chain 7 and the ``clk_core`` ones end
chain 1, ahead of the chains' output buffers, which are freed from their
dont-touch for the edit alone. Chain 1 then holds 872 flops and chain 7 60, and
the scan check shifts clean through all eight chains of the ECO's netlist.

Before and after
----------------

Slack is sign-off's worst over the slow, typical and fast corners in each mode
(release 1.0 from a slack run on the rebuilt release layout, 1.1 from this run).

==========================================  =====================  =====================
figure                                      release 1.0            release 1.1
==========================================  =====================  =====================
setup, func / mbist / shift                 +0.237 / +0.237 /      +0.237 / +0.237 /
                                            +19.320 ns             +19.320 ns
hold, func / mbist / shift                  +0.027 / +0.027 /      +0.027 / +0.027 /
                                            +0.027 ns              +0.027 ns
output setup, func and mbist                +1.391 ns              +1.395 ns
output hold, func and mbist                 +0.157 ns              +0.155 ns
crossing paths, hold (fast) / setup (slow)  +0.077 / +2.004 ns     +0.076 / +1.991 ns
IR drop at 1.25 times the power virus       5.82 / 6.00 mV         5.83 / 6.01 mV
power, power virus window                   46.4 mW                46.5 mW
global route overflow                       67 tracks in the       17 tracks in the
                                            first route, 19 at     incremental route of
                                            the end                175 nets, 2 edges
                                                                   over by 4 at the end
DRC (deck without the extra rules), LVS     clean                  clean
cell area                                   718,850 um2            720,623 um2
wire length                                 4.40 m                 4.43 m
==========================================  =====================  =====================

The worst paths of both layouts are the same: a data macro's read into its capture
register for setup, and a refill beat into a data macro for hold. The twelve S3
qualifier registers, into whose D pins the mask now enters, keep ample slack on
the flow's own extraction (``scripts/endpoint_slack.tcl``, functional mode):

=================  ============================  ============================
registers          setup, slow, 1.0 to 1.1 (ns)  hold, fast, 1.0 to 1.1 (ns)
=================  ============================  ============================
``s3_waiting``     2.12 to 2.66, 1.44 to 1.97    0.33 to 0.40, 0.58 to 0.65
``s3_committed``   2.45 to 3.46, 2.22 to 3.22    0.33 to 0.58, 0.38 to 0.52
``hold_select``    2.54 to 3.02, 1.02 to 1.46    0.41 to 0.44, 0.69 to 0.73
=================  ============================  ============================

Tests and mutants
-----------------

The release bench now catches mutant 101, which lengthens the guard before the
memory test hands the macros back by two cycles: its macro models check the
guard cycles around each change of ``A_BIST_EN``, which a longer guard still
keeps, and the clean test of ``+test=mbist_fault`` fails when ``mbist_done``
takes more than 5,137 cycles, which the mutant's 5,139 do. A copy of the RTL
without the guard fails the models' check. Release 1.0's configuration then
caught 28 of 30 mutants and all 20 of the control draw, and its gate simulations
passed with the new checks (a function-group run in the working copy).

The ECO's bench (``eco/design.json``, twelve runs) passes on the RTL, both
netlists from four starts each, and reaches 99.4% of lines and 99.6% of branches. The hit goals hold with one
way disabled: 1,000 accesses per 1,000 cycles, a hit latency of 4 and a switch
latency of 3 cycles. The fault ``eco/faults/way_mask_victim.patch``, which takes
the mask out of the committed-store marks so that a disabled way can be chosen as
the victim, fails the bench (faults check). A copy whose disabled way can still
hit fails ``+test=mbist_fault +way_disable`` only, because with writes taken only
after a sweep a disabled way holds no valid line unless its tag macro is faulty.

Mutants: 28 of 30 caught (93%, and one more proved equivalent), 20 of 20 in control logic; the survivors are mutants 8 and 18 of release 1.0. Of the ECO run's mutants, these fall on the patch's lines
(``scripts/patch_mutants.py``)::

     29 all      caught     test=parity_pair             .../rtl/lsu_pipe.sv:826: u_pipe.check_ways[0] inverted in
        'check_ways | way_disable', in the logic of u_pipe.s3_committed
   1 of 51 mutants on the patch's 77 added lines

What failed on the way
----------------------

- The first specification let a way be disabled while in use and kept the
  register in the register domain alone. The review found that a dirty victim
  could be read from memory before its write-back, and that ``rst_cfg_n`` alone
  re-enabled a way whose stale lines could then hit twice (rows W1 to W3 of the
  design review). Writes are now taken only between a sweep and the first access,
  and the mask is held in both domains.
- The bench found that ``rst_cfg_n`` alone and a later ``rst_core_n`` alone still
  cleared both copies (W7). Each copy is now restored from the other, which adds
  nine cells.
- equiv failed twice on registers whose next state differs only in unreachable
  states: ``command`` took the new register's refusal (the RTL now keeps the two
  refusals apart), and the restore of the register domain's copy came after a
  write in the netlist but before it in the RTL (the netlist now follows the RTL).
- Gates named like their output nets stopped the frozen check's netlist reader,
  and new registers named without the database's escaped brackets left their
  parasitics unattached. The gates now end in ``_gate``, and the registers keep
  the escaped names.
- A first ECO target passed the ECO's design file to the views' sub-make, which
  resynthesized the patched RTL as the release's netlist and ran the whole flow
  into the ECO's variant. The release's layout was rebuilt from its own RTL, with
  the same DEF and netlist sums, and the ECO's targets now name the release's
  results directly.
- With the cells placed at the mean of every pin on their nets, the request's
  valid reached ``cache_swept`` through about 1.5 mm of wire, with 0.065 ns to
  spare against the port budget. Cells are now placed between the drivers of
  their inputs and the loads of their output, and the three gates of that path
  have double drive, which gives back the release's worst setup of +0.237 ns.
- The fast-corner hold of the core's copy, loaded from the register domain, was
  0.03 to 0.06 ns at the layout's estimate, within the crossing's 0.1 ns window.
  A delay cell in front of each copy gives 0.11 to 0.15 ns.

Not checked or open
-------------------

- The DRC runs without the kit's extra rules, as for release 1.0.
- A write in the first two ``clk_cfg`` cycles after ``rst_cfg_n`` is released is
  answered SLVERR (W9). No run isolates it.
- In ``+test=resets`` of the release bench, the step that resets the core domain
  in mid-traffic reloads the programs without resetting the threads' PCs, so
  until that reset only parking loads run. The ECO's reset runs append real
  traffic, and the release run is left as it is.
- The ECO's ``make reports`` takes the clock tree stage and the global placement
  of release 1.0, which the ECO starts from.
- The gap-column report of this run routed the final layout afresh, where every
  net already has wires, so its global route table read no demand and it passed
  without measuring the gap column. The overflow above is the ECO session's own.
  The report now reads the ECO's incremental global route and fails on a route
  without demand (run way-disable-02).
