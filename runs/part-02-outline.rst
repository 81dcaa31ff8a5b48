.. ----------------------------------------------------------------------
.. part-02-outline.rst    Partition at the 6:1 outline, to GDS
.. ----------------------------------------------------------------------

=========================================
Run part-02: partition at the 6:1 outline
=========================================

The partition outline was set from the tile's aspect of 6:1 and the first
synthesis: 68.04 um (1,260 sites) by 97.2 um (360 rows), 63.2% of
standard cells and SRAMs over the core. The SRAMs stand in a south and a
north band of two facing pairs, with logic columns 17.3 um wide between
each pair's pin edges. The run added a buffer at every port, scan
stitching by location after global placement, the clock tree, routing on
M2 to M6, fill and the GDS.

Two changes decided the result. The port buffers were first moved by
timing-driven placement far from their pins, which broke the feedthrough
windows, so the floorplan now places each one beside its pin and fixes
it. The SRAM clock pins were first on the register tree and needed about
3,660 hold buffers (77.2% utilization); each SRAM now has its own branch
from the root, which clocks it early and cut the hold buffers to about
1,380 (74.3%).

The flow's own figures by stage are below (slow corner setup, fast corner
hold).

============  =======  ======  ===========  ===========  ========  ===
Stage         Cells    Util.   Setup WNS    Hold WNS     Overflow  DRC
============  =======  ======  ===========  ===========  ========  ===
place         15,278   72.1%   -21.8 ps     -13.1 ps     -         -
cts           16,245   73.7%   -0.3 ps      +5.4 ps      -         -
groute        16,762   74.3%   -8.9 ps      +8.6 ps      176       -
route         16,762   74.3%   -0.7 ps      +6.8 ps      -         0
============  =======  ======  ===========  ===========  ========  ===

The global-route overflow counts gcell edges over the capacity after the
25% layer adjustment; no edge was over its real capacity, and detailed
routing ended with no violation.

The sign-off command's own extraction on this layout (runs part-03) gave
setup slack +6.6 ps and hold +5.5 ps in every mode and corner, so the
-0.7 ps of the flow's report (four sum feedthroughs beside the north
SRAMs) is within the difference of the two extractions. Flow commit
4ae154e.
