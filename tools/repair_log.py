"""Repair calls of one laypnr stage log: what each repair_design and repair_timing call found and inserted."""
import re

END = re.compile(r"\[INFO LPN-0001\] (repair_design|repair_timing|global_placement): wall")
FOUND = re.compile(r"\[INFO RSZ-\d+\] Found (\d+) (.+?)\.$")
REASONS = {
    "slew violations": "slew",
    "capacitance violations": "capacitance",
    "fanout violations": "fanout",
    "long wires": "wire length",
    "net(s) into or over blocks that need sharper edges": "crosstalk",
}
INSERTED = re.compile(r"\[INFO RSZ-0038\] Inserted (\d+) buffers in (\d+) nets\.")
HOLD = re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers\.")
SETUP_INSERTED = re.compile(r"\[INFO RSZ-0040\] Inserted (\d+) buffers\.")
SETUP_REMOVED = re.compile(r"\[INFO RSZ-0059\] Removed (\d+) buffers\.")
PLACEMENT_REPAIR = re.compile(r"\[INFO GPL-0107\] Timing-driven: repair_design delta area")


def calls(text):
    """Each repair call in the order of the log, as a dict of its counts.

    A call ends at the tool's own wall-time line. Hold repair inside a setup
    repair is counted with that call.
    """
    found = []
    current = {"found": {}, "buffers": 0, "nets": 0, "hold": 0, "setup_inserted": 0, "setup_removed": 0,
               "placement_repairs": 0}
    for line in text.splitlines():
        match = FOUND.search(line)
        if match and not match.group(2).startswith("endpoints with"):
            reason = REASONS.get(match.group(2))
            if reason is None:
                raise ValueError(f"unknown repair reason: {line.strip()}")
            current["found"][reason] = current["found"].get(reason, 0) + int(match.group(1))
        elif (match := INSERTED.search(line)):
            current["buffers"] += int(match.group(1))
            current["nets"] += int(match.group(2))
        elif (match := HOLD.search(line)):
            current["hold"] += int(match.group(1))
        elif (match := SETUP_INSERTED.search(line)):
            current["setup_inserted"] += int(match.group(1))
        elif (match := SETUP_REMOVED.search(line)):
            current["setup_removed"] += int(match.group(1))
        elif PLACEMENT_REPAIR.search(line):
            current["placement_repairs"] += 1
        elif (match := END.search(line)):
            current["command"] = match.group(1)
            found.append(current)
            current = {"found": {}, "buffers": 0, "nets": 0, "hold": 0, "setup_inserted": 0, "setup_removed": 0,
                       "placement_repairs": 0}
    return found


def finished(text):
    """Whether the stage ran to its end checks and passed them."""
    return "The run ends: pass." in text
