First synthesis and the number of re-estimators
===============================================

The first synthesis of the whole tile RTL, at six re-estimators and the slow corner with LVT flops, gave
83,524 cells and 11,425 flops (10,987 um2, 27.1% SLVT), against the plan's own estimate of 40,000 to 48,000
and the customer's 27,000. Cells were counted per unit by giving each logic cell to the nearest register it
feeds.

==========================  =======  =====
unit                        cells    flops
==========================  =======  =====
branch distances (S6)       25,658   2,713
LLR (S7)                    18,973   2,203
re-estimators, six          9,868    534
resolve prefix (S2, S3)     8,447    1,676
slicer (S1)                 6,018    792
re-estimation, rest         5,582    1,234
decide (S5)                 5,102    1,072
configuration copies        2,741    791
sampler                     517      29
input registers             336      336
seam                        228      36
==========================  =======  =====

Every ASAP7 scan flop has only an inverted output, so each register read in true polarity costs an inverter:
13,365 inverters against 11,381 registers. The RTL was then reworked without changing its function: the LLR and
weighting were reformulated, the seam symbols share one margin distance, the effective thresholds are held in
offset binary so each slicer compare is unsigned, and pass-through registers alternate polarity so that an
inverted output feeds the next stage directly. That removed about 8,000 cells.

A re-estimator costs about 1,390 cells and 178 um2 (79,662 cells at four, 88,011 at ten), and the rest of the
tile about 74,000, so no setting from 4 to 10 comes near 27,000. Four is nearest and is set. At four
re-estimators the tile synthesizes to 72,346 cells and 9,985 um2, about 71,800 without buffers and ties, under
the 81,000 that the size check allows (1.5 times the locked 54,000).

Not done: a further saving of about 2,000 cells by carrying only the two branch distances that the
re-estimators read, which changes the interface between S7 and the re-estimation stages.
