Queue depth at the first synthesis
==================================

QUEUE_DEPTH sets the slice's size, so it was chosen from the first synthesis of the slice (run synth-1, RTL of 05:40, slow-corner libraries, registers kept as written). The specification's estimate is 24,000 cells for the slice and 16,000 for the top's own logic.

===========  ===========
QUEUE_DEPTH  Slice cells
===========  ===========
8            10,317
16           14,394
24           19,917
===========  ===========

The top's own logic came to 14,511 cells in the same run. Even at 24, the largest depth the requirements accept, the slice stayed below its estimate, so QUEUE_DEPTH was set to 24 (commit 2284723). Nothing was added to reach the estimate.

The RTL then grew by its remaining function. At commit 667cf01 the slice synthesized to 21,933 cells (4,427 flops, 2.3% SLVT) and the top to 14,314 cells (3,471 flops). Both levels stay off their estimates by 9% and 11%.
