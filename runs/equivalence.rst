.. ==========================================================================
.. equivalence.rst : Proof of the synthesized and routed netlists
.. ==========================================================================

=====================================
Joigny-TE netlists equal to the RTL
=====================================

1 What was proved
=================

``make equiv`` proves two netlists equal to the RTL with the equivalence
checker: the synthesized netlist, and the final netlist of the layout flow
(``6_final.v``, after scan swap and stitching, clock trees, repair, routing
and the ECO). Both were proved on 23 December 2026 against the RTL of
commit ``c184e48``:

===========================  =================  ======  ======
Netlist                      sha256 (first 12)  Result  Wall
===========================  =================  ======  ======
synth/joigny_te.v            ``e80095f4208e``   equal   11.6 s
6_final.v, laid out from it  ``848959b2859a``   equal   10.7 s
===========================  =================  ======  ======

``make equiv THREADS=8`` took 4.4 minutes in all, of which about 4 went to
the layout from the clock tree to the final netlist, which the rule brings
up to date first. Each proof takes 11 to 17 s at four or eight threads, in
2.7 GB at most. The run used a build folder of its own,
``make BUILD=build/equiv/layout``, so as to leave ``build/joigny_te`` as it
was.

The claim: every power-up state of the netlist acts as some power-up state
of the RTL. No reset is assumed, so the registers without one (phase
counter, datapath) need none. Each proof is replayed from its certificate
before it counts. It rests on these conditions:

- ``scan_en`` and ``scan_mode`` are held at 0, and ``scan_out`` is taken
  off both sides. Shift and capture are not compared.
- With two clock ports the checker does not look for glitches on clocks
  and resets.
- The sixteen register files are compared at their pins.
- An x of the RTL may take any value. Only two reads past the end of an
  array in the byte queue make one.

2 What failed first
===================

The earlier runs required the netlist to agree with every value of an x
of the RTL. With that, the checker found no relation between the
registers. The run without a reset ended undecided after 5 minutes, and the
run from the three resets used up its 1,500 s. The same job on the current
netlist, with only that setting changed back, ended undecided after 260 s.
Letting an x take the value that the netlist took gave the proof in 17 s,
as the findings of the reference call for. The checker's advice to start
from a reset, with the registers that no reset sets chosen after it, was
not needed.

Two other tries failed. Register by register, 11,504 registers found no
partner, since the registers of the reference have no names of their own.
Without the stages of synthesis as hints, the routed netlist stayed
undecided after 671 s.

3 Failing on bad inputs
=======================

Each bad netlist was made in ``build/equiv/`` and run at four threads,
through ``make equiv_final EQUIV_FINAL=...`` or the same job. All ended
non-zero:

=========================================================  ==========  =====
Bad input                                                  Result      Wall
=========================================================  ==========  =====
Routed netlist of the RTL before ``c184e48``               different   92 s
OR4 changed to AND4 before ``ahb_rdata[3]``                different   104 s
D and SI swapped on one scan flip-flop                     different   210 s
Two inputs swapped on one AO32 before a byte queue count   undecided   365 s
=========================================================  ==========  =====

Only a proof passes, so an undecided end fails ``make equiv`` as well. The
budget of each proof was 420 s then and is 300 s now, so that the proofs
end within 10 minutes, pass or fail, beside the layout that they may wait
for.

4 Not proved
============

- Scan shift and capture. The scan bench of ``tb/scan`` covers the chains.
- Glitches and crossings on the clocks and resets.
- Without ``flow/flow.mk`` in the checkout, a ``6_final.v`` that lies in
  the build folder is proved as it is, whatever RTL it was laid out from.
  A layout of older RTL then fails, as in the first line of the table
  above.
