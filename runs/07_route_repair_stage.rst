Scripted repair of the last router markers
==========================================

A repair stage on the routed database was tried for the markers that
the detailed router leaves. It finds the nets at each marker by
location, destroys their wires, reroutes them incrementally and checks
both markers and opens.

On a copy of the routed database with 10 markers, the checker then
found none, but the router reported 8 opens, one at a pin of each
ripped net, so the stage stopped and wrote nothing. On a second copy,
even a two-pin net far from any macro stayed unrouted after its wire
was destroyed, with or without an incremental or full global route,
with the fillers removed, with the net routed first and with its wire
type cleared. The router also counts 141 spacing faults between the
accumulator macros' pin stubs and their own rails on a loaded layout,
which its final check does not flag, and restarts on the whole die
(about 1,400 faults). Rerunning detailed routing on the whole database
gave about 700 violations.

The stage is kept in the flow as `make route-fix` and is not used for
the GDS. Whether the router can reroute ripped nets at all on a routed
database is open. Moving the cells at a marker by one site got one net
routed in a test and left its input net open.
