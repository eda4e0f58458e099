#!/usr/bin/env python3
"""Writes a placement density map whose one 60 um bin is 70% full."""

import json
import sys

DBU = 1000
rows = [[0, y * 2720, 60 * DBU, (y + 1) * 2720] for y in range(22)]
cells = [[0, y * 2720, 42 * DBU, (y + 1) * 2720] for y in range(22)]
with open(sys.argv[1], "w") as handle:
    json.dump({"core": [0, 0, 60, 59.84], "rows": rows, "blockages": [], "dbu": DBU, "cells": cells}, handle)
