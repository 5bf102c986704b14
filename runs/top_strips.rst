Top strips and utilization
==========================

The requirements ask for 52% utilization at the top and a die of about 4:3. Utilization counts standard cells with taps, fill and decap excluded, plus the SRAM macros, over the core less the slices and the keep-out. The top's own logic is about 14,300 cells next to four slices of about 22,000, so once the slices and their 10 um channels are placed, the remaining top area is set mostly by the heights of the north and south strips. Every wire between the slices and the east column crosses a strip or the middle channel, because the slices block M1 to M6 and the top may add only M7 over them.

The strip heights were judged at placement and global route (run top-strips, commit 8bfb35d, real slice views, before scan and the clock tree):

===================  =====================  ========================
North / south, um    Planned utilization    Global-route overflow
===================  =====================  ========================
11 / 11              37.5%                  62
11 / 8               39.4%                  52
10 / 7               40.7%                  90
9 / 9                40.0%                  556
8 / 8                41.5%                  2,271
6 / 6                44.6%                  8,860
4 / 4                48.8%                  23,544
===================  =====================  ========================

No pair reaches zero overflow, and thinner strips overflow quickly, so 11 um north and 8 um south were kept. Three more changes let the top route: the swap pins sit under the east column only, global placement is no longer timing-driven (the timing-driven placer crowded the south strip, and repair after the clock tree ended at -136 ps against -76 ps without it), and repair at global route no longer buffers against crosstalk, which had added about 8,800 buffers.

In run top-1 the die is 300.78 x 197.91 um (1.52), the channels 9.96 and 10.00 um and the east column 44.5 um. Utilization is 40.9% placed and 43.3% routed. Global routing ended with 610 gcell edges 721 tracks over the derated capacity, all with free tracks left, and detailed routing finished with no violation.

=====================  =========  =========  ==========
Stage (run top-1)      WNS, ps    TNS, ps    Hold, ps
=====================  =========  =========  ==========
placed, before repair  -966       -219,408   +13.6
clock tree             -32.1      -160       +10.0
global route           -22.6      -110       +10.6
routed                 +42.6      0          +9.9
=====================  =========  =========  ==========

The utilization and aspect targets stay open with these figures. A top at 52% needs strips of about 4 um, which overflow by 23,544 tracks, and a die of 4:3 would lower the utilization further.
