=============================================
E1: Engine placement on the planned floorplan
=============================================

The first full-size engine netlist was placed on the floorplan of the
specification, section 7, at commit ``8b14d23`` with ``make place``.

Synthesis gave 12,759 cells and 3,453 registers (258,430 um2 of cells). With
every register swapped for its scan twin the cell area is 308,628 um2, which
with the 242,022 um2 of macros sets a core of 1260.48 x 839.16 um at 52.06%
starting utilization. The core is wider than 1,200 um, so the local memory
stays on the north edge, 40 um east of the first register-file SRAM.

The results at placement are listed below.

==============================  ==============
Figure                          Value
==============================  ==============
Placed cells                    15,766
Placed cell area                332,396 um2
Utilization                     54.3%
Setup WNS, slow corner          +0.303 ns
Setup TNS, slow corner          0.000 ns
Swap path slack                 +1.319 ns
Hold WNS, fast corner           -0.068 ns
==============================  ==============

The swap path ends on the register-file read-address pins and the
local-memory address pin. Its slack is above the 0.5 ns that the thread-0
priority change will need. Hold misses are on SRAM data inputs and are left to
hold repair after the clock tree.

Two faults of the flow were found in this run. The grid generator placed straps
over the rows in the 40 um channel between the north macros, so those rows are
removed and no cell stands there. The placer also lost the free sites kept
beside the thread-pick registers for the later change, so every placing stage
now sets them again, and the floorplan check counts them (8 of 8 registers keep
two free sites on each side).
