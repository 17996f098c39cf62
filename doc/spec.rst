Wanganui-UBD specification
==========================

Wanganui-UBD decrypts the upstream bursts of one XG-PON OLT port. It takes the
32-bit words that the port's FEC decoder delivers, finds the allocation that
each word belongs to from the grant history, decodes the XGEM headers, XORs
the payload with an AES-128 counter-mode keystream and sends every XGEM frame
as one packet on a 64-bit AXI4-Stream. The block is built flat as level
``ubd`` with top module ``ubd_top`` in IHP SG13G2, runs at 124.416 MHz (the
upstream line rate of 2.48832 Gb/s divided by 20) and contains 11 SRAM macros.
The ports, registers, packet formats and the outcome of every request that can
meet another are given in Interface.

Data flow
---------

A word is registered at the PHY input, assigned to an allocation by the
tracker, parsed, and then waits in an elastic delay line until its keystream
block is ready. Headers and clear payload pass the XOR unchanged. Egress packs
two words into a beat and either sends it at once or queues it in the egress
FIFO. Grants enter separately and are written into the grant history when they
are taken in, so the tracker reads one entry a cycle and never waits for
arithmetic on the grant.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - ``ubd_phy_in``
     - input register; word time and window relation for both windows
   * - ``ubd_grant_in``, ``ubd_hec``
     - grant intake, HEC check, ONU-table read, grant-history write, window
       swap, superframe count of each window
   * - ``ubd_tracker``
     - verdict loop, read-ahead queue, missed-grant retirement
   * - ``ubd_xgem_parse``
     - overhead skip, XGEM header assembly, HEC syndrome and correction,
       keystream and fragment requests, close tokens
   * - ``ubd_ks_sched``
     - frame queue, key-store read, engine assignment, keystream FIFO
   * - ``ubd_aes_engine``
     - iterative AES-128, one round a cycle, key expanded on the fly; three
       instances
   * - ``ubd_aes_sbox``
     - one S-box; 16 for the round and 4 for the key schedule in each engine
   * - ``ubd_frag``
     - fragment-context read-modify-write and the clear walk after reset
   * - ``ubd_delay_line``
     - 16-entry elastic word queue from c6 to c15
   * - ``ubd_xor``
     - keystream match and XOR
   * - ``ubd_egress``
     - packing, egress FIFO with descriptors, bypass, AXI4-Stream register,
       drop bit per port context
   * - ``ubd_regs``
     - register file, key and ONU-table access, status counters
   * - ``ubd_apb``, ``ubd_cdc_handshake``
     - APB3 slave on ``pclk`` and the toggle handshake into ``clk``
   * - wrappers
     - ``ubd_sram_sp256x64``, ``ubd_sram_sp64x64``, ``ubd_sram_tp512x32``,
       ``ubd_clock_gate``, ``ubd_sync``, ``ubd_reset_sync``

Pipeline
--------

Cycles are counted from c0, the cycle in which a word is registered at the PHY
input. Every stage holds at most one word, and the pipeline never stalls ahead
of the delay line.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - cycle
     - unit
     - work
   * - c0
     - ``ubd_phy_in``
     - Input register. For each of the two windows the word time is formed
       (``phy_time``, or ``phy_time + 9720`` when the window belongs to the
       previous upstream frame) together with the window's relation to
       ``phy_sfc``: current, previous, stale or future.
   * - c1
     - ``ubd_tracker``
     - Verdict loop: the head grant's opening time is compared with the word
       time, the word time with the open allocation's end, and the result
       selects open, continue or none, and the window. One grant is opened or
       retired a cycle, also in cycles without a word, because ``phy_time``
       moves on silent slots.
   * - c2
     - ``ubd_xgem_parse``
     - Offset in the allocation (word time minus opening time). The burst
       header (``phy_burst_start`` on offset 0), 12 PLOAMu words and the DBRu
       word are skipped. H0's share of the syndrome and parity is registered
       with H0, and on H1 the syndrome is completed and a single error
       corrected. A correction in H0 is carried with H1 as a 5-bit position.
       On H1 of a frame to be sent the keystream request and the fragment
       request are registered.
   * - c3
     - ``ubd_ks_sched``, ``ubd_frag``
     - Key-store read (address from a register) and fragment-context read.
   * - c4
     - ``ubd_ks_sched``, ``ubd_frag``
     - Key captured at the macro pins into the frame-queue entry, context
       captured.
   * - c5
     - ``ubd_aes_engine``, ``ubd_frag``
     - Earliest engine load for the frame. Fragment check, with the updates of
       the frames 2 and 3 cycles ahead forwarded.
   * - c6
     - ``ubd_frag``, ``ubd_delay_line``
     - Context write-back. The word enters the delay line, with the frame's
       check flags on H1.
   * - c15
     - ``ubd_delay_line``, ``ubd_xor``
     - Earliest exit from the delay line. A payload word of an encrypted frame
       leaves when its keystream block is at the head of the keystream FIFO.
       Headers, clear payload and tokens leave at once. The XOR is applied.
   * - c16
     - ``ubd_egress``
     - 32-to-64-bit packing, H0 correction applied.
   * - c17
     - ``ubd_egress``
     - FIFO bypass select.
   * - c18
     - ``ubd_egress``
     - AXI4-Stream output register.

The pipeline is 18 cycles from c0 to the beat on ``m_axis_tdata``. The first
word of a beat must also wait for its partner. Within an allocation two words
are at most 4 cycles apart (``phy_valid`` pattern ``11111000``, see Interface,
PHY words), so the payload latency is at most

    18 + 4 = 22 cycles

provided that no word waits in the delay line beyond c15. The keystream
scheduler is sized for that (see `Keystream`_). The last word of a frame
waits for no partner.

An uncorrectable header discards the rest of the allocation. Idle frames
(Port-ID 0xFFFF) are dropped at c2 and take no delay-line entry. When an
allocation ends with a frame unfinished, the parser sends a close token down
the delay line, and egress ends the packet with TLAST and the truncated flag.

The parser frames by slots, not by words. ``phy_time`` moves one slot at a
time, so bit 0 of the offset changes with every slot, and a slot of the open
allocation that ends without a word takes its place in the frames as a
silent slot. A silent payload slot of a frame that is sent closes the frame
with a close token in its own cycle, and no later word of the frame is sent.
The frame still ends at its last offset, so the next frame's H0 is taken at
its own offset. A silent H1 slot aborts the H0 already sent. A silent H0 slot
is judged by the next word of the allocation, because an ONU that stops
sending early leaves the last slots of its allocation silent. Either makes
the frame uncorrectable: it is counted in ``HEC_UNCORRECTABLE`` and the rest
of the allocation is discarded. Egress and the XOR stage therefore see the
words of a frame without a gap, up to its close.

Tracker
-------

Each grant-history entry is 64 bits and is written by ``ubd_grant_in`` when
the grant is taken in: opening time (StartTime plus the ONU's equalization
delay), GrantSize, StartTime, ONU, and the DBRu and PLOAMu flags. Computing
the opening time at intake keeps the ONU-table read and the addition out of
the tracker. Each window also keeps its 51-bit superframe count in flops.

The tracker holds a read-ahead queue of 4 grant entries, refilled by one
grant-history read a cycle. A read takes two cycles, and the refill for a
grant opened in cycle t can be issued only in t+1, because the verdict comes
late in the cycle. The entry arrives in t+3, so the queue must hold the
grants opened in t+1 and t+2 besides the one opened in t, which is three
entries. The fourth lets the queue run ahead into the next window as soon as
it is filled, so the first grant of a window is present when the walk moves
on. The timing model opened every grant on its word with queues of 3 and 4
entries, and missed openings with 2 (eight one-word DBRu-only grants followed
by a 3-word allocation, at the full input rate).

The verdict is one cycle: two 16-bit compares, the three-way select and the
window mux. Its result drives the counter base, the ONU part of the key-store
address and the fragment path. It must close with at least 1.2 ns of slack at
the slow corner (15% of the period), which revision B needs (see
`Revision B`_).

Keystream
---------

Keystream is requested per frame when its header is decoded, ahead of its
payload words. On H1 the parser registers a request with the allocation tag,
ONU and key slot, the first and last block of the frame (limited to the
allocation's end), the window's superframe count and the grant's StartTime.
The counter block and the byte order are given in Interface, Decryption.

``ubd_ks_sched`` keeps a frame queue of 4 entries (key, block range, counter
base). It reads the key store at c3 and captures the key at c4, so the
earliest engine load is c5. Blocks are given to the ``ENGINES = 3`` engines in
request order, round robin. An engine loads in one cycle and runs ten rounds,
one a cycle, so a block takes 11 cycles, and the engine loads its next block
in the cycle after its tenth round. The tenth round leaves the engine
combinationally into a staging register, so a block loaded in cycle L is
usable by the XOR stage in cycle L + 11. Results enter an 8-entry keystream
FIFO in request order, tagged with allocation tag, key slot and block number.

A block shared by two consecutive frames of one allocation with the same key
slot is computed once, unless a ``KEY_WRITE`` to that key slot was stored
between the two header reads. The later frame is then renewed: it asks for its
own copy of the block with the key it has read. The scheduler compares the ONU
and the counter base as well as the tag, because the 3-bit allocation tag
repeats. The XOR stage uses the head block only when its tag
matches the word. A head block whose tag does not match belongs to a frame
that was cut, and it is popped. The scheduler never runs more than 8 blocks
ahead of consumption, counting the blocks in the engines. If the frame queue
is full when a header is decoded, the frame's payload is dropped and the frame
is closed as truncated, as for a delay-line overflow. This does not happen for
traffic within the stated rate.

A close cuts an encrypted frame when it reaches c3 while the newest request is
still open, that is with only its H1 and payload words since. The cut frame's
blocks from the one after its last payload word seen at c3 are stale, or from
its first own block when no payload word was seen (a first block shared with
the frame before stays live). In the cycle of the cut, the newest queue entry
is removed or its last block lowered, no block is loaded, engines that hold a
stale block stop unless they are in their last round, and a stale FIFO head is
popped. In the next cycle the stale blocks in the FIFO are counted, and one
cycle later they leave its tail, and the count of blocks in flight drops by
their number in the same cycle. Stale blocks that finish meanwhile are dropped
at the FIFO. The stale blocks are always the FIFO's last entries, because
blocks enter in request order and a later frame's request comes with its H1,
after the close. Three cycles after the cut no stale block is counted, so the
next allocation's first block can load at its c5, which is four cycles after
the cut at the earliest, and the cut frame's live blocks stay for its last
words. The count is registered to keep the FIFO compare and its sum out of
the cycle that updates the count of blocks in flight. A cut by a silent slot
comes at the latest in the slot before the next frame's H0, so that frame's
first block also loads four cycles after the cut at the earliest. The request
after a cut never shares a block, because the cut frame's last block, which
the next frame of its allocation would share, can be among the stale ones.
When a frame with a corrected PLI has its first payload slot silent, the
close comes with the frame's second request, which is then not queued.

A block that the XOR stage has used and still holds at the FIFO head (it can
serve the next word of its frame, or after exactly one header pair the first
payload word of the next frame) is never stale. The 3-bit allocation tag
repeats after eight allocations, and a frame's last block can stay at the
head through one-word DBRu grants and silent slots until the eighth
allocation after it, which has the same tag. If that allocation is cut, the
held block matches the cut. If its first frame's H0 lands on word 1 of the
held block's number (a burst header and 12 PLOAMu words ahead of it), its
first payload word would match the held block after exactly one header pair.
The scheduler therefore bars a held head when a request that does not share a
block asks for the head's tag, key slot and block, and the XOR stage spends a
barred head at once, so the word waits for its own block. Any other block of an allocation with
the same tag has left the FIFO by then for traffic within the stated rate,
because its words leave the delay line at c15 and the eight allocations
between take at least 15 cycles.

The copy of a renewed frame's first block has the same tag as the block of
the frame before, whose last word has usually not reached the XOR stage when
the renewed request is made at c3. The scheduler keeps the tag and bars that
block in the cycle after the XOR stage first holds it. Two header words leave
the delay line between the last word of the frame before and the first payload
word of the renewed frame, one a cycle at most, so the block is spent before
that word arrives. The tag is forgotten when a block with that tag leaves the
head without being held. Only one tag is kept, so a ``KEY_WRITE`` waits while
one is kept, until the frame before has taken its last block. A renewed frame
that is cut before any of its payload words is seen is cut from its second
block, so that the frame before keeps its copy of the first.

Release 1.0 released stale FIFO blocks only from the head, after the cut
frame's last live block, which leaves when the close reaches c15, and so
missed the latency bound. It also took a held head block for stale, and let
the eighth allocation after it use it (see `Release 1.1`_).

Throughput
~~~~~~~~~~

The line delivers 9720 words in 15552 cycles (125 us at 124.416 MHz), which is
5 words in 8 cycles or 1.6 cycles a word. The demand depends on how the words
fall into blocks:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - traffic at the full input rate
     - blocks
     - cycles a block
   * - long allocations, one key
     - 1 per 4 words
     - 6.4
   * - 17-word allocations
     - 5 per 17 words
     - 5.44
   * - allocations of a header and one payload word
     - 1 per 3 words
     - 4.8
   * - 5-word allocations (blocks 0 and 1 each)
     - 2 per 5 words
     - 4.0
   * - 9-word allocation, DBRu and two 2-word frames with different keys
     - 4 per 9 words
     - 3.6

ENGINES engines deliver one block per 11 / ENGINES cycles: 5.5 with two, 3.67
with three. Two engines carry long allocations (6.4) but not the short ones,
and they leave no room for the bunching of a frame's blocks. Three engines
carry every sustained single-key mix above, down to 5-word allocations at 4.0.
The 9-word case with two keys asks for 3.6 cycles a block, which three engines
absorb once but not back to back. The delivered rate for 128-bit blocks is
128 / 3.67 x 124.416 MHz = 4.34 Gb/s, against the 2.9 Gb/s required.

The workload run of the testbench measures ``block_cycles`` in a heavy phase
of allocations of a header and one payload word, whose demand is 4.8 cycles a
block. With three engines the traffic sets that figure, which must be at most
5.5.

Engine count
~~~~~~~~~~~~

The timing model ``model/ubd_timing.py`` follows every word from c1 to c18
with the sizes above. It runs each case from all 8 phases of the ``phy_valid``
pattern, for two and three engines, with per-frame requests (this design) and,
for comparison, with a block requested when the first payload word needing it
reaches c4 and assigned earliest deadline first. The cases are allocations of
3 to 40 words back to back with and without a DBRu word, 20 back-to-back
allocations of 5 and of 12 words, key-index changes every frame and in the
middle of an allocation, the 9-word two-key allocation, eight one-word
DBRu-only grants before a 3-word allocation, and a random mix of 200
allocations of 4 to 40 words. The table is in ``runs/engines_sweep.txt``
(``make engines_sweep``).

.. list-table:: Payload latency over all cases except the back-to-back 9-word run
   :header-rows: 1

   * - requests
     - engines
     - worst (cycles)
     - words over 22
     - frames truncated
   * - per frame
     - 2
     - 73
     - 19292 of 292090
     - 1699
   * - per frame
     - 3
     - 22
     - 0 of 298936
     - 0
   * - per word
     - 2
     - 250
     - 19956 of 289935
     - 2845
   * - per word
     - 3
     - 25
     - 5 of 298936
     - 0

Three engines with per-frame requests are the smallest configuration with no
word over 22 cycles, so ``ENGINES = 3``. Two engines fail on ordinary legal
traffic as well: 11-, 14- and 18-word allocations with a DBRu word, with a
demand of 5.6 to 5.9 cycles a block, reach 23 and 24 cycles. Requests per
word fail with three engines on the single 9-word two-key allocation
(25 cycles) and on the random mix. Twenty 9-word two-key allocations back to back ask for more than three
engines deliver and reach 28 cycles. That traffic is outside the rate for
which Interface, Payload latency promises 22 cycles.

In the same runs the delay line held at most 9 entries, the frame queue 2 and
the keystream FIFO 7 blocks (counting those in the engines).

Cell count
~~~~~~~~~~

Latency decides ``ENGINES`` before size does. The first synthesis of the full
RTL (run ``first_placement``) gave these counts, without the buffers that ABC
inserts and the floorplan removes, and without the macros:

.. list-table::
   :header-rows: 1

   * - ENGINES
     - cells
     - flip-flops
     - cell area (mm2)
   * - 2
     - 45,001
     - 7,404
     - 0.579
   * - 3
     - 51,920
     - 7,682
     - 0.669

Only three engines meet the latency bound. Each engine took about 5,300
cells with composite-field S-boxes. The rest of the difference from the
32,000 cells first estimated is storage held in flip-flops: the delay line
(about 1,270 flip-flops), the keystream FIFO and frame queue (about 1,600 with
their 128-bit keys and blocks) and the 512 drop bits at egress.

The composite-field S-box takes 4.2 ns at the slow corner and left the
engines' round 0.5 ns short at placement. The S-box is therefore a table
(2.4 ns, 2.3 times the area), which brings the block to 68,473 cells and
1.002 mm2 of cells (run ``int6``, Placement timing). That is the planned size
of the block.

Sizes
~~~~~

Delay line, 16 entries. An entry stays at least from c6 to c15, 9 cycles, in
which at most 6 words arrive. A payload word that meets the 22-cycle bound
leaves by c19, so it stays at most 13 cycles, in which at most 10 words
arrive. The remaining 6 entries absorb about 10 more cycles of keystream wait
before a word is dropped. An entry that finds the line full is dropped and
counted in ``WORDS_OVERFLOW``, and its frame is closed as truncated.

Frame queue, 4 entries. An entry is held from c3 until its last block is
loaded. Frames of at least 3 words arrive on average at most every 4.8
cycles, and three
engines load a block every 3.67 cycles, so at the stated rate the queue
drains. The sweep peaked at 2.

Keystream FIFO, 8 entries. The scheduler stops while 8 blocks are
outstanding, so the FIFO cannot overflow, and a long frame's requests wait in
the frame queue. Eight lets the engines run up to 5 finished blocks ahead of
the XOR besides the 3 in progress, so that a short frame or a key change that
follows finds its blocks ready. The sweep peaked at 7, so the limit never
delayed a load.

Fragment contexts
-----------------

The 512 port contexts (open, owner ONU, next sequence number, accumulated
length, and the superframe count of the SDU's first fragment, 58 bits) are
held in two two-port 512x32 macros, written on port A and read on port B.
The rules of the check are in Interface, Fragments. The context of a
frame is read at c3, captured at c4, checked at c5 and written back at c6.
The superframe count lets an SDU that was never finished expire: a context
whose first fragment is older than ``SDU_TIMEOUT`` superframes counts as
closed. It fills the upper macro, which would otherwise hold nothing. The
fragment models leave the timeout out; the bench covers it.

H1s are at least two cycles apart, because a frame has two header words. A
read at c3 misses the write-back of every frame whose c6 is in that cycle or
later, and a two-port macro that reads and writes one address in the same
cycle returns the old data. For a frame checked in cycle t, the frames checked
in t-2 and t-3 are therefore missed, and their updates are forwarded from the
registers that follow c6 (c7 and c8). No other forwarding exists. Because
headers are two cycles apart, c7 and c8 never hold an update at the same time,
so the forward needs no priority.

After ``rst_n`` a walk writes every context closed, one a cycle on port A,
512 cycles, before the block accepts traffic.

Egress keeps a drop bit per port context (512 flops), because a frame's check
is done before egress knows whether the frame fits. The bit is set when a frame
of that port is dropped whole or cut at the egress FIFO. The next frame of the
port that is not dropped gets the order error and clears the bit.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check the fragment protocol (``make model``, rumur, outside
CI). Both run in under 30 seconds.

``model/frag_sequence.m`` follows the messages of one port. Two ONUs send
SDUs as fragment sequences, the line may lose a frame (an uncorrectable
header) or cut it (end of allocation), the context check runs on each frame,
two frames wait between the check and the egress FIFO, and egress may pass,
drop or cut the head frame. A receiver behind ``m_axis`` reassembles SDUs from
the flags. An owner error leaves its SDU open, an order error abandons it (and
a first fragment with an order error starts a new one), a length error or a
truncated packet abandons it, and clean continuations are discarded until the
next first fragment. Any message that the receiver's state does not expect is
an error: a clean first fragment while an SDU is open, or a clean continuation
when no SDU is open and no error has been seen. The model checks ownership
(an SDU contains the fragments of one ONU), data (length within ``MAX_SDU``,
no fragment missing), order, and that an ONU still on the port can always
complete an SDU (a liveness property), together with deadlock. It is scaled to
2-bit sequence numbers, an SDU of at most 5 fragments (6 for an over-long SDU),
and at most four faults a run, of which one frame loss. It found 1,629,377
states, no error.

``model/frag_pipeline.m`` follows the read-modify-write cycle by cycle with
the context memory, the stage registers c3 to c8 and only the forwarding
stated above, for two port contexts, with headers as close as two cycles, a
reset at any cycle and the clear walk. Each check must see the update of every
earlier frame. The context is reduced to a version number that every check
increments, which is enough to tell a missed update from a seen one. It
found 1,380 states, no error.

.. list-table:: Findings of the protocol models
   :header-rows: 1
   :widths: 38 37 25

   * - case
     - decision
     - bench case
   * - The seventeenth fragment of an SDU carries sequence number 0, passes in
       order and is flagged as a first fragment while the SDU is open.
     - An open context continues from 15 to 1, so 0 only starts an SDU.
     - ``model_sequence_wrap``
   * - An ONU leaves a port with an open context. Every frame of another ONU
       then gets the owner error, and the port stays closed to it (liveness).
     - The owner check applies only to frames with a nonzero sequence number.
       A first fragment on an open context gets the order error and opens it
       for its own ONU.
     - ``model_owner_takeover``
   * - Two frames of one port are lost in a row, the last fragment of one SDU
       and the first of the next (an uncorrectable header discards the rest
       of an allocation), or an ONU abandons an SDU and the first fragment of
       the next is lost. The next fragment matches the old SDU's expected
       sequence number, and two SDUs are joined without a flag.
     - No fix. The joined data is identical to a legal sequence, so no
       sequence check can see it. The receiver's frame check sequence catches
       it, and ``HEC_UNCORRECTABLE`` counts the loss. The model allows one
       loss a run to check everything else.
     - ``model_double_loss``
   * - Without the drop bit, a frame dropped whole at egress leaves the next
       fragment of its port clean, and the receiver joins the fragments around
       the gap.
     - Drop bit per port context (already part of the design).
     - ``frag``
   * - Without either forward (c7 or c8) a check misses an update within ten
       cycles. With both, none is missed, also after a reset in mid-traffic.
     - Forwarding as stated.
     - ``model_frag_forwarding``

The bench cases are described in ``tests/cases``. The two decisions change the
rules in Interface, Fragments. Besides the loss limit above, a run of a
multiple of 15 lost continuation fragments is not seen by the order check.

Egress
------

``ubd_egress`` packs two words into a beat, applies the H0 correction on the
header beat, and sends each frame as one packet (Interface, Egress packets).
The PLI used for TLAST is the corrected one. When the FIFO is empty and
``m_axis_tready`` is high, beats bypass the FIFO.

The FIFO is four two-port 512x32 macros used as two banks of 512 x 64 bits,
1024 entries. A packet is stored as groups of up to seven beats. Each group is
preceded by one descriptor entry (beat count, TLAST, TKEEP of the last beat,
TUSER), which is reserved when the group opens, written when it closes and
read first. For packets whose length is a multiple of seven beats this leaves

    1024 x 7 / 8 = 896 beats

and for the shortest packets (one beat and one descriptor) 512 beats. A frame
whose header beat finds no room is dropped whole. A frame that fills the FIFO
later is cut at the last beat that fits, and that beat carries TLAST and the
truncated flag. A 9000-byte SDU in one frame (1126 beats) never fits whole, so
it is sent whole only while the consumer keeps up.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period in the constraints
     - domain
   * - ``clk``
     - 124.416 MHz
     - 8.037 ns
     - everything except the APB slave
   * - ``pclk``
     - 50 MHz, asynchronous to ``clk``
     - 20.0 ns
     - ``ubd_apb`` and the ``pclk`` half of ``ubd_cdc_handshake``

Every register, the register file included, is in the ``clk`` domain. The APB
slave passes one transfer to ``clk`` by a toggle request with address and data
held, and waits for a toggle acknowledge with the read data held. The only
other crossings are the two reset synchronizers and a synchronized status bit
that tells the APB slave whether the ``clk`` domain is in reset or in the
clear walk. Setup is checked with 0.24 ns and hold with 0.05 ns of
uncertainty.

Resets
------

Both resets are low active with asynchronous assertion. The release passes a
``ubd_reset_sync`` of two stages in its own domain. Each reset also passes a
``ubd_reset_sync`` into the other domain and then one register, which clears
that side of the handshake synchronously. From the same edge it holds back the
side's compare (``accept`` on ``clk``, ``answered`` on ``pclk``). The toggle
synchronizers are not cleared by the other side's reset and follow the toggle
that it clears. Both inputs of every compare therefore change on one edge of
its own clock, and a reset of one side alone neither repeats nor invents a
transfer.

``rst_n`` alone clears the whole ``clk`` domain (registers, counters, windows,
pipeline, delay line, keystream, egress FIFO pointers and drop bits). The key
store and the ONU table keep their contents. On release the clear walk runs
for 512 cycles. While ``rst_n`` is asserted and until the walk ends,
``grant_ready`` and ``m_axis_tvalid`` are low, PHY words are discarded without
being counted, and the APB slave completes every transfer at once with
``apb_pslverr``.

A transfer that the APB slave passed on just before it saw ``rst_n`` gets no
acknowledge, and completes with ``apb_pslverr`` when the synchronized reset
arrives.

``presetn`` alone resets the APB slave and clears the ``clk`` side's toggles.
The ``clk`` domain keeps its state and its traffic. A transfer that the
``clk`` side has not started is dropped, and one that it has started is
completed there with its answer discarded.

A reset must be held until the other domain has cleared its half of the
handshake, which takes one cycle of the receiving clock for the unknown phase,
one for the register and one for the clear. In the same 3 cycles the toggle
synchronizer there takes the toggle that the reset cleared. With two cycles of
margin that is 5 ``pclk`` cycles (100 ns, 12.4 ``clk`` cycles) for ``rst_n``
and 5 ``clk`` cycles (40 ns) for ``presetn``. Both resets are specified with
one length so that the testbench can use it for each reset alone and for both
together:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum assertion
     - traffic accepted after release
   * - ``rst_n``
     - 16 ``clk`` cycles and 5 ``pclk`` cycles (128.6 ns at the nominal
       clocks)
     - ``grant_ready`` after 2 + 512 = 514 ``clk`` cycles; APB transfers
       without ``apb_pslverr`` at most 3 ``pclk`` cycles later
   * - ``presetn``
     - 16 ``clk`` cycles and 5 ``pclk`` cycles
     - the first APB transfer 2 ``pclk`` cycles after release

The 16 ``clk`` cycles exceed the 12.4 needed for ``pclk`` by 28%, which covers
a ``pclk`` running slow against its nominal 50 MHz.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``scan_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 8.037 ns, ``pclk`` 20 ns
   * - ``shift``
     - 1
     - 1
     - ``clk`` and ``pclk`` both 40 ns (25 MHz)

The design has full scan with seven chains on ``clk`` (``scan_in[6:0]``) and
one on ``pclk`` (``scan_in[7]``). No chain mixes clocks, so no lockup latch is
needed. ``scan_mode`` bypasses the reset synchronizers, so that the resets are
controlled from the pins, and holds every SRAM enable low. The scan outputs
are tied low in the RTL and connected when the flow stitches the chains.

Clock gates are ``sg13g2_slgcp_1`` cells behind ``ubd_clock_gate``, with
``SCE`` on ``scan_en``, so that every gate is open while the chains shift. A
register behind a release 2.0 gate loads on every edge of its gated clock and
has no hold multiplexer, so one gate serves only registers of one load
condition. The counter groups of release 1.1 keep a hold path for each counter
behind their shared gate. A gate's enable is exactly the condition under which
its registers loaded in release 1.1, or, for a pipeline stage marked "valid"
below, the arrival of a word at the stage, a wider condition. A stage marked
"valid" may then load data that nothing reads: every reader of it qualifies
the data with an ungated valid bit or pointer, and no such stage drives a port
or a crossing. The output slots of ``ubd_egress`` and the read data that
``pclk`` takes are loaded under their exact conditions. Every gated flop keeps
its reset and its place in a chain. An enable is computed from ungated state
or from a port, never from a register behind the same gate, and the decision
to send or drop a word goes to the ungated valid bits, not to an enable.

.. list-table::
   :header-rows: 1
   :widths: 18 40 8 34

   * - unit
     - registers
     - gates
     - enabled while
   * - ``ubd_phy_in``
     - input word and its registered copy (valid); the word time and
       superframe relation are not gated, because the tracker reads them in
       every cycle
     - 2
     - a PHY word arrives at the register
   * - ``ubd_grant_in``
     - window SFC of each window; previous grant end; grant pipeline stages
       a to d (valid)
     - 7
     - the window is the intake window and not yet claimed, so that the last
       load is the closing transfer's count; a grant is stored or ends; a
       grant arrives at the stage
   * - ``ubd_tracker``
     - each of the four slots of the circular allocation queue (allocation,
       end, window); the verdict loop's registers are not gated
     - 4
     - an allocation is written into that slot
   * - ``ubd_xgem_parse``
     - first header word with its syndrome and parity; frame fields and the
       request to the keystream scheduler and to ``ubd_frag``; frame length
     - 4
     - the first or second header word is taken; the length is measured
   * - ``ubd_delay_line``
     - each of the 16 entries; the three stages (valid)
     - 19
     - the entry is written; a word arrives at the stage
   * - ``ubd_frag``
     - context written back; request and context stages c4 to c8 (valid).
       The clear walk's address and data are selected after the write-back
       register, at the macro's inputs
     - 5
     - a request arrives at the stage
   * - ``ubd_aes_engine`` (3)
     - state and round key
     - 1 each
     - the engine loads a block or runs a round
   * - ``ubd_ks_sched``
     - each of the four frame-queue entries (counter fields, key); request
       fields of the previous frame; queue tail; cut tag; tag of a renewed
       frame's bar; engine tags; finished block; each of the eight keystream
       buffer entries
     - 24
     - the entry or field is written
   * - ``ubd_xor``
     - output stage (valid)
     - 1
     - the delay line may pop a word (a superset of the pop, which waits for
       the keystream compare)
   * - ``ubd_egress``
     - held word; beat data (valid); the two closed-frame slots; FIFO write
       data (valid), descriptor writes included; read descriptor; the three
       output slots
     - 9
     - the field is written; data or a descriptor arrives at the stage
   * - ``ubd_regs``
     - each of the four key write words; read data and error of a transfer;
       front-end and back-end counter groups
     - 10
     - that key word is written; a transfer is answered; an increment or an
       APB access
   * - ``ubd_cdc_handshake``
     - transfer on ``clk``; answer on ``pclk``
     - 2
     - a transfer is accepted; it is answered or refused

The design has 90 gates in all. Registers that load in most cycles, the
verdict loop's registers of ``ubd_tracker``, the named crossings and the
reset synchronizers are not gated.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - store
     - macros
     - organisation
     - ports
   * - keys
     - 2 x ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - address {ONU[6:0], slot}, one macro for each 64-bit half of the key
     - header reads first, APB key writes in a free cycle
   * - ONU table
     - 1 x ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - two ONUs a word, written by bit mask
     - grant intake first, APB in a free cycle
   * - grant history
     - 2 x ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - address {window, grant index}, low and high 32 bits
     - A written by ``ubd_grant_in``, B read by the tracker
   * - fragment contexts
     - 2 x ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 512 contexts of 64 bits
     - A written at c6 and by the clear walk, B read at c3
   * - egress FIFO
     - 4 x ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - two banks of 512 x 64 bits, 1024 entries
     - A written, B read

Every read is captured in a register at the macro's pins, inside the memory
wrapper, so each read takes two cycles: the address is registered in the
first, and the data is captured at the end of the second. At the slow corner
(1.08 V, 125 C) the clock-to-``DOUT`` delay is 6.56 ns for the two-port and
5.15 ns for the single-port macros. With 8.037 ns less 0.24 ns of uncertainty
this leaves about 1.2 ns (two-port) and 2.6 ns (single-port) for the wire to
the capture register and its setup, so no logic may sit between. The macro's
clock must not arrive later than the capture register's. ``ADDR`` and ``DIN``
need 0.85 and 1.03 ns of hold, so the flow adds hold buffers on the macro
inputs at the fast corner. ``A_DLY`` and ``B_DLY`` are tied to 1 and the BIST
inputs to 0.

The macros take 1.442 mm2:

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (mm2)
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - 8
     - 1.2052
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - 2
     - 0.1864
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - 1
     - 0.0505

All macro pins are on one long edge (the south edge in R0).

Every signal pin of every macro, clock and tied pins aside, has a buffer of
its own (1,124 in all), fixed in the first row in front of the pin edge once
the cells are placed globally. A ``DOUT`` pin then drives one buffer input
about 12 um away, and every input pin is driven from as close. Without them
the placer puts capture registers where the rest of their logic pulls them:
in run ``r4`` two ``u_key_store_hi`` outputs loaded 71 fF against the macro's
64 fF limit. The output buffers are ``sg13g2_buf_4`` and the input buffers
``sg13g2_buf_2``, and the net between buffer and pin is marked dont-touch so
that no repair splits it. Placed before global placement instead, the same
buffers led the placer to another result, 3.2 ns worse at placement.

Floorplan
---------

The outline is an L: a box of width W and height H = W / 1.6, less a notch of
0.35 W by 0.45 H at the north-east corner, which holds the port's burst-mode
receiver. The L covers

    A = W x H x (1 - 0.35 x 0.45) = 0.8425 W^2 / 1.6 = 0.5266 W^2

and at the starting utilization of 52% it must hold the cells and the macros:

    A = (A_cells + 1.442 mm2) / 0.52, so W = sqrt(A / 0.5266)

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cell area A_cells
     - 1.002 mm2 (run ``int6``); 0.669 mm2 at the first synthesis
   * - core area A
     - (A_cells + 1.442 mm2) / 0.52
   * - width W, height H
     - sqrt(A / 0.5266), W / 1.6; the flow placed W = 2980 um, H = 1862.5 um (run ``int6``)
   * - notch
     - 0.35 W x 0.45 H

The macros set a lower limit on W. The east band under the notch is 0.35 W
wide and must take the ONU table (784.48 um) with a 40 um channel on each
side, so W >= 864.5 / 0.35 = 2470 um. The north-west arm is 0.65 W by 0.45 H
and must take two rows of two FIFO macros, 2 x 685.49 + 3 x 40 = 1491 um wide,
so W >= 2294 um. At W = 2470 um the heights also fit: the east band
(0.55 H = 849 um) takes the grant-history pair, the ONU table and four
channels in 664 um, and the arm (0.45 H = 695 um) takes the two FIFO rows and
three channels in 560 um. At that width the L holds 3.21 mm2, which any cell area
above 0.23 mm2 exceeds, so the formula and not the macros sets the outline.

Data flows from the notch floor (PHY words) and the south edge (grants)
westward to the west edge (egress).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - region
     - contents
   * - east band, under the notch
     - PHY input registers, tracker, parser and HEC. The grant history as a
       facing pair: GH0 on the south edge, mirrored so that its pins face up,
       GH1 above it with pins down, and ``ubd_grant_in`` between them. The ONU
       table beside the tracker.
   * - centre of the south strip
     - the three engines, ``ubd_ks_sched`` and the keystream buffer. The two
       key macros in a row against the lower FIFO row, one channel below it,
       pins down toward the engines.
   * - south-west
     - the fragment-context pair in a row on the south edge, pins up, with
       ``ubd_frag`` above them. Scan pins at the foot of the west edge, APB
       pins above them.
   * - north-west arm
     - the egress FIFO as two rows of two, the upper row pins down and the
       lower row pins up, with ``ubd_egress`` and ``ubd_xor`` between them.
       Egress pins on the west edge between the rows.

The PHY pins are on the horizontal edge under the notch, the grant pins on the
south edge under the east band, ``clk`` and ``rst_n`` at the centre of the
south edge. The keystream buses and the delay line run from the centre and the
east band to the north-west arm through the channel between the lower FIFO row
and the notch.

Channels between macros, and between a macro and the core edge, are at least
40 um, and those up to 60 um carry soft blockages. No signal layer crosses a
macro upright, because the macros own Metal1 to Metal4 and signals stop at
Metal5, which runs across, so every macro row inside the core is a wall that
upright nets must go round. The key row therefore stands against the lower
FIFO row, and the south strip, from the fragment contexts up to the key row,
is one band. With the key row across the middle of the strip, between
``ubd_frag`` below it and the parser and engines above it, hundreds of nets
went round the row: run ``route_int5`` routed 129 short nets at over 1.6
times their span (``runs/signoff_int5.rst``), and run ``r3``, with a 200 um
gap in the row, still routed 486 nets over 100 um longer than their pins'
span, one of 181 um span over 1238 um, and a clock net of 1154 um across
the row (``runs/route_r4.rst``). Macros are placed unrotated or mirrored and
never turned by 90 degrees, so that their Metal4 supply pins meet the Metal5
straps.

The power grid is Metal1 rails along the rows, Metal5 straps across the core
and over every macro, and TopMetal1 straps that are the block's supply pins.
TopMetal2 belongs to the chip and is not drawn. Signals route on Metal1 to
Metal5. Static IR drop must stay within 3% of the supply on each rail.

Clocking
--------

``clk`` enters at the centre of the south edge and is built as one tree. Each
clock gate sits at the root of its group and drives a buffered subtree of its
own, because the gate's output reaches the 150 ps slew limit at about 21 fF
and the cell cannot be resized. The macros and their capture
registers are balanced so that no macro clock arrives later than its capture
register's clock. The leaves near ``ubd_tracker`` and ``ubd_regs`` drive at
most six sinks each, because the Liberty fanout limit of 8 applies and
revision B must add flops to existing leaves. A clock net that the tree
builder leaves over that limit is split by place behind new buffers of its
driver's cell (run ``r3``: the ``pclk`` root drove 16 leaf buffers). ``pclk``
drives a small tree in the south-west next to the APB pins. In ``shift`` both clocks run at 40 ns.

Revision B
----------

Revision B accepts an allocation up to three words late against its grant
plus equalization delay, and keeps the grant's counter base. The tolerance is
``CTRL.late_tolerance`` (bits 5:4), which revision A reserves and reads as
zero. Later allocations of a burst arrive exactly as late as its first, so the
tracker keeps the lag of the open allocation, opens the next allocation of the
burst at the same lag and ends each allocation that much later. The rules and
the outcome wherever grants and bursts meet are given in Interface, Late
allocations (revision B), and Where requests meet.

Three registers are added, 5 flip-flops in all: ``late_tolerance`` in
``ubd_regs``, and in ``ubd_tracker`` the lag of the open allocation and a flag
that marks a kept span. The field is read only while no allocation is open.
While one is, the head grant is judged against the allocation's lag, so that a
write never reaches into a burst. A grant of a late burst whose first word is
lost is then retired at its opening time plus the lag and loaded into the
allocation registers as if it had opened, with the flag set. Its words are
discarded, and the next grant of the burst opens at the same lag. The load
enable of the allocation registers becomes the opening or this retirement.
With a lag of 0 no span is kept, so the field at 0 leaves revision A's
behaviour unchanged.

In place of revision A's equality, the verdict finds the lag of the word time
behind the head grant's opening, 0 to 3. It does so without a carry chain, so
that an opening is decided almost as early as before. The upper 14 bits of
the two are equal, or one apart when the lower two bits borrow. One apart is
tested as the word time plus the inverted opening wrapping to zero, which
holds exactly when each bit of their exclusive or equals the or of the bits
below it. The test is one bit wider than the operands, so that an opening
near 65535 cannot wrap onto a word time near 0. Revision A's magnitude
compare stays and decides retirement. An allocation stores the word time of
its first word as its opening, so offsets are found as before, and the end
compare adds the lag to the stored end, outside the verdict loop.

With the field at zero, revision B matches revision A cycle for cycle.
``make revb-equiv`` proves it for ``ubd_tracker`` with ``late_tolerance`` at 0: a PDR
model check of both revisions side by side finds every output equal in every
cycle after reset. A second task of the same proof checks revision B's verdict
with the field free against the rules in Interface, Late allocations (revision
B): opening, retirement, the kept span and the lag, with the word time minus
the opening as a 17-bit difference, for every opening and word time.
``eco/check_equiv_rejects.sh`` breaks the tracker in five ways, two for the
equivalence and three for the verdict, and requires each proof to fail. The
equivalence does not cover a return to 0 after use, which the bench covers
instead. Of the registers, only the readback of bits 5:4 differs. Revision A's
twelve bench runs give the same port trace, cycle for cycle, on both
revisions, except for that readback in ``apb``.

The change is an ECO on revision A's routed database. Macros, pins, grid and
clock tree stay frozen, at most 250 cells are added or moved, and new flops
join existing clock leaves and scan chains. Revision A prepares for it with at
least 1.2 ns of slack on the verdict loop and at most six sinks on each clock
leaf near ``ubd_tracker`` and ``ubd_regs``. The RTL and testbench change is
``eco/revb.patch``. ``make revb`` applies it to a copy in ``build/revb``,
writes the revision B bench cases there and a design file that names them,
for the sign-off configuration ``ubd_revb``.

The size comes from Yosys with the slow-corner Liberty. The new logic alone,
synthesized as its own module, is 176 cells in ``ubd_tracker`` (the head
grant's word-time mux, the lag test, the lag and flag registers, the load
enable, the gate that keeps a kept span's words out, and the end adder) and 7
in ``ubd_regs``, 183 cells against the limit of 250. ABC's mapping of such a
small module varies by about 15 cells with the form of the logic. A synthesis
of a whole module maps the unchanged logic around the change afresh, so its
difference is not the size of the change:

.. list-table:: Synthesis, revision A against revision B
   :header-rows: 1

   * - scope
     - revision A
     - revision B
   * - ``ubd_tracker`` alone, cells (flip-flops)
     - 1,679 (454)
     - 1,828 (457)
   * - ``ubd_regs`` alone, cells (flip-flops)
     - 1,628 (365)
     - 1,603 (367)

The timing is an estimate. ``ubd_tracker`` was synthesized alone with ABC's
buffering and timed at the slow corner without wires, and the loss of each
endpoint group was taken from run ``r4``'s sign-off figures after the second
ECO round:

.. list-table:: Setup slack at the slow corner (ns)
   :header-rows: 1

   * - endpoints
     - tracker alone, A
     - tracker alone, B
     - run ``r4``, A
     - estimate, B
   * - ``head_slot`` (verdict loop)
     - 4.52
     - 3.79
     - 1.93
     - 1.20
   * - ``queue_valid``
     - 4.60
     - 3.88
     - 1.78
     - 1.06
   * - allocation registers (``track_onu``)
     - 4.11
     - 3.61
     - 0.83
     - 0.33
   * - ``alloc_end``
     - 4.32
     - 3.61
     - 1.17
     - 0.46
   * - ``track_offset``
     - 3.90
     - 4.04
     - 1.15
     - 1.29

The verdict stays in one cycle, and the estimate for its loop is at the
1.2 ns that revision A set aside. The allocation registers, whose load enable
now includes the retirement that keeps a span, were already below that in
revision A. Equivalent forms of the same logic move the synthesis-alone
figures by up to 0.3 ns either way, so the routed ECO decides.

The bench runs revision B through the twelve runs of revision A. Every case is
generated again with revision B's register file in the model, which changes
only ``apb``, whose write of all ones to ``CTRL`` now reads back 0x31 and
sets the tolerance to 3 for the rest of that run. ``tracker`` continues after
revision A's segments with these:

.. list-table:: Bench cases of revision B, in ``tracker``
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome checked
   * - tolerance 0 to 3, five bursts 0 to 4 words late, with and without
       DBRu
     - bursts up to the tolerance decrypted, later ones missed and their
       words discarded
   * - tolerance 3, bursts of four allocations 1, 2 and 3 words late, the
       second a single DBRu word, the fourth with PLOAMu
     - every allocation opened at the burst's lag and decrypted
   * - tolerance written from 3 to 0 during a burst 3 words late, and from 0
       to 2 during one on time
     - the burst keeps its lag, the next burst sees the new tolerance
   * - a silent grant of two words and the next ONU's burst on time, their
       openings 2 words apart, at tolerance 3 and at tolerance 1
     - at 3 the silent grant takes the burst, at 1 the burst opens its own
       grant
   * - a burst 3 words late at the end of the frame, then the next window
     - opened in its own window in the next frame
   * - a silent last grant of a window and the next window's burst within
       its tolerance
     - the silent grant takes the burst
   * - tolerance 2, bursts 3 words late with and without a word at the edge,
       and one 2 words late
     - the first two retired at the edge, the third opened
   * - tolerance 1, a burst of two allocations 2 words late
     - the first missed, the second opened on its own word and its headers
       found uncorrectable
   * - the same, with the second's shifted header built to be correctable
     - the first missed, the second opened on its own word, and one packet
       of the shifted header sent and cut
   * - tolerance 1 to 3, openings of each residue modulo 4, 0 to 4 words late
     - bursts up to the tolerance opened with their lag, the rest missed
   * - tolerance 3, an opening of 65534 and a late burst of the window
       before it in the first slots of its frame
     - never opened, retired when its window is stale
   * - tolerance 3, bursts of two and three allocations 1 to 3 words late,
       each opening at another phase of ``11111000``, and ``STATUS`` read in
       a burst and between bursts
     - every allocation opened at the burst's lag, bit 2 high only in the
       burst
   * - tolerance written from 3 to 0 as a burst 3 words late ends
     - the burst decoded, a burst 2 words late after it missed
   * - a silent grant A of k words or of 1 word, and an on-time burst whose
       first grant opens k words later, k from 1 to 3, at tolerance 0 to 3,
       and once across the window swap
     - the outcomes of the silent-grant row in Interface, Where requests meet
   * - the first word lost of a one-word DBRu grant, of a 10-word grant, and
       of both in a row, inside bursts on time and 1 to 3 words late
     - only the grant of that word missed, except two in a row on time
   * - tolerance written from 3 to 0 and from 1 to 3 while the next grant
       waits between bursts
     - the waiting grant judged with the new value
   * - a late allocation past the frame end with the BWmap two frames on
       offered at once, and one that reaches word time 19440
     - the first decrypted with its own window's count, the second cut
   * - lag 3 and 1, a frame that ends on the allocation's last word, a frame
       longer than its allocation, and the next allocation's first frame
     - complete, cut at the lagged end, complete
   * - an allocation of a burst 1 word late that carries one word too many
     - the next allocation opened on that word
   * - tolerance 3 and a burst 3 words late, then 0 and revision A's cases
       (late bursts, a lost word, a silent grant one word before a burst)
     - revision A's outcomes

Release 1.1
-----------

Release 1.0 missed the payload latency bound for legal traffic in one case.
An allocation ends inside an encrypted frame, a few slots stay silent, and a
new burst opens with an encrypted frame. The cut frame's stale blocks filled
the count of blocks in flight, and they were popped only from the FIFO's head
behind the cut frame's last live block, once its close had aged through the
delay line, one a cycle. The new frame's first block loaded up to 10 cycles
late, and its payload words took up to 29 cycles. The review of the fix found
a second fault of release 1.0 in the same test. A block that the XOR stage
held at the head after a long frame matched the cut of the eighth allocation
after it, which has the same tag, and was popped twice. The FIFO occupancy and
the count of blocks in flight wrapped below zero, and the next burst's first
frame took 23 cycles. A search for tests of the XOR stage then found a
third fault of release 1.0 with the same cause. When the eighth allocation
after a held block opens with a burst header and PLOAMu words, its first
payload word can fall on word 3 of the held block's number, and it was
decrypted with the held block, which belongs to another allocation and can
belong to another ONU. Release 1.1 removes stale blocks from the FIFO's tail
two cycles after the cut, never takes a held head for stale, and spends a
held head that a later allocation's own request names (see `Keystream`_).
The same traffic then keeps 22 cycles and every word is decrypted with its
own block.

The change adds to ``ubd_ks_sched`` the 4-bit count of stale blocks and the
flag of a barred head, and to ``ubd_xor`` an output that marks a held head
and an input that spends a barred one. For traffic within the stated
rate, data, TLAST, TUSER, counters and registers are the same as in release
1.0 wherever release 1.0 decrypts correctly and no frame is cut, and only the
cycle in which payload words of an encrypted frame after a cut leave can be
earlier. Beyond the rate, a frame
that release 1.0 truncated at a full delay line or frame queue after a cut
can pass whole in release 1.1. Release 1.1 delivers revision A1, which is
revision A with the change, and revision B1, which is revision B with it.
``ID`` stays 0x55BD0A01, because every bench run reads it and the hand-off's
comparison of release 1.1 with release 1.0 must be equal on every run that
cuts no frame. Software therefore cannot read the release. A test tells them
apart by the bench runs ``starts`` and ``review``, which release 1.0 fails.

Release 2.0
-----------

Release 2.0 implements release 1.1's function again with less power and
area, on release 1.1's abstract. Revision A2 has A1's function and revision
B2 has B1's, again as an ECO on A2's routed database. The outline, pins and
pin order, macro placement and orientation, and the TopMetal1 straps are
release 1.1's, so the utilization falls below the first floorplan's 52%.

Where the power and area are
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The breakdown of A1's signed-off database, with sign-off's typical-corner
extraction and the bench workload's activity, is recorded with the tool's
own lines (run record "Power and area breakdown of A1"). Of 91.1 mW, the
clock tree takes 47.6 mW and the registers' clock pins 30.3 mW. Every tree
cell is an ``sg13g2_buf_16``, 1,636 of them for 6,133 register sinks in
leaves of six, and about 5,800 of the 8,408 flops are enable flops clocked in
every cycle. Logic, repair buffers and register data take under 13 mW
together, and the 11 macros 0.11 mW.

.. list-table::
   :header-rows: 1

   * - standard-cell area of A1
     - um2
     - share
   * - registers (8,408 scan flops)
     - 534,250
     - 36%
   * - logic
     - 495,812
     - 34%
   * - timing-repair buffers
     - 200,689
     - 14%
   * - clock tree
     - 110,488
     - 8%
   * - tie cells (7,791)
     - 56,544
     - 4%
   * - synthesis inverters, hold, macro pin and port buffers
     - 71,505
     - 5%

Changes
~~~~~~~

Each change is judged first at placement or at the clock tree, with the
workload's activity where it matters, and the expected saving is the
breakdown's figure for what the change removes.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - change
     - expected saving
     - risk to timing
   * - clock tree of ``sg13g2_buf_2`` to ``sg13g2_buf_8`` under a
       ``sg13g2_buf_16`` root, leaves still of six sinks
     - about 30 mW and 70,000 um2 (tree rebuilt on A1's placement: tree
       power 53.5 to 22.5 mW and tree area 110,029 to 38,921 um2 by
       placement estimates)
     - weaker leaves give slower clock edges and more spread; the clock slew
       limit is 150 ps and hold is repaired after the tree
   * - 89 clock gates on register groups (Modes), against 9 in A1
     - about 9 mW of clock-pin power by the workload's enable counts, and
       about 78,000 um2 of hold multiplexers and enable logic by the units' synthesis
     - an enable must reach its gate's latch before the group's root edge;
       enables from ports (``m_axis_tready``) and from the header compare
       are the tightest
   * - one tie cell for each eight tied pins in a 40 um bin, after global
       placement
     - about 49,000 um2
     - none; tie nets are static
   * - output port drivers fixed next to their pins
     - none; the port nets no longer carry 1 mm of wire
     - the wire moves inside the block, where repair buffers it
   * - the verdict loop held 1.2 ns short of the period in the flow's
       constraints
     - none
     - a few upsized cells on the loop
   * - abstract obstructions from the floorplan on Metal1 to Metal5
     - none; the abstract no longer changes with the route
     - none
   * - post-route repair that sizes against sign-off's extraction and routes
       only the nets that it changes
     - none
     - none; the ECO round that routed every net goes

The timing-driven placer replaces the 8,589 buffers of the limit repair with
21,554 of its own (+184,000 um2 on A2). Dropping its changes left the limit
repair's 8,310 buffers, but the unsized buffer trees put the engines' round
paths 9.2 ns over the period after placement, and the clock tree's repair
still had 5,806 failing endpoints at -3.3 ns when it was stopped. The
placer's buffering is therefore kept.

A gate's enable must settle before the clock edge at the gate, which leads
the group's leaves by the gate and its subtree, about 0.5 to 0.9 ns at the
slow corner. Sign-off times every gate's enable pin as a gated-clock check in
both modes, and the flow repairs the functional and shift paths together, hold
included, because its constraints leave ``scan_en`` free. The enables from
ports, ``m_axis_tready`` (3.6 ns input delay) and ``phy_valid`` (3.0 ns), are
the tightest. Revision B2's new flops in ``ubd_tracker`` and ``ubd_regs`` must
go onto existing leaves of ``clk`` that no gate drives, and they are the
flops that the six-sink rule for those leaves keeps room for.

The SRAM enables stay as they are. The kit's power models charge
0.0106 pJ for a clock edge with ``MEN`` high and 0.0143 pJ with it low, so
enabling a macro only on an access would save nothing by sign-off's measure,
and all 11 macros take 0.11 mW. Every port of every macro is already enabled
only in a cycle that reads or writes it. The S-box stays a table. The engines hold most of
``ubd_ks_sched``'s area, but a composite-field S-box takes 4.2 ns at the slow
corner against the table's 2.4 ns, and each round must still take one cycle.
The changes above reach the area target without it.

Estimates
---------

The following figures are estimates until the layout measures them: the cell
area and therefore the outline, the number of hold buffers on macro inputs,
and the wire margin on the SRAM read paths, which uses the slow-corner Liberty
delay and no extracted wire. The latency and occupancy figures come from the
timing model, which follows the pipeline as specified and not the RTL. The
testbench measures ``payload_latency`` and ``block_cycles`` on the RTL.
