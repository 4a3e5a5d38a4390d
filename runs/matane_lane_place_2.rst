matane_lane: first placement on the real partitions
===================================================

The top was placed at 1.111 ns on the LEF and Liberty views that the flow
writes from the partitions' placed databases (coder partition run 5, rate
partition run 4), with the input-stage flops fenced beside the ``coef_`` pins.
The top's own paths meet. Every failing endpoint is a partition input::

    u_rate/act_bytes[9] (rate_part)      -1027.4  149.6 -1177.1 (VIOLATED)
    u_rate/act_bytes[1] (rate_part)      -1027.1  145.6 -1172.7 (VIOLATED)

The partitions have no clock tree yet, so their views carry the unbuffered
clock net, about 1.8 ns, as insertion delay in every arc. A partition input
then asks for its data long before the clock edge. This figure says nothing of
the top's timing. The top must be placed again on views written after each
partition's clock tree, one corner per session, from an SDC without a driving
cell on the clock, before its slack can be judged.

The global placer diverged (GPL-0304) with the fence as a region of its own
among the fixed partitions, so the fenced flops are now placed with the rest
and moved into the fence afterwards, where detailed placement legalises them.

Not run: clock trees, routing, hold, the early drop check of the trial
floorplan.
