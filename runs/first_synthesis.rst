First synthesis and the choice of LANES
=======================================

Both levels were synthesized at the slow corner with registers kept by name,
at ``LANES`` = 4, before any outline was set. The cell counts decide ``LANES``.

=================  ==========  =========  ===========  ================
level              cells       registers  plan         hold buffers
=================  ==========  =========  ===========  ================
``lrm_quad``       8,947       2,093      22,000       about 1,700
``salalah_lrm``    22,801      5,754      17,000       about 1,250
=================  ==========  =========  ===========  ================

The partition is well under the plan's 22,000, because every lane unit came
out smaller than estimated (per lane: aligner about 980 cells, CRC 415, FIFO
310, descrambler 227, health 146). With three lanes the partition would be
further from the estimate, and the link would lose a quarter of its
throughput. ``LANES`` therefore stays at 4, and the partition's outline is set
from its own synthesis at 54% (first placed run: core 85.4 x 42.7 um, later
87.5 x 42.7 um once the die was made an exact 2:1 rectangle). The top is over
its 17,000 mostly in the crossbar (about 9,800 cells with the replicated
selects) and the release buffer's valid bits and read mux (about 7,300). No
cell was added to reach a figure. Hold buffers were counted when the outline
was set: the partition floorplan reserves two per macro input.

The estimate of 105,000 placed cells in all is not reached: the design places
at about 9,250 cells per partition and 28,000 at the top before the clock tree,
about 65,000 in all. The routed partition has about 11,000 with its hold
buffers.
