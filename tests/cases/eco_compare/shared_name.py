#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# shared_name.py  One register of the changed synthesis with two names
# -----------------------------------------------------------------------------
# Expect: matches 2 release registers

import json
import sys

path = sys.argv[1]
design = json.load(open(path))
module = design["modules"]["rf_cluster"]

# A discard flag also drives a wire named as bit 0 of bus1_first
discard = module["netnames"]["u_push_spine.discard"]
module["netnames"]["u_push_spine.bus1_first[0]"] = {"hide_name": 0, "bits": [discard["bits"][0]], "attributes": {}}
json.dump(design, open(path, "w"))
