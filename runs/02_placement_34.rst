Placement at 34 correlators
===========================

``make place`` on the RTL with 34 correlators (commit "Build the block with 34
correlators"), 4 threads: synthesis, floorplan, scan flop swap, global
placement with chain stitching, and legal placement.

======================================== ==========================
figure                                   result
======================================== ==========================
synthesized cells / registers            38,172 / 9,186
placed cells (taps and macros aside)     41,085, 480,729 um2
core (set by the 46% rule)               2,383.26 x 1,194.08 um
utilization by the specification's rule  45.71%
clk setup WNS / TNS at ss, ideal clocks  +0.436 ns / 0
pclk setup WNS                           +7.030 ns
scan chains                              16 on clk (560 to 566 flops), 1 on pclk (136)
placed density, 60 um bins               mean 53.2%, highest 71.2%, 140 of 295 bins over 60%
======================================== ==========================

The placer reported 451,055 um2 of movable cells on 58.4% of the rows it may
use, and raised its target density from 0.56 to 0.59 for that reason. The 46%
rule counts the 10 um keep-out rings and the blocked control gaps as free
area, but no cell can sit there, so the channel runs at about 58% on average
and the placer cannot keep every bin under 60%. The densest bins lie around
the correlator groups in the western channel and near the message store gap.
Keeping every bin under 60% would need a core about 10% larger, which breaks
the 46% target. We keep the outline and list the density as a miss; the
routing run shows whether it matters.

The write-data groups sit beside their banks' data pins (for example
``u_search_down_u_bank_even_u_macro_data``, 163 cells within 20 um of the
macro's edge), and the two bus pipe stages sit at the west and east pins.
