#!/usr/bin/env python3
"""Fails when the committed traces differ from what the reference model generates now."""

import filecmp
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, 'tests', 'cases')


def trace_files(folder):
    names = set()
    for sub in ('', 'eco'):
        path = os.path.join(folder, sub)
        if os.path.isdir(path):
            names.update(os.path.join(sub, name) for name in os.listdir(path)
                          if name.endswith(('.clk', '.rclk', '.meta')))
    return names


def main():
    with tempfile.TemporaryDirectory(prefix='shp_cases_') as fresh:
        subprocess.run([sys.executable, os.path.join(ROOT, 'model', 'gen_cases.py'), '--out', fresh],
                       check=True, cwd=ROOT, stdout=subprocess.DEVNULL)
        committed = trace_files(CASES)
        generated = trace_files(fresh)
        problems = ['missing from tests/cases: %s' % name for name in sorted(generated - committed)]
        problems += ['not generated any more: %s' % name for name in sorted(committed - generated)]
        for name in sorted(committed & generated):
            if not filecmp.cmp(os.path.join(CASES, name), os.path.join(fresh, name), shallow=False):
                problems.append('differs from the model: %s' % name)
    for line in problems:
        print(line)
    if not generated:
        problems.append('no traces generated')
    print('traces %s (%d files)' % ('STALE' if problems else 'fresh', len(generated)))
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
