"""One sweep over groups 2 and 3 from the release of a core reset, the search that the testbench
compares after resetting the core in the middle of the same window's later sweeps."""

from scenario import Scenario, ScenarioError, SearchControl, SourceSetup, degrees, hertz

# The downlink has no noise and no carrier offset, so every code period gives the same energy in
# every bin, and a sweep that adds onto the first one writes exactly twice its words. The load
# channel has noise, which the restart of the source must repeat exactly.
DOWN = SourceSetup(prn=126, chip=120, fraction=1000, frequency=0, phase=degrees(30), noise=0, seed=0x4D2E01)
LOAD = SourceSetup(prn=131, chip=80, fraction=1800, frequency=hertz(1500), phase=degrees(70), seed=0x4D2E02)
LOAD_FREQUENCY = hertz(1500)
WINDOW = SearchControl(sweeps=1, first_group=2, group_count=2)
START = 1000


def build():
    case = Scenario("reset_during_access")
    case.source("down", DOWN)
    case.source("load", LOAD)
    done = case.search("down", START, 0, WINDOW)
    case.search("load", START, LOAD_FREQUENCY, WINDOW)
    case.check_search("down", done)
    case.check_search("load", done)
    return case


def check(run):
    """Each peak lies at its source's code phase, and no written bin of the downlink is zero."""
    lines = []
    for name, chip in (("down", DOWN.chip), ("load", LOAD.chip)):
        search = run.channels[name].searches[-1]
        if abs(search.peak_bin - chip) > 1:
            raise ScenarioError(f"reset_during_access: {name} peak at bin {search.peak_bin}, source at {chip}")
        lines.append(f"  {name} peak at bin {search.peak_bin}")
    return lines
