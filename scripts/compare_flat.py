#!/usr/bin/env python3
"""The top's sign-off on the partitions' views against flat timing of all levels."""
import argparse
import json
import os
import re
import sys

SESSIONS = [f'{mode}_{corner}' for mode in ('func', 'shift') for corner in ('SS', 'FF')]
CHECKS = {'max': 'setup', 'min': 'hold'}
ROW = re.compile(r'^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((?:MET|VIOLATED)\)$')
SECTION = re.compile(r'^(max|min)_delay/(?:setup|hold) group (\S+)$')
SLACK = re.compile(r'^\s+(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)$')


def need(path):
    if not os.path.isfile(path):
        sys.exit(f'{path} is missing')
    return path


def read_signoff(folder, mode, corner):
    """Worst slack of each endpoint from the sign-off's timing facts, and the worst path."""
    figures = json.load(open(need(os.path.join(folder, 'report.json'))))['figures']
    worst = {}
    for side, check in CHECKS.items():
        key = f'{check}_slack_{mode}_{corner}_ns'
        if key not in figures:
            sys.exit(f'{folder}/report.json has no figure {key}')
        worst[side] = figures[key] * 1000
    endpoints = {}
    facts = need(os.path.join(folder, 'timing', mode, corner, 'sta.tsv'))
    for number, line in enumerate(open(facts), 1):
        fields = line.rstrip('\n').split('\t')
        if fields[0] != 'slack':
            continue
        if len(fields) != 7 or fields[1] not in CHECKS:
            sys.exit(f'{facts}:{number}: cannot read the slack line')
        side, slack, endpoint, startpoint = fields[1], float(fields[4]) * 1000, fields[5], fields[6]
        if (side, endpoint) not in endpoints or slack < endpoints[(side, endpoint)][0]:
            endpoints[(side, endpoint)] = (slack, startpoint)
    paths = {}
    for side in CHECKS:
        found = [(slack, start, end) for (which, end), (slack, start) in endpoints.items() if which == side]
        if not found:
            sys.exit(f'{facts}: no {CHECKS[side]} slack')
        paths[side] = min(found)
        if abs(paths[side][0] - worst[side]) > 0.05:
            sys.exit(f'{facts}: worst {CHECKS[side]} slack {paths[side][0]:.1f} ps, report.json {worst[side]:.1f} ps')
    return worst, endpoints, paths


def read_flat(folder, mode, corner):
    """Worst slack, the worst paths and the listed endpoints of one flat session."""
    session = os.path.join(folder, f'{mode}_{corner}')
    figures = json.load(open(need(os.path.join(session, 'flat.json'))))
    if (figures.get('mode'), figures.get('corner')) != (mode, corner):
        sys.exit(f'{session}/flat.json is of another session')
    worst = {'max': figures['setup_slack_ns'] * 1000, 'min': figures['hold_slack_ns'] * 1000}
    endpoints = {}
    paths = {'max': [], 'min': []}
    side = None
    boundary = None
    start = end = kind = None
    report = need(os.path.join(session, 'paths.rpt'))
    for line in open(report):
        line = line.rstrip('\n')
        section = SECTION.match(line)
        row = ROW.match(line)
        if line.startswith('Paths across the boundary of '):
            boundary = line.split()[-1]
        elif section:
            side = section.group(1)
        elif row and side:
            slack = float(row.group(5)) * 1000
            key = (side, row.group(1))
            if key not in endpoints or slack < endpoints[key][0]:
                endpoints[key] = (slack, boundary)
        elif line.startswith('Startpoint: '):
            start = line.split()[1]
        elif line.startswith('Endpoint: '):
            end = line.split()[1]
        elif line.startswith('Path Type: '):
            kind = line.split()[2]
        elif SLACK.match(line) and start and kind in paths:
            paths[kind].append((float(SLACK.match(line).group(1)) * 1000, start, end))
            start = end = kind = None
    for which in CHECKS:
        if not paths[which]:
            sys.exit(f'{report}: no full {CHECKS[which]} path')
        if not any(key[0] == which for key in endpoints):
            sys.exit(f'{report}: no {CHECKS[which]} endpoint table')
        paths[which] = min(paths[which])
        if abs(paths[which][0] - worst[which]) > 0.05:
            sys.exit(f'{report}: worst {CHECKS[which]} path {paths[which][0]:.1f} ps, flat.json {worst[which]:.1f} ps')
    return worst, endpoints, paths


def owner(name, partitions):
    head = name.split('/', 1)[0]
    return head if '/' in name and head in partitions else 'top'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--signoff', required=True, help="the top's sign-off output")
    parser.add_argument('--flat', required=True, help='folder of the flat sessions')
    parser.add_argument('--partitions', nargs='+', required=True, help='partition instances')
    parser.add_argument('--tolerance', type=float, default=5.0,
                        help='ps by which the views may be kinder than flat at a top endpoint')
    parser.add_argument('--sessions', nargs='+', default=SESSIONS, help='MODE_CORNER')
    parser.add_argument('--json')
    args = parser.parse_args()

    faults = []
    summary = []
    print(f'{"session":10} {"check":6} {"views":>9} {"flat":>9} {"flat-views":>10}  worst path on the views / flat')
    for session in args.sessions:
        mode, corner = session.split('_')
        signoff_worst, signoff_ends, signoff_paths = read_signoff(args.signoff, mode, corner)
        flat_worst, flat_ends, flat_paths = read_flat(args.flat, mode, corner)
        for side, check in CHECKS.items():
            difference = flat_worst[side] - signoff_worst[side]
            views_path, flat_path = signoff_paths[side], flat_paths[side]
            where = owner(flat_path[2], args.partitions)
            print(f'{mode + " " + corner:10} {check:6} {signoff_worst[side]:9.1f} {flat_worst[side]:9.1f} '
                  f'{difference:+10.1f}  {views_path[1]} -> {views_path[2]} / {flat_path[1]} -> {flat_path[2]}'
                  f'{"" if where == "top" else " (inside " + where + ")"}')
            matched = []
            for (which, endpoint), (slack, boundary) in flat_ends.items():
                if which != side or owner(endpoint, args.partitions) != 'top' or (side, endpoint) not in signoff_ends:
                    continue
                matched.append((slack - signoff_ends[(side, endpoint)][0], endpoint, slack,
                                signoff_ends[(side, endpoint)][0], boundary))
            entry = {'mode': mode, 'corner': corner, 'check': check, 'views_ps': round(signoff_worst[side], 1),
                     'flat_ps': round(flat_worst[side], 1), 'difference_ps': round(difference, 1),
                     'views_path': views_path[1:], 'flat_path': flat_path[1:], 'flat_path_in': where,
                     'matched_endpoints': len(matched)}
            if matched:
                low = min(matched)
                entry['kindest_views'] = {'endpoint': low[1], 'flat_ps': low[2], 'views_ps': round(low[3], 1),
                                          'difference_ps': round(low[0], 1), 'boundary': low[4]}
                print(f'{"":17} {len(matched)} top endpoints listed in both, least flat-views {low[0]:+.1f} ps '
                      f'at {low[1]}{" (across " + low[4] + ")" if low[4] else ""}')
                if low[0] < -args.tolerance:
                    faults.append(f'{mode} {corner} {check}: flat slack at {low[1]} is {-low[0]:.1f} ps below '
                                  f'the views\' {low[3]:.1f} ps')
            else:
                faults.append(f'{mode} {corner} {check}: no top endpoint is listed in both')
            if where == 'top' and difference < -args.tolerance:
                faults.append(f'{mode} {corner} {check}: flat worst {flat_worst[side]:.1f} ps at the top, '
                              f'{-difference:.1f} ps below the views\' {signoff_worst[side]:.1f} ps')
            summary.append(entry)

    verdict = 'FAIL' if faults else 'PASS'
    if args.json:
        with open(args.json, 'w') as handle:
            json.dump({'tolerance_ps': args.tolerance, 'verdict': verdict, 'faults': faults, 'sessions': summary},
                      handle, indent=1)
    for fault in faults:
        print(f'fault: {fault}')
    print(f'VIEWS AGAINST FLAT {verdict}')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
