First synthesis and the decoder count
=====================================

The whole design was synthesized at the slow corner (SS, 0.63 V, 100 C) with a
0.941 ns clock and registers kept, at three decoders a slice as planned. The
slice came out at 31,954 cells, the crossbar at 14,646 and the top's own logic
at 9,717, so the design held 152,179 cells against the plan's 126,000, and a
slice 31,954 against 24,000. The slice's cells go mostly to the two syndrome
sets (about 11,900 cells, 2,304 flops with their fold and read ports), the
ingress fold (6,700) and the decoders (about 3,100 each).

The decoder count is the one sizing parameter that the plan leaves open (2 to 4).
The slice and the crossbar were synthesized again at two and four decoders from
the same RTL:

========  ============  ===========  ========
decoders  slice cells   crossbar     total
========  ============  ===========  ========
2         27,955        12,205       133,742
3         31,954        14,646       152,179
4         34,825        17,459       166,476
========  ============  ===========  ========

Two decoders come nearest to both figures, and ``DECODERS`` was set to 2
(commit 240ea37). The decode window then holds 3.6 passes. The reference
model needed at most two passes for frames of 60 random errors (5,000 frames),
and every testbench run passed at two decoders before the change landed.

The remaining excess over 24,000 a slice is the syndrome sets and the fold
logic, which the decoder count does not move. It is not padded or cut: the
figures above stand as the design's size.
