Repairs after release 1.0
=========================

``repairs`` is the layout of release 1.0's flow on the RTL with eight
functional repairs, with the TX outputs timed in the window that the
documents promise, and with the deskew range judged at the pins. Three
layouts were built on the way. Each was rebuilt from synthesis.

Causes and fixes
----------------

Eight functional faults of release 1.0 were mended in the RTL, each with a
check in the new ``port_rules`` run, which fails on the RTL of release 1.0:

* A PIO_RD took its length from corrected data although its check bits are
  not checked. Beats that are not checked inputs now pass uncorrected on
  ``fab_req`` and ``fab_snpr``.
* The deskew aligned any skew that fitted its store. It now drops an
  attempt whose lanes lie more than ``EB_DEPTH - 4`` words apart, judged
  at the pins (see below).
* A dropped DMA_RD or PIO_RD skipped its length in words. It now skips none.
* A DMA read completion could wait behind any number of PIO writes. It now
  takes its turn once it is ordered, whether or not its payload words are
  free.
* Two per-slot clears in ``dma_engine`` were overridden by a whole-vector
  assignment later in the same block, so a read slot that once met a
  victim never wrote dirty probe data back.
* A victim's memory write could overtake the memory read of an earlier,
  answered DMA read of its line. Such a read slot is now marked, and no
  victim write starts while a slot is marked.
* DMA read lines on their way between the receiver and a read slot at a
  link-down were not marked for discard. Each stage now carries a mark.
* A TX reset alone left the lanes aligned, so the link came back in the
  middle of a partner's packet. Alignment is now dropped while the
  transmit side is down.

The TX outputs were timed at ``-max 400`` and ``-min 50`` against
``tx_clk``, which allows data up to 600 ps after the clock, and the TX tree
had been lengthened by nine root buffers (306 to 313 ps at SS) to meet hold
at the TX pins in scan shift against the mean of all six trees. The
constraints now give ``-max 600`` and ``-min -50``, the shift constraints
put a test clock of its own on ``tx_clk``, and the root buffers are gone.

The first deskew repair counted the skew in the earliest lane's store,
which measures it after the elastic buffers. In ``port_rules`` lanes in
phase at exactly 9 words were accepted in 6 of 9 seeds, and 8 words
refused in one. Each elastic buffer now reports its fill, and the deskew
compares the words each lane's write pointer has taken since its ALIGN.
The bench's own restart of the lanes at a clock edge also let lanes start
one word apart, which was mended in the bench. ``port_rules`` then passes
on seeds 1 to 12.

The layout with that deskew started at 48.55% utilization, outside the
0.5 point that the floorplan check allows around 48%, because the victim
hold kept a flag and a slot number in each of the 32 victim slots (192
flops). The hold moved into one mark per read slot, and ``repairs`` starts
at 48.34%.

Results
-------

================================ ============ ============ ============
Figure                           release_1_0  first        repairs
                                              repair
================================ ============ ============ ============
Synthesized cells                112,801      113,890      113,070
Starting utilization             48.19%       48.55%       48.34%
Setup, core_clk, SS (sign-off)   +72.0 ps     +40.8 ps     +80.8 ps
Hold, FF (sign-off)              +6.2 ps      +7.5 ps      +8.2 ps
TX clock to pin, slowest, SS     459 ps       261 ps       288 ps
tx_clk insertion, SS             296 to 310   not run      140 to 147
core_clk skew / insertion, SS    49.5 / 301.7 not run      54.7 / 330.6
Gray buses, worst / spread       114.5 / 24.2 not run      118.5 / 15.4
SLVT share                       5.1%         not run      7.8%
Cells without fill and taps      136,655      not kept     139,645
Hold buffers                     11,563       not kept     13,067
Power at TT                      88.0 mW      89.2 mW      89.2 mW
================================ ============ ============ ============

"first repair" is the layout of commit ``0a35432`` (the eight repairs with
the store-count deskew), on which the whole sign-off command ran:
``SIGNOFF FAIL hds_slice: 27 passed; failed: bench, rebuilt, record; open:
goals``. The bench failed on ``port_rules`` seed 9 at the deskew boundary,
``rebuilt`` because the hand-off views of that layout were not committed,
and ``record`` because its figures were not recorded. The constraints audit
passed (clocks, sdc, constrained, exceptions, 2 h of the run), as did
slack, IR, DRC, LVS, equivalence, gate-level simulation, mutants and
coverage. The TX clock-to-pin figure of release 1.0 is its slow timing
model's. The others are the flow's, from the TX setup slack in the new
window after 30 ps of uncertainty (+109.3 and +81.7 ps).

On ``repairs`` the sign-off checks size, placement, slack, power, routing,
parasitics, corners and electrical passed, and all of the project's layout
checks passed (``make gray-bus clock-report slvt-share scan-shift reset-x
check-floorplan check-floorplan-routed check-timing-model check-abstract``
and their bad inputs). The slow timing model lies within 4.9 ps of flat
timing (a hold pin of ``fab_req_cmd``), against 0.7 ps before, inside the
5 ps tolerance. Global routing ends with 864 gcell edges over the adjusted
capacity, all with free tracks, detailed routing with no violation, and the
ECO stage found nothing to change.

Whole sign-off run
------------------

``make signoff SIGNOFF_FLAGS=--record`` on commit ``e9f5471``, in the
build of ``repairs``, 22:58 to 01:18::

  SIGNOFF OPEN hds_slice (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

Only the goal ``bench_line_cycles`` (5.35 against 4.0, in signoff/pending)
is open. All 13 project checks passed beside and after the command. IR
drop is 2.40% on VDD and 2.24% on VSS, the constraints audit passed with 41
exceptions covering 7,557 of 144,609 timed endpoints, and the run wrote its
figures to runs/signoff.csv. Mutants caught 28 of 30 and 19 of 20: besides
control mutant 109, mutants 6 and 13 survive, both in the logic that judges
the deskew range at the pins, and no run yet reaches them.

Not checked here
----------------

The boundary of the deskew range is exact only for lanes in phase at
whole-word skews. A skew between ``EB_DEPTH - 4`` and ``EB_DEPTH - 3``
words can go either way, and on silicon the lanes' clock insertion and
pointer flight can misjudge a skew within about 0.6 words of either limit
until a later align set. The slow fault of a release run was not planted.
