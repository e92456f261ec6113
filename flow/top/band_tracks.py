#!/usr/bin/env python3
import argparse, collections, re, statistics, sys

p = argparse.ArgumentParser()
p.add_argument('--def', dest='deffile', required=True)
p.add_argument('--band', action='append', default=[], help='name:y0:y1 in um')
p.add_argument('--cut-step', type=float, default=10.0)
p.add_argument('--cells', action='store_true')
a = p.parse_args()

PITCH = {'M2': 0.036, 'M4': 0.048, 'M6': 0.064, 'M8': 0.08}
bands = []
for b in a.band:
    n, y0, y1 = b.split(':')
    bands.append((n, float(y0), float(y1)))

units = 1000
die = None
segs = collections.defaultdict(list)  # layer -> (y, x0, x1)
comps = []
section = None
point = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')
with open(a.deffile) as f:
    for line in f:
        s = line.strip()
        if s.startswith('UNITS DISTANCE MICRONS'):
            units = int(s.split()[3])
        elif s.startswith('DIEAREA'):
            v = [int(x) for x in re.findall(r'-?\d+', s)]
            die = (v[2] / units, v[3] / units)
        elif s.startswith('COMPONENTS'):
            section = 'comp'
        elif s.startswith('END COMPONENTS') or s.startswith('END NETS'):
            section = None
        elif re.match(r'NETS \d+', s):
            section = 'nets'
        elif section == 'comp' and s.startswith('- '):
            m = re.match(r'- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', s)
            if m:
                comps.append((m.group(1), m.group(2), int(m.group(3)) / units, int(m.group(4)) / units))
        elif section == 'nets':
            m = re.search(r'(?:ROUTED|NEW)\s+(M\d)\s+(?:\S+\s+)?(\(.*)', s)
            if not m:
                continue
            layer = m.group(1)
            if layer not in PITCH:
                continue
            pts = point.findall(m.group(2))
            prev = None
            for x, y in pts:
                if prev is None:
                    cur = (int(x), int(y))
                else:
                    cur = (prev[0] if x == '*' else int(x), prev[1] if y == '*' else int(y))
                    if cur[1] == prev[1] and cur[0] != prev[0]:
                        segs[layer].append((cur[1] / units, min(cur[0], prev[0]) / units, max(cur[0], prev[0]) / units))
                prev = cur

if die is None or (bands and not segs):
    sys.exit('no die area or no routed horizontal wires read')
print(f'die {die[0]} x {die[1]} um')
cuts = [a.cut_step / 2 + i * a.cut_step for i in range(int(die[0] / a.cut_step))]
for name, y0, y1 in bands:
    print(f'band {name}: y {y0} to {y1} um ({y1 - y0:.2f} um)')
    total = [0] * len(cuts)
    for layer in sorted(segs):
        offered = 1 / PITCH[layer]
        counts = []
        for x in cuts:
            counts.append(sum(1 for (y, sx0, sx1) in segs[layer] if y0 <= y < y1 and sx0 <= x < sx1))
        per_um = [c / (y1 - y0) for c in counts]
        total = [t + c for t, c in zip(total, counts)]
        print(f'  {layer}: offers {offered:.1f}/um; wires crossing a cut: mean {statistics.mean(counts):.0f}, '
              f'max {max(counts)} (x {cuts[counts.index(max(counts))]:.0f}); used {statistics.mean(per_um):.2f}/um mean, '
              f'{max(per_um):.2f}/um max')
    if bands:
        i = total.index(max(total))
        print(f'  all horizontal layers: max {max(total)} wires at a cut (x {cuts[i]:.0f}), mean {sum(total)/len(total):.0f}')
if a.cells:
    groups = collections.defaultdict(list)
    for name, master, x, y in comps:
        if master.startswith(('FILLER', 'TAPCELL', 'DECAP')):
            continue
        top = name.split('.')[0] if '.' in name else ('(hold buffers)' if name.startswith('hold') else '(top)')
        groups[top].append((x, y, master))
    for top in sorted(groups, key=lambda t: -len(groups[t])):
        xs = sorted(c[0] for c in groups[top]); ys = sorted(c[1] for c in groups[top])
        q = lambda v, f: v[min(len(v) - 1, int(f * len(v)))]
        print(f'{top}: {len(xs)} cells, x {q(xs,.1):.0f}..{q(xs,.9):.0f} (mean {statistics.mean(xs):.0f}), '
              f'y {q(ys,.1):.0f}..{q(ys,.9):.0f} (mean {statistics.mean(ys):.0f})')
