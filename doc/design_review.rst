uvira-lsu design review
=======================

The plan was reviewed before any design work by working concrete cases through
it and recomputing its budgets. Each row gives a case that fails in the plan as
reviewed, its severity, the fix now in *uvira-lsu specification*, and the run or
check that covers it. Runs are testbench runs chosen by ``+test=NAME``. A second
review of the changed architecture gave cases S1 to S6, a reading of the
signed-off layout of run signoff-02, as a chip team would read a hand-off, gave
cases L1 to L6, and a surviving mutant gave L7. The way-disable change of
release 1.1 was reviewed from the requirements and its own specification alone,
which gave cases W1 to W6, and its testbench found W7 to W9. The compact
derivative of release 1.2 was reviewed from the requirements and its own part of
the specification alone, which gave cases C1 to C11; its layout revisions of
releases 1.3 and 1.4 were reviewed likewise from their own sections, which
gave cases C12 to C23 and C24 to C35. The 150 MHz grade of release 1.5 was
reviewed from the requirements, the grade's own and its section of the
specification alone, which gave cases F1 to F9. The 32 KB derivative of release
1.6 was reviewed likewise from the requirements and its section of the
specification alone, which gave cases K1 to K10. The low-power plan of release
1.7 was reviewed from the requirements and its section of the specification
alone, which gave cases P1 to P11. The mend of the register block's resets in
releases 1.0.1 to 1.7.1 gave cases D1 to D3, and its review D4 to D16. The
write-window mend of releases 1.0.2 to 1.7.2 mends case D4, and reasoning from
its RTL gave cases D17 to D20; it was not reviewed apart.


First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A store misses and a younger load of its thread, already in S3 when the
       flush is applied, misses too and overwrites the restart PC. The store is
       lost. The request accepted while the flush travels to the core is
       never flushed.
     - serious
     - The thread is marked waiting at S3. Every operation of a waiting thread
       is discarded at any stage, S0 included, and the thread is made ready only
       when none is left.
     - ``+test=flush``, a miss followed by loads, stores, fences and misses of
       its thread in each of the next one to six cycles
   * - R2
     - A miss reserves a way that holds a clean line. Another thread stores to
       that line, which still hits, and the refill then overwrites the way, so
       the store never reaches memory.
     - serious
     - A hit on a reserved way switches the thread out until the fill ends, and
       its reissue misses. The victim slot (case S1) removes the stale tag before the
       read is sent.
     - ``+test=flush``, a fill held back 40 cycles while another thread loads
       and stores the victim line
   * - R3
     - A lookup reads the tags just before another thread's refill writes them,
       misses on the old tags and fetches the line into a second way. If the
       finished entry lingers, the thread joins a fill that has already woken its
       waiters and waits forever.
     - serious
     - A tag write in a lookup's slot is read through, and one in the next slot
       is held one cycle and bypassed into S3. A thread that joins a fill ending
       in its S3 cycle is made ready at once.
     - ``+test=flush``, the refill's last beat swept from eight cycles before to
       six after a load of the same line, each line read once
   * - R4
     - With stores entering the buffer at acceptance, back-to-back stores of one
       thread hold four entries. At ``SB_DEPTH`` 2 or 3 the third store of a
       burst finds the buffer full and costs a thread switch.
     - serious
     - Stores enter the buffer at S3 and are forwarded from the pipeline until
       then. ``ex_req_ready`` falls before a buffer can overflow.
     - ``+test=hits``, store bursts with refills inside, at most one lost cycle
       per refill, at the default ``SB_DEPTH`` of 2. Other depths are not run,
       because the testbench has no parameter for them
   * - R5
     - Queued dirty-bit updates get only idle slots, because every lookup reads
       all four tag macros. Stores at a 16-byte stride to clean lines then run at
       half rate.
     - moderate
     - A dirty-pending flop per line, written into the tag word by a bit-masked
       write when its tag macro is free. Parity leaves out the dirty bit, which
       is stored twice.
     - ``+test=hits``, stride-16 stores and a 1:1 load and store mix to clean
       lines at 1,000 per kcycle, and write-back of a line whose dirty bit may
       still be pending
   * - R6
     - Four misses are outstanding and the slave interleaves beats of two IDs.
       With one line buffer the unit holds ``m_axi_rready`` low for one ID while
       the other's second beat never comes.
     - serious
     - Each beat is written into its bank of the victim way as it arrives. No
       buffer is shared between fills.
     - ``+test=axi``, a memory model that reorders and interleaves read IDs,
       four concurrent misses, no-progress watchdog
   * - R7
     - A test starts while a load, drain or refill still drives ``A_MEN`` next
       to the ``A_BIST_EN`` change, and a fill that lands during the test is
       lost. After a checkerboard background the tag words read valid, and a
       later load hits test data.
     - serious
     - The test waits until nothing is outstanding, ``A_MEN`` is low a cycle
       either side of each ``A_BIST_EN`` change, and the sweep runs afterwards.
       The contents are stated as lost.
     - ``+test=mbist_fault``, started by pin and by register with fills, a
       write-back and committed stores pending. The guard cycles at the wrappers
       are not checked by the testbench
   * - R8
     - A command kept as a level survives a reset of one domain and starts the
       test in mid-traffic or at the release. A one-cycle core event that falls
       on a ``clk_cfg`` edge is not counted on ``clk_cfg``.
     - serious
     - Commands cross as one-cycle ``clk_cfg`` pulses taken once and cleared by
       either reset, CMD answers SLVERR while the core is in reset or sweeping,
       each domain ignores the other in reset, counters run on ``clk_core``.
     - ``+test=resets``, each reset alone in mid-traffic after a
       register-started test, counters against the testbench's count, an access
       in the first cycle after each reset
   * - R9
     - A parity error in another way of a set leads to a line held in two ways,
       or to a reserved or committed-store way being overwritten. A read answered
       SLVERR installs garbage or is fetched forever, and write errors have no
       defined outcome.
     - serious
     - A parity error invalidates its way and is logged with its dirty state.
       A load that lost dirty data returns ``ex_rsp_error``. A failed read
       installs nothing and answers the reissue once with an error. Write errors
       are logged. Errors can be injected.
     - ``+test=parity``, injected errors on clean, dirty, reserved and
       committed-store ways. ``+test=axi``, SLVERR and DECERR on either beat,
       joined misses included. ``+test=parity_pair``, bad words of one way and
       of two ways in back-to-back lookups, each counted once and invalidated
       once, and in the bench of releases 1.0.2 to 1.7.2 rounds of three to
       seven bad words in each way, with requests held back while two or more
       invalidations wait in the backlog (run bench-01)
   * - R10
     - With Metal5 running east to west and TopMetal1 carrying the grid, a macro
       row can be crossed only on Metal2 and Metal4. The planned gap of 40 um gave
       166 tracks for about 260 signals, and the tag pairs blocked it in the
       band.
     - serious
     - A gap column of 200 um over the full height, tag pairs on either side of
       it and set back 40 um from it, and the west region narrowed to what
       remains.
     - floorplan check (gap width, clear column). ``make reports`` on the
       layout of run signoff-03: at most 77% of the gap's Metal4 tracks in
       guides (way 1 row), no overflow in the gap column
   * - R11
     - Sized from the first synthesis before the scan swap, the choice of
       ``SB_DEPTH`` and the hold cells, the outline reaches 56% utilization and
       the gap shrinks to 39 um.
     - serious
     - The outline is sized at RTL freeze from the scan-swapped netlist at the
       chosen ``SB_DEPTH``, with a stated hold allowance.
     - outline sized at RTL freeze with the hold allowance: 48.0% utilization
       after the scan swap, 51.9% with the allowances. Floorplan check on the
       routed layout of run signoff-03
   * - R12
     - The first tap stood east of the west region. The west region's current
       reached it over 535 um of Metal5 fed from one end, needing 15% of
       the layer where the corridors meet.
     - moderate
     - The five taps are spaced evenly along the north and east edges as one
       path, the first over the west region with a trunk down to the keep-out.
     - ``make reports`` on the layout of run signoff-03: 4.65 mV on VDD and
       4.76 mV on VSS at the west port registers, against 19.2 mV, with the
       workload's activity
   * - R13
     - The strip between facing tag macros has 68,700 um2 after halos, and the
       plan put about 94,000 um2 of LRU flops, multiplexers, capture and compare
       there.
     - moderate
     - Only tag capture, compare and parity sit in the strip. The LRU and dirty
       flops go elsewhere in the band.
     - ``make reports`` on the layout of run signoff-03: densest 20 um bin of
       the tag strips at global placement 44.2%, against 60%


Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A clean victim keeps its tag until beat 1. If beat 0 is written and beat
       1 fails, the old line hits with the new first doubleword.
     - serious
     - Every victim is invalidated in its victim slot, before the read and any
       beat.
     - ``+test=axi``, SLVERR on beat 1 over a clean victim, then loads of the
       old lines
   * - S2
     - Another thread's miss evicts a line before its waiting thread reissues,
       possibly forever. A set whose ways are all reserved or hold committed
       stores gives no victim.
     - serious
     - A filled way is protected until each waiting thread has reissued. A miss
       with no eligible way waits, switched out, until a fill, a protection or a
       drain ends.
     - ``+test=flush``, the record walk in a set whose other ways wait on held
       fills
   * - S3
     - A flushed thread's request, held under ``ex_req_ready`` low, is accepted
       after the thread is ready again and runs ahead of its reissued miss.
     - serious
     - The core withdraws the request after the first edge at which it samples
       the flush (*uvira-lsu interface*, section Handshakes).
     - ``+test=flush``, flushes that meet a waiting request, checked by the
       core model
   * - S4
     - After ``rst_core_n`` alone, the interconnect returns responses of
       cancelled transactions.
     - serious
     - The attached interconnect port is reset with ``rst_core_n``, a rule of
       integration.
     - ``+test=resets``, with the memory model reset by ``rst_core_n``
   * - S5
     - The thread state after reset is undefined between core and unit.
     - moderate
     - The core starts thread 0. Threads 1 to 3 are ready at ``BOOT_PC``.
     - ``+test=resets``, the first restart of each thread checked at
       ``BOOT_PC``
   * - S6
     - At ``SB_DEPTH`` 2 a burst of three stores followed by loads of the same
       bank needs a third committed entry before any drain slot appears.
     - serious
     - One overflow entry at ``SB_DEPTH`` 2, shared by all threads and included
       in forwarding, drain order and the victim check.
     - ``+test=directed``, bursts of three stores of one thread followed by
       loads of the same bank, one access per cycle and no thread switch


Review of the signed-off layout
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Every run expects ``mbist_fail`` low, so a controller whose compare or
       fail flag is broken passes all twelve macros. The mutant of
       ``failed[6]`` stuck at 0 survived.
     - serious
     - The bench's macro models can return one stuck bit, and a run plants a
       bit stuck at 0 and at 1 in a data and a tag macro. The failing case is
       stated in the specification, section MBIST.
     - ``+test=mbist_fault``, in CI and on both netlists in sign-off's gate
       simulation; the mutant is caught
   * - L2
     - The crossing paths were timed with both clocks in phase at the pins. A
       chip tree that brings ``clk_cfg`` 50 ps late can break hold on a
       crossing path, and no Liberty model holds those paths.
     - serious
     - A window of 0.1 ns either way, added to the uncertainty of the crossing
       paths in every mode, and the layout repaired to it. The window is a rule
       of integration.
     - sign-off's slack check in every mode, and ``make reports``
       (report-crossings), runs real-13 and signoff-03: at least +0.077 ns of
       hold and +2.004 ns of setup on the crossing paths
   * - L3
     - The kit's well deck marks NW.b1 inside eight macros, with the cause
       unknown.
     - moderate
     - None needed. The merged GDS is clean under the deck. The marks lie in
       the copy that the drc check writes with the macros as black boxes.
     - run real-10, the deck on the merged GDS and on copies reduced to
       macros, cells and wiring
   * - L4
     - Global routing leaves overflow at macro corners, where no overflow was
       asked for.
     - minor
     - Rows aligned to the gcells removed the corner overflow on the netlist
       of signoff-02, but raised it on the current netlist, and were
       reverted. The rest lies at the channel mouths of the east column, on
       the first strap column, and stays unmet.
     - runs real-12, real-13 and signoff-03: 19 tracks at the end of global
       routing, none in the gap column; the detailed router leaves no
       violation
   * - L5
     - Two surviving mutants were judged equivalent by reading alone.
     - moderate
     - Mutant 18 is proved equivalent in two steps. Mutant 8 differs only for
       read beats that the interface forbids and stays an unproved survivor.
     - run real-11, ``make mutant-equiv-*``
   * - L6
     - The drop was stated against 1.6% at the workload's power, not against
       the specification's 24 mV per rail at 1.25 times the power virus.
     - minor
     - The drop files of sign-off are scaled by 1.25, since a static drop is
       linear in the current, and reported with the tap currents.
     - ``make reports`` (report-ir-result) on the layout of run signoff-03:
       5.82 mV on VDD and 6.00 mV on VSS at 1.25 times 46.4 mW
   * - L7
     - The bench checked neither the guard cycles at the macro pins nor the
       length of a memory test, so mutant 101, which lengthens the guard before
       the BIST port is released by two cycles, survived.
     - moderate
     - The bench's macro models check that ``A_MEN`` and ``A_BIST_MEN`` are low
       at the rising edges either side of each change of ``A_BIST_EN``, once
       ``rst_core_n`` has been applied and released. The clean test of
       ``+test=mbist_fault`` fails when ``mbist_done`` takes more than 5,137
       cycles, because a longer guard still keeps the datasheet's rule.
     - ``+test=mbist_fault``: mutant 101 is caught by the bound, and a copy of
       the RTL without the guard by the models' check

Way disable (release 1.1)
-------------------------

Runs named with ``+way_disable`` are those of the ECO's testbench, which runs on the
patched copy of the sources.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - After a reset of both domains the core's first miss fills way 0 before
       firmware can write the register, so a failing w0 macro returns bad data.
       A reset of the register domain alone cleared the register while lines
       were still valid in the disabled way, so a line held in two ways gave a
       two-hot way select.
     - serious
     - The core must send no access from the release of ``rst_core_n`` until the
       write has been answered, and the integration notes say how. The mask is
       kept in both domains and only a reset of both clears it.
     - ``+test=way_disable``, resets of each domain alone in mid-traffic with
       an access in the first ready cycle. ``+test=mbist_fault +way_disable``,
       the faulty-way run
   * - W2
     - A way is disabled while it holds a dirty victim whose write-back waits.
       Another thread's load of that line now misses and reads memory before
       the write-back, so the cache holds the old data.
     - serious
     - A write is taken only from the end of a sweep until the first access is
       accepted, so no way changes while it holds a line or while work is in
       flight.
     - ``+test=way_disable``: writes refused with clean and dirty lines, a
       committed store, and a fill and a write-back held at the port, and a
       write swept across the first access after a sweep
   * - W3
     - The specification did not say whether the mask or a refill tag held by
       the tag-write bypass wins in S3, so a store could hit a disabled way.
     - moderate
     - The bypass select of a disabled way is held off, and the specification
       says so. With the rule of W2 no fill can be in flight anyway.
     - ``+test=mbist_fault +way_disable`` with a faulty tag macro in the
       disabled way. A copy whose disabled way can still hit fails this run
   * - W4
     - A write between a test being taken and the test running was OKAY under
       one rule and SLVERR under the other.
     - minor
     - Both rules are keyed on mbist_busy, from the start being taken until the
       sweep after the test ends, and STATUS bit 0 says so.
     - ``+test=way_disable``, writes refused from the start of a test to the end
       of its sweep
   * - W5
     - All ones written with ``s_axil_wstrb[0]`` low matched no row of the
       register's table.
     - minor
     - The row reads "whatever the data": no change, OKAY.
     - ``+test=way_disable``, register part
   * - W6
     - The mask's own path and the S3 qualifiers' endpoints had no stated
       budget, and a phase window could have been taken as a second cycle.
     - minor
     - The mask's paths are ordinary one-cycle ``clk_core`` paths with no
       exception, timed with the crossing's window.
     - run way-disable-01, slack of the qualifier registers before and after
   * - W7
     - ``rst_cfg_n`` alone and, later, ``rst_core_n`` alone cleared both copies
       one after the other, and firmware could not write again before the
       core's first access.
     - moderate
     - Each copy is taken back from the other after a reset of its domain
       alone.
     - ``+test=way_disable``, ``rst_core_n`` then ``rst_cfg_n``
   * - W8
     - A write whose response is lost to ``rst_cfg_n`` still acts through the
       core's copy, where the specification said the register is 0.
     - minor
     - The specification gives that outcome, and firmware reads the register
       back after such a reset.
     - ``+test=way_disable``, the response waiting at ``rst_cfg_n``
   * - W9
     - A write in the first two ``clk_cfg`` cycles after ``rst_cfg_n`` is
       answered SLVERR, because STATUS bit 0 arrives through the synchronizer.
       CMD behaves the same in release 1.0.
     - minor
     - None. The specification states it.
     - not isolated by a test: the bench's write in that window is refused for
       another reason as well



Compact derivative (release 1.2)
--------------------------------

The layout runs named below are recorded in runs/, and ``check_floorplan`` is the
floorplan and scan check of ``make signoff`` and CI.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A 17.03 um trunk under the first north tap at x 348.90 would run from
       x 340.39 to 357.42 over the full height, 6.65 um into the fuse keep-out,
       and the plan did not say where the west region's straps end.
     - serious
     - The plan gives the trunk pair's halves: VDD at x 329.84 to 346.90 ends at
       the keep-out's edge, VSS at 350.90 to 367.96 runs beside it. Every grid
       shape of the west region ends at the keep-out, whose TopMetal1 to Metal1
       blockages the grid keeps to.
     - ``check_floorplan``, fuse keep-out straps, on the placed and the routed
       layout; passed in runs compact-03 and signoff-05
   * - C2
     - The west region's area counted a 10.64 um strip beside the keep-out that
       holds no row, and the keep-out's top edge of 290.46 um is off the row grid.
     - minor
     - The flow removes rows under 24 um, the region is counted from the row edge
       at 291.06 (361,300 um2), and the plan says the keep-out ends 0.6 um short
       of that row edge, as in release 1.0.
     - ``check_floorplan``, fuse keep-out rows and cells; passed in run
       signoff-05
   * - C3
     - The response path from way 3's capture registers (about y 140) to the
       lowest west port runs about 540 um around the keep-out, not 400 um.
     - minor
     - The plan gives 420 um for way 2 and 540 um for way 3, against 560 um in
       release 1.0.
     - setup in ``func`` at the slow corner, sign-off of the derivative; +0.090
       ns in run signoff-05
   * - C4
     - The cells of the region table summed to 711,200 um2, not the 718,800 um2
       stated, since the gap column's 7,700 um2 were left out.
     - minor
     - The table has a gap column row, and the density is 51.7%.
     - none needed
   * - C5
     - The table counted release 1.0's placed cells, 6% below the outline's
       allowance, so the overflow of the west region into the mouths is
       understated (about 55,000 um2 rather than 37,500).
     - moderate
     - The plan gives both figures and the mouths at 54 to 57%. The density map
       at global placement decides.
     - ``check_floorplan`` utilization and strip density, passed in run
       signoff-05; the global route overflow of the derivative, unmet there (540
       tracks, ``signoff/pending``)
   * - C6
     - 350 rows reach only 60.4%, so 60% needs 351 rows (2,914,186 um2), and
       release 1.0's die is 3,336,587 um2, not 3,336,567.
     - minor
     - Corrected: 60% cannot be reached within the limit, the saving is
       455,474 um2 (13.65%).
     - ``check_floorplan`` die area; passed in run signoff-05 (2,881,113 um2)
   * - C7
     - A rail drop grows with the square of the distance between its feeds, so
       doubling the column strap pitch can quadruple the 0.8 mV part, not double it.
     - moderate
     - The estimate is 8.0 + 3.2 = 11.2 mV, still within the 12 mV target, and is
       checked by the flow's drop estimate at placement and by sign-off.
     - sign-off's IR drop on the derivative, ``make reports`` (report-ir-result);
       10.56 mV at 1.25 times in run signoff-05
   * - C8
     - The trunk formula with L = H does not show the east taps' trunks, which
       would drop 12.8 mV if they ran west over W.
     - moderate
     - The plan states that the east pair runs north and south along the east
       edge over the full height, joining the two east taps, so L = H holds.
     - sign-off's IR drop, tap map; passed in run signoff-05
   * - C9
     - GRID_POWER_W of 0.058 sizes the trunks for 58.0 mW, not the 58.125 mW of
       1.25 x 46.5 mW, 8.02 mV rather than 8.
     - minor
     - Set to 0.058125, trunks of 17.06 um.
     - none needed
   * - C10
     - The leaf buffer spacing of 34 um averaged the flops over the whole west
       region, and the claim that the band's density falls was false (31% to 37%).
     - moderate
     - The plan gives the spacing within a dense patch of flops at the 60% bound
       (about 29 um, as in release 1.0) and says that part of the store buffer
       moves into the mouths with its leaf buffers. The band's rise is stated.
     - clock skew and insertion of the derivative's tree (``make reports``,
       report-clocks), sign-off's clock checks; passed in run signoff-05, with
       insertion about 0.55 ns longer than release 1.0's
   * - C11
     - GRID_MOUTH_CLEARANCE of 40 did not match the 86.64 um of the text, and the
       36 freed vias in the channels were overstated.
     - minor
     - The setting is the least clearance that the script allows, the pairs stand
       86.64 um from the column edges, and at most 32 freed vias fall in the
       channels.
     - ``check_floorplan`` grid layers, passed in run signoff-05; congestion at
       the mouths from global routing, overflowed at channel B's mouth onto the
       west region (run compact-03)


Release 1.3: the derivative's layout revised
--------------------------------------------

The specification's section Release 1.3 was given, with the requirements and
nothing else, to a reviewer with no part in the plan, who worked the track
budgets at each mouth and along the east edge, the read-data path's timing at
the slow corner, the tree's insertion and skew against the derate, and the
drop at the moved cells, each with own calculations in OpenSTA on small
netlists and by hand. The findings and what the plan did with them:

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C12
     - Channel B's mouth gives about 187 tracks after the halo and the router's
       reserves against 395 nets (211%); the LRU array's 208 nets alone fill it,
       and the plan does not act on the array, so its expected overflow was not
       derived.
     - serious
     - The LRU array was held by a region three ways, none of which routed
       (run compact-12). The overflow stays a listed miss in
       ``signoff/pending`` with this cause, and the expected figure is that of
       the release's own global route.
     - runs compact-12 and compact-15; report-gap-column in run signoff-06,
       failed (220 tracks in the gap column; channel B's mouth clear), listed
   * - C13
     - The east strip gives about 35 tracks against 41 and 38 nets; its excess is
       the read data of ways 0 and 1, which a plan without read-data guidance
       keeps there.
     - serious
     - Release 1.3 sets the read-data guidance (``READ_DATA_AT_PINS = fence``), so
       that read data leaves the strip.
     - ``make trace`` on release 1.3's layout, run signoff-06: the read data
       left the strip, but 50 and 44 nets of the LRU array's read and update
       took it, and the east edge keeps 270 tracks of overflow (listed)
   * - C14
     - The gap column's 75% counted raw tracks; after the router's reserves the
       column gives 686 tracks, and the crossing with the read data cut by
       pairs takes 91% and 94%.
     - moderate
     - Corrected in the plan; the column keeps 200 um, since at 180 um the same
       crossing would overfill its 619 tracks.
     - report-gap-column, run signoff-06: 92% of Metal2 and 104% of Metal4
       guides beside way 1's row, over the plan's count, with the LRU array's
       crossing (listed)
   * - C15
     - Channel A's and the band's mouths are not budgeted, and the clock
       branches to the west region now cross one of them.
     - minor
     - ``trace_overflow.tcl`` reports the overflow of every region, those
       mouths included, and the release's figures are recorded.
     - ``make trace`` on release 1.3's layout, run signoff-06: channel A 80
       and the band 55 tracks of overflow
   * - C16
     - Holding the capture register at its pin gains about 0.16 ns of setup on
       the macro read path against release 1.2's mean distance, and the band
       crossing after it costs 0.4 to 1.1 ns in a stage with over 3.5 ns of
       slack.
     - none (holds)
     - None needed; compact-14 showed the loss without it, -0.217 ns on way 1's
       bank 1 read path.
     - setup at the slow corner, runs compact-14 and signoff-06 (+0.355 ns)
   * - C17
     - The 224 crossing nets leave out the select nets (way hits, bank and half
       select, victim way, memory-test enables), and a pair-wise OR in the
       write-back select would cross 128 nets instead of 192.
     - moderate
     - The select nets are few and drive the pair-side gates through repair's
       buffers; their timing is sign-off's. The write-back structure is
       synthesis's, which release 1.3 does not change (its means are
       placement guidance); the 192 nets stand.
     - setup at the slow corner, run signoff-06 (+0.355 ns)
   * - C18
     - At release 1.2's mean 321 um, a macro output carries about 58 fF against
       its 64 fF limit, and the farther half is over it; the platform's copy of
       the macro Liberty gives that limit in the wrong unit.
     - moderate
     - With the read data at the pins the macro outputs drive about 24 um. The
       limit of the macro pins is sign-off's electrical check, on its own
       Liberty views.
     - electrical in run signoff-06, passed 28 of 28 after the route ECO
   * - C19
     - A 0.15 ns bound plus 0.07 ns of routing meets 0.30 ns only if skew is read
       without the derate and at the corner the builder balances.
     - moderate
     - The target is the skew of ``make reports``: the spread of the register
       clock arrivals at the slow corner with the routed parasitics, without a
       derate, as release 1.2's 0.41 ns was read. Sign-off's own clock figures
       are recorded beside it.
     - report-clocks, run signoff-06: 0.443 ns, unmet (listed)
   * - C20
     - The argument that 400 um leaves half the slew to the leaves is not how
       slew adds up; a buf_16 driving four 400 um branches reaches 0.159 ns at
       the slow corner.
     - moderate
     - Corrected: the plan gives the branch point slews, 0.121 ns at the typical
       corner where the 0.150 ns limit applies, and sign-off checks every clock
       pin.
     - clocks in run signoff-06, passed
   * - C21
     - About 2.0 ns of insertion is the optimistic end of 1.9 to 2.7 ns, and the
       2.5 ns target holds only at about 15 levels or fewer.
     - minor
     - The expected figure stays about 2.0 ns with 13 to 18 levels; the release
       run measures it.
     - report-clocks, run signoff-06: 2.069 ns at 13 to 16 levels
   * - C22
     - With 1.5 ns less insertion, input paths lose and output paths gain that
       much if port delays count from the ideal clock at the port, and the miss
       table's gate moved away from its enable logic lengthens the enable path.
     - moderate
     - Port budgets count from the mean clock arrival at the registers
       (constraints, and sign-off's rule), so they follow the tree; the enable
       paths are sign-off's gating checks.
     - setup and gating slack and the clocks group, run signoff-06, passed
       (sign-off's port skew 0.345 ns)
   * - C23
     - A group of clock buffers at the gap column's south end, fed by its one
       TopMetal1 pair, could take about 7 mV from the pair alone, against 1.44
       mV of margin left by release 1.2.
     - moderate
     - Sign-off's static analysis at 1.25 times names the worst point; the
       grid is not changed unless it breaks 12 mV.
     - ir and report-ir-result, run signoff-06: 11.49 mV, worst at the
       keep-out's corner, not in the gap column


Release 1.4: the register arrays placed by plan
-----------------------------------------------

The specification's section Release 1.4 was given, with the requirements and
nothing else, to a reviewer with no part in the plan, who worked the track
budgets at each passage, the LRU array's read and the store-forwarding path at
the slow corner, legalization of each held area, skew and hold at the moved
groups and IR drop where the arrays now sit, by hand from the section's
figures. The findings and what the plan did with them:

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C24
     - Channel B's mouth gives about 225 tracks after the reserves, but 270 nets
       take it, and the expected overflow does not name the mouth.
     - serious
     - The crossing trace counts every net with a route guide in the mouth's
       20 um window, the west region's north-south wires beside it included,
       so a count over the mouth's horizontal tracks is no overflow by itself.
       The global route's own overflow there is the figure: 1 track on
       compact-24, against 266 on compact-22.
     - ``make trace`` on the release layout, run signoff-07: 1 track of overflow at channel B's mouth, 270 nets in its window
   * - C25
     - The gap column beside way 1's row carries 695 nets on 687 tracks and
       the east strip 38 and 35 nets on 33 whole tracks; the plan accounts for
       only 410 to 514 of the gap column's nets.
     - serious
     - The nets are listed by source in run compact-24's record and the
       crossing trace: the write-back buffer's 298, the refill's read data to
       the macros of ways 2 and 3, the load select to ``s4_word``, the memory
       test and stage-1 address to the macros and tags. The overflow left (the
       gap column 6 tracks, the east strip 33) stays a listed miss.
     - report-gap-column and ``make trace``, run signoff-07: 6 tracks in the gap column (fails), 33 along the east edge; 695 and 506 nets beside ways 1 and 2
       (listed in ``signoff/pending``)
   * - C26
     - Channel A's west part has no budget although it carries the largest
       part of the expected overflow, 120 tracks, and the miss table's region
       leaves the read-data strips little height.
     - moderate
     - Channel A is 201 um between halos, 480 tracks a horizontal layer; its
       west half holds the miss table at 0.60 and the logic that global
       placement packs beside the west region, 61% of its rows after repair.
       The read-data strips are regions of their own, held through the flow,
       which the miss table's region overlaps only through global placement.
       The overflow stays a listed miss, with this cause.
     - ``make trace``, run signoff-07: 120 tracks in channel A (listed)
   * - C27
     - The LRU array at 90% of its rows in the gap column at the band's height
       stands on the route of every net that crosses both macro rows, and the
       plan budgets no track there.
     - serious
     - Measured, not budgeted: the global route's overflow in the gap column
       at the band's height is part of the gap-column report's count, and the
       trace splits the band's and the column's overflow.
     - report-gap-column and ``make trace``, run signoff-07: the gap column 6 tracks in the report, the band 7 by gcell centre
   * - C28
     - No strap runs in the gap column, so the array's rows there are fed by
       Metal1 rails alone, and some rail segments between the tag macros may
       reach no supply.
     - moderate
     - The grid is release 1.3's; the gap column at the band's height had
       rows in release 1.3 too, under the soft blockage. Sign-off's grid group
       checks every cell's connection to both supplies, and its static drop
       names the worst point.
     - grid and ir, run signoff-07: grid passed; 11.49 mV on VDD at 1.25 times, worst in channel B's west end, not in the gap column
   * - C29
     - The LRU array's parts stand at 89% and 90% of their rows after repair,
       little room for the tree's and the hold repair's buffers, and the
       displaced 12,600 um2 and the other regions' state after placement are
       not given.
     - moderate
     - Every array's region is removed after global placement, not only the
       LRU array's (``flow/global_place_post.tcl``), so no region stops
       legalizing; the band's other logic went to the band's west part, the
       tag strips and channel A. Detailed placement legalized every run.
     - placement, routing and drc, run signoff-07: passed; the array's part of the band at 89% and 90% of its rows after repair
   * - C30
     - The expected setup slack of +0.090 ns names no path, the LRU read has no
       figure, and sign-off's extraction and derate can take more than the
       flow sees.
     - moderate
     - Found so: the first sign-off of the layout missed setup by 0.8 ps on
       ``s3_addr`` to ``s4_word`` (long wires behind weak drivers). The route
       ECO now also resizes the cells on paths under 0.12 ns at sign-off's
       scaled extraction (``flow/route_eco.tcl``, 8 cells). The LRU read
       (``s2_addr`` to ``s3_lru``) keeps +0.865 ns and ``s3_pending`` +0.616 ns
       in the flow's timing.
     - slack, run signoff-07: +0.189 ns at the slow corner
   * - C31
     - The forwarded store data are said to come from channel B, while the
       store buffer stands in the west region; the forwarding and the load
       response paths have no figure.
     - moderate
     - Corrected: ``s4_forward_data`` stands in the west region beside the
       mouth, and the forwarded data cross the mouth with the response. Slack
       at the slow corner in the flow's timing: forwarding into ``s3`` +1.055
       ns, response queue from ``ex_rsp_ready`` +1.153 ns, ``ex_rsp_data``
       +0.966 ns.
     - slack and clocks (port registers), run signoff-07: passed; sign-off's port skew 0.118 ns
   * - C32
     - Hold at the moved groups, the scan chains' order and the clock gates'
       enables are not covered.
     - moderate
     - The scan chains are stitched by place after global placement
       (``flow/scan_stitch.tcl``), so they follow the arrays; hold is repaired
       in the flow and checked by sign-off at every corner and mode, shift
       included.
     - slack (hold) and the scan shift simulation, run signoff-07: +0.022 ns at the fast corner; 8 chains, 6,130 flops shifted
   * - C33
     - 128 tag capture registers "added" contradicts an unchanged RTL and
       synthesis.
     - moderate
     - Corrected: the registers are release 1.3's (``u_pipe.g_tag_capture``);
       only their placement is new. The netlist is release 1.3's synthesis.
     - equiv and structure, run signoff-07: passed
   * - C34
     - The expected figures accept a failing overflow and gap-column report
       and give no IR, hold, DRC or port-skew figure.
     - serious
     - The plan's attempts are recorded (runs compact-18 to -25); the overflow
       and the gap-column report stay listed misses with their figures and
       causes. IR, hold, DRC and port skew are measured in the release run.
     - run signoff-07 (listed)
   * - C35
     - Several figures are stated more than one way: 148 and 185 boundary nets,
       0.77 and 75%, 12,167 and 12,196 cells, 175 against its parts, 638 um
       without its unit.
     - minor
     - Corrected in the section: 148 nets in and out of the whole array, 185
       with the queue counted outside (the split probe); 75% is measured
       after repair; 12,196 cells at synthesis, 12,167 after the scan swap;
       the overflow by part sums to 175; 638 um is a gate's distance from its
       registers' middle.
     - specification, section Release 1.4


Release 1.5: the 150 MHz grade
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - With the capture registers at the pins, the distance from the macros to
       the way select still has to be covered, now inside S3, S4 and the
       memory test's compare; release 1.1's worst read spent 1.03 ns on that
       wire, against +0.208 ns of S3 slack.
     - major
     - The logic that only one pair of ways reaches stands in strips along that
       pair's pin edges, so that only selected data travels; the section states
       that the distance moves into S3, S4 and the compare. The grade's layout
       keeps S3 above +0.5 ns, S4 (``s3_addr`` to ``s4_word``) at +0.224 ns and
       the compare at +0.374 ns.
     - runs trace-04, signoff-08
   * - F2
     - The port budgets count from the mean arrival, which differs by corner
       and by tree; the new tree changes the insertion that the chip balances
       to, and a register late against the mean pays the derate on its whole
       insertion.
     - major
     - The mean is taken at each corner after the tree by the constraints'
       reference pin, and the derate is in sign-off's port paths. The grade's
       insertion (2.10 ns at sign-off's slow corner, against release 1.1's
       2.89 ns) is not padded to release 1.1's; the integration notes give
       both grades' insertion and the Liberty views carry it, so the chip's tree
       takes the grade's from its abstract. ``clk_cfg`` is balanced to
       ``clk_core`` after the tree, as in release 1.0.
     - runs signoff-08 (ports, clocks), report-clocks, report-crossings
   * - F3
     - The expected recoveries do not reach the stated figures: with the clock
       skew cut to the 0.15 ns bound alone, the LRU read stays at -0.088 ns,
       the macro inputs +0.068, the read address +0.038 and the clock-gate
       enables +0.039 ns.
     - minor
     - The expected figures are corrected, with a row for the LRU read, macro
       inputs and read address, closed by repair and the route ECO. Measured:
       clock-gate enables +0.210, macro inputs +0.179, miss table +0.230 ns.
     - runs trace-04, signoff-08
   * - F4
     - Hold at the macros' BIST inputs grows with the clock slew and is larger
       at the slow corner than the fast one's repair implies; a 0.15 ns margin
       on a net shared with a setup path can cost that path.
     - minor
     - Sign-off times hold in every mode at all three corners, and the clock
       pin slew is held to 150 ps at the typical corner. The grade's least hold
       is +0.039 ns at the fast corner (macro inputs) and +0.120 ns at the
       slow one; the macro inputs keep +0.179 ns of setup.
     - run signoff-08 (slack, clocks)
   * - F5
     - ``A_BIST_EN`` has no timing arc in the macros' Liberty, so its latch is
       timed to no macro pin, and the low phase falls to 3.333 ns; the compare
       figure rests on ``A_CLK`` and ``A_BIST_CLK`` sharing one net; no gate
       simulation at 150 MHz is named.
     - minor
     - Both macro clocks are one net in the wrappers (``lsu_sram_data``,
       ``lsu_sram_tag``). The latch changes only while ``clk_core`` is low and
       only when the memory test starts, and its path to the twelve pins is
       not checked by any arc; this stays unchecked, as in release 1.0. Sign-off
       runs the bench's memory-test runs on the final netlist at the grade's
       6.666 ns period, without cell delays.
     - run signoff-08 (gatesim)
   * - F6
     - The drop estimate ignores the straps at twice the pitch over the macro
       columns, which can double it to 13 mV, and the west port registers'
       19.2 mV bound has no check.
     - minor
     - The expected drop is stated as 6.5 to 13 mV; report-port-ir holds the
       west port registers to 19.2 mV. Measured 8.13 mV VDD at 1.25 times, and
       6.44 mV at the west port registers.
     - run signoff-08, make reports (report-ir-result, report-port-ir)
   * - F7
     - The S2 row takes the read at its least slew and load and a setup of
       0.2 ns, where the Liberty gives 5.208 ns at a 0.1 ns clock slew and
       7.5 fF and 0.33 ns of setup.
     - minor
     - S2 restated at 0.59 ns, expected +0.45 ns. Measured +0.493 ns.
     - run trace-04
   * - F8
     - The trace's classes sum to 78 failing endpoints against 79.
     - minor
     - One miss-table endpoint misses by less than 0.05 ps and was printed as
       -0.000 ns; the trace now counts a path as failing by its verdict, and
       the miss table's count is 18.
     - run trace-03
   * - F9
     - "Rounded up to 10 ps" gives 2.67 and 5.33 ns for the AXI budgets, not
       the table's 2.66 and 5.32 ns; the scan ports have two budgets.
     - minor
     - The section gives the ratio as 133 / 150, of which the table's figures
       are exact, and the scan ports' budget by mode; the constraints keep the
       locked figures. Budgets of 2.67 and 5.33 ns were laid out once and
       moved one track of overflow into the gap column.
     - run fast-11


Release 1.6: the 32 KB derivative
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The capture-clock offset moves each capture group from 0.229 ns before
       its macro to 0.20 ns after it, a shift of 0.43 ns, which every path
       launched from a capture register pays with the buffers' derate; from
       "over +0.5 ns" and 0.1 ns to extraction that leaves about -0.05 ns, not
       the plan's +0.2 ns, and the offset was defined by both the latest and
       the earliest arrival.
     - major
     - The offset is defined once, as the earliest of the group's latest
       arrivals less the macro's latest arrival, with the path's derated
       arrivals giving back about 0.1 ns less; the paths from the capture
       registers are expected near 0 before repair and closed by the repair
       that runs after the offset. Measured at sign-off: the macro read +0.327 ns, the load word from the capture registers into ``s4_word`` +0.315 ns and the worst setup +0.274 ns (macro inputs), run 32k-09.
     - runs 32k-03, 32k-09
   * - K2
     - The memory-test compare starts at the capture registers, so it pays the
       offset too, while the plan's table kept it at "over +0.5 ns".
     - moderate
     - Listed with the paths that pay the offset; no register is added to it,
       since it closes after repair. Measured: +0.331 ns in ``func`` and ``mbist`` at the slow corner, run 32k-09.
     - run 32k-09
   * - K3
     - The plan expected "under 10 tracks" of overflow against a target of
       none, and named no report for the derivative's own passages.
     - major
     - The expected figure is none. Runs 32k-04 to 32k-06 were each aimed at the
       overflow's traced cause; 3 to 4 tracks remain at the gap column's east
       mouths, so report-gap-column fails and the item is listed in
       signoff/pending. The east strip and the tag pairs' passages are counted
       by region in each run record (``scripts/trace_overflow.tcl``).
     - runs 32k-04 to 32k-09, report-gap-column
   * - K4
     - Release 1.0's order would put the doubled LRU array in the band, about
       425,000 um2 of cells against 338,200 um2 of rows there (127%).
     - moderate
     - No fault in this layout: the derivative holds only the tag capture
       registers by region (``ARRAY_PLACE = tag-capture``), and global
       placement spreads the LRU array over the west region, as the placement
       pictures show; the tag strips stand at 27% and the core at 49.9%.
     - check-floorplan (strip density), run 32k-01
   * - K5
     - The read budget took the Liberty entry at the least clock slew and load
       (6.4165 ns); at 0.1 ns and 7.5 fF, as section Release 1.5 takes it,
       the read is 6.471 ns, 6.795 ns derated, which leaves 0.473 ns and about
       0.14 ns after setup.
     - moderate
     - The budget is restated at 0.1 ns and 7.5 fF (0.473 ns, tag 0.510 ns); the
       offset of 0.20 ns stands. Measured read class: +0.327 ns, with the capture register's clock 0.039 ns after the macro's by the path's derated arrivals.
     - run 32k-09
   * - K6
     - The power estimate of 55 mW left out the 512-deep macros' larger read and
       write energies (68.90 against 49.63 pJ a data read), which give 60 to
       64 mW, and the drop estimate started from release 1.1's grid.
     - moderate
     - The estimates are restated at 60 to 64 mW and about 11 mV (14 mV at the
       west port registers) from release 1.5's drop. Measured: 50.53 mW (clock 9.92 mW), 8.50 and 9.68 mV at 1.25 times, 6.52 mV at the west port registers, under both the plan's and the review's estimates.
     - run 32k-09
   * - K7
     - Each scan-chain entry into a capture group, and each capture gate's
       enable, loses the offset at hold: about -0.02, -0.04 and -0.07 ns at the
       slow, typical and fast corners before repair.
     - minor
     - Hold repair to 0.15 ns runs after the offset and mends them with delay
       cells; no chain is restitched. Measured hold: +0.061 ns (a macro input at the fast corner); the capture gates' enables +0.206 ns.
     - run 32k-09
   * - K8
     - The memory test's duration bound (5,137 cycles) and its waits are those
       of 256 addresses; kept, every test fails, and loosened, mutant 101
       survives.
     - moderate
     - The bench patch sets the exact bound of 10,257 cycles (10,240 march
       cycles and the 17 of the hand-over) and scales every wait; 10,770 cycles
       to ``ex_req_ready``.
     - run 32k-rtl, ``+test=mbist_fault``
   * - K9
     - Trunks of 34.5 um centred on release 1.0's tap pair would overlap, and the
       first VDD trunk would reach into the keep-out.
     - minor
     - No fault: the grid places each trunk of a pair (width + 4) / 2 from the
       tap, so the pins of releases 1.6 to 1.6.3 are 34.53 um wide with VDD
       38.53 um west of VSS, those of release 1.6.4 30 um wide with VDD 34 um
       west of VSS (case K11), and the check finds no supply shape in the
       keep-out.
     - check-floorplan (taps, keep-out straps)
   * - K10
     - Release 1.0's tag strip is 206.3 um and its channels 247.9 um, not 214
       and 249 um, and the space between the tags is smaller than the share
       once the tags are snapped to the rows.
     - minor
     - The figures are those measured on the placed rows (137.5 um between the
       tags, channels of 220.7 um) and, with the tags 2 um from their data rows,
       130.0 um between the tags.
     - run 32k-09
   * - K11
     - The trunks of releases 1.6 to 1.6.3, 34.53 um wide over the die's
       height, break the kit's rule Slt.c.TM1: TopMetal1 wider than 30 um
       needs slits. The rule belongs to the kit's extra rules, which the
       sign-off configuration leaves out on this die, so every sign-off passed
       its drc check.
     - major
     - The grid script draws no trunk wider than 30 um (``flow/pdn.tcl``), so
       release 1.6.4's trunks and tap pins are 30 um wide, which by the trunk
       formula gives 9.2 mV along the height at 90 mW in place of 8 mV. The
       other releases' trunks, 28.43 and 17.06 um, are unchanged.
     - ``make drc-extra-1.6.4``, the kit's extra rules on release 1.6.4's GDS
       (run drc-02)


Release 1.7: the low-power part
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The new tree changes the clock insertion against release 1.1's (2.877 ns
       mean), as release 1.5's did, yet the plan says the chip can take either
       part and sets no insertion figure for it.
     - major
     - The insertion is declared a changed hand-off figure: the part's Liberty views
       carry it, the integration notes give it by corner, and a chip that
       takes the part in place of release 1.1 retimes its tree. Measured:
       2.105 ns mean at the slow corner, skew 0.318 ns.
     - run lp-03s, make reports (clocks), doc/integration.rst
   * - P2
     - The assertions compare each register with the patch's own next-state logic, so
       no check ties the patched ``lsu_csr`` to release 1.1's, the saturation
       branch is never simulated, and each planted fault removes a whole
       enable.
     - major
     - The part's placed netlist is proved against release 1.1's RTL with each gate
       standing for its enable (``make lp-equiv-release11``), which covers
       every term and saturation; seven faults, one per enable term that the
       bench reaches, fail the bench on their assertion. The fault without the
       upper-byte clear passes the bench and is kept out of the configuration,
       as the specification says.
     - make lp-equiv-release11, sign-off faults
   * - P3
     - Synthesis may gate port registers whose enables come from input ports in the
       same cycle (``ex_rsp_*`` on ``ex_rsp_ready``, ``m_axi_wdata`` on
       ``m_axi_wready``), which shortens those inputs' budgets at the gates
       and moves port registers onto gated branches.
     - major
     - No exclusion list: sign-off times every gating check and every port budget at
       every corner, and checks the skew of port registers; all pass, with
       setup +0.363 ns and the views within 9.4 ps of the flat timing on every
       interface.
     - run lp-03s (slack, clocks, electrical), make check-views
   * - P4
     - The timing budget has no row for the gates' enables at 133 MHz, and shift-mode
       hold between gated and ungated chain neighbours is not addressed.
     - moderate
     - The gating checks, and hold in shift mode, are judged by sign-off in every
       mode and corner rather than by a budget row; both pass.
     - run lp-03s (slack, corners)
   * - P5
     - The tree's 3.5 mW saving is not derived, leaves out the new gates' clock pins,
       and release 1.5's tree with the same settings saved nothing measurable.
     - moderate
     - The figure stood as the plan's estimate. Measured: the tree and gates together
       7.62 mW against 9.78 mW, 2.2 mW saved against the 2.8 mW expected; the
       bound is met by 4.0 mW.
     - runs lp-02, lp-03s (power trace)
   * - P6
     - Some gates open on many cycles (the refill's beat register on
       ``m_axi_rready``), and the plan's table of means does not add up to the
       totals; the cited section Registers does not exist.
     - moderate
     - The table gains the unchanged classes (8.89 mW), and the cite names the
       counter's code and the interface's section Registers. Measured by unit:
       ``u_refill`` 2.36 to 0.60 mW.
     - run lp-03s (power trace)
   * - P7
     - The layout starts from settings that kept 3 tracks of overflow, and the 2,900
       fewer cells are not derived.
     - moderate
     - The count is synthesis's (29,915 against 32,801). The overflow was traced in
       each run and three attempts aimed at its causes; none in the full
       route, 4 tracks before detailed routing remain, listed in
       signoff/pending.
     - runs lp-02 to lp-05
   * - P8
     - The inferred gates exist only in the netlist, and their test enables, tied low
       by synthesis, are not checked.
     - moderate
     - The layout's scan step joins each tied test enable to ``scan_en`` (243 gates)
       and reports the count. The scan shift through every chain of the routed
       netlist passes, and it fails where a gate stays closed in shift while its
       enable is low; no run forces every functional enable low.
     - make scan-sim, run lp-03s
   * - P9
     - The power's activity and model basis is not stated, and no IR drop is
       expected.
     - minor
     - The specification marks the macros' power as resting on typical-only data and
       on sign-off's weighting of their energies (run lp-01); sign-off
       simulates the gated netlist's activity. Measured drop: 6.73 and 7.27 mV
       at 1.25 times, 4.83 mV at the west port registers.
     - run lp-03s (power, ir), make report-port-ir
   * - P10
     - A clk_cfg reset can move the register block's gate enables at any phase of
       ``clk_core``.
     - minor
     - No change in release 1.7: the gate's latch passes a change of its enable
       only while ``clk_core`` is low, so no partial pulse reaches the registers.
       From release 1.7.1 the command register has no reset and changes only at
       ``clk_cfg`` edges, so ``rst_cfg_n`` no longer moves the enables (case D2).
     - reasoning only; no run asserts ``rst_cfg_n`` during a command
   * - P11
     - Synthesis reads constraints that differ from the signed-off ones, and the rule
       for ungated registers is not named by register.
     - minor
     - ``constraints/lp/synth.sdc`` differs from the flow's only by the two reset
       bounds left out and ``test_mode`` on one clock; the registers left
       ungated are those of the power trace's every-cycle list, by unit.
     - runs lp-02, lp-03s

Register block resets (releases 1.0.1 to 1.7.2)
-----------------------------------------------

Cases D1 to D3 are the two faults that the mend of the register block's resets
removes, in releases 1.0 and 1.1 and every configuration built from them. The
mended plan (*uvira-lsu specification*, section Resets, and *uvira-lsu
interface*, sections Latency, Commands, WAY_DISABLE and Collisions) was then
reviewed from the requirements and those sections alone, which gave cases D4 to
D16. Edges are numbered as *uvira-lsu interface*, section Clocks and resets,
defines. A case that lies inside one flop's setup and hold window cannot be shown
by a zero-delay simulation, so its cover is the timing of the paths that remain
and the reasoning given. Case D4 is mended in releases 1.0.2 and 1.1.2 and in
every configuration built from release 1.1.2's sources (releases 1.4.2, 1.5.2,
1.6.3, 1.6.4 and 1.7.2). Cases D17 to D20 are what that mend leaves or changes, found
by reasoning from the mended RTL and the sections above.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - ``rst_cfg_n`` alone in traffic, released before ``clk_cfg`` edge 1, with a
       read of STATUS held valid from edge 1. ``s_axil_arready`` rises at edge 3
       and the read is taken at edge 4, where the synchronizer of the core's
       state still holds its reset value, so it returns 0 (HITS and WAY_DISABLE
       likewise), and a CMD write taken there is answered SLVERR and does nothing.
     - severe
     - The channels are ready one edge later, from edge 4, so the first transfer
       is taken at edge 5 with the synchronizer valid, and acts as any other.
     - the first-access part of ``+test=resets`` and, in release 1.1.1, of
       ``+test=way_disable``, which fails on the RTL of releases 1.0 and 1.1 (run
       reset-01), and the [[fault]] ``ready_early`` of the sign-off of releases
       1.0.1 and 1.1.1
   * - D2
     - A memory test has failed. MBIST_START is answered at ``clk_cfg`` edge c,
       and ``rst_cfg_n`` falls in the setup and hold window of ``clk_core`` edge
       c+1, which takes the command. The asynchronous clear of the command
       register reaches the failed bits, ``mbist_done`` and the test's state on
       their own, so STATUS shows every pass bit set beside ``mbist_fail`` and no
       test runs. The WAY_DISABLE pulse and the register domain's copy of the
       mask reach the core's copy and the S3 qualifiers the same way.
     - severe
     - The command register, the WAY_DISABLE pulse and the register domain's
       copy have no reset and change only at ``clk_cfg`` edges. The core takes a
       command whose response was raised at the next ``clk_core`` edge, whatever
       ``rst_cfg_n`` does after edge c.
     - the sign-off's slack at both corners, in which each of these paths is
       timed from a ``clk_cfg`` register to a ``clk_core`` one, and ``+test=resets``
       for the function
   * - D3
     - A WAY_DISABLE write is taken at ``clk_cfg`` edge c, and ``rst_core_n`` is
       asserted in the setup and hold window of that edge. The sweep's busy bit
       rises and the access state clears between edges, so the response, the
       pulse and each bit of the register domain's copy resolve on their own:
       part of the mask is written, answered OKAY or SLVERR.
     - severe
     - The register domain judges writes on copies of the sweep, memory-test
       and access state that have no reset and change only at ``clk_core``
       edges. The sweep and memory-test copies lag by one cycle, and the access
       copy is taken from its next value, which keeps the first access that
       stops a write where it was.
     - the sign-off's slack, as for D2, and ``+test=way_disable``, whose check of the
       first access at each delay after the sweep is unchanged
   * - D4
     - ``rst_cfg_n`` falls in the setup and hold window of the ``clk_cfg`` edge
       that takes a WAY_DISABLE write of 1100 over a mask of 0011. The port's own
       registers change between edges, so the copies can take 1111, which no
       write may set. Every lookup then finds no enabled way, the threads wait
       for ever, and only a reset of both domains recovers. A CMD write of
       SNAPSHOT and CLEAR_COUNTERS can act in part in the same window.
     - severe
     - Mended in releases 1.0.2 and 1.1.2. A write is carried out from the
       held AW and W channels alone, at the third ``clk_cfg`` edge after the
       edge t that takes the later of them, and only while the register
       domain's own view of ``rst_cfg_n`` is high: two flops without a reset,
       the first of which alone samples the assertion and feeds only the
       second. The held channels lose their asynchronous reset and are
       cleared while the view is low, so every input of the command, the
       WAY_DISABLE pulse and the register domain's copy changes only at
       ``clk_cfg`` edges. An assertion before edge t+1, which may have cut the
       take, has reached the view by edge t+3 and the write is dropped whole; a
       later one lets it act whole. The core's view of the register domain
       follows that view, so the core takes whatever the register domain
       carries out.
     - ``make reset-window`` (and its runs on the 1.1.2, 150 MHz, 32 KB and
       low-power netlists, all in CI): no path from ``rst_cfg_n`` through an
       asynchronous clear reaches the data pin of a register that the core
       samples or of a ``clk_core`` register. It fails on the final netlists
       of releases 1.0.1 and 1.1.1 and passes on 1.0.2 and 1.1.2 (run
       window-01). The remaining paths into those registers start at
       ``clk_cfg`` registers and are timed by the sign-off. The window parts of
       ``+test=resets`` and ``+test=way_disable`` assert ``rst_cfg_n`` after
       the take's edge t, t+1 and t+2 and check the write dropped for t and
       carried out for the others; they fail on the RTL of releases 1.0.1 and
       1.1.1 (run window-01), and the [[fault]] ``commit_early`` (the write
       carried out at edge t+1) fails them. The view's first flop going
       metastable is not simulated: it has a whole ``clk_cfg`` cycle to
       resolve before the second samples it
   * - D5
     - ``rst_cfg_n`` during the sweep after ``rst_core_n``, or ``rst_core_n`` in
       the four ``clk_cfg`` edges after ``rst_cfg_n`` is released, while the
       register domain's copy follows the core's. The mask is cleared, or in the
       second case can be cleared in part, although the resets never overlap at
       the pins.
     - moderate
     - No change. The specification now names both windows as resets of both
       domains, with their outcome, and no longer says that any sequence of
       single resets keeps the mask.
     - reasoning only
   * - D6
     - The rule that each domain ignores the other while that reset is asserted
       reads as a gate on the asynchronous reset, which would split a command's
       take once more.
     - minor
     - Wording: each domain ignores the other while its own synchronizer's view
       of that reset is asserted, and takes what was sent in the two edges
       before the view falls.
     - the specification, section Resets
   * - D7
     - Registers without a reset hold unknown values from power-up, and the
       register domain's copy of the mask could reach the lookups unknown.
     - moderate
     - No change. The copy follows the core's at ``clk_cfg`` edges 1 to 4 after
       the release, and nothing reads it earlier. A command is taken only once
       the core's view of the register domain is up, which needs those edges.
     - ``make reset-x`` on the RTL, the synthesized, placed and routed netlists,
       three runs from all-X, each with no control output unknown
   * - D8
     - An access accepted at ``clk_core`` edge c-1 beside a WAY_DISABLE write taken
       at ``clk_cfg`` edge c would be looked up with the OR of the old and the new
       mask, if the access state lagged.
     - moderate
     - Does not arise: the access copy is taken from its next value, so an
       access at edge c-1 refuses the write, and one at edge c uses the new mask.
     - ``+test=way_disable``
   * - D9
     - ``rst_core_n`` in the window of the edge at which the copies load: each
       copy resolves on its own, and a mix could let through a write that
       neither the old nor the reset state allows.
     - moderate
     - No change. The sweep's busy bit resets to 1, so a copy taken in reset
       refuses. A mix can only let a CMD write through, which the core in reset
       never takes, or a WAY_DISABLE write, which is written whole and reaches
       the core's copy with the sweep, when no line is valid.
     - reasoning only
   * - D10
     - The one-cycle lag of the sweep and memory-test copies lets a write through
       one cycle after a test started from ``mbist_en``, and refuses one in the
       cycle after the sweep ends, against rules that did not say so.
     - moderate
     - The interface's sections Commands and WAY_DISABLE state the lag.
     - reasoning only. ``+test=mbist_fault`` and ``+test=resets`` pass with the
       lag, and no run writes at its edge
   * - D11
     - The core sees each command pulse at two ``clk_core`` edges and could take
       it twice.
     - minor
     - Does not arise: the core takes a command only at the first edge of its
       pulse, after an edge that saw no command, as the interface states.
     - reasoning only
   * - D12
     - A short ``rst_core_n`` pulse just before a command's pulse lets the command
       act in the sweep's first cycle.
     - minor
     - Does not arise: the core's view of the register domain is reset with the
       core and rises two edges after its release, when the pulse has ended.
     - reasoning only
   * - D13
     - A read taken as ``rst_core_n`` is asserted returns a mix of old and reset
       bits.
     - minor
     - No change to reads. The interface states that every register reads 0
       from the third ``clk_cfg`` edge after the assertion, one edge after the
       register domain's view of that reset falls, and what a read in the two
       edges before returns.
     - reasoning only
   * - D14
     - The specification gave the register domain's copy of the mask a reset in
       one place and none in another.
     - minor
     - Section Way disable now describes the copy without a reset that follows
       the core's.
     - the specification
   * - D15
     - The ``test_mode`` bypass of the reset synchronizers has no stated timing
       for the register port.
     - minor
     - No change. ``test_mode`` is held at 0 in the functional and memory-test
       modes.
     - the sign-off's case analysis of the three modes
   * - D16
     - The edge numbering of the windows is not defined.
     - minor
     - *uvira-lsu interface*, section Clocks and resets, defines it.
     - the interface
   * - D17
     - The AXI4-Lite master, which the chip resets with ``rst_cfg_n``, drops its
       valids and data asynchronously at the assertion, inside the window of
       the edge that takes a write, so the held channels can take the write in
       part.
     - severe
     - Covered by the mend of D4: the reset then lies before edge t+1, the
       view has seen it by edge t+3, and the write, whatever was held, is
       dropped whole.
     - reasoning only
   * - D18
     - ``clk_cfg`` stopped from the assertion of ``rst_cfg_n`` until after its
       release. The held channels keep their values, and the view falls only
       at the second ``clk_cfg`` edge after the release, when the domain's
       reset synchronizer passes the reset on to it. A write held at the
       assertion, whose channels were taken at edge t, is carried out at the
       first or second ``clk_cfg`` edge after the release if edge t+1 came
       before the clock stopped, and is dropped otherwise.
     - minor
     - No change. The write acts whole and its response is lost in the reset.
       ``clk_cfg`` is divided from ``clk_core`` by the chip's clock controller
       and runs; the specification, section Resets, states that the reset
       reaches the write path while ``clk_cfg`` runs.
     - reasoning only
   * - D19
     - A write's response comes three ``clk_cfg`` edges after its take, three
       ``clk_cfg`` cycles later than in releases 1.0.1 and 1.1.1, which
       firmware that counts cycles after a write could rely on.
     - minor
     - *uvira-lsu interface*, sections Handshakes and Latency, state the
       response edge. Rules that count from the response (the core takes a
       command at the next ``clk_core`` edge, an access accepted at that edge
       uses the new mask) are unchanged.
     - ``+test=way_disable``, whose first-access part spans the response edge
       with issue delays of 8 to 15 cycles, and ``+test=mbist_fault``, whose
       bound counts the six extra cycles
   * - D20
     - ``rst_cfg_n`` asserted just after a WAY_DISABLE write was carried out: at
       the next ``clk_cfg`` edge the register domain's copy starts to follow the
       core's, whose copy without a reset does not yet hold the write, and the
       lookups' mask is the OR of the old and the new value for one
       ``clk_cfg`` cycle (release 1.1.1 likewise).
     - moderate
     - The register domain's copy skips the edge after a write, and follows
       from the next one, when the core's copy has come through.
     - reasoning only. The window part of ``+test=way_disable`` reads the mask
       back after the release and does not look at that cycle
