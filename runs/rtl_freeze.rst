==========
RTL freeze
==========

The RTL is frozen at commit 38ca141, the last commit that changed ``rtl/``
or the design files. The runs that followed (p5, s4, t2, t3, ts2) changed
constraints, the flow, the power grid, the checks and the sign-off
configuration only. From here on an RTL change needs a reason from a report,
a review or a failing test.

The die and the placement of the partitions at the freeze are given below,
as placed in layout t3 (lower left corners, in um).

===============  ==========================  =============
Object           Position or size            Orientation
===============  ==========================  =============
Die              900 x 150 (135,000 um2)
``u_part0``      (12.000, 12.000)            R0
``u_part1``      (208.224, 12.000)           R0
``u_part2``      (518.352, 12.000)           MY
``u_part3``      (714.576, 12.000)           MY
Partition        184.248 x 126
===============  ==========================  =============
