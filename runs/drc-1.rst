drc-1: DRC beyond the sign-off sample
=====================================

Sign-off's DRC runs the kit flow's deck on a draw of each die's windows: 69
of the base's and the grade's 345, and 66 of the narrower revision's 330.
This run made further draws, found which windows each draw checks, and ran
the deck on every window of each die as our own check. It used the
layouts of release 1.4, rebuilt from commit 302ed78 and equal to it
(``make check-layouts``), on GDS files streamed without time stamps
(sha256 06b47f7f... base, 58b5d84e... narrower revision, d6c18ed1...
grade).

Which windows a draw checks
---------------------------

A draw's folder does not name its windows. Its report says how many the
deck ran on, and ``drc/windowK.gds`` holds the clip of each, so
``flow/drc_windows.py`` places every clip in the die's grid of windows of at
most 10 um (23 x 15 for the base and the grade, 22 x 15 for the narrower
revision). A clip holds the vias and wires that touch its window grown by
0.6 um, and whole cells. The window is the one whose grown box holds all
of the clip's vias, and where several do, the one that contains the most
shapes. Every clip of every draw was placed this way, none was left
undecided, and no two clips of a draw fell in one window.

The draw favours the dense logic. Each draw was screened by starting it,
waiting for its clips and stopping it before the deck ran
(``flow/drc_screen.sh``), for seeds 3 to 40 and the sign-off run's own
draw on each die. In those 39 draws 75 of the base's windows were never
drawn and 74 once, 71 and 82 on the grade, 71 and 74 on the narrower
revision. Times each base window was drawn (column 0 is the west edge)::

  14   1  .  1  5  .  1  1  2  .  1  1  2  .  .  1  .  1  1  3  1  2  .  .
  13   1  .  2 16  2  .  1  .  1  2  .  1  3  .  .  .  .  3  .  .  .  4  .
  12   1  1  .  6  1  1  2  1  3  1  3  .  1  .  1  .  7  1  1  .  .  1  .
  11   1  1  1  1  1  2  .  .  .  .  1  1  .  2  1  .  5  1  .  3  1  2  2
  10   1  2  .  3  1  4  3  2  3  3  3  .  1  1  .  1 11  3  1  5  .  .  .
   9   1  1  .  .  . 23 33 19 18  4 15  3  .  4 10  1 30 23  .  1  1  .  .
   8   2  3  1  2  1 21 28 31 20  1 22  .  . 13 32 17 31 11  1  .  6  .  .
   7   3  3  5  5  4 23 29 34 19  1 23  5  2 30 31 24  6  .  1  .  2  3  .
   6   1  2 14 11  . 14 25 32 19  2 30 21 16 28 32 32 18  4  1  4  .  .  .
   5   1 17 25 25 24 28 31 36 29 25 28 30 28 19 19 18 26 22 16 21 15 15  2
   4   .  1  6 13 15 28 28 28 21 19 21 23 19  2  2  .  4 33  4 19 22 23  4
   3   1  2  1  . 12 23 25 23 12 21 22 20  6  .  1  1 12 20  . 18 23 21  1
   2   3  1  2  . 18 24 15 17  8 10 26 18  1  1  .  1 10 30  1  5 23 16  3
   1   3  3  .  2  8 22  5  .  3  7 18  1  2  2  .  2  5 16  1  .  2  1  9
   0   1  .  4  9 19 27  8  3  .  2  3  2  1  1  .  .  1  3  2  1  2  2  .
       0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18 19 20 21 22

A window drawn once in 39 draws would need about 178 draws to be missed by
all with less than 1% chance, and a draw takes about 36 core-minutes, so
covering every window by draws is out of reach. The sweep (``make
drc-sweep``) makes four draws a die, picked by ``flow/drc_seeds.py`` from
the screens as the seeds that add the most windows to the sign-off run's
own draw: 15, 28, 10 and 6 on the base (159 windows with the own draw),
15, 29, 8 and 18 on the grade (160), and 8, 13, 10 and 15 on the narrower
revision (150). The record release-1.5 has their verdicts and
``make drc-windows`` lists the windows of each.

Every window, by our own check
------------------------------

``make drc-full`` cuts each die into all of its windows, grown by 1 um and
flattened, and runs the kit flow's deck on each clip on one thread (a
run-time copy of the deck with its thread count changed). Only markers
that touch the window itself count, so none made by the cut at a clip's
edge does. They are judged against the 16 rules that sign-off's draws
leave unjudged, which its ``violations.txt`` names and its note counts.
Where both ran, on base window 7,7 of seed 2, the own check gave the same
markers in every rule as sign-off's clip of that window.

A whole-die run of the deck had been tried first. In its hierarchical mode
one rule ran for over 25 minutes at 12 GB on the base and was stopped, and
in tiles of 20 um one rule ran for 14 minutes, so both were given up.

::

  check-drc-full-umq_filter: PASS, 345 of 345 windows, no marker in a rule that sign-off judges, 187336 in the 16 rules that it leaves unjudged, 124 of ACTIVE.LUP.1 left to the whole die
  check-drc-full-umq_filter_narrow: PASS, 330 of 330 windows, no marker in a rule that sign-off judges, 178221 in the 16 rules that it leaves unjudged, 108 of ACTIVE.LUP.1 left to the whole die
  check-drc-full-umq_filter_fast: PASS, 345 of 345 windows, no marker in a rule that sign-off judges, 187319 in the 16 rules that it leaves unjudged, 124 of ACTIVE.LUP.1 left to the whole die

The rules were read from the draws base seed 2, grade seed 2 and narrower
revision seed 8 (``signoff run ... --only drc --seed N``, each SIGNOFF
PARTIAL with drc passed, 0 violations). On the base the 345 windows took
19 minutes on 8 cores.

No marker was found in a rule that sign-off judges, so no layout changed.

The latch-up rule
-----------------

ACTIVE.LUP.1 looks 30 um around each device for a tap of the other kind.
A clip has 1 um of margin, so each window that holds no tap column flags
every device in it, as a polygon over the whole clip (124 on the base, two
a window in the columns between tap columns). The rule needs the whole die.
``make drc-full-lup`` runs a run-time copy of the deck with every layer and
only that rule, but in its hierarchical mode it had not ended after 81
minutes at 34 GB on the base and was stopped. The rule is therefore not
checked on our side. The flow places the taps 25 um apart in every row
(``tap_distance`` in ``flow/umq_filter/setup.tcl``), inside the rule's
30 um, and sign-off's drc check holds every row cell between taps.

Bad inputs
----------

``tests/cases/drc-windows-clip-missing.sh`` takes one clip out of a copy of
a draw, and ``drc-windows`` fails (68 clips, the report says 69).
``tests/cases/drc-full-judged-marker.sh`` moves one marker of window 7,7
into M2.A.1, and ``check-drc-full-umq_filter`` fails (1 marker in a rule
that sign-off judges). Both were run with the seed 2 draw standing in for
the sweep's draws.

Not checked
-----------

- ACTIVE.LUP.1 on the whole die, as above.
- The narrower revision's windows were cut and checked by the script
  before its latch-up entry was added. That entry only changes the judging,
  which was run with the committed script.
- Some screens were first placed by an earlier rule, which left a few
  clips undecided. Those screens were made again and placed by the
  committed rule, and the seeds were picked from those.
