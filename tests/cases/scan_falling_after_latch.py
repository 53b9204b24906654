#!/usr/bin/env python3
# Falling-edge flops after a lockup latch: behind a latch open while the clock is low (DLL) the flop
# is a full stage, behind one open while it is high (DHL) it is not and must be reported.
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import scan_chains


def element(instance, cell, kind, inner=None):
    return {"instance": instance, "cell": cell, "kind": kind, "_inner": inner, "_branch": "clk",
            "_hop": {"from": (0.0, 0.0), "to": (1.0, 0.0)}}


def partition_ending_on(latch_cell):
    inner = {"elements": [element("u_bank0/flop", "SDFHx1_ASAP7_75t_L", "flop"),
                          element("u_bank0/lockup", latch_cell, "latch")]}
    return element("u_bank0", "esu_bank", "partition", inner)


class FallingItem(scan_chains.Report):
    def item(self, name, ok, detail=""):
        if name.endswith("falling-edge flops"):
            super().item(name, ok, detail)


def judge(before):
    report = FallingItem("case", set())
    chain = [element("first", "SDFHx1_ASAP7_75t_L", "flop"), before,
             element("tdo", "SDFLx1_ASAP7_75t_L", "flop")]
    scan_chains.judge_chain(report, "case", chain, "elorn_esu")
    return report.failed


results = {
    "DLL latch": judge(element("lockup", "DLLx1_ASAP7_75t_L", "latch")),
    "partition ending on DLL": judge(partition_ending_on("DLLx1_ASAP7_75t_L")),
    "DHL latch": judge(element("lockup", "DHLx1_ASAP7_75t_L", "latch")),
    "partition ending on DHL": judge(partition_ending_on("DHLx1_ASAP7_75t_L")),
    "rising-edge flop": judge(element("flop", "SDFHx1_ASAP7_75t_L", "flop")),
}
expected = {"DLL latch": 0, "partition ending on DLL": 0, "DHL latch": 1, "partition ending on DHL": 1,
            "rising-edge flop": 1}
for name, failed in results.items():
    print(f"{name}: falling-edge item failed {failed} times, expected {expected[name]}")
sys.exit(0 if results == expected else 1)
