#!/usr/bin/env python3
"""Slew ratio, sign-off over the flow's extraction, pin by pin."""
import re
import sys

import numpy as np

CHECK = re.compile(r'^(\S+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+\((MET|VIOLATED)\)')


def read_checks(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            match = CHECK.match(line)
            if match:
                rows[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return rows


def read_pins(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            name, direction, clock, slew = line.rstrip('\n').split('\t')
            rows[name] = (direction, clock == '1')
    return rows


def summary(label, names, ratio, share, lines):
    if not len(names):
        lines.append(f'{label:34s} {0:7d}  --')
        return
    worst = int(np.argmax(ratio))
    least = int(np.argmin(ratio))
    top = ratio[worst]
    lines.append(
        f'{label:34s} {len(names):7d} {np.median(ratio):7.3f} {np.percentile(ratio, 99):7.3f}'
        f' {top:7.3f} {100 * (1 - 1 / top):6.1f}% {ratio[least]:7.3f} {np.mean(ratio < 1):6.1%}'
        f'   max {names[worst]} ({share[worst]:.0%} of limit)')


def main(level, corner, flow_base, signoff_base):
    flow = read_checks(flow_base + '.checks')
    signoff = read_checks(signoff_base + '.checks')
    pins = read_pins(signoff_base + '.pins')
    names, ratio, share, limit, slew = [], [], [], [], []
    skipped = 0
    for name, (lim, so_slew) in signoff.items():
        if name not in flow or flow[name][1] <= 0 or so_slew <= 0:
            skipped += 1
            continue
        names.append(name)
        ratio.append(so_slew / flow[name][1])
        share.append(so_slew / lim)
        limit.append(lim)
        slew.append(so_slew)
    names = np.array(names)
    ratio = np.array(ratio)
    share = np.array(share)
    clock = np.array([pins.get(n, ('', False))[1] for n in names])
    direction = np.array([pins.get(n, ('', False))[0] for n in names])
    sram = np.array([bool(re.search(r'u_sram/A_(ADDR|BM|DIN|DLY|MEN|REN|WEN)\b', n)) for n in names])
    slice_in = np.array([bool(re.match(r'u_slice\d/', n)) for n in names]) & (direction == 'input') & ~clock
    lines = [f'{level} {corner}: {len(names)} pins with a limit compared, {skipped} left out'
             ' (no slew on either side)',
             f'{"class":34s} {"pins":>7s} {"median":>7s} {"p99":>7s} {"max":>7s} {"margin":>7s}'
             f' {"min":>7s} {"<1":>6s}']
    summary('all pins with a limit', names, ratio, share, lines)
    for cut in (0.3, 0.5, 0.7):
        keep = share > cut
        summary(f'sign-off slew over {cut:.0%} of limit', names[keep], ratio[keep], share[keep], lines)
    for label, kind in (('SRAM inputs', sram), ('slice inputs', slice_in)):
        if kind.any():
            summary(label, names[kind], ratio[kind], share[kind], lines)
            keep = kind & (share > 0.3)
            summary(f'{label} over 30%', names[keep], ratio[keep], share[keep], lines)
    summary('clock pins', names[clock], ratio[clock], share[clock], lines)
    keep = clock & (share > 0.5)
    summary('clock pins over 50%', names[keep], ratio[keep], share[keep], lines)
    keep = clock & (share > 0.3)
    summary('clock pins over 30%', names[keep], ratio[keep], share[keep], lines)
    keep = ~clock & (direction == 'output')
    summary('data output pins', names[keep], ratio[keep], share[keep], lines)
    keep = ~clock & (direction == 'input')
    summary('data input pins', names[keep], ratio[keep], share[keep], lines)
    order = np.argsort(-share)[:15]
    lines.append('nearest their limit at sign-off: pin, limit, sign-off slew, flow slew, ratio')
    for i in order:
        lim, so_slew = signoff[names[i]]
        lines.append(f'  {names[i]:48s} {lim:.4f} {so_slew:.4f} {flow[names[i]][1]:.4f} {ratio[i]:.3f}')
    order = np.argsort(-ratio)[:10]
    lines.append('largest ratios: pin, limit, sign-off slew, flow slew, ratio')
    for i in order:
        lim, so_slew = signoff[names[i]]
        lines.append(f'  {names[i]:48s} {lim:.4f} {so_slew:.4f} {flow[names[i]][1]:.4f} {ratio[i]:.3f}')
    print('\n'.join(lines))
    np.savetxt(f'{flow_base}.ratio', np.column_stack([ratio, share]), fmt='%.5f',
               header=f'{level} {corner} ratio share')


if __name__ == '__main__':
    main(*sys.argv[1:5])
