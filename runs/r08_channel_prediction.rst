Channel capacity of the narrowed top, predicted and routed
==========================================================

The narrowed top gives 20 um back at the east edge, so its channels between partitions
shrink to about 10 um while the east channel keeps 10 um. Before the narrowed top is
routed, ``make check-channels`` predicts that every channel still carries its nets: it
takes the base top's routed wiring as the demand and the narrowed floorplan's tracks,
less those under power straps, as the capacity, per layer and direction. Capacity,
demand and overflow are counted as in *Global Routing* (section Routing Capacity,
Demand, and Congestion), and the tracks of each layer as in *Routing Layers, Tracks
and Vias* (section Routing Resources). This record sets that prediction beside the
narrowed top's own route. Both tops were built and the check run at commit 1580908, on
the same layouts as the record *Cells added by the flow, by kind*.

What the route reports
----------------------

The global route of the narrowed top writes ``build/narrow/route_congestion.rpt``, one
entry per gcell whose use exceeds the adjusted capacity (three quarters of the tracks,
after the flow's route adjustment of 0.25), with its direction, capacity, use and
excess but no layer. Its log adds one sum: 732 gcell edges over the adjusted capacity
by 838 tracks, every one with free tracks. No guides are written. The per-layer
figures of each channel were therefore taken from the routed DEF
(``build/narrow/final.def``): the most nets that cross one cut through the channel on
a layer, counted as the check counts them, against that layer's free tracks in the
channel. The congestion entries were placed in the channel or bus channel that holds
them. Both are done by ``scripts/channels/channel_use.py``::

    python3 scripts/channels/channel_use.py --floorplan build/narrow/floorplan.def \
      --routed build/narrow/final.def --congestion build/narrow/route_congestion.rpt \
      --base-routed build/top/final.def --base-congestion build/top/route_congestion.rpt \
      --tech $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef \
      --lef build/tracker/ppe_tracker.lef build/slice/ppe_slice.lef \
      --settings flow/top/setup.tcl

Results
-------

The check passed all ten channel directions, and so did the route. The channels
between partitions carry few nets, in the narrowed top about half of what the base
carried there.

==================  =====  ========  =========  ======  =========  ======  ==============
Channel             Width  Across:   predicted  routed  Along:     routed  global route
                    (um)   capacity                     predicted          over capacity
==================  =====  ========  =========  ======  =========  ======  ==============
tracker to slice 0  9.86   613       28         17      27         16      none
slice 0 to 1        9.97   619       27         14      26         11      none
slice 1 to 2        9.83   610       2          1       3          1       none
slice 2 to 3        9.83   610       28         14      28         13      none
east of slice 3     10.00  622       276        276     276        276     none
==================  =====  ========  =========  ======  =========  ======  ==============

"Across" counts the vertical layers M3, M5 and M7 through a cut across the channel,
"along" the horizontal layers M2, M4 and M6 through a cut along it, whose capacity is
over 14,000 tracks in every channel. The east channel carries the 276 result nets to
the east pins, and its vertical layers are the only ones near their tracks.

=====  ======  ===========  ========  =========  ======  =========  ======
Layer  Tracks  Free tracks  Adjusted  Predicted  Routed  Predicted  Routed
                                                         margin     margin
=====  ======  ===========  ========  =========  ======  =========  ======
M3     278     278          208       136        122     142        156
M5     208     208          156       93         107     115        101
M7     156     136          102       55         52      81         84
all    642     622                    276        276     346        346
=====  ======  ===========  ========  =========  ======  =========  ======

No channel that the check judges has a gcell over its adjusted capacity in the
narrowed top, and none had in the base. Every such gcell lies in the bus channels,
which keep their height in both revisions and which the check does not judge:

=========================  ===================  ===================
Place                      Narrowed top         Base top
=========================  ===================  ===================
north bus, horizontal      371 gcells, 689      316 gcells, 435
north bus, vertical        5 gcells, 6          17 gcells, 17
south bus, horizontal      113 gcells, 126      106 gcells, 119
south bus, vertical        17 gcells, 17        21 gcells, 21
beside a partition         none                 4 gcells, 4
checked channels           none                 none
all, tracks over adjusted  838                  596
=========================  ===================  ===================

Whether the method held
-----------------------

For the channels it judges, the prediction held. Every direction that it passed routed
within its free tracks, below the adjusted capacity as well, and the global route put
no gcell of these channels over capacity. In the east channel the total was exact (276
predicted and routed), but the split between layers was not: the router put 14 nets
more on M5 and 14 fewer on M3 than in the base, so a per-layer margin is good to about
15 tracks, while the smallest of them (M7, 81 predicted and 84 routed) came out close.
Between partitions the routed demand was about half the base's, so the base's demand
was a safe bound there; why it fell was not examined.

The check says nothing about the bus channels, and that is where the narrowing moved
the route. Overflow against the adjusted capacity in the north bus channel rose from
435 to 689 tracks, although its height is unchanged. The router states that every one
of those edges has free tracks, and the narrowed top's detailed route ended with no
marker after the routed repair (the route stage itself left one, which the routed
repair's detailed route cleared). The cause of the rise was not examined.

Not read or not checked
-----------------------

The global route writes no per-layer usage and no guides, so no per-layer overflow of
the global route exists for any place. The per-layer figures above come from the
detailed route's wiring and count the busiest cut of each channel, not each gcell
edge. The bus channels were not predicted, and their per-layer use was not derived.
The script has no make target. Its test (``tests/test_channel_use.py``) fails on a
channel that the global route overflowed, on a layer routed over its tracks, on an
unreadable congestion entry, on settings without the route adjustment, on a routed
layout without nets and on a routed layout of another floorplan.