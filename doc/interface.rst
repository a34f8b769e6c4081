Interfaces of the lane array
============================

The array has two levels. ``fhl_lane`` is the hardened lane partition and
``fhl_top`` holds eight of its placements, ``u_lane0`` (west) to ``u_lane7``
(east), with the shared logic in a strip along the south edge. This document
gives what is seen at the ports and registers of both levels, fully enough to
verify the design from it. Byte and bit orders, reset behaviour and the outcome
of every contention are stated here once. Fixed latencies are given in cycles
of ``core_clk``.

Conventions
-----------

Every stream uses valid and ready. A beat is transferred in a cycle in which
both are high at the rising edge of ``core_clk``. A source never withdraws a
valid beat, and never changes it until it is transferred. Ready may depend on
nothing but registers on the sink side, so that no path runs from valid to
ready combinationally at any boundary.

On the 128-bit MAC streams the first byte of a frame is carried in bits
[127:120] of the first beat, the next byte in [119:112], and so on (network
order). ``*_last`` marks the final beat of a frame and ``*_empty`` gives the
number of unused bytes at the low end of that beat (0 to 15). On other beats
``*_empty`` is ignored. Multi-byte fields are big endian.

An IQ beat (192 bits) carries six resource elements (REs). RE k of the beat
(k = 0 to 5) occupies bits [32k+31:32k], with I in the upper 16 bits and Q in
the lower 16 bits, both two's complement. A PRB is 12 REs and so two beats:
REs 0 to 5 first, REs 6 to 11 second. ``iq_*_last`` marks the last beat of a
symbol.

Lane ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     - south
     - core clock, 1.0 GHz in func mode
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low, asynchronous assertion
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - south
     - holds reset synchronizer outputs inactive, 0 in func mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - south
     - scan chains 0 to 7
   * - ``mac_tx_valid``, ``mac_tx_ready``
     - out, in
     - 1, 1
     - north
     - egress stream to the MAC (C-plane and U-plane)
   * - ``mac_tx_data``, ``mac_tx_last``, ``mac_tx_empty``
     - out
     - 128, 1, 4
     - north
     -
   * - ``mac_rx_valid``, ``mac_rx_ready``
     - in, out
     - 1, 1
     - north
     - ingress stream from the MAC (uplink U-plane)
   * - ``mac_rx_data``, ``mac_rx_last``, ``mac_rx_empty``, ``mac_rx_error``
     - in
     - 128, 1, 4, 1
     - north
     - ``mac_rx_error`` is valid with ``mac_rx_last``
   * - ``iq_in_valid``, ``iq_in_ready``
     - in, out
     - 1, 1
     - south
     - downlink IQ from the playback engine
   * - ``iq_in_data``, ``iq_in_last``
     - in
     - 192, 1
     - south
     -
   * - ``iq_out_valid``, ``iq_out_ready``
     - out, in
     - 1, 1
     - south
     - uplink IQ to the analysis engine
   * - ``iq_out_data``, ``iq_out_last``
     - out
     - 192, 1
     - south
     -
   * - ``hub_req``, ``hub_we``, ``hub_addr``, ``hub_wdata``
     - in
     - 1, 1, 10, 32
     - south
     - register command from the hub
   * - ``hub_ack``, ``hub_rdata``
     - out
     - 1, 32
     - south
     - register response
   * - ``sym_strobe``
     - in
     - 1
     - south
     - one-cycle pulse at the start of every symbol
   * - ``sym_frame``, ``sym_subframe``, ``sym_slot``, ``sym_symbol``
     - in
     - 8, 4, 6, 4
     - south
     - number of the symbol that the strobe starts
   * - ``cap_in_valid``, ``cap_in_tag``, ``cap_in_data``
     - in
     - 1, 16, 256
     - west
     - capture bus from the west neighbour
   * - ``cap_out_valid``, ``cap_out_tag``, ``cap_out_data``
     - out
     - 1, 16, 256
     - east
     - capture bus to the east neighbour

Top ports
---------

``fhl_top`` carries the lane streams packed, lane n in bits [w(n+1)-1:wn] of
each port of width 8w (for example ``mac_tx_data[1023:0]`` and
``iq_in_valid[7:0]``). The capture ports are single and connect straight to
``u_lane0`` (``cap_in_*``) and ``u_lane7`` (``cap_out_*``) with no top
register. The top adds:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``, ``rst_n``
     - in
     - 1, 1
     - core clock and reset
   * - ``ctrl_clk``, ``ctrl_rst_n``
     - in
     - 1, 1
     - control clock (250 MHz, asynchronous to ``core_clk``) and its reset
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 14, 32
     - register port request, on ``ctrl_clk``
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - register port response, on ``ctrl_clk``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 68, 68
     - chains 0 to 3 are the top's, chain 4 + 8n + k is chain k of lane n

Top path latencies
~~~~~~~~~~~~~~~~~~

Between a top port and a lane the streams pass fixed stations. With no
back-pressure a beat accepted at a top port in cycle t is offered at the lane
port in cycle t + 1 (``iq_in``), and a beat offered by a lane in cycle t is
offered at the top port in cycle t + 1 (``iq_out``). The MAC streams connect
the top ports to the lanes directly. ``sym_*`` and ``hub_*`` reach every lane
after the same number of station stages, so every lane sees a strobe in the
same cycle.

Reset behaviour
---------------

``rst_n`` resets the core domain of the whole array, and ``ctrl_rst_n`` the
control domain (the register port side of the hub). Both are asserted
asynchronously and released through two-stage synchronizers. The minimum
length of either reset is 16 ns, which is four ``ctrl_clk`` cycles at
250 MHz and is enough for a ``ctrl_clk`` up to 1% slower.

From the first ``core_clk`` edge after ``rst_n`` falls until the fourth
edge after it rises, every ready output of the array is low and every valid
output is low. At a lane's own ports the window ends at the second edge, since
the top releases each lane through its own synchronizer and holds its strip
two cycles longer behind a second one, so that no station accepts a beat for a
lane still in reset. A core reset ends every stream at both ends: the
neighbour of every port must drop the frame, PRB or symbol that it had in
progress when the reset began, and the first beat after the reset starts a
new frame (MAC streams), a new PRB and a new symbol (IQ streams). A message
cut by a reset on ``mac_tx`` has no last beat and must be discarded by the
MAC. Every register returns to its reset value. The capture bus output is not
valid from the first ``core_clk`` edge after ``rst_n`` falls.

A register access on ``reg_*`` that has not been acknowledged when either
reset asserts is abandoned. An access abandoned by ``rst_n`` alone, with its
``reg_req`` still held, is carried out in full once the core reset has ended,
so the master sees exactly one ``reg_ack`` for it. A write is therefore done
once after the reset, or, where its lane had already performed it before the
reset, again after it, never in part. No acknowledge from before a reset of
either domain completes an access that starts after it: every access carries
a sequence tag and the hub discards an acknowledge whose tag it is not waiting
for, and counts it in ``HUB_STALE``. An access abandoned by ``ctrl_rst_n``
may still be carried out if its command had reached the core side. After
``rst_n`` falls, ``reg_ack`` can still rise at one of the next four
``ctrl_clk`` edges (an edge at the instant of the fall counts as the first),
only for an access that the core side had already carried out; that access counts as done and the core reset then clears its effect.
From the first ``ctrl_clk`` edge after ``ctrl_rst_n`` falls until it is
released, ``reg_ack`` is low and requests are ignored. The control reset is
not carried into the core domain.
The first access may start in the first ``ctrl_clk`` cycle after the
synchronized control reset has released.

Scan
----

In mission mode ``test_mode`` and ``scan_en`` are held low. Every scan flop
then takes its functional input, so ``scan_in`` has no effect on any register,
and the tester may leave it at any value, changing or not. ``scan_out`` is
driven by the last flop of its chain and changes with that flop's functional
state. Its value in mission mode is not defined and must not be used.

While shifting, ``test_mode`` and ``scan_en`` are high and both clock pins
carry one scan clock of at most 100 MHz, and a chain shifts one bit a clock.

Register port
-------------

The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
and holds them until ``reg_ack`` is high for one ``ctrl_clk`` cycle, with
``reg_rdata`` valid in that cycle (zero for a write). The master may raise
``reg_req`` for a new access in any later cycle, including the cycle right
after ``reg_ack``. The port takes ``reg_req`` at the first ``ctrl_clk`` edge at
which it is high, but not before the second edge after the one at which
``reg_ack`` was high. One access is outstanding at a time. Unmapped addresses
are acknowledged with zero data and writes to them have no effect. Bits
outside a register's field read as zero. Accesses are carried out in the order
they are made, so a read returns the value of the last write to that register.

.. list-table::
   :header-rows: 1

   * - ``reg_addr[13:0]``
     - target
   * - 0x0000 to 0x1FFF
     - top registers
   * - 0x2000 + 0x400 x n (n = 0 to 7)
     - lane n, offset ``reg_addr[9:0]`` carried on ``hub_addr``

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - function
   * - 0x0000
     - ``TOP_ID``
     - RO
     - 0x464C0001
     - identification
   * - 0x0001
     - ``TIMER_CTRL``
     - RW
     - 0
     - bit 0 enables the symbol timer
   * - 0x0002
     - ``SYM_PERIOD``
     - RW
     - 1000
     - symbol period in ``core_clk`` cycles, bits [16:0], at least 16
   * - 0x0003
     - ``SLOT_CONFIG``
     - RW
     - 1
     - bits [1:0]: slots per subframe are 2 to this power
   * - 0x0004
     - ``HUB_STALE``
     - RO
     - 0
     - number of acknowledges discarded for a wrong tag, cleared by ``rst_n``
       alone
   * - 0x0005
     - ``SCRATCH``
     - RW
     - 0
     - 32 bits with no function

Symbol timer
~~~~~~~~~~~~

While ``TIMER_CTRL`` bit 0 is 1, the timer issues a strobe every
``SYM_PERIOD`` cycles. The first strobe after the bit is set starts symbol 0
of slot 0, subframe 0, frame 0. The symbol number counts 0 to 13, then the
slot counts to 2^``SLOT_CONFIG`` - 1, the subframe 0 to 9 and the frame 0 to
255, each wrapping to zero. A slot at or above a lowered ``SLOT_CONFIG``'s
last slot wraps to 0 at the end of that slot. The first strobe leaves the
timer one cycle after the write that sets the bit and reaches every lane port
four cycles later. A new ``SYM_PERIOD`` takes effect after the next strobe.
Clearing the bit stops the strobes, and setting it again restarts from
frame 0. ``sym_*`` hold the number of the last strobe until the next one.

Hub to lane
~~~~~~~~~~~

The hub takes an access at the ``ctrl_clk`` edge at which the register port
takes ``reg_req``. Cycle c is the ``core_clk`` cycle that begins at the first
``core_clk`` edge after that ``ctrl_clk`` edge. The hub writes a top register
in cycle c + 3, and for a lane register it puts the command on the strip's
side in cycle c + 3, from where it reaches the lane's ``hub_req`` in cycle
c + 7, whatever the lane. These cycles hold at every ratio and phase of the
two clocks.

The hub sends a command as a one-cycle pulse on ``hub_req`` with ``hub_we``,
``hub_addr`` and ``hub_wdata``. The lane answers with a one-cycle pulse on
``hub_ack`` and ``hub_rdata`` (zero for a write) two cycles later for a
register and four cycles later for a table read or a high-half table write.
``hub_rdata`` is zero in every cycle without ``hub_ack``. The
hub sends no command to a lane that has not answered its last one.

A register write with ``hub_req`` in cycle h takes effect in cycle h + 1. A
counter that it clears counts, from zero, the events of cycle h + 1 on, and a
new ``LANE_CTRL`` applies to the strobes on the lane's ``sym_strobe`` from
cycle h + 1 on. The lane takes a strobe one cycle after it is on
``sym_strobe``, so a strobe there in cycle h is counted after the clear of a
write in cycle h, and one in cycle h - 1 is cleared. ``LANE_CTRL`` bit 0 acts
on ``iq_in`` from cycle h + 3. After a write that clears it, beats can still be
taken in cycles h + 1 and h + 2, and after one that sets it, the first beat can
be taken in cycle h + 3.

Lane registers
~~~~~~~~~~~~~~

Offsets 0x000 to 0x1FF are registers and 0x200 to 0x3FF the section table.
Counters are 32 bits, count events of one kind, wrap at 2^32, and clear to
zero on a write of any value. For a clearing write with ``hub_req`` in
cycle h, an event in cycle h + 1 is still counted, so the counter then reads 1.
Unlisted offsets below 0x200 read as zero.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - function
   * - 0x000
     - ``LANE_ID``
     - RO
     - 0x464C4C01
     - identification
   * - 0x001
     - ``LANE_CTRL``
     - RW
     - 0
     - bit 0 downlink enable, bit 1 uplink enable, which gates the parser
       alone (sets open and readouts run whatever its value), bit 2 C-plane
       enable, bit 3 VLAN tag on egress
   * - 0x002
     - ``ETH_DST_HI``
     - RW
     - 0
     - destination MAC address bits [47:32] in [15:0]
   * - 0x003
     - ``ETH_DST_LO``
     - RW
     - 0
     - destination MAC address bits [31:0]
   * - 0x004
     - ``ETH_SRC_HI``
     - RW
     - 0
     - source MAC address bits [47:32] in [15:0]
   * - 0x005
     - ``ETH_SRC_LO``
     - RW
     - 0
     - source MAC address bits [31:0]
   * - 0x006
     - ``VLAN_TCI``
     - RW
     - 0
     - tag control field of the egress VLAN tag, bits [15:0]
   * - 0x007
     - ``EAXC_ID``
     - RW
     - 0
     - ``ecpriPcid`` and ``ecpriRtcid`` of egress messages, bits [15:0]
   * - 0x008
     - ``UL_READ_DELAY``
     - RW
     - 32
     - cycles from a strobe to the readout that it asks for, bits [11:0]
   * - 0x009
     - ``LANE_STATUS``
     - RO
     - 0
     - bit 0 set 0 open, bit 1 set 1 open, bit 2 readout active (from 5
       cycles before a readout's first beat is offered to the cycle in which
       its last beat is transferred)
   * - 0x010
     - ``UL_FRAMES``
     - counter
     - 0
     - uplink frames committed
   * - 0x011
     - ``UL_DROP_FORMAT``
     - counter
     - 0
     - frames dropped for their Ethernet, eCPRI or O-RAN header, including a
       frame that ends inside its headers
   * - 0x012
     - ``UL_DROP_WINDOW``
     - counter
     - 0
     - sections dropped because their symbol is not accepted now
   * - 0x013
     - ``UL_DROP_SYMBOL``
     - counter
     - 0
     - sections dropped for a ``symbolId`` above 13
   * - 0x014
     - ``UL_DROP_PRB``
     - counter
     - 0
     - PRBs dropped for an index of 273 or more, counted when the PRB is
       dropped, whatever the end of its frame
   * - 0x015
     - ``UL_LATE``
     - counter
     - 0
     - PRBs committed after readout sampled them
   * - 0x016
     - ``UL_ERROR_FRAMES``
     - counter
     - 0
     - frames ended by ``mac_rx_error`` or cut short
   * - 0x017
     - ``UL_DUP_PRB``
     - counter
     - 0
     - PRBs discarded because the PRB was already written, counted when the
       PRB is discarded, whatever the end of its frame
   * - 0x018
     - ``UL_ZERO_READOUT``
     - counter
     - 0
     - readouts sent as zeros or discarded because their set did not hold their
       symbol (Uplink)
   * - 0x019
     - ``DL_PRBS``
     - counter
     - 0
     - PRBs compressed
   * - 0x01A
     - ``DL_UPLANE``
     - counter
     - 0
     - U-plane messages sent
   * - 0x01B
     - ``DL_CPLANE``
     - counter
     - 0
     - C-plane messages sent
   * - 0x01C
     - ``DL_SHORT``
     - counter
     - 0
     - symbols that ended before their sections were full
   * - 0x01D
     - ``DL_EXTRA``
     - counter
     - 0
     - PRBs beyond the sections of their symbol, dropped
   * - 0x01E
     - ``DL_CPLANE_LOST``
     - counter
     - 0
     - strobes whose C-plane walk never started because a later strobe
       replaced them (from release 1.2; the offset reads zero in releases
       1.0 and 1.1)

Section table
~~~~~~~~~~~~~

The table holds 256 words of 64 bits, one section description each. Entry e
is reached at offsets 0x200 + 2e (bits [31:0]) and 0x201 + 2e (bits [63:32]).
A write of the low half is staged in the lane's one staging register (reset
to zero), and a write of the high half of any entry writes that entry with the
last staged low half. The staged value is kept after it has been used. Reset
does not clear the table, so the lane starts with ``LANE_CTRL`` at zero and
the table must be written before the downlink or the C-plane is enabled. A read of either half reads
the table word. A register access takes the table's port in the cycle it
needs it, and a builder whose read was displaced repeats it in the next cycle.
A table access therefore adds at most two cycles to an access, and
``mac_tx_ready`` low never holds the register port. A builder walking the
table sees each entry either wholly before or wholly after a write to it.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63
     - ``last``
     - the walk stops after this entry
   * - 62
     - ``enable``
     - the entry describes a section
   * - 61
     - ``downlink``
     - 1 for a downlink section, 0 for uplink
   * - 60:49
     - ``section_id``
     - ``sectionId``
   * - 48:39
     - ``start_prb``
     - ``startPrbc`` and ``startPrbu``
   * - 38:31
     - ``num_prb``
     - ``numPrbc`` and ``numPrbu``, 0 meaning 273
   * - 30:27
     - ``start_symbol``
     - first symbol of the section
   * - 26:23
     - ``num_symbol``
     - number of symbols, 1 to 14 in an enabled entry
   * - 22:11
     - ``re_mask``
     - ``reMask``
   * - 10:0
     - ``beam_id``
     - ``beamId`` (upper bits zero)

An entry applies to symbol s when it is enabled and ``start_symbol`` <= s <
``start_symbol`` + ``num_symbol``. A walk reads entries 0, 1, 2 and so on,
and ends after an entry with ``last`` set or after entry 255.

Message formats
---------------

Both directions use eCPRI over Ethernet as given by the eCPRI Specification
(section 3.2, common header and message types 0 and 2), with the O-RAN
Control, User and Synchronization Plane Specification for the application
headers (the U-plane and C-plane message formats, section type 1). One message
carries one section.

.. list-table:: Frame layout
   :header-rows: 1

   * - bytes
     - field
     - value sent
   * - 0 to 5
     - destination MAC address
     - ``ETH_DST``
   * - 6 to 11
     - source MAC address
     - ``ETH_SRC``
   * - 12 to 15
     - optional VLAN tag, 0x8100 then the TCI
     - present when ``LANE_CTRL`` bit 3 is set
   * - next 2
     - EtherType
     - 0xAEFE
   * - next 4
     - eCPRI common header
     - 0x10, message type (0x00 IQ data, 0x02 real-time control), payload
       size in bytes after this header
   * - next 4
     - ``ecpriPcid`` or ``ecpriRtcid``, ``ecpriSeqid``
     - ``EAXC_ID``, sequence number, 0x80
   * - next 4
     - O-RAN common header
     - dataDirection, payloadVersion 1, filterIndex 0, frameId, subframeId,
       slotId, symbol
   * - rest
     - section fields and payload
     - per plane, below

The sequence number counts every message sent by one lane on one plane,
starting at 0 after reset and wrapping at 255. The O-RAN common header packs,
from its first bit: dataDirection (1 bit, 1 for downlink), payloadVersion (3),
filterIndex (4), frameId (8), subframeId (4), slotId (6) and the symbol (6,
``symbolId`` in the U-plane and ``startSymbolId`` in the C-plane).

U-plane messages carry after the common header a 4-byte section header
(sectionId 12 bits, rb 0, symInc 0, startPrbu 10 bits, numPrbu 8 bits) and
then the PRBs. Each PRB is 28 bytes: ``udCompParam`` (upper four bits zero,
the exponent in the lower four) followed by 24 mantissas of 9 bits, packed
most significant bit first in the order I0, Q0, I1, Q1 to I11, Q11. Without a
VLAN tag the header is 30 bytes, so the first PRB starts at byte 30.

C-plane messages carry after the common header numberOfSections (1),
sectionType (1), udCompHdr (0x91, 9-bit block floating point) and a reserved
byte, then one section: sectionId (12 bits), rb 0, symInc 0, startPrbc (10),
numPrbc (8), reMask (12), numSymbol (4), ef 0 and beamId (15). A C-plane
message is 38 bytes without a VLAN tag.

Block floating point
--------------------

A PRB holds 24 values v (12 I and 12 Q) of 16 bits. Its exponent e is the
smallest value in 0 to 7 for which every v lies in [-256 x 2^e, 256 x 2^e),
which is the largest over the 24 values of max(0, n - 9), where n is the
number of bits that v needs in two's complement. Each mantissa is
m = floor((v + 2^(e-1)) / 2^e) for e > 0 and m = v for e = 0, limited to 255
when rounding carries it past that value. Decompression gives
v' = m x 2^e, limited to the 16-bit range [-32768, 32767] (for exponents of 8
to 15, which only a received message can hold).

Downlink
--------

While ``LANE_CTRL`` bit 0 is 1, the lane takes IQ beats on ``iq_in``. Two
beats form a PRB. ``iq_in_last`` on the first beat of a PRB ends the symbol
with that PRB's second half taken as zero. The number of the symbol is taken
from ``sym_*`` as last strobed, in the cycle its first beat is accepted, and
travels with its PRBs into every U-plane header, so data that waits behind a
strobe keeps its own symbol number. A first beat accepted in the cycle in which
a strobe is on ``sym_strobe`` takes that strobe's number. Before the first
strobe after a core reset, the lane takes frame, subframe, slot and symbol 0.

The compressor never stalls once a PRB has entered it. The second beat of a
PRB reaches the lane's input register one cycle after its transfer, and the
compressed PRB register L_DL = 6 cycles after that. ``iq_in_ready`` is high
only while the buffer behind the compressor has room for every PRB that may
be in flight, so the latency never varies.

For each symbol the U-plane builder walks the section table and sends one
U-plane message for each downlink entry that applies to the symbol, in table
order, taking the next ``num_prb`` compressed PRBs of the symbol. When the
symbol's IQ ends before its sections are full, the rest of every section of
the symbol that is not full, begun or not, is sent as PRBs of zeros
(exponent 0), and ``DL_SHORT`` counts the symbol.
PRBs of a symbol beyond its sections are dropped and counted in ``DL_EXTRA``.
A symbol with no downlink section drops all its PRBs.

Each strobe that the lane takes while ``LANE_CTRL`` bit 2 is 1 starts a walk
of the table, unless a later strobe replaces it first. The C-plane builder
sends one C-plane message, uplink or downlink, for each enabled
entry whose ``start_symbol`` equals ``sym_symbol``, with numSymbol taken from
``num_symbol`` and dataDirection from the entry's ``downlink`` bit. The symbol
number is captured at the strobe. A strobe during a walk waits and starts a
new walk once the old walk has ended and its last message has been built.
Only one strobe waits: a further strobe replaces the waiting one, which then
gets no walk and no message, and ``DL_CPLANE_LOST`` counts it. The walk of a
waiting strobe begins in the cycle after the one in which the first beat of
the previous walk's last message is first offered on ``mac_tx``, or when that
walk has read its last entry if that is later. A strobe taken in the
cycle in which the waiting strobe's walk begins replaces nothing. That walk
begins with the earlier number, and the new strobe waits. Whatever the
timing, from a core reset on, with no clearing write, ``DL_CPLANE_LOST``
equals the strobes taken while bit 2 was 1, less the walks begun and less a
strobe still waiting.

Bit 2 is sampled at each strobe alone. A strobe while bit 2 is 0 starts no
walk, replaces no waiting strobe and leaves its symbol number unused, so a
strobe that waits keeps its own number. Clearing bit 2 ends no walk and drops
no waiting strobe, since each of them was accepted while the bit was 1. A
core reset ends a walk and drops a waiting strobe without counting it, and
clears ``DL_CPLANE_LOST``.

``numPrbc`` and ``numPrbu`` carry the table's ``num_prb`` as written (0 for
273 PRBs). The VLAN bit is sampled when a message starts. Sequence numbers
advance when a message's last beat is built. Unused bytes of the last beat of
a U-plane message are undefined, and the pad bytes of a C-plane message are
zero. When no beat of a U-plane message waited on ``mac_tx_ready``, the next
U-plane message follows after at least one idle cycle. After back-pressure it
can follow at once.

``DL_PRBS`` counts a PRB when it enters the compressed PRB register, zero PRBs
of a short symbol excepted. ``DL_UPLANE`` and ``DL_CPLANE`` count a message
in the cycle after its last beat is transferred, ``DL_SHORT`` counts a symbol
at its first zero PRB and ``DL_EXTRA`` counts every dropped PRB.
``DL_CPLANE_LOST`` counts in the cycle in which the lane takes the replacing
strobe, one cycle after it is on the lane's ``sym_strobe``. Clearing
``LANE_CTRL`` bit 0 only stops the lane taking beats, and a U-plane message
already started waits for its PRBs, holding the egress, until the symbol's IQ
ends.

A symbol's table walk starts in the cycle after its first beat is in the
input register, and reads one entry a cycle when the port is free. When both
builders ask for the port in one cycle, the U-plane builder takes it if the
C-plane builder took it in the cycle before, and the C-plane builder takes it
otherwise. The U-plane builder starts a message as soon as the first PRB of
its section is in the compressed PRB register and its table entry has been
read. With the egress idle, no C-plane message waiting or C-plane walk under
way, no table access from the register port and ``mac_tx_ready`` high, the
first beat of a symbol's first message is on ``mac_tx_data`` E_DL = 3 cycles
after the PRB entered the register when the section stands at table entry 0,
1 or 2.
When the symbol's first two beats are transferred in consecutive cycles, a
section at a later entry e is found e - 2 cycles after its PRB is ready, and
its first beat comes that much later. With the symbol's first beat transferred
at the lane port in cycle t1 and the second beat of the first PRB of its first
section, at entry e, in cycle t, that message therefore starts in cycle
max(t + 1 + L_DL + E_DL, t1 + L_DL + E_DL + max(e, 2)). A table that keeps
each symbol's first downlink section among its first three entries gives
every symbol the figure t + 1 + L_DL + E_DL.

The egress arbiter switches only between whole messages, and gives a waiting
C-plane message the egress at the next message boundary ahead of U-plane
data. With ``mac_tx_ready`` high, a C-plane message is sent with a beat in
every cycle. A U-plane message starts before all its PRBs are compressed, and
PRBs arrive at 28 bytes every two cycles against 16 bytes a beat, so
``mac_tx_valid`` can be low for single cycles inside a U-plane message. The
MAC must accept such idle cycles within a frame (a store-and-forward or FIFO
transmit path).

Uplink
------

The parser checks and writes frames from ``mac_rx`` while ``LANE_CTRL`` bit 1
is 1. While bit 1 is 0, frames are taken and dropped without a count. The bit
is sampled at a frame's first beat. A frame is accepted when it has EtherType
0xAEFE (after at most one VLAN tag), eCPRI revision 1 with message type 0,
O-RAN dataDirection 0 and payloadVersion 1. Other frames are dropped and
counted in ``UL_DROP_FORMAT``. The eCPRI payload size is not checked. A frame
carries one section, whose PRBs follow its section header. Bytes after
``numPrbu`` PRBs are ignored.

``mac_rx_ready`` is low only while the write queue is full, so no header can
hang the port.

The grid has two symbol sets. Symbol s (``symbolId``) is placed in set
s mod 2. Each strobe requests the set of the symbol that it starts. A set
holds one request at a time, from the cycle in which it opens for it until
the readout of that request ends, and is open while it holds one. The set
opens for a request once all of the following hold, and otherwise at the
first cycle in which they do: the set holds no request, no queued word or
accepted frame of the request that it held before is still arriving, and the
readout of the new request has not begun. A later strobe for the same set
takes the place of a request that is still waiting, even one taken in the
first cycle in which the set could open for it, so the set never opens for
the earlier one. Opening clears the set's valid bits.

A section is accepted when its ``symbolId`` is the current symbol (the last
strobed ``sym_symbol``) or the one before it (modulo 14), and its set holds
that ``symbolId``. Other sections are dropped and counted in
``UL_DROP_WINDOW``, and sections with a ``symbolId`` above 13 in
``UL_DROP_SYMBOL``. PRBs with an index of 273 or more are dropped and counted
in ``UL_DROP_PRB``, one count each, while the frame's other PRBs are kept. A
``numPrbu`` of 0 means 273. Frames find their set by ``symbolId`` alone, so a
frame whose ``symbolId`` equals that of an older symbol that its set still
holds is written to the older symbol and read out with it. This happens to a
frame for the new symbol 0 after a timer restart while set 0 still holds the
symbol 0 strobed before the restart, and to frames 14 symbols after a symbol
whose readout is still waiting.

A PRB is decompressed to 12 REs and written to its set as three 128-bit words
(REs 0 to 3, 4 to 7 and 8 to 11, RE k of a word in bits [32k+31:32k] in the
IQ beat layout). PRB p occupies words 3p, 3p+1 and 3p+2, and word w lies in
bank w mod 4 at row w div 4.

A frame's PRBs become valid together, when the last of its words has been
written and ``mac_rx_last`` has arrived without ``mac_rx_error``.
``UL_FRAMES`` then counts the frame. A frame that ends with ``mac_rx_error``,
or with fewer PRBs than its header states, makes none of its PRBs valid and
is counted in ``UL_ERROR_FRAMES``. A PRB cut short by the end of a frame is
never written. A frame dropped for its header, symbol or window is counted
there alone, even when it ends with ``mac_rx_error``. A frame whose PRBs are
all dropped for their index still commits and counts in ``UL_FRAMES``.

The first frame to write a PRB of a symbol owns it. A later frame's PRB whose
PRB is valid, or is owned by an earlier frame still being written, is
discarded whole and counted in ``UL_DUP_PRB``. A PRB owned by a frame that
then fails is released, is not valid, and may be written by a later frame. A
valid PRB therefore always holds the data of the first frame that committed
it.

Every strobe asks for one readout, that of the set request that the strobe
before it made. The readout is matched to that request, not to a symbol
number. The first strobe after a core reset has no request before it, and its
readout is sent as zeros. The strobe that restarts the timer asks for the
readout of the symbol that was in progress, so the PRBs committed to it are
read out. Readouts run one at a time in the order of their strobes. A readout
begins when ``UL_READ_DELAY`` cycles have passed since its strobe and the
readout before it has ended. The delay is the value that the register holds in
the cycle in which the strobe is on ``sym_strobe``, so a write with
``hub_req`` in cycle h applies to the strobes from cycle h + 1 on. With a
strobe on the lane's ``sym_strobe`` in cycle t and that value d, the readout
begins in cycle t + 2 + d, or in the cycle after the last beat of the readout
before it has been transferred if that is later, and its first beat is offered
on ``iq_out`` 6 cycles after it begins.

A readout sends PRBs 0 to 272 of its set in order on ``iq_out``, two beats
each, with ``iq_out_last`` on the last beat. It takes 546 cycles with
``iq_out_ready`` high. A beat that finds the output's two skid entries full is
read again, so under back-pressure ``iq_out_valid`` can be low inside a
readout in the 8 cycles after a cycle with ``iq_out_ready`` low at the lane's
ports, and in the 10 cycles after one at the top's ports. Readout samples a PRB's
valid bit when it issues the PRB's first read and sends zeros for a PRB that is
not valid, so a PRB is read whole or as zero. A PRB that commits after readout
has sampled it is counted in ``UL_LATE``. The readout ends and its set closes
when the last beat has been transferred. A readout whose set has not opened
for its request when it begins is sent as zeros and counted in
``UL_ZERO_READOUT``, and its request, if still waiting, is withdrawn.

At most eight readouts wait to begin. A set holds its request until that
request's readout ends, so at most four of them can be readouts of a request
that a set holds or that still waits, one of each kind for each set, and only
readouts of zeros pile up, when readouts are asked for faster than they run.
A readout counts as one of zeros once its request has been replaced or
withdrawn, or when it had none. A strobe's replacement of a waiting request
applies before its own readout request is placed. A request that finds eight
waiting is discarded if it is a readout of zeros. Otherwise the newest
waiting readout of zeros is discarded in its place. A discarded readout sends
no beats and is counted in ``UL_ZERO_READOUT``. A readout of a set that holds
committed PRBs is never discarded.

With ``UL_READ_DELAY`` at 32 or more and a section's traffic sent in full at
the MAC rate within its symbol, a symbol period P of at least
``UL_READ_DELAY`` + 546 + D, where D = 16 cycles covers the parser,
decompressor and write queue, lets every accepted PRB be written before its
readout and every set open at its own strobe. A shorter delay can leave the
last PRBs of a symbol unwritten when readout samples PRB 0.

The parser and the write queue can stall, so the uplink counters count a
frame's events at a cycle that varies within a window. Each event is counted
no earlier than the second cycle after the beat that carries it is transferred
on ``mac_rx``, and no later than the 15th cycle after the frame's last beat is
transferred. The last beat carries the events of ``UL_FRAMES``, ``UL_LATE``
and ``UL_ERROR_FRAMES``. A clear whose cycle h + 1 falls after the first of
these cycles and no later than the second may or may not remove the event.
``UL_ZERO_READOUT`` counts a readout of zeros five cycles before its first
beat is offered on ``iq_out``, and a discarded readout two cycles after the
strobe that discards it is on the lane's ``sym_strobe``.

Capture bus
-----------

``cap_out_*`` equal ``cap_in_*`` delayed by exactly one cycle, in every lane,
so the bus crosses the array in eight cycles. The bus is not stalled and has no
ready. ``cap_out_valid`` is low from the first ``core_clk`` edge after
``rst_n`` falls.
