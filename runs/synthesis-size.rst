Synthesis size and the number of gray planes
============================================

Runs s1 to s3 synthesize the RTL with ``flow/synth.tcl`` (Yosys, the kit's area
ABC script, slow library) at each accepted value of ``PLANES``. The count leaves
out buffers and ties. The area is that of the standard cells alone.

======  ======  =====================  ==================  ==========
run     PLANES  cells                  cell area (um2)     vs 33,000
======  ======  =====================  ==================  ==========
s2      4       47,895                 625,629             +45%
s1      5       56,348                 727,600             +71%
s3      6       65,298                 834,098             +98%
======  ======  =====================  ==================  ==========

s1 has 5,323 flip-flops and 15 clock gates. The synthesis run that keeps each
unit's hierarchy splits it as follows (about 10% high, since nothing is
optimized across units).

==============  ======  ========
unit            cells   estimate
==============  ======  ========
dm_harray       23,705  18,000
dm_gray         15,866  4,000
dm_vstage       13,453  5,000
dm_window       1,538
dm_loader       1,342
dm_cfg_cdc      1,340
dm_regfile      1,141
dm_timing       874
dm_apply        652
dm_bank (each)  564
==============  ======  ========

The horizontal array is near its estimate. The gray stage is four times its
estimate: it holds twelve multipliers (six of 10 x 16 and six of 12 x 11
bits), thirty level subtractors and 480 flip-flops that carry the pixel values
through P1 to P8, and the carry-save rule doubles the width of every register
behind a multiplier. The vertical stage carries 20 products and the bank
select of four rows out of five for five planes.

We keep ``PLANES`` = 5. Even 4 planes stays 45% over the estimate, and with 4
planes the five 512x16 macros would hold nothing that the filter reads, which
the plan accepts only if the cell count leaves no other way. The count at 5
planes lies inside the specification's ceiling of 66,000 cells, and the core
grows to keep the utilization at 56% (see the placement record).
