Three RTL mends and the bench cases that show them
===================================================

Three defects of the RTL, each reproduced at the top's ports with inputs
that the vlsq interface allows, on release 1.0's RTL and on 1.1's alike,
were mended at their cause in commit ``9bea78f`` (``rtl/vlsq_regs.sv``,
``rtl/vlsq.sv``, and ``eco/train.patch`` regenerated for the new context).
Each has a bench run that fails on the RTL before the mend (commit
``1012dcd``, run from a copy of that commit with the new bench files) and
passes after it, on both releases. Every figure below is from the
simulator unless it says Verilator, which is what sign-off's bench runs.

Register port across a core reset (``+test=reg_core +seed=9``)
--------------------------------------------------------------

Cause: the request and the acknowledge crossed as bare levels. A core
reset clears the core's acknowledge but not the synchronized request, so
an access already performed was performed again after the reset and
raised a second acknowledge; the register side took any acknowledge as
that of the current request and loaded ``reg_rdata`` from whichever
access raised it. A long reset let the request drop before the core left
reset, so a write was lost.

Mend: the register side holds its request until it has seen the
acknowledge at six ``reg_clk`` edges in a row and the host has dropped
``reg_req``, raises ``reg_ack`` after three such edges, loads ``reg_rdata``
then, and keeps ``reg_ack`` up across a break in the run. A reset that
clears the acknowledge before ``reg_ack`` rises breaks the run while the
request is up, so the core performs the access again after the reset and
the handshake gets one acknowledge. ``reg_ack`` now rises about two
``reg_clk`` cycles later (about 30 ns after ``reg_req`` with ``clk`` at
1.176 ns and ``reg_clk`` at 5 ns).

The run sweeps 300 steps: access A (a ``CTRL`` write of 0x2 on 1.1 or 0x0
on 1.0, a read of ``PROTOCOL_ERRORS`` at 3, or a clear of it) meets
``rst_n`` falling 6.07 to 15.97 ns after its ``reg_req`` (1.1 ns steps over
reset lengths of 4, 6, 10 and 30 ``clk`` cycles, the ``clk`` phase turned
a quarter period from step to step), in five host behaviours: drop
``reg_req`` at the first edge that shows ``reg_ack`` (a), hold it one or
two cycles more (b), or start B, a ``CTRL`` write, and then C, a read or a
write of ``CTRL``, at once (c). Each step is judged by the interface's
resets table as it now stands.

.. list-table::
   :header-rows: 1

   * - Outcome
     - Before the mend
     - After the mend
   * - Steps failing, each release
     - 71 of 300
     - 0 of 300
   * - Lost writes of A (cases a and b)
     - 12
     - 0
   * - ``reg_ack`` fell while ``reg_req`` was 1
     - 64
     - 0
   * - ``reg_ack`` rose twice in one handshake
     - 29
     - 0
   * - Errors in all
     - 305
     - 0
   * - Sweeps reaching both ends
     - 0 of 15
     - 15 of 15

The sweeps fail to reach their ends before the mend because ``reg_ack``
then rose at about 17 ns. What this run does not show: case c lost no
access before the mend, in its 60 steps or in 800 trial steps (offsets 4
to 16 ns, resets of 4, 6 and 10 cycles). There B is acknowledged early by
A's second acknowledge but is still performed, and C waits for its own,
so the loss of C reported from a sweep of 2,205 steps is not reproduced by
this bench. A read in case a returned 3 before the mend, inside the window
in which the rules now accept the value from before the reset, so it is
not counted. A probe outside the run, with ``rst_n`` falling 21 to 23 ns
after ``reg_req``, saw ``read_data`` change 26 ps before the ``reg_clk``
edge that loads ``reg_rdata``: in that window the read data is undefined,
which the interface now says and the README lists as open.

The release 1.1 freeze run was re-timed to the longer handshake, since
its sweeps no longer reached both of their ends: group 8 (``reg_rst_n``)
runs to 65.97 ns in 40 steps, group 10 starts at 15 and 19 cycles (16 and
14 steps), group 11 (``rst_n``) takes 1.1 ns steps to 29.67 ns and 3.3 ns
steps to 65.97 ns (45 steps). ``model/make_cases.py`` writes the extra
steps, and gave the old case files byte for byte before the change. The
freeze run passes on the mended 1.1 RTL and fails on the old one, with 3
lost writes in group 11.

Dispatch after a flush of a full window (``+test=flush_window +seed=10``)
-------------------------------------------------------------------------

Cause: a kill marks the ids from its boundary to the next id, compared on
their low seven bits. When the boundary lay exactly 128 ids below the
next id the two were equal and no id was marked, so the commit boundary
never stepped over the killed ops and dispatch stalled for good.

Mend: the boundary register of the kill keeps all eight bits, and a kill
128 ids below the next id marks every slot.

The run offers a one-chunk load in every cycle, commits only the oldest op
until the next id is exactly 128, 127 or 126 ahead of the boundary, checked
at the ports, and flushes from the boundary, twice each. Before the mend,
round 0 (128 ids) never resumed: ``disp_ready`` stayed 0 for 3,000 cycles
and the watchdog ended the run; the 127 and 126 rounds passed. After it,
dispatch resumes 8, 7 and 6 cycles after the flush, within the bound of
2 + (distance - 125) + 5 cycles, on seeds 1, 2, 3, 10, 11 and 12.

Verdict order under a held bank (``+test=bank_hold +seed=11``)
--------------------------------------------------------------

Cause: the assertion block's per-slice track kept every element sent in 16
entries and freed a killed one only when a later verdict walked past it.
A killed element at a slice's input gives no verdict, so while a bank kept
its credits each flush stranded four more, and the track overflowed.

Mend: a killed element at the head is retired once 6 cycles have passed
since its credit; a new assertion, ``a_track_room``, fails a send into a
full track. Synthesis gives the same netlist.

The run has committed stores take bank 6's credits and fill its store
buffer, a byte load fill its tracker, and three flushes 200 cycles apart
each kill the elements waiting at slice 6's input, with bank 6 holding its
credits for 3,000 cycles from reset. Before the mend ``a_verdict_order``
fired on slice 6's first verdict after the hold (bench cycle 3,009) and
``a_verdict_latency`` after it, with every port check passing; the same on
16 seeds. After it the run passes. With the retirement taken out of a
scratch copy, ``a_track_room`` fires first, at the first send after the
credits return with 16 elements tracked. A scratch monitor saw every
verdict arrive exactly 3 cycles after its credit; a window of 3 passes
every run and one of 2 fails six.

The bench's run list
--------------------

Sign-off's design check allows 12 bench runs. The directed case groups 1
to 5 now run in one simulation, and release 1.1's two random runs became
one of 720 ops, so both releases have 12 runs. In Verilator 5.046 a
``wait fork`` in the flush run compiled to C++ that did not build, which
failed every bench build of the slice ECO's whole run that started before
the fix (``d78d170``); a fork-join took its place. Every run of both
releases passes in the simulator and in Verilator: 27 s for release 1.0's
12 runs and 38 s for 1.1's in Verilator.
