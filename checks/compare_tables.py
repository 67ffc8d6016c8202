#!/usr/bin/env python3
import argparse
import re
import sys

NUMBER = re.compile(r"^[-+]?\d+(?:\.(\d+))?%?$")


def lines_of(path, ignore):
    with open(path) as handle:
        return [line.rstrip() for line in handle if line.strip() and not any(line.startswith(prefix) for prefix in ignore)]


def step_of(token):
    match = NUMBER.match(token)
    if not match:
        return None
    return 10.0 ** -len(match.group(1) or "")


def value_of(token):
    return float(token.rstrip("%"))


# A number may differ by one unit in its last printed place, which rounding alone can give.
def compare(expected, actual):
    problems = []
    if len(expected) != len(actual):
        problems.append(f"{len(expected)} lines expected, {len(actual)} found")
    for number, (want, got) in enumerate(zip(expected, actual), 1):
        want_tokens = want.split()
        got_tokens = got.split()
        if len(want_tokens) != len(got_tokens):
            problems.append(f"line {number}: expected '{want}', found '{got}'")
            continue
        for want_token, got_token in zip(want_tokens, got_tokens):
            step = step_of(want_token)
            if step is None or step_of(got_token) is None:
                same = want_token == got_token
            else:
                same = abs(value_of(want_token) - value_of(got_token)) <= step * 1.0001
            if not same:
                problems.append(f"line {number}: expected '{want}', found '{got}'")
                break
    return problems


def main():
    parser = argparse.ArgumentParser(description="Compare a regenerated table with its committed copy.")
    parser.add_argument("--committed", required=True)
    parser.add_argument("--generated", required=True)
    parser.add_argument("--ignore", action="append", default=[], help="prefix of lines left out of the comparison")
    parser.add_argument("--exact", action="store_true", help="numbers must match as printed")
    args = parser.parse_args()

    try:
        committed = lines_of(args.committed, args.ignore)
        generated = lines_of(args.generated, args.ignore)
    except OSError as error:
        print(f"FAIL {error}")
        return 1
    if not committed or not generated:
        print(f"FAIL empty table: {args.committed if not committed else args.generated}")
        return 1

    if args.exact:
        problems = [f"line {n}: expected '{a}', found '{b}'" for n, (a, b) in enumerate(zip(committed, generated), 1) if a != b]
        if len(committed) != len(generated):
            problems.insert(0, f"{len(committed)} lines expected, {len(generated)} found")
    else:
        problems = compare(committed, generated)
    for problem in problems:
        print(f"  {problem}")
    verdict = "FAIL" if problems else "pass"
    print(f"{verdict} {args.generated} against {args.committed}: {len(committed)} lines, {len(problems)} differences")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
