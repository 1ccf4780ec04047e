.. ============================================================================
.. interface.rst: ports, descriptor, registers and ordering rules
.. ============================================================================

=======================================
Baghlan-VSU interface
=======================================

Baghlan-VSU takes segmented vector stores from the core's issue stage, reads
their field registers from its own copy of the vector register file, and writes
the interleaved data to the L1 data cache as masked 64-byte lines. This
document gives everything that is seen at the ports and registers of the top
level ``vsu_top`` and of the lane partition ``vsu_lane``.

1. Conventions
==============

All signals of the main domain are sampled on the rising edge of ``clk``, and
those of the APB domain on the rising edge of ``apb_clk``. A transfer on a
valid/ready pair happens at an edge where both are sampled high. Edges are
numbered from the edge that an item refers to, so "edge E+3" is the third
rising edge after edge E.

Byte ``b`` of a 512-bit bus occupies bits ``8b+7`` down to ``8b``. A vector
register is 64 bytes (VLEN is 512 bits), and there are 128 of them.

2. Top-level ports
==================

The ports of ``vsu_top`` are listed below by interface. Directions are seen
from the block.

.. table:: Clock and reset ports

   ================  =====  =====  ==============================================
   Port              Dir    Width  Description
   ================  =====  =====  ==============================================
   ``clk``           in     1      Main clock, 1.0 or 1.1 GHz (section 10)
   ``rst_n``         in     1      Main reset, active low, synchronous to ``clk``
   ``apb_clk``       in     1      APB clock, 100 MHz, asynchronous to ``clk``
   ``apb_rst_n``     in     1      APB reset, active low, synchronous to ``apb_clk``
   ================  =====  =====  ==============================================

.. table:: Writeback ports (from the vector execution cluster)

   =====================  =====  =====  ==========================================
   Port                   Dir    Width  Description
   =====================  =====  =====  ==========================================
   ``wb_even_valid``      in     1      Writes register ``2*wb_even_idx``
   ``wb_even_idx``        in     6      Entry of the even bank
   ``wb_even_data``       in     512    Whole register, byte 0 in bits 7:0
   ``wb_odd_valid``       in     1      Writes register ``2*wb_odd_idx+1``
   ``wb_odd_idx``         in     6      Entry of the odd bank
   ``wb_odd_data``        in     512    Whole register, byte 0 in bits 7:0
   =====================  =====  =====  ==========================================

A writeback has no handshake. It is taken at every edge where its valid is
high, except while the block is in reset (section 6). Both buses can write in
the same cycle.

.. table:: Issue and throttle ports

   ====================  =====  =====  ===========================================
   Port                  Dir    Width  Description
   ====================  =====  =====  ===========================================
   ``iss_valid``         in     1      A store descriptor is offered
   ``iss_desc``          in     128    Store descriptor (section 3)
   ``iss_mask``          in     64     Element mask, bit ``i`` enables element ``i``
   ``iss_ready``         out    1      The block takes a descriptor at this edge
   ``iss_read_done``     out    1      One pulse a store, in issue order (section 5)
   ``throttle``          out    1      The sensor's droop flag, registered once
   ====================  =====  =====  ===========================================

The core may withdraw or change an offer at any edge before it is taken.

.. table:: Store line ports (to the L1 data cache)

   ===============  =====  =====  =================================================
   Port             Dir    Width  Description
   ===============  =====  =====  =================================================
   ``st_valid``     out    1      A line write is presented in this cycle
   ``st_addr``      out    48     Line address, bits 5:0 always 0
   ``st_data``      out    512    Byte ``b`` is written to ``st_addr + b``
   ``st_be``        out    64     Byte enables, bit ``b`` for byte ``b``
   ``st_credit``    in     1      Returns one credit at each edge where it is high
   ===============  =====  =====  =================================================

Every cycle with ``st_valid`` high is one line write and spends one credit.
The receiver has no ready signal. The block holds ``CREDITS`` = 16 credits
after a main reset, and presents a line only while it holds a credit. The
receiver returns each credit with ``st_credit`` once it has freed the entry,
and never returns more credits than it has received lines since the reset.
A credit may be returned at the edge that samples its line.
Sixteen credits sustain one line a cycle for any return delay up to 14 cycles
from the edge after which ``st_valid`` is high to the edge at which
``st_credit`` is sampled high.

.. table:: APB ports

   =================  =====  =====  ==================================================
   Port               Dir    Width  Description
   =================  =====  =====  ==================================================
   ``apb_psel``       in     1      Select
   ``apb_penable``    in     1      Access phase
   ``apb_pwrite``     in     1      Write when high
   ``apb_paddr``      in     12     Byte address, bits 1:0 ignored
   ``apb_pwdata``     in     32     Write data
   ``apb_prdata``     out    32     Read data, valid while ``apb_pready`` is high
   ``apb_pready``     out    1      High in the access phase, see section 6 on reset
   ``apb_pslverr``    out    1      High with ``apb_pready`` for an unmapped address
   =================  =====  =====  ==================================================

.. table:: Scan ports

   ===============  =====  =====  ====================================================
   Port             Dir    Width  Description
   ===============  =====  =====  ====================================================
   ``scan_en``      in     1      Shift enable, 0 in functional mode
   ``scan_in``      in     21     Chain inputs (table below)
   ``scan_out``     out    21     Chain outputs (table below)
   ===============  =====  =====  ====================================================

The following table assigns the 21 chains. Lane ``L`` holds chains ``4L``
to ``4L+3``, each of which starts with a segment of top flops.

=============  ==================================================  ===========
Bits           Chain                                               Clock
=============  ==================================================  ===========
``4L+3:4L``    Top segment, then a chain of lane ``u_laneL``       ``clk``
``19:16``      Top flops                                           ``clk``
``20``         ``apb_clk`` flops                                   ``apb_clk``
=============  ==================================================  ===========

Shift runs with ``scan_en`` at 1 and both clocks at up to 100 MHz. The
twenty ``clk`` chains differ in length by at most one flop. Every stage
inverts, so a chain of odd length returns its input inverted. A pattern
takes as many shift cycles as the longest chain, and the ``apb_clk`` chain
takes leading don't-care bits to match. The integration notes give each
chain's length and polarity. The reset ports are don't-care during shift,
and the outputs carry chain data while ``scan_en`` is 1.

3. Store descriptor
===================

``iss_desc`` carries the fields below. Reserved bits are ignored.

=============  ===========  ================================================================
Bits           Field        Meaning
=============  ===========  ================================================================
``47:0``       ``addr``     Byte address of the first byte of the store, any alignment
``49:48``      ``nf``       Field count: 0 for 1, 1 for 2, 2 for 4, 3 for 8
``51:50``      ``eew``      Element width: 0 for 8, 1 for 16, 2 for 32, 3 for 64 bits
``58:52``      ``vl``       Vector length in elements, 1 to ``64/EB``
``63:59``      reserved
``119:64``     ``field``    Register number of field ``f`` in bits ``64+7f+6`` to ``64+7f``
``127:120``    reserved
=============  ===========  ================================================================

Here ``NF`` is the field count, ``EB`` the element size in bytes, and
``VLMAX = 64/EB``. Register numbers of fields at or above ``NF`` are ignored.
A ``vl`` of 0 or above ``VLMAX`` is outside the interface, and the block's
behaviour is then not specified.

The store writes ``LEN = vl * NF * EB`` bytes from ``addr`` upwards. Byte
``j`` of the store (``addr + j``) holds byte ``q`` of element ``i`` of field
register ``field[f]``, where::

   j = (i * NF + f) * EB + q,   0 <= q < EB,  0 <= f < NF,  0 <= i < vl

Element ``i`` of a register is its bytes ``i*EB`` to ``i*EB+EB-1``. The byte
is enabled when ``iss_mask[i]`` is 1. Mask bits at or above ``vl`` are
ignored. A unit-stride store is the case ``NF`` = 1.

4. Store line output
====================

Line addresses are counted modulo 2^48. A store covers the memory lines
from ``addr`` rounded down to 64 up to
``addr + LEN - 1`` rounded down to 64, that is::

   memory_lines = ceil(((addr mod 64) + LEN) / 64)

The block presents each of these lines once, in increasing address order,
including a line in which no byte is enabled. It presents no other line:
a store whose bytes end inside a line does not touch the next line. The
data of a disabled byte is not specified. Stores are presented in issue order,
and lines of two stores are never merged, even when they share an address.

The block sustains one line a cycle for a stream of aligned unit-stride stores
(``NF`` = 1, ``vl * EB`` = 64) and for a stream of 8-field stores of 512 bytes
whose fields alternate between even and odd registers, while credits are
never short. An unaligned unit-stride stream gives two lines a store.

5. Register copy and ``iss_read_done``
======================================

The block keeps its own copy of the 128 vector registers, written only by the
writeback ports. A store reads the copy as it stands after every writeback
presented at or before the edge that accepts the store.

Inside the copy, a writeback and a read of one entry at the same edge return
the old contents to the read. The ordering rules below follow from this.

``iss_read_done`` is high for one cycle for each accepted store, in issue
order, once the block has read all of that store's field registers. From the
cycle in which the pulse is high, the core may write back to those registers,
and the store still carries the old contents. A writeback to a field register
of an accepted store before its pulse is outside the interface: each 8-byte
word that the store reads from that register is then either old or new.

The pulse can come before or after the store's first line. Pulses follow
issue order, at most one a cycle.

6. Resets
=========

After power-up the block's outputs are not specified until ``rst_n`` has been
sampled low at least once. DROOP.STICKY and its clear are defined by the
first APB reset, which must hold ``apb_rst_n`` low for at least 4
``apb_clk`` cycles while ``clk`` runs.

Main reset
----------

``rst_n`` resets the main domain. Let edge R be the last edge at which
``rst_n`` is sampled low; ``rst_n`` may be low for a single edge. Then:

=======================  ===========================================================
Item                     Behaviour
=======================  ===========================================================
``iss_ready``            0 at the edges after the first low edge up to R+7, and high
                         at R+8 when the block is empty. A descriptor offered at an
                         edge where ``rst_n`` is low is never accepted, whatever
                         ``iss_ready`` shows, since the core shares the reset.
Writebacks               Ignored at the edges after the first low edge up to R+7,
                         and taken from edge R+8 on. One presented at the first
                         low edge may be taken.
Register copy            Undefined after the reset until each register is written
                         again
Stores in flight         Dropped; no line of a store accepted before the reset is
                         presented after edge R
``st_valid``             0 from edge R+1 until the first line of a new store
Credits                  ``CREDITS`` after the reset; ``st_credit`` is ignored up to
                         edge R+7. ``rst_n`` also resets the L1's line receiver, so
                         no credit of an earlier line is returned after it.
``iss_read_done``        0 from edge R+1 until the first pulse of a new store
``throttle``             Not reset. It follows the droop flag during reset too.
DROOP.STICKY             Not reset. A droop during the reset sets it, and a clear
                         in flight takes effect once, as without the reset
Sensor control           The reset value of CTRL from edge R+1, then the APB
                         domain's CTRL again within 4 ``apb_clk`` cycles after
                         edge R+7 (section 7)
APB domain               Unaffected. APB transfers complete during a main reset.
=======================  ===========================================================

APB reset
---------

``apb_rst_n`` resets the APB domain alone, and the APB master need not share
it. Let F be the first and L the last edge at which ``apb_rst_n`` is sampled
low. The APB registers take their reset values at edges F to L, except ``CTRL``
and the control word sent to the sensor, which take them at edges F+1 to L+1.
``apb_pready`` is 0 at edges F+1 to L+1, so no transfer completes there.
``apb_pready`` at edge F is set at edge F-1, before the reset can be seen,
since the budgets of section 10 leave no time for a path from ``apb_rst_n`` to
``apb_pready``. A transfer whose access phase is at F therefore completes at F,
ahead of the reset: a read returns the values before F, a ``CTRL`` write takes
effect at F, and a clearing DROOP write is taken by the reset's own clear of
STICKY. Any transfer selected at edge L+1, in its setup phase or in an access
phase held through the reset, completes at edge L+2 as if its setup phase ended
at L+1, with ``apb_pslverr`` and the read data of section 7. After a reset of
one edge, such a read still returns ``CTRL`` as it was before the reset, since
``CTRL`` is reset at L+1 itself. The sensor control that the main domain uses
takes the reset value of ``CTRL`` within 4 ``clk`` cycles after the APB reset's
last edge plus three ``apb_clk`` cycles. The main domain and its ports are
unaffected. While the main domain is out of reset, TEMP reads 0 or the current
code with VALID at 1 for up to 4 ``apb_clk`` cycles after the APB reset's last
edge, and the current code with VALID at 1 from then on, also when the code has
not changed.

An APB reset clears DROOP.STICKY. Let L be the last edge at which
``apb_rst_n`` is sampled low. The main domain holds STICKY at 0 in every
``clk`` cycle from at most 4 ``clk`` cycles after the first low edge to at
most 4 ``clk`` cycles after edge L+1, and droops in those cycles are not
recorded. A read whose S is L+1 or L+2 returns STICKY at 0. From L+3 on
it returns STICKY by the table of section 7, with droop cycles counted from
the end of the APB reset's clear. A clear in flight when the APB reset
begins never takes effect after the reset's own clear, so it is neither
lost nor applied again.

7. APB registers
================

The registers are 32 bits wide at word addresses. Unused bits read 0 and
ignore writes. A write to a read-only register completes without
``apb_pslverr`` and changes nothing. An access to any other address completes with
``apb_pslverr`` high, reads 0 and writes nothing.

=========  ========  ======  ==============  ============================================
Address    Name      Access  Reset           Fields
=========  ========  ======  ==============  ============================================
``0x000``  TEMP      RO      ``0x00000000``  ``[9:0]`` CODE, last temperature code;
                                             ``[31]`` VALID, a code has arrived since
                                             the APB reset
``0x004``  DROOP     RW1C    ``0x00000000``  ``[0]`` FLAG, the droop flag through a
                                             two-stage synchronizer on ``apb_clk``,
                                             read-only, not reset;
                                             ``[1]`` STICKY, a droop since the last
                                             clear, write 1 to clear
``0x008``  CTRL      RW      ``0x00000001``  ``[0]`` EN, sensor enable;
                                             ``[7:4]`` TRIM, droop threshold trim
=========  ========  ======  ==============  ============================================

Every access takes two ``apb_clk`` cycles (setup and access phase) with no wait
state, except one held through an APB reset (section 6). The temperature code
crosses to the APB domain as a held word with a toggle handshake. When no
earlier code is in flight, a new code reaches TEMP at most 4 ``apb_clk`` cycles
after the sensor presents it. A code that changes faster than the handshake
completes, about 4 ``apb_clk`` cycles, can be skipped. TEMP never shows a mix
of two codes. While the main domain is in reset and for up to 8 ``apb_clk``
cycles after, a TEMP read returns either the last code with its VALID bit or 0;
after that it returns a current code with VALID at 1. After power-up and the
first resets, the first code may predate the setting of EN.

A CTRL write reaches the sensor's inputs, as one word, within 4 ``clk``
cycles plus two ``apb_clk`` cycles after the edge that completes the write.
After a main reset, the APB domain's CTRL is in force again at the sensor
within the bound of section 6. So a CTRL.EN of 0 holds the code again, and
TEMP keeps the code that the sensor had then.

Sticky droop bit
----------------

FLAG can miss a droop, because the droop register that drives ``throttle``
can hold 1 for a single ``clk`` cycle. STICKY (from release 1.2) keeps it.
STICKY is set at the end of every ``clk`` cycle in which the droop register
holds 1, called a droop cycle below. A write to DROOP with bit 1 at 1 clears
it. A write with bit 1 at 0 changes nothing, and FLAG ignores writes. The
clear takes effect in one ``clk`` cycle K, at most 5 ``clk`` cycles after
the write completes (4 cycles and the crossing's bound of one ``clk``
period). Droop cycles
before K are cleared with it, and a droop in cycle K or later leaves STICKY
set.

A read returns the values that the block holds just before the edge S that
ends its setup phase, where the read data register samples them. A write
completes at the edge W that ends its access phase. The table gives
what a read of STICKY returns.

============================================  ==================================================
Case                                          STICKY read
============================================  ==================================================
S at least 4 ``apb_clk`` cycles after the     1, unless S lies in a clear window or a clear
end of a droop cycle                          or an APB reset took effect after that cycle
S less than 4 cycles after the end of the     0 or 1
last droop cycle (set window)
S at W+1, W+2 or W+3 after a clearing write   0, whatever droops occur (clear window)
S at W+4                                      0, or 1 for a droop cycle at or after K, as
                                              below
S at W+5 or later                             1 for a droop cycle at or after K, by the first
                                              row, and 0 otherwise
============================================  ==================================================

In simulation, where each synchronizer takes its value at the first edge, a
read whose S lies 3 cycles after the end of a droop cycle already returns 1,
a read at W+4 returns the value of the last row, and cycle K is the cycle
that ends at the third ``clk`` edge after W. The fourth cycle covers
a synchronizer stage that resolves late.

A clearing write whose W falls while an earlier clear is still in flight is
held and sent at the first edge after the earlier clear's acknowledge
arrives, at most 2 ``apb_clk`` cycles after W. It takes effect at most 2
``apb_clk`` cycles plus 5 ``clk`` cycles after W, and the rows for W+4 and
W+5 move two cycles later: a read from W+4 to W+6 returns 0 or the value of
the last row, which every read from W+7 on returns. A clearing write that
completes at the edge that sends a held clear is sent with it as one clear.
Every clearing write takes effect once after it completes.

8. Sensor macro ``droop_temp_sensor``
=====================================

The sensor is a black box on the main clock.

=================  =====  =====  =====================================================
Pin                Dir    Width  Description
=================  =====  =====  =====================================================
``clk``            in     1      Main clock
``en``             in     1      Enable; the code holds while it is 0
``trim``           in     4      Droop threshold trim
``droop``          out    1      Droop flag, valid 280 ps after the edge at SS
``temp_code``      out    10     Temperature code, valid 280 ps after the edge at SS
``VDDS``           inout  1      Sensor supply
``VSS``            inout  1      Ground
=================  =====  =====  =====================================================

``throttle`` is the droop flag registered once on ``clk``. The flag reaches the
port's receiver at the second edge after the edge that launches it, so
``droop_cycles`` is 2.

9. Lane partition ``vsu_lane``
==============================

Each lane holds bytes ``16L`` to ``16L+15`` of every register, where ``L`` is
its ``lane_id``. The four lanes receive the same command in the same cycle and
stay in lockstep.

.. table:: Lane ports

   ======================  =====  =====  =================================================
   Port                    Dir    Width  Description
   ======================  =====  =====  =================================================
   ``clk``                 in     1      Main clock
   ``rst_n``               in     1      Lane reset from a top register, active low
   ``lane_id``             in     2      Tied at the top to the lane's number
   ``wb_even_valid``       in     1      As at the top
   ``wb_even_idx``         in     6      As at the top
   ``wb_even_data``        in     128    Bytes ``16L`` to ``16L+15`` of the register
   ``wb_odd_valid``        in     1      As at the top
   ``wb_odd_idx``          in     6      As at the top
   ``wb_odd_data``         in     128    Bytes ``16L`` to ``16L+15`` of the register
   ``cmd_valid``           in     1      A command is broadcast in this cycle
   ``cmd_nf``              in     2      As ``nf`` of the descriptor
   ``cmd_eew``             in     2      As ``eew``
   ``cmd_vl``              in     7      As ``vl``
   ``cmd_mask``            in     64     As ``iss_mask``
   ``cmd_fields``          in     56     ``field[0]`` to ``field[7]``, 7 bits each
   ``chk_valid``           out    1      A chunk is presented in this cycle
   ``chk_data``            out    128    Chunk data, 16 bytes
   ``chk_be``              out    16     Chunk byte enables
   ``chk_read_done``       out    1      The last read of the oldest command is done
   ``scan_en``             in     1      Shift enable
   ``scan_in``             in     4      Chain inputs
   ``scan_out``            out    4      Chain outputs
   ======================  =====  =====  =================================================

Lane L's data for one store covers store bytes ``16*L*NF`` to
``16*(L+1)*NF - 1``, that is ``NF`` chunks of 16 bytes. Its chunk ``k`` holds
store bytes ``16*(L*NF+k)`` upwards and belongs to data line
``(L*NF+k) div 4`` at column ``(L*NF+k) mod 4``. A store's chunks leave a lane
in ``NF`` consecutive slots of ``chk_valid``, one store after another, with no
gap required between slots. In slot ``s`` lane L presents chunk:

=======  ==========================================
``NF``   Chunk in slot ``s``
=======  ==========================================
1        0
2        ``s`` for lanes 0 and 1, ``1-s`` for lanes 2 and 3
4, 8     ``4*(s div 4) + ((s + L) mod 4)``
=======  ==========================================

So the four chunks of one slot always go to four different columns. While
``chk_valid`` is low, ``chk_be`` is 0 and ``chk_data`` is not specified. Every
slot is presented, also for a short ``vl``, with byte enables 0 where no
enabled element lies. The byte enables follow section 3: a byte is enabled
when its element index is below ``cmd_vl`` and its mask bit is 1.

The command queue of a lane holds ``CMD_DEPTH`` = 8 commands. The top counts
the commands that it has broadcast and not yet seen retired by
``chk_read_done``, and broadcasts no command when 8 are outstanding. A lane
never stalls its output.

The lane registers its command and writeback inputs at its own edge. A
writeback taken at lane edge W is seen by every command taken at edge W+1 or
later. For a command taken at edge W or earlier, each 8-byte word that it
reads from that register is old or new until the cycle of its
``chk_read_done`` pulse, and a writeback from that cycle on does not reach
it. The top keeps at least one edge between them, so a store sees every
writeback presented at the top at or before the edge that accepts it. The
lane's outputs are idle from the second edge after it first samples
``rst_n`` low, and it takes commands and writebacks again from the second
edge after the last low sample. ``lane_id`` is static.

10. Port timing
===============

Every port is timed against a budget counted from the mean clock arrival at
the registers of its level, the whole block's registers for ``vsu_top`` and
the lane's own registers for ``vsu_lane``. The budgets below are maximum
input and output delays, and every minimum delay is 0 ps. Each input is
driven by a ``BUFx4_ASAP7_75t_L`` and each output drives 10 fF. In mode
``func`` the period of ``clk`` is 1,000 ps at the 1.0 GHz grade and 909 ps
at the 1.1 GHz grade. In mode ``shift`` both clocks run at 10 ns. The
specification (Baghlan-VSU specification, section 15) derives the figures
of both grades.

The functional ports of the top on ``clk`` have the following budgets.

.. table:: Top-level port budgets on ``clk``, mode ``func``

   ====================  =====  ========  ========  ==========================================================
   Group                 Dir    1.0 GHz   1.1 GHz   Ports
   ====================  =====  ========  ========  ==========================================================
   Writeback             in     400 ps    363.6 ps  ``wb_even_*``, ``wb_odd_*``
   Issue and reset       in     550 ps    500.0 ps  ``iss_valid``, ``iss_desc``, ``iss_mask``, ``rst_n``
   Issue and throttle    out    550 ps    500.0 ps  ``iss_ready``, ``iss_read_done``, ``throttle``
   Store credit          in     450 ps    409.1 ps  ``st_credit``
   Store line            out    450 ps    409.1 ps  ``st_valid``, ``st_addr``, ``st_data``, ``st_be``
   ====================  =====  ========  ========  ==========================================================

The scan and APB ports have half the period of their clock in both modes.
In mode ``shift`` every other port of ``clk`` also has 5,000 ps.

.. table:: Scan and APB port budgets

   ============================================  =====  ===========  ========  ========  ==========
   Ports                                         Dir    Clock        1.0 GHz   1.1 GHz   Mode shift
   ============================================  =====  ===========  ========  ========  ==========
   ``scan_in[19:0]``                             in     ``clk``      500 ps    454.5 ps  5,000 ps
   ``scan_out[19:0]``                            out    ``clk``      500 ps    454.5 ps  5,000 ps
   ``apb_rst_n``, APB inputs, ``scan_in[20]``    in     ``apb_clk``  5,000 ps  5,000 ps  5,000 ps
   APB outputs, ``scan_out[20]``                 out    ``apb_clk``  5,000 ps  5,000 ps  5,000 ps
   ============================================  =====  ===========  ========  ========  ==========

The paths between ``clk`` and ``apb_clk`` are bounded by one ``clk``
period of the grade, counted without clock latency, in both modes. They
have no hold check.

.. table:: Crossings between ``clk`` and ``apb_clk``

   ===========================  ==========  ==========  ==========
   Direction                    1.0 GHz     1.1 GHz     Hold check
   ===========================  ==========  ==========  ==========
   ``clk`` to ``apb_clk``       1,000 ps    909 ps      none
   ``apb_clk`` to ``clk``       1,000 ps    909 ps      none
   ===========================  ==========  ==========  ==========

Each lane has the following budgets. In mode ``shift`` every lane port has
60% of the 10 ns period.

.. table:: Lane port budgets

   =========================================  =====  ========  ========  ==========
   Ports                                      Dir    1.0 GHz   1.1 GHz   Mode shift
   =========================================  =====  ========  ========  ==========
   ``wb_even_data``, ``wb_odd_data``          in     480 ps    444 ps    6,000 ps
   ``wb_*_valid``, ``wb_*_idx``               in     600 ps    564 ps    6,000 ps
   ``cmd_*``, ``rst_n``, ``lane_id``          in     480 ps    480 ps    6,000 ps
   ``chk_*``                                  out    200 ps    200 ps    6,000 ps
   ``scan_in``                                in     700 ps    655 ps    6,000 ps
   ``scan_out``                               out    700 ps    655 ps    6,000 ps
   =========================================  =====  ========  ========  ==========
