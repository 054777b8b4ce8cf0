Run 1: first synthesis of the tile
==================================

The first full tile RTL synthesized to 23,013 ASAP7 cells with 4,343 flops
at 16 guard entries, against the estimate of 24,000 cells and 3,900 flops.
The RTL then changed (gated T1 to T3 data registers, an input skid per port),
and the same synthesis gave 21,237 cells and 4,656 flops.
The extra flops are the skid registers, the acknowledge bookkeeping and the
redirect and response buffers.
