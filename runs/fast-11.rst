fast-11: AXI budgets rounded up (not kept)
==========================================

On fast-06, the AXI master's budget at 2.67 ns and the register port's at
5.33 ns, with the test and status ports at 2.67 ns: the 133 MHz budgets times
6.666 / 7.518 (2.66001 and 5.32001 ns) rounded up to 10 ps, in place of the
2.66 and 5.32 ns of the grade's table and locked limits, which are those of the
exact clock ratio 133 / 150. Aimed at the review's case F9, to meet both
readings at once::

    Total          2296113        628127           27.36%             1 /  0 /  3
    [INFO FLW-0975] route ECO: worst setup slack -0.084 ns at 1.155 times the extracted load
    [INFO FLW-0976] route ECO: 1 cells resized for setup, worst slack now 0.165 ns
    [INFO FLW-0959] gap column: 1 tracks of overflow on 1 gcell edges (vertical 0, horizontal 1)

The 10 ps moved timing-driven placement enough that the one track left before
detailed routing fell in the gap column, and the gap-column report failed. The
constraints keep the table's figures, and the specification states the ratio.
Not kept.
