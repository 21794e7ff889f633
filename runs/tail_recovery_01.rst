==================================================
Tail recovery 1: IIR canceller lock after a burst
==================================================

1. Cause
========

The tail subtraction of word w uses the IIR state of word w - 15, and that
state is built from the block's own decisions (datasheet, sections 3.3 and
3.7). A burst of samples that do not come from the line, such as four words
of +63, fills the state with decisions that the line never sent. At full
cancellation (largest lookahead coefficient 31) a state error of about
64 x 4096 / 31 = 8,460 moves the subtracted tail by half an eye, and four
words of +63 put in about 4 x 16 x 192 = 12,288. Fifteen words later the
decisions go wrong the other way, and they keep driving the state for
another 15 words after it has come back, so it overshoots past the other
edge. The loop then settles into a swing of about 23,000 either way, with
close to half of the symbols wrong, and stays there.

The loop returns to correct decisions when the lookahead coefficients are
small enough. The bound is on the coefficient itself, not on the share of
the tail that is cancelled, and it was found at a largest coefficient of 27
for a lane with 16 ADC codes per level. A lock is cleared without a core
reset by holding the IIR shift at 0 for at least 16 accepted words, or by a
mode change to NRZ and back.

2. Lane and method
==================

All figures come from the bit-exact word-level model driven by
model/tail_recovery.py at commit bc4f5a4, with the script as committed with
this record. The lane is defined as follows.

- Symbols are random PAM4 levels -3, -1, +1 and +3, and each is worth 16
  ADC codes a level, so the levels sit at -48, -16, +16 and +48.
- The tail of a symbol at a delay of d samples (d at least 1) is its
  amplitude times g rho^d, with rho = (1 - 2^-8)^(1/64), so the tail decays
  by 1 - 2^-8 a word. Gaussian noise of 1 code RMS is added, and the sum
  is rounded and saturated to 7 bits.
- The block has its reset values except PAM4, k = 8 and the lookahead
  coefficients. FFE_TAP[2] is 64, the DFE taps are 0, the thresholds are
  -128, 0 and 128 and adaptation is off.
- Coefficient a_j (LA[t] byte q, j = 4t + q) is round(f x 16384 g
  rho^(960 + j)), which cancels the tail beyond 15 words exactly at f = 1
  (31 at g = 0.002). The script stops with an error when a coefficient
  exceeds 127. It was seen to stop on ``--fractions 5`` (coefficient 154)
  with exit status 1.
- A burst replaces the ADC samples of 1, 2, 4, 8 or 16 words with +63,
  with -63 or with random codes over the full range. The line goes on
  sending underneath, so the channel tail is unaffected.

The model numbers accepted words only, and the symbols depend on the
stream of accepted words alone (datasheet, sections 3.3 and 3.8). The lane is
therefore defined on the continuous sample stream, and the 17% of cycles
with ``adc_valid`` low carry no samples and have no effect on any figure.
No cycle-level run was made.

Decision j of word w is compared with the symbol sent at sample
64w + j - 2, because the main cursor is on tap 2. The two decisions of
word 0 that stand for samples before the stream are skipped. In the sweeps
a wrong decision is one that differs from the undisturbed lane with the
same seed and f, which equals the symbol error count wherever the
undisturbed lane is error-free (every lane at g = 0.001 and 0.002). The
recovery time is the number of words from the end of the burst to the last
wrong decision, and a lane counts as recovered when 200 words without a
wrong decision follow within 3,000 words of the burst. A time of 1 means
that only the first two decisions after the burst, which decide burst
samples, were wrong. Each sweep lane is warmed up for 1,000 words, and
five seeds are run for every case.

The default run made every table below except where a table says
otherwise:

::

    cd model && python3 tail_recovery.py

It took 215.4 s of wall time with 4 processes.

3. The starting case
====================

The case to reproduce was a lane that had no symbol error in 2,000 words,
then took four words of +63 and stayed at a symbol error rate of 0.45 to
0.47 for 8,000 words, with IIR_STATE between about -22,132 and +20,366. The
same lane was quoted at about 0.9% without coefficients, and it did not
lock at 0.9 and 0.75 of the coefficients. The following table gives the
model's result per 1,000-word block after the burst.

====  ====  ======  =========  =======  =======  ========  =======  =======
f     Seed  Errors  SER first  SER min  SER max  SER last  S min    S max
            before
====  ====  ======  =========  =======  =======  ========  =======  =======
1.00  1     0       0.4561     0.4533   0.4656   0.4533    -21,523  +23,315
1.00  2     0       0.4588     0.4576   0.4644   0.4586    -23,466  +22,590
1.00  3     0       0.0079     0.0000   0.0079   0.0000    -9,993   +15,718
1.00  4     0       0.4562     0.4559   0.4657   0.4657    -21,401  +24,601
1.00  5     0       0.4532     0.4532   0.4654   0.4595    -20,721  +22,585
0.90  1     0       0.0165     0.0000   0.0165   0.0000    -10,428  +11,516
0.90  2     0       0.0837     0.0000   0.0837   0.0000    -14,194  +14,153
0.90  3     0       0.0031     0.0000   0.0031   0.0000    -9,993   +15,718
0.90  4     0       0.0299     0.0000   0.0299   0.0000    -8,801   +16,301
0.90  5     0       0.1365     0.0000   0.1365   0.0000    -12,333  +17,054
0.75  1     0       0.0028     0.0000   0.0028   0.0000    -10,428  +11,516
0.75  2     0       0.0125     0.0000   0.0125   0.0000    -10,904  +11,502
0.75  3     0       0.0007     0.0000   0.0007   0.0000    -9,993   +17,647
0.75  4     0       0.0009     0.0000   0.0009   0.0000    -7,144   +16,301
0.75  5     0       0.0030     0.0000   0.0030   0.0000    -6,617   +13,559
====  ====  ======  =========  =======  =======  ========  =======  =======

The case reproduced in four of five seeds. The locked rate was 0.453 to
0.466 in every block, and the state swung somewhat wider than quoted. Seed
3 did not lock, so the same burst does not always lock the loop. With
LA = 0 the rate over words 1,000 to 10,000 was 0.79% on average (0.05% to
1.52% per seed), against about 0.9% quoted.

4. Limit on the coefficients
============================

The following table gives the sweep of f at g = 0.002 over 15 bursts
(three kinds, five lengths) and five seeds. No undisturbed lane had a
symbol error.

=====  ===========  =========  ========  ==================================================
f      Largest a_j  Recovered  Longest   Not recovered in 3,000 words
                               (words)
=====  ===========  =========  ========  ==================================================
0.50   15           75/75      130
0.60   19           75/75      136
0.70   22           75/75      125
0.75   23           75/75      136
0.80   25           75/75      233
0.85   26           75/75      331
0.88   27           75/75      475
0.90   28           75/75      2,140
0.95   29           69/75      2,607     +63 x4 1, x8 1 and x16 2, -63 x4 2
1.00   31           46/75      1,416     +63 x4, x8 and x16 5 each, -63 x4 4, x8 5, x16 5
=====  ===========  =========  ========  ==================================================

The rows for f = 0.55 and 0.65 lie within those around them. In this run
random bursts and one-word bursts recovered within 1 word at every f, and
two-word bursts of +63 or -63 within 122 words. Every lock came from a
burst of 4 words or more of one sign. Below f = 0.80 no recovery took
longer than 136 words, and from there the time grows steeply toward the
bound.

The following table gives the same sweep by largest coefficient for the
three tail sizes, over bursts of 4, 8 and 16 words of the three kinds and
five seeds (45 cases at g = 0.001 and 0.003, 75 at g = 0.002 with all five
lengths). Each cell gives f, the cases recovered and the longest recovery
in words.

=======  ======================  =====================  =====================
Largest  g = 0.001               g = 0.002              g = 0.003
a_j      (full cancel 15.4)      (full cancel 30.9)     (full cancel 46.3)
=======  ======================  =====================  =====================
24       1.55, 45/45, 121        n/a                    0.52, 45/45, 333
26       1.68, 45/45, 324        0.85, 75/75, 331       0.56, 45/45, 501
27       1.75, 45/45, 956        0.88, 75/75, 475       0.58, 45/45, 571
28       1.81, 39/45, 2,592      0.90, 75/75, 2,140     0.60, 45/45, 787
29       1.88, 18/45, 1,803      0.95, 69/75, 2,607     0.63, 45/45, 2,153
30       1.94, 15/45             n/a                    0.65, 45/45, 2,637
31       2.01, 15/45             1.00, 46/75, 1,416     0.67, 30/45, 2,649
=======  ======================  =====================  =====================

No fixed fraction of the tail holds across g. Every case recovered at a
largest coefficient of 27 or less for all three tails, which is f = 1.75,
0.88 and 0.58, and the first lock came at 28 (g = 0.001), 29 (g = 0.002)
and 31 (g = 0.003). The lanes at g = 0.003 are not error-free at these f
(59 to 241 errors in 965,120 symbols at coefficients 24 to 28), and their
uncancelled tail appears to help the loop out of the swing, so they
tolerate coefficients up to 30.

A second run with ten seeds and a 6,000-word window checked the bound:

::

    python3 tail_recovery.py --parts sweep,gain,monitor --seeds 10 --window 6000 \
        --fractions 0.85,0.88,0.90,0.95 --gain-codes 26,27,28

The following table gives its result, in cases recovered and the longest
recovery in words.

=======  ==================  ==================  ==================
Largest  g = 0.001           g = 0.002           g = 0.003
a_j
=======  ==================  ==================  ==================
26       90/90, 323          150/150, 268        90/90, 371
27       90/90, 1,353        150/150, 652        90/90, 574
28       87/90, 5,243        150/150, 2,118      90/90, 787
29       n/a                 147/150, 5,421      n/a
=======  ==================  ==================  ==================

Every case with a largest coefficient of 27 or less recovered in both runs,
within 1,353 words. The rule for the datasheet is therefore a largest
lookahead coefficient of 27 (at 16 codes per level and k = 8), which is a
cancelled tail of at most 27 / 16384 = 0.00165 of the symbol amplitude per
sample at the lag of 15 words. A lane whose tail is larger than that keeps
the rest as residual interference.

5. IIR_STATE in normal operation and in lock
============================================

The following table gives the magnitude of IIR_STATE per word. The first
row holds the undisturbed lanes of the default run (one per seed, since an
error-free lane's state depends only on the symbols sent). The second
holds the state computed from the sent symbols alone over 199,000 words
for each of five further seeds. The third holds every word from 200 words
after a burst up to its last wrong decision, in all sweep runs.

==============  =======  =====  ======  ======  ======  ======
Words of        Count    50%    99%     99.9%   99.99%  Max
==============  =======  =====  ======  ======  ======  ======
healthy lanes   17,580   2,009  7,145   8,679   9,235   9,305
sent symbols    995,000  2,157  8,407   10,633  11,982  14,521
locked          525,637  9,935  19,725  23,154  25,865  26,737
==============  =======  =====  ======  ======  ======  ======

The following table gives the share of those words above a bound.

=======  =============  ============  ======
Bound    Healthy lanes  Sent symbols  Locked
=======  =============  ============  ======
8,192    3.0e-3         1.2e-2        0.604
12,288   0              4.7e-5        0.315
14,336   0              1.0e-6        0.147
16,384   0              0             0.054
=======  =============  ============  ======

A magnitude above 16,384 was never seen in normal operation with random
data, and about one read in 20 exceeds it in a lock, so repeated reads of
IIR_STATE find a lock quickly. A single read is not proof, because a burst
of 16 words drives the state to full scale (32,768) also in lanes that then
recover. The bound holds for random (scrambled) data and k = 8 only, since
a long run of one level drives the state to full scale in normal
operation.

6. Clearing a lock
==================

Four of the five seeds of the starting case lock at f = 1.00. Each was
cleared at six points 9 words apart, 300 to 345 words after the burst,
which gives 24 locked cases. The following table gives the result, counted
from the first word with k = 8 again (or PAM4 again). The last four columns
are the largest over the cleared cases.

=======  ==========  =======  ==========  =======  ======  =================
Write    Words held  Cleared  Last wrong  Wrong    Peak    Offset from
                              word        symbols  state   undisturbed state
=======  ==========  =======  ==========  =======  ======  =================
IIR = 0  1           7/24     71          651      11,748  1,932
IIR = 0  2           7/24     70          365      10,411  2,118
IIR = 0  4           8/24     63          469      9,525   1,990
IIR = 0  8           16/24    89          962      13,760  2,619
IIR = 0  14          24/24    63          168      8,116   2,331
IIR = 0  15          24/24    0           0        7,437   2,446
IIR = 0  16          24/24    0           0        6,954   2,042
IIR = 0  32          24/24    0           0        6,705   2,058
NRZ      1           24/24    0           0        6,817   1,974
NRZ      16          24/24    0           0        6,766   2,104
=======  ==========  =======  ==========  =======  ======  =================

Holding IIR = 0 for 8 words or fewer clears a lock only at some points of
the swing, and 14 words still leave up to 168 wrong symbols. The words
after the hold still subtract the tail of states from the lock, and their
wrong decisions build the state up again once k = 8 returns. A clear after
about one word, as described for the starting case, works only at such a
point. A run at eight points 7 words apart (``--parts clear --clear-offsets
0,7,14,21,28,35,42,49``) cleared all 32 locked cases at 15 words but left
13 wrong symbols in one of them, and none at 16 words. IIR = 0 must
therefore be held for at least 16 accepted words (L + 1) before k is
written again. Because both writes apply at W + 8, they must be performed
at least 16 accepted words apart, and an idle stretch does not count. A
mode change to NRZ and back restarts the state and the queue (datasheet,
sections 3.1 and 3.3), and it cleared every lock after one NRZ word, whose
symbols are lost.

After either clear the state rebuilds from the decisions, which now match
the undisturbed lane. The remaining offset from the undisturbed lane's
state (the last column, taken when the 200 clean words are complete) then
decays with the IIR itself, by about 2^-8 a word, because both states are
driven by the same decisions.

7. Not checked
==============

Only the word-level model was run, with no cycle-level emulation, bench or
RTL run. Adaptation, DFE taps, other thresholds, other noise levels, other
level sizes and shifts other than k = 8 were not tried, and the bound of 27
is expected to scale with the level size. Locks are lanes that did not
recover within the window, and some lanes near the bound recovered after
more than 5,000 words. Clearing was tried only at g = 0.002 and f = 1.00,
and not on a lane that was recovering or healthy. The IIR_STATE bound was
not checked with unscrambled data.
