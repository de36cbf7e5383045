trace-02: the register arrays of release 1.3, traced on its databases
=====================================================================

``scripts/trace_arrays.tcl`` (in ``make trace`` and ``make compact-trace``) on
the layout of release 1.3 (commit 2dcfa23, rebuilt on this machine: its
6_final.def has the sum d28105c7... of run signoff-06) at synthesis
(``1_synth.odb``), global placement, global route and the final database, and
alike on release 1.0's layout from the same commit (6_final.def 7ff0687d...).
``scripts/probe_lru_split.tcl`` ran on the derivative's floorplan database.
Run before any change of release 1.4. The arrays' cells are found by
``flow/array_cones.tcl``, whose kinds the specification's section on release
1.4 defines.

LRU array
---------

Release 1.3, global route::

    arrays: lru          registers cells  1792  area    113801 um2
    arrays: lru          all       cells 13589  area    219704 um2
    arrays: lru          in  nets   72  u_refill.sweep_busy 28, u_mbist.macro_block 28, u_refill.beat_last 27, ...
    arrays: lru          out nets   76  macro u_tag_w1 31, macro u_tag_w3 28, macro u_tag_w0 28, macro u_tag_w2 19, ...
    arrays: lru          all       area by part, um2: band-east 65560, band-middle 4418, band-west 555, channel-A-east 49402,
                         channel-B-east 64119, channel-B-west 21657, gap 1043, tag-strip-east 12316, ...
    arrays: lru          passages, nets of its cells: channel-B-mouth 14, east-strip-row-w1 22, east-strip-row-w2 36,
                         gap-row-w1 231, gap-row-w2 227

Final database, the clock gates against their registers::

    arrays: lru          gates     32 gates; gate to the middle of its registers median 15, most 638 um;
                         registers' box half-perimeter median 258, most 742 um

Release 1.0 had the array in its west region's south part and channel B's west
half (60,055 and 92,300 um2), with 316 of its nets through its wider channel B
mouth and none beside its macro rows.

The split probe (``c13_lru_split``)::

    lru-split: parts one:0-31               nets that reach part outside and another  185
    lru-split: parts west:0-15 east:16-31   nets that reach part west and another 818, part east 760
    lru-split: parts band:0-15 north:16-23 south:24-31
                                            nets that reach part north and another 577, part south 590

The other arrays
----------------

.. list-table:: Release 1.3 after repair, global route
   :header-rows: 1
   :widths: 18 14 40 28

   * - Array
     - um2
     - Where
     - Passages (nets)
   * - store buffer
     - 53,532
     - west region (at the band 34,512, south 10,768, north 7,836)
     - channel B's mouth 29
   * - miss table
     - 35,856
     - channel A west 24,812, band west 9,506
     - gap column beside way 1 34, east strip 14
   * - response queue
     - 32,519
     - west region's south 18,561, channel B west 13,414
     - channel B's mouth 160
   * - write-back buffer
     - 20,960
     - channel A 9,638, channel B 5,639, set-backs 3,500
     - gap column 296 and 277

Fill by part after repair: west region 54.1% at the band's height and south,
55.1% north; band east 57.7%, band west 59.3%; channel A 56.3% east and 50.7%
west; channel B 57.1% east and 45.7% west; the tag strips 29.1% and 25.6%.

Findings
--------

- The LRU array is 29% of the logic after repair and stands in three parts of
  the die that the macro rows of ways 1 and 2 divide: 458 of its nets take the
  gap column beside those rows and 58 the east strip. Its boundary is narrow
  (72 nets in, 76 out), but a split of the array sends 577 to 818 nets between
  its parts, so it has to stand in one piece.
- The response queue stands on both sides of channel B's mouth (160 nets
  through it), the write-back buffer in both channels (296 and 277 nets in the
  gap column, against 174 and 170 in release 1.0).
- The store buffer and the miss table are where their connections put them,
  with few passage nets.

The figures are in ``build/compact/reports/trace/arrays_*.txt`` and
``build/reports/trace/arrays_*.txt`` of such a run.
