compact-07: response ports at the top of the west edge
======================================================

After run signoff-05 the capture registers of the derivative's layout were
located by group on the placed database of compact-03. All eight groups of 64,
the four of ways 0 and 1 included, stood in channel B (median y 166 to 325 um),
though the macros of ways 0 and 1 face channel A. The response registers
``u_pipe.ex_rsp_data`` stood in channel B as well (median (708, 227) um), while
in release 1.0 they stood beside their pins (median (188, 1,036) um) and the
capture registers of ways 0 and 1 stood in channel A (median y 922 to 1,278 um).
The 256 read-data nets of ways 0 and 1 thus cross the band and both macro rows,
in the gap column and in the 10.4 um along the east edge, where the congestion
report of compact-03 lists them (``max_cap`` and ``rebuffer`` drivers at the
macros' pins in channel A, capture registers at y 300 to 325 um).

The test: if the response registers draw the capture registers, moving the
response ports to the top of the west edge, beside channel A, should bring
those of ways 0 and 1 back to channel A. This run changed only
``WEST_PORT_ORDER`` to ``fe_* ex_req_* ex_rsp_*`` (fetch lowest, as in
compact-03, request in the middle, response at the top) and ran the flow of
the derivative through global routing, in a separate worktree and build folder,
with 8 threads as the release runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - compact-03
     - compact-07
   * - ``ex_rsp_data`` registers, median place
     - (708, 227) um, channel B
     - (131, 1,210) um, beside their pins
   * - capture registers of ways 0 and 1, median y
     - 318 to 325 um (channel B)
     - 265 to 310 um (channel B)
   * - overflow at the end of the first global route
     - 540 tracks on 248 edges
     - 610 tracks on 336 edges
   * - congestion report at the end of the step
     - 529 tracks on 140 edges, none in the gap column
     - 492 tracks on 183 edges, 1 in the gap column
   * - at channel B's mouth onto the west region (horizontal and vertical)
     - 235 tracks
     - 235 tracks
   * - on the east edge across the rows of ways 1 and 2
     - 224 tracks
     - 153 tracks
   * - setup after repair at global route, with the flow's margins
     - +0.396 ns
     - +0.399 ns

The response registers followed their pins, but the capture registers did not
move. Each capture register drives three gates besides its scan successor, all
in channel B's east part, 140 to 290 um east of the gap column (x 1,494 to
1,637 um, y 200 to 290 um, for the three registers traced), so global placement
keeps one long net from the macro pin rather than three from the register. Which logic those three gates belong to
was not traced. The run was stopped in detailed routing and not kept; the
derivative's layout stays that of compact-03.

This is a fourth change aimed at the overflow, after compact-02, -04 and -06,
and the overflow stays open in ``signoff/pending``.
