.. ----------------------------------------------------------------------------
.. interface.rst  Ports, links, registers and resets of ncf
.. ----------------------------------------------------------------------------

====================
Maypop-NCF interface
====================

1. Design
=========

The block ``ncf`` has three interfaces. The modulator interface on the south
edge runs on ``clk_mod`` at 1.0 GHz. It takes eight 4-bit samples from each
modulator stage on every cycle and returns eight dither bits. The front-end
interface on the north edge runs on ``clk_fe`` at 500 MHz. It carries the
output stream, one word of two 16-bit samples per cycle, and two 32-bit
valid/ready links, one for configuration packets into the block and one for
read responses out of it. The resets, test controls and scan chains enter on
the west edge.

``clk_fe`` is asynchronous to ``clk_mod`` but must be locked to the
modulator's reference at a ratio of exactly 2 (the specification, section 7).

2. Ports
========

The ports of ``ncf`` are listed in the following table. A clocked port is
sampled or driven at the rising edge of its clock. Lane ``p`` (0 to 7) of a
modulator word is sample ``8m + p`` of cycle ``m``, lane 0 being the oldest.

.. list-table::
   :header-rows: 1
   :widths: 16 5 6 9 8 56

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_mod``
     - in
     - 1
     -
     - south
     - modulator clock, 1.0 GHz, pin at the centre of the edge
   * - ``mod_s1_data``
     - in
     - 32
     - clk_mod
     - south
     - stage-1 samples, lane ``p`` in bits [4p+3:4p], two's complement
   * - ``mod_s2_data``
     - in
     - 32
     - clk_mod
     - south
     - stage-2 samples, same packing
   * - ``mod_dither``
     - out
     - 8
     - clk_mod
     - south
     - dither bits, bit ``k`` for lane ``k`` (the specification, section 2.2)
   * - ``clk_fe``
     - in
     - 1
     -
     - north
     - front-end clock, 500 MHz, pin at the centre of the edge
   * - ``fe_out_data``
     - out
     - 32
     - clk_fe
     - north
     - two output samples, ``o[2i]`` in bits [15:0] and ``o[2i+1]`` in
       bits [31:16]
   * - ``fe_out_valid``
     - out
     - 1
     - clk_fe
     - north
     - ``fe_out_data`` holds a word in this cycle
   * - ``fe_cfg_data``
     - in
     - 32
     - clk_fe
     - north
     - configuration packet word
   * - ``fe_cfg_valid``
     - in
     - 1
     - clk_fe
     - north
     - ``fe_cfg_data`` holds a word
   * - ``fe_cfg_ready``
     - out
     - 1
     - clk_fe
     - north
     - the block takes a word at an edge where valid and ready are both high
   * - ``fe_rsp_data``
     - out
     - 32
     - clk_fe
     - north
     - read response word, bit 31 clear
   * - ``fe_rsp_valid``
     - out
     - 1
     - clk_fe
     - north
     - ``fe_rsp_data`` holds a response word
   * - ``fe_rsp_ready``
     - in
     - 1
     - clk_fe
     - north
     - the front end takes the response word at an edge where valid and ready
       are both high
   * - ``rst_mod_n``
     - in
     - 1
     - async
     - west
     - active-low reset of the ``clk_mod`` domain
   * - ``rst_fe_n``
     - in
     - 1
     - async
     - west
     - active-low reset of the ``clk_fe`` domain
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 1 for scan test, bypasses the reset synchronizers, 0 in operation
   * - ``scan_en``
     - in
     - 1
     - static
     - west
     - 1 to shift the scan chains and open every clock gate, 0 in operation
   * - ``scan_in``
     - in
     - 16
     - shift
     - west
     - scan chain inputs, chains 0 to 14 on ``clk_mod``, 15 on ``clk_fe``
   * - ``scan_out``
     - out
     - 16
     - shift
     - west
     - scan chain outputs

3. Timing at the ports
======================

All data inputs and valids are registered at the block edge, except
``fe_rsp_ready``. All outputs come from registers. The port budgets count
from the mean clock arrival at the block's registers, and the port registers
lie within 30 ps of that mean. The budgets are given in the following table
for func mode.

=======================================  =======  ========  =======  =========================
Ports                                    Clock    Outside   Inside   Path inside
=======================================  =======  ========  =======  =========================
``mod_s1_data``, ``mod_s2_data``         clk_mod  350 ps    620 ps   pin to port register
``mod_dither``                           clk_mod  350 ps    620 ps   register to pin
``fe_cfg_data``, ``fe_cfg_valid``        clk_fe   900 ps    1040 ps  pin to port register
``fe_rsp_ready``                         clk_fe   900 ps    1040 ps  pin to response FIFO read
``fe_out_*``, ``fe_cfg_ready``,          clk_fe   900 ps    1040 ps  register to pin
``fe_rsp_data``, ``fe_rsp_valid``
=======================================  =======  ========  =======  =========================

The inside figure is the period less the outside delay and the setup
uncertainty (30 ps on ``clk_mod``, 60 ps on ``clk_fe``). The least outside
delay is 0 for all ports, and the port registers meet hold with no help from
outside, with a hold uncertainty of 8 ps. The ports are timed with
a BUFx4 driver on each input and a load of 10 fF on each output.

``fe_rsp_ready`` is not registered. It drives the read of the response FIFO
directly. At an edge where ``fe_rsp_valid`` and ``fe_rsp_ready`` are both
high, the port register loads the next word or ``fe_rsp_valid`` falls. A word
is thus presented only once, and the front end may hold ``fe_rsp_ready`` high
or toggle it on each cycle.

``fe_out_data`` and ``fe_rsp_data`` change only at a ``clk_fe`` edge after
which ``fe_out_valid`` or ``fe_rsp_valid`` is high. While its valid is low,
each data port holds its last word, also through a reset of either domain.
Before the first word its value is undefined.

``fe_cfg_ready`` is registered. It is high only while the configuration FIFO
has room for every word that can already be on its way to it, so a word
offered at an edge where ``fe_cfg_ready`` is high is always stored. The front
end may send words back to back.

The reset pins are asynchronous and carry a bound of one period of their
domain to the reset synchronizers. ``test_mode`` and ``scan_en`` are held at
0 in operation.

4. Links
========

4.1 Output stream
-----------------

The output stream has no back pressure. ``fe_out_valid`` is high for one
cycle with each word, and the front end must take each such word. Once the
stream has started, a word comes on each ``clk_fe`` cycle. A cycle with
``fe_out_valid`` low in a started stream is an underflow and sets
``out_underflow``. After a link reset the stream restarts when the read side
has seen 8 words (the specification, section 5).

4.2 Configuration link
----------------------

Words are taken at each ``clk_fe`` edge at which ``fe_cfg_valid`` and
``fe_cfg_ready`` are both high. A packet starts with a header, which has
bit 31 set, and a data word has bit 31 clear. The header fields are given in
the following table.

=========  ===========================================================
Bits       Field
=========  ===========================================================
31         1, marks a header
30         operation, 0 write, 1 read
29:24      reserved, written 0 and ignored
23:16      count N, from 1 to 16
15:8       reserved, written 0 and ignored
7:0        first register address
=========  ===========================================================

A write header is followed by N data words, each carrying a register value in
bits [30:0], for N consecutive addresses. Addresses past 0xFF run on to
0x100 and up, which are unmapped. A read header has no data words.
Packets are executed in the order in which they are taken, and a packet's
words in address order, with at most one register access per ``clk_mod``
cycle.

The following cases set the sticky flag ``packet_error``, with the outcome
given in the table.

=================================================  ============================================
Case                                               Outcome
=================================================  ============================================
data word with no packet open                      dropped
header with a count of 0 or more than 16           dropped with its data words
header while data words are still expected         open packet ends, its applied words stay
                                                   written, the new packet starts
write to a read-only or unmapped address           that word dropped
read of an unmapped address                        response word 0
=================================================  ============================================

After a link reset the parser drops data words until the next header without
setting the flag.

4.3 Response link
-----------------

A read packet returns N response words on ``fe_rsp_data``, in address order,
each with bit 31 clear and the register value in bits [30:0]. A word stays on
the port until it is taken. The parser starts a read only when the response
FIFO has room for all N words, and it stalls the configuration link until
then. The front end must therefore take responses without waiting to send
further packets.

5. Registers
============

Registers are 31 bits wide and live in ``clk_mod``. Fields not listed read as
0, and writes to them are ignored. The register map is given in the following
table.

=======  ==========  ======  ==========  ==============================================
Addr     Name        Access  Reset       Fields
=======  ==========  ======  ==========  ==============================================
0x00     ID          RO      0x004E4346  block identifier
0x01     CTRL        RW      0           [0] freeze, [1] dither_en
0x02     MU          RW      18          [4:0] update shift mu
0x03     S1_DELAY    RW      0           [4:0] stage-1 delay D in samples
0x04-07  S1_COEF0-3  RW      64, 0,0,0   [7:0] stage-1 coefficient c_i
0x08     STATUS      RW1C    0           [0] tap_write_dropped, [1] out_overflow,
                                         [2] out_underflow, [3] packet_error
0x09     UPDATES     RO      0           [15:0] applied updates, [30:16] skipped
0x0A     COMMIT      WO      n/a         any write commits the staging set
0x0B     PARAMS      RO      T           [4:0] NCF_TAPS
0x10+k   TAP_STAGE   RW      0           [13:0] staged tap k, for k < T
0x20+k   TAP         RO      0           [13:0] tap k in effect, for k < T
=======  ==========  ======  ==========  ==============================================

A write is applied in one ``clk_mod`` cycle, and the register holds the new
value from the next cycle on. A read samples its register in one ``clk_mod``
cycle and returns the value held in that cycle. ``COMMIT`` reads as 0.
Writes to ``TAP_STAGE`` and ``COMMIT`` are applied only while ``freeze`` is
set. With ``freeze`` clear such a word is still taken, the write is dropped
and ``tap_write_dropped`` is set. ``TAP`` reads the tap in effect formed from
the central tap register, the difference of the whole parts of two adjacent
running sums (``floor(R_k / 256) - floor(R_(k-1) / 256)``, saturated to 14
bits), which takes a new set one ``clk_mod`` cycle before the slice tap
registers load it. After a commit ``TAP`` reads the committed taps. The update rule and the rule that skips an update are those of the
specification, section 3.3.

6. Concurrent requests
======================

The outcome wherever two requests can meet on one register or resource is
given in the following table. Where the order is free, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - Two register writes
     - They never meet. The parser applies one word per ``clk_mod`` cycle, in
       packet order.
   * - A write, then a read of the same register in a later packet
     - The read returns the written value.
   * - A commit and an LMS update in one cycle
     - They never meet. A commit needs ``freeze`` set, and an update is
       skipped while ``freeze`` is set.
   * - A ``TAP_STAGE`` write and an LMS update in one cycle
     - They touch different registers. The write needs ``freeze`` set, and the
       update is skipped.
   * - A ``TAP_STAGE`` write and a commit
     - They never meet in one cycle. A commit copies the staging set as it
       stands at the end of the commit's cycle.
   * - A counted write (``CTRL``, ``MU``, ``S1_DELAY``, ``S1_COEF0`` to
       ``S1_COEF3``, ``TAP_STAGE``, ``COMMIT``) in the cycle of an update,
       or from 32 cycles before the block's first capture cycle on
     - The write is applied and the update is skipped (the specification,
       section 3.3).
   * - ``packet_error`` set in a cycle of a block's skip window before its
       update cycle
     - The update is skipped (the specification, section 3.3, with the
       cycles in section 13.2).
   * - A flag set and cleared (``STATUS`` written with 1) in one cycle
     - The flag stays set.
   * - Two events of different flags in one cycle
     - Each sets its own bit.
   * - A ``STATUS`` read and an event in the same cycle
     - The read returns the value before the event, and a later read shows
       the flag.
   * - An event between a ``STATUS`` read and the write that clears it
     - The write clears the flag, and the event is merged with the one read.
   * - A ``STATUS`` clear of a flag, then an error of a later word
     - The flag is set. Clears and errors take effect in packet order.
   * - An output FIFO event and a ``STATUS`` read a few cycles apart
     - The order is free. An underflow event reaches ``clk_mod`` a few
       ``clk_mod`` cycles after the empty read, so a read close to it may or
       may not show the flag. A later read shows it.
   * - An ``UPDATES`` read at an update
     - A read in the update cycle or in the cycle after it returns the
       counts before the decision.
   * - A ``TAP`` read during an update
     - Each word shows the central tap register in the cycle in which it is
       read, which holds the new taps from the cycle after the update cycle.
       A read of several ``TAP`` words can straddle an update and
       return words of both sets. Set ``freeze`` first to read a consistent
       set.
   * - A write to the output FIFO when it is full
     - The word is dropped and ``out_overflow`` is set.
   * - A read of the output FIFO when it is empty
     - ``fe_out_valid`` is low for that cycle and ``out_underflow`` is set.
   * - A word offered while the configuration FIFO is full
     - ``fe_cfg_ready`` is low, and the word is not taken.
   * - A read while the response FIFO lacks room for its N words
     - The parser waits, and later packets wait behind it.

7. Resets
=========

7.1 Reset of one domain
-----------------------

Each reset asserts at once into a two-stage reset synchronizer of its domain.
Either reset starts a link reset, which holds the three FIFOs, their pointer
synchronizers and the packet parser. ``fe_cfg_ready``, ``fe_rsp_valid`` and
``fe_out_valid`` are driven by ``clk_fe`` registers and are low while the
``clk_fe`` side is in link reset. A port closes before the logic behind it
is reset and stays closed until the link opens again. The effect of each
reset alone, as seen at the ports, is given in the following table for
resets that keep the limits of section 7.3.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``rst_mod_n`` alone
     - ``rst_fe_n`` alone
   * - Registers
     - reset values of section 5
     - kept
   * - Taps
     - 0, staging set 0
     - kept, updates go on
   * - ``mod_dither``
     - 0 in reset and until ``dither_en`` is set again, generator
       restarts
     - not affected
   * - Sample numbering
     - restarts at input cycle 0
     - goes on
   * - Output stream
     - words discarded in link reset, restarts after it
     - words discarded in link reset, restarts after it
   * - ``STATUS`` flags
     - cleared
     - kept, none set by the reset
   * - Packet in progress
     - lost with all register contents
     - words applied before the link reset stay written, the rest is dropped
   * - Pending responses
     - dropped
     - dropped
   * - Link ports
     - low within about 9 ns of the fall until the link opens
     - low from the first ``clk_fe`` edge after the fall until the link opens

When ``rst_mod_n`` falls, the ``clk_mod`` logic keeps running until the
``clk_fe`` side has closed its ports and acknowledged, or for 32 ``clk_mod``
cycles if no acknowledgement comes, for instance because ``rst_fe_n`` is low
too. The ``clk_mod`` logic is then held in reset until ``rst_mod_n`` has been
high for three edges, and input cycle 0 is taken at the fourth edge
(the specification, section 1).

7.2 Packets and FIFOs at a reset
--------------------------------

A packet cut by ``rst_fe_n`` alone leaves the effect of a prefix of its
words. Words are applied in order, and a word taken up to about 10 ns before
the fall may or may not reach the registers. This includes the word offered
at the first ``clk_fe`` edge after the fall. ``fe_cfg_ready`` was high in the
cycle before, so that word is taken and stored, and it is then either applied
or flushed. A word takes effect only if the parser takes it before the link
reset begins. Any other word is flushed without effect and sets no flag, so no
response to a read taken before the fall appears after the link opens. A read
that waits for room in the response FIFO holds back every later word, and when
a reset flushes such words a faulty header among them does not set
``packet_error``. The parser returns to idle and drops data words until a
header, without setting ``packet_error``. Response words not yet taken are dropped. A
packet cut by ``rst_mod_n`` is lost with all register values, and its
responses not yet taken are dropped.

Either reset flushes the three FIFOs on both sides, full or empty, without
setting ``out_overflow`` or ``out_underflow``. The underflow toggle, its
synchronizer and its detector are held in link reset and the detector stays
masked until the link opens again, so neither reset sets a flag.

After ``rst_fe_n`` alone the first output word holds ``o[2i]`` and
``o[2i+1]`` for the first even index ``2i`` produced after the ``clk_mod``
side leaves link reset. The samples produced in between are lost. After
``rst_mod_n`` the words pair the samples from ``o[0]``. The decimator's
slots before ``o[0]`` count as ``o[-1]``, ``o[-2]`` and so on, and hold zero.
The first word holds the first such even pair produced after the link reset
ends, so up to seven zero words can come before ``o[0]`` and ``o[1]``.

7.3 Reset pulse width
---------------------

The minimum widths are given in the following table. The clock of the
reset's own domain must run while the reset is low.

=============  ===============================  ===================================
Reset          Minimum low time                 Reason
=============  ===============================  ===================================
``rst_mod_n``  40 ns (40 ``clk_mod`` cycles)    covers the 32-cycle time-out and
                                                the synchronizer, so the reset is
                                                in place before the pin rises
``rst_fe_n``   4 ns (2 ``clk_fe`` cycles)       at least one ``clk_fe`` edge while
                                                low, which closes the ports
=============  ===============================  ===================================

``rst_mod_n`` must stay high for at least 20 ns after it rises, and must not
fall within 20 ns after ``rst_fe_n`` rises. By then the link has opened
(section 7.5). An earlier fall can open the link ports for 2 to 3 ``clk_fe``
edges, or open them while the ``clk_mod`` logic is held in reset.

A pulse of the minimum width or longer has the effect of section 7.1, and
input cycle 0 follows the rule of the specification, section 1.

A shorter pulse that clears a reset synchronizer still resets its domain and
the link completely, because every register beyond the synchronizer takes the
synchronized reset. For ``rst_mod_n`` the reset may then begin after the pin
has risen and last a single cycle, so input cycle 0 is not fixed by the pin.
A pulse too short to clear the synchronizer has no effect. No pulse width
leaves the link half reset, since each side leaves link reset only through
the four-phase handshake of the specification, section 6.

With ``test_mode`` high the synchronizers are bypassed and the reset pins
act on the logic directly.

7.4 First access after a reset
------------------------------

The configuration link is open again when ``fe_cfg_ready`` rises. The first
word offered at the first edge with ``fe_cfg_ready`` high is taken. A header
there is decoded as in any other cycle, and a data word is dropped without a
flag. The registers then hold their reset values (after ``rst_mod_n``) or the
values from before (after ``rst_fe_n`` alone). The output stream starts when
the read side has seen 8 words, about 20 to 25 ns after the link opens.

7.5 Latencies
-------------

The latencies at the ports are given in the following table. The figures
are derived from the structure, which has two-flip-flop synchronizers (2 to
3 edges of the receiving clock each) and registered ports, and count one
register for each step of the link-reset handshake. Each figure is confirmed
in simulation by the testbench run named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 20 18 18 30 14

   * - Latency
     - From
     - To
     - From the structure
     - Confirmed by
   * - Configuration write
     - ``clk_fe`` edge that takes a data word
     - first ``clk_mod`` cycle with the new value
     - 1 ``clk_fe`` cycle into the FIFO, 2 to 3 ``clk_mod`` edges of
       synchronizer, then the parser's stages, at least 5 ns
     - run ``config``
   * - Read response
     - ``clk_fe`` edge that takes a read header
     - first edge with ``fe_rsp_valid`` high
     - the path above, the parser's read, 1 ``clk_mod`` edge into the
       response FIFO, 2 to 3 ``clk_fe`` edges of synchronizer and 1 into the
       port register, at least 9 ns
     - run ``config``
   * - Ports closed by ``rst_fe_n``
     - fall of ``rst_fe_n``
     - link ports low
     - first ``clk_fe`` edge, at most 2 ns
     - run ``reset_fe``
   * - Ports closed by ``rst_mod_n``
     - fall of ``rst_mod_n``
     - link ports low
     - 3 ``clk_mod`` edges and 3 ``clk_fe`` edges, about 6 to 9 ns
     - run ``reset_mod``
   * - Core reset applied
     - fall of ``rst_mod_n``
     - first ``clk_mod`` reset edge
     - 3 ``clk_mod`` edges after the acknowledgement, about 9 to 13 ns, or
       32 ``clk_mod`` cycles without an acknowledgement
     - run ``reset_mod``
   * - Input cycle 0
     - rise of ``rst_mod_n``
     - capture of input cycle 0
     - fourth ``clk_mod`` edge, by definition
     - run ``reset_mod``
   * - Link open after ``rst_mod_n``
     - rise of ``rst_mod_n``
     - ``fe_cfg_ready`` high
     - 3 ``clk_mod`` edges and 4 ``clk_fe`` edges, about 8 to 11 ns
     - run ``reset_mod``
   * - Link open after ``rst_fe_n``
     - rise of ``rst_fe_n``
     - ``fe_cfg_ready`` high
     - 3 ``clk_fe`` edges, 3 ``clk_mod`` edges and 4 ``clk_fe`` edges,
       about 12 to 17 ns
     - run ``reset_fe``
   * - First output word
     - ``fe_cfg_ready`` rises after a reset
     - first ``fe_out_valid``
     - 1 to 3 ns until the ``clk_mod`` side leaves link reset, up to 2 ns to
       the first word, then 18 to 20 ns until the read side has seen 8 words
       (the specification, section 7), about 20 to 25 ns
     - runs ``fifo_phase``, ``reset_fe``
   * - Shortest reset pulses
     - fall of a reset
     - rise of that reset
     - 40 ns for ``rst_mod_n``, 4 ns for ``rst_fe_n`` (section 7.3)
     - run ``reset_pulse``

When both resets were low, the link opens by the later of the two times.
