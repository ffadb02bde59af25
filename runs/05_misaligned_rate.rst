Misaligned copies below 98% on W
================================

The bench's misaligned run judges W over a full-rate phase under the
interface's conditions (six streams, two copies outstanding each, copies of 4
to 16 KiB with misaligned source and destination and a release each, first
beats returned in runs of eight, no back-pressure). On commit fa1869b it fails
on every seed:

=====  =========  ==============
seed   W beats    W idle cycles
=====  =========  ==============
1      97.03%     209 of 7,045
2      97.34%     190
3      97.09%     205
4      97.30%     193
=====  =========  ==============

Each idle W cycle was matched, with a monitor bound to the design outside the
committed bench, to the drain operation five cycles earlier (209 of 209 on
seed 1). Seed 1 by cause:

============================================================  =====
cause                                                         idle
============================================================  =====
second read of a source beat split by a destination page      108
no grant: the stream that could use the cycle's bank had      49
none ready (next chunk not in the window, same bank again,
release waiting to retire)
last beat of a copy completes no block, then a flush          32
first beat of a copy completes no block                       15
other                                                         5
============================================================  =====

Diagnosis. Most of the loss is not a stall but work that the plan gives the
drain: one operation a cycle, and a misaligned copy needs more operations
than W beats. Per copy of the bench's mix (Monte Carlo over the bench's
ranges): 161.05 destination blocks and a release give 162.05 W beats, while
161.05 source beats, 2.50 page splits (10,240 / 4,096, and every page crossing
splits a beat because the rotation is never 0 here), 0.984 flushes and the
release give 165.54 operations. The bound is 162.05 / 165.54 = 97.90%, below
98% before any arbitration loss. By copy length the bound is 97.06% at 4 KiB,
97.74% at 8 KiB and 98.10% at 16 KiB.

Fixes tried. Letting a copy's last data operation emit the final partial block
itself, so that no flush follows, raised the run to 97.52 to 97.69% on seeds 1
to 4 with the other eleven runs passing, and lifts the bound to 98.19%; it was
not kept, because it still misses and its timing was not checked. Letting the
arbiter keep its last winner was worse (96.90% on seed 1).

Fix. The cause removed is the page split's second read: the first chunk's
slot already holds the whole 64-byte source beat, so one operation now drains
it and the second chunk's leading bytes start the next page's first block; if
the first read failed, the beat is taken from the second chunk's slot once
present, so each chunk reports only its own read errors. A copy's last data
operation also emits its final partial block, so no flush follows it. On
commit 0fdd316:

=====  =========  =========
seed   before     after
=====  =========  =========
1      97.03%     98.99%
2      97.34%     98.70%
3      97.09%     99.10%
4      97.30%     98.92%
=====  =========  =========

All twelve runs pass on seeds 1 to 4, the latency run stays at 9 cycles at
most, and synthesis grows by 0.73% (100,154 to 100,885 cells). With every run
passing, coverage and mutants could be measured for the first time:
99.9% of lines, 98.6% of branches, 27 of 30 mutants and 20 of 20 control
mutants caught (``make ci-bench``). The split and tail merges are rare
exceptions where two operations remain: a split in a copy's last beat, and a
copy that starts in a split beat of bank 1.
