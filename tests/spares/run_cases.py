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

# Free and used spares after the change of spares_used_good.def, the clock gates left out
FREE_COUNTS = ["INVx2_ASAP7_75t_L=7", "NAND2x1_ASAP7_75t_L=3", "SDFHx1_ASAP7_75t_R=3", "TIEHIx1_ASAP7_75t_R=4",
               "TIELOx1_ASAP7_75t_R=4"]
USED_COUNTS = ["INVx2_ASAP7_75t_L=1", "NAND2x1_ASAP7_75t_L=1", "SDFHx1_ASAP7_75t_R=1"]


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

    # Options refused before the check runs
    if expected.get("refused"):
        if result.returncode == 2 and expected["text"] in result.stderr:
            return True, f"spare case {name}: is refused as it must: {result.stderr.strip().splitlines()[-1]}"
        message = output[-1] if output else "no output"
        return False, (f"spare case {name}: UNEXPECTED: exit {result.returncode}, wanted a refusal with "
                       f"'{expected['text']}': {message}")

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


def refused(text):
    return {"passes": False, "refused": True, "text": text}


def same_text(name, written, kept):
    """A written file against the one kept with the cases, byte for byte."""
    try:
        if written.read_bytes() == kept.read_bytes():
            return True, f"spare case {name}: {written.name} equals {kept.name} as it must"
    except OSError as error:
        return False, f"spare case {name}: UNEXPECTED: cannot read {error.filename}"
    return False, f"spare case {name}: UNEXPECTED: {written} differs from {kept}"


def derive(source, out, name, old, new):
    """A copy of a case file with one exact change; the change must apply exactly once."""
    text = source.read_text()
    if text.count(old) != 1:
        sys.exit(f"spare cases: FAIL: {name} cannot be made from {source.name}: the text to change is "
                 f"there {text.count(old)} times")
    target = out / name
    target.write_text(text.replace(old, new))
    return target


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

    # A layout after a change and its state list, lists with one state wrong, and a tie-low that
    # also holds a data pin of the function
    used = CASES / "spares_used_good.def"
    loaded = CASES / "spares_used_loaded.def"
    used_list = CASES / "spares_used_list.csv"
    state = ["--state", "--lef", gated_lef]
    used_written = out / "spares_used_good.csv"
    used_plain = out / "spares_used_plain.csv"
    gated_written = out / "spares_gated_good_state.csv"
    gate_row = "spare_c01_cg,ICGx1_ASAP7_75t_R,31.860,6.210,N,FIRM,used\n"
    flop_row = "spare_c01_r1_dff_0,SDFHx1_ASAP7_75t_R,30.456,16.200,FS,FIRM,used\n"
    inverter_row = "spare_c00_r0_inv_0,INVx2_ASAP7_75t_L,10.800,5.940,FS,FIRM,used\n"
    gate_stale = derive(used_list, out, "spares_used_gate_stale.csv", gate_row, gate_row.replace(",used", ",free"))
    flop_stale = derive(used_list, out, "spares_used_flop_stale.csv", flop_row, flop_row.replace(",used", ",free"))
    state_value = derive(used_list, out, "spares_used_value.csv", inverter_row, inverter_row.replace(",used", ",taken"))
    input_taken = derive(used, out, "spares_used_input.def",
                         "( spare_c01_r1_tielo L ) ( spare_c01_r1_inv_0 A ) ( spare_c01_r1_inv_1 A )",
                         "( spare_c01_r1_tielo L ) ( spare_c01_r1_inv_1 A )")
    input_taken = derive(input_taken, out, "spares_used_input.def", "( spare_c00_r0_inv_0 A ) + USE SIGNAL",
                         "( spare_c00_r0_inv_0 A ) ( spare_c01_r1_inv_0 A ) + USE SIGNAL")
    tie_high = "( spare_c00_r0_tiehi H ) ( spare_c00_r0_nand2_0 B )"
    gates_open = derive(used, out, "spares_used_gates_open.def", "( spare_c00_r0_dff_0 SE ) ( spare_c00_cg ENA )",
                        "( spare_c00_r0_dff_0 SE )")
    gates_open = derive(gates_open, out, gates_open.name, tie_high, tie_high + " ( spare_c00_cg ENA )")
    shorted = derive(gated, out, "spares_gated_shorted.def", "( spare_c01_r1_dff_0 SE ) + USE SIGNAL ;",
                     "( spare_c01_r1_dff_0 SE ) ( u_core.sel_n Y ) + USE SIGNAL ;")
    tie_function = derive(gated, out, "spares_gated_tie_function.def", "( spare_c00_r1_dff_0 SE ) + USE SIGNAL ;",
                          "( spare_c00_r1_dff_0 SE ) ( u_core.count_q\\[3\\] D ) + USE SIGNAL ;")
    free = ([used, "--lef", gated_lef, "--prefix", "spare_", "--require"] + MASTERS
            + ["--free-only", "--skip", "spare_*_cg", "--skip-expect", "ICGx1_ASAP7_75t_R=2"])

    # Liberty views made from the reference with one fault each
    liberty = CASES / "liberty_good.lib"
    member = '      pin("tau_data[0]") {\n        direction : output;\n        capacitance : 0.0000;\n      }\n'
    scan_pin = '    pin("scan_en") {\n      direction : input;\n'
    tau_type = '  type ("tau_data") {\n    base_type : array;\n    data_type : bit;\n    bit_width : 4;\n'
    views = {
        "member_direction": (member, member.replace("output", "input")),
        "member_removed": (member, ""),
        "width_only": (tau_type, tau_type.replace("4", "5")),
        "unparsed": (scan_pin, scan_pin.replace("direction :", "direction =")),
        "no_direction": (scan_pin, '    pin("scan_en") {\n'),
        "two_cells": ("  }\n\n}\n", '  }\n\n  cell ("pftau_spare") {\n    pin("clk") {\n      direction : input;\n'
                                    "    }\n  }\n}\n"),
        "renamed": ('cell ("pftau")', 'cell ("pftau_count")'),
        "bus_direction": ("      bus_type : tau_data;\n      direction : output;",
                          "      bus_type : tau_data;\n      direction : inout;"),
        "no_semicolon": ("    area : 12902.688;\n", "    area : 12902.688 \n"),
        "compact": ('    pin("tau_valid") {\n      direction : output;\n      capacitance : 0.0000;\n    }\n',
                    '    pin("tau_valid") { direction : output }\n'),
        "open_comment": (scan_pin, "    /* scan enable\n" + scan_pin),
        "bundle": (scan_pin, '    bundle ("scan") {\n      members (scan_en);\n    }\n' + scan_pin),
    }
    views = {label: derive(liberty, out, f"liberty_{label}.lib", old, new) for label, (old, new) in views.items()}
    liberty_text = liberty.read_text()
    views["truncated"] = out / "liberty_truncated.lib"
    views["truncated"].write_text(liberty_text[:liberty_text.index('    bus("tau_data")')])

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

    cases += [
        # States in the hand-off list
        ("list_state_write_used", "spare_list.py", ["write", used, "--out", used_written] + state,
         passes("spare_list: wrote 26 spares of spares_used_good.def to")),
        ("list_state_readback_used", "spare_list.py", ["check", used_written, used] + state,
         passes("spare_list: PASS: 26 spares match spares_used_good.def with their states, 22 free and 4 used")),
        ("list_state_kept", "spare_list.py", ["check", used_list, used] + state,
         passes("spare_list: PASS: 26 spares match spares_used_good.def with their states, 22 free and 4 used")),
        ("list_state_stale", "spare_list.py", ["check", CASES / "spares_used_stale.csv", used] + state,
         fails("spare_c00_r0_nand2_0 is free in the list and used in the DEF (A is on net spare_eco_inverted")),
        ("list_state_gate_stale", "spare_list.py", ["check", gate_stale, used] + state,
         fails("spare_c01_cg is free in the list and used in the DEF (ENA is on net spare_c01_r0_high, "
               "driven by spare_c01_r0_tiehi (TIEHIx1_ASAP7_75t_R) H)")),
        ("list_state_flop_stale", "spare_list.py", ["check", flop_stale, used] + state,
         fails("spare_c01_r1_dff_0 is free in the list and used in the DEF (D is on net u_core.count_q4_n")),
        ("list_state_loaded", "spare_list.py", ["check", used_list, loaded] + state,
         fails("spare_c00_r1_inv_1 is free in the list and used in the DEF (Y drives u_core.count_q\\[4\\] "
               "(DFFHQNx1_ASAP7_75t_R) D)")),
        ("list_state_input", "spare_list.py", ["check", used_list, input_taken] + state,
         fails("spare_c01_r1_inv_0 is free in the list and used in the DEF (A is on net u_core.count_n, driven by "
               "u_core.count_q\\[3\\] (DFFHQNx1_ASAP7_75t_R) QN)")),
        ("list_state_shorted", "spare_list.py", ["write", shorted, "--out", out / "spares_shorted.csv"] + state,
         passes("spare_list: used: spare_c01_r1_inv_0: A is on net spare_c01_r1_low, which has 2 drivers")),
        ("list_state_write_gated", "spare_list.py", ["write", gated, "--out", gated_written] + state,
         passes("spare_list: wrote 26 spares of spares_gated_good.def to")),
        ("list_state_all_free", "spare_list.py", ["check", gated_written, used] + state,
         fails("differ in 4 ways, first: spare_c00_r0_inv_0 is free in the list and used in the DEF")),
        ("list_state_value", "spare_list.py", ["check", state_value, used] + state,
         fails("spare_c00_r0_inv_0 has state 'taken'")),
        ("list_write_plain_used", "spare_list.py", ["write", used, "--out", used_plain],
         passes("spare_list: wrote 26 spares of spares_used_good.def to")),
        ("list_state_plain_list", "spare_list.py", ["check", used_plain, used] + state,
         fails("has no header line 'instance,master,x_um,y_um,orient,status,state'")),
        ("list_plain_state_list", "spare_list.py", ["check", used_list, used],
         fails("has no header line 'instance,master,x_um,y_um,orient,status'")),
        ("list_state_no_lef", "spare_list.py", ["check", used_list, used, "--state"],
         refused("--state needs --lef")),
        ("list_state_ungated_layout", "spare_list.py", ["write", good, "--out", out / "spares_good_state.csv"] + state,
         fails("has no PINS section")),
        ("list_state_tie_function", "spare_list.py", ["write", tie_function, "--out", out / "spares_tie.csv"] + state,
         passes("spare_list: used: spare_c00_r1_tielo: L drives u_core.count_q\\[3\\] (DFFHQNx1_ASAP7_75t_R) D")),
        ("list_state_gate_function", "spare_list.py",
         ["write", CASES / "spares_gated_function.def", "--out", out / "spares_function.csv"] + state,
         passes("spare_list: used: spare_c01_cg: ENA is on net u_core.wake_n, driven by u_core.wake_nand "
                "(NAND2x1_ASAP7_75t_L) Y")),
        ("gates_used_open", "spare_gates.py", [used] + gates + ["--open", "spare_c01_cg"],
         passes("spare_gates: PASS: 4 spare flops behind 2 spare clock gates, 1 closed")),

        # Reach of the free spares
        ("distance_free_good", "spare_distance.py",
         free + ["--expect"] + FREE_COUNTS + ["--used-expect"] + USED_COUNTS + ["--report", out / "spares_used.rpt"],
         passes("spare_distance: PASS: worst distance to a free spare of each of 5 spare masters reported, no bar")),
        ("distance_free_emptied", "spare_distance.py", free,
         passes("spare_distance: no free NAND2x1_ASAP7_75t_L left in spare_c00_r0")),
        ("distance_free_counted", "spare_distance.py",
         free + ["--expect"] + FREE_COUNTS[:1] + ["NAND2x1_ASAP7_75t_L=4"] + FREE_COUNTS[2:],
         fails("NAND2x1_ASAP7_75t_L 3 (expected 4)")),
        ("distance_free_loaded", "spare_distance.py", [loaded] + free[1:] + ["--expect"] + FREE_COUNTS,
         fails("INVx2_ASAP7_75t_L 6 (expected 7)")),
        ("distance_free_loaded_used", "spare_distance.py", [loaded] + free[1:] + ["--used-expect"] + USED_COUNTS,
         fails("has used spares of the wrong count: INVx2_ASAP7_75t_L 2 (expected 1)")),
        ("distance_free_used_count", "spare_distance.py",
         free + ["--used-expect"] + USED_COUNTS[:2] + ["SDFHx1_ASAP7_75t_R=0"],
         fails("has used spares of the wrong count: SDFHx1_ASAP7_75t_R 1 (expected 0)")),
        ("distance_free_limit", "spare_distance.py", free + ["--limit", "20"],
         fails("NAND2x1_ASAP7_75t_L is 25.137 um from the site at (1.107, 1.215), over the 20 um limit")),
        ("distance_all_limit", "spare_distance.py",
         [used, "--lef", gated_lef, "--require"] + MASTERS + ["--skip", "spare_*_cg", "--limit", "20"],
         passes("spare_distance: PASS: every site is within 20 um of each of 5 spare masters")),
        ("distance_free_limit_wide", "spare_distance.py", free + ["--limit", "26"],
         passes("spare_distance: PASS: every site is within 26 um of a free spare of each of 5 spare masters")),
        ("distance_free_none_used", "spare_distance.py", [gated] + free[1:] + ["--expect"] + COUNTS,
         passes("spare_distance: used, left out by --free-only: 0 instances, none")),
        ("distance_free_gates_counted", "spare_distance.py", [used, "--lef", gated_lef, "--free-only"],
         passes("spare_distance: no free ICGx1_ASAP7_75t_R left in spare_c01")),
        ("distance_free_require_taken", "spare_distance.py",
         [CASES / "spares_gated_function.def", "--lef", gated_lef, "--free-only", "--require", "ICGx1_ASAP7_75t_R"],
         passes("spare_distance: PASS: worst distance to a free spare of each of 6 spare masters reported, no bar")),
        ("distance_free_require_gone", "spare_distance.py",
         [gates_open, "--lef", gated_lef, "--free-only", "--require", "ICGx1_ASAP7_75t_R"],
         fails("has no free instance of ICGx1_ASAP7_75t_R named spare_*")),
        ("distance_free_ungated_layout", "spare_distance.py", [good, "--lef", lef, "--free-only"],
         fails("has no PINS section")),
        ("distance_no_limit", "spare_distance.py", [good, "--lef", lef],
         refused("the following arguments are required: --limit")),
        ("distance_used_expect_alone", "spare_distance.py", [good] + distance + ["--used-expect"] + USED_COUNTS,
         refused("--used-expect needs --free-only")),

        # Pins and buses of the Liberty views
        ("liberty_same", "same_liberty_pins.py", [liberty, liberty],
         passes("same_liberty_pins: PASS: cell pftau has the same 5 pins and 2 buses (8 bits)")),
        ("liberty_retimed", "same_liberty_pins.py", [liberty, CASES / "liberty_retimed.lib"],
         passes("same_liberty_pins: PASS: cell pftau has the same 5 pins and 2 buses (8 bits)")),
        ("liberty_pin_removed", "same_liberty_pins.py", [liberty, CASES / "liberty_pin_removed.lib"],
         fails("pin tau_valid is in liberty_good.lib but not in liberty_pin_removed.lib")),
        ("liberty_pin_added", "same_liberty_pins.py", [CASES / "liberty_pin_removed.lib", liberty],
         fails("pin tau_valid is in liberty_good.lib but not in liberty_pin_removed.lib")),
        ("liberty_direction_changed", "same_liberty_pins.py", [liberty, CASES / "liberty_direction_changed.lib"],
         fails("pin trk_ready is output in liberty_good.lib and input in liberty_direction_changed.lib")),
        ("liberty_bus_narrowed", "same_liberty_pins.py", [liberty, CASES / "liberty_bus_narrowed.lib"],
         fails("bus tau_data is [3:0] of width 4 in liberty_good.lib and [2:0] of width 3 in "
               "liberty_bus_narrowed.lib")),
        ("liberty_member_direction", "same_liberty_pins.py", [liberty, views["member_direction"]],
         fails("bus tau_data member tau_data[0] is output in liberty_good.lib and input in")),
        ("liberty_member_removed", "same_liberty_pins.py", [liberty, views["member_removed"]],
         fails("bus tau_data has member tau_data[0] in liberty_good.lib but not in liberty_member_removed.lib")),
        ("liberty_width_only", "same_liberty_pins.py", [liberty, views["width_only"]],
         fails("bus tau_data is [3:0] of width 4 in liberty_good.lib and [3:0] of width 5")),
        ("liberty_bus_direction", "same_liberty_pins.py", [liberty, views["bus_direction"]],
         fails("bus tau_data is output in liberty_good.lib and inout in liberty_bus_direction.lib")),
        ("liberty_compact", "same_liberty_pins.py", [liberty, views["compact"]],
         passes("same_liberty_pins: PASS: cell pftau has the same 5 pins and 2 buses (8 bits)")),
        ("liberty_no_semicolon", "same_liberty_pins.py", [liberty, views["no_semicolon"]],
         passes("same_liberty_pins: PASS: cell pftau has the same 5 pins and 2 buses (8 bits)")),
        ("liberty_unparsed", "same_liberty_pins.py", [liberty, views["unparsed"]],
         fails("cannot parse 'direction ='")),
        ("liberty_no_direction", "same_liberty_pins.py", [liberty, views["no_direction"]],
         fails("pin (scan_en) has no direction")),
        ("liberty_two_cells", "same_liberty_pins.py", [liberty, views["two_cells"]],
         fails("describes 2 cells, not one")),
        ("liberty_renamed", "same_liberty_pins.py", [liberty, views["renamed"]],
         fails("the cell is pftau in liberty_good.lib and pftau_count in liberty_renamed.lib")),
        ("liberty_open_comment", "same_liberty_pins.py", [liberty, views["open_comment"]],
         fails("cannot parse '/* scan enable'")),
        ("liberty_bundle", "same_liberty_pins.py", [views["bundle"], liberty],
         fails("is a bundle, which this check does not read")),
        ("liberty_truncated", "same_liberty_pins.py", [liberty, views["truncated"]],
         fails("the file ends inside cell (pftau)")),
        ("liberty_unreadable", "same_liberty_pins.py", [liberty, out / "absent.lib"],
         fails("cannot read")),
    ]

    wrong = 0
    for name, script, case_arguments, expected in cases:
        behaves, line = run_case(arguments.python, name, script, case_arguments, expected)
        print(line)
        wrong += not behaves

    # The state list as written must equal the one kept with the cases
    behaves, line = same_text("list_state_as_kept", used_written, used_list)
    print(line)
    wrong += not behaves
    total = len(cases) + 1
    if wrong:
        print(f"spare cases: FAIL: {wrong} of {total} cases do not behave as they must", file=sys.stderr)
        sys.exit(1)
    print(f"spare cases: PASS: all {total} cases behave as they must")


if __name__ == "__main__":
    main()
