Port buffers at the top and the clock window on routed arrivals
===============================================================

Two items of the top were open after the layouts of 754d9f9: the sign-off command's
``electrical`` check failed ``port_buffers`` on every top port that ran straight to a
tracker pin, and ``make check-clock`` put the registers of the base top between 479 and
578 ps at the slow corner, outside the plan's window of 480 to 560 ps. Both were
mended on the layouts of commits 1580908 to 5d6f2e7, built with
``make top-final narrow-final`` at 7 threads.

Port buffers
------------

The check asks for a buffer or pad at the top's own level behind each of its ports,
since chip integration sees the top through its own netlist and views. 363 ports met
a partition pin directly, and the first rebuild showed ``rst_n`` (the reset
synchronizer) and, in the narrowed top, ``result_ready`` as well. The floorplan now
gives every port that does not already meet one of the top's buffers a
``BUFx6f_ASAP7_75t_SL`` of its own (453 in both revisions), at the free site nearest its
pin. The west ports get a strip of 869 rows, 3.024 um wide, between the edge and the
tracker, with a tap at each end of each row, so the partitions and the die move east
by 4.032 um. The die is 699.996 x 262.152 um (183,505 um2, under the goal of 184,000)
and the narrowed die 679.996 um wide. The stub from pin to buffer is kept from
repair; the net on to the partition is not, since the scan ports lie up to 600 um
from their partition pins.

A first build kept both nets from repair and left ``scan_out[18]`` at 337 ps through
its buffer (setup -78 ps at the routed repair). The input buffers were first
``BUFx2_ASAP7_75t_R``; the flat timing of that layout failed setup by 2.8 ps from
``survivor_ready`` into the tracker, whose 33.6 ps came out of the 80 ps that the
tracker holds over the top's budget. With ``BUFx6f_ASAP7_75t_SL`` on both sides the
same path keeps more than 32 ps (the worst flat path at the slow corner is then
inside the tracker).

======================================  ==================  ==================
``signoff run --only electrical``        754d9f9             5d6f2e7
======================================  ==================  ==================
base top, ``port_buffers``               fail (363 ports)    pass
narrowed top, ``port_buffers``           not run             pass after the rule covered ``result_ready``
======================================  ==================  ==================

Clock window
------------

The check added each partition's own insertion, measured with its SDC's
``BUFx4_ASAP7_75t_R`` driving its clock port, to the top's arrival at that port, so the
driver's delay was counted twice (the partitions' figures were 8 to 10 ps later than
their views' own). It now reads the register arrivals of the flat timing run, in which
every level's netlist and extraction are stitched, at nominal delays.

On the flat arrivals, the routed trunk still reached slice 3 up to 30 ps later than
the tree stage had estimated, and evening the top's own tree after it was padded
moved the top's registers by up to 30 ps. A trimming step after routing
(``flow/top/trim.tcl``) now measures the arrivals on the routed extraction and swaps
the threshold flavour of each partition tap's delay cells and of the top tree's root
delay cells. The flavours share footprint and pins, so no wire changes.

==================================  ==================  ==================  ==================
Slow corner, ps                      754d9f9 (old sum)   1580908 (flat)      5d6f2e7 (flat)
==================================  ==================  ==================  ==================
base top's own registers             479 to 534          500 to 543          497 to 541
tracker                              502 to 562          485 to 540          499 to 558
slice 0 to slice 3                   504 to 578          501 to 574          498 to 551
skew, slow and fast                  99, 91              89, 97              61, 87
narrowed top, all registers          not judged          488 to 572          491 to 556
narrowed skew, slow and fast         not judged          85, 89              65, 88
==================================  ==================  ==================  ==================

Before the root was trimmed, the base top's own registers came out at 528 to 575 ps
(one build of 98e5ac6's parent); the trim moved them to 497 to 541.

What was not checked
--------------------

The trim is judged on the router's extraction in one session of the slow corner; the
fast corner's skew is only measured afterwards (87 and 88 ps, against 100). The
top's port buffers sit in rows that the flow's floorplan check does not judge.
