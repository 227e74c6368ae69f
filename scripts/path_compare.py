#!/usr/bin/env python3
"""Compares paths reported stage by stage under two sets of parasitics (scripts/path_compare.tcl)."""
import re
import sys

PIN = re.compile(r'^\s*(?:(\d+)\s+)?(?:(-?[\d.]+)\s+)?(?:(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)')


def parse(path):
    paths = {}
    key = None
    for line in open(path):
        if line.startswith('PATH\t'):
            key = tuple(line.rstrip('\n').split('\t')[1:])
            paths[key] = {'lines': []}
        elif key:
            paths[key]['lines'].append(line.rstrip('\n'))
    for key, entry in paths.items():
        entry.update(terms(entry['lines']))
    return paths


def terms(lines):
    section = 'launch'
    result = {'stages': [], 'launch': 0.0, 'capture': 0.0, 'check': 0.0, 'slack': None,
              'data_cell': 0.0, 'data_net': 0.0, 'arrival': 0.0, 'required': 0.0}
    start_seen = False
    for line in lines:
        text = line.strip()
        if text.endswith('data arrival time') and section != 'done':
            result['arrival'] = float(text.split()[0])
            section = 'capture'
            continue
        if 'library setup time' in text or 'library hold time' in text or 'library removal time' in text \
                or 'library recovery time' in text:
            result['check'] = float(text.split()[-4] if len(text.split()) > 4 else text.split()[0])
            continue
        if text.endswith('data required time') and section == 'capture':
            result['required'] = float(text.split()[0])
            section = 'done'
            continue
        if text.endswith('slack (MET)') or text.endswith('slack (VIOLATED)'):
            result['slack'] = float(text.split()[0])
            continue
        match = PIN.match(line)
        if not match:
            continue
        fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
        delay = float(delay)
        time = float(time)
        kind = 'cell' if fanout is not None else 'net'
        if section == 'launch':
            stage = 'launch'
            if pin.endswith('/CLK') and not start_seen:
                result['launch'] = time
                start_seen = True
                section = 'data'
                result['stages'].append(('launch', kind, pin, delay, slew))
                continue
        if section == 'data':
            if kind == 'cell':
                result['data_cell'] += delay
            else:
                result['data_net'] += delay
        if section == 'capture' and (pin.endswith('/CLK') or 'u_macro' in pin and kind == 'net'):
            result['capture'] = time
        result['stages'].append((section, kind, pin, delay, slew))
    return result


def main():
    reference, flow = parse(sys.argv[1]), parse(sys.argv[2])
    print('mode corner delay endpoint | slack ref flow diff | launch diff | data cells diff | data nets diff | capture diff | check diff')
    worst = {}
    for key, ref in reference.items():
        other = flow.get(key)
        if other is None or ref['slack'] is None or other['slack'] is None:
            print('missing', key)
            continue
        mode, corner, delay, endpoint, startpoint = key
        diff = lambda name: other[name] - ref[name]
        print(f"{mode} {corner} {delay} {endpoint} | {ref['slack']:.4f} {other['slack']:.4f} {diff('slack'):+.4f} | "
              f"{diff('launch'):+.4f} | {diff('data_cell'):+.4f} | {diff('data_net'):+.4f} | {diff('capture'):+.4f} | "
              f"{diff('check'):+.4f}")
        group = (mode, corner, delay)
        worst.setdefault(group, [None, None])
        if worst[group][0] is None or ref['slack'] < worst[group][0]:
            worst[group][0] = ref['slack']
        if worst[group][1] is None or other['slack'] < worst[group][1]:
            worst[group][1] = other['slack']
        if len(sys.argv) > 3:
            by_pin = {(s[0], s[2]): s for s in ref['stages']}
            for stage in other['stages']:
                match = by_pin.get((stage[0], stage[2]))
                if match and abs(stage[3] - match[3]) >= float(sys.argv[3]):
                    print(f"    {stage[0]:8s} {stage[1]:4s} {stage[2]:60s} ref {match[3]:.4f} flow {stage[3]:.4f} "
                          f"slew {match[4] or '-'} {stage[4] or '-'}")
    print()
    print('worst of the listed paths: mode corner delay | reference flow difference')
    for group, (ref, other) in sorted(worst.items()):
        print(f"{' '.join(group)} | {ref:.4f} {other:.4f} {other - ref:+.4f}")


if __name__ == '__main__':
    main()
