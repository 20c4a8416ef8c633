Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: area and pins against the floorplan,
timing budgets across boundaries and corners, clocks, power and the design's
own hazards. Only faults that could be shown with a failing case were kept.
The first review gave R1 to R14. A second review of the revised plan gave S1
to S6. S7 was found later by a seed sweep of the top-level testbench, and its
fix changes the transmit order. T1 to T4 come from a review of the first
full pass through sign-off and from the review of the PIO transmit change
that followed it. T5 is the one control mutant that survives sign-off's
mutation check. Every fix is now part of the specification. T6 was found by
the PIO stress run ``pio_stress`` after sign-off and is fixed in the RTL.

Each finding is covered by a test or run. The status column names the runs
that passed. The eleven bench runs, ``pio_stress`` and the poisoned fills
of ``ecc`` among them, pass on the RTL with the changes T1 to T4 and T6, and
on the synthesized and final netlists of the routed layout ``release_1_0``
(sign-off's bench and gatesim checks in its release run,
runs/release_1_0.rst). The seed sweeps ran
on the RTL of earlier runs, the RX unit bench covers units that have not
changed since the freeze, and the protocol models are independent of the
RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 32 13 5

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - Deskew held in a 16-row elastic buffer. With lane 0 twelve words
       ahead of lane 3, lane 3's word k waits up to 5 words before it can
       be read, but lane 0 overwrites row k with word k+16 after 4.0 ns. The
       margin of 4 words is always 4.0 ns, at any depth.
     - serious
     - The elastic buffer absorbs only the offset and the crossing. The skew
       waits in a per-lane store in ``rx_deskew``.
     - RX unit bench at 12, 16, 20, 24, ``+test=ppm_skew``
     - passed: RX unit bench at all four depths, ``ppm_skew``
   * - R2
     - The latency budget summed to 8.12 core cycles (8.76 with the
       pointer's flight), over the fixed 8.
     - serious
     - Write-pointer flight bounded at 0.25 ns, and the latest lane goes
       from its row straight to the output register: 7.39 cycles.
     - RX unit bench at 12, 16, 20, 24
     - passed in RTL: worst 5.41 cycles (RX unit bench, zero delay); pointer flight under 95 ps placed
   * - R3
     - A Gray pointer modulo 24 (depth 12) wraps from gray(23) = 11100 to
       00000. Three bits change, a sample can read gray(8), and the reader
       takes 8 stale rows. Depths 20 and 24 fail alike.
     - serious
     - Pointers coded as gray(p + (2^k - M)/2), one bit at the wrap for any
       even modulus, with an assertion at each source.
     - RX unit bench at 12, 16, 20, 24
     - passed: RX unit bench; the check fires on a forced bad pointer
   * - R4
     - Four TX FIFOs with their own pointers. After idle, lanes 0 to 2 see
       the first word one ``tx_clk`` edge before lane 3, and the partner
       assembles every word wrongly until the next marker.
     - serious
     - One pointer pair and one read controller for the four lane slices,
       popping them together.
     - ``+test=tx_phase``
     - passed: ``tx_phase``, seeds 1 to 100
   * - R5
     - A victim in flight during a DMA read. The probe misses because the
       line has left the cache, memory returns the stale copy, and the
       newest data sits in ``u_vbuf``. A partial DMA write's merge fails
       the same way.
     - serious
     - A victim searches the in-flight line table on accept. A MISS answer
       then counts as HIT_DIRTY with the victim's data, and the victim's
       memory write goes first or is dropped.
     - ``make model``, ``+test=races``
     - passed: message model, ``races``
   * - R6
     - The device writes line A, then answers a CPU PIO read with "buffer
       ready". The completion reaches the CPU before A's flush, and the CPU
       reads its stale copy.
     - serious
     - A completion from the link goes to ``fab_rsp`` only after every
       earlier DMA write line has had its flush answered.
     - ``make model``, ``+test=dirty_pio``
     - passed: message model, ``races``
   * - R7
     - A dirty DMA-read line costs ``u_rbuf_cache`` 6 accesses against 4.25
       cycles a line, and a PIO line costs ``u_piobuf`` 8.
     - serious
     - The write back is fed from the checked snoop beats. PIO lines cut
       through when the queue is empty. A queued line takes 8 port cycles.
       TX reads the rows of queued lines back to back, with the next line's
       mask read under the current rows, so a burst at the full rate of
       ``fab_req`` is bounded by its row writes and then the link rate.
     - ``+test=workload``, ``+test=dirty_pio``
     - passed: the queued burst ``pio_line_cycles``
       9.00 against its bound of 9.25; a stream at the link rate
       ``pio_cut_through_cycles`` 5.33 against 5.41. The plan's 8 cycles
       are not reached by a full-rate burst of 24 lines
   * - R8
     - A core reset alone in mid-burst. Beat 1 of write A is never sent, the
       controller takes beat 0 of write B as A's last, and memory is
       shifted. A read issued before the reset returns into a reallocated
       slot, and lost credits stall the partner.
     - serious
     - A core reset takes the link down, so credits start afresh, and
       ``core_rst_n`` also resets the fabric's and memory controller's ends.
     - ``+test=resets``
     - passed: ``resets``, seeds 1 to 100
   * - R9
     - A double-bit error in memory data for a partial DMA write's merge is
       stored as plain data and written back with good check bits.
     - serious
     - Poison flag per 64-bit word beside each buffer. A poisoned word is
       written with two inverted check bits unless fully overwritten, and
       TX marks poisoned data.
     - ``+test=ecc``, also with fills that race the merge of a DMA write
       over a poisoned word
     - passed: ``ecc``. A copy of the RTL that reads the poison mark from
       memory as clean data passes the earlier ``ecc`` and fails this one
       (31 errors, 8 of the 18 racing fills among them)
   * - R10
     - Clock-gated register banks never see the synchronous reset, because
       their enable is low during reset. Windows are unknown at power-up and
       old after a core reset.
     - serious
     - A clock gate's enable is the functional enable OR the domain's
       synchronized reset.
     - ``+test=resets``
     - passed on RTL and on the final netlist of ``release_1_0`` (four-state reset check, ``resets``)
   * - R11
     - The macros did not fit the first outline. The south row was 149.7 um
       of a 160 um die, leaving 10 um for two channels of over 1,000 pins,
       and the west column was 177.6 um tall in a 145 um die.
     - serious
     - Utilization counts the macros (48% of the core), giving about
       197 x 179 um. The outline is checked against the widest macro row
       with its channels and halos.
     - floorplan check script
     - passed: floorplan check in CI
   * - R12
     - ``set_max_delay -datapath_only`` is not an OpenSTA option, so the SDC
       would not load, and only the pointer buses were bounded.
     - moderate
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``
       on every crossing (pointers, data words, reset flags), no clock
       groups.
     - ``signoff run --early``, Gray-bus report
     - passed: early sign-off in CI; Gray buses 114.5 ps worst, 24.2 ps spread (``release_1_0``)
   * - R13
     - Flush beats on ``fab_snpr`` and victim beats on ``fab_req`` in the
       same cycle need four fabric ECC slices, and the plan had two.
     - moderate
     - Two slices on each inbound fabric channel.
     - ``+test=ecc``, ``+test=workload``
     - passed: ``ecc``, ``races``
   * - R14
     - At +300 ppm lane 0 drops a skip word and lane 1 keeps it. A lockstep
       read leaves lane 0 one word ahead until the next marker.
     - moderate
     - Skip words are removed per lane before each lane's deskew store,
       which aligns data words.
     - ``+test=ppm_skew``, RX unit bench at 12, 16, 20, 24
     - passed: RX unit bench, ``ppm_skew``
   * - S1
     - Deadlock through ``fab_req``. DMA write slots wait for flushes, a
       flush waits until an earlier victim of its line is accepted, the
       victim waits behind a PIO write that ``u_piobuf`` cannot take, and
       the PIO buffer waits for the partner's credits, which wait for the
       slice's posted credits, which wait for the write slots.
     - serious
     - ``fab_req_ready`` is low only in reset or with every victim slot
       busy. FILL, PIO_RD and PIO_WR go against credits that the fabric
       keeps (8, 8 and 64 lines), returned by ``fab_rsp``. A victim slot is
       freed by its memory write, which waits only for the memory port.
     - ``make model``, ``+test=credits_full``
     - passed: message model (counterexample with the rule taken out), ``races``
   * - S2
     - The device writes data line A, then flag line B. B's flush is
       answered first and B's memory write issues. The CPU fills B, sees the
       flag and reads A from its own cache, which A's flush has not reached.
     - serious
     - A DMA write line's data becomes visible to fills only after the
       flushes of all earlier DMA write lines have been answered. Flushes
       stay pipelined.
     - ``make model``, ``+test=races``
     - passed: message model, ``races``
   * - S3
     - A fill response for line A is accepted on ``fab_rsp`` but not yet
       installed when the FLUSH of a DMA write to A reaches the cache, which
       answers MISS. The fill then installs the old line and the CPU keeps a
       stale copy.
     - serious
     - The fabric answers a snoop of a line only after earlier victims of it
       are accepted and earlier fill responses for it are installed.
     - ``make model``, ``+test=races``
     - passed: message model, ``races``
   * - S4
     - After a lane reset the slice granted 32 posted credits while complete
       lines from before the link-down still held write slots, so the
       partner overran them. PIO reads outstanding at the link-down were
       never answered, and the fabric's PIO read credits leaked.
     - serious
     - The initial credits after a link-up are the free slots and entries.
       Outstanding PIO reads are answered with an error, incomplete DMA
       write lines are discarded, unsent completions dropped, and complete
       lines drain to memory.
     - ``+test=link_down``, ``+test=resets``
     - passed: ``link_down`` and ``resets``, seeds 1 to 100
   * - S5
     - A map write changes entry 9 while locked cache entry 1 holds its
       group. The completion is sent, the driver reuses the old page, and a
       DMA still translates through the old entry. A fill of the group that
       was reading the table at the time returns the old row too.
     - serious
     - A map write invalidates the matching cache entry, locked or not. It
       is issued only when translation is empty, so no fill is in progress.
       It takes effect before any later packet is translated and before its
       completion is sent.
     - ``+test=translate``
     - passed: ``translate``
   * - S6
     - At depth 16 with 12 words of skew, the earliest lane kept a skip word
       that the latest lane dropped, and the latest lane's pointer took 3 synchronizer
       cycles and a late strobe. The earliest lane needed 15 words of store
       and had 12.
     - serious
     - The store of each lane is ``EB_DEPTH - 1`` words. The deskew range
       stays ``EB_DEPTH - 4``.
     - RX unit bench at 12, 16, 20, 24, ``+test=ppm_skew``
     - passed: RX unit bench at all four depths, ``ppm_skew``
   * - S7
     - Deadlock in the transmit order. A PIO_RD at the head of the PIO queue
       waits for completion space, held by PIO read completions that wait
       for the flushes of earlier DMA writes. The writes are queued behind a
       DMA read line that waits for a read slot. The slots are held by DMA
       read completions that may not pass a PIO_WR accepted before their
       probe answer, and that PIO_WR waits behind the PIO_RD.
     - serious
     - As in PCIe, a PIO_WR may pass a PIO_RD that waits for completion
       space. A PIO_RD never passes an earlier PIO_WR, and writes and reads
       each keep their own order. Waiting reads sit in a queue of 8 in
       ``tx_packet``, one for each PIO read credit of the fabric.
     - ``+test=ppm_skew`` seeds 74, 81, 101 and 168, and a sweep of seeds 1
       to 200 of ``ppm_skew``, ``dirty_pio``, ``workload``, ``races`` and
       ``credits_full``
     - passed: the four seeds and seeds 1 to 100 of the five runs

   * - T1
     - A poisoned word with one further flipped bit. With the poison
       pattern 8'h03 the syndrome matches a single-bit column at 52 of the
       72 positions, so the word is corrected and returned as good data.
     - serious
     - The ECC generator chooses the pattern by searching every nonzero
       even syndrome. All ones is the best: 16 positions (data bits 0, 5,
       20, 21, 36, 46, 52, 55 and 56 to 63) are still miscorrected, and
       every other position reads as uncorrectable.
     - ECC self-test (``model/test_ecc.py``), ``+test=ecc`` with poisoned
       memory words filled and read by DMA, alone and with one further
       error
     - passed: 16 of 72 miscorrected, every other position flagged.
       ``ecc``: data bits 0 and 60 corrected, data bit 1 and check bit 2
       still poisoned at ``fab_rsp`` and on the link
   * - T2
     - The fill cancel and repeat of ``translate`` cannot trigger, because
       a configuration request waits until translation is empty, so no
       test can reach it.
     - minor
     - Removed. A map write never meets a fill in progress, which an
       assertion in ``translate`` checks.
     - ``+test=translate``, coverage
     - passed: ``translate``
   * - T3
     - The queued PIO stream took 12.78 core cycles a line. Each queued
       line was fetched alone (mask read, four row reads, data back) in 9
       cycles, and during a burst the writes took every port cycle, so only
       the first line cut through.
     - serious
     - As in R7. A queued line's credit is returned once its rows are read,
       so a credit reused at once can no longer overwrite unread rows.
     - ``+test=workload``, ``+test=credits_full``
     - passed: 9.00 against 9.25, and 5.33 against 5.41
   * - T4
     - The link falls while a PIO line is on its way in ``tx_packet`` (a
       direct line, or a queued line in its mask read). The line later steps
       the send pointer without using up the skip count loaded at the
       link-down, so after link-up the first queued line is skipped: never
       sent, yet answered done.
     - serious
     - The skip count falls with every step of the send pointer.
     - ``+test=link_down``, with a link-down during a direct line and
       during a mask read, each followed by a PIO burst
     - passed: seeds 1 to 20; the earlier ``tx_packet`` fails all 20
   * - T5
     - Control mutant 109 survives every run. It holds ``u_tx_packet.idle``
       low in the link-down branch, so ``drop_read_line`` is never set.
     - none
     - None. The mutant is equivalent at the ports, as shown below.
     - ``+test=link_down`` and ``+test=resets``, seeds 1 to 50, on the RTL
       and on the mutant
     - passed: both pass all 100 runs with identical port traces. The
       mutant acts in 18 ``resets`` seeds and in no ``link_down`` seed
   * - T6
     - Full-line PIO writes at one beat a cycle against DMA writes and
       one-line DMA reads at the link rate. A DMA read line leaves only when
       ``$signed(pio_passed - read_line_pio_mark) >= 0`` on 7 bits, where
       the mark is ``pio_write_count`` at its probe answer. PIO lines can
       take the transmitter while read lines wait, for instance for four
       free payload words, so 64 or more PIO lines can leave after a queued
       line's mark. The line
       then reads as waiting for PIO writes until the counters wrap, and for
       good once the PIO writes stop. In seed 4 the head read slot holds
       mark 25 from cycle 9929 while ``pio_write_count`` and ``pio_passed``
       are both 24, every PIO write has been answered, and no completion
       leaves for 20000 cycles. Earlier in the run another read line waited
       at least 279 cycles with mark 89 against a count of 88. Between two
       read lines sent in that seed, 126 PIO lines left while a read line
       was offered. In 81 of those cycles it read as unordered and in 65 it
       lacked four free payload words.
     - serious
     - No arbitration bounds the PIO lines that pass a waiting read line,
       because a line waiting for memory data or behind the head is not
       offered at all. Each read slot now keeps a flag, set when
       ``pio_passed`` steps onto its mark and cleared when the mark is
       written, and the line is ordered while the flag is set or the
       compare is at or above zero (plan, "Read completions behind PIO
       writes"). The order rule and the timing of the first ordered cycle
       are unchanged.
     - ``+test=pio_stress +seed=4`` in the bench runs, and seeds 1 to 20
       of ``pio_stress`` with and without ``+stress_stall``
     - passed: all 40 ``pio_stress`` seeds, and seeds 1 to 20 of
       ``races``, ``link_down``, ``dirty_pio``, ``credits_full`` and
       ``workload``. Before the fix seeds 4, 5, 8, 12, 15, 18, 19 and 20
       hang, and 15 of 20 with ``+stress_stall``

The reviews also checked these and found them within budget: pin counts per
edge (302 north, 577 west, 639 south, over six tracks a pin), the port
budgets at the slow corner with OCV and uncertainty, the SRAM read stage and
both one-cycle ECC stages, and the instance ceiling. IR drop and the SLVT share
could not be judged from the plan. They were left to the sign-off run, where
``release_1_0`` meets both (2.36% drop, 5.1% SLVT).

We also checked that ``fab_req`` never holds a FILL, PIO_RD or PIO_WR beat
while a victim slot is free. Before the fabric model failed on such a cycle,
``workload``, ``races``, ``dirty_pio`` and ``credits_full`` at seeds 1 to 20
held none in 496,398 core cycles. With the check in place, all ten runs at
seeds 1 to 20 hold none either (eight seeds then hang in the PIO stress as in T6),
and neither does the PIO stress phase with or without DMA reads and memory
stalls. The holding queue of PIO beats never
held more than 2 of its 4 beats there, though the two mask rows that may
wait for the port were both in use. A copy of the RTL that gives the PIO
side the mask port one cycle in eight fails the check in ``workload``,
``dirty_pio`` and ``credits_full``. Its longest stretch in ``workload`` is 20
cycles, so the earlier 24-cycle limit alone does not catch it.

Control mutant 109
------------------

``tx_packet`` drops the DMA read line at the head of ``dma_engine`` while
``link_ok`` (``link_up && tx_up``) is low. The mutant removes that drop. We
find it equivalent at the ports for these reasons:

* ``link_up`` is registered from the alignment and ``tx_up``. So
  ``link_ok`` falls together with ``link_up`` (cycle T+1 below), or one
  cycle ahead of it when ``tx_up`` falls (cycle T).
* At the end of the first cycle with ``link_up`` low, ``dma_engine`` sets
  ``read_discard`` on every busy read slot whose line has not been
  presented. A DMA read line that has no read slot yet carries a discard
  mark, set in every cycle with ``link_up`` low, from the line register of
  ``rx_packet`` through ``translate`` and the stage of ``dma_engine``
  into its slot's ``read_discard``. From T+2 on, ``completion_valid`` is low for such a line and
  ``read_drop`` frees it, one slot a cycle.
* The lines that ``tx_packet`` would drop at T and T+1 are therefore dropped
  by ``dma_engine`` instead. ``link_ok`` is low in both cycles, so
  ``choose_read_line`` cannot send them first, and the discard flag does
  not depend on how long the link stays down.
* Only the release of the read slots and their line table entries moves,
  by one or two cycles. A DMA read line that waits for a read slot at the
  link-down may take it that much later, which moves its probe and memory
  read. Its completion is dropped either way. The specification fixes no
  cycle for those commands, and read slots do not enter the credits sent
  with ``init``, so no check can tell the two designs apart.

Before those marks, a line that waited for a read slot across the
link-down took its slot unmarked once the link was up again, and its
completion was sent. The mutant behaves the same there, so the argument
above held only for lines that took a slot while the link was down. The
``port_rules`` run sends 48 read lines against the 32 slots at a lane reset
and at a transmit reset, and fails on the earlier RTL.

We ran seeds 1 to 50 of ``link_down`` and ``resets`` on the RTL and on the
mutant, and logged every transfer at the core ports and every transmit
lane word. The 200 runs pass, and each mutant trace equals the RTL trace of
its seed. ``drop_read_line`` is never set in ``link_down``. In ``resets`` it
is set 22 times in 18 seeds. Seed 12 of ``resets`` has a transmit reset
(``tx_up`` falls in cycle 2673, ``link_up`` in 2674):

====== ==================================== ==============================
Cycle  RTL                                  Mutant
====== ==================================== ==============================
2673   ``drop_read_line``, slot 10 leaves   slot 10 offered, not taken
2674   ``drop_read_line``, slot 11 leaves   slot 10 offered, not taken
2675   ``read_drop`` of slot 12             ``read_drop`` of slot 10
2676                                        ``read_drop`` of slot 11
2677                                        ``read_drop`` of slot 12
====== ==================================== ==============================
