#!/usr/bin/env python3
"""Fails unless a level's sign-off report read exactly this file."""
import argparse
import hashlib
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--report', required=True, help="the sign-off's report.json")
    parser.add_argument('--file', required=True, help='the file as it stands in the build')
    parser.add_argument('--name', required=True, help='its name among the inputs of the report')
    args = parser.parse_args()

    try:
        inputs = json.load(open(args.report))['inputs']
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f'{args.report}: no inputs to read ({error})')
    if args.name not in inputs:
        sys.exit(f'{args.report}: the sign-off read no {args.name}')
    digest = hashlib.sha256()
    with open(args.file, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    if digest.hexdigest() != inputs[args.name]:
        sys.exit(f'{args.file} is not the {args.name} that was signed off '
                 f'({digest.hexdigest()[:12]} against {inputs[args.name][:12]})')
    print(f'{args.file}: signed off')


if __name__ == '__main__':
    main()
