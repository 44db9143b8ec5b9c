#!/usr/bin/env python3
"""The central-hub candidate with its hub band and corridors sized for the traffic that crosses them."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_hub  # noqa: E402

# Candidate 2 overflowed in the 276 um band between the pairs (its pin
# channel and strip included): about 2,000 nets cross its eastern part
# against some 1,100 tracks. The band is doubled, so that the box grows in
# height only.
floorplan_hub.DEFAULTS["hub_band"] = 430.0

# Candidate 3 routed, but its 44 um strips could not take the port-0 pins
# and the controller between two stacked memories: the controllers moved
# away, their read data missed by 0.69 ns, and 338 nets crossed one strip's
# end on 149 tracks. The strips, word channels and stacking gaps are back
# at the release's 80 and 60 um.
floorplan_hub.DEFAULTS["hub_strip"] = 80.0
floorplan_hub.DEFAULTS["hub_word_channel"] = 60.0
floorplan_hub.DEFAULTS["hub_stack_gap"] = 60.0

# Candidate 4 routed with its corridors over 60%: 570 nets in the hub
# corridor (469 um needed), 216 at the west end of the northwest pin
# channel (162 um), 85 upright through hub rows in the gap west of the
# memory block. The northwest block's controllers were drawn towards the
# hub, and their read data missed by 0.53 ns.
floorplan_hub.DEFAULTS["hub_corridor"] = 480.0
floorplan_hub.DEFAULTS["hub_north_pins"] = 170.0
floorplan_hub.DEFAULTS["hub_south_pins"] = 100.0
floorplan_hub.DEFAULTS["hub_fences"] = 1.0

if __name__ == "__main__":
    sys.exit(floorplan_hub.main())
