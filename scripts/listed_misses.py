#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# listed_misses.py : holds a timing log's misses to signoff/pending
# ---------------------------------------------------------------------------
"""Pass a flat timing or bus figures log only where it reached its verdict,
raised no error, and every miss it gives stands in the pending row of KEY
with a slack no worse than the row's.

A row lists its misses after the words 'misses:' as KIND OBJECT SLACK
entries separated by commas. An asterisk in OBJECT stands for any text;
brackets are literal.
"""

import argparse
import re
import sys

MISS = re.compile(r"^MISS (\S+) (\S+) (-?\d+\.\d+)$")
ERROR = re.compile(r"^(FLAT ERROR|BUS ERROR|BUS INCOMPLETE|Error|\[ERROR)")
ENTRY = re.compile(r"^(\S+) (\S+) (-?\d+\.\d+)$")


def listed_entries(pending, key):
    """The misses that the row of KEY lists, or None where there is no row."""
    with open(pending) as channel:
        for line in channel:
            words = line.split(maxsplit=1)
            if not words or words[0] != key:
                continue
            if "misses:" not in line:
                sys.exit(f"MISSES ERROR the pending row {key} lists no 'misses:'")
            entries = []
            for text in line.split("misses:", 1)[1].split(","):
                found = ENTRY.match(text.strip().rstrip(".;"))
                if not found:
                    sys.exit(f"MISSES ERROR unreadable entry '{text.strip()}' in the pending row {key}")
                kind, pattern, slack = found.groups()
                expression = re.compile(".*".join(map(re.escape, pattern.split("*"))) + "$")
                entries.append((kind, pattern, expression, float(slack)))
            return entries
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--verdict", required=True, help="pattern of the log's verdict line")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--key", default="", help="pending row whose misses may stand")
    arguments = parser.parse_args()

    try:
        lines = open(arguments.log).read().splitlines()
    except OSError as error:
        print(f"MISSES FAIL {arguments.log}: {error.strerror}")
        return 1

    problems = []
    if not any(re.match(arguments.verdict, line) for line in lines):
        problems.append("the log has no verdict line, so the run did not reach its report")
    problems += [f"error in the log: {line}" for line in lines if ERROR.match(line)]

    misses = [MISS.match(line).groups() for line in lines if MISS.match(line)]
    entries = listed_entries(arguments.pending, arguments.key) if arguments.key and misses else []
    if entries is None:
        entries = []
        if misses:
            problems.append(f"signoff/pending has no row {arguments.key}")
    used = set()
    for kind, name, value in misses:
        match = next((entry for entry in entries if entry[0] == kind and entry[2].match(name)), None)
        if match is None:
            problems.append(f"unlisted miss: {kind} {name} {value}")
            continue
        used.add((match[1], kind))
        if float(value) < match[3]:
            problems.append(f"worse than listed: {kind} {name} {value} (listed {match[3]:.3f})")
    for kind, pattern, _, slack in entries:
        if (pattern, kind) not in used:
            print(f"MISSES NOTE listed but not seen: {kind} {pattern} {slack:.3f}")

    for problem in problems:
        print(f"MISSES FAIL {problem}")
    if problems:
        return 1
    if misses:
        print(f"MISSES LISTED {len(misses)} misses, each in the pending row {arguments.key} and no worse")
    return 0


if __name__ == "__main__":
    sys.exit(main())
