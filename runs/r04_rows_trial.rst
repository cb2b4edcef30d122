Run r04: trial synthesis at 24 and 32 rows
==========================================

The array length is chosen from trial synthesis, so the same RTL was
synthesized at ROWS = 32 and ROWS = 24 in scratch build folders
(``make BUILD=... ROWS=24 synth``).

ABC crash at 24 rows
--------------------

At ROWS = 24 the flow's ABC script stopped twice in the same place::

   27.1. Extracting gate netlist of module `\sga' to `<abc-temp-dir>/input.blif'..
   ERROR: ABC failed with status B

The kernel log shows a segmentation fault in ``yosys-abc``. The same script
passed at ROWS = 32. Without ``dch`` in the ABC script both lengths mapped,
and ABC took one minute instead of four, but the netlist at 32 rows grew by
17%. The flow keeps ``dch``.

Counts
------

===========================  ===============  ===============  ===============
Figure                       32 rows          32 rows, no dch  24 rows, no dch
===========================  ===============  ===============  ===============
Cells                        170,394          199,035          151,588
Flops                        25,066           25,066           19,242
Clock gates                  726              726              566
Column macros                8                8                6
Synthesized area (um2)       24,734           27,980           21,623
===========================  ===============  ===============  ===============

Going from 32 to 24 rows removes 24% of the cells with the same script.
Scaled by the ``dch`` gain at 32 rows, 24 rows would come to about 130,000
cells, an estimate that no run has confirmed. Both lengths stay above the
locked 106,000 cells.

Not checked
-----------

No floorplan or placement was run at 24 rows, and the ABC fault was not
reduced to a smaller case.
