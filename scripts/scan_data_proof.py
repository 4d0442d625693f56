#!/usr/bin/env python3
"""Prove that a scan flop with scan enable high loads its scan input and not its data input.

The shift constraints drop hold at the data inputs of scan flops because scan enable is held high in
shift. This script proves the premise from the cell functions in the kit's Liberty files: for every
cell whose name matches the pattern, the next state of its flip-flop group, with SE = 1, is SI or its
inverse for every value of D, and with SE = 0 it is D or its inverse.

Usage: scan_data_proof.py PATTERN LIBERTY [LIBERTY ...]
Prints one line a cell and 'scan-data-proof: PASS' or 'scan-data-proof: FAIL <reason>' last; exits 1 on
a failure, on a file that can't be read, on an expression it can't parse, and when no cell matched.
"""

import fnmatch
import gzip
import itertools
import re
import sys


def fail(reason):
    print(f"scan-data-proof: FAIL {reason}")
    sys.exit(1)


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"can't read {path}: {error}")


def cells_of(text):
    """Yield (name, body) for every cell group, with the body's braces balanced."""
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth > 0 and position < len(text):
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            position += 1
        if depth != 0:
            fail(f"cell {match.group(1)} has unbalanced braces")
        yield match.group(1), text[match.end():position - 1]


def tokens_of(expression):
    """Split a Liberty boolean expression into tokens, refusing anything unknown."""
    tokens = []
    position = 0
    while position < len(expression):
        character = expression[position]
        if character.isspace():
            position += 1
            continue
        if character in "()!*+^&|'":
            tokens.append(character)
            position += 1
            continue
        match = re.match(r"[A-Za-z_][A-Za-z0-9_]*|[01]", expression[position:])
        if not match:
            raise ValueError(f"unexpected '{character}' in '{expression}'")
        tokens.append(match.group(0))
        position += len(match.group(0))
    return tokens


def evaluate(expression, values):
    """Evaluate a Liberty expression: ! and postfix ' negate, * and & and juxtaposition are AND,
    + and | are OR, ^ is XOR. Precedence: negation, AND, XOR, OR."""
    tokens = tokens_of(expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        token = tokens[position]
        position += 1
        return token

    def primary():
        token = peek()
        if token is None:
            raise ValueError(f"'{expression}' ends early")
        if token == "!":
            take()
            value = not primary()
        elif token == "(":
            take()
            value = disjunction()
            if peek() != ")":
                raise ValueError(f"missing ')' in '{expression}'")
            take()
        elif token in ("0", "1"):
            take()
            value = token == "1"
        elif re.match(r"[A-Za-z_]", token):
            take()
            if token not in values:
                raise ValueError(f"unknown name {token} in '{expression}'")
            value = values[token]
        else:
            raise ValueError(f"unexpected '{token}' in '{expression}'")
        while peek() == "'":
            take()
            value = not value
        return value

    def conjunction():
        value = primary()
        while peek() is not None and (peek() in ("*", "&", "!", "(") or re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = conjunction() != value
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() or value
        return value

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f"trailing '{tokens[position]}' in '{expression}'")
    return result


def judge(name, body):
    """Return None if the cell's next state follows SI under SE = 1 and D under SE = 0, else a reason."""
    groups = re.findall(r"\bff\s*\([^)]*\)\s*\{([^}]*)\}", body)
    if len(groups) != 1:
        return f"{len(groups)} ff groups"
    match = re.search(r"next_state\s*:\s*\"([^\"]+)\"", groups[0])
    if not match:
        return "no next_state"
    expression = match.group(1)
    for follower, enable in (("SI", True), ("D", False)):
        other = "D" if follower == "SI" else "SI"
        tracks = set()
        for follow_value, other_value in itertools.product((False, True), repeat=2):
            values = {"SE": enable, follower: follow_value, other: other_value}
            state = evaluate(expression, values)
            tracks.add("equal" if state == follow_value else "inverse")
        if len(tracks) != 1:
            return f"with SE = {int(enable)} the next state '{expression}' does not follow {follower} alone"
    return None


def main(arguments):
    if len(arguments) < 2:
        fail("usage: scan_data_proof.py PATTERN LIBERTY [LIBERTY ...]")
    pattern, paths = arguments[0], arguments[1:]
    judged = 0
    failures = []
    for path in paths:
        for name, body in cells_of(read_text(path)):
            if not fnmatch.fnmatchcase(name, pattern):
                continue
            try:
                reason = judge(name, body)
            except ValueError as error:
                fail(f"{path}: {name}: {error}")
            judged += 1
            if reason:
                failures.append(f"{name} in {path}: {reason}")
                print(f"scan-data-proof: {name}: {reason}")
            else:
                print(f"scan-data-proof: {name}: next state follows SI with SE = 1 and D with SE = 0")
    if judged == 0:
        fail(f"no cell matches {pattern} in {len(paths)} files")
    if failures:
        fail(f"{len(failures)} of {judged} cells: {failures[0]}")
    print(f"scan-data-proof: PASS {judged} cells in {len(paths)} files")


if __name__ == "__main__":
    main(sys.argv[1:])
