R01: trial synthesis at one, two and three lanes
================================================

The partition was synthesized at full size with the project's synthesis
script and the ss corner, with ``LANES`` set to 1, 2 and 3 in copies of the
package (RTL of commit ``0b294c7`` otherwise). The top was synthesized at two
lanes with the partitions as black boxes.

======  ================  =========  ===================  ==============
LANES   Partition cells   Registers  Cell area (um2)      Estimate miss
======  ================  =========  ===================  ==============
1       7,449             1,754      73,352               0.09 ns
2       11,653            2,176      109,540              --
3       16,669            2,598      143,698              0.17 ns
======  ================  =========  ===================  ==============

The top came to 14,199 cells at two lanes, about 11,500 of them in the
merge.

The specification estimates about 22,000 cells per partition and asks for the
lane count that comes nearest. Three lanes are 5,300 cells short of it, two
lanes 10,300, so we build three lanes: twelve memories, 16 cycles per frame
and a latency limit of 32 cycles. The model, the cases, the interface note and
the floorplan were moved to three lanes after this run.

The synthesis estimate misses by 1 to 2% of the period on the candidate
output ports, which the layout then met (R04).
