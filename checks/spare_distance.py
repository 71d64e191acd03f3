#!/usr/bin/env python3
"""Largest distance from any placement site to the nearest spare cell of each master."""

import argparse
import bisect
import re
import sys
from decimal import Decimal, InvalidOperation
from fnmatch import fnmatchcase
from pathlib import Path

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROTATED = {"E", "W", "FE", "FW"}

UNITS = re.compile(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
COMPONENTS = re.compile(r"COMPONENTS\s+(\d+)\s*;")
ROW = re.compile(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?)?\s*(?:\+.*)?;")
COMPONENT_HEAD = re.compile(r"-\s+(\S+)\s+(\S+)")
PLACEMENT_WORD = re.compile(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\b")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
CLUSTER = re.compile(r"(c\d+(?:_r\d+)?)_")


class CheckFailure(Exception):
    pass


def read_lef_sizes(paths):
    macros = {}
    sites = {}
    for path in paths:
        try:
            with open(path, encoding="utf-8") as handle:
                macro = site = None
                for number, line in enumerate(handle, 1):
                    words = line.split("#", 1)[0].split()
                    if not words:
                        continue
                    if words[0] == "MACRO" and len(words) == 2:
                        macro = words[1]
                    elif words[0] == "SITE" and len(words) == 2 and macro is None:
                        site = words[1]
                    elif words[0] == "SIZE" and (macro or site):
                        if len(words) < 5 or words[2] != "BY" or words[4] != ";":
                            raise CheckFailure(f"{path}:{number}: cannot parse the SIZE line")
                        try:
                            size = (Decimal(words[1]), Decimal(words[3]))
                        except InvalidOperation:
                            raise CheckFailure(f"{path}:{number}: cannot parse the SIZE line") from None
                        if macro:
                            macros[macro] = size
                        else:
                            sites[site] = size
                    elif words[0] == "END" and len(words) == 2:
                        if words[1] == macro:
                            macro = None
                        elif words[1] == site:
                            site = None
        except OSError as error:
            raise CheckFailure(f"cannot read {path}: {error.strerror}") from None
        except UnicodeDecodeError:
            raise CheckFailure(f"{path} is not a text LEF") from None
    return macros, sites


def parse_component(entry, where, prefix, spares):
    head = COMPONENT_HEAD.match(entry)
    if not head:
        raise CheckFailure(f"{where}: cannot parse the component '{entry[:100]}'")
    name, master = head.groups()
    placement = PLACEMENT.search(entry)
    if placement is None and PLACEMENT_WORD.search(entry):
        raise CheckFailure(f"{where}: cannot parse the placement of {name}")
    if placement and placement.group(4) not in ORIENTS:
        raise CheckFailure(f"{where}: {name} has no valid orientation")
    if not name.startswith(prefix):
        return
    if name in spares:
        raise CheckFailure(f"{where}: {name} is in COMPONENTS twice")
    if placement is None:
        spares[name] = {"master": master, "status": None, "where": where}
    else:
        status, x, y, orient = placement.groups()
        spares[name] = {"master": master, "status": status, "x": int(x), "y": int(y),
                        "orient": orient, "where": where}


def read_def(path, prefix):
    """Database units, rows and the components named with the prefix, read up to END COMPONENTS."""
    units = None
    rows = []
    spares = {}
    declared = None
    count = 0
    section = None
    statement = ""
    start = 0
    try:
        with open(path, encoding="utf-8") as handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if not text or text.startswith("#"):
                    continue

                # Components, one entry at a time; an entry may span lines
                if section == "COMPONENTS":
                    if statement and (text == "END COMPONENTS" or text.startswith("- ")):
                        raise CheckFailure(f"{path}:{start}: the component has no closing ;")
                    if text == "END COMPONENTS":
                        section = "done"
                        break
                    if not statement:
                        start = number
                    statement = f"{statement} {text}" if statement else text
                    if statement.endswith(";"):
                        count += 1
                        parse_component(statement, f"{path}:{start}", prefix, spares)
                        statement = ""
                    continue

                # Property definitions also hold lines that begin with ROW
                if section == "PROPERTYDEFINITIONS":
                    if text == "END PROPERTYDEFINITIONS":
                        section = None
                    continue
                if text == "PROPERTYDEFINITIONS":
                    section = "PROPERTYDEFINITIONS"
                    continue

                if statement or text.startswith("ROW "):
                    if not statement:
                        start = number
                    statement = f"{statement} {text}" if statement else text
                    if not statement.endswith(";"):
                        continue
                    row = ROW.fullmatch(statement)
                    if not row:
                        raise CheckFailure(f"{path}:{start}: cannot parse the row '{statement[:100]}'")
                    name, site, x, y, orient, columns, lines, step_x, step_y = row.groups()
                    rows.append({"name": name, "site": site, "x": int(x), "y": int(y), "orient": orient,
                                 "columns": int(columns or 1), "lines": int(lines or 1),
                                 "step_x": int(step_x or 0), "step_y": int(step_y or 0)})
                    statement = ""
                elif text.startswith("UNITS "):
                    match = UNITS.fullmatch(text)
                    if not match or int(match.group(1)) <= 0:
                        raise CheckFailure(f"{path}:{number}: cannot parse '{text}'")
                    units = int(match.group(1))
                elif text.startswith("COMPONENTS "):
                    match = COMPONENTS.fullmatch(text)
                    if not match:
                        raise CheckFailure(f"{path}:{number}: cannot parse '{text}'")
                    declared = int(match.group(1))
                    section = "COMPONENTS"
    except OSError as error:
        raise CheckFailure(f"cannot read {path}: {error.strerror}") from None
    except UnicodeDecodeError:
        raise CheckFailure(f"{path} is not a text DEF") from None

    if declared is None:
        raise CheckFailure(f"{path} has no COMPONENTS section")
    if section != "done":
        raise CheckFailure(f"{path} ends inside its COMPONENTS section")
    if count != declared:
        raise CheckFailure(f"{path} lists {count} components where its COMPONENTS line says {declared}")
    if units is None:
        raise CheckFailure(f"{path} has no UNITS DISTANCE MICRONS line")
    return units, rows, spares


def site_lines(rows, sites, units, notes):
    """Horizontal lines of site centres in half database units: (y, first x, step, count)."""
    heights = {}
    for site in sorted({row["site"] for row in rows}):
        if site in sites:
            heights[site] = round(sites[site][1] * units)
            continue

        # Rows of one site abut, so their pitch stands in for a site missing from the LEFs
        levels = sorted({row["y"] + j * row["step_y"] for row in rows if row["site"] == site
                         for j in range(row["lines"])})
        pitches = [upper - lower for lower, upper in zip(levels, levels[1:])]
        if not pitches:
            raise CheckFailure(f"site {site} is in none of the LEFs and its rows give no pitch")
        heights[site] = min(pitches)
        notes.append(f"site {site} is in none of the LEFs; its height, {heights[site] / units:.3f} um, "
                     f"is the pitch of its rows")

    lines = []
    for row in rows:
        if row["orient"] in ROTATED or row["orient"] not in ORIENTS:
            raise CheckFailure(f"row {row['name']} has orientation {row['orient']}, which this check does not handle")
        if row["columns"] > 1 and row["step_x"] <= 0:
            raise CheckFailure(f"row {row['name']} has {row['columns']} sites but no positive STEP")
        if row["lines"] > 1 and row["step_y"] <= 0:
            raise CheckFailure(f"row {row['name']} has {row['lines']} lines but no positive STEP")
        width = round(sites[row["site"]][0] * units) if row["site"] in sites else row["step_x"]
        if width <= 0:
            raise CheckFailure(f"row {row['name']} is one site of {row['site']}, whose width is unknown")
        height = heights[row["site"]]
        for j in range(row["lines"]):
            lines.append((2 * (row["y"] + j * row["step_y"]) + height, 2 * row["x"] + width,
                          2 * row["step_x"], row["columns"]))
    return lines


def farthest_site(lines, centres):
    """Worst Manhattan distance from a site centre to its nearest centre, and that site.

    Along a line the distance to one instance is a V raised by its vertical offset. Once the Vs that
    lie wholly above another are dropped, the lower envelope peaks only where neighbouring Vs cross,
    so the worst site of a line flanks a crossing or ends the line.
    """
    centres = sorted(centres)
    worst = (-1, 0, 0)
    for centre_y, first, step, count in lines:
        offsets = [abs(centre_y - y) for _, y in centres]

        # Envelope members, swept from the left and then from the right
        kept = [True] * len(centres)
        best = None
        for i, (x, _) in enumerate(centres):
            if best is not None and best + x <= offsets[i]:
                kept[i] = False
            best = offsets[i] - x if best is None else min(best, offsets[i] - x)
        best = None
        for i in range(len(centres) - 1, -1, -1):
            x = centres[i][0]
            if best is not None and best - x < offsets[i]:
                kept[i] = False
            best = offsets[i] + x if best is None else min(best, offsets[i] + x)
        apexes = [centres[i][0] for i in range(len(centres)) if kept[i]]
        lifts = [offsets[i] for i in range(len(centres)) if kept[i]]

        # Candidate sites: the ends and both sides of every crossing
        candidates = {0, count - 1}
        if count > 1:
            for i in range(len(apexes) - 1):
                crossing = apexes[i] + apexes[i + 1] + lifts[i + 1] - lifts[i]
                k = (crossing - 2 * first) // (2 * step)
                candidates.add(min(max(k, 0), count - 1))
                candidates.add(min(max(k + 1, 0), count - 1))

        for k in sorted(candidates):
            x = first + k * step
            i = bisect.bisect_left(apexes, x)
            distance = apexes[i] - x + lifts[i] if i < len(apexes) else None
            if i > 0:
                left = x - apexes[i - 1] + lifts[i - 1]
                distance = left if distance is None else min(distance, left)
            if distance > worst[0]:
                worst = (distance, x, centre_y)
    return worst


def limit_um(text):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise argparse.ArgumentTypeError(f"'{text}' is not a distance in um") from None
    if not value.is_finite() or value <= 0:
        raise argparse.ArgumentTypeError(f"'{text}' is not a positive distance in um")
    return value


def master_count(text):
    master, _, count = text.partition("=")
    if not master or not count.isdigit():
        raise argparse.ArgumentTypeError(f"'{text}' is not MASTER=COUNT")
    return master, int(count)


def read_states(arguments):
    # Imported only here, so that a run without --free-only reads no nets
    sys.dont_write_bytecode = True
    import spare_state
    try:
        return spare_state.read_states(arguments.def_file, arguments.lef, arguments.prefix)
    except spare_state.CheckFailure as error:
        raise CheckFailure(str(error)) from None


def split_used(arguments, spares, name, output):
    """The used spares, counted by master, and the clusters left without a free spare of a master."""
    states = read_states(arguments)
    unknown = sorted(instance for instance in spares if instance not in states)
    if unknown:
        raise CheckFailure(f"{unknown[0]} has no state: the nets of {name} do not name it")
    used = {instance: spare["master"] for instance, spare in spares.items() if states[instance]["state"] == "used"}
    by_master = {}
    for master in used.values():
        by_master[master] = by_master.get(master, 0) + 1
    counts = ", ".join(f"{master} {by_master[master]}" for master in sorted(by_master)) or "none"
    output(f"spare_distance: used, left out by --free-only: {len(used)} instances, {counts}")
    for instance in sorted(used):
        output(f"spare_distance: used: {instance}: {states[instance]['reason']}")
    if arguments.used_expect:
        expected = dict(arguments.used_expect)
        wrong = [f"{master} {by_master.get(master, 0)} (expected {expected.get(master, 0)})"
                 for master in sorted(set(expected) | set(by_master))
                 if by_master.get(master, 0) != expected.get(master, 0)]
        if wrong:
            raise CheckFailure(f"{name} has used spares of the wrong count: {', '.join(wrong)}")

    # Free spares of each master in each cluster
    free = {}
    for instance, spare in spares.items():
        cluster = CLUSTER.match(instance[len(arguments.prefix):])
        if not cluster:
            raise CheckFailure(f"{instance} is not named {arguments.prefix}c<column>_r<row>_<role>, "
                               f"so its cluster is unknown")
        clusters = free.setdefault(spare["master"], {})
        key = arguments.prefix + cluster.group(1)
        clusters[key] = clusters.get(key, 0) + (instance not in used)
    emptied = {master: sorted(cluster for cluster, count in clusters.items() if not count)
               for master, clusters in free.items()}
    return used, by_master, {master: clusters for master, clusters in emptied.items() if clusters}


def check(arguments, output):
    macros, sites = read_lef_sizes(arguments.lef)
    units, rows, spares = read_def(arguments.def_file, arguments.prefix)
    name = Path(arguments.def_file).name
    if not rows:
        raise CheckFailure(f"{name} has no ROW statements before its COMPONENTS section")
    if not spares:
        raise CheckFailure(f"{name} has no instance named {arguments.prefix}*")

    # Spares left out by --skip are only counted
    if arguments.skip:
        skipped = {}
        for glob in arguments.skip:
            matched = [instance for instance in spares if fnmatchcase(instance, glob)]
            if not matched:
                raise CheckFailure(f"--skip {glob} matches no instance named {arguments.prefix}* in {name}")
            for instance in matched:
                skipped[instance] = spares[instance]["master"]
        spares = {instance: spare for instance, spare in spares.items() if instance not in skipped}
        by_master = {}
        for master in skipped.values():
            by_master[master] = by_master.get(master, 0) + 1
        output(f"spare_distance: left out by --skip {' '.join(arguments.skip)}: {len(skipped)} instances, "
               + ", ".join(f"{master} {by_master[master]}" for master in sorted(by_master)))
        if arguments.skip_expect:
            expected = dict(arguments.skip_expect)
            wrong = [f"{master} {by_master.get(master, 0)} (expected {expected.get(master, 0)})"
                     for master in sorted(set(expected) | set(by_master))
                     if by_master.get(master, 0) != expected.get(master, 0)]
            if wrong:
                raise CheckFailure(f"{name} has skipped instances of the wrong count: {', '.join(wrong)}")
        if not spares:
            raise CheckFailure(f"{name} has no instance named {arguments.prefix}* outside --skip")

    # Spares taken by a change are counted apart
    if arguments.free_only:
        used, used_by_master, emptied = split_used(arguments, spares, name, output)
        spares = {instance: spare for instance, spare in spares.items() if instance not in used}
        if not spares:
            raise CheckFailure(f"{name} has no free instance named {arguments.prefix}*")

    # Instance centres by master, in half database units
    centres = {}
    for instance, spare in sorted(spares.items()):
        if spare["status"] is None:
            raise CheckFailure(f"{spare['where']}: spare {instance} is not placed")
        if spare["master"] not in macros:
            raise CheckFailure(f"master {spare['master']} of {instance} has no SIZE in the LEFs")
        width, height = (round(size * units) for size in macros[spare["master"]])
        if spare["orient"] in ROTATED:
            width, height = height, width
        centres.setdefault(spare["master"], []).append((2 * spare["x"] + width, 2 * spare["y"] + height))
    absent = [master for master in arguments.require if master not in centres]
    if absent:
        free = "free " if arguments.free_only else ""
        raise CheckFailure(f"{name} has no {free}instance of {', '.join(absent)} named {arguments.prefix}*")

    # Repair may resize a spare flop, which leaves its type short
    if arguments.expect:
        expected = dict(arguments.expect)
        counted = {master: len(centres.get(master, [])) for master in set(expected) | set(centres)}
        wrong = [f"{master} {counted[master]} (expected {expected.get(master, 0)})"
                 for master in sorted(counted) if counted[master] != expected.get(master, 0)]
        if wrong:
            raise CheckFailure(f"{name} has spares of the wrong count: {', '.join(wrong)}")

    notes = []
    lines = site_lines(rows, sites, units, notes)
    scale = 2 * units
    if arguments.free_only:
        free_only(arguments, output, name, rows, lines, notes, centres, used_by_master, emptied, scale)
        return
    output(f"spare_distance: {name}, {len(rows)} rows, {sum(line[3] for line in lines)} sites, "
           f"{len(spares)} instances named {arguments.prefix}*, limit {arguments.limit} um")
    for note in notes:
        output(f"spare_distance: note: {note}")
    output(f"{'master':28s} {'count':>5s} {'worst_um':>9s} {'at_x_um':>9s} {'at_y_um':>9s}")

    failures = []
    for master in sorted(centres):
        distance, x, y = farthest_site(lines, centres[master])
        over = distance > arguments.limit * scale
        output(f"{master:28s} {len(centres[master]):5d} {distance / scale:9.3f} {x / scale:9.3f} "
               f"{y / scale:9.3f}{'  over' if over else ''}")
        if over:
            failures.append(f"{master} is {distance / scale:.3f} um from the site at "
                            f"({x / scale:.3f}, {y / scale:.3f}), over the {arguments.limit} um limit")
    if failures:
        raise CheckFailure("; ".join(failures))
    output(f"spare_distance: PASS: every site is within {arguments.limit} um of each of "
           f"{len(centres)} spare masters")


def free_only(arguments, output, name, rows, lines, notes, centres, used, emptied, scale):
    """The table of the free spares, with the used ones counted beside them; the limit is optional."""
    bar = f"limit {arguments.limit} um" if arguments.limit else "reported, no bar"
    output(f"spare_distance: {name}, {len(rows)} rows, {sum(line[3] for line in lines)} sites, "
           f"{sum(map(len, centres.values()))} free instances named {arguments.prefix}* and "
           f"{sum(used.values())} used left out, {bar}")
    for note in notes:
        output(f"spare_distance: note: {note}")
    output(f"{'master':28s} {'free':>5s} {'used':>5s} {'worst_um':>9s} {'at_x_um':>9s} {'at_y_um':>9s}")

    failures = []
    for master in sorted(set(centres) | set(used)):
        if master not in centres:
            output(f"{master:28s} {0:5d} {used[master]:5d} {'-':>9s} {'-':>9s} {'-':>9s}  none free")
            if arguments.limit:
                failures.append(f"{master} has no free spare left")
            continue
        distance, x, y = farthest_site(lines, centres[master])
        over = arguments.limit is not None and distance > arguments.limit * scale
        output(f"{master:28s} {len(centres[master]):5d} {used.get(master, 0):5d} {distance / scale:9.3f} "
               f"{x / scale:9.3f} {y / scale:9.3f}{'  over' if over else ''}")
        if over:
            failures.append(f"{master} is {distance / scale:.3f} um from the site at "
                            f"({x / scale:.3f}, {y / scale:.3f}), over the {arguments.limit} um limit")

    # Clusters that a change emptied of a master
    for master in sorted(emptied):
        output(f"spare_distance: no free {master} left in {', '.join(emptied[master])}")
    if not emptied:
        output("spare_distance: every cluster keeps a free spare of each master that it had")

    if failures:
        raise CheckFailure("; ".join(failures))
    if arguments.limit:
        output(f"spare_distance: PASS: every site is within {arguments.limit} um of a free spare of each of "
               f"{len(centres)} spare masters")
    else:
        output(f"spare_distance: PASS: worst distance to a free spare of each of {len(centres)} spare masters "
               f"reported, no bar")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--require", nargs="+", default=[], metavar="MASTER")
    parser.add_argument("--limit", type=limit_um, help="um; may be left out with --free-only")
    parser.add_argument("--expect", nargs="+", default=[], type=master_count, metavar="MASTER=COUNT")
    parser.add_argument("--skip", nargs="+", default=[], metavar="GLOB")
    parser.add_argument("--skip-expect", nargs="+", default=[], type=master_count, metavar="MASTER=COUNT")
    parser.add_argument("--free-only", action="store_true", help="measure the spares that no change has taken")
    parser.add_argument("--used-expect", nargs="+", default=[], type=master_count, metavar="MASTER=COUNT")
    parser.add_argument("--report")
    arguments = parser.parse_args()
    if arguments.limit is None and not arguments.free_only:
        parser.error("the following arguments are required: --limit")
    if arguments.skip_expect and not arguments.skip:
        parser.error("--skip-expect needs --skip")
    if arguments.used_expect and not arguments.free_only:
        parser.error("--used-expect needs --free-only")

    lines = []

    def output(line):
        print(line)
        lines.append(line)

    failure = None
    try:
        check(arguments, output)
    except CheckFailure as error:
        failure = f"spare_distance: FAIL: {error}"
        lines.append(failure)
    if arguments.report:
        try:
            Path(arguments.report).write_text("\n".join(lines) + "\n")
        except OSError as error:
            failure = failure or f"spare_distance: FAIL: cannot write {arguments.report}: {error.strerror}"
    if failure:
        print(failure, file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
