First synthesis and the tracker size
====================================

Run ``first-synthesis``: ``make synth-link synth-top`` on the first complete RTL, with
``FENCE_ENTRIES`` at the planned 64. The partition is a black box at the top.

==========  ======  ==========  ======  ==========  ==================================
Level       Cells   Flip-flops  Macros  SLVT share  Slack reported by synthesis
==========  ======  ==========  ======  ==========  ==================================
afq_link    10,064  2,890       4       2.5%        -34 ps (ideal clocks, wire load)
afq_top     48,734  8,327       12      14.5%       -247 ps
==========  ======  ==========  ======  ==========  ==================================

The partition is far from the plan's estimate of 24,000 cells: it holds all of its function (two
CRC-32 pipelines, the retransmit control, credits, the receive checks), and most of its
width is flip-flops. We left it whole.

The top missed 909 ps by about 250 ps. Its worst path ran from the tracker's zero flags into the
hold queue's room counter, about 35 logic levels, and synthesis then relaxed the whole clock, so
the distributor and tracker also showed about -250 ps. The hold queue alone missed by 389 ps on a
serial chain (which atomic needs a peer read, then bank conflicts, then whether a waiting write may
go, then the address mux). The tracker alone missed by 82 ps from its peer table to the lookup's
entry output.

Fix (commit ``a9be595``): the queue works out its read requests, bank flags and tracker lookups a
cycle ahead, and takes the release into its room count only in the last gates; the tracker gives
each lane its own free-entry slot so that a new peer's entry is known before the lookup ends. A
lockstep bench compared old and new RTL over 1.2 million cycles with no mismatch.

======================  =======  ================
Top, 64 entries         Cells    Slack (estimate)
======================  =======  ================
before                  48,734   -253 ps
after the timing fix    47,087   +5 ps
======================  =======  ================

The tracker at 64 entries was 18,146 cells of the 47,087. The plan estimated 17,000 cells for the
whole top, and ``FENCE_ENTRIES`` may be 48 to 96, so we set 48 (commit ``3e0c5df``), which gives
41,394 cells, the nearest to the estimate. The top stays well above the plan's estimate because the
distributor's 512 lane bits, the four link slices and receive slices, and the hold queue's 16 head
registers of 128 bits are flip-flops (7,856 of them). Its limit in sign-off is 1.5 times 34,000.
