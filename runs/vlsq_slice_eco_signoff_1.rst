Slice ECO sign-off
==================

The first whole run of ``signoff run signoff/vlsq_slice_eco.toml
--record`` on the slice's ECO of ``vlsq_eco_1`` (run 5), at commit
``f30dd64``, in ``build/signoff/vlsq_slice_eco``, where the ECO top's
``levels`` check reads it::

   SIGNOFF PASS vlsq_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` wrote the revision's first rows of ``runs/signoff.csv``. The
frozen table against the base's final DEF holds ports, clock tree, logic,
placement, pins, pin order, outline and the wires of M1 to M5::

   ports : 0 changes
   clock_tree : 0 changes
   logic : 0 changes
   placement : 0 changes
   goal eco_changed_share : 0.0080539 (at most 0.03)

The 116 changed cells are the request path's cells swapped to SLVT in
place (``cells_resized``); none was added, moved or removed.

==================  ==============================  ==============================
Check               Base, ``vlsq_slice_signoff_5``  ECO, this run
==================  ==============================  ==============================
Setup, func SS      +62.3 ps                        +62.3 ps
Request output, SS  +73.7 ps (``l1_req_data[35]``)  +78.0 ps (``l1_req_data[37]``)
Hold, func FF       +8.2 ps                         +7.6 ps
Static IR drop      0.62% VDD, 0.64% VSS            0.62% VDD, 0.64% VSS
Power, workload     13.67 mW                        13.68 mW
Mutants             29 of 30, 20 of 20              29 of 30, 20 of 20
==================  ==============================  ==============================

Bench, coverage, gate-level simulation, equivalence with the synthesized
netlist and with the RTL, DRC, LVS and the outline goal passed as in the
base. The SRAM views are typical only, so the timing, power and IR figures
are estimates.
