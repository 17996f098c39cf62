Interface
=========

Wanganui-UBD has six interfaces: the PHY word input, the grant input, the
AXI4-Stream egress, the APB3 register port, the scan port, and the clock and
reset pins. Every interface except APB is synchronous to ``clk``. APB is
synchronous to ``pclk``, which is asynchronous to ``clk``.

Bit 0 is the least significant bit of every field. A 64-bit structure is
written ``s[63:0]``, and ``s[63]`` is the first bit on the line.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - main clock, 124.416 MHz
   * - ``rst_n``
     - in
     - async
     - main reset, low active, asynchronous assertion
   * - ``phy_valid``
     - in
     - ``clk``
     - a word slot ends in this cycle and ``phy_data`` holds its word
   * - ``phy_data[31:0]``
     - in
     - ``clk``
     - received word, ``phy_data[31:24]`` first on the line
   * - ``phy_time[15:0]``
     - in
     - ``clk``
     - position of the most recent word slot in the upstream frame, 0 to 9719
   * - ``phy_sfc[7:0]``
     - in
     - ``clk``
     - bits 7:0 of the superframe count of the BWmap that granted the current
       upstream frame
   * - ``phy_burst_start``
     - in
     - ``clk``
     - the word is the first after a burst delimiter (the XGTC burst header)
   * - ``grant_valid``
     - in
     - ``clk``
     - a grant transfer is offered
   * - ``grant_ready``
     - out
     - ``clk``
     - the block takes the transfer in this cycle
   * - ``grant_data[63:0]``
     - in
     - ``clk``
     - BWmap allocation structure
   * - ``grant_onu[6:0]``
     - in
     - ``clk``
     - ONU index of the Alloc-ID, as resolved by the DBA
   * - ``grant_sfc[50:0]``
     - in
     - ``clk``
     - superframe count of the downstream frame that carried the BWmap
   * - ``grant_frame_end``
     - in
     - ``clk``
     - the transfer closes the BWmap
   * - ``grant_empty``
     - in
     - ``clk``
     - the transfer carries no allocation, only ``grant_frame_end`` and
       ``grant_sfc``
   * - ``m_axis_tvalid``
     - out
     - ``clk``
     - AXI4-Stream valid
   * - ``m_axis_tready``
     - in
     - ``clk``
     - AXI4-Stream ready
   * - ``m_axis_tdata[63:0]``
     - out
     - ``clk``
     - beat data, byte 0 of the beat in ``m_axis_tdata[7:0]``
   * - ``m_axis_tkeep[7:0]``
     - out
     - ``clk``
     - byte qualifiers, bit i for ``m_axis_tdata[8i+7:8i]``
   * - ``m_axis_tlast``
     - out
     - ``clk``
     - last beat of a packet
   * - ``m_axis_tuser[15:0]``
     - out
     - ``clk``
     - port context and fragment flags, see `Egress packets`_
   * - ``pclk``
     - in
     -
     - APB clock, 50 MHz
   * - ``presetn``
     - in
     - async
     - APB reset, low active, asynchronous assertion
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - ``pclk``
     - APB3 control
   * - ``apb_paddr[15:0]``
     - in
     - ``pclk``
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata[31:0]``
     - in
     - ``pclk``
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - ``pclk``
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - ``pclk``
     - transfer completes
   * - ``apb_pslverr``
     - out
     - ``pclk``
     - transfer failed, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - ``clk``, ``pclk``
     - scan shift enable
   * - ``scan_mode``
     - in
     - static
     - test mode: reset synchronizers bypassed, SRAM enables held low
   * - ``scan_in[7:0]``
     - in
     - ``clk``, ``pclk``
     - chain inputs; chains 0 to 6 on ``clk``, chain 7 on ``pclk``
   * - ``scan_out[7:0]``
     - out
     - ``clk``, ``pclk``
     - chain outputs; tied low in the RTL and connected by the flow

``scan_en`` and ``scan_mode`` must be low in functional operation.

PHY words
---------

The PHY presents one word slot every 1.6 cycles on average: ``phy_valid`` is
high on at most 5 of any 8 consecutive cycles. ``phy_time`` and ``phy_sfc``
are valid in every cycle, whether or not a word is present. In the cycle in
which word slot T ends, ``phy_time`` changes to T, and ``phy_valid`` is high in
that cycle exactly when the slot holds a received word. In cycles in which no
slot ends, ``phy_time`` keeps its value and ``phy_valid`` is low. A silent
slot therefore still moves ``phy_time``, so grants whose ONU stays silent are
retired on time. After slot 9719, ``phy_time`` returns to 0 and ``phy_sfc``
increments in the same cycle.

Within one allocation, two consecutive words are at most four cycles apart
(the pattern ``11111000`` has the longest legal gap). The PHY contract
requires this, and the payload latency bound depends on it. Longer gaps are
handled correctly but the latency bound does not hold for the words around
them.

``phy_sfc`` names the upstream frame by the superframe count of the
downstream frame whose BWmap granted it. Only bits 7:0 are compared.

Grants
------

A grant transfer takes place in a cycle in which ``grant_valid`` and
``grant_ready`` are both high. The fields of ``grant_data`` follow the BWmap
allocation structure:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - use
   * - 63:50
     - Alloc-ID
     - not used
   * - 49
     - DBRu flag
     - one DBRu word precedes the payload region
   * - 48
     - PLOAMu flag
     - twelve PLOAMu words precede the DBRu
   * - 47:32
     - StartTime
     - first word slot of the allocation, before equalization
   * - 31:16
     - GrantSize
     - words in the allocation, overhead words included
   * - 15
     - FWI
     - not used
   * - 14:13
     - burst profile
     - not used
   * - 12:0
     - HEC
     - checked and corrected as for an XGEM header

A BWmap is a sequence of transfers that ends with one in which
``grant_frame_end`` is high. The window that it fills takes its superframe
count from ``grant_sfc`` of that closing transfer. A BWmap with no allocation
is sent as one transfer with ``grant_empty`` and ``grant_frame_end`` both
high. With ``grant_empty`` high, ``grant_data`` and ``grant_onu`` are ignored.

Each grant is checked as it is taken in, in this order, and rejected (counted
in ``GRANTS_REJECTED``, not stored) when:

1. its HEC is uncorrectable;
2. its ONU is disabled in the ONU table;
3. GrantSize is zero;
4. its opening time (StartTime plus the ONU's equalization delay) is below
   the end of the previous stored grant of the same BWmap (its opening time
   plus its GrantSize);
5. the window already holds 256 grants.

StartTime plus the equalization delay must be below 19440. The sum is kept in
16 bits, and a grant whose opening time is then 19440 or more is never opened
and holds the walk until its window is stale.

A grant with a corrected HEC is stored with the corrected fields.

The block holds two windows. ``grant_ready`` is low while ``rst_n`` is
asserted, during the reset sequence, and while neither window is free to be
filled. A window becomes free when the tracker has finished with it and no
allocation of it is open. Its ``STATUS`` bit falls then. A window that holds
no grant may become free at any time from its filling until the window filled
before it is finished.

Allocations
-----------

Each window is walked in order of its grants. The window's relation to the
current upstream frame is ``d = phy_sfc - window_sfc`` (modulo 256). With
``d = 0`` the word time is ``phy_time``; with ``d = 1`` it is ``phy_time +
9720``, so that an opening time beyond slot 9719 still matches. A window with
``d`` from 2 to 127 is stale, and its remaining grants are retired as missed.
A window with ``d`` from 128 to 255 belongs to a later frame and waits.

In every cycle the tracker compares the head grant of the walked window with
the word time:

* In a cycle with ``phy_valid`` high and word time equal to the opening time,
  the grant opens and the word is offset 0 of its allocation. An allocation
  still open ends.
* A grant whose opening time is below the word time, or equal to it in a
  cycle with ``phy_valid`` low, is retired as missed (``GRANTS_MISSED``).
  One grant is opened or retired per cycle.
* A word that opens nothing belongs to the open allocation if its word time
  is below the allocation's opening time plus GrantSize. Its offset is the
  word time minus the opening time.
* Any other word is discarded and counted in ``WORDS_DISCARDED``.

A window is finished when all its grants are opened or retired, or when it
becomes stale. The tracker walks the windows in the order in which they were
filled, so it continues with the window filled next. A finished window is free
to be filled again once no allocation of it is open.

The words of an allocation, by offset, are:

.. list-table::
   :header-rows: 1

   * - words
     - present when
     - handling
   * - 1, the XGTC burst header
     - ``phy_burst_start`` is high on offset 0
     - discarded
   * - 12, the PLOAMu
     - PLOAMu flag
     - discarded
   * - 1, the DBRu
     - DBRu flag
     - discarded
   * - the rest, up to GrantSize
     - always
     - XGEM frames

The XGEM frames follow each other without gaps. A frame is two header words
and ``ceil(PLI / 4)`` payload words. Where fewer than two words of the
allocation remain, they are padding and are discarded.

Late allocations (revision B)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B accepts an allocation that arrives up to ``CTRL.late_tolerance``
words after its opening time. The lag of an allocation is the word time of
its first word minus the grant's opening time. Offsets count from the first
word, so block k of the keystream still covers offsets 4k to 4k+3, and the
counter block keeps the grant's own StartTime. An allocation with lag L ends
L words after its grant's opening time plus GrantSize. The parser's frame
limit, the padding and the close token work from offsets and GrantSize, so
they follow the lagged end.

An allocation is open from the cycle after its first word up to and
including the first cycle whose word time reaches its end, or until another
allocation opens or its window is no longer current (d of 2 or more).
``STATUS`` bit 2 shows this state. L is the lag of the open allocation, and 0
while none is open. The tracker judges the head grant against a limit t.
While an allocation is open, t is its lag L. While none is open, t is the
value that ``CTRL.late_tolerance`` holds in that cycle. A write therefore
never reaches into a burst, and a grant that waits between bursts is judged
in each cycle with the value written last. For the head grant with opening
time O, at word time T, the rules of `Allocations`_ become:

* In a cycle with ``phy_valid`` high, a word with ``phy_burst_start`` opens
  the grant when O <= T <= O + t, with lag T - O. Any other word opens it when
  T = O + L, with lag L. An allocation still open ends.
* A grant with O + t below the word time, or equal to it in a cycle in which
  no word opens it, is retired as missed.
* A grant retired at O + L while an allocation with L above 0 is open keeps
  its span. The allocation stays open with that grant's opening time,
  GrantSize and lag L, and its words are discarded and counted in
  ``WORDS_DISCARDED``, so the next grant of the burst still opens at its own
  O + L.
* A word that opens nothing belongs to the open allocation if its word time
  is below the opening time of that allocation's grant plus GrantSize plus L.
  Its offset is the word time minus that opening time minus L.

T and O are compared as integers, so an opening near 65535 never meets a
word time near 0. The later allocations of a burst carry no
``phy_burst_start`` and follow each other without gaps, so each opens at the
lag of the first, in the cycle in which the one before it ends. With the
field at 0, every burst opens with lag 0, no span is kept, and these are the
rules of revision A.

With a tolerance t above 0, the grant source must leave at least t words
between the end of a grant (its opening time plus GrantSize) and the opening
of a grant that starts another burst. The gap counts in opening times, after
the equalization delays are added. The guard time and burst overhead between
two ONUs normally provide it. Where the gap is shorter, the grant of a silent
ONU can take the next burst, as given in `Where requests meet`_, together
with the other limits of revision B.

XGEM header
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:50
     - PLI, payload length in bytes
   * - 49:48
     - key index
   * - 47:32
     - XGEM Port-ID
   * - 31:14
     - options; bits 17:14 of the header (options 3:0) hold the fragment
       sequence number
   * - 13
     - LF, last fragment
   * - 12:0
     - HEC

The HEC is a BCH(63,12) check over ``h[63:1]`` with generator
``x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1`` (``h[63]`` is the coefficient of
``x^62``; ``h[12:1]`` are the check bits), and ``h[0]`` makes the parity of
all 64 bits even. A header with a zero syndrome and even parity is good. Odd
parity with a syndrome that matches a single bit position, or with a zero
syndrome (the error is in ``h[0]``), is corrected and counted in
``HEC_CORRECTED``. Any other header is uncorrectable: it is counted in
``HEC_UNCORRECTABLE``, nothing of it is sent, and the rest of the allocation
is discarded. Grants use the same check, and are not counted there.

A frame with Port-ID 0xFFFF is idle: its header and payload are discarded.

The port context of a frame is ``Port-ID[8:0]``.

Key index 00 means the payload is in the clear. Key index 01 selects the
ONU's key slot 0 and 10 selects slot 1. Key index 11 is reserved: the payload
is sent unchanged and the frame carries the key error flag.

Decryption
----------

The keystream is AES-128 in counter mode, positional within the allocation.
Block k covers offsets 4k to 4k+3, whatever the words hold. Its counter block,
as a 128-bit big-endian value, is::

    { sfc[50:0], StartTime[15:0], 45'b0, k[15:0] }

where ``sfc`` is the superframe count of the allocation's window and
StartTime is the grant's own, without the equalization delay. Byte j of the
AES output (FIPS-197 byte order) is XORed into byte 4m + (j mod 4) of the
word at offset 4k + m, where m = j div 4 and byte 0 of a word is
``phy_data[31:24]``. Only payload words of frames with key index 01 or 10 are
XORed. Keys are stored big-endian: key byte 0 is bits 31:24 of ``KEY_DATA0``.

A frame uses the key that the key store holds when its header is decoded.

Fragments
---------

Each of the 512 port contexts holds: open, owner ONU, next sequence number,
accumulated length and bits 31:0 of the superframe count of the SDU's first
fragment. After ``rst_n`` all contexts are closed. The superframe count of a
frame is that of its allocation's window. An open context whose first
fragment's count lies more than ``SDU_TIMEOUT`` below the frame's own (modulo
2^32) has timed out and is treated as closed. Every frame that is sent is
checked against the context of its port, in order:

1. The context is open, the sequence number is not 0 and the frame's ONU is
   not the owner: owner error. The context is unchanged.
2. The sequence number differs from the expected one (0 for a closed context,
   next sequence number for an open one): order error. If the sequence number
   is 0 and LF is clear, the context opens for this frame as a first fragment,
   with the frame's ONU as owner. Otherwise it closes.
3. The accumulated length plus the PLI exceeds ``MAX_SDU``: length error. The
   context closes.
4. Otherwise the frame is in order. With LF set the context closes; otherwise
   it is open, with the frame's ONU as owner, the sequence number plus one as
   next (15 is followed by 1), and the length plus the PLI. A first fragment
   stores its superframe count; later fragments keep it.

A sequence number of 0 always starts a new SDU and a new length count. On an
open context it is an order error, whatever the frame's ONU, so an ONU can
take over a port that another ONU left open. A frame whose predecessor
of the same port was dropped or cut at egress gets the order error at egress,
whatever its context check gave.

Egress packets
--------------

Each XGEM frame that is not idle becomes one AXI4-Stream packet. Beat 0 is the
8-byte header with its HEC correction applied, header byte 0 (``h[63:56]``)
in ``m_axis_tdata[7:0]``. The payload follows in order, 8 bytes a beat, and
the packet holds exactly 8 + PLI bytes. ``m_axis_tkeep`` is 0xFF on every beat
but the last, whose low bytes are kept. The padding bytes of the last payload
word are not sent.

.. list-table:: m_axis_tuser
   :header-rows: 1

   * - bits
     - field
     - valid
   * - 8:0
     - port context, Port-ID[8:0]
     - every beat
   * - 9
     - first fragment (sequence number 0)
     - every beat
   * - 10
     - last fragment (LF)
     - every beat
   * - 11
     - key error (key index 11)
     - last beat
   * - 12
     - owner error
     - last beat
   * - 13
     - order error
     - last beat
   * - 14
     - length error
     - last beat
   * - 15
     - truncated
     - last beat

Bits 15:11 are zero on beats without ``m_axis_tlast``.

A frame is truncated when its allocation ends before its last word (another
allocation opens, the allocation's GrantSize is used up, or its window is
finished), or when a word of it is dropped. Its packet ends with the words
that arrived: where a half beat is waiting it is sent with TLAST, otherwise a
closing beat with TLAST and ``m_axis_tkeep`` zero is sent. Such a packet is
counted in ``FRAMES_CUT``. A payload word that does not arrive (a silent slot
inside a frame) truncates its frame as a word dropped at the delay line does.
A frame that lacks a header word is treated as uncorrectable. The next frame
starts at its own offset.

With ``m_axis_tready`` low, beats queue in the egress FIFO. A frame whose
header beat finds the FIFO full is dropped whole. A frame that fills the FIFO
later is cut at the last beat that fits, which carries TLAST and the truncated
flag, and its remaining words are discarded. Both count in
``FRAMES_DROPPED`` and ``FRAMES_CUT`` respectively. The FIFO has 1024 entries
and spends one on each group of up to seven beats of a packet, so it holds 896
beats of packets whose length is a multiple of seven beats, and at least 512
beats of any traffic. Besides the FIFO, three output registers hold beats.

Payload latency
---------------

A word presented in cycle i (``phy_valid`` high) is registered in cycle
c0 = i + 1. If its beat is first presented on ``m_axis_tdata`` in cycle j,
its payload latency is j - c0. For payload words of complete frames, with
``m_axis_tready`` high, with traffic that keeps to the PHY contract and that
asks for at most one keystream block per 5.5 cycles averaged over any 44
cycles, the payload latency is at most 22 cycles.

Release 1.0 misses this bound in one case of such traffic: an allocation
ends inside an encrypted frame, a few slots stay silent, and a new burst
opens with an encrypted frame, whose payload words then take up to 29
cycles. Release 1.1 (revisions A1 and B1) keeps the bound there. The two
releases have the same ports, registers and ``ID`` and send the same beats,
and differ only in the cycle in which those payload words leave, so software
cannot read the release. A test tells them apart by the bench runs ``starts``
and ``review``, which release 1.0 fails.

Registers
---------

Registers are 32 bits wide at word addresses. Reserved bits read as zero and
ignore writes. An access to an address not listed completes with
``apb_pslverr`` high, reads zero and has no effect.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x55BD0A01
     - block identifier, the same in both revisions
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``enable``: the tracker accepts words and grants; bits 5:4
       ``late_tolerance``: words an allocation may arrive late, 0 to 3
       (revision B; reserved in revision A, reads zero)
   * - 0x0008
     - ``STATUS``
     - RO
     - 0
     - bit 0 window 0 filled, bit 1 window 1 filled, bit 2 allocation open
   * - 0x000C
     - ``MAX_SDU``
     - RW
     - 9216
     - bits 13:0, longest SDU in bytes
   * - 0x0010 to 0x001C
     - ``KEY_DATA0`` to ``KEY_DATA3``
     - RW
     - 0
     - key staging, ``KEY_DATA0`` holds key bits 127:96
   * - 0x0020
     - ``KEY_WRITE``
     - WO
     -
     - bits 6:0 ONU, bit 8 slot; a write stores the staged key
   * - 0x0024
     - ``SDU_TIMEOUT``
     - RW
     - 16
     - bits 15:0, superframes after which an unfinished SDU is abandoned
   * - 0x0040 to 0x0064
     - counters
     - RO, write clears
     - 0
     - bits 15:0, saturating; see below
   * - 0x1000 to 0x11FC
     - ``ONU_TABLE``
     - RW
     - undefined
     - entry for ONU (address - 0x1000) / 4: bit 31 enable, bits 15:0
       equalization delay in word slots

``CTRL.enable`` low hides every word from the tracker. Words are discarded
without being counted in ``WORDS_DISCARDED``, each grant is retired as missed
at its opening time (at O + t in revision B), and a frame in progress is
truncated. Grants are still taken in and checked. Reads of
``KEY_WRITE`` complete with ``apb_pslverr`` high. A write to ``ID`` or
``STATUS`` completes without ``apb_pslverr`` and has no effect. The ONU table
is not cleared by a reset and must be written before ``enable`` is set.

``CTRL.late_tolerance`` is read back as written at once. The tracker reads
it in every cycle in which no allocation is open, so a write takes effect in
the first such cycle after the register is written (see `Late allocations
(revision B)`_). Software tells the revisions apart at bring-up, while
``enable`` is low, by writing ``late_tolerance`` and reading it back, and
then writes it to the value it wants.

.. list-table:: Counters
   :header-rows: 1

   * - address
     - name
     - counts
   * - 0x0040
     - ``WORDS_DISCARDED``
     - words outside every allocation
   * - 0x0044
     - ``GRANTS_MISSED``
     - grants retired without a word
   * - 0x0048
     - ``GRANTS_REJECTED``
     - grants rejected at intake
   * - 0x004C
     - ``HEC_CORRECTED``
     - XGEM headers corrected
   * - 0x0050
     - ``HEC_UNCORRECTABLE``
     - XGEM headers found uncorrectable
   * - 0x0054
     - ``FRAMES_SENT``
     - packets whose last beat leaves the port, truncated ones included
   * - 0x0058
     - ``FRAMES_DROPPED``
     - frames dropped whole at the egress FIFO
   * - 0x005C
     - ``FRAMES_CUT``
     - packets that end with the truncated flag, counted when that beat
       reaches the egress FIFO
   * - 0x0060
     - ``WORDS_OVERFLOW``
     - words dropped at the delay line
   * - 0x0064
     - ``FRAG_ERRORS``
     - packets that leave with an owner, order or length error flag

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - ``KEY_WRITE`` against a key read for a header
     - The header read goes first. The APB write waits for a cycle without a
       header read, and for a few cycles more after a write that renewed a
       shared block (Specification, Keystream), and completes after the key
       is stored. A frame whose header is decoded in the cycles around the
       transfer may use the old or the new key; the order is free. Software
       changes a key in the slot that the ONU is not using.
   * - ``ONU_TABLE`` access against the grant intake's read
     - The intake goes first. The APB access waits for a free cycle and
       completes after it. A grant taken in during the transfer may see the
       old or the new entry; the order is free.
   * - window filled while the tracker walks
     - The intake never writes the walked window. A BWmap that closes while
       neither window is free waits with ``grant_ready`` low.
   * - fragment context read after write
     - A frame's check sees the update of every earlier frame, whatever
       their distance.
   * - egress FIFO full
     - Drop or cut, as in `Egress packets`_.
   * - APB transfer while ``presetn`` is asserted
     - Not accepted: ``apb_pready`` is low.
   * - APB transfer while ``rst_n`` is asserted or the reset sequence runs
     - Completes at once with ``apb_pslverr`` high and no effect.
   * - counter write against an increment in the same cycle
     - The counter is cleared and the increment is lost.
   * - revision B: ``CTRL.late_tolerance`` written while an allocation is
       open
     - The tracker does not read the field while an allocation is open, so
       the rest of the burst keeps its lag. The value applies from the first
       cycle in which no allocation is open. A read returns it at once.
   * - revision B: ``CTRL.late_tolerance`` written while a grant waits
       between bursts
     - The waiting grant is judged with the new value from the cycle after
       the write, so a lower value can retire it at once. A higher value
       brings back no grant that was already retired.
   * - revision B: a silent ONU's grant A and an on-time burst of another ONU
       whose grant B opens k words later, with k at most t
     - A waits until its opening time plus t, so the burst's first word
       opens A with lag k. Where GrantSize of A is k, A ends where B opens,
       so B and the later grants of the burst open k words late and their
       frames are parsed from the wrong words. Where GrantSize of A is below
       k, B is retired at its opening time plus t and the later grants open
       on their own words, so only B is lost. With k above t, A is retired
       and the burst opens B. The last grant of a window and the first of
       the next behave the same. The gap in `Late allocations (revision B)`_
       rules this out.
   * - revision B: a late allocation across the window swap
     - The word time of a window runs on past slot 9719, so the last
       allocation of a frame may arrive up to t words into the next frame
       and opens in its own window. The window is not filled again while its
       allocation is open, so the allocation keeps its superframe count. A
       grant of the next window that opens within the tolerance of a silent
       last grant is taken as in the row above.
   * - revision B: a late allocation that reaches word time 19440 of its
       window
     - Its window becomes stale there, so its last L words are discarded and
       its last frame is cut, as in revision A for an allocation that runs
       past word time 19439.
   * - revision B: a grant retired at the edge of the tolerance
     - A grant whose slot O + t brings no word that opens it is retired in
       that cycle. A burst that starts one word later opens nothing, and its
       words are discarded unless they open a later grant.
   * - revision B: the first word of a later allocation of a burst is lost
     - In a burst with lag L above 0, the grant is retired at O + L, keeps
       its span, and the next grant opens at its own O + L. In a burst on
       time it is retired at O, as in revision A. The next grant then finds
       no allocation open and waits up to O + t, so where its first word is
       lost too and it is at most t words long, the grant after it is lost
       as well.
   * - revision B: the first word of a burst is lost, or the burst starts
       later than the tolerance
     - The first grant is retired as missed, and the words up to the next
       opening are discarded. No allocation is open, so each later grant of
       the burst opens with lag 0 on the word at its opening time. In a late
       burst its words are then shifted against the grant. The header read
       from them passes the HEC check by chance with probability 65/8192
       (0.8%), and a packet with a random Port-ID, PLI and key index is then
       sent, cut at the allocation's end, and checked against the context of
       that port. Otherwise the header is uncorrectable and the rest of the
       allocation is discarded.
   * - revision B: an ONU sends one word more or fewer than its allocation
     - The lag is taken from the first word of the burst and kept for the
       rest of it, because later allocations carry no marker. The next
       allocation opens one word early or late against the ONU's words, and
       its frames are parsed from the wrong words.

Resets
------

``rst_n`` resets the ``clk`` domain. Its assertion is asynchronous, its
release passes a two-stage synchronizer. After the release the block clears
the 512 port contexts, one a cycle, and then accepts traffic. While
``rst_n`` is asserted and until the contexts are clear, ``grant_ready`` and
``m_axis_tvalid`` are low, PHY words are discarded without being counted, and
APB transfers complete with ``apb_pslverr``. Registers, counters, windows and
the egress FIFO are cleared. From the reset until the first beat, ``m_axis_tkeep``,
``m_axis_tlast`` and ``m_axis_tuser`` are zero and ``m_axis_tdata`` is
undefined. The key store and the ONU table keep their
contents.

``presetn`` resets the APB slave. While it is asserted no transfer is accepted
and the ``clk`` domain keeps its state. A transfer that the ``clk`` side has
not started when ``presetn`` asserts is dropped. One that it has started is
completed there, and its answer is discarded.

Each reset is also passed through a synchronizer into the other domain and
clears the transfer handshake on both sides, so that a reset of one side
alone neither repeats nor invents a transfer.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum assertion
   * - ``rst_n``
     - 16 ``clk`` cycles and 5 ``pclk`` cycles
   * - ``presetn``
     - 5 ``pclk`` cycles and 16 ``clk`` cycles
