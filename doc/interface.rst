Host data slice interface
=========================

The host data slice (``hds_slice``) joins one x4 serial link to one memory
channel and to the coherent fabric. Device traffic arrives on four receive
lanes, each on its own recovered clock, and leaves on four transmit lanes on
``tx_clk``. DMA writes are merged with flushed cache data or memory data and
written to memory with SEC-DED check bits. DMA reads probe the CPU caches and
read memory in parallel. The fabric sends CPU line fills, victims and
programmed I/O (PIO) through the slice. Everything here is seen at the ports of
``hds_slice`` or through its registers, and is what the testbench checks.

The buffer organization, the merge of DMA writes with flushed cache data and
the translation cache of eight entries of four map entries follow the
predecessor described in "The Design and Verification of the AlphaStation 600
5-series Workstation" (sections "Data Slice Chips", "Control Chip" and
"Scatter/Gather Address Map").

Sizes used throughout:

* A line is 64 bytes. A physical address (PA) is a 46-bit byte address, and a
  line address is PA[45:6] (40 bits).
* A bus address on the link is 64 bits. A page is 8 KB.
* A link word is 128 bits (16 bytes). Byte k of a word is bits [8k+7:8k] and
  sits at byte offset k from the word's address.
* ``EB_DEPTH`` is the elastic buffer depth, 12 by default and in the release.
  Even values from 12 to 24 are legal. The lane-to-lane skew that the receiver
  removes is ``EB_DEPTH - 4`` words.

Ports
-----

Every input and output is registered at the port. Valid/ready channels
transfer a beat on a rising clock edge at which both are high. A sender holds
its valid, and the beat's fields, until the beat is accepted.

=================== ===== ===== =========== ==========================================
Port                Dir   Width Clock       Meaning
=================== ===== ===== =========== ==========================================
``core_clk``        in    1                 main clock, 941 ps
``core_rst_n``      in    1     async       core domain reset, and reset of the fabric's
                                            and memory controller's ends of the ports
``rx_clkN``         in    1                 lane N recovered clock, 1.0 ns +/-300 ppm
``rx_rst_nN``       in    1     async       lane N reset
``rx_validN``       in    1     rx_clkN     a word is present on lane N this cycle
``rx_dataN``        in    32    rx_clkN     lane N word
``rx_datakN``       in    4     rx_clkN     control flag per byte of the lane word
``tx_clk``          in    1                 transmit clock, 1.0 ns +/-300 ppm
``tx_rst_n``        in    1     async       transmit domain reset
``tx_dataN``        out   32    tx_clk      lane N word
``tx_datakN``       out   4     tx_clk      control flag per byte of the lane word
``fab_req_valid``   in    1     core_clk    fabric request channel
``fab_req_ready``   out   1     core_clk
``fab_req_cmd``     in    2     core_clk    0 FILL, 1 VICTIM, 2 PIO_RD, 3 PIO_WR
``fab_req_tag``     in    6     core_clk
``fab_req_addr``    in    46    core_clk    byte address
``fab_req_be``      in    16    core_clk    byte enables of this beat
``fab_req_data``    in    128   core_clk
``fab_req_ecc``     in    16    core_clk    two 72/64 slices
``fab_req_last``    in    1     core_clk    last beat of the request
``fab_rsp_valid``   out   1     core_clk    fabric response channel
``fab_rsp_ready``   in    1     core_clk
``fab_rsp_status``  out   2     core_clk    0 data, 1 error, 2 PIO write done
``fab_rsp_tag``     out   6     core_clk
``fab_rsp_data``    out   128   core_clk
``fab_rsp_ecc``     out   16    core_clk
``fab_rsp_last``    out   1     core_clk
``fab_snp_valid``   out   1     core_clk    snoop channel
``fab_snp_ready``   in    1     core_clk
``fab_snp_cmd``     out   1     core_clk    0 FLUSH, 1 PROBE
``fab_snp_tag``     out   6     core_clk    slot number
``fab_snp_addr``    out   40    core_clk    line address
``fab_snpr_valid``  in    1     core_clk    snoop response channel
``fab_snpr_ready``  out   1     core_clk
``fab_snpr_status`` in    1     core_clk    0 MISS, 1 HIT_DIRTY
``fab_snpr_tag``    in    6     core_clk
``fab_snpr_data``   in    128   core_clk
``fab_snpr_ecc``    in    16    core_clk
``fab_snpr_last``   in    1     core_clk
``mem_cmd_valid``   out   1     core_clk    memory command channel
``mem_cmd_ready``   in    1     core_clk
``mem_cmd_write``   out   1     core_clk    1 write, 0 read
``mem_cmd_tag``     out   7     core_clk
``mem_cmd_addr``    out   40    core_clk    line address
``mem_wr_valid``    out   1     core_clk    memory write data channel
``mem_wr_ready``    in    1     core_clk
``mem_wr_data``     out   256   core_clk
``mem_wr_ecc``      out   32    core_clk    four 72/64 slices
``mem_wr_last``     out   1     core_clk
``mem_rd_valid``    in    1     core_clk    memory read data channel
``mem_rd_ready``    out   1     core_clk
``mem_rd_tag``      in    7     core_clk
``mem_rd_data``     in    256   core_clk
``mem_rd_ecc``      in    32    core_clk
``mem_rd_last``     in    1     core_clk
``scan_en``         in    1     static      scan shift enable
``scan_mode``       in    1     static      test mode, holds every synchronized reset
                                            inactive
``scan_in``         in    16    test clock  chain inputs
``scan_out``        out   16    test clock  chain outputs
=================== ===== ===== =========== ==========================================

In functional mode each ``scan_out`` bit follows the last flop of its chain,
so its value there is not specified. The chains are judged by the scan shift
simulation of the final netlist, not by the top-level testbench.

N is 0 to 3, and lane 0 is the westernmost. In functional mode ``scan_en``
and ``scan_mode`` are held at 0. In scan shift both are 1 and the six clock
pins are driven from one 100 MHz test clock.

Link
----

Lanes and control words
~~~~~~~~~~~~~~~~~~~~~~~

Lane N carries bits [32N+31:32N] of each link word, and ``datak`` bit j of lane
N flags byte j of that lane's 32 bits. A data word has ``datak`` = 4'b0000 on
every lane. A control word has ``datak`` = 4'b1111 and the same pattern on a
lane:

========= ================ ===================================================
Word      ``data``         Use
========= ================ ===================================================
IDLE      32'h7C7C_7C7C    between packets, on all four lanes
SKIP      32'h1C1C_1C1C    clock compensation, one word on every lane in the
                           same word slot (a skip set)
ALIGN     32'hF7F7_F7F7    lane alignment marker, on every lane in the same
                           word slot (an align set)
========= ================ ===================================================

Any other ``datak`` value, or a control word with another pattern, is a
framing error. The receiver treats it as IDLE on that lane.

Each transmitter sends a skip set at least once in every 1024 words and an
align set at least once in every 4096 words. Skip and align sets may fall
between any two words, also inside a packet. ``rx_validN`` low means that no
word arrives on lane N in that cycle.

Receiver
~~~~~~~~

The receiver of each lane may drop or add SKIP words to absorb +/-300 ppm, so
lanes can carry different numbers of SKIP words between two align sets. SKIP
words are removed per lane, so this does no harm. The lanes are aligned on
ALIGN words, and a lane may arrive up to ``EB_DEPTH - 4`` words ahead of
another. IDLE and ALIGN words never reach the packet layer. Only data words
form the 128-bit stream.

The link is up when ALIGN has arrived on all four lanes within
``EB_DEPTH - 4`` words of each other, every domain is out of reset, and the
transmitter has sent its own align set. The link goes down when any of
``core_rst_n``, ``rx_rst_nN`` or ``tx_rst_n`` is asserted, or when an ALIGN
word arrives on a lane without ALIGN on the other three lanes within the
deskew range. It comes up again at the next align set that meets the rule.
Status bit 0 (register 0x0108) shows the state.

After a link-down the slice takes the first data word after the align set that
brings the link up as a header. A partner must therefore end a packet that was
in progress at the link-down before it sends that align set.

Transmitter
~~~~~~~~~~~

After ``tx_rst_n`` is released the transmitter sends an align set first, then
IDLE until the link is up. The transmit lanes always move together: word k of
the 128-bit stream is sent on all four lanes in the same ``tx_clk`` cycle.
While ``tx_rst_n`` is asserted every lane sends IDLE only. While
``core_rst_n`` is asserted the lanes send IDLE with skip and align sets as
usual, but words already in the TX FIFO can still leave up to the fifth
rising edge of ``tx_clk`` after the assertion. The core reset reaches the
``tx_clk`` side only through a synchronizer. Up to one edge passes before the
core side raises its clear flag, the synchronizer takes two or three more,
and the read stops at the next. From the sixth edge on, the lanes send only IDLE,
SKIP and ALIGN words until the link is up again. A packet cut short in this
way is a link-down for the partner, which discards it.

Packets
~~~~~~~

A packet is one 128-bit header word followed by its payload words. Packets are
never interleaved with each other.

=========== ============ =====================================================
Bits        Field        Meaning
=========== ============ =====================================================
[127:124]   type         see the type table
[123:116]   tag          request tag, copied into every completion of it
[115:110]   length       payload length in 16-byte words
[109:94]    first_be     byte enables of the first word (of the payload, or
                         of the words read)
[93:78]     last_be      byte enables of the last word, equal to first_be
                         for a one-word packet
[77:74]     status       completions: 0 OK, 1 unsupported request or
                         unmapped, 2 poisoned data, 3 link-down abort
[73]        poison       some payload word is poisoned (CPL_D, PIO_WR)
[72:65]     poison_half  bit 65+2k+h marks 64-bit half h of payload word
                         k (CPL_D, PIO_WR, up to four words)
[64]        last         last completion of a request
[63:0]      address      bus address (DMA), register address in [15:0]
                         (configuration), bus address (PIO), credit counts
                         (CREDIT)
=========== ============ =====================================================

Fields that a type does not use are sent as zero and ignored on receipt.
Middle payload words have all 16 bytes enabled. Addresses of DMA and PIO
packets are 16-byte aligned, and bits [3:0] are ignored. Configuration packets
address a register with [15:3], and [2:0] are ignored.

====== ======== ======== ======== ======= ====================================
Type   Name     Sent by  Length   Payload Use
====== ======== ======== ======== ======= ====================================
4'h1   DMA_WR   partner  1 to 16  length  posted DMA write
4'h2   DMA_RD   partner  1 to 32  none    non-posted DMA read
4'h3   CFG_WR   partner  1        1       register write, data in payload
                                          [63:0]
4'h4   CFG_RD   partner  0        none    register read
4'h5   CPL      both     0        none    completion without data
4'h6   CPL_D    both     1 to 4   length  completion with data
4'h7   PIO_WR   slice    1 to 4   length  posted PIO write
4'h8   PIO_RD   slice    1 to 4   none    non-posted PIO read
4'h9   CREDIT   both     0        none    credit grant or return
====== ======== ======== ======== ======= ====================================

For DMA_RD and PIO_RD the length field counts the words asked for. A packet of
an unknown type, a length outside its range, a completion whose tag matches no
outstanding request, or a request beyond the credits granted is a protocol
error. The slice drops it and counts it in register 0x0128. A dropped packet
skips as many words as its length field gives, also for a type without
payload, and none for a DMA_RD or PIO_RD.

Completions sent by the slice:

* A DMA read is answered by one CPL_D for every 64-byte line that it touches,
  in ascending address order, each with four payload words holding the whole
  line. The address field is the line's bus address, and ``last`` is set on
  the final line. The partner discards the words outside its request. A line
  that no window maps is answered by a CPL with status 1 and the line's
  address. A line with a poisoned 64-bit half is sent with status 2, ``poison``
  set and the half marked in ``poison_half``.
* A CFG_RD is answered by a CPL_D of one word with the register value in
  [63:0]. A CFG_WR is answered by a CPL. Both carry the request's address
  [15:0], zero above it, and ``last`` set. An access to an undefined register
  address is answered by a CPL with status 1 and has no effect.
* A CPL_D carries ``first_be`` and ``last_be`` of all ones, and a CPL
  carries zero in both.
* The slice never sends status 3.

Completions received by the slice answer its PIO reads. A CPL_D with status 0
or 2 and the length of the request returns data. Any other completion of a
PIO read (a CPL, status 1 or 3, or a length mismatch) ends the read with an
error on ``fab_rsp``.

Credits
~~~~~~~

The link is credit controlled in two classes, so no word is ever dropped for
lack of space. Completions need no credit, because each end reserves space for
them when it issues a request.

=============== ============================== ==============================
Class           Unit                           Slice grants (its own space)
=============== ============================== ==============================
posted          one 64-byte line touched by a  free DMA write slots, 32 when
                DMA_WR or carried by a PIO_WR  all are free
non-posted      one request (DMA_RD, CFG_WR,   free request queue entries,
                CFG_RD, PIO_RD)                8 when all are free
=============== ============================== ==============================

A CREDIT packet carries the posted count in address [7:0], the non-posted
count in [15:8] and ``init`` in [16]. With ``init`` set the counts are absolute
and replace the receiver's own. Without it they are increments.

* After the link comes up, the first packet that the slice sends is a CREDIT
  with ``init`` set and the counts of the slots and entries free at that
  moment, which can be fewer than 32 and 8 while lines from before a link-down
  still drain.
* The slice sends no PIO_WR or PIO_RD before it has received the partner's
  CREDIT with ``init``, and then only within the partner's credits.
* Every link-down clears the partner's credits and status bit 1, and the
  slice then sends no PIO until the partner's next CREDIT with ``init``.
* A posted credit returns when its write slot is freed (the line's memory
  write is issued, or the line is dropped). A non-posted credit returns when
  its request leaves the request queue (the last line of a DMA read has been
  taken from the queue toward translation, or a configuration request has
  been completed).
* A CREDIT without ``init`` is sent when at least 4 posted credits or 1
  non-posted credit are waiting to be returned, or when any credit has waited
  32 core cycles.

Transmit order
~~~~~~~~~~~~~~

At every packet boundary the transmitter picks the first of these that is
ready:

#. A CREDIT that is due.
#. The oldest configuration completion.
#. The next PIO packet, or the next DMA read completion, alternating when
   both are ready. After a link-up the PIO packet goes first.

PIO packets leave in the order accepted on ``fab_req``, except that a PIO_WR
may pass an earlier PIO_RD that waits for completion space. The slice keeps 8
words of space for PIO read completions. A PIO_RD is sent only when the words
that it asks for are free, and it holds them until its response has left on
``fab_rsp``. The rules are:

* PIO_WRs keep their order among themselves, and so do PIO_RDs.
* A PIO_RD is never sent ahead of a PIO_WR accepted before it.
* A PIO_WR is sent ahead of an earlier PIO_RD only while that read waits for
  completion space.

This is the PCIe rule that a posted request can pass a non-posted one, and
the link can deadlock without it. The space can be held by PIO read
completions that wait for the flushes of earlier DMA writes. Those writes can
be queued behind a DMA read line that waits for a read slot, and the slots can
be held by DMA read completions that wait for a PIO_WR queued behind the
PIO_RD.

DMA read completions are sent in the arrival order of their requests and are
never interleaved between requests. A DMA read completion is never sent ahead
of a PIO_WR that was accepted on ``fab_req`` before the line's snoop answer
was accepted on ``fab_snpr``, so a device that reads a flag written after a
PIO write also sees that write.

Fabric port
-----------

Channels and commands
~~~~~~~~~~~~~~~~~~~~~

The beats of one request or response are sent on consecutive transfers of
their channel, and the last one has ``last`` set. Beat k of a line carries
bytes [16k+15:16k] of the line.

======= ========== ======= ==================================================
Channel Command    Beats   Content
======= ========== ======= ==================================================
req     FILL       1       CPU read of the line at ``addr`` (line aligned)
req     VICTIM     4       dirty line evicted by the CPU, ``be`` ignored
req     PIO_RD     1       read of ``data[1:0] + 1`` words from ``addr``,
                           first word byte enables in ``be``, other words
                           all enabled
req     PIO_WR     1 to 4  write of consecutive words from ``addr``, one beat
                           a word, byte enables per beat, all bytes enabled
                           in the middle beats
rsp     status 0   1 to 4  data of a FILL (4 beats) or a PIO_RD (its length)
rsp     status 1   1       PIO_RD ended with an error, data zero
rsp     status 2   1       PIO_WR done, data zero
snp     FLUSH      1       write the line back if dirty and invalidate it
snp     PROBE      1       write the line back if dirty, keep a clean copy
snpr    MISS       1       no dirty copy, data ignored
snpr    HIT_DIRTY  4       the dirty line, which is now clean or invalid
======= ========== ======= ==================================================

* PIO addresses on the link are ``{18'b0, fab_req_addr[45:4], 4'b0}``. A PIO
  request stays inside one aligned 64-byte block. A PIO_RD goes out with
  tag ``{2'b00, fab_req_tag}``.
* A FILL response holds the line with every DMA write line translated before
  the FILL was accepted. A PIO_WR is done, and its credit returned, when the packet has
  been passed to the transmitter (its header queued and, for a line held in
  the PIO queue, its data read back) or discarded at a link-down.
* ``fab_snp_tag`` is the slot that asked: 0 to 31 are DMA write slots, which
  send FLUSH, and 32 to 63 are DMA read slots, which send PROBE. The slice has
  at most one snoop outstanding per tag, and issues a snoop of a line only
  after every earlier snoop of that line has been answered.
* ``fab_req_ready`` is low only while the core domain is in reset or all 32
  victim slots are busy. A victim slot is freed by its memory write,
  which waits only for the memory port.
* ``fab_snpr_ready`` and ``mem_rd_ready`` can be low for a short stall, but
  never wait for progress on another channel.

Obligations of the fabric
~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench's fabric model must keep these rules, and checks the slice
against them:

* The fabric keeps its own credits: 8 FILLs, 8 PIO_RDs and 64 PIO_WR lines.
  It sends those commands only against a credit, which returns with the last
  beat of the matching ``fab_rsp`` (fill data, PIO read data or error, PIO
  write done). So FILL, PIO_RD and PIO_WR never need back-pressure.
* Tags are unique among outstanding FILL, PIO_RD and PIO_WR requests. A
  VICTIM's tag is ignored.
* Every snoop is answered exactly once. Answers to different tags come in any
  order.
* A snoop of a line is answered only after every VICTIM of that line that the
  fabric issued earlier has been accepted on ``fab_req``, and after every fill
  response for that line accepted earlier on ``fab_rsp`` has been installed
  and is seen by the snoop.
* A line handed over by HIT_DIRTY is clean or invalid in the CPU, so no VICTIM
  of the same data follows.
* The fabric holds ``fab_rsp_ready`` high whenever ``core_rst_n`` is
  released, because it reserves room for every response when it sends the
  request. The slice needs this, since PIO read data arriving on the link
  cannot be held back.
* The fabric accepts ``fab_snp`` without waiting for the slice to accept
  anything. Apart from the rules above, ``fab_rsp`` and ``fab_snp`` are
  unordered inside the fabric.

Memory port
-----------

The memory controller sits beside the slice on ``core_clk``.

* ``mem_cmd`` carries a read or write of one line. The tag names the slot that
  issued it: [6:5] = 0 DMA write slot (merge read or write), 1 DMA read slot,
  2 fill (tags 64 to 71), 3 victim slot (write). A read tag is not reused
  before its last beat returns.
* ``mem_wr`` carries two beats for each write command, lower 32 bytes first,
  in the order in which write commands were accepted. A write's first beat is
  never presented before its command has been accepted.
* ``mem_rd`` returns two consecutive beats for each read, lower 32 bytes first,
  with ``last`` on the second. Reads of different tags return in any order.

The controller must apply commands to one line in the order accepted, so a
read returns the data of every write to that line accepted before it and of
none accepted after it. It must accept the write data of an accepted command
without waiting for a later command or for ``mem_rd_ready``.

ECC
---

Every 64 data bits travel with 8 check bits of a 72/64 SEC-DED code. On a bus,
slice k is ``data[64k+63:64k]`` with ``ecc[8k+7:8k]``: two slices on each
fabric data bus and four on each memory data bus. The H matrix is given by the
generated table whose generator is ``model/ecc.py``, and the RTL and the
reference model both use that table. Data bits 0 to 55 have columns of weight
3, data bits 56 to 63 columns of weight 5, and the check bits unit columns.

* The check bits are the parity of the data bits that each row of H selects.
  The syndrome is the received check bits XOR those computed from the received
  data.
* A syndrome equal to a column of H is a single error. It is corrected and
  counted in register 0x0110.
* Any other non-zero syndrome is uncorrectable. The word is counted in
  register 0x0118, passed on with its data as received, and poisoned.
* Checked inputs: ``mem_rd`` data, VICTIM and PIO_WR beats on ``fab_req``, and
  HIT_DIRTY beats on ``fab_snpr``. Beats without data are not checked.
  Counters add every word flagged in a cycle.

A poisoned word is sent with check bits equal to the correct check bits of
the data sent XOR 8'hff (every check bit inverted). This pattern is used on
``mem_wr`` and ``fab_rsp``. On ``mem_wr`` it is dropped only when a DMA write
enables all eight bytes of the word. On the link, poison is marked in the
header (``poison`` and ``poison_half``) of CPL_D and PIO_WR.

A poisoned word that takes one further bit error should still read as
uncorrectable, but no even-weight pattern achieves that at every position. The
generator tries every non-zero even-weight syndrome and keeps the one that is
miscorrected at the fewest of the 72 positions (the lowest value on a tie).
8'hff is miscorrected at 16 positions and the next best patterns at 30. A
further error at one of these 16 positions gives the syndrome of another single
error, so the word is "corrected" and passed on as good data. An error at any
other position, check bits included, leaves it uncorrectable.

=========================================  ======================================
Further error at                           Syndrome seen (complement of its column)
=========================================  ======================================
data bits 0, 5, 20, 21, 36, 46, 52 and 55  a weight-5 column (data bits 56 to 63)
data bits 56 to 63                         a weight-3 column (data bits above)
=========================================  ======================================

``python3 model/ecc.py poison`` prints the pattern and these positions.

Address translation
-------------------

Every line of a DMA packet is translated on its own, at its own bus address
A. Windows and pages are at least 8 KB aligned, so an edge never falls inside
a line, but it can fall inside a packet. A line is mapped by the
lowest-numbered window that hits:

====== ======== ============================== ================================
Window Name     Hit                            PA
====== ======== ============================== ================================
0      direct   ``((A ^ base) & ~mask) == 0``  ``(tbase & ~mask) | (A & mask)``
1      mapped   ``((A ^ base) & ~mask) == 0``  ``{pfn, A[12:0]}`` of map entry
                                               ``A[20:13] & mask[20:13]``
2      64-bit   ``A[63:46] == base[63:46]``    ``A[45:0]``
3      legacy   ``((A ^ base) & ~mask) == 0``  ``(tbase & ~mask) | (A & mask)``
====== ======== ============================== ================================

A window hits only while its enable bit is set. A line that no window hits,
or whose map entry has valid = 0, is unmapped: a DMA write line is dropped, a
DMA read line is answered with status 1 (see Packets), and register 0x0120
counts the line. A DMA write that crosses a window edge writes the lines
that a window maps and drops the others.

Map entries live in the map table. The translation cache holds 8 entries of 4
consecutive map entries (a group, tagged by page index [7:2]) and is visible
only through timing, because a map write reaches it before it is used. On a
miss the group is read into a replacement entry, chosen as the first entry at
or after a 3-bit pointer that is invalid or not locked. The pointer then
moves to the entry after it. The pointer is 0 after reset. Entries 0 to 3 can
be locked (register 0x0100), and a locked valid entry is never replaced.
Entries 4 to 7 cannot be locked, so a miss always finds an entry. Software
loads locked entries by setting the locks while the entries are invalid (after
reset) and then touching the groups in order.

Registers
---------

Registers are 64 bits wide at 8-byte aligned addresses [15:0] of CFG_WR and
CFG_RD. A write replaces the whole register, and its byte enables are ignored.
Bits not listed read as zero, and fixed bits ignore writes. All registers are
cleared by ``core_rst_n``, except the map table, which is not reset. Software
must write the map entries that it uses before it enables window 1.

================== ======== ==================================================
Address            Access   Content
================== ======== ==================================================
0x0000 + 0x20*w    RW       window w control: [0] enable
0x0008 + 0x20*w    RW       window w base [63:13]. Window 2 keeps only
                            [63:46], and [45:13] read zero
0x0010 + 0x20*w    RW       window w size mask, with [12:0] read as ones.
                            Windows 0 and 3 write [63:13]. Window 1 writes
                            [20:13], and [63:21] read zero. Window 2 reads
                            46'h3FFF_FFFF_FFFF
0x0018 + 0x20*w    RW       translated base ``tbase`` [45:13] for windows 0
                            and 3, zero for windows 1 and 2
0x0100             RW       translation cache lock: [3:0] lock entries 0 to 3
0x0108             RO       status: [0] link up, [1] partner's initial credits
                            received, [5:2] ALIGN seen on lane 0 to 3 in the
                            last alignment, [15:8] ``EB_DEPTH``
0x0110             RW       corrected single errors [31:0]
0x0118             RW       uncorrectable errors [31:0]
0x0120             RW       unmapped DMA lines [31:0]
0x0128             RW       link protocol errors [31:0]
0x1000 + 8*i       RW       map entry i (0 to 255): [33] valid, [32:0] pfn
================== ======== ==================================================

The four counters saturate at all ones, and a write of any value clears one.
A write to the status register is ignored and completed with status 0.

A protocol error is counted when its header is decoded, which can be before a
configuration request received ahead of it is carried out. Whether a CFG_RD
of 0x0128 or a clear of it, received before the faulty packet, sees the count
is therefore free.

A CFG_WR to a window register, the lock register or a map entry takes effect
after every line of every earlier packet has been translated, and before any
line of a later packet is translated and before its own completion is sent. A
map write invalidates the cache entry that holds its group, locked or not.
Packets are translated in arrival order, and posted packets pass nothing. A
DMA_WR received after a CFG_WR is therefore translated only once the CFG_WR
has taken effect, and its data waits in its write slots until then.

A map write never meets a cache fill. A CFG_WR or CFG_RD is issued to the
registers only when translation is empty (no line in either stage and no fill
in progress), and no line enters translation until it is done. Every fill that
an earlier line started has therefore finished, and a later line misses only
after the write, so its fill reads the new entry. Register accesses and fills
never share the map table port for the same reason.

Requests that meet
------------------

On one line
~~~~~~~~~~~

Accesses to one line take effect in order. A DMA line takes effect when it is
translated, which is after its header is received and before its snoop is
issued. A FILL or VICTIM takes effect when it is accepted on ``fab_req``.
Lines are translated in arrival order, so a line can be translated long after
its header arrives while earlier DMA read lines wait for read slots. The
memory commands of one line are issued in that order. A VICTIM is the exception, because it carries data that the CPU
held before the slice's snoop. It counts as older than a DMA access whose
snoop is answered after the victim is accepted, and as newer than one whose
snoop was answered before.

===================== ========================================================
Pair (first, second)  Outcome
===================== ========================================================
DMA write, DMA write  memory holds the first write's bytes with the second's on
                      top
DMA write, DMA read   the read returns the written bytes
DMA read, DMA write   the read returns the line without the write
DMA write, FILL       the fill returns the line with the write applied. The
                      write's data becomes visible to fills (its memory write
                      is issued and fills of it are answered) only after the
                      flushes of all earlier DMA write lines have been answered
FILL, DMA write       the fill returns the line without the write
VICTIM, DMA write     the victim is accepted before the write's flush is
                      answered. The write is merged over the victim's data,
                      and a MISS answer counts as HIT_DIRTY with the victim's
                      data. Whether the victim's own memory write goes first
                      or is dropped is free, and only the memory content is
                      checked
DMA write, VICTIM     the victim is accepted after the flush was answered, so
                      the CPU filled the line again after the write. Memory
                      ends with the victim's data
VICTIM, DMA read      the victim is accepted before the probe is answered.
                      The read returns the victim's data, unless the probe
                      answers HIT_DIRTY, whose data wins
DMA read, VICTIM      the victim is accepted after the probe was answered.
                      The read returns what it had
VICTIM, FILL          the fill returns the victim's data
VICTIM, VICTIM        memory ends with the second victim's data
reads only            any order (DMA reads and fills do not change the line)
===================== ========================================================

A DMA read line that its probe finds dirty returns the probe data and also
writes it to memory. The data of a DMA read is taken, in priority order, from
a HIT_DIRTY probe answer, a victim of the line held by the slice, and memory.

A victim that is accepted after a HIT_DIRTY probe answer, or while such an
answer of its line waits on ``fab_snpr``, is newer than that answer, because
the fabric decided the answer first. If the probe's write-back has not been
issued, it is dropped, and memory ends with the victim's data. The read still
returns the probe data whole. A victim accepted while the HIT_DIRTY beats are
still arriving is not copied into the read's slot, so a read never returns a
mix of probe and victim data.

Other meetings
~~~~~~~~~~~~~~

PIO read completion and earlier DMA writes
   A completion from the link (PIO read data or error) goes to ``fab_rsp``
   only after every DMA write line received before it has had its flush
   answered, or has been dropped. So a CPU that reads a device's status after
   the device's DMA never finds a stale copy in its cache.

PIO reads and writes
   A PIO_WR followed by a PIO_RD of the same bytes always leaves first, so the
   read returns the written data. A PIO_RD followed by a PIO_WR to the same
   bytes can be passed by the write while it waits for completion space (see
   Transmit order), so the read returns the data from before or after the
   write, and the order is free. Responses on ``fab_rsp`` for different tags
   come in any order.

Map write and a DMA using the entry
   See Registers. Lines of packets before the CFG_WR use the old entry, lines
   of packets after it use the new one.

Locked and unlocked cache entries on a miss
   The miss fills the first invalid or unlocked entry at or after the
   pointer. A locked valid entry is skipped.

Credits and slots exhausted
   The partner may not send beyond its credits, so DMA write slots and
   request queue entries never overflow. With no posted or non-posted credit
   from the partner, PIO packets wait in the PIO queue, and DMA and
   configuration completions still go out. DMA read lines wait for one of the
   32 read slots. With all 32 victim slots busy, ``fab_req_ready`` is low for
   every command. Memory tags and snoop tags belong to slots and never run
   out.

Resets
------

Each of the six domains has its own reset, asserted asynchronously and
released through two flops of its own clock. From the first rising edge of
the domain's clock after its reset is asserted, its ports accept nothing:
``ready`` and ``valid`` outputs are low and transmit lanes send IDLE. No
transfer happens at the first three rising edges after the release. An output
registered at the third edge can already be high, so a port can transfer from
the fourth edge, and every port works normally by the fifth (the release can
be caught one edge late). A request that the bench holds valid from the first cycle after
the release is accepted at the first edge at which ``ready`` is high, and is
never lost or taken twice.

``core_rst_n`` also resets the fabric's and the memory controller's ends of
the ports, which share ``core_clk``. No half-sent burst, outstanding tag or
credit survives it on either side.

==================== ==========================================================
Reset alone          Effect
==================== ==========================================================
``rx_rst_nN``        clears lane N's front end and, through a synchronized
                     flag, the core side of its elastic buffer. The link goes
                     down. Lane N's pins are ignored until it is released, and
                     the link comes up at the next align set
``tx_rst_n``         clears the transmit side and the core side of the TX FIFO.
                     The lanes send IDLE, then an align set after the release.
                     The link goes down
``core_rst_n``       clears the core domain, the core sides of every FIFO and
                     the far sides through synchronized flags, and the
                     fabric's and memory controller's ends. The link goes down
                     and every register is cleared except the map table
==================== ==========================================================

A link-down that is not a core reset has these effects in the core:

* Outstanding PIO reads are answered on ``fab_rsp`` with status 1. PIO writes
  queued or accepted while the link is down are discarded and answered with
  status 2. PIO reads accepted while the link is down are answered with
  status 1.
* DMA write lines not yet complete (not every word of the line received) are
  discarded. Complete lines drain to memory.
* DMA read completions not yet sent are dropped. Their memory reads and
  probes still finish, and the slots are freed. Queued requests are dropped.
* A packet that the transmitter has begun is finished unless ``tx_rst_n`` is
  asserted. No other packet starts until the link is up, and then the first is
  the CREDIT with ``init``.

FILL and VICTIM traffic and memory traffic go on while the link is down.
