#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lockstep_verdict.py  Verdict of the lockstep runs and the bad case
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

SUMMARY = re.compile(r"LOCKSTEP (\d+) of (\d+) cycles compared, (\d+) output ports, (\d+) bits, (\d+) mismatches(.*)")
MISMATCH = re.compile(r"(LOCKSTEP MISMATCH .*)")
EXIT = re.compile(r"^exit (\d+)$", re.M)
LEFT_OUT = re.compile(r"^LOCKSTEP LEFT OUT (.*)$", re.M)


def read_run(log):
    if not log.is_file():
        return {"verdict": "did not run", "passed": False, "compared": 0, "exit": None}
    text = log.read_text(errors="replace")
    exits = EXIT.findall(text)
    summary = SUMMARY.search(text)
    mismatch = MISMATCH.search(text)
    result = {
        "exit": int(exits[-1]) if exits else None,
        "compared": int(summary.group(1)) if summary else 0,
        "cycles": int(summary.group(2)) if summary else 0,
        "ports": int(summary.group(3)) if summary else 0,
        "bits": int(summary.group(4)) if summary else 0,
        "random": bool(summary and summary.group(6).strip()),
        "mismatch": mismatch.group(1).strip() if mismatch else None,
        "left_out": {},
    }
    left_out = LEFT_OUT.search(text)
    if left_out:
        result["left_out"] = {key: int(value) for key, value in re.findall(r"(\w+)=(\d+)", left_out.group(1))}
    bench_pass = re.search(r"^BENCH PASS\s*$", text, re.M) is not None
    first_error = re.search(r"^ERROR .*$", text, re.M)

    if result["mismatch"]:
        result["verdict"] = result["mismatch"]
    elif result["exit"] is None:
        result["verdict"] = "ended without an exit code"
    elif result["exit"] != 0:
        result["verdict"] = f"exit {result['exit']}, see {log}"
    elif not summary:
        result["verdict"] = "no lockstep summary"
    elif result["compared"] == 0:
        result["verdict"] = "no cycle compared"
    elif not bench_pass:
        result["verdict"] = "BENCH FAIL" + (f": {first_error.group(0)}" if first_error else "")
    else:
        result["verdict"] = "pass"
    result["passed"] = result["verdict"] == "pass"
    return result


def judge_bad(log, port, case):
    result = read_run(log)
    caught = result["mismatch"] is not None and result["mismatch"].startswith(f"LOCKSTEP MISMATCH {port} ")
    if caught and result["exit"] not in (None, 0):
        return True, f"failed as it must: {result['mismatch']}"
    if result["verdict"] == "did not run":
        return False, f"the bad case did not run, see {log}"
    return False, f"the comparison passed {case} ({result['verdict']})"


def left_out_line(totals):
    fields = [("id", "ID revision"), ("ctrl", "CTRL[1]"), ("status", "STATUS[2]"), ("copy", "statistic copy"),
              ("statistic", "statistic after a clear in an increment cycle or a copy read")]
    reads = ", ".join(f"{totals.get(key, 0):,} {label} ({totals.get(key + '_apart', 0):,} apart)" for key, label in fields)
    return (f"left out   {totals.get('hold_writes', 0):,} CTRL writes with bit 1 cleared; of {totals.get('reads', 0):,}"
            f" reads, {reads}; {totals.get('clears_in_increment', 0):,} clears in an increment cycle and"
            f" {totals.get('clears_by_copy', 0):,} by a copy read; {totals.get('readies_in_reset', 0):,} cycles with a"
            f" release 1.2 bus ready high in revision 3's slave reset")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", default="")
    parser.add_argument("--logs", default="")
    parser.add_argument("--bad-log", required=True)
    parser.add_argument("--bad-port", required=True)
    parser.add_argument("--seconds", type=int, default=0)
    parser.add_argument("--name", default="lockstep")
    parser.add_argument("--bad-case", default="")
    args = parser.parse_args()

    # Three phrasings of the bad case: as a heading, as what a passing run
    # let through, and as what was caught
    if args.bad_case:
        heading, passed, caught = args.bad_case, f"with the {args.bad_case}", f"{args.bad_case} caught"
    else:
        port = args.bad_port
        heading, passed, caught = f"{port} one cycle late", f"a one-cycle delay on {port}", f"one-cycle delay on {port} caught"

    bad_ok, bad_text = judge_bad(pathlib.Path(args.bad_log), args.bad_port, passed)
    tail = f", {args.seconds} s" if args.seconds else ""
    if not args.runs:
        print(("ok    " if bad_ok else "MISS  ") + f"{args.name}-bad: {bad_text}{tail}")
        sys.exit(0 if bad_ok else 1)
    print(f"bad case   {heading}: {bad_text}")

    runs = [line.split(maxsplit=2) for line in pathlib.Path(args.runs).read_text().splitlines() if line.strip()]
    missed = []
    compared = 0
    ports = bits = 0
    left_out = {}
    for bench, name, _ in runs:
        result = read_run(pathlib.Path(args.logs) / f"{name}.log")
        compared += result["compared"]
        for key, value in result["left_out"].items():
            left_out[key] = left_out.get(key, 0) + value
        ports = max(ports, result.get("ports", 0))
        bits = max(bits, result.get("bits", 0))
        note = " (random start)" if result.get("random") else ""
        print(f"run        {bench:<6} {name:<26} {result['compared']:>8,} of {result.get('cycles', 0):>8,} cycles{note}"
              f"  {result['verdict']}")
        if not result["passed"]:
            missed.append(f"{name}: {result['verdict']}")

    if left_out:
        print(left_out_line(left_out))
    if not runs:
        print(f"MISS  {args.name}: no runs listed")
        sys.exit(1)
    if missed or not bad_ok:
        parts = missed + ([] if bad_ok else [bad_text])
        print(f"MISS  {args.name}: {len(missed)} of {len(runs)} runs missed; " + "; ".join(parts))
        sys.exit(1)
    print(f"ok    {args.name}: {len(runs)} runs, {compared:,} cycles compared at {ports} output ports ({bits:,} bits),"
          f" {caught}{tail}")


if __name__ == "__main__":
    main()
