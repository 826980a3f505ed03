Bank slice clock tree and repair at both corners
================================================

``make cts-slice`` builds the slice's own tree from ``placed.odb`` and
repairs timing with the slow (SS) and fast (FF) libraries loaded
together, the SRAMs' typical views in both. Clock wires are priced as M5,
the tree is made of ``BUFx12_ASAP7_75t_L``, and skew is bounded at 25 ps.
The SRAMs' clock pins are taken off the clock before the tree is built.
The constraints are then read again with the tree built, so that the port
budgets count from the mean arrival at the registers.

The tree
--------

The tree has 272 buffers in five to six levels over 3,807 registers. At
SS its latency is 182.7 to 205.8 ps (skew 23.2 ps), the largest slew at a
register is 37.1 ps, and it holds 11,341 um of wire. The clock gates are
reached up to 82 ps before the last register, which the tree builder
counts as skew on purpose.

Hold margin
-----------

Hold is repaired at FF with a margin. At 20 ps the repair added 2,210 hold
buffers (6% of the cell area), most of them on scan links, where ``QN``
feeds the next ``SI`` directly. At 10 ps it added 754. The margin was set
to 10 ps, which covers the 4 to 6 ps by which hold inside a block is known
to read worse in flat timing.

With 10 ps, two hold buffers landed on a stretch shared with a setup path
(``u_tracker.start[3]`` to ``u_tracker.pending_killed``), and setup fell to
+7.9 ps::

    840.5 v hold1328/Y (BUFx2_ASAP7_75t_R)
    869.4 v hold1329/Y (BUFx2_ASAP7_75t_R)
    ...
      7.9   slack (MET)

A second setup repair after hold, which may not remove buffers, brought
setup back to +56.4 ps with the hold buffers kept.

==========================  ==============  ==============  ==============
Item                        Margin 20 ps    Margin 10 ps    10 ps, setup
                                                            again
==========================  ==============  ==============  ==============
Hold buffers                2,210           754             754
Worst setup slack           +45.1 ps        +7.9 ps         +56.4 ps
Worst hold slack            +20.0 ps        +10.0 ps        +10.0 ps
Cell area                   3,015 um2       2,905 um2       2,912 um2
==========================  ==============  ==============  ==============

The first routed run hung each SRAM's clock pins on the nearest leaf net.
That leaf was behind a clock gate for the store SRAM, and sign-off found
its clocks different from the RTL's (see the first sign-off run). The tree
now gives each SRAM a ``BUFx12`` of its own beside its pins, driven from the
net that feeds the nearest ungated leaf buffer. It adds no load to a leaf,
whose clock slew at TT had reached 65 ps with the SRAM on it.
