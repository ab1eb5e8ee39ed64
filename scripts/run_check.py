import argparse
import subprocess
import sys


def read_pending(path, name):
    rows = {}
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        check, _, item = key.partition("/")
        if check == name:
            rows[item] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser(description="Run one own check and hold its failures to the list of open targets")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    pending = read_pending(args.pending, args.name)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    sys.stdout.write(result.stdout)

    failed = {}
    for line in result.stdout.splitlines():
        if line.startswith("FAIL "):
            item = line[5:].split(":", 1)[0].strip().replace(" ", "_")
            failed[item] = line
    problems = []
    if result.returncode != 0 and not failed:
        problems.append(f"exit status {result.returncode} without a FAIL line")
    if result.returncode == 0 and failed:
        problems.append("FAIL lines with exit status 0")
    for item in failed:
        if item in pending:
            print(f"pending {args.name}/{item}: {pending[item]}")
        else:
            problems.append(f"{item} failed and is not listed as open")
    for item in pending:
        if item not in failed:
            problems.append(f"{item} is listed as open but did not fail")
    for problem in problems:
        print(f"{args.name}: {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
