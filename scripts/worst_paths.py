#!/usr/bin/env python3
"""Writes the path with the least slack from each of the sign-off run's timing
reports, as an excerpt for runs/.

Usage: scripts/worst_paths.py TITLE SIGNOFF_RUN [REPORT ...] > runs/runNN_worst_paths.txt
REPORT is relative to SIGNOFF_RUN/timing, func_on/SS/setup.rpt and
func_on/FF/hold.rpt by default. A report without a path, or a path without a
slack line, stops the script with an error.
"""
import re
import sys


def paths(text):
    starts = [m.start() for m in re.finditer(r'^Startpoint:', text, re.M)]
    for begin, end in zip(starts, starts[1:] + [len(text)]):
        block = text[begin:end]
        slack = re.search(r'^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$', block, re.M)
        if not slack:
            sys.exit(f'worst_paths: a path without a slack line: {block.splitlines()[0]}')
        yield float(slack.group(1)), block[:slack.end()]


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    title, run = sys.argv[1], sys.argv[2]
    reports = sys.argv[3:] or ['func_on/SS/setup.rpt', 'func_on/FF/hold.rpt']
    print(title)
    print("Excerpts of the sign-off command's " + ' and '.join(f'timing/{r}' for r in reports)
          + ' (the path with the least slack in each), written by scripts/worst_paths.py.')
    for report in reports:
        with open(f'{run}/timing/{report}') as file:
            found = list(paths(file.read()))
        if not found:
            sys.exit(f'worst_paths: no path in timing/{report}')
        slack, block = min(found, key=lambda item: item[0])
        print()
        print(f'--- timing/{report}: least slack {slack * 1000:.1f} ps of {len(found)} paths')
        print(block.rstrip())


if __name__ == '__main__':
    main()
