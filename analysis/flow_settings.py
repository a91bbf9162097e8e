"""The flow's settings as flow/config.tcl sets them, for the analysis and planning scripts."""

import os
import re

PROJECT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")


def flow_settings():
    with open(os.path.join(PROJECT, "flow", "config.tcl")) as handle:
        text = handle.read()
    settings = {}
    for name, braced, plain in re.findall(r"^set (\w+) (?:\{([^}]*)\}|(\S+))$", text, re.M):
        settings[name] = braced.split() if braced else plain
    return settings
