Host data slice specification
=============================

The host data slice (``hds_slice``) joins one x4 serial link to one memory
channel and to the coherent fabric. Our I/O die carries eight of them. It is
built flat in ASAP7 for 1.0625 GHz at the slow corner (SS, 0.63 V, 100 C), with
about 135,000 placed instances (the requirements estimated 50,000, see
Outline) and eight single-port SRAM macros. What is seen at its ports and
registers is specified in "Host data slice interface", and
this document refers to that by section.

The organization follows the predecessor's data slice and control chip, as
described in "The Design and Verification of the AlphaStation 600 5-series
Workstation" (sections "Data Slice Chips", "Control Chip" and "Scatter/Gather
Address Map"). We take from it the pairs of DMA buffers (write data with merge
data, memory data with cache data), the DMA-write merge with flushed cache
data, the four address windows with a translation cache of eight entries of
four map entries with half of them lockable, and the 72/64 SEC-DED slicing of
a wide memory word.

Units
-----

=================== ==================== =====================================
Unit                Domain               Function
=================== ==================== =====================================
``lane_rx`` x4      ``rx_clkN``          PIPE capture straight into the
                                         elastic buffer row, skip and marker
                                         detection, skip drop when the fill is
                                         high, Gray write pointer
``elastic_buffer``  ``rx_clkN`` write,   ``EB_DEPTH`` entries of 36 flops
                                         (data, word kind and drop mark), read
x4                  ``core_clk`` read    on the link-rate strobe, skip add
                                         when empty, drop of marked SKIP words
``rx_deskew``       ``core_clk``         per-lane store of ``EB_DEPTH - 1``
                                         words, SKIP words dropped before the
                                         store, alignment on ALIGN, 128-bit
                                         stream
``rx_packet``       ``core_clk``         header decode, credits, dispatch of
                                         DMA writes, DMA reads, configuration
                                         requests and PIO read completions
``config_regs``     ``core_clk``         window, lock, status and counter
                                         registers, map table access,
                                         configuration completions
``translate``       ``core_clk``         four windows, translation cache of 8
                                         x 4 map entries, map table SRAM
``dma_engine``      ``core_clk``         in-flight line table searched by line
                                         address, snoop and memory issue,
                                         slots, order of accesses to a line
``merge_ecc``       ``core_clk``         256-bit select, bytewise merge,
                                         check-bit generation, memory write
                                         data
``ecc_check``       ``core_clk``         check and correct: four slices on
                                         ``mem_rd``, two on ``fab_req``, two on
                                         ``fab_snpr``
``fabric_port``     ``core_clk``         request, response and snoop channels
``memory_port``     ``core_clk``         command, write data and read data
                                         channels
``tx_packet``       ``core_clk``         credits, completions, PIO packets,
                                         transmit order, 128-bit stream
``tx_fifo``         ``core_clk`` write,  four lane slices under their pins with
                    ``tx_clk`` read      one pointer pair, one read controller
                                         that pops all four lanes together and
                                         inserts skip and align sets, TX output
                                         registers
=================== ==================== =====================================

SRAMs, clock gates and synchronizers sit behind wrappers: ``hds_sram_64x256``,
``hds_sram_256x128``, ``hds_sram_128x64``, ``hds_sram_256x34``,
``hds_clock_gate``, ``hds_sync`` and ``hds_reset_sync``.

Memories
~~~~~~~~

All eight are ASAP7 platform macros. Their Liberty is typical only, so every
figure that rests on them below is an estimate, and timing derates them by
10%. The macros have no write mask, so byte masks live in ``u_maskbuf`` and
merging is done in logic. A poison flag for every 64-bit word of each buffer
is held in flops beside it.

================== ================= ============================== ==================== ======================
Instance           Macro             Contents                       Written from         Read toward
================== ================= ============================== ==================== ======================
``u_wbuf_data``    fakeram7_64x256   32 DMA write line slots        link RX              merge
``u_wbuf_merge``   fakeram7_64x256   same slots, flush or memory    snoop data, memory,  merge
                                     data                           ``u_vbuf``
``u_rbuf_mem``     fakeram7_64x256   32 DMA read slots, memory data memory               TX
``u_rbuf_cache``   fakeram7_64x256   same slots, dirty probe or     snoop data,          TX
                                     victim data                    ``u_vbuf``
``u_vbuf``         fakeram7_64x256   32 victim line slots           ``fab_req``          merge,
                                                                                         ``u_wbuf_merge``,
                                                                                         ``u_rbuf_cache``
``u_piobuf``       fakeram_256x128   64 PIO write line slots        ``fab_req``          TX
``u_maskbuf``      fakeram7_128x64   byte masks, rows 0 to 31 DMA   link RX,             merge, TX
                                     write slots, 64 to 127 PIO     ``fab_req``
                                     write slots
``u_maptable``     fakeram7_256x34   256 map entries                configuration        cache fill
                                                                    writes
================== ================= ============================== ==================== ======================

The 64x256 and 128x64 macros come without a simulation model, so the wrapper's
model file holds one for each.

Pipeline
~~~~~~~~

Every port is registered. Data from memory (256+32) and from the fabric
(128+16) is registered at the port, and check and correct of each 72-bit word
takes exactly the next cycle. Buffers hold corrected data with the poison
flags. On the way out, the buffer read is registered, and merge plus
check-bit generation take exactly the next cycle. Stage names are:

* P, port register
* E, ECC check and correct of every 72-bit word, one cycle
* W, SRAM write (address, data and enable registered into the macro)
* A and R, SRAM read address, then read data registered
* M, merge and check-bit generation, one cycle
* O, output port register

=============================== ================================================
Path                            Stages (core cycles unless marked)
=============================== ================================================
link lane to 128-bit stream     capture into the elastic buffer row
                                (``rx_clkN``), pointer synchronizer 2 or 3,
                                strobe read into the deskew store, deskew
                                output register
DMA write data                  header decode, translate (cache lookup, then
                                PA), two words assembled into a row, W into
                                ``u_wbuf_data`` and the mask row into
                                ``u_maskbuf``
flush or memory data for merge  P, E, two beats assembled (fabric), W into
                                ``u_wbuf_merge``
DMA write to memory             A, R (data, merge and mask rows), M, O on
                                ``mem_wr``
DMA read data                   P, E, W into ``u_rbuf_mem``, and dirty probe
                                data P, E, W into ``u_rbuf_cache``
dirty probe write back          P, E, two beats assembled, M, O on ``mem_wr``
                                (fed from the checked beats, no buffer read)
DMA read completion             A, R, header and word select, TX FIFO write
victim                          P, E, two beats assembled, W into ``u_vbuf``,
                                then to memory A, R, M, O
fill                            P, E on ``mem_rd``, M (check bits of each
                                128-bit beat), O on ``fab_rsp``
PIO write                       P, E, W into ``u_piobuf``, then to the link
                                A, R, header, TX FIFO write. A line passes straight
                                to ``tx_packet`` when the PIO queue is empty
TX FIFO to lanes                write (``core_clk``), pointer synchronizer,
                                read and output register (``tx_clk``)
=============================== ================================================

Each direction's core pipeline moves one 128-bit word a cycle, one line per 4
core cycles. The memory port moves a line in two 256-bit beats.

Clocks and modes
----------------

=============== ================================ ============ ==============================
Clock           Source                           Period       Drives
=============== ================================ ============ ==============================
``core_clk``    fabric, west edge                0.941 ns     all but the lane front ends
``rx_clk0`` to  PHY recovered clock, lane pin    1.000 ns     lane capture, elastic buffer
``rx_clk3``                                      +/-300 ppm   write side
``tx_clk``      PHY transmit PLL, north edge     1.000 ns     TX FIFO read side, TX output
                beside the keep-out                           registers
=============== ================================ ============ ==============================

``core_clk`` is exactly 17/16 of the link word rate, so the elastic buffers are
read on a strobe that is high in 16 of every 17 core cycles. The six clocks are
asynchronous to each other in functional mode (``func``). In scan shift
(``shift``) the tester drives the six clock pins from one 100 MHz test clock.
The constraints create it as two 10 ns clocks with one waveform, ``test_tx_clk``
on ``tx_clk`` and ``test_clk`` on the other five ports, so the TX ports count
from the TX tree in both modes. Paths between the two are timed as within one
clock. There is no clock
mux in the design and no capture mode in the specification. ``func`` holds
``scan_mode`` and ``scan_en`` at 0, and ``shift`` holds both at 1.

Each clock has its own tree from its pin, with 80 ps of skew and 350 ps of
insertion at most. The SRAM clock pins hang on the register tree. The lane and
TX trees must be shorter than that limit to meet the pin budgets (see Port
budgets).

Crossings are bounded with ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold`` on the same paths, with no clock groups. There are ten
Gray pointer buses: the write and read pointers of the four elastic buffers,
and the write and read pointers of the TX FIFO. Each bit is bounded at 0.6 ns,
except the elastic buffer write pointers at 0.25 ns for the latency budget.
Data words and reset flags get bounds derived from their pointers'
synchronizer latency. A project script reports every bus's arrival spread
(target 100 ps) and worst delay (target 600 ps).

Pointers count modulo 2 x ``EB_DEPTH`` and are coded as
gray(p + (2^k - M)/2), where M is the modulus and 2^k the next power of two.
This changes one bit at the wrap for any even modulus (at depth 12, p = 23
wraps to 0 as gray(27) to gray(4), 10110 to 00110). An assertion at each
source checks that every update changes one bit.

Resets
------

Each domain has one ``hds_reset_sync`` (asynchronous assert, two-stage
synchronous release). Every functional flop has a synchronous reset or none,
because no ASAP7 scan flop has an asynchronous reset. In ``shift``,
``scan_mode`` holds every synchronized reset inactive. A clock gate's enable
is the functional enable OR the domain's synchronized reset, so a gated bank
sees the synchronous reset.

A reset of one domain alone clears that domain and, through a synchronized
flag, the far side of every FIFO that it shares. No FIFO is left with one
pointer reset and the other running.

* A lane reset clears the lane's capture and the write side of its elastic
  buffer, and the flag clears the read side and that lane's deskew store. The
  link goes down.
* A TX reset clears the read side of the TX FIFO and the output registers,
  which send IDLE, and the flag clears the write side. The link goes down.
* A core reset clears the core domain and the core sides of all five FIFOs,
  and the flags clear their far sides. The fabric's and memory controller's
  ends of the ports are reset by the same pin. The map table keeps its
  contents.

The port behaviour, the first cycle after a release and the effects of a
link-down are specified in "Host data slice interface", section "Resets".

Floorplan
---------

The block is a rectangle of width to height 1.1:1. The RTL is frozen at
commit 25321f7, and the outline with it: a core of 266.328 x 241.92 um inside
a 2.16 um margin, so the die is 270.648 x 246.24 um. The floorplan script
first computed this outline from the synthesized netlist by the utilization
rule below (run ``route_first``), and now takes it as fixed (``CORE_SIZE``).

Edges
~~~~~

* North: the link. Lanes 0 to 3 from west to east, lanes 0 and 1 west of a
  12 x 16 um keep-out at the middle of the edge (the SerDes quad's reference
  PLL and its clamp), lanes 2 and 3 east of it. ``tx_clk`` and ``tx_rst_n``
  enter beside the keep-out.
* West: the fabric port, ``core_clk`` and ``core_rst_n``.
* South: the memory port.
* East: the scan ports.

Signals route on M1 to M7. Pins are on M4 (west and east) and M5 (north and
south).

Placement from the data flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane's capture and elastic buffer sit under its own pins, and each TX
FIFO slice under its lane's TX pins. ``rx_deskew`` sits directly south of the
keep-out, so the inner lanes' pointer buses detour around only 16 um, and each
pointer bus is placed as a group to hold its spread.

The fabric logic and its four ECC slices form a band along the west edge, and
the memory port, its four ECC slices and ``merge_ecc`` a band along the south
edge. Everything that the merge reads sits in one macro row just north of the
south band. The read buffers, which are read toward TX, sit in a second row
north of it, with ``tx_packet`` between them and the north edge.
``u_maptable`` sits beside ``translate`` and ``rx_packet`` in the east part,
southeast of the deskew.

The fakeram pins are on M4 along one vertical edge (west in R0, east in MY).
Macros keep R0 or MY, and each pair faces one shared channel that carries
its 256-bit buses and the hold buffers on its inputs (about five an input).

=================== ====== ========================== =========================
Macro               Orient Lower left (x, y in um)    Faces
=================== ====== ========================== =========================
``u_vbuf``          MY     18.14, 18.09               east, 10 um channel
``u_wbuf_data``     MY     61.40, 18.09               east, shared 16 um
                                                      channel
``u_wbuf_merge``    R0     110.65, 18.09              west, shared channel
``u_maskbuf``       MY     145.91, 18.09              east, toward
                                                      ``rx_packet``
``u_piobuf``        MY     18.14, 68.04               east, 10 um channel
``u_rbuf_mem``      MY     44.87, 68.04               east, shared 16 um
                                                      channel
``u_rbuf_cache``    R0     94.12, 68.04               west, shared channel
``u_maptable``      R0     221.51, 110.16             west, toward
                                                      ``translate``
=================== ====== ========================== =========================

These are the places in ``route_first``, in die coordinates. The floorplan
script finds each macro by query and places it in this order and relation
from the south-west corner of the core, so only ``u_maptable``, which keeps
47 um from the east edge, moves with the outline.

Outline
~~~~~~~

Starting utilization is 48%, defined as the area of the standard cells of the
synthesized netlist (with scan flops and tap cells) plus the macros, over the
core area. The macro areas come from their LEF sizes:

=================== ===== ================= ==========
Macro               Count Size (um)         Area (um2)
=================== ===== ================= ==========
fakeram7_64x256     5     33.25 x 46.80     7,780.5
fakeram_256x128     1     16.72 x 84.00     1,404.5
fakeram7_128x64     1     16.72 x 21.60     361.2
fakeram7_256x34     1     8.93 x 42.00      375.1
total               8                       9,921.2
=================== ===== ================= ==========

The plan's first estimate, about 7,000 um2 of standard cells, gave a core of
197 x 179 um. The first synthesis of the full RTL (run ``place_first`` in
runs/) came out 2.7 times larger, mostly in registers that the units need at
full size (``dma_engine`` 11,761, ``rx_packet`` 6,277, ``rx_front`` 5,077,
``tx_packet`` 5,007 at ``EB_DEPTH`` 16). We set ``EB_DEPTH`` to 12, the
allowed depth nearest the planned count, which removes about 1,100 registers
in the elastic buffers and deskew stores, and take the planned size as about
115,000 synthesized cells and about 135,000 placed instances with taps, scan
and repair buffers.

In ``route_first`` synthesis gave 112,027 cells, 34,657 of them registers.
The floorplan script sizes the core from that netlist:

=============================================== ==========
Item                                            Area (um2)
=============================================== ==========
standard cells, with the scan flops swapped in  20,801
7,674 tap cells                                 224
macros                                          9,921
core at 48% ((20,801 + 224 + 9,921) / 0.48)     64,471
=============================================== ==========

A ratio of 1.1:1 gives H = sqrt(64,471 / 1.1) = 242.1 um and W = 266.3 um,
which the script rounds to the rows and sites: 266.3 x 241.9 um, at 48.05%.

The outline is checked against the widest macro row with its channels and
halos. The south row holds the west band (14 um), a 2 um halo, ``u_vbuf``
(33.25), its channel (10), the write pair with its channel (33.25 + 16 +
33.25), a 2 um gap and ``u_maskbuf`` (16.72), then a 2 um halo: 162.5 um of
266.3, leaving 103.9 um east of it for ``rx_packet`` and ``dma_engine``. The
tallest column is the west one: the south band (14), a 2 um halo, ``u_vbuf``
(46.8), a 3.2 um channel, ``u_piobuf`` (84) and a 2 um halo reach 152.0 um,
which leaves 89.9 um under the north edge for lanes 0 and 1. The floorplan
script and the CI floorplan check repeat both checks on every run.

Pin counts per edge, from the port list, with the length over which the
floorplan script spreads them:

====== ===== ============================== ===============
Edge   Pins  Length (um)                    Tracks a pin
====== ===== ============================== ===============
north  302   251.5 (keep-out removed)       17.3 on M5
west   577   207.6 (between the bands)      7.5 on M4
south  639   251.9 (east of the west band)  8.2 on M5
east   34    34 (middle of the edge)        20.8 on M4
====== ===== ============================== ===============

Tracks are counted at the 48 nm pitch of M4 and M5.

Power grid
~~~~~~~~~~

* M1 and M2 carry the standard cell rails.
* M5 and M6 carry straps in VDD and VSS pairs at a 5.4 um pitch, 0.12
  and 0.288 um wide, which also cross the macros' M4 supply pins. They take
  about 7% of the M5 tracks and 14% of the M6 tracks, twice the share of
  the kit's stock grid, whose pitch of 10.8 um gave a drop of 4.3% beside
  the south SRAM row (run ``route_grid``).
* M8 and M9 carry the main straps, 1.6 um wide, in VDD and VSS pairs at a
  12.5 um pitch, and M7 straps under them join them to M6.
* Supply enters at bump sites on a 50 um pitch, 5 x 5 sites over the
  266.3 x 241.9 um core of ``route_first``, the first 25 um in from its
  south-west corner. VDD and VSS alternate, so VDD has 13 sites and VSS 12.
  Each site feeds the M9 strap of its net along its 16 um pad, not every
  strap, and the sign-off configuration gives ten feed points a site, one
  strap width apart.
* No strap enters the keep-out. The grid keeps the 1 um spacing of wide M8
  and M9 wires from it, so the M9 straps within that distance end 1 um
  below it, and the VDD site at (127.16, 227.16) keeps the six feed points
  that lie on its strap.

The static drop limit is 3% per rail (18.9 mV at 0.63 V). Analysis counts
3 mW for each 64x256 or 256x128 macro and 1.5 mW for the others, 21 mW in
all, and the logic's power from the workload run. The block is flat, so the
limit is its own. The die grid above the bump sites belongs to chip
integration and adds to it.

Sizes and margins
-----------------

RX latency
~~~~~~~~~~

The architecture fixes 8 core cycles from the lane pin to the deskewed word,
beyond the lane's own skew. The worst case is:

=========================================================== ==============
Step                                                        Core cycles
=========================================================== ==============
capture into the row (one ``rx_clk`` period, 1.0 / 0.941)   1.06
write-pointer flight, bounded at 0.25 ns                    0.27
pointer synchronizer                                        3 (2 at best)
wait for the read strobe                                    1
latest lane's row straight to the deskew output register    1
elastic reserve (one word at the link rate)                 1.06
total                                                       7.39
=========================================================== ==============

That leaves 0.61 core cycles (574 ps). The RX unit bench measures it at every
skew from 0 to ``EB_DEPTH - 4`` words, at +/-300 ppm and at every strobe phase.

Elastic buffer and deskew store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The elastic buffer absorbs only the crossing and the frequency offset. A skip
set comes at least every 1024 words, which covers up to 977 ppm against a
worst relative offset of 600 ppm (both clocks 300 ppm off), so one drop or add per skip set is enough.
The write side drops a SKIP word when its fill is high, and the read side
adds one when the buffer is empty at a strobe. Close after an ALIGN the drop
is made on the read side instead, as described below.

The skew between lanes waits in ``rx_deskew``, not in the elastic buffer,
because a word of the latest lane spends up to 5 words in its elastic buffer
before it can be read. The store of each lane is ``EB_DEPTH - 1`` words deep:

* up to ``EB_DEPTH - 4`` words of skew,
* one word because lanes can drop or add different numbers of SKIP words
  between two align sets,
* one word for the synchronizer, which takes 2 or 3 cycles per lane,
* one word for the strobe phase, which can differ by one between lanes.

A store of ``EB_DEPTH - 4`` words overflowed on the earliest lane when these
three added up. At depth 16 the stores hold 4 x 15 entries of 34 bits (data and
word kind), about 2,000 flops. The deskew range, and so the requirement, is unchanged.

The skew is judged at the pins, not in the store. When the last ALIGN is
read, each lane's span is the number of words it has read since its ALIGN
(SKIP words included) plus its elastic buffer fill (the synchronized write
pointer of the previous cycle minus the read pointer). That is the number of
words the lane's write pointer has counted since its ALIGN, taken on one core
edge for all four lanes, so the spans differ by the pin skew whatever the
latency of each buffer. In the ``EB_DEPTH`` words after an ALIGN the write
side moves its pointer past every SKIP word, because a word dropped there
would be missing from the span. A SKIP word that arrives there while the fill
is high is marked in its entry instead. When the read side takes a marked
SKIP on a strobe, it reads one more word in the next cycle without a strobe,
which drops the SKIP after it has been counted. Skip sets may all fall in
that window, so a drop must not wait for a later one. An attempt is
abandoned when two spans differ by more than ``EB_DEPTH - 4``. The store count alone differs
from the pin skew by the difference of the buffer latencies, which can stay
at one word while the lane rates are equal. The stored count at alignment can
then be one word above the skew, and that word is the synchronizer or strobe
word of the list above.

Two things keep the decision from being exact:

* A core edge samples whole words. The spans count each lane's clock edges
  up to the edge at which the synchronizers sampled the write pointers, three
  core edges before the slot with ALIGN on every lane is taken. Lanes at most
  ``EB_DEPTH - 4`` whole words apart always align, and lanes ``EB_DEPTH - 3``
  words or more apart never do. A lane late by ``EB_DEPTH - 4`` words and a
  fraction f of a word is taken at about 1 - f of the phases of that edge and
  refused at the others. The RX unit bench shows all three at every depth.
* The lane clock insertion (up to 350 ps) and the write-pointer flight (up to
  250 ps) differ between lanes, so in silicon a skew within 0.6 words of
  either limit can be misjudged at some strobe phases. The phase moves at the
  next align set, because the core clock is asynchronous to the lanes.

Single-port buffers
~~~~~~~~~~~~~~~~~~~

One line is two rows of a 64x256 macro, four rows of the 256x128 macro and one
row of the 128x64 macro. Accesses per line, against 4 core cycles:

=================== ======================== ====== ==========================
Buffer              Accesses per line        Total  Note
=================== ======================== ====== ==========================
``u_wbuf_data``     write 2, merge read 2    4      draining at 4 cycles a
                                                    line while RX writes at
                                                    4.25 uses 0.97 of the port
``u_wbuf_merge``    write 2, merge read 2    4      none for a full line
``u_rbuf_mem``      write 2, TX read 2       4
``u_rbuf_cache``    write 2, TX read 2       4      the write back is fed from
                                                    the checked snoop beats
``u_vbuf``          write 2, read 2 to       4 (+2) the extra read copies a
                    memory                          held line into a DMA
                                                    access's slot
``u_piobuf``        write 4, TX read 4       8      queued lines at 8 cycles
                                                    while writes leave room,
                                                    cut through when the
                                                    queue is empty
``u_maskbuf``       write 1, read 1 (DMA)    2 + 2  0.85 of the port with both
                    and 1 + 1 (PIO)                 streams at the link rate
``u_maptable``      4 reads per cache fill   4      per miss only
=================== ======================== ====== ==========================

``u_piobuf`` writes take priority over TX reads, because ``fab_req`` never
back-pressures a PIO write. TX then waits for free cycles, and the fabric's 64
PIO write credits hold the queue. TX reads the rows of queued lines back to
back. The mask row of the next line is read while the rows of the current one
are read, and a line's payload words are reserved with its first row read, so
that the 8-word payload queue covers the read latency. Once the fabric pauses,
queued lines leave at the link rate, which is 5.31 core cycles for a PIO_WR of
a header and four words.

A line cuts through when the ring is empty, fewer than two beats wait in
the holding queue, no PIO_RD is queued, no queued rows are on their way to
the payload queue, the payload queue has room for four words and the
partner has a credit. Its first beat moves in the cycle that it is chosen,
so a stream at the link rate stays on the direct path. A faster stream
fills the payload queue and spills, and once one line is queued every
later line of the burst is queued too.

A burst of N lines at the full rate of ``fab_req``, of which the first k
cut through, is therefore written first and sent after. Because
``fab_req`` never back-pressures a PIO write, every port cycle of the burst
is a row write, and the queued lines then leave at the link rate. The
bench judges ``pio_line_cycles`` against (4N + 5.31(N - k)) / (N - 1), an
upper bound that counts the first line's own time, with k = 2. The
workload's burst has N = 24, which gives 9.25, and it measures 9.00. The
8 cycles of the table hold only while the fabric leaves the port a free
cycle for every write. For such a burst they would need the row reads to
run during the burst, with about 57 beats of holding queue for the writes
that they displace, or about 7 lines cut through, which the 8-word payload
queue does not allow.

A fill of a held line waits until the victim's memory write is issued and
then reads memory, so ``u_vbuf`` is not read toward fills.

A victim stream at the full rate of ``fab_req`` fills ``u_vbuf``'s port, so
the extra reads for held lines slow the victims' memory writes until
``fab_req_ready`` drops. The link itself brings a line every 4.25 core cycles
before headers, and a DMA read line leaves as a CPL_D of a header and four
words in 5.31, so 4 core cycles a line cannot be met at the link in either
direction. The workload run takes ``line_cycles`` at the link as the slower
of DMA write lines arriving on the RX lanes while the partner sends back to
back, and DMA read completion lines leaving on the TX lanes during a burst of
reads with no PIO traffic.

Read completions behind PIO writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each DMA read slot notes ``pio_write_count``, the PIO_WR lines received
modulo 128, when the line's snoop answer is accepted. The transmitter counts
the PIO_WR lines sent or skipped in ``pio_passed``, and the line may leave
once ``pio_passed`` has reached its mark. The fabric's 64 PIO write credits
keep the mark at most 64 lines ahead of ``pio_passed``.

Nothing bounds how far ``pio_passed`` can run past a mark while the line
waits for memory data or behind earlier lines, because PIO lines keep
leaving meanwhile.

A signed 7-bit compare of the two counts would therefore read a line 64 or
more lines past its mark as waiting again. We keep a flag for each read
slot, set when ``pio_passed`` equals the slot's mark and cleared when the
mark is written. ``pio_passed`` steps by one, so it cannot jump over the
mark. A line is ordered while its flag is set or the compare is at or above
zero, which keeps the first cycle of the compare and holds the answer after
it.

At the head, a line is ready for the alternation of the transmit order once
it is ordered, whether or not four payload words are free. On its turn, PIO
packets wait until the words are free and the rows of the last PIO line are
in the payload queue. Queued PIO lines reserve their words only at their
first row read, so a read line that had to find four words free before its
turn counted would lose every choice to a PIO burst. The order check is
registered, and in the cycle after a PIO line is queued it already counts
that line, because the next choice falls in that cycle.

Port budgets
~~~~~~~~~~~~

The fabric and memory budgets count from the mean clock arrival at the port
registers, with 28 ps of setup uncertainty, 5% OCV on the 350 ps clock
insertion (17.5 ps) and about 20 ps of setup. The lane and TX budgets count
from the clock pin, so there the tree's own insertion L enters.

=================== ============ ============================================
Path                External      Left inside the block
=================== ============ ============================================
fabric input        425 ps       941 - 425 - 28 - 17.5 - 20 = 450 ps
fabric output       425 ps       941 - 425 - 28 - 17.5 = 470 ps, including the
                                 5 fF load
memory input        375 ps       500 ps
memory output       375 ps       520 ps
RX input, setup     450 ps max   1000 + 0.95 L - 450 - 30 - 20 = 500 + 0.95 L
RX input, hold      350 ps min   needs 1.05 L + 18 - 350 ps of delay, none for
                                 L up to 316 ps
TX output           400 ps max   1.05 L plus clock-to-output and the output
                                 wire (about 110 ps) within 370 ps, so L at
                                 most 248 ps
TX output, hold     50 ps min    met for any L above 60 ps
=================== ============ ============================================

So the lane trees are kept under about 300 ps of insertion and the TX tree
under about 240 ps, well inside the limit of 350 ps. The 110 ps of output path
is an estimate.

Core stages
~~~~~~~~~~~

A core cycle leaves 913 ps after uncertainty. The estimates below rest on the
typical-only SRAM model derated by 10%:

* SRAM read stage (R): 240 ps access, about 60 ps of wire and a 60 ps select
  into the register, about 400 ps with setup.
* ECC stage (E): register clock-to-output, syndrome tree, decode and the
  correcting XOR, about 400 ps.
* Merge stage (M): bytewise select and check-bit trees, about 300 ps.

Test and scan
-------------

Scan has 16 chains, none crossing a clock domain, so no lockup latches: four
for the lanes, one for ``tx_clk`` and eleven for ``core_clk``. No chain ends on
a synchronizer's first stage. The chains are stitched in the layout flow, and
the RTL ties ``scan_out`` low until then. Flops and clock buffers are LVT.
SLVT is used only where repair needs it, at most 35% of instances.

Protocol models
---------------

The ordering of accesses to one line is the main protocol job of the block,
so it is model-checked in Murphi before the ``dma_engine`` RTL is written,
while the other units go ahead. There are two models, at the smallest size at
which requests collide:

* A message model of one line (two lines for the write-visibility and
  completion-order cases) with DMA write, DMA read, FILL, VICTIM, FLUSH and
  PROBE answers, and the fabric's ordering rules as stated in the interface.
  A message that a state does not expect is an error.
* A pipeline model of ``dma_engine``, cycle by cycle, with its in-flight line
  table and slots, and only the stalls and bypasses stated here.

Both check ownership (at most one dirty copy), data (every read returns the
value that the order rules give), order and deadlock. ``make model`` runs
them outside CI. A model that runs past five minutes is cut down, and what it
leaves out is written here. Each counterexample becomes a case of the
top-level testbench's ``+test=races`` run.

================ ========== ============ =====================================
Model            States     Time         Result
================ ========== ============ =====================================
message model    2,053,739  89 to 100 s  every ownership, data, order,
                                         deadlock and liveness check holds
pipeline model   909,911    105 to 126 s every order, victim and liveness check
                                         holds
================ ========== ============ =====================================

Each of the 13 rules of the message model, taken out alone, gives a
counterexample, among them the second review's cases S1 to S3 and R6. In the
pipeline model, taking out rules 1, 2, 3, 4 or 6 gives a counterexample. The
pipeline model found three faults in the first ``dma_engine`` draft, all
fixed in the RTL: a victim arriving after a HIT_DIRTY probe answer must drop
that probe's pending write-back, a victim arriving while HIT_DIRTY rows still
come in must not be copied into the read slot, and a read must not complete
while a victim copy into its slot is under way. The message model leaves out
PIO writes, resets, link-down and poison. The pipeline model bounds its
traffic to three lines, one fill and two victims, and does not model the
memory write credits. model/murphi/README.rst has the details and the
scenarios taken into the testbench.

Test plan
---------

The top-level testbench is self-checking and is written from "Host data slice
interface" by someone other than the RTL's author. Its fabric and memory
models keep the obligations stated there, and a reference model in Python
gives expected data.

====================== =======================================================
Run                    Checks
====================== =======================================================
``+test=workload``     sustained traffic in both directions, printing
                       ``FIGURE line_cycles``, ``link_line_cycles`` and
                       ``pio_line_cycles``, and gives the activity for power
``+test=resets``       each domain's reset alone in mid-traffic, and an access
                       in the first cycle after each release
``+test=ppm_skew``     +/-300 ppm and lane skew up to ``EB_DEPTH - 5``, lane
                       phases included, then ``core_clk`` at exactly 17/16
                       of the word rate, every
                       lane at +300 ppm with skews from 0 to ``EB_DEPTH - 4``
                       and the only skip set 1 to 8 words after each ALIGN
                       (align sets every 960 to 1000 words), under DMA and
                       PIO traffic for 45,000 words with the link up
                       throughout
``+test=tx_phase``     idle-to-busy starts at random ``tx_clk`` phases, every
                       TX word checked across lanes
``+test=ecc``          single and double errors on memory, snoop and victim
                       data, poison through the buffers, and memory words
                       with the poison mark filled, read by DMA and filled
                       while a DMA write merges over them
``+test=credits_full`` credits, slots and queues exhausted
``+test=translate``    windows, map writes against DMA, locked entries
``+test=dirty_pio``    all-dirty DMA reads, PIO completions after DMA writes
``+test=races``        Murphi counterexamples and victim races on one line
``+test=link_down``    link-down effects and the initial credits after it,
                       nine lane 0 resets whose first edge carries the
                       last word of a line, and lane resets while a PIO
                       write line passes straight to the transmitter or
                       has its mask row read, each followed by a burst
                       that must leave exactly once with its data
``+test=pio_stress``   the workload's traffic, then full-rate PIO write
                       bursts against DMA writes and one-line DMA reads at
                       the link rate, in which ``fab_req`` must take every
                       PIO beat at once (``+stress_stall`` adds memory
                       stalls)
``+test=port_rules``   DMA read completions and PIO packets in turn after a
                       grant, at most four PIO writes past a ready
                       completion, dirty probe data of a read slot that
                       met a victim written back, a victim's memory write
                       after the memory read of an earlier DMA read, and
                       no completion from before a link-down after the
                       next CREDIT with init. Then PIO_RD lengths whatever
                       ``fab_req_ecc`` holds, read requests dropped for
                       their length, type or credits that skip no words,
                       and TX and lane resets inside a partner's DMA_WR
                       with the link back only at the next align set. Each
                       lane in turn late, and early against the other
                       three, by ``EB_DEPTH - 3`` to ``EB_DEPTH`` words
                       (link stays down) and by exactly ``EB_DEPTH - 4``
                       (link up on the first align set, then traffic),
                       at one rate and at +300 ppm with ``core_clk`` at
                       exactly 17/16 of the word rate and the only skip
                       set 1 to 8 words after each ALIGN. Last, lane 3
                       late by exactly ``EB_DEPTH - 4`` at mixed ppm
                       (link stays up under traffic)
====================== =======================================================

The RX unit bench runs at ``EB_DEPTH`` 12, 16, 20 and 24, and measures the
latency above. ``make model`` runs the two Murphi models. A four-state
simulation checks that no control output is unknown after reset, and a scan
shift simulation runs through every chain. In CI, a floorplan check script
holds the placed design to the floorplan and scan targets, ``signoff run
--early`` checks the constraints and the placed database, and the Gray-bus
report lists every pointer bus's spread and worst delay.
