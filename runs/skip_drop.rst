Read-side SKIP drop after an align set
=====================================

``skip_drop`` is the layout of the flow of ``repairs`` on the RTL with one
mend in the receive lanes. It was rebuilt from synthesis, with no change to
the constraints or the flow settings.

Cause and fix
-------------

The deskew of ``repairs`` judges a lane's span as the words it has read
since its ALIGN plus its elastic buffer fill. A SKIP word dropped on the
write side would be missing from that count, so ``lane_rx`` wrote every
SKIP word that arrived in the ``EB_DEPTH`` words after an ALIGN, and the
drop waited for the next skip set. The interface allows every skip set to
fall in that window, and then no SKIP word was ever dropped. With the
partner at +300 ppm and ``core_clk`` at exactly 17/16 of the word rate the
write pointer gains a word about every 3,300 words, and it overran the read
pointer. Requests and DMA write data were lost with the link up and no
protocol error counted.

A SKIP word that arrives in the hold while the fill is high is now written
with a drop mark, a new entry bit (``ENTRY_DROP``, 36 bits an entry). When
the elastic buffer reads a marked SKIP on a strobe, it reads one more word
in the next cycle without a strobe. The marked word is counted in the span
like any other, so the range judgement is that of ``repairs``. Outside the
hold the write side drops as before.

Tests
-----

Both benches gained a case with every skip set inside the hold, at +300 ppm
and the exact core clock. Each fails on the RTL of ``repairs`` (commit
``e5e94b2``) and passes on ``skip_drop``:

* ``+test=ppm_skew`` has a third part with align sets every 960 to 1000
  words, a skip set 1 to 8 words after each ALIGN and none elsewhere, skews
  from 0 to ``EB_DEPTH - 4`` and DMA and PIO traffic for 45,000 words. On
  ``e5e94b2`` it fails after 29,625 words with a probe out of order. The
  run takes 5.3 s.
* The RX unit bench has a long run (``+skips_after_align``) of 90,000 words
  at each depth. On ``e5e94b2`` the buffers overrun at word 28,900, 43,300,
  54,500 and 69,000 at depths 12, 16, 20 and 24. After the mend the fill
  peaks at 5 and each lane makes 110 read-side drops.

The unit bench also gained rounds at fractional skews, judged from the
pins. Lanes ``EB_DEPTH - 3`` words and a fraction apart never align, and
lanes ``EB_DEPTH - 4`` words and a fraction f apart align at about 1 - f of
17 core clock phases. That matches the count of lane clock edges before the
core edge that samples the write pointers, three core edges before the slot
with ALIGN on every lane. The interface's Receiver rule now gives that
precision.

The bench's clock generators had never applied the random lane and TX
phases, because the phase delay ran before the clocks' first value. They
now start at their phases, and the twelve runs pass.

Results
-------

The layout was built from synthesis in an empty build folder, on commit
``5e65f59``, with the flow, constraints and settings of ``repairs``. Its ECO
stage added one cell and resized one, and detailed routing ended with no
violation. The mend adds 52 flops (one entry bit in each of the 48 lane
entries and one drop flag a lane).

================================ ============ ============
Figure                           repairs      skip_drop
================================ ============ ============
Synthesized cells                113,070      113,264
Registers                        34,788       34,840
Starting utilization             48.34%       48.41%
Setup, core_clk, SS (sign-off)   +80.8 ps     +42.5 ps
Hold, FF (sign-off)              +8.2 ps      +8.8 ps
Setup after the ECO stage (flow) +69.1 ps     +35.0 ps
TX clock to pin, slowest, SS     288 ps       261 ps
core_clk skew / insertion, SS    54.7 / 330.6 40.6 / 290.5
Gray buses, worst / spread       118.5 / 15.4 131.0 / 34.8
SLVT share                       7.8%         4.3%
Cells without fill and taps      139,645      138,078
Hold buffers                     13,067       12,212
Global-route edges over capacity 864          1,146
Power at TT                      89.2 mW      88.6 mW
Static drop, VDD / VSS           2.40 / 2.24% 2.41 / 2.22%
================================ ============ ============

The setup margin halved, but its worst path (``u_dma_engine.read_head`` to
``running_address[18]``) has nothing to do with the receive lanes. The
layout was placed and its trees built anew, and paths of the DMA engine
lead both layouts. The global-route edges over the adjusted capacity all
have free tracks, as before. The TX clock-to-pin figure is the flow's,
from the TX setup slack after 30 ps of uncertainty (+108.7 ps).

Whole sign-off run
------------------

``make signoff SIGNOFF_FLAGS=--record`` on commit ``5e65f59``, from an
empty build, ran the layout and hand-off views from 04:33 to 04:55 and the
command from 04:55 to 07:03, of which its single-thread audit of the
constraints took 2 h 1 min::

  PASS  slack        42 of 42 items passed, 1140 s
  PASS  ir           2 of 2 items passed, 1708 s
  PASS  mutants      2 of 2 items passed, 2625 s
  PASS  sdc          25 of 25 items passed, 7237 s
  OPEN  goals        2 of 3 items passed, 0 s
  SIGNOFF OPEN hds_slice (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

Only the goal ``bench_line_cycles`` (5.35 against 4.0, in signoff/pending)
is open. The 13 project checks beside and after the command passed. The
constraints audit counted 41 exceptions over 7,565 of 144,817 timed
endpoints. The hand-off views built from the layout were equal to the
committed ones (``rebuilt``, 9 of 9), because the mend moved no pin. The
run wrote its figures to runs/signoff.csv.

Mutants caught 28 of 30 and 19 of 20 in that run. Mutants 6 and 13, in
the logic that judges the deskew range, survived as they did on
``repairs``. ``port_rules`` now makes each lane in turn late and early,
at one rate and at +300 ppm with the skip set just after each ALIGN, and
sweeps the ALIGN through every buffer position. ``signoff run --only
bench,coverage,mutants`` on commit ``c1e2b31`` then caught 30 of 30 (one
more proved equivalent) and 19 of 20, with control mutant 109 the only
survivor.

A second ``make signoff`` on commit ``4967d46``, in the same build, ran the
command from 07:15 to 09:13 and the hand-off SDC checks until 09:20::

  PASS  mutants      2 of 2 items passed, 2499 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF OPEN hds_slice (not signed off): 30 passed; open: goals; not applicable: frozen, antenna, levels

Its mutants and gate-level runs include the new ``port_rules`` checks, and
its record check found the figures of the first run again. The
integration notes were merged while it ran, and no check reads them.
