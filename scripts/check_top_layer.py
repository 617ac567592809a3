#!/usr/bin/env python3
"""Layers of the signal and clock wiring in a routed DEF, against the top layer for signals."""
import argparse
import os
import re
import sys
import tomllib
from collections import Counter

SUPPLY_USES = {'POWER', 'GROUND'}
ROUTING_KEYWORDS = {'ROUTED', 'FIXED', 'COVER', 'NOSHIELD'}
# Attributes of a special net's routing statement, which do not end it
STATEMENT_ATTRIBUTES = {'SHAPE', 'MASK', 'STYLE'}
# LEF blocks that hold LAYER or VIA statements of their own
SKIPPED_BLOCKS = {'UNITS', 'PROPERTYDEFINITIONS', 'VIARULE', 'NONDEFAULTRULE', 'SITE', 'MACRO'}
NUMBER = re.compile(r'[-+]?\d+(\.\d+)?')


def load_config(path):
    with open(path, 'rb') as handle:
        config = tomllib.load(handle)
    included = config.get('include', [])
    for name in [included] if isinstance(included, str) else included:
        for key, value in load_config(name).items():
            if isinstance(value, dict):
                config[key] = {**value, **config.get(key, {})}
            else:
                config.setdefault(key, value)
    return config


def read_lef(paths):
    """Routing and cut layers bottom up, with their type, and the layers of each fixed via."""
    layers = {}
    vias = {}
    for path in paths:
        block = name = kind = None
        with open(path) as handle:
            for line in handle:
                words = line.split('#')[0].replace(';', ' ').split()
                if not words:
                    continue
                keyword = words[0].upper()
                if block is None and keyword in SKIPPED_BLOCKS:
                    block, name = 'skip', words[1] if len(words) > 1 and keyword not in ('UNITS', 'PROPERTYDEFINITIONS') else words[0]
                elif block is None and keyword in ('LAYER', 'VIA') and len(words) > 1:
                    block, name, kind = keyword, words[1], None
                    if block == 'VIA':
                        vias[name] = set()
                elif block and keyword == 'END' and len(words) > 1 and words[1] == name:
                    if block == 'LAYER' and kind in ('ROUTING', 'CUT'):
                        layers[name] = kind
                    block = None
                elif block == 'LAYER' and keyword == 'TYPE' and len(words) > 1:
                    kind = words[1].upper()
                elif block == 'VIA' and keyword == 'LAYER' and len(words) > 1:
                    vias[name].add(words[1])
    return layers, vias


def def_statements(path):
    """Statements of the DEF sections that the check reads, as token lists."""
    wanted = {'VIAS', 'PINS', 'NETS', 'SPECIALNETS'}
    section = None
    tokens = []
    with open(path) as handle:
        for line in handle:
            words = line.replace(';', ' ; ').split()
            if not words:
                continue
            if section is None:
                if words[0] in wanted:
                    section = words[0]
                continue
            if words[:2] == ['END', section]:
                section = None
                tokens = []
                continue
            for word in words:
                if word != ';':
                    tokens.append(word)
                elif tokens:
                    yield section, tokens
                    tokens = []


def defined_via_layers(tokens):
    """Layers of a via that the DEF defines, by its rule's LAYERS or its shapes."""
    layers = set()
    for index, token in enumerate(tokens):
        if token == 'LAYERS':
            layers.update(tokens[index + 1:index + 4])
        elif token in ('RECT', 'POLYGON') and index + 1 < len(tokens):
            layers.add(tokens[index + 1])
    return layers


def skip_point(tokens, index):
    while index < len(tokens) and tokens[index] != ')':
        index += 1
    return index + 1


def routing_statement(tokens, index, shapes):
    """One routing statement from its layer on: wires, and vias at its points."""
    layer = tokens[index]
    index += 1
    points = rectangles = 0
    vias = []
    while index < len(tokens):
        token = tokens[index]
        if token == 'NEW':
            break
        if token == '+':
            if index + 1 < len(tokens) and tokens[index + 1] in STATEMENT_ATTRIBUTES:
                index += 3
                continue
            break
        if token == '(':
            index = skip_point(tokens, index)
            points += 1
        elif token in ('RECT', 'VIRTUAL'):
            rectangles += token == 'RECT'
            index = skip_point(tokens, index + 1)
        elif token in ('MASK', 'STYLE', 'TAPERRULE'):
            index += 2
        elif token == 'TAPER' or NUMBER.fullmatch(token):
            index += 1
        else:
            vias.append(token)
            index += 1
    if points >= 2 or rectangles:
        shapes.append(('wire', layer))
    shapes.extend(('via', via) for via in vias)
    return index


def net_shapes(tokens):
    """Wires (by layer) and vias (by name) of one net."""
    shapes = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == '(':
            index = skip_point(tokens, index)
        elif token == 'NEW':
            index = routing_statement(tokens, index + 1, shapes)
        elif token == '+' and index + 2 < len(tokens):
            keyword = tokens[index + 1]
            if keyword in ROUTING_KEYWORDS:
                index = routing_statement(tokens, index + 2, shapes)
            elif keyword in ('RECT', 'POLYGON'):
                shapes.append(('wire', tokens[index + 2]))
                index += 3
            elif keyword == 'VIA':
                shapes.append(('via', tokens[index + 2]))
                index += 3
            else:
                index += 2
        else:
            index += 1
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--config', default='signoff/fortepiano.toml')
    args = parser.parse_args()
    verdicts = Counter()

    def report(ok, item, text):
        verdicts['passed' if ok else 'failed'] += 1
        print(f"{'PASS' if ok else 'FAIL'}  {item}: {text}")

    def finish():
        print(f"top_layer: {verdicts['passed']} passed, {verdicts['failed']} failed")
        sys.exit(1 if verdicts['failed'] else 0)

    if not os.path.isfile(args.def_file) or os.path.getsize(args.def_file) == 0:
        report(False, 'files', f'{args.def_file} is missing or empty')
        finish()

    # The specification's limit and the technology, as the sign-off reads them
    config = load_config(args.config)
    top_layer = config.get('routing', {}).get('top_layer')
    if not top_layer:
        report(False, 'limit', f'{args.config} sets no [routing] top_layer')
        finish()
    lefs = [os.path.expandvars(path) for path in config.get('platform', {}).get('lef', [])]
    missing = [path for path in lefs if not os.path.isfile(path)]
    if not lefs or missing:
        report(False, 'files', f"LEF files of {args.config} missing: {' '.join(missing) or 'none named'}")
        finish()
    layers, vias = read_lef(lefs)
    if layers.get(top_layer) != 'ROUTING':
        report(False, 'limit', f'{top_layer} is no routing layer of the technology LEF')
        finish()
    order = list(layers)
    rank = {name: position for position, name in enumerate(order)}

    # Shapes of every net that is not a supply. Ports are pins, not wiring:
    # their shapes are the bond pads, and are only counted.
    counts = Counter()
    first_net = {}
    port_layers = Counter()
    nets = 0
    for section, tokens in def_statements(args.def_file):
        if tokens[0] != '-' or len(tokens) < 2:
            continue
        if section == 'VIAS':
            vias[tokens[1]] = defined_via_layers(tokens)
            continue
        use = tokens[tokens.index('USE') + 1] if 'USE' in tokens else 'SIGNAL'
        if use in SUPPLY_USES:
            continue
        if section == 'PINS':
            for index, token in enumerate(tokens[:-1]):
                if token == 'LAYER':
                    port_layers[tokens[index + 1]] += 1
            continue

        nets += 1
        for kind, name in net_shapes(tokens):
            if kind == 'wire':
                layer = name if name in rank else f'unknown layer {name}'
            else:
                via = vias.get(name, set())
                cuts = [layer for layer in via if layers.get(layer) == 'CUT']
                if not via or not via <= set(rank) or len(cuts) != 1:
                    layer = f'unknown via {name}'
                else:
                    layer = cuts[0]
            counts[layer] += 1
            first_net.setdefault(layer, tokens[1])

    if not any(counts[layer] for layer in order if layers[layer] == 'ROUTING'):
        report(False, 'routing', f'no wiring of signal or clock nets in {args.def_file}, which is not routed')
        finish()

    # Count per layer, bottom up. A cut layer above the top layer holds vias
    # that reach a metal above it.
    for layer in order:
        what = 'wires' if layers[layer] == 'ROUTING' else 'vias'
        text = f'{counts[layer]} {what} of signal and clock nets'
        if rank[layer] <= rank[top_layer]:
            print(f'NOTE  {layer}: {text}')
        elif counts[layer]:
            report(False, layer, f'{text}, above {top_layer}; the first on net {first_net[layer]}')
        else:
            report(True, layer, f'{text}, above {top_layer}')
    for layer in sorted(set(counts) - set(rank)):
        report(False, layer, f'{counts[layer]} shapes; the first on net {first_net[layer]}')

    ports = ', '.join(f'{count} on {layer}' for layer, count in sorted(port_layers.items()))
    print(f'NOTE  {nets} signal and clock nets read; port shapes, not counted as wiring: {ports or "none"}')
    finish()


if __name__ == '__main__':
    main()
