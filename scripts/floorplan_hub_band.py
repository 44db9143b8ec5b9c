#!/usr/bin/env python3
"""The central-hub candidate with its hub band sized for the traffic that crosses it."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_hub  # noqa: E402

# Candidate 2 overflowed in the 276 um band between the pairs (its pin
# channel and strip included): about 2,000 nets cross its eastern part
# against some 1,100 tracks. The band is doubled, so that the box grows in
# height only.
floorplan_hub.DEFAULTS["hub_band"] = 430.0

if __name__ == "__main__":
    sys.exit(floorplan_hub.main())
