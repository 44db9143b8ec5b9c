#!/usr/bin/env python3
"""Candidate 5 of the central hub without the controllers' fences."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_hub  # noqa: E402
import floorplan_hub_band  # noqa: E402,F401

floorplan_hub.DEFAULTS["hub_fences"] = 0.0

if __name__ == "__main__":
    sys.exit(floorplan_hub.main())
