#!/usr/bin/env python3
# Strict antenna check

import argparse
import os
import re
import subprocess
import sys
import threading
import time
import xml.etree.ElementTree as ElementTree

DECK_PATH = ("ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks", "antenna.drc")

MAX_SHOWN = 40


class DeckError(Exception):
    pass


def replace_once(text, pattern, replacement, what):
    """Substitute exactly one match of pattern and return the new text and the changed line."""
    matches = list(re.finditer(pattern, text))
    if len(matches) != 1:
        raise DeckError(f"{what}: expected one match in the deck, found {len(matches)}")
    match = matches[0]
    new_text = text[:match.start()] + match.expand(replacement) + text[match.end():]
    line_start = text.rfind("\n", 0, match.start()) + 1
    line_end = text.find("\n", match.end())
    old_line = text[line_start:line_end].strip()
    new_end = new_text.find("\n", match.start())
    new_line = new_text[line_start:new_end].strip()
    return new_text, (what, old_line, new_line)


def make_strict_deck(kit_deck):
    """Return the strict deck text, the list of changes and the ratio names per rule step."""
    with open(kit_deck) as handle:
        text = handle.read()
    rule_decks = os.path.dirname(os.path.abspath(kit_deck))
    changes = []

    # Find the diode threshold in the kit's own flag
    flag = re.search(r"put\('has_diode',\s*area\((\w+)\)\s*>\s*([0-9.]+)\s*\?\s*1\s*:\s*0\)", text)
    if flag is None:
        raise DeckError("diode flag: no has_diode expression in the deck")
    diode_threshold = flag.group(2)

    # Point script_dir at the PDK folder
    text, change = replace_once(
        text, r"script_dir\s*=\s*File\.expand_path\(File\.dirname\(__FILE__\)\)",
        f"script_dir = '{rule_decks}'", "script_dir")
    changes.append(change)

    # Add the diode layer to each ratio evaluation
    text, change = replace_once(
        text, r"\{\s*var\s*=>\s*eval\(layer\.to_s\)\s*\}",
        "{ var => eval(layer.to_s), 'd' => diode }", "ratio layers")
    changes.append(change)

    # Zero a layer's ratio once the net so far holds a diode
    text, change = replace_once(
        text, r"\"put\('#\{ratio_name\}',\s*area\(#\{var\}\)\s*/\s*area\)\"",
        f"\"put('#{{ratio_name}}', area(d) > {diode_threshold} ? 0 : area(#{{var}}) / area)\"",
        "ratio expression")
    changes.append(change)

    # Clear the global diode flag
    text, change = replace_once(
        text, r"put\('has_diode',\s*area\(\w+\)\s*>\s*[0-9.]+\s*\?\s*1\s*:\s*0\)",
        "put('has_diode', 0)", "diode flag")
    changes.append(change)

    # Collect the cumulative ratio name of each step
    steps = dict(re.findall(r"(?:met|via)_name:\s*'(\w+)',\s*ratio:\s*\"(\w+)\"", text))
    if not steps:
        raise DeckError("no cumulative ratio steps in the deck")
    return text, changes, steps


def check_block(gds, top, block):
    """Return an error text when the block cell is missing or holds no transistors."""
    try:
        import klayout.db as db
    except ImportError:
        return "the klayout Python module is needed to look into the block cell"
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(block)
    if cell is None:
        return f"no cell {block} in {gds}"
    top_cell = layout.cell(top)
    if top_cell is None or block not in {layout.cell(index).name for index in top_cell.called_cells()}:
        return f"{block} is not placed under {top}"
    counts = {}
    for name, number in (("Activ", (1, 0)), ("GatPoly", (5, 0)), ("Cont", (6, 0))):
        index = layout.find_layer(*number)
        shapes = 0
        if index is not None:
            iterator = cell.begin_shapes_rec(index)
            while not iterator.at_end() and shapes < 1000:
                shapes += 1
                iterator.next()
        counts[name] = shapes
    print(f"antenna: {block} holds " + ", ".join(f"{name} {count}{'+' if count >= 1000 else ''}"
                                                 for name, count in counts.items()))
    if min(counts.values()) == 0:
        return f"{block} holds no transistors, an abstract and not the block layout"
    return None


def run_deck(deck, gds, top, report, log, threads, timeout):
    """Run the deck in batch mode, echo its progress and return the exit code and error lines."""
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", "run_mode=deep"]
    print("antenna: " + " ".join(command))
    errors = []
    start = time.monotonic()
    with open(log, "w") as log_file:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            return None, [f"cannot start klayout: {error}"], 0.0
        timed_out = threading.Event()

        def stop():
            timed_out.set()
            process.kill()

        watchdog = threading.Timer(timeout, stop)
        watchdog.start()

        # Scan the output for errors because klayout exits with 0 when the deck fails at clean-up
        try:
            for line in process.stdout:
                log_file.write(line)
                error = re.search(r"\bERROR\b|Error|error:", line)
                if error:
                    errors.append(line.strip())
                if error or re.search(r" : (Starting|Executing|Evaluating) ", line):
                    print(f"antenna: [{time.monotonic() - start:7.0f} s] {line.split(' : ', 1)[-1].strip()}",
                          flush=True)
            code = process.wait()
        finally:
            watchdog.cancel()
            if process.poll() is None:
                process.kill()
        if timed_out.is_set():
            errors.append(f"time-out after {timeout} s")
    return code, errors, time.monotonic() - start


def read_report(report):
    """Return the categories (name to description) and the markers (category, values) of a report."""
    tree = ElementTree.parse(report)
    root = tree.getroot()
    if root.tag != "report-database":
        raise ValueError(f"root element is {root.tag}, not report-database")
    categories = {}

    def walk(element, prefix):
        for category in element.findall("category"):
            name = (category.findtext("name") or "").strip()
            full = f"{prefix}.{name}" if prefix else name
            categories[full] = (category.findtext("description") or "").strip()
            nested = category.find("categories")
            if nested is not None:
                walk(nested, full)

    top = root.find("categories")
    if top is None:
        raise ValueError("no categories element")
    walk(top, "")
    markers = []
    items = root.find("items")
    for item in items.findall("item") if items is not None else []:
        category = (item.findtext("category") or "").strip().strip("'")
        values = [(value.text or "").strip() for value in item.iter("value")]
        markers.append((category, values))
    return categories, markers


def marker_properties(values):
    """Return the numeric properties of a marker, written as "[#name] float: value"."""
    properties = {}
    for value in values:
        match = re.match(r"^\[#?([^\]]+)\]\s*\w+:\s*([-+0-9.eEinfa]+)$", value)
        if match:
            properties[match.group(1)] = float(match.group(2))
    return properties


def judge(categories, markers, steps):
    """Print counts and every marker, and return the number of failing markers."""
    counts = {name: 0 for name in categories}
    for category, _ in markers:
        counts[category] = counts.get(category, 0) + 1
    for name, count in counts.items():
        print(f"antenna: {name:<18} {count}")

    failures = 0
    shown = 0
    for category, values in markers:
        description = categories.get(category, "")
        numbers = re.findall(r"[0-9]+(?:\.[0-9]+)?", description.split(":", 1)[-1])
        step = category.split("_", 1)[1] if "_" in category else None
        key = steps.get(step) if step else None
        if key is None or not numbers:
            print(f"antenna: FAIL {category}: marker without an antenna ratio")
            failures += 1
            continue
        limit = float(numbers[-1])
        ratio = marker_properties(values).get(key)
        place = values[0] if values else "no shape"
        if ratio is None:
            print(f"antenna: FAIL {category}: no {key} value on the marker at {place}")
            failures += 1
        else:
            failures += 1
            shown += 1
            if shown <= MAX_SHOWN:
                print(f"antenna: FAIL {category}: {key} {ratio:.1f} over the rule's {limit:g} at {place}")
    if shown > MAX_SHOWN:
        print(f"antenna: {shown - MAX_SHOWN} more markers over the limit, see the report")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--block", help="cell that must hold placed transistors, not an abstract")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=4 * 3600)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    parser.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()

    def finish(ok):
        print(f"{int(ok)} passed, {int(not ok)} failed")
        return 0 if ok else 1

    # Give klayout absolute paths because it resolves the report against the input folder
    args.gds = os.path.abspath(args.gds)
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    stem = os.path.splitext(os.path.basename(args.gds))[0]
    deck = os.path.join(args.out, "antenna_strict.drc")
    report = os.path.join(args.out, f"{stem}_antenna.lyrdb")
    log = os.path.join(args.out, f"{stem}_antenna.log")

    # Write the strict copy of the PDK deck
    kit_deck = os.path.join(args.pdk_root, *DECK_PATH)
    print(f"antenna: reading {kit_deck}")
    try:
        text, changes, steps = make_strict_deck(kit_deck)
    except (OSError, DeckError) as error:
        print(f"antenna: cannot make the strict deck: {error}")
        return finish(False)
    for what, old, new in changes:
        print(f"antenna: changed {what}\n  - {old}\n  + {new}")
    with open(deck, "w") as handle:
        handle.write(text)
    print(f"antenna: wrote {deck}")

    # Check the input and the block cell
    if not os.path.isfile(args.gds):
        print(f"antenna: no GDS at {args.gds}")
        return finish(False)
    if args.block:
        problem = check_block(args.gds, args.top, args.block)
        if problem:
            print(f"antenna: {problem}")
            return finish(False)

    # Run the deck
    if os.path.exists(report):
        os.remove(report)
    code, errors, elapsed = run_deck(deck, args.gds, args.top, report, log, args.threads, args.timeout)
    print(f"antenna: klayout finished with code {code} after {elapsed:.0f} s, log {log}")
    if code != 0 or errors:
        for line in errors[:10]:
            print(f"antenna: {line}")
        print("antenna: the deck did not run cleanly")
        return finish(False)

    # Parse the report
    try:
        categories, markers = read_report(report)
    except (OSError, ElementTree.ParseError, ValueError) as error:
        print(f"antenna: cannot read {report}: {error}")
        return finish(False)
    if not categories:
        print(f"antenna: no categories in {report}")
        return finish(False)
    print(f"antenna: {len(markers)} markers in {len(categories)} categories")

    # Judge the markers
    failures = judge(categories, markers, steps)
    print(f"antenna: {failures} markers fail")
    if args.expect_fail:
        print("antenna: a failure is expected here")
        return finish(failures > 0)
    return finish(failures == 0)


if __name__ == "__main__":
    sys.exit(main())
