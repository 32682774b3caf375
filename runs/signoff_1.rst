.. ==========================================================================
.. signoff_1.rst : First whole sign-off run on the routed block
.. ==========================================================================

==================================
Sign-off run 1: first routed block
==================================

1 What ran
==========

``signoff run signoff/joigny_te.toml -j 8`` ran once, whole, in 27 minutes,
on the working tree of commit ``a3201b5``. The routed database and GDS came
from the flow scripts of the second routing trial, which were not committed
yet, and from the RTL before the fix of commit ``c184e48``. The synthesized
netlist had been rebuilt from a later working copy of the RTL. The run is
therefore a map of what is left, not a verdict on one consistent design.
Its lines, without the eleven gate-level lines of the synthesized netlist,
are kept in ``runs/excerpts/signoff_1.txt``.

2 Results
=========

The verdict was SIGNOFF FAIL, with 19 checks passed. The checks are listed
below with the cause of each failure.

==============  =======  ==================================================================
Check           Verdict  Cause, or main figure
==============  =======  ==================================================================
slack           PASS     setup +29.2 ps, hold +13.4 ps over func, shift and capture at SS
                         and FF, extracted
clocks          PASS     tree built, clock slew and port-register skew within limits
sdc             PASS     periods, uncertainty, 5% derates, budgets, drivers and loads
constrained     PASS     no unconstrained endpoint, every crossing bounded
placement       PASS     core 35,006 um2, cell area 11,967 um2
power, ir       PASS     86.9 mW on the workload, static drop within 3% on both rails
lvs, grid       PASS     every pin traced, both supply nets whole
coverage        PASS     lines and branches above 90%
bench, goals    PASS     8 retired a cycle, 16 bytes an atb_clk cycle, 17 cycles latency
structure       FAIL     ahb_addr[1:0] and ahb_trans[0] are read by no logic
crossings       FAIL     no [[crossing]] entry yet for the te_sync crossings and shadows
electrical      FAIL     slew of 518 ps at SS on the test-enable pins of bank clock gates
routing         FAIL     198 M4 spacing markers between VDD and signal wires
drc             FAIL     V6 spacing in the grid's via arrays (17,669), M7 width (160),
                         M4 spacing (3)
equiv, rtl      FAIL     the layout was older than the RTL and the synthesized netlist
gatesim         FAIL     synthesized netlist only: ``atb_afready`` without
                         ``atb_afvalid`` from a random start; the final netlist passed
mutants         FAIL     22 of 30 caught over all modules (26 needed), 17 of 20 in control
record          ERROR    ``runs/signoff.csv`` did not exist yet
==============  =======  ==================================================================

3 Fixes that followed
=====================

The crossing entries and the unread AHB inputs went into the sign-off
configuration with their reasons. The grid's M6 to M7 connection needs the
wider cut pitch that the kit's deck asks for, and the test enable of the
bank clock gates needs a buffer tree like scan_en's scan pins. The mutant
survivors went to the bench as directed tests. The layout is rebuilt from
the fixed RTL before the next whole run.
