import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed\s*$")
PYTEST = re.compile(r"^=*\s*(?:(\d+) failed, )?(\d+) passed(?:, (\d+) failed)?.* in [\d.]+s")


def pytest_summary(line):
    match = PYTEST.match(line)
    if not match:
        return None
    failed = int(match.group(1) or match.group(3) or 0)
    return int(match.group(2)), failed


def main():
    parser = argparse.ArgumentParser(description="Run one testbench and judge its closing line.")
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=float, default=180.0)
    parser.add_argument("--pytest", action="store_true", help="also accept the pytest summary line")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    log = Path(args.log)
    log.parent.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             timeout=args.timeout, text=True, errors="replace")
        output, code = run.stdout, run.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        output += f"\ntime-out after {args.timeout:.0f} s\n"
        code = -1
    except OSError as error:
        output, code = f"cannot run {command}: {error}\n", -1
    elapsed = time.monotonic() - start
    log.write_text(output)

    # The last summary line decides, and it must agree with the exit code.
    summaries = []
    for line in output.splitlines():
        match = SUMMARY.match(line)
        if match:
            summaries.append((int(match.group(1)), int(match.group(2))))
        elif args.pytest and pytest_summary(line):
            summaries.append(pytest_summary(line))
    passed = failed = None
    if summaries:
        passed, failed = summaries[-1]
    ok = code == 0 and summaries and failed == 0 and passed > 0

    problems = [line for line in output.splitlines() if line.startswith(("FAIL", "ERROR", "error", "%Error"))]
    for line in problems[:8]:
        print(f"  {args.name}: {line}")
    if len(problems) > 8:
        print(f"  {args.name}: ... {len(problems) - 8} more in the log")
    verdict = "PASS" if ok else "FAIL"
    detail = f"{passed} passed, {failed} failed" if summaries else "no summary line"
    print(f"{verdict} {args.name}: {detail}, exit {code}, {elapsed:.1f} s (log {log})")

    # A listed run that fails with checks that ran is a known miss; a listed
    # run that passes, crashes or prints no summary fails.
    reason = known_failures().get(args.name)
    if reason is not None:
        if not ok and summaries and passed > 0:
            print(f"KNOWN FAILURE {args.name}: {reason}")
            sys.exit(0)
        print(f"FAIL {args.name}: listed in known_failures.txt but "
              + ("passes" if ok else "did not run its checks"))
        sys.exit(1)
    sys.exit(0 if ok else 1)


def known_failures():
    listed = {}
    path = Path(__file__).resolve().parent / "known_failures.txt"
    for line in path.read_text().splitlines():
        name, _, reason = line.partition("#")
        if name.strip():
            listed[name.strip()] = reason.strip()
    return listed


if __name__ == "__main__":
    main()
