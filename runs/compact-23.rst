compact-23: the response queue beside channel B's mouth
=======================================================

On compact-22, aimed at the response queue's 125 nets through the mouth: the
queue with its output register held at channel B's west end between the macro
rows, beside the mouth, so that the load's data and the forwarded store data
stay in channel B and only the response crosses::

    overflow: 350 tracks on 223 gcell edges
    overflow: channel-A horizontal 252; channel-B-west-mouth 16; east-strip vertical 34

Kept. Channel B's mouth lost its overflow. Channel A's overflow stood at x 700
to 800 um, in the miss table's region: of the 1,189 nets there, about 300 ran
from the miss table's entries and the refill's open lines to the AXI read
address registers, which stood east of the table, towards their pins at
channel A's east end.
