.. ==========================================================================
.. 001_first_synthesis.rst - first synthesis of both levels and the lane count
.. ==========================================================================

===================================================
Run 001: first synthesis and the choice of LANES
===================================================

1 Run
=====

Both levels were synthesized at the slow corner (SS, 0.63 V, 100 C) against
the functional constraints at 740.7 ps, with RVT, LVT and SLVT cells and
the flip-flops kept mappable to the kit's scan flops. The partition was
synthesized at four lane counts to measure the cost of a lane. The top was
synthesized with ``fgs_grain`` as a black box.

2 Results
=========

The synthesized counts of the partition against ``LANES`` are listed below.
Slack is synthesis' own layout estimate.

=====  ======  =========  ===========  ==========
LANES  Cells   Registers  Area (um2)   Slack (ps)
=====  ======  =========  ===========  ==========
16     37,107  10,876     19,634.5     +2
20     39,937  n/a        n/a          n/a
24     43,926  11,588     20,487       +1
28     45,511  11,944     20,757.9     +2
=====  ======  =========  ===========  ==========

The top synthesized to 6,987 cells (2,860 registers, 3,177 um2 with its two
SRAMs) with +20 ps by the same estimate. Its worst path ran from the commit
copy state to the parameter SRAM's chip enable. The partition's worst paths
were the generator's lane multiplies.

3 Decision
==========

A lane costs about 730 synthesized cells. The plan expects about 20% growth
from synthesis to a placed partition with its clock tree and SRAM hold
buffers, so 67,000 placed cells would need about 55,000 synthesized, or
about 39 lanes, beyond the accepted range of 8 to 28. ``LANES`` is therefore
set to 28, the value nearest the estimate, and the partition is expected to
place well below 67,000 cells. The first placement at 28 lanes (run 003)
gives the placed count.

4 Not checked
=============

Slack here is an estimate with ideal clocks. Hold, the clock tree and the
SRAM hold buffers are not in these figures.
