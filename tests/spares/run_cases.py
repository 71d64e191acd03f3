#!/usr/bin/env python3
"""The spare-cell checks on their cases: each must pass or fail as the case demands."""

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECKS = ROOT / "checks"
CASES = ROOT / "tests" / "cases"
MASTERS = ["INVx2_ASAP7_75t_L", "NAND2x1_ASAP7_75t_L", "SDFHx1_ASAP7_75t_R", "TIEHIx1_ASAP7_75t_R",
           "TIELOx1_ASAP7_75t_R"]

COUNTS = ["INVx2_ASAP7_75t_L=8", "NAND2x1_ASAP7_75t_L=4", "SDFHx1_ASAP7_75t_R=4", "TIEHIx1_ASAP7_75t_R=4",
          "TIELOx1_ASAP7_75t_R=4"]


def run_case(python, name, script, arguments, expected):
    """Expected is the text a passing run prints, or a part of the FAIL line a failing run must give."""
    command = [python, str(CHECKS / script)] + [str(argument) for argument in arguments]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        return False, f"spare case {name}: UNEXPECTED: no end within 300 s"
    output = (result.stdout + result.stderr).splitlines()
    failures = [line for line in output if ": FAIL: " in line]
    if "Traceback" in result.stderr:
        return False, f"spare case {name}: UNEXPECTED: crashed: {result.stderr.strip().splitlines()[-1]}"

    if expected["passes"]:
        if result.returncode == 0 and not failures and any(expected["text"] in line for line in output):
            return True, f"spare case {name}: passes as it must"
        message = failures[-1] if failures else (output[-1] if output else "no output")
        return False, f"spare case {name}: UNEXPECTED: exit {result.returncode}: {message}"

    if result.returncode != 0 and failures and expected["text"] in failures[-1]:
        return True, f"spare case {name}: fails as it must: {failures[-1]}"
    message = failures[-1] if failures else (output[-1] if output else "no output")
    return False, (f"spare case {name}: UNEXPECTED: exit {result.returncode}, wanted a FAIL with "
                   f"'{expected['text']}': {message}")


def passes(text):
    return {"passes": True, "text": text}


def fails(text):
    return {"passes": False, "text": text}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for scratch files")
    parser.add_argument("--python", default=sys.executable, help="interpreter that runs the checks")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    lef = CASES / "spares_cells.lef"
    good = CASES / "spares_good.def"
    distance = ["--lef", lef, "--prefix", "spare_", "--require"] + MASTERS + ["--limit", "20"]

    # Derived inputs: the good layout cut inside its components, and the cells without the flop's size
    lines = good.read_text().splitlines(keepends=True)
    cut = next(number for number, line in enumerate(lines) if line.startswith("COMPONENTS ")) + 12
    truncated = out / "spares_truncated.def"
    truncated.write_text("".join(lines[:cut]))
    cells = lef.read_text()
    flop_start = cells.index("MACRO SDFHx1_ASAP7_75t_R")
    flop_end = cells.index("END SDFHx1_ASAP7_75t_R") + len("END SDFHx1_ASAP7_75t_R\n")
    no_flop = out / "spares_cells_no_flop.lef"
    no_flop.write_text(cells[:flop_start] + cells[flop_end:])
    written = out / "spares_good.csv"

    # Derived gated layouts: a spare scan input on a chain, one gate behind the other, a routing line
    # that no reader knows, and a cut inside the routing
    gated_lef = CASES / "spares_gated_cells.lef"
    gated = CASES / "spares_gated_good.def"
    gates = ["--lef", gated_lef]
    gated_text = gated.read_text()
    chained = out / "spares_gated_chained.def"
    chained.write_text(gated_text
                       .replace(" ( spare_c00_r1_dff_0 SI )", "")
                       .replace("( u_core.sel_n A )", "( u_core.sel_n A ) ( spare_c00_r1_dff_0 SI )"))
    stacked = out / "spares_gated_stacked.def"
    stacked.write_text(gated_text
                       .replace(" ( spare_c01_cg CLK )", "")
                       .replace("( spare_c00_r1_dff_0 CLK )", "( spare_c00_r1_dff_0 CLK ) ( spare_c01_cg CLK )"))
    unknown = out / "spares_gated_unknown.def"
    unknown.write_text(gated_text.replace("      NEW M4 ( 12015 6084 ) ( 21312 * )\n",
                                          "      NEW M4 ( 12015 6084 ) ( 21312 * )\n      SPLIT M4 ( 12015 6084 )\n"))
    gated_lines = gated_text.splitlines(keepends=True)
    cut = next(number for number, line in enumerate(gated_lines) if "NEW M3 ( 21240 12636 )" in line)
    gated_truncated = out / "spares_gated_truncated.def"
    gated_truncated.write_text("".join(gated_lines[:cut]))
    spread = ([gated, "--lef", gated_lef, "--prefix", "spare_", "--require"] + MASTERS
              + ["--limit", "20", "--expect"] + COUNTS)

    cases = [
        ("distance_good", "spare_distance.py", [good] + distance + ["--report", out / "spares_good.rpt"],
         passes("spare_distance: PASS")),
        ("distance_none", "spare_distance.py", [CASES / "spares_none.def"] + distance,
         fails("has no instance named spare_*")),
        ("distance_gap", "spare_distance.py", [CASES / "spares_gap.def"] + distance,
         fails("SDFHx1_ASAP7_75t_R is 25.110 um from the site at (1.107, 1.215), over the 20 um limit")),
        ("distance_require_absent", "spare_distance.py",
         [good, "--lef", lef, "--require"] + MASTERS + ["BUFx2_ASAP7_75t_L", "--limit", "20"],
         fails("has no instance of BUFx2_ASAP7_75t_L")),
        ("distance_count_good", "spare_distance.py", [good] + distance + ["--expect"] + COUNTS,
         passes("spare_distance: PASS")),
        ("distance_count_resized", "spare_distance.py",
         [good] + distance + ["--expect"] + COUNTS[:2] + ["SDFHx1_ASAP7_75t_R=5"] + COUNTS[3:],
         fails("SDFHx1_ASAP7_75t_R 4 (expected 5)")),
        ("distance_size_missing", "spare_distance.py",
         [good, "--lef", no_flop, "--require"] + MASTERS + ["--limit", "20"],
         fails("master SDFHx1_ASAP7_75t_R of spare_c00_r0_dff_0 has no SIZE")),
        ("distance_truncated", "spare_distance.py", [truncated] + distance,
         fails("ends inside its COMPONENTS section")),
        ("distance_unreadable", "spare_distance.py", [out / "absent.def"] + distance,
         fails("cannot read")),
        ("list_write_good", "spare_list.py", ["write", good, "--prefix", "spare_", "--out", written],
         passes("spare_list: wrote 24 spares")),
        ("list_readback_good", "spare_list.py", ["check", written, good, "--prefix", "spare_"],
         passes("spare_list: PASS: 24 spares match spares_good.def")),
        ("list_moved", "spare_list.py", ["check", CASES / "spares_list_moved.csv", good, "--prefix", "spare_"],
         fails("spare_c01_r1_nand2_0 is at (31.158, 15.930) in the list and at (31.104, 15.930) in the DEF")),
        ("list_missing", "spare_list.py", ["check", CASES / "spares_list_missing.csv", good, "--prefix", "spare_"],
         fails("spare_c00_r1_tielo is in spares_good.def but not in the list")),
        ("list_write_none", "spare_list.py",
         ["write", CASES / "spares_none.def", "--prefix", "spare_", "--out", out / "spares_none.csv"],
         fails("has no instance named spare_*")),
        ("gates_good", "spare_gates.py", [gated] + gates + ["--report", out / "spares_gated_good.rpt"],
         passes("spare_gates: PASS: 4 spare flops behind 2 spare clock gates, 2 closed")),
        ("gates_per_gate", "spare_gates.py", [gated] + gates + ["--flops-per-gate", "2"],
         passes("spare_gates: PASS: 4 spare flops behind 2 spare clock gates, 2 closed")),
        ("gates_per_gate_short", "spare_gates.py", [gated] + gates + ["--flops-per-gate", "3"],
         fails("spare_c00_cg clocks 2 instances named spare_*_dff_*, not 3")),
        ("gates_root", "spare_gates.py", [CASES / "spares_gated_root.def"] + gates,
         fails("spare_c01_r1_dff_0 is behind no spare clock gate: its clock comes from port clk")),
        ("gates_function", "spare_gates.py", [CASES / "spares_gated_function.def"] + gates,
         fails("enable of spare_c01_cg is not on a tie-low: it comes from u_core.wake_nand (NAND2x1_ASAP7_75t_L)")),
        ("gates_function_open", "spare_gates.py",
         [CASES / "spares_gated_function.def"] + gates + ["--open", "spare_c01_cg"],
         passes("spare_gates: PASS: 4 spare flops behind 2 spare clock gates, 1 closed")),
        ("gates_tiehi", "spare_gates.py", [CASES / "spares_gated_tiehi.def"] + gates,
         fails("enable of spare_c01_cg is not on a tie-low: it comes from spare_c01_r0_tiehi (TIEHIx1_ASAP7_75t_R)")),
        ("gates_tiehi_open", "spare_gates.py", [CASES / "spares_gated_tiehi.def"] + gates + ["--open", "spare_c01_cg"],
         passes("spare_gates: PASS: 4 spare flops behind 2 spare clock gates, 1 closed")),
        ("gates_open_closed", "spare_gates.py", [gated] + gates + ["--open", "spare_c00_cg"],
         fails("spare_c00_cg is named open but its enable is on a tie-low")),
        ("gates_open_unknown", "spare_gates.py", [gated] + gates + ["--open", "spare_c02_cg"],
         fails("--open names spare_c02_cg, which is no instance named spare_*_cg")),
        ("gates_chained", "spare_gates.py", [chained] + gates,
         fails("SI of spare_c00_r1_dff_0 is not on a tie-low: it comes from u_core.count_q\\[3\\]")),
        ("gates_stacked", "spare_gates.py", [stacked] + gates,
         fails("CLK of spare_c01_cg does not come from port clk but from spare_c00_cg (ICGx1_ASAP7_75t_R) GCLK")),
        ("gates_none", "spare_gates.py", [gated] + gates + ["--gates", "spare_*_icg"],
         fails("has no instance named spare_*_icg")),
        ("gates_no_flop", "spare_gates.py", [gated] + gates + ["--flops", "spare_*_sdff_*"],
         fails("has no instance named spare_*_sdff_*")),
        ("gates_unknown_line", "spare_gates.py", [unknown] + gates,
         fails("cannot parse 'SPLIT M4 ( 12015 6084 )' in net scan_en")),
        ("gates_truncated", "spare_gates.py", [gated_truncated] + gates,
         fails("ends inside its NETS section")),
        ("gates_ungated_layout", "spare_gates.py", [good, "--lef", lef],
         fails("has no PINS section")),
        ("distance_gated_good", "spare_distance.py",
         spread + ["--skip", "spare_*_cg", "--skip-expect", "ICGx1_ASAP7_75t_R=2"],
         passes("spare_distance: PASS")),
        ("distance_gated_counted", "spare_distance.py", spread,
         fails("ICGx1_ASAP7_75t_R 2 (expected 0)")),
        ("distance_gated_skip_count", "spare_distance.py",
         spread + ["--skip", "spare_*_cg", "--skip-expect", "ICGx1_ASAP7_75t_R=3"],
         fails("ICGx1_ASAP7_75t_R 2 (expected 3)")),
        ("distance_gated_skip_unmatched", "spare_distance.py", spread + ["--skip", "spare_*_gate"],
         fails("--skip spare_*_gate matches no instance")),
    ]

    wrong = 0
    for name, script, case_arguments, expected in cases:
        behaves, line = run_case(arguments.python, name, script, case_arguments, expected)
        print(line)
        wrong += not behaves
    if wrong:
        print(f"spare cases: FAIL: {wrong} of {len(cases)} cases do not behave as they must", file=sys.stderr)
        sys.exit(1)
    print(f"spare cases: PASS: all {len(cases)} cases behave as they must")


if __name__ == "__main__":
    main()
