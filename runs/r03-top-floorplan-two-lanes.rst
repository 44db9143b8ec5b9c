R03: top floorplan at two lanes
===============================

The first top floorplan, with eight memories and the partition at two lanes
(462 x 465 um), placed and globally routed to count the corridor wires.

The box came out at 2,620 x 2,505 um. The global route had no overflow; 8,313
gcell edges went over the reduced capacity, nearly all inside the hub logic
at the notch's inner corner and not in the corridors. All of them still had
free tracks. Placed WNS was -1.065 ns
on the longest lane-1 read-data words.

What it decided:

- The router sent the southeast pair's buses west under their memories
  rather than along the notch's south edge, so the corridor between that
  pair's memories and partitions carries them (651 of 831 crossing nets at
  370 um, 71%; widened to 487 um).
- Lane-0 memories east of each corridor are mirrored so that their port-1
  pins face the corridor.
- The plan's 340 um corridor and a notch at x = 1,350 leave 20 um for each
  lane-1 column, about 40 tracks for 41 nets.

The lane count then moved to three (R01), so this floorplan was re-derived
for twelve memories.
