fast-06: hold margin for the macros' BIST inputs
================================================

On fast-05, ``HOLD_SLACK_MARGIN = 0.15`` (release 1.0: 0.1), aimed at the
hold miss of fast-04 into the data macros' BIST address at the fast corner,
where the macro's hold time is 0.313 ns and a margin of 0.1 ns in the flow left
0.011 ns short at sign-off. The run also carried a reserve of tracks in the
east strip, set in the global-route settings that the flow reads at the
floorplan, before the macros stand; it found no macro row there and held
nothing back (run fast-07 moves it to the global-route stage)::

    [INFO FLW-0944] east strip: 0.5 of the vertical tracks held back beside 0 macro rows
    [INFO RSZ-0032] Inserted 529 hold buffers.
    [INFO FLW-0975] route ECO: worst setup slack 0.018 ns at 1.155 times the extracted load
    [INFO FLW-0976] route ECO: 10 cells resized for setup, worst slack now 0.137 ns
    figures: period_ns=6.666 setup_slack_ns=0.1761 hold_slack_ns=0.038764

Hold at sign-off rose from +0.025 ns (fast-05) to +0.039 ns for 529 hold
buffers after the tree; setup stayed met (+0.176 ns). The overflow was 3
tracks in the full global route (GRT-0096: one each at the gap column's two
edges beside way 1's row and at the first strap column east of it in channel
A) and 1 before detailed routing, in the east strip beside way 1, with none in
the gap column. The margin is kept. Run from the committed settings, ``make
signoff-fast`` gives this layout again (the same ``6_final.def`` sum,
c6367a92...).
