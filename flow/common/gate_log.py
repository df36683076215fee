"""Flow gate log scan"""
import re
import sys

FAILURES = [
    (re.compile(r"STA-\d+\].*not found"), "a constraint names an object that does not exist"),
    (re.compile(r"no valid objects specified"), "a constraint matches nothing"),
    (re.compile(r"There (are|is) \d+ unconstrained endpoint"), "unconstrained endpoints"),
    (re.compile(r"There (are|is) \d+ unclocked register"), "unclocked registers"),
    (re.compile(r"There (are|is) \d+ input port.*missing"), "inputs without an input delay"),
    (re.compile(r"^GATE FAIL"), "flow gate"),
    (re.compile(r"^\[ERROR"), "tool error"),
]


def main(path):
    text = open(path).read()
    if "GATE done" not in text:
        print("GATE FAIL: the gate did not finish (%s)" % path)
        return 1
    failures = 0
    for line in text.splitlines():
        for pattern, reason in FAILURES:
            if pattern.search(line):
                print("GATE FAIL (%s): %s" % (reason, line.strip()))
                failures += 1
                break
    if failures:
        print("GATE FAIL: %d problems in %s" % (failures, path))
        return 1
    print("GATE PASS: %s" % path)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
