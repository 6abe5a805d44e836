r18: a short head that waits without stopping the writer, flag beats, run X routed and run Y
==========================================================================================

Long packets with a short packet behind each
--------------------------------------------

At 2d8d00a a bonded pair that sends a generic short packet after every
long one still lost words. The token that ends the long packet carries
the short header, which needs a writer entry of its own, because an
entry gives at most one descriptor and one drop pulse. The pool writer
held the head for a cycle with ``in_ready`` low, and the next long
header, which follows a short packet and has no end to ride on, is a
token of its own. A pair of 26 and 4 bytes then cost the writer six
cycles against the 5.24 cycles in which the pair brings its nine link
words. The rate run's new mixes (long packets of 23 to 64 bytes, each
followed by one or two short packets, 150 groups on pair 1) failed 13
of 19 on 2d8d00a:

.. code-block:: text

   26 bytes + 1 short: 164 of 302 packets sent, COUNT2_5 +17, worst latency 42 cycles
   33 bytes + 1 short: 168 of 302 packets sent, COUNT2_5 +14, worst latency 43 cycles
   57 bytes + 2 short: 340 of 452 packets sent, COUNT2_5 +10, worst latency 45 cycles

The waiting head now sits in its register without stopping the next
token (3bae8b9). No packet is open behind it, so the next token can only
bring another short or over-limit head, which takes the register as the
waiting one enters the queue, or a long head, which needs no entry.
Every token therefore costs the writer one cycle. With that, all 47
mixes of the rate run pass, and the new ones reach their first PPI word
within 29 to 36 cycles.

A cut packet counted only when words follow
-------------------------------------------

A misalignment set deskew's pending ``cut``, which rode on the pair's
next beat. When the pair carried only idle words and align pairs after
it, the cut packet's malformed count, its IRQ_STATUS bit and the return
of its blocks waited for the next packet. The misalign run's new case
(a lone align word among the last 2 to 12 words of a long packet, then
10 us of idle words and align pairs, on both pairs and both sides) read
COUNTk_3 at +0 at 1 us and 10 us on 2d8d00a. Deskew now offers a flag
beat, with idle kinds and no words, when a cut or a lost flag is pending
and no word beat is offered, and the case reads +1 at both times. A
lost flag on an unbonded link that was popped with an align word gets
the same beat.

=====================================  =======================  =======================
Bench                                  2d8d00a                  0c24c2c
=====================================  =======================  =======================
rate, long packets with short ones     13 of 19 mixes lose      0 of 19
behind (loss-free)                     packets
rate, all 47 mixes                     13 fail                  0 fail
misalign, cut packet during a pause    4 of 4 cases fail        4 of 4 pass, seeds 1 to 3
bench items                            18 of 20                 20 of 20
=====================================  =======================  =======================

Synthesis of the new RTL (run Y) gives 91,525 cells against 90,602 at
3ef2f30, with the same 16,443 flip-flops, and 50.36% of the frozen core.
CI on a clean clone of 0c24c2c passed with the mutant check open (25 of
30 over all modules, the same five survivors as at 7164b13, and 17 of 20
in control). The bench's runs took 43 s together in CI, over the 40 s
that the sign-off asks for, which only slows its gate-level and mutant
checks.
