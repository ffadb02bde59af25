Other draws of the sign-off's samples
=====================================

The sign-off command draws samples: its DRC check runs the deck on 178 of the
die's 888 windows, and its mutant check draws 30 mutants over all modules and
20 in control logic. Other draws were run on each revision, each with its
own output folder: the mutant draw and DRC seeds 2 and 3 before the release
run, on the layouts of commit d00ab37 (Rev B) and flow commit 9ed4fe9 (Rev
A), and DRC seeds 4 and 5 while and after the release run, on its layouts.

Mutants
-------

``signoff run signoff/LEVEL.toml --only mutants --seed 2 -j 3`` passed on both
revisions, 28 of 30 over all modules and 19 of 20 in control logic, with the
same three survivors on both. Two got better tests (*Drongo-CE verification*,
*Draw with seed 2*), after which the same draw caught 29 of 30 and 20 of 20 on
both revisions, and the default draw on Rev A still passed with its two known
survivors. The third survivor, in the intake's descriptor-read arbiter, moves
an internal read by a cycle or two, which the interface leaves free; it stays
listed there.

=====================  ====================  ====================  =================
draw                   Rev A                 Rev B                 survivors
=====================  ====================  ====================  =================
seed 2, old bench      28/30, 19/20, PASS    28/30, 19/20, PASS    11, 16, 106
seed 2, new bench      29/30, 20/20, PASS    29/30, 20/20, PASS    11
default, new bench     28/30, 20/20, PASS                          21, 29
=====================  ====================  ====================  =================

DRC
---

``signoff run signoff/LEVEL.toml --only drc --seed N -j 3`` (or ``-j 2`` or
``-j 4``), each run on the level's final GDS:

=======  ===============================  ===============================
seed     Rev A                            Rev B
=======  ===============================  ===============================
1        PASS in the whole run (139,571   PASS in the whole run (139,576
         markers in 15 unjudged rules)    in 15)
2        PASS (139,978 in 17)             PASS (139,988 in 17)
3        PASS (141,894 in 16)             PASS (141,920 in 16)
4        PASS (142,744 in 17)             PASS (142,755 in 17)
5        PASS (141,904 in 16)             PASS (141,912 in 16)
=======  ===============================  ===============================

Seeds 2 and 3 ran on the layouts named above; each draw took 73 to 88
minutes at three or four jobs beside the other runs of the day. Seeds 4 and
5 ran on the layouts that the release run built from commit 5db6e79 (record
*Release 1.0*), whose figures equal those of the earlier layouts. Rev A's
seed 4 ran at two jobs beside the release run, in a memory control group
of 7.5 GB, and took 46 minutes. The other three draws ran side by side at
four jobs each after the release run had ended, and took 28 minutes each.
Three earlier starts of them were killed when the release run needed the
memory, and are not counted. With these, the four further seeds planned for
each revision before the release have all run. Each draw picks its 178
windows on its own, so the five draws together cover fewer than five times
178 different windows; how many they share was not counted.

No judged marker was found in the draws that ran. The markers that the
command counts but does not judge lie in the rules that stock blocks break
too.
