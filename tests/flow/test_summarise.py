import json
import re
import sys
from pathlib import Path

import pytest

TOOLS = Path(__file__).resolve().parents[2] / "tools"
sys.path.insert(0, str(TOOLS))
import run_pnr  # noqa: E402

TARGETS = {"$glbnet$fit_clk": 120.25, "$glbnet$sort_clk": 80.16, "tick_clk": 40.08,
           "$glbnet$exp_clk$TRELLIS_IO_IN": 40.08}


def good_report():
    return {"fmax": {clock: {"constraint": target, "achieved": target + 5.0}
                     for clock, target in TARGETS.items()},
            "utilization": {"TRELLIS_COMB": {"used": 10, "available": 83640}},
            "critical_paths": []}


def log_of(report):
    lines = []
    for clock, figures in report["fmax"].items():
        verdict = "PASS" if figures["achieved"] >= figures["constraint"] else "FAIL"
        lines.append(f"Info: Max frequency for clock '{clock}': {figures['achieved']:.2f} MHz "
                     f"({verdict} at {figures['constraint']:.2f} MHz)")
    return "\n".join(lines) + "\n"


def judge(tmp_path, report, log=None, lpf='FREQUENCY NET "fit_clk" 120.24 MHz;\n'):
    (tmp_path / "report.json").write_text(json.dumps(report))
    (tmp_path / "nextpnr.log").write_text(log_of(report) if log is None else log)
    (tmp_path / "clocks.lpf").write_text(lpf)
    return run_pnr.summarise(tmp_path / "report.json", tmp_path / "nextpnr.log",
                             tmp_path / "summary.md", [tmp_path / "clocks.lpf"])


# GOOD REPORT
def test_good_report_passes(tmp_path):
    assert judge(tmp_path, good_report()) == []
    assert "| tick_clk | 40.08 | 45.08 | yes |" in (tmp_path / "summary.md").read_text()


def test_untimed_clocks_are_not_required(tmp_path):
    lpf = 'FREQUENCY NET "lane_eclk_left" 280.56 MHz;\nFREQUENCY NET "eth_clk90" 125 MHz;\n'
    assert judge(tmp_path, good_report(), lpf=lpf) == []


# BAD REPORTS
def test_clock_at_default_fails(tmp_path):
    report = good_report()
    report["fmax"]["$glbnet$sort_clk"] = {"constraint": 12.0, "achieved": 95.0}
    failed = judge(tmp_path, report)
    assert failed == ["$glbnet$sort_clk (checked at the 12 MHz default)"]


def test_missing_fmax_fails(tmp_path):
    report = good_report()
    del report["fmax"]
    assert judge(tmp_path, report, log="") == ["(no fmax section in the report)"]


def test_empty_fmax_fails(tmp_path):
    report = good_report()
    report["fmax"] = {}
    assert judge(tmp_path, report, log="") == ["(no fmax section in the report)"]


def test_clock_below_target_fails(tmp_path):
    report = good_report()
    report["fmax"]["$glbnet$fit_clk"]["achieved"] = 71.43
    assert judge(tmp_path, report) == ["$glbnet$fit_clk (71.43 MHz against 120.25)"]


def test_clock_without_result_fails(tmp_path):
    report = good_report()
    report["fmax"]["tick_clk"] = {"constraint": 40.08}
    assert "tick_clk (no target or no result)" in judge(tmp_path, report, log=log_of(good_report()))


def test_clock_missing_from_log_fails(tmp_path):
    report = good_report()
    log = "".join(line + "\n" for line in log_of(report).splitlines() if "sort_clk" not in line)
    assert judge(tmp_path, report, log=log) == ["$glbnet$sort_clk (in only one of the log and the report)"]


def test_clock_equal_to_target_but_failed_in_log_fails(tmp_path):
    # nextpnr's report gave achieved == constraint for a path 4 ps late,
    # while its log said FAIL
    report = good_report()
    report["fmax"]["$glbnet$fit_clk"]["achieved"] = 120.25
    log = log_of(report).replace("120.25 MHz (PASS at 120.25 MHz)", "120.25 MHz (FAIL at 120.25 MHz)")
    assert judge(tmp_path, report, log=log) == ["$glbnet$fit_clk (FAIL in the log)"]


def test_log_without_clock_lines_fails(tmp_path):
    assert "(no clock result in the log)" in judge(tmp_path, good_report(), log="Info: done\n")


def test_constrained_clock_missing_from_report_fails(tmp_path):
    lpf = 'FREQUENCY NET "fit_clk" 120.24 MHz;\nFREQUENCY NET "lane_clk_left" 140.28 MHz;\n'
    assert judge(tmp_path, good_report(), lpf=lpf) == ["lane_clk_left (constrained but not in the report)"]


# FLOW OPTIONS
def test_only_timing_allow_fail_is_passed():
    # The report is judged above, so --timing-allow-fail only lets nextpnr write it.
    source = (TOOLS / "run_pnr.py").read_text()
    options = set(re.findall(r'"(--[a-z-]*(?:allow|ignore|unconstrained)[a-z-]*)"', source))
    assert options == {"--timing-allow-fail"}


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-q"]))
