.. ============================================================================
.. 04-lane-select-paths.rst: lane chunk selects and SRAM read controls
.. ============================================================================

=======================================
Run 04: lane select paths
=======================================

At ``TEMPS`` = 12 the placed lane met 1.0 GHz (+53 ps) but missed it by 106 ps
after global routing in mode ``func``. The worst paths ran from the ring start
pointer of the emitter into the chunk multiplexer::

   u_emit_control.group_base[0]  (SDFHx1)       98 ps
   rebuffer1868 .. rebuffer763   (3 buffers)   280 ps   fanout 14 to 46
   _09488_ .. _10778_            (8 gates)     639 ps
   chk_data[34]/D                            1017 ps   slack -105.9 ps

The pointer selected, for every output byte, among the 12 ring entries, so its
bits fanned out to about 512 loads through buffer trees. A second group ran
from the command queue's count through about 13 levels to the read enables of
the SRAMs (-111 ps in one run).

The RTL was changed without changing function or latency. The emitter keeps
its head group in a register of its own. The chunk multiplexer's byte selects
are decoded a cycle early into one-hot flops, and only for the 216 byte
sources that some field count, width and chunk can use. The ring pointer is
copied per slot and per 32-bit word. The command queue keeps its head in a
register, and each pair's SRAM reads are decoded when the command loads, so
the SRAM address is a one-hot select of about three gates.

=============================  =================  ===============
Lane, func mode, SS            Before             After
=============================  =================  ===============
Cells / registers              8,316 / 3,082      8,684 / 3,376
Cell area                      2,425.5 um2        2,532.6 um2
Placement WNS / TNS            +53.0 / 0 ps       +112.8 / 0 ps
Global route WNS / TNS         -105.9 / -144 ps   +94.8 / 0 ps
=============================  =================  ===============

All twelve testbench runs pass with their figures unchanged, and a four-state
run passes. Global routing now reports more congestion in the channel beside
the odd SRAMs (a peak of 140% of the tracks, against edges that all had free
tracks before). Detailed routing was not run in this record.
