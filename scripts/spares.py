# ===========================================================================
# spares.py  Spare cell name pattern, read from flow/spares.tcl
# ===========================================================================

import fnmatch
import re
from pathlib import Path

SETTINGS = Path(__file__).resolve().parent.parent / "flow" / "spares.tcl"


def spare_pattern(path=SETTINGS):
    """The pattern that names every spare cell and tie net."""
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^set\s+spare\(pattern\)\s+(\S+)\s*$", line)
        if match:
            return match.group(1)
    raise ValueError(f"{path} sets no spare(pattern)")


def is_spare(name, pattern):
    return fnmatch.fnmatchcase(name, pattern)
