salalah_lrm: first placement
============================

The top was placed on an outline abstract of the partition and a Liberty model
built from the partition's port budgets (``flow/top/quad_abstract.py``), since
no routed partition existed yet. Flow ``make top``, SS, ideal clocks.

The only setup failures were the 4 x 132 PHY inputs:

=========  ==============  ================  ===========
mode       setup WNS (ps)  setup TNS (ps)    hold (ps)
=========  ==============  ================  ===========
full       -112.5          -46,866           +11.2
reduced    -130.5          -56,370           +11.2
shift      +431            0                 +11.2
=========  ==============  ================  ===========

Without the PHY paths, ``core_clk`` had +5.5 ps and ``reg_clk`` +1,550 ps.

Cause: the chip gives 40% of the link period at the top's PHY pins, and the
partition's constraints also took 40% at its own pins, which left the top
nothing for its port buffer, its wire to the partition and its uncertainty.

Fix: the partition's PHY input delay is now 50% of the link period, still
above the specification's 40%, and the top keeps the other 10%. The
partition's first register sits at its pin, so the partition meets this with
room (setup +77.3 ps in the partition's routed run ``quad_full``). The
budget model follows the same split. The top placement on the real partition
views is recorded with its first route.
