#!/usr/bin/env python3
# Release view check

import argparse
import hashlib
import pathlib
import re
import sys

HEADER = re.compile(r"^View\s+Bytes\s+SHA-256\s*$")
BORDER = re.compile(r"^=+(\s+=+)+\s*$")
ROW = re.compile(r"^``(?P<view>[^`]+)``\s+(?P<size>[0-9][0-9,]*)\s+(?P<sha>[0-9a-f]{64})\s*$")


class CheckError(Exception):
    pass


def read_record(argument):
    path, _, folder = argument.partition("=")
    lines = pathlib.Path(path).read_text().splitlines()
    rows = {}
    tables = 0

    # Find each view table: border, header, border, rows, border
    for number, line in enumerate(lines):
        if not HEADER.match(line):
            continue
        if number == 0 or not BORDER.match(lines[number - 1]) or number + 1 >= len(lines) \
                or not BORDER.match(lines[number + 1]):
            raise CheckError(f"{path}:{number + 1}: view table header without its borders")
        tables += 1
        index = number + 2
        while True:
            if index >= len(lines):
                raise CheckError(f"{path}: view table at line {number + 1} has no closing border")
            row = lines[index]
            if BORDER.match(row):
                break
            found = ROW.match(row)
            if not found:
                raise CheckError(f"{path}:{index + 1}: unparsed row: {row.strip()}")
            view = f"{folder}/{found['view']}" if folder else found["view"]
            if view in rows:
                raise CheckError(f"{path}:{index + 1}: {view} listed twice")
            rows[view] = (int(found["size"].replace(",", "")), found["sha"], path)
            index += 1

    if tables == 0:
        raise CheckError(f"{path}: no view table (View, Bytes, SHA-256)")
    if not rows:
        raise CheckError(f"{path}: the view table has no rows")
    return rows


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Compare rebuilt views with a release record's checksums")
    parser.add_argument("--record", action="append", required=True,
                        help="release record, with =FOLDER where its table names views without their folder")
    parser.add_argument("--view", action="append", default=[], help="VIEW=FILE for each rebuilt view")
    parser.add_argument("--out", required=True, help="table of the outcome")
    args = parser.parse_args()

    # Read the expected checksums
    expected = {}
    try:
        for record in args.record:
            rows = read_record(record)
            print(f"release_check: {record.partition('=')[0]}: {len(rows)} views")
            for view, row in rows.items():
                if view in expected and expected[view][1] != row[1]:
                    raise CheckError(f"{view} has different checksums in {expected[view][2]} and {row[2]}")
                expected[view] = row
    except (OSError, CheckError) as error:
        print(f"release_check: FAIL: {error}")
        return 1

    rebuilt = {}
    for argument in args.view:
        view, separator, path = argument.partition("=")
        if not separator or not view or not path:
            print(f"release_check: FAIL: --view {argument} is not VIEW=FILE")
            return 1
        rebuilt[view] = path
    if not rebuilt:
        print("release_check: FAIL: no rebuilt view given")
        return 1

    # Hash each rebuilt view and judge every row
    lines = []
    counts = {"same": 0, "differs": 0, "missing": 0, "no row": 0, "not rebuilt": 0}
    for view in sorted(set(expected) | set(rebuilt)):
        if view not in expected:
            outcome, want, got = "no row", "-", "-"
        elif view not in rebuilt:
            outcome, want, got = "not rebuilt", expected[view][1], "-"
        else:
            want = expected[view][1]
            path = pathlib.Path(rebuilt[view])
            if not path.is_file():
                outcome, got = "missing", "-"
            else:
                print(f"release_check: hashing {view}")
                got = sha256(path)
                size = path.stat().st_size
                outcome = "same" if got == want else "differs"
                if size != expected[view][0]:
                    print(f"release_check: {view} has {size:,} bytes, the record {expected[view][0]:,}")
        counts[outcome] += 1
        lines.append((view, want, got, outcome))

    width = max(len("View"), *(len(line[0]) for line in lines))
    table = [f"{'View':<{width}}  {'Expected':<64}  {'Got':<64}  Outcome"]
    table += [f"{view:<{width}}  {want:<64}  {got:<64}  {outcome}" for view, want, got, outcome in lines]
    failed = counts["differs"] + counts["missing"] + counts["no row"]
    summary = ", ".join(f"{count} {name}" for name, count in counts.items() if count)
    table.append("")
    table.append(f"{'FAIL' if failed else 'PASS'}: {summary}")

    # Write the table
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(table) + "\n")
    print("\n".join(table))
    print(f"release_check: table written to {out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
