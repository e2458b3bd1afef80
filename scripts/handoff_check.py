#!/usr/bin/env python3
"""Checks the hand-off views: every file named is present and not empty, and
no text view names a path of the installed kit or flow.  Writes
MANIFEST.sha256 (sums, relative to the hand-off folder) when all pass.

Each problem is a line starting with FAIL, and the exit status is then 1;
a file that can't be read is a failure too.
"""
import argparse
import hashlib
import os
import sys

TEXT = ('.def', '.v', '.lef', '.lib', '.spef', '.sdc')


def scan(path, forbid):
    """the forbidden strings that a text file holds, with a line number each"""
    found = {}
    with open(path, 'r', errors='replace') as handle:
        for number, line in enumerate(handle, 1):
            for word in forbid:
                if word and word not in found and word in line:
                    found[word] = number
    return found


def digest(path):
    sha = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--root', required=True, help='hand-off folder')
    parser.add_argument('--forbid', action='append', default=[],
                        help='a path that no text view may name')
    parser.add_argument('--no-manifest', action='store_true')
    parser.add_argument('files', nargs='+')
    args = parser.parse_args()
    forbid = [word.rstrip('/') + '/' if word.endswith('/') else word for word in args.forbid if word]
    if not forbid:
        print('FAIL handoff: no forbidden path given, so the scan could not fail')
        return 1

    failures = []
    sums = []
    for path in args.files:
        if not os.path.isfile(path):
            failures.append(f'{path}: missing')
            continue
        if os.path.getsize(path) == 0:
            failures.append(f'{path}: empty')
            continue
        try:
            if path.endswith(TEXT):
                for word, number in scan(path, forbid).items():
                    failures.append(f'{path}:{number}: names {word}')
            sums.append((digest(path), os.path.relpath(path, args.root)))
        except OSError as error:
            failures.append(f'{path}: {error}')

    for failure in failures:
        print(f'FAIL handoff {failure}')
    if failures:
        return 1
    if not args.no_manifest:
        with open(os.path.join(args.root, 'MANIFEST.sha256'), 'w') as handle:
            for value, name in sorted(sums, key=lambda item: item[1]):
                handle.write(f'{value}  {name}\n')
    texts = sum(1 for path in args.files if path.endswith(TEXT))
    print(f'PASS handoff: {len(args.files)} views present, {texts} text views name none of '
          f'{", ".join(forbid)}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
