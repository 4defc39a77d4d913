#!/usr/bin/env python3
"""Gate a placed layout: no unconstrained endpoint, no constraint that matches nothing, no illegal macro, no open supply."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "check_placed.tcl")

# OpenSTA's warnings for a query or exception that names nothing, or an object of the wrong kind.
UNMATCHED = re.compile(r"\[(WARNING|ERROR) STA-\d+\].*(not found|no valid objects|not a valid|matches no|ignored)", re.I)


def run_mode(args, sdc, index):
    name = os.path.splitext(os.path.basename(sdc))[0]
    log = os.path.join(args.out, "%s.log" % name)
    env = dict(os.environ, DEF=os.path.abspath(args.def_path), SDC=os.path.abspath(sdc),
               EXTRA_LEFS=" ".join(os.path.abspath(p) for p in args.lef), EXTRA_LIBS=" ".join(os.path.abspath(p) for p in args.lib))
    if index == 0:
        env["PHYSICAL"] = "1"
    command = [args.openroad, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", "-log", log, SCRIPT]
    result = subprocess.run(command, env=env, cwd=ROOT, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, timeout=args.timeout)
    text = open(log).read() if os.path.exists(log) else ""
    if result.returncode != 0 or "SETUP CHECK END" not in text:
        return name, None, text, "openroad stopped with %d (see %s)" % (result.returncode, log), {}
    report = text.split("SETUP CHECK BEGIN", 1)[1].split("SETUP CHECK END", 1)[0]
    unconstrained = set()
    kind = None
    for line in report.splitlines():
        heading = re.match(r"Warning: There (?:are|is) \d+ (.*?)\.?$", line)
        if heading:
            kind = heading.group(1)
        elif kind and re.match(r"\s+\S", line):
            unconstrained.add("%s: %s" % (kind, line.strip()))
        elif line.strip():
            kind = None
    bounded = {}
    for pin, slack in re.findall(r"^BOUNDED (\S+) (\S+)$", text, re.M):
        bounded[pin] = float(slack)
    unconstrained = {item for item in unconstrained if item.split(": ", 1)[1] not in bounded}
    return name, unconstrained, text, None, bounded


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sdc", action="append", required=True, help="one SDC per mode, the main mode first")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    passed = failed = 0

    def item(ok, line):
        nonlocal passed, failed
        print(("PASS " if ok else "FAIL ") + line)
        passed += ok
        failed += not ok

    # An endpoint fails only if no mode constrains it, since shift alone times the scan inputs.
    unconstrained = None
    for index, sdc in enumerate(args.sdc):
        name, found, text, error, bounded = run_mode(args, sdc, index)
        if error:
            item(False, "%s: %s" % (name, error))
            continue
        if bounded:
            late = sorted(pin for pin, slack in bounded.items() if slack < 0)
            item(not late, "bounded/%s: %d pins reached only by an unclocked input, timed by set_max_delay%s"
                 % (name, len(bounded), "".join("\n    %s %.1f ps" % (pin, bounded[pin]) for pin in late[:6])))
        sdc_lines = text.split("SDC READ BEGIN", 1)[1].split("SDC READ END", 1)[0]
        unmatched = [line.strip() for line in sdc_lines.splitlines() if UNMATCHED.search(line)]
        item(not unmatched, "unmatched/%s: %d constraints match nothing or the wrong object%s"
             % (name, len(unmatched), "".join("\n    " + line for line in unmatched[:6])))
        unconstrained = found if unconstrained is None else unconstrained & found
        if index == 0:
            verdicts = re.findall(r"^(PASS|FAIL) (\w+): (.*)$", text, re.M)
            if len(verdicts) != 4:
                item(False, "physical: %d of 4 verdicts printed (see the log)" % len(verdicts))
            for word, check, detail in verdicts:
                item(word == "PASS", "%s: %s" % (check, detail))
    if unconstrained is not None:
        some = sorted(unconstrained)
        item(not some, "unconstrained: %d endpoints constrained in no mode%s" % (len(some), "".join("\n    " + n for n in some[:6])))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
