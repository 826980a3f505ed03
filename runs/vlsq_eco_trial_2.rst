ECO trial with the identity pins
================================

The same trial as ``vlsq_eco_trial_1`` (``make eco-trial``), on a copy of
the top routed in ``vlsq_route_2`` at commit ``52c5158``. Each slice's L1
group now has 74 pins (``l1_req<i>_valid``, ``l1_req<i>_data[56:0]``,
``l1_req<i>_id[14:0]`` and ``l1_credit<i>``), 592 in all, and the outline
is 793.584 um long. The repeater plan is unchanged (3, 3, 2, 2, 1, 1, 0
and 0 repeaters in each wire of slices 0 to 7, minimum-width wires on M4 to
M7)::

   ECO: 592 L1 ports
   ECO: 888 repeaters added
   Figure cells_added 888 resized 584 limit 1574
   Figure trial slow wns_ps -5.2 tns_ps -20.3 hold_ps 32.2

The detailed route of the 2,064 touched nets ended with no violation. M6
over the south half of slice 7 carries 286 wires on average and 396 at
most, 56% and 78% of its 511 tracks (the specification had estimated 56%
and 74%).

========  ==========  =============  =============  =============
Slice     Repeaters   Request        Request        Credit
                      setup, SS      hold, FF       setup, SS
========  ==========  =============  =============  =============
0         3           +37.1 ps       +202.3 ps      +103.9 ps
1         3           +52.5 ps       +182.4 ps      +75.9 ps
2         2           -5.2 ps        +194.7 ps      +119.0 ps
3         2           +8.5 ps        +168.9 ps      +133.0 ps
4         1           +54.6 ps       +156.6 ps      +205.5 ps
5         1           +84.8 ps       +127.8 ps      +243.4 ps
6         0           +168.6 ps      +53.6 ps       +203.4 ps
7         0           +213.7 ps      +33.2 ps       +294.4 ps
========  ==========  =============  =============  =============

Slice 2 misses by 5.2 ps. A second trial with three repeaters for slice 2
(962 cells added) made it worse, -22.9 ps, so the repeater count is not
the cause. Its worst path runs through four hold buffers that the base's
hold repair put between the slice's request output and the port buffer,
about 140 ps at SS, before the first repeater::

   306.2  697.6 v u_slice2/l1_req_data[38] (vlsq_slice)
    28.7  726.4 v output6456/Y (BUFx2_ASAP7_75t_R)
    29.4  755.7 v hold14535/Y (BUFx2_ASAP7_75t_R)
    39.9  795.7 v hold15697/Y (BUFx4_ASAP7_75t_R)
    44.7  840.4 v hold16714/Y (BUFx4_ASAP7_75t_R)
    25.5  865.9 v hold14536/Y (BUFx12f_ASAP7_75t_L)
    49.6  915.5 v eco_l1_rep1_l1_req2_data_38_17923/Y (BUFx12f_ASAP7_75t_L)
   -22.9   slack (VIOLATED)

The trial sizes only the cell that drives each port (here the last hold
buffer), so the small port buffer ahead of the chain stays. Once the pins
move east, the long wire gives these paths about 190 ps of hold margin at
FF, so the ECO script must size or bypass such hold chains on the request
paths, within the 3% of added or moved cells, rather than add repeaters.
The repeater plan stays as it was, and the ECO revision is still to be
built. The added cells (888, 1.7% of 52,473) stay within the limit of
1,574.
