# Bad input for scripts/check_floorplan.py: the bank's ring inputs moved to the east edge
import importlib.util
from pathlib import Path

_spec = importlib.util.spec_from_file_location("floorplan_base", Path(__file__).resolve().parents[2] / "flow" / "floorplan.py")
_base = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(_base)
globals().update({name: value for name, value in vars(_base).items() if not name.startswith("__")})

PIN_RULES = dict(_base.PIN_RULES)
PIN_RULES["esu_bank"] = [("ring_in_*", "east", "north end", True) if rule[0] == "ring_in_*" else rule
                         for rule in _base.PIN_RULES["esu_bank"]]
