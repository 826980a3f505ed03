ECO decisions in Python
=======================

The ECO revision of both levels now decides in Python and applies in the
router. For each level a router stage dumps the base's facts, a Python
script reads the dump and writes a command file of router commands, and
the ECO stage sources that file and goes on as before. The final DEFs and
netlists of ``vlsq_eco`` and ``vlsq_slice_eco`` are byte-equal to
release 1.0's.

What changed
------------

At the slice, ``flow/eco/slice_dump.tcl`` writes every cell with its
master and the drivers of its inputs, each port with its driver, and every
master's width. ``flow/eco/slice_decide.py`` follows each ``l1_req_*`` pin
back to its flop (four cells at most, the last input of each), checks that
each cell's SLVT twin exists and is as wide, and writes one
``swap_to_twin`` line a cell. ``flow/eco/slice_eco.tcl`` defines that
command (a master swap with the don't-touch lifted for the moment) and
sources the file.

At the top, ``flow/eco/eco_dump.tcl`` writes the die and core, the slice
outlines, the M4 and M6 tracks and rules, the M8 straps at the east end,
every cell master's width and output pin, each L1 port with its net, the
first pin on that net and its driver, and each driver's place with the x
of the next cell in its row once the fillers are out.
``flow/eco/eco_decide.py`` places the 592 pins, sizes the request drivers
where the row has room, buffers the others, places the repeaters in the
channels nearest to equal cuts and sets the L1 wires' layers. Its command
file keeps the order of insertions, the base names that the router
numbers, and every location written as the shortest string of the same
double, as Tcl wrote it.

The take-back needs the legalizer's result, which exists only inside the
ECO session. After the first legalization ``flow/eco/eco.tcl`` writes each
sized driver's place to ``eco_legalized.txt`` and runs
``flow/eco/eco_takeback.py`` in the same session. That script compares
each place with the base's, and writes ``eco_takeback.tcl`` that gives a
moved driver its base master, turn and place back and a ``BUFx12f``
beside it. The session sources it and legalizes the new cells again. A
later session would lose the incremental global route that was started
before the edits, so the round stays in the same stage.

The stages in ``flow/eco/eco.mk`` are ``eco-slice-dump``,
``eco-slice-decide`` and ``eco-slice`` at the slice, and
``route-eco-dump``, ``route-eco-decide`` and ``route-eco`` at the top.
Each lists its dump, command file and scripts as inputs. The ``ECO:``,
``Slice ECO:`` and ``Figure eco_cells`` lines are printed as before.

Commands
--------

The run used a copy of the work tree at ``4c3c271`` with these files, in
``/var/cache/pyeco/work``, and its own build folder seeded with the base
levels ``build/vlsq`` and ``build/vlsq_slice``, which are byte-equal to
release 1.0's. The ECO folders were emptied first (the top's constraints
kept). The stamps of the base's top stages hold the absolute path of
``tools/hooks``, so the base targets were held with ``-o``::

   make -o gds-slice -o final-top -o eco-constraints eco-slice eco-slice-views route-eco final-eco

Every stage of both ECO levels ran, in 116 s with 8 router threads. The
second ``make`` with the same command found every stage's inputs unchanged.

========================  ===================================
Stage                     Time
========================  ===================================
Slice dump and decisions  3 s
Slice ECO                 2 s
Slice final and GDS       13 s
Slice views               14 s
Top dump and decisions    7 s
Top ECO and route         55 s
Top final                 21 s
========================  ===================================

The log of ``route-eco`` reads as release 1.0's, with the take-back
round's three lines added::

   ECO: 76 request drivers sized in place: BUFx6f_ASAP7_75t_L 8 BUFx12f_ASAP7_75t_L 43 BUFx4f_ASAP7_75t_L 16 BUFx8_ASAP7_75t_L 9
   ECO: 362 request drivers given a BUFx12f_ASAP7_75t_L beside them
   ECO: 888 repeaters added
   ECO: 1836 L1 nets on M4-M7
   eco_takeback: 5 sized drivers moved in legalization: output6342 output6411 output6467 output6517 output6810
   ECO: 5 sized drivers moved in legalization, taken back and given a buffer
   ECO: 1923 nets to reroute
   Figure eco_cells base 49530 added 1255 moved 0 resized 71 removed 0 changed 1326 limit 1485

Results
-------

``cmp`` against ``/var/cache/release/build``:

=================================  ===========  =====
File                               Bytes        cmp
=================================  ===========  =====
``vlsq_eco/final.def``             188,852,018  equal
``vlsq_eco/final.v``               6,394,376    equal
``vlsq_slice_eco/final.def``       24,363,870   equal
``vlsq_slice_eco/final.v``         1,874,186    equal
=================================  ===========  =====

The routed and final databases, the SPEF files and ``eco_cells.rpt`` of
both levels, and the slice views, are byte-equal too.

Before the route, the router commands from the Python decisions were
compared with a trace of release 1.0's Tcl ECO on the same base. All
1,928 ``place_pin``, ``replace_cell`` and ``insert_buffer`` commands
match, the 1,923 nets to reroute match by name, and the DEFs written just
before the global route are byte-equal.

To see the scripts fail, each was run on a bad input and exits 1: a slice
dump without ``INVx2_ASAP7_75t_SL`` (``no SLVT twin of
INVx2_ASAP7_75t_L``), a top dump with a driver turned ``R90`` (``no pin
model``), a line that the reader does not know, and a legalized place of
an unknown cell. The ECO session with a missing dump stops with
``Error: the take-back decisions failed``.

Unchecked
---------

``gds-eco``, ``eco-timing`` and sign-off were not run again, since their
inputs are byte-equal. The slice's ``final.gds`` differs from the
release's in its time stamps, as the one in the main build folder does.
The decisions assume that the router places a new buffer unturned at the
origin given (every one of the 1,255 did), and that each changed port's
net holds only its driver's pin. The script stops where a changed
port's net holds more pins, but the buffers' places are not checked in
the session.
