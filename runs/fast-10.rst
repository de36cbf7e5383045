fast-10: more congestion passes in global routing (not kept)
============================================================

On fast-06, the global router's congestion iterations raised from 30 to 100
(``GLOBAL_ROUTE_ARGS``), aimed at the single-track overflows left on edges
beside which the gap column has a third of its tracks free. The result was
fast-06's to the track: 3 tracks in the full route, 1 before detailed routing,
none in the gap column, with the same route ECO figures. The router settles in
the same state, so more passes buy nothing. Not kept.
